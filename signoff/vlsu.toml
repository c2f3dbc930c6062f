include = "signoff/vlsu.limits.toml"
design = "designs/vlsu.json"
patience = 4

[files]
synth = "build/vlsu/results/asap7/vlsu/base/1_2_yosys.v"
odb = "build/vlsu/results/asap7/vlsu/base/6_final.odb"
gds = "build/vlsu/results/asap7/vlsu/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/vlsu.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vlsu.shift.sdc"]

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
lib = { slow = "build/vlsu_tile/abstract/vlsu_tile_slow.lib", fast = "build/vlsu_tile/abstract/vlsu_tile_fast.lib" }

[power]
workload = "test=gather"
