// Retirement pipeline of a slice: read, select, decide.
// A picked slot reads its candidate record, micro-triangle word and opacity block, selects its
// 2-bit state and is decided against its ray's closest distance, whose read, compare and
// write-back close in one cycle so that back-to-back retirements of one ray commit at full rate.
// A result pass reads the ray's closest-hit record and sends the result.
module hau_slice_retire
  import hau_pkg::*;
#(
  parameter int ANYHIT_DEPTH = 5,
  parameter int RESULT_DEPTH = 2
) (
  input  logic                       clk,
  input  logic                       reset_n,
  input  logic                       scan_en,

  input  logic                       issue_slot,
  input  logic                       issue_result,
  output logic                       anyhit_credit,
  output logic                       result_credit,

  input  logic                       read_valid,
  input  logic                       read_result,
  input  logic [RAYS_PER_SLICE-1:0]  read_context,
  input  logic [CONTEXT_BITS-1:0]    read_ray,
  input  logic [2:0]                 read_slot,
  input  logic [TAG_BITS-1:0]        read_tag,
  input  logic                       read_end,
  input  logic                       read_bare,
  input  logic [RAY_TAG_BITS-1:0]    read_ray_tag,

  output logic                       record_read_enable_low,
  output logic                       record_read_enable_high,
  output logic [6:0]                 record_read_address,
  input  logic [63:0]                record_read_data_low,
  input  logic [63:0]                record_read_data_high,
  output logic                       micro_read_enable,
  output logic [5:0]                 micro_read_address,
  input  logic [63:0]                micro_read_data,
  output logic                       closest_read_enable,
  output logic [CONTEXT_BITS-1:0]    closest_read_address,
  input  logic [RECORD_BITS-1:0]     closest_read_data,
  output logic                       closest_write_enable,
  output logic [CONTEXT_BITS-1:0]    closest_write_address,
  output logic [RECORD_BITS-1:0]     closest_write_data,

  output logic [TAG_BITS-1:0]        block_read_tag,
  input  logic [BLOCK_DATA_BITS-1:0] block_read_data,

  output logic                       anyhit_push,
  output logic [93:0]                anyhit_push_data,
  input  logic                       anyhit_taken,
  output logic                       result_push,
  output logic [103:0]               result_push_data,
  input  logic                       result_taken,

  output logic                       finish_valid,
  output logic [RAYS_PER_SLICE-1:0]  finish_context,
  input  logic [RAYS_PER_SLICE-1:0]  free_context,

  output logic                       retire_valid,
  output logic [TAG_BITS-1:0]        retire_tag,
  output logic                       update,
  output logic                       drop
);

  localparam int RAYS = RAYS_PER_SLICE;

  // read stage: memories are addressed straight from the pick registers
  assign record_read_enable_low = read_valid && !read_result && !read_ray[4];
  assign record_read_enable_high = read_valid && !read_result && read_ray[4];
  assign record_read_address = {read_ray[3:0], read_slot};
  assign micro_read_enable = read_valid && !read_result;
  assign micro_read_address = {read_ray, read_slot[2]};
  assign closest_read_enable = read_valid && read_result;
  assign closest_read_address = read_ray;

  // select stage
  logic                      select_valid;
  logic                      select_result;
  logic [RAYS-1:0]           select_context;
  logic [CONTEXT_BITS-1:0]   select_ray;
  logic [1:0]                select_lane;
  logic [TAG_BITS-1:0]       select_tag;
  logic                      select_end;
  logic                      select_bare;
  logic [RAY_TAG_BITS-1:0]   select_ray_tag;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    select_result <= read_result;
    select_context <= read_context;
    select_ray <= read_ray;
    select_lane <= read_slot[1:0];
    select_tag <= read_tag;
    select_end <= read_end;
    select_bare <= read_bare;
    select_ray_tag <= read_ray_tag;
  end

  assign block_read_tag = select_tag;

  logic [63:0]                candidate_record;
  logic [MICRO_BITS-1:0]      lane_micro;
  logic [1:0]                 select_state;
  logic [DISTANCE_BITS-1:0]   select_distance;
  logic [PRIMITIVE_BITS-1:0]  select_primitive;
  logic [GEOMETRY_BITS-1:0]   select_geometry;
  logic [MICRO_BITS-1:0]      select_micro;

  assign candidate_record = select_ray[4] ? record_read_data_high : record_read_data_low;
  assign lane_micro = micro_read_data[MICRO_BITS*select_lane +: MICRO_BITS];
  assign select_state = block_read_data[2*lane_micro[5:0] +: 2];

  // A result pass carries the closest-hit record in the candidate fields.
  always_comb begin
    if (select_result) begin
      select_distance = '0;
      select_primitive = closest_read_data[21:0];
      select_geometry = closest_read_data[29:22];
      select_micro = closest_read_data[45:30];
    end else begin
      select_distance = candidate_record[31:0];
      select_primitive = candidate_record[53:32];
      select_geometry = candidate_record[61:54];
      select_micro = lane_micro;
    end
  end

  // decide stage
  logic                      decide_valid;
  logic                      decide_result;
  logic [RAYS-1:0]           decide_context;
  logic [CONTEXT_BITS-1:0]   decide_ray;
  logic [TAG_BITS-1:0]       decide_tag;
  logic                      decide_end;
  logic                      decide_bare;
  logic [RAY_TAG_BITS-1:0]   decide_ray_tag;
  logic [1:0]                decide_state;
  logic [DISTANCE_BITS-1:0]  decide_distance;
  logic [PRIMITIVE_BITS-1:0] decide_primitive;
  logic [GEOMETRY_BITS-1:0]  decide_geometry;
  logic [MICRO_BITS-1:0]     decide_micro;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      decide_valid <= 1'b0;
    end else begin
      decide_valid <= select_valid;
    end
  end

  always_ff @(posedge clk) begin
    decide_result <= select_result;
    decide_context <= select_context;
    decide_ray <= select_ray;
    decide_tag <= select_tag;
    decide_end <= select_end;
    decide_bare <= select_bare;
    decide_ray_tag <= select_ray_tag;
    decide_state <= select_state;
    decide_distance <= select_distance;
    decide_primitive <= select_primitive;
    decide_geometry <= select_geometry;
    decide_micro <= select_micro;
  end

  // per-ray closest distance and any-hit count
  logic [DISTANCE_BITS-1:0]     closest_distance [RAYS];
  logic [ANYHIT_COUNT_BITS-1:0] anyhit_count [RAYS];
  logic [DISTANCE_BITS-1:0]     current_distance;
  logic [ANYHIT_COUNT_BITS-1:0] current_count;

  always_comb begin
    current_distance = '0;
    current_count = '0;
    for (int ray = 0; ray < RAYS; ray++) begin
      current_distance = current_distance | (closest_distance[ray] & {DISTANCE_BITS{decide_context[ray]}});
      current_count = current_count | (anyhit_count[ray] & {ANYHIT_COUNT_BITS{decide_context[ray]}});
    end
  end

  logic decide_slot;
  logic decide_candidate;
  logic nearer;
  logic anyhit;

  assign decide_slot = decide_valid && !decide_result;
  assign decide_candidate = decide_slot && !decide_bare;
  assign nearer = decide_distance < current_distance;
  assign update = decide_candidate && nearer && decide_state == STATE_OPAQUE;
  assign anyhit = decide_candidate && nearer && decide_state[1];
  assign drop = decide_candidate && !update && !anyhit;
  assign retire_valid = decide_candidate;
  assign retire_tag = decide_tag;
  assign finish_valid = decide_slot && decide_end;
  assign finish_context = decide_context;

  for (genvar ray = 0; ray < RAYS; ray++) begin : g_ray
    logic                     write_here;
    logic                     restart;
    logic                     gated_clk;
    logic [DISTANCE_BITS-1:0] distance;

    assign write_here = update && decide_context[ray];
    assign restart = !reset_n || free_context[ray];
    assign closest_distance[ray] = distance;

    hau_clock_gate u_clock_gate (
      .clk(clk),
      .enable(write_here || restart),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      distance <= restart ? DISTANCE_INFINITY : decide_distance;
    end

    always_ff @(posedge clk) begin
      if (restart) begin
        anyhit_count[ray] <= '0;
      end else if (anyhit && decide_context[ray]) begin
        anyhit_count[ray] <= current_count + 1'b1;
      end
    end
  end

  // outputs of a decision
  logic                   result_hit;
  logic [RECORD_BITS-1:0] result_record;

  assign anyhit_push = anyhit;
  assign anyhit_push_data = {decide_geometry, decide_micro, decide_primitive, decide_distance, decide_ray_tag, decide_ray};
  assign result_push = decide_valid && decide_result;
  assign result_hit = current_distance != DISTANCE_INFINITY;
  assign result_record = {decide_micro, decide_geometry, decide_primitive} & {RECORD_BITS{result_hit}};
  assign result_push_data = {current_count, result_record, current_distance, result_hit, decide_ray_tag, decide_ray};

  // closest-hit record write
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      closest_write_enable <= 1'b0;
    end else begin
      closest_write_enable <= update;
    end
  end

  always_ff @(posedge clk) begin
    closest_write_address <= decide_ray;
    closest_write_data <= {decide_micro, decide_geometry, decide_primitive};
  end

  // Output credits cover every pass in flight, so a stalled output never loses a decision.
  // A slot pass that ends without an any-hit returns its credit at the decide stage.
  localparam int CREDIT_BITS = $clog2(ANYHIT_DEPTH + 1);
  localparam int RESULT_CREDIT_BITS = $clog2(RESULT_DEPTH + 1);

  logic [CREDIT_BITS-1:0]        anyhit_credits;
  logic [RESULT_CREDIT_BITS-1:0] result_credits;
  logic                   anyhit_returned;

  assign anyhit_returned = decide_slot && !anyhit;
  assign anyhit_credit = anyhit_credits != '0;
  assign result_credit = result_credits != '0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      anyhit_credits <= CREDIT_BITS'(ANYHIT_DEPTH);
      result_credits <= RESULT_CREDIT_BITS'(RESULT_DEPTH);
    end else begin
      anyhit_credits <= anyhit_credits - CREDIT_BITS'(issue_slot) + CREDIT_BITS'(anyhit_taken) + CREDIT_BITS'(anyhit_returned);
      result_credits <= result_credits - RESULT_CREDIT_BITS'(issue_result) + RESULT_CREDIT_BITS'(result_taken);
    end
  end

endmodule
