.. ============================================================================
.. r12_detailed_route_and_repair.rst : detailed routing and routed repair
.. ============================================================================

==========================================
R12 Detailed Routing and Routed Repair
==========================================

The closure rebuild of R11 was routed in detail and repaired on its extracted
wiring (``build/flow``, flow scripts of commit ``f140eed``, fourteen threads).
Detailed routing of ``5_1_grt.odb`` took 66 minutes at a peak of 26.2 GB and
ended clean after four passes:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 47999.     (first pass)
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

Timing on the extracted routed database, before the repair
------------------------------------------------------------

.. code-block:: text

   corner check    WNS (ps)     TNS (ps)  failing
   slow   setup       -60.0       -763.7       60
   slow   hold         12.2          0.0        0
   fast   setup       296.2          0.0        0
   fast   hold          1.2          0.0        0

Routing turned most of the global-route misses into passes (222 endpoints
and -2,028 ps of TNS at R11), but the lane 0 packet-number chain and the
lane 0 GHASH staging stayed short by up to 60 ps, and 55 pins were over the
slew limit.

The repair, three attempts
--------------------------

The first run of ``flow/route_repair.tcl`` stopped after nine minutes in the
SLVT swap, which read a path property that this OpenSTA does not have
(``Error: route_repair.tcl, 49 path end objects do not have a path
property``). The swap was fixed, and also passed both corners' lib cells to
``replace_cell``, and was then run on the global-route database before the
second attempt.

The second run repaired timing and then kept the wires of every net that the
repair had not touched. The router went through track assignment for the
whole block (662,023 vertical wires, as in the first route), since the end
of the incremental global route leaves guides on every net and the router
routes each net that has guides. Routing over the kept wires, it counted
1,278,708 violations at 30% of the first pass and 2,048,767 at 60%, and
crashed (exit 139) after 42 minutes at 34.1 GB. The router's checker, run on
the database ahead of routing, had flagged 16,422 nets, and read back the
routed database before any change it flagged 128 markers in a 120 um square
where the router had reported none.

The third run destroys every signal wire after the incremental global route
and routes the block again from the guides, with the fillers placed first.
Its routing ended clean, but the stage then failed writing the router's
markers, because the router's call was passed through ``tee`` with its
report path unsubstituted (``[ERROR ODB-0269] Unable to open
$reports/${label}_drc.rpt``), and the database was lost. The call is now
built as a list, and the fourth run is the one recorded below.

The repair
----------

Each attempt made the same changes. The resizer estimates the nets that it
changes from their placement, since on a routed database it would otherwise
use wire load models (EST-0027), and every other net keeps its extraction.

.. code-block:: text

   [INFO RSZ-0034] Found 54 slew violations.
   [INFO RSZ-0038] Inserted 36 buffers in 51 nets.
   [INFO RSZ-0094] Found 82 endpoints with setup violations.
       final |  0 |  35 |  4 |  0 | 21 | +0.0% |  -3.847 | ... | g_lane\[0\].u_lane.number_work\[30\]$_DFFE_PP_/D
   vt_swap: pass 1, 709 paths below 35.0 ps (worst -3.8 ps), 2354 cells to SLVT
   vt_swap: 2373 cells to SLVT, 3810 of 133013 cells SLVT (2.9%, limit 20.0%)
   [INFO RSZ-0032] Inserted 3 hold buffers.
   route_repair: 5509 nets changed by the repair

The SLVT swap took the estimate from -3.8 to +4.7 ps. The lane 0 chain is
the limit. Its twenty stages of OAI311 and AOI311 cells are SLVT now, and its
launching register is clocked 67 ps after its capturing one, which no
resize removes.

The fourth run took 73 minutes at a peak of 31.7 GB. Routing the whole block
again from the guides ended clean after four passes, as the first route did:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 48754.     (first pass)
   [INFO DRT-0199]   Number of violations = 0.

The router's checker, run over the die after the route for the record,
placed 607 markers (359 end-of-line keep-out, 94 corner spacing, 88 metal
spacing, 51 end-of-line spacing, 15 minimum width) where the router had
reported none.

The final database
------------------

The flow's own report on the extracted final database:

.. code-block:: text

   corner check    WNS (ps)     TNS (ps)  failing
   slow   setup       -15.0        -53.2        9
   slow   hold         19.1          0.0        0
   fast   setup       296.6          0.0        0
   fast   hold          5.5          0.0        0
   cells 133209 (buffers 20100, clock tree 2417), fill 1093417, taps 9737

The repair's estimate of +4.7 ps became -15.0 ps once the block was routed
again. The worst path runs from ``g_lane[0].u_lane.position[3]`` through a
BUFx10 with a fanout of 145 and a chain of xp33 gates, whose slews reach
190 ps, into the lane 0 GHASH staging register. It launches at 490.5 ps on
the lane 0 branch and is captured at 424.3 ps (1,365.3 - 941.0) on the lane
0 GHASH branch. The two branches' means differ by under 5 ps
(``clock_report_final.txt``), so the gap is the 5% OCV on 450 ps of
insertion delay, of which the common path gives back 15.1 ps. The lane 0
packet-number chain misses by less. 42 pins are over the 320 ps slew limit,
since the repair buffered the slews on estimates before the block was
routed again.

The clock report on the extracted final database:

.. code-block:: text

   clock  corner    pins      min     mean      max     skew
   clk    slow     15810    416.9    453.8    481.2     64.3
   clk    fast     15810    243.8    266.8    290.6     46.8

Every SRAM clock pin leads the register mean at both corners (21.3 to
74.7 ps at SS), with one to four buffers on each tap.

The own target check passed on the final database: utilization 49.9% at the
floorplan and 53.0% final, SLVT 2.9% of 133,209 cells, pins 179 west, 179
east, 119 south and none north, and all 1,832 reserved M7 tracks free.

Sign-off checks run alone
-------------------------

The sign-off's layout, power and timing checks were run on the final
database with ``--only``, each with its own output folder, while no router
ran. The static drop is much lower than at R07 but still over the limit at
the received-ranges macro, whose worst point is 7.5 mV below the next worst
one in the block (a clock buffer at 140.3, 51.0 um, 1.48%):

.. code-block:: text

   PASS  power        4 of 4 items passed, 1055 s
   OPEN  ir           0 of 2 items passed, 1948 s
         fail drop/VDD: 2.557 % (at most 2.5), 17.9 mV at u_reasm.u_ranges.u_macro (215.917, 5.28)
         fail drop/VSS: 2.5207 % (at most 2.5), 17.6 mV at u_reasm.u_ranges.u_macro (215.917, 4.896)
   PASS  placement    4 of 4 items passed, 204 s
   PASS  grid         7 of 7 items passed, 502 s
   PASS  lvs          7 of 7 items passed, 1103 s
   PASS  macros       15 of 15 items passed, 1410 s
   N/A   antenna      the kit has no antenna rules

The timing checks, run alone in the same way:

.. code-block:: text

   OPEN  electrical   7 of 13 items passed, 2350 s
         fail slew/func/SS: 35 pins over; worst _147441_/A1 0.3529 ns (at most 0.32)
         fail slew/func/TT: 27 pins over; worst _126199_/B 0.333 ns (at most 0.32)
         fail slew/func/FF: 35 pins over; worst _126199_/B 0.3424 ns (at most 0.32)
   PASS  parasitics   3 of 3 items passed, 2353 s
   OPEN  slack        44 of 45 items passed, 2357 s
         fail setup/func/SS: -0.01498 ns (at least 0), g_lane[0].u_lane.position[3]$_DFFE_PP_/QN
              to g_lane[0].u_lane.u_ghash.staged_block[102]$_DFFE_PP_/D; 9 of 34541 endpoints miss
   PASS  corners      11 of 11 items passed, 2357 s

The shift mode has the same slews as ``func``. Hold is met at every corner
in both modes (+5.5 ps at FF in ``func``).

The following table gives the figures of each class before and after.

===============================  ===============  ===============  ===============
Figure                           R07              R11 (global)     R12
===============================  ===============  ===============  ===============
Setup WNS at SS (ps)             -22.0            -50.6            -15.0
Setup failing endpoints          64               222              9
Hold WNS at FF (ps)              -17.1            +9.0             +5.5
Pins over the slew limit, SS     53               40               35
Register skew at SS (ps)         137              68.8 (estimate)  64.3
Static drop VDD / VSS            11.9% / 7.1%     not run          2.557% / 2.521%
Router violations                0                n/a              0
SLVT share                       1.1%             n/a              2.9%
===============================  ===============  ===============  ===============

What failed or was not run
--------------------------

No whole sign-off run was made on this database, since one takes over two
hours and the session had no room for it after the repair's three failed
attempts. The sign-off's clocks, routing and drc checks were stopped
unfinished when the session ended. The first tiles of the routing check
held markers of the kinds that the router's own checker finds (minimum
width, end-of-line keep-out, corner spacing). The same checker finds such
markers on the R07 database too (113 in a 120 um square), where the
sign-off's routing check gave two, so those tiles do not yet give a
verdict. The bench, coverage,
mutants, gatesim, equiv, rtl, structure, crossings and timing-constraint
checks were not run on this database. The views, the update's headroom and
the ECO were not run on it either.
