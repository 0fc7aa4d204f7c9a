// Simulation model of the register file macro fakeregfile_32x46
module fakeregfile_32x46 (
  input  logic        wclk,
  input  logic        rclk,
  input  logic        wen_in,
  input  logic        ren_in,
  input  logic [4:0]  waddr_in,
  input  logic [4:0]  raddr_in,
  input  logic [45:0] wdata_in,
  input  logic [45:0] wmask_in,
  output logic [45:0] rdata_out
);

  hau_regfile_model #(
    .WORDS(32),
    .BITS(46),
    .ADDRESS_BITS(5)
  ) u_model (
    .write_clk(wclk),
    .read_clk(rclk),
    .write_enable(wen_in),
    .read_enable(ren_in),
    .write_address(waddr_in),
    .read_address(raddr_in),
    .write_data(wdata_in),
    .write_mask(wmask_in),
    .read_data(rdata_out)
  );

endmodule
