module jwg_global_regs #(
  parameter int NUM_SOURCES = 3,
  parameter int NUM_MACROS  = 3 * NUM_SOURCES + 1
) (
  input  logic        clk,
  input  logic        core_rst_n,

  input  logic        req_valid,
  input  logic        req_write,
  input  logic [11:0] req_addr,
  input  logic [31:0] req_wdata,
  input  logic [3:0]  req_strb,
  output logic        rsp_valid,
  output logic        rsp_error,
  output logic [31:0] rsp_rdata,

  input  logic                   sat_gap_set,
  input  logic [NUM_SOURCES-1:0] source_armed,
  input  logic [NUM_SOURCES-1:0] source_running,
  input  logic [NUM_SOURCES-1:0] source_draining,
  input  logic                   noise_armed,
  input  logic                   noise_running,
  input  logic                   bist_running,
  input  logic                   bist_done,
  input  logic [NUM_MACROS-1:0]  bist_fail,

  output logic [11:0] scale_pending,
  output logic        bist_start
);

  localparam logic [31:0] IDENTITY = 32'h4A57_0001 | (32'(NUM_SOURCES) << 8);

  localparam logic [9:0] WORD_ID        = 10'd0;
  localparam logic [9:0] WORD_CTRL      = 10'd1;
  localparam logic [9:0] WORD_STATUS    = 10'd2;
  localparam logic [9:0] WORD_BIST_FAIL = 10'd3;
  localparam logic [9:0] WORD_SCALE     = 10'd4;

  logic       sat_gap;
  logic [9:0] word;
  logic       write_ctrl;
  logic       write_status;
  logic       write_scale;
  logic       bist_busy;
  logic       start_request;

  assign word = req_addr[11:2];

  logic unused_bits;
  assign unused_bits = ^{req_addr[1:0], req_wdata[31:12], req_strb[3:2]};
  assign write_ctrl = req_valid & req_write & (word == WORD_CTRL);
  assign write_status = req_valid & req_write & (word == WORD_STATUS);
  assign write_scale = req_valid & req_write & (word == WORD_SCALE);
  assign start_request = write_ctrl & req_strb[0] & req_wdata[0];
  // a draining source still reads its delay line, so BIST waits for the drain to end
  assign bist_busy = bist_running | noise_armed | noise_running | (|source_armed) | (|source_running) | (|source_draining);

  // status word
  logic [31:0] status;

  always_comb begin
    status = '0;
    status[0] = sat_gap;
    status[1] = bist_running;
    status[2] = bist_done;
    status[3] = |bist_fail;
    status[4] = noise_armed;
    status[5] = noise_running;
    status[8 +: NUM_SOURCES] = source_armed;
    status[16 +: NUM_SOURCES] = source_running;
  end

  // response
  logic        error;
  logic [31:0] rdata;

  always_comb begin
    error = 1'b0;
    rdata = '0;
    case (word)
      WORD_ID: begin
        error = req_write;
        rdata = IDENTITY;
      end
      WORD_CTRL: begin
        error = start_request & bist_busy;
      end
      WORD_STATUS: begin
        rdata = status;
      end
      WORD_BIST_FAIL: begin
        error = req_write;
        rdata = 32'(bist_fail);
      end
      WORD_SCALE: begin
        rdata = {20'd0, scale_pending};
      end
      default: begin
        error = 1'b1;
      end
    endcase
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      rsp_valid <= 1'b0;
      rsp_error <= 1'b0;
      rsp_rdata <= '0;
    end else begin
      rsp_valid <= req_valid;
      rsp_error <= req_valid & error;
      rsp_rdata <= req_valid ? rdata : 32'd0;
    end
  end

  // registers
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      sat_gap <= 1'b0;
      scale_pending <= 12'h100;
      bist_start <= 1'b0;
    end else begin
      bist_start <= start_request & ~bist_busy;
      if (sat_gap_set) begin
        sat_gap <= 1'b1;
      end else if (write_status & req_strb[0] & req_wdata[0]) begin
        sat_gap <= 1'b0;
      end
      if (write_scale & req_strb[0]) begin
        scale_pending[7:0] <= req_wdata[7:0];
      end
      if (write_scale & req_strb[1]) begin
        scale_pending[11:8] <= req_wdata[11:8];
      end
    end
  end

endmodule
