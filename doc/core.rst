Core
====

The core runs on core_clk and sits between the TU store, the six lane units and the transmit queue. It takes one frame at a time from the head of the TU store, in input order, and gives every sequence number a record in the reorder memory. TUs are staged in the core and fed to a free lane, TABLE frames go to the loader, and everything else is decided at the head. Lanes finish in any order, and their levels are copied into the record's level words. The packer walks the records in order and writes each RESULT frame into the transmit queue once its record is final.

.. list-table:: Submodules
   :header-rows: 1

   * - Module
     - Work
   * - ``core_front``
     - head decode, gap rule, header checks, record allocation, staging buffer, lane choice, lane feed, job handoff
   * - ``core_loader``
     - bank registers, wait for a free bank, table broadcast
   * - ``core_reorder``
     - per-lane job lists, ``lane_lost`` aborts, copy of levels and result fields
   * - ``core_packer``
     - record fetch, RESULT words, CRC-32, transmit queue writes, ``frame_sent`` and retirement
   * - ``core_level_ram``, ``core_ram``, ``core_fifo``
     - block RAM wrappers
   * - ``core_event``
     - spacing of counter events for the crossing into ctl_clk

Ports
-----

All ports are on core_clk except the transmit queue read side, ``tx_rst`` and ``frame_sent``, which are on tx_clk. Lane ports are arrays indexed by lane, with the widths of the lane unit port list in the microarchitecture (Lane). ``cin_addr``, ``cin_data`` and ``job`` carry the same value to every lane, and only ``cin_we`` and ``job_valid`` select one. The table port is a single broadcast.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``fr_*``, ``dw_*``
     - in/out
     -
     - TU store read side as in the microarchitecture (TU store). ``fr_pop`` comes in the clock of the last ``dw_pop`` of the frame, or alone for a frame without data words.
   * - ``job_ready`` ... ``lane_lost``
     - in/out
     -
     - lane unit core-side ports
   * - ``tbl_we``, ``tbl_bank``, ``tbl_addr``, ``tbl_data``
     - out
     - 1, 1, 9, 16
     - table write to every lane
   * - ``rx_fault``
     - in
     - 1
     - receive fault, one core_clk pulse
   * - ``link_fault``
     - out
     - 1
     - a gap above 512, one core_clk pulse to the receiver
   * - ``tx_clk``, ``tx_rst``
     - in
     - 1
     - transmit domain clock and reset
   * - ``txq_re``, ``txq_rdata``, ``txq_rempty``, ``txq_rreset``
     - in/out
     - 1, 49, 1, 1
     - read side of the transmit queue, ``{last_word, word}``
   * - ``frame_sent``
     - in
     - 1
     - tx_clk pulse when the last word of a frame has left, crossed inside the core
   * - ``status_core``
     - out
     - 80
     - STATUS fields, layout below, for a ``cdc_snapshot``
   * - ``ev_*``
     - out
     - 1
     - counter events, spaced for ``cdc_pulse``
   * - ``lane_busy``
     - out
     - 6
     - level, the core holds a live job for the lane
   * - ``latency_worst``
     - out
     - 16
     - worst residence in core clocks, saturating

Admission and dispatch
----------------------

The head descriptor is decoded into registers one clock after it appears, and the decode is trusted only if the head was not popped and ``E`` did not move in that clock. From the decode the front end does one of the following in its next clock:

- A frame type other than TU, TABLE or IDLE is dropped with its data words and gets no record.
- A gap of 1 to 512 writes one ABORT_LINK record every other clock, then the same head is decoded again with the new ``E``.
- A gap above 512 pulses ``link_fault`` and drops the frame. ``E`` stays.
- An IDLE frame with no gap is popped.
- A TU or TABLE with no gap gets its record, and ``E`` moves on.

The record's code is decided at the head. A cut or failed payload (``fr_abort``) gives ABORT_LINK first, then a header that breaks a range or the coded-size rule gives ABORT_HEADER, a stored word count other than ``ceil(N / 3)`` gives ABORT_LINK, and a tag that no valid bank holds gives ABORT_TABLE. Otherwise the TU is dispatched with the bank that holds its tag, bank 0 when both do. The coded-size rule takes one SBT flag for the TU, so a luma 32x32 is coded 32x32 or 16x16. Nonzero reserved bits of a TU header give ABORT_HEADER, and reserved bits of TABLE frames are ignored. A TABLE with ``fr_abort`` or a word count other than 111 returns TABLE_FAIL and empties its bank at once.

A dispatched TU is first copied into the staging buffer, a ring of 1,024 words of four coefficients, and its job goes into a job queue of 256 entries. Both keep input order. The store words stream at one per clock. Each word carries three coefficients, and a three-slot buffer turns them into one four-coefficient staging word whenever four are present, so the writes end in the clock of the last pop. The head admits a TU only when the ring has room for its ``N / 4`` words, which also bounds the queue, because every staged job holds at least four words. A 4x4 TU takes eight core clocks from pop to pop with a store that shows the next descriptor one clock after a pop, against the 9.1 clocks per 4x4 frame that the return link allows.

The head of the TU store therefore never waits for a lane. We measured the mix with the TUs streamed straight from the store into the lanes, and the store head then spent 16% of its clocks waiting for a free lane while lanes ran dry behind the stream of another lane. At one store word per clock the head has only about 10% of spare clocks at the rate target.

The head of the job queue is moved into a register first, so the lane choice never drives the queue's read address. The feeder takes that job once a lane is free, that is one whose ``job_ready`` is high, that has fewer than four jobs in the core's list and no aborts pending, and whose previous job is not in its last read or ``job_valid`` in that clock. Of the free lanes it takes the one with the least queued work, counted as the coded coefficients of the jobs in its list whose scan has not finished, in units of 16, and the lowest-numbered on a tie. A lane with a free coefficient half can still be scanning a 32x32, so taking the first free lane would queue a TU behind a 12 us scan while another lane idles. The choice is made over two clocks from counts that are themselves two clocks old, and it falls back to the lowest-numbered free lane when its lane is no longer free. The feeder then reads one staging word per clock, as soon as it has been written, and sends it as a ``cin`` write two clocks later, so a TU whose stream has not ended is fed behind its own stream. ``job_valid`` follows one clock after the last ``cin`` write. The next job can take its lane while the last word of the previous one is being read, which leaves one free clock on ``cin`` between jobs.

The job counts as assigned from the clock after its lane is chosen. A ``lane_lost`` for that lane from then until ``job_valid`` stops the ``cin`` writes and suppresses ``job_valid``, and the reorder side aborts the TU.

Table loader
------------

A TABLE at the head first waits until no lane reports ``bank_busy`` for its bank and no TU that the core sent with that bank is still in the core's lane lists before its result. This wait never takes place for a host that keeps the reuse rule of the specification (Rate tables). The bank is then marked loading under the new tag, the 332 rates go out at one slot per clock, and the bank becomes valid after the last one. The load takes about 335 clocks after the wait, and later frames stay behind it. A ``lane_lost`` of any lane during the write or in its last clock leaves the bank empty and returns TABLE_FAIL, since the bank is then not whole in every lane.

Records and memories
--------------------

A record is allocated for every sequence number, so the record pointer and the sequence number advance together, and the packer counts sequence numbers instead of storing them. A dispatched TU also takes ``N / 4`` level words, contiguous and circular. No other record takes level words. A TU costs the host ``N + 16`` credit units and takes ``N`` slots here, and records are freed when their ``frame_sent`` arrives, before the host frees its credits from STATUS, so a host that keeps its window never finds the core full. A host that breaks the window stalls admission until records or words are freed.

.. list-table::
   :header-rows: 1

   * - Memory
     - Size
     - EBR
     - Written by
     - Read by
   * - level words
     - 3,072 x 64 (12,288 slots)
     - 12
     - copy
     - packer
   * - result fields
     - 512 x 164
     - 5
     - copy
     - packer
   * - record info, two copies
     - 512 x 36
     - 2
     - admission
     - packer, copy
   * - staging buffer
     - 1,024 x 64
     - 4
     - admission
     - feeder
   * - job queue (``core_fifo``)
     - 256 x 86
     - 3
     - admission
     - feeder
   * - status code
     - 512 x 4
     - 1
     - status port
     - packer
   * - sent frames
     - 512 x 10
     - 1
     - packer
     - packer
   * - transmit queue (``async_fifo``)
     - 512 x 49
     - 2
     - packer
     - transmitter

Admission holds each status write in a register until the port takes it, so it never waits on the port within a clock. The packer follows a commit pointer that moves only when an allocation's pending code has been written, so it never reads a code left over from the slot's previous use. A held write makes admission wait one clock before the next allocation, so gap records are written at one every other clock.

The info word holds the admission time (20 bits of a free-running clock count), the first level word and log2 of the coded width and height less 2. The result fields are the lane result without its slot: coded-subblock flags, distortion, bits, bins, last position and the empty flag. The status code is 4'hF while a record is pending.

Every block RAM output goes straight into a register. nextpnr gives the block RAM a clock-to-output of 4.26 ns without its output register, which leaves no room for logic in the same clock. The level words are kept in three banks of 1,024 words with registered outputs, so a level read takes two clocks.

Lane results
------------

The core keeps a list of up to four jobs per lane in assignment order, which is also result order. When ``res_valid`` is high and its slot matches the head of the lane's list, the lane may be picked for a copy. Lanes are picked in round-robin order from the one after the last pick. The copy reads the record info, sends ``lout_addr`` 0 to ``N/4 - 1`` and writes each ``lout_data`` word into the level words two clocks later. Two copies run at once in two contexts that take turns, one word per clock in all. Picking and the info read overlap the running copies, so the level words are written on every clock while copies are waiting. A 32x32 copy takes 256 clocks alone and up to 512 when it shares the word slots. With one copy at a time, a lane that finished several small TUs during a 32x32 copy of another lane filled its four result slots and stopped taking jobs. The second context lets those results through at half rate.

The result fields are taken from ``res`` in the clock of the last level read and written one clock before the status code, so the packer never sees a code without its fields. ``res_release`` follows the status write.

A result whose slot does not match the head of its lane's list, or that arrives with an empty list, belongs to a job that the core has already aborted. It is released without a copy.

``lane_lost`` dooms every job in the lane's list. Doomed jobs are written ABORT_LANE one at a time, at most every other clock, and the lane takes no new job until they are gone. A copy in progress is abandoned when ``lane_lost`` arrives or ``res_valid`` drops, and a copy that had read its last word before the reset completes normally.

Packer
------

The packer polls the status code of the next record in order, three clocks per poll. A final record moves to a ready register with its frame length and shape, and the emitter takes it in the clock of the previous frame's last word, so frames follow without a gap. A frame is taken only when the transmit queue has room for all of it plus 12 words in flight, which keeps the writes free of backpressure.

Frames follow the specification (Board frames). R0 to R2 are built when the frame is taken. Payload words take level slots from a small ring of level words read ahead of the emitter, then flag slots and the CRC slots, chosen by registered counts of the level and data slots still to come. OK_EMPTY carries its distortion in R2 and has every other field zero.

The CRC-32 engine takes one 48-bit group per clock. Data slots do not always end on a word boundary, so the engine runs ``z`` slots early. It starts from a register value that ``16z`` zero bits turn into 32'hFFFFFFFF, and it groups the stream so that the last data slot closes a group. ``z`` is 2, 0, 1, 0, 1, 2 and 1 for coded sizes of 16 to 1,024 coefficients, and 0 for frames without levels. The CRC slots are placed one clock later from the register.

``frame_sent`` crosses from tx_clk through ``cdc_pulse``. Each pulse frees the oldest frame in the sent list, returns its level words to admission and sets ``retired`` to its sequence number. A transmit reset flushes the packer. The queue restarts empty, the sent list is cleared and the fetch pointer goes back to the oldest frame not yet sent, so that frame is sent again from its first word. Pulses are ignored while the queue's write side is in reset and for 15 clocks after, because the reset of the toggle can make one false pulse.

STATUS fields
-------------

.. list-table:: ``status_core``
   :header-rows: 1

   * - Bits
     - Field
   * - 79:64
     - retired (16'hFFFF after a core reset)
   * - 63:48
     - fault point (16'hFFFF after a core reset)
   * - 47:40
     - bank 0 tag
   * - 39:32
     - bank 1 tag
   * - 31:30
     - bank 0 state
   * - 29:28
     - bank 1 state
   * - 27:12
     - ``E``
   * - 11:0
     - zero

The bus is registered, so every snapshot is taken from one clock. A bank is named (state 2) while a staged TU that has not yet been assigned to a lane names it, while a TU that the core sent with it has not yet shown its result, or while a lane reports ``bank_busy`` for it. The tag of an empty bank is the tag of the last TABLE that named the bank. The fault point is the sequence number of the last TU or TABLE admitted without ``fr_abort`` when the latest ``rx_fault`` pulse arrived. Frames that were still in the TU store at that moment are not counted.

Counter events
--------------

Each event is counted in core_clk and released as one-clock pulses at least eight clocks apart, so that ``cdc_pulse`` into ctl_clk sees every one. Bursts wait in a 10-bit count.

.. list-table::
   :header-rows: 1

   * - Event
     - When
   * - ``ev_frame_admitted``
     - a TU or TABLE gets its record
   * - ``ev_result_sent``
     - a ``frame_sent`` frees a record
   * - ``ev_result_aborted``
     - as above, for ABORT_LINK, ABORT_TABLE, ABORT_LANE or ABORT_HEADER
   * - ``ev_table_loaded``
     - a table write ends whole
   * - ``ev_link_fault``
     - a gap above 512
   * - ``ev_header_invalid``
     - an ABORT_HEADER record
   * - ``ev_budget_exhausted``
     - a copied result with ``ran_out`` set
   * - ``ev_table_held``
     - a TABLE found its bank named and waited

``latency_worst`` is the longest time from admission to the last word written into the transmit queue. It counts a frame that is sent again after a transmit reset from its first admission. The time spent in the TU store before admission is not included.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Resource
     - Requests
     - Outcome
   * - status port
     - a copy completion, a lane-loss abort and an admission in one clock
     - The copy wins, then admission, then the abort. Admission goes before aborts so that a record's pending code is written before the abort of its TU. Each record gets one final code, so the order changes only timing.
   * - copy engine
     - two or more lanes with a result in one clock
     - Round robin from the lane after the last one served. Output order is fixed by the records.
   * - lane choice
     - several free lanes for one TU
     - The lane with the least queued work, then the lowest-numbered.
   * - table bank
     - a TABLE and TUs that name its bank
     - Dispatch is in input order. TUs ahead of the TABLE use the old table, TUs behind it the new one, and the load waits until the old TUs have finished their scans.
   * - a lane's job list
     - ``lane_lost`` and a copy completion in one clock
     - The completion stands, because the levels and fields were already taken, and every other job of the lane is aborted.
   * - a lane's job list
     - ``lane_lost`` and ``job_valid`` in one clock
     - The job is aborted. A result that the lane returns for it later is released without a copy.
   * - a bank write
     - ``lane_lost`` of any lane during the write
     - The bank ends empty and the TABLE returns TABLE_FAIL.
   * - transmit queue
     - a transmit reset during a frame
     - The frame is written again from its first word after the queue restarts.
   * - ``frame_sent``
     - a pulse in the same tx_clk period as a transmit reset
     - The pulse can be lost, and that frame is then sent twice. The transmitter must not reset within a few clocks of the last word of a frame.

Lane interface timing
---------------------

The core assumes that a lane unit updates ``job_ready`` no later than the clock after ``job_valid``, and ``res_valid`` and ``res`` no later than the clock after ``res_release``. It ignores ``res_valid`` for three clocks from a release, and it looks at a lane's ``job_ready`` again only from the clock after that lane's ``job_valid``. ``lout_data`` is read one clock after ``lout_addr``, and ``res`` must stay stable until the release. A lane reset must pull ``res_valid`` low while it lasts, and ``lane_lost`` must come before the lane accepts new work. A lane reset that ends before the core sees ``lane_lost`` cannot be told apart from normal work, so a bank written entirely inside such a reset would be marked valid.

Resets
------

``core_rst`` clears every register of the core, holds the transmit queue's write side in reset and, through the queue's handshake, its read side. ``E`` returns to 0, both banks become empty and ``retired`` returns to 16'hFFFF. Memory contents are not cleared, and nothing reads a record before it is allocated again. The core drives ``fr_pop``, ``dw_pop``, ``cin_we``, ``job_valid``, ``res_release`` and ``tbl_we`` low during its reset. A transmit reset alone flushes only the packer, as above.

Verification
------------

The unit testbench drives ``core_top`` with a TU store model, six behavioural lanes and a transmitter stand-in. A lane returns levels of ``c / 2`` (truncated) and result fields derived from the sequence number, after a random scan time, so results finish out of order. The transmitter checks every RESULT frame on its own against the Board frames section: sync, type, status, fields, levels, flag slots, CRC-32, padding, length and the last-word flag, and that records arrive once each in sequence order. The lanes check coefficients, job fields, the bank and its table contents at every ``job_valid``, and that no table write reaches a bank that they report busy.

.. list-table::
   :header-rows: 1

   * - Test
     - Covers
   * - ``sizes``
     - every size 4 to 64, all components, SBT shapes, OK_EMPTY
   * - ``gaps``
     - gaps of 1, 7 and 512, IDLE gaps, gaps of 513 and more on a TU, an IDLE and a TABLE
   * - ``headers``
     - each range and coded-size violation, reserved bits, cut payloads, short word counts
   * - ``tables``
     - missing tags, TABLE_FAIL, both banks with one tag, reloads
   * - ``table_wait``
     - a TABLE held behind long scans on its bank, bank states 1 and 2
   * - ``lane_lost``
     - single-lane resets and a reset of all lanes with TUs in every state
   * - ``lane_lost_copy``
     - a lane reset during the copy of a 32x32
   * - ``lane_lost_table``
     - a lane reset during a bank write
   * - ``tx_reset``
     - transmit resets between frames and inside a frame, with resends
   * - ``core_reset``
     - a core reset in mid-traffic, then frames from the first clock after it
   * - ``capacity``
     - records full at 512 and level words full at 3,072 with the transmitter stopped
   * - ``throughput``
     - all-4x4 admission rate and packer word rate
   * - ``random``
     - mixed traffic with table changes, gaps, aborts and stalls
   * - ``seq_wrap``
     - sequence numbers across 65,535 to 0 and the fault point

A four-state Icarus run of ``core_top`` checks that no control output is unknown after reset and that gap records come out whole. A list of planted faults is run against both testbenches, and each must be caught.

.. code-block:: sh

   make -f flow/core.mk core-lint
   make -f flow/core.mk core-sim                       # CORE_SEED, CORE_FRAMES, CORE_TEST
   make -f flow/core.mk core-mutants
   make -f flow/core.mk core-ooc                       # CORE_FREQ, CORE_SEEDS
