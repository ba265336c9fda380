Repair on the routed database
=============================

The timing targets call for a repair stage after detailed routing, with
parasitics extracted from the routed wires. ``flow/eco.tcl`` is that stage.
It runs as the hook before the filler cells, on ``5_2_route.odb``, and
writes ``5_2_eco.odb``:

- extraction with the platform's rules, placement estimates for the nets
  that repair changes, and the extracted parasitics for every other net
- ``repair_design`` (slew and capacitance, 10% margins) and
  ``repair_timing -hold`` inside an incremental global route
- legalization of new and resized cells only, every other cell locked
- removal of the wires of every net whose cells are new, removed, resized,
  moved or have swapped pins, and of every net on an SRAM signal pin
- ``global_route -end_incremental``, then detailed routing bounded to
  ``NPRACH_ECO_ROUTE_ITERATIONS`` (9, that is ten iterations)

An earlier attempt on the flow's example design stopped in every form with
RSZ-0074 or a segmentation fault, and was not kept in the flow. This time
the stage was built on route-10's routed database (``5_2_route.odb`` of
route-9's clean checkout), in trial variants eco-1 and eco-2 and then as
route-10e, which continues route-10 from its routed database through the
stage, the final report and the sign-off.

What stopped it, and the fixes
------------------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Stop
     - Cause and fix
   * - eco-1
     - ``[ERROR GRT-0029] Pin place14543/X does not have geometries below
       the max routing layer (met4)``
     - the fill step sets no dont-use list, and repair had resized the
       buffer to ``sky130_fd_sc_hd__probe_p_8``. The stage sets
       ``DONT_USE_CELLS`` itself.
   * - eco-1
     - ``[ERROR DRT-1010] Unsupported non-orthogonal wire`` on 100 nets that
       repair had not touched
     - extraction rewrites every net's wires as ordered paths (the wire of
       ``net15788`` before and after ``extract_parasitics``), which the
       router reads with a bend inside a path. The incremental global route
       alone leaves them as they are. Each net's wires are kept as its
       global wire before extraction and put back before detailed routing.
   * - route-10e, first attempt
     - ``[ERROR DRT-1231] Pin u_acc_mem_i0.u_macro/dout0[20] does not have
       access point``, in the third iteration
     - the router computes no access points for SRAM pins whose nets keep
       their wires, and cannot reconnect such a net once it rips it up.
       Every net on an SRAM signal pin is routed again.
   * - eco-1
     - ``[ERROR GRT-0703] No segment was found in the routing that connects
       to the pin position``, at the start of setup repair, with placement
       estimates
     - the same with ``-skip_buffering -skip_gate_cloning`` (eco-2). Setup
       repair stays at global route; without placement estimates it ran
       (below) but sized for no wire.

Route-10e
---------

Route-10e ran the stage as committed at e408d52: without placement
estimates and with setup repair. The flow's extraction read, before and
after:

.. code-block:: text

    eco: before repair
    worst slack max -3.235
    worst slack min -0.015
    tns max -253.904
    [INFO RSZ-0034] Found 417 slew violations.
    [INFO RSZ-0038] Inserted 52 buffers in 248 nets.
    [INFO RSZ-0051] Resized 246 instances: 246 up, 0 up match, 0 down, 0 VT
    [INFO RSZ-0032] Inserted 9 hold buffers.
    eco: 2224 nets touched by repair, wires cleared on 2117
    [INFO DRT-0199]   Number of violations = 21340.   (iteration 0)
    [INFO DRT-0199]   Number of violations = 1870.    (iteration 9)
    eco: after repair
    worst slack max -9.276
    worst slack min 0.080
    tns max -1341.088

Hold was repaired, and the router's markers fell from route-10's 3,900 to
1,870. Setup fell to -9.28 ns: repair had no wire estimate for the nets it
changed (EST-0027), so it drove a 0.38 pF net from the ingest's read
pointer with a ``clkbuf_1`` (``wire17979``, 6.9 ns of slew, 5.1 ns of
delay). The stage now gives those nets placement estimates (commit
f5e20f2), which ran through repair and the incremental route in eco-2.

Route-10e's sign-off (``signoff run --record``, 56 minutes beside other
runs) read ``SIGNOFF OPEN nprach (not signed off): 23 passed; open:
routing, antenna, drc, lvs, slack, electrical``. Against route-10, the same
layout before the stage:

.. list-table::
   :header-rows: 1

   * - Check
     - Route-10
     - Route-10e
   * - Setup at ss, func
     - -3.641 ns, 343 endpoints
     - -10.018 ns, 491 endpoints, TNS -1,543 ns
   * - Setup at tt, hold
     - met
     - met
   * - Slew at ss
     - 612 pins, worst ``irq`` 7.022 ns
     - 336 pins, worst ``wire17978/A`` 7.196 ns
   * - Capacitance at ss
     - 2 pins
     - 26 pins, worst ``wire17979/X`` 391 fF
   * - Router's markers
     - 3,900 (flow); shorts 544
     - 1,870 (flow); shorts 135
   * - DRC (kit's deck)
     - 1,463 in 10 rules
     - 2,096 in 9 rules, 1,003 of them m3.6
   * - LVS
     - 177 shorts, 452 wire contacts with SRAM metal
     - 20 shorts, 688
   * - Antennas
     - 697 nets
     - 698 nets

The stage took out most of the shorts and half the slew misses, and
repaired hold, but its buffers for no wire made setup and capacitance
worse. The 1,003 met3 minimum-area markers (m3.6, and 1,006 in the router's
check) are new: the stage extracted again after its detailed route, and
extraction drops the router's patches from the wires, as the sign-off's
note says. The stage no longer extracts after routing (commit 085f472).

On route-10e's final database the project's clock report (clock-tree
slew at most 0.374 ns at ss), region check and scan-shift simulation
passed, and the hand-off read-back passed 19 of 22 checks, failing as
route-10 did on the hold at ``ahb_hrdata``.

eco-2 ran the stage with placement estimates and without setup repair on
the same routed database (at a lower priority beside the other runs):
repair_design found 412 slew violations, resized 324 cells and inserted
50 buffers, hold repair inserted 10 buffers, and 1,866 nets were routed
again. Its detailed route fell from 16,557 to 1,455 violations in ten
iterations. The flow's extraction then read (the stage as at f5e20f2,
which still extracted after routing):

.. code-block:: text

    eco: before repair
    worst slack max -3.235
    worst slack min -0.015
    tns max -253.904
    eco: after repair
    worst slack max -3.864
    worst slack min 0.080
    tns max -344.529

Hold is met, and the pins over a slew, capacitance or fanout limit fell
from 495 to 134 (``5_2_eco_before_checks.rpt`` and
``5_2_eco_after_checks.rpt``), worst ``irq`` at 5.30 ns. Setup lost
0.63 ns. The stage does not repair setup, and the routes of the nets that
it routed again were not compared with their earlier ones. eco-2 had no
sign-off run.

Trial eco-3: setup repair outside the incremental route
-------------------------------------------------------

eco-3 ran a copy of the stage on the same routed database of route-10, at
4 threads, with one change: repair_design, setup repair (margin 0) and
hold repair ran before any incremental global route was opened, and the
cleared nets then got guides from a global route of the whole block
(``-congestion_iterations 100 -allow_congestion``). The copy extracted
once more after its detailed route, for this measurement only. Its log:

.. code-block:: text

    eco: before repair
    worst slack max -3.235
    worst slack min -0.015
    tns max -253.904
    [INFO RSZ-0034] Found 412 slew violations.
    [INFO RSZ-0038] Inserted 50 buffers in 246 nets.
    eco: after repair_design
    worst slack max -3.381
    [INFO RSZ-0094] Found 274 endpoints with setup violations.
    [INFO RSZ-0040] Inserted 34 buffers.
    [INFO RSZ-0051] Resized 91 instances: 91 up, 0 up match, 0 down, 0 VT
    [WARNING RSZ-0062] Unable to repair all setup violations.
    eco: after setup repair
    worst slack max -1.250
    tns max -48.536
    [INFO RSZ-0032] Inserted 10 hold buffers.
    eco: 2570 nets touched by repair or on SRAM pins, wires cleared on 2353
    [INFO DRT-0199]   Number of violations = 22251.   (iteration 0)
    [INFO DRT-0199]   Number of violations = 2116.    (iteration 8)
    eco: after route, extracted
    worst slack max -4.968
    worst slack min 0.078
    tns max -607.613

Setup repair ran outside the incremental route, with no GRT-0703, and
placement estimates gave -1.25 ns; after routing the extracted slack was
-4.97 ns, worse than eco-2's -3.86 ns, and the router left 2,116 markers
against eco-2's 1,455. The worst path (sta on the extracted parasitics,
``g_lane[1].u_lane.twiddle_sine[2]`` to ``product_is_low[31]``) passes
``place10368``, a ``buf_12`` whose net carries 1.003 pF after routing and
gives the next ``a21oi_1`` 4.26 ns. The stage routed that net again: its
extracted capacitance was 0.165 pF before the stage and 0.997 pF after
(the two parasitics files), on a database whose global route overflowed
601 (the old channel widths). So setup repair with placement estimates does not
hold after routing on this database, and the stage keeps hold repair only;
it was not tried on a clean global route.

Route-12 and route-12b
----------------------

On route-12's clean global route the stage (as at e298def) read -0.648 ns
before repair and the sign-off -4.013 ns after it: its incremental route
sent rerouted nets round the die, because the nets that keep their wires
fill the band at the capacity that the first route's adjustments leave.
Route-12b ran the stage again with that capacity released
(``NPRACH_ECO_LAYER_ADJUSTMENT``, 4f5bf2d) and read -1.426 ns, with one net
routed into an SRAM. The figures are in the Route-12 record.
