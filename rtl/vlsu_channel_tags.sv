// Free list of the 32 tracking tags of one channel.
// The tag for the next allocation is picked one cycle ahead and held in
// next_tag, so an allocation costs the arbiter only a select between the kept
// tag and a precomputed pick. A released tag can be allocated in the next cycle.
module vlsu_channel_tags
  import vlsu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic allocate,
  input  logic release_valid,
  input  logic [TRACK_TAG_W-1:0] release_tag,
  output logic tag_free,
  output logic [TRACK_TAG_W-1:0] allocated_tag,
  output logic all_free
);

  function automatic logic [TRACK_DEPTH-1:0] lowest(input logic [TRACK_DEPTH-1:0] bits);
    logic [TRACK_DEPTH-1:0] seen;
    seen = bits << 1;
    for (int shift = 1; shift < TRACK_DEPTH; shift = shift * 2) begin
      seen = seen | (seen << shift);
    end
    return bits & ~seen;
  endfunction

  function automatic logic [TRACK_TAG_W-1:0] encode(input logic [TRACK_DEPTH-1:0] one_hot);
    logic [TRACK_TAG_W-1:0] index;
    index = '0;
    for (int t = 0; t < TRACK_DEPTH; t++) begin
      index = index | ({TRACK_TAG_W{one_hot[t]}} & TRACK_TAG_W'(t));
    end
    return index;
  endfunction

  logic [TRACK_DEPTH-1:0] free;
  logic [TRACK_TAG_W-1:0] next_tag;
  logic [TRACK_DEPTH-1:0] next_one_hot;

  // next tag with and without this cycle's allocation
  logic [TRACK_DEPTH-1:0] released;
  logic [TRACK_DEPTH-1:0] kept;
  logic [TRACK_DEPTH-1:0] taken;
  logic [TRACK_DEPTH-1:0] taken_pick;
  logic [TRACK_TAG_W-1:0] kept_tag;

  always_comb begin
    next_one_hot = '0;
    next_one_hot[next_tag] = tag_free;
    released = '0;
    released[release_tag] = release_valid;
  end

  // Without an allocation the held tag stays free and stays next, unless the
  // list was empty and the released tag is the only one.
  assign kept = free | released;
  assign kept_tag = tag_free ? next_tag : release_tag;
  assign taken = (free & ~next_one_hot) | released;
  assign taken_pick = lowest(taken);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free <= '1;
      next_tag <= '0;
      tag_free <= 1'b1;
    end else if (allocate) begin
      free <= taken;
      next_tag <= encode(taken_pick);
      tag_free <= |taken;
    end else begin
      free <= kept;
      next_tag <= kept_tag;
      tag_free <= tag_free | release_valid;
    end
  end

  always_ff @(posedge clk) begin
    allocated_tag <= next_tag;
  end

  assign all_free = &free;

endmodule
