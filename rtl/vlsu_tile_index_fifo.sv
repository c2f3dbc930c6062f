// Index FIFO: eight pairs of indices in element order
//
// Every entry holds the indices of two consecutive tile elements. The lanes
// read the oldest two entries and pop up to POPS of them per cycle. idx_credit
// returns one credit per popped entry, at most one per cycle, so pops beyond
// that are counted and returned in later cycles.
module vlsu_tile_index_fifo
  import vlsu_pkg::*;
#(
  parameter int POPS = 2,
  localparam int POP_W = $clog2(POPS + 1)
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic push,
  input  logic [2*IDX_W-1:0] push_data,
  input  logic [POP_W-1:0] pop,
  output logic [3:0] count,
  output logic [2*IDX_W-1:0] head,
  output logic [2*IDX_W-1:0] next,
  output logic credit
);

  localparam int DEPTH = 8;

  logic [2:0] write_pointer;
  logic [2:0] read_pointer;
  logic [2:0] next_pointer;
  logic [DEPTH-1:0][2*IDX_W-1:0] entry;

  // entries
  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic gate_enable;
    logic gated_clk;
    logic [2*IDX_W-1:0] data;

    assign gate_enable = push && (write_pointer == 3'(k));

    vlsu_clock_gate u_gate (
      .clk        (clk),
      .enable     (gate_enable),
      .test_enable(scan_en),
      .gated_clk  (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      data <= push_data;
    end

    assign entry[k] = data;
  end

  // pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      write_pointer <= write_pointer + 3'(push);
      read_pointer <= read_pointer + 3'(pop);
      count <= count + 4'(push) - 4'(pop);
    end
  end

  assign next_pointer = read_pointer + 3'd1;
  assign head = entry[read_pointer];
  assign next = entry[next_pointer];

  // credits
  if (POPS == 1) begin : g_single_pop
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit <= 1'b0;
      end else begin
        credit <= pop;
      end
    end
  end else begin : g_counted_pop
    logic [3:0] owed;
    logic [3:0] owed_total;

    assign owed_total = owed + 4'(pop);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        owed <= '0;
        credit <= 1'b0;
      end else begin
        owed <= owed_total - 4'(owed_total != 4'd0);
        credit <= owed_total != 4'd0;
      end
    end
  end

endmodule
