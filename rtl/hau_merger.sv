// The merger keeps 32 tags, each with a pending lookup key, its slice mask and a count of the
// candidates that still hold the tag. Two lookups a cycle are compared with the pending entries
// in one stage and resolved in the next, where a hit merges and a miss allocates a tag and
// queues a request. Returns are checked by tag and key in the resolve stage too, so a lookup
// and the return of its entry meet there.
module hau_merger
  import hau_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         merge_enable,

  input  logic [1:0]   lookup_valid,
  input  logic [39:0]  lookup_key0,
  input  logic [39:0]  lookup_key1,
  input  logic [1:0]   lookup_slice0,
  input  logic [1:0]   lookup_slice1,
  output logic [6:0]   lookup_room,

  output logic         opreq_valid,
  input  logic         opreq_ready,
  output logic [4:0]   opreq_tag,
  output logic [39:0]  opreq_key,

  input  logic         opret_valid,
  output logic         opret_ready,
  input  logic [4:0]   opret_tag,
  input  logic [39:0]  opret_key,
  input  logic [127:0] opret_data,

  input  logic [7:0]   retire_valid,
  input  logic [39:0]  retire_tag,

  output logic [1:0]   link_assign_valid,
  output logic [4:0]   link_assign_tag0,
  output logic [4:0]   link_assign_tag1,
  output logic [1:0]   link_assign_slice0,
  output logic [1:0]   link_assign_slice1,
  output logic [1:0]   link_clear_valid,
  output logic [4:0]   link_clear_tag0,
  output logic [4:0]   link_clear_tag1,
  output logic         link_block_valid,
  output logic [4:0]   link_block_tag,
  output logic [3:0]   link_block_mask,
  output logic [127:0] link_block_data,

  output logic         request_event,
  output logic [1:0]   merge_events,
  output logic         stray_event
);

  localparam int COUNT_BITS = 11;

  function automatic logic [TAGS-1:0] lowest_one(input logic [TAGS-1:0] vector);
    return vector & (~vector + TAGS'(1));
  endfunction

  function automatic logic [TAG_BITS-1:0] encode(input logic [TAGS-1:0] onehot);
    logic [TAG_BITS-1:0] index;
    index = '0;
    for (int entry = 0; entry < TAGS; entry++) begin
      if (onehot[entry]) begin
        index = index | TAG_BITS'(entry);
      end
    end
    return index;
  endfunction

  function automatic logic [3:0] slice_bit(input logic [1:0] slice);
    return 4'b0001 << slice;
  endfunction

  // Entry table
  logic [TAGS-1:0]               pending;
  logic [TAGS-1:0]               returned;
  logic [TAGS-1:0]               mergeable;
  logic [TAGS-1:0]               queued;
  logic [TAGS-1:0][KEY_BITS-1:0] entry_key;
  logic [SLICES-1:0]             entry_mask [TAGS];
  logic [COUNT_BITS-1:0]         entry_count [TAGS];
  logic [1:0]                    count_increment [TAGS];
  logic [3:0]                    count_decrement [TAGS];

  logic [TAGS-1:0] free;
  logic [TAGS-1:0] mergeable_pending;

  assign free = ~pending & ~returned;
  assign mergeable_pending = pending & mergeable & {TAGS{merge_enable}};

  // Lookup input register
  logic [1:0]          in_valid;
  logic [KEY_BITS-1:0] in_key [2];
  logic [1:0]          in_slice [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= '0;
    end else begin
      in_valid <= lookup_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_key[0] <= lookup_key0;
    in_key[1] <= lookup_key1;
    in_slice[0] <= lookup_slice0;
    in_slice[1] <= lookup_slice1;
  end

  // Compare stage
  logic [1:0]          compare_valid;
  logic [KEY_BITS-1:0] compare_key [2];
  logic [1:0]          compare_slice [2];
  logic [TAGS-1:0]     compare_match [2];
  logic                compare_same_key;
  logic [1:0]          compare_bypass [2];

  logic [TAGS-1:0] match [2];
  logic [1:0]      bypass [2];

  always_comb begin
    for (int lookup = 0; lookup < 2; lookup++) begin
      for (int entry = 0; entry < TAGS; entry++) begin
        match[lookup][entry] = (entry_key[entry] == in_key[lookup]) & pending[entry] & mergeable[entry];
      end
      for (int previous = 0; previous < 2; previous++) begin
        bypass[lookup][previous] = in_key[lookup] == compare_key[previous];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_valid <= '0;
    end else begin
      compare_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    compare_key <= in_key;
    compare_slice <= in_slice;
    compare_match <= match;
    compare_same_key <= in_key[0] == in_key[1];
    compare_bypass <= bypass;
  end

  // Return input register, opret_ready is low only in core reset
  logic                  return_valid;
  logic [TAG_BITS-1:0]   return_tag;
  logic [KEY_BITS-1:0]   return_key;
  logic [BLOCK_DATA_BITS-1:0] return_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      opret_ready <= 1'b0;
      return_valid <= 1'b0;
    end else begin
      opret_ready <= 1'b1;
      return_valid <= opret_valid & opret_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (opret_valid & opret_ready) begin
      return_tag <= opret_tag;
      return_key <= opret_key;
      return_data <= opret_data;
    end
  end

  // Resolve stage: merges, allocations and the return
  logic [TAGS-1:0] previous_onehot [2];
  logic [TAGS-1:0] candidate [2];
  logic [TAGS-1:0] first_free;
  logic [TAGS-1:0] second_free;
  logic [1:0]      hit;
  logic [1:0]      allocate;
  logic [TAGS-1:0] allocate_onehot [2];
  logic [TAGS-1:0] lookup_onehot [2];
  logic            same_key;
  logic [TAG_BITS-1:0] lookup_tag [2];

  always_comb begin
    for (int lookup = 0; lookup < 2; lookup++) begin
      candidate[lookup] = compare_match[lookup];
      for (int previous = 0; previous < 2; previous++) begin
        if (compare_bypass[lookup][previous]) begin
          candidate[lookup] = candidate[lookup] | previous_onehot[previous];
        end
      end
      candidate[lookup] = candidate[lookup] & mergeable_pending;
    end

    first_free = lowest_one(free);
    second_free = lowest_one(free & ~first_free);
    same_key = compare_same_key & compare_valid[0] & merge_enable;

    hit[0] = compare_valid[0] & (|candidate[0]);
    allocate[0] = compare_valid[0] & ~hit[0];
    allocate_onehot[0] = allocate[0] ? first_free : '0;
    lookup_onehot[0] = hit[0] ? candidate[0] : allocate_onehot[0];

    // Same key in one cycle: the second lookup merges into the first
    hit[1] = compare_valid[1] & (same_key | (|candidate[1]));
    allocate[1] = compare_valid[1] & ~hit[1];
    allocate_onehot[1] = allocate[1] ? (allocate[0] ? second_free : first_free) : '0;
    if (same_key) begin
      lookup_onehot[1] = lookup_onehot[0];
    end else if (hit[1]) begin
      lookup_onehot[1] = candidate[1];
    end else begin
      lookup_onehot[1] = allocate_onehot[1];
    end

    lookup_tag[0] = encode(lookup_onehot[0]);
    lookup_tag[1] = encode(lookup_onehot[1]);
  end

  logic            accept;
  logic            stray;
  logic [TAGS-1:0] accept_onehot;
  logic [3:0]      block_mask;

  always_comb begin
    // A return is taken only once its request has left. A copy held outside across a core reset
    // can carry the key of a request that is still queued, and taking it would send that
    // request later for an entry that is already answered.
    accept = return_valid & pending[return_tag] & ~queued[return_tag] & (entry_key[return_tag] == return_key);
    stray = return_valid & ~accept;
    accept_onehot = accept ? (TAGS'(1) << return_tag) : '0;

    // A lookup that merges in the cycle of its return joins the fan-out
    block_mask = entry_mask[return_tag];
    for (int lookup = 0; lookup < 2; lookup++) begin
      if (compare_valid[lookup] & lookup_onehot[lookup][return_tag]) begin
        block_mask = block_mask | slice_bit(compare_slice[lookup]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      previous_onehot[0] <= '0;
      previous_onehot[1] <= '0;
    end else begin
      previous_onehot[0] <= compare_valid[0] ? lookup_onehot[0] : '0;
      previous_onehot[1] <= compare_valid[1] ? lookup_onehot[1] : '0;
    end
  end

  // Request queue and port
  logic [TAG_BITS-1:0] queue [TAGS];
  logic [TAG_BITS-1:0] queue_write;
  logic [TAG_BITS-1:0] queue_read;
  logic [TAG_BITS:0]   queue_count;
  logic [TAG_BITS-1:0] queue_head;
  logic [1:0]          queue_push;
  logic                queue_pop;
  logic [1:0]          spare_valid;
  logic [TAG_BITS-1:0] spare_tag [2];
  logic [1:0]          keep_valid;
  logic [TAG_BITS-1:0] keep_tag [2];
  logic [1:0]          shift_valid;
  logic [TAG_BITS-1:0] shift_tag [2];
  logic                output_load;
  logic                taken;
  logic                request_sent;
  logic [TAGS-1:0]     sent_onehot;

  assign queue_push = {link_clear_valid[1], link_clear_valid[0]};
  assign queue_head = queue[queue_read];

  // Two spare tags sit before the port, so the queue pops on registered state alone and
  // the late opreq_ready only selects between prepared values
  assign queue_pop = (queue_count != '0) & ~spare_valid[1];
  assign output_load = ~opreq_valid | opreq_ready;
  assign taken = output_load & spare_valid[0];
  assign request_sent = opreq_valid & opreq_ready;
  assign sent_onehot = request_sent ? (TAGS'(1) << opreq_tag) : '0;

  always_comb begin
    keep_valid = spare_valid;
    keep_tag = spare_tag;
    shift_valid = {1'b0, spare_valid[1]};
    shift_tag[0] = spare_tag[1];
    shift_tag[1] = spare_tag[1];
    if (queue_pop) begin
      if (spare_valid[0]) begin
        keep_valid[1] = 1'b1;
        keep_tag[1] = queue_head;
      end else begin
        keep_valid[0] = 1'b1;
        keep_tag[0] = queue_head;
      end
      if (spare_valid[1]) begin
        shift_valid[1] = 1'b1;
        shift_tag[1] = queue_head;
      end else begin
        shift_valid[0] = 1'b1;
        shift_tag[0] = queue_head;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
      spare_valid <= '0;
      opreq_valid <= 1'b0;
    end else begin
      queue_write <= queue_write + TAG_BITS'(queue_push[0]) + TAG_BITS'(queue_push[1]);
      queue_read <= queue_read + TAG_BITS'(queue_pop);
      queue_count <= queue_count + (TAG_BITS+1)'(queue_push[0]) + (TAG_BITS+1)'(queue_push[1])
                     - (TAG_BITS+1)'(queue_pop);
      spare_valid <= taken ? shift_valid : keep_valid;
      if (output_load) begin
        opreq_valid <= spare_valid[0];
      end
    end
  end

  // Allocations of one cycle enter the queue in lookup order, taken from the clear fields
  always_ff @(posedge clk) begin
    if (queue_push[0]) begin
      queue[queue_write] <= link_clear_tag0;
    end
    if (queue_push[1]) begin
      queue[queue_write + TAG_BITS'(1)] <= link_clear_tag1;
    end
    spare_tag <= taken ? shift_tag : keep_tag;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      opreq_tag <= '0;
      opreq_key <= '0;
    end else if (taken) begin
      opreq_tag <= spare_tag[0];
      opreq_key <= entry_key[spare_tag[0]];
    end
  end

  // Retirement reports
  logic [7:0]          retire_seen;
  logic [TAG_BITS-1:0] retire_seen_tag [8];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retire_seen <= '0;
    end else begin
      retire_seen <= retire_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int report = 0; report < 8; report++) begin
      retire_seen_tag[report] <= retire_tag[TAG_BITS*report +: TAG_BITS];
    end
  end

  // Entry updates
  logic [TAGS-1:0]       release_entry;
  logic [TAGS-1:0]       allocated;
  logic [SLICES-1:0]     mask_next [TAGS];
  logic [1:0]            increment_next [TAGS];
  logic [3:0]            decrement_next [TAGS];

  logic [TAGS-1:0]       retire_report [8];
  logic [7:0]            report_hit [TAGS];

  assign allocated = allocate_onehot[0] | allocate_onehot[1];

  always_comb begin
    for (int report = 0; report < 8; report++) begin
      retire_report[report] = retire_seen[report] ? (TAGS'(1) << retire_seen_tag[report]) : '0;
    end
  end

  always_comb begin
    for (int entry = 0; entry < TAGS; entry++) begin
      release_entry[entry] = returned[entry] & ~queued[entry] & (entry_count[entry] == '0)
                             & (count_increment[entry] == '0) & (count_decrement[entry] == '0);

      mask_next[entry] = allocated[entry] ? '0 : entry_mask[entry];
      increment_next[entry] = '0;
      for (int lookup = 0; lookup < 2; lookup++) begin
        if (compare_valid[lookup] & lookup_onehot[lookup][entry]) begin
          mask_next[entry] = mask_next[entry] | slice_bit(compare_slice[lookup]);
          increment_next[entry] = increment_next[entry] + 2'd1;
        end
      end

      for (int report = 0; report < 8; report++) begin
        report_hit[entry][report] = retire_report[report][entry];
      end
      decrement_next[entry] = 4'($countones(report_hit[entry]));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
      returned <= '0;
      queued <= '0;
      for (int entry = 0; entry < TAGS; entry++) begin
        entry_count[entry] <= '0;
        count_increment[entry] <= '0;
        count_decrement[entry] <= '0;
      end
    end else begin
      pending <= (pending | allocated) & ~accept_onehot;
      returned <= (returned | accept_onehot) & ~release_entry;
      queued <= (queued | allocated) & ~sent_onehot;
      for (int entry = 0; entry < TAGS; entry++) begin
        entry_count[entry] <= entry_count[entry] + COUNT_BITS'(count_increment[entry])
                              - COUNT_BITS'(count_decrement[entry]);
        count_increment[entry] <= increment_next[entry];
        count_decrement[entry] <= decrement_next[entry];
      end
    end
  end

  // The two lowest free entries take a key every cycle, whether or not they are allocated. A free
  // entry's key is never used, and this leaves the late allocation decision with one 40-bit select.
  logic [KEY_BITS-1:0] first_key;

  assign first_key = allocate[0] ? compare_key[0] : compare_key[1];

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < TAGS; entry++) begin
      entry_mask[entry] <= mask_next[entry];
    end
  end

  // Key and mergeable bit of each entry, behind a clock gate of their own
  for (genvar entry = 0; entry < TAGS; entry++) begin : g_entry_key
    logic key_clk;

    hau_clock_gate u_key_gate (
      .clk(clk),
      .enable(first_free[entry] | second_free[entry]),
      .test_enable(scan_en),
      .gated_clk(key_clk)
    );

    always_ff @(posedge key_clk) begin
      entry_key[entry] <= first_free[entry] ? first_key : compare_key[1];
      mergeable[entry] <= merge_enable;
    end
  end

  // Lookup room for the intake: free tags less the lookups not yet resolved, each taken as an
  // allocation
  logic [TAG_BITS:0] free_count;

  always_comb begin
    free_count = '0;
    for (int entry = 0; entry < TAGS; entry++) begin
      free_count = free_count + (TAG_BITS+1)'(free[entry]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_room <= 7'(TAGS);
    end else begin
      lookup_room <= 7'(free_count) - 7'(compare_valid[0]) - 7'(compare_valid[1]) - 7'(in_valid[0]) - 7'(in_valid[1]);
    end
  end

  // Link source register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_assign_valid <= '0;
      link_clear_valid <= '0;
      link_block_valid <= 1'b0;
    end else begin
      link_assign_valid <= compare_valid;
      link_clear_valid[0] <= allocate[0] | allocate[1];
      link_clear_valid[1] <= allocate[0] & allocate[1];
      link_block_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    link_assign_tag0 <= lookup_tag[0];
    link_assign_tag1 <= lookup_tag[1];
    link_assign_slice0 <= compare_slice[0];
    link_assign_slice1 <= compare_slice[1];
    link_clear_tag0 <= allocate[0] ? lookup_tag[0] : lookup_tag[1];
    link_clear_tag1 <= lookup_tag[1];
    if (accept) begin
      link_block_tag <= return_tag;
      link_block_mask <= block_mask;
      link_block_data <= return_data;
    end
  end

  // Counter events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_event <= 1'b0;
      merge_events <= '0;
      stray_event <= 1'b0;
    end else begin
      request_event <= request_sent;
      merge_events <= hit;
      stray_event <= stray;
    end
  end

endmodule
