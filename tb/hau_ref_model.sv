// Reference model of the hit arbitration unit as seen at its ports
package hau_ref_model_pkg;

  import hau_pkg::*;

  localparam int CONTEXTS = 128;

  localparam int CONTEXT_IDLE = 0;
  localparam int CONTEXT_OPEN = 1;
  localparam int CONTEXT_CLOSING = 2;

  typedef struct packed {
    logic        hit;
    logic        closes;
    logic [95:0] data;
  } beat_t;

  typedef struct packed {
    logic [17:0] ray;
    logic        hit;
    logic [31:0] distance;
    logic [45:0] record;
    logic [8:0]  anyhits;
  } result_t;

  // Field access
  function automatic logic [17:0] beat_ray(logic [95:0] data);
    return data[17:0];
  endfunction

  function automatic logic [31:0] beat_distance(logic [95:0] data);
    return data[49:18];
  endfunction

  function automatic logic [21:0] beat_primitive(logic [95:0] data);
    return data[71:50];
  endfunction

  function automatic logic [7:0] beat_geometry(logic [95:0] data);
    return data[79:72];
  endfunction

  function automatic logic [15:0] beat_micro(logic [95:0] data);
    return data[95:80];
  endfunction

  function automatic logic [39:0] beat_key(logic [95:0] data);
    return {data[79:72], data[71:50], data[95:86]};
  endfunction

  function automatic logic [95:0] make_candidate(logic [17:0] ray, logic [31:0] distance,
                                                 logic [39:0] key, logic [5:0] index);
    return {key[9:0], index, key[39:32], key[31:10], distance, ray};
  endfunction

  // Opacity blocks
  // The state of an index depends on the key and on all six index bits, so that a wrong
  // block, a wrong word or a wrong state index gives a different decision.
  function automatic logic [1:0] state_offset(logic [39:0] key, logic [3:0] upper);
    logic [63:0] mixed;
    mixed = {20'h0, key, upper} * 64'h9E37_79B9_7F4A_7C15;
    mixed = mixed ^ (mixed >> 29);
    mixed = mixed * 64'hBF58_476D_1CE4_E5B9;
    return mixed[45:44];
  endfunction

  function automatic logic [1:0] opacity_state(logic [39:0] key, logic [5:0] index);
    return 2'(index[1:0] + state_offset(key, index[5:2]));
  endfunction

  function automatic logic [5:0] index_for_state(logic [39:0] key, logic [1:0] state,
                                                 logic [3:0] upper);
    logic [1:0] lower;
    lower = 2'(state - state_offset(key, upper));
    return {upper, lower};
  endfunction

  function automatic logic [127:0] opacity_block(logic [39:0] key);
    logic [127:0] block;
    for (int index = 0; index < 64; index++) begin
      block[2*index +: 2] = opacity_state(key, 6'(index));
    end
    return block;
  endfunction

  class hau_ref_model;

    int          context_state [CONTEXTS];
    logic [10:0] context_tag [CONTEXTS];
    logic [31:0] closest [CONTEXTS];
    logic [45:0] record [CONTEXTS];
    logic        hit [CONTEXTS];
    logic [8:0]  anyhit_count [CONTEXTS];
    result_t     expected [CONTEXTS];

    // Any-hit beats still owed, keyed by {shader, ahit_data}
    int          anyhits_owed [logic [95:0]];
    int          anyhits_owed_total;

    // Counter values since the last core reset
    longint      candidates;
    longint      lookups;
    longint      updates;
    longint      drops;
    longint      anyhits;
    longint      results;
    longint      dropped_beats;
    longint      stray;

    function new();
      reset();
    endfunction

    function void reset();
      for (int index = 0; index < CONTEXTS; index++) begin
        context_state[index] = CONTEXT_IDLE;
        context_tag[index] = '0;
        closest[index] = DISTANCE_INFINITY;
        record[index] = '0;
        hit[index] = 1'b0;
        anyhit_count[index] = '0;
        expected[index] = '0;
      end
      anyhits_owed.delete();
      anyhits_owed_total = 0;
      candidates = 0;
      lookups = 0;
      updates = 0;
      drops = 0;
      anyhits = 0;
      results = 0;
      dropped_beats = 0;
      stray = 0;
    endfunction

    // Beats accepted in one cycle; an end beat goes after a same-ray beat without end
    function void accept(logic valid0, beat_t beat0, logic valid1, beat_t beat1);
      if (valid0 && valid1 && beat_ray(beat0.data) == beat_ray(beat1.data)
          && beat0.closes && !beat1.closes) begin
        apply(beat1);
        apply(beat0);
      end else if (valid0 && valid1 && beat_ray(beat0.data) == beat_ray(beat1.data)
                   && beat0.closes && beat1.closes) begin
        // The second of two end beats of one ray is dropped at the intake, before its lookup
        apply(beat0);
        drop_at_intake(beat1);
      end else begin
        if (valid0) begin
          apply(beat0);
        end
        if (valid1) begin
          apply(beat1);
        end
      end
    endfunction

    function void drop_at_intake(beat_t beat);
      if (beat.hit) begin
        candidates++;
      end
      dropped_beats++;
    endfunction

    function void apply(beat_t beat);
      logic [17:0] ray;
      int          slot;
      logic [1:0]  state;
      logic [31:0] distance;
      logic [95:0] owed_key;

      ray = beat_ray(beat.data);
      slot = int'(ray[6:0]);
      if (beat.hit) begin
        candidates++;
      end

      if (int'(ray[6:2]) >= RAYS_PER_SLICE) begin
        dropped_beats++;
        return;
      end
      if (!beat.hit && !beat.closes) begin
        dropped_beats++;
        return;
      end
      if (beat.hit) begin
        lookups++;
      end

      if (context_state[slot] == CONTEXT_IDLE) begin
        context_state[slot] = CONTEXT_OPEN;
        context_tag[slot] = ray[17:7];
        closest[slot] = DISTANCE_INFINITY;
        record[slot] = '0;
        hit[slot] = 1'b0;
        anyhit_count[slot] = '0;
      end else if (context_state[slot] == CONTEXT_CLOSING || context_tag[slot] != ray[17:7]) begin
        dropped_beats++;
        return;
      end

      if (beat.hit) begin
        state = opacity_state(beat_key(beat.data), beat_micro(beat.data)[5:0]);
        distance = beat_distance(beat.data);
        if (distance < closest[slot] && state == STATE_OPAQUE) begin
          closest[slot] = distance;
          record[slot] = {beat_micro(beat.data), beat_geometry(beat.data), beat_primitive(beat.data)};
          hit[slot] = 1'b1;
          updates++;
        end else if (distance < closest[slot] && state[1]) begin
          owed_key = {beat_geometry(beat.data), beat_micro(beat.data), beat_primitive(beat.data),
                      distance, ray};
          if (anyhits_owed.exists(owed_key)) begin
            anyhits_owed[owed_key]++;
          end else begin
            anyhits_owed[owed_key] = 1;
          end
          anyhits_owed_total++;
          anyhit_count[slot]++;
          anyhits++;
        end else begin
          drops++;
        end
      end

      if (beat.closes) begin
        context_state[slot] = CONTEXT_CLOSING;
        expected[slot].ray = ray;
        expected[slot].hit = hit[slot];
        expected[slot].distance = closest[slot];
        expected[slot].record = record[slot];
        expected[slot].anyhits = anyhit_count[slot];
        results++;
      end
    endfunction

    // Result seen on chit; returns an empty string when it matches
    function string take_result(result_t seen);
      int    slot;
      string message;
      slot = int'(seen.ray[6:0]);
      if (context_state[slot] != CONTEXT_CLOSING) begin
        return $sformatf("unexpected result for ray %05h (context state %0d)", seen.ray,
                         context_state[slot]);
      end
      message = "";
      if (seen != expected[slot]) begin
        message = $sformatf(
            "result mismatch ray %05h: seen hit %0d distance %08h record %012h anyhits %0d, expected ray %05h hit %0d distance %08h record %012h anyhits %0d",
            seen.ray, seen.hit, seen.distance, seen.record, seen.anyhits,
            expected[slot].ray, expected[slot].hit, expected[slot].distance,
            expected[slot].record, expected[slot].anyhits);
      end
      context_state[slot] = CONTEXT_IDLE;
      return message;
    endfunction

    // Any-hit beat seen on ahit; returns an empty string when it was owed
    function string take_anyhit(logic [7:0] shader, logic [87:0] data);
      logic [95:0] owed_key;
      owed_key = {shader, data};
      if (!anyhits_owed.exists(owed_key)) begin
        return $sformatf("unexpected any-hit shader %02h data %022h", shader, data);
      end
      anyhits_owed[owed_key]--;
      if (anyhits_owed[owed_key] == 0) begin
        anyhits_owed.delete(owed_key);
      end
      anyhits_owed_total--;
      return "";
    endfunction

    function bit context_idle(int slot);
      return context_state[slot] == CONTEXT_IDLE;
    endfunction

    function int open_contexts();
      int count;
      count = 0;
      for (int index = 0; index < CONTEXTS; index++) begin
        if (context_state[index] != CONTEXT_IDLE) begin
          count++;
        end
      end
      return count;
    endfunction

    function string describe_open();
      string text;
      text = "";
      for (int index = 0; index < CONTEXTS; index++) begin
        if (context_state[index] != CONTEXT_IDLE) begin
          text = {text, $sformatf(" %02h:%0s", index,
                                   context_state[index] == CONTEXT_OPEN ? "open" : "closing")};
        end
      end
      return text;
    endfunction

  endclass

endpackage
