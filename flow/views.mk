# ----------------------------------------------------------------------------
# views.mk    Make rules for the hand-off views
# ----------------------------------------------------------------------------
HANDOFF        := $(FLOW_BUILD)/handoff
HANDOFF_CHECK  := $(FLOW_BUILD)/handoff_check
VIEWS_THREADS  ?= 3
VIEW_CORNERS   := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEW_LIBS      := $(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/tpk_$(corner).lib)
VIEW_SPEFS     := $(HANDOFF)/tpk_ss.spef $(HANDOFF)/tpk_tt.spef $(HANDOFF)/tpk_ff.spef
VIEW_LINKS     := $(HANDOFF)/tpk.gds $(HANDOFF)/tpk.v $(HANDOFF)/tpk_supplies.v $(HANDOFF)/tpk_ss.spef $(HANDOFF)/tpk_ff.spef
VIEW_SDCS      := $(addprefix $(HANDOFF)/,$(notdir $(wildcard constraints/*.sdc)))
VIEW_CELL_LIBS := $(foreach corner,$(VIEW_CORNERS),$(KIT)/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$(corner).lib)
VIEW_RC_NOM    := $(KIT)/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre

.PHONY: views views-commit check-views check-views-bad

views: $(HANDOFF)/tpk.lef $(VIEW_LIBS) $(VIEW_LINKS) $(HANDOFF)/tpk_tt.spef $(VIEW_SDCS) $(HANDOFF)/tpk.sha256

# ============================================================================
# Stamp
# ============================================================================
# flow.mk's views.sha stamps the macro views, so this one is handoff.sha
$(STAMPS)/handoff.sha: $(STAMPS)/final.sha FORCE
	@python3 flow/stamp.py $@ $< flow/views.tcl flow/lef_antenna.py flow/checksums.py flow/procedures.tcl \
	    $(SETTINGS) $(ECO_CONSTRAINTS) $(SRAM_VIEWS) $(VIEW_CELL_LIBS) $(VIEW_RC_NOM)

# ============================================================================
# Sessions
# ============================================================================
# One OpenROAD session of flow/views.tcl: log name, then its settings
define views_session
	@mkdir -p $(LOGS) $(REPORTS) $(HANDOFF)
	@echo "views: $(1)"
	@start=$$(date +%s); \
	if $(2) VIEWS_THREADS=$(VIEWS_THREADS) openroad -no_init -exit flow/views.tcl > $(LOGS)/views_$(1).log 2>&1; then \
	    echo "views_$(1) $$(( $$(date +%s) - start )) s" >> $(REPORTS)/runtime.txt; \
	else \
	    tail -n 20 $(LOGS)/views_$(1).log; echo "views: $(1) failed, see $(LOGS)/views_$(1).log"; exit 1; \
	fi
endef

# Abstract with antenna areas from the cells' LEF
$(HANDOFF)/tpk.lef: $(STAMPS)/handoff.sha | $(FLOW_BUILD)/9_final.odb
	$(call views_session,abstract,VIEWS_STEP=abstract)
	python3 flow/lef_antenna.py $(HANDOFF)/tpk.abstract.lef $(HANDOFF)/tpk.pin_cells.txt $@ \
	    $(KIT)/libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef $(wildcard $(FLOW_BUILD)/views/*.lef)

# Typical parasitics, in a session that writes no database
$(HANDOFF)/tpk_tt.spef: $(STAMPS)/handoff.sha | $(FLOW_BUILD)/9_final.odb
	$(call views_session,extract,VIEWS_STEP=extract)

# Timing models, one corner a session
$(HANDOFF)/tpk_%.lib: $(STAMPS)/handoff.sha | $(FLOW_BUILD)/9_final.odb
	$(call views_session,model_$*,VIEWS_STEP=model VIEWS_CORNER=$(firstword $(subst _, ,$*)))

$(HANDOFF)/tpk_tt_025C_1v80.lib: $(HANDOFF)/tpk_tt.spef

# ============================================================================
# Final views and constraints
# ============================================================================
$(HANDOFF)/tpk.gds:        $(STAMPS)/handoff.sha | $(FLOW_BUILD)/9_final.odb
	@mkdir -p $(HANDOFF) && ln -sf ../9_final.gds $@

$(HANDOFF)/tpk.v:          $(STAMPS)/handoff.sha | $(FLOW_BUILD)/9_final.odb
	@mkdir -p $(HANDOFF) && ln -sf ../9_final.v $@

$(HANDOFF)/tpk_supplies.v: $(STAMPS)/handoff.sha | $(FLOW_BUILD)/9_final.odb
	@mkdir -p $(HANDOFF) && ln -sf ../9_final_supplies.v $@

$(HANDOFF)/tpk_%.spef:     $(STAMPS)/handoff.sha | $(FLOW_BUILD)/9_final.odb
	@mkdir -p $(HANDOFF) && ln -sf ../9_final_$*.spef $@

# The mode files source constraints/tpk_environment.sdc and
# tpk_crossings.sdc beside them, and /opt/signoff/sdc.tcl by its full path
$(HANDOFF)/%.sdc: constraints/%.sdc
	@mkdir -p $(HANDOFF) && cp $< $@

# Netlists, GDS and SPEF are kept out of the repository by their checksums
$(HANDOFF)/tpk.sha256: $(VIEW_LINKS) $(HANDOFF)/tpk_tt.spef
	python3 flow/checksums.py $@ $(HANDOFF)/tpk.gds $(HANDOFF)/tpk.v $(HANDOFF)/tpk_supplies.v $(VIEW_SPEFS)

# The committed LEF and Liberty
views-commit: $(HANDOFF)/tpk.lef $(VIEW_LIBS)
	@mkdir -p views
	cp $^ views/

# ============================================================================
# Timing model check
# ============================================================================
# The routed block's own port timing at each corner, in a session of its own
$(HANDOFF_CHECK)/%.txt: $(STAMPS)/handoff.sha scripts/check_views.tcl | $(FLOW_BUILD)/9_final.odb
	@mkdir -p $(HANDOFF_CHECK) $(LOGS)
	@echo "views: check figures $*"
	@CHECK_CORNER=$* CHECK_OUT=$@ CHECK_THREADS=$(VIEWS_THREADS) timeout 1800 \
	    openroad -no_init -exit scripts/check_views.tcl > $(LOGS)/check_views_$*.log 2>&1 || \
	    { rm -f $@; tail -n 20 $(LOGS)/check_views_$*.log; echo "FAIL check-views: no figures at $*"; exit 1; }

$(HANDOFF_CHECK)/tt.txt: $(HANDOFF)/tpk_tt.spef

VIEW_FIGURES   := $(HANDOFF_CHECK)/ss.txt $(HANDOFF_CHECK)/tt.txt $(HANDOFF_CHECK)/ff.txt
VIEW_PAIRS     := $(HANDOFF)/tpk_ss_100C_1v60.lib $(HANDOFF_CHECK)/ss.txt \
                  $(HANDOFF)/tpk_tt_025C_1v80.lib $(HANDOFF_CHECK)/tt.txt \
                  $(HANDOFF)/tpk_ff_n40C_1v95.lib $(HANDOFF_CHECK)/ff.txt

check-views: $(VIEW_LIBS) $(VIEW_FIGURES)
	$(call run_check,views,python3 scripts/check_views.py $(VIEW_PAIRS),600)

# The fast model read as the slow one, a setup arc moved to the falling
# clock edge, a line that is no Liberty, a missing model, and an abstract
# with its VPWR pins on met4
check-views-bad: $(VIEW_LIBS) $(VIEW_FIGURES) $(HANDOFF)/tpk.lef
	@mkdir -p $(CHECK_BUILD)
	@sed '/pin("hwdata\[3\]")/,/setup_rising/ s/setup_rising/setup_falling/' \
	    $(HANDOFF)/tpk_ss_100C_1v60.lib > $(CHECK_BUILD)/views-bad-edge.lib
	@sed '12a this line is no Liberty' $(HANDOFF)/tpk_ss_100C_1v60.lib > $(CHECK_BUILD)/views-bad-line.lib
	$(call expect_failure,views-bad-swap,python3 scripts/check_views.py $(HANDOFF)/tpk_ff_n40C_1v95.lib $(HANDOFF_CHECK)/ss.txt,^FAIL check-views: ss has [0-9]* arcs that differ,600)
	$(call expect_failure,views-bad-edge,python3 scripts/check_views.py $(CHECK_BUILD)/views-bad-edge.lib $(HANDOFF_CHECK)/ss.txt,hwdata\[3\] setup rise from hclk rise: missing arc,600)
	$(call expect_failure,views-bad-line,python3 scripts/check_views.py $(CHECK_BUILD)/views-bad-line.lib $(HANDOFF_CHECK)/ss.txt,unparsed line .this line is no Liberty,600)
	$(call expect_failure,views-bad-file,python3 scripts/check_views.py $(HANDOFF)/tpk_none.lib $(HANDOFF_CHECK)/ss.txt,^FAIL check-views: .*tpk_none.lib unread,600)
	@sed '/PIN VPWR/,/END VPWR/ s/LAYER met5/LAYER met4/' $(HANDOFF)/tpk.abstract.lef > $(CHECK_BUILD)/views-bad-supply.lef
	$(call expect_failure,views-bad-supply,python3 flow/lef_antenna.py $(CHECK_BUILD)/views-bad-supply.lef $(HANDOFF)/tpk.pin_cells.txt $(CHECK_BUILD)/views-bad-supply.out.lef $(KIT)/libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef,^lef_antenna: VPWR pins lie on .*met4,600)
