// 64-point IDFT

module heron_idft (
    input  logic         clk,
    input  logic         reset,
    input  logic         scan_en,

    input  logic         in_valid,
    input  logic [3:0]   in_index,
    input  logic [13:0]  in_tag,
    input  logic [71:0]  in_lanes,

    output logic         out_valid,
    output logic [3:0]   out_index,
    output logic [13:0]  out_tag,
    output logic [103:0] out_lanes,
    output logic         busy
);

    // Pipeline positions, in cycles after the input
    localparam int MULTIPLY1 = 4;
    localparam int MULTIPLY2 = 3;
    localparam int STAGE1 = 1;
    localparam int SWITCH1 = STAGE1 + 1;
    localparam int STAGE2 = SWITCH1 + 12 + 1;
    localparam int SWITCH2 = STAGE2 + MULTIPLY2;
    localparam int STAGE3 = SWITCH2 + 3 + 1;
    localparam int DEPTH = STAGE3;
    localparam int TAG_MIDDLE = 11;

    logic [DEPTH:0] valid_pipe;
    logic [DEPTH:1] valid_delay;
    logic [3:0]   index_pipe [0:DEPTH];
    logic [3:0]   index_delay [1:DEPTH];
    logic [13:0]  tag_early;
    logic [13:0]  tag_middle;
    logic         line_enable;

    logic [103:0] stage1_out;
    logic [77:0]  rotate1_out;
    logic [15:0]  select1_next;
    logic [77:0]  commutator1_out;
    logic [25:0]  commutator1_last;
    logic [103:0] stage2_out;
    logic [25:0]  rotate2_first;
    logic [77:0]  rotate2_out;
    logic [15:0]  select2_next;
    logic [77:0]  commutator2_out;
    logic [25:0]  commutator2_last;

    // Valid and index pipeline, position 0 being the input
    assign valid_pipe = {valid_delay, in_valid};
    assign index_pipe[0] = in_index;

    for (genvar p = 1; p <= DEPTH; p++) begin : g_index
        assign index_pipe[p] = index_delay[p];
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            valid_delay <= '0;
        end else begin
            valid_delay <= valid_pipe[DEPTH - 1:0];
        end
    end

    always_ff @(posedge clk) begin
        for (int p = 1; p <= DEPTH; p++) begin
            index_delay[p] <= index_pipe[p - 1];
        end
    end

    // Carry the frame tag in three hops, each taken at index 0. A frame stays
    // under 16 cycles in each hop, so the next frame never overwrites it early.
    always_ff @(posedge clk) begin
        if (in_valid && in_index == 4'd0) begin
            tag_early <= in_tag;
        end
        if (valid_pipe[TAG_MIDDLE] && index_pipe[TAG_MIDDLE] == 4'd0) begin
            tag_middle <= tag_early;
        end
        if (valid_pipe[DEPTH - 1] && index_pipe[DEPTH - 1] == 4'd0) begin
            out_tag <= tag_middle;
        end
    end

    // Busy and delay-line gate
    always_comb begin
        busy = 1'b0;
        for (int p = 1; p <= DEPTH; p++) begin
            busy = busy | valid_pipe[p];
        end
    end

    assign line_enable = in_valid | busy | reset;

    // Stage 1 butterfly over bins t, t+16, t+32 and the zero lane
    heron_radix4 #(
        .INPUTS (3)
    ) u_stage1 (
        .clk       (clk),
        .in_lanes  ({
            {in_lanes[71], in_lanes[71:60]}, {in_lanes[59], in_lanes[59:48]},
            {in_lanes[47], in_lanes[47:36]}, {in_lanes[35], in_lanes[35:24]},
            {in_lanes[23], in_lanes[23:12]}, {in_lanes[11], in_lanes[11:0]}
        }),
        .in_last   (26'd0),
        .out_lanes (stage1_out)
    );

    // Stage 1 twiddles W64^(t k2). Lane 0 is always unity and enters the
    // commutator one cycle ahead of its reference, while the multipliers of
    // lanes 1 to 3 use up the first MULTIPLY1 - 1 cycles of their delay lines.
    for (genvar k = 1; k < 4; k++) begin : g_rotate1
        heron_twiddle_multiply #(
            .STRIDE (k),
            .STAGES (MULTIPLY1)
        ) u_multiply (
            .clk         (clk),
            .lookup_step (in_index),
            .in_sample   (stage1_out[26 * k +: 26]),
            .out_sample  (rotate1_out[26 * (k - 1) +: 26])
        );
    end

    // Commutator 1 switch for the next cycle, lane i carries block index[3:2]
    // to output lane j. The setting is registered two cycles ahead of its use.
    always_ff @(posedge clk) begin
        for (int j = 0; j < 4; j++) begin
            for (int i = 0; i < 4; i++) begin
                select1_next[4 * j + i] <= valid_pipe[SWITCH1 - 2 + 4 * i] && index_pipe[SWITCH1 - 2 + 4 * i][3:2] == 2'(j);
            end
        end
    end

    heron_commutator #(
        .DELAY (4),
        .LEAD  (MULTIPLY1 - 1)
    ) u_commutator1 (
        .clk         (clk),
        .enable      (line_enable),
        .scan_en     (scan_en),
        .select_next (select1_next),
        .in_first    (stage1_out[25:0]),
        .in_rest     (rotate1_out),
        .out_lanes   (commutator1_out),
        .out_last    (commutator1_last)
    );

    // Stage 2 butterfly
    heron_radix4 #(
        .INPUTS (4)
    ) u_stage2 (
        .clk       (clk),
        .in_lanes  (commutator1_out),
        .in_last   (commutator1_last),
        .out_lanes (stage2_out)
    );

    // Stage 2 twiddles W16^(m1 k3), lane 0 always unity and one cycle ahead
    logic [25:0] rotate2_bypass [MULTIPLY2 - 1];

    always_ff @(posedge clk) begin
        rotate2_bypass[0] <= stage2_out[25:0];
        for (int k = 1; k < MULTIPLY2 - 1; k++) begin
            rotate2_bypass[k] <= rotate2_bypass[k - 1];
        end
    end

    assign rotate2_first = rotate2_bypass[MULTIPLY2 - 2];

    for (genvar k = 1; k < 4; k++) begin : g_rotate2
        heron_twiddle_multiply #(
            .STRIDE (4 * k),
            .STAGES (MULTIPLY2)
        ) u_multiply (
            .clk         (clk),
            .lookup_step ({2'b00, index_pipe[STAGE2 - 1][1:0]}),
            .in_sample   (stage2_out[26 * k +: 26]),
            .out_sample  (rotate2_out[26 * (k - 1) +: 26])
        );
    end

    // Commutator 2 switch for the next cycle, lane i carries index[1:0] to output lane j
    always_ff @(posedge clk) begin
        for (int j = 0; j < 4; j++) begin
            for (int i = 0; i < 4; i++) begin
                select2_next[4 * j + i] <= valid_pipe[SWITCH2 - 2 + i] && index_pipe[SWITCH2 - 2 + i][1:0] == 2'(j);
            end
        end
    end

    heron_commutator #(
        .DELAY (1),
        .LEAD  (0)
    ) u_commutator2 (
        .clk         (clk),
        .enable      (line_enable),
        .scan_en     (scan_en),
        .select_next (select2_next),
        .in_first    (rotate2_first),
        .in_rest     (rotate2_out),
        .out_lanes   (commutator2_out),
        .out_last    (commutator2_last)
    );

    // Stage 3 butterfly into the output register
    heron_radix4 #(
        .INPUTS (4)
    ) u_stage3 (
        .clk       (clk),
        .in_lanes  (commutator2_out),
        .in_last   (commutator2_last),
        .out_lanes (out_lanes)
    );

    assign out_valid = valid_pipe[STAGE3];
    assign out_index = index_pipe[STAGE3];

endmodule
