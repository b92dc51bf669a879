module jwg_sram_waypoint (
  input  logic        clk,
  input  logic        macro_clk,
  input  logic        rst_n,
  input  logic        mem_allow,
  input  logic        test_mode,
  input  logic        enable,
  input  logic        read_enable,
  input  logic        write_enable,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  input  logic [63:0] bit_mask,
  output logic [63:0] read_data,
  input  logic        bist_mode,
  input  logic        bist_cmd_valid,
  input  logic        bist_cmd_write,
  input  logic        bist_cmd_port,
  input  logic [8:0]  bist_cmd_addr,
  input  logic        bist_cmd_data,
  input  logic        bist_cmd_checker,
  input  logic        bist_clear,
  output logic        fail
);

  logic        functional_allow;
  logic        bist_en;
  logic        bist_men;
  logic        bist_wen;
  logic        bist_ren;
  logic [7:0]  bist_addr;
  logic [63:0] bist_din;
  logic [63:0] bist_bm;
  logic        macro_men;
  logic        macro_bist_men;
  logic [63:0] macro_dout;

  jwg_bist_collar #(
    .ADDR_WIDTH (8),
    .DATA_WIDTH (64),
    .DEPTH      (256),
    .PORT       (1'b0)
  ) u_collar (
    .clk              (clk),
    .rst_n            (rst_n),
    .bist_mode        (bist_mode),
    .bist_cmd_valid   (bist_cmd_valid),
    .bist_cmd_write   (bist_cmd_write),
    .bist_cmd_port    (bist_cmd_port),
    .bist_cmd_addr    (bist_cmd_addr),
    .bist_cmd_data    (bist_cmd_data),
    .bist_cmd_checker (bist_cmd_checker),
    .bist_clear       (bist_clear),
    .fail             (fail),
    .functional_allow (functional_allow),
    .macro_bist_en    (bist_en),
    .macro_bist_men   (bist_men),
    .macro_bist_wen   (bist_wen),
    .macro_bist_ren   (bist_ren),
    .macro_bist_addr  (bist_addr),
    .macro_bist_din   (bist_din),
    .macro_bist_bm    (bist_bm),
    .captured_dout    (read_data)
  );

  // enables are dropped while the core reset synchronizer is low and in test mode
  assign macro_men = enable & mem_allow & ~test_mode & functional_allow;
  assign macro_bist_men = bist_men & mem_allow & ~test_mode;

  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
    .A_CLK       (macro_clk),
    .A_MEN       (macro_men),
    .A_WEN       (write_enable),
    .A_REN       (read_enable),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        (bit_mask),
    .A_BIST_CLK  (macro_clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (macro_bist_men),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_din),
    .A_BIST_BM   (bist_bm)
  );

  // capture register beside the macro pins
  always_ff @(posedge macro_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else begin
      read_data <= macro_dout;
    end
  end

  // The flag starts set in simulation and is cleared by the first core reset, so the checks
  // ignore the random state before it. Only the assertions read it. The guard also skips the
  // first cycle after the flag clears, because $past still reaches back before the reset there.
  logic before_reset;

  initial before_reset = 1'b1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      before_reset <= 1'b0;
    end else begin
      before_reset <= before_reset;
    end
  end

  enable_guard: assert property (
    @(posedge clk) disable iff (!rst_n || before_reset)
    $past(before_reset) || (bist_en == $past(bist_en)) || (!macro_men && !macro_bist_men && !$past(macro_men) && !$past(macro_bist_men))
  );

endmodule
