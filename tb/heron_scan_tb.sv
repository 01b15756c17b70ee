// Scan shift testbench

`timescale 1ns / 1ps

module heron_scan_tb;

    localparam int CHAINS = 16;
    localparam int CYCLES = 2400;
    localparam int LONGEST = 2000;

    logic         clock = 1'b0;
    logic [15:0]  scan_in = '0;
    logic [15:0]  scan_out;
    logic [15:0]  sent [0:CYCLES-1];
    logic [15:0]  seen [0:CYCLES-1];
    int           lengths [0:CHAINS-1];
    logic [31:0]  lfsr = 32'h1234_5678;

    // Shift clock on both clock ports
    always #2.5 clock = ~clock;

    heron_cec dut (
        .clk            (clock),
        .rst_n          (1'b1),
        .s_axis_tdata   ('0),
        .s_axis_tvalid  (1'b0),
        .s_axis_tready  (),
        .s_axis_tlast   (1'b0),
        .s_axis_tuser   (1'b0),
        .m_axis_tdata   (),
        .m_axis_tvalid  (),
        .m_axis_tready  (1'b0),
        .m_axis_tlast   (),
        .m_axis_tuser   (),
        .s_axil_aclk    (clock),
        .s_axil_aresetn (1'b1),
        .s_axil_awaddr  ('0),
        .s_axil_awvalid (1'b0),
        .s_axil_awready (),
        .s_axil_wdata   ('0),
        .s_axil_wstrb   ('0),
        .s_axil_wvalid  (1'b0),
        .s_axil_wready  (),
        .s_axil_bresp   (),
        .s_axil_bvalid  (),
        .s_axil_bready  (1'b0),
        .s_axil_araddr  ('0),
        .s_axil_arvalid (1'b0),
        .s_axil_arready (),
        .s_axil_rdata   (),
        .s_axil_rresp   (),
        .s_axil_rvalid  (),
        .s_axil_rready  (1'b0),
        .scan_en        (1'b1),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    initial begin
        int failures;
        int offset;
        int found;
        int agreed;
        logic polarity;

        // Read the expected chain lengths
        for (int c = 0; c < CHAINS; c++) begin
            if (!$value$plusargs($sformatf("chain%0d=%%d", c), lengths[c])) begin
                $display("SCAN FAIL no length given for chain %0d", c);
                $fatal(1);
            end
        end

        // Shift pseudo-random bits through every chain
        $display("scan: shifting %0d cycles through %0d chains", CYCLES, CHAINS);
        for (int t = 0; t < CYCLES; t++) begin
            @(negedge clock);
            lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
            scan_in = lfsr[15:0] ^ lfsr[31:16];
            sent[t] = scan_in;
            @(posedge clock);
            #1;
            seen[t] = scan_out;
        end

        // Find for each chain the delay at which the output repeats the input
        failures = 0;
        for (int c = 0; c < CHAINS; c++) begin
            found = -1;
            polarity = 1'b0;
            for (int d = 1; d < LONGEST; d++) begin
                for (int p = 0; p < 2; p++) begin
                    agreed = 1;
                    for (int t = d; t < CYCLES; t++) begin
                        if (seen[t][c] !== (sent[t - d][c] ^ p[0])) begin
                            agreed = 0;
                            break;
                        end
                    end
                    if (agreed && found < 0) begin
                        found = d;
                        polarity = p[0];
                    end
                end
            end
            // Sample after the edge that loads the last flop, so a chain of n flops repeats after n - 1 cycles
            offset = found - (lengths[c] - 1);
            if (found < 0) begin
                $display("SCAN FAIL chain %2d: the output never repeats the input (expected %0d flops)", c, lengths[c]);
                failures++;
            end else if (offset != 0) begin
                $display("SCAN FAIL chain %2d: delay %0d cycles, which is not %0d flops", c, found, lengths[c]);
                failures++;
            end else begin
                $display("scan: chain %2d shifts through %0d flops, %s", c, lengths[c], polarity ? "inverted" : "true");
            end
        end
        if (failures > 0) begin
            $display("SCAN FAIL %0d chains", failures);
            $fatal(1);
        end
        $display("SCAN PASS");
        $finish;
    end

endmodule
