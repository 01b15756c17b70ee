// IDFT radix-4 butterfly

module heron_radix4 (
    input  logic         clk,
    input  logic [103:0] in_lanes,
    output logic [103:0] out_lanes
);

    logic signed [14:0] in_real [4];
    logic signed [14:0] in_imag [4];
    logic signed [14:0] sum_real [4];
    logic signed [14:0] sum_imag [4];

    // Unpack and widen the four inputs
    always_comb begin
        for (int n = 0; n < 4; n++) begin
            in_real[n] = 15'($signed(in_lanes[26 * n +: 13]));
            in_imag[n] = 15'($signed(in_lanes[26 * n + 13 +: 13]));
        end
    end

    // Inverse butterfly, rounding constant folded in
    assign sum_real[0] = in_real[0] + in_real[1] + in_real[2] + in_real[3] + 15'sd2;
    assign sum_imag[0] = in_imag[0] + in_imag[1] + in_imag[2] + in_imag[3] + 15'sd2;
    assign sum_real[1] = in_real[0] - in_imag[1] - in_real[2] + in_imag[3] + 15'sd2;
    assign sum_imag[1] = in_imag[0] + in_real[1] - in_imag[2] - in_real[3] + 15'sd2;
    assign sum_real[2] = in_real[0] - in_real[1] + in_real[2] - in_real[3] + 15'sd2;
    assign sum_imag[2] = in_imag[0] - in_imag[1] + in_imag[2] - in_imag[3] + 15'sd2;
    assign sum_real[3] = in_real[0] + in_imag[1] - in_real[2] - in_imag[3] + 15'sd2;
    assign sum_imag[3] = in_imag[0] - in_real[1] - in_imag[2] + in_real[3] + 15'sd2;

    // Divide by 4 and register
    always_ff @(posedge clk) begin
        for (int k = 0; k < 4; k++) begin
            out_lanes[26 * k +: 13] <= sum_real[k][14:2];
            out_lanes[26 * k + 13 +: 13] <= sum_imag[k][14:2];
        end
    end

endmodule
