// Store port through resets

`timescale 1ns / 1ps

module store_cuts_tb;

    // Clocks: clk period 2, s_axil_aclk period 4, rising edges aligned
    logic clk = 1'b0;
    logic s_axil_aclk = 1'b0;
    int   cycle = 0;

    initial begin
        forever begin
            #1;
            clk = 1'b1;
            s_axil_aclk = cycle % 2 == 0;
            cycle++;
            #1;
            clk = 1'b0;
        end
    end

    logic rst_n = 1'b0;
    logic s_axil_aresetn = 1'b0;

    // Resets as in heron_cec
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

    heron_reset_register u_sequence_reset (
        .clk        (clk),
        .reset_in_n (!axil_reset),
        .reset      (sequence_port_reset)
    );

    // AXI4-Lite master signals
    logic [12:0] awaddr = '0;
    logic        awvalid = 1'b0;
    logic        awready;
    logic [31:0] wdata = '0;
    logic [3:0]  wstrb = '0;
    logic        wvalid = 1'b0;
    logic        wready;
    logic [1:0]  bresp;
    logic        bvalid;
    logic        bready = 1'b0;
    logic [12:0] araddr = '0;
    logic        arvalid = 1'b0;
    logic        arready;
    logic [31:0] rdata;
    logic [1:0]  rresp;
    logic        rvalid;
    logic        rready = 1'b0;

    logic        sequence_request;
    logic        sequence_write;
    logic [8:0]  sequence_word;
    logic        sequence_half;
    logic [31:0] sequence_write_data;
    logic [3:0]  sequence_strobe;
    logic        sequence_ack;
    logic [31:0] sequence_read_half;

    logic        sequence_read;
    logic [8:0]  sequence_read_word;
    logic [63:0] sequence_read_data;

    logic [5:0]   staged_segments;
    logic         staged_tracking;
    logic [255:0] staged_users;
    logic         apply;
    logic         clear_stats;

    heron_regs u_regs (
        .s_axil_aclk         (s_axil_aclk),
        .reset               (axil_reset),
        .core_reset          (core_reset),
        .s_axil_awaddr       (awaddr),
        .s_axil_awvalid      (awvalid),
        .s_axil_awready      (awready),
        .s_axil_wdata        (wdata),
        .s_axil_wstrb        (wstrb),
        .s_axil_wvalid       (wvalid),
        .s_axil_wready       (wready),
        .s_axil_bresp        (bresp),
        .s_axil_bvalid       (bvalid),
        .s_axil_bready       (bready),
        .s_axil_araddr       (araddr),
        .s_axil_arvalid      (arvalid),
        .s_axil_arready      (arready),
        .s_axil_rdata        (rdata),
        .s_axil_rresp        (rresp),
        .s_axil_rvalid       (rvalid),
        .s_axil_rready       (rready),
        .staged_segments     (staged_segments),
        .staged_tracking     (staged_tracking),
        .staged_users        (staged_users),
        .apply               (apply),
        .clear_stats         (clear_stats),
        .copy_done           (1'b0),
        .status              (32'd0),
        .symbol_cycles       (32'd0),
        .latency             (16'd0),
        .framing0            (32'd0),
        .framing1            (32'd0),
        .framing2            (16'd0),
        .symbol_count        (16'd0),
        .windows             (48'd0),
        .full_scale          (32'd0),
        .sequence_request    (sequence_request),
        .sequence_write      (sequence_write),
        .sequence_word       (sequence_word),
        .sequence_half       (sequence_half),
        .sequence_write_data (sequence_write_data),
        .sequence_strobe     (sequence_strobe),
        .sequence_ack        (sequence_ack),
        .sequence_read_half  (sequence_read_half)
    );

    heron_sequence u_sequence (
        .clk                 (clk),
        .port_reset          (sequence_port_reset),
`ifdef WRONG_FIX
        .port_reset_early    (u_sequence_reset.port_reset),
`endif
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

    // Slot starts as the control unit gives them, one segment per 16 cycles at a chosen phase
    int          slot_phase = -1;
    logic        slot_start;
    logic [13:0] slot_tag;

    always_ff @(posedge clk) begin
        if (core_reset) begin
            slot_start <= 1'b0;
        end else begin
            slot_start <= slot_phase >= 0 && cycle % 16 == slot_phase;
        end
        slot_tag <= {2'b00, 6'($urandom_range(34)), 6'd0};
    end

    logic        bin_valid;
    logic [3:0]  bin_index;
    logic [13:0] bin_tag;
    logic [71:0] bin_lanes;
    logic        descrambler_busy;

    heron_descrambler u_descrambler (
        .clk                (clk),
        .reset              (core_reset),
        .scan_en            (1'b0),
        .slot_start         (slot_start),
        .slot_tag           (slot_tag),
        .lane_valid         (1'b0),
        .lane_index         (4'd0),
        .lane_tag           (14'd0),
        .lane_bins          (96'd0),
        .sequence_read      (sequence_read),
        .sequence_read_word (sequence_read_word),
        .sequence_read_data (sequence_read_data),
        .bin_valid          (bin_valid),
        .bin_index          (bin_index),
        .bin_tag            (bin_tag),
        .bin_lanes          (bin_lanes),
        .busy               (descrambler_busy)
    );

    // Read a store word through the macro models
    function automatic logic [63:0] store_word(input int word);
        if (word % 2 == 0) begin
            return u_sequence.g_macro[0].u_sram.u_macro.mem[word / 2];
        end
        return u_sequence.g_macro[1].u_sram.u_macro.mem[word / 2];
    endfunction

    // Watch the port at the first cycle of its reset, and every write while its reset is high
    string port_state_at_e = "";
    int    writes_in_reset = 0;
    int    wrong_writes = 0;
    int    e_cycle = -1;
    int    port_release_cycle = -1;
    int    regs_release_cycle = -1;
    int    first_toggle_cycle = -1;
    logic  port_reset_before = 1'b0;
    logic  axil_reset_before = 1'b0;
    logic  request_before = 1'b0;

    always @(negedge clk) begin
        if (sequence_port_reset && !port_reset_before) begin
            e_cycle = cycle;
            port_state_at_e = u_sequence.state.name();
            if (u_sequence.port_access && !u_sequence.port_grant) begin
                port_state_at_e = {port_state_at_e, " yielding"};
            end
        end
        if (sequence_port_reset) begin
            for (int m = 0; m < 2; m++) begin
                if (u_sequence.macro_write[m]) begin
                    writes_in_reset++;
                    $display("  write while port_reset is high: macro %0d address %0d data %h at cycle %0d", m,
                             u_sequence.macro_address[m], u_sequence.merged_word, cycle);
                end
            end
        end
        if (!sequence_port_reset && port_reset_before) begin
            port_release_cycle = cycle;
        end
        if (!axil_reset && axil_reset_before) begin
            regs_release_cycle = cycle;
        end
        if (sequence_request != request_before && first_toggle_cycle < 0 && regs_release_cycle >= 0) begin
            first_toggle_cycle = cycle;
        end
        port_reset_before = sequence_port_reset;
        axil_reset_before = axil_reset;
        request_before = sequence_request;
    end

    // Every descrambler read returns its word two edges later, which is when the descrambler takes it
    logic [63:0] read_expected [4];
    logic        read_check [4];
    int          read_errors = 0;
    int          reads_checked = 0;

    task automatic check_read_data(input logic [63:0] expected, input string which);
        reads_checked++;
        if (sequence_read_data !== expected) begin
            read_errors++;
            if (read_errors <= 10) begin
                $display("FAIL descrambler %s read data %h, expected %h at cycle %0d", which, sequence_read_data,
                         expected, cycle);
            end
        end
    endtask

    always @(negedge clk) begin
        for (int i = 3; i > 0; i--) begin
            read_expected[i] = read_expected[i - 1];
            read_check[i] = read_check[i - 1];
        end
        read_check[0] = sequence_read;
        read_expected[0] = store_word(int'(sequence_read_word));
        if (read_check[2]) begin
            check_read_data(read_expected[2], "returned");
        end
    end

    // Step to the negedge of clk before a rising edge of s_axil_aclk
    task automatic axil_step();
        @(negedge clk);
        while (s_axil_aclk) begin
            @(negedge clk);
        end
    endtask

    bit abort = 1'b0;

    task automatic axil_write(input int word, input bit half, input logic [31:0] data, input logic [3:0] strobe,
                              output bit answered, output logic [1:0] response);
        bit aw_taken;
        bit w_taken;
        bit aw_next;
        bit w_next;
        int limit;
        answered = 1'b0;
        response = 2'bxx;
        awaddr = 13'h1000 | 13'(8 * word + 4 * half);
        wdata = data;
        wstrb = strobe;
        awvalid = 1'b1;
        wvalid = 1'b1;
        bready = 1'b1;
        aw_taken = 1'b0;
        w_taken = 1'b0;
        limit = cycle + 400;
        while (!abort && cycle < limit) begin
            aw_next = awvalid && awready;
            w_next = wvalid && wready;
            if (bvalid && bready) begin
                answered = 1'b1;
                response = bresp;
                axil_step();
                break;
            end
            axil_step();
            if (aw_next) begin
                awvalid = 1'b0;
            end
            if (w_next) begin
                wvalid = 1'b0;
            end
        end
        awvalid = 1'b0;
        wvalid = 1'b0;
        bready = 1'b0;
    endtask

    task automatic axil_read(input int word, input bit half, output bit answered, output logic [31:0] data,
                             output logic [1:0] response);
        bit ar_next;
        int limit;
        answered = 1'b0;
        data = 'x;
        response = 2'bxx;
        araddr = 13'h1000 | 13'(8 * word + 4 * half);
        arvalid = 1'b1;
        rready = 1'b1;
        limit = cycle + 400;
        while (!abort && cycle < limit) begin
            ar_next = arvalid && arready;
            if (rvalid && rready) begin
                answered = 1'b1;
                response = rresp;
                data = rdata;
                axil_step();
                break;
            end
            axil_step();
            if (ar_next) begin
                arvalid = 1'b0;
            end
        end
        arvalid = 1'b0;
        rready = 1'b0;
    endtask

    // Bench copy of the store
    logic [63:0] shadow [512];
    int errors = 0;
    int cases = 0;

    task automatic fail(input string text);
        errors++;
        if (errors <= 60) begin
            $display("FAIL %s", text);
        end
    endtask

    // One cut access: kind 0 write, 1 read; resets 1 register, 2 core, 3 both, 4 core 6 cycles before register,
    // 5 register 6 cycles before core
    task automatic cut_access(input int kind, input int resets, input int offset, input int phase, input int word);
        bit          answered;
        logic [1:0]  response;
        logic [31:0] data;
        logic [31:0] value;
        logic [63:0] old_word;
        logic [63:0] new_word;
        logic [63:0] now_word;
        int          other;
        string       label;
        bit          word0_hit;

        slot_phase = phase;
        repeat (40) @(negedge clk);
        axil_step();
        old_word = store_word(word);
        value = $urandom;
        new_word = {old_word[63:32], value};
        port_state_at_e = "none";
        writes_in_reset = 0;
        e_cycle = -1;
        port_release_cycle = -1;
        regs_release_cycle = -1;
        first_toggle_cycle = -1;
        fork
            begin
                if (kind == 0) begin
                    axil_write(word, 1'b0, value, 4'hF, answered, response);
                end else begin
                    axil_read(word, 1'b0, answered, data, response);
                end
            end
            begin
                repeat (offset) @(negedge clk);
                if (resets == 4) begin
                    rst_n = 1'b0;
                    repeat (6) @(negedge clk);
                end
                if (resets != 2) begin
                    s_axil_aresetn = 1'b0;
                    abort = 1'b1;
                end
                if (resets == 5) begin
                    repeat (6) @(negedge clk);
                end
                if (resets >= 2) begin
                    rst_n = 1'b0;
                end
                repeat (16) @(negedge clk);
                s_axil_aresetn = 1'b1;
                rst_n = 1'b1;
            end
        join
        abort = 1'b0;
        cases++;
        label = $sformatf("kind %s resets %0d offset %0d phase %0d word %0d (port at E: %s)", kind == 0 ? "write" : "read",
                          resets, offset, phase, word, port_state_at_e);

        // Access in the first s_axil_aclk cycle after the resets end
        axil_step();
        other = (word + 1 + $urandom_range(400)) % 512;
        if (other == word) begin
            other = (other + 1) % 512;
        end

        // Cut access: the word ends old or new, every other word as before
        now_word = store_word(word);
        if (kind == 0) begin
            if (answered && now_word !== new_word) begin
                fail($sformatf("%s: answered but word %h, expected %h", label, now_word, new_word));
            end
            if (now_word !== old_word && now_word !== new_word) begin
                fail($sformatf("%s: word %h, neither old %h nor new %h", label, now_word, old_word, new_word));
            end
        end else begin
            if (answered && (response !== 2'd0 || data !== old_word[31:0])) begin
                fail($sformatf("%s: read answered %0d %h, expected %h", label, response, data, old_word[31:0]));
            end
            if (now_word !== old_word) begin
                fail($sformatf("%s: read changed the word to %h from %h", label, now_word, old_word));
            end
        end
        shadow[word] = now_word;
        word0_hit = 1'b0;
        for (int w = 0; w < 512; w++) begin
            if (w != word && store_word(w) !== shadow[w]) begin
                fail($sformatf("%s: word %0d changed to %h, was %h", label, w, store_word(w), shadow[w]));
                shadow[w] = store_word(w);
                word0_hit = 1'b1;
            end
        end
        if (writes_in_reset != 0 || word0_hit) begin
            wrong_writes++;
        end

        // Next access: write another word, then read it and the cut word back
        value = $urandom;
        axil_write(other, 1'b1, value, 4'hF, answered, response);
        if (!answered || response !== 2'd0) begin
            fail($sformatf("%s: next write not answered OKAY", label));
        end
        shadow[other][63:32] = value;
        axil_read(other, 1'b1, answered, data, response);
        if (!answered || response !== 2'd0 || data !== value) begin
            fail($sformatf("%s: next read answered %0d %h, expected %h", label, response, data, value));
        end
        axil_read(word, 1'b0, answered, data, response);
        if (!answered || data !== shadow[word][31:0]) begin
            fail($sformatf("%s: read of the cut word %h, expected %h", label, data, shadow[word][31:0]));
        end
        for (int w = 0; w < 512; w++) begin
            if (store_word(w) !== shadow[w]) begin
                fail($sformatf("%s: after the next access word %0d is %h, expected %h", label, w, store_word(w),
                               shadow[w]));
                shadow[w] = store_word(w);
            end
        end
        if (resets != 2 && kind == 0 && offset % 2 == 0 && phase == -1 && word == 490) begin
            $display("release: register block active from cycle %0d, port from %0d, first request toggle %0d (%s)",
                     regs_release_cycle, port_release_cycle, first_toggle_cycle, label);
        end
    endtask

    // Count the port states seen at E
    int state_count [string];
    string required_rows [] = '{"write IDLE", "write FETCH", "write FETCH yielding", "write FETCH_WAIT", "write MERGE",
                                "write STORE", "write STORE yielding", "read FETCH", "read FETCH_WAIT", "read MERGE"};

    initial begin
        bit          answered;
        logic [1:0]  response;
        int          words [4] = '{490, 491, 0, 1};
        repeat (20) @(negedge clk);
        axil_step();
        rst_n = 1'b1;
        s_axil_aresetn = 1'b1;
        repeat (10) axil_step();

        // Load the store
        for (int w = 0; w < 512; w++) begin
            logic [31:0] low;
            logic [31:0] high;
            low = $urandom;
            high = $urandom;
            axil_write(w, 1'b0, low, 4'hF, answered, response);
            axil_write(w, 1'b1, high, 4'hF, answered, response);
            shadow[w] = {high, low};
        end
        for (int w = 0; w < 512; w++) begin
            if (store_word(w) !== shadow[w]) begin
                fail($sformatf("load: word %0d is %h, expected %h", w, store_word(w), shadow[w]));
            end
        end
        $display("store loaded at cycle %0d", cycle);

        for (int kind = 0; kind < 2; kind++) begin
            for (int resets = 1; resets <= 5; resets++) begin
                for (int phase = -1; phase < 16; phase++) begin
                    for (int k = 0; k < 4; k++) begin
                        for (int offset = 0; offset < 36; offset++) begin
                            int writes_before;
                            writes_before = wrong_writes;
                            cut_access(kind, resets, offset, phase, words[k]);
                            if (resets != 2) begin
                                string key;
                                key = "symbol";
                                if (phase < 0) begin
                                    key = "idle";
                                end
                                if (kind == 0) begin
                                    key = {key, " write ", port_state_at_e};
                                end else begin
                                    key = {key, " read ", port_state_at_e};
                                end
                                if (wrong_writes != writes_before) begin
                                    key = {key, " BAD WRITE"};
                                end
                                if (state_count.exists(key)) begin
                                    state_count[key]++;
                                end else begin
                                    state_count[key] = 1;
                                end
                            end
                        end
                    end
                end
                $display("kind %0d resets %0d done at cycle %0d, %0d errors", kind, resets, cycle, errors);
            end
        end

        foreach (state_count[key]) begin
            $display("port at E: %-28s %0d cases", key, state_count[key]);
        end

        // Every port state of the plan's table must have been met with a symbol running
        foreach (required_rows[i]) begin
            string key;
            key = {"symbol ", required_rows[i]};
            if (!state_count.exists(key) && !state_count.exists({key, " BAD WRITE"})) begin
                fail($sformatf("no cut met the port in %s", required_rows[i]));
            end
        end
        $display("%0d cut accesses, %0d with a write outside the cut word, %0d errors", cases, wrong_writes, errors);
        $display("%0d descrambler read data checks, %0d wrong", reads_checked, read_errors);
        if (errors != 0 || read_errors != 0) begin
            $fatal(1, "RESULT FAIL");
        end
        $display("RESULT PASS");
        $finish;
    end

endmodule
