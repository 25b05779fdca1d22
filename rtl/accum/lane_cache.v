// ============================================================================
// lane_cache.v : two-way update cache of one lane
// ============================================================================
module lane_cache (
    input  wire        clk,
    input  wire        rst,

    // Post-reset clear
    input  wire        clear,

    // Next access: 0 update set, 1 set 0, 2 sweep set, 3 following set
    input  wire [1:0]  read_mode,
    input  wire [5:0]  next_set,
    input  wire [5:0]  sweep_set,
    input  wire [5:0]  sweep_ahead,

    // Merged update of this cycle
    input  wire        update_valid,
    input  wire [5:0]  update_set,
    input  wire [6:0]  update_tag,
    input  wire [2:0]  update_count,
    input  wire        side,

    // Sweep step, way = {count[4:0], side, tag[6:0]}
    input  wire        visit,
    input  wire        hold,
    input  wire        room,
    output wire        advance,
    output wire        move,
    output wire [5:0]  move_set,
    output wire [12:0] move_way,

    // Update leaving the lane, entry {side, count[4:0], word[9:0]}
    output reg         leave_valid,
    output reg  [15:0] leave_entry,
    output reg  [2:0]  leave_bank
);

    // A set is {victim, way 1, way 0}. The RAM is read one cycle ahead, so a
    // read of the set accessed in the cycle before misses that write. Such an
    // access takes the registered copy of the write instead, which also
    // holds whether each way is in use.
    reg         clearing;
    reg  [5:0]  clear_set;
    reg  [5:0]  set;
    reg  [26:0] fetched;
    reg  [26:0] last;
    reg  [1:0]  last_held;
    reg         forward;
    reg  [5:0]  read_set;
    reg         read_same;
    wire [26:0] stored;
    reg  [26:0] content;
    wire [1:0]  held_next;

    wire accessed = update_valid | visit;

    // Set RAM
    lut_ram64 #(.WIDTH(27)) sets (
        .clk           (clk),
        .write_enable  (clearing | accessed),
        .write_address (clearing ? clear_set : set),
        .write_data    (content),
        .read_address  (read_set),
        .read_data     (stored)
    );

    // Next set and its match with this cycle's set, compared per candidate
    always @(*)
        case (read_mode)
            2'b00: begin
                read_set  = next_set;
                read_same = next_set == set;
            end
            2'b01: begin
                read_set  = 6'd0;
                read_same = set == 6'd0;
            end
            2'b10: begin
                read_set  = sweep_set;
                read_same = sweep_set == set;
            end
            default: begin
                read_set  = sweep_ahead;
                read_same = sweep_ahead == set;
            end
        endcase

    // Clear. The set count runs with the accumulator's clear word, which
    // also starts at zero and steps in every cycle of the clear.
    always @(posedge clk or posedge rst)
        if (rst) begin
            clearing  <= 1'b1;
            clear_set <= 6'd0;
        end else begin
            clearing <= clear;
            if (clear)
                clear_set <= clear_set + 6'd1;
        end

    // The fetched set and the copy are zeroed by the flip-flop reset during
    // the clear, so the clear writes zeros without a gate on the lookup path.
    always @(posedge clk)
        if (clear) begin
            fetched   <= 27'd0;
            last      <= 27'd0;
            last_held <= 2'b00;
        end else begin
            fetched   <= stored;
            last      <= content;
            last_held <= held_next;
        end

    wire [26:0] current = forward ? last : fetched;
    wire [12:0] way0    = current[12:0];
    wire [12:0] way1    = current[25:13];
    wire        victim  = current[26];

    // ------------------------------------------------------------------------
    // Lookup
    // ------------------------------------------------------------------------
    // Count plus update count, written out so that it maps to LUTs beside the
    // compares instead of to a carry chain. Bit 5 is set past the count limit.
    function [5:0] count_sum;
        input [4:0] count;
        input [2:0] add;
        reg   [2:0] carry;
        begin
            carry[0]     = count[0] & add[0];
            carry[1]     = (count[1] & add[1]) | ((count[1] | add[1]) & carry[0]);
            carry[2]     = (count[2] & add[2]) | ((count[2] | add[2]) & carry[1]);
            count_sum[0] = count[0] ^ add[0];
            count_sum[1] = count[1] ^ add[1] ^ carry[0];
            count_sum[2] = count[2] ^ add[2] ^ carry[1];
            count_sum[3] = count[3] ^ carry[2];
            count_sum[4] = count[4] ^ (count[3] & carry[2]);
            count_sum[5] = count[4] & count[3] & carry[2];
        end
    endfunction

    wire looking = update_valid & ~visit;

    // Way state
    wire held0 = forward ? last_held[0] : |fetched[12:8];
    wire held1 = forward ? last_held[1] : |fetched[25:21];
    wire old0  = way0[7] ^ side;
    wire old1  = way1[7] ^ side;
    wire hit0  = held0 & way0[7:0] == {side, update_tag};
    wire hit1  = held1 & way1[7:0] == {side, update_tag};

    // Sums
    wire [5:0] sum0 = count_sum(way0[12:8], update_count);
    wire [5:0] sum1 = count_sum(way1[12:8], update_count);

    // Way choice
    wire take0  = ~held0 | (held1 & (old0 | (~old1 & ~victim)));
    wire toggle = ~hit0 & ~hit1 & held0 & held1 & ~old0 & ~old1;
    wire use0   = hit0 | (~hit1 & take0);
    wire passes = use0 ? (hit0 ? sum0[5] : held0) : (hit1 ? sum1[5] : held1);

    // A hit leaves tag and side as they are, so they are written to the way
    // that a miss would take unless the other way hits.
    wire label0 = looking & ~hit1 & take0;
    wire label1 = looking & ~hit0 & ~take0;

    wire [12:0] chosen = use0 ? way0 : way1;

    // ------------------------------------------------------------------------
    // Sweep
    // ------------------------------------------------------------------------
    wire stale0 = held0 & old0;
    wire stale1 = held1 & old1;

    assign advance  = ~(stale0 | stale1) | (~(stale0 & stale1) & room);
    assign move     = visit & (stale0 | stale1) & room;
    assign move_set = set;
    assign move_way = stale0 ? way0 : way1;

    wire empty0 = visit & room & stale0;
    wire empty1 = visit & room & ~stale0 & stale1;

    // ------------------------------------------------------------------------
    // Next contents
    // ------------------------------------------------------------------------
    // Counts
    wire       write0 = looking & ~hit1 & (hit0 | take0);
    wire       write1 = looking & ~hit0 & (hit1 | ~take0);
    wire [4:0] given0 = (hit0 & ~sum0[5]) ? sum0[4:0] : {2'd0, update_count};
    wire [4:0] given1 = (hit1 & ~sum1[5]) ? sum1[4:0] : {2'd0, update_count};

    assign held_next = {write1 | (held1 & ~empty1), write0 | (held0 & ~empty0)};

    // Set written back
    always @(*) begin
        content[26]    = victim ^ (looking & toggle);
        content[25:21] = write1 ? given1 : empty1 ? 5'd0 : way1[12:8];
        content[20:13] = label1 ? {side, update_tag} : way1[7:0];
        content[12:8]  = write0 ? given0 : empty0 ? 5'd0 : way0[12:8];
        content[7:0]   = label0 ? {side, update_tag} : way0[7:0];
    end

    // Forwarding
    wire stay = visit & hold & ~advance;

    always @(posedge clk or posedge rst)
        if (rst)
            forward <= 1'b0;
        else
            forward <= accessed & (stay | read_same);

    always @(posedge clk)
        set <= stay ? set : read_set;

    // ------------------------------------------------------------------------
    // Leaving update
    // ------------------------------------------------------------------------
    // The update itself under the sweep, else the way used by the lookup
    wire [12:0] leaving = visit ? {2'd0, update_count, side, update_tag} : chosen;

    always @(posedge clk or posedge rst)
        if (rst)
            leave_valid <= 1'b0;
        else
            leave_valid <= update_valid & (visit | passes);

    // Bank and word, with the reversed voltage bits taken out of the set
    always @(posedge clk) begin
        leave_entry <= {leaving[7], leaving[12:8],
                        update_set[2:0] ^ {leaving[3], leaving[4], leaving[5]}, leaving[6:0]};
        leave_bank  <= update_set[5:3] ^ {leaving[6] ^ leaving[3], leaving[5], leaving[4]};
    end

endmodule
