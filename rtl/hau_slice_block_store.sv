// Opacity blocks returned for this slice, one entry per tag
module hau_slice_block_store
  import hau_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset_n,
  input  logic                       scan_en,
  input  logic [1:0]                 clear_valid,
  input  logic [TAG_BITS-1:0]        clear_tag0,
  input  logic [TAG_BITS-1:0]        clear_tag1,
  input  logic                       block_valid,
  input  logic [TAG_BITS-1:0]        block_tag,
  input  logic [BLOCK_DATA_BITS-1:0] block_data,
  input  logic [TAG_BITS-1:0]        lookup_tag,
  output logic                       lookup_arrived,
  input  logic [TAG_BITS-1:0]        read_tag,
  output logic [BLOCK_DATA_BITS-1:0] read_data
);

  logic [TAGS-1:0]            arrived;
  logic [BLOCK_DATA_BITS-1:0] entry_data [TAGS];

  for (genvar index = 0; index < TAGS; index++) begin : g_entry
    logic                       cleared;
    logic                       written;
    logic                       gated_clk;
    logic [BLOCK_DATA_BITS-1:0] value;

    assign cleared = (clear_valid[0] && clear_tag0 == TAG_BITS'(index)) || (clear_valid[1] && clear_tag1 == TAG_BITS'(index));
    assign written = block_valid && block_tag == TAG_BITS'(index);
    assign entry_data[index] = value;

    // A clear and a block for one tag in one cycle leave the block arrived, since the link
    // applies clears before blocks.
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        arrived[index] <= 1'b0;
      end else begin
        arrived[index] <= written || (arrived[index] && !cleared);
      end
    end

    hau_clock_gate u_clock_gate (
      .clk(clk),
      .enable(written),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      value <= block_data;
    end
  end

  // A slot written in the cycle its block comes in is ready at once.
  assign lookup_arrived = arrived[lookup_tag] || (block_valid && block_tag == lookup_tag);
  assign read_data = entry_data[read_tag];

endmodule
