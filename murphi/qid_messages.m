-- =============================================================================
-- qid_messages.m : connection protocol of qid at message level
-- =============================================================================

-- Every DCID hashes to h0 = 0 and h1 = 1, so the two entries are all the table
-- has and every allocation collides. The ClientHello of each connection is
-- UNITS data units long, unit 0 holding the handshake header. Connection 2 is
-- a new connection from connection 0's socket, so it shares flow tag 0.

const
  ENTRIES      : 2;
  CONTEXTS     : 1;
  UNITS        : 2;
  SLOTS        : 2;
  ARRIVALS     : 5;
  LANES        : 2;
  FORGER       : 3;

  -- both flow tags in one flow-tag index slot, a loss the design accepts
  FLOW_TAGS_COLLIDE : false;

  -- every pass writes the flow-tag index (as specified), else only an entry's first
  INDEX_ON_EVERY_PASS : false;

type
  Conn     : 0..3;                   -- 3 is the forger
  Flow     : 0..1;
  Entry    : 0..ENTRIES-1;
  Context  : 0..CONTEXTS-1;
  Unit     : 0..UNITS-1;
  Slot     : 0..SLOTS-1;
  FlowSlot : 0..1;
  Count    : 0..SLOTS;

  Dcid     : enum { D0, D1, D2, S0, S2 };   -- client DCIDs; server CIDs of 0 and 2
  Menu     : 0..7;
  State    : enum { FREE, DERIVING, READY, DELIVERED };
  Stage    : enum { IDLE, LOOKUP, QUEUED, INLANE, STAGED, PARSED };
  CtxState : enum { CFREE, ATTACHED, STREAMING };

  EntryRec : record
    state    : State;
    dcid     : Dcid;
    tag      : Flow;
    inflight : Count;
    marked   : boolean;
    passed   : boolean;
    aged     : boolean;
  end;

  Packet : record
    stage     : Stage;
    menu      : Menu;
    entry     : Entry;
    flowmatch : boolean;
    retry     : boolean;
    owed      : boolean;             -- its connection held the flow throughout
    keys      : Dcid;                -- key set the lane received
  end;

  CtxRec : record
    state : CtxState;
    entry : Entry;
    owner : Conn;
    unit  : array [Unit] of boolean;
    data  : array [Unit] of Conn;    -- which connection wrote each unit
  end;

  Job : record
    entry : Entry;
    dcid  : Dcid;
  end;

var
  table        : array [Entry] of EntryRec;
  flow_valid   : array [FlowSlot] of boolean;
  flow_entry   : array [FlowSlot] of Entry;
  keys_written : array [Entry] of boolean;
  key_table    : array [Entry] of Dcid;
  kdf_queue    : array [0..ENTRIES-1] of Job;
  kdf_count    : 0..ENTRIES;
  packets      : array [Slot] of Packet;
  arrivals     : 0..ARRIVALS;
  answered     : array [Conn] of boolean;           -- a packet of the connection has passed
  delivered0   : boolean;                           -- connection 0's ClientHello has left
  holder       : Conn;                              -- last connection proven on flow 0
  parser_busy  : boolean;
  parser_slot  : Slot;
  contexts     : array [Context] of CtxRec;
  stream_order : array [Context] of 0..CONTEXTS;   -- completion order of streaming contexts

-- -----------------------------------------------------------------------------
-- packet menu
-- -----------------------------------------------------------------------------

-- 0: connection 0, D0, unit 0         4: forged on flow 0, DCID S0
-- 1: connection 0, D0, units 0..1      5: forged on flow 0, DCID D0
-- 2: connection 0, S0, unit 1          6: connection 2, D2, units 0..1
-- 3: connection 1, D1, units 0..1      7: connection 2, S2, unit 1

function menu_conn(m: Menu): Conn;
begin
  switch m
    case 0, 1, 2: return 0;
    case 3:       return 1;
    case 6, 7:    return 2;
    else          return 3;
  end;
end;

function menu_tag(m: Menu): Flow;
begin
  if m = 3 then return 1; else return 0; end;
end;

function menu_dcid(m: Menu): Dcid;
begin
  switch m
    case 0, 1, 5: return D0;
    case 3:       return D1;
    case 6:       return D2;
    case 7:       return S2;
    else          return S0;
  end;
end;

function menu_first(m: Menu): Unit;
begin
  if m = 2 | m = 7 then return 1; else return 0; end;
end;

function menu_last(m: Menu): Unit;
begin
  if m = 0 then return 0; else return 1; end;
end;

function key_conn(d: Dcid): Conn;
begin
  switch d
    case D0: return 0;
    case D1: return 1;
    case D2: return 2;
    else     return 3;
  end;
end;

-- the DCID that the client's keys are derived from
function key_dcid(c: Conn): Dcid;
begin
  switch c
    case 1: return D1;
    case 2: return D2;
    else    return D0;
  end;
end;

function flow_slot(t: Flow): FlowSlot;
begin
  if FLOW_TAGS_COLLIDE then return 0; else return t; end;
end;

function lanes_busy(): 0..SLOTS;
var n: 0..SLOTS;
begin
  n := 0;
  for s: Slot do
    if packets[s].stage = INLANE then
      n := n + 1;
    end;
  end;
  return n;
end;

-- packets counted in an entry's in-flight count
function holding(e: Entry): Count;
var n: Count;
begin
  n := 0;
  for s: Slot do
    if (packets[s].stage = QUEUED | packets[s].stage = INLANE
        | packets[s].stage = STAGED | packets[s].stage = PARSED)
       & packets[s].entry = e then
      n := n + 1;
    end;
  end;
  return n;
end;

-- -----------------------------------------------------------------------------
-- table events
-- -----------------------------------------------------------------------------

procedure free_context_of(e: Entry);
begin
  for c: Context do
    if contexts[c].state = ATTACHED & contexts[c].entry = e then
      undefine contexts[c];
      contexts[c].state := CFREE;
    end;
  end;
end;

procedure free_entry(e: Entry);
begin
  free_context_of(e);
  keys_written[e] := false;
  undefine key_table[e];
  undefine table[e];
  table[e].state    := FREE;
  table[e].inflight := 0;
  table[e].marked   := false;
  table[e].passed   := false;
  table[e].aged     := false;
end;

procedure inflight_down(e: Entry);
begin
  assert table[e].state != FREE & table[e].inflight > 0 "packet leaves an entry that holds none";
  table[e].inflight := table[e].inflight - 1;
  if table[e].marked & table[e].inflight = 0 then
    free_entry(e);
  end;
end;

procedure release(s: Slot);
begin
  undefine packets[s];
  packets[s].stage := IDLE;
end;

procedure queue_packet(s: Slot; e: Entry; flowmatch: boolean);
begin
  packets[s].stage     := QUEUED;
  packets[s].entry     := e;
  packets[s].flowmatch := flowmatch;
  table[e].inflight    := table[e].inflight + 1;
  table[e].aged        := false;
end;

-- the flow-tag index names a ready or delivered entry of this flow that has passed
function proven(f: FlowSlot; t: Flow): boolean;
begin
  return flow_valid[f]
       & (table[flow_entry[f]].state = READY | table[flow_entry[f]].state = DELIVERED)
       & table[flow_entry[f]].tag = t & table[flow_entry[f]].passed;
end;

-- section 2.2, rule 3
function reusable(e: Entry): boolean;
begin
  return table[e].state = FREE
       | (table[e].state = DELIVERED & table[e].inflight = 0)
       | (table[e].aged & table[e].inflight = 0 & table[e].state != DERIVING);
end;

procedure allocate(s: Slot; e: Entry);
var m: Menu;
begin
  m := packets[s].menu;

  -- a genuine later Initial must not start a derivation while its connection is known
  if packets[s].owed & !packets[s].retry & menu_dcid(m) != key_dcid(menu_conn(m)) then
    for x: Entry do
      assert !(table[x].state != FREE & table[x].dcid = key_dcid(menu_conn(m))
               & flow_valid[flow_slot(menu_tag(m))] & flow_entry[flow_slot(menu_tag(m))] = x)
        "later Initial of a known connection starts a key derivation";
    end;
  end;

  if table[e].state != FREE then
    free_entry(e);
  end;
  table[e].state    := DERIVING;
  table[e].dcid     := menu_dcid(m);
  table[e].tag      := menu_tag(m);
  keys_written[e]   := false;
  undefine key_table[e];
  if !proven(flow_slot(menu_tag(m)), menu_tag(m)) then
    flow_valid[flow_slot(menu_tag(m))] := true;
    flow_entry[flow_slot(menu_tag(m))] := e;
  end;
  kdf_queue[kdf_count].entry := e;
  kdf_queue[kdf_count].dcid  := menu_dcid(m);
  kdf_count := kdf_count + 1;
  queue_packet(s, e, false);
end;

-- -----------------------------------------------------------------------------
-- start
-- -----------------------------------------------------------------------------

startstate
begin
  for e: Entry do
    undefine table[e];
    table[e].state    := FREE;
    table[e].inflight := 0;
    table[e].marked   := false;
    table[e].passed   := false;
    table[e].aged     := false;
    keys_written[e]   := false;
    undefine key_table[e];
  end;
  for f: FlowSlot do
    flow_valid[f] := false;
    undefine flow_entry[f];
  end;
  undefine kdf_queue;
  kdf_count := 0;
  for s: Slot do
    undefine packets[s];
    packets[s].stage := IDLE;
  end;
  arrivals := 0;
  for c: Conn do
    answered[c] := false;
  end;
  delivered0  := false;
  holder      := 0;
  parser_busy := false;
  undefine parser_slot;
  for c: Context do
    undefine contexts[c];
    contexts[c].state := CFREE;
    stream_order[c] := 0;
  end;
end;

-- -----------------------------------------------------------------------------
-- connection lookup, section 2.2
-- -----------------------------------------------------------------------------

procedure lookup(s: Slot);
var m: Menu; d: Dcid; t: Flow; f: FlowSlot; done: boolean; hit_dcid: boolean; hit: Entry;
begin
  m := packets[s].menu;
  d := menu_dcid(m);
  t := menu_tag(m);
  f := flow_slot(t);
  done := false;

  -- rule 1: DCID hit
  for e: Entry do
    if !done & table[e].state != FREE & table[e].dcid = d then
      done := true;
      if table[e].state = DELIVERED then
        table[e].aged := false;
        release(s);
      else
        queue_packet(s, e, false);
      end;
    end;
  end;

  hit_dcid := done;

  -- rule 2: flow-tag match, delivered entries included
  if !done & !packets[s].retry & flow_valid[f] then
    hit := flow_entry[f];
    if table[hit].state != FREE & table[hit].tag = t then
      done := true;
      queue_packet(s, hit, true);
    end;
  end;

  -- a genuine packet whose connection holds proven keys must be given them
  if !hit_dcid & packets[s].owed & !packets[s].retry then
    for e: Entry do
      assert !((table[e].state = READY | table[e].state = DELIVERED)
               & table[e].passed & table[e].dcid = key_dcid(menu_conn(m))
               & !(done & packets[s].entry = e))
        "genuine Initial misses the proven keys of its connection";
    end;
  end;

  -- rule 3: allocation
  for e: Entry do
    if !done & reusable(e) then
      done := true;
      allocate(s, e);
    end;
  end;

  -- rule 4: collision
  if !done then
    release(s);
  end;
end;

-- -----------------------------------------------------------------------------
-- ingress: up to ARRIVALS packets from the menu, in any order and repeated,
-- each looked up as it arrives and retries at any later time
-- -----------------------------------------------------------------------------

-- A server CID is used only once the server has answered, which is long after
-- the block passed the client's packet. Connection 2 opens on connection 0's
-- socket only once connection 0's ClientHello is out, because two handshakes
-- at once on one flow tag lose later Initials like a flow-tag index collision.
ruleset s: Slot; m: Menu do
  rule "packet arrives"
    packets[s].stage = IDLE
    & arrivals < ARRIVALS
    & (m != 2 | answered[0])
    & (m != 6 | delivered0)
    & (m != 7 | answered[2])
    & forall t: Slot do t >= s | packets[t].stage != IDLE end
  ==>
  begin
    arrivals := arrivals + 1;
    packets[s].menu      := m;
    packets[s].retry     := false;
    packets[s].flowmatch := false;
    packets[s].owed      := menu_conn(m) != FORGER & (menu_tag(m) = 1 | holder = menu_conn(m));
    lookup(s);
  end;

  rule "retry lookup"
    packets[s].stage = LOOKUP
  ==>
  begin
    lookup(s);
  end;
end;

-- -----------------------------------------------------------------------------
-- key derivation in arrival order, then key table write and keys_ready
-- -----------------------------------------------------------------------------

rule "keys ready"
  kdf_count > 0
==>
var e: Entry; d: Dcid;
begin
  e := kdf_queue[0].entry;
  d := kdf_queue[0].dcid;
  for i := 0 to ENTRIES-2 do
    kdf_queue[i] := kdf_queue[i+1];
  end;
  undefine kdf_queue[ENTRIES-1];
  kdf_count := kdf_count - 1;

  assert table[e].state = DERIVING "keys_ready for an entry that is not deriving";
  assert table[e].dcid = d "keys land on another connection";
  key_table[e]    := d;
  keys_written[e] := true;
  table[e].state  := READY;
end;

-- -----------------------------------------------------------------------------
-- dispatch and lanes: verdicts in any order
-- -----------------------------------------------------------------------------

ruleset s: Slot do
  rule "dispatch"
    packets[s].stage = QUEUED
    & keys_written[packets[s].entry]
    & lanes_busy() < LANES
  ==>
  var e: Entry;
  begin
    e := packets[s].entry;
    assert table[e].state = READY | table[e].state = DELIVERED "packet dispatched to an entry without keys";
    assert key_table[e] = table[e].dcid "lane gets keys of another DCID";
    packets[s].stage := INLANE;
    packets[s].keys  := key_table[e];
  end;

  rule "verdict"
    packets[s].stage = INLANE
  ==>
  var m: Menu; e: Entry; pass: boolean;
  begin
    m := packets[s].menu;
    e := packets[s].entry;
    pass := menu_conn(m) != FORGER & packets[s].keys = key_dcid(menu_conn(m));
    assert table[e].state = READY | table[e].state = DELIVERED "verdict for an entry without keys";
    assert table[e].inflight > 0 "verdict for an entry with no packet in flight";

    if pass then
      assert key_conn(table[e].dcid) = menu_conn(m) "entry serves two connections";
      if INDEX_ON_EVERY_PASS | !table[e].passed then
        flow_valid[flow_slot(table[e].tag)] := true;
        flow_entry[flow_slot(table[e].tag)] := e;
      end;
      if !table[e].passed & menu_tag(m) = 0 & holder != menu_conn(m) then
        holder := menu_conn(m);
        for x: Slot do
          if packets[x].stage != IDLE & menu_tag(packets[x].menu) = 0 then
            packets[x].owed := packets[x].owed & menu_conn(packets[x].menu) = holder;
          end;
        end;
      end;
      answered[menu_conn(m)] := true;
      table[e].passed := true;
      table[e].marked := false;
      packets[s].stage := STAGED;
    elsif packets[s].flowmatch & !packets[s].retry then
      -- section 2.6: look the packet up again with its own DCID
      inflight_down(e);
      packets[s].stage     := LOOKUP;
      packets[s].retry     := true;
      packets[s].flowmatch := false;
      undefine packets[s].entry;
      undefine packets[s].keys;
    else
      if !packets[s].flowmatch & !table[e].passed then
        table[e].marked := true;
      end;
      release(s);
      inflight_down(e);
    end;
  end;
end;

-- -----------------------------------------------------------------------------
-- frame parser and reassembly, section 2.8
-- -----------------------------------------------------------------------------

procedure deliver(c: Context);
var e: Entry; owner: Conn; n: 0..CONTEXTS;
begin
  e := contexts[c].entry;
  owner := contexts[c].owner;
  for u: Unit do
    assert contexts[c].unit[u] & contexts[c].data[u] = owner "ClientHello delivered incomplete or mixed";
  end;
  assert owner != FORGER "forged ClientHello delivered";
  for x: Entry do
    assert !(table[x].state = DELIVERED & key_conn(table[x].dcid) = owner)
      "ClientHello delivered twice while its delivered entry stands";
  end;
  table[e].state := DELIVERED;
  delivered0 := delivered0 | owner = 0;
  contexts[c].state := STREAMING;
  undefine contexts[c].entry;
  n := 0;
  for x: Context do
    if contexts[x].state = STREAMING & x != c then
      n := n + 1;
    end;
  end;
  stream_order[c] := n + 1;
end;

ruleset s: Slot do
  rule "CRYPTO frame"
    !parser_busy & packets[s].stage = STAGED
  ==>
  var m: Menu; e: Entry; found: boolean; c: Context; complete: boolean;
  begin
    m := packets[s].menu;
    e := packets[s].entry;
    parser_busy := true;
    parser_slot := s;
    packets[s].stage := PARSED;

    assert table[e].state != FREE & table[e].inflight > 0 "CRYPTO frame for an entry with no packet in flight";
    assert key_conn(table[e].dcid) = menu_conn(m) "CRYPTO frame on another connection's entry";

    if table[e].state != DELIVERED then
      found := false;
      for x: Context do
        if !found & contexts[x].state = ATTACHED & contexts[x].entry = e then
          found := true;
          c := x;
        end;
      end;
      for x: Context do
        if !found & contexts[x].state = CFREE then
          found := true;
          c := x;
          contexts[c].state := ATTACHED;
          contexts[c].entry := e;
          contexts[c].owner := menu_conn(m);
          for u: Unit do
            contexts[c].unit[u] := false;
          end;
        end;
      end;

      if found then
        assert contexts[c].owner = menu_conn(m) "context serves two connections";
        for u := menu_first(m) to menu_last(m) do
          contexts[c].unit[u] := true;
          contexts[c].data[u] := menu_conn(m);
        end;
        complete := true;
        for u: Unit do
          complete := complete & contexts[c].unit[u];
        end;
        if complete then
          deliver(c);
        end;
      end;
    end;
  end;
end;

rule "packet end"
  parser_busy
==>
var s: Slot;
begin
  s := parser_slot;
  assert packets[s].stage = PARSED "packet end without its frames";
  inflight_down(packets[s].entry);
  release(s);
  parser_busy := false;
  undefine parser_slot;
end;

ruleset c: Context do
  rule "ClientHello out"
    contexts[c].state = STREAMING & stream_order[c] = 1
  ==>
  begin
    undefine contexts[c];
    contexts[c].state := CFREE;
    stream_order[c] := 0;
    for x: Context do
      if stream_order[x] > 1 then
        stream_order[x] := stream_order[x] - 1;
      end;
    end;
  end;
end;

-- -----------------------------------------------------------------------------
-- aging, section 2.9
-- -----------------------------------------------------------------------------

ruleset e: Entry do
  rule "timestamp passes timeout"
    table[e].state != FREE & !table[e].aged
  ==>
  begin
    table[e].aged := true;
  end;

  rule "sweep frees aged entry"
    table[e].state != FREE & table[e].aged
    & table[e].state != DERIVING & table[e].inflight = 0
  ==>
  begin
    free_entry(e);
  end;
end;

-- -----------------------------------------------------------------------------
-- properties
-- -----------------------------------------------------------------------------

invariant "entries of one DCID are unique"
  forall x: Entry do forall y: Entry do
    (x != y & table[x].state != FREE & table[y].state != FREE) -> table[x].dcid != table[y].dcid
  end end;

invariant "in-flight count matches the packets"
  forall e: Entry do table[e].inflight = holding(e) end;

invariant "a context belongs to a live entry"
  forall c: Context do
    contexts[c].state = ATTACHED ->
      (table[contexts[c].entry].state = READY
       & key_conn(table[contexts[c].entry].dcid) = contexts[c].owner)
  end;

invariant "a marked entry has a packet in flight and none passed"
  forall e: Entry do
    table[e].marked -> (table[e].inflight > 0 & !table[e].passed)
  end;

liveness "every packet leaves, every entry ends free or delivered, every context is freed"
  (forall s: Slot do packets[s].stage = IDLE end)
  & (forall e: Entry do table[e].state = FREE | table[e].state = DELIVERED end)
  & (forall c: Context do contexts[c].state = CFREE end);
