Outline trial through global placement
======================================

Both outlines were taken through global placement on a placeholder netlist
with the top's ports, the seven SRAM wrappers and about 45,000 cells of
unpipelined logic (229,194 um2). The outline was sized for 450,000 um2 of cells
(``NPRACH_CELL_AREA_UM2``), the plan's estimate, so the floorplan, grid, pins,
scan and checks could be tried before the RTL exists. Its timing says nothing
about the design and is not recorded here.

Outline
-------

The floorplan script printed::

    outline: core length = channels 704 + 7 x 416.54 = 3620.20 um
    outline: core height = (450000 / 0.41 + 2179077) / 3620.20 = 905.76 um (whole rows)
    outline: north strip 38.08 um
    outline: core 3620.20 x 867.68 um, aspect 4.17, cells fill 46.8% of 962098 um2

===========================  ================  ================
figure                       base outline      revised outline
===========================  ================  ================
core (um)                    3620.20 x 905.76  3620.20 x 867.68
cells sized for              40.9%             46.8%
west end density             26.9%             39.4%
gather channel density       34.8%             38.8%
accumulator channels         9.7%              35.4%
north band density           40.3%             39.7%
east end density             32.5%             42.7%
cells centred in a halo      114 of 75,107     1,215 of 74,335
scan chains (flops)          319/319/319/320   319/319/319/320
``check_floorplan.py``       PASS              FAIL (halo)
===========================  ================  ================

Region densities are those of the placeholder's cells in an outline sized for
almost twice their area, so they show where the placer puts logic, not the
margins of the real design.

Findings
--------

- Every pin of the revised outline kept its position (north pins on the new
  edge), as ``check_floorplan.py --reference`` confirmed.
- In the revised outline 1.6% of the cells still sat centred in a macro or its
  halo at the end of global placement, against 0.15% in the base outline. The
  check allows 1% before legalization. It is open until the real netlist has
  been placed, and detailed placement has not been run.
- The hclk flops (264) went to chain 1 behind ``scan_lockup_1``, and the four
  chains came out within one flop of each other.
- ``signoff run --early`` on the revised outline's database, with a scratch
  configuration that adds port entries for the shift mode and for the ports
  that the locked limits leave out, passed lock, sdc, constrained, exceptions
  and placement.
