// Shifts a pseudo-random pattern into every scan chain and compares what comes out
module cre_scan_shifter #(
    parameter int CHAINS = 2
) (
    output logic              clock,
    output logic [CHAINS-1:0] scan_in,
    input  logic [CHAINS-1:0] scan_out
);

    int length [CHAINS];
    bit inverted [CHAINS];
    int tail;
    int shifts;
    int checked [CHAINS];
    int mismatches [CHAINS];
    int early [CHAINS];
    bit unknown_start [CHAINS];
    bit ready;

    function automatic bit pattern(int chain, int index);
        int unsigned mix;
        mix = (index + 1) * 32'h9e3779b1 ^ (chain + 1) * 32'h85ebca6b;
        mix = mix ^ (mix >> 15);
        mix = mix * 32'h2c1b3c6d;
        mix = mix ^ (mix >> 12);
        return mix[20];
    endfunction

    // Output after a number of shifts: unknown until the chain's length, then the pattern
    task automatic sample(int done);
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (done == 0) begin
                unknown_start[chain] = $isunknown(scan_out[chain]);
            end
            if (done < length[chain]) begin
                if (unknown_start[chain] && !$isunknown(scan_out[chain])) begin
                    early[chain]++;
                end
            end else if (done < 2 * length[chain] + tail) begin
                logic expected;
                expected = pattern(chain, done - length[chain]) ^ inverted[chain];
                checked[chain]++;
                if (scan_out[chain] !== expected) begin
                    mismatches[chain]++;
                    if (mismatches[chain] <= 4) begin
                        $display("chain %0d after %0d shifts: scan_out %b, expected %b", chain, done, scan_out[chain], expected);
                    end
                end
            end
        end
    endtask

    initial begin
        clock = 1'b0;
        scan_in = '0;
        ready = 1'b1;
        if (!$value$plusargs("scan_tail=%d", tail)) begin
            ready = 1'b0;
        end
        shifts = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            int flag;
            if (!$value$plusargs($sformatf("scan_length_%0d=%%d", chain), length[chain])) begin
                ready = 1'b0;
            end
            if (!$value$plusargs($sformatf("scan_inverted_%0d=%%d", chain), flag)) begin
                ready = 1'b0;
            end
            inverted[chain] = flag[0];
            if (2 * length[chain] + tail > shifts) begin
                shifts = 2 * length[chain] + tail;
            end
        end
        if (!ready) begin
            $error("SCAN FAIL: chain lengths, polarities or the tail missing from the plusargs");
            $finish;
        end

        #5ns;
        sample(0);
        for (int done = 1; done <= shifts; done++) begin
            for (int chain = 0; chain < CHAINS; chain++) begin
                scan_in[chain] = done <= length[chain] + tail ? pattern(chain, done - 1) : 1'b0;
            end
            #5ns clock = 1'b1;
            #5ns clock = 1'b0;
            sample(done);
        end

        ready = 1'b1;
        for (int chain = 0; chain < CHAINS; chain++) begin
            $display("SCAN chain %0d length %0d inverted %0d checked %0d mismatches %0d early %0d",
                     chain, length[chain], inverted[chain], checked[chain], mismatches[chain], early[chain]);
            if (mismatches[chain] != 0 || early[chain] != 0 || checked[chain] != length[chain] + tail) begin
                ready = 1'b0;
            end
        end
        if (ready) begin
            $display("SCAN PASS after %0d shifts", shifts);
        end else begin
            $error("SCAN FAIL");
        end
        $finish;
    end

endmodule
