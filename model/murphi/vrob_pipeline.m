-- ===========================================================================
-- vrob_pipeline.m  Lane-to-commit pipeline, one rule per vclk cycle
-- ===========================================================================

-- Two lanes, two tags, two elements a lane and two writeback ports a lane
-- (port 0 as arith, port 1 as load with faults). Every rule is one vclk
-- cycle, and every register takes its value at the edge that ends the
-- cycle from the values that stood before it.

const
  LANES:          2;
  TAGS:           2;
  INDICES:        2;
  ELEMENTS:       4;
  PORTS:          2;
  ELIGIBLE_DELAY: 4;
  DISCARD_CYCLES: 4;
  RETIRE_BOUND:   8;
  RESTART_BOUND:  13;
  WRITEBACK_WAIT: 3;
  UOPS:           4;

type
  Lane:      0..LANES-1;
  Tag:       0..TAGS-1;
  Index:     0..INDICES-1;
  Element:   0..ELEMENTS-1;
  Point:     0..ELEMENTS;
  Count:     0..INDICES;
  Port:      0..PORTS-1;
  Occupancy: 0..TAGS;
  Age:       0..ELIGIBLE_DELAY;
  Discard:   0..DISCARD_CYCLES;
  Latency:   0..RESTART_BOUND;
  Wait:      0..WRITEBACK_WAIT;
  Row:       array [Index] of boolean;

  -- registers at the lane pins and inside the lane
  WritebackReg: record
    valid: boolean;
    tag:   Tag;
    mask:  Row;
    fault: boolean;
    index: Index;
  end;

  IncrementReg: record
    valid: boolean;
    tag:   Tag;
    count: Count;
  end;

  DispatchReg: record
    valid:  boolean;
    killed: boolean;
    tag:    Tag;
    vstart: Point;
    vl:     Point;
  end;

  PointReg: record
    valid: boolean;
    point: Point;
  end;

  ReportReg: record
    valid: boolean;
    index: Index;
  end;

  RetireReg: record
    valid: boolean;
    tag:   Tag;
    count: Occupancy;
  end;

  LaneEntry: record
    valid:       boolean;
    flushed:     boolean;
    active:      Count;
    completed:   Count;
    fault_valid: boolean;
    fault_index: Index;
    written:     array [Port] of boolean;
    current:     boolean;   -- ghost: initialised by the core's newest uop of this tag
  end;

  LaneState: record
    writeback:   array [Port] of WritebackReg;
    increment:   array [Port] of IncrementReg;
    memory:      array [Port] of array [Tag] of Row;
    entry:       array [Tag] of LaneEntry;
    dispatch:    DispatchReg;
    retire:      RetireReg;
    flush:       boolean;
    head_tag:    Tag;
    head_vstart: Point;
    point:       PointReg;
    read_valid:  boolean;
    read_row:    array [Port] of Row;
    read_vstart: Point;
    read_point:  Point;
    done_vec:    array [Tag] of boolean;
    fault_vec:   array [Tag] of boolean;
    head_report: ReportReg;
    window_done: boolean;
  end;

  TopEntry: record
    valid:  boolean;
    vstart: Point;
    age:    Age;
  end;

  TopState: record
    dispatch:     DispatchReg;   -- dispatch input register
    spine:        DispatchReg;   -- spine segment register
    entry:        array [Tag] of TopEntry;
    head:         Tag;
    done_all:     array [Tag] of boolean;
    fault_any:    array [Tag] of boolean;
    head_report:  array [Lane] of ReportReg;
    point:        PointReg;
    window_all:   boolean;
    discard:      Discard;
    restart:      PointReg;      -- restart decision
    restart_tag:  Tag;
    restart_out:  PointReg;      -- restart_valid and restart_element
    retire:       RetireReg;
    disp_ready:   boolean;
  end;

  -- core side, the reference for every check
  ElementState: enum { Inactive, Pending, Complete, Faulted };
  UopState:     enum { Idle, Live, Retiring, Removed };

  CoreUop: record
    state:         UopState;
    vstart:        Point;
    vl:            Point;
    element:       array [Element] of ElementState;
    wait:          Wait;
    retire_clock:  Latency;
    restart_clock: Latency;
  end;

var
  lane:          array [Lane] of LaneState;
  top:           TopState;
  core:          array [Tag] of CoreUop;
  core_head:     Tag;
  core_live:     Occupancy;
  replay:        boolean;
  replay_vstart: Point;
  replay_vl:     Point;
  budget:        0..UOPS;

-- ===========================================================================
-- Helpers
-- ===========================================================================

function element_of(l: Lane; j: Index): Element;
begin
  return LANES * j + l;
end;

function active_in_lane(l: Lane; vstart: Point; vl: Point): Count;
var
  n: Count;
begin
  n := 0;
  for j: Index do
    if element_of(l, j) >= vstart & element_of(l, j) < vl then
      n := n + 1;
    end;
  end;
  return n;
end;

function pending_in_lane(t: Tag; l: Lane; j: Index): boolean;
begin
  return core[t].element[element_of(l, j)] = Pending;
end;

-- lowest faulting element that the core has reported for the uop
function core_point(t: Tag): Point;
begin
  for e: Element do
    if core[t].element[e] = Faulted then
      return e;
    end;
  end;
  return ELEMENTS;
end;

-- no older live uop still waits for an element
function oldest_pending(t: Tag): boolean;
var
  i: Tag;
begin
  i := core_head;
  while i != t do
    if core[i].state = Live then
      for e: Element do
        if core[i].element[e] = Pending then
          return false;
        end;
      end;
    end;
    i := (i + 1) % TAGS;
  end;
  return true;
end;

function core_complete(t: Tag): boolean;
begin
  for e: Element do
    if core[t].element[e] = Pending | core[t].element[e] = Faulted then
      return false;
    end;
  end;
  return true;
end;

function core_restartable(t: Tag): boolean;
begin
  if core_point(t) = ELEMENTS then
    return false;
  end;
  for e: Element do
    if e < core_point(t) & core[t].element[e] = Pending then
      return false;
    end;
  end;
  return true;
end;

-- ===========================================================================
-- One vclk cycle
-- ===========================================================================

-- p is the state before the edge; lane and top take the state after it.

procedure cycle(disp_valid: boolean; disp_vstart: Point; disp_vl: Point;
                wb_valid: boolean; wb_lane: Lane; wb_port: Port; wb_tag: Tag;
                wb_mask: Row; wb_fault: boolean; wb_index: Index);
var
  p:         array [Lane] of LaneState;
  q:         TopState;
  ready:     array [Tag] of boolean;
  retired:   Occupancy;
  decide:    boolean;
  point:     PointReg;
  changed:   boolean;
  t:         Tag;
  sum:       Count;
  accepted:  boolean;
  disp_tag:  Tag;
begin
  p := lane;
  q := top;

  -- ------------------------------------------------------------------------
  -- Commit scan and restart decision, from registered values
  -- ------------------------------------------------------------------------

  for i: Tag do
    ready[i] := q.entry[i].valid & q.entry[i].age = ELIGIBLE_DELAY
                & q.done_all[i] & !q.fault_any[i];
  end;
  retired := 0;
  t := q.head;
  for k: 0..TAGS-1 do
    if retired = k & ready[t] & !q.restart.valid then
      retired := retired + 1;
      t := (t + 1) % TAGS;
    end;
  end;

  decide := q.entry[q.head].valid & q.entry[q.head].age = ELIGIBLE_DELAY
            & q.point.valid & q.window_all & q.discard = 0
            & !q.restart.valid;

  -- ------------------------------------------------------------------------
  -- Checks at the decision
  -- ------------------------------------------------------------------------

  t := q.head;
  for k: 0..TAGS-1 do
    if k < retired then
      assert core[t].state = Live "retire of a uop that is not live";
      assert t = (core_head + k) % TAGS "retire out of order";
      assert core_complete(t) "retire with an element pending or faulted";
      for l: Lane do
        assert p[l].entry[t].valid & p[l].entry[t].current "retire on another uop's status";
      end;
    end;
    t := (t + 1) % TAGS;
  end;

  cover "restart of a replayed uop" decide & q.entry[q.head].vstart > 0;
  cover "restart with a younger uop" decide & core_live = TAGS;

  if decide then
    t := q.head;
    assert core[t].state = Live "restart of a uop that is not live";
    assert t = core_head "restart away from the head";
    assert q.point.point = core_point(t) "restart point is not the lowest fault";
    assert core_restartable(t) "restart with a lower element pending";
    for l: Lane do
      assert p[l].entry[t].valid & p[l].entry[t].current "restart on another uop's status";
    end;
  end;

  -- ------------------------------------------------------------------------
  -- Top registers
  -- ------------------------------------------------------------------------

  accepted := disp_valid & q.disp_ready;
  disp_tag := (core_head + core_live) % TAGS;
  cover "dispatch killed by the flush" q.dispatch.valid & q.restart.valid;
  cover "tag dispatched while a lane still holds its retired uop"
    accepted & exists l: Lane do p[l].entry[disp_tag].valid end;

  -- dispatch input register, then the spine register. A dispatch that the
  -- flush kills still travels to the lanes, marked killed, so that the lane
  -- entry is flushed and drops the removed uop's late writebacks.
  if accepted then
    top.dispatch.valid := true;
    top.dispatch.killed := false;
    top.dispatch.tag := disp_tag;
    top.dispatch.vstart := disp_vstart;
    top.dispatch.vl := disp_vl;
  else
    undefine top.dispatch;
    top.dispatch.valid := false;
  end;
  if q.dispatch.valid then
    top.spine := q.dispatch;
    top.spine.killed := q.dispatch.killed | q.restart.valid;
  else
    undefine top.spine;
    top.spine.valid := false;
  end;

  -- entry valid bits and eligibility
  for i: Tag do
    if q.entry[i].valid & q.entry[i].age < ELIGIBLE_DELAY then
      top.entry[i].age := q.entry[i].age + 1;
    end;
  end;
  t := q.head;
  for k: 0..TAGS-1 do
    if k < retired then
      undefine top.entry[t];
      top.entry[t].valid := false;
    end;
    t := (t + 1) % TAGS;
  end;
  if q.restart.valid then
    for i: Tag do
      undefine top.entry[i];
      top.entry[i].valid := false;
    end;
  elsif q.dispatch.valid & !q.dispatch.killed then
    top.entry[q.dispatch.tag].valid := true;
    top.entry[q.dispatch.tag].vstart := q.dispatch.vstart;
    top.entry[q.dispatch.tag].age := 0;
  end;
  top.head := (q.head + retired) % TAGS;

  if retired > 0 then
    top.retire.valid := true;
    top.retire.tag := q.head;
    top.retire.count := retired;
  else
    undefine top.retire;
    top.retire.valid := false;
  end;

  -- reduced vectors and head reports from the lanes' registered outputs
  for i: Tag do
    top.done_all[i] := forall l: Lane do p[l].done_vec[i] end;
    top.fault_any[i] := exists l: Lane do p[l].fault_vec[i] end;
  end;
  for l: Lane do
    top.head_report[l] := p[l].head_report;
  end;

  -- R as a running minimum, lower index first and then lower lane
  point.valid := false;
  point.point := ELEMENTS;
  for l: Lane do
    if q.head_report[l].valid then
      if element_of(l, q.head_report[l].index) < point.point then
        point.valid := true;
        point.point := element_of(l, q.head_report[l].index);
      end;
    end;
  end;
  if !point.valid then
    undefine point.point;
  end;
  top.point := point;

  top.window_all := forall l: Lane do p[l].window_done end;

  -- discard window after a change of head, R or a restart
  changed := retired > 0 | decide | q.restart.valid
             | point.valid != q.point.valid;
  if point.valid & q.point.valid then
    if point.point != q.point.point then
      changed := true;
    end;
  end;
  if changed then
    top.discard := DISCARD_CYCLES;
  elsif q.discard > 0 then
    top.discard := q.discard - 1;
  end;

  -- restart decision and its outputs
  if decide then
    top.restart := q.point;
    top.restart_tag := q.head;
  else
    undefine top.restart;
    top.restart.valid := false;
    undefine top.restart_tag;
  end;
  top.restart_out := q.restart;
  top.disp_ready := !decide & !q.restart.valid;

  -- ------------------------------------------------------------------------
  -- Lanes
  -- ------------------------------------------------------------------------

  for l: Lane do

    -- input registers
    for port: Port do
      if wb_valid & wb_lane = l & wb_port = port then
        lane[l].writeback[port].valid := true;
        lane[l].writeback[port].tag := wb_tag;
        lane[l].writeback[port].mask := wb_mask;
        lane[l].writeback[port].fault := wb_fault;
        if wb_fault then
          lane[l].writeback[port].index := wb_index;
        else
          undefine lane[l].writeback[port].index;
        end;
      else
        undefine lane[l].writeback[port];
        lane[l].writeback[port].valid := false;
      end;
    end;
    lane[l].dispatch := q.spine;
    lane[l].retire := q.retire;
    lane[l].flush := q.restart.valid;
    lane[l].head_tag := q.head;
    if q.entry[q.head].valid then
      lane[l].head_vstart := q.entry[q.head].vstart;
    else
      undefine lane[l].head_vstart;
    end;
    lane[l].point := q.point;

    -- dispatch initialisation first, then increments, retire and flush
    cover "dispatch initialised and flushed at one edge"
      p[l].dispatch.valid & !p[l].dispatch.killed & p[l].flush;
    cover "first write of a stale row at the read edge"
      p[l].point.valid & !isundefined(p[l].head_vstart)
      & exists port: Port do
          p[l].writeback[port].valid & p[l].writeback[port].tag = p[l].head_tag
          & p[l].entry[p[l].head_tag].valid & !p[l].entry[p[l].head_tag].written[port]
        end;
    cover "late writeback dropped"
      exists port: Port do
        p[l].writeback[port].valid & p[l].entry[p[l].writeback[port].tag].flushed
      end;
    if p[l].dispatch.valid & p[l].dispatch.killed then
      t := p[l].dispatch.tag;
      undefine lane[l].entry[t];
      lane[l].entry[t].valid := false;
      lane[l].entry[t].flushed := true;
      for port: Port do
        lane[l].entry[t].written[port] := false;
        undefine lane[l].memory[port][t];
      end;
    elsif p[l].dispatch.valid then
      t := p[l].dispatch.tag;
      lane[l].entry[t].valid := true;
      lane[l].entry[t].flushed := false;
      lane[l].entry[t].active := active_in_lane(l, p[l].dispatch.vstart, p[l].dispatch.vl);
      lane[l].entry[t].completed := 0;
      lane[l].entry[t].fault_valid := false;
      undefine lane[l].entry[t].fault_index;
      for port: Port do
        lane[l].entry[t].written[port] := false;
        for j: Index do
          lane[l].memory[port][t][j] := true;
        end;
      end;
      lane[l].entry[t].current := core[t].state = Live | core[t].state = Retiring;
    end;

    -- writeback stage 1: memory write, first fault, increment
    for port: Port do
      if p[l].writeback[port].valid then
        t := p[l].writeback[port].tag;
        if p[l].entry[t].valid then
          if p[l].entry[t].written[port] then
            for j: Index do
              lane[l].memory[port][t][j] := p[l].memory[port][t][j] | p[l].writeback[port].mask[j];
            end;
          else
            lane[l].memory[port][t] := p[l].writeback[port].mask;
          end;
          lane[l].entry[t].written[port] := true;
          if p[l].writeback[port].fault then
            if !lane[l].entry[t].fault_valid then
              lane[l].entry[t].fault_valid := true;
              lane[l].entry[t].fault_index := p[l].writeback[port].index;
            elsif p[l].writeback[port].index < lane[l].entry[t].fault_index then
              lane[l].entry[t].fault_index := p[l].writeback[port].index;
            end;
          end;
          lane[l].increment[port].valid := true;
          lane[l].increment[port].tag := t;
          lane[l].increment[port].count := 0;
          for j: Index do
            if p[l].writeback[port].mask[j] then
              lane[l].increment[port].count := lane[l].increment[port].count + 1;
            end;
          end;
        else
          assert p[l].entry[t].flushed "writeback to an entry that is not valid";
          undefine lane[l].increment[port];
          lane[l].increment[port].valid := false;
        end;
      else
        undefine lane[l].increment[port];
        lane[l].increment[port].valid := false;
      end;
    end;

    -- writeback stage 2: completion count, the ports summed per entry
    for i: Tag do
      sum := 0;
      for port: Port do
        if p[l].increment[port].valid & p[l].increment[port].tag = i then
          sum := sum + p[l].increment[port].count;
        end;
      end;
      if sum > 0 & p[l].entry[i].valid then
        assert p[l].entry[i].completed + sum <= p[l].entry[i].active "completion count overflow";
        lane[l].entry[i].completed := p[l].entry[i].completed + sum;
      end;
    end;

    if p[l].retire.valid then
      t := p[l].retire.tag;
      for k: 0..TAGS-1 do
        if k < p[l].retire.count then
          if !(p[l].dispatch.valid & p[l].dispatch.tag = t) then
            assert p[l].entry[t].valid "retire of a lane entry that is not valid";
            undefine lane[l].entry[t];
            lane[l].entry[t].valid := false;
            lane[l].entry[t].flushed := false;
            for port: Port do
              lane[l].entry[t].written[port] := false;
              undefine lane[l].memory[port][t];
            end;
          end;
        end;
        t := (t + 1) % TAGS;
      end;
    end;

    if p[l].flush then
      for i: Tag do
        if lane[l].entry[i].valid then
          undefine lane[l].entry[i];
          lane[l].entry[i].valid := false;
          lane[l].entry[i].flushed := true;
          for port: Port do
            lane[l].entry[i].written[port] := false;
            undefine lane[l].memory[port][i];
          end;
        end;
      end;
    end;

    -- status memory read at the head; written bits as they stood at this edge
    if p[l].point.valid & !isundefined(p[l].head_vstart) then
      lane[l].read_valid := true;
      for port: Port do
        if p[l].entry[p[l].head_tag].written[port] then
          lane[l].read_row[port] := p[l].memory[port][p[l].head_tag];
        else
          for j: Index do
            lane[l].read_row[port][j] := false;
          end;
        end;
      end;
      lane[l].read_vstart := p[l].head_vstart;
      lane[l].read_point := p[l].point.point;
    else
      lane[l].read_valid := false;
      undefine lane[l].read_row;
      undefine lane[l].read_vstart;
      undefine lane[l].read_point;
    end;

    -- window report from the read data
    lane[l].window_done := p[l].read_valid;
    if p[l].read_valid then
      for j: Index do
        if element_of(l, j) >= p[l].read_vstart & element_of(l, j) < p[l].read_point then
          if !(exists port: Port do p[l].read_row[port][j] end) then
            lane[l].window_done := false;
          end;
        end;
      end;
    end;

    -- north-edge outputs, gated by entry valid
    for i: Tag do
      lane[l].done_vec[i] := p[l].entry[i].valid & p[l].entry[i].completed = p[l].entry[i].active;
      lane[l].fault_vec[i] := p[l].entry[i].valid & p[l].entry[i].fault_valid;
    end;
    if p[l].entry[p[l].head_tag].valid & p[l].entry[p[l].head_tag].fault_valid then
      lane[l].head_report.valid := true;
      lane[l].head_report.index := p[l].entry[p[l].head_tag].fault_index;
    else
      undefine lane[l].head_report;
      lane[l].head_report.valid := false;
    end;
  end;

  -- ------------------------------------------------------------------------
  -- Core
  -- ------------------------------------------------------------------------

  -- writebacks transferred at this edge
  if wb_valid & core[wb_tag].state = Live then
    for j: Index do
      if wb_mask[j] then
        core[wb_tag].element[element_of(wb_lane, j)] := Complete;
      end;
    end;
    if wb_fault then
      core[wb_tag].element[element_of(wb_lane, wb_index)] := Faulted;
    end;
  end;

  -- retire_valid seen in this cycle frees the tags
  for i: Tag do
    if core[i].state = Retiring then
      undefine core[i];
      core[i].state := Idle;
    end;
  end;
  t := q.head;
  for k: 0..TAGS-1 do
    if k < retired then
      core[t].state := Retiring;
      undefine core[t].retire_clock;
      undefine core[t].restart_clock;
    end;
    t := (t + 1) % TAGS;
  end;
  core_head := (core_head + retired) % TAGS;
  core_live := core_live - retired;
  if decide then
    undefine core[q.head].restart_clock;
  end;

  -- restart_valid seen in this cycle removes every uop dispatched before it
  if q.restart_out.valid then
    assert q.head = core_head "restart_tag is not the oldest uop";
    assert core[core_head].state = Live "restart_valid for a removed uop";
    assert q.restart_out.point = core_point(core_head) "restart_element is not the lowest fault";
    replay := true;
    replay_vstart := core_point(core_head);
    replay_vl := core[core_head].vl;
    for i: Tag do
      if core[i].state = Live then
        core[i].state := Removed;
        undefine core[i].vstart;
        undefine core[i].vl;
        undefine core[i].element;
        undefine core[i].retire_clock;
        undefine core[i].restart_clock;
      end;
    end;
    core_live := 0;
  end;

  -- the dispatch accepted at this edge
  if accepted then
    for l: Lane do
      if lane[l].entry[disp_tag].valid then
        lane[l].entry[disp_tag].current := false;
      end;
    end;
    core[disp_tag].state := Live;
    core[disp_tag].vstart := disp_vstart;
    core[disp_tag].vl := disp_vl;
    for e: Element do
      if e >= disp_vstart & e < disp_vl then
        core[disp_tag].element[e] := Pending;
      else
        core[disp_tag].element[e] := Inactive;
      end;
    end;
    core[disp_tag].wait := 1;
    undefine core[disp_tag].retire_clock;
    undefine core[disp_tag].restart_clock;
    core_live := core_live + 1;
    replay := false;
    undefine replay_vstart;
    undefine replay_vl;
  end;
  for i: Tag do
    if (core[i].state = Live | core[i].state = Removed) & !(accepted & i = disp_tag) then
      if core[i].wait < WRITEBACK_WAIT then
        core[i].wait := core[i].wait + 1;
      end;
    end;
  end;

  -- retire bound, from the edge at which the uop and every older uop are
  -- complete
  t := core_head;
  changed := true;
  for k: 0..TAGS-1 do
    if k < core_live then
      changed := changed & core_complete(t);
      if changed then
        if isundefined(core[t].retire_clock) then
          core[t].retire_clock := 0;
        else
          assert core[t].retire_clock + 1 < RETIRE_BOUND - 1 "retire bound exceeded";
          core[t].retire_clock := core[t].retire_clock + 1;
        end;
      end;
    end;
    t := (t + 1) % TAGS;
  end;

  -- restart bound, from the latest of the fault report that sets R, the
  -- last lower completion and the edge at which the uop became the head
  if core_live > 0 & !top.restart.valid & !top.restart_out.valid & !decide then
    if core[core_head].state = Live & core_restartable(core_head) then
      if isundefined(core[core_head].restart_clock) then
        core[core_head].restart_clock := 0;
      else
        assert core[core_head].restart_clock + 1 < RESTART_BOUND - 1 "restart bound exceeded";
        core[core_head].restart_clock := core[core_head].restart_clock + 1;
      end;
    end;
  end;
end;

-- ===========================================================================
-- Start
-- ===========================================================================

startstate
begin
  undefine lane;
  for l: Lane do
    for port: Port do
      lane[l].writeback[port].valid := false;
      lane[l].increment[port].valid := false;
    end;
    for i: Tag do
      lane[l].entry[i].valid := false;
      lane[l].entry[i].flushed := false;
      for port: Port do
        lane[l].entry[i].written[port] := false;
      end;
      lane[l].done_vec[i] := false;
      lane[l].fault_vec[i] := false;
    end;
    lane[l].dispatch.valid := false;
    lane[l].retire.valid := false;
    lane[l].flush := false;
    lane[l].head_tag := 0;
    lane[l].point.valid := false;
    lane[l].read_valid := false;
    lane[l].head_report.valid := false;
    lane[l].window_done := false;
  end;

  undefine top;
  top.dispatch.valid := false;
  top.spine.valid := false;
  for i: Tag do
    top.entry[i].valid := false;
    top.done_all[i] := false;
    top.fault_any[i] := false;
  end;
  top.head := 0;
  for l: Lane do
    top.head_report[l].valid := false;
  end;
  top.point.valid := false;
  top.window_all := false;
  top.discard := 0;
  top.restart.valid := false;
  top.restart_out.valid := false;
  top.retire.valid := false;
  top.disp_ready := true;

  undefine core;
  for i: Tag do
    core[i].state := Idle;
  end;
  core_head := 0;
  core_live := 0;
  replay := false;
  undefine replay_vstart;
  undefine replay_vl;
  budget := UOPS;
end;

-- ===========================================================================
-- Inputs of one cycle
-- ===========================================================================

-- In each cycle the core either idles, dispatches one uop, or presents one
-- writeback of one element. Fresh uops cover every element. Completions use port 0 and faults port 1. A
-- run dispatches at most UOPS uops, replays included, so that the space is
-- finite without a cap on depth.

function dispatch_allowed(): boolean;
var
  t: Tag;
begin
  t := (core_head + core_live) % TAGS;
  return top.disp_ready & core_live < TAGS & budget > 0
         & (core[t].state = Idle | core[t].state = Removed);
end;

rule "idle"
  true
==>
var
  mask: Row;
begin
  undefine mask;
  cycle(false, 0, 0, false, 0, 0, 0, mask, false, 0);
end;

rule "dispatch"
  dispatch_allowed() & !replay
==>
var
  mask: Row;
begin
  undefine mask;
  budget := budget - 1;
  cycle(true, 0, ELEMENTS, false, 0, 0, 0, mask, false, 0);
end;

rule "dispatch replay"
  dispatch_allowed() & replay
==>
var
  mask: Row;
begin
  undefine mask;
  budget := budget - 1;
  cycle(true, replay_vstart, replay_vl, false, 0, 0, 0, mask, false, 0);
end;

-- A writeback is presented from the third cycle after its dispatch. Live
-- uops complete in order, which keeps the space small: a uop sends only
-- when no older uop has a pending element. A removed uop may still send a
-- writeback until its tag is dispatched again, and its elements are no
-- longer tracked, so any element may come.

ruleset l: Lane; t: Tag; j: Index; fault: boolean do
  rule "writeback"
    (core[t].state = Live | core[t].state = Removed)
    & core[t].wait = WRITEBACK_WAIT
    & ((core[t].state = Live & pending_in_lane(t, l, j) & oldest_pending(t))
       | core[t].state = Removed)
  ==>
  var
    mask: Row;
  begin
    for i: Index do
      mask[i] := !fault & i = j;
    end;
    cycle(false, 0, 0, true, l, (fault ? 1 : 0), t, mask, fault, j);
  end;
end;

-- ===========================================================================
-- Properties
-- ===========================================================================

invariant "top head follows the core"
  top.head = core_head;
