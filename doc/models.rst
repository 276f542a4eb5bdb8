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
from the following menu in any order and with repeats.

====  ==========  =========  =====  ========  =================================
Menu  Connection  DCID       Flow   Units     Purpose
====  ==========  =========  =====  ========  =================================
0     0           D0         0      0         first Initial, part of the hello
1     0           D0         0      0 to 1    overlapping, completes the hello
2     0           S0         0      1         later Initial, server CID
3     1           D1         1      0 to 1    second connection, same indexes
4     forged      S0         0      0 to 1    flow-tag match, retry, failure
5     forged      D0         0      0 to 1    DCID hit that fails its tag
====  ==========  =========  =====  ========  =================================

A ClientHello is two data units long, with one reassembly context for both
connections. Keys are derived in request order. Two lanes return verdicts in
any order, and a genuine packet passes exactly when the key set it was given is
derived from its connection's first DCID. The frame parser takes passed packets
one at a time and sends the CRYPTO frame and then the packet end. Aging is an
event that may strike any live entry at any time, and the sweep then frees it
under the rule of section 2.9.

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
Flow tag       A genuine Initial is given its connection's keys when they have
               passed a packet, and a later Initial never starts a derivation
               while the flow-tag index names its connection.
Deadlock       From every state a state is reachable with every packet gone,
               every entry free or delivered and every context free (Rumur
               liveness).
=============  ===============================================================

1.2 Pipeline model
------------------

``qid_table_pipeline.m`` is cycle by cycle, one rule per clock, with the
single-port macros as the specification describes them (read data at the
output the cycle after the read, held while not read). It has two parts with
their own start states, so their state spaces add.

The connection-table part has a two-word macro, the entry state and in-flight
count in flops, and three readers of the one port, in this priority:

1. the update path, a read-modify-write of the whole word in three stages
   (read, capture, merge and write) for allocations, timestamp refreshes on a
   hit and largest-packet-number updates on a pass
2. the lookup, which reads ``h0`` and ``h1`` in two cycles, captures them, and
   decides in the fourth stage
3. the sweep, which reads one entry's timestamp and decides two cycles later

The write of stage 3 always has the port. An atomic copy of the table, updated
the moment each update is decided, is the reference: every write must equal it,
every lookup and sweep decision must read it, and the macro must equal it once
the path drains.

The reassembly part has one context of two words of two bytes. Three CRYPTO
frames (bytes 0 to 2, byte 3, byte 2) arrive in any order, each split into word
operations. A partial word is read, captured and merged, and written two cycles
after its read. A full word is written in its turn without a read. The merged
write has the port, the frame read comes next, and the ClientHello output read
of the same macro takes the port when neither needs it. The output may stall
in any cycle (``m_axis_tready`` low). The memory must drain to the last
accepted frame's byte in every position, and every byte read out must be
written.

1.3 Runs
--------

The results of ``murphi/run_models.sh`` on this machine are listed in the
following table.

======================  ==========  ===========  ========  ======
Model                   States      Rules fired  Time      Result
======================  ==========  ===========  ========  ======
``qid_messages``        1,045,812   3,899,248    25 s      pass
``qid_table_pipeline``  904,502     16,278,266   17 s      pass
======================  ==========  ===========  ========  ======

2 Choices made where the specification is open
===============================================

The models take these choices. Each is needed for the properties to hold or
is the reading that the text supports best.

- A packet allocated an entry by rule 3, or looked up again as a retry, counts
  as matched by its DCID for section 2.6, so its failure marks the entry.
- A flow-tag match (rule 2) refreshes the timestamp like a DCID hit.
- A hit on a delivered entry refreshes the timestamp and raises no in-flight
  count.
- Taking an aged or delivered entry in rule 3 frees it first, with any context
  still attached.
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
first written, with the settlement the models now check and the bench case
that repeats it.

3.1 Later Initials after delivery start a derivation
----------------------------------------------------

Trace (message model, 1,948 states): connection 0 sends menu 1 from D0, its
ClientHello completes and the entry is delivered. The client's next Initial
carries the server's connection ID S0. It misses by DCID, and rule 2 skips the
flow-tag entry because it is delivered, so rule 3 allocates a second entry and
runs a key derivation from S0. The packet fails its tag and the entry is freed.
Every connection sends such an Initial (it acknowledges the server's Initial),
so each costs 14 compressions and an entry. If S0 hashes onto the delivered
entry's index, rule 3 may take the delivered entry itself, and a late
retransmission from D0 then delivers the ClientHello a second time.

Settlement: rule 2 also finds a delivered entry with the same flow tag, and
the packet is dropped and counted in ``DROP_DELIVERED``. A new connection on the
same flow tag (same addresses and ports) is then dropped until the delivered
entry ages.

Bench case: one connection completes, then sends an Initial with a new DCID on
the same flow tag. ``DROP_DELIVERED`` rises by one, ``KEYS_DERIVED`` does not
change, and no ClientHello leaves.

3.2 A failed retry displaces the connection from the flow-tag index
-------------------------------------------------------------------

Trace (message model, 5,008 states): connection 0 allocates an entry from D0.
A forged packet with DCID S0 on flow 0 matches that entry by flow tag before
any of its packets has passed, fails, and is looked up again. The retry
allocates an entry for S0 and, as section 2.2 says, writes it into the
flow-tag index. The forged packet fails again and its entry is freed. The
connection's own packet then passes on the D0 entry, but the index still names
the freed S0 entry, so the connection's next Initial with S0 misses its keys and
starts a derivation. It fails, and every later Initial of the connection does
the same until the entry ages.

Settlement: an allocation writes the flow-tag index unless the index already
names a deriving, ready or delivered entry with the same flow tag that has
passed a packet, and every packet that passes writes its entry into the index.
The second half is needed because the first pass may come after a stranger has
taken the index.

Bench case: connection A's first Initial, then a corrupted copy of its second
Initial with the server's connection ID before A's first packet has passed,
then A's genuine second Initial with the server's connection ID. The second
Initial is decrypted with A's keys and ``KEYS_DERIVED`` is 2 (A's and the
corrupted retry's), never 3.

3.3 Lookup misses an allocation in flight
-----------------------------------------

Trace (pipeline model, 539 states): two packets of one new DCID start their
lookups four cycles apart. The second lookup reads ``h0`` before the first one's
allocation leaves the update path, compares a stale DCID, and would allocate a
second entry for the same connection. The specification states no bypass for
the connection table.

Settlement: every captured table word takes the word written by the update path
in the same cycle, and a decision applies the updates still in the path for its
index (the allocation is known whole, a refresh or packet-number update is
applied to the captured word). This is the lookup bypass of the plan, and it
must cover the updates not yet written, not only the write of the cycle.

Bench case: two Initials of one new DCID on back-to-back beats with the
shortest packets. One entry is allocated and ``KEYS_DERIVED`` is 1.

3.4 Back-to-back updates lose one
---------------------------------

Trace (pipeline model, 5,763 states): a hit's timestamp refresh and a pass's
largest-packet-number update to the same entry enter the update path on
consecutive cycles. The second reads the word before the first writes it, and
its write restores the old timestamp or packet number. With the bypass on
lookups only, as the plan words it, the update path's own read is not covered.

Settlement: the capture stage of the update path takes the word written in the
same cycle, like every other reader.

Bench case: both lanes pass packets of one connection in consecutive cycles
while a third packet of it is looked up. The descriptor of a following packet
carries the larger packet number, which the bench sees as the correct
decoding of a packet number that only decodes against it.

3.5 The sweep frees an entry refreshed in its window
----------------------------------------------------

Trace (pipeline model, 2,872 states): the sweep reads an aged entry's timestamp,
a hit on the entry refreshes it in the next cycle, the entry's in-flight count
is zero at the sweep's decision, and the entry is freed although it is no
longer aged. A hit on a delivered entry does exactly that, since it raises no
in-flight count. The connection then loses its delivered mark and a late
duplicate of its ClientHello is delivered again.

Settlement: the sweep's decision uses the bypassed timestamp, like the lookup.

Bench case: with ``AGE_TIMEOUT`` at 1, duplicates of a delivered connection's
Initial arrive every few cycles across a timestamp step. No ClientHello leaves
twice.

3.6 A merge loses the byte of the frame before it
-------------------------------------------------

Trace (pipeline model, 458 states, forwarding removed): a one-byte frame at
byte 2 reads word 1 and is followed at once by a one-byte frame at byte 3. The
second read happens in the cycle the first merge is captured, before the first
write, and without forwarding its write restores byte 2. The specification's
forwarding covers exactly this case and the model passes with it.

Bench case: a ClientHello split into one-byte CRYPTO frames in one packet, in
ascending and in shuffled order.

3.7 Completion before the last write
------------------------------------

Trace (pipeline model, 156 states): if the received ranges are updated when a
frame's header is taken, the last frame completes the ClientHello while its
data is still in the merge pipeline, and the output read of that word returns
the old contents.

Settlement: ranges are updated, and completion tested, when the frame's last
word has been written. A frame taken before completion still writes its data,
which is the same data in a genuine stream. A write in flight is also forwarded
to the output read of the same word.

Bench case: a ClientHello completed by a frame ending in a partial word, with
``m_axis_tready`` high throughout, checked byte for byte.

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
- The hash-subkey job, dispatch order, the ingress buffer and staging slots.
- Flow tags that share a flow-tag index slot. The model then loses later
  Initials of a connection whose slot another flow took (a counterexample in
  5,553 states with ``FLOW_TAGS_COLLIDE``), which the design accepts as the
  cost of a 64-entry index.
- A genuine copy of a client's Initial replayed on another flow. Its entry
  would carry the other flow's tag and the ClientHello would leave with it.
- Timestamp wrap: aging is one step in the pipeline model and an event in the
  message model.
