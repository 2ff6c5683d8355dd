-- one channel, two dies, two entries per die, two slots of two beats

const
  DIES : 2;
  WAYS : 2;
  SLOTS : 2;
  BEATS : 2;

type
  Die : 0..DIES-1;
  Way : 0..WAYS-1;
  Id : 0..DIES*WAYS-1;
  Slot : 0..SLOTS-1;
  Beat : 0..BEATS-1;
  Epoch : 0..1;

  -- a page is named by its id and by the number of core resets, modulo 2
  Page : 0..2*DIES*WAYS-1;

  EntryStage : enum { FREE, QUEUED };
  DieState : enum { IDLE, GRANTED, READING, READY, TRANSFER };
  FlashDieState : enum { EMPTY, SENSING, LOADED };

  HubMiss : record
    outstanding : boolean;
    received : array [Beat] of boolean;
  end;

  Entry : record
    stage : EntryStage;
    waiter : boolean;
    issued : boolean;
    page : Page;
  end;

  DieRecord : record
    state : DieState;
    way : Way;
  end;

  StagingSlot : record
    owned : boolean;
    owner : Id;
    waiter : boolean;
    arrived : array [Beat] of boolean;
    sent : array [Beat] of boolean;
    data : array [Beat] of Page;
  end;

  FlashDie : record
    state : FlashDieState;
    page : Page;
  end;

  Fragment : record
    pending : boolean;
    page : Page;
  end;

var
  hub : array [Id] of HubMiss;
  entry : array [Id] of Entry;
  die : array [Die] of DieRecord;
  channel_buffer : record full : boolean; id : Id; end;
  slot : array [Slot] of StagingSlot;
  flash : array [Die] of FlashDie;
  fragment : array [Slot] of array [Beat] of Fragment;
  epoch : Epoch;
  restart_hold : boolean;
  resets_allowed : boolean;

function die_of(i : Id) : Die;
begin
  return i / WAYS;
end;

function id_of(d : Die; w : Way) : Id;
begin
  return d * WAYS + w;
end;

function hub_page(i : Id) : Page;
begin
  return 2 * i + epoch;
end;

function owns_slot(i : Id) : boolean;
begin
  return exists s : Slot do slot[s].owned & slot[s].owner = i end;
end;

function in_use(i : Id) : boolean;
begin
  return entry[i].stage != FREE | owns_slot(i);
end;

function slot_full(s : Slot) : boolean;
begin
  return forall b : Beat do slot[s].arrived[b] end;
end;

procedure clear_entry(i : Id);
begin
  entry[i].stage := FREE;
  undefine entry[i].waiter;
  undefine entry[i].issued;
  undefine entry[i].page;
end;

procedure clear_die(d : Die);
begin
  die[d].state := IDLE;
  undefine die[d].way;
end;

procedure clear_slot(s : Slot);
begin
  slot[s].owned := false;
  undefine slot[s].owner;
  undefine slot[s].waiter;
  undefine slot[s].arrived;
  undefine slot[s].sent;
  undefine slot[s].data;
end;

procedure clear_channel_buffer();
begin
  channel_buffer.full := false;
  undefine channel_buffer.id;
end;

procedure clear_hub(i : Id);
begin
  hub[i].outstanding := false;
  undefine hub[i].received;
end;

-- reset state shared by both resets
procedure flush_back_end_path();
begin
  clear_channel_buffer();
  restart_hold := true;
end;

startstate "reset"
begin
  for i : Id do
    clear_hub(i);
    clear_entry(i);
  end;
  for d : Die do
    clear_die(d);
    flash[d].state := EMPTY;
    undefine flash[d].page;
  end;
  for s : Slot do
    clear_slot(s);
    for b : Beat do
      fragment[s][b].pending := false;
      undefine fragment[s][b].page;
    end;
  end;
  clear_channel_buffer();
  epoch := 0;
  restart_hold := false;
  resets_allowed := true;
end;

-- hub

ruleset i : Id do
  rule "request"
    !hub[i].outstanding
  ==>
  begin
    assert !in_use(i) "request for an id still held by the block";
    hub[i].outstanding := true;
    for b : Beat do
      hub[i].received[b] := false;
    end;
    entry[i].stage := QUEUED;
    entry[i].waiter := false;
    entry[i].issued := false;
    entry[i].page := hub_page(i);
  end;

  rule "promote"
    hub[i].outstanding
  ==>
  var matched : boolean;
  begin
    matched := false;
    if entry[i].stage != FREE then
      entry[i].waiter := true;
      matched := true;
    end;
    for s : Slot do
      if slot[s].owned & slot[s].owner = i then
        slot[s].waiter := true;
        matched := true;
      end;
    end;
    assert matched "promote of an outstanding miss matches nothing";
  end;

  -- a promote that crosses fill_last finds the id free and is dropped
  rule "late promote"
    !hub[i].outstanding
  ==>
  begin
    assert !in_use(i) "late promote matches a freed id";
  end;
end;

-- select: an entry that still owns a slot is granted before any other entry of its die
ruleset d : Die; w : Way do
  rule "grant"
    die[d].state = IDLE
    & !channel_buffer.full
    & entry[id_of(d, w)].stage = QUEUED
    & !entry[id_of(d, w)].issued
    & (owns_slot(id_of(d, w))
       | !exists v : Way do entry[id_of(d, v)].stage = QUEUED & owns_slot(id_of(d, v)) end)
  ==>
  begin
    entry[id_of(d, w)].issued := true;
    die[d].state := GRANTED;
    die[d].way := w;
    channel_buffer.full := true;
    channel_buffer.id := id_of(d, w);
  end;
end;

-- command port, with the command register merged into the transfer

rule "issue array read"
  channel_buffer.full & !restart_hold
==>
var i : Id;
var d : Die;
begin
  i := channel_buffer.id;
  d := die_of(i);
  assert die[d].state = GRANTED "array read for a die that is not granted";
  assert flash[d].state != SENSING "array read while the die is sensing";
  die[d].state := READING;
  flash[d].state := SENSING;
  flash[d].page := entry[i].page;
  clear_channel_buffer();
end;

ruleset d : Die; s : Slot do
  rule "issue data-out"
    die[d].state = READY
    & !restart_hold
    & (slot[s].owned
       -> slot[s].owner = id_of(d, die[d].way))
    & (!slot[s].owned
       -> !owns_slot(id_of(d, die[d].way))
          & !exists t : Slot do t < s & !slot[t].owned end)
  ==>
  var i : Id;
  begin
    i := id_of(d, die[d].way);
    if !slot[s].owned then
      slot[s].owned := true;
      slot[s].owner := i;
      slot[s].waiter := false;
      for b : Beat do
        slot[s].sent[b] := false;
      end;
    end;

    -- a page read again after fl_rst_n returns all its fragments, so arrival starts over
    for b : Beat do
      slot[s].arrived[b] := false;
      undefine slot[s].data[b];
    end;
    slot[s].waiter := slot[s].waiter | entry[i].waiter;
    die[d].state := TRANSFER;

    assert flash[d].state = LOADED "data-out before its array read completed";
    assert flash[d].page = entry[i].page "data-out of another row";
    for b : Beat do
      assert !fragment[s][b].pending "data-out to a slot with fragments in flight";
      fragment[s][b].pending := true;
      fragment[s][b].page := flash[d].page;
    end;
    flash[d].state := EMPTY;
    undefine flash[d].page;
  end;
end;

-- READ_TIME is at least the array read time, so the page is loaded when the timer expires
ruleset d : Die do
  rule "timer expires"
    die[d].state = READING
  ==>
  begin
    assert flash[d].state = SENSING "timer running without an array read";
    flash[d].state := LOADED;
    die[d].state := READY;
  end;
end;

-- fragments, any order, dropped during the restart hold

ruleset s : Slot; b : Beat do
  rule "fragment"
    fragment[s][b].pending
  ==>
  var p : Page;
  var i : Id;
  begin
    p := fragment[s][b].page;
    fragment[s][b].pending := false;
    undefine fragment[s][b].page;
    if !restart_hold then
      assert slot[s].owned "fragment for a slot that is not filling";
      i := slot[s].owner;
      assert die[die_of(i)].state = TRANSFER & id_of(die_of(i), die[die_of(i)].way) = i
        "fragment for a slot whose die is not transferring";
      if slot[s].arrived[b] then
        assert slot[s].data[b] = p "fragment overwrites a beat with other data";
      end;
      slot[s].arrived[b] := true;
      slot[s].data[b] := p;
      if slot_full(s) then
        clear_die(die_of(i));
        clear_entry(i);
      end;
    end;
  end;
end;

-- drain to the fill port
-- fill_last waits for the whole page, because a page read again after fl_rst_n
-- can still be arriving when every other beat has been sent

ruleset s : Slot; b : Beat do
  rule "fill beat"
    slot[s].owned
    & slot[s].arrived[b]
    & !slot[s].sent[b]
    & (slot_full(s)
       | slot[s].waiter & exists c : Beat do c != b & !slot[s].sent[c] end)
  ==>
  var i : Id;
  var last : boolean;
  begin
    i := slot[s].owner;
    slot[s].sent[b] := true;
    last := forall c : Beat do slot[s].sent[c] end;

    assert hub[i].outstanding "fill beat for an id with no miss";
    assert slot[s].data[b] = hub_page(i) "fill beat carries another page";
    assert !hub[i].received[b] "beat delivered twice";
    hub[i].received[b] := true;
    assert last = (forall c : Beat do hub[i].received[c] end) "fill_last misplaced";

    if last then
      clear_slot(s);
      clear_hub(i);
    end;
  end;
end;

-- resets

rule "fl_rst_n"
  resets_allowed
==>
begin
  flush_back_end_path();
  for d : Die do
    if die[d].state != IDLE then
      entry[id_of(d, die[d].way)].issued := false;
      clear_die(d);
    end;
    flash[d].state := EMPTY;
    undefine flash[d].page;
  end;
end;

-- the hub loses its misses with the core domain, the back end keeps sending, and
-- its array reads have ended by the close of the hold
rule "core_rst_n"
  resets_allowed
==>
begin
  flush_back_end_path();
  epoch := 1 - epoch;
  for i : Id do
    clear_hub(i);
    clear_entry(i);
  end;
  for d : Die do
    clear_die(d);
    flash[d].state := EMPTY;
    undefine flash[d].page;
  end;
  for s : Slot do
    clear_slot(s);
  end;
end;

-- the back end returns no fragment of an old command after the hold
rule "restart hold ends"
  restart_hold
  & !exists s : Slot do exists b : Beat do fragment[s][b].pending end end
==>
begin
  restart_hold := false;
end;

-- liveness is judged on the copy of each state from which no further reset comes
rule "last reset"
  resets_allowed
==>
begin
  resets_allowed := false;
end;

-- checks

invariant "one owner per slot"
  forall s : Slot do forall t : Slot do
    (s != t & slot[s].owned & slot[t].owned) -> slot[s].owner != slot[t].owner
  end end;

invariant "every outstanding miss is held"
  forall i : Id do hub[i].outstanding = in_use(i) end;

invariant "busy die has its entry issued"
  forall d : Die do
    die[d].state != IDLE
      -> entry[id_of(d, die[d].way)].stage = QUEUED & entry[id_of(d, die[d].way)].issued
  end;

invariant "issued entry has its die"
  forall i : Id do
    (entry[i].stage = QUEUED & entry[i].issued)
      -> die[die_of(i)].state != IDLE & id_of(die_of(i), die[die_of(i)].way) = i
  end;

invariant "transferring die owns a slot"
  forall d : Die do
    die[d].state = TRANSFER -> owns_slot(id_of(d, die[d].way))
  end;

invariant "waiter reaches the slot"
  forall i : Id do forall s : Slot do
    (entry[i].stage != FREE & entry[i].waiter & slot[s].owned & slot[s].owner = i)
      -> slot[s].waiter
  end end;

-- a state that still allows resets is covered by its copy that does not
liveness "every accepted miss gets fill_last"
  resets_allowed | forall i : Id do !hub[i].outstanding end;
