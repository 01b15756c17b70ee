// IDFT twiddle multiplier

module heron_twiddle_multiply #(
    parameter int STRIDE = 1,
    parameter int STAGES = 3
) (
    input  logic        clk,
    input  logic [3:0]  lookup_step,
    input  logic [25:0] in_sample,
    output logic [25:0] out_sample
);

    localparam int DIGITS = 5;
    localparam int ROWS = 2 * DIGITS + 1;
    localparam int WIDTH = 22;

    typedef logic [ROWS - 1:0][WIDTH - 1:0] row_set_t;

    logic signed [9:0]  cosine_next;
    logic signed [9:0]  sine_next;
    logic               unity_next;
    logic [DIGITS-1:0]  cosine_negate_next;
    logic [DIGITS-1:0]  cosine_once_next;
    logic [DIGITS-1:0]  cosine_twice_next;
    logic [DIGITS-1:0]  sine_negate_next;
    logic [DIGITS-1:0]  sine_once_next;
    logic [DIGITS-1:0]  sine_twice_next;
    logic [WIDTH - 1:0] real_fix_next;
    logic [WIDTH - 1:0] imag_fix_next;

    logic [DIGITS-1:0]  cosine_negate;
    logic [DIGITS-1:0]  cosine_once;
    logic [DIGITS-1:0]  cosine_twice;
    logic [DIGITS-1:0]  sine_negate;
    logic [DIGITS-1:0]  sine_once;
    logic [DIGITS-1:0]  sine_twice;
    logic [WIDTH - 1:0] real_fix;
    logic [WIDTH - 1:0] imag_fix;
    logic [STAGES-1:0]  unity_pipe;
    logic [25:0]        bypass_pipe [STAGES - 1];

    logic signed [12:0] real_in;
    logic signed [12:0] imag_in;
    row_set_t           real_rows;
    row_set_t           imag_rows;
    row_set_t           real_first;
    row_set_t           imag_first;
    row_set_t           real_second;
    row_set_t           imag_second;
    logic [WIDTH - 1:0] real_sum;
    logic [WIDTH - 1:0] imag_sum;

    // One level of 3:2 counters over the first count rows
    function automatic row_set_t compress(row_set_t rows, int count);
        row_set_t result;
        int kept;
        kept = 0;
        for (int r = 0; r < ROWS; r++) begin
            result[r] = '0;
        end
        for (int g = 0; g + 3 <= count; g += 3) begin
            result[kept] = rows[g] ^ rows[g + 1] ^ rows[g + 2];
            result[kept + 1] = ((rows[g] & rows[g + 1]) | (rows[g] & rows[g + 2]) | (rows[g + 1] & rows[g + 2])) << 1;
            kept += 2;
        end
        for (int r = count - count % 3; r < count; r++) begin
            result[kept] = rows[r];
            kept += 1;
        end
        return result;
    endfunction

    // Booth row for one digit, ones' complement when negated
    function automatic logic [WIDTH - 1:0] booth_row(logic signed [12:0] value, logic negate, logic once,
                                                     logic twice, int digit);
        logic signed [14:0] magnitude;
        magnitude = (once ? 15'(value) : 15'sd0) | (twice ? 15'(value) <<< 1 : 15'sd0);
        if (negate) begin
            magnitude = ~magnitude;
        end
        return WIDTH'(magnitude) << (2 * digit);
    endfunction

    // Twiddle for the next sample
    heron_twiddle_table #(
        .STRIDE (STRIDE)
    ) u_table (
        .step   (lookup_step),
        .cosine (cosine_next),
        .sine   (sine_next),
        .unity  (unity_next)
    );

    // Recode both factors into radix-4 Booth digits
    always_comb begin
        logic [10:0] cosine_padded;
        logic [10:0] sine_padded;
        cosine_padded = {cosine_next, 1'b0};
        sine_padded = {sine_next, 1'b0};
        for (int i = 0; i < DIGITS; i++) begin
            logic [2:0] cosine_bits;
            logic [2:0] sine_bits;
            cosine_bits = cosine_padded[2 * i +: 3];
            sine_bits = sine_padded[2 * i +: 3];
            cosine_negate_next[i] = cosine_bits[2] && cosine_bits[1:0] != 2'b11;
            cosine_once_next[i] = cosine_bits[1] ^ cosine_bits[0];
            cosine_twice_next[i] = cosine_bits == 3'b011 || cosine_bits == 3'b100;
            sine_negate_next[i] = sine_bits[2] && sine_bits[1:0] != 2'b11;
            sine_once_next[i] = sine_bits[1] ^ sine_bits[0];
            sine_twice_next[i] = sine_bits == 3'b011 || sine_bits == 3'b100;
        end
    end

    // Gather the +1 of every negated row and the rounding half into one row.
    // The real part subtracts the sine rows, so their negate flags are inverted.
    always_comb begin
        logic [WIDTH - 1:0] real_carries;
        logic [WIDTH - 1:0] imag_carries;
        real_carries = '0;
        imag_carries = '0;
        for (int i = 0; i < DIGITS; i++) begin
            real_carries[2 * i +: 2] = {cosine_negate_next[i] && !sine_negate_next[i],
                                        cosine_negate_next[i] ^ !sine_negate_next[i]};
            imag_carries[2 * i +: 2] = {sine_negate_next[i] && cosine_negate_next[i],
                                        sine_negate_next[i] ^ cosine_negate_next[i]};
        end
        real_fix_next = real_carries + WIDTH'(256);
        imag_fix_next = imag_carries + WIDTH'(256);
    end

    always_ff @(posedge clk) begin
        cosine_negate <= cosine_negate_next;
        cosine_once <= cosine_once_next;
        cosine_twice <= cosine_twice_next;
        sine_negate <= sine_negate_next;
        sine_once <= sine_once_next;
        sine_twice <= sine_twice_next;
        real_fix <= real_fix_next;
        imag_fix <= imag_fix_next;
    end

    // Carry the bypass flag and the unmultiplied sample beside the product
    always_ff @(posedge clk) begin
        unity_pipe <= {unity_pipe[STAGES-2:0], unity_next};
        bypass_pipe[0] <= in_sample;
        for (int k = 1; k < STAGES - 1; k++) begin
            bypass_pipe[k] <= bypass_pipe[k - 1];
        end
    end

    // Build the partial product rows
    assign real_in = in_sample[12:0];
    assign imag_in = in_sample[25:13];

    always_comb begin
        for (int i = 0; i < DIGITS; i++) begin
            real_rows[i] = booth_row(real_in, cosine_negate[i], cosine_once[i], cosine_twice[i], i);
            real_rows[DIGITS + i] = booth_row(imag_in, !sine_negate[i], sine_once[i], sine_twice[i], i);
            imag_rows[i] = booth_row(imag_in, cosine_negate[i], cosine_once[i], cosine_twice[i], i);
            imag_rows[DIGITS + i] = booth_row(real_in, sine_negate[i], sine_once[i], sine_twice[i], i);
        end
        real_rows[2 * DIGITS] = real_fix;
        imag_rows[2 * DIGITS] = imag_fix;
    end

    // Compress 11 rows to 4
    always_ff @(posedge clk) begin
        real_first <= compress(compress(compress(real_rows, 11), 8), 6);
        imag_first <= compress(compress(compress(imag_rows, 11), 8), 6);
    end

    // Compress 4 rows to 2
    always_ff @(posedge clk) begin
        real_second <= compress(compress(real_first, 4), 3);
        imag_second <= compress(compress(imag_first, 4), 3);
    end

    // Add the two rows, and keep bits 21 to 9 of the rounded product
    assign real_sum = real_second[0] + real_second[1];
    assign imag_sum = imag_second[0] + imag_second[1];

    if (STAGES == 3) begin : g_three

        // Select the product or the unmultiplied sample
        always_ff @(posedge clk) begin
            out_sample <= unity_pipe[2] ? bypass_pipe[1] : {imag_sum[21:9], real_sum[21:9]};
        end

    end else begin : g_four
        logic [25:0] product;

        always_ff @(posedge clk) begin
            product <= {imag_sum[21:9], real_sum[21:9]};
        end

        // Select the product or the unmultiplied sample
        always_ff @(posedge clk) begin
            out_sample <= unity_pipe[3] ? bypass_pipe[2] : product;
        end

    end

endmodule
