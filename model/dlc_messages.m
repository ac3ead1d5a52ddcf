-- SIZES
const
  ADDRESSES: 2;
  DEPTH: 2;                 -- window entries
  SLOTS: 2;                 -- replay slots, as few as the window allows
  TX_DEPTH: 1;              -- transmit FIFO and gearbox
  LINE_DEPTH: 1;            -- answers on the line
  CAPTURE_DEPTH: 1;
  RETRY_LIMIT: 1;
  TAGS: 2;                  -- enough to tell DEPTH outstanding reads apart

  -- The scheduler never writes value 3. In the memory it stands for the
  -- garbage that a failed write leaves, and in the scheduler's copy for an
  -- address whose last write was lost, where any data are accepted.
  GARBAGE: 3;
  UNKNOWN: 3;

-- TYPES
type
  Address: scalarset(ADDRESSES);
  Value: 0..3;
  Written: 1..2;
  Slot: 0..SLOTS-1;
  Tag: 0..TAGS-1;
  Epoch: 0..1;
  Retries: 0..RETRY_LIMIT;
  Kind: enum { READ, WRITE };

  Entry: record
    kind: Kind;
    address: Address;
    slot: Slot;             -- writes only
    tag: Tag;               -- reads only
  end;

  Command: record
    kind: Kind;
    address: Address;
    value: Value;           -- writes only
    epoch: Epoch;           -- checking only, not in the RTL
  end;

  Answer: record
    kind: Kind;             -- READ for a burst, WRITE for a status
    good: boolean;
    value: Value;           -- good bursts only
    epoch: Epoch;
  end;

  Outstanding: record
    tag: Tag;
    expected: Value;
  end;

  Control: enum { RUN, REISSUE, RESET, WAIT_LOW, TRAIN, WAIT_FALL, FAILED };
  Training: enum { IDLE, RETRAINING, DONE };

-- STATE
var
  -- scheduler
  pending: array [0..DEPTH-1] of Outstanding;
  pending_count: 0..DEPTH;
  next_tag: Tag;
  shadow: array [Address] of Value;

  -- window and replay pair
  window: array [0..DEPTH-1] of Entry;
  count: 0..DEPTH;
  sent: 0..DEPTH;           -- entries from the oldest sent since the last retraining
  replay: array [Slot] of Value;
  replay_next: Slot;

  -- controller
  state: Control;
  retries: Retries;
  train_req: boolean;
  epoch: Epoch;

  -- clock domains in reset
  reset_mc: boolean;
  reset_p: boolean;
  reset_r: boolean;

  -- transmit side, line and capture
  tx: array [0..TX_DEPTH-1] of Command;
  tx_count: 0..TX_DEPTH;
  line: array [0..LINE_DEPTH-1] of Answer;
  line_count: 0..LINE_DEPTH;
  capture: array [0..CAPTURE_DEPTH-1] of Answer;
  capture_count: 0..CAPTURE_DEPTH;
  capture_on: boolean;      -- rclk copy of train_req is low

  -- PHY
  memory: array [Address] of Value;
  phy_state: Training;
  phy_dead: boolean;        -- never answers train_req again

-- HELPERS
function Ready(): boolean;
begin
  return !reset_mc & !reset_p & !reset_r;
end;

function WriteWaiting(a: Address): boolean;
begin
  return exists i: 0..DEPTH-1 do
    i < count & window[i].kind = WRITE & window[i].address = a
  end;
end;

function ReadWaiting(a: Address): boolean;
begin
  return exists i: 0..DEPTH-1 do
    i < count & window[i].kind = READ & window[i].address = a
  end;
end;

procedure Respond(tag: Tag; value: Value; failed: boolean);
begin
  assert pending_count > 0 "response with no read outstanding";
  assert pending[0].tag = tag "response out of order";
  if failed then
    assert value = 0 "error response with data";
  else
    assert pending[0].expected = UNKNOWN | value = pending[0].expected
      "read data differ from the last write";
  end;

  for i: 0..DEPTH-1 do
    if i > 0 then
      pending[i - 1] := pending[i];
    end;
  end;
  pending_count := pending_count - 1;
  undefine pending[pending_count];
end;

procedure FreeSlot(slot: Slot);
begin
  assert !isundefined(replay[slot]) "replay slot freed twice";
  undefine replay[slot];
end;

procedure PopWindow();
begin
  for i: 0..DEPTH-1 do
    if i > 0 then
      window[i - 1] := window[i];
    end;
  end;
  count := count - 1;
  undefine window[count];
end;

procedure Send(e: Entry);
begin
  tx[tx_count].kind := e.kind;
  tx[tx_count].address := e.address;
  tx[tx_count].epoch := epoch;
  if e.kind = WRITE then
    tx[tx_count].value := replay[e.slot];
  end;
  tx_count := tx_count + 1;
end;

procedure FlushTransmit();
begin
  undefine tx;
  tx_count := 0;
end;

procedure ClearCapture();
begin
  undefine capture;
  capture_count := 0;
end;

-- LINK FAILED
procedure EnterFailed();
begin
  FlushTransmit();
  for i := 0 to DEPTH - 1 do
    if i < count then
      if window[i].kind = READ then
        Respond(window[i].tag, 0, true);
      else
        shadow[window[i].address] := UNKNOWN;
        FreeSlot(window[i].slot);
      end;
    end;
  end;
  undefine window;
  count := 0;
  sent := 0;
  train_req := false;
  state := FAILED;
end;

-- FAILURE OF THE OLDEST ENTRY
procedure Fail();
begin
  FlushTransmit();
  if retries = RETRY_LIMIT then
    EnterFailed();
  else
    retries := retries + 1;
    state := WAIT_LOW;
  end;
end;

-- A reset abandons a retraining in progress. The retraining that follows the
-- reset is not counted against the retry limit.
procedure Abandon();
begin
  FlushTransmit();
  train_req := false;
  if state != FAILED then
    state := RESET;
  end;
end;

-- START
startstate "reset"
begin
  undefine pending;
  pending_count := 0;
  next_tag := 0;
  for a: Address do
    shadow[a] := 0;
    memory[a] := 0;
  end;

  undefine window;
  count := 0;
  sent := 0;
  undefine replay;
  replay_next := 0;

  state := RESET;
  retries := 0;
  train_req := false;
  epoch := 0;

  reset_mc := false;
  reset_p := false;
  reset_r := false;

  undefine tx;
  tx_count := 0;
  undefine line;
  line_count := 0;
  undefine capture;
  capture_count := 0;
  capture_on := true;

  phy_state := IDLE;
  phy_dead := false;
end;

-- SCHEDULER
ruleset a: Address do

  rule "accept read"
    Ready() & state = RUN & count < DEPTH & tx_count < TX_DEPTH & !WriteWaiting(a)
  ==>
  begin
    pending[pending_count].tag := next_tag;
    pending[pending_count].expected := shadow[a];
    pending_count := pending_count + 1;

    window[count].kind := READ;
    window[count].address := a;
    window[count].tag := next_tag;
    Send(window[count]);
    count := count + 1;
    sent := sent + 1;

    next_tag := (next_tag + 1) % TAGS;
  end;

  ruleset v: Written do
    rule "accept write"
      Ready() & state = RUN & count < DEPTH & tx_count < TX_DEPTH & !ReadWaiting(a)
    ==>
    begin
      assert isundefined(replay[replay_next]) "replay slot taken while owned";
      replay[replay_next] := v;
      shadow[a] := v;

      window[count].kind := WRITE;
      window[count].address := a;
      window[count].slot := replay_next;
      Send(window[count]);
      count := count + 1;
      sent := sent + 1;

      replay_next := (replay_next + 1) % SLOTS;
    end;
  end;

  rule "answer read in link-failed state"
    Ready() & state = FAILED
  ==>
  begin
    pending[pending_count].tag := next_tag;
    pending[pending_count].expected := shadow[a];
    pending_count := pending_count + 1;
    Respond(next_tag, 0, true);
    next_tag := (next_tag + 1) % TAGS;
  end;

end;

-- REISSUE
rule "reissue"
  state = REISSUE & sent < count & tx_count < TX_DEPTH
==>
begin
  Send(window[sent]);
  sent := sent + 1;
  if sent = count then
    state := RUN;
  end;
end;

-- PHY COMMANDS AND ANSWERS
ruleset good: boolean do
  rule "PHY takes a command"
    phy_state = IDLE & tx_count > 0 & line_count < LINE_DEPTH
  ==>
  var command: Command;
  begin
    command := tx[0];
    for i: 0..TX_DEPTH-1 do
      if i > 0 then
        tx[i - 1] := tx[i];
      end;
    end;
    tx_count := tx_count - 1;
    undefine tx[tx_count];

    line[line_count].kind := command.kind;
    line[line_count].good := good;
    line[line_count].epoch := command.epoch;
    if command.kind = WRITE then
      if good then
        memory[command.address] := command.value;
      else
        memory[command.address] := GARBAGE;
      end;
    elsif good then
      line[line_count].value := memory[command.address];
    end;
    line_count := line_count + 1;
  end;
end;

-- A word that reaches a stopped or reset capture FIFO is lost.
rule "line delivers an answer"
  line_count > 0 & (capture_count < CAPTURE_DEPTH | !capture_on | reset_r | reset_mc)
==>
begin
  if capture_on & !reset_r & !reset_mc then
    capture[capture_count] := line[0];
    capture_count := capture_count + 1;
  end;
  for i: 0..LINE_DEPTH-1 do
    if i > 0 then
      line[i - 1] := line[i];
    end;
  end;
  line_count := line_count - 1;
  undefine line[line_count];
end;

rule "PHY drops an answer during a reset"
  !Ready() & line_count > 0
==>
begin
  for i: 0..LINE_DEPTH-1 do
    if i > 0 then
      line[i - 1] := line[i];
    end;
  end;
  line_count := line_count - 1;
  undefine line[line_count];
end;

-- PHY RETRAINING
rule "PHY starts retraining"
  !phy_dead & phy_state = IDLE & train_req
==>
begin
  phy_state := RETRAINING;
  undefine line;
  line_count := 0;
end;

rule "PHY raises train_done"
  !phy_dead & phy_state = RETRAINING
==>
begin
  phy_state := DONE;
end;

rule "PHY lowers train_done"
  !phy_dead & phy_state = DONE & !train_req
==>
begin
  phy_state := IDLE;
end;

rule "PHY stops answering train_req"
  !phy_dead
==>
begin
  phy_dead := true;
end;

-- CAPTURE STOP
rule "capture stops"
  train_req & capture_on
==>
begin
  capture_on := false;
end;

rule "capture resumes"
  !train_req & !capture_on
==>
begin
  capture_on := true;
end;

-- VERIFICATION
rule "controller takes an answer"
  capture_count > 0 & !reset_mc & !reset_r
==>
var answer: Answer;
begin
  answer := capture[0];
  for i: 0..CAPTURE_DEPTH-1 do
    if i > 0 then
      capture[i - 1] := capture[i];
    end;
  end;
  capture_count := capture_count - 1;
  undefine capture[capture_count];

  if state = RUN | state = REISSUE then
    assert sent > 0 "answer with no command outstanding";
    assert answer.epoch = epoch "answer to a command from before the retraining";

    if window[0].kind = answer.kind & answer.good then
      if answer.kind = READ then
        Respond(window[0].tag, answer.value, false);
      else
        FreeSlot(window[0].slot);
      end;
      PopWindow();
      sent := sent - 1;
      retries := 0;
    else
      Fail();
    end;
  end;
end;

-- TIME-OUTS
rule "entry time-out"
  (state = RUN | state = REISSUE) & sent > 0
==>
begin
  Fail();
end;

-- Every wait on train_done is bounded, also the wait for a stale train_done
-- to fall before the request is raised.
rule "train_done time-out"
  state = WAIT_LOW | state = TRAIN | state = WAIT_FALL
==>
begin
  EnterFailed();
end;

-- RETRAINING HANDSHAKE
rule "raise train_req"
  state = WAIT_LOW & phy_state != DONE & tx_count = 0
==>
begin
  assert phy_state != DONE "train_req raised while train_done is high";
  train_req := true;
  epoch := 1 - epoch;
  state := TRAIN;
end;

-- Six cycles after train_done the stop of capture writes has taken effect and
-- every word captured before it is visible, so the discard is taken only with
-- the capture stopped.
rule "discard capture after train_done"
  state = TRAIN & phy_state = DONE & !capture_on
==>
begin
  ClearCapture();
  train_req := false;
  state := WAIT_FALL;
end;

-- Capture writes must be running again before the first command goes out,
-- or its answer is lost and the next answer verifies the wrong entry.
rule "train_done fell"
  state = WAIT_FALL & phy_state != DONE & capture_on
==>
begin
  sent := 0;
  if count > 0 then
    state := REISSUE;
  else
    state := RUN;
  end;
end;

-- RESTART
rule "restart"
  state = FAILED
==>
begin
  retries := 0;
  if Ready() then
    state := WAIT_LOW;
  else
    state := RESET;
  end;
end;

-- DOMAIN RESETS
rule "rst_n asserted"
  !reset_mc
==>
begin
  reset_mc := true;
  for i := 0 to DEPTH - 1 do
    if i < count & window[i].kind = WRITE then
      shadow[window[i].address] := UNKNOWN;
    end;
  end;

  -- The scheduler is reset with clk_mc, so its reads are abandoned.
  undefine pending;
  pending_count := 0;
  next_tag := 0;

  undefine window;
  count := 0;
  sent := 0;
  undefine replay;
  replay_next := 0;
  retries := 0;
  ClearCapture();
  capture_on := true;
  state := RESET;
  Abandon();
end;

rule "rst_n released"
  reset_mc
==>
begin
  reset_mc := false;
end;

rule "prst_n asserted"
  !reset_p
==>
begin
  reset_p := true;
  Abandon();
end;

rule "prst_n released"
  reset_p
==>
begin
  reset_p := false;
end;

rule "rrst_n asserted"
  !reset_r
==>
begin
  reset_r := true;
  ClearCapture();
  capture_on := true;
  Abandon();
end;

rule "rrst_n released"
  reset_r
==>
begin
  reset_r := false;
end;

rule "resets ended"
  state = RESET & Ready()
==>
begin
  state := WAIT_LOW;
end;

-- OWNERSHIP
invariant "one owner per replay slot"
  forall i: 0..DEPTH-1 do forall j: 0..DEPTH-1 do
    (i < count & j < count & i != j & window[i].kind = WRITE & window[j].kind = WRITE)
      -> window[i].slot != window[j].slot
  end end;

invariant "live write owns a live slot"
  forall i: 0..DEPTH-1 do
    (i < count & window[i].kind = WRITE) -> !isundefined(replay[window[i].slot])
  end;

invariant "no live slot without an owner"
  forall s: Slot do
    !isundefined(replay[s]) ->
      exists i: 0..DEPTH-1 do i < count & window[i].kind = WRITE & window[i].slot = s end
  end;

-- ORDER
invariant "every outstanding read is in the window in order"
  forall k: 0..DEPTH-1 do
    k < pending_count ->
      exists i: 0..DEPTH-1 do
        i < count & window[i].kind = READ & window[i].tag = pending[k].tag
        & (forall j: 0..DEPTH-1 do
             (j < i & window[j].kind = READ) ->
               exists m: 0..DEPTH-1 do m < k & pending[m].tag = window[j].tag end
           end)
      end
  end;

invariant "window reads are outstanding"
  forall i: 0..DEPTH-1 do
    (i < count & window[i].kind = READ) ->
      exists k: 0..DEPTH-1 do k < pending_count & pending[k].tag = window[i].tag end
  end;

invariant "nothing sent during retraining"
  phy_state = IDLE | tx_count = 0;

-- CASES REACHED
cover "good status of W2 ignored after W1 failed"
  state = WAIT_LOW & count = 2
  & window[0].kind = WRITE & window[1].kind = WRITE
  & window[0].address = window[1].address
  & capture_count > 0 & capture[0].kind = WRITE & capture[0].good;

cover "W1 and W2 to one address reissued"
  state = REISSUE & sent = 0 & count = 2
  & window[0].kind = WRITE & window[1].kind = WRITE
  & window[0].address = window[1].address;

cover "status captured when train_done rose"
  state = TRAIN & phy_state = DONE & capture_count > 0 & capture[0].kind = WRITE;

cover "stale train_done when a retraining is due"
  state = WAIT_LOW & phy_state = DONE & !train_req;

cover "link failed on a PHY that never answers"
  phy_dead & state = FAILED & phy_state = IDLE;

cover "pclk or rclk reset in mid-traffic"
  !reset_mc & (reset_p | reset_r) & count = DEPTH & line_count > 0;

cover "read of an address whose write was lost"
  state = RUN & pending_count > 0 & pending[0].expected = UNKNOWN;

-- PROGRESS
-- With a live PHY the channel can always get back to taking requests with
-- nothing outstanding. With a dead one it can always reach the link-failed
-- state with every read answered, where requests are still taken.
liveness "progress"
  Ready() & pending_count = 0
  & (phy_dead -> state = FAILED)
  & (!phy_dead -> state = RUN & count = 0);
