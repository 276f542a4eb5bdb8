.. ============================================================================
.. r23_reset_crossings_closed.rst : closed database with the reset and shift mends
.. ============================================================================

=========================================================================
R23 Closed Database with the Reset Crossings and Shift Constraints Mended
=========================================================================

R23 builds and signs off the closed database of commit ``6a23c14``, which
mends three faults of R21's: the core reset taken with its asynchronous
assertion as data by the APB side of the register handshake (and
``presetn`` by the core side), the ``shift`` constraints that held every
clock gate's SE at 1, and a flow that moved registers on the clock trees
unconditionally. ``make signoff-closed THREADS=8`` ran in one piece in a
git worktree at that commit under ``/work``, whose ``build`` link pointed at
an empty folder, alone on the machine apart from short bench and mutant
runs of the main checkout, with the flow's defaults (``GRT_SLEW=yes
ROUTE_REPAIR=no CTS_LEAF_MOVE=no``) and its stages at fourteen threads.

Cause and mend
--------------

The far-side resets (``rst_n`` into ``pclk``, ``presetn`` into ``clk``)
came from ``qid_reset_sync`` instances, whose output asserts at once. On the
``pclk`` side ``core_down`` fed ``apb_state``, ``request``, ``pready``,
``pslverr`` and the acknowledge synchronizer's clear as plain data, so
those flops could take a fall of ``rst_n`` near a ``pclk`` edge at
different edges. If ``apb_state`` left the request state and ``request``
stayed set, the core acknowledged the stale request after its reset, the
write landed, and the acknowledge stayed high, so every later
core-register access waited for ever. Both far-side resets now cross by
one plain two-flop ``qid_sync`` inside ``qid_regs``, both edges, so every
consumer sees the same edge; release keeps its two edges.

The new unit bench ``tb/unit/qid_regs_tb.sv`` holds back the ``request``
flop for one edge where the pin reaches it with no flop in between. On the
previous ``qid_regs`` it fails:

.. code-block:: text

   ERROR at 111430.000 ns: case 208, counter read, rst_n 0.0505 ns after pclk edge 11113, 40.0 ns low, hold 1: read of AGE_TIMEOUT taken up at pclk edge 6 after rst_n rose not completed in 20 pclk cycles
   FAIL (4 errors)

and on ``6a23c14`` it passes (742 cases after it was widened at
``ee4df0a``).

In ``shift`` the constraints set ``scan_en`` to 1 by case analysis, which
holds the SE pin of every ICG at 1, and OpenSTA passes no clock edge
through such a gate. ``qid_shift.sdc`` now holds SE at 0 on the gates
themselves, as the flow's own sessions already did, with the reason
written beside it. On the synthesized netlist, OpenSTA now reports the min
path into and out of a register behind lane 0's gate, where it reported
none before.

The move of registers hung above their branch's leaves (``213597a``) now
runs only with ``CTS_LEAF_MOVE=yes``, so the default flow is ``a419c72``'s.

Build
-----

The stages took these times, read from the files' times (UTC):

.. list-table:: Stage times of R23
   :header-rows: 1

   * - Stage
     - Ended
     - Minutes
   * - synthesis
     - 21:43
     - 2
   * - floorplan, macros, pins, scan, power grid
     - 21:46
     - 3
   * - global and detailed placement, scan stitching
     - 21:54
     - 8
   * - clock trees and their repair
     - 22:05
     - 11
   * - global routing with its repair
     - 22:35
     - 30
   * - repair on the final global routes
     - 22:39
     - 4
   * - detailed routing (router 32.8 minutes, peak 26.7 GB)
     - 23:14
     - 35
   * - extraction and Vt ECO, M7 fill, final database, GDS
     - 23:20
     - 6

The final database and its GDS were there 1 hour 39 minutes after the
start, against 2 hours 51 minutes for the same stages at R21 on an earlier
machine of the same kind. Global routing ended with no overflow. Detailed
routing ended with 0 violations (50,644 after its first iteration), and
made and removed 2,495 access blockages. The flow's own reports:

.. code-block:: text

   global routes, after repair     setup SS  -24.4 ps, 11 endpoints (SHA-256 digest)
   final global routes, repaired   setup SS  +10.1 ps
   routed, before the Vt ECO       setup SS   +8.7 ps, hold FF +4.0 ps
   final database                  setup SS  +35.1 ps, hold SS +20.1 ps, setup FF +171.3 ps, hold FF +4.0 ps
   cells 132957 (buffers 19840, clock tree 2400), utilization 52.9%

   clock  corner    pins      min     mean      max     skew
   clk    slow     15810    397.8    433.0    461.2     63.4
   clk    fast     15810    235.2    255.4    280.1     44.9
   hold buffers at SRAM inputs: 0

The Vt ECO took 12 flops and three slew drivers to SLVT and kept one lane 0
flop at RVT for hold.

Sign-off
--------

The whole ``signoff run signoff/qid.toml -D flow_out=build/flow -j 8
--record`` started at 23:20 beside the views, headroom and own checks, and
ended at 00:53 (93 minutes). Its last lines:

.. code-block:: text

   PASS  slack        45 of 45 items passed, 2748 s
   PASS  clocks       16 of 16 items passed, 3883 s
   PASS  ir           2 of 2 items passed, 4907 s
   PASS  routing      6 of 6 items passed, 5439 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS qid: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The lock check passed in this checkout (2 of 2 items). The crossings check
passed with the two plain synchronizers (11 of 11 items), and every slack
item of ``shift`` passed with the gated registers clocked:

.. code-block:: text

   hold/shift/FF    0.003995 ns, g_lane[0].u_lane.u_ghash.accumulator[92]$_DFFE_PP_/QN to u_reasm.free_nodes[31]$_SDFFE_PP1P_/SI
   hold/shift/SS    0.033259 ns, scan_in[3] to u_kdf.results[85]$_DFF_P_/SI
   setup/func/SS    0.025226 ns, m_axis_tready to u_reasm.m_tdata[109]$_DFFE_PP_/D
   hold/func/FF     0.003995 ns, the same path as in shift

The worst shift hold path starts at a register behind lane 0's GHASH gate,
which OpenSTA left unclocked under the former constraints. No shift hold miss was found,
so none needed a repair. The flow's repair in ``shift`` (``flow/cts_shift.tcl``)
had already freed SE on the gates.

``runs/signoff.csv`` was renewed by ``--record`` from this run (``qid``
rows). The ``qid_eco`` rows are still release 1.0's.

The invocation
--------------

``/usr/bin/time -v make signoff-closed THREADS=8`` took 3 hours 10 minutes
(21:41 to 00:53), largest process 27.3 GB, 464% CPU on average, and ended
with exit status 2 although the sign-off passed, for two failures beside
it:

- The routed picture (``make flow-route-image``): ``xvfb-run`` was not
  installed on this machine (error 127). Installed afterwards from
  Debian's packages and made again.
- The ``shift`` view SDC (``flow/views.tcl``): its strict reader failed on
  the warning that the new SE case gives once for each clock gate::

     checks: constraints/qid_shift.sdc: WARNING STA-1521] propagated logic value 1 differs from constraint value of 0 on pin g_lane[1].u_lane.u_ghash.u_clock_gate.u_icg/SE.

  Commit ``f6240d3`` adds ``flow/read_shift_sdc.tcl``, which lets through
  only that warning on the SE pin of a clock gate wrapper's ICG. The same
  reader would have stopped the ``shift`` placement reports of CI. The
  views were then written again at ``f6240d3`` on the same database (its
  stage stamps unchanged).

The own checks passed in the invocation:

.. code-block:: text

   check_targets: PASS utilization  49.9% in 2_floorplan.odb, 52.9% in 6_final.odb (cells and macros over the core), target 50% +-1.5
   check_targets: PASS slvt         4.0% (5281 of 132957 standard cells, LVT 106342, RVT 21334), limit 28%
   check_targets: PASS pins         west 179, east 179, south 119, north 0
   check_targets: PASS m7_reserve   1832 of 1832 reserved tracks free
   SCAN PASS: 16 chains shifted
   XCHECK PASS

The update's headroom (``make eco-headroom``) on this database:

.. code-block:: text

   setup, slow corner         WNS (ps)     TNS (ps)  failing
   kit capacitance                35.1          0.0        0
   updated capacitance             5.4          0.0        0
   hold, fast corner
   updated capacitance             5.0          0.0        0
   banned instances             8515  (6.40% of 132957 standard cells)

Before and after
----------------

The sign-off figures of R21 and R23:

.. list-table:: R21 and R23 closed databases
   :header-rows: 1

   * - Item
     - R21 (``a419c72``)
     - R23 (``6a23c14``)
   * - setup, func, SS
     - +33.5 ps
     - +25.2 ps
   * - hold, FF, func and shift
     - +4.0 ps (shift without the gated registers)
     - +4.0 ps (gated registers timed)
   * - register skew (``clock_skew_ns``), SS
     - 62.8 ps
     - 63.4 ps
   * - port-register skew, SS
     - 25.0 ps
     - 28.0 ps
   * - clock slew at register pins, TT
     - 33.1 ps
     - 28.2 ps
   * - static IR drop, VDD and VSS
     - 1.780%, 1.579%
     - 1.780%, 1.600%
   * - power, workload at TT
     - 183.4 mW
     - 183.0 mW
   * - cells, cell area
     - 133,748, 15,574 um2
     - 132,957, 15,488 um2
   * - wire length
     - 1,359,559 um
     - 1,358,948 um
   * - flow time to GDS, whole invocation
     - 2 h 51 min, 5 h 8 min
     - 1 h 39 min, 3 h 10 min (another machine)

Not run
-------

- The late kit update on this closed database ran as R24, in an invocation
  of its own.
- The release run (``make release-closed``): not run.
- The bench and mutants of the whole run are those of ``6a23c14``. The
  later bench test for mutant survivor 111 (``f6e169a``) and the widened
  unit bench (``ee4df0a``) ran in their own short runs only.
