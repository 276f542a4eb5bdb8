# =============================================================================
# check_targets.py : layout targets that sign-off does not measure
# =============================================================================

import bisect
import os
import re
import sys

import odb

results = []


def report(check, passed, figure):
    results.append(passed)
    print(f"check_targets: {'PASS' if passed else 'FAIL'} {check:<12} {figure}")


def load(path):
    """A database of its own, so that two can be open at once."""
    if not os.path.isfile(path):
        raise FileNotFoundError(f"no database {path}")
    db = odb.read_db(odb.dbDatabase.create(), path)
    if db is None or db.getChip() is None or db.getChip().getBlock() is None:
        raise ValueError(f"no block in {path}")
    return db


def name(obj):
    return obj.getName().replace("\\", "")


def area(inst):
    master = inst.getMaster()
    return master.getWidth() * master.getHeight()


# Taps, fill and decap are physical only and count neither as logic nor as
# Vt choices. Endcaps and antenna diodes likewise.
physical_types = {"CORE_WELLTAP", "CORE_SPACER", "CORE_ANTENNACELL", "ENDCAP", "ENDCAP_PRE",
                  "ENDCAP_POST", "ENDCAP_TOPLEFT", "ENDCAP_TOPRIGHT", "ENDCAP_BOTTOMLEFT",
                  "ENDCAP_BOTTOMRIGHT"}
physical_names = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def is_standard_cell(inst):
    master = inst.getMaster()
    return not master.isBlock() and not master.isFiller() and not master.isEndCap() \
        and master.getType() not in physical_types and not physical_names.match(master.getName())


def utilization(block):
    """Cells over the core outside the macros, and cells with macros over the core."""
    core = block.getCoreArea()
    core_area = core.dx() * core.dy()
    insts = list(block.getInsts())
    macro_area = sum(area(i) for i in insts if i.getMaster().isBlock())
    cell_area = sum(area(i) for i in insts if is_standard_cell(i))
    free = 100.0 * cell_area / (core_area - macro_area)
    overall = 100.0 * (cell_area + macro_area) / core_area
    return free, overall


if len(sys.argv) < 2:
    print("check_targets: FAIL usage: check_targets.py DATABASE [FLOORPLAN_DATABASE]")
    sys.exit(1)
database = sys.argv[1]
floorplan_database = sys.argv[2] if len(sys.argv) > 2 else database
try:
    db = load(database)
except Exception as error:
    print(f"check_targets: FAIL cannot read {database}: {error}")
    sys.exit(1)
block = db.getChip().getBlock()
tech = db.getTech()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
print(f"check_targets: {database}")

# -----------------------------------------------------------------------------
# Utilization at the floorplan
# -----------------------------------------------------------------------------

# The specification's 50% is the starting figure of cells and macros over the
# core. The core is rounded up to whole row quadruples and sites, which can
# take up to a point off it.
utilization_target = 50.0
utilization_tolerance = 1.5
try:
    start_block = block if floorplan_database == database else load(floorplan_database).getChip().getBlock()
    start_free, start_overall = utilization(start_block)
    final_free, final_overall = utilization(block)
    figure = (f"{start_overall:.1f}% cells and macros over the core, {start_free:.1f}% cells "
              f"over the core outside the macros, in {os.path.basename(floorplan_database)}")
    if floorplan_database != database:
        figure += f"; {final_overall:.1f}% and {final_free:.1f}% in {os.path.basename(database)}"
    report("utilization", abs(start_overall - utilization_target) <= utilization_tolerance,
           f"{figure}; target {utilization_target:.0f}% cells and macros at the floorplan")
except Exception as error:
    report("utilization", False, f"cannot measure {floorplan_database}: {error}")

# -----------------------------------------------------------------------------
# SLVT share
# -----------------------------------------------------------------------------

slvt_limit = 28.0
cells = [i for i in block.getInsts() if is_standard_cell(i)]
slvt = [i for i in cells if i.getMaster().getName().endswith("_SL")]
if cells:
    share = 100.0 * len(slvt) / len(cells)
    report("slvt", share <= slvt_limit,
           f"{share:.1f}% ({len(slvt)} of {len(cells)} standard cells; taps, fill and decap "
           f"left out), limit {slvt_limit:.0f}%")
else:
    report("slvt", False, "no standard cells")

# -----------------------------------------------------------------------------
# Pin sides
# -----------------------------------------------------------------------------

sides = {
    "west": re.compile(r"^s_axis_"),
    "east": re.compile(r"^m_axis_"),
    "south": re.compile(r"^(apb_|scan_|test_mode$|clk$|pclk$|rst_n$|presetn$)"),
}


def edge_of(box):
    if box.yMax() >= die.yMax():
        return "north"
    if box.yMin() <= die.yMin():
        return "south"
    if box.xMin() <= die.xMin():
        return "west"
    if box.xMax() >= die.xMax():
        return "east"
    return "inside"


misplaced = []
count = {}
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    label = name(bterm)
    wanted = [side for side, pattern in sides.items() if pattern.match(label)]
    found = {edge_of(shape) for bpin in bterm.getBPins() for shape in bpin.getBoxes()}
    if not found:
        misplaced.append(f"{label} unplaced")
        continue
    for side in found:
        count[side] = count.get(side, 0) + 1
    if len(wanted) != 1 or found != {wanted[0]}:
        misplaced.append(f"{label} {'/'.join(sorted(found))}")
figure = ", ".join(f"{side} {count.get(side, 0)}" for side in ("west", "east", "south", "north"))
if count.get("inside"):
    figure += f", inside {count['inside']}"
if not count:
    report("pins", False, "no signal pins")
else:
    report("pins", not misplaced,
           f"{figure}" + (f"; misplaced {len(misplaced)}: {', '.join(misplaced[:8])}" if misplaced else ""))

# -----------------------------------------------------------------------------
# Reserved M7 tracks
# -----------------------------------------------------------------------------

# Every third M7 track belongs to the chip's result buses. A track is in use
# where any wire or via metal of the block's own nets crosses its wire-width
# corridor. Routing blockages are the reservation itself and count as free.


def via_metal(via, origin, layer):
    """Boxes of a via's metal on one layer, placed at its origin."""
    x, y = origin
    return [(b.xMin() + x, b.yMin() + y, b.xMax() + x, b.yMax() + y)
            for b in via.getBoxes() if b.getTechLayer() == layer]


def m7_shapes(net, m7):
    """Boxes on M7 of a net's routed and special wiring, vias included."""
    boxes = []
    wire = net.getWire()
    if wire is not None:
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        while paths.getNextPath(path):
            item = odb.dbWirePathShape()
            while paths.getNextShape(item):
                shape = item.shape
                if shape.isVia():
                    via = shape.getTechVia() or shape.getVia()
                    boxes += via_metal(via, shape.getViaXY(), m7)
                elif shape.getTechLayer() == m7:
                    boxes.append((shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                via = box.getTechVia() or box.getBlockVia()
                boxes += via_metal(via, box.getViaXY(), m7)
            elif box.getTechLayer() == m7:
                boxes.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return boxes


def check_m7():
    m7 = tech.findLayer("M7")
    if m7 is None:
        return False, "no layer M7 in the technology"
    grid = block.findTrackGrid(m7)
    if grid is None:
        return False, "no M7 track grid"
    vertical = m7.getDirection() == "VERTICAL"
    tracks = list(grid.getGridX() if vertical else grid.getGridY())
    if len(tracks) < 3:
        return False, f"{len(tracks)} M7 tracks found"
    half = m7.getWidth() // 2

    def crossed(low, high):
        """Indices of the tracks whose corridor the span low..high overlaps."""
        return range(bisect.bisect_right(tracks, low - half), bisect.bisect_left(tracks, high + half))

    def span(box):
        return (box[0], box[2]) if vertical else (box[1], box[3])

    blocked = set()
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        if box.getTechLayer() == m7:
            blocked.update(crossed(*span((box.xMin(), box.yMin(), box.xMax(), box.yMax()))))

    used = {}
    routed = 0
    for net in block.getNets():
        kind = "supply" if net.getSigType() in ("POWER", "GROUND") else \
            "clock" if net.getSigType() == "CLOCK" else "signal"
        if kind != "supply" and net.getWire() is not None:
            routed += 1
        for box in m7_shapes(net, m7):
            for k in crossed(*span(box)):
                used.setdefault(k, set()).add((kind, name(net)))
    if routed == 0:
        return False, "no routed signal nets: the database is not routed"

    # The reserved third is the one the blockages mark, else the freest
    phases = range(3)
    marked = [p for p in phases if any(k % 3 == p for k in blocked)]
    if len(marked) == 1:
        phase = marked[0]
    else:
        phase = min(phases, key=lambda p: sum(1 for k in used if k % 3 == p))
    reserved = [k for k in range(phase, len(tracks), 3)]
    taken = [k for k in reserved if k in used]
    kinds = {}
    for k in taken:
        for kind, _ in used[k]:
            kinds[kind] = kinds.get(kind, 0) + 1
    figure = (f"{len(reserved) - len(taken)} of {len(reserved)} reserved tracks free "
              f"(every third from track {phase} of {len(tracks)}, {len(blocked & set(reserved))} blocked)")
    if taken:
        figure += "; used by " + ", ".join(f"{kind} {n}" for kind, n in sorted(kinds.items()))
        examples = []
        for k in taken[:6]:
            nets = sorted(net for _, net in used[k])
            examples.append(f"{'x' if vertical else 'y'}={tracks[k] / dbu:.3f} um {nets[0]}" + (f" +{len(nets) - 1}" if len(nets) > 1 else ""))
        figure += ": " + ", ".join(examples)
    return not taken, figure


try:
    passed, figure = check_m7()
except Exception as error:
    passed, figure = False, f"cannot measure: {error}"
report("m7_reserve", passed, figure)

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------

if all(results):
    print(f"check_targets: PASS {len(results)} checks")
    sys.exit(0)
print(f"check_targets: FAIL {results.count(False)} of {len(results)} checks")
sys.exit(1)
