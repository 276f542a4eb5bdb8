# =============================================================================
# place_pins.py : block pins by interface on the west, east and south
# =============================================================================

import os
import re

from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(os.environ["STAGE_INPUT"])
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def ports(*patterns):
    found = []
    for pattern in patterns:
        regex = re.compile(pattern.replace("[", r"\[").replace("]", r"\]").replace("*", ".*") + "$")
        found += sorted((b for b in block.getBTerms() if regex.match(b.getName())),
                        key=lambda b: natural(b.getName()))
    return found


def pin_shape(layer_name):
    layer = design.getDb().getTech().findLayer(layer_name)
    width = layer.getWidth()
    area = layer.getArea() * dbu * dbu if layer.getArea() else 0
    length = max(4 * width, int(area / width) if area else 0)
    return layer, width, length


def place(bterm, layer_name, x, y, vertical):
    layer, width, length = pin_shape(layer_name)
    size = (width, length) if vertical else (length, width)
    design.evalTclString(
        f"place_pin -pin_name {{{bterm.getName()}}} -layer {layer_name} "
        f"-location {{{x / dbu:.3f} {y / dbu:.3f}}} "
        f"-pin_size {{{size[0] / dbu:.3f} {size[1] / dbu:.3f}}} -force_to_die_boundary")


# Four tracks between neighbouring pins (M4 and M5 both 48 nm in this direction)
pitch = int(0.192 * dbu)
design.evalTclString("suppress_message PPL 70")

# -----------------------------------------------------------------------------
# Streams on M4, mid-height of the west and east edges
# -----------------------------------------------------------------------------

ingress = ports("s_axis_tvalid", "s_axis_tready", "s_axis_tlast", "s_axis_tkeep[*]",
                "s_axis_tuser[*]", "s_axis_tdata[*]")
egress = ports("m_axis_tvalid", "m_axis_tready", "m_axis_tlast", "m_axis_tkeep[*]",
               "m_axis_tuser[*]", "m_axis_tdata[*]")
middle = (core.yMin() + core.yMax()) // 2
for group, x in ((ingress, die.xMin()), (egress, die.xMax())):
    start = middle - (len(group) - 1) * pitch // 2
    for k, bterm in enumerate(group):
        place(bterm, "M4", x, start + k * pitch, vertical=False)

# -----------------------------------------------------------------------------
# Registers, clocks, resets and test on M5 along the south edge
# -----------------------------------------------------------------------------

# Slots on the south edge that no south macro covers, 4 um clear of each
clearance = int(4.0 * dbu)
covered = []
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        box = inst.getBBox()
        if box.yMin() <= core.yMin():
            covered.append((box.xMin() - clearance, box.xMax() + clearance))
slots = []
x = core.xMin() + clearance
while x < core.xMax() - clearance:
    if not any(a <= x <= b for a, b in covered):
        slots.append(x)
    x += pitch

width = core.xMax() - core.xMin()
centre = (core.xMin() + core.xMax()) // 2
south = [
    # clock root and the test pins at the centre of the edge
    (ports("clk", "rst_n", "scan_en", "test_mode", "scan_in[*]", "scan_out[*]"), centre),
    # APB west of the centre, beside the connection and key tables
    (ports("pclk", "presetn", "apb_*"), centre - width // 4),
]
for group, target in south:
    chosen = sorted(sorted(slots, key=lambda s: abs(s - target))[:len(group)])
    if len(chosen) < len(group):
        raise SystemExit("place_pins: south edge is full")
    for bterm, x in zip(group, chosen):
        place(bterm, "M5", x, die.yMin(), vertical=True)
        slots.remove(x)

placed = sum(1 for b in block.getBTerms() if b.getBPins())
if placed != len(block.getBTerms()):
    raise SystemExit(f"place_pins: {len(block.getBTerms()) - placed} pins left unplaced")
print(f"place_pins: {placed} pins placed")
design.writeDb(os.environ["STAGE_OUTPUT"])
