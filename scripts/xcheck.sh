#!/usr/bin/env bash
# =============================================================================
# xcheck.sh : four-state reset check of the elaborated RTL in Icarus
# =============================================================================

# Icarus can't read every construct of the RTL, so Yosys elaborates it first
# into plain Verilog with the macros and the clock-gate cell left as boxes.
set -euo pipefail
out=${1:-build/xcheck}
mkdir -p "$out"
files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

yosys -q -l "$out/elaborate.log" -p "
  read_slang $files sram/*.sv tb/cells/ICGx1_ASAP7_75t_R.sv --top qid \
    --blackboxed-module fakeram_256x128 --blackboxed-module fakeram7_64x256 \
    --blackboxed-module fakeram7_64x28 --blackboxed-module ICGx1_ASAP7_75t_R;
  hierarchy -top qid;
  proc;
  flatten;
  bwmuxmap;
  chformal -remove;
  opt_clean;
  write_verilog -noattr $out/qid_elaborated.v"

iverilog -g2012 -o "$out/xcheck.vvp" -s qid_xcheck_tb \
  "$out/qid_elaborated.v" sram/*.sv tb/cells/ICGx1_ASAP7_75t_R.sv tb/xcheck/qid_xcheck_tb.sv
vvp -n "$out/xcheck.vvp" | tee "$out/xcheck.log"
grep -q "XCHECK PASS" "$out/xcheck.log"
