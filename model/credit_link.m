-- one direction of a link: the output port of router A sends to the input port of router B

const
  NUM_VCS: 2;
  DEPTH: 2;
  FWD_DELAY: 2;
  BACK_DELAY: 2;
  RESTART_HOLD: 3;
  CALM_BOUND: 12;

  -- 1 keeps the restart up for RESTART_HOLD cycles after the configured bit rises,
  -- 0 holds it only after a reset
  HOLD_AFTER_CONFIGURED: 1;

  -- 1 sets pending to depth minus held entries while the credit restart is up,
  -- 0 holds it at depth
  PENDING_MINUS_HELD: 1;

type
  vc_t: 0..NUM_VCS - 1;
  vc_choice_t: 0..NUM_VCS;
  count_t: 0..DEPTH;
  limit_t: 0..DEPTH + 1;
  hold_t: 0..RESTART_HOLD + 1;
  mark_t: enum { UNMARKED, FIRST, SECOND };
  track_t: enum { FREE, FIRST_OUT, BOTH_OUT, SECOND_OUT };

  flit_stage_t: record
    valid: boolean;
    vc: vc_t;
    mark: mark_t;
    restart: boolean;
  end;

  credit_stage_t: record
    valid: boolean;
    vc: vc_t;
    restart: boolean;
  end;

  queue_t: record
    count: count_t;
    marks: array [0..DEPTH - 1] of mark_t;
  end;

var
  -- sending end (router A, output port)
  tx_hold: hold_t;
  avail: array [vc_t] of count_t;
  in_use: array [vc_t] of count_t;
  limit: array [vc_t] of limit_t;

  -- link, stage 1 entered this cycle, the last stage is the far end's register
  fwd: array [1..FWD_DELAY] of flit_stage_t;
  back: array [1..BACK_DELAY] of credit_stage_t;

  -- receiving end (router B, input port)
  rx_hold: hold_t;
  configured: boolean;
  queue: array [vc_t] of queue_t;
  pending: array [vc_t] of count_t;

  -- order tracking and the quiet tail
  track: array [vc_t] of track_t;
  calm: boolean;
  calm_cycles: 0..CALM_BOUND;

function tx_restart(): boolean;
begin
  return tx_hold > 0;
end;

function crd_out_restart(): boolean;
begin
  return rx_hold > 0 | !configured;
end;

function can_send(v: vc_t): boolean;
begin
  return !tx_restart() & !back[BACK_DELAY].restart & avail[v] > 0 & in_use[v] < limit[v];
end;

function credit_path_blocked(): boolean;
begin
  return crd_out_restart() | fwd[FWD_DELAY].restart;
end;

function any_pending(): boolean;
begin
  for v: vc_t do
    if pending[v] > 0 then return true; end;
  end;
  return false;
end;

function any_queued(): boolean;
begin
  for v: vc_t do
    if queue[v].count > 0 then return true; end;
  end;
  return false;
end;

function restart_anywhere(): boolean;
begin
  if tx_restart() | crd_out_restart() then return true; end;
  for i: 1..FWD_DELAY do
    if fwd[i].restart then return true; end;
  end;
  for i: 1..BACK_DELAY do
    if back[i].restart then return true; end;
  end;
  return false;
end;

function flits_on_link(v: vc_t): 0..FWD_DELAY;
var n: 0..FWD_DELAY;
begin
  n := 0;
  for i: 1..FWD_DELAY do
    if fwd[i].valid then
      if fwd[i].vc = v then n := n + 1; end;
    end;
  end;
  return n;
end;

function credits_on_link(v: vc_t): 0..BACK_DELAY;
var n: 0..BACK_DELAY;
begin
  n := 0;
  for i: 1..BACK_DELAY do
    if back[i].valid then
      if back[i].vc = v then n := n + 1; end;
    end;
  end;
  return n;
end;

-- order tracking gives up on a VC whose marked flit was discarded by a restart
procedure forget_marks(v: vc_t);
begin
  for i: 1..FWD_DELAY do
    if fwd[i].valid then
      if fwd[i].vc = v then fwd[i].mark := UNMARKED; end;
    end;
  end;
  for i: 0..DEPTH - 1 do
    if i < queue[v].count then queue[v].marks[i] := UNMARKED; end;
  end;
  track[v] := FREE;
end;

procedure deliver(v: vc_t; m: mark_t);
begin
  switch m
  case FIRST:
    assert track[v] = FIRST_OUT | track[v] = BOTH_OUT "marked flit delivered twice";
    if track[v] = FIRST_OUT then track[v] := FREE; else track[v] := SECOND_OUT; end;
  case SECOND:
    assert track[v] = SECOND_OUT "flit overtook an older flit of its VC";
    track[v] := FREE;
  else
  end;
end;

procedure clear_queue(v: vc_t);
begin
  queue[v].count := 0;
  undefine queue[v].marks;
end;

procedure cycle(send: vc_choice_t; mark: mark_t; grant: vc_choice_t; credit: vc_choice_t);
var
  arriving: flit_stage_t;
  returning: credit_stage_t;
  out_restart: boolean;
  in_restart: boolean;
  v: vc_t;
begin
  arriving := fwd[FWD_DELAY];
  returning := back[BACK_DELAY];
  out_restart := crd_out_restart();
  in_restart := arriving.restart;

  -- sender
  if tx_restart() | returning.restart then
    for w: vc_t do
      avail[w] := 0;
      in_use[w] := 0;
    end;
  else
    if returning.valid then
      v := returning.vc;
      assert avail[v] < DEPTH "credit beyond the receiver's depth";
      avail[v] := avail[v] + 1;
      if in_use[v] > 0 then in_use[v] := in_use[v] - 1; end;
    end;
    if send != NUM_VCS then
      avail[send] := avail[send] - 1;
      in_use[send] := in_use[send] + 1;
      switch mark
      case FIRST: track[send] := FIRST_OUT;
      case SECOND: track[send] := BOTH_OUT;
      else
      end;
    end;
  end;

  for i := FWD_DELAY to 2 by -1 do
    fwd[i] := fwd[i - 1];
  end;
  fwd[1].valid := send != NUM_VCS;
  fwd[1].restart := tx_restart();
  if send != NUM_VCS then
    fwd[1].vc := send;
    fwd[1].mark := mark;
  else
    undefine fwd[1].vc;
    undefine fwd[1].mark;
  end;
  if tx_hold > 0 then tx_hold := tx_hold - 1; end;

  -- receiver grant, then the arriving flit
  if grant != NUM_VCS then
    v := grant;
    deliver(v, queue[v].marks[0]);
    for i := 0 to DEPTH - 2 do
      if i + 1 < queue[v].count then
        queue[v].marks[i] := queue[v].marks[i + 1];
      end;
    end;
    undefine queue[v].marks[queue[v].count - 1];
    queue[v].count := queue[v].count - 1;
    assert pending[v] < DEPTH "pending return beyond depth";
    pending[v] := pending[v] + 1;
  end;

  if arriving.valid then
    v := arriving.vc;
    if out_restart then
      if arriving.mark != UNMARKED then forget_marks(v); end;
    else
      assert queue[v].count + (grant = v ? 1 : 0) < DEPTH "flit arrived for a full VC";
      queue[v].marks[queue[v].count] := arriving.mark;
      queue[v].count := queue[v].count + 1;
    end;
  end;

  -- credit return
  for i := BACK_DELAY to 2 by -1 do
    back[i] := back[i - 1];
  end;
  back[1].restart := out_restart;
  back[1].valid := credit != NUM_VCS;
  if credit != NUM_VCS then
    back[1].vc := credit;
    pending[credit] := pending[credit] - 1;
  else
    undefine back[1].vc;
  end;

  if out_restart then
    for w: vc_t do
      if PENDING_MINUS_HELD = 1 then
        pending[w] := DEPTH - queue[w].count;
      else
        pending[w] := DEPTH;
      end;
    end;
  elsif in_restart then
    for w: vc_t do
      pending[w] := DEPTH - queue[w].count;
    end;
  end;

  if !configured & HOLD_AFTER_CONFIGURED = 1 then
    rx_hold := RESTART_HOLD;
  elsif rx_hold > 0 then
    rx_hold := rx_hold - 1;
  end;

  if calm & calm_cycles < CALM_BOUND then calm_cycles := calm_cycles + 1; end;
end;

-- one clock cycle with every legal choice of send, grant and credit return
ruleset send: vc_choice_t; mark: mark_t; grant: vc_choice_t; credit: vc_choice_t do
  rule "clock"
    (send = NUM_VCS ? mark = UNMARKED
                    : can_send(send)
                      & (mark != FIRST | track[send] = FREE)
                      & (mark != SECOND | track[send] = FIRST_OUT)
                      & !calm)
    & (grant = NUM_VCS ? !(calm & any_queued()) : queue[grant].count > 0)
    & (credit = NUM_VCS ? credit_path_blocked() | !any_pending()
                        : !credit_path_blocked() & pending[credit] > 0)
  ==>
  begin
    cycle(send, mark, grant, credit);
  end;
end;

-- resets, ring writes and the start of the quiet tail happen at clock edges between cycles
rule "reset of router A"
  !calm
==>
begin
  tx_hold := RESTART_HOLD + 1;
  for v: vc_t do
    avail[v] := 0;
    in_use[v] := 0;
    limit[v] := DEPTH + 1;
  end;
end;

rule "reset of router B"
  !calm
==>
begin
  rx_hold := RESTART_HOLD + 1;
  configured := false;
  for v: vc_t do
    for i: 0..DEPTH - 1 do
      if i < queue[v].count then
        if queue[v].marks[i] != UNMARKED then forget_marks(v); end;
      end;
    end;
    clear_queue(v);
    pending[v] := DEPTH;
  end;
end;

rule "B sets configured"
  !configured
==>
begin
  configured := true;
end;

rule "B clears configured"
  configured & !calm
==>
begin
  configured := false;
end;

ruleset v: vc_t; value: limit_t do
  rule "A writes a credit limit"
    limit[v] != value & !calm
  ==>
  begin
    limit[v] := value;
  end;
end;

rule "traffic stops"
  !calm & configured
==>
begin
  calm := true;
  calm_cycles := 0;
end;

startstate "both routers leave reset"
begin
  tx_hold := RESTART_HOLD + 1;
  rx_hold := RESTART_HOLD + 1;
  configured := false;
  for v: vc_t do
    avail[v] := 0;
    in_use[v] := 0;
    limit[v] := DEPTH + 1;
    clear_queue(v);
    pending[v] := DEPTH;
    track[v] := FREE;
  end;
  for i: 1..FWD_DELAY do
    fwd[i].valid := false;
    fwd[i].restart := true;
    undefine fwd[i].vc;
    undefine fwd[i].mark;
  end;
  for i: 1..BACK_DELAY do
    back[i].valid := false;
    back[i].restart := true;
    undefine back[i].vc;
  end;
  calm := false;
  calm_cycles := 0;
end;

invariant "credits conserved outside restarts"
  restart_anywhere()
  | forall v: vc_t do
      avail[v] + flits_on_link(v) + queue[v].count + pending[v] + credits_on_link(v) = DEPTH
    end;

invariant "sender never holds more than the depth"
  forall v: vc_t do avail[v] + in_use[v] <= DEPTH end;

invariant "both ends return to full credit"
  calm_cycles < CALM_BOUND
  | (!restart_anywhere()
     & forall v: vc_t do
         avail[v] = DEPTH & in_use[v] = 0 & queue[v].count = 0 & pending[v] = 0
         & flits_on_link(v) = 0 & credits_on_link(v) = 0
       end);
