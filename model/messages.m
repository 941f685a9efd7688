-- Copy and reduction engine, fabric and peer sender at message level

const
  SLOTS: 2;
  TAGS: 2;
  NUMBERS: 2;
  CHUNK_BEATS: 2;
  REQ_CREDITS: 2;
  RTN_CREDITS: 2;
  DESCS: 4;
  CHUNKS: 4;

  -- Protocol rules. The Makefile also checks a copy of the model with
  -- each rule switched off, which must fail.
  PEER_RELEASE_IN_ORDER: true;
  PORTS_RESET_WITH_CORE: true;
  ZERO_LENGTH_DONE_AT_DECODE: true;
  PEER_MAP_AT_ALLOCATION: true;

type
  slot_t: 0..SLOTS-1;
  slot_count_t: 0..SLOTS;
  tag_t: 0..TAGS-1;
  tag_count_t: 0..TAGS;
  number_t: 0..NUMBERS-1;
  beat_t: 0..CHUNK_BEATS-1;
  beats_t: 0..CHUNK_BEATS;
  length_t: 0..3*CHUNK_BEATS;
  desc_t: 0..DESCS-1;
  desc_count_t: 0..DESCS;
  chunk_t: 0..CHUNKS-1;
  chunk_count_t: 0..CHUNKS;
  req_credit_t: 0..REQ_CREDITS;
  rtn_credit_t: 0..RTN_CREDITS;
  prx_credit_t: 0..SLOTS*CHUNK_BEATS;
  workload_t: 0..1;

  operand_t: enum { OperandA, OperandB };
  source_t: enum { NoB, LocalB, PeerB };
  dest_t: enum { ToLocal, ToPeer };

  descriptor_t: record
    length: length_t;
    use_a: boolean;
    b_source: source_t;
    dest: dest_t;
    wait: boolean;
    fence: boolean;
  end;

  -- Data is modelled by the identity of the chunk that it belongs to,
  -- the chunk number for fabric reads and the stream index for peer beats.
  entry_t: record
    valid: boolean;
    source: chunk_t;
  end;

  slot_state_t: record
    held: boolean;
    chunk: chunk_t;
    desc: desc_t;
    beats: beats_t;
    use_a: boolean;
    b_source: source_t;
    dest: dest_t;
    peer_index: chunk_t;
    out_index: chunk_t;
    a_issued: beats_t;
    b_issued: beats_t;
    a_count: beats_t;
    b_count: beats_t;
    released: boolean;
    drained: boolean;
  end;

  tag_entry_t: record
    in_use: boolean;
    operand: operand_t;
    slot: slot_t;
    beat: beat_t;
  end;

  fabric_read_t: record
    valid: boolean;
    chunk: chunk_t;
    operand: operand_t;
    beat: beat_t;
  end;

  map_entry_t: record
    open: boolean;
    slot: slot_t;
  end;

var
  -- workload
  desc_count: desc_count_t;
  descs: array [desc_t] of descriptor_t;
  peer_sizes: array [chunk_t] of beats_t;
  peer_count: chunk_count_t;

  -- reset
  in_reset: boolean;
  reset_armed: boolean;

  -- sequencer
  next_desc: desc_count_t;
  desc_beat: length_t;
  next_chunk: chunk_count_t;
  alloc_ptr: slot_t;
  retire_ptr: slot_t;
  peer_in_next: chunk_count_t;
  peer_out_alloc: chunk_count_t;
  desc_open: array [desc_t] of slot_count_t;
  completed: array [desc_t] of boolean;

  -- slots, staging and peer number map
  slots: array [slot_t] of slot_state_t;
  staging: array [slot_t] of array [operand_t] of array [beat_t] of entry_t;
  number_map: array [number_t] of map_entry_t;

  -- tags
  free_list: array [tag_t] of tag_t;
  free_head: tag_t;
  free_count: tag_count_t;
  tag_table: array [tag_t] of tag_entry_t;

  -- release queue and drain
  release_queue: array [slot_t] of slot_t;
  release_head: slot_t;
  release_count: slot_count_t;
  peer_out_release: chunk_count_t;
  peer_out_written: chunk_count_t;
  drain_busy: boolean;
  drain_slot: slot_t;
  drain_reserved: beats_t;
  drain_written: beats_t;

  -- credits held by the engine and what it has granted
  req_credits: req_credit_t;
  rtn_granted: rtn_credit_t;
  rtn_grant_pending: rtn_credit_t;
  prx_granted: prx_credit_t;

  -- fabric
  fabric_reads: array [tag_t] of fabric_read_t;
  fabric_rtn_credits: rtn_credit_t;
  fabric_req_owed: req_credit_t;

  mapped_ahead: boolean;

  -- peer sender
  peer_credits: prx_credit_t;
  peer_send_index: chunk_count_t;
  peer_sent: array [beat_t] of boolean;


-- Common functions

function next_slot(s: slot_t): slot_t;
begin
  if s = SLOTS-1 then return 0; else return s+1; endif;
end;

function chunk_complete(s: slot_t): boolean;
begin
  return slots[s].held
       & (!slots[s].use_a | slots[s].a_count = slots[s].beats)
       & (slots[s].b_source = NoB | slots[s].b_count = slots[s].beats);
end;

function reads_left(s: slot_t): boolean;
begin
  return slots[s].held
       & ((slots[s].use_a & slots[s].a_issued < slots[s].beats)
          | (slots[s].b_source = LocalB & slots[s].b_issued < slots[s].beats));
end;

function b_fills_pending(kind: source_t): boolean;
begin
  for s: slot_t do
    if slots[s].held & slots[s].b_source = kind & slots[s].b_count < slots[s].beats then
      return true;
    endif;
  endfor;
  return false;
end;

function may_start(d: desc_t): boolean;
begin
  for e: desc_t do
    if e < d & !completed[e] & (descs[d].wait | descs[e].fence) then
      return false;
    endif;
  endfor;
  return true;
end;

function all_done(): boolean;
begin
  if in_reset | next_desc != desc_count then return false; endif;
  for d: desc_t do
    if d < desc_count & !completed[d] then return false; endif;
  endfor;
  return true;
end;

-- A descriptor has completed once the sequencer has passed it and its
-- last write has been issued.
procedure update_completion(d: desc_t);
begin
  if descs[d].length > 0 & desc_open[d] = 0 & next_desc > d then
    completed[d] := true;
  endif;
end;

procedure clear_slot(s: slot_t);
begin
  undefine slots[s];
  slots[s].held := false;
  for o: operand_t do
    for b: beat_t do
      undefine staging[s][o][b];
      staging[s][o][b].valid := false;
    endfor;
  endfor;
end;

procedure free_tag(t: tag_t);
var tail: tag_t;
begin
  assert tag_table[t].in_use "tag freed twice";
  undefine tag_table[t];
  tag_table[t].in_use := false;
  tail := (free_head + free_count) % TAGS;
  free_list[tail] := t;
  free_count := free_count + 1;
end;

procedure write_staging(s: slot_t; o: operand_t; b: beat_t; source: chunk_t);
begin
  assert slots[s].held "staging write to a free slot";
  assert b < slots[s].beats "staging write beyond the chunk";
  assert !staging[s][o][b].valid "staging entry written twice";
  staging[s][o][b].valid := true;
  staging[s][o][b].source := source;
  if o = OperandA then
    slots[s].a_count := slots[s].a_count + 1;
  else
    slots[s].b_count := slots[s].b_count + 1;
  endif;
end;

procedure load_workload(w: workload_t);
var remaining: length_t;
begin
  for i: desc_t do
    descs[i].length := 0;
    descs[i].use_a := false;
    descs[i].b_source := NoB;
    descs[i].dest := ToLocal;
    descs[i].wait := false;
    descs[i].fence := false;
  endfor;

  if w = 0 then
    -- peer reduce to the peer, three chunks over two numbers
    desc_count := 1;
    descs[0].length := 5;
    descs[0].use_a := true;
    descs[0].b_source := PeerB;
    descs[0].dest := ToPeer;
  else
    -- local reduce, fenced zero-length, copy from the peer, local reduce
    desc_count := 4;
    descs[0].length := 2;
    descs[0].use_a := true;
    descs[0].b_source := LocalB;
    descs[0].dest := ToPeer;
    descs[1].length := 0;
    descs[1].fence := true;
    descs[2].length := 1;
    descs[2].b_source := PeerB;
    descs[2].dest := ToPeer;
    descs[3].length := 1;
    descs[3].use_a := true;
    descs[3].b_source := LocalB;
    descs[3].dest := ToLocal;
    descs[3].wait := true;
  endif;

  -- the peer sends the same chunking of every descriptor that takes B from it
  peer_count := 0;
  for i: chunk_t do peer_sizes[i] := 0; endfor;
  for i: desc_t do
    if i < desc_count & descs[i].b_source = PeerB then
      remaining := descs[i].length;
      while remaining > 0 do
        if remaining > CHUNK_BEATS then
          peer_sizes[peer_count] := CHUNK_BEATS;
          remaining := remaining - CHUNK_BEATS;
        else
          peer_sizes[peer_count] := remaining;
          remaining := 0;
        endif;
        peer_count := peer_count + 1;
      endwhile;
    endif;
  endfor;
end;

-- Core reset clears the engine and the port ends of the fabric and the
-- peer link. Both sides then start the same work again.
procedure reset_core();
begin
  in_reset := true;

  next_desc := 0;
  desc_beat := 0;
  next_chunk := 0;
  alloc_ptr := 0;
  retire_ptr := 0;
  peer_in_next := 0;
  peer_out_alloc := 0;
  for d: desc_t do
    desc_open[d] := 0;
    completed[d] := false;
  endfor;

  for s: slot_t do clear_slot(s); endfor;
  for n: number_t do
    undefine number_map[n];
    number_map[n].open := false;
  endfor;

  for t: tag_t do
    free_list[t] := t;
    undefine tag_table[t];
    tag_table[t].in_use := false;
  endfor;
  free_head := 0;
  free_count := TAGS;

  undefine release_queue;
  release_head := 0;
  release_count := 0;
  peer_out_release := 0;
  peer_out_written := 0;
  drain_busy := false;
  undefine drain_slot;
  undefine drain_reserved;
  undefine drain_written;

  req_credits := 0;
  rtn_granted := 0;
  rtn_grant_pending := 0;
  mapped_ahead := false;
  prx_granted := 0;

  if PORTS_RESET_WITH_CORE then
    for t: tag_t do
      undefine fabric_reads[t];
      fabric_reads[t].valid := false;
    endfor;
    fabric_rtn_credits := 0;
    fabric_req_owed := 0;
  endif;

  peer_credits := 0;
  peer_send_index := 0;
  for b: beat_t do peer_sent[b] := false; endfor;
end;


-- Start states: each workload with and without a core reset at some point

ruleset w: workload_t; armed: boolean do
  startstate "workload"
  begin
    reset_armed := armed;
    load_workload(w);
    for t: tag_t do
      undefine fabric_reads[t];
      fabric_reads[t].valid := false;
    endfor;
    fabric_rtn_credits := 0;
    fabric_req_owed := 0;
    reset_core();
  end;
end;


-- Reset

rule "core reset"
  reset_armed & !in_reset
==>
begin
  reset_armed := false;
  reset_core();
end;

-- The receivers grant every credit once their reset is released.
rule "reset release"
  in_reset
==>
begin
  in_reset := false;
  fabric_rtn_credits := fabric_rtn_credits + RTN_CREDITS;
  rtn_granted := rtn_granted + RTN_CREDITS;
  req_credits := req_credits + REQ_CREDITS;
end;


-- Sequencer

rule "decode zero-length descriptor"
  !in_reset & next_desc < desc_count & desc_beat = 0
  & descs[next_desc].length = 0 & may_start(next_desc)
==>
begin
  if ZERO_LENGTH_DONE_AT_DECODE then
    completed[next_desc] := true;
  endif;
  next_desc := next_desc + 1;
end;

function chunk_beats(): beats_t;
begin
  if descs[next_desc].length - desc_beat > CHUNK_BEATS then
    return CHUNK_BEATS;
  else
    return descs[next_desc].length - desc_beat;
  endif;
end;

procedure map_peer_chunk(s: slot_t; beats: beats_t);
var number: number_t;
begin
  number := peer_in_next % NUMBERS;
  assert !number_map[number].open "peer number still open when mapped";
  number_map[number].open := true;
  number_map[number].slot := s;
  peer_credits := peer_credits + beats;
  prx_granted := prx_granted + beats;
  peer_in_next := peer_in_next + 1;
end;

rule "allocate chunk"
  !in_reset & next_desc < desc_count & descs[next_desc].length > 0
  & (desc_beat > 0 | may_start(next_desc))
  & !slots[alloc_ptr].held
  & (descs[next_desc].b_source = PeerB -> !b_fills_pending(LocalB))
  & (descs[next_desc].b_source = LocalB -> !b_fills_pending(PeerB))
==>
var
  d: desc_t;
  s: slot_t;
  beats: beats_t;
begin
  d := next_desc;
  s := alloc_ptr;
  beats := chunk_beats();

  if descs[d].b_source = PeerB then
    if mapped_ahead then
      mapped_ahead := false;
    else
      map_peer_chunk(s, beats);
    endif;
    slots[s].peer_index := peer_in_next - 1;
  endif;

  slots[s].held := true;
  slots[s].chunk := next_chunk;
  slots[s].desc := d;
  slots[s].beats := beats;
  slots[s].use_a := descs[d].use_a;
  slots[s].b_source := descs[d].b_source;
  slots[s].dest := descs[d].dest;
  slots[s].a_issued := 0;
  slots[s].b_issued := 0;
  slots[s].a_count := 0;
  slots[s].b_count := 0;
  slots[s].released := false;
  slots[s].drained := false;
  if descs[d].dest = ToPeer then
    slots[s].out_index := peer_out_alloc;
    peer_out_alloc := peer_out_alloc + 1;
  endif;

  next_chunk := next_chunk + 1;
  alloc_ptr := next_slot(alloc_ptr);
  desc_open[d] := desc_open[d] + 1;
  desc_beat := desc_beat + beats;
  if desc_beat = descs[d].length then
    desc_beat := 0;
    next_desc := next_desc + 1;
  endif;
end;

-- With mapping at allocation switched off, the next peer chunk is mapped
-- and credited as soon as its number closes, to the ring slot it will get.
rule "map peer chunk ahead"
  !PEER_MAP_AT_ALLOCATION
  & !in_reset & next_desc < desc_count & descs[next_desc].length > 0
  & descs[next_desc].b_source = PeerB & (desc_beat > 0 | may_start(next_desc))
  & slots[alloc_ptr].held & !mapped_ahead
  & !number_map[peer_in_next % NUMBERS].open
==>
begin
  map_peer_chunk(alloc_ptr, chunk_beats());
  mapped_ahead := true;
end;

-- Reads are issued in chunk order, A beats before B beats. A waiting
-- drain reservation keeps every request credit for the writes.
ruleset s: slot_t do
  rule "issue read"
    !in_reset & reads_left(s) & free_count > 0 & req_credits > 0
    & !(release_count > 0 & !drain_busy)
    & !exists o: slot_t do o != s & reads_left(o) & slots[o].chunk < slots[s].chunk endexists
  ==>
  var
    t: tag_t;
    o: operand_t;
    b: beat_t;
  begin
    if slots[s].use_a & slots[s].a_issued < slots[s].beats then
      o := OperandA;
      b := slots[s].a_issued;
      slots[s].a_issued := slots[s].a_issued + 1;
    else
      o := OperandB;
      b := slots[s].b_issued;
      slots[s].b_issued := slots[s].b_issued + 1;
    endif;

    t := free_list[free_head];
    undefine free_list[free_head];
    assert !tag_table[t].in_use "free list holds a tag in use";
    free_head := (free_head + 1) % TAGS;
    free_count := free_count - 1;
    tag_table[t].in_use := true;
    tag_table[t].operand := o;
    tag_table[t].slot := s;
    tag_table[t].beat := b;

    req_credits := req_credits - 1;
    assert !fabric_reads[t].valid "tag reissued while its read is in the fabric";
    fabric_reads[t].valid := true;
    fabric_reads[t].chunk := slots[s].chunk;
    fabric_reads[t].operand := o;
    fabric_reads[t].beat := b;
    fabric_req_owed := fabric_req_owed + 1;
  end;
end;


-- Fabric

ruleset t: tag_t do
  rule "fabric returns read"
    !in_reset & fabric_reads[t].valid & fabric_rtn_credits > 0
  ==>
  var
    s: slot_t;
  begin
    fabric_rtn_credits := fabric_rtn_credits - 1;

    assert rtn_granted > 0 "return beat without a credit";
    rtn_granted := rtn_granted - 1;
    assert tag_table[t].in_use "return for a free tag";
    assert tag_table[t].operand = fabric_reads[t].operand
         & tag_table[t].beat = fabric_reads[t].beat "tag table entry does not match the read";
    s := tag_table[t].slot;
    assert slots[s].held & slots[s].chunk = fabric_reads[t].chunk "return for another chunk";
    write_staging(s, tag_table[t].operand, tag_table[t].beat, fabric_reads[t].chunk);
    free_tag(t);
    undefine fabric_reads[t];
    fabric_reads[t].valid := false;

    rtn_grant_pending := rtn_grant_pending + 1;
    rtn_granted := rtn_granted + 1;
  end;
end;

rule "engine grants return credit"
  !in_reset & rtn_grant_pending > 0
==>
begin
  rtn_grant_pending := rtn_grant_pending - 1;
  fabric_rtn_credits := fabric_rtn_credits + 1;
end;

rule "fabric returns request credit"
  !in_reset & fabric_req_owed > 0
==>
begin
  fabric_req_owed := fabric_req_owed - 1;
  req_credits := req_credits + 1;
end;


-- Peer sender

ruleset b: beat_t do
  rule "peer sends beat"
    !in_reset & peer_credits > 0 & peer_send_index < peer_count
    & b < peer_sizes[peer_send_index] & !peer_sent[b]
  ==>
  var
    number: number_t;
    s: slot_t;
    done: boolean;
  begin
    peer_credits := peer_credits - 1;
    number := peer_send_index % NUMBERS;

    assert prx_granted > 0 "peer beat without a credit";
    prx_granted := prx_granted - 1;
    assert number_map[number].open "peer beat for an unmapped number";
    s := number_map[number].slot;
    assert slots[s].held & slots[s].b_source = PeerB
         & slots[s].peer_index = peer_send_index "peer beat for another chunk";
    write_staging(s, OperandB, b, peer_send_index);
    if slots[s].b_count = slots[s].beats then
      undefine number_map[number];
      number_map[number].open := false;
    endif;

    peer_sent[b] := true;
    done := true;
    for i: beat_t do
      if i < peer_sizes[peer_send_index] & !peer_sent[i] then done := false; endif;
    endfor;
    if done then
      peer_send_index := peer_send_index + 1;
      for i: beat_t do peer_sent[i] := false; endfor;
    endif;
  end;
end;


-- Release and drain

ruleset s: slot_t do
  rule "release chunk"
    !in_reset & chunk_complete(s) & !slots[s].released
    & (slots[s].dest = ToLocal | !PEER_RELEASE_IN_ORDER
       | slots[s].out_index = peer_out_release)
  ==>
  begin
    slots[s].released := true;
    release_queue[(release_head + release_count) % SLOTS] := s;
    release_count := release_count + 1;
    if slots[s].dest = ToPeer then
      peer_out_release := peer_out_release + 1;
    endif;
  end;
end;

rule "drain reserves credits and reads chunk"
  !in_reset & release_count > 0 & !drain_busy
  & req_credits >= slots[release_queue[release_head]].beats
==>
var
  s: slot_t;
begin
  s := release_queue[release_head];
  undefine release_queue[release_head];
  release_head := next_slot(release_head);
  release_count := release_count - 1;

  for b: beat_t do
    if b < slots[s].beats then
      if slots[s].use_a then
        assert staging[s][OperandA][b].valid
             & staging[s][OperandA][b].source = slots[s].chunk "operand A read before written";
      endif;
      if slots[s].b_source = LocalB then
        assert staging[s][OperandB][b].valid
             & staging[s][OperandB][b].source = slots[s].chunk "operand B read before written";
      elsif slots[s].b_source = PeerB then
        assert staging[s][OperandB][b].valid
             & staging[s][OperandB][b].source = slots[s].peer_index "peer operand read before written";
      endif;
    endif;
  endfor;

  req_credits := req_credits - slots[s].beats;
  drain_busy := true;
  drain_slot := s;
  drain_reserved := slots[s].beats;
  drain_written := 0;
end;

rule "drain write"
  !in_reset & drain_busy
==>
var
  s: slot_t;
begin
  s := drain_slot;
  if slots[s].dest = ToPeer then
    assert slots[s].out_index = peer_out_written "peer write out of sequence order";
  endif;
  drain_reserved := drain_reserved - 1;
  drain_written := drain_written + 1;
  fabric_req_owed := fabric_req_owed + 1;

  if drain_written = slots[s].beats then
    if slots[s].dest = ToPeer then
      peer_out_written := peer_out_written + 1;
    endif;
    slots[s].drained := true;
    desc_open[slots[s].desc] := desc_open[slots[s].desc] - 1;
    drain_busy := false;
    undefine drain_slot;
    undefine drain_reserved;
    undefine drain_written;
    for d: desc_t do
      if d < desc_count then update_completion(d); endif;
    endfor;
  endif;
end;

-- A slot drained early stays held until every older slot is freed.
rule "retire slot"
  !in_reset & slots[retire_ptr].held & slots[retire_ptr].drained
==>
begin
  clear_slot(retire_ptr);
  retire_ptr := next_slot(retire_ptr);
end;

rule "idle"
  all_done()
==>
begin
end;


-- Properties

invariant "tag owned by free list or one read"
  forall t: tag_t do
    tag_table[t].in_use
      != (exists i: tag_t do i < free_count & free_list[(free_head + i) % TAGS] = t endexists)
    & tag_table[t].in_use = fabric_reads[t].valid
  endforall;

invariant "one slot per open number"
  forall n: number_t do forall m: number_t do
    (n != m & number_map[n].open & number_map[m].open) -> number_map[n].slot != number_map[m].slot
  endforall endforall;

invariant "open number maps a held peer slot"
  forall n: number_t do
    number_map[n].open -> (slots[number_map[n].slot].held
                           & slots[number_map[n].slot].b_source = PeerB
                           & slots[number_map[n].slot].peer_index % NUMBERS = n)
  endforall;

invariant "local and peer B fills never together"
  !(b_fills_pending(LocalB) & b_fills_pending(PeerB));

invariant "credits within their maximum"
  req_credits + fabric_req_owed + (drain_busy ? drain_reserved : 0) <= REQ_CREDITS
  & rtn_granted = fabric_rtn_credits + rtn_grant_pending;

liveness "every descriptor completes"
  all_done();
