Revised outline: clock tree and global route
============================================

Run strip-3 took the revised outline (core 3,620.2 x 919.36 um, sized for
46.7%) past placement for the first time: the base's scan-inserted
netlist, placed with its chains by the flow of commit 895f04a at 6 threads.

The first try stopped in legalization after the tree::

    [INFO DPL-0034] Detailed placement failed on the following 5 instances:
    [INFO DPL-0035]  u_group_mem0.port1_rdata\[0\]$_DFF_P_
    [ERROR DPL-0036] Detailed placement failed.

The five registers sit at the bottom of the 40 um channel between the
group memories. Its lower 300 um were 95 to 99% full after the tree, the
rest 57 to 63%, and the legalizer's default reach is 100 rows (272 um). The
revised outline's configuration now lets legalization move cells up to
700 um along a channel (``NPRACH_DPL_MAX_DISPLACEMENT``), and the base
keeps the default. With that the tree and repair completed::

    [INFO RSZ-0038] Inserted 677 buffers in 158 nets.
    [INFO RSZ-0032] Inserted 1332 hold buffers.
    worst slack max -4.32
    worst slack min 0.01
    tns max -107.25

Global route then overflowed three times as much as on the base outline::

    met1            339351        391391          115.34%             8 /  2 / 96643
    met2            290816        309868          106.55%             2 / 12 / 50994
    met3            243981        209224           85.75%             7 /  1 / 25449
    met4            154157         92059           59.72%             2 /  5 / 6014
    Total          1028305       1002542           97.49%            19 / 20 / 179100
    [INFO GRT-0018] Total wirelength: 9769627 um

==========================  ============  ============
figure                      base (clean)  strip-3
==========================  ============  ============
setup WNS after the tree    -0.41 ns      -4.32 ns
hold WNS after the tree     +0.06 ns      +0.01 ns
overflow                    55,980        179,100
wire length (mm)            7,818         9,770
met1 usage                  81.9%         115.3%
==========================  ============  ============

The base column is the clean-checkout run of commit cc02308. The band is
46 um lower here and the cells 6 points denser, with the same nets, so
Design review F5 weighs heavier on this outline, and the cells that
legalization moved up the channel stretched their nets further. The
overflow is spread over the band and the macro row
(``strip3_grt_congestion.png``, the first 20,000 gcells that the report
lists).

The run was stopped before detailed routing. On the base, a global route
with a third of this overflow took three iterations of 40 minutes each and
left 269,239 violations, so this one would not end within a working day,
and a layout with that many shorts would not change the list of misses.
Not run on this outline: detailed routing, fill, GDS, the sign-off, the
hand-off views and the project's own checks on a routed layout.

Trial strip-7: the current netlist
----------------------------------

Trial strip-7 took route-7's scan-inserted netlist (53,407 cells before
scan and repair) to the revised outline with the flow of commit 598e5dc at
4 threads, beside route-7: core 3,620.20 x 913.92 um after a strip of
43.52 um, sized for 47.12%. The base's placement stages were copied from
route-7, not rerun.

===========================  ============  ============
figure                       route-7 base  strip-7
===========================  ============  ============
setup, ideal clocks, placed  -1.80 ns      -1.15 ns (84 endpoints)
setup WNS after the tree     -0.26 ns      -0.27 ns (TNS -0.76 ns)
hold WNS after the tree      +0.08 ns      +0.08 ns
global route overflow        6,073         27,762
usage                        58.1%         68.8%
time of global route         52 min        87 min
===========================  ============  ============

Per layer, strip-7 overflowed met1 15,275, met2 8,791, met3 2,890 and met4
806. The band is 44 um lower with the same nets, and global route
overflows four and a half times as much as on the base. The
trial was stopped when its repair at global route began. Not run on this
outline: repair at global route, detailed routing and everything after it.

Trial sA: the new channel widths
--------------------------------

Trial sA took route-11's scan-inserted netlist to the revised outline with
the flow of e298def (accumulate channels 80 um, middle channel 304 um) at 4
threads, without repair at global route, beside route-12. Its die was the
earlier one, 43.52 um lower than the base's; the exact strip of 41.27 um
came later (Design review, Fifth review, W4).

===========================  ============  ============  ============
figure                       kU (old)      ld (base)     sA
===========================  ============  ============  ============
slew misses after placement  646           176           2,159
buffers added there          398           136           1,961
setup WNS after the tree     -0.10 ns      -0.19 ns      -3.05 ns
setup TNS after the tree     -0.30 ns      -0.51 ns      -122.4 ns
global route, sum of report  27,243 (25)   1 (15)        72,535 (25)
===========================  ============  ============  ============

The last row sums the overflow of the global router's congestion report
after the iteration in brackets. The report lists at most 20,000 gcells, and
sA's listed that many in every report, so its sum is a lower bound. After
placement the regions held 61.7% (band), 60.1% (middle channel) and 56.0%
(accumulate channels), and the cells 609,213 um2, 58.7% of the free area.
The trial was stopped in its 27th congestion iteration. With the new
widths the revised outline routes far worse than with the old ones, and
its placement already has twelve times the slew misses of the base's; why
was not established. The revised outline stays open (Design review, F5 and
W5).
