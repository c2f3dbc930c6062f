// Issue window and request registers
//
// Sixteen entries hold formed elements until their requests are granted, and
// an age matrix keeps them in element order. Each cycle the oldest ready entry
// and the oldest ready one on another channel go into the two request
// registers. The second passes over a channel that the tile requested in the
// previous cycle and that refused it last, where it can. A picked entry is in
// flight while it stands in its request register and during the grant cycle
// after, and is then freed when granted or made ready again when refused.
// While an entry is in flight, the busy report cannot show its grant yet, so
// the window itself holds back the other entries of its channel and bank for
// as long as the bank timing would refuse them.
module vlsu_tile_window
  import vlsu_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [2:0] tile_id,

  // lane group
  input  logic [LANES-1:0] lane_valid,
  input  logic [LANES-1:0][ADDR_W-1:0] lane_addr,
  input  logic [LANES-1:0][3:0] lane_channel,
  input  logic [LANES-1:0][2:0] lane_bank,
  input  logic [4:0] group_number,
  input  logic group_slot,
  output logic accept,

  // command slots
  input  logic [1:0][CID_W-1:0] slot_cid,
  output logic [1:0] pending,

  // issue
  input  logic [CHANNELS*BANKS-1:0] bank_busy,
  input  logic spacing_one,
  input  logic spacing_two,
  input  logic [1:0] grant,
  output logic [1:0] req_valid,
  output logic [2*TILE_REQ_W-1:0] req
);

  localparam int ENTRIES = 16;

  logic [ENTRIES-1:0] valid;
  logic [ENTRIES-1:0] issued;
  logic [ENTRIES-1:0] granting;
  logic [ENTRIES-1:0] issue_port;
  logic [ENTRIES-1:0][ADDR_W-1:0] entry_addr;
  logic [ENTRIES-1:0][CHANNELS-1:0] entry_channel_select;
  logic [ENTRIES-1:0][3:0] entry_channel;
  logic [ENTRIES-1:0][BANKS-1:0] entry_bank_select;
  logic [ENTRIES-1:0][2:0] entry_bank;
  logic [ENTRIES-1:0][4:0] entry_number;
  logic [ENTRIES-1:0] entry_slot;
  logic [ENTRIES-1:0][ENTRIES-1:0] older;

  logic [ENTRIES-1:0] free;
  logic [LANES-1:0] lane_room;
  logic [ENTRIES-1:0] write;
  logic [LANES-1:0][CHANNELS-1:0] lane_channel_select;
  logic [LANES-1:0][BANKS-1:0] lane_bank_select;
  logic [ENTRIES-1:0] granted;

  logic [ENTRIES-1:0] ready;
  logic [ENTRIES-1:0] held_back;
  logic [1:0][6:0] flight_place;
  logic [1:0] flight_valid;
  logic [1:0][6:0] granting_place;
  logic [1:0] granting_valid;
  logic [ENTRIES-1:0] offered;
  logic [ENTRIES-1:0] bank_free;
  logic [ENTRIES-1:0] candidate;
  logic [ENTRIES-1:0][ENTRIES-1:0] same_channel;
  logic [ENTRIES-1:0] first;
  logic [ENTRIES-1:0] lead;
  logic [ENTRIES-1:0] later_lead;
  logic [ENTRIES-1:0] second;
  logic [ENTRIES-1:0] recent;
  logic [ENTRIES-1:0] fresh_lead;
  logic [1:0][ENTRIES-1:0] pick;
  logic [ENTRIES-1:0][CID_W-1:0] entry_cid;
  logic request_enable;
  logic request_clk;
  tile_request_t [1:0] request_next;
  tile_request_t [1:0] request;

  // Entry i takes only lane i mod LANES, into the lowest free entry of that
  // lane, so no entry needs a lane multiplexer. The group is written whole or
  // not at all.
  assign free = ~valid;

  for (genvar l = 0; l < LANES; l++) begin : g_room
    logic [ENTRIES-1:0] lane_free;

    for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
      assign lane_free[i] = free[i] && (i % LANES == l);
    end

    assign lane_room[l] = !lane_valid[l] || (|lane_free);
    assign lane_channel_select[l] = CHANNELS'(1) << lane_channel[l];
    assign lane_bank_select[l] = BANKS'(1) << lane_bank[l];
  end

  assign accept = &lane_room;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_write
    logic [ENTRIES-1:0] lower_free;

    for (genvar j = 0; j < ENTRIES; j++) begin : g_lower
      assign lower_free[j] = free[j] && (j < i) && (j % LANES == i % LANES);
    end

    assign write[i] = accept && lane_valid[i % LANES] && free[i] && !(|lower_free);
  end

  // Entries hold channel and bank one-hot, which makes the busy lookup in the
  // pick a short AND-OR instead of a 128-way multiplexer, and binary as well,
  // for the request and for the hold-back compare, which then starts at a
  // register.
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    localparam int LANE = i % LANES;

    logic gated_clk;
    logic [ADDR_W-1:0] addr;
    logic [CHANNELS-1:0] channel_select;
    logic [BANKS-1:0] bank_select;
    logic [3:0] channel;
    logic [2:0] bank;
    logic [4:0] group;
    logic slot;

    vlsu_clock_gate u_gate (
      .clk        (clk),
      .enable     (write[i]),
      .test_enable(scan_en),
      .gated_clk  (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      addr <= lane_addr[LANE];
      channel_select <= lane_channel_select[LANE];
      bank_select <= lane_bank_select[LANE];
      channel <= lane_channel[LANE];
      bank <= lane_bank[LANE];
      group <= group_number;
      slot <= group_slot;
    end

    assign entry_addr[i] = addr;
    assign entry_channel_select[i] = channel_select;
    assign entry_bank_select[i] = bank_select;

    assign entry_channel[i] = channel;
    assign entry_bank[i] = bank;

    // The lane offset is added after the register, so that at LANES = 4 the
    // low bits fold into constants instead of registers that hold them.
    assign entry_number[i] = group + 5'(LANE);
    assign entry_slot[i] = slot;
  end

  // age matrix, older[i][j] when entry j is older than entry i
  for (genvar i = 0; i < ENTRIES; i++) begin : g_age_row
    assign older[i][i] = 1'b0;

    for (genvar j = i + 1; j < ENTRIES; j++) begin : g_age_pair
      logic ahead;

      // A new entry is younger than every other, and within a group the
      // lower lane has the older element.
      always_ff @(posedge clk) begin
        if (write[i] && write[j]) begin
          ahead <= (i % LANES) < (j % LANES);
        end else if (write[j]) begin
          ahead <= 1'b1;
        end else if (write[i]) begin
          ahead <= 1'b0;
        end
      end

      assign older[j][i] = ahead;
      assign older[i][j] = !ahead;
    end
  end

  // grants answer the request registers of the previous cycle
  for (genvar i = 0; i < ENTRIES; i++) begin : g_grant
    assign granted[i] = granting[i] && grant[issue_port[i]];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      issued <= '0;
      granting <= '0;
    end else begin
      valid <= write | (valid & ~granted);
      issued <= pick[0] | pick[1];
      granting <= issued;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (pick[0][i] || pick[1][i]) begin
        issue_port[i] <= pick[1][i];
      end
    end
  end

  // ready entries
  assign ready = valid & ~issued & ~granting;

  // The busy report shows a grant only to picks from the third cycle after
  // it. Another entry of the same channel and bank as one in flight would
  // meet the arbiter one cycle after that request if picked while the
  // request stands in its register, and two cycles after if picked in the
  // grant cycle, and is refused there from a bank timing of 1 and 2. Such an
  // entry is held back for the cycle, so that the pick goes to an entry that
  // can be granted and the refused one does not come back ahead of it. The
  // places in flight are those of the request registers and of their copy
  // in the grant cycle.
  for (genvar i = 0; i < ENTRIES; i++) begin : g_held
    logic [1:0] at_arbiter;
    logic [1:0] at_grant;

    for (genvar s = 0; s < 2; s++) begin : g_port
      assign at_arbiter[s] = flight_valid[s] && ({entry_channel[i], entry_bank[i]} == flight_place[s]);
      assign at_grant[s] = granting_valid[s] && ({entry_channel[i], entry_bank[i]} == granting_place[s]);
    end

    assign held_back[i] = (spacing_one && (|at_arbiter)) || (spacing_two && (|at_grant));
  end

  assign offered = ready & ~held_back;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_ready
    logic [BANKS-1:0] busy_row;

    always_comb begin
      busy_row = '0;
      for (int c = 0; c < CHANNELS; c++) begin
        if (entry_channel_select[i][c]) begin
          busy_row = busy_row | bank_busy[c*BANKS +: BANKS];
        end
      end
    end

    assign bank_free[i] = !(|(busy_row & entry_bank_select[i]));
    assign candidate[i] = offered[i] && bank_free[i];

    for (genvar j = 0; j < ENTRIES; j++) begin : g_same
      assign same_channel[i][j] = (i != j) && (entry_channel[i] == entry_channel[j]);
    end
  end

  // The busy lookup is the late input here, so the age and channel terms
  // are combined with ready before it. The second pick is the oldest ready
  // entry on another channel than the first, found as the second oldest of
  // the entries that lead their own channel. When every ready entry shares the
  // first pick's channel no second request is made, because the channel
  // grants only one of them.
  for (genvar i = 0; i < ENTRIES; i++) begin : g_pick
    logic [ENTRIES-1:0] ready_older;
    logic [ENTRIES-1:0] ready_older_same;

    assign ready_older = offered & older[i];
    assign ready_older_same = ready_older & same_channel[i];
    assign first[i] = candidate[i] && !(|(ready_older & bank_free));
    assign lead[i] = candidate[i] && !(|(ready_older_same & bank_free));
  end

  assign later_lead = lead & ~first;

  // The second pick passes over a channel that the tile requested in the
  // previous cycle and that refused its last answered request there, where
  // it can, so that entries of channels that keep refusing the tile cannot
  // hold its other channels off. A channel that grants keeps the age order,
  // which a conflict-free load needs to issue a block a cycle. The channels
  // of the request registers and the refusals come from registers.
  logic [CHANNELS-1:0] refusing;
  logic [1:0] flight_refusing;

  for (genvar s = 0; s < 2; s++) begin : g_flight
    assign flight_refusing[s] = flight_valid[s] && refusing[flight_place[s][6:3]];
  end

  for (genvar i = 0; i < ENTRIES; i++) begin : g_recent
    assign recent[i] = (flight_refusing[0] && entry_channel[i] == flight_place[0][6:3])
                    || (flight_refusing[1] && entry_channel[i] == flight_place[1][6:3]);
  end

  assign fresh_lead = later_lead & ~recent;

  // One age network serves both cases: the passed-over channels drop out
  // only while another candidate is left.
  logic [ENTRIES-1:0] second_lead;

  assign second_lead = (|fresh_lead) ? fresh_lead : later_lead;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_second
    assign second[i] = second_lead[i] && !(|(second_lead & older[i]));
    assign entry_cid[i] = slot_cid[entry_slot[i]];
  end

  assign pick[0] = first;
  assign pick[1] = second;

  // Any ready entry opens the request register gate, which keeps the late
  // pick off the gate enable. Data loaded without a pick is not marked valid.
  assign request_enable = |ready;

  vlsu_clock_gate u_request_gate (
    .clk        (clk),
    .enable     (request_enable),
    .test_enable(scan_en),
    .gated_clk  (request_clk)
  );

  // request registers
  for (genvar s = 0; s < 2; s++) begin : g_port
    logic [ADDR_W-1:0] addr;
    logic [3:0] channel;
    logic [2:0] bank;
    logic [4:0] number;
    logic [CID_W-1:0] cid;
    tile_request_t stored;
    logic stored_valid;

    always_comb begin
      addr = '0;
      channel = '0;
      bank = '0;
      number = '0;
      cid = '0;
      for (int i = 0; i < ENTRIES; i++) begin
        if (pick[s][i]) begin
          addr = addr | entry_addr[i];
          channel = channel | entry_channel[i];
          bank = bank | entry_bank[i];
          number = number | entry_number[i];
          cid = cid | entry_cid[i];
        end
      end
    end

    // element e = 16*(n>>1) + 2*tile_id + (n&1) of tile element n
    assign request_next[s].channel = channel;
    assign request_next[s].bank = bank;
    assign request_next[s].cid = cid;
    assign request_next[s].elem = {number[4:1], tile_id, number[0]};
    assign request_next[s].addr = addr;

    always_ff @(posedge request_clk) begin
      stored <= request_next[s];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stored_valid <= 1'b0;
      end else begin
        stored_valid <= |pick[s];
      end
    end

    assign request[s] = stored;
    assign req_valid[s] = stored_valid;
    assign flight_place[s] = {stored.channel, stored.bank};
    assign flight_valid[s] = stored_valid;
  end

  assign req = request;

  // places of the requests in their grant cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      granting_valid <= '0;
    end else begin
      granting_valid <= flight_valid;
    end
  end

  always_ff @(posedge clk) begin
    granting_place <= flight_place;
  end

  // channels that refused the tile's last answered request
  // The marks clear while the window is empty, so none is left from an
  // earlier command.
  logic [CHANNELS-1:0] refusing_next;

  always_comb begin
    refusing_next = refusing;
    if (granting_valid[0]) begin
      refusing_next[granting_place[0][6:3]] = !grant[0];
    end
    if (granting_valid[1]) begin
      refusing_next[granting_place[1][6:3]] = !grant[1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !(|valid)) begin
      refusing <= '0;
    end else begin
      refusing <= refusing_next;
    end
  end

  // commands with elements still in the window
  for (genvar s = 0; s < 2; s++) begin : g_pending
    assign pending[s] = |(valid & (s == 1 ? entry_slot : ~entry_slot));
  end

endmodule
