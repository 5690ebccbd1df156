# Scan chain order by clock branch, sourced once the tree is built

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

# Read the clock tree cells above a clock net, from the port down to the net's driver
# A clock gate is passed through its CLK pin, a buffer through its input.
set branch_cache [dict create]
proc clock_branch {net} {
  global branch_cache
  set name [$net getName]
  if {[dict exists $branch_cache $name]} {
    return [dict get $branch_cache $name]
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  set branch {}
  if {$driver ne ""} {
    set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
    set branch [concat [clock_branch [[$driver findITerm $input] getNet]] [list [$driver getName]]]
  }
  dict set branch_cache $name $branch
  return $branch
}

# Order entries of {x y unit} in serpentine strips
proc serpentine {entries strip} {
  set keyed {}
  foreach entry $entries {
    lassign $entry x y
    set row [expr {int(floor($y / $strip))}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $entry]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# Walk one branch of the tree depth first
# The units on the branch's own net form one group and each lower branch another, and the groups follow in
# serpentine strips of their centroids. Neighbours in a chain then share as much clock path as the tree
# allows. Leaves under two different clock gates differ by up to 37 ps at the fast corner (run s4) and may
# share only the root, where pessimism removal gives back 4.5 ps of the derates, so such links are kept few.
proc branch_walk {entries depth strip} {
  set own {}
  set lower [dict create]
  foreach entry $entries {
    set branch [lindex $entry 0]
    if {[llength $branch] <= $depth} {
      lappend own [lrange $entry 1 end]
    } else {
      dict lappend lower [lindex $branch $depth] $entry
    }
  }
  set groups {}
  if {[llength $own]} {
    lappend groups [list own $own]
  }
  dict for {name members} $lower {
    lappend groups [list lower $members]
  }

  # Place each group at its centroid and order the groups
  set placed {}
  foreach group $groups {
    lassign $group kind members
    set sum_x 0.0
    set sum_y 0.0
    foreach member $members {
      lassign [expr {$kind eq "own" ? $member : [lrange $member 1 end]}] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    lappend placed [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}] $group]
  }
  set ordered {}
  foreach item [serpentine $placed [expr {$strip * 4}]] {
    lassign [lindex $item 2] kind members
    if {$kind eq "own"} {
      foreach member [serpentine $members $strip] {
        lappend ordered [lindex $member 2]
      }
    } else {
      lappend ordered {*}[branch_walk $members [expr {$depth + 1}] $strip]
    }
  }
  return $ordered
}

# Order a chain part's units by the clock branch of their first flop
proc branch_order {units strip} {
  global block dbu
  set entries {}
  foreach unit $units {
    set inst [$block findInst [lindex $unit 0]]
    lassign [$inst getLocation] x y
    lappend entries [list [clock_branch [[$inst findITerm CLK] getNet]] [expr {$x / double($dbu)}] \
      [expr {$y / double($dbu)}] $unit]
  }
  return [branch_walk $entries 0 $strip]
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
    foreach unit [branch_order $units $chain_strip] {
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

  # Drive the port's gate from the new last flop
  set gate [$block findInst "scan_out_gate_$chain"]
  if {$gate eq "NULL"} {
    error "scan_reorder: scan_out\[$chain\] has no gate"
  }
  rewire $gate A $net
}
close $table
puts "scan_reorder: [dict size $chain_rows] chains ordered by clock branch"
