// Chunk counters, release and slot retirement
//
// Each slot counts the beats of operand A and B written to staging. A
// complete chunk bound for local memory is eligible for the drain at once,
// and one bound for the peer only when it carries the next outgoing chunk
// number, so peer writes leave in number order. The drain takes the oldest
// eligible chunk counted from the retire pointer. Slots are freed in ring
// order once the last write of their chunk has been sent.
module cre_chunk (
    input  logic             clk,
    input  logic             rst_n,

    input  logic             alloc_valid,
    input  logic [4:0]       alloc_slot,
    input  logic             peer_restart,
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
    output logic             retire_valid,
    output logic [4:0]       retire_slot,

    output logic             busy
);

    // Slot state
    logic [31:0]      held;
    logic [31:0]      released;
    logic [31:0]      drained;
    logic [31:0][2:0] a_count;
    logic [31:0][2:0] b_count;
    logic [4:0]       retire_pointer;
    logic [4:0]       peer_next;

    assign slot_held = held;
    assign busy      = (held != 32'd0) | close_valid;

    // Retire the oldest slot once drained
    assign retire_valid = held[retire_pointer] & drained[retire_pointer];
    assign retire_slot  = retire_pointer;

    // Counts after this cycle's staging writes. Completion is registered
    // with the counts, so release only looks at flops.
    logic [31:0][2:0] a_next;
    logic [31:0][2:0] b_next;
    logic [31:0]      complete_next;
    logic [31:0]      complete;
    logic [31:0]      eligible;
    logic [31:0]      peer_turn;

    always_comb begin
        for (int s = 0; s < 32; s++) begin
            a_next[s] = a_count[s] + 3'(a_written && a_written_slot == 5'(s));
            b_next[s] = b_count[s] + 3'(b_written && b_written_slot == 5'(s));
            complete_next[s] = held[s] & ~(retire_valid && retire_pointer == 5'(s))
                             & (a_next[s] == (slot_needs_a[s] ? slot_beats[s] : 3'd0))
                             & (b_next[s] == (slot_needs_b[s] ? slot_beats[s] : 3'd0));
            eligible[s] = complete[s] & ~released[s] & (~slot_d_peer[s] | peer_turn[s]);
        end
    end

    // Oldest eligible from the retire pointer: the lowest at or above the
    // pointer, else the lowest of all. The mask holds the slots from the
    // pointer up, so no rotation is needed.
    logic [31:0] upper_mask;
    logic [31:0] upper;
    logic [31:0] candidates;
    logic [31:0] first;

    assign upper      = eligible & upper_mask;
    assign candidates = (upper != 32'd0) ? upper : eligible;
    assign first      = candidates & (~candidates + 32'd1);

    // Mask follows the pointer
    always_ff @(posedge clk) begin
        if (rst_n) begin
            assert (upper_mask == ~((32'd1 << retire_pointer) - 32'd1));
        end
    end

    // Picked chunk bound for the peer, taken from the one-hot pick
    // rather than through pick_slot, which is the longer path
    logic pick_peer;

    assign pick_peer = |(first & slot_d_peer);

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

    // Slots holding the next outgoing chunk number, registered so that the
    // pick starts from flops. A slot's number is written at allocation,
    // long before its chunk can complete, so the cycle of lag is harmless.
    logic [4:0] peer_after;

    assign peer_after = peer_next + 5'd1;

    always_ff @(posedge clk) begin
        for (int s = 0; s < 32; s++) begin
            if (pick_take && pick_peer) begin
                peer_turn[s] <= slot_out_number[s] == peer_after;
            end else begin
                peer_turn[s] <= slot_out_number[s] == peer_next;
            end
        end
    end

    // Counters
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            held           <= '0;
            complete       <= '0;
            released       <= '0;
            drained        <= '0;
            a_count        <= '0;
            b_count        <= '0;
            retire_pointer <= '0;
            upper_mask     <= '1;
            peer_next      <= '0;
        end else begin
            for (int s = 0; s < 32; s++) begin
                if (alloc_valid && alloc_slot == 5'(s)) begin
                    held[s]     <= 1'b1;
                    released[s] <= 1'b0;
                    drained[s]  <= 1'b0;
                    a_count[s]  <= '0;
                    b_count[s]  <= '0;
                end else if (retire_valid && retire_pointer == 5'(s)) begin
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
            if (retire_valid) begin
                retire_pointer <= retire_pointer + 5'd1;
                upper_mask     <= (retire_pointer == 5'd31) ? '1 : upper_mask << 1;
            end
            // Only comes with no slot held, so no pick in the same cycle
            if (peer_restart) begin
                peer_next <= '0;
            end else if (pick_take && pick_peer) begin
                peer_next <= peer_next + 5'd1;
            end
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
