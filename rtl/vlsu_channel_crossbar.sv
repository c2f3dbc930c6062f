// Crossbar from the sixteen staged payloads to the sixteen channels.
// Each channel's one-hot winner selects one staged payload ({cid, elem, addr})
// through an AND-OR tree, and the payload's command slot selects that
// command's fields.
module vlsu_channel_crossbar
  import vlsu_pkg::*;
#(
  parameter int PAYLOAD_W = CID_W + ELEM_W + ADDR_W,
  parameter int INFO_W = 16
) (
  input  logic [CHANNELS*REQUESTERS-1:0] winner,
  input  logic [REQUESTERS*PAYLOAD_W-1:0] staged,
  input  logic [(1 << CID_W)*INFO_W-1:0] cmd_info,
  output logic [CHANNELS*ADDR_W-1:0] addr,
  output logic [CHANNELS*ELEM_W-1:0] elem,
  output logic [CHANNELS*INFO_W-1:0] info
);

  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    logic [PAYLOAD_W-1:0] selected;
    logic [CID_W-1:0] cid;

    always_comb begin
      selected = '0;
      for (int r = 0; r < REQUESTERS; r++) begin
        selected = selected | ({PAYLOAD_W{winner[c*REQUESTERS + r]}} & staged[r*PAYLOAD_W +: PAYLOAD_W]);
      end
    end

    assign cid = selected[ADDR_W + ELEM_W +: CID_W];
    assign addr[c*ADDR_W +: ADDR_W] = selected[ADDR_W-1:0];
    assign elem[c*ELEM_W +: ELEM_W] = selected[ADDR_W +: ELEM_W];
    assign info[c*INFO_W +: INFO_W] = cmd_info[cid*INFO_W +: INFO_W];
  end

endmodule
