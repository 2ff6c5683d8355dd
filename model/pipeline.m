-- one channel of the select and command pipeline, one rule per clk_core edge

const
  DIES : 2;
  WAYS : 2;
  IDS : DIES * WAYS;
  SLOTS : 2;
  BEATS : 2;

  -- smallest legal READ_TIME, which gives the shortest busy time after a grant
  READ_TIME : 1;

  -- 4-bit stamps with the guard 4 below half of the modulus, as 124 is for 8 bits
  STAMP_MODULUS : 16;
  AGE_GUARD : 4;

type
  Die : 0..DIES-1;
  Way : 0..WAYS-1;
  Id : 0..IDS-1;
  IdInput : 0..IDS;
  DieInput : 0..DIES;
  SlotInput : 0..SLOTS;
  Slot : 0..SLOTS-1;
  Beat : 0..BEATS-1;
  Stamp : 0..STAMP_MODULUS-1;
  Timer : 1..READ_TIME;

  DieState : enum { IDLE, GRANTED, READING, READY, TRANSFER };
  CommandKind : enum { NONE, ARRAY_READ, DATA_OUT };

  Request : record
    valid : boolean;
    id : Id;
    stamp : Stamp;
    waiter : boolean;
  end;

  Entry : record
    valid : boolean;
    waiter : boolean;
    issued : boolean;
    stamp : Stamp;
  end;

  Candidate : record
    valid : boolean;
    way : Way;
    stamp : Stamp;
  end;

  DieCandidates : record
    waited : Candidate;
    any : Candidate;
  end;

  DieRecord : record
    state : DieState;
    way : Way;
    timer : Timer;
  end;

  StagingSlot : record
    owned : boolean;
    owner : Id;
    waiter : boolean;
    arrived : array [Beat] of boolean;
    sent : array [Beat] of boolean;
  end;

  Registers : record
    -- request path
    pin : Request;
    buffer : Request;
    promote : record valid : boolean; id : Id; end;
    req_ready : boolean;
    oldest : Stamp;

    -- queue
    entry : array [Id] of Entry;
    payload : array [Id] of boolean;
    older : array [Die] of Way;

    -- select
    stage1 : array [Die] of DieCandidates;
    stage2 : array [Die] of DieCandidates;
    die1_first_waited : boolean;
    die1_first_any : boolean;
    die : array [Die] of DieRecord;
    channel_buffer : record full : boolean; id : Id; end;

    -- command
    command : record kind : CommandKind; id : Id; slot : Slot; end;

    -- staging
    slot : array [Slot] of StagingSlot;

    -- environment: hub misses, back-end page registers and fragments in flight
    hub : array [Id] of boolean;
    page_loaded : array [Die] of boolean;
    sensing : array [Die] of 0..READ_TIME;
    fragment : array [Slot] of array [Beat] of boolean;
  end;

var
  r : Registers;

function die_of(i : Id) : Die;
begin
  return i / WAYS;
end;

function way_of(i : Id) : Way;
begin
  return i % WAYS;
end;

function id_of(d : Die; w : Way) : Id;
begin
  return d * WAYS + w;
end;

-- a is older than b when b is less than half the modulus ahead
function stamp_older(a : Stamp; b : Stamp) : boolean;
begin
  return (b + STAMP_MODULUS - a) % STAMP_MODULUS < STAMP_MODULUS / 2;
end;

-- distance behind the arrival counter, which is held at 0
function distance(a : Stamp) : 0..STAMP_MODULUS-1;
begin
  return (STAMP_MODULUS - a) % STAMP_MODULUS;
end;

procedure clear_request(var x : Request);
begin
  x.valid := false;
  undefine x.id;
  undefine x.stamp;
  undefine x.waiter;
end;

procedure clear_candidate(var x : Candidate);
begin
  x.valid := false;
  undefine x.way;
  undefine x.stamp;
end;

procedure clear_slot(var x : StagingSlot);
begin
  x.owned := false;
  undefine x.owner;
  undefine x.waiter;
  undefine x.arrived;
  undefine x.sent;
end;

procedure clear_entry(var x : Entry);
begin
  x.valid := false;
  undefine x.waiter;
  undefine x.issued;
  undefine x.stamp;
end;

-- oldest waited-on entry and oldest entry of a die, from the age matrix
procedure form_candidates(q : Registers; d : Die; var c : DieCandidates);
var
  w : Way;
begin
  clear_candidate(c.waited);
  clear_candidate(c.any);
  for k : Way do
    if isundefined(q.older[d]) then
      w := k;
    elsif k = 0 then
      w := q.older[d];
    else
      w := WAYS - 1 - q.older[d];
    end;
    if q.entry[id_of(d, w)].valid & !q.entry[id_of(d, w)].issued then
      if !c.any.valid then
        c.any.valid := true;
        c.any.way := w;
        c.any.stamp := q.entry[id_of(d, w)].stamp;
      end;
      if !c.waited.valid & q.entry[id_of(d, w)].waiter then
        c.waited.valid := true;
        c.waited.way := w;
        c.waited.stamp := q.entry[id_of(d, w)].stamp;
      end;
    end;
  end;
end;

function holds(q : Registers; i : Id) : boolean;
begin
  return (q.pin.valid & q.pin.id = i)
       | (q.buffer.valid & q.buffer.id = i)
       | q.entry[i].valid
       | exists s : Slot do q.slot[s].owned & q.slot[s].owner = i end;
end;

startstate "reset"
begin
  clear_request(r.pin);
  clear_request(r.buffer);
  r.promote.valid := false;
  undefine r.promote.id;
  r.req_ready := true;
  r.oldest := 0;
  for i : Id do
    clear_entry(r.entry[i]);
    r.payload[i] := false;
    r.hub[i] := false;
  end;
  for d : Die do
    undefine r.older[d];
    clear_candidate(r.stage1[d].waited);
    clear_candidate(r.stage1[d].any);
    clear_candidate(r.stage2[d].waited);
    clear_candidate(r.stage2[d].any);
    r.die[d].state := IDLE;
    undefine r.die[d].way;
    undefine r.die[d].timer;
    r.page_loaded[d] := false;
    r.sensing[d] := 0;
  end;
  undefine r.die1_first_waited;
  undefine r.die1_first_any;
  r.channel_buffer.full := false;
  undefine r.channel_buffer.id;
  r.command.kind := NONE;
  undefine r.command.id;
  undefine r.command.slot;
  for s : Slot do
    clear_slot(r.slot[s]);
    for b : Beat do
      r.fragment[s][b] := false;
    end;
  end;
end;

ruleset request_die : DieInput; demand : boolean; arrival : SlotInput do
  rule "clock edge"
    (request_die = DIES | (r.req_ready & exists w : Way do !r.hub[id_of(request_die, w)] end))
    & (demand -> request_die != DIES)
    & (arrival = SLOTS | exists c : Beat do r.fragment[arrival][c] end)
  ==>
  var
    request : IdInput;
    q : Registers;
    matched : boolean;
    sram_busy : boolean;
    pin_moved : boolean;
    granted : boolean;
    chosen : Die;
    found : boolean;
    waited : boolean;
    i : Id;
    d : Die;
    s : Slot;
    b : Beat;
    oldest_distance : 0..STAMP_MODULUS-1;
  begin
    q := r;

    -- the hub takes the lowest free way of the die
    request := IDS;
    if request_die != DIES then
      for w : Way do
        if request = IDS & !q.hub[id_of(request_die, w)] then request := id_of(request_die, w); end;
      end;
    end;

    -- command port
    if q.command.kind != NONE then
      i := q.command.id;
      d := die_of(i);
      if q.command.kind = ARRAY_READ then
        assert q.die[d].state = GRANTED "array read for a die that is not granted";
        r.die[d].state := READING;
        r.die[d].timer := READ_TIME;
        r.sensing[d] := READ_TIME;
        r.page_loaded[d] := false;
      else
        assert q.page_loaded[d] & q.sensing[d] = 0 "R3: data-out before its array read time";
        r.page_loaded[d] := false;
        for c : Beat do
          r.fragment[q.command.slot][c] := true;
        end;
      end;
      r.command.kind := NONE;
      undefine r.command.id;
      undefine r.command.slot;
    end;

    -- die timers
    for e : Die do
      if q.sensing[e] > 0 then
        r.sensing[e] := q.sensing[e] - 1;
        if q.sensing[e] = 1 then r.page_loaded[e] := true; end;
      end;
      if q.die[e].state = READING then
        if q.die[e].timer = 1 then
          r.die[e].state := READY;
          undefine r.die[e].timer;
        else
          r.die[e].timer := q.die[e].timer - 1;
        end;
      end;
    end;

    -- scatter, at most one fragment a cycle, pages in any order and each page in beat order
    if arrival != SLOTS then
      s := arrival;
      b := 0;
      while !q.fragment[s][b] do b := b + 1; end;
      r.fragment[s][b] := false;
      assert q.slot[s].owned "fragment for a slot that is not filling";
      i := q.slot[s].owner;
      d := die_of(i);
      assert q.die[d].state = TRANSFER & q.die[d].way = way_of(i) "fragment for a die that is not transferring";
      r.slot[s].arrived[b] := true;
      if forall c : Beat do r.slot[s].arrived[c] end then
        r.die[d].state := IDLE;
        undefine r.die[d].way;
        clear_entry(r.entry[i]);
        r.payload[i] := false;
      end;
    end;

    -- drain, waited-on slots first, fill_last only with the whole page in
    found := false;
    for pass : 0..1 do
      for t : Slot do
        for c : Beat do
          if !found
             & q.slot[t].owned
             & (pass = 0 -> q.slot[t].waiter)
             & q.slot[t].arrived[c]
             & !q.slot[t].sent[c]
             & ((forall e : Beat do q.slot[t].arrived[e] end)
                | (q.slot[t].waiter & exists e : Beat do e != c & !q.slot[t].sent[e] end))
          then
            found := true;
            assert pass = 0 | !exists u : Slot do exists e : Beat do
                q.slot[u].owned & q.slot[u].waiter & q.slot[u].arrived[e] & !q.slot[u].sent[e]
              end end
              "beat of a slot without a waiter sent ahead of a waited-on slot";
            i := q.slot[t].owner;
            assert q.hub[i] "fill beat for an id with no miss";
            r.slot[t].sent[c] := true;
            if forall e : Beat do r.slot[t].sent[e] end then
              clear_slot(r.slot[t]);
              r.hub[i] := false;
            end;
          end;
        end;
      end;
    end;

    -- command unit: waited data-out, waited array read, data-out, array read
    sram_busy := false;
    found := false;
    for pass : 0..1 do
      waited := pass = 0;
      for e : Die do
        if !found
           & q.die[e].state = READY
           & q.entry[id_of(e, q.die[e].way)].waiter = waited
           & exists t : Slot do !q.slot[t].owned end
        then
          found := true;
          i := id_of(e, q.die[e].way);
          s := 0;
          while q.slot[s].owned do s := s + 1; end;
          r.slot[s].owned := true;
          r.slot[s].owner := i;
          r.slot[s].waiter := q.entry[i].waiter;
          for c : Beat do
            r.slot[s].arrived[c] := false;
            r.slot[s].sent[c] := false;
          end;
          r.die[e].state := TRANSFER;
          r.command.kind := DATA_OUT;
          r.command.id := i;
          r.command.slot := s;
        end;
      end;
      if !found
         & q.channel_buffer.full
         & q.entry[q.channel_buffer.id].waiter = waited
      then
        found := true;
        i := q.channel_buffer.id;
        assert q.payload[i] "R2: array read of a row before its write";
        sram_busy := true;
        r.command.kind := ARRAY_READ;
        r.command.id := i;
        undefine r.command.slot;
        r.channel_buffer.full := false;
        undefine r.channel_buffer.id;
      end;
    end;

    -- pick among idle dies from candidates two cycles old
    granted := false;
    if !q.channel_buffer.full then
      for pass : 0..1 do
        for e : Die do
          if !granted & q.die[e].state = IDLE
             & (pass = 0 -> q.stage2[e].waited.valid)
             & (pass = 1 -> q.stage2[e].any.valid)
          then
            chosen := e;
            if e = 0 & q.die[1].state = IDLE then
              if pass = 0 & q.stage2[1].waited.valid & q.die1_first_waited then chosen := 1; end;
              if pass = 1 & q.stage2[1].any.valid & q.die1_first_any then chosen := 1; end;
            end;
            granted := true;
            if pass = 0 then
              i := id_of(chosen, q.stage2[chosen].waited.way);
            else
              i := id_of(chosen, q.stage2[chosen].any.way);
            end;
            assert q.entry[i].valid & !q.entry[i].issued "R1: entry granted twice";
            r.entry[i].issued := true;
            r.die[chosen].state := GRANTED;
            r.die[chosen].way := way_of(i);
            r.channel_buffer.full := true;
            r.channel_buffer.id := i;
          end;
        end;
      end;
    end;

    -- queue write, command reads first
    pin_moved := false;
    if !sram_busy & (q.buffer.valid | q.pin.valid) then
      if q.buffer.valid then
        i := q.buffer.id;
        r.entry[i].stamp := q.buffer.stamp;
        r.entry[i].waiter := q.buffer.waiter;
        clear_request(r.buffer);
      else
        i := q.pin.id;
        r.entry[i].stamp := q.pin.stamp;
        r.entry[i].waiter := q.pin.waiter;
        pin_moved := true;
      end;
      assert !q.entry[i].valid "queue write over a valid entry";
      r.entry[i].valid := true;
      r.entry[i].issued := false;
      r.payload[i] := true;
    end;
    if q.pin.valid & !pin_moved then
      if !r.buffer.valid then
        r.buffer := q.pin;
        pin_moved := true;
      end;
    end;
    if q.pin.valid & pin_moved then
      clear_request(r.pin);
    end;

    -- request port
    if request != IDS then
      assert !r.pin.valid "request overruns the pin register";
      r.pin.valid := true;
      r.pin.id := request;
      r.pin.stamp := 0;
      r.pin.waiter := false;
      r.hub[request] := true;
    end;

    -- age matrix: a newly valid entry is younger than the other way
    for e : Die do
      for w : Way do
        if r.entry[id_of(e, w)].valid & !q.entry[id_of(e, w)].valid then
          r.older[e] := WAYS - 1 - w;
        end;
      end;
      if !(r.entry[id_of(e, 0)].valid & r.entry[id_of(e, 1)].valid) then
        undefine r.older[e];
      end;
    end;

    -- promote: sets the waiter wherever the id is held
    if q.promote.valid then
      i := q.promote.id;
      matched := holds(q, i);
      assert matched | !q.hub[i] "promote of an outstanding miss matches nothing";
      if matched then
        if r.pin.valid & r.pin.id = i then r.pin.waiter := true; end;
        if r.buffer.valid & r.buffer.id = i then r.buffer.waiter := true; end;
        if r.entry[i].valid then r.entry[i].waiter := true; end;
        for t : Slot do
          if r.slot[t].owned & r.slot[t].owner = i then r.slot[t].waiter := true; end;
        end;
      end;
    end;
    r.promote.valid := demand;
    if demand then
      r.promote.id := request;
    else
      undefine r.promote.id;
    end;

    -- candidate pipeline
    for e : Die do
      form_candidates(q, e, r.stage1[e]);
      r.stage2[e] := q.stage1[e];
      undefine r.stage2[e].waited.stamp;
      undefine r.stage2[e].any.stamp;
    end;
    undefine r.die1_first_waited;
    undefine r.die1_first_any;
    if q.stage1[0].waited.valid & q.stage1[1].waited.valid then
      r.die1_first_waited := stamp_older(q.stage1[1].waited.stamp, q.stage1[0].waited.stamp);
    end;
    if q.stage1[0].any.valid & q.stage1[1].any.valid then
      r.die1_first_any := stamp_older(q.stage1[1].any.stamp, q.stage1[0].any.stamp);
    end;

    -- age guard, registered twice to keep the stamp compares out of the ready path
    oldest_distance := 0;
    for j : Id do
      if q.entry[j].valid & distance(q.entry[j].stamp) > oldest_distance then
        oldest_distance := distance(q.entry[j].stamp);
      end;
    end;
    r.oldest := (STAMP_MODULUS - oldest_distance) % STAMP_MODULUS;
    r.req_ready := !r.buffer.valid & distance(q.oldest) < AGE_GUARD;

    -- the arrival counter stays at 0, so an accepted request moves every stamp back by one
    if request != IDS then
      if r.pin.valid then r.pin.stamp := (r.pin.stamp + STAMP_MODULUS - 1) % STAMP_MODULUS; end;
      if r.buffer.valid then r.buffer.stamp := (r.buffer.stamp + STAMP_MODULUS - 1) % STAMP_MODULUS; end;
      for j : Id do
        if r.entry[j].valid then r.entry[j].stamp := (r.entry[j].stamp + STAMP_MODULUS - 1) % STAMP_MODULUS; end;
      end;
      for e : Die do
        if r.stage1[e].waited.valid then r.stage1[e].waited.stamp := (r.stage1[e].waited.stamp + STAMP_MODULUS - 1) % STAMP_MODULUS; end;
        if r.stage1[e].any.valid then r.stage1[e].any.stamp := (r.stage1[e].any.stamp + STAMP_MODULUS - 1) % STAMP_MODULUS; end;
      end;
      r.oldest := (r.oldest + STAMP_MODULUS - 1) % STAMP_MODULUS;
    end;
  end;
end;

-- checks

invariant "R9: live stamps within half the modulus"
  (r.pin.valid -> distance(r.pin.stamp) <= STAMP_MODULUS / 2)
  & (r.buffer.valid -> distance(r.buffer.stamp) <= STAMP_MODULUS / 2)
  & forall i : Id do r.entry[i].valid -> distance(r.entry[i].stamp) <= STAMP_MODULUS / 2 end;

invariant "one owner per slot"
  forall s : Slot do forall t : Slot do
    (s != t & r.slot[s].owned & r.slot[t].owned) -> r.slot[s].owner != r.slot[t].owner
  end end;

invariant "every outstanding miss is held"
  forall i : Id do r.hub[i] = holds(r, i) end;

invariant "busy die has its entry issued"
  forall d : Die do
    r.die[d].state != IDLE
      -> r.entry[id_of(d, r.die[d].way)].valid & r.entry[id_of(d, r.die[d].way)].issued
  end;

cover "age guard boundary reached"
  exists i : Id do r.entry[i].valid & distance(r.entry[i].stamp) = AGE_GUARD + 1 end;
