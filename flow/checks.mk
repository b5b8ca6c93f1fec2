# ============================================================================
# checks.mk  Scan, reset, clock tree and layout checks of the project
# ============================================================================

# Inputs default to the final layout. Before it exists, one can be named on
# the command line, for example LAYOUT_DB=build/pnr/2_place.odb.

CHECKS        := build/checks
CHECK_CONFIG  := flow/rsm.cfg.tcl
CHECK_LIMITS  := signoff/rsm.limits.toml
FINAL_DB      ?= build/pnr/6_final.odb
FINAL_V       ?= build/pnr/6_final.v
SCAN_DB       ?= $(FINAL_DB)
SCAN_V        ?= $(FINAL_V)
RESET_V       ?= build/synth/rsm.v
CLOCK_DB      ?= $(FINAL_DB)
CLOCK_SPEF    ?= $(wildcard build/signoff/rsm/parasitics)
LAYOUT_DB     ?= $(FINAL_DB)

# Every expected finding must appear in the failing check's log.
define expect_findings
while read -r finding; do grep -qF -- "$$finding" $(1) || { echo "missed: $$finding"; exit 1; }; done < $(2)
endef

.PHONY: checks-bad scan-sim scan-sim-bad reset-sim reset-sim-final reset-sim-bad \
        clock-report clock-report-bad layout-check layout-check-bad

# own-checks runs these on the final layout.
OWN_CHECKS += scan-sim reset-sim reset-sim-final clock-report layout-check

checks-bad: scan-sim-bad reset-sim-bad clock-report-bad layout-check-bad

# ---------------------------------------------------------------- scan shift
# The chain order and lengths come from the database, the netlist is the one
# handed off. SCAN_V= simulates the database's own netlist instead.
scan-sim: $(SCAN_DB) $(SCAN_V)
	python3 scripts/scan_sim.py $(SCAN_DB) $(if $(SCAN_V),--netlist $(SCAN_V)) --build $(CHECKS)/scan

scan-sim-bad: $(SCAN_DB) $(SCAN_V)
	mkdir -p $(CHECKS)/scan_bad
	openroad -python -exit tests/cases/scan_bad/damage.py $(SCAN_DB) $(CHECK_CONFIG) \
	  $(CHECKS)/scan_bad/rsm_damaged.v $(SCAN_V)
	! python3 scripts/scan_sim.py $(SCAN_DB) --netlist $(CHECKS)/scan_bad/rsm_damaged.v \
	    --build $(CHECKS)/scan_bad > $(CHECKS)/scan_bad/check.log
	$(call expect_findings,$(CHECKS)/scan_bad/check.log,tests/cases/scan_bad/expected.txt)
	@echo "scan_sim failed the damaged netlist on every expected finding"

# ---------------------------------------------------------------- four-state reset
reset-sim: $(RESET_V)
	python3 tests/reset/reset_sim.py $(RESET_V) --build $(CHECKS)/reset

reset-sim-final: $(FINAL_V)
	python3 tests/reset/reset_sim.py $(FINAL_V) --build $(CHECKS)/reset_final

reset-sim-bad: $(RESET_V)
	mkdir -p $(CHECKS)/reset_bad
	python3 tests/cases/reset_bad/damage.py $(RESET_V) $(CHECKS)/reset_bad/rsm_damaged.v
	! python3 tests/reset/reset_sim.py $(CHECKS)/reset_bad/rsm_damaged.v \
	    --build $(CHECKS)/reset_bad > $(CHECKS)/reset_bad/check.log
	$(call expect_findings,$(CHECKS)/reset_bad/check.log,tests/cases/reset_bad/expected.txt)
	@echo "reset_sim failed the damaged netlist on every expected finding"

# ---------------------------------------------------------------- clock insertion, skew and slew
# With sign-off's extracted parasitics where a full run left them, else
# with estimated ones; the report names which.
clock-report: $(CLOCK_DB)
	python3 scripts/clock_report.py $(CLOCK_DB) $(if $(CLOCK_SPEF),--spef-dir $(CLOCK_SPEF)) \
	  --build $(CHECKS)/clock

clock-report-bad: $(CLOCK_DB)
	mkdir -p $(CHECKS)/clock_bad
	openroad -python -exit tests/cases/clock_bad/damage.py $(CLOCK_DB) $(CHECKS)/clock_bad/damaged.odb
	! python3 scripts/clock_report.py $(CHECKS)/clock_bad/damaged.odb --build $(CHECKS)/clock_bad \
	    > $(CHECKS)/clock_bad/check.log
	$(call expect_findings,$(CHECKS)/clock_bad/check.log,tests/cases/clock_bad/expected.txt)
	@echo "clock_report failed the damaged tree on every expected finding"

# ---------------------------------------------------------------- spares and chains on the layout
layout-check: $(LAYOUT_DB)
	openroad -python -exit scripts/check_floorplan.py $(LAYOUT_DB) $(CHECK_CONFIG) $(CHECK_LIMITS)

layout-check-bad: $(LAYOUT_DB)
	mkdir -p $(CHECKS)/layout_bad
	openroad -python -exit tests/cases/layout_bad/damage.py $(LAYOUT_DB) $(CHECK_CONFIG) $(CHECKS)/layout_bad
	! openroad -python -exit scripts/check_floorplan.py $(CHECKS)/layout_bad/$(notdir $(LAYOUT_DB)) \
	    $(CHECK_CONFIG) $(CHECK_LIMITS) > $(CHECKS)/layout_bad/check.log
	$(call expect_findings,$(CHECKS)/layout_bad/check.log,tests/cases/layout_bad/expected.txt)
	@echo "check_floorplan failed the damaged layout on every expected finding"
