-- Messages between the ingress port, one shard, the dispatch port, its worker and the AXI slave
--
-- Each rule is one step of one unit, so every interleaving is explored. The model leaves
-- out a second port, shard, column and worker, and the order between ingress ports. Every
-- two operations of one node conflict, since range and class checks are in the pipeline
-- model. The configuration bus is one step, there is one control register, and strobes,
-- address decode and unmapped addresses are left out. There is at most one core reset
-- and one AXI reset per path. The minimum reset length is modeled as guards on the
-- release of each reset: wires and handshakes that the length must clear have drained.
-- The AXI side never stops, so the deadlock check of the checker can not see a stuck
-- request path, and the two liveness properties at the end cover it instead.

-- Sizes
const
  TAGS: 3;
  NODES: 2;
  FIFO_DEPTH: 2;
  WINDOW: 2;
  COLUMN_DEPTH: 2;
  WORKER_BUFFER: 2;
  -- The counter saturates one above the buffer size, as 15 stands above 8 in the design
  CREDIT_LIMIT: 3;
  CORE_RESETS: 1;
  AXI_RESETS: 1;

-- Each switch below is true in the design. Setting one false brings back the hazard
-- it closes, and the checker must then fail.
const
  CREDITS_START_AT_ZERO: true;
  WORKER_WAITS_FOR_CORE: true;
  AXI_RESET_OUTLASTS_ACCESS: true;
  CORE_RESET_SEEN_BY_SLAVE: true;

type
  Tag: scalarset(TAGS);
  Node: scalarset(NODES);
  Entry: 0..WINDOW-1;
  FifoIndex: 0..FIFO_DEPTH-1;
  ColumnIndex: 0..COLUMN_DEPTH-1;
  BufferIndex: 0..WORKER_BUFFER-1;

  Request: record
    tag: Tag;
    node: Node;
  end;

  Dispatch: record
    slot: Entry;
    tag: Tag;
  end;

  Phase: enum { WAITING, SELECTED, ISSUED };

  WindowEntry: record
    valid: boolean;
    phase: Phase;
    op: Request;
  end;

  ResetState: enum { ACTIVE, RESET_PENDING, IN_RESET };

  SlaveState: enum { SLAVE_IDLE, SLAVE_WAIT, SLAVE_RESPOND };
  CoreAccess: enum { ACCESS_IDLE, ACCESS_BUSY, ACCESS_ACK };

var
  -- resets
  core_reset: boolean;
  worker_reset: ResetState;
  core_resets_left: 0..CORE_RESETS;
  axi_reset: boolean;
  axi_resets_left: 0..AXI_RESETS;

  -- ingress side
  port_valid: boolean;
  port_op: Request;
  bus_valid: boolean;
  bus_op: Request;
  fifo_credit: 0..FIFO_DEPTH;
  fifo: array[FifoIndex] of Request;
  fifo_count: 0..FIFO_DEPTH;
  fifo_credit_wire: 0..FIFO_DEPTH;

  -- shard window and issue
  win: array[Entry] of WindowEntry;
  older: array[Entry] of array[Entry] of boolean;
  out_valid: boolean;
  out_entry: Entry;
  completing: array[Entry] of boolean;

  -- east end
  column_credit: 0..COLUMN_DEPTH;
  column: array[ColumnIndex] of Dispatch;
  column_count: 0..COLUMN_DEPTH;
  column_credit_wire: 0..COLUMN_DEPTH;
  dispatch_credit: 0..CREDIT_LIMIT;

  -- worker
  buffer: array[BufferIndex] of Dispatch;
  buffer_count: 0..WORKER_BUFFER;
  busy: array[Entry] of Dispatch;
  busy_valid: array[Entry] of boolean;
  credits_to_announce: 0..WORKER_BUFFER;
  credit_wire: 0..2 * WORKER_BUFFER;

  -- AXI slave, aclk side, and its core side
  slave: SlaveState;
  request_level: boolean;
  request_write: boolean;
  request_data: boolean;
  request_id: boolean;
  response_error: boolean;
  response_data: boolean;
  access: CoreAccess;
  access_write: boolean;
  access_data: boolean;
  access_id: boolean;
  ack_level: boolean;
  ack_data: boolean;
  ack_id: boolean;
  control: boolean;

  -- reference state, not in the design
  live: array[Tag] of boolean;
  outstanding: array[Tag] of boolean;
  arrived_older: array[Tag] of array[Tag] of boolean;
  next_id: boolean;
  transfer_saw_core_reset: boolean;

-- Functions
function fifo_full(): boolean;
begin
  return fifo_count = FIFO_DEPTH;
end;

function window_free(): boolean;
begin
  return exists e: Entry do !win[e].valid end;
end;

function entry_ready(i: Entry): boolean;
begin
  if !win[i].valid | win[i].phase != WAITING then
    return false;
  end;
  for j: Entry do
    if j != i & win[j].valid & older[i][j] & win[j].op.node = win[i].op.node then
      return false;
    end;
  end;
  return true;
end;

function credits_in_flight(): 0..CREDIT_LIMIT + 3 * WORKER_BUFFER + WINDOW;
var count: 0..CREDIT_LIMIT + 3 * WORKER_BUFFER + WINDOW;
begin
  count := dispatch_credit + buffer_count + credit_wire + credits_to_announce;
  return count;
end;

function quiet(): boolean;
begin
  return !port_valid & !bus_valid & fifo_count = 0
    & (forall e: Entry do !win[e].valid end)
    & column_count = 0 & buffer_count = 0
    & (forall e: Entry do !busy_valid[e] end)
    & !core_reset & worker_reset = ACTIVE & credits_to_announce = 0 & credit_wire = 0;
end;

procedure clear_core();
begin
  port_valid := false;
  undefine port_op;
  bus_valid := false;
  undefine bus_op;
  fifo_credit := FIFO_DEPTH;
  undefine fifo;
  fifo_count := 0;
  fifo_credit_wire := 0;
  for e: Entry do
    win[e].valid := false;
    undefine win[e].phase;
    undefine win[e].op;
    completing[e] := false;
  end;
  undefine older;
  out_valid := false;
  undefine out_entry;
  column_credit := COLUMN_DEPTH;
  undefine column;
  column_count := 0;
  column_credit_wire := 0;
  if CREDITS_START_AT_ZERO then
    dispatch_credit := 0;
  else
    dispatch_credit := WORKER_BUFFER;
  end;
  access := ACCESS_IDLE;
  undefine access_write;
  undefine access_data;
  undefine access_id;
  ack_level := false;
  undefine ack_data;
  undefine ack_id;
  control := true;
  for t: Tag do
    outstanding[t] := false;
  end;
end;

procedure clear_worker();
begin
  undefine buffer;
  buffer_count := 0;
  for e: Entry do
    busy_valid[e] := false;
    undefine busy[e];
  end;
  credits_to_announce := 0;
end;

procedure drop_tags();
begin
  for t: Tag do
    live[t] := false;
    outstanding[t] := false;
    undefine arrived_older[t];
  end;
end;

procedure clear_slave();
begin
  slave := SLAVE_IDLE;
  transfer_saw_core_reset := false;
  request_level := false;
  undefine request_write;
  undefine request_data;
  undefine request_id;
  undefine response_error;
  undefine response_data;
end;

startstate
begin
  core_reset := false;
  worker_reset := ACTIVE;
  core_resets_left := CORE_RESETS;
  axi_reset := false;
  axi_resets_left := AXI_RESETS;
  clear_core();
  clear_worker();
  credit_wire := 0;
  credits_to_announce := WORKER_BUFFER;
  clear_slave();
  drop_tags();
  next_id := false;
end;

-- Parser offers a request, taken while the port buffer is free
ruleset t: Tag; n: Node do
  rule "ingress handshake"
    !core_reset & !port_valid & !live[t]
  ==>
  begin
    port_valid := true;
    port_op.tag := t;
    port_op.node := n;
    live[t] := true;
    for u: Tag do
      if u != t & live[u] then
        arrived_older[t][u] := true;
        arrived_older[u][t] := false;
      else
        undefine arrived_older[t][u];
      end;
    end;
    arrived_older[t][t] := false;
  end;
end;

rule "ingress allocator launches to the shard"
  !core_reset & port_valid & !bus_valid & fifo_credit > 0
==>
begin
  fifo_credit := fifo_credit - 1;
  bus_valid := true;
  bus_op := port_op;
  port_valid := false;
  undefine port_op;
end;

rule "shard input FIFO written"
  !core_reset & bus_valid
==>
begin
  assert !fifo_full() "request arrived at a full input FIFO";
  fifo[fifo_count] := bus_op;
  fifo_count := fifo_count + 1;
  bus_valid := false;
  undefine bus_op;
end;

rule "FIFO head admitted to the window"
  !core_reset & fifo_count > 0 & window_free()
==>
var k: Entry;
var found: boolean;
begin
  found := false;
  for e: Entry do
    if !found & !win[e].valid then
      k := e;
      found := true;
    end;
  end;
  win[k].valid := true;
  win[k].phase := WAITING;
  win[k].op := fifo[0];
  for j: Entry do
    if j != k & win[j].valid then
      older[k][j] := true;
      older[j][k] := false;
    else
      undefine older[k][j];
    end;
  end;
  older[k][k] := false;
  for i: FifoIndex do
    if i + 1 < fifo_count then
      fifo[i] := fifo[i + 1];
    end;
  end;
  fifo_count := fifo_count - 1;
  undefine fifo[fifo_count];
  assert fifo_credit_wire < FIFO_DEPTH "input FIFO credit returned twice";
  fifo_credit_wire := fifo_credit_wire + 1;
end;

rule "input FIFO credit reaches the allocator"
  !core_reset & fifo_credit_wire > 0
==>
begin
  fifo_credit_wire := fifo_credit_wire - 1;
  assert fifo_credit < FIFO_DEPTH "input FIFO credit above the FIFO depth";
  fifo_credit := fifo_credit + 1;
end;

ruleset i: Entry do
  rule "oldest ready entry issued to the output register"
    !core_reset & !out_valid & entry_ready(i)
    & !(exists j: Entry do j != i & entry_ready(j) & older[i][j] end)
  ==>
  begin
    win[i].phase := SELECTED;
    out_valid := true;
    out_entry := i;
  end;
end;

rule "column arbiter takes the output register"
  !core_reset & out_valid & column_credit > 0
==>
begin
  column_credit := column_credit - 1;
  assert column_count < COLUMN_DEPTH "column FIFO overrun";
  column[column_count].slot := out_entry;
  column[column_count].tag := win[out_entry].op.tag;
  column_count := column_count + 1;
  win[out_entry].phase := ISSUED;
  out_valid := false;
  undefine out_entry;
end;

rule "column FIFO credit returns"
  !core_reset & column_credit_wire > 0
==>
begin
  column_credit_wire := column_credit_wire - 1;
  assert column_credit < COLUMN_DEPTH "column credit above the FIFO depth";
  column_credit := column_credit + 1;
end;

rule "dispatch to the worker"
  !core_reset & column_count > 0 & dispatch_credit > 0
==>
var d: Dispatch;
begin
  d := column[0];
  for i: ColumnIndex do
    if i + 1 < column_count then
      column[i] := column[i + 1];
    end;
  end;
  column_count := column_count - 1;
  undefine column[column_count];
  column_credit_wire := column_credit_wire + 1;
  dispatch_credit := dispatch_credit - 1;

  for u: Tag do
    if u != d.tag & outstanding[u] then
      for e: Entry do
        if win[e].valid & win[e].op.tag = u then
          assert win[e].op.node != win[d.slot].op.node "conflicting operations outstanding together";
        end;
      end;
    end;
  end;
  for e: Entry do
    if win[e].valid & win[e].op.tag != d.tag & win[e].op.node = win[d.slot].op.node then
      if arrived_older[d.tag][win[e].op.tag] then
        assert win[e].phase = ISSUED "a younger operation of one node dispatched first";
      end;
    end;
  end;
  assert !outstanding[d.tag] "operation dispatched twice";
  outstanding[d.tag] := true;

  if worker_reset != IN_RESET then
    assert buffer_count < WORKER_BUFFER "dispatch overran the worker's input buffer";
    buffer[buffer_count] := d;
    buffer_count := buffer_count + 1;
  end;
end;

-- Worker
rule "worker announces a free entry after its reset"
  worker_reset != IN_RESET & credits_to_announce > 0
==>
begin
  credits_to_announce := credits_to_announce - 1;
  credit_wire := credit_wire + 1;
end;

ruleset e: Entry do
  rule "worker takes a request and returns a credit"
    worker_reset != IN_RESET & buffer_count > 0 & !busy_valid[e]
    & (forall f: Entry do f < e -> busy_valid[f] end)
  ==>
  begin
    busy[e] := buffer[0];
    busy_valid[e] := true;
    for b: BufferIndex do
      if b + 1 < buffer_count then
        buffer[b] := buffer[b + 1];
      end;
    end;
    buffer_count := buffer_count - 1;
    undefine buffer[buffer_count];
    credit_wire := credit_wire + 1;
  end;

  rule "worker completes a request"
    worker_reset != IN_RESET & busy_valid[e]
  ==>
  var d: Dispatch;
  begin
    d := busy[e];
    busy_valid[e] := false;
    undefine busy[e];
    if !core_reset then
      assert win[d.slot].valid & win[d.slot].phase = ISSUED & win[d.slot].op.tag = d.tag
        "completion for an operation that is not outstanding";
      assert !completing[d.slot] "second completion of one operation";
      completing[d.slot] := true;
      outstanding[d.tag] := false;
    end;
  end;

  rule "completion frees its window entry"
    !core_reset & completing[e]
  ==>
  begin
    live[win[e].op.tag] := false;
    undefine arrived_older[win[e].op.tag];
    for t: Tag do
      if live[t] then
        undefine arrived_older[t][win[e].op.tag];
      end;
    end;
    win[e].valid := false;
    undefine win[e].phase;
    undefine win[e].op;
    undefine older[e];
    for i: Entry do
      undefine older[i][e];
    end;
    completing[e] := false;
  end;
end;

rule "dispatch credit reaches the port"
  credit_wire > 0
==>
begin
  credit_wire := credit_wire - 1;
  if !core_reset then
    assert dispatch_credit < CREDIT_LIMIT "credit beyond the saturation limit";
    dispatch_credit := dispatch_credit + 1;
    assert credits_in_flight() <= WORKER_BUFFER "more dispatch credits than worker buffer entries";
  end;
end;

-- Core reset: the block, the parsers and the workers share rst_n
rule "rst_n asserted"
  !core_reset & core_resets_left > 0
==>
begin
  core_resets_left := core_resets_left - 1;
  core_reset := true;
  if slave = SLAVE_WAIT then
    transfer_saw_core_reset := true;
  end;
  clear_core();
  worker_reset := RESET_PENDING;
end;

rule "worker enters reset"
  core_reset & worker_reset = RESET_PENDING
==>
begin
  worker_reset := IN_RESET;
  clear_worker();
end;

rule "core leaves reset"
  core_reset & worker_reset != RESET_PENDING & credit_wire = 0
  & (!CORE_RESET_SEEN_BY_SLAVE | slave != SLAVE_WAIT | axi_reset)
==>
begin
  core_reset := false;
  drop_tags();
end;

rule "worker leaves reset"
  worker_reset = IN_RESET & (!WORKER_WAITS_FOR_CORE | !core_reset)
==>
begin
  worker_reset := ACTIVE;
  credits_to_announce := WORKER_BUFFER;
end;

-- AXI slave, one transfer at a time
ruleset write: boolean; data: boolean do
  rule "slave takes a transfer"
    !axi_reset & !core_reset & slave = SLAVE_IDLE & !ack_level
  ==>
  begin
    slave := SLAVE_WAIT;
    request_level := true;
    request_write := write;
    if write then
      request_data := data;
    else
      undefine request_data;
    end;
    request_id := next_id;
    next_id := !next_id;
  end;
end;

rule "slave takes the core's response"
  !axi_reset & slave = SLAVE_WAIT & ack_level
==>
begin
  assert ack_id = request_id "slave took the response of another transfer";
  assert !transfer_saw_core_reset "transfer cut by a core reset answered OKAY";
  slave := SLAVE_RESPOND;
  request_level := false;
  response_error := false;
  if request_write then
    undefine response_data;
  else
    response_data := ack_data;
  end;
  undefine request_write;
  undefine request_data;
  undefine request_id;
end;

rule "slave sees the core reset"
  !axi_reset & slave = SLAVE_WAIT & core_reset
==>
begin
  slave := SLAVE_RESPOND;
  request_level := false;
  response_error := true;
  response_data := false;
  undefine request_write;
  undefine request_data;
  undefine request_id;
end;

rule "master takes the response"
  !axi_reset & slave = SLAVE_RESPOND
==>
begin
  clear_slave();
end;

rule "core side takes the request"
  !core_reset & access = ACCESS_IDLE & request_level
==>
begin
  access := ACCESS_BUSY;
  access_write := request_write;
  if request_write then
    access_data := request_data;
  end;
  access_id := request_id;
end;

rule "configuration access done"
  !core_reset & access = ACCESS_BUSY
==>
begin
  if access_write then
    control := access_data;
    undefine ack_data;
  else
    ack_data := control;
  end;
  ack_level := true;
  ack_id := access_id;
  access := ACCESS_ACK;
  undefine access_write;
  undefine access_data;
  undefine access_id;
end;

rule "core side drops its acknowledge"
  !core_reset & access = ACCESS_ACK & !request_level
==>
begin
  access := ACCESS_IDLE;
  ack_level := false;
  undefine ack_data;
  undefine ack_id;
end;

rule "aresetn asserted"
  !axi_reset & axi_resets_left > 0
==>
begin
  axi_resets_left := axi_resets_left - 1;
  axi_reset := true;
  clear_slave();
end;

rule "AXI domain leaves reset"
  axi_reset & (!AXI_RESET_OUTLASTS_ACCESS | access != ACCESS_BUSY)
==>
begin
  axi_reset := false;
end;

-- Properties
invariant "input FIFO credits add up to its depth"
  core_reset | fifo_credit + (bus_valid ? 1 : 0) + fifo_count + fifo_credit_wire = FIFO_DEPTH;

invariant "column credits add up to the column FIFO depth"
  core_reset | column_credit + column_count + column_credit_wire = COLUMN_DEPTH;

invariant "dispatch credits match the worker's free entries"
  core_reset | worker_reset != ACTIVE | credits_in_flight() = WORKER_BUFFER;

invariant "each live request is in exactly one place"
  forall t: Tag do
    live[t] & !core_reset ->
      ((port_valid & port_op.tag = t) ? 1 : 0)
      + ((bus_valid & bus_op.tag = t) ? 1 : 0)
      + ((exists i: FifoIndex do i < fifo_count & fifo[i].tag = t end) ? 1 : 0)
      + ((exists e: Entry do win[e].valid & win[e].op.tag = t end) ? 1 : 0) = 1
  end;

liveness "requests always drain"
  quiet();

liveness "the AXI slave always returns to idle"
  slave = SLAVE_IDLE;
