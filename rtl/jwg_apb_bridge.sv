module jwg_apb_bridge (
  input  logic        apb_pclk,
  input  logic        apb_presetn,
  input  logic [15:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        test_mode,
  input  logic        rst_n,

  input  logic        clk,
  input  logic        core_rst_n,
  output logic        core_req_valid,
  output logic        core_req_write,
  output logic [15:0] core_req_addr,
  output logic [31:0] core_req_wdata,
  output logic [3:0]  core_req_strb,
  input  logic        core_rsp_valid,
  input  logic        core_rsp_error,
  input  logic [31:0] core_rsp_rdata
);

  typedef enum logic [1:0] {
    APB_IDLE,
    APB_WAIT,
    APB_DONE
  } apb_state_t;

  apb_state_t  apb_state;
  logic        response_error;
  logic [31:0] response_rdata;

  // apb side resets
  logic apb_rst_n;
  logic core_running;
  logic core_in_reset;

  jwg_apb_reset_sync u_apb_reset_sync (
    .clk        (apb_pclk),
    .rst_n      (apb_presetn),
    .test_mode  (test_mode),
    .sync_rst_n (apb_rst_n)
  );

  jwg_sync #(
    .USE_RESET (1'b0)
  ) u_core_reset_sync (
    .clk   (apb_pclk),
    .rst_n (1'b1),
    .d     (rst_n),
    .q     (core_running)
  );

  assign core_in_reset = ~core_running;

  // handshake
  logic request;
  logic acknowledge;
  logic request_seen;
  logic acknowledge_seen;

  jwg_sync u_acknowledge_sync (
    .clk   (apb_pclk),
    .rst_n (apb_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  jwg_sync u_request_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (request),
    .q     (request_seen)
  );

  // held transfer
  // no reset on these, so an APB reset cannot change them under a request
  // that the core side is still serving
  logic [15:0] held_addr;
  logic [31:0] held_wdata;
  logic [3:0]  held_strb;
  logic        held_write;
  logic        start;

  assign start = (apb_state == APB_IDLE) & apb_psel & ~core_in_reset & ~acknowledge_seen;

  always_ff @(posedge apb_pclk) begin
    if (start) begin
      held_addr <= apb_paddr;
      held_wdata <= apb_pwdata;
      held_strb <= apb_pstrb;
      held_write <= apb_pwrite;
    end
  end

  // apb state machine
  always_ff @(posedge apb_pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      apb_state <= APB_IDLE;
      request <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
      case (apb_state)
        APB_IDLE: begin
          if (apb_psel & core_in_reset) begin
            apb_state <= APB_DONE;
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
          end else if (start) begin
            apb_state <= APB_WAIT;
            request <= 1'b1;
          end
        end
        APB_WAIT: begin
          if (acknowledge_seen) begin
            apb_state <= APB_DONE;
            request <= 1'b0;
            apb_pready <= 1'b1;
            apb_pslverr <= response_error;
            if (!response_error & !held_write) begin
              apb_prdata <= response_rdata;
            end
          end else if (core_in_reset) begin
            apb_state <= APB_DONE;
            request <= 1'b0;
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
          end
        end
        default: begin
          apb_state <= APB_IDLE;
        end
      endcase
    end
  end

  // pready only ever answers an access phase
  assert property (@(posedge apb_pclk) apb_pready |-> (apb_psel & apb_penable));

  // core side
  logic busy;
  logic issue;

  assign issue = request_seen & ~acknowledge & ~busy;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      busy <= 1'b0;
      acknowledge <= 1'b0;
      core_req_valid <= 1'b0;
      core_req_write <= 1'b0;
      core_req_addr <= '0;
      core_req_wdata <= '0;
      core_req_strb <= '0;
    end else begin
      core_req_valid <= issue;
      if (issue) begin
        busy <= 1'b1;
        core_req_write <= held_write;
        core_req_addr <= held_addr;
        core_req_wdata <= held_wdata;
        core_req_strb <= held_strb;
      end
      if (core_rsp_valid) begin
        busy <= 1'b0;
        acknowledge <= 1'b1;
      end else if (!request_seen) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // response registers keep no reset, so a response acknowledged before a
  // core reset still reaches the APB side intact
  always_ff @(posedge clk) begin
    if (core_rsp_valid) begin
      response_error <= core_rsp_error;
      response_rdata <= core_rsp_rdata;
    end
  end

endmodule
