// Request port: arbiter, request credit counter, port registers and write-done counts
//
// The counter holds the credits granted by the fabric and not yet used at
// the port. A write at the port takes a credit if one is there, and the
// drain replays it otherwise. A read may take a credit only if one is left
// over for every write beat already on its way down the drain pipeline and
// for the beat that the drain wants to send now.
module cre_req (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        req_credit,
    input  logic        req_done,

    input  logic        read_valid,
    input  logic [57:0] read_address,
    input  logic        tag_valid,
    input  logic [6:0]  tag,
    output logic        read_issue,

    input  logic        write_want,
    input  logic        write_send,
    input  logic        write_kill,
    output logic        write_credit,
    output logic        credit_ready,

    input  logic        write_valid,
    input  logic        write_peer,
    input  logic [57:0] write_address,
    input  logic [6:0]  write_tag,

    output logic        req_valid,
    output logic        req_write,
    output logic        req_peer,
    output logic [63:0] req_addr,
    output logic [6:0]  req_tag,
    output logic        wr_valid,

    output logic [9:0]  writes_sent,
    output logic [9:0]  writes_done,
    output logic        writes_outstanding
);

    // Credits in hand, and credits left after the write beats in flight
    logic [4:0]        credits;
    logic signed [5:0] spare;
    logic              write_issue;
    logic              write_miss;
    logic              read_credit;
    logic [4:0]        credits_next;

    assign write_credit = (credits != 5'd0) | req_credit;
    assign write_issue  = write_valid & write_credit;
    assign write_miss   = write_valid & ~write_credit;
    assign credit_ready = credits != 5'd0;

    always_comb begin
        if (write_want) begin
            read_credit = (spare > 6'sd1) | ((spare == 6'sd1) & req_credit);
        end else begin
            read_credit = (spare > 6'sd0) | ((spare == 6'sd0) & req_credit);
        end
    end

    assign read_issue   = read_valid & tag_valid & ~write_valid & read_credit;
    assign credits_next = credits + 5'(req_credit) - 5'(write_issue) - 5'(read_issue);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            credits <= '0;
            spare   <= '0;
        end else begin
            credits <= credits_next;

            // A drop empties the drain line, so the count restarts from the credits
            if (write_kill) begin
                spare <= signed'({1'b0, credits_next});
            end else begin
                spare <= spare + 6'(req_credit) + 6'(write_miss) - 6'(write_send) - 6'(read_issue);
            end
        end
    end

    // Port registers
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            req_valid <= 1'b0;
            req_write <= 1'b0;
            req_peer  <= 1'b0;
            req_addr  <= '0;
            req_tag   <= '0;
            wr_valid  <= 1'b0;
        end else begin
            req_valid <= write_issue | read_issue;
            req_write <= write_issue;
            wr_valid  <= write_issue;
            if (write_issue) begin
                req_peer <= write_peer;
                req_addr <= {write_address, 6'd0};
                req_tag  <= write_tag;
            end else if (read_issue) begin
                req_peer <= 1'b0;
                req_addr <= {read_address, 6'd0};
                req_tag  <= tag;
            end
        end
    end

    // Write-done reports. The counts run modulo 1024, which is enough
    // because at most 511 writes may be outstanding. The done count given
    // out includes the report in the port register, to save a cycle on the
    // way to COMPLETED. A write being sent sets the outstanding flag
    // directly, so the credit loop only gains the load of one gate.
    logic       done_valid;
    logic [9:0] reported;

    assign writes_done = reported + 10'(done_valid);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            done_valid         <= 1'b0;
            reported           <= '0;
            writes_sent        <= '0;
            writes_outstanding <= 1'b0;
        end else begin
            done_valid         <= req_done;
            reported           <= writes_done;
            writes_sent        <= writes_sent + 10'(write_issue);
            writes_outstanding <= write_issue | (writes_sent != writes_done);
        end
    end

    // A report with no write outstanding, or more than 511 outstanding, is a
    // fault of the fabric. Both count at the ports: writes_sent already holds
    // the write at the port this cycle and writes_done the report of the
    // cycle before, so a write counts ahead of a report in its own cycle.
    always_ff @(posedge clk) begin
        if (rst_n) begin
            assert (!(done_valid && writes_sent - 10'(wr_valid) == reported));
            assert (!(writes_sent - writes_done > 10'd511));
        end
    end

endmodule
