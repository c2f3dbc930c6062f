-- Issue pipeline, bank timers and configuration ring handshake, cycle by cycle

const
  TILES: 2;
  ENTRIES: 1;
  BANKS: 1;
  TAGS: 1;
  MAX_BUSY: 6;
  -- tile sees a bank free when the arbiter's next timer value is at most this
  FREE_OFFSET: 2;
  -- fewest core edges between two ring edges
  CLOCK_RATIO: 2;
  RING_RESET_EDGES: 4;
  CORE_RESET_RING_EDGES: 4;
  DRAIN_ROUNDS: 24;

type
  tile_t: 0..TILES-1;
  entry_t: 0..ENTRIES-1;
  bank_t: 0..BANKS-1;
  busy_t: 0..MAX_BUSY;
  since_t: 0..MAX_BUSY+1;
  tag_count_t: 0..TAGS;
  ratio_t: 0..CLOCK_RATIO;

  phase_t: enum { Free, Ready, AtArbiter, AtGrant };

  entry_r: record
    phase: phase_t;
    bank: bank_t;
    store: boolean;
    granted: boolean;
  end;

  -- ring contents and active settings; Zero is a cleared ring
  setting_t: enum { ResetValue, Zero, ValueA };

  -- lane input per tile: 0 nothing, 1..BANKS an element to bank b-1, BANKS+1 command finished
  lane_t: 0..BANKS+1;
  -- requester that wins the channel, TILES*ENTRIES for none
  winner_t: 0..TILES*ENTRIES;
  ring_action_t: enum { RingIdle, Shift, Update };

type
  system_r: record
    -- tiles
    window: array [tile_t] of array [entry_t] of entry_r;
    command_active: array [tile_t] of boolean;
    command_store: boolean;
    command_setting: setting_t;
    tile_setting: array [tile_t] of setting_t;
    busy_view: array [bank_t] of boolean;

    -- arbiter
    timer: array [bank_t] of busy_t;
    busy_out: array [bank_t] of boolean;
    tags_out: tag_count_t;
    top_setting: setting_t;

    -- core side of the handshake and core reset
    core_reset: boolean;
    core_sync: 0..2;
    core_running: boolean;
    request_seen_1: boolean;
    request_seen: boolean;
    cfg_apply: boolean;
    applied: boolean;
    update_ack: boolean;

    -- ring side
    ring_reset: boolean;
    ring_sync: 0..2;
    ring_delay_released: boolean;
    ring_data_released: boolean;
    ring_data: setting_t;
    update_request: boolean;
    ack_seen_1: boolean;
    ack_seen: boolean;
    core_seen_1: boolean;
    core_seen: boolean;

    -- clocks and reset lengths
    core_edges: ratio_t;
    ring_reset_edges: 0..RING_RESET_EDGES;
    core_reset_edges: 0..CORE_RESET_RING_EDGES;

    -- checks
    since_grant: array [bank_t] of since_t;
    last_busy: array [bank_t] of busy_t;
    held_back: array [bank_t] of boolean;
    update_open: boolean;
    update_data: setting_t;
    ring_changed: boolean;
    update_cancelled: boolean;

  end;

var
  system: system_r;


-- settings

function load_busy(s: setting_t): busy_t;
begin
  switch s
    case ResetValue: return 4;
    case ValueA: return 1;
  else
    return 0;
  end;
end;

function store_busy(s: setting_t): busy_t;
begin
  switch s
    case ResetValue: return 6;
    case ValueA: return 2;
  else
    return 0;
  end;
end;


-- status

function tiles_idle(): boolean;
begin
  return forall t: tile_t do
           !system.command_active[t]
           & forall e: entry_t do system.window[t][e].phase = Free endforall
         endforall;
end;

function ring_flags_reset(): boolean;
begin
  return system.ring_sync < 2;
end;

function ring_busy(): boolean;
begin
  return ring_flags_reset() | !system.ring_data_released | system.update_request
         | system.ack_seen | !system.core_seen;
end;

function dispatch_hold(): boolean;
begin
  return (system.request_seen & !system.update_ack) | system.cfg_apply | system.applied;
end;

function requester(t: tile_t; e: entry_t): winner_t;
begin
  return t * ENTRIES + e;
end;

function unit_idle(): boolean;
begin
  return tiles_idle() & system.tags_out = 0;
end;

function eligible(t: tile_t; e: entry_t): boolean;
begin
  return system.window[t][e].phase = AtArbiter & system.timer[system.window[t][e].bank] = 0;
end;

function any_eligible(): boolean;
begin
  return exists t: tile_t do exists e: entry_t do eligible(t, e) endexists endexists;
end;

-- Choices of one core edge that the design can make: the arbiter grants one
-- eligible requester, or none when a credit or a tag is short, and a lane
-- writes only into a slot that was free at the start of the cycle.
function winner_allowed(winner: winner_t): boolean;
begin
  if winner = TILES*ENTRIES then
    return true;
  end;
  return system.tags_out < TAGS
         & exists t: tile_t do exists e: entry_t do
             requester(t, e) = winner & eligible(t, e)
           endexists endexists;
end;

function lane_allowed(t: tile_t; lane: lane_t): boolean;
begin
  return lane = 0
         | (system.command_active[t]
            & (lane = BANKS + 1
               | exists e: entry_t do system.window[t][e].phase = Free endexists));
end;

-- The ring data changes on the next ring edge, and that edge may come before
-- the next core edge.
function ring_may_change(): boolean;
begin
  return system.core_edges + 1 >= CLOCK_RATIO
         & ((!system.ring_data_released & system.ring_data != Zero)
            | (!ring_busy() & !ring_flags_reset()));
end;

-- Time since each bank's last grant; once past both timing checks the ghost
-- goes to one value.
procedure advance_since_grant();
begin
  for bank: bank_t do
    if system.since_grant[bank] < MAX_BUSY + 1 then
      system.since_grant[bank] := system.since_grant[bank] + 1;
    end;
    if system.since_grant[bank] > system.last_busy[bank] & system.since_grant[bank] >= 3 then
      system.since_grant[bank] := MAX_BUSY + 1;
      system.last_busy[bank] := 0;
    end;
  end;
end;

procedure free_entry(t: tile_t; e: entry_t);
begin
  undefine system.window[t][e];
  system.window[t][e].phase := Free;
end;

procedure clear_core();
begin
  for t: tile_t do
    for e: entry_t do
      free_entry(t, e);
    end;
    system.command_active[t] := false;
    system.tile_setting[t] := ResetValue;
  end;
  undefine system.command_setting;
  undefine system.command_store;
  for b: bank_t do
    system.timer[b] := 0;
    system.busy_out[b] := false;
    system.busy_view[b] := false;
    system.held_back[b] := false;
  end;
  system.tags_out := 0;
  system.top_setting := ResetValue;
  system.cfg_apply := false;
  system.applied := false;
  system.update_ack := false;
end;


startstate "power up in reset"
begin
  clear_core();
  for b: bank_t do
    system.since_grant[b] := MAX_BUSY + 1;
    system.last_busy[b] := 0;
  end;
  system.core_reset := true;
  system.core_sync := 0;
  system.core_running := false;
  system.request_seen_1 := false;
  system.request_seen := false;

  system.ring_reset := true;
  system.ring_sync := 0;
  system.ring_delay_released := false;
  system.ring_data_released := false;
  system.ring_data := Zero;
  system.update_request := false;
  system.ack_seen_1 := false;
  system.ack_seen := false;
  system.core_seen_1 := false;
  system.core_seen := false;

  system.core_edges := CLOCK_RATIO;
  system.ring_reset_edges := 0;
  system.core_reset_edges := 0;

  system.update_open := false;
  undefine system.update_data;
  system.ring_changed := false;
  system.update_cancelled := false;
end;


-- core clock edge while the core logic is held in reset

procedure core_edge_in_reset();
var was_released: boolean;
begin
  was_released := system.core_sync = 2;
  clear_core();
  advance_since_grant();
  system.request_seen := system.request_seen_1;
  system.request_seen_1 := system.update_request;
  if !system.core_reset & system.core_sync < 2 then
    system.core_sync := system.core_sync + 1;
  end;
  system.core_running := was_released;
  if system.core_edges < CLOCK_RATIO then system.core_edges := system.core_edges + 1; end;
end;

function core_edge_allowed(lane0: lane_t; lane1: lane_t; winner: winner_t;
                           tag_return: boolean; dispatch: 0..2): boolean;
begin
  return winner_allowed(winner)
         & (tag_return -> system.tags_out > 0)
         & (dispatch = 0
            -> lane_allowed(0, lane0) & lane_allowed(1, lane1))
         & (dispatch != 0
            -> lane0 = 0 & lane1 = 0 & !dispatch_hold()
               & forall t: tile_t do !system.command_active[t] endforall);
end;

procedure core_edge(lane0: lane_t; lane1: lane_t; winner: winner_t;
                    tag_return: boolean; dispatch: 0..2);
var
  next_window: array [tile_t] of array [entry_t] of entry_r;
  next_timer: array [bank_t] of busy_t;
  next_held: array [bank_t] of boolean;
  granted_any: boolean;
  written: boolean;
  picks: 0..2;
  lane: lane_t;
  b: bank_t;
  apply_next: boolean;
begin
  next_window := system.window;

  -- G: a grant frees its slot, a refusal is pickable next cycle
  for t: tile_t do
    for e: entry_t do
      if system.window[t][e].phase = AtGrant then
        if system.window[t][e].granted then
          undefine next_window[t][e];
          next_window[t][e].phase := Free;
        else
          next_window[t][e].phase := Ready;
          undefine next_window[t][e].granted;
        end;
      end;
    end;
  end;

  -- A: exact timer check, one grant per channel
  for bank: bank_t do
    next_timer[bank] := (system.timer[bank] = 0 ? 0 : system.timer[bank] - 1);
  end;
  granted_any := false;
  for t: tile_t do
    for e: entry_t do
      if system.window[t][e].phase = AtArbiter then
        b := system.window[t][e].bank;
        next_window[t][e].phase := AtGrant;
        if requester(t, e) = winner then
          if system.since_grant[b] <= system.last_busy[b] then
            error "grant inside the bank's busy time";
          end;
          next_window[t][e].granted := true;
          system.last_busy[b] := (system.window[t][e].store ? store_busy(system.top_setting) : load_busy(system.top_setting));
          next_timer[b] := system.last_busy[b];
          system.since_grant[b] := 0;
          granted_any := true;
        else
          next_window[t][e].granted := false;
          if system.timer[b] != 0 & system.since_grant[b] >= 3 then
            error "pick on a free view refused by a timer the view already showed";
          end;
        end;
      end;
    end;
  end;

  -- The tile held an entry back on its busy view, yet the bank was free
  -- and the channel had nothing to grant.
  for bank: bank_t do
    if system.held_back[bank] & system.timer[bank] = 0 & !any_eligible() & system.tags_out < TAGS then
      error "bank left idle by the late busy view";
    end;
  end;

  -- tags
  if granted_any then system.tags_out := system.tags_out + 1; end;
  if tag_return then system.tags_out := system.tags_out - 1; end;

  -- P: pick up to two of the oldest ready entries shown free
  for bank: bank_t do
    next_held[bank] := false;
  end;
  for t: tile_t do
    picks := 0;
    for e: entry_t do
      if system.window[t][e].phase = Ready then
        if system.busy_view[system.window[t][e].bank] then
          next_held[system.window[t][e].bank] := true;
        elsif picks < 2 then
          next_window[t][e].phase := AtArbiter;
          picks := picks + 1;
        end;
      end;
    end;
  end;

  -- lanes write into slots that were free at the start of the cycle
  for t: tile_t do
    lane := (t = 0 ? lane0 : lane1);
    if lane = BANKS + 1 then
      system.command_active[t] := false;
    elsif lane != 0 then
      if system.tile_setting[t] != system.command_setting then
        error "element hashed with settings other than its command's";
      end;
      written := false;
      for e: entry_t do
        if !written & system.window[t][e].phase = Free then
          next_window[t][e].phase := Ready;
          next_window[t][e].bank := lane - 1;
          next_window[t][e].store := system.command_store;
          written := true;
        end;
      end;
    end;
  end;
  system.window := next_window;
  if forall t: tile_t do !system.command_active[t] endforall then
    undefine system.command_store;
    undefine system.command_setting;
  end;

  -- busy bits: registered from the next timer value, again at the tile
  for bank: bank_t do
    system.busy_view[bank] := system.busy_out[bank];
    system.busy_out[bank] := next_timer[bank] > FREE_OFFSET;
    system.timer[bank] := next_timer[bank];
  end;
  advance_since_grant();
  system.held_back := next_held;

  -- dispatch
  if dispatch != 0 then
    for t: tile_t do
      system.command_active[t] := true;
    end;
    system.command_store := dispatch = 2;
    system.command_setting := system.top_setting;
  end;

  -- update handshake, core side
  apply_next := system.request_seen & !system.update_ack & !system.cfg_apply
                & !system.applied & unit_idle();
  if system.cfg_apply then
    if system.update_cancelled & !system.core_reset & system.core_sync = 2 then
      error "update cancelled by a core reset applied after the release";
    end;
    if system.ring_changed | system.ring_data != system.update_data then
      error "settings copied from ring data that changed after the update";
    end;
    if ring_may_change() then
      error "settings copied while the ring data can change";
    end;
    system.top_setting := system.ring_data;
    for t: tile_t do
      system.tile_setting[t] := system.ring_data;
    end;
  end;
  system.update_ack := system.request_seen & (system.update_ack | system.applied);
  system.applied := system.cfg_apply;
  system.cfg_apply := apply_next;
  system.request_seen := system.request_seen_1;
  system.request_seen_1 := system.update_request;

  -- core reset distribution
  system.core_running := system.core_sync = 2;
  if !system.core_reset & system.core_sync < 2 then
    system.core_sync := system.core_sync + 1;
  end;
  if system.core_edges < CLOCK_RATIO then system.core_edges := system.core_edges + 1; end;
end;

procedure ring_edge(action: ring_action_t);
var
  busy: boolean;
  flags_reset: boolean;
  shift: boolean;
  update: boolean;
begin
  busy := ring_busy();
  flags_reset := ring_flags_reset();
  shift := action = Shift;
  update := action = Update;

  -- ring data
  if !system.ring_data_released then
    if system.ring_data != Zero then system.ring_changed := true; end;
    system.ring_data := Zero;
  elsif shift & !busy then
    system.ring_data := ValueA;
    system.ring_changed := true;
  end;
  system.ring_data_released := system.ring_delay_released;
  system.ring_delay_released := !flags_reset;

  -- update request, cancelled by a core reset that the ring side sees
  if flags_reset | !system.core_seen then
    system.update_request := false;
  elsif system.update_request then
    system.update_request := !system.ack_seen;
  elsif update & !busy then
    system.update_request := true;
    system.update_open := true;
    system.update_data := system.ring_data;
    system.update_cancelled := system.core_reset | !system.core_running;
    system.ring_changed := false;
  end;

  -- synchronizers into the ring domain
  if flags_reset then
    system.ack_seen := false;
    system.ack_seen_1 := false;
    system.core_seen := false;
    system.core_seen_1 := false;
  else
    system.ack_seen := system.ack_seen_1;
    system.ack_seen_1 := system.update_ack;
    system.core_seen := system.core_seen_1;
    system.core_seen_1 := system.core_running;
  end;

  -- resets and clock ratio
  if !system.ring_reset & system.ring_sync < 2 then
    system.ring_sync := system.ring_sync + 1;
  end;
  if system.ring_reset & system.ring_reset_edges < RING_RESET_EDGES then
    system.ring_reset_edges := system.ring_reset_edges + 1;
  end;
  if system.core_reset & system.core_reset_edges < CORE_RESET_RING_EDGES then
    system.core_reset_edges := system.core_reset_edges + 1;
  end;
  system.core_edges := 0;

  -- ring_busy falling reports the update done, or cancelled after a core reset
  if system.update_open & !ring_busy() then
    if !system.update_cancelled
       & (system.top_setting != system.update_data
          | exists t: tile_t do system.tile_setting[t] != system.update_data endexists) then
      error "update reported done but not in the active settings";
    end;
    system.update_open := false;
  end;
end;

procedure release_core_reset();
begin
  system.core_reset := false;
end;

procedure release_ring_reset();
begin
  system.ring_reset := false;
end;

-- Drain schedule: no new work, no resets, every lane finishes, every tag
-- returns, the first eligible requester wins and the ring controller waits.
function drained(): boolean;
begin
  return unit_idle() & !ring_busy() & !system.update_open & !dispatch_hold()
         & !system.core_reset & !system.ring_reset & system.core_running;
end;

procedure drain_core_edge();
var lane: array [tile_t] of lane_t; winner: winner_t;
begin
  if !system.core_running then
    core_edge_in_reset();
    return;
  end;
  for t: tile_t do
    lane[t] := (system.command_active[t] ? BANKS + 1 : 0);
  end;
  winner := TILES*ENTRIES;
  if system.tags_out < TAGS then
    for t: tile_t do
      for e: entry_t do
        if winner = TILES*ENTRIES & eligible(t, e) then
          winner := requester(t, e);
        end;
      end;
    end;
  end;
  core_edge(lane[0], lane[1], winner, system.tags_out > 0, 0);
end;


rule "core edge in reset"
  !system.core_running
==>
begin
  core_edge_in_reset();
end;

ruleset lane0: lane_t; lane1: lane_t; winner: winner_t; tag_return: boolean;
        dispatch: 0..2 do
  rule "core edge"
    system.core_running
    & core_edge_allowed(lane0, lane1, winner, tag_return, dispatch)
  ==>
  begin
    core_edge(lane0, lane1, winner, tag_return, dispatch);
  end;
end;

ruleset action: ring_action_t do
  rule "ring edge"
    system.core_edges >= CLOCK_RATIO
  ==>
  begin
    ring_edge(action);
  end;
end;

-- resets, asserted at any time

rule "core reset asserts"
  !system.core_reset
==>
begin
  if system.update_open then
    system.update_cancelled := true;
  end;
  system.core_reset := true;
  system.core_sync := 0;
  system.core_reset_edges := 0;
end;

rule "core reset releases"
  system.core_reset & system.core_reset_edges = CORE_RESET_RING_EDGES
==>
begin
  release_core_reset();
end;

rule "ring reset asserts"
  !system.ring_reset
==>
begin
  system.ring_reset := true;
  system.ring_sync := 0;
  system.ring_reset_edges := 0;
  system.update_open := false;
end;

rule "ring reset releases"
  system.ring_reset & system.ring_reset_edges = RING_RESET_EDGES
==>
begin
  release_ring_reset();
end;


-- Deadlock check. From every state the drain schedule, a legal run of the
-- design and its environment, must reach idle within DRAIN_ROUNDS ring
-- cycles. The state is restored afterwards, so the rule leaves no trace.
rule "drain check"
  true
==>
var saved: system_r; rounds: 0..DRAIN_ROUNDS;
begin
  saved := system;
  rounds := 0;
  while !drained() do
    if rounds = DRAIN_ROUNDS then
      error "unit or ring does not drain";
    end;
    rounds := rounds + 1;
    for step: 1..CLOCK_RATIO do
      drain_core_edge();
    end;
    ring_edge(RingIdle);
    if system.core_reset & system.core_reset_edges = CORE_RESET_RING_EDGES then
      release_core_reset();
    end;
    if system.ring_reset & system.ring_reset_edges = RING_RESET_EDGES then
      release_ring_reset();
    end;
  end;
  system := saved;
end;


invariant "every tile holds the top's settings"
  forall t: tile_t do system.tile_setting[t] = system.top_setting endforall;
