Core
====

The core sits between the TU store, the six lane units and the transmitter. Its admission, dispatch, table loading and result copy run on lane_clk, the clock of the lanes, and its packer runs on tx_clk, the clock of the transmitter. It takes one frame at a time from the head of the TU store, in input order, and gives every sequence number a record. TUs are staged in the core and fed to a free lane, TABLE frames go to the loader, and everything else is decided at the head. Lanes finish in any order, and each result streams over one copy bus into the record's result fields and level words. A final pointer on lane_clk follows the records in order as they complete, and the packer on tx_clk reads the records behind it and writes each RESULT frame into the transmit queue.

.. list-table:: Submodules
   :header-rows: 1

   * - Module
     - Clock
     - Work
   * - ``core_front``
     - lane_clk
     - head decode, gap rule, header checks, record allocation, staging ring, lane credits, lane choice, lane feed, job handoff
   * - ``core_loader``
     - lane_clk
     - bank registers, wait for a free bank, table broadcast
   * - ``core_reorder``
     - lane_clk
     - per-lane job lists, result grants, copy bus, ``lane_lost`` aborts
   * - ``core_records``
     - lane_clk, tx_clk
     - status port, record memories, final pointer, free process
   * - ``core_packer``
     - tx_clk
     - record fetch, RESULT words, CRC-32, ``frame_sent``, sent ring and retirement
   * - ``core_txq``
     - tx_clk
     - transmit queue
   * - ``core_level_ram``, ``core_ram``, ``core_fifo``
     - lane_clk, tx_clk
     - block RAM wrappers
   * - ``core_event``
     - lane_clk, tx_clk
     - spacing of counter events for the crossing into ctl_clk

Ports
-----

Lane ports are arrays indexed by lane, with the widths of the lane unit port list in the microarchitecture (Lane). ``cin_addr``, ``cin_data`` and ``job`` carry the same value to every lane, and only ``cin_we`` and ``job_valid`` select one. The table port is a single broadcast.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``core_rst``
     - in
     - 1
     - lane_clk and the core reset
   * - ``tx_clk``, ``txc_rst``
     - in
     - 1
     - tx_clk and the core reset synchronized onto it
   * - ``tx_rst``
     - in
     - 1
     - flush of the packer and the transmit queue, the transmitter's ``txq_reset``
   * - ``fr_*``, ``dw_*``
     - in/out
     -
     - TU store read side as in the microarchitecture (TU store)
   * - ``cin_we``, ``job_valid``
     - out
     - 6
     - coefficient write and job, one bit per lane
   * - ``cin_addr``, ``cin_data``, ``job``
     - out
     - 7, 128, ``lane_job_t``
     - common to every lane
   * - ``half_free``, ``lane_up``, ``lane_lost``, ``bank_busy``
     - in
     - 6, 6, 6, 6 x 2
     - lane state
   * - ``res_ready``, ``res_empty``, ``res_beats``
     - in
     - 6, 6, 6 x 8
     - posted results
   * - ``res_grant``
     - out
     - 6
     - result grants
   * - ``res_valid``, ``res_last``, ``res_data``
     - in
     - 6, 6, 6 x 128
     - result streams
   * - ``tbl_we``, ``tbl_bank``, ``tbl_addr``, ``tbl_data``
     - out
     - 1, 1, 9, 16
     - table write to every lane
   * - ``rx_fault``
     - in
     - 1
     - receive fault, one lane_clk pulse
   * - ``link_fault``
     - out
     - 1
     - a gap above 512, one lane_clk pulse to the receiver
   * - ``txq_re``, ``txq_rdata``, ``txq_rempty``
     - in/out
     - 1, 49, 1
     - read side of the transmit queue, ``{last_word, word}``, on tx_clk
   * - ``frame_sent``
     - in
     - 1
     - tx_clk pulse when the last word of a frame has left
   * - ``status_core``
     - out
     - 64
     - STATUS fields on lane_clk, layout below, for a ``cdc_snapshot``
   * - ``retired``
     - out
     - 16
     - STATUS retired, on tx_clk
   * - ``ev_*``
     - out
     - 1
     - counter events, spaced for ``cdc_pulse``, on lane_clk except ``ev_result_sent`` and ``ev_result_aborted`` on tx_clk
   * - ``lane_busy``
     - out
     - 6
     - lane_clk level, the core holds a live job for the lane
   * - ``latency_worst``
     - out
     - 16
     - worst residence in lane_clk periods, saturating, on tx_clk

Every lane input is registered in the core before use (``bank_busy`` after an OR over the lanes), and every lane output is driven from a flop.

Admission and dispatch
----------------------

The head descriptor is decoded into registers one clock after it appears, and the decode is trusted only if the head was not popped and ``E`` did not move in that clock. From the decode the front end does one of the following in its next clock:

- A frame type other than TU, TABLE or IDLE is dropped with its data words and gets no record.
- A gap of 1 to 512 writes one ABORT_LINK record every other clock, then the same head is decoded again with the new ``E``.
- A gap above 512 pulses ``link_fault`` and drops the frame. ``E`` stays.
- An IDLE frame with no gap is popped.
- A TU or TABLE with no gap gets its record, and ``E`` moves on.

The record's code is decided at the head. A cut or failed payload (``fr_abort``) gives ABORT_LINK first, then a header that breaks a range or the coded-size rule gives ABORT_HEADER, a stored word count other than ``ceil(N / 3)`` gives ABORT_LINK, and a tag that no valid bank holds gives ABORT_TABLE. Otherwise the TU is dispatched with the bank that holds its tag, bank 0 when both do. The coded-size rule takes one SBT flag for the TU, so a luma 32x32 is coded 32x32 or 16x16. Nonzero reserved bits of a TU header give ABORT_HEADER, and reserved bits of TABLE frames are ignored. A TABLE with ``fr_abort`` or a word count other than 111 returns TABLE_FAIL and empties its bank at once.

A dispatched TU takes its record, its level words and its staging words in one clock, and that clock also pops its first word pair from the store. The other pairs follow one per clock, and ``fr_pop`` comes with the last one. The store shows the next descriptor in the clock after a pop, and the decode takes one more clock, so a TU takes its pair count plus two clocks from one allocation to the next. A 4x4 (six words, three pairs) takes four lane clocks (44.4 ns) from pop to pop, against the 60 ns of its 9-word frame on the link.

Staging ring and feeder
-----------------------

A dispatched TU is written into the staging ring and its job goes into a job queue of 256 entries, both in input order. The ring holds 512 words of eight coefficients (4,096 coefficients). A pair brings six coefficients, and the stream closes a stage word on three pairs of every four, so it writes ``N / 8`` words, the last one in the clock of the last pair. The slots behind the last coefficient (the CRC, fill and the pad of an odd frame) never complete a word. The head admits a TU only when the ring has room for its ``N / 8`` words and the level memory for its ``N / 4`` level words. Every staged job holds at least two words, so the queue cannot overflow.

The head of the TU store therefore never waits for a lane. We measured the mix with the TUs streamed straight from the store into the lanes, and the store head then spent 16% of its clocks waiting for a free lane while lanes ran dry behind the stream of another lane.

A lane takes a TU when it is free, that is when it is up, holds a half credit, is not blocked by its job list and has no feed between its choice and its ``job_valid``. ``half_free``, ``lane_up`` and ``lane_lost`` are registered at the core's edge, and everything else is folded into a per-lane readiness register a clock ahead, so no lane input reaches the decision without a register. The credits follow the lane unit's protocol. A lane has two while ``lane_up`` is low, loses one in the clock it is chosen and gains one with each ``half_free``. A lane is blocked while its list holds four jobs or doomed jobs. After a ``lane_lost`` the lane stays out until the core has seen ``lane_up`` low, so no TU is assigned to it after the reorder side has aborted its list.

The head of the job queue is moved into a register first, so the lane choice never drives the queue's read address. Of the free lanes the feeder takes the one with the least queued work, counted as the coded coefficients of the jobs in its list whose scan has not finished, in units of 16, and the lowest-numbered on a tie. A lane with a free coefficient half can still be scanning a 32x32, and it is often the only free lane, while the others hold a scan and a queued job of small TUs that end within a microsecond. The feeder therefore waits while its choice holds more than 32 units (half a 32x32) above the least queued work of any lane that is up, not lost and not being fed. The choice and the wait are decided over two clocks from counts that are themselves two clocks old, and a TU is fed only while the chosen lane is still free.

The feeder then reads one staging word per clock, as soon as it has been written, and sends it as a ``cin`` write of eight coefficients two clocks later, so a TU whose stream has not ended is fed behind its own stream. ``job_valid`` follows one clock after the last ``cin`` write. The next job can take a lane in the clock after the last read of the previous one, which leaves one free clock on ``cin`` between jobs.

The job counts as assigned from the clock after its lane is chosen. If the lane is lost or goes down from then until ``job_valid``, the ``cin`` writes stop, ``job_valid`` is suppressed and the reorder side aborts the TU.

Table loader
------------

A TABLE at the head first waits until no lane reports ``bank_busy`` for its bank and no TU that the core staged or sent with that bank is still before its result. This wait never takes place for a host that keeps the reuse rule of the specification (Rate tables). The bank is then marked loading under the new tag, the front splits each store pair into its two words, the 332 rates go out at one slot per clock, and the bank becomes valid after the last one. The load takes about 335 lane clocks (3.7 us) after the wait, and later frames stay behind it.

A ``lane_lost`` of any lane during the write or in its last clock leaves the bank empty and returns TABLE_FAIL, as the specification requires. A lane takes table writes during its own reset, so a ``lane_lost`` that reaches the loader only after the write has ended leaves a bank that is whole in every lane, and it is marked valid.

Records and memories
--------------------

A record is allocated for every sequence number, so the record pointer and the sequence number advance together, and the packer counts sequence numbers instead of storing them. A dispatched TU also takes ``N / 4`` level words, contiguous and circular. Every TU takes a multiple of four words, so a TU's levels fill whole pairs of the level memory. No other record takes level words. A TU costs the host ``N + 16`` credit units and takes ``N`` slots here, and records are freed once their ``frame_sent`` has come back through the retire pointer, about ten lane clocks later. A host may free the credits on the RESULT's last word, up to about 100 ns before the record is freed here, but a frame sent on those credits needs at least 160 ns (its nine words, the link and the commit) to reach admission, so a host that keeps its window never finds the core full. A host that breaks the window stalls admission until records or words are freed.

.. list-table::
   :header-rows: 1

   * - Memory
     - Size
     - EBR
     - Written by
     - Read by
   * - level words
     - 1,536 x 128 (3,072 words, 12,288 levels)
     - 12
     - copy bus
     - packer
   * - result fields
     - 512 x 164
     - 5
     - copy bus
     - packer
   * - record info
     - 512 x 36
     - 1
     - admission
     - packer
   * - status code
     - 512 x 4
     - 1
     - status port
     - packer
   * - record info, lane_clk copy
     - 512 x 36
     - 1
     - admission
     - reorder, base of a granted record
   * - status code, lane_clk copy
     - 512 x 4
     - 1
     - status port
     - final pointer
   * - status code and size, lane_clk copy
     - 512 x 8
     - 1
     - status port
     - free process
   * - staging ring
     - 512 x 128
     - 4
     - admission
     - feeder
   * - job queue (``core_fifo``)
     - 256 x 86
     - 3
     - admission
     - feeder
   * - sent ring
     - 512 x 1
     - 0 (LUT RAM, eight banks)
     - packer
     - packer
   * - transmit queue (``core_txq``)
     - 512 x 49
     - 2
     - packer
     - transmitter

The first four are written on lane_clk and read on tx_clk. They are DP16KD instances with the output register (REGMODE OUTREG), which synthesis does not infer, so the data follow the address two tx_clk edges later. The level words are kept in three banks of 512 pairs, and the bank select follows the address through both registers to a multiplexer behind the output registers. The lane_clk copies are read into one more fabric register before any decision, because the block RAM clock-to-output leaves no room for logic in the same clock.

Admission holds each status write in a register until the port takes it, so it never waits on the port within a clock. ``commit_ptr`` moves only when an allocation's first status write has been taken, so the final pointer never reads a code left over from the slot's previous use. A held write makes admission wait one clock before the next allocation, so gap records are written at one every other clock.

The info word holds the admission time (20 bits of a free-running lane_clk count), the first level word and log2 of the coded width and height less 2. The result fields are ``F[163:0]`` of the result stream: coded-subblock flags, distortion, bits, bins, last position and the empty flag. ``ran_out`` goes to the event counter only. The status code is 4'hF while a record is pending.

Final pointer
~~~~~~~~~~~~~

The final pointer moves in order over the records below ``commit_ptr`` whose code is no longer pending. Codes are read ahead from the lane_clk copy, one record per clock, and come back two clocks later. A read that finds the record at the final pointer still pending sends the read pointer back to it, and the reads issued beyond it are dropped. ``commit_ptr`` is taken a clock late, so the pending code of every record below it has landed. Every later write to a committed record is its final code, so a read that collides with one may return either code and still be correct. The pointer's Gray code is a register, and it is the only way the tx side learns that a record is complete.

Free process
~~~~~~~~~~~~

The packer's retire pointer crosses into lane_clk through ``cdc_sync`` and is converted to binary in a register. For each record behind it the free process reads the record's final code and size from its lane_clk copy and pulses ``free_valid`` with ``free_words``, at most one record per clock. ``free_words`` is the TU's ``N / 4`` for OK, OK_EMPTY and ABORT_LANE, the codes of a TU that went to a lane, and 0 for every other code. Admission returns the record and the words to its counts in the same clock.

Lane results
------------

The core keeps a list of up to four jobs per lane in assignment order, which is also result order. A lane is a candidate for a grant when it shows ``res_ready``, is up, has no granted stream still open and the head of its list is live, and when no ``lane_lost`` of it is on its way through the copy bus pipeline. The candidates are registered before the grant decision.

Grant schedule
~~~~~~~~~~~~~~

Every lane answers a grant after the same fixed latency, so two streams cannot overlap on the copy bus when their grants are spaced by the first stream's beat count. The next grant therefore goes out exactly ``res_beats`` clocks after the last one, whatever the lane pipeline and the latency are, to the first candidate after the last lane granted in round-robin order. Grants to different lanes go out back to back in this way, and a lane is granted again only after its previous stream has closed and its list has been popped. Grants are at least two clocks apart, and a lane is masked in the clock it is granted, so the candidate register, one clock old, never grants a lane twice.

Copy bus
~~~~~~~~

A lane drives ``res_data`` to zero when it is not sending. The reorder registers every lane input, clears each lane's data register while that lane's ``res_valid`` is low, so that a lane that breaks the rule cannot corrupt another lane's stream, and ORs the six buses in two register stages. The beat flags, the last flags and the ``lane_lost`` pulses travel alongside, so the receiver sees a lane reset in order with the beats that came before it.

The receiver holds beat 0, checks the slot of beat 1 against the head of the lane's list and writes ``F[163:0]`` into the result fields of that record. Level beat ``k`` goes to pair ``(base / 2 + k) mod 1536``, where ``base`` is the record's first level word, looked up from the info copy two clocks after the grant. The copy completion (OK, or OK_EMPTY from the empty flag) goes to the status port in the clock of the last level write, wins the port and pops the list. ``ran_out`` of beat 1 raises the budget event.

Stray and cut streams
~~~~~~~~~~~~~~~~~~~~~

A stream whose beat 1 slot does not match the head of its lane's list is a stray. It is dropped without a write, and the list is not popped. A lane reset discards the lane's results with its jobs, so strays do not arise in normal operation, and the check keeps a lane that breaks the protocol from writing another TU's record.

A stream cut by a lane reset is abandoned without a completion, and the lane-loss path aborts its TU. A beat from another lane than the open stream's starts a new stream, so the next stream on the bus is taken even when the cut one never showed its last beat. A stream whose length differs from the ``res_beats`` of its grant is abandoned as well, which only a lane that breaks the protocol can cause.

``lane_lost`` dooms every job in the lane's list. It is taken as it leaves the copy bus pipeline, so a stream that the lane finished before its reset still completes. Doomed jobs are written ABORT_LANE one at a time, at most every other clock, and the lane takes no new job until they are gone.

Packer
------

The packer runs on tx_clk. It fetches records in order behind the final pointer, synchronized from its Gray code, so it never reads a status that may change. A record is taken three clocks after the fetch pointer moves onto it (address, wait, decision), because the record memories answer two edges after the address. The fetched record moves to a ready register with its frame length, shape and header words, and the emitter takes it in the clock of the previous frame's last word, so frames follow without a gap. The take is decided a clock ahead from registered terms and kept in several register copies, so that no single net reaches every emitter register. A frame is taken only when the transmit queue has room for all of it plus 12 words in flight, which keeps the writes free of backpressure, and when the sent ring has room.

Frames follow the specification (Board frames). R0 to R2 are built at the fetch. Payload words take level slots from a ring of eight level words, read a pair at a time ahead of the emitter, then flag slots and the CRC slots, chosen by registered counts of the level and data slots still to come. OK_EMPTY carries its distortion in R2 and has every other field zero.

The CRC-32 engine takes one 48-bit group per clock. Data slots do not always end on a word boundary, so the engine runs ``z`` slots early. It starts from a register value that ``16z`` zero bits turn into 32'hFFFFFFFF, and it groups the stream so that the last data slot closes a group. ``z`` is 2, 0, 1, 0, 1, 2 and 1 for coded sizes of 16 to 1,024 coefficients, and 0 for frames without levels. The CRC slots are placed one clock later from the register.

Sent ring and retirement
~~~~~~~~~~~~~~~~~~~~~~~~

Frames leave the emitter in record order, so the frames written and not yet sent are the records from the free pointer to the emit pointer. Their aborted flags are kept in a ring indexed by record, in eight LUT RAM banks, each read into a register at the free pointer, and the head flag is selected from those registers a clock later. The head is therefore two clocks old. This is safe because a head stays put for at least four clocks: a pop needs a ``frame_sent``, frames are four words or more, and a pushed record reaches ``frame_sent`` only after the queue and the transmitter. A simulation check reports a ``frame_sent`` that comes less than two clocks after the head changed, which stops a Verilator run.

Each ``frame_sent`` retires the head record. The free pointer and the sequence count step, ``retired`` takes the record's sequence number, the retire pointer's Gray register takes the new free pointer, and ``ev_result_sent`` pulses, with ``ev_result_aborted`` for ABORT_LINK, ABORT_TABLE, ABORT_LANE or ABORT_HEADER. ``frame_sent`` is a register of the transmitter and is cleared by its reset, so no false pulse follows a transmit reset.

Flush and rewind
~~~~~~~~~~~~~~~~

The flush (the transmitter's ``txq_reset``) clears the transmit queue, the emitter and the sent ring's occupancy, and the fetch and emit pointers go back to the free pointer. The oldest record not yet sent in full is then sent again from its first word. A ``frame_sent`` during the flush is ignored, and its frame is sent again. The fetch, emit and free pointers, the sequence count, ``retired`` and the retire pointer reset on the core reset only, through the handshake in ``core_top``, so a transmit reset loses no record.

``latency_worst`` is the longest time from a frame's commit into the TU store to the last word of its RESULT frame leaving the emitter, in lane_clk periods and saturating at 16'hFFFF. The TU store stamps each descriptor with the lane_clk time at which its write pointer shows it, and admission writes that stamp into the record. The packer reads the lane_clk time through its 20-bit Gray code, which lags by a few tx_clk periods. A frame that is sent again after a transmit reset counts from its commit.

Widths and rates
----------------

The mix of the specification brings 373.2 M coefficients/s in 4.69 M TUs/s, and all-4x4 traffic is limited by the return link to 264.6 M coefficients/s (16.5 M TUs/s). At lane_clk 90 MHz and tx_clk 150 MHz the core's paths carry:

.. list-table::
   :header-rows: 1

   * - Path
     - Width
     - Capacity
     - Mix
     - All-4x4
   * - TU store read
     - one pair of 48-bit words per lane clock, pairs plus two clocks per TU
     - 180 M words/s
     - 142.3 M words/s on the link (79%), 73.5 M head clocks/s (82%)
     - 65.5 M head clocks/s (73%)
   * - feeder
     - eight coefficients per lane clock, ``N / 8 + 1`` clocks per TU
     - 720 M coefficients/s
     - 51.3 M clocks/s (57%)
     - 49.1 M clocks/s (55%)
   * - copy bus
     - eight levels per lane clock, ``N / 8 + 2`` beats per TU
     - 90 M beats/s
     - 56.0 M beats/s (62%)
     - 65.5 M beats/s (73%)
   * - final pointer, free process
     - one record per lane clock
     - 90 M records/s
     - 4.69 M/s (5%)
     - 16.5 M/s (18%)
   * - packer
     - one 48-bit word per tx clock
     - 150 M words/s, 148.8 M words/s on the return link
     - 143.7 M words/s (96.6% of the link)
     - 148.8 M words/s (100% of the link)
   * - level reads
     - eight levels per tx clock, at most three used per word
     - 1,200 M levels/s
     - below 450 M levels/s
     - below 450 M levels/s

Of the lane_clk paths the head is the busiest on the mix, because every TU costs it two clocks besides its pairs. On all-4x4 traffic the head and the copy bus carry the same load, and a 4x4 result takes two beats of fields for its two beats of levels. With all-4x4 results offered faster than the link allows, the grants kept the bus busy in every clock at most combinations of lane pipeline and grant latency, and 82.8% of the time at the slowest one (four pipeline stages, a latency of 9 clocks), above the 73% that the link rate needs.

STATUS fields
-------------

.. list-table:: ``status_core``
   :header-rows: 1

   * - Bits
     - Field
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
     - ``E`` over every frame committed to the TU store, from the store's ``rd_expected``
   * - 11:0
     - zero

The bus is registered on lane_clk, so every snapshot is taken from one clock. ``retired`` (16'hFFFF after a core reset) comes from the packer on tx_clk and needs no crossing. A bank is named (state 2) while a staged TU that has not yet been assigned to a lane names it, while a TU that the core sent with it has not yet shown its result, or while a lane reports ``bank_busy`` for it. The tag of an empty bank is the tag of the last TABLE that named the bank. The fault point is the sequence number of the last TU or TABLE admitted without ``fr_abort`` when the latest ``rx_fault`` pulse arrived. Frames that were still in the TU store at that moment are not counted.

Counter events
--------------

Each event is counted in its own clock and released as one-clock pulses at least eight clocks apart, so that ``cdc_pulse`` into ctl_clk sees every one. Bursts wait in a 10-bit count. The two events of ``frame_sent`` are on tx_clk and the others on lane_clk.

.. list-table::
   :header-rows: 1

   * - Event
     - When
   * - ``ev_frame_admitted``
     - a TU or TABLE gets its record
   * - ``ev_result_sent``
     - a ``frame_sent`` retires a record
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
   * - copy bus
     - two or more lanes with a result in one clock
     - Round robin from the lane after the last one granted. Output order is fixed by the records.
   * - lane choice
     - several free lanes for one TU
     - The lane with the least queued work, then the lowest-numbered. No TU is fed while a lane that is up, not lost and not being fed holds more than 32 units less.
   * - table bank
     - a TABLE and TUs that name its bank
     - Dispatch is in input order. TUs ahead of the TABLE use the old table, TUs behind it the new one, and the load waits until the old TUs have finished their scans.
   * - a lane's job list
     - ``lane_lost`` and a copy completion in one clock
     - The completion stands, because the levels and fields were already written, and every other job of the lane is aborted.
   * - a lane's job list
     - ``lane_lost`` and ``job_valid`` in one clock
     - The job is aborted. A ``job_valid`` already on its way is dropped by the lane or lost with the lane's reset.
   * - a bank write
     - ``lane_lost`` of any lane during the write
     - The bank ends empty and the TABLE returns TABLE_FAIL.
   * - transmit queue
     - a flush during a frame
     - The frame is written again from its first word after the queue restarts.
   * - ``frame_sent``
     - a pulse in the first clock of a flush
     - The pulse is ignored and the frame is sent again. When the flush starts a return training, the transmitter has already sent the frame's last word, so the host can receive that record twice.

Resets
------

``core_rst`` clears every register of the lane_clk part. ``E`` returns to 0 and both banks become empty. Through the handshake in ``core_top`` the packer's pointers, ``retired`` (16'hFFFF) and ``latency_worst`` reset with it, and so do the transmit queue and the frame in progress. Memory contents are not cleared, and nothing reads a record before it is allocated again. The core drives ``fr_pop``, ``dw_pop``, ``cin_we``, ``job_valid``, ``res_grant`` and ``tbl_we`` low from the second clock after ``core_rst`` rises, and the lanes drop whatever is still in the pipeline while their ``lane_up`` is low. A transmit flush alone resets only the packer's frame state and the queue, as above. The reset handshake and the order in which the parts leave reset are described in the clock and reset plan (Resets).

Verification
------------

The unit testbench drives ``core_top`` with a TU store model, six behavioural lanes behind 0 to 4 register stages each way and a transmitter stand-in. The pipeline depth, the lanes' grant latency and the tx_clk period and phase are drawn per seed. A lane returns levels of ``c / 2`` (truncated) and result fields derived from the sequence number and the coefficients, after a random scan time, so results finish out of order. The transmitter checks every RESULT frame on its own against the Board frames section: sync, type, status, fields, levels, flag slots, CRC-32, padding, length and the last-word flag, and that records arrive once each in sequence order. The lanes check coefficients, job fields, the bank and its table contents at every ``job_valid``, the credits and the grant rule, and that no table write reaches a bank that they report busy.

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
     - a lane reset in place of a beat of a 32x32 stream, and one just after it
   * - ``lane_lost_table``
     - a lane reset during a bank write
   * - ``tx_reset``
     - transmit resets with many final records waiting, between frames and with a frame read in part, with resends
   * - ``core_reset``
     - a core reset in mid-traffic, then frames from the first clock after it
   * - ``capacity``
     - records full at 512 and level words full at 3,072 with the transmitter stopped
   * - ``throughput``
     - all-4x4 admission against 60 ns per TU and the packer's word rate against 0.95 words per tx clock
   * - ``random``
     - mixed traffic with table changes, gaps, aborts and stalls
   * - ``scramble``
     - results finishing out of order while tx_clk steps through several periods, so the final pointer crosses at every phase
   * - ``stray``
     - stray result streams between the real ones, in every lane
   * - ``seq_wrap``
     - sequence numbers across 65,535 to 0 and the fault point

A four-state Icarus run of ``core_top`` checks that no control output is unknown after reset and that gap records come out whole. A list of planted faults is run against both testbenches, and each must be caught.

.. code-block:: sh

   make -f flow/core.mk core-lint
   make -f flow/core.mk core-sim        # CORE_SEED, CORE_FRAMES, CORE_TEST, CORE_PIPE, CORE_GRANT, CORE_TXHALF
   make -f flow/core.mk core-mutants
   make -f flow/core.mk core-ooc        # CORE_FREQ, CORE_TX_FREQ, CORE_SEEDS
