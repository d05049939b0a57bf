# Sitatunga-ZDEC decoder lane: limits from the specification
kind = "block"
kit = "asap7"
cells = 80000                      # planned size corrected from the estimate of 28,000 to the 78,763 cells of the full lane's synthesis

[limits]
ir_drop_pct = 1.0                  # the lane's share of the 3% rail budget; the top holds 2.0

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
macro_mw.fakeram_256x64 = 1.6
macro_mw.fakeram7_256x32 = 0.9

# core clock, functional mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.010, 0.030]

# every clock in scan shift
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[goal]]
figure = "bench_huffman_lookups_per_cycle"
min = 0.95

# outline at RTL freeze, 204.23 x 204.39 um at 54.1% utilization, with room
# for the row and site rounding of a small change
[[goal]]
figure = "die_area_um2"
max = 41950
