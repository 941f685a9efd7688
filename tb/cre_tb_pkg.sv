// Shared types, memory image and peer data of the cre_top testbench
package cre_tb_pkg;

  typedef logic [511:0] beat_t;
  typedef bit [57:0] beat_addr_t;

  localparam int OP_COPY = 0;
  localparam int OP_REDUCE = 1;
  localparam int OP_SET_BASE = 2;
  localparam int OP_PEER_RESTART = 3;

  localparam int FMT_FP32 = 0;
  localparam int FMT_FP16 = 1;
  localparam int FMT_BF16 = 2;

  // Register offsets
  localparam bit [11:0] REG_ID = 12'h000;
  localparam bit [11:0] REG_DESC0 = 12'h010;
  localparam bit [11:0] REG_DESC1 = 12'h014;
  localparam bit [11:0] REG_DESC2 = 12'h018;
  localparam bit [11:0] REG_DESC3 = 12'h01C;
  localparam bit [11:0] REG_DOORBELL = 12'h020;
  localparam bit [11:0] REG_STATUS = 12'h024;
  localparam bit [11:0] REG_ISSUED = 12'h028;
  localparam bit [11:0] REG_COMPLETED = 12'h02C;

  localparam bit [31:0] ID_VALUE = 32'h43524531;

  // Drain latency from a chunk's ready cycle to its first write beat
  localparam int DRAIN_LATENCY = 12;

  // A peer-bound chunk's ready cycle is at least this many cycles after
  // the prx_push_credit that covers its beats
  localparam int PUSH_CREDIT_LATENCY = 2;

  // The core reset takes hold at the first edge after rst_n falls. The
  // models sample ahead of each edge's update, so the quiet outputs are
  // checked from the second edge on.
  localparam int RESET_QUIET_EDGE = 2;

  // A receiver grants its first credit in the fourth cycle after its own
  // release, and each port end may leave reset 2 cycles either side of E2.
  localparam int FIRST_CREDIT_CYCLE = 4;
  localparam int MAX_RELEASE_SKEW = 2;

  // Fabric limits
  localparam int MAX_CREDIT_DELAY = 8;
  localparam int MAX_UNREPORTED_WRITES = 511;

  // Read-return beat to its credit, and to its staging write
  localparam int RETURN_CREDIT_LATENCY = 6;
  localparam int STAGING_LATENCY = 5;

  typedef struct {
    bit [1:0] op;
    bit [1:0] fmt;
    bit b_peer;
    bit d_peer;
    bit wait_all;
    bit fence;
    bit [15:0] len;
    bit [31:0] a;
    bit [31:0] b;
    bit [31:0] d;
  } descriptor_t;

  function automatic bit [31:0] control_word(descriptor_t desc);
    return {desc.len, 8'd0, desc.fence, desc.wait_all, desc.d_peer, desc.b_peer, desc.fmt, desc.op};
  endfunction

  // A descriptor makes port traffic only as a copy or reduce of at least one beat
  function automatic bit has_traffic(descriptor_t desc);
    return (desc.op == OP_COPY || desc.op == OP_REDUCE) && desc.len != 0;
  endfunction

  function automatic int chunk_count(int len);
    return (len + 3) / 4;
  endfunction

  function automatic int chunk_beats(int len, int chunk);
    int rest;
    rest = len - 4 * chunk;
    return rest > 4 ? 4 : rest;
  endfunction

  // Memory image
  // Local memory is a hash of the beat address unless a test or a performed
  // write stores a beat. The fabric stores a local write when it reports it
  // with req_done, so a read served earlier still sees the old beat.
  beat_t memory_override[beat_addr_t];
  beat_t peer_override[int];
  int core_epoch = 0;

  function automatic bit [63:0] mix64(bit [63:0] value);
    bit [63:0] z;
    z = value + 64'h9E3779B97F4A7C15;
    z = (z ^ (z >> 30)) * 64'hBF58476D1CE4E5B9;
    z = (z ^ (z >> 27)) * 64'h94D049BB133111EB;
    return z ^ (z >> 31);
  endfunction

  // Most words hold values of one format with exponents close together, so
  // that sums need real alignment and rounding. One word in eight is raw
  // bits, which brings in NaNs, infinities and subnormals now and then.
  function automatic bit [31:0] interesting_word(bit [63:0] seed);
    bit [63:0] r;
    r = mix64(seed);
    case (r[63:61])
      3'd0: return r[31:0];
      3'd1, 3'd2: return {r[0], 8'(120 + r[11:8] % 15), r[32:10]};
      3'd3, 3'd4: return {r[0], 5'(9 + r[11:8] % 12), r[41:32], r[1], 5'(9 + r[15:12] % 12), r[51:42]};
      3'd5, 3'd6: return {r[0], 8'(120 + r[11:8] % 15), r[38:32], r[1], 8'(120 + r[15:12] % 15), r[45:39]};
      default: return {r[0], 8'(r[11:8] == 0 ? 0 : 126), r[32:10]};
    endcase
  endfunction

  function automatic beat_t hash_beat(bit [63:0] seed);
    /*verilator no_inline_task*/
    beat_t data;
    for (int w = 0; w < 16; w++) begin
      data[32*w +: 32] = interesting_word(mix64(seed) + 64'(w));
    end
    return data;
  endfunction

  function automatic beat_t memory_beat(beat_addr_t addr);
    if (memory_override.exists(addr)) begin
      return memory_override[addr];
    end
    return hash_beat({6'd0, addr});
  endfunction

  // Peer data by position in the incoming stream since the last core reset
  function automatic beat_t peer_beat(int stream_chunk, int beat);
    int position;
    position = 4 * stream_chunk + beat;
    if (peer_override.exists(position)) begin
      return peer_override[position];
    end
    return hash_beat({1'b1, 15'(core_epoch), 16'd0, 32'(position)});
  endfunction

endpackage
