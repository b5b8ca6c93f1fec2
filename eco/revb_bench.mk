# ============================================================================
# revb_bench.mk  Revision B testbench and model from their patches
# ============================================================================
#
# Revision B keeps tb/ and model/ of revision A as they are. The target below
# copies them to build/revb/ and applies the patches there, with no fuzz, and
# fails when a hunk does not apply. It runs before any sign-off of revision B.
#
# The design file of revision B (eco/revb/design.json) names the patched
# bench and model, and keeps the twelve runs of revision A:
#
#   "bench": {
#     "top": "rsm_tb",
#     "files": [
#       "build/revb/tb/rsm_tb_pkg.sv",
#       "build/revb/tb/rsm_tb_lane.sv",
#       "build/revb/tb/rsm_tb_pbmem.sv",
#       "build/revb/tb/rsm_tb_msdu_rx.sv",
#       "build/revb/tb/rsm_tb_sack_rx.sv",
#       "build/revb/tb/rsm_tb_cfg_master.sv",
#       "build/revb/tb/rsm_tb_scoreboard.sv",
#       "build/revb/tb/rsm_tb.sv"
#     ],
#     "inc": [],
#     "data": [],
#     "seconds": 40,
#     "timescale": "1ns/1ps",
#     "plusargs": [
#       "+test=workload",
#       "+test=sack_latency",
#       "+test=random +seed=1",
#       "+test=random +seed=2",
#       "+test=errors",
#       "+test=aging",
#       "+test=window_cases",
#       "+test=reset_core",
#       "+test=reset_cfg",
#       "+test=reset_both",
#       "+test=registers",
#       "+test=stations"
#     ]
#   },
#   "spec": "doc/interface.rst",
#   "model": "build/revb/model/rsm_model.py",

REVB_BENCH := build/revb
ECO_REVB   := $(CURDIR)/eco/revb

.PHONY: revb-tb revb-model

# ---------------------------------------------------------------- patched copies
revb-tb:
	rm -rf $(REVB_BENCH)/tb $(REVB_BENCH)/model $(REVB_BENCH)/tests
	mkdir -p $(REVB_BENCH)/tests/cases
	cp -r tb model $(REVB_BENCH)/
	cp tests/test_model.py $(REVB_BENCH)/tests/
	cp tests/cases/window_verdicts.json $(REVB_BENCH)/tests/cases/
	cd $(REVB_BENCH) && patch -p1 -F0 -s --dry-run < $(ECO_REVB)/tb.patch
	cd $(REVB_BENCH) && patch -p1 -F0 -s --dry-run < $(ECO_REVB)/model.patch
	cd $(REVB_BENCH) && patch -p1 -F0 -s --no-backup-if-mismatch < $(ECO_REVB)/tb.patch
	cd $(REVB_BENCH) && patch -p1 -F0 -s --no-backup-if-mismatch < $(ECO_REVB)/model.patch

# ---------------------------------------------------------------- model cases
revb-model: revb-tb
	python3 -m pytest -q $(REVB_BENCH)/tests/test_model.py
