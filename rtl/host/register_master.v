// ============================================================================
// register_master.v : control-domain register bus and global registers
// ============================================================================
module register_master #(
    parameter [31:0] INTERVAL_MIN = 32'd700_000
) (
    input  wire        clk,
    input  wire        rst,

    input  wire [1:0]  bus_sequence,
    input  wire [15:0] bus_address,
    input  wire [31:0] bus_write_data,
    input  wire        bus_write,
    output reg  [1:0]  bus_answer,
    output reg  [31:0] bus_read_data,
    output reg  [1:0]  bus_status,
    output reg         bus_up,

    input  wire [11:0] ready_bits,
    input  wire [5:0]  clock_status,
    input  wire [4:0]  clock_lost,
    output reg  [4:0]  clock_lost_clear,
    output reg  [3:0]  train_start,
    input  wire [3:0]  train_done,
    input  wire [3:0]  train_failed,

    output reg  [1:0]  channel_sequence,
    output reg  [15:0] channel_address,
    output reg  [31:0] channel_write_data,
    output reg         channel_write,
    input  wire [1:0]  channel_answer,
    input  wire [31:0] channel_read_data,
    input  wire [1:0]  channel_result,

    output reg  [1:0]  config_sequence,
    output reg  [31:0] config_interval,
    output reg         config_accumulate,
    input  wire [1:0]  config_answer,
    input  wire [31:0] swap_count_hold,
    input  wire        proc_up
);

    // ========================================================================
    // Register map
    // ========================================================================
    localparam [7:0]  ADDRESS_ID            = 8'h00;
    localparam [7:0]  ADDRESS_VERSION       = 8'h04;
    localparam [7:0]  ADDRESS_READY         = 8'h08;
    localparam [7:0]  ADDRESS_CLOCKS        = 8'h0C;
    localparam [7:0]  ADDRESS_CLOCK_LOST    = 8'h10;
    localparam [7:0]  ADDRESS_SWAP_INTERVAL = 8'h14;
    localparam [7:0]  ADDRESS_CONTROL       = 8'h18;
    localparam [7:0]  ADDRESS_SWAP_COUNT    = 8'h1C;
    localparam [7:0]  ADDRESS_TRAIN         = 8'h20;

    localparam [31:0] ID_VALUE              = 32'h5443_4452;
    localparam [31:0] VERSION_VALUE         = 32'h0001_0000;
    localparam [31:0] INTERVAL_MAX          = 32'd70_000_000;
    localparam [31:0] INTERVAL_DEFAULT      = 32'd7_000_000;

    localparam [1:0]  STATUS_OK             = 2'd0;
    localparam [1:0]  STATUS_NOT_READY      = 2'd1;
    localparam [1:0]  STATUS_TIMEOUT        = 2'd2;
    localparam [1:0]  STATUS_UNMAPPED       = 2'd3;

    // ========================================================================
    // Crossing inputs
    // ========================================================================
    wire [1:0] request_sync;
    wire [1:0] channel_answer_sync;
    wire [1:0] config_answer_sync;
    wire       proc_up_sync;

    genvar i;
    generate
        for (i = 0; i < 2; i = i + 1) begin : sequence_bits
            sync_bit request_sync_bit (.clk(clk), .rst(rst), .d(bus_sequence[i]),   .q(request_sync[i]));
            sync_bit channel_sync_bit (.clk(clk), .rst(rst), .d(channel_answer[i]), .q(channel_answer_sync[i]));
            sync_bit config_sync_bit  (.clk(clk), .rst(rst), .d(config_answer[i]),  .q(config_answer_sync[i]));
        end
    endgenerate

    sync_bit proc_up_sync_bit (.clk(clk), .rst(rst), .d(proc_up), .q(proc_up_sync));

    // ========================================================================
    // Bus service
    // ========================================================================
    localparam S_SETTLE  = 3'd0;
    localparam S_IDLE    = 3'd1;
    localparam S_DECODE  = 3'd2;
    localparam S_CHANNEL = 3'd3;
    localparam S_ANSWER  = 3'd4;

    reg [2:0]  state;
    reg [1:0]  settle;
    reg [1:0]  request_seen;
    reg [15:0] address;
    reg [31:0] write_data;
    reg        write;
    reg [7:0]  channel_timer;
    reg [1:0]  channel_stable;
    reg [31:0] swap_interval_register;
    reg        accumulate_register;
    reg [31:0] swap_count_register;

    wire [1:0] channel_index = address[9:8] - 2'd1;
    wire       channel_ready = ready_bits[0] & ready_bits[4'd8 + {2'd0, channel_index}] & proc_up_sync;
    wire       channel_match = (channel_answer_sync == channel_sequence) & proc_up_sync;

    wire [31:0] interval_clamped = (write_data < INTERVAL_MIN) ? INTERVAL_MIN :
                                   (write_data > INTERVAL_MAX) ? INTERVAL_MAX : write_data;

    always @(posedge clk or posedge rst)
        if (rst) begin
            state                  <= S_SETTLE;
            settle                 <= 2'd0;
            request_seen           <= 2'd0;
            address                <= 16'h0000;
            write_data             <= 32'd0;
            write                  <= 1'b0;
            bus_answer             <= 2'd0;
            bus_read_data          <= 32'd0;
            bus_status             <= STATUS_OK;
            bus_up                 <= 1'b0;
            clock_lost_clear       <= 5'd0;
            train_start            <= 4'd0;
            channel_sequence       <= 2'd0;
            channel_address        <= 16'h0000;
            channel_write_data     <= 32'd0;
            channel_write          <= 1'b0;
            channel_timer          <= 8'd0;
            channel_stable         <= 2'd0;
            swap_interval_register <= INTERVAL_DEFAULT;
            accumulate_register    <= 1'b0;
        end else begin
            clock_lost_clear <= 5'd0;
            train_start      <= 4'd0;

            case (state)
                // the request sequence is trusted once its synchronizer has filled
                S_SETTLE: begin
                    settle <= settle + 2'd1;
                    if (settle == 2'd3) begin
                        request_seen <= request_sync;
                        bus_answer   <= request_sync;
                        bus_up       <= 1'b1;
                        state        <= S_IDLE;
                    end
                end

                S_IDLE:
                    if (request_sync != request_seen) begin
                        request_seen <= request_sync;
                        address      <= bus_address;
                        write_data   <= bus_write_data;
                        write        <= bus_write;
                        state        <= S_DECODE;
                    end

                S_DECODE: begin
                    bus_read_data <= 32'd0;
                    bus_status    <= STATUS_OK;
                    state         <= S_ANSWER;

                    if (address[1:0] != 2'b00 || address >= 16'h0500 ||
                        (address < 16'h0100 && address[7:0] > ADDRESS_TRAIN))
                        bus_status <= STATUS_UNMAPPED;
                    else if (address >= 16'h0100) begin
                        if (channel_ready) begin
                            channel_sequence   <= {channel_sequence[0], ~channel_sequence[1]};
                            channel_address    <= address;
                            channel_write_data <= write_data;
                            channel_write      <= write;
                            channel_timer      <= 8'd0;
                            channel_stable     <= 2'd0;
                            state              <= S_CHANNEL;
                        end else
                            bus_status <= STATUS_NOT_READY;
                    end else
                        case (address[7:0])
                            ADDRESS_ID:      bus_read_data <= ID_VALUE;
                            ADDRESS_VERSION: bus_read_data <= VERSION_VALUE;
                            ADDRESS_READY:   bus_read_data <= {20'd0, ready_bits};
                            ADDRESS_CLOCKS:  bus_read_data <= {26'd0, clock_status};
                            ADDRESS_CLOCK_LOST: begin
                                bus_read_data <= {27'd0, clock_lost};
                                if (write)
                                    clock_lost_clear <= write_data[4:0];
                            end
                            ADDRESS_SWAP_INTERVAL: begin
                                bus_read_data <= swap_interval_register;
                                if (write) begin
                                    swap_interval_register <= interval_clamped;
                                    bus_read_data          <= interval_clamped;
                                end
                            end
                            ADDRESS_CONTROL: begin
                                bus_read_data <= {31'd0, accumulate_register};
                                if (write) begin
                                    accumulate_register <= write_data[0];
                                    bus_read_data       <= {31'd0, write_data[0]};
                                end
                            end
                            ADDRESS_SWAP_COUNT: bus_read_data <= swap_count_register;
                            default: begin
                                bus_read_data <= {20'd0, train_failed, 4'd0, train_done};
                                if (write)
                                    train_start <= write_data[3:0];
                            end
                        endcase
                end

                // A dropped ready bit ends the wait at once, before the
                // reset transient of the answer sequence can be seen.
                S_CHANNEL: begin
                    channel_timer  <= channel_timer + 8'd1;
                    channel_stable <= channel_match ? (channel_stable == 2'd2 ? 2'd2 : channel_stable + 2'd1) : 2'd0;
                    if (!channel_ready) begin
                        bus_status <= STATUS_NOT_READY;
                        state      <= S_ANSWER;
                    end else if (channel_match && channel_stable == 2'd2) begin
                        bus_read_data <= channel_read_data;
                        bus_status    <= channel_result[1] ? STATUS_TIMEOUT :
                                         channel_result[0] ? STATUS_UNMAPPED : STATUS_OK;
                        state         <= S_ANSWER;
                    end else if (channel_timer == 8'hFF) begin
                        bus_status <= STATUS_TIMEOUT;
                        state      <= S_ANSWER;
                    end
                end

                S_ANSWER: begin
                    bus_answer <= request_seen;
                    state      <= S_IDLE;
                end

                default:
                    state <= S_IDLE;
            endcase

            // The processing side answers with code 0 after its reset, so the
            // request code returns to 0 while that side is down. A first
            // request coded 0 would otherwise match the reset answer and
            // return its zero data as a good read. The jump can change both
            // bits, which is safe because the far synchronizers stay in reset
            // through the PLL P lock hold that follows it.
            if (!proc_up_sync)
                channel_sequence <= 2'd0;
        end

    // ========================================================================
    // Configuration and swap count loop
    // ========================================================================
    // The loop runs continuously, so the processing domain is refreshed
    // after every release of its reset without a host write.
    reg        config_busy;
    reg [5:0]  config_timer;
    reg [1:0]  config_stable;
    wire       config_match = (config_answer_sync == config_sequence) & proc_up_sync;

    always @(posedge clk or posedge rst)
        if (rst) begin
            config_sequence     <= 2'd0;
            config_interval     <= INTERVAL_DEFAULT;
            config_accumulate   <= 1'b0;
            config_busy         <= 1'b0;
            config_timer        <= 6'd0;
            config_stable       <= 2'd0;
            swap_count_register <= 32'd0;
        end else begin
            config_stable <= config_match ? (config_stable == 2'd2 ? 2'd2 : config_stable + 2'd1) : 2'd0;

            if (!proc_up_sync) begin
                config_sequence     <= 2'd0;
                config_busy         <= 1'b0;
                swap_count_register <= 32'd0;
            end else if (!config_busy) begin
                config_sequence   <= {config_sequence[0], ~config_sequence[1]};
                config_interval   <= swap_interval_register;
                config_accumulate <= accumulate_register;
                config_busy       <= 1'b1;
                config_timer      <= 6'd0;
                config_stable     <= 2'd0;
            end else begin
                config_timer <= config_timer + 6'd1;
                if (config_match && config_stable == 2'd2) begin
                    swap_count_register <= swap_count_hold;
                    config_busy         <= 1'b0;
                end else if (config_timer == 6'h3F)
                    config_busy <= 1'b0;
            end
        end

endmodule
