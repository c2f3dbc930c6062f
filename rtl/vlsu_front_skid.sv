// Two-entry skid buffer with a registered ready
module vlsu_front_skid #(
  parameter int WIDTH = 8
) (
  input  logic clk,
  input  logic rst_n,
  input  logic port_enable,
  input  logic scan_en,
  input  logic in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic in_ready,
  output logic out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic out_ready
);

  logic ready_q;
  logic spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic take;
  logic head_free;
  logic load_head;
  logic load_spare;
  logic head_clk;
  logic spare_clk;

  assign in_ready = ready_q && port_enable;
  assign take = in_valid && in_ready;
  assign head_free = !out_valid || out_ready;
  assign load_head = head_free && (spare_valid || take);
  assign load_spare = !head_free && take;

  // flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      spare_valid <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      if (head_free) begin
        out_valid <= spare_valid || take;
      end
      if (head_free) begin
        spare_valid <= 1'b0;
      end else if (take) begin
        spare_valid <= 1'b1;
      end
      ready_q <= head_free || !(spare_valid || take);
    end
  end

  // data
  vlsu_clock_gate u_head_gate (
    .clk        (clk),
    .enable     (load_head),
    .test_enable(scan_en),
    .gated_clk  (head_clk)
  );

  vlsu_clock_gate u_spare_gate (
    .clk        (clk),
    .enable     (load_spare),
    .test_enable(scan_en),
    .gated_clk  (spare_clk)
  );

  always_ff @(posedge head_clk) begin
    out_data <= spare_valid ? spare_data : in_data;
  end

  always_ff @(posedge spare_clk) begin
    spare_data <= in_data;
  end

endmodule
