.. ============================================================================
.. index.rst : table of qid implementation runs
.. ============================================================================

========
qid Runs
========

Each run that decided something is listed in the following table, failed
runs included, with a record of its own. Timing is at the slow corner (SS,
0.63 V, 100 C) in ``func`` mode with 5% OCV and 28 ps setup uncertainty.
Before the clock tree, clocks are ideal and wires are estimated from
placement, and the SRAM timing rests on their typical-only Liberty with a 10%
derate, so every figure here is an estimate.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cells
     - Cell area (um2)
   * - :doc:`r01_synthesis`
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 109,353
     - 12,780
   * - :doc:`r02_placement_stand_in`
     - detailed placement, failed (DPL-0036)
     - -7,596 (global)
     - -3,352 (global)
     - -2.5
     - not run
     - not run
     - 47,140
     - n/a
   * - :doc:`r03_detailed_placement`
     - detailed placement
     - -31.0
     - -0.058
     - +17.3 (ideal clocks)
     - not run
     - not run
     - 123,418
     - n/a

   * - :doc:`r05_clock_tree_global_route`
     - global route, repair unfinished
     - -350.7
     - -112.3
     - -17.6 (SS), -46.1 (FF)
     - 0
     - not run
     - 130,294
     - n/a
   * - :doc:`r06_global_route_layers`
     - global route, two flows
     - -40.0 (after repair)
     - -4.3
     - -31.3 (FF)
     - 0
     - not run
     - 132,280
     - n/a
   * - :doc:`r07_route_and_signoff`
     - GDS and whole sign-off
     - -22.0 (extracted)
     - -0.50
     - -17.1 (FF, scan inputs)
     - 0
     - deck 0, router check 2
     - 132,280
     - 15,406
   * - :doc:`r08_power_grid`
     - detailed placement, new grid and drop analysis
     - -13.1 (placement)
     - -0.03
     - 23.5 (ideal clocks)
     - n/a
     - not run
     - 126,043
     - n/a
   * - :doc:`r09_register_names`
     - detailed placement, rtl and equiv checks
     - -13.1 (placement)
     - -0.03
     - 23.5 (ideal clocks)
     - n/a
     - not run
     - 126,043
     - n/a
   * - :doc:`r10_clock_trees`
     - clock trees
     - +0.9
     - 0.00
     - 1.6 (FF)
     - n/a
     - not run
     - 132,489
     - n/a
   * - :doc:`r11_rebuild_global_route`
     - global route
     - -50.6
     - -2.03
     - 9.0 (FF)
     - 0
     - not run
     - 133,166
     - n/a
   * - :doc:`r12_detailed_route_and_repair`
     - final database and GDS, sign-off checks run alone
     - -15.0
     - -0.05
     - 5.5 (FF)
     - 0
     - 0 (router)
     - 133,209
     - n/a
   * - :doc:`r13_routed_eco_and_grid_fill`
     - Vt ECO and M7 fill, whole sign-off run; fixes judged with ``--only``
     - -3.4 (+34.2 with the fixes)
     - -0.003
     - 5.5 (FF)
     - 0
     - 28 markers, 16 with the fixes
     - 133,209
     - n/a
   * - :doc:`r14_slew_risk_and_strap_ends`
     - routed repair to GDS by make, whole sign-off run
     - +32.1
     - 0
     - 5.3 (FF)
     - 0
     - 0
     - 133,615
     - 15,561
   * - :doc:`r15_signoff_pass_and_eco`
     - whole sign-off run of the R14 database, SIGNOFF PASS
     - +32.1
     - 0
     - 5.3 (FF)
     - 0
     - 0
     - 133,615
     - 15,561
   * - :doc:`r15_signoff_pass_and_eco`
     - late kit update by ECO, routed again, sign-off of slack only
     - -14.2 (updated capacitance)
     - -0.014
     - 5.8 (FF)
     - 0
     - 0 (router)
     - 133,633
     - n/a
   * - :doc:`r16_eco_clock_leaf_and_signoff`
     - late kit update by ECO with clock leaf Vt, routed again
     - +2.8 (updated capacitance)
     - 0
     - 4.0 (FF)
     - 0
     - 0 (router)
     - 133,633
     - n/a

   * - :doc:`r17_eco_route_fix_and_release`
     - ECO wiring step, whole release sign-off of the ECO database, SIGNOFF PASS
     - +2.8 (updated capacitance)
     - 0
     - 5.8 (FF)
     - 0
     - 0
     - 133,633
     - 15,813
   * - :doc:`r18_one_piece_eco_and_flow_time`
     - ``make signoff-eco`` in one piece, whole recorded sign-off of the ECO
       database, SIGNOFF PASS; second repair on the final global routes,
       routed to a final database (flow timing, not signed off)
     - +2.8 (ECO, updated capacitance); +33.5 (option, final)
     - 0; 0
     - 5.8 (FF); 0.6 (FF, option, final)
     - 0; none reported by the incremental route
     - 0; 0 router violations
     - 133,633; 133,748
     - 15,813; n/a

   * - :doc:`r19_option_default_and_partial_signoff`
     - repair on the final global routes made the default; its final
       database (R18) judged by ``signoff run --only``
       slack,electrical,clocks,drc,routing,lvs
     - +33.5 (sign-off, SS)
     - 0
     - 4.0 (FF, sign-off)
     - n/a (not run again)
     - drc pass (166 of 828 windows); routing FAIL, 6 M1 spacing markers
     - 133,748
     - n/a

   * - :doc:`r20_m1_access_blockage`
     - cause of the M1 markers (a pin access point of A2O1A1Ixp33) blocked
       during detailed routing; routed again from the R18 global routes and
       judged by ``signoff run --only``
       slack,electrical,clocks,drc,routing,lvs
     - +33.5 (sign-off, SS)
     - 0
     - 4.0 (FF, sign-off)
     - n/a (not run again)
     - drc pass (166 of 828 windows); routing pass, 0 markers
     - 133,748
     - n/a

   * - :doc:`r21_one_piece_closed`
     - ``make signoff-closed`` in one piece from a clean checkout at
       ``a419c72``: whole ``signoff run signoff/qid.toml --record``,
       SIGNOFF PASS; own checks, views and headroom beside it
     - +33.5 (sign-off, SS)
     - 0
     - 4.0 (FF, sign-off)
     - 0 (final global route)
     - drc pass (166 of 828 windows); routing pass, 0 violations
     - 133,748
     - 15,574

   * - :doc:`r22_eco_on_r21`
     - ``make signoff-eco`` on the R21 closed database (``f45df79``): ECO
       steps, views and ``eco-check`` to the end (0 banned instances, 290
       changes beyond replacement); sign-off refused ``--release`` with
       ``--record``, and the recorded run stopped with the session, no
       verdict
     - +3.1 (flow, SS, updated rules)
     - 0
     - 3.5 (FF, flow)
     - n/a
     - 0 violations (ECO router)
     - 133,768
     - n/a

   * - :doc:`r23_reset_crossings_closed`
     - ``make signoff-closed`` in one piece from a clean checkout at
       ``6a23c14`` (reset crossings by plain synchronizers, SE of the clock
       gates held at 0 in ``shift``): whole ``signoff run signoff/qid.toml
       --record``, SIGNOFF PASS; views failed on the new SE warning and were
       written again at ``f6240d3``
     - +25.2 (sign-off, SS)
     - 0
     - 4.0 (FF, sign-off, both modes)
     - 0 (final global route)
     - drc pass (166 of 828 windows); routing pass, 0 violations
     - 132,957
     - 15,488

   * - :doc:`r24_eco_on_r23`
     - ``make signoff-eco`` on the R23 closed database at ``f6240d3``: 0 of
       8,515 banned instances left, 330 further changes (0.25%); whole
       ``signoff run signoff/qid_eco.toml --record``, SIGNOFF PASS
     - +11.8 (sign-off, SS, updated rules)
     - 0
     - 6.4 (FF, sign-off, both modes)
     - n/a
     - routing pass, 0 violations
     - 132,974
     - 15,740

   * - :doc:`r25_leaf_move_at_cts`
     - final stage on a copy of R23's placed database with
       ``CTS_LEAF_MOVE=yes`` at ``2fda9f1`` and ``1c52e18``: 3 registers
       moved to a leaf net, register skew at SS 63.4 to 50.3 ps on the
       final database (flow's clock report, extracted wiring); not signed
       off
     - +34.6 (flow's final report, SS)
     - 0
     - 1.2 (FF, flow's final report)
     - 0
     - 0 (router)
     - 133,053
     - n/a

   * - :doc:`r26_release_runs`
     - ``make release-closed`` at ``d567e3b`` on the R23 closed database
       and ``make release-eco`` at ``1c52e18`` on the R24 ECO database:
       ``SIGNOFF PASS`` for both (29 and 30 checks), figures equal to the
       record
     - +25.2 and +11.8 (sign-off, SS)
     - 0
     - 4.0 and 6.4 (FF, sign-off)
     - n/a
     - routing pass, 0 violations
     - 132,957 and 132,974
     - 15,488 and 15,740

The bench, mutant and model runs that decided the RTL are recorded in
:doc:`r04_bench_and_mutants`.
