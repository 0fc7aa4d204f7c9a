// Any-hit coalescer: eight bins keyed by shader, each up to 32 entries of 88 bits, in two SRAM
// pairs where a bin's entry p lies in pair p mod 2 at row p/2. Each cycle takes up to two
// any-hits from the slice buffers in round-robin order, the second only when it writes the other
// pair and stays inside its bin. A bin closes when full, when its timeout runs out, or as the
// oldest open bin when a new shader finds no free bin, and the launcher then drains it.
module hau_coalescer
  import hau_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [3:0]  slice_valid,
  output logic [3:0]  slice_ready,
  input  logic [7:0]  slice_shader [4],
  input  logic [87:0] slice_data [4],

  input  logic        coalesce_enable,
  input  logic [15:0] bin_timeout,

  output logic        ahit_valid,
  input  logic        ahit_ready,
  output logic        ahit_last,
  output logic [7:0]  ahit_shader,
  output logic [87:0] ahit_data
);

  typedef enum logic [1:0] {
    BIN_FREE,
    BIN_OPEN,
    BIN_CLOSED,
    BIN_LAUNCHING
  } bin_state_t;

  // Slice buffers, two entries each so that a slice can send every cycle
  logic [3:0]       head_valid;
  logic [3:0][7:0]  head_shader;
  logic [3:0][87:0] head_data;
  logic [3:0]       tail_valid;
  logic [3:0][7:0]  tail_shader;
  logic [3:0][87:0] tail_data;
  logic [3:0]       capture;
  logic [3:0]       take;

  assign capture = slice_valid & slice_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= '0;
      tail_valid <= '0;
      slice_ready <= '0;
    end else begin
      for (int slice = 0; slice < 4; slice++) begin
        if (head_valid[slice] && !take[slice]) begin
          tail_valid[slice] <= tail_valid[slice] || capture[slice];
          slice_ready[slice] <= !(tail_valid[slice] || capture[slice]);
        end else begin
          head_valid[slice] <= tail_valid[slice] || capture[slice];
          tail_valid[slice] <= tail_valid[slice] && capture[slice];
          slice_ready[slice] <= !(tail_valid[slice] && capture[slice]);
        end
      end
    end
  end

  // Each buffer entry loads through a clock gate of its own
  logic [3:0] head_load;
  logic [3:0] tail_load;

  always_comb begin
    for (int slice = 0; slice < 4; slice++) begin
      head_load[slice] = !(head_valid[slice] && !take[slice]) && (tail_valid[slice] || capture[slice]);
      tail_load[slice] = capture[slice] && ((head_valid[slice] && !take[slice]) || tail_valid[slice]);
    end
  end

  for (genvar slice = 0; slice < 4; slice++) begin : g_buffer
    logic head_clk;
    logic tail_clk;

    hau_clock_gate u_head_gate (
      .clk(clk),
      .enable(head_load[slice]),
      .test_enable(scan_en),
      .gated_clk(head_clk)
    );

    hau_clock_gate u_tail_gate (
      .clk(clk),
      .enable(tail_load[slice]),
      .test_enable(scan_en),
      .gated_clk(tail_clk)
    );

    always_ff @(posedge head_clk) begin
      head_shader[slice] <= tail_valid[slice] ? tail_shader[slice] : slice_shader[slice];
      head_data[slice] <= tail_valid[slice] ? tail_data[slice] : slice_data[slice];
    end

    always_ff @(posedge tail_clk) begin
      tail_shader[slice] <= slice_shader[slice];
      tail_data[slice] <= slice_data[slice];
    end
  end

  // Bin state
  bin_state_t  bin_state [8];
  logic [7:0]  bin_key [8];
  logic [5:0]  bin_count [8];
  logic [15:0] bin_timer [8];
  logic [27:0] opened_before;
  logic [7:0]  bin_free;
  logic [7:0]  bin_open;
  logic [7:0]  bin_closed;
  logic        launch_pending;

  always_comb begin
    for (int bin = 0; bin < 8; bin++) begin
      bin_free[bin] = bin_state[bin] == BIN_FREE;
      bin_open[bin] = bin_state[bin] == BIN_OPEN;
      bin_closed[bin] = bin_state[bin] == BIN_CLOSED;
    end
    launch_pending = (bin_free | bin_open) != 8'hFF;
  end

  // Lowest free bin. Only one bin opens in a cycle: a second any-hit that needs a new bin is
  // taken only beside a first one that wrote an odd position, so into an open bin.
  logic [2:0] first_free;
  logic       any_free;

  always_comb begin
    first_free = '0;
    any_free = 1'b0;
    for (int bin = 7; bin >= 0; bin--) begin
      if (bin_free[bin]) begin
        first_free = 3'(bin);
        any_free = 1'b1;
      end
    end
  end

  // Oldest open bin. The age order keeps one bit per pair of bins (i < j), set when bin i
  // opened before bin j.
  function automatic int pair_index(int lower, int upper);
    return lower * (15 - lower) / 2 + upper - lower - 1;
  endfunction

  logic [7:0] oldest;

  always_comb begin
    for (int bin = 0; bin < 8; bin++) begin
      oldest[bin] = bin_open[bin];
      for (int other = 0; other < 8; other++) begin
        if (other < bin && bin_open[other] && opened_before[pair_index(other, bin)]) begin
          oldest[bin] = 1'b0;
        end
        if (other > bin && bin_open[other] && !opened_before[pair_index(bin, other)]) begin
          oldest[bin] = 1'b0;
        end
      end
    end
  end

  // Open-bin lookup per slice
  logic [7:0] match [4];
  logic [3:0] hit;
  logic [2:0] hit_bin [4];
  logic [4:0] hit_position [4];

  always_comb begin
    for (int slice = 0; slice < 4; slice++) begin
      hit_bin[slice] = '0;
      hit_position[slice] = '0;
      for (int bin = 0; bin < 8; bin++) begin
        match[slice][bin] = bin_open[bin] && bin_key[bin] == head_shader[slice];
        if (match[slice][bin]) begin
          hit_bin[slice] = hit_bin[slice] | 3'(bin);
          hit_position[slice] = hit_position[slice] | bin_count[bin][4:0];
        end
      end
      hit[slice] = match[slice] != '0;
    end
  end

  // First and second waiting slice from the round-robin pointer
  logic [1:0] pointer;
  logic [1:0] first_slice;
  logic [1:0] second_slice;
  logic       first_valid;
  logic       second_valid;

  always_comb begin
    first_slice = '0;
    second_slice = '0;
    first_valid = 1'b0;
    second_valid = 1'b0;
    for (int offset = 0; offset < 4; offset++) begin
      if (head_valid[2'(pointer + offset)]) begin
        if (!first_valid) begin
          first_slice = 2'(pointer + offset);
          first_valid = 1'b1;
        end else if (!second_valid) begin
          second_slice = 2'(pointer + offset);
          second_valid = 1'b1;
        end
      end
    end
  end

  // Placement of the two any-hits
  logic       take_first;
  logic       take_second;
  logic       allocate_first;
  logic       allocate_second;
  logic [2:0] first_bin;
  logic [2:0] second_bin;
  logic [4:0] first_position;
  logic [4:0] second_position;
  logic       close_oldest;
  logic       same_shader;

  assign same_shader = head_shader[first_slice] == head_shader[second_slice];

  always_comb begin
    take_first = 1'b0;
    allocate_first = 1'b0;
    first_bin = hit_bin[first_slice];
    first_position = hit_position[first_slice];
    close_oldest = 1'b0;
    if (first_valid) begin
      if (hit[first_slice]) begin
        take_first = 1'b1;
      end else if (any_free) begin
        take_first = 1'b1;
        allocate_first = 1'b1;
        first_bin = first_free;
        first_position = '0;
      end else begin
        // Close one bin at a time, and only when none is already on its way out, because a
        // closed bin frees only after its last beat and repeated closing would empty every bin.
        close_oldest = !launch_pending;
      end
    end

    take_second = 1'b0;
    allocate_second = 1'b0;
    second_bin = hit_bin[second_slice];
    second_position = hit_position[second_slice];
    if (second_valid) begin
      if (!take_first) begin
        take_second = hit[second_slice];
      end else if (same_shader) begin
        second_bin = first_bin;
        second_position = first_position + 5'd1;
        take_second = coalesce_enable && first_position != 5'd31;
      end else if (hit[second_slice]) begin
        take_second = second_position[0] != first_position[0];
      end else begin
        allocate_second = 1'b1;
        second_bin = first_free;
        second_position = '0;
        take_second = first_position[0] && any_free;
      end
    end
  end

  always_comb begin
    take = '0;
    if (take_first) begin
      take[first_slice] = 1'b1;
    end
    if (take_second) begin
      take[second_slice] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= '0;
    end else if (take_first) begin
      pointer <= (take_second ? second_slice : first_slice) + 2'd1;
    end
  end

  // Bin updates
  logic [7:0] bin_launch;
  logic [7:0] bin_release;
  logic [7:0] allocate;
  logic [1:0] increment [8];
  logic [7:0] full;
  logic [7:0] expired;
  logic [15:0] timer_start;

  assign timer_start = bin_timeout == '0 ? 16'd1 : bin_timeout;

  always_comb begin
    for (int bin = 0; bin < 8; bin++) begin
      increment[bin] = 2'(take_first && first_bin == 3'(bin)) + 2'(take_second && second_bin == 3'(bin));
      allocate[bin] = (take_first && allocate_first && first_bin == 3'(bin))
                    || (take_second && allocate_second && second_bin == 3'(bin));
      full[bin] = (bin_count[bin] == 6'd31 && increment[bin] == 2'd1)
                || (bin_count[bin] == 6'd30 && increment[bin] == 2'd2);
      expired[bin] = bin_timer[bin] == 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int bin = 0; bin < 8; bin++) begin
        bin_state[bin] <= BIN_FREE;
        bin_count[bin] <= '0;
      end
      opened_before <= '0;
    end else begin
      for (int bin = 0; bin < 8; bin++) begin
        case (bin_state[bin])
          BIN_FREE: begin
            if (allocate[bin]) begin
              bin_state[bin] <= coalesce_enable ? BIN_OPEN : BIN_CLOSED;
            end
          end
          // With coalescing off every open bin closes, so each new any-hit is a batch of one.
          BIN_OPEN: begin
            if (full[bin] || expired[bin] || !coalesce_enable || (close_oldest && oldest[bin])) begin
              bin_state[bin] <= BIN_CLOSED;
            end
          end
          BIN_CLOSED: begin
            if (bin_launch[bin]) begin
              bin_state[bin] <= BIN_LAUNCHING;
            end
          end
          default: begin
            if (bin_release[bin]) begin
              bin_state[bin] <= BIN_FREE;
            end
          end
        endcase

        if (bin_release[bin]) begin
          bin_count[bin] <= '0;
        end else begin
          bin_count[bin] <= bin_count[bin] + 6'(increment[bin]);
        end

        // A bin opened in this cycle is younger than every other, and the first writer's bin
        // is older than the second's when both open together.
        for (int other = bin + 1; other < 8; other++) begin
          if (allocate[bin] && allocate[other]) begin
            opened_before[pair_index(bin, other)] <= first_bin == 3'(bin);
          end else if (allocate[bin]) begin
            opened_before[pair_index(bin, other)] <= 1'b0;
          end else if (allocate[other]) begin
            opened_before[pair_index(bin, other)] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int bin = 0; bin < 8; bin++) begin
      if (allocate[bin]) begin
        bin_key[bin] <= allocate_first && first_bin == 3'(bin) ? head_shader[first_slice] : head_shader[second_slice];
        bin_timer[bin] <= timer_start;
      end else if (bin_open[bin]) begin
        bin_timer[bin] <= bin_timer[bin] - 16'd1;
      end
    end
  end

  // SRAM write ports, one per pair, registered in front of the macros. A bin's last write
  // reaches the macro two cycles after the decision, and the launcher reads a closed bin at the
  // earliest in the cycle after that, so a row is never read and written in one cycle.
  logic        write_enable [2];
  logic [6:0]  write_address [2];
  logic [87:0] write_data [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_enable[0] <= 1'b0;
      write_enable[1] <= 1'b0;
    end else begin
      for (int pair = 0; pair < 2; pair++) begin
        write_enable[pair] <= (take_first && first_position[0] == pair[0])
                            || (take_second && second_position[0] == pair[0]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int pair = 0; pair < 2; pair++) begin
      if (take_first && first_position[0] == pair[0]) begin
        write_address[pair] <= {first_bin, first_position[4:1]};
        write_data[pair] <= head_data[first_slice];
      end else if (take_second && second_position[0] == pair[0]) begin
        write_address[pair] <= {second_bin, second_position[4:1]};
        write_data[pair] <= head_data[second_slice];
      end
    end
  end

  // SRAM pairs, bits 63:0 in the low macro and 87:64 in the high one
  logic [1:0]  read_enable;
  logic [3:0]  read_row;
  logic [2:0]  read_bin;
  logic [87:0] read_data [2];

  for (genvar pair = 0; pair < 2; pair++) begin : g_pair
    logic [63:0] low_data;
    logic [63:0] high_data;

    hau_sram_128x64 u_low (
      .clk(clk),
      .test_enable(scan_en),
      .write_enable(write_enable[pair]),
      .write_address(write_address[pair]),
      .write_data(write_data[pair][63:0]),
      .write_mask({64{1'b1}}),
      .read_enable(read_enable[pair]),
      .read_address({read_bin, read_row}),
      .read_data(low_data)
    );

    hau_sram_128x64 u_high (
      .clk(clk),
      .test_enable(scan_en),
      .write_enable(write_enable[pair]),
      .write_address(write_address[pair]),
      .write_data({40'd0, write_data[pair][87:64]}),
      .write_mask({40'd0, {24{1'b1}}}),
      .read_enable(read_enable[pair]),
      .read_address({read_bin, read_row}),
      .read_data(high_data)
    );

    assign read_data[pair] = {high_data[23:0], low_data};
  end

  hau_launcher u_launcher (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .bin_closed(bin_closed),
    .bin_count(bin_count),
    .bin_key(bin_key),
    .bin_launch(bin_launch),
    .bin_release(bin_release),
    .read_enable(read_enable),
    .read_row(read_row),
    .read_bin(read_bin),
    .read_data(read_data),
    .ahit_valid(ahit_valid),
    .ahit_ready(ahit_ready),
    .ahit_last(ahit_last),
    .ahit_shader(ahit_shader),
    .ahit_data(ahit_data)
  );

  // Write-port and capacity checks. The pair check holds in every state, because the second
  // any-hit of a cycle is taken only for the other pair. The bin and row checks read state that
  // only a reset sets, so they start after the first reset. Their enable is a sampled antecedent
  // rather than a disable, because a disable reads the values after the clock edge, when the
  // first reset has just cleared the state that the check sampled before it. reset_seen feeds
  // them alone, and synthesis drops it with them.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  pair_single_write: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(take_first && take_second && first_position[0] == second_position[0]));

  for (genvar bin = 0; bin < 8; bin++) begin : g_bin_check
    bin_no_overrun: assert property (@(posedge clk) reset_seen && rst_n === 1'b1
      |-> 7'(bin_count[bin]) + 7'(increment[bin]) <= 7'd32);
  end

  for (genvar pair = 0; pair < 2; pair++) begin : g_pair_check
    read_write_apart: assert property (@(posedge clk) reset_seen && rst_n === 1'b1
      |-> !(write_enable[pair] && read_enable[pair] && write_address[pair] == {read_bin, read_row}));
  end

endmodule
