# Parasitics of the final design

source flow/setup.tcl
read_db $build_dir/final/fru.odb
set views_dir $build_dir/views
file mkdir $views_dir

# Extract with the platform's rules
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views_dir/fru.spef
