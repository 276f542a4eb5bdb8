# qid

`qid` is the QUIC Initial decryptor and ClientHello extractor of an
encrypted-traffic inspection processor. It takes QUIC version 1 client Initial
packets on a 128-bit AXI4-Stream, derives each new connection's Initial keys
with HKDF over SHA-256, removes header protection, decrypts and authenticates
the payload on two AES-128-GCM lanes, reassembles the CRYPTO stream by offset
and streams each connection's complete TLS ClientHello out on a second 128-bit
AXI4-Stream. Registers sit on APB. The block is built in ASAP7 for a core
clock of 1.0625 GHz, with 18 SRAM macros, as one flat level.

![Routed layout of qid (R21 final database): SRAM macros outlined, cells coloured by unit (ingress blue, key derivation green, lane 0 magenta, lane 1 red, reassembly purple), clock wiring drawn](runs/qid_routed.png)

The picture shows the final database of R21 (commit `a419c72`), drawn by
`flow/route_image.tcl` (`make flow-route-image`).

## Status

The closed database is **signed off**: `make signoff-closed THREADS=8` ran
in one piece from a clean checkout at commit `a419c72` (R21,
[R21](runs/r21_one_piece_closed.rst)). It built the block from synthesis
to GDS with the flow's defaults, and its whole `signoff run
signoff/qid.toml --record` gave `SIGNOFF PASS` (27 checks passed; lock,
frozen, antenna, rebuilt, levels, faults and record not applicable). The
lock check was not applicable in that checkout because the locked limits
lie beside the main checkout only; `signoff run --only lock` there, on the
same committed limits, passed. The own checks passed and the views were
built in the same invocation. `runs/signoff.csv` holds that run's figures
in its `qid` rows.

The late kit update has not yet run on this closed database: `make
signoff-eco` (about five hours, R18) is the next step. The ECO database
that is signed off is that of release 1.0 (below), made from release 1.0's
closed database, which the present flow no longer builds; the `qid_eco`
rows of `runs/signoff.csv` are its figures.

Release 1.0 (commit `9533049` and the ECO of `a0a2d23`) signed off both
databases: the closed database of the flow as it stood then (R15 and its
release run R16, [R15](runs/r15_signoff_pass_and_eco.rst)) and its ECO
database (release run R17, [R17](runs/r17_eco_route_fix_and_release.rst)),
and `make signoff-eco` rebuilt the ECO database in one piece at R18. The
release notes are in [doc/release.rst](doc/release.rst). Since then the
flow repairs slew and timing once more on the final global routes and
routes the block in detail once (R19), and keeps the router off one pin
access point that caused M1 spacing markers (R20,
[R20](runs/r20_m1_access_blockage.rst)).

The sign-off classes that R07 failed, and their state now:

| Class | R07 miss | Release 1.0 closed database (R15) | R21 whole run (`a419c72`) |
|---|---|---|---|
| rtl, equiv, gatesim | 18 RTL registers without a partner | pass (gatesim 24 of 24) | pass (gatesim 24 of 24) |
| ir (2.5% per rail) | 11.9% VDD, 7.1% VSS | pass: 1.779% VDD, 1.579% VSS | pass: 1.780% VDD, 1.579% VSS, both at the 64x28 macro |
| slack | setup -22.0 ps, hold -17.1 ps | pass: setup +32.1 ps at SS, hold +5.3 ps at FF | pass: setup +33.5 ps at SS, hold +4.0 ps at FF, both modes |
| electrical | 53 slews over 320 ps at SS | pass: 0 pins over (worst 301.6 ps) | pass: 0 pins over (worst 297.1 ps at SS), no capacitance miss |
| drc | pass | pass: no judged marker (166 of 828 windows) | pass: no judged marker (166 of 828 windows) |
| clocks | skew 137 ps, port skew 49.7 ps | pass: port-register skew 25.9 ps | pass: port-register skew 25.0 ps against 47.1 ps at SS, clock slew 33.1 ps at TT |
| routing | 2 M1 spacing markers | pass: 0 violations | pass: 0 violations, no open, no short |

Passed in the R21 whole run besides: size, structure, design, bench (16 of
16), coverage, crossings, mutants, placement, grid, macros, lvs, power
(183.4 mW), parasitics, corners, sdc, constrained, exceptions and goals.

The specification's targets, measured on the R21 closed database and, for
the late update, on the release 1.0 ECO database:

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Throughput with keys held | 12 cycles per 32 payload bytes at most | 11.49 | bench `workload` (R21 whole run, `a419c72`) |
| Key latency of a new connection | 2,000 cycles at most | 1,915 (upper bound, over APB) | bench `key_latency` (R21 whole run) |
| Standard cells | about 52,000 | 111,787 synthesized, 133,748 in the R21 final database | [R01](runs/r01_synthesis.rst), [R21](runs/r21_one_piece_closed.rst) |
| Setup at SS, 0.941 ns, 5% OCV, 28 ps uncertainty | WNS 0 | +33.5 ps (R21 whole run) | [R21](runs/r21_one_piece_closed.rst) |
| Setup at SS under the update's capacitance | WNS 0 (closure aim) | +5.7 ps (-27.8 ps from the kit's), `make eco-headroom` in the R21 invocation | [R21](runs/r21_one_piece_closed.rst) |
| Hold at FF, 8 ps uncertainty | WNS 0 | +4.0 ps (R21 whole run) | [R21](runs/r21_one_piece_closed.rst) |
| Slew, capacitance | 320 ps, Liberty limits | 0 pins over, every corner and mode (R21 whole run) | sign-off `electrical` |
| Utilization at the floorplan | 50% | 49.9% (cells and macros over the core), 53.0% final | `make check-targets` (R21) |
| Aspect ratio | 1.6 : 1 | 1.600 (core 347.4 x 217.1 um) | sign-off goal `core_aspect` (R21) |
| SLVT share | 28% of cells at most | 4.0% (5,332 of 133,748) | `make check-targets` (R21) |
| Signals on M2 to M7, one M7 track in three free | reserved tracks free | 1,832 of 1,832 free | `make check-targets` (R21) |
| Static IR drop | 2.5% per rail | 1.780% VDD, 1.579% VSS (R21 whole run) | sign-off `ir` |
| DRC, LVS | clean | LVS pass; DRC no judged marker (R21 whole run) | sign-off `drc`, `lvs` |
| Scan | 16 chains, shift at 100 MHz | 16 chains shift on the R21 final netlist | `make check-scan` (R21) |
| Late kit update | no banned cell, at most 5% changed, sign-off as the closed database | not yet run on the R21 closed database (8,512 banned instances to replace, by the headroom report). Release 1.0 ECO database (R17, scripts of `a0a2d23`): 0 of 8,513 banned instances left, 380 further changes (0.28%) by `make eco-check`; whole `--release` sign-off run: `SIGNOFF PASS`, setup at SS under the updated capacitance +2.8 ps, hold at FF +5.8 ps, IR 1.786% VDD and 1.586% VSS, power 185.2 mW; the same from `make signoff-eco` in one piece at `ae2866d` (R18) | [R17](runs/r17_eco_route_fix_and_release.rst), [R18](runs/r18_one_piece_eco_and_flow_time.rst), [doc/eco.rst](doc/eco.rst) |

Closed: the RTL (frozen), the testbench with twelve runs, mutants and
coverage, the protocol and reference models, constraints for `func` and
`shift`, the flow to GDS as the project's own stages, scan, routing on M2 to
M7 with the M7 reservation kept, and the closed database by `make
signoff-closed` in one piece (R21) with its own checks, views and
headroom. Release 1.0's two databases stay signed off as released.

Open:

- `make signoff-eco` on the R21 closed database, and with it `make
  signoff` as a whole in one piece: not run. Until it has run, the signed-off
  ECO database is release 1.0's.
- The register skew at SS, over the 50 ps aimed at: 62.8 ps on the R21
  database (the sign-off's `clock_skew_ns`); 66.5 ps and 67.8 ps on the
  release 1.0 closed and ECO databases. The sign-off's clock checks pass.
  Its cause (R21, `scripts/clock_depth.tcl`): two registers hang on a clock
  buffer one level above the leaves, 19 and 35 ps ahead of the rest of
  their branches;
  without them the skew is 44.7 ps. Giving them a leaf changes the clock
  trees and every stage after them, and has not been tried.
- The cell count, 133,748 against the planned 52,000 or so
  ([R01](runs/r01_synthesis.rst)); reported, not changed.
- Pin access: the blockage of R20 covers the one access point found to
  cause markers. `scripts/access_risk.py` finds two more points of the same
  kind (a via crowding a corner of the cell's obstruction, on the clock pin
  of ICGx1 and of SDFHx1) that no routing has used so far; they are not
  blocked, and the script looks neither at neighbouring cells nor at
  horizontal pin bars (R21).

## RTL freeze

The RTL is frozen at commit `8cb83e0`, which the routed database was built
from. Later RTL changes need a reason from a report, a review or a failing
test. The outline is fixed with it:

| Outline | Width (um) | Height (um) | Area (um2) |
|---|---|---|---|
| Die | 351.702 | 221.400 | 77,867 |
| Core | 347.382 | 217.080 | 75,410 |

Cells (13,190 um2 synthesized, flops at their scan twins' area) and macros
(24,419 um2) fill 49.9% of the core at the floorplan and 53.0% in the R21
final database (`make check-targets`).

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

`make signoff` runs its two halves, `make signoff-closed` and `make
signoff-eco`. `signoff-closed` builds every stage to GDS (with the repair
on the final global routes, the Vt ECO on the routed database and the M7
fill), then starts the whole
`signoff run signoff/qid.toml --record` and makes beside it the final stage
reports, the hand-off views (`make views`), the update's headroom (`make
eco-headroom`), the routed picture and the own checks (`make checks
xcheck`). `signoff-eco` makes the ECO (`make eco`), its views and checks,
and runs the whole `signoff run signoff/qid_eco.toml --record`; it takes the
closed database that `build/` holds and builds it first if that is missing
or out of date. `make signoff-eco` ran in one piece at R18 (commit
`ae2866d`, seven jobs, a clean checkout with the closed stages current in
`build/` and the ECO's outputs removed): 303 minutes, the ECO's steps 134
of them, its views and checks 16 and the sign-off run 154, largest process
32.5 GB, `SIGNOFF PASS`.
`make signoff-closed THREADS=8` ran in one piece at R21 (commit
`a419c72`, a clean checkout with an empty build folder, alone on the
machine): 5 hours 8 minutes, the final database and GDS after 2 hours 51
(synthesis to detailed placement 17 minutes, clock trees 20, global
routing with its repair 52, the repair on the final global routes 7,
detailed routing 66, extraction, Vt ECO, fill and GDS 9), the sign-off run
137 minutes beside the views, headroom and own checks; largest process
26.9 GB (the detailed router), `SIGNOFF PASS`
([R21](runs/r21_one_piece_closed.rst)). `make signoff` as a whole thus
takes about ten hours, more than one working session, so its halves run
in sessions of their own.
The flow's stages run at 14
threads (`FLOW_THREADS`), the count at which R12 to R21 ran. At R12 the
clock trees took about 20 minutes, global routing with its repair about
120 (67.5 alone at four threads, R18) and detailed routing 66 (64 at
R20, largest process 27.2 GB). At R14 the repair on the routed database,
which routes the block again, took 100 minutes (its detailed routing 77),
the Vt ECO with its extraction about 10, and the M7 fill, the final
database and its GDS about 5. The whole sign-off run took 146 minutes at
ten jobs (R14), 152 at eight (R15), 145 at seven (R16, release run, beside
the ECO database's run of 156 minutes) and 159 at seven (R17, the ECO
database's release run). `make eco` took 96 minutes at R15 and R16, 75 of
them in the session that repairs and routes the block again (its detailed
routing 61, peak 31.8 GB); the wiring step added at R17 takes 47 more (the
router 33, peak 24.1 GB), and the report step, which runs the router's
checker, about 13. At R07 the stages took 13 minutes to detailed placement
([R07](runs/r07_route_and_signoff.rst)). Memory: detailed routing peaked at
26.2 GB (R12), the repair on the routed database at 30.9 GB (R14) and the
ECO's routing at 31.8 GB (R15), so none of them runs beside a sign-off run
or another router; the checker over the
die in the ECO's wiring and report steps holds about 21 GB; every other
stage stays under 8 GB, and the whole sign-off run's largest process held
16.5 GB (R14) and 19.9 GB on the ECO database (R17). Two whole runs of the
ECO database side by side at seven jobs each ran out of the machine's 47 GB
(R17). The routing
stages and the ECO take a lock file (`build/router.lock`) so that two
routers never run at once.

Other targets: `make flow-ir` (the flow's static drop analysis on the placed
database), `make views` and `make eco-views` (hand-off views of the closed
and the ECO database), `make unit` (unit benches, about 30 minutes), `make model`
(Murphi models, outside CI), `make checks-selftest` (each own check run on a
broken copy of its input, passing only when the check fails), `make
eco-check`, `make eco-check-selftest` and `make eco-route-fix-selftest` (the
ECO's own checks, in [doc/eco.rst](doc/eco.rst)), and the flow
stages `make flow-place-detail`, `flow-cts`, `flow-global-route`,
`flow-route`, `flow-route-repair`, `flow-final`, `flow-gds`. The build
folder is `build/`, and `FLOW_OUT` moves the flow's part of it.
`GRT_SLEW=yes` (the default) adds a second repair on the final global
routes (`flow/global_route_slew.tcl`, `make flow-grt-slew`, about 8
minutes, under 4 GB) and `ROUTE_REPAIR=no` (the default) leaves out the
repair on the routed database and its second detailed route
([R18](runs/r18_one_piece_eco_and_flow_time.rst),
[R19](runs/r19_option_default_and_partial_signoff.rst)); `GRT_SLEW=no
ROUTE_REPAIR=yes` builds the release 1.0 flow, with the access point of
[R20](runs/r20_m1_access_blockage.rst) blocked.

## Documents

- `doc/spec.rst`: the specification and plan, with the implementation
- `doc/interface.rst`: ports, registers and reset behaviour
- `doc/design_review.rst`: review findings and their fixes
- `doc/models.rst`: protocol models and their findings
- `doc/verification.rst`: the testbench runs and mutants
- `doc/integration.rst`: pins, abstract, clocks, views, power and the late update for the chip
- `doc/eco.rst`: the late kit update, the replacement of each banned cell and the ECO's budget
- `doc/release.rst`: release notes
- `runs/index.rst`: the implementation runs
