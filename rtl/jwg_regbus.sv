module jwg_regbus #(
  parameter int NUM_SOURCES = 3
) (
  input  logic        clk,
  input  logic        core_rst_n,

  input  logic        bus_req_valid,
  input  logic        bus_req_write,
  input  logic [15:0] bus_req_addr,
  input  logic [31:0] bus_req_wdata,
  input  logic [3:0]  bus_req_strb,
  output logic        bus_rsp_valid,
  output logic        bus_rsp_error,
  output logic [31:0] bus_rsp_rdata,

  output logic        req_write,
  output logic [11:0] req_addr,
  output logic [31:0] req_wdata,
  output logic [3:0]  req_strb,

  output logic        global_req_valid,
  input  logic        global_rsp_valid,
  input  logic        global_rsp_error,
  input  logic [31:0] global_rsp_rdata,

  output logic        noise_req_valid,
  input  logic        noise_rsp_valid,
  input  logic        noise_rsp_error,
  input  logic [31:0] noise_rsp_rdata,

  output logic        code_req_valid,
  input  logic        code_rsp_valid,
  input  logic        code_rsp_error,
  input  logic [31:0] code_rsp_rdata,

  output logic [NUM_SOURCES-1:0] source_req_valid,
  input  logic [NUM_SOURCES-1:0] source_rsp_valid,
  input  logic [NUM_SOURCES-1:0] source_rsp_error,
  input  logic [31:0]            source_rsp_rdata [NUM_SOURCES]
);

  // address decode
  logic [3:0] window;
  logic [9:0] word;
  logic       in_global_window;
  logic       noise_select;
  logic       code_select;
  logic       global_select;
  logic [NUM_SOURCES-1:0] source_select;
  logic       unmapped;

  assign window = bus_req_addr[15:12];
  assign word = bus_req_addr[11:2];
  assign in_global_window = (window == 4'd0);
  assign code_select = in_global_window & bus_req_addr[11];
  assign noise_select = in_global_window & (word >= 10'd5) & (word <= 10'd11);
  assign global_select = in_global_window & ~bus_req_addr[11] & ~noise_select;

  always_comb begin
    for (int k = 0; k < NUM_SOURCES; k++) begin
      source_select[k] = (window == 4'(k + 1));
    end
  end

  assign unmapped = ~in_global_window & ~(|source_select);

  // request stage
  logic local_error;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      global_req_valid <= 1'b0;
      noise_req_valid <= 1'b0;
      code_req_valid <= 1'b0;
      source_req_valid <= '0;
      local_error <= 1'b0;
      req_write <= 1'b0;
      req_addr <= '0;
      req_wdata <= '0;
      req_strb <= '0;
    end else begin
      global_req_valid <= bus_req_valid & global_select;
      noise_req_valid <= bus_req_valid & noise_select;
      code_req_valid <= bus_req_valid & code_select;
      source_req_valid <= {NUM_SOURCES{bus_req_valid}} & source_select;
      local_error <= bus_req_valid & unmapped;
      if (bus_req_valid) begin
        req_write <= bus_req_write;
        req_addr <= bus_req_addr[11:0];
        req_wdata <= bus_req_wdata;
        req_strb <= bus_req_strb;
      end
    end
  end

  // response collect
  logic        any_valid;
  logic        any_error;
  logic [31:0] any_rdata;

  always_comb begin
    any_valid = global_rsp_valid | noise_rsp_valid | code_rsp_valid | local_error;
    any_error = (global_rsp_valid & global_rsp_error)
              | (noise_rsp_valid & noise_rsp_error)
              | (code_rsp_valid & code_rsp_error)
              | local_error;
    any_rdata = ({32{global_rsp_valid}} & global_rsp_rdata)
              | ({32{noise_rsp_valid}} & noise_rsp_rdata)
              | ({32{code_rsp_valid}} & code_rsp_rdata);
    for (int k = 0; k < NUM_SOURCES; k++) begin
      any_valid = any_valid | source_rsp_valid[k];
      any_error = any_error | (source_rsp_valid[k] & source_rsp_error[k]);
      any_rdata = any_rdata | ({32{source_rsp_valid[k]}} & source_rsp_rdata[k]);
    end
  end

  // read data is dropped on an error or a write, so no unit can leak data
  // into a refused transfer
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      bus_rsp_valid <= 1'b0;
      bus_rsp_error <= 1'b0;
      bus_rsp_rdata <= '0;
    end else begin
      bus_rsp_valid <= any_valid;
      bus_rsp_error <= any_error;
      bus_rsp_rdata <= (any_error | req_write) ? 32'd0 : any_rdata;
    end
  end

endmodule
