-- Two engines exchanging data through their staging slots and the link

const
  ENGINES: 2;
  SLOTS: 2;
  CHUNKS: 3;
  CHUNK_BEATS: 2;
  EXCHANGE_BEATS: 5;
  REQ_CREDITS: 2;
  READS: 2;

  -- Usage rules of the exchange. The Makefile also checks copies of the
  -- model with these rules switched off, which must fail.
  RECEIVE_QUEUED_FIRST: true;
  PARTS_WITHIN_SLOTS: true;

type
  engine_t: 0..ENGINES-1;
  slot_t: 0..SLOTS-1;
  slot_count_t: 0..SLOTS;
  chunk_t: 0..CHUNKS-1;
  chunk_count_t: 0..CHUNKS;
  beat_t: 0..CHUNK_BEATS-1;
  beats_t: 0..CHUNK_BEATS;
  desc_t: 0..2*CHUNKS-1;
  desc_count_t: 0..2*CHUNKS;
  read_t: 0..READS-1;
  req_credit_t: 0..REQ_CREDITS;
  push_t: 0..REQ_CREDITS-1;
  link_credit_t: 0..SLOTS*CHUNK_BEATS;

  kind_t: enum { Send, Receive };
  operand_t: enum { OperandA, OperandB };

  -- A send copies local data to the peer. A receive adds operand B from
  -- the peer to a local operand A and writes the sum to local memory.
  descriptor_t: record
    kind: kind_t;
    first: chunk_t;
    chunks: chunk_count_t;
  end;

  -- Data is the number of the stream chunk that it belongs to.
  entry_t: record
    valid: boolean;
    source: chunk_t;
  end;

  slot_state_t: record
    held: boolean;
    kind: kind_t;
    index: chunk_t;
    a_issued: beats_t;
    a_count: beats_t;
    b_count: beats_t;
    drained: boolean;
  end;

  fabric_read_t: record
    valid: boolean;
    slot: slot_t;
    kind: kind_t;
    index: chunk_t;
    beat: beat_t;
  end;

  beat_message_t: record
    valid: boolean;
    index: chunk_t;
    beat: beat_t;
    data: chunk_t;
  end;

  engine_state_t: record
    next_desc: desc_count_t;
    desc_chunk: chunk_count_t;
    alloc_ptr: slot_t;
    retire_ptr: slot_t;
    slots: array [slot_t] of slot_state_t;
    staging: array [slot_t] of array [operand_t] of array [beat_t] of entry_t;

    drain_busy: boolean;
    drain_slot: slot_t;
    drain_written: beats_t;
    pushes_written: chunk_count_t;
    received: chunk_count_t;

    req_credits: req_credit_t;
    fabric_req_owed: req_credit_t;
    fabric_reads: array [read_t] of fabric_read_t;
    fabric_pushes: array [push_t] of beat_message_t;
    push_count: req_credit_t;
  end;

var
  descs: array [desc_t] of descriptor_t;
  desc_count: desc_count_t;
  engines: array [engine_t] of engine_state_t;

  -- The link from each engine to the other, with the credits that the
  -- other engine has granted and a buffer of one beat.
  link_credits: array [engine_t] of link_credit_t;
  link_granted: array [engine_t] of link_credit_t;
  link_buffer: array [engine_t] of beat_message_t;


-- Common functions

function peer(e: engine_t): engine_t;
begin
  return ENGINES-1-e;
end;

function next_slot(s: slot_t): slot_t;
begin
  if s = SLOTS-1 then return 0; else return s+1; endif;
end;

function chunk_beats(index: chunk_t): beats_t;
begin
  if EXCHANGE_BEATS - index*CHUNK_BEATS > CHUNK_BEATS then
    return CHUNK_BEATS;
  else
    return EXCHANGE_BEATS - index*CHUNK_BEATS;
  endif;
end;

function slot_age(e: engine_t; s: slot_t): slot_count_t;
begin
  return (s + SLOTS - engines[e].retire_ptr) % SLOTS;
end;

function reads_left(e: engine_t; s: slot_t): boolean;
begin
  return engines[e].slots[s].held
       & engines[e].slots[s].a_issued < chunk_beats(engines[e].slots[s].index);
end;

function chunk_complete(e: engine_t; s: slot_t): boolean;
var beats: beats_t;
begin
  if !engines[e].slots[s].held then return false; endif;
  beats := chunk_beats(engines[e].slots[s].index);
  return engines[e].slots[s].a_count = beats
       & (engines[e].slots[s].kind = Send | engines[e].slots[s].b_count = beats);
end;

-- Writes still to leave the drain
function writes_pending(e: engine_t): beats_t;
begin
  if engines[e].drain_busy then
    return chunk_beats(engines[e].slots[engines[e].drain_slot].index) - engines[e].drain_written;
  else
    return 0;
  endif;
end;

function receive_slot_exists(e: engine_t; index: chunk_t): boolean;
begin
  return exists s: slot_t do
    engines[e].slots[s].held & engines[e].slots[s].kind = Receive
    & engines[e].slots[s].index = index
  endexists;
end;

function engine_done(e: engine_t): boolean;
begin
  return engines[e].next_desc = desc_count
       & forall s: slot_t do !engines[e].slots[s].held endforall;
end;

function all_done(): boolean;
begin
  return forall e: engine_t do engine_done(e) endforall;
end;


-- Workload

procedure add_desc(kind: kind_t; first: chunk_t; chunks: chunk_count_t);
begin
  descs[desc_count].kind := kind;
  descs[desc_count].first := first;
  descs[desc_count].chunks := chunks;
  desc_count := desc_count + 1;
end;

-- Both engines queue the same descriptors. Chunk j of a send is chunk j
-- of the peer's receive.
procedure load_workload();
var
  part: chunk_count_t;
  first: chunk_count_t;
  chunks: chunk_count_t;
begin
  if PARTS_WITHIN_SLOTS then
    part := SLOTS / 2;
  else
    part := CHUNKS;
  endif;

  desc_count := 0;
  undefine descs;
  first := 0;
  while first < CHUNKS do
    if CHUNKS - first > part then
      chunks := part;
    else
      chunks := CHUNKS - first;
    endif;
    if RECEIVE_QUEUED_FIRST then
      add_desc(Receive, first, chunks);
      add_desc(Send, first, chunks);
    else
      add_desc(Send, first, chunks);
      add_desc(Receive, first, chunks);
    endif;
    first := first + chunks;
  endwhile;
end;

procedure clear_slot(e: engine_t; s: slot_t);
begin
  undefine engines[e].slots[s];
  engines[e].slots[s].held := false;
  for o: operand_t do
    for b: beat_t do
      undefine engines[e].staging[s][o][b];
      engines[e].staging[s][o][b].valid := false;
    endfor;
  endfor;
end;

procedure write_staging(e: engine_t; s: slot_t; o: operand_t; b: beat_t; source: chunk_t);
begin
  assert engines[e].slots[s].held "staging write to a free slot";
  assert b < chunk_beats(engines[e].slots[s].index) "staging write beyond the chunk";
  assert !engines[e].staging[s][o][b].valid "staging entry written twice";
  engines[e].staging[s][o][b].valid := true;
  engines[e].staging[s][o][b].source := source;
  if o = OperandA then
    engines[e].slots[s].a_count := engines[e].slots[s].a_count + 1;
  else
    engines[e].slots[s].b_count := engines[e].slots[s].b_count + 1;
  endif;
end;

startstate "exchange"
begin
  load_workload();
  for e: engine_t do
    engines[e].next_desc := 0;
    engines[e].desc_chunk := 0;
    engines[e].alloc_ptr := 0;
    engines[e].retire_ptr := 0;
    for s: slot_t do clear_slot(e, s); endfor;

    engines[e].drain_busy := false;
    undefine engines[e].drain_slot;
    undefine engines[e].drain_written;
    engines[e].pushes_written := 0;
    engines[e].received := 0;

    engines[e].req_credits := REQ_CREDITS;
    engines[e].fabric_req_owed := 0;
    for r: read_t do
      undefine engines[e].fabric_reads[r];
      engines[e].fabric_reads[r].valid := false;
    endfor;
    for p: push_t do
      undefine engines[e].fabric_pushes[p];
      engines[e].fabric_pushes[p].valid := false;
    endfor;
    engines[e].push_count := 0;

    link_credits[e] := 0;
    link_granted[e] := 0;
    undefine link_buffer[e];
    link_buffer[e].valid := false;
  endfor;
end;


ruleset e: engine_t do

  -- Sequencer

  -- A receiving chunk grants the peer's link one credit per beat when it
  -- gets its slot, and not before.
  rule "allocate chunk"
    engines[e].next_desc < desc_count
    & !engines[e].slots[engines[e].alloc_ptr].held
  ==>
  var
    d: desc_t;
    s: slot_t;
    index: chunk_t;
  begin
    d := engines[e].next_desc;
    s := engines[e].alloc_ptr;
    index := descs[d].first + engines[e].desc_chunk;

    engines[e].slots[s].held := true;
    engines[e].slots[s].kind := descs[d].kind;
    engines[e].slots[s].index := index;
    engines[e].slots[s].a_issued := 0;
    engines[e].slots[s].a_count := 0;
    engines[e].slots[s].b_count := 0;
    engines[e].slots[s].drained := false;

    if descs[d].kind = Receive then
      link_credits[peer(e)] := link_credits[peer(e)] + chunk_beats(index);
      link_granted[peer(e)] := link_granted[peer(e)] + chunk_beats(index);
    endif;

    engines[e].alloc_ptr := next_slot(s);
    engines[e].desc_chunk := engines[e].desc_chunk + 1;
    if engines[e].desc_chunk = descs[d].chunks then
      engines[e].desc_chunk := 0;
      engines[e].next_desc := engines[e].next_desc + 1;
    endif;
  end;

  -- Reads go in chunk order. A read needs a credit left over beyond the
  -- writes still in the drain, plus one while the drain has a beat.
  ruleset s: slot_t; r: read_t do
    rule "issue read"
      reads_left(e, s)
      & !engines[e].fabric_reads[r].valid
      & engines[e].req_credits > writes_pending(e) + (engines[e].drain_busy ? 1 : 0)
      & !exists o: slot_t do
           o != s & reads_left(e, o) & slot_age(e, o) < slot_age(e, s)
         endexists
    ==>
    begin
      engines[e].fabric_reads[r].valid := true;
      engines[e].fabric_reads[r].slot := s;
      engines[e].fabric_reads[r].kind := engines[e].slots[s].kind;
      engines[e].fabric_reads[r].index := engines[e].slots[s].index;
      engines[e].fabric_reads[r].beat := engines[e].slots[s].a_issued;
      engines[e].slots[s].a_issued := engines[e].slots[s].a_issued + 1;
      engines[e].req_credits := engines[e].req_credits - 1;
      engines[e].fabric_req_owed := engines[e].fabric_req_owed + 1;
    end;
  end;


  -- Fabric

  ruleset r: read_t do
    rule "fabric returns read"
      engines[e].fabric_reads[r].valid
    ==>
    var s: slot_t;
    begin
      s := engines[e].fabric_reads[r].slot;
      assert engines[e].slots[s].held
           & engines[e].slots[s].kind = engines[e].fabric_reads[r].kind
           & engines[e].slots[s].index = engines[e].fabric_reads[r].index
           "return for another chunk";
      write_staging(e, s, OperandA, engines[e].fabric_reads[r].beat,
                    engines[e].fabric_reads[r].index);
      undefine engines[e].fabric_reads[r];
      engines[e].fabric_reads[r].valid := false;
    end;
  end;

  rule "fabric returns request credit"
    engines[e].fabric_req_owed > 0
  ==>
  begin
    engines[e].fabric_req_owed := engines[e].fabric_req_owed - 1;
    engines[e].req_credits := engines[e].req_credits + 1;
  end;

  -- A push stays in the fabric, holding its request credit, until the
  -- link has a credit from the peer for it.
  rule "fabric hands push to link"
    engines[e].push_count > 0 & link_credits[e] > 0 & !link_buffer[e].valid
  ==>
  begin
    link_credits[e] := link_credits[e] - 1;
    link_buffer[e] := engines[e].fabric_pushes[0];
    for p: push_t do
      if p < REQ_CREDITS-1 then
        engines[e].fabric_pushes[p] := engines[e].fabric_pushes[p+1];
      endif;
    endfor;
    undefine engines[e].fabric_pushes[REQ_CREDITS-1];
    engines[e].fabric_pushes[REQ_CREDITS-1].valid := false;
    engines[e].push_count := engines[e].push_count - 1;
    engines[e].fabric_req_owed := engines[e].fabric_req_owed + 1;
  end;


  -- Peer receive port of the other engine

  rule "peer port takes beat"
    link_buffer[e].valid
  ==>
  var
    receiver: engine_t;
    s: slot_t;
  begin
    receiver := peer(e);
    assert link_granted[e] > 0 "peer beat without a credit";
    link_granted[e] := link_granted[e] - 1;
    assert receive_slot_exists(receiver, link_buffer[e].index) "peer beat for a chunk without a slot";
    for o: slot_t do
      if engines[receiver].slots[o].held & engines[receiver].slots[o].kind = Receive
         & engines[receiver].slots[o].index = link_buffer[e].index then
        s := o;
      endif;
    endfor;
    write_staging(receiver, s, OperandB, link_buffer[e].beat, link_buffer[e].data);
    undefine link_buffer[e];
    link_buffer[e].valid := false;
  end;


  -- Release and drain

  -- Pushes leave in stream order, local results in completion order.
  ruleset s: slot_t do
    rule "drain takes chunk"
      !engines[e].drain_busy & chunk_complete(e, s) & !engines[e].slots[s].drained
      & (engines[e].slots[s].kind = Receive
         | engines[e].slots[s].index = engines[e].pushes_written)
    ==>
    var beats: beats_t;
    begin
      beats := chunk_beats(engines[e].slots[s].index);
      for b: beat_t do
        if b < beats then
          assert engines[e].staging[s][OperandA][b].valid
               & engines[e].staging[s][OperandA][b].source = engines[e].slots[s].index
               "operand A read before written";
          if engines[e].slots[s].kind = Receive then
            assert engines[e].staging[s][OperandB][b].valid
                 & engines[e].staging[s][OperandB][b].source = engines[e].slots[s].index
                 "peer operand read before written";
          endif;
        endif;
      endfor;
      engines[e].drain_busy := true;
      engines[e].drain_slot := s;
      engines[e].drain_written := 0;
    end;
  end;

  rule "drain write"
    engines[e].drain_busy & engines[e].req_credits > 0
  ==>
  var
    s: slot_t;
    b: beat_t;
    count: req_credit_t;
  begin
    s := engines[e].drain_slot;
    b := engines[e].drain_written;
    engines[e].req_credits := engines[e].req_credits - 1;

    if engines[e].slots[s].kind = Send then
      count := engines[e].push_count;
      assert count < REQ_CREDITS "fabric holds more pushes than credits";
      engines[e].fabric_pushes[count].valid := true;
      engines[e].fabric_pushes[count].index := engines[e].slots[s].index;
      engines[e].fabric_pushes[count].beat := b;
      engines[e].fabric_pushes[count].data := engines[e].staging[s][OperandA][b].source;
      engines[e].push_count := count + 1;
    else
      engines[e].fabric_req_owed := engines[e].fabric_req_owed + 1;
    endif;

    engines[e].drain_written := b + 1;
    if engines[e].drain_written = chunk_beats(engines[e].slots[s].index) then
      if engines[e].slots[s].kind = Send then
        engines[e].pushes_written := engines[e].pushes_written + 1;
      else
        engines[e].received := engines[e].received + 1;
      endif;
      engines[e].slots[s].drained := true;
      engines[e].drain_busy := false;
      undefine engines[e].drain_slot;
      undefine engines[e].drain_written;
    endif;
  end;

  -- A slot drained early stays held until every older slot is freed.
  rule "retire slot"
    engines[e].slots[engines[e].retire_ptr].held
    & engines[e].slots[engines[e].retire_ptr].drained
  ==>
  begin
    clear_slot(e, engines[e].retire_ptr);
    engines[e].retire_ptr := next_slot(engines[e].retire_ptr);
  end;

end;

rule "idle"
  all_done()
==>
begin
end;


-- Properties

invariant "request credits conserved"
  forall e: engine_t do
    engines[e].req_credits + engines[e].fabric_req_owed + engines[e].push_count = REQ_CREDITS
  endforall;

invariant "link credits match the grants"
  forall e: engine_t do
    link_granted[e] = link_credits[e] + (link_buffer[e].valid ? 1 : 0)
  endforall;

invariant "every chunk exchanged once"
  all_done() -> forall e: engine_t do
    engines[e].pushes_written = CHUNKS & engines[e].received = CHUNKS
  endforall;

liveness "every descriptor completes"
  all_done();
