{
  "top": "fec_partition",
  "files": [
    "rtl/fec_clock_gate.v",
    "rtl/fec_sram_64x256.v",
    "rtl/fec_max_star.v",
    "rtl/fec_check_node.v",
    "rtl/fec_lane.v",
    "rtl/fec_message_memory.v",
    "rtl/fec_partition_control.v",
    "rtl/fec_partition.v"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.176, "target_ns": 1.176}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "bearberry_fec_tb",
    "files": [
      "rtl/fec_skid_buffer.v",
      "rtl/fec_intake.v",
      "rtl/fec_llr_memory.v",
      "rtl/fec_cyclic_shifter.v",
      "rtl/fec_syndrome_check.v",
      "rtl/bearberry_fec.v",
      "tb/bearberry_fec_tb.sv"
    ],
    "instance": "dut.u_partition0",
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=reset", "+test=degree10", "+test=rails", "+test=turbo", "+test=backpressure +seed=1", "+test=backpressure +seed=2 +case=small", "+test=zsweep", "+test=hazards +case=hazards,meets", "+test=illegal", "+test=backpressure +seed=3 +case=zsweep", "+test=reset +seed=3 +case=turbo"]
  },
  "spec": "doc/partition_interface.rst",
  "model": "model/fec_model.py",
  "macros": ["fakeram7_64x256"],
  "platform": "asap7",
  "flow": {"config": "mk/flow.mk", "sdc": ["constraints/fec_partition.func.sdc"]},
  "goal": {"figure": "bench_circulant_rate", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
