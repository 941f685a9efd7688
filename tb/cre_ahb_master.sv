// AHB-Lite master of the cre_top testbench
module cre_ahb_master
  import cre_tb_pkg::*;
(
  input  logic        hclk,
  output logic        ahb_sel,
  output logic [11:0] ahb_addr,
  output logic [1:0]  ahb_trans,
  output logic        ahb_write,
  output logic [2:0]  ahb_size,
  output logic [31:0] ahb_wdata,
  input  logic [31:0] ahb_rdata,
  input  logic        ahb_readyout,
  input  logic        ahb_resp
);

  localparam bit [1:0] TRANS_IDLE = 2'b00;
  localparam bit [1:0] TRANS_NONSEQ = 2'b10;

  typedef struct {
    bit write;
    bit [11:0] addr;
    bit [2:0] size;
    bit [31:0] wdata;
    bit [31:0] rdata;
    bit error;
  } transfer_t;

  int protocol_errors = 0;
  string first_error;
  bit busy = 0;

  initial begin
    ahb_sel = 0;
    ahb_addr = 0;
    ahb_trans = TRANS_IDLE;
    ahb_write = 0;
    ahb_size = 3'd2;
    ahb_wdata = 0;
  end

  function automatic void protocol_error(string message);
    protocol_errors++;
    if (protocol_errors == 1) begin
      first_error = message;
    end
    $display("ERROR %0.3f ns: AHB %s", $realtime / 1ns, message);
  endfunction

  task automatic drive_address(transfer_t xfer);
    ahb_sel = 1;
    ahb_trans = TRANS_NONSEQ;
    ahb_addr = xfer.addr;
    ahb_write = xfer.write;
    ahb_size = xfer.size;
  endtask

  task automatic drive_idle();
    ahb_sel = 0;
    ahb_trans = TRANS_IDLE;
  endtask

  // One process runs every sequence, and callers wait for their turn.
  // The caller is just after a rising edge of hclk when aligned is set, so
  // that the first address phase is sampled at the next edge.
  transfer_t job[$];
  bit job_aligned = 0;

  task automatic run(ref transfer_t list[$], input bit aligned = 0);
    while (busy) @(posedge hclk);
    busy = 1;
    job = list;
    job_aligned = aligned;
    wait (!busy);
    list = job;
  endtask

  // Pipelined transfers
  initial forever begin
    int next_address;
    int in_data;
    bit error_first_cycle;

    wait (busy);
    if (!job_aligned) begin
      @(posedge hclk);
      #(200ps);
    end
    next_address = 0;
    in_data = -1;
    error_first_cycle = 0;
    drive_address(job[0]);

    while (next_address < job.size() || in_data >= 0) begin
      bit ready;
      bit response;
      bit [31:0] rdata;

      @(posedge hclk);
      ready = ahb_readyout;
      response = ahb_resp;
      rdata = ahb_rdata;

      // Data phase
      if (in_data >= 0) begin
        if (!ready) begin
          if (!response) begin
            protocol_error($sformatf("wait state with OKAY at 0x%03h", job[in_data].addr));
          end
          if (error_first_cycle) begin
            protocol_error($sformatf("ERROR response longer than two cycles at 0x%03h", job[in_data].addr));
          end
          error_first_cycle = 1;
        end else begin
          if (response && !error_first_cycle) begin
            protocol_error($sformatf("one-cycle ERROR response at 0x%03h", job[in_data].addr));
          end
          if (!response && error_first_cycle) begin
            protocol_error($sformatf("ERROR response ended with OKAY at 0x%03h", job[in_data].addr));
          end
          job[in_data].error = response;
          job[in_data].rdata = rdata;
          in_data = -1;
          error_first_cycle = 0;
        end
      end else if (!ready || response) begin
        protocol_error("HREADYOUT low or ERROR with no transfer in data phase");
      end

      // Address phase taken
      if (ready && next_address < job.size() && in_data < 0) begin
        in_data = next_address;
        next_address++;
      end

      #(200ps);
      if (next_address < job.size()) begin
        drive_address(job[next_address]);
      end else begin
        drive_idle();
      end
      if (in_data >= 0) begin
        ahb_wdata = job[in_data].write ? job[in_data].wdata : 32'hDEAD_BEEF;
      end
    end
    busy = 0;
  end

  task automatic write(input bit [11:0] addr, input bit [31:0] data, output bit error,
                       input bit aligned = 0, input bit [2:0] size = 3'd2);
    transfer_t list[$];
    list.push_back('{write: 1, addr: addr, size: size, wdata: data, rdata: 0, error: 0});
    run(list, aligned);
    error = list[0].error;
  endtask

  task automatic read(input bit [11:0] addr, output bit [31:0] data, output bit error,
                      input bit [2:0] size = 3'd2);
    transfer_t list[$];
    list.push_back('{write: 0, addr: addr, size: size, wdata: 0, rdata: 0, error: 0});
    run(list);
    data = list[0].rdata;
    error = list[0].error;
  endtask

  // Back-to-back write and read of one register
  task automatic write_read(input bit [11:0] addr, input bit [31:0] data, output bit [31:0] rdata,
                            output bit error);
    transfer_t list[$];
    list.push_back('{write: 1, addr: addr, size: 3'd2, wdata: data, rdata: 0, error: 0});
    list.push_back('{write: 0, addr: addr, size: 3'd2, wdata: 0, rdata: 0, error: 0});
    run(list);
    rdata = list[1].rdata;
    error = list[0].error || list[1].error;
  endtask

  // Four descriptor words and the doorbell in one pipelined sequence
  task automatic doorbell(input descriptor_t desc, output bit accepted, output bit word_error,
                          input bit aligned = 0);
    transfer_t list[$];
    list.push_back('{write: 1, addr: REG_DESC0, size: 3'd2, wdata: control_word(desc), rdata: 0, error: 0});
    list.push_back('{write: 1, addr: REG_DESC1, size: 3'd2, wdata: desc.a, rdata: 0, error: 0});
    list.push_back('{write: 1, addr: REG_DESC2, size: 3'd2, wdata: desc.b, rdata: 0, error: 0});
    list.push_back('{write: 1, addr: REG_DESC3, size: 3'd2, wdata: desc.d, rdata: 0, error: 0});
    list.push_back('{write: 1, addr: REG_DOORBELL, size: 3'd2, wdata: 32'h1, rdata: 0, error: 0});
    run(list, aligned);
    word_error = list[0].error || list[1].error || list[2].error || list[3].error;
    accepted = !list[4].error;
  endtask

  // Doorbell alone, with the descriptor words already written
  task automatic ring(output bit accepted, input bit aligned = 0);
    bit error;
    write(REG_DOORBELL, 32'h1, error, aligned);
    accepted = !error;
  endtask

  // Doorbells in consecutive cycles, with the descriptor words already written
  task automatic ring_burst(input int count, output bit accepted[$]);
    transfer_t list[$];
    for (int n = 0; n < count; n++) begin
      list.push_back('{write: 1, addr: REG_DOORBELL, size: 3'd2, wdata: 32'h1, rdata: 0, error: 0});
    end
    run(list);
    accepted.delete();
    foreach (list[n]) begin
      accepted.push_back(!list[n].error);
    end
  endtask

endmodule
