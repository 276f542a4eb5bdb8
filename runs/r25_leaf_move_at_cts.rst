.. ============================================================================
.. r25_leaf_move_at_cts.rst : register move to leaf nets, to global routing
.. ============================================================================

======================================================
R25 Register Move to Leaf Nets, Through Global Routing
======================================================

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
baseline. The tree stages took 11 minutes beside the release run of R26.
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
estimates wires from placement at every stage. The skew that remains (51.3 ps) runs from the lane 1 GHASH
branch (431.6 ps) to the ungated branch's latest register (482.9 ps), and
is still over the 50 ps aimed at. R23's own figure goes from 69.9 ps at
the tree stage (this report) to 63.4 ps on the routed database (the
sign-off's measure), so the two measures differ and the routed figure with
the move is not known.

Not run
-------

- No detailed route, sign-off or ECO was run with the move, so
  the flow keeps ``CTS_LEAF_MOVE=no`` as its default and the R23 and R24
  databases are unchanged.
- R25's stages ran at six threads and R23's at fourteen, so part of the
  difference in the repair figures may come from the thread count.
- Nothing after the move checks the load, slew or hold of the leaf nets
  that it changes beyond the stage report above, which shows no new
  violation.
