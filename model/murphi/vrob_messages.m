-- ===========================================================================
-- vrob_messages.m  Dispatch, writeback, retire and restart messages
-- ===========================================================================

-- Two lanes, three tags and two elements a lane. Element e is held by lane
-- e mod LANES at index e div LANES, as in the block.

const
  LANES:     2;
  TAGS:      3;
  INDICES:   2;
  ELEMENTS:  4;
  QUEUE:     2;

type
  Lane:       0..LANES-1;
  Tag:        0..TAGS-1;
  Index:      0..INDICES-1;
  Element:    0..ELEMENTS-1;
  Point:      0..ELEMENTS;
  Count:      0..INDICES;
  Occupancy:  0..TAGS;
  Position:   0..QUEUE-1;
  Depth:      0..QUEUE;

  -- core side, the reference for every check
  ElementState: enum { Inactive, Pending, Complete, Faulted };
  UopState:     enum { Idle, Live, Removed };

  CoreUop: record
    state:      UopState;
    vstart:     Point;
    vl:         Point;
    element:    array [Element] of ElementState;
  end;

  -- top to lane path, in order
  MessageKind: enum { Dispatch, Retire, Flush };

  Message: record
    kind:       MessageKind;
    tag:        Tag;
    current:    boolean;   -- ghost: sent for the core's newest uop of the tag
    active:     Count;
  end;

  -- lane entry
  EntryState: enum { Invalid, Valid, Flushed };

  LaneEntry: record
    state:       EntryState;
    current:     boolean;   -- ghost: initialised by the core's newest uop of the tag
    active:      Count;
    completed:   Count;
    row:         array [Index] of boolean;
    fault_valid: boolean;
    fault_index: Index;
  end;

  TopEntry: record
    valid:      boolean;
    vstart:     Point;
  end;

var
  core:          array [Tag] of CoreUop;
  core_head:     Tag;
  core_live:     Occupancy;
  replay:        boolean;
  replay_vstart: Point;
  replay_vl:     Point;

  top:           array [Tag] of TopEntry;
  head:          Tag;

  queue:         array [Lane] of array [Position] of Message;
  queue_depth:   array [Lane] of Depth;

  lane:          array [Lane] of array [Tag] of LaneEntry;

-- ===========================================================================
-- Helpers
-- ===========================================================================

function element_of(l: Lane; j: Index): Element;
begin
  return LANES * j + l;
end;

function next_tag(t: Tag): Tag;
begin
  return (t + 1) % TAGS;
end;

function dispatch_queued(l: Lane; t: Tag): boolean;
begin
  for p: Position do
    if p < queue_depth[l] then
      if queue[l][p].kind = Dispatch & queue[l][p].tag = t then
        return true;
      end;
    end;
  end;
  return false;
end;

-- Eligibility stands for the fixed delay after dispatch. It holds once every
-- lane has initialised the entry, which the pipeline model checks.
function eligible(t: Tag): boolean;
begin
  return !dispatch_queued(0, t) & !dispatch_queued(1, t);
end;

function lane_done(l: Lane; t: Tag): boolean;
begin
  return lane[l][t].state = Valid & lane[l][t].completed = lane[l][t].active;
end;

function lane_fault(l: Lane; t: Tag): boolean;
begin
  return lane[l][t].state = Valid & lane[l][t].fault_valid;
end;

-- head fault position 8j + L of the block, here LANES * j + L
function restart_point(t: Tag): Point;
var
  point: Point;
begin
  point := ELEMENTS;
  for l: Lane do
    if lane_fault(l, t) then
      if element_of(l, lane[l][t].fault_index) < point then
        point := element_of(l, lane[l][t].fault_index);
      end;
    end;
  end;
  return point;
end;

-- no active, incomplete element in [vstart, R) in lane l
function window_done(l: Lane; t: Tag; vstart: Point; point: Point): boolean;
begin
  for j: Index do
    if element_of(l, j) >= vstart & element_of(l, j) < point then
      if !lane[l][t].row[j] then
        return false;
      end;
    end;
  end;
  return true;
end;

procedure push(l: Lane; m: Message);
begin
  assert queue_depth[l] < QUEUE "lane queue overflow";
  queue[l][queue_depth[l]] := m;
  queue_depth[l] := queue_depth[l] + 1;
end;

procedure pop(l: Lane);
begin
  for p: Position do
    if p + 1 < queue_depth[l] then
      queue[l][p] := queue[l][p + 1];
    end;
  end;
  undefine queue[l][queue_depth[l] - 1];
  queue_depth[l] := queue_depth[l] - 1;
end;

-- ===========================================================================
-- Start
-- ===========================================================================

startstate
begin
  undefine core;
  for t: Tag do
    core[t].state := Idle;
    top[t].valid := false;
    undefine top[t].vstart;
  end;
  core_head := 0;
  core_live := 0;
  replay := false;
  undefine replay_vstart;
  undefine replay_vl;
  head := 0;

  undefine queue;
  undefine lane;
  for l: Lane do
    queue_depth[l] := 0;
    for t: Tag do
      lane[l][t].state := Invalid;
    end;
  end;
end;

-- ===========================================================================
-- Dispatch
-- ===========================================================================

-- The core allocates tags in order and the top accepts them. After a
-- restart the first dispatch is the replay of the faulting uop from R.

procedure dispatch(vstart: Point; vl: Point);
var
  t: Tag;
  m: Message;
begin
  t := (core_head + core_live) % TAGS;
  assert core[t].state != Live "core reuses a live tag";
  assert !top[t].valid "dispatch names a valid entry";

  cover "replay while a lane still holds the flush"
    replay & exists p: Position do p < queue_depth[0] & queue[0][p].kind = Flush end;
  cover "tag reused before a lane retired it"
    exists p: Position do p < queue_depth[1] & queue[1][p].kind = Retire & queue[1][p].tag = t end;

  -- what is still in flight for this tag belongs to an older uop
  for l: Lane do
    for p: Position do
      if p < queue_depth[l] then
        if queue[l][p].kind != Flush & queue[l][p].tag = t then
          queue[l][p].current := false;
        end;
      end;
    end;
    if lane[l][t].state = Valid then
      lane[l][t].current := false;
    end;
  end;

  core[t].state := Live;
  core[t].vstart := vstart;
  core[t].vl := vl;
  for e: Element do
    if e >= vstart & e < vl then
      core[t].element[e] := Pending;
    else
      core[t].element[e] := Inactive;
    end;
  end;
  core_live := core_live + 1;
  replay := false;
  undefine replay_vstart;
  undefine replay_vl;

  top[t].valid := true;
  top[t].vstart := vstart;

  m.kind := Dispatch;
  m.tag := t;
  m.current := true;
  for l: Lane do
    m.active := 0;
    for j: Index do
      if element_of(l, j) >= vstart & element_of(l, j) < vl then
        m.active := m.active + 1;
      end;
    end;
    push(l, m);
  end;
end;

-- A fresh uop is either empty or covers every element.
ruleset vl: Point do
  rule "dispatch"
    core_live < TAGS & !replay
    & (vl = 0 | vl = ELEMENTS)
    & queue_depth[0] < QUEUE & queue_depth[1] < QUEUE
  ==>
  begin
    dispatch(0, vl);
  end;
end;

rule "dispatch replay"
  core_live = 0 & replay
  & queue_depth[0] < QUEUE & queue_depth[1] < QUEUE
==>
begin
  dispatch(replay_vstart, replay_vl);
end;

-- ===========================================================================
-- Writebacks
-- ===========================================================================

-- The lane counts a writeback for a valid entry and drops it for a flushed
-- one. It is taken at once, because only its order against the lane's own
-- messages matters here. A writeback carries one element, either complete
-- or faulting, since a wider mask is the same as several of these in a row.
procedure take_writeback(l: Lane; t: Tag; j: Index; fault: boolean);
begin
  assert lane[l][t].state != Invalid "writeback to an entry that is not valid";

  if lane[l][t].state = Valid then
    assert lane[l][t].current "writeback counted for another uop";
    if fault then
      if !lane[l][t].fault_valid then
        lane[l][t].fault_valid := true;
        lane[l][t].fault_index := j;
      elsif j < lane[l][t].fault_index then
        lane[l][t].fault_index := j;
      end;
    else
      assert !lane[l][t].row[j] "element completed twice";
      assert lane[l][t].completed < lane[l][t].active "completion outside the active range";
      lane[l][t].row[j] := true;
      lane[l][t].completed := lane[l][t].completed + 1;
    end;
  end;
end;

-- A writeback is presented only after its dispatch has reached the lane.
-- Only the oldest uop faults and sends single elements. A younger uop
-- completes a whole lane in one writeback, which keeps the state space small.

ruleset t: Tag; l: Lane; j: Index; fault: boolean do
  rule "writeback"
    core[t].state = Live
    & t = core_head
    & !dispatch_queued(l, t)
    & core[t].element[element_of(l, j)] = Pending
  ==>
  begin
    core[t].element[element_of(l, j)] := (fault ? Faulted : Complete);
    take_writeback(l, t, j, fault);
  end;
end;

ruleset t: Tag; l: Lane do
  rule "lane writeback"
    core[t].state = Live
    & t != core_head
    & !dispatch_queued(l, t)
    & exists j: Index do core[t].element[element_of(l, j)] = Pending end
  ==>
  begin
    for j: Index do
      if core[t].element[element_of(l, j)] = Pending then
        core[t].element[element_of(l, j)] := Complete;
        take_writeback(l, t, j, false);
      end;
    end;
  end;
end;

-- A removed uop may still send writebacks until its tag is dispatched
-- again. Its elements are not tracked after the restart. Before the lane
-- has flushed the entry, a late writeback completes what the entry still
-- lacks in the lane or reports a fault, and after that it is dropped.

ruleset t: Tag; l: Lane; fault: boolean; j: Index do
  rule "late writeback"
    core[t].state = Removed
    & !dispatch_queued(l, t)
    & (!fault -> j = 0)
    & (lane[l][t].state = Valid ->
         (fault | lane[l][t].completed < lane[l][t].active))
  ==>
  begin
    cover "late writeback before the flush" lane[l][t].state = Valid;
    cover "late writeback after the flush" lane[l][t].state = Flushed;
    if fault then
      take_writeback(l, t, j, true);
    elsif lane[l][t].state = Valid then
      for i: Index do
        if !lane[l][t].row[i] & lane[l][t].completed < lane[l][t].active then
          take_writeback(l, t, i, false);
        end;
      end;
    else
      take_writeback(l, t, 0, false);
    end;
  end;
end;

-- ===========================================================================
-- Lane
-- ===========================================================================

ruleset l: Lane do
  rule "lane takes message"
    queue_depth[l] > 0
  ==>
  var
    m: Message;
  begin
    m := queue[l][0];
    pop(l);

    switch m.kind
    case Dispatch:
      assert lane[l][m.tag].state != Valid "dispatch to a valid lane entry";
      lane[l][m.tag].state := Valid;
      lane[l][m.tag].current := m.current;
      lane[l][m.tag].active := m.active;
      lane[l][m.tag].completed := 0;
      for j: Index do
        lane[l][m.tag].row[j] := false;
      end;
      lane[l][m.tag].fault_valid := false;
      undefine lane[l][m.tag].fault_index;

    case Retire:
      assert lane[l][m.tag].state = Valid "retire of a lane entry that is not valid";
      assert lane[l][m.tag].current = m.current "retire of another uop";
      undefine lane[l][m.tag];
      lane[l][m.tag].state := Invalid;

    case Flush:
      for t: Tag do
        if lane[l][t].state = Valid then
          undefine lane[l][t];
          lane[l][t].state := Flushed;
        end;
      end;
    end;
  end;
end;

-- ===========================================================================
-- Top
-- ===========================================================================


rule "retire"
  top[head].valid & eligible(head)
  & lane_done(0, head) & lane_done(1, head)
  & !lane_fault(0, head) & !lane_fault(1, head)
  & queue_depth[0] < QUEUE & queue_depth[1] < QUEUE
==>
var
  m: Message;
begin
  cover "retire of a replayed uop" top[head].vstart > 0;

  -- order
  assert head = core_head "retire is not the oldest uop";
  assert core[head].state = Live "retire of a removed uop";

  -- ownership
  for l: Lane do
    assert lane[l][head].current "retire on another uop's status";
  end;

  -- data
  for e: Element do
    assert core[head].element[e] != Faulted "retire of a faulted uop";
    assert core[head].element[e] != Pending "retire with an element pending";
  end;

  m.kind := Retire;
  m.tag := head;
  m.current := true;
  undefine m.active;
  for l: Lane do
    push(l, m);
  end;

  undefine top[head];
  top[head].valid := false;
  undefine core[head].element;
  undefine core[head].vstart;
  undefine core[head].vl;
  core[head].state := Idle;
  core_head := next_tag(core_head);
  core_live := core_live - 1;
  head := next_tag(head);
end;

rule "restart"
  top[head].valid & eligible(head)
  & (lane_fault(0, head) | lane_fault(1, head))
  & window_done(0, head, top[head].vstart, restart_point(head))
  & window_done(1, head, top[head].vstart, restart_point(head))
  & queue_depth[0] < QUEUE & queue_depth[1] < QUEUE
==>
var
  point: Point;
  m: Message;
  trim: array [Lane] of array [Index] of boolean;
begin
  point := restart_point(head);
  cover "restart with younger uops" core_live > 1;
  cover "restart of a replayed uop" top[head].vstart > 0;
  cover "restart from the second lane" point % LANES = 1;

  -- order
  assert head = core_head "restart is not at the oldest uop";
  assert core[head].state = Live "restart of a removed uop";

  -- ownership
  for l: Lane do
    assert lane[l][head].current "restart on another uop's status";
  end;

  -- data: R is the lowest fault and everything below it is complete
  assert point < ELEMENTS "restart without a fault";
  assert core[head].element[point] = Faulted "restart point did not fault";
  for e: Element do
    if e < point then
      assert core[head].element[e] != Faulted "a lower element faulted";
      if e >= core[head].vstart then
        assert core[head].element[e] = Complete "restart with a lower element pending";
      end;
    end;
  end;

  -- trim masks, each lane from R alone
  for l: Lane do
    for j: Index do
      trim[l][j] := element_of(l, j) >= point;
    end;
  end;
  for e: Element do
    assert trim[e % LANES][e / LANES] = (e >= point) "trim mask does not match R";
  end;

  -- flush every lane and every top entry; the head stays
  m.kind := Flush;
  undefine m.tag;
  undefine m.current;
  undefine m.active;
  for l: Lane do
    push(l, m);
  end;
  for t: Tag do
    if top[t].valid then
      undefine top[t];
      top[t].valid := false;
      core[t].state := Removed;
      if t != head then
        undefine core[t].element;
        undefine core[t].vstart;
        undefine core[t].vl;
      end;
    end;
  end;

  replay := true;
  replay_vstart := point;
  replay_vl := core[head].vl;
  undefine core[head].element;
  undefine core[head].vstart;
  undefine core[head].vl;
  core_live := 0;
end;

-- ===========================================================================
-- Properties
-- ===========================================================================

invariant "top and core agree on the head"
  head = core_head;

invariant "top entry valid exactly for live uops"
  forall t: Tag do
    top[t].valid = (core[t].state = Live)
  end;

invariant "eligible entry is held by its own uop in every lane"
  forall t: Tag do
    (top[t].valid & eligible(t)) ->
      forall l: Lane do
        lane[l][t].state = Valid & lane[l][t].current
      end
  end;

invariant "done in every lane means every active element arrived"
  forall t: Tag do
    (top[t].valid & eligible(t) & lane_done(0, t) & lane_done(1, t)) ->
      forall e: Element do
        core[t].element[e] = Inactive
        | core[t].element[e] = Complete
      end
  end;
