SRAM power grid in the turned orientation
=========================================

The seven SRAMs stand turned by 90 degrees (R90 and MXR90), so the met4
segments of their supply rings (``vccd1``, ``vssd1``) run east-west, parallel
to the core's met5 straps. The run was made on the full outline with all seven
macros and a placeholder netlist of about 45,000 cells, since the grid depends
only on the macros and the outline.

Stage reached: floorplan (power grid). Timing, overflow and area were not
judged in this run.

First attempt
-------------

A pdngen macro grid with one met5 strap per ring segment, confined to the
macro. pdngen laid the straps and a via array on each segment, then removed
them, because nothing joined them to the core grid::

    [WARNING PDN-0232] The grid "sram - u_acc_mem_i0.u_macro" (Instance) does not contain any shapes or vias.
    [ERROR PDN-0233] Failed to generate full power grid.

Two single-net stripes on met5 in the same macro grid also gave shapes for the
first net only (``PDN-0213 No shapes were created for net VSS``).

Fix
---

pdngen now builds the core grid alone: met1 rails, met4 straps at 27.14 um,
met5 straps at 27.2 um pitch and 13.6 um offset across the whole block, to the
die edges. ``flow/sram_grid.tcl`` (POST_PDN_TCL) then lays one met5 strap on
each ring segment, found from the macro's own pin shapes, and extends it into
the channels on both sides as far as the next core met4 strap of its net, with
vias along the ring and at both crossings. It stops with an error if a strap
would come within 1.6 um of the other net's met5.

=============================  ========================  =====================
check                          pdngen macro grid         own SRAM straps
=============================  ========================  =====================
straps on ring segments        0                         28
``check_power_grid -net VDD``  not reached (PDN-0233)    all shapes connected
``check_power_grid -net VSS``  not reached (PDN-0233)    all shapes connected
=============================  ========================  =====================

``check_power_grid`` was run with ``-floorplanning``, before any cell was
placed. IR drop was not computed.
