sangay-rdoq microarchitecture
=============================

The image is split into units that meet at a few fixed interfaces. The receiver writes whole frames into the TU store. The core admits them in order, loads tables, hands TUs to six lanes, copies finished levels into the reorder memory and packs RESULT frames into the transmit queue. The transmitter adds STATUS words and training. The control domain holds the SPI registers, counters, resets and the link supervisor.

Clock domains are those of the architecture: rx_clk 150 MHz from the host clock, tx_clk 150 MHz from PLL_TX, core_clk 150 MHz, lane_clk 90 MHz and ctl_clk 50 MHz from PLL_CORE. Every signal below belongs to the domain named in its table. Resets are synchronous and active high inside the fabric.

Common cells
------------

``rtl/common`` holds the crossing cells that every unit uses, so that each crossing has one form.

.. list-table::
   :header-rows: 1

   * - Module
     - Use
   * - ``cdc_sync``
     - two-flop synchronizer for levels and Gray pointers
   * - ``cdc_pulse``
     - pulse to toggle to pulse
   * - ``cdc_snapshot``
     - multi-bit value by request and acknowledge toggles, for status fields and counters
   * - ``async_fifo``
     - dual-clock FIFO, Gray pointers, registered read port in block RAM, each side held in reset while the other is

TU store (rx_clk to core_clk)
-----------------------------

The store holds committed frames. Its write side belongs to the receiver and its read side to the core. A frame becomes visible to the core only when the receiver commits it, and the committed write pointer lives outside the receive reset, so a receive reset discards only the frame in progress.

Each committed frame is one descriptor and its payload words. The payload words stored are those that hold data slots: ``ceil(N / 3)`` for a TU and 111 for a TABLE. IDLE frames are committed as descriptors without data so that the core can apply the gap rule. LINKCTL frames are handled in the receiver and never stored.

.. list-table:: Core side of the TU store (core_clk)
   :header-rows: 1

   * - Signal
     - Dir
     - Width
     - Meaning
   * - ``fr_valid``
     - out
     - 1
     - a committed descriptor is at the head
   * - ``fr_h0``
     - out
     - 48
     - header word H0
   * - ``fr_h1``
     - out
     - 48
     - header word H1
   * - ``fr_h2``
     - out
     - 32
     - ``H2[47:16]``
   * - ``fr_abort``
     - out
     - 1
     - payload CRC failed or the frame was cut by a receive fault
   * - ``fr_nwords``
     - out
     - 9
     - payload words stored for this frame (may be short when aborted)
   * - ``fr_pop``
     - in
     - 1
     - consume the descriptor, after its ``fr_nwords`` data words
   * - ``dw_valid``
     - out
     - 1
     - a data word is at the head
   * - ``dw_data``
     - out
     - 48
     - data word
   * - ``dw_pop``
     - in
     - 1
     - consume the data word

The store has 4,096 data words and 512 descriptors. When a non-compliant host overruns it, the frame is committed as aborted with no data words, and the overflow counter counts it.

Lane (core_clk side)
--------------------

A lane unit contains the RDOQ lane on lane_clk and the dual-clock memories and handshakes that connect it to the core. The core sees only the ports below, all on core_clk.

.. list-table:: Lane unit ports
   :header-rows: 1

   * - Signal
     - Dir
     - Width
     - Meaning
   * - ``job_ready``
     - out
     - 1
     - a coefficient half is free, and coefficient writes go to it
   * - ``cin_we``
     - in
     - 1
     - coefficient write
   * - ``cin_addr``
     - in
     - 8
     - word address, slots ``4a`` to ``4a + 3`` of the coded region in raster order
   * - ``cin_data``
     - in
     - 64
     - four coefficients, slot ``4a`` in bits 15:0
   * - ``job_valid``
     - in
     - 1
     - one cycle after the last coefficient write, with ``job``
   * - ``job``
     - in
     - ``lane_job_t``
     - slot, seq, bank, sizes, component, QP, qscale, lambda
   * - ``res_valid``
     - out
     - 1
     - a result is ready and its levels can be read
   * - ``res``
     - out
     - ``lane_result_t``
     - slot, empty flag, last position, bins, bits, distortion, coded-subblock flags
   * - ``lout_addr``
     - in
     - 8
     - level word address, slots ``4a`` to ``4a + 3``
   * - ``lout_data``
     - out
     - 64
     - four signed levels, one core clock after the address
   * - ``res_release``
     - in
     - 1
     - the core has copied the levels, and the level half is free
   * - ``tbl_we``
     - in
     - 1
     - table write, broadcast to every lane
   * - ``tbl_bank``
     - in
     - 1
     - bank
   * - ``tbl_addr``
     - in
     - 9
     - slot 0 to 331 of the TABLE layout
   * - ``tbl_data``
     - in
     - 16
     - rate
   * - ``bank_busy``
     - out
     - 2
     - a job naming the bank is loaded or scanning
   * - ``lane_lost``
     - out
     - 1
     - one-cycle pulse after the lane domain was reset, and every job the lane held is lost

A lane holds at most four TUs: two coefficient halves (one scanning, one loaded) and four result slots. The core writes the table only while ``bank_busy`` is clear for that bank in every lane.

Transmit queue (core_clk to tx_clk)
-----------------------------------

The packer writes complete RESULT frames, CRC included, into an ``async_fifo`` of 49-bit entries (``{last_word_of_frame, word}``). The transmitter reads it, inserts STATUS words in their slots and fill words when the queue is empty, and returns a ``frame_sent`` pulse through ``cdc_pulse`` when the last word of a frame has gone to the output register. The packer frees a reorder slot only on that pulse. After a transmit reset the queue restarts empty, and the packer rewinds to the first frame whose ``frame_sent`` it has not seen.

STATUS fields (to tx_clk)
-------------------------

.. list-table::
   :header-rows: 1

   * - Source
     - Fields
     - Crossing
   * - core_clk
     - retired, fault point, bank tags and states, ``E``
     - ``cdc_snapshot``, 80 bits
   * - rx_clk
     - receive aligned, retrain count
     - ``cdc_snapshot``
   * - ctl_clk
     - receive clock present
     - ``cdc_sync``

Receive to transmit
-------------------

A LINKCTL frame produces ``train_request`` and ``return_aligned`` pulses in rx_clk, which reach the transmitter through ``cdc_pulse``.
