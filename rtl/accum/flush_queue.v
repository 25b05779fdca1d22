// ============================================================================
// flush_queue.v : 16-entry queue of swept cache entries
// ============================================================================
module flush_queue (
    input  wire        clk,
    input  wire        rst,
    input  wire        push,
    input  wire [15:0] push_entry,
    input  wire [2:0]  push_bank,
    input  wire [7:0]  push_banks,
    input  wire [7:0]  picks,
    output wire        room_on_hold,
    output wire        room_on_pop,
    output reg  [15:0] head,
    output wire [7:0]  request_on_hold,
    output wire [7:0]  request_on_pop
);

    // The oldest entry sits in the head register and the RAM holds the
    // entries behind it. The banks of the head and of the entry behind it
    // are held one-hot in registers, so the request of every bank for the
    // next cycle is formed from registers and push alone, for both values of
    // the pop. Every bank and lane cache forms the pop itself and selects,
    // so a pick reaches no other receiver through this unit.
    wire        pop = |picks;
    reg  [4:0]  fill;
    reg         any;
    reg         several;
    reg         almost;
    reg         full;
    reg  [7:0]  head_banks;
    reg  [7:0]  second_banks;
    reg  [3:0]  write_pointer;
    reg  [3:0]  read_pointer;
    reg  [3:0]  ahead_pointer;
    wire [15:0] behind;
    wire [2:0]  ahead_bank;

    // Storage. The bank field is kept in a RAM of its own, read one entry
    // further on, so the bank of the entry that becomes second on a pop is
    // ready without a second read port.
    wire from_ram = pop & several;
    wire to_head  = push & (~any | (pop & ~several));
    wire to_ram   = push & ~to_head;

    lut_ram16 #(.WIDTH(16)) entries (
        .clk           (clk),
        .write_enable  (to_ram),
        .write_address (write_pointer),
        .write_data    (push_entry),
        .read_address  (read_pointer),
        .read_data     (behind)
    );

    lut_ram16 #(.WIDTH(3)) banks (
        .clk           (clk),
        .write_enable  (to_ram),
        .write_address (write_pointer),
        .write_data    (push_bank),
        .read_address  (ahead_pointer),
        .read_data     (ahead_bank)
    );

    // Fill
    wire [4:0] fill_next     = fill + {{4{pop & ~push}}, push ^ pop};
    wire       any_next      = push | (pop ? several : any);
    wire       three_or_more = fill > 5'd2;

    // Room is judged on the fill after this cycle, which is the fill at the
    // start of the cycle that the sweep decides. It is given for both values
    // of the pop, formed from fill flags, and the lane cache selects.
    assign room_on_hold = ~full & ~(almost & push);
    assign room_on_pop  = room_on_hold | (full & ~push) | almost;

    // Requests of the next cycle for both values of the pop
    assign request_on_hold = head_banks | ({8{push & ~any}} & push_banks);
    assign request_on_pop  = second_banks | ({8{push & ~several}} & push_banks);

    // Banks of the head and the second entry
    wire [7:0] pushed      = {8{push}} & push_banks;
    wire [7:0] head_next   = from_ram ? second_banks : to_head ? push_banks : pop ? 8'd0 : head_banks;
    wire [7:0] second_next = from_ram ? (three_or_more ? 8'd1 << ahead_bank : pushed)
                           : pop      ? 8'd0
                           : several  ? second_banks
                           : any      ? pushed
                           :            8'd0;

    always @(posedge clk or posedge rst)
        if (rst) begin
            fill          <= 5'd0;
            any           <= 1'b0;
            several       <= 1'b0;
            almost        <= 1'b0;
            full          <= 1'b0;
            head_banks    <= 8'd0;
            second_banks  <= 8'd0;
            write_pointer <= 4'd0;
            read_pointer  <= 4'd0;
            ahead_pointer <= 4'd1;
        end else begin
            fill         <= fill_next;
            any          <= any_next;
            several      <= |fill_next[4:1];
            almost       <= fill_next == 5'd15;
            full         <= fill_next[4];
            head_banks   <= head_next;
            second_banks <= second_next;
            if (to_ram)
                write_pointer <= write_pointer + 4'd1;
            if (from_ram) begin
                read_pointer  <= read_pointer + 4'd1;
                ahead_pointer <= ahead_pointer + 4'd1;
            end
        end

    always @(posedge clk)
        if (from_ram)
            head <= behind;
        else if (to_head)
            head <= push_entry;

endmodule
