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

![Base outline after detailed routing and the repair stage, run route-14](runs/route14_base.png)

The design is **not signed off**. Route-14 (picture above) is a clean
checkout of ceecf52's tree built by `make signoff` from synthesis to the
end of the project's checks in 3 hours at 14 threads: global route clean
(0 overflow), twelve iterations of detailed routing, the repair stage
after routing, the GDS, `signoff run --record` and the project's own
checks (Route-14 record). The sign-off read `SIGNOFF FAIL nprach (not
signed off): 23 passed; failed: lvs; open: routing, antenna, drc, slack,
electrical`. Against route-12, the last full sign-off before it (e298def's
repair stage), setup at ss went from -4.013 to -1.426 ns, slew misses from
466 to 388 and antenna nets from 113 to 100, but one net that the repair
stage routed again runs into an SRAM and joins VDD and VSS in LVS.

Two causes remain behind nearly every miss:

- The repair stage after routing routes nets again with detours. Before it
  the extraction read -0.648 ns at ss. With 4f5bf2d its incremental route
  may use the capacity that the first route held back, which brought
  setup to -1.426 ns, but `net15331` was routed into `u_acc_mem_q0`
  (the LVS short, the router's shorts and 8 wires touching the macro's
  inner metal).
- Nearly every marker that the router left (753 after detailed routing, 789
  after the repair stage) lies at the SRAMs' pin edges, where the kit's LEF
  leaves a 0.62 um strip without obstructions and the router runs met4
  wires in it. Closing that strip in the run-time LEF (e716bca) left the
  gcells at the SRAMs' pin edges with no capacity in global route
  (route-13: overflow 369, setup -4.851 ns after repair), so ceecf52
  reverts it.

The revised outline does not route yet: with the new channel widths its
global route overflowed more than before (trial sA, Revised outline
record). Figures below name their run (records in `runs/`); route-3's stand
where nothing later measured them.

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Search of a 48-subcarrier occasion | at most 200,000 cycles (2.5 ms) | 165,725 cycles | sign-off bench, route-14, ceecf52 |
| Report latency | at most 7 cycles from the last grid energy | 5, 6 and 7 (rank 0, rank 1, end word), held by assertions | bench, aff1de6 |
| Peak tracker compare-and-replace | one cycle | one cycle, held by assertions | bench, aff1de6 |
| Correlator lanes | 3 to 5, nearest 38,000 cells | 3 (a lane is about 11,000 cells) | sHM3, aff1de6 |
| Cells | about 38,000 (estimate), locked ceiling 76,000 | 53,400 synthesized, 459,691 um2; 617,744 um2 on the final layout | route-14, ceecf52 |
| Base outline, utilization | 41% | core 3,620.20 x 957.44 um, sized for 40.9% on the specification's count, 40.7% on the placed geometry (Design review, W3) | route-6, 3a52637 |
| Revised outline, utilization | 47% | core 3,620.20 x 913.92 um, sized for 47.1% (46.8% on the placed geometry); die 41.27 um lower than the base's from 35536ad | CI, 3bbd196; die 35536ad |
| Die area | goal 3,565,600 um2 | 3,535,956 um2 (3,631.24 x 973.76 um) | route-14, ceecf52 |
| Setup at ss after the tree | 0 ns | -0.159 ns, 5 endpoints, TNS -0.3 ns, placement estimates (trial ld: -0.19 ns) | route-14, ceecf52 |
| Hold after the tree | 0 ns | +0.080 ns, placement estimates | route-14, ceecf52 |
| Global route | no overflow | 0 on the base (route-13 with the SRAM edge strip closed: 369); the revised outline 72,535 or more (trial sA) | route-14, ceecf52 |
| Setup at ss, repair at global route | 0 ns | -0.697 ns, 260 endpoints, the peak tracker's threshold product | route-14, ceecf52 |
| Setup at ss, func, sign-off | 0 ns | -1.426 ns, 176 of 13,256 endpoints, TNS -34.9 ns (route-12: -4.013 ns); -0.648 ns in the repair stage's extraction before it repaired (route-12) | route-14, ceecf52 |
| Setup at tt, func, sign-off | 0 ns | met, +4.051 ns | route-14, ceecf52 |
| Hold, func and shift, sign-off | 0 ns | met at every corner in both modes, +0.083 ns | route-14, ceecf52 |
| Slew, capacitance | no miss | 388 and 7 pins at ss, 81 and 1 at tt, 45 and 0 at ff, worst 4.858 ns and 756.5 fF on rerouted nets (route-12: 466 and 13 at ss) | route-14, ceecf52 |
| Clock-pin slew at tt | at most 150 ps | met, 100 ps | route-14, ceecf52 |
| Port registers near the mean arrival | 0.5 ns | met | route-14, ceecf52 |
| Detailed route | no violation | 753 after 12 iterations, 789 after the repair stage's 10, nearly all at the SRAMs' pin edges; 762 markers in the sign-off's rules, 2 shorts (VDD and VSS to `net15331`) | route-14, ceecf52 |
| DRC | clean | 649 markers in 3 rules (m4.1 592, m4.2 56, m3.2 1; route-12: 650) | route-14, ceecf52 |
| LVS | clean | 1 short (VDD with VSS through `net15331`), 8 wires touching `u_acc_mem_q0`'s inner met1 (route-12: 1 short, 0 wires) | route-14, ceecf52 |
| Antennas | clean | 100 nets, worst ratio 796 on met3 (route-12: 113) | route-14, ceecf52 |
| Static IR drop | 3% per rail | PASS, 1.24% | route-14, ceecf52 |
| Power | | PASS, 119.2 mW | route-14, ceecf52 |
| Equivalence, RTL match, structure, crossings | proved, listed schemes | PASS | route-14, ceecf52 |
| Gate-level simulation | bench on both netlists | PASS, 24 of 24 | route-14, ceecf52 |
| Port budgets, derates, exceptions | locked limits | PASS | route-14, ceecf52 |
| Coverage | 90% of lines and branches | PASS (99.2% of lines, 99.1% of branches at aff1de6) | route-14, ceecf52 |
| Mutants | 85% of 30, 70% of 20 in control | PASS (30 of 30, 19 of 20 at aff1de6) | route-14, ceecf52 |
| Scan shift | every chain | 4 chains of 1,443 or 1,444 flops pass on the final netlist | route-14, ceecf52 |
| Clock report (own script) | SDC's 0.75 ns on clock paths | PASS, tree slew at most 0.356 ns (ss), clk insertion 5.18 to 6.19 ns at ss, 2.89 to 3.45 at tt, 1.94 to 2.33 at ff | route-14, ceecf52 |
| Regions | per-region densities of the plan | PASS on the final database | route-14, ceecf52 |
| No unknown control output after reset | four-state simulation | RTL: PASS. Final netlist: FAIL, `scan_out[3:0]` unknown from reset on in all four runs, the other six outputs known throughout (so also route-13's placed netlist) | route-14, ceecf52 |
| Hand-off views read back | LEF, Liberty, GDS, pins agree with the layout | 19 of 22; the timing views' hold at ahb_hrdata is optimistic by up to 1.983 ns at ss, 1.050 at tt and 0.654 at ff (route-12: 1.992 at ss) | route-14, ceecf52 |

Six model tests of detection quality still fail and are listed in
`signoff/pending`: two UEs on one candidate whose sidelobes add into a ghost
or share a main lobe, two UEs at one timing, a second UE 3 dB down, and a
rare sidelobe in noise (Design review, Third review).

## What is closed and what is open

Closed:
- Specification, interface, review table with five reviews, bit-exact
  reference model with 16 generated cases. The RTL is frozen at aff1de6
  (Specification, RTL freeze).
- Full-size RTL of every unit, `LANES` = 3. The self-checking testbench
  passes every run on the RTL; coverage and mutants pass.
- Synthesis with the platform's adder cells and Kogge-Stone adders,
  registers at every SRAM pin set beside their pins, the flow's own clock
  tree, macros 47.84 um above the core edge with a south channel.
- Constraints for `func` and `shift`, and the flow copy with the test inputs
  free.
- Global route of the base outline without overflow, with antenna repair
  (route-12, repeated by route-14).
- A clean checkout builds the base outline from the sources to GDS and
  through every check with `make signoff` (route-14, 3 hours at 14
  threads).
- On route-14's layout the sign-off passed hold in both modes at every
  corner, setup at tt, clock-pin slew, port-register skew, IR drop, power,
  gate simulation, equivalence, crossings, the bench, coverage and mutants,
  and the project's clock report, region check and scan shift passed on its
  final database, as did the four-state simulation of the RTL.
- The width change of the channels was reviewed against the requirements
  by a reviewer with no part in it (Design review, Fifth review); its
  findings are fixed in the specification or listed as open.

Open:
- Setup, slew and capacitance, from the repair stage's detours: route-14
  -1.426 ns at ss, 388 slew and 7 capacitance misses (route-12, before
  4f5bf2d: -4.013 ns, 466 and 13). Before the stage the extraction read
  -0.648 ns; -0.697 ns remained after repair at global route, at the peak
  tracker's threshold product. The repair stage does not repair setup:
  setup repair with placement estimates inside the incremental route stops
  with GRT-0703, and outside it (trial eco-3) its buffers came back
  worse once routed (Repair on the routed database record).
- LVS and routing: the repair stage routes `net15331` into
  `u_acc_mem_q0`, which joins VDD and VSS (1 LVS short, 2 router shorts, 8
  wires touching the macro's inner met1).
- Detailed routing: 753 markers at the SRAMs' pin edges (789 after the
  repair stage), and DRC m4.1 and m4.2 at the same edges. Closing the edge
  strip in the LEF failed at global route (route-13) and is reverted.
- Antennas: 100 nets, most on nets that the repair stage routed again after
  antenna repair at global route.
- Hand-off views: written from route-14 and read back, 19 of 22 checks
  pass; the timing views' hold at `ahb_hrdata` is optimistic by up to
  1.983 ns at ss, because the model keeps only the latest clock-to-output
  arrival of the read-data mux (Hand-off read-back record).
- The outline is sized on a 50 um south channel; on the placed geometry the
  cells fill 40.7% and 46.8% (Design review, W3).
- The revised outline: with the new widths its global route overflowed
  72,535 or more after 25 congestion iterations, its placement needed 1,961
  buffers against the base's 136, and setup after the tree was -3.05 ns
  (trial sA); the cause was not established.
- Four-state reset simulation of the final netlist (route-14) and of the
  placed netlist (route-13): the four `scan_out` bits are unknown from
  reset on, since in function mode each follows the last register of its
  chain and every chain ends on a register without reset.
- CI took 47 to 62 minutes against the 20-minute aim.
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
four-state reset simulation of the RTL, side by side with the flow through detailed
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
route-11's detailed routing and route-10e's sign-off. The landing CI of cd25602 passed
in 3,746 s (62 minutes), a clean clone of 6106a0b 10 of 10 in 3,416 s
(57 minutes) with nothing beside it, 34 of them in the base's global
placement, and a clean clone of 9dbaf37 10 of 10 in 2,799 s (47 minutes)
with nothing beside it, 25 of them in the base's global placement.

`make signoff` builds the base outline to GDS, with the repair stage after
detailed routing, and runs `signoff run
signoff/nprach.toml --record` with every check in both modes and corners,
then the hand-off views, the clock report, the region check, the scan-shift
simulation and the four-state simulations of the RTL and the final netlist
(`make signoff-strip` does the same for the revised outline, without the
RTL run). Route-3 took 3 hours 25 minutes at 8 threads from a clean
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
| `tests/faults/` | planted faults for the sign-off's fault check and the four-state simulation |
| `constraints/` | SDC per mode |
| `flow/` | ORFS configurations and hooks |
| `scripts/` | landing and sign-off drivers, floorplan check, scan and four-state simulations, clock report, congestion map, global-route detour count |
| `signoff/` | sign-off configuration, locked limits, open items |
| `runs/` | run table and records |
