`timescale 1ns/1ps

module jwg_xcheck_tb;

  localparam realtime CLK_HALF = 4.255ns;
  localparam realtime PCLK_HALF = 10ns;
  localparam int RESET_CYCLES = 16;
  localparam int CORE_RESET_EDGES = 3;
  localparam int APB_TIMEOUT = 400;
  localparam int SAT_CYCLES = 400;
  localparam int SOURCES = `JWG_SOURCES;
  localparam logic [31:0] EXPECTED_ID = 32'h4A57_0001 | 32'(SOURCES << 8);
  localparam logic [15:0] MISSING_SOURCE = 16'(16'h1000 * (SOURCES + 1));

  // the resets start unknown, as at power-up, so their assertion is an edge from x
  logic        clk = 1'b0;
  logic        apb_pclk = 1'b0;
  logic        rst_n = 1'bx;
  logic        apb_presetn = 1'bx;

  logic        sat_tvalid = 1'b1;
  logic [31:0] sat_tdata = 32'h0123_FEDC;
  logic        epoch = 1'b0;
  logic        dac_tvalid;
  logic [31:0] dac_tdata;

  logic [15:0] apb_paddr = '0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  logic [3:0]  apb_pstrb = '0;
  logic [2:0]  apb_pprot = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [16:0] scan_in = '0;
  logic [16:0] scan_out;

  `JWG_TOP dut (.*);

  // clocks
  // the apb clock starts off the clk grid, so no edges of the two ever coincide
  always #CLK_HALF clk = ~clk;

  initial begin
    #3.102ns;
    forever #PCLK_HALF apb_pclk = ~apb_pclk;
  end

  // checks
  bit core_checked = 1'b0;
  bit apb_checked = 1'b0;

  function automatic void fail(string message);
    $display("XCHECK FAIL %s at %0.3f ns", message, $realtime);
    $fatal(1, "four-state reset check failed");
  endfunction

  `define EXPECT_KNOWN(signal) \
    if ($isunknown(signal)) fail($sformatf("%s unknown (%h)", `"signal`", signal));

  function automatic void check_core_outputs();
    `EXPECT_KNOWN(dac_tvalid)
    `EXPECT_KNOWN(dac_tdata)
  endfunction

  function automatic void check_apb_outputs();
    `EXPECT_KNOWN(apb_pready)
    `EXPECT_KNOWN(apb_pslverr)
    `EXPECT_KNOWN(apb_prdata)
    `EXPECT_KNOWN(scan_out)
  endfunction

  always @(negedge clk) begin
    if (core_checked) check_core_outputs();
    if (apb_checked) check_apb_outputs();
  end

  always @(negedge apb_pclk) begin
    if (core_checked) check_core_outputs();
    if (apb_checked) check_apb_outputs();
  end

  // core reset
  // asserted and released between edges, so exactly RESET_CYCLES rising edges sample it low.
  // s3 falls at the third of them and clears the core at once, so the outputs are checked from there.
  initial begin
    #1.3ns;
    rst_n = 1'b0;
    repeat (CORE_RESET_EDGES) @(posedge clk);
    #1ps;
    core_checked = 1'b1;
    check_core_outputs();
    repeat (RESET_CYCLES - CORE_RESET_EDGES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  end

  // apb reset
  // the synchronizer clears asynchronously, so the outputs are checked right after the assertion
  initial begin
    #1.7ns;
    apb_presetn = 1'b0;
    #1ps;
    apb_checked = 1'b1;
    check_apb_outputs();
    repeat (RESET_CYCLES) @(posedge apb_pclk);
    @(negedge apb_pclk);
    apb_presetn = 1'b1;
  end

  // apb master
  task automatic apb_transfer(input logic write, input logic [15:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output logic error);
    int cycles = 0;

    @(posedge apb_pclk);
    apb_paddr <= address;
    apb_pwrite <= write;
    apb_pwdata <= write ? wdata : 32'd0;
    apb_pstrb <= write ? 4'hF : 4'h0;
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;

    @(posedge apb_pclk);
    apb_penable <= 1'b1;

    do begin
      @(posedge apb_pclk);
      check_apb_outputs();
      cycles++;
      if (cycles > APB_TIMEOUT) begin
        fail($sformatf("no apb_pready within %0d cycles for address %h", APB_TIMEOUT, address));
      end
    end while (apb_pready !== 1'b1);

    rdata = apb_prdata;
    error = apb_pslverr;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    apb_pwrite <= 1'b0;
  endtask

  task automatic apb_expect(input logic write, input logic [15:0] address, input logic [31:0] wdata,
                            input logic expected_error, output logic [31:0] rdata);
    logic error;

    apb_transfer(write, address, wdata, rdata, error);
    if (error !== expected_error) begin
      fail($sformatf("%s of %h ended with apb_pslverr %b", write ? "write" : "read", address, error));
    end
    $display("apb %s %h: data %h, pslverr %b", write ? "write" : "read ", address, write ? wdata : rdata, error);
  endtask

  // sequence
  int dac_valid_count = 0;

  always @(posedge clk) begin
    if (dac_tvalid === 1'b1) dac_valid_count++;
  end

  initial begin
    logic [31:0] rdata;

    wait (rst_n === 1'b1 && apb_presetn === 1'b1);

    // the bridge sees the core reset end within three apb_pclk periods
    repeat (8) @(posedge apb_pclk);

    fork
      begin
        repeat (SAT_CYCLES) begin
          @(posedge clk);
          sat_tvalid <= ($urandom_range(15) != 0);
          sat_tdata <= $urandom;
        end
        @(posedge clk);
        sat_tvalid <= 1'b1;
        sat_tdata <= 32'h0123_FEDC;
      end
      begin
        apb_expect(1'b0, 16'h0000, '0, 1'b0, rdata);
        if (rdata !== EXPECTED_ID) fail($sformatf("ID read %h, expected %h", rdata, EXPECTED_ID));

        apb_expect(1'b0, 16'h0008, '0, 1'b0, rdata);

        apb_expect(1'b1, 16'h0010, 32'h0000_0080, 1'b0, rdata);
        apb_expect(1'b0, 16'h0010, '0, 1'b0, rdata);
        if (rdata !== 32'h0000_0080) fail($sformatf("SCALE read %h after writing 00000080", rdata));

        // the window after the last source
        apb_expect(1'b0, MISSING_SOURCE, '0, 1'b1, rdata);
        if (rdata !== 32'd0) fail($sformatf("refused read returned %h", rdata));

        apb_expect(1'b0, 16'h0000, '0, 1'b0, rdata);
        if (rdata !== EXPECTED_ID) fail($sformatf("ID read %h, expected %h", rdata, EXPECTED_ID));
      end
    join

    repeat (20) @(posedge clk);

    // a run in which the output never turns valid would prove nothing
    if (dac_valid_count < SAT_CYCLES / 2) begin
      fail($sformatf("only %0d valid output samples", dac_valid_count));
    end

    $display("dac_tvalid high in %0d cycles", dac_valid_count);
    $display("XCHECK PASS");
    $finish;
  end

  initial begin
    #200us;
    fail("watchdog");
  end

endmodule
`undef EXPECT_KNOWN
