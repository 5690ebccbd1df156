# Steps of the layout flow that only the router offers
#
# The flow scripts under flow/ keep to OpenROAD's commands, options and variables. Where a step needs a
# command or an option of the router's own, the script calls one of the procedures below, which tools.mk
# has the router read before every layout stage (FLOW_TOOL_PROCS, sourced by flow/setup.tcl).

# Timing-driven global placement at a target density, on the router's fixed draw so that runs repeat
proc flow_global_placement {density} {
  global_placement -timing_driven -density $density -random_seed 1
}

# Clock trees of every clock from its source, with the given cells, an aim for the slew at the register
# clock pins and a limit on the skew, built from buffers only
proc flow_clock_tree {buffers root_buffer max_slew max_skew} {
  clock_tree_synthesis -buf_list $buffers -root_buf $root_buffer -max_slew $max_slew -max_skew $max_skew \
    -no_inverters
}

# Extraction of the routed wires, handed to the timer directly
proc flow_extract_for_timing {rules} {
  extract_parasitics -for_timing -ext_model_file $rules
}

# Extraction rules that the router's own repair of routed timing reads
proc flow_extraction_rules {rules} {
  set_extraction_rules_file $rules
}

# Setup and hold repair on the routed layout, which routes and extracts each change again
proc flow_repair_routed {rules setup_margin hold_margin} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rules]
}
