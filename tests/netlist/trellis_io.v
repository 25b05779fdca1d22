// ============================================================================
// trellis_io.v : ECP5 TRELLIS_IO pad buffer for Verilator netlist runs
// ============================================================================
// Stands in for the yosys model, whose test of T against z makes Verilator
// take T for a tristate net and refuse the top-level pins. T high releases
// the pad as in that model.
`timescale 1ps / 1ps
// verilator lint_off DECLFILENAME
// verilator lint_off UNUSEDSIGNAL

module TRELLIS_IO #(
    parameter DIR = "INPUT"
) (
    inout  B,
    input  I,
    input  T,
    output O
);

    generate
        if (DIR == "INPUT") begin : input_pad
            assign O = B;
        end else if (DIR == "OUTPUT") begin : output_pad
            assign B = T ? 1'bz : I;
            assign O = 1'b0;
        end else begin : bidirectional_pad
            assign B = T ? 1'bz : I;
            assign O = B;
        end
    endgenerate

endmodule
