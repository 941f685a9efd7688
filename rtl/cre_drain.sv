// Drain: beat commands to the slices and the write requests that follow them
//
// The drain sends one beat command per cycle to all slices, each after
// reserving one request credit, so the lane pipeline never stalls. The next
// chunk is taken in the cycle that the last beat of the current one goes,
// so chunks follow without a gap. Each beat's {slot, beat} runs down a delay
// line matched to the slices, and 10 cycles after the command it looks up
// the write address, peer flag and chunk number in the slot table.
module cre_drain (
    input  logic              clk,
    input  logic              rst_n,

    input  logic              pick_valid,
    input  logic [4:0]        pick_slot,
    input  logic [2:0]        pick_beats,
    input  logic [1:0]        pick_op,
    input  logic [1:0]        pick_fmt,
    output logic              pick_take,

    output logic              reserve_want,
    input  logic              reserve_grant,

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
    output logic [4:0]        write_done_slot
);

    // Chunk in progress, holding the beats after the one sent
    logic       current_valid;
    logic [4:0] current_slot;
    logic [1:0] current_beat;
    logic [1:0] current_last;
    logic [1:0] current_op;
    logic [1:0] current_fmt;

    logic       send;
    logic [4:0] send_slot;
    logic [1:0] send_beat;
    logic       send_last;

    assign reserve_want = current_valid | pick_valid;
    assign send         = reserve_grant;
    assign pick_take    = send & ~current_valid;
    assign send_slot    = current_valid ? current_slot : pick_slot;
    assign send_beat    = current_valid ? current_beat : 2'd0;
    assign send_last    = current_valid ? current_beat == current_last : pick_beats == 3'd1;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            current_valid <= 1'b0;
        end else if (send) begin
            current_valid <= ~send_last;
        end
    end

    always_ff @(posedge clk) begin
        if (send) begin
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
            drain_op   <= current_valid ? current_op : pick_op;
            drain_fmt  <= current_valid ? current_fmt : pick_fmt;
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
    logic [4:0]  lookup_slot;
    logic [1:0]  lookup_beat;
    logic        lookup_last;
    logic        lookup_peer;
    logic [4:0]  lookup_number;
    logic [57:0] lookup_address;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_valid <= 1'b0;
        end else begin
            write_valid <= line_valid[DEPTH];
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

    // Write request, into the port registers at the end of this cycle
    assign write_peer      = lookup_peer;
    assign write_address   = lookup_address + 58'(lookup_beat);
    assign write_tag       = lookup_peer ? {lookup_number, lookup_beat} : 7'd0;
    assign write_done      = write_valid & lookup_last;
    assign write_done_slot = lookup_slot;

endmodule
