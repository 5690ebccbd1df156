# Scan flop swap

source flow/setup.tcl
read_db $build_dir/floorplan/fru.odb
set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable and make a tie-low cell per register word
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan_swap: no net scan_en"
}
set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]
set tap_clock [$block findNet tap_tck]

# Swap every plain flop but the excluded ones for its scan twin
# SDFH and DFFHQN both give only QN, so the function is kept. SI stays tied low until the chains are stitched.
set swapped 0
set excluded 0
set left {}
set ties [dict create]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF} $master_name]} {
    continue
  }
  set name [$inst getName]
  set skip 0
  foreach pattern $scan_exclude {
    if {[string match $pattern $name]} {
      set skip 1
    }
  }
  # Leave the TAP side out, so that the TAP keeps working during scan
  if {[[$inst findITerm CLK] getNet] eq $tap_clock} {
    set skip 1
  }
  if {$skip} {
    incr excluded
    continue
  }
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(.*)$} $master_name -> size tag]} {
    if {![regexp {^DFFASRHQN} $master_name]} {
      lappend left "$name ($master_name)"
    }
    continue
  }
  # Rebuild the instance, since the twin has two more pins
  set nets [dict create]
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$tag] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$inst findITerm $pin] connect $net
    }
  }
  [$inst findITerm SE] connect $scan_enable

  # Share one tie cell among the bits of a register word
  regsub {\\?\[[0-9]+\\?\][^[]*$} $name {} word
  if {![dict exists $ties $word]} {
    set tie [odb::dbInst_create $block $tie_master scan_tie_[dict size $ties]]
    set net [odb::dbNet_create $block scan_tie_[dict size $ties]_net]
    [$tie findITerm L] connect $net
    dict set ties $word $net
  }
  [$inst findITerm SI] connect [dict get $ties $word]
  incr swapped
}
# Keep repair off the tie nets, which stitching replaces, so that it adds no tie cell per pin
dict for {word net} $ties {
  $net setDoNotTouch 1
}
# Give every clock gate scan_en at its test enable, so that shift clocks every register
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set enable_pin [$inst findITerm SE]
  if {[$enable_pin getNet] ne $scan_enable} {
    $enable_pin disconnect
    $enable_pin connect $scan_enable
  }
  incr gates
}
puts "scan_swap: $gates clock gates take scan_en"
puts "scan_swap: $swapped flops swapped, $excluded excluded, [dict size $ties] tie cells"
if {[llength $left]} {
  error "scan_swap: [llength $left] flops have no scan twin, such as [lrange $left 0 4]"
}

# Save the stage
file mkdir $build_dir/scan
write_db $build_dir/scan/fru.odb
write_def $build_dir/scan/fru.def
write_verilog $build_dir/scan/fru.v
