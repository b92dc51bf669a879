module jwg_bist #(
  parameter int NUM_MACROS = 13
) (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        mem_allow,
  input  logic        scan_en,

  input  logic        bist_start,
  input  logic [NUM_MACROS-1:0] macro_fail,

  output logic        bist_running,
  output logic        bist_done,
  output logic [NUM_MACROS-1:0] bist_fail,

  output logic        bist_mode,
  output logic        bist_cmd_valid,
  output logic        bist_cmd_write,
  output logic        bist_cmd_port,
  output logic [8:0]  bist_cmd_addr,
  output logic        bist_cmd_data,
  output logic        bist_cmd_checker,
  output logic        bist_clear
);

  typedef enum logic [2:0] {
    SEQ_IDLE,
    SEQ_ENTER,
    SEQ_MARCH,
    SEQ_DRAIN,
    SEQ_LEAVE,
    SEQ_FINISH
  } sequence_state_t;

  // settle time around every bist_mode change and before reading the fails
  localparam logic [3:0] SETTLE = 4'd8;

  sequence_state_t state;
  logic            finished;

  assign finished = (state == SEQ_FINISH);

  // control on the free clock
  logic clock_enable;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      bist_running <= 1'b0;
      bist_done <= 1'b0;
      bist_fail <= '0;
      clock_enable <= 1'b0;
    end else begin
      if (bist_start) begin
        bist_running <= 1'b1;
        bist_done <= 1'b0;
        bist_fail <= '0;
      end else if (finished) begin
        bist_running <= 1'b0;
        bist_done <= 1'b1;
        bist_fail <= macro_fail;
      end
      clock_enable <= bist_start | (bist_running & ~finished);
    end
  end

  // clock gate
  logic gated_clk;

  jwg_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable & mem_allow),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // march position
  // element 0 writes, elements 1 to 4 read and then write the inverse at
  // each address, element 5 reads, and elements 3 and 4 run downwards
  logic [2:0] element;
  logic       operation;
  logic [8:0] counter;
  logic       port;
  logic       checkerboard;
  logic [3:0] settle;
  logic       two_operations;
  logic       descending;
  logic       read_value;
  logic       last_address;
  logic       last_step;

  assign two_operations = (element != 3'd0) & (element != 3'd5);
  assign descending = (element == 3'd3) | (element == 3'd4);
  assign read_value = (element == 3'd2) | (element == 3'd4);
  assign last_address = (counter == 9'd511);
  assign last_step = last_address & (~two_operations | operation);

  always_ff @(posedge gated_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      state <= SEQ_IDLE;
      element <= '0;
      operation <= 1'b0;
      counter <= '0;
      port <= 1'b0;
      checkerboard <= 1'b0;
      settle <= '0;
      bist_mode <= 1'b0;
      bist_clear <= 1'b0;
      bist_cmd_valid <= 1'b0;
      bist_cmd_write <= 1'b0;
      bist_cmd_port <= 1'b0;
      bist_cmd_addr <= '0;
      bist_cmd_data <= 1'b0;
      bist_cmd_checker <= 1'b0;
    end else begin
      bist_clear <= 1'b0;
      bist_cmd_valid <= 1'b0;
      case (state)
        SEQ_IDLE: begin
          if (bist_running) begin
            state <= SEQ_ENTER;
            bist_clear <= 1'b1;
            bist_mode <= 1'b1;
            settle <= SETTLE;
            element <= '0;
            operation <= 1'b0;
            counter <= '0;
            port <= 1'b0;
            checkerboard <= 1'b0;
          end
        end
        SEQ_ENTER: begin
          settle <= settle - 4'd1;
          if (settle == 4'd1) begin
            state <= SEQ_MARCH;
          end
        end
        SEQ_MARCH: begin
          bist_cmd_valid <= 1'b1;
          bist_cmd_write <= ~two_operations ? (element == 3'd0) : operation;
          bist_cmd_data <= two_operations ? (read_value ^ operation) : 1'b0;
          bist_cmd_addr <= descending ? ~counter : counter;
          bist_cmd_port <= port;
          bist_cmd_checker <= checkerboard;
          if (two_operations & ~operation) begin
            operation <= 1'b1;
          end else begin
            operation <= 1'b0;
            counter <= counter + 9'd1;
          end
          if (last_step) begin
            if (element != 3'd5) begin
              element <= element + 3'd1;
            end else begin
              element <= '0;
              port <= ~port;
              if (port) begin
                checkerboard <= ~checkerboard;
              end
              if (port & checkerboard) begin
                state <= SEQ_DRAIN;
                settle <= SETTLE;
              end
            end
          end
        end
        SEQ_DRAIN: begin
          settle <= settle - 4'd1;
          if (settle == 4'd1) begin
            state <= SEQ_LEAVE;
            bist_mode <= 1'b0;
            settle <= SETTLE;
          end
        end
        SEQ_LEAVE: begin
          settle <= settle - 4'd1;
          if (settle == 4'd1) begin
            state <= SEQ_FINISH;
          end
        end
        default: begin
          state <= SEQ_IDLE;
        end
      endcase
    end
  end

endmodule
