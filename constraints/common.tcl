# Constraints shared by every mode

# Clocks
# s_axi_aclk is the core clock divided by two outside the block, so it is created on its own port
# with the same time origin and paths between the two clocks are timed as synchronous.
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name s_axi_aclk -period $axi_period [get_ports s_axi_aclk]
# Make TCK a whole number of core periods, at most 40 ns (36 x 1111 ps = 39.996 ns at speed, 4 x 10 ns in shift),
# so that the timer finds a common period with clk and s_axi_aclk for the bounded crossings instead of giving up
# on each pair of paths. The period is never longer than the specification's.
set tck_period [expr {$clk_period * int(40000 / $clk_period)}]
create_clock -name tck -period $tck_period [get_ports tap_tck]
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test controls
# Hold the test mode at the value of this mode, which selects the reset bypass and the isolation.
if {$scan_mode_value ne "timed"} {
  set_case_analysis $scan_mode_value [get_ports scan_mode]
}
if {$scan_en_value ne "timed"} {
  # Hold the shift enable off, since outside shift the scan multiplexers pass functional data.
  set_case_analysis $scan_en_value [get_ports scan_en]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set axi_edge [at_mean_arrival s_axi_aclk]
set tap_edge [at_mean_arrival tck]

# Ingress link, west
set ingress_inputs [get_ports {ingress_valid ingress_data[*]}]
set_input_delay {*}$core_edge -max 500 $ingress_inputs
set_input_delay {*}$core_edge -min 0 $ingress_inputs
set_output_delay {*}$core_edge -max 500 [get_ports ingress_ready]
set_output_delay {*}$core_edge -min 0 [get_ports ingress_ready]

# Egress link and credits, east
set egress_outputs [get_ports {egress_valid egress_data[*]}]
set_output_delay {*}$core_edge -max 722 $egress_outputs
set_output_delay {*}$core_edge -min 0 $egress_outputs
set_input_delay {*}$core_edge -max 722 [get_ports egress_credit]
set_input_delay {*}$core_edge -min 0 [get_ports egress_credit]

# AXI4-Lite, south
set axi_inputs [get_ports {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid
  s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready s_axi_rdata[*]
  s_axi_rresp[*] s_axi_rvalid}]
set_input_delay {*}$axi_edge -max [expr {$axi_period / 2.0}] $axi_inputs
set_input_delay {*}$axi_edge -min 0 $axi_inputs
set_output_delay {*}$axi_edge -max [expr {$axi_period / 2.0}] $axi_outputs
set_output_delay {*}$axi_edge -min 0 $axi_outputs

# TAP, south
set tap_inputs [get_ports {tap_tms tap_tdi}]
set_input_delay {*}$tap_edge -max 20000 $tap_inputs
set_input_delay {*}$tap_edge -min 0 $tap_inputs
set_output_delay {*}$tap_edge -max 20000 [get_ports tap_tdo]
set_output_delay {*}$tap_edge -min 0 [get_ports tap_tdo]

# Scan, south
set scan_inputs [get_ports {scan_en scan_mode scan_in[*]}]
set_input_delay {*}$core_edge -max [expr {$clk_period / 2.0}] $scan_inputs
set_input_delay {*}$core_edge -min 0 $scan_inputs
set_output_delay {*}$core_edge -max [expr {$clk_period / 2.0}] [get_ports {scan_out[*]}]
set_output_delay {*}$core_edge -min 0 [get_ports {scan_out[*]}]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# Derate the SRAM macros by 10%, since their Liberty is a typical view only.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]

# TAP reset
# Bound the TAP reset to half a TCK period and drop its removal check, because tap_trst_n is asynchronous
# and clears the TAP registers directly.
set_max_delay 20000 -ignore_clock_latency -from [get_ports tap_trst_n]
# Drop the removal check of the TAP reset for the same reason.
set_false_path -hold -from [get_ports tap_trst_n]

# Crossings between the TAP and the core
# Bound every path from tck into the core clocks to one core period, because tck is asynchronous and each
# such signal enters a two-flop synchronizer as a level.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks tck] -to [get_clocks {clk s_axi_aclk}]
# Bound the BIST status paths from the core clocks into tck the same way, as they enter synchronizers on tck.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks {clk s_axi_aclk}] -to [get_clocks tck]
# Drop hold from tck into the core clocks, as the synchronizers take any arrival.
set_false_path -hold -from [get_clocks tck] -to [get_clocks {clk s_axi_aclk}]
# Drop hold from the core clocks into tck for the same reason.
set_false_path -hold -from [get_clocks {clk s_axi_aclk}] -to [get_clocks tck]
