{
  "top": "fst_front",
  "files": [
    "rtl/fst_pkg.sv",
    "rtl/fst_hash_pkg.sv",
    "rtl/fst_clock_gate.sv",
    "rtl/fst_fifo.sv",
    "rtl/fst_skid.sv",
    "rtl/fst_link_tx.sv",
    "rtl/fst_front_hash.sv",
    "rtl/fst_front.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.952,
      "target_ns": 0.952
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "fst_tb",
    "files": [
      "rtl/fst_link_rx.sv",
      "rtl/fst_sram.sv",
      "rtl/fst_bank_issue.sv",
      "rtl/fst_bank_compare.sv",
      "rtl/fst_bank_update.sv",
      "rtl/fst_bank_export_queue.sv",
      "rtl/fst_bank.sv",
      "rtl/fst_capture_stage.sv",
      "rtl/fst_top_reset.sv",
      "rtl/fst_top_counters.sv",
      "rtl/fst_top_control.sv",
      "rtl/fst_top_merge.sv",
      "rtl/fst_top_sensor.sv",
      "rtl/fst_sensor.sv",
      "rtl/fst_top.sv",
      "tb/fst_tb_pkg.sv",
      "tb/fst_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/table_stimulus.hex",
      "tests/cases/table_expected.hex",
      "tests/cases/purge_stimulus.hex",
      "tests/cases/purge_expected.hex",
      "tests/cases/config_stimulus.hex",
      "tests/cases/config_expected.hex"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=reset",
      "+test=table",
      "+test=purge",
      "+test=backpressure",
      "+test=config",
      "+test=sensor",
      "+test=sensor +sensor_latency=32",
      "+test=sensor +sensor_latency=1",
      "+test=capture",
      "+test=purge_traffic",
      "+test=status"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.u_front"
  },
  "spec": "doc/interface.rst",
  "model": "model/fst_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/fst_front.sdc"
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
