# Timing of one mode on a saved stage

source flow/setup.tcl
set mode $::env(MODE)
set stage $::env(STAGE)
read_db $build_dir/$stage/fru.odb
set out_dir $build_dir/$stage/timing
file mkdir $out_dir

# Read the constraints and keep what they print
utl::redirectStringBegin
read_sdc constraints/$mode.sdc
set sdc_messages [utl::redirectStringEnd]
puts -nonewline $sdc_messages
source flow/parasitics.tcl
estimate_parasitics -placement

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
close $summary
puts [format "timing %s: worst setup slack %.1f ps, total %.1f ps" $mode $worst $total]

# Count the endpoints that no clock and no delay bound reaches
# check_setup also lists the first stages of the reset synchronizers, which only a set_max_delay bounds.
set unbounded {}
set listing 0
foreach line [split $setup_messages "\n"] {
  if {[regexp {^Warning: There are \d+ unconstrained endpoints} $line]} {
    set listing 1
    continue
  }
  if {$listing && [regexp {^\s+(\S+)$} $line -> name]} {
    set paths [find_timing_paths -to [get_pins $name] -path_delay max]
    if {![llength $paths] || [[lindex $paths 0] slack] > 1.0} {
      lappend unbounded $name
    }
    continue
  }
  set listing 0
}
set other_gaps [regexp -all -line {^Warning: There (?!are \d+ unconstrained endpoints)} $setup_messages]
set unmatched [regexp -all -line {not found} $sdc_messages]
puts "timing $mode: [llength $unbounded] unbounded endpoints, $other_gaps other constraint gaps, $unmatched constraints that match nothing"

# Fail on a constraint that matches nothing or an unconstrained endpoint
if {$unmatched || $other_gaps || [llength $unbounded]} {
  error "timing $mode: constraints incomplete: [lrange $unbounded 0 4]"
}
