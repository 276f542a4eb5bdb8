.. ============================================================================
.. r16_eco_clock_leaf_and_signoff.rst : setup of the ECO by clock leaf Vt
.. ============================================================================

===================================================
R16 Clock Leaf Vt in the ECO, and Its Sign-off
===================================================

R15 left the ECO database 14.2 ps short of setup at SS under the updated
capacitance, on one endpoint whose cells and flops were all SLVT. R16 adds
one rule to the ECO's Vt step, runs ``make eco`` again, and runs the whole
sign-off of the ECO database and the release run of the closed database.

Cause
-----

The failing path (ECO report step of R15,
``reports/eco_setup_func_slow.rpt``) runs from lane 0 ``number_length[1]``
to ``number_work[31]`` through 26 SLVT cells. Its two flops hang on two
leaves of the lane 0 clock tree that part below
``clkbuf_1_1_0_g_lane[0].u_lane.lane_clk``:

.. code-block:: text

   launch   clkbuf_4_9__f  ... clkbuf_leaf_93 (BUFx8, LVT)  49.4 ps  507.7 ps at CLK (late)
   capture  clkbuf_4_12__f ... clkbuf_leaf_92 (BUFx8, LVT)  36.4 ps  435.4 ps at CLK (early)
                                                            + 48.0 ps reconvergence pessimism

The capture clock therefore reaches its flop about 24 ps before the launch
clock reaches its own, and the data path has no Vt left to give. A clock
leaf buffer's Vt twins (LVT, RVT, SLVT) share its footprint and pins, so a
swap there moves the leaf's arrival without moving a wire.

Fix
---

The Vt step (``flow/eco.tcl``, commit ``fa6d876``) ends with a rule, given
in *qid Late Kit Update and ECO*, section 3: while the worst func path at SS
is under 2 ps, the leaf buffer of its capture flop takes the next slower Vt,
or that of its launch flop the next faster, one buffer at a time; a swap
stays only if the func SS setup WNS rises, no other scene's setup WNS falls
below the lesser of its former value and zero, every scene's hold WNS stays
at or above the lesser of its former value and 3 ps, the leaf's clock-pin
slew stays under 50 ps at SS, and the leaf clocks no register on a func port
path (sign-off holds those within 5% of the period of their mean).

The rule was first run by hand, as the Vt step alone, on the routed ECO
database of R15 (``7_1_eco_route.odb`` with its extraction). Two faults of
the first draft showed there and were fixed before the commit: a pin found
by name with brackets in it matched nothing, and the clock-pin slew, which
the property gives in picoseconds, was scaled a second time. The fixed rule
then gave the figures that ``make eco`` repeated below.

``make eco``
------------

``make eco`` at commit ``fa6d876`` rebuilt the whole ECO, since
``flow/eco.tcl`` had changed: 96 minutes at fourteen threads (16:08 to
17:44), the repair session 73 minutes with detailed routing 61 (peak
31.4 GB), the routed database's extraction 2, the Vt step 8, the report step
10 and the GDS 1. The repair session's results equal R15's: all 8,513 banned
instances replaced, 19,359 nets with new guides, 0 router violations, -27.8
ps on 16 endpoints after routing. The Vt step then gave:

.. code-block:: text

   eco: Vt pass 6, 3 paths under 10.0 ps (worst -14.2 ps), 0 logic cells and 0 flops to SLVT
   eco: clock leaf clkbuf_leaf_92_g_lane[0].u_lane.lane_clk BUFx8_ASAP7_75t_L to BUFx8_ASAP7_75t_R, func_slow setup -14.2 to -4.3 ps
   eco: clock leaf clkbuf_leaf_93_g_lane[0].u_lane.lane_clk BUFx8_ASAP7_75t_L to BUFx8_ASAP7_75t_SL, func_slow setup -4.3 to -2.5 ps
   eco: clock leaf clkbuf_leaf_95_g_lane[0].u_lane.lane_clk BUFx8_ASAP7_75t_L to BUFx8_ASAP7_75t_SL, func_slow setup -2.5 to 2.8 ps

.. list-table:: ECO database, flow timing on the updated extraction (ps)
   :header-rows: 1

   * - State
     - setup func SS
     - hold func FF
     - setup shift SS
     - hold shift FF
   * - closed database
     - +11.0
     - +3.5
     - +623.3
     - +3.5
   * - routed
     - -27.8 (16 endpoints)
     - +4.8
     - +623.7
     - +4.8
   * - ECO database, R15 (SLVT only)
     - -14.2 (1 endpoint)
     - +4.0
     - +623.7
     - +4.0
   * - ECO database, R16 (and three clock leaves)
     - +2.8
     - +4.0
     - +623.7
     - +4.0

Hold at SS stayed at +12.0 ps, and no pin lies over the slew or capacitance
limits. The report step's router check read 668 markers, as at R15.

``make eco-check`` passed: the 18 macros and 479 pins as in the closed
database, no banned instance, 380 standard cells (0.28%: 18 added, 362
resized, the three leaf buffers among them) changed beyond the replacement,
against a budget of 6,680. ``make eco-check-selftest`` passed again on a
broken copy of the R16 database, and ``make eco-views`` built the ECO
database's views (15 minutes).

Sign-off
--------

Both runs started at commit ``9533049`` with a clean tree, side by side at
seven jobs each (no router ran beside them), and ran about two and a half
hours.

The whole run of the ECO database was ``signoff run signoff/qid_eco.toml
-D flow_out=build/flow -j 7 --record --out build/signoff/eco`` (156 minutes,
largest process 19.6 GB). It failed on one routing marker and passed every
other check:

.. code-block:: text

   PASS  slack        45 of 45 items passed, 5249 s
   PASS  electrical   13 of 13 items passed, 5234 s
   PASS  clocks       16 of 16 items passed, 7590 s
   PASS  ir           2 of 2 items passed, 7866 s
   FAIL  routing      5 of 7 items passed, 9300 s
           fail rules/Corner_Spacing/M4: 1 in .../routing/violations.txt: VSS and net26868 at 158.988 51.822 um
           fail rules/Lef58EolKeepOut/M4: 1 in .../routing/violations.txt: VSS and net26868 at 158.988 51.822 um
   figures: ... cell_area_um2=15813 wire_length_um=1.3616e+06 power_mw=185.22 period_ns=0.941
            setup_slack_ns=0.002849 hold_slack_ns=0.005838 ...
   SIGNOFF FAIL qid_eco (not signed off): 28 passed; failed: routing; not applicable: antenna, rebuilt, levels, faults, record

Its other figures: static drop 1.786% VDD and 1.586% VSS, port-register
skew 28.0 ps against 47.1 ps at SS, clock-pin slew 35.8 ps at TT, worst data
slew 301.8 ps at SS. The run recorded its figures in ``runs/signoff.csv``
(rows ``qid_eco``). The marker, one spot where a net26868 wire on M4 meets a
VSS shape, was not reported by the router (0 violations at the end of its
route); whether it is among the report step's 668 router-check markers was
not looked up. net26868 is a touched net: it is driven by ``place26868``
(BUFx2) and feeds ``_138157_``, an XOR2xp5 of the closed database that the
ECO replaced with XOR2x2. In the ECO database its wire makes short M4 jogs
at x 158.913 to 159.021 um, y 51.756 to 51.804 um, beside the marker. It was
not analysed further in this session. The repair
session repeats R15's exactly, so the ECO database of R15 most likely holds
it too, though R15 never ran the routing check on it. Both items stand in
``signoff/pending`` with the figure.

The release run of the closed database was ``signoff run signoff/qid.toml
-D flow_out=build/flow -j 7 --release --out build/signoff/release`` (145
minutes, largest process 16.2 GB), on the R14 final database as at R15:

.. code-block:: text

   PASS  slack        45 of 45 items passed, 5135 s
   PASS  routing      6 of 6 items passed, 8683 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS qid: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal R15's (setup +32.1 ps, hold +5.3 ps, power 183.4 mW). A
first attempt at ``--release --record`` on the ECO database stopped at once
(``SIGNOFF ERROR: CI and releases compare figures with the record; write it
in a run of your own``), so the ECO database's whole run was made without
``--release``.

Not done
--------

- The routing marker on M4 at (158.988, 51.822 um): not analysed, and no
  fix tried. The next step is a scripted repair of net26868 on the ECO
  database (its wires destroyed and routed again), then the routing check
  with ``--only routing``.
- The ECO database's ``signoff run --release``, which needs the recorded
  run above and a clean routing check.
- Routing only the touched nets in the ECO, which would keep the closed
  database's wires and the 25 ps they gave the lane 0 path.
- ``make signoff`` from a clean checkout in one piece.
