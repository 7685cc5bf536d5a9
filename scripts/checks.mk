# ----------------------------------------------------------------------------
# checks.mk    Project checks on the final database and netlist
# ----------------------------------------------------------------------------
FLOW_BUILD   ?= build/flow
CHECK_BUILD  ?= build/checks
FINAL_DB     := $(FLOW_BUILD)/9_final.odb
FINAL_NET    := $(FLOW_BUILD)/9_final.v
FLOORPLAN_DB := $(FLOW_BUILD)/2_floorplan.odb

comma        := ,

export FLOW_BUILD

.PHONY: check-utilization check-occ-delays check-capture-clocking check-reset-x \
        check-utilization-bad check-occ-delays-bad check-capture-clocking-bad check-reset-x-bad

# ============================================================================
# Runners
# ============================================================================
# A check passes only on its own PASS line and a zero exit status, so a
# crash, a time-out or a missing summary fails it.
define run_check
	@mkdir -p $(CHECK_BUILD)
	@status=0; timeout $(3) $(2) > $(CHECK_BUILD)/$(1).log 2>&1 || status=$$?; \
	{ grep -v '^\[INFO\|^OpenROAD \|^Features included\|^This program is\|^Components of this' $(CHECK_BUILD)/$(1).log || true; } | tail -n 40; \
	if [ $$status -ne 0 ] || ! grep -q '^PASS ' $(CHECK_BUILD)/$(1).log; then \
	    grep -q '^FAIL ' $(CHECK_BUILD)/$(1).log || echo "FAIL $(1): no summary (status $$status), see $(CHECK_BUILD)/$(1).log"; \
	    exit 1; \
	fi
endef

# A bad input passes only when the check fails on it with the expected
# FAIL line, so a crash on the bad input does not count as a detection.
define expect_failure
	@mkdir -p $(CHECK_BUILD)
	@status=0; timeout $(4) $(2) > $(CHECK_BUILD)/$(1).log 2>&1 || status=$$?; \
	{ grep -v '^\[INFO\|^OpenROAD \|^Features included\|^This program is\|^Components of this' $(CHECK_BUILD)/$(1).log || true; } | tail -n 12; \
	if [ $$status -ne 0 ] && grep -q '$(3)' $(CHECK_BUILD)/$(1).log; then \
	    echo "PASS $(1): the bad input was rejected"; \
	else \
	    echo "FAIL $(1): the bad input was not rejected as expected (status $$status)"; exit 1; \
	fi
endef

# ============================================================================
# Utilization
# ============================================================================
check-utilization:
	$(call run_check,utilization-start,env CHECK_DB=$(FLOORPLAN_DB) CHECK_STAGE=start openroad -no_init -exit scripts/utilization.tcl,600)
	$(call run_check,utilization-final,env CHECK_DB=$(FINAL_DB) CHECK_STAGE=final openroad -no_init -exit scripts/utilization.tcl,600)

# The floorplan judged against a target of 40%
check-utilization-bad:
	$(call expect_failure,utilization-bad,env CHECK_DB=$(FLOORPLAN_DB) CHECK_STAGE=start CHECK_TARGET=0.40 openroad -no_init -exit scripts/utilization.tcl,^FAIL utilization: start,600)

# ============================================================================
# Controller delay simulation
# ============================================================================
check-occ-delays:
	$(call run_check,occ-delays,env OCC_BUILD=$(CHECK_BUILD)/occ-delays bash tests/occ/delays.sh $(FINAL_NET) $(FINAL_DB),7200)

# Functional gate bypassed at the join, a join gate 3 ns slow to rise, then
# scan_en edges swept up to 30 ns after the scan_clk edge. Each must fail by
# a kind of miss that the good netlist does not show.
check-occ-delays-bad:
	$(call expect_failure,occ-delays-bad-bypass,env OCC_BUILD=$(CHECK_BUILD)/occ-delays-bad bash tests/occ/delays.sh --bad=bypass $(FINAL_NET) $(FINAL_DB),^FAIL controller delay simulation: 1 of 1 runs failed$(comma) fault bypass$(comma) [0-9]* requests with functional pulse count,7200)
	$(call expect_failure,occ-delays-bad-delay,env OCC_BUILD=$(CHECK_BUILD)/occ-delays-bad bash tests/occ/delays.sh --bad=delay $(FINAL_NET) $(FINAL_DB),^FAIL controller delay simulation: 1 of 1 runs failed$(comma) fault delay$(comma) [0-9]* requests with high phase too short,7200)
	$(call expect_failure,occ-delays-bad-budget,env OCC_BUILD=$(CHECK_BUILD)/occ-delays-bad bash tests/occ/delays.sh --bad=budget $(FINAL_NET) $(FINAL_DB),^FAIL controller delay simulation: 1 of 1 runs failed$(comma) fault budget$(comma) [0-9]* requests with setup$(comma) hold or width,7200)

# ============================================================================
# Capture-mode clocking
# ============================================================================
check-capture-clocking:
	$(call run_check,capture-clocking,python3 scripts/capture_clocking.py $(FINAL_NET),900)

# One core flop moved onto the core_clk port, then the core controller's
# functional gate held open
check-capture-clocking-bad:
	$(call expect_failure,capture-clocking-bad,python3 scripts/capture_clocking.py --bad $(FINAL_NET),^FAIL capture clocking: .* 1 offender$$,900)
	$(call expect_failure,capture-clocking-bad-gate,python3 scripts/capture_clocking.py --bad-gate $(FINAL_NET),^FAIL capture clocking: .* 1 offender$$,900)

# ============================================================================
# Four-state reset simulation
# ============================================================================
check-reset-x:
	$(call run_check,reset-x,bash tests/reset/run.sh,1200)

# core_rst_n never asserted, then rec_valid without its reset value
check-reset-x-bad:
	$(call expect_failure,reset-x-bad-reset,env RESET_BUILD=$(CHECK_BUILD)/reset-bad bash tests/reset/run.sh --bad=reset,^FAIL reset simulation: mode reset,1200)
	$(call expect_failure,reset-x-bad-register,env RESET_BUILD=$(CHECK_BUILD)/reset-bad bash tests/reset/run.sh --bad=register,^FAIL reset simulation: mode register,1200)

# ============================================================================
# Global-route overflow reading
# ============================================================================
.PHONY: check-pin-nets

# The flow's pin_db_net procedure on a path to each output port of a small
# netlist, where the closing passes look up the net of every output pin
check-pin-nets:
	$(call run_check,pin-nets,openroad -no_init -exit scripts/pin_nets.tcl,120)

.PHONY: check-route-overflow check-route-overflow-bad

# The flow's reading of the router's final congestion table, on a clean
# global route of run pass11-grt's trial
check-route-overflow:
	$(call run_check,route-overflow,env ROUTE_LOG=tests/cases/grt_final_clean.log openroad -no_init -exit scripts/route_overflow.tcl,120)

# The same table with one overflowed met2 edge, then a log without the table
check-route-overflow-bad:
	$(call expect_failure,route-overflow-bad-edge,env ROUTE_LOG=tests/cases/grt_final_overflow.log openroad -no_init -exit scripts/route_overflow.tcl,^FAIL route-overflow: .*: overflow 1$$,120)
	$(call expect_failure,route-overflow-bad-table,env ROUTE_LOG=tests/cases/grt_no_table.log openroad -no_init -exit scripts/route_overflow.tcl,^FAIL route-overflow: .*: route_overflow: no final congestion table,120)
