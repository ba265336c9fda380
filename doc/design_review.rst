Design review
=============

The plan was reviewed against the requirements before any design work, and
a second review of the plan followed. A third review covers the revised
detection rule of the peak tracker, and a fourth the floorplan with its middle
channel. Each row below is a fault that was shown with a concrete case,
the fix taken, and the test or run that covers it. Rows marked open are
listed in signoff/pending or in the verification document with their reason.
Of the covering runs, gate simulation and sign-off slack have not been run
yet; the bench, model, placement and global-route items have, and global
route fails (F5).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A candidate's first repetition hits only six of its ten bins (tones 3,
       2, 8, 9 give only the +1, -1 and +6 families); the other four keep an
       earlier occasion's sums, which a later 1-repetition search reads.
     - high
     - The first repetition of an occasion writes all ten bins, zero where no
       product falls.
     - Case ``clear_after_long`` (a 1-repetition occasion at threshold 1.0
       after a strong 16-repetition one); gate simulation from random memory
       contents.
   * - R2
     - A UE at delay 10 and +1 frequency step peaks at (54, +1) when the
       timing and frequency terms have the same sign; delays 0 and 32 hide it.
     - high
     - ``p = (64 gap f - 8 d t) mod 512`` with ``d`` the later tone minus the
       earlier, stated once in the specification and used by the model.
     - Model self-test at (10, +1) and (37, -2); cases at delays 10 and 37
       with both frequency signs, indices compared word for word.
   * - R3
     - ``tlast`` on the last report cannot meet the 7-cycle bound, and an
       occasion without detections would send nothing.
     - high
     - Reports never carry ``tlast``; every occasion ends with one
       end-of-occasion word with the report count, carrying ``tlast``.
     - Cases with 0, 1 and several detections; report latency assertion.
   * - R4
     - Back-to-back occasions overwrite accumulators still being searched,
       and back-to-back symbols let the gather fall behind the ping-pong
       buffer.
     - high
     - Stall rules on the first beat of repetition ``r + 2`` and on a
       ``tuser`` beat; the search keeps its own copy of count, threshold,
       separation, grid shift and format.
     - Bench run with back-to-back symbols and occasions, measuring the
       cycles with ``s_axis_tready`` low.
   * - R5
     - Toggle crossings with a single-side reset leave the core disabled or
       reloaded depending on whether an even or odd number of writes came
       before; status toggles raise a false interrupt.
     - high
     - Return-to-zero request and acknowledge with a held ``hclk`` copy; the
       whole set is resent after ``rst_n``; ``hresetn`` values reach the core
       at the next occasion.
     - Bench reset runs after an even and an odd number of writes, in
       mid-traffic and mid-handshake.
   * - R6
     - A two-flop synchronizer on ``hresetn`` keeps the AHB target in reset
       during the address phase that a master may start right after release.
     - medium
     - The AHB target and the ``hclk`` side of the crossings take
       ``hresetn`` directly, timed as recovery and removal on ``hclk``.
     - Bench write and read in the first ``hclk`` cycle after ``hresetn``;
       sign-off recovery and removal slack.
   * - R7
     - Back-to-back configuration writes let the ``clk`` side copy a set
       while the cell identity changes.
     - medium
     - The held copy changes only with no transfer in flight; a write during
       a transfer sets a pending bit.
     - Bench run with back-to-back writes and a ``tuser`` at each cycle offset
       of the transfer.
   * - R8
     - Lanes and AHB target in the band above the accumulators alone reach
       106% after the strip.
     - high
     - Lanes spread over the whole band in chain order; search control in the
       accumulator channels; each region sized for both outlines.
     - Floorplan check of per-region density at placement, both outlines.
   * - R9
     - A 150 um gather channel holding gather, hop and accumulate is 77%
       full before taps.
     - high
     - Accumulate adders at the accumulators; group memories 50 um further
       west; 200 um gather channel.
     - As R8.
   * - R10
     - Accumulate on port 1 and port 0 of turned SRAMs puts over 200 nets
       across the band's middle, about as many as met3 has tracks after the
       strip.
     - medium
     - Accumulate reads and writes on port 0 beside each macro; port 1 serves
       the lanes only.
     - Global-route congestion at the band's middle, both outlines.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - S1
     - A single noise-free UE with many repetitions gives a grid sidelobe near
       ``(t0 + 27, f0 + 4)`` at about 83% of its peak energy, which passes the
       separation check and is reported as a second UE.
     - high
     - The tracker rejects a point that lies under the best's sidelobe level
       and checks the second again whenever the best is replaced
       (Specification, Peak tracker and Sidelobe levels), in the RTL since
       the one-pass tracker.
     - Model test ``test_quality_single_ue_one_report`` passes. In noise one
       sidelobe among 46 reports at 4 repetitions and amplitude 900 still
       passes its level
       (``test_single_ue_in_noise_one_report``, failing and listed).
   * - S2
     - The mean energy of the grid includes the signal, so a single UE can
       never exceed 9 times the floor, and two equal colliding UEs reach only
       about 5.2.
     - high
     - The floor by hop class removes the best's share
       (Specification, Noise floor and threshold), in the RTL since the
       one-pass tracker. Two equal UEs still hold each other's share (R4),
       and their sidelobes add into ghosts (R2).
     - Model tests ``test_floor_removes_ue`` and
       ``test_quality_two_equal_ues_at_default_threshold`` pass;
       ``test_quality_two_ues_21_apart`` fails and is listed.
   * - S3
     - With ``m_axis_tready`` held low during a search, nothing stops the
       search when the report FIFO is full, so reports or the
       end-of-occasion word are dropped.
     - high
     - The search starts a candidate's antenna 1 pass only when the FIFO has
       three free places.
     - Bench backpressure run.
   * - S4
     - ``hresetn`` asserted while the ``clk`` side captures a configuration
       resets the held data under it, so the core can take a mixed set.
     - high
     - The held copy has no reset; ``hresetn`` clears only the handshake, and
       the reset values are loaded and sent after release once the
       acknowledge is low.
     - Bench ``hresetn`` runs at seeded points of the configuration
       handshake; the bench cannot see a mixture that the reset values then
       overwrite (Verification, What is not covered).
   * - S5
     - After ``rst_n`` alone, a ``tuser`` beat in the first cycles after
       release starts an occasion on the reset configuration.
     - high
     - ``s_axis_tready`` stays low after ``rst_n`` until the resent
       configuration has arrived.
     - Bench beat offered in the first cycle after ``rst_n`` is released.
   * - S6
     - A one-pass tracker with two entries can discard the true second peak
       when the best moves within the separation of an earlier second.
     - medium
     - A backup entry keeps the best point that does not lie under the best,
       and it can become the second when the best moves (Specification, Peak
       tracker), in the RTL since the one-pass tracker.
     - Model test ``test_quality_tracker_keeps_separated_point`` passes.
       Two UEs 3.5 steps apart still share one main lobe
       (``test_quality_second_peak_near_split_ue``, failing and listed).

Own findings
------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - A fixed energy scaling (lane sum to 30 bits, squared, to 32 bits)
       either saturates a strong 128-repetition occasion or leaves a weak
       1-repetition one below one step of energy.
     - medium
     - Programmable ``grid_shift`` ahead of a 16-bit saturation, so energies
       are exact squares below 2^31.
     - Cases at 1 and 128 repetitions.
   * - F2
     - An aborted occasion produced no word, so the L1 controller could wait
       for an end-of-occasion word forever.
     - medium
     - Aborted and refused occasions send an end-of-occasion word with the
       error bit.
     - Bench framing run.
   * - F3
     - The scan swap matched only plain flops, so 384 enable flops
       (``edfxtp``) of the report FIFO, the peak tracker and the event
       crossing were on no chain (scan-shift simulation of the placed
       netlist).
     - high
     - Enable flops become ``sedfxtp``; the floorplan check counts them.
     - Scan-shift simulation in CI, four chains of 1,241 flops.
   * - F4
     - ``m_axis_tlast`` shared the unreset ``tdata`` register and was
       unknown from reset until the first report.
     - low
     - ``m_axis_tlast`` has its own reset.
     - Four-state reset simulation in CI.
   * - F5
     - About 1,100 to 1,570 nets cross each vertical line through the band
       of the placed design, against some 630 east-west tracks in a band
       252 um tall; R10 counted 150 for a 38,000-cell design. Global route
       overflows over the macros (54,612 on the base outline; 8,804 with
       the outline sized for 25%, all of it on nets across the macros).
     - high
     - Partly fixed. The adder-cell synthesis halves the netlist (53,407
       cells), the registers at the SRAM pins are set beside their pins, and
       the channels are closed to global placement, so that the logic sits
       in the band: global route of the placed design fell from 18,041 to
       4,520 overflow (trials pE1 and pE4). The frozen RTL's placement
       overflows 13,279, and 24,169 after the tree and its repair, most of
       it on repair buffers and clock leaves that join two channels
       (Interface registers and channel blockages record, route-4 record).
       The project's clock tree brought the latter to 16,690 (route-5).
       The macros now stand 48 um above the core edge, so that the south
       channel under them carries east-west wires between the channels'
       lower parts: 9,950 after the tree against 19,534 (trials fH and fG,
       Units in their channels record). With the accumulate channels at
       80 um and the middle channel at 304 um, global route of the base
       outline overflows 0 after the tree and after repair (trial ld,
       route-11). The revised outline has not been routed with these
       widths, so the item stays open there. The width change has had no
       review of its own yet.
     - Global route of the trials and of the routed runs (Interface
       registers and channel blockages record, Units in their channels
       record, Band congestion and detours at global route record,
       Route-11 record).
   * - F6
     - The locked planned size of 76,000 cells seemed to misstate the
       requirements' estimate of 38,000.
     - low
     - None needed. The 76,000 is this level's ceiling, set at twice the
       estimate because synthesis settings alone move the count by about
       half: the RTL of route-3 gave 92,668 cells with generic gates and
       46,691 with the platform's adder cells (trial synC2).
     - Sign-off size check.

Third review
------------

The revised rule (a second pass against the final best, sidelobe levels and a
floor without the best's share) was reviewed against the requirements and the
specification alone. Figures marked "float" come from evaluating the
specification's formulas directly in floating point, with ideal twiddles, two
antennas of equal gain, ``s = 1/2`` unless stated, and the conjugate cross
products between two UEs left out. They are not runs of the model or the bench.

These parts were recomputed and hold:

- the widths of ``F``, ``P``, the sidelobe bound and the scaled energy, and the
  identity ``9 * 2^17 = 256 * 4608``
- the port schedule of the second pass, in which round ``r`` of the next
  antenna 0 pass overwrites a point ``8 + 7r`` cycles after its read at 3
  lanes, ``6 + 6r`` at 4 and ``8 + 5r`` at 5
- the search time of about 166,232 cycles at 3 lanes
- the level table, which its definition reproduces cell for cell, with 53
  offsets at 16, and no single UE at ``s = n / R`` (``R`` up to 8) and 1/32-step
  positions whose sidelobe passes it
- the noise margin of 1/8, with which single UEs in noise gave a false rank 1
  in at most 0.5% of detections at 0x0D80 (float)
- the floor figures 81, 13.5, 7.4 and the threshold 0x0D80

After the rows were written, R2, R3 and R6 were checked with the integer
functions of the reference model (``lane_sums``, ``energies``,
``track_peaks``, ``noise_floor`` and ``detected``) on bins built from the
response in Sidelobe levels. They gave the same outcomes. For R2 rank 0 is at
(46, -4) with no rank 1, for R3 the UE reaches 13.46 times the floor and is
not reported, and for R6 rank 0 moves to (10, 1) and is not reported once the
peak component passes full scale.

The rows below give what the one-pass rule that replaced it does. The RTL
follows that rule, and its open rows and failing model tests are listed in
signoff/pending and in the verification document.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - Any candidate. Its last grid energy leaves the lanes in cycle ``c``, and
       its reports are valid in ``c + 520`` and ``c + 521`` and the
       end-of-occasion word in ``c + 522`` (Specification, Report latency),
       against the required 7 cycles. The specification reaches 7 only by
       counting from the second-pass read of point 511, which is not the
       candidate's last grid energy, and the requirements list the report
       bound among the risks that cannot be pipelined away. The one-cycle
       tracker requirement is likewise met only per pass, with each pass
       keeping one peak.
     - high
     - The rule is now one pass (Specification, Peak tracker). The tracker
       takes each energy once, as the antenna 1 pass delivers it, and the
       sidelobe check runs against the running best: its level and the bound
       ``L * E1`` are formed in the cycle before the point arrives, and the
       point just before it is at a level of 16. The floor uses a sum of
       ``threshold * E`` built during the pass, so two cycles of adds
       follow the loop. Rank 0, rank 1 and the end-of-occasion word are valid
       5, 6 and 7 cycles after ``candidate_end``, and the search takes no
       extra cycles.
     - Specification, Report latency and Loop timing. Model test
       ``test_pipelined_tracker_matches_rule`` checks the cycle form of the
       loop against the rule. The assertions in ``nprach_report`` count
       from ``candidate_end`` and hold on the RTL in every bench run.

   * - R2
     - Two equal noise-free UEs on one candidate at (10, 0) and (18, 0). Their
       sidelobes about 28 timing and 4 frequency steps away add in phase at
       (46, -4), 2.3 times a single UE's peak, which becomes rank 0. Both UEs
       lie at offsets with ``L`` = 16 from it, so no rank 1 is taken. Both are
       lost, and a point 28 timing steps from each of them and 4 frequency
       steps (356 Hz in format 0) away is reported. Over the 456
       offsets with a timing distance of 4 or more (float, separation 4) rank
       0 is at neither UE at 235, and both UEs are reported within one step of
       their points at only 189. Every timing distance from 4 to 24 at one
       frequency fails. Limits of the two-peak rule names three spacings and
       states that colliding UEs are reported at their own points at all
       others.
     - high
     - None within a rule on grid energies, for the reason given.
       Limits of the two-peak rule now lists the causes and the model's
       figures (both UEs resolved at 48 of 145 offsets, rank 0 at neither at
       84) and no longer claims that other spacings work.
     - Open. Model test ``test_quality_collision_spacings`` fails and is
       listed with that figure.

   * - R3
     - A candidate whose second hop has one sign in every repetition (``n`` = 0
       or ``R``) has six bins of ``R`` and four empty ones. That is every
       candidate of a 1-repetition occasion and, with even hops, about half of
       them at 2 repetitions. The uniform pattern of the best point removes
       only part of such a UE, so a noise-free UE reaches 13.5 times the floor
       on a grid point and 12.8 (float, median over positions) at any SNR. At
       0x0D80, which Noise floor gives as the equivalent of 6.0, these UEs are
       never reported.
     - high
     - Floor class ``q`` (6 to 9), the smallest integer with
       ``1 / q <= kappa``, from ``n`` and ``R`` by two integer compares;
       ``n`` comes from twelve counters in the hop generator, one per first
       tone. The floor is ``(q N / 512 - E1) / (q - 1)``, so a noise-free UE
       reaches at least ``(q - 1)^2`` times it and one with one-sign hops is
       removed entirely. The cost is a higher noise pass rate in class 6
       (51 of 400 noise-only candidates at 0x0D80, 1 at 0x3000), which the
       Noise floor and threshold section gives.
     - Model tests ``test_floor_class_against_kappa``,
       ``test_one_sign_hops_reported`` (1 and 2 repetitions with ``n`` = 0 at
       0x0D80), ``test_floor_removes_ue`` and ``test_noise_only_pass_rate``.

   * - R4
     - Two equal colliding UEs reach about 7.4 times the floor (Noise floor),
       so at 0x0D80 neither is reported. Over random separated pairs (float,
       timing distance 5 to 32, high SNR) both were reported at their points
       in 3.4% of trials at threshold 13.5 and 29% at 7.0, while noise-only
       grids passed 7.0 in 6.4% of candidates. No threshold gives both
       collision detection and a low false-alarm rate.
     - medium
     - Open. Each UE's share stays in the other's floor. Removing the
       second's share as well needs the phase between the two points or a
       table of pattern overlaps, and it was not evaluated here. Two equal
       UEs on the class floor reach about ``q - 1`` times it, so case
       ``fifo_full`` uses threshold 8.0 for its two reports.
     - Model test ``test_quality_two_equal_ues_at_default_threshold`` passes
       on its seed at 0x0D80 against the class floor; there is no count of
       noise-only reports at a collision threshold yet.

   * - R5
     - Two equal UEs within one timing step of each other and 2 frequency
       steps apart, as colliding UEs in a small cell usually are. With
       separation 4 the second UE can never be rank 1, and at threshold 7.0 a
       rank 1 was reported at another point in 991 of 1,000 float trials. With
       separation 0 the sidelobe test alone gave both UEs at their points in
       997. The sidelobe test now rejects the best's main lobe, so a
       timing-only separation blocks real UEs and passes false ones.
     - medium
     - Open. The separation keeps the timing-only meaning that the
       interface document gives it. With separation 0 two UEs at one timing
       and 2 frequency steps apart are still not resolved: they share one
       main lobe, and rank 0 and rank 1 land at (30, 0) and (30, 2) for UEs
       at (30, -1) and (30, 1).
     - Model test ``test_quality_two_ues_one_timing`` (separation 0),
       failing and listed. A test at separation 4 would ask for more than
       the separation register defines.

   * - R6
     - A single UE whose peak ``LI`` and ``LQ`` reach twice full scale, that
       is ``grid_shift`` one step too small. Saturation flattens the main
       lobe. Rank 0 moves from (10, 0) to (10, 1), a rank 1 appears at
       (38, 3) with ``E2 = 0.97 E1``, and ``E1`` falls from 81 to 4.5 times
       the floor (float), so the strongest UE of the occasion is not reported
       at 0x0D80. At four times full scale rank 0 is the earliest of 7 tied
       saturated points. Nothing in a report, the end-of-occasion word or the
       status shows that the grid saturated, and one ``grid_shift`` must serve
       every candidate and UE power of an occasion.
     - high
     - Each candidate has a saturation flag (a lane sum clipped to 16 bits
       or a combined energy clipped). A saturated candidate reports no rank
       1, its rank 0 report carries the flag in bit 46 and the
       end-of-occasion word the OR of the occasion in bit 60, both reserved
       bits of the interface document's word formats today (Specification,
       Saturation). The rank 0 point of a saturated grid can still be off.
     - Model test ``test_saturation_flagged`` (128 repetitions, ``grid_shift``
       fitted, one and two steps too small); case ``saturation``, which the
       bench plays on the RTL with both bits set and no rank 1.

   * - R7
     - ``L`` is 4 or more at 394 of the 456 offsets with a timing distance of
       4 or more, 8 or more at 178 and 16 at 34. A second UE 6 dB below the
       first is therefore never rank 1 at 394 offsets, one 3 dB below at 178,
       and an equal one at 34 (timing distance 24 to 30, frequency distance 3
       or 4). The levels are the largest over all ``s``, although ``s`` is
       fixed for a candidate. Limits of the two-peak rule does not mention
       this.
     - medium
     - Tables by floor class were computed from the definition. At ``q = 9``
       the counts fell to 338, 90 and 18, at ``q = 6`` they stayed at 390, 178
       and 34, and with the 1/8 margin the single UEs in noise then gave two
       rank 1 reports at 4 repetitions and amplitude 900; a 1/4 margin
       removed them but raised the counts above the single table's. One table is kept, and the blind
       offsets are in Limits of the two-peak rule.
     - Open. Model test ``test_quality_second_ue_3db_below`` (second UE 3 dB
       below at (38, 2)) fails: rank 1 is at (38, 1), one frequency step
       off.

   * - R8
     - The second pass rests on two orders that the specification derives from
       cycle counts but does not state. It does not give the cycle in which
       the tracker takes point 511 relative to the read of point 0, so it does
       not show that the bound for point 0 uses the final best. With the best
       at point 511 (63, 3), point 0 is its neighbour across the wrap
       (``dist`` 1, ``fdist`` 1), and a bound from the earlier best would take
       it as rank 1 inside the main lobe. Stall rule 2 lets the next occasion
       start during the last antenna 1 pass, and its configuration stays out
       of the search copy only because a repetition takes at least 960 beats,
       longer than the 515 cycles of the last second pass.
     - low
     - With one pass the best at point 511 re-checks every kept entry
       against itself, with circular distances, so point 0 next to it is
       dropped. The search copy of the configuration holds until the
       end-of-occasion word is queued (Specification, Report FIFO and
       backpressure), and the class counts hold until the next occasion's
       first beat, which waits for the last accumulator read.
     - Model test ``test_tracker_wrap`` (best at point 511 with a strong
       point 0, and the reverse). No bench case of back-to-back
       1-repetition occasions with different separations and no assertion
       in ``nprach_peak`` yet.

   * - R9
     - The specification defines outcomes that no listed test reaches.
       Threshold 0 reports every nonzero best and second, up to 96 reports an
       occasion. The largest threshold reports nothing. An all-zero grid gives
       ``F`` = 0 and no report. Separation 32 admits only timing distance 32,
       and a separation above 32 admits no rank 1, which the specification
       does not say. Equal energies give the earliest best and the earliest
       second. A negative ``F`` reports every point and arises only from
       twiddle rounding, so it is hard to reach from the ports. An occasion
       aborted during the last second pass, with one word in the FIFO and
       ``m_axis_tready`` low, must queue its end-of-occasion word after the
       searched occasion's.
     - low
     - The specification now states that a separation above 32 leaves the
       second empty. The other outcomes follow from the rule: threshold 0
       reports every nonzero best and every second of an unsaturated grid, an
       all-zero grid reports nothing, ties keep the earliest, and a negative
       floor passes every tested point.
     - Model tests ``test_threshold_zero_reports_every_point``,
       ``test_largest_threshold_and_zero_grid``,
       ``test_tracker_separation_limits``, ``test_tracker_ties_keep_earlier``,
       ``test_threshold_against_floor`` (negative floor) and
       ``test_abort_after_searched_occasion``. The bench cases and the test at
       the ports of ``nprach_peak`` are not written.

Fourth review
-------------

The floorplan with the 344 um middle channel (Specification, Floorplan and
Revised outline) was reviewed against the requirements and the
specification alone, with no run or tool. These parts were recomputed and
hold: the row length (3,619.78 um, 3,620.20 on the site grid), the core of
352 rows and its aspect of 3.78, the die area, the utilization of 40.9% and
47.1% on the specification's free area, the 16-row strip, every port's
registers in the channel that its pins face, the channel fills, and the
search time of 2.06 ms at 3 lanes.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - P1
     - The free area leaves out the 48 um strip under each macro
       (122,231 um2), which the text called neither macro nor halo. Counted
       as free, the base is at 37.1% and one eighth of the free area is 17
       rows, not 16.
     - high
     - The specification now defines each macro's south halo as reaching
       the core edge (the south channel, where no cell is placed), so the
       41%, the 47% and the 16-row strip follow the requirements' "area that
       macros and halos leave free". The halo's size is our reading; the
       requirements do not give one.
     - Floorplan check, utilization line of both outlines (CI).
   * - P2
     - The ingest reads each group memory on port 1 and writes it on port 0,
       which face opposite channels, so its read word or sum (32 nets) crosses
       each group memory, and the text gave it no region.
     - medium
     - The crossing is listed in the specification's Floorplan with the
       other nets that must cross a macro. The RTL is frozen and the ingest
       takes a beat every cycle, so it keeps both ports; the ingest is left
       to placement in the west end and the band above the group memories.
     - Global route overflow (open, F5).
   * - P3
     - The search reads ``u_acc_mem_i0`` and ``u_acc_mem_q1`` on port 1,
       whose pins face channels two macros away from the middle channel:
       about 42 nets each cross two macros, and the lanes' energies cross
       two more to the grid memory.
     - medium
     - Listed in the specification's Floorplan. Trial kO turns
       ``u_acc_mem_i0`` to MXR90 and ``u_acc_mem_q1`` to R90, so that their
       read ports face the channels beside ``u_acc_mem_q0`` and
       ``u_acc_mem_i1``, one macro from the middle channel.
     - Trial kO at global route (Units fenced into their channels record).
   * - P4
     - The revised outline's 43.52 um come out of the band, which shrinks
       from 216.3 to 172.8 um; the band's density rises from about 41% to
       about 51% by estimate.
     - medium
     - None in the plan yet. The floorplan check holds every region of the
       revised outline to the specification's 70% after placement.
     - Floorplan check on the revised outline (CI).
   * - P5
     - Stream pins "centered" on the west and east edges would move
       21.76 um on the shorter revised die, which the requirements forbid.
     - medium
     - The specification now centres them on the base outline's edges, and
       the revised outline keeps every west, east and south pin's position.
     - Floorplan check's pin comparison with the base (CI).
   * - P6
     - The channel height was given as 777 um; the row gives
       48 + 683.1 + 10 = 741.1 um.
     - low
     - The derivation uses 741 um.
     - Specification text.
   * - P7
     - 50 um set down to the 6.9 um grid is not 48 um.
     - low
     - The text gives 47.84 um (the macro grid starts at 0.8 um) and says
       that the area counts the 50 um that the outline script asks for.
     - Floorplan check, macro row line.
   * - P8
     - The port register estimate counted write masks, which are tied high.
     - low
     - Left out of the count.
     - Specification text.
   * - P9
     - The overflow figures quoted (9,950, 6,073, 2,945) come from different
       trials and none is zero.
     - low
     - Each figure names its trial and record. Zero overflow is the gate:
       the base outline reaches it in trial ld and route-11, and the revised
       outline stays open (F5).
     - Global route overflow (open, F5).
   * - P10
     - The south pins were placed at "the middle channels", plural.
     - low
     - Named as the one middle channel.
     - Floorplan check, pin line.
   * - P11
     - The revised outline was said to be derived from the cell area; at
       47% that gives 337 rows, the strip gives 336.
     - low
     - Derived from the strip only.
     - Floorplan check, utilization line of the revised outline (CI).

Fifth review
------------

The floorplan with the 80 um accumulate channels and the 304 um middle
channel (Specification, Floorplan) was reviewed against the requirements and
the specification alone, with no run or tool, by a reviewer who had no part
in the change. These parts were recomputed and hold: the channel widths
(704 um in both plans, so the die and the middle channel's centre at
x = 2,038.16 um are unchanged), the macro and halo area of 2,270,750 um2, the
core of 352 rows, the free area and 40.9%, the band of 216.5 um, the strip of
41.27 um and 47.1% on the specification's count, the fill of the 40, 60 and
80 um channels, and the channel that each of the 14 ports' registers sits in
for the row's orientations.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - W1
     - The text gave 2,945 overflow "with these widths" and 0 for the same
       widths a sentence later.
     - medium
     - Each figure now names its widths: 6,073 (route-7's widths), 2,945
       (60 and 344 um, units fenced, kK), 601 (open accumulate channels,
       kQ), 0 (80 and 304 um, ld).
     - Specification text.
   * - W2
     - The middle channel's contents (113,000 um2) fill 53.7% of its rows,
       not about half, and leave about 2,700 um2 under the placer's 0.55.
     - medium
     - The text gives 54% and says that the channel's density after
       placement has not been measured. Route-11's global route after the
       tree is clean with this fill.
     - Route-11 (global route overflow 0).
   * - W3
     - The utilization counts a 50 um south channel, and the macros stand at
       47.84 um. On the placed geometry the cells fill 40.7% of the base and
       46.8% of the revised outline, under the requirements' 47%.
     - medium
     - Open. The outline stays at 352 rows for the routed base; 351 rows
       would give 41.0% and 47.3% and needs both outlines placed again. The
       specification states both counts.
     - Floorplan check, utilization line (on the specification's count).
   * - W4
     - The 16-row strip gives the neighbour 157,551 um2, 13.2% of the free
       area, where the requirements ask for one eighth.
     - medium
     - The revised die now gives up exactly 41.27 um (3,631.24 x 932.49 um).
       The core still loses 16 rows, and its north margin grows from 8.16 to
       10.41 um.
     - Floorplan of the revised outline (``outline.json``).
   * - W5
     - The revised band (173.0 um, 20% lower) has no density or track
       figures, and no global route of the revised outline with the new
       widths is cited.
     - medium
     - Trial sA routes the revised outline with the new widths globally
       (Revised outline record). P4 gave the density estimate.
     - Global route overflow of the revised outline (open, F5).
   * - W6
     - The die-area goal of 3,565,600 um2 had no source in the text.
     - low
     - Named as the sign-off limits' goal on die area.
     - Specification text.
   * - W7
     - The south channel was 50, 47.84 and 48 um in different places, and
       the site rounding and core margins were not given.
     - low
     - The table gives 47.84 um, the text says that the count assumes 50 um
       (W3), and the rounding to 7,870 sites and the margins are stated.
     - Specification text.
   * - W8
     - Route-7's widths as quoted (200, 100, 124 and 60 um elsewhere) add up
       to 724 um, not 704.
     - low
     - The gap between the group memories was 40 um. Corrected.
     - Specification text.
   * - W9
     - The list of nets that cross a macro leaves out antenna 1's samples,
       which run from the west end to the port 0 registers of
       ``u_group_mem1`` across ``u_group_mem0``.
     - low
     - Added to the list.
     - Specification text.
