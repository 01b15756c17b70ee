diff -ruN a/tb/heron_cec_tb.sv b/tb/heron_cec_tb.sv
--- a/tb/heron_cec_tb.sv
+++ b/tb/heron_cec_tb.sv
@@ -1839,6 +1839,8 @@
 
     // Resets against single accesses
     task automatic check_reset_offsets();
+        logic [63:0] zero_word_before;
+        logic [63:0] zero_word_after;
         logic [63:0] old_word;
         logic [63:0] new_word;
         logic [31:0] data;
@@ -1903,6 +1905,7 @@
 
         // Register reset at each offset of a store write. The word must end up old or new.
         for (offset = 0; offset < 12; offset++) begin
+            read_sequence_word(0, zero_word_before);
             read_sequence_word(490 + offset, old_word);
             fork
                 axil_write(ADDRESS_SEQUENCE + 13'(8 * (490 + offset)), 32'h5A00_0000 | 32'(offset), 4'hF, response);
@@ -1912,6 +1915,13 @@
                 end
             join
             read_sequence_word(490 + offset, new_word);
+
+            // Other words keep their contents
+            read_sequence_word(0, zero_word_after);
+            if (zero_word_after !== zero_word_before) begin
+                report_error($sformatf("store write cut by s_axil_aresetn at offset %0d changed word 0: %h, was %h", offset,
+                                       zero_word_after, zero_word_before));
+            end
             if (new_word !== old_word && new_word !== {old_word[63:32], 32'h5A00_0000 | 32'(offset)}) begin
                 report_error($sformatf("store write cut by s_axil_aresetn at offset %0d: word %h, was %h", offset, new_word,
                                        old_word));
