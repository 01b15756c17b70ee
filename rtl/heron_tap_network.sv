// Tap network

module heron_tap_network (
    input  logic         clk,
    input  logic         reset,
    input  logic         scan_en,

    input  logic         tap_valid,
    input  logic [3:0]   tap_index,
    input  logic [13:0]  tap_tag,
    input  logic [103:0] tap_lanes,

    input  logic [47:0]  windows,

    output logic         window_valid,
    output logic [2:0]   window_user,
    output logic [13:0]  window_tag,
    output logic [103:0] window_taps,
    output logic         busy
);

    logic        write_bank;
    logic        frame_done;
    logic        filling;
    logic        bank_clk [2];

    // Tap storage, a 16-deep shift register per lane and bank. After a frame,
    // stage k of lane l holds the tap of frame cycle 15 - k.
    logic [1:0][3:0][15:0][25:0] bank;

    logic        select_valid;
    logic [2:0]  select_user;
    logic        select_bank;
    logic [3:0][31:0] class_select;
    logic [1:0]  select_offset;
    logic [13:0] read_tag;

    logic        next_valid;
    logic [2:0]  next_user;
    logic        next_bank;
    logic [1:0]  next_offset;
    logic [3:0][31:0] class_select_next;

    logic        gather_valid;
    logic [2:0]  gather_user;
    logic [1:0]  gather_offset;
    logic [3:0][25:0] gather_next;
    logic [3:0][25:0] gather_class;
    logic [3:0][31:0][25:0] candidate;

    // Frame boundary and bank toggle
    assign frame_done = tap_valid && tap_index == 4'd15;

    always_ff @(posedge clk) begin
        if (reset) begin
            write_bank <= 1'b0;
            filling <= 1'b0;
        end else begin
            if (frame_done) begin
                write_bank <= !write_bank;
            end
            filling <= tap_valid && !frame_done;
        end
    end

    // Bank write, gated per bank
    for (genvar b = 0; b < 2; b++) begin : g_bank
        heron_clock_gate u_bank_gate (
            .clk       (clk),
            .enable    ((tap_valid && write_bank == 1'(b)) || reset),
            .scan_en   (scan_en),
            .gated_clk (bank_clk[b])
        );

        // Keep each bank in registers of its own, so that synthesis makes no memory of the two
        logic [3:0][15:0][25:0] taps;

        for (genvar l = 0; l < 4; l++) begin : g_lane
            always_ff @(posedge bank_clk[b]) begin
                taps[l] <= {taps[l][14:0], tap_lanes[26 * l +: 26]};
            end
        end

        assign bank[b] = taps;
    end

    // Next window to read, user 0 right after the frame's last cycle
    assign next_valid = frame_done || (select_valid && select_user != 3'd7);
    assign next_user = frame_done ? 3'd0 : select_user + 3'd1;
    assign next_bank = frame_done ? write_bank : select_bank;
    assign next_offset = frame_done ? windows[1:0] : windows[6 * (select_user + 3'd1) +: 2];

    // Tap w + i has class (w + i) mod 4 and lies in row w/4, or in the next row
    // for the classes below w mod 4. Both candidates are decoded ahead and the
    // frame's last cycle picks one at the end, to keep the index compare off
    // the decode path.
    always_comb begin
        logic [5:0] first_window;
        logic [5:0] later_window;
        first_window = windows[5:0];
        later_window = windows[6 * (select_user + 3'd1) +: 6];
        for (int q = 0; q < 4; q++) begin
            logic [31:0] first_select;
            logic [31:0] later_select;
            first_select = 32'd1 << {write_bank, first_window[5:2] + 4'(q < first_window[1:0])};
            later_select = 32'd1 << {select_bank, later_window[5:2] + 4'(q < later_window[1:0])};
            class_select_next[q] = frame_done ? first_select : later_select;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            select_valid <= 1'b0;
        end else begin
            select_valid <= next_valid;
        end
        select_user <= next_user;
        select_bank <= next_bank;
        select_offset <= next_offset;
        for (int q = 0; q < 4; q++) begin
            class_select[q] <= class_select_next[q];
        end
        if (frame_done) begin
            read_tag <= tap_tag;
        end
    end

    // Candidates for each class, bank-major, row r from lane r/4 at frame cycle 4q + r mod 4
    for (genvar q = 0; q < 4; q++) begin : g_class
        for (genvar b = 0; b < 2; b++) begin : g_bank
            for (genvar r = 0; r < 16; r++) begin : g_row
                assign candidate[q][16 * b + r] = bank[b][r / 4][15 - (4 * q + r % 4)];
            end
        end

        // First mux stage, one tap per class out of both banks
        always_comb begin
            gather_next[q] = '0;
            for (int c = 0; c < 32; c++) begin
                gather_next[q] = gather_next[q] | ({26{class_select[q][c]}} & candidate[q][c]);
            end
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            gather_valid <= 1'b0;
        end else begin
            gather_valid <= select_valid;
        end
        gather_user <= select_user;
        gather_offset <= select_offset;
        gather_class <= gather_next;
    end

    // Second mux stage, rotate the classes into window order
    always_ff @(posedge clk) begin
        if (reset) begin
            window_valid <= 1'b0;
        end else begin
            window_valid <= gather_valid;
        end
        window_user <= gather_user;
        window_tag <= read_tag;
        for (int i = 0; i < 4; i++) begin
            window_taps[26 * i +: 26] <= gather_class[2'(gather_offset + 2'(i))];
        end
    end

    assign busy = filling || select_valid || gather_valid || window_valid;

endmodule
