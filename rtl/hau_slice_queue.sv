// Queue taking up to two entries a cycle in order, with a registered head entry
module hau_slice_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 16,
  parameter bit GATE_ENTRIES = 1'b0
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,
  input  logic [1:0]       push_valid,
  input  logic [WIDTH-1:0] push_data0,
  input  logic [WIDTH-1:0] push_data1,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  input  logic             head_pop,
  output logic             load,
  output logic [WIDTH-1:0] load_data
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [WIDTH-1:0]        entry_data [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] second_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   count;
  logic [1:0]              push_count;

  // running sum of this cycle's writers
  assign second_pointer = write_pointer + POINTER_BITS'(push_valid[0]);
  assign push_count = 2'(push_valid[0]) + 2'(push_valid[1]);

  // storage
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic             write_first;
    logic             write_second;
    logic             write_enable;
    logic [WIDTH-1:0] write_data;
    logic [WIDTH-1:0] value;

    assign write_first = push_valid[0] && write_pointer == POINTER_BITS'(index);
    assign write_second = push_valid[1] && second_pointer == POINTER_BITS'(index);
    assign write_enable = write_first || write_second;
    assign write_data = write_first ? push_data0 : push_data1;
    assign entry_data[index] = value;

    if (GATE_ENTRIES) begin : g_gated
      logic gated_clk;

      hau_clock_gate u_clock_gate (
        .clk(clk),
        .enable(write_enable),
        .test_enable(scan_en),
        .gated_clk(gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        value <= write_data;
      end
    end else begin : g_plain
      always_ff @(posedge clk) begin
        if (write_enable) begin
          value <= write_data;
        end
      end
    end
  end

  // head register
  assign load = count != '0 && (!head_valid || head_pop);
  assign load_data = entry_data[read_pointer];

  always_ff @(posedge clk) begin
    if (load) begin
      head_data <= load_data;
    end
  end

  // pointers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      head_valid <= 1'b0;
    end else begin
      write_pointer <= write_pointer + POINTER_BITS'(push_count);
      read_pointer <= read_pointer + POINTER_BITS'(load);
      count <= count + (POINTER_BITS + 1)'(push_count) - (POINTER_BITS + 1)'(load);
      head_valid <= load || (head_valid && !head_pop);
    end
  end

endmodule
