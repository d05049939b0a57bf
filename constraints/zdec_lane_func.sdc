# CORE CLOCK
create_clock -name clk -period 1176 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# TEST CONTROLS
# Shift and the reset bypass are held off in functional mode.
set_case_analysis 0 [get_ports scan_en] ;# no shift in functional mode
set_case_analysis 0 [get_ports scan_mode] ;# reset synchronizers in use

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 3 [all_outputs]

# LANE PORTS
# Every lane output is a register and every lane input goes straight to a
# register, so a hop from one lane to the next splits the cycle three ways:
#   1176 ps period
#   -  30 ps uncertainty, counted once
#   - 196 ps in the sending lane (clock to Q, output buffer, wire to the pin)
#   - 546 ps in the receiving lane (input buffer, wire, first register's setup)
#   = 404 ps for the top's wire and repeaters
# An input pin is then 196 + 404 = 600 ps from the register outside, and an
# output pin 404 + 546 = 950 ps from the register that takes it. The split is
# uneven because an output leaves its register directly, while an input may
# pass a mux and a fan-out tree before its first register.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set lane_inputs [get_ports {rst_n blk_valid blk_data* blk_bytes* blk_end blk_kind* blk_first blk_last blk_size* ring_in_valid ring_in_data* ring_in_kind* ring_out_ready out_ready}]
set lane_outputs [get_ports {blk_ready ring_in_ready ring_out_valid ring_out_data* ring_out_kind* out_valid out_data* out_bytes* out_end out_error stat_*}]
set_input_delay {*}$core -max 600 $lane_inputs
set_input_delay {*}$core -min 0 $lane_inputs
set_output_delay {*}$core -max 950 $lane_outputs
set_output_delay {*}$core -min 0 $lane_outputs

# SCAN PORTS
# The top's scan ports have 30% of the period outside (353 ps), and a lane's
# chain crosses up to three lanes of the top to reach the west edge:
#   1176 - 30 uncertainty - 353 outside = 793 ps from a lane register to
#   the top's pin, of which the lane keeps 400 ps inside and the top's wire
#   of up to 640 um takes 393 ps.
# Each lane scan pin is therefore 1176 - 400 = 776 ps from the register outside.
set_input_delay {*}$core -max 776 [get_ports {scan_en scan_mode scan_in*}]
set_input_delay {*}$core -min 0 [get_ports {scan_en scan_mode scan_in*}]
set_output_delay {*}$core -max 776 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

source constraints/zdec_derates.sdc
source constraints/zdec_lane_memories.sdc
