package jwg_macro_access_pkg;

  class port_counter;
    string macro;
    string path;
    string port;
    longint enabled = 0;
    longint accessed = 0;

    function new(string macro, string path, string port);
      this.macro = macro;
      this.path = path;
      this.port = port;
    endfunction
  endclass

  port_counter counters[$];

endpackage

// One counter sits on each port of each macro. It counts the rising edges of the port's clock pin
// inside the power window at which the memory is enabled, and those at which it also reads or
// writes. The kit's Liberty gives no internal power to an enable without a read or a write.
module jwg_macro_port_counter #(
  parameter string MACRO = "",
  parameter string PORT = "A"
) (
  input logic clock,
  input logic bist_clock,
  input logic bist_enable,
  input logic memory_enable,
  input logic write_enable,
  input logic read_enable,
  input logic bist_memory_enable,
  input logic bist_write_enable,
  input logic bist_read_enable
);

  jwg_macro_access_pkg::port_counter counter;
  logic selected_clock;
  logic enabled;
  logic accessed;

  assign selected_clock = bist_enable ? bist_clock : clock;
  assign enabled = bist_enable ? bist_memory_enable : memory_enable;
  assign accessed = enabled & (bist_enable ? (bist_write_enable | bist_read_enable) : (write_enable | read_enable));

  initial begin
    string path;
    path = $sformatf("%m");
    counter = new(MACRO, path.substr(11, path.len() - 11), PORT);
    jwg_macro_access_pkg::counters.push_back(counter);
  end

  always @(posedge selected_clock) begin
    if (jwg_tb.bench != null && jwg_tb.bench.virus_start_ns >= 0 && $realtime > jwg_tb.bench.virus_start_ns
        && (jwg_tb.bench.virus_end_ns < 0 || $realtime < jwg_tb.bench.virus_end_ns)) begin
      if (enabled === 1'b1) counter.enabled++;
      if (accessed === 1'b1) counter.accessed++;
    end
  end

endmodule

module jwg_macro_access_report (
  input logic clk
);

  localparam int SOURCES = `JWG_SOURCES;

  // ports of each macro type: a sine table, a waypoint table and a two-port delay line per source,
  // and one code memory
  int expected_ports[string] = '{
    "RM_IHPSG13_1P_256x32_c2_bm_bist": SOURCES,
    "RM_IHPSG13_1P_256x64_c2_bm_bist": SOURCES,
    "RM_IHPSG13_2P_512x32_c2_bm_bist": 2 * SOURCES,
    "RM_IHPSG13_1P_512x32_c2_bm_bist": 1
  };

  longint window_cycles = 0;

  always @(posedge clk) begin
    if (jwg_tb.bench != null && jwg_tb.bench.virus_start_ns >= 0 && $realtime > jwg_tb.bench.virus_start_ns
        && (jwg_tb.bench.virus_end_ns < 0 || $realtime < jwg_tb.bench.virus_end_ns)) begin
      window_cycles++;
    end
  end

  function automatic string padded(string text, int width);
    string result = text;
    while (result.len() < width) result = {result, " "};
    return result;
  endfunction

  final begin
    longint start_ns;
    longint end_ns;
    bit good;
    start_ns = (jwg_tb.bench == null) ? -1 : jwg_tb.bench.virus_start_ns;
    end_ns = (jwg_tb.bench == null) ? -1 : jwg_tb.bench.virus_end_ns;
    good = 1'b1;
    $display("ACCESS window %0d ns to %0d ns, %0d clk cycles", start_ns, end_ns, window_cycles);
    $display("ACCESS %s %s %8s %8s %8s %8s", padded("macro", 56), padded("port", 4), "enabled", "accessed",
             "window", "percent");
    foreach (jwg_macro_access_pkg::counters[n]) begin
      jwg_macro_access_pkg::port_counter c;
      real percent;
      c = jwg_macro_access_pkg::counters[n];
      percent = (window_cycles == 0) ? 0.0 : 100.0 * real'(c.accessed) / real'(window_cycles);
      $display("ACCESS %s %s %8d %8d %8d %8.2f", padded(c.path, 56), padded(c.port, 4), c.enabled, c.accessed,
               window_cycles, percent);
    end

    if (start_ns < 0 || end_ns < 0) begin
      $display("ACCESS FAIL the run printed no power window");
      good = 1'b0;
    end else if (window_cycles < 2000) begin
      $display("ACCESS FAIL the window holds %0d clk cycles, fewer than 2000", window_cycles);
      good = 1'b0;
    end
    if (jwg_macro_access_pkg::counters.size() == 0) begin
      $display("ACCESS FAIL no macro port was counted");
      good = 1'b0;
    end

    // every macro of the level, each port in every cycle of the window
    foreach (expected_ports[macro]) begin
      int found;
      found = 0;
      foreach (jwg_macro_access_pkg::counters[n]) if (jwg_macro_access_pkg::counters[n].macro == macro) found++;
      if (found != expected_ports[macro]) begin
        $display("ACCESS FAIL %0d ports of %s counted, %0d expected at %0d sources", found, macro,
                 expected_ports[macro], SOURCES);
        good = 1'b0;
      end
    end
    foreach (jwg_macro_access_pkg::counters[n]) begin
      jwg_macro_access_pkg::port_counter c;
      c = jwg_macro_access_pkg::counters[n];
      if (c.accessed != window_cycles) begin
        $display("ACCESS FAIL %s port %s accessed in %0d of %0d cycles", c.path, c.port, c.accessed,
                 window_cycles);
        good = 1'b0;
      end
    end
    if (good) $display("ACCESS PASS");
    else $error("macro access check failed");
  end

endmodule

bind jwg_tb jwg_macro_access_report u_access_report (.clk(pins.clk));

bind RM_IHPSG13_1P_256x32_c2_bm_bist
  jwg_macro_port_counter #(.MACRO("RM_IHPSG13_1P_256x32_c2_bm_bist"), .PORT("A")) u_count_a (
  .clock(A_CLK), .bist_clock(A_BIST_CLK), .bist_enable(A_BIST_EN),
  .memory_enable(A_MEN), .write_enable(A_WEN), .read_enable(A_REN),
  .bist_memory_enable(A_BIST_MEN), .bist_write_enable(A_BIST_WEN), .bist_read_enable(A_BIST_REN)
);

bind RM_IHPSG13_1P_256x64_c2_bm_bist
  jwg_macro_port_counter #(.MACRO("RM_IHPSG13_1P_256x64_c2_bm_bist"), .PORT("A")) u_count_a (
  .clock(A_CLK), .bist_clock(A_BIST_CLK), .bist_enable(A_BIST_EN),
  .memory_enable(A_MEN), .write_enable(A_WEN), .read_enable(A_REN),
  .bist_memory_enable(A_BIST_MEN), .bist_write_enable(A_BIST_WEN), .bist_read_enable(A_BIST_REN)
);

bind RM_IHPSG13_1P_512x32_c2_bm_bist
  jwg_macro_port_counter #(.MACRO("RM_IHPSG13_1P_512x32_c2_bm_bist"), .PORT("A")) u_count_a (
  .clock(A_CLK), .bist_clock(A_BIST_CLK), .bist_enable(A_BIST_EN),
  .memory_enable(A_MEN), .write_enable(A_WEN), .read_enable(A_REN),
  .bist_memory_enable(A_BIST_MEN), .bist_write_enable(A_BIST_WEN), .bist_read_enable(A_BIST_REN)
);

bind RM_IHPSG13_2P_512x32_c2_bm_bist
  jwg_macro_port_counter #(.MACRO("RM_IHPSG13_2P_512x32_c2_bm_bist"), .PORT("A")) u_count_a (
  .clock(A_CLK), .bist_clock(A_BIST_CLK), .bist_enable(A_BIST_EN),
  .memory_enable(A_MEN), .write_enable(A_WEN), .read_enable(A_REN),
  .bist_memory_enable(A_BIST_MEN), .bist_write_enable(A_BIST_WEN), .bist_read_enable(A_BIST_REN)
);

bind RM_IHPSG13_2P_512x32_c2_bm_bist
  jwg_macro_port_counter #(.MACRO("RM_IHPSG13_2P_512x32_c2_bm_bist"), .PORT("B")) u_count_b (
  .clock(B_CLK), .bist_clock(B_BIST_CLK), .bist_enable(B_BIST_EN),
  .memory_enable(B_MEN), .write_enable(B_WEN), .read_enable(B_REN),
  .bist_memory_enable(B_BIST_MEN), .bist_write_enable(B_BIST_WEN), .bist_read_enable(B_BIST_REN)
);
