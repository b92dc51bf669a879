package jwg_tb_pkg;

  // global registers
  localparam logic [15:0] ID_ADDR             = 16'h0000;
  localparam logic [15:0] CTRL_ADDR           = 16'h0004;
  localparam logic [15:0] STATUS_ADDR         = 16'h0008;
  localparam logic [15:0] BIST_FAIL_ADDR      = 16'h000C;
  localparam logic [15:0] SCALE_ADDR          = 16'h0010;
  localparam logic [15:0] NOISE_CTRL_ADDR     = 16'h0014;
  localparam logic [15:0] NOISE_SEED_A_ADDR   = 16'h0018;
  localparam logic [15:0] NOISE_SEED_B_ADDR   = 16'h001C;
  localparam logic [15:0] NOISE_COEF_A01_ADDR = 16'h0020;
  localparam logic [15:0] NOISE_COEF_A23_ADDR = 16'h0024;
  localparam logic [15:0] NOISE_COEF_B01_ADDR = 16'h0028;
  localparam logic [15:0] NOISE_COEF_B23_ADDR = 16'h002C;
  localparam logic [15:0] CODE_BASE           = 16'h0800;

  // source registers, offsets from the source base
  localparam logic [11:0] SRC_CTRL           = 12'h000;
  localparam logic [11:0] SRC_STATUS         = 12'h004;
  localparam logic [11:0] SRC_MODE           = 12'h008;
  localparam logic [11:0] SRC_FREQ_START     = 12'h00C;
  localparam logic [11:0] SRC_PHASE_START    = 12'h010;
  localparam logic [11:0] SRC_CHIRP_RATE     = 12'h014;
  localparam logic [11:0] SRC_FREQ_STOP      = 12'h018;
  localparam logic [11:0] SRC_CHIP_RATE      = 12'h01C;
  localparam logic [11:0] SRC_CHIP_PHASE     = 12'h020;
  localparam logic [11:0] SRC_CODE_START     = 12'h024;
  localparam logic [11:0] SRC_GOLD_INIT      = 12'h028;
  localparam logic [11:0] SRC_LFSR_SEED      = 12'h02C;
  localparam logic [11:0] SRC_PULSE_PERIOD   = 12'h030;
  localparam logic [11:0] SRC_PULSE_WIDTH    = 12'h034;
  localparam logic [11:0] SRC_PULSE_START    = 12'h038;
  localparam logic [11:0] SRC_WAYPOINT_START = 12'h03C;
  localparam logic [11:0] SRC_SINE           = 12'h400;
  localparam logic [11:0] SRC_WAYPOINT       = 12'h800;

  // The build names the level under test and its source count, and the bench holds the design to it.
  localparam int NUM_SOURCES = `JWG_SOURCES;
  localparam int MAX_SOURCES = 5;
  localparam logic [31:0] TOP_CHIP_RATE = 32'h1649_D0AD;
  localparam logic [11:0] UNITY_SCALE = 12'h100;

  // mode fields
  localparam logic [31:0] CHIPS_NONE   = 32'd0;
  localparam logic [31:0] CHIPS_GOLD   = 32'd1;
  localparam logic [31:0] CHIPS_MEMORY = 32'd2;
  localparam logic [31:0] CHIPS_RANDOM = 32'd3;
  localparam logic [31:0] MODE_NOISE   = 32'h004;
  localparam logic [31:0] MODE_CHIRP   = 32'h100;

  // status bits
  localparam int STATUS_SAT_GAP       = 0;
  localparam int STATUS_BIST_RUNNING  = 1;
  localparam int STATUS_BIST_DONE     = 2;
  localparam int STATUS_BIST_FAIL     = 3;
  localparam int STATUS_NOISE_ARMED   = 4;
  localparam int STATUS_NOISE_RUNNING = 5;

  typedef struct {
    logic [31:0] mode;
    logic [31:0] freq_start;
    logic [31:0] phase_start;
    logic [31:0] chirp_rate;
    logic [31:0] freq_stop;
    logic [31:0] chip_rate;
    logic [31:0] chip_phase;
    logic [31:0] code_start;
    logic [31:0] gold_init;
    logic [31:0] lfsr_seed;
    logic [31:0] pulse_period;
    logic [31:0] pulse_width;
    logic [31:0] pulse_start;
    logic [31:0] waypoint_start;
  } source_config_t;

  typedef struct {
    logic [15:0] gain;
    logic [8:0]  delay;
    bit          last;
    bit          loop;
    logic [31:0] dwell;
  } waypoint_t;

  typedef struct {
    logic [31:0] seed_a;
    logic [31:0] seed_b;
    logic [11:0] coef_a[4];
    logic [11:0] coef_b[4];
  } noise_config_t;

  function automatic logic [31:0] id_value(int num_sources);
    return 32'h4A57_0001 | 32'(num_sources << 8);
  endfunction

  function automatic logic [15:0] source_base(int k);
    return 16'h1000 * (k + 1);
  endfunction

  function automatic logic [15:0] source_reg(int k, logic [11:0] offset);
    return source_base(k) | 16'(offset);
  endfunction

  function automatic logic [15:0] sine_addr(int k, int a);
    return source_base(k) | 16'(SRC_SINE) | 16'(4 * a);
  endfunction

  function automatic logic [15:0] waypoint_addr(int k, int i, bit high);
    return source_base(k) | 16'(SRC_WAYPOINT) | 16'(8 * i) | (high ? 16'd4 : 16'd0);
  endfunction

  function automatic logic [15:0] code_addr(int w);
    return CODE_BASE | 16'(4 * w);
  endfunction

  // register contents as read back: unused bits read zero
  function automatic logic [31:0] readable_bits(logic [15:0] addr);
    logic [11:0] offset = addr[11:0];
    if (addr[15:12] == 4'h0) begin
      if (addr >= CODE_BASE) return 32'hFFFF_FFFF;
      case (addr)
        SCALE_ADDR: return 32'h0000_0FFF;
        NOISE_SEED_A_ADDR, NOISE_SEED_B_ADDR: return 32'hFFFF_FFFF;
        NOISE_COEF_A01_ADDR, NOISE_COEF_A23_ADDR,
        NOISE_COEF_B01_ADDR, NOISE_COEF_B23_ADDR: return 32'h0FFF_0FFF;
        default: return 32'h0;
      endcase
    end
    if (offset >= SRC_SINE) return 32'hFFFF_FFFF;
    case (offset)
      SRC_MODE: return 32'h0000_0137;
      SRC_CODE_START: return 32'h0000_0FFF;
      SRC_GOLD_INIT: return 32'h03FF_03FF;
      SRC_WAYPOINT_START: return 32'h0000_00FF;
      SRC_CTRL, SRC_STATUS: return 32'h0;
      default: return 32'hFFFF_FFFF;
    endcase
  endfunction

  function automatic logic [31:0] strobe_mask(logic [3:0] strb);
    return {{8{strb[3]}}, {8{strb[2]}}, {8{strb[1]}}, {8{strb[0]}}};
  endfunction

  // sine table word a: cos in [15:0], sin in [31:16] of 2*pi*(a+0.5)/1024
  function automatic logic [15:0] table_value(real x);
    real scaled = x * 32768.0;
    int value = (scaled >= 0.0) ? int'($floor(scaled + 0.5)) : -int'($floor(-scaled + 0.5));
    if (value > 32767) value = 32767;
    if (value < -32767) value = -32767;
    return 16'(value);
  endfunction

  function automatic logic [31:0] sine_word(int a);
    real angle = 2.0 * 3.14159265358979323846 * (real'(a) + 0.5) / 1024.0;
    return {table_value($sin(angle)), table_value($cos(angle))};
  endfunction

  // one chip source step
  function automatic logic [31:0] lfsr_step(logic [31:0] s);
    return {s[30:0], s[31] ^ s[21] ^ s[1] ^ s[0]};
  endfunction

  function automatic logic [9:0] g1_step(logic [9:0] g);
    return {g[8:0], g[2] ^ g[9]};
  endfunction

  function automatic logic [9:0] g2_step(logic [9:0] g);
    return {g[8:0], g[1] ^ g[2] ^ g[5] ^ g[7] ^ g[8] ^ g[9]};
  endfunction

  // The chip generator takes stage 10 of G2, so PRN 1 (phase taps 2 and 6 from the all-ones
  // state) needs G2 started at the state whose stage 10 output is that tapped sequence.
  function automatic logic [31:0] gold_init_prn1();
    logic [9:0] g2 = 10'h3FF;
    logic [9:0] start;
    bit tapped[10];
    for (int t = 0; t < 10; t++) begin
      tapped[t] = g2[1] ^ g2[5];
      g2 = g2_step(g2);
    end
    for (int stage = 1; stage <= 10; stage++) start[stage - 1] = tapped[10 - stage];
    return {6'd0, start, 6'd0, 10'h3FF};
  endfunction

  // first chip bits of a Gold pair started from gold_init
  function automatic void gold_chips(logic [31:0] gold_init, int count, ref bit chips[]);
    logic [9:0] g1 = gold_init[9:0];
    logic [9:0] g2 = gold_init[25:16];
    chips = new[count];
    for (int n = 0; n < count; n++) begin
      chips[n] = g1[9] ^ g2[9];
      g1 = g1_step(g1);
      g2 = g2_step(g2);
    end
  endfunction

  function automatic logic [15:0] negate16(logic [15:0] x);
    return 16'(-x);
  endfunction

  // tone of one table word after the quadrant fold, {q, i}
  function automatic logic [31:0] tone_sample(logic [31:0] phase, logic [31:0] word);
    logic [15:0] c = word[15:0];
    logic [15:0] s = word[31:16];
    case (phase[31:30])
      2'd0: return {s, c};
      2'd1: return {c, negate16(s)};
      2'd2: return {negate16(s), negate16(c)};
      default: return {negate16(c), s};
    endcase
  endfunction

  function automatic logic [15:0] apply_gain(logic [15:0] x, logic [15:0] gain);
    longint product = longint'($signed(x)) * longint'({1'b0, gain}) + 32768;
    return 16'(product >>> 16);
  endfunction

  function automatic logic [15:0] sat16(longint x);
    if (x > 32767) return 16'h7FFF;
    if (x < -32768) return 16'h8000;
    return 16'(x);
  endfunction

  // summer with no source contribution
  function automatic logic [31:0] scaled_satellite(logic [31:0] sat, logic [11:0] scale);
    longint i = (longint'($signed(sat[15:0])) * 32 * longint'({1'b0, scale}) + 4096) >>> 13;
    longint q = (longint'($signed(sat[31:16])) * 32 * longint'({1'b0, scale}) + 4096) >>> 13;
    return {sat16(q), sat16(i)};
  endfunction

  // chirp step with the comparison taken on the exact sum
  function automatic logic [31:0] next_freq(logic [31:0] freq, logic [31:0] start, logic [31:0] rate,
                                            logic [31:0] stop);
    longint sum = longint'($signed(freq)) + longint'($signed(rate));
    bit passed = ($signed(rate) > 0 && sum > longint'($signed(stop))) ||
                 ($signed(rate) < 0 && sum < longint'($signed(stop)));
    return passed ? start : 32'(sum);
  endfunction

  function automatic logic [31:0] pattern_word(longint n);
    logic [63:0] h = 64'(n) * 64'h9E37_79B9_7F4A_7C15;
    return h[63:32] ^ h[31:0];
  endfunction

endpackage
