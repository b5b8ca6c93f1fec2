# ============================================================================
# revb.mk  Revision B: patched RTL, its netlist and the spare-cell ECO
# ============================================================================

# Prerequisites name plain paths, so that the fragment may be included
# anywhere in the Makefile. Recipes use its variables, which are set by the
# time they run.
REVB       := build/revb
REVB_PNR   := $(REVB)/pnr
REVB_FILES  = $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/revb/design.json"))["files"]))')
REVB_START ?= build/pnr/6_final.odb

.PHONY: revb-rtl revb-synth revb

# ---------------------------------------------------------------- patched RTL
# The frozen rtl/ stays as it is. A hunk that does not apply exactly fails
# the target.
revb-rtl: $(REVB)/rtl/patched

$(REVB)/rtl/patched: $(wildcard rtl/*.sv) eco/revb/rtl.patch
	rm -rf $(REVB)/rtl
	mkdir -p $(REVB)
	cp -r rtl $(REVB)/rtl
	patch -d $(REVB) -p1 --batch --fuzz=0 --no-backup-if-mismatch < eco/revb/rtl.patch
	touch $@

# ---------------------------------------------------------------- netlist
# The project's synthesis script on the patched RTL, for the equivalence
# checks of revision B.
revb-synth: $(REVB)/synth/rsm.v

$(REVB)/synth/rsm.v: $(REVB)/rtl/patched eco/revb/design.json flow/synth/rsm_synth.tcl
	$(MAKE) -f flow/synth/synth.mk synth SYNTH_DIR=$(REVB)/synth SYNTH_FILES="$(REVB_FILES)"

# ---------------------------------------------------------------- spare-cell ECO
# Revision A's final database, rewired on spare cells and routed on the
# changed nets only. Revision A's floorplan goes beside it, since the layout
# check compares a final database with the floorplan it was built on. The
# GDS is streamed as for revision A, and every layer below mcon must then
# equal revision A's.
revb: $(REVB_PNR)/base_layers_xor.rpt

$(REVB_PNR)/6_final.odb $(REVB_PNR)/6_final.def $(REVB_PNR)/6_final.v &: $(REVB_START) \
    eco/revb_eco.tcl flow/held_wires.py flow/held_route.tcl flow/rsm.cfg.tcl flow/setup.tcl
	mkdir -p $(REVB_PNR)/logs
	RSM_REVA_DB=$(REVB_START) RSM_REVB_DIR=$(REVB_PNR) $(OPENROAD) eco/revb_eco.tcl 2>&1 | tee $(REVB_PNR)/logs/eco.log
	cp $(dir $(REVB_START))1_floorplan.odb $(REVB_PNR)/1_floorplan.odb

$(REVB_PNR)/6_final.gds: $(REVB_PNR)/6_final.def
	klayout -zz -r scripts/def2gds.py -rd tech=$(PLATFORM)/sky130hd.lyt \
	  -rd lefs="$(PLATFORM)/lef/sky130_fd_sc_hd.tlef $(PLATFORM)/lef/sky130_fd_sc_hd_merged.lef $(filter %.lef,$(VIEWS))" \
	  -rd def_file=$< -rd top=rsm -rd out=$@ \
	  -rd gds_files="$(PLATFORM)/gds/sky130_fd_sc_hd.gds $(foreach macro,sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8,$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(macro).gds)" \
	  2>&1 | tee $(REVB_PNR)/logs/gds.log

$(REVB_PNR)/base_layers_xor.rpt: $(REVB_PNR)/6_final.gds build/pnr/6_final.gds eco/base_layers_xor.py
	klayout -b -r eco/base_layers_xor.py -rd start=build/pnr/6_final.gds -rd final=$< \
	  -rd report=$@ 2>&1 | tee $(REVB_PNR)/logs/base_layers_xor.log
