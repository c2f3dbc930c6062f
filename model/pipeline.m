-- Issue pipeline, bank timers and configuration ring handshake, cycle by cycle

const
  TILES: 2;
  ENTRIES: 1;
  BANKS: 2;
  TAGS: 2;
  MAX_BUSY: 6;
  -- tile sees a bank free when the arbiter's next timer value is at most this
  FREE_OFFSET: 2;
  -- fewest core edges between two ring edges
  CLOCK_RATIO: 3;
  RING_RESET_EDGES: 4;
  CORE_RESET_RING_EDGES: 3;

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
  ring_action_t: enum { RingIdle, Shift, Update, ShiftUpdate };

var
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
  pending_seen_1: boolean;
  pending_seen: boolean;
  cfg_apply: boolean;
  update_ack: boolean;

  -- ring side
  ring_reset: boolean;
  ring_sync: 0..2;
  ring_delay_released: boolean;
  ring_data_released: boolean;
  ring_data: setting_t;
  update_request: boolean;
  update_pending: boolean;
  update_again: boolean;
  ack_seen_1: boolean;
  ack_seen: boolean;
  core_seen_1: boolean;
  core_seen: boolean;
  core_seen_late: boolean;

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
  apply_first: boolean;
  resets_over: boolean;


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
           !command_active[t]
           & forall e: entry_t do window[t][e].phase = Free endforall
         endforall;
end;

function ring_flags_reset(): boolean;
begin
  return ring_sync < 2;
end;

function ring_busy(): boolean;
begin
  return ring_flags_reset() | !ring_data_released | update_pending | update_request
         | ack_seen | !core_seen_late;
end;

function dispatch_hold(): boolean;
begin
  return (request_seen & !update_ack) | pending_seen | cfg_apply;
end;

function requester(t: tile_t; e: entry_t): winner_t;
begin
  return t * ENTRIES + e;
end;

function unit_idle(): boolean;
begin
  return tiles_idle() & tags_out = 0;
end;

function eligible(t: tile_t; e: entry_t): boolean;
begin
  return window[t][e].phase = AtArbiter & timer[window[t][e].bank] = 0;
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
  return tags_out < TAGS
         & exists t: tile_t do exists e: entry_t do
             requester(t, e) = winner & eligible(t, e)
           endexists endexists;
end;

function lane_allowed(t: tile_t; lane: lane_t): boolean;
begin
  return lane = 0
         | (command_active[t]
            & (lane = BANKS + 1
               | exists e: entry_t do window[t][e].phase = Free endexists));
end;

-- The ring data changes on the next ring edge, and that edge may come before
-- the next core edge.
function ring_may_change(): boolean;
begin
  return core_edges + 1 >= CLOCK_RATIO
         & ((!ring_data_released & ring_data != Zero)
            | (!ring_busy() & !ring_flags_reset()));
end;

-- Time since each bank's last grant; once past both timing checks the ghost
-- goes to one value.
procedure advance_since_grant();
begin
  for bank: bank_t do
    if since_grant[bank] < MAX_BUSY + 1 then
      since_grant[bank] := since_grant[bank] + 1;
    end;
    if since_grant[bank] > last_busy[bank] & since_grant[bank] >= 3 then
      since_grant[bank] := MAX_BUSY + 1;
      last_busy[bank] := 0;
    end;
  end;
end;

procedure free_entry(t: tile_t; e: entry_t);
begin
  undefine window[t][e];
  window[t][e].phase := Free;
end;

procedure clear_core();
begin
  for t: tile_t do
    for e: entry_t do
      free_entry(t, e);
    end;
    command_active[t] := false;
    tile_setting[t] := ResetValue;
  end;
  undefine command_setting;
  undefine command_store;
  for b: bank_t do
    timer[b] := 0;
    busy_out[b] := false;
    busy_view[b] := false;
    held_back[b] := false;
  end;
  tags_out := 0;
  top_setting := ResetValue;
  cfg_apply := false;
  update_ack := false;
end;


startstate "power up in reset"
begin
  clear_core();
  for b: bank_t do
    since_grant[b] := MAX_BUSY + 1;
    last_busy[b] := 0;
  end;
  core_reset := true;
  core_sync := 0;
  core_running := false;
  request_seen_1 := false;
  request_seen := false;
  pending_seen_1 := false;
  pending_seen := false;

  ring_reset := true;
  ring_sync := 0;
  ring_delay_released := false;
  ring_data_released := false;
  ring_data := Zero;
  update_request := false;
  update_pending := false;
  update_again := false;
  ack_seen_1 := false;
  ack_seen := false;
  core_seen_1 := false;
  core_seen := false;
  core_seen_late := false;

  core_edges := CLOCK_RATIO;
  ring_reset_edges := 0;
  core_reset_edges := 0;

  update_open := false;
  undefine update_data;
  ring_changed := false;
  apply_first := false;
  resets_over := false;
end;


-- core clock edge while the core logic is held in reset

rule "core edge in reset"
  !core_running
==>
var was_released: boolean;
begin
  was_released := core_sync = 2;
  clear_core();
  advance_since_grant();
  request_seen := request_seen_1;
  request_seen_1 := update_request;
  pending_seen := pending_seen_1;
  pending_seen_1 := update_pending;
  if !core_reset & core_sync < 2 then
    core_sync := core_sync + 1;
  end;
  core_running := was_released;
  if core_edges < CLOCK_RATIO then core_edges := core_edges + 1; end;
end;


-- core clock edge with the core running

-- A dispatch starts the command in every tile, so lanes have nothing to write
-- in that cycle.
ruleset lane0: lane_t; lane1: lane_t; winner: winner_t; tag_return: boolean;
        dispatch: 0..2 do
  rule "core edge"
    core_running
    & winner_allowed(winner)
    & (tag_return -> tags_out > 0)
    & (dispatch = 0
       -> lane_allowed(0, lane0) & lane_allowed(1, lane1))
    & (dispatch != 0
       -> lane0 = 0 & lane1 = 0 & !dispatch_hold()
          & forall t: tile_t do !command_active[t] endforall)
  ==>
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
    next_window := window;

    -- G: a grant frees its slot, a refusal is pickable next cycle
    for t: tile_t do
      for e: entry_t do
        if window[t][e].phase = AtGrant then
          if window[t][e].granted then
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
      next_timer[bank] := (timer[bank] = 0 ? 0 : timer[bank] - 1);
    end;
    granted_any := false;
    for t: tile_t do
      for e: entry_t do
        if window[t][e].phase = AtArbiter then
          b := window[t][e].bank;
          next_window[t][e].phase := AtGrant;
          if requester(t, e) = winner then
            if since_grant[b] <= last_busy[b] then
              error "grant inside the bank's busy time";
            end;
            next_window[t][e].granted := true;
            last_busy[b] := (window[t][e].store ? store_busy(top_setting) : load_busy(top_setting));
            next_timer[b] := last_busy[b];
            since_grant[b] := 0;
            granted_any := true;
          else
            next_window[t][e].granted := false;
            if timer[b] != 0 & since_grant[b] >= 3 then
              error "pick on a free view refused by a timer the view already showed";
            end;
          end;
        end;
      end;
    end;

    -- The tile held an entry back on its busy view, yet the bank was free
    -- and the channel had nothing to grant.
    for bank: bank_t do
      if held_back[bank] & timer[bank] = 0 & !any_eligible() & tags_out < TAGS then
        error "bank left idle by the late busy view";
      end;
    end;

    -- tags
    if granted_any then tags_out := tags_out + 1; end;
    if tag_return then tags_out := tags_out - 1; end;

    -- P: pick up to two of the oldest ready entries shown free
    for bank: bank_t do
      next_held[bank] := false;
    end;
    for t: tile_t do
      picks := 0;
      for e: entry_t do
        if window[t][e].phase = Ready then
          if busy_view[window[t][e].bank] then
            next_held[window[t][e].bank] := true;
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
        command_active[t] := false;
      elsif lane != 0 then
        if tile_setting[t] != command_setting then
          error "element hashed with settings other than its command's";
        end;
        written := false;
        for e: entry_t do
          if !written & window[t][e].phase = Free then
            next_window[t][e].phase := Ready;
            next_window[t][e].bank := lane - 1;
            next_window[t][e].store := command_store;
            written := true;
          end;
        end;
      end;
    end;
    window := next_window;
    if forall t: tile_t do !command_active[t] endforall then
      undefine command_store;
      undefine command_setting;
    end;

    -- busy bits: registered from the next timer value, again at the tile
    for bank: bank_t do
      busy_view[bank] := busy_out[bank];
      busy_out[bank] := next_timer[bank] > FREE_OFFSET;
      timer[bank] := next_timer[bank];
    end;
    advance_since_grant();
    held_back := next_held;

    -- dispatch
    if dispatch != 0 then
      if apply_first then
        error "command dispatched ahead of a pending update";
      end;
      for t: tile_t do
        command_active[t] := true;
      end;
      command_store := dispatch = 2;
      command_setting := top_setting;
    end;

    -- update handshake, core side
    apply_next := request_seen & !update_ack & unit_idle();
    if cfg_apply then
      if ring_changed | ring_data != update_data then
        error "settings copied from ring data that changed after the update";
      end;
      if ring_may_change() then
        error "settings copied while the ring data can change";
      end;
      top_setting := ring_data;
      for t: tile_t do
        tile_setting[t] := ring_data;
      end;
      apply_first := false;
    end;
    update_ack := request_seen & (update_ack | apply_next);
    cfg_apply := apply_next;
    request_seen := request_seen_1;
    request_seen_1 := update_request;
    pending_seen := pending_seen_1;
    pending_seen_1 := update_pending;

    -- core reset distribution
    core_running := core_sync = 2;
    if !core_reset & core_sync < 2 then
      core_sync := core_sync + 1;
    end;
    if core_edges < CLOCK_RATIO then core_edges := core_edges + 1; end;
  end;
end;


-- ring clock edge

ruleset action: ring_action_t do
  rule "ring edge"
    core_edges >= CLOCK_RATIO
  ==>
  var
    busy: boolean;
    flags_reset: boolean;
    shift: boolean;
    update: boolean;
  begin
    busy := ring_busy();
    flags_reset := ring_flags_reset();
    shift := action = Shift | action = ShiftUpdate;
    update := action = Update | action = ShiftUpdate;

    -- ring data
    if !ring_data_released then
      if ring_data != Zero then ring_changed := true; end;
      ring_data := Zero;
    elsif shift & !busy then
      ring_data := ValueA;
      ring_changed := true;
    end;
    ring_data_released := ring_delay_released;
    ring_delay_released := !flags_reset;

    -- Update request. A core reset seen while an update is pending may have
    -- undone the copy, so the request is raised again once the core runs and
    -- its acknowledge has fallen. ring_busy takes the core's state one stage
    -- later than this logic, so an update can only end with ring_busy falling.
    if flags_reset then
      update_request := false;
      update_pending := false;
      update_again := false;
    elsif update_request then
      update_request := !ack_seen;
      if !core_seen then update_again := true; end;
    elsif update & !busy then
      update_request := true;
      update_pending := true;
      update_open := true;
      update_data := ring_data;
      ring_changed := false;
    elsif update_pending then
      if !core_seen then
        update_again := true;
      elsif !ack_seen & update_again then
        update_request := true;
        update_again := false;
      elsif !ack_seen then
        update_pending := false;
      end;
    end;

    -- synchronizers into the ring domain
    if flags_reset then
      ack_seen := false;
      ack_seen_1 := false;
      core_seen_late := false;
      core_seen := false;
      core_seen_1 := false;
    else
      core_seen_late := core_seen;
      ack_seen := ack_seen_1;
      ack_seen_1 := update_ack;
      core_seen := core_seen_1;
      core_seen_1 := core_running;
    end;

    -- resets and clock ratio
    if !ring_reset & ring_sync < 2 then
      ring_sync := ring_sync + 1;
    end;
    if ring_reset & ring_reset_edges < RING_RESET_EDGES then
      ring_reset_edges := ring_reset_edges + 1;
    end;
    if core_reset & core_reset_edges < CORE_RESET_RING_EDGES then
      core_reset_edges := core_reset_edges + 1;
    end;
    core_edges := 0;

    -- ring_busy falling reports the update done
    if update_open & !ring_busy() then
      if core_running & !core_reset
         & (top_setting != update_data
            | exists t: tile_t do tile_setting[t] != update_data endexists) then
        error "update reported done but not in the active settings";
      end;
      update_open := false;
    end;
  end;
end;


-- resets, asserted at any time

rule "core reset asserts"
  !core_reset & !resets_over
==>
begin
  core_reset := true;
  core_sync := 0;
  core_reset_edges := 0;
end;

rule "core reset releases"
  core_reset & core_reset_edges = CORE_RESET_RING_EDGES
==>
begin
  core_reset := false;
  apply_first := update_open;
end;

rule "ring reset asserts"
  !ring_reset & !resets_over
==>
begin
  ring_reset := true;
  ring_sync := 0;
  ring_reset_edges := 0;
  update_open := false;
  apply_first := false;
end;

rule "ring reset releases"
  ring_reset & ring_reset_edges = RING_RESET_EDGES
==>
begin
  ring_reset := false;
end;

-- Liveness is checked on paths where the resets have stopped.
rule "resets stop"
  !resets_over & !core_reset & !ring_reset
==>
begin
  resets_over := true;
end;


invariant "every tile holds the top's settings"
  forall t: tile_t do tile_setting[t] = top_setting endforall;

liveness "returns to idle with the ring free"
  resets_over & unit_idle() & !ring_busy() & !update_open;
