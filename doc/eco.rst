.. ============================================================================
.. eco.rst : late kit update and its ECO on the closed database
.. ============================================================================

=============================
qid Late Kit Update and ECO
=============================

1 Update
========

The qid block is closed on the ASAP7 kit as installed. After closure a kit
release withdraws the minimum-drive XOR2, XNOR2, full-adder, half-adder and
majority cells in every threshold voltage, together with the two smallest
clock inverters, and raises wire capacitance by 12% on M1 to M3 and by 8% on
M4 to M7. Resistance, vias and M8 and M9 are unchanged. The closed design's
RTL, scripts and database stay as they are, and the update is taken by a
scripted ECO stage on the closed routed database.

``scripts/kit_update.py`` applies the update at build time. It reads the
installed Liberty files and fails unless every banned cell is found in all
three threshold voltages, and it writes the following files into
``$(FLOW_OUT)/kit_update``.

=======================  ====================================================
File                     Content
=======================  ====================================================
``banned_cells.txt``     The 21 banned cells (7 cells in RVT, LVT and SLVT),
                         set dont-use in every OpenROAD session of the ECO
``rcx_patterns.rules``   The kit's OpenRCX rules with the coupling and ground
                         capacitance of every M1 to M7 table scaled by its
                         layer's factor; resistance columns unchanged
``setRC.tcl``            ``set_layer_rc`` of M1 to M7 scaled by the same
                         factors for global-route estimates, and the
                         ``set_wire_rc`` averages for placement estimates
                         scaled by 1.12
=======================  ====================================================

The placement averages mix both layer groups, so they take the larger factor
and estimates ahead of routing err on the slow side.

2 Replacement of Banned Cells
=============================

Every banned instance is replaced in its own threshold voltage. Where the kit
has a legal cell of the same function and pins, the instance keeps its name
and changes master. The kit has no other drive of FAx1 and HAxp5, and no other
inverting majority, so these become a gate or a small gate network whose cells
are named after the banned instance with the suffix ``_replace_ROLE``. The replacements
are listed in the following table.

==================  =============================  ==============================
Banned cell         Replacement                    Reason
==================  =============================  ==============================
XOR2xp5             XOR2x2, or XOR2x1 on a path    XOR2x2 has the same input load
                    within 25 ps of failing        (0.8 to 0.9 fF against 0.9
                                                   fF) and four times the drive.
                                                   XOR2x1 is about 10 ps faster
                                                   at light loads, for 1.5 fF on
                                                   each input
XNOR2xp5            XNOR2x2, or XNOR2x1 on a path  As XOR2xp5
                    within 25 ps of failing
MAJIxp5             AOI222xp33, each input on two  The inverting majority in one
                    pins                           stage, with 0.9 to 1.0 fF on
                                                   each input
FAx1                MAJx2 and INVx1 for CON,       CON is the inverted majority,
                    XOR2x2 and XNOR2x2 for SN      SN the inverted three-input
                                                   sum
HAxp5               NAND2xp5 for CON, XNOR2x2      CON is NAND(A, B), SN is
                    for SN                         XNOR(A, B)
CKINVDCx5p33        CKINVDCx8                      Same footprint, larger drive
CKINVDCx6p67        CKINVDCx10                     Same footprint, larger drive
==================  =============================  ==============================

A gate output that nothing reads is not rebuilt. The repair that follows may
resize any replacement cell.

3 ECO Stage
===========

``flow/eco.tcl`` runs in three OpenROAD sessions, each chosen by
``ECO_STEP``, with an extraction in a session of its own ahead of the first
two. Extraction drops the router's patches from the wires it reads, so a
session that keeps wires never extracts.

The repair step reads ``$(FLOW_OUT)/6_final.odb`` and writes
``$(FLOW_OUT)/eco/7_1_eco_route.odb``. It holds the router's lock for the
whole session and takes these steps:

1. The closed database's extraction with the updated rules is read. Both
   modes (``constraints/qid_func.sdc``, ``constraints/qid_shift.sdc``) are
   timed at the slow and the fast corner, four scenes in one session.
2. Fillers are removed and incremental global routing starts from the closed
   database's guides.
3. Every banned instance is replaced as section 2 gives, and no banned
   instance may remain. The slack that decides between the x1 and x2 XOR
   cells is the worst setup slack at the cell's output in the four scenes,
   read before any cell changes. The new and changed cells are legalised with
   every other cell locked.
4. Every logic cell of a path within 20 ps of failing at SS takes its SLVT
   twin, and where a path's logic is all SLVT, the flops at its ends do too,
   each kept only if hold at FF in both modes stays 3 ps or more.
5. Slew and capacitance, then hold (5 ps margin) are repaired in all four
   scenes, with zero slew and capacitance margins and buffering capped at 1%
   of the instances. Each net that the repair changes is estimated from its
   placement with the updated wire values, and every other net keeps its
   extraction. Setup is not repaired here: in a trial on the R14 database
   the resizer read the worst path at -29 ps on its estimates against
   -4.8 ps on the extraction, and ended at -62 ps. The repair's cells are
   legalised with every other cell locked.
6. The incremental global route gives new guides to every net whose pins
   changed, or one of whose cells is new, resized or moved. Fillers are
   inserted and supplies connected. Every signal wire is then destroyed and
   the detailed router routes the block again from the guides. Where it stops
   on a pin without an access point (DRT-1231), the route is run again with
   that net's wires destroyed too. ``ECO_ROUTE=no`` leaves out the detailed
   router, and only the touched nets lose their wires.

The routed database is then extracted with the updated rules, and the Vt step
reads it with that extraction and writes ``$(FLOW_OUT)/eco/7_3_eco_vt.odb``
with its DEF, netlist and functional SDC. It repeats step 4 with a 10 ps margin,
and gives the driver of every pin within 5% of the 320 ps slew limit its SLVT
twin, flops under the same hold check. Where a path still fails by less than
2 ps of margin once its cells and flops are SLVT, the buffer that drives its
capture flop's clock pin takes the next slower Vt (SLVT, LVT, RVT), or the one
that drives its launch flop's clock pin the next faster, one buffer at a time.
A swap stays only if the worst setup slack of func at SS rises, no other
scene's worst setup slack falls below the lesser of its former value and zero,
every scene's worst hold slack stays at or above the lesser of its former
value and 3 ps, and the slew at the leaf's clock pins stays under 50 ps at SS
(sign-off bounds it at 60 ps at TT). A leaf that clocks a register on a port
path in func mode is left alone, since sign-off holds those registers' clock
arrivals within 5% of the period of their mean. A Vt twin has the footprint
and pins of the cell it replaces, so no wire moves. Its figures are in
``reports/eco_vt.txt``.

The wiring step (``flow/route_fix.tcl``) runs the router's checker over the
die on the Vt step's database in a session of its own. Every signal net that
a marker puts against a power or ground shape keeps its guides and loses its
wires, every other net's guides are cleared, and the detailed router routes
the marked nets alone. The router's final count can miss such a marker, and
sign-off judges it (R16: one M4 corner between a signal wire and the landing
pad of a VSS via stack). Markers between signal wires and cell pins are left
to sign-off, since the checker reads several hundred on a database that
sign-off passes. The checker then runs over the die again, and the step fails
when a marker against a power shape remains. It writes
``$(FLOW_OUT)/eco/7_eco.odb`` and its DEF, and the Vt step's netlist and SDC
are copied beside them, since only wires change. Its figures are in
``reports/route_fix.txt``.

The report step, also under the router's lock, reads the ECO database,
extracts it with the updated rules into ``7_eco.spef``, times the four scenes
again and runs the router's own check over the die. It fails on a banned
instance, and after detailed routing on any signal net without wires. The
GDS is streamed from the ECO DEF with the final stage's recipe.

4 Change Budget
===============

Beyond the replacement of banned cells, at most 5% of the closed database's
standard-cell instances may change. Fillers, decaps and tap cells are not
counted. A banned instance's own cell and the cells named after it with
``_replace_`` are its replacement, whatever their later size or place. Every
other instance is counted once, by the first of these kinds that applies to
it:

- added: not in the closed database,
- removed: in the closed database only,
- resized: another master,
- moved: the same master at another place.

Macros, pins and the die and core outline must be identical. The repair
step reports its count and fails when the budget is exceeded or a banned
instance remains. ``scripts/eco_check.py`` counts again from the two
databases, the Vt step's changes included.

5 Make Targets
==============

The targets below run the update and the ECO. Each takes ``FLOW_OUT`` (the
flow's output folder) and ``FLOW_THREADS``.

=============================  ==============================================
Target                         Effect
=============================  ==============================================
``make eco``                   ECO database, DEF, netlist, SDC, SPEF, timing
                               report and GDS in ``$(FLOW_OUT)/eco``;
                               ``ECO_ROUTE=no`` leaves out detailed routing
``make eco-check``             Macros, pins, outline, banned instances and the
                               change budget against the closed database
``make eco-check-selftest``    ``eco-check`` on a copy with a macro moved, a
                               pin shifted, a banned cell put back and 6% of
                               the cells moved, which must fail on each
``make eco-route-fix-``        The wiring step on the Vt step's database with
``selftest``                   ``FIX_REROUTE=no``, which must fail on a marker
                               against a power shape
``make kit-update-check``      Extraction of the final database with the kit's
                               and the updated rules, on the longest net
                               routed on M1 to M3 and the net with the largest
                               share on M4 to M7
``make kit-update-check-``     ``kit-update-check`` with the kit's rules in
``selftest``                   place of the updated ones, which must fail
=============================  ==============================================

``kit-update-check`` passes when each net's capacitance rises by its group's
factor, weighted by the net's share of length in each group, within 0.002,
and its resistance is unchanged.

6 Sign-off
==========

``signoff/qid_eco.toml`` includes the same limits as ``signoff/qid.toml`` and
judges ``$(FLOW_OUT)/eco/7_eco.odb`` and ``7_eco.gds``. Its SS, TT and FF
corners are extracted with ``$(FLOW_OUT)/kit_update/rcx_patterns.rules``, and
its ``[frozen]`` table holds ports, pin shapes, pin order and the outline to
``$(FLOW_OUT)/6_final.odb``. Sign-off has no setting for banned cells, and its
frozen figures count the replacement with every other change, so the banned
count, the macro places and the change budget are held by ``make eco-check``.

7 Trial Run
===========

The stage was tried on the routed database of the second flow build
(``build/flow2/6_final.odb``, routed without the repair stage) with four
threads, the figures below coming from the scripts of this document and the
routing attempts from earlier forms of step 6. That database is not the
closed one, and the figures only show what the ECO does to a database of
this design.

The banned instances found and left are listed in the following table. No
FAx1 or HAxp5 is used, since synthesis runs without the adder map.

==========================  ==========  =========
Banned cell                 Before      After
==========================  ==========  =========
XOR2xp5 (LVT, SLVT)         2,102, 11   0
XNOR2xp5 (LVT, SLVT)        5,751, 11   0
MAJIxp5 (LVT, SLVT)         164, 4      0
CKINVDCx5p33 (RVT, LVT)     10, 9       0
CKINVDCx6p67 (RVT, SLVT)    2, 1        0
Total                       8,065       0
==========================  ==========  =========

The repair repaired 76 slew violations (87 buffers, 11 resized cells), setup
at 334 of 336 endpoints (50 buffers, 224 resized cells of which 179 changed
threshold voltage, 18 pin swaps, 1 buffer removed) and hold at 88 endpoints
(87 buffers). The changes beyond replacement are counted in the following
table, by ``eco.tcl`` and by ``make eco-check`` alike.

=====================  =========
Kind                   Instances
=====================  =========
Added                  224
Removed                1
Resized                171
Moved                  0
Total                  396 (0.30% of 132,280, budget 6,614)
=====================  =========

Legalisation moved the 8,233 replacement cells by 1.0 um at most and the 401
cells of the repair by 27.3 um at most, with every other cell locked. 18,480
nets were marked for new wiring.

Slack in picoseconds is given in the following table for both modes at both
corners. The closed database is extracted with the updated rules. The
repaired figures are on that extraction, with placement estimates for the
nets that the repair changed.

===========  ========  =========  =========  =======  ========  ========  =======
Scene        State     Setup WNS  Setup TNS  Failing  Hold WNS  Hold TNS  Failing
===========  ========  =========  =========  =======  ========  ========  =======
func, SS     closed    -56.8      -4,710.6   288      19.3      0         0
func, SS     repaired  -25.4      -38.1      2        22.9      0         0
func, FF     closed    287.3      0          0        -18.6     -390.3    61
func, FF     repaired  287.3      0          0        5.1       0         0
shift, SS    closed    5,013.6    0          0        90.6      0         0
shift, SS    repaired  5,013.6    0          0        90.6      0         0
shift, FF    closed    5,209.3    0          0        -18.6     -394.3    61
shift, FF    repaired  5,209.3    0          0        39.0      0         0
===========  ========  =========  =========  =======  ========  ========  =======

The two setup endpoints left (worst ``g_lane[0].u_lane.number_work[32]``) are
the packet-number decoding paths that miss setup on the closed database as
well. Slew violations fell from 111 to 4 at the estimate.

The extraction check passed on the same database, as the following table
gives, and failed as intended with the kit's rules in place of the updated
ones (ratio 1.0000 on both nets).

======  =============================================  ======  ======  ========
Group   Net                                            Share   Ratio   Expected
======  =============================================  ======  ======  ========
M1-M3   ``net29350`` (129.8 um)                        1.0000  1.1200  1.1200
M4-M7   ``u_reasm.g_macro[2].u_sram.read_data[93]``    0.9999  1.0803  1.0800
        (179.9 um)
======  =============================================  ======  ======  ========

Resistance was unchanged on both nets (4,200.48 and 2,646.83 ohm).

Detailed routing of the touched nets did not complete, so the trial database
was written with ``ECO_ROUTE=no``. Its 18,480 touched nets have no wires, and
its own extraction (``7_eco.spef``) gives no valid timing. The routing
attempts are listed in the following table; each ran with four threads under
the router's lock.

=================================  ===========================================
Guides and kept wires              Result
=================================  ===========================================
Guides on every net, wires of the  The whole block routed again: 2.6 million
untouched nets dropped by the      violations at 60% of the first iteration,
global route                       30.7 GB; stopped after 69 minutes
Guides on the touched nets only,   Clean after six iterations (34 minutes,
no other wires                     19.5 GB), but the untouched nets were
                                   written without wires
Guides on the touched nets only,   1.6 million violations at 30% of the first
untouched wires put back           iteration and 2.5 million at 50%, 29.8 GB;
                                   stopped after 62 minutes
=================================  ===========================================

The violations of the last attempt are about as many as the segments of the
kept wires, and whether they stand in the written database was not seen,
since no attempt of this form ran to its end.

Two causes were found. In a scratch session on the same routed database, with
one in twenty ``INVx1`` cells resized to ``INVx2`` and legalised and the wires
of their 964 nets destroyed, a ``pin_access`` run before
``global_route -end_incremental`` made the end of the global route leave no
net with wires (0 of 133,438), while without it the other 132,474 nets kept
theirs. And the detailed router routes every net that has guides, which the
end of the incremental global route leaves on every net: the repair stage
of the closure flow, run on the rebuild's routed database with the
untouched wires kept, went through track
assignment for the whole block and counted two million violations in the
first pass before it crashed. Step 6 therefore runs no ``pin_access``, keeps
no wire and routes the whole block from the guides, as the closure flow's
repair stage did at R12 in 73 minutes. At R13 a third cause was found: the
sessions that kept wires had extracted the database first, and extraction
drops the router's patches from the wires it reads, so step 1 now reads an
extraction made in a session of its own. Routing only the touched nets and
the nets around them, with the other nets' guides cleared, was then tried
in the closure flow (R13) and stopped three times on the same pin without
access, so step 6 keeps the whole-block route.

Without detailed routing the ECO took 31 minutes from the closed database to
the GDS (21 minutes for the first session), with a peak of 9.4 GB.
``make eco-check`` passed on the trial database, and
``make eco-check-selftest`` failed on its broken copy as intended. The
``frozen`` check of ``signoff/qid_eco.toml`` passed its four items (ports,
pins, pin order, outline) on an ECO database of the same trial; no other
sign-off check was run.

8 Run on the Closed Database
============================

The stage ran in its routed form on the closed database at R15 (run record
*R15 Sign-off of the Closed Database and ECO*), with the results in the
following table. Timing is the ECO's own report on the updated extraction.

==================================  ==========================================
Figure                              Result
==================================  ==========================================
Banned instances                    8,513 replaced, 0 left
Changes beyond replacement          377 (0.28%): 18 added, 359 resized
Router violations after routing     0
Setup, func, SS                     -14.2 ps on one endpoint (-27.8 ps on 16
                                    before the Vt step)
Hold, FF, both modes                +4.0 ps
Run time, peak memory               96 minutes, 31.8 GB (14 threads)
==================================  ==========================================

The path left short is the lane 0 packet-number chain, whose cells and
flops are all SLVT, so the Vt step could not buy it. Before routing, on the
closed database's wires, no path read below +10.4 ps, and the route of the
whole block from the guides cost that path at least 25 ps.

Its capture flop's clock arrived about 24 ps before its launch flop's, on two
leaves of the lane 0 tree, so the Vt step gained the clock leaf rule of
section 3. ``make eco`` ran again with it at R16 (run record *R16 Clock Leaf
Vt in the ECO, and Its Sign-off*, scripts of ``fa6d876``), with the repair
session's results as at R15 and the following figures.

==================================  ==========================================
Figure                              Result
==================================  ==========================================
Banned instances                    8,513 replaced, 0 left
Changes beyond replacement          380 (0.28%): 18 added, 362 resized
Clock leaf buffers                  3: the capture leaf of lane 0
                                    ``number_work[31]`` LVT to RVT, two launch
                                    leaves LVT to SLVT
Setup, func, SS                     +2.8 ps (-14.2 ps before the clock leaves)
Hold, FF, both modes                +4.0 ps
Run time, peak memory               96 minutes, 31.4 GB (14 threads)
==================================  ==========================================

The whole sign-off run of this ECO database (R16, commit ``9533049``) passed
every check but routing, where one M4 marker (corner spacing and end-of-line
keep-out between VSS and one signal net) stands in ``signoff/pending``.
Routing only the touched nets, which would keep the closed database's wires
elsewhere and the 25 ps with them, has not been done.
