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

    // Radix-4 Booth digits of an 8-bit entry component as {negate, two, one}, digit k in bit k of each
    typedef logic [11:0] booth_t;

    // Carry-save pair of a 25-bit sum as {carry, sum}
    typedef logic [49:0] redundant_t;

    // Sign-extension constant of the eight rows plus the rounding half at bit 10
    localparam logic [24:0] ROW_CONSTANT = 25'h1560400;

    // Encode an entry component into Booth digits
    function automatic booth_t booth_encode(input logic [7:0] value);
        logic [8:0] padded;
        logic [3:0] one;
        logic [3:0] two;
        logic [3:0] negate;
        padded = {value, 1'b0};
        for (int k = 0; k < 4; k++) begin
            one[k] = padded[2 * k + 1] ^ padded[2 * k];
            two[k] = (padded[2 * k + 2] & ~padded[2 * k + 1] & ~padded[2 * k])
                   | (~padded[2 * k + 2] & padded[2 * k + 1] & padded[2 * k]);
            negate[k] = padded[2 * k + 2];
        end
        return {negate, two, one};
    endfunction

    // Negate every digit, which subtracts the product instead of adding it
    function automatic booth_t booth_negate(input booth_t digits);
        return {~digits[11:8], digits[7:0]};
    endfunction

    // Form one partial-product row with its sign bit inverted for the constant
    function automatic logic [16:0] booth_row(input logic [15:0] value, input logic one, input logic two,
                                              input logic negate);
        logic [16:0] chosen;
        chosen = ({17{one}} & {value[15], value}) | ({17{two}} & {value, 1'b0});
        chosen = chosen ^ {17{negate}};
        return {~chosen[16], chosen[15:0]};
    endfunction

    // Add three rows into a sum and a carry
    function automatic redundant_t carry_save(input logic [24:0] x, input logic [24:0] y, input logic [24:0] z);
        logic [24:0] sum;
        logic [24:0] carry;
        sum = x ^ y ^ z;
        carry = {(x[23:0] & y[23:0]) | (x[23:0] & z[23:0]) | (y[23:0] & z[23:0]), 1'b0};
        return {carry, sum};
    endfunction

    // Compress first * first_digits + second * second_digits + 1024 into a sum and a carry.
    // Each row's negate bit sits in a free low bit of the other product's next row, and
    // the last two go into the constant row through a half adder.
    function automatic redundant_t dot_product(input logic [15:0] first, input booth_t first_digits,
                                               input logic [15:0] second, input booth_t second_digits);
        logic [24:0] row [9];
        redundant_t level_one [3];
        redundant_t level_two [2];
        redundant_t level_three;
        redundant_t level_four;
        logic [3:0] first_one;
        logic [3:0] first_two;
        logic [3:0] first_negate;
        logic [3:0] second_one;
        logic [3:0] second_two;
        logic [3:0] second_negate;

        // Place the rows
        first_one = first_digits[3:0];
        first_two = first_digits[7:4];
        first_negate = first_digits[11:8];
        second_one = second_digits[3:0];
        second_two = second_digits[7:4];
        second_negate = second_digits[11:8];
        for (int k = 0; k < 4; k++) begin
            row[2 * k] = 25'(booth_row(first, first_one[k], first_two[k], first_negate[k])) << (2 * k);
            row[2 * k + 1] = 25'(booth_row(second, second_one[k], second_two[k], second_negate[k])) << (2 * k);
        end
        row[2] = row[2] | 25'(second_negate[0]);
        row[3] = row[3] | 25'(first_negate[0]);
        row[4] = row[4] | (25'(second_negate[1]) << 2);
        row[5] = row[5] | (25'(first_negate[1]) << 2);
        row[6] = row[6] | (25'(second_negate[2]) << 4);
        row[7] = row[7] | (25'(first_negate[2]) << 4);
        row[8] = ROW_CONSTANT | (25'(first_negate[3] ^ second_negate[3]) << 6) | (25'(first_negate[3] & second_negate[3]) << 7);

        // Reduce nine rows to two
        level_one[0] = carry_save(row[0], row[1], row[2]);
        level_one[1] = carry_save(row[3], row[4], row[5]);
        level_one[2] = carry_save(row[6], row[7], row[8]);
        level_two[0] = carry_save(level_one[0][24:0], level_one[0][49:25], level_one[1][24:0]);
        level_two[1] = carry_save(level_one[1][49:25], level_one[2][24:0], level_one[2][49:25]);
        level_three = carry_save(level_two[0][24:0], level_two[0][49:25], level_two[1][24:0]);
        level_four = carry_save(level_three[24:0], level_three[49:25], level_two[1][49:25]);
        return level_four;
    endfunction

    // Take bits 22 to 11, saturated to 12 bits
    function automatic logic [11:0] round_saturate(input logic [24:0] rounded);
        if (rounded[24:22] == 3'b000 || rounded[24:22] == 3'b111) begin
            return rounded[22:11];
        end
        return {rounded[24], {11{~rounded[24]}}};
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
    logic [63:0] first_word;
    logic [47:0] second_word;
    logic [31:0] third_word;
    logic [1:0]  entry_phase;
    logic [15:0] entry [3];

    // Pipeline
    logic        a_valid;
    logic [3:0]  a_index;
    logic [13:0] a_tag;
    logic [95:0] a_bins;
    booth_t      a_entry_i [3];
    booth_t      a_entry_q [3];
    logic        a_late_entry;
    logic        b_valid;
    logic [3:0]  b_index;
    logic [13:0] b_tag;
    redundant_t  b_product_i [3];
    redundant_t  b_product_q [3];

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

    // Capture each word of a group as it returns, less the entries taken from the read data
    always_ff @(posedge data_clk) begin
        if (return_valid && return_lane == 2'd0) begin
            first_word <= sequence_read_data;
        end
        if (return_valid && return_lane == 2'd1) begin
            second_word <= sequence_read_data[63:16];
        end
        if (return_valid && return_lane == 2'd2) begin
            third_word <= sequence_read_data[63:32];
        end
    end

    // Count the entry of the group that the arriving lane cycle needs, 0 in the cycle after edge 4g + 2
    always_ff @(posedge data_clk) begin
        if (return_valid && return_lane == 2'd0) begin
            entry_phase <= 2'd0;
        end else begin
            entry_phase <= entry_phase + 2'd1;
        end
    end

    // Select the entries of the arriving lane cycle. This relies on the grid presenting lane
    // cycle t in the cycle after edge t + 2 of the slot. A group's second word is still in the
    // read data register at its first entry and its third word at its second. The third word's
    // first entry arrives a cycle too late and is taken from the read data in the next stage.
    always_comb begin
        entry[0] = first_word[16 * entry_phase +: 16];
        case (entry_phase)
            2'd0: begin
                entry[1] = sequence_read_data[15:0];
                entry[2] = '0;
            end
            2'd1: begin
                entry[1] = second_word[15:0];
                entry[2] = sequence_read_data[31:16];
            end
            2'd2: begin
                entry[1] = second_word[31:16];
                entry[2] = third_word[15:0];
            end
            default: begin
                entry[1] = second_word[47:32];
                entry[2] = third_word[31:16];
            end
        endcase
    end

    // Stage valid bits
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

    // Stage A registers the bins with their encoded entries
    always_ff @(posedge data_clk) begin
        a_index <= lane_index;
        a_tag <= lane_tag;
        a_bins <= lane_bins;
        a_late_entry <= entry_phase == 2'd0;
        for (int l = 0; l < 3; l++) begin
            a_entry_i[l] <= booth_encode(entry[l][7:0]);
            a_entry_q[l] <= booth_encode(entry[l][15:8]);
        end
    end

    // Stage B compresses I = ac + bd and Q = bc - ad to carry-save form
    always_ff @(posedge data_clk) begin
        b_index <= a_index;
        b_tag <= a_tag;
        for (int l = 0; l < 3; l++) begin
            logic [15:0] bin_i;
            logic [15:0] bin_q;
            booth_t entry_i;
            booth_t entry_q;

            bin_i = a_bins[32 * l +: 16];
            bin_q = a_bins[32 * l + 16 +: 16];
            entry_i = a_entry_i[l];
            entry_q = a_entry_q[l];

            // Encode the late third-word entry here
            if (l == 2 && a_late_entry) begin
                entry_i = booth_encode(sequence_read_data[7:0]);
                entry_q = booth_encode(sequence_read_data[15:8]);
            end

            b_product_i[l] <= dot_product(bin_i, entry_i, bin_q, entry_q);
            b_product_q[l] <= dot_product(bin_q, entry_i, bin_i, booth_negate(entry_q));
        end
    end

    // Stage C adds, rounds half up at bit 11 and saturates
    always_ff @(posedge data_clk) begin
        bin_index <= b_index;
        bin_tag <= b_tag;
        for (int l = 0; l < 3; l++) begin
            logic [49:0] product_i;
            logic [49:0] product_q;

            product_i = b_product_i[l];
            product_q = b_product_q[l];
            bin_lanes[24 * l +: 12] <= round_saturate(product_i[24:0] + product_i[49:25]);
            bin_lanes[24 * l + 12 +: 12] <= round_saturate(product_q[24:0] + product_q[49:25]);
        end
    end

endmodule
