--- a/tests/cases/jwg_internal_tb.sv
+++ b/tests/cases/jwg_internal_tb.sv
@@ -43,6 +43,15 @@
   int solid_misreads = 0;
   int checker_misreads = 0;
 
+  // Written by the monitor bound to the global registers, which the flattened design of the
+  // mutant runs does not keep, so the monitor counts itself and the run does not require it.
+  int clip_monitors = 0;
+  bit model_clipped = 1'b0;
+  int clip_errors = 0;
+  longint clip_sets = 0;
+  longint clip_clears = 0;
+  longint clip_held = 0;
+
   function automatic bit contains(string text, string part);
     for (int i = 0; i + part.len() <= text.len(); i++)
       if (text.substr(i, i + part.len() - 1) == part) return 1'b1;
@@ -153,6 +162,12 @@
     end
   endfunction
 
+  // the model's verdict on the sample of the cycle that ended at this edge, for the clip monitor
+  function void clock_edge();
+    super.clock_edge();
+    model_clipped = model.dac_clipped();
+  endfunction
+
   task wait_bist(string what, output logic [31:0] status);
     longint start = cycle;
     longint finish = -1;
@@ -317,8 +332,12 @@
     case (test_name)
       "bist_bridge": run_bist_bridge();
       "clock_gates": run_clock_gates();
+      "sat_clip": run_sat_clip();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
+    $display("SAT_CLIP register: %0d monitors, %0d sets, %0d clears, %0d clears held by a clip in the same cycle",
+             clip_monitors, clip_sets, clip_clears, clip_held);
+    check(clip_errors == 0, $sformatf("SAT_CLIP register: %0d cycles against the model", clip_errors));
   endtask
 
 endclass
@@ -524,8 +543,48 @@
 
 endmodule
 
+// SAT_CLIP in every cycle n + 1 against the model's verdict on the output of cycle n and the clear
+// that reached the register in cycle n, with the set winning
+module jwg_clip_monitor (
+  input logic clk,
+  input logic core_rst_n,
+  input logic flag,
+  input logic clear
+);
+  import jwg_internal_pkg::*;
+
+  bit flag_before = 1'b0;
+  bit clear_before = 1'b0;
+  bit running = 1'b0;
+
+  initial clip_monitors++;
+
+  always @(negedge clk) begin
+    bit expected;
+    expected = model_clipped || (flag_before && !clear_before);
+    if (running && core_rst_n && flag !== expected) begin
+      if (++clip_errors <= 10)
+        $display("ERROR SAT_CLIP register %0b at %0t, expected %0b (clip %0b, clear %0b, before %0b)",
+                 flag, $time, expected, model_clipped, clear_before, flag_before);
+    end
+    if (running && core_rst_n) begin
+      clip_sets += model_clipped && !flag_before;
+      clip_clears += clear_before && !model_clipped && flag_before;
+      clip_held += clear_before && model_clipped;
+    end
+    running = core_rst_n;
+    flag_before = flag;
+    clear_before = clear;
+  end
+
+endmodule
+
 bind sg13g2_slgcp_1 jwg_gate_monitor u_gate_monitor (.gated_clock(GCLK));
 
+bind jwg_global_regs jwg_clip_monitor u_clip_monitor (
+  .clk(clk), .core_rst_n(core_rst_n), .flag(sat_clip), .clear(write_status & req_strb[0] & req_wdata[6])
+);
+
 bind RM_IHPSG13_1P_256x32_c2_bm_bist jwg_stuck_cell u_stuck (.clock(A_CLK));
 bind RM_IHPSG13_1P_256x64_c2_bm_bist jwg_stuck_cell u_stuck (.clock(A_CLK));
 bind RM_IHPSG13_1P_512x32_c2_bm_bist jwg_stuck_cell u_stuck (.clock(A_CLK));
