{
  "top": "dbf_subarray",
  "files": [
    "rtl/cell_clock_gate.sv",
    "rtl/cell_reset_sync.sv",
    "rtl/mem_rf_128x64.sv",
    "rtl/mem_rf_32x46.sv",
    "rtl/mem_rf_64x64.sv",
    "rtl/mem_sp_256x32.sv",
    "rtl/mem_sp_256x64.sv",
    "rtl/sa_grad.sv",
    "rtl/sa_ingress.sv",
    "rtl/sa_quarter_wave.sv",
    "rtl/sa_sched.sv",
    "rtl/sa_sched_ports.sv",
    "rtl/sa_sched_step.sv",
    "rtl/sa_update.sv",
    "rtl/sa_update_ramp.sv",
    "rtl/sa_weight.sv",
    "rtl/sa_weight_cmul.sv",
    "rtl/sa_xform.sv",
    "rtl/sa_xform_butterfly.sv",
    "rtl/sa_xform_cmul.sv",
    "rtl/sa_xform_first_pair.sv",
    "rtl/sa_xform_last_twiddle.sv",
    "rtl/sa_xform_pair.sv",
    "rtl/sa_xform_twiddle.sv",
    "rtl/dbf_subarray.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8928,
      "target_ns": 0.8928
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "dbf_top_tb",
    "files": [
      "rtl/top_bcast.sv",
      "rtl/top_beam.sv",
      "rtl/top_cma.sv",
      "rtl/top_cma_product.sv",
      "rtl/top_csr.sv",
      "rtl/top_csr_counter.sv",
      "rtl/top_delay.sv",
      "rtl/top_delay_cordic.sv",
      "rtl/top_frame.sv",
      "rtl/top_sum.sv",
      "rtl/dbf_top.sv",
      "tb/dbf_tb_pkg.sv",
      "tb/dbf_axil_monitor.sv",
      "tb/dbf_beam_checker.sv",
      "tb/dbf_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_sa0",
    "plusargs": [
      "+test=workload",
      "+test=core_reset",
      "+test=ctl_reset",
      "+test=resets",
      "+test=lock",
      "+test=backpressure",
      "+test=delay",
      "+test=config",
      "+test=overflow",
      "+test=steps",
      "+test=slope",
      "+test=frozen"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dbf_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "fakeregfile_32x46",
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/subarray/config.mk",
    "sdc": [
      "flow/constraints/dbf_subarray_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}