module jwg_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic mem_allow,
  output logic core_rst_n
);

  // plain flops keep both reset edges synchronous to clk, so no macro or
  // clock gate control changes inside a setup window
  logic s1;
  logic s2;
  logic s3;

  always_ff @(posedge clk) begin
    s1 <= rst_n;
    s2 <= s1;
    s3 <= s2;
  end

  assign mem_allow = s2 & ~test_mode;
  assign core_rst_n = test_mode ? rst_n : s3;

endmodule
