-- Issue, fill and release pipeline of the engine, one rule per core clock

const
  SLOTS: 2;
  TAGS: 2;
  NUMBERS: 2;
  CHUNK_BEATS: 2;
  REQ_CREDITS: 2;
  RTN_CREDITS: 2;
  CHUNKS: 3;
  FILL_STAGES: 5;
  LINE_STAGES: 3;
  REPLAY: 4;
  WRITES: CHUNKS*CHUNK_BEATS;

  -- Pipeline rules. The Makefile also checks a copy of the model with
  -- each rule switched off, which must fail.
  TAG_FREED_AFTER_READ: true;
  COUNTER_UPDATED_AT_WRITE: true;
  WRITES_BEHIND_MISS_DROPPED: true;
  SPARE_RESET_AT_DROP: true;
  SLOT_RETIRED_AFTER_LAST_WRITE: true;

type
  slot_t: 0..SLOTS-1;
  slot_count_t: 0..SLOTS;
  tag_t: 0..TAGS-1;
  tag_count_t: 0..TAGS;
  tag_pick_t: 0..TAGS;
  number_t: 0..NUMBERS-1;
  beat_t: 0..CHUNK_BEATS-1;
  beats_t: 0..CHUNK_BEATS;
  beat_pick_t: 0..CHUNK_BEATS;
  chunk_t: 0..CHUNKS-1;
  chunk_count_t: 0..CHUNKS;
  stage_t: 0..FILL_STAGES-1;
  line_t: 0..LINE_STAGES-1;
  replay_t: 0..REPLAY-1;
  replay_count_t: 0..REPLAY;
  write_count_t: 0..WRITES;
  req_credit_t: 0..REQ_CREDITS;
  spare_t: -2*REPLAY..REQ_CREDITS;
  rtn_credit_t: 0..RTN_CREDITS;
  prx_credit_t: 0..SLOTS*CHUNK_BEATS;
  workload_t: 0..1;

  operand_t: enum { OperandA, OperandB };
  source_t: enum { LocalB, PeerB };
  dest_t: enum { ToLocal, ToPeer };
  completion_t: enum { Open, Waiting, Done };

  entry_t: record
    valid: boolean;
    source: chunk_t;
  end;

  slot_state_t: record
    held: boolean;
    chunk: chunk_t;
    beats: beats_t;
    b_source: source_t;
    dest: dest_t;
    peer_index: chunk_t;
    out_index: chunk_t;
    a_issued: beats_t;
    b_issued: beats_t;
    a_count: beats_t;
    b_count: beats_t;
    released: boolean;
    written: beats_t;
    drained: boolean;
  end;

  tag_entry_t: record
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

  -- One fill pipeline register. Stage 0 is the port register, the lookup
  -- result is present from stage 1, and stage 4 drives the staging write.
  fill_t: record
    valid: boolean;
    tag: tag_t;
    number: number_t;
    operand: operand_t;
    slot: slot_t;
    beat: beat_t;
    source: chunk_t;
    count: beats_t;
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
  -- workload, one descriptor split into chunks
  length: 0..CHUNKS*CHUNK_BEATS;
  b_source: source_t;
  dest: dest_t;
  peer_sizes: array [chunk_t] of beats_t;
  peer_count: chunk_count_t;

  -- sequencer
  next_chunk: chunk_count_t;
  alloc_ptr: slot_t;
  retire_ptr: slot_t;
  peer_in_next: chunk_count_t;
  peer_out_alloc: chunk_count_t;
  slots: array [slot_t] of slot_state_t;
  staging: array [slot_t] of array [operand_t] of array [beat_t] of entry_t;
  number_map: array [number_t] of map_entry_t;

  -- tags
  free_list: array [tag_t] of tag_t;
  free_head: tag_t;
  free_count: tag_count_t;
  tag_in_use: array [tag_t] of boolean;
  tag_table: array [tag_t] of tag_entry_t;

  -- fill pipelines
  rtn_fill: array [stage_t] of fill_t;
  prx_fill: array [stage_t] of fill_t;
  rtn_credit_reg: boolean;
  prx_credit_owed: prx_credit_t;

  -- release queue
  release_queue: array [slot_t] of slot_t;
  release_head: slot_t;
  release_count: slot_count_t;
  peer_out_release: chunk_count_t;
  peer_out_written: chunk_count_t;

  -- drain, replay buffer and the line to the port. Entries below sent are
  -- in the line in order, the oldest at the port, and the rest wait to be
  -- sent again. The last line stage is the write at the port.
  drain_busy: boolean;
  drain_slot: slot_t;
  drain_beat: beats_t;
  replay: array [replay_t] of replay_entry_t;
  replay_count: replay_count_t;
  sent: replay_count_t;
  line: array [line_t] of boolean;
  kill: boolean;
  stall: boolean;

  -- request credits, and those left after the writes in the line
  req_credits: req_credit_t;
  spare: spare_t;

  -- write reports and completion of the descriptor
  writes_sent: write_count_t;
  writes_done: write_count_t;
  completion: completion_t;
  completion_sent: write_count_t;

  -- fabric and peer sender
  fabric_reads: array [tag_t] of fabric_read_t;
  fabric_rtn_credits: rtn_credit_t;
  fabric_req_owed: req_credit_t;
  fabric_done_owed: write_count_t;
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
  return slots[s].held & slots[s].a_count = slots[s].beats & slots[s].b_count = slots[s].beats;
end;

function reads_left(s: slot_t): boolean;
begin
  return slots[s].held
       & (slots[s].a_issued < slots[s].beats
          | (slots[s].b_source = LocalB & slots[s].b_issued < slots[s].beats));
end;

function chunk_beats(): beats_t;
begin
  if length - next_chunk * CHUNK_BEATS > CHUNK_BEATS then
    return CHUNK_BEATS;
  else
    return length - next_chunk * CHUNK_BEATS;
  endif;
end;

function chunk_count(): chunk_count_t;
begin
  return (length + CHUNK_BEATS - 1) / CHUNK_BEATS;
end;

function all_done(): boolean;
begin
  return next_chunk = chunk_count() & forall s: slot_t do !slots[s].held endforall
       & completion = Done;
end;

function line_beats(): 0..LINE_STAGES;
var n: 0..LINE_STAGES;
begin
  n := 0;
  for i: line_t do
    if line[i] then n := n + 1; endif;
  endfor;
  return n;
end;

function entries_written(s: slot_t; o: operand_t): beats_t;
var n: beats_t;
begin
  n := 0;
  for b: beat_t do
    if staging[s][o][b].valid then n := n + 1; endif;
  endfor;
  return n;
end;

procedure clear_fill(var f: fill_t);
begin
  undefine f;
  f.valid := false;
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

procedure push_free(t: tag_t);
begin
  assert tag_in_use[t] "tag freed twice";
  tag_in_use[t] := false;
  free_list[(free_head + free_count) % TAGS] := t;
  free_count := free_count + 1;
end;

-- Staging write at the end of fill cycle 5, with the counter of the
-- operand taking the increment in the same cycle.
procedure write_staging(f: fill_t);
var s: slot_t;
begin
  s := f.slot;
  assert slots[s].held "staging write to a free slot";
  assert f.beat < slots[s].beats "staging write beyond the chunk";
  assert !staging[s][f.operand][f.beat].valid "staging entry written twice";
  staging[s][f.operand][f.beat].valid := true;
  staging[s][f.operand][f.beat].source := f.source;
  if f.operand = OperandA then
    if COUNTER_UPDATED_AT_WRITE then
      slots[s].a_count := slots[s].a_count + 1;
    else
      slots[s].a_count := f.count + 1;
    endif;
  else
    if COUNTER_UPDATED_AT_WRITE then
      slots[s].b_count := slots[s].b_count + 1;
    else
      slots[s].b_count := f.count + 1;
    endif;
  endif;
end;

procedure drain_read(s: slot_t; b: beat_t);
begin
  assert staging[s][OperandA][b].valid
       & staging[s][OperandA][b].source = slots[s].chunk "operand A read before written";
  if slots[s].b_source = LocalB then
    assert staging[s][OperandB][b].valid
         & staging[s][OperandB][b].source = slots[s].chunk "operand B read before written";
  else
    assert staging[s][OperandB][b].valid
         & staging[s][OperandB][b].source = slots[s].peer_index "peer operand read before written";
  endif;
end;


-- Start states

ruleset w: workload_t do
  startstate "workload"
  var remaining: 0..CHUNKS*CHUNK_BEATS;
  begin
    if w = 0 then
      -- peer reduce to the peer, three chunks over two numbers
      length := 5;
      b_source := PeerB;
      dest := ToPeer;
    else
      -- local reduce to local memory
      length := 3;
      b_source := LocalB;
      dest := ToLocal;
    endif;

    peer_count := 0;
    for i: chunk_t do peer_sizes[i] := 0; endfor;
    if b_source = PeerB then
      remaining := length;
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

    next_chunk := 0;
    alloc_ptr := 0;
    retire_ptr := 0;
    peer_in_next := 0;
    peer_out_alloc := 0;
    for s: slot_t do clear_slot(s); endfor;
    for n: number_t do
      undefine number_map[n];
      number_map[n].open := false;
    endfor;

    for t: tag_t do
      free_list[t] := t;
      tag_in_use[t] := false;
      undefine tag_table[t];
      undefine fabric_reads[t];
      fabric_reads[t].valid := false;
    endfor;
    free_head := 0;
    free_count := TAGS;

    for i: stage_t do
      clear_fill(rtn_fill[i]);
      clear_fill(prx_fill[i]);
    endfor;
    rtn_credit_reg := false;
    prx_credit_owed := 0;

    undefine release_queue;
    release_head := 0;
    release_count := 0;
    peer_out_release := 0;
    peer_out_written := 0;
    drain_busy := false;
    undefine drain_slot;
    undefine drain_beat;
    undefine replay;
    replay_count := 0;
    sent := 0;
    for i: line_t do line[i] := false; endfor;
    kill := false;
    stall := false;

    writes_sent := 0;
    writes_done := 0;
    completion := Open;
    undefine completion_sent;

    -- credits as granted after reset release
    req_credits := REQ_CREDITS;
    spare := REQ_CREDITS;
    fabric_rtn_credits := RTN_CREDITS;
    fabric_req_owed := 0;
    fabric_done_owed := 0;
    peer_credits := 0;
    peer_send_index := 0;
    for b: beat_t do peer_sent[b] := false; endfor;
  end;
end;


-- One core clock. The fabric picks a tag to return (TAGS for none), the
-- peer picks a beat of its current chunk (CHUNK_BEATS for none), and the
-- fabric may return one request credit and report one write.

ruleset rtn_pick: tag_pick_t; prx_pick: beat_pick_t; req_back: boolean; done_back: boolean do
  rule "clock"
    (rtn_pick = TAGS | (fabric_reads[rtn_pick].valid & fabric_rtn_credits > 0))
    & (prx_pick = CHUNK_BEATS
       | (peer_credits > 0 & peer_send_index < peer_count
          & prx_pick < peer_sizes[peer_send_index] & !peer_sent[prx_pick]))
    & (!req_back | fabric_req_owed > 0)
    & (!done_back | fabric_done_owed > 0)
    & !all_done()
  ==>
  var
    write_valid: boolean;
    write_issue: boolean;
    write_miss: boolean;
    replaying: boolean;
    send: boolean;
    send_new: boolean;
    send_slot: slot_t;
    send_beat: beat_t;
    write_want: boolean;
    read_credit: boolean;
    read_valid: boolean;
    credits_next: req_credit_t;
    write_done: boolean;
    done_slot: slot_t;
    retire_now: boolean;
    sent_before: write_count_t;
    done_before: write_count_t;
    missed: replay_entry_t;
    req_credits_was_zero: boolean;
    read_now: boolean;
    read_slot: slot_t;
    read_tag: tag_t;
    pulse_rtn: boolean;
    pulse_prx: boolean;
    release_slot: slot_count_t;
    alloc_now: boolean;
    s: slot_t;
    f: fill_t;
    rtn_write: fill_t;
    prx_write: fill_t;
    done: boolean;
  begin
    -- The write at the port takes a credit in hand or one arriving now.
    -- After a miss the line is cleared in the next cycle (kill), and the
    -- drain then waits for a credit in hand.
    write_valid := line[LINE_STAGES-1] & !kill;
    write_issue := write_valid & (req_credits > 0 | req_back);
    write_miss := write_valid & !(req_credits > 0 | req_back);
    replaying := sent < replay_count;
    send := !kill & (!stall | req_credits > 0) & (replaying | drain_busy | release_count > 0);
    send_new := send & !replaying;
    write_want := replaying | drain_busy | release_count > 0 | kill;
    sent_before := writes_sent;
    done_before := writes_done;
    req_credits_was_zero := req_credits = 0;

    -- A read needs a credit left over after the writes in the line, and
    -- one more while the drain wants to send. Writes take the port first.
    read_valid := false;
    if free_count > 0 then
      for i: slot_t do
        if !read_valid & reads_left(i)
           & !exists o: slot_t do o != i & reads_left(o) & slots[o].chunk < slots[i].chunk endexists then
          read_valid := true;
          read_slot := i;
        endif;
      endfor;
    endif;
    if write_want then
      read_credit := spare > 1 | (spare = 1 & req_back);
    else
      read_credit := spare > 0 | (spare = 0 & req_back);
    endif;
    read_now := read_valid & !write_valid & read_credit;
    if req_back then fabric_req_owed := fabric_req_owed - 1; endif;
    if read_valid & !write_valid then
      if read_now then
        assert req_credits + (req_back ? 1 : 0) - 1 >= line_beats() + (write_want ? 1 : 0)
               "read takes a credit that a write in the line needs";
      else
        assert req_credits + (req_back ? 1 : 0) - 1 < line_beats() + (write_want ? 1 : 0)
               "read held back with a credit to spare";
      endif;
    endif;
    pulse_rtn := rtn_credit_reg;
    pulse_prx := prx_credit_owed > 0;

    -- Fill cycles 3 to 5. The counter is sampled in cycle 4 only when the
    -- update is split over two cycles.
    rtn_write := rtn_fill[FILL_STAGES-1];
    prx_write := prx_fill[FILL_STAGES-1];
    for i: stage_t do
      if i > 0 & i < FILL_STAGES-1 then
        f := rtn_fill[FILL_STAGES-1-i];
        if f.valid & i = 1 & !COUNTER_UPDATED_AT_WRITE then
          if f.operand = OperandA then f.count := slots[f.slot].a_count;
          else f.count := slots[f.slot].b_count; endif;
        endif;
        rtn_fill[FILL_STAGES-i] := f;
        f := prx_fill[FILL_STAGES-1-i];
        if f.valid & i = 1 & !COUNTER_UPDATED_AT_WRITE then
          f.count := slots[f.slot].b_count;
        endif;
        prx_fill[FILL_STAGES-i] := f;
      endif;
    endfor;

    -- Tag table and number map lookups in cycle 1. A tag issued in this
    -- cycle writes its table entry at the same edge as this read.
    f := rtn_fill[0];
    if f.valid then
      assert !(read_now & free_list[free_head] = f.tag) "tag table read and written in one cycle";
      assert tag_table[f.tag].operand = f.operand & tag_table[f.tag].beat = f.beat
           "tag table entry does not match the read";
      f.slot := tag_table[f.tag].slot;
      assert slots[f.slot].held & slots[f.slot].chunk = f.source "return for another chunk";
      if TAG_FREED_AFTER_READ then
        push_free(f.tag);
      endif;
      undefine f.tag;
    endif;
    rtn_fill[1] := f;
    f := prx_fill[0];
    if f.valid then
      assert number_map[f.number].open "peer beat for an unmapped number";
      f.slot := number_map[f.number].slot;
      assert slots[f.slot].held & slots[f.slot].b_source = PeerB
           & slots[f.slot].peer_index = f.source "peer beat for another chunk";
    endif;
    prx_fill[1] := f;

    -- Staging writes at the end of cycle 5
    if rtn_write.valid & prx_write.valid then
      assert rtn_write.operand = OperandA "read return and peer beat on one B write port";
    endif;
    rtn_credit_reg := rtn_write.valid;
    if rtn_write.valid then
      write_staging(rtn_write);
    endif;
    if prx_write.valid then
      write_staging(prx_write);
      if slots[prx_write.slot].b_count = slots[prx_write.slot].beats then
        assert number_map[prx_write.number].open
             & number_map[prx_write.number].slot = prx_write.slot "number closed twice";
        undefine number_map[prx_write.number];
        number_map[prx_write.number].open := false;
      endif;
    endif;

    -- Fill cycle 0, port registers
    clear_fill(rtn_fill[0]);
    if rtn_pick < TAGS then
      assert tag_in_use[rtn_pick] "return for a free tag";
      fabric_rtn_credits := fabric_rtn_credits - 1;
      rtn_fill[0].valid := true;
      rtn_fill[0].tag := rtn_pick;
      rtn_fill[0].source := fabric_reads[rtn_pick].chunk;
      -- The operand and beat of the read are carried to check the lookup.
      rtn_fill[0].operand := fabric_reads[rtn_pick].operand;
      rtn_fill[0].beat := fabric_reads[rtn_pick].beat;
      undefine fabric_reads[rtn_pick];
      fabric_reads[rtn_pick].valid := false;
      if !TAG_FREED_AFTER_READ then
        push_free(rtn_pick);
      endif;
    endif;
    clear_fill(prx_fill[0]);
    if prx_pick < CHUNK_BEATS then
      peer_credits := peer_credits - 1;
      prx_fill[0].valid := true;
      prx_fill[0].number := peer_send_index % NUMBERS;
      prx_fill[0].operand := OperandB;
      prx_fill[0].beat := prx_pick;
      prx_fill[0].source := peer_send_index;
      peer_sent[prx_pick] := true;
      done := true;
      for b: beat_t do
        if b < peer_sizes[peer_send_index] & !peer_sent[b] then done := false; endif;
      endfor;
      if done then
        peer_send_index := peer_send_index + 1;
        for b: beat_t do peer_sent[b] := false; endfor;
      endif;
    endif;

    -- Read issue, with the tag popped from the list as it was at the
    -- start of the cycle
    if read_now then
      read_tag := free_list[free_head];
      undefine free_list[free_head];
      free_head := (free_head + 1) % TAGS;
      free_count := free_count - 1;
      assert !tag_in_use[read_tag] "tag issued twice";
      tag_in_use[read_tag] := true;
      s := read_slot;
      if slots[s].a_issued < slots[s].beats then
        tag_table[read_tag].operand := OperandA;
        tag_table[read_tag].beat := slots[s].a_issued;
        slots[s].a_issued := slots[s].a_issued + 1;
      else
        tag_table[read_tag].operand := OperandB;
        tag_table[read_tag].beat := slots[s].b_issued;
        slots[s].b_issued := slots[s].b_issued + 1;
      endif;
      tag_table[read_tag].slot := s;
      assert !fabric_reads[read_tag].valid "tag reissued while its read is in the fabric";
      fabric_reads[read_tag].valid := true;
      fabric_reads[read_tag].chunk := slots[s].chunk;
      fabric_reads[read_tag].operand := tag_table[read_tag].operand;
      fabric_reads[read_tag].beat := tag_table[read_tag].beat;
      fabric_req_owed := fabric_req_owed + 1;
    endif;

    -- Drain send: a beat to replay, or the next beat of the current
    -- chunk, or the first beat of the next released chunk. Staging is read
    -- again on every send.
    if send then
      if replaying then
        send_slot := replay[sent].slot;
        send_beat := replay[sent].beat;
      else
        if !drain_busy then
          drain_slot := release_queue[release_head];
          undefine release_queue[release_head];
          release_head := next_slot(release_head);
          release_count := release_count - 1;
          drain_busy := true;
          drain_beat := 0;
        endif;
        send_slot := drain_slot;
        send_beat := drain_beat;
        assert replay_count < REPLAY "replay buffer full";
        replay[replay_count].slot := send_slot;
        replay[replay_count].beat := send_beat;
        replay_count := replay_count + 1;
        drain_beat := drain_beat + 1;
        if drain_beat = slots[send_slot].beats then
          drain_busy := false;
          undefine drain_slot;
          undefine drain_beat;
        endif;
      endif;
      drain_read(send_slot, send_beat);
      sent := sent + 1;
    endif;

    -- Write at the port
    write_done := false;
    done_slot := 0;
    if write_issue then
      s := replay[0].slot;
      assert replay[0].beat = slots[s].written "write out of beat order";
      if dest = ToPeer then
        assert slots[s].out_index = peer_out_written "peer write out of sequence order";
      endif;
      slots[s].written := slots[s].written + 1;
      if slots[s].written = slots[s].beats then
        if dest = ToPeer then peer_out_written := peer_out_written + 1; endif;
        write_done := true;
        done_slot := s;
      endif;
      for i: replay_t do
        if i + 1 < replay_count then replay[i] := replay[i + 1]; endif;
      endfor;
      undefine replay[replay_count - 1];
      replay_count := replay_count - 1;
      sent := sent - 1;
      writes_sent := writes_sent + 1;
      fabric_req_owed := fabric_req_owed + 1;
      fabric_done_owed := fabric_done_owed + 1;
    endif;

    -- A miss drops the line at the next edge and the drain sends again from
    -- the oldest write. With the rule off the missed write alone goes back
    -- behind the writes in the line.
    if write_miss & !WRITES_BEHIND_MISS_DROPPED then
      missed := replay[0];
      for i: replay_t do
        if i + 1 < sent then replay[i] := replay[i + 1]; endif;
      endfor;
      replay[sent - 1] := missed;
      sent := sent - 1;
    endif;
    if kill then
      sent := 0;
    endif;

    -- Request credits, and the count left after the writes in the line,
    -- which a drop starts again from the credits
    credits_next := req_credits + (req_back ? 1 : 0) - (write_issue ? 1 : 0) - (read_now ? 1 : 0);
    if kill & SPARE_RESET_AT_DROP then
      spare := credits_next;
    else
      spare := spare + (req_back ? 1 : 0) + (write_miss ? 1 : 0) - (send ? 1 : 0) - (read_now ? 1 : 0);
    endif;
    req_credits := credits_next;

    -- Line to the port, cleared by a kill
    for i: line_t do
      if i < LINE_STAGES - 1 then
        line[LINE_STAGES - 1 - i] := !kill & line[LINE_STAGES - 2 - i];
      endif;
    endfor;
    line[0] := send;
    stall := kill | (write_miss & !WRITES_BEHIND_MISS_DROPPED) | (stall & req_credits_was_zero);
    kill := write_miss & WRITES_BEHIND_MISS_DROPPED;

    -- Write reports, in order, one a cycle
    if done_back then
      fabric_done_owed := fabric_done_owed - 1;
      writes_done := writes_done + 1;
    endif;

    -- Credits to the fabric and the peer
    if pulse_rtn then fabric_rtn_credits := fabric_rtn_credits + 1; endif;
    if pulse_prx then
      prx_credit_owed := prx_credit_owed - 1;
      peer_credits := peer_credits + 1;
    endif;

    -- Release selection, the oldest eligible chunk first
    release_slot := SLOTS;
    for i: slot_t do
      s := (retire_ptr + i) % SLOTS;
      if release_slot = SLOTS & chunk_complete(s) & !slots[s].released
         & (dest = ToLocal | slots[s].out_index = peer_out_release) then
        release_slot := s;
      endif;
    endfor;
    if release_slot < SLOTS then
      slots[release_slot].released := true;
      release_queue[(release_head + release_count) % SLOTS] := release_slot;
      release_count := release_count + 1;
      if dest = ToPeer then peer_out_release := peer_out_release + 1; endif;
    endif;

    -- Retire the oldest slot once drained, from the flag set by its last
    -- write. The completion of the descriptor at its last slot waits for
    -- the reports of the writes sent up to then, or passes at once when
    -- every write sent has been reported.
    retire_now := slots[retire_ptr].held
                  & (slots[retire_ptr].drained
                     | (!SLOT_RETIRED_AFTER_LAST_WRITE & write_done & done_slot = retire_ptr));
    if retire_now then
      if slots[retire_ptr].chunk = chunk_count() - 1 then
        if sent_before = done_before then
          completion := Done;
        else
          completion := Waiting;
          completion_sent := sent_before;
        endif;
      endif;
      clear_slot(retire_ptr);
      retire_ptr := next_slot(retire_ptr);
    elsif completion = Waiting & done_before >= completion_sent then
      completion := Done;
      undefine completion_sent;
    endif;
    if write_done & slots[done_slot].held then
      slots[done_slot].drained := true;
    endif;

    -- Allocate the next chunk in ring order
    alloc_now := next_chunk < chunk_count() & !slots[alloc_ptr].held;
    if alloc_now & b_source = PeerB then
      alloc_now := !number_map[peer_in_next % NUMBERS].open;
      assert alloc_now "peer number still open at allocation";
    endif;
    if alloc_now then
      s := alloc_ptr;
      slots[s].held := true;
      slots[s].chunk := next_chunk;
      slots[s].beats := chunk_beats();
      slots[s].b_source := b_source;
      slots[s].dest := dest;
      slots[s].a_issued := 0;
      slots[s].b_issued := 0;
      slots[s].a_count := 0;
      slots[s].b_count := 0;
      slots[s].released := false;
      slots[s].written := 0;
      slots[s].drained := false;
      if b_source = PeerB then
        number_map[peer_in_next % NUMBERS].open := true;
        number_map[peer_in_next % NUMBERS].slot := s;
        slots[s].peer_index := peer_in_next;
        prx_credit_owed := prx_credit_owed + slots[s].beats;
        peer_in_next := peer_in_next + 1;
      endif;
      if dest = ToPeer then
        slots[s].out_index := peer_out_alloc;
        peer_out_alloc := peer_out_alloc + 1;
      endif;
      next_chunk := next_chunk + 1;
      alloc_ptr := next_slot(alloc_ptr);
    endif;
  end;
end;

rule "idle"
  all_done()
==>
begin
end;


-- Properties

invariant "counters match staging"
  forall s: slot_t do
    slots[s].held -> (slots[s].a_count = entries_written(s, OperandA)
                      & slots[s].b_count = entries_written(s, OperandB))
  endforall;

invariant "tag owned by free list or one read"
  forall t: tag_t do
    tag_in_use[t]
      != (exists i: tag_t do i < free_count & free_list[(free_head + i) % TAGS] = t endexists)
  endforall;

invariant "request credits conserved"
  req_credits + fabric_req_owed = REQ_CREDITS;

invariant "reports match writes"
  writes_sent = writes_done + fabric_done_owed;

invariant "completed only with every write reported"
  completion = Done -> writes_done = length;

function returns_in_fill(): 0..FILL_STAGES;
var n: 0..FILL_STAGES;
begin
  n := 0;
  for i: stage_t do
    if rtn_fill[i].valid then n := n + 1; endif;
  endfor;
  return n;
end;

invariant "return credits conserved"
  fabric_rtn_credits + returns_in_fill() + (rtn_credit_reg ? 1 : 0) = RTN_CREDITS;

liveness "work completes"
  all_done();
