sangay-rdoq clock and reset plan
================================

The image has six clock domains. PLL_TX and PLL_CORE take the 25 MHz oscillator, and the receive clocks come from the host's forwarded clock. Every crossing between domains uses one of the cells in ``rtl/common`` or a dual-clock memory with a toggle handshake, and each is listed below. PLL settings and the edge-clock placement are in the pin and bank plan.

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
     - transmitter, transmit queue read side
   * - ``core_clk``
     - 150
     - PLL_CORE, VCO 450 MHz /3
     - TU store read side, core, lane units' core side
   * - ``lane_clk``
     - 90
     - PLL_CORE /5
     - six RDOQ lanes
   * - ``ctl_clk``
     - 50
     - PLL_CORE /9
     - SPI, registers, counters, supervisor

Every clock has a FREQUENCY constraint in the LPF, which the constraint check compares with the clock table of the pin and bank plan. core_clk and lane_clk come from one VCO, but no path between them relies on that. nextpnr reports the paths between related clocks, and the crossings below are built so that none of them needs a timed relation.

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
     - core_clk
     - committed frames, descriptors and data words
     - Gray pointers through ``cdc_sync``, block RAM written on rx_clk and read on core_clk
     - ``tu_store``
   * - core_clk
     - rx_clk
     - TU store reset request and acknowledge
     - ``cdc_sync`` request and acknowledge
     - ``tu_store``
   * - core_clk
     - lane_clk
     - coefficient halves, job descriptors, table writes
     - dual-clock memories, descriptor flip-flops stable from the job's toggle until its result is released, toggles through ``cdc_sync``
     - ``lane_unit``
   * - lane_clk
     - core_clk
     - level halves and results
     - dual-clock memories (block RAM and LUT RAM), toggles through ``cdc_sync``
     - ``lane_unit``
   * - core_clk, lane_clk
     - each other
     - resets of the lane unit's two sides
     - ``cdc_sync``
     - ``lane_unit``
   * - core_clk
     - tx_clk
     - RESULT words
     - ``async_fifo``
     - ``core_top``
   * - tx_clk
     - core_clk
     - frame sent
     - ``cdc_pulse``
     - ``core_top``
   * - core_clk
     - tx_clk
     - STATUS fields
     - ``cdc_snapshot``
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
   * - core_clk
     - rx_clk
     - link fault
     - ``cdc_pulse``
     - ``sangay_top``
   * - rx_clk
     - core_clk
     - alignment lost
     - ``cdc_pulse``
     - ``sangay_top``
   * - ctl_clk
     - core_clk
     - receive clock hold (fault point)
     - ``cdc_sync``
     - ``sangay_top``
   * - rx_clk, core_clk, lane_clk
     - ctl_clk
     - counter events
     - ``cdc_pulse``
     - ``sangay_top``
   * - rx_clk, core_clk, tx_clk
     - ctl_clk
     - retrain count, worst latency, aligned, lane busy, transmit training
     - ``cdc_snapshot``, ``cdc_sync``
     - ``sangay_top``
   * - rx_clk
     - ctl_clk
     - activity toggle from a divider no reset holds
     - three flops in ``ctl_top``
     - ``ctl_top``

A crossing's routed delay must stay below the period of its faster clock, so that a Gray pointer or a snapshot bus settles within one destination clock. The routed delays of these nets have not been extracted from a full-device run yet (see the README's known issues).

Resets
------

``reset_n`` and the PLL lock reset every domain. A soft reset from the CONTROL register resets one domain, and the receive clock supervisor holds the receive domain in reset while the host clock is missing. Each domain's reset asserts asynchronously and is released by a three-flop ``reset_sync`` on the domain's own clock. The reset net of a domain whose clock is stopped therefore rises at once, but the domain's logic resets synchronously and only takes the reset when the clock returns. core_rst and lane_rst reach several thousand flip-flops across the device, so they are not taken from the synchronizer directly. Each lane unit keeps a copy of both, and the rest of the core domain takes one copy at the top level. A copy is a single flop on the domain's clock, so every flip-flop of a domain still takes and leaves reset in the same clock, one clock after the synchronizer. Table writes into a lane unit are the one exception: they are gated by the synchronizer's output, so that the unit takes them from the clock after core_rst falls; the loader cannot write in that clock, since its own copy still holds it in reset.

.. list-table::
   :header-rows: 1

   * - Domain
     - Reset by
   * - ctl_clk
     - ``reset_n``, PLL_CORE lock
   * - core_clk
     - ``reset_n``, PLL_CORE lock, soft reset
   * - lane_clk
     - ``reset_n``, PLL_CORE lock, soft reset
   * - rx_clk
     - ``reset_n``, PLL_CORE lock, soft reset, missing receive clock
   * - tx_clk
     - ``reset_n``, PLL_CORE lock, PLL_TX lock, soft reset

The gearing cells (ECLKSYNCB, CLKDIVF, IDDRX2F, ODDRX2F) are reset by ``reset_n`` alone. The receiver finds the bit and word alignment in the fabric after every receive reset, so the gearing phase never has to be restored. What each domain's reset does to the data in flight is stated in the specification (Resets).

The CLKDIVF dividers are held by ``reset_n``, so rx_clk and tx_clk do not run during the board reset, and their ``reset_sync`` chains see neither a clock edge nor, when the reset is high from power-up, a reset edge. The chains therefore start in reset by their power-up value. The device gives them that value at configuration anyway, because their asynchronous set maps to flops whose REGSET is SET. Without it a four-state simulator leaves the transmit domain unreset, and the transmitter sends a constant word.

Crossings under reset
~~~~~~~~~~~~~~~~~~~~~

A reset on one side of a crossing cell never shows on the other side as an event or a value. We follow these rules:

- The toggle of ``cdc_pulse`` and the request, acknowledge and hold registers of ``cdc_snapshot`` have power-up values and no reset. A source in reset raises no pulse and takes no snapshot.
- The destination of ``cdc_pulse`` keeps shifting the toggle in during its reset and masks the edges, so that it leaves the reset settled on the current toggle. The destination of ``cdc_snapshot`` clears its output while in reset and takes the next value after it.

A toggle cleared by the source reset reads as one more pulse whenever an odd number of pulses went before, and a cleared snapshot hands a zero across. When the source clock is stopped, the false edge appears only when the clock returns, long after the destination has left any reset of its own. With a toggle that the receive reset clears, an rx_clk loss after one LINKCTL training request restarts the return-link training unasked, and a receive reset can make STATUS report a retrain count of zero until the next snapshot. Every ``cdc_pulse`` and ``cdc_snapshot`` follows these rules, since the cells themselves implement them. A pulse or a snapshot that falls inside a reset of its destination is lost, which none of their users relies on.
