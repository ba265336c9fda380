Routing and sign-off
====================

These runs take the base outline of the current netlist (commit 8f29058,
92,675 cells) from its clock-tree database (cts-5) through global route,
detailed route, fill and GDS, and runs the whole sign-off on the result. Global
route overflows on every run, so the flow now goes on past the overflow and
lists it, and the later stages are bounded so that they end within a working day.

route-1: global route and antenna repair
----------------------------------------

With ``-allow_congestion`` in ``GLOBAL_ROUTE_ARGS`` the first route finished,
but the flow's incremental round after power recovery stopped on the same
overflow::

    [ERROR GRT-0116] Global routing finished with congestion.
    Error: global_route.tcl, 121 GRT-0116

That round takes no arguments from ``GLOBAL_ROUTE_ARGS``, so
``flow/grt_pre.tcl`` now adds ``-allow_congestion`` to every
``-end_incremental`` call. The second try routed (7 threads, 14 minutes)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    met1            382718        311103           81.29%             6 /  1 / 29091
    met2            327328        248817           76.01%             1 /  7 / 14248
    met3            273353        165625           60.59%             9 /  2 / 8924
    met4            174009         62567           35.96%             2 /  4 / 1861
    Total          1157408        788112           68.09%            18 / 14 / 54124
    [INFO GRT-0018] Total wirelength: 7764770 um

The congestion picture (``route1_grt_congestion.png``, the first 20,000
gcells that the report lists) shows the overflow over the macros in lines
that radiate from the three narrow channels (group memories, and between
``u_acc_mem_i0`` and ``u_acc_mem_q0`` and between ``u_acc_mem_i1`` and
``u_acc_mem_q1``). The channels themselves are clear. Turned by 90 degrees, each SRAM
has the 68 data and mask pins of port 0 on one side edge, the 32 read pins of
port 1 on the other and the port 0 control pins on the south edge, so each
narrow channel (40 or 60 um wide) carries up to about 140 pin nets beside the
logic placed in it, and the router takes the shorter way across the macros.

Antenna repair at global route was then too slow for a day's run. Its
first round found 1,768 violations, put in 431 jumpers, found 1,427 again and
inserted 4,449 diodes, and took 43 minutes; the hook asked for five rounds.
The run was stopped, and the rounds are now a setting
(``NPRACH_ANTENNA_ROUNDS``), 0 for now.

A trial of the other global router (``global_route -use_cugr``) on the same
database took 13 seconds and left 230,558 overflow on 74,480 nets, so it was
not used.

route-2: detailed route
-----------------------

The route-1 database without antenna repair (flow variant ``noant``, 7
threads) went to detailed route. With six iterations allowed, the first was
still at 30% after seven minutes with 84,260 violations, so the bound was cut
to ``-droute_end_iter 2`` (iterations 0 to 2) and the step restarted::

    iteration 0   336,921 violations   39 minutes
    iteration 1   290,503 violations   43 minutes

Most are shorts (152,376 on met1, 41,833 on met2, 22,722 on met3, 14,060 on
met4) and metal spacing (28,236 on met1), in the same places as the
overflow. After iteration 1 the signal wiring is 5,310 mm, with 814,115 vias.
Iteration 2 ended with 269,239 violations (40 minutes), after which the
flow wrote the routed database, found 1,128 nets and 1,326 pins over the
antenna rule, added filler and decap cells, extracted, and streamed the GDS.
The picture of that layout is ``route2_base.png``. The router kept its wires
off the macros, so the overflow became shorts and spacing faults in the band
and the channels.

A clean clone of commit 1704cf6 ran ``make signoff`` at 8 threads alongside.
It repeated place-6 (+0.78 ns), the tree and repair (-0.31 ns setup, +0.06
ns hold) and the global route (54,124 overflow) exactly, and was stopped in
detailed routing so that the sign-off of route-2 had the machine.

route-2: sign-off
-----------------

``signoff run signoff/nprach.toml -D variant=noant --record`` took 27
minutes at 14 cores::

    SIGNOFF FAIL nprach (not signed off): 22 passed; failed: routing, antenna, ir, drc, lvs, slack, clocks, electrical

=====================  ==========================================================
check                  result
=====================  ==========================================================
function               bench, gate simulation (24 of 24), coverage, mutants pass
logic                  size, equivalence, RTL match, structure, crossings pass
setup, func            ss -9.12 ns (534 endpoints, TNS -1,408 ns), tt -0.37 ns
hold, func             ss -1.39 ns, tt -0.82 ns, ff -0.51 ns
hold, shift            ss -2.43 ns, tt -1.48 ns, ff -1.04 ns
removal                worst -0.080 ns (shift, ss)
clocks                 clock-pin slew 1,118 ps at tt; port registers 1.71 ns from the mean at ss
electrical             8,019 slew and 156 capacitance misses at ss
routing                36,257 markers of the router's checker, 70,681 shorts
antenna                1,128 nets
drc                    74,166 markers in 22 rules
lvs                    3,597 shorts; 56,554 wire contacts with SRAM metal
power                  147.7 mW (macros 66.2, clock 17.2, leakage 0.12)
ir                     error: a power source outside the die (see below)
=====================  ==========================================================

The static-drop check stopped on ``power.sources: ['met5', 0.8, 987.36]
lies on no wire of VDD``. The sources had been written from an older
floorplan, whose die was taller than the current 981.92 um. Written again by
``scripts/power_sources.tcl`` from the current floorplan (commit 57db455),
``--only ir`` on the same layout passed::

    drop/VDD  1.3348 % (at most 3), 24 mV at u_acc_mem_q0.u_macro (1863.35, 369.95)
    drop/VSS  1.3477 % (at most 3), 24.3 mV at u_acc_mem_q0.u_macro (1863.35, 369.95)

Causes, as far as they are traced:

- Setup at ss is timed on the detours and shorts of the dirty route. After
  the tree, with placement estimates, the flow's figure was -0.31 ns, and
  nothing is repaired after routing yet.
- Hold was repaired once, after the tree. In shift mode clk and hclk run in
  phase, and their trees differ by up to 3.6 ns at ss, so the paths between
  the domains see that skew.
- ``scan_en`` drives 4,989 pins on one net with 452 ns of slew. The
  constraints that the flow reads up to the tree hold it by case analysis,
  so the port got no buffer and ``repair_design`` never saw the net, and
  after the tree only timing was repaired. Three trials from the place-6
  database followed. ``repair_design`` after the tree (run ctsC) mended 65
  slew and 11 capacitance misses with 77 buffers and took setup from -0.31
  to -0.15 ns (hold +0.06 ns, TNS -0.48 ns), but left ``scan_en`` alone. A
  buffer at the port ahead of it (ctsD), and ``unset_case_analysis`` on the
  test inputs as well (ctsE), gave the same database to the bit, with the
  buffer driving all 4,989 pins. Why the repair skips that net is not found
  yet. ``repair_design`` after the tree is kept (commit 80b0040); the
  other two are not.
- The clock tree's leaf clusters on gated branches span up to 950 um, which
  gives the clock-pin slew, and the port registers sit on branches up to 3.6
  ns deep. A trial with clusters of 12 sinks within 60 um and a buffer every
  200 um (run ctsB) made setup worse (-1.31 ns after repair against -0.31)
  and was not kept.
- The 11 via4.2 markers lie on one line at y 34.70 um, 461.38 um apart,
  and the 56,554 LVS contacts with SRAM metal are not traced yet.

The project's own checks on the same layout: the region check passed once
filler and decap cells were left out of it (band 51.6%, channels 54.4 to
59.0%, 50.9% placed), the scan-shift simulation of the final netlist passed
on all four chains, and the clock report found 2.77 ns of clock-tree slew at
ss (``clkbuf_leaf_68_u_gather.gated_clk/A``), over the SDC's 0.75 ns.

``scripts/handoff.sh`` wrote the hand-off views of the same layout: GDS,
the LEF abstract, the final netlist, pins, the SPEF of each corner, the SDC
of each mode and corner, and a timing view per corner (from ``func``,
without the port drivers).

What was not run: a clean-checkout ``make signoff`` to the end, antenna
repair, any repair after routing, and the revised outline beyond placement.
