const
  WRITE_QUEUE_DEPTH: 2;
  DEVICE_ENTRIES: 1;
  WIRE_DEPTH: DEVICE_ENTRIES + 2;

  -- run configurations
  WRITE_THROUGH_RING: false;
  HOST_READS: true;
  HOST_UPDATES: true;
  RESET_ONCE: false;

  -- design switches, each false only in a variant that must fail
  FREE_BUFFER_ON_SENT: true;
  LINE_WAITS_FOR_OLDER_UPDATES_ONLY: true;
  RESTART_OUTLASTS_CREDIT_LOOP: true;

type
  -- one slot in two generations, both lines in one set
  Address: enum { gen0_line, gen1_line };
  QueueIndex: 0..WRITE_QUEUE_DEPTH - 1;

  Copy: record
    fresh: boolean;
    superseded: boolean;
    doomed: boolean;
  end;

  Line: record
    valid: boolean;
    address: Address;
    dirty: boolean;
    copy: Copy;
  end;

  PoolEntry: record
    line: Line;
    sent: boolean;
    after_update: boolean;
  end;

  QueuedWrite: record
    line: Line;
    behind_release: boolean;
    reserved: boolean;
  end;

  Place: enum { in_spine, in_bank };

  HostRead: record
    busy: boolean;
    address: Address;
    place: Place;
    after_line: boolean;
    miss_allowed: boolean;
    released: boolean;
  end;

  HostUpdate: record
    busy: boolean;
    address: Address;
    place: Place;
    after_line: boolean;
  end;

  BufferState: enum { buffer_empty, buffer_pending, buffer_granted };

  WireEvent: enum { wire_line, wire_restart_rise, wire_restart_fall };

  LineStatus: enum { never_written, held, released, lost };

  MarkKind: enum { supersede, note_read, note_update, forget_read, forget_update };

  Source: enum { from_queue, from_array, from_victim, from_buffer, missed };

var
  -- spine
  pool: PoolEntry;
  read: HostRead;
  update: HostUpdate;
  write_credits: 0..WRITE_QUEUE_DEPTH;
  port_credits: 0..DEVICE_ENTRIES;
  lane: Line;
  sent_message: boolean;
  restart: boolean;

  -- bank
  queue: array [QueueIndex] of QueuedWrite;
  queue_count: 0..WRITE_QUEUE_DEPTH;
  way: Line;
  victim: Line;
  buffer_state: BufferState;
  buffer: Line;

  -- writeback receiver
  wire: array [0..WIRE_DEPTH - 1] of WireEvent;
  wire_count: 0..WIRE_DEPTH;
  device_used: 0..DEVICE_ENTRIES;
  credit_wire: 0..2 * DEVICE_ENTRIES;
  receiver_restart: boolean;

  -- ghost state
  newest: array [Address] of LineStatus;
  device: array [Address] of Line;
  reset_used: boolean;

function WriteThrough(a: Address): boolean;
begin
  return WRITE_THROUGH_RING;
end;

procedure MakeLine(var l: Line; a: Address);
begin
  l.valid := true;
  l.address := a;
  l.dirty := !WriteThrough(a);
  l.copy.fresh := true;
  l.copy.superseded := false;
  l.copy.doomed := false;
end;

procedure Drop(var l: Line);
begin
  undefine l;
  l.valid := false;
end;

procedure MarkLine(var l: Line; what: MarkKind; a: Address);
begin
  if l.valid then
    switch what
    case supersede:
      if l.address = a then
        l.copy.fresh := false;
      end;
    case note_read:
      if l.address = a & !l.copy.fresh then
        l.copy.superseded := true;
      end;
    case note_update:
      if l.address = a then
        l.copy.doomed := true;
      end;
    case forget_read:
      l.copy.superseded := false;
    case forget_update:
      l.copy.doomed := false;
    end;
  end;
end;

procedure Mark(what: MarkKind; a: Address);
begin
  MarkLine(pool.line, what, a);
  for i: QueueIndex do
    MarkLine(queue[i].line, what, a);
  end;
  MarkLine(way, what, a);
  MarkLine(victim, what, a);
  MarkLine(buffer, what, a);
  MarkLine(lane, what, a);
  for d: Address do
    if what != note_update & what != forget_update then
      MarkLine(device[d], what, a);
    end;
  end;
end;

-- owners of the newest copy

function Owns(l: Line; a: Address): boolean;
begin
  return l.valid & l.address = a & l.copy.fresh & l.dirty;
end;

function BlockOwners(a: Address): 0..8;
var n: 0..8;
begin
  n := 0;
  if pool.line.valid & pool.line.address = a & pool.line.copy.fresh & !pool.sent then
    n := n + 1;
  end;
  for i: QueueIndex do
    if Owns(queue[i].line, a) then
      n := n + 1;
    end;
  end;
  if Owns(way, a) then
    n := n + 1;
  end;
  if Owns(victim, a) then
    n := n + 1;
  end;
  if Owns(buffer, a) & !sent_message then
    n := n + 1;
  end;
  if Owns(lane, a) & buffer_state != buffer_granted then
    n := n + 1;
  end;
  return n;
end;

function Owners(a: Address): 0..9;
begin
  if device[a].valid & device[a].copy.fresh then
    return BlockOwners(a) + 1;
  end;
  return BlockOwners(a);
end;

-- a miss sends the host to device memory, which must then hold a line no older than the read
function MissAllowed(): boolean;
begin
  return read.miss_allowed | (device[read.address].valid & !device[read.address].copy.superseded);
end;

procedure DeviceWrite(l: Line);
begin
  device[l.address] := l;
  device[l.address].copy.doomed := false;
end;

procedure WireSend(e: WireEvent);
begin
  assert wire_count < WIRE_DEPTH "wire overflow";
  wire[wire_count] := e;
  wire_count := wire_count + 1;
end;

procedure QueueRemoveHead();
begin
  for i: QueueIndex do
    if i + 1 < queue_count then
      queue[i] := queue[i + 1];
    end;
  end;
  queue_count := queue_count - 1;
  undefine queue[queue_count];
  queue[queue_count].line.valid := false;
  assert write_credits < WRITE_QUEUE_DEPTH "write credit beyond the queue";
  write_credits := write_credits + 1;
end;

function QueueHolds(a: Address): boolean;
begin
  return exists i: QueueIndex do queue[i].line.valid & queue[i].line.address = a end;
end;

-- the head write, once no older release of its line waits
function HeadReady(): boolean;
begin
  return queue_count > 0
    & !(queue[0].behind_release & update.busy & update.place = in_bank & update.address = queue[0].line.address);
end;

procedure ClearBank();
begin
  undefine queue;
  for i: QueueIndex do
    queue[i].line.valid := false;
  end;
  queue_count := 0;
  Drop(way);
  Drop(victim);
  buffer_state := buffer_empty;
  Drop(buffer);
end;

procedure ClearSpine();
begin
  undefine pool;
  pool.line.valid := false;
  undefine read;
  read.busy := false;
  undefine update;
  update.busy := false;
  write_credits := WRITE_QUEUE_DEPTH;
  port_credits := 0;
  Drop(lane);
  sent_message := false;
end;

startstate
begin
  ClearSpine();
  ClearBank();
  restart := false;
  undefine wire;
  wire_count := 0;
  device_used := 0;
  credit_wire := DEVICE_ENTRIES;
  receiver_restart := false;
  for a: Address do
    newest[a] := never_written;
    Drop(device[a]);
  end;
  reset_used := !RESET_ONCE;
end;

-- host ports

ruleset a: Address do
  rule "ingress line accepted"
    !pool.line.valid
  ==>
  begin
    Mark(supersede, a);
    newest[a] := held;
    MakeLine(pool.line, a);
    pool.sent := false;
    pool.after_update := update.busy & update.place = in_spine & update.address = a;
  end;

  rule "host read accepted"
    HOST_READS & !read.busy
  ==>
  begin
    read.busy := true;
    read.address := a;
    read.place := in_spine;
    read.after_line := pool.line.valid & pool.line.address = a;
    read.miss_allowed := newest[a] != held;
    read.released := newest[a] = released;
    Mark(note_read, a);
  end;

  -- a release may overtake an older read of its line, so that read's outcome is free
  rule "consumer update accepted"
    HOST_UPDATES & !update.busy
  ==>
  begin
    update.busy := true;
    update.address := a;
    update.place := in_spine;
    update.after_line := pool.line.valid & pool.line.address = a;
    Mark(note_update, a);
    if newest[a] = held then
      newest[a] := released;
    end;
    if read.busy & read.address = a then
      read.released := true;
    end;
  end;
end;

-- spine

rule "line launched to bank"
  pool.line.valid & write_credits > 0
  & (LINE_WAITS_FOR_OLDER_UPDATES_ONLY -> !pool.after_update)
  & (!LINE_WAITS_FOR_OLDER_UPDATES_ONLY -> !(update.busy & update.place = in_spine & update.address = pool.line.address))
  & (WriteThrough(pool.line.address) -> pool.sent)
==>
begin
  write_credits := write_credits - 1;
  queue[queue_count].line := pool.line;
  queue[queue_count].behind_release := update.busy & update.place = in_bank;
  queue[queue_count].reserved := false;
  queue_count := queue_count + 1;
  if read.busy & read.place = in_spine then
    read.after_line := false;
  end;
  if update.busy & update.place = in_spine then
    update.after_line := false;
  end;
  undefine pool;
  pool.line.valid := false;
end;

rule "write-through copy sent"
  port_credits > 0 & pool.line.valid & WriteThrough(pool.line.address) & !pool.sent
==>
begin
  port_credits := port_credits - 1;
  WireSend(wire_line);
  pool.sent := true;
  DeviceWrite(pool.line);
end;

rule "read issued to bank"
  read.busy & read.place = in_spine & !read.after_line
==>
begin
  read.place := in_bank;
  undefine read.after_line;
end;

rule "release launched to bank"
  update.busy & update.place = in_spine & !update.after_line
==>
begin
  update.place := in_bank;
  undefine update.after_line;
  pool.after_update := false;
end;

-- the grant reserves a port credit, and the bank puts the line on its return lane
rule "writeback granted"
  buffer_state = buffer_pending & port_credits > 0 & !lane.valid
==>
begin
  port_credits := port_credits - 1;
  lane := buffer;
  if FREE_BUFFER_ON_SENT then
    buffer_state := buffer_granted;
  else
    buffer_state := buffer_empty;
    Drop(buffer);
  end;
end;

rule "writeback line sent on port"
  lane.valid
==>
begin
  WireSend(wire_line);
  DeviceWrite(lane);
  if FREE_BUFFER_ON_SENT then
    sent_message := true;
  end;
  Drop(lane);
end;

-- bank

rule "writeback buffer freed"
  sent_message
==>
begin
  sent_message := false;
  if buffer_state != buffer_granted then
    error "writeback sent with no granted line";
  end;
  buffer_state := buffer_empty;
  Drop(buffer);
end;

rule "write overwrites in place"
  HeadReady() & way.valid & way.address = queue[0].line.address
==>
begin
  way.copy := queue[0].line.copy;
  QueueRemoveHead();
end;

rule "write allocates"
  HeadReady() & !way.valid
==>
begin
  way := queue[0].line;
  QueueRemoveHead();
end;

-- an eviction waits for an empty writeback buffer and no other eviction in flight
rule "eviction issued"
  HeadReady() & way.valid & way.address != queue[0].line.address
  & !victim.valid & buffer_state = buffer_empty
==>
begin
  victim := way;
  Drop(way);
  queue[0].reserved := true;
end;

rule "eviction lands"
  victim.valid
==>
begin
  cover "clean eviction dropped" !WRITE_THROUGH_RING | !victim.dirty;
  if victim.dirty then
    assert buffer_state = buffer_empty "eviction into a full writeback buffer";
    buffer_state := buffer_pending;
    buffer := victim;
  end;
  Drop(victim);
end;

rule "read looked up"
  read.busy & read.place = in_bank
==>
var source: Source;
    copy: Copy;
begin
  -- youngest queued write first, then the array and the writeback path
  source := missed;
  for i: QueueIndex do
    if queue[i].line.valid & queue[i].line.address = read.address then
      source := from_queue;
      copy := queue[i].line.copy;
    end;
  end;
  if source = missed & way.valid & way.address = read.address then
    source := from_array;
    copy := way.copy;
  end;
  if source = missed & victim.valid & victim.address = read.address then
    source := from_victim;
    copy := victim.copy;
  end;
  if source = missed & buffer.valid & buffer.address = read.address then
    source := from_buffer;
    copy := buffer.copy;
  end;

  if !read.released then
    if source != missed then
      assert !copy.superseded "read returned a line older than the newest write before it";
    else
      assert MissAllowed() "read missed a line that the block still holds";
    end;
  end;

  cover "read served from the write queue" !HOST_READS | source = from_queue;
  cover "read served from the array" !HOST_READS | source = from_array;
  cover "read served from an eviction in flight" !HOST_READS | WRITE_THROUGH_RING | source = from_victim;
  cover "read served from the writeback buffer" !HOST_READS | WRITE_THROUGH_RING | source = from_buffer;
  cover "read missed after a writeback" !HOST_READS | (source = missed & device[read.address].valid);

  Mark(forget_read, read.address);
  undefine read;
  read.busy := false;
end;

rule "release looked up"
  update.busy & update.place = in_bank
  & !exists i: QueueIndex do
      queue[i].line.valid & queue[i].line.address = update.address & !queue[i].behind_release
    end
==>
begin
  if way.valid & way.address = update.address then
    assert way.copy.doomed "release invalidated a line written after it";
    Drop(way);
  end;
  assert !(pool.line.valid & pool.line.copy.doomed) "release overtook an older line in the pool";
  for i: QueueIndex do
    assert !(queue[i].line.valid & queue[i].line.copy.doomed) "release overtook an older queued write";
    if queue[i].line.valid then
      queue[i].behind_release := false;
    end;
  end;
  Mark(forget_update, update.address);
  undefine update;
  update.busy := false;
end;

-- writeback receiver and its credits

rule "receiver takes wire event"
  wire_count > 0
==>
begin
  switch wire[0]
  case wire_line:
    if device_used = DEVICE_ENTRIES then
      error "writeback line reached a full receiver";
    end;
    device_used := device_used + 1;
  case wire_restart_rise:
    receiver_restart := true;
  case wire_restart_fall:
    receiver_restart := false;
    credit_wire := credit_wire + DEVICE_ENTRIES - device_used;
  end;
  for i: 0..WIRE_DEPTH - 1 do
    if i + 1 < wire_count then
      wire[i] := wire[i + 1];
    end;
  end;
  wire_count := wire_count - 1;
  undefine wire[wire_count];
end;

rule "receiver drains a line"
  device_used > 0
==>
begin
  device_used := device_used - 1;
  if !receiver_restart then
    credit_wire := credit_wire + 1;
  end;
end;

rule "writeback credit arrives"
  credit_wire > 0
==>
begin
  credit_wire := credit_wire - 1;
  cover "credit ignored while restart is high" !RESET_ONCE | restart;
  if !restart then
    if port_credits = DEVICE_ENTRIES then
      error "writeback credit beyond the receiver's entries";
    end;
    port_credits := port_credits + 1;
  end;
end;

-- block reset, once a run

rule "block reset"
  !reset_used
==>
begin
  reset_used := true;
  for a: Address do
    if newest[a] = held & BlockOwners(a) > 0 then
      newest[a] := lost;
    end;
  end;
  ClearSpine();
  ClearBank();
  restart := true;
  WireSend(wire_restart_rise);
end;

-- the receiver must see the rise, and every credit it granted before must arrive, while restart is high
rule "restart falls"
  restart
  & (RESTART_OUTLASTS_CREDIT_LOOP -> receiver_restart & credit_wire = 0)
==>
begin
  restart := false;
  WireSend(wire_restart_fall);
end;

-- properties

invariant "one owner of the newest copy"
  forall a: Address do
    Owners(a) <= 1 & (newest[a] = held -> Owners(a) = 1)
  end;

liveness "all work drains"
  !pool.line.valid & !read.busy & !update.busy & queue_count = 0
  & !victim.valid & buffer_state = buffer_empty & !lane.valid & !sent_message & !restart;

cover "line waits for an older release"
  !HOST_UPDATES | (pool.line.valid & pool.after_update);

cover "release reaches the bank with a refill of its line queued behind it"
  !HOST_UPDATES
  | (update.busy & update.place = in_bank
     & exists i: QueueIndex do queue[i].line.valid & queue[i].line.address = update.address & queue[i].behind_release end);

cover "release reaches the bank with its line resident"
  !HOST_UPDATES | (update.busy & update.place = in_bank & way.valid & way.address = update.address);

cover "restart high with a line sent before the reset still on the wire"
  !RESET_ONCE | (restart & wire_count > 1 & wire[0] = wire_line);
