// Clock gates of a two-port register file. Each clock pin of the macro costs the same energy on
// every edge, enabled or not, so the write clock runs only in the cycles with write_enable set
// and the read clock only in those with read_enable set. The test enable opens both gates in the
// shift mode, as it does the design's other clock gates.
module hau_regfile_clock_gates (
  input  logic clk,
  input  logic test_enable,
  input  logic write_enable,
  input  logic read_enable,
  output logic write_clk,
  output logic read_clk
);

  hau_clock_gate u_write_gate (
    .clk(clk),
    .enable(write_enable),
    .test_enable(test_enable),
    .gated_clk(write_clk)
  );

  hau_clock_gate u_read_gate (
    .clk(clk),
    .enable(read_enable),
    .test_enable(test_enable),
    .gated_clk(read_clk)
  );

endmodule
