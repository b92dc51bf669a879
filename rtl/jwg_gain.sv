module jwg_gain (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [15:0] in_i,
  input  logic [15:0] in_q,
  input  logic [15:0] gain,
  output logic        out_valid,
  output logic [15:0] out_i,
  output logic [15:0] out_q
);

  localparam logic signed [32:0] HALF = 33'sd32768;

  logic signed [15:0] data_i;
  logic signed [15:0] data_q;
  logic signed [8:0]  gain_low;
  logic signed [8:0]  gain_high;
  logic signed [24:0] low_i;
  logic signed [24:0] high_i;
  logic signed [24:0] low_q;
  logic signed [24:0] high_q;
  logic               valid_1;
  logic signed [32:0] sum_i;
  logic signed [32:0] sum_q;

  assign data_i = in_i;
  assign data_q = in_q;
  assign gain_low = {1'b0, gain[7:0]};
  assign gain_high = {1'b0, gain[15:8]};

  // stage 1, two byte-wide partial products per component
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
      low_i <= '0;
      high_i <= '0;
      low_q <= '0;
      high_q <= '0;
    end else begin
      valid_1 <= in_valid;
      low_i <= data_i * gain_low;
      high_i <= data_i * gain_high;
      low_q <= data_q * gain_low;
      high_q <= data_q * gain_high;
    end
  end

  // stage 2, sum and round half up
  assign sum_i = (33'(high_i) <<< 8) + 33'(low_i) + HALF;
  assign sum_q = (33'(high_q) <<< 8) + 33'(low_q) + HALF;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_i <= '0;
      out_q <= '0;
    end else begin
      out_valid <= valid_1;
      out_i <= sum_i[31:16];
      out_q <= sum_q[31:16];
    end
  end

endmodule
