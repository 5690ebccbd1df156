# Scan outputs held at 0 outside scan mode

set corners {slow fast}
source flow/setup.tcl
read_db $build_dir/final/fru.odb
set eco_dir $::env(ECO_DIR)/final
file mkdir $eco_dir
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
set_propagated_clock [all_clocks]
source flow/parasitics.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set rules $platform/rcx_patterns.rules

proc um {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

proc plain_name {name} {
  return [string map {\\ ""} $name]
}

# Report slack on extracted wires at both corners
proc report_slack {label} {
  flow_extract_for_timing $::rules
  puts [format "eco12: %s, worst setup slack %.1f ps, worst hold slack %.1f ps" $label \
    [sta::worst_slack -max] [sta::worst_slack -min]]
  with_output_to_variable limits {report_check_types -max_slew -max_capacitance -violators}
  puts "eco12: $label, [regexp -all -line {VIOLATED} $limits] slew and capacitance violations"
}

report_slack "release 1.1"

# Read the chain list
set chain_end {}
set chain_file [open $build_dir/final/chains.tsv]
gets $chain_file
while {[gets $chain_file line] >= 0} {
  lassign [split $line \t] chain position instance
  if {![dict exists $chain_end $chain] || $position > [lindex [dict get $chain_end $chain] 0]} {
    dict set chain_end $chain [list $position [plain_name $instance]]
  }
}
close $chain_file

# Find each scan output's port buffer and trace it back to the last element of its chain
# The gate goes in at the port buffer's input, so that a buffer still drives every output port. Buffers and
# inverters between the element and the gate stay as they are.
set outputs {}
for {set chain 0} {$chain < 16} {incr chain} {
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  if {$bterm eq "NULL"} {
    error "eco12: no port scan_out\[$chain\]"
  }
  set net [$bterm getNet]
  set trace $net
  set last ""
  set port_buffer ""
  while {$last eq ""} {
    set driver ""
    foreach iterm [$trace getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      error "eco12: net [$trace getName] of scan_out\[$chain\] has no driver"
    }
    set master [$driver getMaster]
    if {$port_buffer eq ""} {
      if {![regexp {^BUF} [$master getName]]} {
        error "eco12: scan_out\[$chain\] is driven by [$driver getName] ([$master getName]), not by a port buffer"
      }
      set port_buffer $driver
    }
    if {[$master isSequential]} {
      set last [$driver getName]
    } elseif {[regexp {^(BUF|INV|HB)} [$master getName]]} {
      set trace [[$driver findITerm A] getNet]
    } else {
      error "eco12: scan_out\[$chain\] is driven through [$driver getName] ([$master getName])"
    }
  }
  if {[plain_name $last] ne [lindex [dict get $chain_end $chain] 1]} {
    error "eco12: scan_out\[$chain\] comes from $last, but chain $chain ends at [lindex [dict get $chain_end $chain] 1]"
  }
  set pin_box [$bterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [$pin_box yMin]
  if {$pin_y > [[$block getDieArea] yMin] + 2 * $dbu} {
    error "eco12: scan_out\[$chain\] is not on the south edge"
  }
  set buffer_box [$port_buffer getBBox]
  set anchor_x [expr {([$buffer_box xMin] + [$buffer_box xMax]) / 2}]
  set anchor_y [$buffer_box yMin]
  set buffer_input [$port_buffer findITerm A]
  puts "eco12: scan_out\[$chain\] pin at ([um $pin_x], [um $pin_y]) um, port buffer [$port_buffer getName]\
    ([[$port_buffer getMaster] getName]) at ([um $anchor_x], [um $anchor_y]) um, chain end $last"
  lappend outputs [list $chain $buffer_input [$buffer_input getNet] $anchor_x $anchor_y]
}
set mode_bterm [$block findBTerm scan_mode]
set mode_net [$mode_bterm getNet]
set mode_box [$mode_bterm getBBox]
puts "eco12: scan_mode pin at ([um [expr {([$mode_box xMin] + [$mode_box xMax]) / 2}]], [um [$mode_box yMin]]) um,\
  net [$mode_net getName] with [llength [$mode_net getITerms]] loads"

# Collect the cells of the lowest rows, by row, in order along the row
# Only fill cells may give way to a gate: the decaps and fillers that the finish stage placed.
set gate_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_L]
set gate_width [$gate_master getWidth]
set search_rows 6
set search_reach [expr {round(30 * $dbu)}]
set core [$block getCoreArea]
set row_height [expr {round(0.27 * $dbu)}]
set strip_top [expr {[$core yMin] + $search_rows * $row_height}]
set row_cells {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$box yMin] < $strip_top} {
    dict lappend row_cells [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
}

proc is_fill {inst} {
  return [expr {[lsearch -exact $::filler_cells [[$inst getMaster] getName]] >= 0}]
}

# Choose a run of fill cells for each gate, nearest to its port buffer
# A run exactly one gate wide leaves no gap to fill again, so it wins over a wider run up to 1 um nearer.
set used {}
set placements {}
foreach output $outputs {
  lassign $output chain buffer_input net anchor_x anchor_y
  set best ""
  set best_cost inf
  dict for {row_y cells} $row_cells {
    set cells [lsort -integer -index 0 $cells]
    set count [llength $cells]
    for {set first 0} {$first < $count} {incr first} {
      lassign [lindex $cells $first] start end inst
      if {![is_fill $inst] || [dict exists $used $inst] || abs($start - $anchor_x) > $search_reach} {
        continue
      }
      set covered [list $inst]
      set next $first
      while {$end - $start < $gate_width} {
        incr next
        if {$next >= $count} {
          break
        }
        lassign [lindex $cells $next] next_start next_end next_inst
        if {$next_start != $end || ![is_fill $next_inst] || [dict exists $used $next_inst]} {
          break
        }
        lappend covered $next_inst
        set end $next_end
      }
      if {$end - $start < $gate_width} {
        continue
      }
      set spare [expr {$end - $start - $gate_width}]
      set cost [expr {abs($start + $gate_width / 2 - $anchor_x) + abs($row_y - $anchor_y) + ($spare > 0 ? $dbu : 0)}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best [list $start $row_y $covered $spare]
      }
    }
  }
  if {$best eq ""} {
    error "eco12: no run of fill cells within reach of scan_out\[$chain\]"
  }
  foreach inst [lindex $best 2] {
    dict set used $inst 1
  }
  lappend placements [concat $output $best]
}

# Remove the fill cells that give way, and keep their names for the record
set removed {}
foreach placement $placements {
  foreach inst [lindex $placement 7] {
    lappend removed "[$inst getName] [[$inst getMaster] getName]"
    odb::dbInst_destroy $inst
  }
}
puts "eco12: [llength $removed] fill cells removed"
foreach entry $removed {
  puts "eco12: removed $entry"
}

# Insert one gate per output ahead of its port buffer
# The buffer's old input net keeps its driver and other loads, and a new net joins the gate to the buffer.
set gates {}
set changed_nets [list $mode_net]
foreach placement $placements {
  lassign $placement chain buffer_input net anchor_x anchor_y start row_y covered spare
  set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$chain"]
  set row_orient R0
  foreach row [$block getRows] {
    if {[lindex [$row getOrigin] 1] == $row_y} {
      set row_orient [$row getOrient]
    }
  }
  $gate setOrient $row_orient
  $gate setLocation $start $row_y
  $gate setPlacementStatus PLACED
  set gated_net [odb::dbNet_create $block "scan_out_gated_$chain"]
  $buffer_input disconnect
  $buffer_input connect $gated_net
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect $mode_net
  [$gate findITerm Y] connect $gated_net
  lappend gates $gate
  lappend changed_nets $net $gated_net
  puts [format "eco12: scan_out\[%d\] gate at (%s, %s) um, %s um from its port buffer, %d fill sites left" \
    $chain [um $start] [um $row_y] [um [expr {abs($start + $gate_width / 2 - $anchor_x) + abs($row_y - $anchor_y)}]] \
    [expr {$spare / round(0.054 * $dbu)}]]
}
global_connect

# Legalize the gates with every other cell held in place
set held {}
set before {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $gates $inst] >= 0} {
    continue
  }
  dict set before [$inst getName] [$inst getLocation]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
foreach placement $placements gate $gates {
  lassign [$gate getLocation] x y
  if {$x != [lindex $placement 5] || $y != [lindex $placement 6]} {
    puts "eco12: [$gate getName] moved by legalization to ([um $x], [um $y]) um"
  }
}

# Fill the sites left beside the gates
filler_placement $filler_cells
global_connect
check_placement -verbose
set moved 0
set added {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    lappend added "$name [[$inst getMaster] getName]"
  } elseif {[dict get $before $name] ne [$inst getLocation]} {
    incr moved
  }
}
puts "eco12: [llength $added] cells added, $moved cells of release 1.1 moved"
foreach entry $added {
  puts "eco12: added $entry"
}
if {$moved} {
  error "eco12: $moved cells of release 1.1 moved"
}

# Route the nets whose pins changed
global_route -start_incremental
foreach net $changed_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $eco_dir/drc.rpt -verbose 1
puts "eco12: [llength [lsort -unique $changed_nets]] nets rerouted"
foreach net [lsort -unique $changed_nets] {
  puts "eco12: rerouted [$net getName]"
}
set antennas [check_antennas -report_file $eco_dir/antenna.rpt]
puts "eco12: $antennas antenna violations"

# Save the final database, layout and netlist
write_db $eco_dir/fru.odb
write_def $eco_dir/fru.def
write_verilog $eco_dir/fru.v
file copy -force $build_dir/final/chains.tsv $eco_dir/chains.tsv
file mtime $eco_dir/chains.tsv [clock seconds]

# Report the change on its own extraction
# The flow's constraints leave scan_mode free, so they also time the new path from scan_mode to scan_out, which
# every sign-off mode holds constant. flow/timing.tcl times each mode on the parasitics written below.
report_slack "release 1.2"
report_checks -path_delay min -format end -group_path_count 5
extract_parasitics -ext_model_file $rules
write_spef $eco_dir/fru.spef
