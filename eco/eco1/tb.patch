--- a/tb/jwg_tb_pkg.sv
+++ b/tb/jwg_tb_pkg.sv
@@ -56,6 +56,15 @@
   localparam int STATUS_BIST_FAIL     = 3;
   localparam int STATUS_NOISE_ARMED   = 4;
   localparam int STATUS_NOISE_RUNNING = 5;
+  localparam int STATUS_SAT_CLIP      = 6;
+
+  // Under a scale of 0x101 the output is floor(257 x / 256 + 0.5), so a satellite of 32639 gives
+  // 0x7FFE and -32640 gives 0x8001, one LSB inside full scale, while 32640 and -32641 saturate.
+  localparam logic [11:0] CLIP_SCALE  = 12'h101;
+  localparam logic [15:0] CLIP_HIGH   = 16'h7F80;
+  localparam logic [15:0] CLIP_LOW    = 16'h807F;
+  localparam logic [15:0] INSIDE_HIGH = 16'h7F7F;
+  localparam logic [15:0] INSIDE_LOW  = 16'h8080;
 
   typedef struct {
     logic [31:0] mode;
@@ -90,7 +99,7 @@
   } noise_config_t;
 
   function automatic logic [31:0] id_value(int num_sources);
-    return 32'h4A57_0001 | 32'(num_sources << 8);
+    return 32'h4A57_0002 | 32'(num_sources << 8);
   endfunction
 
   function automatic logic [15:0] source_base(int k);
--- a/tb/jwg_bench_pkg.sv
+++ b/tb/jwg_bench_pkg.sv
@@ -116,12 +116,27 @@
   endtask
 
   // satellite stimulus
-  typedef enum {SAT_ZERO, SAT_RANDOM, SAT_FULL_SCALE, SAT_PATTERN, SAT_IMPULSE, SAT_MIXED} sat_mode_t;
+  typedef enum {SAT_ZERO, SAT_RANDOM, SAT_FULL_SCALE, SAT_PATTERN, SAT_IMPULSE, SAT_MIXED, SAT_SCRIPT} sat_mode_t;
   sat_mode_t sat_mode = SAT_RANDOM;
   int sat_gap_one_in = 0;
   longint sat_origin = 0;
   logic [31:0] impulse_value = 32'h0;
 
+  // {sat_tvalid, sat_tdata} by pin cycle, and between entries words close to full scale
+  logic [32:0] sat_script[longint];
+  bit sat_script_exact = 1'b0;
+
+  function logic [31:0] script_fill(longint n);
+    logic [15:0] high = sat_script_exact ? 16'h7FFF : INSIDE_HIGH;
+    logic [15:0] low = sat_script_exact ? 16'h8000 : INSIDE_LOW;
+    case (n % 4)
+      0: return {high, high};
+      1: return {low, low};
+      2: return {high, low};
+      default: return {low, high};
+    endcase
+  endfunction
+
   function void drive_satellite();
     case (sat_mode)
       SAT_ZERO: begin
@@ -150,6 +165,11 @@
         pins.sat_tdata[15:0] = 16'($signed(word[15:0]) >>> random_below(10));
         pins.sat_tdata[31:16] = 16'($signed(word[31:16]) >>> random_below(10));
       end
+      SAT_SCRIPT: begin
+        logic [32:0] word = sat_script.exists(cycle) ? sat_script[cycle] : {1'b1, script_fill(cycle)};
+        pins.sat_tvalid = word[32];
+        pins.sat_tdata = word[31:0];
+      end
     endcase
   endfunction
 
@@ -197,6 +217,10 @@
   bit apb_bus_held = 1'b0;
   bit apb_presetn_seen = 1'b0;
 
+  // apb_pclk edges of the last transfer's setup phase and completion
+  realtime apb_setup_time = 0.0;
+  realtime apb_done_time = 0.0;
+
   // An APB reset abandons a transfer (done stays 0). With keep_bus the transfer returns at its
   // completing edge, so the next one follows with no idle cycle.
   task apb_transfer(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
@@ -214,6 +238,7 @@
     pins.apb_pstrb = write ? strb : 4'h0;
     pins.apb_pprot = 3'(next_random());
     @(posedge pins.apb_pclk);
+    apb_setup_time = $realtime;
     #1;
     pins.apb_penable = 1'b1;
     forever begin
@@ -225,7 +250,10 @@
         result.rdata = pins.apb_prdata;
       end
       @(posedge pins.apb_pclk);
-      if (result.done) break;
+      if (result.done) begin
+        apb_done_time = $realtime;
+        break;
+      end
       result.wait_cycles++;
       if (result.wait_cycles > 400) begin
         fail($sformatf("APB %s %04h never completed", write ? "write" : "read", addr));
@@ -284,6 +312,7 @@
     logic [31:0] mask = strobe_mask(strb) & readable_bits(word);
     model.apb_write(addr, data, strb);
     if (word == STATUS_ADDR && strb[0] && data[0]) model.clear_sat_gap();
+    if (word == STATUS_ADDR && strb[0] && data[6]) model.clear_sat_clip();
     if (mask != 0) shadow[word] = (shadow_value(word) & ~mask) | (data & mask);
   endfunction
 
@@ -462,8 +491,12 @@
     logic [31:0] expected = 32'h0;
     // the model has no BIST, and bits of missing sources read zero
     logic [31:0] mask = 32'hFFFF_FFF1;
+    bit clip_before = model.sat_clip();
     read_ok(STATUS_ADDR, status);
     expected[STATUS_SAT_GAP] = model.sat_gap();
+    expected[STATUS_SAT_CLIP] = model.sat_clip();
+    // a clip during the read may be seen or not
+    if (clip_before != model.sat_clip()) mask[STATUS_SAT_CLIP] = 1'b0;
     expected[STATUS_NOISE_ARMED] = model.noise_armed();
     expected[STATUS_NOISE_RUNNING] = model.noise_running();
     for (int k = 0; k < NUM_SOURCES; k++) begin
@@ -763,6 +796,7 @@
     noise_config_t noise;
     waypoint_t entries[$];
     longint e;
+    logic [31:0] status;
     int window = 2800;
     void'($value$plusargs("virus_cycles=%d", window));
     sat_mode = SAT_FULL_SCALE;
@@ -808,6 +842,8 @@
     virus_end_ns = longint'($realtime);
     $display("FIGURE virus_end_ns %0d", virus_end_ns);
     check_status_with_model();
+    read_ok(STATUS_ADDR, status);
+    check(status[STATUS_SAT_CLIP] && model.sat_clip(), $sformatf("STATUS %08h at the end of the virus run, SAT_CLIP clear", status));
     clk_wait(100);
   endtask
 
@@ -1956,6 +1992,257 @@
     clk_wait(100);
   endtask
 
+  // saturation flag, with the satellite alone under CLIP_SCALE
+  localparam int CLIP_RUN = 16;
+
+  function logic [31:0] clip_word(int kind);
+    case (kind)
+      0: return {INSIDE_LOW, CLIP_HIGH};
+      1: return {INSIDE_HIGH, CLIP_LOW};
+      2: return {CLIP_HIGH, INSIDE_LOW};
+      default: return {CLIP_LOW, INSIDE_HIGH};
+    endcase
+  endfunction
+
+  function string clip_name(int kind);
+    case (kind)
+      0: return "I positive";
+      1: return "I negative";
+      2: return "Q positive";
+      default: return "Q negative";
+    endcase
+  endfunction
+
+  // A read is before the set at set_time when it completes before that clk edge, and after it when
+  // its setup phase is sampled after the edge. A read that overlaps the edge may return either.
+  function void check_clip_read(string what, logic [31:0] data, realtime setup, realtime done,
+                                realtime set_time, logic [31:0] others = 32'h0);
+    logic [31:0] clear = others;
+    logic [31:0] set = others | (32'h1 << STATUS_SAT_CLIP);
+    if (done < set_time)
+      check(data == clear, $sformatf("%s: STATUS %08h from a read before the set, expected %08h", what, data, clear));
+    else if (setup > set_time)
+      check(data == set, $sformatf("%s: STATUS %08h from a read after the set, expected %08h", what, data, set));
+    else
+      check(data == clear || data == set,
+            $sformatf("%s: STATUS %08h from a read across the set, expected %08h or %08h", what, data, clear, set));
+  endfunction
+
+  // The sample clipped in pin cycle k leaves in cycle k + 6 and sets SAT_CLIP at edge k + 7. Two
+  // reads follow each other with no idle cycle, and the pair brackets the edge when the first
+  // completes before it and the second is set up after it.
+  task clip_edge_trial(int kind, int offset, output bit bracketed);
+    logic [31:0] first_data;
+    logic [31:0] second_data;
+    realtime first_setup, first_done, second_setup, set_time;
+    logic [31:0] expected = scaled_satellite(clip_word(kind), CLIP_SCALE);
+    longint k;
+    int index;
+    string what;
+    write_ok(STATUS_ADDR, 32'h40);
+    k = cycle + offset;
+    what = $sformatf("%s clipped in pin cycle %0d", clip_name(kind), k);
+    sat_script[k] = {1'b1, clip_word(kind)};
+    start_capture();
+    fork
+      begin
+        read_ok(STATUS_ADDR, first_data, 1'b1);
+        first_setup = apb_setup_time;
+        first_done = apb_done_time;
+        read_ok(STATUS_ADDR, second_data);
+        second_setup = apb_setup_time;
+      end
+      begin
+        wait_until_cycle(k + 7);
+        set_time = clk_edge_time;
+      end
+    join
+    stop_capture();
+    index = int'(k + 6 - capture_first);
+    check(capture[index] == {1'b1, expected}, $sformatf("%s: output %09h, expected %08h", what, capture[index], expected));
+    check_clip_read({what, ", first read"}, first_data, first_setup, first_done, set_time);
+    check_clip_read({what, ", second read"}, second_data, second_setup, apb_done_time, set_time);
+    check(model.sat_clip(), $sformatf("%s: the model has SAT_CLIP clear", what));
+    bracketed = first_done < set_time && second_setup > set_time;
+  endtask
+
+  task set_both_flags();
+    longint k = cycle + 2;
+    sat_script[k] = {1'b1, clip_word(int'(k % 4))};
+    sat_script[k + 1] = {1'b0, 32'h0};
+    clk_wait(12);
+  endtask
+
+  // A gap in pin cycle m = k + 7 - delay and a clip in pin cycle k, read by one transfer. The two
+  // flags read alike in every such read only when a gap sets SAT_GAP at edge m + delay.
+  task gap_alignment_trial(int delay, int offset, output bit apart);
+    logic [31:0] data;
+    realtime set_time;
+    longint k;
+    write_ok(STATUS_ADDR, 32'h41);
+    k = cycle + offset;
+    sat_script[k] = {1'b1, clip_word(offset % 4)};
+    sat_script[k + 7 - delay] = {1'b0, 32'h0};
+    fork
+      begin
+        clk_wait(6);
+        read_ok(STATUS_ADDR, data);
+      end
+      begin
+        wait_until_cycle(k + 7);
+        set_time = clk_edge_time;
+      end
+    join
+    check_clip_read($sformatf("clip in pin cycle %0d with a gap %0d cycles later", k, 7 - delay),
+                    data & ~32'h1, apb_setup_time, apb_done_time, set_time);
+    apart = data[STATUS_SAT_GAP] != data[STATUS_SAT_CLIP];
+  endtask
+
+  // A run of clipped samples ends in pin cycle k and a gap is placed so that both flags are last
+  // set at edge k + 7. One write clears both, and since the set wins over a clear in the same cycle
+  // for either flag, they must read alike afterwards.
+  task clear_trial(int gap_delay, int idle, int wait_cycles, output bit across);
+    logic [31:0] data;
+    realtime write_setup, write_done, set_time;
+    longint k;
+    string what;
+    write_ok(STATUS_ADDR, 32'h41);
+    clk_wait(idle);
+    k = cycle + CLIP_RUN + 2;
+    for (longint n = k - CLIP_RUN + 1; n <= k; n++) sat_script[n] = {1'b1, clip_word(int'(n % 4))};
+    sat_script[k + 7 - gap_delay] = {1'b0, 32'h0};
+    fork
+      begin
+        clk_wait(wait_cycles);
+        write_ok(STATUS_ADDR, 32'h41);
+        write_setup = apb_setup_time;
+        write_done = apb_done_time;
+      end
+      begin
+        wait_until_cycle(k + 7);
+        set_time = clk_edge_time;
+      end
+    join
+    clk_wait(4);
+    read_ok(STATUS_ADDR, data);
+    what = $sformatf("clear %0d cycles into a run of clips ending in pin cycle %0d", wait_cycles, k);
+    if (write_done < set_time)
+      check(data == 32'h41, $sformatf("%s: STATUS %08h after a clear before the last set", what, data));
+    else if (write_setup > set_time)
+      check(data == 32'h0, $sformatf("%s: STATUS %08h after a clear after the last set", what, data));
+    else
+      check(data == 32'h0 || data == 32'h41, $sformatf("%s: STATUS %08h, SAT_GAP and SAT_CLIP apart", what, data));
+    across = write_done >= set_time && write_setup <= set_time;
+  endtask
+
+  task run_sat_clip();
+    longint e;
+    int bracketed[4] = '{default: 0};
+    int apart[7] = '{default: 0};
+    int gap_delay = -1;
+    int across = 0;
+    int clears = 0;
+    sat_mode = SAT_SCRIPT;
+    check(scaled_satellite({INSIDE_HIGH, INSIDE_LOW}, CLIP_SCALE) == 32'h7FFE_8001, "CLIP_SCALE does not give 0x7FFE and 0x8001");
+    write_ok(SCALE_ADDR, 32'(CLIP_SCALE));
+    clk_wait(40);
+    pulse_epoch(e);
+    wait_until_cycle(e + 40);
+
+    // one LSB inside full scale, the flag stays clear
+    start_capture();
+    clk_wait(300);
+    stop_capture();
+    foreach (capture[n])
+      check(capture[n][15:0] inside {16'h7FFE, 16'h8001} && capture[n][31:16] inside {16'h7FFE, 16'h8001},
+            $sformatf("output %09h inside full scale", capture[n]));
+    read_check(STATUS_ADDR, 32'h0);
+    check_status_with_model();
+
+    // each half at each sign, against read pairs swept across the set edge until two pairs bracket it
+    for (int kind = 0; kind < 4; kind++) begin
+      int pairs = 0;
+      for (int pass = 0; pass < 4 && bracketed[kind] < 2; pass++)
+        for (int offset = 4; offset <= 20; offset++) begin
+          bit hit;
+          clip_edge_trial(kind, offset, hit);
+          bracketed[kind] += hit;
+          pairs++;
+        end
+      $display("SAT_CLIP %s: %0d of %0d read pairs bracket the set edge", clip_name(kind), bracketed[kind], pairs);
+      check(bracketed[kind] >= 2, $sformatf("SAT_CLIP %s: %0d read pairs bracket the set edge", clip_name(kind), bracketed[kind]));
+    end
+
+    // write one to clear under apb_pstrb[0], apart from SAT_GAP
+    set_both_flags();
+    read_check(STATUS_ADDR, 32'h41);
+    write_ok(STATUS_ADDR, 32'hFFFF_FFFF, 4'b1110);
+    read_check(STATUS_ADDR, 32'h41);
+    write_ok(STATUS_ADDR, 32'hFFFF_FFBF);
+    read_check(STATUS_ADDR, 32'h40);
+    check_status_with_model();
+    write_ok(STATUS_ADDR, 32'h0000_0040, 4'b0001);
+    read_check(STATUS_ADDR, 32'h0);
+    set_both_flags();
+    write_ok(STATUS_ADDR, 32'h40);
+    read_check(STATUS_ADDR, 32'h01);
+    check_status_with_model();
+    write_ok(STATUS_ADDR, 32'h01);
+    read_check(STATUS_ADDR, 32'h0);
+    set_both_flags();
+    write_ok(STATUS_ADDR, 32'h41);
+    read_check(STATUS_ADDR, 32'h0);
+    check_status_with_model();
+
+    // The cycle in which a clear lands cannot be seen at the pins, so the clear is judged against
+    // SAT_GAP, which follows the same rule. The edge at which a gap sets SAT_GAP is not given at the
+    // pins either, and is found first by reads, which do not depend on the rule.
+    for (int pass = 0; pass < 4; pass++)
+      for (int delay = 1; delay <= 6; delay++)
+        for (int offset = 2; offset <= 14; offset++) begin
+          bit differ;
+          gap_alignment_trial(delay, offset, differ);
+          apart[delay] += differ;
+        end
+    $display("SAT_GAP against SAT_CLIP, reads with the flags apart at delays 1 to 6: %0d %0d %0d %0d %0d %0d",
+             apart[1], apart[2], apart[3], apart[4], apart[5], apart[6]);
+    for (int delay = 1; delay <= 6; delay++)
+      if (apart[delay] == 0) begin
+        check(gap_delay < 0, "SAT_GAP lines up with SAT_CLIP at more than one delay");
+        gap_delay = delay;
+      end
+    check(gap_delay > 0, "SAT_GAP lines up with SAT_CLIP at no delay from 1 to 6");
+    $display("SAT_GAP set %0d edges after the gap's pin cycle, SAT_CLIP 7 after the clip's", gap_delay);
+
+    // Clear swept across the last set of a run of clips. A few idle cycles before each pass move
+    // apb_pclk against clk, so that the clear lands on every clk edge near the last set.
+    if (gap_delay > 0)
+      for (int idle = 0; idle < 6; idle++)
+        for (int wait_cycles = 8; wait_cycles <= 24; wait_cycles++) begin
+          bit hit;
+          clear_trial(gap_delay, idle, wait_cycles, hit);
+          across += hit;
+          clears++;
+        end
+    $display("SAT_CLIP clear: %0d of %0d clears overlap the last set of the run", across, clears);
+    check(gap_delay < 0 || across > 0, "no clear overlaps the last set of a run");
+    write_ok(STATUS_ADDR, 32'h41);
+
+    // core reset, then exact full scale at unity scale
+    set_both_flags();
+    read_check(STATUS_ADDR, 32'h41);
+    core_reset(16);
+    clk_wait(20);
+    read_check(STATUS_ADDR, 32'h0);
+    sat_script_exact = 1'b1;
+    clk_wait(300);
+    read_check(STATUS_ADDR, 32'h0);
+    check_status_with_model();
+    sat_script_exact = 1'b0;
+    sat_script.delete();
+    sat_mode = SAT_RANDOM;
+  endtask
+
   // a bench that extends this class adds its own runs here
   virtual task run_test();
     case (test_name)
@@ -1971,20 +2258,34 @@
       "access": run_access();
       "codemem": run_codemem();
       "stop": run_stop();
+      "sat_clip": run_sat_clip();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
   endtask
 
+  // +test=a,b runs a and then b after a single start-up
   task run();
-    void'($value$plusargs("test=%s", test_name));
+    string run_name = test_name;
+    string tests[$];
+    int first = 0;
+    void'($value$plusargs("test=%s", run_name));
+    for (int i = 0; i <= run_name.len(); i++)
+      if (i == run_name.len() || run_name[i] == ",") begin
+        tests.push_back(run_name.substr(first, i - 1));
+        first = i + 1;
+      end
+    test_name = tests[0];
     start_up();
 
     // A design of another size would only bury the ID failure under mismatches.
-    if (errors == 0) run_test();
+    foreach (tests[n]) begin
+      test_name = tests[n];
+      if (errors == 0) run_test();
+    end
     clk_wait(30);
     $display("FIGURE cycles %0d", cycle);
     if (errors == 0) $display("BENCH PASS");
-    else $display("BENCH FAIL test=%s: %0d errors, %0d output mismatches", test_name, errors, mismatches);
+    else $display("BENCH FAIL test=%s: %0d errors, %0d output mismatches", run_name, errors, mismatches);
   endtask
 
   function new(virtual jwg_tb_if pins);
--- a/tests/cases/jwg_xcheck_tb.sv
+++ b/tests/cases/jwg_xcheck_tb.sv
@@ -9,7 +9,7 @@
   localparam int APB_TIMEOUT = 400;
   localparam int SAT_CYCLES = 400;
   localparam int SOURCES = `JWG_SOURCES;
-  localparam logic [31:0] EXPECTED_ID = 32'h4A57_0001 | 32'(SOURCES << 8);
+  localparam logic [31:0] EXPECTED_ID = 32'h4A57_0002 | 32'(SOURCES << 8);
   localparam logic [15:0] MISSING_SOURCE = 16'(16'h1000 * (SOURCES + 1));
 
   // the resets start unknown, as at power-up, so their assertion is an edge from x
