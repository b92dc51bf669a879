module jwg4 (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        sat_tvalid,
  input  logic [31:0] sat_tdata,
  input  logic        epoch,
  output logic        dac_tvalid,
  output logic [31:0] dac_tdata,

  input  logic        apb_pclk,
  input  logic        apb_presetn,
  input  logic [15:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  input  logic [2:0]  apb_pprot,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [16:0] scan_in,
  output logic [16:0] scan_out
);

  jwg #(
    .NUM_SOURCES (4)
  ) u_jwg (
    .clk         (clk),
    .rst_n       (rst_n),
    .sat_tvalid  (sat_tvalid),
    .sat_tdata   (sat_tdata),
    .epoch       (epoch),
    .dac_tvalid  (dac_tvalid),
    .dac_tdata   (dac_tdata),
    .apb_pclk    (apb_pclk),
    .apb_presetn (apb_presetn),
    .apb_paddr   (apb_paddr),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_pwdata  (apb_pwdata),
    .apb_pstrb   (apb_pstrb),
    .apb_pprot   (apb_pprot),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

endmodule
