// Divide-by-two AXI clock, phased by axi_phase
module hau_clock_divider (
  input  logic clk,
  input  logic axi_phase,
  input  logic scan_en,
  output logic clk_axi
);

  // The divider has no reset, so clk_axi keeps running through both resets.
  logic phase_sample;

  always_ff @(posedge clk) begin
    phase_sample <= axi_phase;
  end

  hau_clock_gate u_gate (
    .clk(clk),
    .enable(~phase_sample),
    .test_enable(scan_en),
    .gated_clk(clk_axi)
  );

endmodule
