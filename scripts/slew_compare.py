#!/usr/bin/env python3
"""Compare two slew probes (scripts/slew_probe.tcl) net by net.

Usage: slew_compare.py ESTIMATE EXTRACTED [RISK_PS]

For each net, the worst pin slew of each probe is taken. Prints how many nets
are over RISK_PS (240) and over 320 ps on the extraction, what their
estimated slews were, and, for estimate thresholds from 150 to 240 ps, how
many of those nets each threshold catches and how many nets it flags.
Used by R18. Fails on an empty or unreadable probe.
"""
import sys

LIMIT = 320.0


def load(path):
    nets = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 3:
                sys.exit(f"slew_compare: {path}:{number}: line not read: {line.rstrip()}")
            _, net, slew = fields
            nets[net] = max(nets.get(net, 0.0), float(slew))
    if not nets:
        sys.exit(f"slew_compare: {path}: no net")
    return nets


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__)
    estimate = load(sys.argv[1])
    extracted = load(sys.argv[2])
    risk_ps = float(sys.argv[3]) if len(sys.argv) == 4 else 240.0
    risk = [net for net, slew in extracted.items() if slew > risk_ps]
    over = [net for net, slew in extracted.items() if slew > LIMIT]
    print(f"extracted: {len(risk)} nets over {risk_ps:.0f} ps, {len(over)} over {LIMIT:.0f} ps")
    print(f"estimate: {sum(1 for slew in estimate.values() if slew > LIMIT)} nets over {LIMIT:.0f} ps")
    for threshold in (150, 180, 200, 210, 220, 240):
        caught = sum(1 for net in risk if estimate.get(net, 0.0) > threshold)
        flagged = sum(1 for slew in estimate.values() if slew > threshold)
        print(f"estimate over {threshold} ps: {caught} of {len(risk)} catches, {flagged} nets flagged")
    pairs = sorted((round(estimate.get(net, 0.0)), round(extracted[net])) for net in over)
    print("nets over the limit, (estimate, extracted) ps: " + ", ".join(f"({a}, {b})" for a, b in pairs))


if __name__ == "__main__":
    main()
