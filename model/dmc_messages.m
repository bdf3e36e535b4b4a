-- sussex-dmc ordering rules, one AXI or DRAM message per step

const
  IDS: 2;
  LINES: 2;
  WRITE_SLOTS: 2;
  READ_SLOTS: 2;
  WRITE_QUEUE_DEPTH: 1;
  READ_QUEUE_DEPTH: 1;
  PARK_DEPTH: 1;
  WRITES: 3;
  READS: 3;

  -- batch thresholds scaled from 48, 16 and 8 lines
  BATCH_START: 2;
  BATCH_STOP: 0;
  BATCH_LINES: 1;

  -- seeded faults, each false in the checked model
  B_BEFORE_QUEUE: false;
  FREE_BEFORE_B: false;
  SPLIT_LINE_CAS: false;
  HELD_WRITES_IN_BATCH: false;
  IGNORE_ID_ORDER: false;

type
  IdType: scalarset(IDS);
  LineType: scalarset(LINES);
  HalfType: 0..1;
  VersionType: 0..WRITES;
  TicketType: 0..READS-1;
  WriteSlotType: 0..WRITE_SLOTS-1;
  ReadSlotType: 0..READ_SLOTS-1;
  WriteCount: 0..WRITE_SLOTS;
  ReadCount: 0..READ_SLOTS;

  WriteState: enum { W_FREE, W_AWAIT_DATA, W_COMPLETE, W_QUEUED, W_FIRST_CAS, W_WRITTEN };
  ReadState: enum { R_FREE, R_PARKED, R_QUEUED, R_FIRST_CAS, R_ISSUED, R_READY };
  BusState: enum { BUS_FREE, BUS_WRITE_SECOND, BUS_READ_SECOND };

  WriteSlot: record
    state: WriteState;
    id: IdType;
    line: LineType;
    slverr: boolean;
    data: VersionType;
    b_sent: boolean;
  end;

  ReadSlot: record
    state: ReadState;
    id: IdType;
    line: LineType;
    slverr: boolean;
    tail: boolean;
    waiting: boolean;
    predecessor: ReadSlotType;
    held: boolean;
    hold_write: WriteSlotType;
    halves_in: 0..2;
    data: array [HalfType] of VersionType;
    ticket: TicketType;
  end;

  ExpectedWrite: record
    id: IdType;
    line: LineType;
    slverr: boolean;
    version: VersionType;
    w_sent: boolean;
  end;

  ExpectedRead: record
    line: LineType;
    slverr: boolean;
    oldest_version: VersionType;
    ticket: TicketType;
  end;

  ReadReturn: record
    slot: ReadSlotType;
    half: HalfType;
    data: VersionType;
  end;

var
  -- controller
  write_slot: array [WriteSlotType] of WriteSlot;
  b_order: array [0..WRITE_SLOTS] of WriteSlotType;
  b_count: 0..WRITE_SLOTS+1;
  enqueue_wait: array [WriteSlotType] of WriteSlotType;
  enqueue_count: WriteCount;
  write_queue: array [0..WRITE_QUEUE_DEPTH-1] of WriteSlotType;
  write_queue_count: 0..WRITE_QUEUE_DEPTH;
  draining: boolean;
  batch_done: 0..BATCH_LINES;

  read_slot: array [ReadSlotType] of ReadSlot;
  park: array [0..PARK_DEPTH-1] of ReadSlotType;
  park_count: 0..PARK_DEPTH;
  read_queue: array [0..READ_QUEUE_DEPTH-1] of ReadSlotType;
  read_queue_count: 0..READ_QUEUE_DEPTH;
  return_pipe: array [0..1] of ReadReturn;
  return_count: 0..2;

  bus: BusState;
  bus_write: WriteSlotType;
  bus_read: ReadSlotType;
  dram: array [LineType] of array [HalfType] of VersionType;

  -- master and checker
  writes_left: 0..WRITES;
  reads_left: 0..READS;
  accepted_version: array [LineType] of VersionType;
  completed_version: array [LineType] of VersionType;
  expected_write: array [0..WRITES-1] of ExpectedWrite;
  expected_write_count: 0..WRITES;
  expected_read: array [IdType] of array [0..READS-1] of ExpectedRead;
  expected_read_count: array [IdType] of 0..READS;
  next_ticket: 0..READS;

-- functions

function free_write_slots(): WriteCount;
var n: WriteCount;
begin
  n := 0;
  for s: WriteSlotType do
    if write_slot[s].state = W_FREE then n := n + 1; endif;
  endfor;
  return n;
end;

function free_read_slots(): ReadCount;
var n: ReadCount;
begin
  n := 0;
  for s: ReadSlotType do
    if read_slot[s].state = R_FREE then n := n + 1; endif;
  endfor;
  return n;
end;

function lines_waiting(): 0..WRITE_SLOTS;
begin
  return enqueue_count + write_queue_count;
end;

function holds_read(s: WriteSlotType): boolean;
begin
  return exists r: ReadSlotType do
    read_slot[r].state = R_QUEUED & read_slot[r].held & read_slot[r].line = write_slot[s].line
  endexists;
end;

function older_same_line(i: 0..WRITE_QUEUE_DEPTH-1): boolean;
begin
  return exists j: 0..WRITE_QUEUE_DEPTH-1 do
    j < i & write_slot[write_queue[j]].line = write_slot[write_queue[i]].line
  endexists;
end;

function reads_outstanding(): 0..READS;
var n: 0..READS;
begin
  n := 0;
  for id: IdType do n := n + expected_read_count[id]; endfor;
  return n;
end;

function reads_pending(): boolean;
begin
  return park_count > 0 | read_queue_count > 0;
end;

procedure clear_write_slot(s: WriteSlotType);
begin
  undefine write_slot[s];
  write_slot[s].state := W_FREE;
end;

procedure clear_read_slot(s: ReadSlotType);
begin
  undefine read_slot[s];
  read_slot[s].state := R_FREE;
end;

procedure remove_write_queue(i: 0..WRITE_QUEUE_DEPTH-1);
begin
  for j: 0..WRITE_QUEUE_DEPTH-1 do
    if j >= i & j + 1 < write_queue_count then write_queue[j] := write_queue[j+1]; endif;
  endfor;
  write_queue_count := write_queue_count - 1;
  undefine write_queue[write_queue_count];
end;

procedure remove_read_queue(i: 0..READ_QUEUE_DEPTH-1);
begin
  for j: 0..READ_QUEUE_DEPTH-1 do
    if j >= i & j + 1 < read_queue_count then read_queue[j] := read_queue[j+1]; endif;
  endfor;
  read_queue_count := read_queue_count - 1;
  undefine read_queue[read_queue_count];
end;

-- AW handshake takes the lowest free slot and joins the B order

ruleset id: IdType; line: LineType; slverr: boolean do
rule "AW"
  writes_left > 0 & free_write_slots() > 0
==>
var s: WriteSlotType;
var found: boolean;
begin
  found := false;
  for k: WriteSlotType do
    if !found & write_slot[k].state = W_FREE then s := k; found := true; endif;
  endfor;

  write_slot[s].state := W_AWAIT_DATA;
  write_slot[s].id := id;
  write_slot[s].line := line;
  write_slot[s].slverr := slverr;
  write_slot[s].b_sent := false;

  if b_count = WRITE_SLOTS + 1 then error "B order overflow"; endif;
  b_order[b_count] := s;
  b_count := b_count + 1;

  expected_write[expected_write_count].id := id;
  expected_write[expected_write_count].line := line;
  expected_write[expected_write_count].slverr := slverr;
  expected_write[expected_write_count].w_sent := false;
  if !slverr then
    accepted_version[line] := accepted_version[line] + 1;
    expected_write[expected_write_count].version := accepted_version[line];
  endif;
  expected_write_count := expected_write_count + 1;
  writes_left := writes_left - 1;
end;
endruleset;

-- W beats of a line in AW order, WREADY low until its AW is in

rule "W"
  exists e: 0..WRITES-1 do e < expected_write_count & !expected_write[e].w_sent endexists
==>
var e: 0..WRITES-1;
var found: boolean;
var s: WriteSlotType;
var target: boolean;
begin
  found := false;
  for k: 0..WRITES-1 do
    if !found & k < expected_write_count then
      if !expected_write[k].w_sent then e := k; found := true; endif;
    endif;
  endfor;
  expected_write[e].w_sent := true;

  target := false;
  for k: 0..WRITE_SLOTS do
    if !target & k < b_count then
      if write_slot[b_order[k]].state = W_AWAIT_DATA then s := b_order[k]; target := true; endif;
    endif;
  endfor;
  if !target then error "W with no write awaiting data"; endif;

  if write_slot[s].slverr then
    write_slot[s].state := W_WRITTEN;
  else
    write_slot[s].data := expected_write[e].version;
    write_slot[s].state := W_COMPLETE;
    enqueue_wait[enqueue_count] := s;
    enqueue_count := enqueue_count + 1;
  endif;
end;

-- completed writes enter the bank write queue in W order

rule "enqueue write"
  enqueue_count > 0 & write_queue_count < WRITE_QUEUE_DEPTH
==>
var s: WriteSlotType;
begin
  s := enqueue_wait[0];
  if write_slot[s].state != W_COMPLETE then error "enqueue of a write that is not complete"; endif;
  write_slot[s].state := W_QUEUED;
  write_queue[write_queue_count] := s;
  write_queue_count := write_queue_count + 1;
  for j: 0..WRITE_SLOTS-2 do
    if j + 1 < enqueue_count then enqueue_wait[j] := enqueue_wait[j+1]; endif;
  endfor;
  enqueue_count := enqueue_count - 1;
  undefine enqueue_wait[enqueue_count];
end;

-- B response of the oldest write, tag read from the slot

rule "B"
  b_count > 0
  & write_slot[b_order[0]].state != W_FREE
  & write_slot[b_order[0]].state != W_AWAIT_DATA
  & (B_BEFORE_QUEUE | write_slot[b_order[0]].state != W_COMPLETE)
==>
var s: WriteSlotType;
begin
  s := b_order[0];

  -- master side
  if expected_write_count = 0 then error "unexpected B"; endif;
  if write_slot[s].id != expected_write[0].id then error "B carries the wrong ID"; endif;
  if write_slot[s].slverr != expected_write[0].slverr then error "B carries the wrong response"; endif;
  if !expected_write[0].slverr then
    completed_version[expected_write[0].line] := expected_write[0].version;
  endif;
  for j: 0..WRITES-2 do
    if j + 1 < expected_write_count then expected_write[j] := expected_write[j+1]; endif;
  endfor;
  expected_write_count := expected_write_count - 1;
  undefine expected_write[expected_write_count];

  for j: 0..WRITE_SLOTS-1 do
    if j + 1 < b_count then b_order[j] := b_order[j+1]; endif;
  endfor;
  b_count := b_count - 1;
  undefine b_order[b_count];

  write_slot[s].b_sent := true;
  if write_slot[s].state = W_WRITTEN then clear_write_slot(s); endif;
end;

-- write batch control

rule "start batch"
  !draining & write_queue_count > 0
  & (lines_waiting() >= BATCH_START
     | (write_queue_count = WRITE_QUEUE_DEPTH & enqueue_count > 0)
     | !reads_pending())
==>
begin
  draining := true;
  batch_done := 0;
end;

-- write CAS pair, outside a batch only for a write that holds a read

ruleset i: 0..WRITE_QUEUE_DEPTH-1 do
rule "write first CAS"
  bus = BUS_FREE & i < write_queue_count
  & write_slot[write_queue[i]].state = W_QUEUED
  & (draining | (!HELD_WRITES_IN_BATCH & holds_read(write_queue[i])))
  & !older_same_line(i)
==>
var s: WriteSlotType;
begin
  s := write_queue[i];
  dram[write_slot[s].line][0] := write_slot[s].data;
  write_slot[s].state := W_FIRST_CAS;
  if !SPLIT_LINE_CAS then
    bus := BUS_WRITE_SECOND;
    bus_write := s;
  endif;
end;
endruleset;

ruleset i: 0..WRITE_QUEUE_DEPTH-1 do
rule "write second CAS"
  i < write_queue_count
  & write_slot[write_queue[i]].state = W_FIRST_CAS
  & (bus = BUS_FREE | (bus = BUS_WRITE_SECOND & bus_write = write_queue[i]))
==>
var s: WriteSlotType;
begin
  s := write_queue[i];
  dram[write_slot[s].line][1] := write_slot[s].data;
  undefine bus_write;
  bus := BUS_FREE;
  remove_write_queue(i);

  -- broadcast of the written slot releases reads held on it
  for r: ReadSlotType do
    if read_slot[r].state = R_QUEUED & read_slot[r].held then
      if read_slot[r].hold_write = s then
        read_slot[r].held := false;
        undefine read_slot[r].hold_write;
      endif;
    endif;
  endfor;

  write_slot[s].state := W_WRITTEN;
  if write_slot[s].b_sent then
    clear_write_slot(s);
  elsif FREE_BEFORE_B then
    clear_write_slot(s);
  endif;

  if draining then
    batch_done := batch_done + 1;
    if batch_done = BATCH_LINES | lines_waiting() <= BATCH_STOP then
      draining := false;
      batch_done := 0;
    endif;
  endif;
end;
endruleset;

-- AR handshake, per-ID predecessor and parking

ruleset id: IdType; line: LineType; slverr: boolean do
rule "AR"
  reads_left > 0 & free_read_slots() > 0 & (slverr | park_count < PARK_DEPTH)
==>
var s: ReadSlotType;
var found: boolean;
begin
  found := false;
  for k: ReadSlotType do
    if !found & read_slot[k].state = R_FREE then s := k; found := true; endif;
  endfor;

  read_slot[s].id := id;
  read_slot[s].line := line;
  read_slot[s].slverr := slverr;
  read_slot[s].held := false;
  read_slot[s].halves_in := 0;
  read_slot[s].ticket := next_ticket;
  read_slot[s].waiting := false;
  for k: ReadSlotType do
    if read_slot[k].state != R_FREE & read_slot[k].tail & read_slot[k].id = id then
      read_slot[s].waiting := !IGNORE_ID_ORDER;
      read_slot[s].predecessor := k;
      read_slot[k].tail := false;
    endif;
  endfor;
  read_slot[s].tail := true;

  -- an error response takes a slot but never reaches the DRAM
  if slverr then
    read_slot[s].state := R_READY;
  else
    read_slot[s].state := R_PARKED;
    park[park_count] := s;
    park_count := park_count + 1;
  endif;

  expected_read[id][expected_read_count[id]].line := line;
  expected_read[id][expected_read_count[id]].slverr := slverr;
  expected_read[id][expected_read_count[id]].oldest_version := completed_version[line];
  expected_read[id][expected_read_count[id]].ticket := next_ticket;
  expected_read_count[id] := expected_read_count[id] + 1;
  next_ticket := next_ticket + 1;
  reads_left := reads_left - 1;
end;
endruleset;

-- dispatch to the bank read queue, compared with the queued writes

rule "dispatch read"
  park_count > 0 & read_queue_count < READ_QUEUE_DEPTH
==>
var s: ReadSlotType;
begin
  s := park[0];
  if read_slot[s].state != R_PARKED then error "dispatch of a read that is not parked"; endif;
  for j: 0..PARK_DEPTH-1 do
    if j + 1 < park_count then park[j] := park[j+1]; endif;
  endfor;
  park_count := park_count - 1;
  undefine park[park_count];

  -- the youngest matching write is the last of the line to go
  for i: 0..WRITE_QUEUE_DEPTH-1 do
    if i < write_queue_count then
      if write_slot[write_queue[i]].line = read_slot[s].line then
        read_slot[s].held := true;
        read_slot[s].hold_write := write_queue[i];
      endif;
    endif;
  endfor;

  read_slot[s].state := R_QUEUED;
  read_queue[read_queue_count] := s;
  read_queue_count := read_queue_count + 1;
end;

-- read CAS pair, any order among the queue, never a held read

ruleset i: 0..READ_QUEUE_DEPTH-1 do
rule "read first CAS"
  bus = BUS_FREE & i < read_queue_count
  & read_slot[read_queue[i]].state = R_QUEUED
  & !read_slot[read_queue[i]].held
  & return_count < 2
==>
var s: ReadSlotType;
begin
  s := read_queue[i];
  return_pipe[return_count].slot := s;
  return_pipe[return_count].half := 0;
  return_pipe[return_count].data := dram[read_slot[s].line][0];
  return_count := return_count + 1;
  read_slot[s].state := R_FIRST_CAS;
  if !SPLIT_LINE_CAS then
    bus := BUS_READ_SECOND;
    bus_read := s;
  endif;
end;
endruleset;

ruleset i: 0..READ_QUEUE_DEPTH-1 do
rule "read second CAS"
  i < read_queue_count
  & read_slot[read_queue[i]].state = R_FIRST_CAS
  & (bus = BUS_FREE | (bus = BUS_READ_SECOND & bus_read = read_queue[i]))
  & return_count < 2
==>
var s: ReadSlotType;
begin
  s := read_queue[i];
  return_pipe[return_count].slot := s;
  return_pipe[return_count].half := 1;
  return_pipe[return_count].data := dram[read_slot[s].line][1];
  return_count := return_count + 1;
  undefine bus_read;
  bus := BUS_FREE;
  remove_read_queue(i);
  read_slot[s].state := R_ISSUED;
end;
endruleset;

-- DFI read data into the read buffer

rule "read data"
  return_count > 0
==>
var s: ReadSlotType;
begin
  s := return_pipe[0].slot;
  if read_slot[s].state != R_FIRST_CAS & read_slot[s].state != R_ISSUED then
    error "read data for a slot with no read issued";
  endif;
  if return_pipe[0].half != read_slot[s].halves_in then error "read data out of order"; endif;
  read_slot[s].data[return_pipe[0].half] := return_pipe[0].data;
  read_slot[s].halves_in := read_slot[s].halves_in + 1;
  if read_slot[s].halves_in = 2 then read_slot[s].state := R_READY; endif;
  if return_count = 2 then return_pipe[0] := return_pipe[1]; endif;
  return_count := return_count - 1;
  undefine return_pipe[return_count];
end;

-- R line, whose last beat broadcasts the slot number and frees the slot

ruleset s: ReadSlotType do
rule "R"
  read_slot[s].state = R_READY & !read_slot[s].waiting
==>
var id: IdType;
begin
  id := read_slot[s].id;

  -- master side
  if expected_read_count[id] = 0 then error "unexpected R"; endif;
  if read_slot[s].ticket != expected_read[id][0].ticket then error "R out of order for its ID"; endif;
  if read_slot[s].slverr != expected_read[id][0].slverr then error "R carries the wrong response"; endif;
  if !read_slot[s].slverr then
    if read_slot[s].data[0] != read_slot[s].data[1] then error "R mixes two writes in one line"; endif;
    if read_slot[s].data[0] < expected_read[id][0].oldest_version then error "R misses a completed write"; endif;
  endif;
  for j: 0..READS-2 do
    if j + 1 < expected_read_count[id] then expected_read[id][j] := expected_read[id][j+1]; endif;
  endfor;
  expected_read_count[id] := expected_read_count[id] - 1;
  undefine expected_read[id][expected_read_count[id]];

  for k: ReadSlotType do
    if read_slot[k].state != R_FREE & read_slot[k].waiting then
      if read_slot[k].predecessor = s then
        read_slot[k].waiting := false;
        undefine read_slot[k].predecessor;
      endif;
    endif;
  endfor;
  clear_read_slot(s);
end;
endruleset;

-- every request answered, the only state with nothing left to do

rule "all answered"
  writes_left = 0 & reads_left = 0
  & expected_write_count = 0
  & forall id: IdType do expected_read_count[id] = 0 endforall
  & forall s: WriteSlotType do write_slot[s].state = W_FREE endforall
  & forall s: ReadSlotType do read_slot[s].state = R_FREE endforall
==>
begin
end;

startstate
begin
  undefine write_slot;
  undefine read_slot;
  undefine b_order;
  undefine enqueue_wait;
  undefine write_queue;
  undefine park;
  undefine read_queue;
  undefine return_pipe;
  undefine bus_write;
  undefine bus_read;
  undefine expected_write;
  undefine expected_read;
  for s: WriteSlotType do write_slot[s].state := W_FREE; endfor;
  for s: ReadSlotType do read_slot[s].state := R_FREE; endfor;
  b_count := 0;
  enqueue_count := 0;
  write_queue_count := 0;
  draining := false;
  batch_done := 0;
  park_count := 0;
  read_queue_count := 0;
  return_count := 0;
  bus := BUS_FREE;
  for l: LineType do
    dram[l][0] := 0;
    dram[l][1] := 0;
    accepted_version[l] := 0;
    completed_version[l] := 0;
  endfor;
  writes_left := WRITES;
  reads_left := READS;
  expected_write_count := 0;
  for id: IdType do expected_read_count[id] := 0; endfor;
  next_ticket := 0;
end;

-- ownership

invariant "a write slot is queued at most once"
  forall s: WriteSlotType do
    (exists i: 0..WRITE_QUEUE_DEPTH-1 do i < write_queue_count & write_queue[i] = s endexists)
    -> write_slot[s].state = W_QUEUED | write_slot[s].state = W_FIRST_CAS
  endforall;

invariant "a free write slot is in no queue"
  forall s: WriteSlotType do
    write_slot[s].state = W_FREE ->
      !(exists i: 0..WRITE_SLOTS do i < b_count & b_order[i] = s endexists)
  endforall;

invariant "B order matches AW order"
  b_count = expected_write_count;

invariant "one read slot per outstanding read"
  free_read_slots() + reads_outstanding() = READ_SLOTS;

invariant "a read slot waits on a live read of its own ID"
  forall s: ReadSlotType do
    (read_slot[s].state != R_FREE & read_slot[s].waiting) ->
      (read_slot[read_slot[s].predecessor].state != R_FREE
       & read_slot[read_slot[s].predecessor].id = read_slot[s].id)
  endforall;

invariant "one tail per ID"
  forall id: IdType do
    expected_read_count[id] > 0 ->
      (exists s: ReadSlotType do read_slot[s].state != R_FREE & read_slot[s].id = id & read_slot[s].tail endexists)
  endforall;
