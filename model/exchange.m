-- Two engines exchanging data through their slot rings, push credits and the link

const
  ENGINES: 2;
  RING_SLOTS: 1;
  SLOTS: 2;
  CHUNK_BEATS: 2;
  NUMBERS: 2;
  QUEUE: 5;
  CHUNK_IDS: 4;
  REQ_CREDITS: 2;
  READS: 2;
  LINK_BEATS: 4;

  -- Parts of the fix. The Makefile also checks copies of the model with
  -- each of them switched off, which must fail.
  PUSH_CREDITS: true;
  SEPARATE_RINGS: true;
  SECOND_DESCRIPTOR: true;

type
  engine_t: 0..ENGINES-1;
  slot_t: 0..SLOTS-1;
  ring_t: 0..1;
  chunk_id_t: 0..CHUNK_IDS-1;
  chunk_count_t: 0..CHUNK_IDS;
  beat_t: 0..CHUNK_BEATS-1;
  beats_t: 0..CHUNK_BEATS;
  number_t: 0..NUMBERS-1;
  desc_t: 0..QUEUE-1;
  desc_count_t: 0..QUEUE;
  read_t: 0..READS-1;
  req_credit_t: 0..REQ_CREDITS;
  push_t: 0..REQ_CREDITS-1;
  link_beats_t: 0..LINK_BEATS;
  link_index_t: 0..LINK_BEATS-1;
  job_count_t: 0..SLOTS;
  job_index_t: 0..SLOTS-1;

  -- A send copies local data to the peer. A receive adds operand B from
  -- the peer to a local operand A and writes the sum to local memory.
  kind_t: enum { Send, Receive, Restart };
  operand_t: enum { OperandA, OperandB };
  scenario_t: enum { PeerRestart, CoreReset };

  descriptor_t: record
    kind: kind_t;
    first: chunk_id_t;
    chunks: chunk_count_t;
  end;

  -- Data is the engine and chunk that it was read from.
  data_t: record
    engine: engine_t;
    chunk: chunk_id_t;
  end;

  entry_t: record
    valid: boolean;
    data: data_t;
  end;

  register_t: record
    valid: boolean;
    desc: desc_t;
    allocated: chunk_count_t;
  end;

  slot_state_t: record
    held: boolean;
    kind: kind_t;
    desc: desc_t;
    chunk: chunk_id_t;
    number: number_t;
    a_issued: beats_t;
    a_count: beats_t;
    b_count: beats_t;
    drained: boolean;
  end;

  fabric_read_t: record
    valid: boolean;
    slot: slot_t;
    chunk: chunk_id_t;
    beat: beat_t;
  end;

  push_message_t: record
    valid: boolean;
    desc: desc_t;
    number: number_t;
    beat: beat_t;
    data: data_t;
  end;

  engine_state_t: record
    queue: array [desc_t] of descriptor_t;
    queue_length: desc_count_t;
    popped: desc_count_t;
    completed: desc_count_t;
    restarted: array [desc_t] of boolean;
    retired: array [desc_t] of chunk_count_t;
    pushes_open: array [desc_t] of link_beats_t;

    registers: array [ring_t] of register_t;
    alloc_pointer: array [ring_t] of slot_t;
    retire_pointer: array [ring_t] of slot_t;
    slots: array [slot_t] of slot_state_t;
    staging: array [slot_t] of array [operand_t] of array [beat_t] of entry_t;
    jobs: array [job_index_t] of slot_t;
    job_count: job_count_t;
    in_number: number_t;
    out_number: number_t;
    out_released: number_t;

    drain_busy: boolean;
    drain_slot: slot_t;
    drain_written: beats_t;

    push_credits: link_beats_t;
    req_credits: req_credit_t;
    fabric_req_owed: req_credit_t;
    fabric_reads: array [read_t] of fabric_read_t;
    fabric_pushes: array [push_t] of push_message_t;
    push_count: req_credit_t;
  end;

var
  scenario: scenario_t;
  reset_done: boolean;
  engines: array [engine_t] of engine_state_t;

  -- The link from each engine to the other. Its credits are used only
  -- without push credits, when the link rather than the sender holds the
  -- peer's grants.
  link: array [engine_t] of array [link_index_t] of push_message_t;
  link_count: array [engine_t] of link_beats_t;
  link_credits: array [engine_t] of link_beats_t;
  link_granted: array [engine_t] of link_beats_t;


-- Common functions

function peer(e: engine_t): engine_t;
begin
  return ENGINES-1-e;
end;

-- Chunks 0 to 2 are the first exchange (5 beats), chunk 3 the second.
function chunk_beats(c: chunk_id_t): beats_t;
begin
  if c = 2 | c = 3 then return 1; else return 2; endif;
end;

function class_of(k: kind_t): ring_t;
begin
  if k = Receive then return 1; else return 0; endif;
end;

-- Without separate rings every chunk takes ring 0, which then holds all slots.
function ring_of(k: kind_t): ring_t;
begin
  if SEPARATE_RINGS then return class_of(k); else return 0; endif;
end;

function ring_first(r: ring_t): slot_t;
begin
  if SEPARATE_RINGS then return r*RING_SLOTS; else return 0; endif;
end;

function ring_last(r: ring_t): slot_t;
begin
  if SEPARATE_RINGS then return r*RING_SLOTS + RING_SLOTS-1; else return SLOTS-1; endif;
end;

function next_in_ring(r: ring_t; s: slot_t): slot_t;
begin
  if s = ring_last(r) then return ring_first(r); else return s+1; endif;
end;

function next_number(n: number_t): number_t;
begin
  if n = NUMBERS-1 then return 0; else return n+1; endif;
end;

function slot_complete(e: engine_t; s: slot_t): boolean;
var beats: beats_t;
begin
  if !engines[e].slots[s].held then return false; endif;
  beats := chunk_beats(engines[e].slots[s].chunk);
  return engines[e].slots[s].a_count = beats
       & (engines[e].slots[s].kind = Send | engines[e].slots[s].b_count = beats);
end;

function writes_pending(e: engine_t): beats_t;
begin
  if engines[e].drain_busy then
    return chunk_beats(engines[e].slots[engines[e].drain_slot].chunk) - engines[e].drain_written;
  else
    return 0;
  endif;
end;

function any_slot_held(e: engine_t): boolean;
begin
  return exists s: slot_t do engines[e].slots[s].held endexists;
end;

function pushes_outstanding(e: engine_t): boolean;
begin
  return exists d: desc_t do engines[e].pushes_open[d] > 0 endexists;
end;

-- A register holds a descriptor older than the one in register c
function older_active(e: engine_t; c: ring_t): boolean;
begin
  return engines[e].registers[1-c].valid
       & engines[e].registers[1-c].desc < engines[e].registers[c].desc;
end;

function desc_done(e: engine_t; d: desc_t): boolean;
begin
  if engines[e].queue[d].kind = Restart then
    return engines[e].restarted[d];
  else
    return engines[e].retired[d] = engines[e].queue[d].chunks & engines[e].pushes_open[d] = 0;
  endif;
end;

function engine_done(e: engine_t): boolean;
begin
  return engines[e].completed = engines[e].queue_length;
end;

function all_done(): boolean;
begin
  return (scenario = PeerRestart | reset_done)
       & forall e: engine_t do engine_done(e) endforall;
end;


-- Workload

procedure add_desc(e: engine_t; kind: kind_t; first: chunk_id_t; chunks: chunk_count_t);
var d: desc_t;
begin
  d := engines[e].queue_length;
  engines[e].queue[d].kind := kind;
  engines[e].queue[d].first := first;
  engines[e].queue[d].chunks := chunks;
  engines[e].restarted[d] := false;
  engines[e].retired[d] := 0;
  engines[e].pushes_open[d] := 0;
  engines[e].queue_length := d + 1;
end;

-- Each engine sends first. Chunk j of a send is chunk j of the peer's receive.
procedure add_exchange(e: engine_t; first: chunk_id_t; chunks: chunk_count_t);
begin
  add_desc(e, Send, first, chunks);
  add_desc(e, Receive, first, chunks);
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

procedure clear_link(e: engine_t);
begin
  for i: link_index_t do
    undefine link[e][i];
    link[e][i].valid := false;
  endfor;
  link_count[e] := 0;
  link_credits[e] := 0;
  link_granted[e] := 0;
end;

-- Core reset state, with an empty queue
procedure reset_engine(e: engine_t);
begin
  undefine engines[e].queue;
  engines[e].queue_length := 0;
  engines[e].popped := 0;
  engines[e].completed := 0;
  undefine engines[e].restarted;
  undefine engines[e].retired;
  undefine engines[e].pushes_open;

  for c: ring_t do
    undefine engines[e].registers[c];
    engines[e].registers[c].valid := false;
    engines[e].alloc_pointer[c] := ring_first(c);
    engines[e].retire_pointer[c] := ring_first(c);
  endfor;
  for s: slot_t do clear_slot(e, s); endfor;
  undefine engines[e].jobs;
  engines[e].job_count := 0;
  engines[e].in_number := 0;
  engines[e].out_number := 0;
  engines[e].out_released := 0;

  engines[e].drain_busy := false;
  undefine engines[e].drain_slot;
  undefine engines[e].drain_written;

  engines[e].push_credits := 0;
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
end;

procedure write_staging(e: engine_t; s: slot_t; o: operand_t; b: beat_t; data: data_t);
begin
  assert engines[e].slots[s].held "staging write to a free slot";
  assert b < chunk_beats(engines[e].slots[s].chunk) "staging write beyond the chunk";
  assert !engines[e].staging[s][o][b].valid "staging entry written twice";
  engines[e].staging[s][o][b].valid := true;
  engines[e].staging[s][o][b].data := data;
  if o = OperandA then
    engines[e].slots[s].a_count := engines[e].slots[s].a_count + 1;
  else
    engines[e].slots[s].b_count := engines[e].slots[s].b_count + 1;
  endif;
end;

-- Credits granted by engine e to the peer's pushes
procedure grant(e: engine_t; beats: beats_t);
begin
  if PUSH_CREDITS then
    engines[peer(e)].push_credits := engines[peer(e)].push_credits + beats;
  else
    link_credits[peer(e)] := link_credits[peer(e)] + beats;
  endif;
  link_granted[peer(e)] := link_granted[peer(e)] + beats;
end;


-- Two exchanges, with a peer restart on both engines or a core reset of X
-- between them. Software queues the second exchange, and the peer restart
-- on Y, only after X has come out of its reset.
ruleset sc: scenario_t do
  startstate "two exchanges"
  begin
    scenario := sc;
    reset_done := false;
    for e: engine_t do
      reset_engine(e);
      clear_link(e);
      add_exchange(e, 0, 3);
      if sc = PeerRestart then
        add_desc(e, Restart, 0, 0);
        add_exchange(e, 3, 1);
      endif;
    endfor;
  end;
end;


ruleset e: engine_t do

  -- Sequencer

  -- The head of the queue goes to the register of its ring class, and
  -- waits there while the register is busy.
  rule "pop descriptor"
    engines[e].popped < engines[e].queue_length
    & !engines[e].registers[class_of(engines[e].queue[engines[e].popped].kind)].valid
    & (SECOND_DESCRIPTOR | forall c: ring_t do !engines[e].registers[c].valid endforall)
  ==>
  var c: ring_t;
  begin
    c := class_of(engines[e].queue[engines[e].popped].kind);
    engines[e].registers[c].valid := true;
    engines[e].registers[c].desc := engines[e].popped;
    engines[e].registers[c].allocated := 0;
    engines[e].popped := engines[e].popped + 1;
  end;

  -- A peer restart waits until no older descriptor is active, no slot is
  -- held and no push is outstanding.
  rule "peer restart"
    engines[e].registers[0].valid
    & engines[e].queue[engines[e].registers[0].desc].kind = Restart
    & !older_active(e, 0) & !any_slot_held(e) & !pushes_outstanding(e)
  ==>
  var d: desc_t;
  begin
    d := engines[e].registers[0].desc;
    assert forall o: desc_t do o < d -> desc_done(e, o) endforall "restart ahead of earlier work";
    assert link_count[peer(e)] = 0 & link_count[e] = 0 "restart with a beat in flight";
    engines[e].in_number := 0;
    engines[e].out_number := 0;
    engines[e].out_released := 0;
    engines[e].restarted[d] := true;
    undefine engines[e].registers[0];
    engines[e].registers[0].valid := false;
  end;

  -- One chunk a step gets a slot in the ring of its class. The younger
  -- register allocates only once the older one has started.
  ruleset c: ring_t do
    rule "allocate chunk"
      engines[e].registers[c].valid
      & engines[e].queue[engines[e].registers[c].desc].kind != Restart
      & !engines[e].slots[engines[e].alloc_pointer[ring_of(engines[e].queue[engines[e].registers[c].desc].kind)]].held
      & !(older_active(e, c) & engines[e].registers[1-c].allocated = 0)
    ==>
    var
      d: desc_t;
      k: kind_t;
      r: ring_t;
      s: slot_t;
      chunk: chunk_id_t;
    begin
      d := engines[e].registers[c].desc;
      k := engines[e].queue[d].kind;
      r := ring_of(k);
      s := engines[e].alloc_pointer[r];
      chunk := engines[e].queue[d].first + engines[e].registers[c].allocated;

      engines[e].slots[s].held := true;
      engines[e].slots[s].kind := k;
      engines[e].slots[s].desc := d;
      engines[e].slots[s].chunk := chunk;
      engines[e].slots[s].a_issued := 0;
      engines[e].slots[s].a_count := 0;
      engines[e].slots[s].b_count := 0;
      engines[e].slots[s].drained := false;

      if k = Receive then
        assert !exists o: slot_t do
            engines[e].slots[o].held & engines[e].slots[o].kind = Receive
            & o != s & engines[e].slots[o].number = engines[e].in_number
          endexists "number mapped twice";
        engines[e].slots[s].number := engines[e].in_number;
        engines[e].in_number := next_number(engines[e].in_number);
        grant(e, chunk_beats(chunk));
      else
        engines[e].slots[s].number := engines[e].out_number;
        engines[e].out_number := next_number(engines[e].out_number);
      endif;

      engines[e].jobs[engines[e].job_count] := s;
      engines[e].job_count := engines[e].job_count + 1;

      engines[e].alloc_pointer[r] := next_in_ring(r, s);
      engines[e].registers[c].allocated := engines[e].registers[c].allocated + 1;
      if engines[e].registers[c].allocated = engines[e].queue[d].chunks then
        undefine engines[e].registers[c];
        engines[e].registers[c].valid := false;
      endif;
    end;
  end;

  -- Reads go in allocation order. A read needs a credit left over beyond
  -- the writes still in the drain, plus one while the drain has a beat.
  rule "issue read"
    engines[e].job_count > 0
    & exists r: read_t do !engines[e].fabric_reads[r].valid endexists
    & engines[e].req_credits > writes_pending(e) + (engines[e].drain_busy ? 1 : 0)
  ==>
  var
    s: slot_t;
    tag: read_t;
  begin
    s := engines[e].jobs[0];
    for r: read_t do
      if !engines[e].fabric_reads[READS-1-r].valid then tag := READS-1-r; endif;
    endfor;
    engines[e].fabric_reads[tag].valid := true;
    engines[e].fabric_reads[tag].slot := s;
    engines[e].fabric_reads[tag].chunk := engines[e].slots[s].chunk;
    engines[e].fabric_reads[tag].beat := engines[e].slots[s].a_issued;
    engines[e].slots[s].a_issued := engines[e].slots[s].a_issued + 1;
    engines[e].req_credits := engines[e].req_credits - 1;
    engines[e].fabric_req_owed := engines[e].fabric_req_owed + 1;

    if engines[e].slots[s].a_issued = chunk_beats(engines[e].slots[s].chunk) then
      for j: job_index_t do
        if j+1 < engines[e].job_count then engines[e].jobs[j] := engines[e].jobs[j+1]; endif;
      endfor;
      undefine engines[e].jobs[engines[e].job_count-1];
      engines[e].job_count := engines[e].job_count - 1;
    endif;
  end;


  -- Fabric

  ruleset r: read_t do
    rule "fabric returns read"
      engines[e].fabric_reads[r].valid
    ==>
    var
      s: slot_t;
      data: data_t;
    begin
      s := engines[e].fabric_reads[r].slot;
      assert engines[e].slots[s].held & engines[e].slots[s].chunk = engines[e].fabric_reads[r].chunk
             "return for another chunk";
      data.engine := e;
      data.chunk := engines[e].fabric_reads[r].chunk;
      write_staging(e, s, OperandA, engines[e].fabric_reads[r].beat, data);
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

  -- With push credits the link takes a push at once. Without them the
  -- fabric keeps the push, and its request credit, until the link holds
  -- a credit of the peer.
  rule "fabric hands push to link"
    engines[e].push_count > 0
    & (PUSH_CREDITS | (link_credits[e] > 0 & link_count[e] < LINK_BEATS))
  ==>
  begin
    assert link_count[e] < LINK_BEATS "link full";
    if !PUSH_CREDITS then
      link_credits[e] := link_credits[e] - 1;
    endif;
    link[e][link_count[e]] := engines[e].fabric_pushes[0];
    link_count[e] := link_count[e] + 1;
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
    link_count[e] > 0
  ==>
  var
    receiver: engine_t;
    message: push_message_t;
    s: slot_t;
    found: boolean;
  begin
    receiver := peer(e);
    message := link[e][0];
    assert link_granted[e] > 0 "peer beat without a credit";
    link_granted[e] := link_granted[e] - 1;

    found := false;
    for o: slot_t do
      if engines[receiver].slots[o].held & engines[receiver].slots[o].kind = Receive
         & engines[receiver].slots[o].number = message.number
         & engines[receiver].slots[o].b_count < chunk_beats(engines[receiver].slots[o].chunk) then
        assert !found "number open in two slots";
        found := true;
        s := o;
      endif;
    endfor;
    assert found "peer beat for a number that is not mapped";
    assert message.data.engine = e & message.data.chunk = engines[receiver].slots[s].chunk
           "peer beat of another chunk";
    write_staging(receiver, s, OperandB, message.beat, message.data);

    engines[e].pushes_open[message.desc] := engines[e].pushes_open[message.desc] - 1;
    for i: link_index_t do
      if i < LINK_BEATS-1 then link[e][i] := link[e][i+1]; endif;
    endfor;
    undefine link[e][LINK_BEATS-1];
    link[e][LINK_BEATS-1].valid := false;
    link_count[e] := link_count[e] - 1;
  end;


  -- Release and drain

  -- Local results go in completion order. A push-bound chunk goes in
  -- stream order, and with push credits only once it holds one for every
  -- beat, which it spends here.
  ruleset s: slot_t do
    rule "release chunk"
      !engines[e].drain_busy & slot_complete(e, s) & !engines[e].slots[s].drained
      & (engines[e].slots[s].kind = Receive
         | (engines[e].slots[s].number = engines[e].out_released
            & (!PUSH_CREDITS | engines[e].push_credits >= chunk_beats(engines[e].slots[s].chunk))))
    ==>
    var beats: beats_t;
    begin
      beats := chunk_beats(engines[e].slots[s].chunk);
      for b: beat_t do
        if b < beats then
          assert engines[e].staging[s][OperandA][b].valid
               & engines[e].staging[s][OperandA][b].data.engine = e
               & engines[e].staging[s][OperandA][b].data.chunk = engines[e].slots[s].chunk
               "operand A of another chunk";
          if engines[e].slots[s].kind = Receive then
            assert engines[e].staging[s][OperandB][b].valid
                 & engines[e].staging[s][OperandB][b].data.engine = peer(e)
                 & engines[e].staging[s][OperandB][b].data.chunk = engines[e].slots[s].chunk
                 "operand B of another chunk";
          endif;
        endif;
      endfor;
      if PUSH_CREDITS & engines[e].slots[s].kind = Send then
        engines[e].push_credits := engines[e].push_credits - beats;
      endif;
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
      engines[e].fabric_pushes[count].desc := engines[e].slots[s].desc;
      engines[e].fabric_pushes[count].number := engines[e].slots[s].number;
      engines[e].fabric_pushes[count].beat := b;
      engines[e].fabric_pushes[count].data := engines[e].staging[s][OperandA][b].data;
      engines[e].push_count := count + 1;
      engines[e].pushes_open[engines[e].slots[s].desc] := engines[e].pushes_open[engines[e].slots[s].desc] + 1;
    else
      engines[e].fabric_req_owed := engines[e].fabric_req_owed + 1;
    endif;

    engines[e].drain_written := b + 1;
    if engines[e].drain_written = chunk_beats(engines[e].slots[s].chunk) then
      if engines[e].slots[s].kind = Send then
        engines[e].out_released := next_number(engines[e].out_released);
      endif;
      engines[e].slots[s].drained := true;
      engines[e].drain_busy := false;
      undefine engines[e].drain_slot;
      undefine engines[e].drain_written;
    endif;
  end;

  -- Each ring frees its slots in its own order.
  ruleset r: ring_t do
    rule "retire slot"
      engines[e].slots[engines[e].retire_pointer[r]].held
      & engines[e].slots[engines[e].retire_pointer[r]].drained
      & (SEPARATE_RINGS | r = 0)
    ==>
    var s: slot_t;
    begin
      s := engines[e].retire_pointer[r];
      engines[e].retired[engines[e].slots[s].desc] := engines[e].retired[engines[e].slots[s].desc] + 1;
      clear_slot(e, s);
      engines[e].retire_pointer[r] := next_in_ring(r, s);
    end;
  end;

  -- COMPLETED counts in queue order
  rule "count completion"
    engines[e].completed < engines[e].queue_length
    & desc_done(e, engines[e].completed)
  ==>
  begin
    engines[e].completed := engines[e].completed + 1;
  end;

end;


-- Core reset of X alone once it has completed the first exchange. Nothing
-- of either stream is then in flight, so Y keeps its state and restarts
-- its numbers with a peer restart ahead of the second exchange.
rule "core reset of X"
  scenario = CoreReset & !reset_done & engine_done(0)
==>
begin
  assert link_count[0] = 0 & link_count[1] = 0 & link_granted[0] = 0 & link_granted[1] = 0
         & engines[1].push_credits = 0 & engines[0].push_credits = 0
         "core reset with a chunk in flight";
  reset_engine(0);
  clear_link(0);
  add_exchange(0, 3, 1);
  add_desc(1, Restart, 0, 0);
  add_exchange(1, 3, 1);
  reset_done := true;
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

invariant "peer grants match the credits, pushes and beats in flight"
  forall e: engine_t do
    link_granted[e] = link_credits[e] + engines[e].push_credits + link_count[e]
      + (PUSH_CREDITS ? engines[e].push_count
                        + (engines[e].drain_busy & engines[e].slots[engines[e].drain_slot].kind = Send
                           ? writes_pending(e) : 0)
                      : 0)
  endforall;

invariant "completions counted only for finished work"
  forall e: engine_t do forall d: desc_t do
    d < engines[e].completed -> desc_done(e, d)
  endforall endforall;
