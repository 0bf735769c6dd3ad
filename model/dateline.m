-- the even express ring of an X ring of 8 (x = 0, 2, 4, 6) with one buffer per dateline class per link

const
  X_SIZE: 8;
  NODES: 4;
  FLITS: 4;

  -- 1 wraps on every hop whose neighbour lies below the own coordinate,
  -- 0 wraps only from the highest coordinate to 0
  WRAP_EVERY_LINK: 1;

  -- 1 starts every injected flit in class 0, 0 keeps the dateline bit of inj_vc
  INJECT_CLASS_ZERO: 1;

type
  node_t: 0..NODES - 1;
  flit_t: 0..FLITS - 1;
  class_t: 0..1;
  place_t: enum { AT_SOURCE, ON_LINK, EJECTED };

  flit_state_t: record
    place: place_t;
    link: node_t;
    class: class_t;
  end;

var
  flit: array [flit_t] of flit_state_t;
  inject_bit: array [flit_t] of class_t;

-- flit i travels from express node i to node i + 2, two express X+ hops (X+ on the tie)
function source(f: flit_t): node_t;
begin
  return f;
end;

function destination(f: flit_t): node_t;
begin
  return (f + 2) % NODES;
end;

function x_of(n: node_t): 0..X_SIZE - 1;
begin
  return 2 * n;
end;

-- express X+ hop out of node n
function wraps(n: node_t): class_t;
var here: 0..X_SIZE - 1;
    next: 0..X_SIZE - 1;
begin
  here := x_of(n);
  next := (here + 2) % X_SIZE;
  if WRAP_EVERY_LINK = 1 then
    return (next < here ? 1 : 0);
  else
    return (here = X_SIZE - 1 & next = 0 ? 1 : 0);
  end;
end;

function buffer_free(l: node_t; c: class_t): boolean;
begin
  return forall f: flit_t do
           !(flit[f].place = ON_LINK & flit[f].link = l & flit[f].class = c)
         end;
end;

function first_class(f: flit_t): class_t;
begin
  if INJECT_CLASS_ZERO = 1 then
    return wraps(source(f));
  else
    return (inject_bit[f] = 1 | wraps(source(f)) = 1 ? 1 : 0);
  end;
end;

-- the flit stays on the express ring in the same direction, so it keeps its class
function next_class(f: flit_t): class_t;
var n: node_t;
begin
  n := (flit[f].link + 1) % NODES;
  return (flit[f].class = 1 | wraps(n) = 1 ? 1 : 0);
end;

function can_move(f: flit_t): boolean;
var n: node_t;
begin
  switch flit[f].place
  case AT_SOURCE:
    return buffer_free(source(f), first_class(f));
  case ON_LINK:
    n := (flit[f].link + 1) % NODES;
    return n = destination(f) | buffer_free(n, next_class(f));
  else
    return false;
  end;
end;

ruleset f: flit_t do
  rule "inject"
    flit[f].place = AT_SOURCE & can_move(f)
  ==>
  begin
    flit[f].class := first_class(f);
    flit[f].place := ON_LINK;
    flit[f].link := source(f);
  end;

  rule "forward or eject"
    flit[f].place = ON_LINK & can_move(f)
  ==>
  var n: node_t;
  begin
    n := (flit[f].link + 1) % NODES;
    if n = destination(f) then
      flit[f].place := EJECTED;
      undefine flit[f].link;
      undefine flit[f].class;
    else
      flit[f].class := next_class(f);
      flit[f].link := n;
    end;
  end;
end;

-- the dateline bit that inj_vc carries is free for every flit
ruleset b0: class_t; b1: class_t; b2: class_t; b3: class_t do
  startstate "four flits wait at their sources"
  begin
    inject_bit[0] := b0;
    inject_bit[1] := b1;
    inject_bit[2] := b2;
    inject_bit[3] := b3;
    for f: flit_t do
      flit[f].place := AT_SOURCE;
      undefine flit[f].link;
      undefine flit[f].class;
    end;
  end;
end;

invariant "no deadlock"
  (forall f: flit_t do flit[f].place = EJECTED end)
  | (exists f: flit_t do can_move(f) end);
