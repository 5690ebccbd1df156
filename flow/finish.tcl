# Fill and final database

source flow/setup.tcl
read_db $build_dir/route/fru.odb
file mkdir $build_dir/final

# Fill the rows and tie every new supply pin
filler_placement $filler_cells
global_connect
check_placement -verbose

# Save the final database, layout and netlist
write_db $build_dir/final/fru.odb
write_def $build_dir/final/fru.def
write_verilog $build_dir/final/fru.v
