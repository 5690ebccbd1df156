# Leatherback-FRU

Leatherback-FRU is the force return unit of one node of a 512-node molecular-dynamics machine. It takes the
partial forces that the node's interaction pipelines compute, four atom updates per 512-bit flit, sums them per
atom in eight hashed accumulator banks, and at the end of each time step returns every atom's sum to its home node
through the torus router. It is one flat ASAP7 block, `fru`, clocked at 900 MHz, with ten SRAM macros, full scan,
a March C- memory BIST and an IEEE 1149.1 TAP.

![Placed design](doc/images/fru_placed.png)

The picture shows the placed design of run p9: the eight bank SRAMs in four mirrored pairs along the north edge,
the two staging SRAMs in the south-east, ingress pins on the west edge and egress pins on the east edge.

## Status

The design is not signed off. The RTL, testbench, constraints and the flow through global placement are in place,
and the trial netlist meets setup at the slow corner in every mode after placement. Scan stitching, the clock
tree, routing, the GDS and a full sign-off run come next. Every known miss is listed in `signoff/pending`.

| target | specification | measured | source |
|---|---|---|---|
| Core clock, setup at SS after placement | 1.111 ns | +62.9 ps in func and bist, +63.5 ps in capture, +3,433.6 ps in shift | run p9, `make timing` (ideal clocks, no routing) |
| Sustained throughput | 3.4 updates per cycle or more | 3.672 (drain 1,405 cycles beside it) | testbench run `workload` |
| Latency, ingress port to bank write | 10 cycles at most | 7 | testbench run `latency` |
| BIST, start to done, read through the TAP | 5,000 cycles at most | 3,349 (2,564 in the controller) | testbench run `bist` |
| Cells | about 50,000 (estimate); sign-off ceiling 150,000 synthesized | 125,680 synthesized | run p9, `make synth` |
| SLVT share | 25% of cells at most | 5.17% | run p9, `scripts/slvt_share.py` |
| Outline | 1.5:1, 54% utilization | 1.4993:1, 53.63% (die 338.4 x 225.7 um) | run p9, `make layout-check` |
| Modes closed | func, shift, capture, bist | setup met after placement in all four; hold not yet timed | run p9 |
| Static IR drop | 3% at 1.25 times workload power | not yet measured | needs a routed layout |
| Scan | 16 chains within 2% | flops swapped, chains not yet stitched | run p9 |

The placement figures come from run p9 (`runs/runs.csv`, `runs/p8_clock_gates.rst`), the flow that CI ran on a clean
clone of commit fb6622c, whose RTL is that of commit a45ed42. The testbench figures come from `tests/run_bench.sh`
on the same RTL. The picture is `make picture` of run p9, scaled to 760 pixels wide. The second, dilute workload of
1,085 atoms gives 3.546 updates per cycle and is not a target.

### Open items and known weaknesses

- No layout beyond global placement: scan chains are not stitched, there is no clock tree, hold is not timed,
  and there is no routing or GDS, so every layout, timing and deck check of the sign-off command stands in
  `signoff/pending`.
- The design holds 125,680 cells against the requirement's estimate of about 50,000, below the sign-off
  ceiling of 150,000. The queues and merge windows that the sustained figure needs hold most of the 38,900
  registers (`runs/c1_cell_count.rst`).
- The mutant check passes on its default draw (29 of 30, 18 of 20) but a second draw catches 25 of 30
  (`runs/m1_mutants.rst`). Only the bank SRAM model has a fault that a run can switch on, so the testbench sees
  the eight bank FAIL bits set but never the two staging ones.
- `scan_mode` is tested only while the block is idle, and `scan_en` never toggles in the testbench.
- CI took about 18 minutes on a clean clone of commit c457994 with the machine to itself (the early sign-off run
  10.5 minutes on twelve cores), against an aim of 20. On four shared cores the early run alone takes about 24.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | The test command. Model tests, the RTL sign-off checks (lock, design, bench, mutants), the flow through global placement, the equivalence check of the placed netlist, the early sign-off of the placed design and the project's own layout and SLVT checks. |
| `bash tests/run_bench.sh` | Every testbench run in Verilator, about 2 s after a 30 s build. |
| `make synth`, `make floorplan`, `make scan`, `make pdn`, `make place`, `make timing` | One stage each, with a saved database under `build/fru/`. A stage is rebuilt when its inputs change. |
| `make equiv` | Equivalence of the placed netlist with the RTL. |
| `python3 -m pytest tests` | The reference model's own tests. |

`build/` is never committed. Make it a link to a folder under `/var/cache` if you want results to outlast the
checkout.

## Tools

The project needs the installed sign-off command `signoff`, which judges the design against the specification's
limits in `signoff/fru.limits.toml`. Only its SIGNOFF PASS counts as signed off. Synthesis, placement, the
simulator and the equivalence check are the team's own tools, named with their versions and the steps they run in
`tools/README.rst`. OpenROAD draws the pictures. Verilator runs the testbench as the sign-off command does.
Python 3.11 with pytest and NumPy runs the reference model.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `fru` |
| `tb/` | the self-checking testbench |
| `tests/` | model tests, test inputs in `tests/cases/`, macro and cell models in `tests/models/` |
| `model/` | the reference model, the workload generator and the queue model |
| `constraints/` | one SDC per mode |
| `flow/` | the layout scripts, one per stage |
| `tools/` | everything that names the team's tools |
| `signoff/` | sign-off configuration, limits and open items |
| `runs/` | the table of runs and a record of each run that decided something |
| `doc/` | specification, interface, design review and integration notes |
