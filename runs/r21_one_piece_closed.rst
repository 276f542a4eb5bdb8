.. ============================================================================
.. r21_one_piece_closed.rst : the closed half of make signoff in one piece
.. ============================================================================

=================================================================
R21 The Closed Half of ``make signoff`` in One Piece
=================================================================

R21 runs ``make signoff-closed THREADS=8`` at commit ``a419c72`` in one
piece, from a clean checkout: a git worktree under ``/var/cache`` whose
``build`` link pointed at an empty folder, alone on the machine, the flow's
stages at fourteen threads (``FLOW_THREADS``, the default). It builds the
flow's defaults (``GRT_SLEW=yes ROUTE_REPAIR=no``) from synthesis to GDS,
then runs the whole ``signoff run signoff/qid.toml --record`` beside the
final reports, the routed picture, the views, the update's headroom and the
own checks (``make checks xcheck``).

Build
-----

The stages took these times, read from the files' times:

.. list-table:: Stage times of the one-piece run
   :header-rows: 1

   * - Stage
     - Ended
     - Minutes
   * - synthesis
     - 22:22
     - 3
   * - floorplan, macros, pins, scan, power grid
     - 22:26
     - 4
   * - global and detailed placement, scan stitching
     - 22:36
     - 10
   * - clock trees and their repair
     - 22:56
     - 20
   * - global routing with its repair
     - 23:48
     - 52
   * - repair on the final global routes
     - 23:55
     - 7
   * - detailed routing (router 62.5 minutes, peak 26.3 GB)
     - 01:01
     - 66
   * - extraction and Vt ECO, M7 fill, final database, GDS
     - 01:10
     - 9

The final database and its GDS were there 2 hours 51 minutes after the
start. Detailed routing ended with 0 violations (50,337 after its first
iteration), 1,359,558 um of wire and 1,527,050 vias, and made and removed
2,498 access blockages.

The routed and final databases are byte for byte those of R20
(``5_route.odb``, ``6_final.odb`` and ``6_final.def`` of ``build/exp/obs``
have the same checksums), although R20 routed from the R18 global routing
database. Up to the clock tree database the one-piece stages equal R18's
byte for byte; the global routing databases (``5_1_grt.odb`` and
``5_1_grt_slew.odb``) differ from R18's in 12 bytes at one place each,
which was not traced, and the detailed route from them came out the same. The GDS
has R20's size, and a record-by-record comparison of its 28,157,967 records
found only the time stamps of the library header (1 BGNLIB) and of 269
structure headers (BGNSTR) changed.
So R20's partial sign-off and headroom figures belong to this database too.

Sign-off
--------

The whole ``signoff run signoff/qid.toml -D flow_out=build/flow -j 8
--record`` started at 01:10, beside the views, headroom and own checks, and
ended at 03:27 (137 minutes). Its last lines:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 5548 s
   PASS  clocks       16 of 16 items passed, 7288 s
   PASS  macros       15 of 15 items passed, 7300 s
   PASS  routing      6 of 6 items passed, 8223 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS qid: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The ``lock`` check was not applicable in that checkout, since the locked
limits it compares against lie beside the main checkout only. ``signoff run
signoff/qid.toml --only lock`` in the main checkout, on the same committed
limits (``signoff/`` is unchanged since ``a419c72``), passed (2 of 2 items).
Some items of the whole run:

.. list-table:: Sign-off figures of the one-piece database
   :header-rows: 1

   * - Item
     - Release 1.0 closed database (R15)
     - R21
   * - setup, func, SS
     - +32.1 ps
     - +33.5 ps (``number_length[1]`` to ``number_work[29]``, lane 0)
   * - hold, func and shift, FF
     - +5.3 ps
     - +4.0 ps (lane 0 AES state to lane 1 staging read data, scan input)
   * - removal, shift, FF
     - not recorded here
     - +11.2 ps
   * - slew, capacitance
     - 0 pins over (worst 301.6 ps)
     - 0 pins over (worst 297.1 ps, SS), capacitance worst 15.9 of 23.04 fF
   * - port-register skew, SS
     - 25.9 ps (at most 47.1)
     - 25.0 ps
   * - register skew (``clock_skew_ns``), SS
     - 66.5 ps
     - 62.8 ps
   * - clock slew at register pins, TT
     - 32.9 ps
     - 33.1 ps (at most 60)
   * - static IR drop, VDD and VSS
     - 1.779% and 1.579%
     - 1.780% and 1.579%, both at the 64x28 macro
   * - routing
     - 0 violations
     - 0 violations, opens or shorts
   * - power, workload at TT
     - 183.4 mW
     - 183.4 mW
   * - wire length
     - 1.36127e6 um (as recorded)
     - 1,359,559 um

``runs/signoff.csv`` was renewed by ``--record`` from this run: the
``qid`` rows now hold its figures. The ``qid_eco`` rows are still those of
the release 1.0 ECO database (R17 and R18), since the ECO has not run on
the new closed database.

The invocation
--------------

``/usr/bin/time -v make signoff-closed THREADS=8`` took 5 hours 8 minutes
(22:18:58 to 03:27:14), exit status 0, its largest process 26.9 GB
(maximum resident set 26,884,804 kB, the detailed router, which reported
a peak of 26,255 MB itself), 495% CPU on average over the run.

Own checks and views
--------------------

Beside the sign-off run the make ran, on the one-piece database:

.. code-block:: text

   check_targets: PASS utilization  49.9% in 2_floorplan.odb, 53.0% in 6_final.odb (cells and macros over the core), target 50% +-1.5; core outside the macros and halos 28.0% and 33.1% full
   check_targets: PASS slvt         4.0% (5332 of 133748 standard cells, LVT 106953, RVT 21463; taps, fill and decap left out), limit 28%
   check_targets: PASS pins         west 179, east 179, south 119, north 0
   check_targets: PASS m7_reserve   1832 of 1832 reserved tracks free (every third of 5495 from x=0.016 um), 1832 blocked, 134927 routed nets
   SCAN PASS: 16 chains shifted
   XCHECK PASS

The scan shift ran through all 16 chains of the final netlist (15 of 1,053
or 1,054 flops and one of 98, a walking one with no mismatch). The views
were all written: GDS, LEF abstract with the 1,832 reserved M7 tracks open,
the netlist with and without power pins, SPEF and Liberty for each corner
(each in a session of its own) and the SDC of both modes, each read back
alone without a warning.

The flow's clock report on the final database (``flow/clock_report.tcl``):

.. code-block:: text

   clock  corner    pins      min     mean      max     skew
   clk    slow     15810    415.3    452.6    478.1     62.8
   clk    fast     15810    242.4    266.0    288.6     46.2
   lead at the slow corner: min 20.2, mean 44.5, max 74.0 ps
   register clock pins     45.9      (clock slew, worst of both corners)
   hold buffers at SRAM inputs: 0

The register skew at SS is 62.8 ps, over the 50 ps aimed at. The widest
branches are the ungated one (``port:clk``, 419.1 to 478.1 ps) and the KDF
results gate's (415.3 to 472.7 ps); every other branch spans under 34 ps.

The update's headroom (``make eco-headroom``) on the one-piece database:

.. code-block:: text

   setup, slow corner         WNS (ps)     TNS (ps)  failing
   kit capacitance                33.5          0.0        0
   updated capacitance             5.7          0.0        0
   hold, fast corner
   updated capacitance             1.6          0.0        0

It counts 8,512 banned instances (6.36% of 133,748 cells) for the ECO.

Access points
-------------

``scripts/access_risk.py`` (new) looks at every VIA12 of a routed DEF that
lands on a cell pin, and lists those whose M1 enclosure leaves the pin and
comes within 18 nm of another M1 shape of the same cell, the pattern of
R20's cause. It then makes the same test at every point of the placed
drawings' vertical pin bars where the DEF's vias land (cell y 45 to 225 nm
on the M2 tracks). Run on four routed DEFs (about 390,000 pin vias each):

.. code-block:: text

   DEF                                        crowded landings
   R18 routing (build/flow_next)              3  A2O1A1Ixp33 C (243, 81) nm, corner 15 nm from Y
   R20 and R21 routing                        0
   release 1.0 closed database (R14)          0
   release 1.0 ECO database (R17)             0

   Points on vertical pin bars of placed drawings where a via would crowd another shape:
     A2O1A1Ixp33          C      (243,  81) nm  corner 15 nm from Y
     A2O1A1Ixp33          C      (243, 189) nm  side   15 nm from Y
     AOI221x1             B1     (297,  81) nm  side    7 nm from Y
     AOI221x1             B2     (459,  81) nm  side    7 nm from Y
     AOI221x1             C      (567,  81) nm  side    7 nm from Y
     DFFASRHQNx1          RESETN (621,  81) nm  side   16 nm from OBS
     DFFASRHQNx1          SETN   (783, 189) nm  side   16 nm from OBS
     ICGx1                CLK    (621, 117) nm  corner 11 nm from OBS
     ICGx1                CLK    (405, 153) nm  side   17 nm from OBS
     SDFHx1               CLK    (108, 189) nm  corner 11 nm from OBS

The probe finds R19's three places in the R18 routing and nothing else in
any of the four. Of the points listed, those of the side kind are plain
spacing misses, which the router's pin access does not offer. Besides the
blocked point, two are of the corner kind, both on a clock pin against the
cell's obstruction (ICGx1 and SDFHx1, 15,913 instances between them), and
none of the four routings used either. They are not blocked. Shapes of
neighbouring cells and horizontal pin bars are not looked at, and the
router's own list of access points was not read (the database's access
points can't be read from Python or Tcl here).

Register skew
-------------

``scripts/clock_depth.tcl`` (new) reads the final database with its
extraction, as the flow's clock report does, and counts for every register
of ``clk`` the buffers between its branch head and its clock pin. Run on the
one-piece database at four threads (4 minutes), it shows that each branch
has all its registers at one depth but two:

.. code-block:: text

   port:clk: 8485 registers
     depth 13      1    419.1   419.1   419.1 ps
     depth 14   8484    438.2   454.6   478.1 ps
   u_kdf.u_results_gate: 352 registers
     depth  3      1    415.3   415.3   415.3 ps
     depth  4    351    450.3   459.9   472.7 ps

   registers off their branch's usual depth: 2
       419.1 ps  depth 13  port:clk                 u_conn.g_entry\[26\].u_entry.in_flight\[2\]$_SDFFE_PP0P_ on clkbuf_7_119__f_clk_regs
       415.3 ps  depth  3  u_kdf.u_results_gate     u_kdf.results\[92\]$_DFF_P_ on clkbuf_2_3__f_u_kdf.results_clk
   all registers     15810    415.3   452.6   478.1  skew  62.8 ps
   without those     15808    433.4   452.6   478.1  skew  44.7 ps

So the register skew of 62.8 ps at SS comes from two registers that the
tree builder hung on a buffer one level above the leaves, 19 and
35 ps ahead of the earliest other register of their branches. Without them the skew would be 44.7 ps,
within the 50 ps aimed at. The second is also the pin of the worst clock
slew at TT (33.1 ps) in the sign-off run. The fix, a leaf buffer for such
registers or their move to a leaf of their branch after the tree is built,
changes the clock trees and so every stage after them; it was not tried in
R21.

Not run
-------

- ``make signoff-eco`` on the new closed database: not run. It takes about
  five hours (R18), more than this working session had left after the
  closed half.
- The release runs (``signoff run --release``) of the new closed database:
  not run.
- The register skew at SS stays at 62.8 ps, over the 50 ps aimed at; the
  fix of its cause (above) was not tried.
- The two corner-kind access points found by the probe above are not
  blocked, and the probe does not look at neighbouring cells' shapes.
