run,stage,rtl,components,std_area_um2,utilization_pct,wns_func_ps,tns_func_ps,wns_capture_ps,wns_bist_ps,wns_shift_ps,hold_ps,overflow,drc,result
p1,place,first lint-clean RTL,,31617,55.69,-106.4,-816.5,,,-343.2,not timed,not routed,not routed,outline too small; placed timing read without routing layers
p2,place,isolation copies on the egress,245106,31478,54.15,-108.7,-550.4,-107.8,-108.7,2959.3,not timed,not routed,not routed,step counter misses setup
p3,place,same,245848,31648,54.36,71.7,0.0,71.7,71.7,2959.3,not timed,not routed,not routed,setup met after repair; one tie cell per scan input
p4,place,same,206588,29911,52.95,51.5,0.0,51.5,51.5,3225.7,not timed,not routed,not routed,ties kept; outline now too large
p5,place,same,205264,29806,53.87,80.2,0.0,81.4,80.2,3457.4,not timed,not routed,not routed,all layout checks pass
p6,place,RTL of 18:00 (make ci-flow),203630,29677,53.73,77.9,0.0,77.9,77.9,3379.1,not timed,not routed,not routed,ci-flow passes; equivalent to the RTL (e1)
p7,place,RTL of 18:50 (bank edits; make ci-flow),196675,28821,53.82,41.6,0.0,41.6,41.6,3301.8,not timed,not routed,not routed,ci-flow passes in 4.5 min; equivalent to the RTL
p8,place,RTL of 19:31 with clock gates inferred in synthesis,159945,26354,53.61,77.5,0.0,77.5,77.5,3406.9,not timed,not routed,not routed,131201 synthesized cells; equivalent to the RTL; SLVT 4.19%
p9,place,RTL of commit a45ed42 (drain read replayed; CI run on a clean clone),152904,25322,53.63,62.9,0.0,63.5,62.9,3433.6,not timed,not routed,not routed,125680 synthesized cells; 38900 registers; SLVT 5.17%
p10,place,RTL of commit edbba96 (make timing; same as p9),152904,25322,53.63,62.9,0.0,63.5,62.9,3433.6,not timed,not routed,not routed,outline sized from the netlist for the last time; its placed areas fix the outline
p11,place,same RTL on the outline fixed at RTL freeze (333.018 x 220.590 um core),152838,25294,53.96,69.7,0.0,69.7,69.7,3348.2,not timed,not routed,not routed,die 337.338 x 224.910 um (1.4999:1); SLVT 4.25%
l1,route,p10 placement; stitched; clock tree; routed; filled (flow constraints: every mode at once),170446,27071,56.3,54.9,0.0,,,,3.6,0,0,9224 hold buffers after the tree (5734 on scan inputs) and 4630 at global route; AXI tree 250 ps ahead of the core tree; 1002195 fill cells
l2,route,p11 placement; AXI tree balanced; chains ordered by clock leaf; decap fill,163330,26543,56.0,58.4,0.0,,,,5.4,0,0,3654 hold buffers after the tree and 3237 at global route; 212889 fill cells; first full sign-off run (s2)
s2,signoff,make signoff on a clean clone of commit 0f4dd79 (SIGNOFF_ARGS=--record); final DEF identical to run l4,163472,26515,55.63,61.7,0.0,61.7,61.7,3070.5,3.6,0,0,sign-off: setup at SS and hold at FF met in all four modes; IR drop 3.21% VDD and 2.94% VSS against 2.4 (fail); LVS and routing pass; own checks: scan shift; BIST 3349 cycles; reset; SLVT 4.61%; outline pass; SRAM lead of bank 4 at FF 17.8 ps against 20 (fail)
s3,signoff,make signoff on a clean clone of commit fc25d21; final DEF identical to run s2,163472,26515,55.63,,,,,,,0,,stopped 40 minutes into the sign-off command to make way for run s4 on the widened grid; no verdict
ir2,route,commit ca1af15 (M8 and M9 straps 2.0 um on a 12.5 um pitch; eight feed points a bump); flow timing after routing,163109,26495,55.60,33.7,0.0,,,,5.6,0,0,sign-off power; IR drop 2.07% VDD and 1.49% VSS against 2.4 (pass); DRC 3 of 3 on 157 sampled windows
s4,signoff,make signoff on a clean clone of commit ca1af15 (SIGNOFF_ARGS=--record); final DEF identical to run ir2,163109,26495,55.60,54.0,0.0,54.0,54.0,3066.3,3.5,0,0,SIGNOFF FAIL: 25 checks pass (IR 2.07% VDD and 1.49% VSS; setup and hold met in all four modes; DRC; LVS); sdc; constrained; exceptions and clocks stopped by the 60 minute time-out of the func audit; own checks: scan shift; BIST 3349 cycles; reset; SLVT 4.34%; outline pass; SRAM lead of bank 4 at FF 18.0 ps against 20 (fail)
h1c,route,commit f59b3ce with the chains ordered by clock branch; from run s5's stitched database through the tree; routing; change stage and fill (scratch run),,,,63.3,0.0,63.3,63.3,3511.5,3.3,0,not run,sign-off slack check alone (--only slack): 84 of 84; 5810 hold buffers against 6561 (scan 239 against 1649); shift simulation passes; no other sign-off check
s5,signoff,make signoff on a clean clone of commit e6303ad (SIGNOFF_ARGS=--record); first run through the change stage,,,,54.0,0.0,54.0,54.0,3066.0,3.5,0,0,no verdict: machine shut down 3 h 45 min into the sign-off command during the capture and bist audits; 22 checks had passed (IR 2.07% VDD and 1.50% VSS; slack 84 of 84; DRC 3 of 3; LVS 7 of 7); clock check by hand passes (bank 4 SRAM lead 27.9 ps at FF; clk skew 108.7 ps at SS)
s6,signoff,make signoff on a clean clone of commit 7023e30 (SIGNOFF_ARGS=--record; a first call with --record --release was refused in 1 s); chains ordered by clock branch,,26161,55.58,63.3,0.0,63.3,63.3,3511.5,3.3,0,0,SIGNOFF PASS: 29 checks pass; 5 N/A; IR 2.13% VDD and 1.60% VSS; power 99.27 mW; 5810 hold buffers; own checks all pass: scan shift; BIST 3349 cycles; reset; SLVT 4.76%; outline; clock (bank 4 SRAM lead 29.3 ps at FF; clk skew 109.2 ps at SS); hand-off 40 of 40
s6r,release,signoff run --release on a clone of commit 7023e30 reading run s6's layout; beside run s6's sign-off,,,,,,,,,,,,no verdict: twice stopped by the kernel for want of memory after about 13 minutes (main process at 10.3 and 19.0 GB)
rel,release,signoff run --release (-j 6) on a clean clone of commit 916b527 (run s6's record) reading run s6's layout; alone on the machine,,26161,55.58,63.3,0.0,63.3,63.3,3511.5,3.3,0,0,no verdict: stopped after 1 h 48 min; 23 checks passed (slack; ir; drc; lvs; routing; mutants among them); the four constraint audits; goals; faults and record had not ended
rel2,release,signoff run --release (-j 6) on a clean clone of commit 0a3332b (records and documents only after 7023e30) reading run s6's layout; alone on the machine,,26161,55.58,63.3,0.0,63.3,63.3,3511.5,3.3,0,0,SIGNOFF PASS: 30 checks pass; 4 N/A (frozen; antenna; rebuilt; levels); record 23 of 23 (every figure equals run s6's); 38 inputs with run s6's checksums; 2 h 2 min
k2,cts,frozen RTL; run s6 stitched database; tree trials t0 to t10 (tree stage) and b1 E1 to E13 HA HC (through the change stage),,,,70.0,0.0,,,,9.6,0,not run,cause of the 1.0 spread: SRAM feeds on balanced tree nets and gated branches 22 ps late; HA (flow of commit b6b5f1b): clk spread 55.4 ps at SS and 30.7 ps at FF; 3619 hold buffers; figures of HA on the change stage's extraction (runs/k2_clock_tree.rst)
s7,signoff,make signoff on a clean clone of commit b6b5f1b (SIGNOFF_ARGS=--record; SIGNOFF_JOBS=6); release 1.1 clock tree,,26003,55.36,76.4,0.0,76.4,76.4,3359.9,9.0,0,0,SIGNOFF PASS: 29 checks pass; 5 N/A; IR 2.126% VDD and 1.60% VSS; power 99.52 mW (release-1.1 target 99.27: missed); 3619 hold buffers (target 2900: missed); own checks all pass: scan shift; BIST 3349 cycles; reset; SLVT 4.84%; outline; clock (clk spread 55.2 ps at SS and 30.7 ps at FF); hand-off 40 of 40
p3,eco,run s7 change-stage database; SLVT cells with over 150 ps of setup slack swapped to LVT (3986 cells; no rerouting); fill and GDS again (trial),,,,73.3,,73.3,73.3,,9.0,0,not run,signoff --only power and slack: SIGNOFF PARTIAL with both passing; power 99.14 mW (run s7: 99.52); not in the flow; trials p1 and p2 (the router recovery of spare slack) changed no cell
k3,cts,frozen RTL; run s6 stitched database; flow of commit 1fdf288; builder options C1 C2 C3 G1 (tree stage) and trials D4f F1f F2f (through the change stage),,,,76.4,0.0,,,,10.4,0,not run,hold buffers against HA (3619): D4f latest gated groups brought forward 3779; F1f builder without data-path timing 3875 (setup +36.6; SRAM lead 103.8 ps fails); F2f with a 25 ps skew limit 5540; none taken into the flow; figures of D4f on the change stage extraction (runs/k2_clock_tree.rst)
s8,signoff,make signoff on a clean clone of commit 1657c97 (layout of 1fdf288; SIGNOFF_ARGS=--record; SIGNOFF_JOBS=6); release 1.1 with threshold recovery,,26003,55.36,73.3,0.0,73.3,73.3,3356.9,9.0,0,0,SIGNOFF PASS: 28 checks pass; 6 N/A (lock passed alone in the checkout); IR 2.122% VDD; power 99.14 mW (target 99.27: met); 3619 hold buffers (target 2900: missed); own checks all pass; SLVT 2.19%
rel3,release,signoff run --release -j 6 on the clone of run s8 at commit 2dd4232 (layout of 1fdf288),,26003,,73.3,0.0,73.3,73.3,3356.9,9.0,0,0,SIGNOFF PASS: 29 checks pass; 5 N/A; release bars of release 1.1
g1,eco,frozen RTL; release 1.1's final database rebuilt unchanged (final DEF 43d57de6 as a build of commit 1fdf288); eco/scan_out_gate.tcl of commit 8f37603,,,,69.8,0.0,69.8,69.8,3313.4,9.6,0,0,16 AND2 gates added ahead of the scan_out port buffers in place of 16 decaps; 0 cells moved; 14 fill cells added; 33 nets routed again; per-mode slack in the flow's timer equal to release 1.1's; scan_out paths in capture 134.2 to 109.6 ps setup at SS; the first version (commit 2d01b61) put the gates between buffer and pin (runs/g1_scan_out_gates.rst)
s9a,signoff,make signoff on a clean clone of commit 2d01b61 (SIGNOFF_ARGS=--record; SIGNOFF_JOBS=6) beside a CI dry run and timing sessions,,,,,,,,,,,,sign-off command killed by the kernel for want of memory after 359 s (exit 137); the nine own checks passed; no verdict; run again alone as run s9
s9,signoff,"make signoff on a clean clone of commit 2d01b61 (SIGNOFF_ARGS=--record; SIGNOFF_JOBS=6), alone; gates between port buffer and pin",,,,,,,,,9.0,,,stopped after 3602 s with electrical failed (port_buffers: 16 scan_out ports driven by the gates with no buffer); 22 checks passed by then (frozen 6 of 6; slack 84 of 84; power and ir pass); the constraint audits faults goals and record not reached
s10,signoff,make signoff on a clean clone of commit 8f37603 (SIGNOFF_ARGS=--record; SIGNOFF_JOBS=6) alone; release 1.2 (scan_out gates ahead of the port buffers on release 1.1's routed database),,26005,55.37,75.9,0.0,75.9,75.9,3359.9,9.0,0,0,SIGNOFF PASS: 29 checks pass; 5 N/A (lock passed alone in the checkout); frozen 6 of 6 (16 cells added; 0 moved); goals 14 of 14; power 99.1413 mW; IR 2.122% VDD; 19 exceptions; own checks 10 of 10; 3619 hold buffers; three SRAM lead figures 0.1 ps off 1.1's (runs/s10_signoff.rst)
f1,bench,frozen RTL of release 1.2 with three new testbench runs (axi_unaligned; accepted_at_port; saturation_link),,,,,,,,,,,,12 earlier runs pass; the three new ones fail with 11; 4 and 12 errors; all 15 pass on the mended RTL
n1,finish,mended RTL; scan_out gates put in at stitching; flow of commit 055631a without the change stage's slow-corner SRAM lead bound,,,,74.2,0.0,74.2,74.2,2308.0,10.4,0,0,clock check failed: SRAM leads of banks 3 and 7 at SS 102.2 and 110.3 ps (limit 100); hand-off check failed on the buffered scan_mode at the gates; deeper clk tree (depth 6 to 9; 319.8 to 355.3 ps) than 1.1's (5 to 7; 288.0 to 331.6 ps)
n2,finish,as n1 with the change stage's bound of 90 ps on each SRAM lead at SS (commit 055631a),,,55.23,74.2,0.0,74.2,74.2,2308.0,10.4,0,0,clock check 0 failed (leads 49.7 to 90.5 ps at SS; 28.0 to 48.4 ps at FF); hand-off 40 of 40; every own simulation passes; 3372 hold buffers; equivalent to the mended RTL
s11,signoff,make signoff on a clean clone of commit dae9dcc (SIGNOFF_ARGS=--record; SIGNOFF_JOBS=6) alone; release 1.3 layout,,,,,,,,,,,,stopped after 15 checks with design failed (bench of 15 runs; at most 12) and structure failed (address bits 1:0 unread and not listed); final DEF 09d95b85 as n2
s12,signoff,make signoff on a clean clone of commit 295fdea (SIGNOFF_ARGS=--record; SIGNOFF_JOBS=6) alone; release 1.3 (mended RTL laid out again),150161,25909,55.23,84.8,0.0,84.8,84.8,2395.3,10.1,0,0,SIGNOFF PASS: 28 checks pass; 6 N/A (lock passed in the checkout); power 98.7235 mW; IR 2.056% VDD 1.532% VSS; 19 exceptions; mutants 30 of 30 and 18 of 20; own checks 10 of 10; 3372 hold buffers (target 2900 missed)
d1,bench,RTL of release 1.3 and a copy whose core reset leaves the drain's search position (fru_drain scan_index); new test drain_reset in the run resets,,,,,,,,,,,,all 12 runs pass on the RTL; resets fails on the copy with 5 errors (13 and 7 of 215 atoms back after resets at passes 2 and 5) (runs/d1_drain_reset.rst)
d2,bench,RTL of release 1.3 and a copy with tests/faults/drain_scan_index_kept.patch (core reset leaves fru_drain scan_index); drain_reset as a second bench (tests/drain_reset/fru_drain_reset_tb.sv) with tb/fru_tb.sv as locked,,,,,,,,,,,,drain_reset passes on the RTL (9575 cycles) and fails on the copy with 5 errors (13 and 7 of 215 atoms back); the 12 runs of tb/fru_tb.sv pass; signoff --only lock design bench coverage mutants: PARTIAL with all five passing (99.17% lines; 98.91% branches; mutants 30 of 30 and 18 of 20) (runs/d2_drain_reset_bench.rst)
