# Power grid of fru

source flow/setup.tcl
read_db $build_dir/scan/fru.odb

# Connect every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2, mesh from M5 to M9
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach {layer strap} [list M5 $m5_strap M6 $m6_strap M7 $m7_strap M8 $m8_strap M9 $m9_strap] {
  lassign $strap width pitch offset
  add_pdn_stripe -grid core -layer $layer -width $width -pitch $pitch -offset $offset -extend_to_boundary
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# Reach the macros' M4 supply pins from the M5 straps over them
define_pdn_grid -name macros -voltage_domains CORE -macro -cells [list $bank_master $stage_master] \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid macros -layers {M4 M5}
pdngen

# Check that no supply pin is left open
set open_pins 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_pins
    }
  }
}
if {$open_pins} {
  error "pdn: $open_pins supply pins are on no net"
}

# Check that each supply net is in one piece, macro pins included
source flow/parasitics.tcl
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

# Save the stage
file mkdir $build_dir/pdn
write_db $build_dir/pdn/fru.odb
write_def $build_dir/pdn/fru.def
