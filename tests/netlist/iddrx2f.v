// ============================================================================
// iddrx2f.v : IDDRX2F model with repeatable unresolved samples
// ============================================================================
// Follows the rtl/sim model, except that a sample taken less than
// UNRESOLVED_PS after a data edge takes a bit hashed from the edge and sample
// times instead of $random. The RTL and the netlist run in one process, where
// $random is one stream shared by every instance in the order the scheduler
// calls them, so the two copies of a lane would see different bits.
`timescale 1ps / 1ps
// verilator lint_off DECLFILENAME

module IDDRX2F #(
    parameter GSR = "ENABLED"
) (
    input  D,
    input  SCLK,
    input  ECLK,
    input  RST,
    input  ALIGNWD,
    output Q3,
    output Q2,
    output Q1,
    output Q0
);

    // verilator lint_off UNUSEDPARAM
    localparam GSR_NAME = GSR;
    // verilator lint_on UNUSEDPARAM

    localparam UNRESOLVED_PS = 200;

    reg [3:0]  history;
    reg [3:0]  word;
    reg        sampled;
    reg [63:0] mixed;
    time       last_change;

    initial begin
        history     = 4'b0000;
        word        = 4'b0000;
        last_change = 0;
    end

    // Data edge time
    // verilator lint_off BLKSEQ
    always @(posedge D or negedge D)
        last_change = $time;

    // Both ECLK edges, newest bit in history[3]
    always @(posedge ECLK or negedge ECLK) begin
        if (ECLK === 1'b0 || ECLK === 1'b1) begin
            if ($time - last_change < UNRESOLVED_PS) begin
                mixed   = ($time * 64'h9E37_79B9_7F4A_7C15) ^ (last_change * 64'hBF58_476D_1CE4_E5B9);
                mixed   = mixed ^ (mixed >> 31);
                mixed   = mixed * 64'h94D0_49BB_1331_11EB;
                sampled = mixed[40];
            end else begin
                sampled = D;
            end
            history <= {sampled, history[3:1]};
        end
    end
    // verilator lint_on BLKSEQ

    // Word transfer
    always @(posedge SCLK or posedge RST)
        if (RST)
            word <= 4'b0000;
        else
            word <= history;

    always @(posedge ALIGNWD)
        $display("%m: ALIGNWD is not modelled");

    assign Q0 = word[0];
    assign Q1 = word[1];
    assign Q2 = word[2];
    assign Q3 = word[3];

endmodule
