package jwg_model_pkg;

  localparam int MAX_SOURCES = 5;
  localparam bit [31:0] CHIP_RATE_LIMIT = 32'h1649_D0AD;
  localparam bit [11:0] SCALE_RESET = 12'h100;

  // configuration register index (byte offset / 4)
  localparam int REG_MODE = 2;
  localparam int REG_FREQ_START = 3;
  localparam int REG_PHASE_START = 4;
  localparam int REG_CHIRP_RATE = 5;
  localparam int REG_FREQ_STOP = 6;
  localparam int REG_CHIP_RATE = 7;
  localparam int REG_CHIP_PHASE = 8;
  localparam int REG_CODE_START = 9;
  localparam int REG_GOLD_INIT = 10;
  localparam int REG_LFSR_SEED = 11;
  localparam int REG_PULSE_PERIOD = 12;
  localparam int REG_PULSE_WIDTH = 13;
  localparam int REG_PULSE_START = 14;
  localparam int REG_WAYPOINT_START = 15;

  localparam int NOISE_SEED_A = 0;
  localparam int NOISE_SEED_B = 1;
  localparam int NOISE_COEF_A01 = 2;
  localparam int NOISE_COEF_A23 = 3;
  localparam int NOISE_COEF_B01 = 4;
  localparam int NOISE_COEF_B23 = 5;

  typedef enum bit [1:0] {
    UNIT_IDLE,
    UNIT_ARMED,
    UNIT_RUNNING
  } unit_state_t;

  function automatic bit [31:0] lfsr_step(bit [31:0] state);
    return {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
  endfunction

  function automatic bit [15:0] saturate16(longint value);
    if (value > 32767)
      return 16'h7FFF;
    if (value < -32768)
      return 16'h8000;
    return value[15:0];
  endfunction

  function automatic bit [31:0] merge_strobes(bit [31:0] old_value, bit [31:0] data, bit [3:0] strb);
    bit [31:0] result = old_value;
    for (int b = 0; b < 4; b++)
      if (strb[b])
        result[8*b +: 8] = data[8*b +: 8];
    return result;
  endfunction

  function automatic bit [31:0] source_register_mask(int index);
    case (index)
      REG_MODE: return 32'h0000_0137;
      REG_CODE_START: return 32'h0000_0FFF;
      REG_GOLD_INIT: return 32'h03FF_03FF;
      REG_WAYPOINT_START: return 32'h0000_00FF;
      default: return 32'hFFFF_FFFF;
    endcase
  endfunction

  class jwg_model;

    int num_sources;
    longint cycle_count;

    // reset synchronizer and epoch registers
    bit s1, s2, s3;
    bit epoch_in;
    bit epoch_pulse;

    // global registers
    bit [11:0] scale_pending;
    bit [11:0] scale_active;
    bit sat_gap_flag;
    bit [31:0] noise_config [6];

    // tables, kept through a core reset
    bit [31:0] sine_table [MAX_SOURCES][256];
    bit sine_known [MAX_SOURCES][256];
    bit [31:0] waypoint_low [MAX_SOURCES][256];
    bit [31:0] waypoint_high [MAX_SOURCES][256];
    bit waypoint_low_known [MAX_SOURCES][256];
    bit waypoint_high_known [MAX_SOURCES][256];
    bit [31:0] code_memory [512];
    bit code_known [512];

    // source configuration and state
    bit [31:0] source_config [MAX_SOURCES][16];
    unit_state_t source_state [MAX_SOURCES];
    bit source_stop_request [MAX_SOURCES];
    bit source_active [MAX_SOURCES];
    longint source_time [MAX_SOURCES];
    bit [31:0] nco_freq [MAX_SOURCES];
    bit [31:0] nco_phase [MAX_SOURCES];
    bit [31:0] last_freq [MAX_SOURCES];
    bit [31:0] chip_accumulator [MAX_SOURCES];
    bit [9:0] gold_g1 [MAX_SOURCES];
    bit [9:0] gold_g2 [MAX_SOURCES];
    bit [11:0] code_index [MAX_SOURCES];
    bit [31:0] chip_lfsr [MAX_SOURCES];
    bit [31:0] pulse_count [MAX_SOURCES];
    bit [7:0] waypoint_entry [MAX_SOURCES];
    longint waypoint_left [MAX_SOURCES];
    bit waypoint_held [MAX_SOURCES];
    bit waypoint_lost [MAX_SOURCES];
    bit [31:0] delay_history [MAX_SOURCES][512];
    bit delay_unknown [MAX_SOURCES][512];
    int source_y_i;
    int source_y_q;
    bit source_y_unknown;

    // noise unit
    unit_state_t noise_state;
    bit noise_stop_request;
    bit noise_active;
    bit [31:0] noise_lfsr_a;
    bit [31:0] noise_lfsr_b;
    bit [15:0] noise_history_a [8];
    bit [15:0] noise_history_b [8];
    bit noise_valid;
    bit [15:0] noise_out_a;
    bit [15:0] noise_out_b;

    // source sums and scale by pin cycle of the satellite sample, 16-entry rings
    int source_sum_i [16];
    int source_sum_q [16];
    bit source_sum_unknown [16];
    bit [11:0] scale_by_cycle [16];

    // summer results waiting for the dac pins, indexed by pin cycle mod 8
    bit [31:0] output_data [8];
    bit output_valid [8];
    bit output_unknown [8];
    bit last_output_known;

    function new(int num_sources);
      if (num_sources < 1 || num_sources > MAX_SOURCES) begin
        $error("jwg_model: num_sources %0d out of range", num_sources);
        num_sources = (num_sources < 1) ? 1 : MAX_SOURCES;
      end
      this.num_sources = num_sources;
      cycle_count = 0;
      s1 = 0;
      s2 = 0;
      s3 = 0;
      for (int k = 0; k < MAX_SOURCES; k++)
        for (int a = 0; a < 256; a++) begin
          sine_known[k][a] = 0;
          waypoint_low_known[k][a] = 0;
          waypoint_high_known[k][a] = 0;
        end
      for (int w = 0; w < 512; w++)
        code_known[w] = 0;
      core_reset();
      last_output_known = 1;
    endfunction

    // clears every clk-domain register, keeps the tables
    function void core_reset();
      epoch_in = 0;
      epoch_pulse = 0;
      scale_pending = SCALE_RESET;
      scale_active = SCALE_RESET;
      sat_gap_flag = 0;
      for (int i = 0; i < 6; i++)
        noise_config[i] = 0;
      for (int k = 0; k < MAX_SOURCES; k++) begin
        for (int i = 0; i < 16; i++)
          source_config[k][i] = 0;
        source_state[k] = UNIT_IDLE;
        source_stop_request[k] = 0;
        source_active[k] = 0;
        last_freq[k] = 0;
      end
      noise_state = UNIT_IDLE;
      noise_stop_request = 0;
      noise_active = 0;
      noise_valid = 0;
      for (int i = 0; i < 16; i++) begin
        source_sum_i[i] = 0;
        source_sum_q[i] = 0;
        source_sum_unknown[i] = 0;
        scale_by_cycle[i] = SCALE_RESET;
      end
      for (int i = 0; i < 8; i++)
        output_valid[i] = 0;
    endfunction

    function void tables_lost();
      for (int k = 0; k < MAX_SOURCES; k++)
        for (int a = 0; a < 256; a++) begin
          sine_known[k][a] = 0;
          waypoint_low_known[k][a] = 0;
          waypoint_high_known[k][a] = 0;
        end
      for (int w = 0; w < 512; w++)
        code_known[w] = 0;
    endfunction

    // unit state

    function bit source_armed(int k);
      return source_state[k] == UNIT_ARMED;
    endfunction

    function bit source_running(int k);
      return source_state[k] == UNIT_RUNNING;
    endfunction

    function bit noise_armed();
      return noise_state == UNIT_ARMED;
    endfunction

    function bit noise_running();
      return noise_state == UNIT_RUNNING;
    endfunction

    function bit [11:0] active_scale();
      return scale_active;
    endfunction

    function bit sat_gap();
      return sat_gap_flag;
    endfunction

    function void clear_sat_gap();
      sat_gap_flag = 0;
    endfunction

    function bit dac_known();
      return last_output_known;
    endfunction

    function bit [31:0] nco_frequency(int k);
      return last_freq[k];
    endfunction

    function bit any_unit_busy();
      if (noise_state != UNIT_IDLE)
        return 1;
      for (int k = 0; k < num_sources; k++)
        if (source_state[k] != UNIT_IDLE)
          return 1;
      return 0;
    endfunction

    function bit code_locked(int code);
      for (int k = 0; k < num_sources; k++)
        if (source_state[k] != UNIT_IDLE && source_config[k][REG_MODE][1:0] == 2'd2
            && source_config[k][REG_MODE][5:4] == code[1:0])
          return 1;
      return 0;
    endfunction

    // apb access

    function bit write_error(bit [15:0] addr, bit [31:0] data, bit [3:0] strb);
      int window = int'(addr[15:12]);
      bit [11:0] offset = {addr[11:2], 2'b00};
      bit [31:0] written = merge_strobes(32'h0, data, strb);
      if (window == 0) begin
        if (offset >= 12'h800)
          return code_locked(int'(offset[10:9]));
        case (offset)
          12'h000, 12'h00C: return 1;
          12'h004: return written[0] && any_unit_busy();
          12'h008, 12'h010: return 0;
          12'h014: return written[0] && !written[1] && noise_state != UNIT_IDLE;
          12'h018, 12'h01C, 12'h020, 12'h024, 12'h028, 12'h02C: return noise_state != UNIT_IDLE;
          default: return 1;
        endcase
      end
      if (window > num_sources)
        return 1;
      if (offset == 12'h000)
        return written[0] && !written[1] && source_state[window-1] != UNIT_IDLE;
      if (offset == 12'h004)
        return 1;
      if (offset < 12'h040 || offset >= 12'h400)
        return source_state[window-1] != UNIT_IDLE;
      return 1;
    endfunction

    // returns 1 when the read is expected to complete with OKAY and the given data
    function bit read_expected(bit [15:0] addr, output bit [31:0] data);
      int window = int'(addr[15:12]);
      bit [11:0] offset = {addr[11:2], 2'b00};
      int k = window - 1;
      data = 0;
      if (window == 0) begin
        if (offset >= 12'h800) begin
          data = code_memory[offset[10:2]];
          return code_known[offset[10:2]];
        end
        case (offset)
          12'h000: data = {16'h4A57, 4'h0, 4'(num_sources), 8'h01};
          12'h004, 12'h014: data = 0;
          12'h010: data = {20'h0, scale_pending};
          12'h018, 12'h01C, 12'h020, 12'h024, 12'h028, 12'h02C: data = noise_config[int'(offset[11:2]) - 6];
          default: return 0;
        endcase
        return 1;
      end
      if (window > num_sources)
        return 0;
      if (offset == 12'h000)
        return 1;
      if (offset >= 12'h008 && offset < 12'h040) begin
        data = source_config[k][offset[5:2]];
        return 1;
      end
      if (offset >= 12'h400 && offset < 12'h800) begin
        data = sine_table[k][offset[9:2]];
        return sine_known[k][offset[9:2]] && source_state[k] != UNIT_RUNNING;
      end
      if (offset >= 12'h800) begin
        if (offset[2]) begin
          data = waypoint_high[k][offset[10:3]];
          return waypoint_high_known[k][offset[10:3]] && source_state[k] != UNIT_RUNNING;
        end
        data = waypoint_low[k][offset[10:3]];
        return waypoint_low_known[k][offset[10:3]] && source_state[k] != UNIT_RUNNING;
      end
      return 0;
    endfunction

    function void apb_write(bit [15:0] addr, bit [31:0] data, bit [3:0] strb);
      int window = int'(addr[15:12]);
      bit [11:0] offset = {addr[11:2], 2'b00};
      bit [31:0] written = merge_strobes(32'h0, data, strb);

      // tables survive a core reset, registers do not
      if (window == 0 && offset >= 12'h800) begin
        code_memory[offset[10:2]] = merge_strobes(code_memory[offset[10:2]], data, strb);
        code_known[offset[10:2]] |= (strb == 4'hF);
        return;
      end
      if (window >= 1 && window <= num_sources && offset >= 12'h400) begin
        int k = window - 1;
        if (offset < 12'h800) begin
          sine_table[k][offset[9:2]] = merge_strobes(sine_table[k][offset[9:2]], data, strb);
          sine_known[k][offset[9:2]] |= (strb == 4'hF);
        end
        else if (offset[2]) begin
          waypoint_high[k][offset[10:3]] = merge_strobes(waypoint_high[k][offset[10:3]], data, strb);
          waypoint_high_known[k][offset[10:3]] |= (strb == 4'hF);
        end
        else begin
          waypoint_low[k][offset[10:3]] = merge_strobes(waypoint_low[k][offset[10:3]], data, strb);
          waypoint_low_known[k][offset[10:3]] |= (strb == 4'hF);
        end
        return;
      end
      if (!s3)
        return;

      if (window == 0) begin
        case (offset)
          12'h004:
            if (written[0])
              tables_lost();
          12'h008:
            if (written[0])
              sat_gap_flag = 0;
          12'h010:
            scale_pending = 12'(merge_strobes({20'h0, scale_pending}, data, strb));
          12'h014: begin
            if (written[1] && noise_state == UNIT_RUNNING)
              noise_stop_request = 1;
            noise_state = next_state(noise_state, written[0], written[1]);
          end
          12'h018, 12'h01C:
            noise_config[int'(offset[11:2]) - 6] = merge_strobes(noise_config[int'(offset[11:2]) - 6], data, strb);
          12'h020, 12'h024, 12'h028, 12'h02C:
            noise_config[int'(offset[11:2]) - 6] =
                merge_strobes(noise_config[int'(offset[11:2]) - 6], data, strb) & 32'h0FFF_0FFF;
          default: ;
        endcase
        return;
      end

      if (window > num_sources)
        return;
      if (offset == 12'h000) begin
        if (written[1] && source_state[window-1] == UNIT_RUNNING)
          source_stop_request[window-1] = 1;
        source_state[window-1] = next_state(source_state[window-1], written[0], written[1]);
      end
      else if (offset >= 12'h008 && offset < 12'h040)
        source_config[window-1][offset[5:2]] =
            merge_strobes(source_config[window-1][offset[5:2]], data, strb) & source_register_mask(int'(offset[5:2]));
    endfunction

    // stop wins over arm
    function unit_state_t next_state(unit_state_t state, bit arm, bit stop);
      if (stop)
        return (state == UNIT_ARMED) ? UNIT_IDLE : state;
      if (arm && state == UNIT_IDLE)
        return UNIT_ARMED;
      return state;
    endfunction

    // epoch

    function void epoch_action();
      if (noise_state == UNIT_RUNNING && noise_stop_request) begin
        noise_state = UNIT_IDLE;
        noise_active = 0;
      end
      else if (noise_state == UNIT_ARMED) begin
        noise_state = UNIT_RUNNING;
        noise_stop_request = 0;
        start_noise();
      end

      for (int k = 0; k < num_sources; k++) begin
        if (source_state[k] == UNIT_RUNNING && source_stop_request[k]) begin
          source_state[k] = UNIT_IDLE;
          source_active[k] = 0;
        end
        else if (source_state[k] == UNIT_ARMED) begin
          source_state[k] = UNIT_RUNNING;
          source_stop_request[k] = 0;
          start_source(k);
        end
      end

      scale_active = scale_pending;
    endfunction

    // noise unit

    function void start_noise();
      noise_active = 1;
      noise_lfsr_a = noise_config[NOISE_SEED_A];
      noise_lfsr_b = noise_config[NOISE_SEED_B];
      for (int i = 0; i < 8; i++) begin
        noise_history_a[i] = 0;
        noise_history_b[i] = 0;
      end
    endfunction

    function bit [15:0] noise_filter(bit stream_b);
      bit [31:0] coef01 = noise_config[stream_b ? NOISE_COEF_B01 : NOISE_COEF_A01];
      bit [31:0] coef23 = noise_config[stream_b ? NOISE_COEF_B23 : NOISE_COEF_A23];
      bit [11:0] coef [4];
      longint acc = 0;
      coef[0] = coef01[11:0];
      coef[1] = coef01[27:16];
      coef[2] = coef23[11:0];
      coef[3] = coef23[27:16];
      for (int k = 0; k < 4; k++)
        if (stream_b)
          acc += longint'($signed(coef[k])) * (longint'($signed(noise_history_b[k])) + longint'($signed(noise_history_b[7-k])));
        else
          acc += longint'($signed(coef[k])) * (longint'($signed(noise_history_a[k])) + longint'($signed(noise_history_a[7-k])));
      return saturate16((acc + 1024) >>> 11);
    endfunction

    function void noise_step();
      noise_valid = noise_active;
      if (!noise_active)
        return;

      for (int i = 7; i > 0; i--) begin
        noise_history_a[i] = noise_history_a[i-1];
        noise_history_b[i] = noise_history_b[i-1];
      end
      noise_history_a[0] = noise_lfsr_a[15:0];
      noise_history_b[0] = noise_lfsr_b[15:0];

      noise_out_a = noise_filter(0);
      noise_out_b = noise_filter(1);

      for (int i = 0; i < 16; i++) begin
        noise_lfsr_a = lfsr_step(noise_lfsr_a);
        noise_lfsr_b = lfsr_step(noise_lfsr_b);
      end
    endfunction

    // source channel

    function void start_source(int k);
      source_active[k] = 1;
      source_time[k] = 0;
      nco_freq[k] = source_config[k][REG_FREQ_START];
      nco_phase[k] = source_config[k][REG_PHASE_START];
      chip_accumulator[k] = source_config[k][REG_CHIP_PHASE];
      gold_g1[k] = source_config[k][REG_GOLD_INIT][9:0];
      gold_g2[k] = source_config[k][REG_GOLD_INIT][25:16];
      code_index[k] = source_config[k][REG_CODE_START][11:0];
      chip_lfsr[k] = source_config[k][REG_LFSR_SEED];
      pulse_count[k] = source_config[k][REG_PULSE_START];
      waypoint_lost[k] = 0;
      waypoint_held[k] = 0;
      enter_waypoint(k, source_config[k][REG_WAYPOINT_START][7:0]);
    endfunction

    function void enter_waypoint(int k, bit [7:0] entry);
      bit [31:0] dwell = waypoint_high[k][entry];
      waypoint_entry[k] = entry;
      if (!waypoint_low_known[k][entry] || !waypoint_high_known[k][entry])
        waypoint_lost[k] = 1;
      waypoint_left[k] = (dwell == 0) ? 1 : longint'(dwell);
    endfunction

    function bit chip_value(int k, output bit unknown);
      bit [31:0] mode = source_config[k][REG_MODE];
      int word;
      unknown = 0;
      case (mode[1:0])
        2'd1: return gold_g1[k][9] ^ gold_g2[k][9];
        2'd2: begin
          word = 128 * int'(mode[5:4]) + int'(code_index[k][11:5]);
          unknown = !code_known[word];
          return code_memory[word][code_index[k][4:0]];
        end
        2'd3: return chip_lfsr[k][31];
        default: return 0;
      endcase
    endfunction

    function void advance_chip(int k);
      case (source_config[k][REG_MODE][1:0])
        2'd1: begin
          gold_g1[k] = {gold_g1[k][8:0], gold_g1[k][2] ^ gold_g1[k][9]};
          gold_g2[k] = {gold_g2[k][8:0], gold_g2[k][1] ^ gold_g2[k][2] ^ gold_g2[k][5]
                                         ^ gold_g2[k][7] ^ gold_g2[k][8] ^ gold_g2[k][9]};
        end
        2'd2: code_index[k] = code_index[k] + 1;
        2'd3: chip_lfsr[k] = lfsr_step(chip_lfsr[k]);
        default: ;
      endcase
    endfunction

    // computes y(t) of source k into source_y and steps to t + 1
    function void source_step(int k);
      bit [31:0] mode = source_config[k][REG_MODE];
      bit gate;
      bit chip;
      bit chip_unknown;
      bit [31:0] word;
      bit [15:0] cosine, sine;
      bit [15:0] tone_i, tone_q;
      bit [15:0] x_i, x_q;
      bit x_unknown = 0;
      longint t = source_time[k];
      bit [31:0] entry_low;
      bit [8:0] delay;
      longint source_index;
      bit [31:0] delayed;
      bit delayed_unknown;
      longint product_i, product_q;
      longint sum_freq;
      bit passed;
      bit [31:0] chip_rate;
      bit [32:0] chip_sum;
      bit [32:0] pulse_next;

      // modulator
      gate = pulse_count[k] < source_config[k][REG_PULSE_WIDTH];
      x_i = 0;
      x_q = 0;
      if (gate && mode[2]) begin
        if (noise_valid) begin
          x_i = noise_out_a;
          x_q = noise_out_b;
        end
      end
      else if (gate) begin
        word = sine_table[k][nco_phase[k][29:22]];
        cosine = word[15:0];
        sine = word[31:16];
        case (nco_phase[k][31:30])
          2'd0: begin tone_i = cosine; tone_q = sine; end
          2'd1: begin tone_i = -sine; tone_q = cosine; end
          2'd2: begin tone_i = -cosine; tone_q = -sine; end
          default: begin tone_i = sine; tone_q = -cosine; end
        endcase
        chip = chip_value(k, chip_unknown);
        x_i = chip ? -tone_i : tone_i;
        x_q = chip ? -tone_q : tone_q;
        x_unknown = chip_unknown || !sine_known[k][nco_phase[k][29:22]];
      end
      delay_history[k][t[8:0]] = {x_q, x_i};
      delay_unknown[k][t[8:0]] = x_unknown;

      // delay line and gain
      entry_low = waypoint_low[k][waypoint_entry[k]];
      delay = entry_low[24:16];
      if (delay > 510)
        delay = 510;
      // the line adds one sample of its own, so delay 0 reads x(t - 1)
      source_index = t - 1 - longint'(delay);
      delayed = (source_index < 0) ? 32'h0 : delay_history[k][source_index[8:0]];
      delayed_unknown = (source_index < 0) ? 0 : delay_unknown[k][source_index[8:0]];
      product_i = longint'($signed(delayed[15:0])) * longint'(entry_low[15:0]) + 32768;
      product_q = longint'($signed(delayed[31:16])) * longint'(entry_low[15:0]) + 32768;
      source_y_i = int'(product_i >>> 16);
      source_y_q = int'(product_q >>> 16);
      source_y_unknown = delayed_unknown || waypoint_lost[k];

      // nco
      last_freq[k] = nco_freq[k];
      nco_phase[k] = nco_phase[k] + nco_freq[k];
      if (mode[8]) begin
        sum_freq = longint'($signed(nco_freq[k])) + longint'($signed(source_config[k][REG_CHIRP_RATE]));
        passed = ($signed(source_config[k][REG_CHIRP_RATE]) > 0 && sum_freq > longint'($signed(source_config[k][REG_FREQ_STOP])))
              || ($signed(source_config[k][REG_CHIRP_RATE]) < 0 && sum_freq < longint'($signed(source_config[k][REG_FREQ_STOP])));
        nco_freq[k] = passed ? source_config[k][REG_FREQ_START] : sum_freq[31:0];
      end

      // chip clock
      chip_rate = source_config[k][REG_CHIP_RATE];
      if (chip_rate > CHIP_RATE_LIMIT)
        chip_rate = CHIP_RATE_LIMIT;
      chip_sum = {1'b0, chip_accumulator[k]} + {1'b0, chip_rate};
      chip_accumulator[k] = chip_sum[31:0];
      if (chip_sum[32])
        advance_chip(k);

      // pulse gate
      pulse_next = {1'b0, pulse_count[k]} + 33'd1;
      pulse_count[k] = (pulse_next >= {1'b0, source_config[k][REG_PULSE_PERIOD]}) ? 32'h0 : pulse_next[31:0];

      // waypoint sequencer
      if (!waypoint_held[k]) begin
        waypoint_left[k]--;
        if (waypoint_left[k] == 0) begin
          if (waypoint_low[k][waypoint_entry[k]][26])
            enter_waypoint(k, source_config[k][REG_WAYPOINT_START][7:0]);
          else if (waypoint_low[k][waypoint_entry[k]][25])
            waypoint_held[k] = 1;
          else
            enter_waypoint(k, waypoint_entry[k] + 8'd1);
        end
      end

      source_time[k] = t + 1;
    endfunction

    // one clk cycle

    function void cycle(bit rst_n, bit sat_tvalid, bit [31:0] sat_tdata, bit epoch,
                        output bit dac_tvalid, output bit [31:0] dac_tdata);
      int now = int'(cycle_count % 16);
      int ahead = int'((cycle_count + 12) % 16);
      int slot = int'(cycle_count % 8);
      int leaving = int'((cycle_count + 2) % 8);
      longint sum_i, sum_q;
      bit [11:0] scale;

      if (!s3) begin
        core_reset();
        dac_tvalid = 0;
        dac_tdata = 0;
        last_output_known = 1;
      end
      else begin
        if (epoch_pulse)
          epoch_action();

        // the model learns of an epoch only at the pulse register (pin cycle + 2), so the units run two
        // cycles behind the pins and file sample t for the satellite sample of pin cycle n + 12
        noise_step();
        source_sum_i[ahead] = 0;
        source_sum_q[ahead] = 0;
        source_sum_unknown[ahead] = 0;
        for (int k = 0; k < num_sources; k++)
          if (source_active[k]) begin
            source_step(k);
            source_sum_i[ahead] += 32 * source_y_i;
            source_sum_q[ahead] += 32 * source_y_q;
            source_sum_unknown[ahead] |= source_y_unknown;
          end
        scale_by_cycle[ahead] = scale_active;

        // summer
        if (!sat_tvalid)
          sat_gap_flag = 1;
        sum_i = sat_tvalid ? 32 * longint'($signed(sat_tdata[15:0])) : 0;
        sum_q = sat_tvalid ? 32 * longint'($signed(sat_tdata[31:16])) : 0;
        sum_i += longint'(source_sum_i[now]);
        sum_q += longint'(source_sum_q[now]);
        scale = scale_by_cycle[now];
        output_data[slot] = {saturate16((sum_q * longint'(scale) + 4096) >>> 13),
                             saturate16((sum_i * longint'(scale) + 4096) >>> 13)};
        output_valid[slot] = 1;
        output_unknown[slot] = source_sum_unknown[now];

        dac_tvalid = output_valid[leaving];
        dac_tdata = dac_tvalid ? output_data[leaving] : 32'h0;
        last_output_known = !dac_tvalid || !output_unknown[leaving];
        output_valid[leaving] = 0;
      end

      // registers load at the end of the cycle
      epoch_pulse = s3 && epoch_in;
      epoch_in = s3 && epoch;
      s3 = s2;
      s2 = s1;
      s1 = rst_n;
      cycle_count++;
    endfunction

  endclass

endpackage
