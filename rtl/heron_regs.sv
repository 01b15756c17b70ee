// Heron-CEC register block

module heron_regs (
    input  logic         s_axil_aclk,
    input  logic         reset,
    input  logic         core_reset,

    input  logic [12:0]  s_axil_awaddr,
    input  logic         s_axil_awvalid,
    output logic         s_axil_awready,
    input  logic [31:0]  s_axil_wdata,
    input  logic [3:0]   s_axil_wstrb,
    input  logic         s_axil_wvalid,
    output logic         s_axil_wready,
    output logic [1:0]   s_axil_bresp,
    output logic         s_axil_bvalid,
    input  logic         s_axil_bready,
    input  logic [12:0]  s_axil_araddr,
    input  logic         s_axil_arvalid,
    output logic         s_axil_arready,
    output logic [31:0]  s_axil_rdata,
    output logic [1:0]   s_axil_rresp,
    output logic         s_axil_rvalid,
    input  logic         s_axil_rready,

    output logic [5:0]   staged_segments,
    output logic         staged_tracking,
    output logic [255:0] staged_users,
    output logic         apply,
    output logic         clear_stats,
    input  logic         copy_done,

    input  logic [31:0]  status,
    input  logic [31:0]  symbol_cycles,
    input  logic [15:0]  latency,
    input  logic [31:0]  framing0,
    input  logic [31:0]  framing1,
    input  logic [15:0]  framing2,
    input  logic [15:0]  symbol_count,
    input  logic [47:0]  windows,

    output logic         sequence_request,
    output logic         sequence_write,
    output logic [8:0]   sequence_word,
    output logic         sequence_half,
    output logic [31:0]  sequence_write_data,
    output logic [3:0]   sequence_strobe,
    input  logic         sequence_ack,
    input  logic [31:0]  sequence_read_half
);

    localparam logic [1:0]  RESPONSE_OKAY   = 2'd0;
    localparam logic [1:0]  RESPONSE_SLVERR = 2'd2;
    localparam logic [1:0]  RESPONSE_DECERR = 2'd3;

    localparam logic [31:0] BLOCK_ID        = 32'h4845_0001;

    localparam logic [9:0]  INDEX_ID        = 10'd0;
    localparam logic [9:0]  INDEX_CONFIG    = 10'd1;
    localparam logic [9:0]  INDEX_APPLY     = 10'd2;
    localparam logic [9:0]  INDEX_CLEAR     = 10'd3;
    localparam logic [9:0]  INDEX_STATUS    = 10'd4;
    localparam logic [9:0]  INDEX_CYCLES    = 10'd5;
    localparam logic [9:0]  INDEX_LATENCY   = 10'd6;
    localparam logic [9:0]  INDEX_FRAMING0  = 10'd7;
    localparam logic [9:0]  INDEX_FRAMING1  = 10'd8;
    localparam logic [9:0]  INDEX_FRAMING2  = 10'd9;
    localparam logic [9:0]  INDEX_WINDOWS0  = 10'd10;
    localparam logic [9:0]  INDEX_WINDOWS1  = 10'd11;
    localparam logic [9:0]  INDEX_SYMBOLS   = 10'd12;
    localparam logic [9:0]  INDEX_USER0     = 10'd16;
    localparam logic [9:0]  INDEX_USER7     = 10'd23;

    localparam logic [1:0]  ENGINE_IDLE     = 2'd0;
    localparam logic [1:0]  ENGINE_SEQUENCE = 2'd1;
    localparam logic [1:0]  ENGINE_RESPONSE = 2'd2;

    function automatic logic is_mapped(input logic [9:0] index);
        return index <= INDEX_SYMBOLS || (index >= INDEX_USER0 && index <= INDEX_USER7);
    endfunction

    function automatic logic is_core_register(input logic [9:0] index);
        return index >= INDEX_CLEAR && index <= INDEX_SYMBOLS;
    endfunction

    function automatic logic [1:0] response_for(input logic [9:0] index, input logic core_blocked);
        if (!is_mapped(index)) begin
            return RESPONSE_DECERR;
        end
        if (is_core_register(index) && core_blocked) begin
            return RESPONSE_SLVERR;
        end
        return RESPONSE_OKAY;
    endfunction

    // Accepted requests
    logic         aw_held;
    logic         w_held;
    logic         ar_held;
    logic [12:0]  write_address;
    logic [31:0]  write_value;
    logic [3:0]   write_strobe;
    logic [12:0]  read_address;
    logic         write_reset_seen;
    logic         read_reset_seen;

    logic         aw_capture;
    logic         w_capture;
    logic         ar_capture;
    logic         write_done;
    logic         read_done;

    assign aw_capture = s_axil_awvalid && s_axil_awready;
    assign w_capture = s_axil_wvalid && s_axil_wready;
    assign ar_capture = s_axil_arvalid && s_axil_arready;
    assign write_done = s_axil_bvalid && s_axil_bready;
    assign read_done = s_axil_rvalid && s_axil_rready;

    // Hold each request until its response, with ready mirroring an empty holder
    always_ff @(posedge s_axil_aclk) begin
        if (reset) begin
            aw_held <= 1'b0;
            w_held <= 1'b0;
            ar_held <= 1'b0;
            s_axil_awready <= 1'b0;
            s_axil_wready <= 1'b0;
            s_axil_arready <= 1'b0;
        end else begin
            if (aw_capture) begin
                aw_held <= 1'b1;
            end else if (write_done) begin
                aw_held <= 1'b0;
            end
            if (w_capture) begin
                w_held <= 1'b1;
            end else if (write_done) begin
                w_held <= 1'b0;
            end
            if (ar_capture) begin
                ar_held <= 1'b1;
            end else if (read_done) begin
                ar_held <= 1'b0;
            end
            s_axil_awready <= !aw_capture && (!aw_held || write_done);
            s_axil_wready <= !w_capture && (!w_held || write_done);
            s_axil_arready <= !ar_capture && (!ar_held || read_done);
        end
    end

    // Capture request fields
    always_ff @(posedge s_axil_aclk) begin
        if (aw_capture) begin
            write_address <= s_axil_awaddr;
        end
        if (w_capture) begin
            write_value <= s_axil_wdata;
            write_strobe <= s_axil_wstrb;
        end
        if (ar_capture) begin
            read_address <= s_axil_araddr;
        end
    end

    // Remember a core reset that came while a request was held
    always_ff @(posedge s_axil_aclk) begin
        if (reset) begin
            write_reset_seen <= 1'b0;
            read_reset_seen <= 1'b0;
        end else begin
            if (write_done) begin
                write_reset_seen <= 1'b0;
            end else if (core_reset && (aw_held || w_held)) begin
                write_reset_seen <= 1'b1;
            end
            if (read_done) begin
                read_reset_seen <= 1'b0;
            end else if (core_reset && ar_held) begin
                read_reset_seen <= 1'b1;
            end
        end
    end

    // Engine selection
    logic [1:0]   engine;
    logic         engine_write;
    logic         write_go;
    logic         read_go;

    // A complete write goes ahead of a waiting read
    assign write_go = engine == ENGINE_IDLE && aw_held && w_held;
    assign read_go = engine == ENGINE_IDLE && !(aw_held && w_held) && ar_held;

    // Decode the write
    logic [9:0]   write_index;
    logic [2:0]   write_user;
    logic [1:0]   write_response;
    logic         register_write;
    logic [5:0]   segments_value;
    logic [5:0]   segments_clamped;

    assign write_index = write_address[11:2];
    assign write_user = write_address[4:2];
    assign write_response = response_for(write_index, core_reset || write_reset_seen);
    assign register_write = write_go && !write_address[12] && write_response == RESPONSE_OKAY;

    assign segments_value = write_value[5:0];
    assign segments_clamped = segments_value == 6'd0 ? 6'd1 : (segments_value > 6'd35 ? 6'd35 : segments_value);

    // Select the read value
    logic [9:0]   read_index;
    logic [1:0]   read_response;
    logic [31:0]  read_value;

    assign read_index = read_address[11:2];
    assign read_response = response_for(read_index, core_reset || read_reset_seen);

    always_comb begin
        read_value = 32'd0;
        case (read_index)
            INDEX_ID:       read_value = BLOCK_ID;
            INDEX_CONFIG:   read_value = {23'd0, staged_tracking, 2'd0, staged_segments};
            INDEX_APPLY:    read_value = {31'd0, apply};
            INDEX_STATUS:   read_value = status;
            INDEX_CYCLES:   read_value = symbol_cycles;
            INDEX_LATENCY:  read_value = {16'd0, latency};
            INDEX_FRAMING0: read_value = framing0;
            INDEX_FRAMING1: read_value = framing1;
            INDEX_FRAMING2: read_value = {16'd0, framing2};
            INDEX_WINDOWS0: read_value = {2'd0, windows[23:18], 2'd0, windows[17:12], 2'd0, windows[11:6], 2'd0, windows[5:0]};
            INDEX_WINDOWS1: read_value = {2'd0, windows[47:42], 2'd0, windows[41:36], 2'd0, windows[35:30], 2'd0, windows[29:24]};
            INDEX_SYMBOLS:  read_value = {16'd0, symbol_count};
            default:        read_value = 32'd0;
        endcase
        if (read_index >= INDEX_USER0 && read_index <= INDEX_USER7) begin
            read_value = staged_users[32 * read_address[4:2] +: 32];
        end
        if (read_response != RESPONSE_OKAY) begin
            read_value = 32'd0;
        end
    end

    // Run one transaction at a time
    always_ff @(posedge s_axil_aclk) begin
        if (reset) begin
            engine <= ENGINE_IDLE;
            engine_write <= 1'b0;
            s_axil_bvalid <= 1'b0;
            s_axil_bresp <= RESPONSE_OKAY;
            s_axil_rvalid <= 1'b0;
            s_axil_rresp <= RESPONSE_OKAY;
            s_axil_rdata <= 32'd0;
            sequence_request <= 1'b0;
            sequence_write <= 1'b0;
            sequence_word <= 9'd0;
            sequence_half <= 1'b0;
            sequence_write_data <= 32'd0;
            sequence_strobe <= 4'd0;
        end else begin
            case (engine)
                ENGINE_IDLE: begin
                    if (write_go && write_address[12]) begin
                        engine <= ENGINE_SEQUENCE;
                        engine_write <= 1'b1;
                        sequence_request <= !sequence_request;
                        sequence_write <= 1'b1;
                        sequence_word <= write_address[11:3];
                        sequence_half <= write_address[2];
                        sequence_write_data <= write_value;
                        sequence_strobe <= write_strobe;
                    end else if (write_go) begin
                        engine <= ENGINE_RESPONSE;
                        engine_write <= 1'b1;
                        s_axil_bvalid <= 1'b1;
                        s_axil_bresp <= write_response;
                    end else if (read_go && read_address[12]) begin
                        engine <= ENGINE_SEQUENCE;
                        engine_write <= 1'b0;
                        sequence_request <= !sequence_request;
                        sequence_write <= 1'b0;
                        sequence_word <= read_address[11:3];
                        sequence_half <= read_address[2];
                    end else if (read_go) begin
                        engine <= ENGINE_RESPONSE;
                        engine_write <= 1'b0;
                        s_axil_rvalid <= 1'b1;
                        s_axil_rresp <= read_response;
                        s_axil_rdata <= read_value;
                    end
                end
                ENGINE_SEQUENCE: begin
                    if (sequence_ack == sequence_request) begin
                        engine <= ENGINE_RESPONSE;
                        if (engine_write) begin
                            s_axil_bvalid <= 1'b1;
                            s_axil_bresp <= RESPONSE_OKAY;
                        end else begin
                            s_axil_rvalid <= 1'b1;
                            s_axil_rresp <= RESPONSE_OKAY;
                            s_axil_rdata <= sequence_read_half;
                        end
                    end
                end
                ENGINE_RESPONSE: begin
                    if (write_done) begin
                        engine <= ENGINE_IDLE;
                        s_axil_bvalid <= 1'b0;
                    end else if (read_done) begin
                        engine <= ENGINE_IDLE;
                        s_axil_rvalid <= 1'b0;
                    end
                end
                default: begin
                    engine <= ENGINE_IDLE;
                end
            endcase
        end
    end

    // Staging registers
    logic [5:0]   user_window [8];
    logic [5:0]   user_precursor [8];
    logic [5:0]   user_range_start [8];
    logic [5:0]   user_range_last [8];
    logic [7:0]   user_on;
    logic         config_write;
    logic         user_write;

    assign config_write = register_write && write_index == INDEX_CONFIG;
    assign user_write = register_write && write_index >= INDEX_USER0 && write_index <= INDEX_USER7;

    // Write the staging registers by byte
    always_ff @(posedge s_axil_aclk) begin
        if (reset) begin
            staged_segments <= 6'd35;
            staged_tracking <= 1'b0;
            user_on <= 8'd0;
            for (int u = 0; u < 8; u++) begin
                user_window[u] <= 6'd0;
                user_precursor[u] <= 6'd0;
                user_range_start[u] <= 6'd0;
                user_range_last[u] <= 6'd0;
            end
        end else begin
            if (config_write && write_strobe[0]) begin
                staged_segments <= segments_clamped;
            end
            if (config_write && write_strobe[1]) begin
                staged_tracking <= write_value[8];
            end
            if (user_write && write_strobe[0]) begin
                user_window[write_user] <= write_value[5:0];
            end
            if (user_write && write_strobe[1]) begin
                user_precursor[write_user] <= write_value[13:8];
            end
            if (user_write && write_strobe[2]) begin
                user_range_start[write_user] <= write_value[21:16];
            end
            if (user_write && write_strobe[3]) begin
                user_range_last[write_user] <= write_value[29:24];
                user_on[write_user] <= write_value[31];
            end
        end
    end

    for (genvar u = 0; u < 8; u++) begin : g_user
        assign staged_users[32 * u +: 32] = {user_on[u], 1'b0, user_range_last[u], 2'd0, user_range_start[u], 2'd0, user_precursor[u], 2'd0, user_window[u]};
    end

    // Apply and clear
    logic         apply_set;
    logic         clear_write;

    assign apply_set = register_write && write_index == INDEX_APPLY && write_strobe[0] && write_value[0];
    assign clear_write = register_write && write_index == INDEX_CLEAR && write_strobe[0] && write_value[0];

    // Let a set win over copy_done in the same cycle, so the new set goes into the next copy
    always_ff @(posedge s_axil_aclk) begin
        if (reset) begin
            apply <= 1'b0;
            clear_stats <= 1'b0;
        end else begin
            apply <= apply_set || (apply && !copy_done);
            clear_stats <= clear_write;
        end
    end

endmodule
