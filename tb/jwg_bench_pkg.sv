package jwg_bench_pkg;
  import jwg_tb_pkg::*;
  import jwg_model_pkg::*;

  // both packages define these, and the bench means its own
  import jwg_tb_pkg::MAX_SOURCES;
  import jwg_tb_pkg::lfsr_step;

class jwg_bench;
  virtual jwg_tb_if pins;

  // verdict
  string test_name = "workload";
  int errors = 0;
  int mismatches = 0;
  longint cycle = 0;

  int reported = 0;

  function void fail(string message);
    errors++;
    if (++reported <= 40) $display("ERROR test=%s cycle=%0d: %s", test_name, cycle, message);
  endfunction

  function void check(bit condition, string message);
    if (!condition) fail(message);
  endfunction

  // random numbers of the bench's own, so a seed repeats a run in any simulator
  logic [31:0] random_state = 32'h2545_F491;

  function logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function int random_below(int limit);
    return int'(next_random() % 32'(limit));
  endfunction

  // reference model and comparison
  jwg_model model;
  longint compare_from = 64'h7FFF_FFFF_FFFF_FFFF;
  bit seen_valid;
  logic [31:0] seen_data;

  bit capture_on = 1'b0;
  longint capture_first = 0;
  logic [32:0] capture[$];
  bit count_on = 1'b0;
  longint valid_count = 0;

  longint sat_check_from = -1;
  logic [11:0] sat_check_scale = UNITY_SCALE;
  logic [11:0] sat_check_scale_next = UNITY_SCALE;
  longint sat_check_switch = 64'h7FFF_FFFF_FFFF_FFFF;
  bit rst_history[16];
  logic [31:0] sat_history[16];

  function void sample_outputs();
    seen_valid = pins.dac_tvalid;
    seen_data = pins.dac_tdata;
  endfunction

  // time of the last two rising clk edges, for the phase of an apb_pclk edge against clk
  realtime clk_edge_time = 0.0;
  realtime clk_period_seen = 0.0;

  function void clock_edge();
    bit model_valid;
    bit [31:0] model_data;
    clk_period_seen = $realtime - clk_edge_time;
    clk_edge_time = $realtime;
    model.cycle(pins.rst_n, pins.sat_tvalid, pins.sat_tdata, pins.epoch, model_valid, model_data);
    if (cycle >= compare_from && (model_valid != seen_valid || model_data != seen_data)) begin
      mismatches++;
      if (mismatches <= 10)
        fail($sformatf("dac expected valid %0b data %08h, seen valid %0b data %08h",
                       model_valid, model_data, seen_valid, seen_data));
      else
        errors++;
    end
    rst_history[cycle % 16] = pins.rst_n;
    sat_history[cycle % 16] = pins.sat_tvalid ? pins.sat_tdata : 32'h0;
    if (sat_check_from >= 0 && cycle >= sat_check_from && cycle >= 16) check_satellite_alone();
    if (capture_on) capture.push_back({seen_valid, seen_data});
    if (count_on && seen_valid) valid_count++;
    cycle++;
  endfunction

  // Output in cycle n carries the satellite of cycle n-6, and is valid only when rst_n was high
  // in cycles n-9 to n-3 (the synchronizer adds three cycles).
  function void check_satellite_alone();
    bit valid = 1'b1;
    logic [31:0] expected;
    logic [11:0] scale;
    for (int i = 3; i <= 9; i++) valid &= rst_history[(cycle - i) % 16];
    scale = (cycle - 6 >= sat_check_switch) ? sat_check_scale_next : sat_check_scale;
    expected = valid ? scaled_satellite(sat_history[(cycle - 6) % 16], scale) : 32'h0;
    if (seen_valid != valid || seen_data != expected)
      fail($sformatf("satellite alone: expected valid %0b data %08h, seen valid %0b data %08h",
                     valid, expected, seen_valid, seen_data));
  endfunction

  // capture[0] holds the output of the cycle in which start_capture is called
  task start_capture();
    capture.delete();
    capture_first = cycle;
    capture_on = 1'b1;
  endtask

  task stop_capture();
    capture_on = 1'b0;
  endtask

  // satellite stimulus
  typedef enum {SAT_ZERO, SAT_RANDOM, SAT_FULL_SCALE, SAT_PATTERN, SAT_IMPULSE, SAT_MIXED} sat_mode_t;
  sat_mode_t sat_mode = SAT_RANDOM;
  int sat_gap_one_in = 0;
  longint sat_origin = 0;
  logic [31:0] impulse_value = 32'h0;

  function void drive_satellite();
    case (sat_mode)
      SAT_ZERO: begin
        pins.sat_tvalid = 1'b1;
        pins.sat_tdata = 32'h0;
      end
      SAT_RANDOM: begin
        pins.sat_tvalid = (sat_gap_one_in == 0) || (random_below(sat_gap_one_in) != 0);
        pins.sat_tdata = next_random();
      end
      SAT_FULL_SCALE: begin
        pins.sat_tvalid = 1'b1;
        pins.sat_tdata = cycle[0] ? 32'h8001_8001 : 32'h7FFF_7FFF;
      end
      SAT_PATTERN: begin
        pins.sat_tvalid = 1'b1;
        pins.sat_tdata = pattern_word(cycle - sat_origin);
      end
      SAT_IMPULSE: begin
        pins.sat_tvalid = 1'b1;
        pins.sat_tdata = (cycle == sat_origin) ? impulse_value : 32'h0;
      end
      SAT_MIXED: begin
        logic [31:0] word = next_random();
        pins.sat_tvalid = 1'b1;
        pins.sat_tdata[15:0] = 16'($signed(word[15:0]) >>> random_below(10));
        pins.sat_tdata[31:16] = 16'($signed(word[31:16]) >>> random_below(10));
      end
    endcase
  endfunction

  // clk-side sequencing
  task clk_wait(int n);
    repeat (n) @(posedge pins.clk);
    #1;
  endtask

  task wait_until_cycle(longint target);
    while (cycle < target) begin
      @(posedge pins.clk);
      #1;
    end
  endtask

  task pulse_epoch_at(longint target, output longint e);
    wait_until_cycle(target);
    pins.epoch = 1'b1;
    e = cycle;
    clk_wait(1);
    pins.epoch = 1'b0;
  endtask

  task pulse_epoch(output longint e);
    pulse_epoch_at(cycle + 1, e);
  endtask

  task core_reset(int length);
    clk_wait(1);
    pins.rst_n = 1'b0;
    clk_wait(length);
    pins.rst_n = 1'b1;
    forget_configuration();
  endtask

  // APB master
  typedef struct {
    bit done;
    bit error;
    logic [31:0] rdata;
    int wait_cycles;
  } apb_result_t;

  bit apb_bus_held = 1'b0;
  bit apb_presetn_seen = 1'b0;

  // An APB reset abandons a transfer (done stays 0). With keep_bus the transfer returns at its
  // completing edge, so the next one follows with no idle cycle.
  task apb_transfer(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                    input logic [3:0] strb, output apb_result_t result,
                    input bit keep_bus = 1'b0);
    result = '{default: '0};
    if (!apb_bus_held) @(posedge pins.apb_pclk);
    apb_bus_held = 1'b0;
    #1;
    pins.apb_psel = 1'b1;
    pins.apb_penable = 1'b0;
    pins.apb_pwrite = write;
    pins.apb_paddr = addr;
    pins.apb_pwdata = wdata;
    pins.apb_pstrb = write ? strb : 4'h0;
    pins.apb_pprot = 3'(next_random());
    @(posedge pins.apb_pclk);
    #1;
    pins.apb_penable = 1'b1;
    forever begin
      @(negedge pins.apb_pclk);
      if (!pins.apb_presetn) break;
      if (pins.apb_pready) begin
        result.done = 1'b1;
        result.error = pins.apb_pslverr;
        result.rdata = pins.apb_prdata;
      end
      @(posedge pins.apb_pclk);
      if (result.done) break;
      result.wait_cycles++;
      if (result.wait_cycles > 400) begin
        fail($sformatf("APB %s %04h never completed", write ? "write" : "read", addr));
        break;
      end
    end
    if (result.done && keep_bus) begin
      apb_bus_held = 1'b1;
    end else begin
      #1;
      pins.apb_psel = 1'b0;
      pins.apb_penable = 1'b0;
    end
  endtask

  // read data zero unless a read completes with OKAY, and no response in APB reset
  function void check_apb_rules();
    bit read_done = pins.apb_psel && pins.apb_penable && pins.apb_pready && !pins.apb_pwrite && !pins.apb_pslverr;
    if (pins.apb_presetn) check(read_done || pins.apb_prdata == 32'h0,
                           $sformatf("apb_prdata %08h outside a completed read", pins.apb_prdata));
    if (!pins.apb_presetn && !apb_presetn_seen)
      check(!pins.apb_pready && !pins.apb_pslverr, "apb_pready or apb_pslverr set in APB reset");
    apb_presetn_seen = pins.apb_presetn;
  endfunction

  task apb_reset(int length);
    @(posedge pins.apb_pclk);
    #1;
    pins.apb_presetn = 1'b0;
    repeat (length) @(posedge pins.apb_pclk);
    #1;
    pins.apb_presetn = 1'b1;
  endtask

  // register shadow for read-back checks
  logic [31:0] shadow[logic [15:0]];

  function bit is_table(logic [15:0] addr);
    return (addr[15:12] == 4'h0) ? (addr >= CODE_BASE) : (addr[11:0] >= SRC_SINE);
  endfunction

  function logic [31:0] reset_value(logic [15:0] addr);
    return (addr == SCALE_ADDR) ? 32'(UNITY_SCALE) : 32'h0;
  endfunction

  function bit shadow_known(logic [15:0] addr);
    return shadow.exists(addr) || !is_table(addr);
  endfunction

  function logic [31:0] shadow_value(logic [15:0] addr);
    return shadow.exists(addr) ? shadow[addr] : reset_value(addr);
  endfunction

  function void note_write(logic [15:0] addr, logic [31:0] data, logic [3:0] strb);
    logic [15:0] word = {addr[15:2], 2'b00};
    logic [31:0] mask = strobe_mask(strb) & readable_bits(word);
    model.apb_write(addr, data, strb);
    if (word == STATUS_ADDR && strb[0] && data[0]) model.clear_sat_gap();
    if (mask != 0) shadow[word] = (shadow_value(word) & ~mask) | (data & mask);
  endfunction

  // Entries are collected first and deleted afterwards, because Verilator's next() ends the walk
  // once the current entry has been deleted.
  function void forget_shadow(bit tables);
    logic [15:0] addr;
    logic [15:0] stale[$];
    if (shadow.first(addr)) begin
      do begin
        if (is_table(addr) == tables) stale.push_back(addr);
      end while (shadow.next(addr));
    end
    foreach (stale[n]) shadow.delete(stale[n]);
  endfunction

  function void forget_configuration();
    forget_shadow(1'b0);
  endfunction

  function void forget_tables();
    model.tables_lost();
    forget_shadow(1'b1);
  endfunction

  task write_expect(logic [15:0] addr, logic [31:0] data, bit expect_error,
                    logic [3:0] strb = 4'hF, bit keep_bus = 1'b0);
    apb_result_t result;
    apb_transfer(1'b1, addr, data, strb, result, keep_bus);
    if (!result.done) begin
      fail($sformatf("write %04h abandoned", addr));
      return;
    end
    if (result.error != expect_error)
      fail($sformatf("write %04h data %08h strobes %b: expected %s, seen %s", addr, data, strb,
                     expect_error ? "PSLVERR" : "OKAY", result.error ? "PSLVERR" : "OKAY"));
    if (!result.error) note_write(addr, data, strb);
  endtask

  task write_ok(logic [15:0] addr, logic [31:0] data, logic [3:0] strb = 4'hF,
                bit keep_bus = 1'b0);
    write_expect(addr, data, 1'b0, strb, keep_bus);
  endtask

  task read_expect(logic [15:0] addr, bit expect_error, output logic [31:0] data,
                   input bit keep_bus = 1'b0);
    apb_result_t result;
    apb_transfer(1'b0, addr, 32'h0, 4'h0, result, keep_bus);
    data = result.rdata;
    if (!result.done) begin
      fail($sformatf("read %04h abandoned", addr));
      return;
    end
    if (result.error != expect_error)
      fail($sformatf("read %04h: expected %s, seen %s (data %08h)", addr,
                     expect_error ? "PSLVERR" : "OKAY", result.error ? "PSLVERR" : "OKAY", data));
    if (result.error) check(data == 32'h0, $sformatf("read %04h: PSLVERR with data %08h", addr, data));
  endtask

  task read_ok(logic [15:0] addr, output logic [31:0] data, input bit keep_bus = 1'b0);
    read_expect(addr, 1'b0, data, keep_bus);
  endtask

  task read_check(logic [15:0] addr, logic [31:0] expected, bit keep_bus = 1'b0);
    logic [31:0] data;
    read_ok(addr, data, keep_bus);
    check(data == expected, $sformatf("read %04h: expected %08h, seen %08h", addr, expected, data));
  endtask

  task read_check_shadow(logic [15:0] addr, bit keep_bus = 1'b0);
    if (shadow_known(addr)) read_check(addr, shadow_value(addr), keep_bus);
  endtask

  // configuration
  function source_config_t tone_config(logic [31:0] freq, logic [31:0] phase = 32'h0);
    source_config_t c = '{default: 32'h0};
    c.freq_start = freq;
    c.phase_start = phase;
    c.pulse_period = 32'hFFFF_FFFF;
    c.pulse_width = 32'hFFFF_FFFF;
    return c;
  endfunction

  function waypoint_t waypoint(logic [15:0] gain, logic [8:0] delay, logic [31:0] dwell,
                               bit last = 1'b0, bit loop = 1'b0);
    waypoint_t w;
    w.gain = gain;
    w.delay = delay;
    w.dwell = dwell;
    w.last = last;
    w.loop = loop;
    return w;
  endfunction

  task write_source_config(int k, source_config_t c);
    write_ok(source_reg(k, SRC_MODE), c.mode, 4'hF, 1'b1);
    write_ok(source_reg(k, SRC_FREQ_START), c.freq_start, 4'hF, 1'b1);
    write_ok(source_reg(k, SRC_PHASE_START), c.phase_start, 4'hF, 1'b1);
    write_ok(source_reg(k, SRC_CHIRP_RATE), c.chirp_rate, 4'hF, 1'b1);
    write_ok(source_reg(k, SRC_FREQ_STOP), c.freq_stop, 4'hF, 1'b1);
    write_ok(source_reg(k, SRC_CHIP_RATE), c.chip_rate, 4'hF, 1'b1);
    write_ok(source_reg(k, SRC_CHIP_PHASE), c.chip_phase, 4'hF, 1'b1);
    write_ok(source_reg(k, SRC_CODE_START), c.code_start, 4'hF, 1'b1);
    write_ok(source_reg(k, SRC_GOLD_INIT), c.gold_init, 4'hF, 1'b1);
    write_ok(source_reg(k, SRC_LFSR_SEED), c.lfsr_seed, 4'hF, 1'b1);
    write_ok(source_reg(k, SRC_PULSE_PERIOD), c.pulse_period, 4'hF, 1'b1);
    write_ok(source_reg(k, SRC_PULSE_WIDTH), c.pulse_width, 4'hF, 1'b1);
    write_ok(source_reg(k, SRC_PULSE_START), c.pulse_start, 4'hF, 1'b1);
    write_ok(source_reg(k, SRC_WAYPOINT_START), c.waypoint_start);
  endtask

  task load_sine_table(int k);
    for (int a = 0; a < 256; a++) write_ok(sine_addr(k, a), sine_word(a), 4'hF, a != 255);
  endtask

  task load_waypoints(int k, int first, waypoint_t entries[$]);
    foreach (entries[n]) begin
      waypoint_t w = entries[n];
      write_ok(waypoint_addr(k, (first + n) % 256, 1'b0), {5'd0, w.loop, w.last, w.delay, w.gain}, 4'hF, 1'b1);
      write_ok(waypoint_addr(k, (first + n) % 256, 1'b1), w.dwell, 4'hF, n != entries.size() - 1);
    end
  endtask

  task load_code_words(int code, int first, int count);
    for (int n = 0; n < count; n++) begin
      int w = 128 * code + (first + n) % 128;
      write_ok(code_addr(w), pattern_word(64'h5EED_0000 + w), 4'hF, n != count - 1);
    end
  endtask

  task write_noise_config(noise_config_t n);
    write_ok(NOISE_SEED_A_ADDR, n.seed_a);
    write_ok(NOISE_SEED_B_ADDR, n.seed_b);
    write_ok(NOISE_COEF_A01_ADDR, {4'd0, n.coef_a[1], 4'd0, n.coef_a[0]});
    write_ok(NOISE_COEF_A23_ADDR, {4'd0, n.coef_a[3], 4'd0, n.coef_a[2]});
    write_ok(NOISE_COEF_B01_ADDR, {4'd0, n.coef_b[1], 4'd0, n.coef_b[0]});
    write_ok(NOISE_COEF_B23_ADDR, {4'd0, n.coef_b[3], 4'd0, n.coef_b[2]});
  endtask

  task arm_source(int k);
    write_ok(source_reg(k, SRC_CTRL), 32'h1);
  endtask

  task stop_source(int k);
    write_ok(source_reg(k, SRC_CTRL), 32'h2);
  endtask

  task arm_noise();
    write_ok(NOISE_CTRL_ADDR, 32'h1);
  endtask

  task stop_noise();
    write_ok(NOISE_CTRL_ADDR, 32'h2);
  endtask

  // Stops every unit, lets the stop take effect at an epoch and waits for the drain.
  task stop_everything();
    longint e;
    for (int k = 0; k < NUM_SOURCES; k++) stop_source(k);
    stop_noise();
    pulse_epoch(e);
    clk_wait(40);
    for (int k = 0; k < NUM_SOURCES; k++) check(!model.source_armed(k) && !model.source_running(k),
                                                 $sformatf("model still has source %0d active", k));
  endtask

  // Arming at least 64 cycles ahead of the epoch lets memory-mode sources load their code words.
  task epoch_after_arming(output longint e);
    clk_wait(100);
    pulse_epoch(e);
  endtask

  // status against the model, read while no epoch is near
  task check_status_with_model();
    logic [31:0] status;
    logic [31:0] expected = 32'h0;
    // the model has no BIST, and bits of missing sources read zero
    logic [31:0] mask = 32'hFFFF_FFF1;
    read_ok(STATUS_ADDR, status);
    expected[STATUS_SAT_GAP] = model.sat_gap();
    expected[STATUS_NOISE_ARMED] = model.noise_armed();
    expected[STATUS_NOISE_RUNNING] = model.noise_running();
    for (int k = 0; k < NUM_SOURCES; k++) begin
      expected[8 + k] = model.source_armed(k);
      expected[16 + k] = model.source_running(k);
    end
    check((status & mask) == expected,
          $sformatf("STATUS %08h, model expects %08h under mask %08h", status, expected, mask));
    for (int k = 0; k < NUM_SOURCES; k++) begin
      logic [31:0] source_status;
      read_ok(source_reg(k, SRC_STATUS), source_status);
      check(source_status[1:0] == {model.source_running(k), model.source_armed(k)},
            $sformatf("source %0d STATUS %08h, model armed %0b running %0b", k, source_status,
                      model.source_armed(k), model.source_running(k)));
    end
  endtask

  task check_unit_registers();
    for (int k = 0; k < NUM_SOURCES; k++)
      for (logic [11:0] offset = SRC_MODE; offset <= SRC_WAYPOINT_START; offset += 4)
        read_check_shadow(source_reg(k, offset), 1'b1);
    for (logic [15:0] addr = NOISE_SEED_A_ADDR; addr <= NOISE_COEF_B23_ADDR; addr += 4)
      read_check_shadow(addr, 1'b1);
    read_check_shadow(SCALE_ADDR);
  endtask

  task check_configuration_cleared();
    logic [31:0] status;
    for (int k = 0; k < NUM_SOURCES; k++) begin
      read_check(source_reg(k, SRC_STATUS), 32'h0);
      for (logic [11:0] offset = SRC_MODE; offset <= SRC_WAYPOINT_START; offset += 4)
        read_check(source_reg(k, offset), 32'h0, 1'b1);
      read_check(source_reg(k, SRC_MODE), 32'h0);
    end
    read_check(SCALE_ADDR, 32'(UNITY_SCALE));
    for (logic [15:0] addr = NOISE_SEED_A_ADDR; addr <= NOISE_COEF_B23_ADDR; addr += 4) read_check(addr, 32'h0);

    // gaps after the reset set SAT_GAP again
    read_ok(STATUS_ADDR, status);
    check((status & ~32'(sat_gap_one_in != 0)) == 32'h0, $sformatf("STATUS %08h after a core reset", status));
  endtask

  function bit code_bit(int code, int chip);
    logic [15:0] addr = code_addr(128 * code + chip / 32);
    if (!shadow.exists(addr)) fail($sformatf("code word %04h used but never written", addr));
    return shadow_value(addr)[chip % 32];
  endfunction

  // reference of one source with a single waypoint, satellite zero and unity scale: entry t is
  // the output in cycle e + 20 + t
  function void single_source_reference(source_config_t c, waypoint_t entries[$], int count,
                                        ref logic [31:0] expected[$]);
    logic [31:0] freq = c.freq_start;
    logic [31:0] phase = c.phase_start;
    logic [31:0] accumulator = c.chip_phase;
    logic [31:0] rate = (c.chip_rate > TOP_CHIP_RATE) ? TOP_CHIP_RATE : c.chip_rate;
    logic [31:0] lfsr = c.lfsr_seed;
    logic [31:0] pulse = c.pulse_start;
    logic [9:0] g1 = c.gold_init[9:0];
    logic [9:0] g2 = c.gold_init[25:16];
    int chip_index = int'(c.code_start[11:0]);
    int entry = 0;
    longint dwell_left = (entries[0].dwell == 0) ? 1 : longint'(entries[0].dwell);
    logic [31:0] x;
    logic [31:0] history[$];
    expected.delete();
    for (int t = 0; t < count; t++) begin
      bit chip;
      logic [31:0] tone;
      logic [32:0] carry_sum;
      waypoint_t w = entries[entry];
      int lag = 1 + ((w.delay > 510) ? 510 : int'(w.delay));
      logic [31:0] delayed = (t >= lag) ? history[t - lag] : 32'h0;
      expected.push_back({apply_gain(delayed[31:16], w.gain), apply_gain(delayed[15:0], w.gain)});

      case (c.mode[1:0])
        2'd0: chip = 1'b0;
        2'd1: chip = g1[9] ^ g2[9];
        2'd2: chip = code_bit(int'(c.mode[5:4]), chip_index);
        default: chip = lfsr[31];
      endcase
      tone = tone_sample(phase, sine_word(int'(phase[29:22])));
      if (pulse >= c.pulse_width) x = 32'h0;
      else if (chip) x = {negate16(tone[31:16]), negate16(tone[15:0])};
      else x = tone;
      history.push_back(x);

      phase += freq;
      if (c.mode[8]) freq = next_freq(freq, c.freq_start, c.chirp_rate, c.freq_stop);
      carry_sum = {1'b0, accumulator} + {1'b0, rate};
      accumulator = carry_sum[31:0];
      if (carry_sum[32]) begin
        g1 = g1_step(g1);
        g2 = g2_step(g2);
        chip_index = (chip_index + 1) % 4096;
        lfsr = lfsr_step(lfsr);
      end
      pulse = ({1'b0, pulse} + 33'd1 >= {1'b0, c.pulse_period}) ? 32'h0 : pulse + 1;

      // the entry list starts at WAYPOINT_START and must end in loop or last
      if (--dwell_left == 0) begin
        if (w.loop) entry = 0;
        else if (!w.last) entry++;
        if (entry >= entries.size()) begin
          fail("waypoint reference ran past its entries");
          entry = 0;
        end
        dwell_left = (entries[entry].dwell == 0) ? 1 : longint'(entries[entry].dwell);
      end
    end
  endfunction

  // checks a capture against the reference, with sample y(t) on the pins in cycle e + 20 + t
  function void check_capture_reference(string what, logic [31:0] expected[$], longint e);
    int bad = 0;
    int offset = int'(e - capture_first);
    for (int n = 0; n < 20; n++)
      if (offset + n >= 0 && offset + n < capture.size() && capture[offset + n] != {1'b1, 32'h0}) begin
        bad++;
        if (bad <= 3) fail($sformatf("%s: output %0d cycles after the epoch is %09h before the source can reach it",
                                     what, n, capture[offset + n]));
      end
    for (int t = 0; t < expected.size(); t++) begin
      int index = offset + 20 + t;
      logic [32:0] seen = (index >= 0 && index < capture.size()) ? capture[index] : 33'h0;
      if (seen != {1'b1, expected[t]}) begin
        bad++;
        if (bad <= 3) fail($sformatf("%s: sample %0d (epoch + %0d cycles): expected %08h, seen valid %0b data %08h",
                                     what, t, 20 + t, expected[t], seen[32], seen[31:0]));
      end
    end
    if (bad > 3) fail($sformatf("%s: %0d samples differ from the reference", what, bad));
  endfunction

  task run_reference_source(string what, int k, source_config_t c, int samples, output longint e,
                            input waypoint_t entries[$] = '{});
    logic [31:0] expected[$];
    if (entries.size() == 0) entries.push_back(waypoint(16'hFFFF, 9'd0, 32'd1, 1'b1));
    write_source_config(k, c);
    load_waypoints(k, int'(c.waypoint_start[7:0]), entries);
    arm_source(k);
    clk_wait(100);
    pulse_epoch(e);
    start_capture();
    clk_wait(samples + 24);
    stop_capture();
    single_source_reference(c, entries, samples, expected);
    check_capture_reference(what, expected, e);
  endtask

  // start of every run
  task start_up();
    logic [31:0] id;
    pins.rst_n = 1'b0;
    pins.apb_presetn = 1'b0;
    clk_wait(20);
    pins.rst_n = 1'b1;
    apb_reset(16);
    clk_wait(10);
    read_ok(ID_ADDR, id);
    check(NUM_SOURCES >= 3 && NUM_SOURCES <= MAX_SOURCES, $sformatf("JWG_SOURCES is %0d", NUM_SOURCES));
    check(id == id_value(NUM_SOURCES),
          $sformatf("ID reads %08h, expected %08h for %0d sources", id, id_value(NUM_SOURCES), NUM_SOURCES));

    // model brought into step with the design by a reset
    model = new(NUM_SOURCES);
    compare_from = cycle + 40;
    core_reset(20);
    clk_wait(10);
    read_check(STATUS_ADDR, 32'h0);
  endtask

  // runs

  task run_workload();
    noise_config_t noise;
    source_config_t configs[MAX_SOURCES];
    longint e;
    longint impulse_cycle;
    int latency = -1;
    longint window = 10000;
    longint count_start;
    logic [31:0] status;

    // latency through the satellite path, sources idle
    sat_mode = SAT_IMPULSE;
    impulse_value = 32'hE9A0_1234;
    clk_wait(10);
    impulse_cycle = cycle + 5;
    sat_origin = impulse_cycle;
    wait_until_cycle(impulse_cycle);
    start_capture();
    clk_wait(20);
    stop_capture();
    foreach (capture[n]) if (latency < 0 && capture[n][31:0] != 32'h0) latency = n;
    check(latency == 6, $sformatf("satellite latency %0d cycles, expected 6", latency));
    if (latency >= 0) check(capture[latency] == {1'b1, impulse_value},
                            $sformatf("impulse came out as %09h", capture[latency]));
    $display("FIGURE sat_latency_cycles %0d", latency);

    sat_mode = SAT_RANDOM;
    sat_gap_one_in = 50;

    // every source of another kind, with the noise unit
    configs[0] = tone_config(32'h0123_4567, 32'h4000_0000);
    configs[0].mode = CHIPS_GOLD;
    configs[0].gold_init = gold_init_prn1();
    configs[0].chip_rate = TOP_CHIP_RATE;
    configs[1] = tone_config(32'hF000_0000);
    configs[1].mode = CHIPS_MEMORY | (32'd1 << 4) | MODE_CHIRP;
    configs[1].chirp_rate = 32'h0001_0000;
    configs[1].freq_stop = 32'h1000_0000;
    configs[1].chip_rate = 32'h0400_0000;
    configs[1].code_start = 32'd100;
    configs[1].waypoint_start = 32'd8;
    configs[2] = tone_config(32'h0);
    configs[2].mode = MODE_NOISE;
    configs[2].pulse_period = 32'd1000;
    configs[2].pulse_width = 32'd800;
    configs[2].waypoint_start = 32'd24;
    configs[3] = tone_config(32'hF800_0000, 32'h1234_0000);
    configs[3].mode = CHIPS_RANDOM;
    configs[3].lfsr_seed = 32'hACE1_2345;
    configs[3].chip_rate = 32'hFFFF_FFFF;
    configs[3].pulse_period = 32'd300;
    configs[3].pulse_width = 32'd120;
    configs[3].pulse_start = 32'd50;
    configs[3].waypoint_start = 32'd16;
    configs[4] = tone_config(32'h0080_0000, 32'hC000_0000);
    configs[4].mode = MODE_CHIRP;
    configs[4].chirp_rate = 32'hFFFF_F000;
    configs[4].freq_stop = 32'hFF80_0000;
    configs[4].waypoint_start = 32'd32;
    noise.seed_a = 32'h1234_5678;
    noise.seed_b = 32'h9ABC_DEF0;
    noise.coef_a = '{12'h050, 12'h120, 12'h300, 12'h400};
    noise.coef_b = '{12'hF00, 12'h080, 12'h200, 12'h1C0};

    for (int k = 0; k < NUM_SOURCES; k++) if (k != 2) load_sine_table(k);
    load_waypoints(0, 0, '{waypoint(16'h8000, 9'd3, 32'd700), waypoint(16'hC000, 9'd40, 32'd500),
                           waypoint(16'h4000, 9'd511, 32'd900), waypoint(16'hFFFF, 9'd0, 32'd300, 1'b0, 1'b1)});
    load_waypoints(1, 8, '{waypoint(16'hA000, 9'd17, 32'd1200), waypoint(16'h3000, 9'd255, 32'd800, 1'b0, 1'b1)});
    load_waypoints(2, 24, '{waypoint(16'h6000, 9'd2, 32'd1, 1'b1)});
    if (NUM_SOURCES > 3)
      load_waypoints(3, 16, '{waypoint(16'hFFFF, 9'd100, 32'd2500), waypoint(16'h7000, 9'd5, 32'd0, 1'b1)});
    if (NUM_SOURCES > 4)
      load_waypoints(4, 32, '{waypoint(16'h9000, 9'd60, 32'd3000, 1'b1)});
    load_code_words(1, 0, 16);
    for (int k = 0; k < NUM_SOURCES; k++) write_source_config(k, configs[k]);
    write_noise_config(noise);
    write_ok(SCALE_ADDR, 32'h0C0);
    check_unit_registers();
    arm_noise();
    for (int k = 0; k < NUM_SOURCES; k++) arm_source(k);
    clk_wait(100);
    check_status_with_model();
    read_ok(source_reg(1, SRC_STATUS), status);
    check(status[3], "source 1 in memory mode armed, CODE_READY not set");
    pulse_epoch(e);

    // sustained traffic with reads that a running unit allows
    clk_wait(200);
    check_status_with_model();
    count_start = cycle;
    count_on = 1'b1;
    valid_count = 0;
    for (int n = 0; n < 20; n++) begin
      read_check_shadow(source_reg(random_below(NUM_SOURCES), 12'(SRC_MODE + 4 * random_below(14))));
      read_check_shadow(code_addr(128 + random_below(16)));
    end
    write_ok(SCALE_ADDR, 32'h140);
    wait_until_cycle(count_start + window / 2);
    pulse_epoch(e);
    wait_until_cycle(count_start + window);
    count_on = 1'b0;
    $display("FIGURE dac_samples_per_kcycle %0d", valid_count * 1000 / window);
    check(valid_count == window, $sformatf("%0d valid samples in %0d cycles", valid_count, window));
    check_status_with_model();

    // sticky gap flag and its clear
    read_ok(STATUS_ADDR, status);
    check(status[STATUS_SAT_GAP] && model.sat_gap(), "SAT_GAP not set after satellite gaps");
    sat_gap_one_in = 0;
    clk_wait(20);
    write_ok(STATUS_ADDR, 32'h1);
    read_ok(STATUS_ADDR, status);
    check(!status[STATUS_SAT_GAP], "SAT_GAP still set after writing one to it");
    check(!model.sat_gap(), "model keeps SAT_GAP after the clear");
    clk_wait(200);
  endtask

  // power window of the virus run, in ns of simulation time
  longint virus_start_ns = -1;
  longint virus_end_ns = -1;

  task run_virus();
    noise_config_t noise;
    waypoint_t entries[$];
    longint e;
    int window = 2800;
    void'($value$plusargs("virus_cycles=%d", window));
    sat_mode = SAT_FULL_SCALE;

    // dwell 1 and a loop back to the start keep the sequencer reading its table in every cycle
    for (int i = 0; i < 16; i++)
      entries.push_back(waypoint(16'hFFFF, 9'((i * 149 + 37) % 512), 32'd1, 1'b0, i == 15));
    for (int k = 0; k < NUM_SOURCES; k++) begin
      source_config_t c = tone_config(32'h8000_0000);
      c.mode = CHIPS_RANDOM | MODE_CHIRP;
      c.lfsr_seed = 32'h1357_9BDF * (k + 1);
      c.chip_rate = k[0] ? 32'hFFFF_FFFF : TOP_CHIP_RATE;
      c.chip_phase = 32'h4000_0000 * k;
      c.chirp_rate = 32'h7FFF_FFFF;
      c.freq_stop = 32'h7FFF_FFFF;
      // widest sweep in both directions: three steps across the band
      if (k[0]) begin
        c.freq_start = 32'h7FFF_FFFF;
        c.chirp_rate = 32'h8000_0001;
        c.freq_stop = 32'h8000_0000;
      end
      load_sine_table(k);
      load_waypoints(k, 0, entries);
      write_source_config(k, c);
    end
    noise.seed_a = 32'hDEAD_BEEF;
    noise.seed_b = 32'h0BAD_F00D;
    noise.coef_a = '{12'h7FF, 12'h800, 12'h7FF, 12'h800};
    noise.coef_b = '{12'h800, 12'h7FF, 12'h800, 12'h7FF};
    write_noise_config(noise);
    arm_noise();
    for (int k = 0; k < NUM_SOURCES; k++) arm_source(k);
    epoch_after_arming(e);
    clk_wait(100);
    check_status_with_model();

    // The window opens once the longest delay has filled, so no delayed sample is still zero.
    // Nothing is written to the design inside it.
    wait_until_cycle(e + 600);
    virus_start_ns = longint'($realtime);
    $display("FIGURE virus_start_ns %0d", virus_start_ns);
    wait_until_cycle(e + 600 + window);
    virus_end_ns = longint'($realtime);
    $display("FIGURE virus_end_ns %0d", virus_end_ns);
    check_status_with_model();
    clk_wait(100);
  endtask

  task run_bist();
    logic [31:0] status;
    logic [31:0] data;
    longint start;
    longint finish = -1;

    // refused while a unit is armed
    arm_source(2);
    write_expect(CTRL_ADDR, 32'h1, 1'b1);
    stop_source(2);
    arm_noise();
    write_expect(CTRL_ADDR, 32'h1, 1'b1);
    stop_noise();
    read_check(STATUS_ADDR, 32'h0);

    write_ok(sine_addr(1, 7), 32'h1234_5678);
    sat_check_from = cycle + 1;
    write_ok(CTRL_ADDR, 32'h1);
    start = cycle;
    read_ok(STATUS_ADDR, status);
    check(status[STATUS_BIST_RUNNING] && !status[STATUS_BIST_DONE],
          $sformatf("STATUS %08h just after BIST start", status));

    // every table access and every arm is refused meanwhile
    for (int k = 0; k < NUM_SOURCES; k++) begin
      read_expect(sine_addr(k, 7), 1'b1, data);
      write_expect(sine_addr(k, 9), 32'h0000_1111, 1'b1);
      read_expect(waypoint_addr(k, 3, 1'b0), 1'b1, data);
      write_expect(waypoint_addr(k, 3, 1'b1), 32'h0000_0022, 1'b1);
      write_expect(source_reg(k, SRC_CTRL), 32'h1, 1'b1);
    end
    read_expect(code_addr(5), 1'b1, data);
    write_expect(code_addr(300), 32'h3333_3333, 1'b1);
    write_expect(NOISE_CTRL_ADDR, 32'h1, 1'b1);
    write_expect(CTRL_ADDR, 32'h1, 1'b1);
    read_check(ID_ADDR, id_value(NUM_SOURCES));

    while (finish < 0 && cycle < start + 26000) begin
      clk_wait(400);
      read_ok(STATUS_ADDR, status);
      if (!status[STATUS_BIST_RUNNING]) finish = cycle;
    end
    check(finish >= 0 && finish < start + 25000, $sformatf("BIST still running after %0d cycles", cycle - start));
    $display("FIGURE bist_cycles %0d", finish - start);
    // the four March C- passes broadcast one command a cycle, 10 x 512 x 4 in all
    check(finish - start >= 20480, $sformatf("BIST ended after %0d cycles, short of its 20480 commands", finish - start));
    check(status[STATUS_BIST_DONE] && !status[STATUS_BIST_FAIL], $sformatf("STATUS %08h after BIST", status));
    read_check(BIST_FAIL_ADDR, 32'h0);
    forget_tables();
    sat_check_from = -1;

    // tables and arming work again
    write_ok(sine_addr(1, 7), 32'h0BAD_CAFE);
    read_check(sine_addr(1, 7), 32'h0BAD_CAFE);
    write_ok(code_addr(300), 32'h3333_3333);
    read_check(code_addr(300), 32'h3333_3333);
    arm_source(1);
    stop_source(1);
    read_check(STATUS_ADDR, 32'h0000_0004);
  endtask

  // two tones, one with random chips, and the noise unit for the reset runs
  task start_traffic(bit load_tables);
    source_config_t c = tone_config(32'h0246_8ACE);
    longint e;
    if (load_tables) begin
      load_sine_table(0);
      load_sine_table(1);
      load_waypoints(0, 0, '{waypoint(16'hC000, 9'd9, 32'd1, 1'b0), waypoint(16'h9000, 9'd30, 32'd1, 1'b0, 1'b1)});
      load_waypoints(1, 0, '{waypoint(16'h7000, 9'd0, 32'd40, 1'b1)});
    end
    write_source_config(0, c);
    c = tone_config(32'hFC00_0000, 32'h8000_0000);
    c.mode = CHIPS_RANDOM;
    c.lfsr_seed = 32'h7777_1234;
    c.chip_rate = 32'h1000_0000;
    write_source_config(1, c);
    write_ok(SCALE_ADDR, 32'h0E0);
    arm_noise();
    arm_source(0);
    arm_source(1);
    epoch_after_arming(e);
    clk_wait(300);
  endtask

  // first access after a reset: its own data with OKAY, or PSLVERR with zero while the bridge
  // still sees the core reset
  task first_access_after_reset(bit allow_error);
    apb_result_t result;
    apb_transfer(1'b0, ID_ADDR, 32'h0, 4'h0, result);
    check(result.done, "first access after the reset abandoned");
    if (result.error)
      check(allow_error && result.rdata == 32'h0,
            $sformatf("first access after the reset: PSLVERR with data %08h", result.rdata));
    else
      check(result.rdata == id_value(NUM_SOURCES), $sformatf("first access after the reset read %08h", result.rdata));
  endtask

  task run_reset_core();
    longint release_cycle;
    longint first = -1;
    logic [31:0] status;
    sat_gap_one_in = 30;
    start_traffic(1'b1);
    sat_gap_one_in = 0;
    clk_wait(10);

    // core reset alone at its minimum length, with the satellite path checked on its own
    sat_check_from = cycle + 12;
    clk_wait(1);
    pins.rst_n = 1'b0;
    clk_wait(16);
    pins.rst_n = 1'b1;
    release_cycle = cycle;
    forget_configuration();
    first_access_after_reset(1'b1);
    wait_until_cycle(release_cycle + 20);
    check_configuration_cleared();
    read_check(sine_addr(0, 100), sine_word(100));
    read_check(sine_addr(1, 255), sine_word(255));
    check_status_with_model();
    sat_check_from = -1;

    // The first sample accepted after the release_cycle stands on the pins in cycle release_cycle + 3.
    clk_wait(1);
    pins.rst_n = 1'b0;
    clk_wait(16);
    pins.rst_n = 1'b1;
    release_cycle = cycle;
    forget_configuration();
    start_capture();
    clk_wait(14);
    stop_capture();
    foreach (capture[n]) if (first < 0 && capture[n][32]) first = n;
    check(first == 9, $sformatf("first valid output %0d cycles after the release_cycle, expected 9", first));

    // traffic again, then a reset in the middle of BIST
    start_traffic(1'b0);
    clk_wait(500);
    stop_everything();
    write_ok(CTRL_ADDR, 32'h1);
    clk_wait(2000);
    core_reset(16);
    clk_wait(10);
    read_ok(STATUS_ADDR, status);
    check(!status[STATUS_BIST_RUNNING] && !status[STATUS_BIST_DONE], $sformatf("STATUS %08h after a reset in BIST", status));
    forget_tables();
    write_ok(sine_addr(2, 1), 32'h5555_AAAA);
    read_check(sine_addr(2, 1), 32'h5555_AAAA);
  endtask

  // APB reset release, interface specification section Resets, subsection APB reset. Edge p is
  // the first apb_pclk edge at which apb_presetn is sampled high, and a transfer whose setup phase
  // is sampled at edge s is taken at edge t = max(s, p + 2). While the bridge's view of the core
  // reset is set, it completes at edge t + 1 with PSLVERR. With the core running, a transfer to a
  // register or to an address of no source completes at edge t + 6 or t + 7. apb_pready is low at
  // every edge before the completing one.

  function string edge_name(string base, int n);
    return (n < 0) ? $sformatf("%s%0d", base, n) : $sformatf("%s+%0d", base, n);
  endfunction

  // One APB reset of the minimum length, and one transfer whose setup phase is sampled at edge
  // p + setup, held until it completes. Edges are counted from p. ready_edge is the first edge at
  // which apb_pready is sampled high, done_edge the one at which the transfer completes, and phase
  // the time from the last rising clk edge to edge p.
  task apb_release_transfer(input int setup, input bit write, input logic [15:0] addr,
                            input logic [31:0] wdata, output int ready_edge, output int done_edge,
                            output bit error, output logic [31:0] rdata, output realtime phase);
    ready_edge = 1000;
    done_edge = 1000;
    error = 1'b0;
    rdata = 32'h0;
    phase = -1.0;
    @(posedge pins.apb_pclk);
    #1;
    pins.apb_presetn = 1'b0;
    // each pass drives, 1 ns after edge n - 1, the cycle that edge n samples
    for (int n = -16; n <= 40; n++) begin
      if (n == 0) pins.apb_presetn = 1'b1;
      if (n == setup) begin
        pins.apb_psel = 1'b1;
        pins.apb_penable = 1'b0;
        pins.apb_pwrite = write;
        pins.apb_paddr = addr;
        pins.apb_pwdata = wdata;
        pins.apb_pstrb = write ? 4'hF : 4'h0;
        pins.apb_pprot = 3'(next_random());
      end
      if (n == setup + 1) pins.apb_penable = 1'b1;
      @(negedge pins.apb_pclk);
      if (pins.apb_pready && ready_edge == 1000) ready_edge = n;
      if (pins.apb_psel && pins.apb_penable && pins.apb_pready) begin
        done_edge = n;
        error = pins.apb_pslverr;
        rdata = pins.apb_prdata;
      end
      @(posedge pins.apb_pclk);
      if (n == 0) phase = $realtime - clk_edge_time;
      #1;
      if (done_edge == n) break;
    end
    pins.apb_psel = 1'b0;
    pins.apb_penable = 1'b0;
  endtask

  // Transfers with their setup phase sampled from edge p - 1 (during the reset) to edge p + 3 (the
  // first after the stated edge), each after its own APB reset, from eight phases of edge p against
  // clk. With core_running at 0, rst_n is held low throughout.
  task apb_release_sweep(bit core_running);
    int phase_bins[8] = '{default: 0};
    int done_count[int];
    int bins_hit = 0;
    string what = core_running ? "core running" : "rst_n low";
    logic [15:0] read_addr = source_reg(1, SRC_FREQ_START);
    logic [15:0] write_addr = source_reg(1, SRC_CHIRP_RATE);

    if (!core_running) begin
      clk_wait(1);
      pins.rst_n = 1'b0;
      // the bridge's view of the core reset sets within three apb_pclk periods
      repeat (4) @(posedge pins.apb_pclk);
    end

    for (int j = 0; j < 8; j++) begin
      for (int setup = -1; setup <= 3; setup++) begin
        int kind = (j + setup + 1) % 4;
        bit write = (kind == 1);
        logic [15:0] addr;
        logic [31:0] wdata = 32'hC0DE_0000 + 32'(16 * j + setup + 1);
        logic [31:0] expected_data = 32'h0;
        bit expected_error;
        int ready_edge, done_edge, taken;
        bit error;
        logic [31:0] rdata;
        realtime phase;
        string where;
        string operation = "read";

        case (kind)
          0: addr = read_addr;
          1: addr = write_addr;
          2: addr = ID_ADDR;
          default: addr = source_base(NUM_SOURCES) | 16'h0008;
        endcase
        // the model gives the response that the same transfer gets outside any reset
        expected_error = write ? model.write_error(addr, wdata, 4'hF) : !model.read_expected(addr, expected_data);
        if (!core_running) begin
          expected_error = 1'b1;
          expected_data = 32'h0;
        end
        if (write || expected_error) expected_data = 32'h0;

        repeat (j) @(posedge pins.apb_pclk);
        apb_release_transfer(setup, write, addr, wdata, ready_edge, done_edge, error, rdata, phase);
        taken = (setup > 2) ? setup : 2;
        if (write) operation = "write";
        where = $sformatf("APB reset release, %s, %s %04h with setup phase at edge %s, edge p at %.2f ns after clk",
                          what, operation, addr, edge_name("p", setup), phase);
        if (clk_period_seen > 0.0) phase_bins[int'($floor(8.0 * phase / clk_period_seen)) % 8]++;
        done_count[done_edge - taken]++;

        check(ready_edge == done_edge,
              $sformatf("%s: apb_pready high at edge %s, completed at edge %s", where, edge_name("p", ready_edge), edge_name("p", done_edge)));
        if (core_running)
          check(done_edge == taken + 6 || done_edge == taken + 7,
                $sformatf("%s: completed at edge %s, expected %s or %s", where, edge_name("p", done_edge), edge_name("p", taken + 6), edge_name("p", taken + 7)));
        else
          check(done_edge == taken + 1,
                $sformatf("%s: completed at edge %s, expected %s", where, edge_name("p", done_edge), edge_name("p", taken + 1)));
        check(error == expected_error && rdata == expected_data,
              $sformatf("%s: %s with data %08h, expected %s with data %08h", where, error ? "PSLVERR" : "OKAY", rdata,
                        expected_error ? "PSLVERR" : "OKAY", expected_data));
        if (write && !error && done_edge < 1000) note_write(addr, wdata, 4'hF);
      end
    end

    foreach (phase_bins[b]) if (phase_bins[b] > 0) bins_hit++;
    check(bins_hit >= 6, $sformatf("APB reset release, %s: edge p fell in %0d of 8 eighths of the clk period", what, bins_hit));
    foreach (done_count[d]) $display("APB reset release, %s: %0d transfers completed at edge %s", what, done_count[d], edge_name("t", d));

    if (!core_running) begin
      clk_wait(1);
      pins.rst_n = 1'b1;
      forget_configuration();
      clk_wait(20);
    end
    read_check_shadow(write_addr);
    read_check_shadow(read_addr);
  endtask

  task run_reset_apb();
    apb_result_t result;
    int duration;
    longint e;
    logic [31:0] data;
    source_config_t c = tone_config(32'h0246_8ACE);

    // source 0 reads its waypoint table every cycle, so a waypoint read waits the longest
    load_sine_table(0);
    load_waypoints(0, 0, '{waypoint(16'hFFFF, 9'd1, 32'd1), waypoint(16'h8000, 9'd2, 32'd1, 1'b0, 1'b1)});
    load_waypoints(1, 200, '{waypoint(16'h1111, 9'd11, 32'd11)});
    write_source_config(0, c);
    arm_source(0);
    epoch_after_arming(e);
    clk_wait(100);

    // alone, mid-traffic, then an access in its first cycle
    write_ok(source_reg(1, SRC_FREQ_START), 32'hCAFE_0001);
    apb_reset(16);
    read_check(source_reg(1, SRC_FREQ_START), 32'hCAFE_0001);
    read_check(source_reg(0, SRC_FREQ_START), c.freq_start);

    apb_transfer(1'b0, waypoint_addr(0, 1, 1'b0), 32'h0, 4'h0, result);
    check(result.done && result.error && result.rdata == 0,
          $sformatf("waypoint read of a dwell-1 source: done %0b error %0b data %08h", result.done, result.error, result.rdata));
    duration = result.wait_cycles + 2;
    $display("waypoint read that waits: %0d APB cycles", duration);

    // reset in each cycle of that read, then a read and a table write of their own
    for (int offset = 0; offset <= duration + 1; offset++) begin
      logic [31:0] value = 32'hBEE0_0000 + offset;
      write_ok(source_reg(1, SRC_FREQ_START), value);
      fork
        apb_transfer(1'b0, waypoint_addr(0, 0, 1'b1), 32'h0, 4'h0, result);
        begin
          @(posedge pins.apb_pclk);
          repeat (offset) @(posedge pins.apb_pclk);
          #2;
          pins.apb_presetn = 1'b0;
          repeat (16) @(posedge pins.apb_pclk);
          #1;
          pins.apb_presetn = 1'b1;
        end
      join
      if (result.done) check(result.error && result.rdata == 0,
                             $sformatf("reset at offset %0d: waypoint read ended with error %0b data %08h",
                                       offset, result.error, result.rdata));
      read_check(source_reg(1, SRC_FREQ_START), value);
      write_ok(waypoint_addr(1, 200, 1'b0), ~value);
      read_check(waypoint_addr(1, 200, 1'b0), ~value);
      read_check(waypoint_addr(1, 200, 1'b1), shadow_value(waypoint_addr(1, 200, 1'b1)));
    end

    // reset in each cycle of a table write: the word is old or new, never anything else
    for (int offset = 0; offset <= 12; offset++) begin
      logic [15:0] addr = waypoint_addr(1, 201, offset[0]);
      logic [31:0] old_value = 32'h0F0F_0000 + offset;
      logic [31:0] new_value = 32'hA5A5_0000 + offset;
      write_ok(addr, old_value);
      fork
        apb_transfer(1'b1, addr, new_value, 4'hF, result);
        begin
          @(posedge pins.apb_pclk);
          repeat (offset) @(posedge pins.apb_pclk);
          #2;
          pins.apb_presetn = 1'b0;
          repeat (16) @(posedge pins.apb_pclk);
          #1;
          pins.apb_presetn = 1'b1;
        end
      join
      read_ok(addr, data);
      check(data == old_value || data == new_value,
            $sformatf("reset at offset %0d of a write: word %04h holds %08h", offset, addr, data));
      if (result.done && !result.error) check(data == new_value, "write acknowledged with OKAY did not land");
      if (data == new_value) note_write(addr, new_value, 4'hF);
      read_check(waypoint_addr(1, 200, 1'b1), shadow_value(waypoint_addr(1, 200, 1'b1)));
      read_check(source_reg(1, SRC_FREQ_START), shadow_value(source_reg(1, SRC_FREQ_START)));
    end
    check_status_with_model();

    // the edge from which the APB side is out of reset, with the core running and in core reset
    apb_release_sweep(1'b1);
    check_status_with_model();
    apb_release_sweep(1'b0);
    check_status_with_model();
  endtask

  task run_reset_both();
    apb_result_t result;
    longint release_cycle;
    sat_gap_one_in = 40;
    start_traffic(1'b1);

    // both start together with a read in flight
    fork
      apb_transfer(1'b0, waypoint_addr(0, 0, 1'b0), 32'h0, 4'h0, result);
      begin
        clk_wait(3);
        fork
          core_reset(16);
          apb_reset(16);
        join
      end
    join
    if (result.done) check(result.error && result.rdata == 32'h0,
                           $sformatf("read in flight across both resets: error %0b data %08h", result.error, result.rdata));
    sat_check_from = cycle;
    first_access_after_reset(1'b0);
    clk_wait(20);
    check_configuration_cleared();
    sat_check_from = -1;

    // both end together
    start_traffic(1'b0);
    fork
      apb_reset(16);
      begin
        clk_wait(20);
        core_reset(16);
      end
    join
    release_cycle = cycle;
    first_access_after_reset(1'b1);
    sat_check_from = release_cycle + 12;
    clk_wait(30);
    check_configuration_cleared();
    sat_check_from = -1;

    start_traffic(1'b0);
    clk_wait(500);
  endtask

  task run_reset_random();
    int seed = 1;
    longint e;
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h9E37_79B9 ^ 32'(seed);
    sat_gap_one_in = 10;

    for (int k = 0; k < NUM_SOURCES; k++) begin
      write_ok(sine_addr(k, 0), next_random());
      for (int a = 1; a < 256; a++) write_ok(sine_addr(k, a), next_random(), 4'hF, a != 255);
    end
    for (int c = 0; c < 4; c++) load_code_words(c, 0, 16);
    for (int k = 0; k < NUM_SOURCES; k++)
      for (int i = 0; i < 16; i++) begin
        write_ok(waypoint_addr(k, i, 1'b0), next_random(), 4'hF, 1'b1);
        write_ok(waypoint_addr(k, i, 1'b1), next_random() % 64, 4'hF, i != 15);
      end

    // random transfers of every kind while the units are idle
    for (int n = 0; n < 300; n++) begin
      int kind = random_below(8);
      int k = random_below(NUM_SOURCES);
      logic [3:0] strb = 4'(next_random());
      logic [15:0] addr;
      case (kind)
        0, 1: begin
          addr = source_reg(k, 12'(SRC_MODE + 4 * random_below(14))) | 16'(random_below(4));
          write_ok(addr, next_random(), strb);
        end
        2: begin
          addr = waypoint_addr(k, random_below(16), next_random() & 1);
          write_ok(addr, next_random(), strb);
        end
        3: write_ok(16'(NOISE_SEED_A_ADDR + 4 * random_below(6)), next_random(), strb);
        4: write_ok(SCALE_ADDR, next_random(), strb);
        5: write_ok(code_addr(128 * random_below(4) + random_below(16)), next_random(), strb);
        6: write_expect(source_base(NUM_SOURCES) | 16'(4 * random_below(1024)), next_random(), 1'b1, strb);
        default: begin
          addr = (next_random() & 1) ? source_reg(k, 12'(SRC_MODE + 4 * random_below(14)))
                                     : waypoint_addr(k, random_below(16), next_random() & 1);
          read_check_shadow(addr);
        end
      endcase
    end

    check_unit_registers();

    // keep the start inside what was written
    for (int k = 0; k < NUM_SOURCES; k++) begin
      write_ok(source_reg(k, SRC_WAYPOINT_START), random_below(16));
      write_ok(source_reg(k, SRC_CODE_START), random_below(200));
      write_ok(waypoint_addr(k, 15, 1'b0), shadow_value(waypoint_addr(k, 15, 1'b0)) | 32'h0400_0000);
    end

    // random units run, then a random stop and epoch
    if (next_random() & 1) arm_noise();
    for (int k = 0; k < NUM_SOURCES; k++) if (random_below(4) != 0) arm_source(k);
    epoch_after_arming(e);
    clk_wait(300 + random_below(500));
    check_status_with_model();
    stop_source(random_below(NUM_SOURCES));
    pulse_epoch(e);
    clk_wait(200 + random_below(800));

    // both resets at their minimum length from that state
    sat_gap_one_in = 0;
    clk_wait(10);
    fork
      core_reset(16);
      begin
        clk_wait(random_below(8));
        apb_reset(16);
      end
    join
    sat_check_from = cycle + 12;
    clk_wait(5);
    check_configuration_cleared();
    for (int n = 0; n < 16; n++) begin
      int k = random_below(NUM_SOURCES);
      read_check_shadow(sine_addr(k, random_below(256)));
      read_check_shadow(waypoint_addr(k, random_below(16), next_random() & 1));
    end
    check_status_with_model();
    clk_wait(100);
    sat_check_from = -1;

    // and a clean start afterwards
    load_sine_table(0);
    load_sine_table(1);
    start_traffic(1'b0);
    clk_wait(500);
  endtask

  // core reset in each cycle of a read and of a write
  task run_reset_sweep();
    apb_result_t result;
    logic [31:0] data;
    int last = NUM_SOURCES - 1;
    logic [15:0] read_addr = sine_addr(last, 5);
    sat_gap_one_in = 20;
    write_ok(read_addr, 32'h7654_3210);
    write_ok(sine_addr(last, 6), 32'h0102_0304);
    write_ok(sine_addr(last, 7), 32'h0000_0007);

    for (int offset = 0; offset < 40; offset++) begin
      fork
        apb_transfer(1'b0, read_addr, 32'h0, 4'h0, result);
        begin
          clk_wait(offset);
          core_reset(16);
        end
      join
      check(result.done, $sformatf("read with a reset at offset %0d abandoned", offset));
      if (result.error) check(result.rdata == 32'h0, $sformatf("offset %0d: PSLVERR with data %08h", offset, result.rdata));
      else check(result.rdata == 32'h7654_3210, $sformatf("offset %0d: OKAY with data %08h", offset, result.rdata));
      clk_wait(8);
    end

    for (int offset = 0; offset < 40; offset++) begin
      logic [31:0] new_value = 32'hC0DE_0000 + offset;
      logic [31:0] old_value = shadow_value(sine_addr(last, 7));
      fork
        apb_transfer(1'b1, sine_addr(last, 7), new_value, 4'hF, result);
        begin
          clk_wait(offset);
          core_reset(16);
        end
      join
      check(result.done, $sformatf("write with a reset at offset %0d abandoned", offset));
      clk_wait(8);
      read_ok(sine_addr(last, 7), data);
      if (result.done && !result.error)
        check(data == new_value, $sformatf("offset %0d: write acknowledged with OKAY, word holds %08h", offset, data));
      else
        check(data == new_value || data == old_value, $sformatf("offset %0d: refused write left %08h", offset, data));
      if (data == new_value) note_write(sine_addr(last, 7), new_value, 4'hF);
      read_check(sine_addr(last, 6), 32'h0102_0304);
      read_check(read_addr, 32'h7654_3210);
    end
    check_configuration_cleared();

    // the same across a noise register access, each followed at once by a noise register write
    for (int offset = 0; offset < 80; offset++) begin
      bit write = offset >= 40;
      int attempts;
      logic [31:0] value = 32'h5A00_0000 + offset;
      logic [31:0] first_value = 32'h0123_0000 + offset;
      write_ok(NOISE_COEF_B01_ADDR, 32'h0ABC_0DEF);
      fork
        apb_transfer(write, NOISE_COEF_B01_ADDR, value, 4'hF, result);
        begin
          clk_wait(offset % 40);
          core_reset(16);
        end
      join
      check(result.done, $sformatf("noise %s with a reset at offset %0d abandoned", write ? "write" : "read", offset % 40));
      if (!write && result.error)
        check(result.rdata == 32'h0, $sformatf("noise read at offset %0d: PSLVERR with data %08h", offset % 40, result.rdata));
      else if (!write)
        check(result.rdata == 32'h0ABC_0DEF, $sformatf("noise read at offset %0d: OKAY with data %08h", offset % 40, result.rdata));
      attempts = 0;
      do begin
        apb_transfer(1'b1, NOISE_SEED_B_ADDR, first_value + attempts, 4'hF, result, 1'b1);
        attempts++;
      end while (result.done && result.error && attempts < 20);
      check(result.done && !result.error, $sformatf("noise write still refused %0d transfers after the reset", attempts));
      if (result.done && !result.error) note_write(NOISE_SEED_B_ADDR, first_value + attempts - 1, 4'hF);
      read_check_shadow(NOISE_SEED_B_ADDR);
      clk_wait(8);
      for (logic [15:0] addr = NOISE_SEED_A_ADDR; addr <= NOISE_COEF_B23_ADDR; addr += 4) read_check_shadow(addr);
    end
  endtask

  task run_epoch();
    source_config_t c;
    noise_config_t noise;
    logic [32:0] first[$];
    logic [32:0] second[$];
    logic [31:0] expected[$];
    bit chips[];
    int code_starts[3] = '{0, 31, 4095};
    int nonzero = 0;
    longint e;
    logic [11:0] scales[$] = '{12'h0FF, 12'h1B7, 12'h0AB, 12'h2DD, 12'h155, 12'h7FF, 12'h0E9};
    sat_mode = SAT_ZERO;
    for (int k = 0; k < NUM_SOURCES; k++) load_sine_table(k);

    // an idle armed source starts at the epoch, seen against the reference
    run_reference_source("tone start", 0, tone_config(32'h0000_0000), 64, e);
    stop_everything();

    // delay line, with the longest delay clamped to 510
    c = tone_config(32'h0100_0000, 32'h3000_0000);
    c.mode = MODE_CHIRP;
    c.chirp_rate = 32'h0000_4000;
    c.freq_stop = 32'h0400_0000;
    run_reference_source("delay 37 at half gain", 0, c, 300, e, '{waypoint(16'h8000, 9'd37, 32'd1, 1'b1)});
    stop_everything();
    run_reference_source("delay 511", 0, c, 700, e, '{waypoint(16'hFFFF, 9'd511, 32'd1, 1'b1)});
    stop_everything();

    // waypoint sequence: dwell, dwell 0 acting as 1, loop taking precedence over last, then last alone
    c.waypoint_start = 32'd70;
    run_reference_source("waypoint loop", 0, c, 400, e,
                         '{waypoint(16'h7000, 9'd3, 32'd25), waypoint(16'hFFFF, 9'd40, 32'd0),
                           waypoint(16'h2345, 9'd11, 32'd1), waypoint(16'hC000, 9'd90, 32'd30, 1'b1, 1'b1)});
    stop_everything();
    c.waypoint_start = 32'd254;
    run_reference_source("waypoint wrap and last", 0, c, 300, e,
                         '{waypoint(16'h5000, 9'd7, 32'd20), waypoint(16'hA000, 9'd60, 32'd15),
                           waypoint(16'h9000, 9'd1, 32'd12), waypoint(16'hFFFF, 9'd33, 32'd2, 1'b1)});
    stop_everything();

    // the derived Gold start gives PRN 1 (first ten chips 1440 octal)
    gold_chips(gold_init_prn1(), 10, chips);
    foreach (chips[n]) check(chips[n] == (10'o1440 >> (9 - n)) % 2, $sformatf("PRN 1 chip %0d is %0b", n + 1, chips[n]));
    c = tone_config(32'h0000_0000);
    c.mode = CHIPS_GOLD;
    c.gold_init = gold_init_prn1();
    c.chip_rate = TOP_CHIP_RATE;
    run_reference_source("Gold PRN 1", 0, c, 1200, e);
    stop_everything();

    // chip rates below the top rate and above it (clamped), on every source
    for (int k = 0; k < NUM_SOURCES; k++) begin
      c = tone_config(32'h0200_0000, 32'h1000_0000);
      c.mode = CHIPS_RANDOM;
      c.lfsr_seed = 32'hB5AD_4ECE + k;
      c.chip_rate = 32'h0900_0000;
      c.chip_phase = 32'hF800_0000;
      run_reference_source($sformatf("source %0d chip rate below the top rate", k), k, c, 400, e);
      stop_everything();
      c.chip_rate = 32'hC000_0001;
      run_reference_source($sformatf("source %0d chip rate clamped to the top rate", k), k, c, 400, e);
      stop_everything();
    end

    // memory codes from chip 0, 31 and 4095
    load_code_words(2, 0, 8);
    load_code_words(2, 124, 4);
    foreach (code_starts[n]) begin
      c = tone_config(32'h0100_0000);
      c.mode = CHIPS_MEMORY | (32'd2 << 4);
      c.chip_rate = TOP_CHIP_RATE;
      c.chip_phase = 32'hF000_0000;
      c.code_start = code_starts[n];
      run_reference_source($sformatf("memory code from chip %0d", code_starts[n]), 0, c, 800, e);
      stop_everything();
    end

    // two identically configured sources give equal samples
    c = tone_config(32'h0314_1593, 32'h2718_2818);
    c.mode = CHIPS_GOLD | MODE_CHIRP;
    c.gold_init = gold_init_prn1();
    c.chip_rate = 32'h0800_0000;
    c.chirp_rate = 32'h0004_0000;
    c.freq_stop = 32'h0500_0000;
    c.pulse_period = 32'd333;
    c.pulse_width = 32'd200;
    for (int k = 1; k <= 2; k++) begin
      load_waypoints(k, 40, '{waypoint(16'h4000, 9'd20, 32'd150), waypoint(16'h2000, 9'd3, 32'd90),
                              waypoint(16'h3FFF, 9'd77, 32'd60, 1'b0, 1'b1)});
      c.waypoint_start = 32'd40;
      write_source_config(k, c);
    end
    for (int round = 0; round < 3; round++) begin
      if (round != 1) arm_source(1);
      if (round != 0) arm_source(2);
      epoch_after_arming(e);
      start_capture();
      clk_wait(1500);
      stop_capture();
      if (round == 0) first = capture;
      if (round == 1) second = capture;
      stop_everything();
    end
    check(first.size() == second.size() && first.size() > 1000, "capture lengths differ");
    foreach (first[n]) begin
      logic [32:0] both = {1'b1, sat16(2 * longint'($signed(first[n][31:16]))),
                           sat16(2 * longint'($signed(first[n][15:0])))};
      if (n < second.size() && first[n] != second[n]) begin
        fail($sformatf("sources 1 and 2 differ %0d cycles after the epoch: %09h against %09h", n, first[n], second[n]));
        break;
      end
      if (n < capture.size() && capture[n] != both) begin
        fail($sformatf("both sources together %0d cycles after the epoch: %09h, expected %09h", n, capture[n], both));
        break;
      end
      if (first[n][31:0] != 0) nonzero++;
    end
    check(nonzero > 500, $sformatf("only %0d non-zero samples from one source", nonzero));

    // two epochs with the same noise seeds give the same noise source output
    noise.seed_a = 32'h600D_5EED;
    noise.seed_b = 32'h0000_0001;
    noise.coef_a = '{12'h100, 12'h080, 12'hFC0, 12'h200};
    noise.coef_b = '{12'h010, 12'h020, 12'h040, 12'h080};
    write_noise_config(noise);
    c = tone_config(32'h0);
    c.mode = MODE_NOISE;
    c.waypoint_start = 32'd60;
    load_waypoints(NUM_SOURCES - 1, 60, '{waypoint(16'hFFFF, 9'd0, 32'd1, 1'b1)});
    write_source_config(NUM_SOURCES - 1, c);
    for (int round = 0; round < 2; round++) begin
      arm_noise();
      arm_source(NUM_SOURCES - 1);
      epoch_after_arming(e);
      start_capture();
      clk_wait(1200);
      stop_capture();
      if (round == 0) first = capture;
      stop_everything();
    end
    nonzero = 0;
    foreach (first[n]) begin
      if (first[n][31:0] != 0) nonzero++;
      if (n < capture.size() && first[n] != capture[n]) begin
        fail($sformatf("noise source differs %0d cycles after the second epoch: %09h against %09h", n, capture[n], first[n]));
        break;
      end
    end
    check(nonzero > 1000, $sformatf("noise reached the output in only %0d of %0d cycles", nonzero, first.size()));

    // every source on a satellite of mixed amplitude, under scales with several bits set
    sat_mode = SAT_MIXED;
    for (int k = 0; k < NUM_SOURCES; k++) begin
      c = tone_config(32'h0131_0000 * (k + 3), 32'h2000_0000 * k);
      c.mode = CHIPS_RANDOM;
      c.lfsr_seed = 32'h0F1E_2D3C + k;
      c.chip_rate = 32'h0200_0000 << k;
      c.waypoint_start = 32'd150;
      load_waypoints(k, 150, '{waypoint(16'hFFFF, 9'(k), 32'd61), waypoint(16'h2000, 9'd5, 32'd43),
                               waypoint(16'h0400, 9'd0, 32'd29), waypoint(16'h9000, 9'(2 * k + 1), 32'd37, 1'b0, 1'b1)});
      write_source_config(k, c);
      arm_source(k);
    end
    epoch_after_arming(e);
    foreach (scales[n]) begin
      write_ok(SCALE_ADDR, 32'(scales[n]));
      clk_wait(40);
      pulse_epoch(e);
      clk_wait(400);
    end
    stop_everything();
    write_ok(SCALE_ADDR, 32'(UNITY_SCALE));
    clk_wait(40);
    pulse_epoch(e);
    sat_mode = SAT_ZERO;
  endtask

  task run_access();
    source_config_t c = tone_config(32'h0040_0000, 32'h1000_0000);
    source_config_t chirp;
    logic [31:0] data;
    logic [31:0] expected[$];
    logic [15:0] unmapped[$] = '{16'h0030, 16'h0100, 16'h0400, 16'h07FC, 16'h1040, 16'h13FC,
                                 16'h2200, 16'h8004, 16'hFFFC};
    apb_result_t result;
    longint e;
    longint e_stop;
    sat_mode = SAT_ZERO;
    for (int k = 0; k < NUM_SOURCES; k++) load_sine_table(k);
    load_waypoints(1, 0, '{waypoint(16'h3000, 9'd2, 32'd1, 1'b1)});
    load_waypoints(2, 0, '{waypoint(16'h2800, 9'd9, 32'd5, 1'b1)});

    // unmapped addresses, sources beyond the last among them, and read-only registers
    unmapped.push_back(source_base(NUM_SOURCES));
    unmapped.push_back(source_base(NUM_SOURCES) | 16'h0404);
    unmapped.push_back(source_base(NUM_SOURCES) | 16'h0808);
    foreach (unmapped[n]) begin
      read_expect(unmapped[n], 1'b1, data);
      write_expect(unmapped[n], 32'hFFFF_FFFF, 1'b1);
    end
    write_expect(ID_ADDR, 32'h0, 1'b1);
    write_expect(BIST_FAIL_ADDR, 32'hFFFF_FFFF, 1'b1);
    write_expect(source_reg(0, SRC_STATUS), 32'hF, 1'b1);
    read_check(ID_ADDR, id_value(NUM_SOURCES));
    read_check(CTRL_ADDR, 32'h0);

    // read back with strobes and ignored low address bits
    write_ok(source_reg(2, SRC_FREQ_START), 32'h1122_3344);
    write_ok(source_reg(2, SRC_FREQ_START) | 16'h3, 32'hAABB_CCDD, 4'b0101);
    read_check(source_reg(2, SRC_FREQ_START), 32'h11BB_33DD);
    write_ok(source_reg(2, SRC_MODE), 32'hFFFF_FFFF);
    read_check(source_reg(2, SRC_MODE), 32'h0000_0137);
    write_ok(source_reg(2, SRC_MODE), 32'h0);

    // every configuration register of every unit, written whole and by strobes, then read back
    for (int pass = 0; pass < 2; pass++) begin
      for (int k = 0; k < NUM_SOURCES; k++)
        for (logic [11:0] offset = SRC_MODE; offset <= SRC_WAYPOINT_START; offset += 4)
          write_ok(source_reg(k, offset), pattern_word(64'h100 * (k + 1) + offset + pass),
                   pass ? 4'(offset >> 2) : 4'hF, 1'b1);
      for (logic [15:0] addr = NOISE_SEED_A_ADDR; addr <= NOISE_COEF_B23_ADDR; addr += 4)
        write_ok(addr, pattern_word(64'(addr) + pass), pass ? 4'(addr >> 2) : 4'hF, 1'b1);
      write_ok(SCALE_ADDR, pattern_word(pass), pass ? 4'b0010 : 4'hF);
      check_unit_registers();
    end
    for (int k = 0; k < NUM_SOURCES; k++) write_source_config(k, '{default: 32'h0});
    write_noise_config('{default: '0});
    write_ok(SCALE_ADDR, 32'(UNITY_SCALE));
    check_unit_registers();

    // stop and arm together: stop wins
    write_ok(source_reg(2, SRC_CTRL), 32'h3);
    check_status_with_model();
    arm_source(2);
    write_ok(source_reg(2, SRC_CTRL), 32'h3);
    check_status_with_model();

    // armed: configuration and table writes refused, reads allowed
    write_source_config(0, c);
    load_waypoints(0, 0, '{waypoint(16'hFFFF, 9'd0, 32'd1, 1'b1)});
    load_waypoints(0, 100, '{waypoint(16'h1234, 9'd5, 32'd1), waypoint(16'h4321, 9'd6, 32'd1, 1'b0, 1'b1)});
    arm_source(0);
    write_expect(source_reg(0, SRC_CTRL), 32'h1, 1'b1);
    write_expect(source_reg(0, SRC_FREQ_START), 32'h0000_0001, 1'b1);
    write_expect(sine_addr(0, 3), 32'h0, 1'b1);
    write_expect(waypoint_addr(0, 0, 1'b0), 32'h0, 1'b1);
    read_check(sine_addr(0, 3), sine_word(3));
    read_check(waypoint_addr(0, 0, 1'b0), shadow_value(waypoint_addr(0, 0, 1'b0)));
    read_check(source_reg(0, SRC_FREQ_START), c.freq_start);
    arm_noise();
    write_expect(NOISE_SEED_A_ADDR, 32'h1, 1'b1);
    write_expect(NOISE_CTRL_ADDR, 32'h1, 1'b1);

    // running: every configuration write refused with no effect, stop held to the next epoch
    clk_wait(100);
    pulse_epoch(e);
    start_capture();
    clk_wait(30);
    for (logic [11:0] offset = SRC_MODE; offset <= SRC_WAYPOINT_START; offset += 4)
      write_expect(source_reg(0, offset), 32'h0000_0100 + offset, 1'b1);
    write_expect(sine_addr(0, 3), 32'h0, 1'b1);
    read_expect(sine_addr(0, 3), 1'b1, data);
    write_expect(waypoint_addr(0, 0, 1'b1), 32'h5, 1'b1);
    apb_transfer(1'b0, waypoint_addr(0, 0, 1'b0), 32'h0, 4'h0, result);
    check(result.done && (result.error ? result.rdata == 32'h0 : result.rdata == shadow_value(waypoint_addr(0, 0, 1'b0))),
          $sformatf("waypoint read of a running source: error %0b data %08h", result.error, result.rdata));
    write_expect(source_reg(0, SRC_CTRL), 32'h1, 1'b1);
    write_expect(NOISE_COEF_B23_ADDR, 32'h1, 1'b1);
    read_check(source_reg(0, SRC_FREQ_START), c.freq_start);
    read_check(source_reg(0, SRC_MODE), 32'h0);
    check_status_with_model();
    stop_source(0);
    clk_wait(50);
    check(model.source_running(0), "model stopped source 0 before the epoch");
    check_status_with_model();
    pulse_epoch(e_stop);
    clk_wait(40);
    stop_capture();
    check_status_with_model();
    single_source_reference(c, '{waypoint(16'hFFFF, 9'd0, 32'd1, 1'b1)}, int'(e_stop - e), expected);
    while (expected.size() < capture.size() - 21) expected.push_back(32'h0);
    check_capture_reference("stop at the next epoch", expected, e);
    stop_everything();

    // dwell 1 keeps the waypoint table busy, so a read there ends in PSLVERR after its wait
    c.waypoint_start = 32'd100;
    for (int k = 0; k < NUM_SOURCES; k++) begin
      if (k != 0) load_waypoints(k, 100, '{waypoint(16'h1234, 9'd5, 32'd1), waypoint(16'h4321, 9'd6, 32'd1, 1'b0, 1'b1)});
      write_source_config(k, c);
      arm_source(k);
    end
    epoch_after_arming(e);
    clk_wait(30);
    for (int k = 0; k < NUM_SOURCES; k++) begin
      read_expect(waypoint_addr(k, 100, 1'b0), 1'b1, data);
      read_expect(waypoint_addr(k, 101, 1'b1), 1'b1, data);
      read_expect(waypoint_addr(k, 200, 1'b0), 1'b1, data);
    end
    stop_everything();

    // with dwells of 2 or more the sequencer leaves free cycles, so every read returns its word
    c.waypoint_start = 32'd110;
    for (int k = 0; k < NUM_SOURCES; k++) begin
      load_waypoints(k, 110, '{waypoint(16'h1111 * (k + 1), 9'd3, 32'd2), waypoint(16'h2222, 9'd4, 32'd3),
                               waypoint(16'h0FF0, 9'd1, 32'd2), waypoint(16'h5A5A, 9'd7, 32'd2, 1'b0, 1'b1)});
      for (int i = 120; i < 128; i++) begin
        write_ok(waypoint_addr(k, i, 1'b0), pattern_word(64'h1000 * (k + 1) + i), 4'hF, 1'b1);
        write_ok(waypoint_addr(k, i, 1'b1), ~pattern_word(64'h1000 * (k + 1) + i));
      end
      write_source_config(k, c);
      arm_source(k);
    end
    epoch_after_arming(e);
    clk_wait(30);
    for (int round = 0; round < 2; round++)
      for (int k = 0; k < NUM_SOURCES; k++) begin
        for (int i = 110; i < 114; i++) begin
          read_check_shadow(waypoint_addr(k, i, 1'b0));
          read_check_shadow(waypoint_addr(k, i, 1'b1), 1'b1);
        end
        for (int i = 120; i < 128; i++) begin
          read_check_shadow(waypoint_addr(k, i, 1'b1), 1'b1);
          read_check_shadow(waypoint_addr(k, i, 1'b0));
        end
      end
    stop_everything();

    // code memory writes refused only for a code that an active memory-mode source uses
    load_code_words(2, 0, 4);
    load_code_words(3, 0, 4);
    c = tone_config(32'h0);
    c.mode = CHIPS_MEMORY | (32'd2 << 4);
    c.chip_rate = TOP_CHIP_RATE;
    write_source_config(1, c);
    c.mode = CHIPS_GOLD | (32'd3 << 4);
    write_source_config(2, c);
    arm_source(1);
    arm_source(2);
    write_expect(code_addr(256 + 1), 32'h0, 1'b1);
    write_ok(code_addr(384 + 1), 32'h9999_0001);
    write_ok(code_addr(128 + 1), 32'h9999_0002);
    read_check(code_addr(256 + 1), shadow_value(code_addr(256 + 1)));
    epoch_after_arming(e);
    clk_wait(50);
    write_expect(code_addr(256 + 127), 32'h0, 1'b1);
    write_ok(code_addr(384 + 2), 32'h9999_0003);
    read_check(code_addr(384 + 2), 32'h9999_0003);
    stop_everything();
    write_ok(code_addr(256 + 1), 32'h9999_0004);

    // scale applies to the satellite sample of cycle e + 14
    sat_mode = SAT_RANDOM;
    sat_check_scale = UNITY_SCALE;
    sat_check_from = cycle + 1;
    write_ok(SCALE_ADDR, 32'h0A0);
    read_check(SCALE_ADDR, 32'h0A0);
    clk_wait(30);
    sat_check_scale_next = 12'h0A0;
    pulse_epoch(e);
    sat_check_switch = e + 14;
    clk_wait(60);
    sat_check_from = -1;
    sat_check_switch = 64'h7FFF_FFFF_FFFF_FFFF;
    write_ok(SCALE_ADDR, 32'h100);
    pulse_epoch(e);
    sat_check_scale = UNITY_SCALE;
    sat_check_scale_next = UNITY_SCALE;
    sat_mode = SAT_ZERO;
    clk_wait(40);

    // chirp steps where the exact sum passes the stop value, on every source
    for (int k = 0; k < NUM_SOURCES; k++) begin
      chirp = tone_config(32'h7FFF_F000);
      chirp.mode = MODE_CHIRP;
      chirp.chirp_rate = 32'h0000_0800;
      chirp.freq_stop = 32'h7FFF_FFFF;
      run_reference_source($sformatf("source %0d chirp passing by signed overflow", k), k, chirp, 200, e);
      stop_everything();
      chirp = tone_config(32'h8000_1000);
      chirp.mode = MODE_CHIRP;
      chirp.chirp_rate = 32'hFFFF_F800;
      chirp.freq_stop = 32'h8000_0000;
      run_reference_source($sformatf("source %0d chirp reaching the stop value, then below it", k), k, chirp, 200, e);
      stop_everything();
      chirp = tone_config(32'h0400_0000, 32'h6000_0000);
      chirp.mode = MODE_CHIRP;
      chirp.chirp_rate = 32'hFFF0_0000;
      chirp.freq_stop = 32'h0100_0000;
      run_reference_source($sformatf("source %0d falling chirp stopping above zero", k), k, chirp, 200, e);
      stop_everything();
      chirp = tone_config(32'h0080_0000);
      chirp.mode = MODE_CHIRP;
      chirp.chirp_rate = 32'hFFF8_0000;
      chirp.freq_stop = 32'hFF00_0000;
      run_reference_source($sformatf("source %0d falling chirp stopping below zero", k), k, chirp, 200, e);
      stop_everything();
      chirp = tone_config(32'h4000_0000);
      chirp.mode = MODE_CHIRP;
      chirp.freq_stop = 32'h8000_0000;
      run_reference_source($sformatf("source %0d chirp with rate zero", k), k, chirp, 100, e);
      stop_everything();
    end
  endtask

  // memory codes at the top rate with code memory reads back to back, repeated with other APB timing
  task codemem_scenario(int round, ref logic [32:0] result[$]);
    longint e;
    longint target;
    logic [31:0] data;
    for (int k = 0; k < NUM_SOURCES; k++) arm_source(k);
    clk_wait(100 + 7 * round);
    target = cycle + 30;
    sat_origin = target;
    sat_mode = SAT_PATTERN;
    pulse_epoch_at(target, e);
    start_capture();
    while (cycle < e + 3000) begin
      int w = 384 + random_below(16);
      read_ok(code_addr(w), data, round == 0 || random_below(3) != 0);
      check(data == shadow_value(code_addr(w)), $sformatf("code word %0d read %08h", w, data));
    end
    read_ok(ID_ADDR, data);
    wait_until_cycle(e + 3000);
    stop_capture();
    result = capture;
    sat_mode = SAT_RANDOM;
    stop_everything();
  endtask

  task run_codemem();
    logic [32:0] first[$];
    logic [32:0] second[$];
    int starts[MAX_SOURCES] = '{0, 31, 4000, 2000, 1000};
    int codes[MAX_SOURCES] = '{0, 1, 2, 0, 1};
    for (int k = 0; k < NUM_SOURCES; k++) begin
      source_config_t c = tone_config(32'h0111_1111 * (k + 1), 32'h4000_0000 * k);
      c.mode = CHIPS_MEMORY | (32'(codes[k]) << 4);
      c.chip_rate = k[0] ? 32'hFFFF_FFFF : TOP_CHIP_RATE;
      c.chip_phase = 32'h1000_0000 * k;
      c.code_start = starts[k];
      c.waypoint_start = 32'd10 * k;
      load_sine_table(k);
      load_waypoints(k, 10 * k, '{waypoint(16'h5000, 9'(k * 3), 32'd1, 1'b1)});
      write_source_config(k, c);
    end
    load_code_words(0, 0, 12);
    load_code_words(0, 62, 12);
    load_code_words(1, 0, 12);
    load_code_words(1, 30, 12);
    load_code_words(2, 124, 12);
    load_code_words(3, 0, 16);

    codemem_scenario(0, first);
    pins.apb_period_ns = 19.87;
    clk_wait(37);
    codemem_scenario(1, second);
    pins.apb_period_ns = 20.0;
    check(first.size() >= 3000 && second.size() >= 3000, "captures shorter than 3000 cycles");
    foreach (first[n])
      if (n < 3000 && first[n] != second[n]) begin
        fail($sformatf("the two APB timings differ %0d cycles after the epoch: %09h against %09h", n, first[n], second[n]));
        break;
      end
  endtask

  task run_stop();
    noise_config_t noise;
    longint e;
    longint e_stop;
    logic [31:0] status;
    longint start;

    // every source on the noise unit, which stops alone while they run on
    noise.seed_a = 32'h2468_ACE0;
    noise.seed_b = 32'h1357_9BDF;
    noise.coef_a = '{12'h3FF, 12'h200, 12'h100, 12'h080};
    noise.coef_b = '{12'h080, 12'h100, 12'h200, 12'h3FF};
    write_noise_config(noise);
    for (int k = 0; k < NUM_SOURCES; k++) begin
      source_config_t c = tone_config(32'h0);
      c.mode = MODE_NOISE;
      c.waypoint_start = 32'd100;
      load_waypoints(k, 100, '{waypoint(16'h8000, 9'(2 * k), 32'd1, 1'b1)});
      write_source_config(k, c);
    end
    arm_noise();
    for (int k = 0; k < NUM_SOURCES; k++) arm_source(k);
    epoch_after_arming(e);
    clk_wait(200);
    stop_noise();
    clk_wait(30);
    pulse_epoch(e);
    sat_check_from = e + 64;
    wait_until_cycle(e + 300);
    sat_check_from = -1;
    check_status_with_model();
    stop_everything();

    for (int k = 0; k < NUM_SOURCES - 1; k++) begin
      source_config_t c = tone_config(32'h0);
      c.phase_start = 32'h1000_0000 * k;
      load_sine_table(k);
      load_waypoints(k, 0, '{waypoint(16'hFFFF, 9'd0, 32'd1, 1'b1)});
      write_source_config(k, c);
    end
    begin
      source_config_t c = tone_config(32'h0);
      c.mode = MODE_NOISE;
      load_waypoints(NUM_SOURCES - 1, 0, '{waypoint(16'hFFFF, 9'd4, 32'd1, 1'b1)});
      write_source_config(NUM_SOURCES - 1, c);
    end
    noise.seed_a = 32'h1111_2222;
    noise.seed_b = 32'h3333_4444;
    noise.coef_a = '{12'h7FF, 12'h7FF, 12'h7FF, 12'h7FF};
    noise.coef_b = '{12'h400, 12'h400, 12'h400, 12'h400};
    write_noise_config(noise);
    arm_noise();
    for (int k = 0; k < NUM_SOURCES; k++) arm_source(k);
    epoch_after_arming(e);
    clk_wait(1000);
    write_expect(CTRL_ADDR, 32'h1, 1'b1);

    // one source stops alone at an epoch
    stop_source(0);
    pulse_epoch(e);
    clk_wait(500);
    check_status_with_model();

    // the rest stop, and the output carries the satellite alone from the first sample after the drain
    for (int k = 1; k < NUM_SOURCES; k++) stop_source(k);
    stop_noise();
    clk_wait(30);
    write_expect(CTRL_ADDR, 32'h1, 1'b1);
    pulse_epoch(e_stop);
    sat_check_from = e_stop + 20;
    clk_wait(40);
    check_status_with_model();
    write_ok(CTRL_ADDR, 32'h1);
    start = cycle;
    do begin
      clk_wait(500);
      read_ok(STATUS_ADDR, status);
    end while (status[STATUS_BIST_RUNNING] && cycle < start + 26000);
    check(status[STATUS_BIST_DONE] && !status[STATUS_BIST_FAIL], $sformatf("STATUS %08h after BIST", status));
    forget_tables();
    clk_wait(100);
  endtask

  // a bench that extends this class adds its own runs here
  virtual task run_test();
    case (test_name)
      "workload": run_workload();
      "virus": run_virus();
      "bist": run_bist();
      "reset_core": run_reset_core();
      "reset_apb": run_reset_apb();
      "reset_both": run_reset_both();
      "reset_random": run_reset_random();
      "reset_sweep": run_reset_sweep();
      "epoch": run_epoch();
      "access": run_access();
      "codemem": run_codemem();
      "stop": run_stop();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
  endtask

  task run();
    void'($value$plusargs("test=%s", test_name));
    start_up();

    // A design of another size would only bury the ID failure under mismatches.
    if (errors == 0) run_test();
    clk_wait(30);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL test=%s: %0d errors, %0d output mismatches", test_name, errors, mismatches);
  endtask

  function new(virtual jwg_tb_if pins);
    this.pins = pins;
    model = new(NUM_SOURCES);
  endfunction

endclass

endpackage
