#!/usr/bin/env python3
# =============================================================================
# access_risk.py : pin vias whose M1 enclosure crowds another net in the cell
# =============================================================================
"""Usage: access_risk.py DEF LEF [LEF ...]

For every VIA12 of a routed DEF's signal wiring that lands on an M1 pin of a
standard cell, the via's M1 enclosure (18 x 22 nm) is placed in the cell's
own coordinates. Where that enclosure leaves the pin's shapes and comes
within 18 nm of another M1 shape of the same cell (another pin or an
obstruction), side to side, or within 18 nm in both x and y at a corner, the
router must patch the enclosure after placing the via. Such a patch made the
M1 spacing markers of R19. The landings are grouped by cell drawing (the
threshold voltage suffix removed), pin and point, and printed with their
counts. The same test is then made on every vertical pin bar of the
drawings placed in the DEF, at each cell y where the DEF's vias land, to
list the points that the router could take. A crowded shape is "corner"
when it lies diagonally from the enclosure and "side" when their
projections overlap. Shapes of neighbouring cells are not looked at.

Components whose drawing is not in the LEFs (the SRAM macros) are counted
and left out. Exits with an error when the DEF has no VIA12 on a cell pin,
on an M1 polygon in a LEF, or on an orientation other than N, FS, FN and S.
"""
import bisect
import collections
import re
import sys

SPACING = 18
ENCLOSURE_X = 9
ENCLOSURE_Y = 11


def read_lef(paths):
    cells = {}
    for path in paths:
        name = None
        shapes = None
        section = None
        layer = None
        with open(path) as handle:
            for raw in handle:
                words = raw.split()
                if not words:
                    continue
                if words[0] == 'MACRO':
                    name = words[1]
                    cells[name] = {'size': None, 'pins': collections.defaultdict(list), 'obs': []}
                elif name is None:
                    continue
                elif words[0] == 'SIZE':
                    cells[name]['size'] = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))
                elif words[0] == 'PIN':
                    section = ('pin', words[1])
                elif words[0] == 'OBS':
                    section = ('obs', None)
                elif words[0] == 'LAYER':
                    layer = words[1]
                elif words[0] == 'END' and len(words) == 2 and words[1] == name:
                    name = None
                    section = None
                elif words[0] == 'RECT' and layer == 'M1' and section is not None:
                    box = tuple(round(float(value) * 1000) for value in words[1:5])
                    if section[0] == 'pin':
                        cells[name]['pins'][section[1]].append(box)
                    else:
                        cells[name]['obs'].append(box)
                elif words[0] == 'POLYGON' and layer == 'M1':
                    sys.exit('access_risk: polygon in %s, not handled' % name)
    return cells


def to_cell(point, place, size):
    x, y = point[0] - place[0], point[1] - place[1]
    width, height = size
    orient = place[2]
    if orient == 'N':
        return x, y
    if orient == 'FS':
        return x, height - y
    if orient == 'FN':
        return width - x, y
    if orient == 'S':
        return width - x, height - y
    sys.exit('access_risk: orientation %s not handled' % orient)


def inside(box, shapes):
    # True when box lies in the union of shapes, sampled on a 1 nm grid
    if any(s[0] <= box[0] and s[1] <= box[1] and box[2] <= s[2] and box[3] <= s[3] for s in shapes):
        return True
    for x in range(box[0], box[2]):
        for y in range(box[1], box[3]):
            if not any(s[0] <= x < s[2] and s[1] <= y < s[3] for s in shapes):
                return False
    return True


def crowding(box, shape):
    dx = max(shape[0] - box[2], box[0] - shape[2], 0)
    dy = max(shape[1] - box[3], box[1] - shape[3], 0)
    if dx == 0 and dy == 0:
        return 0
    if max(dx, dy) < SPACING:
        return max(dx, dy)
    return None


def crowded(cell, pin, point):
    # nearest crowded shape of another net: (gap, kind, name), or None
    box = (point[0] - ENCLOSURE_X, point[1] - ENCLOSURE_Y, point[0] + ENCLOSURE_X, point[1] + ENCLOSURE_Y)
    if inside(box, cell['pins'][pin]):
        return None
    others = [(other, s) for other, shapes in cell['pins'].items() if other != pin for s in shapes]
    others += [('OBS', s) for s in cell['obs']]
    found = []
    for other, shape in others:
        gap = crowding(box, shape)
        if gap is None:
            continue
        dx = max(shape[0] - box[2], box[0] - shape[2], 0)
        dy = max(shape[1] - box[3], box[1] - shape[3], 0)
        found.append((gap, 'corner' if dx and dy else 'side', other))
    return min(found) if found else None


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    cells = read_lef(sys.argv[2:])
    places = {}
    unknown = collections.Counter()
    vias = []
    section = None
    component = re.compile(r'\s*- (\S+) (\S+) \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)')
    with open(sys.argv[1]) as handle:
        for line in handle:
            if line.startswith('COMPONENTS'):
                section = 'components'
            elif line.startswith('NETS'):
                section = 'nets'
            elif line.startswith('END COMPONENTS') or line.startswith('END NETS'):
                section = None
            elif section == 'components':
                match = component.match(line)
                if match and match.group(2) not in cells:
                    unknown[match.group(2)] += 1
                elif match:
                    places[match.group(1)] = (int(match.group(3)), int(match.group(4)), match.group(5), match.group(2))
            elif section == 'nets':
                for match in re.finditer(r'M1 \( (-?\d+) (-?\d+) \) VIA12\b', line):
                    vias.append((int(match.group(1)), int(match.group(2))))

    # cells by row, sorted by x
    rows = collections.defaultdict(list)
    for name, (x, y, orient, master) in places.items():
        rows[y].append((x, name))
    for row in rows.values():
        row.sort()
    row_keys = sorted(rows)
    row_x = {y: [entry[0] for entry in rows[y]] for y in row_keys}

    groups = collections.Counter()
    examples = {}
    tracks = collections.Counter()
    placed = set()
    landed = 0
    for point in vias:
        index = bisect.bisect_right(row_keys, point[1]) - 1
        if index < 0:
            continue
        row_y = row_keys[index]
        position = bisect.bisect_right(row_x[row_y], point[0]) - 1
        if position < 0:
            continue
        name = rows[row_y][position][1]
        place = places[name]
        cell = cells[place[3]]
        local = to_cell(point, place, cell['size'])
        if not (0 <= local[0] <= cell['size'][0] and 0 <= local[1] <= cell['size'][1]):
            continue
        pin = None
        for pin_name, shapes in cell['pins'].items():
            if pin_name in ('VDD', 'VSS'):
                continue
            if any(s[0] <= local[0] <= s[2] and s[1] <= local[1] <= s[3] for s in shapes):
                pin = pin_name
                break
        if pin is None:
            continue
        landed += 1
        tracks[local[1]] += 1
        drawing = re.sub(r'_ASAP7_75t_(R|L|SL|SRAM)$', '', place[3])
        placed.add(drawing)
        result = crowded(cell, pin, local)
        if result is None:
            continue
        key = (drawing, pin, local[0], local[1]) + result
        groups[key] += 1
        examples.setdefault(key, (name, point))

    if landed == 0:
        sys.exit('access_risk: no VIA12 on a cell pin in the DEF')
    print('components of drawings not in the LEFs: %s' % (dict(unknown) or 'none'))
    print('VIA12 on cell pins: %d, at cell y %s nm' % (landed, ', '.join(str(y) for y in sorted(tracks))))
    print()
    print('Landings whose enclosure leaves the pin and crowds another shape: %d' % sum(groups.values()))
    for key, count in sorted(groups.items(), key=lambda item: -item[1]):
        drawing, pin, x, y, gap, kind, other = key
        name, point = examples[key]
        print('  %-20s %-6s (%3d, %3d) nm  %-6s %2d nm from %-6s %6d  e.g. %s at (%.3f, %.3f) um'
              % (drawing, pin, x, y, kind, gap, other, count, name, point[0] / 1000, point[1] / 1000))

    # the same test on every vertical pin bar of the placed drawings, at
    # every cell y where the DEF's vias land
    print()
    print('Points on vertical pin bars of placed drawings where a via would crowd another shape:')
    seen = set()
    for master in sorted(cells):
        drawing = re.sub(r'_ASAP7_75t_(R|L|SL|SRAM)$', '', master)
        if drawing not in placed or drawing in seen:
            continue
        seen.add(drawing)
        cell = cells[master]
        for pin, shapes in sorted(cell['pins'].items()):
            if pin in ('VDD', 'VSS'):
                continue
            for shape in shapes:
                if shape[2] - shape[0] != 2 * ENCLOSURE_X:
                    continue
                x = (shape[0] + shape[2]) // 2
                for y in sorted(tracks):
                    if not shape[1] <= y <= shape[3]:
                        continue
                    result = crowded(cell, pin, (x, y))
                    if result is not None:
                        print('  %-20s %-6s (%3d, %3d) nm  %-6s %2d nm from %s' % (drawing, pin, x, y, result[1], result[0], result[2]))

if __name__ == '__main__':
    main()
