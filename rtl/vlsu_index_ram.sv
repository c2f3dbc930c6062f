// Index buffer memory, 64 rows of 256 bits with a synchronous read
module vlsu_index_ram (
  input  logic clk,
  input  logic enable,
  input  logic write,
  input  logic [5:0] address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  fakeram7_64x256 u_macro (
    .clk    (clk),
    .ce_in  (enable),
    .we_in  (write),
    .addr_in(address),
    .wd_in  (write_data),
    .rd_out (read_data)
  );

endmodule
