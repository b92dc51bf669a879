module jwg_bist_collar #(
  parameter int ADDR_WIDTH = 9,
  parameter int DATA_WIDTH = 32,
  parameter int DEPTH = 512,
  parameter bit PORT = 1'b0
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  bist_mode,
  input  logic                  bist_cmd_valid,
  input  logic                  bist_cmd_write,
  input  logic                  bist_cmd_port,
  input  logic [8:0]            bist_cmd_addr,
  input  logic                  bist_cmd_data,
  input  logic                  bist_cmd_checker,
  input  logic                  bist_clear,
  output logic                  fail,
  output logic                  functional_allow,
  output logic                  macro_bist_en,
  output logic                  macro_bist_men,
  output logic                  macro_bist_wen,
  output logic                  macro_bist_ren,
  output logic [ADDR_WIDTH-1:0] macro_bist_addr,
  output logic [DATA_WIDTH-1:0] macro_bist_din,
  output logic [DATA_WIDTH-1:0] macro_bist_bm,
  input  logic [DATA_WIDTH-1:0] captured_dout
);

  localparam logic [DATA_WIDTH-1:0] CHECKER = {DATA_WIDTH/2{2'b10}};

  function automatic logic [DATA_WIDTH-1:0] pattern(input logic data, input logic checkerboard, input logic address_lsb);
    logic [DATA_WIDTH-1:0] background;
    background = checkerboard ? (CHECKER ^ {DATA_WIDTH{address_lsb}}) : '0;
    return {DATA_WIDTH{data}} ^ background;
  endfunction

  logic mode_q;
  logic enable_q;
  logic enable_prev_q;
  logic allow_q;
  logic command_hit;
  logic access_q;
  logic write_q;
  logic read_q;
  logic [ADDR_WIDTH-1:0] address_q;
  logic data_q;
  logic checker_q;
  logic guard_ok;
  logic check_2;
  logic data_2;
  logic checker_2;
  logic lsb_2;
  logic check_3;
  logic data_3;
  logic checker_3;
  logic lsb_3;

  // ownership and guard cycles
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode_q <= 1'b0;
      enable_q <= 1'b0;
      enable_prev_q <= 1'b0;
      allow_q <= 1'b1;
    end else begin
      mode_q <= bist_mode;
      enable_q <= mode_q;
      enable_prev_q <= enable_q;
      allow_q <= ~bist_mode & ~mode_q & ~enable_q;
    end
  end

  assign functional_allow = allow_q;
  assign macro_bist_en = enable_q;

  // a memory access needs BIST_EN stable in the cycle before, the cycle itself and the cycle after
  assign guard_ok = enable_q & enable_prev_q & mode_q;

  // command register
  assign command_hit = bist_mode & bist_cmd_valid & (bist_cmd_port == PORT) & (10'(bist_cmd_addr) < 10'(DEPTH));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_q <= 1'b0;
      write_q <= 1'b0;
      read_q <= 1'b0;
      address_q <= '0;
      data_q <= 1'b0;
      checker_q <= 1'b0;
    end else begin
      access_q <= command_hit;
      write_q <= command_hit & bist_cmd_write;
      read_q <= command_hit & ~bist_cmd_write;
      address_q <= bist_cmd_addr[ADDR_WIDTH-1:0];
      data_q <= bist_cmd_data;
      checker_q <= bist_cmd_checker;
    end
  end

  assign macro_bist_men = access_q & guard_ok;
  assign macro_bist_wen = write_q;
  assign macro_bist_ren = read_q;
  assign macro_bist_addr = address_q;
  assign macro_bist_din = pattern(data_q, checker_q, address_q[0]);
  assign macro_bist_bm = '1;

  // expected data follows the read through the macro and the capture register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_2 <= 1'b0;
      data_2 <= 1'b0;
      checker_2 <= 1'b0;
      lsb_2 <= 1'b0;
      check_3 <= 1'b0;
      data_3 <= 1'b0;
      checker_3 <= 1'b0;
      lsb_3 <= 1'b0;
    end else begin
      check_2 <= read_q & guard_ok;
      data_2 <= data_q;
      checker_2 <= checker_q;
      lsb_2 <= address_q[0];
      check_3 <= check_2;
      data_3 <= data_2;
      checker_3 <= checker_2;
      lsb_3 <= lsb_2;
    end
  end

  // sticky compare
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= 1'b0;
    end else if (bist_clear) begin
      fail <= 1'b0;
    end else if (check_3 && captured_dout != pattern(data_3, checker_3, lsb_3)) begin
      fail <= 1'b1;
    end
  end

endmodule
