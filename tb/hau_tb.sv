// Self-checking testbench of hau_top
module hau_tb;

  import hau_pkg::*;
  import hau_ref_model_pkg::*;

  localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;
  localparam int PORT_CONTEXTS = RAYS_PER_SLICE / 2;

  // Run options
  real    period_ns = 1.25;
  string  test_name = "workload";
  int     seed = 1;
  longint cycle_limit = 20000;

  // Clocks
  logic   clk = 1'b0;
  logic   axi_clock = 1'b0;
  logic   axi_phase = 1'b0;
  longint cycle = 0;
  longint axi_cycle = 0;

  // Unit ports
  logic         rst_n = 1'b0;
  logic         s_axi_aresetn = 1'b0;
  logic         scan_en = 1'b0;
  logic [27:0]  scan_in = '0;
  logic [27:0]  scan_out;
  logic         cand0_valid = 1'b0;
  logic         cand0_ready;
  logic         cand0_hit = 1'b0;
  logic         cand0_end = 1'b0;
  logic [95:0]  cand0_data = '0;
  logic         cand1_valid = 1'b0;
  logic         cand1_ready;
  logic         cand1_hit = 1'b0;
  logic         cand1_end = 1'b0;
  logic [95:0]  cand1_data = '0;
  logic         opreq_valid;
  logic         opreq_ready = 1'b0;
  logic [4:0]   opreq_tag;
  logic [39:0]  opreq_key;
  logic         opret_valid = 1'b0;
  logic         opret_ready;
  logic [4:0]   opret_tag = '0;
  logic [39:0]  opret_key = '0;
  logic [127:0] opret_data = '0;
  logic         ahit_valid;
  logic         ahit_ready = 1'b0;
  logic         ahit_last;
  logic [7:0]   ahit_shader;
  logic [87:0]  ahit_data;
  logic         chit_valid;
  logic         chit_ready = 1'b0;
  logic [17:0]  chit_ray;
  logic         chit_hit;
  logic [31:0]  chit_distance;
  logic [45:0]  chit_record;
  logic [8:0]   chit_anyhits;
  logic         s_axi_awvalid = 1'b0;
  logic         s_axi_awready;
  logic [11:0]  s_axi_awaddr = '0;
  logic         s_axi_wvalid = 1'b0;
  logic         s_axi_wready;
  logic [31:0]  s_axi_wdata = '0;
  logic [3:0]   s_axi_wstrb = '0;
  logic         s_axi_bvalid;
  logic         s_axi_bready = 1'b0;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid = 1'b0;
  logic         s_axi_arready;
  logic [11:0]  s_axi_araddr = '0;
  logic         s_axi_rvalid;
  logic         s_axi_rready = 1'b0;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;

  hau_top dut (.*);

  // Clock controller: clk, the AXI master's clock at half rate, and axi_phase
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      axi_clock = ~axi_clock;
      #(period_ns / 8.0);
      axi_phase = ~axi_clock;
      #(period_ns / 2.0 - period_ns / 8.0);
      clk = 1'b0;
    end
  end

  // Queue heads are read and then deleted, because pop_front of a wide element has been seen
  // to remove two elements in Verilator

  // Random numbers, the same sequence in every simulator for one seed
  logic [63:0] random_state = 64'h2545_F491_4F6C_DD1D;

  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[31:0] ^ random_state[63:32];
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low) begin
      return low;
    end
    return low + int'(random_word() % 32'(high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return random_range(0, 99) < percent;
  endfunction

  function automatic logic [95:0] random_bits96();
    return {random_word(), random_word(), random_word()};
  endfunction

  // Seen over the whole run
  longint total_candidates = 0;
  longint total_results = 0;
  longint total_anyhits = 0;
  longint total_batches = 0;
  longint total_requests = 0;

  // Errors and the end of a run
  int errors = 0;
  bit finishing = 1'b0;

  task automatic fail(string message);
    errors++;
    $display("ERROR %0.3f ns cycle %0d: %s", $realtime, cycle, message);
    if (errors >= 25 && !finishing) begin
      $display("too many errors, stopping");
      finish_run();
    end
  endtask

  task automatic note(string message);
    $display("%0.3f ns cycle %0d: %s", $realtime, cycle, message);
  endtask

  task automatic case_begin(string name);
    $display("CASE %s (cycle %0d)", name, cycle);
  endtask

  task automatic finish_run();
    finishing = 1'b1;
    $display("FIGURE cycles %0d", cycle);
    $display("summary: %0d errors, %0d candidates, %0d results, %0d any-hits, %0d batches, %0d requests",
             errors, total_candidates, total_results, total_anyhits, total_batches, total_requests);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  //--------------------------------------------------------------------------------------------
  // Core-domain state
  //--------------------------------------------------------------------------------------------

  hau_ref_model model;

  typedef struct packed {
    logic  sync;
    beat_t beat;
  } injected_t;

  typedef struct packed {
    logic [4:0]   tag;
    logic [39:0]  key;
    logic [127:0] data;
    longint       due;
    logic [1:0]   kind;
  } pending_return_t;

  localparam logic [1:0] RETURN_NORMAL = 2'd0;
  localparam logic [1:0] RETURN_DUPLICATE = 2'd1;
  localparam logic [1:0] RETURN_STALE = 2'd2;
  localparam logic [1:0] RETURN_FORCED = 2'd3;

  // Resets
  bit     core_started = 1'b0;
  int     core_reset_left = 16;
  int     core_low_edges = 0;
  longint core_high_edges = 0;
  int     axi_reset_left = 8;
  int     axi_low_edges = 0;
  longint axi_high_edges = 0;

  // Candidate ports
  beat_t     port_beat [2];
  bit        port_busy [2];
  bit        port_sync [2];
  bit        port_injected [2];
  injected_t inject0 [$];
  injected_t inject1 [$];
  longint    accepted_beats [2];
  int        pairs_together = 0;
  int        pairs_split = 0;
  bit        expect_intake_closed = 1'b0;

  // Stream generator settings
  bit         gen_enable = 1'b0;
  bit         gen_new_rays = 1'b0;
  int         gen_positions = 16;
  logic [3:0] gen_slices = 4'hF;
  int         gen_candidates_min = 8;
  int         gen_candidates_max = 12;
  int         gen_key_share = 4;
  int         gen_gap_percent = 0;
  int         gen_bare_end_percent = 0;
  int         gen_ignored_percent = 0;
  int         gen_out_of_range_percent = 0;
  int         gen_opaque_percent = 40;
  int         gen_unknown_percent = 30;
  int         gen_distance_mode = 0;
  int         gen_geometries = 6;
  int         gen_geometry_base = 0;
  int         gen_context_low [2];
  int         gen_context_high [2];

  // Stream generator state
  logic [17:0] stream_ray [2][16];
  int          stream_left [2][16];
  bit          stream_active [2][16];
  bit          stream_bare_end [2][16];
  logic [31:0] stream_distance [2][16];
  int          gen_cursor [2];
  int          context_owner [CONTEXTS];
  logic [10:0] next_ray_tag [CONTEXTS];
  logic [39:0] current_key = '0;
  int          key_uses_left = 0;
  int          key_counter = 0;
  int          directed_key_counter = 0;

  // Key bookkeeping
  bit     keys_used [logic [39:0]];
  bit     key_closed [logic [39:0]];
  bit     held_keys [logic [39:0]];
  longint key_last_accept [logic [39:0]];
  longint request_cycle_by_key [logic [39:0]];
  logic [4:0] request_tag_by_key [logic [39:0]];
  int     request_count_by_key [logic [39:0]];
  longint return_cycle_by_key [logic [39:0]];

  // Opacity responder
  pending_return_t scheduled [$];
  bit              outstanding [32];
  logic [39:0]     outstanding_key [32];
  logic [39:0]     last_request_key [32];
  longint          last_request_cycle [32];
  bit              return_busy = 1'b0;
  pending_return_t return_current;
  int              return_latency_min = 8;
  int              return_latency_max = 24;
  int              stray_percent = 0;
  int              duplicate_percent = 0;

  // Downstream readies
  int opreq_ready_percent = 100;
  int ahit_ready_percent = 100;
  int chit_ready_percent = 100;
  bit opreq_hold = 1'b0;
  bit ahit_hold = 1'b0;
  bit chit_hold = 1'b0;

  // Seen since the last core reset
  longint seen_candidates = 0;
  longint seen_ends = 0;
  longint seen_requests = 0;
  longint seen_results = 0;
  longint seen_anyhits = 0;
  longint seen_batches = 0;
  longint full_batches = 0;
  longint first_anyhit_cycle = 0;
  longint last_anyhit_cycle = 0;
  longint result_cycle [CONTEXTS];

  // Any-hit batches
  bit         batch_open = 1'b0;
  logic [7:0] batch_shader = '0;
  int         batch_beats = 0;
  bit         expect_single_beat_batches = 1'b0;
  logic [7:0] last_batch_shader = '0;
  int         last_batch_beats = 0;
  longint     batch_start_cycle = 0;
  longint     last_full_batch_start = 0;

  // Outputs held for ready
  bit           held_opreq = 1'b0;
  logic [44:0]  held_opreq_value;
  bit           held_ahit = 1'b0;
  logic [96:0]  held_ahit_value;
  bit           held_chit = 1'b0;
  logic [105:0] held_chit_value;

  logic [5:0]  registered_outputs = '0;
  logic [4:0]  registered_axi_outputs = '0;

  // AXI outputs sampled between the master's edges
  bit          axi_middle_valid = 1'b0;
  logic [40:0] axi_middle_value;

  //--------------------------------------------------------------------------------------------
  // AXI master state
  //--------------------------------------------------------------------------------------------

  typedef struct packed {
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0]  strobe;
    logic [7:0]  address_delay;
    logic [7:0]  data_delay;
    logic [7:0]  response_delay;
  } axi_write_t;

  typedef struct packed {
    logic [11:0] address;
    logic [7:0]  address_delay;
    logic [7:0]  response_delay;
  } axi_read_t;

  localparam int AXI_DONE = 1;
  localparam int AXI_ABORTED = 2;

  axi_write_t  write_queue [$];
  int          write_pushed = 0;
  int          write_finished = 0;
  int          write_status [int];
  bit          write_active = 1'b0;
  axi_write_t  write_current;
  bit          write_address_done = 1'b0;
  bit          write_data_done = 1'b0;
  int          write_address_wait = 0;
  int          write_data_wait = 0;
  int          write_response_wait = 0;

  axi_read_t   read_queue [$];
  int          read_pushed = 0;
  int          read_finished = 0;
  int          read_status [int];
  logic [31:0] read_value [int];
  bit          read_active = 1'b0;
  axi_read_t   read_current;
  bit          read_address_done = 1'b0;
  int          read_address_wait = 0;
  int          read_response_wait = 0;

  bit          held_b = 1'b0;
  logic [1:0]  held_b_value;
  bit          held_r = 1'b0;
  logic [33:0] held_r_value;

  // Register values as the master wrote them
  logic [31:0] control_shadow = CONTROL_RESET;
  logic [31:0] timeout_shadow = {16'h0, BIN_TIMEOUT_RESET};

  //--------------------------------------------------------------------------------------------
  // Core domain: sample at the edge, drive a quarter period later
  //--------------------------------------------------------------------------------------------

  always @(posedge clk) begin
    sample_core();
    #(period_ns / 4.0);
    drive_core();
  end

  task automatic sample_core();
    bit taken0;
    bit taken1;
    bit settled;

    cycle++;
    if (cycle > cycle_limit && !finishing) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, cycle_limit));
      finish_run();
    end

    // Reset tracking; outputs must be quiet once a reset of the minimum length has acted
    if (!rst_n) begin
      core_low_edges++;
      core_high_edges = 0;
      if (core_low_edges > 8) begin
        check_core_quiet("during core reset");
      end
    end else begin
      if (core_low_edges > 0) begin
        if (core_low_edges >= 8) begin
          check_core_quiet("at the end of core reset");
        end
        core_reset_released();
      end
      core_low_edges = 0;
      core_high_edges++;
    end
    settled = rst_n && core_high_edges > 16;

    if (settled) begin
      if ($isunknown({cand0_ready, cand1_ready, opreq_valid, opret_ready, ahit_valid, chit_valid})) begin
        fail("unknown value on a core-domain ready or valid output");
      end
      if (opreq_valid && $isunknown({opreq_tag, opreq_key})) begin
        fail("unknown opreq tag or key");
      end
      if (ahit_valid && $isunknown({ahit_last, ahit_shader, ahit_data})) begin
        fail("unknown any-hit beat");
      end
      if (chit_valid && $isunknown({chit_ray, chit_hit, chit_distance, chit_record, chit_anyhits})) begin
        fail("unknown result");
      end
      if (opret_ready !== 1'b1) begin
        fail("opret_ready low outside core reset");
      end
    end

    // Transfers; nothing is judged before the first core reset has acted
    if (!core_started) begin
      return;
    end
    if (settled && core_handshake_outputs() !== registered_outputs) begin
      fail($sformatf("ready or valid outputs changed between edges (%06b after the inputs changed, %06b before)",
                     core_handshake_outputs(), registered_outputs));
    end
    taken0 = cand0_valid && cand0_ready;
    taken1 = cand1_valid && cand1_ready;
    if (taken0 || taken1) begin
      take_candidates(taken0, taken1);
    end
    if (opreq_valid && opreq_ready) begin
      take_request();
    end
    if (opret_valid && opret_ready) begin
      take_return();
    end
    if (ahit_valid && ahit_ready) begin
      take_anyhit();
    end
    if (chit_valid && chit_ready) begin
      take_result();
    end

    check_held_outputs(settled && core_high_edges > 17);
    check_axi_phase();
  endtask

  task automatic check_core_quiet(string where);
    if (cand0_ready !== 1'b0 || cand1_ready !== 1'b0 || opret_ready !== 1'b0) begin
      fail($sformatf("a ready is not low %s (cand0 %b cand1 %b opret %b)", where, cand0_ready,
                     cand1_ready, opret_ready));
    end
    if (opreq_valid !== 1'b0 || ahit_valid !== 1'b0 || chit_valid !== 1'b0) begin
      fail($sformatf("a valid is not low %s (opreq %b ahit %b chit %b)", where, opreq_valid,
                     ahit_valid, chit_valid));
    end
  endtask

  // Everything accepted before a core reset is forgotten; returns still held outside go
  // back later as stale returns
  task automatic core_reset_released();
    pending_return_t entry;
    pending_return_t kept [$];

    model.reset();
    core_started = 1'b1;
    seen_candidates = 0;
    seen_ends = 0;
    seen_requests = 0;
    seen_results = 0;
    seen_anyhits = 0;
    seen_batches = 0;
    full_batches = 0;
    batch_open = 1'b0;
    held_opreq = 1'b0;
    held_ahit = 1'b0;
    held_chit = 1'b0;

    kept.delete();
    foreach (scheduled[index]) begin
      entry = scheduled[index];
      if (entry.kind != RETURN_FORCED) begin
        entry.kind = RETURN_STALE;
        entry.due = cycle + 300;
      end
      kept.push_back(entry);
    end
    scheduled = kept;
    for (int tag = 0; tag < 32; tag++) begin
      outstanding[tag] = 1'b0;
    end
    held_keys.delete();
    keys_used.delete();

    for (int port = 0; port < 2; port++) begin
      for (int position = 0; position < 16; position++) begin
        stream_active[port][position] = 1'b0;
      end
    end
    for (int slot = 0; slot < CONTEXTS; slot++) begin
      context_owner[slot] = 0;
    end
    inject0.delete();
    inject1.delete();

    // A beat still offered is the first access after the reset; close its ray behind it
    for (int port = 0; port < 2; port++) begin
      port_sync[port] = 1'b0;
      if (port_busy[port] && int'(port_beat[port].data[6:2]) < RAYS_PER_SLICE
          && (port_beat[port].hit || port_beat[port].closes)) begin
        context_owner[int'(port_beat[port].data[6:0])] = 2;
        if (!port_beat[port].closes) begin
          inject_beat(port, bare_end(port_beat[port].data[17:0]), 1'b0);
        end
      end
    end
    note("core reset released, model restarted");
  endtask

  task automatic take_candidates(bit taken0, bit taken1);
    beat_t      beat;
    logic [39:0] key;

    model.accept(taken0, port_beat[0], taken1, port_beat[1]);
    if (port_sync[0] && port_sync[1]) begin
      if (taken0 && taken1) begin
        pairs_together++;
      end else begin
        pairs_split++;
      end
      port_sync[0] = 1'b0;
      port_sync[1] = 1'b0;
    end
    for (int port = 0; port < 2; port++) begin
      if ((port == 0) ? taken0 : taken1) begin
        beat = port_beat[port];
        port_busy[port] = 1'b0;
        port_sync[port] = 1'b0;
        port_injected[port] = 1'b0;
        accepted_beats[port]++;
        if (expect_intake_closed) begin
          fail($sformatf("candidate accepted on port %0d while the intake is disabled", port));
        end
        if (beat.closes) begin
          seen_ends++;
        end
        if (beat.hit) begin
          seen_candidates++;
          total_candidates++;
          key = beat_key(beat.data);
          key_last_accept[key] = cycle;
          if (int'(beat.data[6:2]) < RAYS_PER_SLICE) begin
            keys_used[key] = 1'b1;
          end
        end
      end
    end
  endtask

  task automatic take_request();
    logic [4:0]  tag;
    logic [39:0] key;
    pending_return_t entry;

    tag = opreq_tag;
    key = opreq_key;
    seen_requests++;
    total_requests++;
    if (outstanding[tag]) begin
      fail($sformatf("opreq tag %0d issued again while its return for key %010h is outstanding",
                     tag, outstanding_key[tag]));
    end
    if (!keys_used.exists(key)) begin
      fail($sformatf("opreq key %010h carried by no accepted candidate", key));
    end
    outstanding[tag] = 1'b1;
    outstanding_key[tag] = key;
    last_request_key[tag] = key;
    last_request_cycle[tag] = cycle;
    request_cycle_by_key[key] = cycle;
    request_tag_by_key[key] = tag;
    if (request_count_by_key.exists(key)) begin
      request_count_by_key[key]++;
    end else begin
      request_count_by_key[key] = 1;
    end

    entry.tag = tag;
    entry.key = key;
    entry.data = opacity_block(key);
    entry.due = cycle + longint'(random_range(return_latency_min, return_latency_max));
    entry.kind = RETURN_NORMAL;
    scheduled.push_back(entry);

    // Stale returns of this tag go out soon after its reuse
    foreach (scheduled[index]) begin
      if (scheduled[index].kind == RETURN_STALE && scheduled[index].tag == tag) begin
        scheduled[index].due = cycle + longint'(random_range(0, 3));
      end
    end
  endtask

  task automatic take_return();
    logic [4:0]  tag;
    logic [39:0] key;
    pending_return_t entry;

    tag = opret_tag;
    key = opret_key;
    if (outstanding[tag] && outstanding_key[tag] == key) begin
      outstanding[tag] = 1'b0;
      return_cycle_by_key[key] = cycle;
      if (duplicate_percent > 0 && key_closed.exists(key) && chance(duplicate_percent)) begin
        entry.tag = tag;
        entry.key = key;
        entry.data = opret_data;
        entry.due = cycle + longint'(random_range(24, 40));
        entry.kind = RETURN_DUPLICATE;
        scheduled.push_back(entry);
      end
    end else begin
      model.stray++;
    end
    return_busy = 1'b0;
  endtask

  task automatic take_anyhit();
    string message;

    message = model.take_anyhit(ahit_shader, ahit_data);
    if (message != "") begin
      fail(message);
    end
    seen_anyhits++;
    total_anyhits++;
    if (first_anyhit_cycle == 0) begin
      first_anyhit_cycle = cycle;
    end
    last_anyhit_cycle = cycle;

    if (!batch_open) begin
      batch_open = 1'b1;
      batch_shader = ahit_shader;
      batch_beats = 0;
      batch_start_cycle = cycle;
    end else if (ahit_shader != batch_shader) begin
      fail($sformatf("shader changed inside a batch from %02h to %02h", batch_shader, ahit_shader));
    end
    batch_beats++;
    if (batch_beats > BIN_ENTRIES) begin
      fail($sformatf("batch longer than %0d beats", BIN_ENTRIES));
    end
    if (expect_single_beat_batches && !ahit_last) begin
      fail("coalescing is disabled but a batch has more than one beat");
    end
    if (ahit_last) begin
      seen_batches++;
      total_batches++;
      last_batch_shader = batch_shader;
      last_batch_beats = batch_beats;
      if (batch_beats == BIN_ENTRIES) begin
        full_batches++;
        last_full_batch_start = batch_start_cycle;
      end
      batch_open = 1'b0;
    end
  endtask

  task automatic take_result();
    result_t seen;
    string   message;
    int      slot;

    seen.ray = chit_ray;
    seen.hit = chit_hit;
    seen.distance = chit_distance;
    seen.record = chit_record;
    seen.anyhits = chit_anyhits;
    message = model.take_result(seen);
    if (message != "") begin
      fail(message);
    end
    slot = int'(chit_ray[6:0]);
    context_owner[slot] = 0;
    result_cycle[slot] = cycle;
    seen_results++;
    total_results++;
  endtask

  task automatic check_held_outputs(bit active);
    if (active) begin
      if (held_opreq && !(opreq_valid && {opreq_tag, opreq_key} == held_opreq_value)) begin
        fail("opreq valid dropped or its data changed before ready");
      end
      if (held_ahit && !(ahit_valid && {ahit_last, ahit_shader, ahit_data} == held_ahit_value)) begin
        fail("ahit valid dropped or its beat changed before ready");
      end
      if (held_chit && !(chit_valid
                         && {chit_ray, chit_hit, chit_distance, chit_record, chit_anyhits}
                            == held_chit_value)) begin
        fail("chit valid dropped or its result changed before ready");
      end
    end
    held_opreq = opreq_valid === 1'b1 && opreq_ready === 1'b0;
    held_opreq_value = {opreq_tag, opreq_key};
    held_ahit = ahit_valid === 1'b1 && ahit_ready === 1'b0;
    held_ahit_value = {ahit_last, ahit_shader, ahit_data};
    held_chit = chit_valid === 1'b1 && chit_ready === 1'b0;
    held_chit_value = {chit_ray, chit_hit, chit_distance, chit_record, chit_anyhits};
  endtask

  // The unit's AXI outputs may change only just after the master's edges, so a value seen at
  // the clk edge between two master edges must still be there at the next master edge.
  function automatic logic [40:0] axi_output_value();
    return {s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid,
            s_axi_bvalid ? s_axi_bresp : 2'b00,
            s_axi_rvalid ? {s_axi_rresp, s_axi_rdata} : 34'h0};
  endfunction

  task automatic check_axi_phase();
    bit axi_settled;
    axi_settled = s_axi_aresetn && axi_high_edges > 8;
    if (axi_clock) begin
      if (axi_middle_valid && axi_settled && axi_output_value() !== axi_middle_value) begin
        fail($sformatf("AXI outputs changed between the master's edges (%011h then %011h)",
                       axi_middle_value, axi_output_value()));
      end
      axi_middle_valid = 1'b0;
    end else begin
      axi_middle_value = axi_output_value();
      axi_middle_valid = axi_settled;
      if (axi_settled && axi_middle_value[40:36] !== registered_axi_outputs) begin
        fail("AXI ready or valid outputs changed after the master drove its inputs");
      end
    end
  endtask

  // Ready and valid outputs come from registers, so what they show before the bench drives its
  // inputs must still be there at the next edge
  function automatic logic [5:0] core_handshake_outputs();
    return {cand0_ready, cand1_ready, opret_ready, opreq_valid, ahit_valid, chit_valid};
  endfunction

  task automatic drive_core();
    registered_outputs = core_handshake_outputs();
    if (core_reset_left > 0) begin
      rst_n = 1'b0;
      core_reset_left--;
    end else begin
      rst_n = 1'b1;
    end
    drive_candidates();
    drive_returns();
    opreq_ready = !opreq_hold && chance(opreq_ready_percent);
    ahit_ready = !ahit_hold && chance(ahit_ready_percent);
    chit_ready = !chit_hold && chance(chit_ready_percent);
  endtask

  //--------------------------------------------------------------------------------------------
  // Candidate ports
  //--------------------------------------------------------------------------------------------

  function automatic beat_t candidate(logic [17:0] ray, logic [31:0] distance, logic [39:0] key,
                                      logic [1:0] state, logic closes);
    beat_t beat;
    beat.hit = 1'b1;
    beat.closes = closes;
    beat.data = make_candidate(ray, distance, key,
                               index_for_state(key, state, 4'(random_range(0, 15))));
    return beat;
  endfunction

  // Only the ray field of a bare end beat is defined; the rest is filled with noise
  function automatic beat_t bare_end(logic [17:0] ray);
    beat_t beat;
    beat.hit = 1'b0;
    beat.closes = 1'b1;
    beat.data = {random_bits96()} ;
    beat.data[17:0] = ray;
    return beat;
  endfunction

  task automatic inject_beat(int port, beat_t beat, bit sync);
    injected_t entry;
    entry.sync = sync;
    entry.beat = beat;
    if (port == 0) begin
      inject0.push_back(entry);
    end else begin
      inject1.push_back(entry);
    end
  endtask

  function automatic bit inject_head_sync(int port);
    if (port == 0) begin
      return inject0.size() > 0 && inject0[0].sync;
    end
    return inject1.size() > 0 && inject1[0].sync;
  endfunction

  function automatic int inject_size(int port);
    return (port == 0) ? inject0.size() : inject1.size();
  endfunction

  task automatic present(int port, beat_t beat, bit sync, bit injected);
    port_beat[port] = beat;
    port_busy[port] = 1'b1;
    port_sync[port] = sync;
    port_injected[port] = injected;
  endtask

  task automatic drive_candidates();
    injected_t entry;

    if (!port_busy[0] && !port_busy[1] && inject_head_sync(0) && inject_head_sync(1)) begin
      entry = inject0[0];
      inject0.delete(0);
      present(0, entry.beat, 1'b1, 1'b1);
      entry = inject1[0];
      inject1.delete(0);
      present(1, entry.beat, 1'b1, 1'b1);
    end

    for (int port = 0; port < 2; port++) begin
      if (!port_busy[port]) begin
        if (inject_size(port) > 0) begin
          if (!inject_head_sync(port)) begin
            if (port == 0) begin
              entry = inject0[0];
              inject0.delete(0);
            end else begin
              entry = inject1[0];
              inject1.delete(0);
            end
            present(port, entry.beat, 1'b0, 1'b1);
          end
        end else if (!inject_head_sync(1 - port) && gen_enable && !chance(gen_gap_percent)) begin
          generate_beat(port);
        end
      end
    end

    cand0_valid = port_busy[0];
    cand1_valid = port_busy[1];
    if (port_busy[0]) begin
      {cand0_hit, cand0_end, cand0_data} = port_beat[0];
    end else begin
      {cand0_hit, cand0_end, cand0_data} = {2'(random_word()), random_bits96()};
    end
    if (port_busy[1]) begin
      {cand1_hit, cand1_end, cand1_data} = port_beat[1];
    end else begin
      {cand1_hit, cand1_end, cand1_data} = {2'(random_word()), random_bits96()};
    end
  endtask

  function automatic int slice_of_position(int position);
    int enabled [$];
    for (int slice = 0; slice < SLICES; slice++) begin
      if (gen_slices[slice]) begin
        enabled.push_back(slice);
      end
    end
    if (enabled.size() == 0) begin
      return 0;
    end
    return enabled[position % enabled.size()];
  endfunction

  function automatic logic [39:0] next_key();
    logic [7:0] geometry;
    if (key_uses_left == 0) begin
      geometry = 8'(gen_geometry_base + random_range(0, gen_geometries - 1));
      current_key = {geometry, 1'b0, 21'(key_counter), 10'(random_range(0, 1023))};
      key_counter++;
      key_uses_left = gen_key_share;
    end
    key_uses_left--;
    if (key_uses_left == 0) begin
      key_closed[current_key] = 1'b1;
    end
    return current_key;
  endfunction

  function automatic logic [39:0] directed_key(int geometry);
    logic [39:0] key;
    key = {8'(geometry), 2'b01, 20'(directed_key_counter), 10'(random_range(0, 1023))};
    directed_key_counter++;
    key_closed[key] = 1'b1;
    return key;
  endfunction

  function automatic logic [1:0] pick_state();
    int draw;
    draw = random_range(0, 99);
    if (draw < gen_opaque_percent) begin
      return STATE_OPAQUE;
    end
    if (draw < gen_opaque_percent + gen_unknown_percent) begin
      return chance(50) ? STATE_UNKNOWN_OPAQUE : STATE_UNKNOWN_TRANSPARENT;
    end
    return STATE_TRANSPARENT;
  endfunction

  function automatic logic [31:0] next_distance(int port, int position);
    logic [31:0] last;
    logic [31:0] distance;
    int          draw;
    last = stream_distance[port][position];
    case (gen_distance_mode)
      1: begin
        distance = last - 32'(random_range(1, 4000));
      end
      2: begin
        draw = random_range(0, 99);
        if (draw < 8) begin
          distance = DISTANCE_INFINITY;
        end else if (draw < 14) begin
          distance = 32'h7FC0_0000 | 32'(random_range(0, 65535));
        end else if (draw < 20) begin
          distance = 32'h8000_0000 | random_word();
        end else if (draw < 32) begin
          distance = last;
        end else if (draw < 38) begin
          distance = 32'h0;
        end else begin
          distance = 32'h3F80_0000 + (random_word() & 32'h03FF_FFFF);
        end
      end
      default: begin
        distance = 32'h3F80_0000 + (random_word() & 32'h03FF_FFFF);
      end
    endcase
    stream_distance[port][position] = distance;
    return distance;
  endfunction

  task automatic start_stream_ray(int port, int position);
    int slice;
    int span;
    int start;
    int context_index;
    int slot;

    slice = slice_of_position(position);
    span = gen_context_high[port] - gen_context_low[port];
    if (span <= 0) begin
      return;
    end
    start = random_range(0, span - 1);
    for (int offset = 0; offset < span; offset++) begin
      context_index = gen_context_low[port] + (start + offset) % span;
      slot = context_index * 4 + slice;
      if (context_owner[slot] == 0 && model.context_idle(slot)) begin
        context_owner[slot] = 1;
        next_ray_tag[slot]++;
        stream_ray[port][position] = {next_ray_tag[slot], 5'(context_index), 2'(slice)};
        stream_left[port][position] = random_range(gen_candidates_min, gen_candidates_max);
        stream_bare_end[port][position] = stream_left[port][position] == 0
                                          || chance(gen_bare_end_percent);
        stream_distance[port][position] = 32'h4200_0000 + (random_word() & 32'h00FF_FFFF);
        stream_active[port][position] = 1'b1;
        return;
      end
    end
  endtask

  task automatic generate_beat(int port);
    int          position;
    beat_t       beat;
    logic [39:0] key;
    logic [17:0] ray;
    logic [31:0] distance;
    logic        closes;

    // Occasional beats that the unit must drop
    if (gen_ignored_percent > 0 && chance(gen_ignored_percent)) begin
      beat.hit = 1'b0;
      beat.closes = 1'b0;
      beat.data = random_bits96();
      present(port, beat, 1'b0, 1'b0);
      return;
    end
    if (RAYS_PER_SLICE < 32 && gen_out_of_range_percent > 0 && chance(gen_out_of_range_percent)) begin
      ray = {11'(random_word()), 5'(random_range(RAYS_PER_SLICE, 31)), 2'(random_word())};
      if (chance(50)) begin
        beat = candidate(ray, random_word(), next_key(), pick_state(), 1'(random_word()));
      end else begin
        beat = bare_end(ray);
      end
      present(port, beat, 1'b0, 1'b0);
      return;
    end

    if (gen_positions <= 0) begin
      return;
    end
    for (int attempt = 0; attempt < gen_positions; attempt++) begin
      position = gen_cursor[port] % gen_positions;
      gen_cursor[port] = (position + 1) % gen_positions;
      if (!stream_active[port][position] && gen_new_rays) begin
        start_stream_ray(port, position);
      end
      if (stream_active[port][position]) begin
        ray = stream_ray[port][position];
        if (stream_left[port][position] > 0) begin
          key = next_key();
          distance = next_distance(port, position);
          closes = stream_left[port][position] == 1 && !stream_bare_end[port][position];
          beat = candidate(ray, distance, key, pick_state(), closes);
          stream_left[port][position]--;
          if (closes) begin
            stream_active[port][position] = 1'b0;
          end
        end else begin
          beat = bare_end(ray);
          stream_active[port][position] = 1'b0;
        end
        present(port, beat, 1'b0, 1'b0);
        return;
      end
    end
  endtask

  function automatic bit streams_active();
    for (int port = 0; port < 2; port++) begin
      for (int position = 0; position < 16; position++) begin
        if (stream_active[port][position]) begin
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  //--------------------------------------------------------------------------------------------
  // Opacity responder
  //--------------------------------------------------------------------------------------------

  function automatic bit key_offered(logic [39:0] key);
    for (int port = 0; port < 2; port++) begin
      if (port_busy[port] && port_beat[port].hit && beat_key(port_beat[port].data) == key) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // A duplicate goes out only when no lookup of its key can still be under way
  function automatic bit return_eligible(pending_return_t entry);
    if (entry.due > cycle) begin
      return 1'b0;
    end
    if (held_keys.exists(entry.key) && entry.kind != RETURN_FORCED) begin
      return 1'b0;
    end
    if (entry.kind == RETURN_DUPLICATE) begin
      if (key_offered(entry.key)) begin
        return 1'b0;
      end
      if (key_last_accept.exists(entry.key) && cycle < key_last_accept[entry.key] + 24) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic drive_returns();
    int best;

    if (!return_busy) begin
      best = -1;
      foreach (scheduled[index]) begin
        if (return_eligible(scheduled[index])
            && (best < 0 || scheduled[index].due < scheduled[best].due)) begin
          best = index;
        end
      end
      if (best >= 0) begin
        return_current = scheduled[best];
        scheduled.delete(best);
        return_busy = 1'b1;
      end else if (stray_percent > 0 && chance(stray_percent)) begin
        // A key no candidate carries: primitive bit 21 is never set by the bench otherwise
        return_current.tag = 5'(random_word());
        return_current.key = {8'(random_word()), 1'b1, 21'(random_word()), 10'(random_word())};
        return_current.data = {random_word(), random_word(), random_word(), random_word()};
        return_current.kind = RETURN_FORCED;
        return_busy = 1'b1;
      end
    end

    opret_valid = return_busy;
    if (return_busy) begin
      opret_tag = return_current.tag;
      opret_key = return_current.key;
      opret_data = return_current.data;
    end else begin
      opret_tag = 5'(random_word());
      opret_key = {8'(random_word()), random_word()};
      opret_data = {random_word(), random_word(), random_word(), random_word()};
    end
  endtask

  task automatic force_return(logic [4:0] tag, logic [39:0] key, logic [127:0] data);
    pending_return_t entry;
    entry.tag = tag;
    entry.key = key;
    entry.data = data;
    entry.due = 0;
    entry.kind = RETURN_FORCED;
    scheduled.push_back(entry);
  endtask

  function automatic int outstanding_count();
    int count;
    count = 0;
    for (int tag = 0; tag < 32; tag++) begin
      count += int'(outstanding[tag]);
    end
    return count;
  endfunction

  //--------------------------------------------------------------------------------------------
  // AXI master on its own clock
  //--------------------------------------------------------------------------------------------

  always @(posedge axi_clock) begin
    sample_axi();
    #(period_ns / 4.0);
    drive_axi();
  end

  task automatic check_axi_quiet(string where);
    if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0
        || s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0) begin
      fail($sformatf("AXI port not quiet %s (awready %b wready %b arready %b bvalid %b rvalid %b)",
                     where, s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid));
    end
  endtask

  task automatic sample_axi();
    bit settled;

    axi_cycle++;
    if (!s_axi_aresetn) begin
      axi_low_edges++;
      axi_high_edges = 0;
      if (axi_low_edges > 4) begin
        check_axi_quiet("during AXI reset");
      end
    end else begin
      if (axi_low_edges > 0) begin
        if (axi_low_edges >= 4) begin
          check_axi_quiet("at the end of AXI reset");
        end
        control_shadow = CONTROL_RESET;
        timeout_shadow = {16'h0, BIN_TIMEOUT_RESET};
        held_b = 1'b0;
        held_r = 1'b0;
      end
      axi_low_edges = 0;
      axi_high_edges++;
    end
    settled = s_axi_aresetn && axi_high_edges > 8;

    if (settled && $isunknown({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid})) begin
      fail("unknown value on an AXI ready or valid output");
    end
    if (settled && s_axi_rvalid && $isunknown({s_axi_rdata, s_axi_rresp})) begin
      fail("unknown AXI read data");
    end
    if (settled) begin
      if (held_b && !(s_axi_bvalid && s_axi_bresp == held_b_value)) begin
        fail("bvalid dropped or bresp changed before bready");
      end
      if (held_r && !(s_axi_rvalid && {s_axi_rresp, s_axi_rdata} == held_r_value)) begin
        fail("rvalid dropped or read data changed before rready");
      end
    end
    held_b = s_axi_bvalid === 1'b1 && s_axi_bready === 1'b0;
    held_b_value = s_axi_bresp;
    held_r = s_axi_rvalid === 1'b1 && s_axi_rready === 1'b0;
    held_r_value = {s_axi_rresp, s_axi_rdata};
    if (!s_axi_aresetn) begin
      return;
    end

    // Write channel
    if (settled && s_axi_bvalid === 1'b1 && !(write_active && write_address_done && write_data_done)) begin
      fail("bvalid with no write whose address and data were both accepted");
    end
    if (write_active) begin
      if (s_axi_bvalid && s_axi_bready && write_address_done && write_data_done) begin
        if (s_axi_bresp !== 2'b00) begin
          fail($sformatf("bresp %0d for a write to %03h", s_axi_bresp, write_current.address));
        end
        apply_write(write_current);
        write_status[write_finished] = AXI_DONE;
        write_finished++;
        write_active = 1'b0;
      end else begin
        if (s_axi_awvalid && s_axi_awready) begin
          write_address_done = 1'b1;
        end
        if (s_axi_wvalid && s_axi_wready) begin
          write_data_done = 1'b1;
        end
      end
    end

    // Read channel
    if (settled && s_axi_rvalid === 1'b1 && !(read_active && read_address_done)) begin
      fail("rvalid with no read whose address was accepted");
    end
    if (read_active) begin
      if (s_axi_rvalid && s_axi_rready && read_address_done) begin
        if (s_axi_rresp !== 2'b00) begin
          fail($sformatf("rresp %0d for a read of %03h", s_axi_rresp, read_current.address));
        end
        read_value[read_finished] = s_axi_rdata;
        read_status[read_finished] = AXI_DONE;
        read_finished++;
        read_active = 1'b0;
      end else if (s_axi_arvalid && s_axi_arready) begin
        read_address_done = 1'b1;
      end
    end
  endtask

  task automatic apply_write(axi_write_t request);
    logic [31:0] mask;
    for (int byte_index = 0; byte_index < 4; byte_index++) begin
      mask[8*byte_index +: 8] = {8{request.strobe[byte_index]}};
    end
    if (request.address == ADDRESS_CONTROL) begin
      control_shadow = ((control_shadow & ~mask) | (request.data & mask)) & 32'h7;
    end else if (request.address == ADDRESS_BIN_TIMEOUT) begin
      timeout_shadow = ((timeout_shadow & ~mask) | (request.data & mask)) & 32'hFFFF;
    end
  endtask

  task automatic drive_axi();
    registered_axi_outputs = {s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid};
    if (axi_reset_left > 0) begin
      s_axi_aresetn = 1'b0;
      axi_reset_left--;
      if (write_active) begin
        write_status[write_finished] = AXI_ABORTED;
        write_finished++;
        write_active = 1'b0;
      end
      if (read_active) begin
        read_status[read_finished] = AXI_ABORTED;
        read_finished++;
        read_active = 1'b0;
      end
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
      s_axi_bready = 1'b0;
      s_axi_arvalid = 1'b0;
      s_axi_rready = 1'b0;
      return;
    end
    s_axi_aresetn = 1'b1;

    if (!write_active && write_queue.size() > 0) begin
      write_current = write_queue[0];
      write_queue.delete(0);
      write_active = 1'b1;
      write_address_done = 1'b0;
      write_data_done = 1'b0;
      write_address_wait = int'(write_current.address_delay);
      write_data_wait = int'(write_current.data_delay);
      write_response_wait = int'(write_current.response_delay);
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    if (write_active) begin
      if (!write_address_done) begin
        if (write_address_wait > 0) begin
          write_address_wait--;
        end else begin
          s_axi_awvalid = 1'b1;
        end
      end
      if (!write_data_done) begin
        if (write_data_wait > 0) begin
          write_data_wait--;
        end else begin
          s_axi_wvalid = 1'b1;
        end
      end
      if (write_address_done && write_data_done) begin
        if (write_response_wait > 0) begin
          write_response_wait--;
        end else begin
          s_axi_bready = 1'b1;
        end
      end
      s_axi_awaddr = write_current.address;
      s_axi_wdata = write_current.data;
      s_axi_wstrb = write_current.strobe;
    end else begin
      s_axi_awaddr = 12'(random_word());
      s_axi_wdata = random_word();
      s_axi_wstrb = 4'(random_word());
    end

    if (!read_active && read_queue.size() > 0) begin
      read_current = read_queue[0];
      read_queue.delete(0);
      read_active = 1'b1;
      read_address_done = 1'b0;
      read_address_wait = int'(read_current.address_delay);
      read_response_wait = int'(read_current.response_delay);
    end
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
    if (read_active) begin
      if (!read_address_done) begin
        if (read_address_wait > 0) begin
          read_address_wait--;
        end else begin
          s_axi_arvalid = 1'b1;
        end
      end else if (read_response_wait > 0) begin
        read_response_wait--;
      end else begin
        s_axi_rready = 1'b1;
      end
      s_axi_araddr = read_current.address;
    end else begin
      s_axi_araddr = 12'(random_word());
    end
  endtask

  //--------------------------------------------------------------------------------------------
  // Test tasks
  //--------------------------------------------------------------------------------------------

  task automatic tick(int count = 1);
    repeat (count) begin
      @(posedge clk);
      #(period_ns / 8.0);
    end
  endtask

  task automatic core_reset(int length);
    core_reset_left = length;
    tick(1);
    while (core_reset_left > 0 || !rst_n) begin
      tick(1);
    end
  endtask

  task automatic axi_reset(int length);
    axi_reset_left = length;
    tick(1);
    while (axi_reset_left > 0 || !s_axi_aresetn) begin
      tick(1);
    end
  endtask

  function automatic int axi_write_start(logic [11:0] address, logic [31:0] data, logic [3:0] strobe,
                                         int address_delay, int data_delay, int response_delay);
    axi_write_t request;
    request.address = address;
    request.data = data;
    request.strobe = strobe;
    request.address_delay = 8'(address_delay);
    request.data_delay = 8'(data_delay);
    request.response_delay = 8'(response_delay);
    write_queue.push_back(request);
    write_pushed++;
    return write_pushed - 1;
  endfunction

  function automatic int axi_read_start(logic [11:0] address, int address_delay, int response_delay);
    axi_read_t request;
    request.address = address;
    request.address_delay = 8'(address_delay);
    request.response_delay = 8'(response_delay);
    read_queue.push_back(request);
    read_pushed++;
    return read_pushed - 1;
  endfunction

  // Returns once the master drives the transfer, so that offsets count from its first cycle
  task automatic wait_transfer_start(bit write, int index);
    if (write) begin
      while (!(write_active && write_finished == index) && write_finished <= index) begin
        tick(1);
      end
    end else begin
      while (!(read_active && read_finished == index) && read_finished <= index) begin
        tick(1);
      end
    end
  endtask

  task automatic axi_write_wait(int index, output int status);
    int waited;
    waited = 0;
    while (write_finished <= index) begin
      tick(1);
      waited++;
      if (waited > 400) begin
        fail($sformatf("AXI write %0d never finished", index));
        status = AXI_ABORTED;
        return;
      end
    end
    status = write_status[index];
  endtask

  task automatic axi_read_wait(int index, output int status, output logic [31:0] data);
    int waited;
    waited = 0;
    data = '0;
    while (read_finished <= index) begin
      tick(1);
      waited++;
      if (waited > 400) begin
        fail($sformatf("AXI read %0d never finished", index));
        status = AXI_ABORTED;
        return;
      end
    end
    status = read_status[index];
    if (status == AXI_DONE) begin
      data = read_value[index];
    end
  endtask

  task automatic axi_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF);
    int index;
    int status;
    index = axi_write_start(address, data, strobe, 0, 0, 0);
    axi_write_wait(index, status);
    if (status != AXI_DONE) begin
      fail($sformatf("AXI write to %03h did not complete", address));
    end
  endtask

  task automatic axi_read(logic [11:0] address, output logic [31:0] data);
    int index;
    int status;
    index = axi_read_start(address, 0, 0);
    axi_read_wait(index, status, data);
    if (status != AXI_DONE) begin
      fail($sformatf("AXI read of %03h did not complete", address));
    end
  endtask

  task automatic register_check(logic [11:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    axi_read(address, data);
    if (data !== expected) begin
      fail($sformatf("%s: register %03h reads %08h, expected %08h", what, address, data, expected));
    end
  endtask

  // Writes CONTROL and waits until the core domain follows
  task automatic set_control(logic [2:0] value);
    axi_write(ADDRESS_CONTROL, {29'h0, value});
    tick(12);
  endtask

  task automatic set_timeout(int value);
    axi_write(ADDRESS_BIN_TIMEOUT, 32'(value));
    tick(12);
  endtask

  function automatic bit unit_quiet();
    return !port_busy[0] && !port_busy[1] && inject0.size() == 0 && inject1.size() == 0
           && !streams_active() && model.open_contexts() == 0 && model.anyhits_owed_total == 0
           && scheduled.size() == 0 && !return_busy && outstanding_count() == 0;
  endfunction

  task automatic wait_quiet(int limit, string what);
    int waited;
    waited = 0;
    while (!unit_quiet()) begin
      tick(1);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: no progress after %0d cycles: ports busy %0d/%0d, injected %0d/%0d, streams %0d, open contexts%s, any-hits owed %0d, returns scheduled %0d, outstanding tags %0d, batch open %0d",
                       what, limit, port_busy[0], port_busy[1], inject0.size(), inject1.size(),
                       streams_active(), model.describe_open(), model.anyhits_owed_total,
                       scheduled.size(), outstanding_count(), batch_open));
        return;
      end
    end
  endtask

  task automatic wait_injected(int limit = 2000);
    int waited;
    waited = 0;
    while (inject0.size() > 0 || inject1.size() > 0 || (port_busy[0] && port_injected[0])
           || (port_busy[1] && port_injected[1])) begin
      tick(1);
      waited++;
      if (waited > limit) begin
        fail("injected beats not accepted");
        return;
      end
    end
  endtask

  // Stops new rays, lets the open ones finish and waits for every result and any-hit
  task automatic drain(int limit = 4000, string what = "drain");
    gen_new_rays = 1'b0;
    wait_quiet(limit, what);
    gen_enable = 1'b0;
    tick(40);
  endtask

  task automatic counter_check(logic [11:0] address, longint expected, string name);
    logic [31:0] data;
    axi_read(address, data);
    if (data !== 32'(expected)) begin
      fail($sformatf("counter %s reads %0d, expected %0d", name, data, 32'(expected)));
    end
  endtask

  task automatic check_counters(string what);
    logic [31:0] requests;
    logic [31:0] merges;
    note($sformatf("%s: checking counters (candidates %0d, results %0d, any-hits %0d)", what,
                   model.candidates, model.results, model.anyhits));
    if (seen_results != model.results) begin
      fail($sformatf("%s: %0d results seen, %0d expected", what, seen_results, model.results));
    end
    if (seen_anyhits != model.anyhits) begin
      fail($sformatf("%s: %0d any-hits seen, %0d expected", what, seen_anyhits, model.anyhits));
    end
    counter_check(ADDRESS_CANDIDATES, model.candidates, "candidates");
    counter_check(ADDRESS_REQUESTS, seen_requests, "requests");
    axi_read(ADDRESS_REQUESTS, requests);
    axi_read(ADDRESS_MERGES, merges);
    if (requests + merges != 32'(model.lookups)) begin
      fail($sformatf("requests %0d plus merges %0d differ from %0d lookups", requests, merges,
                     model.lookups));
    end
    counter_check(ADDRESS_UPDATES, model.updates, "updates");
    counter_check(ADDRESS_ANYHITS, seen_anyhits, "any-hits");
    counter_check(ADDRESS_DROPS, model.drops, "drops");
    counter_check(ADDRESS_RESULTS, seen_results, "results");
    counter_check(ADDRESS_BATCHES, seen_batches, "batches");
    counter_check(ADDRESS_STRAY, model.stray, "stray returns");
    counter_check(ADDRESS_DROPPED_BEATS, model.dropped_beats, "dropped beats");
  endtask

  task automatic settle_and_check(string what);
    wait_quiet(3000, what);
    tick(30);
    check_counters(what);
  endtask

  // Polls the dropped-beat counter until the unit has seen every drop accepted so far
  task automatic wait_dropped_beats(longint target);
    logic [31:0] data;
    for (int attempt = 0; attempt < 200; attempt++) begin
      axi_read(ADDRESS_DROPPED_BEATS, data);
      if (data >= 32'(target)) begin
        return;
      end
      tick(4);
    end
    fail($sformatf("dropped-beat counter stays below %0d", target));
  endtask

  task automatic stream_defaults();
    gen_positions = 16;
    gen_slices = 4'hF;
    gen_candidates_min = 8;
    gen_candidates_max = 12;
    gen_key_share = 4;
    gen_gap_percent = 0;
    gen_bare_end_percent = 0;
    gen_ignored_percent = 0;
    gen_out_of_range_percent = 0;
    gen_opaque_percent = 40;
    gen_unknown_percent = 30;
    gen_distance_mode = 0;
    gen_geometries = 6;
    gen_geometry_base = 0;
    gen_context_low[0] = 0;
    gen_context_high[0] = PORT_CONTEXTS;
    gen_context_low[1] = PORT_CONTEXTS;
    gen_context_high[1] = RAYS_PER_SLICE;
    return_latency_min = 8;
    return_latency_max = 24;
    stray_percent = 0;
    duplicate_percent = 0;
    opreq_ready_percent = 100;
    ahit_ready_percent = 100;
    chit_ready_percent = 100;
    opreq_hold = 1'b0;
    ahit_hold = 1'b0;
    chit_hold = 1'b0;
  endtask

  task automatic stream_start();
    gen_enable = 1'b1;
    gen_new_rays = 1'b1;
  endtask

  // A context for directed beats, with a new ray tag
  task automatic claim_context(int slice, int context_index, output logic [17:0] ray);
    int slot;
    int waited;
    slot = context_index * 4 + slice;
    waited = 0;
    while (context_owner[slot] != 0 || !model.context_idle(slot)) begin
      tick(1);
      waited++;
      if (waited > 3000) begin
        fail($sformatf("context %0d of slice %0d never became free (owner %0d, model state %0d)",
                       context_index, slice, context_owner[slot], model.context_state[slot]));
        break;
      end
    end
    context_owner[slot] = 2;
    next_ray_tag[slot]++;
    ray = {next_ray_tag[slot], 5'(context_index), 2'(slice)};
  endtask

  function automatic logic [17:0] foreign_ray(logic [17:0] ray);
    return {ray[17:7] ^ 11'h5A5, ray[6:0]};
  endfunction

  function automatic logic [31:0] distance_value(int value);
    return 32'h3F80_0000 + 32'(value) * 32'h100;
  endfunction

  task automatic wait_result(logic [17:0] ray, int limit = 3000);
    int slot;
    int waited;
    slot = int'(ray[6:0]);
    waited = 0;
    while (!model.context_idle(slot) || context_owner[slot] != 0) begin
      tick(1);
      waited++;
      if (waited > limit) begin
        fail($sformatf("no result for ray %05h", ray));
        return;
      end
    end
  endtask

  // With every return held, 33 new keys give exactly 32 requests, and the last lookup waits for a
  // free tag. A tag that was never freed, or freed twice, shows here.
  task automatic check_tag_capacity(string what);
    logic [17:0] rays [33];
    logic [39:0] keys [33];
    longint      requests_before;
    longint      since;

    requests_before = seen_requests;
    for (int index = 0; index < 33; index++) begin
      claim_context(index % 4, 2 + index / 4, rays[index]);
      keys[index] = directed_key('h90);
      held_keys[keys[index]] = 1'b1;
      inject_beat(index % 2, candidate(rays[index], distance_value(index), keys[index], STATE_OPAQUE, 1'b1), 1'b0);
    end
    since = cycle;
    while (seen_requests - requests_before < 32 && cycle < since + 400) begin
      tick(1);
    end
    tick(60);
    if (seen_requests - requests_before != 32) begin
      fail($sformatf("%s: 33 keys with their returns held gave %0d requests, expected 32 (one per tag)",
                     what, seen_requests - requests_before));
    end
    for (int index = 0; index < 33; index++) begin
      held_keys.delete(keys[index]);
    end
    wait_injected();
    for (int index = 0; index < 33; index++) begin
      wait_result(rays[index]);
    end
    if (seen_requests - requests_before != 33) begin
      fail($sformatf("%s: %0d requests for 33 keys once the returns were released", what,
                     seen_requests - requests_before));
    end
  endtask

  // One ray of unknown candidates of one shader, each an any-hit
  task automatic send_anyhits(logic [7:0] shader, int count, int slice, int context_index);
    logic [17:0] ray;
    logic [39:0] key;

    claim_context(slice, context_index, ray);
    key = directed_key(int'(shader));
    for (int index = 0; index < count; index++) begin
      if (index % 4 == 3) begin
        key = directed_key(int'(shader));
      end
      inject_beat(index % 2, candidate(ray, 32'h4000_0000 - 32'(index) * 32'h40, key, STATE_UNKNOWN_OPAQUE,
                                       index == count - 1), 1'b0);
    end
    wait_injected();
    wait_result(ray);
    tick(20);
  endtask

  // Eight open bins and a ninth shader, with the timeout far away, so only the oldest bin may
  // close and it must close at once. The shaders opened before the oldest are filled to 32 and
  // leave first, which moves the oldest to another bin in each round when free bins are taken
  // lowest first.
  task automatic scenario_ninth_shader(int oldest);
    longint batches;
    longint since;

    batches = seen_batches;
    for (int index = 0; index <= oldest; index++) begin
      send_anyhits(8'('h60 + index), 1, index % 4, 17 + index / 4);
    end
    for (int index = 0; index < oldest; index++) begin
      send_anyhits(8'('h60 + index), BIN_ENTRIES - 1, index % 4, 19 + index / 4);
    end
    since = cycle;
    while (seen_batches < batches + oldest && cycle < since + 500) begin
      tick(1);
    end
    if (seen_batches != batches + oldest || (oldest > 0 && last_batch_beats != BIN_ENTRIES)) begin
      fail($sformatf("ninth shader, oldest bin %0d: %0d batches while the bins below it filled, expected %0d full ones",
                     oldest, seen_batches - batches, oldest));
    end
    for (int index = 0; index < 7; index++) begin
      send_anyhits(8'('h70 + index), 1, index % 4, 17 + index / 4);
    end
    batches = seen_batches;
    send_anyhits(8'h7F, 1, 3, 21);
    since = cycle;
    while (seen_batches == batches && cycle < since + 300) begin
      tick(1);
    end
    if (seen_batches == batches) begin
      fail($sformatf("ninth shader, oldest bin %0d: no batch within 300 cycles", oldest));
    end else if (last_batch_shader != 8'('h60 + oldest) || last_batch_beats != 1) begin
      fail($sformatf("ninth shader, oldest bin %0d: first batch has shader %02h and %0d beats, expected the oldest, %02h with 1",
                     oldest, last_batch_shader, last_batch_beats, 8'('h60 + oldest)));
    end

    // coalescing off closes the other seven
    set_control(3'b011);
    tick(40);
    set_control(3'b111);
    wait_quiet(2000, "ninth shader");
  endtask

  // Retirement is round robin among rays with a ready head slot, so a ray with one ready slot
  // retires before the second of eight ready slots of the ray in context 0, and its result leaves
  // first. A bare end in the top context retires just before, so the turn starts at context 0.
  task automatic scenario_retire_turns(int slice, int context_index);
    logic [17:0] previous;
    logic [17:0] busy;
    logic [17:0] single;
    logic [39:0] key;

    claim_context(slice, RAYS_PER_SLICE - 1, previous);
    inject_beat(0, bare_end(previous), 1'b0);
    wait_injected();
    wait_result(previous);
    key = directed_key('hA0);
    held_keys[key] = 1'b1;
    claim_context(slice, 0, busy);
    claim_context(slice, context_index, single);
    inject_beat(1, candidate(single, distance_value(1), key, STATE_OPAQUE, 1'b1), 1'b0);
    wait_injected();
    for (int index = 0; index < 8; index++) begin
      inject_beat(index % 2, candidate(busy, distance_value(100 - index), key, STATE_OPAQUE, index == 7), 1'b0);
    end
    wait_injected();
    tick(20);
    held_keys.delete(key);
    wait_result(single);
    wait_result(busy);
    if (result_cycle[int'(single[6:0])] > result_cycle[int'(busy[6:0])]) begin
      fail($sformatf("slice %0d: ray of context %0d with one ready slot waited behind eight slots of context 0",
                     slice, context_index));
    end
  endtask

  // Every slot of a context, in each slice, holds a block that arrives while an earlier slot of its
  // ray still waits. All beats of a ray share one held key, so the block reaches every slot in one
  // cycle and only the head retires at once. Rays of six and then eight beats start two slots
  // apart, so each slot waits behind the head once.
  task automatic scenario_waiting_slots(int context_index);
    logic [17:0] rays [SLICES];
    logic [39:0] keys [SLICES];
    int          count;

    for (int round = 0; round < 2; round++) begin
      count = (round == 0) ? 6 : 8;
      for (int slice = 0; slice < SLICES; slice++) begin
        claim_context(slice, context_index, rays[slice]);
        keys[slice] = directed_key('hB0 + slice);
        held_keys[keys[slice]] = 1'b1;
        for (int index = 0; index < count; index++) begin
          inject_beat(index % 2, candidate(rays[slice], distance_value(60 - index), keys[slice], pick_state(),
                                           index == count - 1), 1'b0);
        end
      end
      wait_injected();
      tick(20);
      for (int slice = 0; slice < SLICES; slice++) begin
        held_keys.delete(keys[slice]);
      end
      for (int slice = 0; slice < SLICES; slice++) begin
        wait_result(rays[slice]);
      end
    end
  endtask

  // One full bin of 32 any-hits of one shader: four rays of eight beats on one key, spread over the
  // slices of the mask. The delay runs from the key's return to the first beat of the full batch.
  task automatic scenario_bin_fill(logic [3:0] mask, output longint delay);
    logic [17:0] rays [4];
    logic [39:0] key;
    int          slices [4];
    int          count;
    int          slice;
    longint      batches;
    longint      since;

    count = 0;
    for (int index = 0; index < SLICES; index++) begin
      if (mask[index]) begin
        slices[count] = index;
        count++;
      end
    end
    key = directed_key('hC0 + int'(mask));
    held_keys[key] = 1'b1;
    for (int index = 0; index < 4; index++) begin
      slice = slices[index % count];
      claim_context(slice, 20 + index / count, rays[index]);
      for (int beat = 0; beat < 8; beat++) begin
        inject_beat(beat % 2, candidate(rays[index], distance_value(90 - beat), key, STATE_UNKNOWN_OPAQUE,
                                        beat == 7), 1'b0);
      end
    end
    wait_injected();
    tick(20);
    batches = full_batches;
    held_keys.delete(key);
    since = cycle;
    while (full_batches == batches && cycle < since + 400) begin
      tick(1);
    end
    delay = 0;
    if (full_batches == batches || !return_cycle_by_key.exists(key)) begin
      fail($sformatf("bin fill from slices %04b: no full batch", mask));
    end else begin
      delay = last_full_batch_start - return_cycle_by_key[key];
    end
    for (int index = 0; index < 4; index++) begin
      wait_result(rays[index]);
    end
  endtask

  //--------------------------------------------------------------------------------------------
  // Runs
  //--------------------------------------------------------------------------------------------

  initial begin
    model = new();
    for (int port = 0; port < 2; port++) begin
      port_beat[port] = '0;
      port_busy[port] = 1'b0;
      port_sync[port] = 1'b0;
      port_injected[port] = 1'b0;
      accepted_beats[port] = 0;
      gen_cursor[port] = 0;
      for (int position = 0; position < 16; position++) begin
        stream_active[port][position] = 1'b0;
        stream_left[port][position] = 0;
        stream_ray[port][position] = '0;
        stream_bare_end[port][position] = 1'b0;
        stream_distance[port][position] = '0;
      end
    end
    for (int slot = 0; slot < CONTEXTS; slot++) begin
      context_owner[slot] = 0;
      next_ray_tag[slot] = 11'(slot * 13);
      result_cycle[slot] = 0;
    end
    for (int tag = 0; tag < 32; tag++) begin
      outstanding[tag] = 1'b0;
      outstanding_key[tag] = '0;
      last_request_key[tag] = '0;
      last_request_cycle[tag] = 0;
    end
    return_current = '0;
    stream_defaults();

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = random_state ^ (64'(seed) * 64'h9E37_79B9_7F4A_7C15);
    if (random_state == 0) begin
      random_state = 64'h1;
    end
    note($sformatf("test %s seed %0d period %0.3f ns, %0d rays per slice", test_name, seed,
                   period_ns, RAYS_PER_SLICE));

    case (test_name)
      "workload": run_workload();
      "eight_shaders": run_eight_shaders();
      "burst": run_burst();
      "merger": run_merger();
      "slice": run_slice();
      "anyhit": run_anyhit();
      "axi": run_axi();
      "resets": run_resets();
      "random": run_random();
      "model": run_model_cases();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  // Both resets from the simulator's start state, then the register defaults
  task automatic start_run(int core_length = 16, int axi_length = 8);
    core_reset_left = core_length;
    axi_reset_left = axi_length;
    tick(2);
    while (!rst_n || !s_axi_aresetn) begin
      tick(1);
    end
    tick(4);
    register_check(ADDRESS_CONTROL, CONTROL_RESET, "after reset");
    register_check(ADDRESS_BIN_TIMEOUT, {16'h0, BIN_TIMEOUT_RESET}, "after reset");
  endtask

  // Sustained workload; its window gives the throughput figure and the power activity
  task automatic run_workload();
    longint first_candidates;
    longint first_cycle;
    longint figure;

    cycle_limit = 9000;
    start_run();
    case_begin("workload: two candidates a cycle, four per opacity block, returns after 8 to 24 cycles");
    stream_defaults();
    gen_candidates_min = 10;
    gen_candidates_max = 14;
    stream_start();
    tick(500);
    first_candidates = seen_candidates;
    first_cycle = cycle;
    tick(2000);
    figure = (seen_candidates - first_candidates) * 1000 / (cycle - first_cycle);
    $display("FIGURE candidates_per_1000_cycles %0d", figure);
    drain(3000, "workload");
    check_counters("workload");
  endtask

  // The workload with any-hits over eight shader records, one per bin, at about half a beat a
  // cycle: shorter rays and more unknown states. Its figure is the lowest of twenty consecutive
  // windows of 2,000 cycles.
  task automatic run_eight_shaders();
    longint first_candidates;
    longint first_cycle;
    longint figure;
    longint lowest;

    cycle_limit = 50000;
    start_run();
    case_begin("eight shaders: the workload with any-hits over eight shader records");
    stream_defaults();
    gen_geometries = 8;
    gen_opaque_percent = 35;
    gen_unknown_percent = 40;
    gen_candidates_min = 2;
    gen_candidates_max = 10;
    stream_start();
    tick(500);
    lowest = 2000;
    for (int window = 0; window < 20; window++) begin
      first_candidates = seen_candidates;
      first_cycle = cycle;
      tick(2000);
      figure = (seen_candidates - first_candidates) * 1000 / (cycle - first_cycle);
      if (figure < lowest) begin
        lowest = figure;
      end
    end
    $display("FIGURE eight_shader_candidates_per_1000_cycles %0d", lowest);
    drain(3000, "eight shaders");
    check_counters("eight shaders");
  endtask

  // Every candidate into slice 0, which is then the bottleneck. With no unknown states every
  // retirement is an update or a drop, and the figure counts these candidate retirements alone.
  task automatic run_burst();
    logic [31:0] updates_first;
    logic [31:0] drops_first;
    logic [31:0] updates_last;
    logic [31:0] drops_last;
    longint      first_cycle;
    longint      retirements;
    longint      figure;

    cycle_limit = 6000;
    start_run();
    case_begin("burst into slice 0");
    stream_defaults();
    gen_slices = 4'b0001;
    gen_positions = 8;
    gen_candidates_min = 24;
    gen_candidates_max = 24;
    gen_opaque_percent = 50;
    gen_unknown_percent = 0;
    return_latency_min = 8;
    return_latency_max = 12;
    stream_start();
    tick(300);
    first_cycle = cycle;
    axi_read(ADDRESS_UPDATES, updates_first);
    axi_read(ADDRESS_DROPS, drops_first);
    first_cycle = (first_cycle + cycle) / 2;
    tick(1500);
    retirements = cycle;
    axi_read(ADDRESS_UPDATES, updates_last);
    axi_read(ADDRESS_DROPS, drops_last);
    retirements = (retirements + cycle) / 2 - first_cycle;
    figure = (longint'(updates_last - updates_first) + longint'(drops_last - drops_first)) * 1000 / retirements;
    $display("FIGURE slice_candidates_per_1000_cycles %0d", figure);
    if (figure < 950) begin
      fail($sformatf("slice 0 retires %0d per 1000 cycles, below one a cycle", figure));
    end
    drain(3000, "burst");
    check_counters("burst");
  endtask

  task automatic run_merger();
    logic [17:0] ray;
    logic [17:0] other;
    logic [39:0] key;
    logic [39:0] old_key;
    logic [4:0]  old_tag;
    longint      request_seen;
    longint      since;
    logic [31:0] requests_before;
    logic [31:0] merges_before;
    logic [31:0] requests_after;
    logic [31:0] merges_after;
    int          together;
    int          stale_count;

    cycle_limit = 25000;
    start_run();
    stream_defaults();

    case_begin("two ports with one key in one cycle");
    together = pairs_together;
    for (int round = 0; round < 8; round++) begin
      key = directed_key(1);
      claim_context(round % 4, round, ray);
      claim_context((round + 1) % 4, round, other);
      inject_beat(0, candidate(ray, distance_value(10 + round), key, pick_state(), 1'b1), 1'b1);
      inject_beat(1, candidate(other, distance_value(20 + round), key, pick_state(), 1'b1), 1'b1);
      wait_injected();
      tick(random_range(0, 3));
    end
    if (pairs_together - together < 8) begin
      fail($sformatf("only %0d of 8 same-key pairs were accepted in one cycle", pairs_together - together));
    end
    wait_quiet(2000, "same-key pairs");

    case_begin("back-to-back lookups of one key");
    for (int round = 0; round < 4; round++) begin
      key = directed_key(2);
      for (int index = 0; index < 6; index++) begin
        claim_context(index % 4, 8 + index / 4 + 2 * round, ray);
        inject_beat(index % 2, candidate(ray, distance_value(index), key, pick_state(), 1'b1), 1'b0);
      end
      wait_injected();
    end
    wait_quiet(2000, "back-to-back lookups");

    case_begin("lookup in the cycle its entry's return is accepted");
    return_latency_min = 10;
    return_latency_max = 10;
    for (int offset = 0; offset < 16; offset++) begin
      key = directed_key(3);
      claim_context(0, 12 + offset % 8, ray);
      claim_context(1 + offset % 3, 12 + offset % 8, other);
      inject_beat(0, candidate(ray, distance_value(5), key, pick_state(), 1'b1), 1'b0);
      since = cycle;
      while (!request_cycle_by_key.exists(key) && cycle < since + 200) begin
        tick(1);
      end
      request_seen = request_cycle_by_key.exists(key) ? request_cycle_by_key[key] : cycle;
      while (cycle < request_seen + offset) begin
        tick(1);
      end
      inject_beat(1, candidate(other, distance_value(7), key, pick_state(), 1'b1), 1'b0);
      wait_injected();
      wait_quiet(1000, "lookup against its return");
    end
    return_latency_min = 8;
    return_latency_max = 24;

    case_begin("R5 tag reuse at the shortest return latency");
    return_latency_min = 0;
    return_latency_max = 0;
    gen_key_share = 1;
    gen_candidates_min = 2;
    gen_candidates_max = 6;
    stream_start();
    tick(600);
    drain(3000, "tag reuse");
    stream_defaults();
    check_counters("tag reuse");

    case_begin("R1 duplicate returns and returns with a wrong key");
    gen_key_share = 3;
    duplicate_percent = 100;
    stray_percent = 5;
    stream_start();
    tick(300);
    // a pending tag answered with a key it does not wait for
    for (int tag = 0; tag < 32; tag++) begin
      if (outstanding[tag]) begin
        force_return(5'(tag), {8'hEE, 1'b1, 21'(tag), 10'h3FF}, '1);
        break;
      end
    end
    // an old return arriving after its tag was reused for another key
    since = cycle;
    old_tag = 5'(random_range(0, 31));
    while (!(outstanding[old_tag] == 1'b0 && last_request_cycle[old_tag] > 0) && cycle < since + 100) begin
      tick(1);
    end
    old_key = last_request_key[old_tag];
    request_seen = last_request_cycle[old_tag];
    while (last_request_cycle[old_tag] == request_seen && cycle < since + 600) begin
      tick(1);
    end
    if (last_request_cycle[old_tag] != request_seen) begin
      force_return(old_tag, old_key, opacity_block(old_key));
      note($sformatf("old return of tag %0d for key %010h sent after the tag was reused", old_tag, old_key));
    end else begin
      fail($sformatf("tag %0d was not reused within 600 cycles", old_tag));
    end
    tick(200);
    drain(3000, "duplicate returns");
    stream_defaults();
    check_counters("duplicate returns");

    case_begin("R1 stale returns held across a core reset and released into reused tags");
    return_latency_min = 100000;
    return_latency_max = 100000;
    request_seen = seen_requests;
    for (int index = 0; index < 12; index++) begin
      claim_context(index % 4, 20 + index / 4, ray);
      inject_beat(index % 2, candidate(ray, distance_value(index), directed_key(4), pick_state(), 1'b1), 1'b0);
    end
    wait_injected();
    since = cycle;
    while (seen_requests < request_seen + 12 && cycle < since + 200) begin
      tick(1);
    end
    stale_count = scheduled.size();
    note($sformatf("%0d returns held outside when the core reset starts", stale_count));
    if (stale_count < 8) begin
      fail($sformatf("only %0d of 12 requests were issued before the core reset", stale_count));
    end
    core_reset_left = 8;
    tick(1);
    while (opret_ready !== 1'b0 && !rst_n) begin
      tick(1);
    end
    // one return is offered while the unit is in reset and stays offered until it is taken
    foreach (scheduled[index]) begin
      scheduled[index].due = 0;
      scheduled[index].kind = RETURN_FORCED;
      break;
    end
    while (core_reset_left > 0 || !rst_n) begin
      tick(1);
    end
    return_latency_min = 8;
    return_latency_max = 24;
    register_check(ADDRESS_CONTROL, control_shadow, "after core reset");
    stream_start();
    tick(400);
    drain(3000, "stale returns");
    if (model.stray < stale_count) begin
      fail($sformatf("only %0d of %0d stale returns were counted as stray", model.stray, stale_count));
    end
    check_counters("stale returns");

    case_begin("case 2: merging turned on during traffic");
    set_control(3'b101);
    axi_read(ADDRESS_MERGES, merges_before);
    gen_key_share = 4;
    stream_start();
    tick(300);
    axi_read(ADDRESS_MERGES, merges_after);
    if (merges_after != merges_before) begin
      fail($sformatf("%0d merges while merging is disabled", merges_after - merges_before));
    end
    set_control(3'b111);
    tick(300);
    drain(3000, "merging enabled");
    axi_read(ADDRESS_MERGES, merges_after);
    if (merges_after == merges_before) begin
      fail("no merge after merging was enabled");
    end
    check_counters("merging enabled");
    stream_defaults();

    case_begin("case 2: AXI reset alone with duplicate keys pending");
    set_control(3'b101);
    key = directed_key(5);
    held_keys[key] = 1'b1;
    axi_read(ADDRESS_REQUESTS, requests_before);
    axi_read(ADDRESS_MERGES, merges_before);
    for (int index = 0; index < 3; index++) begin
      claim_context(index, 2, ray);
      inject_beat(0, candidate(ray, distance_value(index), key, pick_state(), 1'b1), 1'b0);
    end
    wait_injected();
    tick(30);
    axi_read(ADDRESS_REQUESTS, requests_after);
    axi_read(ADDRESS_MERGES, merges_after);
    if (requests_after - requests_before != 3 || merges_after != merges_before) begin
      fail($sformatf("merging disabled: 3 lookups of one key gave %0d requests and %0d merges",
                     requests_after - requests_before, merges_after - merges_before));
    end
    axi_reset(4);
    tick(12);
    register_check(ADDRESS_CONTROL, CONTROL_RESET, "after AXI reset");
    requests_before = requests_after;
    merges_before = merges_after;
    for (int index = 0; index < 3; index++) begin
      claim_context(index + 1, 3, ray);
      inject_beat(1, candidate(ray, distance_value(index), key, pick_state(), 1'b1), 1'b0);
    end
    wait_injected();
    tick(30);
    axi_read(ADDRESS_REQUESTS, requests_after);
    axi_read(ADDRESS_MERGES, merges_after);
    if (requests_after - requests_before != 1 || merges_after - merges_before != 2) begin
      fail($sformatf("merging enabled with three unmergeable entries pending: %0d requests and %0d merges, expected 1 and 2",
                     requests_after - requests_before, merges_after - merges_before));
    end
    held_keys.delete(key);
    drain(2000, "AXI reset with duplicate keys");
    check_counters("AXI reset with duplicate keys");

    case_begin("every tag free again after the merger cases");
    stream_defaults();
    check_tag_capacity("merger cases");
    settle_and_check("tag capacity");
  endtask

  // A live ray held open by a return that the bench keeps back, so that beats sent to its
  // context after it are certainly dropped
  task automatic scenario_intruders(int slice, int context_index, bit pair);
    logic [17:0] ray;
    logic [39:0] blocker;
    beat_t       ignored;

    claim_context(slice, context_index, ray);
    blocker = directed_key(7);
    held_keys[blocker] = 1'b1;
    inject_beat(0, candidate(ray, distance_value(500), blocker, STATE_OPAQUE, 1'b0), 1'b0);
    wait_injected();

    inject_beat(0, candidate(ray, distance_value(300), directed_key(8), STATE_UNKNOWN_OPAQUE, 1'b0), 1'b0);
    inject_beat(1, candidate(foreign_ray(ray), distance_value(10), directed_key(9), STATE_OPAQUE, 1'b0), 1'b0);
    inject_beat(1, bare_end(foreign_ray(ray)), 1'b0);
    wait_injected();
    if (pair) begin
      inject_beat(0, bare_end(ray), 1'b1);
      inject_beat(1, candidate(ray, distance_value(200), directed_key(10), STATE_OPAQUE, 1'b0), 1'b1);
    end else begin
      inject_beat(0, candidate(ray, distance_value(250), directed_key(10), STATE_OPAQUE, 1'b1), 1'b0);
    end
    wait_injected();
    inject_beat(1, candidate(ray, distance_value(5), directed_key(11), STATE_OPAQUE, 1'b0), 1'b0);
    inject_beat(0, bare_end(ray), 1'b0);
    ignored.hit = 1'b0;
    ignored.closes = 1'b0;
    ignored.data = random_bits96();
    ignored.data[17:0] = ray;
    inject_beat(1, ignored, 1'b0);
    wait_injected();
    wait_dropped_beats(model.dropped_beats);
    held_keys.delete(blocker);
    wait_result(ray);
  endtask

  task automatic run_slice();
    logic [17:0] ray;
    logic [17:0] other;
    logic [17:0] third;
    logic [39:0] key;
    logic [39:0] held;
    logic [39:0] common_key;
    int          together;
    int          split;
    longint      since;

    cycle_limit = 40000;
    start_run();
    stream_defaults();

    case_begin("R4 second ray on a live context, and beats after its end");
    scenario_intruders(1, 3, 1'b0);

    settle_and_check("slice case");

    case_begin("R4 context outside RAYS_PER_SLICE");
    if (RAYS_PER_SLICE < 32) begin
      for (int index = 0; index < 4; index++) begin
        ray = {11'(random_word()), 5'(RAYS_PER_SLICE + index % (32 - RAYS_PER_SLICE)), 2'(index)};
        inject_beat(index % 2, candidate(ray, distance_value(index), directed_key(12), STATE_OPAQUE, 1'b0), 1'b0);
        inject_beat(index % 2, bare_end(ray), 1'b0);
      end
      wait_injected();
    end else begin
      note("every context number is inside RAYS_PER_SLICE = 32; this case acts when the package sets fewer");
    end

    settle_and_check("slice case");

    case_begin("R4 end advances the context");
    for (int round = 0; round < 6; round++) begin
      claim_context(2, 5, ray);
      if (round % 3 == 0) begin
        inject_beat(round % 2, bare_end(ray), 1'b0);
      end else begin
        for (int index = 0; index < 3; index++) begin
          inject_beat(round % 2, candidate(ray, distance_value(30 - index * (round + 1)), directed_key(13),
                                           pick_state(), round % 3 == 1 && index == 2), 1'b0);
        end
        if (round % 3 == 2) begin
          inject_beat(round % 2, bare_end(ray), 1'b0);
        end
      end
      wait_injected();
      wait_result(ray);
    end

    settle_and_check("slice case");

    case_begin("equal distance is not nearer");
    claim_context(1, 8, ray);
    inject_beat(0, candidate(ray, distance_value(40), directed_key(27), STATE_OPAQUE, 1'b0), 1'b0);
    inject_beat(0, candidate(ray, distance_value(40), directed_key(28), STATE_OPAQUE, 1'b0), 1'b0);
    inject_beat(0, candidate(ray, distance_value(40), directed_key(29), STATE_UNKNOWN_OPAQUE, 1'b0), 1'b0);
    inject_beat(0, candidate(ray, 32'h7F80_0000, directed_key(30), STATE_OPAQUE, 1'b0), 1'b0);
    inject_beat(0, candidate(ray, 32'h7FC0_0001, directed_key(30), STATE_OPAQUE, 1'b0), 1'b0);
    inject_beat(0, candidate(ray, 32'hBF80_0000, directed_key(30), STATE_UNKNOWN_TRANSPARENT, 1'b1), 1'b0);
    wait_injected();
    wait_result(ray);

    settle_and_check("slice case");

    case_begin("R7 bare end on port 0 with a candidate of its ray on port 1");
    together = pairs_together;
    split = pairs_split;
    claim_context(0, 6, ray);
    inject_beat(0, bare_end(ray), 1'b1);
    inject_beat(1, candidate(ray, distance_value(30), directed_key(14), STATE_OPAQUE, 1'b0), 1'b1);
    wait_injected();
    if (pairs_split != split) begin
      fail("R7 pair was split across cycles, so the case was not exercised");
    end
    wait_result(ray);
    scenario_intruders(0, 7, 1'b1);

    settle_and_check("slice case");

    case_begin("case 4: end-flagged candidate on port 0 with a candidate of its ray on port 1");
    split = pairs_split;
    claim_context(3, 2, ray);
    inject_beat(0, candidate(ray, distance_value(40), directed_key(15), STATE_OPAQUE, 1'b1), 1'b1);
    inject_beat(1, candidate(ray, distance_value(20), directed_key(16), STATE_OPAQUE, 1'b0), 1'b1);
    wait_injected();
    if (pairs_split != split) begin
      fail("case 4 pair was split across cycles, so the case was not exercised");
    end
    wait_result(ray);

    settle_and_check("slice case");

    case_begin("both beats of one ray with end in one cycle");
    claim_context(3, 4, ray);
    held = directed_key(17);
    held_keys[held] = 1'b1;
    inject_beat(0, candidate(ray, distance_value(60), held, STATE_OPAQUE, 1'b0), 1'b0);
    wait_injected();
    inject_beat(0, candidate(ray, distance_value(50), directed_key(18), STATE_OPAQUE, 1'b1), 1'b1);
    inject_beat(1, candidate(ray, distance_value(10), directed_key(19), STATE_OPAQUE, 1'b1), 1'b1);
    wait_injected();
    wait_dropped_beats(model.dropped_beats);
    held_keys.delete(held);
    wait_result(ray);

    settle_and_check("slice case");

    case_begin("case 5: ownership drops with opreq_ready low and delayed returns");
    return_latency_min = 40;
    return_latency_max = 60;
    opreq_hold = 1'b1;
    claim_context(2, 9, ray);
    held = directed_key(20);
    held_keys[held] = 1'b1;
    inject_beat(0, candidate(ray, distance_value(80), held, STATE_UNKNOWN_TRANSPARENT, 1'b0), 1'b0);
    wait_injected();
    for (int index = 0; index < 3; index++) begin
      inject_beat(1, candidate(foreign_ray(ray), distance_value(index), directed_key(21), STATE_OPAQUE, 1'b0), 1'b0);
    end
    inject_beat(0, candidate(ray, distance_value(70), directed_key(22), STATE_OPAQUE, 1'b0), 1'b0);
    inject_beat(0, candidate(ray, distance_value(75), directed_key(23), STATE_UNKNOWN_OPAQUE, 1'b1), 1'b0);
    wait_injected();
    inject_beat(1, candidate(ray, distance_value(1), directed_key(24), STATE_OPAQUE, 1'b0), 1'b0);
    inject_beat(1, candidate(ray, distance_value(2), directed_key(24), STATE_OPAQUE, 1'b0), 1'b0);
    wait_injected();
    tick(60);
    opreq_hold = 1'b0;
    wait_dropped_beats(model.dropped_beats);
    held_keys.delete(held);
    wait_result(ray);
    return_latency_min = 8;
    return_latency_max = 24;

    settle_and_check("slice case");

    case_begin("eight slots of one ray in use, and a slot written after its block arrived");
    claim_context(2, 10, ray);
    held = directed_key(25);
    held_keys[held] = 1'b1;
    for (int index = 0; index < 10; index++) begin
      inject_beat(0, candidate(ray, distance_value(100 - index * 3), held, pick_state(), index == 9), 1'b0);
    end
    wait_injected();
    claim_context(2, 11, other);
    claim_context(3, 11, third);
    common_key = directed_key(26);
    inject_beat(1, candidate(third, distance_value(9), common_key, STATE_OPAQUE, 1'b1), 1'b0);
    inject_beat(1, candidate(other, distance_value(8), common_key, STATE_OPAQUE, 1'b1), 1'b0);
    wait_injected();
    wait_result(third);
    tick(40);
    if (model.context_idle(int'(other[6:0]))) begin
      note("the ray behind the full ray finished before it");
    end
    held_keys.delete(held);
    wait_result(ray);
    wait_result(other);

    settle_and_check("slice case");

    case_begin("held rays with intruders beside traffic");
    stream_start();
    gen_context_high[0] = PORT_CONTEXTS - 2;
    gen_context_high[1] = RAYS_PER_SLICE - 2;
    tick(100);
    scenario_intruders(1, PORT_CONTEXTS - 1, 1'b1);
    scenario_intruders(2, RAYS_PER_SLICE - 1, 1'b0);
    for (int round = 0; round < 3; round++) begin
      scenario_intruders(3, PORT_CONTEXTS - 1, 1'(round));
      scenario_intruders(3, RAYS_PER_SLICE - 1, 1'(round + 1));
    end
    drain(3000, "slice cases");
    check_counters("slice cases");

    case_begin("round-robin retirement between a ray with one ready slot and one with eight");
    stream_defaults();
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int context_index = 1; context_index < RAYS_PER_SLICE; context_index++) begin
        scenario_retire_turns(slice, context_index);
      end
    end
    settle_and_check("retirement turns");

    case_begin("every slot of every context holds a block that arrives before its turn");
    for (int context_index = 0; context_index < RAYS_PER_SLICE; context_index++) begin
      scenario_waiting_slots(context_index);
    end
    settle_and_check("waiting slots");

    case_begin("every tag free again after the slice cases");
    check_tag_capacity("slice cases");
    settle_and_check("tag capacity");
  endtask

  task automatic run_anyhit();
    logic [17:0] ray;
    logic [39:0] key;
    longint      since;
    longint      batches;
    longint      anyhits;
    longint      delay;
    longint      single_fill;
    longint      spread_fill;
    logic [3:0]  pair_masks [7] = '{4'b0011, 4'b0101, 4'b1001, 4'b0110, 4'b1010, 4'b1100, 4'b1111};
    int          timeout;
    int          effective;

    cycle_limit = 40000;
    start_run();
    stream_defaults();

    case_begin("R3 any-hits from every slice into two shaders, bins filling to 32");
    set_timeout(1000);
    gen_opaque_percent = 0;
    gen_unknown_percent = 100;
    gen_distance_mode = 1;
    gen_geometries = 2;
    gen_geometry_base = 'h10;
    gen_key_share = 2;
    stream_start();
    tick(300);
    drain(3000, "two shaders");
    if (full_batches == 0) begin
      fail("no batch of 32 beats although bins only launched when full");
    end
    stream_defaults();

    case_begin("all bins open and a ninth shader");
    set_timeout(600);
    batches = seen_batches;
    for (int index = 0; index < 9; index++) begin
      claim_context(index % 4, 12 + index / 4, ray);
      inject_beat(index % 2, candidate(ray, distance_value(index), directed_key('h20 + index),
                                       STATE_UNKNOWN_OPAQUE, 1'b1), 1'b0);
      wait_injected();
    end
    since = cycle;
    while (seen_batches == batches && cycle < since + 300) begin
      tick(1);
    end
    if (seen_batches == batches) begin
      fail("nine shaders and no batch launched long before the bin timeout");
    end else begin
      note($sformatf("first batch %0d cycles after the ninth shader", cycle - since));
    end
    drain(2000, "ninth shader");

    case_begin("ninth shader with the oldest open bin at each bin position");
    set_timeout(16'hFFFF);
    for (int oldest = 0; oldest < 8; oldest++) begin
      scenario_ninth_shader(oldest);
    end
    set_timeout(600);
    drain(2000, "oldest bin");

    case_begin("case 3: result leaves while its any-hits wait in a bin");
    set_timeout(500);
    claim_context(1, 14, ray);
    anyhits = seen_anyhits;
    for (int index = 0; index < 3; index++) begin
      inject_beat(0, candidate(ray, distance_value(50 - index), directed_key('h30), STATE_UNKNOWN_OPAQUE,
                               index == 2), 1'b0);
    end
    wait_injected();
    wait_result(ray);
    note($sformatf("result seen with %0d of its 3 any-hits delivered", seen_anyhits - anyhits));
    drain(2000, "result before any-hits");

    case_begin("case 3: result leaves while ahit_ready is held low");
    set_timeout(8);
    ahit_hold = 1'b1;
    claim_context(2, 14, ray);
    for (int index = 0; index < 2; index++) begin
      inject_beat(1, candidate(ray, distance_value(50 - index), directed_key('h31), STATE_UNKNOWN_TRANSPARENT,
                               index == 1), 1'b0);
    end
    wait_injected();
    wait_result(ray);
    tick(100);
    ahit_hold = 1'b0;
    drain(2000, "ahit_ready low");

    case_begin("chit_anyhits counts modulo 512");
    set_timeout(64);
    return_latency_min = 2;
    return_latency_max = 4;
    claim_context(0, 15, ray);
    for (int index = 0; index < 515; index++) begin
      if (index % 4 == 0) begin
        key = directed_key('h40);
      end
      inject_beat(index % 2, candidate(ray, 32'h4000_0000 - 32'(index) * 32'h40, key, STATE_UNKNOWN_OPAQUE,
                                       index == 514), 1'b0);
    end
    wait_injected(8000);
    wait_result(ray, 4000);
    drain(2000, "515 any-hits");
    return_latency_min = 8;
    return_latency_max = 24;

    case_begin("coalescing disabled");
    set_timeout(64);
    set_control(3'b011);
    tick(200);
    expect_single_beat_batches = 1'b1;
    gen_unknown_percent = 60;
    gen_opaque_percent = 10;
    stream_start();
    tick(300);
    drain(3000, "coalescing disabled");
    expect_single_beat_batches = 1'b0;
    set_control(3'b111);
    stream_defaults();

    case_begin("two any-hits a cycle into one bin from any two slices, one a cycle from one slice");
    set_timeout(1000);
    return_latency_min = 8;
    return_latency_max = 8;
    scenario_bin_fill(4'b0001, single_fill);
    foreach (pair_masks[index]) begin
      scenario_bin_fill(pair_masks[index], spread_fill);
      note($sformatf("full bin %0d cycles after its return from slices %04b, %0d from slice 0 alone",
                     spread_fill, pair_masks[index], single_fill));
      if (single_fill - spread_fill < 12) begin
        fail($sformatf("a bin filled from slices %04b took %0d cycles against %0d from one slice, so the coalescer did not take two any-hits a cycle",
                       pair_masks[index], spread_fill, single_fill));
      end
    end
    return_latency_min = 8;
    return_latency_max = 24;

    case_begin("bin timeout");
    for (int round = 0; round < 3; round++) begin
      timeout = (round == 0) ? 0 : (round == 1) ? 1 : 150;
      effective = (timeout == 0) ? 1 : timeout;
      set_timeout(timeout);
      claim_context(3, 16, ray);
      key = directed_key('h50 + round);
      anyhits = seen_anyhits;
      inject_beat(0, candidate(ray, distance_value(3), key, STATE_UNKNOWN_OPAQUE, 1'b1), 1'b0);
      wait_injected();
      since = cycle;
      while (seen_anyhits == anyhits && cycle < since + 600) begin
        tick(1);
      end
      if (seen_anyhits == anyhits || !return_cycle_by_key.exists(key)) begin
        fail($sformatf("bin timeout %0d: the any-hit never came", timeout));
      end else begin
        delay = last_anyhit_cycle - return_cycle_by_key[key];
        note($sformatf("bin timeout %0d: any-hit %0d cycles after its return", timeout, delay));
        if (delay < effective || delay > effective + 64) begin
          fail($sformatf("bin timeout %0d: any-hit %0d cycles after its return", timeout, delay));
        end
      end
      wait_result(ray);
    end
    set_timeout(64);

    case_begin("downstream ports held not ready");
    stream_start();
    tick(100);
    ahit_hold = 1'b1;
    chit_hold = 1'b1;
    tick(300);
    opreq_hold = 1'b1;
    tick(100);
    ahit_hold = 1'b0;
    chit_hold = 1'b0;
    tick(50);
    opreq_hold = 1'b0;
    tick(100);
    ahit_ready_percent = 30;
    chit_ready_percent = 40;
    opreq_ready_percent = 50;
    tick(400);
    drain(4000, "downstream not ready");
    stream_defaults();
    check_counters("any-hit cases");
  endtask

  task automatic run_axi();
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] merges_before;
    logic [31:0] merges_after;
    longint      candidates;
    int          write_index;
    int          read_index;
    int          status;

    cycle_limit = 12000;
    start_run();
    stream_defaults();

    case_begin("register reset values");
    check_counters("after reset");

    case_begin("case 1: AXI phase, writes read back at the master's edges");
    for (int round = 0; round < 6; round++) begin
      value = random_word();
      axi_write(ADDRESS_BIN_TIMEOUT, value);
      register_check(ADDRESS_BIN_TIMEOUT, value & 32'hFFFF, "write then read");
      value = random_word();
      axi_write(ADDRESS_CONTROL, value);
      register_check(ADDRESS_CONTROL, value & 32'h7, "write then read");
    end
    axi_write(ADDRESS_CONTROL, CONTROL_RESET);

    case_begin("write strobes");
    axi_write(ADDRESS_BIN_TIMEOUT, 32'h0000_AABB);
    axi_write(ADDRESS_BIN_TIMEOUT, 32'h0000_1122, 4'b0001);
    register_check(ADDRESS_BIN_TIMEOUT, 32'h0000_AA22, "strobe 0001");
    axi_write(ADDRESS_BIN_TIMEOUT, 32'h3344_5566, 4'b0010);
    register_check(ADDRESS_BIN_TIMEOUT, 32'h0000_5522, "strobe 0010");
    axi_write(ADDRESS_BIN_TIMEOUT, 32'hFFFF_FFFF, 4'b1100);
    register_check(ADDRESS_BIN_TIMEOUT, 32'h0000_5522, "strobe 1100");
    axi_write(ADDRESS_BIN_TIMEOUT, 32'hFFFF_FFFF, 4'b0000);
    register_check(ADDRESS_BIN_TIMEOUT, 32'h0000_5522, "strobe 0000");
    axi_write(ADDRESS_CONTROL, 32'hFFFF_FF00, 4'b0001);
    register_check(ADDRESS_CONTROL, 32'h0, "strobe 0001");
    axi_write(ADDRESS_CONTROL, 32'hFFFF_FFFF, 4'b1110);
    register_check(ADDRESS_CONTROL, 32'h0, "strobe 1110");
    axi_write(ADDRESS_CONTROL, 32'h0000_0006, 4'b0001);
    register_check(ADDRESS_CONTROL, 32'h6, "strobe 0001");
    axi_write(ADDRESS_CONTROL, CONTROL_RESET);
    axi_write(ADDRESS_BIN_TIMEOUT, {16'h0, BIN_TIMEOUT_RESET});

    case_begin("address and data in different cycles, slow responses");
    write_index = axi_write_start(ADDRESS_BIN_TIMEOUT, 32'h77, 4'hF, 3, 0, 0);
    axi_write_wait(write_index, status);
    register_check(ADDRESS_BIN_TIMEOUT, 32'h77, "address late");
    write_index = axi_write_start(ADDRESS_BIN_TIMEOUT, 32'h88, 4'hF, 0, 4, 3);
    axi_write_wait(write_index, status);
    register_check(ADDRESS_BIN_TIMEOUT, 32'h88, "data late");
    read_index = axi_read_start(ADDRESS_BIN_TIMEOUT, 2, 5);
    axi_read_wait(read_index, status, data);
    if (data !== 32'h88) begin
      fail($sformatf("slow read returns %08h", data));
    end

    case_begin("concurrent read and write");
    write_index = axi_write_start(ADDRESS_CONTROL, 32'h5, 4'hF, 0, 1, 0);
    read_index = axi_read_start(ADDRESS_BIN_TIMEOUT, 0, 0);
    axi_write_wait(write_index, status);
    axi_read_wait(read_index, status, data);
    if (data !== 32'h88) begin
      fail($sformatf("read beside a write returns %08h", data));
    end
    register_check(ADDRESS_CONTROL, 32'h5, "after concurrent write");
    axi_write(ADDRESS_CONTROL, CONTROL_RESET);
    axi_write(ADDRESS_BIN_TIMEOUT, {16'h0, BIN_TIMEOUT_RESET});

    case_begin("unmapped addresses and writes to counters");
    for (int index = 0; index < 7; index++) begin
      logic [11:0] address;
      address = (index == 0) ? 12'h008 : (index == 1) ? 12'h00C : (index == 2) ? 12'h0FC
              : (index == 3) ? 12'h128 : (index == 4) ? 12'h200 : (index == 5) ? 12'h800 : 12'hFFC;
      axi_write(address, 32'hFFFF_FFFF);
      register_check(address, 32'h0, "unmapped address");
    end
    for (int index = 0; index < 10; index++) begin
      axi_write(12'(ADDRESS_CANDIDATES + 4 * index), 32'hFFFF_FFFF);
    end
    register_check(ADDRESS_CONTROL, CONTROL_RESET, "after unmapped writes");
    register_check(ADDRESS_BIN_TIMEOUT, {16'h0, BIN_TIMEOUT_RESET}, "after unmapped writes");
    check_counters("after writes to counters");

    case_begin("intake disabled in mid-traffic");
    stream_start();
    tick(200);
    axi_write(ADDRESS_CONTROL, 32'h6);
    tick(16);
    expect_intake_closed = 1'b1;
    tick(200);
    expect_intake_closed = 1'b0;
    set_control(3'b111);
    candidates = seen_candidates;
    tick(100);
    if (seen_candidates == candidates) begin
      fail("the intake did not resume after it was enabled");
    end

    case_begin("merging disabled in mid-traffic");
    set_control(3'b101);
    tick(40);
    axi_read(ADDRESS_MERGES, merges_before);
    tick(300);
    axi_read(ADDRESS_MERGES, merges_after);
    if (merges_after != merges_before) begin
      fail($sformatf("%0d merges while merging is disabled", merges_after - merges_before));
    end
    set_control(3'b111);

    case_begin("coalescing disabled in mid-traffic");
    set_timeout(32);
    gen_unknown_percent = 50;
    set_control(3'b011);
    tick(120);
    expect_single_beat_batches = 1'b1;
    tick(300);
    expect_single_beat_batches = 1'b0;
    set_control(3'b111);

    case_begin("bin timeout changed in mid-traffic");
    set_timeout(5);
    tick(100);
    set_timeout(300);
    tick(100);
    set_timeout(1);
    tick(100);
    set_timeout(64);
    drain(3000, "register changes in traffic");
    check_counters("register changes in traffic");
  endtask

  task automatic run_resets();
    logic [17:0] ray;
    logic [31:0] data;
    longint      counter_before;
    int          write_index;
    int          read_index;
    int          status;
    logic [2:0]  value;

    cycle_limit = 30000;
    case_begin("both resets at their minimum length from the start state");
    start_run(8, 4);
    stream_defaults();

    case_begin("core reset alone in mid-traffic, first access after it");
    set_control(3'b101);
    set_timeout(32'h50);
    stream_start();
    tick(300 + random_range(0, 7));
    core_reset(8);
    register_check(ADDRESS_CONTROL, 32'h5, "after core reset alone");
    register_check(ADDRESS_BIN_TIMEOUT, 32'h50, "after core reset alone");
    stream_start();
    tick(300);
    drain(3000, "core reset alone");
    check_counters("core reset alone");

    case_begin("AXI reset alone in mid-traffic, first access after it");
    set_control(3'b011);
    stream_start();
    tick(200 + random_range(0, 7));
    axi_reset_left = 4;
    read_index = axi_read_start(ADDRESS_CONTROL, 0, 0);
    axi_read_wait(read_index, status, data);
    if (status != AXI_DONE || data !== CONTROL_RESET) begin
      fail($sformatf("first read after AXI reset: status %0d CONTROL %08h", status, data));
    end
    register_check(ADDRESS_BIN_TIMEOUT, {16'h0, BIN_TIMEOUT_RESET}, "after AXI reset alone");
    tick(300);
    drain(3000, "AXI reset alone");
    check_counters("AXI reset alone");

    case_begin("both resets together at minimum length in mid-traffic");
    set_control(3'b001);
    stream_start();
    tick(200 + random_range(0, 7));
    core_reset_left = 8;
    axi_reset_left = 4;
    write_index = axi_write_start(ADDRESS_BIN_TIMEOUT, 32'h21, 4'hF, 0, 0, 0);
    axi_write_wait(write_index, status);
    register_check(ADDRESS_BIN_TIMEOUT, 32'h21, "first write after both resets");
    register_check(ADDRESS_CONTROL, CONTROL_RESET, "after both resets");
    while (!rst_n) begin
      tick(1);
    end
    stream_start();
    tick(300);
    drain(3000, "both resets");
    check_counters("both resets");

    case_begin("core reset in each cycle of an AXI transfer");
    for (int offset = 0; offset < 10; offset++) begin
      claim_context(offset % 4, 1, ray);
      inject_beat(0, candidate(ray, distance_value(offset), directed_key(1), pick_state(), 1'b0), 1'b0);
      inject_beat(0, candidate(ray, distance_value(offset + 1), directed_key(1), pick_state(), 1'b1), 1'b0);
      wait_injected();
      wait_quiet(1000, "before reset in a read");
      tick(20);
      counter_before = model.candidates;
      read_index = axi_read_start(ADDRESS_CANDIDATES, 0, offset % 3);
      wait_transfer_start(1'b0, read_index);
      tick(offset);
      core_reset_left = 8;
      axi_read_wait(read_index, status, data);
      if (status != AXI_DONE || (data !== 32'(counter_before) && data !== 32'h0)) begin
        fail($sformatf("counter read with core reset %0d cycles in: status %0d value %0d, expected %0d or 0",
                       offset, status, data, counter_before));
      end
      while (core_reset_left > 0 || !rst_n) begin
        tick(1);
      end

      value = 3'(offset + 1) | 3'b001;
      write_index = axi_write_start(ADDRESS_CONTROL, {29'h0, value}, 4'hF, 0, offset % 2, 0);
      wait_transfer_start(1'b1, write_index);
      tick(offset);
      core_reset_left = 8;
      axi_write_wait(write_index, status);
      if (status != AXI_DONE) begin
        fail($sformatf("CONTROL write with core reset %0d cycles in did not complete", offset));
      end
      while (core_reset_left > 0 || !rst_n) begin
        tick(1);
      end
      register_check(ADDRESS_CONTROL, {29'h0, value}, "write across a core reset");
    end
    set_control(3'b111);

    case_begin("AXI reset in each cycle of an AXI transfer");
    for (int offset = 0; offset < 8; offset++) begin
      write_index = axi_write_start(ADDRESS_CONTROL, 32'h2, 4'hF, 0, offset % 2, 0);
      wait_transfer_start(1'b1, write_index);
      tick(offset);
      axi_reset_left = 4;
      axi_write_wait(write_index, status);
      while (axi_reset_left > 0 || !s_axi_aresetn) begin
        tick(1);
      end
      register_check(ADDRESS_CONTROL, CONTROL_RESET, "after AXI reset during a write");
      axi_write(ADDRESS_BIN_TIMEOUT, 32'h33);
      read_index = axi_read_start(ADDRESS_BIN_TIMEOUT, 0, offset % 3);
      wait_transfer_start(1'b0, read_index);
      tick(offset);
      axi_reset_left = 4;
      axi_read_wait(read_index, status, data);
      if (status == AXI_DONE && data !== 32'h33) begin
        fail($sformatf("read cut by AXI reset %0d cycles in returns %08h", offset, data));
      end
      while (axi_reset_left > 0 || !s_axi_aresetn) begin
        tick(1);
      end
      register_check(ADDRESS_BIN_TIMEOUT, {16'h0, BIN_TIMEOUT_RESET}, "after AXI reset during a read");
    end

    case_begin("core reset with the intake disabled");
    set_control(3'b110);
    tick(20);
    expect_intake_closed = 1'b1;
    claim_context(1, 2, ray);
    inject_beat(1, candidate(ray, distance_value(1), directed_key(2), STATE_OPAQUE, 1'b1), 1'b0);
    tick(20);
    core_reset(8);
    tick(60);
    expect_intake_closed = 1'b0;
    set_control(3'b111);
    wait_injected();
    drain(2000, "intake disabled over a core reset");
    check_counters("intake disabled over a core reset");

    case_begin("core reset with every slot in use, then three-beat rays on every context");
    scenario_reset_full_slots();
    check_tag_capacity("core reset with every slot in use");
    settle_and_check("tag capacity");
  endtask

  // Every context holds eight candidates whose returns are held, so every slot is in use when
  // the core reset acts. Rays of three candidates then leave each head at the fourth slot, a slot
  // that was in use before the reset and is not written again, while blocks of every tag go out.
  task automatic scenario_reset_full_slots();
    logic [17:0] rays [CONTEXTS];
    logic [39:0] held [8];
    logic [39:0] keys [3][RAYS_PER_SLICE];

    stream_defaults();
    for (int index = 0; index < 8; index++) begin
      held[index] = directed_key('hB0 + index);
      held_keys[held[index]] = 1'b1;
    end
    for (int context_index = 0; context_index < RAYS_PER_SLICE; context_index++) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        claim_context(slice, context_index, rays[context_index * 4 + slice]);
      end
    end
    for (int index = 0; index < 8; index++) begin
      for (int slot = 0; slot < RAYS_PER_SLICE * 4; slot++) begin
        inject_beat(slot % 2, candidate(rays[slot], distance_value(50 - index), held[index], pick_state(),
                                        index == 7), 1'b0);
      end
    end
    wait_injected(4000);
    tick(40);
    core_reset(8);

    return_latency_min = 20;
    return_latency_max = 40;
    for (int round = 0; round < 2; round++) begin
      for (int context_index = 0; context_index < RAYS_PER_SLICE; context_index++) begin
        for (int slice = 0; slice < SLICES; slice++) begin
          claim_context(slice, context_index, rays[context_index * 4 + slice]);
        end
      end
      for (int index = 0; index < 3; index++) begin
        for (int context_index = 0; context_index < RAYS_PER_SLICE; context_index++) begin
          keys[index][context_index] = directed_key('hC0 + index);
          for (int slice = 0; slice < SLICES; slice++) begin
            inject_beat(slice % 2, candidate(rays[context_index * 4 + slice], distance_value(20 - index),
                                             keys[index][context_index], pick_state(), index == 2), 1'b0);
          end
        end
      end
      wait_injected(4000);
      settle_and_check($sformatf("three-beat rays, round %0d", round));
    end
    stream_defaults();
  endtask


  // Counterexamples of the protocol model, each turned into a directed case
  task automatic run_model_cases();
    logic [17:0] ray;
    logic [17:0] other;
    logic [39:0] key;
    logic [4:0]  tag;
    logic [31:0] merges_before;
    logic [31:0] merges_after;
    logic [31:0] requests_before;
    logic [31:0] requests_after;
    longint      since;
    longint      stray_before;
    int          found;

    cycle_limit = 15000;
    start_run();
    stream_defaults();

    case_begin("F1 stale return while the new request of its tag is still queued");
    key = directed_key(1);
    return_latency_min = 100000;
    return_latency_max = 100000;
    claim_context(0, 1, ray);
    inject_beat(0, candidate(ray, distance_value(5), key, STATE_OPAQUE, 1'b1), 1'b0);
    wait_injected();
    since = cycle;
    while (!request_tag_by_key.exists(key) && cycle < since + 100) begin
      tick(1);
    end
    tag = request_tag_by_key.exists(key) ? request_tag_by_key[key] : 5'd0;
    core_reset(8);
    return_latency_min = 8;
    return_latency_max = 24;
    // the held answer carries a wrong block, so taking it instead of the real one shows
    found = -1;
    foreach (scheduled[index]) begin
      if (scheduled[index].key == key && found < 0) begin
        scheduled[index].data = ~scheduled[index].data;
        scheduled[index].due = NEVER;
        found = index;
      end
    end
    if (found < 0) begin
      fail("F1: the held return was not kept across the core reset");
    end
    opreq_hold = 1'b1;
    tick(16);
    claim_context(1, 1, other);
    inject_beat(1, candidate(other, distance_value(6), key, STATE_OPAQUE, 1'b1), 1'b0);
    wait_injected();
    since = cycle;
    while (!(opreq_valid === 1'b1 && opreq_key == key) && cycle < since + 100) begin
      tick(1);
    end
    if (opreq_valid === 1'b1 && opreq_key == key) begin
      note($sformatf("F1: request of key %010h offered with tag %0d, the held return has tag %0d",
                     key, opreq_tag, tag));
    end else begin
      fail("F1: the request of the candidate after the reset never showed on opreq");
    end
    stray_before = model.stray;
    foreach (scheduled[index]) begin
      if (scheduled[index].key == key && scheduled[index].kind == RETURN_STALE) begin
        scheduled[index].due = 0;
      end
    end
    tick(20);
    if (model.stray != stray_before + 1) begin
      fail("F1: the held return was not taken as stray while its tag's request was queued");
    end
    opreq_hold = 1'b0;
    wait_result(other);
    if (request_count_by_key[key] != 2) begin
      fail($sformatf("F1: key %010h was requested %0d times, expected once before and once after the reset",
                     key, request_count_by_key[key]));
    end
    drain(2000, "F1");
    check_counters("F1");

    case_begin("F2 candidate of another ray right behind a bare end, answered late");
    return_latency_min = 40;
    return_latency_max = 60;
    for (int round = 0; round < 40; round++) begin
      claim_context(round % 4, 4 + (round / 4) % 16, ray);
      other = foreign_ray(ray);
      inject_beat(0, bare_end(ray), 1'b1);
      inject_beat(1, candidate(other, distance_value(round), directed_key(2), pick_state(), 1'b0), 1'b1);
      wait_injected();
    end
    drain(3000, "F2");
    check_counters("F2");
    return_latency_min = 8;
    return_latency_max = 24;

    case_begin("F3 merging enabled again with two unmergeable entries of one key");
    set_control(3'b101);
    key = directed_key(3);
    held_keys[key] = 1'b1;
    axi_read(ADDRESS_REQUESTS, requests_before);
    axi_read(ADDRESS_MERGES, merges_before);
    for (int index = 0; index < 2; index++) begin
      claim_context(index, 20, ray);
      inject_beat(0, candidate(ray, distance_value(index), key, pick_state(), 1'b1), 1'b0);
      wait_injected();
    end
    set_control(3'b111);
    claim_context(2, 20, ray);
    inject_beat(1, candidate(ray, distance_value(2), key, pick_state(), 1'b1), 1'b0);
    wait_injected();
    tick(30);
    axi_read(ADDRESS_REQUESTS, requests_after);
    axi_read(ADDRESS_MERGES, merges_after);
    if (requests_after - requests_before != 3 || merges_after != merges_before) begin
      fail($sformatf("F3: three lookups gave %0d requests and %0d merges, expected 3 and 0",
                     requests_after - requests_before, merges_after - merges_before));
    end
    claim_context(3, 20, ray);
    inject_beat(1, candidate(ray, distance_value(3), key, pick_state(), 1'b1), 1'b0);
    wait_injected();
    tick(30);
    axi_read(ADDRESS_MERGES, merges_after);
    if (merges_after - merges_before != 1) begin
      fail($sformatf("F3: the fourth lookup gave %0d merges, expected 1", merges_after - merges_before));
    end
    held_keys.delete(key);
    drain(2000, "F3");
    check_counters("F3");

    case_begin("F5 a duplicate answer taken for a reissued tag, the real answer stray");
    key = directed_key(5);
    claim_context(0, 21, ray);
    inject_beat(0, candidate(ray, distance_value(9), key, STATE_UNKNOWN_OPAQUE, 1'b1), 1'b0);
    wait_injected();
    wait_result(ray);
    tag = request_tag_by_key[key];
    tick(20);
    held_keys[key] = 1'b1;
    claim_context(1, 21, other);
    since = request_cycle_by_key[key];
    inject_beat(1, candidate(other, distance_value(8), key, STATE_OPAQUE, 1'b1), 1'b0);
    wait_injected();
    while (request_cycle_by_key[key] == since && cycle < since + 200) begin
      tick(1);
    end
    note($sformatf("F5: tag %0d answered before, tag %0d now requested", tag, request_tag_by_key[key]));
    force_return(tag, key, opacity_block(key));
    tick(20);
    held_keys.delete(key);
    wait_result(other);
    drain(2000, "F5");
    check_counters("F5");

    case_begin("every tag free again after the model cases");
    stream_defaults();
    check_tag_capacity("model cases");
    settle_and_check("tag capacity");
  endtask

  task automatic run_random();
    logic [2:0] control;

    cycle_limit = 20000;
    start_run();
    for (int phase = 0; phase < 5; phase++) begin
      case_begin($sformatf("random phase %0d", phase));
      stream_defaults();
      gen_positions = random_range(2, 16);
      gen_slices = 4'(random_range(1, 15));
      gen_candidates_min = random_range(0, 4);
      gen_candidates_max = gen_candidates_min + random_range(0, 10);
      gen_key_share = random_range(1, 6);
      gen_gap_percent = random_range(0, 40);
      gen_bare_end_percent = random_range(0, 30);
      gen_ignored_percent = random_range(0, 5);
      gen_out_of_range_percent = random_range(0, 5);
      gen_opaque_percent = random_range(0, 60);
      gen_unknown_percent = random_range(0, 100 - gen_opaque_percent);
      gen_distance_mode = random_range(0, 2);
      gen_geometries = random_range(1, 12);
      gen_geometry_base = random_range(0, 240);
      gen_context_high[0] = PORT_CONTEXTS - 2;
      gen_context_high[1] = RAYS_PER_SLICE - 2;
      return_latency_min = random_range(0, 10);
      return_latency_max = return_latency_min + random_range(0, 30);
      stray_percent = random_range(0, 5);
      duplicate_percent = random_range(0, 50);
      opreq_ready_percent = random_range(30, 100);
      ahit_ready_percent = random_range(30, 100);
      chit_ready_percent = random_range(30, 100);
      if (chance(50)) begin
        opreq_ready_percent = 100;
      end
      if (chance(50)) begin
        ahit_ready_percent = 100;
      end
      if (chance(50)) begin
        chit_ready_percent = 100;
      end
      control = {1'(random_word()), 1'(random_word()), 1'b1};
      set_control(control);
      set_timeout(random_range(0, 200));
      note($sformatf("positions %0d slices %b candidates %0d..%0d key share %0d gaps %0d%% latency %0d..%0d control %b",
                     gen_positions, gen_slices, gen_candidates_min, gen_candidates_max, gen_key_share,
                     gen_gap_percent, return_latency_min, return_latency_max, control));
      stream_start();
      tick(random_range(200, 400));
      if (chance(60)) begin
        gen_ignored_percent = 0;
        gen_out_of_range_percent = 0;
        tick(20);
        scenario_intruders(random_range(0, 3), chance(50) ? PORT_CONTEXTS - 1 : RAYS_PER_SLICE - 1,
                           1'(random_word()));
      end
      if (chance(30)) begin
        set_control(control & 3'b110);
        tick(random_range(20, 80));
        set_control(control);
      end
      if (phase == 3) begin
        axi_reset(4);
        control = CONTROL_RESET[2:0];
      end
      tick(random_range(100, 300));
      drain(5000, "random phase");
      check_counters("random phase");
    end

    case_begin("every tag free again after the random phases");
    stream_defaults();
    set_control(3'b111);
    check_tag_capacity("random phases");
    settle_and_check("tag capacity");
  endtask

endmodule
