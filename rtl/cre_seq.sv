// Sequencer: descriptor decode, chunk slots, peer grants and read generation
//
// Descriptors are taken from the queue in order. Set-base, peer restart and
// zero-length ones complete at decode, and a copy or reduce is cut into
// chunks of up to four beats, each given the next slot in ring order with
// its attributes in the slot table. A chunk with a peer operand maps its
// incoming chunk number to the slot and is granted one peer credit per
// beat. A chunk with local reads hands them to the read stage, which
// offers one read a cycle to the request port, all A beats of the chunk
// before its B beats. Completions wait in a short queue until the fabric
// has reported every write sent before them, and then go to the crossing.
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
    input  logic [31:0]         number_open,
    output logic                map_valid,
    output logic [4:0]          map_number,
    output logic [4:0]          map_slot,
    input  logic                b_written,
    output logic                alloc_valid,
    output logic [4:0]          alloc_slot,
    input  logic                retire_valid,
    input  logic [4:0]          retire_slot,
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

    // Descriptor in decode
    logic        desc_valid;
    logic [1:0]  desc_op;
    logic [1:0]  desc_fmt;
    logic        desc_b_peer;
    logic        desc_d_peer;
    logic        desc_wait;
    logic        desc_fence;
    logic        desc_started;
    logic [15:0] remaining;
    logic [25:0] desc_base_field;
    logic [57:0] a_address;
    logic [57:0] b_address;
    logic [57:0] d_address;
    logic [25:0] base;

    logic       traffic;
    logic       restart_op;
    logic       needs_a;
    logic       needs_b;
    logic       reads_b;
    logic [1:0] chunk_op;
    logic [1:0] chunk_fmt;
    logic [2:0] chunk_beats;
    logic       chunk_last;

    assign traffic     = (desc_op == cre_pkg::DESC_COPY || desc_op == cre_pkg::DESC_REDUCE) && remaining != 16'd0;
    assign restart_op  = desc_op == cre_pkg::DESC_PEER_RESTART;
    assign needs_a     = !(desc_op == cre_pkg::DESC_COPY && desc_b_peer);
    assign needs_b     = desc_op == cre_pkg::DESC_REDUCE || desc_b_peer;
    assign reads_b     = desc_op == cre_pkg::DESC_REDUCE && !desc_b_peer;
    assign chunk_last  = remaining <= 16'd4;
    assign chunk_beats = chunk_last ? remaining[2:0] : 3'd4;

    always_comb begin
        if (desc_op == cre_pkg::DESC_REDUCE) begin
            chunk_op = cre_pkg::DRAIN_SUM;
        end else if (desc_b_peer) begin
            chunk_op = cre_pkg::DRAIN_PASS_B;
        end else begin
            chunk_op = cre_pkg::DRAIN_PASS_A;
        end
    end

    assign chunk_fmt = desc_fmt == 2'd3 ? cre_pkg::FMT_FP32 : desc_fmt;

    // Slot ring, peer numbers and B fills in flight
    logic [4:0] alloc_pointer;
    logic [4:0] youngest;
    logic       any_held;
    logic [4:0] in_number;
    logic [4:0] out_number;
    logic       fence_pending;
    logic [7:0] b_in_flight;
    logic       b_in_flight_peer;
    logic       next_job_valid;

    assign youngest = alloc_pointer - 5'd1;
    assign any_held = |slot_held;

    // Slots held or writes not yet reported, so earlier descriptors have not all completed
    logic earlier_open;

    assign earlier_open = any_held | writes_outstanding;

    // Decode and allocation conditions
    logic start_blocked;
    logic slot_free;
    logic b_kind_free;
    logic job_free;
    logic allocate;
    logic attach;
    logic attach_full;
    logic decode_done;
    logic finish;

    logic [31:0][1:0] trailing;
    logic [31:0]      slot_last;

    assign start_blocked = (desc_wait | fence_pending | restart_op) & ~desc_started & earlier_open;
    assign slot_free     = ~slot_held[alloc_pointer];
    assign b_kind_free   = ~needs_b | (b_in_flight == 8'd0) | (b_in_flight_peer == desc_b_peer);
    assign job_free      = ~needs_a | ~next_job_valid;

    assign allocate = desc_valid & traffic & ~start_blocked
                    & slot_free & b_kind_free & job_free;

    // A descriptor that completes at decode while older slots are held is
    // counted when the youngest of them retires
    assign attach      = slot_held[youngest] & ~(retire_valid & retire_slot == youngest);
    assign attach_full = attach & (trailing[youngest] == 2'd3);
    assign decode_done = desc_valid & ~traffic & ~start_blocked & ~attach_full;

    assign finish    = decode_done | (allocate & chunk_last);
    assign queue_pop = queue_valid & (~desc_valid | finish);

    // Set-base takes effect for the descriptor popped in the same cycle
    logic        set_base;
    logic [25:0] base_next;

    assign set_base  = decode_done & desc_op == cre_pkg::DESC_SET_BASE;
    assign base_next = set_base ? desc_base_field : base;

    // A peer restart waits until no slot is held and no write is
    // outstanding, so every number is closed and no chunk of either stream
    // is in flight
    assign peer_restart = decode_done & restart_op;

    always_ff @(posedge clk) begin
        if (rst_n && peer_restart) begin
            assert (number_open == 32'd0 && grants_pending == 8'd0 && b_in_flight == 8'd0);
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            desc_valid <= 1'b0;
            base       <= '0;
        end else begin
            if (queue_pop) begin
                desc_valid <= 1'b1;
            end else if (finish) begin
                desc_valid <= 1'b0;
            end
            base <= base_next;
        end
    end

    always_ff @(posedge clk) begin
        if (queue_pop) begin
            desc_op         <= queue_descriptor[1:0];
            desc_fmt        <= queue_descriptor[3:2];
            desc_b_peer     <= queue_descriptor[4];
            desc_d_peer     <= queue_descriptor[5];
            desc_wait       <= queue_descriptor[6];
            desc_fence      <= queue_descriptor[7];
            desc_started    <= 1'b0;
            remaining       <= queue_descriptor[31:16];
            desc_base_field <= queue_descriptor[57:32];
            a_address       <= {base_next, queue_descriptor[63:32]};
            b_address       <= {base_next, queue_descriptor[95:64]};
            d_address       <= {base_next, queue_descriptor[127:96]};
        end else if (allocate) begin
            desc_started <= 1'b1;
            remaining    <= remaining - 16'(chunk_beats);
            a_address    <= a_address + 58'd4;
            b_address    <= b_address + 58'd4;
            d_address    <= d_address + 58'd4;
        end
    end

    // Slot allocation
    assign alloc_valid = allocate;
    assign alloc_slot  = alloc_pointer;
    assign map_valid   = allocate & desc_b_peer;
    assign map_number  = in_number;
    assign map_slot    = alloc_pointer;

    // A number comes back only 32 peer chunks later, when its last chunk's
    // slot has already been retired and given out again, so it is closed by then
    always_ff @(posedge clk) begin
        if (rst_n && map_valid) begin
            assert (!number_open[in_number]);
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            alloc_pointer    <= '0;
            in_number        <= '0;
            out_number       <= '0;
            fence_pending    <= 1'b0;
            b_in_flight      <= '0;
            b_in_flight_peer <= 1'b0;
        end else begin
            if (allocate) begin
                alloc_pointer <= alloc_pointer + 5'd1;
            end
            if (peer_restart) begin
                in_number  <= '0;
                out_number <= '0;
            end else begin
                if (allocate & desc_b_peer) begin
                    in_number <= in_number + 5'd1;
                end
                if (allocate & desc_d_peer) begin
                    out_number <= out_number + 5'd1;
                end
            end
            if (allocate & chunk_last & desc_fence) begin
                fence_pending <= 1'b1;
            end else if (!earlier_open) begin
                fence_pending <= 1'b0;
            end
            b_in_flight <= b_in_flight + (allocate & needs_b ? 8'(chunk_beats) : 8'd0)
                                       - 8'(b_written);
            if (allocate & needs_b) begin
                b_in_flight_peer <= desc_b_peer;
            end
        end
    end

    // Slot table
    always_ff @(posedge clk) begin
        if (allocate) begin
            slot_beats[alloc_pointer]      <= chunk_beats;
            slot_needs_a[alloc_pointer]    <= needs_a;
            slot_needs_b[alloc_pointer]    <= needs_b;
            slot_b_peer[alloc_pointer]     <= desc_b_peer;
            slot_d_peer[alloc_pointer]     <= desc_d_peer;
            slot_op[alloc_pointer]         <= chunk_op;
            slot_fmt[alloc_pointer]        <= chunk_fmt;
            slot_in_number[alloc_pointer]  <= in_number;
            slot_out_number[alloc_pointer] <= out_number;
            slot_address[alloc_pointer]    <= d_address;
            slot_last[alloc_pointer]       <= chunk_last;
        end
    end

    // Completions in queue order
    logic [2:0] done_added;

    always_comb begin
        done_added = 3'd0;
        if (retire_valid) begin
            done_added = 3'(slot_last[retire_slot]) + 3'(trailing[retire_slot]);
        end
        if (decode_done & ~attach) begin
            done_added = done_added + 3'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            trailing <= '0;
        end else if (allocate) begin
            trailing[alloc_pointer] <= 2'd0;
        end else if (decode_done & attach) begin
            trailing[youngest] <= trailing[youngest] + 2'd1;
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
    logic [7:0] grants_pending;
    logic [7:0] grants_due;
    logic       grant;

    assign grants_due = grants_pending + (map_valid ? 8'(chunk_beats) : 8'd0);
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

    // Read job waiting for the read stage
    logic        next_job_reads_b;
    logic [4:0]  next_job_slot;
    logic [1:0]  next_job_last;
    logic [57:0] next_job_a_address;
    logic [57:0] next_job_b_address;
    logic        take_job;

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
            if (allocate & needs_a) begin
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
        if (allocate & needs_a) begin
            next_job_reads_b   <= reads_b;
            next_job_slot      <= alloc_pointer;
            next_job_last      <= 2'(chunk_beats - 3'd1);
            next_job_a_address <= a_address;
            next_job_b_address <= b_address;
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
    assign busy = desc_valid | fence_pending | next_job_valid | read_active
                | (b_in_flight != 8'd0) | (grants_pending != 8'd0) | prx_credit
                | (wait_valid != 4'd0) | (done_pending != 16'd0) | (done_count != 2'd0);

endmodule
