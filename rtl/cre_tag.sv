// Read tags: free set and tag table
//
// The free set is a 128-bit vector. One free tag is always held ready in a
// register, taken out of the vector, so the request issue only has to look
// at that register, and the lowest free tag of the vector refills it in the
// cycle it is used. The tag table keeps {operand, slot, beat} per tag. It is
// written the cycle after issue and read at return, and a tag goes back to
// the set only once its beat has been written to staging.
module cre_tag (
    input  logic       clk,
    input  logic       rst_n,

    input  logic       issue,
    input  logic [7:0] issue_entry,
    output logic       free_valid,
    output logic [6:0] free_tag,

    input  logic       lookup_valid,
    input  logic [6:0] lookup_tag,
    output logic [7:0] lookup_entry,

    input  logic       release_valid,
    input  logic [6:0] release_tag,

    output logic       busy
);

    // Lowest free tag
    logic [cre_pkg::TAGS-1:0] free_set;
    logic            lowest_valid;
    logic [6:0]      lowest;

    always_comb begin
        lowest_valid = 1'b0;
        lowest       = '0;
        for (int t = cre_pkg::TAGS - 1; t >= 0; t--) begin
            if (free_set[t]) begin
                lowest_valid = 1'b1;
                lowest       = 7'(t);
            end
        end
    end

    // Ready tag and free set
    logic refill;

    assign refill = issue | ~free_valid;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            free_set   <= '1;
            free_valid <= 1'b0;
            free_tag   <= '0;
        end else begin
            for (int t = 0; t < cre_pkg::TAGS; t++) begin
                if (release_valid && release_tag == 7'(t)) begin
                    free_set[t] <= 1'b1;
                end else if (refill && lowest_valid && lowest == 7'(t)) begin
                    free_set[t] <= 1'b0;
                end
            end
            if (refill) begin
                free_valid <= lowest_valid;
                free_tag   <= lowest;
            end
        end
    end

    // Tag table write, one cycle after issue
    logic       write_valid;
    logic [6:0] write_tag;
    logic [7:0] write_entry;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_valid <= 1'b0;
        end else begin
            write_valid <= issue;
        end
    end

    always_ff @(posedge clk) begin
        if (issue) begin
            write_tag   <= free_tag;
            write_entry <= issue_entry;
        end
    end

    logic [63:0] table_data;

    cre_sram_2p u_tag_table (
        .clk           (clk),
        .write_enable  (write_valid),
        .write_address (write_tag),
        .write_data    ({56'd0, write_entry}),
        .read_enable   (lookup_valid),
        .read_address  (lookup_tag),
        .read_data     (table_data)
    );

    assign lookup_entry = table_data[7:0];

    // Ready tag still to load, or a table write due
    assign busy = ~free_valid | write_valid;

endmodule
