module jwg_source #(
  parameter logic [2:0] SOURCE_INDEX = 3'd0
) (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        mem_allow,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        epoch_pulse,
  input  logic        req_valid,
  input  logic        req_write,
  input  logic [11:0] req_addr,
  input  logic [31:0] req_wdata,
  input  logic [3:0]  req_strb,
  output logic        rsp_valid,
  output logic        rsp_error,
  output logic [31:0] rsp_rdata,
  output logic        code_request_valid,
  output logic [8:0]  code_request_addr,
  output logic        code_lock_valid,
  output logic [1:0]  code_lock_select,
  input  logic        code_fill_valid,
  input  logic [2:0]  code_fill_source,
  input  logic [8:0]  code_fill_addr,
  input  logic [31:0] code_fill_data,
  input  logic [15:0] noise_sample_a,
  input  logic [15:0] noise_sample_b,
  input  logic        noise_sample_valid,
  input  logic        bist_running,
  input  logic        bist_mode,
  input  logic        bist_cmd_valid,
  input  logic        bist_cmd_write,
  input  logic        bist_cmd_port,
  input  logic [8:0]  bist_cmd_addr,
  input  logic        bist_cmd_data,
  input  logic        bist_cmd_checker,
  input  logic        bist_clear,
  output logic        sine_fail,
  output logic        waypoint_fail,
  output logic        delay_fail,
  output logic        armed,
  output logic        running,
  output logic        draining,
  output logic        source_valid,
  output logic [15:0] source_i,
  output logic [15:0] source_q
);

  localparam logic [3:0] REG_CTRL = 4'd0;
  localparam logic [3:0] REG_STATUS = 4'd1;
  localparam logic [3:0] REG_MODE = 4'd2;
  localparam logic [3:0] REG_FREQ_START = 4'd3;
  localparam logic [3:0] REG_PHASE_START = 4'd4;
  localparam logic [3:0] REG_CHIRP_RATE = 4'd5;
  localparam logic [3:0] REG_FREQ_STOP = 4'd6;
  localparam logic [3:0] REG_CHIP_RATE = 4'd7;
  localparam logic [3:0] REG_CHIP_PHASE = 4'd8;
  localparam logic [3:0] REG_CODE_START = 4'd9;
  localparam logic [3:0] REG_GOLD_INIT = 4'd10;
  localparam logic [3:0] REG_LFSR_SEED = 4'd11;
  localparam logic [3:0] REG_PULSE_PERIOD = 4'd12;
  localparam logic [3:0] REG_PULSE_WIDTH = 4'd13;
  localparam logic [3:0] REG_PULSE_START = 4'd14;
  localparam logic [3:0] REG_WAYPOINT_START = 4'd15;
  localparam logic [3:0] DRAIN_CYCLES = 4'd13;
  localparam logic [3:0] ACCESS_WAIT_LAST = 4'd15;
  localparam int GAIN_LATENCY = 4;

  function automatic logic [31:0] field_mask(input logic [3:0] index);
    case (index)
      REG_MODE: return 32'h0000_0137;
      REG_CODE_START: return 32'h0000_0FFF;
      REG_GOLD_INIT: return 32'h03FF_03FF;
      REG_WAYPOINT_START: return 32'h0000_00FF;
      REG_CTRL: return 32'h0;
      REG_STATUS: return 32'h0;
      default: return 32'hFFFF_FFFF;
    endcase
  endfunction

  logic [31:0] config_word [16];
  logic [31:0] strobe_mask;
  logic [3:0]  register_index;
  logic        register_region;
  logic        unmapped;
  logic        sine_region;
  logic        waypoint_region;
  logic        bist_busy;
  logic [3:0]  bist_hold;

  logic        armed_q;
  logic        running_q;
  logic        stop_held;
  logic [3:0]  drain_count;
  logic        ctrl_write;
  logic        stop_request;
  logic        arm_request;
  logic        arm_accept;
  logic        start;
  logic        finish;
  logic        armed_next;
  logic        running_next;
  logic        stop_held_next;
  logic [3:0]  drain_next;
  logic        arm_event;
  logic        clock_enable;
  logic        busy_next;
  logic        gated_clk;
  logic        code_ready;

  logic        sine_accept;
  logic        sine_refuse;
  logic        waypoint_accept;
  logic        waypoint_refuse;
  logic        sine_go;
  logic        waypoint_pending;
  logic [3:0]  waypoint_wait;
  logic        waypoint_go;
  logic        waypoint_timeout;
  logic        waypoint_pending_next;
  logic        access_write;
  logic [7:0]  access_index;
  logic        access_high;
  logic [31:0] access_wdata;
  logic [3:0]  access_strb;
  logic        read_launched;
  logic [1:0]  read_wait;
  logic        read_from_sine;
  logic        access_busy_next;
  logic        sequencer_reads;

  logic        response_valid;
  logic        response_error;
  logic [31:0] response_data;
  logic [31:0] register_data;

  logic [31:0] phase;
  logic        sine_table_read;
  logic [7:0]  sine_table_address;
  logic [31:0] sine_word;
  logic [15:0] tone_i;
  logic [15:0] tone_q;
  logic        chip;
  logic        gate;
  logic        x_valid;
  logic [15:0] x_i;
  logic [15:0] x_q;
  logic [8:0]  waypoint_delay;
  logic [15:0] waypoint_gain;
  logic        early_valid;
  logic        waypoint_read;
  logic        waypoint_write;
  logic [7:0]  waypoint_address;
  logic [63:0] waypoint_write_data;
  logic [63:0] waypoint_bit_mask;
  logic [63:0] waypoint_word;
  logic        delay_write;
  logic [8:0]  delay_write_address;
  logic [31:0] delay_write_data;
  logic        delay_read;
  logic [8:0]  delay_read_address;
  logic [31:0] delay_word;
  logic        line_valid;
  logic [15:0] line_i;
  logic [15:0] line_q;
  logic [15:0] gain_pipe [GAIN_LATENCY];
  logic        product_valid;
  logic [15:0] product_i;
  logic [15:0] product_q;

  // address decode
  assign register_index = req_addr[5:2];
  assign register_region = (req_addr[11:6] == 6'd0);
  assign sine_region = (req_addr[11:10] == 2'b01);
  assign waypoint_region = req_addr[11];
  assign unmapped = ~register_region & ~sine_region & ~waypoint_region;
  assign strobe_mask = {{8{req_strb[3]}}, {8{req_strb[2]}}, {8{req_strb[1]}}, {8{req_strb[0]}}};

  // BIST owns the tables until its collars have handed the macros back
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      bist_hold <= '0;
    end else begin
      bist_hold <= {bist_hold[2:0], bist_mode};
    end
  end

  assign bist_busy = bist_running | bist_mode | (bist_hold != '0);

  // arm and stop
  // a control write is judged on the state of its own cycle, before an epoch in that cycle acts
  assign ctrl_write = req_valid & req_write & register_region & (register_index == REG_CTRL) & req_strb[0];
  assign stop_request = ctrl_write & req_wdata[1];
  assign arm_request = ctrl_write & req_wdata[0] & ~req_wdata[1];
  assign arm_accept = arm_request & ~armed_q & ~running_q & ~bist_running;
  assign start = armed_q & epoch_pulse & ~stop_request;
  assign finish = running_q & epoch_pulse & stop_held;

  always_comb begin
    armed_next = armed_q ? ~stop_request & ~epoch_pulse : arm_accept;
    running_next = running_q ? ~finish : start;
    stop_held_next = running_q & ~finish & (stop_held | stop_request);
    if (finish) begin
      drain_next = DRAIN_CYCLES;
    end else if (drain_count != '0) begin
      drain_next = drain_count - 4'd1;
    end else begin
      drain_next = '0;
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      armed_q <= 1'b0;
      running_q <= 1'b0;
      stop_held <= 1'b0;
      drain_count <= '0;
      arm_event <= 1'b0;
    end else begin
      armed_q <= armed_next;
      running_q <= running_next;
      stop_held <= stop_held_next;
      drain_count <= drain_next;
      arm_event <= arm_accept;
    end
  end

  assign armed = armed_q;
  assign running = running_q;
  assign draining = drain_count != '0;

  // configuration registers
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      for (int index = 0; index < 16; index++) begin
        config_word[index] <= '0;
      end
    end else if (req_valid && req_write && register_region && !armed_q && !running_q) begin
      for (int index = 2; index < 16; index++) begin
        if (register_index == 4'(index)) begin
          config_word[index] <= (config_word[index] & ~strobe_mask) | (req_wdata & strobe_mask & field_mask(4'(index)));
        end
      end
    end
  end

  always_comb begin
    case (register_index)
      REG_CTRL: register_data = '0;
      REG_STATUS: register_data = {28'd0, code_ready & (armed_q | running_q), drain_count != '0, running_q, armed_q};
      default: register_data = config_word[register_index];
    endcase
  end

  // table access requests
  assign sine_refuse = bist_busy | (req_write ? (armed_q | running_q) : (running_q | (armed_q & epoch_pulse)));
  assign waypoint_refuse = bist_busy | (req_write & (armed_q | running_q));
  assign sine_accept = req_valid & sine_region & ~sine_refuse;
  assign waypoint_accept = req_valid & waypoint_region & ~waypoint_refuse;

  assign waypoint_go = waypoint_pending & ~sequencer_reads;
  assign waypoint_timeout = waypoint_pending & sequencer_reads & (waypoint_wait == ACCESS_WAIT_LAST);
  assign waypoint_pending_next = waypoint_accept | (waypoint_pending & ~waypoint_go & ~waypoint_timeout);
  assign read_launched = (sine_go | waypoint_go) & ~access_write;
  assign access_busy_next = sine_accept | waypoint_pending_next | read_launched | read_wait[0];

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      sine_go <= 1'b0;
      waypoint_pending <= 1'b0;
      waypoint_wait <= '0;
      access_write <= 1'b0;
      access_index <= '0;
      access_high <= 1'b0;
      access_wdata <= '0;
      access_strb <= '0;
      read_wait <= '0;
      read_from_sine <= 1'b0;
    end else begin
      sine_go <= sine_accept;
      waypoint_pending <= waypoint_pending_next;
      waypoint_wait <= waypoint_accept ? 4'd0 : waypoint_wait + 4'd1;
      if (sine_accept || waypoint_accept) begin
        access_write <= req_write;
        access_index <= sine_accept ? req_addr[9:2] : req_addr[10:3];
        access_high <= req_addr[2];
        access_wdata <= req_wdata;
        access_strb <= req_strb;
        read_from_sine <= sine_accept;
      end
      read_wait <= {read_wait[0], read_launched};
    end
  end

  // responses
  always_comb begin
    response_valid = 1'b0;
    response_error = 1'b0;
    response_data = '0;
    if (req_valid && (register_region || unmapped)) begin
      response_valid = 1'b1;
      if (unmapped) begin
        response_error = 1'b1;
      end else if (req_write) begin
        response_error = (register_index == REG_STATUS) | (register_index == REG_CTRL & arm_request & ~arm_accept) | (register_index >= REG_MODE & (armed_q | running_q));
      end else begin
        response_data = register_data;
      end
    end else if (req_valid && ((sine_region && sine_refuse) || (waypoint_region && waypoint_refuse))) begin
      response_valid = 1'b1;
      response_error = 1'b1;
    end else if ((sine_go || waypoint_go) && access_write) begin
      response_valid = 1'b1;
    end else if (waypoint_timeout) begin
      response_valid = 1'b1;
      response_error = 1'b1;
    end else if (read_wait[1]) begin
      response_valid = 1'b1;
      if (read_from_sine) begin
        response_data = sine_word;
      end else if (access_high) begin
        response_data = waypoint_word[63:32];
      end else begin
        response_data = waypoint_word[31:0];
      end
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      rsp_valid <= 1'b0;
      rsp_error <= 1'b0;
      rsp_rdata <= '0;
    end else begin
      rsp_valid <= response_valid;
      rsp_error <= response_error;
      rsp_rdata <= response_data;
    end
  end

  // code memory lock
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      code_lock_valid <= 1'b0;
      code_lock_select <= '0;
    end else begin
      code_lock_valid <= (armed_next | running_next) & (config_word[REG_MODE][1:0] == 2'd2);
      code_lock_select <= config_word[REG_MODE][5:4];
    end
  end

  // clock gate for the channel
  assign busy_next = armed_next | running_next | (drain_next != '0) | access_busy_next | bist_mode | (bist_hold != '0);

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      clock_enable <= 1'b0;
    end else begin
      clock_enable <= busy_next;
    end
  end

  jwg_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable & mem_allow),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // west column: NCO, sine table, chip generator, pulse gate, modulator
  jwg_nco u_nco (
    .clk          (gated_clk),
    .rst_n        (core_rst_n),
    .start        (start),
    .step         (running_q),
    .chirp_enable (config_word[REG_MODE][8]),
    .freq_start   (config_word[REG_FREQ_START]),
    .phase_start  (config_word[REG_PHASE_START]),
    .chirp_rate   (config_word[REG_CHIRP_RATE]),
    .freq_stop    (config_word[REG_FREQ_STOP]),
    .phase        (phase)
  );

  jwg_sincos u_sincos (
    .clk           (gated_clk),
    .rst_n         (core_rst_n),
    .read          (running_q),
    .phase         (phase[31:22]),
    .table_read    (sine_table_read),
    .table_address (sine_table_address),
    .table_word    (sine_word),
    .tone_i        (tone_i),
    .tone_q        (tone_q)
  );

  jwg_sram_sine u_sine_ram (
    .clk              (clk),
    .macro_clk        (gated_clk),
    .rst_n            (core_rst_n),
    .mem_allow        (mem_allow),
    .test_mode        (test_mode),
    .enable           (clock_enable),
    .read_enable      (sine_table_read | (sine_go & ~access_write)),
    .write_enable     (sine_go & access_write),
    .address          (sine_go ? access_index : sine_table_address),
    .write_data       (access_wdata),
    .bit_mask         ({{8{access_strb[3]}}, {8{access_strb[2]}}, {8{access_strb[1]}}, {8{access_strb[0]}}}),
    .read_data        (sine_word),
    .bist_mode        (bist_mode),
    .bist_cmd_valid   (bist_cmd_valid),
    .bist_cmd_write   (bist_cmd_write),
    .bist_cmd_port    (bist_cmd_port),
    .bist_cmd_addr    (bist_cmd_addr),
    .bist_cmd_data    (bist_cmd_data),
    .bist_cmd_checker (bist_cmd_checker),
    .bist_clear       (bist_clear),
    .fail             (sine_fail)
  );

  jwg_chip_gen #(
    .SOURCE_INDEX (SOURCE_INDEX)
  ) u_chip_gen (
    .clk                (gated_clk),
    .rst_n              (core_rst_n),
    .restart            (arm_event),
    .start              (start),
    .step               (running_q),
    .active_next        (armed_next | running_next),
    .mode               (config_word[REG_MODE][1:0]),
    .code_select        (config_word[REG_MODE][5:4]),
    .chip_rate          (config_word[REG_CHIP_RATE]),
    .chip_phase         (config_word[REG_CHIP_PHASE]),
    .code_start         (config_word[REG_CODE_START][11:0]),
    .gold_g1            (config_word[REG_GOLD_INIT][9:0]),
    .gold_g2            (config_word[REG_GOLD_INIT][25:16]),
    .lfsr_seed          (config_word[REG_LFSR_SEED]),
    .chip               (chip),
    .code_ready         (code_ready),
    .code_request_valid (code_request_valid),
    .code_request_addr  (code_request_addr),
    .code_fill_valid    (code_fill_valid),
    .code_fill_source   (code_fill_source),
    .code_fill_addr     (code_fill_addr),
    .code_fill_data     (code_fill_data)
  );

  jwg_pulse_gate u_pulse_gate (
    .clk         (gated_clk),
    .rst_n       (core_rst_n),
    .start       (start),
    .step        (running_q),
    .period      (config_word[REG_PULSE_PERIOD]),
    .width       (config_word[REG_PULSE_WIDTH]),
    .start_count (config_word[REG_PULSE_START]),
    .gate        (gate)
  );

  jwg_modulator u_modulator (
    .clk                (gated_clk),
    .rst_n              (core_rst_n),
    .sample_valid       (running_q),
    .noise_select       (config_word[REG_MODE][2]),
    .chip               (chip),
    .gate               (gate),
    .tone_i             (tone_i),
    .tone_q             (tone_q),
    .noise_sample_a     (noise_sample_a),
    .noise_sample_b     (noise_sample_b),
    .noise_sample_valid (noise_sample_valid),
    .early_valid        (early_valid),
    .x_valid            (x_valid),
    .x_i                (x_i),
    .x_q                (x_q)
  );

  // waypoint sequencer and table
  jwg_waypoint u_waypoint (
    .clk             (gated_clk),
    .rst_n           (core_rst_n),
    .restart         (arm_event),
    .active          (armed_q | running_q),
    .start_index     (config_word[REG_WAYPOINT_START][7:0]),
    .sample_valid    (early_valid),
    .delay           (waypoint_delay),
    .gain            (waypoint_gain),
    .access_go       (waypoint_go),
    .access_write    (access_write),
    .access_index    (access_index),
    .access_high     (access_high),
    .access_wdata    (access_wdata),
    .access_strb     (access_strb),
    .sequencer_reads (sequencer_reads),
    .mem_read        (waypoint_read),
    .mem_write       (waypoint_write),
    .mem_address     (waypoint_address),
    .mem_write_data  (waypoint_write_data),
    .mem_bit_mask    (waypoint_bit_mask),
    .mem_read_data   (waypoint_word)
  );

  jwg_sram_waypoint u_waypoint_ram (
    .clk              (clk),
    .macro_clk        (gated_clk),
    .rst_n            (core_rst_n),
    .mem_allow        (mem_allow),
    .test_mode        (test_mode),
    .enable           (clock_enable),
    .read_enable      (waypoint_read),
    .write_enable     (waypoint_write),
    .address          (waypoint_address),
    .write_data       (waypoint_write_data),
    .bit_mask         (waypoint_bit_mask),
    .read_data        (waypoint_word),
    .bist_mode        (bist_mode),
    .bist_cmd_valid   (bist_cmd_valid),
    .bist_cmd_write   (bist_cmd_write),
    .bist_cmd_port    (bist_cmd_port),
    .bist_cmd_addr    (bist_cmd_addr),
    .bist_cmd_data    (bist_cmd_data),
    .bist_cmd_checker (bist_cmd_checker),
    .bist_clear       (bist_clear),
    .fail             (waypoint_fail)
  );

  // middle column: delay line
  jwg_delay_line u_delay_line (
    .clk           (gated_clk),
    .rst_n         (core_rst_n),
    .delay         (waypoint_delay),
    .x_valid       (x_valid),
    .x_i           (x_i),
    .x_q           (x_q),
    .write_enable  (delay_write),
    .write_address (delay_write_address),
    .write_data    (delay_write_data),
    .read_enable   (delay_read),
    .read_address  (delay_read_address),
    .read_data     (delay_word),
    .out_valid     (line_valid),
    .out_i         (line_i),
    .out_q         (line_q)
  );

  jwg_sram_delay u_delay_ram (
    .clk              (clk),
    .macro_clk        (gated_clk),
    .rst_n            (core_rst_n),
    .mem_allow        (mem_allow),
    .test_mode        (test_mode),
    .enable           (clock_enable),
    .write_enable     (delay_write),
    .write_address    (delay_write_address),
    .write_data       (delay_write_data),
    .read_enable      (delay_read),
    .read_address     (delay_read_address),
    .read_data        (delay_word),
    .bist_mode        (bist_mode),
    .bist_cmd_valid   (bist_cmd_valid),
    .bist_cmd_write   (bist_cmd_write),
    .bist_cmd_port    (bist_cmd_port),
    .bist_cmd_addr    (bist_cmd_addr),
    .bist_cmd_data    (bist_cmd_data),
    .bist_cmd_checker (bist_cmd_checker),
    .bist_clear       (bist_clear),
    .fail             (delay_fail)
  );

  // south-east: gain and output register
  always_ff @(posedge gated_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      for (int stage = 0; stage < GAIN_LATENCY; stage++) begin
        gain_pipe[stage] <= '0;
      end
    end else begin
      gain_pipe[0] <= waypoint_gain;
      for (int stage = 1; stage < GAIN_LATENCY; stage++) begin
        gain_pipe[stage] <= gain_pipe[stage-1];
      end
    end
  end

  jwg_gain u_gain (
    .clk       (gated_clk),
    .rst_n     (core_rst_n),
    .in_valid  (line_valid),
    .in_i      (line_i),
    .in_q      (line_q),
    .gain      (gain_pipe[GAIN_LATENCY-1]),
    .out_valid (product_valid),
    .out_i     (product_i),
    .out_q     (product_q)
  );

  always_ff @(posedge gated_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      source_valid <= 1'b0;
      source_i <= '0;
      source_q <= '0;
    end else begin
      source_valid <= product_valid;
      source_i <= product_valid ? product_i : '0;
      source_q <= product_valid ? product_q : '0;
    end
  end

endmodule
