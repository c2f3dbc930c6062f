// Mid-spine register stage for the command broadcast, the index rows and the
// tiles' returns, with the command table that the channels read by cid
module vlsu_front_spine
  import vlsu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // command broadcast
  input  logic command_valid_in,
  input  tile_command_t command_in,
  input  logic [15:0] command_info_in,
  output logic command_valid,
  output tile_command_t command,
  output logic [4*16-1:0] cmd_info,

  // index rows
  input  logic [2*TILES-1:0] row_valid_in,
  input  logic [2*TILES*IDX_W-1:0] row_data_in,
  output logic [2*TILES-1:0] row_valid,
  output logic [2*TILES*IDX_W-1:0] row_data,

  // returns from the tiles
  input  logic [TILES-1:0] cmd_done_in,
  input  logic [TILES-1:0] idx_credit_in,
  output logic [TILES-1:0] cmd_done,
  output logic [TILES-1:0] idx_credit
);

  logic command_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_valid <= 1'b0;
      row_valid <= '0;
      cmd_done <= '0;
      idx_credit <= '0;
    end else begin
      command_valid <= command_valid_in;
      row_valid <= row_valid_in;
      cmd_done <= cmd_done_in;
      idx_credit <= idx_credit_in;
    end
  end

  vlsu_clock_gate u_command_gate (
    .clk        (clk),
    .enable     (command_valid_in),
    .test_enable(scan_en),
    .gated_clk  (command_clk)
  );

  always_ff @(posedge command_clk) begin
    command <= command_in;
  end

  // Command table, written as the command goes on to the tiles. An entry is
  // rewritten only once its cid comes round again, after the earlier command
  // has left every tile.
  for (genvar i = 0; i < 4; i++) begin : g_table
    logic load;
    logic table_clk;
    logic [15:0] info;

    assign load = command_valid_in && command_in.cid == i;

    vlsu_clock_gate u_gate (
      .clk        (clk),
      .enable     (load),
      .test_enable(scan_en),
      .gated_clk  (table_clk)
    );

    always_ff @(posedge table_clk) begin
      info <= command_info_in;
    end

    assign cmd_info[16*i +: 16] = info;
  end

  // one gate per tile's index pair
  for (genvar t = 0; t < TILES; t++) begin : g_row
    logic row_clk;

    vlsu_clock_gate u_gate (
      .clk        (clk),
      .enable     (|row_valid_in[2*t +: 2]),
      .test_enable(scan_en),
      .gated_clk  (row_clk)
    );

    logic [2*IDX_W-1:0] pair;

    always_ff @(posedge row_clk) begin
      pair <= row_data_in[2*IDX_W*t +: 2*IDX_W];
    end

    assign row_data[2*IDX_W*t +: 2*IDX_W] = pair;
  end

endmodule
