-- ----------------------------------------------------------------------------
-- pipeline.m  --  Request pipeline cycle by cycle against atomic operations
-- ----------------------------------------------------------------------------
--
-- One rule is one core clock cycle. Operations issue at S1 and act at fixed
-- offsets from issue, as in the specification's slot table. Each operation is
-- also applied to a reference copy of the set at its own S2, in issue order.
-- Every tag read must find the tags that the reference holds, every data read
-- the reference's line, and every tag write must follow its own last read with
-- no other write of the word between them. The start state also checks that
-- the slot table lets fills and WRITEs in any order issue every two cycles, by
-- taking every pair of kinds at every even distance. The runs cannot carry
-- such streams, because the set interlock allows one writer per set and there
-- are at most two sets.
--
-- The model has two sizes, chosen by SETS, and make runs both. At one set, the
-- set holds the pair A and A^1 and the line B in two ways that share one tag
-- word, and software disables way 1 once. At two sets, set 0 holds A and A^1
-- and set 1 the pair C and C^1, and neither B nor the WAY_DISABLE write is
-- present. Writers of the two sets then overlap in the reservation table. At
-- 4 lanes compressor stage 1 keeps fills and WRITEs out of consecutive cycles,
-- and at 8 lanes only the rate rule keeps a fill from issuing in the cycle
-- after a WRITE.
--
-- A fill decides between its cases at its commit, with its fit. At S2 it takes
-- the way that it hits, or else the way that it would allocate and the way of
-- a partner that it could pair with. A fill that could pair pushes the valid
-- lines of its allocation way as tentative victims, which the port does not
-- offer until the commit keeps or drops them. The bank knows the fit at @8, and
-- the model leaves that cycle out. Only the one-set size evicts, and there a
-- tentative push is a single line alone in the queue, because a fill issues
-- only with both of the set's entries free and the other pair holds only B.
--
-- Left out, to finish within five minutes on two threads: DOWNGRADE (it has
-- the slots of INVALIDATE), fill state E, byte enables, reset and tag
-- initialization, hit counters, more than one WAY_DISABLE write, a second tag
-- macro and response back-pressure (rsp_ready is held high, and the message
-- model covers it). Requests are READ and WRITE of A and INVALIDATE of A^1. B
-- is filled only in M, A^1 and C^1 only in S, and only A grows past 32 bytes.
-- At two sets A is filled only with a line that fits. The request and fill
-- queues hold one entry each, the victim queue two for each set, and the
-- walker priority waits 2 cycles instead of 16.

-- ----------------------------------------------------------------------------
-- Sizes and slot offsets
-- ----------------------------------------------------------------------------

const
  LANES         : 4;
  WAYS          : 2;
  SETS          : 1;
  LINES         : 5;
  REQ_DEPTH     : 1;
  FILL_DEPTH    : 1;
  RSP_DEPTH     : 8;
  VQ_DEPTH      : 2 * SETS;
  PRIORITY_WAIT : 2;

  LAST_INVAL    : 3;
  LAST_EVICT    : 6;
  WRITE_COMMIT  : 9;

  -- Fills commit with WRITEs, so that both kinds take the tag port, the data
  -- port and compressor stage 1 at the same offsets
  FILL_COMMIT   : WRITE_COMMIT;

  -- The commit is the last action of any operation
  AGES          : WRITE_COMMIT + 1;

  -- The walker counts from the cycle before the hold. A WRITE or fill issued in
  -- that cycle that grows and splits gives the longest wait. Its split issues
  -- at @10 and holds the set through its own @6, so the step waits from the
  -- writer's @0 through @16 and issues at @17.
  WALK_BOUND    : WRITE_COMMIT + 1 + LAST_EVICT + 1;

  LINE_A        : 0;
  LINE_A1       : 1;
  LINE_B        : 2;
  LINE_C        : 3;
  LINE_C1       : 4;

type
  Line     : 0..LINES-1;
  SetIndex : 0..SETS-1;
  Way      : 0..WAYS-1;
  Half     : 0..1;
  Pair     : 0..1;
  Age      : 0..AGES-1;
  WayFlags : array [Way] of boolean;
  Mesi     : enum { I, S, E, M };
  Kind     : enum { READ, WRITE, INVAL, FILL, SPLIT, FLUSH };
  Resource : enum { TAG_PORT, DATA_PORT, COMPRESSOR, DECOMPRESSOR };
  Mode     : enum { IN_PLACE, PAIRED, ALLOCATED };
  VqIndex  : 0..VQ_DEPTH-1;
  VqCount  : 0..VQ_DEPTH;
  Held     : 0..2;
  RspCount : 0..RSP_DEPTH;
  InIndex  : 0..REQ_DEPTH+FILL_DEPTH-1;
  InCount  : 0..REQ_DEPTH+FILL_DEPTH;
  Wait     : 0..PRIORITY_WAIT;
  Stall    : 0..WALK_BOUND+1;
  Use      : 0..8;
  Mask     : 0..(1 << AGES) - 1;

  Data : record
    value : boolean;
    big   : boolean;
  end;

  Subline : record
    state : Mesi;
    data  : Data;
  end;

  -- Reference way: tag and both sub-lines with their data
  RefWay : record
    pair : Pair;
    sub  : array [Half] of Subline;
  end;

  -- Pipeline tag entry: tag, state and compressed flag per sub-line
  TagSub : record
    state      : Mesi;
    compressed : boolean;
  end;

  TagEntry : record
    pair : Pair;
    sub  : array [Half] of TagSub;
  end;

  Op : record
    kind       : Kind;
    set        : SetIndex;
    line       : Line;
    data       : Data;
    grant      : Mesi;
    way        : Way;
    hit        : boolean;
    mode       : Mode;
    victim     : array [Half] of Line;
    count      : Held;
    tentative  : boolean;
    partnerWay : Way;
    held       : Held;
    stale      : boolean;
  end;

  InEntry : record
    fill  : boolean;
    kind  : Kind;
    line  : Line;
    data  : Data;
    grant : Mesi;
  end;

  Victim : record
    line      : Line;
    tentative : boolean;
  end;

  Evicted : record
    queued : boolean;
    dirty  : boolean;
    data   : Data;
  end;

  SplitEngine : record
    claimed : boolean;
    pending : boolean;
    set     : SetIndex;
    way     : Way;
    line    : Line;
    state   : Mesi;
    data    : Data;
    partner : Data;
    target  : Way;
    none    : boolean;
    held    : Held;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  -- pipeline
  pipe        : array [Age] of Op;
  busy        : array [Resource] of Mask;
  tags        : array [SetIndex] of array [Way] of TagEntry;
  frames      : array [SetIndex] of array [Way] of array [Half] of Data;
  lru         : array [SetIndex] of Way;
  engine      : SplitEngine;
  reserved    : 0..VQ_DEPTH+2;
  lastFillOrWrite : boolean;

  -- queues and ports
  input       : array [InIndex] of InEntry;
  inputCount  : InCount;
  rspCount    : RspCount;
  vq          : array [VqIndex] of Victim;
  vqCount     : VqCount;
  evicted     : array [Line] of Evicted;

  -- way disable and flush walk
  disabled    : array [Way] of boolean;
  walkWay     : Way;
  walkSet     : 0..SETS;
  walkWait    : Wait;
  walkStall   : Stall;
  maskWritten : boolean;

  -- reference copy, updated at each operation's S2
  ref         : array [SetIndex] of array [Way] of RefWay;
  refLru      : array [SetIndex] of Way;

  -- per-cycle use counters, undefined between cycles
  usage       : array [Resource] of Use;
  pushUse     : Use;
  rspUse      : Use;

-- ----------------------------------------------------------------------------
-- Line geometry
-- ----------------------------------------------------------------------------

function setOf(l : Line) : SetIndex;
begin
  if l = LINE_C | l = LINE_C1 then return 1; else return 0; endif;
end;

function pairOf(l : Line) : Pair;
begin
  if l = LINE_B then return 1; else return 0; endif;
end;

function halfOf(l : Line) : Half;
begin
  if l = LINE_A1 | l = LINE_C1 then return 1; else return 0; endif;
end;

function lineAt(s : SetIndex; p : Pair; h : Half) : Line;
begin
  if s = 1 then
    if h = 1 then return LINE_C1; else return LINE_C; endif;
  endif;
  if p = 1 then return LINE_B; endif;
  if h = 1 then return LINE_A1; else return LINE_A; endif;
end;

function partnerOf(l : Line) : Line;
begin
  switch l
  case LINE_A:  return LINE_A1;
  case LINE_A1: return LINE_A;
  case LINE_C:  return LINE_C1;
  else return LINE_C;
  endswitch;
end;

function hasPartner(l : Line) : boolean;
begin
  return l != LINE_B;
end;

-- ----------------------------------------------------------------------------
-- Slot table
-- ----------------------------------------------------------------------------

function uses(k : Kind; r : Resource; o : 0..AGES+AGES) : boolean;
begin
  switch r
  case TAG_PORT:
    switch k
    case READ:  return o = 0;
    case INVAL: return o = 0 | o = 3;
    case WRITE: return o = 0 | o = WRITE_COMMIT;
    case FILL:  return o = 0 | o = FILL_COMMIT;
    case SPLIT: return o = 0 | o = 3 | o = 4;
    case FLUSH: return o = 0 | o = 3;
    endswitch;
  case DATA_PORT:
    switch k
    case READ:  return o = 2;
    case INVAL: return o = 2;
    case WRITE: return o = 2 | o = WRITE_COMMIT;
    case FILL:  return o = 2 | o = FILL_COMMIT;
    case SPLIT: return o = 2 | o = 3 | o = 4;
    case FLUSH: return o = 2;
    endswitch;
  case COMPRESSOR:
    switch k
    case WRITE: if LANES = 8 then return o = 7; else return o = 6 | o = 7; endif;
    case FILL:  if LANES = 8 then return o = 7; else return o = 6 | o = 7; endif;
    else return false;
    endswitch;
  case DECOMPRESSOR:
    switch k
    case READ, INVAL, WRITE: return o = 4;
    case FILL, SPLIT, FLUSH: return o = 4 | o = 5;
    endswitch;
  endswitch;
  return false;
end;

-- Fills and WRITEs in any order can issue every two cycles. Any two of such a
-- stream stand an even distance apart, and each may be a fill or a WRITE.
function meets(first : Kind; second : Kind; d : Age) : boolean;
begin
  for r : Resource do
    for o : Age do
      if uses(first, r, o + d) & uses(second, r, o) then return true; endif;
    endfor;
  endfor;
  return false;
end;

function streamsFit() : boolean;
begin
  for d := 2 to AGES - 1 by 2 do
    for first : Kind do
      for second : Kind do
        if (first = FILL | first = WRITE) & (second = FILL | second = WRITE)
           & meets(first, second, d) then
          return false;
        endif;
      endfor;
    endfor;
  endfor;
  return true;
end;

-- Last action, after which the set interlock is released
function lastAction(k : Kind) : Age;
begin
  switch k
  case READ:  return 0;
  case INVAL: return LAST_INVAL;
  case WRITE: return WRITE_COMMIT;
  case FILL:  return FILL_COMMIT;
  else return LAST_EVICT;
  endswitch;
end;

function writesTags(k : Kind) : boolean;
begin
  return k != READ;
end;

-- ----------------------------------------------------------------------------
-- Reference operations (atomic, specification order)
-- ----------------------------------------------------------------------------

function refEmpty(s : SetIndex; w : Way) : boolean;
begin
  return ref[s][w].sub[0].state = I & ref[s][w].sub[1].state = I;
end;

function refHolds(s : SetIndex; w : Way; l : Line) : boolean;
begin
  return !refEmpty(s, w) & ref[s][w].pair = pairOf(l) & ref[s][w].sub[halfOf(l)].state != I;
end;

function refPresent(l : Line) : boolean;
begin
  return exists w : Way do refHolds(setOf(l), w, l) endexists;
end;

function refWay(l : Line) : Way;
begin
  for w : Way do
    if refHolds(setOf(l), w, l) then return w; endif;
  endfor;
  error "refWay: line absent";
end;

function refState(l : Line) : Mesi;
begin
  if refPresent(l) then return ref[setOf(l)][refWay(l)].sub[halfOf(l)].state; endif;
  return I;
end;

function refData(l : Line) : Data;
begin
  return ref[setOf(l)][refWay(l)].sub[halfOf(l)].data;
end;

procedure refClearHalf(s : SetIndex; w : Way; h : Half);
begin
  ref[s][w].sub[h].state := I;
  undefine ref[s][w].sub[h].data;
  if refEmpty(s, w) then undefine ref[s][w].pair; endif;
end;

-- The evicted line waits for the pipeline to push it into the victim queue
procedure refEvictLine(s : SetIndex; w : Way; h : Half);
var l : Line;
begin
  l := lineAt(s, ref[s][w].pair, h);
  assert isundefined(evicted[l].queued) "line evicted twice";
  evicted[l].queued := false;
  evicted[l].dirty := ref[s][w].sub[h].state = M;
  evicted[l].data := ref[s][w].sub[h].data;
end;

procedure refEvictWay(s : SetIndex; w : Way);
begin
  for h : Half do
    if ref[s][w].sub[h].state != I then refEvictLine(s, w, h); endif;
  endfor;
  undefine ref[s][w];
  ref[s][w].sub[0].state := I;
  ref[s][w].sub[1].state := I;
end;

procedure refStore(s : SetIndex; w : Way; l : Line; st : Mesi; d : Data);
begin
  ref[s][w].pair := pairOf(l);
  ref[s][w].sub[halfOf(l)].state := st;
  ref[s][w].sub[halfOf(l)].data := d;
  if d.big then refClearHalf(s, w, 1 - halfOf(l)); endif;
end;

-- Lowest empty enabled way, else the PLRU way, among the ways allowed
function chooseWay(allowed : WayFlags; plru : Way; empty : WayFlags) : Way;
begin
  for w : Way do
    if allowed[w] & empty[w] then return w; endif;
  endfor;
  if allowed[plru] then return plru; endif;
  return 1 - plru;
end;

procedure refSplit(s : SetIndex; w : Way; l : Line; st : Mesi; d : Data);
var allowed : WayFlags;
    empty : WayFlags;
    partner : Subline;
    target : Way;
begin
  partner := ref[s][w].sub[1 - halfOf(l)];
  for v : Way do
    allowed[v] := !disabled[v] & v != w;
    empty[v] := refEmpty(s, v);
  endfor;
  engine.none := !(exists v : Way do allowed[v] endexists);
  if engine.none then
    refEvictLine(s, w, 1 - halfOf(l));
  else
    target := chooseWay(allowed, refLru[s], empty);
    engine.target := target;
    refEvictWay(s, target);
    ref[s][target].pair := ref[s][w].pair;
    ref[s][target].sub[1 - halfOf(l)] := partner;
    refLru[s] := 1 - target;
  endif;
  ref[s][w].sub[halfOf(l)].state := st;
  ref[s][w].sub[halfOf(l)].data := d;
  refClearHalf(s, w, 1 - halfOf(l));
end;

-- A split is applied to the reference at the split's own S2, with the mask
-- and PLRU state in force then; the set stays held until it is done
procedure refUpdateInPlace(s : SetIndex; w : Way; l : Line; st : Mesi; d : Data);
begin
  if !(d.big & ref[s][w].sub[1 - halfOf(l)].state != I) then
    refStore(s, w, l, st, d);
  endif;
end;

-- The first of in place, pair and allocate that applies, with the fit known
procedure refFill(s : SetIndex; l : Line; st : Mesi; d : Data);
var allowed : WayFlags;
    empty : WayFlags;
    w : Way;
    found : boolean;
begin
  if refPresent(l) then
    w := refWay(l);
    refUpdateInPlace(s, w, l, st, d);
  else
    found := false;
    if !d.big & hasPartner(l) then
      for p : Way do
        if !found & !disabled[p] & refHolds(s, p, partnerOf(l))
           & !ref[s][p].sub[1 - halfOf(l)].data.big then
          w := p;
          found := true;
        endif;
      endfor;
    endif;
    if !found then
      for v : Way do
        allowed[v] := !disabled[v];
        empty[v] := refEmpty(s, v);
      endfor;
      w := chooseWay(allowed, refLru[s], empty);
      refEvictWay(s, w);
    endif;
    refStore(s, w, l, st, d);
  endif;
  refLru[s] := 1 - w;
end;

-- ----------------------------------------------------------------------------
-- Pipeline tags and frames
-- ----------------------------------------------------------------------------

function tagEmpty(s : SetIndex; w : Way) : boolean;
begin
  return tags[s][w].sub[0].state = I & tags[s][w].sub[1].state = I;
end;

function tagHolds(s : SetIndex; w : Way; l : Line) : boolean;
begin
  return !tagEmpty(s, w) & tags[s][w].pair = pairOf(l) & tags[s][w].sub[halfOf(l)].state != I;
end;

-- The pipeline's tags agree with the reference's, field by field
function tagsMatch(s : SetIndex) : boolean;
begin
  for w : Way do
    for h : Half do
      if tags[s][w].sub[h].state != ref[s][w].sub[h].state then return false; endif;
      if ref[s][w].sub[h].state != I then
        if tags[s][w].pair != ref[s][w].pair then return false; endif;
        if tags[s][w].sub[h].compressed = ref[s][w].sub[h].data.big then return false; endif;
      endif;
    endfor;
  endfor;
  return true;
end;

procedure tagClearHalf(s : SetIndex; w : Way; h : Half);
begin
  tags[s][w].sub[h].state := I;
  undefine tags[s][w].sub[h].compressed;
  if tagEmpty(s, w) then undefine tags[s][w].pair; endif;
end;

procedure tagStore(s : SetIndex; w : Way; l : Line; st : Mesi; d : Data);
begin
  tags[s][w].pair := pairOf(l);
  tags[s][w].sub[halfOf(l)].state := st;
  tags[s][w].sub[halfOf(l)].compressed := !d.big;
  if d.big then tagClearHalf(s, w, 1 - halfOf(l)); endif;
end;

procedure frameStore(s : SetIndex; w : Way; h : Half; d : Data);
begin
  if d.big then
    frames[s][w][0] := d;
    frames[s][w][1] := d;
  else
    frames[s][w][h] := d;
  endif;
end;

-- Frame halves of invalid sub-lines hold nothing that a check may read
procedure frameTidy(s : SetIndex);
begin
  for w : Way do
    for h : Half do
      if tags[s][w].sub[h].state = I
         & !(tags[s][w].sub[1 - h].state != I & !tags[s][w].sub[1 - h].compressed) then
        undefine frames[s][w][h];
      endif;
    endfor;
  endfor;
end;

-- A write of a set's tag word marks every operation that has read the word,
-- the writer included, so that a later write from that read is caught
procedure tagRead(var op : Op);
begin
  usage[TAG_PORT] := usage[TAG_PORT] + 1;
  op.stale := false;
end;

procedure tagWrite(var op : Op);
begin
  usage[TAG_PORT] := usage[TAG_PORT] + 1;
  assert !op.stale "tag write is not built from the last write of its word";
  for a : Age do
    if !isundefined(pipe[a].stale) then
      if pipe[a].set = op.set then pipe[a].stale := true; endif;
    endif;
  endfor;
end;

procedure dataUse();
begin
  usage[DATA_PORT] := usage[DATA_PORT] + 1;
end;

procedure checkFrame(s : SetIndex; w : Way; h : Half; d : Data);
begin
  assert !isundefined(frames[s][w][h].value) "read of a frame half that holds no line";
  assert frames[s][w][h] = d "frame differs from the line";
end;

procedure checkVictims(s : SetIndex; w : Way);
begin
  for h : Half do
    if tags[s][w].sub[h].state != I then
      checkFrame(s, w, h, evicted[lineAt(s, tags[s][w].pair, h)].data);
    endif;
  endfor;
end;

-- A tentative victim that the reference has not evicted is still its line
procedure checkTentativeVictims(s : SetIndex; w : Way);
var l : Line;
begin
  for h : Half do
    if tags[s][w].sub[h].state != I then
      l := lineAt(s, tags[s][w].pair, h);
      if isundefined(evicted[l].queued) then
        checkFrame(s, w, h, refData(l));
      else
        checkFrame(s, w, h, evicted[l].data);
      endif;
    endif;
  endfor;
end;

-- ----------------------------------------------------------------------------
-- Victim queue
-- ----------------------------------------------------------------------------

function inVictimQueue(l : Line) : boolean;
begin
  return exists i : VqIndex do i < vqCount & vq[i].line = l endexists;
end;

-- Only a settled head is offered at the port
function victimValid() : boolean;
begin
  return vqCount > 0 & !vq[0].tentative;
end;

-- A tentative victim may be a line that the reference keeps, because the fill
-- that pushes it pairs
procedure pushVictim(var op : Op; l : Line);
begin
  pushUse := pushUse + 1;
  assert vqCount < VQ_DEPTH "victim queue overflow";
  assert op.held > 0 & reserved > 0 "victim pushed without a reserved entry";
  if op.tentative & isundefined(evicted[l].queued) then
    assert refPresent(l) "tentative victim that the bank does not hold";
  else
    assert !isundefined(evicted[l].queued) & !evicted[l].queued "victim pushed that was not evicted";
    evicted[l].queued := true;
  endif;
  vq[vqCount].line := l;
  vq[vqCount].tentative := op.tentative;
  vqCount := vqCount + 1;
  op.held := op.held - 1;
  reserved := reserved - 1;
end;

-- The commit of a fill that could pair keeps its tentative victims when it
-- allocates and drops them when it pairs. The rest keep their order.
procedure settleVictims(s : SetIndex; keep : boolean);
var n : VqCount;
begin
  n := 0;
  for i : VqIndex do
    if i < vqCount then
      if vq[i].tentative & setOf(vq[i].line) = s then
        if keep then
          assert !isundefined(evicted[vq[i].line].queued) "kept a victim that the reference holds";
          vq[n].line := vq[i].line;
          vq[n].tentative := false;
          n := n + 1;
        else
          assert isundefined(evicted[vq[i].line].queued) "dropped a victim that the reference evicted";
        endif;
      else
        vq[n] := vq[i];
        n := n + 1;
      endif;
    endif;
  endfor;
  for i : VqIndex do
    if i >= n then undefine vq[i]; endif;
  endfor;
  vqCount := n;
end;

procedure release(var held : Held; keep : Held);
begin
  assert reserved >= held - keep "reservation count";
  if held > keep then
    reserved := reserved - (held - keep);
    held := keep;
  endif;
end;

-- ----------------------------------------------------------------------------
-- Issue
-- ----------------------------------------------------------------------------

-- Bit o of busy[r] is set when an issued operation uses resource r o cycles
-- from now. The table follows from the pipeline contents and adds no state.
function slotFree(r : Resource; o : Age) : boolean;
begin
  return (busy[r] >> o) % 2 = 0;
end;

function slotsFree(k : Kind) : boolean;
begin
  for r : Resource do
    for o : Age do
      if uses(k, r, o) & !slotFree(r, o) then return false; endif;
    endfor;
  endfor;
  return true;
end;

procedure reserveSlots(k : Kind);
begin
  for r : Resource do
    for o : Age do
      if uses(k, r, o) & slotFree(r, o) then busy[r] := busy[r] + (1 << o); endif;
    endfor;
  endfor;
end;

function interlocked(s : SetIndex) : boolean;
begin
  if engine.claimed & engine.set = s then return true; endif;
  return exists a : Age do
           a > 0 & !isundefined(pipe[a].kind) & writesTags(pipe[a].kind)
           & a <= lastAction(pipe[a].kind) & pipe[a].set = s
         endexists;
end;

function victimRoom() : boolean;
begin
  return VQ_DEPTH - vqCount - reserved >= 2;
end;

function canIssueInput(e : InEntry) : boolean;
var k : Kind;
begin
  if e.fill then k := FILL; else k := e.kind; endif;
  if !slotsFree(k) then return false; endif;
  if interlocked(setOf(e.line)) then return false; endif;
  if inVictimQueue(e.line) then return false; endif;
  if k = WRITE | k = FILL then
    if !victimRoom() | lastFillOrWrite | engine.claimed then return false; endif;
  endif;
  return true;
end;

function walkPending() : boolean;
begin
  return !isundefined(walkWay) & walkSet < SETS;
end;

function canIssueWalk() : boolean;
begin
  return walkPending() & slotsFree(FLUSH) & !interlocked(walkSet) & victimRoom();
end;

-- An evicted line stays the bank's from the evicting S2 until its victim
-- transfer, whether or not it has reached the victim queue
procedure issueInput(e : InEntry);
begin
  assert isundefined(evicted[e.line].queued) "request or fill issued before its line's victim transfer";
  undefine pipe[0];
  if e.fill then
    pipe[0].kind := FILL;
    pipe[0].grant := e.grant;
    pipe[0].data := e.data;
  else
    pipe[0].kind := e.kind;
    if e.kind = WRITE then pipe[0].data := e.data; endif;
  endif;
  pipe[0].line := e.line;
  pipe[0].set := setOf(e.line);
  if pipe[0].kind = WRITE | pipe[0].kind = FILL then
    pipe[0].held := 2;
    reserved := reserved + 2;
  endif;
end;

procedure issue();
var head : InEntry;
    fillOrWrite : boolean;
    walkIssued : boolean;
begin
  fillOrWrite := false;
  walkIssued := false;
  undefine pipe[0];

  if engine.pending then
    if slotsFree(SPLIT) then
      pipe[0].kind := SPLIT;
      pipe[0].set := engine.set;
      pipe[0].line := engine.line;
      pipe[0].held := engine.held;
      pipe[0].tentative := false;
      undefine engine.held;
      engine.pending := false;
    endif;
  elsif walkPending() & walkWait = PRIORITY_WAIT then
    if canIssueWalk() then walkIssued := true; endif;
  else
    if inputCount > 0 & canIssueInput(input[0]) then
      head := input[0];
      for i : InIndex do
        if i + 1 < inputCount then input[i] := input[i + 1]; endif;
      endfor;
      inputCount := inputCount - 1;
      undefine input[inputCount];
      issueInput(head);
      fillOrWrite := head.fill | head.kind = WRITE;
    elsif canIssueWalk() then
      walkIssued := true;
    endif;
  endif;

  if walkIssued then
    pipe[0].kind := FLUSH;
    pipe[0].set := walkSet;
    pipe[0].way := walkWay;
    pipe[0].held := 2;
    pipe[0].tentative := false;
    reserved := reserved + 2;
    walkSet := walkSet + 1;
    walkWait := 0;
    walkStall := 0;
  elsif walkPending() then
    if walkWait < PRIORITY_WAIT then walkWait := walkWait + 1; endif;
  endif;

  if !isundefined(pipe[0].kind) then reserveSlots(pipe[0].kind); endif;

  assert !(fillOrWrite & lastFillOrWrite) "fills and writes issued in consecutive cycles";
  lastFillOrWrite := fillOrWrite;
end;

-- ----------------------------------------------------------------------------
-- Stage actions of one operation at its age
-- ----------------------------------------------------------------------------

procedure compare(var op : Op);
begin
  assert tagsMatch(op.set) "S2 found tags that differ from the reference";
  assert lru[op.set] = refLru[op.set] "PLRU differs from the reference";
end;

procedure actRead(var op : Op; a : Age);
var w : Way;
begin
  switch a
  case 0: usage[TAG_PORT] := usage[TAG_PORT] + 1;
  case 1:
    compare(op);
    if refPresent(op.line) then
      w := refWay(op.line);
      refLru[op.set] := 1 - w;
      lru[op.set] := 1 - w;
      -- The frame cannot change before the read at S3: the set interlock holds off every writer
      checkFrame(op.set, w, halfOf(op.line), refData(op.line));
    endif;
    undefine op.line;
    undefine op.set;
  case 2: dataUse();
  case 4: usage[DECOMPRESSOR] := usage[DECOMPRESSOR] + 1;
  case 5:
    rspUse := rspUse + 1;
    assert rspCount < RSP_DEPTH "response queue overflow";
    rspCount := rspCount + 1;
  else
  endswitch;
end;

procedure actInval(var op : Op; a : Age);
begin
  switch a
  case 0: tagRead(op);
  case 1:
    compare(op);
    op.hit := refPresent(op.line);
    if op.hit then
      op.way := refWay(op.line);
      if refState(op.line) = M then
        checkFrame(op.set, op.way, halfOf(op.line), refData(op.line));
      endif;
      refClearHalf(op.set, op.way, halfOf(op.line));
    endif;
  case 2:
    dataUse();
  case 3:
    if op.hit then
      tagWrite(op);
      undefine op.stale;
      tagClearHalf(op.set, op.way, halfOf(op.line));
      frameTidy(op.set);
    else
      usage[TAG_PORT] := usage[TAG_PORT] + 1;
      undefine op.stale;
    endif;
    undefine op.line;
    undefine op.set;
    undefine op.way;
    undefine op.hit;
  case 4: usage[DECOMPRESSOR] := usage[DECOMPRESSOR] + 1;
  case 5:
    rspUse := rspUse + 1;
    assert rspCount < RSP_DEPTH "response queue overflow";
    rspCount := rspCount + 1;
  else
  endswitch;
end;

procedure actWrite(var op : Op; a : Age);
var w : Way;
    st : Mesi;
begin
  if a = 0 then tagRead(op); endif;

  if a = 1 then
    compare(op);
    st := refState(op.line);
    op.hit := st = E | st = M;
    if op.hit then
      w := refWay(op.line);
      op.way := w;
      refLru[op.set] := 1 - w;
      lru[op.set] := 1 - w;
      -- Keep the victim entries only while a split is possible
      if hasPartner(op.line) & !ref[op.set][w].sub[halfOf(op.line)].data.big
         & ref[op.set][w].sub[1 - halfOf(op.line)].state != I then
        assert !engine.claimed "split engine claimed twice";
        engine.claimed := true;
        engine.set := op.set;
        engine.way := w;
        engine.line := op.line;
        engine.state := M;
        engine.data := op.data;
      else
        release(op.held, 0);
      endif;
      refUpdateInPlace(op.set, w, op.line, M, op.data);
    else
      release(op.held, 0);
      undefine op.data;
    endif;
  endif;

  if a = 2 then
    dataUse();
    if op.hit & engine.claimed & engine.line = op.line & engine.set = op.set then
      engine.partner := frames[op.set][op.way][1 - halfOf(op.line)];
    endif;
  endif;

  if a = 4 then usage[DECOMPRESSOR] := usage[DECOMPRESSOR] + 1; endif;

  if a = 5 then
    rspUse := rspUse + 1;
    assert rspCount < RSP_DEPTH "response queue overflow";
    rspCount := rspCount + 1;
  endif;

  if uses(WRITE, COMPRESSOR, a) then usage[COMPRESSOR] := usage[COMPRESSOR] + 1; endif;

  if a = WRITE_COMMIT then
    if op.hit & op.data.big & engine.claimed & engine.line = op.line & engine.set = op.set then
      -- Grown line with a valid partner: continue as a split
      usage[TAG_PORT] := usage[TAG_PORT] + 1;
      dataUse();
      undefine op.stale;
      engine.pending := true;
      engine.held := op.held;
      op.held := 0;
    elsif op.hit then
      -- Built from the S1 read, which the set interlock keeps current
      tagWrite(op);
      undefine op.stale;
      dataUse();
      tagStore(op.set, op.way, op.line, M, op.data);
      frameStore(op.set, op.way, halfOf(op.line), op.data);
      frameTidy(op.set);
      if engine.claimed & engine.line = op.line & engine.set = op.set then
        release(op.held, 0);
        undefine engine;
        engine.claimed := false;
        engine.pending := false;
      endif;
    else
      usage[TAG_PORT] := usage[TAG_PORT] + 1;
      dataUse();
      undefine op.stale;
    endif;
  endif;
end;

-- The engine claim of this fill, held until its commit or its split
function holdsEngine(op : Op) : boolean;
begin
  return engine.claimed & engine.line = op.line & engine.set = op.set;
end;

procedure actFill(var op : Op; a : Age);
var allowed : WayFlags;
    empty : WayFlags;
    n : Held;
begin
  if uses(FILL, COMPRESSOR, a) then usage[COMPRESSOR] := usage[COMPRESSOR] + 1; endif;

  switch a
  case 0: tagRead(op);

  case 1:
    compare(op);
    op.count := 0;
    op.tentative := false;
    if exists v : Way do tagHolds(op.set, v, op.line) endexists then
      -- in place
      op.mode := IN_PLACE;
      for v : Way do
        if tagHolds(op.set, v, op.line) then op.way := v; endif;
      endfor;
      if hasPartner(op.line) & tags[op.set][op.way].sub[1 - halfOf(op.line)].state != I then
        assert !engine.claimed "split engine claimed twice";
        engine.claimed := true;
        engine.set := op.set;
        engine.way := op.way;
        engine.line := op.line;
        engine.state := op.grant;
        engine.data := op.data;
      endif;
    else
      -- partner to pair with
      if hasPartner(op.line) then
        for p : Way do
          if !op.tentative & !disabled[p] & tagHolds(op.set, p, partnerOf(op.line))
             & tags[op.set][p].sub[1 - halfOf(op.line)].compressed then
            op.tentative := true;
            op.partnerWay := p;
          endif;
        endfor;
      endif;

      -- allocation way and its victims
      for v : Way do
        allowed[v] := !disabled[v];
        empty[v] := tagEmpty(op.set, v);
      endfor;
      op.mode := ALLOCATED;
      op.way := chooseWay(allowed, lru[op.set], empty);
      for h : Half do
        if tags[op.set][op.way].sub[h].state != I then
          op.victim[op.count] := lineAt(op.set, tags[op.set][op.way].pair, h);
          op.count := op.count + 1;
        endif;
      endfor;
    endif;
    refFill(op.set, op.line, op.grant, op.data);

    -- A fill that may split keeps both entries until its commit. Another
    -- returns the ones that its victim frame leaves unused. The bank counts
    -- them at the issue of @2, which this rule, acting after the issue, gives.
    if !holdsEngine(op) then
      n := op.count;
      release(op.held, n);
    endif;

  case 2:
    dataUse();
    if op.mode = ALLOCATED then
      if op.tentative then
        checkTentativeVictims(op.set, op.way);
      else
        checkVictims(op.set, op.way);
      endif;
    endif;
    if op.mode = IN_PLACE & holdsEngine(op) then
      engine.partner := frames[op.set][op.way][1 - halfOf(op.line)];
    endif;

  case 4: usage[DECOMPRESSOR] := usage[DECOMPRESSOR] + 1;
  case 5:
    usage[DECOMPRESSOR] := usage[DECOMPRESSOR] + 1;
    if op.count >= 1 then pushVictim(op, op.victim[0]); endif;
  case 6:
    if op.count = 2 then pushVictim(op, op.victim[1]); endif;
    undefine op.victim;
    undefine op.count;

  case FILL_COMMIT:
    if op.mode = IN_PLACE & op.data.big & holdsEngine(op) then
      -- in-place line grown beside a valid partner splits
      usage[TAG_PORT] := usage[TAG_PORT] + 1;
      dataUse();
      undefine op.stale;
      lru[op.set] := 1 - op.way;
      engine.pending := true;
      engine.held := op.held;
      op.held := 0;
    else
      -- pair when the line fits, else allocate
      if op.tentative & !op.data.big then
        op.mode := PAIRED;
        op.way := op.partnerWay;
      endif;
      if op.tentative then settleVictims(op.set, op.mode = ALLOCATED); endif;

      tagWrite(op);
      undefine op.stale;
      dataUse();
      if op.mode = ALLOCATED then
        undefine tags[op.set][op.way];
        tags[op.set][op.way].sub[0].state := I;
        tags[op.set][op.way].sub[1].state := I;
      endif;
      tagStore(op.set, op.way, op.line, op.grant, op.data);
      frameStore(op.set, op.way, halfOf(op.line), op.data);
      frameTidy(op.set);
      lru[op.set] := 1 - op.way;
      if holdsEngine(op) then
        undefine engine;
        engine.claimed := false;
        engine.pending := false;
      endif;
      release(op.held, 0);
      assert tagsMatch(op.set) & lru[op.set] = refLru[op.set] "fill's commit differs from the reference";
    endif;
    undefine op.data;
    undefine op.line;
    undefine op.grant;
    undefine op.mode;
    undefine op.way;
    undefine op.tentative;
    undefine op.partnerWay;

  else
  endswitch;
end;

procedure actSplit(var op : Op; a : Age);
var allowed : WayFlags;
    empty : WayFlags;
    target : Way;
    partnerHalf : Half;
begin

  switch a
  case 0: tagRead(op);

  case 1:
    compare(op);
    refSplit(op.set, engine.way, engine.line, engine.state, engine.data);
    op.count := 0;
    for v : Way do
      allowed[v] := !disabled[v] & v != engine.way;
      empty[v] := tagEmpty(op.set, v);
    endfor;
    if !(exists v : Way do allowed[v] endexists) then
      assert engine.none "split found no target where the reference moved the partner";
      op.victim[0] := partnerOf(engine.line);
      op.count := 1;
    else
      target := chooseWay(allowed, lru[op.set], empty);
      assert !engine.none & target = engine.target "split target differs from the reference";
      op.way := target;
      for h : Half do
        if tags[op.set][target].sub[h].state != I then
          op.victim[op.count] := lineAt(op.set, tags[op.set][target].pair, h);
          op.count := op.count + 1;
        endif;
      endfor;
      lru[op.set] := 1 - target;
    endif;

  case 2:
    dataUse();
    if engine.none then
      assert engine.partner = evicted[op.victim[0]].data "split lost the partner's line";
    else
      checkVictims(op.set, op.way);
    endif;

  case 3:
    tagRead(op);
    dataUse();
    partnerHalf := 1 - halfOf(engine.line);
    if !engine.none then
      frameStore(op.set, op.way, partnerHalf, engine.partner);
    endif;

  case 4:
    tagWrite(op);
    undefine op.stale;
    dataUse();
    partnerHalf := 1 - halfOf(engine.line);
    if !engine.none then
      undefine tags[op.set][op.way];
      tags[op.set][op.way].pair := tags[op.set][engine.way].pair;
      tags[op.set][op.way].sub[partnerHalf] := tags[op.set][engine.way].sub[partnerHalf];
      tags[op.set][op.way].sub[1 - partnerHalf].state := I;
    endif;
    tagStore(op.set, engine.way, engine.line, engine.state, engine.data);
    frameStore(op.set, engine.way, halfOf(engine.line), engine.data);
    frameTidy(op.set);
    usage[DECOMPRESSOR] := usage[DECOMPRESSOR] + 1;
    undefine engine;
    engine.claimed := false;
    engine.pending := false;
    release(op.held, op.count);
    undefine op.way;
    undefine op.line;

  case 5:
    usage[DECOMPRESSOR] := usage[DECOMPRESSOR] + 1;
    if op.count >= 1 then pushVictim(op, op.victim[0]); endif;
  case 6:
    if op.count = 2 then pushVictim(op, op.victim[1]); endif;
  else
  endswitch;
end;

procedure actFlush(var op : Op; a : Age);
var n : Held;
begin
  switch a
  case 0: tagRead(op);
  case 1:
    compare(op);
    op.count := 0;
    for h : Half do
      if ref[op.set][op.way].sub[h].state != I then
        op.victim[op.count] := lineAt(op.set, ref[op.set][op.way].pair, h);
        op.count := op.count + 1;
      endif;
    endfor;
    refEvictWay(op.set, op.way);
  case 2:
    dataUse();
    checkVictims(op.set, op.way);
  case 3:
    tagWrite(op);
    undefine op.stale;
    undefine tags[op.set][op.way];
    tags[op.set][op.way].sub[0].state := I;
    tags[op.set][op.way].sub[1].state := I;
    frameTidy(op.set);
    n := op.count;
    release(op.held, n);
    undefine op.way;
  case 4: usage[DECOMPRESSOR] := usage[DECOMPRESSOR] + 1;
  case 5:
    usage[DECOMPRESSOR] := usage[DECOMPRESSOR] + 1;
    if op.count >= 1 then pushVictim(op, op.victim[0]); endif;
  case 6:
    if op.count = 2 then pushVictim(op, op.victim[1]); endif;
  else
  endswitch;
end;

function lastAge(k : Kind) : Age;
begin
  switch k
  case READ, INVAL: return 5;
  case WRITE: return WRITE_COMMIT;
  case FILL:  return FILL_COMMIT;
  else return LAST_EVICT;
  endswitch;
end;

-- ----------------------------------------------------------------------------
-- Clock
-- ----------------------------------------------------------------------------

function pipelineIdle() : boolean;
begin
  return forall a : Age do isundefined(pipe[a].kind) endforall;
end;

-- Requests accepted but not yet taken from the response port
function credits() : 0..RSP_DEPTH+AGES+REQ_DEPTH;
var n : 0..RSP_DEPTH+AGES+REQ_DEPTH;
begin
  n := rspCount;
  for i : InIndex do
    if i < inputCount & !input[i].fill then n := n + 1; endif;
  endfor;
  for a : Age do
    if !isundefined(pipe[a].kind) then
      if (pipe[a].kind = READ | pipe[a].kind = INVAL | pipe[a].kind = WRITE) & a < 5 then n := n + 1; endif;
    endif;
  endfor;
  return n;
end;

function requestCount() : InCount;
var n : InCount;
begin
  n := 0;
  for i : InIndex do
    if i < inputCount & !input[i].fill then n := n + 1; endif;
  endfor;
  return n;
end;

-- Registered readies: they depend only on the state at the start of the cycle
function reqReady() : boolean;
begin
  return requestCount() < REQ_DEPTH & credits() < RSP_DEPTH;
end;

function fillReady() : boolean;
begin
  return inputCount - requestCount() < FILL_DEPTH;
end;

-- rsp_ready is held high: response back-pressure only delays acceptance
-- through the credit count, and the message model covers it. victim_ready
-- matters only while the port offers a line, and the walker counts the cycles
-- in which none is offered as ready ones.
ruleset victimReady : boolean do
  rule "clock"
    victimReady | victimValid()
  ==>
  var k : Kind;
  begin

    -- advance every operation by one stage
    for a := AGES - 1 to 1 by -1 do
      pipe[a] := pipe[a - 1];
      if !isundefined(pipe[a].kind) then
        if a > lastAge(pipe[a].kind) then undefine pipe[a]; endif;
      endif;
    endfor;

    for r : Resource do
      busy[r] := busy[r] >> 1;
      usage[r] := 0;
    endfor;
    pushUse := 0;
    rspUse := 0;

    -- victim and response ports see the queues as they stood
    if victimReady & victimValid() then
      assert !isundefined(evicted[vq[0].line].queued) "victim sent that the bank still holds";
      undefine evicted[vq[0].line];
      for i : VqIndex do
        if i + 1 < vqCount then vq[i] := vq[i + 1]; endif;
      endfor;
      vqCount := vqCount - 1;
      undefine vq[vqCount];
    endif;
    if rspCount > 0 then rspCount := rspCount - 1; endif;

    issue();

    for a := AGES - 1 to 0 by -1 do
      if !isundefined(pipe[a].kind) then
        k := pipe[a].kind;
        switch k
        case READ:  actRead(pipe[a], a);
        case INVAL: actInval(pipe[a], a);
        case WRITE: actWrite(pipe[a], a);
        case FILL:  actFill(pipe[a], a);
        case SPLIT: actSplit(pipe[a], a);
        case FLUSH: actFlush(pipe[a], a);
        endswitch;
      endif;
    endfor;

    for r : Resource do
      assert usage[r] <= 1 "two operations use one resource in one cycle";
    endfor;
    assert pushUse <= 1 "two victim pushes in one cycle";
    assert rspUse <= 1 "two response writes in one cycle";
    undefine usage;
    undefine pushUse;
    undefine rspUse;

    -- Once the walker has priority, count the cycles in which victims drain
    if walkPending() & walkWait = PRIORITY_WAIT & victimReady then
      assert walkStall < WALK_BOUND "flush step waited past its bound";
      walkStall := walkStall + 1;
    endif;
    if !walkPending() then undefine walkStall; endif;
    if !walkPending() & !(exists a : Age do !isundefined(pipe[a].kind) & pipe[a].kind = FLUSH endexists) then
      undefine walkWait;
    endif;
  end;
endruleset;

-- ----------------------------------------------------------------------------
-- Environment: core requests, coherent fills, software
-- ----------------------------------------------------------------------------

-- A transfer enters its queue between clock rules, so it can issue at the
-- next S1 as it would after its accepting edge
procedure accept(fill : boolean; k : Kind; l : Line; d : Data; g : Mesi);
begin
  input[inputCount].fill := fill;
  if !fill then input[inputCount].kind := k; endif;
  input[inputCount].line := l;
  if fill | k = WRITE then input[inputCount].data := d; endif;
  if fill then input[inputCount].grant := g; endif;
  inputCount := inputCount + 1;
end;

function lineData(value : boolean; big : boolean) : Data;
var d : Data;
begin
  d.value := value;
  d.big := big;
  return d;
end;

rule "core reads A"
  reqReady()
==>
begin
  accept(false, READ, LINE_A, lineData(false, false), I);
end;

rule "core invalidates A^1"
  reqReady()
==>
begin
  accept(false, INVAL, LINE_A1, lineData(false, false), I);
end;

-- A has two values, a small one and one that grows past 32 bytes
ruleset big : boolean do
  rule "core writes A"
    reqReady()
  ==>
  begin
    accept(false, WRITE, LINE_A, lineData(big, big), I);
  end;
endruleset;

-- The outside grants a line that the bank holds in S or not at all
function mayFill(l : Line; g : Mesi) : boolean;
begin
  return fillReady()
         & (refState(l) = I | (refState(l) = S & g = M))
         & !(exists i : InIndex do i < inputCount & input[i].fill & input[i].line = l endexists);
end;

-- At two sets only WRITEs grow A, which keeps the run within five minutes
ruleset modified : boolean; big : boolean do
  rule "outside fills A"
    (SETS = 1 | !big) & mayFill(LINE_A, modified ? M : S)
  ==>
  begin
    accept(true, READ, LINE_A, lineData(big, big), modified ? M : S);
  end;
endruleset;

rule "outside fills A^1"
  mayFill(LINE_A1, S)
==>
begin
  accept(true, READ, LINE_A1, lineData(false, false), S);
end;

rule "outside fills B"
  SETS = 1 & mayFill(LINE_B, M)
==>
begin
  accept(true, READ, LINE_B, lineData(false, false), M);
end;

-- An M fill of C in S beside a valid C^1 claims the split engine
ruleset modified : boolean do
  rule "outside fills C"
    SETS = 2 & mayFill(LINE_C, modified ? M : S)
  ==>
  begin
    accept(true, READ, LINE_C, lineData(false, false), modified ? M : S);
  end;
endruleset;

rule "outside fills C^1"
  SETS = 2 & mayFill(LINE_C1, S)
==>
begin
  accept(true, READ, LINE_C1, lineData(false, false), S);
end;

-- One WAY_DISABLE write per run, of way 1. A grown line in way 0 then has no
-- split target, and one in way 1 moves its partner to way 0.
rule "software disables way 1"
  SETS = 1 & !maskWritten
==>
begin
  maskWritten := true;
  disabled[1] := true;
  walkWay := 1;
  walkSet := 0;
  walkWait := 0;
  walkStall := 0;
end;

-- ----------------------------------------------------------------------------
-- Start state
-- ----------------------------------------------------------------------------

startstate
begin
  assert streamsFit() "slot table holds back a stream of fills or WRITEs";
  undefine pipe;
  for r : Resource do busy[r] := 0; endfor;
  undefine tags;
  undefine frames;
  undefine ref;
  for s : SetIndex do
    for w : Way do
      for h : Half do
        tags[s][w].sub[h].state := I;
        ref[s][w].sub[h].state := I;
      endfor;
    endfor;
    lru[s] := 0;
    refLru[s] := 0;
  endfor;
  undefine engine;
  engine.claimed := false;
  engine.pending := false;
  reserved := 0;
  lastFillOrWrite := false;
  undefine input;
  inputCount := 0;
  rspCount := 0;
  undefine vq;
  vqCount := 0;
  undefine evicted;
  for w : Way do disabled[w] := false; endfor;
  undefine walkWay;
  walkSet := 0;
  undefine walkWait;
  undefine walkStall;
  maskWritten := false;
  undefine usage;
  undefine pushUse;
  undefine rspUse;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

-- A fill pushes its victims at @5 and @6, before its commit writes the tags.
-- The set interlock keeps every other operation of the set out of that gap.
function fillBeforeCommit(s : SetIndex) : boolean;
begin
  return exists a : Age do
           !isundefined(pipe[a].kind) & pipe[a].kind = FILL & pipe[a].set = s & a < FILL_COMMIT
         endexists;
end;

invariant "a line in the victim queue is not valid in the tags"
  forall i : VqIndex do
    (i < vqCount & !fillBeforeCommit(setOf(vq[i].line))) ->
      !(exists w : Way do tagHolds(setOf(vq[i].line), w, vq[i].line) endexists)
  endforall;

invariant "a tentative victim belongs to a fill before its commit"
  forall i : VqIndex do
    (i < vqCount & vq[i].tentative) -> fillBeforeCommit(setOf(vq[i].line))
  endforall;

invariant "a line is held in one way at most"
  forall s : SetIndex do
    forall h : Half do
      !(!tagEmpty(s, 0) & !tagEmpty(s, 1) & tags[s][0].pair = tags[s][1].pair
        & tags[s][0].sub[h].state != I & tags[s][1].sub[h].state != I)
    endforall
  endforall;

invariant "an idle pipeline agrees with the reference"
  (pipelineIdle() & !engine.claimed)
  -> forall s : SetIndex do
       tagsMatch(s) & lru[s] = refLru[s]
       & forall w : Way do
           forall h : Half do
             ref[s][w].sub[h].state != I -> frames[s][w][h] = ref[s][w].sub[h].data
           endforall
         endforall
     endforall;

invariant "reservations cover the victims in flight"
  vqCount + reserved <= VQ_DEPTH;
