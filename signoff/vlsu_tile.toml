include = "signoff/vlsu_tile.limits.toml"
design = "designs/vlsu_tile.json"

[files]
synth = "build/vlsu_tile/results/asap7/vlsu_tile/base/1_2_yosys.v"
odb = "build/vlsu_tile/results/asap7/vlsu_tile/base/6_final.odb"
gds = "build/vlsu_tile/results/asap7/vlsu_tile/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/vlsu_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vlsu_tile.shift.sdc"]

# Port budgets from the floorplan. The request registers drive arbiters up
# to about 210 um away, which decide and register a grant in the same cycle;
# grants come back from registers over the same distance; every other port
# is registered at the tile edge on both sides. Grants, busy bits, command,
# index, cfg_apply and the bank timings leave top registers, whose clock-to-output gives them
# at least 25 ps outside (2.25% of clk, 0.25% of the shift clock).
[[timing.port]]
name = "req*"
modes = ["func"]
output_ns = [0.0, 0.8]

[[timing.port]]
name = "grant*"
modes = ["func"]
input_ns = [0.025, 0.35]

[[timing.port]]
name = "bank_busy*"
modes = ["func"]
input_ns = [0.025, 0.7]

[[timing.port]]
name = "cmd*"
modes = ["func"]
input_ns = [0.025, 0.7]
output_ns = [0.0, 0.7]

[[timing.port]]
name = "idx*"
modes = ["func"]
input_ns = [0.025, 0.7]
output_ns = [0.0, 0.7]

[[timing.port]]
name = "cfg_apply"
modes = ["func"]
input_ns = [0.025, 0.7]

[[timing.port]]
name = "load_busy*"
modes = ["func"]
input_ns = [0.025, 0.7]

[[timing.port]]
name = "store_busy*"
modes = ["func"]
input_ns = [0.025, 0.7]

[[timing.port]]
name = "ring_*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [2.25, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.25, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Scan flops are swapped in after floorplan and stitched into two core
# chains and one ring chain after placement, so the synthesized netlist has
# the ports but neither the scan flops nor the chains.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted on the placed database, after synthesis"

# The active masks copy the ring segment in the clk cycle after cfg_apply.
# The synchronizer of the ring request and the flop that drives cfg_apply
# are in the top, so within the tile the enable is a plain clk input and no
# synchronizer can be traced (the scheme qualified fails for that reason).
# The ring holds its value while ring_busy is high, from before cfg_apply
# rises until after the copy, so the segment is stable data taken under an
# enable. The top's own crossing check covers the synchronizer.
[[crossing]]
scheme = "other"
from = ["u_ring.segment"]
to = ["u_hash.mask"]
reason = "ring segment held stable by the ring_busy handshake and copied on cfg_apply, whose synchronizer is in the top, and cleared by a ring reset only after that copy because a ring_clk period spans at least six clk periods"

[power]
workload = "test=gather"

# memories of the top, for the top's bench that tests the tile where it stands
[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/models/fakeregfile_32x46.sv"]
