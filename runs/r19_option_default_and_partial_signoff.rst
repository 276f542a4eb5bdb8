.. ============================================================================
.. r19_option_default_and_partial_signoff.rst : option as default, partial sign-off
.. ============================================================================

===================================================================
R19 Repair on the Final Global Routes as the Default, Partly Judged
===================================================================

R18 routed, as a flow option, a second repair on the final global routes
(``GRT_SLEW=yes``) with the Vt ECO on the first detailed route
(``ROUTE_REPAIR=no``) to a final database, which saves the second detailed
route of the closed half and brings that half to about 5.8 hours. R19 makes
that the flow's default, mends the stage reports' slack summary, and judges
the option's final database (``build/flow_next``, R18) by the sign-off
classes that its new routing can change. It does not run ``make
signoff-closed`` in one piece: when the defaults were committed (commit
``31c728d``, 12:54 UTC) this working session had less time left than the
closed half's 5.8 hours, so that run waits for a session of its own.

Changes
-------

Commit ``31c728d``:

- ``flow/flow.mk``: ``GRT_SLEW ?= yes`` and ``ROUTE_REPAIR ?= no``.
  ``GRT_SLEW=no ROUTE_REPAIR=yes`` builds the release 1.0 flow. Since both
  flows' stage scripts are otherwise those of R18, the option's databases in
  ``build/flow_next`` were built by the new defaults' stages from release
  1.0's global routing database; whether a run from a clean checkout
  repeats them byte for byte has not been tried. The stamps of
  ``build/flow_next`` were written by the scripts of R18, so make there
  would now rebuild from the clock trees on.
- ``flow/corner_reports.tcl``: with no failing path, the summary
  (``*_timing.txt``) took the slack of the first path group's path; it now
  takes the worst over the paths of every group, and stops with an error if
  no path is timed. The stage path reports (``*_setup_*.rpt``,
  ``*_hold_*.rpt``) now give the worst path first (``-sort_by_slack``). The
  report script changes no database; every stage from the clock trees on
  sources it, so its stamps change.

The report script was run on the option's clock tree database
(``build/flow_next/4_cts.odb``, ``flow/stage_report.tcl`` with placement
estimates, four threads, 2 minutes, in ``build/exp/crtest``):

.. code-block:: text

   corner check    WNS (ps)   before the fix (same database, release 1.0's report)
   slow   setup         0.9   157.9
   slow   hold         19.8    19.8
   fast   setup       216.3   274.2
   fast   hold          1.6     1.6

The setup report at SS now opens with that +0.9 ps path
(``u_kdf.u_sha256.schedule_carry[1]``); the old report opened with the
first group's path from ``g_lane[0].u_lane.number_length[1]``.

GDS of the option's final database
----------------------------------

``build/flow_next`` held no GDS, and its stamps predate the report fix, so
``make`` would have rebuilt it from the clock trees. The GDS rule's two
commands (``generate_klayout_tech.py`` and KLayout's ``def2stream.py``,
``flow/flow.mk``) were run by hand on ``build/flow_next/6_final.def``; the
stream ended with ``No orphan cells in the final layout``.

Partial sign-off of the option's final database
-----------------------------------------------

``signoff run signoff/qid.toml -D flow_out=build/flow_next -j 14 --only
slack,electrical,clocks,drc,routing,lvs --out build/signoff/next`` ran at
commit ``31c728d`` from 14:17 UTC, alone on the machine. These are the
classes that the new global routing repair, the single detailed route and
the Vt ECO on it can change; the floorplan, the grid, the macros, the tree's
structure and the RTL are those of release 1.0. The run's lines:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 1319 s
   PASS  drc          3 of 3 items passed, 1563 s
           note: the deck ran on 166 of the die's 828 windows; --seed draws others
   PASS  electrical   13 of 13 items passed, 3490 s
   PASS  slack        45 of 45 items passed, 3492 s
   PASS  clocks       16 of 16 items passed, 5709 s

   FAIL  routing      5 of 6 items passed, 7135 s
           fail rules/Metal_Spacing/M1: 6 in .../routing/violations.txt
   SIGNOFF FAIL qid (not signed off): 5 passed; failed: routing; not run: ...

The run took 1 h 59 min, largest process 12.3 GB. The routing class's
checker found six M1 spacing markers at three places, each a pair of a net
against a net and the same net against a cell, which the detailed router
had not reported (0 violations at R18):

.. code-block:: text

   Metal Spacing/M1: _018073_ and _018078_ at 5.549 92.389 um
   Metal Spacing/M1: _018073_ and inst:_121391_ at 5.524 92.385 um
   Metal Spacing/M1: _042665_ and _042667_ at 230.891 10.309 um
   Metal Spacing/M1: _042665_ and inst:_144971_ at 230.866 10.305 um
   Metal Spacing/M1: _043996_ and _043997_ at 210.911 20.471 um
   Metal Spacing/M1: _043996_ and inst:_146335_ at 210.886 20.476 um

The cause has not been looked for. Release 1.0's closed database, routed a
second time by the repair on the routed database, had none. Cells that the
Vt ECO swaps after the only detailed route, or that the route cleanup
moves, are the first suspects; this is unchecked. So the new defaults build
a database that fails the sign-off's routing class as it stands. The clock
class's skew figures were not read out of the run's folder.

The worst slack of each kind, read from the run's ``timing/*/*/sta.tsv``
(the least value of each check over every path group):

.. list-table:: Sign-off timing, option's final database against release 1.0
   :header-rows: 1

   * - Figure
     - Option (R19, ``build/flow_next``)
     - Release 1.0 closed database (R15)
   * - setup at SS, ``func``
     - +33.5 ps (``g_lane[0].u_lane.number_work[29]``)
     - +32.1 ps
   * - hold at SS
     - +21.6 ps (``u_kdf.results[279]``, scan input)
     - not read for this table
   * - hold at FF, both modes
     - +4.0 ps (``g_lane[1].u_lane.staging_read_data[43]``, scan input)
     - +5.3 ps
   * - removal at FF, ``shift``
     - +11.4 ps (``u_core_reset_sync.first_stage``)
     - not read for this table

The flow's own timing of the same database (R18) read hold at FF +0.6 ps;
the sign-off reads +4.0 ps on a different endpoint. Its setup at SS equals
the flow's +33.5 ps.

Not run
-------

- ``make signoff-closed`` in one piece from a clean checkout with the new
  defaults: not run (about 5.8 hours by the stage times of R18).
- A whole ``signoff run signoff/qid.toml`` of the option's final database:
  not run. Left out of the partial run: lock, size, design, structure,
  equiv, bench, coverage, crossings, placement, rtl, gatesim, grid,
  mutants, parasitics, corners, macros, constrained, exceptions, sdc,
  power, ir and goals, none of them judged on this database.
- The update's headroom (``make eco-headroom``), the views and the own
  checks on the option's final database, and the ECO on it: not run.
- The release 1.0 databases and their sign-off stand as recorded in R15 to
  R18; ``runs/signoff.csv`` is unchanged.
