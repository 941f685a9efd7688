// Peer engine model: link layer of both streams, receiver of peer writes and its push credits
module cre_peer_model
  import cre_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  output logic         prx_valid,
  output logic [4:0]   prx_chunk,
  output logic [1:0]   prx_beat,
  output logic [511:0] prx_data,
  input  logic         prx_credit,
  output logic         prx_push_credit,
  input  logic         req_valid,
  input  logic         req_write,
  input  logic         req_peer,
  input  logic [63:0]  req_addr,
  input  logic [6:0]   req_tag
);

  // Settings, changed by the tests
  int delay_min = 1;
  int delay_max = 3;
  bit hold = 0;
  bit shuffle = 1;
  int release_skew = 0;
  int push_delay_min = 1;
  int push_delay_max = 4;
  int slot_free_min = 2;
  int slot_free_max = 12;
  bit push_hold = 0;

  int ignored_credits = 0;
  int e2_cycle = 0;
  int first_credit = -1;
  int beats_sent = 0;
  int beats_received = 0;
  int push_credits_sent = 0;
  int errors = 0;
  string first_error;

  int cycle = 0;
  int low_edges = 0;
  int high_edges = 0;

  typedef struct {
    int beats;
    bit [4:0] number;
    beat_addr_t first_addr;
  } stream_chunk_t;

  // Chunk numbers of both streams, as the chunks are queued
  int incoming_count = 0;
  int outgoing_count = 0;

  // Incoming stream: beats of each chunk in number order
  stream_chunk_t incoming[$];
  int send_chunk = 0;
  int send_order[$];
  int credit_ready[$];

  // Outgoing stream as the engine must send it
  stream_chunk_t outgoing[$];
  int receive_chunk = 0;
  int receive_beat = 0;

  // The peer's incoming ring gives a slot to each chunk of the outgoing
  // stream, 16 chunks at a time, and grants a credit for each of its beats.
  // A slot is freed some cycles after its chunk has arrived. slot_free_at
  // holds the granted chunks from freed_chunks on, -1 until arrival.
  int grant_chunk = 0;
  int grant_beat = 0;
  int freed_chunks = 0;
  int slot_free_at[$];
  int push_credit_ready[$];

  function automatic void fail(string message);
    errors++;
    if (errors == 1) begin
      first_error = message;
    end
    $display("ERROR cycle %0d: peer: %s", cycle, message);
  endfunction

  function automatic void add_incoming(int beats);
    incoming.push_back('{beats: beats, number: 5'(incoming_count), first_addr: 0});
    incoming_count++;
  endfunction

  function automatic void add_outgoing(int beats, beat_addr_t first_addr);
    outgoing.push_back('{beats: beats, number: 5'(outgoing_count), first_addr: first_addr});
    outgoing_count++;
  endfunction

  // A peer restart on both engines numbers the next chunks from 0
  function automatic void restart_numbers();
    incoming_count = 0;
    outgoing_count = 0;
  endfunction

  function automatic int pick(int low, int high);
    if (high <= low) begin
      return low;
    end
    return low + int'($urandom_range(32'(high - low)));
  endfunction

  // The link layer resets with rst_n, and both streams restart at chunk 0
  function automatic void port_reset();
    incoming.delete();
    send_chunk = 0;
    send_order.delete();
    credit_ready.delete();
    outgoing.delete();
    receive_chunk = 0;
    receive_beat = 0;
    grant_chunk = 0;
    grant_beat = 0;
    freed_chunks = 0;
    slot_free_at.delete();
    push_credit_ready.delete();
    incoming_count = 0;
    outgoing_count = 0;
  endfunction

  function automatic void plan_chunk();
    send_order.delete();
    for (int b = 0; b < incoming[send_chunk].beats; b++) begin
      send_order.push_back(b);
    end
    if (shuffle) begin
      send_order.shuffle();
    end
  endfunction

  initial begin
    prx_valid = 0;
    prx_push_credit = 0;
    prx_chunk = 0;
    prx_beat = 0;
    prx_data = 0;
    port_reset();
  end

  always @(negedge rst_n) begin
    port_reset();
    prx_valid <= 0;
    prx_push_credit <= 0;
  end

  always @(posedge clk) begin
    bit live;
    bit own_live;
    bit drive;
    bit drive_push_credit;
    int beat;

    cycle++;
    if (!rst_n) begin
      low_edges++;
      high_edges = 0;
    end else begin
      low_edges = 0;
      if (high_edges < 10) begin
        high_edges++;
      end
    end
    live = rst_n && high_edges >= 3;
    own_live = rst_n && high_edges >= 3 + release_skew;
    if (rst_n && high_edges == 2) begin
      e2_cycle = cycle;
      first_credit = -1;
    end
    if (live && prx_credit === 1'b1 && first_credit < 0) begin
      first_credit = cycle - e2_cycle;
    end
    if (rst_n && !own_live && prx_credit === 1'b1) begin
      ignored_credits++;
    end

    if ((!rst_n && low_edges >= RESET_QUIET_EDGE) || (rst_n && high_edges <= 2)) begin
      if (prx_credit !== 1'b0) begin
        fail($sformatf("prx_credit %b while the engine is in reset", prx_credit));
      end
    end

    drive = 0;
    if (live && high_edges < 2 + FIRST_CREDIT_CYCLE && prx_credit === 1'b1) begin
      fail($sformatf("prx_credit in cycle E2+%0d, before E2+%0d", high_edges - 2, FIRST_CREDIT_CYCLE));
    end
    // Credits that reach the link layer while its own end is in reset are lost
    if (own_live) begin
      if (prx_credit === 1'b1) begin
        int ready;
        ready = cycle + 1 + delay_min + int'($urandom_range(32'(delay_max - delay_min)));
        if (credit_ready.size() > 0 && credit_ready[$] > ready) begin
          ready = credit_ready[$];
        end
        credit_ready.push_back(ready);
      end
    end

    if (live) begin
      // Peer writes in sequence order
      if (req_valid === 1'b1 && req_write === 1'b1 && req_peer === 1'b1) begin
        beats_received++;
        if (receive_chunk >= outgoing.size()) begin
          fail($sformatf("peer write with tag 0x%02h beyond the outgoing stream", req_tag));
        end else if (req_tag !== {outgoing[receive_chunk].number, 2'(receive_beat)}) begin
          fail($sformatf("peer write out of sequence: tag chunk %0d beat %0d, expected chunk %0d beat %0d",
                         req_tag[6:2], req_tag[1:0], outgoing[receive_chunk].number, receive_beat));
        end else begin
          if (req_addr !== {outgoing[receive_chunk].first_addr + 58'(receive_beat), 6'd0}) begin
            fail($sformatf("peer write of chunk %0d beat %0d to 0x%016h, expected 0x%016h",
                           outgoing[receive_chunk].number, receive_beat, req_addr,
                           {outgoing[receive_chunk].first_addr + 58'(receive_beat), 6'd0}));
          end
          receive_beat++;
          if (receive_beat == outgoing[receive_chunk].beats) begin
            if (receive_chunk - freed_chunks < slot_free_at.size()) begin
              slot_free_at[receive_chunk - freed_chunks] = cycle + pick(slot_free_min, slot_free_max);
            end
            receive_chunk++;
            receive_beat = 0;
          end
        end
      end
    end

    // Next beat of the incoming stream
    if (own_live) begin
      if (!hold && credit_ready.size() > 0 && credit_ready[0] <= cycle + 1) begin
        if (send_chunk >= incoming.size()) begin
          fail("peer credit with no chunk of the incoming stream left to send");
          void'(credit_ready.pop_front());
        end else begin
          if (send_order.size() == 0) begin
            plan_chunk();
          end
          beat = send_order.pop_front();
          drive = 1;
          void'(credit_ready.pop_front());
        end
      end
    end

    // Push credits, granted from the fourth cycle after the link's own release
    drive_push_credit = 0;
    if (own_live) begin
      while (slot_free_at.size() > 0 && slot_free_at[0] >= 0 && slot_free_at[0] <= cycle) begin
        void'(slot_free_at.pop_front());
        freed_chunks++;
      end
      if (!push_hold && grant_chunk < outgoing.size() && (grant_beat > 0 || slot_free_at.size() < 16)) begin
        int ready;
        if (grant_beat == 0) begin
          slot_free_at.push_back(-1);
        end
        ready = cycle + pick(push_delay_min, push_delay_max);
        if (push_credit_ready.size() > 0 && push_credit_ready[$] > ready) begin
          ready = push_credit_ready[$];
        end
        push_credit_ready.push_back(ready);
        grant_beat++;
        if (grant_beat == outgoing[grant_chunk].beats) begin
          grant_chunk++;
          grant_beat = 0;
        end
      end
      if (high_edges >= 1 + release_skew + FIRST_CREDIT_CYCLE && push_credit_ready.size() > 0 &&
          push_credit_ready[0] <= cycle + 1) begin
        void'(push_credit_ready.pop_front());
        drive_push_credit = 1;
      end
    end

    // A reset in the last 100 ps has emptied the stream, so nothing is sent
    #(100ps);
    if (!rst_n) begin
      drive = 0;
      drive_push_credit = 0;
    end
    prx_push_credit = drive_push_credit;
    if (drive_push_credit) begin
      push_credits_sent++;
    end
    prx_valid = drive;
    if (drive) begin
      prx_chunk = incoming[send_chunk].number;
      prx_beat = 2'(beat);
      prx_data = peer_beat(send_chunk, beat);
      beats_sent++;
      if (send_order.size() == 0) begin
        send_chunk++;
      end
    end
  end

  function automatic bit idle();
    return credit_ready.size() == 0 && send_chunk == incoming.size() &&
           receive_chunk == outgoing.size() && push_credit_ready.size() == 0;
  endfunction

endmodule
