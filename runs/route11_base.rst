Route-11
========

Route-11 is a clean checkout of d477332, the commit that takes trial ld's
channel widths (accumulate channels 80 um, middle channel 304 um), run at 8
threads. Its floorplan, placement and tree databases are trial ld's, which
ran the same netlist and settings from the floorplan at 4 threads (ld's
results were copied into the checkout's build folder); from there it ran
global route with repair, and detailed routing.

Global route
------------

The route after the tree is ld's, repeated exactly, and it stayed clean
after repair::

    [INFO GRT-0096] Final congestion report:
    met1            348230        161658           46.42%             0 /  0 /  0
    met2            324743        137630           42.38%             0 /  0 /  0
    met3            268850        108412           40.32%             0 /  0 /  0
    met4            170921         29685           17.37%             0 /  0 /  0
    Total          1112744        437385           39.31%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 4097737 um
    Took 131 seconds: global_route ... -congestion_iterations 100 ...
    [INFO RSZ-0034] Found 308 slew violations.
    [INFO RSZ-0094] Found 627 endpoints with setup violations.
        final | ... | -0.697 | -339.9 | -55.8 | 260 | u_peak.term_high\[38\]$_DFFE_PP_/D
    [INFO RSZ-0032] Inserted 12 hold buffers.
    [INFO ANT-0002] Found 565 net violations.

.. list-table::
   :header-rows: 1

   * - 
     - Route-10 (old widths)
     - Route-11
   * - Overflow after the tree
     - 601
     - 0
   * - Wirelength
     - 4,549,156 um (kQ)
     - 4,097,737 um
   * - Setup at ss after repair
     - -3.292 ns, 501 endpoints
     - -0.697 ns, 260 endpoints
   * - Hold after repair
     - -0.077 ns
     - +0.081 ns
   * - Global-route step with repair
     - 1 hour 38 minutes
     - 20 minutes

The worst endpoint is again the peak tracker's threshold product, five
full adders deep, which placement estimates had shown on route-8. Antenna
repair was off in this commit: 565 nets broke the rule after global route.
It is on from commit 1a99abc.

A trial with more capacity held back on the lower layers (adjustments
0.4, 0.3, 0.15 and 0.1 on met1 to met4 against 0.2, 0.2, 0.1 and 0.1, trial
lf on ld's tree) overflowed 6,670 in the report after 35 congestion
iterations and was stopped, so the clean route has little margin in its
lower layers.

Detailed routing
----------------

Detailed routing ran without a bound on its iterations. It started from
fewer violations than route-10's bounded route did, fell at about the same
rate through the first three iterations, and then much faster:

.. list-table::
   :header-rows: 1

   * - Iteration
     - Route-10
     - Route-11
   * - 0
     - 57,777
     - 51,237
   * - 1
     - 36,702
     - 34,413
   * - 2
     - 33,868
     - 31,768
   * - 3
     - 9,964
     - 7,830
   * - 4
     - 3,900 (route-10's last)
     - 2,250
   * - 5 to 11
     - 
     - 1,246, 987, 938, 863, 826, 772, 748

The run was stopped in its thirteenth iteration for the landing, so
route-11 has no routed database. The count falls more slowly after the
fifth iteration (748 after the twelfth), and iterations 11 and 12 took 15
and 17 minutes.

The router's report after the tenth iteration (772 markers) was read by
type, layer and place:

.. list-table::
   :header-rows: 1

   * - Marker
     - Count
     - Where
   * - NS Metal, met4
     - 299
     - all at seven x positions, the SRAMs' pin edges (1,475.2, 2,692.4,
       65.3, 522.1, 3,148.7, 978.4 and 2,195.6 um)
   * - Metal Spacing, met4, with an SRAM
     - 240
     - SRAM pin edges
   * - Metal Spacing, met3, with an SRAM
     - 86
     - SRAM pin edges
   * - Short, met4 and met3, with an SRAM
     - 51
     - SRAM pin edges, for example ``u_grid_mem.macro_dout1[8]``
   * - Metal Spacing, met4, between nets
     - 70
     - not placed by this reading
   * - Short and spacing on met1 and met2, one short on met4
     - 26
     - not placed by this reading

So 676 of the 772 markers are where wires reach the SRAMs' met4 pins,
which stand 0.38 by 1.06 um at the macro's pin edge. The later iterations
work on these pin escapes, not on congestion. This led to the bound of
twelve iterations in e298def: the repair stage after routing rips up and
routes again every net on an SRAM pin.

Not done in this run: the repair stage after routing, the final report,
the GDS and the sign-off.
