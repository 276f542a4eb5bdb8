.. ============================================================================
.. integration.rst : placing and connecting qid in the chip
.. ============================================================================

=====================
qid Integration Notes
=====================

1 Block
=======

``qid`` is delivered as a hard block of one flat level. The chip carries four
copies, one per 400 GbE port, and every copy uses the same abstract, netlist
and timing views. The outline was fixed at RTL freeze and is given in the
following table in block coordinates, with the origin at the lower-left corner
of the die.

=======  ========  ========  ==========  ===========
Outline  x (um)    y (um)    Width (um)  Height (um)
=======  ========  ========  ==========  ===========
Die      0.000     0.000     351.702     221.400
Core     2.160     2.160     347.382     217.080
=======  ========  ========  ==========  ===========

The margin between die and core is eight rows (2.16 um) on every side and
holds the port buffers. The ingress stream is on the west edge, where the
classifier abuts.

1.1 Macros
----------

The 18 SRAM macros stand flush with the north and south core edges, each with
a 2 um halo, and the middle band of the core holds none. Their placement is
listed in the following table for reference only, since the chip sees them
through the abstract alone. The kit provides no layout for its SRAMs, so they
are empty cells in the block's GDS.

==================  ================  =====  ======================================
Memory              Macro             Count  Position
==================  ================  =====  ======================================
Ingress buffer      fakeram_256x128   4      west, two on each edge, 24 um from
                                             the core's west edge
Connection table    fakeram7_64x256   1      north edge, west of centre
Key table           fakeram7_64x256   2      south edge, west of centre
Plaintext staging   fakeram_256x128   2      8 um east of the core centre, lane 0
                                             north and lane 1 south
Received ranges     fakeram7_64x28    1      south edge, 8 um east of the south
                                             staging macro
Reassembly          fakeram_256x128   8      east third, two pairs on each edge,
                                             12 um from the core's east edge
==================  ================  =====  ======================================

2 Pins
======

Signal pins lie on three edges, on M4 at the west and east and on M5 at the
south, four tracks (0.192 um) apart. The north edge has no pin, and the supply
pins are the M8 and M9 straps (section 7). The signal pins are listed by
interface in the following table.

=====================  ====================================  =====  =====  ====  =========
Interface              Ports                                 Edge   Layer  Pins  Clock
=====================  ====================================  =====  =====  ====  =========
Ingress stream         ``s_axis_*``                          west   M4     179   clk
Egress stream          ``m_axis_*``                          east   M4     179   clk
Registers              ``apb_*``, ``pclk``, ``presetn``      south  M5     83    pclk
Core clock and test    ``clk``, ``rst_n``, ``scan_en``,      south  M5     36    clk, pclk
                       ``test_mode``, ``scan_in[15:0]``,
                       ``scan_out[15:0]``
=====================  ====================================  =====  =====  ====  =========

The stream pins are centred at mid-height of the core (y = 110.70 um) and
take 34.2 um of their edge. From south to north they run ``tvalid``,
``tready``, ``tlast``, ``tkeep[0]`` to ``[15]``, ``tuser[0]`` to ``[31]`` and
``tdata[0]`` to ``[127]``, in the same order on both edges.

On the south edge the core clock and test group stands at the middle of the
edge, from west to east ``clk``, ``rst_n``, ``scan_en``, ``test_mode``,
``scan_in[0]`` to ``[15]`` and ``scan_out[0]`` to ``[15]``. The register
group is centred a quarter of the core width west of the centre, from west to
east ``pclk``, ``presetn``, then the ``apb_*`` ports in name order. Pins keep
4 um clear of every south macro, so a group can be split where it meets one.
``scan_in[15]`` and ``scan_out[15]`` belong to the ``pclk`` chain. The ports
and their function are given in *qid Interface*, section 1.

3 Abstract
==========

The abstract ``qid.lef`` gives the die outline as the macro's size, the
signal pins, the ``VDD`` and ``VSS`` pins on the M8 and M9 straps, and
obstructions over the block's own wiring. The chip routes nothing over the
block on M1 to M6 or on M8 and M9, which carry the block's power pins.
M7 is obstructed over the whole block except for one corridor on each reserved
track (section 4).

The abstract writer merges the M7 blockages and wiring into one obstruction
over the whole layer, so ``flow/views.tcl`` replaces it with stripes between
the corridors. ``make views`` fails if a pin or obstruction of the finished
abstract enters a corridor, or if the M7 blockages are not exactly every
third track.

4 Reserved M7 tracks
====================

Every third M7 track over the block is reserved for the chip's result buses,
which cross it vertically. M7 runs vertically on a 0.064 um pitch,
starting 0.016 um from the block's west die edge, and the reserved tracks are
the first and every third after it, 1,832 tracks at x = 0.016 + 0.192 k um.
``flow/pdn.tcl`` puts a routing blockage of one wire width (0.032 um) on each,
over the full die height, to keep the router off them. The blockages are added
after the power grid, whose M7 straps and vias are placed on free tracks
only.

In the abstract, each reserved track is open in a corridor of 0.096 um, the
wire width and the M7 spacing of 0.032 um on each side. The corridors lie on
the block's own M7 track grid, so a copy must be placed where that grid
coincides with the chip's M7 grid.

5 Clocks and resets
===================

The block has two clocks, asynchronous to each other, and one active-low reset
for each. They are listed in the following table.

===========  ===========================  =========  =================================
Pin          func                         shift      Notes
===========  ===========================  =========  =================================
``clk``      0.941 ns (1.0625 GHz)        10 ns      core clock, root of the core tree
``pclk``     10 ns (100 MHz)              10 ns      APB clock
``rst_n``    minimum low time 40 ns       held high  core reset
``presetn``  minimum low time 40 ns       held high  APB reset
===========  ===========================  =========  =================================

Each reset asserts asynchronously and is released through a two-flop
synchronizer in its own domain. It reaches the other domain's side of the
register handshake only through a plain two-flop synchronizer, which takes
both of its edges. The minimum length is four ``pclk``
cycles (40 ns) for either reset, which also covers four ``clk`` cycles. The
chip can drive either reset alone and without relation to either clock. While
``rst_n`` is low, ``s_axis_tready`` and ``m_axis_tvalid`` are held low by the
pin itself, and while ``presetn`` is low, ``apb_pready`` is low. An APB access
to a core register that is taken up while ``rst_n`` is low completes with
``apb_pslverr``, and may do so when it is taken up at the first, second or
third ``pclk`` edge after ``rst_n`` rises. The reset rules are given in the
specification (*qid, QUIC Initial Decryptor and ClientHello Extractor*),
section 4, and the access rule after reset in *qid Interface*, section 2.

6 Timing views and port budgets
===============================

The block is timed in two modes, ``func`` (``scan_en`` and ``test_mode`` low)
and ``shift`` (both high). The port budgets that the block assumes are the
outside delays in the following table, as minimum and maximum in ps. Each
counts from the mean arrival of its clock at the block's registers, not from
the clock pin.

=================  ======================================  =========  ===========  ============
Mode, interface    Ports                                   Clock      Input delay  Output delay
=================  ======================================  =========  ===========  ============
func, ingress      ``s_axis_*``                            clk        0 / 375      0 / 375
func, egress       ``m_axis_*``                            clk        0 / 470      0 / 470
func, registers    ``apb_*``                               pclk       0 / 4,500    0 / 4,500
func, scan         ``scan_in[14:0]``, ``scan_out[14:0]``   clk        0 / 100      untimed
func, scan         ``scan_in[15]``, ``scan_out[15]``       pclk       0 / 100      untimed
shift, all ports   by the domain of each port              clk, pclk  0 / 4,500    0 / 4,500
=================  ======================================  =========  ===========  ============

The stream and register budgets are the specification's. In ``func`` the scan
inputs are deselected and every ``scan_out`` is held low by ``scan_en``, so
their entries only keep the first flop of each chain constrained. The reset
pins are timed from their own clock with no input delay, and each reset path
is bounded by the period of the clock that receives it (941 ps or 10 ns) with
no hold check. Every input is driven by ``BUFx2_ASAP7_75t_R`` and every output
carries 5 fF in the block's own timing.

The timing views are listed in the following table. Each is built from the
final routed database by ``flow/views.tcl``.

==================  ===========  =========================================================
File                Corner       Content
==================  ===========  =========================================================
``qid_slow.lib``    SS           timing model of ``func``, with the extracted parasitics
``qid_fast.lib``    FF           timing model of ``func``, with the extracted parasitics
``qid_slow.spef``   SS           parasitics of the routed block
``qid_fast.spef``   FF           the same parasitics under the fast corner's name
``qid.v``           all          netlist for timing and simulation, without taps, fillers
                                 and decaps, matching the SPEF
``qid_pg.v``        all          netlist with every cell and its supply pins, for LVS
``qid.sdc``         SS           ``func`` constraints as written from the final database
``qid_shift.sdc``   SS           ``shift`` constraints as written from the final database
==================  ===========  =========================================================

Each Liberty model is written from a copy of the ``func`` constraints without
``set_driving_cell``, since the model writer would otherwise add the clock
pin's driver to every arc. The chip's own drivers and loads therefore apply.
The kit ships one set of extraction rules, so both SPEF files hold the same
parasitics. The SRAMs have a typical Liberty view only, which serves both
corners under a 10% derate, so every arc that passes an SRAM is an estimate.
``shift`` has no Liberty model, so shift timing at the chip level takes
``qid.v`` and the SPEF with ``qid_shift.sdc``. In ``qid_shift.sdc`` the SE
pin of every clock gate is held at 0 although ``scan_en`` is at 1, because
OpenSTA passes no clock edge through an ICG whose SE is held at 1 and would
leave the registers behind the gates unclocked. Both SDC files hold plain
values only (clock latencies and port delays already resolved), and each is
read back alone on the written netlist before it is kept, so they need none of
the project's scripts.

7 Power pins and grid
=====================

``VDD`` and ``VSS`` are the only supplies. The block's power pins are its M8
and M9 straps, and the chip connects to the M9 straps from the bumps above.
The grid is listed by layer in the following table, with each pitch given per
rail.

===========  ==========  ==========  ==========  ==============================================
Layer        Direction   Width (um)  Pitch (um)  Role
===========  ==========  ==========  ==========  ==============================================
M1           horizontal  0.018       0.54        cell rails on the row edges
M2           horizontal  0.018       0.54        over the M1 rails
M5           vertical    0.120       5.4         VDD and VSS side by side, 0.072 um apart
M6           horizontal  0.288       5.4         rails half a pitch apart
M7           vertical    0.032       5.376       one track wide on free tracks, rails 42
                                                 tracks apart
M8           horizontal  1.6         5.4         power pins, each over an M6 strap of its rail
M9           vertical    1.6         5.4         power pins, fed by the bumps
M5 (SRAM)    vertical    0.120       2.688       over each macro, from its M4 power pins
M6 (SRAM)    horizontal  0.288       2.688       over each macro, up to the M7 straps
M7 (fill)    vertical    0.032       0.768       over each macro after routing, on free tracks
                                                 that no signal uses, from its M6 straps to the
                                                 M8 straps of their rail
===========  ==========  ==========  ==========  ==============================================

On M6, M8 and M9 the ``VDD`` straps lie half a pitch (2.7 um) from the
``VSS`` straps, which leaves 1.1 um between neighbouring M8 or M9 straps.
The first strap of each layer is ``VSS``. The first M8 ``VSS`` strap is
centred 1.206 um above the core's south edge (y = 3.366 um) and the first M9
``VSS`` strap 0.5 um east of the core's west edge (x = 2.660 um). M8 straps
run the core width and M9 straps the core height. The grid's design is given
in the specification, section 7.1.

Over each macro the current of its M4 pins climbs to M8 through the M7
straps, and the core's M7 straps, one track wide and 5.376 um apart per
rail, gave the 64x28 macro only two of each. After detailed routing,
``flow/grid_fill.py`` adds M7 straps of one track over every macro, one rail
on the first track of every fourth free pair and the other rail two pairs
on, on tracks where no signal wire or via lies within one track and 0.3 um
of the strap, with the grid's own via arrays at every crossing with the
macro grid's M6 straps and the core's M8 straps of the rail. The reserved
tracks stay free. The stage lists the straps added over each macro in
``reports/grid_fill.txt``.

8 Bump model and static drop
============================

The specification does not fix the chip's bump array, so the static drop of
the block is computed against the bump model in the following table.
``scripts/bump_model.py`` generates it from the M9 strap plan and writes the
feed points into the sign-off configuration and into ``flow/bumps.csv`` for
the flow's own analysis.

===================  ==============================================================
Parameter            Model
===================  ==============================================================
Bump pitch           43.2 um in both directions (eight M9 strap pitches)
Rails                ``VDD`` and ``VSS`` alternating as a checkerboard, ``VDD`` at
                     the south-west bump
Array                8 columns by 5 rows over the core, 20 bumps of each rail
First bump           centred at x = 22.91 um, y = 24.30 um
Pad                  16 um
Feed                 every M9 strap of the pad's rail that lies wholly under the
                     pad (three a pad), at three points 6 um apart along each
Feed points          180 a rail, each an ideal source at the supply voltage
===================  ==============================================================

The specification's limit is 2.5% of the supply on each rail. The drops of the
block and of the chip above it add, so in the chip the limit is shared
between the two levels. The block's figure is measured at the block alone,
with the modelled feed points as ideal sources, and covers the drop from the
M9 straps down to the cell rails and macro pins at the workload's power, with
the specification's SRAM power added. The drop in the bumps, the package and
any chip wiring between them and the block's M9 comes on top of it, and the
chip's share is what the limit leaves after the block's figure. The block's
figure is produced by ``make signoff``, in the ``ir`` check of the sign-off
run, whose report is ``build/signoff/full/report.json``. ``make flow-ir``
gives the flow's own estimate on the placed database in
``reports/ir_drop.txt`` of the flow's output folder. A chip whose bump pitch,
phase or rail pattern differs from the model needs the model changed in
``scripts/bump_model.py`` and the drop measured again.

9 Scan and test mode
====================

The block has 16 scan chains, stitched by location after global placement.
They are listed in the following table.

=========  ======  ==========================  =================================
Chain      Clock   Ports                       Flops
=========  ======  ==========================  =================================
0 to 14    clk     ``scan_in[k]``,             the ``clk`` flops in 15 vertical
                   ``scan_out[k]``             strips of equal count, west to east
15         pclk    ``scan_in[15]``,            every scan flop on ``pclk``
                   ``scan_out[15]``
=========  ======  ==========================  =================================

No chain crosses a clock domain, so no lockup latch is needed. Plain flops
are swapped for SDFH scan flops by ``flow/scan_swap.py`` before placement,
and the reset and crossing synchronizers stay out of the chains. Each chain
runs up the west half of its strip and down the east half, so both ends lie
near the scan pins on the south edge. A flop's QN drives the next scan input,
so the shifted data is inverted at every stage, and pattern generation must
take the chains from the final netlist. Each ``scan_out`` is an AND of the
last flop's QN and ``scan_en``, so it stays low in ``func``. The chain lengths are
written by ``flow/scan_stitch.py`` to ``reports/scan_chains.txt`` of the flow's
output folder, and ``make check-scan`` simulates a shift through all 16 chains.

In ``shift`` the tester drives ``clk`` and ``pclk`` from separate pins at
10 ns, ``scan_en`` and ``test_mode`` are high, ``scan_en`` opens every clock
gate, and ``test_mode`` takes both reset pins past their reset synchronizers. The
tester holds ``rst_n`` and ``presetn`` high while it shifts. Only ``func`` and
``shift`` are constrained, since the specification names no other mode.

10 Late kit update
==================

After closure, the specification's late kit update is taken by ECO on the
closed database. The update bans the minimum-drive XOR2, XNOR2, full-adder,
half-adder and majority cells in every threshold voltage (``XOR2xp5``,
``XNOR2xp5``, ``FAx1``, ``HAxp5``, ``MAJIxp5``) and the clock inverters
``CKINVDCx5p33`` and ``CKINVDCx6p67``. It raises wire capacitance by 12% on M1
to M3 and by 8% on M4 to M7. ``scripts/kit_update.py`` derives the banned list
from the kit's Liberty and writes the scaled extraction rules.

The ECO replaces every banned instance and repairs timing, and beyond the
replacements it may change at most 5% of the standard-cell instances (the
specification's limit). The macros, ports, pin shapes, pin order and outline
stay as in the closed database, and the ECO's sign-off holds them frozen
against it. The reserved M7 tracks stay blocked, so the abstract of the ECO database
equals that of the closed one in its pins and corridors. The netlist,
parasitics and timing change. ``make eco`` writes the ECO database with its
netlist, SDC and GDS, and its report step extracts the SPEF with the updated
rules. ``make eco-views`` writes the same set of views as ``make views`` from
the ECO database into ``eco/views``, with both SPEF files and both timing
models taken from the updated extraction rules. ``make eco-check`` compares
the ECO database with the closed one for macros, pins, outline, banned cells
and the change count. The replacement of each banned cell is given in *qid
Late Kit Update and ECO*, section 2.

At R24 (commit ``f6240d3``) the ECO on the R23 closed database replaced all
8,515 banned instances and changed 330 further cells (0.25%), and the whole
sign-off of the ECO database gave ``SIGNOFF PASS``, with setup at SS under
the updated capacitance at +11.8 ps and hold at FF at +6.4 ps. The ECO
database is therefore signed off as well as the closed one, and either set of
views can serve the chip. The views of release 1.0 and their open items are
described in *qid Release Notes*, section 5.

11 Hand-off files
=================

The hand-off files are listed in the following table with the make targets
that build them. Paths are in the flow's output folder, ``build/flow`` unless
``FLOW_OUT`` moves it.

=================================  ==============================================  ===================
File                               Content                                         Target
=================================  ==============================================  ===================
``views/qid.lef``                  abstract with the M7 corridors                  ``make views``
``views/qid.gds``                  layout, SRAMs as empty cells                    ``make views``
``views/qid.v``, ``qid_pg.v``      netlists for timing and for LVS                 ``make views``
``views/qid_slow.lib``,            ``func`` timing models at SS and FF             ``make views``
``qid_fast.lib``
``views/qid_slow.spef``,           parasitics of the routed block                  ``make views``
``qid_fast.spef``
``views/qid.sdc``,                 ``func`` and ``shift`` constraints              ``make views``
``qid_shift.sdc``
``6_final.odb``                    closed routed database                          ``make flow-final``
``6_final.gds``                    GDS of the closed database                      ``make flow-gds``
``eco/7_eco.odb``, ``7_eco.gds``   ECO database and its GDS                        ``make eco``
``eco/7_eco.v``, ``7_eco.spef``,   ECO netlist, parasitics with the updated        ``make eco``
``7_eco.sdc``                      rules, and constraints
``eco/views/*``                    the views above, of the ECO database            ``make eco-views``
=================================  ==============================================  ===================

``make signoff`` builds every flow stage to GDS, the views and the update's
headroom, then runs the whole sign-off and the project's own checks, then the
ECO with its views, its checks and its whole sign-off.
