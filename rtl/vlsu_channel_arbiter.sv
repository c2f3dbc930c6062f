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
// window, and the round robin keeps the turn of a tile that has waited long.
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

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_busy <= '0;
    end else begin
      bank_busy <= timer_long | claimed;
    end
  end

  // credits
  // The count leaves out last cycle's grant, so one credit is free when the
  // count exceeds that grant.
  logic [CREDIT_W-1:0] credit_count;
  logic credit_free;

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

  assign priority_mask = winner_valid ? above_lowest(winner_tile) : priority_kept;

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
      bank_ready[r] = request_hit[r] & (|(request_bank[r*BANKS +: BANKS] & bank_free));
      candidates[r] = bank_ready[r] & channel_open;
    end
  end

  // turns kept for refused tiles
  // A refused request is away for two cycles on its way back to its window,
  // and three when its bank claim showed it busy there, so the round robin can
  // pass a tile with only one or two elements for the channel again and
  // again. A tile can also be offering the one element whose bank another
  // tile has just taken, on its late busy view, while others of its elements
  // could go. Each tile therefore counts the grants to other tiles while it
  // requests the channel or is away after such a request, whatever the bank.
  // Once the count reaches WAIT_LIMIT, the turn of a tile that is away is kept
  // for it: requests after it in round-robin order wait, for three cycles at
  // most, and those before it go on. A round of the others is seven grants,
  // and the count runs a cycle late, so a waiting tile sees at most
  // WAIT_LIMIT + 8 requests of others between two of its own.
  localparam int WAIT_LIMIT = 7;
  localparam int COUNT_W = 4;

  logic [TILES-1:0] tile_hit;
  logic [TILES-1:0] tile_ready;
  logic [TILES-1:0] tile_win;
  logic [TILES-1:0] hit_last;
  logic [TILES-1:0] refused_last;
  logic [TILES-1:0] refused_before;
  logic [TILES-1:0] refused_third;
  logic [TILES-1:0] away;
  logic [TILES-1:0] in_line;
  logic [TILES-1:0] in_line_last;
  logic [TILES-1:0] overdue;
  logic [TILES-1:0] due;
  logic [TILES-1:0] due_upper;
  logic [TILES-1:0] held;

  for (genvar t = 0; t < TILES; t++) begin : g_tile
    assign tile_hit[t] = request_hit[2*t] | request_hit[2*t+1];
    assign tile_ready[t] = bank_ready[2*t] | bank_ready[2*t+1];
  end

  assign refused_last = hit_last & ~winner_tile;
  assign away = refused_last | refused_before | refused_third;
  assign in_line = tile_hit | away;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_last <= '0;
      refused_before <= '0;
      refused_third <= '0;
      in_line_last <= '0;
    end else begin
      hit_last <= tile_hit;
      refused_before <= refused_last;
      refused_third <= refused_before;
      in_line_last <= in_line;
    end
  end

  // grants to others counted from the registered winner
  for (genvar t = 0; t < TILES; t++) begin : g_count
    logic [COUNT_W-1:0] others;

    always_ff @(posedge clk) begin
      if (!rst_n || !in_line_last[t] || winner_tile[t]) begin
        others <= '0;
      end else if (winner_valid && others != '1) begin
        others <= others + 1'b1;
      end
    end

    assign overdue[t] = others >= COUNT_W'(WAIT_LIMIT);
  end

  // Tiles after the first one that is due, in round-robin order, are held.
  assign due = away & overdue;
  assign due_upper = due & priority_mask;
  assign held = (|due_upper) ? (above_lowest(due_upper) | ~priority_mask)
                             : (above_lowest(due) & ~priority_mask);

  for (genvar r = 0; r < REQUESTERS; r++) begin : g_eligible
    assign eligible[r] = candidates[r] & !held[r/2];
  end

  // round robin
  logic [TILES-1:0] tile_eligible;
  logic [TILES-1:0] tile_pick;
  logic [TILES-1:0] upper;
  logic [TILES-1:0] upper_above;
  logic [TILES-1:0] all_above;

  assign tile_eligible = tile_ready & ~held;
  assign upper = tile_eligible & priority_mask;
  assign upper_above = above_lowest(upper);
  assign all_above = above_lowest(tile_eligible);
  assign tile_pick = (|upper) ? (upper & ~upper_above) : (tile_eligible & ~all_above);
  assign tile_win = tile_pick & {TILES{channel_open}};

  // A tile's two requests are on different channels, so at most one of them
  // names this one, and its channel match, which comes early, marks it.
  for (genvar r = 0; r < REQUESTERS; r++) begin : g_win
    assign win[r] = tile_pick[r/2] & request_hit[r] & channel_open;
  end

  always_ff @(posedge clk) begin
    winner <= win;
    winner_tile <= tile_win;
    winner_valid <= (|tile_eligible) & channel_open;
  end

endmodule
