// Staging registers that hold the payload of every requester for the crossbar
module vlsu_channel_staging
  import vlsu_pkg::*;
#(
  parameter int PAYLOAD_W = CID_W + ELEM_W + ADDR_W
) (
  input  logic clk,
  input  logic scan_en,
  input  logic [REQUESTERS-1:0] req_valid,
  input  logic [REQUESTERS*PAYLOAD_W-1:0] payload,
  output logic [REQUESTERS*PAYLOAD_W-1:0] staged
);

  for (genvar r = 0; r < REQUESTERS; r++) begin : g_requester
    logic gated_clk;
    logic [PAYLOAD_W-1:0] held;

    vlsu_clock_gate u_gate (
      .clk        (clk),
      .enable     (req_valid[r]),
      .test_enable(scan_en),
      .gated_clk  (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      held <= payload[r*PAYLOAD_W +: PAYLOAD_W];
    end

    assign staged[r*PAYLOAD_W +: PAYLOAD_W] = held;
  end

endmodule
