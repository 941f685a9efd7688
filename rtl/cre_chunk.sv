// Chunk counters, push credits, release and slot retirement
//
// Each slot counts the beats of operand A and B written to staging. A
// complete chunk bound for local memory is eligible for the drain at once,
// and one bound for the peer only when it carries the next outgoing chunk
// number and the push credits cover all of its beats, which it takes at its
// release. The drain takes that chunk and the local-bound ones in turn, and
// the local-bound ones of the two rings in turn, each ring offering its
// oldest counted from its own retire pointer. Each ring frees its slots in
// its own order once the last write of their chunk has been sent.
module cre_chunk (
    input  logic             clk,
    input  logic             rst_n,

    input  logic             alloc_valid,
    input  logic [4:0]       alloc_slot,
    input  logic             peer_restart,
    input  logic             push_credit,
    input  logic [31:0][2:0] slot_beats,
    input  logic [31:0]      slot_needs_a,
    input  logic [31:0]      slot_needs_b,
    input  logic [31:0]      slot_b_peer,
    input  logic [31:0]      slot_d_peer,
    input  logic [31:0][1:0] slot_op,
    input  logic [31:0][1:0] slot_fmt,
    input  logic [31:0][4:0] slot_in_number,
    input  logic [31:0][4:0] slot_out_number,

    input  logic             a_written,
    input  logic [4:0]       a_written_slot,
    input  logic             b_written,
    input  logic [4:0]       b_written_slot,
    output logic             close_valid,
    output logic [4:0]       close_number,

    output logic             pick_valid,
    output logic [4:0]       pick_slot,
    output logic [2:0]       pick_beats,
    output logic [1:0]       pick_op,
    output logic [1:0]       pick_fmt,
    input  logic             pick_take,

    input  logic             write_done,
    input  logic [4:0]       write_done_slot,
    output logic [31:0]      slot_held,
    output logic [1:0][3:0]  retire_pointer,

    output logic             busy
);

    // Slot state
    logic [31:0]      held;
    logic [31:0]      released;
    logic [31:0]      drained;
    logic [31:0][2:0] a_count;
    logic [31:0][2:0] b_count;
    logic [4:0]       peer_next;

    assign slot_held = held;
    assign busy      = (held != 32'd0) | close_valid;

    // Retire the oldest slot of each ring once drained
    logic [1:0] retire;

    for (genvar c = 0; c < 2; c++) begin : g_retire
        assign retire[c] = held[{1'(c), retire_pointer[c]}] & drained[{1'(c), retire_pointer[c]}];
    end

    // Counts after this cycle's staging writes. Completion is registered
    // with the counts, so release only looks at flops.
    logic [31:0][2:0] a_next;
    logic [31:0][2:0] b_next;
    logic [31:0]      retiring;
    logic [31:0]      complete_next;
    logic [31:0]      complete;
    logic [31:0]      eligible;
    logic [31:0]      peer_go;

    always_comb begin
        for (int s = 0; s < 32; s++) begin
            retiring[s] = retire[s / 16] && retire_pointer[s / 16] == 4'(s % 16);
            a_next[s] = a_count[s] + 3'(a_written && a_written_slot == 5'(s));
            b_next[s] = b_count[s] + 3'(b_written && b_written_slot == 5'(s));
            complete_next[s] = held[s] & ~retiring[s]
                             & (a_next[s] == (slot_needs_a[s] ? slot_beats[s] : 3'd0))
                             & (b_next[s] == (slot_needs_b[s] ? slot_beats[s] : 3'd0));
            eligible[s] = complete[s] & ~released[s] & (~slot_d_peer[s] | peer_go[s]);
        end
    end

    // Peer-bound and local-bound chunks take turns. At most one peer-bound
    // chunk is eligible, so it needs no priority and its take is known
    // early, for the turn and push credit updates below.
    logic [31:0] peer_ready;
    logic        pick_peer;
    logic [31:0] local_ready;
    logic        prefer_peer;

    assign peer_ready  = eligible & slot_d_peer;
    assign local_ready = eligible & ~slot_d_peer;
    assign pick_peer   = (peer_ready != 32'd0) & (prefer_peer | (local_ready == 32'd0));

    always_ff @(posedge clk) begin
        if (rst_n) begin
            assert ($onehot0(peer_ready));
        end
    end

    // Otherwise the oldest local-bound chunk of each ring from its retire
    // pointer: the lowest at or above the pointer, else the lowest of the
    // ring. The mask holds the slots from the pointer up, so no rotation is
    // needed.
    logic [1:0][15:0] upper_mask;
    logic [1:0][15:0] upper;
    logic [1:0][15:0] candidates;
    logic [1:0][15:0] ring_first;
    logic [1:0]       ring_valid;

    for (genvar c = 0; c < 2; c++) begin : g_pick
        assign upper[c]      = local_ready[16*c +: 16] & upper_mask[c];
        assign candidates[c] = (upper[c] != 16'd0) ? upper[c] : local_ready[16*c +: 16];
        assign ring_first[c] = candidates[c] & (~candidates[c] + 16'd1);
        assign ring_valid[c] = local_ready[16*c +: 16] != 16'd0;

        // Mask follows the pointer
        always_ff @(posedge clk) begin
            if (rst_n) begin
                assert (upper_mask[c] == ~((16'd1 << retire_pointer[c]) - 16'd1));
            end
        end
    end

    // The rings take turns when both have a chunk to offer
    logic        prefer_incoming;
    logic        pick_incoming;
    logic [31:0] first;

    assign pick_incoming = ring_valid[1] & (~ring_valid[0] | prefer_incoming);

    always_comb begin
        if (pick_peer) begin
            first = peer_ready;
        end else if (pick_incoming) begin
            first = {ring_first[1], 16'd0};
        end else begin
            first = {16'd0, ring_first[0]};
        end
    end

    always_comb begin
        pick_valid = |eligible;
        pick_slot  = '0;
        pick_beats = '0;
        pick_op    = '0;
        pick_fmt   = '0;
        for (int s = 0; s < 32; s++) begin
            if (first[s]) begin
                pick_slot  = pick_slot | 5'(s);
                pick_beats = pick_beats | slot_beats[s];
                pick_op    = pick_op | slot_op[s];
                pick_fmt   = pick_fmt | slot_fmt[s];
            end
        end
    end

    // Push credits. The peer-bound chunk that can be taken is unique, so its
    // beats are known before the pick. They are taken from the eligible
    // chunk, not from the number match, because a slot just given out still
    // matches with its previous chunk's number for a cycle.
    logic       take_peer;
    logic [6:0] push_count;
    logic [7:0] push_stay;
    logic [7:0] push_take;
    logic [2:0] turn_beats;
    logic [4:0] cover_stay;
    logic [4:0] cover_take;

    assign take_peer = pick_take & pick_peer;
    assign push_stay = 8'(push_count) + 8'(push_credit);
    assign push_take = push_stay - 8'(turn_beats);

    always_comb begin
        turn_beats = '0;
        for (int s = 0; s < 32; s++) begin
            if (peer_ready[s]) begin
                turn_beats = turn_beats | slot_beats[s];
            end
        end
        for (int b = 0; b <= 4; b++) begin
            cover_stay[b] = push_stay >= 8'(b);
            cover_take[b] = push_take >= 8'(b) && push_stay >= 8'(turn_beats);
        end
    end

    // Slots holding the next outgoing chunk number whose beats the push
    // credits after this cycle cover, registered so that the pick
    // starts from flops. A slot's number is written at allocation, long
    // before its chunk can complete, so the cycle of lag is harmless.
    logic [4:0] peer_after;

    assign peer_after = peer_next + 5'd1;

    always_ff @(posedge clk) begin
        for (int s = 0; s < 32; s++) begin
            if (take_peer) begin
                peer_go[s] <= slot_out_number[s] == peer_after && cover_take[slot_beats[s]];
            end else begin
                peer_go[s] <= slot_out_number[s] == peer_next && cover_stay[slot_beats[s]];
            end
        end
    end

    // A peer chunk is taken only with credits for all its beats, it gives up
    // exactly those beats, and the count never passes the 64 beats that the
    // peer's incoming ring grants
    always_ff @(posedge clk) begin
        if (rst_n) begin
            assert (push_count <= 7'd64);
            if (take_peer) begin
                assert (push_stay >= 8'(pick_beats) && turn_beats == pick_beats);
            end
        end
    end

    // Counters
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            held            <= '0;
            complete        <= '0;
            released        <= '0;
            drained         <= '0;
            a_count         <= '0;
            b_count         <= '0;
            retire_pointer  <= '0;
            upper_mask      <= '1;
            prefer_incoming <= 1'b0;
            prefer_peer     <= 1'b0;
            peer_next       <= '0;
            push_count      <= '0;
        end else begin
            for (int s = 0; s < 32; s++) begin
                if (alloc_valid && alloc_slot == 5'(s)) begin
                    held[s]     <= 1'b1;
                    released[s] <= 1'b0;
                    drained[s]  <= 1'b0;
                    a_count[s]  <= '0;
                    b_count[s]  <= '0;
                end else if (retiring[s]) begin
                    held[s] <= 1'b0;
                end else begin
                    if (pick_take && first[s]) begin
                        released[s] <= 1'b1;
                    end
                    if (write_done && write_done_slot == 5'(s)) begin
                        drained[s] <= 1'b1;
                    end
                    a_count[s] <= a_next[s];
                    b_count[s] <= b_next[s];
                end
            end
            complete <= complete_next;
            for (int c = 0; c < 2; c++) begin
                if (retire[c]) begin
                    retire_pointer[c] <= retire_pointer[c] + 4'd1;
                    upper_mask[c]     <= (retire_pointer[c] == 4'd15) ? '1 : upper_mask[c] << 1;
                end
            end
            if (pick_take) begin
                prefer_peer <= ~pick_peer;
            end
            if (pick_take && !pick_peer) begin
                prefer_incoming <= ~pick_incoming;
            end
            // Only comes with no slot held, so no pick in the same cycle
            if (peer_restart) begin
                peer_next <= '0;
            end else if (take_peer) begin
                peer_next <= peer_next + 5'd1;
            end
            push_count <= take_peer ? push_take[6:0] : push_stay[6:0];
        end
    end

    // A peer chunk's number closes with its last B beat, so the number can
    // be mapped again to a later chunk
    logic [2:0] b_count_written;

    assign b_count_written = b_count[b_written_slot] + 3'd1;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            close_valid <= 1'b0;
        end else begin
            close_valid <= b_written & slot_b_peer[b_written_slot]
                         & (b_count_written == slot_beats[b_written_slot]);
        end
    end

    always_ff @(posedge clk) begin
        close_number <= slot_in_number[b_written_slot];
    end

endmodule
