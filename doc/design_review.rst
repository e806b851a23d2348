Design review
=============

The plan was worked through on concrete cases before any RTL was written: rates, buffer depths, clock crossings, resets and link faults, each step by step, and the link protocol and core pipeline were then model-checked in Murphi. Every row below gives the failing case, its severity, the fix or the reason for none, and the test or run that covers it. Murphi runs are named as in the Murphi run record, and a test that has not landed yet is marked not yet built.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - With only two result halves per lane, a 32x32 result held back every later result for about 18 us, each other lane stopped after two TUs, and the mix ran at about 150 M coefficients/s.
     - high
     - A finished level half is copied at once into a reorder memory allocated in input order at admission and sized to the credit window, so a lane never waits for an older result.
     - pipeline Murphi run; full-length mix run with lane idle time, not yet built
   * - 2
     - With W = 8,192 units a 32x32 held its credits for about 25 us, so a burst of 32x32 TUs reached only 328 M/s and the mix 346 M/s.
     - high
     - W = 12,288 units, and the latency bound limits lane waiting by the link rate instead of by W.
     - all-32x32 burst and mix runs at full link rate, not yet built
   * - 3
     - A back end that recounted bits from the final levels needed its own context path and neighbor map, about 14 to 17 EBRs per lane.
     - medium
     - Bits is the rate that the scan costed, distortion is exact, and only bins are recounted, from the levels alone.
     - tests/model "random TUs keep bins within the budget and equal to the recount"; testbench bin recount on every result, not yet built
   * - 4
     - Counting the bin budget from the initial last position let the last position move below a 1 in a 4x4 luma TU, after which a coefficient costed as bypass was coded with context bins.
     - medium
     - The last position moves only if the scan never ran out of budget, and a zeroed subblock returns its bins.
     - tests/model "budget runs out with a movable last position", "budget kept and the last position moves", "zeroed subblock before the exhaustion point returns its bins"
   * - 5
     - At SB(0,1) to SB(0,0), and at every subblock boundary of 16x4 and 4x16, the next position's template reads the subblock decided in the clock before.
     - low
     - The outcome is precomputed with the others or costs a bubble, at most three per subblock.
     - tests/model 16x4 zeroed-subblock case; lane out-of-context timing and 4x16 and 16x4 testbench cases, not yet built
   * - 6
     - A 30 us clock loss swallowed a full window. The host had no credits left and sent nothing, so no gap was ever seen and the link stopped.
     - high
     - Credits are freed by the retired number from the host's own record, IDLE carries the host's next number, and STATUS reports the fault point.
     - tests/model "host at zero credits recovers from outages without deadlock"; messages-outage Murphi run; testbench outage at zero credits, not yet built
   * - 7
     - The gap, abort and credit rules read an unprotected header. One flipped sequence bit caused false aborts and then a duplicate or a link fault, and a flipped size bit returned the wrong credits.
     - high
     - A header CRC of its own. A frame whose header fails is dropped whole, and the gap rule returns its record.
     - tests/model "header field flips drop the TU and the gap rule aborts it"; testbench header bit flips, not yet built
   * - 8
     - With a one-bit table set a lost TABLE went unseen, and the next slice's TUs ran on the table of the slice before with status OK.
     - high
     - 8-bit tags on TABLE and TU frames, tagged banks, and ABORT_TABLE for a TU whose tag no valid bank holds.
     - tests/model "lost TABLE frame: gap abort for the TABLE and ABORT_TABLE for its TUs"; messages-tables Murphi run
   * - 9
     - A lane reset raised a false ready edge, so stale levels were packed as OK and the packer then waited forever. A receive reset replayed FIFO entries, and the clock activity toggle sat inside the reset that it had to end.
     - high
     - Every crossing clears both ends through a reset handshake, the committed pointer sits outside the receive reset, the core returns the TUs of a reset lane as ABORT_LANE, and the activity divider is free running.
     - pipeline Murphi run (lane reset); each domain reset alone in mid-traffic and a transfer in the first cycle after it, not yet built
   * - 10
     - Taking the bin budget from the sent region gave a 32x16 SBT luma TU 896 bins where the standard allows 448.
     - medium
     - The header carries the coded width and height, and the budget and the last position range follow from them.
     - tests/model "SBT zero-out budget: 32x16 luma coded 16x16 allows 448 bins"
   * - 11
     - The credit window of row 2, reached on its own: 328 M/s for 32x32 bursts and 349 M/s for the mix at W = 8,192.
     - high
     - As row 2.
     - As row 2.
   * - 12
     - A chain of short slices made a 32x32 wait for two table loads, at least 51 us, against the 40 us bound.
     - high
     - TABLE is sent only into a bank that no TU in flight names, so no admitted TU waits for a load.
     - messages-tables Murphi run; short-slice chain with latency measured, not yet built
   * - 13
     - Reading every reachable context at once takes 528 bits, about 15 EBRs per lane at 36 bits per port.
     - medium
     - Late-read contexts come from LUT RAM and early reads from EBR, at most 4 EBRs per lane for tables.
     - per-lane figures from out-of-context synthesis, not yet recorded
   * - 14
     - A back end that ran at two positions a clock idled a lane for about 18% of its time on a 32x32, which the 69% budget did not count.
     - medium
     - The back end is a copy with a bin recount at four levels a core clock, and the level half is freed as soon as it is copied.
     - lane idle time in the mix run, not yet built
   * - 15
     - A 32x32 RESULT frame lasts 2.3 us, so STATUS could not go out every microsecond, and padding makes a 4x4 result 9 words, so all-4x4 traffic reaches about 265 M/s rather than the 290 M/s first stated.
     - low
     - STATUS goes out in fixed slots every 0.853 us, and the expected all-4x4 figure is 262 M coefficients/s.
     - tests/model "STATUS words and training pattern"; all-4x4 run and STATUS interval in the testbench, not yet built
   * - 16
     - A zero chosen at the initial last position made the scan's bin budget differ from the one the residual coder uses.
     - high
     - Level 0 is never a candidate at the initial last position, and its subblock is never zeroed.
     - tests/model "L0 with q of 1 under a tight budget"
   * - 17
     - A bank reported free could be overwritten while a TU still used it.
     - high
     - The host reuses a bank only after retired reaches its last TU naming the bank's tag, and the loader holds a TABLE while a dispatched TU names the bank.
     - messages-tables and pipeline Murphi runs; testbench case, not yet built
   * - 18
     - Using the MTS zero-out region as the coded size gave a quarter of the standard's bin budget.
     - high
     - The coded size is the standard's log2ZoTbWidth and log2ZoTbHeight, and an explicit-MTS TU is sent with its full 32x32 region.
     - tests/model "explicit-MTS 32x32 is coded 32x32 and allows 1792 bins"
   * - 19
     - The host could not tell a STATUS word interleaved with RESULT data from three levels.
     - high
     - STATUS takes fixed slots, 2 of every 128 words, and has its own CRC.
     - tests/model "STATUS words and training pattern"; testbench, not yet built
   * - 20
     - The return link had no training, so after a transmit reset the host could not align its receiver.
     - high
     - The board trains its transmit link after a transmit reset and on request, and holds results until the host reports alignment.
     - messages-outage Murphi run; testbench transmit reset, not yet built
   * - 21
     - After retraining, host and board could disagree on the next sequence number.
     - high
     - Sequence numbers are never reused after a fault, and the host resumes with its next unused number.
     - messages-outage Murphi run, with a reusing host shown to fail; tests/model "host at zero credits recovers from outages without deadlock"
   * - 22
     - The window filled, all frames in flight were lost in an outage, and the host, at zero credits, sent only zero words. No number past E arrived and the link stopped.
     - high
     - While a frame is in flight the host sends IDLE frames instead of zero words.
     - messages-outage Murphi run; testbench outage at zero credits, not yet built
   * - 23
     - New rates for tag A went into bank 0 while bank 0 held tag A, and the TABLE lost its header. The next TU naming A ran on the old rates and returned OK.
     - high
     - A TABLE never carries a tag that a bank may still hold, counting the tag of each bank's last TABLE_OK and of every later TABLE into it not yet answered.
     - messages-tables Murphi run; testbench lost TABLE with tag reuse, not yet built
   * - 24
     - After a TABLE into bank 1 was lost, the host kept naming its tag. Those TUs ran on bank 0, the host's bank rule let a TABLE into bank 0 through, and the loader waited, which breaks the latency bound.
     - medium
     - A TU never names the tag of a TABLE that came back TABLE_FAIL or ABORT_LINK until the tag is loaded again.
     - messages-tables Murphi run; testbench loader wait count after a lost TABLE, not yet built
   * - 25
     - The only LINKCTL with return-aligned lost its header, so the board trained its transmit link forever while the host waited for STATUS.
     - high
     - The host repeats LINKCTL with return-aligned until the training stops.
     - messages-outage Murphi run; testbench LINKCTL header error, not yet built
   * - 26
     - The receiver lost alignment and the transmit domain reset before any STATUS reported it. No STATUS goes out during training, so the host never sent training and its LINKCTL frames were never received.
     - high
     - While the return link trains, the host sends at least 2,048 training words before each LINKCTL with return-aligned.
     - messages-outage Murphi run; testbench receive fault and transmit reset together, not yet built
   * - 27
     - A LINKCTL sent for one return training arrived after a second transmit reset and ended the new training at once, so STATUS and results went out while the host was still aligning.
     - high
     - Only a LINKCTL arriving after the 2,048th training word ends the training, and the host sends it only when aligned to the current training.
     - messages-outage Murphi run; testbench transmit reset with a LINKCTL on the wire, not yet built
   * - 28
     - A TU dispatched into a lane's second coefficient half had not started when a TABLE into its bank reached the loader. The loader saw no lane scanning the bank, rewrote it, and the TU then ran on the new rates.
     - medium
     - The loader waits for every TU dispatched with the bank until its scan ends, including one waiting in a coefficient half.
     - pipeline Murphi run; testbench TABLE behind a queued TU, not yet built
   * - 29
     - The host keeps sending training for at least a STATUS period after the board aligns, so a receiver that counted 64 training words after alignment as a fault would drop alignment again and again.
     - high
     - Training words count as a fault only after the first good header since alignment. The untimed message model cannot show the loop and models this rule.
     - testbench retraining with a slow host, not yet built
   * - 30
     - A RESULT corrupted on the return link without a transmit reset is lost, because retired already counts it as sent, and no rule says what the host does.
     - medium
     - None yet. The specification must choose, for example that the host treats a missing number as ABORT_LINK and resends the TU with a new number.
     - not modelled; not yet built
