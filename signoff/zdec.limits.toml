# Sitatunga-ZDEC top level: limits from the specification
kind = "block"
kit = "asap7"
cells = 36000                      # twice the top estimate of 18,000 instances, lanes excluded

[limits]
ir_drop_pct = 2.0                  # the top's share of the 3% rail budget; each lane holds 1.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# core clock, functional mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.010, 0.030]

# APB clock, functional mode
[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# every clock in scan shift
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# stream ports, against the core clock
[[timing.port]]
name = ["s_axis_*", "m_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.470]

# APB ports and interrupt, against the APB clock
[[timing.port]]
name = ["apb_*", "irq"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# scan ports where a functional mode times them
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
optional = true

# every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# drivers and loads of the neighbouring blocks
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

[[goal]]
figure = "bench_checker_bytes_per_cycle"
min = 7.9

# outline at RTL freeze, 659.88 x 495.45 um (4:3) around the frozen lanes,
# with room for the row and site rounding of a small change
[[goal]]
figure = "die_area_um2"
max = 328600
