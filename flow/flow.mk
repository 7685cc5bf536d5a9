# ----------------------------------------------------------------------------
# flow.mk    Make rules from synthesis to the clock tree trials
# ----------------------------------------------------------------------------
# Each stage depends on a stamp that holds a hash of its inputs and settings.
# The stamp is rewritten only when that hash changes, so a stage reruns when
# the content of an input changes and never for a date alone.

FLOW_BUILD  ?= build/flow
DESIGN_JSON ?= design.json
# The correlator size comes from the RTL's own default
LANES       ?= $(shell sed -n 's/.*parameter LANES *= *\([0-9]*\).*/\1/p' rtl/tpk.v)
SDC_FILE    ?= $(firstword $(wildcard constraints/*func*.sdc))

SOFT_BLOCKAGES ?= 0
ALLOW_OVERFLOW ?= 0

export FLOW_BUILD DESIGN_JSON LANES SDC_FILE SOFT_BLOCKAGES ALLOW_OVERFLOW
export TMPDIR = /tmp

KIT         := $(PDK_ROOT)/sky130A
GDS_LEFS    := $(KIT)/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef \
               $(KIT)/libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef \
               $(wildcard $(KIT)/libs.ref/sky130_sram_macros/lef/sky130_sram_*_32x*.lef)
GDS_STREAMS := $(KIT)/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds \
               $(wildcard $(KIT)/libs.ref/sky130_sram_macros/gds/sky130_sram_*_32x*.gds)
SRAM_VIEWS  := $(wildcard $(KIT)/libs.ref/sky130_sram_macros/lib/sky130_sram_*_32x*_TT_1p8V_25C.lib) \
               $(wildcard $(KIT)/libs.ref/sky130_sram_macros/lef/sky130_sram_*_32x*.lef)
RC_RULES    := $(KIT)/libs.tech/openlane/rules.openrcx.sky130A.max.calibre \
               $(KIT)/libs.tech/openlane/rules.openrcx.sky130A.min.calibre
RTL_FILES   := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))' 2>/dev/null)
FLOW_COMMON := flow/libraries.tcl flow/procedures.tcl flow/parasitics.tcl
SETTINGS    := flow/settings.tcl
# The stages read the func constraints and the files that they source
CONSTRAINTS := $(SDC_FILE) constraints/tpk_environment.sdc constraints/tpk_crossings.sdc

PLACED_DB   := $(FLOW_BUILD)/6_place.odb
STAMPS      := $(FLOW_BUILD)/stamps
LOGS        := $(FLOW_BUILD)/logs
REPORTS     := $(FLOW_BUILD)/reports

# Runs one OpenROAD stage script with its log and run time
define openroad_stage
	@mkdir -p $(LOGS) $(REPORTS)
	@echo "flow: $(1)"
	@touch $@.running
	@start=$$(date +%s); \
	if openroad -no_init -exit flow/$(1).tcl > $(LOGS)/$(1).log 2>&1; then \
	    echo "$(1) $$(( $$(date +%s) - start )) s" >> $(REPORTS)/runtime.txt; \
	else \
	    tail -n 20 $(LOGS)/$(1).log; echo "flow: $(1) failed, see $(LOGS)/$(1).log"; exit 1; \
	fi
endef

# A stage writes its database before its last reports, so a stage that a
# stop cuts short can leave a database that make takes as current (run
# pass15's placement stopped after write_db, in its final report). Each
# stage keeps a marker beside its output until its recipe ends, and make
# deletes the output of any marker left over, so that the stage runs again.
$(foreach marker,$(wildcard $(FLOW_BUILD)/*.running),$(shell rm -f $(basename $(marker)) $(marker)))

.DELETE_ON_ERROR:
.PHONY: flow synth floorplan scan pdn place_global place cts route_global route eco close final image picture cts-clocks flow-clean FORCE
FORCE:

flow: $(PLACED_DB) $(REPORTS)/6_place.png

# ============================================================================
# Stamps
# ============================================================================
$(STAMPS)/views.sha: FORCE
	@python3 flow/stamp.py $@ flow/macro_views.py flow/layer_rc.py $(SRAM_VIEWS) $(RC_RULES)

$(STAMPS)/synth.sha: $(STAMPS)/views.sha FORCE
	@test -f $(DESIGN_JSON) || { echo "flow: $(DESIGN_JSON) is missing"; exit 1; }
	@python3 flow/stamp.py $@ $< flow/synth.tcl $(SETTINGS):Synthesis $(DESIGN_JSON) $(RTL_FILES) -- LANES=$(LANES)

$(STAMPS)/floorplan.sha: $(STAMPS)/synth.sha FORCE
	@python3 flow/stamp.py $@ $< flow/floorplan.tcl $(SETTINGS):Power $(FLOW_COMMON) -- SOFT_BLOCKAGES=$(SOFT_BLOCKAGES)

$(STAMPS)/scan.sha: $(STAMPS)/floorplan.sha FORCE
	@python3 flow/stamp.py $@ $< flow/scan.tcl $(SETTINGS):Power $(FLOW_COMMON)

$(STAMPS)/pdn.sha: $(STAMPS)/scan.sha FORCE
	@python3 flow/stamp.py $@ $< flow/pdn.tcl $(SETTINGS):Power $(FLOW_COMMON)

$(STAMPS)/place_global.sha: $(STAMPS)/pdn.sha FORCE
	@test -n "$(SDC_FILE)" || { echo "flow: no func-mode SDC in constraints/"; exit 1; }
	@python3 flow/stamp.py $@ $< flow/place_global.tcl $(SETTINGS):Placement $(FLOW_COMMON) $(CONSTRAINTS)

$(STAMPS)/place.sha: $(STAMPS)/place_global.sha FORCE
	@python3 flow/stamp.py $@ $< flow/place.tcl flow/stitch.tcl $(SETTINGS):Placement $(FLOW_COMMON) $(CONSTRAINTS)

$(STAMPS)/cts.sha: $(STAMPS)/place.sha FORCE
	@python3 flow/stamp.py $@ $< flow/cts.tcl $(SETTINGS):Clocks $(FLOW_COMMON) $(CONSTRAINTS)

$(STAMPS)/route_global.sha: $(STAMPS)/cts.sha FORCE
	@python3 flow/stamp.py $@ $< flow/route_global.tcl $(SETTINGS) $(FLOW_COMMON) $(CONSTRAINTS) -- ALLOW_OVERFLOW=$(ALLOW_OVERFLOW)

$(STAMPS)/route.sha: $(STAMPS)/route_global.sha FORCE
	@python3 flow/stamp.py $@ $< flow/route.tcl $(SETTINGS) $(FLOW_COMMON) $(CONSTRAINTS)

# The repair passes read every mode's constraints
ECO_CONSTRAINTS := $(wildcard constraints/*.sdc)

$(STAMPS)/eco.sha: $(STAMPS)/route.sha FORCE
	@python3 flow/stamp.py $@ $< flow/eco.tcl $(SETTINGS) $(FLOW_COMMON) $(ECO_CONSTRAINTS)

$(STAMPS)/close.sha: $(STAMPS)/eco.sha FORCE
	@python3 flow/stamp.py $@ $< flow/eco.tcl flow/eco_open.py $(SETTINGS) $(FLOW_COMMON) $(ECO_CONSTRAINTS)

$(STAMPS)/final.sha: $(STAMPS)/close.sha FORCE
	@python3 flow/stamp.py $@ $< flow/final.tcl flow/gds.py $(SETTINGS) $(FLOW_COMMON) $(CONSTRAINTS)


# ============================================================================
# Stages
# ============================================================================
$(FLOW_BUILD)/views/layer_rc.tcl: $(STAMPS)/views.sha
	@mkdir -p $(FLOW_BUILD)/views
	python3 flow/macro_views.py $(FLOW_BUILD)/views
	python3 flow/layer_rc.py $@ ss $(word 1,$(RC_RULES)) ff $(word 2,$(RC_RULES))

$(FLOW_BUILD)/1_synth.v: $(STAMPS)/synth.sha | $(FLOW_BUILD)/views/layer_rc.tcl
	@mkdir -p $(LOGS) $(REPORTS)
	@echo "flow: synth"
	@start=$$(date +%s); \
	if yosys -q -l $(LOGS)/synth.log -c flow/synth.tcl > /dev/null 2>&1; then \
	    echo "synth $$(( $$(date +%s) - start )) s" >> $(REPORTS)/runtime.txt; \
	else \
	    tail -n 20 $(LOGS)/synth.log; echo "flow: synth failed, see $(LOGS)/synth.log"; exit 1; \
	fi
	@sed -n '/Chip area/,/sequential/p;/ cells$$/p' $(REPORTS)/1_synth_stat.txt

$(FLOW_BUILD)/2_floorplan.odb: $(STAMPS)/floorplan.sha | $(FLOW_BUILD)/1_synth.v
	$(call openroad_stage,floorplan)
	@rm -f $@.running

$(FLOW_BUILD)/3_scan.odb: $(STAMPS)/scan.sha | $(FLOW_BUILD)/2_floorplan.odb
	$(call openroad_stage,scan)
	@rm -f $@.running

$(FLOW_BUILD)/4_pdn.odb: $(STAMPS)/pdn.sha | $(FLOW_BUILD)/3_scan.odb
	$(call openroad_stage,pdn)
	@rm -f $@.running

$(FLOW_BUILD)/5_place_global.odb: $(STAMPS)/place_global.sha | $(FLOW_BUILD)/4_pdn.odb
	$(call openroad_stage,place_global)
	@rm -f $@.running

$(FLOW_BUILD)/6_place.odb: $(STAMPS)/place.sha | $(FLOW_BUILD)/5_place_global.odb
	$(call openroad_stage,place)
	@rm -f $@.running

$(FLOW_BUILD)/7_cts.odb: $(STAMPS)/cts.sha | $(FLOW_BUILD)/6_place.odb
	$(call openroad_stage,cts)
	@rm -f $@.running

$(FLOW_BUILD)/8_route_global.odb: $(STAMPS)/route_global.sha | $(FLOW_BUILD)/7_cts.odb
	$(call openroad_stage,route_global)
	@rm -f $@.running

$(FLOW_BUILD)/8_route.odb: $(STAMPS)/route.sha | $(FLOW_BUILD)/8_route_global.odb
	$(call openroad_stage,route)
	@rm -f $@.running

# Each repair pass gets a session that extracts its input and one that
# repairs, until the last writes 8_eco.odb. Then every mode gets a report
# session after, and each mode but the first pass's one before, since a
# session reads one SDC (run pass16's table had no func figures after,
# its last pass being a capture pass).
ECO_BEFORE_MODES := shift capture
ECO_AFTER_MODES  := func shift capture

define eco_session
echo "flow: eco $(2)"; start=$$(date +%s); \
if $(1) openroad -no_init -exit flow/eco.tcl > $(LOGS)/eco_$(2).log 2>&1; then \
    echo "eco_$(2) $$(( $$(date +%s) - start )) s" >> $(REPORTS)/runtime.txt; \
else \
    tail -n 20 $(LOGS)/eco_$(2).log; echo "flow: eco $(2) failed, see $(LOGS)/eco_$(2).log"; exit 1; \
fi
endef

$(FLOW_BUILD)/8_eco.odb: $(STAMPS)/eco.sha | $(FLOW_BUILD)/8_route.odb
	@mkdir -p $(LOGS) $(REPORTS)
	@rm -f $@ $(FLOW_BUILD)/8_eco_*.odb $(REPORTS)/8_eco_*.rows
	@touch $@.running
	@pass=1; while [ ! -f $@ ] && [ $$pass -le 9 ]; do \
	    $(call eco_session,ECO_PASS=$$pass ECO_EXTRACT=1,extract_$$pass); \
	    $(call eco_session,ECO_PASS=$$pass,pass_$$pass); \
	    pass=$$((pass + 1)); \
	done; test -f $@
	@for mode in $(ECO_BEFORE_MODES); do \
	    $(call eco_session,ECO_REPORT=before ECO_MODE=$$mode,before_$$mode); \
	done
	@for mode in $(ECO_AFTER_MODES); do \
	    $(call eco_session,ECO_REPORT=after ECO_MODE=$$mode,after_$$mode); \
	done
	@cat $(REPORTS)/8_eco.txt
	@rm -f $@.running

# The close stage times every mode on the ECO's result (8_close_0.odb, a
# copy), and while flow/eco_open.py finds a mode open, runs a closing pass
# in it and times every mode again, up to eco_close_passes passes. Its last
# database becomes 8_close.odb, open or not; the table in 8_eco.txt shows
# what is left.
ECO_CLOSE_PASSES := $(shell sed -n 's/^set eco_close_passes *\([0-9][0-9]*\).*/\1/p' $(SETTINGS))

$(FLOW_BUILD)/8_close.odb: $(STAMPS)/close.sha | $(FLOW_BUILD)/8_eco.odb
	@mkdir -p $(LOGS) $(REPORTS)
	@test -n "$(ECO_CLOSE_PASSES)" || { echo "flow: no eco_close_passes in $(SETTINGS)"; exit 1; }
	@rm -f $@ $(FLOW_BUILD)/8_close_*.odb $(FLOW_BUILD)/8_close_*.spef $(REPORTS)/8_eco_close*.rows
	@touch $@.running
	@cp $(FLOW_BUILD)/8_eco.odb $(FLOW_BUILD)/8_close_0.odb
	@cp $(FLOW_BUILD)/8_eco_ss.spef $(FLOW_BUILD)/8_close_0_ss.spef
	@cp $(FLOW_BUILD)/8_eco_ff.spef $(FLOW_BUILD)/8_close_0_ff.spef
	@close=0; \
	while :; do \
	    for report_mode in $(ECO_AFTER_MODES); do \
	        $(call eco_session,ECO_REPORT=close ECO_CLOSE=$$close ECO_MODE=$$report_mode,close_$${close}_$$report_mode); \
	    done; \
	    status=0; mode=$$(python3 flow/eco_open.py $(REPORTS) close$$close) || status=$$?; \
	    if [ $$status -eq 1 ]; then echo "flow: close, every mode met after closing pass $$close"; break; fi; \
	    if [ $$status -ne 0 ]; then echo "flow: close, the rows of closing pass $$close could not be read"; exit 1; fi; \
	    if [ $$close -ge $(ECO_CLOSE_PASSES) ]; then echo "flow: close, $$mode still open after $$close closing passes"; break; fi; \
	    close=$$((close + 1)); \
	    $(call eco_session,ECO_CLOSE=$$close ECO_MODE=$$mode,close_$$close); \
	done; \
	cp $(FLOW_BUILD)/8_close_$$close.odb $@.copy && mv $@.copy $@
	@cat $(REPORTS)/8_eco.txt
	@rm -f $@.running

# The database, netlist and DEF come from OpenROAD, the GDS from KLayout
$(FLOW_BUILD)/9_final.odb: $(STAMPS)/final.sha | $(FLOW_BUILD)/8_close.odb
	$(call openroad_stage,final)
	@echo "flow: gds"
	@klayout -zz -rd def=$(FLOW_BUILD)/9_final.def -rd gds=$(FLOW_BUILD)/9_final.gds \
	    -rd lefs="$(GDS_LEFS)" -rd streams="$(GDS_STREAMS)" -rd map=$(KIT)/libs.tech/klayout/tech/sky130A.map \
	    -r flow/gds.py > $(LOGS)/gds.log 2>&1 || { rm -f $@; tail -n 20 $(LOGS)/gds.log; exit 1; }
	@rm -f $@.running


$(REPORTS)/6_place.png: $(FLOW_BUILD)/6_place.odb flow/image.py
	klayout -zz -rd def=$(FLOW_BUILD)/6_place.def \
	    -rd lefs="$(KIT)/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef $(KIT)/libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef $(wildcard $(FLOW_BUILD)/views/*.lef)" \
	    -rd png=$@ -r flow/image.py

$(REPORTS)/9_final.png: $(FLOW_BUILD)/9_final.odb flow/picture.py
	klayout -zz -rd gds=$(FLOW_BUILD)/9_final.gds -rd png=$@ -r flow/picture.py

# ============================================================================
# Clock trial checks
# ============================================================================
# Insertion delay and skew at ss against the targets, failing on a miss
define clock_check
	@mkdir -p $(LOGS) $(REPORTS)
	@$(3) CLOCK_DB=$(1) CLOCK_REPORT=$(2) openroad -no_init -exit scripts/clock_report.tcl > $(LOGS)/$(notdir $(basename $(2))).log 2>&1; \
	status=$$?; cat $(2) 2>/dev/null || tail -n 20 $(LOGS)/$(notdir $(basename $(2))).log; exit $$status
endef

cts-clocks: $(FLOW_BUILD)/7_cts.odb
	$(call clock_check,$<,$(REPORTS)/7_cts_clocks.txt)

# ============================================================================
# Targets
# ============================================================================
synth:        $(FLOW_BUILD)/1_synth.v
floorplan:    $(FLOW_BUILD)/2_floorplan.odb
scan:         $(FLOW_BUILD)/3_scan.odb
pdn:          $(FLOW_BUILD)/4_pdn.odb
place_global: $(FLOW_BUILD)/5_place_global.odb
place:        $(FLOW_BUILD)/6_place.odb
cts:          $(FLOW_BUILD)/7_cts.odb
route_global: $(FLOW_BUILD)/8_route_global.odb
route:        $(FLOW_BUILD)/8_route.odb
eco:          $(FLOW_BUILD)/8_eco.odb
close:        $(FLOW_BUILD)/8_close.odb
final:        $(FLOW_BUILD)/9_final.odb
image:        $(REPORTS)/6_place.png
picture:      $(REPORTS)/9_final.png

flow-clean:
	rm -rf $(FLOW_BUILD)
