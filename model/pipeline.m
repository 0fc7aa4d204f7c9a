-- Merger and slice pipeline, one rule firing per core clock cycle

const
  SLICES : 2;
  TAGS : 2;
  KEYS : 2;
  RAY_TAGS : 2;
  SLOTS : 2;
  BODY_DEPTH : 2;
  OUTSIDE_DEPTH : 2;

  -- Bounds on the environment per run
  BEATS : 3;
  RESETS : 1;
  TOGGLES : 1;
  DUPLICATES : 0;

  -- Broken variants, selected by make model-faults
  --   1 the second lookup of a cycle does not see the first one of the same key
  --   2 a lookup does not see the lookups that resolved in the cycle before
  --   3 a lookup merged in the cycle of its entry's return is left out of the fan-out
  --   4 a merge is not checked again against the pending entries when it commits
  --   5 a slot written in the cycle its block comes in misses the block
  --   6 the block goes onto the link two cycles after its return is accepted
  FAULT : 0;

  MAX_COUNT : BEATS;

type
  slice_t : scalarset(SLICES);
  key_t : scalarset(KEYS);
  ray_tag_t : scalarset(RAY_TAGS);
  tag_t : 0..TAGS-1;
  lane_t : 0..1;
  lane_count_t : 0..2;
  slot_index_t : 0..SLOTS-1;
  slot_count_t : 0..SLOTS;
  body_index_t : 0..BODY_DEPTH-1;
  body_count_t : 0..BODY_DEPTH;
  queue_count_t : 0..TAGS;
  outside_index_t : 0..OUTSIDE_DEPTH-1;
  outside_count_t : 0..OUTSIDE_DEPTH;
  count_t : 0..MAX_COUNT;
  sequence_t : 0..BEATS-1;
  kind_t : enum { CANDIDATE, LAST_CANDIDATE, BARE_END };

  entry_state_t : enum { FREE, QUEUED, SENT, RETURNED };
  context_state_t : enum { IDLE, OPEN, CLOSING };

  tag_word_t : record
    valid : boolean;
    tag : tag_t;
  end;

  lookup_t : record
    valid : boolean;
    key : key_t;
    slice : slice_t;
  end;

  compare_t : record
    valid : boolean;
    key : key_t;
    slice : slice_t;
    match : array [tag_t] of boolean;
    bypass : array [lane_t] of boolean;
  end;

  keyed_t : record
    valid : boolean;
    tag : tag_t;
    key : key_t;
  end;

  entry_t : record
    state : entry_state_t;
    key : key_t;
    mask : array [slice_t] of boolean;
    count : count_t;
    mergeable : boolean;
  end;

  link_t : record
    assigns : array [lane_t] of tag_word_t;
    clears : array [lane_t] of tag_word_t;
    block : keyed_t;
  end;

  body_t : record
    hit : boolean;
    finish : boolean;
    ray_tag : ray_tag_t;
    key : key_t;
    sequence : sequence_t;
  end;

  slot_t : record
    hit : boolean;
    finish : boolean;
    tag : tag_t;
    key : key_t;
    sequence : sequence_t;
    ready : boolean;
  end;

  pass_t : record
    valid : boolean;
    hit : boolean;
    finish : boolean;
    tag : tag_t;
    key : key_t;
    sequence : sequence_t;
  end;

  block_entry_t : record
    arrived : boolean;
    key : key_t;
  end;

  slice_state_t : record
    bodies : array [body_index_t] of body_t;
    body_count : body_count_t;
    tags : array [body_index_t] of tag_t;
    tag_count : body_count_t;
    context : context_state_t;
    ray_tag : ray_tag_t;
    last_sequence : sequence_t;
    slots : array [slot_index_t] of slot_t;
    head : slot_index_t;
    used : slot_count_t;
    read : pass_t;
    decide : pass_t;
    result_pending : boolean;
    blocks : array [tag_t] of block_entry_t;
    report : array [lane_t] of tag_word_t;
  end;

  unit_t : record
    lookup_in : array [lane_t] of lookup_t;
    compare : array [lane_t] of compare_t;
    same_key : boolean;
    previous : array [lane_t] of tag_word_t;
    opret : keyed_t;
    entries : array [tag_t] of entry_t;
    queue : array [tag_t] of tag_t;
    queue_count : queue_count_t;
    opreq : keyed_t;
    link : array [slice_t] of link_t;
    late_block : array [lane_t] of array [slice_t] of keyed_t;
    slices : array [slice_t] of slice_state_t;
  end;

  offer_t : record
    valid : boolean;
    slice : slice_t;
    hit : boolean;
    finish : boolean;
    ray_tag : ray_tag_t;
    key : key_t;
    sequence : sequence_t;
  end;

  outside_t : record
    tag : tag_t;
    key : key_t;
    live : boolean;
  end;

var
  unit : unit_t;
  merge_enable : boolean;

  -- Inputs of the coming cycle
  offers : array [lane_t] of offer_t;
  offer_count : lane_count_t;
  opret_in : keyed_t;
  toggled : boolean;

  outside : array [outside_index_t] of outside_t;
  outside_count : outside_count_t;
  beats_left : 0..BEATS;
  resets_left : 0..RESETS;
  toggles_left : 0..TOGGLES;
  duplicates_left : 0..DUPLICATES;

-- Reset

procedure clear_tag_word(var word : tag_word_t);
begin
  word.valid := false;
  undefine word.tag;
end;

procedure clear_keyed(var word : keyed_t);
begin
  word.valid := false;
  undefine word.tag;
  undefine word.key;
end;

procedure clear_pass(var pass : pass_t);
begin
  undefine pass;
  pass.valid := false;
end;

procedure free_entry(var entry : entry_t);
begin
  entry.state := FREE;
  undefine entry.key;
  for s : slice_t do
    entry.mask[s] := false;
  end;
  entry.count := 0;
  undefine entry.mergeable;
end;

procedure clear_link(var link : link_t);
begin
  for l : lane_t do
    clear_tag_word(link.assigns[l]);
    clear_tag_word(link.clears[l]);
  end;
  clear_keyed(link.block);
end;

procedure reset_slice(var slice : slice_state_t);
begin
  undefine slice.bodies;
  slice.body_count := 0;
  undefine slice.tags;
  slice.tag_count := 0;
  slice.context := IDLE;
  undefine slice.ray_tag;
  undefine slice.last_sequence;
  undefine slice.slots;
  slice.head := 0;
  slice.used := 0;
  clear_pass(slice.read);
  clear_pass(slice.decide);
  slice.result_pending := false;
  for t : tag_t do
    slice.blocks[t].arrived := false;
    undefine slice.blocks[t].key;
  end;
  for l : lane_t do
    clear_tag_word(slice.report[l]);
  end;
end;

procedure reset_unit();
begin
  undefine unit;
  for l : lane_t do
    unit.lookup_in[l].valid := false;
    unit.compare[l].valid := false;
    clear_tag_word(unit.previous[l]);
  end;
  unit.same_key := false;
  clear_keyed(unit.opret);
  for t : tag_t do
    free_entry(unit.entries[t]);
  end;
  unit.queue_count := 0;
  clear_keyed(unit.opreq);
  for s : slice_t do
    clear_link(unit.link[s]);
    for l : lane_t do
      clear_keyed(unit.late_block[l][s]);
    end;
    reset_slice(unit.slices[s]);
  end;
end;

procedure clear_offers();
begin
  for l : lane_t do
    undefine offers[l];
    offers[l].valid := false;
  end;
  offer_count := 0;
  clear_keyed(opret_in);
  toggled := false;
end;

-- Queries

function pending(entry : entry_t) : boolean;
begin
  return entry.state = QUEUED | entry.state = SENT;
end;

function free_tags() : queue_count_t;
var free : queue_count_t;
begin
  free := 0;
  for t : tag_t do
    if unit.entries[t].state = FREE then
      free := free + 1;
    end;
  end;
  return free;
end;

-- Lookups not yet resolved, each counted as an allocation
function lookups_in_flight() : 0..6;
var flight : 0..6;
begin
  flight := 0;
  for l : lane_t do
    if unit.lookup_in[l].valid then
      flight := flight + 1;
    end;
    if unit.compare[l].valid then
      flight := flight + 1;
    end;
    if offers[l].valid & offers[l].hit then
      flight := flight + 1;
    end;
  end;
  return flight;
end;

function offered_to(s : slice_t) : lane_count_t;
var offered : lane_count_t;
begin
  offered := 0;
  for l : lane_t do
    if offers[l].valid & offers[l].slice = s then
      offered := offered + 1;
    end;
  end;
  return offered;
end;

function tag_held(slice : slice_state_t; tag : tag_t) : boolean;
begin
  return (exists i : body_index_t do i < slice.tag_count & slice.tags[i] = tag end)
       | (exists i : slot_index_t do
            i < slice.used & slice.slots[(slice.head + i) % SLOTS].hit
            & slice.slots[(slice.head + i) % SLOTS].tag = tag
          end)
       | (slice.read.valid & slice.read.hit & slice.read.tag = tag)
       | (slice.decide.valid & slice.decide.hit & slice.decide.tag = tag);
end;

-- Candidates, retirements in flight and unapplied reports that hold a tag
function holders(tag : tag_t) : 0..12;
var held : 0..12;
begin
  held := 0;
  for s : slice_t do
    alias slice : unit.slices[s] do
      for l : lane_t do
        if unit.link[s].assigns[l].valid & unit.link[s].assigns[l].tag = tag then
          held := held + 1;
        end;
        if slice.report[l].valid & slice.report[l].tag = tag then
          held := held + 1;
        end;
      end;
      for i : body_index_t do
        if i < slice.tag_count & slice.tags[i] = tag then
          held := held + 1;
        end;
      end;
      for i : slot_index_t do
        if i < slice.used then
          if slice.slots[(slice.head + i) % SLOTS].hit & slice.slots[(slice.head + i) % SLOTS].tag = tag then
            held := held + 1;
          end;
        end;
      end;
      if slice.read.valid & slice.read.hit & slice.read.tag = tag then
        held := held + 1;
      end;
      if slice.decide.valid & slice.decide.hit & slice.decide.tag = tag then
        held := held + 1;
      end;
    end;
  end;
  return held;
end;

procedure outside_put(tag : tag_t; key : key_t; live : boolean);
begin
  assert outside_count < OUTSIDE_DEPTH "outside memory overflow";
  outside[outside_count].tag := tag;
  outside[outside_count].key := key;
  outside[outside_count].live := live;
  outside_count := outside_count + 1;
end;

procedure outside_remove(index : outside_index_t);
begin
  for i : outside_index_t do
    if i >= index & i + 1 < outside_count then
      outside[i] := outside[i + 1];
    end;
  end;
  outside_count := outside_count - 1;
  undefine outside[outside_count];
end;

-- One clock cycle

procedure cycle(ready : boolean);
var old : unit_t;
    lookup_tag : array [lane_t] of tag_t;
    merged : array [lane_t] of boolean;
    allocated : array [lane_t] of boolean;
    expected_valid : boolean;
    expected_tag : tag_t;
    found : 0..TAGS;
    candidate : boolean;
    taken : boolean;
    accept : boolean;
    sent : boolean;
    block_mask : array [slice_t] of boolean;
    slice : slice_state_t;
    link : link_t;
    head : body_t;
    tag : tag_t;
    reject : boolean;
    ready_at_write : boolean;
    index : slot_index_t;
    drop_report : tag_word_t;
    slot_report : tag_word_t;
    position : 0..BODY_DEPTH;
begin
  old := unit;

  -- Resolve: merges and allocations in lookup order
  for l : lane_t do
    merged[l] := false;
    allocated[l] := false;
    undefine lookup_tag[l];
    alias lookup : old.compare[l] do
      if lookup.valid then

        -- What the specification asks for, from the entries as they are in this cycle
        expected_valid := false;
        undefine expected_tag;
        if merge_enable then
          if l = 1 & old.compare[0].valid & old.compare[0].key = lookup.key then
            expected_valid := true;
            expected_tag := lookup_tag[0];
          else
            for t : tag_t do
              if pending(old.entries[t]) & old.entries[t].mergeable & old.entries[t].key = lookup.key then
                assert !expected_valid "two mergeable pending entries of one key";
                expected_valid := true;
                expected_tag := t;
              end;
            end;
          end;
        end;

        -- What the pipeline does, from the compare registers and the bypasses
        if l = 1 & old.same_key & old.compare[0].valid & merge_enable & FAULT != 1 then
          cover "second lookup of a cycle merges into the first" allocated[0];
          merged[l] := true;
          lookup_tag[l] := lookup_tag[0];
        else
          found := 0;
          for t : tag_t do
            candidate := lookup.match[t];
            if FAULT != 2 then
              for p : lane_t do
                if lookup.bypass[p] & old.previous[p].valid & old.previous[p].tag = t then
                  cover "lookup sees the allocation of the cycle before" !lookup.match[t] & old.entries[t].count = 1;
                  candidate := true;
                end;
              end;
            end;
            cover "lookup compared against an entry whose return came before it committed"
              candidate & old.entries[t].state = RETURNED;
            if FAULT = 4 then
              candidate := candidate & old.entries[t].state != FREE & old.entries[t].mergeable & merge_enable;
            else
              candidate := candidate & pending(old.entries[t]) & old.entries[t].mergeable & merge_enable;
            end;
            if candidate then
              found := found + 1;
              lookup_tag[l] := t;
            end;
          end;
          assert found <= 1 "lookup matches two pending entries";
          if found = 1 then
            merged[l] := true;
          else
            taken := false;
            for t : tag_t do
              if !taken & old.entries[t].state = FREE & !(l = 1 & allocated[0] & lookup_tag[0] = t) then
                taken := true;
                lookup_tag[l] := t;
              end;
            end;
            assert taken "lookup with no free tag";
            allocated[l] := true;
          end;
        end;

        if expected_valid then
          assert merged[l] & lookup_tag[l] = expected_tag "lookup resolved against another entry than the pending one of its key";
        else
          assert allocated[l] "lookup merged with no pending entry of its key";
        end;
      end;
    end;
  end;

  -- Return check, in the same stage as the lookups
  accept := false;
  for s : slice_t do
    block_mask[s] := false;
  end;
  if old.opret.valid then
    cover "return dropped by the tag and key check"
      old.entries[old.opret.tag].state != SENT | old.entries[old.opret.tag].key != old.opret.key;
    accept := old.entries[old.opret.tag].state = SENT & old.entries[old.opret.tag].key = old.opret.key;
    cover "return accepted for an entry whose candidates were all dropped" accept & old.entries[old.opret.tag].count = 0;
    if accept then
      for s : slice_t do
        block_mask[s] := old.entries[old.opret.tag].mask[s];
      end;
      for l : lane_t do
        if old.compare[l].valid & merged[l] & lookup_tag[l] = old.opret.tag then
          cover "lookup merges in the cycle of its entry's return" !old.entries[old.opret.tag].mask[old.compare[l].slice];
          if FAULT != 3 then
            block_mask[old.compare[l].slice] := true;
          end;
        end;
      end;
    end;
  end;

  -- Request port
  sent := old.opreq.valid & ready;

  -- Entry table
  for t : tag_t do
    alias entry : unit.entries[t] do
      if old.entries[t].state = RETURNED & old.entries[t].count = 0 then
        cover "entry of two slices freed" forall o : slice_t do old.entries[t].mask[o] end;
        free_entry(entry);
      end;
      if sent & old.opreq.tag = t then
        assert old.entries[t].state = QUEUED "request sent for an entry that is not queued";
        entry.state := SENT;
      end;
      if accept & old.opret.tag = t then
        entry.state := RETURNED;
      end;
    end;
  end;
  for l : lane_t do
    if old.compare[l].valid then
      alias entry : unit.entries[lookup_tag[l]] do
        if allocated[l] then
          entry.state := QUEUED;
          entry.key := old.compare[l].key;
          entry.mergeable := merge_enable;
          unit.queue[unit.queue_count] := lookup_tag[l];
          unit.queue_count := unit.queue_count + 1;
        end;
        assert entry.count < MAX_COUNT "reference count overflow";
        entry.count := entry.count + 1;
        entry.mask[old.compare[l].slice] := true;
      end;
    end;
  end;
  for s : slice_t do
    for l : lane_t do
      if old.slices[s].report[l].valid then
        alias entry : unit.entries[old.slices[s].report[l].tag] do
          assert old.entries[old.slices[s].report[l].tag].state != FREE & entry.count > 0
            "retire report for a tag with no candidate";
          entry.count := entry.count - 1;
        end;
      end;
    end;
  end;

  -- Request queue and port register
  if sent then
    assert !(exists i : outside_index_t do i < outside_count & outside[i].live & outside[i].tag = old.opreq.tag end)
      "tag outstanding twice";
    outside_put(old.opreq.tag, old.opreq.key, true);
  end;
  if !old.opreq.valid | ready then
    if old.queue_count > 0 then
      unit.opreq.valid := true;
      unit.opreq.tag := old.queue[0];
      unit.opreq.key := old.entries[old.queue[0]].key;
      for i : tag_t do
        if i + 1 < unit.queue_count then
          unit.queue[i] := unit.queue[i + 1];
        end;
      end;
      unit.queue_count := unit.queue_count - 1;
      undefine unit.queue[unit.queue_count];
    else
      clear_keyed(unit.opreq);
    end;
  end;

  -- Link word: assignments, clears and block
  for s : slice_t do
    clear_link(link);
    for l : lane_t do
      if old.compare[l].valid & old.compare[l].slice = s then
        if link.assigns[0].valid then
          link.assigns[1].valid := true;
          link.assigns[1].tag := lookup_tag[l];
        else
          link.assigns[0].valid := true;
          link.assigns[0].tag := lookup_tag[l];
        end;
      end;
    end;
    for l : lane_t do
      if old.compare[l].valid & allocated[l] then
        if link.clears[0].valid then
          link.clears[1].valid := true;
          link.clears[1].tag := lookup_tag[l];
        else
          link.clears[0].valid := true;
          link.clears[0].tag := lookup_tag[l];
        end;
      end;
    end;
    if accept & block_mask[s] then
      link.block.valid := true;
      link.block.tag := old.opret.tag;
      link.block.key := old.opret.key;
    end;
    if FAULT = 6 then
      unit.late_block[0][s] := link.block;
      unit.late_block[1][s] := old.late_block[0][s];
      link.block := old.late_block[1][s];
    end;
    unit.link[s] := link;
  end;

  -- Bypass registers for the next resolve
  for l : lane_t do
    if old.compare[l].valid then
      unit.previous[l].valid := true;
      unit.previous[l].tag := lookup_tag[l];
    else
      clear_tag_word(unit.previous[l]);
    end;
  end;

  -- Compare stage against the entries of this cycle and the lookups resolving now
  for l : lane_t do
    undefine unit.compare[l];
    unit.compare[l].valid := old.lookup_in[l].valid;
    if old.lookup_in[l].valid then
      unit.compare[l].key := old.lookup_in[l].key;
      unit.compare[l].slice := old.lookup_in[l].slice;
      for t : tag_t do
        unit.compare[l].match[t] := pending(old.entries[t]) & old.entries[t].mergeable
                                    & old.entries[t].key = old.lookup_in[l].key;
      end;
      for p : lane_t do
        unit.compare[l].bypass[p] := old.compare[p].valid & old.compare[p].key = old.lookup_in[l].key;
      end;
    end;
  end;
  unit.same_key := old.lookup_in[0].valid & old.lookup_in[1].valid
                   & old.lookup_in[0].key = old.lookup_in[1].key;

  -- Lookup input register and return register
  for l : lane_t do
    undefine unit.lookup_in[l];
    unit.lookup_in[l].valid := offers[l].valid & offers[l].hit;
    if unit.lookup_in[l].valid then
      unit.lookup_in[l].key := offers[l].key;
      unit.lookup_in[l].slice := offers[l].slice;
    end;
  end;
  unit.opret := opret_in;

  -- Slices
  for s : slice_t do
    slice := old.slices[s];
    link := old.link[s];
    clear_tag_word(drop_report);
    clear_tag_word(slot_report);

    -- Result leaves and frees the context
    if old.slices[s].result_pending then
      assert slice.used = 0 & !slice.read.valid & !slice.decide.valid "result before the ray's slots retired";
      slice.result_pending := false;
      slice.context := IDLE;
      undefine slice.ray_tag;
      undefine slice.last_sequence;
    end;

    -- Decide stage
    if old.slices[s].decide.valid then
      alias pass : old.slices[s].decide do
        if !isundefined(old.slices[s].last_sequence) then
          assert pass.sequence > old.slices[s].last_sequence "ray retired out of arrival order";
        end;
        slice.last_sequence := pass.sequence;
        if pass.hit then
          slot_report.valid := true;
          slot_report.tag := pass.tag;
        end;
        if pass.finish then
          slice.result_pending := true;
        end;
      end;
    end;

    -- Select stage reads the block store
    slice.decide := old.slices[s].read;
    if old.slices[s].read.valid & old.slices[s].read.hit then
      alias pass : old.slices[s].read do
        assert old.slices[s].blocks[pass.tag].arrived "slot retired before its block arrived";
        assert old.slices[s].blocks[pass.tag].key = pass.key "slot retired with another key's block";
      end;
    end;

    -- Pick the head slot when its block is in
    clear_pass(slice.read);
    if old.slices[s].used > 0 then
      alias slot : old.slices[s].slots[old.slices[s].head] do
        if slot.ready then
          slice.read.valid := true;
          slice.read.hit := slot.hit;
          slice.read.finish := slot.finish;
          slice.read.sequence := slot.sequence;
          if slot.hit then
            slice.read.tag := slot.tag;
            slice.read.key := slot.key;
          end;
          undefine slice.slots[old.slices[s].head];
          slice.head := (slice.head + 1) % SLOTS;
          slice.used := slice.used - 1;
        end;
      end;
    end;

    -- Blocks reach the slots that wait on them
    if link.block.valid then
      for i : slot_index_t do
        if i < old.slices[s].used then
          alias slot : slice.slots[(old.slices[s].head + i) % SLOTS] do
            if !isundefined(slot.hit) then
              if slot.hit & slot.tag = link.block.tag then
                slot.ready := true;
              end;
            end;
          end;
        end;
      end;
    end;

    -- Slot entry of the head body, which waits for its tag
    if old.slices[s].body_count > 0 then
      head := old.slices[s].bodies[0];
      if !head.hit | old.slices[s].tag_count > 0 then
        if head.hit then
          tag := old.slices[s].tags[0];
          assert old.entries[tag].state != FREE & old.entries[tag].key = head.key
            "candidate took the tag of another key";
        else
          undefine tag;
        end;
        reject := old.slices[s].context = CLOSING
                  | (old.slices[s].context = OPEN & old.slices[s].ray_tag != head.ray_tag);
        if reject | old.slices[s].used < SLOTS then
          if reject then
            if head.hit then
              drop_report.valid := true;
              drop_report.tag := tag;
            end;
          else
            if head.hit then
              ready_at_write := old.slices[s].blocks[tag].arrived;
              if link.block.valid then
                if link.block.tag = tag then
                  cover "slot written in the cycle its block arrives" !ready_at_write;
                  if FAULT != 5 then
                    ready_at_write := true;
                  end;
                end;
              end;
            else
              ready_at_write := true;
            end;
            index := (old.slices[s].head + old.slices[s].used) % SLOTS;
            alias slot : slice.slots[index] do
              undefine slot;
              slot.hit := head.hit;
              slot.finish := head.finish;
              slot.sequence := head.sequence;
              slot.ready := ready_at_write;
              if head.hit then
                slot.tag := tag;
                slot.key := head.key;
              end;
            end;
            slice.used := slice.used + 1;
            if old.slices[s].context = IDLE then
              slice.ray_tag := head.ray_tag;
            end;
            slice.context := head.finish ? CLOSING : OPEN;
          end;

          for i : body_index_t do
            if i + 1 < slice.body_count then
              slice.bodies[i] := slice.bodies[i + 1];
            end;
          end;
          slice.body_count := slice.body_count - 1;
          undefine slice.bodies[slice.body_count];
          if head.hit then
            for i : body_index_t do
              if i + 1 < slice.tag_count then
                slice.tags[i] := slice.tags[i + 1];
              end;
            end;
            slice.tag_count := slice.tag_count - 1;
            undefine slice.tags[slice.tag_count];
          end;
        end;
      end;
    end;
    if slice.used = 0 then
      slice.head := 0;
    end;

    -- Retire reports: the slot retirement first, then the dropped beat
    clear_tag_word(slice.report[0]);
    clear_tag_word(slice.report[1]);
    if slot_report.valid then
      slice.report[0] := slot_report;
      if drop_report.valid then
        cover "slot retirement and dropped beat reported in one cycle" true;
        slice.report[1] := drop_report;
      end;
    elsif drop_report.valid then
      slice.report[0] := drop_report;
    end;

    -- Link word: assignments join the tag queue, clears go before the block
    for l : lane_t do
      if link.assigns[l].valid then
        assert slice.tag_count < BODY_DEPTH "tag assignment with no body waiting";
        slice.tags[slice.tag_count] := link.assigns[l].tag;
        slice.tag_count := slice.tag_count + 1;
      end;
    end;
    for l : lane_t do
      if link.clears[l].valid then
        assert !tag_held(old.slices[s], link.clears[l].tag) "clear of a tag still held in the slice";
        slice.blocks[link.clears[l].tag].arrived := false;
        undefine slice.blocks[link.clears[l].tag].key;
      end;
    end;
    if link.block.valid then
      slice.blocks[link.block.tag].arrived := true;
      slice.blocks[link.block.tag].key := link.block.key;
    end;

    -- New bodies from the candidate buses, bus 0 first
    for l : lane_t do
      if offers[l].valid & offers[l].slice = s then
        position := slice.body_count;
        assert position < BODY_DEPTH "body queue overflow";
        slice.bodies[position].hit := offers[l].hit;
        slice.bodies[position].finish := offers[l].finish;
        slice.bodies[position].ray_tag := offers[l].ray_tag;
        slice.bodies[position].sequence := offers[l].sequence;
        if offers[l].hit then
          slice.bodies[position].key := offers[l].key;
        else
          undefine slice.bodies[position].key;
        end;
        slice.body_count := slice.body_count + 1;
      end;
    end;

    unit.slices[s] := slice;
  end;

  -- An accepted return answers every copy of its tag still outside
  if accept then
    for i : outside_index_t do
      if i < outside_count & outside[i].tag = old.opret.tag then
        outside[i].live := false;
      end;
    end;
  end;
end;

startstate "reset"
begin
  reset_unit();
  clear_offers();
  undefine outside;
  outside_count := 0;
  merge_enable := true;
  beats_left := BEATS;
  resets_left := RESETS;
  toggles_left := TOGGLES;
  duplicates_left := DUPLICATES;
end;

-- Inputs of a cycle, chosen in a fixed order: beats, return, merge enable

ruleset s : slice_t; kind : kind_t; ray : ray_tag_t; key : key_t do
  rule "candidate beat"
    beats_left > 0 & offer_count < 2 & !opret_in.valid & !toggled
    & unit.slices[s].body_count + offered_to(s) < BODY_DEPTH
    & (kind = BARE_END | lookups_in_flight() < free_tags())
  ==>
  begin
    alias offer : offers[offer_count] do
      offer.valid := true;
      offer.slice := s;
      offer.hit := kind != BARE_END;
      offer.finish := kind != CANDIDATE;
      offer.ray_tag := ray;
      if offer.hit then
        offer.key := key;
      else
        undefine offer.key;
      end;
      offer.sequence := BEATS - beats_left;
    end;
    offer_count := offer_count + 1;
    beats_left := beats_left - 1;
  end;
end;

ruleset i : outside_index_t do
  rule "outside returns a request"
    i < outside_count & !opret_in.valid & !toggled
  ==>
  begin
    opret_in.valid := true;
    opret_in.tag := outside[i].tag;
    opret_in.key := outside[i].key;
    outside_remove(i);
  end;

  rule "outside keeps a copy of a request"
    duplicates_left > 0 & i < outside_count & outside_count < OUTSIDE_DEPTH & !opret_in.valid & !toggled
  ==>
  begin
    duplicates_left := duplicates_left - 1;
    outside_put(outside[i].tag, outside[i].key, false);
  end;
end;

rule "toggle merge enable"
  toggles_left > 0 & !toggled
==>
begin
  toggles_left := toggles_left - 1;
  toggled := true;
  merge_enable := !merge_enable;
end;

-- A core reset clears the unit between two cycles and leaves the outside as it was
rule "core reset"
  resets_left > 0 & offer_count = 0 & !opret_in.valid & !toggled
==>
begin
  resets_left := resets_left - 1;
  reset_unit();
  for i : outside_index_t do
    if i < outside_count then
      outside[i].live := false;
    end;
  end;
end;

-- opreq_ready stays low while the outside has no room
ruleset ready : boolean do
  rule "clock"
    ready & (!unit.opreq.valid | outside_count < OUTSIDE_DEPTH) | !ready & unit.opreq.valid
  ==>
  begin
    cycle(ready);
    clear_offers();
  end;
end;

-- Properties

invariant "one mergeable pending entry per key"
  forall a : tag_t do
    forall b : tag_t do
      (a != b & pending(unit.entries[a]) & pending(unit.entries[b])
       & unit.entries[a].mergeable & unit.entries[b].mergeable)
      -> unit.entries[a].key != unit.entries[b].key
    end
  end;

invariant "reference count equals the holders of the tag"
  forall t : tag_t do
    unit.entries[t].count = holders(t)
  end;

invariant "free tags are held by nobody"
  forall t : tag_t do
    unit.entries[t].state = FREE -> holders(t) = 0
  end;

invariant "request queue holds each tag once"
  forall i : tag_t do
    forall j : tag_t do
      (i < unit.queue_count & j < unit.queue_count & i != j) -> unit.queue[i] != unit.queue[j]
    end
  end;

invariant "queued entries wait in the request queue or at the port"
  forall t : tag_t do
    unit.entries[t].state = QUEUED
    -> ((exists i : tag_t do i < unit.queue_count & unit.queue[i] = t end)
        | (unit.opreq.valid & unit.opreq.tag = t))
  end;

liveness "every candidate retires"
  beats_left = 0
  & forall t : tag_t do unit.entries[t].state = FREE end
  & unit.queue_count = 0 & !unit.opreq.valid
  & forall l : lane_t do !unit.lookup_in[l].valid & !unit.compare[l].valid end
  & forall s : slice_t do
      unit.slices[s].body_count = 0 & unit.slices[s].tag_count = 0 & unit.slices[s].used = 0
      & !unit.slices[s].read.valid & !unit.slices[s].decide.valid & !unit.slices[s].result_pending
      & !unit.slices[s].report[0].valid & !unit.slices[s].report[1].valid
      & !unit.link[s].assigns[0].valid & !unit.link[s].assigns[1].valid & !unit.link[s].block.valid
    end;
