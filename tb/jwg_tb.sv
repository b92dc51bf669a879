`timescale 1ns/1ps

module jwg_tb;
  import jwg_bench_pkg::*;

  jwg_tb_if pins();
  logic [16:0] scan_out;
  jwg_bench bench;

  `JWG_TOP dut (
    .clk(pins.clk),
    .rst_n(pins.rst_n),
    .sat_tvalid(pins.sat_tvalid),
    .sat_tdata(pins.sat_tdata),
    .epoch(pins.epoch),
    .dac_tvalid(pins.dac_tvalid),
    .dac_tdata(pins.dac_tdata),
    .apb_pclk(pins.apb_pclk),
    .apb_presetn(pins.apb_presetn),
    .apb_paddr(pins.apb_paddr),
    .apb_psel(pins.apb_psel),
    .apb_penable(pins.apb_penable),
    .apb_pwrite(pins.apb_pwrite),
    .apb_pwdata(pins.apb_pwdata),
    .apb_pstrb(pins.apb_pstrb),
    .apb_pprot(pins.apb_pprot),
    .apb_prdata(pins.apb_prdata),
    .apb_pready(pins.apb_pready),
    .apb_pslverr(pins.apb_pslverr),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(17'd0),
    .scan_out(scan_out)
  );

  // clocks
  initial begin
    static real period_ns = 8.51;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) pins.clk = ~pins.clk;
  end

  // The APB clock starts out of phase, and a run may change its period, so the two clocks drift
  // against each other.
  initial begin
    #3.7;
    forever #(pins.apb_period_ns / 2.0) pins.apb_pclk = ~pins.apb_pclk;
  end

  // Outputs are sampled mid-cycle and inputs change 1 ns after the edge, so the bench never races
  // the design at a clock edge.
  always @(negedge pins.clk) bench.sample_outputs();
  always @(posedge pins.clk) bench.clock_edge();
  always @(posedge pins.clk) begin
    #1;
    bench.drive_satellite();
  end
  always @(negedge pins.apb_pclk) bench.check_apb_rules();

  initial begin
    bench = new(pins);
    bench.run();
    $finish;
  end

  initial begin : watchdog
    static longint limit_us = 3000;
    void'($value$plusargs("watchdog_us=%d", limit_us));
    #(limit_us * 1000.0);
    bench.fail("watchdog expired");
    $display("BENCH FAIL watchdog after %0d us", limit_us);
    $finish;
  end

endmodule
