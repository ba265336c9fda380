# medellin-nprach

`nprach` is an NB-IoT NPRACH preamble detector for a small-cell baseband chip.
It takes both receive antennas' FFT output on a 64-bit AXI4-Stream, follows
the hopping pattern of all 48 candidate preambles, accumulates conjugate
products over up to 128 repetitions, searches a 64 x 8 timing-by-frequency
grid per candidate with three correlator lanes, and reports the two best peaks
of each candidate (timing advance, frequency offset, energy) on a second
AXI4-Stream. Software configures it over AHB-Lite. It is built in sky130hd
with OpenROAD-flow-scripts at 80 MHz, with seven 512 x 32 SRAMs, in a strip
outline about four times as long as it is tall.

![Base outline after detailed placement, run place-6](runs/place6_base.png)

The design is **not signed off**. The base outline has reached global route,
which overflows: the band above the macros is too thin for the nets that
cross it (Design review, F5). Detailed routing, GDS and the full sign-off have
not been run.

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Search of a 48-subcarrier occasion | at most 200,000 cycles (2.5 ms) | 165,717 cycles | bench `test=workload`, f75f325 |
| Report latency | at most 7 cycles | 5, 6 and 7 (rank 0, rank 1, end word), held by assertions | bench, f75f325 |
| Peak tracker compare-and-replace | one cycle | one cycle, held by an assertion | bench, f75f325 |
| Correlator lanes | 3 to 5, nearest 38,000 cells | 3 | synth-1, first integration |
| Cells | about 38,000 (estimate) | 92,675 with 7 SRAMs | place-6, 8f29058 |
| Cell area | | 508,101 um2 | place-6, 8f29058 |
| Base outline, utilization | 41% | core 3,620.2 x 965.6 um, sized for 40.8%, 48.2% after scan, repair and taps | place-6, 8f29058 |
| Revised outline, utilization | 47% | core 3,620.2 x 919.36 um, sized for 46.7%, 58.4% placed | clean-clone run of .ci/run, c4d17b2 |
| clk setup at ss, placed | goal at placement -0.63 ns | +0.78 ns base (place-6, 8f29058); -1.97 ns revised (clean-clone run of .ci/run, c4d17b2) | |
| clk setup at ss, after tree and repair | 0 ns | -0.49 ns base (flow's figure, placement parasitics) | grt-4, 5fb95e7 |
| hclk setup at ss, placed | 0 ns | +3.54 ns base | place-6, 8f29058 |
| Hold at ff, uncertainty 50 ps | 0 ns | +0.04 ns base (flow's figure, placement parasitics) | grt-4, 5fb95e7 |
| Global route | no overflow | 54,612 overflow, base | grt-4, 5fb95e7 |
| Port budgets, derates, exceptions | locked limits | early sign-off PASS (lock, sdc, constrained, exceptions, taps) | clock-tree database, 2025dee |
| Structure and crossings | listed schemes | PASS | clock-tree database, 2025dee |
| Static IR drop | 3% per rail | not run | |
| DRC, LVS, antennas | clean | not run | |
| Coverage | 90% of lines and branches | 100% of lines, 99.7% of branches | f75f325 |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30, 18 of 20; 3 survivors, each shown to change no port (Verification, Mutant survivors) | clean-clone run of .ci/run, c4d17b2 |
| Bench | every run passes | 12 of 12 runs pass | f75f325 |
| Scan shift | every chain | 4 chains of 1,241 flops pass | placed netlist of place-6, c4d17b2 |
| No unknown control output after reset | four-state simulation | pass | f75f325 |

The model's four detection-quality tests fail and are listed in
`signoff/pending` (Design review, Second review, S1, S2 and S6).

## What is closed and what is open

Closed:
- Specification, interface, review table, bit-exact reference model with 16
  generated cases.
- Full-size RTL of every unit, `LANES` = 3; the self-checking testbench
  passes all twelve runs; coverage and mutants pass.
- Constraints for `func` and `shift`, and a flow copy with the test inputs
  free; early sign-off passes after the clock tree.
- Floorplan, pins, power grid with own SRAM straps, taps, scan replace and
  stitching, placement through legalization; clk meets at placement.
- Clock tree with the SRAM clock pins on the register tree, the constraints
  read again after it, and setup and hold repair at both corners.
- The project's own checks: scan-shift simulation, four-state reset
  simulation, floorplan and region check, clock report per mode and corner.
- `make signoff` runs the whole chain; it has not reached GDS yet.

Open:
- Global route overflows on every run (36,011 to 94,537). About 1,100 to
  1,570 nets cross each vertical line through the band against some 630
  east-west tracks, and the macros block every signal layer (Design review,
  F5; Clock tree and global route). Sized for 25% instead of 41%, the band
  routes and 8,804 overflow remains on nets across the macros. A fix needs a
  taller band (a starting utilization below 41%) or a much smaller design,
  and placement that keeps nets from crossing the macro row; the first two
  change the specification or the architecture.
- Detailed routing, antennas, GDS, hand-off views, gate simulation,
  equivalence, power and IR drop: not run. RTL freeze is not declared.
- The clock tree: 5.5 to 8.3 ns of insertion at ss, and gated branches up
  to 3.6 ns after their gates. A buffer at each clock pin took the worst
  clock-tree slew at the typical corner from 2.09 to 0.60 ns, still over
  the 150 ps that sign-off allows at clock pins (cts-5).
- The revised outline: the strip flow re-stitches the scan chains, so it
  does not yet keep the base's scan-inserted netlist, and has no sign-off
  configuration.
- Detection quality: sidelobe reports, the noise floor that includes the
  signal, and the one-pass tracker (listed in `signoff/pending`).
- The locked planned size (76,000 cells) is twice the requirements' 38,000
  (listed in `signoff/pending`).

## Tools

The project needs the installed `signoff` command (the sign-off), Yosys with
its slang front end, OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`),
Verilator 5, Icarus Verilog, KLayout, the sky130A PDK with its SRAM macros
(`$PDK_ROOT`), GNU make and Python 3 with NumPy.

## Test command

    bash .ci/run

It runs `make ci`: the model's self-tests, `signoff run signoff/nprach.toml
--only lock,design,bench,coverage,mutants`, the four-state reset simulation,
the flow through detailed placement of both outlines with the place
report's macro and supply checks, `signoff run --early` on the placed
database, the scan-shift simulation of the placed netlist, and
`scripts/check_floorplan.py` on both outlines. A clean clone of c4d17b2 ran
it with an empty HOME in 74 minutes: `ci: 8 passed, 0 failed`.

`make signoff` builds the base outline to GDS and runs `signoff run
signoff/nprach.toml` with every check in both modes and corners, then the
clock report, the region check, the scan-shift and the four-state
simulations. Flat timing across a hierarchy does not apply: the block is one
flat level.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review, verification plan, integration notes |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | testbench, SRAM simulation model, scan-shift and four-state benches |
| `model/` | reference model, case generator and self-tests |
| `tests/cases/` | generated bench cases and the floorplan check's bad case |
| `tests/faults/` | planted faults for the sign-off's fault check |
| `constraints/` | SDC per mode |
| `flow/` | ORFS configurations and hooks |
| `scripts/` | landing and sign-off drivers, floorplan check, scan and four-state simulations, clock report, congestion map |
| `signoff/` | sign-off configuration, locked limits, open items |
| `runs/` | run table and records |
