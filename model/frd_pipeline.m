-- Shard pipeline from the input FIFO head to the window, one rule firing per clock edge
--
-- Cut to run in a few minutes, the model leaves out the following. The input FIFO is
-- seen only at its head, and completions enter the shard completion register directly,
-- in any cycle after their operation left the output register, so the completion port
-- register and the worker latency are not modeled. Erroneous completions, issue_enable
-- and configuration writes are left out. Requests are a READ of page 0, a WRITE of
-- page 1 or a metadata operation, so an overlapping READ and WRITE pair and ranges of
-- more than one page are not checked here. With two nodes and two CAM entries a CAM
-- miss never waits; make model also runs the model with one CAM entry for that wait,
-- and with READS_PASS set for the ECO revision. The drain property (liveness) takes
-- about 13 minutes and is run by make model-liveness, not by make model.

-- Sizes
const
  NODES: 2;
  SLOTS: 3;
  CAM_ENTRIES: 2;
  WINDOW: 2;
  PAGES: 2;
  STAMPS: 8;
  HALF_STAMPS: 4;
  KINDS: 3;

-- Each switch below is true in the design. Setting one false brings back the hazard
-- it closes, and the checker must then fail.
const
  LINK_BYPASS: true;
  MASK_COMPLETING: true;
  STAMP_WAIT: true;
  SLOT_WAIT: true;
  PASS_UNWRITTEN_HEAD: true;
  RESERVE_ADMISSIONS: true;

-- ECO revision: overlapping READs of one node pass each other
const
  READS_PASS: false;

type
  Node: scalarset(NODES);
  Slot: scalarset(SLOTS);
  CamIndex: scalarset(CAM_ENTRIES);
  CamChoice: record
    found: boolean;
    index: CamIndex;
  end;
  SlotChoice: record
    found: boolean;
    index: Slot;
  end;
  Entry: 0..WINDOW-1;
  EntryChoice: -1..WINDOW-1;
  EntryCount: 0..WINDOW+2;
  -- Stamps are kept as their distance behind the next stamp, which the design's
  -- comparisons depend on alone.
  Stamp: 0..STAMPS-1;
  Page: 0..PAGES-1;
  Kind: enum { READ, WRITE, META };

  Request: record
    node: Node;
    kind: Kind;
    page: Page;
  end;

  Link: record
    next: Slot;
    stamp: Stamp;
    meta: boolean;
  end;

  CamEntry: record
    valid: boolean;
    node: Node;
    head: Slot;
    head_stamp: Stamp;
    head_meta: boolean;
    has_second: boolean;
    second: Slot;
    second_stamp: Stamp;
    second_meta: boolean;
    tail: Slot;
  end;

  Phase: enum { WAITING, SELECTED, DISPATCHED, COMPLETING };

  WindowEntry: record
    valid: boolean;
    phase: Phase;
    op: Request;
  end;

  Shard: record
    fifo_valid: boolean;
    fifo_op: Request;

    -- arrival register, holding the SRAM write
    arr_valid: boolean;
    arr_slot: Slot;
    arr_op: Request;
    arr_stamp: Stamp;
    arr_link: boolean;
    arr_tail: Slot;
    last_read: boolean;

    free: array[Slot] of boolean;
    desc: array[Slot] of Request;
    link: array[Slot] of Link;
    cam: array[CamIndex] of CamEntry;

    -- admission read data, then its register
    read_valid: boolean;
    read_op: Request;
    data_valid: boolean;
    data_op: Request;

    win: array[Entry] of WindowEntry;
    dep: array[Entry] of array[Entry] of boolean;
    age: array[Entry] of array[Entry] of boolean;
    out_valid: boolean;
    out_entry: Entry;

    -- rule guard, derived from the state above
    head_free_next: boolean;

    -- reference state, not in the design
    queued_op: array[Slot] of Request;
    queued_older: array[Slot] of array[Slot] of boolean;
    admitted_older: array[Entry] of array[Entry] of boolean;
  end;

var
  st: Shard;

-- Ordering rules
function conflict(a: Request; b: Request): boolean;
begin
  if a.node != b.node then
    return false;
  end;
  if a.kind = META | b.kind = META then
    return true;
  end;
  if a.page != b.page then
    return false;
  end;
  if READS_PASS & a.kind = READ & b.kind = READ then
    return false;
  end;
  return true;
end;

-- Node hold
function held(var p: Shard; c: CamIndex): boolean;
begin
  for e: Entry do
    if p.win[e].valid & p.win[e].op.node = p.cam[c].node then
      if p.cam[c].head_meta then
        return true;
      end;
      if p.win[e].op.kind = META & p.win[e].phase = WAITING then
        return true;
      end;
    end;
  end;
  return false;
end;

function head_unwritten(var p: Shard; c: CamIndex): boolean;
begin
  return p.arr_valid & p.arr_slot = p.cam[c].head;
end;

function eligible(var p: Shard; c: CamIndex): boolean;
begin
  if !p.cam[c].valid then
    return false;
  end;
  if held(p, c) then
    return false;
  end;
  if PASS_UNWRITTEN_HEAD & head_unwritten(p, c) then
    return false;
  end;
  return true;
end;

function window_used(var p: Shard): EntryCount;
var count: EntryCount;
begin
  count := 0;
  for e: Entry do
    if p.win[e].valid then
      count := count + 1;
    end;
  end;
  if RESERVE_ADMISSIONS then
    if p.read_valid then
      count := count + 1;
    end;
    if p.data_valid then
      count := count + 1;
    end;
  end;
  return count;
end;

-- Admission candidate: the oldest eligible head by stamp
function admission_candidate(var p: Shard): CamChoice;
var best: CamChoice;
begin
  undefine best;
  best.found := false;
  if window_used(p) >= WINDOW then
    return best;
  end;
  for c: CamIndex do
    if eligible(p, c) then
      if !best.found then
        best.found := true;
        best.index := c;
      elsif p.cam[c].head_stamp > p.cam[best.index].head_stamp then
        best.index := c;
      end;
    end;
  end;
  return best;
end;

-- Port turns: when both wait, the side that did not use the macros last goes
function read_goes(var p: Shard; candidate: CamChoice): boolean;
begin
  return candidate.found & (!p.arr_valid | !p.last_read);
end;

function cam_hit(var p: Shard; n: Node): CamChoice;
var result: CamChoice;
begin
  undefine result;
  result.found := false;
  for c: CamIndex do
    if p.cam[c].valid & p.cam[c].node = n then
      result.found := true;
      result.index := c;
    end;
  end;
  return result;
end;

function cam_free(var p: Shard): CamChoice;
var result: CamChoice;
begin
  undefine result;
  result.found := false;
  for c: CamIndex do
    if !p.cam[c].valid then
      result.found := true;
      result.index := c;
    end;
  end;
  return result;
end;

function slot_free(var p: Shard): SlotChoice;
var result: SlotChoice;
begin
  undefine result;
  result.found := false;
  for s: Slot do
    if p.free[s] then
      result.found := true;
      result.index := s;
    end;
  end;
  return result;
end;

function stamp_blocked(var p: Shard): boolean;
begin
  for c: CamIndex do
    if p.cam[c].valid & p.cam[c].head_stamp >= HALF_STAMPS then
      return true;
    end;
  end;
  return false;
end;

-- FIFO head taken at this edge
function arrival_goes(var p: Shard; writing: boolean): boolean;
var hit: CamChoice;
var spare: CamChoice;
var slot: SlotChoice;
begin
  if !p.fifo_valid then
    return false;
  end;
  hit := cam_hit(p, p.fifo_op.node);
  spare := cam_free(p);
  slot := slot_free(p);
  if p.arr_valid & !writing then
    return false;
  end;
  if !hit.found & !spare.found then
    return false;
  end;
  if SLOT_WAIT & !slot.found then
    return false;
  end;
  if STAMP_WAIT & stamp_blocked(p) then
    return false;
  end;
  return true;
end;

-- Issue select from the registered rows
function entry_ready(var p: Shard; i: Entry): boolean;
begin
  if !p.win[i].valid then
    return false;
  end;
  if p.win[i].phase != WAITING then
    return false;
  end;
  return forall j: Entry do !p.dep[i][j] end;
end;

function select_entry(var p: Shard): EntryChoice;
begin
  for i: Entry do
    if entry_ready(p, i) & !(exists j: Entry do j != i & entry_ready(p, j) & p.age[i][j] end) then
      return i;
    end;
  end;
  return -1;
end;

-- Reference readiness from the admitted order
function reference_ready(var p: Shard; i: Entry): boolean;
begin
  if !p.win[i].valid | p.win[i].phase != WAITING then
    return false;
  end;
  for j: Entry do
    if j != i & p.win[j].valid then
      if p.admitted_older[i][j] & conflict(p.win[j].op, p.win[i].op) then
        return false;
      end;
    end;
  end;
  return true;
end;

function reference_select(var p: Shard): EntryChoice;
begin
  for i: Entry do
    if reference_ready(p, i) then
      if !(exists j: Entry do j != i & reference_ready(p, j) & p.admitted_older[i][j] end) then
        return i;
      end;
    end;
  end;
  return -1;
end;

function window_free_entry(var p: Shard): EntryChoice;
begin
  for e: Entry do
    if !p.win[e].valid then
      return e;
    end;
  end;
  return -1;
end;

-- Requests: a READ of page 0, a WRITE of page 1 or a metadata operation
function make_request(n: Node; kind: 0..KINDS-1): Request;
var op: Request;
begin
  op.node := n;
  if kind = 0 then
    op.kind := READ;
    op.page := 0;
  elsif kind = 1 then
    op.kind := WRITE;
    op.page := 1;
  else
    op.kind := META;
    undefine op.page;
  end;
  return op;
end;

function mask_bit(mask: 0..(1 << WINDOW) - 1; e: Entry): boolean;
begin
  return ((mask >> e) & 1) = 1;
end;

function completion_mask_legal(var p: Shard; mask: 0..(1 << WINDOW) - 1): boolean;
begin
  for e: Entry do
    if mask_bit(mask, e) & !(p.win[e].valid & p.win[e].phase = DISPATCHED) then
      return false;
    end;
  end;
  return true;
end;

-- Queue structure: each valid CAM entry chains its node's queued slots in arrival order
function queues_consistent(var p: Shard): boolean;
var seen: array[Slot] of boolean;
var x: Slot;
var next: Slot;
var steps: 0..SLOTS+1;
var done: boolean;
begin
  for s: Slot do
    seen[s] := false;
  end;
  for c: CamIndex do
    if p.cam[c].valid then
      if (exists d: CamIndex do d != c & p.cam[d].valid & p.cam[d].node = p.cam[c].node end) then
        return false;
      end;
      x := p.cam[c].head;
      steps := 0;
      done := false;
      while !done do
        if p.free[x] | seen[x] | steps = SLOTS then
          return false;
        end;
        if p.queued_op[x].node != p.cam[c].node then
          return false;
        end;
        seen[x] := true;
        steps := steps + 1;
        if x = p.cam[c].tail then
          if x = p.cam[c].head & p.cam[c].has_second then
            return false;
          end;
          done := true;
        else
          if x = p.cam[c].head then
            if !p.cam[c].has_second then
              return false;
            end;
            next := p.cam[c].second;
          elsif p.arr_valid & p.arr_link & p.arr_tail = x then
            next := p.arr_slot;
          else
            if isundefined(p.link[x].next) then
              return false;
            end;
            next := p.link[x].next;
          end;
          if p.free[next] | !p.queued_older[next][x] then
            return false;
          end;
          x := next;
        end;
      end;
      if p.cam[c].head_meta != (p.queued_op[p.cam[c].head].kind = META) then
        return false;
      end;
    end;
  end;
  for s: Slot do
    if !p.free[s] & !seen[s] then
      return false;
    end;
  end;
  return true;
end;

function drained(var p: Shard): boolean;
begin
  return !p.fifo_valid & !p.arr_valid & !p.read_valid & !p.data_valid & !p.out_valid
    & (forall c: CamIndex do !p.cam[c].valid end)
    & (forall e: Entry do !p.win[e].valid end);
end;

procedure free_slot(s: Slot);
begin
  st.free[s] := true;
  undefine st.desc[s];
  undefine st.link[s];
  undefine st.queued_op[s];
  undefine st.queued_older[s];
  for t: Slot do
    undefine st.queued_older[t][s];
  end;
end;

procedure clear_cam(c: CamIndex);
begin
  undefine st.cam[c];
  st.cam[c].valid := false;
end;

procedure clear_second(c: CamIndex);
begin
  st.cam[c].has_second := false;
  undefine st.cam[c].second;
  undefine st.cam[c].second_stamp;
  undefine st.cam[c].second_meta;
end;

-- Every stored stamp falls one further behind at each arrival
procedure age_stamps();
begin
  for c: CamIndex do
    if st.cam[c].valid then
      st.cam[c].head_stamp := (st.cam[c].head_stamp + 1) % STAMPS;
      if st.cam[c].has_second then
        st.cam[c].second_stamp := (st.cam[c].second_stamp + 1) % STAMPS;
      end;
    end;
  end;
  for s: Slot do
    if !isundefined(st.link[s].stamp) then
      st.link[s].stamp := (st.link[s].stamp + 1) % STAMPS;
    end;
  end;
  if st.arr_valid then
    st.arr_stamp := (st.arr_stamp + 1) % STAMPS;
  end;
end;

procedure clock_edge(arrival_offered: boolean; offered: Request;
                     iss_ready: boolean; completions: 0..(1 << WINDOW) - 1);
var p: Shard;
var take: boolean;
var selected: EntryChoice;
var expected: EntryChoice;
var load: boolean;
var k: EntryChoice;
var candidate: CamChoice;
var reading: boolean;
var writing: boolean;
var arriving: boolean;
var c: CamIndex;
var hit: CamChoice;
var head: Slot;
var second: Slot;
var next: Link;
var emptied: boolean;
var slot: SlotChoice;
var op: Request;
begin
  p := st;
  take := iss_ready & p.out_valid;
  candidate := admission_candidate(p);
  reading := read_goes(p, candidate);
  writing := p.arr_valid & !reading;
  arriving := arrival_goes(p, writing);

  -- Issue select
  load := !p.out_valid | take;
  selected := select_entry(p);
  expected := reference_select(p);
  if load then
    assert selected = expected "issue select differs from oldest ready by admission order";
  end;
  if take then
    st.win[p.out_entry].phase := DISPATCHED;
    st.out_valid := false;
    undefine st.out_entry;
  end;
  if load & selected != -1 then
    for j: Entry do
      if j != selected & p.win[j].valid then
        if p.admitted_older[selected][j] then
          assert !conflict(p.win[j].op, p.win[selected].op) "conflicting operations outstanding together";
        end;
      end;
    end;
    st.win[selected].phase := SELECTED;
    st.out_valid := true;
    st.out_entry := selected;
  end;

  -- Completions in the shard completion register free their entries
  for j: Entry do
    if p.win[j].valid & p.win[j].phase = COMPLETING then
      st.win[j].valid := false;
      undefine st.win[j].phase;
      undefine st.win[j].op;
      undefine st.dep[j];
      undefine st.age[j];
      undefine st.admitted_older[j];
    end;
  end;

  -- Window write with its dependency and age rows. The age row is not masked with
  -- the completing entries: such a bit is never read, since the select compares
  -- ready entries only, and it is cleared when the entry is reused.
  k := -1;
  if p.data_valid then
    k := window_free_entry(p);
    assert k != -1 "admission into a full window";
    st.win[k].valid := true;
    st.win[k].phase := WAITING;
    st.win[k].op := p.data_op;
    for j: Entry do
      if j = k | !p.win[j].valid then
        st.dep[k][j] := false;
        st.age[k][j] := false;
        undefine st.admitted_older[k][j];
      else
        st.dep[k][j] := conflict(p.win[j].op, p.data_op) & !(MASK_COMPLETING & p.win[j].phase = COMPLETING);
        st.age[k][j] := true;
        if p.win[j].phase = COMPLETING then
          undefine st.admitted_older[k][j];
        else
          st.admitted_older[k][j] := true;
        end;
      end;
    end;
    st.admitted_older[k][k] := false;
    for i: Entry do
      if i != k & st.win[i].valid then
        st.age[i][k] := false;
        st.admitted_older[i][k] := false;
      end;
    end;
  end;

  -- Column clears win over the new row
  for j: Entry do
    if p.win[j].valid & p.win[j].phase = COMPLETING then
      for i: Entry do
        if st.win[i].valid & (MASK_COMPLETING | i != k) then
          st.dep[i][j] := false;
        end;
      end;
    end;
  end;

  -- New completions into the shard completion register
  for j: Entry do
    if mask_bit(completions, j) then
      st.win[j].phase := COMPLETING;
    end;
  end;

  -- Admission pipeline registers
  st.data_valid := p.read_valid;
  if p.read_valid then
    st.data_op := p.read_op;
  else
    undefine st.data_op;
  end;
  st.read_valid := reading;
  undefine st.read_op;

  -- SRAM write from the arrival register. A link write to a slot that was freed
  -- meanwhile is dropped here, so that any later read of it shows as unwritten.
  if writing then
    st.desc[p.arr_slot] := p.arr_op;
    if p.arr_link & !p.free[p.arr_tail] then
      st.link[p.arr_tail].next := p.arr_slot;
      st.link[p.arr_tail].stamp := p.arr_stamp;
      st.link[p.arr_tail].meta := p.arr_op.kind = META;
    end;
    st.arr_valid := false;
    undefine st.arr_slot;
    undefine st.arr_op;
    undefine st.arr_stamp;
    undefine st.arr_link;
    undefine st.arr_tail;
  end;
  st.last_read := reading;

  -- Admission read of the head descriptor and the second slot's link
  emptied := false;
  if reading then
    c := candidate.index;
    head := p.cam[c].head;
    assert !isundefined(p.desc[head].node) "admission read a descriptor that was never written";
    assert p.desc[head] = p.queued_op[head] "admission read a descriptor other than the one queued";
    for s: Slot do
      if s != head & !p.free[s] then
        if p.queued_op[s].node = p.cam[c].node then
          assert !p.queued_older[head][s] "admission out of order within a node";
        end;
      end;
    end;
    for d: CamIndex do
      if d != c & eligible(p, d) then
        assert !p.queued_older[head][p.cam[d].head] "admission passed over an older eligible head";
      end;
    end;
    st.read_op := p.desc[head];
    free_slot(head);

    if !p.cam[c].has_second then
      clear_cam(c);
      emptied := true;
    else
      second := p.cam[c].second;
      st.cam[c].head := second;
      st.cam[c].head_stamp := p.cam[c].second_stamp;
      st.cam[c].head_meta := p.cam[c].second_meta;
      if second = p.cam[c].tail then
        if arriving then
          hit := cam_hit(p, p.fifo_op.node);
        else
          hit.found := false;
        end;
        if !LINK_BYPASS & arriving & hit.found & hit.index = c then
          -- without the bypass the link of the tail is taken before it is written
          assert !isundefined(p.link[second].next) "admission took an unwritten link";
          st.cam[c].has_second := true;
          st.cam[c].second := p.link[second].next;
          st.cam[c].second_stamp := p.link[second].stamp;
          st.cam[c].second_meta := p.link[second].meta;
        else
          clear_second(c);
        end;
      else
        if LINK_BYPASS & p.arr_valid & p.arr_link & p.arr_tail = second then
          next.next := p.arr_slot;
          next.stamp := p.arr_stamp;
          next.meta := p.arr_op.kind = META;
        else
          assert !isundefined(p.link[second].next) "admission took an unwritten link";
          next := p.link[second];
        end;
        st.cam[c].second := next.next;
        st.cam[c].second_stamp := next.stamp;
        st.cam[c].second_meta := next.meta;
      end;
    end;
  end;

  -- Arrival: CAM lookup, slot and stamp
  if arriving then
    op := p.fifo_op;
    slot := slot_free(p);
    if !slot.found then
      -- without the wait the allocator's empty search returns a queued slot
      for s: Slot do
        slot.index := s;
      end;
    end;
    assert p.free[slot.index] "slot allocated while it is queued";
    hit := cam_hit(p, op.node);
    st.arr_valid := true;
    st.arr_slot := slot.index;
    st.arr_op := op;
    st.arr_stamp := 0;
    st.arr_link := false;
    undefine st.arr_tail;
    if hit.found then
      if p.cam[hit.index].has_second then
        st.arr_link := true;
        st.arr_tail := p.cam[hit.index].tail;
      end;
    end;
    if !hit.found | (emptied & hit.index = candidate.index & LINK_BYPASS) then
      if hit.found then
        c := hit.index;
      else
        hit := cam_free(p);
        c := hit.index;
      end;
      undefine st.cam[c];
      st.cam[c].valid := true;
      st.cam[c].node := op.node;
      st.cam[c].head := slot.index;
      st.cam[c].head_stamp := 0;
      st.cam[c].head_meta := op.kind = META;
      clear_second(c);
      st.cam[c].tail := slot.index;
    elsif emptied & hit.index = candidate.index then
      -- without the bypass the append lands on an entry that is being freed
      clear_cam(hit.index);
    elsif !st.cam[hit.index].has_second then
      c := hit.index;
      st.cam[c].has_second := true;
      st.cam[c].second := slot.index;
      st.cam[c].second_stamp := 0;
      st.cam[c].second_meta := op.kind = META;
      st.cam[c].tail := slot.index;
    else
      st.cam[hit.index].tail := slot.index;
    end;

    st.free[slot.index] := false;
    undefine st.desc[slot.index];
    undefine st.link[slot.index];
    st.queued_op[slot.index] := op;
    for t: Slot do
      if t != slot.index & !st.free[t] then
        st.queued_older[slot.index][t] := true;
        st.queued_older[t][slot.index] := false;
      else
        undefine st.queued_older[slot.index][t];
      end;
    end;
    st.queued_older[slot.index][slot.index] := false;
    age_stamps();
  end;

  -- Next FIFO head
  if arriving | !p.fifo_valid then
    if arrival_offered then
      st.fifo_valid := true;
      st.fifo_op := offered;
    else
      st.fifo_valid := false;
      undefine st.fifo_op;
    end;
  end;
  candidate := admission_candidate(st);
  st.head_free_next := !st.fifo_valid | arrival_goes(st, st.arr_valid & !read_goes(st, candidate));
end;

startstate
begin
  undefine st;
  st.fifo_valid := false;
  st.arr_valid := false;
  st.last_read := false;
  for s: Slot do
    st.free[s] := true;
  end;
  for c: CamIndex do
    st.cam[c].valid := false;
  end;
  st.read_valid := false;
  st.data_valid := false;
  for e: Entry do
    st.win[e].valid := false;
  end;
  st.out_valid := false;
  st.head_free_next := true;
end;

ruleset iss_ready: boolean; completions: 0..(1 << WINDOW) - 1 do
  rule "clock edge"
    (!iss_ready | st.out_valid) & completion_mask_legal(st, completions)
  ==>
  var offered: Request;
  begin
    undefine offered;
    clock_edge(false, offered, iss_ready, completions);
  end;

  ruleset n: Node; kind: 0..KINDS-1 do
    rule "clock edge, new FIFO head"
      (!iss_ready | st.out_valid) & completion_mask_legal(st, completions)
      & st.head_free_next
    ==>
    begin
      clock_edge(true, make_request(n, kind), iss_ready, completions);
    end;
  end;
end;

invariant "every queued slot is in exactly one node queue, in arrival order"
  queues_consistent(st);

invariant "window rows refer only to valid entries"
  forall i: Entry do
    st.win[i].valid -> forall j: Entry do st.dep[i][j] -> st.win[j].valid end
  end;
