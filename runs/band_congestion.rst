Band congestion and detours at global route
===========================================

Route-9 and trial kQ overflowed only 601 at global route, yet setup fell
from -0.58 ns after the tree to -4.609 ns at the start of repair at global
route. We read kQ's guides (``route.guide``) and its global-route
parasitics to find where the time goes.

Detours
-------

With the slow corner and the global route's own parasitics, the worst path
of kQ runs from ``u_ingest.read_pointer`` to ``u_ingest.rep[0]``. Two of
its nets carry most of the delay::

    place13459/X (buf_12)  fanout 7  0.923 pF  slew at the load 3.862 ns  wire 1.973 ns
    place12605/X (buf_12)  fanout 6  0.887 pF  slew at the load 3.248 ns  wire 1.714 ns

The pins of the first lie between x 1,124 and 1,935 um in the band, but its
guide runs 4,162 um on met1 and 2,313 um on met2, down the west end channel
and back through the south channel. ``scripts/grt_detours.py`` counts such
nets on the whole database:

.. code-block:: text

    grt_detours: 70621 nets, 504 with a guide more than 100 um beyond their pins, 153 more than 300 um
    grt_detours: by the x of the pins' centre (um, 200 um bins): 200: 23, 400: 2, 600: 8, 800: 2,
      1000: 34, 1200: 40, 1400: 54, 1600: 140, 1800: 62, 2000: 8, 2200: 41, 2400: 30, 2800: 29, ...
    grt_detours: net12467    1444 um beyond, guide 8763 um, pins' half perimeter 483 um

So the router reaches 601 by sending some 500 nets round the die, and 140
of the worst start in the band above ``u_acc_mem_q0`` (x 1,455 to
1,872 um). That is where the congestion report puts nearly all of what
remains: gcells in the band just above the macro's north-east corner at a
capacity of 14 to 20 with one track too many, and single nets across the
macro itself, where met1 to met4 have no capacity.

Cause
-----

The band is 225 um tall, and only met1 and met3 run east-west in it
(Specification, Floorplan). ``flow/band_cuts.tcl`` counts 677 nets whose
pins lie on both sides of the line through the middle of
``u_acc_mem_q0``, against 344 to 433 at every other macro. Labelling each
cell by the unit of the first register it drives, 417 of the 633 nets with
pins on both sides are internal to lanes 1 and 2:

.. list-table::
   :header-rows: 1

   * - Unit of the driver and the sinks
     - Nets across x = 1,663 um
   * - ``g_lane[1].u_lane``
     - 253
   * - ``g_lane[2].u_lane``
     - 164
   * - ``u_gather``
     - 49
   * - ``u_acc_mem_q0`` interface
     - 33
   * - ``u_search``
     - 32
   * - ``g_lane[0].u_lane``
     - 28
   * - ``u_cdc``
     - 23
   * - others
     - 51

Lane 0 fills the middle channel, and lanes 1 and 2 lie one above the other
in the band from x 1,196 to 2,458 um, next to the search that feeds and
reads them. A lane is about 11,000 cells, so the two lanes take half of the
band's length there, and their own wiring uses most of its east-west tracks
over ``u_acc_mem_q0``. The band's cell density in 200 um bins is highest
there (0.56 from x 1,400 to 2,000 um), while the bins from x 0 to 600 um
hold 0.10 to 0.39.

Trials
------

All start from kQ's floorplan and netlist (commit 3bbd196 settings, 53,407
cells) and run to global route after the tree without repair, at 4 or 3
threads. For a trial that was stopped, the figure is the overflow summed
over the congestion report written after that many iterations.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - After the tree
     - Legalized HPWL
     - Global route
   * - kQ
     - (reference)
     - -0.58 ns
     - 2,372,550 um
     - 601; 575 in the report after 45 iterations, 606 after 55
   * - kW
     - ``PLACE_DENSITY`` 0.48
     - -0.39 ns
     - 2,710,605 um
     - stopped; 3,587 after 55
   * - kX
     - ``PLACE_DENSITY`` 0.44
     - -0.25 ns
     - 2,765,495 um
     - stopped; 1,968 after 45
   * - la
     - ``GPL_TIMING_DRIVEN`` 0
     - -0.30 ns
     - 2,526,068 um
     - stopped; 4,898 after 20 (kQ: 645)
   * - kY
     - ``global_route -use_cugr``
     - (kQ's tree)
     - (kQ's)
     - 83,417 wire overflow, 42,515 nets with overflow
   * - kZ
     - ``-critical_nets_percentage 10``
     - (kQ's tree)
     - (kQ's)
     - stopped; as kQ at every report up to 45

A lower density flattened the band (0.43 to 0.51 in every bin) but spread
the lanes along it: the nets across ``u_acc_mem_q0`` rose from 677 to 764
(kW) and 756 (kX), HPWL by 14% and 17%, and global route was several times
worse. Without timing-driven weights, global placement took 82 seconds
against 27 minutes, but it ended at an overflow of 0.22 after reverting a
divergence (GPL-0999), with 6% more HPWL, and global route was seven times
worse after 20 iterations, so the weights stay. CUGR, the installed OpenROAD's other global router, ran its three
stages in 25 seconds without the congestion iterations and left some
42,000 nets overflowing. The critical-net share changed nothing in the
route.

Not done
--------

Lane logic in the channels, where no through traffic competes with it,
would relieve the band, but the die has 704 um of channel width in all and
a lane needs about 230 um of a 741 um channel. That is a change of the
floorplan in the Specification, not of a setting.

East-west demand along the band
-------------------------------

To see how much of the band's capacity the route uses, and where, we
counted in kQ's guides the met1 and met3 guide boxes that run east-west
through each gcell column (``route.guide``, gcells of 6.9 um), in the band
above the macros, in the south channel below them and in the macro row.
Averaged over 200 um of x:

.. list-table::
   :header-rows: 1

   * - x (um)
     - Band
     - South channel
   * - 0
     - 141
     - 80
   * - 386
     - 361
     - 69
   * - 773
     - 550
     - 48
   * - 1,159
     - 638
     - 73
   * - 1,352
     - 741
     - 130
   * - 1,546
     - 728
     - 141
   * - 1,739
     - 771
     - 127
   * - 1,932
     - 618
     - 34
   * - 2,318
     - 516
     - 45
   * - 2,705
     - 474
     - 11
   * - 3,091
     - 637
     - 7
   * - 3,478
     - 316
     - 0

The band's 225 um carry about 750 east-west guides in a column, and the
route fills them from x 1,350 to 1,930 um, where it also sends some 130
nets through the south channel. Elsewhere the band is 60 to 85% full, and
its west end less than half.

Lanes side by side, and a lower density over the peak
-----------------------------------------------------

Two ideas follow from the table. Lanes 1 and 2 could each take a full-height
stretch of the band instead of lying one above the other, and logic could
be pushed out of the stretch from x 1,300 to 1,930 um towards the band's
emptier parts.

The first was measured without routing. On kQ's global placement we moved
the two lanes' band cells onto side-by-side stretches of their joint span,
keeping each cell's rank in x and in y, and legalized. The nets across the
middle of ``u_acc_mem_q0`` fell only from 672 to 634, and those across
``u_acc_mem_i0`` rose from 340 to 488, with 10% more HPWL. A map that
keeps the cells' order only rescales each lane's wiring, and a lane's nets
per unit of band length stay the same when it is squeezed in x. So the
move was not tried further, and the script is not kept.

The second is ``flow/band_density.tcl`` (``NPRACH_BAND_DENSITY``), which
lays partial placement blockages over given stretches of the band for
global placement only. The installed global placer counts a partial
blockage as fixed area in proportion to its blocked share (a 30% blockage
over 700 x 216.5 um added 44,092 um2 of fixed area). Trials lb and lc ran
kQ's floorplan and netlist from global placement through the tree to global
route, without repair, at 4 threads, as the trials above:

.. list-table::
   :header-rows: 1

   * - Trial
     - Band x 1,300 to 1,930 um
     - After the tree
     - Legalized HPWL
     - Global route
   * - kQ
     - open
     - -0.58 ns
     - 2,406,399 um
     - 601 (met1 344, met2 154, met3 78, met4 25)
   * - lb
     - 75% of the area left to cells
     - -0.27 ns
     - 2,437,934 um
     - 2,049 (met1 1,031, met2 777, met3 205, met4 36)
   * - lc
     - 60%
     - not read
     - 4,432,299 um
     - stopped; 115,583 in the report after 5 iterations (kQ: 2,826)

lb led kQ in the first ten congestion iterations (984 against 1,123 after
10) and then fell behind (2,916 against 470 after 40). lc's global
placement ended with nearly twice kQ's wirelength, and its route was
hopeless. Lowering the density over the peak moves the lanes' wiring
along the band with them, as the lower global densities of kW and kX did,
so it stays off.

Nets across the macro row
-------------------------

``scripts/cut_nets.py --macro-row`` counts 397 nets of kQ's tree database
with pins below the macros' top on both sides of a macro. Each must climb a
channel to the band, cross over, and come down again, or be routed across
the macro, where the congestion map shows its last overflow. By macro and by
the units of their cells:

.. list-table::
   :header-rows: 1

   * - Macro crossed
     - Nets
     - Largest shares
   * - ``u_acc_mem_q0``
     - 133
     - accumulate 43, gather 30, lane 0 28, search 16
   * - ``u_acc_mem_i1``
     - 96
     - accumulate 51, lane 0 28, gather 12
   * - ``u_group_mem0``
     - 73
     - memory interface 52, with the gather 14
   * - ``u_acc_mem_q1``, ``u_acc_mem_i0``, ``u_group_mem1``, ``u_grid_mem``
     - 36, 35, 25, 4
     - accumulate with lane 0, memory interface

The two macros beside the middle channel carry most of them, and the
largest share is the accumulate's own nets. Each accumulate channel
(60 um between ``u_acc_mem_i0`` and ``u_acc_mem_q0``, and between
``u_acc_mem_i1`` and ``u_acc_mem_q1``) leaves 40 um to placement between
the halos, about 27,000 um2, and the registers at both memories' port 0
pins take part of it. Only ``u_accum.g_memory[0]`` sits in its channel
(median register x 1,430 um). The pipelines of memories 1 to 3 lie in
the middle channel (median x 1,947, 2,148 and 2,169 um), across
``u_acc_mem_q0`` or ``u_acc_mem_i1`` from their port 0 registers, and the
gather's product bus follows them there. Lane 0 reads the port 1 registers
of ``u_acc_mem_i0`` (facing the gather channel) and ``u_acc_mem_q1``
(facing the grid channel), which no arrangement of this row brings beside
the middle channel.

Wider accumulate channels
-------------------------

So the accumulate channels are widened at the middle channel's expense,
which keeps the row's length and the die. Trials ld and le ran kQ's
netlist from the floorplan through the tree to global route, without
repair, at 4 threads, with ``NPRACH_MACRO_GAPS`` changed:

.. list-table::
   :header-rows: 1

   * - Trial
     - Accumulate channels, middle channel
     - After the tree
     - Legalized HPWL
     - Global route
   * - kQ
     - 60, 344 um
     - -0.58 ns
     - 2,406,399 um
     - 601
   * - ld
     - 80, 304 um
     - -0.19 ns, TNS -0.51 ns
     - 2,390,241 um
     - 0 after 15 congestion iterations (1,225 after 5, 47 after 10), 160 s
       against kQ's 974 s; 4,097,737 um of wire against 4,549,156
   * - le
     - 100, 264 um
     - -0.46 ns, TNS -0.97 ns
     - 2,416,978 um
     - stopped once ld had finished; 464 in the report after 40 (2,424 after 5)

ld is the first global route of the base outline without overflow, and the
flow takes its widths (commit d477332). ``ld_units.png`` (drawn by
``scripts/unit_map.py`` from ld's tree database) shows where each unit
lies: the accumulate logic in black, in both accumulate channels, with
most of the second pair's pipeline registers in the middle channel, lane
0 in the middle channel, lanes 1 and 2 in the band above the accumulator
memories, still partly one above the other. In ld the pipelines of
``u_acc_mem_i0`` and ``u_acc_mem_q0`` sit in their channel (median register
x 1,433 and 1,435 um), but those of ``u_acc_mem_i1`` and ``u_acc_mem_q1``
still lie mostly in the middle channel (2,154 and 2,168 um), and the nets
across the macro row did not fall (141 across ``u_acc_mem_q0`` and 121
across ``u_acc_mem_i1``). le, with wider channels still, routed worse
than ld. So the cause of ld's clean route is not established beyond the
first channel's pair, and part of the gap to kQ may be the variation
between trials that the route-7 trials showed. Route-11 repeats ld's
global route with repair at the flow's settings.
