module jwg_sincos (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        read,
  input  logic [9:0]  phase,
  output logic        table_read,
  output logic [7:0]  table_address,
  input  logic [31:0] table_word,
  output logic [15:0] tone_i,
  output logic [15:0] tone_q
);

  logic [1:0]  quadrant_1;
  logic [1:0]  quadrant_2;
  logic [15:0] cosine;
  logic [15:0] sine;

  // table read straight from the phase register
  assign table_read = read;
  assign table_address = phase[7:0];

  // quadrant follows the read and the capture register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quadrant_1 <= '0;
      quadrant_2 <= '0;
    end else begin
      quadrant_1 <= phase[9:8];
      quadrant_2 <= quadrant_1;
    end
  end

  assign cosine = table_word[15:0];
  assign sine = table_word[31:16];

  // quadrant fold
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tone_i <= '0;
      tone_q <= '0;
    end else begin
      case (quadrant_2)
        2'd0: begin
          tone_i <= cosine;
          tone_q <= sine;
        end
        2'd1: begin
          tone_i <= -sine;
          tone_q <= cosine;
        end
        2'd2: begin
          tone_i <= -cosine;
          tone_q <= -sine;
        end
        default: begin
          tone_i <= sine;
          tone_q <= -cosine;
        end
      endcase
    end
  end

endmodule
