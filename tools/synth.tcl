# Synthesis of fru

# Take the output folder, the constraints and the sources in compile order
lassign $argv out_dir sdc_file
set rtl_files [lrange $argv 2 end]
set platform $::env(FLOW_HOME)/platforms/asap7
set libs $platform/lib/NLDM
file mkdir $out_dir

# Read the slow corner, cells first, macros last
set vt_tags {L SL R}
foreach vt {LVT SLVT RVT} {
  foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
                 SIMPLE_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
    read_liberty $libs/asap7sc7p5t_[format $group $vt]
  }
}
read_liberty $libs/fakeram_256x128.lib
read_liberty $libs/fakeram7_64x256.lib
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag $vt_tags {
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram7_64x256.lef
flow_source $platform/setRC.tcl

# Bar the cells the layout avoids
# DFFHQx4 has no scan twin, and scan flops come in after the floorplan.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* SDF* DHL* DLL*}

# Keep registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count 4

# Turn register enables of 32 bits or more into clock gates
# ASAP7 has no enable flop, so each enabled bit would otherwise cost a multiplexer: this takes the design from
# about 171,000 cells to 128,000. The scan stage ties each gate's test enable to scan_en.
set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 32

read_rtl -top fru $rtl_files
read_sdc -read_dir /opt/signoff $sdc_file
synthesize -effort high -stages $out_dir/stages

# Write the netlist and reports
write_netlist $out_dir/fru.v
write_register_record $out_dir/registers.tsv
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
