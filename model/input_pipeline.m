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

  -- allocator age rule in the wait run: 0 is the rule of releases 1.0 to 1.2 (a loss count per
  -- VC head, aged requests ordered by the output pointer), 1 is the first rule of release 1.3
  -- (one refusal count per input that ages one VC at a time in rotation, the aged head first at
  -- the input stage, aged requests ordered by an aged pointer per output), 2 is the revised rule
  -- of release 1.3 (a refusal count per head, aged heads first at the input stage, the first
  -- waiting input first among aged requests)
  AGED_ORDER: 0;

  -- 0 leaves the credit flags free; N > 0 gives a VC head a credit at least once in every N
  -- cycles in which it is a head
  CREDIT_GAP: 0;

  -- the heads that CREDIT_GAP holds for: 1 every head of this input, 0 only the marked head and
  -- the head of this input's aged VC, or with AGED_ORDER = 2 the aged heads that route to the
  -- marked head's output (a weaker hypothesis)
  GAP_EVERY_HEAD: 1;

  -- 0 counts the wait in the cycles in which the marked head can request, 1 in every cycle in
  -- which it is a head
  WAIT_EVERY_CYCLE: 0;

  -- 1 stops following the marked flit once its input waits at the marked head's output and holds
  -- a second aged head, which the 1.3 bound excludes; 0 follows it to its grant
  ONE_AGED_HEAD: 0;

  -- 1 runs the wait run compactly: a cycle is one rule, so only the states between cycles are
  -- stored, each queue keeps its head in slot 0, the crossbar input register is checked at the
  -- grant edge and kept empty, and nothing is sent on VC 0 behind the marked flit, which can
  -- neither request nor bypass before the marked flit is granted
  COMPACT: 0;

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
  -- loss count of each head, and with AGED_ORDER = 2 its refusal count
  age: array [vc_t] of 0..AGE_LIMIT;
  rival_age: 0..AGE_LIMIT;

  -- release 1.3 age rule: this input's refusal count, aged flag and last aged VC
  refusals: 0..AGE_LIMIT - 1;
  aged: boolean;
  aged_vc: vc_t;

  -- release 1.3 age rules: the competing input's one buffered head (present, route), its
  -- refusal count and aged flag
  rival_head: boolean;
  rival_route: output_t;
  rival_refusals: 0..AGE_LIMIT - 1;
  rival_aged: boolean;

  -- release 1.3 aged pointer per output: true when the competing input comes first from it
  rival_first_aged: array [output_t] of boolean;

  -- cycles in a row without credit of each VC's head
  gap: array [vc_t] of 0..CREDIT_GAP;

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
    if AGED_ORDER != 0 then
      if rival_aged then return 2; else return 0; end;
    end;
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

-- the round starts at the VC pointer, and with the first 1.3 rule at the aged VC while there is one
function round_start(): vc_t;
begin
  if AGED_ORDER = 1 & FOLLOW_WAIT = 1 then
    if aged then return aged_vc; end;
  end;
  return vc_pointer;
end;

function candidate_vc(ok: 0..3): vc_t;
begin
  if bypass_candidate(ok) then return rx.vc; end;
  if head_requests(ok, round_start()) then return round_start(); end;
  return (round_start() + 1) % NUM_VCS;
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

function has_candidate(ok: 0..3): boolean;
begin
  return buffered_candidate(ok) | bypass_candidate(ok);
end;

-- the competing request meets this input's request at one output
function contested(ok: 0..3; r: rival_t): boolean;
begin
  if r = NO_RIVAL then return false; end;
  if !has_candidate(ok) then return false; end;
  return rival_output(r) = candidate_target(ok);
end;

-- this input's aged head, with or without credit, routes to output o
function waits_at(o: output_t): boolean;
begin
  if AGED_ORDER = 2 then
    for v: vc_t do
      if count[v] > 0 & age[v] = AGE_LIMIT then
        if entry[v][head[v]].route = o then return true; end;
      end;
    end;
    return false;
  end;
  if !aged then return false; end;
  if count[aged_vc] = 0 then return false; end;
  return entry[aged_vc][head[aged_vc]].route = o;
end;

function rival_waits_at(o: output_t): boolean;
begin
  return rival_aged & rival_route = o;
end;

-- release 1.3: the first waiting input at or after the aged pointer
function first_waiting_ours(o: output_t): boolean;
begin
  return waits_at(o) & (!rival_first_aged[o] | !rival_waits_at(o));
end;

function first_waiting_rival(o: output_t): boolean;
begin
  return rival_waits_at(o) & (rival_first_aged[o] | !waits_at(o));
end;

-- the competing input requests the output that this input requests
function rival_allowed(ok: 0..3; r: rival_t): boolean;
begin
  if r = NO_RIVAL then return true; end;
  return contested(ok, r);
end;

function aged_heads(): 0..NUM_VCS;
var n: 0..NUM_VCS;
begin
  n := 0;
  for v: vc_t do
    if count[v] > 0 & age[v] = AGE_LIMIT then n := n + 1; end;
  end;
  return n;
end;

-- the heads that the credit gap holds for
function gap_applies(v: vc_t): boolean;
begin
  if count[v] = 0 then return false; end;
  if GAP_EVERY_HEAD = 1 | marked_head(v) then return true; end;
  if AGED_ORDER = 1 then return aged & aged_vc = v; end;
  if AGED_ORDER = 2 & age[v] = AGE_LIMIT then
    for u: vc_t do
      if marked_head(u) then return entry[v][head[v]].route = entry[u][head[u]].route; end;
    end;
  end;
  return false;
end;

-- the credit gap: a head that has had no credit for CREDIT_GAP - 1 cycles has it now
function gap_kept(ok: 0..3): boolean;
begin
  if CREDIT_GAP = 0 then return true; end;
  return forall v: vc_t do count[v] = 0 | gap[v] < CREDIT_GAP - 1 | credit_ok(ok, v) end;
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

-- buffered_candidate, bypass_candidate, candidate_vc and candidate_target in one pass
procedure input_stage(ok: 0..3; var buffered: boolean; var bypass: boolean; var pick: vc_t;
                      var target: output_t);
var
  can: array [vc_t] of boolean;
  eligible: array [vc_t] of boolean;
  any: boolean;
  any_aged: boolean;
  start: vc_t;
begin
  for v: vc_t do can[v] := count[v] > 0 & credit_ok(ok, v); end;
  any := exists v: vc_t do can[v] end;
  any_aged := AGED_ORDER = 2 & exists v: vc_t do can[v] & age[v] = AGE_LIMIT end;
  for v: vc_t do eligible[v] := can[v] & (!any_aged | age[v] = AGE_LIMIT); end;
  bypass := false;
  if rx.valid then
    if rx.kind = STRAIGHT then bypass := count[rx.vc] = 0 & credit_ok(ok, rx.vc); end;
  end;
  if HEADS_FIRST = 1 then
    buffered := any;
    bypass := !any & bypass;
  else
    buffered := !bypass & any;
  end;
  start := round_start();
  if bypass then
    pick := rx.vc;
  elsif eligible[start] then
    pick := start;
  else
    pick := (start + 1) % NUM_VCS;
  end;
  if buffered then
    target := entry[pick][head[pick]].route;
  else
    target := OUT_STRAIGHT;
  end;
end;

-- one cycle from the input stage's choice
procedure cycle_from(send: vc_choice_t; action: action_t; ok: 0..3; rival: rival_t;
                     buffered: boolean; bypass: boolean; pick: vc_t; target: output_t);
var
  kind: kind_t;
  mark: mark_t;
  rogue: boolean;
  credit: vc_choice_t;
  ours: 0..2;
  won: boolean;
  new_bypass: stage_t;
  new_read: stage_t;
  s: slot_t;
  marked_head_waits: boolean;
  rival_won: boolean;
  contest: boolean;
  rival_buffered: boolean;
  refused: boolean;
  anyone_waits: boolean;
  had_head: array [vc_t] of boolean;
  advanced: array [vc_t] of boolean;
  gap_held: array [vc_t] of boolean;
  rotated: array [slot_t] of entry_t;
begin
  kind := action_kind(action);
  mark := action_mark(action);
  rogue := action = NO_CREDIT | action = NO_CREDIT_BAD;
  credit := next_credit();

  if bypass then
    ours := 1;
  elsif AGED_ORDER = 1 ? aged & pick = aged_vc : age[pick] = AGE_LIMIT then
    ours := 2;
  else
    ours := 0;
  end;

  -- output stage
  contest := (buffered | bypass) & rival != NO_RIVAL;
  if contest then contest := rival_output(rival) = target; end;
  if FOLLOW_WAIT = 0 then
    won := rival = NO_RIVAL;
  elsif !(buffered | bypass) then
    won := false;
  elsif !contest then
    won := true;
  elsif ours != rival_class(rival) then
    won := ours > rival_class(rival);
  elsif AGED_ORDER = 1 & ours = 2 then
    won := !rival_first_aged[target];
  elsif AGED_ORDER = 2 & ours = 2 then
    -- with one competing input both aged requests wait at this output, so one of them is the
    -- first waiting input and the output pointer never breaks an aged tie
    assert first_waiting_ours(target) | first_waiting_rival(target)
      "aged tie without a first waiting input";
    won := first_waiting_ours(target);
  else
    won := !rival_first[target];
  end;
  rival_won := rival != NO_RIVAL & !(contest & won);
  for v: vc_t do
    had_head[v] := count[v] > 0;
    advanced[v] := buffered & won & pick = v;
    gap_held[v] := gap_applies(v);
  end;
  if FOLLOW_WAIT = 1 & AGED_ORDER = 0 then
    if buffered | bypass then
      if rival != NO_RIVAL then rival_first[target] := won; end;
      if rival = RIVAL_BUFFERED_S | rival = RIVAL_BUFFERED_T then
        if !won then
          rival_age := 0;
        elsif rival_age < AGE_LIMIT then
          rival_age := rival_age + 1;
        end;
      end;
    end;
    if buffered then
      if won then
        age[pick] := 0;
      elsif age[pick] < AGE_LIMIT then
        age[pick] := age[pick] + 1;
      end;
    end;
  end;
  if FOLLOW_WAIT = 1 & AGED_ORDER != 0 then
    -- the output pointer moves when both inputs request the output, the aged pointer when the
    -- first waiting input is granted with its aged head
    rival_buffered := rival = RIVAL_BUFFERED_S | rival = RIVAL_BUFFERED_T;
    if contest then rival_first[target] := won; end;
    if buffered & won & ours = 2 then
      if first_waiting_ours(target) then rival_first_aged[target] := true; end;
    end;
    if rival_won & rival_buffered & rival_aged then
      if first_waiting_rival(rival_route) then rival_first_aged[rival_route] := false; end;
    end;

    -- this input's refusal count: a head that can request and is not granted is refused
    refused := exists v: vc_t do head_requests(ok, v) & !advanced[v] end;
    anyone_waits := exists v: vc_t do had_head[v] & !advanced[v] end;
    if AGED_ORDER = 2 then
      for v: vc_t do
        if advanced[v] then
          age[v] := 0;
        elsif head_requests(ok, v) & age[v] < AGE_LIMIT then
          age[v] := age[v] + 1;
        end;
      end;
    elsif aged then
      if advanced[aged_vc] | !had_head[aged_vc] then aged := false; end;
    elsif refused then
      if refusals = AGE_LIMIT - 1 then
        refusals := 0;
        aged := true;
        -- the first waiting VC in rotation after the last aged one
        if had_head[(aged_vc + 1) % NUM_VCS] & !advanced[(aged_vc + 1) % NUM_VCS] then
          aged_vc := (aged_vc + 1) % NUM_VCS;
        end;
        assert had_head[aged_vc] & !advanced[aged_vc] "aged VC without a waiting head";
      else
        refusals := refusals + 1;
      end;
    elsif !anyone_waits then
      refusals := 0;
    end;

    -- the competing input's one head: refused when it loses to this input
    if rival_head then
      if rival_won & rival_buffered then
        rival_head := false;
        undefine rival_route;
        rival_refusals := 0;
        rival_aged := false;
      elsif rival_buffered & !rival_aged then
        if rival_refusals = AGE_LIMIT - 1 then
          rival_refusals := 0;
          rival_aged := true;
        else
          rival_refusals := rival_refusals + 1;
        end;
      end;
    end;
  end;

  -- wait of the first marked flit while it is an eligible head
  marked_head_waits := false;
  for v: vc_t do
    if (WAIT_EVERY_CYCLE = 1 ? count[v] > 0 : head_requests(ok, v)) then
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
  if COMPACT = 1 then
    -- nothing in the wait run reads the crossbar input register, so it is checked here and kept empty
    assert !(bypass_reg.valid & read_reg.valid) "two flits for one crossbar input";
    clear_stage(bypass_reg);
    clear_stage(read_reg);
  end;

  -- the compact run keeps each queue's head in slot 0, so that a queue has one representation
  if COMPACT = 1 then
    for v: vc_t do
      if head[v] != 0 then
        for i: slot_t do
          rotated[i].held := entry[v][slot_after(head[v], i)].held;
          if rotated[i].held then
            rotated[i].route := entry[v][slot_after(head[v], i)].route;
            rotated[i].mark := entry[v][slot_after(head[v], i)].mark;
          else
            undefine rotated[i].route;
            undefine rotated[i].mark;
          end;
        end;
        for i: slot_t do
          entry[v][i].held := rotated[i].held;
          if rotated[i].held then
            entry[v][i].route := rotated[i].route;
            entry[v][i].mark := rotated[i].mark;
          else
            undefine entry[v][i].route;
            undefine entry[v][i].mark;
          end;
        end;
        head[v] := 0;
      end;
    end;
  end;

  -- cycles without credit of each VC's head, from 0 for a new head
  if CREDIT_GAP > 0 then
    for v: vc_t do
      if count[v] = 0 | !had_head[v] | advanced[v] | credit_ok(ok, v) | !gap_held[v] then
        gap[v] := 0;
      else
        gap[v] := gap[v] + 1;
      end;
    end;
  end;

  if marked_head_waits & FOLLOW_WAIT = 1 then
    assert wait < WAIT_BOUND "buffered flit waited past the age guard's bound";
    wait := wait + 1;
  end;

  -- outside the bound's hypothesis the marked flit is let go unchecked
  if ONE_AGED_HEAD = 1 & marked_head(0) then
    if waits_at(entry[0][head[0]].route) & aged_heads() > 1 then
      entry[0][head[0]].mark := UNMARKED;
      track[0] := FREE;
      wait := 0;
    end;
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

-- the environment's credit flags and competing request for the coming cycle
function env_allowed(ok: 0..3; rival: rival_t): boolean;
begin
  return credit_flags_matter(ok)
    & (FOLLOW_WAIT = 0 | STEADY_CREDIT = 0 | !marked_head(0) | credit_ok(ok, 0))
    & gap_kept(ok)
    & rival_allowed(ok, rival);
end;

-- the sender's flit for the coming cycle; marked flits travel on VC 0 only, VC 1 is its mirror
-- image under the VC pointer
function send_allowed(send: vc_choice_t; action: action_t): boolean;
begin
  return (send = NUM_VCS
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
                               : track[0] = FIRST_OUT & FOLLOW_WAIT = 0)))));
end;

procedure cycle(send: vc_choice_t; action: action_t; ok: 0..3; rival: rival_t);
var
  buffered: boolean;
  bypass: boolean;
  pick: vc_t;
  target: output_t;
begin
  input_stage(ok, buffered, bypass, pick, target);
  cycle_from(send, action, ok, rival, buffered, bypass, pick, target);
end;

-- credit flags and the competing request are chosen first, to keep the rule count per state low
ruleset ok: 0..3; rival: rival_t do
  rule "credit flags and competing request"
    !chosen
    & COMPACT = 0
    & env_allowed(ok, rival)
  ==>
  begin
    chosen := true;
    chosen_ok := ok;
    chosen_rival := rival;
  end;
end;

ruleset send: vc_choice_t; action: action_t do
  rule "clock"
    chosen
    & send_allowed(send, action)
  ==>
  begin
    cycle(send, action, chosen_ok, chosen_rival);
    chosen := false;
    undefine chosen_ok;
    undefine chosen_rival;
  end;
end;

-- compact run: the flit sent (0 none, 1 and 2 straight and turning on VC 0, 3 and 4 the same
-- marked, 5 and 6 straight and turning on VC 1), the competing request (0 none, 1 a bypass at the
-- output that this input requests, 2 its buffered head: with the 1.2 rule at that output, with
-- the 1.3 rules at the head's route, 3 with the 1.3 rules a new head when it has none) and the
-- credit flags, all in one rule. A new head requests in its first cycle at the output that this
-- input requests: one that has not yet requested or lost, or that is granted alone at once, acts
-- as no head.
function compact_send(flit: 0..6): boolean;
begin
  switch flit
  case 0: return true;
  case 1, 2, 3, 4: return track[0] = FREE & room_after_rx(0);
  else return room_after_rx(1);
  end;
end;

-- credit_flags_matter, the steady credit and gap_kept
function compact_ok(ok: 0..3): boolean;
begin
  for v: vc_t do
    if count[v] = 0 then
      if !credit_ok(ok, v) then
        if !rx.valid then return false; end;
        if rx.vc != v | rx.kind != STRAIGHT then return false; end;
      end;
    elsif !credit_ok(ok, v) then
      if v = 0 & STEADY_CREDIT = 1 then
        if entry[0][head[0]].mark = FIRST then return false; end;
      end;
      if CREDIT_GAP > 0 then
        if gap[v] = CREDIT_GAP - 1 & gap_applies(v) then return false; end;
      end;
    end;
  end;
  return true;
end;

function compact_candidate(ok: 0..3): boolean;
begin
  for v: vc_t do
    if count[v] > 0 & credit_ok(ok, v) then return true; end;
  end;
  if !rx.valid then return false; end;
  return rx.kind = STRAIGHT & count[rx.vc] = 0 & credit_ok(ok, rx.vc);
end;

function compact_allowed(flit: 0..6; rv: 0..3; ok: 0..3): boolean;
begin
  if !compact_send(flit) then return false; end;
  switch rv
  case 2: if AGED_ORDER != 0 & !rival_head then return false; end;
  case 3: if AGED_ORDER = 0 | rival_head then return false; end;
  else
  end;
  if !compact_ok(ok) then return false; end;
  if rv = 0 | rv = 2 & AGED_ORDER != 0 then return true; end;
  return compact_candidate(ok);
end;

procedure compact_cycle(flit: 0..6; rv: 0..3; ok: 0..3);
var
  buffered: boolean;
  bypass: boolean;
  pick: vc_t;
  target: output_t;
  rival: rival_t;
begin
  input_stage(ok, buffered, bypass, pick, target);
  if rv = 3 then
    rival_head := true;
    rival_route := target;
  end;
  switch rv
  case 0: rival := NO_RIVAL;
  case 1: rival := (target = OUT_STRAIGHT ? RIVAL_BYPASS_S : RIVAL_BYPASS_T);
  else
    if AGED_ORDER != 0 then
      rival := (rival_route = OUT_STRAIGHT ? RIVAL_BUFFERED_S : RIVAL_BUFFERED_T);
    else
      rival := (target = OUT_STRAIGHT ? RIVAL_BUFFERED_S : RIVAL_BUFFERED_T);
    end;
  end;
  switch flit
  case 0: cycle_from(NUM_VCS, PLAIN_S, ok, rival, buffered, bypass, pick, target);
  case 1: cycle_from(0, PLAIN_S, ok, rival, buffered, bypass, pick, target);
  case 2: cycle_from(0, PLAIN_T, ok, rival, buffered, bypass, pick, target);
  case 3: cycle_from(0, FIRST_S, ok, rival, buffered, bypass, pick, target);
  case 4: cycle_from(0, FIRST_T, ok, rival, buffered, bypass, pick, target);
  case 5: cycle_from(1, PLAIN_S, ok, rival, buffered, bypass, pick, target);
  else cycle_from(1, PLAIN_T, ok, rival, buffered, bypass, pick, target);
  end;
end;

-- one parameter, and a single instance outside the compact run, to keep the rule cheap to skip
ruleset c: 0..COMPACT * 111 do
  rule "cycle"
    COMPACT = 1 & compact_allowed(c / 16, c / 4 % 4, c % 4)
  ==>
  begin
    compact_cycle(c / 16, c / 4 % 4, c % 4);
  end;
end;

startstate "input port leaves reset"
begin
  -- the competing input of the 1.3 rules chooses its head only in the compact run's rule
  assert !(AGED_ORDER != 0 & FOLLOW_WAIT = 1 & COMPACT = 0) "the 1.3 wait run needs COMPACT = 1";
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
  refusals := 0;
  aged := false;
  aged_vc := NUM_VCS - 1;
  rival_head := false;
  undefine rival_route;
  rival_refusals := 0;
  rival_aged := false;
  for o: output_t do rival_first_aged[o] := false; end;
  for v: vc_t do gap[v] := 0; end;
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
