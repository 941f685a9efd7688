// Drain: beat commands to the slices and the write requests that follow them
//
// The drain sends one beat command per cycle to all slices whenever a beat
// is ready, and takes the next chunk in the cycle that the last beat of the
// current one goes, so chunks follow without a gap. Each beat's {slot, beat}
// runs down a delay line matched to the slices and, 10 cycles after the
// command, looks up the write address in the slot table. A beat that finds
// no request credit at the port is dropped together with every beat behind
// it, and the drain sends them all again from its replay buffer.
module cre_drain (
    input  logic              clk,
    input  logic              rst_n,

    input  logic              pick_valid,
    input  logic [4:0]        pick_slot,
    input  logic [2:0]        pick_beats,
    input  logic [1:0]        pick_op,
    input  logic [1:0]        pick_fmt,
    output logic              pick_take,

    output logic              write_want,
    output logic              write_send,
    output logic              write_kill,
    input  logic              write_credit,
    input  logic              credit_ready,

    output logic              drain_valid,
    output logic [6:0]        drain_addr,
    output logic [1:0]        drain_op,
    output logic [1:0]        drain_fmt,
    output logic              result_capture,

    input  logic [31:0]       slot_d_peer,
    input  logic [31:0][4:0]  slot_out_number,
    input  logic [31:0][57:0] slot_address,

    output logic              write_valid,
    output logic              write_peer,
    output logic [57:0]       write_address,
    output logic [6:0]        write_tag,
    output logic              write_done,
    output logic [4:0]        write_done_slot,

    output logic              busy
);

    // Chunk in progress, holding the beats after the one sent
    logic       current_valid;
    logic [4:0] current_slot;
    logic [1:0] current_beat;
    logic [1:0] current_last;
    logic [1:0] current_op;
    logic [1:0] current_fmt;

    // Replay buffer of the beats sent and not yet written, oldest at head.
    // Beats from send_pointer to tail are sent again before any new beat.
    logic [15:0][4:0] replay_slot;
    logic [15:0][1:0] replay_beat;
    logic [15:0]      replay_last;
    logic [15:0][1:0] replay_op;
    logic [15:0][1:0] replay_fmt;
    logic [3:0]       head;
    logic [3:0]       send_pointer;
    logic [3:0]       tail;
    logic             replaying;

    // A dropped write stops the drain for one cycle while the line is
    // cleared, then until a request credit is in hand again
    logic kill;
    logic stall;
    logic resume;

    assign replaying = send_pointer != tail;
    assign resume    = ~kill & (~stall | credit_ready);

    logic       send;
    logic       send_new;
    logic [4:0] send_slot;
    logic [1:0] send_beat;
    logic       send_last;
    logic [1:0] send_op;
    logic [1:0] send_fmt;

    assign send       = resume & (replaying | current_valid | pick_valid);
    assign send_new   = send & ~replaying;
    assign pick_take  = send_new & ~current_valid;
    assign write_want = replaying | current_valid | pick_valid | kill;
    assign write_send = send;
    assign write_kill = kill;

    always_comb begin
        if (replaying) begin
            send_slot = replay_slot[send_pointer];
            send_beat = replay_beat[send_pointer];
            send_last = replay_last[send_pointer];
            send_op   = replay_op[send_pointer];
            send_fmt  = replay_fmt[send_pointer];
        end else if (current_valid) begin
            send_slot = current_slot;
            send_beat = current_beat;
            send_last = current_beat == current_last;
            send_op   = current_op;
            send_fmt  = current_fmt;
        end else begin
            send_slot = pick_slot;
            send_beat = 2'd0;
            send_last = pick_beats == 3'd1;
            send_op   = pick_op;
            send_fmt  = pick_fmt;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            current_valid <= 1'b0;
        end else if (send_new) begin
            current_valid <= ~send_last;
        end
    end

    always_ff @(posedge clk) begin
        if (send_new) begin
            if (current_valid) begin
                current_beat <= current_beat + 2'd1;
            end else begin
                current_slot <= pick_slot;
                current_beat <= 2'd1;
                current_last <= 2'(pick_beats - 3'd1);
                current_op   <= pick_op;
                current_fmt  <= pick_fmt;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (send_new) begin
            replay_slot[tail] <= send_slot;
            replay_beat[tail] <= send_beat;
            replay_last[tail] <= send_last;
            replay_op[tail]   <= send_op;
            replay_fmt[tail]  <= send_fmt;
        end
    end

    // Write at the port, or a miss that drops the line
    logic write_issue;
    logic write_miss;

    assign write_issue = write_valid & write_credit;
    assign write_miss  = write_valid & ~write_credit;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            head         <= '0;
            send_pointer <= '0;
            tail         <= '0;
            kill         <= 1'b0;
            stall        <= 1'b0;
        end else begin
            if (write_issue) begin
                head <= head + 4'd1;
            end
            if (kill) begin
                send_pointer <= head;
            end else if (send) begin
                send_pointer <= send_pointer + 4'd1;
            end
            if (send_new) begin
                tail <= tail + 4'd1;
            end
            kill  <= write_miss;
            stall <= kill | (stall & ~credit_ready);
        end
    end

    // At most 12 beats are between send and write, so the buffer never fills
    always_ff @(posedge clk) begin
        if (rst_n && send_new) begin
            assert (4'(tail + 4'd1) != head);
        end
    end

    // Beat command, centre register
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            drain_valid <= 1'b0;
        end else begin
            drain_valid <= send;
        end
    end

    always_ff @(posedge clk) begin
        if (send) begin
            drain_addr <= {send_slot, send_beat};
            drain_op   <= send_op;
            drain_fmt  <= send_fmt;
        end
    end

    // Delay line to the result at the slice pins. The command register is
    // stage 0, and the slices return the result while stage 9 holds the beat.
    localparam int DEPTH = 9;

    logic [DEPTH:1]      line_valid;
    logic [DEPTH:1][6:0] line_addr;
    logic [DEPTH:1]      line_last;
    logic                drain_last;

    always_ff @(posedge clk) begin
        if (send) begin
            drain_last <= send_last;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            line_valid <= '0;
        end else if (kill) begin
            line_valid <= '0;
        end else begin
            line_valid <= {line_valid[DEPTH-1:1], drain_valid};
        end
    end

    always_ff @(posedge clk) begin
        line_addr <= {line_addr[DEPTH-1:1], drain_addr};
        line_last <= {line_last[DEPTH-1:1], drain_last};
    end

    assign result_capture = line_valid[DEPTH];

    // Slot table lookup while the result is captured below the slices
    logic        lookup_valid;
    logic [4:0]  lookup_slot;
    logic [1:0]  lookup_beat;
    logic        lookup_last;
    logic        lookup_peer;
    logic [4:0]  lookup_number;
    logic [57:0] lookup_address;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            lookup_valid <= 1'b0;
        end else begin
            lookup_valid <= line_valid[DEPTH] & ~kill;
        end
    end

    always_ff @(posedge clk) begin
        if (line_valid[DEPTH]) begin
            lookup_slot    <= line_addr[DEPTH][6:2];
            lookup_beat    <= line_addr[DEPTH][1:0];
            lookup_last    <= line_last[DEPTH];
            lookup_peer    <= slot_d_peer[line_addr[DEPTH][6:2]];
            lookup_number  <= slot_out_number[line_addr[DEPTH][6:2]];
            lookup_address <= slot_address[line_addr[DEPTH][6:2]];
        end
    end

    // Write request, into the port registers at the end of this cycle. The
    // beat behind a dropped one is dropped in the cycle after it.
    assign write_valid     = lookup_valid & ~kill;
    assign write_peer      = lookup_peer;
    assign write_address   = lookup_address + 58'(lookup_beat);
    assign write_tag       = lookup_peer ? {lookup_number, lookup_beat} : 7'd0;
    assign write_done      = write_issue & lookup_last;
    assign write_done_slot = lookup_slot;

    // Beats in flight or waiting for a credit, for the control clock gate
    assign busy = current_valid | replaying | (head != tail) | kill | stall
                | drain_valid | (line_valid != '0) | lookup_valid;

endmodule
