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

![Base outline after detailed placement, run place-5](runs/place5_base.png)

The design is **not signed off**. It has reached detailed placement on both
outlines; clock tree, routing, GDS and the full sign-off have not been run.

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Search of a 48-subcarrier occasion | at most 200,000 cycles (2.5 ms) | 165,717 cycles | bench `test=workload`, b36bb0b |
| Report latency | at most 7 cycles | 5, 6 and 7 (rank 0, rank 1, end word), held by assertions | bench, b36bb0b |
| Peak tracker compare-and-replace | one cycle | one cycle, held by an assertion | bench, b36bb0b |
| Correlator lanes | 3 to 5, nearest 38,000 cells | 3 | synth-1, first integration |
| Cells | about 38,000 (estimate) | 99,240 with 7 SRAMs | place-5, 1c8aa16 |
| Cell area | | 528,333 um2 | place-5, 1c8aa16 |
| Base outline, utilization | 41% | core 3,620.2 x 979.2 um, sized for 40.8%, 47.9% after scan, repair and taps | place-5, 1c8aa16 |
| Revised outline, utilization | 47% | core 3,620.2 x 930.24 um, sized for 46.9%, 56.8% placed | place-5, 1c8aa16 |
| clk setup at ss, placed | 0 ns (goal at placement -0.63 ns) | -1.32 ns base, -1.04 ns revised | place-5, 1c8aa16 |
| hclk setup at ss, placed | 0 ns | +5.28 ns base, +4.47 ns revised | place-5, 1c8aa16 |
| Hold at ff, uncertainty 50 ps | 0 ns | not run | |
| Port budgets, derates, exceptions | locked limits | early sign-off PASS (lock, sdc, constrained, exceptions, taps) | place-5 database in a clean-clone run of .ci/run, d4e205a |
| Static IR drop | 3% per rail | not run | |
| DRC, LVS, antennas | clean | not run | |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30, 18 of 20; 3 survivors, each shown to change no port (Verification, Mutant survivors) | b36bb0b |
| Bench | every run passes | 12 of 12 runs pass | b36bb0b |

The model's four detection-quality tests fail and are listed in
`signoff/pending` (Design review, Second review, S1, S2 and S6).

## What is closed and what is open

Closed:
- Specification, interface, review table, bit-exact reference model with 13
  generated cases.
- Full-size RTL of every unit, `LANES` = 3; the self-checking testbench
  passes all twelve runs; mutants pass.
- Constraints for `func` and `shift`; early sign-off passes on the placed
  database.
- Floorplan, pins, power grid with own SRAM straps, taps, scan replace and
  stitching, placement through legalization for both outlines; the floorplan
  check passes on both.

Open:
- clk misses by 1.32 ns after legalization, in the lanes' product logic.
- Clock tree, routing, GDS, hand-off views, `make signoff`, coverage, gate
  simulation, crossings, power and IR drop: not run.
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
--only lock,design,bench,mutants`, the flow through detailed placement of
both outlines with the place report's macro and supply checks, `signoff run
--early` on the placed database, and `scripts/check_floorplan.py` on both
outlines. It takes about 75 minutes on 15 cores.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review, verification plan, integration notes |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | testbench and the SRAM simulation model |
| `model/` | reference model, case generator and self-tests |
| `tests/cases/` | generated bench cases and the floorplan check's bad case |
| `tests/faults/` | planted faults for the sign-off's fault check |
| `constraints/` | SDC per mode |
| `flow/` | ORFS configurations and hooks |
| `scripts/` | landing checks and the floorplan check |
| `signoff/` | sign-off configuration, locked limits, open items |
| `runs/` | run table and records |
