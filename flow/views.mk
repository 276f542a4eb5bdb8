# =============================================================================
# views.mk : hand-off views of the closed and the ECO database
# =============================================================================

# Included after flow/eco_headroom.mk and flow/eco.mk, since the ECO views
# take KIT_UPDATE and the ECO stamp from them. The corner rules are static
# patterns, so that a prerequisite without a rule stops make instead of
# leaving an old view in place.

VIEW_FILES   = qid.lef qid.gds qid.v qid_pg.v qid_slow.spef qid_fast.spef \
               qid_slow.lib qid_fast.lib qid.sdc qid_shift.sdc
VIEW_SCRIPTS = flow/views.tcl flow/settings.tcl flow/checks.tcl flow/read_shift_sdc.tcl

# The project's SDC sources this helper, which chooses the port reference
# pins that the written SDC holds
SDC_HELPER   = /opt/signoff/sdc.tcl

VIEWS        = $(FLOW_OUT)/views
VIEW_LOG     = $(FLOW_OUT)/7_views
VIEW_ENV     = $(FLOW_ENV) STAGE_INPUT=$(FLOW_OUT)/6_final.odb VIEWS_OUT=$(VIEWS) \
               EXTRACTION_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

ECO_VIEWS    = $(FLOW_OUT)/eco/views
ECO_VIEW_DB  = $(FLOW_OUT)/eco/7_eco.odb
ECO_VIEW_LOG = $(FLOW_OUT)/eco/8_views
ECO_VIEW_ENV = $(FLOW_ENV) STAGE_INPUT=$(ECO_VIEW_DB) VIEWS_OUT=$(ECO_VIEWS) \
               EXTRACTION_RULES=$(KIT_UPDATE)/rcx_patterns.rules

.PHONY: views eco-views views-selftest

views:     $(addprefix $(VIEWS)/,$(VIEW_FILES))
eco-views: $(addprefix $(ECO_VIEWS)/,$(VIEW_FILES))

# -----------------------------------------------------------------------------
# Content stamps
# -----------------------------------------------------------------------------

$(FLOW_STAMPS)/views_layout:     $(FLOW_STAMPS)/final $(VIEW_SCRIPTS) flow-force
	$(flow_stamp)
$(FLOW_STAMPS)/views_timing:     $(FLOW_STAMPS)/views_layout constraints/qid_func.sdc $(SDC_HELPER) flow-force
	$(flow_stamp)
$(FLOW_STAMPS)/views_shift:      $(FLOW_STAMPS)/views_layout constraints/qid_shift.sdc $(SDC_HELPER) flow-force
	$(flow_stamp)

$(FLOW_STAMPS)/eco_views_layout: $(FLOW_STAMPS)/eco_fix $(FLOW_STAMPS)/kit_update $(VIEW_SCRIPTS) flow-force
	$(flow_stamp)
$(FLOW_STAMPS)/eco_views_timing: $(FLOW_STAMPS)/eco_views_layout constraints/qid_func.sdc $(SDC_HELPER) flow-force
	$(flow_stamp)
$(FLOW_STAMPS)/eco_views_shift:  $(FLOW_STAMPS)/eco_views_layout constraints/qid_shift.sdc $(SDC_HELPER) flow-force
	$(flow_stamp)

# -----------------------------------------------------------------------------
# Closed database: abstract, layout and netlists
# -----------------------------------------------------------------------------

$(VIEWS)/qid.lef: $(FLOW_STAMPS)/views_layout | $(FLOW_OUT)/6_final.odb
	$(VIEW_ENV) VIEW=lef $(OPENROAD) -log $(VIEW_LOG)_lef.log flow/views.tcl

$(VIEWS)/qid.gds: $(FLOW_STAMPS)/gds | $(FLOW_OUT)/6_final.gds
	@mkdir -p $(@D)
	cp $(FLOW_OUT)/6_final.gds $@

$(VIEWS)/qid.v $(VIEWS)/qid_pg.v &: $(FLOW_STAMPS)/views_layout | $(FLOW_OUT)/6_final.odb
	$(VIEW_ENV) VIEW=netlist $(OPENROAD) -log $(VIEW_LOG)_netlist.log flow/views.tcl

# -----------------------------------------------------------------------------
# Closed database: parasitics, timing models and constraints
# -----------------------------------------------------------------------------

# One corner a session. Each SDC is checked in a fresh session on the
# written netlist and removed if it fails.
$(VIEWS)/qid_slow.spef $(VIEWS)/qid_fast.spef: $(VIEWS)/qid_%.spef: $(FLOW_STAMPS)/views_layout | $(FLOW_OUT)/6_final.odb
	$(VIEW_ENV) VIEW=spef CORNER=$* $(OPENROAD) -log $(VIEW_LOG)_spef_$*.log flow/views.tcl

$(VIEWS)/qid_slow.lib $(VIEWS)/qid_fast.lib: $(VIEWS)/qid_%.lib: $(FLOW_STAMPS)/views_timing | $(VIEWS)/qid_%.spef
	$(VIEW_ENV) VIEW=liberty CORNER=$* $(OPENROAD) -log $(VIEW_LOG)_liberty_$*.log flow/views.tcl

$(VIEWS)/qid.sdc: $(FLOW_STAMPS)/views_timing | $(VIEWS)/qid_slow.spef $(VIEWS)/qid.v
	$(VIEW_ENV) VIEW=sdc MODE=func CORNER=slow $(OPENROAD) -log $(VIEW_LOG)_sdc.log flow/views.tcl
	$(VIEW_ENV) VIEW=sdc_check CHECK_SDC=$@ $(OPENROAD) -log $(VIEW_LOG)_sdc_check.log flow/views.tcl \
	  || { rm -f $@; exit 1; }

$(VIEWS)/qid_shift.sdc: $(FLOW_STAMPS)/views_shift | $(VIEWS)/qid_slow.spef $(VIEWS)/qid.v
	$(VIEW_ENV) VIEW=sdc MODE=shift CORNER=slow $(OPENROAD) -log $(VIEW_LOG)_sdc_shift.log flow/views.tcl
	$(VIEW_ENV) VIEW=sdc_check CHECK_SDC=$@ $(OPENROAD) -log $(VIEW_LOG)_sdc_shift_check.log flow/views.tcl \
	  || { rm -f $@; exit 1; }

# -----------------------------------------------------------------------------
# ECO database: abstract, layout and netlists
# -----------------------------------------------------------------------------

$(ECO_VIEWS)/qid.lef: $(FLOW_STAMPS)/eco_views_layout | $(ECO_VIEW_DB)
	$(ECO_VIEW_ENV) VIEW=lef $(OPENROAD) -log $(ECO_VIEW_LOG)_lef.log flow/views.tcl

$(ECO_VIEWS)/qid.gds: $(FLOW_STAMPS)/eco_gds | $(FLOW_OUT)/eco/7_eco.gds
	@mkdir -p $(@D)
	cp $(FLOW_OUT)/eco/7_eco.gds $@

$(ECO_VIEWS)/qid.v $(ECO_VIEWS)/qid_pg.v &: $(FLOW_STAMPS)/eco_views_layout | $(ECO_VIEW_DB)
	$(ECO_VIEW_ENV) VIEW=netlist $(OPENROAD) -log $(ECO_VIEW_LOG)_netlist.log flow/views.tcl

# -----------------------------------------------------------------------------
# ECO database: parasitics with the updated rules, models and constraints
# -----------------------------------------------------------------------------

$(ECO_VIEWS)/qid_slow.spef $(ECO_VIEWS)/qid_fast.spef: $(ECO_VIEWS)/qid_%.spef: $(FLOW_STAMPS)/eco_views_layout | $(ECO_VIEW_DB) $(KIT_UPDATE)/banned_cells.txt
	$(ECO_VIEW_ENV) VIEW=spef CORNER=$* $(OPENROAD) -log $(ECO_VIEW_LOG)_spef_$*.log flow/views.tcl

$(ECO_VIEWS)/qid_slow.lib $(ECO_VIEWS)/qid_fast.lib: $(ECO_VIEWS)/qid_%.lib: $(FLOW_STAMPS)/eco_views_timing | $(ECO_VIEWS)/qid_%.spef
	$(ECO_VIEW_ENV) VIEW=liberty CORNER=$* $(OPENROAD) -log $(ECO_VIEW_LOG)_liberty_$*.log flow/views.tcl

$(ECO_VIEWS)/qid.sdc: $(FLOW_STAMPS)/eco_views_timing | $(ECO_VIEWS)/qid_slow.spef $(ECO_VIEWS)/qid.v
	$(ECO_VIEW_ENV) VIEW=sdc MODE=func CORNER=slow $(OPENROAD) -log $(ECO_VIEW_LOG)_sdc.log flow/views.tcl
	$(ECO_VIEW_ENV) VIEW=sdc_check CHECK_SDC=$@ $(OPENROAD) -log $(ECO_VIEW_LOG)_sdc_check.log flow/views.tcl \
	  || { rm -f $@; exit 1; }

$(ECO_VIEWS)/qid_shift.sdc: $(FLOW_STAMPS)/eco_views_shift | $(ECO_VIEWS)/qid_slow.spef $(ECO_VIEWS)/qid.v
	$(ECO_VIEW_ENV) VIEW=sdc MODE=shift CORNER=slow $(OPENROAD) -log $(ECO_VIEW_LOG)_sdc_shift.log flow/views.tcl
	$(ECO_VIEW_ENV) VIEW=sdc_check CHECK_SDC=$@ $(OPENROAD) -log $(ECO_VIEW_LOG)_sdc_shift_check.log flow/views.tcl \
	  || { rm -f $@; exit 1; }

# -----------------------------------------------------------------------------
# SDC check shown to fail
# -----------------------------------------------------------------------------

# Copies of the written func SDC with one fault each must fail the check: a
# source line, a call of the helper and a port that does not exist. An exact
# copy must pass, so that each failure is the fault's own.
VIEW_SELFTEST = $(FLOW_OUT)/reports/views/selftest
VIEW_CHECK    = $(VIEW_ENV) VIEW=sdc_check $(OPENROAD) flow/views.tcl

views-selftest: | $(VIEWS)/qid.sdc $(VIEWS)/qid.v
	@mkdir -p $(VIEW_SELFTEST)
	cp $(VIEWS)/qid.sdc $(VIEW_SELFTEST)/exact_copy.sdc
	{ echo "source $(SDC_HELPER)"; cat $(VIEWS)/qid.sdc; } > $(VIEW_SELFTEST)/source_line.sdc
	{ cat $(VIEWS)/qid.sdc; echo "set_input_delay 0 {*}[at_mean_arrival clk] [get_ports {s_axis_tvalid}]"; } \
	  > $(VIEW_SELFTEST)/helper_call.sdc
	{ cat $(VIEWS)/qid.sdc; echo "set_load 5 [get_ports {no_such_port}]"; } > $(VIEW_SELFTEST)/unknown_port.sdc
	CHECK_SDC=$(VIEW_SELFTEST)/exact_copy.sdc $(VIEW_CHECK) > $(VIEW_SELFTEST)/exact_copy.log 2>&1
	! CHECK_SDC=$(VIEW_SELFTEST)/source_line.sdc $(VIEW_CHECK) > $(VIEW_SELFTEST)/source_line.log 2>&1
	! CHECK_SDC=$(VIEW_SELFTEST)/helper_call.sdc $(VIEW_CHECK) > $(VIEW_SELFTEST)/helper_call.log 2>&1
	! CHECK_SDC=$(VIEW_SELFTEST)/unknown_port.sdc $(VIEW_CHECK) > $(VIEW_SELFTEST)/unknown_port.log 2>&1
	grep -h "views: " $(addprefix $(VIEW_SELFTEST)/,exact_copy.log source_line.log helper_call.log unknown_port.log)
	grep -q "exact_copy.sdc holds plain values" $(VIEW_SELFTEST)/exact_copy.log
	grep -q "source_line.sdc: .*source command" $(VIEW_SELFTEST)/source_line.log
	grep -q "helper_call.sdc: .*command at_mean_arrival" $(VIEW_SELFTEST)/helper_call.log
	grep -q "unknown_port.sdc does not read back alone: .*STA-" $(VIEW_SELFTEST)/unknown_port.log
