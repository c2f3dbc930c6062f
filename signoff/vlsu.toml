include = "signoff/vlsu.limits.toml"
design = "designs/vlsu.json"
patience = 4

[files]
synth = "build/vlsu/results/asap7/vlsu/base/1_2_yosys.v"
odb = "build/vlsu/results/asap7/vlsu/close/6_final.odb"
gds = "build/vlsu/results/asap7/vlsu/close/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/vlsu.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vlsu.shift.sdc"]

# Scan flops are swapped in after the floorplan and stitched after placement,
# the top's chains running through the tiles' own, so the synthesized
# netlist has the ports but neither the scan flops nor the chains. The RTL
# ties each tile's scan inputs to 0, where the layout drives them from the
# top's chains. The tile's RTL reads no scan input, and its layout only with
# scan_en at 1 (the tile's own equivalence holds scan_en at 0), so they are
# held at 0 here as well. scripts/scan_shift.py shifts through every chain,
# the tiles' included.
[[inserted]]
hold = { scan_en = 0, "vlsu_tile/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains, the tiles' scan inputs among them, are inserted on the placed database, after synthesis"

# Synthesis flattens each arbiter's unpacked timer array into one vector
# (timer[0][4*bank + bit]) and the dispatch's outstanding array likewise, so
# their names no longer match the RTL's.
[[retimed]]
registers = ["u_channels.g_arbiter*.u_arbiter.timer", "u_dispatch.outstanding"]
reason = "synthesis flattens these unpacked arrays, which renames their bits"

# Bits 127 to 106 of the command word are reserved and ignored.
[[allow]]
what = "unread_input"
names = ["vi_cmd_data[106]", "vi_cmd_data[107]", "vi_cmd_data[108]", "vi_cmd_data[109]", "vi_cmd_data[110]", "vi_cmd_data[111]", "vi_cmd_data[112]", "vi_cmd_data[113]", "vi_cmd_data[114]", "vi_cmd_data[115]", "vi_cmd_data[116]", "vi_cmd_data[117]", "vi_cmd_data[118]", "vi_cmd_data[119]", "vi_cmd_data[120]", "vi_cmd_data[121]", "vi_cmd_data[122]", "vi_cmd_data[123]", "vi_cmd_data[124]", "vi_cmd_data[125]", "vi_cmd_data[126]", "vi_cmd_data[127]"]
reason = "reserved bits of the command word, which the unit ignores"

# Crossings between clk and ring_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.update_request", "u_ring.update_ack"]
reason = "the update request and acknowledge toggles each enter the other domain through a two-stage vlsu_sync"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset.u_core_sync.first_stage", "u_reset.u_core_sync.second_stage"]
modes = ["func"]
reason = "rst_n asserts asynchronously and is released through the core reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_reset.u_ring_sync.first_stage", "u_reset.u_ring_sync.second_stage"]
modes = ["func"]
reason = "ring_rst_n asserts asynchronously and is released through the ring reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_reset.core_rst_n"]
modes = ["func"]
reason = "the synchronized core reset reaches the ring side only through the ring's core-reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.segment"]
to = ["u_ring.load_busy", "u_ring.store_busy"]
reason = "the ring segment is held by ring_busy and copied into the bank timings under the synchronized update request, and a ring reset clears it only after that copy because a ring_clk period spans at least six clk periods"

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/models/fakeregfile_32x46.sv"]

[[macro]]
name = "vlsu_tile"
lef = "build/vlsu_tile/abstract/vlsu_tile.lef"
gds = "build/vlsu_tile/results/asap7/vlsu_tile/base/6_final.gds"
lib = { slow = "build/vlsu_tile/abstract/tables/vlsu_tile_slow.lib", typical = "build/vlsu_tile/abstract/tables/vlsu_tile_typical.lib", fast = "build/vlsu_tile/abstract/tables/vlsu_tile_fast.lib" }

[power]
workload = "test=gather"
# Each memory's power as the specification states it: 3 mW for an index
# buffer and 1 mW for a tracking memory. signoff adds this figure to the
# power of the kit's view under the workload, which in the gather run of
# R29c came to 2.596 mW for each index buffer (2.592 to 2.602) and 4.990 mW
# for each tracking memory (4.985 to 4.999), nearly all of it clock-pin
# power, so the figure below is the difference for an index buffer. The
# difference for a tracking memory, -3.99 mW, is refused when the power
# check runs ("must be a macro of the layout, with a power above zero";
# signoff 1.6d, accepted by 'signoff validate'), so a tracking memory counts
# at its kit view's power, 3.99 mW above the stated 1 mW: the command's
# power and drop are that much pessimistic. scripts/ir_map.py
# --stated-power (make ir-map-top-stated) maps the drop at the stated
# powers, and signoff/pending keeps the row.
macro_mw.fakeram7_64x256 = 0.40
# feed points on the M9 straps under each bump, as scripts/top_bumps.tcl
# writes them for the die of the floorplan (make top-bumps compares)
sources.VDD = [
  ["M9", 20.145, 13.365],
  ["M9", 20.145, 17.365],
  ["M9", 20.145, 21.365],
  ["M9", 20.145, 25.365],
  ["M9", 20.145, 113.365],
  ["M9", 20.145, 117.365],
  ["M9", 20.145, 121.365],
  ["M9", 20.145, 125.365],
  ["M9", 70.145, 63.365],
  ["M9", 70.145, 67.365],
  ["M9", 70.145, 71.365],
  ["M9", 70.145, 75.365],
  ["M9", 70.145, 163.365],
  ["M9", 70.145, 167.365],
  ["M9", 70.145, 171.365],
  ["M9", 70.145, 175.365],
  ["M9", 120.145, 13.365],
  ["M9", 120.145, 17.365],
  ["M9", 120.145, 21.365],
  ["M9", 120.145, 25.365],
  ["M9", 120.145, 113.365],
  ["M9", 120.145, 117.365],
  ["M9", 120.145, 121.365],
  ["M9", 120.145, 125.365],
  ["M9", 170.145, 63.365],
  ["M9", 170.145, 67.365],
  ["M9", 170.145, 71.365],
  ["M9", 170.145, 75.365],
  ["M9", 170.145, 163.365],
  ["M9", 170.145, 167.365],
  ["M9", 170.145, 171.365],
  ["M9", 170.145, 175.365],
  ["M9", 220.145, 13.365],
  ["M9", 220.145, 17.365],
  ["M9", 220.145, 21.365],
  ["M9", 220.145, 25.365],
  ["M9", 220.145, 113.365],
  ["M9", 220.145, 117.365],
  ["M9", 220.145, 121.365],
  ["M9", 220.145, 125.365],
  ["M9", 270.145, 63.365],
  ["M9", 270.145, 67.365],
  ["M9", 270.145, 71.365],
  ["M9", 270.145, 75.365],
  ["M9", 270.145, 163.365],
  ["M9", 270.145, 167.365],
  ["M9", 270.145, 171.365],
  ["M9", 270.145, 175.365],
  ["M9", 320.145, 13.365],
  ["M9", 320.145, 17.365],
  ["M9", 320.145, 21.365],
  ["M9", 320.145, 25.365],
  ["M9", 320.145, 113.365],
  ["M9", 320.145, 117.365],
  ["M9", 320.145, 121.365],
  ["M9", 320.145, 125.365],
  ["M9", 370.145, 63.365],
  ["M9", 370.145, 67.365],
  ["M9", 370.145, 71.365],
  ["M9", 370.145, 75.365],
  ["M9", 370.145, 163.365],
  ["M9", 370.145, 167.365],
  ["M9", 370.145, 171.365],
  ["M9", 370.145, 175.365],
  ["M9", 420.145, 13.365],
  ["M9", 420.145, 17.365],
  ["M9", 420.145, 21.365],
  ["M9", 420.145, 25.365],
  ["M9", 420.145, 113.365],
  ["M9", 420.145, 117.365],
  ["M9", 420.145, 121.365],
  ["M9", 420.145, 125.365],
  ["M9", 470.145, 63.365],
  ["M9", 470.145, 67.365],
  ["M9", 470.145, 71.365],
  ["M9", 470.145, 75.365],
  ["M9", 470.145, 163.365],
  ["M9", 470.145, 167.365],
  ["M9", 470.145, 171.365],
  ["M9", 470.145, 175.365],
  ["M9", 520.145, 13.365],
  ["M9", 520.145, 17.365],
  ["M9", 520.145, 21.365],
  ["M9", 520.145, 25.365],
  ["M9", 520.145, 113.365],
  ["M9", 520.145, 117.365],
  ["M9", 520.145, 121.365],
  ["M9", 520.145, 125.365],
  ["M9", 570.145, 63.365],
  ["M9", 570.145, 67.365],
  ["M9", 570.145, 71.365],
  ["M9", 570.145, 75.365],
  ["M9", 570.145, 163.365],
  ["M9", 570.145, 167.365],
  ["M9", 570.145, 171.365],
  ["M9", 570.145, 175.365],
  ["M9", 620.145, 13.365],
  ["M9", 620.145, 17.365],
  ["M9", 620.145, 21.365],
  ["M9", 620.145, 25.365],
  ["M9", 620.145, 113.365],
  ["M9", 620.145, 117.365],
  ["M9", 620.145, 121.365],
  ["M9", 620.145, 125.365],
]
sources.VSS = [
  ["M9", 28.145, 63.365],
  ["M9", 28.145, 67.365],
  ["M9", 28.145, 71.365],
  ["M9", 28.145, 75.365],
  ["M9", 28.145, 163.365],
  ["M9", 28.145, 167.365],
  ["M9", 28.145, 171.365],
  ["M9", 28.145, 175.365],
  ["M9", 78.145, 13.365],
  ["M9", 78.145, 17.365],
  ["M9", 78.145, 21.365],
  ["M9", 78.145, 25.365],
  ["M9", 78.145, 113.365],
  ["M9", 78.145, 117.365],
  ["M9", 78.145, 121.365],
  ["M9", 78.145, 125.365],
  ["M9", 128.145, 63.365],
  ["M9", 128.145, 67.365],
  ["M9", 128.145, 71.365],
  ["M9", 128.145, 75.365],
  ["M9", 128.145, 163.365],
  ["M9", 128.145, 167.365],
  ["M9", 128.145, 171.365],
  ["M9", 128.145, 175.365],
  ["M9", 178.145, 13.365],
  ["M9", 178.145, 17.365],
  ["M9", 178.145, 21.365],
  ["M9", 178.145, 25.365],
  ["M9", 178.145, 113.365],
  ["M9", 178.145, 117.365],
  ["M9", 178.145, 121.365],
  ["M9", 178.145, 125.365],
  ["M9", 228.145, 63.365],
  ["M9", 228.145, 67.365],
  ["M9", 228.145, 71.365],
  ["M9", 228.145, 75.365],
  ["M9", 228.145, 163.365],
  ["M9", 228.145, 167.365],
  ["M9", 228.145, 171.365],
  ["M9", 228.145, 175.365],
  ["M9", 278.145, 13.365],
  ["M9", 278.145, 17.365],
  ["M9", 278.145, 21.365],
  ["M9", 278.145, 25.365],
  ["M9", 278.145, 113.365],
  ["M9", 278.145, 117.365],
  ["M9", 278.145, 121.365],
  ["M9", 278.145, 125.365],
  ["M9", 328.145, 63.365],
  ["M9", 328.145, 67.365],
  ["M9", 328.145, 71.365],
  ["M9", 328.145, 75.365],
  ["M9", 328.145, 163.365],
  ["M9", 328.145, 167.365],
  ["M9", 328.145, 171.365],
  ["M9", 328.145, 175.365],
  ["M9", 378.145, 13.365],
  ["M9", 378.145, 17.365],
  ["M9", 378.145, 21.365],
  ["M9", 378.145, 25.365],
  ["M9", 378.145, 113.365],
  ["M9", 378.145, 117.365],
  ["M9", 378.145, 121.365],
  ["M9", 378.145, 125.365],
  ["M9", 428.145, 63.365],
  ["M9", 428.145, 67.365],
  ["M9", 428.145, 71.365],
  ["M9", 428.145, 75.365],
  ["M9", 428.145, 163.365],
  ["M9", 428.145, 167.365],
  ["M9", 428.145, 171.365],
  ["M9", 428.145, 175.365],
  ["M9", 478.145, 13.365],
  ["M9", 478.145, 17.365],
  ["M9", 478.145, 21.365],
  ["M9", 478.145, 25.365],
  ["M9", 478.145, 113.365],
  ["M9", 478.145, 117.365],
  ["M9", 478.145, 121.365],
  ["M9", 478.145, 125.365],
  ["M9", 528.145, 63.365],
  ["M9", 528.145, 67.365],
  ["M9", 528.145, 71.365],
  ["M9", 528.145, 75.365],
  ["M9", 528.145, 163.365],
  ["M9", 528.145, 167.365],
  ["M9", 528.145, 171.365],
  ["M9", 528.145, 175.365],
  ["M9", 578.145, 13.365],
  ["M9", 578.145, 17.365],
  ["M9", 578.145, 21.365],
  ["M9", 578.145, 25.365],
  ["M9", 578.145, 113.365],
  ["M9", 578.145, 117.365],
  ["M9", 578.145, 121.365],
  ["M9", 578.145, 125.365],
  ["M9", 628.145, 63.365],
  ["M9", 628.145, 67.365],
  ["M9", 628.145, 71.365],
  ["M9", 628.145, 75.365],
  ["M9", 628.145, 163.365],
  ["M9", 628.145, 167.365],
  ["M9", 628.145, 171.365],
  ["M9", 628.145, 175.365],
]
