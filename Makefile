# ============================================================================
# Makefile  rsm build from netlist to placed database
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:
.SUFFIXES:

include flow/synth/synth.mk

OPENROAD := openroad -no_init -no_splash -exit
PNR      := build/pnr
STAMPS   := $(PNR)/stamps
LOGS     := $(PNR)/logs
NETLIST  := $(SYNTH_DIR)/$(SYNTH_TOP).v
SDC      := constraints/rsm.sdc
SETUP    := flow/rsm.cfg.tcl flow/setup.tcl $(SDC) $(VIEWS)
TOOLS    := $(shell openroad -version 2>/dev/null)

.PHONY: all floorplan place groute check-floorplan check-floorplan-bad early ci model unit clean FORCE

all: place

# ---------------------------------------------------------------- stage stamps
# A stage's stamp holds the hash of its inputs' contents and is rewritten
# only when that hash changes, so a reused build folder redoes a stage only
# when one of its inputs changed, whatever the file dates say.
$(STAMPS)/%.sig: FORCE
	@python3 scripts/stamp.py $@ --text "$(TOOLS)" $(filter-out FORCE,$^)

$(STAMPS)/1_1_floorplan.sig: $(SETUP) $(NETLIST) flow/floorplan.tcl flow/pins.tcl
$(STAMPS)/1_floorplan.sig:   $(SETUP) $(PNR)/1_1_floorplan.odb flow/power.tcl
$(STAMPS)/2_place.sig:       $(SETUP) $(PNR)/1_floorplan.odb flow/place.tcl flow/pins.tcl \
                             flow/netlist.tcl flow/spares.tcl flow/scan_chains.tcl

# ---------------------------------------------------------------- floorplan
floorplan: $(PNR)/1_floorplan.odb

$(PNR)/1_1_floorplan.odb: $(STAMPS)/1_1_floorplan.sig
	mkdir -p $(LOGS)
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(LOGS)/1_1_floorplan.log

$(PNR)/1_floorplan.odb: $(STAMPS)/1_floorplan.sig
	mkdir -p $(LOGS)
	$(OPENROAD) flow/power.tcl 2>&1 | tee $(LOGS)/1_2_power.log

# ---------------------------------------------------------------- placement
# A constraint that matches nothing only warns in the timer, so the log is
# searched for it.
place: $(PNR)/2_place.odb

$(PNR)/2_place.odb: $(STAMPS)/2_place.sig
	mkdir -p $(LOGS)
	$(OPENROAD) flow/place.tcl 2>&1 | tee $(LOGS)/2_place.log
	! grep -E '^\[WARNING STA-[0-9]+\] .* not found' $(LOGS)/2_place.log
	klayout -b -r scripts/layout_image.py -rd def_file=$(PNR)/2_place.def -rd lef="$(filter %.lef,$(VIEWS))" \
	  -rd png=$(PNR)/reports/2_place_layout.png -rd width=2400
	openroad -python -exit scripts/density_map.py $(PNR)/2_place.odb $(PNR)/reports/2_place_density.png

groute: $(PNR)/2_place.odb
	$(OPENROAD) flow/groute.tcl 2>&1 | tee $(LOGS)/2_groute.log
	openroad -python -exit scripts/macro_boxes.py $< $(PNR)/reports/outlines.txt
	python3 scripts/congestion_map.py $(PNR)/reports/2_groute_congestion.rpt \
	  $(PNR)/reports/2_groute_congestion.png $(PNR)/reports/outlines.txt

# ---------------------------------------------------------------- checks
check-floorplan: $(PNR)/2_place.odb
	openroad -python -exit scripts/check_floorplan.py $< flow/rsm.cfg.tcl signoff/rsm.limits.toml

# The check must also fail, with every expected finding, on a damaged copy.
BAD := $(PNR)/floorplan_bad

check-floorplan-bad: $(PNR)/2_place.odb
	openroad -python -exit tests/cases/floorplan_bad/damage.py $< flow/rsm.cfg.tcl $(BAD)
	! openroad -python -exit scripts/check_floorplan.py $(BAD)/2_place.odb $(BAD)/rsm.cfg.tcl \
	    signoff/rsm.limits.toml > $(BAD)/check.log
	while read -r finding; do grep -qF -- "$$finding" $(BAD)/check.log || { echo "missed: $$finding"; exit 1; }; done \
	  < tests/cases/floorplan_bad/expected.txt
	@echo "check_floorplan failed the damaged database on every expected finding"

early: $(PNR)/2_place.odb
	signoff run signoff/rsm.toml --early $<

# ---------------------------------------------------------------- landing checks
ci:
	scripts/ci.sh

# ---------------------------------------------------------------- unit benches
# Outside CI: each builds its own simulator.
unit:
	bash tests/unit/ingress/run.sh
	bash tests/unit/merge/run.sh
	bash tests/unit/release/run.sh
	bash tests/unit/csr/run.sh
	$(MAKE) -C tests/unit/tracker test

# ---------------------------------------------------------------- protocol models
# Outside CI: each model runs for minutes.
model:
	$(MAKE) -C model/murphi

# ---------------------------------------------------------------- clean
clean:
	rm -rf $(PNR) $(SYNTH_DIR) $(VIEWS_DIR)
