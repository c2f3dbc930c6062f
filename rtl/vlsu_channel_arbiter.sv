// Round-robin arbiter of one channel, with its eight bank timers and its credits.
// A requester is eligible when it names this channel, its bank is free and the
// channel holds a credit and a free tracking tag, and one eligible requester
// wins per cycle. Nothing downstream of the decision is updated in the cycle
// itself. Timers, credits, tags and the priority pointer follow the registered
// winner one cycle later, and their "can grant" terms look ahead over it, so the
// decision stays exact. The request path ends at the winner registers and, by a
// shorter branch from the candidates, at the busy report.
// We round-robin over the tiles, since a tile may offer an element on either
// of its request registers, and over the eligible requests rather than the
// channel matches alone, so a busy bank never blocks the channel. A refused
// request is away from the arbiter for a few cycles on its way back to its
// window, and the round robin keeps the turn and the bank of a tile that has
// waited long.
module vlsu_channel_arbiter
  import vlsu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic [REQUESTERS-1:0] request_hit,
  input  logic [REQUESTERS*BANKS-1:0] request_bank,
  input  logic [REQUESTERS*BANKS-1:0] request_claims,
  input  logic [REQUESTERS-1:0] request_store,
  input  logic [BUSY_W-1:0] load_busy,
  input  logic [BUSY_W-1:0] store_busy,
  input  logic credit_return,
  input  logic tag_free,
  output logic [REQUESTERS-1:0] win,
  output logic [REQUESTERS-1:0] winner,
  output logic winner_valid,
  output logic [BANKS-1:0] bank_busy
);

  localparam int CREDIT_W = $clog2(CHANNEL_CREDITS + 1);

  // Ones at every position above the lowest set bit, in log depth.
  function automatic logic [TILES-1:0] above_lowest(input logic [TILES-1:0] bits);
    logic [TILES-1:0] seen;
    seen = bits << 1;
    for (int shift = 1; shift < TILES; shift = shift * 2) begin
      seen = seen | (seen << shift);
    end
    return seen;
  endfunction

  logic [REQUESTERS-1:0] bank_ready;
  logic [REQUESTERS-1:0] candidates;
  logic [REQUESTERS-1:0] eligible;
  logic [TILES-1:0][BANKS-1:0] bank_open;
  logic credit_free;

  // bank timers
  // The timers run one cycle behind the grants, so the bank of last cycle's
  // winner is taken as busy here unless its setting is zero.
  logic [BUSY_W-1:0] timer [BANKS];
  logic [BANKS-1:0] timer_zero;
  logic [BANKS-1:0] loaded;
  logic [BANKS-1:0] bank_free;
  logic [BUSY_W-1:0] busy_time;
  logic busy_time_zero;

  // The winner's bank and store flag are registered with the winner, since
  // the staging registers lie a spine's width away behind their clock gates
  // and would put that distance into the loop back to the next decision.
  logic [BANKS-1:0] winner_banks;
  logic winner_store;
  logic [BANKS-1:0] win_banks;
  logic win_store;

  always_comb begin
    win_banks = '0;
    win_store = 1'b0;
    for (int r = 0; r < REQUESTERS; r++) begin
      win_banks = win_banks | ({BANKS{win[r]}} & request_bank[r*BANKS +: BANKS]);
      win_store = win_store | (win[r] & request_store[r]);
    end
  end

  always_ff @(posedge clk) begin
    winner_banks <= win_banks;
    winner_store <= win_store;
  end

  // Each arbiter keeps a copy of the bank timings beside its timers, since
  // the ring's registers would otherwise lie a spine's length away on the
  // path into the decision. The timings change only while the unit is idle,
  // so the copy a cycle later changes no grant.
  logic [BUSY_W-1:0] load_time;
  logic [BUSY_W-1:0] store_time;

  always_ff @(posedge clk) begin
    load_time <= load_busy;
    store_time <= store_busy;
  end

  assign busy_time = winner_store ? store_time : load_time;
  assign busy_time_zero = busy_time == '0;
  assign loaded = winner_banks;
  assign bank_free = timer_zero & ~(loaded & {BANKS{!busy_time_zero}});

  // A bank granted in cycle A with a busy setting of N can be granted again in
  // cycle A + N + 1. Loaded in cycle A + 1, the timer starts at N - 1. bank_busy
  // is high while the timer will still be running two cycles on.
  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (!rst_n) begin
        timer[b] <= '0;
        timer_zero[b] <= 1'b1;
      end else if (loaded[b]) begin
        timer[b] <= busy_time_zero ? '0 : busy_time - 1'b1;
        timer_zero[b] <= busy_time <= 4'd1;
      end else begin
        timer[b] <= timer_zero[b] ? '0 : timer[b] - 1'b1;
        timer_zero[b] <= timer[b] <= 4'd1;
      end
    end
  end

  // busy report
  // The timers cannot show this cycle's grant in time, so every bank that an
  // eligible requester names is reported for one cycle instead. That covers the
  // winner exactly and only delays picks for the others, and it comes from the
  // eligible requests, not from the round robin.
  logic [BANKS-1:0] claimed;
  logic [BANKS-1:0] timer_long;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      claimed[b] = 1'b0;
      for (int r = 0; r < REQUESTERS; r++) begin
        claimed[b] = claimed[b] | (eligible[r] & request_claims[r*BANKS + b]);
      end
      timer_long[b] = loaded[b] ? busy_time > 4'd3 : timer[b] > 4'd3;
    end
  end

  // A bank that becomes free, or is free, while the channel has no credit or
  // no free tag is reported busy until the channel opens again, so that the
  // windows offer elements of other channels meanwhile. The bank rule binds
  // only in a bank's first free cycle, so a bank still running its timer is
  // not reported for the closure: a credit that returns before the bank
  // frees finds its waiting tile's request on time.
  logic channel_closed;
  logic [BANKS-1:0] closed_free;
  logic [BANKS-1:0] closed_free_next;

  assign channel_closed = !(credit_free && tag_free);
  assign closed_free_next = {BANKS{channel_closed}} & (bank_free | closed_free);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      closed_free <= '0;
      bank_busy <= '0;
    end else begin
      closed_free <= closed_free_next;
      bank_busy <= timer_long | claimed | closed_free_next;
    end
  end

  // credits
  // The count leaves out last cycle's grant, so one credit is free when the
  // count exceeds that grant.
  logic [CREDIT_W-1:0] credit_count;

  assign credit_free = credit_count != CREDIT_W'(winner_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_count <= CREDIT_W'(CHANNEL_CREDITS);
    end else begin
      credit_count <= credit_count + CREDIT_W'(credit_return) - CREDIT_W'(winner_valid);
    end
  end

  // priority pointer, over the tiles
  logic [TILES-1:0] winner_tile;
  logic [TILES-1:0] priority_kept;
  logic [TILES-1:0] priority_mask;

  // The pointer stays ahead of the tile that keeps a bank.
  logic [TILES-1:0] keeper_kept;
  logic winner_after_keeper;

  always_comb begin
    logic [TILES-1:0] keeper_upper;
    logic [TILES-1:0] winner_upper;
    keeper_upper = keeper_kept & priority_kept;
    winner_upper = winner_tile & priority_kept;
    if (|keeper_upper) begin
      winner_after_keeper = (|winner_upper) ? |(winner_upper & above_lowest(keeper_upper)) : 1'b1;
    end else begin
      winner_after_keeper = !(|winner_upper) && |(winner_tile & above_lowest(keeper_kept));
    end
  end

  assign priority_mask = (winner_valid && !winner_after_keeper) ? above_lowest(winner_tile) : priority_kept;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_kept <= '0;
    end else begin
      priority_kept <= priority_mask;
    end
  end

  // eligible requesters
  // The reset also holds the grants low, which clears winner and winner_valid
  // without reset terms of their own.
  logic channel_open;

  assign channel_open = credit_free & tag_free & rst_n;

  // The credit and tag terms come late, from the registered winner through
  // the look-ahead, so the round robin runs on the bank check alone and the
  // channel's open term gates its result.
  always_comb begin
    for (int r = 0; r < REQUESTERS; r++) begin
      bank_ready[r] = request_hit[r] & (|(request_bank[r*BANKS +: BANKS] & bank_open[r/2]));
      candidates[r] = bank_ready[r] & channel_open;
    end
  end

  // turns kept for refused tiles
  // A refused request is away for two cycles on its way back to its window,
  // and three when its bank claim showed it busy there, while its element
  // stays in the window until it is granted. Meanwhile a plain round robin
  // can pass the tile again and again, and other tiles can take its bank
  // each time the bank frees. Each tile therefore counts the grants to other
  // tiles while it requests the channel or has been refused since its own
  // last grant, and the arbiter keeps the bank of its first refusal. The
  // first refused tile in round-robin order that has seen KEEP_LIMIT grants
  // to others keeps that bank, from the next cycle until it wins: while it
  // requests the channel or has its refused request away, no other tile's
  // request for the bank is eligible, and the pointer does not pass the
  // tile. A tile that has seen WAIT_LIMIT grants to others is overdue, and
  // overdue tiles win ahead of the others (below). The count includes last
  // cycle's grant, from the registered winner, so all of this starts at
  // registers and meets the requests only at the bank check.
  localparam int WAIT_LIMIT = 7;
  localparam int KEEP_LIMIT = 5;
  localparam int COUNT_W = 4;

  logic [TILES-1:0] tile_hit;
  logic [TILES-1:0] tile_ready;
  logic [TILES-1:0] tile_win;
  logic [TILES-1:0] hit_last;
  logic [TILES-1:0][2:0] hit_bank;
  logic [TILES-1:0][2:0] hit_bank_last;
  logic [TILES-1:0] refused_last;
  logic [TILES-1:0] refused_before;
  logic [TILES-1:0] refused_third;
  logic [TILES-1:0] refused_fourth;
  logic [TILES-1:0] refused_kept;
  logic [TILES-1:0][2:0] refused_bank_kept;
  logic [TILES-1:0] refused;
  logic [TILES-1:0] refused_still;
  logic [TILES-1:0][2:0] refused_bank;
  logic [TILES-1:0] away;
  logic [TILES-1:0] overdue;
  logic [TILES-1:0] keep_due;
  logic [TILES-1:0] due;
  logic [TILES-1:0] held;

  for (genvar t = 0; t < TILES; t++) begin : g_tile
    logic [BANKS-1:0] bank_select;

    assign tile_hit[t] = request_hit[2*t] | request_hit[2*t+1];
    assign tile_ready[t] = bank_ready[2*t] | bank_ready[2*t+1];
    assign bank_select = ({BANKS{request_hit[2*t]}} & request_bank[2*t*BANKS +: BANKS])
                       | ({BANKS{request_hit[2*t+1]}} & request_bank[(2*t+1)*BANKS +: BANKS]);
    assign hit_bank[t] = {|(bank_select & 8'b1111_0000), |(bank_select & 8'b1100_1100),
                          |(bank_select & 8'b1010_1010)};
  end

  assign refused_last = hit_last & ~winner_tile;
  assign away = refused_last | refused_before | refused_third;

  // A granted tile has no refused request left. The first refusal since the
  // tile's last grant names the bank, whose element stays in the window
  // until it is granted.
  assign refused_still = refused_kept & ~winner_tile;
  assign refused = refused_last | refused_still;

  for (genvar t = 0; t < TILES; t++) begin : g_refused
    assign refused_bank[t] = refused_still[t] ? refused_bank_kept[t] : hit_bank_last[t];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_last <= '0;
      refused_before <= '0;
      refused_third <= '0;
      refused_fourth <= '0;
      refused_kept <= '0;
    end else begin
      hit_last <= tile_hit;
      refused_before <= refused_last;
      refused_third <= refused_before;
      refused_fourth <= refused_third;
      refused_kept <= refused;
    end
  end

  always_ff @(posedge clk) begin
    hit_bank_last <= hit_bank;
    refused_bank_kept <= refused_bank;
  end

  // grants to others counted from the registered winner
  logic [TILES-1:0][COUNT_W-1:0] others_seen;

  for (genvar t = 0; t < TILES; t++) begin : g_count
    logic [COUNT_W-1:0] others;

    always_ff @(posedge clk) begin
      if (!rst_n || winner_tile[t] || !(hit_last[t] || refused_kept[t])) begin
        others <= '0;
      end else if (winner_valid && others != '1) begin
        others <= others + 1'b1;
      end
    end

    assign others_seen[t] = others;
    assign overdue[t] = !winner_tile[t]
                      && (others >= COUNT_W'(WAIT_LIMIT)
                          || (winner_valid && others == COUNT_W'(WAIT_LIMIT - 1)));
    assign keep_due[t] = !winner_tile[t]
                       && (others >= COUNT_W'(KEEP_LIMIT)
                           || (winner_valid && others == COUNT_W'(KEEP_LIMIT - 1)));
  end

  // bank kept for the first waiting tile in round-robin order
  // The keeper and its bank are registered, which keeps the pick over the
  // waiting tiles out of the decision loop, and the bank is released in the
  // cycle after the keeper wins.
  logic [TILES-1:0] waiting;
  logic [TILES-1:0] waiting_upper;
  logic [TILES-1:0] keeper;
  logic [BANKS-1:0] kept_bank;
  logic [BANKS-1:0] kept_bank_kept;
  logic keeper_granted;

  assign waiting = refused & keep_due;
  assign waiting_upper = waiting & priority_mask;
  assign keeper = (|waiting_upper) ? (waiting_upper & ~above_lowest(waiting_upper))
                                   : (waiting & ~above_lowest(waiting));

  always_comb begin
    kept_bank = '0;
    for (int t = 0; t < TILES; t++) begin
      kept_bank = kept_bank | ({BANKS{keeper[t]}} & (BANKS'(1) << refused_bank[t]));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      keeper_kept <= '0;
      kept_bank_kept <= '0;
    end else begin
      keeper_kept <= keeper;
      kept_bank_kept <= kept_bank;
    end
  end

  // The bank is kept only while the keeper requests the channel or has its
  // refused request on the way back, so a keeper whose window offers other
  // channels does not leave the bank idle. Both terms are registered.
  logic keeper_present;

  assign keeper_granted = |(keeper_kept & winner_tile);
  assign keeper_present = |(keeper_kept & (hit_last | refused_before | refused_third));

  for (genvar t = 0; t < TILES; t++) begin : g_open
    assign bank_open[t] = bank_free & ~(kept_bank_kept & {BANKS{!keeper_kept[t] && !keeper_granted && keeper_present}});
  end

  // tile due for the next turn
  // Of the tiles with WAIT_LIMIT grants to others that requested last cycle
  // or were refused in the last four cycles, the one with the most grants to
  // others is due, the lowest number on a tie. A grant to a third tile adds
  // one to the count of every waiting tile, so this is the order in which
  // they began to wait, and no later tile overtakes it, whoever keeps a bank
  // meanwhile. The fourth cycle covers the return of a request that was
  // away for three. The due tile wins whenever its request is eligible.
  // While its refused request is away and it does not request, every other
  // tile but the keeper is held. The keeper goes on, since the due tile may
  // be waiting for the kept bank.
  logic [TILES-1:0] due_ready;
  logic due_away;

  assign due_ready = overdue & (hit_last | away | refused_fourth);

  always_comb begin
    for (int t = 0; t < TILES; t++) begin
      due[t] = due_ready[t];
      for (int other = 0; other < TILES; other++) begin
        if (other != t && due_ready[other]) begin
          if (other < t ? others_seen[other] >= others_seen[t] : others_seen[other] > others_seen[t]) begin
            due[t] = 1'b0;
          end
        end
      end
    end
  end

  // A hold never makes a fourth cycle in a row without a grant, also when
  // the due tile changes, which keeps the bank rule's wait for a refused
  // request to three cycles.
  logic [1:0] grant_missed;
  logic hold_allowed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_missed <= '0;
    end else begin
      grant_missed <= {grant_missed[0], !winner_valid};
    end
  end

  assign hold_allowed = !(!winner_valid && (&grant_missed));
  assign due_away = |(due & away & ~tile_hit) && hold_allowed;
  assign held = {TILES{due_away}} & ~due & ~keeper_kept;

  for (genvar r = 0; r < REQUESTERS; r++) begin : g_eligible
    assign eligible[r] = candidates[r] & !held[r/2];
  end

  // pick order
  // The due tile ranks first, then the overdue tiles, then the rest, each
  // group in round-robin order from the pointer. Every rank comes from
  // registers, so a tile wins when it is eligible and no eligible tile ranks
  // above it, and the pick stays as shallow as a plain round robin.
  logic [TILES-1:0] tile_pick;
  logic [TILES-1:0][TILES-1:0] ahead;

  for (genvar t = 0; t < TILES; t++) begin : g_rank
    for (genvar other = 0; other < TILES; other++) begin : g_other
      if (other == t) begin : g_self
        assign ahead[t][other] = 1'b0;
      end else begin : g_pair
        logic [1:0] rank_t;
        logic [1:0] rank_other;
        logic robin_before;

        assign rank_t = {due[t], overdue[t]};
        assign rank_other = {due[other], overdue[other]};
        assign robin_before = (priority_mask[other] && !priority_mask[t])
                           || (priority_mask[other] == priority_mask[t] && other < t);
        assign ahead[t][other] = rank_other > rank_t || (rank_other == rank_t && robin_before);
      end
    end
  end

  // The pick is formed both without the hold and with only the due tile
  // and the keeper, and the hold, which comes late from the due tile's
  // request, selects between them.
  logic [TILES-1:0] hold_set;
  logic [TILES-1:0] pick_free;
  logic [TILES-1:0] pick_held;

  assign hold_set = tile_ready & (due | keeper_kept);

  for (genvar t = 0; t < TILES; t++) begin : g_pick
    assign pick_free[t] = tile_ready[t] && !(|(tile_ready & ahead[t]));
    assign pick_held[t] = hold_set[t] && !(|(hold_set & ahead[t]));
  end

  assign tile_pick = due_away ? pick_held : pick_free;

  assign tile_win = tile_pick & {TILES{channel_open}};

  // A tile's two requests are on different channels, so at most one of them
  // names this one, and its channel match, which comes early, marks it.
  for (genvar r = 0; r < REQUESTERS; r++) begin : g_win
    assign win[r] = tile_pick[r/2] & request_hit[r] & channel_open;
  end

  always_ff @(posedge clk) begin
    winner <= win;
    winner_tile <= tile_win;
    winner_valid <= (|tile_pick) & channel_open;
  end

endmodule
