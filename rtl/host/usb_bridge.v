// ============================================================================
// usb_bridge.v : 245 synchronous FIFO bridge pins and word buffers
// ============================================================================
module usb_bridge (
    input  wire        clk,
    input  wire        rst,

    input  wire [15:0] usb_data_in,
    output wire [15:0] usb_data_out,
    output wire        usb_data_oe,
    input  wire [1:0]  usb_be_in,
    output wire [1:0]  usb_be_out,
    input  wire        usb_rxf_n,
    input  wire        usb_txe_n,
    output wire        usb_rd_n,
    output wire        usb_wr_n,
    output wire        usb_oe_n,

    output wire        rx_valid,
    output wire [15:0] rx_data,
    input  wire        rx_pop,

    input  wire        tx_push,
    input  wire [15:0] tx_data,
    output reg  [3:0]  tx_count
);

    // ------------------------------------------------------------------------
    // Pin input registers
    // ------------------------------------------------------------------------
    // Every input passes a fixed delay in its I/O cell ahead of the register.
    // The delay stands in for the zero-hold mode, which the tools cannot set,
    // and matches the assumed usb_clk insertion delay of 3.0 ns (120 taps).
    localparam INPUT_DELAY = 120;

    wire [15:0] data_pin;
    wire [1:0]  be_pin;
    wire        rxf_pin;
    wire        txe_pin;

    usb_pin_register #(.WIDTH(18), .INPUT(1), .DELAY_TAPS(INPUT_DELAY)) data_capture (
        .clk (clk),
        .rst (rst),
        .d   ({usb_be_in, usb_data_in}),
        .q   ({be_pin, data_pin})
    );

    usb_pin_register #(.WIDTH(2), .RESET_VALUE(2'b11), .INPUT(1), .DELAY_TAPS(INPUT_DELAY)) flag_capture (
        .clk (clk),
        .rst (rst),
        .d   ({usb_txe_n, usb_rxf_n}),
        .q   ({txe_pin, rxf_pin})
    );

    // The strobes read back here are the fabric copies of the pin registers
    reg read_taken;
    reg write_taken;
    reg read_strobe_n;
    reg write_strobe_n;

    always @(posedge clk or posedge rst)
        if (rst) begin
            read_taken  <= 1'b0;
            write_taken <= 1'b0;
        end else begin
            read_taken  <= ~read_strobe_n;
            write_taken <= ~write_strobe_n;
        end

    // A byte missing from a downstream word is taken as zero
    wire        rx_arrive = read_taken & ~rxf_pin;
    wire [15:0] rx_word   = {be_pin[1] ? data_pin[15:8] : 8'h00,
                             be_pin[0] ? data_pin[7:0]  : 8'h00};

    // ------------------------------------------------------------------------
    // Downstream buffer, 16 words
    // ------------------------------------------------------------------------
    reg [15:0] rx_memory [0:15];
    reg [3:0]  rx_write;
    reg [3:0]  rx_read;
    reg [4:0]  rx_count;

    always @(posedge clk)
        if (rx_arrive)
            rx_memory[rx_write] <= rx_word;

    always @(posedge clk or posedge rst)
        if (rst) begin
            rx_write <= 4'd0;
            rx_read  <= 4'd0;
            rx_count <= 5'd0;
        end else begin
            if (rx_arrive)
                rx_write <= rx_write + 4'd1;
            if (rx_pop)
                rx_read <= rx_read + 4'd1;
            rx_count <= rx_count + {4'd0, rx_arrive} - {4'd0, rx_pop};
        end

    assign rx_valid = (rx_count != 5'd0);
    assign rx_data  = rx_memory[rx_read];

    // Two words can still arrive after RD_N is released, plus the one in the input register
    wire rx_room = (rx_count <= 5'd11);

    // ------------------------------------------------------------------------
    // Upstream queue, 8 words
    // ------------------------------------------------------------------------
    // Words stay queued until the bridge has taken them. TXE_N is seen one
    // cycle late, so a refused word is presented again from the head. This
    // relies on TXE_N staying high for at least two edges once it rises.
    reg [15:0] tx_memory [0:7];
    reg [2:0]  tx_head;
    reg [2:0]  tx_offset;

    wire       tx_accepted = write_taken & ~txe_pin;
    wire       tx_refused  = write_taken & txe_pin;
    wire [3:0] count_after = tx_count - {3'd0, tx_accepted};
    wire [2:0] head_after  = tx_head + {2'd0, tx_accepted};
    wire [2:0] offset_after = tx_refused ? 3'd0 :
                              (tx_accepted && tx_offset != 3'd0) ? tx_offset - 3'd1 : tx_offset;

    always @(posedge clk)
        if (tx_push)
            tx_memory[tx_head + tx_count[2:0]] <= tx_data;

    // ------------------------------------------------------------------------
    // Bus sequencer
    // ------------------------------------------------------------------------
    localparam IDLE  = 2'd0;
    localparam READ  = 2'd1;
    localparam TURN  = 2'd2;
    localparam WRITE = 2'd3;

    reg [1:0]  state;
    reg [4:0]  read_run;
    reg        output_enable_n;
    reg        drive;
    reg [15:0] word;

    wire read_wanted  = ~rxf_pin & rx_room;
    wire write_wanted = (tx_count != 4'd0) & ~txe_pin;
    wire read_long    = (read_run == 5'd31) & (tx_count != 4'd0);
    // Nothing is presented while the last edge saw TXE_N high. The word
    // presented behind a refused one meets the second high edge and is
    // refused too, so the queue restarts from its head.
    wire present      = (state == WRITE) & ~txe_pin & ({1'b0, offset_after} < count_after);
    wire write_idle   = ~write_taken & write_strobe_n;

    // A word is presented only after an edge that saw TXE_N low, so its
    // address is taken without TXE_N, which keeps TXE_N off the memory read.
    wire [2:0] present_address = tx_head + ((write_taken && tx_offset == 3'd0) ? 3'd1 : tx_offset);

    // Next state
    // The pin registers sit in the I/O cells and take these values, and the
    // fabric registers below hold the same values for the sequencer.
    reg [1:0]  state_next;
    reg [4:0]  read_run_next;
    reg        output_enable_n_next;
    reg        read_strobe_n_next;
    reg        write_strobe_n_next;
    reg        drive_next;
    reg [15:0] word_next;
    reg [2:0]  offset_next;

    always @* begin
        state_next           = state;
        read_run_next        = read_run;
        output_enable_n_next = output_enable_n;
        read_strobe_n_next   = read_strobe_n;
        drive_next           = drive;

        // presented word
        if (present) begin
            word_next           = tx_memory[present_address];
            write_strobe_n_next = 1'b0;
            offset_next         = offset_after + 3'd1;
        end else begin
            word_next           = word;
            write_strobe_n_next = 1'b1;
            offset_next         = offset_after;
        end

        case (state)
            IDLE: begin
                read_run_next = 5'd0;
                if (read_wanted) begin
                    output_enable_n_next = 1'b0;
                    state_next           = READ;
                end else if (write_wanted) begin
                    drive_next = 1'b1;
                    state_next = WRITE;
                end
            end

            READ: begin
                if (~read_strobe_n && read_run != 5'd31)
                    read_run_next = read_run + 5'd1;
                if (read_wanted && !read_long) begin
                    read_strobe_n_next = 1'b0;
                end else begin
                    read_strobe_n_next   = 1'b1;
                    output_enable_n_next = 1'b1;
                    state_next           = TURN;
                end
            end

            TURN:
                state_next = IDLE;

            WRITE:
                if (!present && write_idle && offset_after == 3'd0 &&
                    (count_after == 4'd0 || (txe_pin && read_wanted))) begin
                    drive_next = 1'b0;
                    state_next = IDLE;
                end
        endcase
    end

    // Fabric registers
    always @(posedge clk or posedge rst)
        if (rst) begin
            state           <= IDLE;
            read_run        <= 5'd0;
            output_enable_n <= 1'b1;
            read_strobe_n   <= 1'b1;
            write_strobe_n  <= 1'b1;
            drive           <= 1'b0;
            word            <= 16'h0000;
            tx_head         <= 3'd0;
            tx_count        <= 4'd0;
            tx_offset       <= 3'd0;
        end else begin
            state           <= state_next;
            read_run        <= read_run_next;
            output_enable_n <= output_enable_n_next;
            read_strobe_n   <= read_strobe_n_next;
            write_strobe_n  <= write_strobe_n_next;
            drive           <= drive_next;
            word            <= word_next;
            tx_head         <= head_after;
            tx_count        <= count_after + {3'd0, tx_push};
            tx_offset       <= offset_next;
        end

    // ------------------------------------------------------------------------
    // Pin output registers
    // ------------------------------------------------------------------------
    usb_pin_register #(.WIDTH(3), .RESET_VALUE(3'b111)) strobe_pins (
        .clk (clk),
        .rst (rst),
        .d   ({output_enable_n_next, write_strobe_n_next, read_strobe_n_next}),
        .q   ({usb_oe_n, usb_wr_n, usb_rd_n})
    );

    usb_pin_register #(.WIDTH(16)) data_pins (
        .clk (clk),
        .rst (rst),
        .d   (word_next),
        .q   (usb_data_out)
    );

    usb_pin_register #(.WIDTH(2), .RESET_VALUE(2'b11)) byte_enable_pins (
        .clk (clk),
        .rst (rst),
        .d   (2'b11),
        .q   (usb_be_out)
    );

    // The DATA and BE enables are registered per pin beside their buffers, so
    // the enable leaves here as the value for the next edge.
    assign usb_data_oe = drive_next;

endmodule
