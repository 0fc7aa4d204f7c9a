// Two-port register file, 32 words of 46 bits
module hau_sram_32x46 (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        write_enable,
  input  logic [4:0]  write_address,
  input  logic [45:0] write_data,
  input  logic [45:0] write_mask,
  input  logic        read_enable,
  input  logic [4:0]  read_address,
  output logic [45:0] read_data
);

  // The macro's clocks, each gated by its own port's enable
  logic write_clk;
  logic read_clk;

  hau_regfile_clock_gates u_clock_gates (
    .clk(clk),
    .test_enable(test_enable),
    .write_enable(write_enable),
    .read_enable(read_enable),
    .write_clk(write_clk),
    .read_clk(read_clk)
  );

  fakeregfile_32x46 u_macro (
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
