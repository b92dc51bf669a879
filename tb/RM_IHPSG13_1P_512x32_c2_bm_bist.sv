module RM_IHPSG13_1P_512x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM
);

  logic [31:0] memory [512];
  logic [31:0] data_out;

  // BIST_EN selects the whole port, clock included
  logic        clock;
  logic        enable;
  logic        write;
  logic        read;
  logic [8:0]  address;
  logic [31:0] data_in;
  logic [31:0] mask;

  assign clock = A_BIST_EN ? A_BIST_CLK : A_CLK;
  assign enable = A_BIST_EN ? A_BIST_MEN : A_MEN;
  assign write = A_BIST_EN ? A_BIST_WEN : A_WEN;
  assign read = A_BIST_EN ? A_BIST_REN : A_REN;
  assign address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  assign data_in = A_BIST_EN ? A_BIST_DIN : A_DIN;
  assign mask = A_BIST_EN ? A_BIST_BM : A_BM;

  // the testbench switches the bridge of jwg_fault_pkg on for one BIST run, and reads pass through it
  function automatic logic [31:0] sensed(logic [8:0] word, logic [31:0] stored);
    logic [31:0] value = stored;
    int unsigned low = jwg_fault_pkg::code_bridge_bit;
    if (jwg_fault_pkg::code_bridge && word == 9'(jwg_fault_pkg::code_bridge_word)) begin
      value[low] = stored[low] & stored[low + 1];
      value[low + 1] = stored[low] & stored[low + 1];
    end
    return value;
  endfunction

  // write, read, or write-through, which returns the merged word
  always @(posedge clock) begin
    if (enable === 1'b1 && write === 1'b1) begin
      memory[address] <= (memory[address] & ~mask) | (data_in & mask);
      if (read === 1'b1) begin
        data_out <= (memory[address] & ~mask) | (data_in & mask);
      end
    end else if (enable === 1'b1 && read === 1'b1) begin
      data_out <= sensed(address, memory[address]);
    end
  end

  assign A_DOUT = data_out;

  logic unused_delay;
  assign unused_delay = A_DLY;

endmodule
