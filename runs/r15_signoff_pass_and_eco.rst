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
