.. ============================================================================
.. r24_eco_on_r23.rst : the late update by ECO on the R23 closed database
.. ============================================================================

=============================================================
R24 The Late Update by ECO on the R23 Closed Database
=============================================================

R24 takes the late kit update on the R23 closed database with ``make
signoff-eco THREADS=8``, in the worktree of R23 moved to commit ``f6240d3``
once R23's run had ended. The closed stages were current there (``f6240d3``
changes only the views and the placement reports among the flow's files,
and make judges stages by content), so make began with the ECO's first
extraction. The views of the closed database were written again beside the
ECO's first steps (``make views flow-route-image``), since R23's invocation
had failed on them.

ECO steps
---------

The steps took these times (UTC, from the files' times):

.. list-table:: ``make signoff-eco`` on R23
   :header-rows: 1

   * - Step
     - Ended
     - Minutes
   * - extraction of the closed database with the updated rules
     - 00:55
     - 1
   * - repair session (replacement, repair, incremental placement and
       routing; its detailed routing 34.4 min, peak 31.5 GB)
     - 01:38
     - 43
   * - extraction of the repaired database
     - 01:40
     - 2
   * - Vt step
     - 01:44
     - 4
   * - wiring step (no net routed again)
     - 01:47
     - 3
   * - report step (checker over the die, timing on a new extraction)
     - 01:53
     - 6
   * - GDS, views, ``eco-check``
     - 02:03
     - 10

The router reached 0 violations (51,007 after its first iteration). The
wiring step found no marker against a power or ground shape (601 markers
in all, between signal wires and cell pins) and routed no net again.

The update bans 8,515 instances of the R23 closed database (XOR2xp5 2,466,
XNOR2xp5 5,834, MAJIxp5 184, CKINVDCx5p33 25, CKINVDCx6p67 6). ``make
eco-check``:

.. code-block:: text

   banned instances            8515                          0                             0                             pass
   standard cells              132957                        132974                                                      pass
   replacement cells           8515                          8515                                                        pass
     added                                                   17                                                          pass
     removed                                                 0                                                           pass
     resized                                                 313                                                         pass
     moved                                                   0                                                           pass
   changed beyond replacement                                330 (0.25%)                   6647 (5%)                     pass
   eco_check: PASS

Macros, pins, die and core are unchanged. The Vt step took 35 logic cells,
24 flops and three slew drivers to SLVT. The report step's table (flow
timing, ps):

.. code-block:: text

   scene        state                  setup WNS  setup TNS failing  hold WNS   hold TNS failing
   func_slow    closed                       5.4        0.0       0      35.3        0.0       0
   func_slow    replaced                    -1.0       -1.0       1      35.3        0.0       0
   func_slow    repaired                    -4.3      -10.4       3      25.0        0.0       0
   func_slow    ECO                         11.8        0.0       0      23.1        0.0       0
   func_fast    ECO                        184.1        0.0       0       4.4        0.0       0
   shift_slow   ECO                        608.0        0.0       0      15.4        0.0       0
   shift_fast   ECO                        782.7        0.0       0       4.4        0.0       0

Sign-off
--------

The whole ``signoff run signoff/qid_eco.toml -D flow_out=build/flow -j 8
--record`` started at 02:03 and ended at 03:26 (83 minutes). Its last
lines:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 4349 s
   PASS  macros       15 of 15 items passed, 4349 s
   PASS  routing      6 of 6 items passed, 4933 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS qid_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Some items, against release 1.0's ECO database (R17):

.. list-table:: Release 1.0 ECO database and R24
   :header-rows: 1

   * - Item
     - Release 1.0 ECO (R17)
     - R24 ECO (``f6240d3``)
   * - setup, func, SS, updated capacitance
     - +2.8 ps
     - +11.8 ps (lane 0 ``packet_number`` to ``number_work``)
   * - hold, FF, func and shift
     - +5.8 ps
     - +6.4 ps (lane 0 ``packet_number`` to a lane 1 scan input)
   * - static IR drop, VDD and VSS
     - 1.786%, 1.586%
     - 1.787%, 1.607%
   * - power, workload at TT
     - 185.2 mW
     - 184.8 mW
   * - register skew, port-register skew, SS
     - 67.8 ps, 28.0 ps
     - 66.6 ps, 30.5 ps
   * - changed beyond replacement
     - 380 (0.28%)
     - 330 (0.25%)
   * - cells, cell area
     - not recorded here, 15,813 um2
     - 132,974, 15,740 um2

The frozen check passed (ports, pins, pin order and outline unchanged), and
crossings passed with the plain synchronizers (11 of 11 items).
``runs/signoff.csv`` was renewed by ``--record`` from this run in its
``qid_eco`` rows. ``/usr/bin/time -v make signoff-eco THREADS=8`` took 2
hours 33 minutes (00:54 to 03:26), exit status 0, largest process 32.2 GB
(the repair session's router).

Not run
-------

- The release runs (``make release-closed``, ``make release-eco``) of the
  R23 and R24 databases: not run.
- ``make signoff`` as one invocation: its halves ran as R23 and R24, with
  the views of the closed database written again between them.
