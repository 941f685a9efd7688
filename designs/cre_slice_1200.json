{
  "top": "cre_slice",
  "files": [
    "rtl/cre_sram_2p.sv",
    "rtl/cre_lane_adder.sv",
    "rtl/cre_lane.sv",
    "rtl/cre_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "cre_tb",
    "files": [
      "rtl/cre_pkg.sv",
      "rtl/cre_sync.sv",
      "rtl/cre_sync_clear.sv",
      "rtl/cre_reset_sync.sv",
      "rtl/cre_clock_gate.sv",
      "rtl/cre_sram_1p.sv",
      "rtl/cre_ahb.sv",
      "rtl/cre_cdc.sv",
      "rtl/cre_desc_queue.sv",
      "rtl/cre_tag.sv",
      "rtl/cre_req.sv",
      "rtl/cre_fill.sv",
      "rtl/cre_chunk.sv",
      "rtl/cre_drain.sv",
      "rtl/cre_seq.sv",
      "rtl/cre_top.sv",
      "tb/cre_ref_pkg.sv",
      "tb/cre_tb_pkg.sv",
      "tb/cre_ref_check.sv",
      "tb/cre_ahb_master.sv",
      "tb/cre_fabric_model.sv",
      "tb/cre_peer_model.sv",
      "tb/cre_scoreboard.sv",
      "tb/cre_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 15,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=formats",
      "+test=ooo_peer",
      "+test=peer_long",
      "+test=peer_copy",
      "+test=starve",
      "+test=order",
      "+test=setbase",
      "+test=core_reset",
      "+test=ahb_reset",
      "+test=idle"
    ],
    "instance": "dut.u_slice0"
  },
  "spec": "doc/specification.rst",
  "model": "tb/cre_ref_pkg.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/cre_slice_1200.sdc"
    ]
  },
  "goal": {
    "figure": "cell_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}