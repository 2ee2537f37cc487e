{
  "top": "kaduna_corr",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_512x32.sv",
    "rtl/residue_mod3.sv",
    "rtl/residue_mod7.sv",
    "rtl/secded_encode.sv",
    "rtl/secded_decode.sv",
    "rtl/code_jump.sv",
    "rtl/corr_lane.sv",
    "rtl/acc_bank.sv",
    "rtl/state_store.sv",
    "rtl/dump_stage.sv",
    "rtl/csr_bank.sv",
    "rtl/eng_sched.sv",
    "rtl/corr_engine.sv",
    "rtl/smp_capture.sv",
    "rtl/ring_writer.sv",
    "rtl/ahb_bridge.sv",
    "rtl/csr.sv",
    "rtl/irq_out.sv",
    "rtl/dump_out.sv",
    "rtl/kaduna_corr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "smp_clk",
      "period_ns": 61.095,
      "target_ns": 61.095
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "smp_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "kaduna_corr_tb",
    "files": [
      "model/kaduna_ref_pkg.sv",
      "tb/kaduna_corr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=inject",
      "+test=late",
      "+test=overrun",
      "+test=backpressure",
      "+test=rates",
      "+test=restart",
      "+test=reload_in_spread",
      "+test=reset_smp,reset_hclk,reset_hclk_data_phase,reset_core,reset_hclk_slow_core",
      "+test=skip_at_epoch",
      "+test=rate_take_window,take_once_replay,disable_window,enable_take_window,restart_replay_fields,take_once_rerun,replay_first_run,closed_sum_epoch,restart_status_read,csr_clear_event,drop_at_abort,stop_behind +watchdog_us=6000"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/kaduna_ref_pkg.sv",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/kaduna_corr.sdc"
    ]
  },
  "goal": {
    "figure": "segment_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
