const
  WRITE_QUEUE_DEPTH: 2;
  READ_QUEUE_DEPTH: 2;
  RESPONSE_QUEUE_DEPTH: 2;
  RETURN_CREDITS: 1;
  HOST_READS: 2;
  WAYS: 2;
  WRITEBACK_WAIT_LIMIT: 2;

  -- run configurations
  BURST_LENGTH: 2;
  CHECK_DRAIN: true;

  -- design switches, each false only in a variant that must fail
  EVICTION_WAITS_FOR_SET: true;
  ENTRY_FREES_ON_LAST_PASS: true;
  FREE_BUFFER_ON_SENT: true;
  QUEUE_SEES_WAY_FILLED_IN_S: true;
  READ_AVOIDS_OVERWRITE_CYCLE: true;
  WRITE_WAITS_FOR_REPLAY_IN_S: true;
  DUPLICATE_INVALIDATED_IN_S: true;
  WRITEBACK_OVERDUE_FIRST: true;

type
  -- line_a and line_a_next are one slot in two generations. line_b is another slot, of a
  -- write-through ring, whose partial tag and generation equal line_a's.
  Address: enum { line_a, line_a_next, line_b };
  Way: 0..WAYS - 1;
  Slot: 0..WRITE_QUEUE_DEPTH - 1;
  ReadId: 0..HOST_READS - 1;

  Copy: record
    fresh: boolean;
    superseded: array [ReadId] of boolean;
    doomed: boolean;
  end;

  Line: record
    address: Address;
    copy: Copy;
  end;

  EntryState: enum { entry_free, entry_arriving, entry_waiting, entry_issued, entry_done };

  Entry: record
    state: EntryState;
    line: Line;
    again: boolean;
    behind_release: boolean;
  end;

  OpKind: enum { op_write, op_evict, op_read, op_release };
  Mode: enum { mode_alloc, mode_lookup };
  Source: enum { source_lookup, source_queue, source_array, source_writeback, source_miss };

  Op: record
    valid: boolean;
    kind: OpKind;
    address: Address;
    slot: Slot;
    mode: Mode;
    checked: boolean;
    way: Way;
    empty: boolean;
    dirty: boolean;
    data: Line;
    read: ReadId;
    source: Source;
  end;

  BufferState: enum { buffer_empty, buffer_pending, buffer_granted, buffer_out };
  LaneState: enum { lane_idle, lane_response, lane_writeback };
  Command: enum { no_command, read_command, release_command };
  WriteInput: enum { no_write, write_line_a, write_line_a_next, write_line_b };
  CommandInput: enum { no_input, read_line_a, read_line_a_next, read_line_b,
                       release_line_a, release_line_a_next, release_line_b };
  LineStatus: enum { never_written, held, released };

  HostRead: record
    busy: boolean;
    address: Address;
    miss_allowed: boolean;
    released: boolean;
  end;

var
  -- queues
  entries: array [Slot] of Entry;
  older_slot: Slot;
  read_queue: array [0..READ_QUEUE_DEPTH - 1] of ReadId;
  read_count: 0..READ_QUEUE_DEPTH;
  release_valid: boolean;
  release_address: Address;

  -- state flops and SRAMs of the set, with partial holding the line whose partial tag it keeps
  valid: array [Way] of boolean;
  dirty: array [Way] of boolean;
  partial: array [Way] of Address;
  lru: Way;
  tag: array [Way] of Address;
  data: array [Way] of Line;

  -- pipeline registers after Q
  t_op: Op;
  k_op: Op;
  s_op: Op;
  d_op: Op;
  e_op: Op;

  -- return side
  responses: array [0..RESPONSE_QUEUE_DEPTH - 1] of ReadId;
  response_count: 0..RESPONSE_QUEUE_DEPTH;
  return_credits: 0..RETURN_CREDITS;
  lane: LaneState;
  lane_read: ReadId;
  lane_second_beat: boolean;
  buffer_state: BufferState;
  buffer: Line;
  -- one count above the bound, so that a variant without the overdue rule can show the overrun
  writeback_wait: 0..WRITEBACK_WAIT_LIMIT + 2;

  -- spine
  write_credits: 0..WRITE_QUEUE_DEPTH;
  read_credits: 0..READ_QUEUE_DEPTH;
  write_second_beat: boolean;
  spine_returns: 0..RETURN_CREDITS;
  spine_line_valid: boolean;
  spine_line: Line;
  grant_input: boolean;
  sent_input: boolean;
  forward_input: boolean;

  -- ghost state
  reads: array [ReadId] of HostRead;
  read_order: array [ReadId] of ReadId;
  read_order_count: 0..HOST_READS;
  release_busy: boolean;
  burst: 0..BURST_LENGTH;
  newest: array [Address] of LineStatus;
  device_valid: array [Address] of boolean;
  device: array [Address] of Line;

function Clean(a: Address): boolean;
begin
  return a = line_b;
end;

function PartialMatch(a: Address; b: Address): boolean;
begin
  return a = b | (a != line_a_next & b != line_a_next);
end;

function Other(w: Way): Way;
begin
  return 1 - w;
end;

procedure Empty(var o: Op);
begin
  undefine o;
  o.valid := false;
end;

procedure NewCopy(var c: Copy);
begin
  c.fresh := true;
  for r: ReadId do
    c.superseded[r] := false;
  end;
  c.doomed := false;
end;

-- ghost marks on every copy of a line

procedure MarkLine(var l: Line; a: Address; what: Command; r: ReadId);
begin
  if l.address = a then
    switch what
    case no_command:
      l.copy.fresh := false;
    case read_command:
      if !l.copy.fresh then
        l.copy.superseded[r] := true;
      end;
    case release_command:
      l.copy.doomed := true;
    end;
  end;
end;

procedure MarkOp(var o: Op; a: Address; what: Command; r: ReadId);
begin
  if o.valid & !isundefined(o.data.address) then
    MarkLine(o.data, a, what, r);
  end;
end;

-- what = no_command supersedes, read_command notes a read, release_command dooms
procedure Mark(a: Address; what: Command; r: ReadId);
begin
  for s: Slot do
    if entries[s].state != entry_free then
      MarkLine(entries[s].line, a, what, r);
    end;
  end;
  for w: Way do
    if !isundefined(data[w].address) then
      MarkLine(data[w], a, what, r);
    end;
  end;
  MarkOp(t_op, a, what, r);
  MarkOp(k_op, a, what, r);
  MarkOp(s_op, a, what, r);
  MarkOp(d_op, a, what, r);
  MarkOp(e_op, a, what, r);
  if buffer_state != buffer_empty then
    MarkLine(buffer, a, what, r);
  end;
  if spine_line_valid then
    MarkLine(spine_line, a, what, r);
  end;
  if device_valid[a] & what != release_command then
    MarkLine(device[a], a, what, r);
  end;
end;

procedure ForgetRead(r: ReadId);
begin
  for s: Slot do
    if entries[s].state != entry_free then
      entries[s].line.copy.superseded[r] := false;
    end;
  end;
  for w: Way do
    if !isundefined(data[w].address) then
      data[w].copy.superseded[r] := false;
    end;
  end;
  if t_op.valid & !isundefined(t_op.data.address) then t_op.data.copy.superseded[r] := false; end;
  if k_op.valid & !isundefined(k_op.data.address) then k_op.data.copy.superseded[r] := false; end;
  if s_op.valid & !isundefined(s_op.data.address) then s_op.data.copy.superseded[r] := false; end;
  if d_op.valid & !isundefined(d_op.data.address) then d_op.data.copy.superseded[r] := false; end;
  if e_op.valid & !isundefined(e_op.data.address) then e_op.data.copy.superseded[r] := false; end;
  if buffer_state != buffer_empty then
    buffer.copy.superseded[r] := false;
  end;
  if spine_line_valid then
    spine_line.copy.superseded[r] := false;
  end;
  for a: Address do
    if device_valid[a] then
      device[a].copy.superseded[r] := false;
    end;
  end;
end;

procedure ForgetRelease();
begin
  for s: Slot do
    if entries[s].state != entry_free then
      entries[s].line.copy.doomed := false;
      entries[s].behind_release := false;
    end;
  end;
  for w: Way do
    if !isundefined(data[w].address) then
      data[w].copy.doomed := false;
    end;
  end;
  if t_op.valid & !isundefined(t_op.data.address) then t_op.data.copy.doomed := false; end;
  if k_op.valid & !isundefined(k_op.data.address) then k_op.data.copy.doomed := false; end;
  if s_op.valid & !isundefined(s_op.data.address) then s_op.data.copy.doomed := false; end;
  if d_op.valid & !isundefined(d_op.data.address) then d_op.data.copy.doomed := false; end;
  if e_op.valid & !isundefined(e_op.data.address) then e_op.data.copy.doomed := false; end;
  if buffer_state != buffer_empty then
    buffer.copy.doomed := false;
  end;
  if spine_line_valid then
    spine_line.copy.doomed := false;
  end;
  release_busy := false;
end;

-- ownership of the newest copy

function ClaimedBy(o: Op; w: Way; kind: OpKind): boolean;
begin
  return o.valid & o.kind = kind
    & (kind = op_write -> o.mode = mode_alloc) & (kind = op_evict -> !o.empty)
    & o.way = w;
end;

function Claimed(w: Way; kind: OpKind): boolean;
begin
  return ClaimedBy(k_op, w, kind) | ClaimedBy(s_op, w, kind);
end;

function OwnsLine(l: Line; a: Address): boolean;
begin
  return l.address = a & l.copy.fresh & !Clean(a);
end;

function OpOwns(o: Op; a: Address): boolean;
begin
  return o.valid & o.kind = op_evict & !o.empty & o.dirty & OwnsLine(o.data, a);
end;

function Owners(a: Address): 0..16;
var n: 0..16;
begin
  n := 0;
  for s: Slot do
    if (entries[s].state = entry_arriving | entries[s].state = entry_waiting | entries[s].state = entry_issued)
       & OwnsLine(entries[s].line, a) then
      n := n + 1;
    end;
  end;
  for w: Way do
    if (Claimed(w, op_write) | (valid[w] & !Claimed(w, op_evict))) & OwnsLine(data[w], a) then
      n := n + 1;
    end;
  end;
  if OpOwns(k_op, a) then n := n + 1; end;
  if OpOwns(s_op, a) then n := n + 1; end;
  if OpOwns(d_op, a) then n := n + 1; end;
  if OpOwns(e_op, a) then n := n + 1; end;
  if buffer_state != buffer_empty & OwnsLine(buffer, a) then
    n := n + 1;
  end;
  if spine_line_valid & OwnsLine(spine_line, a) then
    n := n + 1;
  end;
  if device_valid[a] & device[a].copy.fresh then
    n := n + 1;
  end;
  return n;
end;

function MissAllowed(r: ReadId): boolean;
var a: Address;
begin
  a := reads[r].address;
  return reads[r].miss_allowed | (device_valid[a] & !device[a].copy.superseded[r]);
end;

procedure DeviceWrite(l: Line);
begin
  device_valid[l.address] := true;
  device[l.address] := l;
  device[l.address].copy.doomed := false;
end;

-- queue helpers

function EntryPending(s: Slot): boolean;
begin
  return entries[s].state = entry_arriving | entries[s].state = entry_waiting | entries[s].state = entry_issued;
end;

function Older(s: Slot): boolean;
begin
  return entries[Other(s)].state = entry_free | older_slot = s;
end;

procedure FreeEntry(s: Slot);
begin
  undefine entries[s];
  entries[s].state := entry_free;
  undefine older_slot;
  assert write_credits < WRITE_QUEUE_DEPTH "write credit beyond the queue";
  write_credits := write_credits + 1;
end;

function ReadPins(s: Slot; issued: Op): boolean;
begin
  return (issued.valid & issued.kind = op_read & issued.source = source_queue & issued.slot = s)
       | (t_op.valid & t_op.kind = op_read & t_op.source = source_queue & t_op.slot = s)
       | (k_op.valid & k_op.kind = op_read & k_op.source = source_queue & k_op.slot = s)
       | (s_op.valid & s_op.kind = op_read & s_op.source = source_queue & s_op.slot = s);
end;

-- the write's last pass frees its entry unless a read that matched it has yet to take the line
procedure LastPass(s: Slot; issued: Op);
begin
  if !ENTRY_FREES_ON_LAST_PASS then
    return;
  end;
  if ReadPins(s, issued) then
    entries[s].state := entry_done;
  else
    FreeEntry(s);
  end;
end;

function ReadsInFlight(): 0..5;
var n: 0..5;
begin
  n := 0;
  if t_op.valid & t_op.kind = op_read then n := n + 1; end;
  if k_op.valid & k_op.kind = op_read then n := n + 1; end;
  if s_op.valid & s_op.kind = op_read then n := n + 1; end;
  if d_op.valid & d_op.kind = op_read then n := n + 1; end;
  if e_op.valid & e_op.kind = op_read then n := n + 1; end;
  return n;
end;

function EvictionInFlight(): boolean;
begin
  return (t_op.valid & t_op.kind = op_evict) | (k_op.valid & k_op.kind = op_evict)
       | (s_op.valid & s_op.kind = op_evict) | (d_op.valid & d_op.kind = op_evict)
       | (e_op.valid & e_op.kind = op_evict);
end;

function WriteInTKS(): boolean;
begin
  return (t_op.valid & t_op.kind = op_write) | (k_op.valid & k_op.kind = op_write)
       | (s_op.valid & s_op.kind = op_write);
end;

-- tags read in T are compared in S, so no tag may change while a lookup is in K
function Looks(o: Op): boolean;
begin
  return o.valid
    & (o.kind = op_release | (o.kind = op_read & o.source = source_lookup) | (o.kind = op_write & o.mode = mode_lookup));
end;

function HoldsLine(o: Op; a: Address): boolean;
begin
  return o.valid & o.kind = op_evict & !o.empty & o.data.address = a;
end;

-- the next write and its way

function NextWrite(): 0..WRITE_QUEUE_DEPTH;
var n: 0..WRITE_QUEUE_DEPTH;
begin
  n := WRITE_QUEUE_DEPTH;
  for s: Slot do
    if entries[s].state = entry_waiting
       & (entries[Other(s)].state != entry_waiting | older_slot = s) then
      n := s;
    end;
  end;
  return n;
end;

function EvictionFor(s: Slot): boolean;
begin
  return t_op.valid & t_op.kind = op_evict & t_op.slot = s;
end;

function FreeWayInQ(): boolean;
begin
  return exists w: Way do
    !valid[w]
    & (QUEUE_SEES_WAY_FILLED_IN_S -> !(s_op.valid & s_op.kind = op_write & s_op.mode = mode_alloc & s_op.way = w))
  end;
end;

-- no older read in S or replayed duplicate in D in the cycle of this op's T access. A replay
-- in S counts whether or not its compare hits, or two writes of one line can both allocate.
function PortFreeNextCycle(): boolean;
begin
  return !(k_op.valid & k_op.kind = op_read & k_op.source = source_lookup)
       & !(s_op.valid & s_op.kind = op_write & s_op.mode = mode_lookup
           & (!WRITE_WAITS_FOR_REPLAY_IN_S -> exists w: Way do valid[w] & tag[w] = s_op.address end));
end;

-- T-stage decisions for a write, from the state flops of this cycle

function OwnVictim(s: Slot): boolean;
begin
  return k_op.valid & k_op.kind = op_evict & k_op.slot = s & !k_op.empty;
end;

function WriteLooksUp(o: Op): boolean;
begin
  return !entries[o.slot].again
    & exists w: Way do
        valid[w] & PartialMatch(partial[w], o.address) & !(OwnVictim(o.slot) & k_op.way = w)
      end;
end;

function AllocWay(o: Op): Way;
begin
  if OwnVictim(o.slot) then
    return k_op.way;
  end;
  if !valid[lru] then
    return lru;
  end;
  return Other(lru);
end;

function CanAllocate(o: Op): boolean;
begin
  return OwnVictim(o.slot) | exists w: Way do !valid[w] end;
end;

procedure Touch(w: Way);
begin
  lru := Other(w);
end;

procedure CheckRelease(a: Address);
begin
  for s: Slot do
    if EntryPending(s) & entries[s].line.address = a then
      assert !entries[s].line.copy.doomed "release overtook an older queued write";
    end;
  end;
  for w: Way do
    if valid[w] & data[w].address = a then
      assert !data[w].copy.doomed "release left an older line valid";
    end;
  end;
end;

procedure Respond(r: ReadId);
begin
  assert response_count < RESPONSE_QUEUE_DEPTH "response queue overflow";
  responses[response_count] := r;
  response_count := response_count + 1;
end;

-- one clock cycle

function Idle(): boolean;
begin
  return (forall s: Slot do entries[s].state = entry_free end)
    & read_count = 0 & !release_valid & !t_op.valid & !k_op.valid & !s_op.valid & !d_op.valid & !e_op.valid
    & response_count = 0 & lane = lane_idle & buffer_state = buffer_empty & spine_returns = 0 & !spine_line_valid;
end;

function WriteAddress(w: WriteInput): Address;
begin
  switch w
  case write_line_a_next:
    return line_a_next;
  case write_line_b:
    return line_b;
  else
    return line_a;
  end;
end;

function CommandOf(c: CommandInput): Command;
begin
  switch c
  case read_line_a, read_line_a_next, read_line_b:
    return read_command;
  case release_line_a, release_line_a_next, release_line_b:
    return release_command;
  else
    return no_command;
  end;
end;

function CommandAddress(c: CommandInput): Address;
begin
  switch c
  case read_line_a_next, release_line_a_next:
    return line_a_next;
  case read_line_b, release_line_b:
    return line_b;
  else
    return line_a;
  end;
end;

procedure Clock(write_valid: boolean; write_address: Address; command: Command; command_address: Address);
var
  port_uses: 0..4;
  next_t: Op;
  next_e: Op;
  next_d: Op;
  next_s: Op;
  flop_way: Way;
  flop_kind: OpKind;
  flop_hit: boolean;
  hit: boolean;
  hit_way: Way;
  s: 0..WRITE_QUEUE_DEPTH;
  issue_write: boolean;
  issue_eviction: boolean;
  issue_read: boolean;
  issue_release: boolean;
  release_done: boolean;
  r: ReadId;
  found: boolean;
  responses_at_start: 0..RESPONSE_QUEUE_DEPTH;
  last_pass_t: boolean;
  last_pass_d: boolean;
  last_pass_d_slot: Slot;
  completed: boolean;
  completed_address: Address;
  set_clear: boolean;
  needs_way: boolean;
  lookups_only: boolean;
  replay_miss: boolean;
  duplicate: boolean;
  duplicate_way: Way;
  overdue: boolean;
begin
  port_uses := 0;
  responses_at_start := response_count;
  last_pass_t := false;
  last_pass_d := false;
  completed := false;
  replay_miss := false;
  duplicate := false;
  undefine duplicate_way;
  Empty(next_t);
  Empty(next_e);
  Empty(next_d);
  Empty(next_s);
  undefine flop_way;
  undefine flop_kind;
  flop_hit := false;

  -- return lane
  overdue := WRITEBACK_OVERDUE_FIRST & buffer_state = buffer_granted & writeback_wait >= WRITEBACK_WAIT_LIMIT;
  if lane_second_beat then
    cover "overdue writeback line waits for a response's second beat" overdue & lane = lane_response;
    lane_second_beat := false;
    if lane = lane_response then
      assert spine_returns < RETURN_CREDITS "response with no room in the spine";
      spine_returns := spine_returns + 1;
      assert read_order[0] = lane_read "read responses out of request order";
      for i: ReadId do
        if i + 1 < read_order_count then
          read_order[i] := read_order[i + 1];
        end;
      end;
      read_order_count := read_order_count - 1;
      undefine read_order[read_order_count];
      ForgetRead(lane_read);
      undefine reads[lane_read];
      reads[lane_read].busy := false;
      undefine lane_read;
    else
      buffer_state := buffer_out;
    end;
    lane := lane_idle;
  elsif overdue then
    cover "overdue writeback line goes ahead of a response" response_count > 0 & return_credits > 0;
    lane := lane_writeback;
    lane_second_beat := true;
  elsif response_count > 0 & return_credits > 0 then
    lane := lane_response;
    lane_second_beat := true;
    lane_read := responses[0];
    return_credits := return_credits - 1;
    for i: 0..RESPONSE_QUEUE_DEPTH - 1 do
      if i + 1 < response_count then
        responses[i] := responses[i + 1];
      end;
    end;
    response_count := response_count - 1;
    undefine responses[response_count];
  elsif buffer_state = buffer_granted & lane = lane_idle then
    -- the writeback takes the lane only where no response would, a read in E included
    if e_op.valid & e_op.kind = op_read then
      cover "writeback line waits for a read about to be queued" true;
    else
      lane := lane_writeback;
      lane_second_beat := true;
    end;
  end;
  if buffer_state = buffer_granted & lane != lane_writeback then
    writeback_wait := writeback_wait + 1;
  else
    writeback_wait := 0;
  end;

  -- stage E
  if e_op.valid then
    if e_op.kind = op_read then
      r := e_op.read;
      if e_op.source = source_writeback then
        if buffer_state != buffer_empty & buffer.address = e_op.address then
          e_op.data := buffer;
          cover "read takes its line from the writeback buffer" true;
        else
          e_op.source := source_miss;
          cover "read matched the writeback path and found the line sent" true;
        end;
      end;
      cover "read takes its line from the write queue" e_op.source = source_queue;
      cover "read hits the array" e_op.source = source_array;
      cover "read misses" e_op.source = source_miss;
      if e_op.source != source_miss then
        assert e_op.data.address = e_op.address "read returned another line's data";
      end;
      if !reads[r].released then
        if e_op.source = source_miss then
          assert MissAllowed(r) "read missed a line that the bank still holds";
        else
          assert !e_op.data.copy.superseded[r] "read returned a line older than the newest write before it";
        end;
      end;
      Respond(r);
    elsif e_op.kind = op_evict & !e_op.empty & !e_op.dirty then
      cover "clean victim dropped" true;
    elsif e_op.kind = op_evict & !e_op.empty & e_op.dirty then
      assert buffer_state = buffer_empty "eviction into a full writeback buffer";
      cover "dirty victim enters the writeback buffer" true;
      buffer_state := buffer_pending;
      buffer := e_op.data;
    end;
  end;

  -- stage D
  if d_op.valid then
    next_e := d_op;
    if d_op.kind = op_write then
      assert valid[d_op.way] & tag[d_op.way] = d_op.address "overwrite of a way that no longer holds its line";
      port_uses := port_uses + 1;
      data[d_op.way] := entries[d_op.slot].line;
      cover "replayed write overwrites its line in D" true;
      last_pass_d := true;
      last_pass_d_slot := d_op.slot;
      Empty(next_e);
    elsif d_op.kind = op_read & d_op.source = source_queue then
      assert entries[d_op.slot].state != entry_free & entries[d_op.slot].state != entry_arriving "read lost its queue entry";
      next_e.data := entries[d_op.slot].line;
      cover "read takes a line held for it after its write's last pass" entries[d_op.slot].state = entry_done;
      if entries[d_op.slot].state = entry_done & !ReadPins(d_op.slot, next_t) then
        FreeEntry(d_op.slot);
      end;
    end;
  end;

  -- stage S: compare, and the state update that lands at the end of this cycle
  if s_op.valid then
    next_d := s_op;
    hit := false;
    undefine hit_way;
    if s_op.kind = op_release | s_op.kind = op_read & s_op.source = source_lookup | s_op.kind = op_write & s_op.mode = mode_lookup then
      for w: Way do
        if valid[w] & tag[w] = s_op.address then
          hit := true;
          hit_way := w;
        end;
      end;
    end;
    switch s_op.kind
    case op_write:
      if s_op.mode = mode_alloc then
        assert !valid[s_op.way] "allocation over a valid way";
        flop_kind := op_write;
        flop_way := s_op.way;
        if s_op.checked then
          for w: Way do
            if w != s_op.way & valid[w] & tag[w] = s_op.address then
              duplicate := true;
              duplicate_way := w;
            end;
          end;
          cover "checked allocation finds its line in another way" duplicate;
          cover "checked allocation after a false partial-tag match" !duplicate;
        end;
        Empty(next_d);
      elsif hit then
        flop_kind := op_read;
        flop_way := hit_way;
        flop_hit := true;
        next_d.way := hit_way;
      else
        cover "replayed write misses and goes back for allocation" true;
        replay_miss := true;
        Empty(next_d);
      end;
    case op_read:
      if s_op.source = source_lookup then
        if hit then
          port_uses := port_uses + 1;
          next_d.data := data[hit_way];
          next_d.source := source_array;
          flop_kind := op_read;
          flop_way := hit_way;
        else
          next_d.source := source_miss;
        end;
      end;
    case op_release:
      cover "release misses in S after a partial-tag match" !hit;
      if hit then
        cover "release invalidates its line in S" true;
        assert data[hit_way].address = s_op.address & data[hit_way].copy.doomed
          "release invalidated a line written after it";
        flop_kind := op_release;
        flop_way := hit_way;
      end;
      Empty(next_d);
    case op_evict:
      if !s_op.empty then
        flop_kind := op_evict;
        flop_way := s_op.way;
      end;
    end;
  end;

  -- stage K holds no decisions
  next_s := k_op;

  -- stage T
  if t_op.valid then
    switch t_op.kind
    case op_write:
      -- a possible duplicate is looked up only in a set with no invalid way
      if WriteLooksUp(t_op) & !exists w: Way do !valid[w] end then
        t_op.mode := mode_lookup;
      else
        if !CanAllocate(t_op) then
          error "write reached T with no way to allocate";
        end;
        t_op.mode := mode_alloc;
        t_op.checked := WriteLooksUp(t_op);
        t_op.way := AllocWay(t_op);
        cover "write takes the way its eviction freed" OwnVictim(t_op.slot);
        cover "write allocates while a read of its set is in K" k_op.valid & k_op.kind = op_read;
        cover "write allocates while a release of its set is in K" k_op.valid & k_op.kind = op_release;
        -- a lookup in K may see the new tag, but not as valid before this write's S
        assert !Looks(k_op) | !valid[t_op.way] "tag written under a lookup that read the old tags";
        tag[t_op.way] := t_op.address;
        data[t_op.way] := entries[t_op.slot].line;
        port_uses := port_uses + 1;
        last_pass_t := true;
      end;
    case op_evict:
      if exists w: Way do !valid[w] end then
        cover "eviction finds a free way" true;
        t_op.empty := true;
      else
        t_op.empty := false;
        t_op.way := lru;
        t_op.dirty := dirty[lru];
        t_op.data := data[lru];
        assert data[lru].address = tag[lru] "eviction read another line's data";
        port_uses := port_uses + 1;
      end;
    end;
  end;

  if port_uses > 1 then
    error "data SRAM port used twice in one cycle";
  end;

  -- stage Q: writes and their evictions first, then reads, then releases
  issue_write := false;
  issue_eviction := false;
  issue_read := false;
  issue_release := false;
  release_done := false;
  s := NextWrite();
  if s < WRITE_QUEUE_DEPTH then
    if !(entries[s].behind_release & release_valid & release_address = entries[s].line.address) then
      if EvictionFor(s) then
        issue_write := !k_op.valid & PortFreeNextCycle();
      else
        set_clear := !t_op.valid & !k_op.valid;
        lookups_only := (!t_op.valid | t_op.kind = op_read | t_op.kind = op_release)
                      & (!k_op.valid | k_op.kind = op_read | k_op.kind = op_release);
        needs_way := entries[s].again
          | !exists w: Way do valid[w] & PartialMatch(partial[w], entries[s].line.address) end;
        if needs_way & !FreeWayInQ() then
          issue_eviction := (set_clear | !EVICTION_WAITS_FOR_SET) & PortFreeNextCycle()
            & buffer_state = buffer_empty & !EvictionInFlight();
        elsif FreeWayInQ() then
          issue_write := lookups_only & PortFreeNextCycle();
        else
          issue_write := set_clear & PortFreeNextCycle();
        end;
      end;
    end;
  end;

  if !issue_write & !issue_eviction & read_count > 0
     & responses_at_start + ReadsInFlight() < RESPONSE_QUEUE_DEPTH
     & (READ_AVOIDS_OVERWRITE_CYCLE -> !(t_op.valid & t_op.kind = op_write & t_op.mode = mode_lookup)) then
    issue_read := true;
  end;

  -- release order, and completion in Q
  if release_valid
     & !exists x: Slot do EntryPending(x) & entries[x].line.address = release_address & !entries[x].behind_release end then
    if !(exists w: Way do valid[w] & PartialMatch(partial[w], release_address) end) & !WriteInTKS() then
      release_done := true;
      cover "release completes in Q" true;
      completed := true;
      completed_address := release_address;
    elsif !issue_write & !issue_eviction & !issue_read then
      issue_release := true;
    end;
  end;

  if issue_write then
    next_t.valid := true;
    next_t.kind := op_write;
    next_t.slot := s;
    next_t.address := entries[s].line.address;
    entries[s].state := entry_issued;
  elsif issue_eviction then
    next_t.valid := true;
    next_t.kind := op_evict;
    next_t.slot := s;
  elsif issue_read then
    r := read_queue[0];
    next_t.valid := true;
    next_t.kind := op_read;
    next_t.read := r;
    next_t.address := reads[r].address;
    next_t.source := source_lookup;
    found := false;
    for x: Slot do
      if EntryPending(x) & entries[x].line.address = reads[r].address then
        if !found | Older(next_t.slot) then
          next_t.slot := x;
        end;
        found := true;
      end;
    end;
    if found then
      next_t.source := source_queue;
    elsif (HoldsLine(k_op, reads[r].address) | HoldsLine(s_op, reads[r].address)
             | HoldsLine(d_op, reads[r].address) | HoldsLine(e_op, reads[r].address)
             | (buffer_state != buffer_empty & buffer.address = reads[r].address)) then
      next_t.source := source_writeback;
    end;
    for i: 0..READ_QUEUE_DEPTH - 1 do
      if i + 1 < read_count then
        read_queue[i] := read_queue[i + 1];
      end;
    end;
    read_count := read_count - 1;
    undefine read_queue[read_count];
    assert read_credits < READ_QUEUE_DEPTH "read credit beyond the queue";
    read_credits := read_credits + 1;
  elsif issue_release then
    next_t.valid := true;
    next_t.kind := op_release;
    next_t.address := release_address;
  end;
  if issue_release | release_done then
    release_valid := false;
    undefine release_address;
  end;

  -- last passes, now that a read issued this cycle may hold the entry
  if last_pass_t then
    LastPass(t_op.slot, next_t);
  end;
  if last_pass_d then
    LastPass(last_pass_d_slot, next_t);
  end;
  if replay_miss then
    entries[s_op.slot].again := true;
    entries[s_op.slot].state := entry_waiting;
  end;

  -- state update from S, at the clock edge
  if !isundefined(flop_kind) then
    switch flop_kind
    case op_write:
      valid[flop_way] := true;
      dirty[flop_way] := !Clean(s_op.address);
      partial[flop_way] := s_op.address;
      Touch(flop_way);
      if duplicate & DUPLICATE_INVALIDATED_IN_S then
        valid[duplicate_way] := false;
        undefine dirty[duplicate_way];
        undefine partial[duplicate_way];
        undefine tag[duplicate_way];
        undefine data[duplicate_way];
      end;
    case op_read:
      if flop_hit then
        dirty[flop_way] := dirty[flop_way] | !Clean(s_op.address);
      end;
      Touch(flop_way);
    case op_release:
      valid[flop_way] := false;
      undefine dirty[flop_way];
      undefine partial[flop_way];
      undefine tag[flop_way];
      undefine data[flop_way];
    case op_evict:
      valid[flop_way] := false;
      undefine dirty[flop_way];
      undefine partial[flop_way];
      if !ClaimedBy(k_op, flop_way, op_write) then
        undefine tag[flop_way];
        undefine data[flop_way];
      end;
    end;
  end;
  if s_op.valid & s_op.kind = op_release then
    completed := true;
    completed_address := s_op.address;
  end;
  if completed then
    CheckRelease(completed_address);
    ForgetRelease();
  end;

  -- advance
  e_op := next_e;
  d_op := next_d;
  s_op := next_s;
  k_op := t_op;
  t_op := next_t;
  if !ENTRY_FREES_ON_LAST_PASS & issue_write then
    FreeEntry(s);
  end;

  -- spine inputs seen at the edge
  if grant_input then
    grant_input := false;
    if FREE_BUFFER_ON_SENT then
      buffer_state := buffer_granted;
    else
      spine_line_valid := true;
      spine_line := buffer;
      undefine buffer;
      buffer_state := buffer_empty;
    end;
  end;
  if sent_input then
    sent_input := false;
    if FREE_BUFFER_ON_SENT then
      DeviceWrite(buffer);
      undefine buffer;
      buffer_state := buffer_empty;
    else
      DeviceWrite(spine_line);
      undefine spine_line;
      spine_line_valid := false;
    end;
  end;
  if forward_input then
    forward_input := false;
    spine_returns := spine_returns - 1;
    assert return_credits < RETURN_CREDITS "return credit beyond the spine's buffer";
    return_credits := return_credits + 1;
  end;

  if write_second_beat then
    for x: Slot do
      if entries[x].state = entry_arriving then
        entries[x].state := entry_waiting;
      end;
    end;
    write_second_beat := false;
  end;
  if write_valid then
    Mark(write_address, no_command, r);
    newest[write_address] := held;
    for x: Slot do
      if entries[x].state = entry_free & !write_second_beat then
        if entries[Other(x)].state != entry_free then
          older_slot := Other(x);
        end;
        entries[x].state := entry_arriving;
        entries[x].line.address := write_address;
        NewCopy(entries[x].line.copy);
        entries[x].again := false;
        entries[x].behind_release := release_valid & release_address = write_address;
        write_second_beat := true;
      end;
    end;
    write_credits := write_credits - 1;
    if Clean(write_address) then
      for x: Slot do
        if entries[x].state = entry_arriving then
          DeviceWrite(entries[x].line);
        end;
      end;
    end;
  end;

  switch command
  case read_command:
    found := false;
    for q: ReadId do
      if !found & !reads[q].busy then
        found := true;
        reads[q].busy := true;
        reads[q].address := command_address;
        reads[q].miss_allowed := newest[command_address] != held;
        reads[q].released := newest[command_address] = released;
        Mark(command_address, read_command, q);
        read_queue[read_count] := q;
        read_count := read_count + 1;
        read_order[read_order_count] := q;
        read_order_count := read_order_count + 1;
      end;
    end;
    read_credits := read_credits - 1;
  case release_command:
    Mark(command_address, release_command, r);
    if newest[command_address] = held then
      newest[command_address] := released;
    end;
    for q: ReadId do
      if reads[q].busy & reads[q].address = command_address then
        reads[q].released := true;
      end;
    end;
    release_valid := true;
    release_address := command_address;
    release_busy := true;
  end;

  if write_valid then
    burst := burst - 1;
  end;
  if command != no_command then
    burst := burst - 1;
  end;
  if Idle() then
    burst := BURST_LENGTH;
  end;
end;

startstate
begin
  undefine entries;
  for s: Slot do
    entries[s].state := entry_free;
  end;
  undefine older_slot;
  undefine read_queue;
  read_count := 0;
  release_valid := false;
  undefine release_address;

  for w: Way do
    valid[w] := false;
  end;
  undefine dirty;
  undefine partial;
  lru := 0;
  undefine tag;
  undefine data;

  Empty(t_op);
  Empty(k_op);
  Empty(s_op);
  Empty(d_op);
  Empty(e_op);

  undefine responses;
  response_count := 0;
  return_credits := RETURN_CREDITS;
  lane := lane_idle;
  undefine lane_read;
  lane_second_beat := false;
  buffer_state := buffer_empty;
  undefine buffer;
  writeback_wait := 0;

  write_credits := WRITE_QUEUE_DEPTH;
  read_credits := READ_QUEUE_DEPTH;
  write_second_beat := false;
  spine_returns := 0;
  spine_line_valid := false;
  undefine spine_line;
  grant_input := false;
  sent_input := false;
  forward_input := false;

  undefine reads;
  for r: ReadId do
    reads[r].busy := false;
  end;
  undefine read_order;
  read_order_count := 0;
  release_busy := false;
  burst := BURST_LENGTH;
  for a: Address do
    newest[a] := never_written;
    device_valid[a] := false;
  end;
  undefine device;
end;

-- one clock rule is one cycle, with the spine's write beat and command of that cycle; the
-- spine's pulses are set up by their own rules ahead of the clock edge that takes them

ruleset write: WriteInput; command: CommandInput do
  rule "clock"
    (write != no_write -> write_credits > 0 & !write_second_beat & burst > 0)
    & (CommandOf(command) != no_command -> burst > (write != no_write ? 1 : 0))
    & (CommandOf(command) = read_command -> read_credits > 0 & exists q: ReadId do !reads[q].busy end)
    & (CommandOf(command) = release_command -> !release_busy)
  ==>
  begin
    Clock(write != no_write, WriteAddress(write), CommandOf(command), CommandAddress(command));
  end;
end;

rule "spine grants the writeback line"
  buffer_state = buffer_pending & !grant_input
==>
begin
  grant_input := true;
end;

rule "spine reports the writeback line sent"
  !sent_input
  & (FREE_BUFFER_ON_SENT -> buffer_state = buffer_out) & (!FREE_BUFFER_ON_SENT -> spine_line_valid)
==>
begin
  sent_input := true;
end;

rule "spine forwards a response"
  spine_returns > 0 & !forward_input
==>
begin
  forward_input := true;
end;

-- properties

invariant "one owner of the newest copy"
  forall a: Address do
    Owners(a) <= 1 & (newest[a] = held & !Clean(a) -> Owners(a) = 1)
  end;

invariant "a valid way holds the line its tag names"
  forall w: Way do
    valid[w] -> tag[w] = data[w].address
  end;

invariant "no line in two ways"
  !(valid[0] & valid[1] & tag[0] = tag[1]);

invariant "granted writeback line waits at most WRITEBACK_WAIT_LIMIT + 1 cycles for the lane"
  writeback_wait <= WRITEBACK_WAIT_LIMIT + 1;

cover "allocation in S with a release of the set in K"
  s_op.valid & s_op.kind = op_write & s_op.mode = mode_alloc & k_op.valid & k_op.kind = op_release;

liveness "all work drains"
  !CHECK_DRAIN | Idle();
