# Leatherback-FRU

Leatherback-FRU is the force return unit of one node of a 512-node molecular-dynamics machine. It takes the
partial forces that the node's interaction pipelines compute, four atom updates per 512-bit flit, sums them per
atom in eight hashed accumulator banks, and at the end of each time step returns every atom's sum to its home node
through the torus router. It is one flat ASAP7 block, `fru`, clocked at 900 MHz, with ten SRAM macros, full scan,
a March C- memory BIST and an IEEE 1149.1 TAP.

![Final layout by unit](doc/images/fru_final.png)

The picture shows the final layout of run s5 with each cell in the colour of its unit. Flits enter at the
ingress pins on the west edge, pass the fan-out and hash and the crossbar to the bank logic under the eight bank
SRAMs (B0 to B7) along the north edge, and leave through the drain and packer, the two staging SRAMs (S0, S1) in
the south-east and the egress registers at the east edge. The register port, TAP and scan pins lie on the south
edge. `make final-picture` draws it with `scripts/unit_picture.py`.

## Status

The RTL is frozen (specification, section *RTL freeze*), and the outline is fixed from the placed netlist at
337.338 by 224.910 µm (core 333.018 by 220.590 µm, 1.4999:1), which gives 53.96% utilization before the clock
tree. Later RTL changes need a reason from a report, a review or a failing test.

The design is not signed off. Run s4, `make signoff` on a clean clone of commit ca1af15, took the RTL to a routed
and filled GDS and the hand-off views in 18 minutes and ran the sign-off command on all four modes at SS, TT and FF
for 3 hours 47 minutes. Its verdict is SIGNOFF FAIL. Twenty-five checks pass, among them setup and hold in every
mode, the static IR drop, DRC, LVS, routing, equivalence with the RTL, the gate-level testbench, the mutants, the
goals and the planted faults. The four checks that read the constraint audits (sdc, constrained, exceptions and
clocks) failed without a finding, because the functional mode's audit was stopped at the command's 60-minute
time-out on a busy machine. The configuration now sets `patience = 3`, and the four checks wait for the next
full run. The project's own checks pass except the clock check, where one SRAM is clocked too little
ahead of its drivers at FF. `runs/s4_signoff.rst` gives each check's verdict, and every known miss is listed in
`signoff/pending` and in the table below. Commits after ca1af15 change the testbench, its SRAM models, the records
and the sign-off time-out, not the layout.

| target | specification | measured | source |
|---|---|---|---|
| Core clock, setup at SS | 1.111 ns in every mode | +54.0 ps in func, capture and bist; +3,066.3 ps in shift (10 ns) | run s4, sign-off on extracted parasitics |
| Hold at FF | no violation in any mode | +3.5 ps in func, bist and shift; +4.9 ps in capture | run s4, sign-off |
| Sustained throughput | 3.4 updates per cycle or more | 3.672 (drain 1,405 cycles beside it) | testbench run `workload` |
| Latency, ingress port to bank write | 10 cycles at most | 7 | testbench run `latency` |
| BIST, start to done, read through the TAP | 5,000 cycles at most | 3,349 on the final netlist, all ten FAIL bits clear (2,564 in the controller) | run s4, `make sim-bist`; testbench run `bist` |
| Scan | 16 chains within 2%, lockup latches between trees | 16 chains of 2,427 or 2,428 flops (0.04%), one lockup latch; shift passes through every chain of the final netlist | run s4, `make sim-scan` |
| Cells | about 50,000 (estimate); sign-off ceiling 150,000 synthesized | 125,670 synthesized; 152,172 logic cells in the final layout | run s4 |
| SLVT share | 25% of cells at most | 4.34% | run s4, `scripts/slvt_share.py` on the final DEF |
| Outline | 1.5:1, 54% utilization | 1.4999:1, 53.96% before the tree, 55.60% final | run s4, `make outline-check` |
| Static IR drop | 2.4% at workload power (3% at 1.25 times) | 2.07% (13.1 mV) on VDD, 1.49% (9.4 mV) on VSS | run s4, sign-off `ir` (run ir2 on the same layout gave the same) |
| SRAM clock lead | about 50 ps ahead of the driving registers | 24.9 to 86.0 ps at SS, 18.0 to 44.2 ps at FF: bank 4 misses the project's floor of 20 ps at FF | run s4, `make clock-check` |
| Routing | signals on M1 to M7 | no overflow, no router violation, no antenna rule in the kit | run s4 |
| DRC and LVS | nothing beyond a stock block's markers | DRC 3 of 3 on 157 sampled windows and LVS 7 of 7 pass, the SRAMs as black boxes | run s4, sign-off |

The testbench figures come from `tests/run_bench.sh` on the frozen RTL. The second, dilute workload of 1,085 atoms
gives 3.546 updates per cycle and is not a target. `runs/runs.csv` holds the table of runs and `runs/` a record of
each run that decided something.

The design is flat: one level, no hardened partition and no timing model of a lower level inside it. There is
therefore no timing across levels to check, and sign-off's timing of the flat layout covers every path.

### Open items and known weaknesses

- The design holds 125,670 synthesized cells against the requirement's estimate of about 50,000, below the
  sign-off ceiling of 150,000. The queues and merge windows that the sustained figure needs hold most of the
  38,900 registers (`runs/c1_cell_count.rst`). Hold repair adds 6,561 buffers in the layout of runs s4 and s5:
  1,649 on scan paths, 2,358 on input ports and 2,549 on functional paths. Nearly all sit on paths between
  leaves under different clock gates, and the repair leaves them well above its margin (`runs/h1_hold_buffers.rst`).
- The chains are now ordered by clock branch (`flow/scan_reorder.tcl`, after run s5). A routed trial of that
  order, run h1c, took the hold buffers to 5,810 and passed sign-off's slack check (setup +63.3 ps at SS, hold
  +3.3 ps at FF), but the order has not been through a full sign-off run.
- The `clk` tree spreads over 108.7 ps at the registers at SS, against 111.1 ps allowed, so it has 2.4 ps to
  spare. The spread lies between the branches behind the 1,015 inferred clock gates and the free ones
  (`runs/k1_clock_skew.rst`).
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
- The static IR drop meets its limit with 0.33 points to spare on VDD, where it is highest at the SRAM clock
  buffers along the north edge (`runs/ir2_grid.rst`).
- A full sign-off run takes about four hours on this machine, most of it in twelve timing sessions, DRC on the
  sampled windows and four constraint audits of 60 to 100 minutes each.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | The test command. Model tests, the RTL sign-off checks (lock, design, bench, coverage, mutants), the flow through global placement, the equivalence check of the placed netlist, the early sign-off of the placed design and the project's own layout and SLVT checks. |
| `make signoff` | Builds the final layout, its GDS and hand-off views from the RTL, runs the sign-off command on all four modes, then the project's own checks: scan shift through every chain, BIST through the TAP and the four-state reset simulation on the final netlist, the SLVT share, the outline and the clock tree. `SIGNOFF_ARGS=--record` records the run's figures in `runs/signoff.csv`. |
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
| `tb/` | the self-checking testbench |
| `tests/` | model tests, test inputs in `tests/cases/`, macro and cell models in `tests/models/` |
| `model/` | the reference model, the workload generator and the queue model |
| `constraints/` | one SDC per mode, and the layout flow's own |
| `flow/` | the layout scripts, one per stage |
| `tools/` | everything that names the team's tools |
| `signoff/` | sign-off configuration, limits and open items |
| `runs/` | the table of runs and a record of each run that decided something |
| `doc/` | specification, interface, design review, integration notes and test-mode notes |
