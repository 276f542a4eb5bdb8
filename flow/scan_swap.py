# =============================================================================
# scan_swap.py : plain flops swapped for their scan twins
# =============================================================================

import os
import re

import odb

from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(os.environ["STAGE_INPUT"])
block = design.getBlock()
flow_out = os.environ.get("FLOW_OUT", "build/flow")

# SDFHx1 to x3 hold the same QN = !D function when SE is low, so the swap
# keeps the netlist's logic. DFFHQx4 was kept out in synthesis.
twin = {f"DFFHQNx{k}_ASAP7_75t_R": f"SDFHx{k}_ASAP7_75t_R" for k in (1, 2, 3)}
masters = {m.getName(): m for lib in design.getDb().getLibs() for m in lib.getMasters()}

with open(f"{flow_out}/1_synth_synchronizers.txt") as listing:
    synchronizers = [line.strip() + "." for line in listing if line.strip()]

scan_enable = block.findBTerm("scan_en").getNet()

swapped = 0
kept = []
for inst in list(block.getInsts()):
    name = inst.getName().replace("\\", "")
    old = inst.getMaster().getName()
    if old not in twin:
        continue
    if any(name.startswith(path) for path in synchronizers):
        kept.append(name)
        continue
    # swapMaster needs equal pin lists, so the instance is made again under
    # its own name with its nets
    raw = inst.getName()
    nets = {iterm.getMTerm().getName(): iterm.getNet() for iterm in inst.getITerms() if iterm.getNet()}
    odb.dbInst_destroy(inst)
    inst = odb.dbInst_create(block, masters[twin[old]], raw)
    for pin, net in nets.items():
        inst.findITerm(pin).connect(net)
    inst.findITerm("SE").connect(scan_enable)
    swapped += 1

print(f"scan_swap: {swapped} flops swapped, {len(kept)} synchronizer flops kept")
with open(f"{flow_out}/reports/scan_swap.txt", "w") as report:
    report.write(f"swapped {swapped}\n")
    for name in kept:
        report.write(f"kept {name}\n")
design.writeDb(os.environ["STAGE_OUTPUT"])
