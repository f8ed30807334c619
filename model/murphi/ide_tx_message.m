-- ide_tx message model

const
  NSEQ: 4;       -- sequence numbers modulo 4, so at most 3 allocated
  MAXC: 8;       -- two aggregates per key
  NGEN: 2;
  HASHQ: 1;
  EGRQ: 2;
  FINQ: 2;
  MSKQ: 2;
  RESETS: 1;
  LOSSES: 1;
  REKEYS: 3;

  -- fault to insert, 0 for the design as specified
  FAULT: 0;
  F_NEW_READY: 1;      -- protocol layer ignores ing_new_ready
  F_RPL_WINDOW: 2;     -- full window also stops a replayed beat 0
  F_RPL_TAGWAIT: 3;    -- replayed trailer waits for the tag-written bit at every position
  F_TW_KEPT: 4;        -- tag-written bit not cleared on allocation
  F_RKY_MASK: 5;       -- rekey taken with a mask request of the stream outstanding
  F_RKY_PIPE: 6;       -- rekey taken with a flit of the stream in the pipeline
  F_KEYED_KEPT: 7;     -- core reset leaves the keyed bits set
  F_MASK_ANY: 8;       -- mask response taken with no request outstanding
  F_MASK_SLOW: 9;      -- a mask requested before a core reset arrives after the clear walk
  F_RTY_STALE: 10;     -- adapter keeps an acknowledgement or retry across a core reset
  F_RPL_UNALLOC: 11;   -- replayed flit of a number not allocated is sent from the log
  F_RTY_BLOCK: 12;     -- out-of-window retry waits instead of being dropped
  F_SENT_REPLAY: 13;   -- a replayed trailer moves the sent pointer
  F_POS0_ROW: 14;      -- a flit at position 0 continues from the stored A and B
  F_TW_ACK: 15;        -- acknowledgement clears the tag-written bit

type
  Stream: scalarset(2);
  Seq: 0..NSEQ-1;
  Count: 0..NSEQ;
  Ctr: 0..MAXC+1;
  Gen: 0..NGEN-1;
  Phase: enum { HEAD, BODY };

  Tag: record
    ctr: Ctr;
    gen: Gen;
  end;

  Flit: record
    stream: Stream;
    seq: Seq;
    replay: boolean;
    drop: boolean;
    ctr: Ctr;
    hgen: Gen;
    tag: Tag;
    epoch: boolean;
  end;

  Sum: record
    stream: Stream;
    seq: Seq;
    ctr: Ctr;
    gen: Gen;
  end;

  Request: record
    stream: Stream;
    ctr: Ctr;
    gen: Gen;
  end;

  Aggregate: record
    open: boolean;
    base: Ctr;
    cnt: 0..4;
    gen: Gen;
    ok: boolean;
  end;

  LogEntry: record
    ctr: Ctr;
    stream: Stream;
    written: boolean;
    tag: Tag;
    hgen: Gen;
    epoch: boolean;
  end;

  Message: record
    valid: boolean;
    replay: boolean;
    seq: Seq;
  end;

var
  -- protocol layer
  plBusy: boolean;
  plPhase: Phase;
  plFlit: Flit;
  plNext: Seq;
  plEpoch: boolean;
  plReplay: boolean;
  plReplayCur: Seq;
  plReplayEnd: Seq;
  plStream: array[Seq] of Stream;
  plEpochOf: array[Seq] of boolean;

  -- engine core
  running: boolean;
  counter: array[Stream] of Ctr;
  keyed: array[Stream] of boolean;
  hashGen: array[Stream] of Gen;
  aggregate: array[Stream] of Aggregate;
  log: array[Seq] of LogEntry;
  oldest: Seq;
  sent: Seq;
  next: Seq;
  inValid: boolean;
  inFlit: Flit;
  hashQ: array[0..HASHQ-1] of Flit;
  hashN: 0..HASHQ;
  egrQ: array[0..EGRQ-1] of Flit;
  egrN: 0..EGRQ;
  finQ: array[0..FINQ-1] of Sum;
  finN: 0..FINQ;
  tagQ: array[0..FINQ-1] of Tag;
  tagN: 0..FINQ;
  reqQ: array[0..MSKQ-1] of Request;
  reqN: 0..MSKQ;
  mskQ: array[0..MSKQ-1] of Request;
  mskN: 0..MSKQ;
  maskOut: 0..MSKQ;
  rplValid: boolean;
  rplSeq: Seq;

  -- AES engine
  aesQ: array[0..MSKQ-1] of Request;
  aesN: 0..MSKQ;
  aesGen: array[Stream] of Gen;
  rkyValid: boolean;
  rkyStream: Stream;

  -- adapter and receiver
  rty: Message;
  rxNext: Seq;
  rxAcked: Seq;
  rxRetried: boolean;

  -- checks only
  used: array[Stream] of Ctr;
  resetsLeft: 0..RESETS;
  lossesLeft: 0..LOSSES;
  rekeysLeft: 0..REKEYS;

function dist(a: Seq; b: Seq): Count;
begin
  return (b + NSEQ - a) % NSEQ;
end;

function allocatedCount(): Count;
begin
  return dist(oldest, next);
end;

function isAllocated(n: Seq): boolean;
begin
  return dist(oldest, n) < dist(oldest, next);
end;

function isSent(n: Seq): boolean;
begin
  return dist(oldest, n) < dist(oldest, sent);
end;

function newReady(): boolean;
begin
  return running & allocatedCount() < NSEQ - 2;
end;

function inPipeline(s: Stream): boolean;
begin
  if inValid & !inFlit.replay & !inFlit.drop & inFlit.stream = s then
    return true;
  end;
  for i := 0 to HASHQ - 1 do
    if i < hashN then
      if hashQ[i].stream = s then return true; end;
    end;
  end;
  return false;
end;

function maskPending(s: Stream): boolean;
begin
  for i := 0 to MSKQ - 1 do
    if i < reqN then
      if reqQ[i].stream = s then return true; end;
    end;
    if i < aesN then
      if aesQ[i].stream = s then return true; end;
    end;
  end;
  return false;
end;

function closing(c: Ctr): boolean;
begin
  return c % 4 = 3;
end;

function trailerReady(): boolean;
begin
  if inFlit.drop then return true; end;
  if egrN = EGRQ then return false; end;
  if inFlit.replay then
    if closing(inFlit.ctr) | FAULT = F_RPL_TAGWAIT then
      return log[inFlit.seq].written;
    end;
    return true;
  end;
  return hashN < HASHQ;
end;

procedure popHash();
var i: 0..HASHQ;
begin
  i := 0;
  while i + 1 < hashN do
    hashQ[i] := hashQ[i + 1];
    i := i + 1;
  end;
  undefine hashQ[hashN - 1];
  hashN := hashN - 1;
end;

procedure popEgress();
var i: 0..EGRQ;
begin
  i := 0;
  while i + 1 < egrN do
    egrQ[i] := egrQ[i + 1];
    i := i + 1;
  end;
  undefine egrQ[egrN - 1];
  egrN := egrN - 1;
end;

procedure popFinal();
var i: 0..FINQ;
begin
  i := 0;
  while i + 1 < finN do
    finQ[i] := finQ[i + 1];
    i := i + 1;
  end;
  undefine finQ[finN - 1];
  finN := finN - 1;
end;

procedure popTag();
var i: 0..FINQ;
begin
  i := 0;
  while i + 1 < tagN do
    tagQ[i] := tagQ[i + 1];
    i := i + 1;
  end;
  undefine tagQ[tagN - 1];
  tagN := tagN - 1;
end;

procedure popRequest();
var i: 0..MSKQ;
begin
  i := 0;
  while i + 1 < reqN do
    reqQ[i] := reqQ[i + 1];
    i := i + 1;
  end;
  undefine reqQ[reqN - 1];
  reqN := reqN - 1;
end;

procedure popMask();
var i: 0..MSKQ;
begin
  i := 0;
  while i + 1 < mskN do
    mskQ[i] := mskQ[i + 1];
    i := i + 1;
  end;
  undefine mskQ[mskN - 1];
  mskN := mskN - 1;
end;

procedure popAes();
var i: 0..MSKQ;
begin
  i := 0;
  while i + 1 < aesN do
    aesQ[i] := aesQ[i + 1];
    i := i + 1;
  end;
  undefine aesQ[aesN - 1];
  aesN := aesN - 1;
end;

-- A and B as the next flit of the stream would start from them, through the
-- row or the live-accumulator bypass
procedure hashFlit(s: Stream; c: Ctr);
var p: 0..3;
begin
  p := c % 4;
  alias a: aggregate[s] do
    if p = 0 & FAULT != F_POS0_ROW | !a.open then
      a.open := true;
      a.base := c - p;
      a.cnt := 0;
      a.gen := hashGen[s];
      a.ok := p = 0;
    end;
    if a.base + a.cnt != c | a.gen != hashGen[s] | a.cnt != p then
      a.ok := false;
    end;
    a.cnt := a.cnt + 1;
    if p = 3 then
      assert a.ok "aggregate does not hold flits 4k to 4k+3 under one H";
      a.open := false;
      undefine a.base;
      undefine a.cnt;
      undefine a.gen;
      undefine a.ok;
    end;
  end;
end;

-- An acknowledged entry keeps its contents in the logs until the number is
-- allocated again. Only a replayed flit already past its beat 0 can still read
-- it, so the other entries are undefined to keep the state space small.
procedure releaseEntry(n: Seq);
begin
  undefine log[n].hgen;
  undefine log[n].epoch;
  if FAULT = F_TW_ACK then
    log[n].written := false;
  end;
  if !(inValid & inFlit.replay & !inFlit.drop & inFlit.seq = n) &
     FAULT != F_TW_KEPT & FAULT != F_RPL_UNALLOC then
    undefine log[n].ctr;
    undefine log[n].stream;
    undefine log[n].tag;
    log[n].written := false;
  end;
end;

procedure receive(f: Flit);
begin
  if f.seq = rxNext then
    assert isAllocated(f.seq) "receiver takes a flit that is not allocated";
    assert f.epoch = log[f.seq].epoch & f.stream = log[f.seq].stream "receiver takes another flit's data";
    assert f.ctr = log[f.seq].ctr "receiver takes a flit with a counter other than its own";
    if closing(f.ctr) then
      assert f.tag.ctr = f.ctr & f.tag.gen = log[f.seq].hgen "closing flit carries a tag that is not its own";
    end;
    rxNext := (rxNext + 1) % NSEQ;
  end;
end;

startstate "reset"
begin
  plBusy := false;
  undefine plPhase;
  undefine plFlit;
  plNext := 0;
  plEpoch := false;
  plReplay := false;
  undefine plReplayCur;
  undefine plReplayEnd;
  undefine plStream;
  undefine plEpochOf;

  running := true;
  for s: Stream do
    counter[s] := 0;
    keyed[s] := false;
    hashGen[s] := 0;
    aggregate[s].open := false;
    undefine aggregate[s].base;
    undefine aggregate[s].cnt;
    undefine aggregate[s].gen;
    undefine aggregate[s].ok;
    aesGen[s] := 0;
    used[s] := 0;
  end;
  undefine log;
  for n: Seq do
    log[n].written := false;
  end;
  oldest := 0;
  sent := 0;
  next := 0;
  inValid := false;
  undefine inFlit;
  undefine hashQ;
  hashN := 0;
  undefine egrQ;
  egrN := 0;
  undefine finQ;
  finN := 0;
  undefine tagQ;
  tagN := 0;
  undefine reqQ;
  reqN := 0;
  undefine mskQ;
  mskN := 0;
  maskOut := 0;
  rplValid := false;
  undefine rplSeq;

  undefine aesQ;
  aesN := 0;
  rkyValid := false;
  undefine rkyStream;

  rty.valid := false;
  undefine rty.replay;
  undefine rty.seq;
  rxNext := 0;
  rxAcked := 0;
  rxRetried := false;
  resetsLeft := RESETS;
  lossesLeft := LOSSES;
  rekeysLeft := REKEYS;
end;

-- Protocol layer

ruleset s: Stream do
  rule "present new flit"
    !plBusy & !plReplay & (newReady() | FAULT = F_NEW_READY & running) & counter[s] < MAXC
  ==>
  begin
    plBusy := true;
    plPhase := HEAD;
    undefine plFlit;
    plFlit.stream := s;
    plFlit.seq := plNext;
    plFlit.replay := false;
    plFlit.epoch := plEpoch;
    plStream[plNext] := s;
    plEpochOf[plNext] := plEpoch;
    plNext := (plNext + 1) % NSEQ;
  end;
end;

rule "present replayed flit"
  !plBusy & plReplay
==>
begin
  plBusy := true;
  plPhase := HEAD;
  undefine plFlit;
  plFlit.stream := plStream[plReplayCur];
  plFlit.seq := plReplayCur;
  plFlit.replay := true;
  plFlit.epoch := plEpochOf[plReplayCur];
  plReplayCur := (plReplayCur + 1) % NSEQ;
  if plReplayCur = plReplayEnd then
    plReplay := false;
    undefine plReplayCur;
    undefine plReplayEnd;
  end;
end;

rule "take replay request"
  rplValid
==>
begin
  assert rplSeq != plNext | FAULT = F_NEW_READY "replay request for a number never sent";
  plReplay := true;
  plReplayCur := rplSeq;
  plReplayEnd := plNext;
  rplValid := false;
  undefine rplSeq;
end;

-- Ingress

rule "accept beat 0"
  plBusy & plPhase = HEAD & running & !inValid &
  (plFlit.replay & (FAULT != F_RPL_WINDOW | allocatedCount() < NSEQ - 1) |
   !plFlit.replay & keyed[plFlit.stream] & !(rkyValid & rkyStream = plFlit.stream) &
   allocatedCount() < NSEQ - 1)
==>
var c: Ctr;
    s: Stream;
    n: Seq;
begin
  s := plFlit.stream;
  n := plFlit.seq;
  inFlit := plFlit;
  inFlit.drop := false;
  if plFlit.replay then
    if isAllocated(n) | FAULT = F_RPL_UNALLOC & !isundefined(log[n].ctr) then
      assert log[n].stream = s "replayed flit names another stream than its log entry";
      inFlit.ctr := log[n].ctr;
    else
      inFlit.drop := true;
    end;
  else
    assert n = next "new flit with an unexpected sequence number";
    c := counter[s];
    assert c >= used[s] "counter reused under one key";
    used[s] := c + 1;
    counter[s] := c + 1;
    inFlit.ctr := c;
    inFlit.hgen := hashGen[s];
    hashFlit(s, c);
    log[n].ctr := c;
    log[n].stream := s;
    if FAULT != F_TW_KEPT then
      log[n].written := false;
      undefine log[n].tag;
    end;
    log[n].hgen := hashGen[s];
    log[n].epoch := plFlit.epoch;
    next := (next + 1) % NSEQ;
    if closing(c) then
      assert reqN < MSKQ "mask request queue overflows";
      reqQ[reqN].stream := s;
      reqQ[reqN].ctr := c;
      undefine reqQ[reqN].gen;
      reqN := reqN + 1;
    end;
  end;
  inValid := true;
  plPhase := BODY;
end;

rule "accept trailer"
  plBusy & plPhase = BODY & inValid & trailerReady()
==>
begin
  if !inFlit.drop then
    if inFlit.replay then
      if closing(inFlit.ctr) then
        inFlit.tag := log[inFlit.seq].tag;
      end;
    else
      hashQ[hashN] := inFlit;
      hashN := hashN + 1;
    end;
    egrQ[egrN] := inFlit;
    egrN := egrN + 1;
  end;
  inValid := false;
  undefine inFlit;
  plBusy := false;
  undefine plPhase;
  undefine plFlit;
end;

-- Hash write-back and finalization

rule "write back A and B"
  hashN > 0
==>
begin
  alias f: hashQ[0] do
    if closing(f.ctr) then
      assert finN < FINQ "finalization queue overflows";
      finQ[finN].stream := f.stream;
      finQ[finN].seq := f.seq;
      finQ[finN].ctr := f.ctr;
      finQ[finN].gen := f.hgen;
      finN := finN + 1;
    end;
  end;
  popHash();
end;

rule "make tag"
  finN > 0 & mskN > 0
==>
begin
  alias y: finQ[0]; m: mskQ[0] do
    assert m.stream = y.stream & m.ctr = y.ctr "mask paired with another flit";
    assert m.gen = y.gen "tag made with a mask of another key than H";
    assert log[y.seq].ctr = y.ctr "tag written over another flit's entry";
    log[y.seq].tag.ctr := y.ctr;
    log[y.seq].tag.gen := m.gen;
    log[y.seq].written := true;
    tagQ[tagN].ctr := y.ctr;
    tagQ[tagN].gen := m.gen;
    tagN := tagN + 1;
  end;
  popFinal();
  popMask();
end;

-- Egress and link

ruleset lose: boolean do
  rule "send flit"
    egrN > 0 & (egrQ[0].replay | !closing(egrQ[0].ctr) | tagN > 0) &
    (!lose | lossesLeft > 0)
  ==>
  var f: Flit;
  begin
    f := egrQ[0];
    if !f.replay then
      if closing(f.ctr) then
        f.tag := tagQ[0];
        popTag();
      end;
      assert f.seq = sent "new flits leave out of order";
      sent := (sent + 1) % NSEQ;
    else
      if FAULT = F_SENT_REPLAY then
        sent := (f.seq + 1) % NSEQ;
      end;
      if isAllocated(f.seq) then
        assert f.ctr = log[f.seq].ctr "replayed flit leaves without its original counter";
        if closing(f.ctr) then
          assert f.tag.ctr = log[f.seq].tag.ctr & f.tag.gen = log[f.seq].tag.gen
            "replayed flit leaves without its original tag";
        end;
      end;
    end;
    popEgress();
    if f.seq = rxNext then
      rxRetried := false;
    end;
    if lose then
      lossesLeft := lossesLeft - 1;
    else
      receive(f);
    end;
  end;
end;

rule "adapter acknowledges"
  !rty.valid & rxAcked != rxNext
==>
begin
  rty.valid := true;
  rty.replay := false;
  rty.seq := (rxNext + NSEQ - 1) % NSEQ;
  rxAcked := rxNext;
end;

-- The adapter asks again only after the flit it asked for has gone out.
rule "adapter requests retry"
  !rty.valid & sent != rxNext & !rxRetried
==>
begin
  rxRetried := true;
  rty.valid := true;
  rty.replay := true;
  rty.seq := rxNext;
end;

rule "adapter sends stray retry"
  !rty.valid & FAULT = F_RTY_BLOCK & sent = rxNext
==>
begin
  rty.valid := true;
  rty.replay := true;
  rty.seq := (rxNext + 1) % NSEQ;
end;

rule "take acknowledgement or retry"
  rty.valid & running & !rplValid &
  (FAULT != F_RTY_BLOCK | isSent(rty.seq))
==>
begin
  if isSent(rty.seq) then
    if rty.replay then
      rplValid := true;
      rplSeq := rty.seq;
    else
      assert dist(oldest, rty.seq) < dist(oldest, rxNext) "acknowledgement of a flit the receiver lacks";
      for n: Seq do
        if dist(oldest, n) <= dist(oldest, rty.seq) then
          releaseEntry(n);
        end;
      end;
      oldest := (rty.seq + 1) % NSEQ;
    end;
  end;
  rty.valid := false;
  undefine rty.replay;
  undefine rty.seq;
end;

-- AES engine

rule "AES takes mask request"
  reqN > 0 & aesN < MSKQ
==>
begin
  aesQ[aesN] := reqQ[0];
  aesQ[aesN].gen := aesGen[reqQ[0].stream];
  aesN := aesN + 1;
  maskOut := maskOut + 1;
  popRequest();
end;

rule "AES answers"
  aesN > 0
==>
begin
  if maskOut > 0 | FAULT = F_MASK_ANY then
    assert mskN < MSKQ "mask buffer overflows";
    mskQ[mskN] := aesQ[0];
    mskN := mskN + 1;
    if maskOut > 0 then
      maskOut := maskOut - 1;
    end;
  else
    assert resetsLeft < RESETS "stray mask without a core reset";
  end;
  popAes();
end;

ruleset s: Stream do
  -- keep the rounded counter within the modelled range
  rule "AES raises rekey"
    !rkyValid & counter[s] + 3 <= MAXC &
    (rekeysLeft > 0 | plBusy & plPhase = HEAD & !plFlit.replay & plFlit.stream = s & !keyed[s])
  ==>
  begin
    if rekeysLeft > 0 then
      rekeysLeft := rekeysLeft - 1;
    end;
    rkyValid := true;
    rkyStream := s;
  end;
end;

rule "take rekey"
  rkyValid & running &
  (!inPipeline(rkyStream) | FAULT = F_RKY_PIPE) &
  (!maskPending(rkyStream) | FAULT = F_RKY_MASK)
==>
var s: Stream;
begin
  s := rkyStream;
  aesGen[s] := (aesGen[s] + 1) % NGEN;
  used[s] := 0;
  hashGen[s] := aesGen[s];
  -- a write-back still in flight lands over the zeroed row
  if !inPipeline(s) then
    aggregate[s].open := false;
    undefine aggregate[s].base;
    undefine aggregate[s].cnt;
    undefine aggregate[s].gen;
    undefine aggregate[s].ok;
  end;
  counter[s] := (counter[s] + 3) / 4 * 4;
  keyed[s] := true;
  rkyValid := false;
  undefine rkyStream;
end;

-- Core reset

rule "core reset"
  resetsLeft > 0
==>
begin
  resetsLeft := resetsLeft - 1;
  running := false;

  for s: Stream do
    counter[s] := 0;
    if FAULT != F_KEYED_KEPT then
      keyed[s] := false;
    end;
  end;
  for n: Seq do
    undefine log[n].hgen;
    undefine log[n].epoch;
    if FAULT != F_RPL_UNALLOC then
      undefine log[n].ctr;
      undefine log[n].stream;
      undefine log[n].tag;
    end;
    log[n].written := false;
  end;
  oldest := 0;
  sent := 0;
  next := 0;
  inValid := false;
  undefine inFlit;
  undefine hashQ;
  hashN := 0;
  undefine egrQ;
  egrN := 0;
  undefine finQ;
  finN := 0;
  undefine tagQ;
  tagN := 0;
  undefine reqQ;
  reqN := 0;
  undefine mskQ;
  mskN := 0;
  maskOut := 0;
  rplValid := false;
  undefine rplSeq;

  -- protocol layer restarts numbering; a replay burst it had queued still goes out
  plEpoch := !plEpoch;
  plNext := 0;
  if plBusy & (plPhase = BODY | !plFlit.replay) then
    plBusy := false;
    undefine plPhase;
    undefine plFlit;
  end;

  -- link restarts
  rxNext := 0;
  rxAcked := 0;
  rxRetried := false;
  if FAULT != F_RTY_STALE then
    rty.valid := false;
    undefine rty.replay;
    undefine rty.seq;
  end;
end;

-- The walk lasts 128 cycles, longer than any mask answer, so no answer to a
-- request made before the reset can arrive after it.
rule "clear walk ends"
  !running & (aesN = 0 | FAULT = F_MASK_SLOW)
==>
begin
  running := true;
end;

-- Properties

function quiescent(): boolean;
begin
  return running & !plBusy & !plReplay & !inValid & hashN = 0 & egrN = 0 &
         oldest = next & rxNext = next & !rty.valid & !rplValid & !rkyValid;
end;

-- Only a quiescent state may end the run, so a state with no rule enabled
-- is a deadlock.
rule "idle"
  quiescent()
==>
begin
end;

invariant "window never exceeds the log"
  allocatedCount() <= NSEQ - 1 & dist(oldest, sent) <= dist(oldest, next);

cover "window full with a lost flit"
  allocatedCount() = NSEQ - 2 & rxNext = oldest & sent != oldest & rplValid;

cover "replayed closing trailer waits for its tag"
  plBusy & plPhase = BODY & inValid & inFlit.replay & !inFlit.drop &
  closing(inFlit.ctr) & !log[inFlit.seq].written;

cover "replayed flit discarded after a core reset"
  inValid & inFlit.replay & inFlit.drop & resetsLeft = 0;

cover "rekey pending while a closing mask is outstanding"
  rkyValid & maskPending(rkyStream) & !inPipeline(rkyStream);

cover "stray mask after a core reset"
  !running & aesN > 0 & maskOut = 0;

cover "second aggregate closes"
  finN > 0 & finQ[0].ctr = 7;
