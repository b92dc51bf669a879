--- a/tb/README.rst
+++ b/tb/README.rst
@@ -174,6 +174,13 @@
        add zero from the drain on. Then sources and the noise unit stopped in mid-traffic, BIST
        refused until the stop has taken effect, then BIST. From the first sample after the drain the
        output must equal the satellite alone.
+   * - ``+test=arm_at_epoch``
+     - On every source, after a run that ends with its last waypoint entry in force, an arm is swept
+       across an epoch in steps of a third of a clk period, from a transfer set up after the edge that
+       samples the epoch to one that completes before it. Each step must start the source at that epoch
+       from entry WAYPOINT_START or leave it ARMED for the next one, with the output checked in every
+       cycle against the single-source reference in place of the model, and the run prints how many
+       steps gave each outcome and fails unless an overlapping arm started the source at its epoch.
 
 Every run also prints ``FIGURE cycles``. The runs took the following wall-clock times in the
 sign-off command's bench check of run release-1.3, as the simulator reports them.
--- a/tb/jwg_bench_pkg.sv
+++ b/tb/jwg_bench_pkg.sv
@@ -2243,6 +2243,142 @@
     sat_mode = SAT_RANDOM;
   endtask
 
+  // arm swept across an epoch
+  task wait_drained(int k, longint e_stop);
+    logic [31:0] status;
+    do read_ok(source_reg(k, SRC_STATUS), status);
+    while (status != 32'h0 && cycle < e_stop + 200);
+    check(status == 32'h0, $sformatf("source %0d STATUS %08h %0d cycles after its stop", k, status, cycle - e_stop));
+    wait_until_cycle(e_stop + 30);
+  endtask
+
+  // The arm's setup phase is sampled lead ns before the edge that samples the epoch, as near as the
+  // two clocks allow. Side 0 is a transfer before the epoch, 1 one that overlaps it and 2 one after it.
+  task arm_epoch_step(int k, source_config_t c, waypoint_t entries[$], realtime lead, ref int starts[3],
+                      ref int arms[3]);
+    apb_result_t result;
+    logic [31:0] status;
+    logic [31:0] expected[$];
+    longint base, e, e_start, e_stop;
+    realtime now, last_edge, epoch_edge, setup_edge, best;
+    int apb_wait = 0;
+    int edges = 0;
+    int side;
+    int bad = 0;
+    bit started;
+    string what;
+    start_capture();
+
+    // nearest pair of edges
+    @(posedge pins.apb_pclk);
+    now = $realtime;
+    base = cycle;
+    last_edge = clk_edge_time;
+    best = 1.0e9;
+    for (int n = 0; n < 9; n++) begin
+      realtime setup = now + pins.apb_period_ns * (n + 2);
+      int m = int'($floor((setup + lead - last_edge) / clk_period_seen + 0.5));
+      realtime miss = last_edge + m * clk_period_seen - setup - lead;
+      if (miss < 0.0) miss = -miss;
+      if (m >= 2 && miss < best) begin
+        best = miss;
+        apb_wait = n;
+        edges = m;
+      end
+    end
+
+    fork
+      begin
+        repeat (apb_wait) @(posedge pins.apb_pclk);
+        apb_transfer(1'b1, source_reg(k, SRC_CTRL), 32'h1, 4'hF, result);
+      end
+      begin
+        pulse_epoch_at(base + edges - 1, e);
+        epoch_edge = clk_edge_time;
+      end
+    join
+    setup_edge = apb_setup_time;
+    side = (apb_done_time < epoch_edge) ? 0 : (setup_edge > epoch_edge) ? 2 : 1;
+    what = $sformatf("source %0d, arm set up at %.2f ns and done at %.2f ns from the epoch edge", k,
+                     setup_edge - epoch_edge, apb_done_time - epoch_edge);
+    check(result.done && !result.error, $sformatf("%s: arm of an idle source done %0b error %0b", what, result.done, result.error));
+
+    // outcome from STATUS
+    wait_until_cycle(e + 4);
+    read_ok(source_reg(k, SRC_STATUS), status);
+    started = status == 32'h2;
+    check(status == 32'h1 || status == 32'h2, $sformatf("%s: STATUS %08h, neither RUNNING nor ARMED", what, status));
+    check(side != 0 || started, $sformatf("%s: arm before the epoch left STATUS %08h", what, status));
+    check(side != 2 || !started, $sformatf("%s: arm after the epoch started the source", what));
+    if (started) starts[side]++;
+    else arms[side]++;
+    what = {what, started ? ", started at that epoch" : ", left ARMED"};
+
+    e_start = e;
+    if (!started) begin
+      pulse_epoch_at((e + 20 > cycle + 1) ? e + 20 : cycle + 1, e_start);
+      wait_until_cycle(e_start + 4);
+      read_check(source_reg(k, SRC_STATUS), 32'h2);
+    end
+
+    // last entry in force at the stop
+    stop_source(k);
+    pulse_epoch_at((e_start + 60 > cycle + 1) ? e_start + 60 : cycle + 1, e_stop);
+    wait_drained(k, e_stop);
+    stop_capture();
+
+    foreach (capture[n]) if (capture_first + n < e_start && capture[n] != {1'b1, 32'h0}) bad++;
+    check(bad == 0, $sformatf("%s: %0d outputs not zero before the start", what, bad));
+    single_source_reference(c, entries, int'(e_stop - e_start), expected);
+    while (expected.size() < capture.size() - int'(e_start - capture_first) - 20) expected.push_back(32'h0);
+    check_capture_reference(what, expected, e_start);
+  endtask
+
+  task run_arm_at_epoch();
+    waypoint_t entries[$];
+    sat_mode = SAT_ZERO;
+    for (int i = 0; i < 8; i++) entries.push_back(waypoint(16'h1000 * (i + 1), 9'd0, 32'd3));
+    entries.push_back(waypoint(16'hFFFF, 9'd0, 32'd1, 1'b1));
+
+    for (int k = 0; k < NUM_SOURCES; k++) begin
+      source_config_t c = '{default: 32'h0};
+      int starts[3] = '{default: 0};
+      int arms[3] = '{default: 0};
+      int steps;
+      realtime step, duration;
+      longint e, e_stop;
+      c.freq_start = 32'h0123_4567 * k;
+      c.pulse_width = 32'hFFFF_FFFF;
+      c.waypoint_start = 32'(20 * k);
+      load_sine_table(k);
+      load_waypoints(k, 20 * k, entries);
+      write_source_config(k, c);
+
+      // first run, against the model
+      arm_source(k);
+      duration = apb_done_time - apb_setup_time;
+      epoch_after_arming(e);
+      wait_until_cycle(e + 60);
+      stop_source(k);
+      pulse_epoch(e_stop);
+      wait_drained(k, e_stop);
+
+      // The model applies a write when it completes, so it is left out of the sweep, and every
+      // step is checked against the single-source reference for the outcome that STATUS shows.
+      compare_from = 64'h7FFF_FFFF_FFFF_FFFF;
+      step = clk_period_seen / 3.0;
+      steps = int'((duration + pins.apb_period_ns) / step) + 5;
+      for (int i = 0; i < steps; i++) arm_epoch_step(k, c, entries, (i - 2) * step, starts, arms);
+      compare_from = cycle;
+
+      $display("arm at epoch, source %0d: %0d steps, before the epoch %0d started, overlapping %0d started and %0d left ARMED, after it %0d left ARMED",
+               k, steps, starts[0], starts[1], arms[1], arms[2]);
+      check(starts[1] > 0, $sformatf("source %0d: no arm that overlaps the epoch started the source at it", k));
+      check(starts[0] > 0 && arms[2] > 0, $sformatf("source %0d: the sweep missed a side of the epoch", k));
+    end
+    check_status_with_model();
+  endtask
+
   // a bench that extends this class adds its own runs here
   virtual task run_test();
     case (test_name)
@@ -2259,6 +2395,7 @@
       "codemem": run_codemem();
       "stop": run_stop();
       "sat_clip": run_sat_clip();
+      "arm_at_epoch": run_arm_at_epoch();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
   endtask
