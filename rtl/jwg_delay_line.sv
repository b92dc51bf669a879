module jwg_delay_line (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [8:0]  delay,
  input  logic        x_valid,
  input  logic [15:0] x_i,
  input  logic [15:0] x_q,
  output logic        write_enable,
  output logic [8:0]  write_address,
  output logic [31:0] write_data,
  output logic        read_enable,
  output logic [8:0]  read_address,
  input  logic [31:0] read_data,
  output logic        out_valid,
  output logic [15:0] out_i,
  output logic [15:0] out_q
);

  localparam logic [8:0] LONGEST = 9'd510;
  localparam logic [9:0] FULL = 10'd511;

  logic [9:0] offset;
  logic [8:0] pointer;
  logic [9:0] filled;
  logic       unwritten;
  logic       mask_8;
  logic       mask_9;
  logic       valid_8;
  logic       valid_9;

  // read distance behind the write pointer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offset <= 10'd1;
    end else begin
      offset <= ((delay > LONGEST) ? {1'b0, LONGEST} : {1'b0, delay}) + 10'd1;
    end
  end

  // pointers restart with every run, the line is idle for several cycles between runs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pointer <= '0;
      filled <= '0;
    end else if (!x_valid) begin
      pointer <= '0;
      filled <= '0;
    end else begin
      pointer <= pointer + 9'd1;
      filled <= (filled == FULL) ? FULL : filled + 10'd1;
    end
  end

  assign write_enable = x_valid;
  assign write_address = pointer;
  assign write_data = {x_q, x_i};
  assign read_enable = x_valid;
  assign read_address = pointer - offset[8:0];
  assign unwritten = (offset > filled);

  // a word not written since the start reads as zero
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mask_8 <= 1'b1;
      mask_9 <= 1'b1;
      valid_8 <= 1'b0;
      valid_9 <= 1'b0;
    end else begin
      mask_8 <= unwritten;
      mask_9 <= mask_8;
      valid_8 <= x_valid;
      valid_9 <= valid_8;
    end
  end

  // transit toward the gain unit
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_i <= '0;
      out_q <= '0;
    end else begin
      out_valid <= valid_9;
      out_i <= mask_9 ? '0 : read_data[15:0];
      out_q <= mask_9 ? '0 : read_data[31:16];
    end
  end

endmodule
