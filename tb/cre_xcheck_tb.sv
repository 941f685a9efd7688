// Four-state reset check of cre_top with idle inputs
module cre_xcheck_tb;

    localparam int CYCLES = 400;
    localparam logic [11:0] REGISTERS [9] = '{12'h000, 12'h010, 12'h014, 12'h018, 12'h01c,
                                              12'h020, 12'h024, 12'h028, 12'h02c};

    logic clk = 1'b0;
    logic hclk = 1'b0;
    logic rst_n = 1'b0;
    logic hresetn = 1'b0;

    initial begin
        forever begin
            #(0.909ns / 2) clk = ~clk;
        end
    end

    // hclk at an unrelated phase
    initial begin
        #(370ps);
        forever begin
            #(1ns) hclk = ~hclk;
        end
    end

    logic         req_valid;
    logic         req_write;
    logic         req_peer;
    logic [63:0]  req_addr;
    logic [6:0]   req_tag;
    logic         wr_valid;
    logic [511:0] wr_data;
    logic         rtn_credit;
    logic         prx_credit;
    logic         ahb_sel = 1'b0;
    logic [11:0]  ahb_addr = 'x;
    logic [1:0]   ahb_trans = 2'b00;
    logic         ahb_write = 1'bx;
    logic [2:0]   ahb_size = 'x;
    logic [31:0]  ahb_rdata;
    logic         ahb_readyout;
    logic         ahb_resp;
    logic [11:0]  scan_out;

    // Single slave, so HREADY is the slave's own HREADYOUT
    logic ahb_ready;
    assign ahb_ready = ahb_readyout;

    // Idle payloads are driven unknown, so that nothing leaks from them into control
    cre_top dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .hclk        (hclk),
        .hresetn     (hresetn),
        .req_valid   (req_valid),
        .req_write   (req_write),
        .req_peer    (req_peer),
        .req_addr    (req_addr),
        .req_tag     (req_tag),
        .req_credit  (1'b0),
        .req_done    (1'b0),
        .wr_valid    (wr_valid),
        .wr_data     (wr_data),
        .rtn_valid   (1'b0),
        .rtn_tag     ('x),
        .rtn_data    ('x),
        .rtn_credit  (rtn_credit),
        .prx_valid   (1'b0),
        .prx_chunk   ('x),
        .prx_beat    ('x),
        .prx_data    ('x),
        .prx_credit  (prx_credit),
        .prx_push_credit (1'b0),
        .ahb_sel     (ahb_sel),
        .ahb_addr    (ahb_addr),
        .ahb_trans   (ahb_trans),
        .ahb_write   (ahb_write),
        .ahb_size    (ahb_size),
        .ahb_wdata   ('x),
        .ahb_ready   (ahb_ready),
        .ahb_rdata   (ahb_rdata),
        .ahb_readyout(ahb_readyout),
        .ahb_resp    (ahb_resp),
        .scan_en     (1'b0),
        .scan_in     (12'd0),
        .scan_out    (scan_out)
    );

    bit checking = 1'b0;
    int cycle = 0;
    int unknown = 0;
    int reads = 0;

    task automatic expect_known(string name, logic [511:0] value);
        if ($isunknown(value)) begin
            unknown++;
            if (unknown <= 10) begin
                $display("cycle %0d after release: %s is unknown", cycle, name);
            end
        end
    endtask

    // Control outputs in every cycle, data outputs only with their valid
    always @(negedge clk) begin
        if (checking) begin
            cycle++;
            expect_known("req_valid", req_valid);
            expect_known("req_write", req_write);
            expect_known("req_peer", req_peer);
            expect_known("wr_valid", wr_valid);
            expect_known("rtn_credit", rtn_credit);
            expect_known("prx_credit", prx_credit);
            expect_known("ahb_readyout", ahb_readyout);
            expect_known("ahb_resp", ahb_resp);
            expect_known("scan_out", scan_out);
            if (req_valid === 1'b1) begin
                expect_known("req_addr", req_addr);
                expect_known("req_tag", req_tag);
            end
            if (wr_valid === 1'b1) begin
                expect_known("wr_data", wr_data);
            end
        end
    end

    // One read, with ahb_rdata checked in its last data phase cycle
    task automatic read_register(logic [11:0] address);
        @(posedge hclk);
        #(200ps);
        ahb_sel = 1'b1;
        ahb_trans = 2'b10;
        ahb_addr = address;
        ahb_write = 1'b0;
        ahb_size = 3'b010;
        @(posedge hclk);
        for (int wait_cycles = 0; ahb_ready !== 1'b1 && wait_cycles < 16; wait_cycles++) begin
            @(posedge hclk);
        end
        #(200ps);
        ahb_sel = 1'b0;
        ahb_trans = 2'b00;
        ahb_addr = 'x;
        ahb_write = 1'bx;
        ahb_size = 'x;
        @(negedge hclk);
        for (int wait_cycles = 0; ahb_readyout !== 1'b1 && wait_cycles < 16; wait_cycles++) begin
            @(negedge hclk);
        end
        reads++;
        expect_known($sformatf("ahb_rdata of register 0x%03h", address), ahb_rdata);
        expect_known($sformatf("ahb_readyout after register 0x%03h", address), ahb_readyout);
    endtask

    initial begin
        // Both resets held for 8 hclk cycles, then hresetn released on hclk and rst_n after a clk edge
        repeat (8) @(posedge hclk);
        hresetn <= 1'b1;
        @(posedge clk);
        rst_n <= 1'b1;
        checking = 1'b1;

        repeat (CYCLES) @(negedge clk);
        foreach (REGISTERS[index]) begin
            read_register(REGISTERS[index]);
        end
        repeat (4) @(negedge clk);
        checking = 1'b0;

        if (unknown == 0) begin
            $display("XCHECK PASS: %0d cycles after release and %0d register reads, no unknown output", cycle, reads);
        end else begin
            $error("XCHECK FAIL: %0d unknown outputs in %0d cycles after release", unknown, cycle);
        end
        $finish;
    end

endmodule
