{
  "top": "sdm_partition",
  "files": [
    "rtl/sdm_pkg.sv",
    "rtl/sdm_carry_save.sv",
    "rtl/sdm_clock_gate.sv",
    "rtl/sdm_delay_buffer.sv",
    "rtl/sdm_framing.sv",
    "rtl/sdm_interval_sum.sv",
    "rtl/sdm_lane_back.sv",
    "rtl/sdm_lane_front.sv",
    "rtl/sdm_level_metrics.sv",
    "rtl/sdm_partition.sv",
    "rtl/sdm_read_framing.sv",
    "rtl/sdm_record_bank.sv",
    "rtl/sdm_slicer.sv",
    "rtl/sdm_slip_combine.sv",
    "rtl/sdm_squarer.sv",
    "rtl/sdm_sram_128x64.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.9275,
      "target_ns": 0.9275
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "kearney_sdm_tb",
    "files": [
      "rtl/kearney_sdm.sv",
      "rtl/sdm_axi_regs.sv",
      "rtl/sdm_broadcast.sv",
      "rtl/sdm_demap_unit.sv",
      "rtl/sdm_estimator.sv",
      "rtl/sdm_multiplier.sv",
      "rtl/sdm_output_bank.sv",
      "rtl/sdm_pilot_unit.sv",
      "rtl/sdm_product_tree.sv",
      "rtl/sdm_reciprocal.sv",
      "rtl/sdm_ring_scale.sv",
      "rtl/sdm_slip_states.sv",
      "rtl/sdm_sram_64x64.sv",
      "rtl/sdm_sync.sv",
      "sim/fakeregfile_64x64.v",
      "tb/kearney_sdm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_partition_0",
    "seconds": 2,
    "plusargs": [
      "+test=workload",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=gaps",
      "+test=pilots",
      "+test=slips",
      "+test=gate_lock",
      "+test=full_scale",
      "+test=config_axi",
      "+test=estimates",
      "+test=config_midinterval",
      "+test=thresholds"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/sdm_model.py",
  "macros": [
    {
      "name": "fakeregfile_128x64",
      "model": [
        "sim/fakeregfile_128x64.v"
      ]
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/sdm_partition/config.mk",
    "sdc": [
      "flow/sdm_partition/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
