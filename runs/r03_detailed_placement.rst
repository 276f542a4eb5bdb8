.. ============================================================================
.. r03_detailed_placement.rst : legal detailed placement of the full RTL
.. ============================================================================

=========================================
R03 Detailed Placement of the Full RTL
=========================================

The first placement on the real RTL (LANES = 2) reached legal rows and came
within 31 ps of the 0.941 ns clock at the slow corner with ideal clocks. The
earlier flow, run on stand-in units, had stopped in legalization:

.. code-block:: text

   Diamond Move Failure:             26
   Rip-up and replace Failure:       25
   Total Placement Failures:         38
   [INFO DPL-0034] Detailed placement failed on the following 38 instances:
   [ERROR DPL-0036] Detailed placement failed.

Most of the 38 were flops of the reassembly unit and repair buffers in the
channels between the reassembly macros. Each pin edge had a 5 um placement
blockage at 50% density in front of it. Global placement honours such a
blockage as half full, but the detailed placer treats every blockage that is
not soft as full, so the cells that global placement had spread into the
bands had to leave them. In the 18 um channel between the two reassembly
pairs, with pins on both sides, only 4 um was left outside the halos and
bands, and the cells found no row within the search window. A window of
1500 by 300 um gave no result either.

The bands are now soft blockages, which keep global placement out and leave
the room to the hold and repair buffers of the macro pins. A channel that
leaves less than 10 um between its bands is soft-blocked from side to side:
the pair channel (18 um), the east band of the reassembly macros (12 um) and
the channel between the ingress buffer and the key and connection tables
(22 um). The logic that serves those pins is then placed at the mouths of
the channels. The halos stay at 2 um. With the real RTL the cells also fill
about half of the free area once padded, and global placement at a target
density of 0.60 diverged (overflow back up from 0.25 to 0.63, wire length
thirtyfold) with and without timing-driven passes. At 0.52 it converged in
430 iterations.

Tool lines after the change:

.. code-block:: text

   [INFO GPL-1001] Global placement finished at iteration 430
   [INFO GPL-1013] Total timing-driven delta area: 2211.50 (+12.15%)
   check_floorplan: PASS build/flow/3_place_global.odb (utilization 50.9%, aspect 1.600, 18 macros, 15053 flops in 16 chains)
   SIGNOFF PARTIAL qid (not signed off): 5 passed; not run: ...
   [INFO RSZ-0094] Found 1875 endpoints with setup violations.
       final |  1 |  753 |  60 |  0 |  67 |  +0.0% |  -32.168 |  -98.6 |  -63.4 |  3 | u_conn.match0$_DFFE_PP_/D
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO DPL-0023] HPWL delta               -0.8 %

The figures below are at the slow corner in func mode, with scan flops, clock
gates and ideal clocks, and wire estimates from placement (clock wires on M5).

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (stand-in units)
     - After, global placement
     - After, detailed placement
   * - Standard cells
     - 47,140
     - 122,458
     - 123,418
   * - Utilization
     - 49.7%
     - 50.9%
     - 51.0%
   * - Setup WNS
     - -7,596 ps
     - -286.3 ps
     - -31.0 ps
   * - Setup TNS
     - -3,352 ns
     - -92.3 ns
     - -0.058 ns
   * - Hold WNS
     - -2.5 ps
     - -7.1 ps
     - +17.3 ps
   * - Legal placement
     - failed, 38 cells
     - not legalized
     - passed

Not checked: hold after a clock tree, routing congestion, and timing at the
fast corner. The setup figures rest on the SRAMs' typical-only Liberty with a
10% derate and are estimates. Three endpoints still fail (u_conn.match0 at
-31.0 ps, u_conn.has_match, u_kdf.message[127]) and need the RTL changes reported with
the run. The stand-in figures came from a netlist without real units and
are given only for the legalization failure.

The run used the RTL of commit ``a18d23d`` up to global placement and of
commit ``74fc30c`` for detailed placement (``make flow-place-detail``, four
threads). The placed picture is ``runs/qid_placed.png``: macros in dark red
over the cell density, the ingress buffer at the west, staging macros beside
the lanes, the reassembly macros at the east and the tables west of centre.
