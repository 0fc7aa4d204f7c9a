// Behaviour of the two-port register file macros
module hau_regfile_model #(
  parameter int WORDS = 128,
  parameter int BITS = 64,
  parameter int ADDRESS_BITS = 7
) (
  input  logic                    write_clk,
  input  logic                    read_clk,
  input  logic                    write_enable,
  input  logic                    read_enable,
  input  logic [ADDRESS_BITS-1:0] write_address,
  input  logic [ADDRESS_BITS-1:0] read_address,
  input  logic [BITS-1:0]         write_data,
  input  logic [BITS-1:0]         write_mask,
  output logic [BITS-1:0]         read_data
);

  logic [BITS-1:0] memory [WORDS];

  always_ff @(posedge write_clk) begin
    if (write_enable) begin
      for (int bit_index = 0; bit_index < BITS; bit_index++) begin
        if (write_mask[bit_index]) begin
          memory[write_address][bit_index] <= write_data[bit_index];
        end
      end
    end
  end

  // A read of the word being written in the same cycle is undefined in the macro, so the
  // model returns unknown data and a design that does it fails in simulation.
  always_ff @(posedge read_clk) begin
    if (read_enable) begin
      if (write_enable && write_address == read_address) begin
        read_data <= 'x;
      end else begin
        read_data <= memory[read_address];
      end
    end
  end

endmodule
