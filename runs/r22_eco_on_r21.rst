.. ============================================================================
.. r22_eco_on_r21.rst : the late update by ECO on the R21 database
.. ============================================================================

==============================================================
R22 The Late Update by ECO on the R21 Closed Database
==============================================================

R21 built and signed off the closed database of the present flow, but the
signed-off ECO database was still release 1.0's, made from an older closed
database. R22 takes the late kit update on the R21 closed database with
``make signoff-eco THREADS=8`` at commit ``f45df79``, in a git worktree of
its own whose ``build`` link points at R21's build folder. The closed
stages were current there (their scripts are those of ``a419c72``, and make
judges them by content), so make began with the ECO's first extraction and
rebuilt nothing before it.

The invocation asked for the release bars as well as the record
(``SIGNOFF_FLAGS="--record --release"``, a variable that ``f45df79`` had
added). The ECO's steps, views and own checks ran through, and the sign-off
command then refused to start:

.. code-block:: text

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

A release run compares its figures with ``runs/signoff.csv``, so it can't
write them. Commit ``f96f33b`` takes the variable out again and adds
``make release-closed`` and ``make release-eco``, each a ``--release`` run
of its own that follows the recorded run. A second ``make signoff-eco
THREADS=8`` in the same worktree (commit ``f45df79``, default flags) found
every ECO step current, ran ``eco-check`` again and then the whole
``signoff run signoff/qid_eco.toml --record``. The ECO half therefore ran in
two invocations, not one.

ECO steps
---------

The first invocation's steps took these times (UTC, from the files' times).

.. list-table:: ``make signoff-eco``, first invocation
   :header-rows: 1

   * - Step
     - Ended
     - Minutes
   * - extraction of the closed database with the updated rules
     - 04:19
     - 2
   * - repair session (replacement, repair, incremental placement and
       routing; its detailed routing 67.9 min, peak 31.4 GB)
     - 05:39
     - 80
   * - extraction of the repaired database
     - 05:42
     - 3
   * - Vt step
     - 05:51
     - 9
   * - wiring step (no net routed again)
     - 05:58
     - 7
   * - report step (checker over the die, timing on a new extraction)
     - 06:08
     - 10
   * - GDS, views, ``eco-check``
     - 06:24
     - 16

The whole invocation took 2 hours 6 minutes (04:17 to 06:24) at 821% CPU,
and its largest process held 32.1 GB (the repair session). The same steps
took 150 minutes at R18 on release 1.0's closed database; most of the
difference is the wiring step, which had one net to route again there and
none here. The flow steps ran at fourteen threads in both.

The repair session's router reached 0 violations in six iterations (50,804
after the first, 2 after the fifth). The wiring step found no marker
against a power or ground shape (604 markers in all, between signal wires
and cell pins, as on the closed database) and routed no net again.

What the ECO changed
--------------------

The update bans 8,512 instances of the R21 closed database (8,513 at
release 1.0). The repair session's table:

.. code-block:: text

   banned cell                  before    after
   XOR2xp5_ASAP7_75t_L            2433        0
   XOR2xp5_ASAP7_75t_SL             30        0
   XNOR2xp5_ASAP7_75t_L           5780        0
   XNOR2xp5_ASAP7_75t_SL            58        0
   MAJIxp5_ASAP7_75t_L             169        0
   MAJIxp5_ASAP7_75t_SL             15        0
   CKINVDCx5p33_ASAP7_75t_R         15        0
   CKINVDCx5p33_ASAP7_75t_L          8        0
   CKINVDCx6p67_ASAP7_75t_R          3        0
   CKINVDCx6p67_ASAP7_75t_SL         1        0
   total                          8512        0

(The banned cells with no instance are left out here.) ``make eco-check``
(``scripts/eco_check.py``) counts the changes against the closed database,
replacements apart:

.. code-block:: text

   check                       closed                        ECO                           limit                         result
   macros                      18                            18                            same place and orientation    pass
   pins                        479                           479                           same names, layers and boxes  pass
   banned instances            8512                          0                             0                             pass
   standard cells              133748                        133768                                                      pass
   replacement cells           8512                          8512                                                        pass
     added                                                   20                                                          pass
     removed                                                 0                                                           pass
     resized                                                 270                                                         pass
     moved                                                   0                                                           pass
   changed beyond replacement                                290 (0.22%)                   6687 (5%)                     pass
   eco_check: PASS

The repair session added 20 buffers and resized 205 cells, 197 logic cells
and 8 flops that it took to SLVT before its repair, for paths within 20 ps
of failing. The Vt step then took 36 logic cells, 27 flops and six slew
drivers to SLVT, and three clock leaf buffers of lane 0 from LVT to RVT or
SLVT (``func_slow`` setup -14.0 to +3.1 ps over the three). ``eco-check``
counts each instance once, 270 resized in all.

Timing
------

The report step's table (flow timing, ps; the closed and ECO databases
extracted with the updated rules):

.. code-block:: text

   scene        state                  setup WNS  setup TNS failing  hold WNS   hold TNS failing
   func_slow    closed                       5.7        0.0       0      25.3        0.0       0
   func_fast    closed                     199.9        0.0       0       2.1        0.0       0
   func_slow    replaced                     0.7        0.0       0      25.3        0.0       0
   func_fast    replaced                   199.9        0.0       0       2.2        0.0       0
   func_slow    repaired                    -4.9      -13.5       6      17.4        0.0       0
   func_fast    repaired                   199.9        0.0       0       5.3        0.0       0
   func_slow    ECO                          3.1        0.0       0      13.6        0.0       0
   func_fast    ECO                        198.0        0.0       0       3.5        0.0       0
   shift_slow   ECO                        623.5        0.0       0      13.6        0.0       0
   shift_fast   ECO                        786.4        0.0       0       3.5        0.0       0

The replacement alone cost 5.0 ps of setup at SS. The repaired state is
read on the closed extraction with estimates for the changed nets, which
the routed and extracted ECO database improves on by 8.0 ps.

Sign-off
--------

The second invocation's sign-off run started at 06:25 and had not ended
when the working session stopped. That stop ended the run, and the build
folders of the worktree were lost with the machine, so the R22 ECO
database has no sign-off verdict and no recorded figures. ``runs/signoff.csv``
keeps release 1.0's ``qid_eco`` rows.

Before and after
----------------

The flow's figures of the closed and ECO databases, each extracted with the
updated rules, against the release 1.0 ECO database (R17, sign-off
figures):

.. list-table:: Closed R21, ECO R22 and the release 1.0 ECO database
   :header-rows: 1

   * - Item
     - R21 closed (flow, updated rules)
     - R22 ECO (flow)
     - Release 1.0 ECO (R17, sign-off)
   * - setup, func, SS
     - +5.7 ps
     - +3.1 ps
     - +2.8 ps
   * - hold, FF
     - +2.1 ps
     - +3.5 ps
     - +5.8 ps
   * - slew misses (flow)
     - 1
     - 0
     - not read by the flow
   * - standard cells
     - 133,748
     - 133,768
     - not recorded here
   * - changed beyond replacement
     - n/a
     - 290 (0.22%)
     - 380 (0.28%)

No IR drop, power or sign-off timing was read on the R22 database, since
its sign-off run did not end.

The tree fix tried beside the run
---------------------------------

R21 found two registers that the tree builder hangs one level above the
leaves of their branch. While the sign-off run went on, a copy of R21's
tree database (``4_1_cts.odb``) had the two registers moved to the nearest
leaf net of their branch, and ``flow/cts_taps.tcl`` was run on it. The
depth report on placement parasitics:

.. code-block:: text

   R21 4_cts.odb
   all registers     15810    435.6   475.0   504.4  skew  68.8 ps
   moved, after cts_taps.tcl
   registers off their branch's usual depth: 0
   all registers     15810    456.5   475.0   504.4  skew  47.9 ps

Commit ``213597a`` puts the move into ``flow/cts.tcl``, right after the
tree is built. A build of that flow through the tree
stage (``make flow-cts``) on a copy of R21's placed database ended, but its
clock report was lost with the machine before it was read. The move is now
behind ``CTS_LEAF_MOVE=yes`` and off by default, since no routed database
has been built with it and nothing after the move checks the load, slew or
hold of the nets it changes.

Not run
-------

- The ECO half did not run as one invocation (above).
- The release runs (``make release-closed``, ``make release-eco``) of the
  R21 closed database and of this ECO database: not run.
- The sign-off run of the ECO database: stopped with the session, no verdict.
- The tree fix (``CTS_LEAF_MOVE=yes``) has not been built past the clock
  trees, so no routed database or sign-off run has it.
