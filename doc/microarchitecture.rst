sangay-rdoq microarchitecture
=============================

The image is split into units that meet at a few fixed interfaces. The receiver writes whole frames into the TU store. The core admits them in order, loads tables, stages TUs and feeds them to six lanes, and copies each finished result into the record memories. The packer reads the records in order and writes RESULT frames into the transmit queue, and the transmitter adds STATUS words and training. The control domain holds the SPI registers, counters, resets and the link supervisor.

Everything from the read port of the TU store to the write port of the record memories runs on lane_clk, so the core and the lanes meet without a clock crossing. The packer, the read side of the record memories, the transmit queue and the transmitter run on tx_clk.

.. list-table:: Clock domains
   :header-rows: 1

   * - Clock
     - MHz
     - Units
   * - rx_clk
     - 150
     - receiver, TU store write side
   * - lane_clk
     - 90
     - TU store read side, core (front, loader, reorder, record memories' write side), six lane units
   * - tx_clk
     - 150
     - packer, record memories' read side, transmit queue, transmitter
   * - ctl_clk
     - 50
     - SPI, registers, counters, link supervisor

Every signal below belongs to the domain named in its table. Resets are synchronous and active high inside the fabric. The clocks, every crossing and the resets are listed in the clock and reset plan.

Common cells
------------

``rtl/common`` holds the cells that every unit uses, so that each crossing has one form.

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
   * - ``cdc_events``
     - 3-bit Gray event count, for events that can come closer than one destination clock
   * - ``pipe_stages``
     - register stages along a long route inside one clock, control bits reset and data not

TU store (rx_clk to lane_clk)
-----------------------------

The store holds committed frames. Its write side belongs to the receiver and its read side to the core. A frame becomes visible to the core only when the receiver commits it, and the committed write pointer lives outside the receive reset, so a receive reset commits the frame in progress as aborted and keeps the frames before it.

Each committed frame is one descriptor and its payload words. The payload words stored are those that hold data slots: ``ceil(N / 3)`` for a TU and 111 for a TABLE. IDLE frames are committed as descriptors without data so that the core can apply the gap rule. LINKCTL frames are handled in the receiver and never stored.

The read side delivers two words per clock. Every frame's data starts at an even word address, and the write side pads a frame of odd length with one word, so a pair never holds words of two frames. The Gray pointers that cross between rx_clk and lane_clk count word pairs.

.. list-table:: Read side of the TU store (lane_clk)
   :header-rows: 1

   * - Signal
     - Dir
     - Width
     - Meaning
   * - ``rd_clk``, ``rd_rst``
     - in
     - 1
     - lane_clk and the core reset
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
     - consume the descriptor, in the clock of the last ``dw_pop`` or later
   * - ``dw_valid``
     - out
     - 1
     - a word pair of the head frame is at the port
   * - ``dw_data``
     - out
     - 96
     - ``{word 2k+1, word 2k}``, the earlier word in bits 47:0
   * - ``dw_two``
     - out
     - 1
     - bits 95:48 belong to the frame, low only on the last pair of an odd frame
   * - ``dw_pop``
     - in
     - 1
     - consume the pair

Popping a descriptor before all of its pairs drops the rest of them. The store has 2,048 pairs (4,096 words) and 512 descriptors. When a non-compliant host overruns it, the frame is committed as aborted with no data words, and the overflow counter counts it.

Lane (lane_clk)
---------------

A lane unit contains the RDOQ lane with its coefficient, level, result and table memories, all on lane_clk. Every input is registered at the unit's edge before any logic and every output comes from a flop, with no combinational path from an input to an output. The top level adds ``LANE_PIPE`` register stages (``pipe_stages``, 1 in this image) on every signal in each direction, the same count for every signal and every lane. The core registers every signal from a lane before use and drives every signal to a lane from a flop. The protocols below hold for any ``LANE_PIPE`` from 0 to 4.

.. list-table:: Lane unit ports
   :header-rows: 1

   * - Signal
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - lane_clk
   * - ``core_rst``
     - in
     - 1
     - core reset, lane and tables
   * - ``lane_rst``
     - in
     - 1
     - lane reset, lane logic only, tables kept
   * - ``cin_we``
     - in
     - 1
     - coefficient write
   * - ``cin_addr``
     - in
     - 7
     - group of 8 coefficients within the TU
   * - ``cin_data``
     - in
     - 128
     - coefficient ``8 cin_addr + i`` in bits ``16i + 15:16i``
   * - ``job_valid``
     - in
     - 1
     - the job, at least one clock after its last coefficient write
   * - ``job``
     - in
     - ``lane_job_t``
     - reorder slot, seq, bank, sizes, component, QP, qscale, lambda
   * - ``half_free``
     - out
     - 1
     - pulse, a coefficient half has been read by the scan and may be written again
   * - ``lane_up``
     - out
     - 1
     - level, the lane is out of reset and takes transfers
   * - ``lane_lost``
     - out
     - 1
     - pulse, a lane reset discarded the lane's jobs and results
   * - ``bank_busy``
     - out
     - 2
     - level, a job in the lane still reads table bank ``b``
   * - ``res_ready``
     - out
     - 1
     - level, the oldest posted result waits for a grant
   * - ``res_empty``
     - out
     - 1
     - that result is OK_EMPTY
   * - ``res_beats``
     - out
     - 8
     - length of that result's stream
   * - ``res_grant``
     - in
     - 1
     - pulse, send the oldest result
   * - ``res_valid``
     - out
     - 1
     - a beat of the stream
   * - ``res_last``
     - out
     - 1
     - the last beat of the stream
   * - ``res_data``
     - out
     - 128
     - beat, zero without ``res_valid``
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
   * - ``lane_bubble``
     - out
     - 1
     - an idle issue slot inside a TU, for the bubble counter

Coefficients and credits
~~~~~~~~~~~~~~~~~~~~~~~~

Job ``k``, counted from the lane leaving reset, takes coefficient half ``k mod 2``. Its coefficient writes arrive before its ``job_valid``, at least one clock before. The core holds the credits, and the lane takes every transfer that arrives while ``lane_up`` is high:

- Each lane has two half credits while ``lane_up`` is low. A job uses one, and each ``half_free`` returns one. The core sends a job only while it holds a credit.
- The core never has more than four jobs of a lane without a finished result copy, which matches the lane's four result slots.

Results
~~~~~~~

``res_ready`` is high while the oldest posted result has not been granted, with ``res_empty`` and ``res_beats`` describing it. When the lane registers ``res_grant`` it drops ``res_ready`` and, after a fixed latency that is the same in every lane, sends exactly ``res_beats`` beats on consecutive clocks with ``res_last`` on the final one. It then frees the result slot, and ``res_ready`` rises for the next result no earlier than the clock after ``res_last``. The core grants a lane only when it has seen ``res_ready`` high and has received the ``res_last`` of that lane's previous grant. A lane sends nothing while ``lane_up`` is low.

The stream carries ``F[164:0] = {ran_out, csbf[63:0], distortion[47:0], bits[29:0], ctx_bins[10:0], last_y[4:0], last_x[4:0], empty}``:

.. list-table:: Beat format
   :header-rows: 1

   * - Beat
     - ``res_data``
   * - 0
     - ``F[127:0]``
   * - 1
     - ``{82'd0, slot[8:0], F[164:128]}``, with ``slot`` the reorder slot of the job
   * - ``2 + k``
     - ``{level word 2k+1, level word 2k}``

A level word holds four levels of 16 bits. Word ``a`` holds row ``r`` of subblock ``(x, y)`` at ``a = (4y + r) Cw / 4 + x``, and levels above the final last position are already cleared. So ``res_beats`` is 2 for an empty result and ``2 + Cw Ch / 8`` otherwise.

Reset and tables
~~~~~~~~~~~~~~~~

``lane_up`` is low while ``core_rst`` or ``lane_rst`` is asserted and for 16 clocks after, and the lane ignores every transfer while it is low, so that transfers still in the pipeline from before a reset are dropped. ``lane_lost`` pulses for one clock when a lane reset begins outside a core reset, in the clock ``lane_up`` falls, so at the core it arrives no later than ``lane_up`` falls.

Table writes are taken on lane_clk during a lane reset and ignored during a core reset. The core writes a bank only while ``bank_busy`` is clear for that bank in every lane.

Record memories (lane_clk to tx_clk)
------------------------------------

``core_records`` holds one record per sequence number in flight (512) and the level words of the TUs (12,288 levels). The core writes them on lane_clk and the packer reads them on tx_clk. A record is written in three parts: the status code (4 bits) through one arbitrated port, the record info (36 bits) at admission, and the result fields (``F[163:0]``) and level word pairs from the copy bus. The status code is 4'hF while a record is pending.

The final pointer is the only thing that tells the tx side a record is readable. On lane_clk it advances in order over the records below ``commit_ptr`` whose status is no longer pending. Its Gray code is a 10-bit register that crosses to tx_clk through ``cdc_sync``. Every write to a record precedes the step of the final pointer over it, so the packer never reads a word that may still change.

The packer answers with its retire pointer, a 10-bit Gray register on tx_clk that counts the records whose frames the transmitter has sent. The free process on lane_clk synchronizes it and returns the records and their level words to admission, one record per clock at most. A record freed this way gives back its ``N / 4`` level words if its status is OK, OK_EMPTY or ABORT_LANE, and none otherwise, because only a TU that went to a lane holds level words.

.. list-table:: Read side of the record memories (tx_clk)
   :header-rows: 1

   * - Signal
     - Dir
     - Width
     - Meaning
   * - ``final_gray``
     - out
     - 10
     - final pointer, Gray code, lane_clk register
   * - ``retire_gray``
     - in
     - 10
     - retire pointer, Gray code, tx_clk register
   * - ``rec_raddr``
     - in
     - 9
     - record address
   * - ``status_rdata``
     - out
     - 4
     - status code
   * - ``info_rdata``
     - out
     - 36
     - ``{admission time[19:0], first level word[11:0], log2 Ch - 2, log2 Cw - 2}``
   * - ``result_rdata``
     - out
     - 164
     - ``F[163:0]``
   * - ``level_raddr``
     - in
     - 11
     - level word pair
   * - ``level_rdata``
     - out
     - 128
     - ``{level word 2p+1, level word 2p}``

Read data reflect the address two tx_clk edges after the address register changes, one edge for the block RAM register and one for its output register.

Transmit queue (tx_clk)
-----------------------

The packer writes complete RESULT frames, CRC included, into ``core_txq``, a FIFO of 512 entries of 49 bits (``{last_word_of_frame, word}``) in two block RAMs with their output registers. The packer, the queue and the transmitter are all on tx_clk, so no crossing lies between them.

.. list-table:: Transmit port of the core (tx_clk)
   :header-rows: 1

   * - Signal
     - Dir
     - Width
     - Meaning
   * - ``txq_rdata``
     - out
     - 49
     - head word, first-word fall-through, straight from the output register
   * - ``txq_rempty``
     - out
     - 1
     - no word at the head
   * - ``txq_re``
     - in
     - 1
     - take the head word
   * - ``frame_sent``
     - in
     - 1
     - pulse, the last word of a frame has gone to the output register
   * - ``tx_rst``
     - in
     - 1
     - flush, the transmitter's ``txq_reset``, high through a transmit reset and for 8 clocks at every start of return training

The transmitter inserts STATUS words in their slots and fill words when the queue is empty. The packer retires a record only on ``frame_sent``. The flush empties the queue and clears the packer's frame in progress, and the packer then resends from the oldest record not yet sent in full.

STATUS fields (to tx_clk)
-------------------------

.. list-table::
   :header-rows: 1

   * - Source
     - Fields
     - Crossing
   * - lane_clk
     - fault point, bank tags and states, ``E``
     - ``cdc_snapshot``, 64 bits
   * - tx_clk
     - retired, from the packer
     - none
   * - rx_clk
     - receive aligned, retrain count
     - ``cdc_sync``, ``cdc_snapshot``
   * - ctl_clk
     - receive clock present
     - ``cdc_sync``

Receiver, core and transmitter
------------------------------

An alignment loss in rx_clk reaches the core as a lane_clk pulse through ``cdc_pulse``, and the control domain's receive clock hold as a level through ``cdc_sync``. The pulse or the rising edge of the hold is the core's ``rx_fault``, which sets the fault point. A gap above 512 sends ``link_fault`` back to the receiver through ``cdc_pulse``. A LINKCTL frame produces ``train_request`` and ``return_aligned`` pulses in rx_clk, which reach the transmitter through ``cdc_pulse``.

Control
-------

Counter events reach ctl_clk through ``cdc_pulse``. The core spaces its events at least eight clocks apart (six on lane_clk, results sent and aborted on tx_clk), and the lanes' bubbles cross through ``cdc_events``. Lane busy, receive aligned and transmit training cross as levels through ``cdc_sync``, and the retrain count and the worst latency through ``cdc_snapshot``. The soft resets of CONTROL assert the domain resets through their ``reset_sync`` chains.
