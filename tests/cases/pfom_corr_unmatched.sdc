# Meant to fail: the partition's functional constraints plus one that names no port.
source constraints/pfom_corr.func.sdc
set_input_delay -clock clk -max 1.0 [get_ports bc_missing_i]
