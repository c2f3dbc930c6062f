// Reset synchronizer: asynchronous assertion, release on the second clock edge
module vlsu_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  input  logic scan_mode,
  output logic sync_rst_n
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // The tester drives the reset directly in test mode.
  assign sync_rst_n = scan_mode ? async_rst_n : second_stage;

endmodule
