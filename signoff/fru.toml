# Leatherback-FRU sign-off

include = ["signoff/fru.limits.toml", "signoff/fru.bumps.toml"]
design = "design.json"

# Flat fru, with s_axi_aclk at half the core clock and the same origin
related_clocks = [["clk", "s_axi_aclk"]]

# The constraint audit of one mode takes about an hour at this size, the command's own time-out.
patience = 3

[files]
synth = "build/fru/synth/fru.v"
def = "build/fru/final/fru.def"
gds = "build/fru/final/fru.gds"

# Macros
# The kit gives the views. The models are the project's own because the kit's 256x128 model ORs writes
# and its 64x256 model is an empty stub. The probe package goes with the 256x128 model, so it is compiled once.
[[macro]]
name = "fakeram_256x128"
model = ["tests/models/fru_sram_probe_pkg.sv", "tests/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tests/models/fakeram7_64x256.sv"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan and the chains are stitched after global placement, so functional operation is compared with scan_en at 0"

# Crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "s_axi_aresetn"]
modes = ["func", "bist"]
reason = "each port is the data input of its domain's two-flop reset synchronizer, which synchronizes assertion and release"

[[crossing]]
scheme = "other"
from = ["rst_n", "s_axi_aresetn"]
modes = ["shift"]
reason = "in shift mode the reset bypass hands each port to its domain's registers as a synchronous reset, and the tester changes it only between shift cycles; the path is bounded to one shift period in the shift constraints"

[[crossing]]
scheme = "other"
from = ["tap_trst_n"]
reason = "IEEE 1149.1 resets the TAP asynchronously. TMS is held high around the release, so the controller stays in Test-Logic-Reset on whichever edge sees it"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.*"]
to = ["u_sync_request.*"]
reason = "the isolation request and the BIST start request are levels, each from one TAP register, and the core acts on the rising edge of the start request"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.*", "u_sequencer.*"]
to = ["u_sync_status.*"]
reason = "BIST fail, done, running and refused are levels, each from one core register. Every fail bit is final a cycle before done rises, and MBIST_STATUS captures them many TCK periods later"

# Scan lockup latches
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a chain that passes from the clk tree to the s_axi_aclk tree holds its data for half a cycle in a transparent-low latch on the launching clock, so that skew between the two trees cannot break shift"

# Inputs that the design ignores by its interface
[[allow]]
what = "unread_input"
names = [
  "ingress_data[485]", "ingress_data[486]", "ingress_data[487]", "ingress_data[488]", "ingress_data[489]",
  "ingress_data[490]", "ingress_data[491]", "ingress_data[492]", "ingress_data[493]", "ingress_data[494]",
  "ingress_data[495]", "ingress_data[496]", "ingress_data[497]", "ingress_data[498]", "ingress_data[499]",
  "ingress_data[500]", "ingress_data[501]", "ingress_data[502]", "ingress_data[503]", "ingress_data[504]",
  "ingress_data[505]", "ingress_data[506]", "ingress_data[507]", "ingress_data[508]", "ingress_data[509]",
  "ingress_data[510]", "ingress_data[511]"
]
reason = "ingress control bits other than the end of step (bit 484) carry nothing for this block and are ignored"

[[allow]]
what = "unread_input"
names = [
  "s_axi_wdata[6]", "s_axi_wdata[7]", "s_axi_wdata[9]", "s_axi_wdata[10]", "s_axi_wdata[11]", "s_axi_wdata[12]",
  "s_axi_wdata[13]", "s_axi_wdata[14]", "s_axi_wdata[15]", "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]",
  "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]",
  "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]",
  "s_axi_wdata[31]", "s_axi_wstrb[2]", "s_axi_wstrb[3]"
]
reason = "CTRL is the only writable register and holds bits 5:0 and 8, so the other write data bits and the upper byte strobes are never stored"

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
