// Heron-CEC top level

module heron_cec (
    input  logic         clk,
    input  logic         rst_n,

    input  logic [127:0] s_axis_tdata,
    input  logic         s_axis_tvalid,
    output logic         s_axis_tready,
    input  logic         s_axis_tlast,
    input  logic         s_axis_tuser,

    output logic [63:0]  m_axis_tdata,
    output logic         m_axis_tvalid,
    input  logic         m_axis_tready,
    output logic         m_axis_tlast,
    output logic         m_axis_tuser,

    input  logic         s_axil_aclk,
    input  logic         s_axil_aresetn,
    input  logic [12:0]  s_axil_awaddr,
    input  logic         s_axil_awvalid,
    output logic         s_axil_awready,
    input  logic [31:0]  s_axil_wdata,
    input  logic [3:0]   s_axil_wstrb,
    input  logic         s_axil_wvalid,
    output logic         s_axil_wready,
    output logic [1:0]   s_axil_bresp,
    output logic         s_axil_bvalid,
    input  logic         s_axil_bready,
    input  logic [12:0]  s_axil_araddr,
    input  logic         s_axil_arvalid,
    output logic         s_axil_arready,
    output logic [31:0]  s_axil_rdata,
    output logic [1:0]   s_axil_rresp,
    output logic         s_axil_rvalid,
    input  logic         s_axil_rready,

    input  logic         scan_en,
    input  logic [15:0]  scan_in,
    output logic [15:0]  scan_out
);

    // Resets
    logic core_reset;
    logic axil_reset;
    logic sequence_port_reset;

    heron_reset_register u_core_reset (
        .clk        (clk),
        .reset_in_n (rst_n),
        .reset      (core_reset)
    );

    heron_reset_register u_axil_reset (
        .clk        (s_axil_aclk),
        .reset_in_n (s_axil_aresetn),
        .reset      (axil_reset)
    );

    // The sequence port is in the register block's reset domain but clocked by clk
    heron_reset_register u_sequence_reset (
        .clk        (clk),
        .reset_in_n (!axil_reset),
        .reset      (sequence_port_reset)
    );

    // Ingress to grid
    logic         write_valid;
    logic [127:0] write_data;
    logic [9:0]   write_beat;
    logic         write_symbol_start;
    logic         write_close;
    logic         write_ready;
    logic         event_early_tlast;
    logic         event_missing_tlast;
    logic         event_tuser_in_segment;

    // Control to grid and descrambler
    logic         slot_start;
    logic [13:0]  slot_tag;
    logic         grid_release;
    logic         grid_ready;
    logic         grid_first;
    logic         grid_busy;

    // Grid to descrambler
    logic         lane_valid;
    logic [3:0]   lane_index;
    logic [13:0]  lane_tag;
    logic [95:0]  lane_bins;

    // Descrambler and sequence store
    logic         sequence_read;
    logic [8:0]   sequence_read_word;
    logic [63:0]  sequence_read_data;

    // Registers to sequence store
    logic         sequence_request;
    logic         sequence_write;
    logic [8:0]   sequence_word;
    logic         sequence_half;
    logic [31:0]  sequence_write_data;
    logic [3:0]   sequence_strobe;
    logic         sequence_ack;
    logic [31:0]  sequence_read_half;

    // Descrambler to IDFT
    logic         bin_valid;
    logic [3:0]   bin_index;
    logic [13:0]  bin_tag;
    logic [71:0]  bin_lanes;
    logic         descrambler_busy;

    // IDFT to tap network and tracker
    logic         tap_valid;
    logic [3:0]   tap_index;
    logic [13:0]  tap_tag;
    logic [103:0] tap_lanes;
    logic         idft_busy;

    // Tap network to quantizer
    logic         window_valid;
    logic [2:0]   window_user;
    logic [13:0]  window_tag;
    logic [103:0] window_taps;
    logic         tap_network_busy;

    // Quantizer to tap buffer
    logic         word_valid;
    logic [2:0]   word_user;
    logic [13:0]  word_tag;
    logic [63:0]  word_data;

    // Tap buffer to control
    logic [1:0]   tap_bank_empty;
    logic         slot_written;
    logic [7:0]   user_enable;

    // Tracker
    logic         publish;
    logic         tracking;
    logic [47:0]  range_start;
    logic [47:0]  range_last;
    logic [47:0]  precursor;
    logic [47:0]  window_start;
    logic [47:0]  windows;
    logic         publish_done;
    logic         tracker_busy;

    // Registers and control
    logic [5:0]   staged_segments;
    logic         staged_tracking;
    logic [255:0] staged_users;
    logic         apply;
    logic         clear_stats;
    logic         copy_done;
    logic [31:0]  status;
    logic [31:0]  symbol_cycles;
    logic [15:0]  latency;
    logic [31:0]  framing0;
    logic [31:0]  framing1;
    logic [15:0]  framing2;
    logic [15:0]  symbol_count;

    heron_ingress u_ingress (
        .clk                    (clk),
        .reset                  (core_reset),
        .scan_en                (scan_en),
        .s_axis_tdata           (s_axis_tdata),
        .s_axis_tvalid          (s_axis_tvalid),
        .s_axis_tready          (s_axis_tready),
        .s_axis_tlast           (s_axis_tlast),
        .s_axis_tuser           (s_axis_tuser),
        .write_valid            (write_valid),
        .write_data             (write_data),
        .write_beat             (write_beat),
        .write_symbol_start     (write_symbol_start),
        .write_close            (write_close),
        .write_ready            (write_ready),
        .event_early_tlast      (event_early_tlast),
        .event_missing_tlast    (event_missing_tlast),
        .event_tuser_in_segment (event_tuser_in_segment)
    );

    heron_grid u_grid (
        .clk                (clk),
        .reset              (core_reset),
        .scan_en            (scan_en),
        .write_valid        (write_valid),
        .write_data         (write_data),
        .write_beat         (write_beat),
        .write_symbol_start (write_symbol_start),
        .write_close        (write_close),
        .write_ready        (write_ready),
        .slot_start         (slot_start),
        .slot_tag           (slot_tag),
        .grid_release       (grid_release),
        .grid_ready         (grid_ready),
        .grid_first         (grid_first),
        .grid_busy          (grid_busy),
        .lane_valid         (lane_valid),
        .lane_index         (lane_index),
        .lane_tag           (lane_tag),
        .lane_bins          (lane_bins)
    );

    heron_sequence u_sequence (
        .clk                 (clk),
        .port_reset          (sequence_port_reset),
        .read                (sequence_read),
        .read_word           (sequence_read_word),
        .read_data           (sequence_read_data),
        .request             (sequence_request),
        .request_write       (sequence_write),
        .request_word        (sequence_word),
        .request_half        (sequence_half),
        .request_write_data  (sequence_write_data),
        .request_strobe      (sequence_strobe),
        .ack                 (sequence_ack),
        .ack_read_data       (sequence_read_half)
    );

    heron_descrambler u_descrambler (
        .clk                (clk),
        .reset              (core_reset),
        .scan_en            (scan_en),
        .slot_start         (slot_start),
        .slot_tag           (slot_tag),
        .lane_valid         (lane_valid),
        .lane_index         (lane_index),
        .lane_tag           (lane_tag),
        .lane_bins          (lane_bins),
        .sequence_read      (sequence_read),
        .sequence_read_word (sequence_read_word),
        .sequence_read_data (sequence_read_data),
        .bin_valid          (bin_valid),
        .bin_index          (bin_index),
        .bin_tag            (bin_tag),
        .bin_lanes          (bin_lanes),
        .busy               (descrambler_busy)
    );

    heron_idft u_idft (
        .clk       (clk),
        .reset     (core_reset),
        .scan_en   (scan_en),
        .in_valid  (bin_valid),
        .in_index  (bin_index),
        .in_tag    (bin_tag),
        .in_lanes  (bin_lanes),
        .out_valid (tap_valid),
        .out_index (tap_index),
        .out_tag   (tap_tag),
        .out_lanes (tap_lanes),
        .busy      (idft_busy)
    );

    heron_tap_network u_tap_network (
        .clk          (clk),
        .reset        (core_reset),
        .scan_en      (scan_en),
        .tap_valid    (tap_valid),
        .tap_index    (tap_index),
        .tap_tag      (tap_tag),
        .tap_lanes    (tap_lanes),
        .windows      (windows),
        .window_valid (window_valid),
        .window_user  (window_user),
        .window_tag   (window_tag),
        .window_taps  (window_taps),
        .busy         (tap_network_busy)
    );

    heron_quantizer u_quantizer (
        .clk          (clk),
        .reset        (core_reset),
        .window_valid (window_valid),
        .window_user  (window_user),
        .window_tag   (window_tag),
        .window_taps  (window_taps),
        .word_valid   (word_valid),
        .word_user    (word_user),
        .word_tag     (word_tag),
        .word_data    (word_data)
    );

    heron_tap_buffer u_tap_buffer (
        .clk            (clk),
        .reset          (core_reset),
        .scan_en        (scan_en),
        .word_valid     (word_valid),
        .word_user      (word_user),
        .word_tag       (word_tag),
        .word_data      (word_data),
        .user_enable    (user_enable),
        .tap_bank_empty (tap_bank_empty),
        .slot_written   (slot_written),
        .m_axis_tdata   (m_axis_tdata),
        .m_axis_tvalid  (m_axis_tvalid),
        .m_axis_tready  (m_axis_tready),
        .m_axis_tlast   (m_axis_tlast),
        .m_axis_tuser   (m_axis_tuser)
    );

    heron_tracker u_tracker (
        .clk          (clk),
        .reset        (core_reset),
        .scan_en      (scan_en),
        .tap_valid    (tap_valid),
        .tap_index    (tap_index),
        .tap_tag      (tap_tag),
        .tap_lanes    (tap_lanes),
        .publish      (publish),
        .tracking     (tracking),
        .range_start  (range_start),
        .range_last   (range_last),
        .precursor    (precursor),
        .window_start (window_start),
        .windows      (windows),
        .publish_done (publish_done),
        .busy         (tracker_busy)
    );

    heron_control u_control (
        .clk                    (clk),
        .reset                  (core_reset),
        .scan_en                (scan_en),
        .grid_ready             (grid_ready),
        .grid_first             (grid_first),
        .grid_busy              (grid_busy),
        .slot_start             (slot_start),
        .slot_tag               (slot_tag),
        .grid_release           (grid_release),
        .descrambler_busy       (descrambler_busy),
        .idft_busy              (idft_busy),
        .tap_network_busy       (tap_network_busy),
        .tracker_busy           (tracker_busy),
        .event_early_tlast      (event_early_tlast),
        .event_missing_tlast    (event_missing_tlast),
        .event_tuser_in_segment (event_tuser_in_segment),
        .tap_bank_empty         (tap_bank_empty),
        .slot_written           (slot_written),
        .user_enable            (user_enable),
        .publish                (publish),
        .tracking               (tracking),
        .range_start            (range_start),
        .range_last             (range_last),
        .precursor              (precursor),
        .window_start           (window_start),
        .publish_done           (publish_done),
        .staged_segments        (staged_segments),
        .staged_tracking        (staged_tracking),
        .staged_users           (staged_users),
        .apply                  (apply),
        .clear_stats            (clear_stats),
        .copy_done              (copy_done),
        .status                 (status),
        .symbol_cycles          (symbol_cycles),
        .latency                (latency),
        .framing0               (framing0),
        .framing1               (framing1),
        .framing2               (framing2),
        .symbol_count           (symbol_count)
    );

    heron_regs u_regs (
        .s_axil_aclk         (s_axil_aclk),
        .reset               (axil_reset),
        .core_reset          (core_reset),
        .s_axil_awaddr       (s_axil_awaddr),
        .s_axil_awvalid      (s_axil_awvalid),
        .s_axil_awready      (s_axil_awready),
        .s_axil_wdata        (s_axil_wdata),
        .s_axil_wstrb        (s_axil_wstrb),
        .s_axil_wvalid       (s_axil_wvalid),
        .s_axil_wready       (s_axil_wready),
        .s_axil_bresp        (s_axil_bresp),
        .s_axil_bvalid       (s_axil_bvalid),
        .s_axil_bready       (s_axil_bready),
        .s_axil_araddr       (s_axil_araddr),
        .s_axil_arvalid      (s_axil_arvalid),
        .s_axil_arready      (s_axil_arready),
        .s_axil_rdata        (s_axil_rdata),
        .s_axil_rresp        (s_axil_rresp),
        .s_axil_rvalid       (s_axil_rvalid),
        .s_axil_rready       (s_axil_rready),
        .staged_segments     (staged_segments),
        .staged_tracking     (staged_tracking),
        .staged_users        (staged_users),
        .apply               (apply),
        .clear_stats         (clear_stats),
        .copy_done           (copy_done),
        .status              (status),
        .symbol_cycles       (symbol_cycles),
        .latency             (latency),
        .framing0            (framing0),
        .framing1            (framing1),
        .framing2            (framing2),
        .symbol_count        (symbol_count),
        .windows             (windows),
        .sequence_request    (sequence_request),
        .sequence_write      (sequence_write),
        .sequence_word       (sequence_word),
        .sequence_half       (sequence_half),
        .sequence_write_data (sequence_write_data),
        .sequence_strobe     (sequence_strobe),
        .sequence_ack        (sequence_ack),
        .sequence_read_half  (sequence_read_half)
    );

    // Scan chains are stitched in the layout flow
    assign scan_out = '0;

endmodule
