// Fill control: read-return and peer headers to staging write commands
//
// A return beat at the port in cycle t looks up its tag in the tag table in
// t+1, and a peer beat looks up its chunk number in the peer number map. In
// t+2 both are turned into staging write commands for the slices, which
// write at the end of t+5. This unit also counts the beats written for the
// chunk counters, frees the tag and returns the read-return credit then.
// The port registers run on the free-running port_clk, so they catch a beat
// while the control clock is stopped, and the beat then opens that clock's
// gate for stage t+1.
module cre_fill (
    input  logic       clk,
    input  logic       port_clk,
    input  logic       rst_n,
    input  logic       credit_open,

    input  logic       rtn_valid,
    input  logic [6:0] rtn_tag,
    output logic       rtn_credit,
    input  logic       prx_valid,
    input  logic [4:0] prx_chunk,
    input  logic [1:0] prx_beat,

    output logic       lookup_valid,
    output logic [6:0] lookup_tag,
    input  logic [7:0] lookup_entry,

    input  logic       map_valid,
    input  logic [4:0] map_number,
    input  logic [4:0] map_slot,
    input  logic       close_valid,
    input  logic [4:0] close_number,
    output logic [31:0] number_open,

    output logic       fill_a_valid,
    output logic [6:0] fill_a_addr,
    output logic       fill_b_valid,
    output logic [6:0] fill_b_addr,
    output logic       fill_b_peer,
    output logic       return_active,
    output logic       peer_active,
    output logic       fill_active,

    output logic       a_written,
    output logic [4:0] a_written_slot,
    output logic       b_written,
    output logic [4:0] b_written_slot,
    output logic       tag_release,
    output logic [6:0] tag_release_tag,

    output logic       busy
);

    // Port registers
    logic       return_valid;
    logic [6:0] return_tag;
    logic       peer_valid;
    logic [4:0] peer_chunk;
    logic [1:0] peer_beat;

    always_ff @(posedge port_clk) begin
        if (!rst_n) begin
            return_valid <= 1'b0;
            peer_valid   <= 1'b0;
        end else begin
            return_valid <= rtn_valid;
            peer_valid   <= prx_valid;
        end
    end

    always_ff @(posedge port_clk) begin
        if (rtn_valid) begin
            return_tag <= rtn_tag;
        end
        if (prx_valid) begin
            peer_chunk <= prx_chunk;
            peer_beat  <= prx_beat;
        end
    end

    // Peer number map
    logic [31:0]      map_open;
    logic [31:0][4:0] map_entry;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            map_open <= '0;
        end else begin
            for (int n = 0; n < 32; n++) begin
                if (map_valid && map_number == 5'(n)) begin
                    map_open[n] <= 1'b1;
                end else if (close_valid && close_number == 5'(n)) begin
                    map_open[n] <= 1'b0;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (map_valid) begin
            map_entry[map_number] <= map_slot;
        end
    end

    assign number_open = map_open;

    // t+1: tag table read, chunk number lookup
    logic       return_valid_1;
    logic [6:0] return_tag_1;
    logic       peer_valid_1;
    logic [6:0] peer_entry_1;

    assign lookup_valid = return_valid;
    assign lookup_tag   = return_tag;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            return_valid_1 <= 1'b0;
            peer_valid_1   <= 1'b0;
        end else begin
            return_valid_1 <= return_valid;
            peer_valid_1   <= peer_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (return_valid) begin
            return_tag_1 <= return_tag;
        end
        if (peer_valid) begin
            peer_entry_1 <= {map_entry[peer_chunk], peer_beat};
        end
    end

    // t+2: decode to staging write commands. Table entry is {operand, slot, beat}.
    logic       return_b;
    logic [6:0] return_entry;
    logic [6:0] tag_2;
    logic       tag_valid_2;

    assign return_b     = lookup_entry[7];
    assign return_entry = lookup_entry[6:0];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            fill_a_valid <= 1'b0;
            fill_b_valid <= 1'b0;
            tag_valid_2  <= 1'b0;
        end else begin
            fill_a_valid <= return_valid_1 & ~return_b;
            fill_b_valid <= (return_valid_1 & return_b) | peer_valid_1;
            tag_valid_2  <= return_valid_1;
        end
    end

    // A return of operand B and a peer beat never meet, so the peer wins
    // the B command here only when the return carries operand A.
    always_ff @(posedge clk) begin
        if (return_valid_1 | peer_valid_1) begin
            fill_a_addr <= return_entry;
            fill_b_addr <= peer_valid_1 ? peer_entry_1 : return_entry;
            fill_b_peer <= peer_valid_1;
        end
        if (return_valid_1) begin
            tag_2 <= return_tag_1;
        end
    end

    // Data delay stages ahead of the fill registers
    assign return_active = return_valid | return_valid_1;
    assign peer_active   = peer_valid | peer_valid_1;
    assign fill_active   = fill_a_valid | fill_b_valid;

    // t+3 and t+4: follow the command to the staging write
    logic       a_valid_3;
    logic       b_valid_3;
    logic       tag_valid_3;
    logic [4:0] a_slot_3;
    logic [4:0] b_slot_3;
    logic [6:0] tag_3;
    logic       a_valid_4;
    logic       b_valid_4;
    logic       tag_valid_4;
    logic [4:0] a_slot_4;
    logic [4:0] b_slot_4;
    logic [6:0] tag_4;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            a_valid_3   <= 1'b0;
            b_valid_3   <= 1'b0;
            tag_valid_3 <= 1'b0;
            a_valid_4   <= 1'b0;
            b_valid_4   <= 1'b0;
            tag_valid_4 <= 1'b0;
        end else begin
            a_valid_3   <= fill_a_valid;
            b_valid_3   <= fill_b_valid;
            tag_valid_3 <= tag_valid_2;
            a_valid_4   <= a_valid_3;
            b_valid_4   <= b_valid_3;
            tag_valid_4 <= tag_valid_3;
        end
    end

    always_ff @(posedge clk) begin
        a_slot_3 <= fill_a_addr[6:2];
        b_slot_3 <= fill_b_addr[6:2];
        tag_3    <= tag_2;
        a_slot_4 <= a_slot_3;
        b_slot_4 <= b_slot_3;
        tag_4    <= tag_3;
    end

    // t+5: staging write, counters and tag release
    assign a_written       = a_valid_4;
    assign a_written_slot  = a_slot_4;
    assign b_written       = b_valid_4;
    assign b_written_slot  = b_slot_4;
    assign tag_release     = tag_valid_4;
    assign tag_release_tag = tag_4;

    // Read-return credits: 8 once the credits open after reset, then one per
    // return beat written. A written beat always takes the credit of its own
    // cycle, so its credit keeps the fixed t+6 and the reset grants fill the
    // free cycles.
    logic [3:0] reset_grants;
    logic       reset_grant;

    assign reset_grant = credit_open & ~tag_valid_4 & (reset_grants != 4'd0);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            reset_grants <= 4'(cre_pkg::RTN_CREDITS);
            rtn_credit   <= 1'b0;
        end else begin
            rtn_credit <= tag_valid_4 | reset_grant;
            if (reset_grant) begin
                reset_grants <= reset_grants - 4'd1;
            end
        end
    end

    // Beats past the port registers and credits still to grant, for the control clock gate
    assign busy = return_valid_1 | peer_valid_1 | fill_a_valid | fill_b_valid | tag_valid_2
                | a_valid_3 | b_valid_3 | tag_valid_3 | a_valid_4 | b_valid_4 | tag_valid_4
                | rtn_credit | (reset_grants != 4'd0);

endmodule
