// Window quantizer

module heron_quantizer (
    input  logic         clk,
    input  logic         reset,

    input  logic         window_valid,
    input  logic [2:0]   window_user,
    input  logic [13:0]  window_tag,
    input  logic [103:0] window_taps,

    output logic         word_valid,
    output logic [2:0]   word_user,
    output logic [13:0]  word_tag,
    output logic [63:0]  word_data
);

    // Components in word order: I and Q of tap 0, then tap 1, and so on
    logic signed [12:0] component [8];

    always_comb begin
        for (int k = 0; k < 8; k++) begin
            component[k] = window_taps[13*k +: 13];
        end
    end

    // Check which exponents keep every component in range
    logic [7:0] exponent_fits;

    always_comb begin
        for (int e = 0; e < 8; e++) begin
            exponent_fits[e] = 1'b1;
            for (int k = 0; k < 8; k++) begin
                if (e < 6) begin
                    if ((component[k] >>> (e + 6)) != 13'sd0 && (component[k] >>> (e + 6)) != -13'sd1) begin
                        exponent_fits[e] = 1'b0;
                    end
                end
            end
        end
    end

    // Pick the smallest exponent that fits
    logic [2:0] exponent;

    always_comb begin
        exponent = 3'd7;
        for (int e = 6; e >= 0; e--) begin
            if (exponent_fits[e]) begin
                exponent = 3'(e);
            end
        end
    end

    // Stage 1: exponent
    logic               stage1_valid;
    logic [2:0]         stage1_user;
    logic [13:0]        stage1_tag;
    logic [2:0]         stage1_exponent;
    logic signed [12:0] stage1_component [8];

    always_ff @(posedge clk) begin
        stage1_valid <= window_valid;
        stage1_user <= window_user;
        stage1_tag <= window_tag;
        stage1_exponent <= exponent;
        for (int k = 0; k < 8; k++) begin
            stage1_component[k] <= component[k];
        end
        if (reset) begin
            stage1_valid <= 1'b0;
        end
    end

    // Shift each component to keep one extra bit below the mantissa.
    // The component is doubled first, so exponent 0 rounds back to the component itself.
    logic [15:0]       doubled [8];
    logic signed [7:0] shifted [8];

    always_comb begin
        for (int k = 0; k < 8; k++) begin
            doubled[k] = {{2{stage1_component[k][12]}}, stage1_component[k], 1'b0};
            shifted[k] = doubled[k][{1'b0, stage1_exponent} +: 8];
        end
    end

    // Stage 2: shifted components
    logic              stage2_valid;
    logic [2:0]        stage2_user;
    logic [13:0]       stage2_tag;
    logic [2:0]        stage2_exponent;
    logic signed [7:0] stage2_shifted [8];

    always_ff @(posedge clk) begin
        stage2_valid <= stage1_valid;
        stage2_user <= stage1_user;
        stage2_tag <= stage1_tag;
        stage2_exponent <= stage1_exponent;
        for (int k = 0; k < 8; k++) begin
            stage2_shifted[k] <= shifted[k];
        end
        if (reset) begin
            stage2_valid <= 1'b0;
        end
    end

    // Round half up and saturate the carry from 63 to 64
    logic [6:0] mantissa [8];

    always_comb begin
        for (int k = 0; k < 8; k++) begin
            if (stage2_shifted[k] == 8'sd127) begin
                mantissa[k] = 7'd63;
            end else begin
                mantissa[k] = 7'((stage2_shifted[k] + 8'sd1) >>> 1);
            end
        end
    end

    // Pack the window word
    logic [63:0] packed_word;

    always_comb begin
        packed_word = '0;
        for (int k = 0; k < 8; k++) begin
            packed_word[7*k +: 7] = mantissa[k];
        end
        packed_word[59:56] = {1'b0, stage2_exponent};
    end

    // Stage 3: window word
    always_ff @(posedge clk) begin
        word_valid <= stage2_valid;
        word_user <= stage2_user;
        word_tag <= stage2_tag;
        word_data <= packed_word;
        if (reset) begin
            word_valid <= 1'b0;
        end
    end

endmodule
