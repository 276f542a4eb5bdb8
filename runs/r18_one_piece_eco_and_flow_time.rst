.. ============================================================================
.. r18_one_piece_eco_and_flow_time.rst : ECO half in one piece, flow time
.. ============================================================================

==========================================================
R18 The ECO Half in One Piece, and the Closed Flow's Time
==========================================================

Release 1.0 left two runs open: ``make signoff`` and ``make eco`` in one
piece from a clean checkout, and a recorded whole sign-off run of the ECO
database after its wiring step. R18 splits ``make signoff`` into its two
halves, runs the ECO half in one piece, measures where the closed half's
time goes, and tries, as a flow option judged at global routing, a repair
on the final global routes that would let the closed half drop its second
detailed route. The scripts of the option and the probes are in commit
``4dc19a0``, which also has ``signoff-closed`` start its sign-off run as
soon as the final database and GDS exist.

Two halves
----------

``make signoff`` ran the whole flow, the closed database's sign-off, the ECO
and the ECO database's sign-off in one invocation. From the stage times of
R12 to R17 that comes to about fourteen hours, longer than a working
session, whose runs all end with it. Commit ``ae2866d`` gives each half a
target of its own, and ``make signoff`` runs both:

- ``make signoff-closed``: every stage to GDS, the views, the update's
  headroom, the routed picture, the whole ``signoff run signoff/qid.toml
  --record`` and the own checks;
- ``make signoff-eco``: ``make eco eco-views eco-check`` and the whole
  ``signoff run signoff/qid_eco.toml --record``.

``signoff-eco`` takes the closed database that ``build/`` holds (here a link
to a folder outside the checkout; every stage is judged by its inputs'
content, so a checkout laid anew rebuilds nothing that has not changed).

The ECO half in one piece
-------------------------

``make signoff-eco THREADS=7`` ran at commit ``ae2866d`` in a checkout of
its own (a git worktree, its ``build`` linked to the build folder), with the
closed database's stages current in ``build/flow`` and every output of the
ECO moved aside first (``build/flow/eco`` renamed, the ECO's six stamps
deleted), so that each ECO step ran. Nothing else ran in that checkout;
global routing probes (below) ran beside it from another.

.. list-table:: ``make signoff-eco``, one invocation (wall clock, UTC)
   :header-rows: 1

   * - Step
     - From
     - To
     - Minutes
   * - extraction, repair session (its detailed routing 61 min, peak
       31.8 GB), extraction, Vt step
     - 02:40
     - 04:07
     - 86
   * - wiring step (router 27 min, peak 24.5 GB)
     - 04:07
     - 04:42
     - 35
   * - report step (checker over the die)
     - 04:42
     - 04:54
     - 11
   * - GDS, views, ``eco-check``
     - 04:54
     - 05:10
     - 16
   * - whole ``signoff run signoff/qid_eco.toml --record`` at seven jobs
     - 05:10
     - 07:44
     - 154

The ECO repeats exactly. Against R17's outputs, kept aside, the repair
session's and the Vt step's netlists, SDC and DEF, and the final
``7_eco.def``, ``7_eco.v`` and ``7_eco.sdc`` are byte for byte the same;
``7_eco.spef`` differs only in its ``*DATE`` line, and ``7_eco.gds`` (same
size) only in the time stamps of its library and structure headers (a
record-by-record comparison of the 28,157,423 records found 1 BGNLIB and
263 BGNSTR records changed and nothing else). The wiring step found and
cleared the same two markers against VSS on net26868, the report step's
timing table equals R17's, and ``eco-check`` read 0 banned instances of
8,513 and 380 further changes (0.28%) again.

The whole invocation took 303 minutes (5 hours 3 minutes, 02:40:32 to
07:43:52) and its largest process held 32.5 GB (the ECO's repair session).
The sign-off run ended:

.. code-block:: text

   PASS  slack        45 of 45 items passed, 3895 s
   PASS  clocks       16 of 16 items passed, 7762 s
   PASS  ir           2 of 2 items passed, 8203 s
   PASS  macros       15 of 15 items passed, 8305 s
   PASS  routing      6 of 6 items passed, 9173 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   figures: ... cell_area_um2=15813 wire_length_um=1.3616e+06 power_mw=185.22 period_ns=0.941
            setup_slack_ns=0.002849 hold_slack_ns=0.005838 ...
   SIGNOFF PASS qid_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The recorded figures of ``qid_eco`` in ``runs/signoff.csv`` are now those of
a whole run of the ECO database after its wiring step. They equal the rows
that R16's run had written, so the file is unchanged. With the release run
of R17 this is the second whole ``SIGNOFF PASS`` of the ECO database.

The closed half's time
----------------------

The closed half has not run in one piece. Its stages, timed at earlier runs
and, for global routing, by a probe of R18 (the stage's script run on the
closed database's clock tree database at four threads, each heavy command
wrapped with a timer, ``scripts/stage_timer.tcl``, in ``build/exp``):

.. list-table:: Closed half, stage times (minutes)
   :header-rows: 1

   * - Stage
     - Minutes
     - Source
   * - synthesis to detailed placement
     - 13
     - R07
   * - clock trees
     - about 20
     - R12
   * - global routing with its repair
     - 67.5
     - R18 probe: the two global routes 13.5 and 14.7, ``repair_design``
       10.5, setup repair 19.8, hold repair 2.5, reports and checks 6.5
   * - detailed routing
     - 66
     - R12
   * - repair on the routed database, the block routed again
     - 100
     - R14
   * - Vt ECO with its extraction, fill, final database, GDS
     - about 15
     - R14
   * - final timing and clock reports; views; headroom and picture
     - 26; about 14; not timed
     - log times of R14; the ECO database's views at R18
   * - whole sign-off run
     - 146 to 159
     - R14 to R17

To the GDS that is about 280 minutes, and with the sign-off about 430, or
about 7.2 hours, now that ``signoff-closed`` starts the sign-off as soon as
the final database and its GDS exist and makes the reports, views, headroom,
picture and own checks beside it. A working session lasts eight hours and
its runs end with it, and its work has to be committed well before that, so
the closed half does not fit. The one stage that can go is the second
detailed route of the repair on the routed database, about 100 minutes,
which would bring the half to about 5.5 hours plus whatever takes the
repair's place. The next section looks for that.

The floorplan stages repeat exactly: a rebuild of ``2_1_floorplan`` to
``2_4_scan`` in another build folder (started by mistake, since a stamp
names its folder's path, and stopped at the power grid) gave databases
byte for byte equal to the closed database's.

Global routing: slews on the final routes
-----------------------------------------

The repair on the routed database was added at R12 and R14 for setup on
extracted wiring and for slews that the placement estimate missed. The
probe ``scripts/slew_probe.tcl`` listed every pin over a threshold on two
databases of release 1.0: the global routing database (``5_1_grt.odb``, on
its estimate) and the first detailed route (``5_route.odb``, on the
extraction that the repair on the routed database wrote at R14).
``scripts/slew_compare.py`` compared them net by net:

.. code-block:: text

   extracted: 288 nets over 240 ps, 11 over 320 ps
   estimate: 12 nets over 320 ps
   estimate over 150 ps: 285 of 288 catches, 4542 nets flagged
   estimate over 200 ps: 267 of 288 catches, 1139 nets flagged
   estimate over 220 ps: 239 of 288 catches, 547 nets flagged
   estimate over 240 ps: 162 of 288 catches, 225 nets flagged
   nets over the limit, (estimate, extracted) ps: (278, 332), (302, 332), (305, 334),
     (318, 323), (344, 349), (350, 370), (358, 335), (367, 355), (391, 361), (415, 384), (416, 361)

The estimate of the final global route foretells the extraction: every net
over the limit after detailed routing was near or over it on that estimate
already, and the global routing stage's own report had 40 pins over 320 ps.
The stage repairs on the estimate of its first route and then routes the
block again, so the nets that the new routes lengthen are never timed on
them. The cause is there, not in detailed routing.

Four ways to repair on the final global routes were tried at global
routing, each on the closed database's own clock tree or global routing
database, in ``build/flow_next`` and ``build/flow_next2``:

1. A second round in the global routing stage, with the incremental global
   route after each round. The incremental route of the first round stopped
   on ``GRT-0229`` (vertical edge usage 65533 at gcell (258, 212)), as at
   R08, and the stage fell back to a full route. In the second round the
   setup repair stopped on ``GRT-0228`` (horizontal edge usage 65469), since
   with the incremental route open the resizer routes each change as it
   goes. A second copy of this run, meant to leave out the second round's
   setup repair, ran while its script was being edited and stopped on
   ``invalid command name "globalpair_timing"``, a name that neither version
   of the script holds, so the tool evidently reads a script as it runs it;
   that run's figures are not used, and no script is edited while a run
   uses it.
2. ``flow/global_route_slew.tcl`` as a stage of its own after global
   routing, with a full global route after the repair (24.7 minutes at
   fourteen threads, beside the ECO's sign-off run). It fixed the 467 pins
   over 224 ps (672 buffers in 363 nets, 115 resized), and setup at SS came
   to -45.5 ps (136 endpoints) against -50.6 ps (222). The full route then
   moved every other net's route, and slews on its estimate got worse:

   .. code-block:: text

      pins over   200   224   240   280   320 ps   worst
      before     1139   467   225    47    12      415.5 ps
      after       872   214   136    69    30      583.8 ps

3. The same stage with the incremental global route opened on the routes
   read from the database. The setup repair stopped on ``GRT-0228`` again.
4. The same, with the changed nets estimated from their placement until the
   incremental route's end, as the repair on the routed database does. The
   stage ran without error in 7.0 minutes (peak 3.7 GB): 450 pins over
   224 ps repaired (526 buffers in 349 nets, 106 cells resized), setup
   repaired on 752 endpoints, 16 hold buffers. Setup at SS on the estimate
   of the final route came to -55.3 ps on 28 endpoints (TNS -447.5 ps),
   against -50.6 ps on 222 (TNS -2,028.1 ps); hold +24.6 ps at SS and
   +10.0 ps at FF.
5. The same with SLVT on the paths short of 35 ps within 20% of the cells
   (``swap_to_slvt``, as the repair on the routed database does), in 8.0
   minutes: 3,559 cells to SLVT (5,094 of 133,535, 3.8%), setup -55.7 ps on
   16 endpoints (TNS -359.0 ps), hold as in 4, 133,748 cells. This is the
   stage as committed.

Slews on the estimate of the final global route (``scripts/slew_probe.tcl``
at 200 ps; nets counted by their worst pin):

.. code-block:: text

   nets over                          200   224   240   280   320 ps   worst
   release 1.0 global route          1139   467   225    47    12      415.5 ps
   2. full route after the repair     872   214   136    69    30      583.8 ps
   4. incremental route               762    49    19     6     1      338.9 ps
   5. incremental route and SLVT      753    51    19     6     1      338.9 ps

The worst setup path at SS after 5 is lane 0's packet number decoding
(``number_work[30]``, a carry chain of 22 cells), already SLVT through its
logic: the swap timed it at +1.4 ps with its nets on placement estimates,
and the estimate of the route put it at -55.7 ps. Up to release 1.0 the
repair on the routed database brought the first detailed route's -60.0 ps
to -18.1 ps before the Vt ECO, and the Vt ECO, which also gives the flops at
both ends of a short path their SLVT twin, took it to +32.1 ps at sign-off.
Whether the Vt ECO alone closes it was then tried by routing the option
in detail (next section).

``GRT_SLEW=yes`` runs the stage (``make flow-grt-slew``) and
``ROUTE_REPAIR=no`` leaves out the repair on the routed database, so that
the Vt ECO takes the first detailed route. Neither is the default; the
defaults build the release 1.0 flow, stamp for stamp.

Detailed routing of the option
------------------------------

After the work above had landed, ``make FLOW_OUT=build/flow_next GRT_SLEW=yes
ROUTE_REPAIR=no flow-final`` ran at commit ``6f942ce`` on the same global
routing database, alone on the machine: 100 minutes from the slew stage to
the final reports, largest process 26.3 GB. The slew stage, run again, wrote
a database byte for byte equal to the one judged above. Detailed routing
took 67 minutes (peak 25.7 GB) and ended with 0 violations (49,563 after
its first iteration, as at R12). The flow's own timing, on extraction with
the kit's rules:

.. code-block:: text

   database                            setup SS     hold SS   hold FF   pins over 320 ps
   first detailed route (extraction)   -15.7 ps     +10.7 ps  +0.5 ps   none near the limit
   final (after the Vt ECO)            +33.5 ps     +10.7 ps  +0.6 ps   0
   release 1.0 final database          +32.1 ps     +19.2 ps  +5.3 ps   0

The first detailed route read -15.7 ps on 5 endpoints, where release 1.0's
read -60.0 ps on 60, and no pin was within 5% of the slew limit. The Vt ECO
gave 224 cells and 15 flops their SLVT twin (5,318 of 133,555 cells SLVT,
4.0%) and kept one flop for hold. Setup SS is the worst slack of the
``clk`` group in ``final_setup_slow.rpt``; the summary line of
``final_timing.txt`` gives the first path group's slack (+162.3 ps),
the reporting weakness listed above. Hold at FF is +0.6 ps against
release 1.0's +5.3 ps, a thin margin that the sign-off has not judged.

With this option the closed half would take about 13 + 20 + 68 + 8 + 67 +
15 minutes to the final database, about 3.2 hours, and with the sign-off
run about 5.8 hours. Neither ``make signoff-closed`` in one piece nor a
sign-off run of this database has been run; the defaults still build the
release 1.0 flow.

Not run
-------

- ``make signoff-closed`` in one piece: not run; by the stage times above
  it takes about 7.2 hours with the repair on the routed database.
- Any sign-off of the ``GRT_SLEW=yes ROUTE_REPAIR=no`` final database, its
  views, headroom under the kit's update and the ECO on it: not run.
- The flow's stage reports still give the first path group's slack when no
  path fails (``flow/corner_reports.tcl``); the stage reports of R18 all
  had failing setup paths, so their WNS is the worst, but the first path
  group's report (``grt_slew_setup_slow.rpt`` opens with the ``path delay``
  group) comes before the worst path.
- The probe runs in ``build/exp`` are not part of make; their scripts are
  committed (``scripts/stage_timer.tcl``, ``scripts/slew_probe.tcl``,
  ``scripts/slew_compare.py``). The timer ran as an uncommitted copy of the
  same wrapper with the stage script named in it; the committed probe and
  comparison were run again and gave the figures above.
