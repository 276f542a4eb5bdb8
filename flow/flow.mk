# =============================================================================
# flow.mk : make rules of the qid physical design flow
# =============================================================================

FLOW_OUT     ?= build/flow
FLOW_THREADS ?= 14
QID_RTL      ?= rtl/qid_pkg.sv $(filter-out rtl/qid_pkg.sv,$(sort $(wildcard rtl/*.sv)))

OPENROAD      = openroad -exit -no_init -threads $(FLOW_THREADS)

# The final database is taken after the Vt ECO on the routed database's
# extraction and the grid's fill over the macros. By default the Vt ECO works
# on the first detailed route, and slews are repaired on the final global
# routes (GRT_SLEW=yes, flow/global_route_slew.tcl), the cause that a repair
# on the routed database had been added for (R18). ROUTE_REPAIR=yes
# GRT_SLEW=no builds the release 1.0 flow, whose repair on the routed
# database routes the block a second time (about 100 minutes, R14).
ROUTE_REPAIR ?= no
ifeq ($(ROUTE_REPAIR),yes)
ROUTED_DB        = $(FLOW_OUT)/5_3_route_repair.odb
ROUTED_STAMP     = $(FLOW_STAMPS)/route_repair
else
ROUTED_DB        = $(FLOW_OUT)/5_route.odb
ROUTED_STAMP     = $(FLOW_STAMPS)/route
endif
# With GRT_SLEW=yes a second repair on the final global routes
# (flow/global_route_slew.tcl) comes between global and detailed routing
GRT_SLEW ?= yes
ifeq ($(GRT_SLEW),yes)
GRT_DB           = $(FLOW_OUT)/5_1_grt_slew.odb
GRT_STAMP        = $(FLOW_STAMPS)/grt_slew
else
GRT_DB           = $(FLOW_OUT)/5_1_grt.odb
GRT_STAMP        = $(FLOW_STAMPS)/grt
endif
FINAL_FROM       = $(FLOW_OUT)/5_5_grid_fill.odb
FINAL_FROM_STAMP = $(FLOW_OUT)/stamps/grid_fill
OPENROAD_PY   = openroad -python -exit

# Detailed routing takes up to 31 GB, so every stage that routes in detail
# holds this lock and two routers never run at once
ROUTER_LOCK  ?= build/router.lock
# CTS_LEAF_MOVE=yes moves registers hung above the leaves of their branch
# to a leaf net after the tree is built (flow/cts.tcl); off by default
CTS_LEAF_MOVE ?= no
FLOW_ENV      = FLOW_OUT=$(FLOW_OUT) FLOW_THREADS=$(FLOW_THREADS) CTS_LEAF_MOVE=$(CTS_LEAF_MOVE)
FLOW_SCRIPTS  = flow/settings.tcl flow/read_design.tcl flow/checks.tcl
FLOW_STAMPS   = $(FLOW_OUT)/stamps
CORNER_SCRIPTS = flow/settings.tcl flow/read_corners.tcl flow/checks.tcl flow/corner_reports.tcl

export QID_RTL

.PHONY: flow-synth flow-floorplan flow-place-global flow-place-detail flow-cts flow-global-route flow-grt-slew flow-route flow-route-repair flow-route-eco flow-grid-fill flow-final flow-gds
.PHONY: flow-check flow-ir flow-image flow-route-image flow-clean flow-force

flow-synth:        $(FLOW_OUT)/1_synth.v
flow-floorplan:    $(FLOW_OUT)/2_floorplan.odb
flow-place-global: $(FLOW_OUT)/3_place_global.odb $(FLOW_OUT)/reports/place_global_timing.txt
flow-place-detail: $(FLOW_OUT)/3_place_detail.odb $(FLOW_OUT)/reports/place_detail_timing.txt
flow-cts:          $(FLOW_OUT)/4_cts.odb $(FLOW_OUT)/reports/cts_timing.txt $(FLOW_OUT)/reports/clock_report.txt
flow-global-route: $(FLOW_OUT)/5_1_grt.odb $(FLOW_OUT)/reports/grt_timing.txt
flow-grt-slew:     $(FLOW_OUT)/5_1_grt_slew.odb
flow-route:        $(FLOW_OUT)/5_route.odb
flow-route-repair: $(FLOW_OUT)/5_3_route_repair.odb
flow-route-eco:    $(FLOW_OUT)/5_4_route_eco.odb
flow-grid-fill:    $(FLOW_OUT)/5_5_grid_fill.odb
flow-final:        $(FLOW_OUT)/6_final.odb $(FLOW_OUT)/reports/final_timing.txt $(FLOW_OUT)/reports/clock_report_final.txt
flow-gds:          $(FLOW_OUT)/6_final.gds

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
@{ echo "$(FLOW_TOOLS) $(QID_RTL) $(STAMP_SETTINGS)"; sha256sum $(filter-out flow-force,$^); } | sha256sum > $@.new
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
$(FLOW_STAMPS)/report_%:     $(FLOW_STAMPS)/% flow/place_report.tcl flow/read_shift_sdc.tcl constraints/qid_func.sdc constraints/qid_shift.sdc $(FLOW_SCRIPTS) flow-force
	$(flow_stamp)
$(FLOW_STAMPS)/cts_tree:     STAMP_SETTINGS = CTS_LEAF_MOVE=$(CTS_LEAF_MOVE)
$(FLOW_STAMPS)/cts_tree:     $(FLOW_STAMPS)/place_detail flow/cts.tcl constraints/qid_func.sdc $(CORNER_SCRIPTS) flow-force
	$(flow_stamp)
$(FLOW_STAMPS)/cts_taps:     $(FLOW_STAMPS)/cts_tree flow/cts_taps.tcl constraints/qid_func.sdc $(CORNER_SCRIPTS) flow-force
	$(flow_stamp)
$(FLOW_STAMPS)/cts:          $(FLOW_STAMPS)/cts_taps flow/cts_shift.tcl constraints/qid_shift.sdc $(CORNER_SCRIPTS) flow-force
	$(flow_stamp)
$(FLOW_STAMPS)/grt:          $(FLOW_STAMPS)/cts flow/global_route.tcl constraints/qid_func.sdc $(CORNER_SCRIPTS) flow-force
	$(flow_stamp)
$(FLOW_STAMPS)/grt_slew:     $(FLOW_STAMPS)/grt flow/global_route_slew.tcl flow/vt_swap.tcl constraints/qid_func.sdc $(CORNER_SCRIPTS) flow-force
	$(flow_stamp)
$(FLOW_STAMPS)/route:        $(GRT_STAMP) flow/route.tcl flow/route_access.tcl $(CORNER_SCRIPTS) flow-force
	$(flow_stamp)
$(FLOW_STAMPS)/route_repair: $(FLOW_STAMPS)/route flow/route_repair.tcl flow/route_cleanup.tcl flow/route_access.tcl flow/vt_swap.tcl constraints/qid_func.sdc $(CORNER_SCRIPTS) flow-force
	$(flow_stamp)
$(FLOW_STAMPS)/route_eco:    $(ROUTED_STAMP) flow/route_eco.tcl flow/extract.tcl flow/vt_swap.tcl constraints/qid_func.sdc $(CORNER_SCRIPTS) flow-force
	$(flow_stamp)
$(FLOW_STAMPS)/grid_fill:    $(FLOW_STAMPS)/route_eco flow/grid_fill.py flow-force
	$(flow_stamp)
$(FLOW_STAMPS)/final:        $(FINAL_FROM_STAMP) flow/final.tcl constraints/qid_func.sdc $(CORNER_SCRIPTS) flow-force
	$(flow_stamp)
$(FLOW_STAMPS)/gds:          $(FLOW_STAMPS)/final flow-force
	$(flow_stamp)
$(FLOW_STAMPS)/route_image:  $(FLOW_STAMPS)/final flow/route_image.tcl flow-force
	$(flow_stamp)
$(FLOW_STAMPS)/stage_%:      $(FLOW_STAMPS)/% flow/stage_report.tcl flow/clock_report.tcl constraints/qid_func.sdc $(CORNER_SCRIPTS) flow-force
	$(flow_stamp)
$(FLOW_STAMPS)/image:        $(FLOW_STAMPS)/place_detail flow/save_image.tcl flow-force
	$(flow_stamp)
$(FLOW_STAMPS)/ir:           $(FLOW_STAMPS)/place_detail flow/ir_report.tcl flow/bumps.csv $(FLOW_SCRIPTS) flow-force
	$(flow_stamp)

flow-force:

# The report stamps come from a pattern rule and must outlive the run
.SECONDARY: $(FLOW_STAMPS)/report_place_global $(FLOW_STAMPS)/report_place_detail
.SECONDARY: $(FLOW_STAMPS)/stage_cts $(FLOW_STAMPS)/stage_grt $(FLOW_STAMPS)/stage_final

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
# Clock trees
# -----------------------------------------------------------------------------

$(FLOW_OUT)/4_1_cts.odb: $(FLOW_STAMPS)/cts_tree | $(FLOW_OUT)/3_place_detail.odb
	$(FLOW_ENV) STAGE_INPUT=$(FLOW_OUT)/3_place_detail.odb STAGE_OUTPUT=$@ $(OPENROAD) -log $(FLOW_OUT)/4_1_cts.log flow/cts.tcl

$(FLOW_OUT)/4_2_cts_taps.odb: $(FLOW_STAMPS)/cts_taps | $(FLOW_OUT)/4_1_cts.odb
	$(FLOW_ENV) STAGE_INPUT=$(FLOW_OUT)/4_1_cts.odb STAGE_OUTPUT=$@ $(OPENROAD) -log $(FLOW_OUT)/4_2_cts_taps.log flow/cts_taps.tcl

$(FLOW_OUT)/4_cts.odb: $(FLOW_STAMPS)/cts | $(FLOW_OUT)/4_2_cts_taps.odb
	$(FLOW_ENV) STAGE_INPUT=$(FLOW_OUT)/4_2_cts_taps.odb STAGE_OUTPUT=$@ $(OPENROAD) -log $(FLOW_OUT)/4_3_cts_shift.log flow/cts_shift.tcl

# Timing at both corners with wire estimates from placement
$(FLOW_OUT)/reports/cts_timing.txt: $(FLOW_STAMPS)/stage_cts | $(FLOW_OUT)/4_cts.odb
	$(FLOW_ENV) STAGE_INPUT=$(FLOW_OUT)/4_cts.odb STAGE=cts PARASITICS=placement $(OPENROAD) -log $(FLOW_OUT)/4_cts_report.log flow/stage_report.tcl

$(FLOW_OUT)/reports/clock_report.txt: $(FLOW_STAMPS)/stage_cts | $(FLOW_OUT)/4_cts.odb
	$(FLOW_ENV) STAGE_INPUT=$(FLOW_OUT)/4_cts.odb $(OPENROAD) -log $(FLOW_OUT)/4_clock_report.log flow/clock_report.tcl

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

$(FLOW_OUT)/5_1_grt.odb: $(FLOW_STAMPS)/grt | $(FLOW_OUT)/4_cts.odb
	$(FLOW_ENV) STAGE_INPUT=$(FLOW_OUT)/4_cts.odb STAGE_OUTPUT=$@ $(OPENROAD) -log $(FLOW_OUT)/5_1_grt.log flow/global_route.tcl

$(FLOW_OUT)/reports/grt_timing.txt: $(FLOW_STAMPS)/stage_grt | $(FLOW_OUT)/5_1_grt.odb
	$(FLOW_ENV) STAGE_INPUT=$(FLOW_OUT)/5_1_grt.odb STAGE=grt PARASITICS=global_routing $(OPENROAD) -log $(FLOW_OUT)/5_1_grt_report.log flow/stage_report.tcl

$(FLOW_OUT)/5_1_grt_slew.odb: $(FLOW_STAMPS)/grt_slew | $(FLOW_OUT)/5_1_grt.odb
	$(FLOW_ENV) STAGE_INPUT=$(FLOW_OUT)/5_1_grt.odb STAGE_OUTPUT=$@ $(OPENROAD) -log $(FLOW_OUT)/5_1_grt_slew.log flow/global_route_slew.tcl

$(FLOW_OUT)/5_route.odb: $(FLOW_STAMPS)/route | $(GRT_DB)
	$(FLOW_ENV) STAGE_INPUT=$(GRT_DB) STAGE_OUTPUT=$@ flock $(ROUTER_LOCK) $(OPENROAD) -log $(FLOW_OUT)/5_2_route.log flow/route.tcl

# Timing repair on extracted wiring, and the changed nets routed again
$(FLOW_OUT)/5_3_route_repair.odb: $(FLOW_STAMPS)/route_repair | $(FLOW_OUT)/5_route.odb
	$(FLOW_ENV) STAGE_INPUT=$(FLOW_OUT)/5_route.odb STAGE_OUTPUT=$@ flock $(ROUTER_LOCK) $(OPENROAD) -log $(FLOW_OUT)/5_3_route_repair.log flow/route_repair.tcl

# Setup ECO by Vt on the extraction of the routed database, made in a
# session of its own; no pin or wire moves
$(FLOW_OUT)/5_4_route_eco.odb: $(FLOW_STAMPS)/route_eco | $(ROUTED_DB)
	$(FLOW_ENV) STAGE_INPUT=$(ROUTED_DB) SPEF=$(FLOW_OUT)/5_4_before_eco.spef $(OPENROAD) -log $(FLOW_OUT)/5_4_extract.log flow/extract.tcl
	$(FLOW_ENV) STAGE_INPUT=$(ROUTED_DB) SPEF=$(FLOW_OUT)/5_4_before_eco.spef STAGE_OUTPUT=$@ $(OPENROAD) -log $(FLOW_OUT)/5_4_route_eco.log flow/route_eco.tcl

# M7 straps over the macros on the tracks that routing left free
$(FLOW_OUT)/5_5_grid_fill.odb: $(FLOW_STAMPS)/grid_fill | $(FLOW_OUT)/5_4_route_eco.odb
	$(FLOW_ENV) STAGE_INPUT=$(FLOW_OUT)/5_4_route_eco.odb STAGE_OUTPUT=$@ $(OPENROAD_PY) flow/grid_fill.py > $(FLOW_OUT)/5_5_grid_fill.log 2>&1

# -----------------------------------------------------------------------------
# Final database, netlist, DEF, SDC and GDS
# -----------------------------------------------------------------------------

$(FLOW_OUT)/6_final.odb: $(FLOW_STAMPS)/final | $(FINAL_FROM)
	$(FLOW_ENV) STAGE_INPUT=$(FINAL_FROM) STAGE_OUTPUT=$@ $(OPENROAD) -log $(FLOW_OUT)/6_final.log flow/final.tcl

$(FLOW_OUT)/reports/final_timing.txt: $(FLOW_STAMPS)/stage_final | $(FLOW_OUT)/6_final.odb
	$(FLOW_ENV) STAGE_INPUT=$(FLOW_OUT)/6_final.odb STAGE=final PARASITICS=extraction $(OPENROAD) -log $(FLOW_OUT)/6_final_report.log flow/stage_report.tcl

# Clocks on the extracted wiring that the timing report wrote
$(FLOW_OUT)/reports/clock_report_final.txt: $(FLOW_OUT)/reports/final_timing.txt
	$(FLOW_ENV) STAGE_INPUT=$(FLOW_OUT)/6_final.odb STAGE=final PARASITICS=extraction $(OPENROAD) -log $(FLOW_OUT)/6_clock_report.log flow/clock_report.tcl

# The .lyt names its LEFs relative to the DEF's folder. From anywhere else the
# stream loses its vias with only a warning. The SRAMs have no layout and stay
# empty abstracts.
KLAYOUT_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
               $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
               $(foreach macro,fakeram_256x128 fakeram7_64x256 fakeram7_64x28,$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)
KLAYOUT_GDS  = $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(FLOW_OUT)/6_final.gds: $(FLOW_STAMPS)/gds | $(FLOW_OUT)/6_final.odb
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  --output $(FLOW_OUT)/qid.lyt --lef-files $(KLAYOUT_LEFS) --reference-dir $(FLOW_OUT)
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=qid -rd in_def=$(FLOW_OUT)/6_final.def \
	  -rd in_files="$(KLAYOUT_GDS)" -rd seal_file="" -rd out_file=$(FLOW_OUT)/6_final_stream.gds \
	  -rd tech_file=$(FLOW_OUT)/qid.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(FLOW_OUT)/6_gds.log 2>&1
	mv $(FLOW_OUT)/6_final_stream.gds $@

# -----------------------------------------------------------------------------
# Checks and pictures
# -----------------------------------------------------------------------------

flow-check: $(FLOW_OUT)/3_place_global.odb
	$(FLOW_ENV) $(OPENROAD_PY) scripts/check_floorplan.py $(FLOW_OUT)/3_place_global.odb

# Static drop of the grid on the placed database, over the bump model
flow-ir: $(FLOW_OUT)/reports/ir_drop.txt

$(FLOW_OUT)/reports/ir_drop.txt: $(FLOW_STAMPS)/ir | $(FLOW_OUT)/3_place_detail.odb
	$(FLOW_ENV) STAGE_INPUT=$(FLOW_OUT)/3_place_detail.odb $(OPENROAD) -log $(FLOW_OUT)/3_ir.log flow/ir_report.tcl

# The GUI needs a display, so it runs under a virtual X server
flow-image: $(FLOW_OUT)/reports/placed_layout.png

$(FLOW_OUT)/reports/placed_layout.png: $(FLOW_STAMPS)/image | $(FLOW_OUT)/3_place_detail.odb
	$(FLOW_ENV) STAGE_INPUT=$(FLOW_OUT)/3_place_detail.odb xvfb-run -a $(OPENROAD) -gui -log $(FLOW_OUT)/image.log flow/save_image.tcl

flow-route-image: $(FLOW_OUT)/reports/routed_layout.png

$(FLOW_OUT)/reports/routed_layout.png: $(FLOW_STAMPS)/route_image | $(FLOW_OUT)/6_final.odb
	$(FLOW_ENV) STAGE_INPUT=$(FLOW_OUT)/6_final.odb IMAGE=$@ xvfb-run -a $(OPENROAD) -gui -log $(FLOW_OUT)/route_image.log flow/route_image.tcl

flow-clean:
	rm -rf $(FLOW_OUT)/*.odb $(FLOW_OUT)/*.log $(FLOW_OUT)/1_synth.v $(FLOW_OUT)/reports $(FLOW_STAMPS)
