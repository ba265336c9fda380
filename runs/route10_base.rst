Route-10: the current netlist routed in detail
==============================================

Route-10 continues route-9, a clean clone of 3bbd196 with an empty HOME,
from its tree database (``4_cts.odb``). The clone was pulled to 378dbe3,
whose only flow change since 3bbd196 is the bound on ``repair_timing`` at
global route, and the stages from global route on were run with
``make steps STEPS="do-5_1_grt do-5_2_route do-5_3_fillcell do-5_route
do-5_route.sdc" FLOW_CORES=8``, then ``scripts/signoff.sh base``. Synthesis,
placement and the tree are route-9's, which repeated trial kQ.

Repair at global route
----------------------

Route-9 had spent over an hour on one endpoint, alternating between the
same moves, and never reached detailed routing. A first attempt at route-10
bounded ``repair_timing`` by ``-max_passes``, which counts passes at each
endpoint, so it went past iteration 650 on ``u_ingest.rep[0]`` and was
stopped. With ``-max_iterations 500`` (``NPRACH_REPAIR_ITERATIONS``) the
repair left that endpoint at iteration 500 and then gave each remaining
endpoint one move::

    Took 1447 seconds: global_route ... -congestion_iterations 100 ... -allow_congestion
    Total          1113411        486676           43.71%             4 /  3 / 601
    [INFO RSZ-0038] Inserted 425 buffers in 373 nets.
    Took 1527 seconds: repair_design -verbose
         0* | ... |   -4.609 |     -529.0 |     -772.1 |    836 | u_ingest.g_memory\[0\].p1_data\[2\]$_DFF_P_/D
       500* | ... |   -3.068 |     -527.2 |     -550.8 |    836 | u_ingest.rep\[0\]$_DFFE_PN0P_/D
      final | ... |   -3.292 |     -452.6 |     -312.2 |    501 | u_ingest.beat\[4\]$_DFFE_PN0P_/D
    [INFO RSZ-0046] Found 88 endpoints with hold violations.
        final |       4 |       1 |            0 |    +0.0% |  -0.077 |  -0.077 | g_lane[2].u_lane.chain_out_i[3]$_DFF_P_/D
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    Took 2148 seconds: repair_timing -setup_margin 0.05 -hold_margin 0.08 -repair_tns 100 -verbose
    [INFO ANT-0002] Found 730 net violations.

The global-route step took 1 hour 38 minutes at 8 threads. Setup after
repair was -3.292 ns at 501 endpoints (TNS -452.6 ns), against -0.58 ns
after the tree; the cause is the detours of the Band congestion and detours
at global route record. Hold repair stopped at -0.077 ns on one lane
chain register, as route-8's did at -0.051 ns without the bound.

Detailed routing
----------------

Detailed routing ran its five bounded iterations (0 to 4) in 1 hour 38
minutes at 8 threads, on a global route that still overflows 601::

    [INFO DRT-0199]   Number of violations = 57777.
    [INFO DRT-0199]   Number of violations = 36702.
    [INFO DRT-0199]   Number of violations = 33868.
    [INFO DRT-0199]   Number of violations = 9964.
    [INFO DRT-0199]   Number of violations = 3900.

Route-3, on the old netlist and 55,980 overflow, stood at 269,239 after
three iterations. The 3,900 markers left in ``5_route_drc.rpt``:

.. list-table::
   :header-rows: 1

   * - Marker
     - Count
   * - Short, met1
     - 1,556
   * - Metal spacing, met1
     - 817
   * - Metal spacing, met4
     - 355
   * - Short, met2
     - 307
   * - Non-sufficient metal overlap, met4
     - 296
   * - Metal spacing, met3 and met2
     - 171 and 161
   * - Short, met3 and met4
     - 138 and 96
   * - Cut spacing, cut short, minimum hole
     - 3

The count was still falling by more than half an iteration, so the bound,
not the router, ends it here. The layout is in ``runs/route10_base.png``.

Sign-off
--------

``scripts/signoff.sh base`` then built the GDS (``make gds`` redid only
the fill, the final report and the merge) and ran ``signoff run
signoff/nprach.toml --record`` on it. The tool's lines for the checks that
did not pass::

    OPEN  antenna      0 of 1 items passed, 207 s
    OPEN  electrical   11 of 19 items passed, 248 s
            fail slew/func/ss_100C_1v60: 612 pins over; worst irq 7.022 ns (at most 0.75), u_search.u_clock_gate.u_cell_clone_7/GATE 2.144 ns (at most 0.75)
            fail capacitance/func/ss_100C_1v60: 2 pins over; worst place13131/X 231 fF (at most 198.7)
    FAIL  slack        47 of 50 items passed, 256 s
            fail pending/hold/func/*: nothing fails under the pending row nprach:slack:hold/func/*: remove the row
            fail pending/hold/shift/*: nothing fails under the pending row nprach:slack:hold/shift/*: remove the row
            fail setup/func/ss_100C_1v60: -3.6412 ns (at least 0), g_lane[1].u_lane.twiddle_cosine[3]$_DFF_P_/Q to g_lane[1].u_lane.product_ic_low[33]$_DFF_P_/D; 343 of 13251 endpoints miss, by 359.5 ns in all
    FAIL  clocks       16 of 18 items passed, 450 s
            fail pending/slew/*: nothing fails under the pending row nprach:clocks:slew/*: remove the row
            fail pending/port_skew/*: nothing fails under the pending row nprach:clocks:port_skew/*: remove the row
    OPEN  routing      4 of 17 items passed, 743 s
    OPEN  drc          3 of 13 items passed, 2525 s
            fail rule/m4.1: 592 of 'm4.1 : min. m4 width : 0.3um' at (2692.45, 423.32) in nprach ...
            fail rule/m1.2: 575 of 'm1.2 : min. m1 spacing : 0.14um' at (3440.38, 814.64) in nprach ...
    OPEN  lvs          8 of 10 items passed, 1317 s
            fail macro/sky130_sram_2kbyte_1rw1r_32x512_8: 452 faults at the macro's edge: a wire touches its inner met1 at (1343.89, 69.33) ...
            fail shorts: 177 shorts: ...

    SIGNOFF FAIL nprach (not signed off): 22 passed; failed: slack, clocks; open: routing, antenna, drc, lvs, electrical; not applicable: lock, frozen, rebuilt, levels, record

The sign-off took about 45 minutes, 42 of them in the kit's DRC deck, and
its record was ``runs/signoff.csv`` until a later sign-off replaced it. The two FAIL checks fail only on
route-3's pending rows under which nothing fails any more. Those rows are
removed, and the rows that still fail carry route-10's figures.

.. list-table::
   :header-rows: 1

   * - Check
     - Route-3 (cc02308, 92,668 cells)
     - Route-10 (53,407 cells)
   * - Setup, func, ss
     - -8.65 ns, 584 endpoints
     - -3.641 ns, 343 of 13,251 endpoints, TNS -359.5 ns
   * - Setup, func, tt
     - -0.077 ns
     - met
   * - Hold, both modes, every corner
     - ss -2.12, tt -1.27, ff -0.76 ns
     - met
   * - Clock-pin slew, port-register skew
     - 1,034 ps at tt; 1.65 ns at ss
     - met
   * - Router's markers
     - 36,323 (276,628 violations in the router)
     - 3,900
   * - Antennas
     - 1,118 nets
     - 697 nets
   * - LVS shorts; wire contacts with SRAM metal
     - 3,796; 62,796
     - 177; 452
   * - Slew at ss; capacitance at ss
     - 2,990 pins; 122 pins
     - 612 pins; 2 pins
   * - DRC (the kit's deck)
     - 80,445 markers
     - 1,463 markers in 10 rules (m4.1 592, m1.2 575, m2.2 115, m4.2 88, m3.2 53, and 40 in five more)

Power, IR drop (VDD 1.10%, VSS 1.17%), gate simulation (24 of 24), equivalence, RTL match,
structure, crossings, exceptions and the placement, grid and macro checks
passed. The worst setup path is a lane 1 product in the band above
``u_acc_mem_q0``, timed on the detoured route. The ``irq`` port's net is
one of those that global route sent round the die in kQ (Band congestion
and detours at global route record), and its 7 ns slew is the worst of the
electrical misses.

Not run or not done: repair after routing (Repair on the routed database:
the attempt), antenna repair, more detailed-route iterations, and the
project's own checks that ``scripts/signoff.sh`` runs after the sign-off
(hand-off views, clock report, region check, scan shift, four-state
simulation), which were still to come when the record was written.
