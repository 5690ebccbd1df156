# Libraries, layers and design files

source flow/config.tcl
set_thread_count $threads
# The router's own commands and options, as procedures that the make include names
if {![info exists ::env(FLOW_TOOL_PROCS)]} {
  error "setup: FLOW_TOOL_PROCS names no file of layout procedures"
}
source $::env(FLOW_TOOL_PROCS)
set build_dir $::env(BUILD_DIR)
set libs $platform/lib/NLDM

# Read the technology, cells and macros
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag $vt_tags {
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $platform/lef/$bank_master.lef
read_lef $platform/lef/$stage_master.lef

# Read the slow corner, and the fast one for hold where a stage sets corners
if {![info exists corners]} {
  set corners {slow}
}
set corner_tags {slow SS fast FF}
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach corner $corners {
  set corner_option [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
  set tag [dict get $corner_tags $corner]
  foreach vt {LVT SLVT RVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                   SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
      read_liberty {*}$corner_option $libs/asap7sc7p5t_[format $group $vt $tag]
    }
  }
  # The SRAM macros have one typical view, derated in the constraints
  read_liberty {*}$corner_option $libs/$bank_master.lib
  read_liberty {*}$corner_option $libs/$stage_master.lib
}
