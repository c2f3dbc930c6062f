// Round-robin arbiter of one channel, with its eight bank timers and its credits.
// A requester is eligible when it names this channel and its bank timer is zero,
// and one eligible requester wins per cycle while a credit and a tracking tag are
// free. The bank_busy bits look two cycles ahead of the timers, because a pick
// made on them reaches the arbiter two cycles after they are registered.
module vlsu_channel_arbiter
  import vlsu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic [REQUESTERS-1:0] request_hit,
  input  logic [REQUESTERS*BANKS-1:0] request_bank,
  input  logic [REQUESTERS-1:0] request_store,
  input  logic [BUSY_W-1:0] load_busy,
  input  logic [BUSY_W-1:0] store_busy,
  input  logic credit_return,
  input  logic tag_free,
  output logic [REQUESTERS-1:0] win,
  output logic granted,
  output logic [REQUESTERS-1:0] winner,
  output logic winner_valid,
  output logic [BANKS-1:0] bank_busy
);

  localparam int CREDIT_W = $clog2(CHANNEL_CREDITS + 1);

  // Ones at every position above the lowest set bit, in log depth.
  function automatic logic [REQUESTERS-1:0] above_lowest(input logic [REQUESTERS-1:0] bits);
    logic [REQUESTERS-1:0] seen;
    seen = bits << 1;
    for (int shift = 1; shift < REQUESTERS; shift = shift * 2) begin
      seen = seen | (seen << shift);
    end
    return seen;
  endfunction

  logic [BUSY_W-1:0] timer [BANKS];
  logic [BANKS-1:0] bank_free;
  logic [CREDIT_W-1:0] credit_count;
  logic credit_free;
  logic [REQUESTERS-1:0] priority_mask;

  // eligible requesters
  logic [REQUESTERS-1:0] candidates;
  logic channel_open;

  // The reset also holds the grants low, which clears winner and winner_valid
  // without reset terms of their own.
  assign channel_open = credit_free & tag_free & rst_n;

  always_comb begin
    for (int r = 0; r < REQUESTERS; r++) begin
      candidates[r] = request_hit[r] & (|(request_bank[r*BANKS +: BANKS] & bank_free)) & channel_open;
    end
  end

  // round robin
  logic [REQUESTERS-1:0] upper;
  logic [REQUESTERS-1:0] upper_above;
  logic [REQUESTERS-1:0] all_above;
  logic use_upper;

  assign upper = candidates & priority_mask;
  assign upper_above = above_lowest(upper);
  assign all_above = above_lowest(candidates);
  assign use_upper = |upper;
  assign win = use_upper ? (upper & ~upper_above) : (candidates & ~all_above);
  assign granted = |candidates;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_mask <= '0;
    end else if (granted) begin
      priority_mask <= use_upper ? upper_above : all_above;
    end
  end

  always_ff @(posedge clk) begin
    winner <= win;
    winner_valid <= granted;
  end

  // bank timers
  logic [BANKS-1:0] grant_bank;
  logic grant_store;
  logic [BUSY_W-1:0] grant_time;
  logic grant_time_zero;
  logic grant_time_long;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      grant_bank[b] = 1'b0;
      for (int r = 0; r < REQUESTERS; r++) begin
        grant_bank[b] = grant_bank[b] | (win[r] & request_bank[r*BANKS + b]);
      end
    end
  end

  assign grant_store = |(win & request_store);
  assign grant_time = grant_store ? store_busy : load_busy;
  assign grant_time_zero = grant_store ? (store_busy == '0) : (load_busy == '0);
  assign grant_time_long = grant_store ? (store_busy > 4'd2) : (load_busy > 4'd2);

  // A bank granted in cycle A with a busy setting of N can be granted again in
  // cycle A + N + 1. bank_busy is high while the timer will still be running
  // two cycles on, when a pick made on it reaches the arbiter.
  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (!rst_n) begin
        timer[b] <= '0;
        bank_free[b] <= 1'b1;
        bank_busy[b] <= 1'b0;
      end else if (grant_bank[b]) begin
        timer[b] <= grant_time;
        bank_free[b] <= grant_time_zero;
        bank_busy[b] <= grant_time_long;
      end else begin
        timer[b] <= (timer[b] == '0) ? '0 : timer[b] - 1'b1;
        bank_free[b] <= timer[b] <= 4'd1;
        bank_busy[b] <= timer[b] > 4'd3;
      end
    end
  end

  // credits
  logic [CREDIT_W-1:0] credit_kept;
  logic [CREDIT_W-1:0] credit_spent;

  assign credit_kept = credit_count + CREDIT_W'(credit_return);
  assign credit_spent = credit_kept - 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_count <= CREDIT_W'(CHANNEL_CREDITS);
      credit_free <= 1'b1;
    end else if (granted) begin
      credit_count <= credit_spent;
      credit_free <= credit_spent != '0;
    end else begin
      credit_count <= credit_kept;
      credit_free <= credit_kept != '0;
    end
  end

endmodule
