// ============================================================================
// accum_bank.v : one histogram bank with lane queues and RMW
// ============================================================================
module accum_bank (
    input  wire         clk,
    input  wire         rst,

    // Lane requests, entry j = {side, count[4:0], word[9:0]}
    input  wire [5:0]   request,
    input  wire [95:0]  request_entries,
    output wire [5:0]   lost,

    // Flush queue head, shared by every bank, the picks of every bank and
    // this bank's flush request for the next cycle with and without a pop
    input  wire [7:0]   flush_picks,
    input  wire         flush_on_hold,
    input  wire         flush_on_pop,
    input  wire [15:0]  flush_head,
    output wire         flush_pick,

    // Pick formed in the next cycle is a plain turn
    input  wire         plain_turn_ahead,

    // Queues that grow this cycle, with their fill
    output wire [5:0]   rising,
    output wire [29:0]  fill,

    // Drain and clear access to a side
    input  wire [1:0]   service_owns,
    input  wire [1:0]   service_owns_next,
    input  wire [9:0]   service_read_word,
    input  wire [9:0]   service_write_word,
    input  wire         service_write,
    input  wire         service_clear,
    output wire [32:0]  side0_data,
    output wire [32:0]  side1_data
);

    // ------------------------------------------------------------------------
    // Lane queues
    // ------------------------------------------------------------------------
    reg  [6:0]   pick;
    wire [5:0]   full;
    wire [5:0]   holds_one;
    wire [5:0]   holds_more;
    wire [5:0]   holds_eight;
    wire [5:0]   near_eight;
    wire [95:0]  heads;

    assign lost   = request & full;
    assign rising = request & ~full & ~pick[5:0];

    genvar lane;
    generate
        for (lane = 0; lane < 6; lane = lane + 1) begin : queue
            lane_queue lane_queue (
                .clk         (clk),
                .rst         (rst),
                .push        (request[lane] & ~full[lane]),
                .push_entry  (request_entries[16*lane +: 16]),
                .pop         (pick[lane]),
                .head        (heads[16*lane +: 16]),
                .fill        (fill[5*lane +: 5]),
                .holds_one   (holds_one[lane]),
                .holds_more  (holds_more[lane]),
                .holds_eight (holds_eight[lane]),
                .near_eight  (near_eight[lane]),
                .full        (full[lane])
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Service with urgent queues and plain turns
    // ------------------------------------------------------------------------
    // Requesters 0 to 5 are the lane queues and 6 the flush queue. The pick
    // for the next cycle is formed from the next occupancy, urgency and
    // start, so the head multiplexer is driven from a register. A full
    // queue also holds more than one entry, so a request needs no full term.
    // A queue of 7 or 8 entries turns urgent or not with this cycle's push
    // and pop, and every other fill keeps its urgency.
    reg  [6:0]  pointer;
    reg  [6:0]  plain_pointer;
    reg         plain_turn_next;
    reg         pick_plain;
    reg         follow;
    reg  [6:0]  base;

    wire [5:0]  occupied_next = request | holds_more | (holds_one & ~pick[5:0]);
    wire [5:0]  urgent_next   = (near_eight & request & ~pick[5:0])
                              | (holds_eight & (~near_eight | request | ~pick[5:0]));

    // Pointers r and p
    wire [6:0]  after_pick         = {pick[5:0], pick[6]};
    wire [6:0]  pointer_next       = |pick & ~pick_plain ? after_pick : pointer;
    wire [6:0]  plain_pointer_next = |pick & pick_plain ? after_pick : plain_pointer;

    // The start of the next pick is prepared a cycle ahead. It follows the
    // pick register after a served turn of r that is followed by another
    // turn of r, and is the held base otherwise. This holds only because
    // two plain turns are never adjacent.
    wire [6:0]  start_next = follow ? after_pick : base;

    // Subtracting the one-hot start from the lane requests written twice
    // clears the first request at or after the start and nothing else, and
    // borrows out only when there is no request. The carry chain replaces
    // the LUT levels of a round-robin tree on the path from the lanes. Bit
    // 6 of each copy is the flush queue's place and stays clear, so a borrow
    // into it means that no lane comes before the flush queue.
    wire [13:0] urgent_rest    = {1'b0, urgent_next, 1'b0, urgent_next} - {7'd0, start_next};
    wire [12:0] occupied_rest  = {occupied_next, 1'b0, occupied_next} - {6'd0, start_next};
    wire [5:0]  urgent_first   = urgent_next & ~(urgent_rest[5:0] & urgent_rest[12:7]);
    wire [5:0]  occupied_first = occupied_next & ~(occupied_rest[5:0] & occupied_rest[12:7]);
    wire [5:0]  urgent_ahead   = urgent_next & ~urgent_rest[5:0];
    wire [5:0]  occupied_ahead = occupied_next & ~occupied_rest[5:0];
    wire        any_urgent     = ~urgent_rest[13];

    // The flush request arrives late through the picks of all eight banks,
    // so both picks are formed and it selects at the end. The request is
    // chosen here, by a pop formed in this bank, from the two that the flush
    // queue forms from registers, so the path from a pick in another bank
    // passes a few LUTs of this bank and no shared net. A requesting flush
    // queue is urgent and competes only with urgent lanes.
    wire        flush_request_next;

    flush_choice flush_choice (
        .picks   (flush_picks),
        .on_pop  (flush_on_pop),
        .on_hold (flush_on_hold),
        .choice  (flush_request_next)
    );

    wire [6:0]  pick_alone = {1'b0, ~plain_turn_next & any_urgent ? urgent_first : occupied_first};
    wire [6:0]  pick_flush = plain_turn_next ? {occupied_rest[6], occupied_ahead}
                                             : {urgent_rest[6], urgent_ahead};
    wire [6:0]  pick_next  = flush_request_next ? pick_flush : pick_alone;

    always @(posedge clk or posedge rst)
        if (rst) begin
            pick            <= 7'd0;
            plain_turn_next <= 1'b0;
            pick_plain      <= 1'b0;
            pointer         <= 7'd1;
            plain_pointer   <= 7'd1;
            follow          <= 1'b0;
            base            <= 7'd1;
        end else begin
            pick            <= pick_next;
            plain_turn_next <= plain_turn_ahead;
            pick_plain      <= plain_turn_next;
            pointer         <= pointer_next;
            plain_pointer   <= plain_pointer_next;
            follow          <= (|occupied_next | flush_request_next) & ~plain_turn_next & ~plain_turn_ahead;
            base            <= plain_turn_ahead ? plain_pointer_next : pointer_next;
        end

    assign flush_pick = pick[6];

    // Served entry
    reg [15:0] head_picked;
    integer    head_lane;
    always @(*) begin
        head_picked = {16{pick[6]}} & flush_head;
        for (head_lane = 0; head_lane < 6; head_lane = head_lane + 1)
            head_picked = head_picked | ({16{pick[head_lane]}} & heads[16*head_lane +: 16]);
    end

    // ------------------------------------------------------------------------
    // Read-modify-write pipeline
    // ------------------------------------------------------------------------
    // The add works straight from the block RAM output and the result is
    // written one cycle later. An entry one or two slots behind a word in
    // the add stage would read it before that write, so its count is folded
    // into the add and the entry is dropped. No stored value is forwarded.
    reg        queued_valid;
    reg        queued_side;
    reg [4:0]  queued_count;
    reg [9:0]  queued_word;

    reg        select_valid;
    reg        select_side;
    reg [4:0]  select_count;
    reg [9:0]  select_word;

    reg        read_valid;
    reg        read_side;
    reg [4:0]  read_count;
    reg [9:0]  read_word;

    reg        write_valid;
    reg        write_side;
    reg [9:0]  write_word;
    reg [32:0] write_data0;
    reg [32:0] write_data1;

    // Word compares are made one stage early and registered
    reg  same_select;
    reg  same_queued;
    wire fold_select = select_valid & read_valid & same_select;
    wire fold_queued = queued_valid & read_valid & same_queued;

    always @(posedge clk) begin
        same_select <= queued_side == select_side & queued_word == select_word;
        same_queued <= head_picked[15] == select_side & head_picked[9:0] == select_word;
    end

    always @(posedge clk or posedge rst)
        if (rst) begin
            queued_valid <= 1'b0;
            select_valid <= 1'b0;
            read_valid   <= 1'b0;
            write_valid  <= 1'b0;
        end else begin
            queued_valid <= |pick;
            select_valid <= queued_valid & ~fold_queued;
            read_valid   <= select_valid & ~fold_select;
            write_valid  <= read_valid;
        end

    always @(posedge clk) begin
        {queued_side, queued_count, queued_word} <= head_picked;

        select_side  <= queued_side;
        select_count <= queued_count;
        select_word  <= queued_word;

        read_side  <= select_side;
        read_count <= select_count;
        read_word  <= select_word;

        write_side <= read_side;
        write_word <= read_word;
    end

    // Sticky saturation: bit 32 marks a count past 2^32 - 1, and the drain
    // reports such a word as 2^32 - 1.
    wire [6:0]  added  = {2'd0, read_count}
                       + (fold_select ? {2'd0, select_count} : 7'd0)
                       + (fold_queued ? {2'd0, queued_count} : 7'd0);

    // Each side has its own adder straight from its block RAM, because a
    // side multiplexer ahead of the carry chain was the slowest path. The
    // write enable picks the side.
    wire [33:0] total0  = {1'b0, side0_data} + {27'd0, added};
    wire [33:0] total1  = {1'b0, side1_data} + {27'd0, added};
    wire [32:0] result0 = {total0[33] | total0[32], total0[31:0]};
    wire [32:0] result1 = {total1[33] | total1[32], total1[31:0]};

    // Each side's write data is held at zero by the flip-flop reset while the
    // drain or a clear owns that side, which replaces a data multiplexer. The
    // reset follows the next ownership, so the first service write is zero.
    always @(posedge clk) begin
        if (service_owns_next[0])
            write_data0 <= 33'd0;
        else
            write_data0 <= result0;
        if (service_owns_next[1])
            write_data1 <= 33'd0;
        else
            write_data1 <= result1;
    end

    // ------------------------------------------------------------------------
    // Block RAM per side
    // ------------------------------------------------------------------------
    bin_ram side0_ram (
        .clk           (clk),
        .write_enable  (service_owns[0] ? service_write : write_valid & ~write_side),
        .write_address (service_owns[0] ? service_write_word : write_word),
        .write_data    (write_data0),
        .second_write  (service_owns[0] & service_clear),
        .read_address  (service_owns[0] ? service_read_word : select_word),
        .read_data     (side0_data)
    );

    bin_ram side1_ram (
        .clk           (clk),
        .write_enable  (service_owns[1] ? service_write : write_valid & write_side),
        .write_address (service_owns[1] ? service_write_word : write_word),
        .write_data    (write_data1),
        .second_write  (service_owns[1] & service_clear),
        .read_address  (service_owns[1] ? service_read_word : select_word),
        .read_data     (side1_data)
    );

endmodule
