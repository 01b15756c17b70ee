// IDFT twiddle multiplier

module heron_twiddle_multiply #(
    parameter int STRIDE = 1
) (
    input  logic        clk,
    input  logic [3:0]  lookup_step,
    input  logic [25:0] in_sample,
    output logic [25:0] out_sample
);

    logic signed [10:0] cosine_next;
    logic signed [10:0] sine_next;

    // Radix-4 Booth digits of the twiddle, each as negate, once and twice
    logic [5:0]  cosine_negate;
    logic [5:0]  cosine_once;
    logic [5:0]  cosine_twice;
    logic [5:0]  sine_negate;
    logic [5:0]  sine_once;
    logic [5:0]  sine_twice;
    logic [5:0]  cosine_negate_next;
    logic [5:0]  cosine_once_next;
    logic [5:0]  cosine_twice_next;
    logic [5:0]  sine_negate_next;
    logic [5:0]  sine_once_next;
    logic [5:0]  sine_twice_next;

    logic signed [12:0] real_in;
    logic signed [12:0] imag_in;
    logic signed [14:0] real_row [2][6];
    logic signed [14:0] imag_row [2][6];

    logic signed [16:0] real_digit [6];
    logic signed [16:0] imag_digit [6];
    logic signed [19:0] real_half [2];
    logic signed [19:0] imag_half [2];
    logic signed [16:0] real_digit_next [6];
    logic signed [16:0] imag_digit_next [6];
    logic signed [19:0] real_half_next [2];
    logic signed [19:0] imag_half_next [2];
    logic signed [23:0] real_sum;
    logic signed [23:0] imag_sum;

    // Three-operand sums through one carry-save step
    function automatic logic signed [16:0] add3_17(logic [16:0] a, logic [16:0] b, logic [16:0] c);
        return (a ^ b ^ c) + (((a & b) | (a & c) | (b & c)) << 1);
    endfunction

    function automatic logic signed [19:0] add3_20(logic [19:0] a, logic [19:0] b, logic [19:0] c);
        return (a ^ b ^ c) + (((a & b) | (a & c) | (b & c)) << 1);
    endfunction

    function automatic logic signed [23:0] add3_24(logic [23:0] a, logic [23:0] b, logic [23:0] c);
        return (a ^ b ^ c) + (((a & b) | (a & c) | (b & c)) << 1);
    endfunction

    // Twiddle for the next sample
    heron_twiddle_table #(
        .STRIDE (STRIDE)
    ) u_table (
        .step   (lookup_step),
        .cosine (cosine_next),
        .sine   (sine_next)
    );

    // Recode both factors ahead of the register
    always_comb begin
        logic [12:0] cosine_padded;
        logic [12:0] sine_padded;
        cosine_padded = {cosine_next[10], cosine_next, 1'b0};
        sine_padded = {sine_next[10], sine_next, 1'b0};
        for (int i = 0; i < 6; i++) begin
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

    always_ff @(posedge clk) begin
        cosine_negate <= cosine_negate_next;
        cosine_once <= cosine_once_next;
        cosine_twice <= cosine_twice_next;
        sine_negate <= sine_negate_next;
        sine_once <= sine_once_next;
        sine_twice <= sine_twice_next;
    end

    // Partial product rows in ones' complement, the +1 of a negated row goes in
    // as a separate carry. Row 0 of each pair multiplies by the cosine, row 1 by
    // the sine, and the real part negates the sine row to subtract it.
    assign real_in = in_sample[12:0];
    assign imag_in = in_sample[25:13];

    always_comb begin
        for (int i = 0; i < 6; i++) begin
            logic signed [14:0] real_once;
            logic signed [14:0] real_twice;
            logic signed [14:0] imag_once;
            logic signed [14:0] imag_twice;
            logic signed [14:0] real_by_cosine;
            logic signed [14:0] imag_by_sine;
            logic signed [14:0] real_by_sine;
            logic signed [14:0] imag_by_cosine;
            real_once = 15'(real_in);
            real_twice = 15'(real_in) <<< 1;
            imag_once = 15'(imag_in);
            imag_twice = 15'(imag_in) <<< 1;
            real_by_cosine = (cosine_once[i] ? real_once : 15'sd0) | (cosine_twice[i] ? real_twice : 15'sd0);
            imag_by_sine = (sine_once[i] ? imag_once : 15'sd0) | (sine_twice[i] ? imag_twice : 15'sd0);
            real_by_sine = (sine_once[i] ? real_once : 15'sd0) | (sine_twice[i] ? real_twice : 15'sd0);
            imag_by_cosine = (cosine_once[i] ? imag_once : 15'sd0) | (cosine_twice[i] ? imag_twice : 15'sd0);
            real_row[0][i] = cosine_negate[i] ? ~real_by_cosine : real_by_cosine;
            real_row[1][i] = sine_negate[i] ? imag_by_sine : ~imag_by_sine;
            imag_row[0][i] = sine_negate[i] ? ~real_by_sine : real_by_sine;
            imag_row[1][i] = cosine_negate[i] ? ~imag_by_cosine : imag_by_cosine;
        end
    end

    // Add the cosine and sine rows of each digit position, with both carries
    // in a third row. Each multi-operand sum is reduced by hand with a 3:2
    // carry-save step so that synthesis builds a single fast adder per sum.
    always_comb begin
        for (int i = 0; i < 6; i++) begin
            real_digit_next[i] = add3_17(17'(real_row[0][i]), 17'(real_row[1][i]),
                                         17'({cosine_negate[i] && !sine_negate[i], cosine_negate[i] ^ !sine_negate[i]}));
            imag_digit_next[i] = add3_17(17'(imag_row[0][i]), 17'(imag_row[1][i]),
                                         17'({sine_negate[i] && cosine_negate[i], sine_negate[i] ^ cosine_negate[i]}));
        end
    end

    always_ff @(posedge clk) begin
        real_digit <= real_digit_next;
        imag_digit <= imag_digit_next;
    end

    // Add the low three and the high three digit positions
    always_comb begin
        for (int h = 0; h < 2; h++) begin
            real_half_next[h] = add3_20(20'(real_digit[3 * h]), 20'(real_digit[3 * h + 1]) <<< 2,
                                        20'(real_digit[3 * h + 2]) <<< 4);
            imag_half_next[h] = add3_20(20'(imag_digit[3 * h]), 20'(imag_digit[3 * h + 1]) <<< 2,
                                        20'(imag_digit[3 * h + 2]) <<< 4);
        end
    end

    always_ff @(posedge clk) begin
        real_half <= real_half_next;
        imag_half <= imag_half_next;
    end

    // Combine, round half up and drop 9 bits
    assign real_sum = add3_24(24'(real_half[0]), 24'(real_half[1]) <<< 6, 24'sd256);
    assign imag_sum = add3_24(24'(imag_half[0]), 24'(imag_half[1]) <<< 6, 24'sd256);

    always_ff @(posedge clk) begin
        out_sample <= {imag_sum[21:9], real_sum[21:9]};
    end

endmodule
