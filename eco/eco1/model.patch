--- a/model/jwg_model_pkg.sv
+++ b/model/jwg_model_pkg.sv
@@ -45,6 +45,10 @@
     return value[15:0];
   endfunction
 
+  function automatic bit clipped16(longint value);
+    return value > 32767 || value < -32768;
+  endfunction
+
   function automatic bit [31:0] merge_strobes(bit [31:0] old_value, bit [31:0] data, bit [3:0] strb);
     bit [31:0] result = old_value;
     for (int b = 0; b < 4; b++)
@@ -77,6 +81,7 @@
     bit [11:0] scale_pending;
     bit [11:0] scale_active;
     bit sat_gap_flag;
+    bit sat_clip_flag;
     bit [31:0] noise_config [6];
 
     // tables, kept through a core reset
@@ -136,7 +141,9 @@
     bit [31:0] output_data [8];
     bit output_valid [8];
     bit output_unknown [8];
+    bit output_clipped [8];
     bit last_output_known;
+    bit last_output_clipped;
 
     function new(int num_sources);
       if (num_sources < 1 || num_sources > MAX_SOURCES) begin
@@ -158,6 +165,7 @@
         code_known[w] = 0;
       core_reset();
       last_output_known = 1;
+      last_output_clipped = 0;
     endfunction
 
     // clears every clk-domain register, keeps the tables
@@ -167,6 +175,7 @@
       scale_pending = SCALE_RESET;
       scale_active = SCALE_RESET;
       sat_gap_flag = 0;
+      sat_clip_flag = 0;
       for (int i = 0; i < 6; i++)
         noise_config[i] = 0;
       for (int k = 0; k < MAX_SOURCES; k++) begin
@@ -232,10 +241,22 @@
       sat_gap_flag = 0;
     endfunction
 
+    function bit sat_clip();
+      return sat_clip_flag;
+    endfunction
+
+    function void clear_sat_clip();
+      sat_clip_flag = 0;
+    endfunction
+
     function bit dac_known();
       return last_output_known;
     endfunction
 
+    function bit dac_clipped();
+      return last_output_clipped;
+    endfunction
+
     function bit [31:0] nco_frequency(int k);
       return last_freq[k];
     endfunction
@@ -298,7 +319,7 @@
           return code_known[offset[10:2]];
         end
         case (offset)
-          12'h000: data = {16'h4A57, 4'h0, 4'(num_sources), 8'h01};
+          12'h000: data = {16'h4A57, 4'h0, 4'(num_sources), 8'h02};
           12'h004, 12'h014: data = 0;
           12'h010: data = {20'h0, scale_pending};
           12'h018, 12'h01C, 12'h020, 12'h024, 12'h028, 12'h02C: data = noise_config[int'(offset[11:2]) - 6];
@@ -364,9 +385,12 @@
           12'h004:
             if (written[0])
               tables_lost();
-          12'h008:
+          12'h008: begin
             if (written[0])
               sat_gap_flag = 0;
+            if (written[6])
+              sat_clip_flag = 0;
+          end
           12'h010:
             scale_pending = 12'(merge_strobes({20'h0, scale_pending}, data, strb));
           12'h014: begin
@@ -653,6 +677,7 @@
       int slot = int'(cycle_count % 8);
       int leaving = int'((cycle_count + 2) % 8);
       longint sum_i, sum_q;
+      longint scaled_i, scaled_q;
       bit [11:0] scale;
 
       if (!s3) begin
@@ -660,6 +685,7 @@
         dac_tvalid = 0;
         dac_tdata = 0;
         last_output_known = 1;
+        last_output_clipped = 0;
       end
       else begin
         if (epoch_pulse)
@@ -688,13 +714,19 @@
         sum_i += longint'(source_sum_i[now]);
         sum_q += longint'(source_sum_q[now]);
         scale = scale_by_cycle[now];
-        output_data[slot] = {saturate16((sum_q * longint'(scale) + 4096) >>> 13),
-                             saturate16((sum_i * longint'(scale) + 4096) >>> 13)};
+        scaled_i = (sum_i * longint'(scale) + 4096) >>> 13;
+        scaled_q = (sum_q * longint'(scale) + 4096) >>> 13;
+        output_data[slot] = {saturate16(scaled_q), saturate16(scaled_i)};
+        output_clipped[slot] = clipped16(scaled_i) || clipped16(scaled_q);
         output_valid[slot] = 1;
         output_unknown[slot] = source_sum_unknown[now];
 
+        // a saturated sample on the pins in this cycle sets SAT_CLIP at the edge that ends it
         dac_tvalid = output_valid[leaving];
         dac_tdata = dac_tvalid ? output_data[leaving] : 32'h0;
+        last_output_clipped = dac_tvalid && output_clipped[leaving];
+        if (last_output_clipped)
+          sat_clip_flag = 1;
         last_output_known = !dac_tvalid || !output_unknown[leaving];
         output_valid[leaving] = 0;
       end
--- a/model/README.rst
+++ b/model/README.rst
@@ -23,7 +23,7 @@
   gain rounding
 * the noise unit with its LFSRs and FIRs
 * the summer with the 24-bit frame, pending and active scale and its alignment to pin cycle e + 14,
-  rounding, saturation, ``dac_tvalid`` and the sticky satellite gap
+  rounding, saturation, ``dac_tvalid``, the sticky satellite gap and the sticky saturation flag
 
 A source sample y(t) of a source started by the epoch on the pins in cycle e is added to the
 satellite sample of pin cycle e + t + 14 and leaves on ``dac_tdata`` in cycle e + t + 20.
@@ -53,12 +53,17 @@
      - BIST has run, every table word becomes unknown until it is written again with all four strobes
    * - ``dac_known()``
      - 0 when the last ``dac_tdata`` depends on an unknown table word and must not be compared
+   * - ``dac_clipped()``
+     - 1 when the last ``dac_tdata`` was valid with its I or Q half saturated
    * - ``source_armed(k)``, ``source_running(k)``, ``noise_armed()``, ``noise_running()``
      - unit state
    * - ``active_scale()``
      - active scale
    * - ``sat_gap()``, ``clear_sat_gap()``
      - sticky satellite gap, and its clear when software writes 1 to it
+   * - ``sat_clip()``, ``clear_sat_clip()``
+     - sticky saturation flag, set at the edge that ends the cycle in which a saturated sample is on
+       ``dac_tdata``, and its clear when software writes 1 to it
    * - ``write_error(addr, data, strb)``
      - 1 when a write issued now is expected to complete with PSLVERR
    * - ``read_expected(addr, data)``
