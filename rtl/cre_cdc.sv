// Descriptor crossing from hclk to clk, and the completion count back
//
// Descriptors go through a 4-entry FIFO whose storage is written on hclk and
// read on clk, with Gray-coded pointers crossing each way. The completion
// count is kept in binary on clk and crossed as a Gray code that never moves
// by more than one step a cycle. Each side holds its own pointer at 0 while
// either domain is in reset, so a reset of one domain flushes the crossing.
module cre_cdc (
    input  logic         hclk,
    input  logic         hresetn,
    input  logic         push_valid,
    input  logic [127:0] push_descriptor,
    output logic         push_full,
    output logic         core_ready,
    output logic [15:0]  completed_count,

    input  logic         clk,
    input  logic         rst_n,
    input  logic         core_rst_n,
    input  logic         pop_ready,
    input  logic [1:0]   done_count,
    output logic         pop_valid,
    output logic [127:0] pop_descriptor,
    output logic         hreset_core_n
);

    // Resets seen across the domains. The crossing's write side is held at
    // once by the asserted core reset. The AHB side takes core_ready from
    // that same reset, through two more flops so that its asynchronous fall
    // never reaches the bus. On release core_ready therefore rises two edges
    // after the write side has left reset, and a doorbell that the bus
    // accepts is always written. Two synchronizers of the pin would release
    // in either order.
    logic core_out_of_reset;

    cre_reset_sync u_sync_core_reset (
        .clk        (hclk),
        .async_rst_n(rst_n),
        .sync_rst_n (core_out_of_reset)
    );

    cre_sync u_sync_core_ready (
        .clk(hclk),
        .d  (core_out_of_reset),
        .q  (core_ready)
    );

    // The core's copy of hresetn starts from a register on hclk, so the
    // crossing is timed from a flop and not from the pin's late AHB budget.
    // The register falls at the same hclk edge as the write pointer jumps.
    logic hreset_registered_n;

    always_ff @(posedge hclk) begin
        hreset_registered_n <= hresetn;
    end

    cre_reset_sync u_sync_hreset (
        .clk        (clk),
        .async_rst_n(hreset_registered_n),
        .sync_rst_n (hreset_core_n)
    );

    // FIFO pointers
    logic [2:0] write_pointer;
    logic [2:0] write_gray;
    logic [2:0] write_gray_synced;
    logic [2:0] read_pointer;
    logic [2:0] read_gray;
    logic [2:0] read_gray_synced;

    // Write side (hclk)
    logic         push;
    logic [127:0] storage [4];

    assign push_full = write_gray == {~read_gray_synced[2:1], read_gray_synced[0]};
    assign push      = push_valid & core_ready & core_out_of_reset & ~push_full;

    always_ff @(posedge hclk) begin
        if (!hresetn || !core_out_of_reset) begin
            write_pointer <= 3'd0;
            write_gray <= 3'd0;
        end else if (push) begin
            write_pointer <= write_pointer + 3'd1;
            write_gray <= (write_pointer + 3'd1) ^ ((write_pointer + 3'd1) >> 1);
        end
    end

    always_ff @(posedge hclk) begin
        if (push) begin
            storage[write_pointer[1:0]] <= push_descriptor;
        end
    end

    // The copy of the read pointer is cleared by hresetn with the write
    // pointer, so that a doorbell in the first cycle after a one-cycle
    // hresetn is not compared with the read pointer from before the reset.
    // A core reset needs no clear, since core_ready rises only two edges
    // after the write side has left reset.
    cre_sync_clear #(.WIDTH(3)) u_sync_read_pointer (
        .clk  (hclk),
        .clear(!hresetn),
        .d    (read_gray),
        .q    (read_gray_synced)
    );

    // Read side (clk)
    logic [1:0] read_settle;
    logic       read_live;
    logic       pop;

    cre_sync #(.WIDTH(3)) u_sync_write_pointer (
        .clk(clk),
        .d  (write_gray),
        .q  (write_gray_synced)
    );

    // Either reset clears both pointers, and each side sees the other's
    // pointer jump to 0. The reader stops within a clk cycle of either reset
    // falling and waits two clk cycles after its own reset ends, because
    // hresetn can rise in the same hclk cycle as the write pointer jumps. The
    // writer takes no push until its reset ends at least an hclk cycle later,
    // when the read pointer has long been back at 0 in its synchronizer.
    always_ff @(posedge clk) begin
        if (!core_rst_n || !hreset_core_n) begin
            read_settle <= 2'b00;
        end else begin
            read_settle <= {read_settle[0], 1'b1};
        end
    end

    assign read_live      = read_settle[1];
    assign pop_valid      = read_live & (read_gray != write_gray_synced);
    assign pop            = pop_valid & pop_ready;
    assign pop_descriptor = storage[read_pointer[1:0]];

    always_ff @(posedge clk) begin
        if (!core_rst_n || !hreset_core_n) begin
            read_pointer <= 3'd0;
            read_gray <= 3'd0;
        end else if (pop) begin
            read_pointer <= read_pointer + 3'd1;
            read_gray <= (read_pointer + 3'd1) ^ ((read_pointer + 3'd1) >> 1);
        end
    end

    // Completion count (clk)
    logic [1:0]  done_registered;
    logic [15:0] completed_total;
    logic [15:0] completed_sent;
    logic [15:0] completed_sent_next;
    logic [15:0] completed_gray;

    assign completed_sent_next = (completed_sent != completed_total) ? completed_sent + 16'd1 : completed_sent;

    // Two descriptors can complete in one cycle, but the crossed count steps
    // by one at most, so that every sample taken on hclk is a valid count.
    always_ff @(posedge clk) begin
        if (!core_rst_n || !hreset_core_n) begin
            done_registered <= 2'd0;
            completed_total <= 16'd0;
            completed_sent <= 16'd0;
            completed_gray <= 16'd0;
        end else begin
            done_registered <= done_count;
            completed_total <= completed_total + {14'd0, done_registered};
            completed_sent <= completed_sent_next;
            completed_gray <= completed_sent ^ (completed_sent >> 1);
        end
    end

    // Completion count (hclk)
    logic [15:0] completed_gray_synced;
    logic [15:0] completed_binary;
    logic [1:0]  count_settle;

    cre_sync #(.WIDTH(16)) u_sync_completed (
        .clk(hclk),
        .d  (completed_gray),
        .q  (completed_gray_synced)
    );

    always_comb begin
        for (int bit_index = 0; bit_index < 16; bit_index++) begin
            completed_binary[bit_index] = ^(completed_gray_synced >> bit_index);
        end
    end

    // The count is cleared on clk while hclk logic may still hold the old
    // value in its synchronizer, so it reads 0 for two cycles after a reset.
    always_ff @(posedge hclk) begin
        if (!hresetn || !core_ready) begin
            count_settle <= 2'b00;
            completed_count <= 16'd0;
        end else begin
            count_settle <= {count_settle[0], 1'b1};
            completed_count <= count_settle[1] ? completed_binary : 16'd0;
        end
    end

endmodule
