module jwg_noise_generator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [31:0] seed,
  output logic [15:0] sample
);

  logic [31:0] state;
  logic [31:0] advanced;

  // sixteen lfsr steps per cycle
  always_comb begin
    advanced = state;
    for (int step = 0; step < 16; step++) begin
      advanced = {advanced[30:0], advanced[31] ^ advanced[21] ^ advanced[1] ^ advanced[0]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= '0;
    end else if (start) begin
      state <= seed;
    end else begin
      state <= advanced;
    end
  end

  assign sample = state[15:0];

endmodule
