// Heron-CEC four-state run

module heron_four_state_tb;

    // A 100 fs step holds the 444.5 ps half period exactly, so clk runs at 0.889 ns and not 0.890 ns
    timeunit 1ns;
    timeprecision 100fs;

    // Register map
    localparam logic [12:0] ADDRESS_ID       = 13'h000;
    localparam logic [12:0] ADDRESS_CONFIG   = 13'h004;
    localparam logic [12:0] ADDRESS_APPLY    = 13'h008;
    localparam logic [12:0] ADDRESS_USER0    = 13'h040;
    localparam logic [12:0] ADDRESS_SEQUENCE = 13'h1000;

    localparam logic [31:0] ID_VALUE      = 32'h4845_0001;
    localparam logic [31:0] USER0_VALUE   = 32'h8F00_0302;
    localparam logic [1:0]  RESPONSE_OKAY = 2'd0;

    // Run shape
    localparam realtime HALF_PERIOD         = 0.4445;
    localparam int      CORE_RESET_CYCLES   = 16;
    localparam int      AXIL_RESET_CYCLES   = 8;
    localparam int      SEGMENT_BEATS       = 768;
    localparam int      SEQUENCE_WRITES     = 24;
    localparam int      ANTENNAS            = 64;
    localparam int      HANDSHAKE_LIMIT     = 200;
    localparam int      OUTPUT_LIMIT        = 2000;
    localparam int      WATCHDOG_CYCLES     = 8000;

    // Checked ports
    localparam int PORT_S_AXIS_TREADY  = 0;
    localparam int PORT_M_AXIS_TVALID  = 1;
    localparam int PORT_M_AXIS_TLAST   = 2;
    localparam int PORT_M_AXIS_TUSER   = 3;
    localparam int PORT_M_AXIS_TDATA   = 4;
    localparam int PORT_SCAN_OUT       = 5;
    localparam int PORT_S_AXIL_AWREADY = 6;
    localparam int PORT_S_AXIL_WREADY  = 7;
    localparam int PORT_S_AXIL_BVALID  = 8;
    localparam int PORT_S_AXIL_BRESP   = 9;
    localparam int PORT_S_AXIL_ARREADY = 10;
    localparam int PORT_S_AXIL_RVALID  = 11;
    localparam int PORT_S_AXIL_RRESP   = 12;
    localparam int PORT_S_AXIL_RDATA   = 13;
    localparam int PORT_COUNT          = 14;

    // Ports, all inputs known from time 0
    logic         clk = 1'b1;
    logic         rst_n = 1'b0;
    logic [127:0] s_axis_tdata = '0;
    logic         s_axis_tvalid = 1'b0;
    logic         s_axis_tready;
    logic         s_axis_tlast = 1'b0;
    logic         s_axis_tuser = 1'b0;
    logic [63:0]  m_axis_tdata;
    logic         m_axis_tvalid;
    logic         m_axis_tready = 1'b1;
    logic         m_axis_tlast;
    logic         m_axis_tuser;
    logic         s_axil_aclk = 1'b0;
    logic         s_axil_aresetn = 1'b0;
    logic [12:0]  s_axil_awaddr = '0;
    logic         s_axil_awvalid = 1'b0;
    logic         s_axil_awready;
    logic [31:0]  s_axil_wdata = '0;
    logic [3:0]   s_axil_wstrb = '0;
    logic         s_axil_wvalid = 1'b0;
    logic         s_axil_wready;
    logic [1:0]   s_axil_bresp;
    logic         s_axil_bvalid;
    logic         s_axil_bready = 1'b0;
    logic [12:0]  s_axil_araddr = '0;
    logic         s_axil_arvalid = 1'b0;
    logic         s_axil_arready;
    logic [31:0]  s_axil_rdata;
    logic [1:0]   s_axil_rresp;
    logic         s_axil_rvalid;
    logic         s_axil_rready = 1'b0;
    logic         scan_en = 1'b0;
    logic [15:0]  scan_in = '0;
    logic [15:0]  scan_out;

    heron_cec dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .s_axis_tdata   (s_axis_tdata),
        .s_axis_tvalid  (s_axis_tvalid),
        .s_axis_tready  (s_axis_tready),
        .s_axis_tlast   (s_axis_tlast),
        .s_axis_tuser   (s_axis_tuser),
        .m_axis_tdata   (m_axis_tdata),
        .m_axis_tvalid  (m_axis_tvalid),
        .m_axis_tready  (m_axis_tready),
        .m_axis_tlast   (m_axis_tlast),
        .m_axis_tuser   (m_axis_tuser),
        .s_axil_aclk    (s_axil_aclk),
        .s_axil_aresetn (s_axil_aresetn),
        .s_axil_awaddr  (s_axil_awaddr),
        .s_axil_awvalid (s_axil_awvalid),
        .s_axil_awready (s_axil_awready),
        .s_axil_wdata   (s_axil_wdata),
        .s_axil_wstrb   (s_axil_wstrb),
        .s_axil_wvalid  (s_axil_wvalid),
        .s_axil_wready  (s_axil_wready),
        .s_axil_bresp   (s_axil_bresp),
        .s_axil_bvalid  (s_axil_bvalid),
        .s_axil_bready  (s_axil_bready),
        .s_axil_araddr  (s_axil_araddr),
        .s_axil_arvalid (s_axil_arvalid),
        .s_axil_arready (s_axil_arready),
        .s_axil_rdata   (s_axil_rdata),
        .s_axil_rresp   (s_axil_rresp),
        .s_axil_rvalid  (s_axil_rvalid),
        .s_axil_rready  (s_axil_rready),
        .scan_en        (scan_en),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    // Clocks
    // The core clock starts high and the register clock low, so both rise together on every other clk edge
    always #(HALF_PERIOD) clk = ~clk;

    always #(2.0 * HALF_PERIOD) s_axil_aclk = ~s_axil_aclk;

    // Edge counter
    int cycle = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // Check state
    string    port_name [PORT_COUNT];
    bit       port_failed [PORT_COUNT];
    int       failed_ports = 0;
    int       unknown_samples = 0;
    int       checked_edges = 0;
    int       run_errors = 0;
    bit       core_checked = 1'b0;
    bit       axil_checked = 1'b0;

    initial begin
        port_name[PORT_S_AXIS_TREADY] = "s_axis_tready";
        port_name[PORT_M_AXIS_TVALID] = "m_axis_tvalid";
        port_name[PORT_M_AXIS_TLAST] = "m_axis_tlast";
        port_name[PORT_M_AXIS_TUSER] = "m_axis_tuser";
        port_name[PORT_M_AXIS_TDATA] = "m_axis_tdata";
        port_name[PORT_SCAN_OUT] = "scan_out";
        port_name[PORT_S_AXIL_AWREADY] = "s_axil_awready";
        port_name[PORT_S_AXIL_WREADY] = "s_axil_wready";
        port_name[PORT_S_AXIL_BVALID] = "s_axil_bvalid";
        port_name[PORT_S_AXIL_BRESP] = "s_axil_bresp";
        port_name[PORT_S_AXIL_ARREADY] = "s_axil_arready";
        port_name[PORT_S_AXIL_RVALID] = "s_axil_rvalid";
        port_name[PORT_S_AXIL_RRESP] = "s_axil_rresp";
        port_name[PORT_S_AXIL_RDATA] = "s_axil_rdata";
    end

    // Record an unknown sample, and name each port at its first one
    task automatic check_known(input int port, input logic parity);
        if (parity !== 1'b0 && parity !== 1'b1) begin
            unknown_samples++;
            if (!port_failed[port]) begin
                port_failed[port] = 1'b1;
                failed_ports++;
                $display("four-state: %s unknown at %0.4f ns (clk edge %0d)", port_name[port], $realtime, cycle + 1);
            end
        end
    endtask

    // Check at every rising clk edge the values that edge samples. The edge counter has not stepped yet here, so
    // a report adds one to it.
    always @(posedge clk) begin
        if (core_checked || axil_checked) begin
            checked_edges++;
        end
        if (core_checked) begin
            check_known(PORT_S_AXIS_TREADY, ^s_axis_tready);
            check_known(PORT_M_AXIS_TVALID, ^m_axis_tvalid);
            check_known(PORT_M_AXIS_TLAST, ^m_axis_tlast);
            check_known(PORT_M_AXIS_TUSER, ^m_axis_tuser);
            check_known(PORT_SCAN_OUT, ^scan_out);
            if (m_axis_tvalid === 1'b1) begin
                check_known(PORT_M_AXIS_TDATA, ^m_axis_tdata);
            end
        end
        if (axil_checked) begin
            check_known(PORT_S_AXIL_AWREADY, ^s_axil_awready);
            check_known(PORT_S_AXIL_WREADY, ^s_axil_wready);
            check_known(PORT_S_AXIL_BVALID, ^s_axil_bvalid);
            check_known(PORT_S_AXIL_BRESP, ^s_axil_bresp);
            check_known(PORT_S_AXIL_ARREADY, ^s_axil_arready);
            check_known(PORT_S_AXIL_RVALID, ^s_axil_rvalid);
            check_known(PORT_S_AXIL_RRESP, ^s_axil_rresp);
            if (s_axil_rvalid === 1'b1) begin
                check_known(PORT_S_AXIL_RDATA, ^s_axil_rdata);
            end
        end
    end

    // Output word count
    int output_words = 0;
    int output_tuser_words = 0;
    int output_tlast_words = 0;

    always @(posedge clk) begin
        if (core_checked && m_axis_tvalid === 1'b1 && m_axis_tready) begin
            output_words++;
            if (m_axis_tuser === 1'b1) begin
                output_tuser_words++;
            end
            if (m_axis_tlast === 1'b1) begin
                output_tlast_words++;
            end
        end
    end

    // Verdict
    task automatic finish_run();
        $display("four-state: %0d clk edges checked, %0d unknown samples on %0d of %0d ports", checked_edges,
                 unknown_samples, failed_ports, PORT_COUNT);
        if (failed_ports == 0 && run_errors == 0) begin
            $display("FOUR-STATE PASS");
        end else begin
            $display("FOUR-STATE FAIL %0d unknown control outputs", failed_ports);
        end
        $finish(0);
    endtask

    // Stop a run that cannot go on
    task automatic abandon(input string reason);
        run_errors++;
        $display("four-state: %s", reason);
        finish_run();
    endtask

    always @(negedge clk) begin
        if (cycle > WATCHDOG_CYCLES) begin
            abandon($sformatf("watchdog after %0d clk cycles", cycle));
        end
    end

    // Register port
    // Step to the falling clk edge just before the next rising s_axil_aclk edge
    task automatic axil_step();
        @(negedge clk);
        while (s_axil_aclk) begin
            @(negedge clk);
        end
    endtask

    task automatic write_register(input logic [12:0] address, input logic [31:0] data, output logic [1:0] response);
        int  limit;
        bit  address_taken;
        bit  data_taken;
        axil_step();
        limit = cycle + 2 * HANDSHAKE_LIMIT;
        s_axil_awaddr = address;
        s_axil_awvalid = 1'b1;
        s_axil_wdata = data;
        s_axil_wstrb = 4'hF;
        s_axil_wvalid = 1'b1;
        s_axil_bready = 1'b1;

        // Address and data
        while (s_axil_awvalid || s_axil_wvalid) begin
            address_taken = s_axil_awvalid && s_axil_awready === 1'b1;
            data_taken = s_axil_wvalid && s_axil_wready === 1'b1;
            axil_step();
            if (address_taken) begin
                s_axil_awvalid = 1'b0;
            end
            if (data_taken) begin
                s_axil_wvalid = 1'b0;
            end
            if (cycle > limit) begin
                abandon($sformatf("write to %h not accepted", address));
            end
        end

        // Response
        while (s_axil_bvalid !== 1'b1) begin
            axil_step();
            if (cycle > limit) begin
                abandon($sformatf("write to %h got no response", address));
            end
        end
        response = s_axil_bresp;
        axil_step();
        s_axil_bready = 1'b0;
    endtask

    task automatic read_register(input logic [12:0] address, output logic [31:0] data, output logic [1:0] response);
        int  limit;
        bit  address_taken;
        axil_step();
        limit = cycle + 2 * HANDSHAKE_LIMIT;
        s_axil_araddr = address;
        s_axil_arvalid = 1'b1;
        s_axil_rready = 1'b1;

        // Address
        while (s_axil_arvalid) begin
            address_taken = s_axil_arready === 1'b1;
            axil_step();
            if (address_taken) begin
                s_axil_arvalid = 1'b0;
            end
            if (cycle > limit) begin
                abandon($sformatf("read of %h not accepted", address));
            end
        end

        // Data
        while (s_axil_rvalid !== 1'b1) begin
            axil_step();
            if (cycle > limit) begin
                abandon($sformatf("read of %h got no response", address));
            end
        end
        data = s_axil_rdata;
        response = s_axil_rresp;
        axil_step();
        s_axil_rready = 1'b0;
    endtask

    // A wrong value is a run error, not an unknown output
    task automatic expect_register(input logic [12:0] address, input logic [31:0] expected, input string label);
        logic [31:0] data;
        logic [1:0]  response;
        read_register(address, data, response);
        if (data !== expected || response !== RESPONSE_OKAY) begin
            run_errors++;
            $display("four-state: %s: read %h response %0d, expected %h OKAY", label, data, response, expected);
        end else begin
            $display("four-state: %s: read %h", label, data);
        end
    endtask

    task automatic write_okay(input logic [12:0] address, input logic [31:0] data, input string label);
        logic [1:0] response;
        write_register(address, data, response);
        if (response !== RESPONSE_OKAY) begin
            run_errors++;
            $display("four-state: %s: write response %0d", label, response);
        end
    endtask

    // Resets
    task automatic hold_core_reset();
        rst_n = 1'b0;
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        core_checked = 1'b1;
        $display("four-state: rst_n released at %0.4f ns after %0d clk cycles", $realtime, CORE_RESET_CYCLES);
    endtask

    task automatic hold_axil_reset();
        s_axil_aresetn = 1'b0;
        repeat (AXIL_RESET_CYCLES) @(posedge s_axil_aclk);
        axil_step();
        s_axil_aresetn = 1'b1;
        axil_checked = 1'b1;
        $display("four-state: s_axil_aresetn released at %0.4f ns after %0d s_axil_aclk cycles", $realtime,
                 AXIL_RESET_CYCLES);
    endtask

    // Sequence store
    // Load only the 48 entries of segment 0, since the run sends a one-segment symbol and the rest stays unknown
    task automatic load_sequence();
        logic [7:0] entry_i;
        logic [7:0] entry_q;
        logic [31:0] pair;
        for (int w = 0; w < SEQUENCE_WRITES; w++) begin
            for (int half = 0; half < 2; half++) begin
                entry_i = 8'(7 * (2 * w + half) + 3);
                entry_q = 8'(5 * (2 * w + half) + 1);
                pair[16 * half +: 16] = {entry_q, entry_i};
            end
            write_okay(ADDRESS_SEQUENCE + 13'(4 * w), pair, "sequence store");
        end
        $display("four-state: %0d sequence store writes done", SEQUENCE_WRITES);
    endtask

    // Input stream
    int unsigned bin_state = 32'h1357_9BDF;

    function automatic logic [15:0] next_component();
        bin_state = bin_state ^ (bin_state << 13);
        bin_state = bin_state ^ (bin_state >> 17);
        bin_state = bin_state ^ (bin_state << 5);
        return 16'($signed(bin_state[15:0]) >>> 4);
    endfunction

    // Send one segment, holding each beat until the rising edge that takes it
    task automatic send_segment();
        int  limit;
        bit  ready_seen;
        limit = cycle + SEGMENT_BEATS + HANDSHAKE_LIMIT;
        @(negedge clk);
        for (int beat = 0; beat < SEGMENT_BEATS; beat++) begin
            for (int component = 0; component < 8; component++) begin
                s_axis_tdata[16 * component +: 16] = next_component();
            end
            s_axis_tuser = beat == 0;
            s_axis_tlast = beat == SEGMENT_BEATS - 1;
            s_axis_tvalid = 1'b1;
            ready_seen = 1'b0;
            while (!ready_seen) begin
                ready_seen = s_axis_tready === 1'b1;
                @(negedge clk);
                if (cycle > limit) begin
                    abandon($sformatf("beat %0d not taken", beat));
                end
            end
        end
        s_axis_tvalid = 1'b0;
        s_axis_tuser = 1'b0;
        s_axis_tlast = 1'b0;
        $display("four-state: %0d beats sent by clk edge %0d", SEGMENT_BEATS, cycle);
    endtask

    task automatic wait_output(input int count);
        int limit;
        limit = cycle + OUTPUT_LIMIT;
        while (output_words < count) begin
            @(negedge clk);
            if (cycle > limit) begin
                abandon($sformatf("%0d of %0d m_axis words by clk edge %0d", output_words, count, cycle));
            end
        end
        $display("four-state: %0d m_axis words by clk edge %0d, %0d with tuser, %0d with tlast", output_words, cycle,
                 output_tuser_words, output_tlast_words);
        if (output_tuser_words != 1 || output_tlast_words != 1) begin
            run_errors++;
            $display("four-state: expected one tuser and one tlast word");
        end
    endtask

    // Main
    initial begin
        logic [31:0] data;
        logic [1:0]  response;
        $display("four-state: clk period %0.4f ns, s_axil_aclk period %0.4f ns", 2.0 * HALF_PERIOD, 4.0 * HALF_PERIOD);

        // Both resets from time 0
        fork
            hold_core_reset();
            hold_axil_reset();
        join

        // Register write and read
        expect_register(ADDRESS_ID, ID_VALUE, "ID");
        write_okay(ADDRESS_USER0, USER0_VALUE, "USER0");
        expect_register(ADDRESS_USER0, USER0_VALUE, "USER0");

        // One-segment symbol for user 0
        load_sequence();
        write_okay(ADDRESS_CONFIG, 32'd1, "CONFIG");
        write_okay(ADDRESS_APPLY, 32'd1, "APPLY");
        data = 32'd1;
        while (data[0] === 1'b1) begin
            read_register(ADDRESS_APPLY, data, response);
        end
        $display("four-state: staged set copied by clk edge %0d", cycle);

        // Stream traffic
        send_segment();
        wait_output(ANTENNAS);

        // Each reset alone, then one more access
        hold_core_reset();
        hold_axil_reset();
        expect_register(ADDRESS_USER0, 32'd0, "USER0 after s_axil_aresetn");

        finish_run();
    end

endmodule
