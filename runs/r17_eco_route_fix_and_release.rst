.. ============================================================================
.. r17_eco_route_fix_and_release.rst : ECO wiring fix and release runs
.. ============================================================================

=================================================
R17 ECO Wiring Fix Against the Power Grid
=================================================

R16 left the ECO database with one routing marker in its whole sign-off run.
R17 finds its cause, adds a wiring step to ``make eco`` that routes such nets
again, and runs the sign-off of the ECO database with the step's result.

Cause
-----

The marker lies on M4 between net26868 and VSS, at (158.988, 51.822 um). At
that point a VSS via stack joins the M5 strap (x 159.000 to 159.120 um) to
the M2 followpin at y 51.84 um, and its V4 via's M4 pad spans x 159.000 to
159.120 um and y 51.817 to 51.863 um. net26868 is guided along M4 from x
141.9 to 162.5 um in the row below, and its wire steps between M3 and M4
next to that pad (a via at x 159.021, y 51.756 um), so an M4 corner of the
net and the pad's corner meet at the marker. The router's own count at the end of
the ECO's routing was 0, but the router's checker, run over the die in a
session of its own by the report step, marks the spot
(``reports/eco_drc_check.rpt`` of R16):

.. code-block:: text

   violation type: Corner Spacing
           srcs: net:VSS net:net26868
           bbox = (158.9690, 51.8160) - (159.0080, 51.8280) on Layer M4

Of that report's 668 markers, these two are the only ones with a power or
ground net among their sources. The others lie between signal wires and cell
pins, and the closed database, whose checker report reads alike, passes
sign-off.

Fix
---

A wiring step, ``flow/route_fix.tcl``, runs after the Vt step (which now
writes ``7_3_eco_vt.odb``) and writes ``7_eco.odb``. It runs the router's
checker over the die, takes every signal net of a marker against a power or
ground shape, clears every other net's guides, destroys the marked nets'
wires and runs the detailed router, which then routes the marked nets alone
and treats every other wire as fixed. The checker then runs over the die
again, and the step fails if a marker against a power shape remains. It is
described in *qid Late Kit Update and ECO*, section 3.

The approach was first tried by hand on the R16 ECO database. With every
net's guides kept, the router began to route the whole block again (track
assignment of 663,270 vertical wires), so that trial was stopped. With only
net26868's guides kept, the router needed two iterations (12 violations
after the first, 5 of them shorts on M4, and 0 after the second, about 16
and 14 minutes at fourteen threads, peak 23.9 GB). A comparison of every
signal net's wire length and segment count with the R16 database found only
net26868 changed (27.7 to 28.2 um).

``make eco``
------------

``make eco`` at commit ``a0a2d23`` ran the wiring step, the report step and
the GDS. The repair session and the Vt step were not run again: the Vt
step's database of R16 (``7_eco.odb`` and its DEF, netlist and SDC, written
by the scripts of ``fa6d876``, which ``a0a2d23`` leaves unchanged) was
renamed to ``7_3_eco_vt.*``, the name under which the Vt step now writes
it, and make took it as current. The wiring step took 47 minutes at
fourteen threads (the router 33 of them, peak 24.1 GB) and repeated the
trial's two iterations:

.. code-block:: text

   routed  1 nets again
   before   2 markers against power shapes, 668 in all
     Lef58EolKeepOut      M4   (158.9690, 51.8160) - (159.0080, 51.8280)  net26868
     Corner Spacing       M4   (158.9690, 51.8160) - (159.0080, 51.8280)  net26868
   after    0 markers against power shapes, 666 in all

The report step's timing on a new extraction with the updated rules equals
R16's, as the following table shows.

.. list-table:: ECO database, flow timing on the updated extraction (ps)
   :header-rows: 1

   * - Database
     - setup func SS
     - hold func FF
     - hold func SS
     - setup shift SS
     - hold shift FF
   * - R16
     - +2.8
     - +4.0
     - +12.0
     - +623.7
     - +4.0
   * - R17 (net26868 routed again)
     - +2.8
     - +4.0
     - +12.0
     - +623.7
     - +4.0

No pin is over the slew or capacitance limits, no banned instance is left
and every signal net has wires.

Sign-off
--------

Two whole runs of the ECO database started at commit ``a0a2d23``, side by
side at seven jobs each with no router beside them. The release run ran in a
second worktree of the same commit, so that its tree stayed clean while this
record was written in the first.

The release run was ``signoff run signoff/qid_eco.toml -D
flow_out=build/flow -j 7 --release --out build/signoff/eco_release`` (159
minutes, largest process 19.9 GB):

.. code-block:: text

   PASS  slack        45 of 45 items passed, 5829 s
   PASS  clocks       16 of 16 items passed, 8344 s
   PASS  ir           2 of 2 items passed, 8582 s
   PASS  routing      6 of 6 items passed, 9504 s
   PASS  record       21 of 21 items passed, 0 s
   figures: ... cell_area_um2=15813 wire_length_um=1.3616e+06 power_mw=185.22 period_ns=0.941
            setup_slack_ns=0.002849 hold_slack_ns=0.005838 ...
   SIGNOFF PASS qid_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The routing check read 0 rule violations, 0 shorts and 0 open nets of
134,854, and none of its twelve tile reports names net26868 or a power net.
The other figures equal R16's: static drop 1.786% VDD and 1.586% VSS at the 64x28 macro,
port-register skew 28.0 ps against 47.1 ps at SS, clock-pin slew 35.8 ps at
TT, hold at SS +12.0 ps, 0 DRC violations judged. The record check compared
the figures with ``runs/signoff.csv``, whose ``qid_eco`` rows were written by
R16's run of the database before the wiring step, and all 21 lay within its
bounds.

The recorded run, ``signoff run signoff/qid_eco.toml -D flow_out=build/flow
-j 7 --record --out build/signoff/eco``, was killed by the kernel's
out-of-memory killer after 156 minutes, during its routing check, when its
sign-off process held 15.7 GB beside the release run. Every check it had
finished passed (27, routing and the record not among them). It wrote no
record, so ``runs/signoff.csv`` keeps R16's ``qid_eco`` rows. R16's pair of
runs, one of the closed and one of the ECO database, fitted in the 47 GB of
the machine; two runs of the ECO database did not.

After the runs, ``make eco-check`` passed on the new database (0 banned
instances, 380 cells changed beyond the replacement, 0.28% against 5%),
``make eco-check-selftest`` passed again, and ``make eco-views`` built the
views of the new database (8 minutes). ``make eco-route-fix-selftest`` ran
the wiring step with ``FIX_REROUTE=no`` on the Vt step's database, which
failed as it must and so passed the selftest:

.. code-block:: text

   before   2 markers against power shapes, 668 in all
   after    2 markers against power shapes, 668 in all
   Error: route_fix.tcl, 123 route_fix: 2 markers against power shapes remain, see .../route_fix.txt

Not done
--------

- A recorded whole run of the ECO database after the wiring step (killed,
  see above). The release run's figures lay within the record's bounds and
  equal R16's to the digits printed.
- ``make eco`` in one piece. Its repair session and Vt step were carried
  over from R16 by renaming their database, as described above, and not run
  again with the commit's Makefile. ``make signoff`` from a clean checkout in
  one piece was not run either.
- The wiring step's selftest shows its check failing on R16's own marker.
  On a Vt step's database without such a marker it has nothing to show and
  fails.
