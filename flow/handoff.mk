# ============================================================================
# handoff.mk  Hand-off views of each revision and the layer XOR
# ============================================================================

# The inputs are checked here and not made prerequisites, so that a hand-off
# never starts a stage of the flow.

.PHONY: handoff layer-xor layer-xor-bad

# ---------------------------------------------------------------- hand-off views
# REV=a takes build/pnr and REV=b build/revb/pnr. Every corner's timing model
# and parasitics come from an OpenROAD session of its own, and so does every
# mode's constraints. Sign-off's parasitics are used where its last run was
# made on the same database (flow/views.tcl). The spare report lists every
# spare cell with its place and whether a metal change has used it.
REV               ?= a
HANDOFF_PNR       := $(if $(filter b,$(REV)),build/revb/pnr,build/pnr)
HANDOFF_SIGNOFF   := build/signoff/$(if $(filter b,$(REV)),rsm_revb,rsm)
HANDOFF           := build/handoff/rev_$(REV)
HANDOFF_LIBRARIES := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_FILES     := rsm.gds rsm.lef rsm.v rsm_func.sdc rsm_shift.sdc rsm_spares.txt rsm_spares.csv \
                     $(foreach library,$(HANDOFF_LIBRARIES),rsm_$(library).lib rsm_$(library).spef)
HANDOFF_ENV        = RSM_BUILD=$(HANDOFF_PNR) RSM_VIEWS_OUT=$(HANDOFF) RSM_SIGNOFF_DIR=$(HANDOFF_SIGNOFF)

handoff:
	@case "$(REV)" in a|b) ;; *) echo "handoff: REV is a or b, not '$(REV)'"; exit 1;; esac
	@for file in 6_final.odb 6_final.gds 6_final.v; do \
	  test -s $(HANDOFF_PNR)/$$file || { echo "handoff: $(HANDOFF_PNR)/$$file is missing"; exit 1; }; \
	done
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/logs
	for corner in slow typical fast; do \
	  $(HANDOFF_ENV) RSM_VIEW_CORNER=$$corner $(OPENROAD) flow/views.tcl 2>&1 | tee $(HANDOFF)/logs/views_$$corner.log; \
	done
	for mode in func shift; do \
	  $(HANDOFF_ENV) SIGNOFF_MODE=$$mode $(OPENROAD) flow/mode_sdc.tcl 2>&1 | tee $(HANDOFF)/logs/sdc_$$mode.log; \
	done
	openroad -python -no_init -no_splash -exit scripts/spare_report.py $(HANDOFF_PNR)/6_final.odb \
	  --csv $(HANDOFF)/rsm_spares.csv | tee $(HANDOFF)/rsm_spares.txt
	cp $(HANDOFF_PNR)/6_final.gds $(HANDOFF)/rsm.gds
	for file in $(HANDOFF_FILES); do \
	  test -s $(HANDOFF)/$$file || { echo "handoff: $$file was not written"; exit 1; }; \
	done
	ls -l $(HANDOFF)

# ---------------------------------------------------------------- layer XOR
# Revision B changes mcon and the layers above only, so every layer below
# must XOR empty against revision A.
A          ?= build/pnr/6_final.gds
B          ?= build/revb/pnr/6_final.gds
PYTHON_EXE ?= python3
XOR_BAD    := build/checks/xor_bad

layer-xor:
	$(PYTHON_EXE) scripts/layer_xor.py $(A) $(B)

# The check must also fail, with every expected finding, on a copy of A with
# one standard cell moved by a site.
layer-xor-bad:
	mkdir -p $(XOR_BAD)
	$(PYTHON_EXE) tests/cases/xor_bad/damage.py $(A) $(XOR_BAD)/damaged.gds
	! $(PYTHON_EXE) scripts/layer_xor.py $(A) $(XOR_BAD)/damaged.gds > $(XOR_BAD)/check.log
	cat $(XOR_BAD)/check.log
	while read -r finding; do grep -qF -- "$$finding" $(XOR_BAD)/check.log || { echo "missed: $$finding"; exit 1; }; done \
	  < tests/cases/xor_bad/expected.txt
	@echo "layer_xor failed the damaged layout on every expected finding"
