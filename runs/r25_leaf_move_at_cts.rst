.. ============================================================================
.. r25_leaf_move_at_cts.rst : register move to leaf nets, to the final stage
.. ============================================================================

====================================================
R25 Register Move to Leaf Nets, to the Final Stage
====================================================

The register skew at SS of the R23 closed database is 63.4 ps (the
sign-off's ``clock_skew_ns``), over the 50 ps aimed at. R21 traced it to
registers that the tree builder hangs one level above the leaves of their
branch, and ``CTS_LEAF_MOVE=yes`` moves each of them to the nearest leaf
net of its branch right after the tree is built (``flow/cts.tcl``). No
database built with the move had been read past the tree stage.

R25 ran the three tree stages (``flow/cts.tcl``, ``flow/cts_taps.tcl``,
``flow/cts_shift.tcl``), the clock report and the stage report on a copy
of R23's placed database (``3_place_detail.odb``, byte for byte R23's),
with ``CTS_LEAF_MOVE=yes`` at six threads, from the scripts of commit
``2fda9f1``. The stages were started one by one with the flow's
environment, not by make, because make judges the stamps with the build
folder's path and would have begun again from synthesis in a folder of its
own. The same two reports were run on R23's own tree database
(``4_cts.odb``, built at fourteen threads without the move) for the
baseline. The tree stages took 11 minutes beside R26, the release run of
the closed database.
Global routing and its slew repair (``flow/global_route.tcl``,
``flow/global_route_slew.tcl``, with the stage report) followed in the same
way and took 43 minutes, largest process 5.0 GB. The clock report was run
again on both global-routing databases (``5_1_grt_slew.odb``).

The move's lines in the tree stage's log:

.. code-block:: text

   cts: g_lane\[1\].u_lane.plain_length\[4\]$_DFFE_PP_ moved from clknet_7_102__leaf_clk_regs (depth 12) to clknet_leaf_976_clk_regs (depth 13), 4.2 um from its driver
   cts: u_reasm.memory_ce\[0\]$_SDFF_PP0_ moved from clknet_7_94__leaf_clk_regs (depth 12) to clknet_leaf_689_clk_regs (depth 13), 4.1 um from its driver
   cts: g_lane\[1\].u_lane.staging_write_data\[58\]$_DFF_P_ moved from clknet_5_25__leaf_g_lane\[1\].u_lane.lane_clk (depth 5) to clknet_leaf_197_g_lane\[1\].u_lane.lane_clk (depth 6), 3.7 um from its driver
   cts: 3 registers moved to a leaf of their branch

Results
-------

The clock report (``flow/clock_report.tcl``, latency at the register clock
pins with placement parasitics, midway early to late) gives the following
figures for ``clk``, in ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - R23 ``4_cts.odb``
     - R25 ``4_cts.odb`` (move)
   * - register skew, SS
     - 69.9 (412.9 to 482.9)
     - 51.3 (431.6 to 482.9)
   * - register skew, FF
     - 50.2
     - 43.4
   * - earliest register, lane 1 branch, SS
     - 412.9
     - 434.1
   * - earliest register, ungated branch, SS
     - 418.1
     - 433.5
   * - setup WNS, SS (stage report)
     - -3.1 ps, 1 path
     - -3.1 ps, 1 path
   * - hold WNS, SS and FF
     - +21.5 and +7.5 ps
     - +21.5 and +7.5 ps
   * - cells
     - 131,784
     - 131,783
   * - register skew at SS, after global routing
     - 67.5 (417.3 to 484.8)
     - 50.1 (434.8 to 484.8)
   * - setup WNS at SS, global routing (``grt``)
     - -33.3 ps, 302 paths
     - -33.2 ps, 167 paths
   * - setup WNS at SS, after its slew repair (``grt_slew``)
     - -19.8 ps, 14 paths, TNS -93.5 ps
     - -14.4 ps, 12 paths, TNS -87.3 ps
   * - hold WNS at FF, ``grt_slew``
     - +10.0 ps
     - +10.1 ps
   * - cells, ``grt_slew``
     - 132,957
     - 133,053

The three moved registers were the early ends of the spread, and the move
takes 18.6 ps off the register skew at SS without a change in the tree
stage's worst paths, and 17.4 ps after global routing, where the setup
figures are no worse than R23's at the same stage. The clock report
estimates wires from placement up to this point.

Detailed routing and final stage
--------------------------------

Once R26 had ended, the remaining stages ran on the global-routing
database in the same way at fourteen threads, the count of R23's own
stages: detailed routing (``flow/route.tcl``), extraction, the Vt step on
the routed database (``flow/route_eco.tcl``), the M7 fill
(``flow/grid_fill.py``) and the final stage (``flow/final.tcl``), then the
stage report and the clock report with extracted wiring. They took 45
minutes (07:49 to 08:34 UTC), detailed routing 32 minutes at a peak of
26.6 GB. The router's last lines:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 06:21:23, elapsed time = 00:31:59, memory = 24269.92 (MB), peak = 26602.65 (MB)

The scripts were those of commit ``1c52e18``, the same as ``2fda9f1``'s.
The Vt step moved one flop to SLVT for setup and five drivers of slow
pins, against twelve flops (in two passes) and three drivers on R23. The clock report on
the R23 final database gives the sign-off's own register skew (63.4 ps),
so the two final databases are compared below with the flow's reports.

.. list-table:: Final databases, extracted wiring (flow's stage and clock reports)
   :header-rows: 1

   * - Figure
     - R23 ``6_final.odb``
     - R25 ``6_final.odb`` (move)
   * - register skew, SS
     - 63.4 (397.8 to 461.2)
     - 50.3 (413.0 to 463.3)
   * - register skew, FF
     - 44.9
     - 42.2
   * - setup WNS, SS
     - +35.1
     - +34.6
   * - hold WNS, SS
     - +20.1
     - +21.4
   * - setup WNS, FF
     - +171.3
     - +179.0
   * - hold WNS, FF
     - +4.0
     - +1.2
   * - cells
     - 132,957
     - 133,053
   * - routing violations
     - 0
     - 0

With the move the register skew at SS falls by 13.1 ps to 50.3 ps, still
0.3 ps over the 50 ps aimed at. The earliest register is now on the lane 1
GHASH branch (413.0 ps) and the latest on the ungated branch (463.3 ps).
Setup at SS is 0.5 ps lower, and hold at FF 2.8 ps lower, both positive.
The flow's figures are not the sign-off's (R23's setup at SS is +35.1 ps
here against +25.2 ps in its sign-off run), so the sign-off's slack of
the moved database is not known.

Not run
-------

- No sign-off run, view, GDS check or ECO was made on the moved database,
  so the flow keeps ``CTS_LEAF_MOVE=no`` as its default and the R23 and
  R24 databases are unchanged.
- R25's stages up to global routing ran at six threads and R23's at
  fourteen, so part of the difference in the repair figures may come from
  the thread count.
- Nothing after the move checks the load, slew or hold of the leaf nets
  that it changes beyond the stage reports above, which show no new
  violation.
