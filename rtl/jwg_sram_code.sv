module jwg_sram_code (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        mem_allow,
  input  logic        test_mode,

  input  logic        access_valid,
  input  logic        access_write,
  input  logic [8:0]  access_addr,
  input  logic [31:0] access_wdata,
  input  logic [31:0] access_mask,
  output logic [31:0] read_data,

  input  logic        bist_mode,
  input  logic        bist_cmd_valid,
  input  logic        bist_cmd_write,
  input  logic        bist_cmd_port,
  input  logic [8:0]  bist_cmd_addr,
  input  logic        bist_cmd_data,
  input  logic        bist_cmd_checker,
  input  logic        bist_clear,
  output logic        bist_fail
);

  // functional input registers
  logic        enable_q;
  logic        write_q;
  logic [8:0]  addr_q;
  logic [31:0] wdata_q;
  logic [31:0] mask_q;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      enable_q <= 1'b0;
      write_q <= 1'b0;
      addr_q <= '0;
      wdata_q <= '0;
      mask_q <= '0;
    end else begin
      enable_q <= access_valid;
      write_q <= access_valid & access_write;
      if (access_valid) begin
        addr_q <= access_addr;
        wdata_q <= access_wdata;
        mask_q <= access_mask;
      end
    end
  end

  // bist collar
  logic        functional_allow;
  logic        macro_bist_en;
  logic        macro_bist_men;
  logic        macro_bist_wen;
  logic        macro_bist_ren;
  logic [8:0]  macro_bist_addr;
  logic [31:0] macro_bist_din;
  logic [31:0] macro_bist_bm;

  jwg_bist_collar #(
    .ADDR_WIDTH (9),
    .DATA_WIDTH (32),
    .DEPTH      (512),
    .PORT       (1'b0)
  ) u_collar (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .bist_mode        (bist_mode),
    .bist_cmd_valid   (bist_cmd_valid),
    .bist_cmd_write   (bist_cmd_write),
    .bist_cmd_port    (bist_cmd_port),
    .bist_cmd_addr    (bist_cmd_addr),
    .bist_cmd_data    (bist_cmd_data),
    .bist_cmd_checker (bist_cmd_checker),
    .bist_clear       (bist_clear),
    .fail             (bist_fail),
    .functional_allow (functional_allow),
    .macro_bist_en    (macro_bist_en),
    .macro_bist_men   (macro_bist_men),
    .macro_bist_wen   (macro_bist_wen),
    .macro_bist_ren   (macro_bist_ren),
    .macro_bist_addr  (macro_bist_addr),
    .macro_bist_din   (macro_bist_din),
    .macro_bist_bm    (macro_bist_bm),
    .captured_dout    (read_data)
  );

  // memory enables
  // both enables drop with mem_allow one cycle ahead of the core reset and
  // stay low in test mode, so scan shifting never reaches the array
  logic macro_men;
  logic macro_bist_men_gated;
  logic allow;

  assign allow = mem_allow & ~test_mode;
  assign macro_men = enable_q & functional_allow & allow;
  assign macro_bist_men_gated = macro_bist_men & allow;

  // macro
  logic [31:0] macro_dout;

  RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (macro_men),
    .A_WEN       (write_q),
    .A_REN       (~write_q),
    .A_ADDR      (addr_q),
    .A_DIN       (wdata_q),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        (mask_q),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (macro_bist_en),
    .A_BIST_MEN  (macro_bist_men_gated),
    .A_BIST_WEN  (macro_bist_wen),
    .A_BIST_REN  (macro_bist_ren),
    .A_BIST_ADDR (macro_bist_addr),
    .A_BIST_DIN  (macro_bist_din),
    .A_BIST_BM   (macro_bist_bm)
  );

  // capture register beside the output pins
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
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

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      before_reset <= 1'b0;
    end else begin
      before_reset <= before_reset;
    end
  end

  // guard cycles around every change of BIST_EN
  property enables_low_around_bist_en;
    @(posedge clk) disable iff (!core_rst_n || before_reset)
      (!$past(before_reset) && (macro_bist_en != $past(macro_bist_en)))
        |-> (!macro_men && !macro_bist_men_gated && !$past(macro_men) && !$past(macro_bist_men_gated));
  endproperty

  assert property (enables_low_around_bist_en);

endmodule
