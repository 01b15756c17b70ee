// Heron-CEC descrambler

module heron_descrambler (
    input  logic        clk,
    input  logic        reset,
    input  logic        scan_en,

    input  logic        slot_start,
    input  logic [13:0] slot_tag,

    input  logic        lane_valid,
    input  logic [3:0]  lane_index,
    input  logic [13:0] lane_tag,
    input  logic [95:0] lane_bins,

    output logic        sequence_read,
    output logic [8:0]  sequence_read_word,
    input  logic [63:0] sequence_read_data,

    output logic        bin_valid,
    output logic [3:0]  bin_index,
    output logic [13:0] bin_tag,
    output logic [71:0] bin_lanes,
    output logic        busy
);

    // Radix-4 Booth term of one bin digit times an entry component
    function automatic logic signed [9:0] booth_term(input logic [2:0] digit, input logic signed [7:0] entry);
        logic signed [9:0] wide;
        wide = 10'(entry);
        case (digit)
            3'b001, 3'b010: booth_term = wide;
            3'b011:         booth_term = wide <<< 1;
            3'b100:         booth_term = -(wide <<< 1);
            3'b101, 3'b110: booth_term = -wide;
            default:        booth_term = '0;
        endcase
    endfunction

    // Read control
    logic        read_active;
    logic [3:0]  read_cycle;
    logic [8:0]  read_base;
    logic [8:0]  start_base;
    logic [1:0]  read_lane;
    logic        issue_valid;
    logic [1:0]  issue_lane;
    logic        return_valid;
    logic [1:0]  return_lane;

    // Sequence words of the current group
    logic [63:0] staged_word;
    logic [63:0] group_word [3];

    // Pipeline
    logic        a_valid;
    logic [3:0]  a_index;
    logic [13:0] a_tag;
    logic [95:0] a_bins;
    logic        b_valid;
    logic [3:0]  b_index;
    logic [13:0] b_tag;
    logic signed [16:0] b_i_low [3];
    logic signed [16:0] b_i_high [3];
    logic signed [16:0] b_q_low [3];
    logic signed [16:0] b_q_high [3];
    logic [15:0] entry [3];

    logic        data_enable;
    logic        data_clk;

    // Read the three words of a group in its first three cycles, the first straight from slot_start
    assign start_base = {slot_tag[11:6], 3'b000} + {1'b0, slot_tag[11:6], 2'b00};
    assign read_lane = read_cycle[1:0];
    assign sequence_read = slot_start || (read_active && read_lane != 2'd3);
    assign sequence_read_word = slot_start ? start_base : read_base + {5'd0, read_lane, 2'b00} + {7'd0, read_cycle[3:2]};

    always_ff @(posedge clk) begin
        if (reset) begin
            read_active <= 1'b0;
            read_cycle <= 4'd0;
        end else if (slot_start) begin
            read_active <= 1'b1;
            read_cycle <= 4'd1;
        end else if (read_active) begin
            read_active <= read_cycle != 4'd14;
            read_cycle <= read_cycle + 4'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (slot_start) begin
            read_base <= start_base;
        end
    end

    // Follow each read to its data, two edges later
    always_ff @(posedge clk) begin
        if (reset) begin
            issue_valid <= 1'b0;
            return_valid <= 1'b0;
        end else begin
            issue_valid <= sequence_read;
            return_valid <= issue_valid;
        end
    end

    always_ff @(posedge clk) begin
        issue_lane <= slot_start ? 2'd0 : read_lane;
        return_lane <= issue_lane;
    end

    // Gate the data path while a slot is inside
    assign data_enable = slot_start || read_active || issue_valid || return_valid || lane_valid || a_valid || b_valid || reset;
    assign busy = read_active || issue_valid || return_valid || a_valid || b_valid || bin_valid;

    heron_clock_gate u_data_gate (
        .clk       (clk),
        .enable    (data_enable),
        .scan_en   (scan_en),
        .gated_clk (data_clk)
    );

    // Swap in the group words together. Lane 0 waits one cycle in the stage register,
    // and lane 2 arrives a cycle late, so its first entry is taken from the read data.
    always_ff @(posedge data_clk) begin
        if (return_valid) begin
            case (return_lane)
                2'd0: begin
                    staged_word <= sequence_read_data;
                end
                2'd1: begin
                    group_word[0] <= staged_word;
                    group_word[1] <= sequence_read_data;
                end
                default: begin
                    group_word[2] <= sequence_read_data;
                end
            endcase
        end
    end

    // Select the entries of this cycle. The schedule depends on the grid presenting
    // lane cycle t in the cycle after edge t + 2 of the slot, so both must keep that offset.
    always_comb begin
        for (int l = 0; l < 3; l++) begin
            entry[l] = group_word[l][16 * a_index[1:0] +: 16];
        end
        if (a_index[1:0] == 2'd0) begin
            entry[2] = sequence_read_data[15:0];
        end
    end

    // Stage A holds the bins until the entries are ready
    always_ff @(posedge clk) begin
        if (reset) begin
            a_valid <= 1'b0;
            b_valid <= 1'b0;
            bin_valid <= 1'b0;
        end else begin
            a_valid <= lane_valid;
            b_valid <= a_valid;
            bin_valid <= b_valid;
        end
    end

    always_ff @(posedge data_clk) begin
        a_index <= lane_index;
        a_tag <= lane_tag;
        a_bins <= lane_bins;
    end

    // Stage B sums the Booth terms of the low and high bytes of each bin
    always_ff @(posedge data_clk) begin
        b_index <= a_index;
        b_tag <= a_tag;
        for (int l = 0; l < 3; l++) begin
            logic [16:0] bin_i;
            logic [16:0] bin_q;
            logic signed [7:0] entry_i;
            logic signed [7:0] entry_q;
            logic signed [16:0] i_term [8];
            logic signed [16:0] q_term [8];
            logic signed [16:0] i_low;
            logic signed [16:0] i_high;
            logic signed [16:0] q_low;
            logic signed [16:0] q_high;

            bin_i = {a_bins[32 * l +: 16], 1'b0};
            bin_q = {a_bins[32 * l + 16 +: 16], 1'b0};
            entry_i = entry[l][7:0];
            entry_q = entry[l][15:8];

            // Form I = ac + bd and Q = bc - ad digit by digit
            for (int k = 0; k < 8; k++) begin
                i_term[k] = 17'(booth_term(bin_i[2 * k +: 3], entry_i)) + 17'(booth_term(bin_q[2 * k +: 3], entry_q));
                q_term[k] = 17'(booth_term(bin_q[2 * k +: 3], entry_i)) - 17'(booth_term(bin_i[2 * k +: 3], entry_q));
            end

            i_low = i_term[0] + (i_term[1] <<< 2) + (i_term[2] <<< 4) + (i_term[3] <<< 6);
            i_high = i_term[4] + (i_term[5] <<< 2) + (i_term[6] <<< 4) + (i_term[7] <<< 6);
            q_low = q_term[0] + (q_term[1] <<< 2) + (q_term[2] <<< 4) + (q_term[3] <<< 6);
            q_high = q_term[4] + (q_term[5] <<< 2) + (q_term[6] <<< 4) + (q_term[7] <<< 6);

            b_i_low[l] <= i_low;
            b_i_high[l] <= i_high;
            b_q_low[l] <= q_low;
            b_q_high[l] <= q_high;
        end
    end

    // Stage C joins the halves, rounds half up at bit 11 and saturates
    always_ff @(posedge data_clk) begin
        bin_index <= b_index;
        bin_tag <= b_tag;
        for (int l = 0; l < 3; l++) begin
            logic signed [25:0] full_i;
            logic signed [25:0] full_q;
            logic signed [14:0] shifted_i;
            logic signed [14:0] shifted_q;

            full_i = (26'(b_i_high[l]) <<< 8) + 26'(b_i_low[l]) + 26'sd1024;
            full_q = (26'(b_q_high[l]) <<< 8) + 26'(b_q_low[l]) + 26'sd1024;
            shifted_i = 15'(full_i >>> 11);
            shifted_q = 15'(full_q >>> 11);

            if (shifted_i > 15'sd2047) begin
                bin_lanes[24 * l +: 12] <= 12'h7FF;
            end else if (shifted_i < -15'sd2048) begin
                bin_lanes[24 * l +: 12] <= 12'h800;
            end else begin
                bin_lanes[24 * l +: 12] <= shifted_i[11:0];
            end

            if (shifted_q > 15'sd2047) begin
                bin_lanes[24 * l + 12 +: 12] <= 12'h7FF;
            end else if (shifted_q < -15'sd2048) begin
                bin_lanes[24 * l + 12 +: 12] <= 12'h800;
            end else begin
                bin_lanes[24 * l + 12 +: 12] <= shifted_q[11:0];
            end
        end
    end

endmodule
