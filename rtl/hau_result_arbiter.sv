// Round-robin arbiter from the four slice results to the closest-hit port. Each slice result
// is first caught in a one-entry buffer, so slice_ready and every chit output come from flops.
// The output register reloads from the next buffer, in round-robin order, when it is empty or
// being transferred.
module hau_result_arbiter (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [3:0]  slice_valid,
  output logic [3:0]  slice_ready,
  input  logic [15:0] slice_ray [4],
  input  logic [3:0]  slice_hit,
  input  logic [31:0] slice_distance [4],
  input  logic [45:0] slice_record [4],
  input  logic [8:0]  slice_anyhits [4],

  output logic        chit_valid,
  input  logic        chit_ready,
  output logic [17:0] chit_ray,
  output logic        chit_hit,
  output logic [31:0] chit_distance,
  output logic [45:0] chit_record,
  output logic [8:0]  chit_anyhits
);

  logic [3:0]  held;
  logic [15:0] held_ray [4];
  logic [3:0]  held_hit;
  logic [31:0] held_distance [4];
  logic [45:0] held_record [4];
  logic [8:0]  held_anyhits [4];
  logic [3:0]  capture;
  logic [3:0]  grant;
  logic [1:0]  grant_index;
  logic [1:0]  pointer;
  logic        output_free;

  assign capture = slice_valid & slice_ready;
  assign output_free = ~chit_valid | chit_ready;

  // Round robin from the pointer
  always_comb begin
    grant = '0;
    grant_index = '0;
    for (int offset = 3; offset >= 0; offset--) begin
      if (held[2'(pointer + offset)]) begin
        grant_index = 2'(pointer + offset);
      end
    end
    if (output_free && held != '0) begin
      grant[grant_index] = 1'b1;
    end
  end

  // Slice buffers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= '0;
      slice_ready <= '0;
    end else begin
      held <= (held & ~grant) | capture;
      slice_ready <= ~((held & ~grant) | capture);
    end
  end

  // A buffer is empty whenever its ready is high, so it loads on ready alone and the slice's
  // valid, which crosses the channel, drives no enable.
  always_ff @(posedge clk) begin
    for (int slice = 0; slice < 4; slice++) begin
      if (slice_ready[slice]) begin
        held_ray[slice] <= slice_ray[slice];
        held_hit[slice] <= slice_hit[slice];
        held_distance[slice] <= slice_distance[slice];
        held_record[slice] <= slice_record[slice];
        held_anyhits[slice] <= slice_anyhits[slice];
      end
    end
  end

  // Output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chit_valid <= 1'b0;
      pointer <= '0;
    end else begin
      if (output_free) begin
        chit_valid <= held != '0;
      end
      if (grant != '0) begin
        pointer <= grant_index + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (grant != '0) begin
      chit_ray <= {held_ray[grant_index], grant_index};
      chit_hit <= held_hit[grant_index];
      chit_distance <= held_distance[grant_index];
      chit_record <= held_record[grant_index];
      chit_anyhits <= held_anyhits[grant_index];
    end
  end

endmodule
