# Leatherback-FRU

Leatherback-FRU is the force return unit of one node of a 512-node molecular-dynamics machine. It takes the
partial forces that the node's interaction pipelines compute, four atom updates per 512-bit flit, sums them per
atom in eight hashed accumulator banks, and at the end of each time step returns every atom's sum to its home node
through the torus router. It is one flat ASAP7 block, `fru`, clocked at 900 MHz, with ten SRAM macros, full scan,
a March C- memory BIST and an IEEE 1149.1 TAP.

![Final layout by unit](doc/images/fru_final.png)

The picture shows the final layout of release 1.2 (run s10) with each cell in the colour of its unit. Flits enter
at the ingress pins on the west edge, pass the fan-out and hash and the crossbar to the bank logic under the eight
bank SRAMs (B0 to B7) along the north edge, and leave through the drain and packer, the two staging SRAMs (S0, S1)
in the south-east and the egress registers at the east edge. The register port, TAP and scan pins lie on the south
edge. The 16 scan output gates of release 1.2 stand in the lowest row between 201 and 224 µm from the west edge,
right of the black clock pin, each within 1.1 µm of its output's port buffer; at 0.32 µm wide they are too small
to show. `make final-picture` draws the picture with `scripts/unit_picture.py`.

## Status

This README describes release 1.2. Its layout is release 1.1's final database (commit 1fdf288's, rebuilt unchanged)
with one engineering change, `eco/scan_out_gate.tcl` of commit 8f37603: each `scan_out[k]` passes an AND gate with
`scan_mode` ahead of its port buffer, beside its pin, so the scan outputs are 0 outside scan mode, as the interface gives them.
Release 1.1 drove them from the chain ends in every mode, so they toggled with functional data and were unknown
after power-up. The change adds 16 gates in place of 16 decaps, moves no cell and routes 33 nets again
(`runs/g1_scan_out_gates.rst`; specification, section *Release 1.2 targets*).

Run s10, `make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=6` on a clean clone of commit 8f37603, rebuilt release
1.1 in 9 minutes (its final DEF has the checksum of a build of commit 1fdf288), applied the change, built the GDS
and hand-off views and ran the sign-off command on `signoff/fru_eco.toml` in 1 hour 56 minutes. Its verdict is
**SIGNOFF PASS**: 29 checks pass, among them `frozen`, the 14 goals, setup and hold in every mode, the four constraint audits, the static IR drop, DRC, LVS, routing, the electrical rules, equivalence with the RTL, the gate-level testbench, the mutants and the planted faults (11, the two new simulations failing on release 1.1's netlist among them), and five have nothing to judge (lock in the clone, antenna, rebuilt, levels, and the record that the run wrote). The `frozen` check finds the ports, pins, pin order, outline, placement and clock
tree of 1.1's final layout unchanged, with 16 cells added, none moved or removed and 35 nets counted as rerouted (the change routed 33 again). Every
project check passes as well: scan shift through all 16 chains, BIST through the TAP, the four-state reset, the
SLVT share, the outline, the clock tree, the hand-off package, and release 1.2's reset simulation with `scan_out`
checked and its mode-change simulation. `runs/s10_signoff.rst` gives each check's verdict and the runs that
failed on the way (s9a, killed for want of memory beside a CI dry run, and s9, whose first version of the change
failed the electrical check). The release bars of 1.2 have not run yet.

Release 1.1 (commit 1fdf288, runs s8 and rel3) and release 1.0 (commit 7023e30, runs s6 and rel2) stand in the
release notes (`doc/release_notes.rst`). `make signoff RELEASE=1.1` rebuilds and signs off release 1.1 with its own
configuration, `signoff/fru.toml`.

The RTL is frozen (specification, section *RTL freeze*), and the outline is fixed at 337.338 by 224.910 µm (core
333.018 by 220.590 µm, 1.4999:1), which gives 53.96% utilization before the clock tree.

| target | specification | release 1.1 (run s8), earlier | release 1.2 (run s10) |
|---|---|---|---|
| `scan_out` outside scan | 0 while `scan_mode` is 0 (interface); 1.2: known and 0 after reset | follows the chain ends; unknown after reset | 0 after reset and in every cycle after leaving scan (`make sim-reset-scan-out`, `make sim-mode-change`) |
| Change on 1.1's database | 1.2: 40 cells or fewer added, none moved, only fill removed; `frozen` keeps ports, pins, pin order, outline, placement, clock tree | (none) | 16 gates added, 0 moved, 16 decaps removed, 33 nets routed again; `frozen` 6 of 6 |
| Core clock, setup at SS | 1.111 ns in every mode; 1.2: +71.3 ps or more in func, capture and bist | +73.3 ps; +3,356.9 ps in shift | +75.9 ps in func, capture and bist; +3,359.9 ps in shift |
| Hold at FF | no violation in any mode; 1.2: +6.0 ps or more | +9.0 ps in every mode | +9.0 ps in every mode |
| `clk` spread at the registers | 10% of the period (111.1 ps); 1.1: 60 ps at SS, 35 ps at FF; 1.2: every clock check figure equal to 1.1's | 55.2 ps at SS, 30.7 ps at FF | 55.2 ps at SS, 30.7 ps at FF, every insertion figure the same; **three SRAM lead figures differ by 0.1 ps** (`tb/pending`) |
| Hold buffers in the final layout | 1.1: 2,900 or fewer | 3,619 | **3,619, target missed** (`tb/pending`), as 1.1 left it |
| Sustained throughput | 3.4 updates per cycle or more | 3.672 | 3.672 (drain 1,405 cycles beside it), testbench run `workload` on the frozen RTL |
| Latency, ingress port to bank write | 10 cycles at most | 7 | 7, testbench run `latency` |
| BIST, start to done, read through the TAP | 5,000 cycles at most | 3,349 | 3,349 on the final netlist, all ten FAIL bits clear (`make sim-bist`) |
| Scan | 16 chains within 2%, lockup latches between trees | 2,427 or 2,428 flops, one lockup latch | the same chains; shift passes through every chain of the final netlist (`make sim-scan`) |
| Cells | about 50,000 (estimate); sign-off ceiling 150,000 synthesized | 125,670 synthesized; 150,272 logic cells | 125,670 synthesized; 150,288 logic cells in the final layout |
| SLVT share | 25% of cells at most | 2.19% | 2.19% (`scripts/slvt_share.py` on the final DEF) |
| Outline | 1.5:1, 54% utilization | 1.4999:1; 55.36% final | the same outline; 55.37% final (`make outline-check`) |
| Power | workload power at SS; 1.2: no more than 1.1's 99.14 mW | 99.1437 mW | 99.1413 mW (leakage 2.18 mW) |
| Static IR drop | 2.4% at workload power (3% at 1.25 times); 1.2: VDD at 2.13% or less | 2.122% VDD, 1.60% VSS | 2.12% VDD, 1.60% VSS |
| SRAM clock lead | 20 to 100 ps ahead of the driving registers at SS and FF | 34.6 to 92.0 ps at SS, 26.8 to 48.7 ps at FF | the same ranges (`make clock-check`) |
| Timing exceptions | 1.2: none beyond 1.1's | 19 | the same 19 |
| DRC, LVS and routing | nothing beyond a stock block's markers; no overflow, no router violation | pass | DRC 3 of 3 on the sampled windows, LVS 7 of 7 and routing 6 of 6 pass, the SRAMs as black boxes |

The release-1.2 figures come from run s10 on the layout of commit 8f37603, those of 1.1 from run s8. The
sign-off figures are the sign-off command's; the clock figures come from `make clock-check` and the hold buffers
from `scripts/hold_classes.py` on the final netlist.

Clock insertion delay and spread per tree, from each clock pin to the registers on the final layout (late
arrivals of the rising edge with the 5% derate, `make clock-check`). Run s10 gives the same figures as runs s7 and
s8, since the change leaves the trees' cells as they are:

| tree | registers | insertion at SS, min to max (mean) | spread at SS | insertion at FF, min to max (mean) | spread at FF |
|---|---|---|---|---|---|
| `clk` | 38,757 | 268.0 to 323.2 ps (297.8) | 55.2 ps (1.0: 109.2) | 165.2 to 195.9 ps (179.3) | 30.7 ps (1.0: 50.8) |
| `s_axi_aclk` | 86 | 313.4 to 314.9 ps (314.3) | 1.5 ps | 174.2 to 176.0 ps (175.1) | 1.8 ps |
| `tck` | 58 | 68.2 to 72.1 ps (70.0) | 4.0 ps | 44.1 to 48.2 ps (45.3) | 4.1 ps |

Hold buffers in the final layout, by class (`make hold-count`, `scripts/hold_classes.py`), counted on release
1.1's final netlist as rebuilt in the clone of run s9 and on release 1.2's in the clone of run s10:

| class | release 1.0 (run s6) | release 1.1 (layout of run s8) | release 1.2 (run s10) |
|---|---|---|---|
| functional | 3,185 | 2,304 | 2,304 |
| input port, alone or with registers | 2,375 | 1,068 | 1,068 |
| scan shift | 239 | 242 | 242 |
| other | 11 | 5 | 5 |
| total | 5,810 | 3,619 (target 2,900) | 3,619 |

The testbench figures come from `tests/run_bench.sh` on the frozen RTL. The second, dilute workload of 1,085 atoms
gives 3.546 updates per cycle and is not a target. `runs/runs.csv` holds the table of runs and `runs/` a record of
each run that decided something.

The design is flat: one level, no hardened partition and no timing model of a lower level inside it. There is
therefore no timing across levels to check, and sign-off's timing of the flat layout covers every path.

### Open items and known weaknesses

- Open in `tb/pending`: the clock check's figures of release 1.2 equal 1.1's in every insertion and spread figure,
  but three of the 20 SRAM lead figures differ by 0.1 ps, so that release-1.2 target is missed after one attempt.
  The tree's cells, places and sinks are unchanged; the router most likely moved pieces of neighbouring wires
  while routing the changed nets again (`runs/s10_signoff.rst`).
- Open in `tb/pending`: the hold-buffer target of release 1.1 is missed, 3,619 against 2,900 (1.0: 5,810), and
  release 1.2 keeps 1.1's hold buffers, since it does not rebuild the base. The balancing delays the leaves that
  arrived early, and every path into their registers must then be held longer; trials that kept those leaves
  early needed about 2,300 buffers but spread 41 ps at FF against 35. Six attempts are recorded in
  `runs/k2_clock_tree.rst`. The next one, routed hold margins of 3 and 3.5 ps, gave 2,750 and 2,851 buffers with
  +7.1 and +7.5 ps hold at FF in the flow, and needs a rebuilt base and a sign-off run.
- From release 1.2 the Liberty models give `scan_out` as a constant 0 with no timing arc, because they are written
  from the func constraints, which hold `scan_mode` at 0. Test-mode timing of `scan_out` comes from the netlist,
  the SPEF and the SDC of shift or capture (integration notes, section *Hand-off views*). The flow's own
  constraints, which leave `scan_mode` free, read -5.0 ps of hold on the static path from `scan_mode` through the
  new gates to `scan_out`; no sign-off mode has that path.
- The design holds 125,670 synthesized cells against the requirement's estimate of about 50,000, below the
  sign-off ceiling of 150,000. The queues and merge windows that the sustained figure needs hold most of the
  38,900 registers (`runs/c1_cell_count.rst`).
- Hold at FF has 9.0 ps to spare in sign-off (1.0: 3.3 ps), more than the 4 to 6 ps by which flat timing at a chip
  top reads the block's own paths worse than the block alone. The top should still time the block flat with its
  SPEF and not only through the Liberty models.
- The `clk` tree spreads over 55.2 ps at SS and 30.7 ps at FF, so 4.8 and 4.3 ps are left against the targets of
  60 and 35 ps. Its insertion delay changed from 1.0's, so a chip top balanced to 1.0 must be balanced again
  (integration notes, section *Clocks*).
- 853 delay cells sit in the leaves of the `clk` tree, and every clock gate is the LVT cell ICGx1_ASAP7_75t_L in
  the layout, while the RTL and the synthesized netlist name the RVT cell.
- The SRAM macros have a typical timing view only and no layout, so every figure that rests on them (SRAM paths,
  SRAM power, IR drop) is an estimate, and the GDS holds them as empty cells that DRC and LVS take as black
  boxes.
- ASAP7's technology LEF has no antenna rules, so the flow's antenna check finds nothing and no antenna repair
  ran.
- The netlist simulations run without delays, so they show function, not timing. Scan capture of a pattern is not
  simulated, and the project has no test patterns. The mode-change simulation of release 1.2 lowers `scan_en` and
  then `scan_mode` to leave scan, but checks nothing that the flops capture there, and no simulation enters scan
  from func.
- The SRAM macros have no scan bypass, so scan shift and capture can overwrite their contents.
- The mutant check passes on its default draw (30 of 30 and 18 of 20 in CI) and on a second draw (29 of 30 and
  20 of 20, run m4). Two survivors of the default draw and one of the second are argued in
  `runs/m1_mutants.rst` as changes that no port shows. `scan_mode` is tested in the RTL testbench only while the
  block is idle.
- The hand-off SPEF comes from the project's own extraction with the kit's one RC model, and held 8.7% more
  capacitance than sign-off's extraction of the same layout in run s4 (342.3 against 315.0 pF); it was not
  measured again. The Liberty models carry the block's on-chip variation in their checks only, not in their
  delay arcs. The hand-off check holds every view to the netlist, so it finds damage and drift between views,
  not design errors.
- The static IR drop meets its limit with 0.28 points to spare on VDD (2.12%), where it is highest at the SRAM
  clock buffers along the north edge (`runs/ir2_grid.rst`).
- A full sign-off run takes about two hours on this machine with six jobs (run s10: 1 hour 56 minutes), most of it in
  twelve timing sessions, DRC on the sampled windows and four constraint audits. Its main process takes up to 19
  GB, so nothing else of size may run beside it: run s9a was killed for want of memory beside a CI dry run.
- CI passed on clean clones of commits b6b5f1b, 06e9f91 and f0af038 before release 1.2. A dry run of `scripts/ci.sh` with an empty HOME on commit fa49cb2 passed 6 of 7 steps; the model tests failed there only because the freshly started machine had no pytest, which `.ci/run` installs, and passed 25 of 25 once it was installed. A second dry run on commit 8f37603, the layout commit of release 1.2, passed 7 of 7 in about 20 minutes on four cores. Later commits change records and documents only.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | The test command. Model tests, the RTL sign-off checks (lock, design, bench, coverage, mutants), the flow through global placement, the equivalence check of the placed netlist, the early sign-off of the placed design and the project's own layout and SLVT checks. |
| `make signoff` | Builds release 1.1's final layout from the RTL, applies release 1.2's change to it, builds the GDS and hand-off views, runs the sign-off command on `signoff/fru_eco.toml` (all four modes, the `[frozen]` comparison with 1.1's final layout and the release-1.2 goals), then the project's own checks: scan shift through every chain, BIST through the TAP and the four-state reset simulation on the final netlist, the SLVT share, the outline, the clock tree, the hand-off package, and release 1.2's reset simulation with `scan_out` checked and its mode-change simulation. It lists the rows of `tb/pending`. `RELEASE=1.1` signs off release 1.1 with `signoff/fru.toml` instead. `SIGNOFF_ARGS=--record` records the run's figures in `runs/signoff.csv`; `SIGNOFF_JOBS` sets the command's jobs (4 by default, 6 in run s10). |
| `signoff run signoff/fru_eco.toml --release --out build/signoff/release` | The release bars on what `make signoff` built, in a run of its own once that run's record is committed. It compares the figures with `runs/signoff.csv` and allows no open item. |
| `bash tests/run_bench.sh` | Every testbench run in Verilator, about 2 s after a 30 s build. |
| `make synth`, `floorplan`, `scan`, `pdn`, `place`, `timing`, `stitch`, `cts`, `route`, `eco`, `finish`, `gds`, `views` | One stage each, with a saved database under `build/fru/`. A stage is rebuilt when its inputs change. `eco` is the engineering change on the routed layout: it sets the SRAM clock leads on extracted wires and repairs the last violations. |
| `make eco-timing` | Every mode timed at SS and FF on the parasitics of the engineering change. |
| `make scan-out-eco`, `scan-out-eco-timing` | Release 1.2's change on a copy of release 1.1's final database, under `build/fru12/final/`, and every mode timed on its parasitics. |
| `make handoff` | The hand-off package of the release's final layout under `build/fru12/handoff/` (`build/fru/handoff/` with `RELEASE=1.1`): GDS, LEF, netlist, pin order, Liberty at SS, TT and FF, SPEF, SDC of each mode, the scan chain description and a manifest, with a check that each port's direction and width agree across them. |
| `make sim-scan`, `sim-bist`, `sim-reset`, `sim-reset-scan-out`, `sim-mode-change`, `outline-check`, `clock-check`, `handoff-check`, `hold-count` | The project's own checks on what `make signoff` built, for release 1.2 or, with `RELEASE=1.1`, release 1.1. |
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
| `flow/` | the layout scripts, one per stage, and the leaf balancing that the tree stage sources |
| `eco/` | release 1.2's change on release 1.1's routed database and its netlist tests |
| `tools/` | everything that names the team's tools |
| `signoff/` | sign-off configurations of releases 1.1 (`fru.toml`) and 1.2 (`fru_eco.toml`), their shared settings, the limits and the bump map |
| `runs/` | the table of runs and a record of each run that decided something |
| `doc/` | specification, interface, design review, integration notes, test-mode notes and release notes |
