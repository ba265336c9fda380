NPRACH detector specification
=============================

The ``nprach`` block detects NB-IoT NPRACH preambles received on two antennas
and estimates the timing advance and frequency offset of each detected UE. It
takes the front end's FFT output on a 64-bit AXI4-Stream, follows the hopping
pattern of every candidate preamble, accumulates conjugate products of
symbol-group values over the repetitions, searches a 64 x 8 timing-by-frequency
grid for each candidate and sends 64-bit reports on a second AXI4-Stream.
Software configures it over AHB-Lite. The ports, registers and word formats are
in the NPRACH detector interface document. This one gives the function, the
arithmetic, the timing of the units and the physical plan.

The block is built in sky130hd with OpenROAD-flow-scripts. It runs at 80 MHz
(``clk``, 12.5 ns) with a 50 MHz AHB clock (``hclk``, 20 ns) asynchronous to
it, and holds seven ``sky130_sram_2kbyte_1rw1r_32x512_8`` macros.

Data flow
---------

.. code-block:: text

   s_axis -> ingest -> group memories -> gather (hop) -> accumulate -> accumulator memories
                                                                         |
   m_axis <- report <- peak <- grid memory <- lanes (LANES) <------------+
                                  (antenna 0 pass / antenna 1 pass)

   ahb -> regs (hclk) -> cdc -> configuration in use (clk)

Each beat of the sample stream is one subcarrier. Antenna 0 I and Q are in bits
15:0 and 31:16, antenna 1 I and Q in bits 47:32 and 63:48, each a 16-bit two's
complement value. A symbol is 48 beats, beat k being subcarrier k, and its
last beat carries ``s_axis_tlast``. Five symbols form a symbol group, four
groups a repetition, and an occasion has 1 to 128 repetitions. The first beat
of an occasion carries ``s_axis_tuser``.

The NPRACH resource is the subcarriers ``offset`` to ``offset + count - 1``
(count 12, 24, 36 or 48). Candidate ``k`` (0 to count - 1) is the preamble
whose first tone is ``k mod 12`` inside the 12-subcarrier band that starts at
``offset + 12 * floor(k / 12)``. Beats outside the resource are accepted and
dropped.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Unit
     - Module
     - Function
   * - Ingest
     - ``nprach_ingest``
     - Counts beats, symbols, groups and repetitions, checks framing, shifts
       each sample right and sums the five symbols of a group in place in the
       group memory. Owns the stall rules and the port-1 arbitration of the
       group memories.
   * - Hop generator
     - ``nprach_hop``
     - Gold sequence seeded by the cell identity, the cumulative repetition
       hop, and the counts of +6 hops for the floor class.
   * - Gather
     - ``nprach_gather``
     - Reads the four group values of each candidate and forms the six
       conjugate products for each antenna.
   * - Accumulate
     - ``nprach_accum``
     - Adds each product into its bin of the accumulator memories on port 0,
       with a pipeline of its own for each memory.
   * - Search control
     - ``nprach_search``
     - Runs candidates, antennas and grid points, reads the accumulators on
       port 1, feeds the lanes and combines the antenna energies through the
       grid memory.
   * - Correlator lane
     - ``nprach_lane``, ``nprach_twiddle``
     - Rotates the ten bins of one grid point, sums them and takes the energy.
   * - Peak tracker
     - ``nprach_peak``
     - Three-entry tracker, threshold sum, floor class and threshold test.
   * - Report
     - ``nprach_report``
     - Report FIFO, end-of-occasion word and the ``m_axis`` port.
   * - Registers
     - ``nprach_regs``, ``nprach_cdc``
     - AHB-Lite target, register file, interrupt, and the crossings between
       ``hclk`` and ``clk``.
   * - Wrappers
     - ``nprach_sram``, ``nprach_clock_gate``, ``nprach_sync``,
       ``nprach_reset_sync``
     - SRAM macro with its input and read capture registers, ``sdlclkp``
       clock gate, two-flop synchronizer, reset synchronizer.

Memory timing
-------------

Every SRAM input is driven by a register in ``nprach_sram`` with no logic
between the register and the macro pin, and every read port is captured by a
register at the pin. Each macro has its own input registers, to be placed
against its pins, so that no register drives pins of two macros. The write
mask is tied high. The write enable of the group and grid memories is tied
low, because their port 0 only writes. The address and data registers of a
port load only with a request, behind the port's own clock gate, and the chip
selects load in every cycle.

The input registers, and the copies that the ingest and accumulate keep for
each memory, carry a ``keep`` attribute, because flat synthesis merges equal
registers. With the attribute removed, ``synth -flatten`` in yosys drove the
port 0 chip selects of all four accumulator memories from one register.

A unit presents a request (enable, write, address and data) in cycle ``n``.
The input registers take it at the end of that cycle and the macro samples it
at the end of cycle ``n + 1``. The read word leaves the macro after the
falling edge of cycle ``n + 2`` and is in the capture register in cycle
``n + 3``. A read that the macro samples after a write of the same word
returns the new word.

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Unit
     - Ports
     - Pipeline
   * - Ingest
     - group memories, port 1 read and port 0 write
     - reads the stored value when the beat reaches the head of the input
       buffer, adds it three cycles later and presents the write in the same
       cycle
   * - Gather
     - group memories, port 1
     - writes each group value into its own register three cycles after the
       read is granted
   * - Accumulate
     - accumulator memories, port 0
     - reads a bin when the product arrives, adds it three cycles later and
       presents the write in the same cycle
   * - Search
     - accumulator memories, port 1
     - a bin reaches lane 0 three cycles after its address
   * - Search
     - grid memory, port 1 read and port 0 write
     - reads the antenna 0 energy of a point when a lane announces it, three
       cycles before the energy arrives

Hopping
-------

The tone of candidate ``k`` in symbol group ``i`` (``i = 4r + g``, repetition
``r``, group ``g``) follows the NB-IoT rule (3GPP TS 36.211, NPRACH section).
The relative tone ``n(i)`` runs from 0 to 11:

- ``n(0) = k mod 12``.
- ``n(4r) = (n(0) + f(r)) mod 12`` for ``r >= 1``. ``f`` already accumulates
  the hops of the earlier repetitions.
- Groups 1 and 3: ``n(i) = n(i - 1) + 1`` if ``n(i - 1)`` is even, else
  ``n(i - 1) - 1``.
- Group 2: ``n(i) = n(i - 1) + 6`` if ``n(i - 1) < 6``, else ``n(i - 1) - 6``.
- ``f(t) = (f(t - 1) + (sum over m = 0..8 of c(10t + 1 + m) * 2^m) mod 11 + 1) mod 12``
  with ``f(-1) = 0``.
- ``c(n)`` is the length-31 Gold sequence of TS 36.211 (pseudo-random sequence
  generation section): ``x1`` starts as 1 followed by thirty zeros, ``x2``
  starts with the cell identity in bits 0 to 8 and zeros above, and
  ``c(n) = x1(n + 1600) xor x2(n + 1600)``.

The sequence restarts at every occasion with the cell identity of the
configuration in use. The absolute tone is
``offset + 12 * floor(k / 12) + n(i)``. Within a repetition groups 0 and 1
differ by +/-1, groups 1 and 2 by +/-6, and groups 2 and 3 by the opposite of
the first hop, so group 3 is group 0 +/- 6.

Ingest
------

Each of the four 16-bit components of a beat is shifted right arithmetically
by ``input_shift`` (0 to 3). For symbol 0 of a group the shifted values are
written to the group memory. For symbols 1 to 4 the stored value is read, the
new one added, and the sum saturated to 16 bits before it is written back. The
saturation acts after every addition.

Group memory word: Q in bits 31:16 and I in bits 15:0, antenna 0 in
``u_group_mem0``, antenna 1 in ``u_group_mem1``. Address
``{parity, group[1:0], subcarrier[5:0]}``, where parity is bit 0 of the
repetition index, so repetition ``r + 1`` is written while repetition ``r`` is
gathered. 384 of the 512 words are used.

Port 0 of each group memory is written by ingest only. Port 1 reads for the
in-place sum have priority, and the gather reads port 1 in every other cycle.
The sum of a word is written three cycles after its read, and the next read
of the same word comes with the next symbol, at least 48 cycles later, so a
read never finds a sum still in the pipeline. Each group memory has its own
copy of the address and control of that pipeline.

Framing
~~~~~~~

A beat with ``tuser`` starts an occasion. Inside an occasion the ingest counts
beats 0 to 47, symbols 0 to 4, groups 0 to 3 and repetitions. The occasion
ends normally with ``tlast`` on beat 47 of symbol 4 of group 3 of the last
repetition. A framing error is:

- ``tlast`` on a beat other than 47, or beat 47 without ``tlast``;
- ``tuser`` on any beat of an occasion that has not ended.

A framing error aborts the occasion. Its beats are then dropped until the next
``tuser``; the error is counted in the interrupt status, and an
end-of-occasion word with the error bit is queued after the reports of the
occasions before it. When ``tuser`` caused the error, that beat starts the new
occasion. Beats outside an occasion are dropped without error.

The received configuration is copied with the ``tuser`` beat at its handshake on
``s_axis``. The beat may then wait in the input buffer (see Stalls), and the copy
becomes the configuration in use when the occasion starts, so a write made
while the beat waits acts from the next occasion. With ``enable`` 0 an
occasion is neither started nor refused, and its beats are dropped. If
``offset + count > 48`` the occasion is refused: the configuration-error
interrupt bit is set, an end-of-occasion word with the error bit is queued,
and the beats are dropped.

Stalls
~~~~~~

``s_axis_tready`` is driven from a register behind a two-beat input buffer.
The ingest stops taking beats from that buffer, so ``s_axis_tready`` falls,
only where a beat would overwrite data that is still needed:

1. The first beat of repetition ``r + 2`` waits until the gather of
   repetition ``r`` has read all its group values.
2. A ``tuser`` beat waits until the gather and accumulate are idle, the search
   of the previous occasion has read its last accumulator, and no aborted
   occasion's end-of-occasion word is still to be queued.
3. ``s_axis_tready`` is low while ``clk`` logic is in reset and after its
   release until the configuration sent by the ``hclk`` side has arrived.

In the field neither of the first two happens: NPRACH occasions are at least
14 ms apart and a repetition lasts 5.6 ms (format 0). A bench that sends
symbols back to back reaches both.

Products and bins
-----------------

For each repetition the gather reads, for every candidate, the four group
values ``G0`` to ``G3`` of both antennas at that candidate's tones, and forms
six products, each the later group's value times the conjugate of the earlier
one. With ``Ga = Ia + jQa`` and ``Gb = Ib + jQb`` (``b`` later):

- ``PI = (Ib * Ia + Qb * Qa) >>> 12``
- ``PQ = (Qb * Ia - Ib * Qa) >>> 12``

``>>>`` is an arithmetic shift (rounding towards minus infinity). The exact
products need 33 bits. After the shift they lie within +/-2^19 and are carried
as 21-bit values.

The gather reads a candidate's four values in group order, each when the
ingest grants port 1, and writes each into the register of its group. Its
twelve product steps (six pairs, antenna 0 then antenna 1) start three cycles
after the last grant. ``G3`` is written at the end of the first step, and the
first pair that uses it, (2, 3), comes four steps later.

The bin of a product is set by the time gap in groups and by
``d = n(later) - n(earlier)``:

.. list-table::
   :header-rows: 1

   * - Bin
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
   * - Gap
     - 1
     - 1
     - 1
     - 1
     - 2
     - 2
     - 2
     - 2
     - 3
     - 3
   * - d
     - +1
     - -1
     - +6
     - -6
     - +5
     - -5
     - +7
     - -7
     - +6
     - -6

Pairs (0,1), (1,2) and (2,3) have gap 1, pairs (0,2) and (1,3) gap 2, and
pair (0,3) gap 3. The six products of one repetition fall in six different
bins. Bins 0 and 1 get one product in every repetition, the others about one
in two.

Accumulate
----------

Each antenna has an I and a Q accumulator memory (``u_acc_mem_i0``,
``u_acc_mem_q0``, ``u_acc_mem_i1``, ``u_acc_mem_q1``). Address
``10 * k + bin``, 480 words used. A word holds a 28-bit two's complement sum in
bits 27:0, sign-extended to bits 31:28. With at most 128 products of at most
2^19 each, the sums never overflow.

In the first repetition of an occasion the accumulate writes all ten bins of
every candidate without reading them: the six with a product get the product,
the other four get zero. Earlier contents, from a previous occasion or from
power-up, are never read. In later repetitions each product is read, added and
written back on port 0. Port 1 belongs to the search.

A product's bin is read when the product arrives, and the sum is written
three cycles later. Products of one candidate come exactly two cycles apart
and those of the next candidate more than three cycles later, so a read and a
write never meet on port 0, and a word is read again only in the next
repetition. Each of the four memories has its own copy of the pipeline
(address, control and adder) next to its port 0 pins, so the I and Q sums of
an antenna are formed apart. The occasion token follows the last write.

The accumulate takes the configuration of the occasion with the last
repetition and hands the search its own copy of ``count``, ``threshold``,
``separation``, ``grid_shift`` and ``format``, so that a new occasion's
configuration cannot change a search in progress.

Grid search
-----------

For every candidate the search evaluates, for each antenna ``a``, timing index
``t`` (0 to 63) and frequency index ``f`` (-4 to 3):

``S(t, f) = sum over bins b of B_b * W(p_b)``, with
``p_b = (64 * gap_b * f - 8 * d_b * t) mod 512``

and ``W(p) = C(p) - j S(p)``, the conjugate rotation by ``2 pi p / 512``.
A delay of ``t`` steps puts a phase of ``-2 pi d t / 64`` on a product, so the
timing term enters with the opposite sign to the frequency term. One ``t``
step is 1 / (64 x 3.75 kHz) = 4.17 us. One ``f`` step is 1 / (8 T_group): 89 Hz
in format 0 (T_group 1.4 ms) and 78 Hz in format 1 (1.6 ms).

Twiddles are 12-bit values from a quarter-wave table
``T(q) = floor(1024 * sin(2 pi q / 512) + 0.5)`` for ``q`` = 0 to 128. For
``p`` in 0 to 511, ``S(p)`` is ``T(p)`` for ``p <= 128``, ``T(256 - p)`` for
``128 < p <= 256``, ``-T(p - 256)`` for ``256 < p <= 384`` and ``-T(512 - p)``
above. ``C(p) = S((p + 128) mod 512)``.

Per bin the lane forms ``RI = BI * C + BQ * S`` and ``RQ = BQ * C - BI * S``
exactly, and adds the ten ``R`` exactly (the sum stays within 2^40). The sum is
then shifted right arithmetically by ``grid_shift`` (0 to 31) and saturated to
16 bits, giving ``LI`` and ``LQ``. The energy is ``E = LI^2 + LQ^2``, at most
2^31, held in 32 bits. The shift is programmable because the bin sums span
more than 40 dB between a weak single-repetition occasion and a strong one of
128 repetitions.

Grid point ``g = 64 * (f + 4) + t`` is also the grid memory address. In the
antenna 0 pass the energies are written to ``u_grid_mem``. In the antenna 1
pass each energy is added to the stored antenna 0 energy of the same point and
saturated to 2^32 - 1. These combined energies go to the peak tracker in
increasing ``g``. The stored energy is read when the lane raises its early
flag, three cycles before the energy arrives. The antenna changes with the
last energy of a pass, at least four cycles before the next pass's first
early flag at any accepted ``LANES``.

Lanes
~~~~~

``LANES`` lanes work on ``LANES`` consecutive grid points at once. A lane
spends ten cycles on a point, one bin a cycle. The search presents the
address of bin ``b`` of the current candidate and antenna to port 1 of the
accumulator memories in the cycle after bin ``b - 1``. Each memory registers
its own copy of the address. The word is captured at the macro, reaches lane
0 three cycles after its address and is passed from lane to lane through one
register in each lane, so lane ``j`` runs ``j`` cycles behind lane 0. The
lanes' energies come out on successive cycles, which is the rate that the
peak tracker takes.

A lane's pipeline has a twiddle stage, a product stage and a sum stage. The
product stage splits each 28 x 12 product at twiddle bit 6 and forms the
eight 28 x 6 half products, since a full product's adder tree and its
carry-propagate adder do not fit one cycle at the slow corner. The sum stage
adds the four halves of each component into the point's sum. The level is
registered once a point and held. Since a lane ends a point at most once in
ten cycles, one 9 x 9 multiplier forms the energy from the signed upper byte
``a`` and the lower byte ``b`` of each level
(``L^2 = a^2 2^16 + a b 2^9 + b^2``), taking the six partial products of
``LI`` and ``LQ`` in turn, from registered factors, and adding them into a
34-bit sum. The energy is complete nine cycles after the level, and the lane
announces it three cycles ahead to the search.

A candidate takes ``ceil(512 / LANES) * 10`` cycles per antenna.

Peak tracker
~~~~~~~~~~~~

The tracker takes each candidate's 512 combined energies once, in increasing
``g``, as the antenna 1 pass delivers them. It keeps three entries: the best
point ``(E1, t1, f1)``, the second point ``(E2, t2, f2)``, which is the
candidate's rank 1, and a backup ``(E3, t3, f3)``, which can replace the second
when the best moves. The second and the backup may be empty. Alongside, it sums
``threshold * E`` over the candidate's points for the noise floor. Nothing is
written back to the grid memory and the grid memory is not read again.

The circular timing distance is ``dist(ta, tb) = min(|ta - tb|, 64 - |ta - tb|)``
(0 to 32) and the frequency distance is
``fdist(fa, fb) = min((fa - fb) mod 8, 8 - (fa - fb) mod 8)`` (0 to 4). For two
points ``X`` and ``Y``, with ``L`` the level at ``(dist(tX, tY), fdist(fX, fY))``
from the table in Sidelobe levels:

- ``X`` lies under ``Y`` when ``16 * EX <= L * EY``, that is when ``Y``'s own
  response can explain ``X``
- ``X`` is apart from ``Y`` when ``dist(tX, tY) >= separation``
- ``X`` is clear of ``Y`` when it is apart from ``Y`` and does not lie under it

Of the second and the backup, the higher is the one with the larger energy, the
second on a tie. Point 0 of a candidate becomes the best and empties the second
and the backup. Each later point ``P`` with energy ``E`` then takes the first of
these that applies, in one cycle:

1. ``E > E1``. ``P`` becomes the best. The old entries are taken in the order
   old best, the higher of the old second and backup, the other one (empty
   entries are skipped). The new second is the first of them that is clear of
   ``P``, or empty. The new backup is the first of the remaining old entries,
   in the same order and without the new second, that does not lie under
   ``P``, or empty.
2. ``P`` is clear of the best, and the second is empty or ``E > E2``. ``P``
   becomes the second, and the higher of the old second and backup becomes the
   backup.
3. ``P`` does not lie under the best, and the backup is empty or ``E > E3``.
   ``P`` becomes the backup.
4. Otherwise nothing changes.

Ties keep the earlier point. The second is always clear of the best, because
it is checked when it is taken and again whenever the best changes, so a
sidelobe of a best that is later replaced is never reported. Separations above
32 leave the second always empty, and separation 32 admits only points 32
timing steps from the best.

Loop timing
~~~~~~~~~~~

The tracker's input is the combine register of the search, and the address of
the point that will enter next is known one cycle earlier (``energy_point``).
In the cycle before a point ``P`` enters, the tracker forms, for each entry that
it will hold when ``P`` enters:

- the level ``L`` of that entry against ``P`` (5 bits, 1 to 16)
- its apart bit against ``P``
- for the best, the bound ``L * E1`` (36 bits)

An entry in that cycle holds either one of the current entries or the point in
the loop in that cycle, which is the point just before ``P`` in ``g``. The
tracker therefore looks up the levels and apart bits of the three current
entries against ``P`` (three lookups of one table, three 6-bit distances),
forms ``L * E1`` of the current best (a 5 x 32 product from registers, kept
in carry-save form), and selects with the loop's own choices of that cycle. The point just before ``P``
is at timing distance 1 and frequency distance 0 or 1 from it, where the level
is 16 and it is apart only with separations of 0 and 1, so its values are
constants, and the bound of a best that has just been replaced is ``16 * E1``.
The model checks this form against the rule cycle by cycle
(``track_peaks_pipelined``).

The loop itself then holds:

- the compares ``E > E1``, ``E > E2``, ``E > E3``, ``E2 >= E3``
  (32 bits) and ``16 * E <= L * E1`` (36 bits)
- three products ``L * E`` of the input energy by the stored levels (5 x 32,
  36 bits each), compared with ``16 * E1``, ``16 * E2`` and ``16 * E3``. Each
  product is the sum of two multiples of ``E`` (0, 1, 2 or 3 times ``E``,
  and 0, 4, 8, 12 or 16 times ``E``) chosen by the level's bits, so each
  compare is one carry-save step and one carry. The search forms ``3 * E``
  from the two addends of the combine, and the tracker registers it with
  ``E``.
- the priority choice of the rules above, and the entry registers' enables

Noise floor and threshold
~~~~~~~~~~~~~~~~~~~~~~~~~

Each candidate has a floor class ``q`` (6 to 9) set by its hops. Let ``R`` be
the occasion's repetitions and ``n`` the number of them in which the
candidate's second hop is +6. ``n`` depends only on ``k mod 12``: it counts
the repetitions ``r`` in which ``n(4r) < 6``. The hop generator keeps twelve
8-bit counts, one for each first tone, which restart with the occasion's first
repetition. With ``u = n * (R - n)`` (14 bits) and ``R^2`` (15 bits):

- ``q = 6`` if ``u = 0``
- otherwise ``q = 7`` if ``28 * u <= 3 * R^2``
- otherwise ``q = 8`` if ``16 * u <= 3 * R^2``
- otherwise ``q = 9``

The search forms ``q`` of candidate ``k`` during its antenna 0 pass, which
lasts more than 1,000 cycles, so a serial 8-step product is enough. The next
occasion cannot change the counts before then, because its first beat waits
until the search has read its last accumulator (Stalls, rule 2).

During the pass the tracker forms ``T * E`` (``T`` the 16-bit threshold,
48 bits) for every point in the point's cycle, as the two byte products
``T[15:8] * E`` and ``T[7:0] * E``, and adds them in the next cycle into ``A``
(57 bits), the candidate's sum of ``T * E``. When
``P`` becomes the best, ``Q1 = T * E`` (48 bits) is resolved in the next
cycle. A point ``X`` of the candidate passes when

``D = 2^17 * (q - 1) * EX + 512 * Q1 - q * A > 0``

which is ``EX > (T / 256) * F``, with the noise floor
``F = (q * N / 512 - E1) / (q - 1)`` and ``N`` the sum of the candidate's
energies. ``D`` is exact and fits 62 bits, two's complement. The products by
``q - 1`` (5 to 8) and ``q`` (6 to 9) are two shifted copies, added or
subtracted, so the test is a sum of five shifted operands. The best is reported
as rank 0 when it passes, and then the second as rank 1 when it exists, passes
and the candidate's grid has not saturated.

The cycles, counted from cycle ``c`` in which the candidate's last antenna 1
energy leaves the lanes (``candidate_end``):

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - ``c``
     - combine of point 511, its address to the tracker's lookups
   * - ``c + 1``
     - tracker loop takes point 511, ``T * E`` as two byte products
   * - ``c + 2``
     - ``A`` and ``Q1`` resolved, ``(q - 1) * E1`` and ``(q - 1) * E2``
   * - ``c + 3``
     - ``D`` of rank 0 and rank 1, four operands and the sign of a 62-bit sum
   * - ``c + 4``
     - results registered, rank 0 written to the report FIFO
   * - ``c + 5``
     - rank 0 valid on ``m_axis``

Why the floor works
~~~~~~~~~~~~~~~~~~~

The ten twiddle patterns are orthogonal over the 512 grid points, because no
two bins have the same ``gap mod 8`` and ``d mod 64``. The energies of one
antenna therefore add up to 512 times the energy of its ten bins, apart from
the rounding of twiddles and lane sums, and ``N / 512`` is the bin energy of
both antennas. A UE's products fall in the bins in the proportion
``c = (R, R, n, R - n, n, R - n, n, R - n, n, R - n)``, and its best point
holds the share ``kappa = sum c^2 / (sum c)^2`` of the bin energy, from 1/9
(``n = R / 2``) to 1/6 (``n`` = 0 or ``R``). ``q`` is the smallest integer with
``1 / q <= kappa``, so ``q * N / 512 - E1`` removes the best's share but never
more than a noise-free UE holds. A noise-free UE on a grid point reaches at
least ``(q - 1)^2`` times the floor (36 for ``q`` = 7), and without limit where
``1 / q = kappa``. On a noise-only grid the floor reads low, because ``E1`` is
then the largest noise energy, and the more so for ``q = 6``, whose grid has
only six live bins.

For rank 0, a threshold ``y`` against the floor is the same test as
``y * q / (q - 1 + y)`` against the mean energy ``N / 512``. Noise-only
candidates pass as follows (model test ``test_noise_only_pass_rate``, 24
occasions of 1 to 16 repetitions):

.. list-table::
   :header-rows: 1

   * - Threshold
     - ``q = 6``
     - ``q = 8``
     - ``q = 9``
   * - 0x0D80 (13.5)
     - 51 of 400
     - 2 of 120
     - 6 of 632
   * - 0x3000 (48.0)
     - 1 of 400
     - 0 of 120
     - 0 of 632

Class 7 needs ``R`` of 9 or more with few +6 hops and did not occur in that
run. The reset value of the threshold register (0x0600) passes many noise-only
candidates under this floor.

Rank 1 is tested against the same floor, which still holds its own share, so
two equal colliding UEs reach about ``q - 1`` times the floor, and each UE's
share is in the other's floor.

Saturation
~~~~~~~~~~

A candidate's grid has saturated when any of its 1,024 scaled lane sums
(``LI`` or ``LQ``, both antennas) was clipped to 16 bits or any combined
energy was clipped to 2^32 - 1. The lanes pass a clip bit with each energy and
the search ORs them into a flag for the candidate, complete when point 511
enters the tracker. A saturated candidate reports no rank 1, because
saturation flattens the main lobe. Its rank 0 report carries the flag in bit
46, and the end-of-occasion word carries in bit 60 the OR over the occasion's
candidates, so that software can raise ``grid_shift``.

Sidelobe levels
~~~~~~~~~~~~~~~

A single UE at timing ``ut`` and frequency ``uf``, in grid steps and not
necessarily whole, gives each grid point ``(t, f)`` a combined energy in
proportion to

``rho(t, f) = |sum over b of w_b * exp(j 2 pi (gap_b (f - uf) / 8 - d_b (t - ut) / 64))|^2``

with ``w = (1, 1, s, 1 - s, s, 1 - s, s, 1 - s, s, 1 - s)`` and ``s = n / R``.
Let ``(tb, fb)`` be the grid point where ``rho`` is largest. The bound
``B(dt, df)`` is the largest ``rho(t, f) / rho(tb, fb)`` over the grid points
with ``dist(t, tb) = dt`` and ``fdist(f, fb) = df``, taken over ``s`` from 0 to
1 in steps of 1/16 and over UE positions in steps of 1/16 of a grid step in
timing and in frequency. Where grid points tie for the largest ``rho``, each
of them counts as the best. The level is

``L(dt, df) = min(16, ceil(16 * (sqrt(B(dt, df)) + 1/8)^2))``

Exchanging ``s`` and ``1 - s`` mirrors ``rho`` in timing, and conjugation turns
it by 180 degrees, so ``B`` depends only on the two distances. The reference
model computes the table from this definition and checks it against its typed
copy.

The 1/8 added to the amplitude ratio covers the noise on a sidelobe. A
sidelobe of amplitude ``a`` and noise of amplitude ``v`` give an energy that
moves by about ``2 a v``, so the margin is set on the amplitude and not on the
energy. We chose 1/8 with the reference model against the floor of class 10
(``10 N - 512 E1``). Against the class floor of Noise floor and threshold, the
model's test of single UEs in noise (``test_single_ue_in_noise_one_report``)
gives one rank 1 among 46 reports at 4 repetitions and amplitude 900, a
sidelobe at 0.635 of the best where the level is 10. This test fails and is
listed as open. The largest levels sit around the main lobe and at timing
distances 24 to 30 with frequency distance 3 or 4, where a tracker without
levels reported the sidelobe near ``(t0 + 27, f0 + 4)`` as a second UE. At 53
of the 512 offsets the level is 16, and no second point is ever taken there.

The levels are the largest over all ``s``, although ``s`` is fixed for a
candidate. We computed tables by floor class from the same definition, over
``s`` in steps of 1/128 within each class. At ``q = 9`` the offsets with a
timing distance of 4 or more and a level of at least 4, 8 and 16 fell from
394, 178 and 34 to 338, 90 and 18, and at ``q = 6`` they stayed at 390, 178
and 34. With the 1/8 margin those tables gave two rank 1 reports at 4
repetitions and amplitude 900, and the margin of 1/4 that removed them raised
the counts at ``q = 9`` to 428, 182 and 28. One table is therefore kept.

.. csv-table:: Level ``L`` by timing distance (rows) and frequency distance (columns)
   :header: "dist", "0", "1", "2", "3", "4"

   0, 16, 16, 11, 4, 4
   1, 16, 16, 13, 5, 4
   2, 16, 16, 14, 6, 4
   3, 13, 16, 14, 7, 4
   4, 8, 14, 13, 7, 4
   5, 5, 9, 10, 7, 4
   6, 6, 9, 9, 5, 3
   7, 8, 11, 9, 5, 3
   8, 11, 12, 9, 4, 3
   9, 12, 12, 8, 4, 4
   10, 12, 11, 6, 4, 4
   11, 12, 11, 5, 4, 4
   12, 10, 10, 5, 4, 4
   13, 7, 8, 5, 4, 3
   14, 5, 6, 4, 3, 3
   15, 4, 5, 3, 4, 4
   16, 4, 4, 2, 4, 5
   17, 4, 4, 2, 5, 6
   18, 4, 4, 3, 5, 6
   19, 3, 3, 3, 6, 6
   20, 2, 3, 4, 6, 5
   21, 1, 3, 5, 5, 4
   22, 2, 3, 7, 8, 5
   23, 3, 4, 9, 11, 8
   24, 3, 4, 10, 15, 12
   25, 4, 4, 10, 16, 16
   26, 4, 4, 10, 16, 16
   27, 4, 4, 10, 16, 16
   28, 4, 5, 12, 16, 16
   29, 4, 6, 13, 16, 16
   30, 4, 7, 14, 16, 12
   31, 5, 8, 13, 13, 7
   32, 5, 7, 10, 8, 5

Limits of the two-peak rule
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The rule reports a UE when its grid point is the best, or when it is the best
point clear of the best. Two UEs on one candidate defeat this at most
spacings, in ways that the energies alone cannot undo:

- A UE's sidelobes reach 0.65 of its peak amplitude, and the conjugate
  products carry no channel phase, so the sidelobes of two UEs add in phase at
  points between and beside them. Two equal UEs at (10, 0) and (18, 0) give a
  point at (46, -4) about 2.3 times as strong as either, which becomes the
  best, and both UEs lie under it.
- The cross products between two UEs carry the tone parity, which the hopping
  ties to the bin, and add up like a third UE.
- Two UEs less than about 4 timing steps or 2 frequency steps apart share one
  main lobe, whose peak lies between them.
- At the 34 offsets with a timing distance of 4 or more where the level is 16,
  a second UE is never rank 1, and at 178 offsets (level 8 or more) one 3 dB
  weaker is not.

Over the 145 offsets with a timing distance of 4 to 32 and a frequency
distance of 0 to 4, two equal noise-free UEs at 16 repetitions are both
reported within one step of their points at 48, and rank 0 is at neither UE
at 84 (model test ``test_quality_collision_spacings``, which fails and is
listed). Every spacing is affected, so the reports of a candidate with two
UEs are not reliable at any spacing. The ghost is stronger than either UE and
has a UE's shape, so no test on grid energies can reject it. Resolving it
needs the bins, for example subtracting the best's fitted response from them
and searching the candidate again, which changes the architecture.

Report latency
~~~~~~~~~~~~~~

Counted from cycle ``c`` in which a candidate's last antenna 1 energy leaves
the lanes (``candidate_end``) to the cycle in which a word is valid on
``m_axis``, with the FIFO empty: combine 1, tracker loop 1, floor and
threshold test 2, result register 1. Rank 0 is valid in ``c + 5``, rank 1 in
``c + 6`` and the end-of-occasion word after the last candidate in ``c + 7``.
The bound is 7 cycles, and the assertions in ``nprach_report`` count from
``candidate_end``.

Report FIFO and backpressure
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The report FIFO holds four words. The search starts a candidate's antenna 1
pass only when the FIFO has at least three free places, enough for two
reports and the end-of-occasion word, so no report is ever dropped however
long ``m_axis_tready`` stays low. The antenna 0 pass does not wait. A
candidate's reports are written within 4 cycles of its last energy, before
the next candidate's antenna 1 pass can start.

The search keeps its copy of ``count``, ``threshold``, ``separation``,
``grid_shift`` and ``format`` from taking an occasion until its
end-of-occasion word is queued, so the next occasion's configuration never
reaches a search in progress. An occasion aborted while a search runs queues
its end-of-occasion word after the searched occasion's.

End of occasion
~~~~~~~~~~~~~~~

A report cannot know whether a later candidate will also report, so reports
never carry ``m_axis_tlast``. Every occasion that was started or refused ends
with one end-of-occasion word, which carries ``m_axis_tlast``. It holds the
occasion's report count and format, and an error bit for an aborted or refused
occasion (which has no reports).

Size and throughput
-------------------

``LANES`` is 3. The first synthesis, at 4 lanes, gave 121,690 cells with
generic gates where the plan had estimated 38,000, and three lanes, the least
accepted, came nearest the estimate (run record First synthesis and the
choice of LANES). With the platform's adder cells the frozen RTL synthesizes
to 53,407 cells and 459,691 um2 at 3 lanes (Synthesis with adder cells
record). A lane with its twiddle table is about 11,000 cells, so 3 lanes stay
nearest the estimate.

With 48 subcarriers an occasion's search takes 48 x 2 x 171 x 10 = 164,160
cycles (2.05 ms) at 3 lanes, within the MAC's 2.5 ms (200,000 cycles); 4 lanes
would take 122,880 and 5 lanes 98,880. The last repetition's gather and accumulate add about
48 x 18 cycles ahead of it. The bench prints ``FIGURE search_cycles N``,
counted from the handshake of an occasion's last input beat to the handshake
of its end-of-occasion word, with ``m_axis_tready`` held high, on a
48-subcarrier occasion.

Bit widths
----------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Width
     - Rule
   * - Input sample
     - 16
     - two's complement, shifted right by ``input_shift``
   * - Group value
     - 16
     - saturating sum of five shifted samples
   * - Product
     - 21
     - exact 33-bit product shifted right by 12
   * - Accumulator
     - 28
     - exact sum of up to 128 products
   * - Twiddle
     - 12
     - quarter-wave table, scale 1024
   * - Lane sum
     - 42
     - exact sum of ten rotated bins
   * - Scaled lane sum
     - 16
     - shifted right by ``grid_shift``, saturated
   * - Energy
     - 32
     - ``LI^2 + LQ^2``; combined energy saturates
   * - Threshold sum ``A``
     - 57
     - exact sum of 512 products ``threshold * E``
   * - Threshold test ``D``
     - 62
     - two's complement, see Noise floor and threshold

Clocks and resets
-----------------

``clk`` clocks everything but the AHB target. ``hclk`` clocks ``nprach_regs``
and the ``hclk`` side of ``nprach_cdc``.

``rst_n`` resets the ``clk`` domain. It is asserted asynchronously and
released through ``nprach_reset_sync`` after two ``clk`` edges. ``hresetn``
resets the ``hclk`` domain directly, because an AHB-Lite master may start a
transfer in the first cycle after HRESETn rises; its release is timed on
``hclk`` as recovery and removal.

Each reset must be held low for at least 8 ``hclk`` cycles (160 ns) with both
clocks running. That covers a return-to-zero handshake in either direction:
two synchronizer stages and one register in the receiving clock, then the
same on the way back, at most 3 cycles of either clock.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - 
     - ``rst_n`` alone
     - ``hresetn`` alone
   * - Stops
     - ingest, gather, accumulate, search, lanes, tracker, report FIFO, the
       ``clk`` side of the crossings; the occasion in progress, the search
       and the queued reports are lost, with no end-of-occasion word
     - register file, interrupt status and enables, ``irq``, the ``hclk``
       side of the crossings
   * - Keeps
     - register file, interrupt status; memory contents, which are never
       read before they are written again
     - the occasion, search and reports in progress; the configuration in
       use and the received configuration
   * - Ports
     - ``s_axis_tready`` and ``m_axis_tvalid`` low
     - ``ahb_hreadyout`` high, ``irq`` low
   * - After release
     - the ``hclk`` side sends the held configuration again, and
       ``s_axis_tready`` stays low until it has arrived; events that have
       not yet set their interrupt bit when ``rst_n`` falls may be lost
     - the register reset values are sent to the ``clk`` side and act from
       the next occasion; an event raised while ``hresetn`` is low, or whose
       interrupt bit is not yet set when it falls, sets its bit after
       release; one that set it in the last four ``clk`` cycles before the
       fall may set it again

With both resets together the block starts as from power-up. ``test_mode``
holds the internal resets under the reset ports' control, so scan capture can
reset the block.

Crossings
---------

Configuration. Software writes ``hclk`` registers. The ``hclk`` side keeps a
separate held copy of the whole configuration, which changes only while no
transfer is in flight, and sends it with a request and acknowledge that both
return to zero. The ``clk`` side takes the held copy into its received
configuration when the synchronized request rises, and acknowledges. A write
during a transfer sets a pending bit, and the next transfer starts after the
acknowledge has fallen. The held copy has no reset: ``hresetn`` clears only
the handshake, so a transfer caught by ``hresetn`` still carries a stable,
complete set. The received configuration becomes the configuration in use at
the next ``tuser`` beat.

The ``clk`` side also holds a level, ``configured``, cleared by ``rst_n`` and
set when a configuration arrives. While the synchronized level is low and no
transfer is in flight, the ``hclk`` side sends the held copy again.

Events. Occasion done (end-of-occasion word accepted), framing error and
configuration error are raised in ``clk`` and collected in a pending set. The
``clk`` side sends that set with its own return-to-zero handshake, and the
``hclk`` side ORs it into the interrupt status when the synchronized request
rises. The event data held during a transfer has no reset, for the same reason
as the held configuration.

Status levels (``configured``, occasion active, search busy) cross through
two-flop synchronizers and are read a few cycles late.

A crossing's state never depends on how many transfers came before a reset.

Test
----

Full scan with four chains of about equal length, stitched by placement, one
quarter of the strip each. The ``hclk`` flops sit on one chain behind a lockup
latch. The scan ports are in the RTL with ``scan_out`` tied low, and the chains
are stitched in the layout. Every unit has its own ``sdlclkp`` clock gate
behind ``nprach_clock_gate``, as does every wide register bank with a common
enable; the gates' test enable is ``scan_en``. In shift mode ``clk`` and
``hclk`` both run at 40 ns, driven in phase by the tester.

Floorplan
---------

The outline is a strip about four times as long as it is tall. Its size is set
from the synthesized cell area so that standard cells fill 41% of the area
that macros and their halos leave free. A macro's halo is 10 um on its west,
east and north sides. On its south side it reaches down to the core edge,
and this south halo is the south channel, where no cell is placed. The length is fixed by the macro row:
seven turned SRAMs of 416.54 um and 704 um of channels give 3,620.20 um
(channel widths below). The macros and their halos take
7 x 436.54 x (50 + 683.1 + 10) = 2,270,750 um2, counted with the 50 um that
the outline script asks for. With 489,044 um2 of cells (the synthesized 459,691 of the
frozen RTL plus the growth of scan flops) the height is
(489,044 / 0.41 + 2,270,750) / 3,620.20 = 957.4 um in whole rows, an aspect
of 3.8, and the band above the macros is about 217 um tall. The die,
3,631.24 x 973.76 um (3,535,956 um2), lies within the sign-off limits' goal
on die area of 3,565,600 um2. The row of 7 x 416.54 + 704 = 3,619.78 um is
rounded up to 7,870 sites (3,620.20 um), and the core keeps margins of
5.52 um (12 sites) east and west and 8.16 um (3 rows) north and south.
The revised outline gives the north neighbour a strip of one eighth of the
free area, 1,195,374 / 8 / 3,620.20 = 41.27 um, so its die is 3,631.24 x
932.49 um. The core loses whole rows, 16 of them (43.52 um), and its north
margin grows to 10.41 um. The cells then fill 47.1% of what is left. The
macros stand 2.16 um lower than the 50 um that this count assumes, so on the
placed geometry the free area is 1,201,975 um2 and the cells fill 40.7% and
46.8% (Design review, Fifth review, W3). The SRAMs are too long for one row in
their normal orientation (7 x 683 um) and too tall for two rows, so they stand
in one row turned by 90 degrees (416.5 um wide, 683.1 um tall), 47.84 um
above the south core edge (50 um, set down to the macro grid of 6.9 um from
0.8 um), in data-flow order
from west to east. Logic sits in a
band along the north edge, in the channels between macros and at both ends.

Turned by 90 degrees, a macro has the data pins of port 0 on one side edge,
the read pins of port 1 on the other, the port 0 controls on its south edge,
and the port 1 chip select and five of its address pins on its north edge. R90
puts port 0 on the east side and MXR90 on the west (orientations in the order
of the row: MXR90, MXR90, R90, MXR90, R90, MXR90, MXR90). The input and
capture registers of a port connect only to its pins and to the unit that it
serves, so they belong in the channel that its data pins face. The in-place
sum of the ingest reads on port 1 and writes on port 0, so its adders lie
between a capture register on one side of a group memory and an input register
on the other.

.. list-table::
   :header-rows: 1

   * - Region
     - Contents
   * - West end (60 um)
     - stream input registers next to the west pins; port 0 registers of
       ``u_group_mem0``
   * - ``u_group_mem0``, ``u_group_mem1``
     - group memories; the channels west and east of ``u_group_mem1``
       (40 um each) hold the port 1 registers of ``u_group_mem0`` and the
       port 0 registers of ``u_group_mem1``, and the port 1 registers of
       ``u_group_mem1`` and ``u_acc_mem_i0``
   * - ``u_acc_mem_i0`` to ``u_acc_mem_q1``
     - accumulators. The channel between ``u_acc_mem_i0`` and
       ``u_acc_mem_q0`` (80 um) holds both memories' port 0 registers and
       accumulate pipelines, and the one between ``u_acc_mem_i1`` and
       ``u_acc_mem_q1`` (80 um) those of antenna 1. Both are open to
       placement, so that the pipelines can sit beside their registers.
   * - Middle channel (304 um)
     - between ``u_acc_mem_q0`` and ``u_acc_mem_i1``, open to placement: one
       lane, the port 1 registers of ``u_acc_mem_q0`` and ``u_acc_mem_i1``,
       and the search control; the clock trunk rises through it
   * - ``u_grid_mem``
     - grid energies; the channel west of it (40 um) holds the port 1
       registers of ``u_acc_mem_q1`` and the port 0 registers of
       ``u_grid_mem``
   * - East end (60 um)
     - report FIFO and output registers; port 1 registers of ``u_grid_mem``
   * - North band (full length)
     - the gather above the group memories, the other lanes, the peak
       tracker above the east end, and the AHB target at mid-length under
       the north pins
   * - South channel (47.84 um)
     - routing only: the wires to the pins on the macros' south edges, and
       east-west wires between the channels' lower parts, which would
       otherwise cross the macros (global route after the tree: 9,950
       overflow against 19,534 with a 20 um channel, trials fH and fG)

Channel widths follow from what each channel holds. A channel keeps a 10 um
halo on each side and is 741 um tall from the core edge to the halo above
the macros. A port's registers (32 data, 9 address and the selects, as scan
flops) take about 2,000 um2, so two ports' registers fill about a quarter of
a 40 um channel (20 um of rows, 14,800 um2). 40 um is also the narrowest
width that leaves tapped rows between two halos. An accumulate pair (two of the four accumulate pipelines
and both memories' port 0 registers) takes about 15,000 um2 after
synthesis. In a 60 um channel (40 um of rows, 29,600 um2) only one of the
four pipelines stayed beside its memories: global placement, which packs to
a density of 0.55, put the other three in the middle channel, and their
nets to the port 0 registers crossed ``u_acc_mem_q0`` and
``u_acc_mem_i1`` below the macros' top (Band congestion and detours at
global route record). An 80 um channel (60 um of rows, 44,500 um2) holds a
pair at about a third. The two ends keep 60 um
for the stream and port registers beside their pins. The other 304 um make one wide channel in the
middle of the row: 284 um of rows, 0.21 mm2 free, which holds a lane (about
88,000 um2) with part of the search control (21,000 um2) and the interface
registers at about 54%, close to the 0.55 density that global placement packs
to, so the tree's and repair's buffers there have little room. The channel's
density after placement has not been measured. A lane there lies beside the
port 1 registers of ``u_acc_mem_q0`` and ``u_acc_mem_i1``, so fewer of its
nets run along the band above the macros, where east-west capacity is
scarce. Global route
after the tree overflowed 6,073 with the earliest widths (100 and 124 um
ends, 40 um between the group memories, a 200 um gather channel and 60 um
elsewhere, route-7), and 2,945 with 60 um accumulate channels, a 344 um
middle channel and every unit fenced (trial kK, Units fenced into their
channels record). With the two accumulate channels open to placement, it
overflowed 601 (trial kQ and route-9, Accumulate pipelines beside their
memories record), and with them 80 um wide and the middle channel 304 um,
0 (trial ld, Band congestion and detours at global route record). The gather, which the earlier plan held in the 200 um channel,
is placed in the band above the group memories that it reads.

Some nets must cross a macro, through the band or the south channel,
because a turned macro's two ports face opposite channels:

- the ingest's read word and sum at each group memory (32 nets each), since
  it reads on port 1 and writes on port 0
- antenna 1's samples, from the stream registers in the west end to the
  port 0 registers of ``u_group_mem1``, across ``u_group_mem0``
- the read words of ``u_acc_mem_i0`` and ``u_acc_mem_q1`` with their port 1
  addresses and selects (about 42 nets each), which cross two macros to the
  search in the middle channel
- the lanes' energies and the grid memory's addresses and selects, which
  cross ``u_acc_mem_i1`` and ``u_acc_mem_q1`` to the grid memory

Pins: streams centered on the west and east edges of the base outline (met3),
AHB and ``irq`` at mid-length of the north edge (met2), clocks, resets and
scan at the mouth of the middle channel on the south edge (met2). Signals route on met1 to met4.
Only met1 and met3 run east-west, and met4 is blocked over the macros, so the
band's east-west capacity is the scarce resource.

Power: met1 rails, met4 straps in the logic regions, met5 straps across the
whole block at the chip's pitch (27.2 um, offset 13.6 um, 1.6 um wide). Turned
by 90 degrees, the SRAM's met4 ring runs east-west, parallel to met5, so the
stock macro grid connects nothing. Our own macro grid lays met5 over the
ring's met4 segments and carries them into the channels, where the core's met4
straps cross them. The grid is fed only at the met5 strap ends on the west and
east edges.

Clock: ``clk`` and ``hclk`` enter at the mouth of the channel between
``u_acc_mem_q0`` and ``u_acc_mem_i1``, rise through it to the band, and spread
east and west along the band and down each channel. The tree balances the SRAM
clock pins against the flops that launch and capture their data, and keeps the
port registers at both ends near the mean arrival.

Revised outline
---------------

After base sign-off the north neighbor takes a full-length strip along our
north edge equal to one eighth of the area that macros and halos leave free,
so cell utilization rises from 41% to 47%. The scan-inserted netlist is kept
and proved equivalent. Macros and cells may move. West, east and south pins
keep their positions, and north pins keep their order and x position on the
new edge.

The revised outline places the base's scan-inserted netlist, as written after
the chains are stitched, so that its chains and register names stay as they
are. The outline is the base's without the north strip (Floorplan), and
every pin of the west, east and south edges keeps the base's position.

RTL freeze
----------

The RTL was first frozen at commit ``f75f325`` (run route-2). It was opened
again for three changes, each with its reason in the Design review and the
run records: the lane's split products and shared squarer (Synthesis with
adder cells), a register at every SRAM pin with the per-memory datapaths
(Memory timing), and the one-pass tracker with its sidelobe levels, floor by
hop class and saturation flag (Design review, Second and Third reviews). It is
frozen again at commit ``aff1de6``. A later change to ``rtl/`` needs a reason
from a report, a review finding or a failing test, and its commit message
states it. On that commit the bench passes 16 of 16 runs, coverage is 99.2%
of lines and 99.1% of branches, and 30 of 30 mutants (19 of 20 in control)
are caught.
