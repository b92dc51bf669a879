module jwg_sram_delay (
  input  logic        clk,
  input  logic        macro_clk,
  input  logic        rst_n,
  input  logic        mem_allow,
  input  logic        test_mode,
  input  logic        enable,
  input  logic        write_enable,
  input  logic [8:0]  write_address,
  input  logic [31:0] write_data,
  input  logic        read_enable,
  input  logic [8:0]  read_address,
  output logic [31:0] read_data,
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

  logic        allow_a;
  logic        allow_b;
  logic        fail_a;
  logic        fail_b;
  logic        bist_en_a;
  logic        bist_men_a;
  logic        bist_wen_a;
  logic        bist_ren_a;
  logic [8:0]  bist_addr_a;
  logic [31:0] bist_din_a;
  logic [31:0] bist_bm_a;
  logic        bist_en_b;
  logic        bist_men_b;
  logic        bist_wen_b;
  logic        bist_ren_b;
  logic [8:0]  bist_addr_b;
  logic [31:0] bist_din_b;
  logic [31:0] bist_bm_b;
  logic        macro_men_a;
  logic        macro_men_b;
  logic        macro_bist_men_a;
  logic        macro_bist_men_b;
  logic [31:0] macro_dout_a;
  logic [31:0] macro_dout_b;
  logic [31:0] captured_a;

  // collars
  jwg_bist_collar #(
    .ADDR_WIDTH (9),
    .DATA_WIDTH (32),
    .DEPTH      (512),
    .PORT       (1'b0)
  ) u_collar_a (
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
    .fail             (fail_a),
    .functional_allow (allow_a),
    .macro_bist_en    (bist_en_a),
    .macro_bist_men   (bist_men_a),
    .macro_bist_wen   (bist_wen_a),
    .macro_bist_ren   (bist_ren_a),
    .macro_bist_addr  (bist_addr_a),
    .macro_bist_din   (bist_din_a),
    .macro_bist_bm    (bist_bm_a),
    .captured_dout    (captured_a)
  );

  jwg_bist_collar #(
    .ADDR_WIDTH (9),
    .DATA_WIDTH (32),
    .DEPTH      (512),
    .PORT       (1'b1)
  ) u_collar_b (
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
    .fail             (fail_b),
    .functional_allow (allow_b),
    .macro_bist_en    (bist_en_b),
    .macro_bist_men   (bist_men_b),
    .macro_bist_wen   (bist_wen_b),
    .macro_bist_ren   (bist_ren_b),
    .macro_bist_addr  (bist_addr_b),
    .macro_bist_din   (bist_din_b),
    .macro_bist_bm    (bist_bm_b),
    .captured_dout    (read_data)
  );

  // the sticky flags are combined without a register, so the sequencer still sees a late
  // compare failure four cycles after its last read
  assign fail = fail_a | fail_b;

  // enables are dropped while the core reset synchronizer is low and in test mode
  assign macro_men_a = enable & mem_allow & ~test_mode & allow_a;
  assign macro_men_b = enable & mem_allow & ~test_mode & allow_b;
  assign macro_bist_men_a = bist_men_a & mem_allow & ~test_mode;
  assign macro_bist_men_b = bist_men_b & mem_allow & ~test_mode;

  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK       (macro_clk),
    .A_MEN       (macro_men_a),
    .A_WEN       (write_enable),
    .A_REN       (1'b0),
    .A_ADDR      (write_address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout_a),
    .A_BM        ('1),
    .A_BIST_CLK  (macro_clk),
    .A_BIST_EN   (bist_en_a),
    .A_BIST_MEN  (macro_bist_men_a),
    .A_BIST_WEN  (bist_wen_a),
    .A_BIST_REN  (bist_ren_a),
    .A_BIST_ADDR (bist_addr_a),
    .A_BIST_DIN  (bist_din_a),
    .A_BIST_BM   (bist_bm_a),
    .B_CLK       (macro_clk),
    .B_MEN       (macro_men_b),
    .B_WEN       (1'b0),
    .B_REN       (read_enable),
    .B_ADDR      (read_address),
    .B_DIN       ('0),
    .B_DLY       (1'b1),
    .B_DOUT      (macro_dout_b),
    .B_BM        ('0),
    .B_BIST_CLK  (macro_clk),
    .B_BIST_EN   (bist_en_b),
    .B_BIST_MEN  (macro_bist_men_b),
    .B_BIST_WEN  (bist_wen_b),
    .B_BIST_REN  (bist_ren_b),
    .B_BIST_ADDR (bist_addr_b),
    .B_BIST_DIN  (bist_din_b),
    .B_BIST_BM   (bist_bm_b)
  );

  // capture registers beside the macro pins, port A only serves the BIST compare
  always_ff @(posedge macro_clk or negedge rst_n) begin
    if (!rst_n) begin
      captured_a <= '0;
      read_data <= '0;
    end else begin
      captured_a <= macro_dout_a;
      read_data <= macro_dout_b;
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

  enable_guard_a: assert property (
    @(posedge clk) disable iff (!rst_n || before_reset)
    $past(before_reset) || (bist_en_a == $past(bist_en_a)) || (!macro_men_a && !macro_bist_men_a && !$past(macro_men_a) && !$past(macro_bist_men_a))
  );

  enable_guard_b: assert property (
    @(posedge clk) disable iff (!rst_n || before_reset)
    $past(before_reset) || (bist_en_b == $past(bist_en_b)) || (!macro_men_b && !macro_bist_men_b && !$past(macro_men_b) && !$past(macro_bist_men_b))
  );

endmodule
