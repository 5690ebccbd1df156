# Clock tree and repair

set corners {slow fast}
source flow/setup.tcl
read_db $build_dir/stitch/fru.odb
file mkdir $build_dir/cts
read_sdc constraints/flow.sdc
source flow/parasitics.tcl
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# Buffer the ports, and the scan enable as a tree
buffer_ports
estimate_parasitics -placement
repair_design
detailed_placement

# Take the SRAM clock pins off the tree
# The tree builder puts macros on a tree of their own, clocked well before the registers. They are hung
# on the register tree after it is built instead, at the offset the plan gives them.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    if {[[$pin getNet] getName] ne "clk"} {
      error "cts: [$inst getName] is clocked from [[$pin getNet] getName], not the clk port"
    }
    lappend sram_clocks [list $inst [$pin getNet]]
    $pin disconnect
  }
}

# Clock gates on the faster cell of the plan
# Synthesis maps every clock gate to ICGx1_ASAP7_75t_R, whose delay sets the gated branches behind the free
# ones. Each gate takes the faster cell before the tree is built, so that the builder balances with it.
set gate_master [[ord::get_db] findMaster $clock_gate_cell]
set gates 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [[$inst getMaster] getName] ne $clock_gate_cell} {
    $inst swapMaster $gate_master
    incr gates
  }
}
puts "cts: $gates clock gates on $clock_gate_cell"
detailed_placement

# Build the trees with clock wires on M5
set_wire_rc -clock -layer $clock_wire_layer
flow_clock_tree $clock_buffers $clock_root_buffer $clock_max_slew $clock_max_skew
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Delay the AXI clock to the core clock's insertion delay
# The two trees are built apart, and the small AXI tree came out 250 ps ahead of the core tree, which
# turned every path from the AXI registers into the core into a hold repair. Cells are added at the
# AXI root, coarse while far off and fine near the aim.
proc mean_arrival {clock} {
  set pins [all_registers -clock $clock -edge_triggered -clock_pins]
  set stride [expr {max(1, [llength $pins] / 400)}]
  set sum 0.0
  set count 0
  for {set index 0} {$index < [llength $pins]} {incr index $stride} {
    set pin [lindex $pins $index]
    with_output_to_variable text [list report_arrival -scene slow -digits 3 $pin]
    if {[regexp "\\($clock \\^\\) r \[-0-9.\]+:(\[-0-9.\]+)" $text -> late]} {
      set sum [expr {$sum + $late}]
      incr count
    }
  }
  if {!$count} {
    error "cts: no arrival of $clock at its registers"
  }
  return [expr {$sum / $count}]
}
set tail_net [[$block findBTerm s_axi_aclk] getNet]
set port_box [[$block findBTerm s_axi_aclk] getBBox]
set delay_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set delay_y [expr {[$port_box yMax] + 2 * [$block getDbUnitsPerMicron]}]
for {set step 0} {$step < 40} {incr step} {
  set gap [expr {[mean_arrival clk] - [mean_arrival s_axi_aclk]}]
  puts [format "cts: AXI clock %.1f ps ahead of the core clock" $gap]
  if {$gap < $axi_clock_tolerance} {
    break
  }
  set cell [expr {$gap > $axi_clock_coarse_step ? $axi_clock_coarse_cell : $axi_clock_fine_cell}]
  set delay [odb::dbInst_create $block [[ord::get_db] findMaster $cell] axi_clock_delay_$step]
  $delay setLocation $delay_x $delay_y
  $delay setPlacementStatus PLACED
  set delayed_net [odb::dbNet_create $block axi_clock_delay_${step}_net]
  $delayed_net setSigType CLOCK
  foreach load [$tail_net getITerms] {
    if {[$load isInputSignal]} {
      $load disconnect
      $load connect $delayed_net
    }
  }
  [$delay findITerm A] connect $tail_net
  [$delay findITerm Y] connect $delayed_net
  set tail_net $delayed_net
  estimate_parasitics -placement
}

# Read the late arrival of a rising clock edge at a pin, at the corner that sets the SRAM lead
proc clock_arrival {pin} {
  with_output_to_variable text [list report_arrival -scene $::sram_clock_corner -digits 3 $pin]
  if {![regexp {\(clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
    error "cts: no clk arrival at [get_full_name $pin]"
  }
  return $late
}

# List the nets of the ungated clk tree, each with its driver's location and output arrival
set tree_nets {}
set pending [list [[$block findBTerm clk] getNet]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      set output [$inst findITerm Y]
      lassign [$inst getLocation] x y
      lappend tree_nets [list [$output getNet] $x $y [clock_arrival [get_pins [$inst getName]/Y]]]
      lappend pending [$output getNet]
    }
  }
}

# Give each SRAM a clock buffer of its own, fed from the tree net that clocks it ahead of its driving registers
# The buffer stands by the macro's clock pin, which loads it with 25 fF. A tap beside the driver of the feed
# drives the wire from there to the buffer, so that the tree net, which the builder balanced without the SRAMs,
# takes one more input pin and no long wire. The feed is chosen again until the pin's arrival is within reach
# of the target, learning the delay from the feed to the pin from each try.
set dbu [$block getDbUnitsPerMicron]
set sram_buffer_master [[ord::get_db] findMaster $sram_clock_buffer]
set sram_tap_master [[ord::get_db] findMaster $sram_clock_tap]
set index 0
foreach entry $sram_clocks {
  lassign $entry inst old_net
  set name [$inst getName]
  set clock_pins [dict create]
  foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
    foreach start [get_fanin -to $pin -startpoints_only] {
      if {[string match */CLK [get_full_name $start]]} {
        dict set clock_pins [get_full_name $start] 1
      }
    }
  }
  set arrivals {}
  foreach clock_pin [dict keys $clock_pins] {
    lappend arrivals [clock_arrival [get_pins $clock_pin]]
  }
  set drivers [expr {([tcl::mathop::+ {*}$arrivals]) / [llength $arrivals]}]
  set target [expr {$drivers - $sram_clock_lead}]

  # Place the buffer at the clock pin and tie it to the macro, and the tap to the buffer
  set pin_box [[$inst findITerm clk] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set buffer [odb::dbInst_create $block $sram_buffer_master sram_clock_buffer_$index]
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  set buffer_net [odb::dbNet_create $block sram_clock_$index]
  $buffer_net setSigType CLOCK
  [$buffer findITerm Y] connect $buffer_net
  [$inst findITerm clk] connect $buffer_net
  set tap [odb::dbInst_create $block $sram_tap_master sram_clock_tap_$index]
  $tap setPlacementStatus PLACED
  set tap_net [odb::dbNet_create $block sram_clock_feed_$index]
  $tap_net setSigType CLOCK
  [$tap findITerm Y] connect $tap_net
  [$buffer findITerm A] connect $tap_net
  incr index

  # Choose the feed: the delay from the tap to the pin grows with the wire to the buffer
  set delay $sram_clock_buffer_delay
  set tried {}
  set best ""
  set best_error 1e9
  for {set attempt 0} {$attempt < $sram_clock_attempts} {incr attempt} {
    set choice ""
    set choice_cost 1e9
    foreach candidate $tree_nets {
      lassign $candidate net x y arrival
      set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
      if {$distance > $sram_clock_reach || $net in $tried} {
        continue
      }
      set cost [expr {abs($arrival + $delay + $sram_clock_wire_delay * $distance - $target)}]
      if {$cost < $choice_cost} {
        set choice $candidate
        set choice_cost $cost
      }
    }
    if {$choice eq ""} {
      break
    }
    lassign $choice net x y arrival
    lappend tried $net
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
    $tap setLocation $x $y
    set input [$tap findITerm A]
    if {[$input getNet] ne "NULL"} {
      $input disconnect
    }
    $input connect $net
    estimate_parasitics -placement
    set reached [clock_arrival [get_pins $name/clk]]
    set error [expr {$reached - $target}]
    puts [format "cts: %s from %s (%.1f ps, %.0f um) reaches %.1f ps, target %.1f ps" $name [$net getName] \
      $arrival $distance $reached $target]
    if {abs($error) < abs($best_error)} {
      set best [list $net $x $y]
      set best_error $error
    }
    if {abs($error) <= $sram_clock_tolerance} {
      break
    }
    set delay [expr {$reached - $arrival - $sram_clock_wire_delay * $distance}]
  }
  if {$best eq ""} {
    error "cts: no clock tree net within $sram_clock_reach um of $name"
  }

  # Keep the best feed
  lassign $best net x y
  $tap setLocation $x $y
  set input [$tap findITerm A]
  $input disconnect
  $input connect $net
  if {abs($best_error) > $sram_clock_tolerance} {
    puts "cts: $name misses its clock target by [format %.1f $best_error] ps"
  }
}
detailed_placement

# Bring the early leaves of the clk tree into a band below the latest, with the SRAMs hung on it
source flow/clock_balance.tcl

# Order each chain by clock leaf, so that neighbours in a chain share their clock net
source flow/scan_reorder.tcl
write_db $build_dir/cts/tree.odb

# Read the constraints again, so that port budgets count from the built tree
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

if {[info exists ::env(TREE_ONLY)]} {
  report_checks -path_delay max -group_path_count 3
  exit
}

# Repair setup
# Hold is repaired on the routed layout alone (flow/route.tcl and flow/eco.tcl). Repaired here on placement
# estimates and again at global route, the balanced tree took 5,306 hold buffers, and the worst hold path
# through nine in ten of them kept over 28 ps of slack on the extracted layout; repaired on the routed layout
# alone, it took 2,249 (runs/k2_clock_tree.rst).
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose

# Report the stage
estimate_parasitics -placement
report_design_area
report_clock_skew
puts "cts: worst setup slack [format %.1f [sta::worst_slack -max]] ps, total [format %.1f [sta::total_negative_slack -max]] ps"
puts "cts: worst hold slack [format %.1f [sta::worst_slack -min]] ps, total [format %.1f [sta::total_negative_slack -min]] ps"

# Save the stage
write_db $build_dir/cts/fru.odb
write_def $build_dir/cts/fru.def
write_verilog $build_dir/cts/fru.v
