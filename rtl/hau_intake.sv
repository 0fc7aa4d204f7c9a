// Candidate intake. Each port lands in one register at the pins, and from there the beats are
// checked, put in ray order and driven onto the two candidate buses with a valid bit per slice,
// while the keys of real candidates go to the merger. The ports are ready only while every
// slice has body-queue credits and the merger has tags for every lookup that may still arrive.
module hau_intake
  import hau_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        intake_enable,

  input  logic        cand0_valid,
  output logic        cand0_ready,
  input  logic        cand0_hit,
  input  logic        cand0_end,
  input  logic [95:0] cand0_data,
  input  logic        cand1_valid,
  output logic        cand1_ready,
  input  logic        cand1_hit,
  input  logic        cand1_end,
  input  logic [95:0] cand1_data,

  output logic [7:0]  bus_valid,
  output logic [1:0]  bus_hit,
  output logic [1:0]  bus_end,
  output logic [95:0] bus0_data,
  output logic [95:0] bus1_data,
  input  logic [3:0]  body_pop,

  output logic [1:0]  lookup_valid,
  output logic [39:0] lookup_key0,
  output logic [39:0] lookup_key1,
  output logic [1:0]  lookup_slice0,
  output logic [1:0]  lookup_slice1,
  input  logic [6:0]  lookup_room,

  output logic [1:0]  candidate_events,
  output logic [1:0]  dropped_beat_events
);

  localparam logic [CONTEXT_BITS:0] CONTEXT_LIMIT = (CONTEXT_BITS+1)'(RAYS_PER_SLICE);
  localparam int CREDIT_BITS = $clog2(BODY_QUEUE_DEPTH + 1);

  // Port registers
  logic                      ready;
  logic [1:0]                port_valid;
  logic [1:0]                port_hit;
  logic [1:0]                port_end;
  logic [CANDIDATE_BITS-1:0] port_data [2];

  assign cand0_ready = ready;
  assign cand1_ready = ready;

  // Port data loads on ready alone, so the valid pins drive one flop each
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= '0;
      port_hit <= '0;
      port_end <= '0;
    end else begin
      port_valid <= {cand1_valid & ready, cand0_valid & ready};
      if (ready) begin
        port_hit <= {cand1_hit, cand0_hit};
        port_end <= {cand1_end, cand0_end};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ready) begin
      port_data[0] <= cand0_data;
      port_data[1] <= cand1_data;
    end
  end

  // Checks per port
  logic [1:0] legal;
  logic       same_ray;
  logic       second_end;
  logic [1:0] keep;
  logic [1:0] drop;

  always_comb begin
    for (int port = 0; port < 2; port++) begin
      logic [CONTEXT_BITS-1:0] ray_context;
      ray_context = port_data[port][CONTEXT_LSB +: CONTEXT_BITS];
      legal[port] = port_valid[port] & ({1'b0, ray_context} < CONTEXT_LIMIT) & (port_hit[port] | port_end[port]);
    end

    // Two end beats of one ray in one cycle: the second would reach a closing context, so it
    // is dropped here before it takes a lookup.
    same_ray = port_data[0][RAY_LSB +: RAY_BITS] == port_data[1][RAY_LSB +: RAY_BITS];
    second_end = legal[0] & legal[1] & port_end[0] & port_end[1] & same_ray;

    keep = {legal[1] & ~second_end, legal[0]};
    drop = port_valid & ~keep;
  end

  // Ray order: an end beat goes after a beat of its ray without end
  logic                      swap;
  logic [1:0]                order_keep;
  logic [1:0]                order_hit;
  logic [1:0]                order_end;
  logic [CANDIDATE_BITS-1:0] order_data [2];
  logic [1:0]                order_slice [2];

  always_comb begin
    swap = keep[0] & keep[1] & port_end[0] & ~port_end[1] & same_ray;
    order_keep = swap ? {keep[0], keep[1]} : keep;
    order_hit = swap ? {port_hit[0], port_hit[1]} : port_hit;
    order_end = swap ? {port_end[0], port_end[1]} : port_end;
    order_data[0] = swap ? port_data[1] : port_data[0];
    order_data[1] = swap ? port_data[0] : port_data[1];
    order_slice[0] = order_data[0][RAY_LSB +: 2];
    order_slice[1] = order_data[1][RAY_LSB +: 2];
  end

  // Lookups go to the merger's input register
  assign lookup_valid = order_keep & order_hit;
  assign lookup_key0 = {order_data[0][GEOMETRY_LSB +: GEOMETRY_BITS], order_data[0][PRIMITIVE_LSB +: PRIMITIVE_BITS],
                        order_data[0][MICRO_LSB + MICRO_BITS - 1 -: BLOCK_BITS]};
  assign lookup_key1 = {order_data[1][GEOMETRY_LSB +: GEOMETRY_BITS], order_data[1][PRIMITIVE_LSB +: PRIMITIVE_BITS],
                        order_data[1][MICRO_LSB + MICRO_BITS - 1 -: BLOCK_BITS]};
  assign lookup_slice0 = order_slice[0];
  assign lookup_slice1 = order_slice[1];

  // Candidate buses
  logic [7:0] bus_valid_next;

  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int bus = 0; bus < 2; bus++) begin
        bus_valid_next[2*slice + bus] = order_keep[bus] & (order_slice[bus] == 2'(slice));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_valid <= '0;
    end else begin
      bus_valid <= bus_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (|order_keep) begin
      bus_hit <= order_hit;
      bus_end <= order_end;
      bus0_data <= order_data[0];
      bus1_data <= order_data[1];
    end
  end

  // Body-queue credits, counted back by body_pop
  logic [CREDIT_BITS-1:0] credit [SLICES];
  logic [CREDIT_BITS-1:0] credit_next [SLICES];
  logic [CREDIT_BITS-1:0] credit_reserve;
  logic                   credit_ok;

  // Beats accepted now and in the next cycle may all go to one slice
  assign credit_reserve = ready ? CREDIT_BITS'(4) : CREDIT_BITS'(2);

  always_comb begin
    credit_ok = 1'b1;
    for (int slice = 0; slice < SLICES; slice++) begin
      credit_next[slice] = credit[slice] - CREDIT_BITS'(bus_valid_next[2*slice])
                           - CREDIT_BITS'(bus_valid_next[2*slice + 1]) + CREDIT_BITS'(body_pop[slice]);
      if (credit_next[slice] < credit_reserve) begin
        credit_ok = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        credit[slice] <= CREDIT_BITS'(BODY_QUEUE_DEPTH);
      end
    end else begin
      credit <= credit_next;
    end
  end

  // Merger room. lookup_room already counts the lookups in the merger's input register, so the
  // ones sent last cycle, this cycle and from the next two port cycles are taken off here.
  logic [1:0]        lookups_before;
  logic signed [7:0] room_left;
  logic              room_ok;

  always_comb begin
    room_left = $signed({1'b0, lookup_room}) - 8'(lookups_before) - 8'(lookup_valid[0]) - 8'(lookup_valid[1])
                - (ready ? 8'sd4 : 8'sd2);
    room_ok = room_left >= 0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookups_before <= '0;
    end else begin
      lookups_before <= 2'(lookup_valid[0]) + 2'(lookup_valid[1]);
    end
  end

  // Port ready and counter events
  logic enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable <= 1'b0;
      ready <= 1'b0;
      candidate_events <= '0;
      dropped_beat_events <= '0;
    end else begin
      enable <= intake_enable;
      ready <= enable & credit_ok & room_ok;
      candidate_events <= port_valid & port_hit;
      dropped_beat_events <= drop;
    end
  end

endmodule
