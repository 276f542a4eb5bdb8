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

Whole sign-off run on the R13 final database
--------------------------------------------

The stages were run by make at fourteen threads, and ``signoff run
signoff/qid.toml --record`` ran whole on ``build/flow`` at ten jobs
(``build/signoff/full``, flow scripts of commit ``60a3c6d``), took
166 minutes (wall clock; the largest process held 16.0 GB). The verdict line:

.. code-block:: text

   SIGNOFF FAIL qid (not signed off): 22 passed; failed: ir, drc, clocks;
     open: routing, slack, electrical; not applicable: frozen, antenna,
     rebuilt, levels, faults, record

   PASS  lock, design, size, structure, bench (16 of 16), equiv, coverage,
         crossings, rtl, placement, grid, lvs, gatesim (24 of 24), mutants,
         power (183.4 mW), parasitics, corners, sdc, macros, goals,
         constrained, exceptions
   FAIL  ir       only the item "nothing fails under the pending row qid:ir"
   FAIL  clocks   only the item "nothing fails under the pending row qid:clocks";
                  port-register skew 26.7 ps at SS (at most 47.1), clock slew
                  33.0 ps at TT (at most 60)
   FAIL  drc      rule/V7.M7.EN.1: 28 markers
   OPEN  routing  rules/Metal_Spacing/M1: 2 markers at (230.89, 10.31 um)
   OPEN  slack    setup/func/SS -3.4 ps on 1 of 34,541 endpoints
   OPEN  electrical  35 slews over 320 ps at SS and FF, 27 at TT, both modes

The static drop passed, worst at the 64x28 macro as before:

.. code-block:: text

   rail   worst (mV)   worst %   at
   VDD       12.46      1.780    u_reasm.u_ranges.u_macro (215.917, 5.280)
   VSS       11.05      1.579    u_reasm.u_ranges.u_macro (215.917, 4.896)

Setup at SS missed on one endpoint, the lane 0 packet-number chain, whose
new worst path started at an RVT flop that the single pass of the flop swap
had not looked at:

.. code-block:: text

   fail setup/func/SS: -0.003436 ns (at least 0),
     g_lane[0].u_lane.number_length[1]$_DFFE_PP_/QN to
     g_lane[0].u_lane.number_work[29]$_DFFE_PP_/D; 1 of 34541 endpoints miss

DRC failed on the new straps' ends, where a strap ended on an M8 strap's
edge and its last V7 cuts lacked the end enclosure:

.. code-block:: text

   fail rule/V7.M7.EN.1: 28 of 'Min. enclosure of V7 by M7 on at least two
     opposite sides : 11nm' at (99.92, 172.69) in qid, (106.83, 172.69) ...
   note: the deck ran on 166 of the die's 828 windows

Twelve of the 28 markers lie at the fill straps' ends over the 64x256
macro; the other 16 lie at the ends of the core grid's M7 straps by the
north and south core edges. Two fixes followed the run: the flop swap is
repeated until a pass swaps none (commit ``0405340``) and each fill strap
runs 0.1 um past its outermost crossings (commit ``6af1eff``).

Those scripts, run outside make
-------------------------------

The two changed stages were run by hand on the R12 repair database with the
committed scripts (``/tmp`` folders, two and four threads), followed by the
final stage and the GDS recipe of ``flow/flow.mk``: the flop swap took 14,
2, 2, 1 and 1 flops to SLVT in five passes, and the fill added the same
straps and via arrays as before. That database was judged with ``--only``
(``build/signoff/r13_next_timing``: slack, electrical, clocks;
``build/signoff/r13_next_layout``: drc, ir, routing; the timing run read the
final database before the fill's extension, which changes no signal wire):

.. code-block:: text

   r13_next_timing: FAIL slack   only "nothing fails under the pending row qid:slack"
                    FAIL clocks  only "nothing fails under the pending row qid:clocks"
                    OPEN electrical  the same 35, 27 and 35 pins
   r13_next_layout: FAIL ir      only "nothing fails under the pending row qid:ir";
                                 VDD 1.780%, VSS 1.579%
                    FAIL drc     rule/V7.M7.EN.1: 16 markers, none at a fill
                                 strap; all at the ends of the core grid's M7
                                 straps by the north and south core edges,
                                 e.g. (140.43, 217.45) and (164.64, 2.59 um),
                                 which were among the 28 of the whole run
                    OPEN routing the same 2 M1 markers

Worst slack by mode and corner in the sign-off reports (ns):

.. code-block:: text

   database               mode   SS setup  TT setup  FF setup   SS hold  TT hold  FF hold
   R13 whole run          func    -0.0034    0.1410    0.1909    0.0243   0.0150   0.0055
   R13 whole run          shift    0.6342    0.7395    0.7962    0.0161   0.0116   0.0055
   scripts of 6af1eff     func     0.0342    0.1410    0.1909    0.0243   0.0150   0.0055
   scripts of 6af1eff     shift    0.6342    0.7395    0.7962    0.0161   0.0116   0.0055

The make stages have not rebuilt that database yet; the next build will, and
a whole run on it is the next step.

The fill's self-test was run by hand with the commands of ``make
grid-fill-selftest`` on ``5_4_route_eco.odb``: the stage failed on both
planted straps (``VDD strap at 175696 on a reserved track``, ``VDD strap at
182480 over a signal shape``) and wrote no database. Not run on R13: the
hand-off views, the update's headroom, the own checks (``make checks``) and
the kit update's ECO.
The slews need buffers and routing; the pin without access that stopped the
incremental route is not understood, and a full reroute after a repair with
larger slew margins is the other way, at about 75 minutes.
