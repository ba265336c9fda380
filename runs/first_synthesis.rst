First synthesis and the choice of LANES
=======================================

The full RTL, every unit and all seven SRAMs, was synthesized with the
project's flow settings (Yosys through ORFS, slang front end, ``-noabc``,
``ABC_AREA = 1``, empty adder map, slow-corner Liberty). Cells are counted from
``synth_stat.txt``.

=========  =====  =======  ==============  =============================
run        LANES  cells    cell area um2   note
=========  =====  =======  ==============  =============================
synth-1    4      121,690  641,899         first integration, before LANES
synth-abc  4      73,696   551,822         default ABC mapping, for
                                           comparison only
synth-3    3      99,240   528,333         commit f1c61f0 (place-3)
=========  =====  =======  ==============  =============================

The plan's estimate was 38,000 cells at four lanes, with a lane at 6,000. A
lane came out at about 9,100 cells with Yosys's own mapping and at about
14,000 with the flow's, four 28 x 12 products and two squares per lane, and
the gather at about 7,300 with its eight 16 x 16 products. No lane count in
the accepted range of 3 to 5 comes near 38,000, so LANES is set to 3, the
nearest. A search then takes 164,160 cycles plus pipeline (2.05 ms), within
the MAC's 2.5 ms; the bench measured 165,717 (run ``test=workload``).

The default ABC mapping gives 39% fewer cells, but static timing of its
netlist with ideal clocks and no wires misses clk by 11.85 ns (TNS
-3,699 ns): ABC builds the wide adders as ripple chains. The flow's mapping
of the same RTL misses by 2.58 ns at that point, all of it on the
reset-synchronizer net before buffering. The flow keeps ``-noabc`` and
``ABC_AREA = 1``.

The locked size limit is 1.5 x 76,000 cells. synth-1 has about 118,960 cells
without buffers and ties, over that bound; synth-3 has 97,070, under it.
