// IDFT radix-4 butterfly

module heron_radix4 #(
    parameter int INPUTS = 4
) (
    input  logic         clk,
    input  logic [77:0]  in_lanes,
    input  logic [25:0]  in_last,
    output logic [103:0] out_lanes
);

    logic signed [12:0] in_real [3];
    logic signed [12:0] in_imag [3];
    logic signed [12:0] last_real;
    logic signed [12:0] last_imag;
    logic [14:0]        partial_real [4];
    logic [14:0]        partial_imag [4];
    logic [14:0]        total_real [4];
    logic [14:0]        total_imag [4];

    // Sum of three rows and a constant in carry-save form, then one adder.
    // A minus flag takes the ones' complement and puts its +1 in the constant.
    function automatic logic [14:0] sum3(logic signed [12:0] a, logic signed [12:0] b, logic signed [12:0] c,
                                         logic b_minus, logic c_minus);
        logic [14:0] x;
        logic [14:0] y;
        logic [14:0] z;
        logic [14:0] constant;
        logic [14:0] partial;
        logic [14:0] carry;
        x = 15'(a);
        y = b_minus ? ~15'(b) : 15'(b);
        z = c_minus ? ~15'(c) : 15'(c);
        constant = 15'd2 + 15'(b_minus) + 15'(c_minus);
        partial = x ^ y ^ z;
        carry = ((x & y) | (x & z) | (y & z)) << 1;
        return (partial ^ carry ^ constant) + (((partial & carry) | (partial & constant) | (carry & constant)) << 1);
    endfunction

    // Unpack lanes 0 to 2
    always_comb begin
        for (int n = 0; n < 3; n++) begin
            in_real[n] = in_lanes[26 * n +: 13];
            in_imag[n] = in_lanes[26 * n + 13 +: 13];
        end
    end

    // Combine lanes 0 to 2 with the rounding constant
    assign partial_real[0] = sum3(in_real[0], in_real[1], in_real[2], 1'b0, 1'b0);
    assign partial_imag[0] = sum3(in_imag[0], in_imag[1], in_imag[2], 1'b0, 1'b0);
    assign partial_real[1] = sum3(in_real[0], in_imag[1], in_real[2], 1'b1, 1'b1);
    assign partial_imag[1] = sum3(in_imag[0], in_real[1], in_imag[2], 1'b0, 1'b1);
    assign partial_real[2] = sum3(in_real[0], in_real[1], in_real[2], 1'b1, 1'b0);
    assign partial_imag[2] = sum3(in_imag[0], in_imag[1], in_imag[2], 1'b1, 1'b0);
    assign partial_real[3] = sum3(in_real[0], in_imag[1], in_real[2], 1'b0, 1'b1);
    assign partial_imag[3] = sum3(in_imag[0], in_real[1], in_imag[2], 1'b1, 1'b1);

    if (INPUTS == 3) begin : g_three

        // Divide by 4 and register
        always_ff @(posedge clk) begin
            for (int k = 0; k < 4; k++) begin
                out_lanes[26 * k +: 13] <= partial_real[k][14:2];
                out_lanes[26 * k + 13 +: 13] <= partial_imag[k][14:2];
            end
        end

    end else begin : g_four

        // Register the partial sums while lane 3 arrives
        always_ff @(posedge clk) begin
            for (int k = 0; k < 4; k++) begin
                total_real[k] <= partial_real[k];
                total_imag[k] <= partial_imag[k];
            end
        end

        assign last_real = in_last[12:0];
        assign last_imag = in_last[25:13];

        // Add lane 3 turned by 1, -j, -1 and j, divide by 4 and register
        always_ff @(posedge clk) begin
            out_lanes[12:0] <= 13'((total_real[0] + 15'(last_real)) >> 2);
            out_lanes[25:13] <= 13'((total_imag[0] + 15'(last_imag)) >> 2);
            out_lanes[38:26] <= 13'((total_real[1] + 15'(last_imag)) >> 2);
            out_lanes[51:39] <= 13'((total_imag[1] - 15'(last_real)) >> 2);
            out_lanes[64:52] <= 13'((total_real[2] - 15'(last_real)) >> 2);
            out_lanes[77:65] <= 13'((total_imag[2] - 15'(last_imag)) >> 2);
            out_lanes[90:78] <= 13'((total_real[3] - 15'(last_imag)) >> 2);
            out_lanes[103:91] <= 13'((total_imag[3] + 15'(last_real)) >> 2);
        end

    end

endmodule
