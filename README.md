# Leatherback-FRU

Leatherback-FRU is the force return unit of one node of a 512-node molecular-dynamics machine. It takes the
partial forces that the node's interaction pipelines compute, four atom updates per 512-bit flit, sums them per
atom in eight hashed accumulator banks, and at the end of each time step returns every atom's sum to its home node
through the torus router. It is one flat ASAP7 block, `fru`, clocked at 900 MHz, with ten SRAM macros, full scan,
a March C- memory BIST and an IEEE 1149.1 TAP.

![Final layout by unit](doc/images/fru_final.png)

The picture shows the final layout of release 1.3 (run s12) with each cell in the colour of its unit. Flits enter
at the ingress pins on the west edge, pass the fan-out and hash and the crossbar to the bank logic under the eight
bank SRAMs (B0 to B7) along the north edge, and leave through the drain and packer, the two staging SRAMs (S0, S1)
in the south-east and the egress registers at the east edge. The register port, TAP and scan pins lie on the south
edge. The 16 `scan_out` gates stand within 22 µm of the south edge, between 177 and 223 µm from the west edge,
near their pins; at 0.32 µm wide they are too small to show. `make final-picture` draws the picture with
`scripts/unit_picture.py`.

## Status

This README describes release 1.3. It mends three faults of the RTL that testbench runs found, each against a
rule of the interface: an access with address bits 1:0 not 00 answered as one outside the map; ACCEPTED and
ERROR.RESERVED_ID counted a flit when the fan-out took it, up to hundreds of cycles after the port had; and a
clamp-valued first update that linked a new overflow entry raised no saturation event. The RTL is mended at each
cause (`runs/f1_register_counter_mends.rst`; specification, sections *RTL freeze* and *Release 1.3 targets*), and
the layout is built again from it. The flow now puts in release 1.2's `scan_out` gates while it stitches the
chains, so no engineering change follows the layout, and its change stage also bounds each SRAM clock's lead at
SS, since the deeper tree of this build led two bank SRAMs by over 100 ps there.

Run s12, `make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=6` on a clean clone of commit 295fdea, built the
layout from the RTL in about 8 minutes, with the GDS and hand-off views, and ran the sign-off command on
`signoff/fru.toml` in 1 hour 48 minutes. Its verdict is **SIGNOFF PASS**: 28 checks pass, among them the bench with
the three new tests, coverage, the mutants, setup and hold in every mode, the four constraint audits, the static IR
drop, DRC, LVS, routing, the electrical rules, equivalence with the RTL, the gate-level testbench and the planted
faults (11, two of which hold the `scan_out` gates open), and six have nothing to judge (lock in the clone, frozen,
antenna, rebuilt, levels, and the record that the run wrote; `signoff lock` in the checkout passes). Every project
check passes as well: scan shift through all 16 chains, BIST through the TAP, the four-state reset, the SLVT share,
the outline, the clock tree, the hand-off package, the reset simulation with `scan_out` checked and the
mode-change simulation. `runs/s12_signoff.rst` gives each check's verdict and run s11, which failed on the way.
Every target of the specification's section *Release 1.3 targets* is met but one: 3,372 hold buffers against
2,900 (`tb/pending`). The release bars of 1.3 have not run.

Release 1.2 (commit 8f37603, run s10), release 1.1 (commit 1fdf288, runs s8 and rel3) and release 1.0 (commit
7023e30, runs s6 and rel2) stand in the release notes (`doc/release_notes.rst`). Release 1.2 was an engineering
change on 1.1's routed database. Its script, `eco/scan_out_gate.tcl`, and its sign-off configuration,
`eco/fru_eco.toml`, stay in the tree outside the build and CI, and `make signoff` runs them at commit 2808213.

The outline is fixed at 337.338 by 224.910 µm (core 333.018 by 220.590 µm, 1.4999:1).

| target | specification | release 1.2 (run s10) | release 1.3 (run s12) |
|---|---|---|---|
| Address bits 1:0 | ignored, every access a word access (interface) | an access with bits 1:0 not 00 answered SLVERR and did nothing | word access; testbench run `axi` passes, and fails on 1.2's RTL |
| ACCEPTED and ERROR.RESERVED_ID | slots taken at the ingress; 1.3: a read counts every flit taken at or before the edge that takes its address | counted when the fan-out took a flit, up to 414 cycles after the port | exact in all 712 reads that run `axi` checks against the port |
| Clamp-valued first update that links an overflow entry | a saturation event (interface) | no event | one event each, in all six cases of run `saturation` |
| `scan_out` outside scan | 0 while `scan_mode` is 0 (interface); known and 0 after reset | 0 after reset and in every cycle after leaving scan | the same (`make sim-reset-scan-out`, `make sim-mode-change`) |
| Core clock, setup at SS | 1.111 ns in every mode; 1.3: +71.3 ps or more in func, capture and bist | +75.9 ps; +3,359.9 ps in shift | +84.8 ps in func, capture and bist; +2,395.3 ps in shift |
| Hold at FF | no violation in any mode; 1.3: +6.0 ps or more | +9.0 ps in every mode | +10.1 ps in every mode |
| `clk` spread at the registers | 10% of the period (111.1 ps); 1.3: 60 ps at SS, 35 ps at FF | 55.2 ps at SS, 30.7 ps at FF | 47.6 ps at SS, 33.1 ps at FF (`make clock-check`) |
| SRAM clock lead | 20 to 100 ps ahead of the driving registers at SS and FF | 34.6 to 92.0 ps at SS, 26.8 to 48.7 ps at FF | 49.7 to 90.5 ps at SS, 28.0 to 48.4 ps at FF |
| Hold buffers in the final layout | 1.1 and 1.3: 2,900 or fewer | 3,619 | **3,372, target missed** (`tb/pending`) |
| Sustained throughput | 3.4 updates per cycle or more | 3.672 | 3.672 (drain 1,405 cycles beside it), testbench run `workload` on the mended RTL |
| Latency, ingress port to bank write | 10 cycles at most | 7 | 7, testbench run `latency` |
| BIST, start to done, read through the TAP | 5,000 cycles at most | 3,349 | 3,349 on the final netlist, all ten FAIL bits clear (`make sim-bist`) |
| Scan | 16 chains within 2%, lockup latches between trees | 2,427 or 2,428 flops, one lockup latch | 2,427 or 2,428 flops, two lockup latches; shift passes through every chain of the final netlist (`make sim-scan`) |
| Cells | about 50,000 (estimate); sign-off ceiling 150,000 synthesized | 125,670 synthesized; 150,288 logic cells in the final layout | 126,170 synthesized; 150,161 logic cells in the final layout |
| SLVT share | 25% of cells at most | 2.19% | 2.29% (`scripts/slvt_share.py` on the final DEF) |
| Outline | 1.5:1, 54% utilization | 1.4999:1; 55.37% final | the same outline; 55.23% final (`make outline-check`) |
| Standard-cell area | 1.3: no more than 1.0's 26,160.6 µm² | 26,004.8 µm² | 25,909.0 µm² |
| Power | workload power at SS; 1.3: 99.14 mW or less | 99.1413 mW (leakage 2.18 mW) | 98.72 mW (leakage 2.18 mW, clock 7.86 mW) |
| Static IR drop | 2.4% at workload power (3% at 1.25 times); 1.3: VDD at 2.13% or less | 2.12% VDD, 1.60% VSS | 2.06% VDD, 1.53% VSS |
| Timing exceptions | 1.3: none beyond the 19 of 1.1 | 19 | the same 19 |
| DRC, LVS and routing | nothing beyond a stock block's markers; no overflow, no router violation | pass | DRC 3 of 3 on the sampled windows, LVS 7 of 7 and routing 6 of 6 pass, the SRAMs as black boxes |

The release-1.3 figures come from run s12 on the layout of commit 295fdea, those of 1.2 from run s10. The
sign-off figures are the sign-off command's; the clock figures come from `make clock-check` and the hold buffers
from `scripts/hold_classes.py` on the final netlist.

Clock insertion delay and spread per tree, from each clock pin to the registers on the final layout (late
arrivals of the rising edge with the 5% derate, `make clock-check`). The tree builder made a deeper `clk` tree
for the mended RTL than for 1.1's (path depth 6 to 9 against 5 to 7, `runs/f1_register_counter_mends.rst`), so
the tree arrives about 49 ps later at SS than in releases 1.1 and 1.2:

| tree | registers | insertion at SS, min to max (mean) | spread at SS | insertion at FF, min to max (mean) | spread at FF |
|---|---|---|---|---|---|
| `clk` | 38,758 | 324.0 to 371.5 ps (346.5) | 47.6 ps (1.2: 55.2) | 198.2 to 231.3 ps (211.9) | 33.1 ps (1.2: 30.7) |
| `s_axi_aclk` | 84 | 331.6 to 333.5 ps (332.6) | 1.9 ps | 182.6 to 184.1 ps (183.5) | 1.6 ps |
| `tck` | 58 | 78.3 to 83.6 ps (81.9) | 5.3 ps | 48.5 to 53.1 ps (51.1) | 4.6 ps |

Hold buffers in the final layout, by class (`make hold-count`, `scripts/hold_classes.py`):

| class | release 1.0 (run s6) | release 1.1 (layout of run s8) | release 1.2 (run s10) | release 1.3 (run s12) |
|---|---|---|---|---|
| functional | 3,185 | 2,304 | 2,304 | 2,371 |
| input port, alone or with registers | 2,375 | 1,068 | 1,068 | 804 |
| scan shift | 239 | 242 | 242 | 192 |
| other | 11 | 5 | 5 | 5 |
| total | 5,810 | 3,619 | 3,619 | 3,372 (target 2,900) |

The testbench figures come from `tests/run_bench.sh` on the mended RTL. The second, dilute workload of 1,085 atoms
gives 3.546 updates per cycle and is not a target. `runs/runs.csv` holds the table of runs and `runs/` a record of
each run that decided something.

The design is flat: one level, no hardened partition and no timing model of a lower level inside it. There is
therefore no timing across levels to check, and sign-off's timing of the flat layout covers every path.

### Open items and known weaknesses

- Open in `tb/pending`: the hold-buffer target of 2,900 is missed, with 3,372 in the final layout (1.1 and 1.2:
  3,619; 1.0: 5,810). The balancing delays the leaves that arrived early, and every path into their registers
  must then be held longer; trials that kept those leaves early needed about 2,300 buffers but spread 41 ps at FF
  against 35. Six attempts on release 1.1's RTL are recorded in `runs/k2_clock_tree.rst`. The next one, routed
  hold margins of 3 and 3.5 ps, gave 2,750 and 2,851 buffers with +7.1 and +7.5 ps hold at FF in the flow on 1.1,
  and was not signed off.
- The release bars of 1.3 have not run.
- The `clk` tree of 1.3 arrives about 49 ps later at SS and 33 ps later at FF than in 1.1 and 1.2, since the
  tree builder made a deeper tree for the mended RTL, so a chip top balanced to an earlier release must be
  balanced again (integration notes, section *Clocks*). It spreads over 47.6 ps at SS and 33.1 ps at FF, so 12.4
  and 1.9 ps are left against the targets of 60 and 35 ps, and bank 2's SRAM clock leads by 90.5 ps at SS, 9.5 ps
  under the limit of 100.
- The three newest tests of `tb/fru_tb.sv` run inside the testbench runs `axi` and `saturation`, because the
  sign-off bench takes twelve runs at most. Each also runs alone (`bash tests/run_bench.sh +test=axi_unaligned`,
  `+test=accepted_at_port`, `+test=saturation_link`).
- `tb/fru_tb.sv` is locked as release 1.3's sign-off ran it, so the test `drain_reset` is a second bench of the
  same top, `tests/drain_reset/fru_drain_reset_tb.sv` (`bash tests/run_bench.sh --extra`), with the harness of
  `tb/fru_tb.sv` (`runs/d2_drain_reset_bench.rst`). It gives a core reset in the middle of a drain and checks that
  the next step returns every node, the lowest ones included. CI runs it as a step of its own, and sign-off's
  coverage and mutants run it as an extra bench; sign-off's bench check, the gate-level simulations and the
  release bars do not. It places the reset by what the egress shows, at two points of a drain, and the bench
  starts every register at 0, so a random drain state at power-on is not simulated. Its fault
  `drain_search_kept` in `signoff/fru.toml` passed sign-off's faults check in a run of that fault alone; no full
  sign-off run has included it.
- The testbench's own model of saturating addition (`sat_add`, `sat_event` in `tb/fru_tb.sv`) judges a clamp value
  only in the value already held, not in the other operand, so it misses the interface's second rule (a clamp
  operand gives that clamp). No run reaches that case through the model; `saturation_link` checks fixed values.
  The model is left as it is, since the testbench takes new tests only.
- The Liberty models give `scan_out` as a constant 0 with no timing arc, because they are written from the func
  constraints, which hold `scan_mode` at 0. Test-mode timing of `scan_out` comes from the netlist, the SPEF and the
  SDC of shift or capture (integration notes, section *Hand-off views*).
- Setup in shift has +2,395 ps (1.2: +3,360 ps), on the path from the `scan_en` port through its buffer tree of
  about 30 stages and 2.5 ns. Nothing limits it but the 10 ns shift period.
- The design holds 126,160 synthesized cells against the requirement's estimate of about 50,000, below the
  sign-off ceiling of 150,000. The queues and merge windows that the sustained figure needs hold most of the
  38,898 registers (`runs/c1_cell_count.rst`).
- Hold at FF has 10.1 ps to spare in sign-off (1.0: 3.3 ps), more than the 4 to 6 ps by which flat timing at a chip
  top reads the block's own paths worse than the block alone. The top should still time the block flat with its
  SPEF and not only through the Liberty models.
- 632 delay cells sit in the leaves of the `clk` tree, and every clock gate is the LVT cell ICGx1_ASAP7_75t_L in
  the layout, while the RTL and the synthesized netlist name the RVT cell.
- The SRAM macros have a typical timing view only and no layout, so every figure that rests on them (SRAM paths,
  SRAM power, IR drop) is an estimate, and the GDS holds them as empty cells that DRC and LVS take as black
  boxes.
- ASAP7's technology LEF has no antenna rules, so the flow's antenna check finds nothing and no antenna repair
  ran.
- The netlist simulations run without delays, so they show function, not timing. Scan capture of a pattern is not
  simulated, and the project has no test patterns. The mode-change simulation lowers `scan_en` and then
  `scan_mode` to leave scan, but checks nothing that the flops capture there, and no simulation enters scan from
  func.
- The SRAM macros have no scan bypass, so scan shift and capture can overwrite their contents.
- The mutant check passes on its default draw (30 of 30 and 18 of 20 in run s12). Its two survivors, the staging
  write enable's reset value and the drain flag's held value, are the ones argued in `runs/m1_mutants.rst` as
  changes that no port shows. `scan_mode` is tested in the RTL testbench only while the block is idle.
- The hand-off SPEF comes from the project's own extraction with the kit's one RC model, and held 8.7% more
  capacitance than sign-off's extraction of the same layout in run s4 (342.3 against 315.0 pF); it was not
  measured again. The Liberty models carry the block's on-chip variation in their checks only, not in their
  delay arcs. The hand-off check holds every view to the netlist, so it finds damage and drift between views,
  not design errors.
- The static IR drop meets its limit with 0.34 points to spare on VDD (2.06%), where it is highest at the SRAM
  clock buffers along the north edge (`runs/ir2_grid.rst`).
- A full sign-off run takes about two hours on this machine with six jobs (run s12: 1 hour 48 minutes), most of it
  in twelve timing sessions, DRC on the sampled windows and four constraint audits. Its main process takes up to
  19 GB, so nothing else of size may run beside it: run s9a was killed for want of memory beside a CI dry run.
- A dry run of `.ci/run` with an empty HOME on a clean clone of commit c54274c, whose design, benches and flow are
  those of this README, passed 8 of 8 steps in 10 minutes 34 seconds (model tests, the
  second bench, the RTL sign-off checks with lock, bench, coverage and mutants, the flow through global placement,
  equivalence, early sign-off, SLVT share, configuration); the lock check passed against the locked files.
  Coverage stayed at 99.17% of lines and 98.91% of branches, and the mutants at 30 of 30 and 18 of 20.
  Later commits change records and documents only.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | The test command. Model tests, the second bench, the RTL sign-off checks (lock, design, bench, coverage, mutants), the flow through global placement, the equivalence check of the placed netlist, the early sign-off of the placed design and the project's own layout and SLVT checks. |
| `make signoff` | Builds the final layout from the RTL, the GDS and the hand-off views, runs the sign-off command on `signoff/fru.toml` (all four modes), then the project's own checks: scan shift through every chain, BIST through the TAP and the four-state reset simulation on the final netlist, the SLVT share, the outline, the clock tree, the hand-off package, the reset simulation with `scan_out` checked and the mode-change simulation. It lists the rows of `tb/pending`. `SIGNOFF_ARGS=--record` records the run's figures in `runs/signoff.csv`; `SIGNOFF_JOBS` sets the command's jobs (4 by default, 6 in run s11). |
| `signoff run signoff/fru.toml --release --out build/signoff/release` | The release bars on what `make signoff` built, in a run of its own once that run's record is committed. It compares the figures with `runs/signoff.csv` and allows no open item. |
| `bash tests/run_bench.sh` | Every testbench run in Verilator, about 2 s after a 30 s build. |
| `bash tests/run_bench.sh --extra` | The second bench (`drain_reset`) in Verilator, under 1 s after a 15 s build. |
| `make synth`, `floorplan`, `scan`, `pdn`, `place`, `timing`, `stitch`, `cts`, `route`, `eco`, `finish`, `gds`, `views` | One stage each, with a saved database under `build/fru/`. A stage is rebuilt when its inputs change. `eco` is the engineering change on the routed layout: it sets the SRAM clock leads on extracted wires and repairs the last violations. |
| `make eco-timing` | Every mode timed at SS and FF on the parasitics of the engineering change. |
| `make handoff` | The hand-off package of the final layout under `build/fru/handoff/`: GDS, LEF, netlist, pin order, Liberty at SS, TT and FF, SPEF, SDC of each mode, the scan chain description and a manifest, with a check that each port's direction and width agree across them. |
| `make sim-scan`, `sim-bist`, `sim-reset`, `sim-reset-scan-out`, `sim-mode-change`, `outline-check`, `clock-check`, `handoff-check`, `hold-count` | The project's own checks on what `make signoff` built. |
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
| `tests/` | model tests, test inputs in `tests/cases/`, macro and cell models in `tests/models/`, netlist simulations in `tests/netlist/` and `tests/scan_out/`, planted faults in `tests/faults/` |
| `model/` | the reference model, the workload generator and the queue model |
| `constraints/` | one SDC per mode, and the layout flow's own |
| `flow/` | the layout scripts, one per stage, and the leaf balancing that the tree stage sources |
| `eco/` | release 1.2's change on release 1.1's routed database and its sign-off configuration, outside the build and CI; they run at commit 2808213 |
| `tools/` | everything that names the team's tools |
| `signoff/` | the sign-off configuration (`fru.toml`), its shared settings, the limits and the bump map |
| `runs/` | the table of runs and a record of each run that decided something |
| `doc/` | specification, interface, design review, integration notes, test-mode notes and release notes |
