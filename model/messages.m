-- Request, grant, credit, tag and response messages of one channel, reduced size

const
  TILES: 2;
  COMMANDS: 2;
  ELEMENTS: 2;
  ADDRESSES: 1;
  TAGS: 2;
  CREDITS: 2;
  PORTS: 2;

type
  tile_t: 0..TILES-1;
  cid_t: 0..COMMANDS-1;
  elem_t: 0..ELEMENTS-1;
  length_t: 1..ELEMENTS;
  addr_t: 0..ADDRESSES-1;
  tag_t: 0..TAGS-1;
  port_t: 0..PORTS-1;
  credit_t: 0..CREDITS;
  slot_t: 0..CREDITS-1;

  phase_t: enum { Waiting, InFlight, Granted };
  answer_t: enum { NoAnswer, Grant, Refusal };

  element_r: record
    phase: phase_t;
    addr: addr_t;
    queued: boolean;
  end;

  -- top's copy of a dispatched command; age 0 is the oldest
  command_r: record
    valid: boolean;
    store: boolean;
    length: length_t;
    age: cid_t;
    element: array [elem_t] of element_r;
    done: array [tile_t] of boolean;
  end;

  -- tile request register and the arbiter's answer to it
  port_r: record
    valid: boolean;
    cid: cid_t;
    elem: elem_t;
    answer: answer_t;
  end;

  queue_r: record
    tag: tag_t;
    addr: addr_t;
    store: boolean;
  end;

var
  command: array [cid_t] of command_r;
  held: array [tile_t] of array [cid_t] of boolean;
  done_message: array [tile_t] of array [cid_t] of boolean;
  port: array [tile_t] of array [port_t] of port_r;

  credits: credit_t;
  outstanding: array [tag_t] of boolean;
  queue: array [slot_t] of queue_r;
  queue_length: credit_t;
  credit_returns: credit_t;
  response: array [tag_t] of boolean;
  stale_response: array [tag_t] of boolean;
  resets_over: boolean;


-- helpers

function tile_of(e: elem_t): tile_t;
begin
  return e % TILES;
end;

function valid_count(): cid_t;
var n: 0..COMMANDS;
begin
  n := 0;
  for c: cid_t do
    if command[c].valid then n := n + 1; end;
  end;
  return n;
end;

function in_command(c: cid_t; e: elem_t): boolean;
begin
  return command[c].valid & e < command[c].length;
end;

function stale_pending(): boolean;
begin
  return exists t: tag_t do stale_response[t] endexists;
end;

function idle(): boolean;
begin
  return (forall c: cid_t do !command[c].valid endforall)
       & (forall t: tag_t do !outstanding[t] & !response[t] endforall)
       & queue_length = 0
       & credit_returns = 0
       & !stale_pending();
end;

procedure clear_command(c: cid_t);
begin
  undefine command[c];
  command[c].valid := false;
end;

procedure clear_port(t: tile_t; p: port_t);
begin
  undefine port[t][p];
  port[t][p].valid := false;
end;

-- Requests to one address must reach the queue in command order when either
-- access is a store. Checked as each grant enters the queue.
procedure check_order(c: cid_t; e: elem_t);
var a: addr_t;
begin
  a := command[c].element[e].addr;
  for other: cid_t do
    if other != c & command[other].valid then
      if command[other].age < command[c].age
         & (command[other].store | command[c].store) then
        for oe: elem_t do
          if oe < command[other].length then
            if command[other].element[oe].addr = a
               & !command[other].element[oe].queued then
              error "younger access to one address queued ahead of an older one";
            end;
          end;
        end;
      end;
    end;
  end;
end;

procedure reset_core();
begin
  for c: cid_t do
    clear_command(c);
  end;
  for t: tile_t do
    for c: cid_t do
      held[t][c] := false;
      done_message[t][c] := false;
    end;
    for p: port_t do
      clear_port(t, p);
    end;
  end;
  credits := CREDITS;
  for t: tag_t do
    outstanding[t] := false;
    stale_response[t] := stale_response[t] | response[t];
    response[t] := false;
  end;
  undefine queue;
  queue_length := 0;
  credit_returns := 0;
end;


startstate "reset"
begin
  for t: tag_t do
    response[t] := false;
    stale_response[t] := false;
  end;
  resets_over := false;
  reset_core();
end;


-- vector issue and dispatch

ruleset store: boolean; length: length_t; a0: addr_t; a1: addr_t do
  rule "dispatch"
    valid_count() < COMMANDS
    & (store -> valid_count() = 0)
    & !(exists c: cid_t do command[c].valid & command[c].store endexists)
  ==>
  var slot: cid_t;
  begin
    slot := 0;
    while command[slot].valid do slot := slot + 1; end;

    command[slot].valid := true;
    command[slot].store := store;
    command[slot].length := length;
    command[slot].age := valid_count() - 1;
    for e: elem_t do
      if e < length then
        command[slot].element[e].phase := Waiting;
        command[slot].element[e].addr := (e = 0 ? a0 : a1);
        command[slot].element[e].queued := false;
      end;
    end;
    for t: tile_t do
      command[slot].done[t] := false;
      assert !held[t][slot] & !done_message[t][slot] "command slot reused while a tile holds it";
      held[t][slot] := true;
    end;
  end;
end;


-- tiles

ruleset c: cid_t; e: elem_t; p: port_t do
  rule "tile picks"
    in_command(c, e)
    & command[c].element[e].phase = Waiting
    & !port[tile_of(e)][p].valid
  ==>
  begin
    assert held[tile_of(e)][c] "pick from a command the tile does not hold";
    command[c].element[e].phase := InFlight;
    port[tile_of(e)][p].valid := true;
    port[tile_of(e)][p].cid := c;
    port[tile_of(e)][p].elem := e;
    port[tile_of(e)][p].answer := NoAnswer;
  end;
end;

ruleset t: tile_t; p: port_t do
  rule "tile takes answer"
    port[t][p].valid & port[t][p].answer != NoAnswer
  ==>
  var c: cid_t; e: elem_t;
  begin
    c := port[t][p].cid;
    e := port[t][p].elem;
    if !in_command(c, e) | tile_of(e) != t then
      error "answer for an element the tile does not hold";
    end;
    if command[c].element[e].phase != InFlight then
      error "answer for an element that is not in flight";
    end;
    if port[t][p].answer = Grant then
      command[c].element[e].phase := Granted;
    else
      command[c].element[e].phase := Waiting;
    end;
    clear_port(t, p);
  end;
end;

ruleset t: tile_t; c: cid_t do
  rule "tile reports command done"
    held[t][c]
    & forall e: elem_t do
        (e < command[c].length & tile_of(e) = t) -> command[c].element[e].phase = Granted
      endforall
  ==>
  begin
    held[t][c] := false;
    done_message[t][c] := true;
  end;
end;


-- top

ruleset t: tile_t; c: cid_t do
  rule "top takes command done"
    done_message[t][c]
  ==>
  var age: cid_t;
  begin
    done_message[t][c] := false;
    if !command[c].valid | command[c].done[t] then
      error "command done that the top does not expect";
    end;
    command[c].done[t] := true;

    if forall u: tile_t do command[c].done[u] endforall then
      age := command[c].age;
      clear_command(c);
      for other: cid_t do
        if command[other].valid & command[other].age > age then
          command[other].age := command[other].age - 1;
        end;
      end;
    end;
  end;
end;


-- channel arbiter

ruleset t: tile_t; p: port_t do
  -- A response from before a core reset can only arrive in the cycles after
  -- release in which ch_rsp_valid is ignored, so it never meets a grant.
  rule "arbiter grants"
    port[t][p].valid & port[t][p].answer = NoAnswer
    & credits > 0
    & (exists g: tag_t do !outstanding[g] endexists)
    & !stale_pending()
  ==>
  var tag: tag_t; c: cid_t; e: elem_t;
  begin
    c := port[t][p].cid;
    e := port[t][p].elem;
    tag := 0;
    while outstanding[tag] do tag := tag + 1; end;

    check_order(c, e);
    command[c].element[e].queued := true;
    assert !response[tag] "tag handed out while its response is on the way";

    outstanding[tag] := true;
    credits := credits - 1;
    queue[queue_length].tag := tag;
    queue[queue_length].addr := command[c].element[e].addr;
    queue[queue_length].store := command[c].store;
    queue_length := queue_length + 1;
    port[t][p].answer := Grant;
  end;

  rule "arbiter refuses"
    port[t][p].valid & port[t][p].answer = NoAnswer
  ==>
  begin
    port[t][p].answer := Refusal;
  end;
end;


-- channel controller

rule "controller serves head"
  queue_length > 0
==>
begin
  assert !response[queue[0].tag] "two live responses for one tag";
  response[queue[0].tag] := true;
  for s: slot_t do
    if s < CREDITS - 1 then
      queue[s] := queue[s + 1];
    end;
  end;
  undefine queue[CREDITS - 1];
  queue_length := queue_length - 1;
  credit_returns := credit_returns + 1;
end;

rule "credit returns"
  credit_returns > 0
==>
begin
  credit_returns := credit_returns - 1;
  if credits = CREDITS then
    error "credit returned above the limit";
  end;
  credits := credits + 1;
end;

ruleset t: tag_t do
  rule "response arrives"
    response[t]
  ==>
  begin
    response[t] := false;
    if !outstanding[t] then
      error "live response for a tag that is not outstanding";
    end;
    outstanding[t] := false;
  end;

  rule "stale response arrives"
    stale_response[t]
  ==>
  begin
    stale_response[t] := false;
    if outstanding[t] then
      error "stale response completes a live request";
    end;
  end;
end;


-- core reset

rule "core reset"
  !idle() & !resets_over
==>
begin
  reset_core();
end;

-- A reset always empties the unit, so drains are checked on paths where resets
-- have stopped.
rule "resets stop"
  !resets_over
==>
begin
  resets_over := true;
end;


-- ownership

invariant "tag held once"
  forall t: tag_t do
    outstanding[t] ->
      (response[t]
       | exists s: slot_t do s < queue_length & queue[s].tag = t endexists)
  endforall
  & forall s: slot_t do
      forall r: slot_t do
        (s < queue_length & r < queue_length & s != r) -> queue[s].tag != queue[r].tag
      endforall
    endforall
  & forall s: slot_t do
      s < queue_length -> (outstanding[queue[s].tag] & !response[queue[s].tag])
    endforall;

invariant "credits conserved"
  credits + queue_length + credit_returns = CREDITS;

invariant "ages distinct"
  forall c: cid_t do
    forall d: cid_t do
      (c != d & command[c].valid & command[d].valid) -> command[c].age != command[d].age
    endforall
  endforall;

liveness "drains to idle"
  resets_over & idle();
