{
  "top": "zfp_lane",
  "files": [
    "rtl/common/zfp_pkg.sv",
    "rtl/common/zfp_sync.sv",
    "rtl/common/zfp_reset_sync.sv",
    "rtl/common/zfp_clock_gate.sv",
    "rtl/common/zfp_rf64x64.sv",
    "rtl/common/zfp_ring_station.sv",
    "rtl/lane/zfp_lane_control.sv",
    "rtl/lane/zfp_norm_accumulator.sv",
    "rtl/lane/zfp_rnorm_table.sv",
    "rtl/lane/zfp_gain_unit.sv",
    "rtl/lane/zfp_inner_product.sv",
    "rtl/lane/zfp_update_lane.sv",
    "rtl/lane/zfp_residual_delay.sv",
    "rtl/lane/zfp_lane_registers.sv",
    "rtl/lane/zfp_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.01725,
      "target_ns": 1.01725
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "zfp_tb",
    "files": [
      "rtl/common/zfp_ram128x64.sv",
      "rtl/coord/zfp_reduce.sv",
      "rtl/coord/zfp_recip.sv",
      "rtl/coord/zfp_scheduler.sv",
      "rtl/coord/zfp_output_buffer.sv",
      "rtl/coord/zfp_coord_registers.sv",
      "rtl/coord/zfp_coord.sv",
      "rtl/top/zfp_channel_distribution.sv",
      "rtl/top/zfp_gather_assembly.sv",
      "rtl/top/zfp_output_port.sv",
      "rtl/top/zfp_top_registers.sv",
      "rtl/top/zfp_top.sv",
      "tb/zfp_ref_pkg.sv",
      "tb/zfp_bench_pkg.sv",
      "tb/zfp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_lane0",
    "plusargs": [
      "+test=workload",
      "+test=vectors",
      "+test=saturation",
      "+test=framing",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=7",
      "+test=halt_step",
      "+test=halt_rb",
      "+test=halt_count",
      "+test=reset_main",
      "+test=reset_ring",
      "+test=ring_regs"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/zfp_model.py",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/zfp_lane/setup.tcl",
    "sdc": [
      "constraints/zfp_lane.sdc"
    ]
  },
  "goal": {
    "figure": "bench_rb_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}