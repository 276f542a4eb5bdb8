.. ============================================================================
.. release.rst : release notes of the qid block
.. ============================================================================

=================
qid Release Notes
=================

1 Release 1.1
=============

Release 1.1 of the qid block hands over two routed databases: the closed
database of commit ``6a23c14``, built from synthesis to GDS by ``make
signoff-closed`` in one piece from a clean checkout (run R23), and the ECO
database, which takes the specification's late kit update on it by ``make
signoff-eco`` at commit ``f6240d3`` (run R24). The views of the closed
database were written at ``f6240d3``, whose only change to them is the
reader of the ``shift`` constraints. The commits after ``f6240d3`` change
documents, run records, the layout picture and one testbench comment
only.

2 Sign-off
==========

Each database has ``SIGNOFF PASS`` from a whole recorded run and from a
whole ``--release`` run (R26). The following table gives the main figures.
Setup is at SS (0.63 V, 100 C) and hold at FF, with 5% OCV, the
specification's uncertainties and extracted wiring. The ECO database is
extracted with the updated wire capacitance.

===========================  ==========================  ==========================
Figure                       Closed database             ECO database
===========================  ==========================  ==========================
Configuration                ``signoff/qid.toml``        ``signoff/qid_eco.toml``
Database                     ``6_final.odb`` (R23)       ``eco/7_eco.odb`` (R24)
Recorded run, commit         R23, ``6a23c14``            R24, ``f6240d3``
Release run, commit          R26, ``d567e3b``            R26, ``1c52e18``
Release verdict              ``SIGNOFF PASS``, 29        ``SIGNOFF PASS``, 30
                             checks                      checks
Setup WNS, func, SS          +25.2 ps                    +11.8 ps
Hold WNS, FF, both modes     +4.0 ps                     +6.4 ps
Static drop, VDD and VSS     1.780%, 1.600%              1.787%, 1.607%
Power on the workload        183.0 mW                    184.8 mW
Register skew, SS            63.4 ps                     66.6 ps
Cells, cell area             132,957, 15,488 um2         132,974, 15,740 um2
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

- ``make signoff`` has not run as one invocation. Its halves ran as R23 and
  R24, with the closed database's views written again between them.
- The register skew at SS is over the 50 ps aimed at (table above). The
  sign-off's clock checks pass, and the port registers are within their
  bound. Moving the registers that the tree builder hangs above the leaves
  of their branch (``CTS_LEAF_MOVE=yes``) gave 50.3 ps on a final database
  built from R23's placement (R25, the flow's clock report), which has not
  been signed off.
- The block has 132,957 standard cells in the closed database against the
  specification's estimate of about 52,000.
- Two pin access points of the kind that R20 blocked are left open, since
  no routing has used them.
- The design's known weaknesses are given in *qid Design Review Log*, section
  2, and the testbench's limits and the surviving mutants in *qid
  Verification Plan*, sections 2.2 and 3.

5 Release 1.0
=============

Release 1.0 handed over the closed database of run R14 (flow of commit
``7302fbb``, signed off at ``9533049``) and its ECO database of run R17
(commit ``a0a2d23``), each with ``SIGNOFF PASS`` from a ``--release`` run.
A chip team that holds its views should note two faults that release 1.1
mends:

- Its RTL takes the core reset, with its asynchronous assertion, as plain
  data into several ``pclk`` flops of the register handshake (and
  ``presetn`` likewise into ``clk``). A ``rst_n`` that falls near a ``pclk``
  edge during a core-register access can let the access's write land after
  the reset and hang every later core-register access until ``presetn`` is
  pulsed.
- Its ``shift`` constraints hold every clock gate's SE at 1, and OpenSTA
  clocks no register behind such a gate, so a timer that reads its hand-off
  ``qid_shift.sdc`` as written leaves those registers untimed in ``shift``.
