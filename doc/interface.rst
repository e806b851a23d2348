sangay-rdoq interface
=====================

The board is seen from outside through its two LVDS links, an SPI port for control and counters, an interrupt and a reset. The link formats are defined in the specification (Link), and this document covers the ports, the SPI protocol, the register map and every place where two requests meet on one resource.

Ports
-----

Pins, banks and electrical settings are planned in the pin and bank plan (``doc/pinout.rst``), which the constraint check compares with the LPF.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - I/O standard
     - Bank
     - Clock
     - Use
   * - ``osc_clk``
     - in
     - LVCMOS33
     - 1
     - itself, 25 MHz
     - PLL reference
   * - ``reset_n``
     - in
     - LVCMOS33
     - 0 or 1
     - asynchronous
     - board reset, active low
   * - ``spi_sck``
     - in
     - LVCMOS33
     - 0 or 1
     - itself, at most 10 MHz
     - SPI clock
   * - ``spi_cs_n``
     - in
     - LVCMOS33
     - 0 or 1
     - ``spi_sck``
     - SPI select, active low
   * - ``spi_mosi``
     - in
     - LVCMOS33
     - 0 or 1
     - ``spi_sck`` rising edge
     - SPI data in
   * - ``spi_miso``
     - out
     - LVCMOS33
     - 0 or 1
     - ``spi_sck``
     - SPI data out
   * - ``irq_n``
     - out
     - LVCMOS33
     - 0 or 1
     - ctl_clk
     - interrupt, active low
   * - ``rx_clk_p``
     - in
     - LVDS
     - 6 or 7
     - itself, 300 MHz
     - host forwarded clock
   * - ``rx_data_p[11:0]``
     - in
     - LVDS
     - 6 or 7
     - ``rx_clk_p``, both edges
     - host data, 600 Mb/s each
   * - ``tx_clk_p``
     - out
     - LVDS
     - 2 or 3
     - PLL_TX, 300 MHz
     - board forwarded clock, edge aligned
   * - ``tx_data_p[11:0]``
     - out
     - LVDS
     - 2 and 3
     - ``tx_clk_p``, both edges
     - board data, 600 Mb/s each

Only the P side of each LVDS pair is a port in the RTL. The N side is implied by the I/O standard.

SPI
---

The SPI port runs in mode 0 (clock idle low, data sampled on the rising edge). A transaction is framed by ``spi_cs_n`` low and has 40 clocks. The first byte is a command, most significant bit first: bit 7 is 1 for a read and 0 for a write, and bits 6 to 0 are the register's word address. The 32 data bits follow, most significant bit first, on ``spi_mosi`` for a write and on ``spi_miso`` for a read. The target samples the pins on ctl_clk and changes ``spi_miso`` within 80 ns after each rising edge of ``spi_sck``, so the controller samples it on the next rising edge. ``spi_mosi`` is ignored during the data bits of a read.

.. list-table:: SPI timing
   :header-rows: 1

   * - Parameter
     - Limit
   * - ``spi_sck`` frequency
     - at most 10 MHz
   * - ``spi_sck`` high time and low time
     - at least 40 ns each
   * - ``spi_cs_n`` falling to the first rising edge of ``spi_sck``
     - at least 50 ns
   * - last falling edge of ``spi_sck`` to ``spi_cs_n`` rising
     - at least 50 ns
   * - ``spi_cs_n`` high between transactions
     - at least 100 ns

The target has no time-out, so ``spi_sck`` has no lower limit. The testbench of the control unit runs it at 100 kHz and 10 MHz and at a few rates between.

A read returns the register as it stood at the eighth rising edge, the last bit of the command. A write takes effect within 80 ns after the fortieth rising edge, and clocks after the fortieth are ignored. A transaction cut short by ``spi_cs_n`` going high before its fortieth rising edge is discarded, so a cut write changes nothing. A transaction that overlaps a control domain reset is discarded as well, and a read in it returns undefined data. Transactions may follow each other with only the 100 ns gap, and a read that follows a write sees the write's effect.

Register map
------------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Content
   * - 0x00
     - ID
     - R
     - ``32'h5A3C0001``
   * - 0x01
     - CONTROL
     - W
     - bits 0 to 3 each issue a soft reset of 64 ctl clocks to the rx, core, lane or tx domain. Several bits reset their domains together. Reads 0.
   * - 0x02
     - LINK_STATUS
     - R
     - bit 0 receive aligned (0 while bit 1 is 0), bit 1 receive clock present, bit 2 transmit training, bits 25:16 retrain count. Bit 1 falls 1.0 to 1.1 us after the last toggle of the receive activity and rises after 10.0 to 10.1 us of toggles, counted from the first toggle or from the release of a control domain reset. The receive domain is held in reset while bit 1 is 0.
   * - 0x03
     - IRQ_STATUS
     - R, W1C
     - bit 0 receive alignment lost, bit 1 receive clock lost, bit 2 aborted result sent. Bit 0 is set by every fall of LINK_STATUS bit 0, whatever its cause (a receive reset included). Bit 1 is set when LINK_STATUS bit 1 falls. Bit 2 is set by every event of counter 0x16. A bit stays set until a 1 is written to it.
   * - 0x04
     - SNAPSHOT
     - W
     - any write copies every counter into its readable register at once. Reads 0.
   * - 0x05
     - IRQ_ENABLE
     - RW
     - enables for the IRQ_STATUS bits. ``irq_n`` is low while an enabled bit is set.
   * - 0x06
     - WORST_LATENCY
     - R
     - the longest time a TU or TABLE frame spent from its commit into the TU store to the hand-over of its last RESULT word to the transmit queue, which holds up to 512 words ahead of the link, in lane clocks
   * - 0x10 and up
     - counters
     - R
     - 32-bit event counters as of the last SNAPSHOT write, wrapping

Reads of unused addresses (0x07 to 0x0F and 0x28 to 0x7F) return 0, as do unused bits. Writes to read-only registers, to unused addresses and to unused bits are ignored, and a read never changes a register.

Each counter counts one per ctl clock in which its event input is high, and the lane busy counters therefore count clocks. A counter wraps from ``32'hFFFFFFFF`` to 0. The copy that a SNAPSHOT write makes holds every event up to the clock before the write takes effect, for all counters in the same clock, and the next transaction can read it. The counters and their copies are cleared only by a control domain reset, after which every counter reads 0 until the first SNAPSHOT write.

.. list-table:: Counters
   :header-rows: 1

   * - Address
     - Counter
   * - 0x10
     - failed headers (a bad CRC, or a good CRC with a wrong length or a reserved type)
   * - 0x11
     - payload CRC errors
   * - 0x12
     - alignment losses by the receiver's rules and link faults; a receive reset is not counted
   * - 0x13
     - TU store overflows
   * - 0x14
     - frames admitted
   * - 0x15
     - RESULT frames sent
   * - 0x16
     - aborted results
   * - 0x17
     - tables loaded
   * - 0x18
     - link faults (sequence gap over 512)
   * - 0x19
     - invalid headers
   * - 0x1A
     - budget-exhausted TUs
   * - 0x1B
     - TABLE frames held for a busy bank
   * - 0x1C to 0x21
     - busy cycles of lanes 0 to 5, counted at ctl_clk
   * - 0x22 to 0x27
     - bubble cycles of lanes 0 to 5: lane clocks between the first and last position of a TU in which the lane issues no position (the idle slots between TUs and waits for a job are not counted)

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Resource
     - Requests
     - Outcome
   * - Table bank
     - a TABLE load and a TU dispatch naming the bank
     - Dispatch is in input order, so a TU behind the TABLE is dispatched after the load finishes and a TU ahead of it is dispatched before. The load waits until no lane holds a TU naming the bank.
   * - Reorder memory
     - two or more lanes finishing in the same cycle
     - The copies are served one at a time, round robin over the lanes. Output order is fixed by the sequence number, so the copy order is free.
   * - Counter
     - an SPI read during an increment
     - The read returns the SNAPSHOT copy, which changes only on a SNAPSHOT write, so the order is free.
   * - Counter
     - an event in the clock in which a SNAPSHOT write takes effect
     - The event is left out of this copy and is in the next one.
   * - Counter
     - a SNAPSHOT write while the counter wraps or carries into its upper bits
     - The copy is the exact count at the write, whether the wrap or carry happens in that clock, just before it or just after it.
   * - Counter
     - an event during a control domain reset
     - The event is lost. An event in the first clock after the release is counted.
   * - IRQ_STATUS bit
     - a write of 1 to clear the bit and a new event setting it in the same clock
     - The bit stays set, so the event is not lost. An event in an earlier clock is cleared by the write.
   * - ``irq_n``
     - an IRQ_ENABLE write and an event setting the enabled bit in the same clock
     - ``irq_n`` goes low in the next clock.
   * - IRQ_STATUS, IRQ_ENABLE
     - an event during a control domain reset
     - The event is lost, and both registers read 0 after the reset.
   * - CONTROL
     - a write while the soft reset of an earlier write is running
     - This cannot happen, because writes take effect at least 4 us apart and a soft reset lasts 1.28 us.
   * - CONTROL and soft resets
     - a write or a running soft reset during a control domain reset
     - The write is discarded. The soft reset outputs fall in the first clock of the control domain reset and stay low after it.
   * - Transmit word slot
     - a STATUS slot and a RESULT word
     - STATUS always takes words 0 and 1 of each period and the RESULT continues after them.
   * - TU store
     - a receive reset during a frame
     - The frame in progress is committed as aborted, and committed frames are kept and read once.
   * - Lane
     - a lane reset during a copy of its levels
     - A TU whose last level word has not been read returns ``ABORT_LANE``. A TU whose levels were read in full completes with its result.
   * - Transmit queue
     - a transmit reset with a frame partly sent
     - The packer resends that frame from its first word after the return link trains again.
