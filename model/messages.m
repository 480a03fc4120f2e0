-- ----------------------------------------------------------------------------
-- messages.m  --  Bank message protocol, ownership and data
-- ----------------------------------------------------------------------------
--
-- One set of two ways holds three lines: A and its partner A^1, which share a
-- paired tag, and B, which competes with them for the ways. Every bank
-- operation is one atomic step at issue, taken strictly in the order in which
-- the request and fill ports accepted it. The timing of the request pipeline
-- is the subject of the pipeline model.
--
-- The outside stands for the interconnect and the other caches. It records
-- the state it granted to the bank, memory and the last value written, and
-- every victim, snoop response and miss is checked against that record.
--
-- Left out, to finish within five minutes on two threads: byte enables (a
-- WRITE replaces the whole line), a tree PLRU (two ways need one bit),
-- WAY_DISABLE and the flush walk, more than one set, registers and reset,
-- writes by other agents, upgrades to E, and B's writes, grants of E or M and
-- DOWNGRADE. Only A grows past 32 bytes. The core keeps one READ or WRITE and
-- one snoop outstanding, the fill queue holds one entry and the victim queue
-- two.

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

const
  WAYS        : 2;
  LINES       : 3;
  REQ_DEPTH   : 2;
  FILL_DEPTH  : 1;
  RSP_DEPTH   : 2;
  VQ_DEPTH    : 2;
  LINE_A      : 0;
  LINE_A1     : 1;
  LINE_B      : 2;

type
  Line     : 0..LINES-1;
  Way      : 0..WAYS-1;
  Half     : 0..1;
  Pair     : 0..1;
  Mesi     : enum { I, S, E, M };
  Kind     : enum { READ, WRITE, INVALIDATE, DOWNGRADE, FILL };
  InIndex  : 0..REQ_DEPTH+FILL_DEPTH-1;
  InCount  : 0..REQ_DEPTH+FILL_DEPTH;
  VqIndex  : 0..VQ_DEPTH-1;
  VqCount  : 0..VQ_DEPTH;
  RspIndex : 0..RSP_DEPTH-1;
  RspCount : 0..RSP_DEPTH;

  -- big: the line does not compress to 32 bytes
  Data : record
    value : boolean;
    big   : boolean;
  end;

  Subline : record
    state : Mesi;
    data  : Data;
  end;

  WayEntry : record
    pair : Pair;
    sub  : array [Half] of Subline;
  end;

  InEntry : record
    kind  : Kind;
    line  : Line;
    data  : Data;
    grant : Mesi;
  end;

  VictimEntry : record
    line  : Line;
    dirty : boolean;
    data  : Data;
    state : Mesi;
  end;

  Outside : record
    grant    : Mesi;
    memory   : Data;
    latest   : Data;
    fill     : Mesi;
    fresh    : boolean;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  ways        : array [Way] of WayEntry;
  lru         : Way;
  input       : array [InIndex] of InEntry;
  inputCount  : InCount;
  victims     : array [VqIndex] of VictimEntry;
  victimCount : VqCount;
  responses   : array [RspIndex] of Kind;
  rspCount    : RspCount;
  sent        : array [RspIndex] of Kind;
  outstanding : RspCount;
  outside     : array [Line] of Outside;

-- ----------------------------------------------------------------------------
-- Line geometry
-- ----------------------------------------------------------------------------

function pairOf(l : Line) : Pair;
begin
  if l = LINE_B then return 1; else return 0; endif;
end;

function halfOf(l : Line) : Half;
begin
  if l = LINE_A1 then return 1; else return 0; endif;
end;

function lineAt(p : Pair; h : Half) : Line;
begin
  if p = 1 then return LINE_B; endif;
  if h = 1 then return LINE_A1; else return LINE_A; endif;
end;

-- B's partner never appears, so only A and A^1 can pair
function hasPartner(l : Line) : boolean;
begin
  return l != LINE_B;
end;

function wayEmpty(w : Way) : boolean;
begin
  return ways[w].sub[0].state = I & ways[w].sub[1].state = I;
end;

function holds(w : Way; l : Line) : boolean;
begin
  return !wayEmpty(w) & ways[w].pair = pairOf(l) & ways[w].sub[halfOf(l)].state != I;
end;

function present(l : Line) : boolean;
begin
  return exists w : Way do holds(w, l) endexists;
end;

function wayOf(l : Line) : Way;
begin
  for w : Way do
    if holds(w, l) then return w; endif;
  endfor;
  error "wayOf: line absent";
end;

function stateOf(l : Line) : Mesi;
begin
  if present(l) then return ways[wayOf(l)].sub[halfOf(l)].state; endif;
  return I;
end;

function inVictimQueue(l : Line) : boolean;
begin
  return exists i : VqIndex do i < victimCount & victims[i].line = l endexists;
end;

function fillPending(l : Line) : boolean;
begin
  return outside[l].fill != I
       | exists i : InIndex do i < inputCount & input[i].kind = FILL & input[i].line = l endexists;
end;

function snoopPending(l : Line) : boolean;
begin
  return exists i : InIndex do
           i < inputCount & (input[i].kind = INVALIDATE | input[i].kind = DOWNGRADE) & input[i].line = l
         endexists;
end;

function countKind(fill : boolean) : InCount;
var n : InCount;
begin
  n := 0;
  for i : InIndex do
    if i < inputCount & (input[i].kind = FILL) = fill then n := n + 1; endif;
  endfor;
  return n;
end;

-- ----------------------------------------------------------------------------
-- Bank actions
-- ----------------------------------------------------------------------------

procedure clearHalf(w : Way; h : Half);
begin
  ways[w].sub[h].state := I;
  undefine ways[w].sub[h].data;
  if wayEmpty(w) then undefine ways[w].pair; endif;
end;

procedure pushVictim(l : Line; st : Mesi; d : Data);
begin
  assert victimCount < VQ_DEPTH "victim queue overflow";
  victims[victimCount].line  := l;
  victims[victimCount].dirty := st = M;
  victims[victimCount].data  := d;
  victims[victimCount].state := st;
  victimCount := victimCount + 1;
end;

procedure evictWay(w : Way);
begin
  for h : Half do
    if ways[w].sub[h].state != I then
      pushVictim(lineAt(ways[w].pair, h), ways[w].sub[h].state, ways[w].sub[h].data);
    endif;
  endfor;
  undefine ways[w];
  ways[w].sub[0].state := I;
  ways[w].sub[1].state := I;
end;

procedure touch(w : Way);
begin
  lru := 1 - w;
end;

-- Store a line in its half, or in the whole frame when it does not compress
procedure store(w : Way; l : Line; st : Mesi; d : Data);
begin
  ways[w].pair := pairOf(l);
  ways[w].sub[halfOf(l)].state := st;
  ways[w].sub[halfOf(l)].data  := d;
  if d.big then clearHalf(w, 1 - halfOf(l)); endif;
end;

-- The grown line stays uncompressed in w; its partner moves to the other way
procedure split(w : Way; l : Line; st : Mesi; d : Data);
var target : Way;
    partner : Subline;
begin
  partner := ways[w].sub[1 - halfOf(l)];
  target := 1 - w;
  evictWay(target);
  ways[target].pair := ways[w].pair;
  ways[target].sub[1 - halfOf(l)] := partner;
  touch(target);
  ways[w].sub[halfOf(l)].state := st;
  ways[w].sub[halfOf(l)].data  := d;
  clearHalf(w, 1 - halfOf(l));
end;

procedure updateInPlace(w : Way; l : Line; st : Mesi; d : Data);
begin
  if d.big & ways[w].sub[1 - halfOf(l)].state != I then
    split(w, l, st, d);
  else
    store(w, l, st, d);
  endif;
end;

procedure fillLine(l : Line; st : Mesi; d : Data);
var w : Way;
    found : boolean;
begin
  if present(l) then
    w := wayOf(l);
    touch(w);
    updateInPlace(w, l, st, d);
    return;
  endif;

  found := false;
  if !d.big & hasPartner(l) then
    for p : Way do
      if !found & holds(p, lineAt(pairOf(l), 1 - halfOf(l)))
         & !ways[p].sub[1 - halfOf(l)].data.big then
        w := p;
        found := true;
      endif;
    endfor;
  endif;

  if !found then
    if wayEmpty(0) then w := 0;
    elsif wayEmpty(1) then w := 1;
    else w := lru;
    endif;
    evictWay(w);
  endif;

  store(w, l, st, d);
  touch(w);
end;

-- ----------------------------------------------------------------------------
-- Outside expectations
-- ----------------------------------------------------------------------------

procedure expectHit(l : Line; st : Mesi; d : Data);
begin
  assert outside[l].grant != I "bank holds a line the outside never granted";
  if st = E | st = M then
    assert outside[l].grant = E | outside[l].grant = M "exclusive copy without an exclusive grant";
  endif;
  if st = E then
    assert outside[l].grant = E "E copy of a line granted M";
  endif;
  assert d = outside[l].latest "line differs from the last value written";
end;

procedure expectMiss(l : Line);
begin
  assert outside[l].grant = I | fillPending(l) "miss on a line the bank still owns";
end;

procedure respond(k : Kind);
begin
  assert rspCount < RSP_DEPTH "response queue overflow";
  responses[rspCount] := k;
  rspCount := rspCount + 1;
end;

-- ----------------------------------------------------------------------------
-- Issue of the oldest input
-- ----------------------------------------------------------------------------

function canIssue() : boolean;
var head : InEntry;
begin
  if inputCount = 0 then return false; endif;
  head := input[0];
  if inVictimQueue(head.line) then return false; endif;
  if (head.kind = WRITE | head.kind = FILL) & VQ_DEPTH - victimCount < 2 then return false; endif;
  return true;
end;

procedure execute(head : InEntry);
var w : Way;
    st : Mesi;
begin
  st := stateOf(head.line);
  if st != I then w := wayOf(head.line); endif;

  switch head.kind
  case READ:
    if st != I then
      expectHit(head.line, st, ways[w].sub[halfOf(head.line)].data);
      touch(w);
    else
      expectMiss(head.line);
    endif;
    respond(head.kind);

  case WRITE:
    if st = E | st = M then
      expectHit(head.line, st, ways[w].sub[halfOf(head.line)].data);
      outside[head.line].latest := head.data;
      touch(w);
      updateInPlace(w, head.line, M, head.data);
    elsif st = S then
      assert outside[head.line].grant != I "S copy of a line the outside never granted";
    else
      expectMiss(head.line);
    endif;
    respond(head.kind);

  case INVALIDATE, DOWNGRADE:
    if st != I then
      expectHit(head.line, st, ways[w].sub[halfOf(head.line)].data);
      if st = M then
        outside[head.line].memory := ways[w].sub[halfOf(head.line)].data;
      endif;
      if head.kind = INVALIDATE then
        clearHalf(w, halfOf(head.line));
        outside[head.line].grant := I;
      else
        ways[w].sub[halfOf(head.line)].state := S;
        outside[head.line].grant := S;
      endif;
    else
      assert outside[head.line].grant = I "snoop missed a line the bank still owns";
    endif;
    respond(head.kind);

  case FILL:
    fillLine(head.line, head.grant, head.data);
    outside[head.line].grant := head.grant;
    outside[head.line].memory := head.data;
    outside[head.line].latest := head.data;
  endswitch;
end;

rule "issue"
  canIssue()
==>
var head : InEntry;
begin
  head := input[0];
  for i : InIndex do
    if i + 1 < inputCount then input[i] := input[i + 1]; endif;
  endfor;
  inputCount := inputCount - 1;
  undefine input[inputCount];
  execute(head);
end;

-- ----------------------------------------------------------------------------
-- Core side: requests and responses
-- ----------------------------------------------------------------------------

procedure acceptRequest(k : Kind; l : Line; d : Data);
begin
  input[inputCount].kind := k;
  input[inputCount].line := l;
  if k = WRITE then input[inputCount].data := d; endif;
  inputCount := inputCount + 1;
  sent[outstanding] := k;
  outstanding := outstanding + 1;
end;

function requestRoom() : boolean;
begin
  return countKind(false) < REQ_DEPTH & outstanding < RSP_DEPTH;
end;

-- The core side keeps one READ or WRITE and one snoop outstanding
function coreBusy(snoop : boolean) : boolean;
begin
  return exists i : InIndex do
           i < inputCount & input[i].kind != FILL
           & ((input[i].kind = INVALIDATE | input[i].kind = DOWNGRADE) = snoop)
         endexists
       | (rspCount > 0 & !snoop);
end;

ruleset l : Line do
  rule "core READ"
    requestRoom() & !coreBusy(false)
  ==>
  var d : Data;
  begin
    undefine d;
    acceptRequest(READ, l, d);
  end;

  ruleset value : boolean; big : boolean do
    rule "core WRITE"
      requestRoom() & !coreBusy(false) & hasPartner(l)
      & (l = LINE_A -> big = value) & (l = LINE_A1 -> !big)
    ==>
    var d : Data;
    begin
      d.value := value;
      d.big := big;
      acceptRequest(WRITE, l, d);
    end;
  endruleset;
endruleset;

-- rsp_ready never waits for req_ready or fill_ready
rule "core takes response"
  rspCount > 0
==>
begin
  assert responses[0] = sent[0] "response out of request order";
  for i : RspIndex do
    if i + 1 < rspCount then responses[i] := responses[i + 1]; endif;
    if i + 1 < outstanding then sent[i] := sent[i + 1]; endif;
  endfor;
  rspCount := rspCount - 1;
  outstanding := outstanding - 1;
  undefine responses[rspCount];
  undefine sent[outstanding];
end;

-- ----------------------------------------------------------------------------
-- Outside: snoops, fills, other agents and the victim port
-- ----------------------------------------------------------------------------

ruleset l : Line; k : Kind do
  rule "outside snoop"
    (k = INVALIDATE | k = DOWNGRADE) & requestRoom() & !coreBusy(true)
    & outside[l].grant != I & !fillPending(l) & !snoopPending(l)
    & (k = INVALIDATE | (outside[l].grant != S & hasPartner(l)))
  ==>
  var d : Data;
  begin
    undefine d;
    acceptRequest(k, l, d);
  end;
endruleset;

ruleset l : Line; g : Mesi do
  rule "outside grants line"
    g != I & outside[l].fill = I & !fillPending(l) & !snoopPending(l)
    & (hasPartner(l) | g = S)
    & (outside[l].grant = I | (outside[l].grant = S & g = M))
  ==>
  begin
    outside[l].fill := g;
  end;

  -- An upgrade of A may bring new data that no longer compresses, which the
  -- interface allows
  rule "outside grants A with new data"
    l = LINE_A & g = M & outside[l].grant = S & outside[l].fill = I
    & !fillPending(l) & !snoopPending(l) & !outside[l].memory.big
  ==>
  begin
    outside[l].fill := g;
    outside[l].fresh := true;
  end;

  rule "fill port transfer"
    outside[l].fill = g & g != I & countKind(true) < FILL_DEPTH
  ==>
  begin
    input[inputCount].kind  := FILL;
    input[inputCount].line  := l;
    input[inputCount].data  := outside[l].memory;
    if !isundefined(outside[l].fresh) then
      input[inputCount].data.value := true;
      input[inputCount].data.big := true;
      undefine outside[l].fresh;
    endif;
    input[inputCount].grant := g;
    inputCount := inputCount + 1;
    outside[l].fill := I;
  end;
endruleset;

-- victim_ready never waits for an output of the bank
rule "victim port transfer"
  victimCount > 0
==>
var v : VictimEntry;
begin
  v := victims[0];
  assert outside[v.line].grant != I "victim of a line the outside never granted";
  if v.dirty then
    assert outside[v.line].grant = E | outside[v.line].grant = M "dirty victim of a shared line";
    assert v.data = outside[v.line].latest "dirty victim does not carry the last value";
    outside[v.line].memory := v.data;
  else
    assert outside[v.line].grant != M "clean victim of a line granted M";
    assert v.data = outside[v.line].memory "clean victim differs from memory";
  endif;
  outside[v.line].grant := I;
  for i : VqIndex do
    if i + 1 < victimCount then victims[i] := victims[i + 1]; endif;
  endfor;
  victimCount := victimCount - 1;
  undefine victims[victimCount];
end;

-- ----------------------------------------------------------------------------
-- Start state
-- ----------------------------------------------------------------------------

startstate
begin
  undefine ways;
  for w : Way do
    ways[w].sub[0].state := I;
    ways[w].sub[1].state := I;
  endfor;
  lru := 0;
  undefine input;
  inputCount := 0;
  undefine victims;
  victimCount := 0;
  undefine responses;
  rspCount := 0;
  undefine sent;
  outstanding := 0;
  for l : Line do
    outside[l].grant := I;
    outside[l].memory.value := false;
    outside[l].memory.big := false;
    outside[l].latest := outside[l].memory;
    outside[l].fill := I;
    undefine outside[l].fresh;
  endfor;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

function copies(l : Line) : 0..4;
var n : 0..4;
begin
  n := 0;
  if present(l) then n := n + 1; endif;
  for i : VqIndex do
    if i < victimCount & victims[i].line = l then n := n + 1; endif;
  endfor;
  return n;
end;

function exclusiveCopies(l : Line) : 0..4;
var n : 0..4;
begin
  n := 0;
  if stateOf(l) = E | stateOf(l) = M then n := n + 1; endif;
  for i : VqIndex do
    if i < victimCount & victims[i].line = l & (victims[i].state = E | victims[i].state = M) then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

invariant "one copy of a line across ways and victim queue"
  forall l : Line do copies(l) <= 1 endforall;

invariant "single writer"
  forall l : Line do
    exclusiveCopies(l) <= 1
    & (exclusiveCopies(l) = 0 | outside[l].grant = E | outside[l].grant = M)
  endforall;

invariant "legal way contents"
  forall w : Way do
    forall h : Half do
      (ways[w].sub[h].state != I & ways[w].sub[h].data.big) -> ways[w].sub[1 - h].state = I
    endforall
  endforall;

invariant "no dirty data lost"
  forall l : Line do
    outside[l].memory != outside[l].latest
    -> ((present(l) & stateOf(l) = M & ways[wayOf(l)].sub[halfOf(l)].data = outside[l].latest)
        | exists i : VqIndex do
            i < victimCount & victims[i].line = l & victims[i].dirty & victims[i].data = outside[l].latest
          endexists)
  endforall;

invariant "bank copies are granted"
  forall l : Line do copies(l) = 0 | outside[l].grant != I endforall;
