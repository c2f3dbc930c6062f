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
