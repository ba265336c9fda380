NPRACH detector interface
=========================

This document gives what is seen at the ports and registers of ``nprach``.
The function behind them is in the NPRACH detector specification. All port
names are those of the RTL and of the layout.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 10 48

   * - Port
     - Dir
     - Width
     - Edge
     - Function
   * - ``s_axis_tdata``
     - in
     - 64
     - west
     - one subcarrier: antenna 0 I [15:0], Q [31:16]; antenna 1 I [47:32],
       Q [63:48]
   * - ``s_axis_tvalid``
     - in
     - 1
     - west
     - beat valid
   * - ``s_axis_tready``
     - out
     - 1
     - west
     - beat accepted when high with ``s_axis_tvalid``
   * - ``s_axis_tlast``
     - in
     - 1
     - west
     - last beat (47) of a symbol
   * - ``s_axis_tuser``
     - in
     - 1
     - west
     - first beat of an occasion
   * - ``m_axis_tdata``
     - out
     - 64
     - east
     - report or end-of-occasion word
   * - ``m_axis_tvalid``
     - out
     - 1
     - east
     - word valid
   * - ``m_axis_tready``
     - in
     - 1
     - east
     - word taken when high with ``m_axis_tvalid``
   * - ``m_axis_tlast``
     - out
     - 1
     - east
     - high on the end-of-occasion word only
   * - ``ahb_hsel``
     - in
     - 1
     - north
     - target selected
   * - ``ahb_haddr``
     - in
     - 12
     - north
     - byte address
   * - ``ahb_htrans``
     - in
     - 2
     - north
     - NONSEQ (2) and SEQ (3) start a transfer; IDLE and BUSY do not
   * - ``ahb_hwrite``
     - in
     - 1
     - north
     - write
   * - ``ahb_hsize``
     - in
     - 3
     - north
     - ignored: every access is a 32-bit word access
   * - ``ahb_hwdata``
     - in
     - 32
     - north
     - write data, in the data phase
   * - ``ahb_hready``
     - in
     - 1
     - north
     - previous transfer done on the bus
   * - ``ahb_hreadyout``
     - out
     - 1
     - north
     - always high: no wait states
   * - ``ahb_hresp``
     - out
     - 1
     - north
     - always low (OKAY)
   * - ``ahb_hrdata``
     - out
     - 32
     - north
     - read data, in the data phase
   * - ``irq``
     - out
     - 1
     - north
     - OR of the enabled interrupt status bits, from a register
   * - ``clk``
     - in
     - 1
     - south
     - 80 MHz core and stream clock
   * - ``hclk``
     - in
     - 1
     - south
     - 50 MHz AHB clock, asynchronous to ``clk``
   * - ``rst_n``
     - in
     - 1
     - south
     - ``clk`` domain reset, active low, asynchronous assertion
   * - ``hresetn``
     - in
     - 1
     - south
     - ``hclk`` domain reset, active low, released synchronously to ``hclk``
   * - ``test_mode``
     - in
     - 1
     - south
     - 1 during scan test: internal resets follow the reset ports
   * - ``scan_en``
     - in
     - 1
     - south
     - scan shift enable, also the clock gates' test enable
   * - ``scan_in``
     - in
     - 4
     - south
     - scan chain inputs
   * - ``scan_out``
     - out
     - 4
     - south
     - scan chain outputs (low in the RTL; the chains are stitched in the
       layout)

Every ``s_axis_`` and ``m_axis_`` input has an input budget of 4.4 ns and
every output of either stream an output budget of 6.3 ns, against ``clk``.
AHB inputs have 9 ns and AHB outputs and ``irq`` 10 ns, against ``hclk``. The
block drives every stream output, ``ahb_hreadyout``, ``ahb_hresp`` and ``irq``
from a register. ``ahb_hrdata`` is selected from registers by the registered
address of the data phase.

Sample stream
-------------

The stream follows AXI4-Stream. A symbol is exactly 48 beats, beat ``k``
holding subcarrier ``k``, with ``tlast`` on beat 47. ``tuser`` marks beat 0 of
the first symbol of an occasion. An occasion is
``20 * repetitions`` symbols: five symbols a group, four groups a repetition.
Beats outside the configured resource are taken and dropped.

``s_axis_tready`` may fall in these cases only:

- while ``clk`` logic is in reset, and after release until the configuration
  has arrived from the ``hclk`` side (a few ``hclk`` cycles);
- on the first beat of repetition ``r + 2`` until the gather of repetition
  ``r`` is done;
- on a ``tuser`` beat until the previous occasion's search has read its last
  accumulator and the gather and accumulate are idle;
- for up to two beats after any of these, since ``s_axis_tready`` comes from
  a register behind a two-beat buffer.

Framing errors (``tlast`` on a beat other than 47, beat 47 without ``tlast``,
``tuser`` inside an occasion) abort the occasion. Its later beats are taken
and dropped until the next ``tuser``. A ``tuser`` beat that aborts an
occasion starts the next one.

Report stream
-------------

Two kinds of 64-bit word are sent, told apart by bit 63. Reserved bits are 0.

Detection report (bit 63 = 0):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 63
     - type
     - 0
   * - 62
     - rank
     - 0 for the candidate's best point, 1 for the second, which is clear of
       the best's sidelobes and at least SEPARATION timing steps from it
   * - 61:56
     - candidate
     - ``k``, 0 to count - 1
   * - 55:50
     - timing
     - ``t``, 0 to 63 (4.17 us steps)
   * - 49:47
     - frequency
     - ``f``, -4 to 3, two's complement
   * - 46
     - saturated
     - 1 if a scaled lane sum or a combined energy of the candidate was
       clipped; only rank 0 can carry it, because a saturated candidate sends
       no rank 1
   * - 45:32
     - reserved
     -
   * - 31:0
     - energy
     - combined energy of the point

End-of-occasion word (bit 63 = 1), with ``m_axis_tlast`` high:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 63
     - type
     - 1
   * - 62
     - error
     - 1 if the occasion was aborted by a framing error or refused for its
       configuration; it then has no reports
   * - 61
     - format
     - NPRACH format of the occasion's configuration
   * - 60
     - saturated
     - 1 if any candidate of the occasion was saturated, whether or not it
       was reported; 0 in an error word
   * - 59:8
     - reserved
     -
   * - 7:0
     - count
     - number of detection reports of the occasion, 0 to 96

A report is sent for a candidate's point when its combined energy exceeds
THRESHOLD / 256 times the candidate's noise floor
``F = (q N / 512 - E1) / (q - 1)``, where ``N`` is the sum of the candidate's
512 combined energies, ``E1`` the energy of its best point and ``q`` (6 to 9)
its floor class, which the hopping pattern of the occasion sets
(Specification, Noise floor and threshold). The test is exact in integers,
``2^17 (q - 1) E + 512 THRESHOLD E1 - q THRESHOLD N > 0``. Rank 0 is sent when
the best passes, and rank 1 when the second exists, passes and the candidate
is not saturated. The second is never above the best, so a rank 1 always
follows a rank 0 of its candidate. When GRID_SHIFT is too small for the occasion the saturated bits
tell software to raise it.

Words leave in occasion order. Within an occasion, reports leave in candidate
order, rank 0 before rank 1, and the end-of-occasion word last.
``m_axis_tvalid`` never falls before its word is taken, and the word does not
change while it waits.

Registers
---------

The target has no wait states and never answers ERROR. Addresses are byte
addresses, ``ahb_haddr[11:2]`` selects the word, and ``ahb_hsize`` is ignored.
Addresses not listed read 0 and ignore writes. Unused bits read 0.

.. list-table::
   :header-rows: 1
   :widths: 10 18 12 10 8 42

   * - Offset
     - Register
     - Field
     - Bits
     - Reset
     - Function
   * - 0x000
     - CTRL
     - ENABLE
     - 0
     - 0
     - occasions start only when 1
   * -
     -
     - FORMAT
     - 1
     - 0
     - NPRACH format 0 or 1, copied into the end-of-occasion word
   * -
     -
     - INPUT_SHIFT
     - 3:2
     - 0
     - arithmetic right shift of each input sample
   * -
     -
     - GRID_SHIFT
     - 8:4
     - 12
     - arithmetic right shift of the lane sum before saturation to 16 bits
   * - 0x004
     - REPETITIONS
     - REPS_M1
     - 6:0
     - 0
     - repetitions per occasion minus one (1 to 128)
   * - 0x008
     - SUBCARRIERS
     - OFFSET
     - 5:0
     - 0
     - first subcarrier of the resource
   * -
     -
     - COUNT
     - 9:8
     - 3
     - 0, 1, 2, 3 for 12, 24, 36, 48 subcarriers
   * - 0x00C
     - CELL_ID
     - CELL_ID
     - 8:0
     - 0
     - physical cell identity, the hopping seed
   * - 0x010
     - THRESHOLD
     - THRESHOLD
     - 15:0
     - 0x0600
     - detection threshold, unsigned 8.8, times the candidate's noise
       floor (see below)
   * - 0x014
     - SEPARATION
     - SEPARATION
     - 5:0
     - 4
     - least circular timing distance of the second peak from the best
   * - 0x018
     - STATUS (RO)
     - CONFIGURED
     - 0
     - 0
     - ``clk`` logic is out of reset and holds a configuration
   * -
     -
     - ACTIVE
     - 1
     - 0
     - an occasion is being received: from its ``tuser`` beat leaving the
       input buffer to its last beat or abort
   * -
     -
     - SEARCHING
     - 2
     - 0
     - a search is running: from the end of the last repetition's
       accumulation until the end-of-occasion word is queued, waits for
       FIFO places included
   * -
     -
     - PENDING
     - 3
     - 1
     - a configuration register write, or ``hresetn``, has left register
       values that have not yet reached the ``clk`` side
   * - 0x01C
     - IRQ_STATUS (W1C)
     - DONE
     - 0
     - 0
     - an end-of-occasion word was taken
   * -
     -
     - FRAME_ERROR
     - 1
     - 0
     - an occasion was aborted by a framing error
   * -
     -
     - CONFIG_ERROR
     - 2
     - 0
     - an occasion was refused: ENABLE 1 and ``OFFSET + count > 48``
   * - 0x020
     - IRQ_ENABLE
     - DONE, FRAME_ERROR, CONFIG_ERROR
     - 2:0
     - 0
     - enables the matching status bit onto ``irq``
   * - 0x024
     - PARAMS (RO)
     - LANES
     - 3:0
     - LANES
     - number of correlator lanes

CTRL, REPETITIONS, SUBCARRIERS, CELL_ID, THRESHOLD and SEPARATION form the
configuration. STATUS bits 0 to 2 are synchronized from ``clk`` and lag it by
up to four ``hclk`` cycles.

The register file takes a write at the end of its data phase. A read in the
next transfer returns the new value. An event sets its IRQ_STATUS bit within
16 ``hclk`` cycles. ``irq`` is registered and follows the status one ``hclk``
cycle later.

Timing of a configuration change
--------------------------------

A configuration write reaches the ``clk`` side within 12 ``hclk`` cycles
when no transfer is in flight, and within 24 when one is. An occasion uses
the configuration that the ``clk`` side holds in the cycle of its ``tuser``
beat's handshake on ``s_axis``, for its whole length, search included, even
when that beat then waits in the input buffer. Software that wants a
new configuration to act on a given occasion must write it at least 1 us
before that occasion's first beat and check STATUS.PENDING is 0.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Configuration write while a transfer is in flight
     - The pending bit is set; the held copy is reloaded from the registers
       and sent after the acknowledge falls. Several writes meanwhile are sent
       as one set, the last value of each register.
   * - ``tuser`` beat in the same cycle as a configuration arrives
     - The occasion gets either the complete old set or the complete new one,
       never a mixture. Which one is free.
   * - Configuration write during an occasion or a search
     - It acts from the next occasion.
   * - IRQ_STATUS write of 1 in the same ``hclk`` cycle as that event arrives
     - The bit stays set: the event wins.
   * - Write to a register and read of it in the next transfer
     - The read returns the written value.
   * - ``tuser`` beat while the previous occasion's search runs
     - ``s_axis_tready`` stays low until the search has read its last
       accumulator.
   * - Occasion aborted while an earlier search runs
     - Its end-of-occasion word (error bit set) follows the earlier
       occasion's words.
   * - ``m_axis_tready`` held low during a search
     - The search waits before a candidate's antenna 1 pass until the FIFO
       has three free places. Nothing is dropped.
   * - Gather read and ingest read on a group memory's port 1 in one cycle
     - The ingest reads; the gather waits.
   * - Search reads and accumulate writes on an accumulator memory
     - Never at the same time: the search of an occasion starts after its
       accumulation ends, and a new occasion waits for the search to read
       its last accumulator.
   * - Grid memory write (antenna 0) and read (antenna 1)
     - Never in the same pass; a point is read only after all of its
       candidate's antenna 0 energies are written.
   * - ``rst_n`` during an occasion, search or report
     - All are lost, with no end-of-occasion word. Events that have not yet
       set their interrupt bit when ``rst_n`` falls may be lost. The register
       file and interrupt status stay. The configuration is sent again after
       release, and ``s_axis_tready`` stays low until it arrives.
   * - ``rst_n`` during a configuration transfer
     - The transfer completes after release or is repeated; the ``clk`` side
       ends up with the complete held set.
   * - ``hresetn`` during traffic
     - The occasion, search and reports go on with the configuration in use.
       The register reset values reach the ``clk`` side and act from the next
       occasion. An event raised while ``hresetn`` is low, or whose interrupt
       bit is not yet set when it falls, sets its bit after release; one that
       set it in the last four ``clk`` cycles before the fall may set it
       again.
   * - ``hresetn`` during a configuration transfer
     - The ``clk`` side captures either the complete set in flight or
       nothing; the held copy is not reset, so it never sees a mixture.
   * - AHB transfer whose address phase is the first ``hclk`` cycle after
       ``hresetn`` rises
     - It is taken normally.
   * - First ``s_axis`` beat after ``rst_n`` rises
     - It waits while ``s_axis_tready`` is low, then is taken normally.

Reset lengths
-------------

Each reset must be low for at least 8 ``hclk`` cycles (160 ns) with both
clocks running. The resets may be asserted and released in any order and at
any time relative to each other.
