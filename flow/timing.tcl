# Timing of one mode on a saved stage

set mode $::env(MODE)
set stage $::env(STAGE)
# A routed stage is timed on its extracted parasitics with the built tree, at the slow and the fast corner
set routed [file exists $::env(BUILD_DIR)/$stage/fru.spef]
if {$routed} {
  set corners {slow fast}
  set ::clock_tree_built 1
}
source flow/setup.tcl
read_db $build_dir/$stage/fru.odb
set out_dir $build_dir/$stage/timing
file mkdir $out_dir

# Read the constraints and keep what they print
utl::redirectStringBegin
read_sdc constraints/$mode.sdc
set sdc_messages [utl::redirectStringEnd]
puts -nonewline $sdc_messages
source flow/parasitics.tcl
if {$routed} {
  set_propagated_clock [all_clocks]
  read_spef $build_dir/$stage/fru.spef
} else {
  estimate_parasitics -placement
}

# Check the constraints for gaps
utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set setup_messages [utl::redirectStringEnd]
puts -nonewline $setup_messages

# Report the worst paths
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} > $out_dir/$mode.txt
report_checks -path_delay max -group_path_count 400 -sort_by_slack -format end > $out_dir/${mode}_ends.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $out_dir/$mode.txt
set worst [sta::worst_slack -max]
set total [sta::total_negative_slack -max]
set summary [open $out_dir/$mode.summary w]
puts $summary [format "mode %s worst_slack_ps %.1f total_negative_slack_ps %.1f" $mode $worst $total]
puts [format "timing %s: worst setup slack %.1f ps, total %.1f ps" $mode $worst $total]
# Hold at each corner on routed stages
if {$routed} {
  report_checks -path_delay min -group_path_count 20 -sort_by_slack -scenes fast > $out_dir/${mode}_hold.txt
  foreach scene {slow fast} {
    set setup [sta::worst_slack -max -scene $scene]
    set hold [sta::worst_slack -min -scene $scene]
    puts $summary [format "mode %s scene %s setup_ps %.1f hold_ps %.1f" $mode $scene $setup $hold]
    puts [format "timing %s: %s corner, worst setup slack %.1f ps, worst hold slack %.1f ps" $mode $scene $setup $hold]
  }
}
close $summary

# Count the endpoints that no clock and no delay bound reaches
# check_setup also lists the first stages of the reset synchronizers, which only a set_max_delay bounds.
set unbounded {}
set unread {}
set listing 0
foreach line [split $setup_messages "\n"] {
  if {[regexp {^Warning: There are \d+ unconstrained endpoints} $line]} {
    set listing 1
    continue
  }
  if {$listing && [regexp {^\s+(\S+)$} $line -> name]} {
    # With extracted parasitics the timer also lists input ports that drive no cell: the flit bits that the
    # block does not read. They are counted apart; any other port in the list fails.
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm ne "NULL" && [$bterm getIoType] eq "INPUT" && ![llength [[$bterm getNet] getITerms]]} {
      lappend unread $name
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      lappend unbounded $name
      continue
    }
    set paths [find_timing_paths -to $pin -path_delay max]
    if {![llength $paths] || [[lindex $paths 0] slack] > 1.0} {
      lappend unbounded $name
    }
    continue
  }
  set listing 0
}
set other_gaps [regexp -all -line {^Warning: There (?!are \d+ unconstrained endpoints)} $setup_messages]
set unmatched [regexp -all -line {not found} $sdc_messages]
puts "timing $mode: [llength $unbounded] unbounded endpoints, $other_gaps other constraint gaps, $unmatched constraints that match nothing, [llength $unread] unread input ports"

# Fail on a constraint that matches nothing or an unconstrained endpoint
if {$unmatched || $other_gaps || [llength $unbounded]} {
  error "timing $mode: constraints incomplete: [lrange $unbounded 0 4]"
}
