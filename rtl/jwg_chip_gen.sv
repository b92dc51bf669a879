module jwg_chip_gen #(
  parameter logic [2:0] SOURCE_INDEX = 3'd0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        restart,
  input  logic        start,
  input  logic        step,
  input  logic        active_next,
  input  logic [1:0]  mode,
  input  logic [1:0]  code_select,
  input  logic [31:0] chip_rate,
  input  logic [31:0] chip_phase,
  input  logic [11:0] code_start,
  input  logic [9:0]  gold_g1,
  input  logic [9:0]  gold_g2,
  input  logic [31:0] lfsr_seed,
  output logic        chip,
  output logic        code_ready,
  output logic        code_request_valid,
  output logic [8:0]  code_request_addr,
  input  logic        code_fill_valid,
  input  logic [2:0]  code_fill_source,
  input  logic [8:0]  code_fill_addr,
  input  logic [31:0] code_fill_data
);

  localparam logic [31:0] TOP_RATE = 32'h1649_D0AD;
  localparam logic [1:0] MODE_GOLD = 2'd1;
  localparam logic [1:0] MODE_MEMORY = 2'd2;
  localparam logic [1:0] MODE_RANDOM = 2'd3;

  logic [31:0] rate;
  logic [31:0] accumulator;
  logic [31:0] accumulator_sum;
  logic        carry;
  logic        advance;
  logic [9:0]  g1;
  logic [9:0]  g2;
  logic [31:0] lfsr;
  logic [11:0] chip_index;
  logic [31:0] word_current;
  logic [31:0] word_next;
  logic        current_valid;
  logic        next_valid;
  logic        memory_mode;
  logic [8:0]  current_address;
  logic [8:0]  next_address;
  logic        fill_hit;
  logic        fill_current;
  logic        fill_next;
  logic        word_switch;
  logic        chip_bit;

  // rate clamp, static while armed or running
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rate <= '0;
    end else begin
      rate <= (chip_rate > TOP_RATE) ? TOP_RATE : chip_rate;
    end
  end

  assign {carry, accumulator_sum} = {1'b0, accumulator} + {1'b0, rate};
  assign advance = step & carry;

  // chip-rate accumulator and generators
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator <= '0;
      g1 <= '0;
      g2 <= '0;
      lfsr <= '0;
    end else if (start) begin
      accumulator <= chip_phase;
      g1 <= gold_g1;
      g2 <= gold_g2;
      lfsr <= lfsr_seed;
    end else if (step) begin
      accumulator <= accumulator_sum;
      if (carry) begin
        g1 <= {g1[8:0], g1[2] ^ g1[9]};
        g2 <= {g2[8:0], g2[1] ^ g2[2] ^ g2[5] ^ g2[7] ^ g2[8] ^ g2[9]};
        lfsr <= {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
      end
    end
  end

  // memory code index, set at arming so the buffers can load before the epoch
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chip_index <= '0;
    end else if (restart || start) begin
      chip_index <= code_start;
    end else if (advance) begin
      chip_index <= chip_index + 12'd1;
    end
  end

  // code word double buffer
  assign memory_mode = (mode == MODE_MEMORY);
  assign current_address = {code_select, chip_index[11:5]};
  assign next_address = {code_select, chip_index[11:5] + 7'd1};
  assign fill_hit = code_fill_valid & code_request_valid & (code_fill_source == SOURCE_INDEX) & (code_fill_addr == code_request_addr);
  assign fill_current = fill_hit & ~current_valid & (code_fill_addr == current_address);
  assign fill_next = fill_hit & ~fill_current & ~next_valid & (code_fill_addr == next_address);
  assign word_switch = advance & (chip_index[4:0] == 5'd31);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_current <= '0;
      word_next <= '0;
      current_valid <= 1'b0;
      next_valid <= 1'b0;
    end else if (restart) begin
      current_valid <= 1'b0;
      next_valid <= 1'b0;
    end else if (word_switch) begin
      word_current <= fill_next ? code_fill_data : word_next;
      current_valid <= next_valid | fill_next;
      next_valid <= 1'b0;
    end else begin
      if (fill_current) begin
        word_current <= code_fill_data;
        current_valid <= 1'b1;
      end
      if (fill_next) begin
        word_next <= code_fill_data;
        next_valid <= 1'b1;
      end
    end
  end

  // request for the free buffer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_request_valid <= 1'b0;
      code_request_addr <= '0;
      code_ready <= 1'b0;
    end else begin
      code_request_valid <= active_next & memory_mode & ~(current_valid & next_valid);
      code_request_addr <= current_valid ? next_address : current_address;
      code_ready <= current_valid & next_valid;
    end
  end

  // chip in force
  always_comb begin
    case (mode)
      MODE_GOLD: chip_bit = g1[9] ^ g2[9];
      MODE_MEMORY: chip_bit = word_current[chip_index[4:0]];
      MODE_RANDOM: chip_bit = lfsr[31];
      default: chip_bit = 1'b0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chip <= 1'b0;
    end else begin
      chip <= chip_bit;
    end
  end

endmodule
