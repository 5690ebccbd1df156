# Clock arrivals at the registers and SRAMs

set clock_report $build_dir/final/clock_$corner.txt

# Count the tree cells between a clock port and a net
# A net driven by an input port has depth 0. A cell other than a buffer, an inverter or a clock gate
# ends the walk with -1, as does a net without a driver.
proc clock_depth {net} {
  global clock_depths
  set name [get_full_name $net]
  if {[info exists clock_depths($name)]} {
    return $clock_depths($name)
  }
  set depth -1
  if {[llength [get_ports -quiet -of_objects $net -filter "direction == input"]]} {
    set depth 0
  } else {
    set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
    if {$driver ne ""} {
      set inputs {}
      foreach pin [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"] {
        dict set inputs [get_name $pin] $pin
      }
      set input ""
      if {[dict exists $inputs CLK]} {
        set input [dict get $inputs CLK]
      } elseif {[dict size $inputs] == 1} {
        set input [lindex [dict values $inputs] 0]
      }
      set upstream [expr {$input eq "" ? -1 : [clock_depth [get_nets -of_objects $input]]}]
      if {$upstream >= 0} {
        set depth [expr {$upstream + 1}]
      }
    }
  }
  set clock_depths($name) $depth
  return $depth
}

# Give one sink as kind, pin, late and early arrival of the rising edge, and tree depth
proc sink_line {clock kind pin} {
  set net [get_nets -quiet -of_objects $pin]
  set depth [expr {$net eq "" ? -1 : [clock_depth $net]}]
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early]} {
    set late none
    set early none
  }
  return [join [list sink $clock $kind [get_full_name $pin] $late $early $depth]]
}

# Write every register and SRAM clock pin of each clock
set stream [open $clock_report w]
puts $stream "clock_report corner $corner design [current_design]"
set sram_pins {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  puts $stream [join [list clock $name period [get_property $clock period] propagated [get_property $clock is_propagated]]]
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] in [list $bank_master $stage_master]} {
      lappend sram_pins $pin
      puts $stream [sink_line $name sram $pin]
    } else {
      puts $stream [sink_line $name register $pin]
    }
  }
}

# Write the registers that drive each SRAM's inputs
foreach pin $sram_pins {
  set macro [get_cells -of_objects $pin]
  set inputs {}
  foreach input [get_pins -of_objects $macro -filter "direction == input"] {
    if {![get_property $input is_register_clock]} {
      lappend inputs $input
    }
  }
  set drivers {}
  foreach start [get_fanin -to $inputs -startpoints_only] {
    if {![get_property $start is_port] && [get_property $start is_register_clock]} {
      lappend drivers [get_full_name $start]
    }
  }
  puts $stream [join [concat [list drivers [get_full_name $macro] [llength $drivers]] $drivers]]
}
puts $stream "end"
close $stream
puts "clock_report: wrote $clock_report, [llength $sram_pins] SRAM clock pins"
