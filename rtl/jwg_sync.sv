module jwg_sync #(
  parameter bit USE_RESET   = 1'b1,
  parameter bit RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic stage1;
  logic stage2;

  generate
    if (USE_RESET) begin : gen_reset
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          stage1 <= RESET_VALUE;
          stage2 <= RESET_VALUE;
        end else begin
          stage1 <= d;
          stage2 <= stage1;
        end
      end
    end else begin : gen_plain
      always_ff @(posedge clk) begin
        stage1 <= d;
        stage2 <= stage1;
      end
      logic unused_reset;
      assign unused_reset = rst_n;
    end
  endgenerate

  assign q = stage2;

endmodule
