# Global and detailed routing

set corners {slow fast}
source flow/setup.tcl
read_db $build_dir/cts/fru.odb
file mkdir $build_dir/route
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
set_propagated_clock [all_clocks]
source flow/parasitics.tcl
set_dont_use $dont_use_cells

# Route globally and judge the congestion
global_route -congestion_report_file $build_dir/route/congestion.rpt -verbose
estimate_parasitics -global_routing
puts "route: global route, worst setup slack [format %.1f [sta::worst_slack -max]] ps, hold [format %.1f [sta::worst_slack -min]] ps"

# Repair setup on the global routes and route the changes again; hold waits for the routed layout
repair_design
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing
puts "route: repaired global route, worst setup slack [format %.1f [sta::worst_slack -max]] ps, hold [format %.1f [sta::worst_slack -min]] ps"
write_db $build_dir/route/global.odb

# Route in detail
detailed_route -output_drc $build_dir/route/drc.rpt -verbose 1
write_db $build_dir/route/detailed.odb

# Repair on extracted wires, routing each round again
flow_extraction_rules $platform/rcx_patterns.rules
unset_dont_use $hold_cells
flow_repair_routed $platform/rcx_patterns.rules $routed_setup_margin $routed_hold_margin
set_dont_use $dont_use_cells

# Check the antenna rules, which ASAP7's technology LEF leaves empty
set antennas [check_antennas -report_file $build_dir/route/antenna.rpt]
puts "route: $antennas antenna violations"

# Save the stage before extraction, which drops the router's patches
write_db $build_dir/route/fru.odb
write_def $build_dir/route/fru.def

# Report the stage
flow_extract_for_timing $platform/rcx_patterns.rules
report_design_area
puts "route: routed, worst setup slack [format %.1f [sta::worst_slack -max]] ps, total [format %.1f [sta::total_negative_slack -max]] ps"
puts "route: routed, worst hold slack [format %.1f [sta::worst_slack -min]] ps, total [format %.1f [sta::total_negative_slack -min]] ps"
