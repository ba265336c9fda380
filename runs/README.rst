Runs
====

One row per run that decided something. Timing is clk setup at ss 100 C
1.60 V with 5% derates, 10% on the SRAM and 0.35 ns uncertainty, from
``flow/place_report.tcl`` with placement parasitics and ideal clocks, up to
place-6, and from the sign-off (every mode and corner, extracted) for
route-2. DRC is the kit's deck on the GDS. Area is the synthesized cell area without macros.

.. list-table::
   :header-rows: 1
   :widths: 10 14 16 10 10 8 8 8 8 14

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - outline trial
     - (placeholder netlist)
     - global placement
     - not judged
     - not judged
     - not run
     - not run
     - not run
     - 45,000
     - 229,194
   * - synth-1
     - first integration, LANES 4
     - synthesis
     - -2.58 (ideal)
     - -712.6
     - not run
     - not run
     - not run
     - 121,690
     - 641,899
   * - synth-abc
     - same RTL, default ABC
     - synthesis
     - -11.85 (ideal)
     - -3,698.7
     - not run
     - not run
     - not run
     - 73,696
     - 551,822
   * - place-2
     - f591a86, LANES 3
     - global placement
     - -1.560
     - -29.72
     - not run
     - not run
     - not run
     - 95,336
     - 518,295
   * - place-3
     - f1c61f0
     - global placement
     - +0.090
     - 0.00
     - not run
     - not run
     - not run
     - 99,240
     - 528,333
   * - place-4 base
     - f1c61f0, rows cut, no DPO
     - detailed placement
     - -8.170
     - -900.35
     - not run
     - not run
     - not run
     - 99,240
     - 528,333
   * - place-4 strip
     - as place-4
     - detailed placement
     - -1.550
     - -32.79
     - not run
     - not run
     - not run
     - 99,240
     - 528,333
   * - place-5 base
     - 1c8aa16
     - detailed placement
     - -1.320
     - -10.84
     - not run
     - not run
     - not run
     - 99,240
     - 528,333
   * - place-5 strip
     - 1c8aa16
     - detailed placement
     - -1.040
     - -9.94
     - not run
     - not run
     - not run
     - 99,240
     - 528,333
   * - cts-1 / grt-1
     - f6418fe netlist, 2025dee flow
     - global route, failed
     - -0.07
     - -0.07
     - +0.06
     - 75,517
     - not run
     - 99,240
     - 528,333
   * - grt-2
     - as grt-1, adjustments 0.2 on met1 and met2
     - global route, failed
     - -0.07
     - -0.07
     - +0.06
     - 36,011
     - not run
     - 99,240
     - 528,333
   * - lift (trial)
     - buffers lifted into the band
     - global route, failed
     - -7.34
     - -103.39
     - +0.07
     - 94,537
     - not run
     - 99,240
     - 528,333
   * - place-6 base
     - 8f29058
     - detailed placement
     - +0.780
     - 0.00
     - not run
     - not run
     - not run
     - 92,675
     - 508,101
   * - place-6 strip
     - c4d17b2, clean-clone run of .ci/run
     - detailed placement
     - -1.970
     - -82.71
     - not run
     - not run
     - not run
     - 92,675
     - 508,101
   * - grt-4 base
     - 8f29058, 5fb95e7 flow
     - global route, failed
     - -0.49
     - -5.07
     - +0.04
     - 54,612
     - not run
     - 92,675
     - 508,101
   * - fence (trial)
     - narrow channels fenced
     - global route, failed
     - +0.11
     - 0.00
     - +0.08
     - 63,766
     - not run
     - 92,675
     - 508,101
   * - synC (trial)
     - adder cells in synthesis
     - legalization, failed
     - -9 (placer)
     - not judged
     - not run
     - not run
     - not run
     - 50,315
     - 427,304
   * - util25 (trial)
     - outline sized for 25%
     - global route, failed
     - +0.07
     - 0.00
     - +0.08
     - 8,804
     - not run
     - 92,675
     - 508,101
   * - cts-5 base
     - d393a03, buffer at each clock pin
     - clock tree and repair
     - -0.31
     - -0.51
     - +0.06
     - not run
     - not run
     - 92,675
     - 508,101
   * - route-1 base
     - bf5e0db, 8f29058 netlist
     - global route
     - -0.31 (tree)
     - -0.51 (tree)
     - +0.06 (tree)
     - 54,124
     - not run
     - 102,903 nets
     - 508,101
   * - route-2 base
     - bf5e0db, 8f29058 netlist
     - GDS and sign-off
     - -9.121
     - -1,408
     - -2.430
     - 54,124
     - 74,166
     - 102,987
     - 508,101
   * - route-3 base
     - cc02308, clean checkout
     - GDS and sign-off
     - -8.646
     - -1,687
     - -2.124
     - 55,980
     - 80,445
     - 103,713
     - 508,101
   * - clean clone
     - 1704cf6
     - detailed route (stopped)
     - -0.31 (tree)
     - -0.51 (tree)
     - +0.06 (tree)
     - 54,124
     - not run
     - 102,903 nets
     - 508,101
   * - place-strip-2
     - 6478df0, base scan netlist
     - detailed placement
     - -2.390
     - -18.85
     - not run
     - not run
     - not run
     - same as base
     - 508,101
   * - strip-3
     - 895f04a, base scan netlist
     - global route (stopped)
     - -4.32 (tree)
     - -107.25 (tree)
     - +0.01 (tree)
     - 179,100
     - not run
     - same as base
     - 508,101
   * - ctsB (trial)
     - bf5e0db, place-6 database
     - clock tree
     - -1.31
     - -19.06
     - +0.04
     - not run
     - not run
     - same as base
     - 508,101
   * - ctsC (trial)
     - repair_design after the tree
     - clock tree
     - -0.15
     - -0.48
     - +0.06
     - not run
     - not run
     - same as base
     - 508,101
   * - ctsF (trial)
     - b5c6c5c, test inputs free
     - clock tree
     - -0.41
     - -3.56
     - +0.06
     - not run
     - not run
     - same as base
     - 508,101
   * - ctsH (trial)
     - rst_n timed as in shift mode
     - clock tree
     - -0.41
     - -3.56
     - +0.06
     - not run
     - not run
     - same as base
     - 508,101
   * - ctsG (trial)
     - clock gates moved first
     - clock tree
     - -0.41
     - -3.56
     - +0.06
     - not run
     - not run
     - same as base
     - 508,101
   * - ctsI (trial)
     - level balancing in the tree
     - clock tree
     - -0.41
     - -3.56
     - +0.06
     - not run
     - not run
     - same as base
     - 508,101
   * - synC2 (trial)
     - b510596, adder cells
     - global route
     - -7.53
     - -3,406
     - +0.08
     - 19,798
     - not run
     - 46,691
     - 412,096
   * - lanes (trial)
     - lanes fenced in the band
     - global placement, stopped
     - not judged
     - not judged
     - not run
     - not run
     - not run
     - same as base
     - 508,101
   * - sF1 (trial)
     - 86c721e RTL, Booth
     - global route before the tree
     - -2.84 placed
     - not judged
     - not run
     - 24,159
     - not run
     - 42,955
     - 392,375
   * - pE1 (trial)
     - e2f49d0, registers at the pins
     - global route before the tree
     - -1.68 placed
     - not judged
     - not run
     - 18,041
     - not run
     - 46,292
     - 395,066
   * - pE2 (trial)
     - e2f49d0, narrow channels closed to 70%
     - global route before the tree
     - -2.25 placed
     - not judged
     - not run
     - 11,098
     - not run
     - 46,292
     - 395,066
   * - pE3 (trial)
     - m2 netlist, narrow channels closed
     - global route before the tree
     - 0 endpoints under 0 placed
     - 0
     - not run
     - 6,218
     - not run
     - 48,399
     - 410,502
   * - pE4 (trial)
     - m2 netlist, all channels closed
     - global route before the tree, 5 iterations
     - -0.022 placed
     - not judged
     - not run
     - 4,520
     - not run
     - 48,399
     - 410,502
   * - pE6 (trial)
     - 5ad6da1, GPL_KEEP_OVERFLOW 0
     - global route before the tree
     - -3.15 placed
     - not judged
     - not run
     - 13,781
     - not run
     - 53,407
     - 459,691
   * - route-4 base
     - 5ad6da1, clean checkout
     - global route and antenna repair (detailed route not reached at landing)
     - -1.246
     - -284
     - -0.112
     - 24,169
     - not run
     - 53,407
     - 459,691
   * - route-5 base
     - 2e93e7a, clean checkout, own tree
     - global route, repair and antenna repair (stopped there)
     - -0.161
     - -0.8 (17 endpoints)
     - +0.049
     - 16,690
     - not run
     - 53,407
     - 459,691
   * - route-6 base
     - 3a52637, clean checkout, south channel
     - global route and its repair (stopped at detailed route)
     - -0.542
     - -2.8 (31 endpoints)
     - -0.434
     - 10,170
     - not run
     - 53,407
     - 459,691
   * - fF (trial)
     - 2e93e7a with the accumulate pipelines' registers set in their channels
     - global route after the tree, before repair
     - -0.39 after the tree
     - -1.84
     - +0.07
     - 18,100
     - not run
     - 53,407
     - 459,691
   * - fG (trial)
     - 2e93e7a with the south pins' registers in the nearer channel
     - global route after the tree, before repair
     - -0.09 after the tree
     - -0.14
     - +0.07
     - 19,534
     - not run
     - 53,407
     - 459,691
   * - fH (trial)
     - as fG, macros 48 um above the core edge
     - global route after the tree, before repair
     - -0.26 after the tree
     - -0.37
     - +0.08
     - 9,950
     - not run
     - 53,407
     - 459,691
   * - stripB (trial)
     - f071dcc, revised outline, channels closed to 75%
     - placement, region check
     - not judged
     - not judged
     - not run
     - not run
     - not run
     - same as route-4
     - 459,691
   * - tree-3m2 (trial)
     - 67d0d65, own tree, synC2 netlist
     - global route
     - -7.52
     - -3,307
     - +0.08
     - 17,218
     - not run
     - 46,691
     - 412,096
   * - base-3m2
     - 67d0d65, own tree, route-3 placement
     - global route
     - +0.12
     - 0.00
     - +0.08
     - 50,294
     - not run
     - same as base
     - 508,101
   * - gC (trial)
     - aff1de6 netlist, fH with placement density 0.62
     - global route after the tree, before repair
     - -0.24 after the tree
     - not read
     - +0.08
     - 8,989
     - not run
     - 53,407
     - 459,691
   * - gD (trial)
     - aff1de6 netlist, fH with the gather's registers set in its open channel
     - global route after the tree, before repair
     - -0.37 after the tree
     - not read
     - +0.08
     - 11,297
     - not run
     - 53,407
     - 459,691
   * - route-7 base
     - f624d93, 100 congestion iterations
     - detailed route, stopped in its first iteration
     - -1.671 after repair at global route (-0.26 after the tree)
     - -2.8 (-0.37 after the tree)
     - +0.038
     - 6,073
     - not run
     - 53,407
     - 459,691
   * - g60 (trial)
     - route-7's netlist, 60 um between the group memories, gather channel 180 um
     - global route after the tree, before repair
     - -0.20 after the tree
     - -0.54
     - +0.08
     - 7,111
     - not run
     - 53,407
     - 459,691
   * - strip-7 (trial)
     - 598e5dc, revised outline, route-7's netlist
     - global route after the tree, before repair
     - -0.27 after the tree
     - -0.76
     - +0.08
     - 27,762
     - not run
     - same as route-7
     - 459,691
   * - route-7b (trial)
     - f624d93 with ``GPL_KEEP_OVERFLOW`` 0
     - global route (stopped in repair)
     - -0.21 after the tree
     - -0.84
     - +0.07
     - 8,568
     - not run
     - 53,407
     - 459,691
   * - kD (trial)
     - 7c7e41a, gather and accumulate moved into their channels
     - global route after the tree, without repair
     - -0.35 after the tree
     - -0.43
     - +0.06
     - 21,756
     - not run
     - 53,407
     - 459,691
   * - kE (trial)
     - 7c7e41a, accumulate moved into its channels
     - global route after the tree, without repair
     - -0.21 after the tree
     - -0.39
     - +0.07
     - 7,864
     - not run
     - 53,407
     - 459,691
   * - kJ (trial)
     - 75a2df1, as kE without the read port's address logic
     - global route after the tree, without repair
     - -0.21 after the tree
     - -0.34
     - +0.08
     - 12,324
     - not run
     - 53,407
     - 459,691
   * - kH (trial)
     - 75a2df1, as kJ with ``u_group_mem1`` R90
     - global route after the tree, without repair
     - -0.18 after the tree
     - -0.33
     - +0.07
     - 16,546
     - not run
     - 53,407
     - 459,691
   * - kI (trial)
     - 75a2df1, ``u_group_mem1`` R90
     - global route after the tree, without repair
     - -0.33 after the tree
     - -0.43
     - +0.07
     - 15,699
     - not run
     - 53,407
     - 459,691
   * - kM (trial)
     - 1f9d60d, route-7's placement with repair buffers moved out of the macro row
     - global route, stopped after 50 iterations
     - -3.96 after the tree
     - -52.89
     - +0.08
     - 27,826 in the report after 50
     - not run
     - 53,407
     - 459,691
   * - kN (trial)
     - 1f9d60d, kE's placement with repair buffers moved out of the macro row
     - global route, stopped after 60 iterations
     - -0.21 after the tree
     - -0.30
     - +0.07
     - 23,039 in the report after 60
     - not run
     - 53,407
     - 459,691
   * - kK (trial)
     - 75a2df1, macro gaps 60 40 40 60 344 60 40 60, the 344 um channel open
     - global route after the tree, without repair
     - -0.17 after the tree
     - -0.73
     - +0.07
     - 2,945
     - not run
     - 53,407
     - 459,691
   * - kL (trial)
     - 75a2df1, kK with the accumulate fences
     - global route, stopped after 70 iterations
     - -0.49 after the tree
     - -3.86
     - +0.07
     - 8,085 in the report after 70
     - not run
     - 53,407
     - 459,691
   * - route-8 base
     - c8a2704, the 344 um middle channel
     - detailed route, stopped in pin access
     - -2.127 after repair at global route (-0.17 after the tree)
     - -473 (-0.73 after the tree)
     - -0.051
     - 2,945
     - not run
     - 53,407
     - 459,691
   * - kO (trial)
     - c8a2704, ``u_acc_mem_i0`` MXR90 and ``u_acc_mem_q1`` R90, gaps 60 40 60 60 304 60 60 60
     - global route after the tree, without repair
     - -0.16 after the tree
     - -0.59
     - +0.07
     - 5,519
     - not run
     - 53,407
     - 459,691
   * - kP (trial)
     - c8a2704, routability-driven placement
     - global route after the tree, without repair
     - -0.45 after the tree
     - -1.59
     - +0.07
     - 8,183
     - not run
     - 53,407
     - 459,691
   * - kS (trial)
     - c8a2704, revised outline, kK's netlist and outline
     - global route after the tree, without repair
     - -0.34 after the tree
     - -2.62
     - +0.08
     - 25,940
     - not run
     - 53,407
     - 459,691
   * - kQ (trial)
     - c8a2704, accumulate channels open to placement
     - global route after the tree, without repair
     - -0.58 after the tree
     - -0.93
     - +0.07
     - 601
     - not run
     - 53,407
     - 459,691
   * - kR (trial)
     - c8a2704, ``u_acc_mem_q0`` R90 and ``u_acc_mem_i1`` MXR90
     - global route after the tree, without repair
     - -0.21 after the tree
     - -0.99
     - +0.08
     - 6,133
     - not run
     - 53,407
     - 459,691
   * - kT (trial)
     - c8a2704, kR with the accumulate channels open
     - global route, stopped after 50 iterations
     - -0.10 after the tree
     - -0.38
     - +0.08
     - 4,468 in the report after 50
     - not run
     - 53,407
     - 459,691
   * - route-9 base
     - 3bbd196, the accumulate channels open to placement
     - global route, stopped in ``repair_timing``
     - -3.247 in ``repair_timing`` at global route (-0.58 after the tree)
     - -527 (-0.93 after the tree)
     - +0.07 after the tree
     - 601
     - not run
     - 53,407
     - 459,691
   * - kV (trial)
     - 3bbd196, accumulate fences
     - global route, stopped after 20 iterations
     - -0.20 after the tree
     - -0.72
     - +0.07
     - 5,608 in the report after 20
     - not run
     - 53,407
     - 459,691
   * - kU (trial)
     - 3bbd196 settings, revised outline, kQ's netlist and outline
     - global route after the tree, without repair
     - -0.10 after the tree
     - -0.30
     - +0.04
     - 23,876
     - not run
     - 53,407
     - 459,691
   * - route-10 base
     - 378dbe3 on route-9's clean checkout, from its tree database
     - GDS and sign-off; detailed route bounded to 5 iterations
     - -3.641 sign-off at ss (-3.292 after repair at global route)
     - -359.5
     - met
     - 601
     - 1,463
     - 53,407
     - 459,691
   * - kW (trial)
     - 378dbe3 settings, ``PLACE_DENSITY`` 0.48
     - global route, stopped after 55 iterations
     - -0.39 after the tree
     - -3.15
     - +0.07
     - 3,587 in the report after 55 (kQ: 606)
     - not run
     - 53,407
     - 459,691
   * - kX (trial)
     - 378dbe3 settings, ``PLACE_DENSITY`` 0.44
     - global route, stopped after 47 iterations
     - -0.25 after the tree
     - -0.62
     - +0.07
     - 1,968 in the report after 45 (kQ: 575)
     - not run
     - 53,407
     - 459,691
   * - la (trial)
     - 378dbe3 settings, ``GPL_TIMING_DRIVEN`` 0
     - global route, stopped after 21 iterations
     - -0.30 after the tree
     - -2.52
     - +0.07
     - 4,898 in the report after 20 (kQ: 645)
     - not run
     - 53,407
     - 459,691
   * - kY (trial)
     - kQ's tree database, ``global_route -use_cugr``
     - global route after the tree, without repair
     - (kQ's tree)
     - (kQ's tree)
     - (kQ's tree)
     - 83,417 (CUGR's count), 42,515 nets
     - not run
     - 53,407
     - 459,691
   * - kZ (trial)
     - kQ's tree database, ``-critical_nets_percentage 10``
     - global route, stopped after 48 iterations
     - (kQ's tree)
     - (kQ's tree)
     - (kQ's tree)
     - as kQ at every report to 45 (575)
     - not run
     - 53,407
     - 459,691
   * - lb (trial)
     - 6934bf6 settings, ``NPRACH_BAND_DENSITY`` 1300 1930 75
     - global route after the tree, without repair
     - -0.27 after the tree
     - -1.77
     - +0.07
     - 2,049 (kQ: 601)
     - not run
     - 53,407
     - 459,691
   * - lc (trial)
     - 6934bf6 settings, ``NPRACH_BAND_DENSITY`` 1300 1930 60
     - global route, stopped after 5 iterations
     - not read
     - not read
     - not read
     - 115,583 in the report after 5 (kQ: 2,826)
     - not run
     - 53,407
     - 459,691
   * - ld (trial)
     - e408d52 settings, ``NPRACH_MACRO_GAPS`` 60 40 40 80 304 80 40 60
     - global route after the tree, without repair
     - -0.19 after the tree
     - -0.51
     - +0.08
     - 0
     - not run
     - 53,407
     - 459,691
   * - le (trial)
     - e408d52 settings, ``NPRACH_MACRO_GAPS`` 60 40 40 100 264 100 40 60
     - global route, stopped after 41 iterations
     - -0.46 after the tree
     - -0.97
     - +0.07
     - 464 in the report after 40 (kQ: 470)
     - not run
     - 53,407
     - 459,691
   * - lf (trial)
     - d83c832 on ld's tree, ``NPRACH_LAYER_ADJUSTMENT`` 0.4 0.3 0.15 0.1
     - global route, stopped after 36 iterations
     - (ld's tree)
     - (ld's tree)
     - (ld's tree)
     - 6,670 in the report after 35 (ld: 1 after 15)
     - not run
     - 53,407
     - 459,691
   * - route-10e base
     - e408d52 on route-10's checkout, from its routed database
     - repair stage after routing (first form), GDS and sign-off
     - -10.018 sign-off at ss
     - -1,543
     - met
     - 601 (route-10's)
     - 2,096
     - 53,407
     - 459,691
   * - route-11 base
     - clean checkout of d477332, from trial ld's tree database
     - detailed route, stopped in its thirteenth iteration (748 after the twelfth)
     - -0.697 after repair at global route
     - -55.8
     - +0.081
     - 0
     - not run
     - 53,407
     - 459,691
   * - eco-3 (trial)
     - e408d52's repair stage with setup repair outside the incremental route, on route-10's routed database
     - repair stage, detailed route of 9 iterations, extraction
     - -4.968 extracted (-1.250 on placement estimates)
     - -607.6
     - +0.078
     - 601 (route-10's)
     - not run
     - 53,407
     - 459,691
   * - route-12 base
     - clean checkout of e298def, from route-11's tree database
     - GDS and sign-off; detailed route 12 iterations, repair stage 10
     - -4.013 sign-off at ss (-0.697 after repair at global route)
     - -81.9
     - +0.083
     - 0
     - 650
     - 53,407
     - 459,691
   * - route-12b base
     - route-12's checkout pulled to 4f5bf2d, repair stage again from route-12's routed database
     - GDS; sign-off of slack, electrical, antenna, routing and LVS only
     - -1.426 sign-off at ss
     - -34.9
     - met
     - 0
     - not run
     - 53,407
     - 459,691
   * - route-13 base
     - clean checkout of a59df3f (the SRAMs' edge strip closed, e716bca), from synthesis
     - global route with repair, stopped
     - -4.851 after repair at global route (-0.159 after the tree)
     - -390.3
     - +0.074
     - 369
     - not run
     - 53,407
     - 459,691
   * - route-14 base
     - clean checkout of ceecf52's tree, from synthesis (make signoff)
     - GDS, sign-off and the project's checks; detailed route 12 iterations, repair stage 10
     - -1.426 sign-off at ss (-0.697 after repair at global route)
     - -34.9
     - +0.083
     - 0
     - 649
     - 53,407
     - 459,691
   * - sA (trial)
     - e298def, revised outline, route-11's netlist
     - global route after the tree, without repair, stopped after 27 congestion iterations
     - -3.05 after the tree
     - -122.4
     - +0.07
     - 72,535 or more in the report after 25
     - not run
     - 53,407
     - 459,691

The records beside this table are Outline trial through global placement,
SRAM power grid in the turned orientation, First synthesis and the choice of
LANES, Placement timing at the slow corner, Legalization and routability
mode, Clock tree and global route, Routing and sign-off, Trials after route-2,
Revised outline: clock tree and global route, Clean-checkout sign-off,
Synthesis with adder cells, Interface registers and channel blockages, and
Clock tree of our own, Units set in their channels, Route-7, Repair on
the routed database, Units fenced into their channels, Accumulate
pipelines beside their memories, Band congestion and detours at global
route, Route-10, Route-11, Route-12, Route-13 and Route-14. From cts-1 on, WNS,
TNS and hold are the flow's own figures after the tree and repair at ss and
ff with placement parasitics and propagated clocks, and overflow is the
global router's total (for trials stopped in global route, the sum of
the last congestion report's entries). For route-2, route-3, route-10, route-10e, route-12 and route-14 they are the sign-off's worst setup at
ss and worst hold over both modes and all corners. place-strip-2 is the place
report of the revised outline with the base's scan netlist, run at 2 threads.
``signoff.csv`` holds the figures that the sign-off of route-14 recorded.

place-5
-------

Both outlines legalized with routability mode off. The place report printed
for the base outline::

    place_report: clk setup WNS -1.320 ns, TNS -10.84 ns, 12 of 10018 endpoints failing
    place_report: hclk setup WNS 5.280 ns, TNS 0.00 ns, 0 of 300 endpoints failing
    place_report: 7 macros legal, supplies connected

and for the revised outline::

    place_report: clk setup WNS -1.040 ns, TNS -9.94 ns, 21 of 10018 endpoints failing

The failing endpoints are lane product registers, as in place-2, now with
their logic stretched along the band. ``scripts/check_floorplan.py`` passed on
both legalized databases:

======================  ===========  ===========
region density          base         revised
======================  ===========  ===========
west end                33.4%        61.6%
gather channel          53.4%        59.0%
group channel           51.5%        59.8%
accumulator channels    44.5%        58.6%
north band              49.7%        55.2%
east end                34.8%        61.8%
placed utilization      47.9%        56.8%
cells in a keep-out     0            0
scan chains             4 x 1,145    4 x 1,145
======================  ===========  ===========

Each outline has four chains of 1,144 or 1,145 flops, and one lockup latch
ahead of the hclk flops. Placed utilization includes scan, repair buffers and taps over the area that
macros and halos leave free; the outline was sized for 40.8% and 46.9%. The
goal of -0.63 ns at placement was not met here; place-6 meets it.

place-6
-------

The next netlist (enable flops scanned, ``m_axis_tlast`` reset, commit
8f29058) was placed on a base outline of 3,620.2 x 965.6 um::

    place_report: clk setup WNS 0.780 ns, TNS 0.00 ns, 0 of 10404 endpoints failing
    place_report: hclk setup WNS 3.540 ns, TNS 0.00 ns, 0 of 300 endpoints failing
    place_report: 7 macros legal, supplies connected

The floorplan check passed (band 50.0%, gather channel 53.4%, accumulator
channels 47.5%, placed utilization 48.2%, four chains of 1,241 flops), and
the scan-shift simulation of its netlist passed on all four chains. A clean-clone run of .ci/run at c4d17b2
placed the revised outline of this netlist (core 3,620.2 x 919.36 um, sized
for 46.7%, 58.4% placed, every region within its bound)::

    place_report: clk setup WNS -1.970 ns, TNS -82.71 ns, 146 of 10404 endpoints failing

The base outline in the same run repeated place-6 exactly (+0.780 ns).
