.. ============================================================================
.. r01_synthesis.rst : first synthesis of the full RTL and the lane count
.. ============================================================================

===================================
R01 First Synthesis and Lane Count
===================================

The full RTL with ``LANES = 2`` was synthesized flat by ``make flow-synth``
(Yosys, ASAP7 SS Liberty, LVT, RVT and SLVT allowed, flops RVT, each unit
mapped apart so that its cells can be counted). The RTL was that of commit
``a18d23d``. Each unit's count is listed against the plan's estimate in the
following table (``build/flow/reports/synth_summary.txt``).

.. code-block:: text

   unit                    cells     plan   flops    plan
   u_ingress                8581     6500    1604    1700
   u_conn                  11356        -    1648       -
   u_kdf                    8482     6500    2153    2500
   u_dispatch               7125     2000    1377     700
   g_lane[0].u_lane        25930    15000    2340    2100
   g_lane[1].u_lane        26205    15000    2340    2100
   u_frames                 5100     4500     801     600
   u_reasm                 13343     6500    2146    1500
   u_regs                   3293     2500     664     800

The netlist holds 109,353 standard cells, 15,065 flops, 11 clock gates and 18
macros, against the specification's 52,000 cells. The plan's connection table
was counted inside ingress.

Cause
=====

Each lane is 26,000 cells against 15,000. Its 20 table S-boxes take 7,200
cells, GHASH 5,800, the AES data path 3,400, and the lane's byte alignment,
header protection and prefetch 9,700. A composite-field S-box is about half
the size but took 930 ps unsized, which does not fit one of the two AES
stages. Outside the lanes, the connection table keeps its entry state, flow-tag
index and in-flight counts in 1,650 flops, reassembly keeps per-context flow
tags and an output skid buffer, and dispatch holds an 8-entry packet queue
with its selected keys. ASAP7 has no enable flop, so each held register costs
about three cells a bit.

Lane count
==========

The plan sets ``LANES`` to the count nearest the planned 52,000 cells. One lane
would give about 83,000 cells and two give 109,000, so by that rule alone one
lane would be chosen. One lane carries 32 payload bytes in about 22 cycles,
against the specification's 12 (the figure ``bench_payload_cycles_per_32_bytes``
is held to 12 in the locked limits). Two lanes are built. The count stays as
it is, reported here, with nothing padded or cut. The locked planned size of
104,000 cells is exceeded by 5%, and the sign-off size bar (1.5 times that) is
met.
