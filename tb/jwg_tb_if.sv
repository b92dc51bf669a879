interface jwg_tb_if;
  logic clk = 1'b0;
  logic apb_pclk = 1'b0;
  real apb_period_ns = 20.0;

  logic rst_n = 1'b0;
  logic sat_tvalid = 1'b0;
  logic [31:0] sat_tdata = '0;
  logic epoch = 1'b0;
  logic dac_tvalid;
  logic [31:0] dac_tdata;

  logic apb_presetn = 1'b0;
  logic [15:0] apb_paddr = '0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  logic [3:0] apb_pstrb = '0;
  logic [2:0] apb_pprot = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
endinterface
