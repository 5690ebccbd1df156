# Cell count by unit

# Take the output folder, the constraints and the sources in compile order
lassign $argv out_dir sdc_file
set rtl_files [lrange $argv 2 end]
set platform $::env(FLOW_HOME)/platforms/asap7
set libs $platform/lib/NLDM
file mkdir $out_dir

# Read the slow corner as synthesis does
foreach vt {LVT SLVT RVT} {
  foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
                 SIMPLE_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
    read_liberty $libs/asap7sc7p5t_[format $group $vt]
  }
}
read_liberty $libs/fakeram_256x128.lib
read_liberty $libs/fakeram7_64x256.lib
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* SDF* ICG* DHL* DLL*}
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count 4

# Keep each unit as a module so that its cells are counted apart
set_keep_hierarchy fru_ingress fru_fanout fru_xbar fru_bank fru_drain fru_packer fru_egress fru_regs fru_mbist \
  fru_tap fru_isolation fru_sequencer fru_sram_bank fru_sram_stage fru_reset_sync fru_sync
read_rtl -top fru $rtl_files
read_sdc -read_dir /opt/signoff $sdc_file
synthesize -effort low
report_cell_usage > $out_dir/cells.txt
report_results > $out_dir/results.txt
write_register_record $out_dir/registers.tsv
