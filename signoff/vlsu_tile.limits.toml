# vlsu_tile: one of the eight identical tiles, hardened once and placed eight times
kind = "block"
kit = "asap7"

# planned 22,000 instances; synthesis settings alone move the count by half
cells = 44000

[limits]
# 3% per rail at 1.25 times the gather power, shared 0.5% tile and 2.5% top,
# since the drops of the two levels add; measured at the workload's own
# power, so 0.5% / 1.25
ir_drop_pct = 0.4

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[timing]
# a crossing or asynchronous input settles within one core period
max_delay_ns = 1.111

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# the 2:1 outline at 58% routed utilization: 3,103 um2 of cells and taps
# over 0.58 gives a 5,350 um2 core, inside a 1.08 um inset
[[goal]]
figure = "die_area_um2"
max = 5700
