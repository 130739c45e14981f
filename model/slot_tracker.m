-- Slot tracker message model: two slots, two lines, sync counts modulo 4

const
  LINES: 2;
  COUNTS: 4;
  SLOTS: 2;
  TIMEOUT: 2;

  -- Rule variants. Every one is 0 in the checked model; run_models.sh sets
  -- each to 1 in a copy and expects the named counterexample.
  NAIVE_WINDOW_RESET: 0;
  NAIVE_NO_UNDO: 0;
  NAIVE_AGE_FROM_OLDEST: 0;
  NAIVE_NO_EARLY_SKIP: 0;
  NAIVE_SKIP_AT_ONCE: 0;
  NAIVE_LATE_ACCEPTED: 0;
  NAIVE_NO_ABORT: 0;
  NAIVE_NO_DRAIN_WAIT: 0;
  NAIVE_ORPHAN_MOVES_BASE: 0;

type
  Line: 0..LINES-1;
  Count: 0..COUNTS-1;
  SlotId: 0..SLOTS-1;
  SlotRef: 0..SLOTS;
  Age: 0..TIMEOUT;
  SlotState: enum { Free, Reserved, Complete, Reading };

  Slot: record
    state: SlotState;
    count: Count;
    mask: array [Line] of boolean;
    age: Age;
    closed: boolean;
    orphan: boolean;
    data: array [Line] of Count;
    contaminated: boolean;
  end;

  WriteEntry: record
    valid: boolean;
    line: Line;
    count: Count;
  end;

  Report: record
    active: boolean;
    line: Line;
    count: Count;
    slot: SlotId;
    reserved: boolean;
    set_base: boolean;
    skip: 0..1;
    written: boolean;
    genuine: boolean;
    corrupt: boolean;
  end;

var
  base_set: boolean;
  base: Count;
  skip_age: Age;
  slots: array [SlotId] of Slot;
  wbuf: array [SlotId] of WriteEntry;
  report: Report;

  -- sender used by the in-order runs
  fair: boolean;
  sender: Count;
  owed: array [Line] of 0..1;
  dead: array [Line] of boolean;
  heard: boolean;
  lost: 0..1;

-- functions

function distance(c: Count; b: Count): Count;
begin
  return (c + COUNTS - b) % COUNTS;
end;

function slot_of(c: Count): SlotRef;
begin
  for s: SlotId do
    if slots[s].state != Free & !slots[s].orphan & slots[s].count = c then
      return s;
    endif;
  endfor;
  return SLOTS;
end;

function free_slot(): SlotRef;
begin
  for s: SlotId do
    if slots[s].state = Free then
      return s;
    endif;
  endfor;
  return SLOTS;
end;

function any_live_slot(): boolean;
begin
  for s: SlotId do
    if slots[s].state != Free & !slots[s].orphan then
      return true;
    endif;
  endfor;
  return false;
end;

function any_orphan(): boolean;
begin
  for s: SlotId do
    if slots[s].state != Free & slots[s].orphan then
      return true;
    endif;
  endfor;
  return false;
end;

function tentative(s: SlotId): boolean;
begin
  return report.active & report.reserved & report.slot = s;
end;

procedure clear_slot(s: SlotId);
begin
  slots[s].state := Free;
  undefine slots[s].count;
  undefine slots[s].mask;
  undefine slots[s].age;
  undefine slots[s].closed;
  undefine slots[s].orphan;
  undefine slots[s].data;
  undefine slots[s].contaminated;
end;

procedure close_report();
begin
  report.active := false;
  undefine report.line;
  undefine report.count;
  undefine report.slot;
  undefine report.reserved;
  undefine report.set_base;
  undefine report.skip;
  undefine report.written;
  undefine report.genuine;
  undefine report.corrupt;
end;

procedure unset_base();
begin
  base_set := false;
  undefine base;
  undefine skip_age;
end;

-- base moves

procedure move_base(next: Count);
begin
  if !base_set then
    error "base moved while unset";
  endif;
  if next = base | distance(next, base) > 2 then
    error "base moved backward";
  endif;
  base := next;
  skip_age := 0;
end;

procedure drop(reason: 0..5; genuine: boolean);
begin
  -- an in-order sender loses nothing
  if genuine then
    switch reason
      case 0: error "genuine report dropped: stale";
      case 1: error "genuine report dropped: early";
      case 2: error "genuine report dropped: duplicate";
      case 3: error "genuine report dropped: late";
      case 4: error "genuine report dropped: no free slot";
      else error "genuine report dropped";
    endswitch;
  endif;
end;

procedure open_report(l: Line; c: Count; s: SlotId; reserved: boolean;
                      set_base: boolean; skip: 0..1; genuine: boolean; corrupt: boolean);
begin
  report.active := true;
  report.line := l;
  report.count := c;
  report.slot := s;
  report.reserved := reserved;
  report.set_base := set_base;
  report.skip := skip;
  report.written := false;
  report.genuine := genuine;
  report.corrupt := corrupt;
end;

procedure reserve(s: SlotId; c: Count);
begin
  slots[s].state := Reserved;
  slots[s].count := c;
  for l: Line do
    slots[s].mask[l] := false;
  endfor;
  slots[s].age := 0;
  slots[s].closed := false;
  slots[s].orphan := false;
  undefine slots[s].data;
  slots[s].contaminated := false;
end;

-- header check and slot lookup

procedure header(l: Line; c: Count; genuine: boolean; corrupt: boolean);
var s: SlotRef;
    d: Count;
    skip: 0..1;
begin
  if !base_set | (NAIVE_WINDOW_RESET = 1 & !any_live_slot()) then
    s := free_slot();
    if s = SLOTS then
      drop(4, genuine);
      return;
    endif;
    if base_set then
      if c != base then
        move_base(c);
      endif;
    else
      base_set := true;
      base := c;
      skip_age := 0;
    endif;
    reserve(s, c);
    open_report(l, c, s, true, true, 0, genuine, corrupt);
    return;
  endif;

  d := distance(c, base);
  skip := 0;

  -- early report: skip an empty oldest position
  if d = 2 then
    if NAIVE_NO_EARLY_SKIP = 0 & slot_of(base) = SLOTS then
      if NAIVE_SKIP_AT_ONCE = 1 then
        move_base((base + 1) % COUNTS);
      else
        skip := 1;
      endif;
      d := 1;
    else
      drop(1, genuine);
      return;
    endif;
  endif;

  if d = 3 then
    drop(0, genuine);
    return;
  endif;

  s := slot_of(c);
  if s != SLOTS then
    if slots[s].closed & NAIVE_LATE_ACCEPTED = 0 then
      drop(3, genuine);
    elsif slots[s].mask[l] then
      drop(2, genuine);
    else
      open_report(l, c, s, false, false, skip, genuine, corrupt);
    endif;
    return;
  endif;

  s := free_slot();
  if s = SLOTS then
    drop(4, genuine);
    return;
  endif;
  reserve(s, c);
  open_report(l, c, s, true, false, skip, genuine, corrupt);
end;

-- report end

procedure end_report(ok: boolean);
var s: SlotId;
    full: boolean;
begin
  s := report.slot;
  if slots[s].state = Free then
    error "report end for a free slot";
  endif;
  if slots[s].state = Reading then
    error "report end for a slot being read";
  endif;

  if ok then
    slots[s].mask[report.line] := true;
    if report.skip = 1 then
      move_base((base + 1) % COUNTS);
    endif;
    full := true;
    for l: Line do
      if !slots[s].mask[l] then
        full := false;
      endif;
    endfor;
    if full then
      slots[s].state := Complete;
    endif;
  elsif report.reserved & NAIVE_NO_UNDO = 0 then
    clear_slot(s);
    if report.set_base then
      unset_base();
    endif;
  endif;
  close_report();
end;

-- timeout

procedure time_out(s: SlotId);
begin
  slots[s].state := Complete;
  slots[s].closed := true;
  if report.active & report.slot = s & NAIVE_NO_ABORT = 0 then
    close_report();
  endif;
end;

procedure strobe();
begin
  for s: SlotId do
    if slots[s].state = Reserved & !slots[s].orphan & !tentative(s) then
      if NAIVE_AGE_FROM_OLDEST = 0 | slots[s].count = base then
        slots[s].age := slots[s].age + 1;
        if slots[s].age = TIMEOUT then
          time_out(s);
        endif;
      endif;
    endif;
  endfor;

  if base_set then
    if skip_age < TIMEOUT then
      skip_age := skip_age + 1;
    endif;
    if skip_age = TIMEOUT & slot_of(base) = SLOTS then
      move_base((base + 1) % COUNTS);
      if report.active & report.skip = 1 then
        report.skip := 0;
      endif;
    endif;
  endif;
end;

-- hand-over check

procedure check_data(s: SlotId);
begin
  for l: Line do
    if slots[s].mask[l] then
      if isundefined(slots[s].data[l]) then
        slots[s].contaminated := true;
      elsif slots[s].data[l] != slots[s].count then
        slots[s].contaminated := true;
      endif;
    endif;
  endfor;
end;

function may_hand_over(s: SlotId): boolean;
begin
  if slots[s].state != Complete then
    return false;
  endif;
  if wbuf[s].valid & NAIVE_NO_DRAIN_WAIT = 0 then
    return false;
  endif;
  for t: SlotId do
    if slots[t].state = Reading then
      return false;
    endif;
  endfor;
  if slots[s].orphan then
    -- older orphan first
    for t: SlotId do
      if t != s & slots[t].state != Free & slots[t].orphan then
        if distance(slots[s].count, slots[t].count) = 1 then
          return false;
        endif;
      endif;
    endfor;
    return true;
  endif;
  return base_set & slots[s].count = base & !any_orphan();
end;

-- the reader and the write buffers are idle or blocked
function quiet(): boolean;
begin
  for s: SlotId do
    if slots[s].state = Reading | wbuf[s].valid | may_hand_over(s) then
      return false;
    endif;
  endfor;
  return true;
end;

-- sender rules, any order

ruleset l: Line; c: Count do
  rule "report header"
    !fair & !report.active
  ==>
    header(l, c, false, false);
  endrule;
endruleset;

ruleset ok: boolean do
  rule "report end"
    !fair & report.active & (report.written | !ok)
  ==>
    end_report(ok);
  endrule;
endruleset;

rule "superframe strobe"
  !fair
==>
  strobe();
endrule;

rule "resync"
  !fair
==>
  unset_base();
  for s: SlotId do
    if slots[s].state = Reserved then
      clear_slot(s);
    elsif slots[s].state != Free then
      slots[s].orphan := true;
    endif;
  endfor;
  if report.active then
    close_report();
  endif;
endrule;

-- sender rules, in order

ruleset l: Line do
  rule "sender report"
    fair & !report.active & !dead[l] & owed[l] > 0 & quiet()
  ==>
    owed[l] := 0;
    heard := true;
    header(l, sender, true, false);
  endrule;
endruleset;

ruleset l: Line; c: Count do
  rule "sender corrupted report"
    fair & !report.active & !dead[l] & owed[l] > 0 & quiet() & (heard | lost = 0)
  ==>
    owed[l] := 0;
    header(l, c, false, true);
  endrule;
endruleset;

rule "sender report end"
  fair & report.active & (report.written | report.corrupt)
==>
  end_report(!report.corrupt);
endrule;

rule "sender strobe"
  fair & !report.active & forall l: Line do owed[l] = 0 endforall & (heard | lost = 0)
==>
  lost := heard ? 0 : 1;
  heard := false;
  sender := (sender + 1) % COUNTS;
  for l: Line do
    if !dead[l] then
      owed[l] := 1;
    endif;
  endfor;
  strobe();
endrule;

-- payload and write buffers

rule "payload write"
  report.active & !report.written & !wbuf[report.slot].valid
==>
  if slots[report.slot].state = Free | slots[report.slot].state = Reading then
    error "payload write for a slot not open to it";
  endif;
  wbuf[report.slot].valid := true;
  wbuf[report.slot].line := report.line;
  wbuf[report.slot].count := report.count;
  report.written := true;
endrule;

ruleset s: SlotId do
  rule "write buffer drain"
    wbuf[s].valid
  ==>
    if slots[s].state = Reading then
      slots[s].contaminated := true;
    elsif slots[s].state != Free then
      slots[s].data[wbuf[s].line] := wbuf[s].count;
    endif;
    wbuf[s].valid := false;
    undefine wbuf[s].line;
    undefine wbuf[s].count;
  endrule;
endruleset;

-- reader

ruleset s: SlotId do
  rule "drain start"
    may_hand_over(s)
  ==>
    check_data(s);
    slots[s].state := Reading;
  endrule;
endruleset;

ruleset s: SlotId do
  rule "drain done"
    slots[s].state = Reading
  ==>
    if slots[s].contaminated then
      error "released slot holds data of another count";
    endif;
    if !slots[s].orphan then
      if !base_set | slots[s].count != base then
        error "slot released out of order";
      endif;
      move_base((slots[s].count + 1) % COUNTS);
    elsif NAIVE_ORPHAN_MOVES_BASE = 1 then
      move_base((slots[s].count + 1) % COUNTS);
    endif;
    clear_slot(s);
  endrule;
endruleset;

-- start states

procedure reset_tracker();
begin
  unset_base();
  for s: SlotId do
    clear_slot(s);
    wbuf[s].valid := false;
    undefine wbuf[s].line;
    undefine wbuf[s].count;
  endfor;
  close_report();
end;

startstate "any order"
  reset_tracker();
  fair := false;
  undefine sender;
  undefine owed;
  undefine dead;
  undefine heard;
  undefine lost;
endstartstate;

ruleset silent: 0..LINES do
  startstate "in order"
    reset_tracker();
    fair := true;
    sender := 0;
    heard := false;
    lost := 0;
    for l: Line do
      dead[l] := (l = silent);
      owed[l] := (l = silent) ? 0 : 1;
    endfor;
  endstartstate;
endruleset;

-- invariants

invariant "live slots need a base"
  forall s: SlotId do
    (slots[s].state != Free & !slots[s].orphan) -> base_set
  endforall;

invariant "live slots lie in the window"
  forall s: SlotId do
    (slots[s].state != Free & !slots[s].orphan & base_set)
      -> distance(slots[s].count, (base + (report.active ? report.skip : 0)) % COUNTS) <= 1
  endforall;

invariant "no count held twice"
  forall s: SlotId do forall t: SlotId do
    (s != t & slots[s].state != Free & slots[t].state != Free
       & !slots[s].orphan & !slots[t].orphan) -> slots[s].count != slots[t].count
  endforall endforall;

invariant "slot being read is clean"
  forall s: SlotId do
    slots[s].state = Reading -> !slots[s].contaminated
  endforall;

invariant "orphans leave first"
  forall s: SlotId do forall t: SlotId do
    (slots[s].state = Reading & !slots[s].orphan) -> !(slots[t].state != Free & slots[t].orphan)
  endforall endforall;

liveness "a slot can always be delivered"
  exists s: SlotId do slots[s].state = Reading endexists;
