# Flow settings by stage

# Common
set platform $::env(FLOW_HOME)/platforms/asap7
set threads 4
set vt_tags {L SL R}
set site asap7sc7p5t
set row_height 0.27
set site_width 0.054

# Floorplan
# The outline is fixed at RTL freeze from the placed netlist of run p10: cells and taps 25,322 um2 and macros
# 14,348 um2 over a 333.018 x 220.590 um core give 54.0%, and the die is 337.338 x 224.910 um (1.4999:1).
set core_size {333.018 220.590}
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
# Straps are given as width, pitch and offset in um. M5 and M6 follow the platform's own grid, and M7
# takes the width that passed the layout deck.
# M8 and M9 carry the current from the bumps across the block, and most of the static drop lay in them.
# They take the deck's maximum width of 2 um on a quarter of the bump pitch, so a strap pair lies under
# every 16 um pad.
set rail_width 0.018
set m5_strap {0.12 5.4 0.3}
set m6_strap {0.288 5.4 0.513}
set m7_strap {0.544 10.8 1.0}
set m8_strap {2.0 12.5 4.0}
set m9_strap {2.0 12.5 4.0}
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
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* ICG* DHL* DLL*}

# Clock tree
# Clock wires are estimated on M5, whose resistance is under half the platform's default. The SRAMs are
# clocked ahead of the registers that drive them by about their 50 ps hold time, from a tree net within reach.
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
# Cell of every clock gate in the layout
set clock_gate_cell ICGx1_ASAP7_75t_L
set clock_max_slew 60
set clock_max_skew 50
# Leaves of the clk tree that arrive early get a delay cell ahead of their driver, so that every leaf lands in a
# band below the latest one at SS and at FF (flow/clock_balance.tcl). The bands at the tree stage leave room for
# what routing adds (runs/k2_clock_tree.rst). The guesses are the cells' delays at SS into one buffer input,
# from the Liberty tables, until measured.
set clock_balance_band_slow 40
set clock_balance_band_fast 20
set clock_balance_fast_ratio 0.58
set clock_balance_rounds 3
# Where in the band a delayed leaf aims, as a share of the band above its bottom
set clock_balance_aim 0.5
# No setup reserve: every early leaf is delayed. With a reserve of 30 ps, 18 leaves stayed early for the
# paths they launch, and the FF spread came out at 41 ps against the target of 35.
set clock_balance_setup_reserve ""
set clock_balance_guess {BUFx3_ASAP7_75t_L 20 BUFx2_ASAP7_75t_L 22 HB1xp67_ASAP7_75t_L 28 HB2xp67_ASAP7_75t_L 39
  HB3xp67_ASAP7_75t_L 50 HB4xp67_ASAP7_75t_L 63}
set clock_balance_cells {BUFx3_ASAP7_75t_L BUFx2_ASAP7_75t_L HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L
  HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
# The AXI tree is delayed at its root to the core tree's mean arrival, in coarse and then fine steps.
set axi_clock_tolerance 10
set axi_clock_coarse_step 160
set axi_clock_coarse_cell HB4xp67_ASAP7_75t_L
set axi_clock_fine_cell BUFx2_ASAP7_75t_L
# The lead is set at the fast corner, where the SRAM hold binds and a buffer's lead is about 0.6 times
# that at the slow corner, so that it stays between 20 and 100 ps at both.
set sram_clock_corner fast
set sram_clock_lead 40
set sram_clock_reach 200
set sram_clock_buffer BUFx12_ASAP7_75t_L
set sram_clock_tap BUFx6f_ASAP7_75t_L
set sram_clock_buffer_delay 45
# Delay of the wire from the tap beside the feed to the SRAM clock buffer, first guess, in ps an um
set sram_clock_wire_delay 0.1
set sram_clock_tolerance 12
set sram_clock_attempts 14

# Repair
set setup_margin 10
# Delay cells that hold repair may use. The RVT ones give the most delay for their size; with the LVT ones
# alone the repair took BUFx2 and BUFx4 instead and needed 16% more cells.
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R HB1xp67_ASAP7_75t_L
  HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# Scan chains
# The flops are split into a 4 x 4 grid of regions with equal counts, one chain each, and stitched
# in serpentine strips of eight rows.
set scan_chains 16
set chain_columns 4
set chain_rows 4
set chain_strip 2.16
set lockup_cell DLLx1_ASAP7_75t_L
set routed_setup_margin 5
# Hold is repaired on the routed layout alone, to 8 ps: sign-off read hold 1.6 ps below the flow's timing of
# the change stage in run s6, and the target of release 1.1 is +6.0 ps at FF.
set routed_hold_margin 8

# Engineering change on the routed layout
# An SRAM whose clock leads its driving registers at the fast corner by less than the minimum or more than
# the maximum, on extracted wires, is fed again from the tree net that brings it nearest the lead aimed at
# in the tree stage. The minimum keeps 6 ps for fill and the final routing over the specification's 20 ps.
# So is one whose lead at the slow corner exceeds its maximum: a deeper tree stretches the lead there to about
# 1.8 times the fast one, and 90 ps keeps 10 ps under the specification's 100 ps.
# The wire from a new feed is first priced at 0.1 ps an um, and each try is routed and extracted.
set sram_eco_min_lead 26
set sram_eco_max_lead 90
set sram_eco_max_slow_lead 90
set sram_eco_wire_delay 0.1
# A new feed drives the tap, whose place stays, so its driver stands near the tap.
set sram_eco_tap_reach 25

# Threshold recovery on the routed layout
# A cell on the SLVT cells that the repairs chose, whose every output keeps more than this setup slack in ps at
# both corners, goes back to the LVT cell of the same name and footprint, which leaks less; no wire moves.
# 150 ps is twice the worst setup slack of run s7 and more than an LVT cell's extra delay on any path.
set vt_recovery_slack 150
set sram_eco_attempts 3

# Finish
set filler_cells {}
foreach tag {R L SL} {
  foreach size {10 6 4 2 1} {
    lappend filler_cells DECAPx${size}_ASAP7_75t_$tag
  }
  lappend filler_cells FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
