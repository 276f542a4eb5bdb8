# qid

`qid` is the QUIC Initial decryptor and ClientHello extractor of an
encrypted-traffic inspection processor. It takes QUIC version 1 client Initial
packets on a 128-bit AXI4-Stream, derives each new connection's Initial keys
with HKDF over SHA-256, removes header protection, decrypts and authenticates
the payload on two AES-128-GCM lanes, reassembles the CRYPTO stream by offset
and streams each connection's complete TLS ClientHello out on a second 128-bit
AXI4-Stream. Registers sit on APB. The block is built in ASAP7 for a core
clock of 1.0625 GHz, with 18 SRAM macros, as one flat level.

![Placed layout of qid: SRAM macros in dark red over the cell density](runs/qid_placed.png)

## Status

The design is **not signed off**. The RTL, the testbench, the models and the
flow through clock trees and global routing are in place. Global routing has
no overflow but misses setup by 350.7 ps before repair, so detailed routing,
GDS, the whole sign-off run, the hand-off views and the late kit update are
still open.
Bench and mutant figures come from commit `538b601`; synthesis and placement
figures from the RTL of commit `a18d23d`, before the last register changes,
in the runs named beside them.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Throughput with keys held | 12 cycles per 32 payload bytes at most | 11.49 | bench `workload`, [R04](runs/r04_bench_and_mutants.rst) |
| Key latency of a new connection | 2,000 cycles at most | 1,965 at the ports (derivation alone 1,835) | bench `key_latency`, [R04](runs/r04_bench_and_mutants.rst) |
| Standard cells | about 52,000 | 109,353 synthesized, 123,418 placed | [R01](runs/r01_synthesis.rst), [R03](runs/r03_detailed_placement.rst) |
| Setup at SS, 0.941 ns, 5% OCV, 28 ps uncertainty | WNS 0 | -31.0 ps after detailed placement, ideal clocks (estimate) | [R03](runs/r03_detailed_placement.rst) |
| Utilization at the floorplan | 50% | 49.3% (cells and macros over the core) | [R03](runs/r03_detailed_placement.rst) |
| Aspect ratio | 1.6 : 1 | 1.600 (core 347.4 x 217.1 um) | [R03](runs/r03_detailed_placement.rst) |
| SLVT share | 28% of cells at most | 0.5% after detailed placement | [R03](runs/r03_detailed_placement.rst) |
| Hold at FF, 8 ps uncertainty | WNS 0 | +2.4 ps after the clock tree, -46.1 ps at global route before repair (estimates) | [R05](runs/r05_clock_tree_global_route.rst) |
| Static IR drop | 2.5% per rail | not measured | |
| Scan | 16 chains, shift at 100 MHz | 16 chains stitched, all shift in simulation | [R04](runs/r04_bench_and_mutants.rst) |
| Late kit update by ECO | no banned cell, at most 5% changed | not started | |

Closed: every unit of the plan in RTL at full size with all 18 macros, the
self-checking testbench (11 runs, both locked figures met), the mutant check
(27 of 30 and 17 of 20 caught), RTL coverage (98.9% of lines, 97.7% of
branches, measured but not yet in CI), the protocol models, the reference
model, the four-state reset check, constraints for `func` and `shift`, and the
flow through legal detailed placement, clock trees and global routing without
overflow.

Open: setup at global route, detailed routing, fill and GDS; the whole `signoff run` in both
modes; hand-off views; the late kit update; the project's own checks that need
a routed database or a clean scan netlist (`signoff/pending`). The cell count
is twice the planned figure ([R01](runs/r01_synthesis.rst)). The key latency
leaves 35 cycles of margin at the ports.

## Tools

The project needs these installed tools: the sign-off command `signoff`
(only `SIGNOFF PASS` from it counts as signed off), OpenROAD, Yosys with its
built-in `read_slang`, Verilator, Icarus Verilog, KLayout, Rumur (Debian
package `rumur`, for `make model` only), xvfb (for the layout picture) and
Python 3 with the `cryptography` package (reference model). The ASAP7 platform
files are used in place from `$FLOW_HOME/platforms/asap7`.

## Use

The test command, which CI runs through `.ci/run`:

    make -j3 ci THREADS=8

It takes about 22 minutes on this machine's 15 cores (commit `00c2017`). It
lints the RTL, runs the reference model's tests and the four-state check,
runs `signoff run signoff/qid.toml --only lock,design,bench,mutants`, builds
the design through global placement with the floorplan check, and runs the
early sign-off on the placed database.

Other targets: `make unit` (unit benches, about 30 minutes), `make model`
(Murphi models, outside CI), `make flow-place-detail`, `make flow-image`,
`make check-targets` and `make check-scan` (own checks of the layout targets
and the scan chains).
The build folder is `build/`.

## Documents

- `doc/spec.rst`: the specification and plan
- `doc/interface.rst`: ports, registers and reset behaviour
- `doc/design_review.rst`: review findings and their fixes
- `doc/models.rst`: protocol models and their findings
- `doc/verification.rst`: the testbench runs
- `runs/index.rst`: the implementation runs
