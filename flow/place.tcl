# Global placement of fru

source flow/setup.tcl
read_db $build_dir/pdn/fru.odb
file mkdir $build_dir/place
read_sdc constraints/func.sdc
source flow/parasitics.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* ICG* DHL* DLL*}

# Place for timing
flow_global_placement $place_density
estimate_parasitics -placement
repair_design
detailed_placement

# Repair setup on the placed netlist
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose

# Check that every placed cell reaches the supply grid
check_power_grid -net VDD
check_power_grid -net VSS

# Report the placed timing
estimate_parasitics -placement
report_design_area
puts "place: worst setup slack [format %.1f [sta::worst_slack -max]] ps, total [format %.1f [sta::total_negative_slack -max]] ps"

# Save the stage
write_db $build_dir/place/fru.odb
write_def $build_dir/place/fru.def
write_verilog $build_dir/place/fru.v
