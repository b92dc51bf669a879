`timescale 1ns/1ps

module jwg_scan_tb;

  localparam int CHAINS = 17;
  localparam int APB_CHAIN = 16;
  localparam int MAX_SHIFTS = 8192;
  localparam int MARGIN = 16;
  localparam realtime HALF_PERIOD = 20ns;

  logic        clk;
  logic        apb_pclk;
  logic        rst_n;
  logic        apb_presetn;
  logic        test_mode;
  logic        scan_en;
  logic [16:0] scan_in;
  logic [16:0] scan_out;

  logic        sat_tvalid;
  logic [31:0] sat_tdata;
  logic        epoch;
  logic        dac_tvalid;
  logic [31:0] dac_tdata;

  logic [15:0] apb_paddr;
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [31:0] apb_pwdata;
  logic [3:0]  apb_pstrb;
  logic [2:0]  apb_pprot;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  `JWG_TOP dut (.*);

  // chain list
  int  chain_length [CHAINS];
  bit  chain_listed [CHAINS];
  bit  list_broken;
  int  longest;
  int  shifts;

  task automatic read_chain_list(input string path);
    int    file;
    string line;
    int    chain;
    int    position;
    string clock_name;

    file = $fopen(path, "r");
    if (file == 0) begin
      $display("SCAN FAIL chain list %s cannot be opened", path);
      list_broken = 1'b1;
      return;
    end
    void'($fgets(line, file));
    while ($fgets(line, file) > 0) begin
      if ($sscanf(line, "%d %d %s", chain, position, clock_name) != 3) continue;
      if (chain < 0 || chain >= CHAINS) begin
        $display("SCAN FAIL chain list names chain %0d, the netlist has %0d", chain, CHAINS);
        list_broken = 1'b1;
        continue;
      end
      if (position != chain_length[chain]) begin
        $display("SCAN FAIL chain list gives chain %0d position %0d after %0d flops", chain, position,
                 chain_length[chain]);
        list_broken = 1'b1;
      end
      if (clock_name != (chain == APB_CHAIN ? "apb_pclk" : "clk")) begin
        $display("SCAN FAIL chain list puts chain %0d on %s", chain, clock_name);
        list_broken = 1'b1;
      end
      chain_listed[chain] = 1'b1;
      chain_length[chain] = position + 1;
    end
    $fclose(file);
  endtask

  // stimulus and response, one row a chain
  bit   sent [CHAINS][MAX_SHIFTS];
  logic received [CHAINS][MAX_SHIFTS];
  bit   shifted [CHAINS];

  // each chain gets its own maximal-length sequence, so a swapped or misplaced chain cannot match by chance
  function automatic void fill_pattern(int chain);
    logic [15:0] state = 16'hACE1 ^ 16'(chain * 16'h1F35);
    for (int shift = 0; shift < shifts; shift++) begin
      sent[chain][shift] = state[0];
      state = {state[0] ^ state[2] ^ state[3] ^ state[5], state[15:1]};
    end
  endfunction

  // shift mode
  initial begin
    string path;

    clk = 1'b0;
    apb_pclk = 1'b0;
    rst_n = 1'b1;
    apb_presetn = 1'b1;
    test_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;
    sat_tvalid = 1'b0;
    sat_tdata = '0;
    epoch = 1'b0;
    apb_paddr = '0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_pwdata = '0;
    apb_pstrb = '0;
    apb_pprot = '0;

    if (!$value$plusargs("chains=%s", path)) begin
      $display("SCAN FAIL no chain list given (+chains=FILE)");
      $fatal(1, "scan check failed");
    end
    read_chain_list(path);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!chain_listed[chain]) begin
        $display("SCAN FAIL chain %0d is missing from the chain list", chain);
        list_broken = 1'b1;
      end
      if (chain_length[chain] > longest) longest = chain_length[chain];
    end
    shifts = 2 * longest + MARGIN;
    if (shifts > MAX_SHIFTS) begin
      $display("SCAN FAIL %0d shifts exceed the testbench's %0d", shifts, MAX_SHIFTS);
      $fatal(1, "scan check failed");
    end
    if (list_broken) $fatal(1, "scan check failed");
    $display("SCAN list %s: longest chain %0d, %0d shifts", path, longest, shifts);

    for (int chain = 0; chain < CHAINS; chain++) fill_pattern(chain);
    for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = sent[chain][0];
    #(HALF_PERIOD);
    fork
      forever #(HALF_PERIOD) clk = ~clk;
      forever #(HALF_PERIOD) apb_pclk = ~apb_pclk;
    join_none
  end

  // shifting
  // the bit driven after the falling edge numbered n is taken at the next rising edge, so a chain of length L
  // shows it on scan_out L falling edges later
  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
    wire chain_clock = chain == APB_CHAIN ? apb_pclk : clk;

    initial begin
      received[chain][0] = 1'bx;
      wait (shifts > 0);
      for (int shift = 1; shift < shifts; shift++) begin
        @(negedge chain_clock);
        received[chain][shift] = scan_out[chain];
        scan_in[chain] = sent[chain][shift];
      end
      shifted[chain] = 1'b1;
    end
  end

  // checks
  // the length found is the one delay under which every bit out matches the bits in, searched up to the
  // longest chain plus the margin, so every candidate is compared over at least as many bits as the longest chain
  function automatic bit aligned(int chain, int delay);
    for (int shift = delay; shift < shifts; shift++)
      if (received[chain][shift] !== sent[chain][shift - delay]) return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit check_chain(int chain);
    int length = chain_length[chain];
    int unknown = 0;
    int wrong = 0;
    int first_wrong = -1;
    int found = -1;
    string clock_name = chain == APB_CHAIN ? "apb_pclk" : "clk";

    for (int shift = length; shift < shifts; shift++) begin
      if ($isunknown(received[chain][shift])) unknown++;
      else if (received[chain][shift] != sent[chain][shift - length]) wrong++;
      if (received[chain][shift] !== sent[chain][shift - length] && first_wrong < 0) first_wrong = shift;
    end
    for (int delay = 0; delay <= longest + MARGIN && found < 0; delay++)
      if (aligned(chain, delay)) found = delay;

    if (unknown == 0 && wrong == 0 && found == length) begin
      $display("SCAN chain %0d %s length %0d measured %0d: PASS", chain, clock_name, length, found);
      return 1'b1;
    end
    $display("SCAN chain %0d %s length %0d measured %s: FAIL, %0d of %0d bits differ and %0d are unknown, first at shift %0d",
             chain, clock_name, length, found < 0 ? "none" : $sformatf("%0d", found), wrong, shifts - length,
             unknown, first_wrong);
    return 1'b0;
  endfunction

  initial begin
    int passed;
    int failed;

    passed = 0;
    failed = 0;
    wait (shifts > 0);
    for (int chain = 0; chain < CHAINS; chain++) wait (shifted[chain]);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (check_chain(chain)) passed++;
      else failed++;
    end
    $display("scan: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $display("SCAN FAIL");
      $fatal(1, "scan check failed");
    end
    $display("SCAN PASS");
    $finish;
  end

endmodule
