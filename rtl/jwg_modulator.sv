module jwg_modulator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sample_valid,
  input  logic        noise_select,
  input  logic        chip,
  input  logic        gate,
  input  logic [15:0] tone_i,
  input  logic [15:0] tone_q,
  input  logic [15:0] noise_sample_a,
  input  logic [15:0] noise_sample_b,
  input  logic        noise_sample_valid,
  output logic        early_valid,
  output logic        x_valid,
  output logic [15:0] x_i,
  output logic [15:0] x_q
);

  localparam int LAST = 6;

  logic [LAST:1] valid_pipe;
  logic [LAST:1] select_pipe;
  logic [LAST:2] gate_pipe;
  logic [3:2]    chip_pipe;
  logic [15:0]   chipped_i_4;
  logic [15:0]   chipped_q_4;
  logic [15:0]   chipped_i_5;
  logic [15:0]   chipped_q_5;
  logic [15:0]   chipped_i_6;
  logic [15:0]   chipped_q_6;
  logic [15:0]   noise_i_6;
  logic [15:0]   noise_q_6;

  // sample flags, aligned to the tone at stage 3
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_pipe <= '0;
      select_pipe <= '0;
      gate_pipe <= '0;
      chip_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[LAST-1:1], sample_valid};
      select_pipe <= {select_pipe[LAST-1:1], noise_select};
      gate_pipe <= {gate_pipe[LAST-1:2], gate};
      chip_pipe <= {chip_pipe[2], chip};
    end
  end

  // the waypoint sequencer picks the entry one stage ahead of the delay-line address
  assign early_valid = valid_pipe[5];

  // chip sign
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chipped_i_4 <= '0;
      chipped_q_4 <= '0;
      chipped_i_5 <= '0;
      chipped_q_5 <= '0;
      chipped_i_6 <= '0;
      chipped_q_6 <= '0;
    end else begin
      chipped_i_4 <= chip_pipe[3] ? -tone_i : tone_i;
      chipped_q_4 <= chip_pipe[3] ? -tone_q : tone_q;
      chipped_i_5 <= chipped_i_4;
      chipped_q_5 <= chipped_q_4;
      chipped_i_6 <= chipped_i_5;
      chipped_q_6 <= chipped_q_5;
    end
  end

  // noise capture straight from the noise unit's output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      noise_i_6 <= '0;
      noise_q_6 <= '0;
    end else begin
      noise_i_6 <= noise_sample_valid ? noise_sample_a : '0;
      noise_q_6 <= noise_sample_valid ? noise_sample_b : '0;
    end
  end

  // pulse gate and source select
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x_valid <= 1'b0;
      x_i <= '0;
      x_q <= '0;
    end else begin
      x_valid <= valid_pipe[6];
      if (!gate_pipe[6]) begin
        x_i <= '0;
        x_q <= '0;
      end else if (select_pipe[6]) begin
        x_i <= noise_i_6;
        x_q <= noise_q_6;
      end else begin
        x_i <= chipped_i_6;
        x_q <= chipped_q_6;
      end
    end
  end

endmodule
