// Tap buffer

module heron_tap_buffer (
    input  logic         clk,
    input  logic         reset,
    input  logic         scan_en,

    input  logic         word_valid,
    input  logic [2:0]   word_user,
    input  logic [13:0]  word_tag,
    input  logic [63:0]  word_data,

    input  logic [7:0]   user_enable,
    output logic [1:0]   tap_bank_empty,
    output logic         slot_written,

    output logic [63:0]  m_axis_tdata,
    output logic         m_axis_tvalid,
    input  logic         m_axis_tready,
    output logic         m_axis_tlast,
    output logic         m_axis_tuser
);

    localparam int FIFO_DEPTH = 4;

    // Lowest set bit of a user mask
    function automatic logic [2:0] lowest_user(input logic [7:0] mask);
        lowest_user = 3'd0;
        for (int u = 7; u >= 0; u--) begin
            if (mask[u]) begin
                lowest_user = 3'(u);
            end
        end
    endfunction

    // Highest set bit of a user mask
    function automatic logic [2:0] highest_user(input logic [7:0] mask);
        highest_user = 3'd0;
        for (int u = 0; u < 8; u++) begin
            if (mask[u]) begin
                highest_user = 3'(u);
            end
        end
    endfunction

    // Decode the incoming word
    logic       word_bank;
    logic [5:0] word_antenna;
    logic       word_starts_bank;
    logic       word_ends_bank;

    assign word_bank = word_tag[13];
    assign word_antenna = word_tag[5:0];
    assign word_starts_bank = word_valid && word_user == 3'd0 && word_antenna == 6'd0;
    assign word_ends_bank = word_valid && word_user == 3'd7 && word_antenna == 6'd63;

    // Write register
    logic        write_clk;
    logic        write_valid;
    logic        write_ends_bank;
    logic        write_bank;
    logic        write_macro;
    logic [7:0]  write_address;
    logic [63:0] write_data;

    heron_clock_gate u_write_gate (
        .clk       (clk),
        .enable    (word_valid || reset),
        .scan_en   (scan_en),
        .gated_clk (write_clk)
    );

    always_ff @(posedge write_clk) begin
        write_bank <= word_bank;
        write_macro <= word_user[2];
        write_address <= {word_user[1:0], word_antenna};
        write_data <= word_data;
    end

    always_ff @(posedge clk) begin
        write_valid <= word_valid;
        write_ends_bank <= word_ends_bank;
        slot_written <= word_valid && word_user == 3'd7;
        if (reset) begin
            write_valid <= 1'b0;
            write_ends_bank <= 1'b0;
            slot_written <= 1'b0;
        end
    end

    // Bank state
    logic [1:0] bank_filling;
    logic [1:0] bank_queued;
    logic [1:0] bank_unsent;
    logic [1:0] bank_first;
    logic [7:0] bank_mask [2];
    logic [1:0] bank_has_users;
    logic [2:0] bank_first_user [2];
    logic [2:0] bank_last_user [2];

    always_comb begin
        for (int b = 0; b < 2; b++) begin
            bank_has_users[b] = |bank_mask[b];
            bank_first_user[b] = lowest_user(bank_mask[b]);
            bank_last_user[b] = highest_user(bank_mask[b]);
        end
    end

    // A bank completes at the SRAM write of user 7, antenna 63
    logic       bank_complete;
    logic       bank_complete_streams;
    logic [1:0] bank_pending;

    assign bank_complete = write_ends_bank && bank_filling[write_bank];
    assign bank_complete_streams = bank_complete && bank_has_users[write_bank];

    always_comb begin
        bank_pending = bank_queued;
        if (bank_complete_streams) begin
            bank_pending[write_bank] = 1'b1;
        end
    end

    assign tap_bank_empty = ~bank_filling & ~bank_unsent;

    // Read sequencing
    logic       reading;
    logic       read_bank;
    logic [2:0] read_user;
    logic [5:0] read_antenna;
    logic       read_first;
    logic       read_space;
    logic       read_issue;
    logic       read_last;
    logic [7:0] read_users_after;
    logic [2:0] read_next_user;
    logic       reader_free;
    logic       start;
    logic       start_bank;

    logic                  flight1_valid;
    logic                  flight2_valid;
    logic [FIFO_DEPTH-1:0] fifo_valid;
    logic                  fifo_push;
    logic                  fifo_pop;
    logic [63:0]           fifo_data [FIFO_DEPTH];
    logic                  fifo_bank [FIFO_DEPTH];
    logic                  fifo_last [FIFO_DEPTH];
    logic                  fifo_user [FIFO_DEPTH];

    // Issue only while the FIFO has room for every read in flight
    assign read_space = 3'(fifo_valid[0]) + 3'(fifo_valid[1]) + 3'(fifo_valid[2]) + 3'(fifo_valid[3])
                      + 3'(flight1_valid) + 3'(flight2_valid) < 3'(FIFO_DEPTH);
    assign read_issue = reading && read_space;
    assign read_last = read_user == bank_last_user[read_bank] && read_antenna == 6'd63;
    assign read_users_after = bank_mask[read_bank] & ~((8'd2 << read_user) - 8'd1);
    assign read_next_user = lowest_user(read_users_after);
    assign reader_free = !reading || (read_issue && read_last);

    // A bank already queued is older than one completing in the same cycle
    always_comb begin
        if (bank_queued[0]) begin
            start_bank = 1'b0;
        end else if (bank_queued[1]) begin
            start_bank = 1'b1;
        end else begin
            start_bank = write_bank;
        end
    end

    assign start = reader_free && |bank_pending;

    always_ff @(posedge clk) begin
        if (word_starts_bank) begin
            bank_mask[word_bank] <= user_enable;
            bank_first[word_bank] <= word_tag[12];
        end
    end

    always_ff @(posedge clk) begin
        if (bank_complete) begin
            bank_filling[write_bank] <= 1'b0;
        end
        if (bank_complete_streams) begin
            bank_unsent[write_bank] <= 1'b1;
        end
        if (word_starts_bank) begin
            bank_filling[word_bank] <= 1'b1;
        end
        if (fifo_pop && fifo_last[0]) begin
            bank_unsent[fifo_bank[0]] <= 1'b0;
        end
        bank_queued <= bank_pending;
        if (start) begin
            bank_queued[start_bank] <= 1'b0;
        end

        if (read_issue) begin
            read_first <= 1'b0;
            read_antenna <= read_antenna + 6'd1;
            if (read_antenna == 6'd63) begin
                read_user <= read_next_user;
            end
        end
        if (reader_free) begin
            reading <= start;
        end
        if (start) begin
            read_bank <= start_bank;
            read_user <= bank_first_user[start_bank];
            read_antenna <= 6'd0;
            read_first <= 1'b1;
        end

        if (reset) begin
            bank_filling <= '0;
            bank_unsent <= '0;
            bank_queued <= '0;
            reading <= 1'b0;
        end
    end

    // SRAM ports
    // A write and a read never meet on one macro, because a bank is refilled only after it has been streamed out.
    logic [7:0]  read_address;
    logic [1:0]  read_macro;
    logic [1:0]  write_select;
    logic [63:0] macro_read_data [4];

    assign read_address = {read_user[1:0], read_antenna};
    assign read_macro = {read_bank, read_user[2]};
    assign write_select = {write_bank, write_macro};

    for (genvar i = 0; i < 4; i++) begin : g_macro
        logic macro_write;
        logic macro_read;

        assign macro_write = write_valid && write_select == 2'(i);
        assign macro_read = read_issue && read_macro == 2'(i);

        heron_sram_256x64 u_sram (
            .clk        (clk),
            .enable     (macro_write || macro_read),
            .write      (macro_write),
            .address    (macro_write ? write_address : read_address),
            .write_data (write_data),
            .read_data  (macro_read_data[i])
        );
    end

    // Reads in flight to the wrapper's read register
    logic [1:0] flight1_macro;
    logic       flight1_bank;
    logic       flight1_last;
    logic       flight1_user;
    logic [1:0] flight2_macro;
    logic       flight2_bank;
    logic       flight2_last;
    logic       flight2_user;

    always_ff @(posedge clk) begin
        flight1_valid <= read_issue;
        flight1_macro <= read_macro;
        flight1_bank <= read_bank;
        flight1_last <= read_last;
        flight1_user <= read_first && bank_first[read_bank];
        flight2_valid <= flight1_valid;
        flight2_macro <= flight1_macro;
        flight2_bank <= flight1_bank;
        flight2_last <= flight1_last;
        flight2_user <= flight1_user;
        if (reset) begin
            flight1_valid <= 1'b0;
            flight2_valid <= 1'b0;
        end
    end

    // Output FIFO, with entry 0 on the stream ports
    logic fifo_clk;

    assign fifo_push = flight2_valid;
    assign fifo_pop = fifo_valid[0] && m_axis_tready;

    heron_clock_gate u_fifo_gate (
        .clk       (clk),
        .enable    (fifo_push || fifo_pop || reset),
        .scan_en   (scan_en),
        .gated_clk (fifo_clk)
    );

    // Shift down on a pop, then land a pushed word in the first free entry
    logic [FIFO_DEPTH-1:0] kept_valid;
    logic [FIFO_DEPTH-1:0] landing;

    always_comb begin
        for (int i = 0; i < FIFO_DEPTH; i++) begin
            if (fifo_pop) begin
                kept_valid[i] = i < FIFO_DEPTH - 1 ? fifo_valid[(i + 1) % FIFO_DEPTH] : 1'b0;
            end else begin
                kept_valid[i] = fifo_valid[i];
            end
        end
        for (int i = 0; i < FIFO_DEPTH; i++) begin
            landing[i] = fifo_push && !kept_valid[i] && (i == 0 || kept_valid[(i + FIFO_DEPTH - 1) % FIFO_DEPTH]);
        end
    end

    always_ff @(posedge fifo_clk) begin
        for (int i = 0; i < FIFO_DEPTH; i++) begin
            if (landing[i]) begin
                fifo_data[i] <= macro_read_data[flight2_macro];
                fifo_bank[i] <= flight2_bank;
                fifo_last[i] <= flight2_last;
                fifo_user[i] <= flight2_user;
            end else if (fifo_pop && i < FIFO_DEPTH - 1) begin
                fifo_data[i] <= fifo_data[(i + 1) % FIFO_DEPTH];
                fifo_bank[i] <= fifo_bank[(i + 1) % FIFO_DEPTH];
                fifo_last[i] <= fifo_last[(i + 1) % FIFO_DEPTH];
                fifo_user[i] <= fifo_user[(i + 1) % FIFO_DEPTH];
            end
        end
        fifo_valid <= kept_valid | landing;
        if (reset) begin
            fifo_valid <= '0;
            for (int i = 0; i < FIFO_DEPTH; i++) begin
                fifo_last[i] <= 1'b0;
                fifo_user[i] <= 1'b0;
            end
        end
    end

    assign m_axis_tdata = fifo_data[0];
    assign m_axis_tvalid = fifo_valid[0];
    assign m_axis_tlast = fifo_last[0];
    assign m_axis_tuser = fifo_user[0];

endmodule
