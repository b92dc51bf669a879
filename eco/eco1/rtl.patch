--- a/rtl/jwg.sv
+++ b/rtl/jwg.sv
@@ -327,6 +327,7 @@
 
   // global registers
   logic        sat_gap_set;
+  logic        sat_clip_set;
   logic [11:0] scale_pending;
 
   jwg_global_regs #(
@@ -343,6 +344,7 @@
     .rsp_error      (global_rsp_error),
     .rsp_rdata      (global_rsp_rdata),
     .sat_gap_set    (sat_gap_set),
+    .sat_clip_set   (sat_clip_set),
     .source_armed   (source_armed),
     .source_running (source_running),
     .source_draining (source_draining),
@@ -393,6 +395,7 @@
     .epoch_pulse   (epoch_pulse),
     .scale_pending (scale_pending),
     .sat_gap_set   (sat_gap_set),
+    .sat_clip_set  (sat_clip_set),
     .dac_tvalid    (dac_tvalid),
     .dac_tdata     (dac_tdata)
   );
--- a/rtl/jwg_global_regs.sv
+++ b/rtl/jwg_global_regs.sv
@@ -15,6 +15,7 @@
   output logic [31:0] rsp_rdata,
 
   input  logic                   sat_gap_set,
+  input  logic                   sat_clip_set,
   input  logic [NUM_SOURCES-1:0] source_armed,
   input  logic [NUM_SOURCES-1:0] source_running,
   input  logic [NUM_SOURCES-1:0] source_draining,
@@ -28,7 +29,7 @@
   output logic        bist_start
 );
 
-  localparam logic [31:0] IDENTITY = 32'h4A57_0001 | (32'(NUM_SOURCES) << 8);
+  localparam logic [31:0] IDENTITY = 32'h4A57_0002 | (32'(NUM_SOURCES) << 8);
 
   localparam logic [9:0] WORD_ID        = 10'd0;
   localparam logic [9:0] WORD_CTRL      = 10'd1;
@@ -37,6 +38,7 @@
   localparam logic [9:0] WORD_SCALE     = 10'd4;
 
   logic       sat_gap;
+  logic       sat_clip;
   logic [9:0] word;
   logic       write_ctrl;
   logic       write_status;
@@ -66,6 +68,7 @@
     status[3] = |bist_fail;
     status[4] = noise_armed;
     status[5] = noise_running;
+    status[6] = sat_clip;
     status[8 +: NUM_SOURCES] = source_armed;
     status[16 +: NUM_SOURCES] = source_running;
   end
@@ -117,6 +120,7 @@
   always_ff @(posedge clk or negedge core_rst_n) begin
     if (!core_rst_n) begin
       sat_gap <= 1'b0;
+      sat_clip <= 1'b0;
       scale_pending <= 12'h100;
       bist_start <= 1'b0;
     end else begin
@@ -126,6 +130,11 @@
       end else if (write_status & req_strb[0] & req_wdata[0]) begin
         sat_gap <= 1'b0;
       end
+      if (sat_clip_set) begin
+        sat_clip <= 1'b1;
+      end else if (write_status & req_strb[0] & req_wdata[6]) begin
+        sat_clip <= 1'b0;
+      end
       if (write_scale & req_strb[0]) begin
         scale_pending[7:0] <= req_wdata[7:0];
       end
--- a/rtl/jwg_summer.sv
+++ b/rtl/jwg_summer.sv
@@ -16,6 +16,7 @@
   input  logic [11:0] scale_pending,
 
   output logic        sat_gap_set,
+  output logic        sat_clip_set,
   output logic        dac_tvalid,
   output logic [31:0] dac_tdata
 );
@@ -196,16 +197,21 @@
   end
 
   // saturation and output register
+  logic        clip_i;
+  logic        clip_q;
   logic [15:0] saturated_i;
   logic [15:0] saturated_q;
 
+  assign clip_i = rounded_i5[22:15] != {8{rounded_i5[15]}};
+  assign clip_q = rounded_q5[22:15] != {8{rounded_q5[15]}};
+
   always_comb begin
     saturated_i = rounded_i5[15:0];
     saturated_q = rounded_q5[15:0];
-    if (rounded_i5[22:15] != {8{rounded_i5[15]}}) begin
+    if (clip_i) begin
       saturated_i = rounded_i5[22] ? 16'h8000 : 16'h7FFF;
     end
-    if (rounded_q5[22:15] != {8{rounded_q5[15]}}) begin
+    if (clip_q) begin
       saturated_q = rounded_q5[22] ? 16'h8000 : 16'h7FFF;
     end
   end
@@ -214,9 +220,11 @@
     if (!core_rst_n) begin
       dac_tvalid <= 1'b0;
       dac_tdata <= '0;
+      sat_clip_set <= 1'b0;
     end else begin
       dac_tvalid <= valid5;
       dac_tdata <= valid5 ? {saturated_q, saturated_i} : 32'd0;
+      sat_clip_set <= valid5 & (clip_i | clip_q);
     end
   end
 
