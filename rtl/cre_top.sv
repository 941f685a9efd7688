// Engine top: the south strip with its control units and data registers, and four slices
module cre_top (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         hclk,
    input  logic         hresetn,

    output logic         req_valid,
    output logic         req_write,
    output logic         req_peer,
    output logic [63:0]  req_addr,
    output logic [6:0]   req_tag,
    input  logic         req_credit,
    input  logic         req_done,
    output logic         wr_valid,
    output logic [511:0] wr_data,

    input  logic         rtn_valid,
    input  logic [6:0]   rtn_tag,
    input  logic [511:0] rtn_data,
    output logic         rtn_credit,

    input  logic         prx_valid,
    input  logic [4:0]   prx_chunk,
    input  logic [1:0]   prx_beat,
    input  logic [511:0] prx_data,
    output logic         prx_credit,
    input  logic         prx_push_credit,

    input  logic         ahb_sel,
    input  logic [11:0]  ahb_addr,
    input  logic [1:0]   ahb_trans,
    input  logic         ahb_write,
    input  logic [2:0]   ahb_size,
    input  logic [31:0]  ahb_wdata,
    input  logic         ahb_ready,
    output logic [31:0]  ahb_rdata,
    output logic         ahb_readyout,
    output logic         ahb_resp,

    input  logic         scan_en,
    input  logic [11:0]  scan_in,
    output logic [11:0]  scan_out
);

    // Core reset
    logic core_rst_n;

    cre_reset_sync u_core_reset_sync (
        .clk         (clk),
        .async_rst_n (rst_n),
        .sync_rst_n  (core_rst_n)
    );

    // Credit grants wait two cycles after the core reset release, so the
    // first rtn_credit or prx_credit is seen at the fourth edge after it.
    // The router port and link layer can leave reset up to two cycles after
    // the engine, and must not get a grant while they are still held.
    logic [1:0] release_count;
    logic       credit_open;

    assign credit_open = release_count == 2'd2;

    always_ff @(posedge clk) begin
        if (!core_rst_n) begin
            release_count <= '0;
        end else if (!credit_open) begin
            release_count <= release_count + 2'd1;
        end
    end

    // AHB-Lite slave and crossing
    logic         push_valid;
    logic [127:0] push_descriptor;
    logic         push_full;
    logic         core_ready;
    logic [15:0]  completed_count;
    logic         pop_valid;
    logic         pop_ready;
    logic [127:0] pop_descriptor;
    logic [1:0]   done_count;

    cre_ahb u_ahb (
        .hclk            (hclk),
        .hresetn         (hresetn),
        .ahb_sel         (ahb_sel),
        .ahb_addr        (ahb_addr),
        .ahb_trans       (ahb_trans),
        .ahb_write       (ahb_write),
        .ahb_size        (ahb_size),
        .ahb_wdata       (ahb_wdata),
        .ahb_ready       (ahb_ready),
        .ahb_rdata       (ahb_rdata),
        .ahb_readyout    (ahb_readyout),
        .ahb_resp        (ahb_resp),
        .push_valid      (push_valid),
        .push_descriptor (push_descriptor),
        .push_full       (push_full),
        .core_ready      (core_ready),
        .completed_count (completed_count)
    );

    // The core's copy of hresetn is used inside the crossing only
    cre_cdc u_cdc (
        .hclk            (hclk),
        .hresetn         (hresetn),
        .push_valid      (push_valid),
        .push_descriptor (push_descriptor),
        .push_full       (push_full),
        .core_ready      (core_ready),
        .completed_count (completed_count),
        .clk             (clk),
        .rst_n           (rst_n),
        .core_rst_n      (core_rst_n),
        .pop_ready       (pop_ready),
        .done_count      (done_count),
        .pop_valid       (pop_valid),
        .pop_descriptor  (pop_descriptor),
        .hreset_core_n   ()
    );

    // Descriptor queue
    logic         queue_valid;
    logic [127:0] queue_descriptor;
    logic         queue_pop;

    cre_desc_queue u_desc_queue (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .in_valid       (pop_valid),
        .in_descriptor  (pop_descriptor),
        .in_ready       (pop_ready),
        .out_valid      (queue_valid),
        .out_descriptor (queue_descriptor),
        .out_pop        (queue_pop)
    );

    // Push credit, registered at the pin on the free-running clock
    logic push_credit;

    always_ff @(posedge clk) begin
        if (!core_rst_n) begin
            push_credit <= 1'b0;
        end else begin
            push_credit <= prx_push_credit;
        end
    end

    // Control clock of the sequencer, tags, fill, chunk counters and drain
    logic seq_busy;
    logic tag_busy;
    logic fill_busy;
    logic chunk_busy;
    logic drain_busy;
    logic return_active;
    logic peer_active;
    logic control_busy;
    logic control_wake;
    logic control_enable;
    logic control_clk;

    assign control_busy = seq_busy | tag_busy | fill_busy | chunk_busy | drain_busy;

    // A descriptor at the queue head, a beat in the fill port registers or
    // a push credit opens the gate in its own cycle, so the control units
    // take it at once
    assign control_wake = queue_valid | return_active | peer_active | push_credit;

    // The gate stays on through the core reset, and for three cycles after it
    // and after the last busy or wake cycle. The busy terms already cover all
    // work in flight, so the three cycles are only margin.
    logic [1:0] awake_count;

    always_ff @(posedge clk) begin
        if (!core_rst_n || control_busy || control_wake) begin
            awake_count <= 2'd3;
        end else if (awake_count != 2'd0) begin
            awake_count <= awake_count - 2'd1;
        end
    end

    assign control_enable = control_wake | (awake_count != 2'd0) | ~core_rst_n;

    cre_clock_gate u_control_gate (
        .clk         (clk),
        .enable      (control_enable),
        .test_enable (scan_en),
        .gated_clk   (control_clk)
    );

    // Per-slot chunk table
    logic [cre_pkg::SLOTS-1:0][2:0]            slot_beats;
    logic [cre_pkg::SLOTS-1:0]                 slot_needs_a;
    logic [cre_pkg::SLOTS-1:0]                 slot_needs_b;
    logic [cre_pkg::SLOTS-1:0]                 slot_b_peer;
    logic [cre_pkg::SLOTS-1:0]                 slot_d_peer;
    logic [cre_pkg::SLOTS-1:0][1:0]            slot_op;
    logic [cre_pkg::SLOTS-1:0][1:0]            slot_fmt;
    logic [cre_pkg::SLOTS-1:0][4:0]            slot_in_number;
    logic [cre_pkg::SLOTS-1:0][4:0]            slot_out_number;
    logic [cre_pkg::SLOTS-1:0][cre_pkg::ADDR_WIDTH-1:0] slot_address;

    // Sequencer
    logic                  read_valid;
    logic [cre_pkg::ADDR_WIDTH-1:0] read_address;
    logic [7:0]            read_entry;
    logic                  read_issue;
    logic [cre_pkg::SLOTS-1:0]      slot_held;
    logic [cre_pkg::SLOTS-1:0]      number_open;
    logic                  map_valid;
    logic [4:0]            map_number;
    logic [4:0]            map_slot;
    logic                  alloc_valid;
    logic [4:0]            alloc_slot;
    logic [1:0][3:0]       retire_pointer;
    logic                  a_written;
    logic [4:0]            a_written_slot;
    logic                  b_written;
    logic [4:0]            b_written_slot;
    logic                  peer_restart;
    logic [9:0]            writes_sent;
    logic [9:0]            writes_done;
    logic                  writes_outstanding;

    cre_seq u_seq (
        .clk             (control_clk),
        .rst_n           (core_rst_n),
        .queue_valid     (queue_valid),
        .queue_descriptor(queue_descriptor),
        .queue_pop       (queue_pop),
        .read_valid      (read_valid),
        .read_address    (read_address),
        .read_entry      (read_entry),
        .read_issue      (read_issue),
        .slot_held       (slot_held),
        .retire_pointer  (retire_pointer),
        .number_open     (number_open),
        .map_valid       (map_valid),
        .map_number      (map_number),
        .map_slot        (map_slot),
        .b_written       (b_written),
        .alloc_valid     (alloc_valid),
        .alloc_slot      (alloc_slot),
        .peer_restart    (peer_restart),
        .writes_sent     (writes_sent),
        .writes_done     (writes_done),
        .writes_outstanding (writes_outstanding),
        .credit_open     (credit_open),
        .prx_credit      (prx_credit),
        .done_count      (done_count),
        .slot_beats      (slot_beats),
        .slot_needs_a    (slot_needs_a),
        .slot_needs_b    (slot_needs_b),
        .slot_b_peer     (slot_b_peer),
        .slot_d_peer     (slot_d_peer),
        .slot_op         (slot_op),
        .slot_fmt        (slot_fmt),
        .slot_in_number  (slot_in_number),
        .slot_out_number (slot_out_number),
        .slot_address    (slot_address),
        .busy            (seq_busy)
    );

    // Tags
    logic                 tag_valid;
    logic [cre_pkg::TAG_WIDTH-1:0] tag;
    logic                 lookup_valid;
    logic [cre_pkg::TAG_WIDTH-1:0] lookup_tag;
    logic [7:0]           lookup_entry;
    logic                 tag_release;
    logic [cre_pkg::TAG_WIDTH-1:0] tag_release_tag;

    cre_tag u_tag (
        .clk          (control_clk),
        .rst_n        (core_rst_n),
        .issue        (read_issue),
        .issue_entry  (read_entry),
        .free_valid   (tag_valid),
        .free_tag     (tag),
        .lookup_valid (lookup_valid),
        .lookup_tag   (lookup_tag),
        .lookup_entry (lookup_entry),
        .release_valid(tag_release),
        .release_tag  (tag_release_tag),
        .busy         (tag_busy)
    );

    // Fill control
    logic       fill_a_valid;
    logic [6:0] fill_a_addr;
    logic       fill_b_valid;
    logic [6:0] fill_b_addr;
    logic       fill_b_peer;
    logic       fill_active;
    logic       close_valid;
    logic [4:0] close_number;

    cre_fill u_fill (
        .clk             (control_clk),
        .port_clk        (clk),
        .rst_n           (core_rst_n),
        .credit_open     (credit_open),
        .rtn_valid       (rtn_valid),
        .rtn_tag         (rtn_tag),
        .rtn_credit      (rtn_credit),
        .prx_valid       (prx_valid),
        .prx_chunk       (prx_chunk),
        .prx_beat        (prx_beat),
        .lookup_valid    (lookup_valid),
        .lookup_tag      (lookup_tag),
        .lookup_entry    (lookup_entry),
        .map_valid       (map_valid),
        .map_number      (map_number),
        .map_slot        (map_slot),
        .close_valid     (close_valid),
        .close_number    (close_number),
        .number_open     (number_open),
        .fill_a_valid    (fill_a_valid),
        .fill_a_addr     (fill_a_addr),
        .fill_b_valid    (fill_b_valid),
        .fill_b_addr     (fill_b_addr),
        .fill_b_peer     (fill_b_peer),
        .return_active   (return_active),
        .peer_active     (peer_active),
        .fill_active     (fill_active),
        .a_written       (a_written),
        .a_written_slot  (a_written_slot),
        .b_written       (b_written),
        .b_written_slot  (b_written_slot),
        .tag_release     (tag_release),
        .tag_release_tag (tag_release_tag),
        .busy            (fill_busy)
    );

    // Chunk counters and release
    logic       pick_valid;
    logic [4:0] pick_slot;
    logic [2:0] pick_beats;
    logic [1:0] pick_op;
    logic [1:0] pick_fmt;
    logic       pick_take;
    logic       write_done;
    logic [4:0] write_done_slot;

    cre_chunk u_chunk (
        .clk             (control_clk),
        .rst_n           (core_rst_n),
        .alloc_valid     (alloc_valid),
        .alloc_slot      (alloc_slot),
        .peer_restart    (peer_restart),
        .push_credit     (push_credit),
        .slot_beats      (slot_beats),
        .slot_needs_a    (slot_needs_a),
        .slot_needs_b    (slot_needs_b),
        .slot_b_peer     (slot_b_peer),
        .slot_d_peer     (slot_d_peer),
        .slot_op         (slot_op),
        .slot_fmt        (slot_fmt),
        .slot_in_number  (slot_in_number),
        .slot_out_number (slot_out_number),
        .a_written       (a_written),
        .a_written_slot  (a_written_slot),
        .b_written       (b_written),
        .b_written_slot  (b_written_slot),
        .close_valid     (close_valid),
        .close_number    (close_number),
        .pick_valid      (pick_valid),
        .pick_slot       (pick_slot),
        .pick_beats      (pick_beats),
        .pick_op         (pick_op),
        .pick_fmt        (pick_fmt),
        .pick_take       (pick_take),
        .write_done      (write_done),
        .write_done_slot (write_done_slot),
        .slot_held       (slot_held),
        .retire_pointer  (retire_pointer),
        .busy            (chunk_busy)
    );

    // Drain
    logic                  write_want;
    logic                  write_send;
    logic                  write_kill;
    logic                  write_credit;
    logic                  credit_ready;
    logic                  drain_valid;
    logic [6:0]            drain_addr;
    logic [1:0]            drain_op;
    logic [1:0]            drain_fmt;
    logic                  result_capture;
    logic                  write_valid;
    logic                  write_peer;
    logic [cre_pkg::ADDR_WIDTH-1:0] write_address;
    logic [cre_pkg::TAG_WIDTH-1:0]  write_tag;

    cre_drain u_drain (
        .clk             (control_clk),
        .rst_n           (core_rst_n),
        .pick_valid      (pick_valid),
        .pick_slot       (pick_slot),
        .pick_beats      (pick_beats),
        .pick_op         (pick_op),
        .pick_fmt        (pick_fmt),
        .pick_take       (pick_take),
        .write_want      (write_want),
        .write_send      (write_send),
        .write_kill      (write_kill),
        .write_credit    (write_credit),
        .credit_ready    (credit_ready),
        .drain_valid     (drain_valid),
        .drain_addr      (drain_addr),
        .drain_op        (drain_op),
        .drain_fmt       (drain_fmt),
        .result_capture  (result_capture),
        .slot_d_peer     (slot_d_peer),
        .slot_out_number (slot_out_number),
        .slot_address    (slot_address),
        .write_valid     (write_valid),
        .write_peer      (write_peer),
        .write_address   (write_address),
        .write_tag       (write_tag),
        .write_done      (write_done),
        .write_done_slot (write_done_slot),
        .busy            (drain_busy)
    );

    // Request port
    cre_req u_req (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .req_credit    (req_credit),
        .req_done      (req_done),
        .read_valid    (read_valid),
        .read_address  (read_address),
        .tag_valid     (tag_valid),
        .tag           (tag),
        .read_issue    (read_issue),
        .write_want    (write_want),
        .write_send    (write_send),
        .write_kill    (write_kill),
        .write_credit  (write_credit),
        .credit_ready  (credit_ready),
        .write_valid   (write_valid),
        .write_peer    (write_peer),
        .write_address (write_address),
        .write_tag     (write_tag),
        .req_valid     (req_valid),
        .req_write     (req_write),
        .req_peer      (req_peer),
        .req_addr      (req_addr),
        .req_tag       (req_tag),
        .wr_valid      (wr_valid),
        .writes_sent   (writes_sent),
        .writes_done   (writes_done),
        .writes_outstanding (writes_outstanding)
    );

    // No unit is busy and nothing leaves the control units while their clock is stopped
    always_ff @(posedge clk) begin
        if (core_rst_n && !control_enable && !scan_en) begin
            assert (!(control_busy | queue_pop | read_valid | prx_credit | (done_count != 2'd0)
                      | rtn_credit | fill_a_valid | fill_b_valid | write_want | write_send | write_kill
                      | write_valid | drain_valid | result_capture));
        end
    end

    // Root clock gates of the strip's data registers. Each enable is held
    // on during the core reset and otherwise comes from the valid bits one
    // stage ahead of the registers it clocks.
    logic return_clk;
    logic peer_clk;
    logic fill_clk;
    logic result_clk;

    cre_clock_gate u_return_gate (
        .clk         (clk),
        .enable      (return_active | ~core_rst_n),
        .test_enable (scan_en),
        .gated_clk   (return_clk)
    );

    cre_clock_gate u_peer_gate (
        .clk         (clk),
        .enable      (peer_active | ~core_rst_n),
        .test_enable (scan_en),
        .gated_clk   (peer_clk)
    );

    cre_clock_gate u_fill_gate (
        .clk         (clk),
        .enable      (fill_active | ~core_rst_n),
        .test_enable (scan_en),
        .gated_clk   (fill_clk)
    );

    cre_clock_gate u_result_gate (
        .clk         (clk),
        .enable      (result_capture | write_valid | ~core_rst_n),
        .test_enable (scan_en),
        .gated_clk   (result_clk)
    );

    // Core reset one cycle late, for the slice clock enables
    logic core_released;

    always_ff @(posedge clk) begin
        core_released <= core_rst_n;
    end

    // Strip registers below each slice
    logic [3:0]         slice_clk;
    logic [3:0]         slice_enable;
    logic [3:0]         slice_fill_a_valid;
    logic [3:0][6:0]    slice_fill_a_addr;
    logic [3:0][127:0]  slice_fill_a_data;
    logic [3:0]         slice_fill_b_valid;
    logic [3:0][6:0]    slice_fill_b_addr;
    logic [3:0][127:0]  slice_fill_b_data;
    logic [3:0]         slice_drain_valid;
    logic [3:0][6:0]    slice_drain_addr;
    logic [3:0][1:0]    slice_drain_op;
    logic [3:0][1:0]    slice_drain_fmt;
    logic [3:0][127:0]  slice_res_data;
    logic [3:0][1:0]    slice_scan_out;

    for (genvar k = 0; k < 4; k++) begin : g_column

        // Read-return data, port register and two delay stages
        logic [127:0] return_data;
        logic [127:0] return_delay1;
        logic [127:0] return_delay2;

        always_ff @(posedge clk) begin
            if (rtn_valid) begin
                return_data <= rtn_data[128*k +: 128];
            end
        end

        always_ff @(posedge return_clk) begin
            return_delay1 <= return_data;
            return_delay2 <= return_delay1;
        end

        // Peer data, port register and two delay stages
        logic [127:0] peer_data;
        logic [127:0] peer_delay1;
        logic [127:0] peer_delay2;

        always_ff @(posedge clk) begin
            if (prx_valid) begin
                peer_data <= prx_data[128*k +: 128];
            end
        end

        always_ff @(posedge peer_clk) begin
            peer_delay1 <= peer_data;
            peer_delay2 <= peer_delay1;
        end

        // Fill data, B from the return or the peer
        always_ff @(posedge fill_clk) begin
            slice_fill_a_data[k] <= return_delay2;
            slice_fill_b_data[k] <= fill_b_peer ? peer_delay2 : return_delay2;
        end

        // Fill and drain commands
        always_ff @(posedge clk) begin
            if (!core_rst_n) begin
                slice_fill_a_valid[k] <= 1'b0;
                slice_fill_b_valid[k] <= 1'b0;
                slice_drain_valid[k]  <= 1'b0;
            end else begin
                slice_fill_a_valid[k] <= fill_a_valid;
                slice_fill_b_valid[k] <= fill_b_valid;
                slice_drain_valid[k]  <= drain_valid;
            end
        end

        always_ff @(posedge clk) begin
            slice_fill_a_addr[k] <= fill_a_addr;
            slice_fill_b_addr[k] <= fill_b_addr;
            slice_drain_addr[k]  <= drain_addr;
            slice_drain_op[k]    <= drain_op;
            slice_drain_fmt[k]   <= drain_fmt;
        end

        // Slice clock runs for 9 cycles after each command, which covers
        // a staging write and a drain through to its result. It also runs
        // during the core reset and one cycle after it, so the reset
        // register at the slice pin sees the release before any command.
        logic [3:0] active_count;

        always_ff @(posedge clk) begin
            if (!core_rst_n) begin
                active_count <= '0;
            end else if (fill_a_valid | fill_b_valid | drain_valid) begin
                active_count <= 4'd9;
            end else if (active_count != 4'd0) begin
                active_count <= active_count - 4'd1;
            end
        end

        assign slice_enable[k] = (active_count != 4'd0) | ~core_rst_n | ~core_released;

        // Result capture and write data
        logic [127:0] result_data;

        always_ff @(posedge result_clk) begin
            result_data <= slice_res_data[k];
            wr_data[128*k +: 128] <= result_data;
        end

        assign scan_out[2*k +: 2] = slice_scan_out[k];
    end

    // Top chains are stitched in layout
    assign scan_out[11:8] = 4'b0000;

    // Slice clock gates
    cre_clock_gate u_slice_gate0 (
        .clk         (clk),
        .enable      (slice_enable[0]),
        .test_enable (scan_en),
        .gated_clk   (slice_clk[0])
    );

    cre_clock_gate u_slice_gate1 (
        .clk         (clk),
        .enable      (slice_enable[1]),
        .test_enable (scan_en),
        .gated_clk   (slice_clk[1])
    );

    cre_clock_gate u_slice_gate2 (
        .clk         (clk),
        .enable      (slice_enable[2]),
        .test_enable (scan_en),
        .gated_clk   (slice_clk[2])
    );

    cre_clock_gate u_slice_gate3 (
        .clk         (clk),
        .enable      (slice_enable[3]),
        .test_enable (scan_en),
        .gated_clk   (slice_clk[3])
    );

    // Slices
    cre_slice u_slice0 (
        .clk          (slice_clk[0]),
        .rst_n        (core_rst_n),
        .scan_en      (scan_en),
        .scan_in      (scan_in[1:0]),
        .scan_out     (slice_scan_out[0]),
        .fill_a_valid (slice_fill_a_valid[0]),
        .fill_a_addr  (slice_fill_a_addr[0]),
        .fill_a_data  (slice_fill_a_data[0]),
        .fill_b_valid (slice_fill_b_valid[0]),
        .fill_b_addr  (slice_fill_b_addr[0]),
        .fill_b_data  (slice_fill_b_data[0]),
        .drain_valid  (slice_drain_valid[0]),
        .drain_addr   (slice_drain_addr[0]),
        .drain_op     (slice_drain_op[0]),
        .drain_fmt    (slice_drain_fmt[0]),
        .res_valid    (),
        .res_data     (slice_res_data[0])
    );

    cre_slice u_slice1 (
        .clk          (slice_clk[1]),
        .rst_n        (core_rst_n),
        .scan_en      (scan_en),
        .scan_in      (scan_in[3:2]),
        .scan_out     (slice_scan_out[1]),
        .fill_a_valid (slice_fill_a_valid[1]),
        .fill_a_addr  (slice_fill_a_addr[1]),
        .fill_a_data  (slice_fill_a_data[1]),
        .fill_b_valid (slice_fill_b_valid[1]),
        .fill_b_addr  (slice_fill_b_addr[1]),
        .fill_b_data  (slice_fill_b_data[1]),
        .drain_valid  (slice_drain_valid[1]),
        .drain_addr   (slice_drain_addr[1]),
        .drain_op     (slice_drain_op[1]),
        .drain_fmt    (slice_drain_fmt[1]),
        .res_valid    (),
        .res_data     (slice_res_data[1])
    );

    cre_slice u_slice2 (
        .clk          (slice_clk[2]),
        .rst_n        (core_rst_n),
        .scan_en      (scan_en),
        .scan_in      (scan_in[5:4]),
        .scan_out     (slice_scan_out[2]),
        .fill_a_valid (slice_fill_a_valid[2]),
        .fill_a_addr  (slice_fill_a_addr[2]),
        .fill_a_data  (slice_fill_a_data[2]),
        .fill_b_valid (slice_fill_b_valid[2]),
        .fill_b_addr  (slice_fill_b_addr[2]),
        .fill_b_data  (slice_fill_b_data[2]),
        .drain_valid  (slice_drain_valid[2]),
        .drain_addr   (slice_drain_addr[2]),
        .drain_op     (slice_drain_op[2]),
        .drain_fmt    (slice_drain_fmt[2]),
        .res_valid    (),
        .res_data     (slice_res_data[2])
    );

    cre_slice u_slice3 (
        .clk          (slice_clk[3]),
        .rst_n        (core_rst_n),
        .scan_en      (scan_en),
        .scan_in      (scan_in[7:6]),
        .scan_out     (slice_scan_out[3]),
        .fill_a_valid (slice_fill_a_valid[3]),
        .fill_a_addr  (slice_fill_a_addr[3]),
        .fill_a_data  (slice_fill_a_data[3]),
        .fill_b_valid (slice_fill_b_valid[3]),
        .fill_b_addr  (slice_fill_b_addr[3]),
        .fill_b_data  (slice_fill_b_data[3]),
        .drain_valid  (slice_drain_valid[3]),
        .drain_addr   (slice_drain_addr[3]),
        .drain_op     (slice_drain_op[3]),
        .drain_fmt    (slice_drain_fmt[3]),
        .res_valid    (),
        .res_data     (slice_res_data[3])
    );

endmodule
