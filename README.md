# qid

`qid` is the QUIC Initial decryptor and ClientHello extractor of an
encrypted-traffic inspection processor. It takes QUIC version 1 client Initial
packets on a 128-bit AXI4-Stream, derives each new connection's Initial keys
with HKDF over SHA-256, removes header protection, decrypts and authenticates
the payload on two AES-128-GCM lanes, reassembles the CRYPTO stream by offset
and streams each connection's complete TLS ClientHello out on a second 128-bit
AXI4-Stream. Registers sit on APB. The block is built in ASAP7 for a core
clock of 1.0625 GHz, with 18 SRAM macros, as one flat level.

![Routed layout of qid (R13 final database): SRAM macros outlined, cells coloured by unit (ingress blue, key derivation green, lane 0 magenta, lane 1 red, reassembly purple), clock wiring drawn](runs/qid_routed.png)

The picture shows the final database of R13 (flow scripts of commit
`60a3c6d`), drawn by `flow/route_image.tcl` (`make flow-route-image`).

## Status

The design is **not signed off**. The last whole `signoff run
signoff/qid.toml --record` ran on the R13 final database (flow scripts of
commit `60a3c6d`, `runs/signoff.csv`) and gave `SIGNOFF FAIL`
([R13](runs/r13_routed_eco_and_grid_fill.rst)). R13 added two stages after
the repair on the routed database: a setup ECO by Vt on its extraction
(`flow/route_eco.tcl`) and M7 straps over the macros on the tracks that
routing left free (`flow/grid_fill.py`). Two fixes came out of that whole
run (commits `0405340`, `6af1eff`); a database built by those scripts, run
outside make, was judged with `--only`, and the make stages have not yet
rebuilt it.

| Class | R07 miss | R12 (checks run alone) | R13 whole run (scripts of `60a3c6d`) | Fixes of `0405340` (slack, electrical, clocks) and `6af1eff` (ir, drc, routing), `--only`, databases built outside make |
|---|---|---|---|---|
| rtl, equiv, gatesim | 18 RTL registers without a partner | not run | pass (gatesim 24 of 24, on the final netlist too) | not run |
| ir (2.5% per rail) | 11.9% VDD, 7.1% VSS | 2.557% VDD, 2.521% VSS at the 64x28 macro | pass: 1.780% VDD, 1.579% VSS, both at the 64x28 macro | pass: the same figures |
| slack | setup -22.0 ps, hold -17.1 ps | setup -15.0 ps on 9 endpoints at SS | setup -3.4 ps on 1 endpoint at SS; hold +5.5 ps at FF | pass: setup +34.2 ps at SS, hold +5.5 ps at FF, both modes |
| electrical | 53 slews over 320 ps at SS | 35 pins over at SS (worst 352.9 ps) | 35 pins over at SS and FF, 27 at TT, both modes (worst 352.9 ps); no capacitance miss | the same 35, 27 and 35 pins |
| drc | pass | not finished | fail: 28 markers of V7.M7.EN.1 (V7 end enclosure by M7) in the 166 of 828 windows the deck samples, 12 at the ends of the new M7 straps | fail: the 12 gone, the other 16 stay, at the ends of the core grid's M7 straps by the north and south core edges (cause not found) |
| clocks | skew 137 ps, port skew 49.7 ps | not finished | pass (every item); the flow's clock report on the same database reads register skew 64.3 ps at SS and 46.8 ps at FF, every SRAM pin leading by 21 to 75 ps at SS | pass |
| routing | 2 M1 spacing markers | not finished | open: 2 M1 spacing markers at (230.89, 10.31 um) between _042665_, _042667_ and cell _144971_; no open, no short | the same 2 markers |

Passed in the R13 whole run besides: lock, design, size, structure, bench
(16 of 16), coverage, crossings, mutants, placement, grid, lvs, power
(183.4 mW), parasitics and corners; antenna has nothing to judge (the kit
has no antenna rules). The verdict line was `SIGNOFF FAIL qid (not signed off): 22 passed; failed: ir, drc, clocks; open: routing, slack, electrical`; ir and clocks failed only on their pending rows, which nothing failed under any more (port-register skew 26.7 ps against 47.1 ps at SS, clock slew 33.0 ps at TT), and those rows are now removed. The run took 166 minutes at ten jobs.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Throughput with keys held | 12 cycles per 32 payload bytes at most | 11.49 | bench `workload` |
| Key latency of a new connection | 2,000 cycles at most | 1,915 (upper bound, over APB) | bench `key_latency` |
| Standard cells | about 52,000 | 111,805 synthesized (commit `f87aa4b`), 133,209 in the R13 final database | [R01](runs/r01_synthesis.rst), [R13](runs/r13_routed_eco_and_grid_fill.rst) |
| Setup at SS, 0.941 ns, 5% OCV, 28 ps uncertainty | WNS 0 | -3.4 ps on 1 endpoint (R13 whole run, `60a3c6d`); +34.2 ps with the scripts of `6af1eff` (`--only slack`, database built outside make) | [R13](runs/r13_routed_eco_and_grid_fill.rst) |
| Hold at FF, 8 ps uncertainty | WNS 0 | +5.5 ps (R13 whole run) | [R13](runs/r13_routed_eco_and_grid_fill.rst) |
| Utilization at the floorplan | 50% | 49.9% (cells and macros over the core) | `make check-targets` (R12) |
| Aspect ratio | 1.6 : 1 | 1.600 (core 347.4 x 217.1 um) | sign-off goal `core_aspect` |
| SLVT share | 28% of cells at most | 3.3% after the Vt ECO (R13, `60a3c6d`) | `flow/route_eco.tcl` log |
| Signals on M2 to M7, one M7 track in three free | reserved tracks free | 1,832 of 1,832 free (R12); not checked on R13 | `make check-targets` |
| Static IR drop | 2.5% per rail | 1.780% VDD, 1.579% VSS (R13 whole run) | sign-off `ir` |
| DRC, LVS | clean | LVS pass; DRC 28 markers of one rule (R13 whole run), 16 with the scripts of `6af1eff` (`--only drc`, database built outside make) | sign-off `drc`, `lvs` |
| Scan | 16 chains, shift at 100 MHz | 16 chains shift on the final netlist (R12); not run on R13 | `make check-scan` |
| Late kit update | no banned cell, at most 5% changed | on the R07 database: 8,065 banned cells replaced, 0 left, 396 further changes (0.30%), touched nets not routed in detail; not run on R13 | `make eco ECO_ROUTE=no`, `make eco-check`, [doc/eco.rst](doc/eco.rst) |

Closed: the RTL (frozen), the testbench with twelve runs, mutants and
coverage, the protocol and reference models, constraints for `func` and
`shift`, the flow to GDS as the project's own stages, scan, routing on M2 to
M7 with the M7 reservation kept, the synthesis that keeps every RTL
register, and, in the R13 whole run, the static drop and every function,
logic and layout check listed above as passed.

Open (`signoff/pending`): the 35 slews over the limit, which need buffers
and routing: a stage that routed only the touched nets and their
neighbours stopped four times on one pin without access (R13), so the Vt
ECO changes no wire and the slews stay; setup at SS and the DRC markers of
the fill, fixed in the scripts (`0405340`, `6af1eff`) but not yet in a
make-built database or a whole run; 16 DRC markers at the ends of the core grid's M7 straps by the north and south edges; 2 M1 spacing markers that the router did not report, as at R07. The flow's stage report
gives the first path group's slack, not the worst, when no path fails
(`flow/corner_reports.tcl`). The cell count is twice the planned figure
([R01](runs/r01_synthesis.rst)). The late kit update by ECO (`make eco`,
`signoff/qid_eco.toml`, `make eco-check`) ran on the R07 database without
detailed routing and has not run on a closure database; its routing now
reads an extraction made in a session of its own and routes the whole block
from the guides, untried in that form (`eco_route` in `signoff/pending`),
so `make signoff` runs it with `ECO_ROUTE=no` and its sign-off cannot pass.
The hand-off views, the update's headroom and the own checks were not run
on R13.

## RTL freeze

The RTL is frozen at commit `8cb83e0`, which the routed database was built
from. Later RTL changes need a reason from a report, a review or a failing
test. The outline is fixed with it:

| Outline | Width (um) | Height (um) | Area (um2) |
|---|---|---|---|
| Die | 351.702 | 221.400 | 77,867 |
| Core | 347.382 | 217.080 | 75,410 |

Cells (13,190 um2 synthesized, flops at their scan twins' area) and macros
(24,419 um2) fill 49.9% of the core at the floorplan, 52.8% in the final
database.

## Tools

The project needs these installed tools: the sign-off command `signoff`
(only `SIGNOFF PASS` from it counts as signed off), OpenROAD, Yosys with its
built-in `read_slang`, Verilator, Icarus Verilog, KLayout, Rumur (Debian
package `rumur`, for `make model` only), xvfb (for the layout pictures) and
Python 3 with the `cryptography` package (reference model). The ASAP7 platform
files are used in place from `$FLOW_HOME/platforms/asap7`.

## Use

The test command, which CI runs through `.ci/run`:

    make -j3 ci THREADS=8

It lints the RTL, runs the reference model's tests and the four-state check,
runs `signoff run signoff/qid.toml --only lock,design,bench,mutants,coverage`,
builds the design through global placement with the floorplan check, and
runs the early sign-off on the placed database. It took about 22 minutes at
commit `00c2017`, before coverage and the twelfth bench run joined it; the
mutant and coverage run alone took 29 minutes at three threads beside the
flow at commit `abb2c6f`.

`make signoff` builds every stage to GDS (with the repair on the routed
database, its Vt ECO and the M7 fill), the hand-off views (`make views`),
the update's headroom (`make eco-headroom`) and the routed picture, then
runs the whole `signoff run --record` and the own checks (`make checks
xcheck`). It has not yet run in one piece. The flow's stages run at 14
threads (`FLOW_THREADS`), the count at which R12 and R13 ran. At R12 they
took 66 minutes for detailed routing and 73 for the repair on the routed
database, which routes the block again; at R13 the Vt ECO took about 20
minutes with its extraction, the M7 fill 2 and the final database with its
GDS about 5. The whole sign-off run took 166 minutes at ten jobs (R13).
At R07 the rest took 13 minutes to detailed placement, 54 for the clock
trees and global routing and 146 for the sign-off run at eight cores
([R07](runs/r07_route_and_signoff.rst)). Memory: detailed routing peaked at
26.2 GB and the repair at 31.7 GB (R12), so neither runs beside a sign-off
run or another router; every other stage stays under 8 GB, and the whole
sign-off run's largest process held 16.0 GB (R13). The routing
stages and the ECO take a lock file (`build/router.lock`) so that two
routers never run at once.

Other targets: `make flow-ir` (the flow's static drop analysis on the placed
database), `make views` and `make eco-views` (hand-off views of the closed
and the ECO database), `make unit` (unit benches, about 30 minutes), `make model`
(Murphi models, outside CI), `make checks-selftest` (each own check run on a
broken copy of its input, passing only when the check fails), and the flow
stages `make flow-place-detail`, `flow-cts`, `flow-global-route`,
`flow-route`, `flow-route-repair`, `flow-final`, `flow-gds`. The build
folder is `build/`, and `FLOW_OUT` moves the flow's part of it.

## Documents

- `doc/spec.rst`: the specification and plan, with the implementation
- `doc/interface.rst`: ports, registers and reset behaviour
- `doc/design_review.rst`: review findings and their fixes
- `doc/models.rst`: protocol models and their findings
- `doc/verification.rst`: the testbench runs and mutants
- `doc/integration.rst`: pins, abstract, clocks, views, power and the late update for the chip
- `doc/eco.rst`: the late kit update, the replacement of each banned cell and the ECO's budget
- `runs/index.rst`: the implementation runs
