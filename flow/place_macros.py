# =============================================================================
# place_macros.py : SRAM macros flush with the north and south core edges
# =============================================================================

import os
import re

import odb
from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(os.environ["STAGE_INPUT"])
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()


def um(value):
    return int(round(value * dbu))


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def unit_of(inst):
    parts = []
    for part in inst.getName().replace("\\", "").split("."):
        parts.append(part)
        if part.startswith("u_"):
            break
    return ".".join(parts)


# -----------------------------------------------------------------------------
# Plan of the macro rows
# -----------------------------------------------------------------------------

# Widths of the channels in front of the pin edges (um)
west_band = 24.0      # ingress logic and the stream input pins
table_channel = 22.0  # ingress buffer to the key and connection tables
staging_offset = 8.0  # staging macros just east of the core centre
ranges_gap = 8.0      # ranges macro beside the south staging macro
pair_channel = 18.0   # between the two reassembly pairs
east_band = 12.0      # ClientHello output and the stream output pins

core = block.getCoreArea()
x0, y0, x1, y1 = core.xMin(), core.yMin(), core.xMax(), core.yMax()
centre = (x0 + x1) // 2

masters = {m.getName(): m for lib in design.getDb().getLibs() for m in lib.getMasters()}
ram_wide = masters["fakeram_256x128"].getWidth()
table_wide = masters["fakeram7_64x256"].getWidth()
ranges_wide = masters["fakeram7_64x28"].getWidth()

site = block.getRows()[0].getSite().getWidth()


def on_site(x):
    return x0 + round((x - x0) / site) * site


ingress_x = on_site(x0 + um(west_band))
table_x = on_site(ingress_x + 2 * ram_wide + um(table_channel))
staging_x = on_site(centre + um(staging_offset))
ranges_x = on_site(staging_x + ram_wide + um(ranges_gap))
reasm_b_x = on_site(x1 - um(east_band) - 2 * ram_wide)
reasm_a_x = on_site(reasm_b_x - um(pair_channel) - 2 * ram_wide)

# (unit, macro): slots in name order, each (row, x, side the pins face).
# Two macros of one unit stand back to back with their pins outward.
plan = {
    ("u_ingress", "fakeram_256x128"): [
        ("north", ingress_x, "west"), ("north", ingress_x + ram_wide, "east"),
        ("south", ingress_x, "west"), ("south", ingress_x + ram_wide, "east")],
    ("u_conn", "fakeram7_64x256"): [
        ("north", table_x, "west")],
    ("u_dispatch", "fakeram7_64x256"): [
        ("south", table_x, "west"), ("south", table_x + table_wide, "east")],
    ("g_lane[0].u_lane", "fakeram_256x128"): [
        ("north", staging_x, "west")],
    ("g_lane[1].u_lane", "fakeram_256x128"): [
        ("south", staging_x, "west")],
    ("u_reasm", "fakeram7_64x28"): [
        ("south", ranges_x, "east")],
    ("u_reasm", "fakeram_256x128"): [
        ("north", reasm_a_x, "west"), ("north", reasm_a_x + ram_wide, "east"),
        ("north", reasm_b_x, "west"), ("north", reasm_b_x + ram_wide, "east"),
        ("south", reasm_a_x, "west"), ("south", reasm_a_x + ram_wide, "east"),
        ("south", reasm_b_x, "west"), ("south", reasm_b_x + ram_wide, "east")],
}

# The fakeram pins sit on the west edge in R0. North macros are flipped
# upside down so that their clock and address pins face the middle band.
orient = {
    ("south", "west"): "R0", ("south", "east"): "MY",
    ("north", "west"): "MX", ("north", "east"): "R180",
}

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

m4 = [g for g in block.getTrackGrids() if g.getTechLayer().getName() == "M4"][0]
grid_y = m4.getGridY()
m4_first, m4_step = grid_y[0], grid_y[1] - grid_y[0]

macros = {}
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        macros.setdefault((unit_of(inst), inst.getMaster().getName()), []).append(inst)

placed = 0
for key, insts in sorted(macros.items()):
    slots = plan.get(key)
    if slots is None or len(slots) != len(insts):
        raise SystemExit(f"place_macros: no plan for {len(insts)} x {key[1]} in {key[0]}")
    for inst, (row, x, side) in zip(sorted(insts, key=lambda i: natural(i.getName())), slots):
        master = inst.getMaster()
        height = master.getHeight()
        y = y0 if row == "south" else y1 - height
        # Move the macro inward by less than one M4 pitch so that its pins
        # land on M4 tracks.
        pin_offset = um(0.060) if row == "south" else height - um(0.060)
        miss = (y + pin_offset - m4_first) % m4_step
        if miss:
            y = y + (m4_step - miss) if row == "south" else y - miss
        inst.setOrient(orient[(row, side)])
        inst.setLocation(x, y)
        inst.setPlacementStatus("FIRM")
        placed += 1
        print(f"place_macros: {inst.getName():45s} {row:5s} pins {side:4s} "
              f"{x / dbu:8.3f} {y / dbu:8.3f} {orient[(row, side)]}")

# -----------------------------------------------------------------------------
# Keep-outs
# -----------------------------------------------------------------------------

# A 2 um halo round every macro. In front of every pin edge, a soft blockage
# keeps global placement out and leaves the band to the hold and repair
# buffers of the macro pins, which legalization may put there. A partial
# blockage would not do: the legalizer treats it as full, so the cells that
# global placement spreads into it have nowhere to go.
halo = um(2.0)
band = um(5.0)

# A channel that leaves less than this between its bands holds no logic of
# its own: it is soft-blocked from side to side, so that global placement
# puts the logic that serves its pins at the channel's mouth.
least_free = um(10.0)

boxes = []
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        inst.setHalo(halo, halo, halo, halo, False)
        boxes.append((inst, inst.getBBox()))


def pins_east(inst):
    return inst.getOrient() in ("MY", "R180")


def facing(inst, box):
    """What lies across the channel in front of the pins: the next macro of
    the same row, or else the core edge."""
    east = pins_east(inst)
    across, limit = None, x1 if east else x0
    for other, obox in boxes:
        if other == inst or obox.yMin() >= box.yMax() or obox.yMax() <= box.yMin():
            continue
        if east and box.xMax() <= obox.xMin() < limit:
            across, limit = other, obox.xMin()
        if not east and limit < obox.xMax() <= box.xMin():
            across, limit = other, obox.xMax()
    return across, limit


soft = 0
for inst, box in boxes:
    across, limit = facing(inst, box)
    east = pins_east(inst)
    near = box.xMax() + halo if east else box.xMin() - halo
    far = limit if across is None else limit - halo if east else limit + halo
    pins_both_sides = across is not None and pins_east(across) != east
    free = abs(far - near) - band - (band if pins_both_sides else 0)
    if free < least_free:
        # A channel with pins on both sides is blocked once, from its west macro
        if pins_both_sides and not east:
            continue
        xa, xb = sorted((near, far))
        label = "channel"
    else:
        xa, xb = sorted((near, near + band if east else near - band))
        label = "band"
    blockage = odb.dbBlockage_create(block, max(xa, x0), box.yMin(), min(xb, x1), box.yMax())
    blockage.setSoft()
    soft += 1
    print(f"place_macros: soft {label:7s} {inst.getName():45s} "
          f"{max(xa, x0) / dbu:8.3f} to {min(xb, x1) / dbu:8.3f}")

print(f"place_macros: {soft} soft blockages")
print(f"place_macros: {placed} macros placed")
design.writeDb(os.environ["STAGE_OUTPUT"])
