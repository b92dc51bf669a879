module jwg_noise_fir (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        sum_valid,
  input  logic [15:0] sample,
  input  logic [11:0] coefficient [4],
  output logic [15:0] filtered
);

  // carry-save adder
  function automatic logic [61:0] compress(input logic [30:0] a, input logic [30:0] b, input logic [30:0] c);
    logic [30:0] sum;
    logic [30:0] carry;
    sum = a ^ b ^ c;
    carry = {((a[29:0] & b[29:0]) | (a[29:0] & c[29:0]) | (b[29:0] & c[29:0])), 1'b0};
    return {carry, sum};
  endfunction

  // history
  logic signed [15:0] history [7];
  logic signed [15:0] current;

  assign current = signed'(sample);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int tap = 0; tap < 7; tap++) begin
        history[tap] <= '0;
      end
    end else if (start) begin
      for (int tap = 0; tap < 7; tap++) begin
        history[tap] <= '0;
      end
    end else begin
      history[0] <= current;
      for (int tap = 1; tap < 7; tap++) begin
        history[tap] <= history[tap - 1];
      end
    end
  end

  // pre-adders
  logic signed [16:0] presum [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 4; k++) begin
        presum[k] <= '0;
      end
    end else begin
      presum[0] <= 17'(current) + 17'(history[6]);
      presum[1] <= 17'(history[0]) + 17'(history[5]);
      presum[2] <= 17'(history[1]) + 17'(history[4]);
      presum[3] <= 17'(history[2]) + 17'(history[3]);
    end
  end

  // multiply, first half
  // the coefficient is split into a signed upper and an unsigned lower
  // six-bit part so that each stage holds a 17x7 product only
  logic signed [23:0] product_low [4];
  logic signed [22:0] product_high [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 4; k++) begin
        product_low[k] <= '0;
        product_high[k] <= '0;
      end
    end else begin
      for (int k = 0; k < 4; k++) begin
        product_low[k] <= 24'(presum[k]) * 24'(signed'({1'b0, coefficient[k][5:0]}));
        product_high[k] <= 23'(presum[k]) * 23'(signed'(coefficient[k][11:6]));
      end
    end
  end

  // multiply, second half
  logic signed [28:0] product [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 4; k++) begin
        product[k] <= '0;
      end
    end else begin
      for (int k = 0; k < 4; k++) begin
        product[k] <= (29'(product_high[k]) <<< 6) + 29'(product_low[k]);
      end
    end
  end

  // tap sum and rounding
  logic [61:0] level1;
  logic [61:0] level2;
  logic [61:0] level3;
  logic signed [19:0] shifted;

  always_comb begin
    level1 = compress(31'(product[0]), 31'(product[1]), 31'(product[2]));
    level2 = compress(level1[30:0], level1[61:31], 31'(product[3]));
    level3 = compress(level2[30:0], level2[61:31], 31'd1024);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shifted <= '0;
    end else begin
      shifted <= 20'((level3[30:0] + level3[61:31]) >> 11);
    end
  end

  // saturation
  logic overflow;

  assign overflow = (shifted[19:15] != {5{shifted[15]}});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filtered <= '0;
    end else if (!sum_valid) begin
      filtered <= '0;
    end else if (overflow) begin
      filtered <= shifted[19] ? 16'h8000 : 16'h7FFF;
    end else begin
      filtered <= shifted[15:0];
    end
  end

endmodule
