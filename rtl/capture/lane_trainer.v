// ============================================================================
// lane_trainer.v : ADC lane delay sweep, centring and sample order
// ============================================================================
module lane_trainer #(
    parameter DWELL        = 64,
    parameter SETTLE       = 16,
    parameter PATTERN_WAIT = 256,
    parameter MIN_WINDOW   = 16
) (
    input  wire        clk,
    input  wire        rst,

    input  wire [31:0] lane_bits,
    input  wire [31:0] capture_word,

    output reg         test_pattern,
    output reg         delay_loadn,
    output reg  [7:0]  delay_move,
    output wire        delay_direction,
    output reg  [7:0]  slip,
    output reg  [55:0] lane_taps,
    output reg         trained,
    output reg         train_failed
);

    // ------------------------------------------------------------------------
    // Constants
    // ------------------------------------------------------------------------
    localparam [7:0]  PATTERN_EVEN = 8'hA5;
    localparam [31:0] WORD_EVEN    = 32'h5AA5_5AA5;
    localparam [31:0] WORD_ODD     = 32'hA55A_A55A;
    localparam [6:0]  LAST_TAP     = 7'd127;

    localparam [3:0]
        S_START     = 4'd0,
        S_SETTLE    = 4'd1,
        S_DWELL     = 4'd2,
        S_SCORE     = 4'd3,
        S_MOVE_HIGH = 4'd4,
        S_MOVE_LOW  = 4'd5,
        S_CENTRES   = 4'd6,
        S_CENTRE    = 4'd7,
        S_ORDER     = 4'd8,
        S_SUMS      = 4'd9,
        S_PRODUCTS  = 4'd10,
        S_VERIFY    = 4'd11,
        S_RELEASE   = 4'd12,
        S_DONE      = 4'd13,
        S_FAILED    = 4'd14;

    assign delay_direction = 1'b0;

    // The state after a MOVE pulse is picked by the centring flag, so state
    // takes constants only and synthesis can recode it one-hot.
    reg [3:0] state;
    reg       centring;
    reg [8:0] count;
    reg       sweeping;
    reg [6:0] tap;

    // ------------------------------------------------------------------------
    // Per-lane checks
    // ------------------------------------------------------------------------
    reg  [7:0] previous_last;
    wire [7:0] alternating;
    wire [7:0] parity;

    genvar b;
    generate
        for (b = 0; b < 8; b = b + 1) begin : lane_check
            wire [3:0] q = lane_bits[4*b+3:4*b];
            assign alternating[b] = (q[0] ^ q[1]) & (q[1] ^ q[2]) & (q[2] ^ q[3])
                                  & (q[0] ^ previous_last[b]);
            assign parity[b]      = q[0] ^ PATTERN_EVEN[b];
        end
    endgenerate

    always @(posedge clk or posedge rst)
        if (rst)
            previous_last <= 8'd0;
        else
            previous_last <= {lane_bits[31], lane_bits[27], lane_bits[23], lane_bits[19],
                              lane_bits[15], lane_bits[11], lane_bits[7],  lane_bits[3]};

    // ------------------------------------------------------------------------
    // Window records, one shared scorer
    // ------------------------------------------------------------------------
    // The records of the eight lanes rotate through one scorer, lane at the
    // head in bits [7:0], so the arithmetic is built once. Eight rotations
    // bring every record back to its own lane. lane_head is one-hot and marks
    // the lane whose record is at the head.
    reg [7:0]  lane_fail;
    reg [63:0] run_length;
    reg [63:0] best_length;
    reg [55:0] best_end;
    reg [7:0]  lane_head;
    reg [7:0]  group;
    reg        rotate;
    reg        score_step;
    reg        centre_step;
    reg        sum_step;
    reg        narrow;

    wire [7:0] head_run   = run_length[7:0];
    wire [7:0] head_best  = best_length[7:0];
    wire [6:0] head_end   = best_end[6:0];
    wire [7:0] grown      = head_run + 8'd1;
    wire [6:0] half_width = head_best[7:1] - {6'd0, ~head_best[0]};

    // Head results, registered
    // The scorer's results are registered from a head that has stood still
    // for a cycle, so the sequencer rotates at most every other cycle and
    // the compares never reach the wide record enables directly.
    reg [7:0] score_run;
    reg       score_record;
    reg [6:0] score_centre;
    reg       score_narrow;

    always @(posedge clk or posedge rst)
        if (rst) begin
            score_run    <= 8'd0;
            score_record <= 1'b0;
            score_centre <= 7'd0;
            score_narrow <= 1'b0;
        end else begin
            score_run    <= lane_fail[0] ? 8'd0 : grown;
            score_record <= !lane_fail[0] && grown > head_best;
            score_centre <= head_end - half_width;
            score_narrow <= head_best < MIN_WINDOW[7:0];
        end

    wire take_record = score_step && score_record;

    always @(posedge clk or posedge rst)
        if (rst) begin
            run_length  <= 64'd0;
            best_length <= 64'd0;
            best_end    <= 56'd0;
            lane_head   <= 8'd1;
        end else if (rotate) begin
            lane_head   <= {lane_head[6:0], lane_head[7]};
            run_length  <= {score_step  ? score_run : head_run,  run_length[63:8]};
            best_length <= {take_record ? score_run : head_best, best_length[63:8]};
            best_end    <= {take_record ? tap       : head_end,  best_end[55:7]};
        end

    // ------------------------------------------------------------------------
    // Centres and taps
    // ------------------------------------------------------------------------
    // Every centre reads 127 until the sweep ends, so a lane's tap is the
    // smaller of the common step count and its centre throughout. The
    // compare and its OR are registered, and the centring reads them no
    // sooner than two cycles after the last change of tap or centre.
    reg [55:0] centre;
    reg [7:0]  below;
    reg        any_below;

    generate
        for (b = 0; b < 8; b = b + 1) begin : lane_tap
            wire [6:0] lane_centre = centre[7*b+6:7*b];
            wire       lane_below  = tap < lane_centre;

            always @(posedge clk or posedge rst)
                if (rst) begin
                    centre[7*b+6:7*b]    <= LAST_TAP;
                    below[b]             <= 1'b0;
                    lane_taps[7*b+6:7*b] <= 7'd0;
                end else begin
                    if (centre_step && lane_head[b])
                        centre[7*b+6:7*b] <= score_centre;
                    below[b]             <= lane_below;
                    lane_taps[7*b+6:7*b] <= lane_below ? tap : lane_centre;
                end
        end
    endgenerate

    always @(posedge clk or posedge rst)
        if (rst)
            any_below <= 1'b0;
        else
            any_below <= below != 8'd0;

    // ------------------------------------------------------------------------
    // Slip decision
    // ------------------------------------------------------------------------
    // Lanes whose bits are inverted against lane 0 sit one sample away from
    // it. The group whose mean centre is further along the delay line is
    // taken as the late one, which assumes lane skews below one bit period,
    // and the other group is delayed by a sample. The means are compared as
    // late_sum * early_count against early_sum * late_count, formed by
    // repeated addition.
    reg  [7:0]  inverted;
    reg  [9:0]  inverted_sum;
    reg  [9:0]  other_sum;
    reg  [3:0]  inverted_count;
    reg  [3:0]  inverted_steps;
    reg  [3:0]  other_steps;
    reg  [12:0] inverted_product;
    reg  [12:0] other_product;
    reg         inverted_late;

    always @(posedge clk or posedge rst)
        if (rst)
            inverted_late <= 1'b0;
        else
            inverted_late <= inverted_product > other_product;

    // ------------------------------------------------------------------------
    // Pattern check and tap limit
    // ------------------------------------------------------------------------
    reg word_good;
    reg last_tap;
    reg checking;

    always @(posedge clk or posedge rst)
        if (rst) begin
            word_good <= 1'b0;
            last_tap  <= 1'b0;
        end else begin
            word_good <= capture_word == WORD_EVEN || capture_word == WORD_ODD;
            last_tap  <= tap == LAST_TAP;
        end

    // ------------------------------------------------------------------------
    // MOVE outputs
    // ------------------------------------------------------------------------
    // The sequencer decides each change of MOVE a cycle ahead, so the
    // outputs load from three registered strobes.
    reg move_all;
    reg move_clear;
    reg move_below;

    always @(posedge clk or posedge rst)
        if (rst)
            delay_move <= 8'd0;
        else if (move_all)
            delay_move <= 8'hFF;
        else if (move_clear)
            delay_move <= 8'd0;
        else if (move_below)
            delay_move <= below;

    // ------------------------------------------------------------------------
    // Sequencer
    // ------------------------------------------------------------------------
    // The scoring, centre and sum passes take sixteen cycles and rotate on
    // the odd ones, each from results registered in the even cycle before.
    always @(posedge clk or posedge rst)
        if (rst) begin
            state            <= S_START;
            centring         <= 1'b0;
            count            <= 9'd0;
            sweeping         <= 1'b0;
            tap              <= 7'd0;
            rotate           <= 1'b0;
            score_step       <= 1'b0;
            centre_step      <= 1'b0;
            sum_step         <= 1'b0;
            move_all         <= 1'b0;
            move_clear       <= 1'b0;
            move_below       <= 1'b0;
            narrow           <= 1'b0;
            checking         <= 1'b0;
            test_pattern     <= 1'b0;
            delay_loadn      <= 1'b0;
            slip             <= 8'd0;
            trained          <= 1'b0;
            train_failed     <= 1'b0;
            lane_fail        <= 8'd0;
            group            <= 8'd0;
            inverted         <= 8'd0;
            inverted_sum     <= 10'd0;
            other_sum        <= 10'd0;
            inverted_count   <= 4'd0;
            inverted_steps   <= 4'd0;
            other_steps      <= 4'd0;
            inverted_product <= 13'd0;
            other_product    <= 13'd0;
        end else begin
            rotate      <= 1'b0;
            score_step  <= 1'b0;
            centre_step <= 1'b0;
            sum_step    <= 1'b0;
            move_all    <= 1'b0;
            move_clear  <= 1'b0;
            move_below  <= 1'b0;

            case (state)

                // pattern on, taps to zero
                S_START: begin
                    test_pattern <= 1'b1;
                    delay_loadn  <= 1'b0;
                    sweeping     <= 1'b1;
                    tap          <= 7'd0;
                    if (count == PATTERN_WAIT[8:0]) begin
                        delay_loadn <= 1'b1;
                        count       <= 9'd0;
                        state       <= S_SETTLE;
                    end else begin
                        count <= count + 9'd1;
                    end
                end

                S_SETTLE: begin
                    if (count == SETTLE[8:0]) begin
                        count     <= 9'd0;
                        lane_fail <= 8'd0;
                        state     <= sweeping ? S_DWELL : S_ORDER;
                    end else begin
                        count <= count + 9'd1;
                    end
                end

                // one tap of the sweep
                S_DWELL: begin
                    lane_fail <= lane_fail | ~alternating;
                    if (count == DWELL[8:0] - 9'd1) begin
                        count <= 9'd0;
                        state <= S_SCORE;
                    end else begin
                        count <= count + 9'd1;
                    end
                end

                S_SCORE: begin
                    count <= count + 9'd1;
                    if (!count[0]) begin
                        rotate     <= 1'b1;
                        score_step <= 1'b1;
                    end
                    if (rotate)
                        lane_fail <= {lane_fail[0], lane_fail[7:1]};
                    if (count == 9'd14 && !last_tap)
                        move_all <= 1'b1;
                    if (count == 9'd15) begin
                        count <= 9'd0;
                        if (last_tap) begin
                            sweeping <= 1'b0;
                            state    <= S_CENTRES;
                        end else begin
                            centring <= 1'b0;
                            state    <= S_MOVE_HIGH;
                        end
                    end
                end

                // MOVE pulse, the common step count follows its rising edge
                S_MOVE_HIGH: begin
                    if (count == 9'd1) begin
                        move_clear <= 1'b1;
                        count      <= 9'd0;
                        tap        <= tap + 7'd1;
                        state      <= S_MOVE_LOW;
                    end else begin
                        count <= count + 9'd1;
                    end
                end

                S_MOVE_LOW: begin
                    if (count == 9'd1) begin
                        count <= 9'd0;
                        state <= centring ? S_CENTRE : S_SETTLE;
                    end else begin
                        count <= count + 9'd1;
                    end
                end

                // centre of every widest window
                S_CENTRES: begin
                    count <= count + 9'd1;
                    if (!count[0]) begin
                        rotate      <= 1'b1;
                        centre_step <= 1'b1;
                    end
                    if (centre_step && score_narrow)
                        narrow <= 1'b1;
                    if (count == 9'd15) begin
                        count       <= 9'd0;
                        tap         <= 7'd0;
                        delay_loadn <= 1'b0;
                        state       <= S_CENTRE;
                    end
                end

                // step the lanes below their centre
                S_CENTRE: begin
                    if (narrow) begin
                        state <= S_FAILED;
                    end else if (count != 9'd3) begin
                        if (count == 9'd2 && any_below)
                            move_below <= 1'b1;
                        delay_loadn <= 1'b1;
                        count       <= count + 9'd1;
                    end else if (!any_below) begin
                        count <= 9'd0;
                        state <= S_SETTLE;
                    end else begin
                        count    <= 9'd0;
                        centring <= 1'b1;
                        state    <= S_MOVE_HIGH;
                    end
                end

                // parity of every lane against the pattern
                S_ORDER: begin
                    inverted <= parity ^ {8{parity[0]}};
                    group    <= parity ^ {8{parity[0]}};
                    state    <= S_SUMS;
                end

                S_SUMS: begin
                    count <= count + 9'd1;
                    if (!count[0]) begin
                        rotate   <= 1'b1;
                        sum_step <= 1'b1;
                    end
                    if (sum_step) begin
                        group <= {group[0], group[7:1]};
                        if (group[0]) begin
                            inverted_sum   <= inverted_sum + {3'd0, score_centre};
                            inverted_count <= inverted_count + 4'd1;
                        end else begin
                            other_sum <= other_sum + {3'd0, score_centre};
                        end
                    end
                    if (count == 9'd15) begin
                        count <= 9'd0;
                        state <= S_PRODUCTS;
                    end
                end

                // products by repeated addition
                S_PRODUCTS: begin
                    count <= count + 9'd1;
                    if (count == 9'd0) begin
                        inverted_steps <= 4'd8 - inverted_count;
                        other_steps    <= inverted_count;
                    end else begin
                        if (inverted_steps != 4'd0) begin
                            inverted_product <= inverted_product + {3'd0, inverted_sum};
                            inverted_steps   <= inverted_steps - 4'd1;
                        end
                        if (other_steps != 4'd0) begin
                            other_product <= other_product + {3'd0, other_sum};
                            other_steps   <= other_steps - 4'd1;
                        end
                    end
                    if (count == 9'd8) begin
                        count <= 9'd0;
                        state <= S_VERIFY;
                    end
                end

                // whole words against the pattern
                S_VERIFY: begin
                    if (count == 9'd1)
                        slip <= inverted_late ? ~inverted : inverted;
                    if (count == SETTLE[8:0] + 9'd1)
                        checking <= 1'b1;
                    if (count == SETTLE[8:0] + DWELL[8:0])
                        checking <= 1'b0;
                    if (count == SETTLE[8:0] + DWELL[8:0] + 9'd1) begin
                        count        <= 9'd0;
                        test_pattern <= 1'b0;
                        state        <= (lane_fail == 8'd0) ? S_RELEASE : S_FAILED;
                    end else begin
                        count <= count + 9'd1;
                        if (count == SETTLE[8:0])
                            lane_fail <= 8'd0;
                        else if (checking && !word_good)
                            lane_fail <= 8'hFF;
                    end
                end

                // pattern off, wait for live samples
                S_RELEASE: begin
                    if (count == PATTERN_WAIT[8:0]) begin
                        trained <= 1'b1;
                        state   <= S_DONE;
                    end else begin
                        count <= count + 9'd1;
                    end
                end

                S_DONE: begin
                    trained <= 1'b1;
                end

                S_FAILED: begin
                    test_pattern <= 1'b0;
                    train_failed <= 1'b1;
                end

                default: state <= S_FAILED;

            endcase
        end

endmodule
