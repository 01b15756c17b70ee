// Heron-CEC FULL_SCALE ECO logic

// Everything the ECO adds, as one module whose inputs are the start netlist's nets: register outputs as their
// QN nets (the scan flops have no Q) and the response registers' old D nets. Synthesis then folds the inversions
// into the new gates instead of adding an inverter on each tap.
module heron_full_scale_eco (
    input  logic        clk,

    input  logic        core_reset_qn,
    input  logic        clear_stats_qn,
    input  logic        clear_previous_qn,
    input  logic        bin_valid_qn,
    input  logic [71:0] bin_lanes_qn,
    input  logic        word_valid_qn,
    input  logic [55:0] word_data_qn,

    input  logic        engine_idle_qn,
    input  logic        engine_sequence_qn,
    input  logic        aw_held_qn,
    input  logic        w_held_qn,
    input  logic        ar_held_qn,
    input  logic [12:2] read_address_qn,
    input  logic [12:2] write_address_qn,
    input  logic        read_reset_seen_qn,
    input  logic        write_reset_seen_qn,
    input  logic        axil_reset_qn,

    input  logic [31:0] rdata_d,
    input  logic [1:0]  rresp_d,
    input  logic [1:0]  bresp_d,

    output logic [31:0] rdata_d_new,
    output logic [1:0]  rresp_d_new,
    output logic [1:0]  bresp_d_new
);

    logic [31:0] full_scale;

    // Count at the descrambler and quantizer outputs
    heron_full_scale u_full_scale (
        .clk            (clk),
        .reset          (!core_reset_qn),
        .clear          (!clear_stats_qn && clear_previous_qn),
        .bin_valid      (!bin_valid_qn),
        .bin_lanes      (~bin_lanes_qn),
        .word_valid     (!word_valid_qn),
        .word_mantissas (~word_data_qn),
        .full_scale     (full_scale)
    );

    // Merge into the register block's responses
    heron_full_scale_hookup u_hookup (
        .full_scale          (full_scale),
        .engine_idle_qn      (engine_idle_qn),
        .engine_sequence_qn  (engine_sequence_qn),
        .aw_held_qn          (aw_held_qn),
        .w_held_qn           (w_held_qn),
        .ar_held_qn          (ar_held_qn),
        .read_address_qn     (read_address_qn),
        .write_address_qn    (write_address_qn),
        .read_reset_seen_qn  (read_reset_seen_qn),
        .write_reset_seen_qn (write_reset_seen_qn),
        .axil_reset_qn       (axil_reset_qn),
        .core_reset_qn       (core_reset_qn),
        .rdata_d             (rdata_d),
        .rresp_d             (rresp_d),
        .bresp_d             (bresp_d),
        .rdata_d_new         (rdata_d_new),
        .rresp_d_new         (rresp_d_new),
        .bresp_d_new         (bresp_d_new)
    );

endmodule
