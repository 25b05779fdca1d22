// ============================================================================
// dp16kd.v : behavioural ECP5 DP16KD block RAM for netlist runs
// ============================================================================
// The memory is held as 1,024 rows of 18 bits. A port of 9 bits or less uses
// one half of a row (ADx3) and leaves its bit 8 unused, the layout that the
// yosys block RAM mapping assumes for ports of different widths. Width 36
// writes through port A with DIB as the upper half and reads through port B
// with DOA as the lower half, as yosys builds a PDPW16KD. REGMODE "OUTREG"
// adds the output register, one more clock edge from address to data.
// Any other REGMODE stops the run.
`timescale 1ps / 1ps
// verilator lint_off DECLFILENAME
// verilator lint_off UNUSEDPARAM
// verilator lint_off UNUSEDSIGNAL
// verilator lint_off MULTIDRIVEN

module DP16KD #(
    parameter         DATA_WIDTH_A        = 18,
    parameter         DATA_WIDTH_B        = 18,
    parameter [127:0] REGMODE_A           = "NOREG",
    parameter [127:0] REGMODE_B           = "NOREG",
    parameter [127:0] RESETMODE           = "SYNC",
    parameter [127:0] ASYNC_RESET_RELEASE = "SYNC",
    parameter [127:0] CSDECODE_A          = "0b000",
    parameter [127:0] CSDECODE_B          = "0b000",
    parameter [127:0] WRITEMODE_A         = "NORMAL",
    parameter [127:0] WRITEMODE_B         = "NORMAL",
    parameter [127:0] CLKAMUX             = "CLKA",
    parameter [127:0] CLKBMUX             = "CLKB",
    parameter [127:0] GSR                 = "ENABLED",
    parameter [127:0] INIT_DATA           = "STATIC",
    parameter [319:0] INITVAL_00          = 320'd0,
    parameter [319:0] INITVAL_01          = 320'd0,
    parameter [319:0] INITVAL_02          = 320'd0,
    parameter [319:0] INITVAL_03          = 320'd0,
    parameter [319:0] INITVAL_04          = 320'd0,
    parameter [319:0] INITVAL_05          = 320'd0,
    parameter [319:0] INITVAL_06          = 320'd0,
    parameter [319:0] INITVAL_07          = 320'd0,
    parameter [319:0] INITVAL_08          = 320'd0,
    parameter [319:0] INITVAL_09          = 320'd0,
    parameter [319:0] INITVAL_0A          = 320'd0,
    parameter [319:0] INITVAL_0B          = 320'd0,
    parameter [319:0] INITVAL_0C          = 320'd0,
    parameter [319:0] INITVAL_0D          = 320'd0,
    parameter [319:0] INITVAL_0E          = 320'd0,
    parameter [319:0] INITVAL_0F          = 320'd0,
    parameter [319:0] INITVAL_10          = 320'd0,
    parameter [319:0] INITVAL_11          = 320'd0,
    parameter [319:0] INITVAL_12          = 320'd0,
    parameter [319:0] INITVAL_13          = 320'd0,
    parameter [319:0] INITVAL_14          = 320'd0,
    parameter [319:0] INITVAL_15          = 320'd0,
    parameter [319:0] INITVAL_16          = 320'd0,
    parameter [319:0] INITVAL_17          = 320'd0,
    parameter [319:0] INITVAL_18          = 320'd0,
    parameter [319:0] INITVAL_19          = 320'd0,
    parameter [319:0] INITVAL_1A          = 320'd0,
    parameter [319:0] INITVAL_1B          = 320'd0,
    parameter [319:0] INITVAL_1C          = 320'd0,
    parameter [319:0] INITVAL_1D          = 320'd0,
    parameter [319:0] INITVAL_1E          = 320'd0,
    parameter [319:0] INITVAL_1F          = 320'd0,
    parameter [319:0] INITVAL_20          = 320'd0,
    parameter [319:0] INITVAL_21          = 320'd0,
    parameter [319:0] INITVAL_22          = 320'd0,
    parameter [319:0] INITVAL_23          = 320'd0,
    parameter [319:0] INITVAL_24          = 320'd0,
    parameter [319:0] INITVAL_25          = 320'd0,
    parameter [319:0] INITVAL_26          = 320'd0,
    parameter [319:0] INITVAL_27          = 320'd0,
    parameter [319:0] INITVAL_28          = 320'd0,
    parameter [319:0] INITVAL_29          = 320'd0,
    parameter [319:0] INITVAL_2A          = 320'd0,
    parameter [319:0] INITVAL_2B          = 320'd0,
    parameter [319:0] INITVAL_2C          = 320'd0,
    parameter [319:0] INITVAL_2D          = 320'd0,
    parameter [319:0] INITVAL_2E          = 320'd0,
    parameter [319:0] INITVAL_2F          = 320'd0,
    parameter [319:0] INITVAL_30          = 320'd0,
    parameter [319:0] INITVAL_31          = 320'd0,
    parameter [319:0] INITVAL_32          = 320'd0,
    parameter [319:0] INITVAL_33          = 320'd0,
    parameter [319:0] INITVAL_34          = 320'd0,
    parameter [319:0] INITVAL_35          = 320'd0,
    parameter [319:0] INITVAL_36          = 320'd0,
    parameter [319:0] INITVAL_37          = 320'd0,
    parameter [319:0] INITVAL_38          = 320'd0,
    parameter [319:0] INITVAL_39          = 320'd0,
    parameter [319:0] INITVAL_3A          = 320'd0,
    parameter [319:0] INITVAL_3B          = 320'd0,
    parameter [319:0] INITVAL_3C          = 320'd0,
    parameter [319:0] INITVAL_3D          = 320'd0,
    parameter [319:0] INITVAL_3E          = 320'd0,
    parameter [319:0] INITVAL_3F          = 320'd0
) (
    input  DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
    input  DIA8,  DIA7,  DIA6,  DIA5,  DIA4,  DIA3,  DIA2,  DIA1,  DIA0,
    input  ADA13, ADA12, ADA11, ADA10, ADA9,  ADA8,  ADA7,
    input  ADA6,  ADA5,  ADA4,  ADA3,  ADA2,  ADA1,  ADA0,
    input  CEA, OCEA, CLKA, WEA, RSTA,
    input  CSA2, CSA1, CSA0,
    output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
    output DOA8,  DOA7,  DOA6,  DOA5,  DOA4,  DOA3,  DOA2,  DOA1,  DOA0,

    input  DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
    input  DIB8,  DIB7,  DIB6,  DIB5,  DIB4,  DIB3,  DIB2,  DIB1,  DIB0,
    input  ADB13, ADB12, ADB11, ADB10, ADB9,  ADB8,  ADB7,
    input  ADB6,  ADB5,  ADB4,  ADB3,  ADB2,  ADB1,  ADB0,
    input  CEB, OCEB, CLKB, WEB, RSTB,
    input  CSB2, CSB1, CSB0,
    output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
    output DOB8,  DOB7,  DOB6,  DOB5,  DOB4,  DOB3,  DOB2,  DOB1,  DOB0
);

    // ------------------------------------------------------------------------
    // Ports as vectors
    // ------------------------------------------------------------------------
    wire [13:0] address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7,
                             ADA6,  ADA5,  ADA4,  ADA3,  ADA2, ADA1, ADA0};
    wire [13:0] address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7,
                             ADB6,  ADB5,  ADB4,  ADB3,  ADB2, ADB1, ADB0};
    wire [17:0] data_a    = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
                             DIA8,  DIA7,  DIA6,  DIA5,  DIA4,  DIA3,  DIA2,  DIA1,  DIA0};
    wire [17:0] data_b    = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
                             DIB8,  DIB7,  DIB6,  DIB5,  DIB4,  DIB3,  DIB2,  DIB1,  DIB0};

    reg  [17:0] out_a;
    reg  [17:0] out_b;
    reg  [17:0] out_low;
    reg  [17:0] held_a;
    reg  [17:0] held_b;
    reg  [17:0] held_low;

    localparam REGISTERED_A = (REGMODE_A == "OUTREG");
    localparam REGISTERED_B = (REGMODE_B == "OUTREG");

    // A 36-bit read puts its lower half on DOA. Both halves then pass the
    // port B output register on CLKB with OCEB, because the PDPW16KD read
    // port has one clock and one output enable.
    wire [17:0] doa = (DATA_WIDTH_B == 36) ? (REGISTERED_B ? held_low : out_low) :
                                             (REGISTERED_A ? held_a   : out_a);
    wire [17:0] dob = REGISTERED_B ? held_b : out_b;

    assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
            DOA8,  DOA7,  DOA6,  DOA5,  DOA4,  DOA3,  DOA2,  DOA1,  DOA0} = doa;
    assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
            DOB8,  DOB7,  DOB6,  DOB5,  DOB4,  DOB3,  DOB2,  DOB1,  DOB0} = dob;

    // Chip select decode, the last three characters of "0bxyz"
    wire [2:0] decode_a = {CSDECODE_A[23:16] == "1", CSDECODE_A[15:8] == "1", CSDECODE_A[7:0] == "1"};
    wire [2:0] decode_b = {CSDECODE_B[23:16] == "1", CSDECODE_B[15:8] == "1", CSDECODE_B[7:0] == "1"};
    wire       select_a = {CSA2, CSA1, CSA0} == decode_a;
    wire       select_b = {CSB2, CSB1, CSB0} == decode_b;

    wire clock_a = (CLKAMUX == "INV") ? ~CLKA : CLKA;
    wire clock_b = (CLKBMUX == "INV") ? ~CLKB : CLKB;

    // RST clears the output latch and register at the clock edge, or at once
    // in ASYNC mode
    wire reset_now_a = (RESETMODE == "ASYNC") & RSTA;
    wire reset_now_b = (RESETMODE == "ASYNC") & RSTB;

    // ------------------------------------------------------------------------
    // Contents
    // ------------------------------------------------------------------------
    localparam [20479:0] CONTENTS = {
        INITVAL_3F, INITVAL_3E, INITVAL_3D, INITVAL_3C, INITVAL_3B, INITVAL_3A, INITVAL_39, INITVAL_38,
        INITVAL_37, INITVAL_36, INITVAL_35, INITVAL_34, INITVAL_33, INITVAL_32, INITVAL_31, INITVAL_30,
        INITVAL_2F, INITVAL_2E, INITVAL_2D, INITVAL_2C, INITVAL_2B, INITVAL_2A, INITVAL_29, INITVAL_28,
        INITVAL_27, INITVAL_26, INITVAL_25, INITVAL_24, INITVAL_23, INITVAL_22, INITVAL_21, INITVAL_20,
        INITVAL_1F, INITVAL_1E, INITVAL_1D, INITVAL_1C, INITVAL_1B, INITVAL_1A, INITVAL_19, INITVAL_18,
        INITVAL_17, INITVAL_16, INITVAL_15, INITVAL_14, INITVAL_13, INITVAL_12, INITVAL_11, INITVAL_10,
        INITVAL_0F, INITVAL_0E, INITVAL_0D, INITVAL_0C, INITVAL_0B, INITVAL_0A, INITVAL_09, INITVAL_08,
        INITVAL_07, INITVAL_06, INITVAL_05, INITVAL_04, INITVAL_03, INITVAL_02, INITVAL_01, INITVAL_00
    };

    reg [17:0] rows [0:1023];

    integer row;
    initial begin
        for (row = 0; row < 1024; row = row + 1)
            rows[row] = CONTENTS[20*row +: 18];
        out_a    = 18'd0;
        out_b    = 18'd0;
        out_low  = 18'd0;
        held_a   = 18'd0;
        held_b   = 18'd0;
        held_low = 18'd0;
        if ((REGMODE_A != "NOREG" && REGMODE_A != "OUTREG") || (REGMODE_B != "NOREG" && REGMODE_B != "OUTREG"))
            $fatal(1, "%m: REGMODE %0s / %0s is not modelled", REGMODE_A, REGMODE_B);
        if (DATA_WIDTH_B == 36 && REGMODE_A != REGMODE_B)
            $fatal(1, "%m: a 36-bit read needs the same REGMODE on both ports");
        if (DATA_WIDTH_B == 36 && DATA_WIDTH_A != 36)
            $fatal(1, "%m: a 36-bit read needs a 36-bit write port");
    end

    // ------------------------------------------------------------------------
    // Word access
    // ------------------------------------------------------------------------
    // Bit offset of a word of up to 9 bits inside its row
    function integer offset;
        input [13:0] address;
        input integer width;
        begin
            case (width)
                9:       offset = 9 * address[3];
                4:       offset = 9 * address[3] + 4 * address[2];
                2:       offset = 9 * address[3] + 2 * address[2:1];
                default: offset = 9 * address[3] + {29'd0, address[2:0]};
            endcase
        end
    endfunction

    function [17:0] read_word;
        input [13:0] address;
        input integer width;
        reg   [17:0] whole;
        begin
            whole = rows[address[13:4]];
            if (width >= 18)
                read_word = whole;
            else
                read_word = (whole >> offset(address, width)) & ((18'd1 << width) - 18'd1);
        end
    endfunction

    // New contents of a row after a write of up to 18 bits, with the byte
    // enables of an 18-bit port in the two lowest address bits
    function [17:0] merged;
        input [13:0] address;
        input integer width;
        input [17:0] data;
        reg   [17:0] mask;
        reg   [17:0] shifted;
        begin
            if (width >= 18) begin
                mask    = {{9{address[1]}}, {9{address[0]}}};
                shifted = data;
            end else begin
                mask    = ((18'd1 << width) - 18'd1) << offset(address, width);
                shifted = data << offset(address, width);
            end
            merged = (rows[address[13:4]] & ~mask) | (shifted & mask);
        end
    endfunction

    // ------------------------------------------------------------------------
    // Port A
    // ------------------------------------------------------------------------
    wire [9:0]  wide_row = {address_a[13:5], 1'b0};
    wire [17:0] low_mask  = {{9{address_a[1]}}, {9{address_a[0]}}};
    wire [17:0] high_mask = {{9{address_a[3]}}, {9{address_a[2]}}};

    always @(posedge clock_a or posedge reset_now_a)
        if (RSTA) begin
            out_a  <= 18'd0;
            held_a <= 18'd0;
        end else begin
            if (OCEA)
                held_a <= out_a;

            if (CEA && select_a) begin
                if (DATA_WIDTH_A == 36) begin
                    if (WEA) begin
                        rows[wide_row]     <= (rows[wide_row] & ~low_mask) | (data_a & low_mask);
                        rows[wide_row + 1] <= (rows[wide_row + 1] & ~high_mask) | (data_b & high_mask);
                    end
                end else if (WEA) begin
                    rows[address_a[13:4]] <= merged(address_a, DATA_WIDTH_A, data_a);
                    if (WRITEMODE_A == "WRITETHROUGH")
                        out_a <= data_a;
                    else if (WRITEMODE_A == "READBEFOREWRITE")
                        out_a <= read_word(address_a, DATA_WIDTH_A);
                end else begin
                    out_a <= read_word(address_a, DATA_WIDTH_A);
                end
            end
        end

    // ------------------------------------------------------------------------
    // Port B
    // ------------------------------------------------------------------------
    wire [9:0] read_row = {address_b[13:5], 1'b0};

    always @(posedge clock_b or posedge reset_now_b)
        if (RSTB) begin
            out_b    <= 18'd0;
            out_low  <= 18'd0;
            held_b   <= 18'd0;
            held_low <= 18'd0;
        end else begin
            if (OCEB) begin
                held_b   <= out_b;
                held_low <= out_low;
            end

            if (CEB && select_b) begin
                if (DATA_WIDTH_B == 36) begin
                    out_low <= rows[read_row];
                    out_b   <= rows[read_row + 1];
                end else if (WEB && DATA_WIDTH_A != 36) begin
                    rows[address_b[13:4]] <= merged(address_b, DATA_WIDTH_B, data_b);
                    if (WRITEMODE_B == "WRITETHROUGH")
                        out_b <= data_b;
                    else if (WRITEMODE_B == "READBEFOREWRITE")
                        out_b <= read_word(address_b, DATA_WIDTH_B);
                end else begin
                    out_b <= read_word(address_b, DATA_WIDTH_B);
                end
            end
        end

endmodule
