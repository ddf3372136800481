{
  "top": "tac_tile",
  "files": [
    "rtl/tac_sync.sv",
    "rtl/tac_clock_gate.sv",
    "rtl/tac_stream_in.sv",
    "rtl/tac_channel_out.sv",
    "rtl/tac_queue_control.sv",
    "rtl/tac_expect_queue.sv",
    "rtl/tac_resp_queue.sv",
    "rtl/tac_compare.sv",
    "rtl/tac_core_status.sv",
    "rtl/tac_record_stage.sv",
    "rtl/tac_fail_fifo.sv",
    "rtl/tac_segment.sv",
    "rtl/tac_segment_sync.sv",
    "rtl/tac_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8,
      "target_ns": 0.8
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "seg_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "tomur_tac_tb",
    "files": [
      "rtl/tac_async_flop.sv",
      "rtl/tac_reset_sync.sv",
      "rtl/tac_iso_clamp.sv",
      "rtl/tac_test_select.sv",
      "rtl/tac_apb.sv",
      "rtl/tac_drain.sv",
      "rtl/tac_ingress.sv",
      "rtl/tac_log.sv",
      "rtl/tac_log_ram.sv",
      "rtl/tac_power_ctrl.sv",
      "rtl/tac_power_seq.sv",
      "rtl/tac_read_buffer.sv",
      "rtl/tac_sib_network.sv",
      "rtl/tac_spine.sv",
      "rtl/tac_tap.sv",
      "rtl/tomur_tac.sv",
      "model/tac_model_pkg.sv",
      "tb/tac_core_bank.sv",
      "tb/tac_apb_master.sv",
      "tb/tac_tap_driver.sv",
      "tb/tomur_tac_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_tile0",
    "plusargs": [
      "+test=workload",
      "+test=fails",
      "+test=single_core",
      "+test=balance",
      "+test=log_full",
      "+test=tap",
      "+test=power",
      "+test=power_log",
      "+test=resets",
      "+test=handshakes +verilator+rand+reset+2 +verilator+seed+5",
      "+test=reset_min +verilator+rand+reset+2 +verilator+seed+11",
      "+test=reset_min +seed=7 +verilator+rand+reset+2 +verilator+seed+23"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/tac_model_pkg.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/tac_tile-g1250/setup.tcl",
    "sdc": [
      "constraints/tac_tile-g1250.func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
