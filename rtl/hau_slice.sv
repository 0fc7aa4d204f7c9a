// Ray slice: up to 32 ray contexts of eight slots that retire candidates in arrival order.
// Beats from the candidate buses queue as bodies and take slots together with the tags the
// merger assigns. A slot becomes ready when its opacity block is in the block store, and ready
// slots retire one a cycle into closest-hit updates, any-hits or drops. A ray's result leaves
// after its end slot retires, and its context is freed when the result is taken.
module hau_slice
  import hau_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [5:0]  scan_in,
  output logic [5:0]  scan_out,

  input  logic [1:0]  bus_valid,
  input  logic [1:0]  bus_hit,
  input  logic [1:0]  bus_end,
  input  logic [95:0] bus0_data,
  input  logic [95:0] bus1_data,
  output logic        body_pop,

  input  logic [1:0]  link_assign_valid,
  input  logic [4:0]  link_assign_tag0,
  input  logic [4:0]  link_assign_tag1,
  input  logic [1:0]  link_clear_valid,
  input  logic [4:0]  link_clear_tag0,
  input  logic [4:0]  link_clear_tag1,
  input  logic        link_block_valid,
  input  logic [4:0]  link_block_tag,
  input  logic [127:0] link_block_data,

  output logic [1:0]  retire_valid,
  output logic [4:0]  retire_tag0,
  output logic [4:0]  retire_tag1,

  output logic        anyhit_valid,
  input  logic        anyhit_ready,
  output logic [7:0]  anyhit_shader,
  output logic [85:0] anyhit_data,

  output logic        result_valid,
  input  logic        result_ready,
  output logic [15:0] result_ray,
  output logic        result_hit,
  output logic [31:0] result_distance,
  output logic [45:0] result_record,
  output logic [8:0]  result_anyhits,

  output logic        event_update,
  output logic        event_drop,
  output logic        event_beat_drop
);

  localparam int RAYS = RAYS_PER_SLICE;
  localparam int SLICE_BODY_BITS = CANDIDATE_BITS + 2;
  localparam int SLICE_ANYHIT_STORAGE = 4;
  localparam int SLICE_RESULT_STORAGE = 2;
  localparam int SLICE_ANYHIT_ENTRY_BITS = 94;
  localparam int SLICE_RESULT_ENTRY_BITS = 104;

  // Scan chains are stitched after placement.
  assign scan_out = '0;

  // Two reset stages, so the slice leaves reset two cycles after rst_n rises.
  logic reset_stage;
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_stage <= rst_n;
    reset_n <= reset_stage;
  end

  // input registers
  logic [1:0]                 bus_valid_in;
  logic [1:0]                 bus_hit_in;
  logic [1:0]                 bus_end_in;
  logic [CANDIDATE_BITS-1:0]  bus0_data_in;
  logic [CANDIDATE_BITS-1:0]  bus1_data_in;
  logic [1:0]                 assign_valid_in;
  logic [TAG_BITS-1:0]        assign_tag0_in;
  logic [TAG_BITS-1:0]        assign_tag1_in;
  logic [1:0]                 clear_valid_in;
  logic [TAG_BITS-1:0]        clear_tag0_in;
  logic [TAG_BITS-1:0]        clear_tag1_in;
  logic                       block_valid_in;
  logic [TAG_BITS-1:0]        block_tag_in;
  logic [BLOCK_DATA_BITS-1:0] block_data_in;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bus_valid_in <= '0;
      assign_valid_in <= '0;
      clear_valid_in <= '0;
      block_valid_in <= 1'b0;
    end else begin
      bus_valid_in <= bus_valid;
      assign_valid_in <= link_assign_valid;
      clear_valid_in <= link_clear_valid;
      block_valid_in <= link_block_valid;
    end
  end

  always_ff @(posedge clk) begin
    bus_hit_in <= bus_hit;
    bus_end_in <= bus_end;
    bus0_data_in <= bus0_data;
    bus1_data_in <= bus1_data;
    assign_tag0_in <= link_assign_tag0;
    assign_tag1_in <= link_assign_tag1;
    clear_tag0_in <= link_clear_tag0;
    clear_tag1_in <= link_clear_tag1;
    block_tag_in <= link_block_tag;
    block_data_in <= link_block_data;
  end

  // body queue
  logic                       body_valid;
  logic [SLICE_BODY_BITS-1:0] body_head;
  logic                       body_consumed;
  logic                       body_load;
  logic [SLICE_BODY_BITS-1:0] body_load_data;

  hau_slice_queue #(
    .WIDTH(SLICE_BODY_BITS),
    .DEPTH(BODY_QUEUE_DEPTH),
    .GATE_ENTRIES(1'b1)
  ) u_body_queue (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .push_valid(bus_valid_in),
    .push_data0({bus_hit_in[0], bus_end_in[0], bus0_data_in}),
    .push_data1({bus_hit_in[1], bus_end_in[1], bus1_data_in}),
    .head_valid(body_valid),
    .head_data(body_head),
    .head_pop(body_consumed),
    .load(body_load),
    .load_data(body_load_data)
  );

  // The head body's context is decoded as it loads, to keep the decode out of slot entry.
  logic [CONTEXT_BITS-1:0] load_context;
  logic [RAYS-1:0]         load_context_decoded;
  logic [RAYS-1:0]         body_context;
  logic                    body_in_range;

  assign load_context = body_load_data[RAY_LSB+CONTEXT_LSB +: CONTEXT_BITS];

  for (genvar ray = 0; ray < RAYS; ray++) begin : g_decode
    assign load_context_decoded[ray] = load_context == CONTEXT_BITS'(ray);
  end

  always_ff @(posedge clk) begin
    if (body_load) begin
      body_context <= load_context_decoded;
      body_in_range <= |load_context_decoded;
    end
  end

  logic                      body_hit;
  logic                      body_end;
  logic [CANDIDATE_BITS-1:0] body_data;

  assign {body_hit, body_end, body_data} = body_head;

  // tag queue
  logic                tag_valid;
  logic [TAG_BITS-1:0] tag_head;
  logic                tag_consumed;
  logic                tag_load;
  logic [TAG_BITS-1:0] tag_load_data;

  hau_slice_queue #(
    .WIDTH(TAG_BITS),
    .DEPTH(BODY_QUEUE_DEPTH),
    .GATE_ENTRIES(1'b0)
  ) u_tag_queue (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .push_valid(assign_valid_in),
    .push_data0(assign_tag0_in),
    .push_data1(assign_tag1_in),
    .head_valid(tag_valid),
    .head_data(tag_head),
    .head_pop(tag_consumed),
    .load(tag_load),
    .load_data(tag_load_data)
  );

  // block store
  logic                       tag_arrived;
  logic [TAG_BITS-1:0]        block_read_tag;
  logic [BLOCK_DATA_BITS-1:0] block_read_data;

  hau_slice_block_store u_block_store (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .clear_valid(clear_valid_in),
    .clear_tag0(clear_tag0_in),
    .clear_tag1(clear_tag1_in),
    .block_valid(block_valid_in),
    .block_tag(block_tag_in),
    .block_data(block_data_in),
    .lookup_tag(tag_head),
    .lookup_arrived(tag_arrived),
    .read_tag(block_read_tag),
    .read_data(block_read_data)
  );

  // scoreboard
  logic                      entry_write;
  logic [2:0]                entry_slot;
  logic                      entry_drop;
  logic                      entry_drop_tagged;
  logic                      anyhit_credit;
  logic                      result_credit;
  logic                      issue_slot;
  logic                      issue_result;
  logic                      read_valid;
  logic                      read_result;
  logic [RAYS-1:0]           read_context;
  logic [CONTEXT_BITS-1:0]   read_ray;
  logic [2:0]                read_slot;
  logic [TAG_BITS-1:0]       read_tag;
  logic                      read_end;
  logic                      read_bare;
  logic [RAY_TAG_BITS-1:0]   read_ray_tag;
  logic                      finish_valid;
  logic [RAYS-1:0]           finish_context;
  logic [RAYS-1:0]           free_context;

  hau_slice_scoreboard u_scoreboard (
    .clk(clk),
    .reset_n(reset_n),
    .body_valid(body_valid),
    .body_hit(body_hit),
    .body_end(body_end),
    .body_ray_tag(body_data[RAY_LSB+RAY_TAG_LSB +: RAY_TAG_BITS]),
    .body_context(body_context),
    .body_in_range(body_in_range),
    .body_pop(body_consumed),
    .tag_valid(tag_valid),
    .tag(tag_head),
    .tag_arrived(tag_arrived),
    .tag_pop(tag_consumed),
    .entry_write(entry_write),
    .entry_slot(entry_slot),
    .entry_drop(entry_drop),
    .entry_drop_tagged(entry_drop_tagged),
    .block_valid(block_valid_in),
    .block_tag(block_tag_in),
    .anyhit_credit(anyhit_credit),
    .result_credit(result_credit),
    .issue_slot(issue_slot),
    .issue_result(issue_result),
    .read_valid(read_valid),
    .read_result(read_result),
    .read_context(read_context),
    .read_ray(read_ray),
    .read_slot(read_slot),
    .read_tag(read_tag),
    .read_end(read_end),
    .read_bare(read_bare),
    .read_ray_tag(read_ray_tag),
    .finish_valid(finish_valid),
    .finish_context(finish_context),
    .free_context(free_context)
  );

  // candidate write register
  logic                      write_valid;
  logic [CONTEXT_BITS-1:0]   write_ray;
  logic [2:0]                write_slot;
  logic [61:0]               write_record;
  logic [MICRO_BITS-1:0]     write_micro;
  logic [3:0]                write_lane;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= entry_write;
    end
  end

  always_ff @(posedge clk) begin
    if (entry_write) begin
      write_ray <= body_data[RAY_LSB+CONTEXT_LSB +: CONTEXT_BITS];
      write_slot <= entry_slot;
      write_record <= {body_data[GEOMETRY_LSB +: GEOMETRY_BITS], body_data[PRIMITIVE_LSB +: PRIMITIVE_BITS], body_data[DISTANCE_LSB +: DISTANCE_BITS]};
      write_micro <= body_data[MICRO_LSB +: MICRO_BITS];
      write_lane <= 4'b0001 << entry_slot[1:0];
    end
  end

  // memories
  logic                     record_read_enable_low;
  logic                     record_read_enable_high;
  logic [6:0]               record_read_address;
  logic [63:0]              record_read_data_low;
  logic [63:0]              record_read_data_high;
  logic                     micro_read_enable;
  logic [5:0]               micro_read_address;
  logic [63:0]              micro_read_data;
  logic [63:0]              micro_write_mask;
  logic                     closest_read_enable;
  logic [CONTEXT_BITS-1:0]  closest_read_address;
  logic [RECORD_BITS-1:0]   closest_read_data;
  logic                     closest_write_enable;
  logic [CONTEXT_BITS-1:0]  closest_write_address;
  logic [RECORD_BITS-1:0]   closest_write_data;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    assign micro_write_mask[MICRO_BITS*lane +: MICRO_BITS] = {MICRO_BITS{write_lane[lane]}};
  end

  hau_sram_128x64 u_record_low (
    .clk(clk),
    .test_enable(scan_en),
    .write_enable(write_valid && !write_ray[4]),
    .write_address({write_ray[3:0], write_slot}),
    .write_data({2'b00, write_record}),
    .write_mask('1),
    .read_enable(record_read_enable_low),
    .read_address(record_read_address),
    .read_data(record_read_data_low)
  );

  hau_sram_128x64 u_record_high (
    .clk(clk),
    .test_enable(scan_en),
    .write_enable(write_valid && write_ray[4]),
    .write_address({write_ray[3:0], write_slot}),
    .write_data({2'b00, write_record}),
    .write_mask('1),
    .read_enable(record_read_enable_high),
    .read_address(record_read_address),
    .read_data(record_read_data_high)
  );

  hau_sram_64x64 u_micro (
    .clk(clk),
    .test_enable(scan_en),
    .write_enable(write_valid),
    .write_address({write_ray, write_slot[2]}),
    .write_data({4{write_micro}}),
    .write_mask(micro_write_mask),
    .read_enable(micro_read_enable),
    .read_address(micro_read_address),
    .read_data(micro_read_data)
  );

  hau_sram_32x46 u_closest (
    .clk(clk),
    .test_enable(scan_en),
    .write_enable(closest_write_enable),
    .write_address(closest_write_address),
    .write_data(closest_write_data),
    .write_mask('1),
    .read_enable(closest_read_enable),
    .read_address(closest_read_address),
    .read_data(closest_read_data)
  );

  // retirement
  logic                               anyhit_push;
  logic [SLICE_ANYHIT_ENTRY_BITS-1:0] anyhit_push_data;
  logic                               anyhit_taken;
  logic                               result_push;
  logic [SLICE_RESULT_ENTRY_BITS-1:0] result_push_data;
  logic                               result_taken;
  logic                               retire_decided;
  logic [TAG_BITS-1:0]                retire_decided_tag;
  logic                               decided_update;
  logic                               decided_drop;

  hau_slice_retire #(
    .ANYHIT_DEPTH(SLICE_ANYHIT_STORAGE + 1),
    .RESULT_DEPTH(SLICE_RESULT_STORAGE + 1)
  ) u_retire (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .issue_slot(issue_slot),
    .issue_result(issue_result),
    .anyhit_credit(anyhit_credit),
    .result_credit(result_credit),
    .read_valid(read_valid),
    .read_result(read_result),
    .read_context(read_context),
    .read_ray(read_ray),
    .read_slot(read_slot),
    .read_tag(read_tag),
    .read_end(read_end),
    .read_bare(read_bare),
    .read_ray_tag(read_ray_tag),
    .record_read_enable_low(record_read_enable_low),
    .record_read_enable_high(record_read_enable_high),
    .record_read_address(record_read_address),
    .record_read_data_low(record_read_data_low),
    .record_read_data_high(record_read_data_high),
    .micro_read_enable(micro_read_enable),
    .micro_read_address(micro_read_address),
    .micro_read_data(micro_read_data),
    .closest_read_enable(closest_read_enable),
    .closest_read_address(closest_read_address),
    .closest_read_data(closest_read_data),
    .closest_write_enable(closest_write_enable),
    .closest_write_address(closest_write_address),
    .closest_write_data(closest_write_data),
    .block_read_tag(block_read_tag),
    .block_read_data(block_read_data),
    .anyhit_push(anyhit_push),
    .anyhit_push_data(anyhit_push_data),
    .anyhit_taken(anyhit_taken),
    .result_push(result_push),
    .result_push_data(result_push_data),
    .result_taken(result_taken),
    .finish_valid(finish_valid),
    .finish_context(finish_context),
    .free_context(free_context),
    .retire_valid(retire_decided),
    .retire_tag(retire_decided_tag),
    .update(decided_update),
    .drop(decided_drop)
  );

  // output queues
  logic [SLICE_ANYHIT_ENTRY_BITS-1:0] anyhit_entry;
  logic [SLICE_RESULT_ENTRY_BITS-1:0] result_entry;

  hau_slice_output_fifo #(
    .WIDTH(SLICE_ANYHIT_ENTRY_BITS),
    .STORAGE_DEPTH(SLICE_ANYHIT_STORAGE)
  ) u_anyhit_fifo (
    .clk(clk),
    .reset_n(reset_n),
    .push_valid(anyhit_push),
    .push_data(anyhit_push_data),
    .out_valid(anyhit_valid),
    .out_data(anyhit_entry),
    .out_ready(anyhit_ready),
    .taken(anyhit_taken)
  );

  assign {anyhit_shader, anyhit_data} = anyhit_entry;

  hau_slice_output_fifo #(
    .WIDTH(SLICE_RESULT_ENTRY_BITS),
    .STORAGE_DEPTH(SLICE_RESULT_STORAGE)
  ) u_result_fifo (
    .clk(clk),
    .reset_n(reset_n),
    .push_valid(result_push),
    .push_data(result_push_data),
    .out_valid(result_valid),
    .out_data(result_entry),
    .out_ready(result_ready),
    .taken(result_taken)
  );

  assign {result_anyhits, result_record, result_distance, result_hit, result_ray} = result_entry;

  // The context of a taken result is freed one cycle later.
  logic [CONTEXT_BITS-1:0] result_context;

  assign result_context = result_ray[CONTEXT_BITS-1:0];

  for (genvar ray = 0; ray < RAYS; ray++) begin : g_free
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        free_context[ray] <= 1'b0;
      end else begin
        free_context[ray] <= result_taken && result_context == CONTEXT_BITS'(ray);
      end
    end
  end

  // retirement reports and events
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      retire_valid <= '0;
      retire_tag0 <= '0;
      retire_tag1 <= '0;
      body_pop <= 1'b0;
      event_update <= 1'b0;
      event_drop <= 1'b0;
      event_beat_drop <= 1'b0;
    end else begin
      retire_valid[0] <= retire_decided || entry_drop_tagged;
      retire_valid[1] <= retire_decided && entry_drop_tagged;
      retire_tag0 <= retire_decided ? retire_decided_tag : tag_head;
      retire_tag1 <= tag_head;
      body_pop <= body_load;
      event_update <= decided_update;
      event_drop <= decided_drop;
      event_beat_drop <= entry_drop;
    end
  end

endmodule
