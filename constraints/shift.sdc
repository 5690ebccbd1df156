# Scan shift mode

set clk_period 10000
set axi_period 10000
set scan_mode_value 1
set scan_en_value timed
source constraints/common.tcl

# Domain resets
# Bound the core reset port to one shift period, because the reset bypass hands rst_n to the tester, which
# changes it only between shift cycles, and its path to the synchronizer stays asynchronous.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
# Bound the AXI reset port to one shift period for the same reason.
set_max_delay $axi_period -ignore_clock_latency -from [get_ports s_axi_aresetn]
# Drop hold on both domain resets, as the tester holds them steady through each shift edge.
set_false_path -hold -from [get_ports {rst_n s_axi_aresetn}]
