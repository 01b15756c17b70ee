// IDFT delay commutator

module heron_commutator #(
    parameter int DELAY = 4,
    parameter int LEAD = 0
) (
    input  logic         clk,
    input  logic         enable,
    input  logic         scan_en,
    input  logic [15:0]  select,
    input  logic [103:0] in_lanes,
    output logic [103:0] out_lanes
);

    logic        line_clk;
    logic [25:0] switch_in [4];
    logic [25:0] switch_out [4];

    heron_clock_gate u_line_gate (
        .clk       (clk),
        .enable    (enable),
        .scan_en   (scan_en),
        .gated_clk (line_clk)
    );

    // Delay input lane i by i blocks ahead of the switch. Lanes 1 to 3 arrive
    // LEAD cycles late, because their twiddle multiplier takes that share.
    assign switch_in[0] = in_lanes[25:0];

    for (genvar i = 1; i < 4; i++) begin : g_early
        localparam int LENGTH = i * DELAY - LEAD;

        if (LENGTH == 0) begin : g_direct
            assign switch_in[i] = in_lanes[26 * i +: 26];
        end else begin : g_line
            logic [25:0] line [LENGTH];

            always_ff @(posedge line_clk) begin
                line[0] <= in_lanes[26 * i +: 26];
                for (int k = 1; k < LENGTH; k++) begin
                    line[k] <= line[k - 1];
                end
            end

            assign switch_in[i] = line[LENGTH - 1];
        end
    end

    // Route input lane i to output lane j where select[4j + i] is set
    always_comb begin
        for (int j = 0; j < 4; j++) begin
            switch_out[j] = '0;
            for (int i = 0; i < 4; i++) begin
                switch_out[j] = switch_out[j] | ({26{select[4 * j + i]}} & switch_in[i]);
            end
        end
    end

    // Delay output lane j by 3 - j blocks after the switch
    for (genvar j = 0; j < 3; j++) begin : g_late
        logic [25:0] line [(3 - j) * DELAY];

        always_ff @(posedge line_clk) begin
            line[0] <= switch_out[j];
            for (int k = 1; k < (3 - j) * DELAY; k++) begin
                line[k] <= line[k - 1];
            end
        end

        assign out_lanes[26 * j +: 26] = line[(3 - j) * DELAY - 1];
    end

    assign out_lanes[103:78] = switch_out[3];

endmodule
