// Two-port register file, 64 words of 64 bits
module hau_sram_64x64 (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask,
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data
);

  // Each clock pin of the macro costs the same energy on every edge, enabled or not, so each
  // port's clock runs only in the cycles its own enable is set. The test enable opens both gates
  // in the shift mode, as it does the design's other clock gates.
  logic write_clk;
  logic read_clk;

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

  fakeregfile_64x64 u_macro (
    .wclk(write_clk),
    .rclk(read_clk),
    .wen_in(write_enable),
    .ren_in(read_enable),
    .waddr_in(write_address),
    .raddr_in(read_address),
    .wdata_in(write_data),
    .wmask_in(write_mask),
    .rdata_out(read_data)
  );

endmodule
