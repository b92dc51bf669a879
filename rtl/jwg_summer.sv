module jwg_summer #(
  parameter int NUM_SOURCES = 3
) (
  input  logic        clk,
  input  logic        core_rst_n,

  input  logic        sat_accepted,
  input  logic        sat_tvalid,
  input  logic [31:0] sat_tdata,

  input  logic [NUM_SOURCES-1:0] source_valid,
  input  logic [15:0]            source_i [NUM_SOURCES],
  input  logic [15:0]            source_q [NUM_SOURCES],

  input  logic        epoch_pulse,
  input  logic [11:0] scale_pending,

  output logic        sat_gap_set,
  output logic        dac_tvalid,
  output logic [31:0] dac_tdata
);

  // carry-save adders
  function automatic logic [47:0] compress24(input logic [23:0] a, input logic [23:0] b, input logic [23:0] c);
    logic [23:0] sum;
    logic [23:0] carry;
    sum = a ^ b ^ c;
    carry = {((a[22:0] & b[22:0]) | (a[22:0] & c[22:0]) | (b[22:0] & c[22:0])), 1'b0};
    return {carry, sum};
  endfunction

  function automatic logic [71:0] compress36(input logic [35:0] a, input logic [35:0] b, input logic [35:0] c);
    logic [35:0] sum;
    logic [35:0] carry;
    sum = a ^ b ^ c;
    carry = {((a[34:0] & b[34:0]) | (a[34:0] & c[34:0]) | (b[34:0] & c[34:0])), 1'b0};
    return {carry, sum};
  endfunction

  // transit register
  logic        valid2;
  logic [15:0] sat_i2;
  logic [15:0] sat_q2;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      valid2 <= 1'b0;
      sat_i2 <= '0;
      sat_q2 <= '0;
      sat_gap_set <= 1'b0;
    end else begin
      valid2 <= sat_accepted;
      sat_i2 <= sat_tvalid ? sat_tdata[15:0] : 16'd0;
      sat_q2 <= sat_tvalid ? sat_tdata[31:16] : 16'd0;
      sat_gap_set <= sat_accepted & ~sat_tvalid;
    end
  end

  // sum in the 24-bit frame
  // the five low bits of x * 32 are zero, so only the upper 19 bits are added
  logic [23:0] operand_i [NUM_SOURCES + 1];
  logic [23:0] operand_q [NUM_SOURCES + 1];
  logic [47:0] partial_i;
  logic [47:0] partial_q;

  always_comb begin
    operand_i[0] = 24'(signed'(sat_i2));
    operand_q[0] = 24'(signed'(sat_q2));
    for (int k = 0; k < NUM_SOURCES; k++) begin
      operand_i[k + 1] = source_valid[k] ? 24'(signed'(source_i[k])) : 24'd0;
      operand_q[k + 1] = source_valid[k] ? 24'(signed'(source_q[k])) : 24'd0;
    end
    partial_i = {24'd0, operand_i[0]};
    partial_q = {24'd0, operand_q[0]};
    for (int k = 1; k <= NUM_SOURCES; k++) begin
      partial_i = compress24(partial_i[23:0], partial_i[47:24], operand_i[k]);
      partial_q = compress24(partial_q[23:0], partial_q[47:24], operand_q[k]);
    end
  end

  logic        valid3;
  logic [23:0] sum_i3;
  logic [23:0] sum_q3;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      valid3 <= 1'b0;
      sum_i3 <= '0;
      sum_q3 <= '0;
    end else begin
      valid3 <= valid2;
      sum_i3 <= {partial_i[18:0] + partial_i[42:24], 5'd0};
      sum_q3 <= {partial_q[18:0] + partial_q[42:24], 5'd0};
    end
  end

  // scale alignment
  // the active scale loads at the edge that ends cycle p + 14, just as the
  // sample from pin cycle e + 14 reaches the multiplier
  logic [11:0] scale_staged;
  logic [11:0] scale_active;
  logic [3:0]  scale_countdown;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      scale_staged <= 12'h100;
      scale_active <= 12'h100;
      scale_countdown <= '0;
    end else begin
      if (epoch_pulse) begin
        scale_staged <= scale_pending;
        scale_countdown <= 4'd14;
      end else if (scale_countdown != 4'd0) begin
        scale_countdown <= scale_countdown - 4'd1;
      end
      if (scale_countdown == 4'd1) begin
        scale_active <= scale_staged;
      end
    end
  end

  // scale partial products
  // twelve rows and the rounding constant are reduced to carry-save form
  // in five levels of 3:2 compressors
  logic [71:0] reduced_i;
  logic [71:0] reduced_q;

  function automatic logic [71:0] reduce(input logic [23:0] value, input logic [11:0] scale);
    logic [35:0] row [13];
    logic [35:0] level1 [9];
    logic [35:0] level2 [6];
    logic [35:0] level3 [4];
    logic [35:0] level4 [3];
    logic [71:0] pair;
    for (int bit_index = 0; bit_index < 12; bit_index++) begin
      row[bit_index] = scale[bit_index] ? (36'(signed'(value)) << bit_index) : 36'd0;
    end
    row[12] = 36'd4096;
    for (int group = 0; group < 4; group++) begin
      pair = compress36(row[3 * group], row[3 * group + 1], row[3 * group + 2]);
      level1[2 * group] = pair[35:0];
      level1[2 * group + 1] = pair[71:36];
    end
    level1[8] = row[12];
    for (int group = 0; group < 3; group++) begin
      pair = compress36(level1[3 * group], level1[3 * group + 1], level1[3 * group + 2]);
      level2[2 * group] = pair[35:0];
      level2[2 * group + 1] = pair[71:36];
    end
    for (int group = 0; group < 2; group++) begin
      pair = compress36(level2[3 * group], level2[3 * group + 1], level2[3 * group + 2]);
      level3[2 * group] = pair[35:0];
      level3[2 * group + 1] = pair[71:36];
    end
    pair = compress36(level3[0], level3[1], level3[2]);
    level4[0] = pair[35:0];
    level4[1] = pair[71:36];
    level4[2] = level3[3];
    return compress36(level4[0], level4[1], level4[2]);
  endfunction

  assign reduced_i = reduce(sum_i3, scale_active);
  assign reduced_q = reduce(sum_q3, scale_active);

  logic        valid4;
  logic [71:0] carry_save_i4;
  logic [71:0] carry_save_q4;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      valid4 <= 1'b0;
      carry_save_i4 <= '0;
      carry_save_q4 <= '0;
    end else begin
      valid4 <= valid3;
      carry_save_i4 <= reduced_i;
      carry_save_q4 <= reduced_q;
    end
  end

  // final add and rounding shift
  logic        valid5;
  logic [22:0] rounded_i5;
  logic [22:0] rounded_q5;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      valid5 <= 1'b0;
      rounded_i5 <= '0;
      rounded_q5 <= '0;
    end else begin
      valid5 <= valid4;
      rounded_i5 <= 23'((carry_save_i4[35:0] + carry_save_i4[71:36]) >> 13);
      rounded_q5 <= 23'((carry_save_q4[35:0] + carry_save_q4[71:36]) >> 13);
    end
  end

  // saturation and output register
  logic [15:0] saturated_i;
  logic [15:0] saturated_q;

  always_comb begin
    saturated_i = rounded_i5[15:0];
    saturated_q = rounded_q5[15:0];
    if (rounded_i5[22:15] != {8{rounded_i5[15]}}) begin
      saturated_i = rounded_i5[22] ? 16'h8000 : 16'h7FFF;
    end
    if (rounded_q5[22:15] != {8{rounded_q5[15]}}) begin
      saturated_q = rounded_q5[22] ? 16'h8000 : 16'h7FFF;
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      dac_tvalid <= 1'b0;
      dac_tdata <= '0;
    end else begin
      dac_tvalid <= valid5;
      dac_tdata <= valid5 ? {saturated_q, saturated_i} : 32'd0;
    end
  end

endmodule
