# Hold timing of scan links and hold buffers

# Time one database at one corner, the fast one unless HOLD_CORNER names another
# HOLD_DB names the database and HOLD_SPEF its extracted parasitics. Without HOLD_SPEF the wires are
# estimated from placement, as the tree stage does. The tables go to the folder HOLD_OUT.
set corner [expr {[info exists ::env(HOLD_CORNER)] ? $::env(HOLD_CORNER) : "fast"}]
set corners [list $corner]
set ::clock_tree_built 1
source flow/setup.tcl
read_db $::env(HOLD_DB)
read_sdc constraints/flow.sdc
source flow/parasitics.tcl
set_propagated_clock [all_clocks]
if {[info exists ::env(HOLD_SPEF)] && $::env(HOLD_SPEF) ne ""} {
  read_spef $::env(HOLD_SPEF)
} else {
  estimate_parasitics -placement
}
set out_dir $::env(HOLD_OUT)
file mkdir $out_dir
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts [format "hold_classes: worst hold slack %.1f ps at the %s corner" [sta::worst_slack -min] $corner]

# Read the chains in shift order
set chain_file $::env(HOLD_CHAINS)
set table [open $chain_file]
if {[gets $table] ne "chain\tposition\tinstance\tcell\tclock"} {
  error "hold_classes: $chain_file does not start with the chain table header"
}
set rows {}
while {[gets $table line] >= 0} {
  lassign [split $line "\t"] chain position name cell clock
  lappend rows [list $chain $position $name $cell]
}
close $table
puts "hold_classes: [llength $rows] chain elements in $chain_file"

# Give an instance's origin in um
proc location {inst} {
  lassign [$inst getLocation] x y
  return [format "%.2f\t%.2f" [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
}

# Name the net at an instance's clock pin
proc clock_net {inst} {
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "hold_classes: [$inst getName] has no clock net"
  }
  return [[$iterm getNet] getName]
}

# Count the hold buffers of a path and sum the delay from each one's input to the next pin
proc hold_delay {points} {
  set count 0
  set delay 0.0
  set previous ""
  foreach point $points {
    set name [get_full_name [$point pin]]
    if {[regexp {^hold\d+/Y$} $name]} {
      incr count
    }
    if {[regexp {^hold\d+/} $previous]} {
      set delay [expr {$delay + [$point arrival] - $previous_arrival}]
    }
    set previous $name
    set previous_arrival [$point arrival]
  }
  return [list $count [expr {$delay * 1e12}]]
}

# Write one row for each scan input: its worst hold path, the clock arrivals and the inserted delay
set links [open $out_dir/links.tsv w]
puts $links [join {chain position capture cell start launch_net capture_net launch_early launch_late capture_early
  capture_late clock_to_output hold_time crpr slack hold_buffers hold_delay output_to_input launch_x launch_y capture_x
  capture_y} "\t"]
set previous_name ""
set previous_chain ""
set unmatched 0
set count 0
foreach row $rows {
  lassign $row chain position name cell
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "hold_classes: no instance $name in the database"
  }
  set input [expr {[string match DLL* $cell] ? "D" : "SI"}]
  set pin [get_pins $name/$input]
  set ends [find_timing_paths -to $pin -path_delay min]
  if {![llength $ends]} {
    error "hold_classes: no hold path to $name/$input"
  }
  set end [lindex $ends 0]
  set start [get_full_name [$end startpoint]]
  set points [$end points]
  set first [lindex $points 0]
  lassign [hold_delay $points] buffers inserted
  set crossing [expr {([$end data_arrival_time] - [$first arrival]) * 1e12}]
  set capture_pin [get_pins $name/CLK]
  set capture [list [get_property $capture_pin arrival_min_rise] [get_property $capture_pin arrival_max_rise]]
  set capture_net [clock_net $inst]

  # The predecessor in the table must launch the path, or the scan_in port for the first element
  if {$chain ne $previous_chain} {
    set expected "scan_in\[$chain\]"
    set launcher $start
    set previous_name ""
  } else {
    set expected [string map {\\ {}} $previous_name]
    set launcher [string range $start 0 [expr {[string last / $start] - 1}]]
  }
  if {$launcher ne $expected} {
    incr unmatched
    puts "hold_classes: $name/$input is launched from $start, expected $expected"
  }
  if {$previous_name ne ""} {
    set launch_inst [$block findInst $previous_name]
    set launch_pin [get_pins $previous_name/CLK]
    set launch [list [get_property $launch_pin arrival_min_rise] [get_property $launch_pin arrival_max_rise]]
    set launch_net [clock_net $launch_inst]
    set clock_to_output [format %.3f [expr {[$first arrival] * 1e12 - [lindex $launch 0]}]]
    set launch_place [location $launch_inst]
  } else {
    set launch {NA NA}
    set launch_net NA
    set clock_to_output NA
    set launch_place "NA\tNA"
  }
  puts $links [join [list $chain $position $name $cell $start $launch_net $capture_net {*}$launch {*}$capture \
    $clock_to_output [format %.3f [expr {[$end margin] * 1e12}]] [format %.3f [expr {-[$end check_crpr] * 1e12}]] \
    [format %.3f [expr {[$end slack] * 1e12}]] $buffers [format %.3f $inserted] [format %.3f $crossing] \
    $launch_place [location $inst]] "\t"]
  set previous_name $name
  set previous_chain $chain
  incr count
  if {$count % 5000 == 0} {
    puts "hold_classes: $count scan inputs timed"
  }
}
close $links
puts "hold_classes: $count scan inputs timed, $unmatched not launched by their predecessor"

# Write each hold buffer's worst hold path
set buffers [open $out_dir/buffers.tsv w]
puts $buffers "buffer\tcell\tstart\tend\tslack"
set count 0
set untimed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^hold\d+$} $name]} {
    continue
  }
  set ends [find_timing_paths -through [get_pins $name/A] -path_delay min]
  if {[llength $ends]} {
    set end [lindex $ends 0]
    set row [list [get_full_name [$end startpoint]] [get_full_name [$end endpoint]] \
      [format %.3f [expr {[$end slack] * 1e12}]]]
  } else {
    set row {NA NA NA}
    incr untimed
  }
  puts $buffers [join [concat [list $name [[$inst getMaster] getName]] $row] "\t"]
  incr count
}
close $buffers
puts "hold_classes: $count hold buffers traced, $untimed on no hold path"

# Fail on a chain that the netlist does not follow, or on a buffer that no hold check passes through
if {$unmatched} {
  error "hold_classes: $unmatched scan inputs are not launched by their predecessor in $chain_file"
}
if {$untimed} {
  error "hold_classes: $untimed hold buffers lie on no hold path"
}
