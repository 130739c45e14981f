-- Read pipeline, cycle by cycle: write buffers, bank ports, read schedule, staging, output stage

const
  SLOTS: 2;
  GROUPS: 2;
  TONES: 4;
  BANKS: 2;
  WBUF_DEPTH: 4;
  WRITE_GAP: 6;

  -- Rule variants, all 0 in the checked model (see run_models.sh)
  NAIVE_VALID_GATED: 0;
  NAIVE_READ_WITHOUT_READY: 0;
  NAIVE_SHARED_TAG: 0;
  NAIVE_NO_CARRY: 0;
  NAIVE_STALL_FLAG: 0;
  NAIVE_GATE_WAITS_FOR_READY: 0;

  -- Seeded faults that show the remaining checks can fail
  FAULT_B_WITHOUT_READY: 0;
  FAULT_NO_ROOM_LOW: 0;
  FAULT_ADVANCE_WHEN_FULL: 0;
  FAULT_SHARED_PROBE: 0;
  FAULT_LAST_FROM_SIZE: 0;

type
  SlotId: 0..SLOTS-1;
  Group: 0..GROUPS-1;
  Tone: 0..TONES-1;
  Index: 0..GROUPS*TONES-1;
  LastIndex: TONES-1..GROUPS*TONES-1;
  Bank: 0..BANKS-1;
  Tag: 0..SLOTS*GROUPS-1;

  Vector: record
    slot: SlotId;
    index: Index;
    first: boolean;
    last: boolean;
    data_ok: boolean;
    probe_ok: boolean;
  end;

var
  -- slot fields held by the tracker, fixed per slot for the run
  slot_last: array [SlotId] of LastIndex;

  -- tracker offer
  offer_valid: boolean;
  offer_slot: SlotId;

  -- ready flop, its value one cycle back, stall flag of the old rule
  ready_q: boolean;
  ready_prev: boolean;
  stall_q: boolean;

  -- read side
  read_active: boolean;
  read_slot: SlotId;
  read_group: Group;
  read_high: boolean;
  read_probe: SlotId;
  low_arriving: boolean;
  high_arriving: boolean;
  probe_arriving: boolean;
  data_tag: Tag;
  probe_tag: SlotId;

  -- group description, from the B read to the high capture
  next_rotation: Group;
  next_tone_last: Tone;
  next_first: boolean;
  next_last: boolean;

  -- staging
  low_tag: Tag;
  high_tag: Tag;
  carry_tag: Tag;
  low_ahead: boolean;

  -- emission, with each group's copy of the slot fields
  emit_active: boolean;
  emit_index: Tone;
  emit_slot: SlotId;
  emit_probe: SlotId;
  emit_rotation: Group;
  emit_tone_last: Tone;
  emit_first: boolean;
  emit_last: boolean;
  vector_tone: Index;

  -- vector register, skid register, output register
  vector_valid: boolean;
  vector: Vector;
  skid_valid: boolean;
  skid: Vector;
  out_valid: boolean;
  out: Vector;

  -- engine side
  expect_slot: SlotId;
  expect_index: Index;
  in_slot: boolean;

  -- write buffers and the unpacker's registered write for each bank
  occupancy: array [Bank] of 0..WBUF_DEPTH;
  gap: array [Bank] of 1..WRITE_GAP;
  write_q: array [Bank] of boolean;

  -- SRAM clock gate enable registers
  gate_open: array [Bank] of boolean;
  probe_gate_open: boolean;

function tag_of(s: SlotId; g: Group): Tag;
begin
  return s * GROUPS + g;
end;

function same_tag(t: Tag; s: SlotId; g: Group): boolean;
begin
  return !isundefined(t) & t = tag_of(s, g);
end;

procedure clear_vector(var v: Vector);
begin
  undefine v;
end;

-- Read schedule of the current state, shared by the cycle rule, the clock gate enables
-- (on the next state) and the invariants

function advance_now(): boolean;
begin
  if NAIVE_STALL_FLAG = 1 then
    return emit_active & !stall_q;
  elsif FAULT_ADVANCE_WHEN_FULL = 1 then
    return emit_active;
  else
    return emit_active & !(vector_valid & skid_valid);
  endif;
end;

function room_now(): boolean;
var
  emitted: 0..TONES;
  low_limit: Tone;
  room_low: boolean;
  room_high: boolean;
begin
  if emit_active then
    emitted := emit_index + (advance_now() ? 1 : 0);
    low_limit := (emit_tone_last > 2) ? 2 : emit_tone_last;
    room_low := emitted >= low_limit | FAULT_NO_ROOM_LOW = 1;
    room_high := emitted >= emit_tone_last;
  else
    room_low := true;
    room_high := true;
  endif;
  return read_high ? room_high : (room_low & !high_arriving);
end;

function read_issue_now(): boolean;
var
  read_wanted: boolean;
begin
  read_wanted := (read_active | offer_valid) & room_now();
  if NAIVE_READ_WITHOUT_READY = 1 then
    return read_wanted;
  elsif FAULT_B_WITHOUT_READY = 1 then
    return read_wanted & (ready_q | read_high);
  else
    return read_wanted & ready_q;
  endif;
end;

-- ready_in is the pin, offer the tracker's next offer and next_write0, next_write1 the
-- unpacker's writes of the next cycle
ruleset ready_in: boolean; offer: boolean; next_write0: boolean; next_write1: boolean do
  rule "cycle"
    (!offer | !offer_valid)
      & (!next_write0 | gap[0] = WRITE_GAP) & (!next_write1 | gap[1] = WRITE_GAP)
  ==>
  var
    take: boolean;
    advance: boolean;
    read_issue: boolean;
    read_final: boolean;
    address_slot: SlotId;
    probe_read: boolean;
    emit_final: boolean;
    skid_load: boolean;
    produced: Vector;
    lower_tag: Tag;
    group_of_tone: Group;
    new_vector_valid: boolean;
    new_skid_valid: boolean;
    next_writes: array [Bank] of boolean;
    direct: boolean;
    push: boolean;
    drain: boolean;
    gate_read: boolean;
    room: boolean;
  begin
    next_writes[0] := next_write0;
    next_writes[1] := next_write1;

    -- engine takes every valid vector
    if out_valid then
      if !ready_prev then
        error "vector presented two cycles after ready fell";
      endif;
      if out.slot != expect_slot | out.index != expect_index then
        error "vector out of order, repeated or with the wrong slot tag";
      endif;
      if !out.data_ok then
        error "vector data from the wrong group";
      endif;
      if !out.probe_ok then
        error "probe elements from another slot";
      endif;
      if out.first != (out.index = 0) | out.last != (out.index = slot_last[out.slot]) then
        error "first or last flag wrong";
      endif;
      if out.last then
        expect_slot := (expect_slot + 1) % SLOTS;
        expect_index := 0;
        in_slot := false;
      else
        expect_index := expect_index + 1;
        in_slot := true;
      endif;
    endif;

    -- take and read schedule
    take := offer_valid & !read_active;
    advance := advance_now();
    if emit_active then
      emit_final := emit_index = emit_tone_last;
    else
      emit_final := false;
    endif;
    read_issue := read_issue_now();
    read_final := read_high & read_group = slot_last[read_slot] / TONES;
    address_slot := read_active ? read_slot : offer_slot;
    probe_read := read_issue & !read_high & read_group = 0;

    -- RTL assertions
    if high_arriving & emit_active & !(advance & emit_final) then
      error "upper staging captured while its group is leaving";
    endif;
    if advance & low_ahead & emit_index != TONES - 1 then
      error "lower staging captured before tone 2 left";
    endif;
    if advance & vector_valid & skid_valid & !ready_q then
      error "vector register overwritten";
    endif;
    if (low_arriving | high_arriving) & vector_valid & skid_valid then
      error "read data captured while the output stage is full";
    endif;

    -- tone leaving the staging
    undefine produced;
    if advance then
      if emit_index = TONES - 1 & low_ahead & NAIVE_NO_CARRY = 0 then
        lower_tag := carry_tag;
      else
        lower_tag := low_tag;
      endif;
      group_of_tone := vector_tone / TONES;
      if NAIVE_SHARED_TAG = 1 then
        produced.slot := read_slot;
        produced.probe_ok := read_probe = read_slot;
      elsif FAULT_SHARED_PROBE = 1 then
        produced.slot := emit_slot;
        produced.probe_ok := read_probe = emit_slot;
      else
        produced.slot := emit_slot;
        produced.probe_ok := emit_probe = emit_slot;
      endif;
      produced.index := vector_tone;
      produced.first := emit_first & emit_index = 0;
      produced.last := emit_last & emit_final;
      produced.data_ok := same_tag(lower_tag, produced.slot, group_of_tone)
                          & same_tag(high_tag, produced.slot, group_of_tone)
                          & emit_rotation = group_of_tone
                          & emit_index = vector_tone % TONES;
    endif;

    -- output register, skid, vector register
    skid_load := vector_valid & (skid_valid ? ready_q : !ready_q);
    if NAIVE_VALID_GATED = 0 then
      out_valid := ready_q & (skid_valid | vector_valid);
    elsif ready_q then
      out_valid := skid_valid | vector_valid;
    endif;
    if ready_q then
      if skid_valid then
        out := skid;
      elsif vector_valid then
        out := vector;
      endif;
    endif;
    if !out_valid then
      clear_vector(out);
    endif;
    new_vector_valid := advance | (vector_valid & skid_valid & !ready_q);
    new_skid_valid := skid_valid ? (!ready_q | vector_valid) : (vector_valid & !ready_q);
    if skid_load then
      skid := vector;
    endif;
    if advance then
      vector := produced;
    endif;
    vector_valid := new_vector_valid;
    skid_valid := new_skid_valid;
    if !vector_valid then
      clear_vector(vector);
    endif;
    if !skid_valid then
      clear_vector(skid);
    endif;

    -- tone number of the next vector
    if high_arriving & next_first then
      vector_tone := 0;
    elsif advance then
      if emit_final & emit_last then
        undefine vector_tone;
      else
        vector_tone := vector_tone + 1;
      endif;
    endif;

    -- emission state and the group copies
    if high_arriving then
      emit_active := true;
      emit_index := 0;
      emit_slot := read_slot;
      emit_probe := read_probe;
      emit_rotation := next_rotation;
      emit_tone_last := next_tone_last;
      emit_first := next_first;
      emit_last := next_last;
      if next_last & NAIVE_SHARED_TAG = 0 & FAULT_SHARED_PROBE = 0 then
        undefine read_probe;
      endif;
    elsif advance then
      if emit_final then
        emit_active := false;
      else
        emit_index := emit_index + 1;
      endif;
    endif;

    -- staging captures the read of the last cycle
    if low_arriving then
      if isundefined(low_tag) then
        undefine carry_tag;
      else
        carry_tag := low_tag;
      endif;
      low_tag := data_tag;
      low_ahead := true;
    elsif high_arriving then
      low_ahead := false;
    endif;
    if high_arriving then
      high_tag := data_tag;
    endif;
    if probe_arriving then
      read_probe := probe_tag;
    endif;

    -- group description at the B read
    if read_issue & read_high then
      next_rotation := read_group;
      next_tone_last := read_final ? slot_last[read_slot] % TONES : TONES - 1;
      next_first := read_group = 0;
      if FAULT_LAST_FROM_SIZE = 1 then
        next_last := read_group = GROUPS - 1;
      else
        next_last := read_final;
      endif;
    else
      undefine next_rotation;
      undefine next_tone_last;
      undefine next_first;
      undefine next_last;
    endif;

    -- bank and probe reads
    if read_issue then
      data_tag := tag_of(address_slot, read_group);
    else
      undefine data_tag;
    endif;
    if probe_read then
      probe_tag := address_slot;
    else
      undefine probe_tag;
    endif;
    low_arriving := read_issue & !read_high;
    high_arriving := read_issue & read_high;
    probe_arriving := probe_read;

    if take then
      read_slot := offer_slot;
      offer_valid := false;
      offer_slot := (offer_slot + 1) % SLOTS;
    endif;
    if take then
      read_active := true;
    elsif read_issue & read_final then
      read_active := false;
    endif;
    if read_issue & read_high then
      read_group := read_final ? 0 : read_group + 1;
    endif;
    if read_issue then
      read_high := !read_high;
    endif;
    if offer then
      offer_valid := true;
    endif;

    -- idle fields
    if !read_active & !high_arriving & NAIVE_SHARED_TAG = 0 then
      undefine read_slot;
    endif;
    if !emit_active then
      undefine emit_index;
      undefine emit_slot;
      undefine emit_probe;
      undefine emit_rotation;
      undefine emit_tone_last;
      undefine emit_first;
      undefine emit_last;
      undefine high_tag;
    endif;
    if !emit_active & !low_ahead then
      undefine low_tag;
    endif;
    if !(emit_active & low_ahead) then
      undefine carry_tag;
    endif;

    -- write buffers: reads have priority, a write into an empty buffer in a free cycle goes straight through
    for b: Bank do
      direct := !read_issue & occupancy[b] = 0 & write_q[b];
      push := write_q[b] & !direct;
      drain := !read_issue & occupancy[b] > 0;
      if push & occupancy[b] = WBUF_DEPTH & !drain then
        error "write buffer overflow";
      endif;
      occupancy[b] := occupancy[b] + (push ? 1 : 0) - (drain ? 1 : 0);
      write_q[b] := next_writes[b];
      if next_writes[b] then
        gap[b] := 1;
      elsif gap[b] < WRITE_GAP then
        gap[b] := gap[b] + 1;
      endif;
    endfor;

    if NAIVE_STALL_FLAG = 1 then
      stall_q := !ready_q;
    endif;

    -- clock gate enables from the next state. The ready flop still holds this cycle's value
    -- here, and an offered slot opens the gates without the room check.
    room := room_now();
    gate_read := (read_active & room) | offer_valid;
    if NAIVE_GATE_WAITS_FOR_READY = 1 then
      gate_read := gate_read & ready_q;
    endif;
    for b: Bank do
      gate_open[b] := gate_read | occupancy[b] > 0 | write_q[b];
    endfor;
    probe_gate_open := (read_active & room & !read_high & read_group = 0) | offer_valid;

    -- ready pin to flop
    ready_prev := ready_q;
    ready_q := ready_in;
  endrule;
endruleset;

ruleset last0: LastIndex; last1: LastIndex do
  startstate
    slot_last[0] := last0;
    slot_last[1] := last1;
    offer_valid := false;
    offer_slot := 0;
    ready_q := false;
    ready_prev := false;
    if NAIVE_STALL_FLAG = 1 then
      stall_q := true;
    else
      undefine stall_q;
    endif;
    read_active := false;
    undefine read_slot;
    read_group := 0;
    read_high := false;
    undefine read_probe;
    low_arriving := false;
    high_arriving := false;
    probe_arriving := false;
    undefine data_tag;
    undefine probe_tag;
    undefine next_rotation;
    undefine next_tone_last;
    undefine next_first;
    undefine next_last;
    undefine low_tag;
    undefine high_tag;
    undefine carry_tag;
    low_ahead := false;
    emit_active := false;
    undefine emit_index;
    undefine emit_slot;
    undefine emit_probe;
    undefine emit_rotation;
    undefine emit_tone_last;
    undefine emit_first;
    undefine emit_last;
    undefine vector_tone;
    vector_valid := false;
    clear_vector(vector);
    skid_valid := false;
    clear_vector(skid);
    out_valid := false;
    clear_vector(out);
    expect_slot := 0;
    expect_index := 0;
    in_slot := false;
    for b: Bank do
      occupancy[b] := 0;
      gap[b] := WRITE_GAP;
      write_q[b] := false;
      gate_open[b] := false;
    endfor;
    probe_gate_open := false;
  endstartstate;
endruleset;

invariant "rate: a vector in every cycle of a slot whose ready two cycles earlier was high"
  !(in_slot & ready_prev & !out_valid);

invariant "a bank is read or written only with its clock gate open"
  forall b: Bank do
    !(read_issue_now() | occupancy[b] > 0 | write_q[b]) | gate_open[b]
  endforall;

invariant "the probe SRAM is read only with its clock gate open"
  !(read_issue_now() & !read_high & read_group = 0) | probe_gate_open;

liveness "a vector can always be delivered"
  out_valid;

liveness "write buffers can always drain"
  forall b: Bank do occupancy[b] = 0 endforall;
