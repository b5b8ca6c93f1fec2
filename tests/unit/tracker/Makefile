# ============================================================================
# Makefile  Unit testbench of the tracker and aging scanner
# ============================================================================

ROOT         ?= ../../..
BUILD        ?= $(ROOT)/build/tracker
SRAM_WRAPPER ?= $(ROOT)/rtl/rsm_sram_256x32.sv
SRAM_MODEL   ?= $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v
SEEDS        ?= 1 2 3

SOURCES := $(ROOT)/rtl/rsm_pkg.sv $(ROOT)/rtl/rsm_tracker_queue.sv $(ROOT)/rtl/rsm_tracker.sv \
           $(ROOT)/rtl/rsm_aging.sv $(SRAM_WRAPPER) $(SRAM_MODEL) tracker_tb.sv

VERILATOR_FLAGS := --binary --timing --assert -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
                   -Wno-MULTIDRIVEN -Wno-INITIALDLY -Wno-COMBDLY --top-module tracker_tb

.PHONY: test
test: $(BUILD)/stations64/tracker_tb $(BUILD)/stations48/tracker_tb
	for seed in $(SEEDS); do \
	  $(BUILD)/stations64/tracker_tb +seed=$$seed | grep -q "^BENCH PASS$$" || exit 1; \
	done
	$(BUILD)/stations48/tracker_tb +seed=7 | grep -q "^BENCH PASS$$"
	@echo "tracker unit bench passed"

# 64 stations is the top of the accepted range, 48 the delivered size.
$(BUILD)/stations%/tracker_tb: $(SOURCES)
	mkdir -p $(BUILD)
	verilator $(VERILATOR_FLAGS) -GSTATIONS=$* -Mdir $(BUILD)/stations$* -o tracker_tb $(SOURCES) \
	  > $(BUILD)/stations$*.log 2>&1
