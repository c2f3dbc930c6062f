# vlsu: the top level, eight vlsu_tile instances, spine logic and 20 SRAMs
kind = "block"
kit = "asap7"

# planned 18,000 own instances; synthesis settings alone move the count by half
cells = 36000

[limits]
# 3% per rail at 1.25 times the gather power, shared 1.0% tile and 2.0% top;
# signoff measures at the workload's own power, so 2.0% / 1.25
ir_drop_pct = 1.6

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram7_64x256 = 3.0
fakeregfile_32x46 = 1.0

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
