// Heron-CEC control

module heron_control (
    input  logic         clk,
    input  logic         reset,
    input  logic         scan_en,

    input  logic         grid_ready,
    input  logic         grid_first,
    input  logic         grid_busy,
    output logic         slot_start,
    output logic [13:0]  slot_tag,
    output logic         grid_release,

    input  logic         descrambler_busy,
    input  logic         idft_busy,
    input  logic         tap_network_busy,
    input  logic         tracker_busy,

    input  logic         event_early_tlast,
    input  logic         event_missing_tlast,
    input  logic         event_tuser_in_segment,

    input  logic [1:0]   tap_bank_empty,
    input  logic         slot_written,
    output logic [7:0]   user_enable,

    output logic         publish,
    output logic         tracking,
    output logic [47:0]  range_start,
    output logic [47:0]  range_last,
    output logic [47:0]  precursor,
    output logic [47:0]  window_start,
    input  logic         publish_done,

    input  logic [5:0]   staged_segments,
    input  logic         staged_tracking,
    input  logic [255:0] staged_users,
    input  logic         apply,
    input  logic         clear_stats,
    output logic         copy_done,

    output logic [31:0]  status,
    output logic [31:0]  symbol_cycles,
    output logic [15:0]  latency,
    output logic [31:0]  framing0,
    output logic [31:0]  framing1,
    output logic [15:0]  framing2,
    output logic [15:0]  symbol_count
);

    localparam logic [2:0] PHASE_COPY    = 3'd0;
    localparam logic [2:0] PHASE_PUBLISH = 3'd1;
    localparam logic [2:0] PHASE_IDLE    = 3'd2;
    localparam logic [2:0] PHASE_SYMBOL  = 3'd3;
    localparam logic [2:0] PHASE_DRAIN   = 3'd4;

    localparam logic [5:0] LAST_ANTENNA  = 6'd63;
    localparam logic [3:0] LAST_CYCLE    = 4'd15;

    // Sequencer state
    logic [2:0]   phase;
    logic         running;
    logic [3:0]   slot_cycle;
    logic [5:0]   antenna;
    logic         next_bank;
    logic         tag_bank;
    logic         tag_first;
    logic [5:0]   tag_segment;
    logic [5:0]   segments_started;
    logic         holding;
    logic [1:0]   release_guard;
    logic         copy_stage;

    // Shadow configuration
    logic         shadow_clk;
    logic [5:0]   segments;

    // Decisions
    logic         grid_visible;
    logic         bank_first;
    logic         bank_extra;
    logic         last_cycle;
    logic         sequencer_free;
    logic         tap_bank_free;
    logic         apply_seen;
    logic         pipeline_idle;
    logic         symbol_full;
    logic         start_first;
    logic         start_next;
    logic         start_segment;
    logic         end_full;
    logic         end_short;
    logic         symbol_end;
    logic         drop_segment;
    logic         drain_done;
    logic         copy_between;
    logic         copy_now;
    logic         publish_now;
    logic         release_segment;

    assign slot_tag = {tag_bank, tag_first, tag_segment, antenna};

    // Read-bank flags are stale while a segment holds the bank and for two cycles after a release
    assign grid_visible = !holding && release_guard == 2'd0;
    assign bank_first = grid_visible && grid_ready && grid_first;
    assign bank_extra = grid_visible && grid_ready && !grid_first;

    assign last_cycle = running && antenna == LAST_ANTENNA && slot_cycle == LAST_CYCLE;
    assign sequencer_free = !running || last_cycle;
    assign tap_bank_free = tap_bank_empty[next_bank];
    assign symbol_full = segments_started == segments;

    // APPLY reads stale until the register block has seen copy_done
    assign apply_seen = apply && !copy_done;

    assign pipeline_idle = !grid_busy && !descrambler_busy && !idft_busy && !tap_network_busy && !tracker_busy;

    // Segment starts
    assign start_first = phase == PHASE_IDLE && !apply_seen && bank_first && tap_bank_free && sequencer_free;
    assign start_next = phase == PHASE_SYMBOL && !symbol_full && bank_extra && tap_bank_free && sequencer_free;
    assign start_segment = start_first || start_next;

    // Symbol ends
    assign end_full = phase == PHASE_SYMBOL && symbol_full && !running && !holding;
    assign end_short = phase == PHASE_SYMBOL && !symbol_full && !running && bank_first;
    assign symbol_end = end_full || end_short;
    assign drain_done = phase == PHASE_DRAIN && !running && !holding && pipeline_idle;

    // Extra segments are dropped whenever no symbol is collecting segments
    assign drop_segment = (phase == PHASE_PUBLISH || phase == PHASE_IDLE || phase == PHASE_DRAIN) && bank_extra;

    // Copy and publish
    assign copy_between = phase == PHASE_IDLE && apply_seen;
    assign copy_now = phase == PHASE_COPY || copy_between || (drain_done && apply_seen);
    assign publish_now = phase == PHASE_COPY || copy_between || drain_done;

    // Release the bank together with the last slot_start, so the next bank's flags are settled
    // by the segment's last cycle and the next segment can follow it at once
    assign release_segment = holding && running && antenna == LAST_ANTENNA - 6'd1 && slot_cycle == LAST_CYCLE;

    // Step the symbol phase
    always_ff @(posedge clk) begin
        if (reset) begin
            phase <= PHASE_COPY;
        end else begin
            case (phase)
                PHASE_COPY: begin
                    phase <= PHASE_PUBLISH;
                end
                PHASE_PUBLISH: begin
                    if (publish_done) begin
                        phase <= PHASE_IDLE;
                    end
                end
                PHASE_IDLE: begin
                    if (copy_between) begin
                        phase <= PHASE_PUBLISH;
                    end else if (start_first) begin
                        phase <= PHASE_SYMBOL;
                    end
                end
                PHASE_SYMBOL: begin
                    if (symbol_end) begin
                        phase <= PHASE_DRAIN;
                    end
                end
                PHASE_DRAIN: begin
                    if (drain_done) begin
                        phase <= PHASE_PUBLISH;
                    end
                end
                default: begin
                    phase <= PHASE_COPY;
                end
            endcase
        end
    end

    // Issue the slots of a segment
    always_ff @(posedge clk) begin
        if (reset) begin
            running <= 1'b0;
            slot_start <= 1'b0;
            slot_cycle <= 4'd0;
            antenna <= 6'd0;
            next_bank <= 1'b0;
            tag_bank <= 1'b0;
            tag_first <= 1'b0;
            tag_segment <= 6'd0;
            segments_started <= 6'd0;
        end else if (start_segment) begin
            running <= 1'b1;
            slot_start <= 1'b1;
            slot_cycle <= 4'd0;
            antenna <= 6'd0;
            next_bank <= !next_bank;
            tag_bank <= next_bank;
            tag_first <= start_first;
            tag_segment <= start_first ? 6'd0 : segments_started;
            segments_started <= start_first ? 6'd1 : segments_started + 6'd1;
        end else if (running) begin
            slot_cycle <= slot_cycle + 4'd1;
            slot_start <= slot_cycle == LAST_CYCLE && antenna != LAST_ANTENNA;
            if (slot_cycle == LAST_CYCLE) begin
                if (antenna == LAST_ANTENNA) begin
                    running <= 1'b0;
                end else begin
                    antenna <= antenna + 6'd1;
                end
            end
        end else begin
            slot_start <= 1'b0;
        end
    end

    // Release grid banks
    always_ff @(posedge clk) begin
        if (reset) begin
            holding <= 1'b0;
            grid_release <= 1'b0;
            release_guard <= 2'd0;
        end else begin
            grid_release <= release_segment || drop_segment;
            if (start_segment) begin
                holding <= 1'b1;
            end else if (release_segment) begin
                holding <= 1'b0;
            end
            if (release_segment || drop_segment) begin
                release_guard <= 2'd2;
            end else if (release_guard != 2'd0) begin
                release_guard <= release_guard - 2'd1;
            end
        end
    end

    // Pulse copy_done and publish
    always_ff @(posedge clk) begin
        if (reset) begin
            copy_stage <= 1'b0;
            copy_done <= 1'b0;
            publish <= 1'b0;
        end else begin
            copy_stage <= copy_now;
            copy_done <= copy_now || copy_stage;
            publish <= publish_now;
        end
    end

    // Shadow configuration
    heron_clock_gate u_shadow_gate (
        .clk       (clk),
        .enable    (copy_now || reset),
        .scan_en   (scan_en),
        .gated_clk (shadow_clk)
    );

    // Load the shadow set unconditionally, because the gate opens only for a copy or reset
    always_ff @(posedge shadow_clk) begin
        if (reset) begin
            segments <= 6'd35;
            tracking <= 1'b0;
            user_enable <= 8'd0;
            range_start <= 48'd0;
            range_last <= 48'd0;
            precursor <= 48'd0;
            window_start <= 48'd0;
        end else begin
            segments <= staged_segments;
            tracking <= staged_tracking;
            for (int u = 0; u < 8; u++) begin
                user_enable[u] <= staged_users[32 * u + 31];
                range_last[6 * u +: 6] <= staged_users[32 * u + 24 +: 6];
                range_start[6 * u +: 6] <= staged_users[32 * u + 16 +: 6];
                precursor[6 * u +: 6] <= staged_users[32 * u + 8 +: 6];
                window_start[6 * u +: 6] <= staged_users[32 * u +: 6];
            end
        end
    end

    // Pack the status word
    assign status = {24'd0, segments, tracking, phase == PHASE_COPY || phase == PHASE_PUBLISH || phase == PHASE_IDLE};

    // Symbol timing
    logic         timing_clk;
    logic [31:0]  symbol_timer;
    logic [31:0]  segment_end_time;

    heron_clock_gate u_timing_gate (
        .clk       (clk),
        .enable    (phase == PHASE_SYMBOL || start_first || reset),
        .scan_en   (scan_en),
        .gated_clk (timing_clk)
    );

    // The timer counts only while the gate is open, which covers every cycle of a symbol
    always_ff @(posedge timing_clk) begin
        if (reset) begin
            symbol_timer <= 32'd0;
            segment_end_time <= 32'd0;
            symbol_cycles <= 32'd0;
        end else begin
            if (start_first) begin
                symbol_timer <= 32'd1;
            end else if (symbol_timer != 32'hffff_ffff) begin
                symbol_timer <= symbol_timer + 32'd1;
            end
            if (last_cycle) begin
                segment_end_time <= symbol_timer;
            end
            if (symbol_end) begin
                symbol_cycles <= segment_end_time;
            end
        end
    end

    // Count symbols
    always_ff @(posedge clk) begin
        if (reset) begin
            symbol_count <= 16'd0;
        end else if (symbol_end) begin
            symbol_count <= symbol_count + 16'd1;
        end
    end

    // Clear edge detect
    logic         clear_previous;
    logic         clear_now;

    // Act on the first clk cycle of clear_stats only, because a register-clock pulse spans two core cycles
    always_ff @(posedge clk) begin
        if (reset) begin
            clear_previous <= 1'b0;
        end else begin
            clear_previous <= clear_stats;
        end
    end

    assign clear_now = clear_stats && !clear_previous;

    // Framing counters
    logic [4:0]   events;
    logic [15:0]  event_count [5];

    assign events = {end_short, drop_segment, event_tuser_in_segment, event_missing_tlast, event_early_tlast};

    always_ff @(posedge clk) begin
        for (int i = 0; i < 5; i++) begin
            if (reset || clear_now) begin
                event_count[i] <= 16'd0;
            end else if (events[i] && event_count[i] != 16'hffff) begin
                event_count[i] <= event_count[i] + 16'd1;
            end
        end
    end

    assign framing0 = {event_count[1], event_count[0]};
    assign framing1 = {event_count[3], event_count[2]};
    assign framing2 = event_count[4];

    // Slot start times and latency
    logic [7:0]   time_now;
    logic [7:0]   start_time [4];
    logic [1:0]   write_pointer;
    logic [1:0]   read_pointer;
    logic [2:0]   slots_in_flight;
    logic         slot_done;
    logic [7:0]   measured;
    logic [7:0]   latency_min;
    logic [7:0]   latency_max;

    // Queue each slot start time and retire it on slot_written
    assign slot_done = slot_written && slots_in_flight != 3'd0;
    assign measured = time_now - start_time[read_pointer];

    always_ff @(posedge clk) begin
        if (reset) begin
            time_now <= 8'd0;
            write_pointer <= 2'd0;
            read_pointer <= 2'd0;
            slots_in_flight <= 3'd0;
        end else begin
            time_now <= time_now + 8'd1;
            if (slot_start) begin
                start_time[write_pointer] <= time_now;
                write_pointer <= write_pointer + 2'd1;
            end
            if (slot_done) begin
                read_pointer <= read_pointer + 2'd1;
            end
            if (slot_start && !slot_done) begin
                slots_in_flight <= slots_in_flight + 3'd1;
            end else if (!slot_start && slot_done) begin
                slots_in_flight <= slots_in_flight - 3'd1;
            end
        end
    end

    // Keep the latency extremes
    always_ff @(posedge clk) begin
        if (reset || clear_now) begin
            latency_min <= 8'hff;
            latency_max <= 8'd0;
        end else if (slot_done) begin
            if (measured < latency_min) begin
                latency_min <= measured;
            end
            if (measured > latency_max) begin
                latency_max <= measured;
            end
        end
    end

    assign latency = {latency_max, latency_min};

endmodule
