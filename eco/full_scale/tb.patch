diff -ruN a/tb/bench.mk b/tb/bench.mk
--- a/tb/bench.mk
+++ b/tb/bench.mk
@@ -4,7 +4,9 @@
 BENCH_PERIOD_NS ?= 0.889
 BENCH_SEED      ?= 1
 BENCH_JOBS      ?= 4
-BENCH_RUNS      ?= workload reset framing backpressure config gaps sequence registers receiver exponents
+BENCH_RUNS      ?= workload reset framing backpressure config gaps sequence registers receiver exponents full_scale
+BENCH_START_RUN ?= registers
+BENCH_START_SEEDS ?= 2 3 4 5 6 7
 BENCH_OR_RUN    ?= workload
 BENCH_ICARUS_RUN ?= registers
 
@@ -26,7 +28,9 @@
 		$(BENCH_RTL) $(BENCH_MODELS) $(BENCH_TB) > $(BENCH_BUILD)/verilator.log 2>&1 \
 		|| (tail -40 $(BENCH_BUILD)/verilator.log; exit 1)
 
-# Verilator closes a run with notes of its own that begin with "- ", so the verdict is the last other line
+# Verilator closes a run with notes of its own that begin with "- ", so the verdict is the last other line.
+# A flop that only a reset defines can pass from one start state and fail from another, so the short
+# register run repeats from other random start states.
 bench: $(BENCH_BUILD)/verilator/Vheron_cec_tb
 	@passed=0; failed=0; \
 	for run in $(BENCH_RUNS); do \
@@ -43,6 +47,19 @@
 		fi; \
 		grep "^FIGURE" $$log | sed 's/^/    /'; \
 	done; \
+	for seed in $(BENCH_START_SEEDS); do \
+		log=$(BENCH_BUILD)/$(BENCH_START_RUN)_start_$$seed.log; \
+		start=$$(date +%s%N); \
+		timeout 120 $< +verilator+quiet +verilator+rand+reset+2 +verilator+seed+$$seed +test=$(BENCH_START_RUN) \
+			+period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
+		milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
+		if [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ]; then \
+			passed=$$((passed + 1)); echo "bench: test=$(BENCH_START_RUN) from start state $$seed passed in $$milliseconds ms"; \
+		else \
+			failed=$$((failed + 1)); echo "bench: test=$(BENCH_START_RUN) from start state $$seed FAILED in $$milliseconds ms ($$log)"; \
+			grep -m 5 -E "ERROR|BENCH FAIL|%Error|%Fatal" $$log | sed 's/^/    /'; \
+		fi; \
+	done; \
 	echo "$$passed passed, $$failed failed"; \
 	[ $$failed -eq 0 ]
 
diff -ruN a/tb/heron_four_state_tb.sv b/tb/heron_four_state_tb.sv
--- a/tb/heron_four_state_tb.sv
+++ b/tb/heron_four_state_tb.sv
@@ -13,7 +13,7 @@
     localparam logic [12:0] ADDRESS_USER0    = 13'h040;
     localparam logic [12:0] ADDRESS_SEQUENCE = 13'h1000;
 
-    localparam logic [31:0] ID_VALUE      = 32'h4845_0001;
+    localparam logic [31:0] ID_VALUE      = 32'h4845_0002;
     localparam logic [31:0] USER0_VALUE   = 32'h8F00_0302;
     localparam logic [1:0]  RESPONSE_OKAY = 2'd0;
 
diff -ruN a/tb/heron_cec_tb.sv b/tb/heron_cec_tb.sv
--- a/tb/heron_cec_tb.sv
+++ b/tb/heron_cec_tb.sv
@@ -20,10 +20,11 @@
     localparam logic [12:0] ADDRESS_WINDOWS0      = 13'h028;
     localparam logic [12:0] ADDRESS_WINDOWS1      = 13'h02C;
     localparam logic [12:0] ADDRESS_SYMBOLS       = 13'h030;
+    localparam logic [12:0] ADDRESS_FULL_SCALE    = 13'h034;
     localparam logic [12:0] ADDRESS_USER0         = 13'h040;
     localparam logic [12:0] ADDRESS_SEQUENCE      = 13'h1000;
 
-    localparam logic [31:0] ID_VALUE   = 32'h4845_0001;
+    localparam logic [31:0] ID_VALUE   = 32'h4845_0002;
     localparam logic [31:0] USER_MASK  = 32'hBF3F_3F3F;
     localparam logic [1:0]  RESP_OKAY   = 2'd0;
     localparam logic [1:0]  RESP_SLVERR = 2'd2;
@@ -318,6 +319,9 @@
         if (core_reset_edges >= 3 && (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0)) begin
             report_error("s_axis_tready or m_axis_tvalid high during rst_n");
         end
+        if (core_reset_edges >= 3 && {m_axis_tlast, m_axis_tuser} !== 2'b00) begin
+            report_error($sformatf("m_axis_tlast %b or m_axis_tuser %b high during rst_n", m_axis_tlast, m_axis_tuser));
+        end
         if (!s_axil_aclk && axil_reset_edges >= 3) begin
             if ({s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid} !== 5'b0) begin
                 report_error("s_axil ready or valid output high during s_axil_aresetn");
@@ -426,6 +430,7 @@
     int          score_index = 0;
     int          tuser_words = 0;
     int          ready_percent = 100;
+    bit          hold_last_word = 1'b0;
     int          output_segments = 0;
     bit          output_at_segment_start = 1'b1;
     bit          output_first_recorded = 1'b0;
@@ -488,6 +493,9 @@
     always @(negedge clk) begin
         // Decide tready first, because it meets the tvalid seen now at the next rising edge
         m_axis_tready = ready_percent >= 100 || random_below(100) < ready_percent;
+        if (hold_last_word && m_axis_tvalid === 1'b1 && m_axis_tlast === 1'b1) begin
+            m_axis_tready = 1'b0;
+        end
 
         // Drop segment tracking while the core is in reset, since a reset cuts the stream
         if (core_reset_edges != 0) begin
@@ -1189,6 +1197,27 @@
         expect_register(ADDRESS_FRAMING2, 32'd0, "FRAMING2 after CLEAR");
         expect_register(ADDRESS_LATENCY, 32'h0000_00FF, "LATENCY after CLEAR");
         expect_register(ADDRESS_STATUS, {24'd0, 6'd3, 1'b0, 1'b1}, "STATUS after the last symbol");
+
+        // One-beat symbol, then part of its next segment
+        restart_output_tracking(SCORE_IGNORE);
+        for (int i = beat_count; i <= beat_count + 400; i++) begin
+            stimulus[i] = '0;
+        end
+        stimulus[beat_count][129:128] = 2'b11;
+        stream_beats(beat_count, beat_count + 401);
+        wait_stream_done(2000);
+        expect_register(ADDRESS_FRAMING0, 32'd1, "FRAMING0 after a one-beat symbol");
+        expect_register(ADDRESS_FRAMING1, 32'd0, "FRAMING1 after a one-beat symbol");
+        expect_register(ADDRESS_FRAMING2, 32'd0, "FRAMING2 after a one-beat symbol");
+        $display("early tlast counted at cycle %0d", cycle);
+
+        // Core reset with a segment in the pipeline and one in the grid
+        pulse_core_reset(16);
+        wait_cycles(8);
+        expect_register(ADDRESS_FRAMING0, 32'd0, "FRAMING0 after rst_n");
+        expect_register(ADDRESS_FRAMING1, 32'd0, "FRAMING1 after rst_n");
+        expect_register(ADDRESS_FRAMING2, 32'd0, "FRAMING2 after rst_n");
+        $display("framing counters after rst_n checked at cycle %0d", cycle);
     endtask
 
     // ------------------------------------------------------------------
@@ -1415,7 +1444,7 @@
         logic [31:0] data;
         logic [31:0] windows [0:1];
         logic [1:0]  response;
-        logic [12:0] unmapped [0:6];
+        logic [12:0] unmapped [0:5];
         watchdog_cycles = 40000;
 
         // Reset values
@@ -1431,6 +1460,7 @@
         expect_register(ADDRESS_WINDOWS0, 32'd0, "WINDOWS0 reset value");
         expect_register(ADDRESS_WINDOWS1, 32'd0, "WINDOWS1 reset value");
         expect_register(ADDRESS_SYMBOLS, 32'd0, "SYMBOLS reset value");
+        expect_register(ADDRESS_FULL_SCALE, 32'd0, "FULL_SCALE reset value");
         for (int u = 0; u < 8; u++) begin
             expect_register(ADDRESS_USER0 + 13'(4 * u), 32'd0, "USER reset value");
         end
@@ -1459,7 +1489,7 @@
         $display("field masks checked at cycle %0d", cycle);
 
         // Writes to read-only registers are ignored and answered OKAY
-        for (logic [12:0] a = ADDRESS_ID; a <= ADDRESS_SYMBOLS; a += 13'h4) begin
+        for (logic [12:0] a = ADDRESS_ID; a <= ADDRESS_FULL_SCALE; a += 13'h4) begin
             if (a == ADDRESS_CONFIG || a == ADDRESS_APPLY || a == ADDRESS_CLEAR) begin
                 continue;
             end
@@ -1469,8 +1499,8 @@
         end
 
         // Unmapped addresses
-        unmapped = '{13'h034, 13'h038, 13'h03C, 13'h060, 13'h100, 13'h800, 13'hFFC};
-        for (int i = 0; i < 7; i++) begin
+        unmapped = '{13'h038, 13'h03C, 13'h060, 13'h100, 13'h800, 13'hFFC};
+        for (int i = 0; i < 6; i++) begin
             expect_response(1'b0, unmapped[i], RESP_DECERR);
             expect_response(1'b1, unmapped[i], RESP_DECERR);
         end
@@ -1519,6 +1549,23 @@
         write_register(ADDRESS_CLEAR, 32'd1);
         expect_register(ADDRESS_CLEAR, 32'd0, "CLEAR after a write");
         expect_register(ADDRESS_LATENCY, 32'h0000_00FF, "LATENCY after CLEAR");
+        expect_register(ADDRESS_FULL_SCALE, 32'd0, "FULL_SCALE after CLEAR");
+
+        // FULL_SCALE while the core is in reset
+        fork
+            pulse_core_reset(40);
+            begin
+                wait_cycles(6);
+                axil_read(ADDRESS_FULL_SCALE, data, response);
+                if (response !== RESP_SLVERR || data !== 32'd0) begin
+                    report_error($sformatf("read of FULL_SCALE during rst_n: response %0d data %h", response, data));
+                end
+                expect_response(1'b1, ADDRESS_FULL_SCALE, RESP_SLVERR);
+            end
+        join
+        wait_cycles(8);
+        expect_register(ADDRESS_FULL_SCALE, 32'd0, "FULL_SCALE after rst_n");
+        $display("FULL_SCALE in and after rst_n checked at cycle %0d", cycle);
         expect_register(ADDRESS_ID, ID_VALUE, "ID at the end");
     endtask
 
@@ -1772,6 +1819,22 @@
         finish_words(40000);
         read_latency();
         expect_register(ADDRESS_SYMBOLS, 32'd1, "SYMBOLS after both resets");
+
+        // Core reset with a segment's last word waiting on m_axis
+        restart_output_tracking(SCORE_IGNORE);
+        hold_last_word = 1'b1;
+        stream_beats(second, second + SEGMENT_BEATS);
+        wait (m_axis_tvalid === 1'b1 && m_axis_tlast === 1'b1);
+        $display("last word of a segment held at cycle %0d", cycle);
+        wait_cycles(4);
+        pulse_core_reset(16);
+        hold_last_word = 1'b0;
+        wait_cycles(8);
+        if (m_axis_tvalid !== 1'b0 || {m_axis_tlast, m_axis_tuser} !== 2'b00) begin
+            report_error($sformatf("m_axis after a reset that cut a held last word: tvalid %b tlast %b tuser %b",
+                                   m_axis_tvalid, m_axis_tlast, m_axis_tuser));
+        end
+        $display("core reset with a held last word done at cycle %0d", cycle);
     endtask
 
     // Resets against single accesses
@@ -1859,6 +1922,681 @@
     endtask
 
     // ------------------------------------------------------------------
+    // Run: full-scale counts
+
+    localparam int PLAN_STREAM       = 1;
+    localparam int PLAN_STREAM_READS = 2;
+    localparam int PLAN_STREAM_CLEAR = 3;
+    localparam int PLAN_READ         = 4;
+    localparam int PLAN_WRITE        = 5;
+    localparam int PLAN_CLEAR        = 6;
+    localparam int PLAN_RESET        = 7;
+    localparam int MAX_STEPS         = 64;
+    localparam int STORED_SEGMENTS   = 2;
+    localparam int BIN_COUNT_EDGE    = 7;
+    localparam int WINDOW_COUNT_EDGE = 50;
+    localparam int PROFILE_EDGES     = ANTENNAS * SLOT + WINDOW_COUNT_EDGE + 8;
+    localparam int DRAIN_CYCLES      = 3000;
+
+    // Register reset inside a segment's counts
+    localparam int REGISTER_RESET_READ   = 40;
+    localparam int REGISTER_RESET_EDGE   = 64;
+    localparam int REGISTER_RESET_LENGTH = 24;
+
+    // What a CLEAR's edge holds
+    localparam int EDGE_BINS    = 0;
+    localparam int EDGE_BOTH    = 1;
+    localparam int EDGE_WINDOWS = 2;
+    localparam int EDGE_QUIET   = 3;
+
+    logic [31:0] plan_items [0:6*MAX_STEPS-1];
+    logic [71:0] slot_counts [0:STORED_SEGMENTS*ANTENNAS-1];
+    int          plan_step_count = 0;
+    int          bin_profile [0:STORED_SEGMENTS-1][0:PROFILE_EDGES-1];
+    int          window_profile [0:STORED_SEGMENTS-1][0:PROFILE_EDGES-1];
+    int          segment_bins [0:STORED_SEGMENTS-1];
+    int          segment_windows [0:STORED_SEGMENTS-1];
+    int          clears_on [0:3] = '{0, 0, 0, 0};
+    logic [31:0] full_scale_value = '0;
+    int          clear_latency = 0;
+    int          configuration = -1;
+    int          words_due = 0;
+    int          stream_latency = -1;
+
+    task automatic load_full_scale_tables();
+        for (int i = 0; i < 6 * MAX_STEPS; i++) begin
+            plan_items[i] = '1;
+        end
+        for (int i = 0; i < STORED_SEGMENTS * ANTENNAS; i++) begin
+            slot_counts[i] = '1;
+        end
+        $readmemh({case_folder, "/plan.hex"}, plan_items);
+        $readmemh({case_folder, "/slots.hex"}, slot_counts);
+        plan_step_count = 0;
+        while (plan_step_count < MAX_STEPS && plan_items[6 * plan_step_count] !== 32'hFFFF_FFFF) begin
+            plan_step_count++;
+        end
+        if (plan_step_count == 0 || plan_step_count == MAX_STEPS
+            || slot_counts[STORED_SEGMENTS * ANTENNAS - 1] === '1) begin
+            fail($sformatf("%s: plan.hex or slots.hex missing", case_folder));
+        end
+
+        // Spread each slot's counts over the edges after the first grid read of its segment
+        for (int s = 0; s < STORED_SEGMENTS; s++) begin
+            segment_bins[s] = 0;
+            segment_windows[s] = 0;
+            for (int r = 0; r < PROFILE_EDGES; r++) begin
+                bin_profile[s][r] = 0;
+                window_profile[s][r] = 0;
+            end
+            for (int a = 0; a < ANTENNAS; a++) begin
+                for (int c = 0; c < SLOT; c++) begin
+                    bin_profile[s][SLOT * a + BIN_COUNT_EDGE + c] += int'(slot_counts[ANTENNAS * s + a][4 * c +: 4]);
+                    segment_bins[s] += int'(slot_counts[ANTENNAS * s + a][4 * c +: 4]);
+                end
+                for (int u = 0; u < 8; u++) begin
+                    window_profile[s][SLOT * a + WINDOW_COUNT_EDGE + u] += int'(slot_counts[ANTENNAS * s + a][64 + u]);
+                    segment_windows[s] += int'(slot_counts[ANTENNAS * s + a][64 + u]);
+                end
+            end
+            $display("segment %0d: %0d bins and %0d windows at a limit", s, segment_bins[s], segment_windows[s]);
+        end
+        $display("plan of %0d steps", plan_step_count);
+    endtask
+
+    function automatic logic [31:0] saturated(input int bin_total, input int window_total);
+        return {16'(window_total > 65535 ? 65535 : window_total), 16'(bin_total > 65535 ? 65535 : bin_total)};
+    endfunction
+
+    // FULL_SCALE after edge at_edge of a segment whose slot 0 reads the grid at edge start, counted on from base,
+    // and zeroed at clear_edge unless that is negative
+    function automatic logic [31:0] counts_at(input int segment, input logic [31:0] base, input int start,
+                                              input int clear_edge, input int at_edge);
+        int bin_total;
+        int window_total;
+        int from;
+        bin_total = int'(base[15:0]);
+        window_total = int'(base[31:16]);
+        from = 0;
+        if (clear_edge >= 0 && at_edge >= clear_edge) begin
+            bin_total = 0;
+            window_total = 0;
+            from = max_int(clear_edge - start + 1, 0);
+        end
+        for (int r = from; r <= at_edge - start && r < PROFILE_EDGES; r++) begin
+            bin_total += bin_profile[segment][r];
+            window_total += window_profile[segment][r];
+        end
+        return saturated(bin_total, window_total);
+    endfunction
+
+    function automatic int bins_due(input int segment, input int offset);
+        return offset >= 0 && offset < PROFILE_EDGES ? bin_profile[segment][offset] : 0;
+    endfunction
+
+    function automatic int windows_due(input int segment, input int offset);
+        return offset >= 0 && offset < PROFILE_EDGES ? window_profile[segment][offset] : 0;
+    endfunction
+
+    function automatic int edge_kind(input int segment, input int offset);
+        bit has_bins;
+        bit has_windows;
+        has_bins = bins_due(segment, offset) > 0;
+        has_windows = windows_due(segment, offset) > 0;
+        return has_bins ? (has_windows ? EDGE_BOTH : EDGE_BINS) : (has_windows ? EDGE_WINDOWS : EDGE_QUIET);
+    endfunction
+
+    function automatic string edge_kind_name(input int kind);
+        case (kind)
+            EDGE_BINS: return "a bin count alone";
+            EDGE_BOTH: return "a bin and a window count";
+            EDGE_WINDOWS: return "a window count alone";
+            default: return "no count";
+        endcase
+    endfunction
+
+    // A read returns the counts made up to the edge before its rvalid rose. The master sees rvalid at the point
+    // after the edge that raised it, so that edge is axil_response_cycle - 1. Before the segment's last beat is
+    // in (start negative), no count can change.
+    task automatic check_stream_read(input logic [31:0] data, input logic [1:0] response, input int segment,
+                                     input logic [31:0] base, input int start, input int clear_edge);
+        int          counted_edge;
+        logic [31:0] expected;
+        string       where;
+        counted_edge = axil_response_cycle - 2;
+        expected = start < 0 ? base : counts_at(segment, base, start, clear_edge, counted_edge);
+
+        // Name the edge with if and else, because Icarus rejects a ternary of two strings
+        if (start < 0) begin
+            where = "before the last beat";
+        end
+        else begin
+            where = $sformatf("G + %0d", counted_edge - start);
+        end
+        if (response !== RESP_OKAY || data !== expected) begin
+            report_error($sformatf("FULL_SCALE up to edge %0d (%s): response %0d data %h, expected %h", counted_edge,
+                                   where, response, data, expected));
+        end
+    endtask
+
+    function automatic int configuration_words(input int index);
+        int users;
+        users = 0;
+        for (int k = 0; k < register_line_count; k++) begin
+            if (register_items[3 * k] == index && register_items[3 * k + 1] >= 32'(ADDRESS_USER0)
+                && register_items[3 * k + 1] < 32'(ADDRESS_USER0) + 32 && register_items[3 * k + 2][31]) begin
+                users++;
+            end
+        end
+        return users * ANTENNAS;
+    endfunction
+
+    // Apply between symbols, then wait out the publish of the windows
+    task automatic use_configuration(input int index);
+        bit written;
+        if (index == configuration) begin
+            return;
+        end
+        write_symbol_registers(index, written);
+        write_register(ADDRESS_APPLY, 32'd1);
+        wait_apply_clear(40);
+        wait_cycles(100);
+        configuration = index;
+        $display("configuration %0d applied at cycle %0d, %0d words a segment", index, cycle,
+                 configuration_words(index));
+    endtask
+
+    // The write's first point and its clear edge are a fixed distance apart while the block is idle. The master
+    // sees bvalid at the point after the edge B that raised it, and that point's cycle is the clear edge B + 1.
+    task automatic measure_clear_latency();
+        logic [1:0] response;
+        int         point;
+        axil_step();
+        point = cycle;
+        axil_write(ADDRESS_CLEAR, 32'd1, 4'hF, response);
+        clear_latency = axil_response_cycle - point;
+        if (response !== RESP_OKAY) begin
+            report_error($sformatf("CLEAR: response %0d", response));
+        end
+        $display("a CLEAR started at a point clears %0d edges later", clear_latency);
+    endtask
+
+    // Start the write so that bvalid rises the edge before target, which is then the clear edge
+    task automatic clear_at(input int target, output int landed);
+        logic [1:0] response;
+        int         point;
+        point = target - clear_latency;
+        if (point % 2 != 0 || point < cycle + 2) begin
+            report_error($sformatf("CLEAR at edge %0d cannot be reached from cycle %0d", target, cycle));
+        end
+        while (cycle < point) begin
+            axil_step();
+        end
+        axil_write(ADDRESS_CLEAR, 32'd1, 4'hF, response);
+        landed = axil_response_cycle;
+        if (response !== RESP_OKAY) begin
+            report_error($sformatf("CLEAR aimed at edge %0d: response %0d", target, response));
+        end
+        if (landed != target) begin
+            report_error($sformatf("CLEAR cleared at edge %0d, aimed at %0d", landed, target));
+        end
+    endtask
+
+    // Present the first beat so that the first grid read falls on an edge of the given parity. The driver puts
+    // the beat out at the next falling edge, the block takes all 768 beats on consecutive edges, and the first
+    // grid read comes START_DELAY edges after the last.
+    task automatic start_segment_aligned(input int segment, input int parity);
+        @(negedge clk);
+        while ((cycle + 1 + SEGMENT_BEATS + START_DELAY) % 2 != parity) begin
+            @(negedge clk);
+        end
+        #(half_period / 2.0);
+        stream_beats(SEGMENT_BEATS * segment, SEGMENT_BEATS * (segment + 1));
+    endtask
+
+    // Check a single segment's start against its first word, then take its counts
+    task automatic finish_segment(input int segment, input logic [31:0] base, input int start, input int parity,
+                                  input int clear_edge, input int first_output);
+        int expected_first;
+        while (cycle < start + PROFILE_EDGES + LATENCY_LIMIT) begin
+            @(negedge clk);
+        end
+        if (start % 2 != parity) begin
+            report_error($sformatf("segment started at edge %0d, aimed at an %s edge", start,
+                                   parity == 0 ? "even" : "odd"));
+        end
+        if (stream_latency < 0) begin
+            read_latency();
+            stream_latency = latency_largest;
+        end
+        if (configuration_words(configuration) > 0) begin
+            expected_first = start + 63 * SLOT + stream_latency + STREAM_DELAY;
+            if ((output_segments == first_output && !output_first_recorded)
+                || output_first_cycle[first_output] != expected_first) begin
+                report_error($sformatf("first word of the segment at edge %0d, expected %0d from its start at %0d",
+                                       output_first_cycle[first_output], expected_first, start));
+            end
+        end
+        full_scale_value = counts_at(segment, base, start, clear_edge, start + PROFILE_EDGES);
+    endtask
+
+    // Aim a CLEAR at edge G + offset, name what that edge holds, and read FULL_SCALE right after it
+    task automatic clear_in_segment(input int segment, input logic [31:0] base, input int start, input int offset,
+                                    output int clear_edge);
+        logic [31:0] data;
+        logic [1:0]  response;
+        int          kind;
+        clear_at(start + offset, clear_edge);
+        kind = edge_kind(segment, clear_edge - start);
+        clears_on[kind]++;
+        $display("CLEAR at edge %0d, G + %0d, on %s (%0d bins and %0d windows due there)", clear_edge,
+                 clear_edge - start, edge_kind_name(kind), bins_due(segment, clear_edge - start),
+                 windows_due(segment, clear_edge - start));
+
+        // Read once after the clear
+        axil_read(ADDRESS_FULL_SCALE, data, response);
+        check_stream_read(data, response, segment, base, start, clear_edge);
+        $display("FULL_SCALE %h up to edge %0d, after the CLEAR", data, axil_response_cycle - 2);
+    endtask
+
+    // Pulse s_axil_aresetn alone over counts of both kinds, and read FULL_SCALE on each side of the pulse
+    task automatic pulse_register_reset_in_segment(input int segment, input logic [31:0] base, input int start);
+        logic [31:0] data;
+        logic [1:0]  response;
+        logic [31:0] held_start;
+        logic [31:0] held_end;
+        int          held_from;
+        int          released;
+
+        // Read once before the pulse
+        while (cycle < start + REGISTER_RESET_READ) begin
+            axil_step();
+        end
+        axil_read(ADDRESS_FULL_SCALE, data, response);
+        check_stream_read(data, response, segment, base, start, -1);
+        $display("FULL_SCALE %h up to edge %0d, before s_axil_aresetn", data, axil_response_cycle - 2);
+
+        // Hold the register block in reset
+        while (cycle < start + REGISTER_RESET_EDGE) begin
+            axil_step();
+        end
+        pulse_axil_reset(REGISTER_RESET_LENGTH);
+        released = cycle;
+        held_from = released - 2 * REGISTER_RESET_LENGTH;
+        held_start = counts_at(segment, base, start, -1, held_from);
+        held_end = counts_at(segment, base, start, -1, released);
+        $display("s_axil_aresetn low from G + %0d to G + %0d, over %0d bin and %0d window counts",
+                 held_from - start, released - start, held_end[15:0] - held_start[15:0],
+                 held_end[31:16] - held_start[31:16]);
+        if (held_end[15:0] == held_start[15:0] || held_end[31:16] == held_start[31:16]) begin
+            report_error("the s_axil_aresetn pulse covers no bin or no window count");
+        end
+
+        // Read once after it
+        axil_read(ADDRESS_FULL_SCALE, data, response);
+        check_stream_read(data, response, segment, base, start, -1);
+        $display("FULL_SCALE %h up to edge %0d, after s_axil_aresetn", data, axil_response_cycle - 2);
+    endtask
+
+    task automatic run_plan_stream(input int op, input int segment, input int count, input int offset);
+        logic [31:0] base;
+        logic [31:0] data;
+        logic [1:0]  response;
+        int          tlast_before;
+        int          first_output;
+        int          start;
+        int          parity;
+        int          clear_edge;
+        int          reads;
+        int          bin_total;
+        int          window_total;
+        base = full_scale_value;
+        tlast_before = input_tlast_count;
+        first_output = output_segments;
+        clear_edge = -1;
+
+        // Repeat a segment back to back, with no edge to check
+        if (count > 1) begin
+            for (int r = 0; r < count; r++) begin
+                stream_beats(SEGMENT_BEATS * segment, SEGMENT_BEATS * (segment + 1));
+            end
+            wait (input_tlast_count >= tlast_before + count);
+            wait_cycles(DRAIN_CYCLES);
+            bin_total = int'(base[15:0]) + count * segment_bins[segment];
+            window_total = int'(base[31:16]) + count * segment_windows[segment];
+            full_scale_value = saturated(bin_total, window_total);
+            words_due += count * configuration_words(configuration);
+            $display("%0d segments streamed by cycle %0d", count, cycle);
+            return;
+        end
+
+        // Start one segment from idle. A CLEAR lands one edge after a rising edge of s_axil_aclk, always an even
+        // edge, so a segment with a CLEAR starts on an edge of its offset's parity.
+        parity = op == PLAN_STREAM_CLEAR ? offset % 2 : 0;
+        start_segment_aligned(segment, parity);
+
+        // Read all through the segment
+        if (op == PLAN_STREAM_READS) begin
+            reads = 0;
+            start = -1;
+            while (start < 0 || cycle < start + PROFILE_EDGES + 8) begin
+                axil_read(ADDRESS_FULL_SCALE, data, response);
+                if (start < 0 && input_tlast_count > tlast_before) begin
+                    start = input_tlast_cycle[tlast_before] + START_DELAY;
+                end
+                check_stream_read(data, response, segment, base, start, -1);
+                reads++;
+            end
+            $display("%0d reads of FULL_SCALE through the segment, last %h", reads, data);
+        end
+        else begin
+            wait (input_tlast_count > tlast_before);
+            start = input_tlast_cycle[tlast_before] + START_DELAY;
+
+            // Aim a CLEAR at one of its edges, or pulse the register reset through its counts
+            if (op == PLAN_STREAM_CLEAR) begin
+                clear_in_segment(segment, base, start, offset, clear_edge);
+            end
+            else begin
+                pulse_register_reset_in_segment(segment, base, start);
+            end
+        end
+        finish_segment(segment, base, start, parity, clear_edge, first_output);
+        words_due += configuration_words(configuration);
+        $display("segment %0d started at edge %0d", segment, start);
+
+        // Write the staging registers again before the next stream, since the register reset cleared them
+        if (op == PLAN_STREAM) begin
+            configuration = -1;
+        end
+    endtask
+
+    task automatic run_plan_step(input int step);
+        int          op;
+        int          segment;
+        int          index;
+        int          count;
+        int          offset;
+        int          released;
+        logic [31:0] value;
+        logic [31:0] data;
+        logic [1:0]  response;
+        string       what;
+        op = int'(plan_items[6 * step]);
+        segment = int'(plan_items[6 * step + 1]);
+        index = int'(plan_items[6 * step + 2]);
+        count = int'(plan_items[6 * step + 3]);
+        offset = int'(plan_items[6 * step + 4]);
+        value = plan_items[6 * step + 5];
+        case (op)
+            PLAN_STREAM, PLAN_STREAM_READS, PLAN_STREAM_CLEAR: begin
+                use_configuration(index);
+                wait_words(words_due, 4000);
+                what = op == PLAN_STREAM_READS ? " with reads"
+                     : (op == PLAN_STREAM_CLEAR ? " with a CLEAR"
+                     : (count == 1 ? " with s_axil_aresetn" : ""));
+                $display("step %0d: segment %0d%s, %0d times, from cycle %0d", step, segment, what, count, cycle);
+                run_plan_stream(op, segment, count, offset);
+            end
+            PLAN_READ: begin
+                axil_read(ADDRESS_FULL_SCALE, data, response);
+                $display("step %0d: FULL_SCALE %h at cycle %0d, expected %h", step, data, cycle, full_scale_value);
+                if (response !== RESP_OKAY || data !== full_scale_value) begin
+                    report_error($sformatf("step %0d: FULL_SCALE response %0d data %h, expected %h", step, response,
+                                           data, full_scale_value));
+                end
+                if (full_scale_value !== value) begin
+                    report_error($sformatf("step %0d: the slot tables give %h where plan.hex expects %h", step,
+                                           full_scale_value, value));
+                end
+            end
+            PLAN_WRITE: begin
+                axil_write(ADDRESS_FULL_SCALE, value, 4'hF, response);
+                $display("step %0d: wrote %h to FULL_SCALE, response %0d", step, value, response);
+                if (response !== RESP_OKAY) begin
+                    report_error($sformatf("step %0d: write to FULL_SCALE: response %0d", step, response));
+                end
+            end
+            PLAN_CLEAR: begin
+                write_register(ADDRESS_CLEAR, 32'd1);
+                full_scale_value = '0;
+                $display("step %0d: CLEAR at cycle %0d", step, cycle);
+            end
+            PLAN_RESET: begin
+                wait_words(words_due, 4000);
+                fork
+                    pulse_core_reset(64);
+                    begin
+                        wait_cycles(8);
+                        axil_read(ADDRESS_FULL_SCALE, data, response);
+                        if (response !== RESP_SLVERR || data !== 32'd0) begin
+                            report_error($sformatf("step %0d: FULL_SCALE read during rst_n: response %0d data %h", step,
+                                                   response, data));
+                        end
+                        axil_write(ADDRESS_FULL_SCALE, 32'hFFFF_FFFF, 4'hF, response);
+                        if (response !== RESP_SLVERR) begin
+                            report_error($sformatf("step %0d: write to FULL_SCALE during rst_n: response %0d", step,
+                                                   response));
+                        end
+                        if (rst_n) begin
+                            report_error($sformatf("step %0d: the accesses outlasted rst_n", step));
+                        end
+                    end
+                join
+
+                // Read at once. The core may still be in reset for two edges, so either response is right.
+                released = cycle + 1;
+                axil_read(ADDRESS_FULL_SCALE, data, response);
+                $display("step %0d: FULL_SCALE read after rst_n, taken %0d edges after its rise: response %0d data %h",
+                         step, axil_accept_cycle - 1 - released, response, data);
+                if (data !== 32'd0 || (response !== RESP_OKAY && response !== RESP_SLVERR)) begin
+                    report_error($sformatf("step %0d: FULL_SCALE read right after rst_n: response %0d data %h", step,
+                                           response, data));
+                end
+                full_scale_value = '0;
+            end
+            default: fail($sformatf("step %0d: unknown plan operation %0d", step, op));
+        endcase
+    endtask
+
+    // Write and read offered together
+    task automatic write_read_together(input logic [12:0] write_address, input logic [31:0] write_data,
+                                       input logic [12:0] read_address, output logic [1:0] write_response,
+                                       output logic [31:0] read_data, output logic [1:0] read_response,
+                                       output int write_seen, output int read_seen);
+        int  offered;
+        int  limit;
+        int  aw_accepted;
+        int  w_accepted;
+        int  ar_accepted;
+        bit  aw_fire;
+        bit  w_fire;
+        bit  ar_fire;
+        bit  b_fire;
+        bit  r_fire;
+        bit  b_done;
+        bit  r_done;
+        axil_acquire();
+        s_axil_awaddr = write_address;
+        s_axil_awvalid = 1'b1;
+        s_axil_wdata = write_data;
+        s_axil_wstrb = 4'hF;
+        s_axil_wvalid = 1'b1;
+        s_axil_araddr = read_address;
+        s_axil_arvalid = 1'b1;
+        s_axil_bready = 1'b1;
+        s_axil_rready = 1'b1;
+        write_outstanding = 1'b1;
+        read_outstanding = 1'b1;
+        write_response = 2'bxx;
+        read_data = 'x;
+        read_response = 2'bxx;
+        write_seen = -1;
+        read_seen = -1;
+        aw_accepted = -1;
+        w_accepted = -1;
+        ar_accepted = -1;
+        b_done = 1'b0;
+        r_done = 1'b0;
+        offered = cycle;
+        limit = cycle + 400;
+        while (!(b_done && r_done)) begin
+            aw_fire = s_axil_awvalid && s_axil_awready === 1'b1;
+            w_fire = s_axil_wvalid && s_axil_wready === 1'b1;
+            ar_fire = s_axil_arvalid && s_axil_arready === 1'b1;
+            if (s_axil_bvalid === 1'b1 && write_seen < 0) begin
+                write_seen = cycle;
+            end
+            if (s_axil_rvalid === 1'b1 && read_seen < 0) begin
+                read_seen = cycle;
+            end
+            b_fire = s_axil_bvalid === 1'b1 && s_axil_bready;
+            r_fire = s_axil_rvalid === 1'b1 && s_axil_rready;
+            if (b_fire) begin
+                write_response = s_axil_bresp;
+            end
+            if (r_fire) begin
+                read_data = s_axil_rdata;
+                read_response = s_axil_rresp;
+            end
+            axil_step();
+            if (aw_fire) begin
+                s_axil_awvalid = 1'b0;
+                aw_accepted = cycle;
+            end
+            if (w_fire) begin
+                s_axil_wvalid = 1'b0;
+                w_accepted = cycle;
+            end
+            if (ar_fire) begin
+                s_axil_arvalid = 1'b0;
+                ar_accepted = cycle;
+            end
+            if (b_fire) begin
+                s_axil_bready = 1'b0;
+                b_done = 1'b1;
+            end
+            if (r_fire) begin
+                s_axil_rready = 1'b0;
+                r_done = 1'b1;
+            end
+            if (cycle > limit) begin
+                fail($sformatf("write of %h and read of %h offered together got no responses", write_address,
+                               read_address));
+            end
+        end
+        write_outstanding = 1'b0;
+        read_outstanding = 1'b0;
+        axil_busy = 1'b0;
+        $display("write of %h, read of %h offered at cycle %0d: AW, W, AR in at %0d, %0d, %0d, bvalid %0d, rvalid %0d",
+                 write_address, read_address, offered, aw_accepted, w_accepted, ar_accepted, write_seen, read_seen);
+
+        // Unless all three are held together, the pair never meets in the register block
+        if (aw_accepted != ar_accepted || w_accepted != ar_accepted) begin
+            report_error($sformatf("write of %h and read of %h were not accepted in one cycle", write_address,
+                                   read_address));
+        end
+    endtask
+
+    // Write answered first
+    task automatic check_write_first(input string what, input logic [1:0] write_response,
+                                     input logic [1:0] read_response, input int write_seen, input int read_seen);
+        if (write_response !== RESP_OKAY || read_response !== RESP_OKAY) begin
+            report_error($sformatf("%s: write response %0d, read response %0d", what, write_response, read_response));
+        end
+        if (read_seen <= write_seen) begin
+            report_error($sformatf("%s: rvalid seen at cycle %0d, bvalid at %0d, so the read did not wait",
+                                   what, read_seen, write_seen));
+        end
+    endtask
+
+    // Requests that meet FULL_SCALE
+    task automatic meet_full_scale();
+        logic [31:0] config_value;
+        logic [31:0] data;
+        logic [1:0]  write_response;
+        logic [1:0]  read_response;
+        int          write_seen;
+        int          read_seen;
+
+        // Counts to read
+        if (full_scale_value[15:0] == 16'd0 || full_scale_value[31:16] == 16'd0) begin
+            report_error($sformatf("FULL_SCALE %h has a zero half, so a read out of order may not show",
+                                   full_scale_value));
+        end
+        expect_register(ADDRESS_FULL_SCALE, full_scale_value, "FULL_SCALE before the requests that meet");
+        read_register(ADDRESS_CONFIG, config_value);
+        config_value = config_value == 32'h0000_0111 ? 32'h0000_0022 : 32'h0000_0111;
+
+        // CONFIG write with a FULL_SCALE read
+        write_read_together(ADDRESS_CONFIG, config_value, ADDRESS_FULL_SCALE, write_response, data, read_response,
+                            write_seen, read_seen);
+        check_write_first("CONFIG write with a FULL_SCALE read", write_response, read_response, write_seen,
+                          read_seen);
+        if (data !== full_scale_value) begin
+            report_error($sformatf("FULL_SCALE read behind a CONFIG write: %h, expected %h", data, full_scale_value));
+        end
+        expect_register(ADDRESS_CONFIG, config_value, "CONFIG written with a FULL_SCALE read");
+        $display("CONFIG write %h with a FULL_SCALE read %h checked at cycle %0d", config_value, data, cycle);
+
+        // FULL_SCALE write with a CONFIG read
+        write_read_together(ADDRESS_FULL_SCALE, ~full_scale_value, ADDRESS_CONFIG, write_response, data,
+                            read_response, write_seen, read_seen);
+        check_write_first("FULL_SCALE write with a CONFIG read", write_response, read_response, write_seen,
+                          read_seen);
+        if (data !== config_value) begin
+            report_error($sformatf("CONFIG read behind a FULL_SCALE write: %h, expected %h", data, config_value));
+        end
+        expect_register(ADDRESS_FULL_SCALE, full_scale_value, "FULL_SCALE after a write with a CONFIG read");
+        $display("FULL_SCALE write %h with a CONFIG read %h checked at cycle %0d", ~full_scale_value, data, cycle);
+
+        // CLEAR write with a FULL_SCALE read
+        write_read_together(ADDRESS_CLEAR, 32'd1, ADDRESS_FULL_SCALE, write_response, data, read_response,
+                            write_seen, read_seen);
+        check_write_first("CLEAR write with a FULL_SCALE read", write_response, read_response, write_seen,
+                          read_seen);
+
+        // The CLEAR zeroes the counts at the edge after its bvalid, and a read returns them up to the edge before
+        // its rvalid. A read that waits for the write reads zero, and one taken with it the old counts.
+        full_scale_value = '0;
+        if (data !== full_scale_value) begin
+            report_error($sformatf("FULL_SCALE read behind a CLEAR: %h, expected %h", data, full_scale_value));
+        end
+        expect_register(ADDRESS_FULL_SCALE, full_scale_value, "FULL_SCALE after a CLEAR with a read");
+        $display("CLEAR with a FULL_SCALE read %h checked at cycle %0d", data, cycle);
+    endtask
+
+    task automatic run_full_scale();
+        watchdog_cycles = 300000;
+        load_case("full_scale", 1'b0);
+        load_full_scale_tables();
+        load_sequence_store(1'b0);
+        restart_output_tracking(SCORE_LIST);
+        measure_clear_latency();
+        for (int step = 0; step < plan_step_count; step++) begin
+            run_plan_step(step);
+        end
+        wait_words(word_count, 20000);
+        wait_cycles(200);
+        $display("%0d m_axis words checked at cycle %0d", score_index, cycle);
+        if (score_index != word_count) begin
+            report_error($sformatf("%0d m_axis words, expected %0d", score_index, word_count));
+        end
+        check_counts();
+
+        // Check that the plan's clears met every kind of edge
+        for (int kind = EDGE_BINS; kind <= EDGE_QUIET; kind++) begin
+            $display("%0d CLEAR on %s", clears_on[kind], edge_kind_name(kind));
+            if (clears_on[kind] == 0) begin
+                report_error($sformatf("no CLEAR of the plan lands on %s", edge_kind_name(kind)));
+            end
+        end
+
+        // Requests that meet
+        meet_full_scale();
+    endtask
+
+    // ------------------------------------------------------------------
     // Main
 
     initial begin
@@ -1888,6 +2626,7 @@
         else if (test_name == "gaps") run_gaps();
         else if (test_name == "receiver") run_receiver();
         else if (test_name == "exponents") run_exponents();
+        else if (test_name == "full_scale") run_full_scale();
         else fail($sformatf("unknown test %s", test_name));
         check_errors(test_name);
         $display("BENCH PASS");
