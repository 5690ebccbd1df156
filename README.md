# Leatherback-FRU

Leatherback-FRU is the force return unit of one node of a 512-node molecular-dynamics machine. It takes the
partial forces that the node's interaction pipelines compute, four atom updates per 512-bit flit, sums them per
atom in eight hashed accumulator banks, and at the end of each time step returns every atom's sum to its home node
through the torus router. It is one flat ASAP7 block, `fru`, clocked at 900 MHz, with ten SRAM macros, full scan,
a March C- memory BIST and an IEEE 1149.1 TAP.

![Routed design](doc/images/fru_final.png)

The picture shows the routed and filled design of run s2: the eight bank SRAMs in four mirrored pairs along the
north edge, the two staging SRAMs in the south-east, ingress pins on the west edge and egress pins on the east
edge.

## Status

The RTL is frozen (specification, section *RTL freeze*), and the outline is fixed from the placed netlist at
337.338 by 224.910 µm (core 333.018 by 220.590 µm, 1.4999:1), which gives 53.96% utilization before the clock
tree. Later RTL changes need a reason from a report, a review or a failing test.

The design is not signed off. Run s2, `make signoff` on a clean clone of commit 0f4dd79, took the RTL to a routed
and filled GDS in 17 minutes and ran the sign-off command on all four modes at SS, TT and FF. Setup and hold are
met in every mode, and DRC, LVS, routing, equivalence with the RTL, the gate-level testbench, the mutants and the
power run pass. The static IR drop misses its limit, and the project's clock check finds one SRAM clocked too
little ahead of its drivers at FF. The run had not reached its verdict when work on it stopped, 3 hours 25 minutes
in: the constraint audits of capture and bist were still running, and the clock, fault, goal and record checks
had not run. The constraint audits passed in the early run on the same placement. Every known miss is listed in
`signoff/pending` and in the table below, and `runs/s2_first_signoff.rst` gives each check's verdict.

| target | specification | measured | source |
|---|---|---|---|
| Core clock, setup at SS | 1.111 ns in every mode | +61.7 ps in func, capture and bist; +3,070.5 ps in shift (10 ns) | run s2, sign-off on extracted parasitics |
| Hold at FF | no violation in any mode | +3.6 ps in func, bist and shift; +8.1 ps in capture | run s2, sign-off |
| Sustained throughput | 3.4 updates per cycle or more | 3.672 (drain 1,405 cycles beside it) | testbench run `workload` |
| Latency, ingress port to bank write | 10 cycles at most | 7 | testbench run `latency` |
| BIST, start to done, read through the TAP | 5,000 cycles at most | 3,349 on the final netlist, all ten FAIL bits clear (2,564 in the controller) | run s2, `make sim-bist`; testbench run `bist` |
| Scan | 16 chains within 2%, lockup latches between trees | 16 chains of 2,427 or 2,428 flops (0.04%), one lockup latch; shift passes through every chain of the final netlist | run s2, `make sim-scan` |
| Cells | about 50,000 (estimate); sign-off ceiling 150,000 synthesized | 125,680 synthesized; 152,535 logic cells in the final layout | run s2 |
| SLVT share | 25% of cells at most | 4.61% | run s2, `scripts/slvt_share.py` on the final DEF |
| Outline | 1.5:1, 54% utilization | 1.4999:1, 53.96% before the tree, 55.63% final | run s2, `make outline-check` |
| Static IR drop | 2.4% at workload power (3% at 1.25 times) | 3.21% on VDD, 2.94% on VSS: **missed** | run s2, sign-off `ir` |
| SRAM clock lead | about 50 ps ahead of the driving registers | 23.7 to 85.1 ps at SS, 17.8 to 43.5 ps at FF: bank 4 misses the project's floor of 20 ps at FF | run s2, `make clock-check` |
| Routing | signals on M1 to M7 | no overflow, no router violation, no antenna rule in the kit | run s2 |
| DRC and LVS | nothing beyond a stock block's markers | DRC 3 of 3 and LVS 7 of 7 pass, the SRAMs as black boxes | run s2, sign-off |

The testbench figures come from `tests/run_bench.sh` on the frozen RTL. The second, dilute workload of 1,085 atoms
gives 3.546 updates per cycle and is not a target. `runs/runs.csv` holds the table of runs and `runs/` a record of
each run that decided something.

The design is flat: one level, no hardened partition and no timing model of a lower level inside it. There is
therefore no timing across levels to check, and sign-off's timing of the flat layout covers every path.

### Open items and known weaknesses

- The design holds 125,680 synthesized cells against the requirement's estimate of about 50,000, below the
  sign-off ceiling of 150,000. The queues and merge windows that the sustained figure needs hold most of the
  38,900 registers (`runs/c1_cell_count.rst`). Hold repair adds about 6,900 buffers in the layout, over half of
  them on scan paths.
- The SRAM macros have a typical timing view only and no layout, so every figure that rests on them (SRAM paths,
  SRAM power, IR drop) is an estimate, and the GDS holds them as empty abstracts that DRC and LVS take as black
  boxes.
- ASAP7's technology LEF has no antenna rules, so the flow's antenna check finds nothing and no antenna repair
  ran.
- The netlist simulations run without delays, so they show function, not timing. Scan capture is not simulated,
  and the shift simulation uses one pattern seed.
- The mutant check passes on its default draw (29 of 30, 18 of 20) but a second draw catches 25 of 30
  (`runs/m1_mutants.rst`). `scan_mode` is tested in the RTL testbench only while the block is idle, and
  `scan_en` toggles only in the netlist shift simulation.
- The hand-off SPEF is extracted at one RC corner, the Liberty models keep the constraints' on-chip variation,
  and the views' own check compares port names only.
- The static IR drop misses its limit (3.21% on VDD and 2.94% on VSS against 2.4% at workload power), under the
  bank row and along the north edge. The grid was sized from an early power estimate and this was its first
  measurement. Both rows stand in `signoff/pending`.
- The SRAM clock of bank 4 leads its driving registers by 17.8 ps at FF, under the project's own floor of
  20 ps, after three aims were tried (`signoff/pending`). Sign-off's hold check at the SRAM inputs passes.
- A full sign-off run takes over three and a half hours on this machine, most of it in twelve timing sessions of
  about 17 minutes each and four constraint audits of about an hour each, which the command runs three or four
  at a time for memory. Run s2 did not finish within the session.
- CI took 30.5 minutes on a clean clone of commit 0be598d with four cores and a sign-off run beside it (6 passed,
  0 failed); the early sign-off step alone took 25 minutes.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | The test command. Model tests, the RTL sign-off checks (lock, design, bench, coverage, mutants), the flow through global placement, the equivalence check of the placed netlist, the early sign-off of the placed design and the project's own layout and SLVT checks. |
| `make signoff` | Builds the final layout, its GDS and hand-off views from the RTL, runs the sign-off command on all four modes, then the project's own checks: scan shift through every chain, BIST through the TAP and the four-state reset simulation on the final netlist, the SLVT share, the outline and the clock tree. `SIGNOFF_ARGS=--record` records the run's figures in `runs/signoff.csv`. |
| `bash tests/run_bench.sh` | Every testbench run in Verilator, about 2 s after a 30 s build. |
| `make synth`, `floorplan`, `scan`, `pdn`, `place`, `timing`, `stitch`, `cts`, `route`, `finish`, `gds`, `views` | One stage each, with a saved database under `build/fru/`. A stage is rebuilt when its inputs change. |
| `make sim-scan`, `sim-bist`, `sim-reset`, `outline-check`, `clock-check` | The project's own checks on what `make signoff` built. |
| `make equiv` | Equivalence of the placed netlist with the RTL. |
| `make picture`, `make final-picture` | Pictures of the placed and the final layout. |
| `python3 -m pytest tests` | The reference model's own tests. |

`build/` is never committed. Make it a link to a folder under `/var/cache` if you want results to outlast the
checkout.

## Tools

The project needs the installed sign-off command `signoff`, which judges the design against the specification's
limits in `signoff/fru.limits.toml`. Only its SIGNOFF PASS counts as signed off. Synthesis, placement, the
simulator and the equivalence check are the team's own tools, named with their versions and the steps they run in
`tools/README.rst`. OpenROAD draws the pictures and KLayout merges the GDS. Verilator runs the testbench as the
sign-off command does.
Python 3.11 with pytest and NumPy runs the reference model.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `fru` |
| `tb/` | the self-checking testbench |
| `tests/` | model tests, test inputs in `tests/cases/`, macro and cell models in `tests/models/` |
| `model/` | the reference model, the workload generator and the queue model |
| `constraints/` | one SDC per mode, and the layout flow's own |
| `flow/` | the layout scripts, one per stage |
| `tools/` | everything that names the team's tools |
| `signoff/` | sign-off configuration, limits and open items |
| `runs/` | the table of runs and a record of each run that decided something |
| `doc/` | specification, interface, design review and integration notes |
