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

.PHONY: all floorplan place groute check-floorplan check-floorplan-bad early ci model unit backlog drain clean FORCE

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

# ---------------------------------------------------------------- release backlog
# Outside CI: four full lanes over 48 stations for about 630,000 cycles.
backlog:
	bash tests/backlog/run.sh

# ---------------------------------------------------------------- release drain
# Outside CI: cycle accounting of test=stations from a trace of the release.
drain:
	bash tests/drain/run.sh

# ---------------------------------------------------------------- protocol models
# Outside CI: each model runs for minutes.
model:
	$(MAKE) -C model/murphi

# ---------------------------------------------------------------- clock tree and routing
# Each stage reads the database of the one before and is redone only when
# one of its inputs changed. The clock report reads the tree and the slack
# with one corner loaded, as sign-off does: with two, the generated clk_cfg
# takes the slow corner's latency into the fast one.
ifeq ($(origin FLOW_HOME), undefined)
  FLOW_HOME := /opt/orfs/flow
endif
PLATFORM   := $(FLOW_HOME)/platforms/sky130hd
CLOCKS     := flow/clocks.tcl flow/clock_report.tcl
REPORTS    := $(PNR)/reports
VIEWS_OUT  := $(PNR)/views

$(STAMPS)/3_cts.sig:     $(SETUP) $(PNR)/2_place.odb flow/cts.tcl flow/netlist.tcl $(CLOCKS)
$(STAMPS)/4_groute.sig:  $(SETUP) $(PNR)/3_cts.odb flow/route.tcl flow/layout_edits.tcl $(CLOCKS)
$(STAMPS)/5_route.sig:   $(SETUP) $(PNR)/4_groute.odb flow/droute.tcl flow/layout_edits.tcl
$(STAMPS)/5_eco.sig:     $(SETUP) $(PNR)/5_route.odb flow/eco_extract.tcl flow/eco.tcl flow/or_split.tcl flow/eco_cleanup.tcl flow/clock_trim.tcl \
                         flow/layout_edits.tcl flow/held_route.tcl flow/held_wires.py $(CLOCKS)
$(STAMPS)/6_final.sig:   $(SETUP) $(PNR)/5_eco.odb flow/finish.tcl flow/layout_edits.tcl $(CLOCKS) scripts/def2gds.py
$(STAMPS)/views.sig:     $(SETUP) $(PNR)/6_final.odb flow/views.tcl

.PHONY: cts global-route route eco final views-handoff own-checks signoff

cts: $(PNR)/3_cts.odb
global-route: $(PNR)/4_groute.odb
route: $(PNR)/5_route.odb
final: $(PNR)/6_final.gds

$(PNR)/3_cts.odb: $(STAMPS)/3_cts.sig
	mkdir -p $(LOGS)
	$(OPENROAD) flow/cts.tcl 2>&1 | tee $(LOGS)/3_cts.log
	for corner in slow typical fast; do \
	  RSM_STAGE=3_cts RSM_VIEW_CORNER=$$corner $(OPENROAD) flow/clock_report.tcl 2>&1 | tee $(LOGS)/3_cts_clock_$$corner.log; \
	done

$(PNR)/4_groute.odb: $(STAMPS)/4_groute.sig
	mkdir -p $(LOGS)
	$(OPENROAD) flow/route.tcl 2>&1 | tee $(LOGS)/4_groute.log

$(PNR)/5_route.odb: $(STAMPS)/5_route.sig
	mkdir -p $(LOGS)
	$(OPENROAD) flow/droute.tcl 2>&1 | tee $(LOGS)/5_route.log

# Six rounds of repair on the extracted routed block (eco_rounds in
# flow/rsm.cfg.tcl). The first adds antenna diodes, repairs and routes the
# whole block again from its guides (about 50 minutes); the second also
# sets the clock branches; the last four set the branches again, repair
# timing and antennas, each routing only the nets it changed with every
# other wire held; the sixth also rebuilds slow OR gates on failing paths
# (flow/or_split.tcl). While the last round leaves antenna nets (antenna_nets
# in its summary), up to four more rounds repeat it with diodes sized to
# each clock gate's ratio (flow/eco.tcl); a trial on run r5's sixth round
# needed three. A last step (flow/eco_cleanup.tcl) then upsizes the driver
# of each net over its slew limit that the repair left (a net held constant
# by case analysis), and routes again those drivers' nets and the nets that
# a held route of any round left in violation, with the nets of the cells
# under each violation, into 5_eco.odb, which finishing reads.
ECO_ROUNDS       := 1 2 3 4 5 6
ECO_EXTRA_ROUNDS := 7 8 9 10

eco: $(PNR)/5_eco.odb

$(PNR)/5_eco.odb: $(STAMPS)/5_eco.sig
	mkdir -p $(LOGS)
	rm -f $(PNR)/5_eco_[0-9]*.odb $(REPORTS)/5_eco_*
	for round in $(ECO_ROUNDS); do \
	  RSM_ECO_ROUND=$$round $(OPENROAD) flow/eco_extract.tcl 2>&1 | tee $(LOGS)/5_eco_$${round}_extract.log; \
	  RSM_ECO_ROUND=$$round $(OPENROAD) flow/eco.tcl 2>&1 | tee $(LOGS)/5_eco_$$round.log; \
	done
	last=$(lastword $(ECO_ROUNDS)); \
	for round in $(ECO_EXTRA_ROUNDS); do \
	  summary=$(REPORTS)/5_eco_$${last}_summary.rpt; \
	  grep -q '^antenna_nets [0-9]' $$summary || { echo "eco: no antenna count in $$summary"; exit 1; }; \
	  grep -qx 'antenna_nets 0' $$summary && break; \
	  echo "eco: round $$last left antenna nets, round $$round repeats it"; \
	  RSM_ECO_ROUND=$$round $(OPENROAD) flow/eco_extract.tcl 2>&1 | tee $(LOGS)/5_eco_$${round}_extract.log; \
	  RSM_ECO_ROUND=$$round $(OPENROAD) flow/eco.tcl 2>&1 | tee $(LOGS)/5_eco_$$round.log; \
	  last=$$round; \
	done; \
	test -s $(PNR)/5_eco_$$last.odb; \
	RSM_ECO_LAST=$$last $(OPENROAD) flow/eco_extract.tcl 2>&1 | tee $(LOGS)/5_eco_cleanup_extract.log; \
	RSM_ECO_LAST=$$last $(OPENROAD) flow/eco_cleanup.tcl 2>&1 | tee $(LOGS)/5_eco_cleanup.log

# The GDS takes the kit's cell layouts and the SRAM layouts, with every LEF
# named by an absolute path.
$(PNR)/6_final.odb $(PNR)/6_final.gds &: $(STAMPS)/6_final.sig
	mkdir -p $(LOGS)
	$(OPENROAD) flow/finish.tcl 2>&1 | tee $(LOGS)/6_final.log
	for corner in slow typical fast; do \
	  RSM_STAGE=6_final RSM_VIEW_CORNER=$$corner $(OPENROAD) flow/clock_report.tcl 2>&1 | tee $(LOGS)/6_final_clock_$$corner.log; \
	done
	klayout -zz -r scripts/def2gds.py -rd tech=$(PLATFORM)/sky130hd.lyt \
	  -rd lefs="$(PLATFORM)/lef/sky130_fd_sc_hd.tlef $(PLATFORM)/lef/sky130_fd_sc_hd_merged.lef $(filter %.lef,$(VIEWS))" \
	  -rd def_file=$(PNR)/6_final.def -rd top=rsm -rd out=$(PNR)/6_final.gds \
	  -rd gds_files="$(PLATFORM)/gds/sky130_fd_sc_hd.gds $(foreach macro,sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8,$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(macro).gds)" \
	  2>&1 | tee $(LOGS)/6_gds.log
	klayout -b -r scripts/layout_image.py -rd def_file=$(PNR)/6_final.def -rd lef="$(filter %.lef,$(VIEWS))" \
	  -rd png=$(REPORTS)/6_final_layout.png -rd width=2400

# ---------------------------------------------------------------- hand-off views
# Abstract, netlist and constraints once, and a timing model and parasitics
# for every corner, each corner in a session of its own.
views-handoff: $(VIEWS_OUT)/rsm.lef

$(VIEWS_OUT)/rsm.lef: $(STAMPS)/views.sig
	mkdir -p $(LOGS)
	for corner in slow typical fast; do \
	  RSM_VIEW_CORNER=$$corner $(OPENROAD) flow/views.tcl 2>&1 | tee $(LOGS)/7_views_$$corner.log; \
	done

# ---------------------------------------------------------------- sign-off
# The project's own checks are listed in OWN_CHECKS by flow/checks.mk. A run
# with none listed fails, since a check that cannot run does not pass.
OWN_CHECKS ?=
-include flow/checks.mk
include flow/handoff.mk
include eco/revb.mk
include eco/revb_bench.mk

# -k: every check runs even when an earlier one fails; any failure fails
# the target (run r2's make signoff stopped at the clock report and left
# the layout check out).
own-checks:
	@test -n "$(strip $(OWN_CHECKS))" || { echo "own-checks: OWN_CHECKS names no check"; exit 1; }
	$(MAKE) -k $(OWN_CHECKS)

# Every stage to GDS and the views, then for each revision its sign-off, its
# own checks and its hand-off views. Revision B is built from revision A's
# final database and runs beside revision A's sign-off, with its log in
# $(LOGS)/signoff_revb.log, which is printed once both have ended. Every step
# runs even when an earlier one fails, and any failure fails the target.
REVB_CHECKS := FINAL_DB=build/revb/pnr/6_final.odb FINAL_V=build/revb/pnr/6_final.v \
               RESET_V=build/revb/synth/rsm.v CLOCK_SPEF=build/signoff/rsm_revb/parasitics \
               CHECKS=build/checks/revb

# SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change that moves
# the main figures.
SIGNOFF_FLAGS ?=

signoff: $(PNR)/6_final.gds views-handoff
	mkdir -p $(LOGS)
	revision_b() { \
	  $(MAKE) revb-tb revb-synth revb || { echo "signoff: revision B was not built"; return 1; }; \
	  local status=0; \
	  signoff run signoff/rsm_revb.toml $(SIGNOFF_FLAGS) || status=1; \
	  $(MAKE) own-checks layer-xor $(REVB_CHECKS) || status=1; \
	  $(MAKE) handoff REV=b || status=1; \
	  return $$status; \
	}; \
	revision_b > $(LOGS)/signoff_revb.log 2>&1 & revb_pid=$$!; \
	status=0; \
	signoff run signoff/rsm.toml $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) own-checks || status=1; \
	$(MAKE) handoff REV=a || status=1; \
	wait $$revb_pid || status=1; \
	echo "---- revision B ($(LOGS)/signoff_revb.log)"; \
	cat $(LOGS)/signoff_revb.log; \
	exit $$status

# ---------------------------------------------------------------- clean
clean:
	rm -rf $(PNR) $(SYNTH_DIR) $(VIEWS_DIR) build/revb build/handoff build/checks
