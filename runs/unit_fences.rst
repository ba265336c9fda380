Units fenced into their channels
================================

These trials follow route-7's trial databases, which show two units far
from their memories: the gather in the band's west end and the die's west
end, and the accumulate pipelines spread over both ends of the die
(about 1,000 um2 of each of the four pipelines between x = 3,500 um and the
east edge, and as much at the west edge), so that their nets cross the group
memories and the grid memory. Every trial ran route-7's netlist (commit
f624d93) with route-7's floorplan database, at the commit named, from
global placement through the project's tree and its repair, then global
route with 100 congestion iterations and without repair at global route
(``SKIP_INCREMENTAL_REPAIR=1``), in the trial worktree beside the others.
Route-7 itself (same netlist and floorplan, fences off) overflowed 6,073.

Nets across the macro row
-------------------------

``scripts/cut_nets.py`` (OpenROAD Python) reads each net's pins in a
placed database and counts the nets whose pins lie on both sides of a
vertical line, by the units of their cells (those of ``scripts/unit_map.py``).
On route-7's tree database, with lines through the macros' centres:

.. list-table::
   :header-rows: 1

   * - Line through
     - Route-7
     - Largest shares
   * - ``u_group_mem0`` (x 300 um)
     - 538
     - gather 264, accumulate 81, memory interfaces 57
   * - ``u_acc_mem_i0`` (x 1,380 um)
     - 699
     - lane 2 251, lane 1 128, accumulate 111
   * - ``u_grid_mem`` (x 3,290 um)
     - 718
     - tracker 237, accumulate 172, tracker with unattributed cells 116

The lanes' own nets are the largest share in the middle of the band, where
each lane is spread over 700 to 800 um of it; at the ends the gather, the
tracker and the accumulate pipelines dominate.

Global placement's regions
--------------------------

Trials kA (gather and accumulate), kB (accumulate) and kC (gather), commit
20de4e6: each fenced unit was made a group of an exclusive region over its
channel (``odb::dbRegion_create``, ``dbGroup_create``), the channel opened
to placement, and the region removed after global placement. The installed
OpenROAD counted the macros outside each region as fixed area inside it::

    [INFO GPL-0015] Region area:                 38316.749 um^2
    [INFO GPL-0017] Fixed instances area:       2479636.918 um^2
    [INFO GPL-0019] Utilization:                    -0.322 %
    [WARNING GPL-0302] Target density 0.5500 is too low for the available free area.
    [ERROR GPL-0304] RePlAce diverged at initial iteration with steplength being nan.

kA and kB stopped so; in kC the gather's region (utilization -3.058%,
target density -0.03) kept an overflow of 1.0755 for 480 iterations, and
the trial was stopped.

Moves after global placement
----------------------------

``flow/unit_fences.tcl`` now runs after global placement and before the
chains are stitched by location: it gives each cell the unit of its
registers (a gate takes the unit of the first cell with a unit that it
drives), and maps each fenced unit's cells by rank in x and in y onto its
channel, so that the placer's order inside the unit stays and legalization
makes the sites legal. The gather and the hop generator go to the channel
between ``u_group_mem1`` and ``u_acc_mem_i0`` up to the macros' top; each
pair of accumulate pipelines, with the write-port logic of its two memories,
to the channel between those memories, full height. Clock gates stay.

.. list-table::
   :header-rows: 1
   :widths: 8 30 22 20 20

   * - Trial
     - Fenced units (commit)
     - After the tree (setup, TNS, hold at ss)
     - Placement (HPWL legalized, moved cells)
     - Global route (100 iterations)
   * - route-7
     - none (f624d93)
     - -0.26, -0.37, +0.08 ns
     - 3,106,950
     - 6,073 (met1 3,404, met2 1,849, met3 587, met4 233)
   * - kD
     - gather and accumulate (7c7e41a)
     - -0.35, -0.43, +0.06 ns
     - 3,070,683; gather 7,228 cells into 59% of its channel, accumulate
       1,129 and 1,298 cells into 35% and 39% of theirs
     - 21,756 (met1 9,353, met2 8,021, met3 3,419, met4 963)
   * - kE
     - accumulate (7c7e41a)
     - -0.21, -0.39, +0.07 ns
     - 2,922,720
     - 7,864 (met1 5,002, met2 1,783, met3 869, met4 210)
   * - kF
     - gather (7c7e41a)
     - not read
     - 3,414,242
     - not reached: after 30 iterations the congestion report held its
       limit of 20,000 gcells (route-7 after 30: 9,924); stopped
   * - kJ
     - accumulate, the read port's address logic left out (75a2df1)
     - -0.21, -0.34, +0.08 ns
     - 2,911,537
     - 12,324 (met1 7,210, met2 3,960, met3 965, met4 189)
   * - kH
     - as kJ, with ``u_group_mem1`` turned R90 (75a2df1)
     - -0.18, -0.33, +0.07 ns
     - 3,097,765
     - 16,546 (met1 8,682, met2 6,306, met3 1,103, met4 455)
   * - kI
     - none, ``u_group_mem1`` turned R90 (75a2df1)
     - -0.33, -0.43, +0.07 ns
     - 3,287,117
     - 15,699 (met1 8,790, met2 5,270, met3 1,119, met4 520)

The lines counted above fell with the moves: kE 499 at ``u_group_mem0``
and 565 at ``u_grid_mem`` (route-7 538 and 718), kD 208 and 531.

kE's congestion map (``kE_grt_congestion.png``) has no overflow left at the
east end, over the grid memory or in the band's north-east corner, where
route-7 had its second largest share; the west end is much as in route-7.
What is new lies in and beside the first accumulate channel: a column in the
band above its mouth and east-west runs across ``u_acc_mem_i0`` and
``u_acc_mem_q0``. The attribution had given the read port's address and
select logic of the accumulator memories, which is the search's and drives
registers in the channels on the memories' other sides, to the memories, so
kE moved it into the write-port channel; commit 75a2df1 leaves it where
placement put it. The gather in its channel (kD, kF) made global route much
worse: its 7,228 cells filled the channel to 64% with the interface
registers, and every net to the band, to ``u_group_mem0`` and to the
accumulate left through the channel's mouth.

kJ differs from kE only by the read port's address logic (about 50 cells a
channel) and overflowed 12,324 against kE's 7,864, so two trials this close
differ by some 4,500 units: no single trial here resolves a change smaller
than that, and kE's map, not its count, is what these trials showed. Turning
``u_group_mem1`` to R90 puts the read ports of both group memories in the
channel between them, nearer the gather in the band's west end; it made the
west end worse (kI 15,699, kH 16,546), with overflow over both group
memories and in the band's north-west corner, and it is not kept.

Repair buffers in the macro row
-------------------------------

A query on kH's tree database (an OpenROAD Python script that is not in the
repository) found 112 nets that join cells in the first accumulate channel
to cells beyond its neighbouring macros, and most of them are chains of
repair buffers (``wire*`` from ``repair_design``, ``place*`` from the
placer's timing-driven repair) whose links legalization had set in the
gather channel and in the middle channel, at the heights of the macros. A
count over every net (``scripts/cut_nets.py --macro-row``: a net with pins
below the macros' top on both sides of a macro) gave, on the tree
databases:

.. list-table::
   :header-rows: 1

   * - Database
     - Nets
     - Macro crossings
     - Their pins below the macros' top
   * - route-7
     - 768
     - 944
     - 667 ``wire*``, 483 ``place*``, 428 interface registers, 144 gates,
       22 registers, 21 other buffers
   * - kE
     - 548
     - 607
     - 535 ``wire*``, 280 ``place*``, 252 interface registers, 143
       registers, 119 gates, 15 other buffers
   * - kK (below)
     - 451
     - 453
     - 493 ``place*``, 277 interface registers, 234 gates, 22 ``wire*``,
       10 registers, 8 other buffers

Global route takes each such net straight across the macro or round through
the band; the straight route is the overflow in lines across the macros in
every map since route-4. ``flow/channel_buffers.tcl`` (commit 1f9d60d,
``NPRACH_CHANNEL_BUFFERS``) sets each repair buffer that lies below the
macros' top, on a net with such a pin on the other side of a macro, in the
band at the same x, before the legalization of detailed placement and of
the tree step, and repeats until none moves. On route-7's resized
placement it moved 425 buffers in two passes, and the nets with pins below
the top on both sides of a macro fell from 467 to 25.

Trial kM ran route-7's resized placement on from detailed placement with
the script on (``NPRACH_CHANNEL_BUFFERS=1``): 425 buffers moved before
detailed placement and 172 more in the tree step. Legalized HPWL rose from
3,106,950 to 3,485,286, and setup after the tree fell to -3.96 ns (TNS
-52.89 ns), on the accumulate pipelines, which route-7 spreads over both
ends of the die (``u_accum.g_memory[1].a3_first`` to
``u_acc_mem_q0.data0[24]`` through moved buffers). Trial kN ran kE's
resized placement on with the script on (302 and 150 buffers moved,
HPWL 3,148,282, setup -0.21 ns, TNS -0.30 ns, hold +0.07 ns after the
tree). In the congestion reports that global route writes every five
iterations both stayed far above route-7 and kE:

.. list-table::
   :header-rows: 1

   * - Iteration
     - route-7
     - kE
     - kM
     - kN
   * - 20
     - 5,195
     - 5,360
     - 23,660
     - 15,601
   * - 30
     - 10,644
     - 13,146
     - 27,000
     - 23,372
   * - 40
     - 8,589
     - 11,372
     - 27,197
     - 21,986

(These are the sums of the overflow entries in each report, which differ
from the router's total but rank runs alike.) kN's map after 25 iterations
shows overflow spread over the whole band and over every macro rather than
in lines. The moved buffers stand in a row along the band's foot, so every
net from a channel's registers now climbs to the band: that is the likely
cause, not traced further. The script stays off.

A wide middle channel
---------------------

Trial kK kept the macros' order and orientations and changed only their
spacing, ``NPRACH_MACRO_GAPS`` 60 40 40 60 344 60 40 60 in place of
100 40 200 60 60 60 60 124, with the 344 um channel between
``u_acc_mem_q0`` and ``u_acc_mem_i1`` open to placement (commit 75a2df1,
fences off): the die's length, the macros' area and the utilization stay.
Global placement put lane 0 in the open channel (unit map
``kK_units.png``), the gather in the band above the group memories and the
tracker at the east end; legalized HPWL fell to 2,522,853 (route-7
3,106,950), and after the tree setup was -0.17 ns (TNS -0.73 ns), hold
+0.07 ns. Trial kL added the accumulate fences to kK: -0.49 ns (TNS
-3.86 ns) after the tree.

.. list-table::
   :header-rows: 1

   * - Iteration
     - route-7
     - kE
     - kK
     - kL
   * - 20
     - 5,195
     - 5,360
     - 2,951
     - 5,638
   * - 30
     - 10,644
     - 13,146
     - 5,241
     - 10,435
   * - 40
     - 8,589
     - 11,372
     - 4,281
     - 8,485
   * - 55
     - 8,404
     - 11,162
     - 4,185
     -

kK's global route ended after 100 iterations (31 minutes, against
route-7's 52) with 2,945 overflow at 47.9% usage, less than half of
route-7's 6,073 at 58.1%::

    Layer   Resource  Demand   Usage    Max H / Max V / Total Overflow
    met1    349332    189569   54.27%   2 / 0 / 1718
    met2    324843    184285   56.73%   0 / 2 / 646
    met3    268847    121902   45.34%   3 / 0 / 515
    met4    171021     37535   21.95%   1 / 2 / 66
    Total  1114043    533291   47.87%   6 / 4 / 2945

Its congestion map (``kK_grt_congestion.png``) has the die's ends and the
group memories nearly clean; what is left lies over ``u_acc_mem_q0`` and in
the band above it, west of the open channel. The same query on kK's tree database
found 166 nets with a pin in the open channel below the macros' top that
reach cells west of
``u_acc_mem_q0``: 106 of the accumulate pipelines and their memories'
interfaces, 28 of lane 0 and 20 of the gather. kL (kK with the accumulate fences) stood at 8,085 in the
report after 70 iterations, against kK's 4,185 after 55, and kM and kN at
27,826 after 50 and 23,039 after 60; the three were stopped there for the
landing.

What was kept
-------------

The flow's defaults are unchanged: ``NPRACH_UNIT_FENCES`` is empty and
``NPRACH_CHANNEL_BUFFERS`` is 0, and both scripts stay in the flow for
trials. kK's spacing is the first change since the south channel that
halves global-route overflow, and it keeps the die, the macros' order and
their orientations; it is not yet the flow's, since adopting it means
deriving the channel widths again in the specification (Floorplan), moving
the gather's and the middle channel's contents in its region table and
in the floorplan check, and placing the revised outline with it, and no
clean-checkout run has been made with it. The next trials start from it:
its overflow over ``u_acc_mem_q0`` (the accumulate's nets between the
open channel and the cells west of that memory) and global route with
repair.

Not checked in this record: no trial was repaired at global route, routed
in detail or signed off; the figures are the flow's own after the tree and
the global router's.
