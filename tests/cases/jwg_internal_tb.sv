`timescale 1ns/1ps

package jwg_internal_pkg;
  import jwg_tb_pkg::*;
  import jwg_bench_pkg::*;

  localparam int NOISE_UNIT = NUM_SOURCES;
  localparam int BIST_UNIT = NUM_SOURCES + 1;
  localparam int UNITS = NUM_SOURCES + 2;

  // bridged bits of the code memory
  localparam int BRIDGE_WORD = 300;
  localparam int BRIDGE_BIT = 4;

  // stuck-at-0 cell in every macro
  localparam int STUCK_WORD = 77;
  localparam int STUCK_BIT = 9;
  localparam int MACROS = 3 * NUM_SOURCES + 1;

  // The gate enable is registered and then passes the gate's latch, so the gated clock may run
  // up to two edges past the end of the condition that enabled it.
  localparam int GATE_SETTLE = 2;

  // A source's last sample leaves its output register at edge e + 16 after the stopping epoch on
  // the pins in cycle e, and the noise unit's at edge e + 8.
  localparam int SOURCE_DRAIN = 16;
  localparam int NOISE_DRAIN = 8;

  // BIST takes about 20,510 cycles, in each of which the sequencer is clocked.
  localparam int BIST_MIN_EDGES = 20000;

  // Written by the monitors bound to the gate cells and to the code memory macro. Only cell and
  // macro instances keep their names in every form of the design that the testbench runs on.
  longint gate_edges[UNITS];
  string gate_cells[UNITS];
  int stray_gate_cells = 0;

  bit bridge_on = 1'b0;
  int bridge_cells = 0;
  bit stuck_on = 1'b0;
  int stuck_cells = 0;
  int checker_writes = 0;
  int solid_misreads = 0;
  int checker_misreads = 0;

  function automatic bit contains(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part) return 1'b1;
    return 1'b0;
  endfunction

  function automatic int gate_unit(string path);
    for (int k = 0; k < NUM_SOURCES; k++)
      if (contains(path, $sformatf("gen_source[%0d].u_source.u_clock_gate.u_cell", k))) return k;
    if (contains(path, "u_noise.u_clock_gate.u_cell")) return NOISE_UNIT;
    if (contains(path, "u_bist.u_clock_gate.u_cell")) return BIST_UNIT;
    return -1;
  endfunction

class jwg_internal_bench extends jwg_bench;

  longint gate_seen[UNITS];
  longint allowed_until[UNITS];
  bit access_open[UNITS];
  bit was_running[UNITS];
  longint running_cycles[UNITS];
  longint running_edges[UNITS];
  bit gate_check_on = 1'b0;
  bit bist_window = 1'b0;
  longint last_epoch = -1000;
  longint last_reset = -1000;
  int gate_errors = 0;

  function new(virtual jwg_tb_if pins);
    super.new(pins);
    foreach (allowed_until[u]) allowed_until[u] = -1;
  endfunction

  function string unit_name(int u);
    if (u < NUM_SOURCES) return $sformatf("source %0d", u);
    return (u == NOISE_UNIT) ? "noise unit" : "BIST sequencer";
  endfunction

  function void gate_fail(string message);
    if (++gate_errors <= 10) fail(message);
    else errors++;
  endfunction

  // units that an APB address belongs to
  function void access_units(logic [15:0] addr, ref bit units[UNITS]);
    logic [15:0] word = {addr[15:2], 2'b00};
    foreach (units[u]) units[u] = 1'b0;
    for (int k = 0; k < NUM_SOURCES; k++) if (addr[15:12] == 4'(k + 1)) units[k] = 1'b1;
    if (word >= NOISE_CTRL_ADDR && word <= NOISE_COEF_B23_ADDR) units[NOISE_UNIT] = 1'b1;
    if (word == CTRL_ADDR || word == STATUS_ADDR || word == BIST_FAIL_ADDR) units[BIST_UNIT] = 1'b1;
  endfunction

  // An access is pending from its setup phase until it completes.
  function void note_apb();
    bit units[UNITS];
    if (pins.apb_psel && !pins.apb_penable) begin
      access_units(pins.apb_paddr, units);
      foreach (units[u]) access_open[u] = units[u];
    end
    if (pins.apb_psel && pins.apb_penable && pins.apb_pready) begin
      foreach (access_open[u]) begin
        if (access_open[u] && allowed_until[u] < cycle + GATE_SETTLE) allowed_until[u] = cycle + GATE_SETTLE;
        access_open[u] = 1'b0;
      end
    end
  endfunction

  function bit unit_running(int u);
    if (u < NUM_SOURCES) return model.source_running(u);
    if (u == NOISE_UNIT) return model.noise_running();
    return bist_window;
  endfunction

  function bit unit_busy(int u);
    if (u < NUM_SOURCES) return model.source_armed(u) || model.source_running(u) || bist_window;
    if (u == NOISE_UNIT) return model.noise_armed() || model.noise_running();
    return bist_window;
  endfunction

  // Called in the middle of every clk cycle n, after any gated edge at edge n.
  function void check_gates();
    bit settled;
    if (pins.epoch) last_epoch = cycle;
    if (!pins.rst_n) last_reset = cycle;
    settled = cycle > last_reset + 5;
    for (int u = 0; u < UNITS; u++) begin
      bit clocked = gate_edges[u] != gate_seen[u];
      bit running = unit_running(u);
      gate_seen[u] = gate_edges[u];
      if (!gate_check_on) continue;

      if (unit_busy(u) && allowed_until[u] < cycle + GATE_SETTLE) allowed_until[u] = cycle + GATE_SETTLE;
      if (was_running[u] && !running && u != BIST_UNIT && settled) begin
        longint drained = last_epoch + ((u == NOISE_UNIT) ? NOISE_DRAIN : SOURCE_DRAIN) + GATE_SETTLE;
        if (allowed_until[u] < drained) allowed_until[u] = drained;
      end
      was_running[u] = running;

      if (clocked && !access_open[u] && cycle > allowed_until[u])
        gate_fail($sformatf("gated clock of the %s toggles while the unit is idle", unit_name(u)));

      // a running source or noise unit is clocked in every cycle
      if (running && settled) begin
        running_cycles[u]++;
        if (clocked) running_edges[u]++;
        else if (u != BIST_UNIT) gate_fail($sformatf("gated clock of the %s stopped while the unit runs", unit_name(u)));
      end
    end
  endfunction

  task wait_bist(string what, output logic [31:0] status);
    longint start = cycle;
    longint finish = -1;
    while (finish < 0 && cycle < start + 26000) begin
      clk_wait(400);
      read_ok(STATUS_ADDR, status);
      if (!status[STATUS_BIST_RUNNING]) finish = cycle;
    end
    check(finish >= 0, $sformatf("%s never finished", what));
    $display("FIGURE bist_cycles %0d", finish - start);
  endtask

  // Only a checkerboard stores unequal bits in the bridged pair, so no read in the solid passes
  // may see the bridge, and the checkerboard passes through port A must fail the code memory alone.
  task run_bist_bridge();
    logic [31:0] status;
    check(bridge_cells == 1, $sformatf("%0d code memory macros found", bridge_cells));
    bridge_on = 1'b1;
    write_ok(CTRL_ADDR, 32'h1);
    wait_bist("BIST with a bridged code memory word", status);
    bridge_on = 1'b0;
    check(status[STATUS_BIST_DONE] && status[STATUS_BIST_FAIL],
          $sformatf("STATUS %08h after BIST with a bridged code memory word", status));
    read_check(BIST_FAIL_ADDR, 32'h1 << (3 * NUM_SOURCES));
    check(checker_writes > 0, "BIST wrote no checkerboard into the code memory");
    check(solid_misreads == 0, $sformatf("%0d reads of the solid background saw the bridge", solid_misreads));
    check(checker_misreads > 0, "no read of the checkerboard saw the bridge");
    $display("bridge: %0d checkerboard writes to the code memory, word %0d read wrong %0d times in the solid passes and %0d in the checkerboard passes",
             checker_writes, BRIDGE_WORD, solid_misreads, checker_misreads);

    // a stuck cell in every macro must set every fail bit
    check(stuck_cells == MACROS,
          $sformatf("%0d macros found for the stuck cell, %0d expected", stuck_cells, MACROS));
    stuck_on = 1'b1;
    write_ok(CTRL_ADDR, 32'h1);
    wait_bist("BIST with a stuck cell in every macro", status);
    stuck_on = 1'b0;
    check(status[STATUS_BIST_DONE] && status[STATUS_BIST_FAIL],
          $sformatf("STATUS %08h after BIST with a stuck cell in every macro", status));
    read_check(BIST_FAIL_ADDR, 32'((64'h1 << MACROS) - 1));
    forget_tables();
  endtask

  task run_source(int k, source_config_t c, int entry);
    c.waypoint_start = entry;
    load_waypoints(k, entry, '{waypoint(16'h8000, 9'(5 * k + 3), 32'd1, 1'b1)});
    write_source_config(k, c);
    arm_source(k);
  endtask

  task wait_and_check(int cycles);
    clk_wait(cycles);
    check_status_with_model();
  endtask

  task run_clock_gates();
    source_config_t c;
    noise_config_t noise;
    logic [31:0] status;
    longint e;
    sat_mode = SAT_RANDOM;
    gate_check_on = 1'b1;

    // nothing configured after the reset
    wait_and_check(300);

    // source 0 alone
    load_sine_table(0);
    c = tone_config(32'h0123_4567);
    c.mode = CHIPS_RANDOM;
    c.lfsr_seed = 32'h0BAD_5EED;
    c.chip_rate = TOP_CHIP_RATE;
    run_source(0, c, 10);
    epoch_after_arming(e);
    wait_and_check(300);

    // source 2 on the noise unit joins with any sources beyond it, source 1 stays idle
    noise.seed_a = 32'h1357_2468;
    noise.seed_b = 32'hFEED_0001;
    noise.coef_a = '{12'h100, 12'h200, 12'h300, 12'h400};
    noise.coef_b = '{12'hC00, 12'h080, 12'h040, 12'h020};
    write_noise_config(noise);
    c = tone_config(32'h0);
    c.mode = MODE_NOISE;
    run_source(2, c, 20);
    for (int k = 3; k < NUM_SOURCES; k++) begin
      load_sine_table(k);
      run_source(k, tone_config(32'h0310_0000 * k), 40 + k);
    end
    arm_noise();
    epoch_after_arming(e);
    wait_and_check(300);

    // source 0 stops and drains while the others run
    stop_source(0);
    clk_wait(30);
    pulse_epoch(e);
    wait_and_check(300);

    // source 1 armed and stopped before any epoch
    load_sine_table(1);
    c = tone_config(32'hF100_0000, 32'h4000_0000);
    c.mode = CHIPS_GOLD | MODE_CHIRP;
    c.gold_init = gold_init_prn1();
    c.chip_rate = 32'h0800_0000;
    c.chirp_rate = 32'h0010_0000;
    c.freq_stop = 32'h0F00_0000;
    run_source(1, c, 30);
    clk_wait(100);
    stop_source(1);
    wait_and_check(200);

    // the noise unit and source 2 stop at one epoch, with any sources beyond it
    for (int k = 2; k < NUM_SOURCES; k++) stop_source(k);
    stop_noise();
    clk_wait(30);
    pulse_epoch(e);
    wait_and_check(300);

    // source 1 alone, then stopped
    arm_source(1);
    epoch_after_arming(e);
    wait_and_check(300);
    stop_source(1);
    clk_wait(30);
    pulse_epoch(e);
    wait_and_check(300);

    // BIST clocks the sources' macros but never the noise unit
    bist_window = 1'b1;
    write_ok(CTRL_ADDR, 32'h1);
    wait_bist("BIST", status);
    bist_window = 1'b0;
    check(status[STATUS_BIST_DONE] && !status[STATUS_BIST_FAIL], $sformatf("STATUS %08h after BIST", status));
    forget_tables();
    wait_and_check(300);

    // a core reset in mid-traffic leaves every gate closed
    load_waypoints(2, 20, '{waypoint(16'hFFFF, 9'd7, 32'd1, 1'b1)});
    arm_noise();
    arm_source(2);
    epoch_after_arming(e);
    clk_wait(200);
    core_reset(16);
    clk_wait(10);
    wait_and_check(300);

    gate_check_on = 1'b0;
    for (int u = 0; u < UNITS; u++) begin
      $display("gate %s: %0d cycles running, %0d clocked", unit_name(u), running_cycles[u], running_edges[u]);
      if (u == BIST_UNIT)
        check(running_edges[u] >= BIST_MIN_EDGES,
              $sformatf("gated clock of the BIST sequencer ran %0d edges in BIST", running_edges[u]));
      else
        check(running_cycles[u] >= 300, $sformatf("the %s ran only %0d cycles", unit_name(u), running_cycles[u]));
    end
  endtask

  virtual task run_test();
    for (int u = 0; u < UNITS; u++) check(gate_cells[u] != "", $sformatf("no clock gate found for the %s", unit_name(u)));
    check(stray_gate_cells == 0, $sformatf("%0d clock gates not matched to one unit", stray_gate_cells));
    case (test_name)
      "bist_bridge": run_bist_bridge();
      "clock_gates": run_clock_gates();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
  endtask

endclass

endpackage

module jwg_internal_tb;
  import jwg_internal_pkg::*;

  jwg_tb_if pins();
  logic [16:0] scan_out;
  jwg_internal_bench bench;

  `JWG_TOP dut (
    .clk(pins.clk),
    .rst_n(pins.rst_n),
    .sat_tvalid(pins.sat_tvalid),
    .sat_tdata(pins.sat_tdata),
    .epoch(pins.epoch),
    .dac_tvalid(pins.dac_tvalid),
    .dac_tdata(pins.dac_tdata),
    .apb_pclk(pins.apb_pclk),
    .apb_presetn(pins.apb_presetn),
    .apb_paddr(pins.apb_paddr),
    .apb_psel(pins.apb_psel),
    .apb_penable(pins.apb_penable),
    .apb_pwrite(pins.apb_pwrite),
    .apb_pwdata(pins.apb_pwdata),
    .apb_pstrb(pins.apb_pstrb),
    .apb_pprot(pins.apb_pprot),
    .apb_prdata(pins.apb_prdata),
    .apb_pready(pins.apb_pready),
    .apb_pslverr(pins.apb_pslverr),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(17'd0),
    .scan_out(scan_out)
  );

  // clocks
  initial begin
    static real period_ns = 8.51;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) pins.clk = ~pins.clk;
  end

  initial begin
    #3.7;
    forever #(pins.apb_period_ns / 2.0) pins.apb_pclk = ~pins.apb_pclk;
  end

  always @(negedge pins.clk) bench.sample_outputs();
  always @(posedge pins.clk) bench.clock_edge();
  always @(posedge pins.clk) begin
    #1;
    bench.drive_satellite();
  end
  always @(negedge pins.apb_pclk) bench.check_apb_rules();
  always @(negedge pins.apb_pclk) bench.note_apb();

  always @(negedge pins.clk) bench.check_gates();

  initial begin
    bench = new(pins);
    bench.run();
    $finish;
  end

  initial begin : watchdog
    static longint limit_us = 3000;
    void'($value$plusargs("watchdog_us=%d", limit_us));
    #(limit_us * 1000.0);
    bench.fail("watchdog expired");
    $display("BENCH FAIL watchdog after %0d us", limit_us);
    $finish;
  end

endmodule

// gated clock of one unit, which is told by the path of its gate cell
module jwg_gate_monitor (
  input logic gated_clock
);
  import jwg_internal_pkg::*;

  int unit = -1;

  initial begin
    string path;
    path = $sformatf("%m");
    unit = gate_unit(path);
    if (unit < 0 || gate_cells[unit] != "") stray_gate_cells++;
    else gate_cells[unit] = path;
  end

  always @(posedge gated_clock) if (unit >= 0) gate_edges[unit]++;

endmodule

// bridge in the storage of the PDK's model, and the reads of the bridged word seen at the pins
module jwg_code_bridge (
  input logic        clock,
  input logic        memory_enable,
  input logic        write_enable,
  input logic        read_enable,
  input logic [8:0]  address,
  input logic [31:0] data_in,
  input logic [31:0] mask,
  input logic        bist_clock,
  input logic        bist_enable,
  input logic        bist_memory_enable,
  input logic        bist_write_enable,
  input logic        bist_read_enable,
  input logic [8:0]  bist_address,
  input logic [31:0] bist_data_in,
  input logic [31:0] bist_mask,
  input logic [31:0] data_out
);
  import jwg_internal_pkg::*;

  logic        selected_clock;
  logic        enabled;
  logic        writing;
  logic        reading;
  logic [8:0]  selected_address;
  logic [31:0] selected_data;
  logic [31:0] selected_mask;

  assign selected_clock = bist_enable ? bist_clock : clock;
  assign enabled = bist_enable ? bist_memory_enable : memory_enable;
  assign writing = bist_enable ? bist_write_enable : write_enable;
  assign reading = bist_enable ? bist_read_enable : read_enable;
  assign selected_address = bist_enable ? bist_address : address;
  assign selected_data = bist_enable ? bist_data_in : data_in;
  assign selected_mask = bist_enable ? bist_mask : mask;

  initial bridge_cells++;

  // word as written at the pins, and whether the read of this edge is compared with it
  logic [31:0] written;
  bit known = 1'b0;
  bit compare = 1'b0;

  always @(posedge selected_clock) begin
    compare = 1'b0;
    if (!bridge_on) begin
      known = 1'b0;
    end else if (enabled === 1'b1 && writing === 1'b1) begin
      if (bist_enable === 1'b1 && selected_data != '0 && selected_data != '1) checker_writes++;
      if (selected_address == 9'(BRIDGE_WORD)) begin
        written = (written & ~selected_mask) | (selected_data & selected_mask);
        known = 1'b1;
      end
    end else if (enabled === 1'b1 && reading === 1'b1 && selected_address == 9'(BRIDGE_WORD)) begin
      compare = known;
    end
  end

  // The bridge acts in every clk low phase, after the write of the edge before and ahead of the
  // read at the next one.
  always @(negedge selected_clock) begin
    if (compare && data_out != written) begin
      if (checker_writes == 0) solid_misreads++;
      else checker_misreads++;
    end
    if (bridge_on) begin
      logic [31:0] word;
      logic bridged;
      word = i_SRAM_1P_behavioral_bm_bist.memory[BRIDGE_WORD];
      bridged = word[BRIDGE_BIT] & word[BRIDGE_BIT + 1];
      word[BRIDGE_BIT] = bridged;
      word[BRIDGE_BIT + 1] = bridged;
      i_SRAM_1P_behavioral_bm_bist.memory[BRIDGE_WORD] <= word;
    end
  end

endmodule

// One bit of one word of the PDK's model reads 0 whenever the run sets stuck_on. It is cleared in
// every low phase of the macro clock, after the write of the edge before and ahead of the next read.
module jwg_stuck_cell (
  input logic clock
);
  import jwg_internal_pkg::*;

  initial stuck_cells++;

  always @(negedge clock)
    if (stuck_on) i_SRAM_1P_behavioral_bm_bist.memory[STUCK_WORD][STUCK_BIT] <= 1'b0;

endmodule

// the same in a two-port macro, whose model names its array otherwise
module jwg_stuck_cell_two_port (
  input logic clock
);
  import jwg_internal_pkg::*;

  initial stuck_cells++;

  always @(negedge clock)
    if (stuck_on) i_SRAM_2P_behavioral_bm_bist.mem_arr[STUCK_WORD][STUCK_BIT] <= 1'b0;

endmodule

bind sg13g2_slgcp_1 jwg_gate_monitor u_gate_monitor (.gated_clock(GCLK));

bind RM_IHPSG13_1P_256x32_c2_bm_bist jwg_stuck_cell u_stuck (.clock(A_CLK));
bind RM_IHPSG13_1P_256x64_c2_bm_bist jwg_stuck_cell u_stuck (.clock(A_CLK));
bind RM_IHPSG13_1P_512x32_c2_bm_bist jwg_stuck_cell u_stuck (.clock(A_CLK));
bind RM_IHPSG13_2P_512x32_c2_bm_bist jwg_stuck_cell_two_port u_stuck (.clock(A_CLK));

bind RM_IHPSG13_1P_512x32_c2_bm_bist jwg_code_bridge u_bridge (
  .clock(A_CLK), .memory_enable(A_MEN), .write_enable(A_WEN), .read_enable(A_REN), .address(A_ADDR),
  .data_in(A_DIN), .mask(A_BM), .bist_clock(A_BIST_CLK), .bist_enable(A_BIST_EN),
  .bist_memory_enable(A_BIST_MEN), .bist_write_enable(A_BIST_WEN), .bist_read_enable(A_BIST_REN),
  .bist_address(A_BIST_ADDR), .bist_data_in(A_BIST_DIN), .bist_mask(A_BIST_BM), .data_out(A_DOUT)
);
