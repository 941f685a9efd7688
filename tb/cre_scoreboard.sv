// Scoreboard of the cre_top testbench: expected traffic of every queued descriptor
module cre_scoreboard
  import cre_tb_pkg::*;
  import cre_ref_pkg::*;
(
  input logic         clk,
  input logic         rst_n,
  input logic         req_valid,
  input logic         req_write,
  input logic         req_peer,
  input logic [63:0]  req_addr,
  input logic [6:0]   req_tag,
  input logic         req_credit,
  input logic         req_done,
  input logic         wr_valid,
  input logic [511:0] wr_data,
  input logic         rtn_valid,
  input logic [6:0]   rtn_tag,
  input logic         rtn_credit,
  input logic         prx_valid,
  input logic [4:0]   prx_chunk,
  input logic [1:0]   prx_beat,
  input logic         prx_credit,
  input logic         prx_push_credit
);

  localparam int HISTORY = 1 << 18;

  typedef struct {
    descriptor_t desc;
    bit [25:0] base;
    bit traffic;
    int first_chunk;
    int chunks;
    int reads_total;
    int reads_sent;
    int a_sent;
    int b_sent;
    int operands;
    int writes_left;
    int reports_left;
    int last_sent;
    int restart_ahead;
    int start;
    int done;
  } desc_record_t;

  typedef struct {
    int desc;
    int index;
    int beats;
    int need;
    int got;
    int ready;
    int ready_in_order;
    int ready_credited;
    int last_write;
    int written;
    bit to_peer;
    int peer_previous;
    int stream;
    bit [3:0] peer_arrived;
    int credits_in;
  } chunk_record_t;

  typedef struct {
    beat_t data;
    int chunk;
    int beat;
  } local_write_t;

  typedef struct {
    beat_addr_t addr;
    bit [6:0] tag;
    beat_t data;
    int chunk;
    int beat;
  } peer_write_t;

  typedef struct {
    bit valid;
    int chunk;
    bit is_b;
  } tag_entry_t;

  desc_record_t descs[$];
  chunk_record_t chunks[$];
  local_write_t local_expected[beat_addr_t];
  peer_write_t peer_expected[$];
  tag_entry_t tag_table[128];
  int report_owner[$];

  // Memory as it will be once every queued local write is performed
  beat_t future_memory[beat_addr_t];
  int future_writer[beat_addr_t];

  int desc_floor = 0;
  int read_head = 0;
  bit [25:0] base;
  int stream_chunks[$];
  int stream_numbers[$];
  int incoming_count = 0;
  int outgoing_count = 0;
  int last_restart = -1;
  int last_peer_bound = 0;
  int credit_position = 0;
  int credits_left_in_chunk = 0;
  int number_owner[32];

  // Push credits since the core reset: the cycle in which the count reached
  // each value, and the pushes sent on them
  int push_credit_cycle[$];
  int pushes = 0;

  int b_reads_unreturned = 0;
  int b_staging_due[$];
  int peer_credits_unused = 0;
  int peer_staging_due[$];

  int drain_chunk = 0;
  int drain_next_beat = 0;
  bit drain_starved = 0;
  bit drain_timing = 1;

  int cycle = 0;
  int high_edges = 0;
  int engine_credits = 0;
  bit wrote_history[HISTORY];
  bit credit_history[HISTORY];

  // Beats of the chunks whose ready cycle has come and that are not all
  // written yet, the beats that become ready by cycle, and whether none
  // were left at the start of each cycle
  int ready_unwritten = 0;
  int ready_beats_due[int];
  bit drain_empty_history[HISTORY];

  // Replay buffer entries sent again after a drop, by beat. The n-th write
  // since the core reset comes from entry n % 16.
  int writes_since_reset = 0;
  int previous_write = -1;
  bit [3:0] replayed_beats[16];
  int replays = 0;

  // Figures
  real last_done_ns = 0;
  bit measure = 0;
  int window_start[$];
  int window_end[$];
  int order_window_start[$];
  int total_requests = 0;

  bit trace = 0;
  int errors = 0;
  int timing_errors = 0;
  string first_error;

  initial begin
    trace = $test$plusargs("trace");
    drain_timing = !$test$plusargs("no_drain_timing");
    if (!drain_timing) begin
      $display("NOTE drain timing checks are off (+no_drain_timing)");
    end
  end

  function automatic string difference(beat_t seen, beat_t expected);
    for (int w = 0; w < 16; w++) begin
      if (seen[32*w +: 32] !== expected[32*w +: 32]) begin
        return $sformatf("word %0d is 0x%08h, expected 0x%08h", w, seen[32*w +: 32], expected[32*w +: 32]);
      end
    end
    return "no difference";
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors == 1) begin
      first_error = message;
    end
    $display("ERROR cycle %0d: scoreboard: %s", cycle, message);
  endfunction

  function automatic string chunk_name(int chunk);
    return $sformatf("chunk %0d of descriptor %0d", chunks[chunk].index, chunks[chunk].desc - desc_floor);
  endfunction

  // Drain timing faults do not end the run, so that its figures still print
  function automatic void timing_fail(string message);
    timing_errors++;
    if (timing_errors <= 10) begin
      fail(message);
    end else begin
      errors++;
    end
  endfunction

  // Everything on clk is discarded at a core reset
  function automatic void core_reset();
    for (int k = desc_floor; k < descs.size(); k++) begin
      descs[k].traffic = 0;
    end
    desc_floor = descs.size();
    read_head = descs.size();
    local_expected.delete();
    peer_expected.delete();
    report_owner.delete();
    future_memory.delete();
    future_writer.delete();
    for (int t = 0; t < 128; t++) begin
      tag_table[t].valid = 0;
    end
    base = 0;
    stream_chunks.delete();
    stream_numbers.delete();
    incoming_count = 0;
    outgoing_count = 0;
    last_restart = -1;
    last_peer_bound = -1;
    credit_position = 0;
    credits_left_in_chunk = 0;
    writes_since_reset = 0;
    previous_write = -1;
    for (int n = 0; n < 32; n++) begin
      number_owner[n] = -1;
    end
    b_reads_unreturned = 0;
    b_staging_due.delete();
    peer_credits_unused = 0;
    peer_staging_due.delete();
    push_credit_cycle.delete();
    pushes = 0;
    drain_chunk = -1;
    drain_next_beat = 0;
    engine_credits = 0;
    ready_unwritten = 0;
    ready_beats_due.delete();
  endfunction

  initial begin
    core_reset();
  end

  always @(negedge rst_n) begin
    core_reset();
  end

  function automatic beat_addr_t beat_address(bit [31:0] field, bit [25:0] desc_base, int beat);
    return {desc_base, field} + 58'(beat);
  endfunction

  // Kept out of line, so that the reference is compiled once
  function automatic beat_t expected_result(descriptor_t desc, beat_t a_beat, beat_t b_beat);
    /*verilator no_inline_task*/
    return ref_beat(desc.op == OP_COPY ? {1'b0, desc.b_peer} : 2'd2, desc.fmt, a_beat, b_beat);
  endfunction

  // An operand beat as the descriptor must read it. A beat that an earlier
  // descriptor writes is only defined when the reader waits for that write.
  function automatic beat_t operand_beat(int k, beat_addr_t addr);
    int writer;
    if (!future_writer.exists(addr) || future_writer[addr] < desc_floor) begin
      return memory_beat(addr);
    end
    writer = future_writer[addr];
    if (descs[writer].done < 0 && !descs[k].desc.wait_all && !descs[writer].desc.fence &&
        descs[k].restart_ahead < writer) begin
      fail($sformatf("testbench: descriptor %0d reads beat 0x%015h of descriptor %0d with no wait or fence between",
                     k - desc_floor, addr, writer - desc_floor));
    end
    return future_memory[addr];
  endfunction

  // Expected reads, operand beats and writes of a queued descriptor
  function automatic void add_descriptor(descriptor_t desc);
    desc_record_t record;
    int k;

    k = descs.size();
    if (trace) begin
      $display("descriptor %0d: op %0d fmt %0d b_peer %0d d_peer %0d wait %0d fence %0d len %0d A 0x%0h B 0x%0h D 0x%0h base 0x%0h",
               k - desc_floor, desc.op, desc.fmt, desc.b_peer, desc.d_peer, desc.wait_all, desc.fence, desc.len,
               desc.a, desc.b, desc.d, base);
    end
    record.desc = desc;
    record.base = base;
    record.traffic = has_traffic(desc);
    record.first_chunk = chunks.size();
    record.chunks = record.traffic ? chunk_count(desc.len) : 0;
    record.operands = (desc.op == OP_REDUCE && !desc.b_peer) ? 2 : 1;
    record.reads_total = (!record.traffic || (desc.op == OP_COPY && desc.b_peer)) ? 0 : record.operands * desc.len;
    record.reads_sent = 0;
    record.a_sent = 0;
    record.b_sent = 0;
    record.writes_left = record.traffic ? desc.len : 0;
    record.reports_left = record.writes_left;
    record.last_sent = -1;
    record.restart_ahead = last_restart;
    record.start = -1;
    record.done = -1;
    if (desc.op == OP_SET_BASE) begin
      base = desc.a[25:0];
    end
    if (desc.op == OP_PEER_RESTART) begin
      incoming_count = 0;
      outgoing_count = 0;
      last_restart = k;
    end
    descs.push_back(record);

    for (int j = 0; j < record.chunks; j++) begin
      chunk_record_t chunk;
      chunk.desc = k;
      chunk.index = j;
      chunk.beats = chunk_beats(desc.len, j);
      chunk.need = (desc.op == OP_REDUCE ? 2 : 1) * chunk.beats;
      chunk.got = 0;
      chunk.ready = -1;
      chunk.ready_in_order = -1;
      chunk.ready_credited = -1;
      chunk.last_write = -1;
      chunk.written = 0;
      chunk.to_peer = desc.d_peer;
      chunk.peer_previous = -1;
      chunk.stream = -1;
      chunk.peer_arrived = 0;
      chunk.credits_in = -1;
      if (desc.d_peer) begin
        chunk.peer_previous = last_peer_bound;
        last_peer_bound = chunks.size();
      end
      if (desc.b_peer) begin
        chunk.stream = stream_chunks.size();
        stream_chunks.push_back(chunks.size());
        stream_numbers.push_back(incoming_count % 32);
        incoming_count++;
      end
      chunks.push_back(chunk);

      for (int b = 0; b < chunk.beats; b++) begin
        int i;
        beat_t a_beat;
        beat_t b_beat;
        beat_t result;
        beat_addr_t d_addr;

        i = 4 * j + b;
        a_beat = operand_beat(k, beat_address(desc.a, record.base, i));
        b_beat = desc.b_peer ? peer_beat(chunk.stream, b) : operand_beat(k, beat_address(desc.b, record.base, i));
        result = expected_result(desc, a_beat, b_beat);
        d_addr = beat_address(desc.d, record.base, i);
        if (desc.d_peer) begin
          peer_expected.push_back('{addr: d_addr, tag: {5'(outgoing_count), 2'(b)}, data: result,
                                    chunk: chunks.size() - 1, beat: b});
        end else begin
          if (local_expected.exists(d_addr)) begin
            fail($sformatf("testbench queued two pending writes to beat 0x%015h", d_addr));
          end
          local_expected[d_addr] = '{data: result, chunk: chunks.size() - 1, beat: b};
          future_memory[d_addr] = result;
          future_writer[d_addr] = k;
        end
      end
      if (desc.d_peer) begin
        outgoing_count++;
      end
    end
  endfunction

  // Start of a descriptor: its first request or first peer credit
  function automatic void start_descriptor(int k);
    if (descs[k].start >= 0) begin
      return;
    end
    descs[k].start = cycle;
    if (descs[k].desc.op == OP_REDUCE && !descs[k].desc.b_peer &&
        (peer_credits_unused > 0 || peer_staging_due.size() > 0)) begin
      fail($sformatf("descriptor %0d with local B started while peer beats were in flight", k - desc_floor));
    end
    if (descs[k].desc.b_peer && (b_reads_unreturned > 0 || b_staging_due.size() > 0)) begin
      fail($sformatf("descriptor %0d with peer B started while local B reads were in flight", k - desc_floor));
    end
    for (int j = desc_floor; j < k; j++) begin
      if (!descs[j].traffic) begin
        continue;
      end
      // Peer credits are granted in slot order but may trail the reads of a
      // later descriptor, so only reads are held to the start order here.
      if (descs[j].start < 0 && descs[j].reads_total > 0 && descs[k].reads_sent > 0) begin
        fail($sformatf("descriptor %0d started before descriptor %0d", k - desc_floor, j - desc_floor));
      end
      if (descs[k].desc.wait_all && (descs[j].done < 0 || descs[j].done >= cycle)) begin
        fail($sformatf("descriptor %0d with wait started before descriptor %0d completed",
                       k - desc_floor, j - desc_floor));
      end
      if (j < descs[k].restart_ahead && (descs[j].done < 0 || descs[j].done >= cycle)) begin
        fail($sformatf("descriptor %0d behind the peer restart %0d started before descriptor %0d completed",
                       k - desc_floor, descs[k].restart_ahead - desc_floor, j - desc_floor));
      end
      if (descs[j].desc.fence && (descs[j].done < 0 || descs[j].done >= cycle)) begin
        fail($sformatf("descriptor %0d started before fenced descriptor %0d completed",
                       k - desc_floor, j - desc_floor));
      end
    end
  endfunction

  // Reads go chunk by chunk. Within a chunk the A reads and the B reads
  // each go in beat order, and every beat's A read comes before its B read.
  function automatic int read_matches(int k, beat_addr_t addr);
    int a_beat;
    int b_beat;
    a_beat = descs[k].a_sent;
    b_beat = descs[k].b_sent;
    if (descs[k].reads_sent == descs[k].reads_total) begin
      return 0;
    end
    if (a_beat < descs[k].desc.len && beat_address(descs[k].desc.a, descs[k].base, a_beat) == addr &&
        (descs[k].operands == 1 || b_beat >= 4 * (a_beat / 4))) begin
      return 1;
    end
    if (descs[k].operands == 2 && b_beat < a_beat && beat_address(descs[k].desc.b, descs[k].base, b_beat) == addr) begin
      return 2;
    end
    return 0;
  endfunction

  // A read belongs to the oldest descriptor that may send it now
  function automatic void on_read();
    beat_addr_t addr;
    int found;
    int operand;
    int beat;

    addr = req_addr[63:6];
    while (read_head < descs.size() && descs[read_head].reads_sent == descs[read_head].reads_total) begin
      read_head++;
    end
    found = -1;
    operand = 0;
    for (int k = read_head; k < descs.size() && k < read_head + 16; k++) begin
      operand = read_matches(k, addr);
      if (operand != 0) begin
        found = k;
        break;
      end
    end
    if (found < 0) begin
      fail($sformatf("read of beat 0x%015h that no queued descriptor may send now", addr));
      return;
    end
    descs[found].reads_sent++;
    start_descriptor(found);
    if (operand == 1) begin
      beat = descs[found].a_sent;
      descs[found].a_sent++;
    end else begin
      beat = descs[found].b_sent;
      descs[found].b_sent++;
    end
    if (tag_table[req_tag].valid) begin
      fail($sformatf("read tag %0d already outstanding", req_tag));
    end
    tag_table[req_tag] = '{valid: 1, chunk: descs[found].first_chunk + beat / 4, is_b: operand == 2};
    if (operand == 2) begin
      b_reads_unreturned++;
    end
  endfunction

  function automatic void operand_arrived(int chunk);
    chunks[chunk].got++;
    if (chunks[chunk].got == chunks[chunk].need) begin
      chunks[chunk].ready = cycle + RETURN_CREDIT_LATENCY;
      if (!ready_beats_due.exists(chunks[chunk].ready)) begin
        ready_beats_due[chunks[chunk].ready] = 0;
      end
      ready_beats_due[chunks[chunk].ready] += chunks[chunk].beats;
    end
  endfunction

  function automatic void on_return();
    tag_entry_t entry;
    entry = tag_table[rtn_tag];
    if (!entry.valid) begin
      fail($sformatf("return with tag %0d and no outstanding read", rtn_tag));
      return;
    end
    tag_table[rtn_tag].valid = 0;
    if (entry.is_b) begin
      b_reads_unreturned--;
      b_staging_due.push_back(cycle + STAGING_LATENCY);
    end
    operand_arrived(entry.chunk);
  endfunction

  // Peer credits belong to the chunks of the incoming stream in order
  function automatic void on_peer_credit();
    int chunk;
    if (credits_left_in_chunk == 0) begin
      int number;
      if (credit_position >= stream_chunks.size()) begin
        fail("peer credit with no chunk of the incoming stream queued");
        return;
      end
      chunk = stream_chunks[credit_position];
      number = stream_numbers[credit_position];
      if (number_owner[number] >= 0) begin
        int previous;
        previous = stream_chunks[number_owner[number]];
        if (chunks[previous].peer_arrived != (4'b1111 >> (4 - chunks[previous].beats))) begin
          fail($sformatf("chunk number %0d granted again before its previous chunk arrived", number));
        end
      end
      number_owner[number] = credit_position;
      credits_left_in_chunk = chunks[chunk].beats;
      credit_position++;
    end
    chunk = stream_chunks[credit_position - 1];
    credits_left_in_chunk--;
    peer_credits_unused++;
    start_descriptor(chunks[chunk].desc);
  endfunction

  function automatic void on_peer_beat();
    int position;
    int chunk;
    position = number_owner[prx_chunk];
    if (position < 0) begin
      fail($sformatf("peer beat of chunk number %0d that holds no credit", prx_chunk));
      return;
    end
    chunk = stream_chunks[position];
    if (prx_beat >= chunks[chunk].beats || chunks[chunk].peer_arrived[prx_beat]) begin
      fail($sformatf("peer beat %0d of chunk number %0d not expected", prx_beat, prx_chunk));
      return;
    end
    chunks[chunk].peer_arrived[prx_beat] = 1;
    peer_credits_unused--;
    peer_staging_due.push_back(cycle + STAGING_LATENCY);
    operand_arrived(chunk);
  endfunction

  // Cycle in which the engine had received push credits for its next beats
  function automatic int credits_cycle(int beats);
    if (pushes + beats > push_credit_cycle.size()) begin
      return -1;
    end
    return push_credit_cycle[pushes + beats - 1];
  endfunction

  // A chunk bound for the peer is written only with a push credit for each
  // of its beats, the last of them at least PUSH_CREDIT_LATENCY plus
  // DRAIN_LATENCY cycles ahead of its first beat. No push leaves without a
  // credit.
  function automatic void check_push_credits(int chunk, int beat);
    int covered;
    if (pushes >= push_credit_cycle.size()) begin
      fail($sformatf("push %0d sent with %0d push credits received since the reset", pushes + 1,
                     push_credit_cycle.size()));
    end
    if (beat == 0) begin
      covered = credits_cycle(chunks[chunk].beats);
      chunks[chunk].credits_in = covered;
      if (covered < 0) begin
        fail($sformatf("%s of %0d beats written in cycle %0d with %0d of its push credits received",
                       chunk_name(chunk), chunks[chunk].beats, cycle, push_credit_cycle.size() - pushes));
      end else if (covered + PUSH_CREDIT_LATENCY + DRAIN_LATENCY > cycle) begin
        fail($sformatf("%s of %0d beats written in cycle %0d, %0d cycles after its last push credit",
                       chunk_name(chunk), chunks[chunk].beats, cycle, cycle - covered));
      end
    end
    pushes++;
  endfunction

  // Drain latency: a first write later than R + L needs a reason in every
  // cycle between, either another write, no request credit, or an earlier
  // peer-bound chunk still draining. A peer-bound chunk counts L from its
  // covering push credit too, if that is later.
  function automatic void check_drain_start(int chunk);
    int ready;
    int previous_peer_end;
    int credits_from;
    ready = chunks[chunk].ready;
    if (ready < 0 || cycle < ready + DRAIN_LATENCY) begin
      fail($sformatf("%s written %0d cycles after its ready cycle, before its operands were staged",
                     chunk_name(chunk), ready < 0 ? -1 : cycle - ready));
      return;
    end
    if (chunks[chunk].to_peer) begin
      if (chunks[chunk].credits_in < 0) begin
        return;
      end
      if (chunks[chunk].credits_in + PUSH_CREDIT_LATENCY > ready) begin
        ready = chunks[chunk].credits_in + PUSH_CREDIT_LATENCY;
      end
    end
    previous_peer_end = -1;
    if (chunks[chunk].to_peer && chunks[chunk].peer_previous >= 0) begin
      previous_peer_end = chunks[chunks[chunk].peer_previous].last_write;
    end
    // The drain sends a beat without holding a credit, and its write takes
    // one at the port. A write that finds none there is dropped, and the
    // restart waits for the next credit, so it is not fixed: a cycle with
    // no credit while a write may be at the port or a drop may still hold
    // the drain lifts the check. A local-bound chunk that finds every
    // earlier ready chunk written has no drop ahead of it, so for it only
    // the cycles from its own first write's due cycle count.
    credits_from = ready;
    if (!chunks[chunk].to_peer && drain_empty_history[ready % HISTORY]) begin
      credits_from = ready + DRAIN_LATENCY;
    end
    for (int c = credits_from; c < cycle; c++) begin
      if (!credit_history[c % HISTORY]) begin
        return;
      end
    end
    if (!drain_timing) begin
      return;
    end
    for (int c = ready + DRAIN_LATENCY; c < cycle; c++) begin
      if (wrote_history[c % HISTORY] || c <= previous_peer_end) begin
        continue;
      end
      timing_fail($sformatf("drain latency: %s ready in cycle %0d%s, first write in cycle %0d, drain idle with credits in cycle %0d",
                            chunk_name(chunk), ready, chunks[chunk].to_peer ? " with its push credits" : "", cycle, c));
      break;
    end
  endfunction

  // Ready cycles of the busy windows. A peer-bound chunk is ready no
  // earlier than the peer-bound chunk before it, and for the main figure no
  // earlier than PUSH_CREDIT_LATENCY after its covering push credit.
  function automatic void set_window_ready(int chunk);
    int previous;
    chunks[chunk].ready_in_order = chunks[chunk].ready;
    chunks[chunk].ready_credited = chunks[chunk].ready;
    if (!chunks[chunk].to_peer) begin
      return;
    end
    if (chunks[chunk].credits_in + PUSH_CREDIT_LATENCY > chunks[chunk].ready_credited) begin
      chunks[chunk].ready_credited = chunks[chunk].credits_in + PUSH_CREDIT_LATENCY;
    end
    previous = chunks[chunk].peer_previous;
    if (previous < 0) begin
      return;
    end
    if (chunks[previous].ready_in_order > chunks[chunk].ready_in_order) begin
      chunks[chunk].ready_in_order = chunks[previous].ready_in_order;
    end
    if (chunks[previous].ready_credited > chunks[chunk].ready_credited) begin
      chunks[chunk].ready_credited = chunks[previous].ready_credited;
    end
  endfunction

  function automatic void on_write();
    beat_addr_t addr;
    int chunk;
    int beat;
    int k;

    addr = req_addr[63:6];
    if (req_peer) begin
      if (peer_expected.size() > 0) begin
        check_push_credits(peer_expected[0].chunk, peer_expected[0].beat);
      end
      if (peer_expected.size() == 0) begin
        fail($sformatf("peer write to 0x%015h with no peer write expected", addr));
        return;
      end
      if (peer_expected[0].addr != addr || peer_expected[0].tag != req_tag) begin
        fail($sformatf("peer write to 0x%015h tag 0x%02h, expected 0x%015h tag 0x%02h",
                       addr, req_tag, peer_expected[0].addr, peer_expected[0].tag));
        return;
      end
      if (peer_expected[0].data !== wr_data) begin
        fail($sformatf("peer write to beat 0x%015h: %s", addr, difference(wr_data, peer_expected[0].data)));
      end
      chunk = peer_expected[0].chunk;
      beat = peer_expected[0].beat;
      void'(peer_expected.pop_front());
    end else begin
      if (!local_expected.exists(addr)) begin
        fail($sformatf("local write to unexpected beat 0x%015h", addr));
        return;
      end
      if (local_expected[addr].data !== wr_data) begin
        fail($sformatf("local write to beat 0x%015h: %s", addr, difference(wr_data, local_expected[addr].data)));
      end
      chunk = local_expected[addr].chunk;
      beat = local_expected[addr].beat;
      local_expected.delete(addr);
    end

    // Beats of a chunk in order, with no other request between
    if (drain_chunk >= 0) begin
      if (chunk != drain_chunk || beat != drain_next_beat) begin
        fail($sformatf("write of beat %0d of %s while %s waits for beat %0d",
                       beat, chunk_name(chunk), chunk_name(drain_chunk), drain_next_beat));
      end
    end else if (beat != 0) begin
      fail($sformatf("%s starts with beat %0d", chunk_name(chunk), beat));
    end
    if (beat == 0) begin
      check_drain_start(chunk);
    end
    // The beats of a chunk are sent back to back, and a ready chunk follows
    // the one before it at once. A gap before either was a write dropped for
    // want of a request credit, and the beat came from the replay buffer.
    if (previous_write >= 0 && cycle > previous_write + 1 &&
        (beat > 0 || (chunks[chunk].ready >= 0 && chunks[chunk].ready + DRAIN_LATENCY <= previous_write + 1))) begin
      replayed_beats[writes_since_reset % 16][beat] = 1;
      replays++;
    end
    previous_write = cycle;
    writes_since_reset++;
    ready_unwritten--;
    chunks[chunk].written++;
    drain_starved = 0;
    drain_chunk = chunk;
    drain_next_beat = beat + 1;
    if (chunks[chunk].written == chunks[chunk].beats) begin
      chunks[chunk].last_write = cycle;
      drain_chunk = -1;
      if (chunks[chunk].ready >= 0) begin
        set_window_ready(chunk);
      end
      if (measure && chunks[chunk].ready >= 0) begin
        window_start.push_back(chunks[chunk].ready_credited + DRAIN_LATENCY);
        order_window_start.push_back(chunks[chunk].ready_in_order + DRAIN_LATENCY);
        window_end.push_back(cycle);
      end
    end
    k = chunks[chunk].desc;
    start_descriptor(k);
    descs[k].writes_left--;
    if (descs[k].writes_left == 0) begin
      descs[k].last_sent = cycle;
    end
    report_owner.push_back(k);
  endfunction

  // A descriptor completes with the report of its last write
  function automatic void on_done();
    int k;
    if (report_owner.size() == 0) begin
      fail("req_done with no write outstanding");
      return;
    end
    k = report_owner.pop_front();
    descs[k].reports_left--;
    if (descs[k].reports_left == 0) begin
      descs[k].done = cycle;
      last_done_ns = $realtime / 1ns;
    end
  endfunction

  always @(posedge clk) begin
    bit request;
    cycle++;
    if (!rst_n) begin
      high_edges = 0;
    end else if (high_edges < 3) begin
      high_edges++;
    end
    if (rst_n && high_edges >= 3) begin
      while (b_staging_due.size() > 0 && b_staging_due[0] < cycle) begin
        void'(b_staging_due.pop_front());
      end
      while (peer_staging_due.size() > 0 && peer_staging_due[0] < cycle) begin
        void'(peer_staging_due.pop_front());
      end

      drain_empty_history[cycle % HISTORY] = ready_unwritten == 0;
      if (ready_beats_due.exists(cycle)) begin
        ready_unwritten += ready_beats_due[cycle];
        ready_beats_due.delete(cycle);
      end

      request = req_valid === 1'b1;
      if (trace && (request || rtn_valid === 1'b1 || rtn_credit === 1'b1 || prx_valid === 1'b1 || prx_credit === 1'b1 || req_credit === 1'b1)) begin
        $display("cycle %0d: req %0d write %0d peer %0d addr 0x%0h tag %0d credit %0d | rtn %0d tag %0d credit %0d | prx %0d %0d.%0d credit %0d",
                 cycle, req_valid, req_write, req_peer, req_addr, req_tag, req_credit, rtn_valid, rtn_tag, rtn_credit,
                 prx_valid, prx_chunk, prx_beat, prx_credit);
      end
      credit_history[cycle % HISTORY] = engine_credits > 0;
      wrote_history[cycle % HISTORY] = request && req_write;
      if (drain_chunk >= 0 && engine_credits == 0) begin
        drain_starved = 1;
      end
      if (drain_chunk >= 0 && !(request && req_write) && !drain_starved && drain_timing) begin
        string taken_by;
        taken_by = "no request";
        if (request) begin
          taken_by = "a read took the port";
        end
        timing_fail($sformatf("%s: drain stopped after beat %0d with %0d request credits (%s)",
                              chunk_name(drain_chunk), drain_next_beat - 1, engine_credits, taken_by));
        drain_starved = 1;
      end
      if (request) begin
        total_requests++;
        engine_credits--;
        if (req_write) begin
          on_write();
        end else begin
          on_read();
        end
      end
      if (req_credit === 1'b1) begin
        engine_credits++;
      end
      if (req_done === 1'b1) begin
        on_done();
      end
      if (rtn_valid === 1'b1) begin
        on_return();
      end
      if (prx_credit === 1'b1) begin
        on_peer_credit();
      end
      if (prx_valid === 1'b1) begin
        on_peer_beat();
      end
      if (prx_push_credit === 1'b1) begin
        push_credit_cycle.push_back(cycle);
      end

      // Local B reads and peer chunks never in flight together
      if ((b_reads_unreturned > 0 || b_staging_due.size() > 0) &&
          (peer_credits_unused > 0 || peer_staging_due.size() > 0)) begin
        fail("local B reads and peer beats in flight together");
      end
    end
  end

  // Queries of the tests
  function automatic bit all_written();
    for (int k = desc_floor; k < descs.size(); k++) begin
      if (descs[k].traffic && descs[k].done < 0) begin
        return 0;
      end
    end
    return local_expected.size() == 0 && peer_expected.size() == 0 && report_owner.size() == 0;
  endfunction

  function automatic int replay_cases();
    int count;
    count = 0;
    foreach (replayed_beats[entry]) begin
      count += $countones(replayed_beats[entry]);
    end
    return count;
  endfunction

  function automatic bit last_has_traffic();
    return descs.size() > desc_floor && descs[descs.size() - 1].traffic;
  endfunction

  function automatic int queued();
    return descs.size() - desc_floor;
  endfunction

  // Descriptors complete in queue order, counting those without traffic at once
  function automatic int completed_in_order();
    int count;
    count = 0;
    for (int k = desc_floor; k < descs.size(); k++) begin
      if (descs[k].traffic && descs[k].done < 0) begin
        break;
      end
      count++;
    end
    return count;
  endfunction

  function automatic int last_write_cycle();
    int last;
    last = -1;
    for (int k = desc_floor; k < descs.size(); k++) begin
      if (descs[k].last_sent > last) begin
        last = descs[k].last_sent;
      end
    end
    return last;
  endfunction

  // Chunk j of descriptor k: ready cycle, covering push credit and last write
  function automatic int chunk_ready_of(int k, int j);
    return chunks[descs[desc_floor + k].first_chunk + j].ready;
  endfunction

  function automatic int chunk_credits_of(int k, int j);
    return chunks[descs[desc_floor + k].first_chunk + j].credits_in;
  endfunction

  function automatic int chunk_last_write_of(int k, int j);
    return chunks[descs[desc_floor + k].first_chunk + j].last_write;
  endfunction

  // The engine held a request credit in every cycle from first to last
  function automatic bit credits_held(int first, int last);
    for (int c = first; c <= last; c++) begin
      if (!credit_history[c % HISTORY]) begin
        return 0;
      end
    end
    return 1;
  endfunction

  function automatic int start_of(int k);
    return descs[desc_floor + k].start;
  endfunction

  function automatic int done_of(int k);
    return descs[desc_floor + k].done;
  endfunction

  function automatic int reads_left_of(int k);
    return descs[desc_floor + k].reads_total - descs[desc_floor + k].reads_sent;
  endfunction

  function automatic int writes_left_of(int k);
    return descs[desc_floor + k].writes_left;
  endfunction

  function automatic void describe_pending();
    $display("  pending: %0d local writes, %0d peer writes", local_expected.size(), peer_expected.size());
    for (int k = desc_floor; k < descs.size(); k++) begin
      if (descs[k].traffic && descs[k].done < 0) begin
        $display("  descriptor %0d: op %0d len %0d b_peer %0d d_peer %0d, reads %0d of %0d, writes left %0d, start %0d",
                 k - desc_floor, descs[k].desc.op, descs[k].desc.len, descs[k].desc.b_peer, descs[k].desc.d_peer,
                 descs[k].reads_sent, descs[k].reads_total, descs[k].writes_left, descs[k].start);
        break;
      end
    end
  endfunction

  // Write beats per 100 cycles of the union of the busy windows, opened at
  // each chunk's ready cycle with the peer order and push credits, or with
  // the peer order alone
  function automatic int staged_beats_per_100(bit in_peer_order = 0);
    int starts[$];
    int order[$];
    int beats;
    int length;
    int open_start;
    int open_end;
    starts = in_peer_order ? order_window_start : window_start;
    if (starts.size() == 0) begin
      return 0;
    end
    for (int i = 0; i < starts.size(); i++) begin
      order.push_back(i);
    end
    order.sort() with (starts[item]);
    beats = 0;
    length = 0;
    open_start = starts[order[0]];
    open_end = window_end[order[0]];
    for (int n = 1; n <= order.size(); n++) begin
      if (n < order.size() && starts[order[n]] <= open_end + 1) begin
        if (window_end[order[n]] > open_end) begin
          open_end = window_end[order[n]];
        end
        continue;
      end
      for (int c = open_start; c <= open_end; c++) begin
        beats += int'(wrote_history[c % HISTORY]);
      end
      length += open_end - open_start + 1;
      if (n < order.size()) begin
        open_start = starts[order[n]];
        open_end = window_end[order[n]];
      end
    end
    return (100 * beats + length / 2) / length;
  endfunction

  function automatic int writes_between(int first, int last);
    int count;
    count = 0;
    for (int c = first; c <= last; c++) begin
      count += int'(wrote_history[c % HISTORY]);
    end
    return count;
  endfunction

endmodule
