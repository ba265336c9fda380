Clock tree and global route
===========================

The place-5 database of the base outline (commit 1c8aa16 netlist, tie cells
padded before legalization) was taken through the clock tree and global route
with the project's hooks (``flow/cts_pre.tcl``, ``flow/cts_post.tcl``,
``flow/grt_pre.tcl``, ``flow/grt_post.tcl``). No run has reached detailed
routing: global route overflowed every time, so the rule of starting detailed
routing only without overflow held it back.

cts-1: the tree and repair
--------------------------

The tree builder ran with its stock arguments, the SRAM clock pins taken off
the clock nets beforehand. After the tree the constraints were read again
with the tree built, and ``repair_timing`` worked at both corners::

    [INFO RSZ-0094] Found 71 endpoints with setup violations.
        final |       0 |      15 |        0 |      0 |     0 |    +0.0% |    0.133 | ...
    [INFO RSZ-0046] Found 1058 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1158 hold buffers.
    worst slack max -0.07
    worst slack min 0.06

The placed design's -1.32 ns (place-5) is repaired with 15 resized cells, so
the lane products are no longer the limit. The tree itself is the weak part:

- Insertion delay at ss with placement parasitics is 5.5 to 8.3 ns on clk,
  and the gated branches arrive up to 3.6 ns after their clock gates.
- Each SRAM clock pin hangs on the nearest register leaf, but the nearest
  leaf is 82 to 954 um away, so the pins arrive up to 2.7 ns after the
  earliest flops.
- The root wires run 1.5 to 2 mm from the clock pins at the channel mouth to
  the tree's roots, driven by the port's buf_2: ``flow/clock_report.tcl``
  measured 2.09 ns of slew at ``clkbuf_0_hclk/A`` at the typical corner and
  1,009 clock pins over 150 ps (this was its failing input). Buffering the
  root wires with ``repair_clock_nets -max_wire_length 300`` cured the slew
  but shifted the latencies, left a hold miss of -2.32 ns on a scan path and
  stopped legalization (DPL-0036), so it was taken out again.

A trunk of our own (buffers at the channel mouth and at the band, the tree
built from there) made it worse in a trial outside the flow: 9.2 to 14.4 ns.

grt-1 and grt-2: overflow
-------------------------

=========================  ============  ============
figure                     grt-1         grt-2
=========================  ============  ============
adjustment met1/2/3/4      .45/.35/.1/.1 .2/.2/.1/.1
capacity (gcell tracks)    993,110       1,194,598
demand                     783,842       776,230
usage                      78.9%         65.0%
overflow                   75,517        36,011
wire length (mm)           7,924         7,597
=========================  ============  ============

::

    [INFO GRT-0096] Final congestion report:
    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    met1            395019        309737           78.41%             7 /  1 / 20896
    met2            337760        244189           72.30%             1 /  8 / 9728
    met3            282138        164992           58.48%             5 /  1 / 3981
    met4            179681         57312           31.90%             1 /  4 / 1406
    Total          1194598        776230           64.98%            14 / 14 / 36011
    [ERROR GRT-0116] Global routing finished with congestion.

The picture (``grt1_base_congestion.png``, drawn by
``scripts/congestion_map.py`` from the congestion report) shows where: the
overflow lies over the macros, not in the band or the channels. In grt-2,
21,195 of the 24,433 overflow units in the report lie on gcells of zero
capacity. The SRAM blocks 99.5% of met1 and met2 and 97% of met3 and met4, so
the row of macros is a wall on every signal layer.

The nets that cross it were counted on the clock-tree database: 895 nets have
pins below the band in two or more columns between macros. 710 of them are
driven by buffers, mostly repair buffers from placement (``place*``). Repair
puts them on the straight line between driver and loads, in the channel at
the same height, so a long net that should climb to the band is cut into
segments that each cross a macro.

Trial: lifting the buffers. A hook moved every signal buffer below the band
that connects to another column up into the band at the same x, before
legalization and again after repair (run lift, same netlist). It moved 1,033
buffers and left 356 crossing nets, mostly logic cells, but the detours
through the channels cost more than they saved::

    met2            337760        328152           97.16%             1 /  9 / 51037
    Total          1194810        968382           81.05%            17 / 16 / 94537

Demand rose by a quarter (wire length 9,584 mm), the channels' vertical
tracks filled, and the buffers lifted after repair took clk from -0.31 to
-7.34 ns. On the next netlist the same hook at legalization alone left clk at
-6.12 ns after placement. The hook was taken out of the flow.

Not done yet: detailed routing, antennas, fill, GDS and every sign-off check
that needs them.
