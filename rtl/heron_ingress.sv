// Heron-CEC ingress

module heron_ingress (
    input  logic         clk,
    input  logic         reset,
    input  logic         scan_en,

    input  logic [127:0] s_axis_tdata,
    input  logic         s_axis_tvalid,
    output logic         s_axis_tready,
    input  logic         s_axis_tlast,
    input  logic         s_axis_tuser,

    output logic         write_valid,
    output logic [127:0] write_data,
    output logic [9:0]   write_beat,
    output logic         write_symbol_start,
    output logic         write_close,
    input  logic         write_ready,

    output logic         event_early_tlast,
    output logic         event_missing_tlast,
    output logic         event_tuser_in_segment
);

    localparam logic [9:0] LAST_BEAT = 10'd767;

    // Skid buffer
    logic         head_valid;
    logic [127:0] head_data;
    logic         head_last;
    logic         head_user;
    logic         skid_valid;
    logic [127:0] skid_data;
    logic         skid_last;
    logic         skid_user;
    logic         ready;

    // Framing state
    logic         dropping;
    logic [9:0]   beat_count;

    logic         accept;
    logic         pop;
    logic         segment_open;
    logic         cut_segment;
    logic         drop_beat;
    logic         store_beat;
    logic         final_beat;
    logic         skid_load;
    logic         head_load;
    logic         data_enable;
    logic         data_clk;

    assign s_axis_tready = ready;
    assign accept = s_axis_tvalid && ready;
    assign segment_open = beat_count != 10'd0;
    assign final_beat = beat_count == LAST_BEAT;

    // Classify the head beat
    always_comb begin
        cut_segment = 1'b0;
        drop_beat = 1'b0;
        store_beat = 1'b0;
        if (head_valid) begin
            if (head_user && segment_open) begin
                cut_segment = write_ready;
            end else if (dropping && !head_user) begin
                drop_beat = 1'b1;
            end else begin
                store_beat = write_ready;
            end
        end
    end

    // A cut closes the old segment and leaves the tuser beat in the head for the next cycle
    assign pop = drop_beat || store_beat;

    assign write_valid = store_beat;
    assign write_data = head_data;
    assign write_beat = beat_count;
    assign write_symbol_start = head_user;
    assign write_close = cut_segment || (store_beat && (head_last || final_beat));

    // Move beats through the skid buffer
    assign head_load = (!head_valid || pop) && (skid_valid || accept);
    assign skid_load = accept && head_valid && !pop;

    always_ff @(posedge clk) begin
        if (reset) begin
            head_valid <= 1'b0;
            skid_valid <= 1'b0;
            ready <= 1'b0;
        end else begin
            if (!head_valid || pop) begin
                head_valid <= skid_valid || accept;
            end

            if (head_load && skid_valid) begin
                skid_valid <= 1'b0;
            end else if (skid_load) begin
                skid_valid <= 1'b1;
            end

            ready <= !(skid_load || (skid_valid && !head_load));
        end
    end

    // Gate the beat registers
    assign data_enable = accept || pop || reset;

    heron_clock_gate u_data_gate (
        .clk       (clk),
        .enable    (data_enable),
        .scan_en   (scan_en),
        .gated_clk (data_clk)
    );

    always_ff @(posedge data_clk) begin
        if (head_load) begin
            if (skid_valid) begin
                head_data <= skid_data;
                head_last <= skid_last;
                head_user <= skid_user;
            end else begin
                head_data <= s_axis_tdata;
                head_last <= s_axis_tlast;
                head_user <= s_axis_tuser;
            end
        end

        if (skid_load) begin
            skid_data <= s_axis_tdata;
            skid_last <= s_axis_tlast;
            skid_user <= s_axis_tuser;
        end
    end

    // Track the open segment
    always_ff @(posedge clk) begin
        if (reset) begin
            dropping <= 1'b1;
            beat_count <= 10'd0;
        end else if (cut_segment) begin
            beat_count <= 10'd0;
        end else if (store_beat) begin
            if (head_last || final_beat) begin
                beat_count <= 10'd0;
            end else begin
                beat_count <= beat_count + 10'd1;
            end

            if (!head_last && final_beat) begin
                dropping <= 1'b1;
            end else if (head_user) begin
                dropping <= 1'b0;
            end
        end
    end

    // Report framing errors
    always_ff @(posedge clk) begin
        if (reset) begin
            event_early_tlast <= 1'b0;
            event_missing_tlast <= 1'b0;
            event_tuser_in_segment <= 1'b0;
        end else begin
            event_early_tlast <= store_beat && head_last && !final_beat;
            event_missing_tlast <= store_beat && !head_last && final_beat;
            event_tuser_in_segment <= cut_segment;
        end
    end

endmodule
