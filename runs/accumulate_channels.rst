Accumulate pipelines beside their memories
==========================================

Route-8 is ``make signoff FLOW_CORES=8`` on a clean clone of c8a2704 with an
empty HOME, the first run with the 344 um middle channel as the flow's
floorplan. It repeated trial kK to the unit: placement legalized at the same
HPWL, setup -0.17 ns after the tree, and global route ended with 2,945
overflow at 47.87% usage (GRT-0230 stopped the congestion iterations when
the overflow could no longer rise). Placement, the tree and global route
took 45 minutes together. Repair at global route then found what the
detours around that overflow cost::

    [INFO RSZ-0038] Inserted 581 buffers in 416 nets.
    Took 1843 seconds: repair_design -verbose
    [INFO RSZ-0094] Found 781 endpoints with setup violations.
    final |  32 | 610 | 111 | 1 | 90 | +0.1% | -2.127 | -473.2 | -259.3 | 672 | u_search.read_candidate\[5\]$_DFFE_PN0P_/D
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    Took 3853 seconds: repair_timing -setup_margin 0.05 -hold_margin 0.08 -repair_tns 100 -verbose
    [INFO ANT-0002] Found 828 net violations.

Setup after repair was -2.127 ns at 672 endpoints (TNS -473 ns), against
-0.17 ns after the tree, and hold -0.051 ns. The whole global-route step took
2 hours 15 minutes. Route-8 was stopped in pin access of detailed routing,
since route-9 with the fix below had started. With placement estimates on
its repaired database, the worst path runs from the search's copy of
``threshold`` through five full adders of the peak tracker's threshold
product to ``u_peak.term_high[25]`` (10.6 ns of logic at ss, the capture
clock 0.59 ns earlier than the launch, 0.97 ns of scan-flop setup): -1.41 ns.

Cause
-----

The same query as in the Units fenced into their channels record, run on
the guides of kK's global route, found 32 nets with a guide across
``u_acc_mem_q0``, 18 of them the accumulate's. Each carries a port 0 write
word of ``u_acc_mem_q0`` from a repair buffer at x 1,890 um, in the middle
channel, to its data register at x 1,437.8 um, west of the macro, at the
same height. The placed positions of the four accumulate pipelines on the
tree database show why:

.. list-table::
   :header-rows: 1

   * - Pipeline
     - Port 0 registers (x, um)
     - Pipeline cells, median x (um), kK
     - Median x, kQ
   * - ``u_acc_mem_i0``
     - 1,405
     - 1,918
     - 1,431
   * - ``u_acc_mem_q0``
     - 1,435
     - 1,948
     - 1,947
   * - ``u_acc_mem_i1``
     - 2,643
     - 2,069
     - 2,148
   * - ``u_acc_mem_q1``
     - 2,673
     - 2,091
     - 2,169

With only the middle channel open to global placement, every pipeline lay
in it, so its write word, read word and address (about 75 nets) crossed
``u_acc_mem_q0`` or ``u_acc_mem_i1`` to the port 0 registers, which the
flow sets against their pins in the closed accumulate channels.

Trials
------

All start from route-7's netlist, with the tree and global route without
repair (100 congestion iterations), at 4 threads beside route-8.

- kO answers the fourth design review's P3: ``u_acc_mem_i0`` turned MXR90
  and ``u_acc_mem_q1`` R90, with the channels 60 40 60 60 304 60 60 60, so
  that the search's read words cross one macro. It overflowed 5,519: the
  pipeline of ``u_acc_mem_i0`` now had to cross two macros to reach port 0.
- kP is kK with routability-driven placement, tried again on the smaller
  netlist. It inflated the cells by 5.1%,
  legalized at HPWL 3,000,563 (kK 2,488,211), lost 0.28 ns of setup after
  the tree and overflowed 8,183 at 57.98% usage. It stays off.
- kS is the revised outline with kK's spacing (base netlist and outline of
  kK). It overflowed 25,940 at 64.62% usage, against 27,762 for strip-7;
  met1 (15,056) and met2 (8,301) carry most of it, over the same macros.
  kU is the same with kQ's open accumulate channels (kQ's netlist and
  outline): 23,876 at 62.53% usage (25,987 in the report after 30
  iterations, against kS's 23,526 there).
- kQ opens the two accumulate channels to placement
  (``NPRACH_OPEN_CHANNELS`` u_acc_mem_i0 u_acc_mem_q0 u_acc_mem_i1). The
  pipeline of ``u_acc_mem_i0`` moved beside its registers; the other three
  stayed in the middle channel. Global route overflowed 601 at 43.71%
  usage, in 16 minutes::

      Layer   Resource  Demand   Usage    Max H / Max V / Total Overflow
      met1    348700    177460   50.89%   1 / 0 / 344
      met2    324843    160059   49.27%   1 / 2 / 154
      met3    268847    117174   43.58%   2 / 0 / 78
      met4    171021     31983   18.70%   0 / 1 / 25
      Total  1113411    486676   43.71%   4 / 3 / 601

  Setup after the tree was -0.58 ns (TNS -0.93 ns), hold +0.07 ns, at a
  legalized HPWL of 2,372,550. Nets with pins below the macros' top on both
  sides of a macro fell from 451 to 397 (``scripts/cut_nets.py
  --macro-row``), and the nets with a guide across ``u_acc_mem_q0`` from 32
  to 7. What is left (``kQ_grt_congestion.png``) is three or four nets
  straight across ``u_acc_mem_q0`` and short runs in the band above it.
- kV is kQ with the accumulate pipelines moved into their channels after
  global placement (``NPRACH_UNIT_FENCES`` accumulate). Setup after the
  tree was -0.20 ns (TNS -0.72 ns), and global route stood at 5,608 in the
  report after 20 iterations, against kQ's 645, when it was stopped.
- kR turns ``u_acc_mem_q0`` to R90 and ``u_acc_mem_i1`` to MXR90, so that
  their port 0 faces the middle channel, where the pipelines lay. Those two
  pipelines then sat beside their registers, but the search's read words of
  both memories crossed them: 6,133.
- kT is kR with the accumulate channels open as in kQ. Three pipelines sat
  beside their registers, but that of ``u_acc_mem_q1`` stayed in the middle
  channel, and the search's read words still crossed ``u_acc_mem_q0`` and
  ``u_acc_mem_i1``: 4,468 in the report after 50 iterations, where it was
  stopped (setup after the tree -0.10 ns, TNS -0.38 ns).

.. list-table::
   :header-rows: 1

   * - Iteration
     - kK, route-8
     - kO
     - kP
     - kQ
     - kR
     - kT
   * - 10
     - 3,172
     - 4,954
     - 7,865
     - 1,123
     - 4,326
     - 4,336
   * - 20
     - 2,951
     - 5,037
     - 7,623
     - 645
     - 3,791
     - 3,348
   * - 30
     - 5,241
     - 7,984
     - 11,783
     - 1,213
     - 6,708
     - 5,156
   * - final
     - 2,945
     - 5,519
     - 8,183
     - 601
     - 6,133
     - 4,468 after 50

kQ's setting is the flow's from commit 3bbd196. Route-9 is ``make signoff
FLOW_CORES=8`` on a clean clone of that commit with an empty HOME. It
repeated kQ to the unit through global route: legalized HPWL 2,372,550,
setup -0.58 ns after the tree (TNS -0.93 ns), hold +0.07 ns, and 601
overflow at 43.71% usage after 30 minutes of global route. Repair at global
route then went::

    [INFO RSZ-0038] Inserted 425 buffers in 373 nets.
    Took 1709 seconds: repair_design -verbose
    [INFO RSZ-0094] Found 836 endpoints with setup violations.
       0* | 0 |  0 |  0 | 0 | 0 | +0.0% | -4.609 | -529.0 | -772.1 | 836 | u_ingest.g_memory\[0\].p1_data\[2\]$_DFF_P_/D
    1300* | 9 | 97 | 64 | 8 | 9 | +0.0% | -3.064 | -527.2 | -550.1 | 836 | u_ingest.rep\[0\]$_DFFE_PN0P_/D
    1310* | 11 | 101 | 67 | 8 | 9 | +0.0% | -3.247 | -527.4 | -569.4 | 836 | u_ingest.rep\[0\]$_DFFE_PN0P_/D

Route-9 was stopped there, in ``repair_timing``, for the landing. Its worst
paths are the ingest's: from the input buffer's read pointer through the
buffer's read multiplexer to the read-modify-write registers of
``u_group_mem0``, which after the tree met with +0.35 ns on placement
estimates through seven repair buffers. The narrower west end (60 um in
place of 100) leaves the ingest in the band above the group memories, so
this path is long before any detour.

A second global route of route-8's repaired database, made by hand with the
flow's layer adjustments to read its paths, gave -2.61 ns (TNS -264 ns);
its worst path runs from lane 1's sum register through the energy clipping
logic to ``g_lane[1].u_lane.energy_clipped``, with 0.96 ns of scan-flop
setup at ss. The misses after repair at global route are therefore not all
detours; the lanes' and the peak tracker's deep logic miss too.

Not checked in this record: no trial was repaired at global route or routed
in detail, and no sign-off check ran on any of them.
