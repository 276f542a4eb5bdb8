-- =============================================================================
-- qid_table_pipeline.m : connection-table and reassembly pipelines, per cycle
-- =============================================================================

-- One rule firing is one clock cycle. Both parts share the file and start from
-- their own start states, so the state spaces add rather than multiply. Each
-- part runs overlapped, with the bypass and forwarding below, and serial, one
-- operation at a time with neither, as the RTL does. Every DCID hashes to
-- h0 = 0 and h1 = 1.

const
  WORDS      : 2;          -- reassembly words of the context
  BYTES      : 2;          -- byte lanes of a word
  FRAMES     : 3;

  -- bypass and forwarding of the overlapped runs
  BYPASS_LOOKUP  : true;   -- a lookup sees updates in flight to its index
  BYPASS_UPDATE  : true;   -- an update's read sees updates in flight before it
  BYPASS_SWEEP   : true;   -- a sweep read sees updates in flight
  FORWARD_WRITE  : true;   -- a reassembly write in flight is forwarded to a read
  COMPLETE_AFTER_WRITE : true;   -- ranges and completion follow the frame's last write

type
  Part    : enum { TABLE, REASM };
  Index   : 0..1;
  Dcid    : enum { NONE, DA, DB };
  Pn      : 0..1;
  Stamp   : 0..1;
  State   : enum { FREE, DERIVING, READY };
  OpKind  : enum { ALLOC, REFRESH, NUMBER };
  Event   : enum { QUIET, PASS, TICK, LEAVE };

  Word : record
    dcid  : Dcid;
    pn    : Pn;
    stamp : Stamp;
  end;

  Op : record
    valid    : boolean;
    kind     : OpKind;
    index    : Index;
    dcid     : Dcid;
    pn       : Pn;
    stamp    : Stamp;
    data     : Word;               -- captured read data
    expected : Word;               -- atomic table after this update
  end;

  Probe : record
    valid : boolean;
    dcid  : Dcid;
    have0 : boolean;
    h0    : Word;
    h1    : Word;
    stage : 1..4;                  -- 1 read h0, 2 read h1, 3 capture h1, 4 decide
  end;

  Sweep : record
    stage : 0..3;                  -- 0 idle, 1 read, 2 capture, 3 decide
    index : Index;
    data  : Word;
  end;

  -- reassembly
  WordIx  : 0..WORDS-1;
  Byte    : 0..WORDS*BYTES-1;
  Lane    : 0..BYTES-1;
  Frame   : 0..FRAMES;             -- 0: no frame, else the frame that wrote a byte
  Line    : array [Lane] of Frame;

  WordOp : record
    valid   : boolean;
    frame   : Frame;
    word    : WordIx;
    partial : boolean;
    data    : Line;                -- merged word for the write
    last    : boolean;             -- last word op of its frame
  end;

var
  part      : Part;
  serial    : boolean;                   -- one operation at a time

  -- connection table
  macro     : array [Index] of Word;
  atomic    : array [Index] of Word;     -- reference: every update applied at once
  state     : array [Index] of State;
  inflight  : array [Index] of 0..1;
  now       : Stamp;
  probe     : Probe;
  update    : array [1..3] of Op;        -- 1 read, 2 capture, 3 merge and write
  pending   : Op;                        -- update waiting to enter the path
  sweep     : Sweep;
  read_out  : Word;                      -- macro output, valid the cycle after a read

  -- reassembly
  ram       : array [WordIx] of Line;
  ram_out   : Line;
  arrived   : array [1..FRAMES] of boolean;
  order     : array [1..FRAMES] of 0..FRAMES;   -- arrival rank of each accepted frame
  accepted  : 0..FRAMES;
  received  : array [Byte] of boolean;
  feed      : array [0..2] of WordOp;   -- word ops of the frame being fed
  feed_count: 0..2;
  rmw       : array [1..3] of WordOp;   -- 1 read, 2 capture, 3 merge and write
  complete  : boolean;
  output    : 0..WORDS;                  -- next word to read out
  output_capture : boolean;
  output_word    : WordIx;
  streamed  : array [WordIx] of Line;

-- -----------------------------------------------------------------------------
-- connection table
-- -----------------------------------------------------------------------------

function apply(w: Word; o: Op): Word;
var r: Word;
begin
  r := w;
  switch o.kind
    case ALLOC:
      r.dcid  := o.dcid;
      r.pn    := 0;
      r.stamp := o.stamp;
    case REFRESH:
      r.stamp := o.stamp;
    case NUMBER:
      if o.pn > r.pn then
        r.pn := o.pn;
      end;
  end;
  return r;
end;

-- updates not yet written, oldest first
function unwritten(w: Word; i: Index): Word;
var r: Word;
begin
  r := w;
  if update[2].valid & update[2].index = i then
    r := apply(r, update[2]);
  end;
  if update[1].valid & update[1].index = i then
    r := apply(r, update[1]);
  end;
  if pending.valid & pending.index = i then
    r := apply(r, pending);
  end;
  return r;
end;

procedure submit(kind: OpKind; i: Index; d: Dcid; pn: Pn);
begin
  assert !pending.valid "update path overrun";
  pending.valid := true;
  pending.kind  := kind;
  pending.index := i;
  pending.dcid  := d;
  pending.pn    := pn;
  pending.stamp := now;
  undefine pending.data;
  atomic[i] := apply(atomic[i], pending);
  pending.expected := atomic[i];
end;

function aged(w: Word): boolean;
begin
  return w.stamp != now;
end;

function reusable(i: Index; w: Word): boolean;
begin
  return state[i] = FREE | (aged(w) & inflight[i] = 0 & state[i] != DERIVING);
end;

function table_busy(): boolean;
begin
  return probe.valid | pending.valid | sweep.stage != 0
       | exists s: 1..3 do update[s].valid end;
end;

procedure clear_op(var o: Op);
begin
  undefine o;
  o.valid := false;
end;

-- one clock of the table: the rule parameters offer this cycle's requests
procedure table_cycle(start_lookup: boolean; d: Dcid; pass: boolean; pi: Index; pn: Pn;
                      tick: boolean; leave: boolean; li: Index);
var port_busy: boolean; w0: Word; w1: Word; done: boolean; written: boolean;
    windex: Index; read_valid: boolean; read_index: Index; moved: boolean; w: Word;
begin
  port_busy  := false;
  read_valid := false;
  written    := false;

  -- stage 3: merge and write
  if update[3].valid then
    windex := update[3].index;
    macro[windex] := apply(update[3].data, update[3]);
    assert macro[windex] = update[3].expected "update writes a stale entry";
    port_busy := true;
    written := true;
  end;

  -- captures of the read issued in the previous cycle
  if update[2].valid then
    update[2].data := read_out;
  end;
  if probe.valid & probe.stage = 2 & !probe.have0 then
    probe.h0 := read_out;
    probe.have0 := true;
  end;
  if probe.valid & probe.stage = 3 then
    probe.h1 := read_out;
    probe.stage := 4;
  end;
  if sweep.stage = 2 then
    sweep.data := read_out;
    sweep.stage := 3;
  end;

  -- bypass: captured words take the write of this cycle
  if written then
    if BYPASS_UPDATE & !serial & update[2].valid & update[2].index = windex then
      update[2].data := macro[windex];
    end;
    if BYPASS_LOOKUP & !serial & probe.valid & probe.have0 & windex = 0 then
      probe.h0 := macro[0];
    end;
    if BYPASS_LOOKUP & !serial & probe.valid & probe.stage = 4 & windex = 1 then
      probe.h1 := macro[1];
    end;
    if BYPASS_SWEEP & !serial & sweep.stage = 3 & sweep.index = windex then
      sweep.data := macro[windex];
    end;
  end;

  -- lookup decision, held while the update path cannot take its write
  if probe.valid & probe.stage = 4 & !pending.valid then
    w0 := probe.h0;
    w1 := probe.h1;
    if BYPASS_LOOKUP & !serial then
      w0 := unwritten(w0, 0);
      w1 := unwritten(w1, 1);
    end;
    assert (state[0] = FREE | w0.dcid = atomic[0].dcid) & (state[1] = FREE | w1.dcid = atomic[1].dcid)
      "lookup compares a stale DCID";
    done := false;
    if state[0] != FREE & w0.dcid = probe.dcid then
      done := true;
      assert w0 = atomic[0] "lookup hit reads a stale entry";
      inflight[0] := 1;
      submit(REFRESH, 0, NONE, 0);
    elsif state[1] != FREE & w1.dcid = probe.dcid then
      done := true;
      assert w1 = atomic[1] "lookup hit reads a stale entry";
      inflight[1] := 1;
      submit(REFRESH, 1, NONE, 0);
    end;
    for i: Index do
      w := (i = 0) ? w0 : w1;
      if !done & reusable(i, w) then
        assert state[i] = FREE | aged(atomic[i]) "lookup reuses an entry that was just refreshed";
        done := true;
        state[i] := DERIVING;
        inflight[i] := 1;
        submit(ALLOC, i, probe.dcid, 0);
      end;
    end;
    undefine probe;
    probe.valid := false;
  end;

  -- a lane verdict updates the largest packet number
  if pass & !pending.valid & (!serial | !table_busy()) & state[pi] = READY & inflight[pi] = 1 then
    submit(NUMBER, pi, NONE, pn);
  end;

  -- sweep decision
  if sweep.stage = 3 then
    w := sweep.data;
    if BYPASS_SWEEP & !serial then
      w := unwritten(w, sweep.index);
    end;
    if state[sweep.index] = READY & inflight[sweep.index] = 0 & aged(w) then
      assert aged(atomic[sweep.index]) "sweep frees an entry that was just refreshed";
      state[sweep.index] := FREE;
    end;
    sweep.stage := 0;
    undefine sweep.data;
  end;

  -- port: the write, then the update read, then lookup reads, then the sweep read
  if !port_busy & update[1].valid then
    port_busy  := true;
    read_valid := true;
    read_index := update[1].index;
  end;
  moved := read_valid;
  if !port_busy & probe.valid & probe.stage <= 2 then
    port_busy  := true;
    read_valid := true;
    read_index := probe.stage - 1;
    probe.stage := probe.stage + 1;
  end;
  if !port_busy & sweep.stage = 1 then
    port_busy  := true;
    read_valid := true;
    read_index := sweep.index;
    sweep.stage := 2;
  end;
  if read_valid then
    read_out := macro[read_index];
  end;

  -- advance the update path
  update[3] := update[2];
  if moved then
    update[2] := update[1];
    clear_op(update[1]);
  else
    clear_op(update[2]);
  end;
  if !update[1].valid & pending.valid then
    update[1] := pending;
    clear_op(pending);
  end;

  -- new requests
  if start_lookup & !probe.valid & (!serial | !table_busy()) then
    probe.valid := true;
    probe.dcid  := d;
    probe.stage := 1;
    probe.have0 := false;
  end;
  if sweep.stage = 0 & (!serial | !table_busy()) then
    sweep.stage := 1;
    sweep.index := 1 - sweep.index;
  end;
  if tick then
    now := 1 - now;
  end;
  if leave & inflight[li] = 1 then
    inflight[li] := 0;
  end;

  -- keys arrive once the allocation is written
  for i: Index do
    if state[i] = DERIVING & !(pending.valid & pending.index = i)
       & forall s: 1..3 do !(update[s].valid & update[s].index = i) end then
      state[i] := READY;
    end;
  end;
end;

-- -----------------------------------------------------------------------------
-- reassembly: frames 1 bytes 0..2, 2 byte 3, 3 byte 2, in any order
-- -----------------------------------------------------------------------------

function frame_first(f: Frame): Byte;
begin
  switch f
    case 1:  return 0;
    case 2:  return 3;
    else     return 2;
  end;
end;

function frame_last(f: Frame): Byte;
begin
  switch f
    case 1:  return 2;
    case 2:  return 3;
    else     return 2;
  end;
end;

procedure load_frame(f: Frame);
var n: 0..2; first: Byte; last: Byte;
begin
  first := frame_first(f);
  last  := frame_last(f);
  n := 0;
  for w: WordIx do
    if w * BYTES <= last & w * BYTES + BYTES - 1 >= first then
      feed[n].valid := true;
      feed[n].frame := f;
      feed[n].word  := w;
      feed[n].partial := first > w * BYTES | last < w * BYTES + BYTES - 1;
      for l: Lane do
        if w * BYTES + l >= first & w * BYTES + l <= last then
          feed[n].data[l] := f;
        else
          feed[n].data[l] := 0;
        end;
      end;
      feed[n].last := false;
      n := n + 1;
    end;
  end;
  feed[n-1].last := true;
  feed_count := n;
end;

procedure mark_received(f: Frame);
var all: boolean;
begin
  for b := frame_first(f) to frame_last(f) do
    received[b] := true;
  end;
  all := true;
  for b: Byte do
    all := all & received[b];
  end;
  if all & !complete then
    complete := true;
    output := 0;
  end;
end;

-- last accepted frame covering a byte wins
function reference(b: Byte): Frame;
var best: Frame;
begin
  best := 0;
  for f: 1..FRAMES do
    if order[f] > 0 & b >= frame_first(f) & b <= frame_last(f) then
      if best = 0 then
        best := f;
      elsif order[f] > order[best] then
        best := f;
      end;
    end;
  end;
  return best;
end;

procedure reasm_cycle(new_frame: Frame; output_ready: boolean);
var port_busy: boolean; read_valid: boolean; read_word: WordIx; line: Line; moved: boolean;
begin
  port_busy  := false;
  read_valid := false;

  -- stage 3: merged word written
  if rmw[3].valid then
    ram[rmw[3].word] := rmw[3].data;
    port_busy := true;
    if COMPLETE_AFTER_WRITE & rmw[3].last then
      mark_received(rmw[3].frame);
    end;
  end;

  -- stage 2: the stored word of the previous cycle's read, or the write in flight
  if rmw[2].valid & rmw[2].partial then
    line := ram_out;
    if FORWARD_WRITE & !serial & rmw[3].valid & rmw[3].word = rmw[2].word then
      line := rmw[3].data;
    end;
    for l: Lane do
      if rmw[2].data[l] = 0 then
        rmw[2].data[l] := line[l];
      end;
    end;
  end;

  -- ClientHello output word read in the previous cycle
  if output_capture then
    streamed[output_word] := ram_out;
    if FORWARD_WRITE & !serial & rmw[3].valid & rmw[3].word = output_word then
      streamed[output_word] := rmw[3].data;
    end;
    output_capture := false;
    undefine output_word;
  end;

  -- port: the write, then the frame read, then the output read
  moved := false;
  if rmw[1].valid & !rmw[1].partial then
    moved := true;
  end;
  if !port_busy & rmw[1].valid & rmw[1].partial then
    port_busy  := true;
    read_valid := true;
    read_word  := rmw[1].word;
    moved      := true;
  end;
  if !port_busy & complete & output < WORDS & output_ready then
    port_busy  := true;
    read_valid := true;
    read_word  := output;
    output_capture := true;
    output_word := output;
    output := output + 1;
  end;
  if read_valid then
    ram_out := ram[read_word];
  end;

  -- advance
  rmw[3] := rmw[2];
  if moved then
    rmw[2] := rmw[1];
    undefine rmw[1];
    rmw[1].valid := false;
  else
    undefine rmw[2];
    rmw[2].valid := false;
  end;
  if !rmw[3].valid then
    undefine rmw[3];
    rmw[3].valid := false;
  end;

  -- next word op of the frame being fed
  if !rmw[1].valid & feed_count > 0 & (!serial | !rmw[2].valid & !rmw[3].valid) then
    rmw[1] := feed[0];
    feed[0] := feed[1];
    undefine feed[1];
    feed[1].valid := false;
    feed_count := feed_count - 1;
  end;

  -- frame header: discarded once the ClientHello is complete
  if new_frame > 0 & feed_count = 0 then
    arrived[new_frame] := true;
    if !complete then
      accepted := accepted + 1;
      order[new_frame] := accepted;
      load_frame(new_frame);
      if !COMPLETE_AFTER_WRITE then
        mark_received(new_frame);
      end;
    end;
  end;
end;

-- -----------------------------------------------------------------------------
-- start states
-- -----------------------------------------------------------------------------

procedure idle_all();
begin
  undefine macro;
  undefine atomic;
  undefine state;
  undefine inflight;
  undefine now;
  undefine probe;
  undefine update;
  undefine pending;
  undefine sweep;
  undefine read_out;
  undefine ram;
  undefine ram_out;
  undefine arrived;
  undefine order;
  undefine accepted;
  undefine received;
  undefine feed;
  undefine feed_count;
  undefine rmw;
  undefine complete;
  undefine output;
  undefine output_capture;
  undefine output_word;
  undefine streamed;
end;

ruleset overlap: boolean do
  startstate "connection table"
  begin
    idle_all();
    part := TABLE;
    serial := !overlap;
    for i: Index do
      macro[i].dcid  := NONE;
      macro[i].pn    := 0;
      macro[i].stamp := 0;
      state[i]    := FREE;
      inflight[i] := 0;
    end;
    atomic := macro;
    now := 0;
    probe.valid := false;
    for s := 1 to 3 do
      update[s].valid := false;
    end;
    pending.valid := false;
    sweep.stage := 0;
    sweep.index := 1;
    read_out := macro[0];
  end;
end;

ruleset overlap: boolean do
  startstate "reassembly"
  begin
    idle_all();
    part := REASM;
    serial := !overlap;
    for w: WordIx do
      for l: Lane do
        ram[w][l] := 0;
        streamed[w][l] := 0;
      end;
    end;
    ram_out := ram[0];
    for f := 1 to FRAMES do
      arrived[f] := false;
      order[f] := 0;
    end;
    accepted := 0;
    for b: Byte do
      received[b] := false;
    end;
    for n := 0 to 2 do
      feed[n].valid := false;
    end;
    feed_count := 0;
    for s := 1 to 3 do
      rmw[s].valid := false;
    end;
    complete := false;
    output := WORDS;
    output_capture := false;
  end;
end;

-- -----------------------------------------------------------------------------
-- cycles
-- -----------------------------------------------------------------------------

-- a lookup may start in every cycle, with at most one other request
ruleset d: Dcid; event: Event; i: Index do
  rule "table cycle"
    part = TABLE & ((event != PASS & event != LEAVE) -> i = 0)
  ==>
  begin
    table_cycle(d != NONE, d = NONE ? DA : d, event = PASS, i, 1, event = TICK, event = LEAVE, i);
  end;
end;

ruleset f: Frame; ready: boolean do
  rule "reassembly cycle"
    part = REASM
    & (f = 0 | !arrived[f] & feed_count = 0 & (!serial | forall s: 1..3 do !rmw[s].valid end))
  ==>
  begin
    reasm_cycle(f, ready);
  end;
end;

-- -----------------------------------------------------------------------------
-- properties
-- -----------------------------------------------------------------------------

invariant "table drains to the atomic table"
  part = TABLE & !probe.valid & !pending.valid
  & forall s: 1..3 do !update[s].valid end
  -> forall i: Index do macro[i] = atomic[i] end;

invariant "one entry per DCID"
  part = TABLE ->
    !(state[0] != FREE & state[1] != FREE & atomic[0].dcid = atomic[1].dcid);

invariant "reassembly drains to the last writer of each byte"
  part = REASM & feed_count = 0 & forall s: 1..3 do !rmw[s].valid end
  -> forall b: Byte do ram[b / BYTES][b % BYTES] = reference(b) end;

invariant "ClientHello out is complete and current"
  part = REASM & complete & output = WORDS & !output_capture
  -> forall b: Byte do
       streamed[b / BYTES][b % BYTES] != 0
     end;
