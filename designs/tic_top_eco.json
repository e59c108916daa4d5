{
  "top": "tic_top",
  "files": [
    "build/tic_top_eco/src/rtl/common/tic_pkg.sv",
    "build/tic_top_eco/src/rtl/common/tic_clock_gate.sv",
    "build/tic_top_eco/src/rtl/common/tic_iso_and.sv",
    "build/tic_top_eco/src/rtl/common/tic_sync.sv",
    "build/tic_top_eco/src/rtl/tile/tic_carry_save_adder.sv",
    "build/tic_top_eco/src/rtl/tile/tic_product_tree.sv",
    "build/tic_top_eco/src/rtl/tile/tic_coefficient_bank.sv",
    "build/tic_top_eco/src/rtl/tile/tic_position.sv",
    "build/tic_top_eco/src/rtl/tile/tic_tile.sv",
    "build/tic_top_eco/src/rtl/cal/tic_cal_region.sv",
    "build/tic_top_eco/src/rtl/cal/tic_estimator.sv",
    "build/tic_top_eco/src/tb/tic_estimator_checks.sv",
    "build/tic_top_eco/src/rtl/cal/tic_lms.sv",
    "build/tic_top_eco/src/rtl/cal/tic_sram_128x64.sv",
    "build/tic_top_eco/src/rtl/top/tic_axi_slave.sv",
    "build/tic_top_eco/src/rtl/top/tic_bus_register.sv",
    "build/tic_top_eco/src/rtl/top/tic_coefficient_fanout.sv",
    "build/tic_top_eco/src/rtl/top/tic_distributor.sv",
    "build/tic_top_eco/src/rtl/top/tic_input_stage.sv",
    "build/tic_top_eco/src/rtl/top/tic_master_copy.sv",
    "build/tic_top_eco/src/rtl/top/tic_power_control.sv",
    "build/tic_top_eco/src/rtl/top/tic_reset_register.sv",
    "build/tic_top_eco/src/rtl/top/tic_register_file.sv",
    "build/tic_top_eco/src/rtl/top/tic_snapshot.sv",
    "build/tic_top_eco/src/rtl/top/tic_snapshot_capture.sv",
    "build/tic_top_eco/src/rtl/top/tic_top.sv"
  ],
  "inc": [],
  "defines": {
    "TIC_POLY_ORDER": "2"
  },
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "s_axi_aclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "s_axi_aresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "tic_tb",
    "files": [
      "build/tic_top_eco/src/tb/tic_ref_pkg.sv",
      "build/tic_top_eco/src/tb/tic_axi_monitor.sv",
      "build/tic_top_eco/src/tb/tic_tb.sv"
    ],
    "inc": [],
    "defines": {
      "TIC_POLY_ORDER": "2"
    },
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=gaps",
      "+test=lms",
      "+test=offset",
      "+test=tone",
      "+test=region_reset",
      "+test=power",
      "+test=resets",
      "+test=axi",
      "+test=vectors",
      "+test=pgood_lost"
    ],
    "data": [
      "tests/cases/model/datapath_vectors.txt"
    ]
  },
  "spec": "doc/interface.rst",
  "model": null,
  "macros": [
    "fakeram7_128x64",
    "tic_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/eco/config.mk",
    "sdc": [
      "constraints/tic_top/func.sdc"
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
