// Free list of the 32 tracking tags of one channel.
// The list is updated from the registered grant, one cycle after the decision,
// so the grant path ends at the arbiter's winner registers. Both outcomes of
// that grant (the next tag with and without it) are prepared a cycle ahead and
// selected by the registered grant, which keeps tag_free and the tag order
// exact. A released tag can be allocated in the next cycle.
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

  // free_kept still holds the tag of last cycle's grant, which is allocated_tag.
  logic [TRACK_DEPTH-1:0] free_kept;
  logic [TRACK_TAG_W-1:0] taken_tag;
  logic [TRACK_TAG_W-1:0] kept_tag;
  logic taken_any;
  logic kept_any;

  logic [TRACK_DEPTH-1:0] allocated_one_hot;
  logic [TRACK_DEPTH-1:0] free;
  logic [TRACK_TAG_W-1:0] next_tag;
  logic [TRACK_DEPTH-1:0] next_one_hot;
  logic [TRACK_DEPTH-1:0] released;
  logic [TRACK_DEPTH-1:0] taken;

  always_comb begin
    allocated_one_hot = '0;
    allocated_one_hot[allocated_tag] = allocate;
    released = '0;
    released[release_tag] = release_valid;
  end

  // this cycle's list and next tag
  assign free = free_kept & ~allocated_one_hot;
  assign next_tag = allocate ? taken_tag : kept_tag;
  assign tag_free = allocate ? taken_any : kept_any;

  always_comb begin
    next_one_hot = '0;
    next_one_hot[next_tag] = tag_free;
  end

  // next tag if this cycle grants
  assign taken = (free & ~next_one_hot) | released;

  // Without a grant the next tag stays, unless the list was empty and the
  // released tag is the only one.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_kept <= '1;
      kept_tag <= '0;
      kept_any <= 1'b1;
    end else begin
      free_kept <= free | released;
      kept_tag <= tag_free ? next_tag : release_tag;
      kept_any <= tag_free | release_valid;
    end
  end

  always_ff @(posedge clk) begin
    taken_tag <= encode(lowest(taken));
    taken_any <= |taken;
    allocated_tag <= next_tag;
  end

  assign all_free = &free;

endmodule
