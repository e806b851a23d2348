sangay-rdoq clock and reset plan
================================

The image has four fabric clock domains (rx_clk, lane_clk, tx_clk and ctl_clk) and the edge clocks of the gearing. PLL_TX and PLL_CORE take the 25 MHz oscillator, and the receive clocks come from the host's forwarded clock. Everything from the TU store's read port to the write port of the record memories, the six lanes included, runs on lane_clk. Every crossing between domains uses one of the cells in ``rtl/common`` or a dual-clock block RAM behind a Gray pointer, and each is listed below. PLL settings and the edge-clock placement are in the pin and bank plan.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Net
     - MHz
     - Source
     - Domain
   * - ``rx_eclk``
     - 300
     - ``rx_clk_p`` through ECLKSYNCB, bank 6
     - IDDRX2F gearing
   * - ``rx_clk``
     - 150
     - CLKDIVF /2 of ``rx_eclk``
     - receiver, TU store write side
   * - ``tx_eclk[1:0]``
     - 300
     - PLL_TX CLKOP through one ECLKSYNCB in bank 2 and one in bank 3
     - ODDRX2F gearing
   * - ``tx_clk``
     - 150
     - CLKDIVF /2 of the bank 2 edge clock
     - transmitter, transmit queue, packer, record memories' read side
   * - ``lane_clk``
     - 90
     - PLL_CORE, VCO 450 MHz /5
     - TU store read side, core, six lane units
   * - ``ctl_clk``
     - 50
     - PLL_CORE /9
     - SPI, registers, counters, supervisor

The 150 MHz output of PLL_CORE only closes its feedback loop. Every clock has a FREQUENCY constraint in the LPF, which the constraint check compares with the clock table of the pin and bank plan. lane_clk and ctl_clk come from one VCO, but no path between them relies on that. nextpnr reports the paths between related clocks, and the crossings below are built so that none of them needs a timed relation.

Crossings
---------

.. list-table::
   :header-rows: 1

   * - From
     - To
     - What
     - Cell
     - Where
   * - rx_clk
     - lane_clk
     - committed frames: descriptor and word pair write pointers
     - Gray pointers (10 and 12 bits) through ``cdc_sync``, block RAM written on rx_clk and read on lane_clk
     - ``tu_store``
   * - lane_clk
     - rx_clk
     - descriptor and word pair read pointers
     - Gray pointers through ``cdc_sync``
     - ``tu_store``
   * - lane_clk, rx_clk
     - each other
     - TU store reset request and acknowledge
     - ``cdc_sync`` request and acknowledge
     - ``tu_store``
   * - lane_clk
     - tx_clk
     - record status, info, result fields and level words
     - block RAM written on lane_clk and read on tx_clk through its output register, read only behind the final pointer
     - ``core_records``, ``core_level_ram``
   * - lane_clk
     - tx_clk
     - final pointer
     - 10-bit Gray register through ``cdc_sync``
     - ``core_packer``
   * - lane_clk
     - tx_clk
     - lane_clk time for the worst latency
     - 20-bit Gray register through ``cdc_sync``
     - ``core_packer``
   * - tx_clk
     - lane_clk
     - retire pointer
     - 10-bit Gray register through ``cdc_sync``
     - ``core_records``
   * - lane_clk, tx_clk
     - each other
     - core reset handshake (``core_rst`` and ``txc_rst``)
     - ``cdc_sync`` each way
     - ``core_top``
   * - lane_clk
     - tx_clk
     - STATUS fields
     - ``cdc_snapshot``, 64 bits
     - ``sangay_top``
   * - rx_clk
     - tx_clk
     - retrain count, LINKCTL pulses, receive aligned
     - ``cdc_snapshot``, ``cdc_pulse``, ``cdc_sync``
     - ``sangay_top``
   * - ctl_clk
     - tx_clk
     - receive clock present
     - ``cdc_sync``
     - ``sangay_top``
   * - lane_clk
     - rx_clk
     - link fault
     - ``cdc_pulse``
     - ``sangay_top``
   * - rx_clk
     - lane_clk
     - alignment lost
     - ``cdc_pulse``
     - ``sangay_top``
   * - ctl_clk
     - lane_clk
     - receive clock hold (fault point)
     - ``cdc_sync``
     - ``sangay_top``
   * - rx_clk, lane_clk, tx_clk
     - ctl_clk
     - counter events (4, 6 and 2)
     - ``cdc_pulse``
     - ``sangay_top``
   * - lane_clk
     - ctl_clk
     - lane bubbles
     - ``cdc_events``
     - ``sangay_top``
   * - rx_clk, lane_clk, tx_clk
     - ctl_clk
     - retrain count, receive aligned, lane busy, transmit training, worst latency
     - ``cdc_snapshot``, ``cdc_sync``
     - ``sangay_top``
   * - rx_clk
     - ctl_clk
     - activity toggle from a divider no reset holds
     - three flops in ``ctl_top``
     - ``ctl_top``
   * - ctl_clk
     - rx_clk, lane_clk, tx_clk
     - soft resets
     - asynchronous assertion of the domain's ``reset_sync``
     - ``sangay_top``

A Gray pointer or another bus into ``cdc_sync`` must reach its first flop within one period of the faster clock of its crossing, so that a new code settles within one destination clock. A ``cdc_snapshot`` bus is held from the request to the acknowledge and has more room, but we hold it to the same limit.

The block RAMs have no routed path between their clocks outside the block. A TU store pair or descriptor is written in the clock its write pointer steps, and the read side reads it at least two lane clocks later, behind the synchronizer. A record's last write (its final status code) lands at least three lane clocks before the final pointer's Gray code covers the record, and the packer addresses it only after that code has passed its own synchronizer. nextpnr reports the longest routed path of each ordered pair of clocks, and ``scripts/crossing_report.py`` lists them against the faster clock's period; ``make device`` runs it on every routed seed. On the six routed seeds of runs 14 to 18 every crossing is within the faster clock's period; the longest is 5.88 ns against 6.67 ns, from the soft reset request in ctl_clk to the receive reset synchronizer (full-device run record, runs 14 to 18). No path inside one clock is constrained as a multicycle or false path.

Resets
------

``reset_n`` and the lock of PLL_CORE reset every domain. A soft reset from the CONTROL register resets one domain, and the receive clock supervisor holds the receive domain in reset while the host clock is missing. Each reset sets a three-flop ``reset_sync`` chain asynchronously, and the domain takes it from one more flop on its own clock, so a reset net rises and falls only on a clock edge. Logic that the reset does not clear may therefore use it as an input, as the receiver does when a reset cuts an open frame. The domain's logic resets synchronously, and a domain whose clock is stopped takes the reset on the first edge after the clock returns.

Every asynchronous set input is driven by a flop, an input pin or a PLL lock, directly or through an OR gate, which cannot pulse while its inputs change. The soft reset requests are flops in ``ctl_top`` for this reason. ``make reset-check`` checks both rules on the whole image.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clock
     - Asserted by
     - Resets
   * - ``ctl_rst``
     - ctl_clk
     - ``reset_n``, PLL_CORE lock
     - SPI, registers, counters, supervisor
   * - ``core_rst``
     - lane_clk
     - ``reset_n``, PLL_CORE lock, CORE soft reset
     - TU store read side, front, loader, reorder, record memories' write side, every lane with its tables
   * - ``lane_rst``
     - lane_clk
     - ``reset_n``, PLL_CORE lock, LANE soft reset
     - the lane logic of every lane, tables kept
   * - ``rx_rst``
     - rx_clk
     - ``reset_n``, PLL_CORE lock, RX soft reset, missing receive clock
     - receiver
   * - ``tx_rst``
     - tx_clk
     - ``reset_n``, PLL_CORE lock, PLL_TX lock, TX soft reset
     - transmitter, and through its flush the transmit queue and the packer's frame in progress
   * - ``txc_rst``
     - tx_clk
     - ``reset_n``, PLL_CORE lock, CORE soft reset
     - packer's fetch, emit and free pointers, retired count, retire pointer and worst latency
   * - ``train_rst``
     - tx_clk
     - ``reset_n``, PLL_CORE lock, PLL_TX lock
     - makes the next return training a full one

core_rst reaches several thousand flip-flops across the device, so it is not taken from the synchronizer directly. Each lane unit registers its own copy of core_rst and of lane_rst, and the rest of the lane_clk domain takes one copy at the top level. Every copy is a single flop with the synchronizer's power-up value, so the lanes, the lane pipeline stages and the TU store's read side take the core reset in the same clock, one clock after the synchronizer. The lanes and the pipeline stages also leave it in the same clock. The TU store's read side and the core logic stay in reset longer, each behind a handshake with its other clock.

Inside ``core_top`` the lane_clk logic and the packer's pointers on tx_clk restart together. Each side brings the other's reset across through ``cdc_sync`` and is held, from a register of the two, while either is up. The core logic therefore leaves reset a clock after the copy at the earliest, and never before txc_rst has fallen, and the packer's pointers never before core_rst has. Both ends of the final and retire pointers are in reset together, so neither side sees the other's pointer fall back to zero. A core reset while tx_clk is stopped holds the core until tx_clk returns, because txc_rst is released only on tx_clk. The lanes leave reset before the core logic, but they hold ``lane_up`` low for 16 clocks after, and the core sends a lane no coefficient, job or grant before it has seen ``lane_up``.

The transmitter's ``txq_reset`` is high through ``tx_rst`` and for 8 clocks at every start of return training. It flushes the transmit queue and the packer's frame in progress, and the packer then rewinds its fetch pointer to its free pointer and sends the oldest record not yet sent in full again from its first word. Its pointers and the retired count reset on txc_rst only, so a transmit reset loses no record. train_rst marks the training after the board reset or a loss of PLL_TX lock as a full training, and a soft transmit reset with PLL_TX locked keeps the output gearing and only relocks.

A lane takes table writes while ``lane_up`` is low after a lane reset, because a lane reset keeps the tables. It drops them while its own copy of core_rst is high, so that a write still in the lane pipeline when a core reset begins does not land. The loader leaves reset with the rest of ``core_top``, after that copy has fallen, so it cannot write into a lane that the core reset still holds.

The gearing cells (ECLKSYNCB, CLKDIVF, IDDRX2F, ODDRX2F) are reset by ``reset_n`` alone. The receiver finds the bit and word alignment in the fabric after every receive reset, so the gearing phase never has to be restored. What each domain's reset does to the data in flight is stated in the specification (Resets).

The CLKDIVF dividers are held by ``reset_n``, so rx_clk and tx_clk do not run during the board reset, and their ``reset_sync`` chains see neither a clock edge nor, when the reset is high from power-up, a reset edge. The chains therefore start in reset by their power-up value. The device gives them that value at configuration anyway, because their asynchronous set maps to flops whose REGSET is SET. Without it a four-state simulator leaves the transmit domain unreset, and the transmitter sends a constant word.

Crossings under reset
~~~~~~~~~~~~~~~~~~~~~

A reset on one side of a crossing cell never shows on the other side as an event or a value. We follow these rules:

- The toggle of ``cdc_pulse`` and the request, acknowledge and hold registers of ``cdc_snapshot`` have power-up values and no reset. A source in reset raises no pulse and takes no snapshot.
- The destination of ``cdc_pulse`` keeps shifting the toggle in during its reset and masks the edges, so that it leaves the reset settled on the current toggle. The destination of ``cdc_snapshot`` clears its output while in reset and takes the next value after it.

Neither cell has a reset, so a source reset never shows at the destination. A pulse that arrives while its destination reset is high is lost, and a snapshot is taken again after the reset. The training request and ``return_aligned`` are therefore masked by train_rst, not tx_rst, because the transmitter takes a training request during a soft transmit reset. The other pulses are masked by a reset that also clears their user (the alignment loss by the core reset, the link fault by the receive reset).

The dual-clock FIFO cell ``async_fifo`` sits with the crossing cells but is not used in the image (the link unit testbench uses it). While ``rempty`` is low, ``rdata`` holds the oldest word. ``wlevel`` and ``wfull`` come from the read pointer after its synchronizer, so they may still count words that the reader has taken, never fewer than the words held, and they are exact within five write clocks of the last read. A reset of either side must be high at one or more rising edges of its own clock, at any phase and of any length. Both sides then stay in reset, with ``wfull`` and ``rempty`` high, until a request and acknowledge handshake through two-flop synchronizers has finished, so both ends restart empty, and a side stays in reset while the other side's clock is stopped. The reader can still take words written before a write-side reset for up to three write clocks and three read clocks after ``wrst`` rises. ``make tb-fifo`` covers the cell.
