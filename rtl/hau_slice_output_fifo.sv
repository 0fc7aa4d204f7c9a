// Output queue whose head entry drives the port from registers
module hau_slice_output_fifo #(
  parameter int WIDTH = 8,
  parameter int STORAGE_DEPTH = 4
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             push_valid,
  input  logic [WIDTH-1:0] push_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready,
  output logic             taken
);

  localparam int POINTER_BITS = $clog2(STORAGE_DEPTH);

  logic [WIDTH-1:0]        entry_data [STORAGE_DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   count;
  logic                    stored;
  logic                    out_load;
  logic                    moved;

  // Every push is written to the storage, so that the ready input only reaches the head register
  // and the pointers. A push into an empty queue is read from the storage in the same cycle.
  always_ff @(posedge clk) begin
    if (push_valid) begin
      entry_data[write_pointer] <= push_data;
    end
  end

  assign taken = out_valid && out_ready;
  assign stored = count != '0;
  assign out_load = !out_valid || out_ready;
  assign moved = out_load && (stored || push_valid);

  always_ff @(posedge clk) begin
    if (moved) begin
      out_data <= stored ? entry_data[read_pointer] : push_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      out_valid <= 1'b0;
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (out_load) begin
        out_valid <= stored || push_valid;
      end
      write_pointer <= write_pointer + POINTER_BITS'(push_valid);
      read_pointer <= read_pointer + POINTER_BITS'(moved);
      count <= count + (POINTER_BITS + 1)'(push_valid) - (POINTER_BITS + 1)'(moved);
    end
  end

endmodule
