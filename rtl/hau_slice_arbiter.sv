// Round-robin arbiter with a one-hot grant
module hau_slice_arbiter #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic [WIDTH-1:0] request,
  input  logic             advance,
  output logic [WIDTH-1:0] grant,
  output logic             any
);

  logic [WIDTH-1:0] above_last;
  logic [WIDTH-1:0] masked_request;
  logic [WIDTH-1:0] masked_below;
  logic [WIDTH-1:0] request_below;
  logic [WIDTH-1:0] grant_below;
  logic [WIDTH-1:0] masked_grant;
  logic [WIDTH-1:0] plain_grant;

  assign masked_request = request & above_last;

  // lowest request at or above the pointer, else lowest request
  for (genvar index = 0; index < WIDTH; index++) begin : g_below
    if (index == 0) begin : g_first
      assign masked_below[index] = 1'b0;
      assign request_below[index] = 1'b0;
      assign grant_below[index] = 1'b0;
    end else begin : g_rest
      assign masked_below[index] = |masked_request[index-1:0];
      assign request_below[index] = |request[index-1:0];
      assign grant_below[index] = |grant[index-1:0];
    end
  end

  assign masked_grant = masked_request & ~masked_below;
  assign plain_grant = request & ~request_below;
  assign grant = (|masked_request) ? masked_grant : plain_grant;
  assign any = |request;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      above_last <= '1;
    end else if (advance) begin
      above_last <= grant_below;
    end
  end

endmodule
