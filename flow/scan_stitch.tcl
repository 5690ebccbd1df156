# Scan chain stitching

source flow/setup.tcl
read_db $build_dir/place/fru.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Trace a clock pin's net back through clock gates and buffers to its port
proc clock_root {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Collect the scan flops with their clock and place
set flops {}
set roots [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if {![dict exists $roots $clock_net]} {
    dict set roots $clock_net [clock_root $clock_net]
  }
  set clock [dict get $roots $clock_net]
  if {$clock ni {clk s_axi_aclk}} {
    error "scan_stitch: [$inst getName] is clocked from '$clock'"
  }
  lassign [$inst getLocation] x y
  lappend flops [list [$inst getName] $clock [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
set flop_count [llength $flops]
puts "scan_stitch: $flop_count scan flops"

# Keep each synchronizer's stages together, its first stage ahead of its second
# A unit is a list of flop names that stays whole in a chain; the unit's place is its first flop's.
set second_stage [dict create]
foreach flop $flops {
  set name [lindex $flop 0]
  if {[regexp {^(.*u_sync_[a-z_]+)\.meta(\\?\[[0-9]+\\?\].*)$} $name -> prefix bit]} {
    dict set second_stage $name "$prefix.q$bit"
  }
}
set followers [dict values $second_stage]
set units {}
foreach flop $flops {
  lassign $flop name clock x y
  if {$name in $followers} {
    continue
  }
  set members [list $name]
  if {[dict exists $second_stage $name]} {
    lappend members [dict get $second_stage $name]
  }
  lappend units [list $members $clock $x $y]
}

# Split the flops into equal regions: columns by x, then rows by y
proc split_even {units parts index} {
  set sorted [lsort -real -index $index $units]
  set total 0
  foreach unit $sorted {
    incr total [llength [lindex $unit 0]]
  }
  set groups {}
  set current {}
  set count 0
  set part 1
  foreach unit $sorted {
    lappend current $unit
    incr count [llength [lindex $unit 0]]
    if {$part < $parts && $count >= round($total * $part / double($parts))} {
      lappend groups $current
      set current {}
      incr part
    }
  }
  lappend groups $current
  return $groups
}
set regions {}
foreach column [split_even $units $chain_columns 2] {
  foreach region [split_even $column $chain_rows 3] {
    lappend regions $region
  }
}
if {[llength $regions] != $scan_chains} {
  error "scan_stitch: [llength $regions] regions for $scan_chains chains"
}

# Order a region's units in serpentine strips
proc serpentine {units strip} {
  set keyed {}
  foreach unit $units {
    lassign $unit members clock x y
    set row [expr {int(floor($y / $strip))}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $unit]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

# Connect a pin to the net that drives an output, making the net if it has none
proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_$pin"]
    $iterm connect $net
  }
  return $net
}
proc hook_input {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# Release the tie nets that hold SI low
foreach net [$block getNets] {
  if {[string match scan_tie_* [$net getName]]} {
    $net setDoNotTouch 0
  }
}

# Stitch each region as one chain, core clock first, then a lockup latch and the AXI clock
set lockup_master [$db findMaster $lockup_cell]
set gate_master [$db findMaster AND2x2_ASAP7_75t_L]
set mode_net [[$block findBTerm scan_mode] getNet]
if {$mode_net eq "NULL"} {
  error "scan_stitch: scan_mode has no net"
}
file mkdir $build_dir/stitch
set table [open $build_dir/stitch/chains.tsv w]
puts $table "chain\tposition\tinstance\tcell\tclock"
set lengths {}
set lockups 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set region [lindex $regions $chain]
  set order {}
  foreach clock {clk s_axi_aclk} {
    set domain [lsearch -all -inline -index 1 $region $clock]
    foreach unit [serpentine $domain $chain_strip] {
      foreach name [lindex $unit 0] {
        lappend order [list $name $clock]
      }
    }
  }

  # Take scan data in from the port
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set net [$in_port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $in_port connect $net
  }
  set previous_clock ""
  set previous_inst ""
  set position 0
  foreach element $order {
    lassign $element name clock
    set inst [$block findInst $name]

    # Hold the data for half a cycle where the chain passes to the other clock tree
    if {$previous_clock ne "" && $clock ne $previous_clock} {
      set latch [odb::dbInst_create $block $lockup_master "scan_lockup_$chain"]
      $latch setLocation {*}[$inst getLocation]
      $latch setPlacementStatus PLACED
      hook_input $latch D $net
      hook_input $latch CLK [[$previous_inst findITerm CLK] getNet]
      set net [output_net $latch Q]
      puts $table "$chain\t$position\tscan_lockup_$chain\t$lockup_cell\t$previous_clock"
      incr position
      incr lockups
    }
    hook_input $inst SI $net
    set net [output_net $inst QN]
    puts $table "$chain\t$position\t$name\t[[$inst getMaster] getName]\t$clock"
    incr position
    set previous_clock $clock
    set previous_inst $inst
  }

  # Drive the port's output buffer from the last flop
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set port_net [$out_port getNet]
  set buffer ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set buffer [$iterm getInst]
    }
  }
  if {$buffer eq ""} {
    error "scan_stitch: scan_out\[$chain\] has no driving buffer"
  }

  # Gate the chain's end with scan_mode ahead of the port buffer, so that the port is 0 outside scan mode
  set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$chain"]
  $gate setLocation {*}[$buffer getLocation]
  $gate setPlacementStatus PLACED
  hook_input $gate A $net
  hook_input $gate B $mode_net
  set net [odb::dbNet_create $block "scan_out_gated_$chain"]
  [$gate findITerm Y] connect $net
  hook_input $buffer A $net
  lappend lengths [llength $order]
}
close $table

# Remove the tie cells that nothing reads any more
set removed 0
foreach inst [$block getInsts] {
  if {![string match TIELO* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm L] getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    continue
  }
  odb::dbInst_destroy $inst
  if {$net ne "NULL"} {
    odb::dbNet_destroy $net
  }
  incr removed
}

# Check the balance and that every flop is in a chain
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
set spread [expr {100.0 * ($longest - $shortest) / $longest}]
puts "scan_stitch: $scan_chains chains of $shortest to $longest flops ([format %.2f $spread]%), $lockups lockup latches,\
  $scan_chains scan_out gates, $removed tie cells removed"
set stitched [expr [join $lengths +]]
if {$stitched != $flop_count} {
  error "scan_stitch: $stitched flops in chains, $flop_count scan flops"
}
if {$spread > 2.0} {
  error "scan_stitch: chain lengths differ by [format %.2f $spread]%"
}

# Legalize the lockup latches and the scan_out gates
detailed_placement
check_placement -verbose

# Save the stage
write_db $build_dir/stitch/fru.odb
write_def $build_dir/stitch/fru.def
write_verilog $build_dir/stitch/fru.v
