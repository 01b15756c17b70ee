// IDFT delay commutator

module heron_commutator #(
    parameter int DELAY = 4,
    parameter int LEAD = 0
) (
    input  logic         clk,
    input  logic         enable,
    input  logic         scan_en,
    input  logic [15:0]  select_next,
    input  logic [25:0]  in_first,
    input  logic [77:0]  in_rest,
    output logic [77:0]  out_lanes,
    output logic [25:0]  out_last
);

    logic        line_clk;
    logic [15:0] select;
    logic [25:0] first;
    logic [25:0] switch_in [4];
    logic [25:0] switch_ahead [4];

    heron_clock_gate u_line_gate (
        .clk       (clk),
        .enable    (enable),
        .scan_en   (scan_en),
        .gated_clk (line_clk)
    );

    // Hold the switch setting and lane 0 for one cycle
    always_ff @(posedge clk) begin
        select <= select_next;
    end

    always_ff @(posedge line_clk) begin
        first <= in_first;
    end

    // Delay input lane i by i blocks ahead of the switch. Lanes 1 to 3 arrive
    // LEAD cycles late, and every line keeps at least one register so that the
    // next cycle's switch input is also a register.
    assign switch_in[0] = first;
    assign switch_ahead[0] = in_first;

    for (genvar i = 1; i < 4; i++) begin : g_early
        localparam int LENGTH = i * DELAY - LEAD;
        logic [25:0] line [LENGTH];

        always_ff @(posedge line_clk) begin
            line[0] <= in_rest[26 * (i - 1) +: 26];
            for (int k = 1; k < LENGTH; k++) begin
                line[k] <= line[k - 1];
            end
        end

        assign switch_in[i] = line[LENGTH - 1];

        if (LENGTH == 1) begin : g_short
            assign switch_ahead[i] = in_rest[26 * (i - 1) +: 26];
        end else begin : g_long
            assign switch_ahead[i] = line[LENGTH - 2];
        end
    end

    // Output lane j leaves its switch LAG cycles before it is due. Lanes 0 to 2
    // are due one cycle ahead of lane 3, for the butterfly's first adds. A lane
    // with no lag is switched a cycle early from the next switch inputs, so that
    // every switch output is registered.
    for (genvar j = 0; j < 4; j++) begin : g_late
        localparam int LAG = j < 3 ? (3 - j) * DELAY - 1 : 0;
        localparam int LENGTH = LAG == 0 ? 1 : LAG;
        logic [25:0] switch_out;
        logic [25:0] line [LENGTH];

        always_comb begin
            switch_out = '0;
            for (int i = 0; i < 4; i++) begin
                if (LAG == 0) begin
                    switch_out = switch_out | ({26{select_next[4 * j + i]}} & switch_ahead[i]);
                end else begin
                    switch_out = switch_out | ({26{select[4 * j + i]}} & switch_in[i]);
                end
            end
        end

        always_ff @(posedge line_clk) begin
            line[0] <= switch_out;
            for (int k = 1; k < LENGTH; k++) begin
                line[k] <= line[k - 1];
            end
        end

        if (j < 3) begin : g_lane
            assign out_lanes[26 * j +: 26] = line[LENGTH - 1];
        end else begin : g_last
            assign out_last = line[0];
        end
    end

endmodule
