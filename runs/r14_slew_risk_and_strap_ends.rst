.. ============================================================================
.. r14_slew_risk_and_strap_ends.rst : slew risk nets, M7 strap ends
.. ============================================================================

==============================================
R14 Slew Risk Nets and M7 Strap Ends
==============================================

R13 left four classes open on its final database: 35 pins over the 320 ps
slew limit, setup at SS (-3.4 ps on one endpoint), 28 DRC markers of
V7.M7.EN.1 and two M1 spacing markers. The fixes for setup (``0405340``) and
for the fill straps' ends (``6af1eff``) had been judged only on a database
built outside make. R14 rebuilt the flow with make from the routed repair
(``5_3_route_repair``) onwards with the scripts of ``7302fbb``, at fourteen
threads in ``build/flow``, and ran the whole sign-off on the result.

Slews: where the estimate fails
-------------------------------

The 35 pins over the limit at R13 hung on three nets. The R13 final
database was read with its extraction, and then with the placement estimate
that the routed repair uses for the nets it changes:

.. code-block:: text

   pin                      driver              extracted (ps)  estimated (ps)
   _126199_/B               BUFx10 (SL), 83 loads      342.4          119.1
   place28898/A             BUFx6f, 120 um             321.3          128.8
   staged_block[77]/QN      SDFHx1, 3 loads            334.3          131.9

Over all two-pin nets longer than 20 um the extraction gave 0.19 fF and
26 ohm per um of half-perimeter, against the estimate's 0.17 fF and 32 ohm,
so the estimate is sound on average. The nets over the limit are the ones
whose routes detour or stay on M2 and M3: the BUFx6f net holds 39.4 fF and
5.6 kohm over 120 um, twice the estimate's capacitance per um. The routed
repair found them within the limit on its estimate and left them, or
changed them on that estimate, and the block routed again put them over.

Fix (``flow/route_repair.tcl``): before the repair, every net with a pin over
240 ps (three quarters of the limit) on the extraction is taken as a risk,
and after ``repair_design`` each is buffered by ``repair_net`` to 30 um of
wire. On the R14 input (the first detailed route) 288 nets were at risk and
415 buffers went into 177 of them. ``flow/route_eco.tcl`` then gives the
driver of any pin within 5% of the limit its SLVT twin, flops under its hold
check; on the R13 final database that cleared two of the three drivers, and
at R14 it found none.

V7 end enclosure at the core straps
-----------------------------------

The 16 markers that remained after ``6af1eff`` lie at the ends of the core
grid's M7 straps. The grid generator ends each strap on the edge of its last
via array. A V7 array for a 1.6 um M8 strap holds 21 cuts at 78 nm in a
1.6 um enclosure, so the end cut sits 4 nm inside the M7 end, where the
rule deck's V7.M7.EN.1 asks 11 nm on two opposite sides (a one-track strap
has none at its sides). The VDD strap at x = 140.43 um, for example, ran
from 3.660 to 217.466 um with its last V7 array from 215.866 to 217.466 um.

Fix (``flow/grid_fill.py``): each core strap end is run on 0.1 um past its
outermost via, where no signal shape lies within 0.3 um along the track or
one track and a half across it, or else 16 nm with one spacing clear. On
the R14 database 260 ends were run on and
none was left.

M1 spacing
----------

The two M1 markers of R13 lay between a via on pin C of ``_144971_``
(A2O1A1Ixp33) and its own output pin Y, 5 nm apart. The router's own check
of the routed database (``drt::check_drc``, ``reports/route_repair_recheck.rpt``)
had flagged both at R13. The routing of R14 left that cell without a marker,
and the same check found no M1 spacing marker on the R14 database (one M1
corner-spacing marker, a class that the sign-off does not judge). The cause
in the router's pin access was not found, so a marker of this kind can come
back with any new route.

Results
-------

The make rebuild from ``5_3_route_repair`` took about 110 minutes: the
routed repair 100 (detailed routing 77 minutes, peak 30.9 GB), the Vt ECO
with its extraction about 10, the fill, final database and GDS about 5. The
Vt ECO swapped 576 cells and 22 flops to SLVT (3.3% of cells SLVT) and kept
one flop for hold, as at R13; its slew step found no pin over 304 ps.

The whole ``signoff run signoff/qid.toml --record`` on the R14 final
database (commit ``38268fe`` checked out, ten jobs, 146 minutes, largest
process 16.5 GB) ended:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 2885 s
           fail pending/*: nothing fails under the pending row qid:drc: remove the row
   FAIL  electrical   13 of 14 items passed, 5029 s
           fail pending/*: nothing fails under the pending row qid:electrical: remove the row
   FAIL  slack        45 of 46 items passed, 5048 s
           fail pending/*: nothing fails under the pending row qid:slack: remove the row
   FAIL  routing      6 of 7 items passed, 8726 s
           fail pending/*: nothing fails under the pending row qid:routing: remove the row
   SIGNOFF FAIL qid (not signed off): 24 passed; failed: routing, drc, slack, electrical; ...

Every class failed only on its own pending row, so the four rows are now
removed and ``signoff/pending`` holds only the ECO's row. The design has not
yet had a whole run without them, so it is still not signed off.

.. list-table:: R13 and R14 final databases, whole sign-off runs
   :header-rows: 1

   * - Check
     - R13 (scripts of ``60a3c6d``)
     - R14 (scripts of ``7302fbb``)
   * - setup, func, SS
     - -3.4 ps, 1 endpoint
     - +32.1 ps (lane 0 packet-number chain)
   * - hold, FF
     - +5.5 ps
     - +5.3 ps
   * - slew over 320 ps, SS / TT / FF
     - 35 / 27 / 35 pins
     - 0 / 0 / 0 (worst 301.6 ps at SS)
   * - DRC, judged rules
     - 28 markers of V7.M7.EN.1
     - 0
   * - routing rules
     - 2 M1 spacing markers
     - 0
   * - static drop VDD / VSS
     - 1.780% / 1.579%
     - 1.779% / 1.579%
   * - port-register skew, clk, SS
     - 26.7 ps
     - 25.9 ps
   * - standard cells
     - 133,209
     - 133,615

The update's headroom (``make eco-headroom``, after ``6be4725`` took the
worst path of every group) reads setup at SS +32.1 ps with the kit's
capacitance and +11.0 ps with the update's, hold at FF +6.4 ps, and 8,513
banned instances (6.37% of cells). The own checks (``make checks xcheck``)
passed on the R14 database: utilization 53.0%, SLVT 3.3%, pins on their
edges, 1,832 of 1,832 reserved M7 tracks free, 16 scan chains shifted, no
unknown control output after reset. ``make checks-selftest`` passed (each
check failed on its broken input). The flow's clock report reads register
skew 66.5 ps at SS and 48.8 ps at FF, over the 50 ps aimed at for SS.

Not run on R14: ``make signoff`` in one piece (the flow was rebuilt from
the routed repair, and the sign-off run, the views, the headroom and the
own checks were started by hand with the commands that ``make signoff``
uses), the ECO of the kit update, and its sign-off.
