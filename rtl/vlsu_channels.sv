// Channel side of the spine: sixteen channel arbiters with their bank timers,
// credits and tag free lists, the staging registers and crossbar, the sixteen
// east-edge ports with their tracking memories, and the completion pipeline.
// A request is arbitrated in cycle A, crosses in cycle G and is on ch_req_* in
// the cycle after. A returned tag reaches cp_* five cycles after ch_rsp_valid.
// Channel and bank are decoded once per requester here, so each arbiter gets
// only its own channel bit of every request.
module vlsu_channels
  import vlsu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // tile requests and grants
  input  logic [REQUESTERS-1:0] req_valid,
  input  logic [REQUESTERS*TILE_REQ_W-1:0] req,
  output logic [REQUESTERS-1:0] grant,
  output logic [CHANNELS*BANKS-1:0] bank_busy,

  // command slots and settings
  input  logic [4*16-1:0] cmd_info,
  input  logic [BUSY_W-1:0] load_busy,
  input  logic [BUSY_W-1:0] store_busy,
  output logic tags_idle,

  // channel pins
  output logic [15:0] ch_req_valid,
  output logic [16*48-1:0] ch_req_data,
  input  logic [15:0] ch_rsp_valid,
  input  logic [16*TRACK_TAG_W-1:0] ch_rsp_tag,
  input  logic [15:0] ch_credit,

  // completion pins
  output logic [15:0] cp_valid,
  output logic [15:0] cp_store,
  output logic [16*VREG_W-1:0] cp_vreg,
  output logic [16*ELEM_W-1:0] cp_elem,
  output logic [16*TAG_W-1:0] cp_tag,
  output logic [16*2-1:0] cp_size,
  output logic [16*3-1:0] cp_offset
);

  localparam int PAYLOAD_W = CID_W + ELEM_W + ADDR_W;
  localparam int INFO_W = 16;
  localparam int REQUEST_W = $bits(channel_request_t);
  localparam int ENTRY_W = $bits(track_entry_t);

  // requester decode
  logic [REQUESTERS*BANKS-1:0] request_bank;
  logic [REQUESTERS-1:0] request_store;
  logic [REQUESTERS*BANKS-1:0] request_claims;
  logic [CHANNELS*REQUESTERS-1:0] request_hit;
  logic [REQUESTERS*PAYLOAD_W-1:0] payload;

  for (genvar r = 0; r < REQUESTERS; r++) begin : g_requester
    tile_request_t request;
    logic [CHANNELS-1:0] channel_select;

    assign request = tile_request_t'(req[r*TILE_REQ_W +: TILE_REQ_W]);
    assign channel_select = req_valid[r] ? (CHANNELS'(1) << request.channel) : '0;
    assign request_bank[r*BANKS +: BANKS] = BANKS'(1) << request.bank;
    assign request_store[r] = cmd_info[request.cid*INFO_W + INFO_W - 1];
    // Banks that an arbiter reports busy for a cycle when this request is
    // eligible, shared by all sixteen arbiters.
    assign request_claims[r*BANKS +: BANKS] = (request_store[r] ? store_busy > 4'd2 : load_busy > 4'd2)
                                            ? request_bank[r*BANKS +: BANKS] : '0;
    assign payload[r*PAYLOAD_W +: PAYLOAD_W] = {request.cid, request.elem, request.addr};

    for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
      assign request_hit[c*REQUESTERS + r] = channel_select[c];
    end
  end

  // staging and crossbar
  logic [REQUESTERS*PAYLOAD_W-1:0] staged;
  logic [CHANNELS*REQUESTERS-1:0] winner;
  logic [CHANNELS*ADDR_W-1:0] channel_addr;
  logic [CHANNELS*ELEM_W-1:0] channel_elem;
  logic [CHANNELS*INFO_W-1:0] channel_info;

  vlsu_channel_staging #(
    .PAYLOAD_W(PAYLOAD_W)
  ) u_staging (
    .clk      (clk),
    .scan_en  (scan_en),
    .req_valid(req_valid),
    .payload  (payload),
    .staged   (staged)
  );

  vlsu_channel_crossbar #(
    .PAYLOAD_W(PAYLOAD_W),
    .INFO_W   (INFO_W)
  ) u_crossbar (
    .winner  (winner),
    .staged  (staged),
    .cmd_info(cmd_info),
    .addr    (channel_addr),
    .elem    (channel_elem),
    .info    (channel_info)
  );

  // arbiters and free lists
  logic [CHANNELS*REQUESTERS-1:0] win;
  logic [CHANNELS-1:0] winner_valid;
  logic [CHANNELS-1:0] credit_return;
  logic [CHANNELS-1:0] release_valid;
  logic [CHANNELS*TRACK_TAG_W-1:0] release_tag;
  logic [CHANNELS*TRACK_TAG_W-1:0] allocated_tag;
  logic [CHANNELS-1:0] all_free;

  for (genvar c = 0; c < CHANNELS; c++) begin : g_arbiter
    logic tag_free;

    vlsu_channel_arbiter u_arbiter (
      .clk          (clk),
      .rst_n        (rst_n),
      .request_hit  (request_hit[c*REQUESTERS +: REQUESTERS]),
      .request_bank (request_bank),
      .request_claims(request_claims),
      .request_store(request_store),
      .load_busy    (load_busy),
      .store_busy   (store_busy),
      .credit_return(credit_return[c]),
      .tag_free     (tag_free),
      .win          (win[c*REQUESTERS +: REQUESTERS]),
      .winner       (winner[c*REQUESTERS +: REQUESTERS]),
      .winner_valid (winner_valid[c]),
      .bank_busy    (bank_busy[c*BANKS +: BANKS])
    );

    vlsu_channel_tags u_tags (
      .clk          (clk),
      .rst_n        (rst_n),
      .allocate     (winner_valid[c]),
      .release_valid(release_valid[c]),
      .release_tag  (release_tag[c*TRACK_TAG_W +: TRACK_TAG_W]),
      .tag_free     (tag_free),
      .allocated_tag(allocated_tag[c*TRACK_TAG_W +: TRACK_TAG_W]),
      .all_free     (all_free[c])
    );
  end

  // Each request names one channel, so at most one arbiter grants a requester.
  logic [REQUESTERS-1:0] grant_next;

  always_comb begin
    grant_next = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      grant_next = grant_next | win[c*REQUESTERS +: REQUESTERS];
    end
  end

  always_ff @(posedge clk) begin
    grant <= grant_next;
  end

  // Nothing granted in the previous cycle is missing from all_free, so idle
  // needs only the free lists and the requests now at the arbiters.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tags_idle <= 1'b0;
    end else begin
      tags_idle <= (&all_free) & ~(|req_valid);
    end
  end

  // channel ports
  logic [CHANNELS*ENTRY_W-1:0] read_entry;

  for (genvar c = 0; c < CHANNELS; c++) begin : g_port
    logic [ADDR_W-1:0] addr;
    logic [ELEM_W-1:0] elem;
    logic [INFO_W-1:0] info;
    channel_request_t channel_request;
    track_entry_t entry;

    assign addr = channel_addr[c*ADDR_W +: ADDR_W];
    assign elem = channel_elem[c*ELEM_W +: ELEM_W];
    assign info = channel_info[c*INFO_W +: INFO_W];

    assign channel_request.store = info[15];
    assign channel_request.size = info[14:13];
    assign channel_request.tag = allocated_tag[c*TRACK_TAG_W +: TRACK_TAG_W];
    assign channel_request.addr = addr;

    assign entry.unused = '0;
    assign entry.store = info[15];
    assign entry.offset = addr[2:0];
    assign entry.size = info[14:13];
    assign entry.elem = elem;
    assign entry.vreg = info[12:8];
    assign entry.tag = info[7:0];

    vlsu_channel_port u_port (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .request_valid(winner_valid[c]),
      .request      (channel_request),
      .entry        (entry),
      .ch_req_valid (ch_req_valid[c]),
      .ch_req_data  (ch_req_data[c*REQUEST_W +: REQUEST_W]),
      .ch_rsp_valid (ch_rsp_valid[c]),
      .ch_rsp_tag   (ch_rsp_tag[c*TRACK_TAG_W +: TRACK_TAG_W]),
      .ch_credit    (ch_credit[c]),
      .credit_return(credit_return[c]),
      .release_valid(release_valid[c]),
      .release_tag  (release_tag[c*TRACK_TAG_W +: TRACK_TAG_W]),
      .read_entry   (read_entry[c*ENTRY_W +: ENTRY_W])
    );
  end

  // completions
  vlsu_completion_pipe u_completion (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .read_valid(release_valid),
    .read_entry(read_entry),
    .cp_valid  (cp_valid),
    .cp_store  (cp_store),
    .cp_vreg   (cp_vreg),
    .cp_elem   (cp_elem),
    .cp_tag    (cp_tag),
    .cp_size   (cp_size),
    .cp_offset (cp_offset)
  );

endmodule
