.. ============================================================================
.. r13_routed_eco_and_grid_fill.rst : ECO on the routed database, M7 fill
.. ============================================================================

====================================================
R13 ECO on the Routed Extraction and M7 Grid Fill
====================================================

R12 left three classes open on its final database: setup at SS (-15.0 ps on
nine endpoints), 35 pins over the 320 ps slew limit, and the static drop at
the 64x28 macro (2.557% VDD, 2.521% VSS). The first two came from the repair
of ``flow/route_repair.tcl``, which met them on estimates and then routed the
whole block again; the third from the grid over that macro. R13 adds two
stages after that repair, both on the R12 databases (``build/flow``, fourteen
threads): ``flow/route_eco.tcl`` (``5_4_route_eco.odb``) and
``flow/grid_fill.py`` (``5_5_grid_fill.odb``).

Static drop: where it accrues
-----------------------------

The flow's drop analysis (``flow/ir_report.tcl``) was given the macros'
powers from the sign-off power check of R12 (the 64x28 macro drew 4.0 mW,
where the analysis had assumed 1.7 mW), and was run on the placed R12
database with one layer group at a time taken as ideal
(``IDEAL_LAYERS``). Its worst point is the sign-off's, at the 64x28 macro:

.. code-block:: text

   ideal layers        VDD worst (mV)   VSS worst (mV)
   none                     17.05            16.81      (sign-off: 17.90, 17.65)
   M4, V4                   11.34            11.90
   M5, M6, V4, V5            9.79            11.32
   M7, V6, V7                5.60             6.29
   M8, M9, V8               11.86            11.54

M7 and its vias carry 11.5 of the 17 mV. The macro is 14.6 um by 6.0 um;
its grid's M6 straps span 10.9 um, which the core's one-track M7 straps,
5.376 um apart per rail, cross only twice per rail.

Fix: after routing, ``flow/grid_fill.py`` adds one-track M7 straps over every
macro, one rail every 0.768 um, from the macro grid's M6 straps to the M8
straps of their rail, with the grid's via arrays at every crossing, on free
tracks where no signal wire or via lies within one track and 0.3 um. On the
R12 final database it added 14 VDD and 17 VSS straps over the 64x28 macro
(and 8 to 38 per rail over the others, 17,542 M6-M7 and 8,515 M7-M8 via
arrays in all), and the flow's analysis of that database read:

.. code-block:: text

   rail   mean mV  worst mV   worst %  worst at (um)
   VDD       1.97     11.65      1.66  u_reasm.u_ranges.u_macro (215.9170, 5.2800)
   VSS       2.07     10.42      1.49  u_reasm.u_ranges.u_macro (215.9170, 4.8960)

ECO on the routed extraction
----------------------------

``flow/route_eco.tcl`` was first written to repair slews, capacitance and
hold as well as setup on the extraction of ``5_3_route_repair.odb``, and to
route again only the nets it touched, every other net keeping its wires with
its guides cleared, since the router routes every net that has guides. The
repair found the same 16 nets over the slew limit as sign-off (three
drivers: a BUFx10 with 83 loads spread over 50 um, a flop driving 36 um of
wire, a BUFx6f driving 120 um) and inserted six buffers. The routing failed
four times, and the stage now changes only Vt:

1. Only the 14 touched nets routed (trial on the R12 final database): the
   router stopped with ``DRT-1231`` on the scan-enable pin of
   ``g_lane[0].u_lane.cipher_key[123]`` (net ``net36649``, 42 pins) in the
   first pass.
2. The stage extracted the database in its own session before routing: at
   a third of the first pass the router counted 1,869,374 violations on
   the kept wires, since extraction drops the router's patches from the
   wires it reads (``flow/final.tcl`` already writes its database ahead of
   extraction for that reason). Extraction now runs in a session of its own
   (``flow/extract.tcl``), and the ECO of the kit update reads its
   extraction from there too.
3. The nets of every cell within 2 um of a touched net's cells routed
   again (3,205 nets): ``DRT-1231`` on the same pin at 70% of the first
   pass. That cell has 56 nets' wires within 1 um, most of them passing on
   M2 and M3 from cells further away.
4. Every signal net with a wire within 1 um of a touched net's cells and
   the 27 clock nets with wires on those cells routed again (3,044 nets,
   after the Vt swap and one hold buffer): ``DRT-1231`` on the same pin at
   70%, and again on a second attempt with the 30 nets around that pin
   added (15,951 violations at 70%). The pin's access points are blocked by
   something that a kept wire does not explain; the cause was not found.

Each attempt took 25 to 40 minutes, so the stage was cut back to what
needs no routing. It reads the extraction of ``5_3_route_repair.odb`` and
swaps to SLVT the logic cells of every path within 35 ps of failing at SS
(``flow/vt_swap.tcl``), then the flops at both ends of each path still
within it, each flop's swap undone when its worst hold slack at FF falls
under 3 ps. In attempt 4 the same swaps, without the hold guard on the
flops, took setup at SS from -15.0 ps (9 endpoints) to no failing endpoint,
and hold at FF to -7.8 ps on one endpoint, which the hold repair fixed with
one buffer:

.. code-block:: text

   before (extraction of 5_3_route_repair.odb)
   corner check    WNS (ps)     TNS (ps)  failing
   slow   setup       -15.0        -53.2        9
   fast   hold          5.5          0.0        0
   vt_swap: 532 cells to SLVT, 4342 of 133016 cells SLVT (3.3%, limit 20.0%)
   route_eco: 15 flops to SLVT
   slow   setup: no failing endpoint
   fast   hold         -7.8         -7.8        1

The slews over the limit stay as they were at R12.
