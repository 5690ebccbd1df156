# Flow settings by stage

# Common
set platform $::env(FLOW_HOME)/platforms/asap7
set threads 4
set vt_tags {L SL R}
set site asap7sc7p5t
set row_height 0.27
set site_width 0.054

# Floorplan
# The outline is sized from the synthesized netlist on every run until the RTL is frozen.
set target_utilization 0.54
set die_aspect 1.5
set core_margin 2.16
# Expected growth of the standard-cell area from the scan netlist to the placed design (port buffers,
# design repair, timing repair), measured on the last placement.
set placement_growth 1.065
# Taps every 25 um on 0.108 um cells, with end caps at every row end and macro edge.
set tap_share 0.004
set macro_halo 2.0
set bank_master fakeram_256x128
set stage_master fakeram7_64x256
# Pin channel shared by the two banks of a mirrored pair. Each bank has 138 inputs that may need about
# five hold buffers apiece, beside both merge pipelines' SRAM-side registers.
set bank_channel 20.0
# Back-to-back gap between two pairs, which holds no pins.
set bank_pair_gap 6.0
# Share of the spare row length left west of the bank row for ingress, fan-out and hash.
set bank_row_west_share 0.6
# Channel between the two staging macros, and strip east of them for the egress registers.
set stage_channel 16.0
set egress_strip 16.0
set pin_hor_layers {M4 M6}
set pin_ver_layers {M5 M7}
# Flops that stay plain besides those on TCK: the reset synchronizers' stages.
set scan_exclude {u_core_reset.* u_axi_reset.*}

# Power grid
# Straps are given as width, pitch and offset in um. M5 and M6 follow the platform's own grid, M7 to M9
# take the widths that passed the layout deck, and M9 has a strap pair under every 50 um bump column.
set rail_width 0.018
set m5_strap {0.12 5.4 0.3}
set m6_strap {0.288 5.4 0.513}
set m7_strap {0.544 10.8 1.0}
set m8_strap {1.6 25.0 4.0}
set m9_strap {1.6 25.0 4.0}
# Cut pitches that keep the via arrays between straps within the deck's spacing.
set m6_m7_cut_pitch 0.078
set m8_m9_cut_pitch 0.114
# The platform gives M8 and M9 no resistance.
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3

# Placement
set signal_layers M2-M7
set clock_layers M4-M7
set place_density 0.62
