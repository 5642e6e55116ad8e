const
  ENTRIES: 2;
  ADDRESSES: 2;
  CREDITS: 1;
  PROBE_THRESHOLD: 1;
  LLC_WRITE_DELAY: 2;

  -- switches
  SQUASH_ON_RFO: false;
  RECHECK_AT_WQ: true;

type
  Entry: 0..ENTRIES-1;
  EntryOrNone: 0..ENTRIES;
  Address: 0..ADDRESSES-1;
  SnoopKind: enum { NoSnoop, ReadShared, ReadOwn, Invalidate };
  EntryState: enum { Free, Probed, Buffered, InFlight, Ending };

  TrackerEntry: record
    state: EntryState;
    address: Address;
    squashed: boolean;
    written: boolean;
    dirtyLine: boolean;
    llcAge: 0..2;
    answered: boolean;
    llcWriteIn: 0..LLC_WRITE_DELAY;
    llcWrote: boolean;
  end;

  Line: record
    valid: boolean;
    entry: Entry;
    data: Address;
  end;

var
  entry: array [Entry] of TrackerEntry;
  bufferData: array [Entry] of Address;
  credits: 0..CREDITS;
  inFlight: 0..CREDITS;

  -- port registers
  snpKind: SnoopKind;
  snpAddress: Address;
  rspValid: boolean;
  rspEntry: Entry;
  rspDirty: boolean;
  rspData: Address;
  readyRegister: boolean;

  -- line path
  merge: Line;
  secded: Line;
  wq: Line;
  wqAddress: Address;

function Squashes(kind: SnoopKind): boolean;
begin
  return kind = Invalidate | (SQUASH_ON_RFO & kind = ReadOwn);
end;

function Live(e: Entry): boolean;
begin
  return entry[e].state != Free & entry[e].state != Ending;
end;

function SnoopHits(e: Entry): boolean;
begin
  return Squashes(snpKind) & Live(e) & entry[e].address = snpAddress;
end;

procedure EndHarvest(e: Entry; written: boolean);
begin
  entry[e].state := Ending;
  entry[e].written := written;
  entry[e].squashed := false;
end;

procedure ClearLine(var line: Line);
begin
  line.valid := false;
  undefine line.entry;
  undefine line.data;
end;

procedure FreeEntry(e: Entry);
begin
  entry[e].state := Free;
  undefine entry[e].address;
  undefine entry[e].squashed;
  undefine entry[e].written;
  undefine entry[e].dirtyLine;
  undefine entry[e].llcAge;
  undefine entry[e].answered;
  entry[e].llcWriteIn := 0;
  entry[e].llcWrote := false;
  undefine bufferData[e];
end;

function Quiescent(): boolean;
begin
  return forall e: Entry do entry[e].state = Free endforall
    & !rspValid & !merge.valid & !secded.valid & !wq.valid & inFlight = 0;
end;

startstate "reset"
begin
  for e: Entry do
    FreeEntry(e);
  endfor;
  credits := 0;
  inFlight := 0;
  snpKind := NoSnoop;
  undefine snpAddress;
  rspValid := false;
  undefine rspEntry;
  undefine rspDirty;
  undefine rspData;
  readyRegister := false;
  ClearLine(merge);
  ClearLine(secded);
  ClearLine(wq);
  undefine wqAddress;
end;

-- One rule firing is one core_clk edge. The parameters are the values at
-- the pins in the cycle before the edge, and the choices the design leaves
-- open (which buffered line to read, which ending harvest to report).
ruleset
  pinSnoop: SnoopKind; pinSnoopAddress: Address;
  pinRsp: EntryOrNone; pinRspDirty: boolean;
  pinCredit: boolean; pinReady: boolean;
  pick: Address; bufferPick: EntryOrNone; donePick: EntryOrNone
do
  rule "clock edge"
    (pinSnoop != NoSnoop | pinSnoopAddress = 0)
    & (pinRsp = ENTRIES
       | (entry[pinRsp].state = Probed & !entry[pinRsp].answered & entry[pinRsp].llcAge = 2))
    & (pinRsp != ENTRIES | !pinRspDirty)
    & (pinRsp = ENTRIES | !pinRspDirty
       | !exists other: Entry do
            other != pinRsp & entry[other].state != Free
            & entry[other].address = entry[pinRsp].address & entry[other].dirtyLine
          endexists)
    & (!pinCredit | credits < CREDITS)
    & (bufferPick = ENTRIES | entry[bufferPick].state = Buffered)
    & (donePick = ENTRIES | entry[donePick].state = Ending)
    & (donePick != ENTRIES | !exists e: Entry do entry[e].state = Ending endexists)
  ==>
  var
    passThrough: boolean;
    bufferRead: boolean;
    bufferWrite: boolean;
    free: EntryOrNone;
    freeCredits: 0..CREDITS;
    liveBefore: array [Entry] of boolean;
    nextMerge: Line;
    nextWq: Line;
  begin
    ClearLine(nextMerge);
    ClearLine(nextWq);
    passThrough := false;
    bufferRead := false;
    bufferWrite := false;
    freeCredits := credits - inFlight;
    for e: Entry do
      liveBefore[e] := Live(e);
    endfor;

    -- write queue register
    if wq.valid then
      assert wq.data = wqAddress "line data and address disagree at the write queue";
      for e: Entry do
        if entry[e].llcWrote & wq.entry = e then
          error "harvested line reaches the write queue after the LLC wrote it";
        endif;
      endfor;
    endif;

    if secded.valid then
      if RECHECK_AT_WQ & (entry[secded.entry].squashed | SnoopHits(secded.entry)) then
        EndHarvest(secded.entry, false);
        inFlight := inFlight - 1;
      else
        assert !entry[secded.entry].squashed & !SnoopHits(secded.entry)
          "line loads the write queue register after a snoop that squashes it";
        nextWq := secded;
        EndHarvest(secded.entry, true);
        inFlight := inFlight - 1;
        credits := credits - 1;
      endif;
    endif;

    -- line return gate and pass-through
    if rspValid then
      assert entry[rspEntry].state = Probed "line return with no live probe";
      if !rspDirty | entry[rspEntry].squashed | SnoopHits(rspEntry) then
        EndHarvest(rspEntry, false);
      elsif freeCredits > 0 then
        passThrough := true;
        inFlight := inFlight + 1;
        entry[rspEntry].state := InFlight;
        nextMerge.valid := true;
        nextMerge.entry := rspEntry;
        nextMerge.data := rspData;
      else
        bufferWrite := true;
        entry[rspEntry].state := Buffered;
        bufferData[rspEntry] := rspData;
      endif;
    endif;

    -- buffer read
    if bufferPick != ENTRIES & !passThrough & freeCredits > 0 then
      if !entry[bufferPick].squashed & !SnoopHits(bufferPick) then
        bufferRead := true;
        inFlight := inFlight + 1;
        entry[bufferPick].state := InFlight;
        nextMerge.valid := true;
        nextMerge.entry := bufferPick;
        nextMerge.data := bufferData[bufferPick];
      endif;
    endif;
    assert !(bufferRead & bufferWrite) "buffer read and write in one cycle";

    -- squash compare
    for e: Entry do
      if SnoopHits(e) then
        if entry[e].state = Buffered then
          EndHarvest(e, false);
        elsif entry[e].state = Probed | entry[e].state = InFlight then
          entry[e].squashed := true;
        endif;
      endif;
    endfor;

    -- done report
    if donePick != ENTRIES then
      if entry[donePick].state = Ending then
        FreeEntry(donePick);
      endif;
    endif;

    -- probe issue
    free := ENTRIES;
    for e: Entry do
      if entry[e].state = Free then
        free := e;
      endif;
    endfor;
    if readyRegister & free != ENTRIES & freeCredits >= PROBE_THRESHOLD then
      entry[free].state := Probed;
      entry[free].address := pick;
      entry[free].squashed := false;
      entry[free].dirtyLine := false;
      entry[free].llcAge := 0;
      entry[free].answered := false;
    endif;

    -- llc side
    for e: Entry do
      if entry[e].state = Probed & !entry[e].answered & entry[e].llcAge < 2 & free != e then
        entry[e].llcAge := entry[e].llcAge + 1;
      endif;
      if entry[e].llcWriteIn > 0 then
        entry[e].llcWriteIn := entry[e].llcWriteIn - 1;
        if entry[e].llcWriteIn = 0 then
          entry[e].llcWrote := true;
        endif;
      endif;
      if (liveBefore[e] | entry[e].state = Probed) & Squashes(pinSnoop)
         & entry[e].address = pinSnoopAddress
         & entry[e].llcWriteIn = 0 & !entry[e].llcWrote then
        if LLC_WRITE_DELAY = 1 then
          entry[e].llcWrote := true;
        else
          entry[e].llcWriteIn := LLC_WRITE_DELAY - 1;
        endif;
      endif;
    endfor;

    if pinRsp != ENTRIES then
      entry[pinRsp].answered := true;
      entry[pinRsp].dirtyLine := pinRspDirty;
      undefine entry[pinRsp].llcAge;
    endif;

    -- port and pipeline registers
    if pinCredit then
      credits := credits + 1;
    endif;

    snpKind := pinSnoop;
    if pinSnoop = NoSnoop then
      undefine snpAddress;
    else
      snpAddress := pinSnoopAddress;
    endif;

    rspValid := pinRsp != ENTRIES;
    if rspValid then
      rspEntry := pinRsp;
      rspDirty := pinRspDirty;
      rspData := entry[pinRsp].address;
    else
      undefine rspEntry;
      undefine rspDirty;
      undefine rspData;
    endif;

    readyRegister := pinReady;
    secded := merge;
    merge := nextMerge;
    wq := nextWq;
    if wq.valid then
      wqAddress := entry[wq.entry].address;
    else
      undefine wqAddress;
    endif;
  end;
endruleset;

invariant "credits are conserved"
  credits >= inFlight;

invariant "one line per buffer slot"
  forall e: Entry do
    entry[e].state = Buffered -> !isundefined(bufferData[e])
  endforall;

liveness "every harvest can end and its credit come back"
  Quiescent() & credits = CREDITS;
