// Completion pipeline from the tracking memories at the east end to the
// completion outputs at the west edge. Stage 0 registers the memory read data
// beside the memories, stage 1 stands in the middle of the spine and stage 2
// drives the cp_* pins, so no leg is longer than about 250 um.
module vlsu_completion_pipe
  import vlsu_pkg::*;
#(
  parameter int STAGES = 3
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [CHANNELS-1:0] read_valid,
  // Row bits 45:27 are written as zero and are not carried.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [CHANNELS*$bits(track_entry_t)-1:0] read_entry,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] cp_valid,
  output logic [15:0] cp_store,
  output logic [16*VREG_W-1:0] cp_vreg,
  output logic [16*ELEM_W-1:0] cp_elem,
  output logic [16*TAG_W-1:0] cp_tag,
  output logic [16*2-1:0] cp_size,
  output logic [16*3-1:0] cp_offset
);

  // low bits of a tracking row
  typedef struct packed {
    logic store;
    logic [2:0] offset;
    logic [1:0] size;
    logic [ELEM_W-1:0] elem;
    logic [VREG_W-1:0] vreg;
    logic [TAG_W-1:0] tag;
  } completion_t;

  localparam int ENTRY_W = $bits(track_entry_t);

  logic [CHANNELS-1:0] valid [STAGES+1];
  completion_t fields [STAGES+1][CHANNELS];

  // memory read data
  assign valid[0] = read_valid;

  for (genvar c = 0; c < CHANNELS; c++) begin : g_read
    assign fields[0][c] = completion_t'(read_entry[c*ENTRY_W +: $bits(completion_t)]);
  end

  // register stages
  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    logic [CHANNELS-1:0] valid_held;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_held <= '0;
      end else begin
        valid_held <= valid[s];
      end
    end

    assign valid[s+1] = valid_held;

    for (genvar c = 0; c < CHANNELS; c++) begin : g_lane
      logic gated_clk;
      completion_t held;

      vlsu_clock_gate u_gate (
        .clk        (clk),
        .enable     (valid[s][c]),
        .test_enable(scan_en),
        .gated_clk  (gated_clk)
      );

      // The kit's scan flops have only an inverted output, so odd stages hold
      // their fields inverted. A flop then feeds the next stage straight from
      // that output, and only the last stage needs inverters.
      if (s % 2 == 1) begin : g_inverted
        always_ff @(posedge gated_clk) begin
          held <= ~fields[s][c];
        end

        assign fields[s+1][c] = ~held;
      end else begin : g_true
        always_ff @(posedge gated_clk) begin
          held <= fields[s][c];
        end

        assign fields[s+1][c] = held;
      end
    end
  end

  // completion outputs
  assign cp_valid = valid[STAGES];

  for (genvar c = 0; c < CHANNELS; c++) begin : g_lane
    completion_t completion;

    assign completion = fields[STAGES][c];
    assign cp_store[c] = completion.store;
    assign cp_vreg[c*VREG_W +: VREG_W] = completion.vreg;
    assign cp_elem[c*ELEM_W +: ELEM_W] = completion.elem;
    assign cp_tag[c*TAG_W +: TAG_W] = completion.tag;
    assign cp_size[c*2 +: 2] = completion.size;
    assign cp_offset[c*3 +: 3] = completion.offset;
  end

endmodule
