# ----------------------------------------------------------------------------
# Makefile    Build, test and sign-off targets for tpk
# ----------------------------------------------------------------------------

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
THREADS     ?= 4
SIGNOFF     ?= signoff
CONFIG      := signoff/tpk.toml

.PHONY: all ci function bench mutants coverage occ early check-floorplan signoff clean

all: place

# ----------------------------------------------------------------------------
# Physical flow stages
# ----------------------------------------------------------------------------

include flow/flow.mk

# ----------------------------------------------------------------------------
# Function checks
# ----------------------------------------------------------------------------

bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out build/signoff/bench -j $(THREADS)

mutants:
	$(SIGNOFF) run $(CONFIG) --only mutants --out build/signoff/mutants -j $(THREADS)

function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants --out build/signoff/function -j $(THREADS)

coverage:
	$(SIGNOFF) run $(CONFIG) --only coverage --out build/signoff/coverage -j $(THREADS)

occ:
	bash tests/occ/run.sh

# ----------------------------------------------------------------------------
# Constraint and floorplan checks on the placed database
# ----------------------------------------------------------------------------

early: place_global
	$(SIGNOFF) run $(CONFIG) --early $(FLOW_BUILD)/5_place_global.odb --out build/signoff/early -j $(THREADS)

check-floorplan: place_global
	CHECK_DB=$(FLOW_BUILD)/5_place_global.odb openroad -exit -no_init scripts/check_floorplan.tcl

# ----------------------------------------------------------------------------
# Continuous integration and sign-off
# ----------------------------------------------------------------------------

CI_STEPS := function occ place_global early check-floorplan

# Every step runs, and the closing line counts them
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    echo "=== make $$step"; \
	    if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	    else echo "=== make $$step failed"; failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

signoff:
	$(SIGNOFF) run $(CONFIG) -j $(THREADS)

clean:
	rm -rf build/flow build/signoff
