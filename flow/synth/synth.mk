# ============================================================================
# synth.mk  Synthesis of rsm and the SRAMs' run-time views
# ============================================================================

SYNTH_TOP          ?= rsm
SYNTH_DIR          ?= build/synth
SYNTH_PARAMS       ?=
SYNTH_ABC_DELAY_PS ?= 4000
SYNTH_FILES        ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SYNTH_LIBERTY      := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib

VIEWS_DIR := build/views
VIEWS     := $(foreach macro,sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8,\
               $(VIEWS_DIR)/$(macro).lef $(VIEWS_DIR)/$(macro)_TT_1p8V_25C.lib)

.PHONY: views synth synth-stations

# ---------------------------------------------------------------- SRAM views
views: $(VIEWS)

$(VIEWS) &: flow/views/sram_views.py
	python3 flow/views/sram_views.py $(VIEWS_DIR)

# ---------------------------------------------------------------- netlist
synth: $(SYNTH_DIR)/$(SYNTH_TOP).v

$(SYNTH_DIR)/$(SYNTH_TOP).v: $(SYNTH_FILES) flow/synth/rsm_synth.tcl flow/synth/synth_report.py $(VIEWS)
	mkdir -p $(SYNTH_DIR)
	SYNTH_TOP=$(SYNTH_TOP) SYNTH_OUT=$(SYNTH_DIR) SYNTH_VIEWS=$(VIEWS_DIR) \
	SYNTH_FILES="$(SYNTH_FILES)" SYNTH_PARAMS="$(SYNTH_PARAMS)" \
	SYNTH_ABC_DELAY_PS=$(SYNTH_ABC_DELAY_PS) \
	  yosys -q -l $(SYNTH_DIR)/synth.log -c flow/synth/rsm_synth.tcl
	python3 flow/synth/synth_report.py $(SYNTH_DIR)/$(SYNTH_TOP).json $(SYNTH_LIBERTY) $(SYNTH_TOP) \
	  > $(SYNTH_DIR)/cells.rpt
	cat $(SYNTH_DIR)/cells.rpt

# ---------------------------------------------------------------- size parameter
# Netlists at both ends of the accepted STATIONS range, for sizing the block.
synth-stations:
	$(MAKE) -f flow/synth/synth.mk synth SYNTH_DIR=build/synth/stations_48 SYNTH_PARAMS=STATIONS=48
	$(MAKE) -f flow/synth/synth.mk synth SYNTH_DIR=build/synth/stations_64 SYNTH_PARAMS=STATIONS=64
