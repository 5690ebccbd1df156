# Functional mode

set clk_period 1111
set axi_period 2222
set scan_mode_value 0
set scan_en_value 0
source constraints/common.tcl

# Domain resets
# Bound the core reset port to one core period, because rst_n is asynchronous and enters its reset
# synchronizer as data.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
# Bound the AXI reset port to one AXI period for the same reason.
set_max_delay $axi_period -ignore_clock_latency -from [get_ports s_axi_aresetn]
# Drop hold on both domain resets for the same reason.
set_false_path -hold -from [get_ports {rst_n s_axi_aresetn}]
