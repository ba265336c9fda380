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

cts-5: a buffer at each clock pin
---------------------------------

``flow/cts_post.tcl`` now puts a ``clkbuf_16`` beside each clock pin after the
tree, so the root wires are driven by it and not by the port's driver. On the
place-6 database (commit d393a03) the clock report with placement
parasitics at the typical corner printed::

    clock_report: func typical clk insertion 2.170 to 3.680 ns, latency skew 1.510 ns, setup skew 2.260 ns, hold skew -1.490 ns
    clock_report: func typical hclk insertion 1.720 to 2.140 ns, latency skew 0.420 ns, setup skew 1.580 ns, hold skew 0.720 ns
    clock_report: func typical clock-tree slew worst 0.603 ns at clkbuf_leaf_7_clk_regs/A over 7038 pins

against 2.09 ns of worst slew and 3.12 to 4.68 ns of clk insertion before.
After repair clk misses by 0.31 ns at a clock gate's enable (TNS -0.51 ns),
hold meets, and legalization passes. Sign-off's own limit of 150 ps at the
clock pins is not met yet: leaf buffers still see 0.6 ns.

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

grt-4: the next netlist
-----------------------

The enable flops now get scan twins and ``m_axis_tlast`` is reset, and the
new netlist has 92,675 cells and 508,101 um2 (commit 8f29058). Its outline is
3,620.2 x 965.6 um. After legalization (place-6) clk meets with +0.78 ns and
no failing endpoint, and the floorplan check passes. After the tree and
repair, setup misses by 0.49 ns at a clock gate's enable and hold meets.
Global route overflows again: 54,612 in all, 29,437 of it on met1.

Trial: fenced channels
----------------------

Each narrow channel (the group channel and the four between accumulator and
grid memories) was made an exclusive region for the capture registers at the
read pins that face it, so that no other logic sits below the band between
two macros (run fence, ``PLACE_DENSITY`` 0.62). Timing after the tree and
repair was clean (setup +0.11 ns, hold +0.08 ns), but global route did not
improve: overflow 63,766, 27,320 of the reported units over the macros. The
fences were taken out again.

Trial: adder cells in synthesis
-------------------------------

With the platform's adder map (full and half adder cells) the netlist has
50,315 cells and 427,304 um2, against 92,675 and 508,101 with the flow's
settings. Timed without wires it meets on the lanes (+1.45 ns) and misses by
5.15 ns only on the report FIFO's enable fan-out. The outline shrinks to
3,620.2 x 911.2 um, a band 198 um tall. The global placer's timing-driven mode
reported -9 ns, and legalization failed (DPL-0036) on repair buffers left
inside the macros. Not pursued.

The cause: the band is too thin
-------------------------------

Counting the nets whose pins lie on both sides of a vertical line through
the placed design (run fence, after the tree):

==========  ==================
x (um)      nets across
==========  ==================
600         783
1,100       1,570
1,400       1,068
1,800       1,134
2,300       962
2,800       466
3,300       397
==========  ==================

At x = 1,800 um the 1,134 nets come from 984 different drivers, mostly the
lanes' own twiddle, phase and product registers; repair buffers drive 729 of
the segments but do not multiply the count. The band is 252 um tall (from the halo above the macros to the core edge). With
met1 at about half its tracks (pin access) and met3 at 90%, it offers about
2.5 east-west tracks per um, some 630 tracks, and no signal layer passes over
the macros. The plan counted about 150 nets across the band's middle for a
38,000-cell design; this design has 92,675 cells, and the logic in the band
cannot be laid out along a 3.6 mm strip of that height without its own nets
crossing each cut in these numbers. A routable layout needs either a band
about twice as tall (a lower starting utilization than the specification's
41%) or a much smaller design (fewer and narrower products in each lane). Both
change the specification or the architecture and are open.

Trial: a taller band
--------------------

To test that reading, the same netlist was placed with the outline sized for
25% instead of 41% (run util25, not a candidate for hand-off: the
specification asks for 41%). The core becomes 3,620.2 x 1,196.8 um, a band
of about 483 um. Timing after the tree and repair meets (setup +0.07 ns, hold
+0.08 ns), and global route falls from 54,612 to 8,804 overflow::

    met1            589544        227499           38.59%             3 /  1 / 5614
    met2            499456        170628           34.16%             1 /  4 / 2426
    Total          1777993        508705           28.61%             7 /  8 / 8804

The band itself is now clean (``grt_util25_congestion.png``). 8,347 of the 8,689 reported units lie over the
macros, on nets between channels (repair buffers and the port-1 read data
of ``u_acc_mem_i1`` on their way to the lanes) and on clock-tree branches
that the tree builder draws across the macros. So even a band nearly twice
as tall leaves the crossings to be removed by placement or by the tree.

Not done yet: detailed routing, antennas, fill, GDS and every sign-off check
that needs them.
