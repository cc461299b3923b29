{
  "top": "pattern_finder",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/hit_stretch.sv",
    "rtl/pattern_layers.sv",
    "rtl/key_select.sv",
    "rtl/best_two.sv",
    "rtl/pattern_finder.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 12.475, "target_ns": 12.475}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "correlator_tb",
    "instance": "dut.u_slice0",
    "files": [
      "rtl/reset_synchronizer.sv",
      "rtl/sram_512x32.sv",
      "rtl/hit_input.sv",
      "rtl/candidate_merge.sv",
      "rtl/anode_window.sv",
      "rtl/coincidence.sv",
      "rtl/record_builder.sv",
      "rtl/accept_queue.sv",
      "rtl/read_sequencer.sv",
      "rtl/readout_buffer.sv",
      "rtl/control_registers.sv",
      "rtl/correlator.sv",
      "model/correlator_model.sv",
      "tb/correlator_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload +seed=1",
      "+test=tracks +seed=2",
      "+test=ranking +seed=3",
      "+test=readout +seed=4",
      "+test=overflow +seed=5",
      "+test=core_reset +seed=6",
      "+test=axi_reset +seed=7",
      "+test=both_resets +seed=8",
      "+test=axi +seed=9",
      "+test=phase +seed=10",
      "+test=crowded +seed=11",
      "+test=threshold +seed=13"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/correlator_model.sv",
  "macros": [],
  "platform": "sky130hd",
  "flow": null,
  "goal": {"figure": "cells", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
