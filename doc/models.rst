.. ============================================================================
.. models.rst : Murphi models of the connection protocol
.. ============================================================================

=================================
qid Connection Protocol Models
=================================

1 Models
========

The connection protocol of sections 2.2, 2.6, 2.8 and 2.9 of the
specification is checked with two Murphi models in ``murphi/``, run by
``murphi/run_models.sh`` (Rumur, C compiled with ``-O2 -mcx16``, four threads).
The script writes the verifiers and their logs to ``build/model/`` and fails on
any assertion, invariant or liveness failure. Both models are at the smallest
size at which requests collide: every DCID hashes to ``h0 = 0`` and ``h1 = 1``
of a two-entry table.

Fields that a state doesn't use (a free entry's DCID and tag, an idle packet
slot, a free context, an empty pipeline stage) are undefined, so that states
differing only in dead data are merged.

1.1 Message model
-----------------

``qid_messages.m`` holds the messages between lookup, the connection table, key
derivation, the lanes, the frame parser and reassembly, and the aging sweep.
Each rule is one message taken by its receiver, so every interleaving is
explored. Up to five packets arrive, at most two in the block at a time, chosen
from the following menu in any order and with repeats. Each is looked up as it
arrives, since ingress looks packets up in arrival order, and a retry is looked
up at any later time.

====  ==========  =========  =====  ========  =================================
Menu  Connection  DCID       Flow   Units     Purpose
====  ==========  =========  =====  ========  =================================
0     0           D0         0      0         first Initial, part of the hello
1     0           D0         0      0 to 1    overlapping, completes the hello
2     0           S0         0      1         later Initial, server CID
3     1           D1         1      0 to 1    second connection, same indexes
4     forged      S0         0      0 to 1    flow-tag match, retry, failure
5     forged      D0         0      0 to 1    DCID hit that fails its tag
6     2           D2         0      0 to 1    new connection, same socket
7     2           S2         0      1         its later Initial, server CID
====  ==========  =========  =====  ========  =================================

A server CID is sent only after a packet of its connection has passed, because
the server must answer first. Connection 2 opens only after connection 0's
ClientHello has been delivered. A ClientHello is two data units long, with one
reassembly context for all connections. Keys are derived in request order. Two
lanes return verdicts in any order, and a genuine packet passes exactly when
the key set it was given is derived from its connection's first DCID. The frame
parser takes passed packets one at a time and sends the CRYPTO frame and then
the packet end. Aging is an event that may strike any live entry at any time,
and the sweep then frees it under the rule of section 2.9.

A message that its receiver's state does not expect is an assertion failure:
keys for an entry that is not deriving, a verdict or packet end for an entry
with no packet in flight, a dispatch to an entry without keys, a CRYPTO frame
for an entry with nothing in flight. The properties are listed in the
following table.

=============  ===============================================================
Property       Check
=============  ===============================================================
Ownership      Keys land on the entry of the DCID they were derived from. A
               lane gets the key set of its entry's DCID. A pass happens only
               on an entry keyed for the packet's connection. A context is
               written only by its owner. Entries hold distinct DCIDs.
Data           A ClientHello leaves complete, every unit written by its owner,
               never from a forger, and never a second time while its
               delivered entry stands.
Order          In-flight counts equal the packets held, so no packet end or
               drop overtakes its packet. A marked entry holds a packet and
               has none passed. ClientHellos leave in completion order.
Flow tag       At its first lookup, a genuine Initial whose connection has a
               ready or delivered entry that has passed a packet is queued
               with that entry, and a later Initial never starts a derivation
               while the flow-tag index names its connection. Both hold while
               the connection is the last on its flow tag whose entry passed
               its first packet.
Deadlock       From every state a state is reachable with every packet gone,
               every entry free or delivered and every context free (Rumur
               liveness).
=============  ===============================================================

The constant ``INDEX_ON_EVERY_PASS`` selects the flow-tag index write of a
pass. It is false, the rule of section 3.8 that the specification adopted, and
true brings back that section's counterexample.

1.2 Pipeline model
------------------

``qid_table_pipeline.m`` is cycle by cycle, one rule per clock, with the
single-port macros as the specification describes them (read data at the
output the cycle after the read, held while not read). It has a connection-table
part and a reassembly part, each started twice: overlapped, with the bypass and
forwarding that overlap needs, and serial, one operation at a time with
neither. The RTL is serial (``qid_conn`` runs one table operation to its write
before the next starts, and ``qid_reasm`` writes a merged word before it issues
the next frame read). Serial schedules are a subset of the overlapped ones, so
the overlapped run is the stricter check of the bypass rule of section 2.2,
and the serial run checks that the RTL needs no bypass. The four start states
add their state spaces.

The connection-table part has a two-word macro, the entry state and in-flight
count in flops, and three readers of the one port, in this priority:

1. the update path, a read-modify-write of the whole word in three stages
   (read, capture, merge and write) for allocations, timestamp refreshes on a
   hit and largest-packet-number updates on a pass
2. the lookup, which reads ``h0`` and ``h1`` in two cycles, captures them, and
   decides in the fourth stage
3. the sweep, which reads one entry's timestamp and decides two cycles later

The write of stage 3 always has the port. In the serial runs a lookup, a pass
update or a sweep starts only when nothing else is in flight. An atomic copy of
the table, updated the moment each update is decided, is the reference: every
write must equal it, every lookup and sweep decision must read it, and the
macro must equal it once the path drains.

The reassembly part has one context of two words of two bytes. Three CRYPTO
frames (bytes 0 to 2, byte 3, byte 2) arrive in any order, each split into word
operations. A partial word is read, captured and merged, and written two cycles
after its read. A full word is written in its turn without a read. The merged
write has the port, the frame read comes next, and the ClientHello output read
takes the port when neither needs it. In the serial runs a word operation
enters only when the one before it has been written, and a frame is taken only
when the one before it is done. The output may stall in any cycle
(``m_axis_tready`` low). The memory must drain to the last accepted frame's
byte in every position, and every byte read out must be written.

1.3 Runs
--------

The results of ``murphi/run_models.sh`` (Rumur, four threads) are listed in
the following table. The message model failed under the earlier rule that
every pass writes the flow-tag index (section 3.8) and passes under the
first-pass rule. A failing state count varies by a few percent from run to
run, because the threads reach the error in different order.

==============================  =========  ===========  =====  =============
Model                           States     Rules fired  Time   Result
==============================  =========  ===========  =====  =============
``qid_messages``, every pass    145,194    469,961      1 s    fail, 3.8
``qid_messages``, first pass    3,915,513  18,665,381   124 s  pass
``qid_table_pipeline``          918,298    16,524,800   17 s   pass
of which serial parts only      13,796     246,534      0 s    pass
==============================  =========  ===========  =====  =============

Each finding was also reproduced on the current models by undoing its
settlement, as the following table lists.

===================================================  =========  ==========================================
Settlement undone                                    States     Failure
===================================================  =========  ==========================================
3.1 rule 2 skips delivered entries                   601        genuine Initial misses the proven keys
3.2 allocation always writes the flow-tag index      10,119     genuine Initial misses the proven keys
3.2 a pass does not write the flow-tag index         8,546      genuine Initial misses the proven keys
3.3 serial lookup starts with an update in flight    360        lookup compares a stale DCID
3.3 to 3.6 overlapped, no bypass or forwarding       342        reassembly drains to the last writer
3.7 serial, completion at the frame header           161        ClientHello out is complete and current
flow tags share an index slot                        1,523      genuine Initial misses the proven keys
===================================================  =========  ==========================================

2 Choices made where the specification is open
===============================================

The models take these choices. Each is needed for the properties to hold or
is the reading that the text supports best.

- A packet allocated an entry by rule 3, or looked up again as a retry, counts
  as matched by its DCID for section 2.6, so its failure marks the entry.
- A DCID hit on a delivered entry refreshes the timestamp and raises no
  in-flight count. A flow-tag match on a delivered entry raises it like any
  other match.
- Taking an aged or delivered entry in rule 3 frees it first, with any context
  still attached. When rule 3 reuses the entry that the flow-tag index names,
  the index names it afterwards whether or not it is written.
- A ClientHello is delivered at most once while its delivered entry stands.
  Once that entry has been reused or aged, a retransmitted ClientHello of the
  connection is delivered again. The TLS parser must accept that.
- The key-written vector is cleared when its entry is freed as well as when it
  is allocated, which changes nothing visible.
- The table update path is three stages, the lookup four, the sweep three,
  with the port given in the order above. The reassembly merge is three stages
  with the port given to the write, then the frame read, then the output read.

3 Findings
==========

Each finding below is a counterexample of the model as the specification was
first written, with the settlement that the specification adopted and the
bench case that repeats it.

3.1 Later Initials after delivery start a derivation
----------------------------------------------------

Trace (message model, 1,948 states): connection 0 sends menu 1 from D0, its
ClientHello completes and the entry is delivered. The client's next Initial
carries the server's connection ID S0. It misses by DCID, and rule 2 skipped
the flow-tag entry because it was delivered, so rule 3 allocated a second
entry and ran a key derivation from S0. The packet failed its tag and the
entry was freed. Every connection sends such an Initial, so each cost 14
compressions and an entry.

Settlement: rule 2 also matches a delivered entry. The packet is queued with
it as a flow-tag match, which raises the in-flight count and refreshes the
timestamp, and is decrypted with the old keys. If it passes, reassembly
discards its CRYPTO data (``CRYPTO_LATE``) and the entry stays delivered. If it
fails, it is retried without the flow-tag rule, so a new connection from the
same socket allocates and derives from its own DCID.

Bench cases: (a) one connection completes, then sends an Initial with a new
DCID and the old keys on the same flow tag, carrying a CRYPTO frame.
``CRYPTO_LATE`` rises by one, ``KEYS_DERIVED`` and ``DROP_DELIVERED`` do not
change, and no ClientHello leaves. (b) One connection completes, then a new
connection on the same flow tag sends its whole ClientHello. Its first packet
fails under the old keys without a ``TAG_FAIL`` count, is retried, derives
(``KEYS_DERIVED`` is 2) and its ClientHello leaves. Its next Initial, with a
server CID and the new keys, derives nothing.

3.2 A failed retry displaces the connection from the flow-tag index
-------------------------------------------------------------------

Trace (message model, 5,008 states): connection 0 allocates an entry from D0.
A forged packet with DCID S0 on flow 0 matches that entry by flow tag before
any of its packets has passed, fails, and is looked up again. The retry
allocates an entry for S0 and writes it into the flow-tag index. The forged
packet fails again and its entry is freed. The connection's own packet then
passes, but the index still names the freed S0 entry, so every later Initial of
the connection starts a derivation and fails until the entry ages.

Settlement: an allocation writes the flow-tag index unless the index already
names a ready or delivered entry with the same flow tag that has passed a
packet, and a packet that passes writes its entry into the index. The second
half is needed because the first pass may come after a stranger has taken the
index.

Bench case: connection A's first Initial, then a corrupted copy of its second
Initial with the server's connection ID, then A's genuine second Initial with
the server's connection ID, once with the corrupted copy ahead of A's first
pass and once after it. The second Initial is decrypted with A's keys and
``KEYS_DERIVED`` is 2 (A's and the corrupted retry's), never 3.

3.3 Lookup misses an allocation in flight
-----------------------------------------

Trace (pipeline model, 539 states): two packets of one new DCID start their
lookups four cycles apart. The second lookup reads ``h0`` before the first
one's allocation leaves the update path, compares a stale DCID, and would
allocate a second entry for the same connection.

Settlement: section 2.2 states the bypass rule (every read takes the word
written in the same cycle, and every decision applies the updates still in the
pipeline for its index). The RTL meets it by running one table operation at a
time, and the serial run shows that no bypass is then needed.

Bench case: two Initials of one new DCID on back-to-back beats with the
shortest packets. One entry is allocated and ``KEYS_DERIVED`` is 1.

3.4 Back-to-back updates lose one
---------------------------------

Trace (pipeline model, 5,763 states): a hit's timestamp refresh and a pass's
largest-packet-number update to the same entry enter the update path on
consecutive cycles. The second reads the word before the first writes it, and
its write restores the old timestamp or packet number.

Settlement: as 3.3.

Bench case: both lanes pass packets of one connection in consecutive cycles
while a third packet of it is looked up. The descriptor of a following packet
carries the larger packet number, which the bench sees as the correct
decoding of a packet number that only decodes against it.

3.5 The sweep frees an entry refreshed in its window
----------------------------------------------------

Trace (pipeline model, 2,872 states): the sweep reads an aged entry's timestamp,
a hit on the entry refreshes it in the next cycle, the entry's in-flight count
is zero at the sweep's decision, and the entry is freed although it is no
longer aged. A DCID hit on a delivered entry does exactly that, since it raises
no in-flight count, and a late duplicate of its ClientHello is then delivered
again.

Settlement: as 3.3.

Bench case: with ``AGE_TIMEOUT`` at 1, duplicates of a delivered connection's
Initial arrive every few cycles across a timestamp step. No ClientHello leaves
twice.

3.6 A merge loses the byte of the frame before it
-------------------------------------------------

Trace (pipeline model, 458 states, overlapped without forwarding): a one-byte
frame at byte 2 reads word 1 and is followed at once by a one-byte frame at
byte 3. The second read happens before the first write, and its write restores
byte 2.

Settlement: section 2.8 sends frame reads, frame writes and output reads to the
macros in issue order, and a merged word is written before the next read is
issued, so no forwarding path is needed. The serial run checks this.

Bench case: a ClientHello split into one-byte CRYPTO frames in one packet, in
ascending and in shuffled order.

3.7 Completion before the last write
------------------------------------

Trace (pipeline model, 156 states): if the received ranges are updated when a
frame's header is taken, the last frame completes the ClientHello while its
data is still in the merge pipeline, and the output read of that word returns
the old contents.

Settlement: completion is tested only after the frame's last word is written.
The serial run fails without it (161 states).

Bench case: a ClientHello completed by a frame ending in a partial word, with
``m_axis_tready`` high throughout, checked byte for byte.

3.8 A stale pass takes the flow-tag index back
----------------------------------------------

Trace (message model, about 150,000 states, as specified): connection 0 sends
its first Initial twice. The first copy passes, its second Initial completes
the ClientHello and the entry is delivered, while the duplicate is still in a
lane. Connection 2 opens from the same socket, fails under the old keys, is
retried, derives and passes, and its pass writes its entry into the flow-tag
index. The duplicate of connection 0 then passes on the delivered entry
(its data counted in ``CRYPTO_LATE``) and writes the old entry back into the
index. Connection 2's later Initial with its server CID is matched to
connection 0's entry, fails, is retried and derives from S2. Every later
Initial of connection 2 does the same while the old entry stands, and a
ClientHello retransmission that it carries is lost.

In real time the old connection's packet must be matched to its delivered
entry before the new connection's first pass and pass after it, so the window
is about one lane time (some 800 cycles for a 1,200-byte packet). A later
Initial of the old connection acknowledging the server is enough.

Settlement, now in the specification (section 2.2) and in ``qid_conn``: only
the first pass of an entry writes the flow-tag index.
The index then changes hands only when a connection's keys are first proven,
and the second half of 3.2 still holds because that is the first pass. In
``qid_conn`` the pass already reads the entry's word, so the index write of
``OP_PASS_COMPARE`` is gated by the clear ``PN_VALID`` bit. The model passes
with this rule (3,915,513 states). Skipping the write for a pass on a
delivered entry also closes the trace, but the RTL would have to take the state
at the verdict, before the packet's own data can deliver the entry.

Bench case: connection A completes. Connection B, on the same flow tag, sends
a short first Initial, which fails, is retried and derives. A's later Initial
(server CID, A's keys, 1,200 bytes) is sent so that it enters a lane just
before B's retried packet and passes after it. B's next Initial with its
server CID and B's keys must then derive nothing (``KEYS_DERIVED`` stays at 2)
and pass. It fails as specified and passes with the proposed rule.

4 Left out
==========

The models leave the following out. The bench covers them.

- Packet contents, headers, lengths and packet-number decoding. Data is a unit
  number and the connection that wrote it.
- The range list and its pool (8 ranges a context, 64 words), oversize and
  bad-type abandonment, and frame errors. Two data units can never need more
  than one range.
- More than one context in the message model and more than one context in the
  reassembly pipeline, so output order between ClientHellos is trivial and the
  output read never meets writes of another context.
- The flow-tag target fetch and the delivered state in the pipeline model.
  Both are serial in the RTL, like the other table operations.
- The hash-subkey job, dispatch order, the ingress buffer and staging slots.
- Two handshakes at once on one flow tag. The index serves one connection, so
  the other's later Initials are matched to the wrong entry, fail and derive
  from their own DCID. Flow tags that share an index slot behave the same way
  (1,523 states with ``FLOW_TAGS_COLLIDE``), which the design accepts as the
  cost of a 64-entry index. The flow-tag properties therefore hold only for
  the last connection of a flow tag whose keys were proven, and only at a
  packet's first lookup, since a retry skips rule 2 by design.
- A genuine copy of a client's Initial replayed on another flow. Its entry
  would carry the other flow's tag and the ClientHello would leave with it.
- Timestamp wrap: aging is one step in the pipeline model and an event in the
  message model.
