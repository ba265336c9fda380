Verification
============

The top-level testbench ``nprach_tb`` (``tb/nprach_tb.sv`` with
``tb/nprach_tb_pkg.sv`` and ``tb/nprach_tb_tests.svh``) drives ``nprach`` only
at its ports and checks it against the NPRACH detector specification and
interface document. It was written from those two documents and from the case
files of the reference model, not from the RTL. It runs under Verilator 5
(``--binary --timing``) from the repository root, once for each run below, and
every run ends with ``BENCH PASS`` or ``BENCH FAIL``.

How the bench works
-------------------

``clk`` runs at the period that ``+period_ns`` gives (12.5 ns). ``hclk`` runs
at 20.03 ns, within 1% of 20 ns but with no simple ratio to ``clk``, so the
phase between the clocks drifts through every value during a run. The bench
drives every stream and AHB input on a falling edge and samples every output
on the rising edge that uses it, which keeps it free of races on the RTL and
on netlists.

- **Case player.** Reads ``tests/cases/NAME.txt``, writes the ``C`` lines over
  AHB, waits 1 us and for ``STATUS.PENDING`` = 0, and sends the beats. The
  ``E`` words of each occasion are queued before its beats, and every word on
  ``m_axis`` is compared with the head of the queue. A missing, extra or
  different word fails the run, as does ``m_axis_tlast`` on any word whose
  bit 63 is 0 or its absence on an end-of-occasion word.
- **Interrupt bits.** Each case file is played with ``IRQ_ENABLE`` = 7 after a
  clear of ``IRQ_STATUS``. At the end the bench expects DONE when an
  end-of-occasion word was taken, CONFIG_ERROR when an error word came from an
  occasion whose ``OFFSET + count`` exceeds 48, FRAME_ERROR for any other
  error word, and ``irq`` equal to the OR of the enabled bits.
- **Probe.** A ``tuser`` beat followed by a beat with ``tlast`` at beat 1. Two
  configuration sets tell apart what the clk side used: set A (format 0,
  12 subcarriers at offset 0) starts an occasion that the second beat aborts,
  giving an error word with format 0 and FRAME_ERROR; set B (format 1,
  offset 40) is refused, giving an error word with format 1 and CONFIG_ERROR.
  The two mixtures give the other two pairings, and ENABLE = 0 gives nothing.
  A probe costs about a hundred cycles, so sweeps over every cycle offset
  are cheap.
- **Stream checks in every run.** ``m_axis_tvalid`` never falls before its
  word is taken and the word and ``m_axis_tlast`` never change while it
  waits. While ``rst_n`` is low, ``s_axis_tready`` and ``m_axis_tvalid`` are
  low. While ``hresetn`` is low, ``ahb_hreadyout`` is high and ``irq`` low.
  ``ahb_hreadyout`` is high and ``ahb_hresp`` low at every transfer. The
  bench checks its own ``s_axis`` beats stay in place until taken.
- **Resets.** Each reset pulse holds the reset low for 8 full ``hclk`` cycles,
  the minimum of the interface document, and releases it on a falling
  ``hclk`` edge. Assertion times are random (seeded by ``+seed``) and fall at
  any phase of either clock.
- **Pause.** With ``+pause_beat=N`` the stream of every occasion stops
  after its beat ``N``. ``s_axis_tvalid`` is then low for P + 1 cycles,
  where P is ``+pause_cycles`` plus the occasion's index in its case mod 4,
  so that four occasions of one case meet the ingest at four consecutive
  phases.
- **Held words.** With ``+hold=NAME`` the case NAME is played with
  ``m_axis_tready`` low from its first occasion until the search of its last
  occasion has had time to end. Every word of the case must then leave within
  8 cycles of ``m_axis_tready`` rising, which only a full FIFO of four words
  allows.
- **Watchdog.** Every run stops with ``BENCH FAIL`` after ``+watchdog_us``
  (20 ms of simulated time by default; the longest run needs 9 ms), and the
  waits for words and for STATUS bits have limits of their own.

Test plan
---------

.. list-table::
   :header-rows: 1
   :widths: 28 42 16 14

   * - Run (plusargs)
     - What it covers
     - Specification
     - Passes when
   * - ``+test=workload +case=two_ue_48``
     - Sustained workload: 48 subcarriers, two UEs, ``m_axis_tready`` high.
       Prints ``FIGURE search_cycles``, from the handshake of the last beat
       to that of the end-of-occasion word.
     - Throughput
     - every word matches
   * - ``+test=cases +cases=timing_sign,collision,offset36_12 +ready=1 +gaps=5``
     - Model cases with random ``m_axis_tready`` (60% high) and random gaps
       between beats.
     - Grid search, Peak tracker, Hopping
     - every word matches
   * - ``+test=cases +cases=reps_1,no_detection,saturation,fifo_full +ready=2 +hold=fifo_full``
     - Model cases, 0, 1 and several detections, with ``m_axis_tready`` low
       for 2,000 to 8,000 cycles at a time during searches. ``fifo_full`` is
       held, so its four words fill the report FIFO. In ``saturation`` every
       candidate is saturated, so its words carry bits 46 and 60 and no
       rank 1 is sent although 12 of its seconds pass the floor.
     - Report FIFO and backpressure, End of occasion, Saturation
     - every word matches, none changes while waiting
   * - ``+test=cases +cases=reps_128,config_pair,product_corner +ready=1``
     - 128 repetitions on 12 subcarriers, the two sets of ``config_pair``
       in turn, and ``product_corner``, whose group values of
       (-32768, -32768) give the one conjugate product of 2^31, with random
       ``m_axis_tready``.
     - Accumulate, Bit widths
     - every word matches
   * - ``+test=cases +cases=clear_after_long +ready=2``
     - A 1-repetition occasion after a strong 16-repetition one, long
       backpressure.
     - Accumulate (first repetition)
     - every word matches
   * - ``+test=b2b +cases=sustained_48 +pause_beat=1007 +pause_cycles=794``
     - Back-to-back symbols (``tvalid`` held high) and back-to-back occasions:
       each occasion's configuration is written while the one before it
       streams. One pause after the first symbol of repetition 1 (see
       Mutant survivors). Prints ``FIGURE stall_cycles``, the cycles with a
       beat waiting and ``s_axis_tready`` low.
     - Stalls
     - every word matches
   * - ``+test=errors +cases=framing_error,refused_config,framing_odd``
     - Refusal at the edge of the range (offset 36, 37, 0 and 1 with 12 or 48
       subcarriers and more), ENABLE = 0, the model's framing and refusal
       cases, ``tuser`` beats after an odd number of beats (``framing_odd``,
       so that they reach the second place of the input buffer), and an
       occasion aborted while an earlier search runs.
     - Framing, Ingest, End of occasion
     - probe results and words match, interrupt bits as expected
   * - ``+test=registers +seed=3``
     - Reset values, write then read in the next transfer, back-to-back
       transfers, unmapped addresses, read-only registers, ``ahb_hsize`` and
       low address bits ignored, IDLE, BUSY, SEQ, ``ahb_hsel`` and
       ``ahb_hready`` low, PARAMS, STATUS.ACTIVE over an open occasion, every
       IRQ_ENABLE value against ``irq``, W1C,
       ``irq`` one cycle after IRQ_STATUS, 24 W1C writes of DONE swept across
       the arrival of the event, 56 probes against three configuration
       writes at consecutive transfers, one for each ``clk`` cycle offset,
       and six ``config_pair`` occasions whose second set is written as the
       occasion starts.
     - Registers, Where requests meet
     - all reads as documented; the event wins a same-cycle W1C; every probe
       sees the old set, the new set, or the set after the first write; each
       ``config_pair`` occasion gives exactly one of its two word lists
   * - ``+test=reset_clk +seed=11``
     - ``rst_n`` alone in the burst, in the search, with a report waiting, in a
       configuration transfer and at two random points, after an even and an
       odd number of writes; the same occasion replayed without writes;
       ``rst_n`` at each ``hclk`` cycle of a configuration and of an event
       transfer.
     - Clocks and resets, Crossings
     - lost words never appear, registers and interrupt bits kept, STATUS
       shows the core in reset, the replay matches
   * - ``+test=reset_ahb +seed=12``
     - ``hresetn`` alone at the same points, a write and a read whose address
       phase is the first ``hclk`` cycle after release, a probe showing the
       reset values in the next occasion, then the case again.
     - Clocks and resets, Crossings
     - the occasion in progress is complete, events set their bits after
       release, registers at reset values
   * - ``+test=reset_both +seed=13``
     - Both resets together, released in either order, with the first
       ``s_axis`` beat and the first AHB transfer in the first cycle after
       release.
     - Clocks and resets
     - as from power-up; the following occasion matches
   * - ``+test=reset_clk +seed=21 +hclk_ns=19.91 +hclk_delay_ns=7.7``
     - ``rst_n`` alone again, with other random points and another ``hclk``
       period and phase.
     - Clocks and resets
     - as for ``reset_clk``

Mutant survivors
----------------

A mutant draw on the RTL of ``f75f325`` left four survivors. We answered the
first with a test and found by reading the RTL that the other three cannot
change any port. Two of these notes describe RTL that has since changed:
``level_valid`` now starts the lane's partial squares, and its mutant is
caught (commit ``86c721e``), and the ingest keeps a ``p3_write`` for each
group memory (commit ``dfe9316``), which no later draw has left alive.

- ``nprach_gather`` line 146, the first three terms of ``rep_read_done``
  inverted. The pulse then fires in every cycle of the last candidate except
  its final read grant, so the ingest's count of repetitions not yet
  gathered (2 bits) drops by 17 + s instead of 1, where s is the number of
  cycles in which the last candidate's reads were refused for in-place sums.
  The two agree modulo 4 only when s is a multiple of 4. With pure back-to-
  back symbols at 48 subcarriers the gather reads about 12 candidates a
  repetition, so the last candidate of every repetition is read while rule 1
  holds the stream and s = 0. The count then ends right. The waiting beat is
  released a few cycles early, but the first write that reaches a word of
  the last candidate (subcarriers 36 to 47) comes at least 36 cycles after
  it. The b2b run now pauses after the first symbol of repetition 1 for 795
  to 798 cycles (one length per occasion). The gather finishes repetition 0
  just as symbols 1 to 4 come back, its last reads wait 185 to 188 cycles,
  and the count is left one or two low in two of the four occasions.
  Repetition 3 then overwrites repetition 1 while it is gathered, and the
  words differ. With the mutant applied by hand, the run fails in occasion
  0, whose reports are missing or carry other energies. The pause length
  follows from the gather's time of about 18 cycles a candidate, and a
  change of that time moves the window of 17 cycles in which the test works.
- ``nprach_ingest`` line 385, ``p3_write`` without reset. The ingest's clock
  gate is open in reset, because ``tready`` is reset low, so ``p3_write``
  takes the reset ``p2_write`` at the first ``clk`` edge. The only effect is
  one group memory write at that edge, of a word of the occasion that the reset stopped.
  Port 1 is idle in reset, so no read meets it. Every group memory word that
  an occasion reads (an in-place sum or a gather read) was written by symbol
  0 of the same group and repetition parity of that occasion, so the stray
  word is never read.
- ``nprach_hop`` line 109 (line 116 since the floor class counts), bit 1 of
  the next state in IDLE stuck at 1. IDLE
  then always goes to GROUP, but the unit's clock gate is closed in IDLE
  unless ``advance`` or ``pending`` is high. The only change is that a hop
  requested in IDLE starts one cycle early. The chips are used in the same
  order, so every hop value is the same. It is ready one cycle sooner, and
  the gather takes it only after it has gathered the whole repetition, at
  least 12 candidates of about 18 cycles later.
- ``nprach_lane`` line 202 (line 214 since the clip bit), ``level_valid`` of
  lane 0 stuck at 1. It feeds
  only the lane's clock gate enable and ``square_valid``, which feeds only
  the same enable. The mutant adds clock edges only in cycles in which no
  bin is in the lane. The energy is taken by the search three cycles after
  ``energy_early``, and the enable holds in those cycles anyway, so the
  extra edges come after it is taken. Every data register is written again
  before its next use, and the sum restarts at bin 0. Only the lane's clock
  activity changes.

Two draws were made on the one-pass tracker with
``signoff run signoff/nprach.toml --only design,bench,coverage,mutants``. On
commit ``e716120`` the survivors were the ``nprach_hop`` mutant above and one
new one, and on ``4249a13`` only the ``nprach_hop`` mutant survived (30 of 30
caught in the whole design, 19 of 20 in control logic). We found by reading
the RTL that the new one cannot change any port.

- ``nprach_peak`` line 300 on ``e716120`` (line 336 on ``4249a13``), bit 1 of
  ``separation`` stuck at 1 in ``separation_value <= 6'd1``, the apart bit of
  an entry taken from the point just before the next one. Such an entry is at
  level 16 against the next point. If it is the best and the next point is
  not above it, the next point lies under it, and rules 2 and 3 do not apply.
  If the next point becomes the best, its energy exceeds the entry's, so the
  entry lies under it and is neither kept nor the backup. In neither case is
  the apart bit read in a way that can change the choice.

Code coverage
-------------

``signoff run signoff/nprach.toml --only coverage`` builds the bench with
Verilator line coverage (``--coverage-line``) and runs the twelve runs. The
branches are both arms of every ``if`` and ``?:`` and every ``case`` item.
Instances of one module count once, and 7 points in constant functions or in
code that constants switch off are not counted.

.. list-table::
   :header-rows: 1
   :widths: 34 18 18 30

   * - Bench
     - Lines
     - Branches
     - Not reached
   * - Before ``framing_odd``, ``product_corner`` and ``fifo_full``
     - 99.7%
     - 99.7%
     - ``nprach_ingest`` lines 249 and 250, ``nprach_reset_sync`` line 22
   * - With them
     - 100%
     - 99.7%
     - ``nprach_reset_sync`` line 22
   * - One-pass tracker (commit ``4249a13``)
     - 99.2% (1,025 of 1,033)
     - 99.1% (454 of 458)
     - the floor class 7 arms: ``nprach_peak`` lines 408 to 411 and 439,
       ``nprach_search`` line 391; ``nprach_reset_sync`` line 22

The branch left is the scan bypass of the reset synchronizer, which acts only
while ``test_mode`` is 1. Every block of the earlier case files has an even
number of beats and a probe has two, so no ``tuser`` beat reached the second
place of the input buffer and the configuration captured there was never
used. ``framing_odd`` puts four ``tuser`` beats there.

Expression and toggle coverage (``--coverage-expr``, ``--coverage-toggle``)
showed three more gaps that line coverage cannot show:

- No run gave all four multiplier operands of -32768, the one case in which
  the gather clears the sign of the product (``product_corner``).
- The fourth place of the report FIFO was never written (``fifo_full``).
- The low byte of THRESHOLD was 0x00 or 0x80 in every search, so the low half
  of the threshold product was never tested. ``fifo_full`` then used 0x047F.
  For the floor by hop class its occasions were changed to 0xFFFF and
  0x0800, so the cases' thresholds are now 0x0100, 0x0300, 0x0480, 0x0500,
  0x0580, 0x0600, 0x0800, 0x3000 and 0xFFFF, and only the noise-only first
  occasion of ``fifo_full``, which reports nothing, has low-byte bits other
  than bit 7.

We applied five faults by hand to copies of the RTL. Each passes all twelve
runs of the earlier bench and fails one of the runs that now play the new
cases. The table was made on the tracker with two entries and the mean-energy
threshold, and the faults have not been applied again to the one-pass
tracker or with the regenerated case files.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Fault
     - Failing run and first error
   * - ``nprach_ingest``: a ``tuser`` in the second place takes the
       configuration captured in the first
     - ``errors``: occasion 10 gives an end-of-occasion word in place of its
       first report
   * - ``nprach_gather``: the sign of the product kept at the corner
     - ``reps_128,config_pair,product_corner``: candidate 9 reported at
       (35, -4) in place of (0, 0)
   * - ``nprach_search``: the antenna 1 pass waits for four free places
     - ``fifo_full``: 3 of 4 held words missing 8 cycles after
       ``m_axis_tready`` rose
   * - ``nprach_report``: the fourth place never written
     - ``fifo_full``: the end-of-occasion word replaced by an all-zero word
   * - ``nprach_peak``: only bit 7 of the threshold's low byte used
     - ``fifo_full``: candidate 0 reported at (35, -2) ahead of candidate 11

Four-state reset simulation
---------------------------

``scripts/xsim.sh`` (``tb/xsim/nprach_xsim_tb.sv``) starts Icarus with every
register unknown, holds each reset for the minimum 160 ns with both clocks
running, and reads every register in the first ``hclk`` cycles after
``hresetn`` rises. It checks ``s_axis_tready``, ``m_axis_tvalid``,
``m_axis_tlast`` and ``scan_out`` at each falling ``clk`` edge and
``ahb_hreadyout``, ``ahb_hresp`` and ``irq`` at each falling ``hclk`` edge,
from the first one after its reset is asserted until 400 ``clk`` cycles
after both releases and the reads, in four runs:
both resets together, together with aligned clock edges, ``rst_n`` first and
``hresetn`` first. ``test_mode`` and ``scan_en`` are 0.

- ``make xsim`` runs it on the RTL, elaborated by read_slang, in CI and in
  ``make signoff``.
- ``make xsim-final`` runs it on the final netlist with the kit's cell models
  and the SRAM model, in ``make signoff`` (``xsim-final-strip`` for the
  revised outline); ``make xsim-placed`` on the base's placed netlist. The
  models give every flop 1 ns from clock or reset to output, so on a netlist
  the check starts at the first falling edge at least 2 ns after each
  reset's assertion.
- Planted faults: ``tests/faults/report_tvalid_no_reset.patch`` on the RTL
  and ``tests/faults/netlist_tvalid_no_reset.sed`` on a netlist each make
  every run fail with ``m_axis_tvalid`` unknown.

On a netlist the four ``scan_out`` bits are unknown from reset on, since in
function mode each follows the last register of its chain and every chain
ends on a register without reset (``signoff/pending``).

What is not covered
-------------------

- Mixtures at every cycle offset are seen through FORMAT and the refusal
  range only. THRESHOLD, CELL_ID and SEPARATION changes are checked by six
  full searches of ``config_pair`` at chosen offsets, since each costs about
  42,000 cycles at 3 lanes. Those trials write the registers that both sets
  share first, so that the changed ones travel in one transfer; they assume a
  transfer is still in flight 6 ``hclk`` cycles after it starts.
- No case file has exactly one report; the counts covered are 0, 2 and more.
- Floor class 7 needs 9 or more repetitions with few +6 hops, and no case
  has it. The cases give classes 6, 8 and 9 (194, 160 and 330 candidates), so
  the class 7 arms in ``nprach_search`` and ``nprach_peak`` are reached by no
  run (Code coverage). Class 7 is checked only in the model, by
  ``test_floor_class_against_kappa``.
- The tracker's one-cycle loop and the levels, separation bits and bound
  formed in the cycle before each point are seen only through the words. The
  assertions in ``nprach_peak`` hold that each new best, new second and
  displaced best is in place one cycle after its point and that the second
  stays apart from the best. The cycle form of the loop is checked against
  the rule by the model's ``test_pipelined_tracker_matches_rule``, not by a
  test at the ports of ``nprach_peak``.
- The 7-cycle report latency. It is inside the block and is held by an
  assertion in ``nprach_report``; the bench sees only the stream.
- ``hresetn`` during a configuration transfer leaves the clk side with the
  reset values after release, so the bench does not see whether the set in
  flight was captured whole before them.
- Scan: ``test_mode``, ``scan_en`` and ``scan_in`` are held at 0.
- STATUS.PENDING is only polled, never checked to rise after a write or
  hresetn, and the delivery time of a configuration (Interface, Timing of a
  configuration change) is not held to a bound. The time from an event to
  its IRQ_STATUS bit is checked only by reading IRQ_STATUS 12 ``hclk``
  cycles after a case's last word is taken.
- Repetition counts, cell identities and thresholds other than those of the
  case files.
