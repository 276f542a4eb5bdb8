.. ============================================================================
.. release.rst : release notes of the qid block
.. ============================================================================

=====================
qid Release 1.0 Notes
=====================

1 Release
=========

Release 1.0 of the qid block hands over two routed databases: the closed
database, built by the flow stages of this repository from the frozen RTL,
and the ECO database, which takes the specification's late kit update on the
closed one. Both carry ``SIGNOFF PASS`` from a whole ``signoff run
--release``. The release is made at commit ``a0a2d23``, whose flow scripts,
constraints and sign-off configurations built and judged the ECO database.
The closed database was built with the flow scripts of commit ``7302fbb``,
which ``a0a2d23`` leaves unchanged for every stage up to the final database.
The commits after ``a0a2d23`` add this record and its documents only.

2 Sign-off
==========

The following table gives the runs that sign off each database and their main
figures. Setup is at SS (0.63 V, 100 C) and hold at FF, with 5% OCV, the
specification's uncertainties and extracted wiring. The ECO database is
extracted with the updated wire capacitance.

===========================  ==========================  ==========================
Figure                       Closed database             ECO database
===========================  ==========================  ==========================
Configuration                ``signoff/qid.toml``        ``signoff/qid_eco.toml``
Database                     ``6_final.odb`` (R14)       ``eco/7_eco.odb`` (R17)
Release run, commit          R16, ``9533049``            R17, ``a0a2d23``
Verdict                      ``SIGNOFF PASS``, 29        ``SIGNOFF PASS``, 30
                             checks                      checks
Setup WNS, func, SS          +32.1 ps                    +2.8 ps
Hold WNS, FF                 +5.3 ps                     +5.8 ps
Static drop, VDD and VSS     1.779%, 1.579%              1.786%, 1.586%
Power on the workload        183.4 mW                    185.2 mW
Cell area                    15,561 um2                  15,813 um2
Routing violations           0                           0
===========================  ==========================  ==========================

3 Hand-off
==========

The hand-off files are built by make into the flow's output folder
(``build/flow`` unless ``FLOW_OUT`` moves it), as listed in the following
table. *qid Integration Notes* describes them for the chip.

==============================  ======================================  ======================
Files                           Content                                 Target
==============================  ======================================  ======================
``6_final.odb``,                closed routed database and its GDS      ``make flow-final``,
``6_final.gds``                                                         ``make flow-gds``
``views/*``                     LEF abstract, GDS, netlists, SPEF and   ``make views``
                                Liberty at SS and FF, SDC of ``func``
                                and ``shift``, of the closed database
``eco/7_eco.odb``,              ECO database, GDS, netlist, SPEF with   ``make eco``
``7_eco.gds``, ``7_eco.v``,     the updated rules, SDC
``7_eco.spef``, ``7_eco.sdc``
``eco/views/*``                 the views above, of the ECO database    ``make eco-views``
==============================  ======================================  ======================

4 Open Items
============

The following items are open at this release. They are listed in the
README too.

- ``make signoff`` and ``make eco`` have not run in one piece from a clean
  checkout. The flow from synthesis, the ECO and the two sign-off runs take
  longer than one working session, so the databases above were built stage
  by stage by make, and the ECO's repair and Vt steps were carried over from
  R16 to R17 by renaming their database.
- ``runs/signoff.csv`` holds the ECO database's figures from R16's whole run
  of it before one net was routed again. The R17 release run's figures lay
  within the record's bounds. A recorded run after the wiring step was
  killed for memory.
- The register skew at SS is 66.5 ps on the closed database and 67.8 ps on
  the ECO database (the sign-off's ``clock_skew_ns``), over the 50 ps aimed
  at. Sign-off passes, and the port registers are within their bound.
- The flow's stage reports give the first path group's slack, not the
  worst, when no path fails (``flow/corner_reports.tcl``).
- The block has 133,615 standard cells in the closed database against the
  specification's estimate of about 52,000.
- The design's known weakness in the received-range pool and the testbench's
  limits are given in *qid Verification Plan*, section 3.
- The RTL of this release takes the core reset, with its asynchronous
  assertion, as plain data into several ``pclk`` flops of the register
  handshake (and ``presetn`` likewise into ``clk``). A ``rst_n`` that falls
  near a ``pclk`` edge during a core-register access can let the access's
  write land after the reset and hang every later core-register access
  until ``presetn`` is pulsed. Commit ``6a23c14`` mends it.
- The ``shift`` constraints of this release hold every clock gate's SE at 1,
  and OpenSTA clocks no register behind such a gate, so a timer that reads
  the hand-off ``qid_shift.sdc`` as written leaves those registers untimed
  in ``shift``. Commit ``6a23c14`` mends it.

5 After the Release
===================

Run R18 (commit ``ae2866d``, which leaves every stage script of ``a0a2d23``
unchanged and splits ``make signoff`` into ``make signoff-closed`` and
``make signoff-eco``) ran ``make signoff-eco`` in one piece from a clean
checkout, with the closed database's stages current in the build folder and
the ECO's outputs removed. It rebuilt the ECO database byte for byte as
above (DEF, netlist and SDC equal; the SPEF and GDS differ only in their
time stamps), and its whole ``signoff run signoff/qid_eco.toml --record``
gave ``SIGNOFF PASS`` with figures equal to the recorded ones. This answers
the second open item above and half of the first; ``make signoff-closed``
in one piece is still open (about 7.2 hours by its stage times).


Run R19 (commit ``31c728d``) made the flow option of R18 the default
(``GRT_SLEW=yes ROUTE_REPAIR=no``), so the flow no longer builds the
databases of this release by default; ``GRT_SLEW=no ROUTE_REPAIR=yes``
still does. The option's final database passed five of the six sign-off
classes that its routing can change (slack, electrical, clocks, drc and
lvs, by ``signoff run --only``) and failed the routing class on six M1
spacing markers that the router had not reported; it has had no whole run.
The same commit answers the fourth
open item above: the stage reports give the worst slack over every path
group.

Run R20 (commit ``82aee5d``) found the cause of those six markers: a via at
the lower end of pin C of A2O1A1Ixp33, whose M1 enclosure meets the corner
of the cell's Y stub and which the router's patch runs into Y. Every
detailed route now keeps off that access point by a V1 cut blockage,
removed before the database is written. The block routed again from the
same global routing database passed the same six classes, routing among
them, by ``signoff run --only``; it has had no whole run. Since the ECO's
routing and the release 1.0 flow's second route keep off the access point
too, the databases of this release are rebuilt from its own commit, not
from later ones.

Run R21 (commit ``a419c72``) ran ``make signoff-closed`` in one piece from a
clean checkout: the present flow built the closed database from synthesis
to GDS, byte for byte the final database of R20, and its whole ``signoff
run signoff/qid.toml --record`` gave ``SIGNOFF PASS`` (setup at SS +33.5
ps, hold at FF +4.0 ps, IR 1.780% VDD). The own checks passed and the views
were built in the same invocation, which took 5 hours 8 minutes. The ECO
has not yet run on that database, so the late update as signed off is still
this release's ECO database.

Run R22 (commit ``f45df79``) took the late update by ECO on the R21 closed
database. Its ECO steps, views and own checks ran through (0 banned
instances, 290 further changes), but its sign-off run stopped with the
working session and gave no verdict.

Run R23 (commit ``6a23c14``) built and signed off the closed database of
the RTL with the reset crossings mended and of the ``shift`` constraints that
clock the gated registers (``SIGNOFF PASS``, setup at SS +25.2 ps, hold at FF
+4.0 ps in both modes, IR 1.780% VDD). Run R24 (commit ``f6240d3``) took
the late update by ECO on it (0 banned instances left, 330 further changes)
and its whole sign-off run gave ``SIGNOFF PASS`` (setup at SS under the
updated capacitance +11.8 ps, hold at FF +6.4 ps, IR 1.787% VDD).
