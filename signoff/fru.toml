# Leatherback-FRU sign-off

include = ["signoff/fru.limits.toml", "signoff/fru.bumps.toml", "signoff/fru.common.toml"]

[files]
synth = "build/fru/synth/fru.v"
def = "build/fru/final/fru.def"
gds = "build/fru/final/fru.gds"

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
build = "python3 tests/faults/chain_short.py build/fru/final/chains.tsv"
command = "make --no-print-directory sim-scan"
says = "FAIL"
needs = ["build/fru/final/fru.v", "build/fru/final/chains.tsv", "build/fru/final/fru.odb"]

# The BIST simulation through the TAP, seen to fail when every bank SRAM reads a bit stuck at 1
[[fault]]
name = "bist_bank_read_stuck"
patch = "tests/faults/bank_read_stuck.patch"
command = "make --no-print-directory sim-bist"
says = "FAIL"
needs = ["build/fru/final/fru.v", "build/fru/final/fru.odb"]

# The four-state reset simulation, seen to fail when the AXI write response valid keeps its power-up state
[[fault]]
name = "reset_x_held_register"
build = "python3 scripts/netlist_fault.py build/fru/final/fru.v --hold u_regs.bvalid* --out build/fru/final/fru.v"
command = "make --no-print-directory sim-reset"
says = "FAIL"
needs = ["build/fru/final/fru.v", "build/fru/final/fru.odb"]

# The GDS merge, seen to fail on a DEF with a via that no LEF defines
[[fault]]
name = "gds_unknown_via"
build = "python3 tests/faults/gds_bad_def.py via build/fru/final/fru.def"
command = "python3 scripts/gds_merge.py --def build/fru/final/fru.def --out build/fru/final/fault.gds"
says = "FAIL vias"
needs = ["build/fru/final/fru.def"]

# The outline check, seen to fail on a die that is not the fixed outline
[[fault]]
name = "outline_wrong_die"
build = "python3 tests/faults/outline_bad_def.py die build/fru/final/fru.def"
command = "python3 scripts/check_outline.py --def build/fru/final/fru.def --stage final"
says = "FAIL die size"
needs = ["build/fru/final/fru.def"]

# The clock check, seen to fail on a report whose registers spread beyond the skew limit
[[fault]]
name = "clock_skew_over_limit"
build = "python3 tests/faults/clock_bad_report.py skew build/fru/final/clock_SS.txt"
command = "python3 scripts/clock_report.py build/fru/final/clock_SS.txt"
says = "FAIL SS clk skew"
needs = ["build/fru/final/clock_SS.txt"]

# The hand-off views, seen to fail on a LEF abstract that lost a port
[[fault]]
name = "views_lost_port"
build = "python3 tests/faults/views_drop_port.py build/fru/views/fru.lef"
command = "make --no-print-directory views-check"
says = "views: FAIL"
needs = ["build/fru/views/fru.lef", "build/fru/views/fru.v", "build/fru/views/fru.pins", "build/fru/views/fru.spef",
  "build/fru/views/fru_SS.lib", "build/fru/views/fru_TT.lib", "build/fru/views/fru_FF.lib", "build/fru/final/fru.odb"]

# The hand-off check, seen to fail on a LEF abstract whose TDO port is turned into an input
[[fault]]
name = "handoff_swapped_direction"
build = "python3 tests/faults/handoff_swap_direction.py build/fru/views/fru.lef tap_tdo"
command = "make --no-print-directory handoff-check"
says = "handoff: FAIL fru.lef directions"
needs = ["build/fru/final/fru.gds", "build/fru/final/chains.tsv", "build/fru/views/fru.lef", "build/fru/views/fru.v",
  "build/fru/views/fru.pins", "build/fru/views/fru.spef", "build/fru/views/fru_SS.lib", "build/fru/views/fru_TT.lib",
  "build/fru/views/fru_FF.lib", "build/fru/views/fru_func.sdc", "build/fru/views/fru_shift.sdc",
  "build/fru/views/fru_capture.sdc", "build/fru/views/fru_bist.sdc"]

# The reset simulation with scan_out checked, seen to fail when the scan_out gates are held open
[[fault]]
name = "reset_scan_out_ungated"
build = "python3 tests/faults/scan_out_ungated.py build/fru/final/fru.v"
command = "make --no-print-directory sim-reset-scan-out"
says = "FAIL"
needs = ["build/fru/final/fru.v", "build/fru/final/fru.odb"]

# The mode-change simulation, seen to fail when the scan_out gates are held open
[[fault]]
name = "mode_change_ungated"
build = "python3 tests/faults/scan_out_ungated.py build/fru/final/fru.v"
command = "make --no-print-directory sim-mode-change"
says = "FAIL"
needs = ["build/fru/final/fru.v", "build/fru/final/chains.tsv", "build/fru/final/fru.odb"]

# The core reset in the middle of a drain, seen to fail when the reset leaves the drain's search position
[[fault]]
name = "drain_search_kept"
patch = "tests/faults/drain_scan_index_kept.patch"
command = "bash tests/run_bench.sh --extra"
says = "BENCH FAIL"

# Second bench of the same top: a core reset while a step drains, then a step that must return every atom.
# Coverage and mutants run it beside tb/fru_tb.sv; CI runs it as a step of its own.
[[extra_bench]]
top = "fru_drain_reset_tb"
files = ["tests/drain_reset/fru_drain_reset_tb.sv"]
plusargs = ["+test=drain_reset"]
