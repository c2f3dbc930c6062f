// East-edge port of one channel: request register, tracking memory and return path.
// A granted request is written into the tracking memory at its tag in the cycle
// it enters the request register. A returned tag is registered and read in the
// next cycle, and its check against the outstanding bits decides whether that
// read releases the tag.
module vlsu_channel_port
  import vlsu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // granted request from the crossbar
  input  logic request_valid,
  input  logic [$bits(channel_request_t)-1:0] request,
  input  logic [$bits(track_entry_t)-1:0] entry,

  // channel pins
  output logic ch_req_valid,
  output logic [$bits(channel_request_t)-1:0] ch_req_data,
  input  logic ch_rsp_valid,
  input  logic [TRACK_TAG_W-1:0] ch_rsp_tag,
  input  logic ch_credit,

  // to the arbiter and the free list
  output logic credit_return,
  output logic release_valid,
  output logic [TRACK_TAG_W-1:0] release_tag,

  // tracking row, valid in the cycle after release_valid
  output logic [$bits(track_entry_t)-1:0] read_entry
);

  // request register
  logic request_clk;

  vlsu_clock_gate u_request_gate (
    .clk        (clk),
    .enable     (request_valid),
    .test_enable(scan_en),
    .gated_clk  (request_clk)
  );

  always_ff @(posedge request_clk) begin
    ch_req_data <= request;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ch_req_valid <= 1'b0;
    end else begin
      ch_req_valid <= request_valid;
    end
  end

  // The return register leaves reset with the rest of the spine, on the third
  // clk edge after the top's rst_n rises, so it first samples the pins on the
  // fourth.
  logic response_valid;
  logic [TRACK_TAG_W-1:0] response_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_valid <= 1'b0;
      credit_return <= 1'b0;
    end else begin
      response_valid <= ch_rsp_valid;
      credit_return <= ch_credit;
    end
  end

  always_ff @(posedge clk) begin
    response_tag <= ch_rsp_tag;
  end

  // Outstanding bits are set from the request register, so a tag counts as
  // outstanding from the cycle its request is on the pins.
  logic [TRACK_DEPTH-1:0] outstanding;
  logic [TRACK_TAG_W-1:0] placed_tag;
  logic response_hit;
  logic [TRACK_DEPTH-1:0] placed_bit;
  logic [TRACK_DEPTH-1:0] returned_bit;

  assign placed_tag = ch_req_data[ADDR_W +: TRACK_TAG_W];
  assign response_hit = response_valid & outstanding[response_tag];

  always_comb begin
    placed_bit = '0;
    placed_bit[placed_tag] = ch_req_valid;
    returned_bit = '0;
    returned_bit[response_tag] = response_valid;
  end

  // A tag on the pins came from the free list, so it was not outstanding
  // before. The placed bit therefore wins over a return to the same tag,
  // and the clear needs no hit check: a return that misses clears a bit that
  // is already low.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
    end else begin
      outstanding <= placed_bit | (outstanding & ~returned_bit);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_valid <= 1'b0;
    end else begin
      release_valid <= response_hit;
    end
  end

  always_ff @(posedge clk) begin
    release_tag <= response_tag;
  end

  // tracking memory
  // Every returned tag is read, hit or not, so the memory's read enable comes
  // straight from the return register rather than through the outstanding
  // select. A read that misses is never used, because release_valid stays low.
  vlsu_track_ram u_track_ram (
    .clk          (clk),
    .write_enable (request_valid),
    .write_address(request[ADDR_W +: TRACK_TAG_W]),
    .write_data   (entry),
    .read_enable  (response_valid),
    .read_address (response_tag),
    .read_data    (read_entry)
  );

endmodule
