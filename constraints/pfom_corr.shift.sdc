# ============================================================================
# pfom_corr.shift.sdc  Correlation partition, scan shift mode
# ============================================================================

# ============================================================================
# Clock
# ============================================================================

create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.30 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ============================================================================
# Mode
# ============================================================================

# Scan test mode: clock gates held open, reset straight from the pin
set_case_analysis 1 [get_ports scan_mode]
# Shift: every scan flop takes its scan input
set_case_analysis 1 [get_ports scan_en]

# ============================================================================
# Drivers and loads
# ============================================================================

set data_inputs [all_inputs -no_clocks]

set_driving_cell -lib_cell sg13g2_buf_4 -pin X $data_inputs
set_load 0.010 [all_outputs]

# The timing views are written without a clock driver, which the model would
# otherwise count into every arc
if {![info exists ::views_without_clock_driver] || !$::views_without_clock_driver} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports clk]
}

# ============================================================================
# Port budgets against the mean clock arrival
# ============================================================================

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Scan chain ends
set_input_delay  {*}$outside -max 4.9 [get_ports {scan_en scan_mode scan_in*}]
set_input_delay  {*}$outside -min 0.0 [get_ports {scan_en scan_mode scan_in*}]
set_output_delay {*}$outside -max 4.9 [get_ports {scan_out*}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out*}]

# Functional ports keep their functional budgets
set_input_delay  {*}$outside -max 4.9   [get_ports {bc_*_i* rst_n}]
set_input_delay  {*}$outside -min 0.0   [get_ports {bc_*_i* rst_n}]
set_output_delay {*}$outside -max 3.508 [get_ports {bc_*_o*}]
set_output_delay {*}$outside -min 0.0   [get_ports {bc_*_o*}]
set_input_delay  {*}$outside -max 0.1   [get_ports {rt_*_i*}]
set_input_delay  {*}$outside -min 0.0   [get_ports {rt_*_i*}]
set_output_delay {*}$outside -max 8.408 [get_ports {rt_*_o*}]
set_output_delay {*}$outside -min 0.0   [get_ports {rt_*_o*}]
