-- ----------------------------------------------------------------------
-- pf_pipeline.m    Cycle model of one lookup bank and its queue
-- ----------------------------------------------------------------------

-- ======================================================================
-- Sizes and rule switches
-- ======================================================================

const
  SET_COUNT     : 2;
  TAGS_PER_SET  : 2;
  QUEUE_DEPTH   : 2;
  CB_ENTRIES    : 6;
  STAGES        : 6;

  -- Each switch is true for the pipeline as specified. The fault runs
  -- set one to false and expect the error that it once caused.
  PENDING_UNTIL_WRITE  : true;
  SLOT_RESERVED        : true;
  CB_COUNTS_CHOSEN     : true;
  VICTIM_NOT_HELD      : true;
  MESH_FIRST           : true;
  WAKE_ONLY_ON_FREEING : true;
  WINDOW_RELEASE_WAKES : true;
  WAIT_GIVES_BACK      : true;

type
  SetId      : scalarset(SET_COUNT);
  Tag        : scalarset(TAGS_PER_SET);
  StageIndex : 1..STAGES;
  QueueIndex : 0..QUEUE_DEPTH-1;
  QueueCount : 0..QUEUE_DEPTH;
  CbCount    : 0..CB_ENTRIES;
  Reserve    : 0..2*(STAGES+QUEUE_DEPTH);

  Op   : enum { READ, EVICT };
  Port : enum { MESH, D2D };

  Line : record
    set : SetId;
    tag : Tag;
  end;

  DirEntry : record
    valid : boolean;
    tag   : Tag;
  end;

  Request : record
    valid   : boolean;
    line    : Line;
    op      : Op;
    port    : Port;
    twin    : boolean;
    waiting : boolean;
  end;

  StageReg : record
    valid     : boolean;
    request   : Request;
    snapshot  : DirEntry;
    victim    : boolean;
    victimTag : Tag;
    update    : DirEntry;
    -- from the read of s2 to the victim choice of s4: the victim's hold
    -- as the lookup read it, and whether an entry was freed since
    heldRead  : boolean;
    freed     : boolean;
  end;

var
  dir      : array [SetId] of DirEntry;
  queue    : array [QueueIndex] of Request;
  queued   : QueueCount;
  reserved : QueueCount;
  stage    : array [StageIndex] of StageReg;
  held     : array [SetId] of array [Tag] of boolean;
  busy     : CbCount;
  cbReserved  : Reserve;
  acksStopped : boolean;

-- ======================================================================
-- Helpers
-- ======================================================================

function SameLine(a : Line; b : Line) : boolean;
begin
  return a.set = b.set & a.tag = b.tag;
end;

function SameEntry(a : DirEntry; b : DirEntry) : boolean;
begin
  if a.valid != b.valid then
    return false;
  endif;
  return !a.valid | a.tag = b.tag;
end;

-- Each line has at most one conflict buffer entry, so the buffer is
-- kept as a held bit per line and a count.
function Held(l : Line) : boolean;
begin
  return held[l.set][l.tag];
end;

function FreeCb() : CbCount;
begin
  return CB_ENTRIES - busy;
end;

-- Every request chosen and not yet decided keeps two entries reserved,
-- counted in cbReserved.
function Undecided() : 0..STAGES;
var count : 0..STAGES;
begin
  count := 0;
  for s : StageIndex do
    if s < 5 & stage[s].valid then
      count := count + 1;
    endif;
  end;
  return count;
end;

function InFlight(l : Line; skip : StageIndex) : boolean;
begin
  return exists s : StageIndex do
    s != skip & stage[s].valid & SameLine(stage[s].request.line, l)
  end;
end;

-- Stages s1 to s6 hold the registers of cycles 1 to 6. A request reads
-- the macros while in s2 and writes them while in s6, so an update is
-- pending from the choice of its request until its write is issued.
function SetPending(set : SetId) : boolean;
var last : StageIndex;
begin
  if PENDING_UNTIL_WRITE then
    last := 4;
  else
    last := 2;
  endif;
  return exists s : StageIndex do
    s <= last & stage[s].valid & stage[s].request.line.set = set
  end;
end;

-- A lookup chosen now reads in two cycles, when the request now in s4
-- writes.
function SlotFree() : boolean;
begin
  return !SLOT_RESERVED | !stage[4].valid;
end;

function CbRoom() : boolean;
begin
  if CB_COUNTS_CHOSEN then
    return FreeCb() >= 2 + cbReserved;
  else
    return FreeCb() >= 2;
  endif;
end;

function Eligible(i : QueueIndex) : boolean;
begin
  if i >= queued then
    return false;
  endif;
  if queue[i].waiting then
    return false;
  endif;
  if Held(queue[i].line) | SetPending(queue[i].line.set) then
    return false;
  endif;
  for j : QueueIndex do
    if j < i & queue[j].line.set = queue[i].line.set then
      return false;
    endif;
  end;
  return true;
end;

-- A read whose set is full and whose victim is held has no eligible
-- victim. Each set has one entry, so this is the entry's hold.
function NoVictim(r : Request) : boolean;
begin
  return r.op = READ & dir[r.line.set].valid &
         dir[r.line.set].tag != r.line.tag &
         held[r.line.set][dir[r.line.set].tag];
end;

-- What may keep a queued request from being chosen for good once no
-- entry is freed: its hold, an older request of its set, fewer than two
-- free entries, or, for a read, a set with no eligible victim. A waiting
-- read of another set is not among them.
function HeldBack(i : QueueIndex) : boolean;
begin
  if Held(queue[i].line) | NoVictim(queue[i]) | FreeCb() < 2 then
    return true;
  endif;
  return exists j : QueueIndex do
    j < i & queue[j].line.set = queue[i].line.set
  end;
end;

function Waiting() : boolean;
begin
  return exists i : QueueIndex do i < queued & queue[i].waiting end;
end;

-- A freed entry that held a directory entry ends every wait. With the
-- rule switch false, waiting reads kept their reservation and give it
-- back only now.
procedure WakeWaiting();
begin
  for i : QueueIndex do
    if i < queued then
      if queue[i].waiting then
        queue[i].waiting := false;
        if !WAIT_GIVES_BACK then
          cbReserved := cbReserved - 2;
        endif;
      endif;
    endif;
  end;
end;

procedure ClearStage(s : StageIndex);
begin
  undefine stage[s];
  stage[s].valid := false;
end;

procedure Allocate(l : Line);
begin
  if held[l.set][l.tag] then
    error "address held twice";
  endif;
  if busy = CB_ENTRIES then
    error "conflict buffer overflow";
  endif;
  held[l.set][l.tag] := true;
  busy := busy + 1;
end;

procedure RemoveFromQueue(position : QueueIndex);
begin
  for i : QueueIndex do
    if i >= position & i < queued - 1 then
      queue[i] := queue[i + 1];
    endif;
  end;
  undefine queue[queued - 1];
  queue[queued - 1].valid := false;
  queued := queued - 1;
end;

-- A replayed request keeps its age, so it goes back to the head.
procedure ReturnToHead(r : Request);
begin
  if queued > 0 then
    for i := queued to 1 by -1 do
      queue[i] := queue[i - 1];
    end;
  endif;
  queue[0] := r;
  queued := queued + 1;
end;

-- A read with no eligible victim goes back to the queue. It waits
-- unless an entry was freed after its holds were read. Release 1.0 also
-- ended the wait of every read, this one included, when the read gave
-- back its reservation.
procedure ReturnRead(reg : StageReg);
var r : Request;
begin
  r := reg.request;
  r.waiting := !(WINDOW_RELEASE_WAKES & reg.freed);
  cover "read waits for a victim" r.waiting;
  if !WAKE_ONLY_ON_FREEING then
    WakeWaiting();
    r.waiting := false;
  endif;
  if WAIT_GIVES_BACK | !r.waiting then
    cbReserved := cbReserved - 2;
  endif;
  ReturnToHead(r);
end;

-- ======================================================================
-- Stage logic
-- ======================================================================

-- cycle 4: compares and victim choice
procedure Compare(var reg : StageReg);
var hit : boolean;
begin
  hit := reg.snapshot.valid & reg.snapshot.tag = reg.request.line.tag;
  reg.victim := false;
  if reg.request.op = READ & !hit & reg.snapshot.valid then
    reg.victim := true;
    reg.victimTag := reg.snapshot.tag;
  endif;
end;

-- cycle 5: decision and new words
procedure Decide(var reg : StageReg);
var hit : boolean;
begin
  hit := reg.snapshot.valid & reg.snapshot.tag = reg.request.line.tag;
  reg.update := reg.snapshot;
  if reg.request.op = READ then
    reg.update.valid := true;
    reg.update.tag := reg.request.line.tag;
  elsif hit then
    undefine reg.update;
    reg.update.valid := false;
  endif;
end;

-- ======================================================================
-- Clock
-- ======================================================================

procedure Clock(meshIn : Request; remoteIn : Request);
var
  mesh     : Request;
  remote   : Request;
  next     : array [StageIndex] of StageReg;
  chosen   : boolean;
  position : QueueIndex;
  victim   : Line;
  reg      : StageReg;
begin
  -- one macro access per cycle
  if stage[2].valid & stage[6].valid then
    error "lookup and update in one cycle";
  endif;

  -- read: no update of the set may still be in flight
  if stage[2].valid then
    for s : StageIndex do
      if s > 2 & stage[s].valid then
        if stage[s].request.line.set = stage[2].request.line.set then
          error "lookup reads a set whose update is pending";
        endif;
      endif;
    end;
  endif;

  -- write: the set still holds what the request read
  if stage[6].valid then
    if !SameEntry(dir[stage[6].request.line.set], stage[6].snapshot) then
      error "update overwrites a change it did not read";
    endif;
  endif;

  -- choose the oldest eligible request
  cover "request waits for the update of its set"
    exists i : QueueIndex do
      i < queued & !Held(queue[i].line) & SetPending(queue[i].line.set)
    end;
  chosen := false;
  if SlotFree() & CbRoom() then
    for i : QueueIndex do
      if !chosen & Eligible(i) then
        chosen := true;
        position := i;
      endif;
    end;
  endif;

  if chosen then
    cover "request passes a waiting one" position > 0;
    cover "request chosen while a read waits for a victim" Waiting();
    cover "request chosen while another is in the pipeline"
      exists s : StageIndex do stage[s].valid end;
    for j : QueueIndex do
      if j < position & SameLine(queue[j].line, queue[position].line) then
        error "request passes an older one to its line";
      endif;
      if j < queued & queue[position].twin & queue[j].twin then
        if queue[position].port = D2D & queue[j].port = MESH & SameLine(queue[j].line, queue[position].line) then
          error "remote request served before the mesh request of its cycle";
        endif;
      endif;
    end;
  endif;

  -- advance the stages
  for s : StageIndex do
    undefine next[s];
    next[s].valid := false;
  end;

  if chosen then
    next[1].valid := true;
    next[1].request := queue[position];
    undefine next[1].request.port;
    next[1].request.twin := false;
    RemoveFromQueue(position);
    reserved := reserved + 1;
    cbReserved := cbReserved + 2;
  endif;

  next[2] := stage[1];

  -- cycle 3: read data, and the victim's hold as read with them
  next[3] := stage[2];
  if stage[2].valid then
    next[3].snapshot := dir[stage[2].request.line.set];
    next[3].heldRead := false;
    if next[3].snapshot.valid then
      victim.set := stage[2].request.line.set;
      victim.tag := next[3].snapshot.tag;
      next[3].heldRead := next[3].request.op = READ &
                          victim.tag != next[3].request.line.tag &
                          Held(victim);
    endif;
    next[3].freed := false;
  endif;

  -- cycle 4: compares and victim choice
  if stage[3].valid then
    reg := stage[3];
    Compare(reg);
    reserved := reserved - 1;
    if reg.victim then
      victim.set := reg.request.line.set;
      victim.tag := reg.victimTag;
      if VICTIM_NOT_HELD & reg.heldRead then
        -- No eligible victim. The read gives back its reservation and
        -- waits for an entry to be freed, unless one was freed since its
        -- holds were read, which the choice could not see.
        cover "request replayed for want of a victim" true;
        cover "entry freed between the read of the holds and the victim choice" reg.freed;
        ReturnRead(reg);
      else
        if Held(victim) | InFlight(victim, 3) then
          error "victim is an address in flight";
        endif;
        cover "directory eviction" true;
        next[4] := reg;
      endif;
    else
      next[4] := reg;
    endif;
    if next[4].valid then
      undefine next[4].heldRead;
      undefine next[4].freed;
    endif;
  endif;

  -- cycle 5: decision, conflict buffer entries
  if stage[4].valid then
    reg := stage[4];
    Decide(reg);
    cbReserved := cbReserved - 2;
    if reg.request.op = READ then
      Allocate(reg.request.line);
    endif;
    if reg.victim then
      victim.set := reg.request.line.set;
      victim.tag := reg.victimTag;
      Allocate(victim);
    endif;
    next[5] := reg;
  endif;

  next[6] := stage[5];

  -- cycle 7: the write
  if stage[6].valid then
    dir[stage[6].request.line.set] := stage[6].update;
  endif;

  for s : StageIndex do
    stage[s] := next[s];
  end;

  -- cycle 0: port registers into the queue
  mesh := meshIn;
  remote := remoteIn;
  if mesh.valid & remote.valid & SameLine(mesh.line, remote.line) then
    cover "mesh and remote requests to one line in one cycle" true;
    mesh.twin := true;
    remote.twin := true;
  endif;
  if MESH_FIRST then
    if mesh.valid then
      queue[queued] := mesh;
      queued := queued + 1;
    endif;
    if remote.valid then
      queue[queued] := remote;
      queued := queued + 1;
    endif;
  else
    if remote.valid then
      queue[queued] := remote;
      queued := queued + 1;
    endif;
    if mesh.valid then
      queue[queued] := mesh;
      queued := queued + 1;
    endif;
  endif;
end;

-- ======================================================================
-- Rules
-- ======================================================================

function Room() : QueueCount;
begin
  return QUEUE_DEPTH - queued - reserved;
end;

function NoRequest() : Request;
var r : Request;
begin
  undefine r;
  r.valid := false;
  return r;
end;

function NewRequest(set : SetId; tag : Tag; op : Op; port : Port) : Request;
var r : Request;
begin
  r.valid := true;
  r.line.set := set;
  r.line.tag := tag;
  r.op := op;
  r.port := port;
  r.twin := false;
  r.waiting := false;
  return r;
end;

rule "clock"
  true
==>
begin
  Clock(NoRequest(), NoRequest());
end;

ruleset set : SetId; tag : Tag; op : Op do
  rule "clock with a mesh request"
    Room() >= 1
  ==>
  begin
    Clock(NewRequest(set, tag, op, MESH), NoRequest());
  end;

  rule "clock with a remote request"
    Room() >= 1
  ==>
  begin
    Clock(NoRequest(), NewRequest(set, tag, op, D2D));
  end;
end;

ruleset meshSet : SetId; meshTag : Tag; meshOp : Op;
        remoteSet : SetId; remoteTag : Tag; remoteOp : Op do
  rule "clock with a mesh and a remote request"
    Room() >= 2
  ==>
  begin
    Clock(NewRequest(meshSet, meshTag, meshOp, MESH),
          NewRequest(remoteSet, remoteTag, remoteOp, D2D));
  end;
end;

-- Acknowledgements release entries between clock edges. Every entry in
-- the model holds a directory entry, a read's or a victim's, so each
-- freed entry ends the wait of every waiting read. A lookup in s3 has
-- read the holds and not yet chosen its victim, so it can't see this.
ruleset set : SetId; tag : Tag do
  rule "entry released"
    held[set][tag] & !acksStopped
  ==>
  begin
    held[set][tag] := false;
    busy := busy - 1;
    cover "waiting read woken by a freed entry" Waiting();
    WakeWaiting();
    if stage[3].valid & stage[3].heldRead then
      stage[3].freed := true;
    endif;
  end;
end;

-- From any state on, no acknowledgement may arrive again. The liveness
-- properties below then ask what can still be looked up.
rule "acknowledgements stop"
  !acksStopped
==>
begin
  acksStopped := true;
end;

-- ======================================================================
-- Start state
-- ======================================================================

startstate
begin
  for s : SetId do
    undefine dir[s];
    dir[s].valid := false;
  end;
  for i : QueueIndex do
    undefine queue[i];
    queue[i].valid := false;
  end;
  queued := 0;
  reserved := 0;
  for s : StageIndex do
    ClearStage(s);
  end;
  for s : SetId do
    for t : Tag do
      held[s][t] := false;
    end;
  end;
  busy := 0;
  cbReserved := 0;
  acksStopped := false;
end;

-- ======================================================================
-- Properties
-- ======================================================================

invariant "queue within its depth"
  queued + reserved <= QUEUE_DEPTH;

-- Reservations belong to the lookups in s1 to s4 alone, two each, and a
-- waiting read is in the queue, with no conflict buffer entry for its
-- line and no lookup of its line in a stage.
invariant "a waiting read holds no reservation and no entry"
  cbReserved = 2 * Undecided() &
  forall i : QueueIndex do
    (i < queued & queue[i].waiting) ->
      (queue[i].op = READ & !Held(queue[i].line) &
       !exists s : StageIndex do
          stage[s].valid & SameLine(stage[s].request.line, queue[i].line)
        end)
  end;

-- A wait ends with every freed entry, so a read waits only while its
-- victim is still held.
invariant "a read waits only while its set has no eligible victim"
  forall i : QueueIndex do
    (i < queued & queue[i].waiting) -> NoVictim(queue[i])
  end;

liveness "every request is looked up"
  acksStopped | (queued = 0 & reserved = 0);

-- Once no entry is freed any more, every request that nothing of its own
-- holds back is still looked up: a waiting read doesn't stop a request
-- to another set.
liveness "requests to other sets pass a waiting read"
  forall i : QueueIndex do i >= queued | HeldBack(i) end;
