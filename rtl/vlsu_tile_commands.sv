// Command slots, element groups and completion
//
// Two slots hold the commands this tile has taken and not yet completed. The
// oldest slot with elements left forms one group of LANES consecutive tile
// elements per cycle into the group register, together with the group's
// indices and the origin (base plus 2*tile_id strides), and the group then
// moves on to the lanes. cmd_done pulses when every element of the oldest slot
// has left the group register, the lanes and the window, and frees the slot.
module vlsu_tile_commands
  import vlsu_pkg::*;
#(
  parameter int LANES = 4,
  localparam int POPS = (LANES + 1) / 2,
  localparam int POP_W = $clog2(POPS + 1)
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [2:0] tile_id,

  // registered command
  input  logic cmd_valid,
  input  logic [CID_W-1:0] cmd_cid,
  input  logic [1:0] cmd_mode,
  input  logic [1:0] cmd_size,
  input  logic [ELEM_W-1:0] cmd_last,
  input  logic [STRIDE_W-1:0] cmd_stride,
  input  logic [ADDR_W-1:0] cmd_base,
  output logic cmd_done,

  // lanes
  input  logic accept,
  output logic [LANES-1:0] lane_valid,
  output logic [LANES-1:0] lane_load,
  output logic lane_from_origin,
  output logic [LANES-1:0] lane_add_stride,
  output logic [LANES-1:0] lane_subtract_stride,
  output logic [ADDR_W-1:0] lane_origin,
  output logic [LANES-1:0][ADDR_W-1:0] lane_operand,
  output logic [STRIDE_W-1:0] lane_stride,
  output logic [4:0] group_number,
  output logic group_slot,

  // index FIFO
  input  logic [3:0] index_count,
  input  logic [2*IDX_W-1:0] index_head,
  input  logic [2*IDX_W-1:0] index_next,
  output logic [POP_W-1:0] index_pop,

  // window
  input  logic [1:0] window_pending,
  output logic [1:0][CID_W-1:0] slot_cid
);

  // Distance in elements from a lane's element to its next one, 16*a + b,
  // given as a = 2 (long) or 1 and b = +1, 0 or -1, for an even and an odd
  // current element.
  localparam logic EVEN_LONG = (LANES / 2) == 2;
  localparam logic EVEN_ADD = (LANES % 2) == 1;
  localparam logic ODD_LONG = ((LANES + 1) / 2) == 2;
  localparam logic ODD_SUBTRACT = (LANES % 2) == 1;

  logic setup_indexed;
  logic [STRIDE_W-1:0] setup_stride;
  logic first_in_block;
  logic second_in_block;
  logic [5:0] setup_count;
  logic [2:0][STRIDE_W-1:0] tile_stride;
  logic [ADDR_W-1:0] strided_offset;
  logic [ADDR_W-1:0] setup_offset;

  logic write_slot;
  logic form_slot;
  logic done_slot;
  logic [1:0] slot_write;
  logic [1:0] slot_held;
  logic [1:0] slot_formed;
  logic [1:0][5:0] slot_remaining;
  logic [1:0][ADDR_W-1:0] slot_base;
  logic [1:0][ADDR_W-1:0] slot_offset;
  logic [1:0][STRIDE_W-1:0] slot_stride;
  logic [1:0][1:0] slot_size;
  logic [1:0] slot_indexed;

  logic [5:0] next_number;
  logic [5:0] remaining;
  logic form_last;
  logic form_indexed;
  logic [STRIDE_W-1:0] form_stride;
  logic [1:0] form_size;
  logic [2:0] group_size;
  logic [LANES-1:0] next_valid;
  logic index_half;
  logic [2:0] index_span;
  logic [1:0] index_needed;
  logic [POP_W-1:0] index_used;
  logic index_ready;
  logic form_ready;
  logic group_free;
  logic load;
  logic [3:0][IDX_W-1:0] index_words;

  logic [LANES-1:0] group_valid;
  logic group_load_clk;
  logic form_slot_q;
  logic [4:0] form_number_q;
  logic form_start;
  logic form_from_origin_q;
  logic [ADDR_W-1:0] form_origin_q;
  logic [STRIDE_W-1:0] form_stride_q;
  logic [LANES-1:0][ADDR_W-1:0] form_operand_q;
  logic [LANES-1:0] form_add_q;
  logic [LANES-1:0] form_subtract_q;
  logic lane_group_enable;
  logic lane_group_clk;

  logic [1:0] group_pending;
  logic [1:0] lane_pending;
  logic complete;

  // stride in bytes, so unit-stride steps by the element size
  assign setup_indexed = cmd_mode == MODE_INDEXED;

  always_comb begin
    if (setup_indexed) begin
      setup_stride = '0;
    end else if (cmd_mode == MODE_STRIDED) begin
      setup_stride = cmd_stride;
    end else begin
      setup_stride = STRIDE_W'(1) << cmd_size;
    end
  end

  // tile elements, two per full block of 16 and those of the last block
  assign first_in_block = cmd_last[3:0] >= {tile_id, 1'b0};
  assign second_in_block = cmd_last[3:0] >= {tile_id, 1'b1};
  assign setup_count = {1'b0, cmd_last[7:4], 1'b0} + 6'(first_in_block) + 6'(second_in_block);

  // 2*tile_id strides, the distance from the base to the tile's element 0.
  // The sum is taken from the command stride before the mode select, which
  // keeps the select off the carry chain.
  assign tile_stride[0] = tile_id[0] ? cmd_stride << 1 : '0;
  assign tile_stride[1] = tile_id[1] ? cmd_stride << 2 : '0;
  assign tile_stride[2] = tile_id[2] ? cmd_stride << 3 : '0;
  assign strided_offset = tile_stride[0] + tile_stride[1] + tile_stride[2];

  always_comb begin
    if (setup_indexed) begin
      setup_offset = '0;
    end else if (cmd_mode == MODE_STRIDED) begin
      setup_offset = strided_offset;
    end else begin
      setup_offset = ADDR_W'({tile_id, 1'b0}) << cmd_size;
    end
  end

  // slots
  for (genvar s = 0; s < 2; s++) begin : g_slot
    logic gated_clk;
    logic [ADDR_W-1:0] base;
    logic [ADDR_W-1:0] offset;
    logic [STRIDE_W-1:0] stride;
    logic [1:0] size;
    logic indexed;
    logic [CID_W-1:0] cid;

    assign slot_write[s] = cmd_valid && (write_slot == 1'(s));

    vlsu_clock_gate u_gate (
      .clk        (clk),
      .enable     (slot_write[s]),
      .test_enable(scan_en),
      .gated_clk  (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      base <= cmd_base;
      offset <= setup_offset;
      stride <= setup_stride;
      size <= cmd_size;
      indexed <= setup_indexed;
      cid <= cmd_cid;
    end

    assign slot_base[s] = base;
    assign slot_offset[s] = offset;
    assign slot_stride[s] = stride;
    assign slot_size[s] = size;
    assign slot_indexed[s] = indexed;
    assign slot_cid[s] = cid;
  end

  // next group of the forming slot
  assign remaining = slot_remaining[form_slot];
  assign form_last = remaining <= 6'(LANES);
  assign form_indexed = slot_indexed[form_slot];
  assign group_size = form_last ? remaining[2:0] : 3'(LANES);

  for (genvar l = 0; l < LANES; l++) begin : g_next
    assign next_valid[l] = remaining > 6'(l);
  end

  // index entries needed by the group and entries used up by it
  assign index_span = 3'(index_half) + group_size;
  assign index_needed = 2'((index_span + 3'd1) >> 1);
  assign index_used = form_last ? POP_W'(index_needed) : POP_W'(index_span >> 1);
  assign index_ready = !form_indexed || (index_count >= 4'(index_needed));
  assign form_ready = slot_held[form_slot] && !slot_formed[form_slot] && index_ready;

  // The group register is free when empty or when its group moves on.
  assign group_free = !(|group_valid) || accept;
  assign load = group_free && form_ready;
  assign index_pop = (load && form_indexed) ? index_used : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      form_slot <= 1'b0;
      next_number <= '0;
    end else if (load) begin
      if (form_last) begin
        form_slot <= !form_slot;
        next_number <= '0;
      end else begin
        next_number <= next_number + 6'(LANES);
      end
    end
  end

  // An odd lane count lets a group end halfway through an index entry.
  if ((LANES % 2) == 1) begin : g_half
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        index_half <= 1'b0;
      end else if (load && form_indexed) begin
        index_half <= !form_last && index_span[0];
      end
    end
  end else begin : g_whole
    assign index_half = 1'b0;
  end

  assign form_stride = slot_stride[form_slot];
  assign form_size = slot_size[form_slot];

  // group register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_valid <= '0;
    end else if (load) begin
      group_valid <= next_valid;
    end else if (accept) begin
      group_valid <= '0;
    end
  end

  vlsu_clock_gate u_group_gate (
    .clk        (clk),
    .enable     (load),
    .test_enable(scan_en),
    .gated_clk  (group_load_clk)
  );

  always_ff @(posedge group_load_clk) begin
    form_slot_q <= form_slot;
    form_number_q <= next_number[4:0];
    form_from_origin_q <= form_start || form_indexed;
    form_origin_q <= slot_base[form_slot] + slot_offset[form_slot];
    form_stride_q <= form_stride;
  end

  // Operands of every lane, prepared for the move into the lanes. A step
  // starts from the lane's element now ahead of the group, LANES elements back.
  assign form_start = (next_number == '0) && !form_indexed;
  assign index_words = {index_next, index_head};

  for (genvar l = 0; l < LANES; l++) begin : g_operand
    localparam logic OFFSET_SIXTEEN = l >= 2;
    localparam logic OFFSET_ONE = (l % 2) == 1;
    localparam logic STEP_PARITY = ((LANES + l) % 2) == 1;

    logic gate_enable;
    logic gated_clk;
    logic odd;
    logic [ADDR_W-1:0] operand;
    logic add_stride;
    logic subtract_stride;
    logic [ADDR_W-1:0] operand_q;
    logic add_q;
    logic subtract_q;

    assign odd = next_number[0] ^ STEP_PARITY;

    // first element of lane l is 16*(l>>1) + (l&1) strides past the origin
    always_comb begin
      add_stride = 1'b0;
      subtract_stride = 1'b0;
      if (form_indexed) begin
        operand = ADDR_W'(index_words[2'(index_half) + 2'(l)]) << form_size;
      end else if (form_start) begin
        if (OFFSET_SIXTEEN) begin
          operand = form_stride << 4;
          add_stride = OFFSET_ONE;
        end else begin
          operand = OFFSET_ONE ? form_stride : '0;
        end
      end else if (odd) begin
        operand = ODD_LONG ? form_stride << 5 : form_stride << 4;
        subtract_stride = ODD_SUBTRACT;
      end else begin
        operand = EVEN_LONG ? form_stride << 5 : form_stride << 4;
        add_stride = EVEN_ADD;
      end
    end

    assign gate_enable = load && next_valid[l];

    vlsu_clock_gate u_gate (
      .clk        (clk),
      .enable     (gate_enable),
      .test_enable(scan_en),
      .gated_clk  (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      operand_q <= operand;
      add_q <= add_stride;
      subtract_q <= subtract_stride;
    end

    assign form_operand_q[l] = operand_q;
    assign form_add_q[l] = add_q;
    assign form_subtract_q[l] = subtract_q;
    assign lane_load[l] = accept && group_valid[l];
  end

  // lane controls
  assign lane_from_origin = form_from_origin_q;
  assign lane_origin = form_origin_q;
  assign lane_operand = form_operand_q;
  assign lane_add_stride = form_add_q;
  assign lane_subtract_stride = form_subtract_q;
  assign lane_stride = form_stride_q;

  // lane group
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid <= '0;
    end else if (accept) begin
      lane_valid <= group_valid;
    end
  end

  assign lane_group_enable = accept && (|group_valid);

  vlsu_clock_gate u_lane_group_gate (
    .clk        (clk),
    .enable     (lane_group_enable),
    .test_enable(scan_en),
    .gated_clk  (lane_group_clk)
  );

  always_ff @(posedge lane_group_clk) begin
    group_number <= form_number_q;
    group_slot <= form_slot_q;
  end

  // completion of the oldest slot
  assign group_pending[0] = (|group_valid) && !form_slot_q;
  assign group_pending[1] = (|group_valid) && form_slot_q;
  assign lane_pending[0] = (|lane_valid) && !group_slot;
  assign lane_pending[1] = (|lane_valid) && group_slot;
  assign complete = slot_held[done_slot] && slot_formed[done_slot] && !group_pending[done_slot] && !lane_pending[done_slot] && !window_pending[done_slot];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= 1'b0;
      done_slot <= 1'b0;
      cmd_done <= 1'b0;
    end else begin
      write_slot <= write_slot ^ cmd_valid;
      done_slot <= done_slot ^ complete;
      cmd_done <= complete;
    end
  end

  // slot state, the element count counting down as groups form
  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (!rst_n) begin
        slot_held[s] <= 1'b0;
        slot_formed[s] <= 1'b0;
      end else if (slot_write[s]) begin
        slot_held[s] <= 1'b1;
        slot_formed[s] <= 1'b0;
      end else begin
        if (complete && (done_slot == 1'(s))) begin
          slot_held[s] <= 1'b0;
        end
        if (load && form_last && (form_slot == 1'(s))) begin
          slot_formed[s] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (slot_write[s]) begin
        slot_remaining[s] <= setup_count;
      end else if (load && (form_slot == 1'(s))) begin
        slot_remaining[s] <= remaining - 6'(LANES);
      end
    end
  end

endmodule
