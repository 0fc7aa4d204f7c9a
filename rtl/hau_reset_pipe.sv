// Pipelined synchronous reset
module hau_reset_pipe #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic reset_in_n,
  output logic reset_out_n
);

  logic [STAGES-1:0] stage;

  always_ff @(posedge clk) begin
    stage[0] <= reset_in_n;
    for (int index = 1; index < STAGES; index++) begin
      stage[index] <= stage[index-1];
    end
  end

  assign reset_out_n = stage[STAGES-1];

endmodule
