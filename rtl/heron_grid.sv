// Heron-CEC comb grid

module heron_grid (
    input  logic         clk,
    input  logic         reset,
    input  logic         scan_en,

    input  logic         write_valid,
    input  logic [127:0] write_data,
    input  logic [9:0]   write_beat,
    input  logic         write_symbol_start,
    input  logic         write_close,
    output logic         write_ready,

    input  logic         slot_start,
    input  logic [13:0]  slot_tag,
    input  logic         grid_release,
    output logic         grid_ready,
    output logic         grid_first,
    output logic         grid_busy,

    output logic         lane_valid,
    output logic [3:0]   lane_index,
    output logic [13:0]  lane_tag,
    output logic [95:0]  lane_bins
);

    // Bank flags
    logic [1:0]   full;
    logic [1:0]   releasing;
    logic [1:0]   reads_left;
    logic [1:0]   first;
    logic [9:0]   beats [2];
    logic         write_bank;
    logic         read_bank;
    logic         close_pending;
    logic         close_bank;

    // Writer position and beat store
    logic [3:0]   write_position;
    logic [5:0]   write_antenna;
    logic         write_accept;
    logic         close_accept;
    logic [127:0] hold [4];
    logic [1:0]   hold_select;
    logic         pair_second;
    logic         store_valid;
    logic         store_bank;
    logic         store_macro;
    logic [7:0]   store_address;
    logic         store_pair;
    logic [1:0]   store_select;
    logic [127:0] store_beat;
    logic [255:0] store_word;
    logic         writer_enable;
    logic         writer_clk;

    // Reader pipeline
    logic         slot_active;
    logic [3:0]   slot_cycle;
    logic [13:0]  slot_tag_held;
    logic         slot_bank;
    logic         request_valid;
    logic [3:0]   request_cycle;
    logic [13:0]  request_tag;
    logic         request_bank;
    logic         request_first_macro;
    logic         request_second_macro;
    logic [7:0]   first_address;
    logic [7:0]   second_address;
    logic         fetch_valid;
    logic [3:0]   fetch_cycle;
    logic [13:0]  fetch_tag;
    logic         fetch_bank;
    logic         word_valid;
    logic [3:0]   word_cycle;
    logic [13:0]  word_tag;
    logic         word_bank;
    logic [3:0]   antenna_beats;
    logic [10:0]  antenna_base;
    logic signed [11:0] beats_left;
    logic         reader_enable;
    logic         reader_clk;

    // Macro ports, bank b macro m at index 2b+m
    logic         macro_enable [4];
    logic         macro_write [4];
    logic [7:0]   macro_address [4];
    logic [255:0] macro_read_data [4];

    assign write_ready = !full[write_bank];
    assign write_accept = write_valid && write_ready;
    assign close_accept = write_close && write_ready;

    assign grid_ready = full[read_bank] && !releasing[read_bank];
    assign grid_first = first[read_bank];
    assign grid_busy = slot_active || fetch_valid || word_valid || lane_valid;

    // Place each beat in its macro word
    assign hold_select = write_position < 4'd8 ? write_position[1:0] : {1'b0, write_position[1]};
    assign pair_second = write_position < 4'd8 ? write_position[2] : write_position[0];

    // Find the banks with a read in the request or fetch stage
    always_comb begin
        for (int b = 0; b < 2; b++) begin
            reads_left[b] = (request_valid && request_bank == 1'(b)) || (fetch_valid && fetch_bank == 1'(b));
        end
    end

    // Advance the writer and the bank flags
    always_ff @(posedge clk) begin
        if (reset) begin
            full <= 2'b00;
            releasing <= 2'b00;
            first <= 2'b00;
            beats[0] <= 10'd0;
            beats[1] <= 10'd0;
            write_bank <= 1'b0;
            read_bank <= 1'b0;
            close_pending <= 1'b0;
            close_bank <= 1'b0;
            write_position <= 4'd0;
            write_antenna <= 6'd0;
            store_valid <= 1'b0;
        end else begin
            store_valid <= write_accept;
            close_pending <= close_accept;
            close_bank <= write_bank;

            if (write_accept) begin
                beats[write_bank] <= write_beat + 10'd1;
                if (write_beat == 10'd0) begin
                    first[write_bank] <= write_symbol_start;
                end
            end

            if (close_accept) begin
                write_bank <= !write_bank;
                write_position <= 4'd0;
                write_antenna <= 6'd0;
            end else if (write_accept) begin
                if (write_position == 4'd11) begin
                    write_position <= 4'd0;
                    write_antenna <= write_antenna + 6'd1;
                end else begin
                    write_position <= write_position + 4'd1;
                end
            end

            // Set full with the last SRAM write, so a read can never meet it
            if (close_pending) begin
                full[close_bank] <= 1'b1;
            end

            // Switch the reader at once on a release, but keep the old bank full until its last
            // read has passed the fetch stage, so a release may come with a segment's last slot_start.
            if (grid_release && grid_ready) begin
                releasing[read_bank] <= 1'b1;
                read_bank <= !read_bank;
            end
            for (int b = 0; b < 2; b++) begin
                if (releasing[b] && !reads_left[b]) begin
                    full[b] <= 1'b0;
                    releasing[b] <= 1'b0;
                end
            end
        end
    end

    // Gate the beat store
    assign writer_enable = write_accept || reset;

    heron_clock_gate u_writer_gate (
        .clk       (clk),
        .enable    (writer_enable),
        .scan_en   (scan_en),
        .gated_clk (writer_clk)
    );

    always_ff @(posedge writer_clk) begin
        if (write_accept) begin
            store_bank <= write_bank;
            store_macro <= write_position >= 4'd8;
            store_pair <= pair_second;
            store_select <= hold_select;
            store_beat <= write_data;
            if (write_position < 4'd8) begin
                store_address <= {write_antenna, write_position[1:0]};
            end else begin
                store_address <= {1'b0, write_antenna, write_position[1]};
            end
            if (!pair_second) begin
                hold[hold_select] <= write_data;
            end
        end
    end

    // Write the first beat of a pair into both halves. The high half is rewritten
    // with the second beat, or lies beyond the beat count and reads as zero.
    assign store_word = {store_beat, store_pair ? hold[store_select] : store_beat};

    // Step through the sixteen cycles of a slot
    always_ff @(posedge clk) begin
        if (reset) begin
            slot_active <= 1'b0;
            slot_cycle <= 4'd0;
        end else if (slot_start) begin
            slot_active <= 1'b1;
            slot_cycle <= 4'd1;
        end else if (slot_active) begin
            slot_active <= slot_cycle != 4'd15;
            slot_cycle <= slot_cycle + 4'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (slot_start) begin
            slot_tag_held <= slot_tag;
            slot_bank <= read_bank;
        end
    end

    // Issue reads, the first straight from slot_start
    assign request_valid = slot_start || slot_active;
    assign request_cycle = slot_start ? 4'd0 : slot_cycle;
    assign request_tag = slot_start ? slot_tag : slot_tag_held;
    assign request_bank = slot_start ? read_bank : slot_bank;
    assign request_first_macro = request_valid && request_cycle[1:0] == 2'd0;
    assign request_second_macro = request_valid && request_cycle[2:0] == 3'd0;
    assign first_address = {request_tag[5:0], request_cycle[3:2]};
    assign second_address = {1'b0, request_tag[5:0], request_cycle[3]};

    // Share each macro between the writer and the reader
    for (genvar i = 0; i < 4; i++) begin : g_port
        localparam logic BANK = 1'(i / 2);
        localparam logic MACRO = 1'(i % 2);
        logic writing;
        logic reading;

        assign writing = store_valid && store_bank == BANK && store_macro == MACRO;
        assign reading = request_bank == BANK && (MACRO ? request_second_macro : request_first_macro);
        assign macro_enable[i] = writing || reading;
        assign macro_write[i] = writing;
        assign macro_address[i] = writing ? store_address : (MACRO ? second_address : first_address);
    end

    for (genvar i = 0; i < 4; i++) begin : g_macro
        heron_sram_256x256 u_sram (
            .clk        (clk),
            .enable     (macro_enable[i]),
            .write      (macro_write[i]),
            .address    (macro_address[i]),
            .write_data (store_word),
            .read_data  (macro_read_data[i])
        );
    end

    // Follow the reads through the macro and word register
    always_ff @(posedge clk) begin
        if (reset) begin
            fetch_valid <= 1'b0;
            word_valid <= 1'b0;
        end else begin
            fetch_valid <= request_valid;
            word_valid <= fetch_valid;
        end
    end

    always_ff @(posedge clk) begin
        fetch_cycle <= request_cycle;
        fetch_tag <= request_tag;
        fetch_bank <= request_bank;
        word_cycle <= fetch_cycle;
        word_tag <= fetch_tag;
        word_bank <= fetch_bank;
    end

    // Count the beats the bank holds for this antenna
    assign antenna_base = {1'b0, fetch_tag[5:0], 3'b000} + {2'b00, fetch_tag[5:0], 2'b00};
    assign beats_left = $signed({2'b00, beats[fetch_bank]}) - $signed({1'b0, antenna_base});

    always_ff @(posedge clk) begin
        if (beats_left < 0) begin
            antenna_beats <= 4'd0;
        end else if (beats_left > 12) begin
            antenna_beats <= 4'd12;
        end else begin
            antenna_beats <= beats_left[3:0];
        end
    end

    // Align the lanes
    always_ff @(posedge clk) begin
        if (reset) begin
            lane_valid <= 1'b0;
        end else begin
            lane_valid <= word_valid;
        end
    end

    assign reader_enable = word_valid || reset;

    heron_clock_gate u_reader_gate (
        .clk       (clk),
        .enable    (reader_enable),
        .scan_en   (scan_en),
        .gated_clk (reader_clk)
    );

    always_ff @(posedge reader_clk) begin
        logic [255:0] first_word;
        logic [255:0] second_word;
        logic [1:0]   bin;
        first_word = macro_read_data[{word_bank, 1'b0}];
        second_word = macro_read_data[{word_bank, 1'b1}];
        bin = word_cycle[1:0];

        lane_index <= word_cycle;
        lane_tag <= word_tag;

        // Zero the bins of beats that never arrived
        if ({2'b00, word_cycle[3:2]} < antenna_beats) begin
            lane_bins[31:0] <= first_word[32 * bin +: 32];
        end else begin
            lane_bins[31:0] <= '0;
        end
        if ({2'b01, word_cycle[3:2]} < antenna_beats) begin
            lane_bins[63:32] <= first_word[128 + 32 * bin +: 32];
        end else begin
            lane_bins[63:32] <= '0;
        end
        if ({2'b10, word_cycle[3:2]} < antenna_beats) begin
            lane_bins[95:64] <= second_word[128 * word_cycle[2] + 32 * bin +: 32];
        end else begin
            lane_bins[95:64] <= '0;
        end
    end

endmodule
