-- Tracker and bank pipeline of one bank, one rule per clock cycle

const
  CONTEXTS: 2;
  ENTRIES: 2;
  SLOTS: 2;
  NODES: 2;
  BEATS: 3;

  -- Fill register to SRAM write, every bank
  FILL_DELAY: 2;

  READY_TO_QUEUE: 3;
  GRANT_TO_CHECK: 2;
  CHECK_TO_LOOKUP: 7;
  ANSWER_DELAY: 2;
  WAKE_DELAY: 2;
  UNSEEN: FILL_DELAY + 1;

type
  Context: 0 .. CONTEXTS - 1;
  Entry: 0 .. ENTRIES - 1;
  Slot: 0 .. SLOTS - 1;
  Node: 0 .. NODES - 1;
  Beat: 0 .. BEATS - 1;
  BeatCount: 0 .. BEATS;
  Count: 0 .. CONTEXTS;
  SlotCount: 0 .. SLOTS;
  Timer: 0 .. CHECK_TO_LOOKUP;
  Members: array [Context] of boolean;

  Phase: enum { Idle, Waiting, Queued, Flight, Missing, Answering, Parked };

  ContextRecord: record
    phase: Phase;
    timer: Timer;
    node: Node;
    woken: boolean;
    accepted: boolean;
    entry: Entry;
    held: Slot;
  end;

  EntryRecord: record
    busy: boolean;
    node: Node;
    failed: boolean;
    members: Members;
  end;

  Burst: record
    active: boolean;
    sent: BeatCount;
  end;

  ReadBeat: record
    valid: boolean;
    entry: Entry;
    beat: Beat;
    failed: boolean;
  end;

  FillBeat: record
    valid: boolean;
    entry: Entry;
    beat: Beat;
    failed: boolean;
    node: Node;
    hold: Count;
    members: Members;
  end;

  FillState: record
    active: boolean;
    slot: Slot;
    beats: BeatCount;
    drop: boolean;
    failed: boolean;
  end;

  SlotRecord: record
    valid: boolean;
    tag: Node;
    hold: Count;
    data: array [Beat] of Node;
  end;

  WakeRecord: record
    valid: boolean;
    entry: Entry;
    failed: boolean;
    members: Members;
  end;

var
  contexts: array [Context] of ContextRecord;
  entries: array [Entry] of EntryRecord;
  bursts: array [Entry] of Burst;
  read: ReadBeat;
  fill_bus: array [1 .. FILL_DELAY] of FillBeat;
  fills: array [Entry] of FillState;
  slots: array [Slot] of SlotRecord;
  wakes: array [1 .. WAKE_DELAY] of WakeRecord;
  fill_free: SlotCount;
  first_beats: array [1 .. UNSEEN] of boolean;

-- Helpers

function filling(s: Slot): boolean;
begin
  return exists e: Entry do fills[e].active & !fills[e].drop & fills[e].slot = s endexists;
end;

function kept(s: Slot): boolean;
begin
  return exists e: Entry do fills[e].active & fills[e].drop & fills[e].slot = s endexists;
end;

function victim_allowed(s: Slot): boolean;
begin
  return slots[s].hold = 0 & !filling(s) & !kept(s);
end;

function free_count(): SlotCount;
var n: SlotCount;
begin
  n := 0;
  for s: Slot do
    if victim_allowed(s) then
      n := n + 1;
    end;
  end;
  return n;
end;

function unseen_first_beats(): SlotCount;
var n: 0 .. UNSEEN;
begin
  n := 0;
  for i: 1 .. UNSEEN do
    if first_beats[i] then
      n := n + 1;
    end;
  end;
  if n > SLOTS then
    n := SLOTS;
  end;
  return n;
end;

function resident(n: Node): boolean;
begin
  return exists s: Slot do slots[s].valid & slots[s].tag = n endexists;
end;

function count_members(m: Members): Count;
var n: Count;
begin
  n := 0;
  for c: Context do
    if m[c] then
      n := n + 1;
    end;
  end;
  return n;
end;

function holders(s: Slot): Count;
var n: Count;
begin
  n := 0;
  for c: Context do
    if !isundefined(contexts[c].held) & contexts[c].held = s then
      n := n + 1;
    end;
  end;
  return n;
end;

procedure retire(c: Context);
begin
  undefine contexts[c];
  contexts[c].phase := Idle;
end;

procedure make_ready(c: Context; woken: boolean);
begin
  contexts[c].phase := Waiting;
  contexts[c].timer := READY_TO_QUEUE;
  contexts[c].woken := woken;
  undefine contexts[c].accepted;
  undefine contexts[c].entry;
end;

-- Bank write of one fill beat, the victim coming from the cycle's choice

procedure bank_fill(f: FillBeat; victim: Slot);
var e: Entry;
var s: Slot;
begin
  e := f.entry;

  if f.beat = 0 then
    assert !fills[e].active "first beat of an active fill";
    if resident(f.node) then
      fills[e].drop := true;
      for t: Slot do
        if slots[t].valid & slots[t].tag = f.node then
          fills[e].slot := t;
        end;
      end;
    else
      fills[e].drop := false;
      fills[e].slot := victim;
      undefine slots[victim].tag;
      undefine slots[victim].data;
      slots[victim].valid := false;
      slots[victim].data[0] := f.node;
    end;
    fills[e].active := true;
    fills[e].beats := 1;
    fills[e].failed := f.failed;
  else
    assert fills[e].active & fills[e].beats = f.beat "beat out of order";
    s := fills[e].slot;
    fills[e].beats := fills[e].beats + 1;
    fills[e].failed := fills[e].failed | f.failed;
    if !fills[e].drop then
      slots[s].data[f.beat] := f.node;
    end;

    if f.beat = BEATS - 1 then
      if fills[e].drop then
        assert slots[s].valid & slots[s].tag = f.node "kept copy replaced";
        if !fills[e].failed then
          slots[s].hold := slots[s].hold + f.hold;
        end;
      elsif !fills[e].failed then
        slots[s].valid := true;
        slots[s].tag := f.node;
        slots[s].hold := f.hold;
      else
        undefine slots[s];
        slots[s].valid := false;
        slots[s].hold := 0;
      end;

      for c: Context do
        if f.members[c] & !fills[e].failed then
          contexts[c].held := s;
        end;
      end;

      undefine fills[e];
      fills[e].active := false;
    end;
  end;
end;

-- Tag check of a step, with the hold released by a woken step

procedure bank_step(c: Context);
var hit: boolean;
begin
  hit := false;
  for s: Slot do
    if slots[s].valid & slots[s].tag = contexts[c].node then
      hit := true;
      for b: Beat do
        assert !isundefined(slots[s].data[b]) & slots[s].data[b] = contexts[c].node
          "step read a mixed node";
      end;
      if contexts[c].woken then
        assert !isundefined(contexts[c].held) & contexts[c].held = s "woken step hit an unheld copy";
        assert slots[s].hold > 0 "hold released twice";
        slots[s].hold := slots[s].hold - 1;
      end;
    end;
  end;

  if hit then
    retire(c);
  else
    assert !contexts[c].woken "woken step missed";
    contexts[c].phase := Missing;
    contexts[c].timer := CHECK_TO_LOOKUP;
  end;
end;

-- Reset

startstate "reset"
begin
  for c: Context do
    retire(c);
  end;

  for e: Entry do
    undefine entries[e];
    entries[e].busy := false;
    undefine bursts[e];
    bursts[e].active := false;
    undefine fills[e];
    fills[e].active := false;
  end;

  undefine read;
  read.valid := false;

  for i: 1 .. FILL_DELAY do
    undefine fill_bus[i];
    fill_bus[i].valid := false;
  end;

  for i: 1 .. WAKE_DELAY do
    undefine wakes[i];
    wakes[i].valid := false;
  end;

  for s: Slot do
    undefine slots[s];
    slots[s].valid := false;
    slots[s].hold := 0;
  end;

  fill_free := SLOTS;
  for i: 1 .. UNSEEN do
    first_beats[i] := false;
  end;
end;

-- Choices of the cycle

function read_taken(): boolean;
begin
  return read.valid & (read.beat != 0 | fill_free > unseen_first_beats());
end;

function grant_blocked(): boolean;
begin
  if FILL_DELAY = 2 then
    return read_taken();
  else
    return fill_bus[FILL_DELAY - 2].valid;
  end;
end;

function needs_victim(): boolean;
begin
  return fill_bus[FILL_DELAY].valid & fill_bus[FILL_DELAY].beat = 0
       & !resident(fill_bus[FILL_DELAY].node);
end;

function lookups_pending(): Count;
var n: Count;
begin
  n := 0;
  for c: Context do
    if contexts[c].phase = Missing & contexts[c].timer = 1 then
      n := n + 1;
    end;
  end;
  return n;
end;

-- One clock cycle
--
-- Every decision reads the state at the start of the cycle (before) and
-- every update lands at its end. The ruleset chooses what the environment
-- does in the cycle: a query start, the bank grant, which pending miss the
-- top serves, the AXI slave's next beat and its response, and the victim.

ruleset start: 0 .. CONTEXTS; node: Node; grant: 0 .. CONTEXTS; serve: Context;
        offer: 0 .. ENTRIES; bad: boolean; victim: Slot do
  rule "cycle"
    (start = CONTEXTS -> node = 0)
    & (start != CONTEXTS -> contexts[start].phase = Idle)
    & (grant != CONTEXTS -> (contexts[grant].phase = Queued & !grant_blocked()))
    & (serve != 0 -> lookups_pending() > 1)
    & (offer = ENTRIES -> !bad)
    & (offer != ENTRIES -> (bursts[offer].active & (!read.valid | read_taken())))
    & (needs_victim() -> victim_allowed(victim))
    & (!needs_victim() -> victim = 0)
  ==>
  var before: array [Context] of ContextRecord;
  var taken: boolean;
  var taken_beat: FillBeat;
  var closing: Entry;
  var written: FillBeat;
  var checked: 0 .. CONTEXTS;
  var looked: 0 .. CONTEXTS;
  var next_wake: WakeRecord;
  var next_fill_free: SlotCount;
  var match: boolean;
  var target: Entry;
  var c: Context;
  begin
    before := contexts;
    next_fill_free := free_count();
    undefine closing;
    undefine taken_beat;
    taken_beat.valid := false;
    undefine next_wake;
    next_wake.valid := false;

    -- Read data into the fill register
    taken := read_taken();
    if taken then
      taken_beat.valid := true;
      taken_beat.entry := read.entry;
      taken_beat.beat := read.beat;
      taken_beat.failed := read.failed;
      taken_beat.node := entries[read.entry].node;
      if read.beat = 0 then
        entries[read.entry].failed := read.failed;
      else
        entries[read.entry].failed := entries[read.entry].failed | read.failed;
      end;
      if read.beat = BEATS - 1 then
        closing := read.entry;
        taken_beat.hold := count_members(entries[read.entry].members);
        taken_beat.members := entries[read.entry].members;
        next_wake.valid := true;
        next_wake.entry := read.entry;
        next_wake.failed := entries[read.entry].failed;
        next_wake.members := entries[read.entry].members;
      end;
    end;

    -- Bank cycle
    written := fill_bus[FILL_DELAY];
    assert !needs_victim() | exists s: Slot do victim_allowed(s) endexists "first beat found no slot";
    checked := CONTEXTS;
    for d: Context do
      if before[d].phase = Flight & before[d].timer = 1 then
        checked := d;
      end;
    end;
    assert !(written.valid & checked != CONTEXTS) "fill and step share an SRAM cycle";
    if written.valid then
      bank_fill(written, victim);
    end;
    if checked != CONTEXTS then
      bank_step(checked);
    end;

    -- Wake reaches the lanes
    if wakes[WAKE_DELAY].valid then
      for d: Context do
        assert wakes[WAKE_DELAY].members[d]
          = (before[d].phase = Parked & before[d].entry = wakes[WAKE_DELAY].entry)
          "wake does not match the parked contexts";
        if wakes[WAKE_DELAY].members[d] then
          if wakes[WAKE_DELAY].failed then
            assert isundefined(before[d].held) "failed fetch left a hold";
            retire(d);
          else
            make_ready(d, true);
          end;
        end;
      end;
    end;

    -- Tracker lookup and allocate
    looked := CONTEXTS;
    for d: Context do
      if before[d].phase = Missing & before[d].timer = 1 & (looked = CONTEXTS | d = serve) then
        looked := d;
      end;
    end;
    if looked != CONTEXTS then
      c := looked;
      match := false;
      for e: Entry do
        if entries[e].busy & entries[e].node = before[c].node
           & (isundefined(closing) | e != closing) then
          match := true;
          target := e;
        end;
      end;
      if match then
        entries[target].members[c] := true;
      else
        for e: Entry do
          if !entries[e].busy then
            match := true;
            target := e;
          end;
        end;
        if match then
          entries[target].busy := true;
          entries[target].node := before[c].node;
          for d: Context do
            entries[target].members[d] := (d = c);
          end;
          assert !bursts[target].active "AR on a busy ID";
          bursts[target].active := true;
          bursts[target].sent := 0;
        end;
      end;
      contexts[c].phase := Answering;
      contexts[c].timer := ANSWER_DELAY;
      contexts[c].accepted := match;
      if match then
        contexts[c].entry := target;
      end;
    end;

    if !isundefined(closing) then
      undefine entries[closing];
      entries[closing].busy := false;
    end;

    -- Lane timers
    for d: Context do
      switch before[d].phase
      case Waiting:
        if before[d].timer > 1 then
          contexts[d].timer := before[d].timer - 1;
        else
          contexts[d].phase := Queued;
          undefine contexts[d].timer;
        end;
      case Flight, Missing:
        if before[d].timer > 1 then
          contexts[d].timer := before[d].timer - 1;
        end;
      case Answering:
        if before[d].timer > 1 then
          contexts[d].timer := before[d].timer - 1;
        elsif before[d].accepted then
          contexts[d].phase := Parked;
          undefine contexts[d].timer;
          undefine contexts[d].accepted;
        else
          make_ready(d, false);
        end;
      else
      end;
    end;

    -- Step grant
    if grant != CONTEXTS then
      contexts[grant].phase := Flight;
      contexts[grant].timer := GRANT_TO_CHECK;
    end;

    -- New query
    if start != CONTEXTS then
      make_ready(start, false);
      contexts[start].node := node;
    end;

    -- Fill bus, wake and free-slot registers
    for i := FILL_DELAY to 2 by -1 do
      fill_bus[i] := fill_bus[i - 1];
    end;
    fill_bus[1] := taken_beat;

    for i := WAKE_DELAY to 2 by -1 do
      wakes[i] := wakes[i - 1];
    end;
    wakes[1] := next_wake;

    for i := UNSEEN to 2 by -1 do
      first_beats[i] := first_beats[i - 1];
    end;
    first_beats[1] := taken & taken_beat.beat = 0;
    fill_free := next_fill_free;

    -- AXI slave
    if taken then
      undefine read;
      read.valid := false;
    end;
    if offer != ENTRIES then
      read.valid := true;
      read.entry := offer;
      read.beat := bursts[offer].sent;
      read.failed := bad;
      bursts[offer].sent := bursts[offer].sent + 1;
      if bursts[offer].sent = BEATS then
        undefine bursts[offer];
        bursts[offer].active := false;
      end;
    end;
  end;
end;

-- Ownership and data

invariant "one copy of a node"
  forall s: Slot do forall t: Slot do
    (s != t & slots[s].valid & slots[t].valid) -> slots[s].tag != slots[t].tag
  endforall endforall;

invariant "victim slot has one fill"
  forall e: Entry do forall f: Entry do
    (e != f & fills[e].active & fills[f].active & !fills[e].drop & !fills[f].drop)
      -> fills[e].slot != fills[f].slot
  endforall endforall;

invariant "victim slot is invalid"
  forall s: Slot do filling(s) -> !slots[s].valid endforall;

invariant "valid slot holds one node"
  forall s: Slot do slots[s].valid ->
    forall b: Beat do !isundefined(slots[s].data[b]) & slots[s].data[b] = slots[s].tag endforall
  endforall;

-- Holds

invariant "hold counts waiting queries"
  forall s: Slot do slots[s].hold = holders(s) endforall;

invariant "held slot is valid"
  forall s: Slot do slots[s].hold > 0 -> slots[s].valid endforall;

invariant "every slot free when idle"
  ((forall d: Context do contexts[d].phase = Idle endforall)
   & (forall e: Entry do !entries[e].busy & !fills[e].active endforall)
   & !read.valid
   & (forall i: 1 .. FILL_DELAY do !fill_bus[i].valid endforall))
  -> forall s: Slot do slots[s].hold = 0 endforall;

-- Progress

liveness "every query retires"
  forall d: Context do contexts[d].phase = Idle endforall;

cover "late miss dropped as a duplicate"
  exists e: Entry do fills[e].active & fills[e].drop & !fills[e].failed
    & fill_bus[FILL_DELAY].valid & fill_bus[FILL_DELAY].entry = e
    & fill_bus[FILL_DELAY].beat = BEATS - 1 & !fill_bus[FILL_DELAY].failed endexists;

cover "error on a dropped duplicate"
  exists e: Entry do fills[e].active & fills[e].drop & fills[e].failed endexists;
