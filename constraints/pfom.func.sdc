# ============================================================================
# pfom.func.sdc  Top level, functional mode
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

# Scan test mode off: clock gates and reset synchronizer in use
set_case_analysis 0 [get_ports scan_mode]

# Scan shift off. The flow sets flow_scan_free to leave the enable free, so
# that shift paths get hold repair in the same run
if {![info exists ::flow_scan_free] || !$::flow_scan_free} {
  set_case_analysis 0 [get_ports scan_en]
} else {
  # The flow's reading only. scan_en is held low in this mode and has the
  # 40 ns shift clock in mode shift, so its setup paths here are not real
  set_false_path -setup -from [get_ports scan_en]
}

# The partitions' range flags are reserved: each partition ties its own
# flag low and passes the flags of those behind it, so every rt_flag_o bit
# is a constant. Their timing views carry no arc for the tied bit, which
# otherwise reads as an unclocked source
set_case_analysis 0 [get_pins {u_corr0/rt_flag_o[*] u_corr1/rt_flag_o[*] u_corr2/rt_flag_o[*] u_corr3/rt_flag_o[*]}]

# Inside each partition scan_mode holds scan_out low, which its timing view
# cannot show: the view carries the lockup latch's arc for scan shift
set_case_analysis 0 [get_pins {u_corr0/scan_out[*] u_corr1/scan_out[*] u_corr2/scan_out[*] u_corr3/scan_out[*]}]

# With scan_en low no partition reads scan_in, as the partition's RTL
# comparison at sign-off proves. The paths from the top's lockup latches
# into P0, which open on the falling edge, are scan shift paths alone
set_false_path -to [get_pins {u_corr0/scan_in[*]}]

# ============================================================================
# Drivers and loads
# ============================================================================

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports {res_*}]

# ============================================================================
# Port budgets against the mean clock arrival
# ============================================================================

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Input stream from the detector-link receiver
set_input_delay  {*}$outside -max 3.4 [get_ports {rx_valid rx_data*}]
set_input_delay  {*}$outside -min 0.0 [get_ports {rx_valid rx_data*}]
set_output_delay {*}$outside -max 3.4 [get_ports rx_ready]
set_output_delay {*}$outside -min 0.0 [get_ports rx_ready]

# Result stream to the DMA
set_output_delay {*}$outside -max 4.4 [get_ports {res_valid res_data*}]
set_output_delay {*}$outside -min 0.0 [get_ports {res_valid res_data*}]
set_input_delay  {*}$outside -max 4.4 [get_ports res_ready]
set_input_delay  {*}$outside -min 0.0 [get_ports res_ready]

# Scan
set_input_delay  {*}$outside -max 4.9 [get_ports {scan_en scan_mode scan_in*}]
set_input_delay  {*}$outside -min 0.0 [get_ports {scan_en scan_mode scan_in*}]
set_output_delay {*}$outside -max 4.9 [get_ports {scan_out*}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out*}]

# ============================================================================
# Asynchronous reset
# ============================================================================

# rst_n is asynchronous to clk: its assertion must reach the synchronizer
# within one period
set_max_delay 9.708 -ignore_clock_latency -from [get_ports rst_n]
# Its release is resynchronized, so it has no hold check
set_false_path -hold -from [get_ports rst_n]
