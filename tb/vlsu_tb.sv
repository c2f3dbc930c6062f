// Self-checking top-level testbench of the load/store unit
module vlsu_tb;
  import vlsu_pkg::*;
  import vlsu_model::*;

  localparam int MAX_COMMANDS = 4096;
  localparam int MAX_VECTORS = 1024;
  localparam int MAX_VERSIONS = 256;
  localparam int LATENCY_LIMIT = 64;
  localparam int STALL_LIMIT = 3000;
  localparam int MAX_ERRORS = 12;
  localparam int RING_PERIOD_NS = 8;
  localparam int FAIR_GRANTS = 16;
  localparam int FAIR_BACKLOG = 8;

  // run options
  string test_name;
  int unsigned seed;
  real period_ns;
  int core_reset_cycles;

  // ports
  logic clk;
  logic rst_n;
  logic ring_clk;
  logic ring_rst_n;
  logic vi_cmd_valid;
  logic [127:0] vi_cmd_data;
  logic vi_cmd_ready;
  logic vi_idx_valid;
  logic vi_idx_last;
  logic [255:0] vi_idx_data;
  logic vi_idx_ready;
  logic [CHANNELS-1:0] cp_valid;
  logic [CHANNELS-1:0] cp_store;
  logic [CHANNELS*VREG_W-1:0] cp_vreg;
  logic [CHANNELS*ELEM_W-1:0] cp_elem;
  logic [CHANNELS*TAG_W-1:0] cp_tag;
  logic [CHANNELS*2-1:0] cp_size;
  logic [CHANNELS*3-1:0] cp_offset;
  logic [CHANNELS-1:0] ch_req_valid;
  logic [CHANNELS*48-1:0] ch_req_data;
  logic [CHANNELS-1:0] ch_rsp_valid;
  logic [CHANNELS*TRACK_TAG_W-1:0] ch_rsp_tag;
  logic [CHANNELS-1:0] ch_credit;
  logic ring_si;
  logic ring_shift;
  logic ring_update;
  logic ring_so;
  logic ring_busy;
  logic scan_en;
  logic scan_mode;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  vlsu dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .ring_clk    (ring_clk),
    .ring_rst_n  (ring_rst_n),
    .vi_cmd_valid(vi_cmd_valid),
    .vi_cmd_data (vi_cmd_data),
    .vi_cmd_ready(vi_cmd_ready),
    .vi_idx_valid(vi_idx_valid),
    .vi_idx_last (vi_idx_last),
    .vi_idx_data (vi_idx_data),
    .vi_idx_ready(vi_idx_ready),
    .cp_valid    (cp_valid),
    .cp_store    (cp_store),
    .cp_vreg     (cp_vreg),
    .cp_elem     (cp_elem),
    .cp_tag      (cp_tag),
    .cp_size     (cp_size),
    .cp_offset   (cp_offset),
    .ch_req_valid(ch_req_valid),
    .ch_req_data (ch_req_data),
    .ch_rsp_valid(ch_rsp_valid),
    .ch_rsp_tag  (ch_rsp_tag),
    .ch_credit   (ch_credit),
    .ring_si     (ring_si),
    .ring_shift  (ring_shift),
    .ring_update (ring_update),
    .ring_so     (ring_so),
    .ring_busy   (ring_busy),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  vlsu_channel_model channels (
    .clk      (clk),
    .rst_n    (rst_n),
    .req_valid(ch_req_valid),
    .req_data (ch_req_data),
    .rsp_valid(ch_rsp_valid),
    .rsp_tag  (ch_rsp_tag),
    .credit   (ch_credit)
  );

  // state of the checkers

  typedef struct packed {
    logic [ADDR_W-1:0] addr;
    logic [1:0] size;
    logic store;
    longint cycle;
    longint response;
    logic [MAX_VERSIONS-1:0] versions;
  } request_t;

  longint cycle;
  longint ring_cycle;
  int errors;
  int core_edges;
  int reset_edges;
  longint last_progress;

  // commands, by id in push order
  command_t cmd_word [MAX_COMMANDS];
  logic [ADDR_W-1:0] cmd_addr [MAX_COMMANDS][MAX_ELEMS];
  bit cmd_done [MAX_COMMANDS][MAX_ELEMS];
  int cmd_elements [MAX_COMMANDS];
  int cmd_requested [MAX_COMMANDS];
  int cmd_completed [MAX_COMMANDS];
  longint cmd_first_request [MAX_COMMANDS];
  longint cmd_last_request [MAX_COMMANDS];
  longint cmd_last_response [MAX_COMMANDS];
  logic [MAX_VERSIONS-1:0] cmd_versions [MAX_COMMANDS];
  int command_count;
  typedef struct {
    int id;
    logic [1:0] mode;
    logic store;
    logic [1:0] size;
    logic [ADDR_W-1:0] base;
    logic [STRIDE_W-1:0] stride;
    int elements;
  } command_plan_t;
  command_plan_t command_plans [$];
  int cmd_queue [$];
  int inflight [$];
  int epoch_commands [$];
  int tag_owner [256];
  int expected_left [logic [54:0]];

  // index vectors, by id in push order
  logic [IDX_W-1:0] vector_index [MAX_VECTORS][MAX_ELEMS];
  int vector_count;
  typedef struct {
    int id;
    int words;
    bit mark_last;
    int kind;
    int range;
  } vector_plan_t;
  vector_plan_t vector_plans [$];
  logic [IDX_W-1:0] listed_indices [$];
  int vector_base;
  int indexed_accepted;
  int vectors_started;
  logic [255:0] idx_queue_data [$];
  bit idx_queue_last [$];
  bit idx_queue_first [$];

  // channels
  int credits [CHANNELS];
  bit outstanding [CHANNELS][TRACK_DEPTH];
  int outstanding_count [CHANNELS];
  request_t live_request [CHANNELS][TRACK_DEPTH];
  request_t lane_fifo [CHANNELS][$];
  longint bank_last [CHANNELS][BANKS];
  int bank_need [CHANNELS][BANKS];
  int latency;
  int stale_dropped;
  int requests_seen;
  int completions_seen;
  int first_request_edge;

  // requests of one watched command
  int watch_command;
  longint watch_cycles [$];
  int watch_channels [$];
  int watch_banks [$];

  // requests of the issue-rate commands, by tile
  int rate_first;
  int rate_last;
  longint rate_cycles [TILES][$];

  // requests of the commands from chain_first on, by channel and bank
  int chain_first;

  // ring reset released at power-up
  bit ring_up;
  longint chain_cycles [CHANNELS][BANKS][$];

  // grants by channel and tile
  bit fair_on;
  int fair_first;
  int fair_pending [CHANNELS][TILES];
  int fair_others [CHANNELS][TILES];
  int fair_worst;
  int fair_grants;

  // round-robin bound on one channel, for the tiles of one command
  bit robin_on;
  int robin_command;
  int robin_channel;
  int robin_busy;
  int robin_element_channel [MAX_ELEMS];
  int robin_element_bank [MAX_ELEMS];
  bit robin_requested [MAX_ELEMS];
  longint robin_bank_free [BANKS];
  longint robin_since [TILES];
  bit robin_open [TILES];
  int robin_others [TILES];
  int robin_last_count [TILES];
  int robin_worst;
  int robin_checked;
  bit robin_lone_tile [TILES];
  bit robin_lone_next [TILES];
  int lone_counted;

  // round-robin bound on every channel, for the commands from bound_first on
  typedef struct {
    int channel;
    int bank;
    int busy;
    bit requested;
  } bound_element_t;

  bit bound_on;

  // bank rule on one channel, on the bound's window
  bit bank_wait_on;
  int bank_wait_channel;
  longint bank_wait_start;
  int bank_wait_worst;
  int bank_wait_misses;
  bit bound_full_window;
  int bound_first;
  int bound_start [MAX_COMMANDS][TILES];
  bound_element_t bound_elements [TILES][$];
  int bound_oldest [TILES];
  int bound_youngest [TILES];
  longint bound_free [CHANNELS][BANKS];
  bit bound_open [TILES][CHANNELS];
  int bound_others [TILES][CHANNELS];
  int bound_last_count [TILES][CHANNELS];
  int bound_worst [TILES];
  int bound_placed_channel [$];
  int bound_placed_tile [$];
  int bound_placed_bank [$];
  int bound_placed_busy [$];

  // settings versions
  settings_t version_settings [MAX_VERSIONS];
  int version_count;
  logic [MAX_VERSIONS-1:0] allowed_versions;
  int pending_version;
  int pending_edges;
  realtime update_time;
  bit pending_seen_busy;
  int reset_version;
  int update_version;
  int updates_done;

  // ring side
  ring_t ring_model;
  bit ring_model_valid;
  int ring_edges;
  bit ring_bits [$];
  settings_t ring_plans [$];
  bit update_wanted;
  bit ring_applied;
  bit restore_wanted;
  bit restore_hold;
  bit ring_junk;
  bit ring_early_shift;
  bit ring_early_update;
  bit ring_offered;
  int ring_update_burst;
  int updates_in_reset;
  int ring_low_edges;
  int core_low_edges;
  bit powered_up;

  // traffic knobs
  int cmd_gap_pct;
  int idx_gap_pct;
  bit traffic_on;
  int traffic_max_elements;
  int traffic_store_pct;
  int traffic_gap;

  // reporting

  function automatic void fail(string message);
    errors++;
    if (errors > MAX_ERRORS) begin
      return;
    end
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors == MAX_ERRORS) begin
      $display("too many errors");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic string request_text(int c, channel_request_t request);
    return $sformatf("ch%0d addr %h tag %0d size %0d store %0d", c, request.addr, request.tag,
                     request.size, request.store);
  endfunction

  // clocks

  initial begin
    period_ns = 1.111;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever begin
      #(period_ns * 0.5 * 1ns);
      clk = ~clk;
    end
  end

  // The ring clock starts at an odd offset, and its edges drift through the
  // core cycle.
  initial begin
    ring_clk = 1'b0;
    #(2.718281 * 1ns);
    forever begin
      #(RING_PERIOD_NS * 0.5 * 1ns);
      ring_clk = ~ring_clk;
    end
  end

  // settings versions

  function automatic int new_version(settings_t settings);
    int id;
    if (version_count >= MAX_VERSIONS) begin
      fail("bench: too many settings versions in one run");
      return MAX_VERSIONS - 1;
    end
    id = version_count;
    version_count++;
    version_settings[id] = settings;
    return id;
  endfunction

  // versions among the given set whose hash puts addr on channel c
  function automatic logic [MAX_VERSIONS-1:0] versions_for_channel(logic [ADDR_W-1:0] addr, int c,
                                                                    logic [MAX_VERSIONS-1:0] among);
    logic [MAX_VERSIONS-1:0] result;
    result = '0;
    for (int v = 0; v < version_count; v++) begin
      if (among[v] && bank_hash(version_settings[v], addr)[3:0] == 4'(c)) begin
        result[v] = 1'b1;
      end
    end
    return result;
  endfunction

  function automatic int lowest_version(logic [MAX_VERSIONS-1:0] set, int from);
    for (int v = from; v < MAX_VERSIONS; v++) begin
      if (set[v]) begin
        return v;
      end
    end
    return -1;
  endfunction

  // commands and vectors

  // Tests only note what they want. The clock process builds the command
  // words and vectors, which keeps the test code small after inlining.
  function automatic int push_command(logic [1:0] mode, logic store, logic [1:0] size,
                                      logic [ADDR_W-1:0] base, logic [STRIDE_W-1:0] stride,
                                      int elements);
    int id;
    id = command_count;
    command_count++;
    command_plans.push_back('{id: id, mode: mode, store: store, size: size, base: base,
                              stride: stride, elements: elements});
    return id;
  endfunction

  function automatic int push_vector(int words, bit mark_last, int kind, int range);
    int id;
    id = vector_count;
    vector_count++;
    vector_plans.push_back('{id: id, words: words, mark_last: mark_last, kind: kind, range: range});
    return id;
  endfunction

  function automatic void build_command(command_plan_t plan);
    if (plan.id >= MAX_COMMANDS) begin
      fail("bench: command table full");
      return;
    end
    cmd_word[plan.id] = make_command(plan.mode, plan.store, plan.size, plan.base, plan.stride,
                                     plan.elements, VREG_W'($urandom()), TAG_W'(plan.id));
    cmd_elements[plan.id] = plan.elements;
    cmd_queue.push_back(plan.id);
  endfunction

  // Elements past the last word of a vector read as index zero.
  function automatic void build_vector(vector_plan_t plan);
    int id;
    int words;
    id = plan.id;
    words = plan.words;
    if (id >= MAX_VECTORS) begin
      fail("bench: vector table full");
      return;
    end
    for (int e = 0; e < MAX_ELEMS; e++) begin
      logic [IDX_W-1:0] value;
      case (plan.kind)
        0: value = $urandom();
        1: value = IDX_W'(e);
        2: value = IDX_W'($urandom_range(plan.range));
        3: value = IDX_W'($urandom_range(plan.range)) * 16;
        default: value = (e < 8 * words && listed_indices.size() > 0) ? listed_indices.pop_front() : '0;
      endcase
      vector_index[id][e] = (e < 8 * words) ? value : '0;
    end
    for (int w = 0; w < words; w++) begin
      logic [255:0] data;
      for (int j = 0; j < 8; j++) begin
        data[32*j +: 32] = vector_index[id][8*w + j];
      end
      idx_queue_data.push_back(data);
      idx_queue_last.push_back(plan.mark_last && w == words - 1);
      idx_queue_first.push_back(w == 0);
    end
  endfunction

  function automatic void build_plans();
    while (vector_plans.size() > 0) begin
      build_vector(vector_plans.pop_front());
    end
    while (command_plans.size() > 0) begin
      build_command(command_plans.pop_front());
    end
  endfunction

  function automatic void register_command(int id);
    command_t word;
    int vector;
    word = cmd_word[id];
    vector = -1;
    if (word.mode == MODE_INDEXED) begin
      vector = vector_base + indexed_accepted;
      indexed_accepted++;
      if (vector >= vector_count) begin
        fail("bench: indexed command accepted with no vector planned");
        vector = -1;
      end
    end
    for (int e = 0; e < cmd_elements[id]; e++) begin
      logic [ADDR_W-1:0] addr;
      logic [54:0] key;
      addr = element_address(word, e, vector >= 0 ? vector_index[vector][e] : '0);
      cmd_addr[id][e] = addr;
      cmd_done[id][e] = 1'b0;
      key = {12'(id), request_key(addr, word.size, word.store)};
      if (expected_left.exists(key)) begin
        expected_left[key] = expected_left[key] + 1;
      end else begin
        expected_left[key] = 1;
      end
    end
    if (tag_owner[word.tag] >= 0 && cmd_completed[tag_owner[word.tag]] < cmd_elements[tag_owner[word.tag]]) begin
      fail("bench: command tag reused while its command is open");
    end
    tag_owner[word.tag] = id;
    cmd_requested[id] = 0;
    cmd_completed[id] = 0;
    cmd_first_request[id] = 64'h7fff_ffff_ffff_ffff;
    cmd_last_request[id] = -1;
    cmd_last_response[id] = -1;
    cmd_versions[id] = '1;
    inflight.push_back(id);
    epoch_commands.push_back(id);
    last_progress = cycle;
    if (bound_on && id >= bound_first) begin
      bound_add(id);
    end
  endfunction

  // order and settings checks over one reset epoch

  function automatic void check_epoch(bit flushed);
    int count;
    int previous;
    int chosen;
    longint prefix_request;
    longint prefix_response;
    longint suffix_first [$];
    int last_resolved;

    count = epoch_commands.size();

    // every element requested and completed once
    if (!flushed) begin
      foreach (epoch_commands[i]) begin
        int id;
        id = epoch_commands[i];
        if (cmd_completed[id] != cmd_elements[id]) begin
          fail($sformatf("command tag %0d: %0d of %0d elements completed (%0d requested)",
                         cmd_word[id].tag, cmd_completed[id], cmd_elements[id], cmd_requested[id]));
        end
      end
    end

    // store order: a store's requests follow every earlier request, and
    // every later command's requests follow the store's
    suffix_first = {};
    for (int i = 0; i < count; i++) begin
      suffix_first.push_back(64'h7fff_ffff_ffff_ffff);
    end
    for (int i = count - 2; i >= 0; i--) begin
      int next;
      next = epoch_commands[i + 1];
      suffix_first[i] = cmd_first_request[next] < suffix_first[i + 1] ? cmd_first_request[next] : suffix_first[i + 1];
    end
    prefix_request = -1;
    for (int i = 0; i < count; i++) begin
      int id;
      id = epoch_commands[i];
      if (cmd_word[id].store && cmd_completed[id] > 0) begin
        if (prefix_request >= cmd_first_request[id]) begin
          fail($sformatf("store tag %0d: first request at cycle %0d, an earlier command requested at cycle %0d",
                         cmd_word[id].tag, cmd_first_request[id], prefix_request));
        end
        if (suffix_first[i] <= cmd_last_request[id]) begin
          fail($sformatf("store tag %0d: last request at cycle %0d, a later command requested at cycle %0d",
                         cmd_word[id].tag, cmd_last_request[id], suffix_first[i]));
        end
      end
      if (cmd_last_request[id] > prefix_request) begin
        prefix_request = cmd_last_request[id];
      end
    end

    // Settings form one sequence in command order. A change happens only
    // while the unit is idle, so every earlier request and response comes
    // before the first request under new settings.
    previous = 0;
    prefix_request = -1;
    prefix_response = -1;
    last_resolved = -1;
    foreach (epoch_commands[i]) begin
      int id;
      id = epoch_commands[i];
      if (cmd_completed[id] == 0) begin
        continue;
      end
      chosen = lowest_version(cmd_versions[id], previous);
      if (chosen < 0) begin
        fail($sformatf("command tag %0d: settings go back to an older version (candidates %h, earlier %0d)",
                       cmd_word[id].tag, cmd_versions[id], previous));
        chosen = previous;
      end
      if (last_resolved >= 0 && (cmd_versions[last_resolved] & cmd_versions[id]) == '0) begin
        if (prefix_request >= cmd_first_request[id] || prefix_response >= cmd_first_request[id]) begin
          fail($sformatf("command tag %0d: new settings used at cycle %0d while earlier traffic ran until request %0d, response %0d",
                         cmd_word[id].tag, cmd_first_request[id], prefix_request, prefix_response));
        end
      end
      previous = chosen;
      last_resolved = id;
      if (cmd_last_request[id] > prefix_request) begin
        prefix_request = cmd_last_request[id];
      end
      if (cmd_last_response[id] > prefix_response) begin
        prefix_response = cmd_last_response[id];
      end
    end
  endfunction

  // core reset bookkeeping

  function automatic void clear_core_state();
    command_plans.delete();
    vector_plans.delete();
    listed_indices.delete();
    cmd_queue.delete();
    inflight.delete();
    epoch_commands.delete();
    expected_left.delete();
    idx_queue_data.delete();
    idx_queue_last.delete();
    idx_queue_first.delete();
    for (int t = 0; t < 256; t++) begin
      tag_owner[t] = -1;
    end
    for (int c = 0; c < CHANNELS; c++) begin
      credits[c] = CHANNEL_CREDITS;
      outstanding_count[c] = 0;
      lane_fifo[c].delete();
      for (int t = 0; t < TRACK_DEPTH; t++) begin
        outstanding[c][t] = 1'b0;
      end
      for (int b = 0; b < BANKS; b++) begin
        bank_last[c][b] = -1;
        bank_need[c][b] = 0;
      end
    end
    vector_base = vector_count;
    indexed_accepted = 0;
    vectors_started = 0;
  endfunction

  // A core reset cancels an update in progress, and the ring controller
  // restores the kept ring with an update alone once ring_busy falls.
  function automatic void begin_core_reset();
    check_epoch(1'b1);
    clear_core_state();
    reset_version = new_version(reset_settings());
    pending_version = -1;
    first_request_edge = -1;
    if (ring_applied) begin
      restore_wanted = 1'b1;
    end
  endfunction

  // The reset values hold after release, whether or not the cancelled update
  // had been copied before the reset.
  function automatic void end_core_reset();
    allowed_versions = '0;
    allowed_versions[reset_version] = 1'b1;
    if (pending_version >= 0) begin
      allowed_versions[pending_version] = 1'b1;
    end
    first_request_edge = -1;
    last_progress = cycle;
  endfunction

  // port monitors

  // A round-robin arbiter grants a requester that waits within the next
  // 16 grants of its channel. A tile with a backlog keeps both of its
  // request registers full, so it may not see 16 grants go to other tiles.
  function automatic void note_fair_grant(int id, int c, logic [ADDR_W-1:0] addr);
    int element;
    int tile;
    element = -1;
    for (int e = 0; e < cmd_elements[id]; e++) begin
      if (cmd_addr[id][e] == addr) begin
        element = e;
        break;
      end
    end
    if (element < 0) begin
      fail($sformatf("bench: granted address %h not found in command tag %0d", addr, cmd_word[id].tag));
      return;
    end
    tile = (element >> 1) & 7;
    fair_grants++;
    for (int t = 0; t < TILES; t++) begin
      if (t != tile && fair_pending[c][t] >= FAIR_BACKLOG) begin
        fair_others[c][t]++;
        if (fair_others[c][t] > fair_worst) begin
          fair_worst = fair_others[c][t];
        end
        if (fair_others[c][t] >= FAIR_GRANTS) begin
          fail($sformatf("ch%0d: tile %0d with %0d elements waiting saw %0d grants in a row go to other tiles",
                         c, t, fair_pending[c][t], fair_others[c][t]));
          fair_others[c][t] = 0;
        end
      end
    end
    fair_others[c][tile] = 0;
    fair_pending[c][tile]--;
  endfunction

  // A tile waits on the robin channel while one of its elements for that
  // channel is in its window and the element's bank is free. We take the
  // window as the tile's 16 oldest elements not yet requested, which holds
  // while the lanes keep it full, and the bank as busy for the busy time
  // after its last request on the channel. Other tiles' requests count only
  // once the tile has waited ROBIN_SETTLE cycles, which covers the pick to
  // grant pipeline and the late busy view in the tile. A break in the wait
  // drops the count until the tile's next request.
  localparam int ROBIN_SETTLE = 4;
  localparam int ROBIN_LIMIT = 15;

  function automatic void update_robin();
    for (int t = 0; t < TILES; t++) begin
      int seen;
      bit waiting;
      seen = 0;
      waiting = 1'b0;
      for (int e = 2 * t; e < cmd_elements[robin_command] && seen < 16; e += (e & 1) ? 15 : 1) begin
        if (robin_requested[e]) begin
          continue;
        end
        seen++;
        if (robin_element_channel[e] == robin_channel && robin_bank_free[robin_element_bank[e]] <= cycle + 1) begin
          waiting = 1'b1;
        end
      end
      if (!waiting) begin
        robin_since[t] = -1;
        robin_open[t] = 1'b0;
      end else if (robin_since[t] < 0) begin
        robin_since[t] = cycle + 1;
      end
    end
  endfunction

  function automatic void note_robin_request(int id, int c, logic [ADDR_W-1:0] addr);
    int element;
    int tile;
    element = -1;
    for (int e = 0; e < cmd_elements[id]; e++) begin
      if (!robin_requested[e] && cmd_addr[id][e] == addr) begin
        element = e;
        break;
      end
    end
    if (element < 0) begin
      fail($sformatf("bench: round-robin request for address %h not found in command tag %0d", addr, cmd_word[id].tag));
      return;
    end
    robin_requested[element] = 1'b1;
    tile = (element >> 1) & 7;

    // A lone tile is counted from the request of one of its younger
    // elements, which shows that its element for the channel has reached
    // the window.
    if (robin_lone_tile[tile] && !robin_open[tile]) begin
      for (int e = 2 * tile; e < element; e += (e & 1) ? 15 : 1) begin
        if (!robin_requested[e] && robin_element_channel[e] == robin_channel) begin
          robin_open[tile] = 1'b1;
          robin_others[tile] = 0;
          break;
        end
      end
    end
    if (c != robin_channel) begin
      return;
    end
    if (robin_element_channel[element] != c) begin
      fail($sformatf("bench: element %0d planned for ch%0d seen on ch%0d", element, robin_element_channel[element], c));
    end
    robin_bank_free[robin_element_bank[element]] = cycle + robin_busy + 1;
    for (int t = 0; t < TILES; t++) begin
      if (t != tile && robin_open[t] && robin_since[t] >= 0 && cycle - robin_since[t] >= ROBIN_SETTLE) begin
        robin_others[t]++;
      end
    end
    if (robin_open[tile]) begin
      robin_checked++;
      robin_last_count[tile] = robin_others[tile];
      if (robin_others[tile] > robin_worst) begin
        robin_worst = robin_others[tile];
      end
      if (robin_others[tile] > ROBIN_LIMIT) begin
        fail($sformatf("ch%0d: %0d requests of other tiles between two requests of tile %0d while it waited (element %0d), at most %0d allowed",
                       c, robin_others[tile], tile, element, ROBIN_LIMIT));
      end
    end
    robin_open[tile] = 1'b1;
    robin_others[tile] = 0;
  endfunction

  // Between two requests of tile t on channel c, a request of another tile
  // on c counts when t holds an element for c in its window whose bank is
  // free by the spacing rule (last request plus busy time plus one).
  // We take an element as in its window once a younger element of its tile
  // has been requested, so one still in the lanes never counts. With
  // bound_full_window set the tile's 16 oldest unrequested elements count
  // instead, for windows that cannot drain.
  localparam int BOUND_LIMIT = 15;

  function automatic void bound_begin(bit full_window);
    bound_on = 1'b1;
    bound_full_window = full_window;
    bound_first = command_count;
    for (int t = 0; t < TILES; t++) begin
      bound_elements[t].delete();
      bound_oldest[t] = 0;
      bound_youngest[t] = -1;
      bound_worst[t] = -1;
      for (int c = 0; c < CHANNELS; c++) begin
        bound_open[t][c] = 1'b0;
        bound_others[t][c] = 0;
        bound_last_count[t][c] = -1;
      end
    end
    for (int c = 0; c < CHANNELS; c++) begin
      for (int b = 0; b < BANKS; b++) begin
        bound_free[c][b] = 0;
      end
    end
  endfunction

  // A tile takes the elements of one command after those of the previous one.
  function automatic void bound_add(int id);
    settings_t settings;
    int busy;
    settings = version_settings[lowest_version(allowed_versions, 0)];
    busy = busy_cycles(settings, cmd_word[id].store);
    for (int t = 0; t < TILES; t++) begin
      bound_start[id][t] = bound_elements[t].size();
    end
    for (int e = 0; e < cmd_elements[id]; e++) begin
      logic [HASH_BITS-1:0] hash;
      hash = bank_hash(settings, cmd_addr[id][e]);
      bound_elements[(e >> 1) & 7].push_back('{channel: int'(hash[3:0]), bank: int'(hash[6:4]), busy: busy,
                                                requested: 1'b0});
    end
  endfunction

  function automatic void note_bound_request(int id, int c, logic [ADDR_W-1:0] addr);
    for (int e = 0; e < cmd_elements[id]; e++) begin
      int tile;
      int place;
      tile = (e >> 1) & 7;
      place = bound_start[id][tile] + 2 * (e >> 4) + (e & 1);
      if (cmd_addr[id][e] != addr || bound_elements[tile][place].requested) begin
        continue;
      end
      if (bound_elements[tile][place].channel != c) begin
        fail($sformatf("bench: element %0d of command tag %0d expected on ch%0d, seen on ch%0d", e,
                       cmd_word[id].tag, bound_elements[tile][place].channel, c));
      end
      bound_elements[tile][place].requested = 1'b1;
      if (place > bound_youngest[tile]) begin
        bound_youngest[tile] = place;
      end
      while (bound_oldest[tile] < bound_elements[tile].size() && bound_elements[tile][bound_oldest[tile]].requested) begin
        bound_oldest[tile]++;
      end
      bound_placed_channel.push_back(c);
      bound_placed_tile.push_back(tile);
      bound_placed_bank.push_back(bound_elements[tile][place].bank);
      bound_placed_busy.push_back(bound_elements[tile][place].busy);
      return;
    end
    fail($sformatf("bench: request for address %h not found in command tag %0d", addr, cmd_word[id].tag));
  endfunction

  // Runs after the requests of the cycle have been noted.
  function automatic void update_bound();
    logic [CHANNELS-1:0] waiting [TILES];
    if (bound_placed_channel.size() == 0) begin
      return;
    end
    for (int t = 0; t < TILES; t++) begin
      int seen;
      seen = 0;
      waiting[t] = '0;
      for (int i = bound_oldest[t]; i < bound_elements[t].size(); i++) begin
        bound_element_t element;
        if (bound_full_window ? seen == 16 : i >= bound_youngest[t]) begin
          break;
        end
        element = bound_elements[t][i];
        if (element.requested) begin
          continue;
        end
        seen++;
        if (bound_free[element.channel][element.bank] <= cycle) begin
          waiting[t][element.channel] = 1'b1;
        end
      end
    end

    foreach (bound_placed_channel[i]) begin
      int c;
      int tile;
      c = bound_placed_channel[i];
      tile = bound_placed_tile[i];
      for (int t = 0; t < TILES; t++) begin
        if (t != tile && bound_open[t][c] && waiting[t][c]) begin
          bound_others[t][c]++;
        end
      end
      if (bound_open[tile][c]) begin
        bound_last_count[tile][c] = bound_others[tile][c];
        if (bound_others[tile][c] > bound_worst[tile]) begin
          bound_worst[tile] = bound_others[tile][c];
        end
        if (bound_others[tile][c] > BOUND_LIMIT) begin
          fail($sformatf("ch%0d: %0d requests of other tiles between two requests of tile %0d while it held an element with a free bank, at most %0d allowed",
                         c, bound_others[tile][c], tile, BOUND_LIMIT));
        end
      end
      bound_open[tile][c] = 1'b1;
      bound_others[tile][c] = 0;
    end

    foreach (bound_placed_channel[i]) begin
      bound_free[bound_placed_channel[i]][bound_placed_bank[i]] = cycle + bound_placed_busy[i] + 1;
    end
    bound_placed_channel.delete();
    bound_placed_tile.delete();
    bound_placed_bank.delete();
    bound_placed_busy.delete();
  endfunction

  // The bank rule on one channel: in the first free cycle of a bank for
  // which a tile holds an element in its window, the channel places a
  // request, for that bank or, when another tile wins the channel, for
  // another, or it waits for a refused request for three cycles at most.
  // We take an element as in its window, as update_bound does, once a
  // younger element of its tile has been requested, and only among the
  // tile's 16 oldest unrequested ones. bound_full_window does not apply
  // here, because a tile that drains can still hold some of its 16 oldest
  // in the lanes. Runs after update_bound, which sets the free cycles.
  localparam int BANK_WAIT_LIMIT = 3;

  function automatic void check_bank_wait();
    int c;
    bit placed;
    c = bank_wait_channel;
    placed = ch_req_valid[c];
    if (placed) begin
      if (bank_wait_start >= 0 && int'(cycle - bank_wait_start) > bank_wait_worst) begin
        bank_wait_worst = int'(cycle - bank_wait_start);
      end
      if (bank_wait_start < 0 || cycle - bank_wait_start <= BANK_WAIT_LIMIT) begin
        bank_wait_start = -1;
        return;
      end
    end
    if (bank_wait_start >= 0 && cycle - bank_wait_start > BANK_WAIT_LIMIT) begin
      bank_wait_misses++;
      if (bank_wait_misses <= 4) begin
        fail($sformatf("ch%0d: no request for %0d cycles from cycle %0d, in which a bank freed with a tile waiting for it, at most %0d allowed",
                       c, cycle - bank_wait_start, bank_wait_start, BANK_WAIT_LIMIT));
      end
      bank_wait_start = -1;
    end
    if (bank_wait_start >= 0) begin
      return;
    end
    for (int b = 0; b < BANKS; b++) begin
      if (bound_free[c][b] != cycle) begin
        continue;
      end
      for (int t = 0; t < TILES; t++) begin
        int seen;
        seen = 0;
        for (int i = bound_oldest[t]; i < bound_youngest[t] && seen < 16; i++) begin
          if (bound_elements[t][i].requested) begin
            continue;
          end
          seen++;
          if (bound_elements[t][i].channel == c && bound_elements[t][i].bank == b) begin
            bank_wait_start = cycle;
          end
        end
      end
    end
  endfunction

  function automatic int bound_largest();
    int largest;
    largest = -1;
    foreach (bound_worst[t]) begin
      if (bound_worst[t] > largest) begin
        largest = bound_worst[t];
      end
    end
    return largest;
  endfunction

  function automatic void note_rate_request(int id, logic [ADDR_W-1:0] addr);
    for (int e = 0; e < cmd_elements[id]; e++) begin
      if (cmd_addr[id][e] == addr) begin
        rate_cycles[(e >> 1) & 7].push_back(cycle);
        return;
      end
    end
    fail($sformatf("bench: issue-rate request for address %h not found in command tag %0d", addr, cmd_word[id].tag));
  endfunction

  function automatic void observe_requests();
    for (int c = 0; c < CHANNELS; c++) begin
      channel_request_t request;
      logic [MAX_VERSIONS-1:0] versions;
      logic [54:0] key;
      int owner;
      int bank;
      bit bank_known;
      int need;
      if (!ch_req_valid[c]) begin
        continue;
      end
      request = ch_req_data[48*c +: 48];
      requests_seen++;
      if (first_request_edge < 0) begin
        first_request_edge = core_edges;
      end
      last_progress = cycle;

      if (credits[c] <= 0) begin
        fail($sformatf("request without a credit: %s", request_text(c, request)));
      end
      credits[c]--;
      if (outstanding[c][request.tag]) begin
        fail($sformatf("tracking tag reused while outstanding: %s", request_text(c, request)));
      end
      outstanding[c][request.tag] = 1'b1;
      outstanding_count[c]++;

      versions = versions_for_channel(request.addr, c, allowed_versions);
      if (versions == '0) begin
        fail($sformatf("request on the wrong channel for the active settings (hash gives ch%0d): %s",
                       bank_hash(version_settings[lowest_version(allowed_versions, 0)], request.addr)[3:0],
                       request_text(c, request)));
      end

      // any open command with this element
      owner = -1;
      foreach (inflight[i]) begin
        key = {12'(inflight[i]), request_key(request.addr, request.size, request.store)};
        if (expected_left.exists(key) && expected_left[key] > 0) begin
          owner = i;
          break;
        end
      end
      if (owner < 0) begin
        fail($sformatf("request matches no outstanding element of any command: %s", request_text(c, request)));
      end else begin
        int id;
        id = inflight[owner];
        key = {12'(id), request_key(request.addr, request.size, request.store)};
        expected_left[key] = expected_left[key] - 1;
        cmd_requested[id]++;
        if (chain_first >= 0 && id >= chain_first) begin
          chain_cycles[c][bank_hash(reset_settings(), request.addr)[6:4]].push_back(cycle);
        end
        if (id == watch_command) begin
          watch_cycles.push_back(cycle);
          watch_channels.push_back(c);
          watch_banks.push_back(int'(bank_hash(reset_settings(), request.addr)[6:4]));
        end
        if (id >= rate_first && id <= rate_last) begin
          note_rate_request(id, request.addr);
        end
        if (fair_on && id >= fair_first) begin
          note_fair_grant(id, c, request.addr);
        end
        if (robin_on && id == robin_command) begin
          note_robin_request(id, c, request.addr);
        end
        if (bound_on && id >= bound_first) begin
          note_bound_request(id, c, request.addr);
        end
        if (cmd_requested[id] == cmd_elements[id]) begin
          inflight.delete(owner);
        end
      end

      // bank spacing, where the candidate settings agree on the bank
      bank = -1;
      bank_known = 1'b1;
      need = 17;
      for (int v = 0; v < version_count; v++) begin
        if (versions[v]) begin
          int b;
          int busy;
          b = int'(bank_hash(version_settings[v], request.addr)[6:4]);
          if (bank >= 0 && b != bank) begin
            bank_known = 1'b0;
          end
          bank = b;
          busy = busy_cycles(version_settings[v], request.store) + 1;
          if (busy < need) begin
            need = busy;
          end
        end
      end
      if (bank >= 0 && bank_known) begin
        if (bank_last[c][bank] >= 0 && cycle - bank_last[c][bank] < bank_need[c][bank]) begin
          fail($sformatf("bank %0d of ch%0d reused %0d cycles after the previous request, needs %0d: %s",
                         bank, c, cycle - bank_last[c][bank], bank_need[c][bank], request_text(c, request)));
        end
        bank_last[c][bank] = cycle;
        bank_need[c][bank] = need;
      end

      live_request[c][request.tag] = '{addr: request.addr, size: request.size, store: request.store,
                                       cycle: cycle, response: 0, versions: versions};
    end
  endfunction

  function automatic void observe_responses();
    for (int c = 0; c < CHANNELS; c++) begin
      int tag;
      if (!ch_rsp_valid[c]) begin
        continue;
      end
      tag = int'(ch_rsp_tag[TRACK_TAG_W*c +: TRACK_TAG_W]);
      if (outstanding[c][tag]) begin
        request_t request;
        outstanding[c][tag] = 1'b0;
        outstanding_count[c]--;
        request = live_request[c][tag];
        request.response = cycle;
        lane_fifo[c].push_back(request);
      end else begin
        stale_dropped++;
      end
    end
  endfunction

  function automatic void observe_credits();
    for (int c = 0; c < CHANNELS; c++) begin
      if (ch_credit[c]) begin
        credits[c]++;
        if (credits[c] > CHANNEL_CREDITS) begin
          fail($sformatf("bench: ch%0d returned more credits than it took", c));
        end
      end
    end
  endfunction

  function automatic void observe_completions();
    for (int c = 0; c < CHANNELS; c++) begin
      request_t request;
      int tag;
      int element;
      int id;
      int delay;
      command_t word;
      logic [ADDR_W-1:0] addr;
      if (!cp_valid[c]) begin
        continue;
      end
      completions_seen++;
      last_progress = cycle;
      tag = int'(cp_tag[TAG_W*c +: TAG_W]);
      element = int'(cp_elem[ELEM_W*c +: ELEM_W]);
      if (lane_fifo[c].size() == 0) begin
        fail($sformatf("completion on lane %0d with no accepted response (tag %0d elem %0d)", c, tag, element));
        continue;
      end
      request = lane_fifo[c].pop_front();
      delay = int'(cycle - request.response);
      if (latency < 0) begin
        latency = delay;
        $display("completion latency %0d cycles", latency);
      end else if (delay != latency) begin
        fail($sformatf("completion on lane %0d after %0d cycles, earlier ones took %0d", c, delay, latency));
      end

      id = tag_owner[tag];
      if (id < 0) begin
        fail($sformatf("completion on lane %0d names command tag %0d, which is not open", c, tag));
        continue;
      end
      word = cmd_word[id];
      if (element >= cmd_elements[id]) begin
        fail($sformatf("completion on lane %0d names element %0d of command tag %0d, which has %0d",
                       c, element, tag, cmd_elements[id]));
        continue;
      end
      if (cmd_done[id][element]) begin
        fail($sformatf("element %0d of command tag %0d completed twice", element, tag));
        continue;
      end
      addr = cmd_addr[id][element];
      if (request.addr != addr || request.size != word.size || request.store != word.store) begin
        fail($sformatf("lane %0d: completion for element %0d of command tag %0d (addr %h) follows a request for addr %h size %0d store %0d",
                       c, element, tag, addr, request.addr, request.size, request.store));
      end
      if (cp_vreg[VREG_W*c +: VREG_W] != word.vreg || cp_size[2*c +: 2] != word.size ||
          cp_offset[3*c +: 3] != addr[2:0] || cp_store[c] != word.store) begin
        fail($sformatf("lane %0d: completion fields vreg %0d size %0d offset %0d store %0d, expected %0d %0d %0d %0d",
                       c, cp_vreg[VREG_W*c +: VREG_W], cp_size[2*c +: 2], cp_offset[3*c +: 3], cp_store[c],
                       word.vreg, word.size, addr[2:0], word.store));
      end
      cmd_done[id][element] = 1'b1;
      cmd_completed[id]++;
      cmd_versions[id] = cmd_versions[id] & request.versions;
      if (cmd_versions[id] == '0) begin
        fail($sformatf("command tag %0d mixes settings: element %0d on ch%0d fits none of the settings of its other elements",
                       tag, element, c));
        cmd_versions[id] = request.versions;
      end
      if (request.cycle < cmd_first_request[id]) begin
        cmd_first_request[id] = request.cycle;
      end
      if (request.cycle > cmd_last_request[id]) begin
        cmd_last_request[id] = request.cycle;
      end
      if (request.response > cmd_last_response[id]) begin
        cmd_last_response[id] = request.response;
      end
    end
  endfunction

  function automatic void check_overdue();
    int limit;
    limit = latency >= 0 ? latency : LATENCY_LIMIT;
    for (int c = 0; c < CHANNELS; c++) begin
      if (lane_fifo[c].size() > 0 && cycle - lane_fifo[c][0].response > limit) begin
        fail($sformatf("no completion on lane %0d for the response at cycle %0d (addr %h)",
                       c, lane_fifo[c][0].response, lane_fifo[c][0].addr));
        void'(lane_fifo[c].pop_front());
      end
    end
  endfunction

  function automatic void observe_ports();
    if (vi_cmd_valid && vi_cmd_ready) begin
      if (cmd_queue.size() == 0) begin
        fail("bench: command taken with none offered");
      end else begin
        register_command(cmd_queue.pop_front());
      end
    end
    if (vi_idx_valid && vi_idx_ready) begin
      if (idx_queue_data.size() == 0) begin
        fail("bench: index word taken with none offered");
      end else begin
        if (idx_queue_first[0]) begin
          vectors_started++;
          if (vectors_started - indexed_accepted > 8) begin
            fail($sformatf("index port took a word of vector %0d while only %0d indexed commands were accepted",
                           vectors_started, indexed_accepted));
          end
        end
        void'(idx_queue_data.pop_front());
        void'(idx_queue_last.pop_front());
        void'(idx_queue_first.pop_front());
        last_progress = cycle;
      end
    end
  endfunction

  // Inputs are driven after the edge. An offer stays until it is taken,
  // unless a core reset withdraws it.
  function automatic void drive_ports();
    if (cmd_queue.size() > 0 && (vi_cmd_valid || int'($urandom_range(99)) >= cmd_gap_pct)) begin
      vi_cmd_valid <= 1'b1;
      vi_cmd_data <= cmd_word[cmd_queue[0]];
    end else begin
      vi_cmd_valid <= 1'b0;
      vi_cmd_data <= {$urandom(), $urandom(), $urandom(), $urandom()};
    end
    if (idx_queue_data.size() > 0 && (vi_idx_valid || int'($urandom_range(99)) >= idx_gap_pct)) begin
      vi_idx_valid <= 1'b1;
      vi_idx_data <= idx_queue_data[0];
      vi_idx_last <= idx_queue_last[0];
    end else begin
      vi_idx_valid <= 1'b0;
      vi_idx_last <= 1'b0;
    end
  endfunction

  function automatic bit work_pending();
    if (command_plans.size() > 0 || cmd_queue.size() > 0 || inflight.size() > 0) begin
      return 1'b1;
    end
    for (int c = 0; c < CHANNELS; c++) begin
      if (lane_fifo[c].size() > 0) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (!rst_n) begin
      core_edges = 0;
      reset_edges++;
      if (reset_edges == 1) begin
        begin_core_reset();
      end
      build_plans();
      if (vi_cmd_valid && vi_cmd_ready) begin
        fail("vi_cmd_ready accepted a command during core reset");
      end
      if (vi_idx_valid && vi_idx_ready) begin
        fail("vi_idx_ready accepted an index word during core reset");
      end
      if ((reset_edges >= 2 || (powered_up && reset_edges >= 1)) && (vi_cmd_ready || vi_idx_ready)) begin
        fail($sformatf("ready high during core reset (vi_cmd_ready %b vi_idx_ready %b)", vi_cmd_ready, vi_idx_ready));
      end

      // the reset may reach the output registers through a few stages
      if (reset_edges >= 4) begin
        if (ch_req_valid != '0) begin
          fail($sformatf("ch_req_valid %h at edge %0d of core reset", ch_req_valid, reset_edges));
        end
        if (cp_valid != '0) begin
          fail($sformatf("cp_valid %h at edge %0d of core reset", cp_valid, reset_edges));
        end
      end
    end else begin
      if (reset_edges > 0) begin
        end_core_reset();
      end
      reset_edges = 0;
      core_edges++;
      observe_completions();
      observe_requests();
      if (robin_on && tag_owner[cmd_word[robin_command].tag] == robin_command) begin
        update_robin();
      end
      if (bound_on) begin
        update_bound();
      end
      if (bound_on && bank_wait_on) begin
        check_bank_wait();
      end
      if (core_edges >= 4) begin
        observe_responses();
        observe_credits();
      end
      observe_ports();
      build_plans();
      check_overdue();
      // an idle unit is not stalled
      if (!work_pending()) begin
        last_progress = cycle;
      end else if (cycle - last_progress > STALL_LIMIT) begin
        fail($sformatf("no progress for %0d cycles: %0d commands queued, %0d open", STALL_LIMIT,
                       cmd_queue.size(), inflight.size()));
        last_progress = cycle;
      end
    end
    drive_ports();
  end

  // ring controller and ring model

  // An update taken while the core is in reset is cancelled by that reset,
  // so it only asks for a restore after release.
  function automatic void start_update();
    int id;
    ring_applied = 1'b1;
    update_wanted = 1'b0;
    restore_wanted = 1'b0;
    if (!rst_n) begin
      restore_wanted = 1'b1;
      updates_in_reset++;
      return;
    end
    if (!ring_tiles_equal(ring_model)) begin
      fail("bench: update of a ring whose tiles hold different masks");
    end
    id = new_version(ring_settings(ring_model));
    update_version = id;
    pending_version = id;
    update_time = $realtime;
    pending_edges = 0;
    pending_seen_busy = 1'b0;
    allowed_versions[id] = 1'b1;
  endfunction

  always @(posedge ring_clk) begin
    logic busy;
    logic shift;
    logic update;
    logic serial;
    bit shifted;
    busy = ring_busy;
    shift = ring_shift;
    update = ring_update;
    serial = ring_si;
    shifted = 1'b0;
    ring_cycle++;

    // busy while either domain is in reset
    ring_low_edges = ring_rst_n ? 0 : ring_low_edges + 1;
    core_low_edges = rst_n ? 0 : core_low_edges + 1;
    if ((ring_low_edges >= 2 || (powered_up && ring_low_edges >= 1)) && !busy) begin
      fail($sformatf("ring_busy low at ring edge %0d of ring reset", ring_low_edges));
    end
    // the ring side sees a core reset through its synchronizer
    if (core_low_edges >= 4 && !busy) begin
      fail($sformatf("ring_busy low at ring edge %0d of core reset", core_low_edges));
    end

    if (ring_model_valid && ring_rst_n && ring_so !== ring_model[RING_BITS-1]) begin
      fail($sformatf("ring_so %b, ring model bit 2079 is %b (ring cycle %0d)", ring_so, ring_model[RING_BITS-1], ring_cycle));
    end

    // A ring reset leaves both outcomes of an update in progress allowed.
    if (!ring_rst_n) begin
      ring_model = '0;
      ring_model_valid = 1'b1;
      ring_edges = 0;
      ring_applied = 1'b0;
      restore_wanted = 1'b0;
      pending_version = -1;
    end else begin
      ring_edges++;
      if (ring_edges >= 5 && !busy) begin
        if (shift) begin
          ring_model = {ring_model[RING_BITS-2:0], serial};
          ring_applied = 1'b0;
          shifted = 1'b1;
        end
        if (update) begin
          start_update();
        end
      end
      if (pending_version >= 0) begin
        pending_edges++;
        if (busy) begin
          pending_seen_busy = 1'b1;
        end else if (pending_seen_busy) begin
          allowed_versions = '0;
          allowed_versions[pending_version] = 1'b1;
          pending_version = -1;
          updates_done++;
        end else if (pending_edges >= 2) begin
          fail("ring_busy did not rise after an update");
          pending_seen_busy = 1'b1;
        end
      end
    end

    // a full image, V[2079] first
    if (ring_plans.size() > 0 && ring_bits.size() == 0) begin
      ring_t image;
      image = ring_image(ring_plans.pop_front());
      for (int i = RING_BITS - 1; i >= 0; i--) begin
        ring_bits.push_back(image[i]);
      end
      ring_offered = 1'b0;
    end else if (shifted && ring_offered && ring_bits.size() > 0) begin
      void'(ring_bits.pop_front());
    end
    ring_offered = 1'b0;

    // next edge
    ring_shift <= 1'b0;
    ring_update <= 1'b0;
    ring_si <= 1'($urandom());
    if (!ring_rst_n || ring_edges < 4) begin
      if (ring_early_shift) begin
        ring_shift <= 1'b1;
        ring_update <= ring_early_update;
        ring_si <= 1'b1;
      end
    end else if (busy) begin
      if (ring_junk) begin
        ring_shift <= 1'b1;
      end
    end else if (ring_bits.size() > 0) begin
      ring_shift <= 1'b1;
      ring_si <= ring_bits[0];
      ring_offered = 1'b1;
    end else if ((update_wanted || (restore_wanted && !restore_hold)) && pending_version < 0) begin
      ring_update <= 1'b1;
    end
    if (ring_update_burst > 0) begin
      ring_update <= 1'b1;
      ring_update_burst--;
    end
  end

  // The readies fall with rst_n and ring_busy rises with ring_rst_n, before
  // any clock edge.
  always @(negedge rst_n) begin
    #(0.01 * 1ns);
    if (powered_up && !rst_n && (vi_cmd_ready !== 1'b0 || vi_idx_ready !== 1'b0)) begin
      fail($sformatf("ready still high after rst_n fell (vi_cmd_ready %b vi_idx_ready %b)", vi_cmd_ready, vi_idx_ready));
    end
  end

  always @(negedge ring_rst_n) begin
    #(0.01 * 1ns);
    if (powered_up && !ring_rst_n && ring_busy !== 1'b1) begin
      fail($sformatf("ring_busy %b after ring_rst_n fell", ring_busy));
    end
  end

  // test helpers

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic int minimum_core_reset();
    int ring_span;
    ring_span = int'($ceil(3.0 * RING_PERIOD_NS / period_ns)) + 1;
    return ring_span > 32 ? ring_span : 32;
  endfunction

  // rst_n changes in the middle of a cycle and stays low for the given
  // number of edges
  task automatic core_reset_assert();
    #(period_ns * 0.37 * 1ns);
    rst_n = 1'b0;
  endtask

  task automatic core_reset_release(int length);
    repeat (length) @(posedge clk);
    #(period_ns * 0.41 * 1ns);
    rst_n = 1'b1;
  endtask

  task automatic core_reset(int length);
    core_reset_assert();
    core_reset_release(length);
  endtask

  // ring_rst_n is held low for four ring cycles and half a nanosecond
  task automatic ring_reset_assert();
    @(posedge ring_clk);
    #(0.9 * 1ns);
    ring_rst_n = 1'b0;
  endtask

  task automatic ring_reset_release();
    #((4 * RING_PERIOD_NS + 0.5) * 1ns);
    ring_rst_n = 1'b1;
  endtask

  task automatic set_channels(int service_low, int service_high, int response_low, int response_high);
    channels.setup_service_min = service_low;
    channels.setup_service_max = service_high;
    channels.setup_response_min = response_low;
    channels.setup_response_max = response_high;
    channels.setup_pending = 1'b1;
    while (channels.setup_pending) begin
      @(posedge clk);
    end
  endtask

  function automatic bit unit_idle();
    if (work_pending() || channels.pending() > 0) begin
      return 1'b0;
    end
    for (int c = 0; c < CHANNELS; c++) begin
      if (outstanding_count[c] > 0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic wait_idle(int limit);
    int waited;
    waited = 0;
    while (!unit_idle() || !rst_n) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("unit not idle after %0d cycles: %0d queued, %0d open commands, %0d in channels",
                       limit, cmd_queue.size(), inflight.size(), channels.pending()));
        return;
      end
    end
    wait_cycles(4);
  endtask

  task automatic wait_vectors_taken();
    while (vector_plans.size() > 0 || idx_queue_data.size() > 0) begin
      @(posedge clk);
    end
    wait_cycles(4);
  endtask

  task automatic ring_load(settings_t settings);
    ring_plans.push_back(settings);
  endtask

  // Traffic thins out during the long shift to keep the run short.
  task automatic wait_ring_loaded();
    int gap;
    gap = traffic_gap;
    traffic_gap = 60;
    while (ring_plans.size() > 0 || ring_bits.size() > 0) begin
      @(posedge ring_clk);
    end
    traffic_gap = gap;
  endtask

  task automatic ring_apply();
    update_wanted = 1'b1;
    wait (!update_wanted);
  endtask

  task automatic wait_update_done(int limit);
    int waited;
    waited = 0;
    while (pending_version >= 0 || update_wanted || (restore_wanted && !restore_hold)) begin
      @(posedge ring_clk);
      waited++;
      if (waited > limit) begin
        fail("ring update not done in time");
        return;
      end
    end
  endtask

  // the command ran under exactly this settings version
  function automatic void expect_settings(int id, int version, string when);
    if (id < 0 || version < 0 || cmd_completed[id] == 0) begin
      fail($sformatf("bench: no request of the command %s to judge its settings", when));
    end else if (cmd_versions[id] != MAX_VERSIONS'(1) << version) begin
      fail($sformatf("command tag %0d %s fits settings versions %h, expected version %0d alone",
                     cmd_word[id].tag, when, cmd_versions[id], version));
    end
  endfunction

  function automatic logic [ADDR_W-1:0] random_address(int align);
    logic [ADDR_W-1:0] addr;
    addr = {$urandom(), $urandom()};
    return addr & ~ADDR_W'(align - 1);
  endfunction

  function automatic int span(int id);
    return int'(cmd_last_request[id] - cmd_first_request[id] + 1);
  endfunction

  // One random command of any mode, with its index vector.
  function automatic int random_command(int max_elements, int store_pct);
    int elements;
    int kind;
    logic [1:0] size;
    logic [1:0] mode;
    logic store;
    logic [ADDR_W-1:0] base;
    logic [STRIDE_W-1:0] stride;
    elements = 1 + int'($urandom_range(max_elements - 1));
    size = 2'($urandom());
    kind = int'($urandom_range(99));
    mode = kind < 35 ? MODE_UNIT : kind < 65 ? MODE_STRIDED : kind < 97 ? MODE_INDEXED : 2'd3;
    store = int'($urandom_range(99)) < store_pct;
    base = random_address(int'($urandom_range(9)) == 0 ? 1 : (1 << size));
    if (int'($urandom_range(3)) == 0) begin
      // a small pool of addresses makes commands meet
      base = ADDR_W'(40'h12_3400_0000 + 8 * $urandom_range(63));
    end
    case ($urandom_range(5))
      0: stride = STRIDE_W'(1 << size);
      1: stride = -STRIDE_W'(1 << size);
      2: stride = STRIDE_W'(128 * $urandom_range(8));
      3: stride = -STRIDE_W'(8 * $urandom_range(300));
      4: stride = '0;
      default: stride = STRIDE_W'($urandom()) << $urandom_range(8);
    endcase
    if (mode == MODE_INDEXED) begin
      int words;
      words = (elements + 7) / 8;
      case ($urandom_range(5))
        0: void'(push_vector(1 + int'($urandom_range(31)), 1'b1, 0, 0));
        1: void'(push_vector(32, 1'b0, 0, 0));
        2: void'(push_vector(words, 1'b1, 2, 63));
        3: void'(push_vector(words, 1'b1, 3, 15));
        default: void'(push_vector(words, 1'b1, 0, 0));
      endcase
    end
    return push_command(mode, store, size, base, stride, elements);
  endfunction

  // Background traffic, paused in core reset and while the queue is long.
  task automatic traffic();
    forever begin
      @(posedge clk);
      if (traffic_on && rst_n && core_edges > 2 && cmd_queue.size() < 3) begin
        void'(random_command(traffic_max_elements, traffic_store_pct));
        wait_cycles(int'($urandom_range(traffic_gap)));
      end
    end
  endtask

  task automatic stop_traffic_and_drain(int limit);
    traffic_on = 1'b0;
    wait_idle(limit);
  endtask

  // A core reset with a load offered from the first cycle after release,
  // which must use the reset values. The ring controller holds its restore
  // until that load is done, so every request up to the restoring update
  // is checked against the reset values alone. A second load must then use
  // the ring's contents.
  task automatic reset_then_restore();
    int id;
    restore_hold = 1'b1;
    id = -1;
    if (pending_version >= 0) begin
      $display("core reset at cycle %0d with an update in progress", cycle);
    end else begin
      $display("core reset at cycle %0d with no update in progress", cycle);
    end
    fork
      core_reset(core_reset_cycles);
      begin
        wait_cycles(4);
        id = push_command(MODE_UNIT, 1'b0, 2'd3, random_address(128), '0, 256);
      end
    join
    wait_idle(4000);
    expect_settings(id, reset_version, "offered at the end of a core reset");
    if (!restore_wanted) begin
      fail("bench: ring controller has no settings to restore after the core reset");
    end
    restore_hold = 1'b0;
    wait_update_done(400);
    id = push_command(MODE_UNIT, 1'b0, 2'd3, random_address(128), '0, 256);
    wait_idle(2000);
    expect_settings(id, update_version, "after the restoring update");
  endtask

  // tests

  task automatic test_unit_stride();
    int id;
    set_channels(0, 0, 1, 4);
    id = push_command(MODE_UNIT, 1'b0, 2'd3, random_address(2048), '0, 256);
    wait_idle(2000);
    $display("FIGURE unit_stride_cycles %0d", span(id));

    // two elements per cycle from every tile, with tile t odd twice
    for (int t = 0; t < TILES; t++) begin
      int lengths [$];
      lengths = {256, 225 + 2 * t, 256, 241 + 2 * t, 256};
      issue_rate(lengths);
    end

    // a few more unit-stride commands of both kinds
    for (int i = 0; i < 6; i++) begin
      void'(push_command(MODE_UNIT, 1'(i % 3 == 2), 2'($urandom()), random_address(8), '0,
                         1 + int'($urandom_range(255))));
    end
    wait_idle(4000);

    conflict_free_loads(256);
  endtask

  // A load of 256 8-byte elements from a base aligned to 128 bytes puts
  // block k (elements 16k to 16k+15) on the channels in cycle k. It is
  // conflict-free when every block uses sixteen channels and no channel
  // meets a bank again within busy blocks.
  function automatic bit conflict_free(logic [ADDR_W-1:0] base, int busy);
    settings_t settings;
    int last_block [CHANNELS][BANKS];
    int used_block [CHANNELS];
    settings = reset_settings();
    foreach (last_block[c, b]) begin
      last_block[c][b] = -1;
    end
    foreach (used_block[c]) begin
      used_block[c] = -1;
    end
    for (int e = 0; e < MAX_ELEMS; e++) begin
      logic [HASH_BITS-1:0] hash;
      int c;
      int b;
      int block;
      hash = bank_hash(settings, base + ADDR_W'(8 * e));
      c = int'(hash[3:0]);
      b = int'(hash[6:4]);
      block = e >> 4;
      if (used_block[c] == block || (last_block[c][b] >= 0 && block - last_block[c][b] <= busy)) begin
        return 1'b0;
      end
      used_block[c] = block;
      last_block[c][b] = block;
    end
    return 1'b1;
  endfunction

  // Conflict-free loads one at a time from an idle unit, each of which must
  // issue in 16 cycles from its first request to its last. The base of the
  // plan's hash example and the two after it have a carry into address bit
  // 14 within the load, which moves the bank order. Then come count random
  // bases.
  task automatic conflict_free_loads(int count);
    logic [ADDR_W-1:0] bases [$];
    int busy;
    int worst;
    int slow;
    busy = busy_cycles(reset_settings(), 1'b0);
    bases = '{40'h12_3456_7880, 40'h94_e5d5_7d00, 40'h3f_a1cf_7b00};
    foreach (bases[i]) begin
      if (!conflict_free(bases[i], busy)) begin
        fail($sformatf("bench: base %h is not conflict-free", bases[i]));
      end
    end
    while (bases.size() < count + 3) begin
      logic [ADDR_W-1:0] base;
      base = random_address(128);
      if (conflict_free(base, busy)) begin
        bases.push_back(base);
      end
    end

    set_channels(0, 0, 1, 1);
    worst = 0;
    slow = 0;
    foreach (bases[i]) begin
      int id;
      id = push_command(MODE_UNIT, 1'b0, 2'd3, bases[i], '0, MAX_ELEMS);
      wait_idle(2000);
      if (span(id) > worst) begin
        worst = span(id);
      end
      if (span(id) != 16) begin
        slow++;
        if (slow <= 4) begin
          fail($sformatf("conflict-free load from %h issued in %0d cycles, expected 16", bases[i], span(id)));
        end else begin
          $display("conflict-free load from %h issued in %0d cycles", bases[i], span(id));
        end
      end
    end
    $display("FIGURE conflict_free_cycles %0d", worst);
    $display("conflict-free loads: %0d of %0d took more than 16 cycles, the slowest %0d", slow, bases.size(), worst);
    if (slow > 4) begin
      fail($sformatf("%0d conflict-free loads took more than 16 cycles", slow));
    end
  endtask

  // Under the reset masks address bits 17 to 23 feed hash bits 0 to 6 as
  // bits 3 to 9 do, so flipping them steers an address and keeps its low
  // bits.
  function automatic logic [ADDR_W-1:0] steer_high(logic [ADDR_W-1:0] addr, int channel, int bank);
    logic [HASH_BITS-1:0] wanted;
    wanted = {3'(bank), 4'(channel)};
    return addr ^ (ADDR_W'(wanted ^ bank_hash(reset_settings(), addr)) << 17);
  endfunction

  // Unit-stride loads of 8-byte elements from bases with address bits 10:3
  // clear put elements 16k+2t and 16k+2t+1 of tile t on channels 2t and
  // 2t+1, in either order, and on bank k under a bank offset. Every tile
  // thus has two channels of its own, and each channel takes the tile's
  // requests in element order. Each load gets the channel and bank offset
  // under which no bank comes back within five requests of its channel,
  // neither channel of a tile runs more than two elements ahead, and the
  // tiles end the load closest to even between their channels. The loads
  // are offered back to back, and from its first request to its last a
  // tile must then place two requests in every cycle in which both of its
  // channels still have elements. A load with an odd count for a tile pairs
  // its last element with the first of the next load, so through that load
  // the tile's second pick falls on the even lanes instead of the odd ones.
  task automatic issue_rate(int lengths [$]);
    int recent [TILES][2][4];
    int balance [TILES];
    int on_side [TILES][2];
    foreach (recent[t, side, k]) begin
      recent[t][side][k] = -1;
    end
    foreach (balance[t]) begin
      balance[t] = 0;
      on_side[t] = '{0, 0};
      rate_cycles[t].delete();
    end

    rate_first = command_count;
    foreach (lengths[k]) begin
      logic [ADDR_W-1:0] origin;
      logic [ADDR_W-1:0] chosen;
      int best;
      int best_recent [TILES][2][4];
      int best_balance [TILES];
      origin = random_address(2048);
      best = -1;
      for (int option = 0; option < 16; option++) begin
        logic [ADDR_W-1:0] base;
        int trial_recent [TILES][2][4];
        int trial_balance [TILES];
        int left;
        bit fits;
        base = steer_high(origin, option % 2, option / 2);
        trial_recent = recent;
        trial_balance = balance;
        fits = 1'b1;
        for (int e = 0; e < lengths[k] && fits; e++) begin
          logic [HASH_BITS-1:0] hash;
          int tile;
          int side;
          hash = bank_hash(reset_settings(), base + ADDR_W'(8 * e));
          tile = (e >> 1) & 7;
          side = int'(hash[0]);
          if (int'(hash[3:1]) != tile) begin
            fits = 1'b0;
          end
          for (int r = 0; r < 4; r++) begin
            if (trial_recent[tile][side][r] == int'(hash[6:4])) begin
              fits = 1'b0;
            end
          end
          trial_recent[tile][side] = '{int'(hash[6:4]), trial_recent[tile][side][0],
                                       trial_recent[tile][side][1], trial_recent[tile][side][2]};
          trial_balance[tile] += side == 0 ? 1 : -1;
          if (trial_balance[tile] > 2 || trial_balance[tile] < -2) begin
            fits = 1'b0;
          end
        end
        left = 0;
        foreach (trial_balance[t]) begin
          left += trial_balance[t] < 0 ? -trial_balance[t] : trial_balance[t];
        end
        if (fits && (best < 0 || left < best)) begin
          best = left;
          chosen = base;
          best_recent = trial_recent;
          best_balance = trial_balance;
        end
      end
      if (best < 0) begin
        fail($sformatf("bench: no bank offset fits issue-rate load %0d of %0d elements", k, lengths[k]));
        continue;
      end
      recent = best_recent;
      balance = best_balance;
      rate_last = push_command(MODE_UNIT, 1'b0, 2'd3, chosen, '0, lengths[k]);
      for (int e = 0; e < lengths[k]; e++) begin
        on_side[(e >> 1) & 7][bank_hash(reset_settings(), chosen + ADDR_W'(8 * e))[0]]++;
      end
    end
    wait_idle(4000);
    rate_first = -1;
    rate_last = -2;

    // Each channel takes one request per cycle, so a tile needs as many
    // cycles as its busier channel has elements, and no more.
    for (int t = 0; t < TILES; t++) begin
      int count;
      int expected;
      longint span_cycles;
      longint short_cycle;
      count = rate_cycles[t].size();
      if (count != on_side[t][0] + on_side[t][1]) begin
        fail($sformatf("bench: %0d issue-rate requests of tile %0d seen, expected %0d", count, t,
                       on_side[t][0] + on_side[t][1]));
        continue;
      end
      expected = on_side[t][0] > on_side[t][1] ? on_side[t][0] : on_side[t][1];
      span_cycles = rate_cycles[t][count - 1] - rate_cycles[t][0] + 1;
      if (span_cycles == expected) begin
        continue;
      end
      short_cycle = -1;
      for (int i = 0; i < count && short_cycle < 0; i++) begin
        if (i + 1 < count && rate_cycles[t][i + 1] > rate_cycles[t][i] + 1) begin
          short_cycle = rate_cycles[t][i] + 1;
        end
        if ((i == 0 || rate_cycles[t][i - 1] != rate_cycles[t][i]) &&
            (i + 1 == count || rate_cycles[t][i + 1] != rate_cycles[t][i])) begin
          short_cycle = rate_cycles[t][i];
        end
      end
      fail($sformatf("tile %0d placed %0d requests of the back-to-back loads in %0d cycles, expected %0d, first with fewer than two %0d cycles after its first",
                     t, count, span_cycles, expected, short_cycle - rate_cycles[t][0]));
    end
  endtask

  task automatic test_gather();
    int first;
    int last;
    int total;
    longint start;
    longint finish;
    set_channels(0, 1, 1, 6);
    idx_gap_pct = 0;
    cmd_gap_pct = 0;
    total = 0;
    first = command_count;
    for (int i = 0; i < 64; i++) begin
      void'(push_vector(32, 1'b1, 0, 0));
      last = push_command(MODE_INDEXED, 1'b0, 2'd3, random_address(8), '0, 256);
      total += 256;
    end
    wait_idle(20000);
    finish = -1;
    start = 64'h7fff_ffff_ffff_ffff;
    for (int id = first; id <= last; id++) begin
      if (cmd_last_request[id] > finish) begin
        finish = cmd_last_request[id];
      end
      if (cmd_first_request[id] < start) begin
        start = cmd_first_request[id];
      end
    end
    $display("FIGURE gather_cycles %0d", finish - start + 1);
    $display("FIGURE gather_elements %0d", total);
    $display("gather: %0d elements in %0d cycles, %0.2f elements per cycle", total, finish - start + 1,
             real'(total) / real'(finish - start + 1));
  endtask

  task automatic measure(string name, logic [1:0] size, logic [ADDR_W-1:0] base, int elements);
    int id;
    id = push_command(MODE_UNIT, 1'b0, size, base, '0, elements);
    wait_idle(4000);
    $display("FIGURE %s %0d", name, span(id));
  endtask

  task automatic test_narrow_unaligned();
    set_channels(0, 0, 1, 4);
    measure("narrow4_cycles", 2'd2, random_address(128), 256);
    measure("narrow2_cycles", 2'd1, random_address(128), 256);
    measure("narrow1_cycles", 2'd0, random_address(128), 256);
    measure("offset64_cycles", 2'd3, random_address(128) + 64, 256);
    measure("unaligned_cycles", 2'd3, random_address(128) + 3, 256);
    measure("unaligned4_cycles", 2'd2, random_address(128) + 6, 256);

    // unaligned strided and indexed elements
    void'(push_command(MODE_STRIDED, 1'b0, 2'd3, random_address(1), 40'd13, 100));
    void'(push_vector(32, 1'b1, 2, 4095));
    void'(push_command(MODE_INDEXED, 1'b1, 2'd2, random_address(1), '0, 256));
    wait_idle(4000);
  endtask

  // Under the reset masks addr[9:3] feeds hash bits 0 to 6 and nothing else,
  // so flipping those bits moves an address to any channel and bank.
  function automatic logic [ADDR_W-1:0] steer(logic [ADDR_W-1:0] addr, int channel, int bank);
    logic [HASH_BITS-1:0] wanted;
    wanted = {3'(bank), 4'(channel)};
    return addr ^ (ADDR_W'(wanted ^ bank_hash(reset_settings(), addr)) << 3);
  endfunction

  // Every element of a stride-0 command hits one bank of one channel, and
  // the elements of a command spread over all tiles, so its requests show
  // how soon the bank is taken again. A channel below 0 leaves the address
  // random, otherwise the reset masks must be active.
  task automatic bank_reuse(bit store, int busy, string settings_name, int channel, int bank);
    int id;
    int smallest;
    int largest;
    logic [ADDR_W-1:0] addr;
    addr = random_address(8);
    if (channel >= 0) begin
      addr = steer(addr, channel, bank);
    end
    id = push_command(MODE_STRIDED, store, 2'd3, addr, '0, 16);
    watch_command = id;
    watch_cycles.delete();
    watch_channels.delete();
    wait_idle(4000);
    watch_command = -1;
    if (watch_cycles.size() != 16) begin
      fail($sformatf("bench: %0d requests of the stride-0 command seen, expected 16", watch_cycles.size()));
      return;
    end
    smallest = 1000;
    largest = 0;
    for (int i = 1; i < watch_cycles.size(); i++) begin
      int gap;
      gap = int'(watch_cycles[i] - watch_cycles[i - 1]);
      if (watch_channels[i] != watch_channels[0]) begin
        fail($sformatf("stride-0 requests on ch%0d and ch%0d", watch_channels[0], watch_channels[i]));
      end
      if (gap < busy + 1) begin
        fail($sformatf("%s bank reuse after %0d cycles with %s settings, needs %0d",
                       store ? "store" : "load", gap, settings_name, busy + 1));
      end
      if (gap < smallest) begin
        smallest = gap;
      end
      if (gap > largest) begin
        largest = gap;
      end
    end

    // A busy time of 0 leaves the channel's one request per cycle as the
    // only limit, so the waiting elements go out back to back.
    if (busy == 0 && smallest != 1) begin
      fail($sformatf("%s bank reuse never closer than %0d cycles with a busy time of 0",
                     store ? "store" : "load", smallest));
    end

    // Other tiles wait for the bank all along. The busy report lets them
    // offer in time for the cycle in which it frees, and counts the winner
    // of each arbitration as busy, so no grant is lost to a refusal.
    if (channel >= 0 && busy >= 3 && largest != busy + 1) begin
      fail($sformatf("%s bank %0d of ch%0d taken again up to %0d cycles apart with other tiles waiting, expected %0d",
                     store ? "store" : "load", bank, channel, largest, busy + 1));
    end
    if (channel < 0) begin
      $display("bank reuse with %s settings: %s requests %0d cycles apart at least, busy time %0d",
               settings_name, store ? "store" : "load", smallest, busy);
    end
  endtask

  // One indexed command in which the pair of elements 2k and 2k+1 of each
  // tile t meets on bank b of channel t, while the tile's earlier elements
  // go to channel t + 8. Each pair has its bank to itself, so the second
  // element waits on the first alone and must be placed exactly busy + 1
  // cycles after it. An address with its low 24 bits clear keeps the hash
  // of base plus index linear in the index.
  task automatic bank_pairs(bit store, int busy, int bank, int slot);
    int id;
    int elements;
    logic [ADDR_W-1:0] base;
    logic [HASH_BITS-1:0] base_hash;
    longint seen [CHANNELS][$];
    elements = 16 * (slot + 1);
    base = random_address(1 << 24);
    base_hash = bank_hash(reset_settings(), base);
    for (int e = 0; e < elements; e++) begin
      int tile;
      int number;
      logic [HASH_BITS-1:0] wanted;
      int copy;
      tile = (e >> 1) & 7;
      number = 2 * (e >> 4) + (e & 1);
      if (number >= 2 * slot) begin
        wanted = {3'(bank), 4'(tile)};
        copy = e & 1;
      end else begin
        wanted = {3'(number % 8), 4'(8 + tile)};
        copy = number / 8;
      end
      // bits 7 and 14 of an index fold into the same hash bit
      listed_indices.push_back(IDX_W'(wanted ^ base_hash) + IDX_W'(copy * 16512));
    end
    void'(push_vector(elements / 8, 1'b1, 4, 0));
    id = push_command(MODE_INDEXED, store, 2'd3, base, '0, elements);
    watch_command = id;
    watch_cycles.delete();
    watch_channels.delete();
    wait_idle(4000);
    watch_command = -1;
    foreach (watch_cycles[i]) begin
      seen[watch_channels[i]].push_back(watch_cycles[i]);
    end
    for (int c = 0; c < TILES; c++) begin
      if (seen[c].size() != 2) begin
        fail($sformatf("bench: %0d requests of the bank pair on ch%0d, expected 2", seen[c].size(), c));
      end else if (seen[c][1] - seen[c][0] != busy + 1) begin
        fail($sformatf("tile %0d: %s pair on bank %0d of ch%0d placed %0d cycles apart, expected %0d (elements %0d and %0d)",
                       c, store ? "store" : "load", bank, c, seen[c][1] - seen[c][0], busy + 1,
                       16 * slot + 2 * c, 16 * slot + 2 * c + 1));
      end
    end
  endtask

  // Two unit-stride loads whose 512 requests go to channels pair and
  // pair + 4, even elements to one and odd elements to the other, so every
  // tile has work for both channels in each cycle. The settings take the
  // channel from address bits 38:35 and 3 and leave the banks free.
  task automatic fairness(settings_t settings, int pair);
    logic [ADDR_W-1:0] base;
    base = (ADDR_W'(pair) << 35) | (random_address(16) & 40'h83_ffff_fff0);
    fair_on = 1'b1;
    fair_first = command_count;
    fair_worst = 0;
    fair_grants = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      for (int t = 0; t < TILES; t++) begin
        fair_pending[c][t] = 0;
        fair_others[c][t] = 0;
      end
    end
    for (int i = 0; i < 2; i++) begin
      logic [ADDR_W-1:0] start;
      start = base + ADDR_W'(2048 * i);
      void'(push_command(MODE_UNIT, 1'b0, 2'd3, start, '0, 256));
      for (int e = 0; e < 256; e++) begin
        fair_pending[bank_hash(settings, start + ADDR_W'(8 * e))[3:0]][(e >> 1) & 7]++;
      end
    end
    wait_idle(4000);
    fair_on = 1'b0;
    if (fair_grants != 512) begin
      fail($sformatf("bench: %0d of 512 requests seen in the fairness check", fair_grants));
    end
    $display("fairness on ch%0d and ch%0d: at most %0d grants in a row to other tiles", pair, pair + 4, fair_worst);
  endtask

  // Tile X offers an element for bank b of channel c as the only requester
  // of that bank, after any lead elements of its own on other banks of c.
  // Tile Y reaches an element for the same bank behind delay elements of
  // its own on two other channels. The busy report must count X's claim,
  // and the bank is taken again exactly busy + 1 cycles after X's request.
  // Four tile pairs run at once, each on its own four channels, and turn
  // rotates the channels and the roles of the tiles. With second set, X's
  // lead elements go to a fourth channel, so X offers its element from its
  // second request register beside its first lead element. The index vector
  // is taken in whole before the command, so that the tiles form their
  // groups at the reader's rate. With no lead elements for the first
  // register, or two for the second, Y then picks two cycles after X's
  // arbitration, the first pick whose busy view holds it, and a missing
  // claim shows as a refusal that costs Y the free cycle.
  task automatic bank_claims(int busy, int bank, int turn, int lead, int delay, bit second);
    int id;
    int elements;
    int x_side;
    logic [ADDR_W-1:0] base;
    logic [HASH_BITS-1:0] base_hash;
    longint seen [CHANNELS][$];
    int target [4];
    x_side = turn & 1;
    elements = 16 * ((delay > lead ? delay : lead) / 2 + 1);
    base = random_address(1 << 24);
    base_hash = bank_hash(reset_settings(), base);
    for (int p = 0; p < 4; p++) begin
      target[p] = 4 * ((p + turn / 2) % 4) + (turn / 8) % 4;
    end
    for (int e = 0; e < elements; e++) begin
      int tile;
      int number;
      int c;
      int group;
      int d;
      int b;
      int copy;
      tile = (e >> 1) & 7;
      number = 2 * (e >> 4) + (e & 1);
      c = target[tile / 2];
      group = c & ~3;
      if ((tile & 1) == x_side) begin
        if (number < lead) begin
          d = second ? group + (c + 3) % 4 : c;
          b = (bank + 1 + number) % 8;
          copy = 2;
        end else if (number == lead) begin
          d = c;
          b = bank;
          copy = 0;
        end else begin
          d = group + (c + 3) % 4;
          b = 4 + number % 4;
          copy = 3 + number / 4;
        end
      end else begin
        if (number < delay) begin
          d = group + (c + 1 + number % 2) % 4;
          b = number / 2;
          copy = 0;
        end else if (number == delay) begin
          d = c;
          b = bank;
          copy = 1;
        end else begin
          d = group + (c + 1) % 4;
          b = 4 + number % 4;
          copy = 1 + number / 4;
        end
      end
      listed_indices.push_back(IDX_W'({3'(b), 4'(d)} ^ base_hash) + IDX_W'(copy * 16512));
    end
    void'(push_vector(elements / 8, 1'b1, 4, 0));
    wait_vectors_taken();
    id = push_command(MODE_INDEXED, 1'b0, 2'd3, base, '0, elements);
    watch_command = id;
    watch_cycles.delete();
    watch_channels.delete();
    watch_banks.delete();
    wait_idle(4000);
    watch_command = -1;
    foreach (watch_cycles[i]) begin
      if (watch_banks[i] == bank) begin
        seen[watch_channels[i]].push_back(watch_cycles[i]);
      end
    end
    for (int p = 0; p < 4; p++) begin
      int c;
      c = target[p];
      if (seen[c].size() != 2) begin
        fail($sformatf("bench: %0d requests to bank %0d of ch%0d in the claim check, expected 2", seen[c].size(), bank, c));
      end else if (seen[c][1] - seen[c][0] != busy + 1) begin
        fail($sformatf("bank %0d of ch%0d taken %0d cycles after tile %0d, expected %0d while tile %0d waits",
                       bank, c, seen[c][1] - seen[c][0], 2 * p + x_side, busy + 1, 2 * p + 1 - x_side));
      end
    end
  endtask

  // channel and bank of a tile's element in the window chains
  function automatic logic [HASH_BITS-1:0] chain_target(int layout, int tile, bit first, int number);
    int lane;
    lane = number % 4;
    case (layout)
      0: return {3'(tile + 1), 4'(tile)};
      1: return (lane == 0 || lane == 3) ? {3'(1 + tile % 7), 4'(tile)} : {3'd0, 4'(tile)};
      default: return (first ? number % 2 == 0 : lane < 2) ? {3'(tile), 4'(tile)} : {3'(tile + 3), 4'(tile + 8)};
    endcase
  endfunction

  // Two indexed loads that keep the window of every tile t full of elements
  // waiting on one or two banks of its own, so each bank must be taken again
  // exactly busy + 1 cycles after its previous request. The short first load
  // leaves the lanes out of step for the second, which moves the oldest
  // elements to other entries. Layout 0 puts all of tile t on one bank of
  // channel t and runs after first loads of three lengths. Layout 1 sends
  // elements 4k and 4k+3 of the tile to another bank than the rest, and bank
  // 0 is then taken a cycle after it, so each bank frees while the other
  // still shows busy. Layout 2 splits the tile over channels t and t + 8,
  // after a first load that starts both in the same cycle, so the first pick
  // has a second ready entry on its own channel while the other channel's
  // bank frees.
  task automatic window_chains(int layout, int first_elements, int elements);
    logic [ADDR_W-1:0] base;
    logic [HASH_BITS-1:0] base_hash;
    int lengths [2];
    int copies [CHANNELS][BANKS];
    int gap;
    int total;
    lengths = '{first_elements, elements};
    base = random_address(1 << 24);
    base_hash = bank_hash(reset_settings(), base);
    foreach (copies[c, b]) begin
      copies[c][b] = 0;
    end
    foreach (lengths[k]) begin
      for (int e = 0; e < 8 * ((lengths[k] + 7) / 8); e++) begin
        logic [HASH_BITS-1:0] wanted;
        wanted = chain_target(layout, (e >> 1) & 7, k == 0, 2 * (e >> 4) + (e & 1));
        listed_indices.push_back(IDX_W'(wanted ^ base_hash) + IDX_W'(copies[wanted[3:0]][wanted[6:4]] * 16512));
        copies[wanted[3:0]][wanted[6:4]]++;
      end
      void'(push_vector((lengths[k] + 7) / 8, 1'b1, 4, 0));
    end

    // both loads offered back to back, with their indices already taken
    wait_vectors_taken();
    gap = cmd_gap_pct;
    cmd_gap_pct = 0;
    foreach (chain_cycles[c, b]) begin
      chain_cycles[c][b].delete();
    end
    chain_first = command_count;
    foreach (lengths[k]) begin
      void'(push_command(MODE_INDEXED, 1'b0, 2'd3, base, '0, lengths[k]));
    end
    wait_idle(4000);
    chain_first = -1;
    cmd_gap_pct = gap;

    total = 0;
    foreach (chain_cycles[c, b]) begin
      total += chain_cycles[c][b].size();
      for (int i = 1; i < chain_cycles[c][b].size(); i++) begin
        if (chain_cycles[c][b][i] - chain_cycles[c][b][i - 1] != int'(RESET_LOAD_BUSY) + 1) begin
          fail($sformatf("window chain layout %0d: bank %0d of ch%0d taken %0d cycles after its request %0d, expected %0d while tile %0d waits",
                         layout, b, c, chain_cycles[c][b][i] - chain_cycles[c][b][i - 1], i - 1, int'(RESET_LOAD_BUSY) + 1, c % 8));
        end
      end
    end
    if (total != first_elements + elements) begin
      fail($sformatf("bench: %0d requests seen in window chain layout %0d, expected %0d", total, layout,
                     first_elements + elements));
    end
  endtask

  // The channel keeps its first 15 credits and returns each later one
  // delay cycles after its request, so one credit circulates but is back
  // before the bank frees. A stride-0 load on one bank must then stay
  // exactly busy + 1 apart.
  task automatic credit_spacing(int delay, int busy);
    int id;
    int wrong;
    string gaps;
    id = push_command(MODE_STRIDED, 1'b0, 2'd3, steer(random_address(8), 3, 5), '0, 24);
    channels.credit_delay[3] = delay;
    channels.credit_keep[3] = CHANNEL_CREDITS - 1;
    watch_command = id;
    watch_cycles.delete();
    watch_channels.delete();
    watch_banks.delete();
    wait_cycles(40 + 24 * (busy + 1));
    drain_credits();
    wait_idle(4000);
    watch_command = -1;
    if (watch_cycles.size() != 24) begin
      fail($sformatf("bench: %0d requests of the credit spacing load, expected 24", watch_cycles.size()));
      return;
    end
    wrong = 0;
    gaps = "";
    for (int i = 1; i < watch_cycles.size(); i++) begin
      gaps = {gaps, $sformatf(" %0d", watch_cycles[i] - watch_cycles[i - 1])};
      if (watch_cycles[i] - watch_cycles[i - 1] != busy + 1) begin
        wrong++;
      end
    end
    if (wrong > 0) begin
      fail($sformatf("ch3 bank 5 at busy %0d with one circulating credit back after %0d cycles: %0d of 23 gaps wrong:%s, expected %0d",
                     busy, delay, wrong, gaps, busy + 1));
    end
  endtask

  task automatic test_bank_spacing();
    settings_t settings;
    set_channels(0, 0, 1, 4);
    credit_spacing(1, int'(RESET_LOAD_BUSY));
    for (int c = 0; c < CHANNELS; c++) begin
      for (int b = 0; b < BANKS; b++) begin
        bank_reuse(1'b0, 4, "reset", c, b);
      end
      bank_reuse(1'b1, 6, "reset", c, (c * 3) % BANKS);
    end
    bank_reuse(1'b0, 4, "reset", -1, 0);
    bank_reuse(1'b1, 6, "reset", -1, 0);
    for (int b = 0; b < BANKS; b++) begin
      for (int slot = 0; slot < 8; slot++) begin
        bank_pairs(1'b0, 4, b, slot);
      end
      bank_pairs(1'b1, 6, b, 0);
    end

    // claims of every tile, request register, channel and bank
    for (int b = 0; b < BANKS; b++) begin
      for (int turn = 0; turn < 32; turn++) begin
        bank_claims(4, b, turn, 0, 6, 1'b0);
        bank_claims(4, b, turn, 2, 6, 1'b1);
      end
    end
    window_chains(0, 14, 256);
    window_chains(0, 18, 256);
    window_chains(0, 24, 256);
    window_chains(1, 16, 256);
    window_chains(2, 16, 256);

    settings = '0;
    for (int h = 0; h < 4; h++) begin
      settings.mask[h] = MASK_W'(1) << (32 + h);
    end
    settings.mask[2][0] = 1'b1;
    ring_load(settings);
    wait_ring_loaded();
    ring_apply();
    wait_update_done(2000);
    bank_reuse(1'b0, 0, "zero", -1, 0);
    bank_reuse(1'b1, 0, "zero", -1, 0);
    for (int i = 0; i < 8; i++) begin
      fairness(settings, 8 * (i / 4) + i % 4);
    end
  endtask

  // One indexed command of 256 8-byte elements in which every element of
  // the given tile goes to one channel, on one bank or, with two_banks set,
  // with its elements 16k+1 on the next bank. The other tiles use the other
  // fifteen channels, so the tile alone requests these banks and no channel
  // hold for another tile can arise. Each bank must be taken again at the
  // first cycle after its busy time in which the channel does not carry the
  // tile's request for its other bank.
  task automatic waiting_tile(bit store, int busy, bit two_banks, int tile, int channel, int bank);
    int id;
    int wrong;
    int checked;
    int total;
    string first_wrong;
    logic [ADDR_W-1:0] base;
    logic [HASH_BITS-1:0] base_hash;
    int copies [CHANNELS][BANKS];
    longint taken [BANKS][$];
    int bank_at [longint];
    base = random_address(1 << 24);
    base_hash = bank_hash(reset_settings(), base);
    foreach (copies[c, b]) begin
      copies[c][b] = 0;
    end
    for (int e = 0; e < 256; e++) begin
      int number;
      int c;
      int b;
      number = 2 * (e >> 4) + (e & 1);
      if (((e >> 1) & 7) == tile) begin
        c = channel;
        b = (two_banks && (e & 1)) ? (bank + 1) % BANKS : bank;
      end else begin
        c = (channel + 1 + (32 * ((e >> 1) & 7) + number) % 15) % CHANNELS;
        b = number % BANKS;
      end
      listed_indices.push_back(IDX_W'({3'(b), 4'(c)} ^ base_hash) + IDX_W'(copies[c][b] * 16512));
      copies[c][b]++;
    end
    void'(push_vector(32, 1'b1, 4, 0));
    wait_vectors_taken();
    wait_cycles(36);
    id = push_command(MODE_INDEXED, store, 2'd3, base, '0, 256);
    watch_command = id;
    watch_cycles.delete();
    watch_channels.delete();
    watch_banks.delete();
    wait_idle(8000);
    watch_command = -1;

    total = 0;
    foreach (watch_cycles[i]) begin
      if (watch_channels[i] == channel) begin
        taken[watch_banks[i]].push_back(watch_cycles[i]);
        bank_at[watch_cycles[i]] = watch_banks[i];
        total++;
      end
    end
    if (total != 32) begin
      fail($sformatf("bench: %0d requests of tile %0d on ch%0d, expected 32", total, tile, channel));
      return;
    end
    wrong = 0;
    checked = 0;
    foreach (taken[b]) begin
      for (int i = 1; i < taken[b].size(); i++) begin
        longint expected;
        expected = taken[b][i - 1] + busy + 1;
        while (bank_at.exists(expected) && bank_at[expected] != b) begin
          expected++;
        end
        checked++;
        if (taken[b][i] != expected) begin
          wrong++;
          if (wrong == 1) begin
            first_wrong = $sformatf("bank %0d request %0d taken %0d cycles after the previous, expected %0d",
                                    b, i, taken[b][i] - taken[b][i - 1], expected - taken[b][i - 1]);
          end
        end
      end
    end
    if (wrong > 0) begin
      string kind;
      string banks;
      kind = store ? "stores" : "loads";
      banks = two_banks ? "two banks" : "one bank";
      fail($sformatf("waiting tile %0d, %s on %s of ch%0d, busy %0d: %0d of %0d gaps wrong, first %s",
                     tile, kind, banks, channel, busy, wrong, checked, first_wrong));
    end
  endtask

  // A unit-stride command of 256 8-byte elements under zero masks, so every
  // tile waits on bank 0 of channel 0 and any grant takes that bank. With a
  // busy time of 2 or less a refused request can still be on its way back
  // to its window when the bank frees again, and the channel may then hold
  // its grant for that tile up to two cycles, so only that bound is checked.
  task automatic shared_bank(bit store, int busy);
    int id;
    int wrong;
    int largest;
    id = push_command(MODE_UNIT, store, 2'd3, random_address(8), '0, 256);
    watch_command = id;
    watch_cycles.delete();
    watch_channels.delete();
    watch_banks.delete();
    wait_idle(8000);
    watch_command = -1;
    if (watch_cycles.size() != 256) begin
      fail($sformatf("bench: %0d requests of the shared-bank command, expected 256", watch_cycles.size()));
      return;
    end
    wrong = 0;
    largest = 0;
    for (int i = 1; i < watch_cycles.size(); i++) begin
      int gap;
      gap = int'(watch_cycles[i] - watch_cycles[i - 1]);
      if (gap > largest) begin
        largest = gap;
      end
      if (watch_channels[i] != 0 || (gap != busy + 1 && (busy > 2 || gap > busy + 3))) begin
        wrong++;
      end
    end
    if (wrong > 0) begin
      string kind;
      kind = store ? "stores" : "loads";
      fail($sformatf("eight tiles waiting on bank 0 of ch0, %s, busy %0d: %0d of 255 gaps wrong, largest %0d, expected %0d",
                     kind, busy, wrong, largest, busy + 1));
    end
  endtask

  // Random loads and stores on ch0 under the reset masks. Indexed commands
  // spread over the eight banks by their indices. A stride of 2^10 + 2^24
  // bytes changes no hash bit, since its two halves fold into the same bits,
  // so a strided command waits on one bank throughout. Addresses must be
  // distinct, or the bound count cannot tell which tile made a request.
  localparam logic [ADDR_W-1:0] FOLD_STRIDE = 40'h100_0400;

  task automatic window_sweep();
    bound_begin(1'b0);
    for (int i = 0; i < 4; i++) begin
      logic store;
      logic [ADDR_W-1:0] base;
      int elements;
      store = $urandom_range(3) == 0;
      if ($urandom_range(1) == 0) begin
        logic [HASH_BITS-1:0] base_hash;
        int copies [BANKS];
        elements = 16 + int'($urandom_range(112));
        base = random_address(1 << 24);
        base_hash = bank_hash(reset_settings(), base);
        foreach (copies[b]) begin
          copies[b] = 0;
        end
        for (int e = 0; e < 8 * ((elements + 7) / 8); e++) begin
          int b;
          b = int'($urandom_range(BANKS - 1));
          listed_indices.push_back(IDX_W'({3'(b), 4'd0} ^ base_hash) + IDX_W'(copies[b] * 16512));
          copies[b]++;
        end
        void'(push_vector((elements + 7) / 8, 1'b1, 4, 0));
        void'(push_command(MODE_INDEXED, store, 2'd3, base, '0, elements));
      end else begin
        elements = 8 + int'($urandom_range(16));
        base = steer(random_address(8) & ~(FOLD_STRIDE * 40'hff), 0, int'($urandom_range(BANKS - 1)));
        if ($urandom_range(1) == 0) begin
          void'(push_command(MODE_STRIDED, store, 2'd3, base, FOLD_STRIDE, elements));
        end else begin
          void'(push_command(MODE_STRIDED, store, 2'd3, base | FOLD_STRIDE * 40'hff, -FOLD_STRIDE, elements));
        end
      end
    end
    wait_idle(8000);
    bound_on = 1'b0;
  endtask

  // Every busy time from 0 to 15 for loads and stores, first under zero
  // masks, which a ring reset and eight shifts load, then under the reset
  // masks, which take a full ring image for each busy time.
  task automatic test_bank_timing();
    settings_t settings;
    set_channels(0, 0, 1, 1);
    for (int busy = 0; busy < 16; busy++) begin
      ring_reset_assert();
      ring_plans.delete();
      ring_bits.delete();
      ring_reset_release();
      ring_load_short(busy, busy);
      ring_apply();
      wait_update_done(2000);
      shared_bank(1'b0, busy);
      shared_bank(1'b1, busy);
    end
    for (int busy = 0; busy < 16; busy++) begin
      int tile;
      int channel;
      settings = reset_settings();
      settings.load_busy = BUSY_W'(busy);
      settings.store_busy = BUSY_W'(busy);
      ring_load(settings);
      wait_ring_loaded();
      ring_apply();
      wait_update_done(2000);
      tile = (busy + 6) % TILES;
      channel = (busy + 14) % CHANNELS;
      waiting_tile(1'b0, busy, 1'b1, tile, channel, tile);
      waiting_tile(1'b1, busy, 1'b1, tile, channel, tile);
      waiting_tile(1'b0, busy, 1'b0, (tile + 3) % TILES, (channel + 5) % CHANNELS, busy % BANKS);
      waiting_tile(1'b1, busy, 1'b0, (tile + 5) % TILES, (channel + 11) % CHANNELS, (busy + 4) % BANKS);
      if (busy >= 9) begin
        credit_spacing(2, busy);
      end
      window_sweep();
      $display("bank timing with busy time %0d checked, at most %0d requests of other tiles between two of a tile with random commands on ch0",
               busy, bound_largest());
    end
  endtask

  // Starts the round-robin count for the next command, whose elements go to
  // the planned channels and banks.
  function automatic void robin_start(int channel, int busy);
    robin_on = 1'b1;
    robin_command = command_count;
    robin_channel = channel;
    robin_busy = busy;
    for (int e = 0; e < MAX_ELEMS; e++) begin
      robin_requested[e] = 1'b0;
    end
    for (int b = 0; b < BANKS; b++) begin
      robin_bank_free[b] = 0;
    end
    for (int t = 0; t < TILES; t++) begin
      robin_since[t] = -1;
      robin_open[t] = 1'b0;
      robin_others[t] = 0;
      robin_last_count[t] = -1;
      robin_lone_tile[t] = robin_lone_next[t];
    end
  endfunction

  // One indexed command of 8-byte elements under the planned channels and
  // banks, with its vector taken first and the round-robin count on the
  // given channel.
  task automatic robin_load(int channel, int busy, bit store, int elements, int limit);
    logic [ADDR_W-1:0] base;
    logic [HASH_BITS-1:0] base_hash;
    int copies [CHANNELS][BANKS];
    base = random_address(1 << 24);
    base_hash = bank_hash(reset_settings(), base);
    foreach (copies[c, b]) begin
      copies[c][b] = 0;
    end
    for (int e = 0; e < 8 * ((elements + 7) / 8); e++) begin
      int c;
      int b;
      c = robin_element_channel[e];
      b = robin_element_bank[e];
      listed_indices.push_back(IDX_W'({3'(b), 4'(c)} ^ base_hash) + IDX_W'(copies[c][b] * 16512));
      copies[c][b]++;
    end
    void'(push_vector((elements + 7) / 8, 1'b1, 4, 0));
    wait_vectors_taken();
    wait_cycles(36);
    robin_start(channel, busy);
    void'(push_command(MODE_INDEXED, store, 2'd3, base, '0, elements));
    wait_idle(limit);
    robin_on = 1'b0;
  endtask

  task automatic drain_credits();
    for (int c = 0; c < CHANNELS; c++) begin
      channels.credit_delay[c] = 0;
      channels.credit_keep[c] = 0;
      channels.credit_chance[c] = 0;
      channels.scramble[c] = 1'b0;
      channels.kept[c] = 0;
    end
    while (channels.credits_owed() > 0) begin
      @(posedge clk);
    end
    wait_cycles(4);
  endtask

  // Tile x has two elements on the channel, its first two or the two after
  // lead elements of its own, and the rest elsewhere, while every other tile
  // has all of its elements there. The channel keeps the credits of the
  // first 15 requests and returns each later one delay cycles after its
  // request, so from the 16th request on a single credit circulates, and x
  // must be granted its second element within 15 requests of other tiles.
  task automatic robin_pair(int channel, int tile, int delay, int elements, int lead);
    for (int e = 0; e < elements; e++) begin
      int number;
      number = 2 * (e >> 4) + (e & 1);
      if (((e >> 1) & 7) == tile && (number < lead || number >= lead + 2)) begin
        robin_element_channel[e] = (channel + 1 + number % 15) % CHANNELS;
        robin_element_bank[e] = number % BANKS;
      end else begin
        robin_element_channel[e] = channel;
        robin_element_bank[e] = number % BANKS;
      end
    end
    channels.credit_delay[channel] = delay;
    channels.credit_keep[channel] = CHANNEL_CREDITS - 1;
    robin_load(channel, 0, 1'b0, elements, 12000);
    if (robin_last_count[tile] < 0) begin
      fail($sformatf("bench: tile %0d placed fewer than two requests on ch%0d with credit delay %0d", tile, channel, delay));
    end
    $display("round robin on ch%0d, credit delay %0d: %0d requests of other tiles between the two of tile %0d",
             channel, delay, robin_last_count[tile], tile);
    drain_credits();
  endtask

  // At the reset bank timings the lone tiles have one element each for the
  // channel, on a bank of their own, while the other tiles keep a backlog
  // on the other banks that fills every cycle of the channel. A refused
  // request whose bank claim showed its bank busy comes back a cycle later
  // than the others, and the lone tile must still be granted within 15
  // requests of other tiles. A lone tile granted before any of its younger
  // elements shows no wait that can be timed from the ports. The tiles with
  // a backlog are held to the bound as well.
  task automatic robin_lone(int channel, int first, int second, int number, bit store);
    int lone_bank [TILES];
    int banks [$];
    int busy;
    for (int t = 0; t < TILES; t++) begin
      lone_bank[t] = -1;
    end
    lone_bank[first] = channel % BANKS;
    if (second >= 0) begin
      lone_bank[second] = (channel + 3) % BANKS;
    end
    for (int b = 0; b < BANKS; b++) begin
      if (b != lone_bank[first] && (second < 0 || b != lone_bank[second])) begin
        banks.push_back(b);
      end
    end
    for (int e = 0; e < 256; e++) begin
      int tile;
      int element_number;
      tile = (e >> 1) & 7;
      element_number = 2 * (e >> 4) + (e & 1);
      if (lone_bank[tile] < 0) begin
        robin_element_channel[e] = channel;
        robin_element_bank[e] = banks[(element_number + tile) % banks.size()];
      end else if (element_number == number) begin
        robin_element_channel[e] = channel;
        robin_element_bank[e] = lone_bank[tile];
      end else begin
        robin_element_channel[e] = (channel + 1 + element_number % 15) % CHANNELS;
        robin_element_bank[e] = element_number % BANKS;
      end
    end
    busy = busy_cycles(reset_settings(), store);
    for (int t = 0; t < TILES; t++) begin
      robin_lone_next[t] = lone_bank[t] >= 0;
    end
    robin_load(channel, busy, store, 256, 12000);
    for (int t = 0; t < TILES; t++) begin
      robin_lone_next[t] = 1'b0;
      if (lone_bank[t] >= 0 && robin_last_count[t] >= 0) begin
        lone_counted++;
        $display("round robin on ch%0d, busy time %0d: %0d requests of other tiles while lone tile %0d waited",
                 channel, busy, robin_last_count[t], t);
      end
    end
  endtask

  // A first load uses up the credits of channels first and second, whose
  // controllers keep them for 400 cycles into the second load. There the
  // tile has its elements 0 and 13 on channel shared and the rest on first
  // and second, so elements that cannot go fill its window ahead of its
  // second element for shared. Every other tile has all of its elements on
  // shared.
  task automatic starved_window(int first, int second, int shared, int tile);
    int copies [CHANNELS][BANKS];
    foreach (copies[c, b]) begin
      copies[c][b] = 0;
    end
    for (int e = 0; e < 32; e++) begin
      int c;
      c = e < 16 ? first : second;
      listed_indices.push_back(IDX_W'({3'(e % BANKS), 4'(c)}) + IDX_W'(copies[c][e % BANKS] * 16512));
      copies[c][e % BANKS]++;
    end
    void'(push_vector(4, 1'b1, 4, 0));
    channels.credit_delay[first] = 1;
    channels.credit_delay[second] = 1;
    channels.credit_keep[first] = CHANNEL_CREDITS;
    channels.credit_keep[second] = CHANNEL_CREDITS;
    void'(push_command(MODE_INDEXED, 1'b0, 2'd3, '0, '0, 32));
    wait_idle(2000);
    if (credits[first] != 0 || credits[second] != 0) begin
      fail($sformatf("bench: ch%0d and ch%0d hold %0d and %0d credits, expected none", first, second,
                     credits[first], credits[second]));
    end

    for (int e = 0; e < MAX_ELEMS; e++) begin
      int number;
      int c;
      int b;
      number = 2 * (e >> 4) + (e & 1);
      if (((e >> 1) & 7) != tile || number == 0 || number == 13) begin
        c = shared;
      end else begin
        c = number % 2 == 1 ? first : second;
      end
      b = number % BANKS;
      listed_indices.push_back(IDX_W'({3'(b), 4'(c)}) + IDX_W'(copies[c][b] * 16512));
      copies[c][b]++;
    end
    void'(push_vector(32, 1'b1, 4, 0));
    wait_vectors_taken();
    bound_begin(1'b1);
    void'(push_command(MODE_INDEXED, 1'b0, 2'd3, '0, '0, MAX_ELEMS));
    wait_cycles(400);
    channels.credit_delay[first] = 0;
    channels.credit_delay[second] = 0;
    wait_idle(4000);
    bound_on = 1'b0;
    if (bound_last_count[tile][shared] < 0) begin
      fail($sformatf("bench: tile %0d placed fewer than two requests on ch%0d", tile, shared));
    end
    $display("window held by channels without credits: %0d requests of other tiles on ch%0d between the two of tile %0d, at most %0d for any tile",
             bound_last_count[tile][shared], shared, tile, bound_largest());
    drain_credits();
  endtask

  // An index offset that leaves the bank hash of the reset masks unchanged,
  // for up to 256 elements on one bank: every mask takes address bits that
  // are seven apart, so bits 7 to 13 repeated at 14 to 20, and bits 21 and
  // 28, cancel in each parity.
  function automatic logic [IDX_W-1:0] copy_offset(int copy);
    return IDX_W'((copy % 128) * 16512) + IDX_W'((copy / 128) * ((1 << 21) | (1 << 28)));
  endfunction

  // The first load leaves channels first and second without credit. Each
  // then gets one credit back, and from there on returns one credit four
  // cycles after each request, so a single credit circulates on each and
  // every spell without it is short. The second load has the layout of
  // starved_window, so the tile's elements for first and second lie ahead of
  // its second element for shared in its window.
  task automatic circulating_window(int first, int second, int shared, int tile);
    int copies [CHANNELS][BANKS];
    foreach (copies[c, b]) begin
      copies[c][b] = 0;
    end
    for (int e = 0; e < 32; e++) begin
      int c;
      c = e < 16 ? first : second;
      listed_indices.push_back(IDX_W'({3'(e % BANKS), 4'(c)}) + IDX_W'(copies[c][e % BANKS] * 16512));
      copies[c][e % BANKS]++;
    end
    void'(push_vector(4, 1'b1, 4, 0));
    channels.credit_delay[first] = 1;
    channels.credit_delay[second] = 1;
    channels.credit_keep[first] = CHANNEL_CREDITS;
    channels.credit_keep[second] = CHANNEL_CREDITS;
    void'(push_command(MODE_INDEXED, 1'b0, 2'd3, '0, '0, 32));
    wait_idle(2000);
    if (credits[first] != 0 || credits[second] != 0) begin
      fail($sformatf("bench: ch%0d and ch%0d hold %0d and %0d credits, expected none", first, second,
                     credits[first], credits[second]));
    end
    channels.credit_delay[first] = 4;
    channels.credit_delay[second] = 4;
    channels.owed[first]--;
    channels.owed[second]--;
    channels.inject_credit[first] = 1'b1;
    channels.inject_credit[second] = 1'b1;
    wait_cycles(4);

    for (int e = 0; e < MAX_ELEMS; e++) begin
      int number;
      int c;
      int b;
      number = 2 * (e >> 4) + (e & 1);
      if (((e >> 1) & 7) != tile || number == 0 || number == 13) begin
        c = shared;
      end else begin
        c = number % 2 == 1 ? first : second;
      end
      b = number % BANKS;
      listed_indices.push_back(IDX_W'({3'(b), 4'(c)}) + IDX_W'(copies[c][b] * 16512));
      copies[c][b]++;
    end
    void'(push_vector(32, 1'b1, 4, 0));
    wait_vectors_taken();
    bound_begin(1'b1);
    void'(push_command(MODE_INDEXED, 1'b0, 2'd3, '0, '0, MAX_ELEMS));
    wait_idle(8000);
    bound_on = 1'b0;
    if (bound_last_count[tile][shared] < 0) begin
      fail($sformatf("bench: tile %0d placed fewer than two requests on ch%0d", tile, shared));
    end
    $display("window with one circulating credit on ch%0d and ch%0d: %0d requests of other tiles on ch%0d between the two of tile %0d, at most %0d for any tile",
             first, second, bound_last_count[tile][shared], shared, tile, bound_largest());
    drain_credits();
  endtask

  // Kept-bank loads run with store_busy at its longest.
  function automatic settings_t kept_bank_settings(int busy);
    settings_t settings;
    settings = reset_settings();
    settings.load_busy = BUSY_W'(busy);
    settings.store_busy = 4'd15;
    return settings;
  endfunction

  // waits for the ring shift and applies it
  task automatic ring_finish();
    wait_ring_loaded();
    ring_apply();
    wait_update_done(2000);
  endtask

  // A generator of the bench's own gives the same draw whatever ran before.
  function automatic int unsigned next_draw(int unsigned state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  // A first load leaves channels first and second without credit. In the
  // second, the tiles in spread have all 32 of their elements on ch0 banks
  // 1 to 7, in turn or, with draw above 0, drawn at random from that seed,
  // and the other tiles but one have theirs on ch0 bank 0. The remaining
  // tile has its elements 12 and 13 on ch0 bank 0, its other even ones on
  // second and its odd ones on first. At request number release_at on ch0,
  // counting only those on bank 0 with on_bank set, each of first and
  // second gets one credit back, and from there on returns one credit four
  // cycles after each request. The tile can be keeping a bank while its
  // window offers the other two channels. The bank rule is checked on ch0
  // throughout (check_bank_wait), and the round-robin bound on every
  // channel. The caller applies the bank timings.
  task automatic kept_bank_idle(int first, int second, int tile, logic [TILES-1:0] spread, int draw,
                                int release_at, bit on_bank);
    int copies [CHANNELS][BANKS];
    int id;
    int seen;
    int placed;
    int unsigned state;
    string where;
    state = 32'(draw) * 32'h9e37_79b9;
    where = on_bank ? " bank 0" : "";
    foreach (copies[c, b]) begin
      copies[c][b] = 0;
    end
    for (int e = 0; e < 32; e++) begin
      int c;
      c = e < 16 ? first : second;
      listed_indices.push_back(IDX_W'({3'(e % BANKS), 4'(c)}) + IDX_W'(copies[c][e % BANKS] * 16512));
      copies[c][e % BANKS]++;
    end
    void'(push_vector(4, 1'b1, 4, 0));
    channels.credit_delay[first] = 1;
    channels.credit_delay[second] = 1;
    channels.credit_keep[first] = CHANNEL_CREDITS;
    channels.credit_keep[second] = CHANNEL_CREDITS;
    void'(push_command(MODE_INDEXED, 1'b0, 2'd3, '0, '0, 32));
    wait_idle(2000);

    for (int e = 0; e < MAX_ELEMS; e++) begin
      int number;
      int t;
      int c;
      int b;
      number = 2 * (e >> 4) + (e & 1);
      t = (e >> 1) & 7;
      if (t == tile) begin
        c = (number == 12 || number == 13) ? 0 : (number % 2 == 1 ? first : second);
        b = c == 0 ? 0 : number % BANKS;
      end else if (spread[t]) begin
        c = 0;
        if (draw > 0) begin
          state = next_draw(state);
          b = 1 + int'(state % 7);
        end else begin
          b = 1 + (number + t) % 7;
        end
      end else begin
        c = 0;
        b = 0;
      end
      listed_indices.push_back(IDX_W'({3'(b), 4'(c)}) + copy_offset(copies[c][b]));
      copies[c][b]++;
    end
    void'(push_vector(32, 1'b1, 4, 0));
    wait_vectors_taken();
    bound_begin(1'b1);
    bank_wait_on = 1'b1;
    bank_wait_channel = 0;
    bank_wait_start = -1;
    bank_wait_worst = 0;
    bank_wait_misses = 0;
    id = push_command(MODE_INDEXED, 1'b0, 2'd3, '0, '0, MAX_ELEMS);
    watch_command = id;
    watch_cycles.delete();
    watch_channels.delete();
    watch_banks.delete();
    seen = 0;
    while (seen < release_at) begin
      @(posedge clk);
      seen = 0;
      foreach (watch_channels[i]) begin
        if (watch_channels[i] == 0 && (!on_bank || watch_banks[i] == 0)) begin
          seen++;
        end
      end
    end
    channels.credit_delay[first] = 4;
    channels.credit_delay[second] = 4;
    channels.owed[first]--;
    channels.owed[second]--;
    channels.inject_credit[first] = 1'b1;
    channels.inject_credit[second] = 1'b1;
    wait_idle(12000);
    watch_command = -1;
    bound_on = 1'b0;
    bank_wait_on = 1'b0;
    placed = 0;
    foreach (watch_channels[i]) begin
      if (watch_channels[i] == 0) begin
        placed++;
      end
    end
    if (placed != 7 * 32 + 2) begin
      fail($sformatf("bench: %0d requests of the kept bank load on ch0, expected %0d", placed, 7 * 32 + 2));
    end
    $display("kept bank with tile %0d at load busy %0d, tiles %b on banks 1 to 7 (draw %0d), credits from request %0d on ch0%s: %0d bank waits longer than %0d cycles on ch0, longest wait %0d cycles, at most %0d requests of other tiles between two of one tile",
             tile, version_settings[lowest_version(allowed_versions, 0)].load_busy, spread, draw, release_at,
             where, bank_wait_misses, BANK_WAIT_LIMIT, bank_wait_worst, bound_largest());
    drain_credits();
  endtask

  // Every channel answers at once and the bank timings are 0, but channels
  // first and second are contended: the tile has its elements 0 and 13 on
  // shared and the rest on first and second in turn, and every other tile
  // has its elements on shared, first and second in turn. The tile's
  // elements for first and second lie ahead of its second element for
  // shared in its window and are refused while other tiles win those
  // channels.
  task automatic contended_window(int first, int second, int shared, int tile);
    int copies [CHANNELS][BANKS];
    foreach (copies[c, b]) begin
      copies[c][b] = 0;
    end
    for (int e = 0; e < MAX_ELEMS; e++) begin
      int number;
      int c;
      int b;
      number = 2 * (e >> 4) + (e & 1);
      if (((e >> 1) & 7) == tile) begin
        c = (number == 0 || number == 13) ? shared : (number % 2 == 1 ? first : second);
      end else begin
        c = number % 3 == 0 ? shared : (number % 3 == 1 ? first : second);
      end
      b = number % BANKS;
      listed_indices.push_back(IDX_W'({3'(b), 4'(c)}) + IDX_W'(copies[c][b] * 16512));
      copies[c][b]++;
    end
    void'(push_vector(32, 1'b1, 4, 0));
    wait_vectors_taken();
    bound_begin(1'b1);
    void'(push_command(MODE_INDEXED, 1'b0, 2'd3, '0, '0, MAX_ELEMS));
    wait_idle(8000);
    bound_on = 1'b0;
    $display("window behind contended channels ch%0d and ch%0d: %0d requests of other tiles on ch%0d between the two of tile %0d, at most %0d for any tile",
             first, second, bound_last_count[tile][shared], shared, tile, bound_largest());
  endtask

  // Tiles 4 to 6 have all of their elements on ch0 bank 0 and tiles 7, 0, 1
  // and 2 theirs on banks 1 to 7 drawn at random, while tile 3 keeps bank 0
  // with its elements 12 and 13 and offers ch3 and ch10 short of credit.
  // Those two get credits back from request m on ch0 bank 0, for m from 4
  // to 11, each with a draw of its own. The caller applies the bank timings.
  task automatic kept_bank_sweep(int busy);
    for (int m = 4; m < 12; m++) begin
      kept_bank_idle(3, 10, 3, 8'b1000_0111, 16 * busy + m, m, 1'b1);
    end
  endtask

  // kept bank at load_busy 9 with tiles 1, 3, 4 and 7 on banks 1 to 7
  task automatic test_kept_bank_spread();
    set_channels(0, 0, 1, 1);
    ring_load(kept_bank_settings(9));
    ring_finish();
    kept_bank_idle(9, 13, 5, 8'b1001_1010, 0, 12, 1'b0);
  endtask

  // Ends a short load with a ch0 grant to the given tile, so that the ch0
  // round robin goes on from the tile after it. Only that tile has elements
  // for ch0, and the tiles before it have theirs on ch1.
  task automatic robin_behind(int tile);
    int elements;
    elements = 2 * tile + 2;
    for (int e = 0; e < 8 * ((elements + 7) / 8); e++) begin
      int c;
      c = (e >> 1) == tile ? 0 : 1;
      listed_indices.push_back(IDX_W'({3'(e % BANKS), 4'(c)}) + copy_offset(e));
    end
    void'(push_vector((elements + 7) / 8, 1'b1, 4, 0));
    wait_vectors_taken();
    void'(push_command(MODE_INDEXED, 1'b0, 2'd3, '0, '0, elements));
    wait_idle(2000);
  endtask

  // strided store with every address on ch0
  task automatic strided_store_waits();
    bound_begin(1'b0);
    void'(push_command(MODE_STRIDED, 1'b1, 2'd3, 40'h3a_e6c6_d688, 40'd32, 227));
    wait_idle(4000);
    bound_on = 1'b0;
    $display("strided store on ch0 at store busy time 3: at most %0d %0d %0d %0d %0d %0d %0d %0d requests of other tiles between two of tiles 0 to 7",
             bound_worst[0], bound_worst[1], bound_worst[2], bound_worst[3], bound_worst[4], bound_worst[5],
             bound_worst[6], bound_worst[7]);
  endtask

  localparam int TURN_DRAWS = 144;

  task automatic test_kept_bank_turns();
    // load_busy, last ch0 tile before the load, first, second, keeper, draw, release_at
    int turns [TURN_DRAWS][7] = '{
      '{7, 1, 2, 13, 6, 7078, 11},
      '{7, 1, 5, 13, 5, 7079, 8},
      '{7, 1, 11, 2, 4, 7080, 9},
      '{7, 1, 10, 9, 3, 7518, 7},
      '{7, 1, 10, 9, 3, 7519, 10},
      '{7, 1, 10, 9, 3, 7521, 7},
      '{7, 3, 5, 6, 5, 7225, 4},
      '{7, 3, 7, 12, 3, 7226, 11},
      '{7, 3, 13, 2, 4, 7228, 10},
      '{7, 3, 10, 9, 3, 7670, 7},
      '{7, 3, 10, 9, 3, 7671, 9},
      '{7, 3, 10, 9, 3, 7673, 11},
      '{7, 5, 9, 3, 5, 7083, 4},
      '{7, 5, 5, 2, 3, 7084, 5},
      '{7, 5, 8, 10, 7, 7085, 10},
      '{7, 5, 10, 9, 3, 7659, 7},
      '{7, 5, 10, 9, 3, 7661, 9},
      '{7, 5, 10, 9, 3, 7664, 5},
      '{7, 6, 10, 9, 3, 7622, 8},
      '{7, 6, 10, 9, 3, 7623, 4},
      '{7, 6, 10, 9, 3, 7624, 10},
      '{7, 7, 7, 14, 5, 7039, 11},
      '{7, 7, 5, 15, 5, 7040, 6},
      '{7, 7, 10, 6, 7, 7041, 7},
      '{8, 0, 10, 9, 3, 8522, 7},
      '{8, 0, 10, 9, 3, 8523, 7},
      '{8, 0, 10, 9, 3, 8524, 10},
      '{8, 1, 12, 3, 7, 8046, 9},
      '{8, 1, 3, 8, 3, 8047, 5},
      '{8, 1, 4, 14, 5, 8048, 7},
      '{8, 2, 15, 3, 2, 8137, 9},
      '{8, 2, 15, 4, 3, 8138, 5},
      '{8, 2, 8, 5, 6, 8139, 4},
      '{8, 2, 10, 9, 3, 8522, 7},
      '{8, 2, 10, 9, 3, 8523, 7},
      '{8, 2, 10, 9, 3, 8524, 10},
      '{8, 4, 15, 3, 2, 8137, 9},
      '{8, 4, 15, 4, 3, 8138, 5},
      '{8, 4, 8, 5, 6, 8139, 4},
      '{8, 5, 15, 3, 2, 8137, 9},
      '{8, 5, 15, 4, 3, 8138, 5},
      '{8, 5, 8, 5, 6, 8139, 4},
      '{8, 5, 10, 9, 3, 8664, 5},
      '{8, 5, 10, 9, 3, 8665, 10},
      '{8, 5, 10, 9, 3, 8666, 5},
      '{8, 7, 10, 9, 3, 8763, 8},
      '{8, 7, 10, 9, 3, 8764, 9},
      '{8, 7, 10, 9, 3, 8765, 8},
      '{9, 2, 1, 5, 2, 9096, 5},
      '{9, 2, 8, 5, 5, 9097, 4},
      '{9, 2, 12, 8, 7, 9098, 4},
      '{9, 2, 12, 9, 0, 9111, 10},
      '{9, 2, 13, 14, 4, 9112, 10},
      '{9, 2, 1, 12, 2, 9113, 5},
      '{9, 2, 3, 9, 0, 9269, 7},
      '{9, 2, 1, 11, 3, 9270, 4},
      '{9, 2, 4, 12, 5, 9271, 9},
      '{9, 2, 10, 9, 3, 9681, 9},
      '{9, 2, 10, 9, 3, 9682, 6},
      '{9, 2, 10, 9, 3, 9683, 8},
      '{9, 4, 10, 9, 3, 9627, 4},
      '{9, 4, 10, 9, 3, 9628, 9},
      '{9, 4, 10, 9, 3, 9629, 10},
      '{9, 5, 10, 13, 4, 9134, 11},
      '{9, 5, 13, 9, 6, 9135, 4},
      '{9, 5, 2, 14, 7, 9136, 5},
      '{9, 5, 10, 9, 3, 9703, 10},
      '{9, 5, 10, 9, 3, 9704, 4},
      '{9, 5, 10, 9, 3, 9705, 4},
      '{9, 6, 10, 9, 3, 9532, 4},
      '{9, 6, 10, 9, 3, 9533, 4},
      '{9, 6, 10, 9, 3, 9534, 11},
      '{10, 0, 1, 10, 0, 10219, 4},
      '{10, 0, 7, 8, 5, 10220, 6},
      '{10, 0, 13, 14, 1, 10221, 4},
      '{10, 0, 10, 9, 3, 10572, 6},
      '{10, 0, 10, 9, 3, 10573, 4},
      '{10, 0, 10, 9, 3, 10574, 6},
      '{10, 1, 10, 9, 3, 10505, 11},
      '{10, 1, 10, 9, 3, 10506, 10},
      '{10, 1, 10, 9, 3, 10507, 11},
      '{10, 2, 10, 6, 5, 10156, 9},
      '{10, 2, 7, 6, 3, 10157, 11},
      '{10, 2, 10, 4, 1, 10158, 7},
      '{10, 3, 1, 9, 1, 10052, 9},
      '{10, 3, 9, 8, 6, 10053, 6},
      '{10, 3, 8, 10, 6, 10054, 11},
      '{10, 4, 14, 13, 2, 10096, 10},
      '{10, 4, 2, 10, 4, 10097, 9},
      '{10, 4, 12, 11, 5, 10098, 9},
      '{10, 6, 10, 9, 3, 10750, 4},
      '{10, 6, 10, 9, 3, 10751, 8},
      '{10, 6, 10, 9, 3, 10752, 11},
      '{10, 7, 10, 9, 3, 10685, 5},
      '{10, 7, 10, 9, 3, 10686, 7},
      '{10, 7, 10, 9, 3, 10687, 7},
      '{11, 1, 15, 3, 6, 11136, 5},
      '{11, 1, 2, 13, 4, 11137, 6},
      '{11, 1, 3, 10, 4, 11138, 10},
      '{11, 2, 4, 8, 7, 11147, 11},
      '{11, 2, 7, 12, 3, 11148, 10},
      '{11, 2, 15, 12, 7, 11149, 5},
      '{11, 2, 10, 9, 3, 11720, 4},
      '{11, 2, 10, 9, 3, 11721, 8},
      '{11, 2, 10, 9, 3, 11722, 4},
      '{11, 3, 10, 9, 3, 11758, 4},
      '{11, 3, 10, 9, 3, 11759, 7},
      '{11, 3, 10, 9, 3, 11760, 7},
      '{11, 4, 10, 9, 3, 11782, 11},
      '{11, 4, 10, 9, 3, 11783, 5},
      '{11, 4, 10, 9, 3, 11784, 10},
      '{11, 5, 11, 8, 2, 11135, 10},
      '{11, 5, 15, 3, 6, 11136, 5},
      '{11, 5, 2, 13, 4, 11137, 6},
      '{11, 5, 10, 9, 3, 11689, 5},
      '{11, 5, 10, 9, 3, 11690, 4},
      '{11, 5, 10, 9, 3, 11691, 11},
      '{11, 6, 5, 13, 1, 11001, 11},
      '{11, 6, 15, 14, 6, 11002, 9},
      '{11, 6, 10, 8, 6, 11003, 7},
      '{12, 0, 5, 10, 5, 12036, 11},
      '{12, 0, 4, 15, 6, 12037, 4},
      '{12, 0, 15, 9, 7, 12038, 11},
      '{12, 1, 14, 4, 7, 12068, 6},
      '{12, 1, 12, 8, 4, 12069, 9},
      '{12, 1, 3, 8, 4, 12070, 6},
      '{12, 1, 10, 9, 3, 12664, 8},
      '{12, 1, 10, 9, 3, 12665, 11},
      '{12, 1, 10, 9, 3, 12666, 5},
      '{12, 2, 8, 9, 1, 12033, 10},
      '{12, 2, 9, 15, 6, 12034, 6},
      '{12, 2, 5, 13, 5, 12035, 6},
      '{12, 2, 10, 9, 3, 12727, 4},
      '{12, 2, 10, 9, 3, 12728, 8},
      '{12, 2, 10, 9, 3, 12729, 7},
      '{12, 5, 10, 9, 3, 12502, 4},
      '{12, 5, 10, 9, 3, 12503, 6},
      '{12, 5, 10, 9, 3, 12504, 7},
      '{12, 6, 10, 9, 3, 12690, 5},
      '{12, 6, 10, 9, 3, 12691, 4},
      '{12, 6, 10, 9, 3, 12692, 10},
      '{12, 7, 7, 12, 2, 12270, 10},
      '{12, 7, 3, 14, 4, 12271, 7},
      '{12, 7, 7, 14, 7, 12272, 7}
    };
    settings_t shared_ch0;
    int over;

    // every address on ch0 at load busy 5 and store busy 3
    shared_ch0 = reset_settings();
    for (int h = 0; h < 4; h++) begin
      shared_ch0.mask[h] = '0;
    end
    shared_ch0.load_busy = 4'd5;
    shared_ch0.store_busy = 4'd3;
    ring_load(shared_ch0);
    ring_finish();
    ring_load(kept_bank_settings(7));
    set_channels(0, 0, 0, 0);
    strided_store_waits();

    // Tiles 7, 0, 1 and 2 other than the keeper wait on banks 1 to 7 while
    // the rest take ch0 bank 0 in turn. Whether a draw breaks the bound
    // depends on where the ch0 round robin stands at its start, so each draw
    // sets it first and gives the same result whatever ran before.
    set_channels(0, 0, 1, 1);
    over = 0;
    for (int busy = 7; busy <= 12; busy++) begin
      ring_finish();
      if (busy < 12) begin
        ring_load(kept_bank_settings(busy + 1));
      end
      for (int i = 0; i < TURN_DRAWS; i++) begin
        if (turns[i][0] != busy) begin
          continue;
        end
        robin_behind(turns[i][1]);
        kept_bank_idle(turns[i][2], turns[i][3], turns[i][4], 8'b1000_0111, turns[i][5], turns[i][6], 1'b1);
        if (bound_largest() > BOUND_LIMIT) begin
          over++;
        end
      end
    end
    $display("kept bank turns: %0d of %0d draws over the round-robin bound", over, TURN_DRAWS);
  endtask

  // lone tile 3 on ch2 from several window positions
  // Whether the round robin passes a lone tile again and again depends on
  // where its returning request meets the pointer, so we move the tile's
  // element for the channel along its window to try several phases.
  task automatic test_lone_phases();
    int counted;
    ring_load(reset_settings());
    ring_finish();
    set_channels(0, 0, 1, 4);
    counted = lone_counted;
    for (int number = 16; number < 22; number++) begin
      robin_lone(2, 3, -1, number, 1'b0);
    end
    if (lone_counted - counted < 3) begin
      fail($sformatf("bench: only %0d of 6 waits of lone tile 3 on ch2 timed", lone_counted - counted));
    end
  endtask

  task automatic test_window_contention();
    settings_t settings;
    settings = reset_settings();
    settings.load_busy = '0;
    settings.store_busy = '0;
    ring_load(settings);
    wait_ring_loaded();
    ring_apply();
    wait_update_done(2000);
    set_channels(0, 0, 1, 1);
    contended_window(5, 9, 12, 3);
    contended_window(14, 1, 0, 7);
  endtask

  // A strided load on ch0 at a load busy time of 5, in which a refused tile
  // often finds its bank taken again and has to wait out the spacing anew.
  task automatic restarted_waits();
    bound_begin(1'b0);
    void'(push_command(MODE_STRIDED, 1'b0, 2'd3, 40'hbc_bccd_5360, 40'd64, 176));
    wait_idle(4000);
    bound_on = 1'b0;
    $display("strided load on ch0 at load busy time 5: at most %0d %0d %0d %0d %0d %0d %0d %0d requests of other tiles between two of tiles 0 to 7",
             bound_worst[0], bound_worst[1], bound_worst[2], bound_worst[3], bound_worst[4], bound_worst[5],
             bound_worst[6], bound_worst[7]);
  endtask

  task automatic test_round_robin();
    settings_t settings;
    int scarce_worst;
    int lone_worst;

    // The ring shifts in the settings of the strided check below while the
    // lone tiles run, which hides most of a full ring load.
    settings = reset_settings();
    for (int h = 0; h < 4; h++) begin
      settings.mask[h] = '0;
    end
    settings.load_busy = 4'd5;
    ring_load(settings);

    // lone tiles under the reset settings
    set_channels(0, 0, 1, 4);
    robin_worst = 0;
    robin_checked = 0;
    lone_counted = 0;
    for (int i = 0; i < 4 * CHANNELS; i++) begin
      int channel;
      int tile;
      channel = i % CHANNELS;
      tile = (i / CHANNELS + channel) % TILES;
      robin_lone(channel, tile, (tile + 4) % TILES, 16 + i % 13, 1'(i % 5 == 4));
    end
    if (lone_counted < 2 * CHANNELS) begin
      fail($sformatf("bench: only %0d of %0d waits of lone tiles timed", lone_counted, 8 * CHANNELS));
    end
    lone_worst = robin_worst;

    // every address on ch0, banks by the reset masks
    wait_ring_loaded();
    ring_apply();
    wait_update_done(2000);
    set_channels(0, 0, 0, 0);
    restarted_waits();

    settings = reset_settings();
    settings.load_busy = '0;
    settings.store_busy = '0;
    ring_load(settings);
    ring_finish();
    robin_worst = 0;

    // The settings of the credit spells below shift in while the next
    // checks run, which hides their ring load.
    settings.store_busy = 4'd15;
    ring_load(settings);

    // windows held by channels without credits
    set_channels(0, 0, 0, 0);
    starved_window(5, 9, 12, 3);
    starved_window(14, 1, 0, 7);

    // Scarce credits on every channel: each owed credit comes back with a
    // chance of 1 in 4 per cycle, and responses return 10 to 60 cycles late
    // and out of order. Every element goes to ch0, and the short commands
    // add to the tails, where a tile has its last few elements waiting.
    set_channels(0, 0, 10, 60);
    for (int round = 0; round < 40; round++) begin
      for (int e = 0; e < 256; e++) begin
        robin_element_channel[e] = 0;
        robin_element_bank[e] = (e >> 4) % BANKS;
      end
      for (int c = 0; c < CHANNELS; c++) begin
        channels.credit_chance[c] = 25;
        channels.scramble[c] = 1'b1;
      end
      robin_load(0, 0, 1'b0, round % 2 == 0 ? 256 : 64, 30000);
      drain_credits();
    end
    scarce_worst = robin_worst;
    robin_worst = 0;

    // one circulating credit on ch0
    set_channels(0, 0, 1, 1);
    for (int delay = 1; delay <= 9; delay++) begin
      robin_pair(0, (delay * 3) % TILES, delay, 256, 0);
      robin_pair(0, (delay * 3 + 5) % TILES, delay, 256, 0);
    end

    // one circulating credit, every tile of every channel
    // A tile whose wait goes uncounted in the arbiter is passed over only
    // while its returning request keeps missing the single credit, and that
    // depends on how its pair meets the 16 full credits. Each tile therefore
    // runs with its pair first and again behind two lead elements, at a
    // credit delay of 3, so that one of the two runs shows a missed turn.
    for (int channel = 0; channel < CHANNELS; channel++) begin
      for (int tile = 0; tile < TILES; tile++) begin
        robin_pair(channel, tile, 3, 64, 0);
        robin_pair(channel, tile, 3, 64, 2);
      end
    end
    $display("round robin: %0d gaps checked, at most %0d requests of other tiles between two requests of a waiting tile with lone tiles, %0d with scarce credits, %0d with one credit",
             robin_checked, lone_worst, scarce_worst, robin_worst);

    // short spells without credit, at the longest store busy time
    ring_finish();
    ring_load(kept_bank_settings(7));
    set_channels(0, 0, 1, 1);
    circulating_window(5, 9, 12, 3);
    circulating_window(14, 1, 0, 7);

    // a kept bank contended by tiles on the other banks, each load with the
    // next bank timings shifting in
    for (int busy = 7; busy < 10; busy++) begin
      ring_finish();
      ring_load(kept_bank_settings(busy + 1));
      kept_bank_sweep(busy);
    end

    // a kept bank whose keeper offers channels short of credit, from the
    // timings that the last sweep shifted in
    for (int role = 3; role < 6; role++) begin
      if (role > 3) begin
        ring_load(kept_bank_settings(7 + role % 6));
      end
      ring_finish();
      kept_bank_idle(1 + role, 9 + role % 7, role, '0, 0, 12, 1'b0);
    end

    // a window behind channels that other tiles keep winning
    test_window_contention();

    test_kept_bank_spread();
  endtask

  task automatic test_strided_scatter();
    logic [STRIDE_W-1:0] strides [8];
    strides = '{40'd8, 40'd72, 40'd4096, 40'd24, -40'd8, -40'd136, -40'd4096, 40'd0};
    set_channels(0, 2, 1, 8);
    for (int c = 0; c < CHANNELS; c += 3) begin
      channels.service_min[c] = 2;
      channels.service_max[c] = 9;
      channels.response_min[c] = 4;
      channels.response_max[c] = 24;
    end
    for (int i = 0; i < 8; i++) begin
      void'(push_command(MODE_STRIDED, 1'b0, 2'($urandom_range(3)), random_address(8), strides[i],
                         64 + int'($urandom_range(192))));
    end
    wait_cycles(200);
    for (int i = 0; i < 6; i++) begin
      // indices on a few banks, some repeated
      void'(push_vector(32, 1'b1, 3, 7 + 8 * i));
      void'(push_command(MODE_INDEXED, 1'b1, 2'd3, random_address(128), '0, 256));
      void'(push_command(MODE_STRIDED, 1'(i % 2), 2'd3, random_address(8), strides[i], 128));
    end
    wait_idle(20000);
    test_bank_spacing();
  endtask

  task automatic test_credits_tags();
    set_channels(0, 0, 1, 3);

    // credits: half the channels serve nothing
    for (int c = 0; c < 8; c++) begin
      channels.withhold[c] = 1'b1;
    end
    for (int i = 0; i < 3; i++) begin
      void'(push_command(MODE_UNIT, 1'b0, 2'd3, random_address(128), '0, 256));
    end
    wait_cycles(400);
    for (int c = 0; c < 8; c++) begin
      if (channels.queued(c) != CHANNEL_CREDITS) begin
        fail($sformatf("ch%0d holds %0d queued requests with credits withheld, expected %0d",
                       c, channels.queued(c), CHANNEL_CREDITS));
      end
    end
    for (int c = 0; c < 8; c++) begin
      channels.withhold[c] = 1'b0;
    end
    wait_idle(4000);

    // tags: every channel serves its queue but holds the responses
    for (int c = 0; c < CHANNELS; c++) begin
      channels.hold[c] = 1'b1;
    end
    for (int i = 0; i < 3; i++) begin
      void'(push_command(MODE_UNIT, 1'b0, 2'd3, random_address(128), '0, 256));
    end
    wait_cycles(400);
    for (int c = 0; c < CHANNELS; c++) begin
      if (outstanding_count[c] != TRACK_DEPTH) begin
        fail($sformatf("ch%0d has %0d tags outstanding with responses held, expected %0d", c,
                       outstanding_count[c], TRACK_DEPTH));
      end
    end
    for (int c = 0; c < CHANNELS; c++) begin
      channels.hold[c] = 1'b0;
    end
    wait_idle(4000);

    // both at once on some channels, then recovery
    for (int c = 0; c < CHANNELS; c += 2) begin
      channels.withhold[c] = 1'(c % 4 == 0);
      channels.hold[c] = 1'(c % 4 == 2);
    end
    for (int i = 0; i < 4; i++) begin
      void'(random_command(256, 30));
    end
    wait_cycles(300);
    set_channels(0, 0, 1, 3);
    wait_idle(6000);
    void'(push_command(MODE_UNIT, 1'b0, 2'd3, random_address(128), '0, 256));
    wait_idle(2000);
  endtask

  task automatic test_index_stream();
    int id;
    set_channels(0, 0, 1, 4);

    // fully buffered vector
    void'(push_vector(32, 1'b1, 1, 0));
    while (vector_plans.size() > 0 || idx_queue_data.size() > 0) begin
      @(posedge clk);
    end
    wait_cycles(20);
    id = push_command(MODE_INDEXED, 1'b0, 2'd3, random_address(2048), '0, 256);
    wait_idle(2000);
    $display("FIGURE index_buffered_cycles %0d", span(id));
    if (span(id) > 20) begin
      fail($sformatf("buffered indexed load took %0d cycles, so fewer than 16 indices per cycle reach the tiles", span(id)));
    end

    // vector still arriving at the port rate
    void'(push_vector(32, 1'b1, 1, 0));
    id = push_command(MODE_INDEXED, 1'b0, 2'd3, random_address(2048), '0, 256);
    wait_idle(2000);
    $display("FIGURE index_stream_cycles %0d", span(id));
    if (span(id) > 48) begin
      fail($sformatf("streaming indexed load took %0d cycles for 32 index words", span(id)));
    end

    // short vectors, a full vector without a last flag, a long vector
    void'(push_vector(5, 1'b1, 0, 0));
    void'(push_command(MODE_INDEXED, 1'b0, 2'd3, random_address(8), '0, 256));
    void'(push_vector(1, 1'b1, 0, 0));
    void'(push_command(MODE_INDEXED, 1'b1, 2'd2, random_address(4), '0, 12));
    void'(push_vector(32, 1'b0, 0, 0));
    void'(push_command(MODE_INDEXED, 1'b0, 2'd1, random_address(2), '0, 256));
    void'(push_vector(32, 1'b1, 0, 0));
    void'(push_command(MODE_INDEXED, 1'b0, 2'd0, random_address(1), '0, 20));
    wait_idle(4000);

    // ten vectors and no command: eight slots fill and the port stops
    for (int i = 0; i < 10; i++) begin
      void'(push_vector(1 + int'($urandom_range(31)), 1'b1, 0, 0));
    end
    wait_cycles(400);
    if (vectors_started - indexed_accepted != 8) begin
      fail($sformatf("index port took %0d vectors with no indexed command, expected 8", vectors_started - indexed_accepted));
    end
    if (vi_idx_ready) begin
      fail("vi_idx_ready high with eight vectors buffered");
    end
    for (int i = 0; i < 10; i++) begin
      void'(push_command(MODE_INDEXED, 1'(i % 4 == 3), 2'($urandom()), random_address(8), '0,
                         1 + int'($urandom_range(255))));
    end
    wait_idle(6000);

    // index FIFOs held full
    for (int round = 0; round < 8; round++) begin
      full_index_fifos((5 + 3 * round) % CHANNELS);
    end
  endtask

  // Sixteen elements on one channel use up its credits while its controller
  // holds the queue, so two commands of 256 elements on the same channel
  // stop with every tile's window full and index pairs waiting in its FIFO,
  // and they drain once the queue is served. Each tile takes 33 index pairs
  // in a call, so over eight calls the FIFO write pointers stand on every
  // entry while the FIFOs are full or nearly so. An entry must not take new
  // indices while it holds pairs not yet read.
  task automatic full_index_fifos(int channel);
    fill_index_fifos(channel);
    channels.withhold[channel] = 1'b0;
    wait_idle(4000);
  endtask

  // The commands of full_index_fifos, stopped with the FIFOs full and the
  // channel still held
  task automatic fill_index_fifos(int channel);
    logic [ADDR_W-1:0] base;
    logic [HASH_BITS-1:0] base_hash;
    int copies [BANKS];
    int sizes [3];
    base = random_address(1 << 24);
    base_hash = bank_hash(reset_settings(), base);
    sizes = '{16, 256, 256};
    foreach (copies[b]) begin
      copies[b] = 0;
    end
    foreach (sizes[i]) begin
      for (int e = 0; e < sizes[i]; e++) begin
        int b;
        b = (e + i) % BANKS;
        listed_indices.push_back(IDX_W'({3'(b), 4'(channel)} ^ base_hash) + IDX_W'(copies[b] * 16512));
        copies[b]++;
      end
    end
    channels.withhold[channel] = 1'b1;
    foreach (sizes[i]) begin
      void'(push_vector(sizes[i] / 8, 1'b1, 4, 0));
      void'(push_command(MODE_INDEXED, 1'b0, 2'd3, base, '0, sizes[i]));
    end
    wait_cycles(200);
    if (channels.queued(channel) != CHANNEL_CREDITS) begin
      fail($sformatf("bench: %0d requests queued on ch%0d with its queue held, expected %0d",
                     channels.queued(channel), channel, CHANNEL_CREDITS));
    end
  endtask

  task automatic test_store_order();
    logic [ADDR_W-1:0] base;
    base = random_address(128);
    set_channels(0, 3, 1, 10);
    for (int c = 0; c < CHANNELS; c += 4) begin
      channels.service_min[c] = 3;
      channels.service_max[c] = 12;
    end

    // overlapping stores back to back, then loads of the same words
    void'(push_command(MODE_UNIT, 1'b1, 2'd3, base, '0, 256));
    void'(push_command(MODE_UNIT, 1'b1, 2'd3, base, '0, 256));
    void'(push_command(MODE_UNIT, 1'b0, 2'd3, base, '0, 256));
    void'(push_command(MODE_STRIDED, 1'b1, 2'd3, base + 8, '0, 24));
    void'(push_command(MODE_STRIDED, 1'b0, 2'd3, base + 8, '0, 24));
    void'(push_command(MODE_UNIT, 1'b1, 2'd2, base + 4, '0, 200));
    void'(push_vector(32, 1'b1, 3, 7));
    void'(push_command(MODE_INDEXED, 1'b1, 2'd3, base, '0, 256));
    void'(push_vector(32, 1'b1, 3, 7));
    void'(push_command(MODE_INDEXED, 1'b0, 2'd3, base, '0, 256));
    void'(push_command(MODE_STRIDED, 1'b1, 2'd3, base + 2048, -40'd8, 256));
    void'(push_command(MODE_UNIT, 1'b0, 2'd3, base + 1024, '0, 256));

    // withhold credits in bursts while the commands run
    for (int i = 0; i < 40; i++) begin
      int c;
      c = int'($urandom_range(15));
      channels.withhold[c] = 1'b1;
      wait_cycles(int'($urandom_range(20, 5)));
      channels.withhold[c] = 1'b0;
    end
    wait_idle(20000);

    // random mixes with many stores over a small pool of addresses
    for (int i = 0; i < 24; i++) begin
      void'(random_command(64, 50));
    end
    wait_idle(20000);
  endtask

  task automatic test_ring_update();
    settings_t first;
    settings_t second;
    set_channels(0, 2, 1, 8);
    traffic_max_elements = 64;
    traffic_store_pct = 25;
    traffic_on = 1'b1;

    // first update in mixed traffic, shifts attempted while busy
    first = random_settings();
    first.load_busy = 4'd6;
    first.store_busy = 4'd9;
    ring_load(first);
    wait_ring_loaded();
    ring_junk = 1'b1;
    ring_apply();
    wait_update_done(2000);
    ring_junk = 1'b0;
    wait_cycles(600);

    // second update: the shift returns the first image on ring_so
    second = random_settings();
    second.load_busy = 4'd2;
    second.store_busy = 4'd3;
    ring_load(second);
    wait_ring_loaded();
    ring_apply();
    wait_update_done(2000);
    wait_cycles(600);

    // a core reset brings back the reset values, and an update alone
    // applies the kept ring again
    stop_traffic_and_drain(20000);
    reset_then_restore();
    traffic_on = 1'b1;
    wait_cycles(400);
    stop_traffic_and_drain(20000);
  endtask

  // Stale responses and credits around a core reset. Credits in the first
  // three edges after release must be ignored, which the withheld channels
  // below would expose as a seventeenth request.
  task automatic core_reset_with_stale(int length);
    logic [CHANNELS-1:0] touched;
    core_reset_assert();
    touched = '0;
    for (int i = 0; i < length; i++) begin
      @(posedge clk);
      if (i == 4) begin
        void'(push_command(MODE_UNIT, 1'b0, 2'd3, random_address(128), '0, 256));
        void'(push_vector(4, 1'b1, 0, 0));
      end
      if (i % 5 == 1) begin
        int c;
        c = int'($urandom_range(15));
        channels.inject_credit[c] = 1'b1;
        channels.inject_response[c] = 1'b1;
        channels.inject_tag[c] = TRACK_TAG_W'($urandom());
        touched[c] = 1'b1;
      end
    end
    #(period_ns * 0.41 * 1ns);
    rst_n = 1'b1;
    for (int i = 0; i < 4; i++) begin
      int c;
      c = int'($urandom_range(15));
      if (i < 2) begin
        channels.inject_credit[c] = 1'b1;
        touched[c] = 1'b1;
      end
      if (!outstanding[c][0]) begin
        channels.inject_response[c] = 1'b1;
        channels.inject_tag[c] = '0;
      end
      @(posedge clk);
    end
    for (int c = 0; c < CHANNELS; c++) begin
      channels.withhold[c] = touched[c];
    end
    void'(push_command(MODE_UNIT, 1'b0, 2'd3, random_address(128), '0, 256));
    void'(push_command(MODE_UNIT, 1'b0, 2'd3, random_address(128), '0, 256));
    wait_cycles(150);
    for (int c = 0; c < CHANNELS; c++) begin
      if (touched[c] && channels.queued(c) != CHANNEL_CREDITS) begin
        fail($sformatf("ch%0d queued %0d requests after reset, expected %0d", c, channels.queued(c), CHANNEL_CREDITS));
      end
      channels.withhold[c] = 1'b0;
    end
  endtask

  // A core reset of the minimum length in each clk cycle of an update
  // handshake, from the update edge until ring_busy falls. The unit is
  // idle, so the copy is not held back.
  task automatic reset_sweep();
    int handshake;
    bit seen_busy;
    stop_traffic_and_drain(20000);
    ring_apply();
    handshake = 0;
    seen_busy = 1'b0;
    while (!seen_busy || ring_busy) begin
      @(posedge clk);
      handshake++;
      seen_busy = seen_busy | ring_busy;
      if (handshake > 400) begin
        fail("ring_busy did not fall within 400 cycles of an update");
        break;
      end
    end
    wait_update_done(400);
    $display("update handshake of %0d cycles, swept with a core reset in each", handshake);
    for (int offset = 0; offset <= handshake; offset++) begin
      ring_apply();
      repeat (offset) @(posedge clk);
      reset_then_restore();
    end
  endtask

  // ring_update offered on the first two ring edges after rst_n falls, the
  // given time before the first. The reset cancels the update, so the reset
  // values hold until a later update.
  task automatic reset_with_update_offered(real lead_ns);
    int id;
    int offered;
    stop_traffic_and_drain(20000);
    restore_hold = 1'b1;
    offered = updates_in_reset;
    @(posedge ring_clk);
    #((RING_PERIOD_NS - lead_ns) * 1ns);
    rst_n = 1'b0;
    ring_update = 1'b1;
    ring_update_burst = 1;
    id = -1;
    fork
      core_reset_release(core_reset_cycles);
      begin
        wait_cycles(4);
        id = push_command(MODE_UNIT, 1'b0, 2'd3, random_address(128), '0, 256);
      end
    join
    wait_idle(4000);
    expect_settings(id, reset_version, "offered at the end of a core reset with an update in its first ring edges");
    wait_cycles(200);
    id = push_command(MODE_UNIT, 1'b0, 2'd3, random_address(128), '0, 256);
    wait_idle(2000);
    expect_settings(id, reset_version, "200 cycles after a core reset with an update in its first ring edges");
    $display("update offered %0.1f ns before a ring edge in a core reset, taken on %0d edges", lead_ns,
             updates_in_reset - offered);
    restore_hold = 1'b0;
    wait_update_done(400);
    id = push_command(MODE_UNIT, 1'b0, 2'd3, random_address(128), '0, 256);
    wait_idle(2000);
    expect_settings(id, update_version, "after the update that follows");
  endtask

  // Responses held, then a core reset. The old tags are driven again from
  // the fourth edge after release until the edge before the first request,
  // which a first pass with the same stimulus finds. None may complete.
  task automatic reset_with_old_tags();
    int first_edge;
    first_edge = -1;
    for (int pass = 0; pass < 2; pass++) begin
      int held;
      int dropped;
      int driven;
      int completed;
      stop_traffic_and_drain(20000);
      set_channels(0, 0, 1, 4);
      for (int c = 0; c < CHANNELS; c++) begin
        channels.hold[c] = 1'b1;
      end
      for (int i = 0; i < 3; i++) begin
        void'(push_command(MODE_UNIT, 1'b0, 2'd3, random_address(128), '0, 256));
      end
      wait_cycles(300);
      held = 0;
      for (int c = 0; c < CHANNELS; c++) begin
        channels.stale_tags[c].delete();
        for (int t = 0; t < TRACK_DEPTH; t++) begin
          if (outstanding[c][t]) begin
            channels.stale_tags[c].push_back(t);
            held++;
          end
        end
      end
      if (held == 0) begin
        fail("bench: no response pending at the core reset");
      end
      channels.stale_from = 4;
      channels.stale_to = pass == 0 ? 0 : first_edge - 1;
      if (pass == 1 && channels.stale_to < channels.stale_from) begin
        fail($sformatf("bench: first request at edge %0d after release leaves no edge for old tags", first_edge));
      end

      core_reset_assert();
      for (int i = 0; i < core_reset_cycles; i++) begin
        @(posedge clk);
        if (i == 4) begin
          void'(push_command(MODE_UNIT, 1'b0, 2'd3, random_address(128), '0, 256));
        end
      end
      #(period_ns * 0.41 * 1ns);
      rst_n = 1'b1;
      dropped = stale_dropped;
      driven = channels.stale_driven;
      completed = completions_seen;
      for (int i = 0; i < 400 && first_request_edge < 0; i++) begin
        @(posedge clk);
      end
      if (first_request_edge < 0) begin
        fail("no request within 400 cycles of a core reset");
      end

      // responses of the new requests are still held
      wait_cycles((latency >= 0 ? latency : LATENCY_LIMIT) + 8);
      if (pass == 0) begin
        first_edge = first_request_edge;
      end else begin
        if (first_request_edge <= channels.stale_to) begin
          fail($sformatf("bench: first request at edge %0d after release, old tags driven until edge %0d",
                         first_request_edge, channels.stale_to));
        end
        if (channels.stale_driven == driven || stale_dropped - dropped != channels.stale_driven - driven) begin
          fail($sformatf("bench: %0d old tags driven, %0d seen as stale", channels.stale_driven - driven,
                         stale_dropped - dropped));
        end
        if (completions_seen != completed) begin
          fail($sformatf("%0d completions for old tags driven after a core reset", completions_seen - completed));
        end
        $display("old tags on edges %0d to %0d after a core reset, first request on edge %0d: %0d dropped",
                 channels.stale_from, channels.stale_to, first_request_edge, stale_dropped - dropped);
      end
      for (int c = 0; c < CHANNELS; c++) begin
        channels.stale_tags[c].delete();
        channels.hold[c] = 1'b0;
      end
      wait_idle(4000);
    end
  endtask

  // A core reset while every tile's index FIFO holds pairs, from the
  // commands of full_index_fifos. The reset empties the FIFOs: a tile that
  // still counted pairs after it would read entries before the next vector
  // writes them, and its requests would carry the old vector's indices. The
  // next vector comes at about a fifth of the port rate, so the tiles wait
  // on it, and every request is checked against its own indices. This runs
  // under the reset settings, which full_index_fifos aims its indices with.
  task automatic reset_with_full_index_fifos(int channel);
    int gap;
    stop_traffic_and_drain(20000);
    set_channels(0, 0, 1, 4);
    fill_index_fifos(channel);
    core_reset(core_reset_cycles);
    channels.withhold[channel] = 1'b0;
    wait_idle(4000);
    gap = idx_gap_pct;
    idx_gap_pct = 80;
    for (int i = 0; i < 2; i++) begin
      void'(push_vector(32, 1'b1, 0, 0));
      void'(push_command(MODE_INDEXED, 1'(i), 2'd3, random_address(2048), '0, 256));
    end
    wait_idle(8000);
    idx_gap_pct = gap;
  endtask

  task automatic test_reset_core();
    reset_with_full_index_fifos(5);

    set_channels(0, 2, 1, 8);
    traffic_max_elements = 128;
    traffic_store_pct = 25;
    traffic_on = 1'b1;

    // mid-traffic, at the minimum length
    wait_cycles(300 + int'($urandom_range(200)));
    traffic_on = 1'b0;
    set_channels(0, 0, 0, 0);
    core_reset_with_stale(core_reset_cycles);
    wait_idle(4000);
    set_channels(0, 2, 1, 8);
    traffic_on = 1'b1;
    wait_cycles(300);

    // during an update that waits for idle: cancelled by the reset
    ring_load(random_settings());
    wait_ring_loaded();
    traffic_max_elements = 256;
    wait_cycles(100);
    ring_apply();
    repeat (2) @(posedge ring_clk);
    traffic_on = 1'b0;
    reset_then_restore();

    // Idle unit, so the copy is done at once. The reset falls before the
    // copy or while the acknowledge is on its way back, and the reset values
    // follow in both cases.
    for (int offset = 0; offset < 4; offset++) begin
      traffic_on = 1'b1;
      wait_cycles(100);
      stop_traffic_and_drain(20000);
      ring_apply();
      repeat (offset) @(posedge ring_clk);
      #((1.3 + 1.7 * offset) * 1ns);
      reset_then_restore();
    end

    // Reset first and an update tried in it. One taken in the first ring
    // edges of the reset is cancelled and restored, so the ring's contents
    // hold in the end either way.
    traffic_on = 1'b1;
    traffic_max_elements = 64;
    wait_cycles(200);
    core_reset_assert();
    wait_cycles(6);
    update_wanted = 1'b1;
    core_reset_release(core_reset_cycles);
    wait_update_done(400);
    wait_cycles(300);
    stop_traffic_and_drain(20000);
    begin
      int id;
      id = push_command(MODE_UNIT, 1'b0, 2'd3, random_address(128), '0, 256);
      wait_idle(2000);
      expect_settings(id, update_version, "after an update asked for in a core reset");
    end

    reset_sweep();
    reset_with_update_offered(0.3);
    reset_with_update_offered(2.9);
    reset_with_update_offered(6.4);
    reset_with_old_tags();
  endtask

  // Ring reset at a given time after the update edge. Shifts and updates
  // tried in reset and in the four edges after it must be ignored.
  task automatic ring_reset_in_update(real delay_ns, bit early_update);
    realtime elapsed;
    ring_apply();
    elapsed = ($realtime - update_time) / 1ns;
    if (delay_ns > elapsed) begin
      #((delay_ns - elapsed) * 1ns);
    end
    ring_rst_n = 1'b0;
    ring_early_shift = 1'b1;
    ring_early_update = early_update;
    ring_reset_release();
    repeat (4) @(posedge ring_clk);
    ring_early_shift = 1'b0;
    ring_early_update = 1'b0;
  endtask

  // Settings with every mask zero differ from the reset settings in every
  // request's channel, and after a ring reset they take only eight shifts.
  // They put every request on one bank, so a copy of the cleared ring (busy
  // time zero) shows as a bank spacing error.
  task automatic ring_load_short(int load_busy, int store_busy);
    settings_t settings;
    ring_t image;
    settings = '0;
    settings.load_busy = BUSY_W'(load_busy);
    settings.store_busy = BUSY_W'(store_busy);
    image = ring_image(settings);
    if (ring_model != '0) begin
      fail("bench: short ring load needs a cleared ring");
    end
    for (int i = 7; i >= 0; i--) begin
      ring_bits.push_back(image[i]);
    end
    wait_ring_loaded();
  endtask

  task automatic probe();
    int id;
    traffic_on = 1'b0;
    wait_idle(8000);
    id = push_command(MODE_UNIT, 1'b0, 2'd3, random_address(128), '0, 32);
    wait_idle(2000);
    $display("probe at cycle %0d uses settings version %0d of %0d", cycle,
             lowest_version(cmd_versions[id], 0), version_count - 1);
    traffic_on = 1'b1;
  endtask

  task automatic test_reset_ring();
    set_channels(0, 1, 1, 4);
    traffic_max_elements = 64;
    traffic_store_pct = 20;
    traffic_on = 1'b1;

    // ring reset alone in mid-traffic and mid-shift
    wait_cycles(200);
    ring_load(random_settings());
    repeat (300) @(posedge ring_clk);
    ring_reset_assert();
    ring_plans.delete();
    ring_bits.delete();
    ring_reset_release();
    wait_cycles(300);

    // Sweep the assertion through the handshake in steps of about one core
    // cycle, with the unit idle so that the copy is not held back, then in
    // steps of a ring cycle with traffic running. A core reset before each
    // point brings back the reset settings, so the probe tells whether the
    // update was applied.
    traffic_max_elements = 8;
    for (int point = 0; point < 28; point++) begin
      bit busy_unit;
      busy_unit = point >= 22;
      traffic_on = 1'b0;
      core_reset(core_reset_cycles);
      wait_cycles(4);
      traffic_on = busy_unit;
      ring_load_short(2 + point % 5, 2 + point % 4);
      if (!busy_unit) begin
        wait_idle(2000);
      end
      ring_reset_in_update(busy_unit ? 0.6 + 8.3 * (point - 22) : 0.4 + 1.1 * point, 1'(point % 2));
      traffic_on = 1'b1;
      wait_cycles(60);
      probe();
    end

    // full images, once with light traffic and once while the update waits
    // for long commands
    traffic_on = 1'b0;
    core_reset(core_reset_cycles);
    wait_cycles(4);
    traffic_on = 1'b1;
    ring_load(random_settings());
    wait_ring_loaded();
    ring_reset_in_update(9.0, 1'b1);
    probe();
    traffic_max_elements = 256;
    ring_load(random_settings());
    wait_ring_loaded();
    wait_cycles(50);
    ring_reset_in_update(21.0, 1'b0);
    wait_cycles(100);
    probe();
  endtask

  // Both resets at their minimum lengths. The edges from the release of
  // rst_n to the first one after which vi_cmd_ready is high are counted.
  task automatic both_resets(output int ready_edges);
    core_reset_assert();
    #(0.2 * 1ns);
    ring_rst_n = 1'b0;
    ring_plans.delete();
    ring_bits.delete();
    update_wanted = 1'b0;
    ready_edges = 0;
    fork
      core_reset_release(core_reset_cycles);
      ring_reset_release();
      begin
        wait (rst_n);
        while (ready_edges < 20) begin
          @(posedge clk);
          ready_edges++;
          @(negedge clk);
          if (vi_cmd_ready) begin
            break;
          end
        end
      end
    join
  endtask

  // A ring reset alone at its minimum length. The ring_clk edges from the
  // release to the first one after which ring_busy is low are counted.
  task automatic ring_reset_alone(output int busy_edges);
    ring_reset_assert();
    ring_plans.delete();
    ring_bits.delete();
    update_wanted = 1'b0;
    ring_reset_release();
    busy_edges = 0;
    while (busy_edges < 20) begin
      @(posedge ring_clk);
      busy_edges++;
      @(negedge ring_clk);
      if (!ring_busy) begin
        break;
      end
    end
  endtask

  // With scan_mode high both reset synchronizers pass their pins through.
  // The ports stay closed while the pins are low (the reset checks above
  // apply unchanged), the unit works once they rise, and the command port
  // opens and ring_busy falls sooner after the release than in functional
  // mode, because the synchronizer stages are skipped. A reset in
  // functional mode follows.
  task automatic scan_mode_resets();
    int id;
    int functional_edges;
    int scan_edges;
    int ring_functional_edges;
    int ring_scan_edges;
    stop_traffic_and_drain(20000);
    set_channels(0, 1, 1, 6);
    both_resets(functional_edges);
    wait_cycles(20);
    ring_reset_alone(ring_functional_edges);
    wait_cycles(20);

    @(posedge clk);
    #(period_ns * 0.3 * 1ns);
    scan_en = 1'b0;
    scan_mode = 1'b1;
    both_resets(scan_edges);
    id = push_command(MODE_UNIT, 1'b0, 2'd3, random_address(128), '0, 256);
    void'(random_command(64, 50));
    wait_idle(4000);
    expect_settings(id, reset_version, "after both resets with scan_mode high");
    $display("vi_cmd_ready high %0d edges after the core reset ends with scan_mode high, %0d without",
             scan_edges, functional_edges);
    if (scan_edges >= functional_edges) begin
      fail($sformatf("vi_cmd_ready rose %0d edges after reset with scan_mode high, %0d without: the synchronizer is not bypassed",
                     scan_edges, functional_edges));
    end
    ring_load_short(5, 7);
    ring_apply();
    wait_update_done(2000);
    id = push_command(MODE_UNIT, 1'b1, 2'd3, random_address(128), '0, 32);
    wait_idle(4000);
    expect_settings(id, update_version, "after an update with scan_mode high");

    // ring reset alone, which keeps the active settings
    ring_reset_alone(ring_scan_edges);
    id = push_command(MODE_UNIT, 1'b0, 2'd3, random_address(128), '0, 256);
    wait_idle(4000);
    expect_settings(id, update_version, "after a ring reset alone with scan_mode high");
    $display("ring_busy low %0d ring edges after the ring reset ends with scan_mode high, %0d without",
             ring_scan_edges, ring_functional_edges);
    if (ring_scan_edges >= ring_functional_edges) begin
      fail($sformatf("ring_busy fell %0d ring edges after a ring reset with scan_mode high, %0d without: the synchronizer is not bypassed",
                     ring_scan_edges, ring_functional_edges));
    end

    @(posedge clk);
    #(period_ns * 0.3 * 1ns);
    scan_mode = 1'b0;
    both_resets(functional_edges);
    id = push_command(MODE_UNIT, 1'b0, 2'd3, random_address(128), '0, 256);
    wait_idle(4000);
    expect_settings(id, reset_version, "after both resets back in functional mode");
  endtask

  task automatic test_reset_both();
    int ready_edges;
    for (int round = 0; round < 2; round++) begin
      set_channels(0, 3, 1, 10);
      traffic_max_elements = 256;
      traffic_store_pct = 30;
      traffic_on = 1'b1;
      ring_load(random_settings());
      wait_cycles(200 + int'($urandom_range(1500)));
      traffic_on = 1'b0;
      both_resets(ready_edges);

      // fresh workload
      set_channels(0, 1, 1, 6);
      void'(push_command(MODE_UNIT, 1'b0, 2'd3, random_address(128), '0, 256));
      for (int i = 0; i < 12; i++) begin
        void'(random_command(128, 25));
      end
      wait_idle(20000);
    end

    // the ring works again after its reset
    traffic_max_elements = 64;
    traffic_on = 1'b1;
    ring_load(random_settings());
    wait_ring_loaded();
    ring_apply();
    wait_update_done(2000);
    wait_cycles(300);
    stop_traffic_and_drain(20000);
    scan_mode_resets();
  endtask

  task automatic test_random();
    int rounds;
    rounds = 6;
    traffic_on = 1'b0;
    for (int round = 0; round < rounds; round++) begin
      int low;
      int high;
      low = int'($urandom_range(3));
      high = low + int'($urandom_range(12));
      set_channels(low, high, int'($urandom_range(2)), 2 + int'($urandom_range(20)));
      cmd_gap_pct = int'($urandom_range(50));
      idx_gap_pct = int'($urandom_range(50));
      for (int i = 0; i < 16; i++) begin
        void'(random_command(256, 30));
        if (int'($urandom_range(9)) == 0) begin
          int c;
          c = int'($urandom_range(15));
          channels.withhold[c] = 1'b1;
          channels.hold[(c + 5) % CHANNELS] = 1'b1;
          wait_cycles(int'($urandom_range(60)));
          channels.withhold[c] = 1'b0;
          channels.hold[(c + 5) % CHANNELS] = 1'b0;
        end
      end
      if (round == 3) begin
        wait_cycles(int'($urandom_range(300)));
        core_reset(core_reset_cycles + int'($urandom_range(8)));
      end
      wait_idle(30000);
    end
  endtask

  // run control

  initial begin
    longint limit_cycles;

    // bench state
    cycle = 0;
    ring_cycle = 0;
    errors = 0;
    core_edges = 0;
    reset_edges = 0;
    last_progress = 0;
    command_count = 0;
    vector_count = 0;
    version_count = 0;
    pending_version = -1;
    pending_edges = 0;
    update_time = 0;
    pending_seen_busy = 1'b0;
    update_version = -1;
    updates_done = 0;
    latency = -1;
    stale_dropped = 0;
    requests_seen = 0;
    completions_seen = 0;
    first_request_edge = -1;
    watch_command = -1;
    chain_first = -1;
    rate_first = -1;
    rate_last = -2;
    fair_on = 1'b0;
    fair_first = 0;
    fair_worst = 0;
    fair_grants = 0;
    robin_on = 1'b0;
    robin_command = 0;
    bound_on = 1'b0;
    bound_full_window = 1'b0;
    bound_first = 0;
    robin_worst = 0;
    robin_checked = 0;
    ring_update_burst = 0;
    updates_in_reset = 0;
    ring_model = '0;
    ring_model_valid = 1'b0;
    ring_edges = 0;
    update_wanted = 1'b0;
    ring_applied = 1'b0;
    restore_wanted = 1'b0;
    restore_hold = 1'b0;
    ring_junk = 1'b0;
    ring_early_shift = 1'b0;
    ring_early_update = 1'b0;
    ring_offered = 1'b0;
    ring_low_edges = 0;
    core_low_edges = 0;
    powered_up = 1'b0;
    cmd_gap_pct = 10;
    idx_gap_pct = 10;
    traffic_on = 1'b0;
    traffic_max_elements = 64;
    traffic_store_pct = 25;
    traffic_gap = 6;
    clear_core_state();
    reset_version = new_version(reset_settings());
    allowed_versions = '0;
    allowed_versions[reset_version] = 1'b1;

    // inputs
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    vi_cmd_valid = 1'b0;
    vi_cmd_data = '0;
    vi_idx_valid = 1'b0;
    vi_idx_last = 1'b0;
    vi_idx_data = '0;
    ring_si = 1'b0;
    ring_shift = 1'b0;
    ring_update = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "unit_stride";
    end
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    core_reset_cycles = minimum_core_reset();
    $display("test %s seed %0d clk period %0.3f ns", test_name, seed, period_ns);

    case (test_name)
      "strided_scatter", "bank_timing": limit_cycles = 600000;
      "credits_tags": limit_cycles = 850000;
      "round_robin": limit_cycles = 450000;
      "kept_bank_turns": limit_cycles = 400000;
      default: limit_cycles = 120000;
    endcase
    fork
      begin
        #(real'(limit_cycles) * period_ns * 1ns);
        fail("watchdog: run did not finish");
        $display("BENCH FAIL");
        $finish;
      end
      traffic();
    join_none

    // Both resets at their minimum lengths from power-up. The ring side runs
    // on its own and is awaited by a flag, since Verilator splits this
    // block in the gate-level build and then loses a fork's join.
    ring_up = 1'b0;
    fork
      begin
        repeat (5) @(posedge ring_clk);
        #(1.1 * 1ns);
        ring_rst_n = 1'b1;
        ring_up = 1'b1;
      end
    join_none
    core_reset_release(core_reset_cycles);
    wait (ring_up);
    wait_cycles(2);
    powered_up = 1'b1;

    case (test_name)
      "unit_stride": test_unit_stride();
      "gather": test_gather();
      "narrow_unaligned": test_narrow_unaligned();
      "strided_scatter": begin
        test_strided_scatter();
        test_bank_timing();
      end
      "credits_tags": begin
        test_credits_tags();
        test_round_robin();
        test_kept_bank_turns();
        test_lone_phases();
      end
      "index_stream": test_index_stream();
      "store_order": test_store_order();
      "ring_update": test_ring_update();
      "reset_core": test_reset_core();
      "reset_ring": test_reset_ring();
      "reset_both": test_reset_both();
      "random": test_random();
      "bank_timing": test_bank_timing();
      "round_robin": test_round_robin();
      "window_contention": test_window_contention();
      "kept_bank_spread": test_kept_bank_spread();
      "kept_bank_turns": test_kept_bank_turns();
      "lone_phases": test_lone_phases();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    traffic_on = 1'b0;
    wait_idle(30000);
    check_epoch(1'b0);
    if (requests_seen == 0) begin
      fail("no request seen");
    end
    $display("%0d requests, %0d completions, %0d stale responses dropped, %0d updates, %0d cycles",
             requests_seen, completions_seen, stale_dropped, updates_done, cycle);
    begin
      int used [MAX_VERSIONS];
      string line;
      foreach (used[v]) begin
        used[v] = 0;
      end
      foreach (epoch_commands[i]) begin
        int v;
        v = lowest_version(cmd_versions[epoch_commands[i]], 0);
        if (v >= 0 && cmd_completed[epoch_commands[i]] > 0) begin
          used[v]++;
        end
      end
      line = "commands since the last core reset by settings version:";
      foreach (used[v]) begin
        if (used[v] > 0) begin
          line = {line, $sformatf(" %0d:%0d", v, used[v])};
        end
      end
      $display("%s", line);
    end
    if (errors > 0) begin
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
