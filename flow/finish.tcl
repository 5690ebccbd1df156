# Fill and final database

source flow/setup.tcl
read_db $build_dir/eco/fru.odb
file mkdir $build_dir/final

# Fill the rows, widest cells first, and tie every new supply pin
# Decap cells carry first-metal shapes, so the router runs again over the filled rows to clear any spacing
# they break. Wide decaps keep the instance count, and with it the database, a fifth of narrow fill alone.
filler_placement $filler_cells
global_connect
check_placement -verbose
detailed_route -output_drc $build_dir/final/drc.rpt -verbose 1

# Save the final database, layout and netlist
write_db $build_dir/final/fru.odb
write_def $build_dir/final/fru.def
write_verilog $build_dir/final/fru.v
file copy -force $build_dir/cts/chains.tsv $build_dir/final/chains.tsv
