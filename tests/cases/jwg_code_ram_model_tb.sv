`timescale 1ns/1ps

module jwg_code_ram_model_tb;

  logic        clk = 1'b0;
  logic        men;
  logic        wen;
  logic        ren;
  logic [8:0]  addr;
  logic [31:0] din;
  logic [31:0] bm;
  logic        bist_en;
  logic        bist_men;
  logic        bist_wen;
  logic        bist_ren;
  logic [8:0]  bist_addr;
  logic [31:0] bist_din;
  logic [31:0] bist_bm;
  logic [31:0] model_dout;
  logic [31:0] kit_dout;

  RM_IHPSG13_1P_512x32_c2_bm_bist u_model (
    .A_CLK(clk), .A_MEN(men), .A_WEN(wen), .A_REN(ren), .A_ADDR(addr), .A_DIN(din), .A_DLY(1'b1),
    .A_DOUT(model_dout), .A_BM(bm), .A_BIST_CLK(clk), .A_BIST_EN(bist_en), .A_BIST_MEN(bist_men),
    .A_BIST_WEN(bist_wen), .A_BIST_REN(bist_ren), .A_BIST_ADDR(bist_addr), .A_BIST_DIN(bist_din),
    .A_BIST_BM(bist_bm)
  );

  SRAM_1P_behavioral_bm_bist #(
    .P_DATA_WIDTH(32),
    .P_ADDR_WIDTH(9)
  ) u_kit (
    .A_CLK(clk), .A_MEN(men), .A_WEN(wen), .A_REN(ren), .A_ADDR(addr), .A_DIN(din), .A_DLY(1'b1),
    .A_DOUT(kit_dout), .A_BM(bm), .A_BIST_CLK(clk), .A_BIST_EN(bist_en), .A_BIST_MEN(bist_men),
    .A_BIST_WEN(bist_wen), .A_BIST_REN(bist_ren), .A_BIST_ADDR(bist_addr), .A_BIST_DIN(bist_din),
    .A_BIST_BM(bist_bm)
  );

  always #4 clk = ~clk;

  int mismatches = 0;
  int compared = 0;

  initial begin
    static int seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    // +bridge switches the model's fault on, which this comparison must then report
    jwg_fault_pkg::code_bridge_word = 3;
    jwg_fault_pkg::code_bridge = $test$plusargs("bridge");

    // every word in use written once through each port set
    {men, wen, ren, bm, bist_en, bist_men, bist_wen, bist_ren, bist_bm} = '0;
    for (int n = 0; n < 32; n++) begin
      @(negedge clk);
      bist_en = n[4];
      {men, wen, ren, addr, din, bm} = {3'b110, 9'(n % 16), $urandom(), 32'hFFFF_FFFF};
      {bist_men, bist_wen, bist_ren, bist_addr, bist_din, bist_bm} = {3'b110, 9'(n % 16), $urandom(), 32'hFFFF_FFFF};
    end

    // random traffic on 16 words, so that reads find written data, with port set changes now and then
    for (int n = 0; n < 20000; n++) begin
      @(negedge clk);
      if ($urandom_range(0, 15) == 0) bist_en = ~bist_en;
      men = $urandom_range(0, 3) != 0;
      wen = $urandom_range(0, 2) == 0;
      ren = $urandom_range(0, 3) != 0;
      addr = 9'($urandom_range(0, 15));
      din = $urandom();
      bm = $urandom_range(0, 3) == 0 ? 32'hFFFF_FFFF : $urandom();
      bist_men = $urandom_range(0, 3) != 0;
      bist_wen = $urandom_range(0, 2) == 0;
      bist_ren = $urandom_range(0, 3) != 0;
      bist_addr = 9'($urandom_range(0, 15));
      bist_din = $urandom();
      bist_bm = $urandom_range(0, 3) == 0 ? 32'hFFFF_FFFF : $urandom();
    end
    @(negedge clk);
    $display("MODEL %0d cycles compared, %0d differ", compared, mismatches);
    if (mismatches == 0 && compared > 10000) $display("MODEL PASS");
    else $error("code memory model differs from the kit's");
    $finish;
  end

  always @(negedge clk) begin
    if (model_dout !== kit_dout) begin
      mismatches++;
      if (mismatches <= 5) $display("MODEL at %0t: model %08h, kit %08h", $time, model_dout, kit_dout);
    end
    compared++;
  end

endmodule
