# Hand-off views of the final design

source flow/config.tcl
set_thread_count $threads
set build_dir $::env(BUILD_DIR)
set view $::env(VIEW)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set views_dir $build_dir/views
set modes {func shift capture bist}
file mkdir $views_dir

# Read the technology, cells and macros
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag $vt_tags {
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $platform/lef/$bank_master.lef
read_lef $platform/lef/$stage_master.lef

# Read the libraries of this corner alone
# With several corners in one session a timing view takes on the slow corner's delays, so every corner
# has a session of its own.
if {$view ne "check"} {
  set libs $platform/lib/NLDM
  foreach vt {LVT SLVT RVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                   SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
      read_liberty $libs/asap7sc7p5t_[format $group $vt $corner]
    }
  }
  # The SRAMs have a typical view only, which the constraints derate.
  read_liberty $libs/$bank_master.lib
  read_liberty $libs/$stage_master.lib
}

# Read the final design and its parasitics
read_db $build_dir/final/fru.odb
if {$view ne "check"} {
  read_spef $views_dir/fru.spef
}
set ports {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend ports [$bterm getName]
  }
}
set ports [lsort -dictionary $ports]

# Collect the port names that a view holds, by format
proc names_in_lef {path} {
  set names {}
  foreach line [split [read_file $path] "\n"] {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
      lappend names $name
    }
  }
  return $names
}

proc names_in_verilog {path} {
  set names {}
  set text [read_file $path]
  foreach {-> direction range name} [regexp -all -inline {(?:^|\n)\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([^\s;]+)\s*;} $text] {
    if {[regexp {\[(\d+):(\d+)\]} $range -> high low]} {
      for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
        lappend names "$name\[$bit\]"
      }
    } else {
      lappend names $name
    }
  }
  return $names
}

proc names_in_liberty {path} {
  set text [read_file $path]
  set widths {}
  foreach {-> type from to} [regexp -all -inline {type\s*\(\s*"?(\w+)"?\s*\)\s*\{[^\}]*?bit_from\s*:\s*(\d+)\s*;[^\}]*?bit_to\s*:\s*(\d+)\s*;} $text] {
    dict set widths $type [list $from $to]
  }
  set names {}
  foreach {-> name} [regexp -all -inline {\n\s*pin\s*\(\s*"?([^\s\")]+)"?\s*\)} $text] {
    lappend names [string map {\\ {}} $name]
  }
  foreach {-> name type} [regexp -all -inline {\n\s*bus\s*\(\s*"?([^\s\")]+)"?\s*\)\s*\{\s*bus_type\s*:\s*"?(\w+)"?} $text] {
    if {[dict exists $widths $type]} {
      lassign [dict get $widths $type] from to
      for {set bit [expr {min($from, $to)}]} {$bit <= max($from, $to)} {incr bit} {
        lappend names "$name\[$bit\]"
      }
    }
  }
  return $names
}

proc names_in_spef {path} {
  set stream [open $path]
  set section ""
  set map {}
  set names {}
  while {[gets $stream line] >= 0} {
    if {[regexp {^\*(NAME_MAP|PORTS|D_NET)} $line -> section]} {
      if {$section eq "D_NET"} {
        break
      }
      continue
    }
    if {$section eq "NAME_MAP" && [regexp {^(\*\d+)\s+(\S+)} $line -> key name]} {
      dict set map $key [string map {\\ {}} $name]
    } elseif {$section eq "PORTS" && [regexp {^(\S+)\s+[IOB](?:\s|$)} $line -> name]} {
      lappend names [expr {[dict exists $map $name] ? [dict get $map $name] : [string map {\\ {}} $name]}]
    }
  }
  close $stream
  return $names
}

proc names_in_sdc {path} {
  set names {}
  foreach {-> list} [regexp -all -inline {get_ports\s+\{([^\}]*)\}} [read_file $path]] {
    lappend names {*}$list
  }
  foreach {-> name} [regexp -all -inline {get_ports\s+([^\s\{\]\[]+)\]} [read_file $path]] {
    lappend names $name
  }
  return $names
}

proc names_in_pins {path} {
  set names {}
  foreach line [split [read_file $path] "\n"] {
    if {$line ne "" && ![string match "#*" $line]} {
      lappend names [lindex $line 0]
    }
  }
  return $names
}

proc read_file {path} {
  set stream [open $path]
  set text [read $stream]
  close $stream
  return $text
}

# Check that a view is there, is not empty and holds every port
set failures 0
proc check_view {path format} {
  if {![file isfile $path] || [file size $path] == 0} {
    puts "views: FAIL $path is missing or empty"
    incr ::failures
    return
  }
  set found {}
  foreach name [names_in_$format $path] {
    dict set found $name 1
  }
  set missing {}
  foreach port $::ports {
    if {![dict exists $found $port]} {
      lappend missing $port
    }
  }
  if {[llength $missing]} {
    puts "views: FAIL $path lacks [llength $missing] of [llength $::ports] ports: [lrange $missing 0 4]"
    incr ::failures
  } else {
    puts "views: PASS $path holds all [llength $::ports] ports ([file size $path] bytes)"
  }
}

# Write the constraints of one mode as read, flat and without the flow's helpers
# The port budgets follow the mean clock arrival of this layout, which the helper finds only once the
# tree is marked as built.
if {$view eq "sdc"} {
  set mode $::env(MODE)
  set ::clock_tree_built 1
  read_sdc constraints/$mode.sdc
  write_sdc $views_dir/fru_$mode.sdc
  check_view $views_dir/fru_$mode.sdc sdc
}

# Write the abstract, netlist and pin order
if {$view eq "abstract"} {
  check_view $views_dir/fru.spef spef
  write_abstract_lef -bloat_occupied_layers $views_dir/fru.lef

  # Collect the M8 and M9 straps of each supply
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set straps [dict create]
  foreach supply {VDD VSS} {
    foreach swire [[$block findNet $supply] getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          continue
        }
        set layer [[$sbox getTechLayer] getName]
        if {$layer in {M8 M9}} {
          dict lappend straps $supply/$layer [format "%.3f %.3f %.3f %.3f" \
            [expr {[$sbox xMin] / double($dbu)}] [expr {[$sbox yMin] / double($dbu)}] \
            [expr {[$sbox xMax] / double($dbu)}] [expr {[$sbox yMax] / double($dbu)}]]
        }
      }
    }
    foreach layer {M8 M9} {
      if {![dict exists $straps $supply/$layer]} {
        error "views: $supply has no straps on $layer"
      }
    }
  }

  # Pin the supplies on their straps and obstruct M1 to M7 alone
  # The abstract as written pins each supply only where its straps end at the boundary and obstructs every
  # layer, M8 and M9 included, so the top could not reach the mesh from its bumps. The rest of M8 and M9
  # holds no wires and stays open to the top.
  set lines {}
  set supply ""
  set in_obstruction 0
  set keep 1
  foreach line [split [string trimright [read_file $views_dir/fru.lef] "\n"] "\n"] {
    set words [string trim $line " ;"]
    if {$supply ne ""} {
      if {$words eq "END $supply"} {
        set use [expr {$supply eq "VDD" ? "POWER" : "GROUND"}]
        lappend lines "  PIN $supply" "    DIRECTION INOUT ;" "    USE $use ;" "    PORT"
        foreach layer {M8 M9} {
          lappend lines "      LAYER $layer ;"
          foreach rect [dict get $straps $supply/$layer] {
            lappend lines "        RECT  $rect ;"
          }
        }
        lappend lines "    END" "  END $supply"
        set supply ""
      }
      continue
    }
    if {[regexp {^PIN (VDD|VSS)$} $words -> supply]} {
      continue
    }
    if {$words eq "OBS"} {
      set in_obstruction 1
    } elseif {$in_obstruction && $words eq "END"} {
      set in_obstruction 0
      set keep 1
    } elseif {$in_obstruction && [regexp {^LAYER (\S+)$} $words -> layer]} {
      set keep [expr {$layer in {M1 M2 M3 M4 M5 M6 M7}}]
    }
    if {$keep} {
      lappend lines $line
    }
  }
  set stream [open $views_dir/fru.lef w]
  puts $stream [join $lines "\n"]
  close $stream
  foreach supply {VDD VSS} {
    set counts [lmap layer {M8 M9} {llength [dict get $straps $supply/$layer]}]
    puts "views: $supply pinned on [lindex $counts 0] M8 and [lindex $counts 1] M9 straps"
  }
  check_view $views_dir/fru.lef lef

  # Leave the cells without logic out of the netlist
  set physical {}
  foreach tag $vt_tags {
    lappend physical TAPCELL_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag FILLER_ASAP7_75t_$tag
    foreach size {1 2 4 6 10} {
      lappend physical DECAPx${size}_ASAP7_75t_$tag
    }
  }
  write_verilog -remove_cells $physical $views_dir/fru.v
  check_view $views_dir/fru.v verilog

  # Find the bit range of every bus
  set ranges [dict create]
  foreach bterm [$block getBTerms] {
    if {[regexp {^(.+)\[(\d+)\]$} [$bterm getName] -> bus bit]} {
      if {[dict exists $ranges $bus]} {
        lassign [dict get $ranges $bus] high low
        dict set ranges $bus [list [expr {max($high, $bit)}] [expr {min($low, $bit)}]]
      } else {
        dict set ranges $bus [list $bit $bit]
      }
    }
  }

  # List every port by edge, then by its place along the edge
  set die [$block getDieArea]
  set rows {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set bus -
    if {[regexp {^(.+)\[\d+\]$} [$bterm getName] -> name]} {
      set bus "$name\[[join [dict get $ranges $name] :]\]"
    }
    set direction [string tolower [$bterm getIoType]]
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        set gaps [dict create \
          west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] \
          south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
        set edge [lindex [lsort -stride 2 -index 1 -integer $gaps] 0]
        set along [expr {$edge in {west east} ? $y : $x}]
        set rank [lsearch {west north east south} $edge]
        lappend rows [list $rank $along [$bterm getName] $direction $edge [[$box getTechLayer] getName] $x $y $bus]
      }
    }
  }
  set stream [open $views_dir/fru.pins w]
  puts $stream "# port direction edge layer x_um y_um bus"
  foreach row [lsort -integer -index 0 [lsort -real -index 1 $rows]] {
    lassign $row rank along name direction edge layer x y bus
    puts $stream [format "%-24s %-6s %-5s %-3s %10.3f %10.3f  %s" $name $direction $edge $layer $x $y $bus]
  }
  close $stream
  check_view $views_dir/fru.pins pins
}

# Write the timing view of the functional mode at this corner
# The view comes from the functional constraints as written, less the input driving cells, because the
# timer counts a clock port's driving cell into every arc of the model.
if {$view eq "liberty"} {
  set model_sdc $build_dir/final/model_$corner.sdc
  set lines [lsearch -all -inline -not -regexp [split [read_file $views_dir/fru_func.sdc] "\n"] {^\s*set_driving_cell\s}]
  set stream [open $model_sdc w]
  puts $stream [join $lines "\n"]
  close $stream
  read_sdc $model_sdc
  write_timing_model -library_name fru_$corner -cell_name fru $views_dir/fru_$corner.lib
  check_view $views_dir/fru_$corner.lib liberty
  if {$corner in {SS FF}} {
    source flow/clock_report.tcl
  }
}

# Check every view again
if {$view eq "check"} {
  check_view $views_dir/fru.lef lef
  check_view $views_dir/fru.v verilog
  check_view $views_dir/fru.spef spef
  check_view $views_dir/fru.pins pins
  foreach mode $modes {
    check_view $views_dir/fru_$mode.sdc sdc
  }
  foreach corner {SS TT FF} {
    check_view $views_dir/fru_$corner.lib liberty
  }
}

if {$failures} {
  error "views: $failures views failed"
}
