// ============================================================================
// sdram_ctrl.v : SDRAM command sequencer and segment ring
// ============================================================================
`timescale 1ps / 1ps
module sdram_ctrl #(
    parameter POWER_UP_CYCLES = 20000,
    parameter RING_SEGMENTS   = 32512,
    parameter READ_LATENCY    = 9
) (
    input  wire         clk,
    input  wire         rst,

    // Store
    input  wire         slot_waiting,
    output reg          slot_take,
    output reg          slot_finished,
    input  wire [31:0]  lower_half,
    input  wire [31:0]  upper_half,
    input  wire [1:0]   slot_channel,
    input  wire [75:0]  slot_descriptor,

    // Segment FIFO
    input  wire         seg_read_request,
    input  wire [15:0]  seg_read_count,
    output reg          seg_word_valid,
    output reg  [31:0]  seg_word_data,
    output reg          seg_word_single,
    output reg          seg_word_end,
    input  wire         seg_fifo_room,

    // Pin registers
    output reg          cke,
    output reg          cs_n,
    output reg          ras_n,
    output reg          cas_n,
    output reg          we_n,
    output reg  [3:0]   dqm,
    output reg  [1:0]   ba,
    output reg  [12:0]  a,
    output reg  [31:0]  write_word,
    output reg          write_drive,
    input  wire [31:0]  read_word,

    output reg          ready,
    output reg  [15:0]  segments_stored
);

    // ========================================================================
    // Constants
    // ========================================================================
    // Commands as {CS_N, RAS_N, CAS_N, WE_N}
    localparam [3:0] INHIBIT   = 4'b1111;
    localparam [3:0] NOP       = 4'b0111;
    localparam [3:0] ACTIVE    = 4'b0011;
    localparam [3:0] READ      = 4'b0101;
    localparam [3:0] WRITE     = 4'b0100;
    localparam [3:0] STOP      = 4'b0110;
    localparam [3:0] PRECHARGE = 4'b0010;
    localparam [3:0] REFRESH   = 4'b0001;
    localparam [3:0] MODE      = 4'b0000;

    // CAS latency 3, sequential full-page bursts for reads and writes
    localparam [12:0] MODE_VALUE = 13'b000_0_00_011_0_111;

    localparam [14:0] RING_LAST      = RING_SEGMENTS - 1;
    localparam [15:0] RING_FULL      = RING_SEGMENTS;
    localparam [9:0]  REFRESH_PERIOD = 10'd780;
    localparam [4:0]  INIT_REFRESHES = 5'd8;

    // The power-up wait is counted in refresh periods of 7.8 us
    localparam integer POWER_UP_LAST = (POWER_UP_CYCLES + 779) / 780 - 1;

    // Sequencer states
    localparam [3:0] POWER_UP         = 4'd0;
    localparam [3:0] INIT_PRECHARGE   = 4'd1;
    localparam [3:0] INIT_REFRESH     = 4'd2;
    localparam [3:0] INIT_MODE        = 4'd3;
    localparam [3:0] IDLE             = 4'd4;
    localparam [3:0] AUTO_REFRESH     = 4'd5;
    localparam [3:0] WRITE_SEGMENT    = 4'd6;
    localparam [3:0] WRITE_DESCRIPTOR = 4'd7;
    localparam [3:0] READ_DESCRIPTOR  = 4'd8;
    localparam [3:0] READ_SEGMENT     = 4'd9;
    localparam [3:0] STATUS           = 4'd10;

    // ========================================================================
    // Sequencer
    // ========================================================================
    // The state is recoded one-hot, which takes its decode off the command
    // and choice paths. yosys warns that the recoding may cost area.
    (* fsm_encoding = "one-hot" *)
    reg  [3:0]  state;
    reg  [9:0]  step;
    reg  [9:0]  before_last;
    reg         step_last;
    reg  [4:0]  init_count;
    reg  [9:0]  refresh_timer;
    reg         refresh_tick;

    always @* begin
        case (state)
            INIT_PRECHARGE:   before_last = 10'd1;
            INIT_REFRESH:     before_last = 10'd5;
            AUTO_REFRESH:     before_last = 10'd8;
            WRITE_SEGMENT:    before_last = 10'd519;
            WRITE_DESCRIPTOR: before_last = 10'd10;
            READ_DESCRIPTOR:  before_last = 10'd11;
            READ_SEGMENT:     before_last = 10'd519;
            default:          before_last = 10'd0;
        endcase
    end

    // step_last marks the last step of an access one cycle ahead, so the
    // choice of the next access does not wait for a step compare.
    wire at_last = (state == POWER_UP) ? (refresh_tick && init_count == POWER_UP_LAST[4:0]) :
                                         step_last;

    // ------------------------------------------------------------------------
    // Choice of the next access
    // ------------------------------------------------------------------------
    reg  [14:0] write_row;
    reg  [14:0] read_row;
    reg  [15:0] remaining;
    reg         remaining_none;
    reg         remaining_one;
    reg  [15:0] next_request;
    reg         request_waiting;
    reg  [2:0]  refresh_owed;
    reg  [3:0]  quiet;
    reg         room;
    reg         slot_seen;
    reg         committed;
    reg         status_sent;
    reg         refresh_wanted;
    reg         write_wanted;
    reg         read_wanted;
    reg         status_wanted;

    // The request count is updated a cycle after a packet commits or a
    // status packet starts, and no read is chosen meanwhile.
    wire serving      = ~committed & ~status_sent & (state != STATUS);
    wire write_done   = (state == WRITE_DESCRIPTOR) & step_last;
    wire read_done    = (state == READ_SEGMENT) & step_last;
    wire writer_quiet = quiet[3];

    // The wishes are one cycle old when they are used. A write in progress
    // already counts as stored, so the ring never takes one segment too many.
    wire writing    = (state == WRITE_DESCRIPTOR);
    wire ring_full  = writing ? (segments_stored == RING_FULL - 16'd1) :
                                (segments_stored == RING_FULL);
    wire ring_empty = ~writing & (segments_stored == 16'd0);

    always @(posedge clk or posedge rst)
        if (rst) begin
            room           <= 1'b0;
            slot_seen      <= 1'b0;
            refresh_wanted <= 1'b0;
            write_wanted   <= 1'b0;
            read_wanted    <= 1'b0;
            status_wanted  <= 1'b0;
        end else begin
            room           <= seg_fifo_room;
            slot_seen      <= slot_waiting;
            refresh_wanted <= (refresh_owed != 3'd0);
            write_wanted   <= slot_seen & ~ring_full;
            read_wanted    <= ~remaining_none & serving & room & ~ring_empty;
            status_wanted  <= ~remaining_none & serving & room & ring_empty & writer_quiet;
        end

    // The next access is chosen in the last step of the one before, so
    // accesses follow each other without a gap.
    wire choose = (state == IDLE) |
                  (step_last & ((state == AUTO_REFRESH) | (state == WRITE_DESCRIPTOR) |
                                (state == READ_SEGMENT) | (state == STATUS)));

    wire start_refresh = choose & refresh_wanted;
    wire start_write   = choose & ~start_refresh & write_wanted;
    wire start_read    = choose & ~start_refresh & ~write_wanted & read_wanted;
    wire start_status  = choose & ~start_refresh & ~write_wanted & status_wanted;

    // The packet is committed once its descriptor is read, and only if the
    // FIFO still has room after the previous packet's last words. Room can
    // only shrink by this writer, so the registered flag is safe.
    wire commit = (state == READ_DESCRIPTOR) & step_last & room & writer_quiet;

    always @(posedge clk or posedge rst)
        if (rst) begin
            state      <= POWER_UP;
            step       <= 10'd0;
            step_last  <= 1'b0;
            init_count <= 5'd0;
            ready      <= 1'b0;
        end else if (choose) begin
            step      <= 10'd0;
            step_last <= 1'b0;
            if (start_refresh)
                state <= AUTO_REFRESH;
            else if (start_write)
                state <= WRITE_SEGMENT;
            else if (start_read)
                state <= READ_DESCRIPTOR;
            else if (start_status)
                state <= STATUS;
            else
                state <= IDLE;
        end else if (!at_last) begin
            step      <= step + 10'd1;
            step_last <= (state != POWER_UP) & (step == before_last);
            if (state == POWER_UP && refresh_tick)
                init_count <= init_count + 5'd1;
        end else begin
            step      <= 10'd0;
            step_last <= 1'b0;
            case (state)
                POWER_UP: begin
                    state      <= INIT_PRECHARGE;
                    init_count <= 5'd0;
                end
                INIT_PRECHARGE:
                    state <= INIT_REFRESH;
                INIT_REFRESH: begin
                    init_count <= init_count + 5'd1;
                    if (init_count == INIT_REFRESHES - 5'd1)
                        state <= INIT_MODE;
                end
                INIT_MODE: begin
                    state <= IDLE;
                    ready <= 1'b1;
                end
                WRITE_SEGMENT:
                    state <= WRITE_DESCRIPTOR;
                READ_DESCRIPTOR:
                    state <= commit ? READ_SEGMENT : IDLE;
                default:
                    state <= IDLE;
            endcase
        end

    // ------------------------------------------------------------------------
    // Ring, refresh and requests
    // ------------------------------------------------------------------------
    wire new_request = seg_read_request & (seg_read_count != 16'd0);
    wire answered    = status_sent | (committed & remaining_one);

    // next request to serve, with its count flags
    wire [15:0] load_count = request_waiting ? next_request : seg_read_count;
    wire        load_valid = request_waiting | new_request;

    always @(posedge clk or posedge rst)
        if (rst) begin
            write_row       <= 15'd0;
            read_row        <= 15'd0;
            segments_stored <= 16'd0;
            committed       <= 1'b0;
            status_sent     <= 1'b0;
            remaining       <= 16'd0;
            remaining_none  <= 1'b1;
            remaining_one   <= 1'b0;
            next_request    <= 16'd0;
            request_waiting <= 1'b0;
            refresh_owed    <= 3'd0;
            refresh_timer   <= 10'd0;
            refresh_tick    <= 1'b0;
            slot_take       <= 1'b0;
            slot_finished   <= 1'b0;
        end else begin
            slot_take     <= start_write;
            slot_finished <= write_done;

            // one refresh owed every 7.8 us once the part is set up
            refresh_timer <= refresh_tick ? 10'd0 : refresh_timer + 10'd1;
            refresh_tick  <= (refresh_timer == REFRESH_PERIOD - 10'd2);
            if (refresh_tick && ready && !start_refresh && refresh_owed != 3'd7)
                refresh_owed <= refresh_owed + 3'd1;
            else if (start_refresh && !(refresh_tick && ready))
                refresh_owed <= refresh_owed - 3'd1;

            if (write_done)
                write_row <= (write_row == RING_LAST) ? 15'd0 : write_row + 15'd1;
            if (read_done)
                read_row <= (read_row == RING_LAST) ? 15'd0 : read_row + 15'd1;
            if (write_done)
                segments_stored <= segments_stored + 16'd1;
            else if (commit)
                segments_stored <= segments_stored - 16'd1;

            // One request is served and one more can wait. A later request
            // replaces the waiting one.
            committed   <= commit;
            status_sent <= start_status;
            if (new_request)
                next_request <= seg_read_count;

            if (answered || remaining_none) begin
                remaining       <= load_valid ? load_count : 16'd0;
                remaining_none  <= ~load_valid;
                remaining_one   <= load_valid & (load_count == 16'd1);
                request_waiting <= request_waiting & new_request;
            end else begin
                if (committed) begin
                    remaining      <= remaining - 16'd1;
                    remaining_none <= remaining_one;
                    remaining_one  <= (remaining == 16'd2);
                end
                if (new_request)
                    request_waiting <= 1'b1;
            end
        end

    // ========================================================================
    // Commands
    // ========================================================================
    // Rows are linear numbers L with the bank in L[1:0], so consecutive
    // segments alternate banks. The descriptor of segment L sits at byte 16 L
    // of the descriptor area.
    wire [14:0] row          = (state == WRITE_SEGMENT || state == WRITE_DESCRIPTOR) ?
                               write_row : read_row;
    wire [14:0] table_row    = {7'b1111111, row[14:7]};
    wire        descriptor   = (state == WRITE_DESCRIPTOR) | (state == READ_DESCRIPTOR);
    wire        reading      = (state == READ_DESCRIPTOR) | (state == READ_SEGMENT);
    wire [14:0] open_row     = descriptor ? table_row : row;
    wire [8:0]  first_column = descriptor ? {row[6:0], 2'b00} : 9'd0;

    // ------------------------------------------------------------------------
    // Step flags
    // ------------------------------------------------------------------------
    // Every step that carries a command, write data or a read tag is flagged
    // one cycle ahead, so the command decode starts from flops. An access
    // changes state only at step 0, so the later flags are taken from the
    // state and the step before. The read tag is {valid, sample, last,
    // descriptor word}.
    wire access = (state == WRITE_SEGMENT) | (state == WRITE_DESCRIPTOR) |
                  (state == READ_DESCRIPTOR) | (state == READ_SEGMENT);
    wire long   = (state == WRITE_SEGMENT) | (state == READ_SEGMENT);

    reg       first_step;
    reg       command_step;
    reg       stop_step;
    reg       close_step;
    reg       data_step;
    reg [4:0] tag;

    always @(posedge clk or posedge rst)
        if (rst) begin
            first_step   <= 1'b1;
            command_step <= 1'b0;
            stop_step    <= 1'b0;
            close_step   <= 1'b0;
            data_step    <= 1'b0;
            tag          <= 5'd0;
        end else begin
            first_step   <= choose | at_last;
            command_step <= ((state == WRITE_SEGMENT) & (step == 10'd3)) |
                            ((access | (state == AUTO_REFRESH)) & (state != WRITE_SEGMENT) & (step == 10'd2));

            // burst stop after the last word, then precharge
            stop_step  <= ((state == WRITE_SEGMENT) & (step == 10'd515)) |
                          ((state == READ_SEGMENT)  & (step == 10'd514)) |
                          (access & ~long & (step == 10'd6));
            close_step <= ((state == WRITE_SEGMENT)    & (step == 10'd517)) |
                          ((state == WRITE_DESCRIPTOR) & (step == 10'd8))   |
                          ((state == READ_DESCRIPTOR)  & (step == 10'd9))   |
                          ((state == READ_SEGMENT)     & (step == 10'd517));

            data_step <= ((state == WRITE_SEGMENT)    & (step >= 10'd3) & (step <= 10'd514)) |
                         ((state == WRITE_DESCRIPTOR) & (step >= 10'd2) & (step <= 10'd5));

            if (state == READ_DESCRIPTOR && step >= 10'd2 && step <= 10'd5)
                tag <= {3'b100, step[1:0] - 2'd2};
            else if (state == READ_SEGMENT && step >= 10'd2 && step <= 10'd513)
                tag <= {2'b11, step == 10'd513, 2'd0};
            else
                tag <= 5'd0;
        end

    // ------------------------------------------------------------------------
    // Command decode
    // ------------------------------------------------------------------------
    reg [3:0]  command;
    reg [1:0]  bank;
    reg [12:0] address;

    always @* begin
        command = NOP;
        bank    = open_row[1:0];
        address = 13'd0;
        case (state)
            INIT_PRECHARGE:
                if (first_step) begin
                    command     = PRECHARGE;
                    address[10] = 1'b1;
                end
            INIT_REFRESH:
                if (first_step)
                    command = REFRESH;
            INIT_MODE:
                if (first_step) begin
                    command = MODE;
                    bank    = 2'd0;
                    address = MODE_VALUE;
                end
            AUTO_REFRESH:
                if (first_step) begin
                    command     = PRECHARGE;
                    address[10] = 1'b1;
                end else if (command_step) begin
                    command = REFRESH;
                end
            WRITE_SEGMENT, WRITE_DESCRIPTOR, READ_DESCRIPTOR, READ_SEGMENT:
                if (first_step) begin
                    command = ACTIVE;
                    address = open_row[14:2];
                end else if (command_step) begin
                    command      = reading ? READ : WRITE;
                    address[8:0] = first_column;
                end else if (stop_step) begin
                    command = STOP;
                end else if (close_step) begin
                    command = PRECHARGE;
                end
            default: ;
        endcase
    end

    // ------------------------------------------------------------------------
    // Write data
    // ------------------------------------------------------------------------
    // Slot word i is in the store's halves in step 4 + i, in step with its
    // WRITE or data cycle. The descriptor word and the choice between the two
    // are registered a cycle ahead, which leaves one LUT before write_word.
    //
    // This part is placed beside the store, far from the sequencer. Every
    // control signal reaches it through a flop at each end, so no logic sits
    // on the long route, and it has no reset. The select and the slot flag
    // are taken from the state two cycles back, which gives the same words in
    // the data steps. The segment number is counted two cycles after its
    // write and cleared until the controller is ready.
    reg  [1:0]   step_early;
    reg          slot_early;
    reg          number_early;
    reg  [1:0]   descriptor_ahead;
    reg          from_slot;
    reg          number_step;
    reg          number_clear;
    reg  [31:0]  segment_number;

    (* keep *)
    always @(posedge clk) begin
        step_early   <= step[1:0];
        slot_early   <= (state == WRITE_SEGMENT);
        number_early <= write_done;
    end

    always @(posedge clk) begin
        descriptor_ahead <= step_early;
        from_slot        <= slot_early;
        number_step      <= number_early;
        number_clear     <= ~ready;
        if (number_clear)
            segment_number <= 32'd0;
        else if (number_step)
            segment_number <= segment_number + 32'd1;
    end

    wire [75:0]  fields = slot_descriptor;
    wire [15:0]  flags  = {6'd0, fields[75], fields[74], 1'b0, fields[52:50],
                           fields[49:48], slot_channel};
    wire [127:0] descriptor_words = {8'd0, fields[73:66], 3'd0, fields[65:53],
                                     flags, fields[47:32],
                                     fields[31:0],
                                     segment_number};
    wire [31:0]  descriptor_word;
    reg  [31:0]  descriptor_next;

    select4 #(.WIDTH(32)) descriptor_select (
        .select (descriptor_ahead),
        .words  (descriptor_words),
        .chosen (descriptor_word)
    );

    always @(posedge clk) begin
        descriptor_next <= descriptor_word;
        write_word      <= from_slot ? (lower_half | upper_half) : descriptor_next;
    end

    // cs_n is low in every cycle after the reset, the same flop as a reset
    // copy, and keep stops yosys merging it into one.
    (* keep *)
    always @(posedge clk or posedge rst)
        if (rst) begin
            cke         <= 1'b0;
            {cs_n, ras_n, cas_n, we_n} <= INHIBIT;
            dqm         <= 4'hF;
            ba          <= 2'd0;
            a           <= 13'd0;
            write_drive <= 1'b0;
        end else begin
            cke         <= 1'b1;
            {cs_n, ras_n, cas_n, we_n} <= command;
            dqm         <= {4{~ready}};
            ba          <= bank;
            a           <= address;
            write_drive <= data_step;
        end

    // ========================================================================
    // Segment packets
    // ========================================================================
    // Every read word carries its tag through a delay line as long as the
    // path from the command decode to read_word. Only samples on their way
    // count as FIFO traffic, because the descriptor of the next packet is
    // read before it commits.
    reg  [5*READ_LATENCY-1:0] tag_line;
    reg                       in_flight;
    wire [4:0]                arriving = tag_line[5*READ_LATENCY-1 -: 5];
    integer                   t;

    always @* begin
        in_flight = 1'b0;
        for (t = 0; t < READ_LATENCY; t = t + 1)
            in_flight = in_flight | (tag_line[5*t+4] & tag_line[5*t+3]);
    end

    always @(posedge clk or posedge rst)
        if (rst)
            tag_line <= {5*READ_LATENCY{1'b0}};
        else
            tag_line <= {tag_line[5*READ_LATENCY-6:0], tag};

    // ------------------------------------------------------------------------
    // FIFO writer
    // ------------------------------------------------------------------------
    // The descriptor words shift in as they arrive and shift out again
    // behind the header, so word 0 is always at the bottom.
    reg  [127:0] received;
    reg  [2:0]   emit;
    reg          packet_open;
    wire [15:0]  header        = {4'h4, received[81:80], received[9:0]};
    wire         descriptor_in = arriving[4] & ~arriving[3];
    wire         sample_in     = arriving[4] & arriving[3];

    always @(posedge clk)
        if (descriptor_in || emit[2] || emit[1])
            received <= {read_word, received[127:32]};

    always @(posedge clk or posedge rst)
        if (rst) begin
            seg_word_valid  <= 1'b0;
            seg_word_data   <= 32'd0;
            seg_word_single <= 1'b0;
            seg_word_end    <= 1'b0;
            packet_open     <= 1'b0;
            emit            <= 3'd0;
            quiet           <= 4'd0;
        end else begin
            seg_word_valid  <= 1'b0;
            seg_word_single <= 1'b0;
            seg_word_end    <= 1'b0;

            if (commit)
                packet_open <= 1'b1;
            else if (sample_in && arriving[2])
                packet_open <= 1'b0;

            // header and descriptor once the last descriptor word is in
            if (descriptor_in && arriving[1:0] == 2'd3 && packet_open)
                emit <= 3'd1;
            else if (emit != 3'd0)
                emit <= (emit == 3'd5) ? 3'd0 : emit + 3'd1;

            if (emit != 3'd0) begin
                seg_word_valid <= 1'b1;
                seg_word_data  <= (emit == 3'd1) ? {16'd1032, header} : received[31:0];
            end else if (sample_in && packet_open) begin
                seg_word_valid <= 1'b1;
                seg_word_data  <= read_word;
                seg_word_end   <= arriving[2];
            end else if (state == STATUS) begin
                // header 0x4 with channel 0 and sequence 0, length 1, status 0
                seg_word_valid  <= 1'b1;
                seg_word_data   <= (step == 10'd0) ? {16'd1, 16'h4000} : 32'd0;
                seg_word_single <= (step != 10'd0);
                seg_word_end    <= (step != 10'd0);
            end

            // cycles since the last word went to the FIFO
            if (seg_word_valid || emit != 3'd0 || in_flight)
                quiet <= 4'd0;
            else if (!writer_quiet)
                quiet <= quiet + 4'd1;
        end

endmodule
