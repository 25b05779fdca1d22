// ============================================================================
// flush_choice.v : choice by a pop of the flush queue
// ============================================================================
// Every receiver of the pop takes an instance of its own. The module is kept
// whole, so synthesis never merges the OR of the picks across receivers and
// the OR is placed beside the receiver instead of at a shared net.
(* keep_hierarchy *)
module flush_choice (
    input  wire [7:0] picks,
    input  wire       on_pop,
    input  wire       on_hold,
    output wire       choice
);

    assign choice = |picks ? on_pop : on_hold;

endmodule
