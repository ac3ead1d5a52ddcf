-- SIZES
const
  ADDRESSES: 2;
  DEPTH: 3;                 -- window entries

-- TYPES
type
  Address: scalarset(ADDRESSES);
  Index: 0..DEPTH-1;
  Seq: 0..DEPTH;
  Kind: enum { READ, WRITE };
  State: enum { ISSUED, VERIFIED };
  Event: enum { NONE, GOOD, BAD };
  Control: enum { RUN, TRAIN, REISSUE };

  Request: record
    valid: boolean;
    kind: Kind;
    address: Address;
  end;

  Entry: record
    kind: Kind;
    address: Address;
    state: State;
    seq: Seq;               -- checking only, takes since the oldest live entry
  end;

-- STATE
var
  -- scheduler side
  offer: Request;           -- top skid register
  rsp_hold: boolean;

  -- request stage
  ready: boolean;           -- req_ready
  stage: array [0..1] of Request;   -- oldest first, only stage[0] is taken
  stage_match: boolean;     -- registered compare of stage[0] against the table

  -- The command taken in the previous cycle is written into the table in
  -- this one. It has been issued already.
  written: Request;
  written_seq: Seq;

  -- Bypass of the compare, the commands taken one and two cycles before.
  -- It shifts every cycle and empties when nothing is taken.
  bypass: array [0..1] of Request;

  -- window table
  table: array [Index] of Entry;
  head: Index;
  count: 0..DEPTH;          -- allocated entries, including one not yet written
  done: 0..DEPTH;           -- verified entries at the oldest end
  sent: 0..DEPTH;           -- entries after those on the line in this epoch

  -- controller
  control: Control;

  -- line, checking only: entries in command order, not yet answered
  line: array [0..DEPTH-1] of Index;
  line_count: 0..DEPTH;

  next_seq: Seq;

-- HELPERS
function Slot(offset: 0..DEPTH): Index;
begin
  return (head + offset) % DEPTH;
end;

function Conflicts(k: Kind; a: Address; other: Kind; b: Address): boolean;
begin
  return k != other & a = b;
end;

-- The compare over the table, as registered for the next cycle.
function TableMatch(r: Request): boolean;
begin
  return exists i: Index do
    !isundefined(table[i].state) & table[i].state = ISSUED
    & Conflicts(r.kind, r.address, table[i].kind, table[i].address)
  end;
end;

function BypassMatch(r: Request): boolean;
begin
  return exists k: 0..1 do
    bypass[k].valid & Conflicts(r.kind, r.address, bypass[k].kind, bypass[k].address)
  end;
end;

-- What the window really holds, used only for the checks.
function LiveConflict(r: Request): boolean;
begin
  return exists o: 0..DEPTH-1 do
    o >= done & o < count
    & (isundefined(table[Slot(o)].kind)
         -> Conflicts(r.kind, r.address, written.kind, written.address))
    & (!isundefined(table[Slot(o)].kind)
         -> Conflicts(r.kind, r.address, table[Slot(o)].kind, table[Slot(o)].address))
  end;
end;

-- The entry taken in the previous cycle is still being written, and no
-- answer comes back within a cycle of its command.
function Answerable(n: 0..DEPTH-1; k: Kind): boolean;
begin
  if n >= line_count then
    return false;
  end;
  if written.valid then
    if line[n] = Slot(count - 1) then
      return false;
    end;
  end;
  return table[line[n]].kind = k;
end;

procedure Send();
begin
  line[line_count] := Slot(done + sent);
  line_count := line_count + 1;
  sent := sent + 1;
end;

procedure PopLine();
begin
  for i: 0..DEPTH-1 do
    if i > 0 & i < line_count then
      line[i - 1] := line[i];
    end;
  end;
  line_count := line_count - 1;
  undefine line[line_count];
end;

-- Answers that arrive after a failure are ignored, and the PHY drops what
-- is in flight when it retrains, so the line empties in both cases.
procedure Flush();
begin
  undefine line;
  line_count := 0;
  sent := 0;
  control := TRAIN;
end;

-- START
startstate "reset"
begin
  undefine offer;
  offer.valid := false;
  rsp_hold := false;
  ready := false;
  undefine stage;
  stage[0].valid := false;
  stage[1].valid := false;
  undefine stage_match;
  undefine written;
  written.valid := false;
  undefine written_seq;
  undefine bypass;
  bypass[0].valid := false;
  bypass[1].valid := false;
  undefine table;
  head := 0;
  count := 0;
  done := 0;
  sent := 0;
  control := RUN;
  undefine line;
  line_count := 0;
  next_seq := 0;
end;

-- SCHEDULER
ruleset k: Kind; a: Address do
  rule "offer a request"
    !offer.valid
  ==>
  begin
    offer.valid := true;
    offer.kind := k;
    offer.address := a;
  end;
end;

rule "rsp_hold changes"
  true
==>
begin
  rsp_hold := !rsp_hold;
end;

-- CYCLE
-- One firing is one clk_mc cycle. Inputs are the answers of the cycle (a
-- read burst, then a status), a time-out of the oldest entry and the end of
-- retraining. The rest of the cycle works on the registers as they were at
-- its start, and every register takes its new value at the end.
ruleset burst: Event; status: Event; timeout: boolean; trained: boolean do
  rule "clock"
    -- answers come in command order from what is on the line
    (burst != NONE -> Answerable(0, READ))
    & (status != NONE ->
         (burst = NONE & Answerable(0, WRITE))
         | (burst != NONE & Answerable(1, WRITE)))
    & (timeout -> (control != TRAIN & line_count > 0))
    & (trained -> control = TRAIN)
  ==>
  var
    take: boolean;
    transfer: boolean;
    failed: boolean;
    verified: 0..2;
    retire: boolean;
    next_stage: array [0..1] of Request;
    next_match: boolean;
    taken: Request;
    answer: Event;
    kind: Kind;
  begin
    -- REQUEST STAGE
    transfer := offer.valid & ready;
    take := stage[0].valid & control = RUN
            & !stage_match & !BypassMatch(stage[0])
            & count < DEPTH
            & !(stage[0].kind = READ & rsp_hold);
    if take then
      assert !LiveConflict(stage[0]) "request passes an unverified entry to its address";
    end;

    next_stage := stage;
    if take then
      next_stage[0] := stage[1];
      undefine next_stage[1];
      next_stage[1].valid := false;
    end;
    if transfer then
      assert !next_stage[1].valid "request stage overflows";
      if next_stage[0].valid then
        next_stage[1] := offer;
      else
        next_stage[0] := offer;
      end;
    end;

    -- Only the request that will be at the head is compared, whether it
    -- stays there, moves up or arrives now.
    if next_stage[0].valid then
      next_match := TableMatch(next_stage[0]);
    end;

    -- VERIFICATION
    failed := false;
    verified := 0;
    if control != TRAIN then
      for n: 0..1 do
        if n = 0 then answer := burst; kind := READ; else answer := status; kind := WRITE; end;
        if answer != NONE & !failed then
          assert sent > verified "answer with no entry on the line";
          assert line[0] = Slot(done + verified) "answer for the wrong entry";
          assert table[line[0]].state = ISSUED "answer for a verified entry";
          if answer = GOOD & table[line[0]].kind = kind then
            verified := verified + 1;
            PopLine();
          else
            failed := true;
          end;
        end;
      end;
      if timeout & !failed then
        failed := true;
      end;
    end;

    -- RETIREMENT
    retire := count > 0 & done > 0 & table[head].state = VERIFIED;
    if retire then
      assert table[head].seq = 0 "entry retired out of order";
    end;

    -- END OF CYCLE
    for v: 0..1 do
      if v < verified then
        table[Slot(done + v)].state := VERIFIED;
      end;
    end;
    done := done + verified;
    sent := sent - verified;

    if retire then
      undefine table[head];
      head := (head + 1) % DEPTH;
      count := count - 1;
      done := done - 1;

      -- Renumber from the new oldest entry. Counting takes modulo a constant
      -- instead would multiply the states by that constant.
      for i: Index do
        if !isundefined(table[i].seq) then
          table[i].seq := table[i].seq - 1;
        end;
      end;
      if written.valid then
        written_seq := written_seq - 1;
      end;
      next_seq := next_seq - 1;
    end;

    -- table write of the command taken last cycle
    if written.valid then
      assert isundefined(table[Slot(count - 1)].kind) "live entry overwritten";
      table[Slot(count - 1)].kind := written.kind;
      table[Slot(count - 1)].address := written.address;
      table[Slot(count - 1)].state := ISSUED;
      table[Slot(count - 1)].seq := written_seq;
    end;

    -- take, allocation and first issue
    if take then
      if !failed then
        Send();
      end;
      taken := stage[0];
      written_seq := next_seq;
      next_seq := next_seq + 1;
      count := count + 1;
    else
      undefine taken;
      taken.valid := false;
      undefine written_seq;
    end;

    if failed then
      Flush();
    elsif control = REISSUE then
      if done + sent < count then
        Send();
      end;
      if done + sent = count then
        control := RUN;
      end;
    elsif trained then
      if done + sent < count then
        control := REISSUE;
      else
        control := RUN;
      end;
    end;

    written := taken;
    bypass[1] := bypass[0];
    bypass[0] := taken;

    if transfer then
      undefine offer;
      offer.valid := false;
    end;
    -- Ready leaves a register, so it must leave room for a transfer in the
    -- next cycle even if nothing is taken then. The replay pair has one port,
    -- written in the cycle of a write transfer and read during a reissue, so
    -- req_ready also stays low while the channel retrains or reissues.
    ready := !next_stage[1].valid & control = RUN;
    stage := next_stage;
    if next_stage[0].valid then
      stage_match := next_match;
    else
      undefine stage_match;
    end;
  end;
end;

-- CHECKS
invariant "free entries are empty"
  forall o: 0..DEPTH-1 do
    o >= count -> isundefined(table[Slot(o)].kind)
  end;

invariant "live entries are written"
  forall o: 0..DEPTH-1 do
    (o < count & !(o = count - 1 & written.valid)) -> !isundefined(table[Slot(o)].kind)
  end;

invariant "verified entries at the oldest end"
  forall o: 0..DEPTH-1 do
    o < count & !isundefined(table[Slot(o)].state)
      -> ((table[Slot(o)].state = VERIFIED) = (o < done))
  end;

invariant "line holds the entries sent, oldest first"
  line_count = sent
  & forall n: 0..DEPTH-1 do n < line_count -> line[n] = Slot(done + n) end;

invariant "request stage fills from the head"
  stage[1].valid -> stage[0].valid;

invariant "no replay read while req_ready is high"
  !(ready & control = REISSUE);

-- CASES REACHED
cover "read held by the bypass only"
  stage[0].valid & stage[0].kind = READ & !stage_match & BypassMatch(stage[0]) & control = RUN;

cover "write held by the bypass only"
  stage[0].valid & stage[0].kind = WRITE & !stage_match & BypassMatch(stage[0]) & control = RUN;

cover "request held by the take of the cycle before only"
  stage[0].valid & !stage_match & control = RUN
  & bypass[0].valid & Conflicts(stage[0].kind, stage[0].address, bypass[0].kind, bypass[0].address)
  & !(bypass[1].valid & Conflicts(stage[0].kind, stage[0].address, bypass[1].kind, bypass[1].address));

cover "request held by the take two cycles before only"
  stage[0].valid & !stage_match & control = RUN
  & bypass[1].valid & Conflicts(stage[0].kind, stage[0].address, bypass[1].kind, bypass[1].address)
  & !(bypass[0].valid & Conflicts(stage[0].kind, stage[0].address, bypass[0].kind, bypass[0].address));

cover "takes in two cycles running, a request waiting and req_ready high"
  bypass[0].valid & bypass[1].valid & stage[0].valid & ready;

cover "reissue with a verified entry not yet retired"
  control = REISSUE & done > 0 & sent = 0;

cover "full window with two requests waiting"
  count = DEPTH & stage[1].valid;

-- PROGRESS
liveness "window drains"
  !stage[0].valid & count = 0 & control = RUN;
