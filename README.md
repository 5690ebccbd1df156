# Leatherback-FRU

Leatherback-FRU is the force return unit of one node of a 512-node molecular-dynamics machine. It takes the
partial forces that the node's interaction pipelines compute, four atom updates per 512-bit flit, sums them per
atom in eight hashed accumulator banks, and at the end of each time step returns every atom's sum to its home node
through the torus router. It is one flat ASAP7 block, `fru`, clocked at 900 MHz, with ten SRAM macros, full scan,
a March C- memory BIST and an IEEE 1149.1 TAP.

![Final layout by unit](doc/images/fru_final.png)

The picture shows the final layout of run s6 with each cell in the colour of its unit. Flits enter at the
ingress pins on the west edge, pass the fan-out and hash and the crossbar to the bank logic under the eight bank
SRAMs (B0 to B7) along the north edge, and leave through the drain and packer, the two staging SRAMs (S0, S1) in
the south-east and the egress registers at the east edge. The register port, TAP and scan pins lie on the south
edge. `make final-picture` draws it with `scripts/unit_picture.py`.

## Status

The design is signed off at commit 7023e30. Run s6, `make signoff` on a clean clone of that commit, took the RTL
to a routed, filled and changed layout, its GDS and the hand-off views in 16 minutes, and ran the sign-off command
on all four modes (func, shift, capture, bist) at SS, TT and FF in 3 hours. Its verdict is **SIGNOFF PASS**: 29
checks pass, among them setup and hold in every mode, the four constraint audits, the static IR drop, DRC, LVS,
routing, equivalence with the RTL, the gate-level testbench, the mutants, the goals and the planted faults, and
five have nothing to judge (no antenna rules in the kit, no frozen or rebuilt view, no lower level, and the
record that the run wrote). Every project check passes as well: scan shift through all 16 chains, BIST through
the TAP, the four-state reset, the SLVT share, the outline, the clock tree and the hand-off package.
The list of open items held no row. `runs/s6_signoff.rst` gives each check's verdict, and `runs/signoff.csv` holds
the figures that the run recorded.

Commit 7023e30 is the layout of release 1.0 (`doc/release_notes.rst`). The release bars passed on it in run
rel2, `signoff run signoff/fru.toml --release` alone on the machine in a clean clone of commit 0a3332b, reading
run s6's layout: **SIGNOFF PASS**, 30 checks pass in 2 hours 2 minutes, and record finds each of the 21 figures
in `runs/signoff.csv` within its tolerance. Its 38 inputs have the same checksums as run s6's, the layout among
them. Commits after 7023e30 up to ec3149f change records and documents only.

The RTL is frozen (specification, section *RTL freeze*), and the outline is fixed at 337.338 by 224.910 µm (core
333.018 by 220.590 µm, 1.4999:1), which gives 53.96% utilization before the clock tree.

| target | specification | measured | source |
|---|---|---|---|
| Core clock, setup at SS | 1.111 ns in every mode | +63.3 ps in func, capture and bist; +3,511.5 ps in shift (10 ns) | run s6, sign-off on extracted parasitics |
| Hold at FF | no violation in any mode | +3.3 ps in func, bist and shift; +7.5 ps in capture | run s6, sign-off |
| Sustained throughput | 3.4 updates per cycle or more | 3.672 (drain 1,405 cycles beside it) | testbench run `workload` |
| Latency, ingress port to bank write | 10 cycles at most | 7 | testbench run `latency` |
| BIST, start to done, read through the TAP | 5,000 cycles at most | 3,349 on the final netlist, all ten FAIL bits clear | run s6, `make sim-bist`; testbench run `bist` |
| Scan | 16 chains within 2%, lockup latches between trees | 16 chains of 2,427 or 2,428 flops (0.04%), one lockup latch; shift passes through every chain of the final netlist | run s6, `make sim-scan` |
| Cells | about 50,000 (estimate); sign-off ceiling 150,000 synthesized | 125,670 synthesized; 151,471 logic cells in the final layout | run s6 |
| SLVT share | 25% of cells at most | 4.76% | run s6, `scripts/slvt_share.py` on the final DEF |
| Outline | 1.5:1, 54% utilization | 1.4999:1, 53.96% before the tree, 55.58% final; die 75,871 µm² | run s6, `make outline-check` and sign-off goals |
| Power | workload power at SS | 99.27 mW, of which the SRAMs 64.77 mW (typical-only models) | run s6, sign-off `power` |
| Static IR drop | 2.4% at workload power (3% at 1.25 times) | 2.13% (13.4 mV) on VDD, 1.60% (10.1 mV) on VSS | run s6, sign-off `ir` |
| SRAM clock lead | about 50 ps ahead of the driving registers | 27.0 to 86.4 ps at SS, 28.1 to 44.5 ps at FF, against the project's 20 to 100 ps | run s6, `make clock-check` |
| Routing | signals on M1 to M7 | no overflow, no router violation, no antenna rule in the kit | run s6 |
| DRC and LVS | nothing beyond a stock block's markers | DRC 3 of 3 on 157 sampled windows and LVS 7 of 7 pass, the SRAMs as black boxes | run s6, sign-off |

Clock insertion delay and skew per tree, from each clock pin to the registers on the final layout of run s6
(late arrivals of the rising edge with the 5% derate, `make clock-check`):

| tree | registers | insertion at SS, min to max (mean) | spread at SS | insertion at FF, min to max (mean) | spread at FF |
|---|---|---|---|---|---|
| `clk` | 38,757 | 277.7 to 386.9 ps (314.0) | 109.2 ps | 161.3 to 212.1 ps (185.2) | 50.8 ps |
| `s_axi_aclk` | 86 | 338.9 to 340.4 ps (339.8) | 1.5 ps | 187.8 to 189.5 ps (188.7) | 1.8 ps |
| `tck` | 58 | 68.4 to 72.5 ps (70.0) | 4.2 ps | 43.9 to 48.4 ps (45.1) | 4.4 ps |

The clock check allows 10% of each clock's period. The `clk` spread lies between the branches behind the 1,015
clock gates that synthesis infers and the free ones, which the tree builder balances only coarsely; its own aim of
50 ps holds for its estimate of the tree, not at the routed registers (`runs/k1_clock_skew.rst`).

The testbench figures come from `tests/run_bench.sh` on the frozen RTL. The second, dilute workload of 1,085 atoms
gives 3.546 updates per cycle and is not a target. `runs/runs.csv` holds the table of runs and `runs/` a record of
each run that decided something.

The design is flat: one level, no hardened partition and no timing model of a lower level inside it. There is
therefore no timing across levels to check, and sign-off's timing of the flat layout covers every path.

### Open items and known weaknesses

- The design holds 125,670 synthesized cells against the requirement's estimate of about 50,000, below the
  sign-off ceiling of 150,000. The queues and merge windows that the sustained figure needs hold most of the
  38,900 registers (`runs/c1_cell_count.rst`).
- Hold repair adds 5,810 buffers in the final layout of run s6: 239 on scan paths, 2,375 on input ports, 3,185
  on functional paths and 11 others. Ordering the chains by clock branch took the scan ones down from 1,649 (run
  s4), but the functional and port buffers remain. Nearly all sit on paths between leaves under different clock
  gates, and the repair leaves them well above its margin (`runs/h1_hold_buffers.rst`).
- Against run s4, run s6 gained 9.3 ps of setup slack at SS but lost 0.2 ps of hold slack at FF (+3.3 against
  +3.5 ps, on the same register-port path) and 0.06 points of IR drop margin on VDD (2.13% against 2.07%), as
  setup repair sized up more cells on the longer scan nets (SLVT 4.76% against 4.34%, power 99.27 against
  99.09 mW).
- Hold at FF has 3.3 ps to spare. Timing of the chip top with this block inside can read hold on the block's own
  paths a few picoseconds worse than the block alone (other clock reconvergence, the top's extraction), so the
  top should time the block flat with its SPEF and not only through the Liberty models.
- The `clk` tree spreads over 109.2 ps at the registers at SS, against 111.1 ps allowed, so it has 1.9 ps to
  spare (`runs/k1_clock_skew.rst`).
- The SRAM macros have a typical timing view only and no layout, so every figure that rests on them (SRAM paths,
  SRAM power, IR drop) is an estimate, and the GDS holds them as empty cells that DRC and LVS take as black
  boxes.
- ASAP7's technology LEF has no antenna rules, so the flow's antenna check finds nothing and no antenna repair
  ran.
- The netlist simulations run without delays, so they show function, not timing. Scan capture is not simulated,
  the shift simulation uses one pattern seed, and no simulation toggles `scan_en`: the shift simulation holds it
  at 1 throughout. Leaving scan for functional mode, as the test-mode notes describe it, has not been simulated.
- The SRAM macros have no scan bypass, so scan shift and capture can overwrite their contents. `scan_out` is not
  gated outside scan, so it follows the last flop of each chain in every mode and is unknown after power-up in
  the four-state netlist simulation.
- The mutant check passes on its default draw (30 of 30 and 18 of 20 in CI) and on a second draw (29 of 30 and
  20 of 20, run m4). Two survivors of the default draw and one of the second are argued in
  `runs/m1_mutants.rst` as changes that no port shows. `scan_mode` is tested in the RTL testbench only while the
  block is idle.
- The hand-off SPEF comes from the project's own extraction with the kit's one RC model, and holds 8.7% more
  capacitance than sign-off's extraction of the same layout (342.3 against 315.0 pF, run s4). The Liberty
  models carry the block's on-chip variation in their checks only, not in their delay arcs. The hand-off check
  holds every view to the netlist, so it finds damage and drift between views, not design errors.
- The static IR drop meets its limit with 0.27 points to spare on VDD, where it is highest at the SRAM clock
  buffers along the north edge (`runs/ir2_grid.rst`).
- A full sign-off run takes about three hours on this machine (run s6: 3 hours 0 minutes), most of it in twelve
  timing sessions, DRC on the sampled windows and four constraint audits of about 100 minutes each. Its main
  process takes up to 19 GB, so two runs side by side do not fit in the machine's 47 GB. The release bars alone
  took 2 hours 2 minutes (run rel2).
- CI passed on clean clones of commits 7023e30, cdbfc8d and 0a3332b (6 passed, 0 failed, in 11 to 30 minutes).
  Later commits change records and documents only.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | The test command. Model tests, the RTL sign-off checks (lock, design, bench, coverage, mutants), the flow through global placement, the equivalence check of the placed netlist, the early sign-off of the placed design and the project's own layout and SLVT checks. |
| `make signoff` | Builds the final layout, its GDS and hand-off views from the RTL, runs the sign-off command on all four modes, then the project's own checks: scan shift through every chain, BIST through the TAP and the four-state reset simulation on the final netlist, the SLVT share, the outline and the clock tree. `SIGNOFF_ARGS=--record` records the run's figures in `runs/signoff.csv`. |
| `signoff run signoff/fru.toml --release --out build/signoff/release` | The release bars on what `make signoff` built, in a run of its own once that run's record is committed. It compares the figures with `runs/signoff.csv` and allows no open item. |
| `bash tests/run_bench.sh` | Every testbench run in Verilator, about 2 s after a 30 s build. |
| `make synth`, `floorplan`, `scan`, `pdn`, `place`, `timing`, `stitch`, `cts`, `route`, `eco`, `finish`, `gds`, `views` | One stage each, with a saved database under `build/fru/`. A stage is rebuilt when its inputs change. `eco` is the engineering change on the routed layout: it sets the SRAM clock leads on extracted wires and repairs the last violations. |
| `make eco-timing` | Every mode timed at SS and FF on the parasitics of the engineering change. |
| `make handoff` | The hand-off package under `build/fru/handoff/`: GDS, LEF, netlist, pin order, Liberty at SS, TT and FF, SPEF, SDC of each mode, the scan chain description and a manifest, with a check that each port's direction and width agree across them. |
| `make sim-scan`, `sim-bist`, `sim-reset`, `outline-check`, `clock-check`, `handoff-check` | The project's own checks on what `make signoff` built. |
| `make equiv` | Equivalence of the placed netlist with the RTL. |
| `make picture`, `make final-picture` | Pictures of the placed layout, and of the final layout by unit. |
| `python3 -m pytest tests` | The reference model's own tests. |

`build/` is never committed. Make it a link to a folder under `/var/cache` if you want results to outlast the
checkout.

## Tools

The project needs the installed sign-off command `signoff`, which judges the design against the specification's
limits in `signoff/fru.limits.toml`. Only its SIGNOFF PASS counts as signed off. Synthesis, placement, the
simulator and the equivalence check are the team's own tools, named with their versions and the steps they run in
`tools/README.rst`. OpenROAD draws the picture of the placed layout, KLayout draws the final one and merges the
GDS. Verilator runs the testbench as the sign-off command does.
Python 3.11 with pytest and NumPy runs the reference model.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `fru` |
| `tb/` | the self-checking testbench and `tb/pending`, the list of open items that the sign-off command reads; both the testbench and the workload files in `tests/cases/` and `tests/netlist/` are locked copies of the specification's |
| `tests/` | model tests, test inputs in `tests/cases/`, macro and cell models in `tests/models/` |
| `model/` | the reference model, the workload generator and the queue model |
| `constraints/` | one SDC per mode, and the layout flow's own |
| `flow/` | the layout scripts, one per stage |
| `tools/` | everything that names the team's tools |
| `signoff/` | sign-off configuration, limits and bump map |
| `runs/` | the table of runs and a record of each run that decided something |
| `doc/` | specification, interface, design review, integration notes, test-mode notes and release notes |
