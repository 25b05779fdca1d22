// ============================================================================
// delayg.v : behavioural ECP5 DELAYG fixed input delay
// ============================================================================
// Z follows A after DEL_VALUE x 25 ps as a transport delay, in either mode.
// The tap size is assumed (ECP5 and ECP5-5G High-Speed I/O Interface,
// section Input/Output DELAY). Needs Verilator --timing.
`timescale 1ps / 1ps
// verilator lint_off DECLFILENAME

module DELAYG #(
    parameter DEL_MODE  = "USER_DEFINED",
    parameter DEL_VALUE = 0
) (
    input  A,
    output Z
);

    // verilator lint_off UNUSEDPARAM
    localparam MODE_NAME = DEL_MODE;
    // verilator lint_on UNUSEDPARAM

    localparam TAP_PS   = 25;
    localparam DELAY_PS = DEL_VALUE * TAP_PS;

    // Transport delay queue
    // Each edge of A is queued with its due time and a single process plays
    // the queue out. Edges are at least a bit apart and the delay is under
    // 3.2 ns, so four entries never overflow.
    reg  [1:0] head;
    reg  [1:0] tail;
    reg  [3:0] queued_value;
    time       queued_due [0:3];
    reg        out;
    event      pushed;

    // A level that A holds from time 0 raises no edge in Verilator, so it is
    // taken over directly once the inputs have settled.
    // verilator lint_off STMTDLY
    initial begin
        head = 2'd0;
        tail = 2'd0;
        out  = 1'b0;
        #1;
        if (head == tail)
            out = A;
    end
    // verilator lint_on STMTDLY

    // verilator lint_off BLKSEQ
    always @(posedge A or negedge A) begin
        queued_value[tail] = A;
        queued_due[tail]   = $time + DELAY_PS;
        tail               = tail + 2'd1;
        -> pushed;
    end
    // verilator lint_on BLKSEQ

    // verilator lint_off STMTDLY
    // verilator lint_off ZERODLY
    always @(pushed) begin
        while (head != tail) begin
            if (queued_due[head] > $time)
                #(queued_due[head] - $time);
            out  = queued_value[head];
            head = head + 2'd1;
        end
    end
    // verilator lint_on ZERODLY
    // verilator lint_on STMTDLY

    assign Z = out;

endmodule
