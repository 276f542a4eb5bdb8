.. ============================================================================
.. design_review.rst : review findings against the plan and their fixes
.. ============================================================================

=====================
qid Design Review Log
=====================

1 Findings
==========

The plan was reviewed against the requirements before design work, and again
with a second set of cases. Each finding below gives the failing case, its
severity, the fix taken into the specification, and the test or run that covers
it. The bench runs are listed in the verification plan.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A 1,700-byte ClientHello split at byte 1,131 over two packets shares
       word 70 between them. The macros have no write mask, so the second write
       destroys 11 bytes of the first. Writing H after the IV into key-table
       word B destroys the IV, and a field update of a connection entry
       rewrites the whole word.
     - high
     - Read-modify-write of the first and last word of each CRYPTO frame, with
       write forwarding. Key-table words written once. One read-modify-write
       path for table updates, with a lookup bypass.
     - bench run ``split``; the table pipeline model
   * - R2
     - A derivation ends while both lanes stream held-key packets, and the
       hash-subkey job waits up to 772 cycles for an idle lane (2,642 cycles in
       all against 2,000).
     - high
     - The job has priority and a busy lane takes it at its next block-pair
       boundary.
     - bench run ``key_latency`` (``key_latency_loaded_cycles`` with both
       lanes busy, ``key_latency_cycles`` without contention)
   * - R3
     - A client's later Initial carries the server's connection ID, misses,
       and starts a derivation from the wrong DCID that leaves a ready entry
       with wrong keys.
     - medium
     - Flow-tag index on a DCID miss. An entry none of whose packets has passed
       is freed after a tag failure.
     - bench run ``flowtag``
   * - R4
     - ``rst_n`` falls while lane 1 is gated off and the lane keeps stale
       state. At the first reset edges ``s_axis_tready`` still holds 1.
     - high
     - Clock gates open in reset. Handshake outputs cut by the raw reset pins.
     - bench runs ``reset_core`` and ``reset_apb``; four-state reset simulation
   * - R5
     - A timeout shorter than the derivation queue frees a deriving entry, and
       its keys land on another connection.
     - high
     - In-flight counts. The sweep and reuse skip deriving entries and entries
       with packets in flight.
     - bench run ``aging``
   * - R6
     - The timeout rewritten through per-bit synchronizers is briefly seen as
       zero and a live entry is freed.
     - medium
     - Registers cross by a request and acknowledge handshake with held data.
     - signoff crossings; bench run ``aging``
   * - R7
     - One Initial with 64 one-byte CRYPTO frames takes the whole shared range
       pool.
     - medium
     - At most 8 ranges for each context in the shared pool.
     - bench run ``capacity``
   * - R8
     - Unit budgets leave out about 2,100 flops, and every fakeram input needs
       50 ps of hold against 32 to 44 ps of clock to output.
     - medium
     - Budgets restated. Macro clock pins hung on the register tree early.
     - first synthesis cell count; hold buffers after the clock tree
   * - S1
     - A tag failure frees an entry while another packet of the connection is
       in flight. A new connection then takes the entry, and the passing packet
       delivers its ClientHello under the new connection's flow tag.
     - high
     - A failure only marks the entry. It is freed when its in-flight count
       reaches zero and none of its packets has passed.
     - bench run ``flowtag``; the message model
   * - S2
     - Delivered entries hold their index until they age, so about a third of
       64 new connections sent one after another are lost as collisions.
     - high
     - A miss may replace a delivered entry with no packet in flight. Each DCID
       probes two indexes.
     - bench run ``sequential``
   * - S3
     - A new connection from the same socket (same flow tag, new DCID) after a
       delivered one is dropped as delivered, or decrypted with the old keys.
     - medium
     - The flow-tag rule skips delivered entries. A flow-tag match that fails
       its tag is looked up again by its own DCID and derives its own keys.
     - bench runs ``split`` and ``flowtag``
   * - S4
     - A ClientHello in nine shuffled 100-byte frames needs five ranges, and the
       frame that opens the fifth is dropped although the client will not
       resend it.
     - medium
     - Range words shared as linked lists, at most 8 for each context.
     - bench run ``split``
   * - S5
     - A duplicate Initial already past lookup reaches reassembly after the
       ClientHello was delivered, and the ClientHello is sent again.
     - medium
     - The entry is marked delivered before output starts, and reassembly
       discards CRYPTO data of delivered entries.
     - bench run ``split``; the message model
   * - S6
     - No outcome is stated when all 16 contexts are in use, and a waiting
       frame would stall the frame parser and then the port.
     - medium
     - CRYPTO data that finds no free context is dropped and counted, and never
       stalls the parser.
     - bench run ``capacity``

2 Remaining weaknesses
======================

The following cases are known and not fixed. They are listed so that they can
be tested and watched.

- Two incomplete connections whose DCIDs share both probe indexes cause the
  third to be dropped as a collision until one of them completes or ages.
- A new connection on another flow tag with the same index value takes the
  flow-tag index (the specification, section 2.2, rule 3). Every later Initial
  of the connection that held it then misses, derives keys from the server's
  connection ID, fails its tag and is dropped (``TAG_FAIL_LANE0`` or
  ``TAG_FAIL_LANE1``), at a cost of one dropped packet and up to one
  derivation each.
- A context that reaches its eighth range, or a pool that runs empty, drops the
  frame, and that ClientHello completes only if the client sends the data
  again.
- Sixteen connections that leave their ClientHellos incomplete hold every
  reassembly context for as long as their packets keep their entries from
  aging. Meanwhile the CRYPTO data of every other connection is dropped
  (``NO_CONTEXT``).
- The key-latency figure is bounded over APB by polling the ``KEYS_DERIVED``
  counter, so it reads up to about 45 cycles above the true latency (1,915
  cycles as an upper bound against the limit of 2,000). The loaded figure is
  looser still and carries no limit.
- A reset while a lane's clock gate is closed is reached only by chance, since
  the gate can't be seen at the ports.
- Mutants that survive the bench are listed, with their reasons, in the
  verification plan.
