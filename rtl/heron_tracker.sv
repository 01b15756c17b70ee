// Tap power tracker

module heron_tracker (
    input  logic         clk,
    input  logic         reset,
    input  logic         scan_en,

    input  logic         tap_valid,
    input  logic [3:0]   tap_index,
    input  logic [13:0]  tap_tag,
    input  logic [103:0] tap_lanes,

    input  logic         publish,
    input  logic         tracking,
    input  logic [47:0]  range_start,
    input  logic [47:0]  range_last,
    input  logic [47:0]  precursor,
    input  logic [47:0]  window_start,

    output logic [47:0]  windows,
    output logic         publish_done,
    output logic         busy
);

    logic pipeline_clk;
    logic sums_clk;
    logic search_clk;

    logic       stage1_valid;
    logic       stage2_valid;
    logic       stage3_valid;
    logic       stage4_valid;
    logic       stage5_valid;
    logic       searching;
    logic [5:0] search_tap;
    logic       read_searching;
    logic       read_valid;
    logic       candidate_valid;
    logic       compare_valid;
    logic       finishing;

    // Gate the power pipeline while no frame or search is inside
    heron_clock_gate u_pipeline_gate (
        .clk       (clk),
        .enable    (tap_valid || stage1_valid || stage2_valid || stage3_valid || stage4_valid || read_searching || reset),
        .scan_en   (scan_en),
        .gated_clk (pipeline_clk)
    );

    // Stage 1: component magnitudes, I and Q of lane l at 2l and 2l + 1
    logic        stage1_first;
    logic [3:0]  stage1_index;
    logic [12:0] stage1_magnitude [8];

    always_ff @(posedge pipeline_clk) begin
        stage1_first <= tap_tag[12] && tap_tag[5:0] == 6'd0;
        stage1_index <= tap_index;
        for (int k = 0; k < 8; k++) begin
            if (tap_lanes[13*k + 12]) begin
                stage1_magnitude[k] <= 13'(-tap_lanes[13*k +: 13]);
            end else begin
                stage1_magnitude[k] <= tap_lanes[13*k +: 13];
            end
        end
    end

    // Stage 2: split each square as (64h + l)^2 = {h^2, l^2} + hl << 7
    logic [13:0] high_square [8];
    logic [11:0] low_square [8];
    logic [12:0] cross_product [8];

    always_comb begin
        for (int k = 0; k < 8; k++) begin
            high_square[k] = {7'd0, stage1_magnitude[k][12:6]} * {7'd0, stage1_magnitude[k][12:6]};
            low_square[k] = {6'd0, stage1_magnitude[k][5:0]} * {6'd0, stage1_magnitude[k][5:0]};
            cross_product[k] = {6'd0, stage1_magnitude[k][12:6]} * {7'd0, stage1_magnitude[k][5:0]};
        end
    end

    logic        stage2_first;
    logic [3:0]  stage2_index;
    logic [25:0] stage2_outer [8];
    logic [12:0] stage2_cross [8];

    always_ff @(posedge pipeline_clk) begin
        stage2_first <= stage1_first;
        stage2_index <= stage1_index;
        for (int k = 0; k < 8; k++) begin
            stage2_outer[k] <= {high_square[k], low_square[k]};
            stage2_cross[k] <= cross_product[k];
        end
    end

    // Stage 3: tap energy in carry-save form
    logic [3:0]  stage3_index;
    logic [23:0] stage3_energy_sum [4];
    logic [23:0] stage3_energy_carry [4];
    logic [25:0] cross_i [4];
    logic [25:0] cross_q [4];
    logic [25:0] partial_sum [4];
    logic [25:0] partial_carry [4];
    logic [25:0] energy_sum [4];
    logic [25:0] energy_carry [4];

    // Compress the four products to two
    always_comb begin
        for (int l = 0; l < 4; l++) begin
            cross_i[l] = {6'd0, stage2_cross[2*l], 7'd0};
            cross_q[l] = {6'd0, stage2_cross[2*l + 1], 7'd0};
            partial_sum[l] = stage2_outer[2*l] ^ stage2_outer[2*l + 1] ^ cross_i[l];
            partial_carry[l] = ((stage2_outer[2*l] & stage2_outer[2*l + 1])
                              | (stage2_outer[2*l] & cross_i[l])
                              | (stage2_outer[2*l + 1] & cross_i[l])) << 1;
            energy_sum[l] = partial_sum[l] ^ partial_carry[l] ^ cross_q[l];
            energy_carry[l] = ((partial_sum[l] & partial_carry[l])
                              | (partial_sum[l] & cross_q[l])
                              | (partial_carry[l] & cross_q[l])) << 1;
        end
    end

    // Keep the low 24 bits, which are all that the power needs
    always_ff @(posedge pipeline_clk) begin
        stage3_index <= stage2_index;
        for (int l = 0; l < 4; l++) begin
            stage3_energy_sum[l] <= energy_sum[l][23:0];
            stage3_energy_carry[l] <= energy_carry[l][23:0];
        end
    end

    // Add the carry-save pair into the tap power
    logic [23:0] lane_energy [4];

    always_comb begin
        for (int l = 0; l < 4; l++) begin
            lane_energy[l] = stage3_energy_sum[l] + stage3_energy_carry[l];
        end
    end

    // Sum register files, one per lane, addressed by frame cycle
    logic [27:0] sums [4][16];

    // Stage 4 and 5 registers
    logic [3:0]  stage4_index;
    logic [15:0] stage4_power [4];
    logic [27:0] stage4_sum [4];
    logic [3:0]  stage5_index;
    logic [15:0] stage5_low [4];
    logic        stage5_carry [4];
    logic [11:0] stage5_high [4];
    logic [27:0] stage5_sum [4];

    // Reset marks every entry stale instead of clearing the sums, and a stale entry reads as zero.
    // This keeps reset logic off 1,792 flip-flops.
    logic [15:0] entry_stale;

    always_ff @(posedge clk) begin
        if (stage5_valid) begin
            entry_stale[stage5_index] <= 1'b0;
        end
        if (reset) begin
            entry_stale <= '1;
        end
    end

    // Register the read entry a cycle ahead to keep the wide select off the mux path.
    // The search shares the read port, because frames never arrive during a search.
    logic [3:0] next_entry;
    logic [3:0] read_entry;
    logic       read_zero;
    logic [5:0] read_search_tap;

    assign next_entry = searching ? {search_tap[1:0], search_tap[3:2]} : stage2_index;

    always_ff @(posedge clk) begin
        read_entry <= next_entry;
        read_zero <= entry_stale[next_entry] || (!searching && stage2_valid && stage2_first);
        read_searching <= searching;
        read_search_tap <= search_tap;
        if (reset) begin
            read_searching <= 1'b0;
        end
    end

    // Stage 4: old sums, zero for the first slot of a symbol
    always_ff @(posedge pipeline_clk) begin
        stage4_index <= stage3_index;
        for (int l = 0; l < 4; l++) begin
            stage4_power[l] <= lane_energy[l][23:8];
            stage4_sum[l] <= read_zero ? 28'd0 : sums[l][read_entry];
        end
    end

    // Valid bits
    always_ff @(posedge clk) begin
        stage1_valid <= tap_valid;
        stage2_valid <= stage1_valid;
        stage3_valid <= stage2_valid;
        stage4_valid <= stage3_valid;
        stage5_valid <= stage4_valid;
        if (reset) begin
            stage1_valid <= 1'b0;
            stage2_valid <= 1'b0;
            stage3_valid <= 1'b0;
            stage4_valid <= 1'b0;
            stage5_valid <= 1'b0;
        end
    end

    // Stage 5: add the power to the low half, carry into the high half on the write
    always_ff @(posedge pipeline_clk) begin
        stage5_index <= stage4_index;
        for (int l = 0; l < 4; l++) begin
            {stage5_carry[l], stage5_low[l]} <= {1'b0, stage4_sum[l][15:0]} + {1'b0, stage4_power[l]};
            stage5_high[l] <= stage4_sum[l][27:16];
        end
    end

    always_comb begin
        for (int l = 0; l < 4; l++) begin
            stage5_sum[l] = {stage5_high[l] + {11'd0, stage5_carry[l]}, stage5_low[l]};
        end
    end

    heron_clock_gate u_sums_gate (
        .clk       (clk),
        .enable    (stage5_valid || reset),
        .scan_en   (scan_en),
        .gated_clk (sums_clk)
    );

    // Write back two cycles after the read, well inside the 16 cycles before the entry is read again
    always_ff @(posedge sums_clk) begin
        for (int l = 0; l < 4; l++) begin
            for (int c = 0; c < 16; c++) begin
                if (stage5_valid && stage5_index == 4'(c)) begin
                    sums[l][c] <= stage5_sum[l];
                end
            end
        end
    end

    // Mark the sums once a symbol has accumulated
    logic sums_valid;

    always_ff @(posedge clk) begin
        if (stage5_valid) begin
            sums_valid <= 1'b1;
        end
        if (reset) begin
            sums_valid <= 1'b0;
        end
    end

    // Sweep the taps in order, one a cycle
    logic search_start;

    assign search_start = publish && tracking && sums_valid;

    always_ff @(posedge clk) begin
        if (searching) begin
            search_tap <= search_tap + 6'd1;
            if (search_tap == 6'd63) begin
                searching <= 1'b0;
            end
        end
        if (search_start) begin
            searching <= 1'b1;
            search_tap <= 6'd0;
        end
        if (reset) begin
            searching <= 1'b0;
        end
    end

    heron_clock_gate u_search_gate (
        .clk       (clk),
        .enable    (publish || read_searching || read_valid || candidate_valid || finishing || reset),
        .scan_en   (scan_en),
        .gated_clk (search_clk)
    );

    // Stage A tap number beside the old sums
    logic [5:0] read_tap;

    always_ff @(posedge clk) begin
        read_valid <= read_searching;
        read_tap <= read_search_tap;
        if (reset) begin
            read_valid <= 1'b0;
        end
    end

    // Stage B: candidate sum and its offset in each user's range
    logic [27:0] candidate_sum;
    logic [5:0]  candidate_tap;
    logic [5:0]  candidate_offset [8];
    logic [7:0]  candidate_in_range;
    logic [5:0]  offset [8];
    logic [7:0]  in_range;

    always_comb begin
        for (int u = 0; u < 8; u++) begin
            offset[u] = read_tap - range_start[6*u +: 6];
            in_range[u] = offset[u] <= range_last[6*u +: 6];
        end
    end

    always_ff @(posedge search_clk) begin
        candidate_sum <= stage4_sum[read_tap[5:4]];
        candidate_tap <= read_tap;
        for (int u = 0; u < 8; u++) begin
            candidate_offset[u] <= offset[u];
            candidate_in_range[u] <= in_range[u];
        end
    end

    always_ff @(posedge clk) begin
        candidate_valid <= read_valid;
        compare_valid <= candidate_valid;
        finishing <= compare_valid && !candidate_valid;
        if (reset) begin
            candidate_valid <= 1'b0;
            compare_valid <= 1'b0;
            finishing <= 1'b0;
        end
    end

    // Stage C: keep the largest sum, on a tie the smallest offset
    logic [27:0] best_sum [8];
    logic [5:0]  best_tap [8];
    logic [5:0]  best_offset [8];
    logic [7:0]  best_found;
    logic [7:0]  better;

    always_comb begin
        for (int u = 0; u < 8; u++) begin
            better[u] = candidate_in_range[u]
                     && (!best_found[u]
                         || candidate_sum > best_sum[u]
                         || (candidate_sum == best_sum[u] && candidate_offset[u] < best_offset[u]));
        end
    end

    always_ff @(posedge search_clk) begin
        for (int u = 0; u < 8; u++) begin
            if (candidate_valid && better[u]) begin
                best_found[u] <= 1'b1;
                best_sum[u] <= candidate_sum;
                best_tap[u] <= candidate_tap;
                best_offset[u] <= candidate_offset[u];
            end
        end
        if (search_start || reset) begin
            best_found <= '0;
        end
    end

    // Publish the window starts
    always_ff @(posedge search_clk) begin
        if (publish && !search_start) begin
            windows <= window_start;
        end
        if (finishing) begin
            for (int u = 0; u < 8; u++) begin
                windows[6*u +: 6] <= best_tap[u] - precursor[6*u +: 6];
            end
        end
        if (reset) begin
            windows <= '0;
        end
    end

    always_ff @(posedge clk) begin
        publish_done <= finishing || (publish && !search_start);
        if (reset) begin
            publish_done <= 1'b0;
        end
    end

    assign busy = tap_valid || stage1_valid || stage2_valid || stage3_valid || stage4_valid || stage5_valid
               || searching || read_searching || read_valid || candidate_valid || compare_valid || finishing;

endmodule
