const
  SEQ_BITS : 2;
  SEQ_SIZE : 1 << SEQ_BITS;
  PER_CLASS : 2;
  SLOTS : 6;
  HELD : 3;
  REPLAY : 4;
  ENTRIES : 1;
  KEYS : 2;
  EVENTS : ENTRIES + KEYS;
  MAX_CREDIT : 1;
  STALL_LIMIT : 6;

type
  class_t : enum { P, NP, C };
  slot_t : 0..SLOTS - 1;
  replay_t : 0..REPLAY - 1;
  entry_t : 0..ENTRIES - 1;
  key_t : 0..KEYS - 1;
  seq_t : 0..SEQ_SIZE - 1;
  older_t : 0..PER_CLASS;
  count_t : 0..SLOTS;
  credit_t : 0..MAX_CREDIT;
  result_t : enum { HIT, WAIT, UNTRANSLATED };
  event_t : enum { QUIET, FILL, INVALIDATE };
  pick_t : enum { NONE, CLASS_HEAD, REPLAY_HEAD };

  slot_state_t : record
    busy : boolean;
    key : key_t;
    ro : boolean;
    pseq : seq_t;
    cleared : boolean;
    cseq : seq_t;
    translated : boolean;
    older_posted : older_t;
    older_completions : older_t;
  end;

  replay_state_t : record
    busy : boolean;
    slot : slot_t;
    entry : entry_t;
    filled : boolean;
  end;

  line_t : record
    valid : boolean;
    pending : boolean;
    key : key_t;
  end;

  stage_t : record
    valid : boolean;
    slot : slot_t;
    result : result_t;
    entry : entry_t;
    source : key_t;
  end;

var
  write_phase : boolean;

  slot : array [slot_t] of slot_state_t;
  held : array [class_t] of 0..PER_CLASS;
  next : array [slot_t] of slot_t;
  class_head : array [class_t] of slot_t;
  class_tail : array [class_t] of slot_t;
  untranslated : array [class_t] of 0..PER_CLASS;

  replay : array [replay_t] of replay_state_t;
  replay_next : array [replay_t] of replay_t;
  replay_head : array [class_t] of replay_t;
  replay_tail : array [class_t] of replay_t;

  p_next : seq_t;
  p_dep : seq_t;
  c_next : seq_t;
  c_dep : seq_t;

  line : array [entry_t] of line_t;
  ingress : stage_t;
  stage : stage_t;
  credit : array [class_t] of credit_t;
  last_class : class_t;
  last_relook : class_t;

  drain : boolean;
  stalled : 0..STALL_LIMIT;

-- fixed partition of slots and replay entries

function slot_class(s : slot_t) : class_t;
begin
  switch s / PER_CLASS
  case 0:
    return P;
  case 1:
    return NP;
  else
    return C;
  endswitch;
end;

function replay_class(r : replay_t) : class_t;
begin
  switch r
  case 0, 1:
    return P;
  case 2:
    return NP;
  else
    return C;
  endswitch;
end;

function busy_count() : count_t;
begin
  return held[P] + held[NP] + held[C];
end;

function free_replay(c : class_t) : boolean;
begin
  return exists r : replay_t do
    replay_class(r) = c & !replay[r].busy
  end;
end;

-- sequence numbers

function modulo(a : 0..2 * SEQ_SIZE) : seq_t;
begin
  return a % SEQ_SIZE;
end;

-- a TLP has no older posted TLP held once its clear bit is set, or in the cycle in
-- which p_dep equals its pseq

function posted_clear(s : slot_t) : boolean;
begin
  return slot[s].cleared | slot[s].pseq = p_dep;
end;

function allowed(s : slot_t) : boolean;
begin
  switch slot_class(s)
  case P:
    return slot[s].pseq = p_dep;
  case NP:
    return posted_clear(s);
  case C:
    return slot[s].cseq = c_dep & (slot[s].ro | posted_clear(s));
  endswitch;
end;

-- release candidates

function candidate(pick : pick_t; c : class_t) : boolean;
begin
  if credit[c] = 0 then
    return false;
  endif;
  switch pick
  case CLASS_HEAD:
    return !isundefined(class_head[c]) & slot[class_head[c]].translated & allowed(class_head[c]);
  case REPLAY_HEAD:
    return !isundefined(replay_head[c]) & replay[replay_head[c]].filled
      & allowed(replay[replay_head[c]].slot);
  else
    return false;
  endswitch;
end;

-- ordering table, from ghost counts of the older posted TLPs and completions held

function order_kept(s : slot_t) : boolean;
begin
  switch slot_class(s)
  case P:
    return slot[s].older_posted = 0;
  case NP:
    return slot[s].older_posted = 0;
  case C:
    return slot[s].older_completions = 0 & (slot[s].ro | slot[s].older_posted = 0);
  endswitch;
end;

procedure check_translation(s : slot_t; source : key_t);
begin
  assert source = slot[s].key "translated with another key";
  undefine slot[s].key;
end;

-- lookup

function in_use(e : entry_t) : boolean;
begin
  return stage.valid & stage.result = HIT & stage.entry = e;
end;

function can_take(e : entry_t) : boolean;
begin
  return !line[e].pending & !in_use(e);
end;

function untranslated_head(c : class_t) : boolean;
begin
  return !isundefined(class_head[c]) & !slot[class_head[c]].translated;
end;

function relook_valid() : boolean;
begin
  return write_phase & exists c : class_t do untranslated_head(c) end;
end;


-- replacement takes an entry that is neither pending nor held by the translate stage

function victim_found() : boolean;
begin
  return exists e : entry_t do can_take(e) end;
end;

function victim() : entry_t;
begin
  for e : entry_t do
    if can_take(e) then
      return e;
    endif;
  end;
  error "no victim";
end;

-- list updates

procedure append_class(c : class_t; s : slot_t);
begin
  if isundefined(class_head[c]) then
    class_head[c] := s;
  else
    next[class_tail[c]] := s;
  endif;
  class_tail[c] := s;
end;

procedure pop_class(c : class_t);
var s : slot_t;
begin
  s := class_head[c];
  if s = class_tail[c] then
    undefine class_head[c];
    undefine class_tail[c];
  else
    class_head[c] := next[s];
  endif;
  undefine next[s];
end;

procedure park(s : slot_t; e : entry_t; filled : boolean; source : key_t);
var c : class_t;
var placed : boolean;
begin
  c := slot_class(s);
  placed := false;
  for r : replay_t do
    if !placed & replay_class(r) = c & !replay[r].busy then
      placed := true;
      replay[r].busy := true;
      replay[r].slot := s;
      replay[r].filled := filled;
      if filled then
        check_translation(s, source);
      else
        replay[r].entry := e;
      endif;
      if isundefined(replay_head[c]) then
        replay_head[c] := r;
      else
        replay_next[replay_tail[c]] := r;
      endif;
      replay_tail[c] := r;
    endif;
  end;
  assert placed "no replay entry for a parked miss";
end;

procedure free_slot(s : slot_t);
begin
  for t : slot_t do
    if slot[t].busy & slot_class(s) = P & slot[t].older_posted > 0 then
      slot[t].older_posted := slot[t].older_posted - 1;
    endif;
    if slot[t].busy & slot_class(s) = C & slot_class(t) = C & slot[t].older_completions > 0 then
      slot[t].older_completions := slot[t].older_completions - 1;
    endif;
  end;
  held[slot_class(s)] := held[slot_class(s)] - 1;
  undefine slot[s];
  slot[s].busy := false;
end;

-- the counters are rotated after every cycle so that p_dep and c_dep read zero, which
-- changes no decision because every compare is a difference modulo SEQ_SIZE

procedure rotate();
begin
  for s : slot_t do
    if slot[s].busy & !isundefined(slot[s].pseq) then
      slot[s].pseq := modulo(slot[s].pseq + SEQ_SIZE - p_dep);
    endif;
    if slot[s].busy then
      if slot_class(s) = C then
        slot[s].cseq := modulo(slot[s].cseq + SEQ_SIZE - c_dep);
      endif;
    endif;
  end;
  p_next := modulo(p_next + SEQ_SIZE - p_dep);
  c_next := modulo(c_next + SEQ_SIZE - c_dep);
  p_dep := 0;
  c_dep := 0;
end;

-- a lone slot of a class is renamed to the lower slot after every cycle, which changes
-- no decision because with two slots per class the free slot is then unique

procedure rename(old : slot_t; new : slot_t);
begin
  slot[new] := slot[old];
  undefine slot[old];
  slot[old].busy := false;
  if isundefined(next[old]) then
    undefine next[new];
  else
    next[new] := next[old];
  endif;
  undefine next[old];
  for t : slot_t do
    if !isundefined(next[t]) & next[t] = old then
      next[t] := new;
    endif;
  end;
  for c : class_t do
    if !isundefined(class_head[c]) & class_head[c] = old then
      class_head[c] := new;
    endif;
    if !isundefined(class_tail[c]) & class_tail[c] = old then
      class_tail[c] := new;
    endif;
  end;
  for r : replay_t do
    if replay[r].busy & replay[r].slot = old then
      replay[r].slot := new;
    endif;
  end;
  if ingress.valid & ingress.slot = old then
    ingress.slot := new;
  endif;
  if stage.valid & stage.slot = old then
    stage.slot := new;
  endif;
end;

procedure compact();
begin
  for c : 0..2 do
    if !slot[c * PER_CLASS].busy & slot[c * PER_CLASS + 1].busy then
      rename(c * PER_CLASS + 1, c * PER_CLASS);
    endif;
  end;
end;

-- round robin across classes from the class after the one served last, with the
-- replay head of a class before its class head

function class_after(c : class_t; steps : 1..3) : class_t;
var n : class_t;
begin
  n := c;
  for i : 1..3 do
    if i <= steps then
      switch n
      case P:
        n := NP;
      case NP:
        n := C;
      else
        n := P;
      endswitch;
    endif;
  end;
  return n;
end;

-- even cycles compare the ingress header, odd cycles an untranslated class head,
-- taken in turn from the class after the one looked up last

function relook_class() : class_t;
var c : class_t;
begin
  for steps : 1..3 do
    c := class_after(last_relook, steps);
    if untranslated_head(c) then
      return c;
    endif;
  end;
  error "no untranslated head";
end;

procedure decide(var pick : pick_t; var pick_class : class_t);
var c : class_t;
begin
  pick := NONE;
  pick_class := P;
  for steps : 1..3 do
    c := class_after(last_class, steps);
    if pick = NONE then
      if candidate(REPLAY_HEAD, c) then
        pick := REPLAY_HEAD;
        pick_class := c;
      elsif candidate(CLASS_HEAD, c) then
        pick := CLASS_HEAD;
        pick_class := c;
      endif;
    endif;
  end;
end;

-- the lookup of one slot against the cache, with the fill of this cycle seen by a
-- pending entry that it finds

procedure look_up(s : slot_t; fill_now : boolean; fill_entry : entry_t; fill_source : key_t;
                  var result : result_t; var entry : entry_t; var source : key_t);
var k : key_t;
begin
  k := slot[s].key;
  result := UNTRANSLATED;
  for e : entry_t do
    if line[e].valid & !line[e].pending & line[e].key = k then
      result := HIT;
      entry := e;
      source := line[e].key;
    elsif line[e].pending & line[e].key = k then
      -- a fill in the compare cycle makes a hit, or the TLP would wait for it forever
      if fill_now & fill_entry = e then
        result := HIT;
        entry := e;
        source := fill_source;
      else
        result := WAIT;
        entry := e;
      endif;
    endif;
  end;
end;

procedure allocate(e : entry_t; k : key_t);
begin
  undefine line[e];
  line[e].valid := false;
  line[e].pending := true;
  line[e].key := k;
end;

-- one clock cycle, every stage reading the registers as they were at its start

procedure clock(arrive : boolean; arrive_class : class_t; arrive_key : key_t; arrive_ro : boolean;
                event : event_t; event_entry : entry_t; event_key : key_t;
                grant_posted : boolean; grant_nonposted : boolean; grant_completion : boolean);
var s : slot_t;
var r : replay_t;
var c : class_t;
var new_slot : slot_t;
var fill_now : boolean;
var fill_source : key_t;
var placed : boolean;
var pick : pick_t;
var pick_class : class_t;
var moved : boolean;
var relook : boolean;
var relook_slot_now : slot_t;
var relook_result : result_t;
var relook_entry : entry_t;
var relook_source : key_t;
var relook_parks : boolean;
var result : result_t;
var entry : entry_t;
var source : key_t;
var p_dep_start : seq_t;
begin
  moved := false;
  p_dep_start := p_dep;
  fill_now := event = FILL;
  if fill_now then
    fill_source := line[event_entry].key;
  endif;
  decide(pick, pick_class);

  -- slot for the arriving header, from the free slots at the start of the cycle
  if arrive then
    placed := false;
    for t : slot_t do
      if !placed & slot_class(t) = arrive_class & !slot[t].busy then
        placed := true;
        new_slot := t;
      endif;
    end;
    assert placed "header without a free slot of its class";
  endif;

  -- look-up of an untranslated class head, odd cycles
  relook := relook_valid();
  relook_parks := false;
  if relook then
    c := relook_class();
    relook_slot_now := class_head[c];
    last_relook := c;
    look_up(relook_slot_now, fill_now, event_entry, fill_source, relook_result, relook_entry, relook_source);
    if relook_result != HIT & free_replay(c) & (relook_result = WAIT | victim_found()) then
      relook_parks := true;
      if relook_result = UNTRANSLATED then
        relook_entry := victim();
        allocate(relook_entry, slot[relook_slot_now].key);
      endif;
    endif;
  endif;

  -- compare stage, even cycles
  if !write_phase & ingress.valid then
    s := ingress.slot;
    c := slot_class(s);
    look_up(s, fill_now, event_entry, fill_source, result, entry, source);
    if result != HIT then
      if free_replay(c) & untranslated[c] = 0 & (result = WAIT | victim_found()) then
        if result = UNTRANSLATED then
          entry := victim();
          allocate(entry, slot[s].key);
        endif;
        result := WAIT;
      else
        result := UNTRANSLATED;
      endif;
    endif;
    undefine stage;
    stage.valid := true;
    stage.slot := s;
    stage.result := result;
    if result != UNTRANSLATED then
      stage.entry := entry;
    endif;
    if result = HIT then
      stage.source := source;
    endif;
    undefine ingress;
    ingress.valid := false;
    moved := true;
  endif;

  -- fill path, seen by the replay entries written before this cycle
  switch event
  case FILL:
    if !line[event_entry].pending then
      error "fill for an entry that is not waiting for it";
    endif;
    line[event_entry].valid := true;
    line[event_entry].pending := false;
    for t : replay_t do
      if replay[t].busy & !replay[t].filled & replay[t].entry = event_entry then
        check_translation(replay[t].slot, fill_source);
        replay[t].filled := true;
        undefine replay[t].entry;
      endif;
    end;
    moved := true;
  case INVALIDATE:
    for e : entry_t do
      if line[e].valid & !line[e].pending & line[e].key = event_key then
        undefine line[e];
        line[e].valid := false;
        line[e].pending := false;
      endif;
    end;
    moved := true;
  endswitch;

  -- release
  if pick != NONE then
    if pick = CLASS_HEAD then
      s := class_head[pick_class];
      pop_class(pick_class);
    else
      r := replay_head[pick_class];
      s := replay[r].slot;
      if r = replay_tail[pick_class] then
        undefine replay_head[pick_class];
        undefine replay_tail[pick_class];
      else
        replay_head[pick_class] := replay_next[r];
      endif;
      undefine replay_next[r];
      undefine replay[r];
      replay[r].busy := false;
    endif;
    assert order_kept(s) "order";
    if pick_class = P then
      p_dep := modulo(p_dep + 1);
    elsif pick_class = C then
      c_dep := modulo(c_dep + 1);
    endif;
    credit[pick_class] := credit[pick_class] - 1;
    last_class := pick_class;
    free_slot(s);
    moved := true;
  endif;

  -- the looked-up head proceeds as a hit or parks
  if relook then
    s := relook_slot_now;
    c := slot_class(s);
    if relook_result = HIT then
      check_translation(s, relook_source);
      slot[s].translated := true;
      untranslated[c] := untranslated[c] - 1;
      moved := true;
    elsif relook_parks then
      assert class_head[c] = s "looked-up slot is no longer the class head";
      pop_class(c);
      untranslated[c] := untranslated[c] - 1;
      park(s, relook_entry, false, 0);
      moved := true;
    endif;
  endif;

  -- translate stage, odd cycles
  if write_phase & stage.valid then
    s := stage.slot;
    c := slot_class(s);
    switch stage.result
    case HIT:
      check_translation(s, stage.source);
      slot[s].translated := true;
      append_class(c, s);
    case WAIT:
      -- a fill landing in the translate cycle is written into the new replay entry
      if fill_now & stage.entry = event_entry then
        park(s, 0, true, fill_source);
      else
        park(s, stage.entry, false, 0);
      endif;
    case UNTRANSLATED:
      append_class(c, s);
      untranslated[c] := untranslated[c] + 1;
    endswitch;
    undefine stage;
    stage.valid := false;
    moved := true;
  endif;

  -- clear bits, from p_dep as it was at the start of the cycle
  for t : slot_t do
    if slot[t].busy & slot_class(t) != P & !slot[t].cleared then
      if slot[t].pseq = p_dep_start then
        slot[t].cleared := true;
        undefine slot[t].pseq;
        moved := true;
      endif;
    endif;
  end;

  -- ingress register
  if arrive then
    held[arrive_class] := held[arrive_class] + 1;
    slot[new_slot].busy := true;
    slot[new_slot].key := arrive_key;
    slot[new_slot].ro := arrive_ro;
    slot[new_slot].translated := false;
    slot[new_slot].older_posted := held[P] - (arrive_class = P ? 1 : 0);
    slot[new_slot].pseq := p_next;
    if arrive_class = P then
      p_next := modulo(p_next + 1);
    else
      slot[new_slot].cleared := false;
      if arrive_class = C then
        slot[new_slot].older_completions := held[C] - 1;
        slot[new_slot].cseq := c_next;
        c_next := modulo(c_next + 1);
      endif;
    endif;
    ingress.valid := true;
    ingress.slot := new_slot;
  endif;

  -- egress credits
  if grant_posted & credit[P] < MAX_CREDIT then
    credit[P] := credit[P] + 1;
    moved := true;
  endif;
  if grant_nonposted & credit[NP] < MAX_CREDIT then
    credit[NP] := credit[NP] + 1;
    moved := true;
  endif;
  if grant_completion & credit[C] < MAX_CREDIT then
    credit[C] := credit[C] + 1;
    moved := true;
  endif;

  -- in drain, cycles that change only the phase and the look-up turn bring back a
  -- state within six cycles, and the drain environment is fixed, so the port is stuck
  if drain & busy_count() > 0 & !moved then
    assert stalled < STALL_LIMIT - 1 "deadlock";
    stalled := stalled + 1;
  else
    stalled := 0;
  endif;

  write_phase := !write_phase;
  rotate();
  compact();
end;

-- header codes: 1 and 2 posted, 3 and 4 non-posted, 5 to 8 completion, by key and ro

function arrival_class(arrival : 1..8) : class_t;
begin
  if arrival <= 2 then
    return P;
  elsif arrival <= 4 then
    return NP;
  else
    return C;
  endif;
end;

function arrival_key(arrival : 1..8) : key_t;
begin
  if arrival <= 4 then
    return (arrival - 1) % 2;
  else
    return (arrival - 5) / 2;
  endif;
end;

function arrival_ro(arrival : 1..8) : boolean;
begin
  return arrival >= 5 & (arrival - 5) % 2 = 1;
end;

function arrival_fits(arrival : 0..8) : boolean;
begin
  if arrival = 0 then
    return true;
  endif;
  return write_phase & busy_count() < HELD & held[arrival_class(arrival)] < PER_CLASS;
end;

-- walker codes: a fill of each entry, then an invalidate of each key

function event_enabled(code : 0..EVENTS - 1) : boolean;
begin
  if code < ENTRIES then
    return line[code].pending;
  else
    return exists e : entry_t do
      line[e].valid & !line[e].pending & line[e].key = code - ENTRIES
    end;
  endif;
end;

function event_code(event : 1..EVENTS) : 0..EVENTS - 1;
var n : 0..EVENTS;
begin
  n := 0;
  for code : 0..EVENTS - 1 do
    if event_enabled(code) then
      n := n + 1;
      if n = event then
        return code;
      endif;
    endif;
  end;
  error "no such event";
end;

function event_fits(event : 0..EVENTS) : boolean;
var n : 0..EVENTS;
begin
  if event = 0 then
    return true;
  endif;
  n := 0;
  for code : 0..EVENTS - 1 do
    if event_enabled(code) then
      n := n + 1;
    endif;
  end;
  return event <= n;
end;

function grant_fits(grant : 0..3) : boolean;
begin
  switch grant
  case 0:
    return true;
  case 1:
    return credit[P] < MAX_CREDIT;
  case 2:
    return credit[NP] < MAX_CREDIT;
  else
    return credit[C] < MAX_CREDIT;
  endswitch;
end;

function lowest_pending() : entry_t;
begin
  for e : entry_t do
    if line[e].pending then
      return e;
    endif;
  end;
  error "no pending entry";
end;

startstate "reset"
begin
  write_phase := false;
  for s : slot_t do
    undefine slot[s];
    slot[s].busy := false;
  end;
  undefine next;
  undefine class_head;
  undefine class_tail;
  for c : class_t do
    held[c] := 0;
    untranslated[c] := 0;
    credit[c] := 0;
  end;
  for r : replay_t do
    undefine replay[r];
    replay[r].busy := false;
  end;
  undefine replay_next;
  undefine replay_head;
  undefine replay_tail;
  p_next := 0;
  p_dep := 0;
  c_next := 0;
  c_dep := 0;
  for e : entry_t do
    undefine line[e];
    line[e].valid := false;
    line[e].pending := false;
  end;
  undefine ingress;
  ingress.valid := false;
  undefine stage;
  stage.valid := false;
  last_class := C;
  last_relook := C;
  drain := false;
  stalled := 0;
end;

ruleset arrival : 0..8; event : 0..EVENTS; grant : 0..3 do
  rule "cycle"
    !drain
    & arrival_fits(arrival)
    & grant_fits(grant)
    & event_fits(event)
  ==>
  var code : 0..EVENTS - 1;
  var event_kind : event_t;
  var event_entry : entry_t;
  var event_key : key_t;
  begin
    event_kind := QUIET;
    event_entry := 0;
    event_key := 0;
    if event != 0 then
      code := event_code(event);
      if code < ENTRIES then
        event_kind := FILL;
        event_entry := code;
      else
        event_kind := INVALIDATE;
        event_key := code - ENTRIES;
      endif;
    endif;
    if arrival = 0 then
      clock(false, P, 0, false, event_kind, event_entry, event_key, grant = 1, grant = 2, grant = 3);
    else
      clock(true, arrival_class(arrival), arrival_key(arrival), arrival_ro(arrival),
            event_kind, event_entry, event_key, grant = 1, grant = 2, grant = 3);
    endif;
  end;
end;

-- in drain no header arrives and nothing is invalidated, the walker fills the lowest
-- pending entry in every cycle, and the far side grants posted credits always,
-- completion credits once no posted TLP is held, and non-posted credits once no
-- posted TLP or completion is held

rule "drain cycle"
  drain
==>
var filling : boolean;
begin
  filling := exists e : entry_t do line[e].pending end;
  clock(false, P, 0, false,
        (filling ? FILL : QUIET), (filling ? lowest_pending() : 0), 0,
        true, held[P] = 0 & held[C] = 0, held[P] = 0);
end;

rule "drain"
  !drain
==>
begin
  drain := true;
end;

-- ownership

function owners_kept() : boolean;
var owners : array [slot_t] of 0..4;
var entries : array [replay_t] of 0..2;
var t : slot_t;
var r : replay_t;
var ended : boolean;
var unfilled : 0..PER_CLASS;
begin
  for s : slot_t do
    owners[s] := 0;
  end;
  for q : replay_t do
    entries[q] := 0;
  end;
  if ingress.valid then
    owners[ingress.slot] := owners[ingress.slot] + 1;
  endif;
  if stage.valid then
    owners[stage.slot] := owners[stage.slot] + 1;
  endif;
  for c : class_t do
    unfilled := 0;
    if !isundefined(class_head[c]) then
      t := class_head[c];
      ended := false;
      for step : 1..PER_CLASS do
        if !ended then
          if slot_class(t) != c then
            return false;
          endif;
          owners[t] := owners[t] + 1;
          if !slot[t].translated then
            unfilled := unfilled + 1;
          endif;
          if t = class_tail[c] then
            ended := true;
          elsif isundefined(next[t]) then
            return false;
          else
            t := next[t];
          endif;
        endif;
      end;
      if !ended then
        return false;
      endif;
    endif;
    if unfilled != untranslated[c] then
      return false;
    endif;
    if !isundefined(replay_head[c]) then
      r := replay_head[c];
      ended := false;
      for step : 1..REPLAY do
        if !ended then
          if replay_class(r) != c | !replay[r].busy then
            return false;
          endif;
          entries[r] := entries[r] + 1;
          owners[replay[r].slot] := owners[replay[r].slot] + 1;
          if slot_class(replay[r].slot) != c then
            return false;
          endif;
          if r = replay_tail[c] then
            ended := true;
          elsif isundefined(replay_next[r]) then
            return false;
          else
            r := replay_next[r];
          endif;
        endif;
      end;
      if !ended then
        return false;
      endif;
    endif;
  end;
  for s : slot_t do
    if slot[s].busy != (owners[s] = 1) | owners[s] > 1 then
      return false;
    endif;
  end;
  for q : replay_t do
    if replay[q].busy != (entries[q] = 1) then
      return false;
    endif;
  end;
  return true;
end;

invariant "each header slot and replay entry has one owner"
  owners_kept();

function busy_slots(c : class_t) : count_t;
var n : count_t;
begin
  n := 0;
  for s : slot_t do
    if slot[s].busy & slot_class(s) = c then
      n := n + 1;
    endif;
  end;
  return n;
end;

invariant "held counts match the slots"
  forall c : class_t do
    held[c] = busy_slots(c)
  end;

invariant "one entry per key"
  forall e : entry_t do
    forall f : entry_t do
      (e != f & (line[e].valid | line[e].pending) & (line[f].valid | line[f].pending))
      -> line[e].key != line[f].key
    end
  end;

invariant "parked miss waits on a pending entry of its key"
  forall r : replay_t do
    (replay[r].busy & !replay[r].filled)
    -> (line[replay[r].entry].pending & line[replay[r].entry].key = slot[replay[r].slot].key)
  end;
