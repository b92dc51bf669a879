module jwg #(
  parameter int NUM_SOURCES = 3
) (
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

  localparam int NUM_MACROS = 3 * NUM_SOURCES + 1;

  // scan chains are stitched in the layout
  assign scan_out = '0;

  logic unused_inputs;
  assign unused_inputs = ^{apb_pprot, scan_in};

  // core reset
  logic mem_allow;
  logic core_rst_n;

  jwg_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .mem_allow  (mem_allow),
    .core_rst_n (core_rst_n)
  );

  // west input registers
  logic        sat_accepted;
  logic        sat_tvalid_q;
  logic [31:0] sat_tdata_q;
  logic        epoch_q;
  logic        epoch_pulse;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      sat_accepted <= 1'b0;
      sat_tvalid_q <= 1'b0;
      sat_tdata_q <= '0;
      epoch_q <= 1'b0;
    end else begin
      sat_accepted <= 1'b1;
      sat_tvalid_q <= sat_tvalid;
      sat_tdata_q <= sat_tdata;
      epoch_q <= epoch;
    end
  end

  // epoch distribution
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      epoch_pulse <= 1'b0;
    end else begin
      epoch_pulse <= epoch_q;
    end
  end

  // apb bridge
  logic        bus_req_valid;
  logic        bus_req_write;
  logic [15:0] bus_req_addr;
  logic [31:0] bus_req_wdata;
  logic [3:0]  bus_req_strb;
  logic        bus_rsp_valid;
  logic        bus_rsp_error;
  logic [31:0] bus_rsp_rdata;

  jwg_apb_bridge u_apb_bridge (
    .apb_pclk       (apb_pclk),
    .apb_presetn    (apb_presetn),
    .apb_paddr      (apb_paddr),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_pwdata     (apb_pwdata),
    .apb_pstrb      (apb_pstrb),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .test_mode      (test_mode),
    .rst_n          (rst_n),
    .clk            (clk),
    .core_rst_n     (core_rst_n),
    .core_req_valid (bus_req_valid),
    .core_req_write (bus_req_write),
    .core_req_addr  (bus_req_addr),
    .core_req_wdata (bus_req_wdata),
    .core_req_strb  (bus_req_strb),
    .core_rsp_valid (bus_rsp_valid),
    .core_rsp_error (bus_rsp_error),
    .core_rsp_rdata (bus_rsp_rdata)
  );

  // register bus
  logic        req_write;
  logic [11:0] req_addr;
  logic [31:0] req_wdata;
  logic [3:0]  req_strb;

  logic        global_req_valid;
  logic        global_rsp_valid;
  logic        global_rsp_error;
  logic [31:0] global_rsp_rdata;
  logic        noise_req_valid;
  logic        noise_rsp_valid;
  logic        noise_rsp_error;
  logic [31:0] noise_rsp_rdata;
  logic        code_req_valid;
  logic        code_rsp_valid;
  logic        code_rsp_error;
  logic [31:0] code_rsp_rdata;

  logic [NUM_SOURCES-1:0] source_req_valid;
  logic [NUM_SOURCES-1:0] source_rsp_valid;
  logic [NUM_SOURCES-1:0] source_rsp_error;
  logic [31:0]            source_rsp_rdata [NUM_SOURCES];

  jwg_regbus #(
    .NUM_SOURCES (NUM_SOURCES)
  ) u_regbus (
    .clk              (clk),
    .core_rst_n       (core_rst_n),
    .bus_req_valid    (bus_req_valid),
    .bus_req_write    (bus_req_write),
    .bus_req_addr     (bus_req_addr),
    .bus_req_wdata    (bus_req_wdata),
    .bus_req_strb     (bus_req_strb),
    .bus_rsp_valid    (bus_rsp_valid),
    .bus_rsp_error    (bus_rsp_error),
    .bus_rsp_rdata    (bus_rsp_rdata),
    .req_write        (req_write),
    .req_addr         (req_addr),
    .req_wdata        (req_wdata),
    .req_strb         (req_strb),
    .global_req_valid (global_req_valid),
    .global_rsp_valid (global_rsp_valid),
    .global_rsp_error (global_rsp_error),
    .global_rsp_rdata (global_rsp_rdata),
    .noise_req_valid  (noise_req_valid),
    .noise_rsp_valid  (noise_rsp_valid),
    .noise_rsp_error  (noise_rsp_error),
    .noise_rsp_rdata  (noise_rsp_rdata),
    .code_req_valid   (code_req_valid),
    .code_rsp_valid   (code_rsp_valid),
    .code_rsp_error   (code_rsp_error),
    .code_rsp_rdata   (code_rsp_rdata),
    .source_req_valid (source_req_valid),
    .source_rsp_valid (source_rsp_valid),
    .source_rsp_error (source_rsp_error),
    .source_rsp_rdata (source_rsp_rdata)
  );

  // bist broadcast
  logic                  bist_start;
  logic                  bist_running;
  logic                  bist_done;
  logic [NUM_MACROS-1:0] bist_fail;
  logic [NUM_MACROS-1:0] macro_fail;
  logic                  bist_mode;
  logic                  bist_cmd_valid;
  logic                  bist_cmd_write;
  logic                  bist_cmd_port;
  logic [8:0]            bist_cmd_addr;
  logic                  bist_cmd_data;
  logic                  bist_cmd_checker;
  logic                  bist_clear;

  // noise
  logic        noise_armed;
  logic        noise_running;
  logic [15:0] noise_sample_a;
  logic [15:0] noise_sample_b;
  logic        noise_sample_valid;

  // code memory links
  logic [NUM_SOURCES-1:0] source_armed;
  logic [NUM_SOURCES-1:0] source_running;
  logic [NUM_SOURCES-1:0] source_draining;
  logic [NUM_SOURCES-1:0] code_request_valid;
  logic [8:0]             code_request_addr [NUM_SOURCES];
  logic [NUM_SOURCES-1:0] code_lock_valid;
  logic [1:0]             code_lock_select [NUM_SOURCES];
  logic                   code_fill_valid;
  logic [2:0]             code_fill_source;
  logic [8:0]             code_fill_addr;
  logic [31:0]            code_fill_data;

  // source outputs
  logic [NUM_SOURCES-1:0] source_valid;
  logic [15:0]            source_i [NUM_SOURCES];
  logic [15:0]            source_q [NUM_SOURCES];

  // sources
  for (genvar k = 0; k < NUM_SOURCES; k++) begin : gen_source
    jwg_source #(
      .SOURCE_INDEX (3'(k))
    ) u_source (
      .clk                (clk),
      .core_rst_n         (core_rst_n),
      .mem_allow          (mem_allow),
      .test_mode          (test_mode),
      .scan_en            (scan_en),
      .epoch_pulse        (epoch_pulse),
      .req_valid          (source_req_valid[k]),
      .req_write          (req_write),
      .req_addr           (req_addr),
      .req_wdata          (req_wdata),
      .req_strb           (req_strb),
      .rsp_valid          (source_rsp_valid[k]),
      .rsp_error          (source_rsp_error[k]),
      .rsp_rdata          (source_rsp_rdata[k]),
      .code_request_valid (code_request_valid[k]),
      .code_request_addr  (code_request_addr[k]),
      .code_lock_valid    (code_lock_valid[k]),
      .code_lock_select   (code_lock_select[k]),
      .code_fill_valid    (code_fill_valid),
      .code_fill_source   (code_fill_source),
      .code_fill_addr     (code_fill_addr),
      .code_fill_data     (code_fill_data),
      .noise_sample_a     (noise_sample_a),
      .noise_sample_b     (noise_sample_b),
      .noise_sample_valid (noise_sample_valid),
      .bist_running       (bist_running),
      .bist_mode          (bist_mode),
      .bist_cmd_valid     (bist_cmd_valid),
      .bist_cmd_write     (bist_cmd_write),
      .bist_cmd_port      (bist_cmd_port),
      .bist_cmd_addr      (bist_cmd_addr),
      .bist_cmd_data      (bist_cmd_data),
      .bist_cmd_checker   (bist_cmd_checker),
      .bist_clear         (bist_clear),
      .sine_fail          (macro_fail[3 * k]),
      .waypoint_fail      (macro_fail[3 * k + 1]),
      .delay_fail         (macro_fail[3 * k + 2]),
      .armed              (source_armed[k]),
      .running            (source_running[k]),
      .draining           (source_draining[k]),
      .source_valid       (source_valid[k]),
      .source_i           (source_i[k]),
      .source_q           (source_q[k])
    );
  end

  // code memory
  jwg_code_mem #(
    .NUM_SOURCES (NUM_SOURCES)
  ) u_code_mem (
    .clk                (clk),
    .core_rst_n         (core_rst_n),
    .mem_allow          (mem_allow),
    .test_mode          (test_mode),
    .req_valid          (code_req_valid),
    .req_write          (req_write),
    .req_addr           (req_addr),
    .req_wdata          (req_wdata),
    .req_strb           (req_strb),
    .rsp_valid          (code_rsp_valid),
    .rsp_error          (code_rsp_error),
    .rsp_rdata          (code_rsp_rdata),
    .source_active      (source_armed | source_running),
    .code_request_valid (code_request_valid),
    .code_request_addr  (code_request_addr),
    .code_lock_valid    (code_lock_valid),
    .code_lock_select   (code_lock_select),
    .code_fill_valid    (code_fill_valid),
    .code_fill_source   (code_fill_source),
    .code_fill_addr     (code_fill_addr),
    .code_fill_data     (code_fill_data),
    .bist_running       (bist_running),
    .bist_mode          (bist_mode),
    .bist_cmd_valid     (bist_cmd_valid),
    .bist_cmd_write     (bist_cmd_write),
    .bist_cmd_port      (bist_cmd_port),
    .bist_cmd_addr      (bist_cmd_addr),
    .bist_cmd_data      (bist_cmd_data),
    .bist_cmd_checker   (bist_cmd_checker),
    .bist_clear         (bist_clear),
    .bist_fail          (macro_fail[3 * NUM_SOURCES])
  );

  // noise unit
  jwg_noise u_noise (
    .clk                (clk),
    .core_rst_n         (core_rst_n),
    .mem_allow          (mem_allow),
    .scan_en            (scan_en),
    .epoch_pulse        (epoch_pulse),
    .bist_running       (bist_running),
    .req_valid          (noise_req_valid),
    .req_write          (req_write),
    .req_addr           (req_addr),
    .req_wdata          (req_wdata),
    .req_strb           (req_strb),
    .rsp_valid          (noise_rsp_valid),
    .rsp_error          (noise_rsp_error),
    .rsp_rdata          (noise_rsp_rdata),
    .noise_armed        (noise_armed),
    .noise_running      (noise_running),
    .noise_sample_a     (noise_sample_a),
    .noise_sample_b     (noise_sample_b),
    .noise_sample_valid (noise_sample_valid)
  );

  // global registers
  logic        sat_gap_set;
  logic [11:0] scale_pending;

  jwg_global_regs #(
    .NUM_SOURCES (NUM_SOURCES)
  ) u_global_regs (
    .clk            (clk),
    .core_rst_n     (core_rst_n),
    .req_valid      (global_req_valid),
    .req_write      (req_write),
    .req_addr       (req_addr),
    .req_wdata      (req_wdata),
    .req_strb       (req_strb),
    .rsp_valid      (global_rsp_valid),
    .rsp_error      (global_rsp_error),
    .rsp_rdata      (global_rsp_rdata),
    .sat_gap_set    (sat_gap_set),
    .source_armed   (source_armed),
    .source_running (source_running),
    .source_draining (source_draining),
    .noise_armed    (noise_armed),
    .noise_running  (noise_running),
    .bist_running   (bist_running),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail),
    .scale_pending  (scale_pending),
    .bist_start     (bist_start)
  );

  // bist sequencer
  jwg_bist #(
    .NUM_MACROS (NUM_MACROS)
  ) u_bist (
    .clk              (clk),
    .core_rst_n       (core_rst_n),
    .mem_allow        (mem_allow),
    .scan_en          (scan_en),
    .bist_start       (bist_start),
    .macro_fail       (macro_fail),
    .bist_running     (bist_running),
    .bist_done        (bist_done),
    .bist_fail        (bist_fail),
    .bist_mode        (bist_mode),
    .bist_cmd_valid   (bist_cmd_valid),
    .bist_cmd_write   (bist_cmd_write),
    .bist_cmd_port    (bist_cmd_port),
    .bist_cmd_addr    (bist_cmd_addr),
    .bist_cmd_data    (bist_cmd_data),
    .bist_cmd_checker (bist_cmd_checker),
    .bist_clear       (bist_clear)
  );

  // summer
  jwg_summer #(
    .NUM_SOURCES (NUM_SOURCES)
  ) u_summer (
    .clk           (clk),
    .core_rst_n    (core_rst_n),
    .sat_accepted  (sat_accepted),
    .sat_tvalid    (sat_tvalid_q),
    .sat_tdata     (sat_tdata_q),
    .source_valid  (source_valid),
    .source_i      (source_i),
    .source_q      (source_q),
    .epoch_pulse   (epoch_pulse),
    .scale_pending (scale_pending),
    .sat_gap_set   (sat_gap_set),
    .dac_tvalid    (dac_tvalid),
    .dac_tdata     (dac_tdata)
  );

endmodule
