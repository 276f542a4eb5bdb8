.. ============================================================================
.. verification.rst : qid top-level testbench and test plan
.. ============================================================================

=====================
qid Verification Plan
=====================

1 Testbench
===========

The top-level testbench ``qid_tb`` (``tb/qid_tb.sv`` with the package
``tb/qid_tb_pkg.sv``) is written from the specification and treats ``qid`` as
a black box at its ports. It instantiates the design once as ``dut`` with the
default ``LANES = 2``, runs ``clk`` at the period given by ``+period_ns`` and
``pclk`` at 10 ns, and selects one test with ``+test=NAME`` and a seed with
``+seed=N``. Every run checks its own results and ends with ``BENCH PASS`` or
stops at the first ``BENCH FAIL``. A cycle watchdog (400,000 cycles,
1,000,000 in ``test=entries``) and a bound on every wait end a run that hangs.

The bench holds its own reference in SystemVerilog functions: AES-128, GCM,
SHA-256, HMAC, HKDF-Expand-Label, the QUIC version 1 Initial key schedule
(RFC 9001, section 5.2), header protection, and the building of long headers
and frames. At time zero every run checks this reference against published
figures typed into ``tests/fixtures/qid_reference.hex``, as the following table
lists.

=====================================================  ==========================
Source                                                 Figure checked
=====================================================  ==========================
FIPS 197, appendix C.1                                 AES-128 block
FIPS 180-2, appendix B.1                               SHA-256 of "abc"
RFC 4231, section 4.3 (test case 2)                    HMAC-SHA-256
The Galois/Counter Mode of Operation (GCM), appendix   AES-GCM ciphertext and tag
B, test case 4
RFC 9001, appendix A.1                                 client key, IV and HP key
                                                       for DCID 8394c8f03e515708
RFC 9001, appendix A.2                                 HP mask 437b9aec36 from
                                                       its sample
=====================================================  ==========================

1.1 Stimulus
------------

Connections get random destination connection IDs of 8 to 20 bytes and random
flow tags. Unless a test needs a collision, each new connection's ID is drawn
so that its first table index (``h0`` of the specification, section 2.2) is
unused since the last core reset, and its flow tag so that its flow-tag index
is unused. Allocation and flow-tag lookups are then fixed by the specification
whatever the timing, and the expected counts are exact.

A connection's ClientHello is synthetic: handshake type 1, a 3-byte length and
random body bytes, 40 to 2,048 bytes long. It is cut into CRYPTO frames at
random unaligned offsets, spread over up to three packets, with frames shuffled
inside a packet and packets sent in random order. The bench bounds the ranges
that any one context can hold at once (four in random traffic, eight in
directed cases), so that no expected frame meets ``RANGE_FULL``. Where a
rule depends on the table index, the connection ID is drawn for a chosen first
index instead, so that a test can place one connection on every entry.
Packets carry ACK (with and without ECN counts), PING, PADDING and
CONNECTION_CLOSE frames, source connection IDs, tokens, packet numbers of 1 to
4 bytes, Length fields of 2, 4 or 8 bytes, non-minimal varint encodings and
bytes after the packet end. The ingress stream has random ``tvalid`` gaps inside and between packets,
and the egress stream random ``m_axis_tready`` backpressure.

1.2 Checks
----------

Every ClientHello on ``m_axis`` is compared, bytes and ``tuser`` flow tag, with
the expected ones. Order between connections is free, and each must arrive
exactly once. The monitor also checks contiguous ``tkeep``, a constant flow
tag within a ClientHello, and that a stalled beat holds until accepted. The 16
counters are read over APB at the end of each run and compared with the counts
the bench expects (the two tag-failure counters as their sum, since the lane is
free), and STATUS must show no context in use. While ``rst_n`` is low,
``s_axis_tready`` and ``m_axis_tvalid`` must be low, and while ``presetn`` is
low, ``apb_pready`` must be low. No output is judged before the first reset.

Every run ends by setting ``AGE_TIMEOUT`` to one unit. With nothing in flight,
every live entry must then age out: STATUS must reach zero live entries within
8,000 cycles, and ``ENTRY_AGED`` must grow by the live count read before. An
in-flight count that never returns to zero keeps its entry live and fails the
run.

The APB master drives and samples on the falling edge of ``pclk``, so that
its signals are stable at every rising edge.

2 Runs
======

The sign-off list holds twelve runs. The following table gives what each
checks and which review finding (R1 to R8 of the design review) or
requirement it covers. Run times are for Verilator on the current RTL.

========================  ===================================================  =========================  ======
Run                       Checks                                               Covers                     Time
========================  ===================================================  =========================  ======
``test=random seed=1``    18 random connections, light gaps and                function, counters         0.6 s
                          backpressure
``test=random seed=2``    18 random connections, heavy backpressure            function, egress stalls    0.6 s
``test=split``            ClientHello of 1,700 bytes split across two packets  R1, duplicate Initial,     1.3 s
                          at bytes 1, 15, 17, 1,024, 1,131 and 1,699, both     flow-tag reuse,
                          orders; nine 100-byte frames at offsets 0, 200,      reassembly port sharing
                          400, 600, 800, 100, 300, 500, 700 in one packet;
                          shuffled abutting frames; three packets out of
                          order; a duplicate Initial during key derivation
                          (one ClientHello, ``CRYPTO_LATE``); a packet after
                          delivery (``DROP_DELIVERED``); a flow tag reused by
                          a new connection after delivery; 16 ClientHellos
                          closed by a frame at offset 0 of 3 to 25 beats
                          behind 0 to 15 PADDING bytes, between 1,000-byte
                          packets on both lanes; a ClientHello streaming out
                          under 92% backpressure while frames of the other
                          context of its macro are written, both ways round
``test=flowtag``          Later Initial with a new DCID on a known flow tag,   R3, tag failures, entry    2.7 s
                          decrypted with the first keys and starting no        state on every index
                          derivation (after and during derivation); a new
                          connection on a live flow tag, retried on its own
                          DCID; a retry that fails again; a forged Initial
                          freeing its entry (STATUS live count); a tag
                          failure while packets of the same connection are
                          in flight; a failure after a pass keeping the keys.
                          Then every table index: 64 connections opened by a
                          packet without CRYPTO data beside two forged
                          packets; their ClientHellos in groups of eight, the
                          pieces mixed with two forged packets of each
                          connection (STATUS 64 live); a forged Initial alone
                          taking over and freeing each delivered entry
                          (STATUS zero)
``test=capacity``         17 incomplete ClientHellos (16 contexts, the 17th's  R7, contexts, header       1.2 s
                          frames in ``NO_CONTEXT``, no stall, STATUS shows     and frame errors,
                          16); 64 one-byte frames on one connection (8         size limits
                          ranges kept, 56 ``RANGE_FULL``) while another
                          completes; three IDs on the same two indexes
                          (``DROP_COLLISION``, then reuse of a delivered
                          entry); bad version, type, DCID and SCID length 21,
                          Length 19, Length past the end, token past the end;
                          packets of 2,048, 2,748 and 3,448 bytes; unknown
                          frame type and overlong frame (``FRAME_ERROR``);
                          ``HELLO_BAD_TYPE``; a 2,048-byte ClientHello whose
                          last frame ends exactly at byte 2,048 (offset
                          2,040); a frame ending at byte 2,049 (offset 2,044)
                          and ``HELLO_OVERSIZE`` by length field and by frame
                          end
``test=aging``            AGE_TIMEOUT rewritten 24 times between 0x8000 and    R5, R6, entry reuse        0.9 s
                          0x7FFF during traffic; timeout of two units against
                          eight queued derivations, with a connection whose
                          two indexes are held by aged deriving entries
                          (``DROP_COLLISION``); timeout of one unit while
                          packets are in the lanes; an idle incomplete
                          connection aged out with its context; every entry
                          aged at the end (``ENTRY_AGED``, STATUS zero). At
                          six units, a new ID whose first index holds a
                          ready entry that has not aged and whose second
                          index is free after an entry aged out there
                          (STATUS two live, the held ClientHello completes)
``test=sequential``       64 connections one at a time, each delivered before  table reuse, range pool    2.0 s
                          the next, some flow tags reused, packets after
                          delivery. Most ClientHellos are sent as alternate
                          pieces first, so that their contexts hold up to
                          three disjoint ranges, and far more than 64 range
                          words pass through the pool
``test=reset_core``       Both resets at the minimum length (40 ns) from the   R4, resets                 0.7 s
                          start state and an access in the first ``pclk``
                          cycle after; three rounds of ``rst_n`` alone in
                          mid-packet with beats offered throughout, core
                          registers in error and ID and SCRATCH usable
                          during core reset, a write in the first cycle after
                          ``rst_n`` ends, counters zero after reset, then
                          fresh traffic with exact counts; core reads and
                          writes taken up at the last ``pclk`` edge of
                          ``rst_n`` (``pslverr``, no write) and at the first,
                          second and third edges after it rises
``test=reset_apb``        Register map (ID, SCRATCH, AGE_TIMEOUT width,        R4, registers              0.9 s
                          read-only writes, unmapped addresses with
                          ``pslverr``); ``presetn`` alone three times in
                          mid-traffic with an access in the first cycle
                          after, core values and counts kept; ``rst_n`` at
                          each ``clk`` cycle of a core register transfer, and
                          ``presetn`` alone and both resets at each ``pclk``
                          cycle, each 40 ns, with the outcome checked and
                          both sides usable afterwards; traffic after
``test=workload``         Ten warm connections, then back-to-back 1,200-byte   throughput, power          0.7 s
                          Initials carrying ClientHellos of about 1,700 bytes  activity
                          in two packets, after ten lead-in packets that fill
                          the buffer; prints ``FIGURE
                          payload_cycles_per_32_bytes`` and the measured
                          window as ``workload_start_ns`` and
                          ``workload_end_ns``
``test=key_latency``      Twelve new connections one at a time on an idle      key latency, R2            1.0 s
                          block, then four while held-key background traffic
                          keeps both lanes busy, each with ``KEYS_DERIVED``
                          read back to back over APB; prints ``FIGURE
                          key_latency_cycles`` and
                          ``key_latency_loaded_cycles``
``test=entries``          A ready connection without a ClientHello on every    entry state on every       4.9 s
                          index, aged out (``ENTRY_AGED``, STATUS zero). On    index, aging, tag
                          every index a forged Initial whose only packet       failures, in-flight
                          fails while probe packets of another connection ID   counts
                          name its entry through the flow-tag index and are
                          dropped for a collision, three times with the
                          probes five cycles apart in phase (STATUS back to
                          the two blockers). Forged packets of two held
                          connections on the two lanes, the shorter one sent
                          a cycle later in each of 101 rounds, so that two
                          failures meet in one cycle (both entries age out)
========================  ===================================================  =========================  ======

The twelve runs take about 17 seconds together.

In ``test=entries`` the probe packets keep the lookup pipeline busy on the
forged entry from 1,800 to 2,300 cycles after the forged packet's last beat,
which holds the key set (at least 1,821 cycles, at most 2,000) and the lane's
verdict. A lookup takes about 13 cycles, and a failure that meets the part of
it that reads the entry must still free the entry once the lookup has left it.
The three starting phases, five cycles apart, make one of the three failures
on each index meet a lookup there for any phase of the verdict, as long as
lookups follow each other within 15 cycles. A trace of the clean RTL showed
exactly one such meeting on each of the 64 indexes.

2.1 Figures
-----------

The throughput figure is the number of cycles between the acceptance of the
first beat of the first measured packet and that of the packet after the last
one, times 32, over the payload bytes of the measured packets (Length less the
packet number length and 16). The ten lead-in packets are not measured, so
that the ingress buffer is full and the figure is the steady rate. The limit
is 12.0 and the expected value about 10.7.

The same two acceptances mark the sustained-traffic window, which the run
prints in simulation time as ``workload_start_ns`` and ``workload_end_ns``.
The power check counts activity only inside this window, so that the twelve
key derivations of the warm-up (about 22,000 cycles) and the drain after the
last packet are left out. Both lanes and the ingress buffer are busy across
the whole window.

The key-latency figure follows the specification's limit, the cycles from the
parse of a new connection's first header to its keys in the table, without
contention. The header checks of section 2.1 of the specification need the
packet end, so the parse is complete at the earliest when the packet's last
beat is accepted, and the figure starts there. The keys are in the table when
``KEYS_DERIVED`` counts them. Twelve new connections are opened one at a time
on an otherwise idle block, so that no other derivation and no packet
competes for the hash engine, the lanes or the key table. Every packet has the
same layout (108 bytes with a 12-byte DCID, a 2-byte packet number and one
CRYPTO frame holding a 64-byte ClientHello). From a random point between
1,600 and 1,700 cycles after the last beat, the bench reads ``KEYS_DERIVED``
back to back until it counts the new key set. The key set was written after
the end of the setup phase of the last read that missed it and before
``apb_pready`` rose for the first read that shows it. These two reads bound
each trial to within about 117 cycles.

Since the packets are alike and the lanes idle, the cycles from the key set
to the first ClientHello beat are the same in every trial, and the delivery
cycles give each trial's latency relative to the others exactly. The bench
moves every trial's bounds onto the slowest trial this way and intersects
them. The printed figure is the upper bound of that intersection, and the log
gives the lower bound. The upper bound exceeds the true latency by the time
from the core's sample of the counter to ``apb_pready`` (about three
``pclk`` cycles) plus the distance from the key set to the next sample in the
best trial. If the intersection is empty, the trials disagree with the
premise and the run fails.

The run then opens four new connections with 1,200-byte packets while
held-key background traffic, paced at 1.1 times the lane rate measured in the
same run, keeps both lanes busy (design review finding R2). The hash-subkey
job then waits for a block-pair boundary. Queueing varies between these
trials, so each is bounded on its own, and ``key_latency_loaded_cycles`` is
the highest upper bound. It lies up to one poll period (about 117 cycles)
above the true figure, and the specification sets no limit for it.

The current RTL gives the figures in the following table, for seed 1.

=================================  =====  ==========  =======================================
Figure                             Limit  Result      Note
=================================  =====  ==========  =======================================
payload_cycles_per_32_bytes        12.0   11.49
key_latency_cycles                 2,000  1,915       upper bound, lower bound 1,869
key_latency_loaded_cycles                 1,954       upper bound, both lanes busy
workload_start_ns                         23,293.306  first beat of the first measured packet
workload_end_ns                           31,121.326  first beat of the packet after the last
=================================  =====  ==========  =======================================

2.2 Mutants
-----------

The sign-off mutant check draws 30 mutants over all modules and 20 from the
control logic, and the draw follows the RTL. On the present RTL the bench
catches 26 of 30 in the draw over all modules (26 required) and 19 of 20 in
the control draw (14 required). One further control mutant is proved
equivalent by the tool and one is set aside by its rule.

One survivor got a test, as the following table shows. It was applied by
hand to a copy of the RTL and also selected in the sign-off tool's mutated
netlist, and in both the run fails with the message given, while it passes
on the clean RTL.

=======================================  ======================================
Survivor                                 Failure in ``test=aging``
=======================================  ======================================
Age of the first index loaded in every   STATUS shows one live entry, two
lookup cycle but the plan cycle, so      expected, after a new ID whose first
that the decision sees the age of the    index holds a ready entry that has not
word at the second index                 aged and whose second index is free
                                         but holds the word of an aged entry.
                                         The new ID took the ready entry
=======================================  ======================================

The other five cannot be seen at the ports in any mode that the
specification defines, for the reasons in the following table, and stay
survivors. Each of them passed all twelve runs on the sign-off tool's
mutated netlist.

=======================================  ======================================
Survivor                                 Reason
=======================================  ======================================
Reassembly skip state ending at once     The data beats of a discarded frame
(end condition stuck at 1)               then arrive in the idle state, which
                                         takes only header and end beats, so
                                         they are discarded all the same. The
                                         idle state holds them back while a
                                         context is freed, which only delays
                                         the frame parser
Reassembly header decode with type bit   Makes data beats look like headers,
0 stuck at 0                             but only the idle state decodes
                                         headers, and the frame parser sends
                                         every data beat of a frame before
                                         its next header, so no data beat
                                         reaches the idle state
Range macro on the inverted core clock   The net named is the core clock at
                                         the input of lane 0's GHASH clock
                                         gate, ahead of the gate. The macro
                                         then works at the falling edge on
                                         inputs that are stable from the
                                         rising edge, so every read and write
                                         keeps its cycle and order. A read
                                         word reaches the range register a
                                         cycle early, but the sequencer
                                         issues no range operation in the
                                         cycle after a read and uses the word
                                         two cycles after it, so it sees the
                                         same word
Output read blocked by every frame       Delays ClientHello beats only. Data,
operation                                order and handshake are unchanged,
                                         and egress timing is not specified
Core reset synchronizer not bypassed     In ``func`` ``test_mode`` is low, and
in ``shift`` (``test_mode`` stuck at 0   the RTL takes the synchronizer output
at ``u_core_reset_sync``)                as well. In ``shift`` the tester holds
                                         ``rst_n`` high, and the synchronizer
                                         output is high from the second
                                         ``clk`` edge after ``rst_n`` rose,
                                         as the pin is. The two differ only
                                         when ``rst_n`` rises while
                                         ``test_mode`` is high, or in the
                                         first two edges of a shift that
                                         follows power-up without a reset.
                                         The documents define neither case,
                                         so the bench has no rule to test
                                         there and keeps ``test_mode`` low.
                                         Even in those cases the core reset
                                         reaches only synchronous reset terms
                                         and clock-gate enables, which
                                         ``scan_en`` overrides in shift
=======================================  ======================================

The first three reasons and the last sentence of the fifth are inferred from
the RTL's sequencing and the scan insertion, and are not proven.

3 Limits
========

The following are not covered by the bench:

- A lane's clock gate cannot be seen at the ports, so a reset while a lane is
  gated off happens in the reset runs only by chance of the traffic.
- Pool exhaustion of the received ranges (eight hostile connections of eight
  ranges each) is not tested. The lost ClientHello it causes is a known
  weakness of the design.
- Duplicate or retransmitted CRYPTO data arriving after delivery is only
  tested for an exact duplicate sent during key derivation, where the count
  of ``CRYPTO_LATE`` frames is fixed by the specification.
- The key-latency figure is an upper bound, set by the resolution of an APB
  read of ``KEYS_DERIVED``. A separate simulation that watched the key-table
  write inside the RTL found the true latency at 1,876 to 1,881 cycles from
  the last beat for seeds 1 to 3, against bench bounds of 1,842 to 1,869
  (lower) and 1,913 to 1,915 (upper).
- The figure starts at the packet's last beat. For a 1,200-byte Initial the
  header bytes arrive about 73 cycles earlier, and a reading of the limit that
  starts at those bytes would add the packet's own transfer time.
- The interface specification lets a core register access taken up at the
  first, second or third ``pclk`` edge after ``rst_n`` rises either fail or
  complete. The bench checks the last edge in reset and the third edge after
  it exactly, and at the first and second edges only that the outcome is
  consistent (``pslverr`` with zero read data and no write, or a normal
  completion). In simulation the synchronizer's first stage always takes the
  rise at the first edge, so the third edge completes. The case in which that
  stage keeps its old value over the first edge, and an access taken up at
  the third edge fails, is in neither bench.
- The specification gives no edge-exact rule for the end of ``presetn`` as
  seen by the core, so only an access in the first cycle after it is checked.
- The timing of egress beats is not checked beyond the handshake rules. A
  change that only delays ClientHello beats, such as extra output stalls
  against frame operations, passes the bench.
- Leaves of packets of different entries in the same cycle are forced only
  for tag failures on the two lanes (``test=entries``). A tag failure beside
  a packet end in reassembly is left to the entry sweep of ``test=flowtag``,
  which mixes forged and valid packets of eight connections to make it
  likely.
- Scan, ``test_mode`` and the four-state start are left to their own checks.
