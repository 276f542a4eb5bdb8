# qid

`qid` is the QUIC Initial decryptor and ClientHello extractor of an
encrypted-traffic inspection processor. It takes QUIC version 1 client Initial
packets on a 128-bit AXI4-Stream, derives each new connection's Initial keys
with HKDF over SHA-256, removes header protection, decrypts and authenticates
the payload on two AES-128-GCM lanes, reassembles the CRYPTO stream by offset
and streams each connection's complete TLS ClientHello out on a second 128-bit
AXI4-Stream. Registers sit on APB. The block is built in ASAP7 for a core
clock of 1.0625 GHz, with 18 SRAM macros, as one flat level.

![Routed layout of qid (R14 final database): SRAM macros outlined, cells coloured by unit (ingress blue, key derivation green, lane 0 magenta, lane 1 red, reassembly purple), clock wiring drawn](runs/qid_routed.png)

The picture shows the final database of R14 (flow scripts of commit
`7302fbb`), drawn by `flow/route_image.tcl` (`make flow-route-image`).

## Status

Release 1.0: both databases are **signed off**. The closed database had
`SIGNOFF PASS` from the whole `signoff run signoff/qid.toml --record` (28
checks passed, the rest not applicable) on the R14 final database, which make
built from the repair on the routed database onwards with the flow scripts
of commit `7302fbb` (run R15 at commit `68fc4f2`,
[R15](runs/r15_signoff_pass_and_eco.rst)), and from its `signoff run
--release` (29 checks passed, R16 at commit `9533049`). The late kit update
ran by ECO on that database (`make eco`, scripts of `fa6d876` and the wiring
step of `a0a2d23`): no banned cell is left and 0.28% of the cells changed
beyond the replacements. The ECO database had `SIGNOFF PASS` from the whole
`signoff run signoff/qid_eco.toml --release` (30 checks passed, run R17 at
commit `a0a2d23`, [R17](runs/r17_eco_route_fix_and_release.rst)), setup at
SS +2.8 ps and hold at FF +5.8 ps under the updated capacitance among them.
At R18 `make signoff-eco` ran in one piece from a clean checkout (commit
`ae2866d`), rebuilt the ECO database byte for byte as R17's, and its whole
`signoff run signoff/qid_eco.toml --record` gave `SIGNOFF PASS` (29 checks)
and recorded figures equal to those in `runs/signoff.csv`
([R18](runs/r18_one_piece_eco_and_flow_time.rst)). The release notes are in
[doc/release.rst](doc/release.rst).

| Class | R07 miss | R13 whole run (scripts of `60a3c6d`) | R14 and R15 whole runs (scripts of `7302fbb`) |
|---|---|---|---|
| rtl, equiv, gatesim | 18 RTL registers without a partner | pass (gatesim 24 of 24) | pass (gatesim 24 of 24, on the final netlist too) |
| ir (2.5% per rail) | 11.9% VDD, 7.1% VSS | pass: 1.780% VDD, 1.579% VSS | pass: 1.779% VDD, 1.579% VSS, both at the 64x28 macro |
| slack | setup -22.0 ps, hold -17.1 ps | setup -3.4 ps on 1 endpoint at SS; hold +5.5 ps at FF | pass: setup +32.1 ps at SS, hold +5.3 ps at FF, both modes (R14 failed only on the stale pending row) |
| electrical | 53 slews over 320 ps at SS | 35 pins over at SS and FF, 27 at TT | pass: 0 pins over (worst 301.6 ps at SS), no capacitance miss |
| drc | pass | 28 markers of V7.M7.EN.1 | pass: 0 judged markers in the 166 of 828 windows the deck samples |
| clocks | skew 137 ps, port skew 49.7 ps | pass | pass: port-register skew 25.9 ps against 47.1 ps at SS, clock slew 32.9 ps at TT |
| routing | 2 M1 spacing markers | 2 M1 spacing markers | pass: 0 violations, no open, no short |

Passed in the R15 whole run besides: lock, design, size, structure, bench
(16 of 16), coverage, crossings, mutants, placement, grid, macros, lvs,
power (183.4 mW), parasitics, corners, sdc, constrained, exceptions and
goals; antenna has nothing to judge (the kit has no antenna rules). The R15
run took 152 minutes at eight jobs (R14: 146 minutes at ten jobs, its
largest process 16.5 GB), and its figures equal R14's in `runs/signoff.csv`.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Throughput with keys held | 12 cycles per 32 payload bytes at most | 11.49 | bench `workload` (R15 whole run, `68fc4f2`) |
| Key latency of a new connection | 2,000 cycles at most | 1,915 (upper bound, over APB) | bench `key_latency` (R15 whole run) |
| Standard cells | about 52,000 | 111,805 synthesized (commit `f87aa4b`), 133,615 in the R14 final database | [R01](runs/r01_synthesis.rst), [R14](runs/r14_slew_risk_and_strap_ends.rst) |
| Setup at SS, 0.941 ns, 5% OCV, 28 ps uncertainty | WNS 0 | +32.1 ps (R15 whole run of the database of `7302fbb`) | [R15](runs/r15_signoff_pass_and_eco.rst) |
| Setup at SS under the update's capacitance | WNS 0 (closure aim) | +11.0 ps (-21.1 ps from the kit's), `make eco-headroom` at `6be4725` on the R14 database | [R14](runs/r14_slew_risk_and_strap_ends.rst) |
| Hold at FF, 8 ps uncertainty | WNS 0 | +5.3 ps (R15 whole run) | [R15](runs/r15_signoff_pass_and_eco.rst) |
| Slew, capacitance | 320 ps, Liberty limits | 0 pins over, every corner and mode (R15 whole run) | sign-off `electrical` |
| Utilization at the floorplan | 50% | 49.9% (cells and macros over the core), 53.0% final | `make check-targets` (R14) |
| Aspect ratio | 1.6 : 1 | 1.600 (core 347.4 x 217.1 um) | sign-off goal `core_aspect` |
| SLVT share | 28% of cells at most | 3.3% (4,371 of 133,615) | `make check-targets` (R14) |
| Signals on M2 to M7, one M7 track in three free | reserved tracks free | 1,832 of 1,832 free (R14) | `make check-targets` |
| Static IR drop | 2.5% per rail | 1.779% VDD, 1.579% VSS (R15 whole run) | sign-off `ir` |
| DRC, LVS | clean | LVS pass; DRC no judged marker (R15 whole run) | sign-off `drc`, `lvs` |
| Scan | 16 chains, shift at 100 MHz | 16 chains shift on the R14 final netlist | `make check-scan` |
| Late kit update | no banned cell, at most 5% changed, sign-off as the closed database | ECO database (R17, scripts of `a0a2d23`): 0 of 8,513 banned instances left, 380 further changes (0.28%) by `make eco-check`; whole `--release` sign-off run at `a0a2d23`: `SIGNOFF PASS`, setup at SS under the updated capacitance +2.8 ps, hold at FF +5.8 ps, IR 1.786% VDD and 1.586% VSS, 0 slew or capacitance misses, 0 routing violations, power 185.2 mW; the same figures from the whole `--record` run of `make signoff-eco` in one piece at `ae2866d` (R18) | [R16](runs/r16_eco_clock_leaf_and_signoff.rst), [R17](runs/r17_eco_route_fix_and_release.rst), [R18](runs/r18_one_piece_eco_and_flow_time.rst), [doc/eco.rst](doc/eco.rst) |

Closed: the RTL (frozen), the testbench with twelve runs, mutants and
coverage, the protocol and reference models, constraints for `func` and
`shift`, the flow to GDS as the project's own stages, scan, routing on M2 to
M7 with the M7 reservation kept, the sign-off of the closed database (R15
and its release run at R16) and of the ECO database (release run at R17).
The own checks (`make checks xcheck`, `make checks-selftest`) passed on the
closed database at R14, the hand-off views of the closed database were built
(`make views`), and the update's capacitance check passed on it (`make
kit-update-check`, R15). On the ECO database of R17 `make eco-check` and
`make eco-check-selftest` passed and the views were built again (`make
eco-views`); at R18 `make signoff-eco` rebuilt them in one piece, with
`make eco-check` passing again.

Since commit `31c728d` (R19) the flow's defaults are `GRT_SLEW=yes
ROUTE_REPAIR=no`: slews, setup and hold are repaired once more on the final
global routes, and the Vt ECO takes the first detailed route, so the
block is routed in detail once, not twice. The release 1.0 databases above
were built with `GRT_SLEW=no ROUTE_REPAIR=yes` at their own commits; since
`82aee5d` (R20) every detailed route, the ECO's and the release 1.0 flow's
second route included, keeps off one access point (below), so neither that
flow nor `make eco` rebuilds the release 1.0 databases byte for byte any
more. At R19 the defaults' final database (routed at R18 from release 1.0's
global routing database) passed the sign-off classes slack, electrical,
lvs, drc and clocks and failed routing on six M1 spacing markers that the
router had not reported
([R19](runs/r19_option_default_and_partial_signoff.rst)). Their cause (R20):
a via at the lower end of pin C of A2O1A1Ixp33 meets the corner of the
cell's own Y stub, and the router's patch of that corner, made after its
last check, runs into Y; three of the 2,498 such cells took that via. The
flow now blocks that access point with a V1 cut blockage during detailed
routing (`flow/route_access.tcl`). Routed again from the same global routing
database, the new final database passed `signoff run signoff/qid.toml
--only slack,electrical,clocks,drc,routing,lvs` (R20, at commit `82aee5d`):
routing with no marker, setup at SS +33.5 ps, hold at FF +4.0 ps, 0 slew
or capacitance misses, register skew 62.8 ps at SS, and setup at SS
under the update's capacitance +5.7 ps by the headroom script
([R20](runs/r20_m1_access_blockage.rst)). It is not signed off: the other
classes were not run on it.

Open: `make signoff-closed` (and so `make signoff`) in one piece from a
clean checkout, which has never run: with the present defaults it takes
about 5.8 hours by the stage times of R18 and R20, so it needs a working
session of its own (`make signoff-eco` ran in one piece at R18 in 303
minutes, on the release 1.0 closed database). Until it has run, and `make
signoff-eco` after it, the signed-off databases are release 1.0's, which
the defaults no longer build.
Also open: the register skew at SS, over the 50 ps aimed at
(the sign-off's `clock_skew_ns`: 66.5 ps on the closed database, 67.8 ps on
the ECO database, 62.8 ps on the defaults' database of R20); the access
blockage of R20 covers the one access point found to cause markers, and
the cell of R07's two markers was not recorded, so another cell with such
an access point would show as routing markers again; the cell count, twice the planned figure
([R01](runs/r01_synthesis.rst)). The flow's stage reports gave the first
path group's slack when no path failed; since `31c728d` they give the worst
over every group (R19).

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
`make signoff-closed` has not run in one piece: with the release 1.0 flow it
takes about 7.2 hours, with the present defaults about 5.8
([R18](runs/r18_one_piece_eco_and_flow_time.rst)), so it needs a session of
its own. The flow's stages run at 14
threads (`FLOW_THREADS`), the count at which R12 to R18 ran. At R12 the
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
