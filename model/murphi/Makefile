# ============================================================================
# Makefile  Murphi checks of the window protocol and tracker pipeline
# ============================================================================

# Usable alone or included from the top-level Makefile.
MURPHI_DIR   ?= $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MURPHI_BUILD ?= $(MURPHI_DIR)/../../build/model
RUMUR        ?= rumur
MURPHI_CC    ?= cc
MURPHI_TIME  ?= 300

MURPHI_MODELS := window tracker_pipeline

.PHONY: model
model: $(MURPHI_MODELS:%=$(MURPHI_BUILD)/%.log)

$(MURPHI_BUILD)/%.c: $(MURPHI_DIR)/%.m
	mkdir -p $(MURPHI_BUILD)
	$(RUMUR) --threads 2 --deadlock-detection stuck $< --output $@

$(MURPHI_BUILD)/%.check: $(MURPHI_BUILD)/%.c
	$(MURPHI_CC) -std=gnu11 -O2 -mcx16 $< -o $@ -lpthread

# A run that finds an error, or does not finish in time, fails the target.
$(MURPHI_BUILD)/%.log: $(MURPHI_BUILD)/%.check
	timeout $(MURPHI_TIME) $< > $@.run 2>&1
	grep -q "No error found" $@.run
	grep -A3 "State Space Explored" $@.run
	mv $@.run $@
