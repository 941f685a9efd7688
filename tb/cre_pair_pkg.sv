// Types and memory contents of the two-engine exchange testbench
package cre_pair_pkg;
  import cre_tb_pkg::*;

  localparam int ENGINE_X = 0;
  localparam int ENGINE_Y = 1;

  typedef struct {
    bit [6:0] tag;
    beat_t data;
  } push_t;

  function automatic string engine_name(int engine);
    return engine == ENGINE_X ? "engine_x" : "engine_y";
  endfunction

  // Each engine's memory starts as its own hash of the beat address
  function automatic beat_t initial_beat(int engine, beat_addr_t addr);
    return hash_beat({6'(engine + 1), addr});
  endfunction

endpackage
