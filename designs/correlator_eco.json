{
  "top": "correlator",
  "files": [
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/reset_synchronizer.sv",
    "build/eco/src/rtl/sram_512x32.sv",
    "build/eco/src/rtl/hit_input.sv",
    "build/eco/src/rtl/hit_stretch.sv",
    "build/eco/src/rtl/pattern_layers.sv",
    "build/eco/src/rtl/key_select.sv",
    "build/eco/src/rtl/best_two.sv",
    "build/eco/src/rtl/pattern_finder.sv",
    "build/eco/src/rtl/candidate_merge.sv",
    "build/eco/src/rtl/anode_window.sv",
    "build/eco/src/rtl/coincidence.sv",
    "build/eco/src/rtl/record_builder.sv",
    "build/eco/src/rtl/accept_queue.sv",
    "build/eco/src/rtl/read_sequencer.sv",
    "build/eco/src/rtl/readout_buffer.sv",
    "build/eco/src/rtl/stream_slice.sv",
    "build/eco/src/rtl/control_registers.sv",
    "build/eco/src/rtl/correlator.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 12.475,
      "target_ns": 12.475
    },
    {
      "port": "axi_clk",
      "period_ns": 24.95,
      "target_ns": 24.95
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "correlator_tb",
    "files": [
      "build/eco/src/model/correlator_model.sv",
      "build/eco/src/tb/correlator_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload +seed=1",
      "+test=tracks +seed=2 +then=mask_boards",
      "+test=ranking +seed=3 +then=mask_edges",
      "+test=readout +seed=4",
      "+test=overflow +seed=5",
      "+test=core_reset +seed=6",
      "+test=axi_reset +seed=7 +then=mask_resets",
      "+test=both_resets +seed=8",
      "+test=axi +seed=9 +then=mask_register",
      "+test=phase +seed=10 +then=mask_phase",
      "+test=crowded +seed=11",
      "+test=reset_cycles +seed=12"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco/src/model/correlator_model.sv",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "pattern_finder"
  ],
  "platform": "sky130hd",
  "flow": null,
  "goal": {
    "figure": "bench_cycles_per_crossing",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}