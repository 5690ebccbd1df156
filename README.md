# Leatherback-FRU

Leatherback-FRU is the force return unit of one node of a 512-node molecular-dynamics machine. It takes the
partial forces that the node's interaction pipelines compute, four atom updates per 512-bit flit, sums them per
atom in eight hashed accumulator banks, and at the end of each time step returns every atom's sum to its home node
through the torus router. It is one flat ASAP7 block, `fru`, clocked at 900 MHz, with ten SRAM macros, full scan,
a March C- memory BIST and an IEEE 1149.1 TAP.

![Final layout by unit](doc/images/fru_final.png)

The picture shows the final layout of run s7 (commit b6b5f1b; release 1.1's layout of commit 1fdf288 differs only in cell thresholds) with each cell in the colour of its
unit. Flits enter at the ingress pins on the west edge, pass the fan-out and hash and the crossbar to the bank
logic under the eight bank SRAMs (B0 to B7) along the north edge, and leave through the drain and packer, the two
staging SRAMs (S0, S1) in the south-east and the egress registers at the east edge. The register port, TAP and
scan pins lie on the south edge. `make final-picture` draws it with `scripts/unit_picture.py`.

## Status

This README describes release 1.1, the layout of commit 1fdf288, signed off in run s8 and through the release bars in run rel3 (`runs/s8_signoff.rst`). Run s8 is run s7's flow with one added step: after the last repair, SLVT cells with over 150 ps of setup slack go back to LVT, which brings the workload power to 99.14 mW. The paragraphs below describe run s7 on commit b6b5f1b; where run s8 differs, the table says so. Release 1.1 keeps the RTL, the outline, the pins
and the pin order of release 1.0 and rebuilds the `clk` tree and the hold repair, so that a chip top timing the
block flat keeps hold margin (specification, section *Release 1.1 targets*; `runs/k2_clock_tree.rst`).

Run s7, `make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=6` on a clean clone of commit b6b5f1b, took the RTL to a
routed, filled and changed layout, its GDS and the hand-off views in 10 minutes, and ran the sign-off command on
all four modes (func, shift, capture, bist) at SS, TT and FF in 2 hours 20 minutes. Its verdict is **SIGNOFF
PASS**: 29 checks pass, among them setup and hold in every mode, the four constraint audits, the static IR drop,
DRC, LVS, routing, equivalence with the RTL, the gate-level testbench, the mutants, the goals and the planted
faults, and five have nothing to judge (no antenna rules in the kit, no frozen or rebuilt view, no lower level, and
the record that the run wrote). Every project check passes as well: scan shift through all 16 chains, BIST through
the TAP, the four-state reset, the SLVT share, the outline, the clock tree (with the release-1.1 spread targets)
and the hand-off package. After run s8, `tb/pending` lists one release-1.1 target that the layout misses, the hold-buffer
count, with its figures and cause. `runs/s7_signoff.rst` gives each check's verdict, and
`runs/signoff.csv` holds the figures that the run recorded. The release bars of 1.1 (`signoff run signoff/fru.toml
--release`) ran alone in run rel3 on the layout of commit 1fdf288: SIGNOFF PASS, 29 checks passing.

Release 1.0 is the layout of commit 7023e30, signed off in run s6 and through the release bars in run rel2; its
figures stand in the release notes (`doc/release_notes.rst`, section *Release 1.0*).

The RTL is frozen (specification, section *RTL freeze*), and the outline is fixed at 337.338 by 224.910 µm (core
333.018 by 220.590 µm, 1.4999:1), which gives 53.96% utilization before the clock tree.

| target | specification | release 1.0 (run s6) | run s7 (commit b6b5f1b); release 1.1 is run s8 where noted |
|---|---|---|---|
| Core clock, setup at SS | 1.111 ns in every mode; 1.1: +54 ps or more in func, capture and bist | +63.3 ps | run s8: +73.3 ps in func, capture and bist; +3,356.9 ps in shift (10 ns) (run s7: +76.4) |
| Hold at FF | no violation in any mode; 1.1: +6.0 ps or more | +3.3 ps | +9.0 ps in every mode |
| `clk` spread at the registers | 10% of the period (111.1 ps); 1.1: 60 ps at SS, 35 ps at FF | 109.2 ps at SS, 50.8 ps at FF | 55.2 ps at SS, 30.7 ps at FF |
| Hold buffers in the final layout | 1.1: 2,900 or fewer | 5,810 | **3,619, target missed** (`tb/pending`); run s8 changes no hold buffer |
| Sustained throughput | 3.4 updates per cycle or more | 3.672 | 3.672 (drain 1,405 cycles beside it), testbench run `workload` on the frozen RTL |
| Latency, ingress port to bank write | 10 cycles at most | 7 | 7, testbench run `latency` |
| BIST, start to done, read through the TAP | 5,000 cycles at most | 3,349 | 3,349 on the final netlist, all ten FAIL bits clear (`make sim-bist`) |
| Scan | 16 chains within 2%, lockup latches between trees | 2,427 or 2,428 flops, one lockup latch | the same chains; shift passes through every chain of the final netlist (`make sim-scan`) |
| Cells | about 50,000 (estimate); sign-off ceiling 150,000 synthesized | 125,670 synthesized; 151,471 logic cells | 125,670 synthesized; 150,272 logic cells in the final layout |
| SLVT share | 25% of cells at most | 4.76% | run s8: 2.19% (run s7: 4.84%) (`scripts/slvt_share.py` on the final DEF) |
| Outline | 1.5:1, 54% utilization | 1.4999:1, 53.96% before the tree | the same outline; 55.36% final (`make outline-check`) |
| Standard-cell area | 1.1: no more than 1.0's | 26,160.6 µm² | 26,003.4 µm² (sign-off) |
| Power | workload power at SS; 1.1: 99.27 mW or less | 99.27 mW | run s8: 99.14 mW, target met (leakage 2.18, clock 8.09 mW); run s7: 99.52 mW |
| Static IR drop | 2.4% at workload power (3% at 1.25 times); 1.1: VDD at 2.13% or less | 2.13% VDD, 1.60% VSS | run s8: 2.122% (13.37 mV) on VDD, 1.60% on VSS |
| SRAM clock lead | 20 to 100 ps ahead of the driving registers at SS and FF | 27.0 to 86.4 ps at SS, 28.1 to 44.5 ps at FF | 34.6 to 92.0 ps at SS, 26.8 to 48.7 ps at FF (`make clock-check`) |
| Timing exceptions | 1.1: none beyond 1.0's | 19 | the same 19 |
| Routing | signals on M1 to M7 | no overflow, no router violation | no overflow, no router violation |
| DRC and LVS | nothing beyond a stock block's markers | pass | DRC 3 of 3 on 157 sampled windows and LVS 7 of 7 pass, the SRAMs as black boxes |

All release-1.1 figures come from run s7 on the layout of commit b6b5f1b, those of 1.0 from run s6 on commit
7023e30. The sign-off figures are the sign-off command's; the clock figures come from `make clock-check` and the
hold buffers from `scripts/hold_classes.py` on the final netlist.

Clock insertion delay and spread per tree, from each clock pin to the registers on the final layout of run s7
(late arrivals of the rising edge with the 5% derate, `make clock-check`):

| tree | registers | insertion at SS, min to max (mean) | spread at SS | insertion at FF, min to max (mean) | spread at FF |
|---|---|---|---|---|---|
| `clk` | 38,757 | 268.0 to 323.2 ps (297.8) | 55.2 ps (1.0: 109.2) | 165.2 to 195.9 ps (179.3) | 30.7 ps (1.0: 50.8) |
| `s_axi_aclk` | 86 | 313.4 to 314.9 ps (314.3) | 1.5 ps | 174.2 to 176.0 ps (175.1) | 1.8 ps |
| `tck` | 58 | 68.2 to 72.1 ps (70.0) | 4.0 ps | 44.1 to 48.2 ps (45.3) | 4.1 ps |

The 1.0 tree spread over 109.2 ps because each SRAM's clock buffer was hung on a tree net after the builder had
balanced it, with up to 160 µm of wire, and because the gated branches sat 22 ps behind the free ones; the
builder's own estimate agreed with the timer (`runs/k2_clock_tree.rst`). In release 1.1 a tap by the feed drives
each SRAM's wire, the clock gates are LVT cells, 853 delay cells bring the early leaves into a band below the
latest, and hold is repaired on the routed layout alone.

Hold buffers in the final layout, by class:

| class | release 1.0 (run s6) | release 1.1 (run s7) |
|---|---|---|
| functional | 3,185 | 2,304 |
| input port, alone or with registers | 2,375 | 1,068 |
| scan shift | 239 | 242 |
| other | 11 | 5 |
| total | 5,810 | 3,619 (target 2,900) |

The testbench figures come from `tests/run_bench.sh` on the frozen RTL. The second, dilute workload of 1,085 atoms
gives 3.546 updates per cycle and is not a target. `runs/runs.csv` holds the table of runs and `runs/` a record of
each run that decided something.

The design is flat: one level, no hardened partition and no timing model of a lower level inside it. There is
therefore no timing across levels to check, and sign-off's timing of the flat layout covers every path.

### Open items and known weaknesses

- Open in `tb/pending`: the hold-buffer target of release 1.1 is missed, 3,619 against 2,900 (1.0: 5,810). The
  balancing delays the leaves that arrived early, and every path into their registers must then be held longer;
  trials that kept those leaves early needed about 2,300 buffers but spread 41 ps at FF against 35. Three
  attempts (hold on the routed layout alone, the RVT delay cells, a setup margin of 0) and three more after run s7
  (latest gated groups forward, trees without data-path timing) are recorded in
  `runs/k2_clock_tree.rst`.
- The workload power target of release 1.1 is met in run s8 (99.14 mW against 99.27) by the threshold recovery
  step; run s7 without it read 99.52 mW (`runs/s7_signoff.rst`, `runs/s8_signoff.rst`).
- Next attempt at the hold-buffer target: routed hold margins of 3 and 3.5 ps give 2,750 and 2,851 buffers with
  +7.1 and +7.5 ps hold at FF in the flow (`runs/k2_clock_tree.rst`); no sign-off run has measured them.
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
- The hand-off SPEF comes from the project's own extraction with the kit's one RC model, and held 8.7% more
  capacitance than sign-off's extraction of the same layout in run s4 (342.3 against 315.0 pF); it was not
  measured again. The Liberty models carry the block's on-chip variation in their checks only, not in their
  delay arcs. The hand-off check holds every view to the netlist, so it finds damage and drift between views,
  not design errors.
- The static IR drop meets its limit with 0.27 points to spare on VDD (2.126%), where it is highest at the SRAM
  clock buffers along the north edge (`runs/ir2_grid.rst`).
- A full sign-off run takes 2 hours 20 minutes on this machine with six jobs (run s7), most of it in twelve
  timing sessions, DRC on the sampled windows and four constraint audits of 44 to 50 minutes each, two at a time. Its main
  process takes up to 19 GB, so two runs side by side do not fit in the machine's 47 GB.
- CI passed on clean clones of commits b6b5f1b, 06e9f91 and f0af038 (6 passed, 0 failed, in 8 to 14 minutes),
  and before that on 7023e30, cdbfc8d and 0a3332b. Later commits change documents only.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | The test command. Model tests, the RTL sign-off checks (lock, design, bench, coverage, mutants), the flow through global placement, the equivalence check of the placed netlist, the early sign-off of the placed design and the project's own layout and SLVT checks. |
| `make signoff` | Builds the final layout, its GDS and hand-off views from the RTL, runs the sign-off command on all four modes, then the project's own checks: scan shift through every chain, BIST through the TAP and the four-state reset simulation on the final netlist, the SLVT share, the outline, the clock tree and the hand-off package, and lists the rows of `tb/pending`. `SIGNOFF_ARGS=--record` records the run's figures in `runs/signoff.csv`; `SIGNOFF_JOBS` sets the command's jobs (4 by default, 6 in run s7). |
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
| `flow/` | the layout scripts, one per stage, and the leaf balancing that the tree stage sources |
| `tools/` | everything that names the team's tools |
| `signoff/` | sign-off configuration, limits and bump map |
| `runs/` | the table of runs and a record of each run that decided something |
| `doc/` | specification, interface, design review, integration notes, test-mode notes and release notes |
