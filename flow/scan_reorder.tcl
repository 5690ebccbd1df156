# Scan chain order by clock leaf, sourced once the tree is built

# Read the chains as stitched
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set table [open $build_dir/stitch/chains.tsv]
gets $table
set chain_rows [dict create]
while {[gets $table line] >= 0} {
  lassign [split $line "\t"] chain position name cell clock
  dict lappend chain_rows $chain [list $name $cell $clock]
}
close $table

# Group a chain part's units by the clock net at their first flop, and order the groups and each
# group's units in serpentine strips
proc leaf_order {units strip} {
  global block dbu
  set groups [dict create]
  foreach unit $units {
    set inst [$block findInst [lindex $unit 0]]
    set leaf [[[$inst findITerm CLK] getNet] getName]
    lassign [$inst getLocation] x y
    dict lappend groups $leaf [list $unit [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
  set keyed {}
  dict for {leaf members} $groups {
    set sum_x 0.0
    set sum_y 0.0
    foreach member $members {
      set sum_x [expr {$sum_x + [lindex $member 1]}]
      set sum_y [expr {$sum_y + [lindex $member 2]}]
    }
    set x [expr {$sum_x / [llength $members]}]
    set y [expr {$sum_y / [llength $members]}]
    set row [expr {int(floor($y / ($strip * 4)))}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $members]
  }
  set ordered {}
  foreach group [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    set inner {}
    foreach member [lindex $group 2] {
      lassign $member unit x y
      set row [expr {int(floor($y / $strip))}]
      lappend inner [list $row [expr {$row % 2 ? -$x : $x}] $unit]
    }
    foreach entry [lsort -integer -index 0 [lsort -real -index 1 $inner]] {
      lappend ordered [lindex $entry 2]
    }
  }
  return $ordered
}

# Connect an input pin to a net
proc rewire {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# Stitch each chain again in the new order, keeping its flops, its lockup latch and its ports
set table [open $build_dir/cts/chains.tsv w]
puts $table "chain\tposition\tinstance\tcell\tclock"
dict for {chain rows} $chain_rows {
  set lockup ""
  set parts [dict create clk {} s_axi_aclk {}]
  set pending ""
  foreach row $rows {
    lassign $row name cell clock
    if {[string match DLL* $cell]} {
      set lockup $name
      continue
    }
    # Keep a synchronizer's second stage right behind its first, as stitching left them
    if {$pending ne ""} {
      if {![regexp {u_sync_[a-z_]+\.q\\?\[} $name]} {
        error "scan_reorder: $pending is not followed by its second stage in chain $chain"
      }
      dict lappend parts $clock [list $pending $name]
      set pending ""
      continue
    }
    if {[regexp {u_sync_[a-z_]+\.meta\\?\[} $name]} {
      set pending $name
      continue
    }
    dict lappend parts $clock [list $name]
  }
  if {$pending ne ""} {
    error "scan_reorder: chain $chain ends on a synchronizer's first stage"
  }

  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set position 0
  set previous ""
  foreach clock {clk s_axi_aclk} {
    set units [dict get $parts $clock]
    if {![llength $units]} {
      continue
    }
    if {$previous ne ""} {
      if {$lockup eq ""} {
        error "scan_reorder: chain $chain changes clock without a lockup latch"
      }
      set latch [$block findInst $lockup]
      rewire $latch D $net
      rewire $latch CLK [[$previous findITerm CLK] getNet]
      set net [[$latch findITerm Q] getNet]
      puts $table "$chain\t$position\t$lockup\t[[$latch getMaster] getName]\t$previous_clock"
      incr position
    }
    foreach unit [leaf_order $units $chain_strip] {
      foreach name $unit {
        set inst [$block findInst $name]
        rewire $inst SI $net
        set net [[$inst findITerm QN] getNet]
        puts $table "$chain\t$position\t$name\t[[$inst getMaster] getName]\t$clock"
        incr position
        set previous $inst
        set previous_clock $clock
      }
    }
  }

  # Drive the port's buffer from the new last flop
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      rewire [$iterm getInst] A $net
    }
  }
}
close $table
puts "scan_reorder: [dict size $chain_rows] chains ordered by clock leaf"
