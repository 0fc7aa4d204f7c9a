// Sends closed bins out on the any-hit port, one SRAM read a cycle, as consecutive beats with
// ahit_last on the final one. Reads are issued only while the output queue (the port register
// and two more entries) has room for everything already in flight, so ahit_ready held low
// never loses or repeats a beat. A bin is released when its last beat is transferred. Registers
// without a reset load through clock gates, and those with one keep their enables in logic, so
// that a reset reaches them whatever the port does.
module hau_launcher
  import hau_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Bin state from the coalescer
  input  logic [7:0]  bin_closed,
  input  logic [5:0]  bin_count [8],
  input  logic [7:0]  bin_key [8],
  output logic [7:0]  bin_launch,
  output logic [7:0]  bin_release,

  // Read ports of the two SRAM pairs
  output logic [1:0]  read_enable,
  output logic [3:0]  read_row,
  output logic [2:0]  read_bin,
  input  logic [87:0] read_data [2],

  output logic        ahit_valid,
  input  logic        ahit_ready,
  output logic        ahit_last,
  output logic [7:0]  ahit_shader,
  output logic [87:0] ahit_data
);

  localparam int QUEUE_DEPTH = 3;

  // Bin selection, round robin over closed bins
  logic [2:0] launch_pointer;
  logic [2:0] pick;
  logic       pick_valid;

  always_comb begin
    pick = '0;
    for (int offset = 7; offset >= 0; offset--) begin
      if (bin_closed[3'(launch_pointer + offset)]) begin
        pick = 3'(launch_pointer + offset);
      end
    end
    pick_valid = bin_closed != '0;
  end

  // Active bin and read issue
  logic       active;
  logic [2:0] active_bin;
  logic [4:0] read_index;
  logic [4:0] final_index;
  logic [7:0] active_shader;
  logic [1:0] queue_count;
  logic       arrive_valid;
  logic       issue;
  logic       final_read;
  logic       load;
  logic       start;

  assign issue = active && (3'(queue_count) + 3'(arrive_valid) < 3'(QUEUE_DEPTH));
  assign final_read = issue && read_index == final_index;
  assign load = !active || final_read;
  assign start = load && pick_valid;

  assign read_enable[0] = issue && !read_index[0];
  assign read_enable[1] = issue && read_index[0];
  assign read_row = read_index[4:1];
  assign read_bin = active_bin;

  always_comb begin
    bin_launch = '0;
    if (start) begin
      bin_launch[pick] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      launch_pointer <= '0;
    end else begin
      if (start) begin
        active <= 1'b1;
        launch_pointer <= pick + 3'd1;
      end else if (final_read) begin
        active <= 1'b0;
      end
    end
  end

  // Bin parameters, loaded at the start of a bin
  logic start_clk;

  hau_clock_gate u_start_gate (
    .clk(clk),
    .enable(start),
    .test_enable(scan_en),
    .gated_clk(start_clk)
  );

  always_ff @(posedge start_clk) begin
    active_bin <= pick;
    active_shader <= bin_key[pick];
    final_index <= 5'(bin_count[pick] - 6'd1);
  end

  // Read index
  logic index_clk;

  hau_clock_gate u_index_gate (
    .clk(clk),
    .enable(start || issue),
    .test_enable(scan_en),
    .gated_clk(index_clk)
  );

  always_ff @(posedge index_clk) begin
    read_index <= start ? '0 : read_index + 5'd1;
  end

  // SRAM read data arrives the cycle after the read
  logic       arrive_pair;
  logic       arrive_last;
  logic [2:0] arrive_bin;
  logic [7:0] arrive_shader;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrive_valid <= 1'b0;
    end else begin
      arrive_valid <= issue;
    end
  end

  logic arrive_clk;

  hau_clock_gate u_arrive_gate (
    .clk(clk),
    .enable(issue),
    .test_enable(scan_en),
    .gated_clk(arrive_clk)
  );

  always_ff @(posedge arrive_clk) begin
    arrive_pair <= read_index[0];
    arrive_last <= final_read;
    arrive_bin <= active_bin;
    arrive_shader <= active_shader;
  end

  // Output queue, entry 0 is the port register
  logic [QUEUE_DEPTH-1:0]       queue_valid;
  logic [QUEUE_DEPTH-1:0][87:0] queue_data;
  logic                         queue_last [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0][7:0]  queue_shader;
  logic [QUEUE_DEPTH-1:0][2:0]  queue_bin;
  logic                         pop;
  logic [1:0]                   push_position;
  logic [QUEUE_DEPTH-1:0]       push;
  logic [QUEUE_DEPTH-1:0]       shift;

  assign pop = queue_valid[0] && ahit_ready;
  assign push_position = queue_count - 2'(pop);

  always_comb begin
    queue_count = '0;
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      queue_count = queue_count + 2'(queue_valid[entry]);
    end
  end

  always_comb begin
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      push[entry] = arrive_valid && push_position == 2'(entry);
      shift[entry] = pop && entry < QUEUE_DEPTH - 1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_valid <= '0;
    end else begin
      for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
        if (arrive_valid && push_position == 2'(entry)) begin
          queue_valid[entry] <= 1'b1;
        end else if (pop) begin
          queue_valid[entry] <= entry < QUEUE_DEPTH - 1 ? queue_valid[entry+1] : 1'b0;
        end
      end
    end
  end

  // Entry data, each entry behind its own gate
  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_entry
    logic entry_clk;

    hau_clock_gate u_entry_gate (
      .clk(clk),
      .enable(push[entry] || shift[entry]),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    if (entry < QUEUE_DEPTH - 1) begin : g_shift
      always_ff @(posedge entry_clk) begin
        queue_data[entry] <= push[entry] ? read_data[arrive_pair] : queue_data[entry+1];
        queue_shader[entry] <= push[entry] ? arrive_shader : queue_shader[entry+1];
        queue_bin[entry] <= push[entry] ? arrive_bin : queue_bin[entry+1];
      end
    end else begin : g_last
      always_ff @(posedge entry_clk) begin
        queue_data[entry] <= read_data[arrive_pair];
        queue_shader[entry] <= arrive_shader;
        queue_bin[entry] <= arrive_bin;
      end
    end
  end

  // The last flag frames batches on the port, so it is known from reset on like the valid
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      if (!rst_n) begin
        queue_last[entry] <= 1'b0;
      end else if (arrive_valid && push_position == 2'(entry)) begin
        queue_last[entry] <= arrive_last;
      end else if (pop && entry < QUEUE_DEPTH - 1) begin
        queue_last[entry] <= queue_last[entry+1];
      end
    end
  end

  assign ahit_valid = queue_valid[0];
  assign ahit_last = queue_last[0];
  assign ahit_shader = queue_shader[0];
  assign ahit_data = queue_data[0];

  always_comb begin
    bin_release = '0;
    if (pop && queue_last[0]) begin
      bin_release[queue_bin[0]] = 1'b1;
    end
  end

endmodule
