Runs
====

One row per run that decided something. Timing is clk setup at ss 100 C
1.60 V with 5% derates, 10% on the SRAM and 0.35 ns uncertainty, from
``flow/place_report.tcl`` with placement parasitics and ideal clocks. No run
has reached clock-tree synthesis or routing yet, so hold, overflow and DRC
have not been measured. Area is the synthesized cell area without macros.

.. list-table::
   :header-rows: 1
   :widths: 10 14 16 10 10 8 8 8 8 14

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - outline trial
     - (placeholder netlist)
     - global placement
     - not judged
     - not judged
     - not run
     - not run
     - not run
     - 45,000
     - 229,194
   * - synth-1
     - first integration, LANES 4
     - synthesis
     - -2.58 (ideal)
     - -712.6
     - not run
     - not run
     - not run
     - 121,690
     - 641,899
   * - synth-abc
     - same RTL, default ABC
     - synthesis
     - -11.85 (ideal)
     - -3,698.7
     - not run
     - not run
     - not run
     - 73,696
     - 551,822
   * - place-2
     - f591a86, LANES 3
     - global placement
     - -1.560
     - -29.72
     - not run
     - not run
     - not run
     - 95,336
     - 518,295
   * - place-3
     - f1c61f0
     - global placement
     - +0.090
     - 0.00
     - not run
     - not run
     - not run
     - 99,240
     - 528,333
   * - place-4 base
     - f1c61f0, rows cut, no DPO
     - detailed placement
     - -8.170
     - -900.35
     - not run
     - not run
     - not run
     - 99,240
     - 528,333
   * - place-4 strip
     - as place-4
     - detailed placement
     - -1.550
     - -32.79
     - not run
     - not run
     - not run
     - 99,240
     - 528,333
   * - place-5 base
     - 1c8aa16
     - detailed placement
     - -1.320
     - -10.84
     - not run
     - not run
     - not run
     - 99,240
     - 528,333
   * - place-5 strip
     - 1c8aa16
     - detailed placement
     - -1.040
     - -9.94
     - not run
     - not run
     - not run
     - 99,240
     - 528,333

The records beside this table are Outline trial through global placement,
SRAM power grid in the turned orientation, First synthesis and the choice of
LANES, Placement timing at the slow corner, and Legalization and routability
mode.

place-5
-------

Both outlines legalized with routability mode off. The place report printed
for the base outline::

    place_report: clk setup WNS -1.320 ns, TNS -10.84 ns, 12 of 10018 endpoints failing
    place_report: hclk setup WNS 5.280 ns, TNS 0.00 ns, 0 of 300 endpoints failing
    place_report: 7 macros legal, supplies connected

and for the revised outline::

    place_report: clk setup WNS -1.040 ns, TNS -9.94 ns, 21 of 10018 endpoints failing

The failing endpoints are lane product registers, as in place-2, now with
their logic stretched along the band. ``scripts/check_floorplan.py`` passed on
both legalized databases:

======================  ===========  ===========
region density          base         revised
======================  ===========  ===========
west end                33.4%        61.6%
gather channel          53.4%        59.0%
group channel           51.5%        59.8%
accumulator channels    44.5%        58.6%
north band              49.7%        55.2%
east end                34.8%        61.8%
placed utilization      47.9%        56.8%
cells in a keep-out     0            0
scan chains             4 x 1,145    4 x 1,145
======================  ===========  ===========

Each outline has four chains of 1,144 or 1,145 flops, and one lockup latch
ahead of the hclk flops. Placed utilization includes scan, repair buffers and taps over the area that
macros and halos leave free; the outline was sized for 40.8% and 46.9%. The
goal of -0.63 ns at placement is not met, and global-route congestion of the
band has not been judged.
