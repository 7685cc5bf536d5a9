# ----------------------------------------------------------------------------
# Makefile    Build, test and sign-off targets for tpk
# ----------------------------------------------------------------------------

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
THREADS     ?= 4
SIGNOFF     ?= signoff
CONFIG      := signoff/tpk.toml
SIGNOFF_FLAGS ?=

.PHONY: all ci function bench mutants coverage occ early check-floorplan check-floorplan-bad check-clocks check-clocks-bad signoff clean

all: place

# ----------------------------------------------------------------------------
# Physical flow stages
# ----------------------------------------------------------------------------

include flow/flow.mk
include flow/views.mk
include scripts/checks.mk
include tests/scan/scan.mk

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

.PHONY: probes probes-bad

probes: CHECK_BUILD := build/probes
probes:
	$(call run_check,probes,bash tests/probes/run.sh,600)

# The corrector held to 8 cycles by the bench, then by the figure alone,
# then the tag FIFO's count synchronizers cleared by the core reset alone,
# then hresetn reaching the registers' link reset unsynchronized (seed 1)
probes-bad: CHECK_BUILD := build/probes
probes-bad:
	$(call expect_failure,probes-bad-bound,bash tests/probes/run.sh --bad=bound,^FAIL saturation: .*corrector took 9 cycles,600)
	$(call expect_failure,probes-bad-figure,bash tests/probes/run.sh --bad=figure,^FAIL saturation: corrector latency 9 cycles$(comma) limit 8,600)
	$(call expect_failure,probes-bad-fifo,bash tests/probes/run.sh --bad=fifo,^FAIL reset_tdc: .* taken as [1-9][0-9]* at core edge,600)
	$(call expect_failure,probes-bad-link,bash tests/probes/run.sh --bad=link --seed 1,^FAIL reset_phases: .*off the receiving clock edge .dut.core_link_rst_n,600)

# ----------------------------------------------------------------------------
# Constraint and floorplan checks on the placed database
# ----------------------------------------------------------------------------

early: place_global
	$(SIGNOFF) run $(CONFIG) --early $(FLOW_BUILD)/5_place_global.odb --out build/signoff/early -j $(THREADS)

check-floorplan: place_global
	CHECK_DB=$(FLOW_BUILD)/5_place_global.odb openroad -exit -no_init scripts/check_floorplan.tcl

# The row blockage check alone, after one blockage two sites wide is added
# beside a tap
check-floorplan-bad: place_global
	$(call expect_failure,floorplan-bad-row,env CHECK_DB=$(FLOW_BUILD)/5_place_global.odb CHECK_ROWS_ONLY=1 CHECK_BAD_ROW=1 openroad -no_init -exit scripts/check_floorplan.tcl,^FAIL row_blockages  *1 of [0-9]* blocked stretches,600)

# ----------------------------------------------------------------------------
# Continuous integration and sign-off
# ----------------------------------------------------------------------------

CI_STEPS := function coverage occ probes check-reset-x check-route-overflow check-route-overflow-bad check-pin-nets place_global early check-floorplan check-floorplan-bad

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

# The sign-off command and the project's own checks all run, from a build
# made again to GDS, and the closing line counts those that failed
OWN_CHECKS := check-clocks check-utilization check-occ-delays check-capture-clocking scan-shift check-reset-x

check-clocks: final
	$(call clock_check,$(FLOW_BUILD)/9_final.odb,$(REPORTS)/9_final_clocks.txt,CLOCK_SPEF=$(FLOW_BUILD)/9_final_ss.spef)

# The same database against impossible limits, each in a report of its
# own: a core target of 1.0 ns insertion and 0.05 ns skew, and a shift port
# skew limit of 0.05 ns. Each must end in a failure of that line.
CLOCK_BAD_CASES := core:CLOCK_TARGETS=core_clk+1.0+0.05:^core_clk.*FAIL shift:CLOCK_SHIFT_SKEW=0.05:^FAIL.shift

check-clocks-bad: final
	@mkdir -p $(LOGS) $(REPORTS)
	@failed=0; for case in $(CLOCK_BAD_CASES); do \
	    name=$${case%%:*}; rest=$${case#*:}; setting=$$(echo $${rest%%:*} | tr + ' '); line=$${rest#*:}; \
	    report=$(REPORTS)/9_final_clocks_bad_$$name.txt; rm -f $$report; \
	    if env "$$setting" CLOCK_DB=$(FLOW_BUILD)/9_final.odb CLOCK_SPEF=$(FLOW_BUILD)/9_final_ss.spef CLOCK_REPORT=$$report \
	        openroad -no_init -exit scripts/clock_report.tcl > $(LOGS)/9_final_clocks_bad_$$name.log 2>&1; then \
	        echo "FAIL check-clocks-bad $$name: the impossible limit was met"; failed=1; \
	    elif grep -q "$$line" $$report 2>/dev/null; then \
	        echo "PASS check-clocks-bad $$name: rejected, $$(grep -m1 "$$line" $$report)"; \
	    else \
	        echo "FAIL check-clocks-bad $$name: the check failed without failing that line"; failed=1; \
	    fi; \
	done; test $$failed -eq 0

signoff: final views
	@failed=0; \
	echo "=== signoff run"; \
	$(SIGNOFF) run $(CONFIG) $(SIGNOFF_FLAGS) --out build/signoff/full -j $(THREADS) || failed=$$((failed + 1)); \
	for check in $(OWN_CHECKS); do \
	    echo "=== make $$check"; \
	    $(MAKE) --no-print-directory $$check || { echo "=== make $$check failed"; failed=$$((failed + 1)); }; \
	done; \
	echo "$$failed of $(words signoff $(OWN_CHECKS)) sign-off steps failed"; \
	test $$failed -eq 0

clean:
	rm -rf build/flow build/signoff
