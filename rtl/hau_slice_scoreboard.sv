// Ray contexts and their slots, with slot entry and the retirement pick.
// The head body takes the next slot of its context, or is dropped when the context is closing,
// owned by another ray tag or out of range. Each cycle one ray whose head slot is ready is
// picked round robin for retirement, and a ray whose end has retired is picked ahead of that
// to send its result.
module hau_slice_scoreboard
  import hau_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset_n,

  input  logic                      body_valid,
  input  logic                      body_hit,
  input  logic                      body_end,
  input  logic [RAY_TAG_BITS-1:0]   body_ray_tag,
  input  logic [RAYS_PER_SLICE-1:0] body_context,
  input  logic                      body_in_range,
  output logic                      body_pop,

  input  logic                      tag_valid,
  input  logic [TAG_BITS-1:0]       tag,
  input  logic                      tag_arrived,
  output logic                      tag_pop,

  output logic                      entry_write,
  output logic [2:0]                entry_slot,
  output logic                      entry_drop,
  output logic                      entry_drop_tagged,

  input  logic                      block_valid,
  input  logic [TAG_BITS-1:0]       block_tag,

  input  logic                      anyhit_credit,
  input  logic                      result_credit,
  output logic                      issue_slot,
  output logic                      issue_result,

  output logic                      read_valid,
  output logic                      read_result,
  output logic [RAYS_PER_SLICE-1:0] read_context,
  output logic [CONTEXT_BITS-1:0]   read_ray,
  output logic [2:0]                read_slot,
  output logic [TAG_BITS-1:0]       read_tag,
  output logic                      read_end,
  output logic                      read_bare,
  output logic [RAY_TAG_BITS-1:0]   read_ray_tag,

  input  logic                      finish_valid,
  input  logic [RAYS_PER_SLICE-1:0] finish_context,
  input  logic [RAYS_PER_SLICE-1:0] free_context
);

  localparam int RAYS = RAYS_PER_SLICE;
  localparam int SLOTS = SLOTS_PER_RAY;
  localparam int SLICE_SLOT_BITS = $clog2(SLOTS_PER_RAY);
  localparam int SLICE_COUNT_BITS = SLICE_SLOT_BITS + 1;

  typedef enum logic [1:0] {
    CONTEXT_IDLE,
    CONTEXT_OPEN,
    CONTEXT_CLOSING
  } context_state_t;

  // per ray
  context_state_t              context_state [RAYS];
  logic [RAY_TAG_BITS-1:0]     ray_tag [RAYS];
  logic [SLICE_SLOT_BITS-1:0]  head [RAYS];
  logic [SLICE_SLOT_BITS-1:0]  tail [RAYS];
  logic [SLICE_COUNT_BITS-1:0] count [RAYS];
  logic [RAYS-1:0]             result_pending;

  // per slot
  logic [SLOTS-1:0]            slot_in_use [RAYS];
  logic [SLOTS-1:0]            slot_ready [RAYS];
  logic [SLOTS-1:0]            slot_end [RAYS];
  logic [SLOTS-1:0]            slot_bare [RAYS];
  logic [TAG_BITS-1:0]         slot_tag [RAYS][SLOTS];

  // selected context of the head body
  logic                        selected_open;
  logic                        selected_closing;
  logic                        selected_full;
  logic [RAY_TAG_BITS-1:0]     selected_ray_tag;
  logic                        owner_match;
  logic                        reject;
  logic                        entry_go;
  logic                        enter;
  logic                        drop;
  logic                        slot_ready_at_write;

  always_comb begin
    context_state_t state_bits;

    state_bits = CONTEXT_IDLE;
    selected_full = 1'b0;
    selected_ray_tag = '0;
    entry_slot = '0;
    for (int ray = 0; ray < RAYS; ray++) begin
      state_bits = context_state_t'(state_bits | (context_state[ray] & {2{body_context[ray]}}));
      selected_full = selected_full | (count[ray][SLICE_SLOT_BITS] & body_context[ray]);
      selected_ray_tag = selected_ray_tag | (ray_tag[ray] & {RAY_TAG_BITS{body_context[ray]}});
      entry_slot = entry_slot | (tail[ray] & {SLICE_SLOT_BITS{body_context[ray]}});
    end
    selected_open = state_bits == CONTEXT_OPEN;
    selected_closing = state_bits == CONTEXT_CLOSING;
  end

  // entry decision
  assign owner_match = selected_ray_tag == body_ray_tag;
  assign reject = !body_in_range || (!body_hit && !body_end) || selected_closing || (selected_open && !owner_match);
  assign entry_go = body_valid && (tag_valid || !body_hit);
  assign drop = entry_go && reject;
  assign enter = entry_go && !reject && !selected_full;
  assign body_pop = drop || enter;
  assign tag_pop = body_pop && body_hit;
  assign entry_write = enter && body_hit;
  assign entry_drop = drop;
  assign entry_drop_tagged = drop && body_hit;
  assign slot_ready_at_write = !body_hit || tag_arrived;

  // retirement requests
  logic [RAYS-1:0] head_ready;
  logic [RAYS-1:0] write_conflict;
  logic [RAYS-1:0] slot_request;
  logic            entry_may_write;
  logic [RAYS-1:0] slot_grant;
  logic            slot_any;
  logic [RAYS-1:0] result_grant;
  logic            result_any;
  logic [RAYS-1:0] issue_context;
  logic [RAYS-1:0] slot_picked;
  logic [RAYS-1:0] result_picked;

  // A micro-triangle word holds four slots of one ray, so a slot write and a retirement read can
  // meet on one word, which the macro does not allow. The ray's read is held back for that cycle.
  assign entry_may_write = body_valid && body_hit && tag_valid;

  for (genvar ray = 0; ray < RAYS; ray++) begin : g_request
    assign write_conflict[ray] = entry_may_write && body_context[ray] && !count[ray][SLICE_SLOT_BITS] && head[ray][SLICE_SLOT_BITS-1] == tail[ray][SLICE_SLOT_BITS-1];
    assign slot_request[ray] = head_ready[ray] && !write_conflict[ray];
  end

  // pick
  assign issue_result = result_any && result_credit;
  assign issue_slot = slot_any && anyhit_credit && !issue_result;
  assign issue_context = issue_result ? result_grant : slot_grant;
  assign slot_picked = slot_grant & {RAYS{issue_slot}};
  assign result_picked = result_grant & {RAYS{issue_result}};

  hau_slice_arbiter #(
    .WIDTH(RAYS)
  ) u_slot_arbiter (
    .clk(clk),
    .reset_n(reset_n),
    .request(slot_request),
    .advance(issue_slot),
    .grant(slot_grant),
    .any(slot_any)
  );

  hau_slice_arbiter #(
    .WIDTH(RAYS)
  ) u_result_arbiter (
    .clk(clk),
    .reset_n(reset_n),
    .request(result_pending),
    .advance(issue_result),
    .grant(result_grant),
    .any(result_any)
  );

  // read stage registers
  logic [CONTEXT_BITS-1:0]    issue_ray;
  logic [SLICE_SLOT_BITS-1:0] issue_slot_index;

  always_comb begin
    issue_ray = '0;
    issue_slot_index = '0;
    for (int ray = 0; ray < RAYS; ray++) begin
      issue_ray = issue_ray | (CONTEXT_BITS'(ray) & {CONTEXT_BITS{issue_context[ray]}});
      issue_slot_index = issue_slot_index | (head[ray] & {SLICE_SLOT_BITS{slot_grant[ray]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= issue_slot || issue_result;
    end
  end

  always_ff @(posedge clk) begin
    read_result <= issue_result;
    read_context <= issue_context;
    read_ray <= issue_ray;
    read_slot <= issue_slot_index;
  end

  // slot and ray fields for the read stage
  always_comb begin
    logic [TAG_BITS+1:0] slot_fields;

    slot_fields = '0;
    read_ray_tag = '0;
    for (int ray = 0; ray < RAYS; ray++) begin
      slot_fields = slot_fields | ({slot_tag[ray][read_slot], slot_end[ray][read_slot], slot_bare[ray][read_slot]} & {(TAG_BITS + 2){read_context[ray]}});
      read_ray_tag = read_ray_tag | (ray_tag[ray] & {RAY_TAG_BITS{read_context[ray]}});
    end
    {read_tag, read_end, read_bare} = slot_fields;
  end

  // context and slot state
  for (genvar ray = 0; ray < RAYS; ray++) begin : g_context
    logic                        enter_here;
    logic                        pick_here;
    logic [SLOTS-1:0]            ready_kept;
    logic [SLICE_SLOT_BITS-1:0]  head_next;
    logic [SLICE_COUNT_BITS-1:0] count_entered;

    assign enter_here = enter && body_context[ray];
    assign pick_here = slot_picked[ray];
    assign head_next = head[ray] + 1'b1;
    assign count_entered = count[ray] + SLICE_COUNT_BITS'(enter_here);

    // The head slot's readiness is kept in a register so that the pick starts from flops.
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        head_ready[ray] <= 1'b0;
      end else if (pick_here) begin
        head_ready[ray] <= ready_kept[head_next];
      end else begin
        head_ready[ray] <= ready_kept[head[ray]];
      end
    end

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        context_state[ray] <= CONTEXT_IDLE;
        head[ray] <= '0;
        tail[ray] <= '0;
        count[ray] <= '0;
        result_pending[ray] <= 1'b0;
      end else begin
        if (free_context[ray]) begin
          context_state[ray] <= CONTEXT_IDLE;
        end else if (enter_here) begin
          context_state[ray] <= body_end ? CONTEXT_CLOSING : CONTEXT_OPEN;
        end
        if (pick_here) begin
          head[ray] <= head_next;
          count[ray] <= count_entered - 1'b1;
        end else begin
          count[ray] <= count_entered;
        end
        tail[ray] <= tail[ray] + SLICE_SLOT_BITS'(enter_here);
        if (finish_valid && finish_context[ray]) begin
          result_pending[ray] <= 1'b1;
        end else if (result_picked[ray]) begin
          result_pending[ray] <= 1'b0;
        end
      end
    end

    // The first beat of an idle context claims it for its ray tag.
    always_ff @(posedge clk) begin
      if (enter_here && context_state[ray] == CONTEXT_IDLE) begin
        ray_tag[ray] <= body_ray_tag;
      end
    end

    for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
      logic write_here;
      logic free_here;
      logic block_here;

      assign write_here = enter_here && tail[ray] == SLICE_SLOT_BITS'(slot);
      assign free_here = pick_here && head[ray] == SLICE_SLOT_BITS'(slot);
      assign block_here = block_valid && slot_in_use[ray][slot] && slot_tag[ray][slot] == block_tag;
      assign ready_kept[slot] = write_here ? slot_ready_at_write : slot_ready[ray][slot] || block_here;

      always_ff @(posedge clk) begin
        if (!reset_n) begin
          slot_in_use[ray][slot] <= 1'b0;
          slot_ready[ray][slot] <= 1'b0;
        end else if (free_here) begin
          slot_in_use[ray][slot] <= 1'b0;
          slot_ready[ray][slot] <= 1'b0;
        end else begin
          slot_in_use[ray][slot] <= slot_in_use[ray][slot] || write_here;
          slot_ready[ray][slot] <= ready_kept[slot];
        end
      end

      always_ff @(posedge clk) begin
        if (write_here) begin
          slot_end[ray][slot] <= body_end;
          slot_bare[ray][slot] <= !body_hit;
          slot_tag[ray][slot] <= tag;
        end
      end
    end
  end

endmodule
