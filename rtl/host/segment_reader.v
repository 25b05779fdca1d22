// ============================================================================
// segment_reader.v : segment FIFO read side and read tracking
// ============================================================================
module segment_reader (
    input  wire        clk,
    input  wire        rst,

    output reg         fifo_ready,
    input  wire        store_online,
    input  wire        store_cleared,
    input  wire [9:0]  packets_written_gray,
    output reg  [10:0] read_pointer_gray,
    output reg         request_toggle,
    output reg  [15:0] request_count,
    output wire        ram_read_enable,
    output wire [9:0]  ram_read_address,
    input  wire [31:0] ram_read_data,

    output wire        live,
    output wire        slot_free,
    input  wire        read_place,
    input  wire [15:0] read_count,

    output wire        waiting,
    input  wire        start,
    input  wire        tx_room,
    output wire [1:0]  flight,
    output reg         word_valid,
    output wire [15:0] word_data,
    output reg         word_final
);

    // ========================================================================
    // Crossing inputs
    // ========================================================================
    wire [9:0] written_gray_sync;
    wire       online_sync;
    wire       cleared_sync;

    genvar i;
    generate
        for (i = 0; i < 10; i = i + 1) begin : written_bits
            sync_bit written_sync_bit (.clk(clk), .rst(rst), .d(packets_written_gray[i]), .q(written_gray_sync[i]));
        end
    endgenerate

    sync_bit online_sync_bit  (.clk(clk), .rst(rst), .d(store_online),  .q(online_sync));
    sync_bit cleared_sync_bit (.clk(clk), .rst(rst), .d(store_cleared), .q(cleared_sync));

    // The count is decoded into a register, which only delays a packet
    reg [9:0] written_decoded;
    reg [9:0] packets_written;
    integer   b;
    always @(*) begin
        written_decoded[9] = written_gray_sync[9];
        for (b = 8; b >= 0; b = b - 1)
            written_decoded[b] = written_decoded[b + 1] ^ written_gray_sync[b];
    end

    always @(posedge clk or posedge rst)
        if (rst)
            packets_written <= 10'd0;
        else
            packets_written <= written_decoded;

    // ========================================================================
    // Link state
    // ========================================================================
    // A store that goes offline loses every packet it published and not yet
    // sent. The packet being sent is finished from the memory, then each
    // open read is closed with a status packet of status 1.
    localparam G_SETTLE = 3'd0;
    localparam G_DOWN   = 3'd1;
    localparam G_ZERO   = 3'd2;
    localparam G_UP     = 3'd3;
    localparam G_RUN    = 3'd4;
    localparam G_CUT    = 3'd5;
    localparam G_CLOSE  = 3'd6;

    reg [2:0]  link_state;
    reg [1:0]  settle;
    reg [9:0]  packets_read;
    reg [10:0] read_entry;
    reg        streaming;
    reg        closing;
    reg [1:0]  close_count;
    reg [1:0]  close_index;

    reg        read_open;
    reg [15:0] read_due;
    reg        read_waiting;
    reg [15:0] waiting_count;
    reg        packet_status;

    wire packet_ready = (link_state == G_RUN) && (packets_written != packets_read);

    assign live      = (link_state == G_RUN);
    assign slot_free = !read_waiting;
    assign waiting   = !streaming && !closing &&
                       (packet_ready || (link_state == G_CLOSE && close_count != 2'd0));

    // ========================================================================
    // Packet stream
    // ========================================================================
    // Words 0 and 1 share the first entry. The rest of the packet is issued
    // once its length has come through, so no read passes the packet end.
    reg [10:0] issue_index;
    reg [10:0] packet_words;
    reg        issue_more;
    reg        length_known;
    reg [10:0] issue_entry;
    reg        ram_valid;
    reg        ram_high;
    reg        ram_length;
    reg        ram_final;
    reg        word_high;
    reg        word_length;
    reg        word_closing;
    reg        close_header;
    reg [31:0] ram_word;

    // The memory output is registered as it comes, and the half is picked
    // behind the register, because the clock-to-output of the memory leaves
    // no time for logic in front of it.
    assign word_data = word_closing ? (close_header ? 16'h4000 : 16'h0001) :
                       word_high    ? ram_word[31:16] : ram_word[15:0];

    wire forward   = (link_state == G_RUN) && read_waiting && !read_open;
    wire zero_link = (link_state == G_DOWN) && !online_sync && !streaming;

    wire issue = streaming && tx_room && issue_more;
    wire entry_done = word_valid && streaming && (word_high || word_final);

    assign flight           = {1'b0, ram_valid} + {1'b0, word_valid};
    assign ram_read_enable  = issue && !issue_index[0];
    assign ram_read_address = issue_entry[9:0];

    always @(posedge clk or posedge rst)
        if (rst) begin
            link_state        <= G_SETTLE;
            settle            <= 2'd0;
            fifo_ready        <= 1'b0;
            packets_read      <= 10'd0;
            read_entry        <= 11'd0;
            read_pointer_gray <= 11'd0;
            streaming         <= 1'b0;
            closing           <= 1'b0;
            close_count       <= 2'd0;
            close_index       <= 2'd0;
            read_open         <= 1'b0;
            read_due          <= 16'd0;
            read_waiting      <= 1'b0;
            waiting_count     <= 16'd0;
            packet_status     <= 1'b0;
            issue_index       <= 11'd0;
            packet_words      <= 11'd2;
            issue_more        <= 1'b0;
            length_known      <= 1'b0;
            issue_entry       <= 11'd0;
            ram_valid         <= 1'b0;
            ram_high          <= 1'b0;
            ram_length        <= 1'b0;
            ram_final         <= 1'b0;
            word_valid        <= 1'b0;
            word_high         <= 1'b0;
            word_length       <= 1'b0;
            word_closing      <= 1'b0;
            close_header      <= 1'b0;
            ram_word          <= 32'd0;
            word_final        <= 1'b0;
        end else begin
            read_pointer_gray <= read_entry ^ (read_entry >> 1);

            // memory pipeline
            ram_valid  <= issue;
            ram_high   <= issue_index[0];
            ram_length <= (issue_index == 11'd1);
            ram_final  <= length_known && (issue_index + 11'd1 == packet_words);

            ram_word     <= ram_read_data;
            word_closing <= closing;
            close_header <= (close_index == 2'd0);
            if (closing) begin
                word_valid  <= tx_room;
                word_high   <= 1'b0;
                word_length <= 1'b0;
                word_final  <= tx_room && (close_index == 2'd2);
            end else begin
                word_valid  <= ram_valid;
                word_high   <= ram_high;
                word_length <= ram_length;
                word_final  <= ram_valid && ram_final;
            end

            // stream start, the counters are loaded while idle
            if (!streaming) begin
                issue_index  <= 11'd0;
                packet_words <= 11'd2;
                issue_more   <= 1'b1;
                length_known <= 1'b0;
                issue_entry  <= read_entry;
            end
            if (!closing)
                close_index <= 2'd0;
            if (start && packet_ready)
                streaming <= 1'b1;
            else if (start)
                closing <= 1'b1;

            // issue
            if (issue) begin
                issue_index <= issue_index + 11'd1;
                issue_more  <= (issue_index + 11'd1 < packet_words);
                if (issue_index[0] == 1'b0)
                    issue_entry <= issue_entry + 11'd1;
            end

            // length word, always the high half of the first entry
            if (word_valid && word_length && streaming) begin
                packet_words  <= ram_word[26:16] + 11'd2;
                length_known  <= 1'b1;
                issue_more    <= 1'b1;
                packet_status <= (ram_word[31:16] == 16'd1);
            end

            if (entry_done)
                read_entry <= read_entry + 11'd1;

            // stream end and read tracking
            if (word_valid && word_final && streaming) begin
                streaming    <= 1'b0;
                packets_read <= packets_read + 10'd1;
                if (packet_status || read_due == 16'd1)
                    read_open <= 1'b0;
                if (!packet_status && read_due != 16'd0)
                    read_due <= read_due - 16'd1;
            end

            if (closing && tx_room) begin
                close_index <= close_index + 2'd1;
                if (close_index == 2'd2) begin
                    closing     <= 1'b0;
                    close_count <= close_count - 2'd1;
                end
            end

            // reads placed by the parser and forwarded one at a time
            if (read_place) begin
                read_waiting  <= 1'b1;
                waiting_count <= read_count;
            end else if (forward) begin
                read_waiting <= 1'b0;
                read_open    <= 1'b1;
                read_due     <= waiting_count;
            end

            // link state
            case (link_state)
                G_SETTLE: begin
                    settle <= settle + 2'd1;
                    if (settle == 2'd3)
                        link_state <= G_DOWN;
                end

                G_DOWN:
                    if (zero_link) begin
                        read_entry   <= 11'd0;
                        packets_read <= 10'd0;
                        link_state   <= G_ZERO;
                    end

                G_ZERO:
                    if (cleared_sync && packets_written == 10'd0) begin
                        fifo_ready <= 1'b1;
                        link_state <= G_UP;
                    end

                G_UP:
                    if (online_sync)
                        link_state <= G_RUN;
                    else if (!cleared_sync) begin
                        fifo_ready <= 1'b0;
                        link_state <= G_DOWN;
                    end

                G_RUN:
                    if (!online_sync)
                        link_state <= G_CUT;

                G_CUT:
                    if (!streaming) begin
                        close_count  <= {1'b0, read_open} + {1'b0, read_waiting};
                        read_open    <= 1'b0;
                        read_waiting <= 1'b0;
                        link_state   <= G_CLOSE;
                    end

                G_CLOSE:
                    if (close_count == 2'd0 && !closing) begin
                        fifo_ready <= 1'b0;
                        link_state <= G_DOWN;
                    end

                default:
                    link_state <= G_DOWN;
            endcase
        end

    // ========================================================================
    // Read request crossing
    // ========================================================================
    // The toggle has no reset. A usb reset alone would otherwise flip it
    // while the store may still be online and start a read nobody asked for.
    // It is zeroed with the link, while the store is offline and ignores it.
    always @(posedge clk)
        if (zero_link)
            request_toggle <= 1'b0;
        else if (forward) begin
            request_toggle <= ~request_toggle;
            request_count  <= waiting_count;
        end

endmodule
