# Engineering change on the routed database
#
# Reads the routed layout, extracts its wires, sets each SRAM clock's lead over its driving registers on the
# extracted tree, repairs the last setup, hold, slew and capacitance misses at the slow and the fast corner,
# and routes every change incrementally. Each mode is then timed on this stage's parasitics by flow/timing.tcl.

set corners {slow fast}
source flow/setup.tcl
read_db $build_dir/route/fru.odb
set eco_dir $build_dir/eco
file mkdir $eco_dir
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
set_propagated_clock [all_clocks]
source flow/parasitics.tcl
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set rules $platform/rcx_patterns.rules

proc extract {} {
  flow_extract_for_timing $::rules
}

proc report_stage {label} {
  puts [format "eco: %s, worst setup slack %.1f ps (total %.1f), worst hold slack %.1f ps (total %.1f)" $label \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] [sta::total_negative_slack -min]]
  with_output_to_variable limits {report_check_types -max_slew -max_capacitance -violators}
  set misses [regexp -all -line {VIOLATED} $limits]
  puts "eco: $label, $misses slew and capacitance violations"
}

# Late arrival of the rising clk edge at a pin, by default at the fast corner, where the SRAMs' hold binds
proc fast_arrival {pin {scene fast}} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {![regexp {\(clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
    error "eco: no clk arrival at [get_full_name $pin] at the $scene corner"
  }
  return $late
}

# Route the nets whose pins changed
# Their wires are taken off, so the router lays them whole again beside the unchanged wiring.
proc route_changes {nets} {
  global_route -start_incremental
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::eco_dir/drc_sram.rpt -verbose 0
}

extract
report_stage "routed layout"

# SRAM clocks
# Each SRAM has its own clock buffer beside its clock pin, driven by a tap beside the driver of its feed, a net
# of the tree (flow/cts.tcl). Its lead over the mean clock arrival at its driving registers was aimed at the
# fast corner on estimated wires before routing, and moves by up to 22 ps by the time the wires are routed and
# extracted. Here it is measured on the extracted layout, and a tap whose lead lies outside the window is fed
# from another net of the tree whose driver stands near it.
set sram_entries {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set buffer ""
  foreach iterm [[[$inst findITerm clk] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set buffer [$iterm getInst]
    }
  }
  if {$buffer eq "" || ![string match sram_clock_buffer_* [$buffer getName]]} {
    error "eco: $name is not clocked by its own SRAM clock buffer"
  }
  set tap ""
  foreach iterm [[[$buffer findITerm A] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set tap [$iterm getInst]
    }
  }
  if {$tap eq "" || ![string match sram_clock_tap_* [$tap getName]]} {
    error "eco: the clock buffer of $name is not fed by its own tap"
  }
  set inputs {}
  foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
    if {![get_property $pin is_register_clock]} {
      lappend inputs $pin
    }
  }
  set drivers {}
  foreach start [get_fanin -to $inputs -startpoints_only] {
    if {![get_property $start is_port] && [get_property $start is_register_clock]} {
      lappend drivers $start
    }
  }
  if {![llength $drivers]} {
    error "eco: no driving registers found for $name"
  }
  lappend sram_entries [list $name $tap $drivers]
}

proc sram_lead {entry {scene fast}} {
  lassign $entry name tap drivers
  set sum 0.0
  foreach pin $drivers {
    set sum [expr {$sum + [fast_arrival $pin $scene]}]
  }
  set mean [expr {$sum / [llength $drivers]}]
  set reached [fast_arrival [get_pins $name/clk] $scene]
  return [list $mean $reached [expr {$mean - $reached}]]
}

# Nets of the ungated clk tree, each with its driver's output arrival and location
proc tree_nets {} {
  set nets {}
  set pending [list [[$::block findBTerm clk] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]
          && ![string match sram_clock_* [$inst getName]]} {
        set output [$inst findITerm Y]
        lassign [$inst getLocation] x y
        lappend nets [list [$output getNet] $x $y [fast_arrival [get_pins [$inst getName]/Y]]]
        lappend pending [$output getNet]
      }
    }
  }
  return $nets
}

proc feed_point {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  error "eco: [$net getName] has no driver"
}

set tree [tree_nets]
set moved {}
for {set attempt 0} {$attempt < $sram_eco_attempts} {incr attempt} {
  set changed {}
  foreach entry $sram_entries {
    lassign $entry name tap drivers
    lassign [sram_lead $entry] mean reached lead
    set slow_lead [lindex [sram_lead $entry slow] 2]
    set input [$tap findITerm A]
    set feed [$input getNet]
    puts [format "eco: %s fed from %s, clock at %.1f ps, leads its %d driving registers by %.1f ps (%.1f ps at the\
      slow corner)" $name [$feed getName] $reached [llength $drivers] $lead $slow_lead]
    if {$lead >= $sram_eco_min_lead && $lead <= $sram_eco_max_lead && $slow_lead <= $sram_eco_max_slow_lead} {
      continue
    }
    # Learn the delay from the feed's driver through the tap to the pin, and its growth with distance
    set feed_arrival ""
    foreach item $tree {
        if {[lindex $item 0] eq $feed} {
        set feed_arrival [lindex $item 3]
      }
    }
    if {$feed_arrival eq ""} {
      error "eco: the feed [$feed getName] of $name is not a net of the clk tree"
    }
    lassign [$tap getLocation] bx by
    lassign [feed_point $feed] fx fy
    set feed_distance [expr {(abs($fx - $bx) + abs($fy - $by)) / double($dbu)}]
    set delay [expr {$reached - $feed_arrival}]
    set target [expr {$mean - $sram_clock_lead}]
    set choice ""
    set choice_cost 1e9
    foreach item $tree {
      lassign $item net x y arrival
      set distance [expr {(abs($x - $bx) + abs($y - $by)) / double($dbu)}]
      if {$distance > $sram_eco_tap_reach || $net eq $feed} {
        continue
      }
      set estimate [expr {$arrival + $delay + $sram_eco_wire_delay * ($distance - $feed_distance)}]
      set cost [expr {abs($estimate - $target)}]
      if {$cost < $choice_cost} {
        set choice [list $net $estimate]
        set choice_cost $cost
      }
    }
    if {$choice eq ""} {
      puts "eco: $name has no other tree net within $sram_eco_tap_reach um of its tap"
      continue
    }
    lassign $choice net estimate
    if {abs($estimate - $target) >= abs($reached - $target)} {
      puts "eco: $name has no feed nearer its target of [format %.1f $target] ps"
      continue
    }
    puts [format "eco: %s moves to %s, estimated at %.1f ps against a target of %.1f ps" \
      $name [$net getName] $estimate $target]
    $input disconnect
    $input connect $net
    lappend changed $feed $net
    lappend moved $name
  }
  if {![llength $changed]} {
    break
  }
  route_changes [lsort -unique $changed]
  extract
  set tree [tree_nets]
}
foreach entry $sram_entries {
  lassign [sram_lead $entry] mean reached lead
  puts [format "eco: %s lead %.1f ps at the fast corner after the clock changes, %.1f ps at the slow corner" \
    [lindex $entry 0] $lead [lindex [sram_lead $entry slow] 2]]
}
report_stage "SRAM clocks set"

# Repair the last misses on extracted wires, routing and extracting again each round
unset_dont_use $hold_cells
flow_repair_routed $rules $routed_setup_margin $routed_hold_margin
set_dont_use $dont_use_cells

# Threshold recovery: SLVT cells with spare setup slack back to LVT, on the extraction of the last repair
# The LVT cell has the SLVT cell's footprint and pins, so no wire moves. Cells are visited in the database's
# order and each is judged on the slack left after the swaps before it. Hold is timed again below and in
# every mode by flow/timing.tcl.
extract
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match *_ASAP7_75t_SL $master]} {
    continue
  }
  set lvt [string map {_75t_SL _75t_L} $master]
  if {[[ord::get_db] findMaster $lvt] eq "NULL"} {
    continue
  }
  # An output that no setup check reaches has no slack to lose
  set worst inf
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst > $vt_recovery_slack} {
    replace_cell [get_cells [$inst getName]] $lvt
    incr swapped
  } else {
    incr kept
  }
}
puts "eco: $swapped SLVT cells with over $vt_recovery_slack ps of setup slack back to LVT, $kept kept"
report_stage "after threshold recovery"

# Check the antenna rules and the router's result
set antennas [check_antennas -report_file $eco_dir/antenna.rpt]
puts "eco: $antennas antenna violations"

# Save the stage before extraction, which drops the router's patches
write_db $eco_dir/fru.odb
write_def $eco_dir/fru.def

# Report the stage on its own extraction, and keep the parasitics for timing each mode
extract_parasitics -ext_model_file $rules
write_spef $eco_dir/fru.spef
read_spef $eco_dir/fru.spef
report_design_area
report_stage "after repair"
foreach entry $sram_entries {
  lassign [sram_lead $entry] mean reached lead
  puts [format "eco: %s lead %.1f ps at the fast corner, %.1f ps at the slow corner" [lindex $entry 0] $lead \
    [lindex [sram_lead $entry slow] 2]]
}
