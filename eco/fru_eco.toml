# Leatherback-FRU sign-off, release 1.2: the scan output gates on release 1.1's routed database
# It signs off the layout that make signoff builds at commit 2808213; the later flow gates scan_out while stitching.

include = ["signoff/fru.limits.toml", "signoff/fru.bumps.toml", "signoff/fru.common.toml"]

[files]
synth = "build/fru/synth/fru.v"
def = "build/fru12/final/fru.def"
gds = "build/fru12/final/fru.gds"

# Release 1.1's final database, which the change must leave in place
[frozen]
start = "build/fru/final/fru.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]

# Targets of release 1.2 against release 1.1 (run s8)
[[goal]]
figure = "cells_added"
max = 40

[[goal]]
figure = "cells_moved"
max = 0

# The worst setup slack lies in func, capture and bist; shift keeps over 3 ns
[[goal]]
figure = "setup_slack_ns"
min = 0.0713

[[goal]]
figure = "hold_slack_ns"
min = 0.006

# Run s8's figure, which the specification gives rounded as 99.14 mW
[[goal]]
figure = "power_mw"
max = 99.1437

[[goal]]
figure = "ir_drop_pct"
max = 2.13

[[goal]]
figure = "exceptions"
max = 19

# Own checks
# The SLVT share of the placed design, seen to fail on a copy with a third of its cells swapped to SLVT
[[fault]]
name = "slvt_over_limit"
build = "python3 tests/faults/slvt_swap.py build/fru/place/fru.def"
command = "python3 scripts/slvt_share.py build/fru/place/fru.def"
says = "slvt_share: FAIL"
needs = ["build/fru/place/fru.def"]

# The scan shift simulation, seen to fail on a chain list that misses the last flop of chain 3
[[fault]]
name = "scan_chain_short"
build = "python3 tests/faults/chain_short.py build/fru12/final/chains.tsv"
command = "make --no-print-directory sim-scan"
says = "FAIL"
needs = ["build/fru12/final/fru.v", "build/fru12/final/chains.tsv", "build/fru12/final/fru.odb"]

# The BIST simulation through the TAP, seen to fail when every bank SRAM reads a bit stuck at 1
[[fault]]
name = "bist_bank_read_stuck"
patch = "tests/faults/bank_read_stuck.patch"
command = "make --no-print-directory sim-bist"
says = "FAIL"
needs = ["build/fru12/final/fru.v", "build/fru12/final/fru.odb"]

# The four-state reset simulation, seen to fail when the AXI write response valid keeps its power-up state
[[fault]]
name = "reset_x_held_register"
build = "python3 scripts/netlist_fault.py build/fru12/final/fru.v --hold u_regs.bvalid* --out build/fru12/final/fru.v"
command = "make --no-print-directory sim-reset"
says = "FAIL"
needs = ["build/fru12/final/fru.v", "build/fru12/final/fru.odb"]

# The GDS merge, seen to fail on a DEF with a via that no LEF defines
[[fault]]
name = "gds_unknown_via"
build = "python3 tests/faults/gds_bad_def.py via build/fru12/final/fru.def"
command = "python3 scripts/gds_merge.py --def build/fru12/final/fru.def --out build/fru12/final/fault.gds"
says = "FAIL vias"
needs = ["build/fru12/final/fru.def"]

# The outline check, seen to fail on a die that is not the fixed outline
[[fault]]
name = "outline_wrong_die"
build = "python3 tests/faults/outline_bad_def.py die build/fru12/final/fru.def"
command = "python3 scripts/check_outline.py --def build/fru12/final/fru.def --stage final"
says = "FAIL die size"
needs = ["build/fru12/final/fru.def"]

# The clock check, seen to fail on a report whose registers spread beyond the skew limit
[[fault]]
name = "clock_skew_over_limit"
build = "python3 tests/faults/clock_bad_report.py skew build/fru12/final/clock_SS.txt"
command = "python3 scripts/clock_report.py build/fru12/final/clock_SS.txt"
says = "FAIL SS clk skew"
needs = ["build/fru12/final/clock_SS.txt"]

# The hand-off views, seen to fail on a LEF abstract that lost a port
[[fault]]
name = "views_lost_port"
build = "python3 tests/faults/views_drop_port.py build/fru12/views/fru.lef"
command = "make --no-print-directory views-check"
says = "views: FAIL"
needs = ["build/fru12/views/fru.lef", "build/fru12/views/fru.v", "build/fru12/views/fru.pins", "build/fru12/views/fru.spef",
  "build/fru12/views/fru_SS.lib", "build/fru12/views/fru_TT.lib", "build/fru12/views/fru_FF.lib", "build/fru12/final/fru.odb"]

# The hand-off check, seen to fail on a LEF abstract whose TDO port is turned into an input
[[fault]]
name = "handoff_swapped_direction"
build = "python3 tests/faults/handoff_swap_direction.py build/fru12/views/fru.lef tap_tdo"
command = "make --no-print-directory handoff-check"
says = "handoff: FAIL fru.lef directions"
needs = ["build/fru12/final/fru.gds", "build/fru12/final/chains.tsv", "build/fru12/views/fru.lef", "build/fru12/views/fru.v",
  "build/fru12/views/fru.pins", "build/fru12/views/fru.spef", "build/fru12/views/fru_SS.lib", "build/fru12/views/fru_TT.lib",
  "build/fru12/views/fru_FF.lib", "build/fru12/views/fru_func.sdc", "build/fru12/views/fru_shift.sdc",
  "build/fru12/views/fru_capture.sdc", "build/fru12/views/fru_bist.sdc"]

# The reset simulation with scan_out checked, seen to fail on release 1.1's netlist
[[fault]]
name = "reset_scan_out_release_1_1"
build = "cp build/fru/final/fru.v build/fru12/final/fru.v"
command = "make --no-print-directory sim-reset-scan-out"
says = "FAIL"
needs = ["build/fru/final/fru.v", "build/fru12/final/fru.v", "build/fru12/final/fru.odb"]

# The change from scan to functional mode, seen to fail on release 1.1's netlist
[[fault]]
name = "mode_change_release_1_1"
build = "cp build/fru/final/fru.v build/fru12/final/fru.v"
command = "make --no-print-directory sim-mode-change"
says = "FAIL"
needs = ["build/fru/final/fru.v", "build/fru12/final/fru.v", "build/fru12/final/chains.tsv", "build/fru12/final/fru.odb"]
