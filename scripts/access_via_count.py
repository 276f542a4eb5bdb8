#!/usr/bin/env python3
"""Count how the A2O1A1Ixp33 instances of a routed DEF reach their pin C.

Usage: access_via_count.py DEF

Pin C of A2O1A1Ixp33 is the M1 bar x 0.234 to 0.252, y 0.081 to 0.190 um in
the cell. For each instance, unflipped (N) or flipped about x (FS), the VIA12
points of the DEF's signal wiring are looked up at the pin's lower end (cell
y 0.081 um) and in its middle (0.117 and 0.153 um). Prints the count of each
kind and every instance reached at the lower end, with the M1 patches there.
Used by R20 (flow/route_access.tcl blocks the lower end). Fails on a DEF
without such instances or without wiring, or on another orientation.
"""
import collections
import re
import sys

PIN_X = 243
END_Y = 81
MIDDLE_Y = (117, 153)
HEIGHT = 270


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    instances = {}
    vias = set()
    patches = collections.defaultdict(list)
    section = None
    component = re.compile(
        r'\s*- (\S+) (A2O1A1Ixp33_ASAP7_75t_\S+) \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)')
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
                if match:
                    instances[match.group(1)] = (int(match.group(3)), int(match.group(4)), match.group(5))
            elif section == 'nets':
                for match in re.finditer(r'M1 \( (-?\d+) (-?\d+) \) VIA12', line):
                    vias.add((int(match.group(1)), int(match.group(2))))
                match = re.search(r'M1 \( (-?\d+) (-?\d+) \) RECT (\( [-\d ]+ \))', line)
                if match:
                    patches[(int(match.group(1)), int(match.group(2)))].append(match.group(3))
    if not instances:
        sys.exit('access_via_count: no A2O1A1Ixp33 instance in the DEF')
    if not vias:
        sys.exit('access_via_count: no VIA12 in the DEF\'s wiring')
    counts = collections.Counter()
    ends = []
    for name, (x, y, orient) in sorted(instances.items()):
        if orient == 'N':
            place = lambda cell_y: (x + PIN_X, y + cell_y)
        elif orient == 'FS':
            place = lambda cell_y: (x + PIN_X, y + HEIGHT - cell_y)
        else:
            sys.exit(f'access_via_count: {name} has orientation {orient}')
        if place(END_Y) in vias:
            counts['lower end'] += 1
            ends.append((name, orient, place(END_Y), patches.get(place(END_Y), [])))
        elif any(place(cell_y) in vias for cell_y in MIDDLE_Y):
            counts['middle'] += 1
        else:
            counts['other'] += 1
    print(f'A2O1A1Ixp33 instances: {len(instances)}')
    for kind in ('middle', 'lower end', 'other'):
        print(f'pin C reached {kind}: {counts[kind]}')
    for name, orient, point, rects in ends:
        print(f'lower end: {name} {orient} at {point[0]} {point[1]}, M1 patches {" ".join(rects) or "none"}')


if __name__ == '__main__':
    main()
