Integration notes
=================

These notes are for the chip team that places ``nprach`` between the uplink
data demodulator (north) and the downlink encoder (south). Ports, registers and
word formats are in the NPRACH detector interface document.

Clocks and resets
-----------------

- ``clk`` (80 MHz) and ``hclk`` (50 MHz) are asynchronous. Every crossing
  inside the block is a synchronized handshake, so the chip's constraints need
  no relation between them.
- ``rst_n`` may be asserted at any time. It is released inside the block
  through a two-flop synchronizer on ``clk``.
- ``hresetn`` resets the AHB target directly and must be released
  synchronously to ``hclk``, as AHB-Lite requires. Its release is timed as
  recovery and removal against the AHB input budget of 9 ns.
- Each reset must be low for at least 8 ``hclk`` cycles with both clocks
  running.
- Clock insertion delay from the pin to the registers, from the project's
  clock report on route-14's layout (base outline, not signed off):

  ======  ==================  ==================  ==================
  clock   ss 100 C 1.60 V     tt 25 C 1.80 V      ff -40 C 1.95 V
  ======  ==================  ==================  ==================
  clk     5.18 to 6.19 ns     2.89 to 3.45 ns     1.94 to 2.33 ns
  hclk    2.54 to 2.96 ns     1.43 to 1.67 ns     0.96 to 1.14 ns
  ======  ==================  ==================  ==================

- In scan shift, ``clk`` and ``hclk`` run at 40 ns in phase, ``scan_en`` and
  ``test_mode`` are 1. There are four chains on ``scan_in[3:0]`` and
  ``scan_out[3:0]``; the chain that holds the ``hclk`` flops ends behind a
  lockup latch.

Software sequence
-----------------

1. After both resets, wait for STATUS.CONFIGURED.
2. Write REPETITIONS, SUBCARRIERS, CELL_ID, THRESHOLD, SEPARATION and CTRL
   (with ENABLE last or in the same write), then wait for STATUS.PENDING = 0.
3. The next ``tuser`` beat starts an occasion with that set. Changes made
   later act from the following occasion.
4. Take every word on ``m_axis``. Each occasion ends with one end-of-occasion
   word with ``m_axis_tlast``; IRQ_STATUS.DONE is set when it is taken.

The threshold is a multiple of the candidate's noise floor, which leaves out
the best point's share of the grid energy (interface document, Report
stream). A noise-free UE on a grid point reaches at least 36 times the floor. On noise alone
the reset value 0x0600 (6.0) passes many candidates, 0x0D80 (13.5) passes 51
of 400 noise-only candidates of floor class 6 and fewer of the others, and
0x3000 (48.0) passes 1 of 400 (Specification, Noise floor and threshold).
GRID_SHIFT should keep a strong peak's lane sum below 2^15 after the shift. A
shift that is too small saturates the lane sums and flattens the peaks; bit
46 of the rank 0 report and bit 60 of the end-of-occasion word then tell
software to raise it.

Known limits of the detection
-----------------------------

The tracker rejects the best's own sidelobes, and the floor leaves out the
best's share. Two UEs on one candidate are still not reliably resolved, and
these cases are open items in signoff/pending:

- the sidelobes of two UEs add in phase into a ghost point stronger than
  either, which becomes rank 0;
- two UEs less than about 4 timing steps or 2 frequency steps apart share one
  main lobe;
- a second UE at an offset with a high sidelobe level is not taken, and a
  neighbouring point may be reported instead;
- in noise a sidelobe can pass its level as a rank 1 (one among 46 reports
  at 4 repetitions and amplitude 900 in the model's test of single UEs in
  noise).

A receiver that acts on rank-1 reports should check them against the rank-0
report of the same candidate.

Physical view
-------------

- Outline, pins and macro positions are set by the flow from the synthesized
  area; the NPRACH detector specification derives them. For the frozen RTL
  the base outline's die is 3,631.24 x 973.76 um (core 3,620.20 x 957.44 um)
  and the revised outline's 3,631.24 x 932.49 um (core 3,620.20 x 913.92 um),
  after a north strip of 41.27 um is given to the neighbor. Stream pins are on met3 at the middle of
  the west and east edges, AHB and ``irq`` on met2 at mid-length of the north
  edge, clocks, resets and scan on met2 at the mouth of the middle channel
  on the south edge. The revised outline keeps the west, east and south pins
  where they are, and the north pins keep their order and x position on the
  lower edge.
- The seven SRAMs stand 47.84 um above the south core edge with a 10 um
  halo; the south channel under them carries wires only. The channels
  between them are 40 or 60 um wide, except the 344 um middle channel
  between ``u_acc_mem_q0`` and ``u_acc_mem_i1``, which holds a lane. The
  two 60 um accumulate channels are open to placement too; the rest of the
  logic is in the band along the north edge and at both ends.
- Scan has four chains of about 1,443 flops, stitched by placement, with
  ``scan_in[i]`` and ``scan_out[i]`` on the south edge; the ``hclk`` flops sit
  on one chain behind a lockup latch. In shift mode ``clk`` and ``hclk`` run
  in phase at 40 ns.
- Signals route on met1 to met4. The block's met5 straps run across the whole
  block at 27.2 um pitch, 13.6 um offset, 1.6 um wide, on the chip's grid, and
  end at the west and east edges, where the chip's straps must continue. The
  supply nets are VDD and VSS.
- The seven SRAMs have a typical timing view only. The block's timing at the
  slow and fast corners derates them by 10%, and figures that rest on that
  view are estimates.

Hand-off views
--------------

For each outline the block is delivered as GDS, a LEF abstract, a Liberty
timing model for each corner, the netlist, SPEF and SDC for each mode, and the
pin placement. They are written from the final routed database of each
outline by ``make handoff`` and ``make handoff-strip``; the README says which
run the current views come from and what is still open in that layout.

``make handoff`` ends by reading the views back (``make check-handoff``). The
LEF is loaded with the kit's technology LEF and compared pin by pin with the
final database, the GDS is opened in KLayout, and each corner's Liberty model
is timed in OpenSTA under a small top level with the functional port
budgets. The model's arcs include the clock tree, and the port budgets count
from the reference register that the corner's ``timing_func_*.log`` names,
so the chip's port registers must be clocked at that register's arrival. The
models carry no derates, and their clock-to-output arcs hold only the latest
arrival, so hold at ``ahb_hrdata`` is optimistic in the model. The run record
Hand-off read-back gives the figures.
