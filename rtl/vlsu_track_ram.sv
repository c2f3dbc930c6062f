// Tracking memory of one channel, one row per tracking tag
module vlsu_track_ram
  import vlsu_pkg::*;
(
  input  logic clk,
  input  logic write_enable,
  input  logic [TRACK_TAG_W-1:0] write_address,
  input  logic [45:0] write_data,
  input  logic read_enable,
  input  logic [TRACK_TAG_W-1:0] read_address,
  output logic [45:0] read_data
);

  fakeregfile_32x46 u_macro (
    .rclk     (clk),
    .ren_in   (read_enable),
    .raddr_in (read_address),
    .rdata_out(read_data),
    .wclk     (clk),
    .wen_in   (write_enable),
    .waddr_in (write_address),
    .wdata_in (write_data),
    .wmask_in ({46{1'b1}})
  );

endmodule
