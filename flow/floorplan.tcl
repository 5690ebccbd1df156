# Floorplan of fru

source flow/setup.tcl
read_verilog $build_dir/synth/fru.v
link_design fru
read_sdc constraints/func.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sum the cell and macro areas of the netlist
set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(.*)$} [$master getName] -> size tag]} {
    set twin [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$tag]
    set scan_growth [expr {$scan_growth + ([$twin getWidth] - [$master getWidth]) * [$master getHeight] / double($dbu * $dbu)}]
  }
}

# Take the outline fixed at RTL freeze
# It gives 54% utilization to the placed netlist before the clock tree, at 1.5:1. The estimate from this
# netlist is printed, so that a later netlist that would need another outline shows here.
set placed_area [expr {($cell_area + $scan_growth) * $placement_growth}]
set core_width [lindex $core_size 0]
set core_height [lindex $core_size 1]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
set estimate [expr {100.0 * ($placed_area + $macro_area) / ($core_width * $core_height) + 100.0 * $tap_share}]
puts [format "floorplan: cells %.1f um2, scan growth %.1f um2, macros %.1f um2" $cell_area $scan_growth $macro_area]
puts [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um, aspect %.4f, estimated utilization %.1f%%" \
  $core_width $core_height $die_width $die_height [expr {$die_width / $die_height}] $estimate]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
set core_left $core_margin
set core_bottom $core_margin
set core_right [expr {$core_margin + $core_width}]
set core_top [expr {$core_margin + $core_height}]

# Find the macros by master
proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]
}
set banks [macros_of $bank_master]
set stages [macros_of $stage_master]
if {[llength $banks] != 8 || [llength $stages] != 2} {
  error "floorplan: found [llength $banks] $bank_master and [llength $stages] $stage_master, expected 8 and 2"
}
set bank_master_db [[lindex $banks 0] getMaster]
set bank_width [expr {[$bank_master_db getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master_db getHeight] / double($dbu)}]
set stage_master_db [[lindex $stages 0] getMaster]
set stage_width [expr {[$stage_master_db getWidth] / double($dbu)}]
set stage_height [expr {[$stage_master_db getHeight] / double($dbu)}]

# Place the banks along the north edge in mirrored pairs
# The west bank of a pair is mirrored so that its pins face the east bank's across the shared channel.
set pair_width [expr {2 * $bank_width + $bank_channel}]
set row_width [expr {4 * $pair_width + 3 * $bank_pair_gap}]
set spare [expr {$core_width - $row_width}]
if {$spare < 0} {
  error "floorplan: the bank row needs $row_width um, the core is $core_width um wide"
}
set row_x [expr {$core_left + $spare * $bank_row_west_share}]
set row_y [expr {$core_top - $macro_halo - $bank_height}]
for {set pair 0} {$pair < 4} {incr pair} {
  set x [expr {$row_x + $pair * ($pair_width + $bank_pair_gap)}]
  place_macro -macro_name [[lindex $banks [expr {2 * $pair}]] getName] -location [list $x $row_y] -orientation MY
  set x [expr {$x + $bank_width + $bank_channel}]
  place_macro -macro_name [[lindex $banks [expr {2 * $pair + 1}]] getName] -location [list $x $row_y] -orientation R0
}

# Place the staging macros in the south-east with their pins toward the east edge
set x [expr {$core_right - $egress_strip - $stage_width}]
set y [expr {$core_bottom + $macro_halo}]
place_macro -macro_name [[lindex $stages 1] getName] -location [list $x $y] -orientation MY
set x [expr {$x - $stage_channel - $stage_width}]
place_macro -macro_name [[lindex $stages 0] getName] -location [list $x $y] -orientation MY
foreach inst [concat $banks $stages] {
  $inst setPlacementStatus FIRM
}

# Spread ports evenly over a stretch of one edge, in name order, on alternating layers
proc spread_pins {ports edge from to layers} {
  set step [expr {($to - $from) / [llength $ports]}]
  set index 0
  foreach port [lsort -dictionary $ports] {
    set along [expr {$from + ($index + 0.5) * $step}]
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    switch $edge {
      west {set location [list 0 $along]}
      east {set location [list $::die_width $along]}
      south {set location [list $along 0]}
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_name $port]
    }
  }
  return $names
}

# Place the ingress link on the west edge and the egress link on the east edge below the bank row
spread_pins [port_names ingress_*] west $core_bottom $core_top $pin_hor_layers
spread_pins [port_names egress_*] east $core_bottom [expr {$row_y - $macro_halo}] $pin_hor_layers

# Place clock and reset at the centre of the south edge, AXI to the west of them, TAP and scan to the east
set centre [expr {$die_width / 2}]
place_pin -pin_name clk -layer M5 -location [list $centre 0] -force_to_die_boundary
place_pin -pin_name rst_n -layer M5 -location [list [expr {$centre + 2}] 0] -force_to_die_boundary
set stage_west [expr {[lindex [[lindex $stages 0] getLocation] 0] / double($dbu) - $macro_halo}]
spread_pins [port_names s_axi_*] south [expr {$core_left + 10}] [expr {$centre - 6}] $pin_ver_layers
spread_pins [port_names {tap_* scan_*}] south [expr {$centre + 6}] [expr {$stage_west - 4}] $pin_ver_layers

# Cut rows around the macros and place taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Save the stage
file mkdir $build_dir/floorplan
write_db $build_dir/floorplan/fru.odb
write_def $build_dir/floorplan/fru.def
