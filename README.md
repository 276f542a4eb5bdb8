# qid

`qid` is the QUIC Initial decryptor and ClientHello extractor of an
encrypted-traffic inspection processor. It takes QUIC version 1 client Initial
packets on a 128-bit AXI4-Stream, derives each new connection's Initial keys
with HKDF over SHA-256, removes header protection, decrypts and authenticates
the payload on two AES-128-GCM lanes, reassembles the CRYPTO stream by offset
and streams each connection's complete TLS ClientHello out on a second 128-bit
AXI4-Stream. Registers sit on APB. The block is built in ASAP7 for a core
clock of 1.0625 GHz, with 18 SRAM macros, as one flat level.

![Routed layout of qid (R23 final database): SRAM macros outlined, cells coloured by unit (ingress blue, key derivation green, lane 0 magenta, lane 1 red, reassembly purple), clock wiring drawn](runs/qid_routed.png)

The picture shows the final database of R23 (commit `6a23c14`), drawn by
`flow/route_image.tcl` (`make flow-route-image`).

## Status

The closed database of commit `6a23c14` is **signed off**: `make
signoff-closed THREADS=8` ran in one piece from a clean checkout at that
commit (R23, [R23](runs/r23_reset_crossings_closed.rst)), built the block
from synthesis to GDS with the flow's defaults in 1 hour 39 minutes (3 hours 10 minutes with the sign-off run), and its whole
`signoff run signoff/qid.toml --record` gave `SIGNOFF PASS` (28 checks
passed; frozen, antenna, rebuilt, levels, faults and record not applicable). The own checks passed in the same invocation.
`runs/signoff.csv` holds that run's figures in its `qid` rows. The views
were written again after the run at commit `f6240d3`, whose only change to
them is the reader of the `shift` constraints.

The late kit update by ECO on the R23 closed database is **signed off**:
`make signoff-eco THREADS=8` at commit `f6240d3` (R24,
[R24](runs/r24_eco_on_r23.rst)) replaced all 8,515 banned instances and
changed 330 more cells (0.25% against 5%), and its whole `signoff run
signoff/qid_eco.toml --record` gave `SIGNOFF PASS` (29 checks
passed). The `qid_eco` rows of `runs/signoff.csv` hold its figures. The
two halves ran as separate invocations, with the closed database's views
written again between them.

The release runs of both databases (`make release-closed` at `d567e3b`,
`make release-eco` at `1c52e18`, [R26](runs/r26_release_runs.rst))
gave `SIGNOFF PASS` (29 and 30 checks passed) with figures equal to the
record. These two databases make release 1.1, described with its open
items in [doc/release.rst](doc/release.rst), which also covers release 1.0
(commit `9533049` and the ECO of `a0a2d23`).

The sign-off classes of the R23 whole run:

| Class | R23 whole run (`6a23c14`) |
|---|---|
| rtl, equiv, gatesim | pass (gatesim 24 of 24) |
| ir (2.5% per rail) | pass: 1.780% VDD, 1.600% VSS |
| slack | pass: setup +25.2 ps at SS, hold +4.0 ps at FF, both modes, the gated registers timed in `shift` |
| electrical | pass: 13 of 13 items |
| drc | pass: no judged marker (166 of 828 windows) |
| clocks | pass: port-register skew 28.0 ps against 47.1 ps at SS, register skew 63.4 ps, clock slew 28.2 ps at TT |
| routing | pass: 0 violations, no open, no short |
| crossings | pass: 11 of 11, with the two plain reset synchronizers |

Passed in the R23 whole run besides: lock, size, structure, design, bench (16
of 16), coverage, mutants, placement, grid, macros, lvs, power (183.0 mW),
parasitics, corners, sdc, constrained, exceptions and goals.

The specification's targets, measured on the R23 closed database and, for
the late update, on the R24 ECO database:

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Throughput with keys held | 12 cycles per 32 payload bytes at most | 11.49 | bench `workload` (R23 whole run, `6a23c14`) |
| Key latency of a new connection | 2,000 cycles at most | 1,915 (upper bound, over APB) | bench `key_latency` (R23 whole run) |
| Standard cells | about 52,000 | 111,802 synthesized, 132,957 in the R23 final database | [R01](runs/r01_synthesis.rst), [R23](runs/r23_reset_crossings_closed.rst) |
| Setup at SS, 0.941 ns, 5% OCV, 28 ps uncertainty | WNS 0 | +25.2 ps (R23 whole run) | [R23](runs/r23_reset_crossings_closed.rst) |
| Setup at SS under the update's capacitance | WNS 0 (closure aim) | +5.4 ps (-29.7 ps from the kit's), `make eco-headroom` in the R23 invocation | [R23](runs/r23_reset_crossings_closed.rst) |
| Hold at FF, 8 ps uncertainty | WNS 0 | +4.0 ps (R23 whole run, `func` and `shift`) | [R23](runs/r23_reset_crossings_closed.rst) |
| Slew, capacitance | 320 ps, Liberty limits | 0 pins over, every corner and mode (R23 whole run) | sign-off `electrical` |
| Utilization at the floorplan | 50% | 49.9% (cells and macros over the core), 52.9% final | `make check-targets` (R23) |
| Aspect ratio | 1.6 : 1 | 1.600 (core 347.4 x 217.1 um) | sign-off goal `core_aspect` (R23) |
| SLVT share | 28% of cells at most | 4.0% (5,281 of 132,957) | `make check-targets` (R23) |
| Signals on M2 to M7, one M7 track in three free | reserved tracks free | 1,832 of 1,832 free | `make check-targets` (R23) |
| Static IR drop | 2.5% per rail | 1.780% VDD, 1.600% VSS (R23 whole run) | sign-off `ir` |
| DRC, LVS | clean | LVS pass; DRC no judged marker (R23 whole run) | sign-off `drc`, `lvs` |
| Scan | 16 chains, shift at 100 MHz | 16 chains shift on the R23 final netlist | `make check-scan` (R23) |
| Late kit update | no banned cell, at most 5% changed, sign-off as the closed database | R24 ECO database (`f6240d3`): 0 of 8,515 banned instances left, 330 further changes (0.25%) by `make eco-check`; whole sign-off run `SIGNOFF PASS`, setup at SS under the updated capacitance +11.8 ps, hold at FF +6.4 ps, IR 1.787% VDD and 1.607% VSS, power 184.8 mW | [R24](runs/r24_eco_on_r23.rst), [doc/eco.rst](doc/eco.rst) |

Closed: the RTL, the testbench with twelve runs and the register file's
unit bench, mutants and coverage, the protocol and reference models,
constraints for `func` and `shift`, the flow to GDS as the project's own
stages, scan, routing on M2 to M7 with the M7 reservation kept, and the
closed database by `make signoff-closed` in one piece (R23) with its own
checks and headroom, the late update by `make signoff-eco` on it (R24)
with its own checks and views, and the release runs of both (R26).

Open:

- `make signoff` as one invocation: its halves ran as R23 and R24, with the
  closed database's views written again between them at `f6240d3`.
- The register skew at SS, over the 50 ps aimed at: 63.4 ps on the R23
  database (the sign-off's `clock_skew_ns`). The sign-off's clock checks
  pass. A cause found on R21 (`scripts/clock_depth.tcl`): registers that the
  tree builder hangs one level above the leaves of their branch.
  `CTS_LEAF_MOVE=yes` moves them to a leaf net. A copy of R23's placed
  database has been built with it to the final stage
  ([R25](runs/r25_leaf_move_at_cts.rst)), with 50.3 ps at SS by the flow's
  clock report and 0 routing violations; it has not been signed off, and
  the flow's default stays off.
- The cell count, 132,957 against the planned 52,000 or so
  ([R01](runs/r01_synthesis.rst)); reported, not changed.
- Mutant survivors: five of the present draw stay, with the reasons in
  *qid Verification Plan*, section 2.2. One of them, the core reset
  synchronizer's `test_mode` bypass stuck off, can't be seen in any mode
  that the documents define.
- Pin access: the blockage of R20 covers the one access point found to
  cause markers. `scripts/access_risk.py` finds two more points of the same
  kind (a via crowding a corner of the cell's obstruction, on the clock pin
  of ICGx1 and of SDFHx1) that no routing has used so far; they are not
  blocked, and the script looks neither at neighbouring cells nor at
  horizontal pin bars (R21).

## RTL freeze

The RTL was frozen at commit `8cb83e0`. Later RTL changes need a reason from
a report, a review or a failing test; the one since, in `qid_regs` at
`6a23c14`, mends the reset crossings of the register handshake after a
failing case, and the R23 database is built from it. The outline is fixed:

| Outline | Width (um) | Height (um) | Area (um2) |
|---|---|---|---|
| Die | 351.702 | 221.400 | 77,867 |
| Core | 347.382 | 217.080 | 75,410 |

Cells (13,190 um2 synthesized, flops at their scan twins' area) and macros
(24,419 um2) fill 49.9% of the core at the floorplan and 52.9% in the R23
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

It lints the RTL, runs the reference model's tests, the four-state check
and the register file's unit bench (`make unit-regs`), runs `signoff run
signoff/qid.toml --only lock,design,bench,mutants,coverage`, builds the
design through global placement with the floorplan check, and runs the
early sign-off on the placed database.

`make signoff` runs its two halves, `make signoff-closed` and `make
signoff-eco`. `signoff-closed` builds every stage to GDS (with the repair
on the final global routes, the Vt ECO on the routed database and the M7
fill), then starts the whole `signoff run signoff/qid.toml --record` and
makes beside it the final stage reports, the hand-off views (`make views`),
the update's headroom (`make eco-headroom`), the routed picture and the own
checks (`make checks xcheck`). `signoff-eco` makes the ECO (`make eco`), its
views and checks, and runs the whole `signoff run signoff/qid_eco.toml
--record`; it takes the closed database that `build/` holds and builds it
first if that is missing or out of date. `make release-closed` and `make
release-eco` are the `--release` runs, each in a run of its own after the
recorded one, since a release run compares its figures with
`runs/signoff.csv`.

At R23 (`6a23c14`, a clean checkout with an empty build folder, alone on
the machine) `make signoff-closed THREADS=8` took 3 hours 10 minutes: the
final database and GDS after 1 hour 39 (detailed routing 35 minutes, peak
26.7 GB), the sign-off run 93 minutes beside the views, headroom and own
checks, largest process 27.3 GB. The ECO half took 5 hours at R18 on an
earlier machine of the same kind. The flow's stages run at 14 threads
(`FLOW_THREADS`), the count at which R12 to R23 ran. Detailed routing and
the ECO's routing take up to 32 GB, and the checker over the die in the
ECO's wiring and report steps about 21 GB, so none of them runs beside a
sign-off run or another router; two whole sign-off runs side by side ran
out of the machine's 47 GB (R17). The routing stages and the ECO take a
lock file (`build/router.lock`) so that two routers never run at once.

Other targets: `make flow-ir` (the flow's static drop analysis on the placed
database), `make views` and `make eco-views` (hand-off views of the closed
and the ECO database), `make unit` (unit benches, about 30 minutes), `make unit-regs` (the
register file's bench alone), `make model`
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
[R20](runs/r20_m1_access_blockage.rst) blocked; release 1.0's databases
were built at `9533049` (closed) and `a0a2d23` (ECO). `CTS_LEAF_MOVE=yes`
moves registers that the tree builder hangs above the leaves of their
branch to a leaf net (`flow/cts.tcl`); it is off by default, and no
signed-off database has been built with it (R25).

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
