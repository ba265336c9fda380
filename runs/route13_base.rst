Route-13
========

Route-13 is a clean checkout of a59df3f running ``make signoff
FLOW_CORES=10`` from synthesis: the first run of the base outline from the
sources since e716bca (the SRAMs' run-time LEF with the edge strip closed)
and 4f5bf2d (the repair stage's layer adjustments). It was stopped after
global route. Its placed netlist also gave the first four-state reset
simulation of a mapped netlist.

Synthesis and placement
-----------------------

Synthesis gave the same 53,407 cells as route-11, and placement repair
inserted 136 buffers in 173 nets, as on the base before. The place report, with ideal clocks and
placement parasitics::

    place_report: clk setup WNS -5.190 ns, TNS -157.25 ns, 228 of 12751 endpoints failing
    place_report: hclk setup WNS 5.710 ns, TNS 0.00 ns, 0 of 300 endpoints failing

Clock tree and global route
---------------------------

After the tree and its repair, with placement parasitics, setup at ss was
-0.159 ns and hold +0.080 ns with 324 hold buffers (trial ld, whose tree
route-11 and route-12 continued: -0.19 and +0.08 ns). Global route then
ended with congestion, the first overflow on the base since the channel
widths changed::

    [WARNING GRT-0230] Congestion iterations cannot increase overflow, reached the maximum number of times the total overflow can be increased.
    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    met1            335440        166781           49.72%             2 /  0 / 73
    met2            319447        153153           47.94%             0 /  1 / 32
    met3            268047        112675           42.04%             3 /  0 / 246
    met4            170950         32349           18.92%             0 /  1 / 18
    Total          1093884        464958           42.51%             5 /  2 / 369

Route-12, with the kit's obstructions, had 1,112,744 of capacity and no
overflow. Of the congestion report's 333 entries (373 overflow), 239 (277)
lie in gcells that hold an SRAM's east edge, where its pins are, and 236
of those have capacity 0, for example::

    violation type: Horizontal congestion
        srcs: net:u_acc_mem_i0.macro_dout0\[22\] net:net15329
        comment: capacity:0 usage:2 overflow:2
        bbox = (1393.8000, 469.2000) - (1400.7000, 476.1000) on Layer -

``u_acc_mem_i0``'s east edge is at x = 1,394.96 um, inside that gcell.
With the obstructions carried out to the edge, the global router gives the
gcell that holds the pins no horizontal capacity, and nets into the pins
overflow there or detour. Repair
at global route then read::

    final |      19 |     466 |       88 |     10 |    52 |    +0.1% |   -4.851 |     -390.3 |     -465.1 |    517 | u_ingest.rep\[4\]$_DFFE_PN0P_/D

against route-12's -0.697 ns at 260 endpoints. With overflow and setup
this far off, the run was stopped before detailed routing, and ceecf52
reverts e716bca. The markers at the SRAM edges (Route-12 record) need a
fix that leaves the global router the pin-edge gcells, for instance
blockages that only the detailed router reads; none is tried yet.

Four-state reset simulation of the placed netlist
-------------------------------------------------

The placed netlist, written without taps as CI writes it, went through
``scripts/xsim.sh --netlist`` at the commit that added that mode, with the
kit's cell models and the SRAM model (about 30 s)::

    xsim: together: scan_out       unknown in 429 samples, from 125.0 ns to 5475.0 ns
    xsim: together_aligned: scan_out       unknown in 428 samples, from 125.0 ns to 5462.5 ns
    xsim: core_first: scan_out       unknown in 432 samples, from 125.0 ns to 5512.5 ns
    xsim: ahb_first: scan_out       unknown in 424 samples, from 187.5 ns to 5475.0 ns
    XSIM FAIL: together (scan_out unknown); together_aligned (scan_out unknown); core_first (scan_out unknown); ahb_first (scan_out unknown)

The other six outputs were known throughout every run. In function mode
each ``scan_out`` bit follows the last register of its chain through a
buffer, and all four chains end on registers without reset::

    scan_out[0]  u_ingest.start0_set[40]$_DFF_P_      sdfxtp_4
    scan_out[1]  u_cdc.config_held[47]                (through wire16145)
    scan_out[2]  u_search.fetch_index[0]$_DFF_P_      sdfxtp_4
    scan_out[3]  u_peak.threshold_sum[49]$_DFFE_PP_   sedfxtp_4

In the RTL ``scan_out`` is tied low, so the RTL runs pass. The miss is
listed in ``signoff/pending``; the check is unchanged.

Before the settle time was added, the synthesized netlist (``1_2_yosys.v``,
no scan) failed two runs on ``irq``, one sample each at 123.5 ns: the
sample fell 0.98 ns after ``hresetn``, inside the 1 ns that the cell models
give a flop from reset to output. The netlist mode therefore starts each
check at the first falling edge at least 2 ns after the reset's assertion;
the synthesized netlist then passed every run. The planted fault
``tests/faults/netlist_tvalid_no_reset.sed`` (the ``m_axis_tvalid``
register's reset tied off) made every run fail with ``m_axis_tvalid``
unknown, on the synthesized and on the placed netlist.
