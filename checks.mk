# =============================================================================
# checks.mk : own checks of targets that sign-off does not measure
# =============================================================================

CHECK_OUT      ?= $(BUILD)/checks
CHECK_DB       ?= $(FLOW_OUT)/6_final.odb
FLOORPLAN_DB   ?= $(FLOW_OUT)/2_floorplan.odb
PLACED_DB      ?= $(FLOW_OUT)/3_place_global.odb

# The latest stage database there is, the final one once it exists
SCAN_STAGES    := 3_place_global 3_place_detail 4_cts 5_route 6_final
SCAN_DB        ?= $(lastword $(foreach stage,$(SCAN_STAGES),$(wildcard $(FLOW_OUT)/$(stage).odb)))

.PHONY: checks check-targets check-scan
.PHONY: checks-selftest check-targets-selftest check-floorplan-selftest xcheck-selftest selftest-force

checks: check-targets check-scan

# Utilization at the floorplan, SLVT share, pin sides, reserved M7 tracks
check-targets:
	$(OPENROAD_PY) scripts/check_targets.py $(CHECK_DB) $(FLOORPLAN_DB)

# Scan shift through all 16 chains of the netlist written from SCAN_DB
check-scan:
	FLOW_OUT=$(FLOW_OUT) THREADS=$(THREADS) scripts/scan_shift.sh "$(SCAN_DB)" $(CHECK_OUT)/scan

# -----------------------------------------------------------------------------
# Checks shown to fail
# -----------------------------------------------------------------------------

# Each own check runs once on a copy of the design with a known fault and
# must fail on that fault. The M7 check also runs on a copy with wires on
# free tracks only, where it must pass.
SELFTEST_OUT   := $(CHECK_OUT)/selftest

define break_layout
import sys

import odb

mode, source, target = sys.argv[1:4]
db = odb.read_db(odb.dbDatabase.create(), source)
block = db.getChip().getBlock()
tech = db.getTech()
die = block.getDieArea()
core = block.getCoreArea()
m6 = tech.findLayer("M6")
m7 = tech.findLayer("M7")
tracks = list(block.findTrackGrid(m7).getGridX())
middle = len(tracks) // 2 // 3 * 3
nets = sorted((n for n in block.getNets() if n.getSigType() == "SIGNAL" and n.getITermCount() > 1),
              key=lambda n: n.getName())
standard = [i for i in block.getInsts() if not i.getMaster().isBlock()
            and not i.getMaster().getName().startswith(("TAPCELL", "FILLER", "DECAP"))]


def route(net, track, low, high):
    encoder = odb.dbWireEncoder()
    encoder.begin(net.getWire() or odb.dbWire_create(net))
    encoder.newPath(m7, "ROUTED")
    encoder.addPoint(tracks[track], low)
    encoder.addPoint(tracks[track], high)
    encoder.end()
    print(f"{mode}: {net.getName()} on M7 track {track}")


def via_up(net, track, y):
    via = next(v for v in tech.getVias() if v.getBottomLayer() == m6 and v.getTopLayer() == m7)
    encoder = odb.dbWireEncoder()
    encoder.begin(net.getWire() or odb.dbWire_create(net))
    encoder.newPath(m6, "ROUTED")
    encoder.addPoint(tracks[track] - 2000, y)
    encoder.addPoint(tracks[track], y)
    encoder.addTechVia(via)
    encoder.end()
    print(f"{mode}: {net.getName()} M6 wire and {via.getName()} on M7 track {track}")


# Wires next to the reserved tracks, a via on a free track and an M6 wire
# crossing under reserved ones
if mode == "clear":
    route(nets[0], middle + 1, core.yMin(), core.yMax())
    route(nets[1], middle + 2, core.yMin() + 10000, core.yMin() + 20000)
    via_up(nets[2], middle + 4, core.yMin() + 30024)

# A signal wire on a reserved track, a via landing on another, a power
# strap on a third, one reservation lost, a stream pin on the north edge
# and every cell in SLVT
if mode == "faults":
    route(nets[0], middle + 1, core.yMin(), core.yMax())
    route(nets[1], middle + 3, core.yMin() + 10000, core.yMin() + 20000)
    via_up(nets[2], middle + 6, core.yMin() + 30024)
    strap = odb.dbSWire_create(block.findNet("VDD"), "ROUTED")
    x = tracks[middle + 12]
    odb.dbSBox_create(strap, m7, x - m7.getWidth() // 2, core.yMin(), x + m7.getWidth() // 2, core.yMax(), "STRIPE")
    print(f"{mode}: VDD strap on M7 track {middle + 12}")
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        if box.getTechLayer() == m7 and box.xMin() < tracks[middle + 9] < box.xMax():
            odb.dbObstruction_destroy(obstruction)
            print(f"{mode}: blockage on M7 track {middle + 9} removed")
    bpin = block.findBTerm("s_axis_tvalid").getBPins()[0]
    layer = bpin.getBoxes()[0].getTechLayer()
    for box in list(bpin.getBoxes()):
        odb.dbBox_destroy(box)
    x = (die.xMin() + die.xMax()) // 2
    odb.dbBox_create(bpin, layer, x - 12, die.yMax() - 200, x + 12, die.yMax())
    print(f"{mode}: s_axis_tvalid moved to the north edge")
    swapped = 0
    for inst in standard:
        master = db.findMaster(inst.getMaster().getName().rsplit("_", 1)[0] + "_SL")
        if master is not None and master != inst.getMaster() and inst.swapMaster(master):
            swapped += 1
    print(f"{mode}: {swapped} of {len(standard)} cells swapped to SLVT")

# A second copy of every standard cell, twice the cell area
if mode == "crowd":
    for k, inst in enumerate(standard):
        odb.dbInst_create(block, inst.getMaster(), f"selftest_twin_{k}")
    print(f"{mode}: {len(standard)} cells added")

odb.write_db(db, target)
endef

checks-selftest: check-targets-selftest check-floorplan-selftest xcheck-selftest grid-fill-selftest

$(SELFTEST_OUT)/break_layout.py: export BREAK_LAYOUT = $(break_layout)
$(SELFTEST_OUT)/break_layout.py: checks.mk
	mkdir -p $(@D)
	printf '%s\n' "$$BREAK_LAYOUT" > $@

# The copies are made afresh on every run, from the databases as they stand
# and without building them
$(SELFTEST_OUT)/clear.odb $(SELFTEST_OUT)/faults.odb: $(SELFTEST_OUT)/%.odb: $(SELFTEST_OUT)/break_layout.py selftest-force
	$(OPENROAD_PY) $< $* $(PLACED_DB) $@ > $(SELFTEST_OUT)/$*.log 2>&1

$(SELFTEST_OUT)/crowd_floorplan.odb: $(SELFTEST_OUT)/break_layout.py selftest-force
	$(OPENROAD_PY) $< crowd $(FLOORPLAN_DB) $@ > $(SELFTEST_OUT)/crowd.log 2>&1

selftest-force:

# The clear copy must pass the M7 check, whatever the others give, and the
# fault copy must fail each of the four checks on its own fault
check-targets-selftest: $(SELFTEST_OUT)/clear.odb $(SELFTEST_OUT)/faults.odb $(SELFTEST_OUT)/crowd_floorplan.odb
	$(OPENROAD_PY) scripts/check_targets.py $(SELFTEST_OUT)/clear.odb $(FLOORPLAN_DB) > $(SELFTEST_OUT)/targets_clear.txt 2>&1 || true
	grep "m7_reserve" $(SELFTEST_OUT)/targets_clear.txt
	grep -q "PASS m7_reserve" $(SELFTEST_OUT)/targets_clear.txt
	! $(OPENROAD_PY) scripts/check_targets.py $(SELFTEST_OUT)/faults.odb $(SELFTEST_OUT)/crowd_floorplan.odb > $(SELFTEST_OUT)/targets_faults.txt 2>&1
	grep "check_targets: FAIL" $(SELFTEST_OUT)/targets_faults.txt
	grep -Eq "FAIL utilization +(5[2-9]|[6-9][0-9]|[1-9][0-9]{2})\." $(SELFTEST_OUT)/targets_faults.txt
	grep -Eq "FAIL slvt +(9[0-9]|100)\." $(SELFTEST_OUT)/targets_faults.txt
	grep -Eq "FAIL pins .*north 1; misplaced 1: s_axis_tvalid north" $(SELFTEST_OUT)/targets_faults.txt
	grep -Eq "FAIL m7_reserve .* 1 without a full-height blockage.*used by signal 2, supply 1" $(SELFTEST_OUT)/targets_faults.txt

check-floorplan-selftest: $(SELFTEST_OUT)/faults.odb
	! FLOW_OUT=$(FLOW_OUT) $(OPENROAD_PY) scripts/check_floorplan.py $< > $(SELFTEST_OUT)/floorplan_faults.txt 2>&1
	grep "check_floorplan: FAIL" $(SELFTEST_OUT)/floorplan_faults.txt
	grep -q "FAIL pin s_axis_tvalid: on the north edge" $(SELFTEST_OUT)/floorplan_faults.txt
	grep -q "FAIL reserved M7 tracks: 1 of .* without a blockage" $(SELFTEST_OUT)/floorplan_faults.txt
	grep -q "FAIL VDD: 1 M7 shapes on reserved tracks" $(SELFTEST_OUT)/floorplan_faults.txt

# The M7 fill over the macros, run on the database before it with one bad
# strap planted each time: the stage must fail on each
grid-fill-selftest: | $(FLOW_OUT)/5_4_route_eco.odb
	mkdir -p $(SELFTEST_OUT)/grid_fill
	for plant in reserved signal; do \
	  ! FLOW_OUT=$(SELFTEST_OUT)/grid_fill STAGE_INPUT=$(FLOW_OUT)/5_4_route_eco.odb \
	    STAGE_OUTPUT=$(SELFTEST_OUT)/grid_fill/$$plant.odb GRID_FILL_PLANT=$$plant \
	    $(OPENROAD_PY) flow/grid_fill.py > $(SELFTEST_OUT)/grid_fill/$$plant.log 2>&1; \
	  grep "grid_fill: VDD strap" $(SELFTEST_OUT)/grid_fill/$$plant.log; \
	  ! test -e $(SELFTEST_OUT)/grid_fill/$$plant.odb; \
	done
	grep -q "on a reserved track" $(SELFTEST_OUT)/grid_fill/reserved.log
	grep -q "over a signal shape" $(SELFTEST_OUT)/grid_fill/signal.log

# The response flop of the register file loses its reset and holds X
xcheck-selftest:
	scripts/xcheck.sh $(SELFTEST_OUT)/xcheck
	sed -E 's/^( +\\u_regs\.pslverr  <= ).*;$$/\1\\u_regs.pslverr ;/' \
	  $(SELFTEST_OUT)/xcheck/qid_elaborated.v > $(SELFTEST_OUT)/qid_pslverr_unknown.v
	! cmp -s $(SELFTEST_OUT)/xcheck/qid_elaborated.v $(SELFTEST_OUT)/qid_pslverr_unknown.v
	! scripts/xcheck.sh $(SELFTEST_OUT)/xcheck_fault $(SELFTEST_OUT)/qid_pslverr_unknown.v
	grep -q "XCHECK FAIL .*pslverr=x" $(SELFTEST_OUT)/xcheck_fault/xcheck.log
