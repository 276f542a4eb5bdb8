# =============================================================================
# grid_fill.py : M7 straps over the macros on the tracks that routing left free
# =============================================================================
#
# The core grid has one-track M7 straps every 84 tracks per rail, so over a
# macro the current of its M4 pins climbs from the macro grid's M6 straps
# to the M8 straps through two or three thin straps. The flow's drop
# analysis with M7 taken as ideal put 11 of the 17 mV at the 64x28 macro on
# that climb. After routing, the tracks that no signal used over each macro
# take further straps of one track width, one rail every sixth free track
# pair, from the lowest to the highest crossing with the macro grid's M6
# straps and the core's M8 straps of their rail, with the grid's own via
# arrays at every crossing. The reserved tracks and the existing straps are
# left alone, and no strap comes within one track of a signal shape on M7
# or of a signal via to it.

import os
import sys

import odb

from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(os.environ["STAGE_INPUT"])
block = design.getBlock()
flow_out = os.environ.get("FLOW_OUT", "build/flow")
db_tech = block.getTech()

m6 = db_tech.findLayer("M6")
m7 = db_tech.findLayer("M7")
m8 = db_tech.findLayer("M8")
half = m7.getWidth() // 2
grid = block.findTrackGrid(m7)
tracks = list(grid.getGridX())
pitch = tracks[1] - tracks[0]
# Line-end clearance along a track, and the clearance across tracks that
# keeps the wider via enclosures off a neighbour's wire
END_CLEAR = 300
SIDE_CLEAR = pitch + half
END_EXTENSION = 100
SHORT_EXTENSION = 16
spacing = m7.getSpacing()


def fail(message):
    print(f"grid_fill: {message}")
    sys.exit(1)


# -----------------------------------------------------------------------------
# The grid as it stands
# -----------------------------------------------------------------------------

straps = {}          # (net, layer) -> list of (x0, y0, x1, y1)
vias = {}            # (bottom, top) -> via, from the grid's own crossings
power_m7_x = set()
for name in ("VDD", "VSS"):
    net = block.findNet(name)
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                via = box.getTechVia() or box.getBlockVia()
                key = (via.getBottomLayer().getName(), via.getTopLayer().getName())
                if key in (("M6", "M7"), ("M7", "M8")) and box.xMax() - box.xMin() < 4 * pitch:
                    vias.setdefault(key, (via, box.getTechVia() is not None))
                continue
            layer = box.getTechLayer()
            straps.setdefault((name, layer.getName()), []).append(
                (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
            if layer == m7:
                power_m7_x.add((box.xMin() + box.xMax()) // 2)

for key in (("M6", "M7"), ("M7", "M8")):
    if key not in vias:
        fail(f"no {key[0]}-{key[1]} via of a one-track M7 strap found in the grid")

# Signal shapes on M7 and signal vias to it, as rectangles
signal = []
itr = odb.dbWirePathItr()
path = odb.dbWirePath()
shape = odb.dbWirePathShape()
for net in block.getNets():
    if net.isSpecial():
        continue
    wire = net.getWire()
    if wire is None:
        continue
    itr.begin(wire)
    while itr.getNextPath(path):
        while itr.getNextShape(shape):
            s = shape.shape
            if s.isVia():
                via = s.getTechVia() or s.getVia()
                if m7 not in (via.getBottomLayer(), via.getTopLayer()):
                    continue
            elif s.getTechLayer() != m7:
                continue
            signal.append((s.xMin(), s.yMin(), s.xMax(), s.yMax()))

# Blockages on M7: the reserved tracks
blocked_x = set()
for obstruction in block.getObstructions():
    box = obstruction.getBBox()
    if box.getTechLayer() == m7:
        blocked_x.add((box.xMin() + box.xMax()) // 2)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


swires = {name: odb.dbSWire_create(block.findNet(name), "ROUTED") for name in ("VDD", "VSS")}

# -----------------------------------------------------------------------------
# Ends of the core straps
# -----------------------------------------------------------------------------

# The grid generator ends each core M7 strap on the edge of its last via
# array, and a V7 array 1.6 um long leaves its end cut 4 nm inside the M7
# end, against the deck's 11 nm (V7.M7.EN.1, 16 markers by the north and
# south core edges at R13). Each end is run on past its outermost via where
# the track beyond is clear of signal shapes.
end_vias = {}
for name in ("VDD", "VSS"):
    for swire in block.findNet(name).getSWires():
        for box in swire.getWires():
            if not box.isVia():
                continue
            via = box.getTechVia() or box.getBlockVia()
            if m7 not in (via.getBottomLayer(), via.getTopLayer()):
                continue
            end_vias.setdefault((name, (box.xMin() + box.xMax()) // 2), []).append(
                (box.yMin(), box.yMax()))

extended = 0
end_blocked = []
for name in ("VDD", "VSS"):
    for x0, y0, x1, y1 in straps.get((name, "M7"), []):
        x = (x0 + x1) // 2
        spans = [v for v in end_vias.get((name, x), []) if v[0] < y1 and v[1] > y0]
        if not spans:
            continue
        low = min(v[0] for v in spans)
        high = max(v[1] for v in spans)
        for side in (-1, 1):
            # The full run first, then the shortest that meets the rule with
            # one spacing clear of any signal shape
            done = False
            for run, clear_end, clear_side in ((END_EXTENSION, END_CLEAR, SIDE_CLEAR + half),
                                               (SHORT_EXTENSION, spacing, half + spacing)):
                start, end = (low - run, y0) if side < 0 else (y1, high + run)
                if end <= start:
                    done = True
                    break
                keep = (x - clear_side, start - clear_end, x + clear_side, end + clear_end)
                if not any(overlaps(keep, s) for s in signal):
                    odb.dbSBox_create(swires[name], m7, x - half, start, x + half, end, "STRIPE")
                    extended += 1
                    done = True
                    break
            if not done:
                end_blocked.append((name, x, start, end))

# -----------------------------------------------------------------------------
# New straps
# -----------------------------------------------------------------------------

added = {}
cuts = {}
for inst in sorted(block.getInsts(), key=lambda i: i.getName()):
    if not inst.getMaster().isBlock():
        continue
    mbox = inst.getBBox()
    macro = (mbox.xMin(), mbox.yMin(), mbox.xMax(), mbox.yMax())
    for rail, name in enumerate(("VDD", "VSS")):
        # The macro grid's M6 straps of this rail over the macro
        m6_over = [b for b in straps.get((name, "M6"), [])
                   if overlaps(b, macro) and b[0] >= macro[0] - 2000 and b[2] <= macro[2] + 2000]
        if not m6_over:
            fail(f"{inst.getName()}: no {name} M6 strap of the macro grid")
        x_lo = max(b[0] for b in m6_over)
        x_hi = min(b[2] for b in m6_over)
        y_lo = min(b[1] for b in m6_over)
        y_hi = max(b[3] for b in m6_over)
        # The core's M8 straps of this rail across that span, or the nearest
        # one above and below when none crosses it
        m8_all = straps.get((name, "M8"), [])
        m8_over = [b for b in m8_all if b[0] <= x_lo and b[2] >= x_hi and b[1] < y_hi and b[3] > y_lo]
        if not m8_over:
            below = [b for b in m8_all if b[0] <= x_lo and b[2] >= x_hi and b[3] <= y_lo]
            above = [b for b in m8_all if b[0] <= x_lo and b[2] >= x_hi and b[1] >= y_hi]
            m8_over = sorted(below, key=lambda b: -b[3])[:1] + sorted(above, key=lambda b: b[1])[:1]
        if not m8_over:
            fail(f"{inst.getName()}: no {name} M8 strap within reach")
        # The strap runs past its outermost crossings, since a strap that
        # ended on an M8 edge left its last V7 cuts short of the deck's
        # 11 nm end enclosure by M7 (V7.M7.EN.1, 28 markers in a sample of
        # the die at R13)
        y0 = min([y_lo] + [b[1] for b in m8_over]) - END_EXTENSION
        y1 = max([y_hi] + [b[3] for b in m8_over]) + END_EXTENSION

        count = 0
        for k, x in enumerate(tracks):
            # Free tracks come in pairs between reserved ones; each rail
            # takes the first track of every fourth pair, the rails two
            # pairs apart
            if k % 3 != 1 or (k // 3) % 4 != 2 * rail:
                continue
            if x - half < x_lo + pitch or x + half > x_hi - pitch:
                continue
            if x in blocked_x or any(abs(x - p) <= 2 * pitch for p in power_m7_x):
                continue
            keep = (x - SIDE_CLEAR - half, y0 - END_CLEAR, x + SIDE_CLEAR + half, y1 + END_CLEAR)
            if any(overlaps(keep, s) for s in signal):
                continue
            odb.dbSBox_create(swires[name], m7, x - half, y0, x + half, y1, "STRIPE")
            for key, crossing in ((("M6", "M7"), m6_over), (("M7", "M8"), m8_over)):
                via, is_tech = vias[key]
                for b in crossing:
                    odb.dbSBox_create(swires[name], via, x, (b[1] + b[3]) // 2, "STRIPE")
                    cuts[key] = cuts.get(key, 0) + 1
            count += 1
        added[(inst.getName(), name)] = count

# A self-test plants one bad strap, which the checks below must catch:
# GRID_FILL_PLANT=reserved puts it on a reserved track, =signal over the
# first signal shape on M7
plant = os.environ.get("GRID_FILL_PLANT", "")
if plant == "reserved":
    x = tracks[3 * (len(tracks) // 6)]
    odb.dbSBox_create(swires["VDD"], m7, x - half, 100000, x + half, 101000, "STRIPE")
elif plant == "signal":
    s = next(s for s in signal if s[2] - s[0] <= 2 * half + 2)
    x = (s[0] + s[2]) // 2
    odb.dbSBox_create(swires["VDD"], m7, x - half, s[1], x + half, s[3], "STRIPE")
elif plant:
    fail(f"unknown GRID_FILL_PLANT {plant}")

# -----------------------------------------------------------------------------
# Report and checks
# -----------------------------------------------------------------------------

os.makedirs(f"{flow_out}/reports", exist_ok=True)
with open(f"{flow_out}/reports/grid_fill.txt", "w") as report:
    report.write("M7 straps added over each macro, by rail (flow/grid_fill.py)\n")
    for (inst_name, name), count in sorted(added.items()):
        report.write(f"{inst_name:45s} {name} {count:4d}\n")
    report.write(f"via arrays: M6-M7 {cuts.get(('M6', 'M7'), 0)}, M7-M8 {cuts.get(('M7', 'M8'), 0)}\n")
    report.write(f"core strap ends run past their last via: {extended}, left short for signal wiring: {len(end_blocked)}\n")
    for name, x, start, end in end_blocked:
        report.write(f"  {name} strap at x {x / 1000:.3f} um, {start / 1000:.3f} to {end / 1000:.3f} um\n")
print(open(f"{flow_out}/reports/grid_fill.txt").read())

# Every macro gets straps of both rails, or the stage fails
short = [key for key, count in added.items() if count < 2]
if short:
    fail(f"fewer than two straps added over {short}")

# No new strap on a reserved track or over a signal shape
for name, swire in swires.items():
    for box in swire.getWires():
        if box.isVia():
            continue
        x = (box.xMin() + box.xMax()) // 2
        if x in blocked_x or x not in tracks or tracks.index(x) % 3 == 0:
            fail(f"{name} strap at {x} on a reserved track")
        if any(overlaps((box.xMin(), box.yMin(), box.xMax(), box.yMax()), s) for s in signal):
            fail(f"{name} strap at {x} over a signal shape")

design.writeDb(os.environ["STAGE_OUTPUT"])
