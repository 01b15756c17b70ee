diff -ruN a/tb/heron_cec_tb.sv b/tb/heron_cec_tb.sv
--- a/tb/heron_cec_tb.sv
+++ b/tb/heron_cec_tb.sv
@@ -24,7 +24,7 @@
     localparam logic [12:0] ADDRESS_USER0         = 13'h040;
     localparam logic [12:0] ADDRESS_SEQUENCE      = 13'h1000;
 
-    localparam logic [31:0] ID_VALUE   = 32'h4845_0002;
+    localparam logic [31:0] ID_VALUE   = 32'h4845_0003;
     localparam logic [31:0] USER_MASK  = 32'hBF3F_3F3F;
     localparam logic [1:0]  RESP_OKAY   = 2'd0;
     localparam logic [1:0]  RESP_SLVERR = 2'd2;
@@ -1959,7 +1959,7 @@
         logic [31:0] data;
         logic [31:0] status_before;
         logic [1:0]  response;
-        watchdog_cycles = 150000;
+        watchdog_cycles = 1300000;
         check_reset_offsets();
 
         // Load the sequence with the core held in reset
@@ -2095,6 +2095,8 @@
 
     // Resets against single accesses
     task automatic check_reset_offsets();
+        logic [63:0] zero_word_before;
+        logic [63:0] zero_word_after;
         logic [63:0] old_word;
         logic [63:0] new_word;
         logic [31:0] data;
@@ -2182,6 +2184,7 @@
 
         // Register reset at each offset of a store write. The word must end up old or new.
         for (offset = 0; offset < 12; offset++) begin
+            read_sequence_word(0, zero_word_before);
             read_sequence_word(490 + offset, old_word);
             fork
                 axil_write(ADDRESS_SEQUENCE + 13'(8 * (490 + offset)), 32'h5A00_0000 | 32'(offset), 4'hF, response);
@@ -2191,16 +2194,318 @@
                 end
             join
             read_sequence_word(490 + offset, new_word);
+
+            // Word 0 stays
+            read_sequence_word(0, zero_word_after);
+            if (zero_word_after !== zero_word_before) begin
+                report_error($sformatf("store write to word %0d cut by s_axil_aresetn at offset %0d changed word 0: %h, was %h",
+                                       490 + offset, offset, zero_word_after, zero_word_before));
+            end
             if (new_word !== old_word && new_word !== {old_word[63:32], 32'h5A00_0000 | 32'(offset)}) begin
                 report_error($sformatf("store write cut by s_axil_aresetn at offset %0d: word %h, was %h", offset, new_word,
                                        old_word));
             end
         end
         $display("store writes across s_axil_aresetn checked at cycle %0d", cycle);
+        check_store_cuts();
         check_errors("the reset offsets");
     endtask
 
     // ------------------------------------------------------------------
+    // Store accesses cut by resets
+
+    localparam int CUT_REGISTER      = 0;
+    localparam int CUT_CORE          = 1;
+    localparam int CUT_BOTH          = 2;
+    localparam int CUT_NONE          = 3;
+    localparam int CORE_RESET_CYCLES = 16;
+    localparam int AXIL_RESET_CYCLES = 8;
+    localparam int CUT_TAIL          = 4;
+
+    logic [63:0] store_copy [0:SEQUENCE_WORDS-1];
+
+    function automatic logic [63:0] store_pattern(input int w);
+        return {32'(w + 1) * 32'h9E37_79B9, 32'(w + 1) * 32'h85EB_CA6B};
+    endfunction
+
+    function automatic string access_name(input bit write);
+        if (write) return "write";
+        return "read";
+    endfunction
+
+    function automatic string reset_kind_name(input int kind);
+        if (kind == CUT_REGISTER) return "s_axil_aresetn";
+        if (kind == CUT_CORE) return "rst_n";
+        if (kind == CUT_BOTH) return "both resets";
+        return "no reset";
+    endfunction
+
+    // Word 21 is word 490 with every address bit flipped, so the pair covers both macros whatever bit selects them
+    function automatic int cut_word(input int offset);
+        return offset % 2 == 1 ? 490 : 21;
+    endfunction
+
+    // One store access with a reset whose first sampling clk edge comes offset edges after the edge that accepts the
+    // access. A register reset drops the valids and readies as it starts, so a response counts only if taken before.
+    task automatic cut_store_access(input bit write, input logic [12:0] address, input logic [31:0] value,
+                                    input int kind, input int offset, output bit answered, output logic [1:0] response,
+                                    output logic [31:0] data, output int answer_edge);
+        bit address_done;
+        bit data_done;
+        bit address_fire;
+        bit data_fire;
+        bit answer_fire;
+        bit accepted;
+        bit started;
+        bit register_held;
+        bit core_held;
+        bit register_kind;
+        int next_edge;
+        int coming_edge;
+        int limit;
+        axil_acquire();
+        answered = 1'b0;
+        response = 2'bxx;
+        data = 'x;
+        answer_edge = -1;
+        address_done = 1'b0;
+        data_done = !write;
+        accepted = 1'b0;
+        started = kind == CUT_NONE;
+        register_held = 1'b0;
+        core_held = 1'b0;
+        register_kind = kind == CUT_REGISTER || kind == CUT_BOTH;
+        next_edge = 0;
+        limit = cycle + 400;
+
+        // Offer the access
+        if (write) begin
+            s_axil_awaddr = address;
+            s_axil_awvalid = 1'b1;
+            s_axil_wdata = value;
+            s_axil_wstrb = 4'hF;
+            s_axil_wvalid = 1'b1;
+            write_outstanding = 1'b1;
+        end
+        else begin
+            s_axil_araddr = address;
+            s_axil_arvalid = 1'b1;
+            read_outstanding = 1'b1;
+        end
+
+        while (!(started && !register_held && !core_held && (answered || register_kind))) begin
+            // Start a register reset, alone or with the core reset
+            if (register_kind && accepted && !started && next_edge == offset) begin
+                started = 1'b1;
+                s_axil_aresetn = 1'b0;
+                s_axil_awvalid = 1'b0;
+                s_axil_wvalid = 1'b0;
+                s_axil_arvalid = 1'b0;
+                s_axil_bready = 1'b0;
+                s_axil_rready = 1'b0;
+                register_held = 1'b1;
+                if (kind == CUT_BOTH) begin
+                    rst_n = 1'b0;
+                    core_held = 1'b1;
+                end
+            end
+
+            // Release each reset at its shortest length. The access is dead once the register reset has acted, so
+            // only then may a response show up as unasked.
+            if (register_held && !s_axil_aclk && axil_reset_edges >= AXIL_RESET_CYCLES) begin
+                s_axil_aresetn = 1'b1;
+                register_held = 1'b0;
+                write_outstanding = 1'b0;
+                read_outstanding = 1'b0;
+            end
+            if (core_held && core_reset_edges >= CORE_RESET_CYCLES) begin
+                rst_n = 1'b1;
+                core_held = 1'b0;
+            end
+
+            // Handshakes at the coming s_axil_aclk edge
+            address_fire = 1'b0;
+            data_fire = 1'b0;
+            answer_fire = 1'b0;
+            if (!s_axil_aclk && !(register_kind && started)) begin
+                if (write) begin
+                    address_fire = s_axil_awvalid && s_axil_awready === 1'b1;
+                    data_fire = s_axil_wvalid && s_axil_wready === 1'b1;
+                    answer_fire = accepted && s_axil_bvalid === 1'b1 && !answered;
+                    s_axil_bready = accepted && !answered;
+                    response = answer_fire ? s_axil_bresp : response;
+                end
+                else begin
+                    address_fire = s_axil_arvalid && s_axil_arready === 1'b1;
+                    answer_fire = accepted && s_axil_rvalid === 1'b1 && !answered;
+                    s_axil_rready = accepted && !answered;
+                    response = answer_fire ? s_axil_rresp : response;
+                    data = answer_fire ? s_axil_rdata : data;
+                end
+            end
+
+            // A core reset alone may start at the acceptance edge itself
+            coming_edge = accepted ? next_edge : ((address_done || address_fire) && (data_done || data_fire) ? 0 : -1);
+            if (kind == CUT_CORE && !started && coming_edge == offset) begin
+                started = 1'b1;
+                rst_n = 1'b0;
+                core_held = 1'b1;
+            end
+            @(negedge clk);
+
+            if (address_fire) begin
+                s_axil_awvalid = 1'b0;
+                s_axil_arvalid = 1'b0;
+                address_done = 1'b1;
+            end
+            if (data_fire) begin
+                s_axil_wvalid = 1'b0;
+                data_done = 1'b1;
+            end
+            if (answer_fire) begin
+                answered = 1'b1;
+                answer_edge = next_edge;
+                s_axil_bready = 1'b0;
+                s_axil_rready = 1'b0;
+                write_outstanding = 1'b0;
+                read_outstanding = 1'b0;
+            end
+            if (accepted) begin
+                next_edge++;
+            end
+            else if (address_done && data_done) begin
+                accepted = 1'b1;
+                next_edge = 1;
+            end
+            if (cycle > limit) begin
+                report_error($sformatf("store %s of %h with %s at offset %0d got no response", access_name(write),
+                                       address, reset_kind_name(kind), offset));
+                break;
+            end
+        end
+
+        s_axil_aresetn = 1'b1;
+        rst_n = 1'b1;
+        s_axil_awvalid = 1'b0;
+        s_axil_wvalid = 1'b0;
+        s_axil_arvalid = 1'b0;
+        s_axil_bready = 1'b0;
+        s_axil_rready = 1'b0;
+        write_outstanding = 1'b0;
+        read_outstanding = 1'b0;
+        axil_busy = 1'b0;
+    endtask
+
+    // Compare the whole store with the bench's copy, then take what was read so each change is reported once
+    task automatic compare_store(input string after);
+        logic [63:0] word;
+        for (int w = 0; w < SEQUENCE_WORDS; w++) begin
+            read_sequence_word(w, word);
+            if (word !== store_copy[w]) begin
+                report_error($sformatf("store after the %s: word %0d reads %h, expected %h", after, w, word,
+                                       store_copy[w]));
+                store_copy[w] = word;
+            end
+        end
+    endtask
+
+    // One reset kind at every clk offset from acceptance to past the response
+    task automatic sweep_store_cuts(input bit write, input int kind);
+        bit          answered;
+        logic [1:0]  response;
+        logic [31:0] data;
+        logic [31:0] value;
+        logic [31:0] expected;
+        logic [63:0] word;
+        logic [12:0] address;
+        int          answer_edge;
+        int          first_offset;
+        int          last_offset;
+        int          w;
+        string       cut;
+
+        // Uncut access for the span
+        address = ADDRESS_SEQUENCE + 13'(8 * 490 + 4);
+        value = 32'h0F1E_2D3C ^ 32'(kind);
+        cut_store_access(write, address, value, CUT_NONE, 0, answered, response, data, answer_edge);
+        expected = write ? value : store_copy[490][63:32];
+        if (!answered || response !== RESP_OKAY || (!write && data !== expected)) begin
+            report_error($sformatf("uncut store %s of %h: response %0d data %h, expected %h", access_name(write),
+                                   address, response, data, expected));
+        end
+        if (write) begin
+            store_copy[490][63:32] = value;
+        end
+        last_offset = (answered ? answer_edge : 2 * ACCESS_BOUND) + CUT_TAIL;
+
+        // The master drops its valids as a register reset starts, so that reset first meets an access one edge after
+        // the acceptance edge
+        first_offset = kind == CUT_CORE ? 0 : 1;
+        for (int offset = first_offset; offset <= last_offset; offset++) begin
+            w = cut_word(offset);
+            cut = $sformatf("store %s %s word %0d cut by %s at offset %0d", access_name(write), write ? "to" : "of", w,
+                            reset_kind_name(kind), offset);
+            address = ADDRESS_SEQUENCE + 13'(8 * w + (write ? 0 : 4));
+            value = write ? {4'hC, 4'(kind), 8'(offset), 16'(w)} : 32'd0;
+            cut_store_access(write, address, value, kind, offset, answered, response, data, answer_edge);
+            if (answered && response !== RESP_OKAY) begin
+                report_error($sformatf("%s: response %0d", cut, response));
+            end
+
+            // First access after the reset, then the cut word
+            if (write) begin
+                axil_write(address + 13'h4, ~value, 4'hF, response);
+                read_sequence_word(w, word);
+                if (response !== RESP_OKAY || word[63:32] !== ~value) begin
+                    report_error($sformatf("first store write after the %s: response %0d, reads %h, written %h", cut,
+                                           response, word[63:32], ~value));
+                end
+                if (word[31:0] !== value && (answered || word[31:0] !== store_copy[w][31:0])) begin
+                    report_error($sformatf("%s: word %h, was %h, written %h", cut, word, store_copy[w], value));
+                end
+                store_copy[w] = word;
+            end
+            else begin
+                if (answered && data !== store_copy[w][63:32]) begin
+                    report_error($sformatf("%s reads %h, expected %h", cut, data, store_copy[w][63:32]));
+                end
+                axil_read(address, data, response);
+                if (response !== RESP_OKAY || data !== store_copy[w][63:32]) begin
+                    report_error($sformatf("first store read after the %s: response %0d data %h, expected %h", cut,
+                                           response, data, store_copy[w][63:32]));
+                end
+            end
+
+            // Word 0 first, then every other word
+            read_sequence_word(0, word);
+            if (word !== store_copy[0]) begin
+                report_error($sformatf("%s changed word 0: %h, was %h", cut, word, store_copy[0]));
+                store_copy[0] = word;
+            end
+            compare_store(cut);
+        end
+        $display("store %ss cut by %s at clk offsets %0d to %0d checked at cycle %0d (uncut response at edge %0d)",
+                 access_name(write), reset_kind_name(kind), first_offset, last_offset, cycle, answer_edge);
+    endtask
+
+    task automatic check_store_cuts();
+        // Known contents
+        for (int w = 0; w < SEQUENCE_WORDS; w++) begin
+            store_copy[w] = store_pattern(w);
+            write_register(ADDRESS_SEQUENCE + 13'(8 * w), store_copy[w][31:0]);
+            write_register(ADDRESS_SEQUENCE + 13'(8 * w + 4), store_copy[w][63:32]);
+        end
+        compare_store("fill");
+        $display("store filled for the reset cuts at cycle %0d", cycle);
+
+        // Each reset against writes, then reads
+        for (int kind = CUT_REGISTER; kind <= CUT_BOTH; kind++) begin
+            sweep_store_cuts(1'b1, kind);
+            sweep_store_cuts(1'b0, kind);
+        end
+    endtask
+
+    // ------------------------------------------------------------------
     // Run: full-scale counts
 
     localparam int PLAN_STREAM       = 1;
diff -ruN a/tb/heron_four_state_tb.sv b/tb/heron_four_state_tb.sv
--- a/tb/heron_four_state_tb.sv
+++ b/tb/heron_four_state_tb.sv
@@ -13,7 +13,7 @@
     localparam logic [12:0] ADDRESS_USER0    = 13'h040;
     localparam logic [12:0] ADDRESS_SEQUENCE = 13'h1000;
 
-    localparam logic [31:0] ID_VALUE      = 32'h4845_0002;
+    localparam logic [31:0] ID_VALUE      = 32'h4845_0003;
     localparam logic [31:0] USER0_VALUE   = 32'h8F00_0302;
     localparam logic [1:0]  RESPONSE_OKAY = 2'd0;
 
