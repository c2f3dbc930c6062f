# vlsu: the top level, eight vlsu_tile instances, spine logic and 20 SRAMs
kind = "block"
kit = "asap7"

# planned 18,000 own instances, corrected to 57,600 by the synthesis of the
# frozen RTL; the eight tiles came to 17,400 each against 22,000, so the
# whole unit stays near 194,000
cells = 57600

[limits]
# 3% per rail at 1.25 times the gather power, shared 0.5% tile and 2.5% top,
# since the drops of the two levels add; measured at the workload's own
# power, so 2.5% / 1.25
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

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

# vector issue: command and index in at 45%, ready out at 50%
[[timing.port]]
name = "vi_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.555]

# completion to the register file at 50%
[[timing.port]]
name = "cp_*"
modes = ["func"]
output_ns = [0.0, 0.555]

# channel request out, return tag and credit in, at 65%: the controllers sit across the die
[[timing.port]]
name = "ch_*"
modes = ["func"]
input_ns = [0.0, 0.72]
output_ns = [0.0, 0.72]

# configuration ring, on ring_clk
[[timing.port]]
name = "ring_*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# scan shift at 100 MHz from the tester
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# a conflict-free 256-element unit-stride load issues in 16 cycles
[[goal]]
figure = "bench_unit_stride_cycles"
max = 16

# the outline at RTL freeze, 660.69 x 191.43 um; tiles at 58% only shrink it
[[goal]]
figure = "die_area_um2"
max = 126500
