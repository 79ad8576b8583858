# ============================================================================
# pfom_corr.func.sdc  Correlation partition, functional mode
# ============================================================================

# ============================================================================
# Clock
# ============================================================================

create_clock -name clk -period 9.708 [get_ports clk]
set_clock_uncertainty -setup 0.30 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ============================================================================
# Mode
# ============================================================================

# Scan test mode off: clock gates and reset as in operation
set_case_analysis 0 [get_ports scan_mode]

# Scan shift off. The flow sets flow_scan_free to leave the enable free, so
# that shift paths get hold repair in the same run
if {![info exists ::flow_scan_free] || !$::flow_scan_free} {
  set_case_analysis 0 [get_ports scan_en]
}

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

# Broadcast in: the top's launch plus three feedthroughs and channels reach
# P3 at 4.8 ns; P0 can see a word 0.2 ns after the edge at fast
set_input_delay {*}$outside -max 4.9 [get_ports {bc_*_i*}]
set_input_delay {*}$outside -min 0.0 [get_ports {bc_*_i*}]

# Broadcast out: 9.408 - 4.9 - 3.508 leaves the 1.0 ns feedthrough budget
set_output_delay {*}$outside -max 3.508 [get_ports {bc_*_o*}]
set_output_delay {*}$outside -min 0.0   [get_ports {bc_*_o*}]

# Return in: counted from the east neighbour's pin plus its 0.1 ns channel,
# so the 8.408 ns output delay below bounds the feedthrough at 0.9 ns
set_input_delay {*}$outside -max 0.1 [get_ports {rt_*_i*}]
set_input_delay {*}$outside -min 0.0 [get_ports {rt_*_i*}]

# Return out: 1.0 ns from the own return register to the pin
set_output_delay {*}$outside -max 8.408 [get_ports {rt_*_o*}]
set_output_delay {*}$outside -min 0.0   [get_ports {rt_*_o*}]

# Reset release from the top's synchronizer
set_input_delay {*}$outside -max 4.9 [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]

# Scan
set_input_delay  {*}$outside -max 4.9 [get_ports {scan_en scan_mode scan_in*}]
set_input_delay  {*}$outside -min 0.0 [get_ports {scan_en scan_mode scan_in*}]
set_output_delay {*}$outside -max 4.9 [get_ports {scan_out*}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out*}]
