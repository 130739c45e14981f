-- Read pipeline, cycle by cycle: write buffers, bank ports, read schedule, staging, skid, output

const
  SLOTS: 2;
  GROUPS: 2;
  TONES: 4;
  BANKS: 2;
  WBUF_DEPTH: 2;
  WRITE_GAP: 6;

  -- Rule variants, all 0 in the checked model (see run_models.sh)
  NAIVE_VALID_GATED: 0;
  NAIVE_READ_ON_STALL: 0;
  NAIVE_SHARED_TAG: 0;
  NAIVE_NO_CARRY: 0;

type
  SlotId: 0..SLOTS-1;
  Group: 0..GROUPS-1;
  Tone: 0..TONES-1;
  Bank: 0..BANKS-1;
  Tag: 0..SLOTS*GROUPS-1;
  ReadKind: enum { NoRead, ReadA, ReadB };

  Vector: record
    valid: boolean;
    slot: SlotId;
    group: Group;
    tone: Tone;
    ok: boolean;
  end;

var
  -- ready pin flop and stall flag
  ready_q: boolean;
  stall_q: boolean;
  ready_prev: boolean;

  -- sequencer
  active: boolean;
  fill: boolean;
  slot: SlotId;
  group: Group;
  tone: Tone;
  next_set: boolean;
  next_tag: Tag;
  last_slot: SlotId;
  next_ready: boolean;

  -- bank read in flight, staging and carry
  read: ReadKind;
  read_tag: Tag;
  stage_a: Tag;
  stage_b: Tag;
  carry: Tag;
  carry_sel: boolean;

  -- vector stage, skid, output register
  vstage: Vector;
  skid: array [0..1] of Vector;
  skid_count: 0..2;
  out: Vector;
  out_valid: boolean;

  -- engine side
  expect_slot: SlotId;
  expect_group: Group;
  expect_tone: Tone;

  -- write buffers
  occupancy: array [Bank] of 0..WBUF_DEPTH;
  gap: array [Bank] of 1..WRITE_GAP;

function tag_of(s: SlotId; g: Group): Tag;
begin
  return s * GROUPS + g;
end;

procedure clear_vector(var v: Vector);
begin
  v.valid := false;
  undefine v.slot;
  undefine v.group;
  undefine v.tone;
  undefine v.ok;
end;

-- next group to read, taken at group start
procedure pick_next(s: SlotId; g: Group);
begin
  if g < GROUPS - 1 then
    next_set := true;
    next_tag := tag_of(s, g + 1);
  elsif next_ready then
    next_set := true;
    next_tag := tag_of((s + 1) % SLOTS, 0);
    next_ready := false;
  else
    next_set := false;
    undefine next_tag;
  endif;
end;

procedure go_idle();
begin
  active := false;
  undefine fill;
  undefine group;
  undefine tone;
  undefine next_set;
  undefine next_tag;
  undefine stage_a;
  undefine stage_b;
  undefine carry;
  undefine carry_sel;
  last_slot := slot;
  undefine slot;
end;

ruleset ready_in: boolean; write0: boolean; write1: boolean; handed: boolean do
  rule "cycle"
    (!write0 | gap[0] = WRITE_GAP) & (!write1 | gap[1] = WRITE_GAP)
      & (!handed | (!next_ready & (!active | !next_set | next_tag / GROUPS = slot)))
  ==>
  var
    read_due: boolean;
    enable: boolean;
    issue: ReadKind;
    produced: Vector;
    head: Vector;
    a_source: Tag;
    capture_ok: boolean;
    new_read_tag: Tag;
    writes: array [Bank] of boolean;
  begin
    writes[0] := write0;
    writes[1] := write1;

    -- engine takes every valid vector
    if out_valid then
      if !ready_prev then
        error "vector presented two cycles after ready fell";
      endif;
      if NAIVE_SHARED_TAG = 1 & active then
        out.slot := slot;
      endif;
      if out.slot != expect_slot | out.group != expect_group | out.tone != expect_tone then
        error "vector out of order, repeated or with the wrong slot tag";
      endif;
      if !out.ok then
        error "vector data from the wrong group";
      endif;
      if expect_tone = TONES - 1 then
        expect_tone := 0;
        if expect_group = GROUPS - 1 then
          expect_group := 0;
          expect_slot := (expect_slot + 1) % SLOTS;
        else
          expect_group := expect_group + 1;
        endif;
      else
        expect_tone := expect_tone + 1;
      endif;
    endif;

    -- read schedule: cycle A at tone 1, cycle B at tone 2
    read_due := active & next_set & (tone = 1 | tone = 2);
    if NAIVE_READ_ON_STALL = 1 then
      enable := active & !stall_q;
    else
      enable := active & !stall_q & !(read_due & !ready_q);
    endif;
    issue := NoRead;
    if read_due & enable then
      issue := (tone = 1) ? ReadA : ReadB;
      new_read_tag := next_tag;
    endif;

    -- staging to vector stage
    clear_vector(produced);
    if enable & !fill then
      if carry_sel & NAIVE_NO_CARRY = 0 then
        a_source := carry;
      else
        a_source := stage_a;
      endif;
      produced.valid := true;
      produced.slot := slot;
      produced.group := group;
      produced.tone := tone;
      produced.ok := a_source = tag_of(slot, group) & stage_b = tag_of(slot, group);
    endif;

    -- output register, skid and valid
    if ready_q then
      if skid_count > 0 then
        head := skid[0];
        skid[0] := skid[1];
        clear_vector(skid[1]);
        skid_count := skid_count - 1;
        if vstage.valid then
          skid[skid_count] := vstage;
          skid_count := skid_count + 1;
        endif;
        out := head;
        out_valid := true;
      elsif vstage.valid then
        out := vstage;
        out_valid := true;
      else
        out_valid := false;
      endif;
    else
      if vstage.valid then
        if skid_count = 2 then
          error "skid overflow";
        endif;
        skid[skid_count] := vstage;
        skid_count := skid_count + 1;
      endif;
      if NAIVE_VALID_GATED = 0 then
        out_valid := false;
      endif;
    endif;
    if !out_valid & NAIVE_VALID_GATED = 0 then
      clear_vector(out);
    endif;
    vstage := produced;

    -- capture the read of the last cycle
    capture_ok := NAIVE_READ_ON_STALL = 0 | !stall_q;
    if read != NoRead & !capture_ok then
      error "bank read data lost";
    endif;

    -- tone counter
    if enable then
      if tone = TONES - 1 then
        tone := 0;
        carry_sel := false;
        if fill then
          fill := false;
          group := 0;
          pick_next(slot, 0);
        elsif next_set then
          slot := next_tag / GROUPS;
          group := next_tag % GROUPS;
          pick_next(slot, group);
        else
          go_idle();
        endif;
      else
        tone := tone + 1;
      endif;
    endif;

    if read = ReadA & capture_ok then
      if isundefined(stage_a) then
        undefine carry;
      else
        carry := stage_a;
      endif;
      stage_a := read_tag;
      carry_sel := true;
    elsif read = ReadB & capture_ok then
      stage_b := read_tag;
    endif;
    read := issue;
    if issue = NoRead then
      undefine read_tag;
    else
      read_tag := new_read_tag;
    endif;

    -- slot hand-over and sequencer start
    if handed then
      next_ready := true;
    endif;
    if !active & next_ready then
      active := true;
      fill := true;
      slot := (last_slot + 1) % SLOTS;
      undefine last_slot;
      group := 0;
      tone := 0;
      next_set := true;
      next_tag := tag_of(slot, 0);
      next_ready := false;
      carry_sel := false;
    endif;

    -- write buffers: reads have priority
    for b: Bank do
      if occupancy[b] > 0 & issue = NoRead then
        occupancy[b] := occupancy[b] - 1;
      endif;
      if writes[b] then
        if occupancy[b] = WBUF_DEPTH then
          error "write buffer overflow";
        endif;
        occupancy[b] := occupancy[b] + 1;
        gap[b] := 1;
      elsif gap[b] < WRITE_GAP then
        gap[b] := gap[b] + 1;
      endif;
    endfor;

    -- ready pin to flop, stall flag one cycle later
    ready_prev := ready_q;
    stall_q := !ready_q;
    ready_q := ready_in;
  endrule;
endruleset;

startstate
  ready_q := false;
  stall_q := true;
  ready_prev := false;
  active := false;
  undefine fill;
  undefine slot;
  undefine group;
  undefine tone;
  undefine next_set;
  undefine next_tag;
  last_slot := SLOTS - 1;
  next_ready := false;
  read := NoRead;
  undefine read_tag;
  undefine stage_a;
  undefine stage_b;
  undefine carry;
  undefine carry_sel;
  clear_vector(vstage);
  clear_vector(skid[0]);
  clear_vector(skid[1]);
  skid_count := 0;
  clear_vector(out);
  out_valid := false;
  expect_slot := 0;
  expect_group := 0;
  expect_tone := 0;
  for b: Bank do
    occupancy[b] := 0;
    gap[b] := WRITE_GAP;
  endfor;
endstartstate;

liveness "a vector can always be delivered"
  out_valid;

liveness "write buffers can always drain"
  forall b: Bank do occupancy[b] = 0 endforall;
