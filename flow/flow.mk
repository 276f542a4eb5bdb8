# =============================================================================
# flow.mk : make rules of the qid physical design flow
# =============================================================================

FLOW_OUT     ?= build/flow
FLOW_THREADS ?= 4
QID_RTL      ?= rtl/qid_pkg.sv $(filter-out rtl/qid_pkg.sv,$(sort $(wildcard rtl/*.sv)))

OPENROAD      = openroad -exit -no_init -threads $(FLOW_THREADS)
OPENROAD_PY   = openroad -python -exit
FLOW_ENV      = FLOW_OUT=$(FLOW_OUT) FLOW_THREADS=$(FLOW_THREADS)
FLOW_SCRIPTS  = flow/settings.tcl flow/read_design.tcl flow/checks.tcl
FLOW_STAMPS   = $(FLOW_OUT)/stamps

export QID_RTL

.PHONY: flow-synth flow-floorplan flow-place-global flow-place-detail flow-check flow-image flow-clean flow-force

flow-synth:        $(FLOW_OUT)/1_synth.v
flow-floorplan:    $(FLOW_OUT)/2_floorplan.odb
flow-place-global: $(FLOW_OUT)/3_place_global.odb $(FLOW_OUT)/reports/place_global_timing.txt
flow-place-detail: $(FLOW_OUT)/3_place_detail.odb $(FLOW_OUT)/reports/place_detail_timing.txt

# -----------------------------------------------------------------------------
# Content stamps
# -----------------------------------------------------------------------------

# A stage is rebuilt when the content of its inputs changes, not their dates,
# since a checkout laid anew has new dates while build/ keeps the databases.
# Each stage's stamp holds a hash of its scripts, its committed inputs and the
# stamp of the stage before, and is rewritten only when that hash changes.
# Databases follow only their own stamp. The stage before is an order-only
# prerequisite, so a missing database is made without dating the ones after.
FLOW_TOOLS := $(shell yosys -V 2>/dev/null; openroad -version 2>/dev/null)

define flow_stamp
@mkdir -p $(@D)
@{ echo "$(FLOW_TOOLS) $(QID_RTL)"; sha256sum $(filter-out flow-force,$^); } | sha256sum > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(FLOW_STAMPS)/synth:        $(QID_RTL) flow/synth.tcl flow/settings.tcl flow-force
	$(flow_stamp)
$(FLOW_STAMPS)/floorplan:    $(FLOW_STAMPS)/synth flow/floorplan.tcl constraints/qid_func.sdc $(FLOW_SCRIPTS) flow-force
	$(flow_stamp)
$(FLOW_STAMPS)/macros:       $(FLOW_STAMPS)/floorplan flow/place_macros.py flow-force
	$(flow_stamp)
$(FLOW_STAMPS)/pins:         $(FLOW_STAMPS)/macros flow/place_pins.py flow-force
	$(flow_stamp)
$(FLOW_STAMPS)/scan:         $(FLOW_STAMPS)/pins flow/scan_swap.py flow-force
	$(flow_stamp)
$(FLOW_STAMPS)/pdn:          $(FLOW_STAMPS)/scan flow/pdn.tcl $(FLOW_SCRIPTS) flow-force
	$(flow_stamp)
$(FLOW_STAMPS)/place_cells:  $(FLOW_STAMPS)/pdn flow/place_global.tcl constraints/qid_func.sdc $(FLOW_SCRIPTS) flow-force
	$(flow_stamp)
$(FLOW_STAMPS)/place_global: $(FLOW_STAMPS)/place_cells flow/scan_stitch.py flow-force
	$(flow_stamp)
$(FLOW_STAMPS)/place_detail: $(FLOW_STAMPS)/place_global flow/place_detail.tcl constraints/qid_func.sdc $(FLOW_SCRIPTS) flow-force
	$(flow_stamp)
$(FLOW_STAMPS)/report_%:     $(FLOW_STAMPS)/% flow/place_report.tcl constraints/qid_func.sdc constraints/qid_shift.sdc $(FLOW_SCRIPTS) flow-force
	$(flow_stamp)
$(FLOW_STAMPS)/image:        $(FLOW_STAMPS)/place_detail flow/save_image.tcl flow-force
	$(flow_stamp)

flow-force:

# The report stamps come from a pattern rule and must outlive the run
.SECONDARY: $(FLOW_STAMPS)/report_place_global $(FLOW_STAMPS)/report_place_detail

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

$(FLOW_OUT)/1_synth.v: $(FLOW_STAMPS)/synth
	@mkdir -p $(FLOW_OUT)/reports
	$(FLOW_ENV) yosys -q -l $(FLOW_OUT)/1_synth.log -c flow/synth.tcl

# -----------------------------------------------------------------------------
# Floorplan: outline, macros, pins, scan flops, taps and grid
# -----------------------------------------------------------------------------

$(FLOW_OUT)/2_1_floorplan.odb: $(FLOW_STAMPS)/floorplan | $(FLOW_OUT)/1_synth.v
	$(FLOW_ENV) STAGE_OUTPUT=$@ $(OPENROAD) -log $(FLOW_OUT)/2_1_floorplan.log flow/floorplan.tcl

$(FLOW_OUT)/2_2_macros.odb: $(FLOW_STAMPS)/macros | $(FLOW_OUT)/2_1_floorplan.odb
	$(FLOW_ENV) STAGE_INPUT=$(FLOW_OUT)/2_1_floorplan.odb STAGE_OUTPUT=$@ $(OPENROAD_PY) flow/place_macros.py > $(FLOW_OUT)/2_2_macros.log 2>&1

$(FLOW_OUT)/2_3_pins.odb: $(FLOW_STAMPS)/pins | $(FLOW_OUT)/2_2_macros.odb
	$(FLOW_ENV) STAGE_INPUT=$(FLOW_OUT)/2_2_macros.odb STAGE_OUTPUT=$@ $(OPENROAD_PY) flow/place_pins.py > $(FLOW_OUT)/2_3_pins.log 2>&1

$(FLOW_OUT)/2_4_scan.odb: $(FLOW_STAMPS)/scan | $(FLOW_OUT)/2_3_pins.odb
	$(FLOW_ENV) STAGE_INPUT=$(FLOW_OUT)/2_3_pins.odb STAGE_OUTPUT=$@ $(OPENROAD_PY) flow/scan_swap.py > $(FLOW_OUT)/2_4_scan.log 2>&1

$(FLOW_OUT)/2_floorplan.odb: $(FLOW_STAMPS)/pdn | $(FLOW_OUT)/2_4_scan.odb
	$(FLOW_ENV) STAGE_INPUT=$(FLOW_OUT)/2_4_scan.odb STAGE_OUTPUT=$@ $(OPENROAD) -log $(FLOW_OUT)/2_5_pdn.log flow/pdn.tcl

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

$(FLOW_OUT)/3_1_place_global.odb: $(FLOW_STAMPS)/place_cells | $(FLOW_OUT)/2_floorplan.odb
	$(FLOW_ENV) STAGE_INPUT=$(FLOW_OUT)/2_floorplan.odb STAGE_OUTPUT=$@ $(OPENROAD) -log $(FLOW_OUT)/3_1_place_global.log flow/place_global.tcl

$(FLOW_OUT)/3_place_global.odb: $(FLOW_STAMPS)/place_global | $(FLOW_OUT)/3_1_place_global.odb
	$(FLOW_ENV) STAGE_INPUT=$(FLOW_OUT)/3_1_place_global.odb STAGE_OUTPUT=$@ $(OPENROAD_PY) flow/scan_stitch.py > $(FLOW_OUT)/3_2_scan_stitch.log 2>&1

$(FLOW_OUT)/3_place_detail.odb: $(FLOW_STAMPS)/place_detail | $(FLOW_OUT)/3_place_global.odb
	$(FLOW_ENV) STAGE_INPUT=$(FLOW_OUT)/3_place_global.odb STAGE_OUTPUT=$@ $(OPENROAD) -log $(FLOW_OUT)/3_3_place_detail.log flow/place_detail.tcl

# Constraint checks in both modes and timing at the slow corner
$(FLOW_OUT)/reports/place_%_timing.txt: $(FLOW_STAMPS)/report_place_% | $(FLOW_OUT)/3_place_%.odb
	$(FLOW_ENV) STAGE_INPUT=$(FLOW_OUT)/3_place_$*.odb STAGE=place_$* MODE=shift $(OPENROAD) -log $(FLOW_OUT)/3_place_$*_shift.log flow/place_report.tcl
	$(FLOW_ENV) STAGE_INPUT=$(FLOW_OUT)/3_place_$*.odb STAGE=place_$* MODE=func $(OPENROAD) -log $(FLOW_OUT)/3_place_$*_func.log flow/place_report.tcl

# -----------------------------------------------------------------------------
# Checks and pictures
# -----------------------------------------------------------------------------

flow-check: $(FLOW_OUT)/3_place_global.odb
	$(FLOW_ENV) $(OPENROAD_PY) scripts/check_floorplan.py $(FLOW_OUT)/3_place_global.odb

# The GUI needs a display, so it runs under a virtual X server
flow-image: $(FLOW_OUT)/reports/placed_layout.png

$(FLOW_OUT)/reports/placed_layout.png: $(FLOW_STAMPS)/image | $(FLOW_OUT)/3_place_detail.odb
	$(FLOW_ENV) STAGE_INPUT=$(FLOW_OUT)/3_place_detail.odb xvfb-run -a $(OPENROAD) -gui -log $(FLOW_OUT)/image.log flow/save_image.tcl

flow-clean:
	rm -rf $(FLOW_OUT)/*.odb $(FLOW_OUT)/*.log $(FLOW_OUT)/1_synth.v $(FLOW_OUT)/reports $(FLOW_STAMPS)
