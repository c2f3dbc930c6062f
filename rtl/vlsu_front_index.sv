// Index buffers: four memories hold eight vectors of up to 32 words, word w of
// slot s in memory w mod 4, row 8s + w/4. An arriving word waits in the write
// buffer entry of its memory, and each memory takes its waiting word in any
// cycle that the reader leaves it free. The reader serves indexed commands in
// dispatch order and vectors in arrival order, reading words 2k and 2k+1
// together (memories 0 and 1, then 2 and 3) and taking any word that is still
// in the write buffer from there. Word 2k feeds tiles 0 to 3 and word 2k+1
// tiles 4 to 7, two indices each, against a credit counter per tile.
module vlsu_front_index
  import vlsu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic port_enable,
  input  logic scan_en,

  // index port
  input  logic vi_idx_valid,
  input  logic vi_idx_last,
  input  logic [255:0] vi_idx_data,
  output logic vi_idx_ready,

  // indexed commands in dispatch order
  input  logic command_valid,
  input  logic [ELEM_W-1:0] command_last,

  // credits back from the tiles
  input  logic [TILES-1:0] idx_credit,

  // row of sixteen indices, element 16k+j in bit j and bits [32j +: 32]
  output logic [2*TILES-1:0] row_valid,
  output logic [2*TILES*IDX_W-1:0] row_data
);

  localparam int ENTRIES = 4;
  localparam int SLOTS = 8;
  localparam int MEMORIES = 4;
  localparam logic [3:0] TILE_CREDITS = 4'd8;

  // write side state
  logic ready_q;
  logic take;
  logic vector_end;
  logic writing;
  logic writing_next;
  logic [4:0] words_written;
  logic [3:0] vectors_started;
  logic [3:0] vectors_started_next;
  logic [2:0] write_slot;
  logic [4:0] vector_last_word [SLOTS];

  // write buffer
  logic [ENTRIES-1:0] entry_valid;
  logic [ENTRIES-1:0] entry_valid_next;
  logic [ENTRIES-1:0] entry_written;
  logic [255:0] entry_data [ENTRIES];
  logic [2:0] entry_slot [ENTRIES];
  logic [2:0] entry_row [ENTRIES];
  logic [4:0] words_written_next;

  // memory ports
  logic [MEMORIES-1:0] read_use;
  logic [MEMORIES-1:0] write_use;
  logic [255:0] read_data [MEMORIES];

  // reader state
  logic [ELEM_W-1:0] command_queue [2];
  logic command_head;
  logic [1:0] command_count;
  logic [ELEM_W-1:0] last;
  logic [3:0] pair;
  logic [3:0] vectors_read;
  logic final_pair;
  logic need_odd;
  logic [2*TILES-1:0] mask;
  logic started;
  logic current;
  logic [4:0] even_word;
  logic [4:0] odd_word;
  logic even_arrived;
  logic odd_arrived;
  logic even_beyond;
  logic odd_beyond;
  logic [TILES-1:0] tile_wants;
  logic [TILES-1:0] tile_ready;
  logic go;
  logic [3:0] credits [TILES];

  // address stage (drives the memories)
  logic address_valid;
  logic address_upper;
  logic [2:0] address_slot;
  logic [3:0] address_pair;
  logic address_read_even;
  logic address_read_odd;
  // Word 0 of a row is wanted in every row (mask[0] always holds), so the
  // stages carry only the other bits of the mask.
  logic [2*TILES-1:1] address_mask;

  // data stage
  logic data_valid;
  logic data_upper;
  logic data_zero_even;
  logic data_zero_odd;
  logic data_hit_even;
  logic data_hit_odd;
  logic [2*TILES-1:1] data_mask;
  logic hit_even;
  logic hit_odd;
  logic [255:0] even_q;
  logic [255:0] odd_q;
  logic [2*TILES-1:0] row_valid_q;
  logic row_clk;

  // write side

  assign vi_idx_ready = ready_q && port_enable;
  assign take = vi_idx_valid && vi_idx_ready;
  assign vector_end = vi_idx_last || words_written == 5'd31;
  assign write_slot = writing ? vectors_started[2:0] - 3'd1 : vectors_started[2:0];

  assign writing_next = take ? !vector_end : writing;
  assign vectors_started_next = vectors_started + {3'b0, take && !writing};
  assign words_written_next = take ? (vector_end ? 5'd0 : words_written + 5'd1) : words_written;

  // Word w waits in entry w mod 4, the entry of its memory.
  always_comb begin
    entry_valid_next = entry_valid & ~entry_written;
    if (take) begin
      entry_valid_next[words_written[1:0]] = 1'b1;
    end
  end

  // A new vector needs a free slot. A slot is taken from its first word until
  // its command has read it and its last word has arrived. A slot freed in
  // this cycle is seen one cycle late, which costs nothing while slots remain.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      writing <= 1'b0;
      words_written <= '0;
      vectors_started <= '0;
      entry_valid <= '0;
    end else begin
      ready_q <= !entry_valid_next[words_written_next[1:0]]
              && (writing_next || vectors_started_next - vectors_read != 4'd8);
      writing <= writing_next;
      words_written <= words_written_next;
      vectors_started <= vectors_started_next;
      entry_valid <= entry_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (take && vector_end) begin
      vector_last_word[write_slot] <= words_written;
    end
  end

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic load;
    logic entry_clk;

    assign load = take && words_written[1:0] == e;

    vlsu_clock_gate u_gate (
      .clk        (clk),
      .enable     (load),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    logic [255:0] data;
    logic [2:0] slot;
    logic [2:0] row;

    always_ff @(posedge entry_clk) begin
      data <= vi_idx_data;
      slot <= write_slot;
      row <= words_written[4:2];
    end

    assign entry_data[e] = data;
    assign entry_slot[e] = slot;
    assign entry_row[e] = row;
  end

  assign read_use[0] = address_valid && address_read_even && !address_upper;
  assign read_use[1] = address_valid && address_read_odd && !address_upper;
  assign read_use[2] = address_valid && address_read_even && address_upper;
  assign read_use[3] = address_valid && address_read_odd && address_upper;
  assign write_use = entry_valid & ~read_use;
  assign entry_written = write_use;

  for (genvar m = 0; m < MEMORIES; m++) begin : g_memory
    vlsu_index_ram u_ram (
      .clk       (clk),
      .enable    (read_use[m] || write_use[m]),
      .write     (write_use[m]),
      .address   (read_use[m] ? {address_slot, address_pair[3:1]} : {entry_slot[m], entry_row[m]}),
      .write_data(entry_data[m]),
      .read_data (read_data[m])
    );
  end

  // reader

  // At most two indexed commands wait here: tile 0 holds every command's
  // element 0, so it cannot retire an indexed command before its last row
  // has been sent, and it holds at most two commands.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_head <= 1'b0;
      command_count <= '0;
    end else begin
      if (go && final_pair) begin
        command_head <= !command_head;
      end
      command_count <= command_count + {1'b0, command_valid} - {1'b0, go && final_pair};
    end
  end

  always_ff @(posedge clk) begin
    if (command_valid) begin
      command_queue[command_head ^ command_count[0]] <= command_last;
    end
  end

  assign last = command_queue[command_head];
  assign final_pair = pair == last[7:4];
  assign need_odd = !final_pair || last[3];

  always_comb begin
    for (int j = 0; j < 2 * TILES; j++) begin
      mask[j] = !final_pair || 4'(j) <= last[3:0];
    end
  end

  // word availability in the command's vector
  assign even_word = {pair, 1'b0};
  assign odd_word = {pair, 1'b1};
  assign started = vectors_read != vectors_started;
  assign current = writing && vectors_read == vectors_started - 4'd1;
  assign even_arrived = started && (!current || even_word < words_written);
  assign odd_arrived = started && (!current || odd_word < words_written);
  assign even_beyond = !current && even_word > vector_last_word[vectors_read[2:0]];
  assign odd_beyond = !current && odd_word > vector_last_word[vectors_read[2:0]];

  for (genvar t = 0; t < TILES; t++) begin : g_credit
    assign tile_wants[t] = |mask[2*t +: 2];
    assign tile_ready[t] = !tile_wants[t] || credits[t] != 4'd0 || idx_credit[t];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credits[t] <= TILE_CREDITS;
      end else begin
        credits[t] <= credits[t] - {3'b0, go && tile_wants[t]} + {3'b0, idx_credit[t]};
      end
    end
  end

  assign go = command_count != 2'd0 && even_arrived && (!need_odd || odd_arrived) && (&tile_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair <= '0;
      vectors_read <= '0;
      address_valid <= 1'b0;
    end else begin
      if (go) begin
        pair <= final_pair ? 4'd0 : pair + 4'd1;
      end
      if (go && final_pair) begin
        vectors_read <= vectors_read + 4'd1;
      end
      address_valid <= go;
    end
  end

  always_ff @(posedge clk) begin
    if (go) begin
      address_upper <= pair[0];
      address_slot <= vectors_read[2:0];
      address_pair <= pair;
      address_read_even <= !even_beyond;
      address_read_odd <= need_odd && !odd_beyond;
      address_mask <= mask[2*TILES-1:1];
    end
  end

  // Bypass of words that are still in the write buffer. Word 2k waits in
  // entry 0 or 2 and word 2k+1 in entry 1 or 3, by the parity of k. A
  // matching entry stays put until the end of the next cycle, because its
  // memory is being read in this one.
  logic [1:0] even_entry;
  logic [1:0] odd_entry;

  assign even_entry = {address_upper, 1'b0};
  assign odd_entry = {address_upper, 1'b1};
  assign hit_even = entry_valid[even_entry] && entry_slot[even_entry] == address_slot
                 && entry_row[even_entry] == address_pair[3:1];
  assign hit_odd = entry_valid[odd_entry] && entry_slot[odd_entry] == address_slot
                && entry_row[odd_entry] == address_pair[3:1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_valid <= 1'b0;
    end else begin
      data_valid <= address_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (address_valid) begin
      data_upper <= address_upper;
      data_zero_even <= !address_read_even;
      data_zero_odd <= !address_read_odd;
      data_hit_even <= hit_even;
      data_hit_odd <= hit_odd;
      data_mask <= address_mask;
    end
  end

  // Row registers beside the memories: even words in the north corner for
  // tiles 0 to 3, odd words in the south corner for tiles 4 to 7.

  vlsu_clock_gate u_row_gate (
    .clk        (clk),
    .enable     (data_valid),
    .test_enable(scan_en),
    .gated_clk  (row_clk)
  );

  always_ff @(posedge row_clk) begin
    if (data_zero_even) begin
      even_q <= '0;
    end else if (data_hit_even) begin
      even_q <= data_upper ? entry_data[2] : entry_data[0];
    end else begin
      even_q <= data_upper ? read_data[2] : read_data[0];
    end
    if (data_zero_odd) begin
      odd_q <= '0;
    end else if (data_hit_odd) begin
      odd_q <= data_upper ? entry_data[3] : entry_data[1];
    end else begin
      odd_q <= data_upper ? read_data[3] : read_data[1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_valid_q <= '0;
    end else begin
      row_valid_q <= data_valid ? {data_mask, 1'b1} : '0;
    end
  end

  assign row_valid = row_valid_q;
  assign row_data = {odd_q, even_q};

endmodule
