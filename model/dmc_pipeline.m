-- sussex-dmc ordering state, one core clock cycle per step

const
  IDS: 2;
  LINES: 2;
  READ_SLOTS: 2;
  WRITE_SLOTS: 2;
  READ_QUEUE_DEPTH: 2;
  WRITE_QUEUE_DEPTH: 1;
  READS: 3;
  WRITES: 2;

  -- batch thresholds scaled from 48, 16 and 8 lines
  BATCH_START: 2;
  BATCH_STOP: 0;
  BATCH_LINES: 1;

  -- seeded faults, each false in the checked model
  DR8_POINTER_COMPARE: false;
  DR2_FREE_AT_WRITE: false;
  NO_LAST_BEAT_BYPASS: false;
  NO_NEIGHBOUR_BYPASS: false;
  NO_WRITE_ISSUE_BYPASS: false;
  SENT_SLOT_STAYS_TAIL: false;

  -- false leaves only the checks at the AXI ports
  TABLE_INVARIANTS: true;

type
  IdType: 0..IDS-1;
  LineType: 0..LINES-1;
  VersionType: 0..WRITES;
  TicketType: 0..READS-1;
  ReadSlotType: 0..READ_SLOTS-1;
  WriteSlotType: 0..WRITE_SLOTS-1;
  RequestChoice: 0..2*IDS*LINES;
  CommandChoice: 0..READ_QUEUE_DEPTH+WRITE_QUEUE_DEPTH;

  ReadStage: enum { RS_FREE, RS_ALLOCATED, RS_PARKED, RS_QUEUED, RS_ISSUED, RS_READY, RS_SENDING };
  WriteStage: enum { WS_FREE, WS_AWAIT_DATA, WS_COMPLETE, WS_QUEUED, WS_WRITTEN };

  ReadEntry: record
    stage: ReadStage;
    id: IdType;
    line: LineType;
    tail: boolean;
    waiting: boolean;
    predecessor: ReadSlotType;
    data: VersionType;
    ticket: TicketType;
  end;

  WriteEntry: record
    stage: WriteStage;
    id: IdType;
    line: LineType;
    data: VersionType;
    b_sent: boolean;
  end;

  ArRegister: record
    valid: boolean;
    id: IdType;
    line: LineType;
    ticket: TicketType;
  end;

  LookupRegister: record
    valid: boolean;
    slot: ReadSlotType;
    id: IdType;
    line: LineType;
    ticket: TicketType;
    has_predecessor: boolean;
    predecessor: ReadSlotType;
  end;

  ReadQueueEntry: record
    slot: ReadSlotType;
    held: boolean;
    hold_write: WriteSlotType;
  end;

  ReturnRegister: record
    valid: boolean;
    slot: ReadSlotType;
    data: VersionType;
  end;

  ROutput: record
    valid: boolean;
    slot: ReadSlotType;
    id: IdType;
    data: VersionType;
    ticket: TicketType;
  end;

  BOutput: record
    valid: boolean;
    slot: WriteSlotType;
    id: IdType;
  end;

  Registers: record
    read: array [ReadSlotType] of ReadEntry;
    write: array [WriteSlotType] of WriteEntry;
    ar: ArRegister;
    lookup: LookupRegister;
    park: array [ReadSlotType] of ReadSlotType;
    park_count: 0..READ_SLOTS;
    read_queue: array [0..READ_QUEUE_DEPTH-1] of ReadQueueEntry;
    read_queue_count: 0..READ_QUEUE_DEPTH;
    write_queue: array [0..WRITE_QUEUE_DEPTH-1] of WriteSlotType;
    write_queue_count: 0..WRITE_QUEUE_DEPTH;
    enqueue_wait: array [WriteSlotType] of WriteSlotType;
    enqueue_count: 0..WRITE_SLOTS;
    b_order: array [0..WRITE_SLOTS] of WriteSlotType;
    b_count: 0..WRITE_SLOTS+1;
    draining: boolean;
    batch_done: 0..BATCH_LINES;
    return_data: ReturnRegister;
    r_out: ROutput;
    b_out: BOutput;
    dram: array [LineType] of VersionType;
  end;

  ExpectedWrite: record
    id: IdType;
    line: LineType;
    version: VersionType;
    w_sent: boolean;
  end;

  ExpectedRead: record
    ticket: TicketType;
    oldest_version: VersionType;
  end;

var
  q: Registers;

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
  finished: boolean;

-- queue and table functions

function free_read_slot_exists(): boolean;
begin
  return exists s: ReadSlotType do q.read[s].stage = RS_FREE endexists;
end;

function free_write_slot_exists(): boolean;
begin
  return exists s: WriteSlotType do q.write[s].stage = WS_FREE endexists;
end;

function ar_ready(): boolean;
begin
  return !q.ar.valid | free_read_slot_exists();
end;

function w_pending(): boolean;
begin
  return exists e: 0..WRITES-1 do e < expected_write_count & !expected_write[e].w_sent endexists;
end;

function awaiting_data(): boolean;
begin
  return exists s: WriteSlotType do q.write[s].stage = WS_AWAIT_DATA endexists;
end;

function write_holds_read(s: WriteSlotType): boolean;
begin
  return exists j: 0..READ_QUEUE_DEPTH-1 do
    j < q.read_queue_count & q.read_queue[j].held
    & q.read[q.read_queue[j].slot].line = q.write[s].line
  endexists;
end;

function older_same_line(i: 0..WRITE_QUEUE_DEPTH-1): boolean;
begin
  return exists j: 0..WRITE_QUEUE_DEPTH-1 do
    j < i & q.write[q.write_queue[j]].line = q.write[q.write_queue[i]].line
  endexists;
end;

function command_allowed(c: CommandChoice): boolean;
var j: 0..READ_QUEUE_DEPTH+WRITE_QUEUE_DEPTH;
begin
  if c = 0 then return true; endif;
  if c <= READ_QUEUE_DEPTH then
    j := c - 1;
    if j >= q.read_queue_count then return false; endif;
    return !q.read_queue[j].held;
  endif;
  j := c - 1 - READ_QUEUE_DEPTH;
  if j >= q.write_queue_count then return false; endif;
  return (q.draining | write_holds_read(q.write_queue[j])) & !older_same_line(j);
end;

-- the DR8 fault evaluates the recorded slot number while it is read
function read_eligible(s: ReadSlotType): boolean;
var p: ReadSlotType;
begin
  if q.read[s].stage != RS_READY then return false; endif;
  if !q.read[s].waiting then return true; endif;
  if !DR8_POINTER_COMPARE then return false; endif;
  p := q.read[s].predecessor;
  if q.read[p].stage = RS_FREE then return true; endif;
  if q.read[p].stage = RS_ALLOCATED then return false; endif;
  return q.read[p].id != q.read[s].id;
end;

function r_pick_allowed(pick: ReadSlotType; rready: boolean): boolean;
begin
  if (q.r_out.valid & !rready) | !(exists s: ReadSlotType do read_eligible(s) endexists) then
    return pick = 0;
  endif;
  return read_eligible(pick);
end;

function reads_outstanding(): 0..READS;
var n: 0..READS;
begin
  n := 0;
  for id: IdType do n := n + expected_read_count[id]; endfor;
  return n;
end;

function busy_read_slots(): 0..READ_SLOTS;
var n: 0..READ_SLOTS;
begin
  n := 0;
  for s: ReadSlotType do
    if q.read[s].stage != RS_FREE then n := n + 1; endif;
  endfor;
  return n;
end;

function read_references(s: ReadSlotType): 0..8;
var n: 0..8;
begin
  n := 0;
  if q.lookup.valid then if q.lookup.slot = s then n := n + 1; endif; endif;
  for j: ReadSlotType do
    if j < q.park_count then if q.park[j] = s then n := n + 1; endif; endif;
  endfor;
  for j: 0..READ_QUEUE_DEPTH-1 do
    if j < q.read_queue_count then if q.read_queue[j].slot = s then n := n + 1; endif; endif;
  endfor;
  if q.return_data.valid then if q.return_data.slot = s then n := n + 1; endif; endif;
  if q.r_out.valid then if q.r_out.slot = s then n := n + 1; endif; endif;
  return n;
end;

function write_queue_references(s: WriteSlotType): 0..8;
var n: 0..8;
begin
  n := 0;
  for j: WriteSlotType do
    if j < q.enqueue_count then if q.enqueue_wait[j] = s then n := n + 1; endif; endif;
  endfor;
  for j: 0..WRITE_QUEUE_DEPTH-1 do
    if j < q.write_queue_count then if q.write_queue[j] = s then n := n + 1; endif; endif;
  endfor;
  return n;
end;

function b_references(s: WriteSlotType): 0..8;
var n: 0..8;
begin
  n := 0;
  for j: 0..WRITE_SLOTS do
    if j < q.b_count then if q.b_order[j] = s then n := n + 1; endif; endif;
  endfor;
  if q.b_out.valid then if q.b_out.slot = s then n := n + 1; endif; endif;
  return n;
end;

-- One clock edge. Every choice is an input or an arbiter decision. The master offers at
-- most one AR or AW per cycle, which loses no ordering case because W and the scheduler
-- can still delay a write to any cycle.

ruleset request: RequestChoice; w_valid: boolean;
        rready: boolean; bready: boolean; command: CommandChoice; r_pick: ReadSlotType do
rule "clock"
  (!rready | q.r_out.valid)
  & (!bready | q.b_out.valid)
  & (request = 0
     | (request <= IDS*LINES & reads_left > 0 & ar_ready())
     | (request > IDS*LINES & writes_left > 0 & free_write_slot_exists()))
  & (!w_valid | (w_pending() & awaiting_data()))
  & command_allowed(command)
  & r_pick_allowed(r_pick, rready)
==>
var d: Registers;
var ar_choice: 0..IDS*LINES;
var aw_choice: 0..IDS*LINES;
var r_fire: boolean;
var r_load: boolean;
var b_fire: boolean;
var s: ReadSlotType;
var w: WriteSlotType;
var p: ReadSlotType;
var id: IdType;
var line: LineType;
var found: boolean;
var issuing_write: boolean;
var issued_write: WriteSlotType;
var e: 0..WRITES-1;
begin
  d := q;
  ar_choice := 0;
  aw_choice := 0;
  if request > IDS*LINES then aw_choice := request - IDS*LINES; else ar_choice := request; endif;
  r_fire := q.r_out.valid & rready;
  r_load := (!q.r_out.valid | rready) & read_eligible(r_pick);
  b_fire := q.b_out.valid & bready;
  issuing_write := command > READ_QUEUE_DEPTH;
  if issuing_write then issued_write := q.write_queue[command - 1 - READ_QUEUE_DEPTH]; endif;

  -- AR handshake, checked against writes whose B completed in earlier cycles
  if ar_choice > 0 then
    id := (ar_choice - 1) / LINES;
    line := (ar_choice - 1) % LINES;
    d.ar.valid := true;
    d.ar.id := id;
    d.ar.line := line;
    d.ar.ticket := next_ticket;
    expected_read[id][expected_read_count[id]].ticket := next_ticket;
    expected_read[id][expected_read_count[id]].oldest_version := completed_version[line];
    expected_read_count[id] := expected_read_count[id] + 1;
    next_ticket := next_ticket + 1;
    reads_left := reads_left - 1;
  endif;

  -- R handshake frees the slot
  if r_fire then
    s := q.r_out.slot;
    id := q.r_out.id;
    if expected_read_count[id] = 0 then error "unexpected R"; endif;
    if q.r_out.ticket != expected_read[id][0].ticket then error "R out of order for its ID"; endif;
    if q.r_out.data < expected_read[id][0].oldest_version then error "R misses a completed write"; endif;
    for j: 0..READS-2 do
      if j + 1 < expected_read_count[id] then expected_read[id][j] := expected_read[id][j+1]; endif;
    endfor;
    expected_read_count[id] := expected_read_count[id] - 1;
    undefine expected_read[id][expected_read_count[id]];

    undefine d.read[s];
    d.read[s].stage := RS_FREE;
    undefine d.r_out;
    d.r_out.valid := false;
  endif;

  -- B handshake
  if b_fire then
    w := q.b_out.slot;
    if expected_write_count = 0 then error "unexpected B"; endif;
    if q.b_out.id != expected_write[0].id then error "B carries the wrong ID"; endif;
    completed_version[expected_write[0].line] := expected_write[0].version;
    for j: 0..WRITES-2 do
      if j + 1 < expected_write_count then expected_write[j] := expected_write[j+1]; endif;
    endfor;
    expected_write_count := expected_write_count - 1;
    undefine expected_write[expected_write_count];

    if q.write[w].stage != WS_FREE then d.write[w].b_sent := true; endif;
    undefine d.b_out;
    d.b_out.valid := false;
  endif;

  -- read data into the read buffer
  if q.return_data.valid then
    d.read[q.return_data.slot].data := q.return_data.data;
    d.read[q.return_data.slot].stage := RS_READY;
    undefine d.return_data;
    d.return_data.valid := false;
  endif;

  -- one DRAM command
  if command > 0 & command <= READ_QUEUE_DEPTH then
    s := q.read_queue[command - 1].slot;
    d.return_data.valid := true;
    d.return_data.slot := s;
    d.return_data.data := q.dram[q.read[s].line];
    d.read[s].stage := RS_ISSUED;
    for j: 0..READ_QUEUE_DEPTH-1 do
      if j >= command - 1 & j + 1 < q.read_queue_count then d.read_queue[j] := q.read_queue[j+1]; endif;
    endfor;
    d.read_queue_count := q.read_queue_count - 1;
    undefine d.read_queue[d.read_queue_count];
  endif;

  if issuing_write then
    w := issued_write;
    d.dram[q.write[w].line] := q.write[w].data;
    d.write[w].stage := WS_WRITTEN;
    for j: 0..WRITE_QUEUE_DEPTH-1 do
      if j >= command - 1 - READ_QUEUE_DEPTH & j + 1 < q.write_queue_count then
        d.write_queue[j] := q.write_queue[j+1];
      endif;
    endfor;
    d.write_queue_count := q.write_queue_count - 1;
    undefine d.write_queue[d.write_queue_count];

    for j: 0..READ_QUEUE_DEPTH-1 do
      if j < q.read_queue_count then
        if q.read_queue[j].held then
          if q.read_queue[j].hold_write = w then
            d.read_queue[j].held := false;
            undefine d.read_queue[j].hold_write;
          endif;
        endif;
      endif;
    endfor;

    if q.draining then
      d.batch_done := q.batch_done + 1;
      if d.batch_done = BATCH_LINES | q.enqueue_count + q.write_queue_count - 1 <= BATCH_STOP then
        d.draining := false;
        d.batch_done := 0;
      endif;
    endif;
  endif;

  -- the batch starts in the cycle after its condition
  if !q.draining & q.write_queue_count > 0 & !issuing_write then
    if q.enqueue_count + q.write_queue_count >= BATCH_START
       | (q.write_queue_count = WRITE_QUEUE_DEPTH & q.enqueue_count > 0)
       | (q.park_count = 0 & q.read_queue_count = 0 & !q.lookup.valid & !q.ar.valid) then
      d.draining := true;
      d.batch_done := 0;
    endif;
  endif;

  -- dispatch from the parking buffer, compared with the bank write queue
  if q.park_count > 0 & q.read_queue_count < READ_QUEUE_DEPTH then
    s := q.park[0];
    for j: ReadSlotType do
      if j + 1 < q.park_count then d.park[j] := q.park[j+1]; endif;
    endfor;
    d.park_count := q.park_count - 1;
    undefine d.park[d.park_count];

    d.read_queue[d.read_queue_count].slot := s;
    d.read_queue[d.read_queue_count].held := false;
    for j: 0..WRITE_QUEUE_DEPTH-1 do
      if j < q.write_queue_count then
        w := q.write_queue[j];
        if q.write[w].line = q.read[s].line
           & (NO_WRITE_ISSUE_BYPASS | !issuing_write | issued_write != w) then
          d.read_queue[d.read_queue_count].held := true;
          d.read_queue[d.read_queue_count].hold_write := w;
        endif;
      endif;
    endfor;
    d.read_queue_count := d.read_queue_count + 1;
    d.read[s].stage := RS_QUEUED;
  endif;

  -- R sender takes one line whose rows are in and whose ID has nothing ahead. Its slot
  -- number is broadcast as the last beat enters the R output, which keeps order, and the
  -- slot stops being the tail of its ID then, although it is freed only at the handshake.
  if r_load then
    d.r_out.valid := true;
    d.r_out.slot := r_pick;
    d.r_out.id := q.read[r_pick].id;
    d.r_out.data := q.read[r_pick].data;
    d.r_out.ticket := q.read[r_pick].ticket;
    d.read[r_pick].stage := RS_SENDING;
    if !SENT_SLOT_STAYS_TAIL then d.read[r_pick].tail := false; endif;
    if !DR8_POINTER_COMPARE then
      for k: ReadSlotType do
        if q.read[k].stage != RS_FREE & q.read[k].stage != RS_ALLOCATED & q.read[k].waiting then
          if q.read[k].predecessor = r_pick then
            d.read[k].waiting := false;
            undefine d.read[k].predecessor;
          endif;
        endif;
      endfor;
    endif;
  endif;

  -- read slot table write, a cycle after its lookup
  if q.lookup.valid then
    s := q.lookup.slot;
    d.read[s].stage := RS_PARKED;
    d.read[s].id := q.lookup.id;
    d.read[s].line := q.lookup.line;
    d.read[s].ticket := q.lookup.ticket;
    d.read[s].tail := true;
    d.read[s].waiting := false;
    if q.lookup.has_predecessor then
      p := q.lookup.predecessor;
      if DR8_POINTER_COMPARE | NO_LAST_BEAT_BYPASS | !r_load | r_pick != p then
        d.read[s].waiting := true;
        d.read[s].predecessor := p;
      endif;
      if d.read[p].stage != RS_FREE then d.read[p].tail := false; endif;
    endif;
    d.park[d.park_count] := s;
    d.park_count := d.park_count + 1;
    undefine d.lookup;
    d.lookup.valid := false;
  endif;

  -- lookup: lowest free slot and the youngest read of the same ID
  if q.ar.valid & free_read_slot_exists() then
    found := false;
    for k: ReadSlotType do
      if !found & q.read[k].stage = RS_FREE then s := k; found := true; endif;
    endfor;
    d.read[s].stage := RS_ALLOCATED;
    d.lookup.valid := true;
    d.lookup.slot := s;
    d.lookup.id := q.ar.id;
    d.lookup.line := q.ar.line;
    d.lookup.ticket := q.ar.ticket;
    d.lookup.has_predecessor := false;
    if q.lookup.valid & !NO_NEIGHBOUR_BYPASS then
      if q.lookup.id = q.ar.id then
        d.lookup.has_predecessor := true;
        d.lookup.predecessor := q.lookup.slot;
      endif;
    endif;
    if !d.lookup.has_predecessor then
      for k: ReadSlotType do
        if q.read[k].stage != RS_FREE & q.read[k].stage != RS_ALLOCATED then
          if q.read[k].tail & q.read[k].id = q.ar.id
             & (NO_LAST_BEAT_BYPASS | !r_load | r_pick != k) then
            d.lookup.has_predecessor := true;
            d.lookup.predecessor := k;
          endif;
        endif;
      endfor;
    endif;
    if ar_choice = 0 then
      undefine d.ar;
      d.ar.valid := false;
    endif;
  endif;

  -- B sender reads the tag of the oldest write once it is queued
  if (!q.b_out.valid | bready) & q.b_count > 0 then
    w := q.b_order[0];
    if q.write[w].stage = WS_FREE then error "B sender reads a freed write slot"; endif;
    if q.write[w].stage = WS_QUEUED | q.write[w].stage = WS_WRITTEN then
      d.b_out.valid := true;
      d.b_out.slot := w;
      d.b_out.id := q.write[w].id;
      for j: 0..WRITE_SLOTS-1 do
        if j + 1 < q.b_count then d.b_order[j] := q.b_order[j+1]; endif;
      endfor;
      d.b_count := q.b_count - 1;
      undefine d.b_order[d.b_count];
    endif;
  endif;

  -- completed writes join the bank write queue in W order
  if q.enqueue_count > 0 & q.write_queue_count < WRITE_QUEUE_DEPTH then
    w := q.enqueue_wait[0];
    d.write[w].stage := WS_QUEUED;
    d.write_queue[d.write_queue_count] := w;
    d.write_queue_count := d.write_queue_count + 1;
    for j: 0..WRITE_SLOTS-2 do
      if j + 1 < q.enqueue_count then d.enqueue_wait[j] := q.enqueue_wait[j+1]; endif;
    endfor;
    d.enqueue_count := q.enqueue_count - 1;
    undefine d.enqueue_wait[d.enqueue_count];
  endif;

  -- W line for the oldest write awaiting data
  if w_valid then
    found := false;
    for k: 0..WRITES-1 do
      if !found & k < expected_write_count then
        if !expected_write[k].w_sent then e := k; found := true; endif;
      endif;
    endfor;
    expected_write[e].w_sent := true;

    found := false;
    for k: 0..WRITE_SLOTS do
      if !found & k < q.b_count then
        if q.write[q.b_order[k]].stage = WS_AWAIT_DATA then w := q.b_order[k]; found := true; endif;
      endif;
    endfor;
    if !found then error "W with no write awaiting data"; endif;
    d.write[w].data := expected_write[e].version;
    d.write[w].stage := WS_COMPLETE;
    d.enqueue_wait[d.enqueue_count] := w;
    d.enqueue_count := d.enqueue_count + 1;
  endif;

  -- AW handshake takes the lowest free write slot
  if aw_choice > 0 then
    id := (aw_choice - 1) / LINES;
    line := (aw_choice - 1) % LINES;
    found := false;
    for k: WriteSlotType do
      if !found & q.write[k].stage = WS_FREE then w := k; found := true; endif;
    endfor;
    d.write[w].stage := WS_AWAIT_DATA;
    d.write[w].id := id;
    d.write[w].line := line;
    d.write[w].b_sent := false;
    undefine d.write[w].data;
    if d.b_count = WRITE_SLOTS + 1 then error "B order overflow"; endif;
    d.b_order[d.b_count] := w;
    d.b_count := d.b_count + 1;

    accepted_version[line] := accepted_version[line] + 1;
    expected_write[expected_write_count].id := id;
    expected_write[expected_write_count].line := line;
    expected_write[expected_write_count].version := accepted_version[line];
    expected_write[expected_write_count].w_sent := false;
    expected_write_count := expected_write_count + 1;
    writes_left := writes_left - 1;
  endif;

  -- a write slot is freed once its rows are out and its B has gone
  for k: WriteSlotType do
    if d.write[k].stage = WS_WRITTEN & (d.write[k].b_sent | DR2_FREE_AT_WRITE) then
      undefine d.write[k];
      d.write[k].stage := WS_FREE;
    endif;
  endfor;

  q := d;
end;
endruleset;

-- Every request answered. The toggle keeps this state from counting as a deadlock.

rule "all answered"
  writes_left = 0 & reads_left = 0 & expected_write_count = 0 & reads_outstanding() = 0
==>
begin
  finished := !finished;
end;

startstate
begin
  undefine q;
  finished := false;
  for s: ReadSlotType do q.read[s].stage := RS_FREE; endfor;
  for w: WriteSlotType do q.write[w].stage := WS_FREE; endfor;
  q.ar.valid := false;
  q.lookup.valid := false;
  q.park_count := 0;
  q.read_queue_count := 0;
  q.write_queue_count := 0;
  q.enqueue_count := 0;
  q.b_count := 0;
  q.draining := false;
  q.batch_done := 0;
  q.return_data.valid := false;
  q.r_out.valid := false;
  q.b_out.valid := false;
  for l: LineType do
    q.dram[l] := 0;
    accepted_version[l] := 0;
    completed_version[l] := 0;
  endfor;

  undefine expected_write;
  undefine expected_read;
  writes_left := WRITES;
  reads_left := READS;
  expected_write_count := 0;
  for id: IdType do expected_read_count[id] := 0; endfor;
  next_ticket := 0;
end;

-- ownership

invariant "a read slot has one owner"
  !TABLE_INVARIANTS |
  forall s: ReadSlotType do
    (q.read[s].stage = RS_FREE | q.read[s].stage = RS_READY)
      ? read_references(s) = 0
      : read_references(s) = 1
  endforall;

invariant "one read slot per outstanding read"
  !TABLE_INVARIANTS |
  reads_outstanding() = busy_read_slots() + (q.ar.valid ? 1 : 0);

invariant "a write slot is queued once"
  !TABLE_INVARIANTS |
  forall w: WriteSlotType do
    (q.write[w].stage = WS_COMPLETE | q.write[w].stage = WS_QUEUED)
      ? write_queue_references(w) = 1
      : write_queue_references(w) = 0
  endforall;

invariant "a free write slot has no B pending"
  !TABLE_INVARIANTS |
  forall w: WriteSlotType do
    q.write[w].stage = WS_FREE -> b_references(w) = 0
  endforall;

invariant "at most one tail per ID"
  !TABLE_INVARIANTS |
  forall id: IdType do
    forall a: ReadSlotType do forall b: ReadSlotType do
      (a != b & q.read[a].stage != RS_FREE & q.read[a].stage != RS_ALLOCATED
       & q.read[b].stage != RS_FREE & q.read[b].stage != RS_ALLOCATED) ->
        !(q.read[a].tail & q.read[b].tail & q.read[a].id = id & q.read[b].id = id)
    endforall endforall
  endforall;

