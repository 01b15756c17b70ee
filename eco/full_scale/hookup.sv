// Heron-CEC FULL_SCALE read-path hook-up

// The start netlist's register block answers a read of 0x034 with zero data and DECERR, a write with DECERR,
// and a read of 0x000 with 0x4845_0001. These gates sit between the old D nets of its response registers and
// their D pins. Register inputs come from the flops' QN pins, since the netlist's scan flops have no Q.
module heron_full_scale_hookup (
    input  logic [31:0] full_scale,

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
    input  logic        core_reset_qn,

    input  logic [31:0] rdata_d,
    input  logic [1:0]  rresp_d,
    input  logic [1:0]  bresp_d,

    output logic [31:0] rdata_d_new,
    output logic [1:0]  rresp_d_new,
    output logic [1:0]  bresp_d_new
);

    // Recover the register values
    logic        idle;
    logic        write_pair;
    logic [12:2] read_address;
    logic [12:2] write_address;

    // Synthesis recoded the engine one-hot, and its logic lets the sequence state's bit win over the idle bit.
    // Taking idle as the idle bit without the sequence bit gives the same next state for every register value,
    // the unreachable ones too, which is how the equivalence check compares them.
    assign idle = !engine_idle_qn && engine_sequence_qn;
    assign write_pair = !aw_held_qn && !w_held_qn;
    assign read_address = ~read_address_qn;
    assign write_address = ~write_address_qn;

    // Find a register read or write taken this cycle
    logic        read_taken;
    logic        write_taken;
    logic        read_blocked;
    logic        write_blocked;

    assign read_taken = idle && !ar_held_qn && !write_pair && !read_address[12] && axil_reset_qn;
    assign write_taken = idle && write_pair && !write_address[12] && axil_reset_qn;
    assign read_blocked = !core_reset_qn || !read_reset_seen_qn;
    assign write_blocked = !core_reset_qn || !write_reset_seen_qn;

    // Decode 0x000 and 0x034
    logic        read_id;
    logic        read_full_scale;
    logic        write_full_scale;
    logic        load_full_scale;

    assign read_id = read_taken && read_address[11:2] == 10'd0;
    assign read_full_scale = read_taken && read_address[11:2] == 10'd13;
    assign write_full_scale = write_taken && write_address[11:2] == 10'd13;
    assign load_full_scale = read_full_scale && !read_blocked;

    // Merge the new read data, and move ID from 0x4845_0001 to 0x4845_0002
    always_comb begin
        rdata_d_new = rdata_d | (load_full_scale ? full_scale : 32'd0);
        rdata_d_new[0] = (rdata_d[0] && !read_id) || (load_full_scale && full_scale[0]);
        rdata_d_new[1] = rdata_d[1] || read_id || (load_full_scale && full_scale[1]);
    end

    // Answer 0x034 with OKAY, or SLVERR while the core is blocked, in place of DECERR
    assign rresp_d_new[0] = rresp_d[0] && !read_full_scale;
    assign rresp_d_new[1] = read_full_scale ? read_blocked : rresp_d[1];
    assign bresp_d_new[0] = bresp_d[0] && !write_full_scale;
    assign bresp_d_new[1] = write_full_scale ? write_blocked : bresp_d[1];

endmodule
