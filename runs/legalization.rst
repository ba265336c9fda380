Legalization and routability mode
=================================

place-3 was judged at global placement. Going on through resizing and
detailed placement, so that keep-outs, taps and supplies can be held on a
legal database, took three more runs.

Detailed placement optimization stopped
---------------------------------------

The first detailed placement stopped in ``improve_placement``::

    [INFO DPL-0303] Running algorithm for vertical swaps.
    Error: detail_place.tcl, 38 bad optional access

``ENABLE_DPO = 0`` leaves that optimization out; ``detailed_placement`` itself
is unchanged.

Taps inside the keep-outs
-------------------------

The next run stopped in the placement check::

    [WARNING DPL-0004] Placed in rows check failed (555).
     TAP_TAPCELL_ROW_0_10
    [ERROR DPL-0033] detailed placement checks failed.

The rows of the south channel run under the macros' hard keep-outs, and
``tapcell`` had put 555 taps there. ``flow/tapcell.tcl`` now cuts every row
into the pieces that lie outside the hard keep-outs before the taps go in,
dropping pieces shorter than 14 um.

place-4: routability mode
-------------------------

With both fixes the base outline legalized, but clk missed by 8.17 ns::

    place_report: clk setup WNS -8.170 ns, TNS -900.35 ns, 463 of 10018 endpoints failing
    place_report: 7 macros legal, supplies connected

The worst path ran from a lane's twiddle register to one of its product
registers through nine wire buffers in a row. The global placer's own report
shows why::

    [INFO GPL-0089] Routability finished. Reverting to minimal observed routing congestion, could not reach target.
    [INFO GPL-0110] Timing-driven: new target density: 0.9563787
    [INFO GPL-1012] Total routability artificial inflation: 393787.16 (+61.15%)

Routability mode inflated the cells by 61% and packed them to 0.96, which
spread each lane's product logic over the band. Its estimate of routing
congestion (1.40 at best) is a warning for the band, which the plan already
names as the scarce east-west resource, but it is judged at global route, not
by inflating cells. place-5 runs with ``GPL_ROUTABILITY_DRIVEN = 0``.

=====================  ============  ============
figure                 place-4 base  place-4 strip
=====================  ============  ============
clk WNS (ns)           -8.170        -1.550
clk TNS (ns)           -900.35       -32.79
failing endpoints      463           44
macros, supplies       legal, ok     legal, ok
=====================  ============  ============
