-- one network input port, cycle by cycle, against one competing input

const
  NUM_VCS: 2;
  DEPTH: 2;
  AGE_LIMIT: 4;
  WAIT_BOUND: 13;

  -- 1 follows the wait of one marked flit under the real arbiters,
  -- 0 follows the order of two marked flits and lets any request win or lose
  FOLLOW_WAIT: 0;

  -- 1 keeps the credit of the marked flit's VC while that flit is a waiting head,
  -- 0 lets the credit come and go in any pattern
  STEADY_CREDIT: 1;

  -- 1 lets buffered heads take the input stage before the bypass candidate,
  -- 0 gives the bypass candidate the input first
  HEADS_FIRST: 1;

type
  vc_t: 0..NUM_VCS - 1;
  vc_choice_t: 0..NUM_VCS;
  slot_t: 0..DEPTH - 1;
  count_t: 0..DEPTH;
  kind_t: enum { STRAIGHT, TURN, BAD };
  output_t: enum { OUT_STRAIGHT, OUT_TURN };
  mark_t: enum { UNMARKED, FIRST, SECOND };
  action_t: enum { PLAIN_S, PLAIN_T, FIRST_S, FIRST_T, SECOND_S, SECOND_T,
                   BAD_ROUTE, NO_CREDIT, NO_CREDIT_BAD };
  track_t: enum { FREE, FIRST_OUT, BOTH_OUT, SECOND_OUT };

  -- competing input's request at the output that this input requests, from one buffered head
-- whose loss count follows the same age rule
  rival_t: enum { NO_RIVAL, RIVAL_BYPASS_S, RIVAL_BUFFERED_S, RIVAL_BYPASS_T, RIVAL_BUFFERED_T };

  entry_t: record
    held: boolean;
    route: output_t;
    mark: mark_t;
  end;

  stage_t: record
    valid: boolean;
    vc: vc_t;
    mark: mark_t;
  end;

  rx_t: record
    valid: boolean;
    vc: vc_t;
    kind: kind_t;
    mark: mark_t;
    credited: boolean;
  end;

var
  -- upstream sender and the credit return register
  avail: array [vc_t] of count_t;
  credit_reg: stage_t;

  -- RX stage
  rx: rx_t;

  -- VC queues, route store and buffer
  entry: array [vc_t] of array [slot_t] of entry_t;
  head: array [vc_t] of slot_t;
  count: array [vc_t] of count_t;
  pending: array [vc_t] of count_t;

  -- allocator state
  vc_pointer: vc_t;
  rival_first: array [output_t] of boolean;
  age: array [vc_t] of 0..AGE_LIMIT;
  rival_age: 0..AGE_LIMIT;

  -- BP stage and SRAM read data, both feed the crossbar input register
  bypass_reg: stage_t;
  read_reg: stage_t;

  -- order tracking and the wait of the first marked flit
  track: array [vc_t] of track_t;
  wait: 0..WAIT_BOUND;

  -- choices of the environment for the coming cycle
  chosen: boolean;
  chosen_ok: 0..3;
  chosen_rival: rival_t;

function slot_after(s: slot_t; n: count_t): slot_t;
begin
  return (s + n) % DEPTH;
end;

function credit_ok(ok: 0..3; v: vc_t): boolean;
begin
  if v = 0 then return ok % 2 = 1; else return ok / 2 = 1; end;
end;

function rival_output(r: rival_t): output_t;
begin
  switch r
  case RIVAL_BYPASS_S, RIVAL_BUFFERED_S: return OUT_STRAIGHT;
  else return OUT_TURN;
  end;
end;

-- request class at the output stage: aged buffered over bypass over young buffered
function rival_class(r: rival_t): 0..2;
begin
  switch r
  case RIVAL_BYPASS_S, RIVAL_BYPASS_T: return 1;
  else
    if rival_age = AGE_LIMIT then return 2; else return 0; end;
  end;
end;

function head_requests(ok: 0..3; v: vc_t): boolean;
begin
  return count[v] > 0 & credit_ok(ok, v);
end;

function any_head_requests(ok: 0..3): boolean;
begin
  return exists v: vc_t do head_requests(ok, v) end;
end;

function bypass_requests(ok: 0..3): boolean;
begin
  if !rx.valid then return false; end;
  if rx.kind != STRAIGHT then return false; end;
  return count[rx.vc] = 0 & credit_ok(ok, rx.vc);
end;

-- without credits the sender may fill every entry that the RX stage leaves free
function room_after_rx(v: vc_t): boolean;
begin
  if rx.valid then
    if rx.vc = v then return count[v] + 1 < DEPTH; end;
  end;
  return count[v] < DEPTH;
end;

function marked_head(v: vc_t): boolean;
begin
  if count[v] = 0 then return false; end;
  return entry[v][head[v]].mark = FIRST;
end;

function buffered_candidate(ok: 0..3): boolean;
begin
  if HEADS_FIRST = 1 then
    return any_head_requests(ok);
  else
    return !bypass_requests(ok) & any_head_requests(ok);
  end;
end;

function bypass_candidate(ok: 0..3): boolean;
begin
  if HEADS_FIRST = 1 then
    return !any_head_requests(ok) & bypass_requests(ok);
  else
    return bypass_requests(ok);
  end;
end;

function candidate_vc(ok: 0..3): vc_t;
begin
  if bypass_candidate(ok) then return rx.vc; end;
  if head_requests(ok, vc_pointer) then return vc_pointer; end;
  return (vc_pointer + 1) % NUM_VCS;
end;

function candidate_target(ok: 0..3): output_t;
var v: vc_t;
begin
  if !buffered_candidate(ok) then return OUT_STRAIGHT; end;
  v := candidate_vc(ok);
  return entry[v][head[v]].route;
end;

-- a credit flag matters only for a VC that has a head or a bypass candidate
function credit_flags_matter(ok: 0..3): boolean;
begin
  for v: vc_t do
    if !credit_ok(ok, v) & count[v] = 0 then
      if !rx.valid then return false; end;
      if rx.vc != v | rx.kind != STRAIGHT then return false; end;
    end;
  end;
  return true;
end;

procedure deliver(s: stage_t);
begin
  switch s.mark
  case FIRST:
    assert track[s.vc] = FIRST_OUT | track[s.vc] = BOTH_OUT "flit delivered twice";
    if track[s.vc] = FIRST_OUT then track[s.vc] := FREE; else track[s.vc] := SECOND_OUT; end;
  case SECOND:
    assert track[s.vc] = SECOND_OUT "flit overtook an older flit of its VC";
    track[s.vc] := FREE;
  else
  end;
end;

procedure clear_stage(var s: stage_t);
begin
  s.valid := false;
  undefine s.vc;
  undefine s.mark;
end;

procedure free_entry(v: vc_t; s: slot_t);
begin
  assert entry[v][s].held "entry freed twice";
  entry[v][s].held := false;
  undefine entry[v][s].route;
  undefine entry[v][s].mark;
  head[v] := slot_after(head[v], 1);
  count[v] := count[v] - 1;
  if FOLLOW_WAIT = 0 then
    assert pending[v] < DEPTH "pending return beyond depth";
    pending[v] := pending[v] + 1;
  end;
end;

function action_kind(a: action_t): kind_t;
begin
  switch a
  case PLAIN_S, FIRST_S, SECOND_S, NO_CREDIT: return STRAIGHT;
  case PLAIN_T, FIRST_T, SECOND_T: return TURN;
  else return BAD;
  end;
end;

function action_mark(a: action_t): mark_t;
begin
  switch a
  case FIRST_S, FIRST_T: return FIRST;
  case SECOND_S, SECOND_T: return SECOND;
  else return UNMARKED;
  end;
end;

function next_credit(): vc_choice_t;
var first: vc_t;
begin
  first := 0;
  if credit_reg.valid then first := (credit_reg.vc + 1) % NUM_VCS; end;
  for i: vc_t do
    if pending[(first + i) % NUM_VCS] > 0 then return (first + i) % NUM_VCS; end;
  end;
  return NUM_VCS;
end;

procedure cycle(send: vc_choice_t; action: action_t; ok: 0..3; rival: rival_t);
var
  kind: kind_t;
  mark: mark_t;
  rogue: boolean;
  credit: vc_choice_t;
  bypass: boolean;
  buffered: boolean;
  pick: vc_t;
  target: output_t;
  ours: 0..2;
  won: boolean;
  new_bypass: stage_t;
  new_read: stage_t;
  s: slot_t;
  marked_head_waits: boolean;
begin
  kind := action_kind(action);
  mark := action_mark(action);
  rogue := action = NO_CREDIT | action = NO_CREDIT_BAD;
  credit := next_credit();

  -- input stage
  buffered := buffered_candidate(ok);
  bypass := bypass_candidate(ok);
  pick := candidate_vc(ok);
  target := candidate_target(ok);
  if bypass then
    ours := 1;
  elsif age[pick] = AGE_LIMIT then
    ours := 2;
  else
    ours := 0;
  end;

  -- output stage
  won := false;
  if FOLLOW_WAIT = 0 then
    won := rival = NO_RIVAL;
  elsif buffered | bypass then
    if rival = NO_RIVAL then
      won := true;
    elsif rival_output(rival) != target then
      won := true;
    elsif ours != rival_class(rival) then
      won := ours > rival_class(rival);
    else
      won := !rival_first[target];
    end;
    if rival != NO_RIVAL then rival_first[target] := won; end;
    if rival = RIVAL_BUFFERED_S | rival = RIVAL_BUFFERED_T then
      if !won then
        rival_age := 0;
      elsif rival_age < AGE_LIMIT then
        rival_age := rival_age + 1;
      end;
    end;
  end;
  if buffered & FOLLOW_WAIT = 1 then
    if won then
      age[pick] := 0;
    elsif age[pick] < AGE_LIMIT then
      age[pick] := age[pick] + 1;
    end;
  end;

  -- wait of the first marked flit while it is an eligible head
  marked_head_waits := false;
  for v: vc_t do
    if head_requests(ok, v) then
      if entry[v][head[v]].mark = FIRST & !(buffered & won & pick = v) then
        marked_head_waits := true;
      end;
    end;
  end;

  -- crossbar input register
  assert !(bypass_reg.valid & read_reg.valid) "two flits for one crossbar input";
  if FOLLOW_WAIT = 0 then
    if bypass_reg.valid then deliver(bypass_reg); end;
    if read_reg.valid then deliver(read_reg); end;
  end;
  clear_stage(new_bypass);
  clear_stage(new_read);

  -- buffered grant: SRAM read and release at the grant edge
  if buffered & won then
    s := head[pick];
    new_read.valid := true;
    new_read.vc := pick;
    new_read.mark := entry[pick][s].mark;
    if entry[pick][s].mark = FIRST then wait := 0; end;
    if FOLLOW_WAIT = 1 then
      -- only the wait is followed, so the marked flit is let go at its grant
      if entry[pick][s].mark = FIRST then track[pick] := FREE; end;
      undefine new_read.vc;
      undefine new_read.mark;
    end;
    free_entry(pick, s);
    vc_pointer := (pick + 1) % NUM_VCS;
  end;

  -- RX stage: drop, or write alongside the bypass
  if rx.valid then
    if count[rx.vc] + (buffered & won & pick = rx.vc ? 1 : 0) = DEPTH then
      assert !rx.credited "credited flit found its VC full";
    elsif rx.kind = BAD then
      assert pending[rx.vc] < DEPTH "pending return beyond depth";
      pending[rx.vc] := pending[rx.vc] + 1;
    else
      s := slot_after(head[rx.vc], count[rx.vc]);
      assert !entry[rx.vc][s].held "entry written while occupied";
      entry[rx.vc][s].held := true;
      entry[rx.vc][s].route := (rx.kind = STRAIGHT ? OUT_STRAIGHT : OUT_TURN);
      entry[rx.vc][s].mark := rx.mark;
      count[rx.vc] := count[rx.vc] + 1;
      if bypass & won then
        new_bypass.valid := true;
        new_bypass.vc := rx.vc;
        new_bypass.mark := rx.mark;
        if FOLLOW_WAIT = 1 then
          if rx.mark = FIRST then track[rx.vc] := FREE; end;
          undefine new_bypass.vc;
          undefine new_bypass.mark;
        end;
        free_entry(rx.vc, s);
      end;
    end;
  end;

  bypass_reg := new_bypass;
  read_reg := new_read;

  if marked_head_waits & FOLLOW_WAIT = 1 then
    assert wait < WAIT_BOUND "buffered flit waited past the age guard's bound";
    wait := wait + 1;
  end;

  -- credit return, one per cycle
  if credit_reg.valid then
    assert avail[credit_reg.vc] < DEPTH "credit beyond the receiver's depth";
    avail[credit_reg.vc] := avail[credit_reg.vc] + 1;
  end;
  if credit != NUM_VCS then
    pending[credit] := pending[credit] - 1;
    credit_reg.valid := true;
    credit_reg.vc := credit;
  else
    clear_stage(credit_reg);
  end;
  undefine credit_reg.mark;

  -- sender: a credited flit, or a flit without credit that meets a full VC
  rx.valid := false;
  if send != NUM_VCS then
    if rogue then
      if count[send] = DEPTH then
        rx.valid := true;
        rx.credited := false;
      end;
    else
      if FOLLOW_WAIT = 0 then avail[send] := avail[send] - 1; end;
      rx.valid := true;
      rx.credited := true;
      -- the first marked flit may have left in this same cycle
      switch mark
      case FIRST: track[send] := FIRST_OUT;
      case SECOND:
        if track[send] = FREE then track[send] := SECOND_OUT; else track[send] := BOTH_OUT; end;
      else
      end;
    end;
  end;
  if rx.valid then
    rx.vc := send;
    rx.kind := kind;
    rx.mark := mark;
  else
    undefine rx;
    rx.valid := false;
  end;
end;

-- credit flags and the competing request are chosen first, to keep the rule count per state low
ruleset ok: 0..3; rival: rival_t do
  rule "credit flags and competing request"
    !chosen
    & credit_flags_matter(ok)
    & (FOLLOW_WAIT = 0 | STEADY_CREDIT = 0 | !marked_head(0) | credit_ok(ok, 0))
    & (rival = NO_RIVAL
       | (buffered_candidate(ok) | bypass_candidate(ok))
         & rival_output(rival) = candidate_target(ok))
  ==>
  begin
    chosen := true;
    chosen_ok := ok;
    chosen_rival := rival;
  end;
end;

-- marked flits travel on VC 0 only, VC 1 is its mirror image under the VC pointer
ruleset send: vc_choice_t; action: action_t do
  rule "clock"
    chosen
    & (send = NUM_VCS
         ? action = PLAIN_S
         : (action = NO_CREDIT | action = NO_CREDIT_BAD
              ? count[send] = DEPTH & FOLLOW_WAIT = 0
              : (action = BAD_ROUTE
                   ? avail[send] > 0 & FOLLOW_WAIT = 0
                   : (FOLLOW_WAIT = 0 ? avail[send] > 0 : room_after_rx(send))
                     & (action_mark(action) = UNMARKED
                        | send = 0
                          & (action_mark(action) = FIRST
                               ? track[0] = FREE
                               : track[0] = FIRST_OUT & FOLLOW_WAIT = 0)))))
  ==>
  begin
    cycle(send, action, chosen_ok, chosen_rival);
    chosen := false;
    undefine chosen_ok;
    undefine chosen_rival;
  end;
end;

startstate "input port leaves reset"
begin
  for v: vc_t do
    avail[v] := 0;
    for s: slot_t do
      entry[v][s].held := false;
      undefine entry[v][s].route;
      undefine entry[v][s].mark;
    end;
    head[v] := 0;
    count[v] := 0;
    pending[v] := DEPTH;
    track[v] := FREE;
  end;
  clear_stage(credit_reg);
  undefine rx;
  rx.valid := false;
  vc_pointer := 0;
  for o: output_t do rival_first[o] := false; end;
  for v: vc_t do age[v] := 0; end;
  rival_age := 0;
  clear_stage(bypass_reg);
  clear_stage(read_reg);
  wait := 0;
  chosen := false;
  undefine chosen_ok;
  undefine chosen_rival;
end;

function held_entries(v: vc_t): count_t;
var n: count_t;
begin
  n := 0;
  for s: slot_t do
    if entry[v][s].held then n := n + 1; end;
  end;
  return n;
end;

invariant "queue count matches held entries"
  forall v: vc_t do held_entries(v) = count[v] end;

invariant "credits conserved"
  FOLLOW_WAIT = 1
  | forall v: vc_t do
    avail[v]
    + (rx.valid ? (rx.vc = v & rx.credited ? 1 : 0) : 0)
    + count[v] + pending[v]
    + (credit_reg.valid ? (credit_reg.vc = v ? 1 : 0) : 0)
    = DEPTH
  end;
