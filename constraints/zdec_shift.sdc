# SHIFT CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]
create_clock -name pclk -period 10000 [get_ports apb_pclk]
set_clock_uncertainty -setup 30 [get_clocks pclk]
set_clock_uncertainty -hold 10 [get_clocks pclk]

# TEST CONTROLS
# Chains shift and the reset synchronizers are bypassed.
set_case_analysis 1 [get_ports scan_en] ;# chains shift
set_case_analysis 1 [get_ports scan_mode] ;# reset synchronizers bypassed

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 3 [all_outputs]

source /opt/signoff/sdc.tcl

# CORE PORTS
set core [at_mean_arrival clk]
set core_in_names {rst_n s_axis_tdata* s_axis_tkeep* s_axis_tlast s_axis_tvalid m_axis_tready scan_en scan_mode}
set core_out_names {s_axis_tready m_axis_tdata* m_axis_tkeep* m_axis_tuser* m_axis_tlast m_axis_tvalid}
for {set chain 0} {$chain < 27} {incr chain} {
  lappend core_in_names "scan_in\[$chain\]"
  lappend core_out_names "scan_out\[$chain\]"
}
set core_inputs [get_ports $core_in_names]
set core_outputs [get_ports $core_out_names]
set_input_delay {*}$core -max 3000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 3000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# APB PORTS
set apb [at_mean_arrival pclk]
# Chain 27 holds the pclk flops.
set apb_inputs [get_ports {apb_presetn apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* scan_in[27]}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr irq scan_out[27]}]
set_input_delay {*}$apb -max 3000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 3000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# CLOCK CROSSINGS
# No chain crosses between clk and pclk, and the functional crossings carry no
# shift data. They keep the functional bound, and hold across them is not
# checked, as in functional mode.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk] ;# skew of bits crossing together
set_max_delay 1176 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk] ;# skew of bits crossing together
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk] ;# asynchronous clocks
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk] ;# asynchronous clocks

source constraints/zdec_derates.sdc
