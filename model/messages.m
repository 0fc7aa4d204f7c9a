-- Opacity lookup protocol as messages between the intake, the merger, the slices and the outside

const
  SLICES : 2;
  TAGS : 2;
  KEYS : 2;
  RAY_TAGS : 2;
  SLOTS : 2;
  QUEUE_DEPTH : 2;
  LOOKUP_DEPTH : 1;
  LINK_DEPTH : 3;
  OUTSIDE_DEPTH : 2;
  MAX_COUNT : 6;

  -- Bounds on the environment per run, so that the state space is finite and small
  BEATS : 2;
  RESETS : 1;
  TOGGLES : 2;
  DUPLICATES : 1;

  -- Broken variants, selected by make model-faults
  --   1 an entry frees when its count reaches zero, before its return
  --   2 a return is accepted while its request still waits in the request queue
  --   3 lookups ignore the mergeable bit
  --   4 a return is accepted on its tag alone, without the key check
  --   5 an accepted return is not sent to the slices that wait on it
  FAULT : 0;

type
  slice_t : scalarset(SLICES);
  tag_t : scalarset(TAGS);
  key_t : scalarset(KEYS);
  ray_tag_t : scalarset(RAY_TAGS);
  request_index_t : 0..TAGS-1;
  slot_t : 0..SLOTS-1;
  queue_index_t : 0..QUEUE_DEPTH-1;
  queue_count_t : 0..QUEUE_DEPTH;
  lookup_index_t : 0..LOOKUP_DEPTH-1;
  lookup_count_t : 0..LOOKUP_DEPTH;
  link_index_t : 0..LINK_DEPTH-1;
  link_count_t : 0..LINK_DEPTH;
  outside_index_t : 0..OUTSIDE_DEPTH-1;
  count_t : 0..MAX_COUNT;
  request_count_t : 0..TAGS;
  sequence_t : 0..1;

  entry_state_t : enum { FREE, QUEUED, SENT, RETURNED };

  entry_t : record
    state : entry_state_t;
    key : key_t;
    mask : array [slice_t] of boolean;
    count : count_t;
    mergeable : boolean;
  end;

  lookup_t : record
    key : key_t;
    slice : slice_t;
  end;

  link_kind_t : enum { LINK_ASSIGN, LINK_CLEAR, LINK_BLOCK };

  link_message_t : record
    kind : link_kind_t;
    tag : tag_t;
    key : key_t;
  end;

  body_t : record
    hit : boolean;
    finish : boolean;
    ray_tag : ray_tag_t;
    key : key_t;
    sequence : sequence_t;
  end;

  slot_state_t : enum { SLOT_FREE, SLOT_USED };

  slot_record_t : record
    state : slot_state_t;
    hit : boolean;
    finish : boolean;
    tag : tag_t;
    key : key_t;
  end;

  context_state_t : enum { IDLE, OPEN, CLOSING };

  block_entry_t : record
    arrived : boolean;
    key : key_t;
  end;

  slice_record_t : record
    bodies : array [queue_index_t] of body_t;
    body_count : queue_count_t;
    tags : array [queue_index_t] of tag_t;
    tag_count : queue_count_t;
    context : context_state_t;
    ray_tag : ray_tag_t;
    slots : array [slot_t] of slot_record_t;
    head : slot_t;
    used : 0..SLOTS;
    result_pending : boolean;
    blocks : array [tag_t] of block_entry_t;
    link : array [link_index_t] of link_message_t;
    link_count : link_count_t;
    report_valid : boolean;
    report_tag : tag_t;
    next_in : sequence_t;
    next_out : sequence_t;
  end;

  outside_kind_t : enum { OUT_REQUEST, OUT_RETURN };

  outside_message_t : record
    valid : boolean;
    kind : outside_kind_t;
    tag : tag_t;
    key : key_t;
    live : boolean;
  end;

var
  entries : array [tag_t] of entry_t;
  requests : array [request_index_t] of tag_t;
  request_count : request_count_t;
  lookups : array [lookup_index_t] of lookup_t;
  lookup_count : lookup_count_t;
  slices : array [slice_t] of slice_record_t;
  outside : array [outside_index_t] of outside_message_t;
  merge_enable : boolean;
  beats_left : 0..BEATS;
  resets_left : 0..RESETS;
  toggles_left : 0..TOGGLES;
  duplicates_left : 0..DUPLICATES;

-- Helpers

procedure free_entry(tag : tag_t);
begin
  entries[tag].state := FREE;
  undefine entries[tag].key;
  for s : slice_t do
    entries[tag].mask[s] := false;
  end;
  entries[tag].count := 0;
  undefine entries[tag].mergeable;
end;

procedure reset_slice(s : slice_t);
begin
  undefine slices[s].bodies;
  slices[s].body_count := 0;
  undefine slices[s].tags;
  slices[s].tag_count := 0;
  slices[s].context := IDLE;
  undefine slices[s].ray_tag;
  for i : slot_t do
    slices[s].slots[i].state := SLOT_FREE;
    undefine slices[s].slots[i].hit;
    undefine slices[s].slots[i].finish;
    undefine slices[s].slots[i].tag;
    undefine slices[s].slots[i].key;
  end;
  slices[s].head := 0;
  slices[s].used := 0;
  slices[s].result_pending := false;
  for t : tag_t do
    slices[s].blocks[t].arrived := false;
    undefine slices[s].blocks[t].key;
  end;
  undefine slices[s].link;
  slices[s].link_count := 0;
  slices[s].report_valid := false;
  undefine slices[s].report_tag;
  slices[s].next_in := 0;
  slices[s].next_out := 0;
end;

procedure reset_unit();
begin
  for t : tag_t do
    free_entry(t);
  end;
  undefine requests;
  request_count := 0;
  undefine lookups;
  lookup_count := 0;
  for s : slice_t do
    reset_slice(s);
  end;
end;

procedure send_link(s : slice_t; kind : link_kind_t; tag : tag_t);
begin
  assert slices[s].link_count < LINK_DEPTH "slice link overflow";
  slices[s].link[slices[s].link_count].kind := kind;
  slices[s].link[slices[s].link_count].tag := tag;
  undefine slices[s].link[slices[s].link_count].key;
  slices[s].link_count := slices[s].link_count + 1;
end;

procedure send_block(s : slice_t; tag : tag_t; key : key_t);
begin
  send_link(s, LINK_BLOCK, tag);
  slices[s].link[slices[s].link_count - 1].key := key;
end;

function link_room(s : slice_t; needed : link_count_t) : boolean;
begin
  return slices[s].link_count + needed <= LINK_DEPTH;
end;

function outside_free() : boolean;
begin
  return exists i : outside_index_t do !outside[i].valid end;
end;

procedure outside_put(kind : outside_kind_t; tag : tag_t; key : key_t; live : boolean);
var placed : boolean;
begin
  placed := false;
  for i : outside_index_t do
    if !placed & !outside[i].valid then
      outside[i].valid := true;
      outside[i].kind := kind;
      outside[i].tag := tag;
      outside[i].key := key;
      outside[i].live := live;
      placed := true;
    end;
  end;
  assert placed "outside memory overflow";
end;

procedure outside_remove(i : outside_index_t);
begin
  outside[i].valid := false;
  undefine outside[i].kind;
  undefine outside[i].tag;
  undefine outside[i].key;
  undefine outside[i].live;
end;

function pending(tag : tag_t) : boolean;
begin
  return entries[tag].state = QUEUED | entries[tag].state = SENT;
end;

function can_merge(tag : tag_t; key : key_t) : boolean;
begin
  if FAULT = 3 then
    return pending(tag) & entries[tag].key = key;
  end;
  return pending(tag) & entries[tag].mergeable & entries[tag].key = key;
end;

function tag_in_use(s : slice_t; tag : tag_t) : boolean;
begin
  return (exists i : queue_index_t do i < slices[s].tag_count & slices[s].tags[i] = tag end)
       | (exists i : slot_t do
            slices[s].slots[i].state = SLOT_USED & slices[s].slots[i].hit & slices[s].slots[i].tag = tag
          end);
end;

procedure pop_body(s : slice_t);
begin
  for i : queue_index_t do
    if i + 1 < slices[s].body_count then
      slices[s].bodies[i] := slices[s].bodies[i + 1];
    end;
  end;
  slices[s].body_count := slices[s].body_count - 1;
  undefine slices[s].bodies[slices[s].body_count];
end;

procedure pop_tag(s : slice_t);
begin
  for i : queue_index_t do
    if i + 1 < slices[s].tag_count then
      slices[s].tags[i] := slices[s].tags[i + 1];
    end;
  end;
  slices[s].tag_count := slices[s].tag_count - 1;
  undefine slices[s].tags[slices[s].tag_count];
end;

procedure report_retire(s : slice_t; tag : tag_t);
begin
  assert !slices[s].report_valid "retire report overflow";
  slices[s].report_valid := true;
  slices[s].report_tag := tag;
end;

startstate "reset"
begin
  reset_unit();
  for i : outside_index_t do
    outside_remove(i);
  end;
  merge_enable := true;
  beats_left := BEATS;
  resets_left := RESETS;
  toggles_left := TOGGLES;
  duplicates_left := DUPLICATES;
end;

-- Environment

ruleset s : slice_t; ray : ray_tag_t; key : key_t; kind : 0..2 do
  rule "candidate beat"
    beats_left > 0 & slices[s].body_count < QUEUE_DEPTH & (kind = 2 | lookup_count < LOOKUP_DEPTH)
  ==>
  var b : body_t;
  begin
    beats_left := beats_left - 1;
    b.hit := kind != 2;
    b.finish := kind != 0;
    b.ray_tag := ray;
    if b.hit then
      b.key := key;
    else
      undefine b.key;
    end;
    b.sequence := slices[s].next_in;
    slices[s].next_in := (slices[s].next_in + 1) % 2;
    slices[s].bodies[slices[s].body_count] := b;
    slices[s].body_count := slices[s].body_count + 1;
    if b.hit then
      lookups[lookup_count].key := key;
      lookups[lookup_count].slice := s;
      lookup_count := lookup_count + 1;
    end;
  end;
end;

rule "toggle merge enable"
  toggles_left > 0
==>
begin
  toggles_left := toggles_left - 1;
  merge_enable := !merge_enable;
end;

rule "core reset"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  reset_unit();
  for i : outside_index_t do
    if outside[i].valid then
      outside[i].live := false;
    end;
  end;
end;

ruleset i : outside_index_t do
  rule "outside answers a request"
    outside[i].valid & outside[i].kind = OUT_REQUEST
  ==>
  begin
    outside[i].kind := OUT_RETURN;
  end;

  rule "outside duplicates a return"
    duplicates_left > 0 & outside[i].valid & outside[i].kind = OUT_RETURN & outside_free()
  ==>
  begin
    duplicates_left := duplicates_left - 1;
    outside_put(OUT_RETURN, outside[i].tag, outside[i].key, false);
  end;
end;

-- Merger

function match_count(key : key_t) : 0..TAGS;
var matches : 0..TAGS;
begin
  matches := 0;
  if merge_enable then
    for t : tag_t do
      if can_merge(t, key) then
        matches := matches + 1;
      end;
    end;
  end;
  return matches;
end;

procedure pop_lookup();
begin
  for i : lookup_index_t do
    if i + 1 < lookup_count then
      lookups[i] := lookups[i + 1];
    end;
  end;
  lookup_count := lookup_count - 1;
  undefine lookups[lookup_count];
end;

ruleset t : tag_t do
  rule "merger merges a lookup"
    lookup_count > 0 & merge_enable & can_merge(t, lookups[0].key)
    & link_room(lookups[0].slice, 1)
  ==>
  var s : slice_t;
  begin
    assert match_count(lookups[0].key) = 1 "lookup matches two pending entries";
    s := lookups[0].slice;
    assert entries[t].count < MAX_COUNT "reference count overflow";
    entries[t].count := entries[t].count + 1;
    entries[t].mask[s] := true;
    send_link(s, LINK_ASSIGN, t);
    pop_lookup();
  end;

  -- Any free entry may be taken, so the check covers every allocation order
  rule "merger allocates an entry"
    lookup_count > 0 & match_count(lookups[0].key) = 0 & entries[t].state = FREE
    & forall o : slice_t do link_room(o, o = lookups[0].slice ? 2 : 1) end
  ==>
  var s : slice_t;
  begin
    s := lookups[0].slice;
    entries[t].state := QUEUED;
    entries[t].key := lookups[0].key;
    entries[t].count := 1;
    entries[t].mask[s] := true;
    entries[t].mergeable := merge_enable;
    assert request_count < TAGS "request queue overflow";
    requests[request_count] := t;
    request_count := request_count + 1;
    for o : slice_t do
      send_link(o, LINK_CLEAR, t);
    end;
    send_link(s, LINK_ASSIGN, t);
    pop_lookup();
  end;
end;

rule "merger sends a request"
  request_count > 0 & outside_free()
==>
var tag : tag_t;
begin
  tag := requests[0];
  assert entries[tag].state = QUEUED "request sent for an entry that is not queued";
  assert !(exists i : outside_index_t do outside[i].valid & outside[i].live & outside[i].tag = tag end)
    "tag outstanding twice";
  outside_put(OUT_REQUEST, tag, entries[tag].key, true);
  entries[tag].state := SENT;
  for i : request_index_t do
    if i + 1 < request_count then
      requests[i] := requests[i + 1];
    end;
  end;
  request_count := request_count - 1;
  undefine requests[request_count];
end;

ruleset i : outside_index_t do
  rule "merger takes a return"
    outside[i].valid & outside[i].kind = OUT_RETURN
    & forall s : slice_t do link_room(s, 1) end
  ==>
  var tag : tag_t;
      key : key_t;
      accept : boolean;
  begin
    tag := outside[i].tag;
    key := outside[i].key;
    if FAULT = 2 then
      accept := pending(tag) & entries[tag].key = key;
    elsif FAULT = 4 then
      accept := entries[tag].state = SENT;
    else
      accept := entries[tag].state = SENT & entries[tag].key = key;
    end;
    outside_remove(i);

    if accept then
      entries[tag].state := RETURNED;
      for s : slice_t do
        if entries[tag].mask[s] & FAULT != 5 then
          send_block(s, tag, key);
        end;
      end;
      -- Whatever the outside still holds for this tag is answered by this return
      for j : outside_index_t do
        if outside[j].valid & outside[j].tag = tag then
          outside[j].live := false;
        end;
      end;
      if entries[tag].count = 0 then
        free_entry(tag);
      end;
    end;
  end;
end;

ruleset s : slice_t do
  rule "merger takes a retire report"
    slices[s].report_valid
  ==>
  var tag : tag_t;
  begin
    tag := slices[s].report_tag;
    assert entries[tag].state != FREE & entries[tag].count > 0 "retire report for a tag with no candidate";
    slices[s].report_valid := false;
    undefine slices[s].report_tag;
    entries[tag].count := entries[tag].count - 1;
    if entries[tag].count = 0 & (entries[tag].state = RETURNED | FAULT = 1) then
      free_entry(tag);
    end;
  end;
end;

-- Slice

ruleset s : slice_t do
  rule "slice takes a link message"
    slices[s].link_count > 0
  ==>
  var m : link_message_t;
  begin
    m := slices[s].link[0];
    for i : link_index_t do
      if i + 1 < slices[s].link_count then
        slices[s].link[i] := slices[s].link[i + 1];
      end;
    end;
    slices[s].link_count := slices[s].link_count - 1;
    undefine slices[s].link[slices[s].link_count];

    switch m.kind
    case LINK_ASSIGN:
      assert slices[s].tag_count < QUEUE_DEPTH "tag assignment with no body waiting";
      slices[s].tags[slices[s].tag_count] := m.tag;
      slices[s].tag_count := slices[s].tag_count + 1;
    case LINK_CLEAR:
      assert !tag_in_use(s, m.tag) "clear of a tag still held in the slice";
      slices[s].blocks[m.tag].arrived := false;
      undefine slices[s].blocks[m.tag].key;
    case LINK_BLOCK:
      assert !slices[s].blocks[m.tag].arrived "second block for a tag without a clear";
      slices[s].blocks[m.tag].arrived := true;
      slices[s].blocks[m.tag].key := m.key;
    end;
  end;

  rule "slice enters the head beat"
    slices[s].body_count > 0 & !slices[s].report_valid
    & (!slices[s].bodies[0].hit | slices[s].tag_count > 0)
  ==>
  var b : body_t;
      owned : boolean;
      index : slot_t;
  begin
    b := slices[s].bodies[0];
    assert b.sequence = slices[s].next_out "beat entered out of arrival order";

    if slices[s].context = IDLE then
      owned := true;
    else
      owned := slices[s].context = OPEN & slices[s].ray_tag = b.ray_tag;
    end;

    if owned then
      if slices[s].used = SLOTS then
        return;
      end;
      index := (slices[s].head + slices[s].used) % SLOTS;
      slices[s].slots[index].state := SLOT_USED;
      slices[s].slots[index].hit := b.hit;
      slices[s].slots[index].finish := b.finish;
      if b.hit then
        slices[s].slots[index].tag := slices[s].tags[0];
        slices[s].slots[index].key := b.key;
      end;
      slices[s].used := slices[s].used + 1;
      slices[s].ray_tag := b.ray_tag;
      slices[s].context := b.finish ? CLOSING : OPEN;
    else
      if b.hit then
        report_retire(s, slices[s].tags[0]);
      end;
    end;

    if b.hit then
      pop_tag(s);
    end;
    pop_body(s);
    slices[s].next_out := (slices[s].next_out + 1) % 2;
  end;

  rule "slice retires the head slot"
    slices[s].used > 0 & !slices[s].report_valid
    & (!slices[s].slots[slices[s].head].hit
       | slices[s].blocks[slices[s].slots[slices[s].head].tag].arrived)
  ==>
  begin
    alias slot : slices[s].slots[slices[s].head] do
      if slot.hit then
        assert slices[s].blocks[slot.tag].key = slot.key "slot retired with another key's block";
        report_retire(s, slot.tag);
      end;
      if slot.finish then
        slices[s].result_pending := true;
      end;
      slot.state := SLOT_FREE;
      undefine slot.hit;
      undefine slot.finish;
      undefine slot.tag;
      undefine slot.key;
    end;
    slices[s].head := (slices[s].head + 1) % SLOTS;
    slices[s].used := slices[s].used - 1;
  end;

  rule "slice result leaves"
    slices[s].result_pending
  ==>
  begin
    assert slices[s].used = 0 "result before the ray's slots retired";
    slices[s].result_pending := false;
    slices[s].context := IDLE;
    undefine slices[s].ray_tag;
    slices[s].head := 0;
  end;
end;

-- Properties

invariant "one mergeable pending entry per key"
  forall k : key_t do
    forall a : tag_t do
      forall b : tag_t do
        (a != b & pending(a) & pending(b) & entries[a].mergeable & entries[b].mergeable)
        -> entries[a].key != k | entries[b].key != k
      end
    end
  end;

invariant "free entries hold nothing"
  forall t : tag_t do
    entries[t].state = FREE -> entries[t].count = 0
  end;

invariant "request queue holds each tag once"
  forall i : request_index_t do
    forall j : request_index_t do
      (i < request_count & j < request_count & i != j) -> requests[i] != requests[j]
    end
  end;

liveness "every candidate retires"
  lookup_count = 0
  & forall t : tag_t do entries[t].state = FREE end
  & forall s : slice_t do
      slices[s].body_count = 0 & slices[s].used = 0 & !slices[s].result_pending
      & slices[s].link_count = 0 & !slices[s].report_valid
    end;
