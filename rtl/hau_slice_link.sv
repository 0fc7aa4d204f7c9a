// Fork of the slice link at the centre of the slice group, with one branch register per slice
module hau_slice_link
  import hau_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [1:0]   assign_valid,
  input  logic [4:0]   assign_tag0,
  input  logic [4:0]   assign_tag1,
  input  logic [1:0]   assign_slice0,
  input  logic [1:0]   assign_slice1,
  input  logic [1:0]   clear_valid,
  input  logic [4:0]   clear_tag0,
  input  logic [4:0]   clear_tag1,
  input  logic         block_valid,
  input  logic [4:0]   block_tag,
  input  logic [3:0]   block_mask,
  input  logic [127:0] block_data,

  output logic [7:0]   slice_assign_valid,
  output logic [19:0]  slice_assign_tag0,
  output logic [19:0]  slice_assign_tag1,
  output logic [7:0]   slice_clear_valid,
  output logic [19:0]  slice_clear_tag0,
  output logic [19:0]  slice_clear_tag1,
  output logic [3:0]   slice_block_valid,
  output logic [19:0]  slice_block_tag,
  output logic [511:0] slice_block_data
);

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_branch
    logic [1:0]          mine;
    logic [1:0]          assign_next;
    logic [TAG_BITS-1:0] first_tag;
    logic                load_block;

    // Assignments for this slice are packed from position 0, keeping lookup order
    assign mine[0] = assign_valid[0] & (assign_slice0 == 2'(slice));
    assign mine[1] = assign_valid[1] & (assign_slice1 == 2'(slice));
    assign assign_next = {mine[0] & mine[1], mine[0] | mine[1]};
    assign first_tag = mine[0] ? assign_tag0 : assign_tag1;
    assign load_block = block_valid & block_mask[slice];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slice_assign_valid[2*slice +: 2] <= '0;
        slice_clear_valid[2*slice +: 2] <= '0;
        slice_block_valid[slice] <= 1'b0;
      end else begin
        slice_assign_valid[2*slice +: 2] <= assign_next;
        slice_clear_valid[2*slice +: 2] <= clear_valid;
        slice_block_valid[slice] <= load_block;
      end
    end

    always_ff @(posedge clk) begin
      if (|mine) begin
        slice_assign_tag0[TAG_BITS*slice +: TAG_BITS] <= first_tag;
        slice_assign_tag1[TAG_BITS*slice +: TAG_BITS] <= assign_tag1;
      end
      if (|clear_valid) begin
        slice_clear_tag0[TAG_BITS*slice +: TAG_BITS] <= clear_tag0;
        slice_clear_tag1[TAG_BITS*slice +: TAG_BITS] <= clear_tag1;
      end
    end

    // Block branch, clocked only for a slice in the mask
    logic block_clk;

    hau_clock_gate u_block_gate (
      .clk(clk),
      .enable(load_block),
      .test_enable(scan_en),
      .gated_clk(block_clk)
    );

    always_ff @(posedge block_clk) begin
      slice_block_tag[TAG_BITS*slice +: TAG_BITS] <= block_tag;
      slice_block_data[BLOCK_DATA_BITS*slice +: BLOCK_DATA_BITS] <= block_data;
    end
  end

endmodule
