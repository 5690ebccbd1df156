# Leaf balancing of the clk tree, sourced by flow/cts.tcl once the trees are built and the SRAMs hung on them
#
# The registers on one leaf net of the tree arrive within a fraction of a picosecond of each other in the
# median, while the leaves spread over some 45 ps at SS and 40 ps at FF, gated and free leaves alike. The
# builder's own estimate agrees with the timer; it stops balancing at its skew limit. Here each leaf whose
# registers arrive early at SS or FF gets a delay cell ahead of its driver, so that it lands inside a band below
# the latest leaf at both corners. The band's top is the latest leaf: nothing is made faster, so the insertion
# delay does not grow at the top. With a setup reserve set, a leaf is delayed only as far as the setup slack of
# the paths that its registers launch allows, less the reserve, since a later launch takes from those paths.
#
# A leaf is a net that drives register clock pins. Its arrival is read at the register farthest from its
# driver and at any scan lockup latch on it, since the others come no later and most lie within a picosecond.
# Cell delays at FF are about 0.56 times those at SS, so a delay cell moves both corners in that ratio; the
# cell is chosen from measured delays, starting from a first guess.

# Late arrival of the rising clk edge at a pin in one scene
proc balance_arrival {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {![regexp {\(clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
    error "clock_balance: no clk arrival at [get_full_name $pin] in scene $scene"
  }
  return $late
}

# Leaf nets of clk: driver instance and the pins that arrive last, the register clock pin farthest from the
# driver and every scan lockup latch, which stand at the ends of the chains. The SRAMs are no leaves: their
# clocks lead their registers on purpose.
proc balance_leaves {} {
  set block [ord::get_db_block]
  set leaves [dict create]
  foreach pin [all_registers -clock clk -clock_pins] {
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    set name [get_full_name $net]
    if {![dict exists $leaves $name]} {
      set driver ""
      foreach iterm [[$block findNet $name] getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      dict set leaves $name [dict create pin "" latches {} driver $driver count 0 distance -1]
    }
    set leaf [dict get $leaves $name]
    set distance 0
    if {[dict get $leaf driver] ne ""} {
      lassign [[dict get $leaf driver] getLocation] dx dy
      lassign [$inst getLocation] px py
      set distance [expr {abs($px - $dx) + abs($py - $dy)}]
    }
    dict set leaf count [expr {[dict get $leaf count] + 1}]
    if {[string match DLL* [[$inst getMaster] getName]]} {
      dict lappend leaf latches $pin
    }
    if {$distance > [dict get $leaf distance]} {
      dict set leaf pin $pin
      dict set leaf distance $distance
    }
    dict set leaves $name $leaf
  }
  return $leaves
}

# Worst setup slack of the paths that the registers of a leaf launch, which a later clock takes from
proc balance_setup_room {name} {
  set room 1e9
  foreach pin [get_pins -of_objects [get_nets $name] -filter "direction == input"] {
    foreach output [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
      set slack [get_property $output slack_max]
      if {[string is double -strict $slack]} {
        set room [expr {min($room, $slack)}]
      }
    }
  }
  return $room
}

# Arrival of every leaf at both corners
proc balance_measure {leaves} {
  dict for {name leaf} $leaves {
    foreach scene {slow fast} {
      set late [balance_arrival [dict get $leaf pin] $scene]
      foreach pin [dict get $leaf latches] {
        set late [expr {max($late, [balance_arrival $pin $scene])}]
      }
      dict set leaves $name $scene $late
    }
  }
  return $leaves
}

# Spread of the leaves at one corner, weighted by nothing: the first and last leaf
proc balance_range {leaves corner} {
  set values [lmap {name leaf} $leaves {dict get $leaf $corner}]
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
unset_dont_use $clock_balance_cells
set leaves [balance_measure [balance_leaves]]
lassign [balance_range $leaves slow] slow_min slow_max
lassign [balance_range $leaves fast] fast_min fast_max
puts [format "clock_balance: %d leaves, SS %.1f to %.1f ps (%.1f), FF %.1f to %.1f ps (%.1f)" [dict size $leaves] \
  $slow_min $slow_max [expr {$slow_max - $slow_min}] $fast_min $fast_max [expr {$fast_max - $fast_min}]]

# The band at each corner, below the latest leaf
set top_slow $slow_max
set top_fast $fast_max
set low_slow [expr {$top_slow - $clock_balance_band_slow}]
set low_fast [expr {$top_fast - $clock_balance_band_fast}]

# Delay of each cell at SS and FF ahead of a leaf driver, first guessed and then measured
set cell_delay [dict create]
foreach {cell slow} $clock_balance_guess {
  dict set cell_delay $cell [list $slow [expr {$slow * $clock_balance_fast_ratio}]]
}

# Each round gives every early leaf a cell, or a new cell in place of the one it has, from what it still needs
set added [dict create]
for {set round 0} {$round < $clock_balance_rounds} {incr round} {
  set changes 0
  set held 0
  set samples [dict create]
  dict for {name leaf} $leaves {
    set slow [dict get $leaf slow]
    set fast [dict get $leaf fast]
    set driver [dict get $leaf driver]
    if {$driver eq ""} {
      continue
    }
    # Delay that the leaf's present cell gives, which a new cell replaces
    set present {0.0 0.0}
    set present_cell ""
    if {[dict exists $added $name]} {
      set present_cell [dict get $added $name]
      set present [dict get $cell_delay [[$present_cell getMaster] getName]]
    }
    set base_slow [expr {$slow - [lindex $present 0]}]
    set base_fast [expr {$fast - [lindex $present 1]}]
    set early [expr {$slow < $low_slow || $fast < $low_fast}]
    set overshot [expr {$present_cell ne "" && ($slow > $top_slow || $fast > $top_fast)}]
    if {!$early && !$overshot} {
      continue
    }
    # The delay that the paths the leaf launches can give, beyond the setup reserve, counted from the leaf
    # without its cell
    set room 1e9
    if {$clock_balance_setup_reserve ne ""} {
      set room [expr {[balance_setup_room $name] + [lindex $present 0] - $clock_balance_setup_reserve}]
    }
    # Choose the cell that lands the leaf nearest its aim at both corners, a little above the bottom of the band:
    # each picosecond of lift makes every path into the leaf's registers that much harder to hold
    set aim_slow [expr {$low_slow + $clock_balance_aim * $clock_balance_band_slow}]
    set aim_fast [expr {$low_fast + $clock_balance_aim * $clock_balance_band_fast}]
    set choice ""
    set choice_cost 1e9
    dict for {cell delays} $cell_delay {
      lassign $delays delay_slow delay_fast
      set end_slow [expr {$base_slow + $delay_slow}]
      set end_fast [expr {$base_fast + $delay_fast}]
      set cost [expr {abs($end_slow - $aim_slow) / $clock_balance_band_slow + abs($end_fast - $aim_fast) / $clock_balance_band_fast}]
      if {$end_slow > $top_slow || $end_fast > $top_fast} {
        set cost [expr {$cost + 10}]
      }
      if {$delay_slow > $room} {
        continue
      }
      if {$cost < $choice_cost} {
        set choice $cell
        set choice_cost $cost
      }
    }
    if {$choice eq ""} {
      incr held
      continue
    }
    if {$present_cell ne "" && $choice eq [[$present_cell getMaster] getName]} {
      continue
    }
    if {$present_cell ne ""} {
      replace_cell [get_cells [$present_cell getName]] $choice
    } else {
      lassign [$driver getLocation] x y
      set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
      insert_buffer -buffer_cell $choice -load_pins [get_pins [$driver getName]/$input] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name clock_balance -net_name clock_balance_net
      set new [[[$driver findITerm $input] getNet] getITerms]
      set cell ""
      foreach iterm $new {
        if {[$iterm isOutputSignal]} {
          set cell [$iterm getInst]
        }
      }
      if {$cell eq "" || ![string match clock_balance* [$cell getName]]} {
        error "clock_balance: no delay cell ahead of [$driver getName]"
      }
      dict set added $name $cell
    }
    dict set samples $name [list $choice $base_slow $base_fast]
    incr changes
  }
  estimate_parasitics -placement
  set leaves [balance_measure $leaves]

  # Learn each cell's delay from the leaves that took it
  set sums [dict create]
  dict for {name sample} $samples {
    lassign $sample cell base_slow base_fast
    dict lappend sums $cell [list [expr {[dict get $leaves $name slow] - $base_slow}] \
      [expr {[dict get $leaves $name fast] - $base_fast}]]
  }
  dict for {cell pairs} $sums {
    set slow [expr {[tcl::mathop::+ {*}[lmap pair $pairs {lindex $pair 0}]] / [llength $pairs]}]
    set fast [expr {[tcl::mathop::+ {*}[lmap pair $pairs {lindex $pair 1}]] / [llength $pairs]}]
    dict set cell_delay $cell [list $slow $fast]
  }
  lassign [balance_range $leaves slow] slow_min slow_max
  lassign [balance_range $leaves fast] fast_min fast_max
  puts "clock_balance: round $round, $held early leaves left as they are for the setup of the paths they launch"
  puts [format "clock_balance: round %d, %d cells set, %d leaves delayed, SS %.1f to %.1f ps (%.1f), FF %.1f to %.1f ps (%.1f)" \
    $round $changes [dict size $added] $slow_min $slow_max [expr {$slow_max - $slow_min}] $fast_min $fast_max \
    [expr {$fast_max - $fast_min}]]
  dict for {cell delays} $cell_delay {
    puts [format "clock_balance: %s delays a leaf by %.1f ps at SS and %.1f ps at FF" $cell {*}$delays]
  }
  if {!$changes} {
    break
  }
}
set_dont_use $dont_use_cells

# Legalize the delay cells and read the band again
detailed_placement
estimate_parasitics -placement
set leaves [balance_measure $leaves]
lassign [balance_range $leaves slow] slow_min slow_max
lassign [balance_range $leaves fast] fast_min fast_max
puts [format "clock_balance: placed, %d delay cells, SS %.1f to %.1f ps (%.1f), FF %.1f to %.1f ps (%.1f)" \
  [dict size $added] $slow_min $slow_max [expr {$slow_max - $slow_min}] $fast_min $fast_max [expr {$fast_max - $fast_min}]]
