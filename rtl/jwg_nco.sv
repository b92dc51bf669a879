module jwg_nco (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        step,
  input  logic        chirp_enable,
  input  logic [31:0] freq_start,
  input  logic [31:0] phase_start,
  input  logic [31:0] chirp_rate,
  input  logic [31:0] freq_stop,
  output logic [31:0] phase
);

  logic        [31:0] freq;
  logic signed [32:0] stop_limit;
  logic               rate_positive;
  logic               rate_negative;
  logic signed [32:0] freq_wide;
  logic               passed;

  // freq + rate > stop is tested as freq > stop - rate, so the compare runs beside the add
  // instead of after it. The limit is loaded from the configuration, which is static while
  // the source is armed or running.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stop_limit <= '0;
      rate_positive <= 1'b0;
      rate_negative <= 1'b0;
    end else begin
      stop_limit <= {freq_stop[31], freq_stop} - {chirp_rate[31], chirp_rate};
      rate_positive <= ~chirp_rate[31] & (chirp_rate != '0);
      rate_negative <= chirp_rate[31];
    end
  end

  assign freq_wide = {freq[31], freq};
  assign passed = (rate_positive & (freq_wide > stop_limit)) | (rate_negative & (freq_wide < stop_limit));

  // accumulators
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      freq <= '0;
      phase <= '0;
    end else if (start) begin
      freq <= freq_start;
      phase <= phase_start;
    end else if (step) begin
      phase <= phase + freq;
      if (chirp_enable) begin
        freq <= passed ? freq_start : freq + chirp_rate;
      end
    end
  end

endmodule
