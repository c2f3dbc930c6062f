// Simulation model of the 32x46 two-port register-file macro
module fakeregfile_32x46 (
  input  logic rclk,
  input  logic ren_in,
  input  logic [4:0] raddr_in,
  output logic [45:0] rdata_out,
  input  logic wclk,
  input  logic wen_in,
  input  logic [4:0] waddr_in,
  input  logic [45:0] wdata_in,
  input  logic [45:0] wmask_in
);

  logic [45:0] memory [32];

  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (wdata_in & wmask_in) | (memory[waddr_in] & ~wmask_in);
    end
  end

  // The macro defines no read-during-write result, so a read of the row
  // being written on the same edge returns unknown data.
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      if (wen_in && waddr_in == raddr_in) begin
        rdata_out <= 'x;
      end else begin
        rdata_out <= memory[raddr_in];
      end
    end
  end

endmodule
