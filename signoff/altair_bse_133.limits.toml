kind = "block"
kit = "ihp-sg13g2"
# Faster speed grade of the same engine: 133 MHz compute clock, every other target as at 120 MHz.
# Planned size: twice the count that synthesis gave with LANES = 20, since settings alone move it by half.
cells = 40000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 7.5

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.5

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 50.0

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0

[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.25]

[[timing.port]]
name = "corr_*"
modes = ["func"]
input_ns = [0.0, 3.75]
output_ns = [0.0, 3.75]

[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]

[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10.0

[[goal]]
figure = "bench_cycles_per_cell"
max = 4.0

# The 120 MHz grade's outline: die 2146.08 x 1651.86 um.
[[goal]]
figure = "die_area_um2"
max = 3545100
