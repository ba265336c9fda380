Route-12
========

Route-12 is a clean checkout of e298def at 10 threads, with route-11's
floorplan, placement and tree databases (the same netlist, settings and
channel widths; nothing in the flow up to the tree changed between d477332
and e298def). From there it ran global route with repair and antenna
repair, twelve iterations of detailed routing, the repair stage after
routing, fill, the final report, the GDS, the sign-off and the project's
own checks. Its sign-off ran beside trials sA and oA.

Global route
------------

The route repeated route-11's: no overflow, setup -0.697 ns at ss after
repair, hold +0.081 ns. Antenna repair, on for the first time, left no net
over the rule in the global router's estimate::

    Total          1112744        437385           39.31%             0 /  0 /  0
        final | ... | -0.697 | -339.9 | -55.8 | 260 | u_peak.term_high\[38\]$_DFFE_PP_/D
    [INFO ANT-0002] Found 0 net violations.
    Took 133 seconds: source .../flow/grt_post.tcl

Detailed routing and the repair stage
-------------------------------------

.. list-table::
   :header-rows: 1

   * - Iteration
     - Route-11
     - Route-12
     - Route-12's repair stage
   * - 0
     - 51,237
     - 54,669
     - 14,539
   * - 1
     - 34,413
     - 36,488
     - 4,063
   * - 2
     - 31,768
     - 34,898
     - 3,504
   * - 3 to 9
     - 7,830 to 826
     - 
     - 1,394, 964, 822, 779, 757, 755, 754
   * - last
     - 748 after 12, stopped
     - 753 after 12
     - 754 after 10

Detailed routing took 2 hours 4 minutes and the repair stage 37 minutes.
The stage read -0.648 ns of setup, +0.066 ns of hold and -18.3 ns of TNS
at ss on its own extraction before repair, resized 377 cells, inserted 71
buffers for 455 slew misses and 17 hold buffers, and routed 2,291 nets
again.

Nearly every marker that the router left lies at the SRAMs' pin edges or beside
them (the router's report by kind, with a marker counted at an SRAM when
it names the macro or lies within 3 um of a pin edge):

.. list-table::
   :header-rows: 1

   * - Marker
     - After detailed routing
     - After the repair stage
   * - NS Metal, met4, at SRAM edges
     - 298
     - 298
   * - Metal Spacing, met4, at SRAM edges
     - 276
     - 245
   * - Metal Spacing, met4, elsewhere
     - 78
     - 74
   * - Metal Spacing, met3, at SRAM edges
     - 60
     - 69
   * - Short, met3 and met4, at SRAM edges
     - 41
     - 66
   * - Others, met1
     - 0
     - 2

The kit's LEF of the SRAM stops its obstructions 0.62 um inside the macro's
edge on met1 to met4. On the turned macros that strip runs north and south,
the preferred direction of met4, and the router runs wires in it. For
example ``net14506`` runs on met4 at x = 1,474.30 um beside
``u_acc_mem_q0`` (whose edge is at 1,475.22 um) and steps into the strip to
end on its pins, and each end leaves an NS Metal marker of 0.15 x 0.19 um
inside the edge. From e716bca the flow's run-time copy of the SRAM's LEF
carries each obstruction that ends on that line out to the macro's edge,
keeping the kit's gaps round the pins (193 rectangles); route-13 judged
that at global route, and ceecf52 reverts it (Route-13 record). Trial oA, route-12's
global route with the same obstructions added to the database's macro
master, was stopped after its first detailed-route iteration (57,405
violations, against route-12's 54,669) to free the cores for the repair
run below, so the change has not been routed to the end.

Sign-off
--------

``signoff run --record`` (51 minutes, beside trials oA and sA) read::

    SIGNOFF FAIL nprach (not signed off): 23 passed; failed: lvs; open:
    routing, antenna, drc, slack, electrical

The failed check is LVS, because the pending row for wires touching the
SRAMs' inner metal no longer matched a miss: that miss is gone, and the
row was removed. Against route-10e, the last layout through the sign-off:

.. list-table::
   :header-rows: 1

   * - Check
     - Route-10e (old widths)
     - Route-12
   * - Setup at ss, func
     - -10.018 ns, 491 endpoints
     - -4.013 ns, 290 endpoints, TNS -81.9 ns
   * - Setup at tt, hold in both modes
     - met
     - met (hold +0.083 ns)
   * - Slew at ss, tt, ff
     - 336, 92, 59 pins
     - 466, 113, 54 pins, worst ``ANTENNA_2452/DIODE`` 7.548 ns at ss
   * - Capacitance at ss, tt
     - 26, 12 pins
     - 13, 6 pins, worst ``place13246/X`` 1,045 fF
   * - Router's markers in the sign-off's rules
     - 1,870
     - 718, nearly all at SRAM edges
   * - Shorts (router, LVS)
     - 135, 20
     - 1, 1
   * - Wires touching SRAM inner metal (LVS)
     - 688
     - 0
   * - DRC (kit's deck)
     - 2,096 in 9 rules
     - 650 in 3 rules (m4.1 596, m4.2 53, m1.2 1)
   * - Antennas
     - 698 nets
     - 113 nets, worst ratio 796 on met3
   * - Wire length
     - 3,384,810 um
     - 3,162,270 um

Every other check passed: bench, coverage, mutants, equivalence, crossings,
gate simulation, clocks, corners, exceptions, placement, the power grid,
IR drop and power (119.3 mW). The project's own checks on the final
database passed: region check, scan shift (4 chains of 1,443 or 1,444
flops) and the clock report (tree slew at most 0.358 ns at ss, clk
insertion 5.18 to 6.19 ns at ss, 2.90 to 3.45 ns at tt and 1.95 to 2.33 ns
at ff). The four-state reset simulation passed on the RTL only: at e298def
``make xsim`` elaborates the RTL, and no step gave the routed netlist to a
four-state simulator. The hand-off views were written and read
back: 19 of 22 checks passed, and the three timing views failed on hold at
the 16 ``ahb_hrdata`` outputs, optimistic by up to 1.992 ns at ss, 1.053 ns
at tt and 0.651 ns at ff.

Setup, slew and capacitance were lost in the repair stage. Its own
extraction read -0.648 ns before repair, and the sign-off -4.013 ns after.
The nets it routed again came back far longer: ``net13245`` joins
``place13246`` at (1,448.1, 669.1) um and ``_098782_`` at (2,003.8, 663.7)
um, 556 um apart in the band, and its wire runs from the west end of the
die down to the south channel and up to the north edge (0.162 pF in the
stage's extraction before repair, 1.022 pF in the final parasitics);
``place15156`` and ``place10277`` went from 0.178 to 0.927 pF and from 0.099
to 0.816 pF. The incremental global route sees the band full with the nets
that keep their wires, at the capacity that the first route's adjustments
leave, and sends the rerouted nets round the die. From 4f5bf2d the stage's
incremental route may use the capacity that the first route held back
(``NPRACH_ECO_LAYER_ADJUSTMENT``, 0 on met1 to met4).

Route-12b: the repair stage with the held-back capacity
-------------------------------------------------------

Route-12b took route-12's checkout, pulled to 4f5bf2d, through the repair
stage again from route-12's routed database (a flow variant of its own,
10 threads), then fill, the final report and the GDS, and ran the sign-off
checks that the change could move (``signoff run --only
slack,electrical,antenna,routing,lvs``, 14 minutes, no record). The stage
routed the same 2,291 nets again, and its router ended at 789 markers
(route-12: 754). The three nets above came back at 0.543, 0.185 and
0.448 pF (route-12: 1.022, 0.927 and 0.816; before the stage 0.162, 0.178
and 0.099).

.. list-table::
   :header-rows: 1

   * - Check
     - Route-12
     - Route-12b
   * - Setup at ss, func
     - -4.013 ns, 290 endpoints, TNS -81.9 ns
     - -1.426 ns, 176 endpoints, TNS -34.9 ns
   * - Hold
     - met
     - met
   * - Slew at ss, tt, ff
     - 466, 113, 54 pins
     - 388, 81, 45 pins, worst 4.858 ns
   * - Capacitance at ss, tt
     - 13, 6 pins
     - 7, 1 pins, worst 756.5 fF
   * - Antennas
     - 113 nets
     - 100 nets
   * - Router's markers in the sign-off's rules
     - 718
     - 762
   * - Shorts (router, LVS)
     - 1, 1
     - 2, 1 (VDD, VSS and ``net15331``)
   * - Wires touching SRAM inner metal
     - 0
     - 8

The worst path is the same in both (``g_lane[1].u_lane.product_first`` to
``sum_q[40]``). One rerouted net, ``net15331``, was routed into
``u_acc_mem_q0`` between x 1,477 and 1,534 um: it shorts to VDD and VSS on
met3 and met4 there and touches the macro's inner met1 eight times, so the
extracted GDS joins VDD and VSS through it. The held-back capacity that the
stage's incremental route now uses includes the gcells at the macros'
edges, where the kit's LEF leaves the strip open (e716bca closed it on
met1 to met4 until ceecf52). Route-12b is not a full sign-off, so
it wrote no ``runs/signoff.csv``; route-14 is its full sign-off (Route-14
record).
