{
  "top": "bearberry_fec",
  "files": [
    "rtl/fec_clock_gate.v",
    "rtl/fec_sram_64x256.v",
    "rtl/fec_max_star.v",
    "rtl/fec_check_node.v",
    "rtl/fec_lane.v",
    "rtl/fec_message_memory.v",
    "rtl/fec_partition_control.v",
    "rtl/fec_partition.v",
    "rtl/fec_skid_buffer.v",
    "rtl/fec_intake.v",
    "rtl/fec_llr_memory.v",
    "rtl/fec_cyclic_shifter.v",
    "rtl/fec_syndrome_check.v",
    "rtl/bearberry_fec.v"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.176, "target_ns": 1.176}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "bearberry_fec_tb",
    "files": ["tb/bearberry_fec_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=reset", "+test=degree10", "+test=rails", "+test=turbo",
                 "+test=backpressure +seed=1", "+test=lanes", "+test=zsweep",
                 "+test=hazards +case=hazards,meets,flight", "+test=illegal", "+test=backpressure +seed=3 +case=zsweep",
                 "+test=reset +seed=3 +case=turbo +verilator+rand+reset+2 +verilator+seed+3"]
  },
  "spec": "doc/interface.rst",
  "model": "model/fec_model.py",
  "macros": ["fakeram7_64x256", "fec_partition"],
  "platform": "asap7",
  "flow": {"config": "mk/flow_top.mk", "sdc": ["constraints/bearberry_fec.func.sdc"]},
  "goal": {"figure": "bench_circulant_rate", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
