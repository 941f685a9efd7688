// Sequencer: descriptor decode, chunk slots, peer grants and read generation
//
// Two descriptors can be active, one in each decode register: the incoming
// register takes copies and reduces with operand B from the peer, whose
// chunks get slots 16 to 31, and the local register every other descriptor,
// whose chunks get slots 0 to 15. The queue head is popped into the register
// of its class, and the younger of the two starts only after the older, so
// descriptors start in queue order. Each chunk gets the next slot of its
// ring with its attributes in the slot table. A chunk with a peer operand
// maps its incoming chunk number to the slot and is granted one peer credit
// per beat, and a chunk with local reads hands them to the read stage. Every
// descriptor takes a sequence number at its pop, and each slot keeps the
// number of its descriptor, so completions are counted in queue order up to
// the oldest descriptor that still holds a slot or a decode register. They
// then wait in a short queue until the fabric has reported every write sent
// before them, and go to the crossing.
module cre_seq (
    input  logic                clk,
    input  logic                rst_n,

    input  logic                queue_valid,
    input  logic [127:0]        queue_descriptor,
    output logic                queue_pop,

    output logic                read_valid,
    output logic [57:0]         read_address,
    output logic [7:0]          read_entry,
    input  logic                read_issue,

    input  logic [31:0]         slot_held,
    input  logic [1:0][3:0]     retire_pointer,
    input  logic [31:0]         number_open,
    output logic                map_valid,
    output logic [4:0]          map_number,
    output logic [4:0]          map_slot,
    input  logic                b_written,
    output logic                alloc_valid,
    output logic [4:0]          alloc_slot,
    output logic                peer_restart,

    input  logic [9:0]          writes_sent,
    input  logic [9:0]          writes_done,
    input  logic                writes_outstanding,
    input  logic                credit_open,

    output logic                prx_credit,
    output logic [1:0]          done_count,

    output logic [31:0][2:0]    slot_beats,
    output logic [31:0]         slot_needs_a,
    output logic [31:0]         slot_needs_b,
    output logic [31:0]         slot_b_peer,
    output logic [31:0]         slot_d_peer,
    output logic [31:0][1:0]    slot_op,
    output logic [31:0][1:0]    slot_fmt,
    output logic [31:0][4:0]    slot_in_number,
    output logic [31:0][4:0]    slot_out_number,
    output logic [31:0][57:0]   slot_address,

    output logic                busy
);

    localparam int LOCAL    = 0;
    localparam int INCOMING = 1;

    // Descriptors in decode, indexed by class
    logic [1:0]       desc_valid;
    logic [1:0][1:0]  desc_op;
    logic [1:0][1:0]  desc_fmt;
    logic [1:0]       desc_b_peer;
    logic [1:0]       desc_d_peer;
    logic [1:0]       desc_wait;
    logic [1:0]       desc_fence;
    logic [1:0]       desc_started;
    logic [1:0][15:0] remaining;
    logic [1:0][15:0] desc_number;
    logic [1:0][57:0] a_address;
    logic [1:0][57:0] b_address;
    logic [1:0][57:0] d_address;
    logic             incoming_older;
    logic [25:0]      base;
    logic [15:0]      popped;

    logic [1:0]      traffic;
    logic [1:0]      restart_op;
    logic [1:0]      needs_a;
    logic [1:0]      needs_b;
    logic [1:0]      reads_b;
    logic [1:0][1:0] chunk_op;
    logic [1:0][1:0] chunk_fmt;
    logic [1:0][2:0] chunk_beats;
    logic [1:0]      chunk_last;

    for (genvar c = 0; c < 2; c++) begin : g_decode
        assign traffic[c]     = (desc_op[c] == cre_pkg::DESC_COPY || desc_op[c] == cre_pkg::DESC_REDUCE)
                              && remaining[c] != 16'd0;
        assign restart_op[c]  = desc_op[c] == cre_pkg::DESC_PEER_RESTART;
        assign needs_a[c]     = !(desc_op[c] == cre_pkg::DESC_COPY && desc_b_peer[c]);
        assign needs_b[c]     = desc_op[c] == cre_pkg::DESC_REDUCE || desc_b_peer[c];
        assign reads_b[c]     = desc_op[c] == cre_pkg::DESC_REDUCE && !desc_b_peer[c];
        assign chunk_last[c]  = remaining[c] <= 16'd4;
        assign chunk_beats[c] = chunk_last[c] ? remaining[c][2:0] : 3'd4;
        assign chunk_fmt[c]   = desc_fmt[c] == 2'd3 ? cre_pkg::FMT_FP32 : desc_fmt[c];

        always_comb begin
            if (desc_op[c] == cre_pkg::DESC_REDUCE) begin
                chunk_op[c] = cre_pkg::DRAIN_SUM;
            end else if (desc_b_peer[c]) begin
                chunk_op[c] = cre_pkg::DRAIN_PASS_B;
            end else begin
                chunk_op[c] = cre_pkg::DRAIN_PASS_A;
            end
        end
    end

    // Slot rings, peer numbers and B fills in flight
    logic [1:0][3:0] alloc_pointer;
    logic            any_held;
    logic [4:0]      in_number;
    logic [4:0]      out_number;
    logic            fence_pending;
    logic [7:0]      b_in_flight;
    logic            b_in_flight_peer;
    logic            next_job_valid;
    logic            prefer_incoming;

    assign any_held = |slot_held;

    // Slots held or writes not yet reported, so earlier descriptors have not all completed
    logic earlier_open;

    assign earlier_open = any_held | writes_outstanding;

    // The other register holds an older descriptor
    logic [1:0] other_older;

    assign other_older[LOCAL]    = desc_valid[INCOMING] & incoming_older;
    assign other_older[INCOMING] = desc_valid[LOCAL] & ~incoming_older;

    // Decode and allocation conditions
    logic [1:0] start_blocked;
    logic [1:0] held_back;
    logic [1:0] slot_free;
    logic [1:0] b_kind_free;
    logic [1:0] job_free;
    logic [1:0] can_allocate;
    logic [1:0] allocate;
    logic [1:0] decode_done;
    logic [1:0] finish;

    for (genvar c = 0; c < 2; c++) begin : g_allocate
        localparam int O = 1 - c;

        assign start_blocked[c] = (desc_wait[c] | fence_pending | restart_op[c]) & ~desc_started[c]
                                & (earlier_open | other_older[c]);

        // A younger descriptor waits for the older one's first slot, and
        // for its last slot when the older one is fenced, when both push
        // to the peer (the outgoing stream is in queue order) or when they
        // take operand B of different kinds
        assign held_back[c] = other_older[c]
                            & (~desc_started[O] | desc_fence[O] | (desc_d_peer[O] & desc_d_peer[c])
                               | (needs_b[O] & needs_b[c] & (desc_b_peer[O] ^ desc_b_peer[c])));

        assign slot_free[c]   = ~slot_held[{1'(c), alloc_pointer[c]}];
        assign b_kind_free[c] = ~needs_b[c] | (b_in_flight == 8'd0) | (b_in_flight_peer == desc_b_peer[c]);
        assign job_free[c]    = ~needs_a[c] | ~next_job_valid;

        assign can_allocate[c] = desc_valid[c] & traffic[c] & ~start_blocked[c] & ~held_back[c]
                               & slot_free[c] & b_kind_free[c] & job_free[c];

        assign decode_done[c] = desc_valid[c] & ~traffic[c] & ~start_blocked[c] & ~held_back[c];
        assign finish[c]      = decode_done[c] | (allocate[c] & chunk_last[c]);
    end

    // One slot a cycle, alternating when both registers can take one
    assign allocate[LOCAL]    = can_allocate[LOCAL] & (~can_allocate[INCOMING] | ~prefer_incoming);
    assign allocate[INCOMING] = can_allocate[INCOMING] & (~can_allocate[LOCAL] | prefer_incoming);

    // Pop into the register of the head's class
    logic head_incoming;
    logic head_set_base;
    logic [1:0] pop;

    assign head_incoming = (queue_descriptor[1:0] == cre_pkg::DESC_COPY || queue_descriptor[1:0] == cre_pkg::DESC_REDUCE)
                         && queue_descriptor[4];
    assign head_set_base = queue_descriptor[1:0] == cre_pkg::DESC_SET_BASE;

    assign queue_pop       = queue_valid & (head_incoming ? (~desc_valid[INCOMING] | finish[INCOMING])
                                                          : (~desc_valid[LOCAL] | finish[LOCAL]));
    assign pop[LOCAL]    = queue_pop & ~head_incoming;
    assign pop[INCOMING] = queue_pop & head_incoming;

    // A peer restart waits until no slot is held and no write is
    // outstanding, so every number is closed and no chunk of either stream
    // is in flight. Only the local register takes one.
    assign peer_restart = decode_done[LOCAL] & restart_op[LOCAL];

    logic [7:0] grants_pending;

    always_ff @(posedge clk) begin
        if (rst_n && peer_restart) begin
            assert (number_open == 32'd0 && grants_pending == 8'd0 && b_in_flight == 8'd0);
        end
    end

    // The base changes at the pop of a set-base, so every descriptor behind
    // it takes the new base at its own pop and every one ahead keeps the old
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            desc_valid     <= '0;
            incoming_older <= 1'b0;
            base           <= '0;
            popped         <= '0;
        end else begin
            for (int c = 0; c < 2; c++) begin
                if (pop[c]) begin
                    desc_valid[c] <= 1'b1;
                end else if (finish[c]) begin
                    desc_valid[c] <= 1'b0;
                end
            end
            if (pop[LOCAL]) begin
                incoming_older <= 1'b1;
            end else if (pop[INCOMING]) begin
                incoming_older <= 1'b0;
            end
            if (queue_pop && head_set_base) begin
                base <= queue_descriptor[57:32];
            end
            if (queue_pop) begin
                popped <= popped + 16'd1;
            end
        end
    end

    for (genvar c = 0; c < 2; c++) begin : g_register
        always_ff @(posedge clk) begin
            if (pop[c]) begin
                desc_op[c]      <= queue_descriptor[1:0];
                desc_fmt[c]     <= queue_descriptor[3:2];
                desc_b_peer[c]  <= queue_descriptor[4];
                desc_d_peer[c]  <= queue_descriptor[5];
                desc_wait[c]    <= queue_descriptor[6];
                desc_fence[c]   <= queue_descriptor[7];
                desc_started[c] <= 1'b0;
                remaining[c]    <= queue_descriptor[31:16];
                desc_number[c]  <= popped;
                a_address[c]    <= {base, queue_descriptor[63:32]};
                b_address[c]    <= {base, queue_descriptor[95:64]};
                d_address[c]    <= {base, queue_descriptor[127:96]};
            end else if (allocate[c]) begin
                desc_started[c] <= 1'b1;
                remaining[c]    <= remaining[c] - 16'(chunk_beats[c]);
                a_address[c]    <= a_address[c] + 58'd4;
                b_address[c]    <= b_address[c] + 58'd4;
                d_address[c]    <= d_address[c] + 58'd4;
            end
        end
    end

    // Slot allocation
    logic any_allocate;

    assign any_allocate = |allocate;
    assign alloc_valid  = any_allocate;
    assign alloc_slot   = allocate[INCOMING] ? {1'b1, alloc_pointer[INCOMING]} : {1'b0, alloc_pointer[LOCAL]};
    assign map_valid    = allocate[INCOMING];
    assign map_number   = in_number;
    assign map_slot     = {1'b1, alloc_pointer[INCOMING]};

    // A number comes back only 32 peer chunks later, and at most 16 are
    // open, one for each incoming slot, so it is closed by then
    always_ff @(posedge clk) begin
        if (rst_n && map_valid) begin
            assert (!number_open[in_number]);
        end
    end

    logic [2:0] alloc_beats;
    logic       alloc_needs_b;
    logic       alloc_b_peer;
    logic       alloc_d_peer;

    assign alloc_beats   = allocate[INCOMING] ? chunk_beats[INCOMING] : chunk_beats[LOCAL];
    assign alloc_needs_b = allocate[INCOMING] ? needs_b[INCOMING] : needs_b[LOCAL];
    assign alloc_b_peer  = allocate[INCOMING] ? desc_b_peer[INCOMING] : desc_b_peer[LOCAL];
    assign alloc_d_peer  = allocate[INCOMING] ? desc_d_peer[INCOMING] : desc_d_peer[LOCAL];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            alloc_pointer    <= '0;
            prefer_incoming  <= 1'b0;
            in_number        <= '0;
            out_number       <= '0;
            fence_pending    <= 1'b0;
            b_in_flight      <= '0;
            b_in_flight_peer <= 1'b0;
        end else begin
            for (int c = 0; c < 2; c++) begin
                if (allocate[c]) begin
                    alloc_pointer[c] <= alloc_pointer[c] + 4'd1;
                end
            end
            if (any_allocate) begin
                prefer_incoming <= allocate[LOCAL];
            end
            if (peer_restart) begin
                in_number  <= '0;
                out_number <= '0;
            end else begin
                if (map_valid) begin
                    in_number <= in_number + 5'd1;
                end
                if (any_allocate & alloc_d_peer) begin
                    out_number <= out_number + 5'd1;
                end
            end
            if (|(allocate & chunk_last & desc_fence)) begin
                fence_pending <= 1'b1;
            end else if (!earlier_open) begin
                fence_pending <= 1'b0;
            end
            // B beats count from the allocation, grants still to send included
            b_in_flight <= b_in_flight + (any_allocate & alloc_needs_b ? 8'(alloc_beats) : 8'd0)
                                       - 8'(b_written);
            if (any_allocate & alloc_needs_b) begin
                b_in_flight_peer <= alloc_b_peer;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rst_n) begin
            assert (!(b_written && b_in_flight == 8'd0));
            assert (b_in_flight <= 8'd64);
        end
    end

    // Slot table, each ring written from its own register
    logic [31:0][15:0] slot_number;

    always_ff @(posedge clk) begin
        for (int s = 0; s < 32; s++) begin
            if (allocate[s / 16] && alloc_pointer[s / 16] == 4'(s % 16)) begin
                slot_beats[s]      <= chunk_beats[s / 16];
                slot_needs_a[s]    <= needs_a[s / 16];
                slot_needs_b[s]    <= needs_b[s / 16];
                slot_b_peer[s]     <= desc_b_peer[s / 16];
                slot_d_peer[s]     <= desc_d_peer[s / 16];
                slot_op[s]         <= chunk_op[s / 16];
                slot_fmt[s]        <= chunk_fmt[s / 16];
                slot_in_number[s]  <= in_number;
                slot_out_number[s] <= out_number;
                slot_address[s]    <= d_address[s / 16];
                slot_number[s]     <= desc_number[s / 16];
            end
        end
    end

    // Completions in queue order. Each ring frees its slots in order, so
    // the oldest unfinished descriptor of a class owns its ring's oldest held
    // slot, or else sits in the class's decode register. Everything older
    // than the older of the two has finished, and the count follows it at
    // up to 7 a cycle. Each step is registered, which only delays a count.
    logic [1:0][15:0] front;
    logic [15:0]      target;
    logic [15:0]      counted;
    logic [2:0]       done_added;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            front <= '0;
        end else begin
            for (int c = 0; c < 2; c++) begin
                if (slot_held[{1'(c), retire_pointer[c]}]) begin
                    front[c] <= slot_number[{1'(c), retire_pointer[c]}];
                end else if (desc_valid[c]) begin
                    front[c] <= desc_number[c];
                end else begin
                    front[c] <= popped;
                end
            end
        end
    end

    // Both fronts and the target lie between the count and the next number to be popped
    logic [1:0][15:0] front_distance;
    logic             local_first;
    logic [15:0]      behind;
    logic [2:0]       count_step;

    assign front_distance[LOCAL]    = front[LOCAL] - counted;
    assign front_distance[INCOMING] = front[INCOMING] - counted;
    assign local_first              = front_distance[LOCAL] < front_distance[INCOMING];
    assign behind                   = target - counted;
    assign count_step               = behind > 16'd7 ? 3'd7 : behind[2:0];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            target     <= '0;
            counted    <= '0;
            done_added <= '0;
        end else begin
            target     <= local_first ? front[LOCAL] : front[INCOMING];
            counted    <= counted + 16'(count_step);
            done_added <= count_step;
        end
    end

    always_ff @(posedge clk) begin
        if (rst_n) begin
            assert (front_distance[LOCAL] <= 16'(popped - counted));
            assert (front_distance[INCOMING] <= 16'(popped - counted));
            assert (behind <= 16'(popped - counted));
        end
    end

    // Completions waiting for their writes to be reported. Each entry holds
    // the number of writes sent when its completions happened, which covers
    // every write of theirs because a slot retires at least one cycle after
    // its last write is sent. An event joins the youngest entry when no write
    // was sent in between, or when the queue is full, in which case it
    // raises that entry's count of writes. That only delays completions.
    // Completion counts run modulo 65536 like COMPLETED, so none is lost
    // however many pile up behind a slow report.
    logic [3:0][9:0]  wait_sent;
    logic [3:0][15:0] wait_count;
    logic [3:0]       wait_valid;
    logic [3:0]       wait_reached;
    logic [1:0]       wait_head;
    logic [1:0]       wait_tail;
    logic [1:0]       wait_youngest;
    logic             wait_pop;
    logic             wait_join;
    logic             wait_skip;
    logic             wait_push;
    logic [3:0]       wait_write;
    logic [3:0][9:0]  wait_behind;

    // With every write reported, the entries still queued are complete as
    // well, so an event can pass them and go straight to the count
    assign wait_skip     = (done_added != 3'd0) & (writes_sent == writes_done);
    assign wait_youngest = wait_tail - 2'd1;
    assign wait_pop      = wait_valid[wait_head] & wait_reached[wait_head];
    assign wait_join     = (done_added != 3'd0) & ~wait_skip & wait_valid[wait_youngest]
                         & ((&wait_valid) | (wait_sent[wait_youngest] == writes_sent));
    assign wait_push     = (done_added != 3'd0) & ~wait_skip & ~wait_join;

    always_comb begin
        for (int k = 0; k < 4; k++) begin
            wait_write[k]  = (wait_join & wait_youngest == 2'(k)) | (wait_push & wait_tail == 2'(k));
            wait_behind[k] = writes_done - wait_sent[k];
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            wait_valid   <= '0;
            wait_reached <= '0;
            wait_head    <= '0;
            wait_tail    <= '0;
        end else begin
            for (int k = 0; k < 4; k++) begin
                if (wait_push && wait_tail == 2'(k)) begin
                    wait_valid[k] <= 1'b1;
                end else if (wait_pop && wait_head == 2'(k)) begin
                    wait_valid[k] <= 1'b0;
                end
                wait_reached[k] <= wait_valid[k] & ~wait_write[k] & ~wait_behind[k][9]
                                 & ~(wait_pop && wait_head == 2'(k));
            end
            if (wait_push) begin
                wait_tail <= wait_tail + 2'd1;
            end
            if (wait_pop) begin
                wait_head <= wait_head + 2'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int k = 0; k < 4; k++) begin
            if (wait_write[k]) begin
                wait_sent[k] <= writes_sent;
            end
            if (wait_join && wait_youngest == 2'(k)) begin
                wait_count[k] <= wait_count[k] + 16'(done_added);
            end else if (wait_push && wait_tail == 2'(k)) begin
                wait_count[k] <= 16'(done_added);
            end
        end
    end

    // Reported completions, sent to the crossing two at most a cycle
    logic [15:0] done_pending;
    logic [15:0] done_popped;
    logic [2:0]  done_skipped;
    logic [1:0]  done_sent;

    assign done_popped  = wait_pop ? wait_count[wait_head] : 16'd0;
    assign done_skipped = wait_skip ? done_added : 3'd0;

    assign done_sent = done_pending > 16'd1 ? 2'd2 : done_pending[1:0];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            done_pending <= '0;
            done_count   <= '0;
        end else begin
            done_pending <= done_pending + done_popped + 16'(done_skipped) - 16'(done_sent);
            done_count   <= done_sent;
        end
    end

    // Peer credits, one a cycle for every beat of a mapped chunk, from the
    // cycle after its allocation and never before the credits open after reset
    logic [7:0] grants_due;
    logic       grant;

    assign grants_due = grants_pending + (map_valid ? 8'(chunk_beats[INCOMING]) : 8'd0);
    assign grant      = credit_open & (grants_due != 8'd0);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            grants_pending <= '0;
            prx_credit     <= 1'b0;
        end else begin
            grants_pending <= grants_due - 8'(grant);
            prx_credit     <= grant;
        end
    end

    // At most 16 incoming chunks of 4 beats are granted and not yet used
    always_ff @(posedge clk) begin
        if (rst_n) begin
            assert (grants_pending <= 8'd64);
        end
    end

    // Read job waiting for the read stage, from whichever register allocated
    logic        next_job_reads_b;
    logic [4:0]  next_job_slot;
    logic [1:0]  next_job_last;
    logic [57:0] next_job_a_address;
    logic [57:0] next_job_b_address;
    logic        take_job;
    logic [1:0]  new_job;

    assign new_job = allocate & needs_a;

    // Read stage, offering one read of the current operand and beat
    logic        read_active;
    logic        read_b;
    logic        read_reads_b;
    logic [4:0]  read_slot;
    logic [1:0]  read_beat;
    logic [1:0]  read_last;
    logic [57:0] read_b_start;
    logic [57:0] read_next;
    logic        operand_done;
    logic        job_done;

    assign operand_done = read_issue & (read_beat == read_last);
    assign job_done     = operand_done & (read_b | ~read_reads_b);
    assign take_job     = next_job_valid & (~read_active | job_done);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            next_job_valid <= 1'b0;
            read_active    <= 1'b0;
        end else begin
            if (new_job != 2'd0) begin
                next_job_valid <= 1'b1;
            end else if (take_job) begin
                next_job_valid <= 1'b0;
            end
            if (take_job) begin
                read_active <= 1'b1;
            end else if (job_done) begin
                read_active <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (new_job[INCOMING]) begin
            next_job_reads_b   <= reads_b[INCOMING];
            next_job_slot      <= {1'b1, alloc_pointer[INCOMING]};
            next_job_last      <= 2'(chunk_beats[INCOMING] - 3'd1);
            next_job_a_address <= a_address[INCOMING];
            next_job_b_address <= b_address[INCOMING];
        end else if (new_job[LOCAL]) begin
            next_job_reads_b   <= reads_b[LOCAL];
            next_job_slot      <= {1'b0, alloc_pointer[LOCAL]};
            next_job_last      <= 2'(chunk_beats[LOCAL] - 3'd1);
            next_job_a_address <= a_address[LOCAL];
            next_job_b_address <= b_address[LOCAL];
        end
    end

    always_ff @(posedge clk) begin
        if (take_job) begin
            read_b       <= 1'b0;
            read_reads_b <= next_job_reads_b;
            read_slot    <= next_job_slot;
            read_beat    <= 2'd0;
            read_last    <= next_job_last;
            read_next    <= next_job_a_address;
            read_b_start <= next_job_b_address;
        end else if (operand_done) begin
            read_b    <= 1'b1;
            read_beat <= 2'd0;
            read_next <= read_b_start;
        end else if (read_issue) begin
            read_beat <= read_beat + 2'd1;
            read_next <= read_next + 58'd1;
        end
    end

    assign read_valid   = read_active;
    assign read_address = read_next;
    assign read_entry   = {read_b, read_slot, read_beat};

    // Work in flight, for the control clock gate
    assign busy = (desc_valid != 2'd0) | fence_pending | next_job_valid | read_active
                | (b_in_flight != 8'd0) | (grants_pending != 8'd0) | prx_credit
                | (counted != popped) | (done_added != 3'd0)
                | (wait_valid != 4'd0) | (done_pending != 16'd0) | (done_count != 2'd0);

endmodule
