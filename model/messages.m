-- Copy and reduction engine, fabric and peer sender at message level

const
  SLOTS: 2;
  TAGS: 2;
  NUMBERS: 2;
  CHUNK_BEATS: 2;
  REQ_CREDITS: 2;
  RTN_CREDITS: 2;
  DESCS: 4;
  CHUNKS: 3;
  WRITES: 5;
  REPLAY: 3;

  -- Each end of a port leaves reset up to RELEASE_SKEW cycles before or
  -- after the engine, which leaves it at cycle RELEASE_SKEW.
  RELEASE_SKEW: 2;
  FIRST_GRANT: 4;
  RELEASE_END: 2*RELEASE_SKEW + FIRST_GRANT;

  -- Protocol rules. The Makefile also checks a copy of the model with
  -- each rule switched off, which must fail.
  PEER_RELEASE_IN_ORDER: true;
  PORTS_RESET_WITH_CORE: true;
  ZERO_LENGTH_DONE_AT_DECODE: true;
  PEER_MAP_AT_ALLOCATION: true;
  COMPLETION_AFTER_REPORTS: true;
  WAIT_FOR_REPORTS: true;
  WRITES_BEHIND_MISS_DROPPED: true;
  GRANTS_AFTER_RELEASE_SKEW: true;
  PEER_RESTART_WAITS: true;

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
  data_t: 0..CHUNKS;
  write_count_t: 0..WRITES;
  replay_t: 0..REPLAY-1;
  replay_count_t: 0..REPLAY;
  req_credit_t: 0..REQ_CREDITS;
  rtn_credit_t: 0..2*RTN_CREDITS;
  prx_credit_t: 0..SLOTS*CHUNK_BEATS;
  release_time_t: 0..RELEASE_END;
  skew_t: 0..2*RELEASE_SKEW;
  workload_t: 0..2;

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
    restart: boolean;
    writes_p: boolean;
    reads_p: boolean;
  end;

  -- Data is modelled by the identity of the chunk that it belongs to,
  -- the chunk number for fabric reads and the stream index for peer beats.
  -- A read of location P returns the chunk that last wrote it, or OLD
  -- while that write is not yet performed.
  entry_t: record
    valid: boolean;
    source: data_t;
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
    out_number: number_t;
    a_issued: beats_t;
    b_issued: beats_t;
    a_count: beats_t;
    b_count: beats_t;
    released: boolean;
    written: beats_t;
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
    data: data_t;
  end;

  map_entry_t: record
    open: boolean;
    slot: slot_t;
  end;

  replay_entry_t: record
    slot: slot_t;
    beat: beat_t;
  end;

var
  -- workload
  desc_count: desc_count_t;
  descs: array [desc_t] of descriptor_t;
  peer_sizes: array [chunk_t] of beats_t;
  peer_count: chunk_count_t;
  peer_restart_at: chunk_count_t;
  out_restart_at: chunk_count_t;

  -- reset and release of the port ends
  in_reset: boolean;
  reset_armed: boolean;
  release_time: release_time_t;
  fabric_release: skew_t;

  -- sequencer
  next_desc: desc_count_t;
  desc_beat: length_t;
  next_chunk: chunk_count_t;
  alloc_ptr: slot_t;
  retire_ptr: slot_t;
  peer_in_next: chunk_count_t;
  peer_out_alloc: chunk_count_t;
  in_number: number_t;
  out_number: number_t;
  desc_open: array [desc_t] of slot_count_t;
  desc_last_write: array [desc_t] of write_count_t;
  sent_all: array [desc_t] of boolean;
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

  -- release queue
  release_queue: array [slot_t] of slot_t;
  release_head: slot_t;
  release_count: slot_count_t;
  peer_out_release: chunk_count_t;

  -- drain and replay buffer. Entries below line are on their way to the
  -- port, the rest wait to be sent again.
  drain_busy: boolean;
  drain_slot: slot_t;
  drain_beat: beats_t;
  replay: array [replay_t] of replay_entry_t;
  replay_count: replay_count_t;
  line: replay_count_t;
  stalled: boolean;

  -- write reports
  writes_sent: write_count_t;
  writes_done: write_count_t;

  -- credits held by the engine and what it has granted
  req_credits: req_credit_t;
  rtn_grant_pending: rtn_credit_t;
  prx_granted: prx_credit_t;
  mapped_ahead: boolean;

  -- fabric, with location P of local memory
  fabric_reads: array [tag_t] of fabric_read_t;
  fabric_rtn_credits: rtn_credit_t;
  fabric_req_owed: req_credit_t;
  fabric_done_owed: write_count_t;
  p_written_at: write_count_t;
  p_chunk: chunk_t;

  -- peer sender, and the peer's receive side as a checker
  peer_credits: prx_credit_t;
  peer_send_index: chunk_count_t;
  peer_sent: array [beat_t] of boolean;
  peer_out_written: chunk_count_t;


-- Common functions

function next_slot(s: slot_t): slot_t;
begin
  if s = SLOTS-1 then return 0; else return s+1; endif;
end;

function next_number(n: number_t): number_t;
begin
  if n = NUMBERS-1 then return 0; else return n+1; endif;
end;

-- Number of the chunk at index i of a stream that restarts at index at
function stream_number(i: chunk_count_t; at: chunk_count_t): number_t;
begin
  if i < at then return i % NUMBERS; else return (i - at) % NUMBERS; endif;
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

-- What a waiting descriptor takes as done: every report in, or with the
-- rule off every write sent
function done_for_start(e: desc_t): boolean;
begin
  if WAIT_FOR_REPORTS then return completed[e]; else return sent_all[e]; endif;
end;

function may_start(d: desc_t): boolean;
begin
  for e: desc_t do
    if e < d & !done_for_start(e)
       & (descs[d].wait | descs[e].fence | (descs[d].restart & PEER_RESTART_WAITS)) then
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

function p_performed(): boolean;
begin
  return p_written_at > 0 & writes_done >= p_written_at;
end;

-- A descriptor has sent its writes once the sequencer has passed it and
-- its last write has left the port, and has completed once the fabric
-- has reported that write.
procedure update_completion(d: desc_t);
begin
  if descs[d].length > 0 & desc_open[d] = 0 & next_desc > d then
    sent_all[d] := true;
    if !COMPLETION_AFTER_REPORTS | writes_done >= desc_last_write[d] then
      completed[d] := true;
    endif;
  endif;
end;

procedure update_all();
begin
  for d: desc_t do
    if d < desc_count then update_completion(d); endif;
  endfor;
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

procedure write_staging(s: slot_t; o: operand_t; b: beat_t; source: data_t);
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

-- Every send of a beat, the first and each replay, reads staging again
procedure check_staging(s: slot_t; b: beat_t);
begin
  assert slots[s].held & slots[s].released "drain read of a slot not released";
  if slots[s].use_a then
    if descs[slots[s].desc].reads_p then
      assert staging[s][OperandA][b].valid & p_written_at > 0
           & staging[s][OperandA][b].source = p_chunk "operand A older than the write it waits for";
    else
      assert staging[s][OperandA][b].valid
           & staging[s][OperandA][b].source = slots[s].chunk "operand A read before written";
    endif;
  endif;
  if slots[s].b_source = LocalB then
    assert staging[s][OperandB][b].valid
         & staging[s][OperandB][b].source = slots[s].chunk "operand B read before written";
  elsif slots[s].b_source = PeerB then
    assert staging[s][OperandB][b].valid
         & staging[s][OperandB][b].source = slots[s].peer_index "peer operand read before written";
  endif;
end;

procedure clear_descriptor(i: desc_t);
begin
  descs[i].length := 0;
  descs[i].use_a := false;
  descs[i].b_source := NoB;
  descs[i].dest := ToLocal;
  descs[i].wait := false;
  descs[i].fence := false;
  descs[i].restart := false;
  descs[i].writes_p := false;
  descs[i].reads_p := false;
end;

procedure load_workload(w: workload_t);
var
  remaining: length_t;
  out_chunks: chunk_count_t;
begin
  for i: desc_t do clear_descriptor(i); endfor;

  if w = 0 then
    -- peer reduce to the peer, three chunks over two numbers
    desc_count := 1;
    descs[0].length := 5;
    descs[0].use_a := true;
    descs[0].b_source := PeerB;
    descs[0].dest := ToPeer;
  elsif w = 1 then
    -- local reduce to the peer, fenced zero-length, copy from the peer
    -- to P, local reduce with wait that reads P as operand A
    desc_count := 4;
    descs[0].length := 2;
    descs[0].use_a := true;
    descs[0].b_source := LocalB;
    descs[0].dest := ToPeer;
    descs[1].length := 0;
    descs[1].fence := true;
    descs[2].length := 1;
    descs[2].b_source := PeerB;
    descs[2].dest := ToLocal;
    descs[2].writes_p := true;
    descs[3].length := 1;
    descs[3].use_a := true;
    descs[3].b_source := LocalB;
    descs[3].dest := ToLocal;
    descs[3].wait := true;
    descs[3].reads_p := true;
  else
    -- copy from the peer to the peer, peer restart, peer reduce to the peer
    desc_count := 3;
    descs[0].length := 1;
    descs[0].b_source := PeerB;
    descs[0].dest := ToPeer;
    descs[1].restart := true;
    descs[2].length := 1;
    descs[2].use_a := true;
    descs[2].b_source := PeerB;
    descs[2].dest := ToPeer;
  endif;

  -- The peer sends the same chunking of every descriptor that takes B from
  -- it, and runs its own restart at the same point of both streams.
  peer_count := 0;
  out_chunks := 0;
  peer_restart_at := CHUNKS;
  out_restart_at := CHUNKS;
  for i: chunk_t do peer_sizes[i] := 0; endfor;
  for i: desc_t do
    if i < desc_count & descs[i].restart then
      peer_restart_at := peer_count;
      out_restart_at := out_chunks;
    endif;
    if i < desc_count & descs[i].dest = ToPeer then
      out_chunks := out_chunks + (descs[i].length + CHUNK_BEATS - 1) / CHUNK_BEATS;
    endif;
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

procedure clear_fabric();
begin
  for t: tag_t do
    undefine fabric_reads[t];
    fabric_reads[t].valid := false;
  endfor;
  fabric_rtn_credits := 0;
  fabric_req_owed := 0;
  fabric_done_owed := 0;
end;

-- Core reset clears the engine and the port ends of the fabric and the
-- peer link. Both sides then start the same work again.
procedure reset_core(skew: skew_t);
begin
  in_reset := true;
  release_time := 0;
  fabric_release := skew;

  next_desc := 0;
  desc_beat := 0;
  next_chunk := 0;
  alloc_ptr := 0;
  retire_ptr := 0;
  peer_in_next := 0;
  peer_out_alloc := 0;
  in_number := 0;
  out_number := 0;
  for d: desc_t do
    desc_open[d] := 0;
    desc_last_write[d] := 0;
    sent_all[d] := false;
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

  drain_busy := false;
  undefine drain_slot;
  undefine drain_beat;
  undefine replay;
  replay_count := 0;
  line := 0;
  stalled := false;
  writes_sent := 0;
  writes_done := 0;

  req_credits := 0;
  rtn_grant_pending := 0;
  mapped_ahead := false;
  prx_granted := 0;

  if PORTS_RESET_WITH_CORE then
    clear_fabric();
  endif;
  p_written_at := 0;
  undefine p_chunk;

  peer_credits := 0;
  peer_send_index := 0;
  for b: beat_t do peer_sent[b] := false; endfor;
  peer_out_written := 0;
end;


-- Start states: each workload and release skew of the fabric's end, with
-- and without a core reset at some point

ruleset w: workload_t; armed: boolean; skew: skew_t do
  startstate "workload"
  begin
    reset_armed := armed;
    load_workload(w);
    clear_fabric();
    reset_core(skew);
  end;
end;


-- Reset

ruleset skew: skew_t do
  rule "core reset"
    reset_armed & !in_reset
  ==>
  begin
    reset_armed := false;
    reset_core(skew);
  end;
end;

-- One cycle of the reset release. The engine leaves reset at cycle
-- RELEASE_SKEW and the fabric's end at fabric_release. Each grants its
-- first credits FIRST_GRANT cycles after its own release, or in the next
-- cycle with the rule off, and a credit that reaches an end still in
-- reset is lost.
rule "reset release cycle"
  in_reset
==>
var delay: release_time_t;
begin
  if GRANTS_AFTER_RELEASE_SKEW then delay := FIRST_GRANT; else delay := 1; endif;

  if release_time = RELEASE_SKEW + delay & release_time >= fabric_release then
    fabric_rtn_credits := fabric_rtn_credits + RTN_CREDITS;
  endif;
  if release_time = fabric_release + delay & release_time >= RELEASE_SKEW then
    req_credits := req_credits + REQ_CREDITS;
  endif;

  if release_time = RELEASE_END then
    in_reset := false;
    undefine release_time;
    undefine fabric_release;
  else
    release_time := release_time + 1;
  endif;
end;


-- Sequencer

rule "decode zero-length or restart descriptor"
  !in_reset & next_desc < desc_count & desc_beat = 0
  & descs[next_desc].length = 0 & may_start(next_desc)
==>
begin
  if descs[next_desc].restart then
    in_number := 0;
    out_number := 0;
    completed[next_desc] := true;
  elsif ZERO_LENGTH_DONE_AT_DECODE then
    completed[next_desc] := true;
  endif;
  sent_all[next_desc] := completed[next_desc];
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
begin
  assert !number_map[in_number].open "peer number still open when mapped";
  number_map[in_number].open := true;
  number_map[in_number].slot := s;
  peer_credits := peer_credits + beats;
  prx_granted := prx_granted + beats;
  in_number := next_number(in_number);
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
  slots[s].written := 0;
  slots[s].drained := false;
  if descs[d].dest = ToPeer then
    slots[s].out_index := peer_out_alloc;
    slots[s].out_number := out_number;
    peer_out_alloc := peer_out_alloc + 1;
    out_number := next_number(out_number);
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
  & !number_map[in_number].open
==>
begin
  map_peer_chunk(alloc_ptr, chunk_beats());
  mapped_ahead := true;
end;

-- Reads are issued in chunk order, A beats before B beats. A read leaves a
-- credit for every write on its way to the port, and one more while the
-- drain has a beat to send.
function drain_wants(): boolean;
begin
  return line < replay_count | drain_busy | release_count > 0;
end;

ruleset s: slot_t do
  rule "issue read"
    !in_reset & reads_left(s) & free_count > 0
    & req_credits > line + (drain_wants() ? 1 : 0)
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

    -- The fabric may serve a read of P ahead of a write not yet performed.
    if o = OperandA & descs[slots[s].desc].reads_p then
      if p_performed() then
        fabric_reads[t].data := p_chunk;
      else
        fabric_reads[t].data := CHUNKS;
      endif;
    else
      fabric_reads[t].data := slots[s].chunk;
    endif;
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
    assert tag_table[t].in_use "return for a free tag";
    assert tag_table[t].operand = fabric_reads[t].operand
         & tag_table[t].beat = fabric_reads[t].beat "tag table entry does not match the read";
    s := tag_table[t].slot;
    assert slots[s].held & slots[s].chunk = fabric_reads[t].chunk "return for another chunk";
    write_staging(s, tag_table[t].operand, tag_table[t].beat, fabric_reads[t].data);
    free_tag(t);
    undefine fabric_reads[t];
    fabric_reads[t].valid := false;
    rtn_grant_pending := rtn_grant_pending + 1;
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

-- Reports come in the order of the writes, so only their number matters.
rule "fabric reports write"
  !in_reset & fabric_done_owed > 0
==>
begin
  fabric_done_owed := fabric_done_owed - 1;
  assert writes_done < writes_sent "report with no write outstanding";
  writes_done := writes_done + 1;
  update_all();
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
    number := stream_number(peer_send_index, peer_restart_at);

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

-- The drain sends a beat without a credit: the next one to replay, or
-- else the next beat of its chunk, taking a released chunk when idle.
-- After a drop it waits until a credit is in hand.
rule "drain sends beat"
  !in_reset & (!stalled | req_credits > 0)
  & (line < replay_count | ((drain_busy | release_count > 0) & replay_count < REPLAY))
==>
var
  s: slot_t;
  b: beat_t;
begin
  stalled := false;
  if line < replay_count then
    s := replay[line].slot;
    b := replay[line].beat;
  else
    if !drain_busy then
      drain_slot := release_queue[release_head];
      undefine release_queue[release_head];
      release_head := next_slot(release_head);
      release_count := release_count - 1;
      drain_busy := true;
      drain_beat := 0;
    endif;
    s := drain_slot;
    b := drain_beat;
    replay[replay_count].slot := s;
    replay[replay_count].beat := b;
    replay_count := replay_count + 1;
    drain_beat := drain_beat + 1;
    if drain_beat = slots[s].beats then
      drain_busy := false;
      undefine drain_slot;
      undefine drain_beat;
    endif;
  endif;
  check_staging(s, b);
  line := line + 1;
end;

procedure pop_replay();
begin
  for i: replay_t do
    if i + 1 < replay_count then
      replay[i] := replay[i + 1];
    endif;
  endfor;
  undefine replay[replay_count - 1];
  replay_count := replay_count - 1;
end;

-- The oldest write on its way reaches the port. With a credit it is sent,
-- and without one it is dropped with every write behind it, or with the
-- rule off alone, to be sent again after those behind it.
rule "write at port"
  !in_reset & line > 0
==>
var
  s: slot_t;
  b: beat_t;
  d: desc_t;
  missed: replay_entry_t;
begin
  s := replay[0].slot;
  b := replay[0].beat;
  if req_credits > 0 then
    req_credits := req_credits - 1;
    fabric_req_owed := fabric_req_owed + 1;
    fabric_done_owed := fabric_done_owed + 1;
    writes_sent := writes_sent + 1;

    assert b = slots[s].written "write out of beat order";
    slots[s].written := slots[s].written + 1;
    d := slots[s].desc;
    desc_last_write[d] := writes_sent;
    if slots[s].dest = ToPeer then
      assert slots[s].out_index = peer_out_written
           & slots[s].out_number = stream_number(peer_out_written, out_restart_at)
           "push out of stream order";
      if slots[s].written = slots[s].beats then
        peer_out_written := peer_out_written + 1;
      endif;
    endif;
    if descs[d].writes_p then
      p_written_at := writes_sent;
      p_chunk := slots[s].chunk;
    endif;

    pop_replay();
    line := line - 1;
    if slots[s].written = slots[s].beats then
      slots[s].drained := true;
      desc_open[d] := desc_open[d] - 1;
      update_all();
    endif;
  elsif WRITES_BEHIND_MISS_DROPPED then
    line := 0;
    stalled := true;
  else
    missed := replay[0];
    for i: replay_t do
      if i + 1 < line then
        replay[i] := replay[i + 1];
      endif;
    endfor;
    replay[line - 1] := missed;
    line := line - 1;
    stalled := true;
  endif;
end;

-- A slot drained early stays held until every older slot is freed.
rule "retire slot"
  !in_reset & slots[retire_ptr].held & slots[retire_ptr].drained
==>
begin
  assert !exists i: replay_t do i < replay_count & replay[i].slot = retire_ptr endexists
         "slot freed with a write still to send";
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
                           & stream_number(slots[number_map[n].slot].peer_index, peer_restart_at) = n)
  endforall;

invariant "local and peer B fills never together"
  !(b_fills_pending(LocalB) & b_fills_pending(PeerB));

invariant "credits conserved"
  !in_reset -> (req_credits + fabric_req_owed = REQ_CREDITS
                & fabric_rtn_credits + rtn_grant_pending = RTN_CREDITS
                & peer_credits = prx_granted);

invariant "reports match writes"
  !in_reset -> writes_sent = writes_done + fabric_done_owed;

invariant "a completed write is in memory"
  forall d: desc_t do
    (d < desc_count & completed[d] & descs[d].writes_p) -> p_performed()
  endforall;

liveness "every descriptor completes"
  all_done();
