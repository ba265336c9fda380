Route-14
========

Route-14 is a clean checkout of ceecf52's tree (the kit's SRAM obstructions
again, the repair stage of 4f5bf2d, the four-state simulation of the final
netlist) running ``make signoff FLOW_CORES=14`` from synthesis to the end of
the project's checks, with nothing beside it. It is the first full
sign-off of the repair stage of 4f5bf2d, which route-12b had tried only on
route-12's routed database with five checks. ``route14_base.png`` is its
layout.

Flow
----

Synthesis (53,407 cells), placement and the tree were those of route-13.
Global route repeated route-12's: capacity 1,112,744, no overflow, setup
-0.697 ns at 260 endpoints after repair, hold +0.081 ns, antenna repair
leaving no net. Detailed routing (1 hour 17 minutes at 14 threads) gave
route-12's counts at every iteration, 54,669 after the first and 753
after the twelfth. The repair stage (18 minutes) then gave route-12b's
counts, ending at 789 after ten iterations::

    14289 4058 3495 1441 955 874 813 806 791 789

From the checkout to the GDS took 2 hours 14 minutes, the sign-off 23 minutes and the project's checks after it 15 minutes.

Sign-off
--------

``signoff run --record`` read::

    SIGNOFF FAIL nprach (not signed off): 23 passed; failed: lvs; open: routing, antenna, drc, slack, electrical; not applicable: lock, frozen, rebuilt, levels, record

Against route-12 (e298def's repair stage):

.. list-table::
   :header-rows: 1

   * - Check
     - Route-12
     - Route-14
   * - Setup at ss, func
     - -4.013 ns, 290 endpoints, TNS -81.9 ns
     - -1.426 ns, 176 endpoints, TNS -34.9 ns
   * - Worst path
     - ``g_lane[1].u_lane.product_first`` to ``sum_q[40]``
     - the same
   * - Hold, both modes, every corner
     - +0.083 ns
     - +0.083 ns
   * - Slew misses at ss, tt, ff
     - 466, 113, 54
     - 388, 81, 45 (worst ``ANTENNA_577/DIODE`` 4.858 ns at ss)
   * - Capacitance misses at ss, tt
     - 13, 6
     - 7, 1 (worst ``place15275/X`` 756.5 fF)
   * - Router markers in the sign-off's rules
     - 718
     - 762: NS Metal met4 296, Metal Spacing met4 332 and met3 55, Short
       met4 49, met3 19, met2 5 and met1 6
   * - Router shorts
     - 1
     - 2, VSS and VDD to ``net15331`` on met3
   * - Antenna
     - 113 nets
     - 100 nets (worst ratio 796 on met3)
   * - DRC
     - 650 (m4.1 596, m4.2 53, m1.2 1)
     - 649 (m4.1 592, m4.2 56, m3.2 1)
   * - LVS
     - 1 short, no SRAM contact
     - 1 short, VDD with VSS through ``net15331``; 8 wires touching
       ``u_acc_mem_q0``'s inner met1
   * - Power
     - 119.3 mW
     - 119.2 mW

These are route-12b's figures for the five checks that it ran. ``net15331``
(to ``g_lane[2].u_lane.chain_out_i[18]``) is the net that the repair
stage's incremental route, now free to use the held-back capacity at the
macros' edges, sends into ``u_acc_mem_q0`` between x 1,477 and 1,534 um
(Route-12 record, route-12b). The LVS failure is that net: the pending
list named route-12's short, not this one. With signoff/pending carrying
route-14's figures, ``signoff run --only lvs,routing`` on this layout read
OPEN for both (12 minutes). Every other check passed:
bench, coverage, mutants, equivalence, RTL match, structure, crossings,
gate simulation, clocks, corners, exceptions, constraints, placement,
macros, the power grid, IR drop (1.24%) and power. ``runs/signoff.csv``
holds the figures that this run recorded.

Project checks
--------------

``scripts/signoff.sh base`` ended ``signoff (base): 6 passed, 3 failed``
(sign-off, hand-off read-back, four-state simulation of the final
netlist):

- Hand-off views written and read back: 19 of 22. The timing views' hold
  at the 16 ``ahb_hrdata`` outputs is optimistic by 1.983 ns at ss,
  1.050 ns at tt and 0.654 ns at ff (route-12: 1.992, 1.053, 0.651).
- Clock report: PASS, tree slew at most 0.356 ns (ss), clk insertion 5.18
  to 6.19 ns and hclk 2.54 to 2.96 ns at ss.
- Region check: PASS. Scan shift of the final netlist: 4 chains of 1,443
  or 1,444 flops pass.
- Four-state reset simulation of the RTL: PASS.
- Four-state reset simulation of the final netlist (``make xsim-final``),
  the first on a routed netlist: FAIL in all four runs, ``scan_out``
  unknown from reset on (429, 428, 432 and 424 samples, as on route-13's
  placed netlist); the other six outputs are known throughout. The planted
  netlist fault, applied to this netlist, adds ``m_axis_tvalid`` in every
  run.
