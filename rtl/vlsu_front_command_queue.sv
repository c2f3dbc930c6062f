// Command input: skid buffer at the pins and a four-entry queue
module vlsu_front_command_queue
  import vlsu_pkg::*;
#(
  parameter int WIDTH = 106
) (
  input  logic clk,
  input  logic rst_n,
  input  logic port_enable,
  input  logic scan_en,
  input  logic vi_cmd_valid,
  input  logic [WIDTH-1:0] vi_cmd_data,
  output logic vi_cmd_ready,
  output logic head_valid,
  output logic [WIDTH-1:0] head,
  input  logic head_pop
);

  localparam int DEPTH = 4;

  logic skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic queue_ready;
  logic push;
  logic [1:0] write_index;
  logic [1:0] read_index;
  logic [2:0] count;
  logic [WIDTH-1:0] entry [DEPTH];

  vlsu_front_skid #(
    .WIDTH(WIDTH)
  ) u_skid (
    .clk        (clk),
    .rst_n      (rst_n),
    .port_enable(port_enable),
    .scan_en    (scan_en),
    .in_valid   (vi_cmd_valid),
    .in_data    (vi_cmd_data),
    .in_ready   (vi_cmd_ready),
    .out_valid  (skid_valid),
    .out_data   (skid_data),
    .out_ready  (queue_ready)
  );

  assign queue_ready = count != 3'(DEPTH);
  assign push = skid_valid && queue_ready;

  // pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_index <= write_index + 2'd1;
      end
      if (head_pop) begin
        read_index <= read_index + 2'd1;
      end
      count <= count + {2'b0, push} - {2'b0, head_pop};
    end
  end

  // entries
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic load;
    logic entry_clk;

    assign load = push && write_index == i;

    vlsu_clock_gate u_gate (
      .clk        (clk),
      .enable     (load),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    logic [WIDTH-1:0] stored;

    always_ff @(posedge entry_clk) begin
      stored <= skid_data;
    end

    assign entry[i] = stored;
  end

  assign head_valid = count != 0;
  assign head = entry[read_index];

endmodule
