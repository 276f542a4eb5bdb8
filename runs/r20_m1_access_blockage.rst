.. ============================================================================
.. r20_m1_access_blockage.rst : cause and fix of the M1 spacing markers
.. ============================================================================

==================================================================
R20 The M1 Spacing Markers: a Pin Access Point Blocked for Routing
==================================================================

R19 judged the final database of the flow's defaults (``GRT_SLEW=yes
ROUTE_REPAIR=no``) by the sign-off classes that its routing can change, and
the routing class failed on six M1 spacing markers at three places, which
the detailed router had not reported. R20 finds their cause, fixes it in the
routing stages, routes the block again from the same global routing
database, and judges the new final database by the same classes.

Cause
-----

The three places are three instances of ``A2O1A1Ixp33_ASAP7_75t_L``
(``_121391_`` and ``_144971_`` unflipped, ``_146335_`` flipped about x),
each marked twice: the net on pin C against the net on pin Y, and against
the cell itself. R13's two markers were at ``_144971_`` too. The cells were
not touched after routing: the Vt ECO left all three at their LVT cell, at
the same place.

The DEF of the R18 final database (``build/flow_next/6_final.def``) shows
the wiring of net ``_042665_`` on pin C of ``_144971_`` (cell origin at
230.634, 10.260 um):

.. code-block:: text

   NEW M1 ( 230877 10341 ) VIA12
   NEW M1 ( 230877 10341 ) RECT ( -9 -27 9 -11 )
   NEW M1 ( 230877 10341 ) RECT ( -9 -37 9 -27 )

Pin C is the M1 bar x 0.234 to 0.252, y 0.081 to 0.190 um in the cell, and
Y has a stub at x 0.262 to 0.306, y 0.037 to 0.055 um. The via sits at the
pin's lower end (cell 0.243, 0.081 um), so its M1 enclosure (±11 nm) ends at
y 0.070, 15 nm above and 10 nm beside the corner of the Y stub: a corner
spacing miss. The router patched it by running the M1 down another 26 nm,
to y 0.044, which puts that M1 10 nm from the Y stub and 4 nm from the
cell's M1 obstruction, against 18 nm. The other two places have the same
via, patches and distances (mirrored for the flipped cell). The router's
checker, run in a session of its own on the routed database
(``drt::check_drc``, eight threads, 5 minutes), finds these six markers
and two M1 corner spacing markers elsewhere (257.35, 94.70 and 98.07 um),
which the sign-off's routing class did not list at R19.

Probes, in ``build/exp`` on the R18 routed database
(``build/flow_next/5_route.odb``):

- The wires of the M1 markers' ten nets were destroyed and routed again
  incrementally (``route_changed_nets`` of ``flow/route_cleanup.tcl``, eight
  threads, 56 minutes, one retry for a pin without access). The router
  then reported the four spacing markers at ``_144971_`` and ``_146335_``
  itself and could not remove them in 57 iterations; it ended with 12
  violations, shorts on M2 and M3 among them. Routing the nets again does
  not fix the cause.
- The four M1 patches of the three nets were taken out (their DEF wiring
  read back without the patch lines), and the router's checker run over a
  0.3 um box at each place: each spacing marker went, and a corner spacing
  marker between the via's enclosure and the Y stub took its place. The
  patch trades one miss for another; taking it out is not a fix.
- Of the 2,498 A2O1A1Ixp33 instances in that routing, 2,495 reach pin C
  by a via in the pin's middle (cell y 0.117 or 0.153 um) and three by the
  via at its lower end, the three marked places (a count over the DEF's
  VIA12 points, ``scripts/access_via_count.py``, committed with this
  record).

So the cause is an access point that the router's pin access offers and
that can't be used cleanly: a via at the lower end of pin C of A2O1A1Ixp33
always meets the Y stub's corner, and the router takes it only when the
middle of the pin is crowded.

Fix
---

``flow/route_access.tcl`` (new) puts a 18 x 10 nm cut blockage on V1 over
that access point (cell x 0.234 to 0.252, y 0.075 to 0.085 um, flipped with
the instance) on every A2O1A1Ixp33 instance, of every threshold voltage
(the three LEFs draw the cell alike), before detailed routing, and removes
them all before the database is written. ``flow/route.tcl`` does so around
its detailed route, and ``route_changed_nets`` in ``flow/route_cleanup.tcl``
around every incremental route, so the repair on the routed database of
the release 1.0 flow and the ECO's routing keep off the access point as
well. The blockage list holds this one access point; the cell of R07's two
markers was not recorded, so other cells with such an access point, if any,
are not covered.

Since the ECO's routing and the release 1.0 flow's second route now see the
blockages, ``make eco`` and ``GRT_SLEW=no ROUTE_REPAIR=yes`` no longer
rebuild the release 1.0 databases byte for byte; those are built from the
release's commit.

Routing again
-------------

The detailed route ran with the fix from the R18 global routing database
(``build/flow_next/5_1_grt_slew.odb``) in ``build/exp/obs``, with the
stage's script as committed here, fourteen threads, alone on the machine:
64 minutes, largest process 27.2 GB, 2,498 blockages made and removed, 0
violations after the fifth iteration (50,337 after the first). The stages
after it ran with the recipes of ``flow/flow.mk`` (extraction and Vt ECO,
M7 fill, final database, GDS), by hand, since the stamps of
``build/flow_next`` predate R19.

- All 2,498 A2O1A1Ixp33 instances reach pin C by a via in its middle; none
  at the lower end (``scripts/access_via_count.py`` on the new final DEF).
- The router's checker in a session of its own on the new routed database
  finds no M1 spacing marker; the two M1 corner spacing markers at 257.35 um
  remain. On the other layers it lists 625 markers (62 of them metal
  spacing on M3), against 626 on the R18 routed database, none of which
  the sign-off's routing class listed at R19 (the release 1.0 flow's own
  check after its second route listed 607, and that database passed the
  class).
- The flow's own timing on the extraction, before and after the Vt ECO
  (``reports/route_eco_*_timing.txt``), equals R18's to the tenth of a
  picosecond: setup at SS -15.7 ps on 5 endpoints before and +33.5 ps
  after, hold at FF +0.5 ps.

Partial sign-off
----------------

``signoff run signoff/qid.toml -D flow_out=build/exp/obs -j 14 --only
slack,electrical,clocks,drc,routing,lvs --out build/signoff/obs`` ran at
commit ``82aee5d`` (the fix committed, these records not yet) from 19:45
UTC, alone on the machine, the classes and the command of R19. It took 88
minutes; its largest process was not measured. Its lines:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1221 s
           note: the deck ran on 166 of the die's 828 windows; --seed draws others
   PASS  lvs          7 of 7 items passed, 2678 s
   PASS  electrical   13 of 13 items passed, 3111 s
   PASS  slack        45 of 45 items passed, 3114 s
   PASS  clocks       16 of 16 items passed, 4842 s
   PASS  routing      6 of 6 items passed, 5310 s
   figures: wire_length_um=1.3596e+06 period_ns=0.941 setup_slack_ns=0.033501 hold_slack_ns=0.004034
   SIGNOFF PARTIAL qid (not signed off): 6 passed; not run: lock, design, ...

The routing class now passes: no marker, no open, no short (R19: six M1
spacing markers). The worst slack of each kind, from the run's
``timing/*/*/sta.tsv`` (least value over every path group):

.. list-table:: Sign-off timing, R20 against R19
   :header-rows: 1

   * - Figure
     - R20 (``build/exp/obs``)
     - R19 (``build/flow_next``)
   * - setup at SS, ``func``
     - +33.5 ps (``g_lane[0].u_lane.number_work[29]``)
     - +33.5 ps, same endpoint
   * - hold at SS, ``func``
     - +21.6 ps (``u_kdf.results[279]``, scan input)
     - +21.6 ps
   * - hold at FF, both modes
     - +4.0 ps (``g_lane[1].u_lane.staging_read_data[43]``, scan input)
     - +4.0 ps
   * - removal at FF, ``shift``
     - +11.2 ps (``u_core_reset_sync.first_stage``)
     - +11.4 ps
   * - register skew at SS (``clock_skew_ns``)
     - 62.8 ps (aim 50 ps)
     - 62.7 ps
   * - port-register skew at SS (``port_skew_ns``)
     - 33.5 ps
     - 33.5 ps
   * - signal wire length, vias (``report.json``)
     - 1,359,559 um, 1,527,050
     - 1,359,551 um, 1,526,993

The blockages changed the routing little: 8 um more wire and 57 more vias
than R19's database.

The flow's final reports
------------------------

``flow/stage_report.tcl`` and ``flow/clock_report.tcl`` ran on the new final
database with the recipes of ``flow/flow.mk`` by hand (fourteen threads,
about 15 minutes together). Timing on extraction with the kit's rules:

.. code-block:: text

   corner check    WNS (ps)     TNS (ps)  failing
   slow   setup        33.5          0.0        0
   slow   hold         10.7          0.0        0
   fast   setup       198.5          0.0        0
   fast   hold          0.6          0.0        0

The clock report's register latency at SS runs from 415.3 to 478.1 ps
(skew 62.8 ps, as the sign-off's ``clock_skew_ns``; 46.2 ps at FF). Both
ends lie in two branches: the ungated registers under the port (8,485
pins, 419.1 to 478.1 ps) and those under ``u_kdf.u_results_gate`` (352
pins, 415.3 to 472.7 ps). The other gated branches span 3.3 to 33.6 ps
(lane 1's gate the widest, 433.4 to 467.0 ps).
The SRAM clock pins lead the register mean by 20.2 to 74.0 ps at SS (mean
44.5 ps). The clock tree is that of release 1.0, which R20 did not touch.

The update's headroom
---------------------

``flow/eco_headroom.tcl`` ran on the new final database with the recipe of
``flow/eco_headroom.mk`` by hand (``scripts/kit_update.py`` first, fourteen
threads, 8 minutes, 5.9 GB), since ``make eco-headroom`` there would have
rebuilt the folder's stages:

.. code-block:: text

   setup, slow corner         WNS (ps)     TNS (ps)  failing
   kit capacitance                33.5          0.0        0
   updated capacitance             5.7          0.0        0
   difference                    -27.8         +0.0       +0

   hold, fast corner          WNS (ps)     TNS (ps)  failing
   updated capacitance             1.6          0.0        0

Setup at SS stays met under the update's capacitance, by 5.7 ps, the aim
for the closed database (release 1.0's closed database read +11.0 ps, R14).
The same report counts 8,512 banned instances (6.36% of 133,748 standard
cells) for the ECO to replace.

Not run
-------

- ``make signoff-closed`` in one piece from a clean checkout: not run in this
  working session, which had less time left than the half's 5.8 hours
  when the fix was known.
- A whole ``signoff run signoff/qid.toml`` of the new final database: not
  run. Left out as at R19: lock, size, design, structure, equiv, bench,
  coverage, crossings, placement, rtl, gatesim, grid, mutants, parasitics,
  corners, macros, constrained, exceptions, sdc, power, ir and goals.
- The views, the own checks and the ECO on the new final database: not
  run.
- ``runs/signoff.csv`` is unchanged; the release 1.0 databases and their
  sign-off stand as recorded in R15 to R18.
