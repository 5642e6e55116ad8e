const
  LINES: 2;
  ENTRIES: 2;
  CREDITS: 1;
  PROBE_THRESHOLD: 1;
  NEWEST_VERSION: 2;
  NOTIFICATIONS: 1;
  LLC_QUEUE_SLOTS: 1;
  WQ_DEPTH: CREDITS + LLC_QUEUE_SLOTS;
  DOWN_DEPTH: 2 * ENTRIES;

  -- llc rules
  CLEAN_AT_PROBE: 0;
  PENDING_UNTIL_DONE: 1;
  PENDING_KEPT_DIRTY_BY_REWRITE: 2;

  -- switches
  LLC_RULE: PENDING_KEPT_DIRTY_BY_REWRITE;
  SQUASH_ON_RFO: false;

  -- With this set the LLC evicts a line only while no harvest of it is live,
  -- which closes the invalidation and silent-eviction losses and leaves the
  -- read-for-ownership and write-back races on their own.
  EVICT_ONLY_AFTER_HARVEST: false;

type
  Line: 0..LINES-1;
  Entry: 0..ENTRIES-1;
  Version: 0..NEWEST_VERSION;
  CoreState: enum { Invalid, Shared, Exclusive, Modified };
  SnoopType: enum { ReadShared, ReadOwn, Invalidate };
  EntryState: enum { Free, Probed, Held };
  DownKind: enum { Probe, Done };

  LlcLine: record
    valid: boolean;
    data: Version;
    dirty: boolean;
    pending: boolean;
    pendingId: Entry;
    rewritten: boolean;
    core: CoreState;
    coreData: Version;
  end;

  DownMessage: record
    kind: DownKind;
    id: Entry;
    line: Line;
    written: boolean;
  end;

  Response: record
    valid: boolean;
    dirty: boolean;
    data: Version;
  end;

  TrackerEntry: record
    state: EntryState;
    line: Line;
    squashed: boolean;
    data: Version;
  end;

  QueuedWrite: record
    line: Line;
    data: Version;
    harvest: boolean;
  end;

var
  llc: array [Line] of LlcLine;
  probeAtLlc: array [Entry] of boolean;
  probeLine: array [Entry] of Line;
  outstanding: array [Entry] of boolean;

  down: array [0..DOWN_DEPTH-1] of DownMessage;
  downCount: 0..DOWN_DEPTH;
  response: array [Entry] of Response;
  updatePending: array [Line] of boolean;
  updateDirty: array [Line] of boolean;

  mirror: array [Line] of boolean;
  notificationsLeft: 0..NOTIFICATIONS;
  candidate: array [Line] of 0..NOTIFICATIONS;
  entry: array [Entry] of TrackerEntry;
  credits: 0..CREDITS;
  creditReturns: 0..CREDITS;

  wq: array [0..WQ_DEPTH-1] of QueuedWrite;
  wqCount: 0..WQ_DEPTH;
  llcQueued: 0..LLC_QUEUE_SLOTS;
  dram: array [Line] of Version;

  newest: array [Line] of Version;
  lastQueued: array [Line] of Version;
  harvested: array [Line] of array [Version] of boolean;

function Squashes(t: SnoopType): boolean;
begin
  return t = Invalidate | (SQUASH_ON_RFO & t = ReadOwn);
end;

function MemoryRead(l: Line): Version;
var
  v: Version;
begin
  v := dram[l];
  for i := 0 to WQ_DEPTH-1 do
    if i < wqCount then
      if wq[i].line = l then
        v := wq[i].data;
      endif;
    endif;
  endfor;
  return v;
end;

procedure PostUpdate(l: Line);
begin
  updatePending[l] := true;
  updateDirty[l] := llc[l].valid & llc[l].dirty;
end;

procedure SendDown(kind: DownKind; id: Entry; l: Line; written: boolean);
begin
  assert downCount < DOWN_DEPTH "probe and done channel overflow";
  down[downCount].kind := kind;
  down[downCount].id := id;
  if kind = Probe then
    down[downCount].line := l;
  else
    down[downCount].written := written;
  endif;
  downCount := downCount + 1;
end;

procedure Release(e: Entry; written: boolean);
var
  l: Line;
begin
  l := entry[e].line;
  SendDown(Done, e, l, written);
  entry[e].state := Free;
  undefine entry[e].line;
  undefine entry[e].squashed;
  undefine entry[e].data;
end;

procedure QueueWrite(l: Line; v: Version; harvest: boolean);
begin
  assert wqCount < WQ_DEPTH "write queue overflow";
  assert v >= lastQueued[l] "write queue receives an older line after a newer one";
  wq[wqCount].line := l;
  wq[wqCount].data := v;
  wq[wqCount].harvest := harvest;
  wqCount := wqCount + 1;
  lastQueued[l] := v;
end;

-- A snoop reaches the tracker before the LLC takes its next step on that
-- line, because the LLC's own path to the write queue is longer than the
-- snoop-to-squash path. The tracker model checks the cycles.
procedure Snoop(l: Line; t: SnoopType);
begin
  for e: Entry do
    if entry[e].state != Free then
      if entry[e].line = l & Squashes(t) then
        if entry[e].state = Held then
          Release(e, false);
        else
          entry[e].squashed := true;
        endif;
      endif;
    endif;
  endfor;
end;

procedure Fill(l: Line);
begin
  llc[l].valid := true;
  llc[l].data := MemoryRead(l);
  llc[l].dirty := false;
  llc[l].pending := false;
  llc[l].rewritten := false;
  PostUpdate(l);
end;

procedure ClearLine(l: Line);
begin
  llc[l].valid := false;
  llc[l].dirty := false;
  llc[l].pending := false;
  llc[l].rewritten := false;
  undefine llc[l].data;
  undefine llc[l].pendingId;
  llc[l].core := Invalid;
  undefine llc[l].coreData;
end;

function HarvestsQueued(): 0..WQ_DEPTH;
var
  n: 0..WQ_DEPTH;
begin
  n := 0;
  for i := 0 to WQ_DEPTH-1 do
    if i < wqCount then
      if wq[i].harvest then
        n := n + 1;
      endif;
    endif;
  endfor;
  return n;
end;

function HarvestLive(l: Line): boolean;
begin
  return exists e: Entry do entry[e].state != Free & entry[e].line = l endexists;
end;

function Quiescent(): boolean;
begin
  return downCount = 0 & wqCount = 0 & creditReturns = 0
    & (forall e: Entry do entry[e].state = Free & !probeAtLlc[e] & !response[e].valid endforall)
    & (forall l: Line do !(llc[l].valid & llc[l].dirty) & llc[l].core != Modified endforall);
end;

startstate "reset"
begin
  for l: Line do
    ClearLine(l);
    llc[l].valid := true;
    llc[l].data := 1;
    llc[l].dirty := true;
    dram[l] := 0;
    newest[l] := 1;
    lastQueued[l] := 0;
    mirror[l] := true;
    updatePending[l] := false;
    undefine updateDirty[l];
    candidate[l] := 0;
    for v: Version do
      harvested[l][v] := false;
    endfor;
  endfor;

  for e: Entry do
    probeAtLlc[e] := false;
    undefine probeLine[e];
    outstanding[e] := false;
    response[e].valid := false;
    undefine response[e].dirty;
    undefine response[e].data;
    entry[e].state := Free;
    undefine entry[e].line;
    undefine entry[e].squashed;
    undefine entry[e].data;
  endfor;

  undefine down;
  downCount := 0;
  notificationsLeft := NOTIFICATIONS;
  credits := 0;
  creditReturns := CREDITS;
  undefine wq;
  wqCount := 0;
  llcQueued := 0;
end;

-- core

ruleset l: Line do

  rule "core read"
    llc[l].core = Invalid
  ==>
  begin
    Snoop(l, ReadShared);
    if !llc[l].valid then
      Fill(l);
    endif;
    llc[l].core := Shared;
    llc[l].coreData := llc[l].data;
    assert llc[l].coreData = newest[l] "read returns the newest write";
  end;

  rule "core read for ownership"
    llc[l].core = Invalid | llc[l].core = Shared
  ==>
  begin
    Snoop(l, ReadOwn);
    if !llc[l].valid then
      Fill(l);
    endif;
    llc[l].core := Exclusive;
    llc[l].coreData := llc[l].data;
    assert llc[l].coreData = newest[l] "read returns the newest write";
  end;

  rule "core write"
    (llc[l].core = Exclusive | llc[l].core = Modified) & newest[l] < NEWEST_VERSION
  ==>
  begin
    newest[l] := newest[l] + 1;
    llc[l].core := Modified;
    llc[l].coreData := newest[l];
  end;

  rule "core drops clean copy"
    llc[l].core = Shared | llc[l].core = Exclusive
  ==>
  begin
    llc[l].core := Invalid;
    undefine llc[l].coreData;
  end;

  rule "core writes back"
    llc[l].core = Modified & (LLC_RULE = CLEAN_AT_PROBE | !llc[l].pending)
  ==>
  begin
    llc[l].data := llc[l].coreData;
    llc[l].dirty := true;
    llc[l].core := Invalid;
    undefine llc[l].coreData;
    PostUpdate(l);
  end;

  -- A write-back into a harvest-pending line changes its data, so the LLC
  -- snoops the line first with either of the two types the protocol allows.
  ruleset t: SnoopType do
    rule "core writes back into a harvest-pending line"
      llc[l].core = Modified & LLC_RULE != CLEAN_AT_PROBE & llc[l].pending & t != ReadShared
    ==>
    begin
      Snoop(l, t);
      llc[l].rewritten := true;
      llc[l].data := llc[l].coreData;
      llc[l].dirty := true;
      llc[l].core := Invalid;
      undefine llc[l].coreData;
      PostUpdate(l);
    end;
  endruleset;

endruleset;

-- llc

ruleset l: Line do

  rule "llc evicts or flushes"
    llc[l].valid & !(EVICT_ONLY_AFTER_HARVEST & HarvestLive(l))
    & (!(llc[l].dirty | llc[l].core = Modified) | llcQueued < LLC_QUEUE_SLOTS)
  ==>
  begin
    Snoop(l, Invalidate);
    if llc[l].core = Modified then
      llc[l].data := llc[l].coreData;
      llc[l].dirty := true;
    endif;
    if llc[l].dirty then
      QueueWrite(l, llc[l].data, false);
      llcQueued := llcQueued + 1;
    endif;
    ClearLine(l);
    PostUpdate(l);
  end;

  rule "llc evicts a clean line silently"
    llc[l].valid & !llc[l].dirty & !llc[l].pending & llc[l].core = Invalid
    & !(EVICT_ONLY_AFTER_HARVEST & HarvestLive(l))
  ==>
  begin
    ClearLine(l);
    PostUpdate(l);
  end;

endruleset;

rule "llc takes probe or done"
  downCount > 0
==>
var
  message: DownMessage;
  l: Line;
begin
  message := down[0];
  for i := 0 to DOWN_DEPTH-2 do
    down[i] := down[i+1];
  endfor;
  undefine down[DOWN_DEPTH-1];
  downCount := downCount - 1;

  if message.kind = Probe then
    if outstanding[message.id] then
      error "probe of an id whose done has not arrived";
    endif;
    outstanding[message.id] := true;
    probeAtLlc[message.id] := true;
    probeLine[message.id] := message.line;
  else
    if !outstanding[message.id] | probeAtLlc[message.id] then
      error "done of an id that has no answered probe";
    endif;
    outstanding[message.id] := false;
    for k: Line do
      if llc[k].pending then
        if llc[k].pendingId = message.id then
          if message.written & !(LLC_RULE = PENDING_KEPT_DIRTY_BY_REWRITE & llc[k].rewritten) then
            llc[k].dirty := false;
            PostUpdate(k);
          endif;
          llc[k].pending := false;
          llc[k].rewritten := false;
          undefine llc[k].pendingId;
        endif;
      endif;
    endfor;
  endif;
end;

ruleset e: Entry do
  rule "llc answers probe"
    probeAtLlc[e]
  ==>
  var
    l: Line;
    dirty: boolean;
  begin
    l := probeLine[e];
    if response[e].valid then
      error "second answer to one probe";
    endif;
    dirty := llc[l].valid & llc[l].dirty & !llc[l].pending & llc[l].core != Modified;
    response[e].valid := true;
    response[e].dirty := dirty;
    if dirty then
      response[e].data := llc[l].data;
      if LLC_RULE = CLEAN_AT_PROBE then
        llc[l].dirty := false;
        PostUpdate(l);
      else
        llc[l].pending := true;
        llc[l].pendingId := e;
        llc[l].rewritten := false;
      endif;
    endif;
    probeAtLlc[e] := false;
    undefine probeLine[e];
  end;
endruleset;

ruleset l: Line do
  rule "set-state update arrives"
    updatePending[l]
  ==>
  begin
    mirror[l] := updateDirty[l];
    updatePending[l] := false;
    undefine updateDirty[l];
  end;
endruleset;

-- harvester

rule "notification"
  notificationsLeft > 0
==>
begin
  for l: Line do
    if mirror[l] then
      candidate[l] := candidate[l] + 1;
    endif;
  endfor;
  notificationsLeft := notificationsLeft - 1;
end;

ruleset l: Line do
  rule "probe"
    candidate[l] > 0 & credits >= PROBE_THRESHOLD
    & exists e: Entry do entry[e].state = Free endexists
  ==>
  var
    free: Entry;
  begin
    for e: Entry do
      if entry[e].state = Free then
        free := e;
      endif;
    endfor;
    entry[free].state := Probed;
    entry[free].line := l;
    entry[free].squashed := false;
    candidate[l] := candidate[l] - 1;
    SendDown(Probe, free, l, false);
  end;
endruleset;

ruleset e: Entry do

  rule "line return"
    response[e].valid
  ==>
  begin
    if entry[e].state != Probed then
      error "line return with no live probe";
    endif;
    if !response[e].dirty | entry[e].squashed then
      Release(e, false);
    else
      entry[e].state := Held;
      entry[e].data := response[e].data;
    endif;
    response[e].valid := false;
    undefine response[e].dirty;
    undefine response[e].data;
  end;

  rule "hand-off to the write queue"
    entry[e].state = Held & credits > 0
  ==>
  var
    l: Line;
    v: Version;
  begin
    l := entry[e].line;
    v := entry[e].data;
    assert !entry[e].squashed "squashed line reaches the write queue";
    assert !harvested[l][v] "line written twice";
    harvested[l][v] := true;
    QueueWrite(l, v, true);
    credits := credits - 1;
    Release(e, true);
  end;

endruleset;

-- write queue

rule "write queue drains"
  wqCount > 0
==>
begin
  dram[wq[0].line] := wq[0].data;
  if wq[0].harvest then
    creditReturns := creditReturns + 1;
  else
    llcQueued := llcQueued - 1;
  endif;
  for i := 0 to WQ_DEPTH-2 do
    wq[i] := wq[i+1];
  endfor;
  undefine wq[WQ_DEPTH-1];
  wqCount := wqCount - 1;
end;

rule "credit return"
  creditReturns > 0
==>
begin
  if credits = CREDITS then
    error "credit returned beyond the write queue size";
  endif;
  credits := credits + 1;
  creditReturns := creditReturns - 1;
end;

-- properties

invariant "memory ends with the newest write"
  Quiescent() -> forall l: Line do dram[l] = newest[l] endforall;

invariant "harvest-pending ends with its done"
  Quiescent() -> forall l: Line do !llc[l].pending endforall;

invariant "credits are conserved"
  credits + creditReturns + HarvestsQueued() = CREDITS;

liveness "the system can always drain"
  Quiescent();
