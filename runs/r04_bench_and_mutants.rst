.. ============================================================================
.. r04_bench_and_mutants.rst : bench, mutant, model and four-state runs
.. ============================================================================

====================================
R04 Bench, Mutants and Model Checks
====================================

Bench
=====

``signoff run signoff/qid.toml --only lock,design,bench`` on commit ``a18d23d``
passed all 11 runs in 127 s and gave the two locked figures:

.. code-block:: text

   PASS  bench        15 of 15 items passed, 127 s
   figures: bench_payload_cycles_per_32_bytes=11.54 bench_key_latency_cycles=1406

The throughput figure is held to 12.0 and the key latency to 2,000 cycles.
Seeds 5 to 7 of the key-latency run read 1,623 to 1,888 cycles, which leaves
little margin. The figure is measured from the last beat of the packet, so it
includes the header parse and lookup.

Mutants
=======

The first mutant run (``make mutants``, 8 cores, 8 min 47 s) caught the
required share of the draw over all modules and failed the control draw:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 524 s
         fail control: 55 % (at least 70), 11 of 20 caught (1 others proved equivalent, 1 set aside)

The survivors sat in per-entry logic of the connection table (each mutant
touches one of 64 entries, and the bench reached few of them with the failing
case), in reassembly (a frame write and an output read on one macro, freed
range words, the end of a multi-beat frame), in the frame parser (a frame
ending exactly at byte 2,048) and in the reset synchronizer that carries the
core reset to ``pclk``. Each got a better test: forged packets on every one of
the 64 entries, every run ending with all entries aged to zero, a frame ending
at byte 2,048, more than 64 range words through the pool, a ClientHello
streamed out while the other context of its macro is written, and APB
accesses at the last ``pclk`` edge of a core reset.

On commit ``538b601`` the check passes (``make mutants``, 10 cores, 7 min 47 s):

.. code-block:: text

   PASS  bench        15 of 15 items passed, 180 s
   PASS  mutants      2 of 2 items passed, 467 s
   figures: bench_payload_cycles_per_32_bytes=11.49 bench_key_latency_cycles=1965

Over all modules 27 of 30 were caught, and 17 of 20 in control logic. The six
survivors and the reasons for each are listed in the verification plan. The
key-latency figure rose from 1,406 to 1,965 although the derivation grew by 14
cycles only: the figure is a difference of two delivery latencies, and the
held-key latency swings by about 1,000 cycles with queue state. It is listed as
a weakness of the bench.

Models
======

``make model`` (Rumur, four threads) passed both models on the adopted rules:

.. code-block:: text

   qid_messages: PASS, 3915513 states, 18665381 rules fired in 133s.
   qid_table_pipeline: PASS, 918298 states, 16524800 rules fired in 13s.

The message model failed on the earlier rule that every pass writes the
flow-tag index, which the specification then dropped (``doc/models.rst``,
section 3.8). ``make model-test`` runs the reference model's 21 tests in
0.02 s. A flipped key byte in the RFC 9001 figures makes one fail.

Four-state check
================

``make xcheck`` elaborates the RTL with Yosys and runs it in Icarus from
unknown state. No control output is unknown after reset:

.. code-block:: text

   XCHECK PASS

With the reset of the ``pready`` flop removed in a scratch copy, the same run
printed ``XCHECK FAIL 224 cycles with unknown control outputs`` and the make
target failed.

Scan shift and layout targets
=============================

``make check-scan`` wrote the netlist of the detailed-placement and clock-tree
databases and shifted alternating bits and a walking one through all 16 chains
in Verilator with cells from the kit's Liberty. Every chain shifted correctly
(lengths 1,012 and 1,013 on ``clk``, 99 on ``pclk``), but the check fails:

.. code-block:: text

   %Warning-MULTIDRIVEN: .../qid_scan.v:56:16: Bit [0] of signal 'scan_out' have multiple combinational drivers.
   scan_shift: FAIL netlist nets with more than one driver

The stitch takes ``scan_out[0]`` off the shared tie-low net, which keeps the
port's name and is then written as the port bit. The fix (renaming that net in
``flow/scan_stitch.py``) is open. With one link of chain 7 tied low in a copy
of the netlist, the run reported 1,677 mismatches on that chain and failed.

``make check-targets`` on the clock-tree database read a utilization of 49.5%
at the floorplan (cells and macros over the core), 0.8% SLVT cells and pins on
their planned edges (179 west, 179 east, 119 south, none north). The M7
reservation needs a routed database and fails until one exists. Each part was
seen to fail on a bad copy of the database.
