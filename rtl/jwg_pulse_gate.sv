module jwg_pulse_gate (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        step,
  input  logic [31:0] period,
  input  logic [31:0] width,
  input  logic [31:0] start_count,
  output logic        gate
);

  logic [31:0] count;
  logic [31:0] period_last;
  logic        period_zero;
  logic        wrap;

  // count + 1 >= period becomes count >= period - 1 against a register loaded from the static
  // configuration, which keeps the add out of the compare path
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      period_last <= '0;
      period_zero <= 1'b1;
    end else begin
      period_last <= period - 32'd1;
      period_zero <= (period == '0);
    end
  end

  assign wrap = period_zero | (count >= period_last);

  // period counter
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else if (start) begin
      count <= start_count;
    end else if (step) begin
      count <= wrap ? '0 : count + 32'd1;
    end
  end

  // gate for the sample in force
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate <= 1'b0;
    end else begin
      gate <= (count < width);
    end
  end

endmodule
