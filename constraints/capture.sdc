# Scan capture mode, at speed

set clk_period 1111
set axi_period 2222
set scan_mode_value 1
set scan_en_value 0
source constraints/common.tcl

# Domain resets
# Hold both domain resets inactive, because the tester keeps them high through the capture cycles.
# Their paths through the reset bypass to every register are timed in shift mode.
set_case_analysis 1 [get_ports {rst_n s_axi_aresetn}]
