Clean-checkout sign-off
=======================

Run route-3 is ``make signoff`` on a fresh clone of commit cc02308, in a
folder of its own with an empty HOME and 8 threads. It rebuilt the base
outline from the sources to GDS, ran the whole sign-off in both modes and
all corners, and then the project's own checks, from 11:56 to 15:21 on one
machine. The flow differs from route-2 by the test inputs and the reset's
removal in the flow's constraints (trials ctsF and ctsH) and by the SRAM
grid's vias (commit cc02308). Both are in the Trials after route-2 record.

======================  ===========  =====================================
stage                   time         result
======================  ===========  =====================================
synthesis               1.5 min      92,668 cells
floorplan               0.5 min      core 3,620.2 x 965.6 um
placement               24 min       4 chains of 1,241 flops
clock tree and repair   2 min        setup -0.41 ns, hold +0.06 ns
global route            20 min       55,980 overflow, 7,818 mm
detailed route          112 min      276,628 violations after 3 iterations
fill, report, GDS       3 min        GDS written
sign-off                29 min       SIGNOFF FAIL, 22 checks pass
own checks              6 min        clock report fails, the rest pass
======================  ===========  =====================================

The tree and repair repeated trial ctsH to the figure (612 repair buffers
in 71 nets, 1,341 hold buffers). Global route::

    met1            382715        313245           81.85%             6 /  1 / 30581
    met2            327328        250345           76.48%             1 / 12 / 14747
    met3            273353        165764           60.64%             8 /  1 / 9030
    met4            174009         62333           35.82%             2 /  6 / 1622
    Total          1157405        791687           68.40%            17 / 20 / 55980

Detailed route ended its three iterations with 338,184, 299,479 and
276,628 violations, and the antenna check after it found 1,118 nets and
1,293 pins.

Sign-off
--------

::

    SIGNOFF FAIL nprach (not signed off): 22 passed; failed: drc, slack; open: routing, antenna, lvs, clocks, electrical

``drc`` and ``slack`` failed only on two rows of ``signoff/pending`` that no
longer matched anything: the via4.2 markers and the removal misses are
gone. Both rows were removed, and the other rows now carry this run's
figures. ``signoff run --only slack,drc,routing,lvs,antenna,clocks,electrical``
on the same layout with the new rows then printed::

    SIGNOFF PARTIAL nprach (not signed off): 0 passed; open: routing, antenna, drc, lvs, slack, clocks, electrical; ...

=============================  =======================  =======================
figure                         route-2 (bf5e0db)        route-3 (cc02308)
=============================  =======================  =======================
setup WNS at ss, func          -9.12 ns, 534 endpoints  -8.65 ns, 584 endpoints
setup WNS at tt, func          -0.37 ns, 10             -0.077 ns, 2
hold WNS, func (ss, tt, ff)    -1.39, -0.82, -0.51 ns   -2.12, -1.27, -0.76 ns
hold WNS, shift (ss, tt, ff)   -2.43, -1.48, -1.04 ns   -2.12, -1.27, -0.76 ns
removal                        -0.080 ns                passes
slew misses at ss              8,019 (worst 452 ns)     2,990 (worst 12.9 ns)
capacitance misses at ss       156                      122
clock-pin slew at tt           1,117.8 ps               1,034.1 ps
port registers from the mean   1.71 ns at ss            1.65 ns at ss
global route overflow          54,124                   55,980
router's markers, shorts       36,257, 70,681           36,323, 72,363
DRC markers                    74,166 (22 rules)        80,445 (19 rules)
via4.2 markers                 11                       0
LVS shorts, SRAM contacts      3,597, 56,554            3,796, 62,796
antenna nets                   1,128                    1,118
static drop VDD, VSS           1.33%, 1.35%             1.34%, 1.35%
power                          147.7 mW                 147.9 mW
=============================  =======================  =======================

The worst hold path in both modes is now a scan path between lanes
(``g_lane[2].u_lane.sum_q[8]`` to ``g_lane[0].u_lane.product_qs_high[31]``
SCD), since the crossings that were worst in shift mode were repaired after
the tree. Setup and hold after routing are timed on the detours and shorts
of a route that did not converge, and nothing is repaired after routing.
The worst slew is on a 943 um segment of repair buffers, and ``scan_en``
drives 11 buffers.

Project's own checks
--------------------

- Hand-off views (``scripts/handoff.sh``): written, exit 0.
- Clock report: clk insertion 4.43 to 9.60 ns and hclk 3.37 to 4.46 ns at
  ss; clock-tree slew 2.86 ns at ss (``clkbuf_leaf_68_u_gather.gated_clk/A``),
  1.98 ns at tt and 1.42 ns at ff (``clkbuf_leaf_42_clk_regs/A``), so it
  fails against the SDC's 0.75 ns.
- Region check: PASS (band 52.1%, gather channel 59.8%, group channel 61.1%,
  accumulator channels 55.3%, 51.6% placed, four chains of 1,241 flops).
- Scan-shift simulation of the final netlist: PASS on all four chains.
- Four-state reset simulation, on the RTL (the script had no netlist step):
  PASS.

This run's record was ``runs/signoff.csv`` until a later sign-off
replaced it, and ``route3_base.png`` is its layout. Not run on this layout: any repair
after routing, antenna repair, and a read-back of the hand-off views.
