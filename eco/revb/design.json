{
  "top": "rsm",
  "files": [
    "build/revb/rtl/rsm_pkg.sv",
    "build/revb/rtl/rsm.sv",
    "build/revb/rtl/rsm_aging.sv",
    "build/revb/rtl/rsm_clock_gate.sv",
    "build/revb/rtl/rsm_clocking.sv",
    "build/revb/rtl/rsm_crc32_word.sv",
    "build/revb/rtl/rsm_csr.sv",
    "build/revb/rtl/rsm_csr_channel.sv",
    "build/revb/rtl/rsm_csr_counters.sv",
    "build/revb/rtl/rsm_csr_registers.sv",
    "build/revb/rtl/rsm_icv_crc.sv",
    "build/revb/rtl/rsm_ingress.sv",
    "build/revb/rtl/rsm_merge.sv",
    "build/revb/rtl/rsm_merge_land.sv",
    "build/revb/rtl/rsm_merge_lane.sv",
    "build/revb/rtl/rsm_merge_skid.sv",
    "build/revb/rtl/rsm_realign.sv",
    "build/revb/rtl/rsm_release.sv",
    "build/revb/rtl/rsm_release_fetch.sv",
    "build/revb/rtl/rsm_release_out.sv",
    "build/revb/rtl/rsm_release_parse.sv",
    "build/revb/rtl/rsm_release_sched.sv",
    "build/revb/rtl/rsm_reset_sync.sv",
    "build/revb/rtl/rsm_sram_256x32.sv",
    "build/revb/rtl/rsm_sram_512x32.sv",
    "build/revb/rtl/rsm_tracker.sv",
    "build/revb/rtl/rsm_tracker_queue.sv"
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
      "build/revb/tb/rsm_tb_pkg.sv",
      "build/revb/tb/rsm_tb_lane.sv",
      "build/revb/tb/rsm_tb_pbmem.sv",
      "build/revb/tb/rsm_tb_msdu_rx.sv",
      "build/revb/tb/rsm_tb_sack_rx.sv",
      "build/revb/tb/rsm_tb_cfg_master.sv",
      "build/revb/tb/rsm_tb_scoreboard.sv",
      "build/revb/tb/rsm_tb.sv"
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
  "model": "build/revb/model/rsm_model.py",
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
