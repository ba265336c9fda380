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

![Base outline after detailed routing, run route-2](runs/route2_base.png)

The design is **not signed off**. The base outline has been taken through
detailed routing, fill and GDS, and the whole sign-off has been run on it
once (run route-2). That layout is far from clean: global route overflows
over the macro row, because the band and the narrow channels are too small
for the nets that must pass them (Design review, F5), and detailed routing
was stopped after three iterations with 269,239 violations. Every miss of
that run stands in `signoff/pending` with its figure and cause, except the
static drop, which failed on a stale power source and passes with the
corrected ones. No `make signoff` from a clean checkout has reached GDS yet.

## Targets and results

Figures of the sign-off run are from run route-2: the place-6 netlist
(commit 8f29058) routed by the flow of commit bf5e0db from the saved
clock-tree database at 7 threads, and judged by `signoff run
signoff/nprach.toml -D variant=noant`. The static drop is from the same
layout with the power sources of commit 57db455 (see the run record).

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Search of a 48-subcarrier occasion | at most 200,000 cycles (2.5 ms) | 165,717 cycles | sign-off bench, route-2 |
| Report latency | at most 7 cycles | 5, 6 and 7 (rank 0, rank 1, end word), held by assertions | bench, f75f325 |
| Peak tracker compare-and-replace | one cycle | one cycle, held by an assertion | bench, f75f325 |
| Correlator lanes | 3 to 5, nearest 38,000 cells | 3 | synth-1, first integration |
| Cells | about 38,000 (estimate) | 92,668 synthesized, 102,987 placed with repair and the tree | route-2 |
| Base outline, utilization | 41% | core 3,620.2 x 965.6 um, sized for 40.8%, 50.9% routed (cells, scan, repair, tree and taps) | route-2 |
| Revised outline, utilization | 47% | core 3,620.2 x 919.36 um, sized for 46.7%, 58.6% placed | place-strip-2, 6478df0 |
| clk setup at ss, placed | goal at placement -0.63 ns | +0.78 ns base (place-6, 8f29058); -2.39 ns revised with the base's chains (place-strip-2, 6478df0) | |
| Setup at ss, func | 0 ns | -9.12 ns, 534 endpoints, TNS -1,408 ns (-0.31 ns after the tree, placement estimates) | route-2 |
| Setup at tt, func | 0 ns | -0.37 ns, 10 endpoints | route-2 |
| Hold, func | 0 ns | ss -1.39, tt -0.82, ff -0.51 ns | route-2 |
| Hold, shift | 0 ns | ss -2.43, tt -1.48, ff -1.04 ns | route-2 |
| Removal | 0 ns | worst -0.080 ns (shift, ss) | route-2 |
| Clock-pin slew at tt | at most 150 ps | 1,118 ps, 494 of 4,965 pins over | route-2 |
| Port registers near the mean arrival | 0.5 ns | 1.71 ns at ss | route-2 |
| Global route | no overflow | 54,124 overflow | route-1, bf5e0db; repeated exactly by a clean clone of 1704cf6 |
| Detailed route | no violation | 269,239 router violations after 3 iterations; sign-off's checker 36,257 markers and 70,681 shorts | route-2 |
| DRC | clean | 74,166 markers in 22 rules | route-2 |
| LVS | clean | 3,597 shorts, 56,554 wire contacts with SRAM metal | route-2 |
| Antennas | clean | 1,128 nets | route-2 |
| Static IR drop | 3% per rail | VDD 1.33%, VSS 1.35% (24 mV, at u_acc_mem_q0) | route-2, sources of 57db455 |
| Power | | 147.7 mW on the workload at 80 MHz (macros 66.2, clock 17.2) | route-2 |
| Equivalence, RTL match, structure, crossings | proved, listed schemes | PASS | route-2 |
| Gate-level simulation | bench on both netlists | PASS, 24 of 24 | route-2 |
| Port budgets, derates, exceptions | locked limits | PASS (sdc, constrained, exceptions) | route-2 |
| Coverage | 90% of lines and branches | 100% of lines, 99.7% of branches | route-2 |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30, 18 of 20; 3 survivors, each shown to change no port (Verification, Mutant survivors) | route-2 |
| Scan shift | every chain | 4 chains of 1,241 flops pass on the final netlist | route-2 |
| Clock report (own script) | SDC's 0.75 ns on clock paths | insertion at ss: clk 4.56 to 8.74 ns, hclk 3.87 to 5.15 ns; clock-tree slew 2.77 ns at ss, 1.90 at tt, 1.33 at ff, so it fails | route-2 |
| Regions | per-region densities of the plan | PASS on the routed layout (band 51.6%, channels 54.4 to 59.0%) | route-2 |
| No unknown control output after reset | four-state simulation | pass | f75f325 |

The model's four detection-quality tests fail and are listed in
`signoff/pending` (Design review, Second review, S1, S2 and S6).

## What is closed and what is open

Closed:
- Specification, interface, review table, bit-exact reference model with 16
  generated cases. The RTL is frozen at f75f325 (Specification, RTL freeze).
- Full-size RTL of every unit, `LANES` = 3. The self-checking testbench
  passes every run on the RTL and on both netlists; coverage and mutants pass;
  the final netlist is proved equal to the synthesized one, and matches the
  RTL by proof at all but 9 of 15,561 points, which rest on random cycles.
- Constraints for `func` and `shift`, and a flow copy with the test inputs
  free; the sign-off's constraint checks pass on the routed layout.
- Floorplan, pins, power grid with own SRAM straps, taps, scan replace and
  stitching, placement, clock tree and repair, routing past the overflow,
  fill and GDS. The static drop meets 3% on both rails.
- `make signoff` drives the whole chain from a clean checkout: GDS, the
  layout picture, the sign-off with its figures recorded in
  `runs/signoff.csv`, the hand-off views (`make handoff`: GDS, LEF, a timing
  view per corner, netlist, SPEF, SDC per mode and corner, pins), the clock
  report, the region check, and the scan-shift and four-state simulations.
  For route-2 the hand-off views were written by `scripts/handoff.sh`; they
  have not been read back or checked against the layout.
- The revised outline places the base's scan-inserted netlist with its
  chains, and has its sign-off configuration (`signoff/nprach_strip.toml`).

Open:
- Routability (Design review, F5). Global route overflows on every run, and
  the routed layout is therefore dirty in routing, DRC, LVS and antennas.
  Each narrow channel carries up to about 140 SRAM pin nets beside its
  logic, and the band about 1,100 to 1,570 nets across each vertical line
  against some 630 tracks. A fix needs a taller band (a starting utilization
  below 41%) or a much smaller design, wider channels, and placement that
  keeps nets from crossing the macro row; the first two change the
  specification or the architecture.
- Timing after routing: setup at ss, hold in both modes, removal, and the
  clock tree (1,118 ps clock-pin slew at tt, port registers 1.71 ns from the
  mean at ss). The gated branches are up to 3.6 ns deep, and the flow has
  no repair after routing yet.
- scan_en was never buffered (452 ns slew on its 4,989 pins). The
  constraints read up to the tree hold it by case analysis, and in trials
  neither a port buffer nor `repair_design` after the tree buffered it.
  `repair_design` after the tree is now in the flow (trial ctsC: setup
  -0.15 ns after repair against -0.31), but no routed run has used it yet.
- The clean-checkout `make signoff` of commit 1704cf6 repeated route-1
  exactly up to global route and was stopped in detailed routing to free the
  machine for the sign-off of route-2; no clean-checkout run has reached GDS
  yet.
- Antenna repair is off for now (one round took 43 minutes).
- The revised outline has not been routed or signed off.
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
signoff/nprach.toml --record` with every check in both modes and corners,
then the hand-off views, the clock report, the region check, the scan-shift
and the four-state simulations (`make signoff-strip` does the same for the
revised outline). Runs route-1 and route-2 took about three and a half
hours from synthesis to the end of sign-off, two of them in detailed
routing. Flat timing across a hierarchy does not apply: the block is one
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
