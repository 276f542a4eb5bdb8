.. ============================================================================
.. spec.rst : qid block specification and plan
.. ============================================================================

=====================================================
qid, QUIC Initial Decryptor and ClientHello Extractor
=====================================================

1 Design
========

The block ``qid`` takes QUIC version 1 client Initial packets from the traffic
classifier, derives the Initial keys of each new connection, removes header
protection, decrypts and authenticates the payload, and delivers the complete
TLS ClientHello of every connection to the TLS parser. The chip carries four
copies, one per 400 GbE port.

The block is one flat level in ASAP7 with a core clock of 1.0625 GHz
(0.941 ns), 18 SRAM macros and about 52,000 standard-cell instances. It is
built with ``LANES = 2`` cipher lanes. The packet formats and the key schedule
are those of RFC 9000 (QUIC transport), RFC 9001 (Using TLS to Secure QUIC,
section 5) and RFC 5869 (HKDF). Where this document fixes a behaviour that the
RFCs leave to the receiver, the reference model in ``model/`` follows this
document.

1.1 Data flow
-------------

A packet passes the units in the order of the following table.

========================  =====================================================
Module                    Function
========================  =====================================================
``qid_ingress``           Input skid buffer, long-header parse, slot writes,
                          packet queue, buffer read port
``qid_conn``              Connection table, DCID and flow-tag lookup, entry
                          state, in-flight counts, aging sweep
``qid_kdf``               HKDF-Extract and Expand-Label sequencer
``qid_sha256``            SHA-256 compression, one round per two cycles
``qid_dispatch``          Key table, hash-subkey jobs, packet to lane, buffer
                          read arbitration
``qid_lane`` (x LANES)    Header protection removal, AES-128 counter mode,
                          GHASH, tag check, plaintext staging
``qid_aes``               AES-128 encryption, two blocks in flight
``qid_ghash``             128 x 16 digit-serial GF(2^128) multiplier
``qid_frames``            Frame parser, CRYPTO data out
``qid_reasm``             Reassembly by offset, received ranges, ClientHello
                          output
``qid_regs``              APB slave, counters, clock-domain handshake
========================  =====================================================

2 Packet processing
===================

2.1 Ingress
-----------

The ingress stream carries one QUIC packet per AXI4-Stream packet. Byte 0 of
the packet is in ``tdata[7:0]`` of the first beat, ``tkeep`` is contiguous from
byte lane 0, and only the last beat may be partial. The flow tag is taken from
``tuser`` of the first beat.

A packet is written into one of eight 2 KB slots of the ingress buffer while
its long header is parsed. With no free slot, ``s_axis_tready`` is low, after
at most one beat taken into the input buffer in the cycle the last slot is
claimed. The
header fields are read as RFC 9000 section 17.2.2 gives them: first byte,
version, DCID length and DCID, SCID length and SCID, token length (variable
length integer) and token, Length (variable length integer). The packet number
offset is the byte after Length. The packet ends at packet number offset plus
Length, and any bytes after that end (a coalesced packet) are ignored.

A packet is dropped and counted in ``DROP_HEADER`` when any of the following
holds:

- the high nibble of the first byte is not ``0xC`` (long header, fixed bit,
  type Initial)
- the version is not ``0x00000001``
- the DCID or SCID length exceeds 20
- the token length or the header runs past the last byte received
- Length is below 20 (no room for the header-protection sample), or the packet
  end lies beyond the last byte received

A packet of more than 2,048 bytes is dropped and counted in ``DROP_SIZE``, and
its remaining beats are accepted, one a cycle, and discarded. Such a packet is
counted only there, whatever its header. Every packet that reaches its last
beat within 2,048 bytes and passes the checks is counted in ``PACKET_IN``.

2.2 Connection lookup
---------------------

The connection table has 64 entries. A DCID is hashed to two indexes, ``h0``
and ``h1``, both of which are probed. With ``d[i]`` the DCID bytes and ``n``
its length, all in 12-bit arithmetic::

    t = n
    for i in 0 .. n-1:
        t = t ^ (d[i] << ((3 * i) % 5))
    h0 = t[5:0] ^ t[11:6]
    h1 = h0 ^ (t[11:6] | 1)

The flow-tag index holds 64 entries of an entry number and a valid bit, indexed
by ``f = tag[5:0] ^ tag[11:6] ^ tag[17:12] ^ tag[23:18] ^ tag[29:24] ^
tag[31:30]``. It is written at allocation and on an entry's first pass, as the
rules below give.

Lookup takes the first rule that applies:

1. An entry at ``h0`` or ``h1`` that is not free and holds the same DCID (length
   and bytes) is a hit. A hit on a delivered entry drops the packet
   (``DROP_DELIVERED``). A hit on a deriving or ready entry queues the packet
   for dispatch with that entry.
2. Unless the lookup is a retry (section 2.6), the flow-tag index is read. If
   its entry is valid, is not free, and stores the same flow tag, the packet is
   queued with that entry and marked as a flow-tag match. A delivered entry is
   matched too, so that the client's later Initials (which carry the server's
   connection ID) are decrypted with the keys they were sent under and start no
   derivation while the index names the entry. Their CRYPTO data is then
   discarded by reassembly. A new connection from the same socket fails its
   tag under the old keys and is looked up again as a retry.
3. An entry is allocated at the first of ``h0`` and ``h1`` that is free, or is
   delivered with no packet in flight, or has aged (section 2.9) with no packet
   in flight and is not deriving. The entry becomes deriving, its DCID, flow
   tag and timestamp are written, a key-derivation request is queued and the
   packet is queued with the entry. The flow-tag index is written unless it
   already names a ready or delivered entry with the same flow tag that has
   passed a packet, so that a forged packet's retry can't displace a live
   connection.
4. Otherwise the packet is dropped (``DROP_COLLISION``).

Each hit and each flow-tag match refreshes the entry's timestamp. A queued
packet raises the entry's in-flight count, and the first packet that passes
on an entry writes the entry into the flow-tag index. A later pass does not,
so that a late packet of an old connection can't take the index back from a
new connection on the same flow tag.

The table macro is read and written by lookups, by read-modify-write updates
(timestamp, largest packet number) and by the aging sweep, through one port.
Every read takes the word written in the same cycle, and every decision applies
the updates still in the pipeline for its index. Without that bypass a second
lookup of a new DCID allocates a duplicate entry, and two updates of one entry
in consecutive cycles lose one of them. The descriptor of a queued packet carries the entry's flow tag
(the tag of the packet that created the entry), its largest packet number and
whether one is held.

2.3 Key derivation
------------------

Keys are derived as RFC 9001 section 5.2 gives them, with the version 1 salt
``38762cf7f55934b34d179ae6a4c80cadccbb7f0a``::

    initial_secret = HKDF-Extract(salt, DCID)
    client_secret  = HKDF-Expand-Label(initial_secret, "client in", "", 32)
    key            = HKDF-Expand-Label(client_secret, "quic key", "", 16)
    iv             = HKDF-Expand-Label(client_secret, "quic iv", "", 12)
    hp             = HKDF-Expand-Label(client_secret, "quic hp", "", 16)

HMAC-SHA-256 with a 32-byte key costs two compressions for the key's pad blocks
and two for each message. The salt's pad blocks are compressed once, offline,
and held as constant midstates, so the sequence is 14 compressions: 2 for
Extract, 4 for the client secret, 2 for its pad blocks and 2 for each of key,
IV and HP key. A compression takes 130 cycles (one to load, 128 for 64 rounds,
one to add the midstate). Requests are served one at a time in arrival order,
each taken when the previous one's compressions end, so queued derivations
start about 1,840 cycles apart (1,838 to 1,843 in the bench's ``capacity``
and ``aging`` runs, seed 1).

The results go to dispatch, which runs the hash-subkey job
(``H = AES-128(key, 0^128)``) on a lane, writes the key table and reports the
entry ready.

2.4 Dispatch
------------

Dispatch holds the key table in two 64 x 256 macros, indexed by entry:

==========  ===================================================
Word        Contents (byte 0 of each field in its lowest bits)
==========  ===================================================
A           ``hp[127:0]`` in bits 255:128, ``key[127:0]`` in 127:0
B           ``h[127:0]`` in bits 255:128, zero in 127:96, ``iv[95:0]`` in 95:0
==========  ===================================================

Both words are written once, after the hash subkey returns, so no word is ever
rewritten in part. A 64-bit vector marks the entries whose keys are written. It
is cleared for an entry when the entry is allocated.

A hash-subkey job has priority over packets. It is offered to every lane, and
the first lane to reach a block-pair boundary takes it. Dispatch chooses the
next packet when the previous one has been handed to a lane, oldest first among
those whose keys are written then, reads its keys and gives it to the
lowest-numbered idle lane. A packet whose keys are written after that choice
waits behind the chosen one. Dispatch also arbitrates the lanes' reads of the
ingress buffer, round robin, one word a cycle.

2.5 Cipher lane
---------------

A lane processes one packet at a time as RFC 9001 sections 5.3 and 5.4 give:

1. The 16-byte sample at packet number offset plus 4 is encrypted with the HP
   key. The low four bits of the first byte are unmasked with mask byte 0, which
   gives the packet number length ``L``, and the ``L`` packet number bytes are
   unmasked with mask bytes 1 to ``L``.
2. The full packet number is decoded as RFC 9000 appendix A.3 gives, against
   the largest packet number of the descriptor (expected value 0 where none is
   held), in 32-bit arithmetic. Packet numbers are held in 32 bits, and a QUIC
   Initial packet number space never nears 2^32.
3. The nonce is the IV XOR the packet number, right-aligned. J0 is the nonce
   followed by ``0x00000001``. Counter blocks start at ``0x00000002``.
4. The additional data is the header from the first byte through the packet
   number, with the unmasked first byte and packet number. The ciphertext runs
   from the end of the packet number to 16 bytes before the packet end, and the
   last 16 bytes are the tag.
5. Plaintext is written to the lane's staging slot, byte 0 of the payload at
   byte 0 of the slot. GHASH runs over the additional data, the ciphertext and
   the length block, and the tag is compared.

AES runs two blocks in flight, two register stages per round, so a block pair
takes 20 cycles. GHASH takes 8 cycles a block. The lane reports a verdict (pass
or fail, with the decoded packet number) to ingress and the connection table. A
pass hands the staging slot to the frame parser. A hash-subkey job is run in
place of the next block pair and delays the packet by about 20 cycles.

2.6 Tag failures and retries
----------------------------

A packet that was queued by a flow-tag match and fails its tag is not dropped.
Its ingress slot is kept, and it is looked up again as a retry, which skips the
flow-tag rule, so that keys are derived from its own DCID. A retried packet
that fails again, or any other packet that fails, is dropped and counted
(``TAG_FAIL_LANE0`` or ``TAG_FAIL_LANE1``).

A failure of a packet matched by its DCID marks the entry if none of the
entry's packets has yet passed. A marked entry is freed when its in-flight
count reaches zero, unless a later packet of it passes first. A packet that
passes clears the mark and updates the entry's largest packet number. A
failure of a flow-tag match never marks the matched entry.

2.7 Frame parser
----------------

The frame parser walks each passed packet's plaintext at up to 16 bytes a
cycle. It accepts PADDING (``0x00``, skipped a word at a time), PING
(``0x01``), ACK (``0x02``, ``0x03`` with ECN counts), CRYPTO (``0x06``) and
CONNECTION_CLOSE (``0x1c``, ``0x1d``). Any other first byte, or a frame that
runs past the payload, ends the packet's parsing and is counted in
``FRAME_ERROR``. Frames parsed before it keep their effect.

Each CRYPTO frame goes to reassembly with its offset and length. A frame whose
offset plus length exceeds 2,048 is sent as oversize, without data. A frame of
length zero is not sent, whatever its offset. A frame that runs past the
payload has no effect of its own, also when its offset plus length exceeds
2,048. After the last frame, the parser sends an end marker
for the packet, so that reassembly lowers the entry's in-flight count.

2.8 Reassembly
--------------

Reassembly holds 16 contexts of 2 KB. A connection gets a context at its first
CRYPTO frame. Its data is written at its offset. The macros have no write mask,
so the first and last word of each frame are merged with the stored word by
read-modify-write. Frame reads, frame writes and ClientHello output reads reach
the macros in issue order through one register stage, with frame operations
first, so every read sees every earlier write and no forwarding path is
needed. Data that overlaps earlier data replaces it. A client must not change
data that it sends again (RFC 9000, sections 2.2 and 19.6), so the outcome for
a connection that does is free. Completion is tested only after the frame's last word is written, so
that the output never reads a word whose data is still in the merge pipeline.

Received ranges are kept as a sorted linked list for each context in a shared
pool of 64 words (first byte, 11 bits; last byte, 11 bits; next pointer,
6 bits). A context may hold at most 8 ranges, so that one connection can't take
more than an eighth of the pool. Adjacent and overlapping ranges are merged.

A CRYPTO frame is handled by the first rule that applies:

1. The entry is delivered: the data is discarded (``CRYPTO_LATE``).
2. The frame is oversize: the context, if any, is freed, the entry is marked
   delivered without output, and the frame is counted (``HELLO_OVERSIZE``).
3. The entry has no context and none is free: the frame is dropped
   (``NO_CONTEXT``). Reassembly never stalls the frame parser for want of a
   context.
4. The frame would need a new range word beyond the context's eighth, or one
   when none is free in the pool: the frame is dropped (``RANGE_FULL``) and
   claims no context. A frame that only grows or joins ranges is written
   when the pool is empty.
5. Otherwise the data is written and the ranges updated.

Once the first range starts at byte 0 and covers 4 bytes, the handshake header
is read from the stored data after every frame that falls in that range. A
type other than 1 abandons the ClientHello (``HELLO_BAD_TYPE``), and a length
that makes the message longer than 2,048 bytes abandons it
(``HELLO_OVERSIZE``). Either abandonment frees the context and marks the entry
delivered without output. When the first range covers the whole message
(4 bytes plus the length), the entry is marked delivered at once, the context
is detached from the entry, and the message is streamed out. The ClientHello
is counted (``HELLO_OUT``) and its context freed when its last word has left
the context for the two-beat output buffer, which can be before the TLS
parser takes it. Bytes beyond the message are ignored.

2.9 Connection aging
--------------------

A timestamp counter advances every 1,024 cycles. An entry has aged when the
timestamp has advanced by at least ``AGE_TIMEOUT`` since its last hit or
allocation. A value of zero turns aging off. A background sweep visits the
entries in turn and frees every aged entry that is not deriving and has no
packet in flight (``ENTRY_AGED``), with its context. It visits one entry every
16 cycles when the table is otherwise idle, so with no packet in flight an
aged entry is freed within 1,030 cycles (64 visits of 16 cycles and the
sweep's own pipeline) of the timestamp advance that ages it. The bench's
``aging`` run (seed 1) frees every entry within 886 cycles of the last
advance.

2.10 Egress
-----------

Each ClientHello leaves as one AXI4-Stream packet: the handshake message from
its type byte through its last byte, byte 0 in ``tdata[7:0]``, ``tkeep``
contiguous, ``tlast`` on the last beat and the connection's flow tag in
``tuser`` on every beat. ClientHellos of different connections leave in the
order in which they complete.

3 Memories
==========

Every macro is a kit fake SRAM, single ported, behind a wrapper. Read data is
valid in the cycle after the read and reaches its first flop with no more
logic than a multiplexer. The table lists them with their organisation.

==================  ===================  =====  ==============================
Memory              Macro                Count  Organisation
==================  ===================  =====  ==============================
Ingress buffer      fakeram_256x128      4      slot ``s`` in macro ``s/2``,
                                                words ``(s%2)*128 + w``
Plaintext staging   fakeram_256x128      2      one per lane, two slots
Reassembly          fakeram_256x128      8      context ``c`` in macro
                                                ``c/2``, words ``(c%2)*128+w``
Connection table    fakeram7_64x256      1      one word per entry
Key table           fakeram7_64x256      2      words A and B
Received ranges     fakeram7_64x28       1      shared pool of range words
==================  ===================  =====  ==============================

In every 2 KB region, byte ``j`` lies in word ``j/16``, byte lane ``j%16``.

A connection-table word holds the DCID (bits 159:0, byte 0 in 7:0), its length
(164:160), the entry's flow tag (196:165), its largest packet number (228:197),
whether one is held (229), and the timestamp (245:230). Entry state, in-flight
count and the failure mark are held in flops, so reset clears the table at
once, with no sweep of the macro.

4 Clocks, resets and modes
==========================

``clk`` (1.0625 GHz) runs every unit but the APB side of ``qid_regs``, which
runs on ``pclk`` (100 MHz, asynchronous). Every register behind APB except
``ID`` and ``SCRATCH`` lives on ``clk`` and is reached by a request and
acknowledge handshake, with address and data held stable while the request is
open. No multi-bit value crosses bit by bit.

Each reset pin asserts the reset of its own domain asynchronously, and a
two-flop reset synchronizer releases it. The pin reaches the other domain's
side of the register handshake only through a plain two-flop synchronizer,
which delays both of its edges by two clock edges of that domain (three at
most). All other resets are synchronous. The minimum reset length is four
``pclk`` cycles (40 ns) for either reset, which also covers four ``clk``
cycles. In ``shift`` mode ``test_mode`` bypasses the two reset synchronizers
but not the plain ones.

While ``rst_n`` is low, ``s_axis_tready`` and ``m_axis_tvalid`` are low, cut
by the pin itself, and every clock gate of the core is open. The first beat
that ingress accepts after ``rst_n`` rises starts a packet, so a packet cut by
the reset is not resumed and the classifier must start again at a packet
boundary. While
``presetn`` is low, ``apb_pready`` is low.

Clock gates (``qid_clock_gate``, an ICG cell) serve each lane, each GHASH, the
SHA-256 engine, and the ClientHello output. The SHA-256 state and message
window sit behind a second gate, since they change only every other cycle, and
the four secret registers of the key-derivation sequencer have a gate each in
place of hold multiplexers. ``scan_en`` opens every gate, and every gate is
open while its domain is in reset.

5 Unit interfaces
=================

Every interface is on ``clk``. A ``valid``/``ready`` pair transfers when both
are high, and ``valid`` and its data hold until then. A signal without
``ready`` is a one-cycle pulse that the receiver always takes.

=====================  =========================  ===========================
From, to               Signals                    Meaning
=====================  =========================  ===========================
ingress, conn          ``lookup_*``               DCID, length, flow tag, slot,
                                                  retry flag
conn, ingress          ``answer_*`` (pulse)       outcome for the slot, entry,
                                                  entry flow tag, largest PN
ingress, dispatch      ``packet_*``               descriptor of a queued packet
dispatch, ingress      ``buffer_read_*``          one word a cycle, data two
                                                  cycles after the transfer
conn, kdf              ``derive_*``               entry and DCID
kdf, dispatch          ``keyjob_*``               entry, key, IV, HP key
dispatch, conn         ``keys_ready_*`` (pulse)   keys written for the entry
conn, all              ``entry_alloc_*``,         entry allocated or freed
                       ``entry_free_*`` (pulse)
dispatch, lane         ``job_*``                  packet with its keys
dispatch, lane         ``subkey_*``               hash-subkey job and result
lane, dispatch         ``read_*``                 ingress-buffer reads
lane, ingress and      ``verdict_*`` (pulse)      pass or fail, slot, entry,
conn                                              packet number, flow-tag match
lane, frames           ``plain_*``                staged plaintext, release
frames, lane           ``staging_read_*``         staging reads, data two
                                                  cycles after the transfer
frames, reasm          ``crypto_*``               frame headers, data beats,
                                                  packet end
reasm, conn            ``packet_done_*``,         in-flight decrement; entry
                       ``delivered_*`` (pulse)    delivered or abandoned
=====================  =========================  ===========================

A packet end offset (``packet_end``, ``job_end``) counts bytes from the start of
the packet and is at most 2,048. On the ``crypto_*`` interface a header beat
(``crypto_type = 0``) carries entry, flow tag, offset, length and the oversize
flag. The data beats (type 1) follow, with data byte 0 in bits 7:0 of the first
beat and ``ceil(length / 16)`` beats in all. An end beat (type 2) closes each
packet.

6 Budgets
=========

6.1 Timing
----------

Every loop is closed in the RTL for 0.941 ns at the slow corner (SS, 0.63 V,
100 C) with 5% OCV, 28 ps setup uncertainty, scan flops and clock gates. The
structures that set the clock are listed in the following table.

======================  =======================================================
Path                    Structure
======================  =======================================================
SHA-256 round           two register stages a round: stage one forms h + K + W
                        (one round ahead), Sigma, Ch and Maj in carry-save
                        form, stage two completes a and e
AES round               two stages a round (SubBytes, then ShiftRows,
                        MixColumns and AddRoundKey), two blocks in flight,
                        round keys expanded on the fly and shared
GHASH step              one 16-bit digit of H a cycle, 8 cycles a block
Macro reads             about 240 ps clock to output with the 10% derate, then
                        a flop with at most a multiplexer in front
Stream and APB ports    a flop on every port, skid buffers on both streams
======================  =======================================================

6.2 Key-derivation latency
--------------------------

The specification allows 2,000 cycles from the parsed header to the keys in
the table. A derivation takes 1,821 cycles (14 compressions of 130 cycles and
one capture cycle). The lookup takes 12 cycles, the hash-subkey job about 40
(up to 20 waiting for a block-pair boundary, then one block with the new key),
and the key-table writes and the state update a few more, so about 1,880 cycles
are expected. The bench measures the latency over APB without contention
(``key_latency_cycles``, an upper bound) and, as a figure without a limit,
while both lanes are busy (``key_latency_loaded_cycles``).

6.3 Throughput
--------------

The specification asks for 32 payload bytes per 12 cycles with keys held. A
lane takes 801 cycles for a 1,200-byte Initial: about 30 cycles before the
first block pair (sample reads, the mask block, packet number decoding), 37
block pairs of 20 cycles, and about 24 cycles for the last block, the length
block and the tag. Two lanes then carry 32 bytes in about 11.1 cycles. The
bench measures 11.54 cycles at the ports, input parse and dispatch included.

Ingress and lookup take about 21 cycles and one a beat for each packet, which
is about 24 cycles for a short packet (three beats), also when the packet needs
only a lookup (a hit on a delivered entry).

6.4 Size
--------

The first synthesis gave 109,353 cells, about twice the specification's
52,000. Each lane is 26,000 cells (the 20 table S-boxes alone 7,200), and the
connection table, dispatch and reassembly hold more state in flops than the
plan counted. The plan sets ``LANES`` to the count nearest 52,000 cells, which
would be one lane (about 83,000 cells). One lane carries 32 bytes in about 22
cycles against the required 12, so two lanes are built and the count is
reported as it stands. The macros take 24,419 um2.

7 Floorplan
===========

The core was sized from the synthesized cell area, with flops counted at the
area of their scan twins, and the macro area at 50% utilization and an aspect
of 1.6 to 1 (width to height). It was fixed at RTL freeze (RTL of commit
``8cb83e0``) with the outline in the following table, where cells and macros
fill 49.9% of the core at the floorplan. The margin to the die is eight rows
(2.16 um) on every side.

=========  ==========  ===========  ==========
Outline    Width (um)  Height (um)  Area (um2)
=========  ==========  ===========  ==========
Die        351.702     221.400      77,867
Core       347.382     217.080      75,410
=========  ==========  ===========  ==========

Later RTL changes need a reason from a report, a review or a failing test. The packet flows from
west to east:

- The ingress buffer's four macros stand at the west, two against the north
  edge and two against the south edge, back to back with their pins facing
  the logic.
- The key and connection tables stand west of centre, 22 um from the ingress
  buffer's pin edge.
- Lane 0 lies in the north half and lane 1 in the south half of the middle
  third, each staging macro beside its lane.
- The eight reassembly macros stand in the east third in two pairs on each
  edge, 18 um apart.
- The middle band carries the west-to-east buses and holds no macro.

Every macro has a 2 um halo. A soft placement blockage of 5 um in front of each
pin edge keeps global placement out and leaves the room to the hold and repair
buffers of the macro pins. A channel that leaves less than 10 um between its
bands is soft-blocked from side to side, so that the logic serving those pins
sits at the channel's mouth.

The ingress stream pins are on M4 at mid-height of the west edge and the
egress stream pins at mid-height of the east edge. APB, scan, clock and reset
pins are on M5 along the south edge, where no macro sits. No pin is on the
north edge.

Signals route on M2 to M7. Every third M7 track carries a routing blockage of
one wire width, kept free for the chip's result buses that cross the block.

7.1 Power grid
--------------

The grid is sized from the current that the block draws on the workload,
183 mW at TT (0.7 V), of which the macros take 134 mW. Each layer's straps are
listed in the following table. M8 and M9 carry nothing else and are the
block's power pins.

=====  ==========  ==========  ==========  ==========================================
Layer  Direction   Width (um)  Pitch (um)  Placement
=====  ==========  ==========  ==========  ==========================================
M1     rows        0.018       0.54        cell rails
M2     rows        0.018       0.54        over the M1 rails
M5     vertical    0.12        5.4         VDD and VSS side by side
M6     horizontal  0.288       5.4         VDD and VSS half a pitch apart
M7     vertical    0.032       5.376       one track, on free tracks only
M8     horizontal  1.6         5.4         centred over the M6 strap of its rail
M9     vertical    1.6         5.4         VDD and VSS half a pitch apart
=====  ==========  ==========  ==========  ==========================================

M8 and M9 are as wide as the rule deck's 2 um maximum and 1 um spacing of wide
metal allow at this pitch, since both layers read 0.4 ohm a square and the
first grid, with 1.6 um straps on a 21.6 um pitch, dropped 12% on VDD. An M7
strap can't be wider than one track without covering a reserved track, so the
M7 straps are many and narrow, and every M8 strap lies over an M6 strap of its
rail so that the vias from M6 to M8 stack at each M7 crossing. Over every macro
a grid of M5 and M6 straps at a 2.688 um pitch joins the macro's M4 power pins
to the M7 straps. Those M7 straps, 5.376 um apart per rail, gave the 64x28
macro two of each, and the flow's drop analysis with M7 taken as ideal put 11
of its 17 mV on that climb. So after detailed routing every macro takes
further one-track M7 straps on the free tracks that no signal uses, one per
rail every 0.768 um, from the macro grid's M6 straps to the M8 straps of
their rail (``flow/grid_fill.py``).

The static drop is computed with the chip's supply bumps as ideal sources.
The bump array is not part of this specification, so the block assumes a
43.2 um bump pitch (eight M9 strap pitches), VDD and VSS alternating like a
checkerboard, which gives 20 bumps of each rail over the core, and 16 um pads.
Each pad feeds the M9 straps of its own rail that lie under it, taken as three
points 6 um apart along each strap. ``scripts/bump_model.py`` writes the
points for the sign-off configuration and for the flow's own analysis
(``make flow-ir``), which judges a grid on the placed database.

8 Implementation
================

The block is implemented flat by the project's own OpenROAD stages under make
(``flow/flow.mk``), at fourteen threads, each stage saving its database. A stage
is rebuilt when the content of its scripts or inputs changes. The stages are
synthesis, floorplan, macro and pin placement, scan flop swap, power grid,
global placement, scan stitching, detailed placement, clock trees, SRAM clock
taps, shift-mode hold repair, global routing with repair, a second repair
on the final global routes (section 8.2), filler cells and detailed routing,
a Vt ECO on the routed database's extraction that moves no wire, the M7
straps over the macros and at the ends of the core straps, and the final
database with its netlist, DEF, SDC and GDS. The release 1.0 databases were
built by the flow as it stood then (``GRT_SLEW=no ROUTE_REPAIR=yes``): no
second repair on the global routes, and a repair on the routed database's
extraction with the block routed again before the Vt ECO. The present
default (``GRT_SLEW=yes ROUTE_REPAIR=no``) saves that second detailed
route; its final database, with the access fix of section 8.2, had
``SIGNOFF PASS`` from a whole run of ``make signoff-closed`` in one piece
(R21, and R23 with the present RTL).
``make views`` writes the hand-off views and ``make eco-headroom`` times the
final database under the late kit update.

8.1 Clock trees
---------------

The ``clk`` tree is built from the port on the south edge with LVT BUFx12 on
the trunk and BUFx4, BUFx8 and BUFx12 at the leaves, its wires estimated on
M5, the layer it is routed on. The SRAM clock pins are taken off the net
before the tree is built, since the builder would put them on a macro tree of
their own far from the register arrivals. Each SRAM is then hung on the
register tree through a BUFx4 of its own beside its clock pin, fed from the
tree net whose arrival puts the pin about 30 ps ahead of the mean register
arrival at the slow corner. Each clock gate is moved to the net of the free
tree that brings the mean of its registers nearest that of the free ones.
The ``pclk`` tree serves the 105 flops of the APB side. Insertion delay, skew
and the hold buffers at the SRAM inputs are reported by
``flow/clock_report.tcl`` after the tree and on the final database.

8.2 Routing
-----------

Signals route on M2 to M7 and every third M7 track stays free. The global
router holds back 50% of M2, 40% of M3 and 25% of M4 to M7, and routes the
fifth of the nets with the worst slack with the layers' resistance as a cost.
M2 and M3 have two to four times the resistance of the upper layers, and the
stock setting put 80% of the wiring on them. Timing is repaired on the global
routes at both corners before detailed routing. Every row is filled with the
filler cells of all three threshold voltages before detailed routing. The
kit's technology LEF defines no antenna rules and the flow's KLayout rule deck
has no density rule, so no diode is inserted and no metal fill is added.

During every detailed route, the incremental ones of the repair on the
routed database and of the ECO included, a cut blockage on V1 keeps the
router off the via at the lower end of pin C of A2O1A1Ixp33
(``flow/route_access.tcl``). That via's M1 enclosure meets the corner of
the cell's own Y stub, and the router's patch of that corner, made after
its last check, left the M1 spacing markers of R13 and R19 (R20). The
blockages are removed before the database is written.

The repair on the routed database times every net on its extraction, but a
net that it changes is timed on the placement estimate until the block is
routed again. On the R13 final database the estimate matched the extraction
on average (0.19 fF and 26 ohm per um of two-pin net against 0.17 fF and
32 ohm) but not on nets that detour or stay on M2 and M3, which reached
three times their estimated slew. So every net with a pin over 240 ps, three quarters of the 320 ps
limit, on the extraction is buffered to 30 um of wire before routing, and
the Vt ECO after routing gives the driver of any pin within 5% of the limit
its SLVT twin.

The repair on the global routes is timed on the estimate of the first
global route, and the block is then routed again globally, so the nets that
the new routes lengthen are not timed on them. On the release 1.0 databases
the estimate of the final global route foretold the first detailed route's
extraction well: the 11 nets over 320 ps on that extraction were between 278
and 416 ps on it, and 239 of the 288 nets over 240 ps were over 220 ps.
``flow/global_route_slew.tcl`` (``GRT_SLEW=yes``) therefore repairs slew to
70% of the limit, setup to a 10 ps margin and by SLVT to 35 ps, and hold on
the estimate of the final global route, and routes the changed nets again by
the incremental global route, so that the flow drops the second detailed
route (``ROUTE_REPAIR=no``, the default). A full global route after the
repair moved the other nets' routes and left more nets over the limit than
before. The repair on the routed database described two paragraphs up is
that of release 1.0, which ``ROUTE_REPAIR=yes`` still runs; the Vt ECO runs
in both flows.

The power grid generator ends each core M7 strap at the edge of its last
via array, which leaves the end cut of a 1.6 um V7 array 4 nm inside the
strap against the rule deck's 11 nm. The fill stage runs every such end on
by 0.1 um, or by 16 nm where a signal wire lies near.

8.3 Sign-off
------------

The design is one flat level, so the sign-off's own timing is the flat timing
of the block, with parasitics extracted from the final layout, in ``func`` and
``shift`` at the slow and the fast corner. The SRAMs have only a typical
Liberty view, which serves both corners under a 10% derate, so every figure
that rests on an SRAM path is an estimate.
