.. ============================================================================
.. r15_signoff_pass_and_eco.rst : closed sign-off, late kit update by ECO
.. ============================================================================

=============================================
R15 Sign-off of the Closed Database and ECO
=============================================

R14 left the closed database with every sign-off class clean, but its whole
run failed on four stale pending rows, which were then removed. R15 ran the
whole sign-off again on the same database, without those rows, and then took
the late kit update by ECO on it for the first time in the routed form of
the stage.

Whole sign-off of the closed database
-------------------------------------

The database is the R14 final database (``build/flow/6_final.odb``), which
make built from the routed repair onwards with the flow scripts of
``7302fbb``. Its stamps were unchanged, so nothing was rebuilt. The run was
``signoff run signoff/qid.toml -D flow_out=build/flow -j 8 --record --out
build/signoff/full``, at commit ``68fc4f2`` with a clean tree, in 152 minutes at
eight jobs. The routing check, which ran 153 minutes,
sets the length of the run. Peak memory was not recorded in this run; the
main process held 10 GB two hours in.

.. code-block:: text

   PASS  slack        45 of 45 items passed, 4983 s
   PASS  electrical   13 of 13 items passed, 4976 s
   PASS  drc          3 of 3 items passed, 3440 s
   PASS  routing      6 of 6 items passed, 9151 s
   PASS  ir           2 of 2 items passed, 8446 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS qid: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The recorded figures equal those of the R14 run, so ``runs/signoff.csv`` did
not change. The main figures are listed in the following table.

.. list-table:: Closed database, whole sign-off run R15
   :header-rows: 1

   * - Figure
     - R15
   * - setup, func, SS / TT / FF
     - +32.1 / +145.1 / +198.4 ps
   * - setup, shift, SS
     - +634.1 ps
   * - hold, func and shift, FF
     - +5.3 ps
   * - slew, worst pin, SS
     - 301.6 ps (``place31596/A``), none over 320 ps
   * - capacitance, worst pin
     - 15.5 fF at FF against 23.04 fF
   * - port-register skew, clk, SS
     - 25.9 ps against 47.1 ps
   * - clock slew at register pins, TT
     - 32.9 ps against 60 ps
   * - static drop VDD / VSS
     - 1.779% / 1.579% (at the 64x28 macro)
   * - DRC, judged rules
     - 0 markers (166 of 828 windows sampled)
   * - routing
     - 0 violations, 0 opens, 0 shorts
   * - power on the workload
     - 183.4 mW
   * - standard cells
     - 133,615

Nothing failed and nothing was left pending for ``qid``, so the closed
database is signed off. The row ``eco_route`` in ``signoff/pending`` belongs
to the ECO and is not a key of this configuration.

The update's check on the final database (``make kit-update-check``) passed:
the longest net routed on M1 to M3 (``net30649``, 109.9 um) rose from
12.337 fF to 13.817 fF (1.1200) and the net with the largest share on M4 to
M7 (``u_reasm.g_macro[2].u_sram.read_data[79]``, 169.5 um) from 23.379 fF to
25.249 fF (1.0800), each with its resistance unchanged.

Not run on R15: ``make signoff`` in one piece. The flow from synthesis and
the sign-off run together take longer than one working session, so the
flow was built in parts by make over earlier sessions and the sign-off run
was started by hand with the command that ``make signoff`` uses.

Late kit update by ECO
----------------------

The first ECO run in its routed form (``make eco`` with the scripts of
``68fc4f2``) started from a replacement that mapped each MAJIxp5 to MAJx2
and an inverter. In the repair session the replacement alone took
setup at SS on the updated extraction from +11.0 ps to -19.4 ps, and the
setup repair on placement estimates then read -32.5 ps and ended at
-23.8 ps, so the run was stopped before routing. The worst path was the
SHA-256 round (``e_sum[2]`` to ``e[31]``), whose carry chain passes three
replaced majority gates:

.. code-block:: text

   _181884_/Y (MAJx2_ASAP7_75t_SL)                        26.6 ps
   _181884__replace_inverter/Y (INVx1_ASAP7_75t_SL)        8.8 ps
   ...
   slack (VIOLATED)                                      -19.4 ps

Trials of the repair session on the same database, each stopped after the
repair, led to the form that ran (commit ``c20cf58``):

.. list-table:: Repair session trials, setup WNS at SS in func
   :header-rows: 1

   * - Change
     - After replacement
     - After repair
   * - MAJIxp5 to MAJx2 and INVx1 (first form)
     - -19.4 ps (6 endpoints)
     - -23.8 ps on estimates
   * - MAJIxp5 to AOI222xp33
     - -11.0 ps
     - stopped on GRT-0703 in the setup repair
   * - and XOR or XNOR within 25 ps of failing to x1 (13 cells)
     - -4.8 ps (4 endpoints)
     - -62.4 ps on estimates, buffer removal left out
   * - and SLVT on the extraction before the repair, no setup repair
     - -4.8 ps, +10.4 ps after SLVT
     - -4.0 ps on estimates (2 endpoints)

The setup repair works against the design here: every net that it changes
leaves the extraction for the placement estimate, and the worst path read
29 ps worse on the estimates than on the extraction before any move. Setup
is therefore bought by SLVT only, before routing on the closed database's
extraction (20 ps margin) and after routing on the routed database's own
extraction (10 ps margin, the new Vt step), and only slew, capacitance and
hold are repaired on estimates.

``make eco`` (scripts of ``c20cf58``) then ran in 96 minutes at fourteen
threads: the repair session 75 (detailed routing 61 minutes, peak 31.8 GB),
the routed database's extraction 2, the Vt step 6, the report step 12 and
the GDS 1. Its steps gave the following results.

- Replacement: all 8,513 banned instances (2,463 XOR2xp5, 5,839 XNOR2xp5,
  184 MAJIxp5, 27 clock inverters); 13 XOR and XNOR cells took x1.
- SLVT before the repair: 318 logic cells and 11 flops; two flops kept at
  RVT for hold (lane 0 ``number_work[29]`` at -10.2 ps and ``number_work[2]``
  at -2.9 ps as SLVT).
- Repair: 17 buffers for slew, 1 hold buffer; 19,359 nets with new guides;
  detailed routing of the whole block from the guides ended with 0
  violations.
- Vt step: setup at SS -27.8 ps on 16 endpoints on the routed extraction,
  -14.2 ps on one endpoint after 32 logic cells and 20 flops took SLVT
  (three flops kept for hold). No pin lay within 5% of the slew limit.

.. list-table:: ECO database, flow timing on the updated extraction (ps)
   :header-rows: 1

   * - State
     - setup func SS
     - hold func FF
     - setup shift SS
     - hold shift FF
   * - closed database
     - +11.0
     - +3.5
     - +623.3
     - +3.5
   * - replaced, SLVT, repaired (before routing)
     - -4.0 (estimates)
     - +5.5
     - +623.3
     - +5.5
   * - routed
     - -27.8 (16 endpoints)
     - +4.8
     - +623.7
     - +4.8
   * - after the Vt step (ECO database)
     - -14.2 (1 endpoint)
     - +4.0
     - +623.7
     - +4.0

The endpoint left short is the lane 0 packet-number chain
(``number_length[1]`` to ``number_work[31]``), whose 26 cells and both flops
are SLVT already, with two AOI222xp33 replacements on it. On the closed
database's wires no path read below +10.4 ps after the SLVT swap, so the
route of the whole block from the guides cost this path at least 25 ps, and
SLVT has nothing left to give on it.

``make eco-check`` passed: die, core, the 18 macros and the 479 pins equal
the closed database's, no banned instance is left, and 377 standard cells
(0.28%, 18 added and 359 resized) changed beyond the replacement, against a
budget of 6,680. ``make eco-check-selftest`` passed (the broken copy failed
on its macro, pin, banned cell and budget). ``make eco-views`` wrote the
ECO database's views.

The report step ran the router's check after the extraction and read 80,020
markers (10,000 or more in each of eight classes, the check's cap). The same
check in a session of its own found 668 (414 end-of-line keep-out, 97 metal
spacing, 76 corner spacing, 58 end-of-line spacing, 23 minimum width, most
on M3). The same check on the signed-off closed database, in a session of its own,
found 607 of the same classes, so these markers are the router check's
reading of a routed database that sign-off's routing check judges clean.
Extraction drops the router's patches from the wires it reads, so the report
step now runs the check before extracting. The corrected step was run by
hand with the command that make uses, and read the same timing and 668
markers. Its first run by hand was stopped by the kernel's out-of-memory
killer, since the router's check held 22.8 GB while a sign-off run had
started beside it; the second ran alone with the sign-off run's timing
sessions.

Sign-off judged part of the ECO database (``signoff run
signoff/qid_eco.toml -D flow_out=build/flow --only frozen,slack,electrical
-j 6``, at commit ``7a9eb5e`` with edits to the documents, the pending list
and ``flow/eco.tcl`` not yet committed, 40 minutes). It extracts each corner with the updated rules and agrees with the
ECO's own report:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 549 s
   PASS  electrical   13 of 13 items passed, 2417 s
   FAIL  slack        44 of 45 items passed, 2420 s
           fail setup/func/SS: -0.014238 ns (at least 0),
             g_lane[0].u_lane.number_length[1]$_DFFE_PP_/QN to
             g_lane[0].u_lane.number_work[31]$_DFFE_PP_/D; 1 of 34541 endpoints miss
   figures: period_ns=0.941 setup_slack_ns=-0.014238 hold_slack_ns=0.005838
   SIGNOFF FAIL qid_eco (not signed off): 2 passed; failed: slack; not run: ...

The miss stands in ``signoff/pending`` under ``qid_eco:slack:setup/func/SS``
with its figure, and ``eco_route`` records that the whole run has not been
made. Not done for the ECO database: the whole sign-off run, which could not
also fit in this session, and any change that would buy the 14.2 ps.

A command of ``make -n signoff`` started a real sign-off run of the closed
database, since make runs a recipe line that calls ``$(MAKE)`` even under
``-n``. It was stopped within a minute, before it recorded anything, but it
had emptied ``build/signoff/full``, so the report of the R15 run survives
only in the lines quoted here and in ``runs/signoff.csv``.
