# Libraries, layers and design files

source flow/config.tcl
set_thread_count $threads
set build_dir $::env(BUILD_DIR)
set libs $platform/lib/NLDM

# Read the technology, cells and macros
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag $vt_tags {
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $platform/lef/$bank_master.lef
read_lef $platform/lef/$stage_master.lef

# Read the slow corner
foreach vt {LVT SLVT RVT} {
  foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
                 SIMPLE_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
    read_liberty $libs/asap7sc7p5t_[format $group $vt]
  }
}
read_liberty $libs/$bank_master.lib
read_liberty $libs/$stage_master.lib
