# qid

`qid` is the QUIC Initial decryptor and ClientHello extractor of an
encrypted-traffic inspection processor. It takes QUIC version 1 client Initial
packets on a 128-bit AXI4-Stream, derives each new connection's Initial keys
with HKDF over SHA-256, removes header protection, decrypts and authenticates
the payload on two AES-128-GCM lanes, reassembles the CRYPTO stream by offset
and streams each connection's complete TLS ClientHello out on a second 128-bit
AXI4-Stream. Registers sit on APB. The block is built in ASAP7 for a core
clock of 1.0625 GHz, with 18 SRAM macros, as one flat level.

![Routed layout of qid (R12 database): SRAM macros outlined, cells coloured by unit (ingress blue, key derivation green, lane 0 magenta, lane 1 red, reassembly purple), clock wiring drawn](runs/qid_routed.png)

The picture shows the final database of R12, drawn by
`flow/route_image.tcl` (`make flow-route-image`).

## Status

The design is **not signed off**. The last whole `signoff run
signoff/qid.toml` (R07, RTL of commit `8cb83e0`, flow scripts of `abb2c6f`)
gave `SIGNOFF FAIL` with rtl, routing, ir, slack, clocks and electrical
failed ([R07](runs/r07_route_and_signoff.rst), `runs/signoff.csv`). Each class
was then fixed at its cause in the scripts, and the rebuild from synthesis
with every fix has been routed, repaired on its extracted wiring and written
to GDS ([R12](runs/r12_detailed_route_and_repair.rst), flow scripts of commit
`f140eed`). That database has not had a whole sign-off run. Its layout and
timing classes were run with `--only`, and the results are in the table
below and in R12.

| Class | R07 miss | Fix in the scripts | On the R12 database |
|---|---|---|---|
| rtl | 18 RTL registers without a partner | array mapping per element, registers kept ([R09](runs/r09_register_names.rst)) | `rtl` and `equiv` passed on the placed database of the same netlist (R09); not run on R12 |
| ir | 11.9% VDD, 7.1% VSS | M8 and M9 on a 5.4 um pitch over the M6 straps, M7 doubled, macro grids ([R08](runs/r08_power_grid.rst)) | VDD 2.557%, VSS 2.521%, both at the 64x28 macro on the south edge, sign-off ir run alone |
| clocks | skew 137 ps, port skew 49.7 ps | gates beside their registers, gated branches matched, SRAM taps on the lead at both corners ([R10](runs/r10_clock_trees.rst)) | register skew 64.3 ps at SS, 46.8 ps at FF, every SRAM pin leading (flow's clock report); the sign-off clocks check was stopped unfinished |
| electrical | 53 slews over 320 ps at SS | slew and capacitance margins at placement, global route and on the routed database | pins over 320 ps: 35 at SS (worst 352.9 ps), 27 at TT, 35 at FF, no capacitance miss, sign-off timing run alone |
| slack | setup -22.0 ps, hold -17.1 ps | repair on the routed database, SLVT to a 35 ps margin, whole block routed again | setup -15.0 ps on 9 endpoints at SS, hold +5.5 ps at FF, shift met, sign-off timing run alone |
| routing | 2 M1 spacing markers | none yet at the cause; fillers are placed before every detailed route | the router reports no violation; the sign-off routing and drc checks were stopped unfinished, with the same kinds of marker in their first tiles as the router's own checker finds on the R07 database |

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Throughput with keys held | 12 cycles per 32 payload bytes at most | 11.49 | bench `workload` |
| Key latency of a new connection | 2,000 cycles at most | 1,915 (upper bound, over APB) | bench `key_latency` |
| Standard cells | about 52,000 | 111,805 synthesized (commit `f87aa4b`), 133,209 in the R12 final database | [R01](runs/r01_synthesis.rst), [R12](runs/r12_detailed_route_and_repair.rst) |
| Setup at SS, 0.941 ns, 5% OCV, 28 ps uncertainty | WNS 0 | -15.0 ps, 9 endpoints (sign-off timing run alone, R12) | [R12](runs/r12_detailed_route_and_repair.rst) |
| Hold at FF, 8 ps uncertainty | WNS 0 | +5.5 ps (sign-off timing run alone, R12) | [R12](runs/r12_detailed_route_and_repair.rst) |
| Utilization at the floorplan | 50% | 49.9% (cells and macros over the core) | `make check-targets` |
| Aspect ratio | 1.6 : 1 | 1.600 (core 347.4 x 217.1 um) | sign-off goal `core_aspect` |
| SLVT share | 28% of cells at most | 2.9% (R12) | `make check-targets` |
| Signals on M2 to M7, one M7 track in three free | reserved tracks free | 1,832 of 1,832 free (R12) | `make check-targets` |
| Static IR drop | 2.5% per rail | 11.9% VDD, 7.1% VSS (sign-off, R07); 1.18% per rail on the new grid by the flow's own analysis (placed database, commit `e0b7b01`) | sign-off `ir`, `make flow-ir`, [R08](runs/r08_power_grid.rst) |
| DRC, LVS | clean | DRC and LVS pass (R07) | sign-off `drc`, `lvs` |
| Scan | 16 chains, shift at 100 MHz | 16 chains shift on the final netlist (R12) | `make check-scan` |
| Late kit update | no banned cell, at most 5% changed | on the R07 database: 8,065 banned cells replaced, 0 left, 396 further changes (0.30%), setup -56.8 to -25.4 ps and hold -18.6 to +5.1 ps under the updated capacitance, touched nets not routed in detail | `make eco ECO_ROUTE=no`, `make eco-check`, [doc/eco.rst](doc/eco.rst) |

Closed: the RTL (frozen), the testbench with twelve runs, mutants (27 of 30
and 19 of 20 caught) and coverage (98.9% of lines, 97.9% of branches) in CI,
the protocol and reference models, constraints for `func` and `shift`, the
flow to GDS as the project's own stages, scan (16 chains, shift simulated on
the final netlist of R12), routing on M2 to M7 with the M7 reservation kept,
and the synthesis that keeps every RTL register. On the R12 database the
sign-off's placement, macros, grid, lvs and power checks passed when run
with `--only`, and antenna had nothing to judge.

Open (`signoff/pending`): setup at SS (-15.0 ps) and 35 slews over the limit
on the R12 database, both from routing the block again after the repair had
met them on estimates; the static drop at the 64x28 macro (2.557% VDD, 2.521%
VSS); the port-register skew and the routing and DRC checks, whose runs were
stopped unfinished. No whole sign-off run has been made on the
R12 database, so every class above stays listed until one passes it. The
register skew misses the 50 ps aim at 64.3 ps on the final database. The
flow's stage report gives the first path group's slack, not the worst, when
no path fails (`flow/corner_reports.tcl`). The cell count is twice the
planned figure ([R01](runs/r01_synthesis.rst)). The late kit update by ECO
(`make eco`, `signoff/qid_eco.toml`, `make eco-check`) ran on the R07
database without detailed routing; the causes of its routing failures were
found and the stage now routes as the routed repair does, but it has not run
in that form (`eco_route` in `signoff/pending`), so `make signoff` still runs
it with `ECO_ROUTE=no` and its sign-off cannot pass.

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
database), the hand-off views (`make views`), the update's headroom
(`make eco-headroom`) and the routed picture, then runs the whole
`signoff run --record` and the own checks (`make checks xcheck`). It has not
yet run in one piece. At R12 its stages ran one by one at 14 threads: 66
minutes for detailed routing and 73 for the repair on the routed database,
which routes the block again, and about 5 for the final database and GDS.
At R07 the rest took 13 minutes to detailed placement, 54 for the clock
trees and global routing and 146 for the sign-off run at eight cores
([R07](runs/r07_route_and_signoff.rst)). Memory: detailed routing peaked at
26.2 GB and the repair at 31.7 GB (R12), so neither runs beside a sign-off
run or another router; every other stage stays under 8 GB. The routing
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
