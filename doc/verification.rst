sangay-rdoq verification
========================

The top-level testbench drives ``sangay_top`` only through its pins. A host transmitter model plays frames from a stream onto the twelve receive pairs, a board receiver model decodes the return link, and an SPI controller reaches the register map. Every RESULT frame is compared word for word with the record that the model's transaction model expects for the same stream, and a few properties of each result are checked again from the specification without the model. The testbench is written from the specification and the interface document, not from the RTL.

Structure
---------

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``tests/tb/tb_top.sv``
     - the board pins, a 25 MHz oscillator, the design, the case driver and the soft resets through SPI
   * - ``tests/tb/host_tx.sv``
     - host transmitter: serializer with skew and drift, training, credits, LINKCTL, faults
   * - ``tests/tb/board_rx.sv``
     - board receiver: sampling, deskew sweep, word alignment, STATUS and RESULT decoding
   * - ``tests/tb/tb_pkg.sv``
     - CRCs, scan order, the shared STATUS view, expected records and the result checks
   * - ``tests/tb/spi_master.sv``
     - SPI controller in mode 0 at 10 MHz
   * - ``tests/tb/tb_cases.cpp``
     - case builder, linked with the model library, that writes the host item file and the expected records of a run
   * - ``tests/tb/*.run``
     - the case lists of the runs: smoke, the six CI runs, the stand-in fault runs and the full-length run
   * - ``tests/tb/tb_loop.sv``, ``tests/tb/tb_check.sv``
     - self-tests of the link models and of the result checks
   * - ``tests/tb/tb_cdc.sv``
     - ``cdc_pulse`` and ``cdc_snapshot`` alone, under resets on either side
   * - ``tests/tb/tb_dp16kd.sv``
     - the DP16KD model of ``sim/ecp5`` against reference arrays, for the netlist runs
   * - ``tests/tb/board_stub.sv``
     - a behavioural stand-in for the board, kept for work on the testbench itself
   * - ``tests/tb/tb_icarus.sv``
     - the four-state run under Icarus
   * - ``tests/tb/gate_mult.v``
     - a combinational MULT18X18D for the netlist run
   * - ``tests/tb/line_coverage.py``
     - line coverage of ``rtl/`` from Verilator's coverage data

A run is one simulation. The board is reset once, both links are brought up, the ID and LINK_STATUS registers are read, and then the cases of the run follow one another on the same link. Every case after the first begins with a core reset through CONTROL, so that its stream starts at sequence number 0 with empty banks. Each case prints a PASS or FAIL line with its figures, and the run ends with ``N passed, N failed`` and a nonzero exit status on any failure.

The case builder turns each case into two files. The host item file lists frames with the sequence number and credit cost that the host meant to send, raw words and events. The expectation file holds the RESULT frames of ``transact_stream`` over what the board will receive, one segment per core reset. Model streams from ``tests/cases/streams`` are converted as they are, and the builder's own cases are made with the model's generator functions.

Host transmitter
----------------

The host clock runs at 300 MHz with a drift of 100 ppm that wanders as a sine of 40 us period, against an oscillator that has no drift. The forwarded clock is centre-aligned: it changes a quarter period after the data. Each pair has a fixed skew drawn uniformly from ±300 ps, or from ±2,500 ps (±1.5 UI) in the skew run.

The host follows the specification's link rules:

- After its own start it trains for at least 2,048 words and 45 us after the board's reset release, and until its own receiver has aligned on the return training. It then sends LINKCTL with return-aligned and 64 zero words, and another block of 2,048 training words before each further copy, until STATUS appears.
- It trains whenever STATUS reports the board receiver not aligned, for at least 2,048 words and until STATUS reports it aligned again with evidence of a new alignment (a not-aligned STATUS or a changed retrain count since training began).
- It keeps the credit window exactly: a TU costs ``N + 16``, a TABLE 348, at most 12,288 units and 512 frames, freed when an intact RESULT frame or STATUS retired reaches the frame. A frame waits whole until it fits.
- It reloads a bank only once the last TU naming the bank's old tag has retired.
- It keeps the tag rule. A bank may still hold the tag of its last TABLE_OK and the tag of every later TABLE into it whose record has not come back. A TABLE whose tag is in that set waits while a TABLE record still to come can take it out (for at most 20 us), and one sent with the tag still in the set is reported as an error.
- Between frames it sends zeros, and an IDLE frame with its next sequence number after every 256 idle words. No IDLE goes out while the last header sent was bad, during a stream's GAP, or while a core reset is pending.
- It follows the specification's return training rule in every case. Training of more than 512 words in a row on the return link is a full training: the host starts no frame, sends blocks of 2,048 training words, and after each block, once its receiver has aligned, one LINKCTL with return-aligned and 64 zero words, until the return link leaves training. A shorter training is the relock after a soft transmit reset, during which the host carries on sending frames.
- It applies the specification's rule for lost results. It keeps the numbers that it has charged in order, and a number whose record has not arrived intact when a later record arrives or STATUS retired reaches it is lost. A lost record is an error unless the case spoiled it on purpose, and a frame that the case marks as a resend waits until a loss has been found.

Faults are caused one at a time, and only while the return link is in data mode, except for the two training fault events of ``ci_return``.

.. list-table:: Host events
   :header-rows: 1

   * - Event
     - Host action
   * - ``RX_FAULT 0``
     - 32 zero words, so that the receiver takes the words already sent, then the clock and data stop for 5 us
   * - ``RX_FAULT 1``
     - pair 2 is delayed by one more UI, and IDLE frames follow every 8 words until STATUS reports the loss
   * - ``RETRAIN``
     - zeros until STATUS reports the receiver not aligned, then training
   * - ``LANE_RESET``, ``RESET``
     - CONTROL write of the domain's bit. The host pauses at a frame boundary for rx, core and lane resets and resumes 64 ctl clocks and 100 ns after CS_N rises. After an rx reset it trains at once. After a core reset it restarts at sequence 0 with no credits in use and ignores STATUS until retired reads ``16'hFFFF``. A tx reset does not pause the host.
   * - ``GAP n``, ``PAUSE n``
     - ``n`` idle words
   * - ``LINKCTL_LOSS n``
     - the next ``n`` LINKCTL frames with return-aligned go out with their header CRC inverted
   * - ``TRAINING_STOP n``, ``TRAINING_SHIFT n``
     - once the return link trains and the host has aligned, ``n`` training words into the host's block, the clock and data stop for 5 us, or pair 2 is delayed by one more UI. The host carries on with the return training rule and learns the board's state from the first STATUS
   * - ``CORRUPT_RESULT s``
     - the board receiver model inverts one bit of the first payload word of the RESULT with number ``s`` in the current segment, so that its CRC fails
   * - ``ARM_RESET 10d+m``
     - a soft reset of domain ``d`` (2 lane, 3 tx) that fires once the host is out of credits, and with ``m`` = 1 only while a RESULT frame is partly received. The frames after the event go out meanwhile
   * - ``RESET_FIRED``
     - the stream waits until the armed reset has fired, for at most 400 us
   * - ``DRAIN``
     - idle until every frame has retired

A stream event that falls inside a frame (a lane reset in ``ci_smoke``) is taken after the frame, so that the host never pauses in a payload. A receive fault cuts the frame instead. Frames that the builder marks as lost are charged and never sent, as frames sent into an outage would be, and the gap rule must free them. The stream's LANE_RESET argument (lane clocks) is not used, because the only lane reset reachable from the pins is the 64 ctl clock soft reset.

Board receiver
--------------

The receiver model logs every edge of each return pair and samples the 16 points of each UI after every edge of the forwarded clock. A sample within UI/8 of a data edge counts as failing, which gives the simulated eye a width. During the sweep each pair and setting tracks whether the last 32 words match the training pattern at some rotation. Each pair is then set to the middle of its widest passing window, its rotation gives the nibble boundary and word index, and the pairs are lined up on the word index behind the latest pair. Sixteen training words must then follow in order.

After training the words are counted in periods of 256. Words 0 and 1 must be a STATUS pair with a good CRC. Any other word is fill (zero) or the R0 of a RESULT frame, whose length follows from its status and coded size. A frame whose CRC-32 or padding fails is reported, unless it was spoiled on purpose, and decoding resumes from the word after its R0. Eight training words in order mean that the words are still assembled right: the model follows the training without a sweep and counts its words, so that the host can tell a relock from a full training. Two bad STATUS pairs send the model back to the sweep. Training is expected after a tx reset or a training request and is an error otherwise.

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
   * - Result
     - every RESULT frame equals the expected frame word for word, in order. ABORT_LANE is accepted only where the model marks the record
   * - Exactly once
     - a record that arrives early reports the missing ones, a record not expected next is reported as out of order or repeated, and a case ends with no expected record left
   * - Bins
     - recounted from the levels, last position and flags by the specification's bin recount, equal to the bins field and at most ``(7 * N) >> 2``
   * - Last position and flags
     - the level at the last position is nonzero and every level above it is zero. The flags follow the Outputs rule and unused flag bits are zero
   * - Header fields
     - reserved bits are zero, and every status other than OK and OK_EMPTY has zero result fields
   * - Latency
     - from the moment the word with a TU's last coefficient is handed to the serializer to the moment the model holds the last word of its RESULT. The worst case in a case marked for latency must not exceed 40 us
   * - STATUS
     - CRC, at most 1.75 us between pairs outside training, retired never ahead of the last RESULT received
   * - Resume
     - from a caused fault to the host sending frames again, at most 100 us
   * - Return training
     - a full training of the return link ends only after the host has sent an intact LINKCTL with return-aligned since the training began, and after every spoiled copy asked for has been sent. A spoiled copy goes out at least 13.7 us (2,048 words) after the host saw the training begin, so the board would not have ignored it. A fault asked for during return training must be caused before the training ends
   * - Lost results
     - no record is lost on the return link except those spoiled on purpose, and each of those is found lost by the host's rule before its resend goes out
   * - Tag rule
     - checked by the host on every TABLE that it charges, as above
   * - TABLEs held
     - the board's TABLEs held counter (0x1B) must not change over a case, because the host keeps the bank rule. It is read through SNAPSHOT after the ID check and at the end of every case
   * - Lane reset
     - the lane-reset case must see at least one ABORT_LANE, or the reset hit nothing
   * - Credits
     - the clock-loss and ``reset_tx_window`` cases must take the host to zero credits at least once
   * - Rate
     - the full-length mix must sustain 373.2 M coefficients/s, counted as the coefficients of the TUs sent over the time from the case start to its last RESULT

Latency is not checked where results are held on purpose by a full return training (the two training request cases and the ``errors`` stream, which requests training) or cut by the core reset, and it is reported there. It is checked across the soft transmit resets of ``reset_tx`` and ``reset_tx_window``, where the specification bounds the hold. The figures are measured in the testbench with the host reacting to STATUS at once, so a resume time is shorter than the budgets of 50.9, 30.7 and 64.3 us, which assume 10 us for each host reaction.

Cases
-----

.. list-table::
   :header-rows: 1

   * - Run
     - Case
     - Covers
   * - ci_main
     - ``smoke``
     - the model's ``ci_smoke`` stream: every luma size 4x4 to 64x64, every chroma size, SBT and MTS, QPs 0 to 63, wide lambdas, three slices over both banks, IDLE frames, fill and GAP events, a lane reset in a payload
   * -
     - ``sizes``
     - every width and height 4 to 64 with all three components where allowed, SBT and MTS at 32, QPs across 0 to 63
   * -
     - ``slices``
     - six slices over both banks and four table sets with distinct tags, mix TUs
   * -
     - ``burst``
     - 40 TUs with a coded 32x32 region back to back, 64-wide among them, and a host pause of 3,000 words. The host runs out of credits
   * -
     - ``mix``
     - the model's 300-TU mix
   * -
     - ``train_request``
     - LINKCTL training request with 16 32x32 TUs in flight, whose results are held, then 20 32x32 and 30 mix TUs, which the host starts only after the training
   * -
     - ``result_loss``
     - 12 32x32 TUs with the RESULT of the sixth spoiled on the return link, found lost by the next record, then a drain and a 16x16 chroma TU whose RESULT is spoiled as the last of its burst, found lost by STATUS retired. Each TU goes again under a new number and its record must match the model
   * -
     - ``finish_order``
     - 28 rounds of one 32x32 TU and five 4x4 TUs, so that later TUs finish first in other lanes, with host pauses of 0 to 6 words between rounds that move the finishing times against the phase of tx_clk
   * -
     - ``mix_idle``
     - 200 mix TUs with a host pause of 100 to 796 words after every tenth, so that the feeder idles between bursts
   * - ci_faults
     - ``errors``
     - the model's ``ci_errors`` stream: a flip in every header field, bad lengths and types, payload and padding flips, a failed and a lost TABLE, a tag never loaded, invalid headers, gaps of 1, 7, 512 and 513, a reused number, an IDLE gap, a training request, receive faults at every point of a frame and two lane resets
   * -
     - ``clock_loss``
     - clock stopped in a 32x32 payload, then 14 32x32 frames lost in the outage, more than the window. The host reaches zero credits and only its IDLE frames let the gap rule free them
   * -
     - ``pair_shift``
     - one pair shifted by a UI in a payload, alignment lost through failed headers, retraining finds the new rotation
   * -
     - ``bad_headers``
     - four IDLE headers with one flipped bit each, alignment lost, retraining
   * -
     - ``train_reset``
     - one LINKCTL training request, then a receive reset through CONTROL and a clock stop. Neither may restart the return-link training
   * - ci_resets
     - ``reset_rx``, ``reset_core``, ``reset_lane``, ``reset_tx``
     - each domain's soft reset alone after 64 4x4 and 14 32x32 TUs, with 30 mix TUs sent as the reset ends. The core case restarts the host at sequence 0 and accepts records cut short by the reset. The tx reset is followed by a relock, during which the host keeps sending, and its latency is checked
   * -
     - ``reset_tx_window``
     - 40 TUs with a coded 32x32 region, and the soft transmit reset once the host is out of credits and a RESULT frame is partly received. The CONTROL write takes about 4 us, so the case requires that a RESULT frame was cut by the relock and sent again. Latency is checked against 40 us
   * -
     - ``lane_reset_busy``
     - 64 4x4 and 40 coded 32x32 TUs, a lane reset once the host is out of credits, at least one ABORT_LANE, and 20 32x32 TUs after it on the same tag, which must return OK records
   * - ci_skew
     - ``skew_4x4``, ``skew_burst``
     - the model's all-4x4 and 32x32 streams with up to ±1.5 UI of skew between pairs
   * - ci_return
     - ``linkctl_loss``
     - 12 mix TUs drained, a training request, and the first LINKCTL with return-aligned sent with a bad header CRC. That copy arrives after the board's 2,048th training word with its receiver aligned, so it would have ended the training. The board keeps training until a later intact copy, and 20 mix TUs follow with the latency checked
   * -
     - ``train_stop``, ``train_sweep``
     - a training request after the drain, and the host clock stopped for 5 us while the return link trains, 1,536 training words into the host's first block, when the board receiver has relocked after the 64-word rule, or 100 words in, while it relocks. The board realigns, a later copy ends the training, and 20 mix TUs follow with latency and resume time checked
   * -
     - ``train_shift``
     - as ``train_stop``, with pair 2 shifted by one UI instead. The next copy fails its header, and the board drops alignment after 2,048 words of hunting and finds the new rotation
   * -
     - ``tag_reuse``
     - a TABLE with tag 121 lost whole, three TUs naming 121 that return ABORT_TABLE, then tag 121 loaded again into the same bank once the lost TABLE's ABORT_LINK has come back, which the tag rule allows. The host waits for that record
   * -
     - ``bank_reload``
     - 12 32x32 TUs on bank 0, then a TABLE with a new tag into bank 0, which the host holds back until they retire
   * - ci_link_faults
     - ``train_in_reset``
     - a CONTROL write of 0x8 (soft transmit reset) and a LINKCTL training request whose header reaches the board 0.3 to 1.24 us after the write's 40th SCK edge, inside the reset. More than 512 training words in a row must follow, a full training and not the relock
   * -
     - ``commit_latency``
     - with nothing in flight, a TABLE and one 4x4 TU right behind it. WORST_LATENCY must cover the time from the TU's commit (last word plus 0.3 us) to its RESULT's last word, within 18 lane clocks, and STATUS E must pass the TU within 2.107 us of its last word
   * -
     - ``clock_outage``
     - rx_clk and the data pairs stopped for 8.5 us with traffic running (long enough for three STATUS pairs after the limit). LINK_STATUS bits 1:0 must read 00 1.5 us into the outage, IRQ_STATUS bit 0 must be set before the clock returns, and every STATUS word from 2.907 us into the outage must show S1[43] = 0
   * -
     - ``idle_shift``
     - one 4x4 TU at a time, each followed by IDLE frames until its RESULT is back, then pair 5 delayed by a word for the rest of the run. STATUS must report the receiver not aligned within 100 us, and traffic must resume within 100 us. Pairs 4 and 6 and delays of 1 to 3 bit times were tried by hand and behave the same
   * - full
     - ``full_mix``, ``full_4x4``, ``full_burst32``
     - full-length mix and all-4x4 streams (``TB_FULL_COUNT`` TUs, 20,000 by default) and 2,000 32x32 TUs at the full link rate, with the coefficient rate, the lane busy share from the counters and the worst latency. Only the mix has a rate target
   * - dense
     - ``dense_1`` to ``dense_8``, ``dense_reset``
     - the mix with every coefficient up to 40 quantizer steps, so that every TU returns levels, 5,500 TUs on each of eight seeds in simulators of their own (``make tb-dense``). The rate is taken over 700 us after 150 us of warm-up as the lower of TUs in and records out, and must reach 373.2 M coefficients/s. The probes add the credit hold by step and the return link's idle data slots by the step that the next frame in order has not reached. ``dense_reset`` is seed 3 with a soft transmit reset that cuts a 32x32 RESULT frame while the window is full, with the latency checked against 40 us. ``TB_DENSE_RUN=tests/tb/dense_seeds.run`` runs seeds 9 to 24 with the same target, and ``TB_DENSE_RUN=tests/tb/mix_window.run`` the mix on four seeds

Running
-------

.. code-block:: sh

   make tb-build      # model library, case builder, Verilator build of the testbench with the design
   make tb-smoke      # the smoke case alone
   make tb-cdc        # the crossing cells alone
   make tb-dp16kd     # the DP16KD model alone
   make tb-ci         # self-tests, the two tests above and the six CI runs in parallel (TB_JOBS, 4 by default)
   make tb-full       # full-length runs, outside CI
   make tb-icarus     # four-state run under Icarus
   make tb-gate       # smoke case on the netlist that synthesis writes
   make tb-gate-link  # link unit testbench on a netlist of the link bench alone
   make tb-stub       # the ci_main run against the behavioural stand-in
   make tb-fifo       # the async_fifo cell alone
   make reset-check   # the reset structure rules on the whole image
   make tb-coverage   # the CI runs again with line coverage of rtl/, against a 90% target

Everything is written to ``build/tb``. Each run leaves ``<run>.log`` with every message, the host and return-link figures and the board's counters read at the end.

The self-tests run first in ``tb-ci``. The loopback test plays the host model into the board receiver model with ±300 ps and ±1.5 UI of skew and compares the words, and it must fail when two UIs of one pair are inverted on the wire. The checker test feeds the records of ``ci_smoke.expected`` to the result checks, which must accept all of them and must reject a wrong bins field, a level above the last position, a cleared flag, a distortion one bit off, a missing and a repeated record, and an ABORT_LANE where none is allowed. Three runs against the stand-in board must then fail on the check they aim at: a return link slowed to a 2,200 ps UI breaks the STATUS interval, results held 45 us break the latency bound, and a realignment delayed by 120 us breaks the resume time.

The crossing cell test and the DP16KD test run beside the CI runs and add their own PASS and FAIL lines to the count. The crossing cell test drives one source on rx_clk into a destination on a drifting 150 MHz clock and one on 50 MHz, through a ``cdc_pulse`` and a ``cdc_snapshot`` each, and resets the source, the source with its clock stopped, the destination and both together. Every reset follows an odd number of pulses since the toggle last read zero, and the snapshot source holds one value throughout. Each step must deliver exactly the pulses sent and no snapshot other than the source value. Cells that reset the toggle and the handshake with their domain fail three pulse steps and one snapshot step, and the ``train_reset`` case fails on them with an unrequested return-link training at the receive reset.

Reset structure check
---------------------

Two reset hazards cannot show in a zero-delay simulation, so ``make reset-check`` checks the structure of the whole image instead. Yosys reads the RTL with the ECP5 primitives as black boxes, flattens it without technology mapping and writes the netlist, and ``scripts/check_resets.py`` walks it bit by bit:

- Every asynchronous set or reset input is driven by a flop, an input port or a primitive output (PLL lock), directly or through inverters and OR gates only.
- The output of a flop with an asynchronous input drives only data inputs of flops on the same clock, with no logic between.

A cell type that the script does not know in a cone or a load fails the check, as do a missing netlist and a design without asynchronous flops. ``make reset-check-cases`` runs the script on eleven small designs in ``tests/cases/resets`` with known outcomes: an AND, a timer compare and a carry chain into an asynchronous set, an asynchronous output into logic, into a reset, into another clock and to a port, an unknown black box, a netlist kept hierarchical, a design without asynchronous flops, a missing netlist, and one good design. Before the soft reset requests and the domain resets were registered, the image failed with 5 violations of the first rule and 491 of the second.

Four-state run
~~~~~~~~~~~~~~

Icarus runs the design with the host sending training from time zero. From 5 us after reset release to the end of the run, any X or Z on ``spi_miso``, ``irq_n``, ``tx_clk_p`` or ``tx_data_p`` is reported, the ID register must read ``32'h5A3C0001``, and the return link must be toggling. The run is short because Icarus simulates the whole design at about 0.06 us of simulated time per second. The word clocks do not run during the board reset, and Icarus gives no edge to a reset that is high from time zero, so this run depends on the reset synchronizers starting in reset by their power-up value (clock and reset plan, Resets). Without that value the transmit domain is never reset, and the return link shows its forwarded clock but a constant word.

Netlist run
~~~~~~~~~~~

``tb-gate`` builds the same testbench around the netlist that ``flow/synth.tcl`` writes, with yosys's ECP5 cell library referenced from its install directory and the project's models for the primitives that the library has only as black boxes. The library's ``cells_sim.v`` declares DP16KD as an empty black box, and a simulator that accepts it reads zero from every block RAM, so the build takes ``common_sim.vh`` and ``ccu2c_sim.vh`` alone and our ``sim/ecp5/DP16KD.v`` instead. A cell type left without a model then stops the build. The library has no MULT18X18D either. Synthesis uses it without registers or cascades, so ``gate_mult.v`` models the product alone and stops the run if an instance asks for anything else. The netlist holds about 172,000 cells, and Verilator takes 30 to 40 minutes and 7.5 GB to build it on 15 cores. The netlist then simulates at 1.7 to 2.9 us of board time per second, so the smoke case is capped at 600 us. With the DP16KD model the netlist passes the smoke case with the same 98 records, 90 level checks and 26.19 us worst latency as the RTL run, in 263 us of board time.

The DP16KD test writes and reads 4,000 random words through the model in the three modes that synthesis uses (4,096 x 4, 1,024 x 18 with byte enables, and 512 x 36 written on port A and read on port B) and in the other widths, write modes, the output register, a synchronous reset and a x36 write read back at x18. It compares every read and, for full-word writes, the port A output during the write with reference arrays. Planted faults in a copy of the model (x36 halves swapped, x18 byte enable ignored, READBEFOREWRITE showing the new word, output register bypassed, x4 bits reversed) each fail at least one mode.

``tb-gate-link`` synthesizes the link bench of the link unit testbench (receiver, TU store, transmit queue and transmitter) with the same script and runs the link unit testbench on that netlist. It takes about five minutes in all, so a netlist fault in the link shows without the full build. The netlist holds 17 DP16KD, twelve in 4,096 x 4 mode, written on one port and read on the other, and five in 512 x 36 mode.

Unmet and skipped checks
------------------------

- ``tb-gate`` runs in CI with a limit of 30 minutes; building the netlist of about 170,000 cells in Verilator takes 13 to 21 minutes and about 7.5 GB on this machine. On the netlist of commit 6cc71ab it passes the smoke case (3 passed, 0 failed).
- ``tb-gate-link`` runs in CI and passes all 74 checks of the link unit testbench. The check "the transmitter stays in training without return-aligned" skips the words taken while the transmit reset is asserted, because in the netlist the first word comes from the flops' power-up state.
- The ``errors`` case of run ``ci_faults`` fails on the tag rule. The model's ``ci_errors`` stream sends tag 2 into bank 1 three times while bank 1 may still hold tag 2: the TABLE with a payload flip (seq 48), its reload (seq 51) and the TABLE cut by a receive fault (seq 615). Seqs 48 and 615 break the rule under any reading. Seq 51 follows the TABLE_FAIL of seq 48, which leaves the bank empty, but the rule counts the tag of the bank's last TABLE_OK. Every record of the case still matches the model, and the TABLEs held counter stays at 0.
- The host checks the tag rule only on TABLEs with a good header or lost whole. A TABLE whose header is corrupted on purpose is not tracked, because its tag cannot be trusted. The other half of the rule, that a TU never names the tag of a TABLE that came back TABLE_FAIL or ABORT_LINK until it is loaded again, is not checked, because ``ci_errors`` breaks it on purpose to get ABORT_TABLE records.
- The host model's receiver stays word aligned through every return training in simulation, because the output gearing is never reset after start-up. A host that has to sweep again after a loss of PLL_TX lock is not simulated, and the testbench cannot make PLL_TX lose its lock.
- The DP16KD test leaves the INITVAL parameters, the chip-select decode and the asynchronous output reset at their defaults or unused, because no memory of the design has an initial value, a chip select or a read reset. Those parts of the model are unchecked.

Engineering notes
-----------------

- T[3] and T[6] are both 4, so a receiver that checks training by word index alone breaks every eight words. Both our models follow the expected next word instead.
- A LINKCTL copy that fails its header used to cost the next copy as well, because the board receiver hunted after the failed header, dropped alignment 2,048 words later and was still sweeping when the next copy arrived. Eight training words in sequence now end the hunt. A pair shift during return training still takes the long path, because the shifted pair spoils every training word.
- The 64-training-words rule must not count the training that the host sends between the board's alignment and the STATUS that reports it, which is up to one STATUS period plus the STATUS latency.
- A clock stop is preceded by 32 zero words. Without them the last words before the fault sit in the receive gearing when the clock stops, and a frame that the model counts as whole would be lost.
- The host reacts to STATUS only while its own clock runs, so the not-aligned STATUS after a clock stop is seen when the clock returns.
- A frame whose header fails its CRC is charged with the header that a single-bit repair recovers. A frame whose header cannot be repaired, or whose number is more than 512 ahead, is not charged.
- When STATUS is awaited and the return link has trained for 10 us, the host can no longer learn the board's state. It then trains for 30 us and offers return-aligned again, as after its own start, and a warning is printed.
- Verilator unrolls loops with constant bounds, so the receiver model's sweep loops run to variables. It also mishandles arrays of queues, so the nibble queues are rings.
