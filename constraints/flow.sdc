# Layout flow, every mode at once

# Leave scan_mode and scan_en free at the functional periods, so that repair sees the functional, capture,
# BIST and shift paths together and the shift paths get hold repair. Sign-off holds them by mode.
set clk_period 1111
set axi_period 2222
set scan_mode_value timed
set scan_en_value timed
source constraints/common.tcl

# Domain resets
# Bound the core reset port to one core period, because rst_n is asynchronous and enters its reset
# synchronizer as data.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
# Bound the AXI reset port to one AXI period for the same reason.
set_max_delay $axi_period -ignore_clock_latency -from [get_ports s_axi_aresetn]
# Drop hold on both domain resets for the same reason.
set_false_path -hold -from [get_ports {rst_n s_axi_aresetn}]

# Test controls
# Bound the scan enable and the test mode by the shift period instead of the core period. scan_en switches
# only in shift mode at 10 ns, and scan_mode is static in every mode, so an at-speed check of their trees
# would only make repair rebuild them. Hold stays timed.
set_max_delay 5000 -from [get_ports {scan_en scan_mode}]
