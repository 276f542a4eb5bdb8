.. ============================================================================
.. r26_release_runs.rst : release runs of the R23 and R24 databases
.. ============================================================================

==============================================
R26 Release Runs of the R23 and R24 Databases
==============================================

A release run (``signoff run --release``) judges a database again with the
whole configuration and compares its figures with the recorded ones in
``runs/signoff.csv``. R26 ran both release targets, one after the other,
in the build folder of R23 and R24 at eight threads, and neither rebuilt
anything:

- ``make release-closed THREADS=8`` at commit ``d567e3b`` on the closed
  database of R23 (``6_final.odb``, written at 23:19 on 29 December by
  R23's invocation at ``6a23c14``). It ran from 04:46 to 06:18 UTC on 30
  December (1 hour 31 minutes 52 seconds, largest process 15.4 GB), beside
  the tree and global-routing stages of R25 (six threads, 5.0 GB at most).
- ``make release-eco THREADS=8`` at commit ``1c52e18`` on the ECO
  database of R24 (``eco/7_eco.odb``, written at 01:47 on 30 December by
  R24's invocation at ``f6240d3``). It ran from 06:18 to 07:49 UTC (1 hour
  30 minutes 28 seconds, largest process 17.0 GB), alone on the machine.

The commits after ``6a23c14`` leave the RTL and ``signoff/`` unchanged.
They add the register file's unit bench, a longer ending of the bench's
aging run (``test=aging``, at ``f6e169a``) and one comment in
``tb/qid_tb.sv``, and the reader of the ``shift`` constraints for the
placement report and the views. The release runs therefore judged the
databases with that longer aging run, which R23's own run did not have.

Results
-------

Both runs gave ``SIGNOFF PASS``. The closed database's run, from its log:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 276 s
   PASS  gatesim      24 of 24 items passed, 1274 s
   PASS  crossings    11 of 11 items passed, 1622 s
   PASS  slack        45 of 45 items passed, 3349 s
   PASS  ir           2 of 2 items passed, 4597 s
   PASS  clocks       16 of 16 items passed, 5105 s
   PASS  routing      6 of 6 items passed, 5492 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS qid: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The ECO database's run:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 440 s
   PASS  slack        45 of 45 items passed, 2378 s
   PASS  corners      14 of 14 items passed, 2381 s
   PASS  ir           2 of 2 items passed, 4915 s
   PASS  routing      6 of 6 items passed, 5400 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS qid_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The figures of both runs equal the recorded ones to the precision of the
record, as the following table shows.

.. list-table::
   :header-rows: 1

   * - Figure
     - R23 recorded
     - R26 closed
     - R24 recorded
     - R26 ECO
   * - setup WNS at SS (ps)
     - +25.2
     - +25.2
     - +11.8
     - +11.8
   * - hold WNS at FF (ps)
     - +4.0
     - +4.0
     - +6.4
     - +6.4
   * - power on the workload (mW)
     - 183.0
     - 183.0
     - 184.8
     - 184.8
   * - cell area (um2)
     - 15,488
     - 15,488
     - 15,740
     - 15,740
   * - wire length (um)
     - 1,358,900
     - 1,358,900
     - 1,359,300
     - 1,359,300
   * - throughput (cycles per 32 bytes)
     - 11.49
     - 11.49
     - 11.49
     - 11.49

Not run
-------

- The release runs are the sign-off command alone. The project's own
  checks (``make checks xcheck``, ``make eco-check``) were not run again,
  and their results stand from R23 and R24.
- Neither run rebuilt a database or view, so they say nothing about a
  rebuild at these commits.
