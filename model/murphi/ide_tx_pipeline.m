-- ide_tx state pipeline, cycle by cycle

const
  BEATS: 16;
  HOLD_DEPTH: 12;
  -- A mask answers within 20 cycles of the request transfer, which is one
  -- cycle after the stamp, and is registered before use.
  MASK_MAX: 22;
  MASK_FAST: 4;
  STALL_MAX: 64;     -- rekey stall of a stream with traffic
  IDLE_MAX: 8;       -- rekey of an idle stream
  NGEN: 2;

  -- fault to insert, 0 for the design as specified
  FAULT: 0;
  F_POS0_BYPASS: 1;    -- position 0 takes the live accumulators of its stream
  F_NO_FORWARD: 2;     -- write-back buffer does not forward to a row read
  F_EARLY_RELEASE: 3;  -- held beat 0 released at the rekey transfer, before its writes
  F_RKY_PIPE: 4;       -- rekey taken with a flit of the stream in the pipeline
  F_BYPASS_INGRESS: 5; -- bypass follows the previous flit at ingress, replays included
  F_SHORT_HOLD: 6;     -- hold line of 7 beats
  F_NO_HOLD: 7;        -- beat 0 not held while a rekey is pending

type
  Stream: 0..1;
  Gen: 0..NGEN-1;
  Pos: 0..3;
  Beat: 0..BEATS-1;
  Kind: enum { NEW, REPLAY, REPLAY_CLOSING };

  -- A and B of a stream, kept abstract: which aggregate, how many flits it
  -- holds and under which H; n = 0 is zero
  Value: record
    stream: Stream;
    id: 0..1;
    n: 0..4;
    gen: Gen;
  end;

  Slot: record
    valid: boolean;
    stream: Stream;
    pos: Pos;
    sinceHead: 0..3;
    sinceLast: 0..7;
    hgen: Gen;
    row: Value;
    result: Value;
    afterReplay: boolean;
  end;

  Closing: record
    stream: Stream;
    maskAge: 0..MASK_MAX;
    fast: boolean;
    masked: boolean;
    summed: boolean;
    tagged: boolean;
    sinceTrailer: 0..HOLD_DEPTH + 1;
  end;

var
  -- protocol layer
  plValid: boolean;
  plBeat: Beat;
  plKind: Kind;
  plStream: Stream;

  -- hashed branch
  slot: array[0..1] of Slot;
  inSlot: 0..1;
  inClosing: boolean;
  live: Value;
  lastHashed: Stream;
  lastNew: boolean;

  -- stream state
  counter: array[Stream] of Pos;
  row: array[Stream] of record hgen: Gen; ab: Value; end;
  bufValid: boolean;
  bufStream: Stream;
  bufValue: Value;

  -- finalization and tag log
  closing: array[0..1] of Closing;
  closingN: 0..2;
  lastTagged: boolean;
  tagStall: boolean;

  -- rekey
  rkyValid: boolean;
  rkyStream: Stream;
  rkyReady: boolean;
  rkyIdle: boolean;
  rkyAge: 0..IDLE_MAX;
  pendStream: Stream;
  pendH: boolean;
  pendAB: boolean;
  pendCounter: boolean;
  holdAge: 0..STALL_MAX;

  -- checks only
  keyGen: array[Stream] of Gen;
  aggId: array[Stream] of 0..1;

function holdDepth(): 0..HOLD_DEPTH;
begin
  if FAULT = F_SHORT_HOLD then return 7; end;
  return HOLD_DEPTH;
end;

-- between the ingress register and the write-back of A and B
function inPipeline(s: Stream): boolean;
begin
  for i := 0 to 1 do
    if slot[i].valid then
      if slot[i].stream = s &
         (isundefined(slot[i].sinceLast) | slot[i].sinceLast < 5) then
        return true;
      end;
    end;
  end;
  return false;
end;

function maskOut(s: Stream): boolean;
begin
  for i := 0 to 1 do
    if i < closingN then
      if closing[i].stream = s & !closing[i].masked then return true; end;
    end;
  end;
  return false;
end;

function pending(): boolean;
begin
  return pendH | pendAB | pendCounter;
end;

function held(s: Stream): boolean;
begin
  if FAULT = F_NO_HOLD then return false; end;
  if rkyValid & rkyStream = s then return true; end;
  if FAULT != F_EARLY_RELEASE & pending() & pendStream = s then return true; end;
  return false;
end;

function freeSlot(): 0..2;
begin
  for i := 0 to 1 do
    if !slot[i].valid then return i; end;
  end;
  return 2;
end;

function stampsClosing(): boolean;
begin
  for i := 0 to 1 do
    if slot[i].valid then
      if slot[i].sinceHead = 1 & slot[i].pos = 3 then return true; end;
    end;
  end;
  return false;
end;

-- the live accumulators still hold the previous hashed flit of this stream
function sameAsLast(s: Stream): boolean;
begin
  if isundefined(lastHashed) | isundefined(live.n) then return false; end;
  return lastHashed = s;
end;

function afterLast(i: 0..1; k: 0..7): boolean;
begin
  if !slot[i].valid then return false; end;
  if isundefined(slot[i].sinceLast) then return false; end;
  return slot[i].sinceLast = k;
end;

procedure clearSlot(i: 0..1);
begin
  undefine slot[i];
  slot[i].valid := false;
end;

procedure popClosing();
begin
  closing[0] := closing[1];
  undefine closing[1];
  closingN := closingN - 1;
end;

startstate "after the clear walk"
begin
  plValid := false;
  plBeat := 0;
  undefine plKind;
  undefine plStream;
  for i := 0 to 1 do
    clearSlot(i);
  end;
  undefine inSlot;
  inClosing := false;
  undefine live;
  undefine lastHashed;
  lastNew := false;
  for s: Stream do
    counter[s] := 0;
    keyGen[s] := 0;
    aggId[s] := 0;
    row[s].hgen := 0;
    undefine row[s].ab;
    row[s].ab.n := 0;
  end;
  bufValid := false;
  undefine bufStream;
  undefine bufValue;
  undefine closing;
  closingN := 0;
  lastTagged := true;
  tagStall := false;
  rkyValid := false;
  undefine rkyStream;
  rkyReady := false;
  rkyIdle := false;
  rkyAge := 0;
  undefine pendStream;
  pendH := false;
  pendAB := false;
  pendCounter := false;
  holdAge := 0;
end;

-- One firing is one clk cycle. The rulesets choose what the protocol layer
-- presents (offer 0 nothing, 1 a new beat, 2 the beat it already presents),
-- whether the AES engine raises a rekey (rekey 1 + stream) and whether it
-- answers the mask request made in this cycle fast or as late as it may.
-- The protocol layer pauses only before beats 0, 1 and 15, the places where
-- a pause changes the order of events.
ruleset offer: 0..2; kind: Kind; s: Stream; rekey: 0..2; fast: boolean do
rule "cycle"
  (offer = 2) = plValid &
  (offer != 0 | plBeat = 0 | plBeat = 1 | plBeat = BEATS - 1) &
  (offer = 1 & plBeat = 0 | kind = NEW & s = 0) &
  (rekey = 0 | !rkyValid) &
  (!fast | stampsClosing())
==>
var
  readPort: boolean;
  abWrite: boolean;
  counterWrite: boolean;
  tagWrite: boolean;
  tagRead: boolean;
  take: boolean;
  free: 0..2;
  v: Value;
  wb: boolean;
  done: boolean;
begin
  readPort := false;
  abWrite := false;
  counterWrite := false;
  tagWrite := false;
  tagRead := false;

  -- present a beat
  if offer = 1 then
    plValid := true;
    if plBeat = 0 then
      plKind := kind;
      plStream := s;
    end;
  end;

  -- advance the pipeline ages
  for i := 0 to 1 do
    if slot[i].valid then
      if slot[i].sinceHead < 3 then
        slot[i].sinceHead := slot[i].sinceHead + 1;
      end;
      if !isundefined(slot[i].sinceLast) then
        slot[i].sinceLast := slot[i].sinceLast + 1;
      end;
    end;
  end;
  for i := 0 to 1 do
    if i < closingN then
      if !closing[i].masked & closing[i].maskAge < MASK_MAX then
        closing[i].maskAge := closing[i].maskAge + 1;
      end;
      if !isundefined(closing[i].sinceTrailer) then
        closing[i].sinceTrailer := closing[i].sinceTrailer + 1;
      end;
    end;
  end;

  -- answer the oldest mask request
  done := false;
  for i := 0 to 1 do
    if i < closingN & !done then
      if !closing[i].masked then
        if closing[i].maskAge = MASK_MAX |
           closing[i].fast & closing[i].maskAge >= MASK_FAST then
          closing[i].masked := true;
          undefine closing[i].maskAge;
          undefine closing[i].fast;
        end;
        done := true;
      end;
    end;
  end;

  -- counter and row read, one cycle after beat 0
  for i := 0 to 1 do
    if slot[i].valid & slot[i].sinceHead = 1 then
      alias f: slot[i] do
        f.pos := counter[f.stream];
        f.hgen := row[f.stream].hgen;
        f.row := row[f.stream].ab;
        readPort := true;
      end;
    end;
  end;

  -- stamp, counter write-back and forward from the write-back buffer
  for i := 0 to 1 do
    if slot[i].valid & slot[i].sinceHead = 2 & isundefined(slot[i].result.n) then
      alias f: slot[i] do
        counter[f.stream] := (f.pos + 1) % 4;
        counterWrite := true;
        if bufValid & FAULT != F_NO_FORWARD then
          if bufStream = f.stream then
            f.row := bufValue;
          end;
        end;
        if f.pos = 3 then
          assert closingN < 2 "more than two closing flits in flight";
          undefine closing[closingN];
          closing[closingN].stream := f.stream;
          closing[closingN].maskAge := 0;
          closing[closingN].fast := fast;
          closing[closingN].masked := false;
          closing[closingN].summed := false;
          closing[closingN].tagged := false;
          closingN := closingN + 1;
          lastTagged := false;
          inClosing := true;
        end;
      end;
    end;
  end;

  -- write-back of A and B two cycles after the last block; read has the port
  wb := false;
  for i := 0 to 1 do
    if afterLast(i, 5) then
      alias f: slot[i] do
        live := f.result;
        undefine v;
        if f.pos = 3 then
          v.n := 0;
        else
          v := f.result;
        end;
        if readPort then
          assert !bufValid "write-back buffer needs a second entry";
          bufValid := true;
          bufStream := f.stream;
          bufValue := v;
        elsif bufValid then
          row[bufStream].ab := bufValue;
          bufStream := f.stream;
          bufValue := v;
        else
          row[f.stream].ab := v;
        end;
        abWrite := true;
        wb := true;
        if f.pos != 3 then
          clearSlot(i);
        end;
      end;
    end;
  end;
  if !readPort & !wb & bufValid then
    row[bufStream].ab := bufValue;
    bufValid := false;
    undefine bufStream;
    undefine bufValue;
    abWrite := true;
  end;

  -- block 0 enters the multiplier: pick A and B to start from
  for i := 0 to 1 do
    if slot[i].valid & slot[i].sinceHead = 3 & isundefined(slot[i].result.n) then
      alias f: slot[i] do
        undefine v;
        if f.pos = 0 & FAULT != F_POS0_BYPASS then
          v.n := 0;
        elsif sameAsLast(f.stream) & !(FAULT = F_BYPASS_INGRESS & f.afterReplay) then
          v := live;
        else
          v := f.row;
        end;
        if f.pos = 0 then
          aggId[f.stream] := 1 - aggId[f.stream];
        end;
        assert f.hgen = keyGen[f.stream] "flit hashed with the H of another key";
        assert v.n = f.pos "flit starts from A and B of another length";
        if f.pos != 0 then
          assert v.stream = f.stream & v.id = aggId[f.stream] & v.gen = f.hgen
            "flit starts from A and B of another aggregate";
        end;
        f.result.stream := f.stream;
        f.result.id := aggId[f.stream];
        f.result.n := f.pos + 1;
        f.result.gen := f.hgen;
        lastHashed := f.stream;
        undefine live;
      end;
    end;
  end;

  -- sum of a closing flit, registered after the length block
  for i := 0 to 1 do
    if afterLast(i, 7) then
      done := false;
      for j := 0 to 1 do
        if j < closingN & !done then
          if !closing[j].summed then
            assert closing[j].stream = slot[i].stream "sum queued for another flit";
            closing[j].summed := true;
            done := true;
          end;
        end;
      end;
      clearSlot(i);
    end;
  end;

  -- rekey writes in free cycles of each macro and of the counter write port
  if pendH & !readPort then
    row[pendStream].hgen := keyGen[pendStream];
    pendH := false;
  end;
  if pendAB & !readPort & !abWrite then
    undefine row[pendStream].ab;
    row[pendStream].ab.n := 0;
    pendAB := false;
  end;
  if pendCounter & !counterWrite then
    counter[pendStream] := 0;
    pendCounter := false;
  end;
  if !pending() then
    undefine pendStream;
  end;

  -- tag log: the tag write goes first, a replayed tag read waits
  tagRead := plValid & plBeat = BEATS - 1 & plKind = REPLAY_CLOSING & lastTagged;
  for j := 0 to 1 do
    if j < closingN then
      if closing[j].summed & closing[j].masked & !closing[j].tagged &
         !tagWrite then
        closing[j].tagged := true;
        tagWrite := true;
        if j = closingN - 1 then
          lastTagged := true;
        end;
      end;
    end;
  end;
  tagStall := tagWrite & tagRead;
  if tagStall then
    tagRead := false;
  end;

  -- closing trailer leaves egress
  if closingN > 0 then
    if !isundefined(closing[0].sinceTrailer) then
      if closing[0].sinceTrailer = holdDepth() + 1 then
        assert closing[0].tagged "closing trailer leaves before its tag is written";
        popClosing();
      end;
    end;
  end;

  -- ingress
  take := false;
  free := freeSlot();
  if plValid then
    if plBeat = 0 then
      if plKind = NEW then
        take := !held(plStream);
      else
        take := true;
      end;
    elsif plBeat = BEATS - 1 & plKind = REPLAY_CLOSING then
      take := tagRead;
    else
      take := true;
    end;
  end;
  if plValid & plBeat = 0 & plKind = NEW & !take then
    assert holdAge < STALL_MAX "rekey stalls ingress too long";
    holdAge := holdAge + 1;
  end;
  if take then
    if plBeat = 0 then
      lastNew := plKind = NEW;
      if plKind = NEW then
        assert free < 2 "no free pipeline slot for a new flit";
        assert !(rkyValid & rkyStream = plStream)
          "beat 0 passes a pending rekey of its stream, which can then starve";
        undefine slot[free];
        slot[free].valid := true;
        slot[free].stream := plStream;
        slot[free].sinceHead := 0;
        slot[free].afterReplay := !lastNew;
        inSlot := free;
      end;
      holdAge := 0;
    end;
    if plKind = NEW & plBeat = BEATS - 2 then
      slot[inSlot].sinceLast := 0;
    end;
    if plKind = NEW & plBeat = BEATS - 1 then
      if inClosing then
        closing[closingN - 1].sinceTrailer := 0;
        inClosing := false;
      end;
      undefine inSlot;
    end;
    plValid := false;
    if plBeat = BEATS - 1 then
      plBeat := 0;
      undefine plKind;
      undefine plStream;
    else
      plBeat := plBeat + 1;
    end;
  end;

  -- rekey transfer and the registered ready
  if rkyValid & rkyReady then
    keyGen[rkyStream] := (keyGen[rkyStream] + 1) % NGEN;
    pendStream := rkyStream;
    pendH := true;
    pendAB := true;
    pendCounter := true;
    rkyValid := false;
    undefine rkyStream;
    rkyIdle := false;
    rkyAge := 0;
  end;
  if rkyValid & rkyIdle then
    assert rkyAge < IDLE_MAX "rekey of an idle stream waits too long";
    rkyAge := rkyAge + 1;
  end;

  if rekey > 0 then
    rkyValid := true;
    rkyStream := rekey - 1;
    rkyIdle := !inPipeline(rkyStream) & !maskOut(rkyStream) &
               !(plValid & plBeat != 0 & plStream = rkyStream);
    rkyAge := 0;
  end;
  rkyReady := rkyValid & !pending() &
              (!inPipeline(rkyStream) | FAULT = F_RKY_PIPE) &
              !maskOut(rkyStream);
end;
end;

cover "row read meets a write-back" bufValid;
cover "closing flit followed by its own stream" slot[0].valid & slot[1].valid & slot[0].stream = slot[1].stream;
-- With masks on time, the tag is in the log before any later flit's trailer
-- can ask for it, so neither the tag-written wait nor the write-first rule
-- ever stalls a replayed trailer. Both remain for masks that answer late.
invariant "tag write never meets a replayed tag read"
  !tagStall;

invariant "replayed closing trailer finds its tag written"
  !(plValid & plBeat = BEATS - 1 & plKind = REPLAY_CLOSING & !lastTagged);
cover "rekey waits for a mask" rkyValid & maskOut(rkyStream) & !inPipeline(rkyStream);
cover "held beat 0" plValid & plBeat = 0 & plKind = NEW & held(plStream) & holdAge > 8;
