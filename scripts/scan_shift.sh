#!/usr/bin/env bash
# =============================================================================
# scan_shift.sh : shift simulation through every scan chain
# =============================================================================

# Usage: scan_shift.sh DATABASE OUT [NETLIST]
# The netlist is written from the database unless one is given.
set -euo pipefail
database=${1:?database}
out=${2:?output folder}
netlist=${3:-}
flow_out=${FLOW_OUT:-build/flow}
threads=${THREADS:-4}
liberty=$FLOW_HOME/platforms/asap7/lib/NLDM
mkdir -p "$out"
trap 'echo "scan_shift: FAIL at line $LINENO, logs in $out"' ERR

# Netlist of the database
if [[ -z "$netlist" ]]; then
  netlist=$out/qid_scan.v
  rm -f "$netlist"
  echo "read_db $database" > "$out/write_netlist.tcl"
  echo "write_verilog $netlist" >> "$out/write_netlist.tcl"
  openroad -exit -no_init -threads 1 -log "$out/write_netlist.log" "$out/write_netlist.tcl" > /dev/null
fi
test -s "$netlist"

# Chain lengths as stitched, one hexadecimal line a chain
awk '$1 == "chain" && $3 == "length" { printf "%x\n", $4 }' \
  "$flow_out/reports/scan_chains.txt" > "$out/chain_lengths.hex"
test "$(wc -l < "$out/chain_lengths.hex")" -eq 16

# Cell models from the slow-corner Liberty. Yosys leaves out the clock gate,
# whose model is the project's own.
libs=()
for vt in RVT LVT SLVT; do
  for group in AO INVBUF OA SIMPLE; do
    file=$(ls "$liberty"/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz)
    zcat "$file" > "$out/${group}_${vt}.lib"
    libs+=("$out/${group}_${vt}.lib")
  done
  libs+=("$liberty/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
done
yosys -q -l "$out/cells.log" -p "read_liberty -ignore_miss_func ${libs[*]}; write_verilog -noattr $out/cells.v"

# Taps, fill and decap have no function and no pins: empty modules
grep -oE '^ (TAPCELL|FILLER|DECAP)[A-Za-z0-9_]* ' "$netlist" | sort -u \
  | awk '{ print "module " $1 "; endmodule" }' > "$out/physical_cells.v"

# Shift bench
verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style \
  --top-module qid_scan_tb -Mdir "$out/obj" \
  "$out/cells.v" "$out/physical_cells.v" tb/cells/ICGx1_ASAP7_75t_R.sv sram/*.sv \
  "$netlist" tb/scan/qid_scan_tb.sv > "$out/verilator.log" 2>&1
"$out/obj/Vqid_scan_tb" +verilator+rand+reset+2 +lengths="$out/chain_lengths.hex" | tee "$out/scan_shift.log"

# A net with two drivers makes the result depend on the simulator's choice
if grep "%Warning-MULTIDRIVEN: $netlist" "$out/verilator.log" | tee -a "$out/scan_shift.log"; then
  echo "scan_shift: FAIL netlist nets with more than one driver" | tee -a "$out/scan_shift.log"
  exit 1
fi
grep -q "SCAN PASS" "$out/scan_shift.log"
