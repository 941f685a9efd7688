// Request port: arbiter, request credit counter and the port registers
//
// The counter holds the credits granted by the fabric and not yet taken.
// In each cycle the drain may reserve one credit for a write beat, and a
// read may take one if a credit is left after that reservation and a tag
// is ready. A write was paid for by its reservation 11 cycles earlier, so
// it takes the port at once and a read waits for the next cycle.
module cre_req (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        req_credit,

    input  logic        read_valid,
    input  logic [57:0] read_address,
    input  logic        tag_valid,
    input  logic [6:0]  tag,
    output logic        read_issue,

    input  logic        reserve_want,
    output logic        reserve_grant,

    input  logic        write_valid,
    input  logic        write_peer,
    input  logic [57:0] write_address,
    input  logic [6:0]  write_tag,

    output logic        req_valid,
    output logic        req_write,
    output logic        req_peer,
    output logic [63:0] req_addr,
    output logic [6:0]  req_tag,
    output logic        wr_valid
);

    // Credits in hand this cycle, with a grant arriving now
    logic [4:0] credits;
    logic       one_left;
    logic       two_left;

    assign one_left = (credits != 5'd0) | req_credit;
    assign two_left = (credits > 5'd1) | ((credits == 5'd1) & req_credit);

    assign reserve_grant = reserve_want & one_left;
    assign read_issue    = read_valid & tag_valid & ~write_valid
                         & (reserve_want ? two_left : one_left);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            credits <= '0;
        end else begin
            credits <= credits + 5'(req_credit) - 5'(reserve_grant) - 5'(read_issue);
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
            req_valid <= write_valid | read_issue;
            req_write <= write_valid;
            wr_valid  <= write_valid;
            if (write_valid) begin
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

endmodule
