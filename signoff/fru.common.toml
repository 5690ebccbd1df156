# Leatherback-FRU sign-off settings that every release shares
design = "design.json"

# Flat fru, with s_axi_aclk at half the core clock and the same origin
related_clocks = [["clk", "s_axi_aclk"]]

# The constraint audit of one mode takes about an hour at this size, the command's own time-out.
patience = 3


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

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "every access is a 32-bit word access and the interface ignores address bits 1:0, so both channels decode bits 11:2 alone"
