# ----------------------------------------------------------------------------
# scan.mk    Gate-level scan shift simulation targets
# ----------------------------------------------------------------------------
FLOW_BUILD ?= build/flow
SCAN_BUILD ?= build/scan

export SCAN_BUILD

.PHONY: scan-shift scan-shift-bad

scan-shift:
	bash tests/scan/run.sh $(FLOW_BUILD)/9_final.v

scan-shift-bad:
	bash tests/scan/run.sh --bad $(FLOW_BUILD)/9_final.v
