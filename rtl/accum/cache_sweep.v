// ============================================================================
// cache_sweep.v : lane and set walk of the cache sweep
// ============================================================================
module cache_sweep (
    input  wire        clk,
    input  wire        rst,
    input  wire        restart,
    input  wire [5:0]  lane_restart,
    input  wire [5:0]  advance,
    output wire [5:0]  visit,
    output wire [5:0]  hold,
    output reg  [11:0] read_modes,
    output reg  [35:0] sets,
    output reg  [35:0] following
);

    // Visit state. next is the lane after lane that still has sets, none
    // when lane is the last (alone). restart marks a swap in the next cycle,
    // and lane_restart holds a copy of it for each lane.
    // The following set, the last-set flag and alone are registers because
    // the lanes' RAM read addresses are formed from them.
    reg        active;
    reg        alone;
    reg [5:0]  lane;
    reg [5:0]  next;
    reg [5:0]  done;
    reg [5:0]  final_set;

    // First lane of available after the one-hot start, cyclically
    function [5:0] first_after;
        input [5:0] start;
        input [5:0] available;
        integer     from, step, earlier;
        reg         passed;
        begin
            first_after = 6'd0;
            for (from = 0; from < 6; from = from + 1)
                for (step = 1; step < 6; step = step + 1) begin
                    passed = 1'b0;
                    for (earlier = 1; earlier < step; earlier = earlier + 1)
                        passed = passed | available[(from + earlier) % 6];
                    first_after[(from + step) % 6] = first_after[(from + step) % 6]
                        | (start[from] & available[(from + step) % 6] & ~passed);
                end
        end
    endfunction

    // Step
    assign visit = {6{active}} & lane;
    assign hold  = {6{alone}} & ~lane_restart;

    wire [5:0] stepped = visit & advance;
    wire [5:0] ended   = stepped & final_set;
    wire [5:0] after   = first_after(next, ~done & ~next & ~lane);

    // ------------------------------------------------------------------------
    // Walk
    // ------------------------------------------------------------------------
    genvar walk_lane;
    generate
        for (walk_lane = 0; walk_lane < 6; walk_lane = walk_lane + 1) begin : walk
            wire [5:0] ahead = following[6*walk_lane +: 6];

            always @(posedge clk or posedge rst)
                if (rst) begin
                    sets[6*walk_lane +: 6]      <= 6'd0;
                    following[6*walk_lane +: 6] <= 6'd1;
                    final_set[walk_lane]        <= 1'b0;
                end else if (lane_restart[walk_lane]) begin
                    sets[6*walk_lane +: 6]      <= 6'd0;
                    following[6*walk_lane +: 6] <= 6'd1;
                    final_set[walk_lane]        <= 1'b0;
                end else if (stepped[walk_lane]) begin
                    sets[6*walk_lane +: 6]      <= ahead;
                    following[6*walk_lane +: 6] <= ahead + 6'd1;
                    final_set[walk_lane]        <= &ahead;
                end

            // A lane that the sweep may stay on is read at its following set,
            // and the lane forwards the set when the sweep stays.
            always @(*)
                if (lane_restart[walk_lane])
                    read_modes[2*walk_lane +: 2] = walk_lane == 0 ? 2'b01 : 2'b00;
                else if (active & next[walk_lane])
                    read_modes[2*walk_lane +: 2] = 2'b10;
                else if (active & alone & lane[walk_lane] & ~final_set[walk_lane])
                    read_modes[2*walk_lane +: 2] = 2'b11;
                else
                    read_modes[2*walk_lane +: 2] = 2'b00;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Lane order
    // ------------------------------------------------------------------------
    always @(posedge clk or posedge rst)
        if (rst) begin
            active <= 1'b0;
            alone  <= 1'b0;
            lane   <= 6'd0;
            next   <= 6'd0;
            done   <= 6'd0;
        end else if (restart) begin
            active <= 1'b1;
            alone  <= 1'b0;
            lane   <= 6'b000001;
            next   <= 6'b000010;
            done   <= 6'd0;
        end else if (active) begin
            done <= done | ended;
            if (alone) begin
                if (|ended)
                    active <= 1'b0;
            end else begin
                lane  <= next;
                next  <= |after ? after : |ended ? 6'd0 : lane;
                alone <= ~|after & |ended;
            end
        end

endmodule
