Placement timing at the slow corner
===================================

Global placement with timing-driven repair, then the project's own report
(``flow/place_report.tcl``): ss 100 C 1.60 V, 5% derates, 10% on the SRAM,
0.35 ns setup uncertainty on clk, placement parasitics, ideal clocks.

place-2: the first lane
-----------------------

The report printed::

    place_report: clk setup WNS -1.560 ns, TNS -29.72 ns, 70 of 8926 endpoints failing
    g_lane[0].u_lane.product_ic[36]$_DFF_P_/D   11.67   13.23   -1.56 (VIOLATED)

Every failing endpoint was a lane product register (``product_ic``,
``product_qs``, ``product_qc``, ``product_is``) or the square ``square_i``: a
28 x 12 product and a 16 x 16 square each in one cycle.

Fix: each product is split at twiddle bit 6 into two 28 x 6 partial products,
registered, and the four halves of a rotated bin are added with the running
bin sum in the next stage. Each square is split into the signed upper byte
and the lower byte, and the six byte products of a point are added with the
energy. The pipeline depth and the energy timing are unchanged, and the
bench passed unchanged.

place-3: the split products
---------------------------

::

    place_report: clk setup WNS 0.090 ns, TNS 0.00 ns, 0 of 10018 endpoints failing
    place_report: hclk setup WNS 5.130 ns, TNS 0.00 ns, 0 of 300 endpoints failing

=====================  ============  ============
figure                 place-2       place-3
=====================  ============  ============
LANES                  3             3
clk WNS (ns)           -1.560        +0.090
clk TNS (ns)           -29.72        0.00
failing endpoints      70            0
hclk WNS (ns)          +4.00         +5.13
=====================  ============  ============

The floorplan check then failed on place-3: 5,021 of 126,636 cells still had
their centres inside a macro halo at the end of global placement, where it
allows 1%. It was not a legalized database; see the legalization record.
