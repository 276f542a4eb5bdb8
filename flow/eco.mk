# =============================================================================
# eco.mk : late kit update taken by ECO on the closed database
# =============================================================================

# Included after flow/flow.mk and flow/eco_headroom.mk, whose variables,
# stamps, router lock and kit update it uses

ECO_OUT      = $(FLOW_OUT)/eco
ECO_INPUT    = $(FLOW_OUT)/6_final.odb
ECO_DB       = $(ECO_OUT)/7_eco.odb
ECO_ROUTE   ?= yes
ECO_ENV      = $(FLOW_ENV) ECO_DATABASE=$(ECO_DB) ECO_ROUTE=$(ECO_ROUTE)
ECO_SCRIPTS  = flow/eco.tcl flow/extract.tcl flow/settings.tcl flow/corner_reports.tcl flow/route_cleanup.tcl flow/route_access.tcl constraints/qid_func.sdc constraints/qid_shift.sdc

.PHONY: eco eco-gds eco-check eco-check-selftest eco-route-fix-selftest kit-update-check kit-update-check-selftest eco-force

eco:     $(ECO_DB) $(ECO_OUT)/reports/eco_timing.txt $(ECO_OUT)/7_eco.gds
eco-gds: $(ECO_OUT)/7_eco.gds

# -----------------------------------------------------------------------------
# Content stamps
# -----------------------------------------------------------------------------

# As the flow's stamps, with ECO_ROUTE in the hash, so that a run without
# detailed routing is never taken for a routed one
define eco_stamp
@mkdir -p $(@D)
@{ echo "$(FLOW_TOOLS) $(QID_RTL) ECO_ROUTE=$(ECO_ROUTE)"; sha256sum $(filter-out flow-force,$^); } | sha256sum > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(FLOW_STAMPS)/eco:     $(FLOW_STAMPS)/final $(FLOW_STAMPS)/kit_update $(ECO_SCRIPTS) flow-force
	$(eco_stamp)
$(FLOW_STAMPS)/eco_gds: $(FLOW_STAMPS)/eco_fix flow-force
	$(eco_stamp)

# -----------------------------------------------------------------------------
# ECO on the routed database
# -----------------------------------------------------------------------------

# Replacement, slew, capacitance and hold repair, placement and routing in
# one session, which holds the router's lock from start to end, then setup
# by Vt on the routed database's own extraction. A database written before
# a failed check of its session is kept aside, so that make never takes it
# for done.
ECO_ROUTED = $(ECO_OUT)/7_1_eco_route.odb
ECO_VT_DB  = $(ECO_OUT)/7_3_eco_vt.odb

$(ECO_VT_DB): $(FLOW_STAMPS)/eco | $(ECO_INPUT) $(KIT_UPDATE)/banned_cells.txt
	@mkdir -p $(ECO_OUT)/reports
	$(FLOW_ENV) STAGE_INPUT=$(ECO_INPUT) RCX_RULES=$(KIT_UPDATE)/rcx_patterns.rules SPEF=$(ECO_OUT)/7_eco_closed.spef \
	  $(OPENROAD) -log $(ECO_OUT)/7_0_extract.log flow/extract.tcl
	$(ECO_ENV) STAGE_INPUT=$(ECO_INPUT) ECO_STEP=repair ECO_DATABASE=$(ECO_ROUTED) SPEF=$(ECO_OUT)/7_eco_closed.spef \
	  flock $(ROUTER_LOCK) $(OPENROAD) -log $(ECO_OUT)/7_1_eco.log flow/eco.tcl \
	  || { mv -f $(ECO_ROUTED) $(ECO_OUT)/7_1_eco_route_failed.odb 2>/dev/null; exit 1; }
	$(FLOW_ENV) STAGE_INPUT=$(ECO_ROUTED) RCX_RULES=$(KIT_UPDATE)/rcx_patterns.rules SPEF=$(ECO_OUT)/7_1_eco_route.spef \
	  $(OPENROAD) -log $(ECO_OUT)/7_2_extract.log flow/extract.tcl
	$(ECO_ENV) STAGE_INPUT=$(ECO_ROUTED) ECO_STEP=vt ECO_DATABASE=$@ SPEF=$(ECO_OUT)/7_1_eco_route.spef \
	  $(OPENROAD) -log $(ECO_OUT)/7_3_eco_vt.log flow/eco.tcl \
	  || { mv -f $@ $(ECO_OUT)/7_3_eco_vt_failed.odb 2>/dev/null; exit 1; }

# Signal wires that the router's checker finds against power shapes are
# routed again, alone. The netlist and constraints are the Vt step's, since
# this stage changes wires only.
$(FLOW_STAMPS)/eco_fix: $(FLOW_STAMPS)/eco flow/route_fix.tcl flow/settings.tcl flow-force
	$(eco_stamp)

$(ECO_DB): $(FLOW_STAMPS)/eco_fix | $(ECO_VT_DB)
	$(FLOW_ENV) STAGE_INPUT=$(ECO_VT_DB) STAGE_OUTPUT=$@ FIX_REPORTS=$(ECO_OUT)/reports \
	  flock $(ROUTER_LOCK) $(OPENROAD) -log $(ECO_OUT)/7_4_route_fix.log flow/route_fix.tcl \
	  || { mv -f $@ $(ECO_OUT)/7_eco_failed.odb 2>/dev/null; exit 1; }
	cp $(ECO_OUT)/7_3_eco_vt.v $(ECO_OUT)/7_eco.v
	cp $(ECO_OUT)/7_3_eco_vt.sdc $(ECO_OUT)/7_eco.sdc

# Extraction with the updated rules, timing of both modes at both corners
# and the router's check of the wiring, which takes as much memory as the
# router and so holds its lock too
$(ECO_OUT)/reports/eco_timing.txt: $(FLOW_STAMPS)/eco_fix | $(ECO_DB)
	$(ECO_ENV) STAGE_INPUT=$(ECO_DB) ECO_STEP=report \
	  flock $(ROUTER_LOCK) $(OPENROAD) -log $(ECO_OUT)/7_5_eco_report.log flow/eco.tcl \
	  || { mv -f $@ $(ECO_OUT)/reports/eco_timing_failed.txt 2>/dev/null; exit 1; }

# The recipe of the final GDS, with the ECO's DEF and its own layer file
$(ECO_OUT)/7_eco.gds: $(FLOW_STAMPS)/eco_gds | $(ECO_DB)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  --output $(ECO_OUT)/qid.lyt --lef-files $(KLAYOUT_LEFS) --reference-dir $(ECO_OUT)
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=qid -rd in_def=$(ECO_OUT)/7_eco.def \
	  -rd in_files="$(KLAYOUT_GDS)" -rd seal_file="" -rd out_file=$(ECO_OUT)/7_eco_stream.gds \
	  -rd tech_file=$(ECO_OUT)/qid.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(ECO_OUT)/7_gds.log 2>&1
	mv $(ECO_OUT)/7_eco_stream.gds $@

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

# Extracted capacitance of one net in each layer group with the kit's and
# the updated rules, on the final database
KIT_CHECK_DB    ?= $(FLOW_OUT)/6_final.odb
KIT_CHECK_RULES ?= $(KIT_UPDATE)/rcx_patterns.rules
KIT_CHECK_OUT    = $(KIT_UPDATE)/check

kit-update-check: | $(KIT_UPDATE)/banned_cells.txt
	$(OPENROAD_PY) scripts/kit_update_check.py $(KIT_CHECK_DB) $(KIT_PLATFORM)/rcx_patterns.rules \
	  $(KIT_CHECK_RULES) $(KIT_CHECK_OUT) --threads $(FLOW_THREADS)

# The kit's own rules in place of the updated ones must fail on both nets
kit-update-check-selftest: | $(KIT_UPDATE)/banned_cells.txt
	@mkdir -p $(KIT_CHECK_OUT)
	! $(OPENROAD_PY) scripts/kit_update_check.py $(KIT_CHECK_DB) $(KIT_PLATFORM)/rcx_patterns.rules \
	  $(KIT_PLATFORM)/rcx_patterns.rules $(KIT_CHECK_OUT)/unscaled --threads $(FLOW_THREADS) \
	  > $(KIT_CHECK_OUT)/unscaled.txt 2>&1
	grep -E "^M(1-M3|4-M7) " $(KIT_CHECK_OUT)/unscaled.txt
	test $$(grep -cE "^M(1-M3|4-M7) .* 1\.0000 .* FAIL$$" $(KIT_CHECK_OUT)/unscaled.txt) -eq 2
	grep -q "kit_update_check: FAIL" $(KIT_CHECK_OUT)/unscaled.txt

# Macros, pins, outline, banned cells and the change budget against the
# closed database
ECO_CHECK_CLOSED ?= $(ECO_INPUT)
ECO_CHECK_DB     ?= $(ECO_DB)

eco-check: | $(KIT_UPDATE)/banned_cells.txt
	$(OPENROAD_PY) scripts/eco_check.py $(ECO_CHECK_CLOSED) $(ECO_CHECK_DB) $(KIT_UPDATE)/banned_cells.txt

# A copy of the ECO database with one macro moved, one pin shifted, one
# swapped cell put back to its banned master and 6% of the cells moved by a
# site must fail on each
ECO_SELFTEST_OUT = $(ECO_OUT)/selftest

define break_eco
import sys

import odb

source, target, banned_file = sys.argv[1:4]
banned = set(open(banned_file).read().split())
db = odb.read_db(odb.dbDatabase.create(), source)
block = db.getChip().getBlock()

macro = sorted((inst for inst in block.getInsts() if inst.getMaster().isBlock()), key=lambda inst: inst.getName())[0]
x, y = macro.getLocation()
macro.setPlacementStatus("PLACED")
macro.setLocation(x + 1080, y)
macro.setPlacementStatus("FIRM")
print(f"macro {macro.getName()} moved by 1.08 um")

bterm = sorted(block.getBTerms(), key=lambda bterm: bterm.getName())[0]
shape = bterm.getBPins()[0].getBoxes()[0]
layer = shape.getTechLayer()
bpin = bterm.getBPins()[0]
odb.dbBox_destroy(shape)
odb.dbBox_create(bpin, layer, shape.xMin() + 72, shape.yMin(), shape.xMax() + 72, shape.yMax())
print(f"pin {bterm.getName()} shifted by 0.072 um")

for inst in block.getInsts():
    name = inst.getMaster().getName()
    if name.startswith("XOR2x2_"):
        master = db.findMaster(name.replace("XOR2x2_", "XOR2xp5_"))
        if master is not None and master.getName() in banned and inst.swapMaster(master):
            print(f"cell {inst.getName()} put back to {master.getName()}")
            break

standard = sorted((inst for inst in block.getInsts() if not inst.getMaster().isBlock()
                   and inst.getMaster().getType() not in ("CORE_SPACER", "CORE_WELLTAP")),
                  key=lambda inst: inst.getName())
moved = standard[: int(0.06 * len(standard))]
for inst in moved:
    x, y = inst.getLocation()
    inst.setLocation(x + 54, y)
print(f"{len(moved)} of {len(standard)} cells moved by one site")

odb.write_db(db, target)
endef

$(ECO_SELFTEST_OUT)/break_eco.py: export BREAK_ECO = $(break_eco)
$(ECO_SELFTEST_OUT)/break_eco.py: flow/eco.mk
	mkdir -p $(@D)
	printf '%s\n' "$$BREAK_ECO" > $@

# The copy is made afresh on every run, from the ECO database as it stands
$(ECO_SELFTEST_OUT)/broken.odb: $(ECO_SELFTEST_OUT)/break_eco.py eco-force | $(KIT_UPDATE)/banned_cells.txt
	$(OPENROAD_PY) $< $(ECO_CHECK_DB) $@ $(KIT_UPDATE)/banned_cells.txt > $(ECO_SELFTEST_OUT)/broken.log 2>&1
	cat $(ECO_SELFTEST_OUT)/broken.log

eco-force:

eco-check-selftest: $(ECO_SELFTEST_OUT)/broken.odb
	! $(OPENROAD_PY) scripts/eco_check.py $(ECO_CHECK_CLOSED) $< $(KIT_UPDATE)/banned_cells.txt \
	  > $(ECO_SELFTEST_OUT)/broken.txt 2>&1
	cat $(ECO_SELFTEST_OUT)/broken.txt
	grep -q "eco_check: FAIL" $(ECO_SELFTEST_OUT)/broken.txt
	grep -Eq "^macros .* FAIL$$" $(ECO_SELFTEST_OUT)/broken.txt
	grep -Eq "^pins .* FAIL$$" $(ECO_SELFTEST_OUT)/broken.txt
	grep -Eq "^banned instances +[0-9]+ +1 .* FAIL$$" $(ECO_SELFTEST_OUT)/broken.txt
	grep -Eq "^changed beyond replacement .* FAIL$$" $(ECO_SELFTEST_OUT)/broken.txt

# The Vt step's database with its wires as routed must fail the wiring
# check of the fix stage, as R16's did on one M4 marker against VSS
ROUTE_FIX_SELFTEST_OUT = $(ECO_SELFTEST_OUT)/route_fix

eco-route-fix-selftest: | $(ECO_VT_DB)
	mkdir -p $(ROUTE_FIX_SELFTEST_OUT)
	! $(FLOW_ENV) STAGE_INPUT=$(ECO_VT_DB) STAGE_OUTPUT=$(ROUTE_FIX_SELFTEST_OUT)/unfixed.odb \
	  FIX_REPORTS=$(ROUTE_FIX_SELFTEST_OUT) FIX_REROUTE=no \
	  flock $(ROUTER_LOCK) $(OPENROAD) -log $(ROUTE_FIX_SELFTEST_OUT)/route_fix.log flow/route_fix.tcl
	cat $(ROUTE_FIX_SELFTEST_OUT)/route_fix.txt
	grep -Eq "^after +[1-9][0-9]* markers against power shapes" $(ROUTE_FIX_SELFTEST_OUT)/route_fix.txt
	test ! -e $(ROUTE_FIX_SELFTEST_OUT)/unfixed.odb
