# medellin-nprach

`nprach` is an NB-IoT NPRACH preamble detector for a small-cell baseband chip.
It takes both receive antennas' FFT output on a 64-bit AXI4-Stream, follows
the hopping pattern of all 48 candidate preambles, accumulates conjugate
products over up to 128 repetitions, searches a 64 x 8 timing-by-frequency
grid per candidate with three correlator lanes, and reports the two best
separated peaks of each candidate (timing advance, frequency offset, energy)
against a noise floor that leaves the best peak out, on a second
AXI4-Stream. Software configures it over AHB-Lite. It is built in sky130hd
with OpenROAD-flow-scripts at 80 MHz, with seven 512 x 32 SRAMs, in a strip
outline about four times as long as it is tall.

![Base outline after detailed routing, run route-10](runs/route10_base.png)

The design is **not signed off**. The floorplan now routes globally: with
the two accumulate channels widened from 60 to 80 um and the middle channel
narrowed from 344 to 304 um (commit d477332), global route after the tree
overflows 0, where it overflowed 601 before (trial ld against kQ, Band
congestion and detours at global route record). Route-11, a clean checkout
of d477332 continued from ld's tree database, repeated that route with
repair: 0 overflow, setup -0.697 ns at ss with global-route parasitics and
hold met, in 20 minutes against route-10's 1 hour 38. Its detailed routing
was still running at this landing: 51,237 violations after its first
iteration, 2,250 after its fifth (route-10's last, bounded, left 3,900) and
748 after its twelfth, when it was stopped (Route-11 record).

The last layout that went through the whole sign-off is route-10 (picture
above): route-9's clean checkout of 3bbd196, pulled to 378dbe3 and
continued from its tree database, on the old channel widths. Its misses
stand in `signoff/pending` (Route-10 record). Route-10e took route-10's
routed database through the new repair stage after routing
(`flow/eco.tcl`, Repair on the routed database record) and the sign-off
again. The stage took the router's shorts from 544 to 135 and the LVS
shorts from 177 to 20, nearly halved the slew misses (336 pins at ss) and
kept hold met, but in that first form it sized its buffers for no wire,
so setup at ss fell from -3.641 to -10.018 ns. The stage has been
corrected since (placement estimates for the nets it changes, no setup
repair, no extraction after its route) and has not been through a full
sign-off in its corrected form.

Since route-3 the RTL was reopened and frozen again at aff1de6 (adder-cell
synthesis with split lane products and a shared squarer, a register at
every SRAM pin, the one-pass tracker), which halves the netlist (53,407
cells against 92,668). The flow sets every SRAM pin's register beside it,
builds the project's own clock tree, and stands the macros 48 um above the
core edge so that the south channel under them carries east-west wires.
Figures below name their run (records in `runs/`); route-3's stand where
nothing later measured them.

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Search of a 48-subcarrier occasion | at most 200,000 cycles (2.5 ms) | 165,725 cycles | sign-off bench, aff1de6 |
| Report latency | at most 7 cycles from the last grid energy | 5, 6 and 7 (rank 0, rank 1, end word), held by assertions | bench, aff1de6 |
| Peak tracker compare-and-replace | one cycle | one cycle, held by assertions | bench, aff1de6 |
| Correlator lanes | 3 to 5, nearest 38,000 cells | 3 (a lane is about 11,000 cells) | sHM3, aff1de6 |
| Cells | about 38,000 (estimate), locked ceiling 76,000 | 53,407 synthesized, 459,691 um2 | route-6, 3a52637 |
| Base outline, utilization | 41% | core 3,620.20 x 957.44 um, sized for 40.9% | route-6, 3a52637 |
| Revised outline, utilization | 47% | core 3,620.20 x 913.92 um, sized for 47.1%; band 58.1% after placement | CI, 3bbd196 |
| Die area | goal 3,565,600 um2 | 3,535,956 um2 (3,631.24 x 973.76 um) | route-6, 3a52637 |
| clk setup at ss, placed | goal at placement -0.63 ns | -1.80 ns (305 endpoints), ideal clocks | route-6, 3a52637 |
| Setup at ss after the tree | 0 ns | -0.19 ns, TNS -0.51 ns, placement estimates (route-9 on the old channel widths: -0.58 ns) | trial ld, e408d52 with d477332's widths; route-11 continues its tree |
| Hold after the tree | 0 ns | +0.08 ns, placement estimates | trial ld, as above |
| Global route | no overflow | 0 after the tree and after repair (route-9 and route-10 on the old widths: 601; route-8: 2,945; route-7: 6,073) | route-11, d477332 |
| Setup at ss, repair at global route | 0 ns | -0.697 ns, 260 endpoints, the peak tracker's threshold product (route-10 on the old widths: -3.292 ns, 501 endpoints) | route-11, d477332 |
| Hold, repair at global route | 0 ns | +0.081 ns, met (route-10: -0.077 ns) | route-11, d477332 |
| Setup at ss, func, sign-off | 0 ns | -3.641 ns, 343 of 13,251 endpoints, TNS -359.5 ns (route-3: -8.65 ns; route-10e after the first form of the repair stage: -10.018 ns) | route-10, 378dbe3 |
| Setup at tt, func, sign-off | 0 ns | met (route-3: -0.077 ns) | route-10, 378dbe3 |
| Hold, func and shift, sign-off | 0 ns | met at every corner in both modes (route-3: ss -2.12 ns) | route-10, 378dbe3 |
| Removal | 0 ns | PASS in both modes | route-10, 378dbe3 |
| Clock-pin slew at tt | at most 150 ps | met (route-3: 1,034 ps) | route-10, 378dbe3 |
| Port registers near the mean arrival | 0.5 ns | met (route-3: 1.65 ns at ss) | route-10, 378dbe3 |
| Detailed route | no violation | 3,900 router violations after 5 bounded iterations, 1,870 after the repair stage's ten (route-10e, e408d52); route-11 on the clean global route: 748 after 12, stopped (route-3: 276,628 after 3) | route-10, 378dbe3 |
| DRC | clean | 1,463 markers in 10 rules (route-3: 80,445 in 19; route-10e: 2,096, 1,003 of them met3 area from patches that extraction dropped) | route-10, 378dbe3 |
| LVS | clean | 177 shorts, 452 wire contacts with SRAM metal (route-3: 3,796 and 62,796; route-10e: 20 and 688) | route-10, 378dbe3 |
| Antennas | clean | 697 nets, repair off (route-10e: 698; repair at global route is on from 1a99abc and has not run yet) | route-10, 378dbe3 |
| Static IR drop | 3% per rail | VDD 1.10%, VSS 1.17% | route-10, 378dbe3 |
| Power | | PASS; the figure was not read before the landing (route-3: 147.9 mW) | route-10, 378dbe3 |
| Equivalence, RTL match, structure, crossings | proved, listed schemes | PASS | route-10, 378dbe3 |
| Gate-level simulation | bench on both netlists | PASS, 24 of 24 | route-10, 378dbe3 |
| Port budgets, derates, exceptions | locked limits | PASS | route-10, 378dbe3 |
| Coverage | 90% of lines and branches | 99.2% of lines, 99.1% of branches | sign-off coverage, aff1de6 |
| Mutants | 85% of 30, 70% of 20 in control | 30 of 30, 19 of 20 (Verification, Mutant survivors) | sign-off mutants, aff1de6 |
| Scan shift | every chain | 4 chains of 1,443 or 1,444 flops pass on the final netlist | route-10, 378dbe3 |
| Clock report (own script) | SDC's 0.75 ns on clock paths | PASS, clock-tree slew at most 0.377 ns (ss), clk insertion 5.21 to 6.49 ns at ss (route-3: 2.86 ns of slew) | route-10, 378dbe3 |
| Regions | per-region densities of the plan | PASS on the final database | route-10, 378dbe3 |
| Hand-off views read back | LEF, Liberty, GDS, pins agree with the layout | 19 of 22 checks pass; the timing views' hold at ahb_hrdata is optimistic by up to 1.630 ns at ss, so they fail at every corner | route-10, 378dbe3 |
| No unknown control output after reset | four-state simulation | PASS | CI, 3a52637 |

Six model tests of detection quality still fail and are listed in
`signoff/pending`: two UEs on one candidate whose sidelobes add into a ghost
or share a main lobe, two UEs at one timing, a second UE 3 dB down, and a
rare sidelobe in noise (Design review, Third review).

## What is closed and what is open

Closed:
- Specification, interface, review table with four reviews, bit-exact
  reference model with 16 generated cases. The RTL is frozen at aff1de6
  (Specification, RTL freeze).
- Full-size RTL of every unit, `LANES` = 3. The self-checking testbench
  passes every run on the RTL; coverage and mutants pass.
- Synthesis with the platform's adder cells and Kogge-Stone adders
  (Synthesis with adder cells record), registers at every SRAM pin set
  beside their pins, those of the south pins in the nearer channel, the
  channels that hold only interface registers closed to global placement
  (Interface registers and channel blockages record), macros 48 um above the core edge with a south channel
  for east-west wires (Units in their channels record).
- Constraints for `func` and `shift`, and the flow copy with the test inputs
  free.
- `make signoff` from a clean checkout reached GDS and the full sign-off on
  route-3's layout, with its figures in `runs/signoff.csv`.
- On route-10's layout of the current netlist the sign-off passed hold in
  both modes at every corner, clock-pin slew, port-register skew, IR drop,
  power, gate simulation, equivalence and crossings (Route-10 record), and
  the project's clock report, region check and scan-shift simulation
  passed on its final database. The hand-off views are read back by
  `make check-handoff`.
- Global route of the base outline without overflow (trial ld, route-11),
  with the accumulate channels at 80 um (Band congestion and detours at
  global route record).
- A repair stage after detailed routing in the flow (`flow/eco.tcl`, before
  the filler cells), run through on route-10's routed database (Repair on
  the routed database record).

Open:
- Detailed routing of the clean global route: route-11's unbounded
  detailed route fell from 51,237 violations to 2,250 in five iterations
  and to 748 in twelve (Route-11 record); it was stopped for this landing. On route-10's
  congested route, five bounded iterations left 3,900, and the repair
  stage's ten left 1,870 (route-10e).
- Setup: -0.697 ns at ss after repair at global route on route-11, at the
  peak tracker's threshold product (five full adders deep, from the search
  in the middle channel). The repair stage after routing does not repair
  setup: with placement estimates for the nets it changes, setup repair
  stops at once with GRT-0703, and without them it sized buffers for no
  wire and took route-10e from -3.24 to -9.28 ns by the flow's extraction
  (-10.018 ns in the sign-off). The stage now repairs
  slew, capacitance and hold only (commit f5e20f2). In that form (trial
  eco-2 on route-10's routed database) it met hold and took the pins over
  a slew, capacitance or fanout limit in the flow's extraction from 495 to
  134, but setup fell from -3.235 to -3.864 ns; it routed 1,866 nets
  again, every net on an SRAM pin among them.
- Antennas: repair at global route is on from commit 1a99abc (five rounds,
  ratio margin 30) and has not run yet; route-11's global route left 565
  nets over the rule without it.
- DRC, LVS, slew and capacitance: the figures in the table are route-10's
  and route-10e's, on the old channel widths. Route-10e's sign-off read
  2,096 DRC markers, 20 LVS shorts and 688 wire contacts with SRAM metal,
  336 pins over the slew limit and 26 over the capacitance limit at ss.
- The hand-off timing views keep only the latest clock-to-output arrival of
  the AHB read-data mux, so their hold at `ahb_hrdata` is optimistic by up
  to 1.630 ns at ss on route-10 (Hand-off read-back record).
- The change of channel widths has had no independent review of its own
  (Design review, F5).
- The revised outline has not been run with the new channel widths. Its
  last global route, with the old widths, overflowed 23,876 (trial kU):
  the strip takes a fifth of the band's height, and the band's east-west
  tracks are the scarce resource.
- Clock tree: the flow's own tree passes the clock-pin slew, port-register
  skew and the project's clock report on route-10; it has not been judged
  on route-11's layout.
- CI takes 79 minutes beside the runs (d477332) against the 20-minute aim.
- Detection quality: the six model tests above.

## Tools

The project needs the installed `signoff` command (the sign-off), Yosys with
its slang front end, OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`),
Verilator 5, Icarus Verilog, KLayout, the sky130A PDK with its SRAM macros
(`$PDK_ROOT`), GNU make and Python 3 with NumPy.

## Test command

    bash .ci/run

It runs `make ci` (`scripts/ci.sh`): the model's self-tests, `signoff run
signoff/nprach.toml --only lock,design,bench,coverage,mutants` and the
four-state reset simulation, side by side with the flow through detailed
placement of both outlines (the base's global placement first, then the two
detailed placements at 7 and 6 threads), `signoff run --early` on the placed
database, the scan-shift simulation of the placed netlist, and
`scripts/check_floorplan.py` on both outlines. Each step is timed in the
log. A clean clone of 3a52637 ran `.ci/run` with an empty HOME in 30
minutes, 10 of 10 steps passed; the base's timing-driven global placement
took 19 of them, so the aim of 20 minutes is not met. A clean clone of
7510510 passed 10 of 10 in 68 minutes beside route-7 and three trials,
with 44 of them in the base's global placement. A clean clone of 1f9d60d
passed 10 of 10 in 63 minutes beside four trials (42 in the base's global
placement). A clean clone of
3bbd196 passed 10 of 10 in 70 minutes beside route-9 and two trials (38 in
the base's global placement). A clean clone of aed7466 passed 10 of 10 in
86 minutes at the lowest priority beside route-10's detailed routing, and
a clean clone of d477332 10 of 10 in 79 minutes at a lower priority beside
route-11's detailed routing and route-10e's sign-off.

`make signoff` builds the base outline to GDS, with the repair stage after
detailed routing, and runs `signoff run
signoff/nprach.toml --record` with every check in both modes and corners,
then the hand-off views, the clock report, the region check, the scan-shift
and the four-state simulations (`make signoff-strip` does the same for the
revised outline). Route-3 took 3 hours 25 minutes at 8 threads from a clean
checkout to the end of the project's checks, 112 minutes of it in detailed
routing. In route-4 synthesis took 4 minutes, placement 18 (most of it in
the timing-driven global placement) and the tree 2. Flat timing across a hierarchy does not apply: the block is one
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
| `scripts/` | landing and sign-off drivers, floorplan check, scan and four-state simulations, clock report, congestion map, global-route detour count |
| `signoff/` | sign-off configuration, locked limits, open items |
| `runs/` | run table and records |
