module jwg_noise (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        mem_allow,
  input  logic        scan_en,
  input  logic        epoch_pulse,
  input  logic        bist_running,

  input  logic        req_valid,
  input  logic        req_write,
  input  logic [11:0] req_addr,
  input  logic [31:0] req_wdata,
  input  logic [3:0]  req_strb,
  output logic        rsp_valid,
  output logic        rsp_error,
  output logic [31:0] rsp_rdata,

  output logic        noise_armed,
  output logic        noise_running,
  output logic [15:0] noise_sample_a,
  output logic [15:0] noise_sample_b,
  output logic        noise_sample_valid
);

  localparam logic [9:0] WORD_CTRL   = 10'd5;
  localparam logic [9:0] WORD_SEED_A = 10'd6;
  localparam logic [9:0] WORD_SEED_B = 10'd7;
  localparam logic [9:0] WORD_COEF_A01 = 10'd8;
  localparam logic [9:0] WORD_COEF_A23 = 10'd9;
  localparam logic [9:0] WORD_COEF_B01 = 10'd10;
  localparam logic [9:0] WORD_COEF_B23 = 10'd11;

  logic [31:0] seed_a;
  logic [31:0] seed_b;
  logic [11:0] coefficient_a [4];
  logic [11:0] coefficient_b [4];

  // request decode
  logic [9:0] word;
  logic       write;
  logic       configured;
  logic       locked;
  logic       stop_write;
  logic       arm_write;
  logic       arm_refused;

  assign word = req_addr[11:2];

  logic unused_bits;
  assign unused_bits = ^req_addr[1:0];
  assign write = req_valid & req_write;
  assign configured = (word >= WORD_SEED_A) & (word <= WORD_COEF_B23);
  assign locked = noise_armed | noise_running;
  assign stop_write = write & (word == WORD_CTRL) & req_strb[0] & req_wdata[1];
  assign arm_write = write & (word == WORD_CTRL) & req_strb[0] & req_wdata[0] & ~req_wdata[1];
  assign arm_refused = locked | bist_running;

  // response
  logic        error;
  logic [31:0] rdata;

  always_comb begin
    error = 1'b0;
    rdata = '0;
    case (word)
      WORD_CTRL: begin
        error = arm_write & arm_refused;
      end
      WORD_SEED_A: begin
        rdata = seed_a;
      end
      WORD_SEED_B: begin
        rdata = seed_b;
      end
      WORD_COEF_A01: begin
        rdata = {4'd0, coefficient_a[1], 4'd0, coefficient_a[0]};
      end
      WORD_COEF_A23: begin
        rdata = {4'd0, coefficient_a[3], 4'd0, coefficient_a[2]};
      end
      WORD_COEF_B01: begin
        rdata = {4'd0, coefficient_b[1], 4'd0, coefficient_b[0]};
      end
      WORD_COEF_B23: begin
        rdata = {4'd0, coefficient_b[3], 4'd0, coefficient_b[2]};
      end
      default: begin
        error = 1'b1;
      end
    endcase
    if (req_write & configured & locked) begin
      error = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      rsp_valid <= 1'b0;
      rsp_error <= 1'b0;
      rsp_rdata <= '0;
    end else begin
      rsp_valid <= req_valid;
      rsp_error <= req_valid & error;
      rsp_rdata <= req_valid ? rdata : 32'd0;
    end
  end

  // configuration
  logic config_write;

  assign config_write = write & configured & ~locked;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      seed_a <= '0;
      seed_b <= '0;
      for (int k = 0; k < 4; k++) begin
        coefficient_a[k] <= '0;
        coefficient_b[k] <= '0;
      end
    end else if (config_write) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (req_strb[lane] & (word == WORD_SEED_A)) begin
          seed_a[8 * lane +: 8] <= req_wdata[8 * lane +: 8];
        end
        if (req_strb[lane] & (word == WORD_SEED_B)) begin
          seed_b[8 * lane +: 8] <= req_wdata[8 * lane +: 8];
        end
      end
      for (int pair = 0; pair < 2; pair++) begin
        for (int half = 0; half < 2; half++) begin
          if (word == WORD_COEF_A01 + 10'(pair)) begin
            if (req_strb[2 * half]) begin
              coefficient_a[2 * pair + half][7:0] <= req_wdata[16 * half +: 8];
            end
            if (req_strb[2 * half + 1]) begin
              coefficient_a[2 * pair + half][11:8] <= req_wdata[16 * half + 8 +: 4];
            end
          end
          if (word == WORD_COEF_B01 + 10'(pair)) begin
            if (req_strb[2 * half]) begin
              coefficient_b[2 * pair + half][7:0] <= req_wdata[16 * half +: 8];
            end
            if (req_strb[2 * half + 1]) begin
              coefficient_b[2 * pair + half][11:8] <= req_wdata[16 * half + 8 +: 4];
            end
          end
        end
      end
    end
  end

  // unit state
  // a stop written in the cycle of the epoch pulse wins over the start
  logic stop_held;
  logic start;
  logic armed_next;
  logic running_next;
  logic clock_enable;
  logic [5:1] valid_pipe;

  assign start = noise_armed & epoch_pulse & ~stop_write;

  always_comb begin
    armed_next = noise_armed;
    running_next = noise_running;
    if (stop_write) begin
      armed_next = 1'b0;
    end else if (arm_write & ~arm_refused) begin
      armed_next = 1'b1;
    end
    if (start) begin
      armed_next = 1'b0;
      running_next = 1'b1;
    end
    if (noise_running & stop_held & epoch_pulse) begin
      running_next = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      noise_armed <= 1'b0;
      noise_running <= 1'b0;
      stop_held <= 1'b0;
      clock_enable <= 1'b0;
    end else begin
      noise_armed <= armed_next;
      noise_running <= running_next;
      if (!running_next) begin
        stop_held <= 1'b0;
      end else if (stop_write & noise_running) begin
        stop_held <= 1'b1;
      end
      clock_enable <= armed_next | running_next | noise_running | (|valid_pipe[4:1]);
    end
  end

  // clock gate
  logic gated_clk;

  jwg_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable & mem_allow),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // generators and filters
  logic [15:0] sample_a;
  logic [15:0] sample_b;

  always_ff @(posedge gated_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[4:1], noise_running};
    end
  end

  jwg_noise_generator u_generator_a (
    .clk    (gated_clk),
    .rst_n  (core_rst_n),
    .start  (start),
    .seed   (seed_a),
    .sample (sample_a)
  );

  jwg_noise_generator u_generator_b (
    .clk    (gated_clk),
    .rst_n  (core_rst_n),
    .start  (start),
    .seed   (seed_b),
    .sample (sample_b)
  );

  jwg_noise_fir u_fir_a (
    .clk         (gated_clk),
    .rst_n       (core_rst_n),
    .start       (start),
    .sum_valid   (valid_pipe[4]),
    .sample      (sample_a),
    .coefficient (coefficient_a),
    .filtered    (noise_sample_a)
  );

  jwg_noise_fir u_fir_b (
    .clk         (gated_clk),
    .rst_n       (core_rst_n),
    .start       (start),
    .sum_valid   (valid_pipe[4]),
    .sample      (sample_b),
    .coefficient (coefficient_b),
    .filtered    (noise_sample_b)
  );

  assign noise_sample_valid = valid_pipe[5];

endmodule
