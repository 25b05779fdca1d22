// ============================================================================
// usb_pin_register.v : bridge pin registers placed in the I/O cells
// ============================================================================
`timescale 1ps / 1ps
module usb_pin_register #(
    parameter             WIDTH       = 1,
    parameter [WIDTH-1:0] RESET_VALUE = {WIDTH{1'b0}},
    parameter             INPUT       = 0,
    parameter             DELAY_TAPS  = 0
) (
    input  wire             clk,
    input  wire             rst,
    input  wire [WIDTH-1:0] d,
    output wire [WIDTH-1:0] q
);

    // ------------------------------------------------------------------------
    // Input delay
    // ------------------------------------------------------------------------
    wire [WIDTH-1:0] delayed;

    genvar i;
    generate
        for (i = 0; i < WIDTH; i = i + 1) begin : line
            if (INPUT != 0) begin : delay
                DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(DELAY_TAPS)) element (
                    .A (d[i]),
                    .Z (delayed[i])
                );
            end else begin : direct
                assign delayed[i] = d[i];
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------------
`ifdef SYNTHESIS
    // One primitive per pin, so that equal registers (the tristate enables)
    // are never merged, which would stop nextpnr packing them into the I/O
    // cell.
    generate
        for (i = 0; i < WIDTH; i = i + 1) begin : bits
            if (INPUT != 0 && RESET_VALUE[i]) begin : capture_preset
                IFS1P3BX #(.GSR("DISABLED")) flop (
                    .SCLK (clk),
                    .SP   (1'b1),
                    .PD   (rst),
                    .D    (delayed[i]),
                    .Q    (q[i])
                );
            end else if (INPUT != 0) begin : capture_clear
                IFS1P3DX #(.GSR("DISABLED")) flop (
                    .SCLK (clk),
                    .SP   (1'b1),
                    .CD   (rst),
                    .D    (delayed[i]),
                    .Q    (q[i])
                );
            end else if (RESET_VALUE[i]) begin : preset
                OFS1P3BX #(.GSR("DISABLED")) flop (
                    .SCLK (clk),
                    .SP   (1'b1),
                    .PD   (rst),
                    .D    (delayed[i]),
                    .Q    (q[i])
                );
            end else begin : clear
                OFS1P3DX #(.GSR("DISABLED")) flop (
                    .SCLK (clk),
                    .SP   (1'b1),
                    .CD   (rst),
                    .D    (delayed[i]),
                    .Q    (q[i])
                );
            end
        end
    endgenerate
`else
    reg [WIDTH-1:0] flops;

    always @(posedge clk or posedge rst)
        if (rst)
            flops <= RESET_VALUE;
        else
            flops <= delayed;

    assign q = flops;
`endif

endmodule
