{
  "top": "rsm",
  "files": [
    "rtl/rsm_pkg.sv",
    "rtl/rsm.sv",
    "rtl/rsm_aging.sv",
    "rtl/rsm_clock_gate.sv",
    "rtl/rsm_clocking.sv",
    "rtl/rsm_crc32_word.sv",
    "rtl/rsm_csr.sv",
    "rtl/rsm_csr_channel.sv",
    "rtl/rsm_csr_counters.sv",
    "rtl/rsm_csr_registers.sv",
    "rtl/rsm_icv_crc.sv",
    "rtl/rsm_ingress.sv",
    "rtl/rsm_merge.sv",
    "rtl/rsm_merge_land.sv",
    "rtl/rsm_merge_lane.sv",
    "rtl/rsm_merge_skid.sv",
    "rtl/rsm_realign.sv",
    "rtl/rsm_release.sv",
    "rtl/rsm_release_fetch.sv",
    "rtl/rsm_release_out.sv",
    "rtl/rsm_release_parse.sv",
    "rtl/rsm_release_sched.sv",
    "rtl/rsm_reset_sync.sv",
    "rtl/rsm_sram_256x32.sv",
    "rtl/rsm_sram_512x32.sv",
    "rtl/rsm_tracker.sv",
    "rtl/rsm_tracker_queue.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 13.333,
      "target_ns": 13.333
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rsm_tb",
    "files": [
      "tb/rsm_tb_pkg.sv",
      "tb/rsm_tb_lane.sv",
      "tb/rsm_tb_pbmem.sv",
      "tb/rsm_tb_msdu_rx.sv",
      "tb/rsm_tb_sack_rx.sv",
      "tb/rsm_tb_cfg_master.sv",
      "tb/rsm_tb_scoreboard.sv",
      "tb/rsm_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=sack_latency",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=errors",
      "+test=aging",
      "+test=window_cases",
      "+test=reset_core",
      "+test=reset_cfg",
      "+test=reset_both",
      "+test=registers",
      "+test=stations"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/rsm_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/rsm.cfg.tcl",
    "sdc": [
      "constraints/rsm.sdc"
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
