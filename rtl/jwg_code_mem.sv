module jwg_code_mem #(
  parameter int NUM_SOURCES = 3
) (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        mem_allow,
  input  logic        test_mode,

  input  logic        req_valid,
  input  logic        req_write,
  input  logic [11:0] req_addr,
  input  logic [31:0] req_wdata,
  input  logic [3:0]  req_strb,
  output logic        rsp_valid,
  output logic        rsp_error,
  output logic [31:0] rsp_rdata,

  input  logic [NUM_SOURCES-1:0] source_active,
  input  logic [NUM_SOURCES-1:0] code_request_valid,
  input  logic [8:0]             code_request_addr [NUM_SOURCES],
  input  logic [NUM_SOURCES-1:0] code_lock_valid,
  input  logic [1:0]             code_lock_select [NUM_SOURCES],
  output logic                   code_fill_valid,
  output logic [2:0]             code_fill_source,
  output logic [8:0]             code_fill_addr,
  output logic [31:0]            code_fill_data,

  input  logic        bist_running,
  input  logic        bist_mode,
  input  logic        bist_cmd_valid,
  input  logic        bist_cmd_write,
  input  logic        bist_cmd_port,
  input  logic [8:0]  bist_cmd_addr,
  input  logic        bist_cmd_data,
  input  logic        bist_cmd_checker,
  input  logic        bist_clear,
  output logic        bist_fail
);

  // bus request check
  logic [8:0] word;
  logic       code_locked;
  logic       refused;
  logic       bus_access;

  assign word = req_addr[10:2];

  logic unused_bits;
  assign unused_bits = ^{req_addr[11], req_addr[1:0]};

  always_comb begin
    code_locked = 1'b0;
    for (int k = 0; k < NUM_SOURCES; k++) begin
      code_locked = code_locked | (code_lock_valid[k] & (code_lock_select[k] == word[8:7]));
    end
  end

  assign refused = bist_running | (req_write & code_locked);
  assign bus_access = req_valid & ~refused;

  // round robin
  // a bus request takes the cycle and the rotation stays where it is, so no
  // source loses its slot
  logic [NUM_SOURCES-1:0] slot;
  logic                   any_active;
  logic                   fill_access;
  logic [2:0]             slot_index;
  logic [8:0]             slot_addr;
  logic                   slot_request;

  assign any_active = |source_active;
  assign fill_access = any_active & ~req_valid;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      slot <= NUM_SOURCES'(1);
    end else if (!any_active) begin
      slot <= NUM_SOURCES'(1);
    end else if (fill_access) begin
      slot <= {slot[NUM_SOURCES-2:0], slot[NUM_SOURCES-1]};
    end
  end

  always_comb begin
    slot_index = '0;
    slot_addr = '0;
    slot_request = 1'b0;
    for (int k = 0; k < NUM_SOURCES; k++) begin
      slot_index = slot_index | ({3{slot[k]}} & 3'(k));
      slot_addr = slot_addr | ({9{slot[k]}} & code_request_addr[k]);
      slot_request = slot_request | (slot[k] & code_request_valid[k]);
    end
  end

  // memory access
  logic        access_valid;
  logic        access_write;
  logic [8:0]  access_addr;
  logic [31:0] access_mask;
  logic [31:0] read_data;

  always_comb begin
    access_valid = bus_access | fill_access;
    access_write = bus_access & req_write;
    access_addr = bus_access ? word : slot_addr;
    for (int lane = 0; lane < 4; lane++) begin
      access_mask[8 * lane +: 8] = {8{req_strb[lane]}};
    end
  end

  jwg_sram_code u_code_ram (
    .clk              (clk),
    .core_rst_n       (core_rst_n),
    .mem_allow        (mem_allow),
    .test_mode        (test_mode),
    .access_valid     (access_valid),
    .access_write     (access_write),
    .access_addr      (access_addr),
    .access_wdata     (req_wdata),
    .access_mask      (access_mask),
    .read_data        (read_data),
    .bist_mode        (bist_mode),
    .bist_cmd_valid   (bist_cmd_valid),
    .bist_cmd_write   (bist_cmd_write),
    .bist_cmd_port    (bist_cmd_port),
    .bist_cmd_addr    (bist_cmd_addr),
    .bist_cmd_data    (bist_cmd_data),
    .bist_cmd_checker (bist_cmd_checker),
    .bist_clear       (bist_clear),
    .bist_fail        (bist_fail)
  );

  // tags following the access through the input register, the macro and
  // the capture register
  logic       bus_tag [1:3];
  logic       fill_tag [1:3];
  logic [2:0] source_tag [1:3];
  logic [8:0] addr_tag [1:3];
  logic       refused_q;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      for (int stage = 1; stage <= 3; stage++) begin
        bus_tag[stage] <= 1'b0;
        fill_tag[stage] <= 1'b0;
        source_tag[stage] <= '0;
        addr_tag[stage] <= '0;
      end
      refused_q <= 1'b0;
    end else begin
      bus_tag[1] <= bus_access;
      fill_tag[1] <= fill_access & slot_request;
      source_tag[1] <= slot_index;
      addr_tag[1] <= access_addr;
      for (int stage = 2; stage <= 3; stage++) begin
        bus_tag[stage] <= bus_tag[stage - 1];
        fill_tag[stage] <= fill_tag[stage - 1];
        source_tag[stage] <= source_tag[stage - 1];
        addr_tag[stage] <= addr_tag[stage - 1];
      end
      refused_q <= req_valid & refused;
    end
  end

  // responses
  assign rsp_valid = bus_tag[3] | refused_q;
  assign rsp_error = refused_q;
  assign rsp_rdata = read_data;

  assign code_fill_valid = fill_tag[3];
  assign code_fill_source = source_tag[3];
  assign code_fill_addr = addr_tag[3];
  assign code_fill_data = read_data;

endmodule
