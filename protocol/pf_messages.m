-- ----------------------------------------------------------------------
-- pf_messages.m    Message model of one home slice and its agents
-- ----------------------------------------------------------------------

-- ======================================================================
-- Sizes and rule switches
-- ======================================================================

const
  AGENT_COUNT   : 3;
  LINE_COUNT    : 2;
  DIR_ENTRIES   : 1;
  QUEUE_DEPTH   : 2;
  CB_ENTRIES    : 3;

  -- Each switch is true for the protocol as specified. The fault runs
  -- set one to false and expect the error that it once caused.
  ACK_PATH_SEPARATE     : true;
  HOLD_UNTIL_COMPLETION : true;
  VICTIM_NOT_HELD       : true;
  VICTIM_WRITEBACK      : true;
  DOWNGRADE_WRITEBACK   : true;
  STALE_EVICT_DROPPED   : true;

type
  Agent      : scalarset(AGENT_COUNT);
  Line       : scalarset(LINE_COUNT);
  DirIndex   : scalarset(DIR_ENTRIES);
  CbIndex    : scalarset(CB_ENTRIES);
  QueueIndex : 0..QUEUE_DEPTH-1;
  QueueCount : 0..QUEUE_DEPTH;
  AgentSet   : array [Agent] of boolean;

  Op         : enum { READ_SHARED, READ_UNIQUE, EVICT_CLEAN, EVICT_DIRTY };
  DirState   : enum { DIR_INVALID, DIR_SHARED, DIR_UNIQUE };
  CacheState : enum { INVALID, SHARED, CLEAN, MODIFIED };
  ProbeKind  : enum { INVALIDATE, DOWNGRADE };
  RspKind    : enum { GRANT_SHARED, GRANT_UNIQUE, EVICT_DONE };
  ItemKind   : enum { REQUEST, PROBE_ACK, COMPLETION_ACK };

  -- slice
  DirEntry : record
    state    : DirState;
    line     : Line;
    presence : AgentSet;
  end;

  QueueItem : record
    kind      : ItemKind;
    agent     : Agent;
    line      : Line;
    op        : Op;
    entry     : CbIndex;
    forwarded : boolean;
    dirty     : boolean;
    current   : boolean;
    waiting   : boolean;
  end;

  CbEntry : record
    busy       : boolean;
    line       : Line;
    victim     : boolean;
    requester  : Agent;
    grant      : RspKind;
    acksDue    : AgentSet;
    owner      : Agent;
    granted    : boolean;
    dirty      : boolean;
    current    : boolean;
  end;

  -- agents
  CopyState : record
    state   : CacheState;
    current : boolean;
  end;

  Writeback : record
    valid   : boolean;
    line    : Line;
    owned   : boolean;
    dirty   : boolean;
    current : boolean;
  end;

  Pending : record
    valid : boolean;
    op    : Op;
    line  : Line;
  end;

  -- channels
  ProbeMsg : record
    valid : boolean;
    kind  : ProbeKind;
    line  : Line;
  end;

  AckMsg : record
    valid     : boolean;
    forwarded : boolean;
    dirty     : boolean;
    current   : boolean;
  end;

  RspMsg : record
    valid   : boolean;
    kind    : RspKind;
    line    : Line;
    entry   : CbIndex;
    dirty   : boolean;
    current : boolean;
  end;

var
  dir           : array [DirIndex] of DirEntry;
  queue         : array [QueueIndex] of QueueItem;
  queueCount    : QueueCount;
  cb            : array [CbIndex] of CbEntry;
  memory        : array [Line] of boolean;

  copy          : array [Agent] of array [Line] of CopyState;
  writeback     : array [Agent] of Writeback;
  pending       : array [Agent] of Pending;

  probe         : array [Agent] of array [CbIndex] of ProbeMsg;
  probeAck      : array [Agent] of array [CbIndex] of AckMsg;
  completionAck : array [Agent] of array [CbIndex] of boolean;
  response      : array [Agent] of RspMsg;

-- ======================================================================
-- Helpers
-- ======================================================================

function Held(l : Line) : boolean;
begin
  return exists c : CbIndex do cb[c].busy & cb[c].line = l end;
end;

function FreeCbCount() : 0..CB_ENTRIES;
var count : 0..CB_ENTRIES;
begin
  count := 0;
  for c : CbIndex do
    if !cb[c].busy then
      count := count + 1;
    endif;
  end;
  return count;
end;

function Hits(l : Line) : boolean;
begin
  return exists d : DirIndex do dir[d].state != DIR_INVALID & dir[d].line = l end;
end;

function HasInvalidEntry() : boolean;
begin
  return exists d : DirIndex do dir[d].state = DIR_INVALID end;
end;

function IsRead(op : Op) : boolean;
begin
  return op = READ_SHARED | op = READ_UNIQUE;
end;

function IsEmpty(s : AgentSet) : boolean;
begin
  return forall a : Agent do !s[a] end;
end;

procedure ClearEntry(c : CbIndex);
begin
  undefine cb[c];
  cb[c].busy := false;
end;

-- Every entry holds a directory entry, a victim's or that of a read,
-- which always hits or allocates one, so each freed entry ends a wait.
procedure FreeEntry(c : CbIndex);
begin
  ClearEntry(c);
  for i : QueueIndex do
    if i < queueCount then
      if queue[i].kind = REQUEST then
        cover "waiting read woken by a freed entry" queue[i].waiting;
        queue[i].waiting := false;
      endif;
    endif;
  end;
end;

procedure ClearDir(d : DirIndex);
begin
  undefine dir[d];
  dir[d].state := DIR_INVALID;
end;

procedure Enqueue(item : QueueItem);
begin
  assert queueCount < QUEUE_DEPTH "request queue overrun";
  queue[queueCount] := item;
  queueCount := queueCount + 1;
end;

procedure Dequeue(position : QueueIndex);
begin
  for i : QueueIndex do
    if i >= position & i < queueCount - 1 then
      queue[i] := queue[i + 1];
    endif;
  end;
  undefine queue[queueCount - 1];
  queueCount := queueCount - 1;
end;

procedure SendProbe(a : Agent; c : CbIndex; kind : ProbeKind; l : Line);
begin
  assert !probe[a][c].valid "second probe for one entry";
  probe[a][c].valid := true;
  probe[a][c].kind := kind;
  probe[a][c].line := l;
end;

procedure SendResponse(a : Agent; kind : RspKind; l : Line);
begin
  assert !response[a].valid "response channel overrun";
  response[a].valid := true;
  response[a].kind := kind;
  response[a].line := l;
end;

-- Grant from the entry's data and keep or free the hold.
procedure Grant(c : CbIndex);
begin
  SendResponse(cb[c].requester, cb[c].grant, cb[c].line);
  response[cb[c].requester].entry := c;
  response[cb[c].requester].dirty := cb[c].dirty;
  response[cb[c].requester].current := cb[c].current;
  if HOLD_UNTIL_COMPLETION then
    cb[c].granted := true;
    undefine cb[c].grant;
    undefine cb[c].acksDue;
    undefine cb[c].owner;
    undefine cb[c].dirty;
    undefine cb[c].current;
  else
    FreeEntry(c);
  endif;
end;

function FirstFreeEntry() : CbIndex;
begin
  for c : CbIndex do
    if !cb[c].busy then
      return c;
    endif;
  end;
  error "no free conflict buffer entry";
end;

function FirstInvalidEntry() : DirIndex;
begin
  for d : DirIndex do
    if dir[d].state = DIR_INVALID then
      return d;
    endif;
  end;
  error "no invalid directory entry";
end;

-- ======================================================================
-- Slice: acknowledgements
-- ======================================================================

procedure TakeProbeAck(a : Agent; c : CbIndex; forwarded : boolean; dirty : boolean; current : boolean);
begin
  if !cb[c].busy then
    error "probe acknowledgement for a free entry";
  endif;
  if !cb[c].acksDue[a] then
    error "probe acknowledgement from an agent that was not probed";
  endif;
  cb[c].acksDue[a] := false;

  -- owner data
  if !isundefined(cb[c].owner) then
    if cb[c].owner = a then
      if !forwarded then
        error "owner answered without its data";
      endif;
      if cb[c].victim then
        if VICTIM_WRITEBACK then
          memory[cb[c].line] := current;
        endif;
      elsif cb[c].grant = GRANT_SHARED then
        cb[c].current := current;
        if DOWNGRADE_WRITEBACK then
          memory[cb[c].line] := current;
        endif;
      else
        cb[c].current := current;
        cb[c].dirty := dirty;
      endif;
      undefine cb[c].owner;
    endif;
  endif;

  if IsEmpty(cb[c].acksDue) then
    if cb[c].victim then
      FreeEntry(c);
    else
      Grant(c);
    endif;
  endif;
end;

procedure TakeCompletionAck(a : Agent; c : CbIndex);
begin
  if !cb[c].busy | cb[c].victim then
    error "completion acknowledgement for an entry that holds no grant";
  endif;
  if cb[c].requester != a | !cb[c].granted then
    error "completion acknowledgement from the wrong agent or before the grant";
  endif;
  FreeEntry(c);
end;

-- ======================================================================
-- Slice: lookup
-- ======================================================================

-- The victim's holders are invalidated under an entry of its own.
procedure EvictEntry(d : DirIndex);
var c : CbIndex;
begin
  cover "directory eviction of a shared line" dir[d].state = DIR_SHARED;
  cover "directory eviction of a unique line" dir[d].state = DIR_UNIQUE;
  c := FirstFreeEntry();
  cb[c].busy := true;
  cb[c].line := dir[d].line;
  cb[c].victim := true;
  cb[c].acksDue := dir[d].presence;
  if dir[d].state = DIR_UNIQUE then
    for a : Agent do
      if dir[d].presence[a] then
        cb[c].owner := a;
      endif;
    end;
  endif;
  for a : Agent do
    if dir[d].presence[a] then
      SendProbe(a, c, INVALIDATE, dir[d].line);
    endif;
  end;
  ClearDir(d);
end;

procedure ServeRead(r : QueueItem);
var
  c     : CbIndex;
  d     : DirIndex;
  hit   : boolean;
  owner : Agent;
begin
  c := FirstFreeEntry();
  cb[c].busy := true;
  cb[c].line := r.line;
  cb[c].victim := false;
  cb[c].requester := r.agent;
  cb[c].granted := false;
  for a : Agent do
    cb[c].acksDue[a] := false;
  end;
  cb[c].dirty := false;
  cb[c].current := memory[r.line];

  hit := false;
  for e : DirIndex do
    if dir[e].state != DIR_INVALID & dir[e].line = r.line then
      d := e;
      hit := true;
    endif;
  end;

  -- miss: allocate
  if !hit then
    cover "read shared misses" r.op = READ_SHARED;
    cover "read unique misses" r.op = READ_UNIQUE;
    d := FirstInvalidEntry();
    dir[d].line := r.line;
    for a : Agent do
      dir[d].presence[a] := a = r.agent;
    end;
    if r.op = READ_SHARED then
      dir[d].state := DIR_SHARED;
      cb[c].grant := GRANT_SHARED;
    else
      dir[d].state := DIR_UNIQUE;
      cb[c].grant := GRANT_UNIQUE;
    endif;
    Grant(c);
    return;
  endif;

  -- Agents report every eviction, so none asks for a line it owns.
  if dir[d].state = DIR_UNIQUE & dir[d].presence[r.agent] then
    error "read from the line's own owner";
  endif;

  -- hit on a line held unique by another agent
  if dir[d].state = DIR_UNIQUE then
    for a : Agent do
      if dir[d].presence[a] then
        owner := a;
      endif;
    end;
    cb[c].owner := owner;
    cb[c].acksDue[owner] := true;
    undefine cb[c].current;
    if r.op = READ_SHARED then
      cover "read shared hits a line unique to another agent" true;
      dir[d].state := DIR_SHARED;
      dir[d].presence[r.agent] := true;
      cb[c].grant := GRANT_SHARED;
      SendProbe(owner, c, DOWNGRADE, r.line);
    else
      cover "read unique hits a line unique to another agent" true;
      dir[d].presence[owner] := false;
      dir[d].presence[r.agent] := true;
      cb[c].grant := GRANT_UNIQUE;
      SendProbe(owner, c, INVALIDATE, r.line);
    endif;
    return;
  endif;

  -- hit on a shared line
  if r.op = READ_SHARED then
    cover "read shared hits a shared line" true;
    dir[d].presence[r.agent] := true;
    cb[c].grant := GRANT_SHARED;
    Grant(c);
    return;
  endif;
  cover "read unique hits a shared line" true;
  cover "read unique upgrades a sharer" dir[d].presence[r.agent];
  cb[c].grant := GRANT_UNIQUE;
  for a : Agent do
    if dir[d].presence[a] & a != r.agent then
      cb[c].acksDue[a] := true;
      SendProbe(a, c, INVALIDATE, r.line);
    endif;
  end;
  for a : Agent do
    dir[d].presence[a] := a = r.agent;
  end;
  dir[d].state := DIR_UNIQUE;
  if IsEmpty(cb[c].acksDue) then
    Grant(c);
  endif;
end;

procedure ServeEvict(r : QueueItem);
var
  d   : DirIndex;
  hit : boolean;
begin
  hit := false;
  for e : DirIndex do
    if dir[e].state != DIR_INVALID & dir[e].line = r.line & dir[e].presence[r.agent] then
      d := e;
      hit := true;
    endif;
  end;

  cover "evict hits" hit;
  cover "evict misses or finds the requester absent" !hit;
  cover "dirty evict finds the requester absent" !hit & r.op = EVICT_DIRTY;
  if hit then
    dir[d].presence[r.agent] := false;
    if IsEmpty(dir[d].presence) then
      ClearDir(d);
    endif;
  endif;

  -- The data bank takes the writeback buffer's data.
  if r.op = EVICT_DIRTY & (hit | !STALE_EVICT_DROPPED) then
    memory[r.line] := writeback[r.agent].current;
  endif;

  SendResponse(r.agent, EVICT_DONE, r.line);
end;

-- Requests to one set are looked up in arrival order, so with one set
-- only the oldest request can go.
function HeadIsRequest() : boolean;
begin
  return queueCount > 0 & queue[0].kind = REQUEST;
end;

-- A waiting read is not looked up until an entry is freed.
function HeadCanGo() : boolean;
begin
  return HeadIsRequest() & !queue[0].waiting & !Held(queue[0].line) & FreeCbCount() >= 2;
end;

function NoEligibleVictim() : boolean;
begin
  return forall d : DirIndex do dir[d].state != DIR_INVALID & Held(dir[d].line) end;
end;

procedure LookUpHead();
var r : QueueItem;
begin
  r := queue[0];
  Dequeue(0);
  if IsRead(r.op) then
    ServeRead(r);
  else
    ServeEvict(r);
  endif;
end;

rule "slice looks up the oldest request"
  HeadCanGo() &
  (!IsRead(queue[0].op) | Hits(queue[0].line) | HasInvalidEntry())
==>
begin
  LookUpHead();
end;

-- A read whose set is full with no eligible victim waits. Its lookup is
-- one step, so no entry can be freed between its reading of the holds
-- and its decision, and it holds no entry while it waits.
rule "slice looks up the oldest request and finds no victim"
  HeadCanGo() &
  IsRead(queue[0].op) & !Hits(queue[0].line) & VICTIM_NOT_HELD & NoEligibleVictim()
==>
begin
  cover "read waits for a victim" true;
  queue[0].waiting := true;
end;

ruleset d : DirIndex do
  rule "slice looks up the oldest request and evicts an entry"
    HeadCanGo() &
    IsRead(queue[0].op) & !Hits(queue[0].line) & !HasInvalidEntry() &
    (!VICTIM_NOT_HELD | !Held(dir[d].line))
  ==>
  begin
    EvictEntry(d);
    LookUpHead();
  end;
end;

ruleset a : Agent; c : CbIndex do
  rule "slice takes a probe acknowledgement"
    probeAck[a][c].valid
  ==>
  var ack : AckMsg;
  begin
    ack := probeAck[a][c];
    undefine probeAck[a][c];
    probeAck[a][c].valid := false;
    TakeProbeAck(a, c, ack.forwarded, ack.dirty, ack.current);
  end;

  rule "slice takes a completion acknowledgement"
    completionAck[a][c]
  ==>
  begin
    completionAck[a][c] := false;
    TakeCompletionAck(a, c);
  end;
end;

-- Acknowledgements that share the request queue wait behind its head.
rule "slice takes the acknowledgement at the head of the queue"
  queueCount > 0 & queue[0].kind != REQUEST
==>
var item : QueueItem;
begin
  item := queue[0];
  Dequeue(0);
  if item.kind = PROBE_ACK then
    TakeProbeAck(item.agent, item.entry, item.forwarded, item.dirty, item.current);
  else
    TakeCompletionAck(item.agent, item.entry);
  endif;
end;

-- ======================================================================
-- Agents
-- ======================================================================

-- A write leaves every other copy of the line stale, wherever it is.
procedure Overwrite(writer : Agent; l : Line);
begin
  memory[l] := false;
  for a : Agent do
    if a != writer & copy[a][l].state != INVALID then
      copy[a][l].current := false;
    endif;
    if writeback[a].valid & writeback[a].line = l then
      writeback[a].current := false;
    endif;
    if response[a].valid & response[a].line = l & !isundefined(response[a].current) then
      response[a].current := false;
    endif;
    for c : CbIndex do
      if cb[c].busy & cb[c].line = l then
        if probeAck[a][c].valid & probeAck[a][c].forwarded then
          probeAck[a][c].current := false;
        endif;
      endif;
    end;
  end;
  for c : CbIndex do
    if cb[c].busy & cb[c].line = l & !isundefined(cb[c].current) then
      cb[c].current := false;
    endif;
  end;
  for i : QueueIndex do
    if i < queueCount & queue[i].kind = PROBE_ACK & queue[i].forwarded then
      if cb[queue[i].entry].line = l then
        queue[i].current := false;
      endif;
    endif;
  end;
end;

function QueueHasRoom() : boolean;
begin
  return queueCount < QUEUE_DEPTH;
end;

procedure SendRequest(a : Agent; op : Op; l : Line);
var item : QueueItem;
begin
  undefine item;
  item.kind := REQUEST;
  item.agent := a;
  item.line := l;
  item.op := op;
  item.waiting := false;
  Enqueue(item);
  pending[a].valid := true;
  pending[a].op := op;
  pending[a].line := l;
end;

procedure SendAck(a : Agent; c : CbIndex; kind : ItemKind; forwarded : boolean; dirty : boolean; current : boolean);
var item : QueueItem;
begin
  if ACK_PATH_SEPARATE then
    if kind = PROBE_ACK then
      probeAck[a][c].valid := true;
      probeAck[a][c].forwarded := forwarded;
      if forwarded then
        probeAck[a][c].dirty := dirty;
        probeAck[a][c].current := current;
      endif;
    else
      completionAck[a][c] := true;
    endif;
  else
    undefine item;
    item.kind := kind;
    item.agent := a;
    item.entry := c;
    if kind = PROBE_ACK then
      item.forwarded := forwarded;
      if forwarded then
        item.dirty := dirty;
        item.current := current;
      endif;
    endif;
    Enqueue(item);
  endif;
end;

ruleset a : Agent; l : Line do
  rule "agent reads shared"
    !pending[a].valid & copy[a][l].state = INVALID & QueueHasRoom()
  ==>
  begin
    SendRequest(a, READ_SHARED, l);
  end;

  rule "agent reads unique"
    !pending[a].valid & (copy[a][l].state = INVALID | copy[a][l].state = SHARED) & QueueHasRoom()
  ==>
  begin
    SendRequest(a, READ_UNIQUE, l);
  end;

  rule "agent writes"
    copy[a][l].state = CLEAN | copy[a][l].state = MODIFIED
  ==>
  begin
    Overwrite(a, l);
    copy[a][l].state := MODIFIED;
  end;

  rule "agent evicts"
    !pending[a].valid & copy[a][l].state != INVALID & QueueHasRoom()
  ==>
  begin
    writeback[a].valid := true;
    writeback[a].line := l;
    writeback[a].owned := copy[a][l].state != SHARED;
    writeback[a].dirty := copy[a][l].state = MODIFIED;
    writeback[a].current := copy[a][l].current;
    if copy[a][l].state = MODIFIED then
      SendRequest(a, EVICT_DIRTY, l);
    else
      SendRequest(a, EVICT_CLEAN, l);
    endif;
    undefine copy[a][l].current;
    copy[a][l].state := INVALID;
  end;
end;

-- Every probe is answered at once, from the cache or the writeback buffer.
ruleset a : Agent; c : CbIndex do
  rule "agent answers a probe"
    probe[a][c].valid & (ACK_PATH_SEPARATE | QueueHasRoom())
  ==>
  var
    l         : Line;
    kind      : ProbeKind;
    forwarded : boolean;
    dirty     : boolean;
    current   : boolean;
  begin
    l := probe[a][c].line;
    kind := probe[a][c].kind;
    undefine probe[a][c];
    probe[a][c].valid := false;
    forwarded := false;

    cover "probe meets the agent's own request to the line" pending[a].valid & pending[a].line = l & IsRead(pending[a].op);
    if copy[a][l].state = SHARED then
      if kind = DOWNGRADE then
        error "downgrade probe to a sharer";
      endif;
      undefine copy[a][l].current;
      copy[a][l].state := INVALID;
    elsif copy[a][l].state != INVALID then
      forwarded := true;
      dirty := copy[a][l].state = MODIFIED;
      current := copy[a][l].current;
      if kind = DOWNGRADE then
        copy[a][l].state := SHARED;
      else
        undefine copy[a][l].current;
        copy[a][l].state := INVALID;
      endif;
    elsif writeback[a].valid & writeback[a].line = l then
      cover "probe answered from a writeback buffer" true;
      cover "owned line forwarded from a writeback buffer" writeback[a].owned;
      if writeback[a].owned then
        forwarded := true;
        dirty := writeback[a].dirty;
        current := writeback[a].current;
      endif;
    else
      error "probe to an agent that holds nothing";
    endif;

    SendAck(a, c, PROBE_ACK, forwarded, dirty, current);
  end;
end;

ruleset a : Agent do
  rule "agent takes its response"
    response[a].valid &
    (ACK_PATH_SEPARATE | response[a].kind = EVICT_DONE | QueueHasRoom())
  ==>
  var rsp : RspMsg;
  begin
    rsp := response[a];
    undefine response[a];
    response[a].valid := false;

    if !pending[a].valid | pending[a].line != rsp.line then
      error "response for no outstanding request";
    endif;

    switch rsp.kind
    case GRANT_SHARED, GRANT_UNIQUE:
      if !IsRead(pending[a].op) then
        error "grant for an eviction";
      endif;
      if rsp.kind = GRANT_SHARED & pending[a].op = READ_UNIQUE then
        error "shared grant for a unique read";
      endif;
      if !rsp.current then
        error "reader sees a stale copy";
      endif;
      copy[a][rsp.line].current := rsp.current;
      if rsp.kind = GRANT_SHARED then
        copy[a][rsp.line].state := SHARED;
      elsif rsp.dirty then
        copy[a][rsp.line].state := MODIFIED;
      else
        copy[a][rsp.line].state := CLEAN;
      endif;
      if HOLD_UNTIL_COMPLETION then
        SendAck(a, rsp.entry, COMPLETION_ACK, false, false, false);
      endif;
    case EVICT_DONE:
      if IsRead(pending[a].op) then
        error "evict done for a read";
      endif;
      undefine writeback[a];
      writeback[a].valid := false;
    endswitch;

    undefine pending[a];
    pending[a].valid := false;
  end;
end;

-- ======================================================================
-- Start state
-- ======================================================================

startstate
begin
  for d : DirIndex do
    ClearDir(d);
  end;
  undefine queue;
  queueCount := 0;
  for c : CbIndex do
    ClearEntry(c);
  end;
  for l : Line do
    memory[l] := true;
  end;

  for a : Agent do
    for l : Line do
      undefine copy[a][l];
      copy[a][l].state := INVALID;
    end;
    undefine writeback[a];
    writeback[a].valid := false;
    undefine pending[a];
    pending[a].valid := false;
    for c : CbIndex do
      undefine probe[a][c];
      probe[a][c].valid := false;
      undefine probeAck[a][c];
      probeAck[a][c].valid := false;
      completionAck[a][c] := false;
    end;
    undefine response[a];
    response[a].valid := false;
  end;
end;

-- ======================================================================
-- Properties
-- ======================================================================

invariant "single writer"
  forall l : Line do
    forall a : Agent do
      (copy[a][l].state = CLEAN | copy[a][l].state = MODIFIED) ->
        forall b : Agent do b = a | copy[b][l].state = INVALID end
    end
  end;

invariant "every copy is current"
  forall l : Line do
    forall a : Agent do
      copy[a][l].state != INVALID -> copy[a][l].current
    end
  end;

invariant "a unique entry names one agent"
  forall d : DirIndex do
    dir[d].state = DIR_UNIQUE ->
      exists a : Agent do
        dir[d].presence[a] & forall b : Agent do b = a | !dir[d].presence[b] end
      end
  end;

-- A wait ends with every freed entry, so a read waits only while every
-- directory entry is valid and held. The queue is served in arrival
-- order, so nothing changes the directory while the head waits.
invariant "a read waits only while its set has no eligible victim"
  forall i : QueueIndex do
    (i < queueCount & queue[i].kind = REQUEST) ->
      (queue[i].waiting -> (i = 0 & !Hits(queue[i].line) & NoEligibleVictim()))
  end;

-- Reaching a state with no request outstanding from every state also
-- shows that every agent's request is answered.
liveness "every request is answered"
  forall a : Agent do !pending[a].valid end;
