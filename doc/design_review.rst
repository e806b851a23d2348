Design review
=============

The plan was worked through on concrete cases before any RTL was written: rates, buffer depths, clock crossings, resets and link faults, each step by step, and the link protocol and core pipeline were then model-checked in Murphi. Every row below gives the failing case, its severity, the fix or the reason for none, and the test or run that covers it. Murphi runs are named as in the Murphi run record, top-level testbench cases by run and case as in the verification document, and unit tests as in the core, lane and link documents. Where no test covers a case, the row says so and names what is missing. The run ``full`` is not part of CI, and its figures are from one run of ``make tb-full`` with 20,000 TUs.

.. list-table::
   :header-rows: 1
   :widths: 4 32 7 27 30

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - With only two result halves per lane, a 32x32 result held back every later result for about 18 us, each other lane stopped after two TUs, and the mix ran at about 150 M coefficients/s.
     - high
     - A finished level half is copied at once into a reorder memory allocated in input order at admission and sized to the credit window, so a lane never waits for an older result.
     - pipeline and result-path Murphi runs. Core unit testbench, test ``capacity``, fills the reorder memory while the transmitter is stopped. Top-level testbench, run ``full``, case ``full_mix``, reports the lanes busy 92.5% of the time and fails its rate target (row 2).
   * - 2
     - With W = 8,192 units a 32x32 held its credits for about 25 us, so a burst of 32x32 TUs reached only 328 M/s and the mix 346 M/s.
     - high
     - W = 12,288 units, and the latency bound limits lane waiting by the link rate instead of by W.
     - Top-level testbench, run ``full``, cases ``full_burst32`` (2,000 TUs, 382.4 M/s, no target) and ``full_mix``. ``full_mix`` fails at 340.0 M/s against 373.2 M/s, with the host out of credits 370 times, and its worst latency of 40.4 us is also above the 40 us bound. In CI, run ``ci_main``, case ``burst``, sends 40 TUs with a coded 32x32 region back to back and runs the host out of credits.
   * - 3
     - A back end that recounted bits from the final levels needed its own context path and neighbor map, about 14 to 17 EBRs per lane.
     - medium
     - Bits is the rate that the scan costed, distortion is exact, and only bins are recounted, from the levels alone.
     - tests/model "random TUs keep bins within the budget and equal to the recount". The top-level testbench recounts the bins of every OK result in every run from its levels, last position and flags, and checks them against the bins field and the budget. The lane unit testbench recounts them for every TU with ``bin_recount``.
   * - 4
     - Counting the bin budget from the initial last position let the last position move below a 1 in a 4x4 luma TU, after which a coefficient costed as bypass was coded with context bins.
     - medium
     - The last position moves only if the scan never ran out of budget, and a zeroed subblock returns its bins.
     - tests/model "budget runs out with a movable last position", "budget kept and the last position moves", "zeroed subblock before the exhaustion point returns its bins"
   * - 5
     - At SB(0,1) to SB(0,0), and at every subblock boundary of 16x4 and 4x16, the next position's template reads the subblock decided in the clock before.
     - low
     - The outcome is precomputed with the others or costs a bubble, at most three per subblock.
     - tests/model 16x4 zeroed-subblock case. Lane unit testbench (``make -f flow/lane.mk lane-sim``), stream ``shapes``, 2,000 TUs of 4x16, 16x4, 4x32, 32x4 and 64-wide sizes, bit-exact, at most three bubbles in any subblock. Timing of the loop that carries the decision: lane out-of-context run record, section "Second area cut (run v27)" (lane_clk 83.3 to 95.4 MHz on eight seeds, median 91.8 MHz, limited by the decision loop, 120 MHz missed), and section "In the floorplan rectangle (run v29)" (92.5 and 94.0 MHz routed at the density of the whole image); full-device run record, run 9 (79.8 to 82.9 MHz routed in the whole image, limited by paths into the decision loop, 90 MHz missed).
   * - 6
     - A 30 us clock loss swallowed a full window. The host had no credits left and sent nothing, so no gap was ever seen and the link stopped.
     - high
     - Credits are freed by the retired number from the host's own record, IDLE carries the host's next number, and STATUS reports the fault point.
     - tests/model "host at zero credits recovers from outages without deadlock". messages-outage Murphi run. Top-level testbench, run ``ci_faults``, case ``clock_loss``, stops the clock for 5 us in a 32x32 payload and then loses 14 32x32 frames, more than the window, so the host sits at zero credits until its IDLE frames let the gap rule free them. The fault point in STATUS is checked only by the core unit testbench, test ``seq_wrap``.
   * - 7
     - The gap, abort and credit rules read an unprotected header. One flipped sequence bit caused false aborts and then a duplicate or a link fault, and a flipped size bit returned the wrong credits.
     - high
     - A header CRC of its own. A frame whose header fails is dropped whole, and the gap rule returns its record.
     - tests/model "header field flips drop the TU and the gap rule aborts it". Top-level testbench, run ``ci_faults``, case ``errors``, flips one bit in each TU header field, sequence bits 0 and 15 and a length bit among them, with a good TU after each. Case ``bad_headers`` flips one bit in each of four IDLE headers. Link unit testbench, errors checks.
   * - 8
     - With a one-bit table set a lost TABLE went unseen, and the next slice's TUs ran on the table of the slice before with status OK.
     - high
     - 8-bit tags on TABLE and TU frames, tagged banks, and ABORT_TABLE for a TU whose tag no valid bank holds.
     - tests/model "lost TABLE frame: gap abort for the TABLE and ABORT_TABLE for its TUs". messages-tables Murphi run. Top-level testbench, run ``ci_faults``, case ``errors``, with a lost TABLE of tag 5, whose TUs must return ABORT_TABLE, and a tag never loaded. Core unit testbench, test ``tables``.
   * - 9
     - A lane reset raised a false ready edge, so stale levels were packed as OK and the packer then waited forever. A receive reset replayed FIFO entries, and the clock activity toggle sat inside the reset that it had to end.
     - high
     - Every crossing clears both ends through a reset handshake, the committed pointer sits outside the receive reset, the core returns the TUs of a reset lane as ABORT_LANE, and the activity divider is free running.
     - pipeline and result-path Murphi runs (lane reset). Top-level testbench, run ``ci_resets``, cases ``reset_rx``, ``reset_core``, ``reset_lane`` and ``reset_tx``, each domain reset alone in mid-traffic with 30 TUs sent as it ends. Lane unit testbench, reset run, which checks that ``job_ready`` stays low during a reset and that each lane reset gives one ``lane_lost``. Link unit testbench, store checks, in which a receive reset returns each committed frame once and the activity divider runs through it. Core unit testbench, test ``core_reset``, with frames waiting from the first clock after the reset.
   * - 10
     - Taking the bin budget from the sent region gave a 32x16 SBT luma TU 896 bins where the standard allows 448.
     - medium
     - The header carries the coded width and height, and the budget and the last position range follow from them.
     - tests/model "SBT zero-out budget: 32x16 luma coded 16x16 allows 448 bins". Top-level testbench, run ``ci_main``, case ``sizes``, sends an SBT TU of every shape with a side of 32 and compares each result with the model.
   * - 11
     - The credit window of row 2, reached on its own: 328 M/s for 32x32 bursts and 349 M/s for the mix at W = 8,192.
     - high
     - As row 2.
     - As row 2.
   * - 12
     - A chain of short slices made a 32x32 wait for two table loads, at least 51 us, against the 40 us bound.
     - high
     - TABLE is sent only into a bank that no TU in flight names, so no admitted TU waits for a load.
     - messages-tables Murphi run. Top-level testbench, run ``ci_main``, case ``slices``, with six slices of 12 mix TUs over both banks, the host following the bank rule and latency checked against 40 us. The case does not build the worst chain, in which a 32x32 follows two table loads.
   * - 13
     - Reading every reachable context at once takes 528 bits, about 15 EBRs per lane at 36 bits per port.
     - medium
     - Late-read contexts come from LUT RAM and early reads from EBR, at most 4 EBRs per lane for tables.
     - Lane out-of-context run record, section "Second area cut (run v27)": 22 DP16KD and 264 LUT RAM cells per lane. Of the rate tables only the last-position contexts sit in block RAM (one DP16KD), and the others are LUT RAM, read late in the loop. The other block RAMs hold coefficients, levels, subblock flags, delay lines, the remainder-length tables and part of the result records, so the lane uses 22 EBRs against the estimate of 10.
   * - 14
     - A back end that ran at two positions a clock idled a lane for about 18% of its time on a 32x32, which the 69% budget did not count.
     - medium
     - The back end is a copy with a bin recount at four levels a core clock, and the level half is freed as soon as it is copied.
     - Top-level testbench, run ``full``, case ``full_mix``, reports the lanes busy 92.5% of the time from the board's counters. That share does not separate waiting for a copy from waiting for the host's credits.
   * - 15
     - A 32x32 RESULT frame lasts 2.3 us, so STATUS could not go out every microsecond, and padding makes a 4x4 result 9 words, so all-4x4 traffic reaches about 265 M/s rather than the 290 M/s first stated.
     - low
     - STATUS goes out in fixed slots, every 0.853 us as first built and every 1.707 us since row 37, and the expected all-4x4 figure is 262 M coefficients/s (264.6 since row 37).
     - tests/model "STATUS words and training pattern". The top-level testbench checks in every run that STATUS pairs are at most 1.75 us apart (1 us before row 37), and the worst interval is one period. Run ``full``, case ``full_4x4``, measured 263.0 M/s for 20,000 4x4 TUs, which is reported but not checked, because the case has no rate target.
   * - 16
     - A zero chosen at the initial last position made the scan's bin budget differ from the one the residual coder uses.
     - high
     - Level 0 is never a candidate at the initial last position, and its subblock is never zeroed.
     - tests/model "L0 with q of 1 under a tight budget"
   * - 17
     - A bank reported free could be overwritten while a TU still used it.
     - high
     - The host reuses a bank only after retired reaches its last TU naming the bank's tag, and the loader holds a TABLE while a dispatched TU names the bank.
     - messages-tables and pipeline Murphi runs. Core unit testbench, test ``table_wait``, in which a TABLE into a bank that long scans still name is held until they end and counted once. The top-level host reuses a bank only after the last TU naming its old tag has retired (run ``ci_main``, case ``slices``), so no top-level case reaches the loader wait.
   * - 18
     - Using the MTS zero-out region as the coded size gave a quarter of the standard's bin budget.
     - high
     - The coded size is the standard's log2ZoTbWidth and log2ZoTbHeight, and an explicit-MTS TU is sent with its full 32x32 region.
     - tests/model "explicit-MTS 32x32 is coded 32x32 and allows 1792 bins". Top-level testbench, run ``ci_main``, case ``sizes``, sends an explicit-MTS 32x32 TU with its full region and compares the result with the model.
   * - 19
     - The host could not tell a STATUS word interleaved with RESULT data from three levels.
     - high
     - STATUS takes fixed slots, 2 of every 128 words (256 since row 37), and has its own CRC.
     - tests/model "STATUS words and training pattern". Link unit testbench, transmitter checks, which find STATUS in slots 0 and 1 with a good CRC and RESULT words in order across them. In every top-level run the board receiver model takes STATUS only from the first two words of each 128 and reports any other word that is neither fill nor part of a RESULT frame.
   * - 20
     - The return link had no training, so after a transmit reset the host could not align its receiver.
     - high
     - The board trains its transmit link after a transmit reset and on request. A soft transmit reset with PLL_TX locked keeps the output gearing, so a relock of at most 260 words follows and no LINKCTL is needed. After the board reset, a PLL_TX lock loss or a request, results are held until the host reports alignment.
     - messages-outage Murphi run. Top-level testbench, run ``ci_resets``, cases ``reset_tx`` and ``reset_tx_window``, in which the host's receiver stays aligned through the relock, and run ``ci_main``, case ``train_request``, in which the held results arrive once the host has sent LINKCTL after a block of training. Link unit testbench, transmitter checks, and the relock check "a transmit reset alone relocks ... without return-aligned".
   * - 21
     - After retraining, host and board could disagree on the next sequence number.
     - high
     - Sequence numbers are never reused after a fault, and the host resumes with its next unused number.
     - messages-outage Murphi run, with a reusing host shown to fail. tests/model "host at zero credits recovers from outages without deadlock". The top-level host resumes with its next unused number after the faults of run ``ci_faults`` (cases ``clock_loss``, ``pair_shift`` and ``bad_headers``) and the receive and transmit resets of run ``ci_resets``.
   * - 22
     - The window filled, all frames in flight were lost in an outage, and the host, at zero credits, sent only zero words. No number past E arrived and the link stopped.
     - high
     - While a frame is in flight the host sends IDLE frames instead of zero words.
     - messages-outage Murphi run. Top-level testbench, run ``ci_faults``, case ``clock_loss`` (row 6), in which the host sends an IDLE frame after every 256 idle words.
   * - 23
     - New rates for tag A went into bank 0 while bank 0 held tag A, and the TABLE lost its header. The next TU naming A ran on the old rates and returned OK.
     - high
     - A TABLE never carries a tag that a bank may still hold, counting the tag of each bank's last TABLE_OK and of every later TABLE into it not yet answered.
     - messages-tables Murphi run. Top-level testbench, run ``ci_return``, case ``tag_reuse``: a lost TABLE of tag 121 returns ABORT_LINK and its TUs ABORT_TABLE, and the host waits for that record before it loads tag 121 again, which returns TABLE_OK. The host model checks the tag rule on every TABLE of every top-level case.
   * - 24
     - After a TABLE into bank 1 was lost, the host kept naming its tag. Those TUs ran on bank 0, the host's bank rule let a TABLE into bank 0 through, and the loader waited, which breaks the latency bound.
     - medium
     - A TU never names the tag of a TABLE that came back TABLE_FAIL or ABORT_LINK until the tag is loaded again.
     - messages-tables Murphi run. Top-level testbench, every case: the TABLEs held counter is read after case ``registers`` and at the end of every case and must not change, which covers the lost TABLE of case ``errors`` (run ``ci_faults``). Case ``bank_reload`` (run ``ci_return``) has the host hold one TABLE back by its bank rule. The core unit testbench checks a deliberate hold in test ``table_wait``.
   * - 25
     - The only LINKCTL with return-aligned lost its header, so the board trained its transmit link forever while the host waited for STATUS.
     - high
     - The host repeats LINKCTL with return-aligned until the training stops.
     - messages-outage Murphi run. Top-level testbench, run ``ci_return``, case ``linkctl_loss``: one copy of LINKCTL with return-aligned goes out with a bad header CRC while the return link trains, and the board trains on until a later copy arrives intact.
   * - 26
     - The receiver lost alignment and the transmit domain reset before any STATUS reported it. No STATUS goes out during training, so the host never sent training and its LINKCTL frames were never received.
     - high
     - While the return link trains, the host starts no frame and sends blocks of 2,048 training words, each followed by a LINKCTL with return-aligned and 64 zero words. The board's receiver, aligned and in service, drops its alignment 64 words into the first block and locks again on its input delays within 254 words instead of sweeping for about 2,300 words, and eight training words in sequence end a hunt, so a spoiled copy costs no sweep. Every copy after the first block then reaches an aligned receiver.
     - messages-outage Murphi run. Link unit testbench, checks "the receiver locks again on its taps, without a sweep" (77 words), "training after a failed header ends the hunt" and "blocks of 2,048 training words with a spoiled copy: one relock and the next copy arrives". Top-level testbench, every case: the host follows the rule with blocks of 2,048 words, and run ``ci_return``, cases ``train_stop``, ``train_sweep`` and ``train_shift``, stop the host clock or shift pair 2 while the return link trains.
   * - 27
     - A LINKCTL sent for one return training arrived after a second transmit reset and ended the new training at once, so STATUS and results went out while the host was still aligning.
     - high
     - Only a LINKCTL arriving after the 2,048th training word ends the training, and the host sends it only when aligned to the current training.
     - messages-outage Murphi run. Link unit testbench, transmitter checks. A LINKCTL with return-aligned that arrives within the first 2,048 training words after a transmit reset is ignored, and one after them ends the training. No top-level case has a LINKCTL on the wire at a transmit reset.
   * - 28
     - A TU dispatched into a lane's second coefficient half had not started when a TABLE into its bank reached the loader. The loader saw no lane scanning the bank, rewrote it, and the TU then ran on the new rates.
     - medium
     - The loader waits for every TU dispatched with the bank until its scan ends, including one waiting in a coefficient half.
     - pipeline Murphi run. Core unit testbench, every test. The behavioural lanes report a bank busy from the moment a TU's job is taken into a coefficient half and report any table write to that bank as an error, and test ``table_wait`` holds a TABLE behind scans on its bank. No test yet checks that the RTL lane reports its bank busy for a TU still waiting in a coefficient half.
   * - 29
     - The host keeps sending training for at least a STATUS period after the board aligns, so a receiver that counted 64 training words after alignment as a fault would drop alignment again and again.
     - high
     - Training words count as a fault only after the first good header since alignment, and a loss by that rule keeps the input delays and relocks on them. The untimed message model cannot show the loop and models this rule.
     - Link unit testbench, alignment and losses checks. Training of 300 words between alignment and the first header costs no alignment, and after the first header 63 training words are tolerated and 64 drop it, after which the receiver relocks on its delays in 77 words. In the top-level runs the host trains until the STATUS that reports alignment after each retraining (run ``ci_faults``, cases ``clock_loss``, ``pair_shift`` and ``bad_headers``), but it reacts at once, so no case has a slow host.
   * - 30
     - A RESULT corrupted on the return link without a transmit reset is lost, because retired already counts it as sent, and no rule says what the host does.
     - medium
     - The host takes a record as lost when its frame fails the CRC, or when a later record arrives intact or retired passes its number first, and sends the TU again under its next unused number, charged in full. A lost TABLE record counts as TABLE_FAIL and as not answered for the tag rule. Credits, the gap rule, the record order and the meaning of retired are unchanged.
     - Top-level testbench, run ``ci_main``, case ``result_loss``: the board receiver model spoils one payload word of the RESULT of a 32x32 TU in mid-burst, which a later record shows lost, and of the last TU before a drain, which only STATUS retired shows lost. Each TU goes again under a new number and its record must equal the model's. Every other case reports any record taken as lost as an error. Not modelled in Murphi.
   * - 31
     - A transmit reset lost the packer's place in the reorder memory when the packer's fetch pointer and its sent and retired counts sat inside the transmit reset. A soft transmit reset with many finished records waiting restarted at record 0 or dropped them, and the dropped records never freed the host's credits.
     - high
     - The pointers and counts reset with the core reset only, the packer resends from the record it was sending, and lane resets stay per lane.
     - Top-level testbench, run ``ci_resets``, case ``reset_tx_window``: 40 TUs with a coded 32x32 region, and the soft transmit reset once the host is out of credits and a RESULT frame is partly received. A RESULT frame must be cut by the relock. Every record must arrive once and in order, and the latency is checked against 40 us (worst 34.3 us, 71 records). Case ``reset_tx`` resets after 64 4x4 and 14 32x32 TUs (worst 29.0 us).
   * - 32
     - A lane reset could restart the whole core, with its tables.
     - high
     - A lane reset resets only the lane logic. Its TUs return ABORT_LANE and the table banks are kept.
     - Top-level testbench, run ``ci_resets``, case ``lane_reset_busy``: a lane reset once the host is out of credits in a burst of 40 coded 32x32 TUs, at least one ABORT_LANE required (7 seen), and 20 32x32 TUs after it on the same tag, which must return the model's OK records. Case ``reset_lane`` resets the lanes after 64 4x4 and 14 32x32 TUs.
   * - 33
     - The packer polled status codes that lane_clk writes while it reads them on tx_clk. Lanes finish out of order, so a read could see a code changing from pending to an abort or empty code, and a TU left without its levels.
     - high
     - An in-order final pointer on lane_clk crosses to tx_clk as a Gray code, and the packer reads only records behind it. The TU store's read pointer counts word pairs, so its Gray code changes one bit a clock.
     - Clock and reset plan, section "Crossings". Top-level testbench, run ``ci_main``, case ``finish_order``: 28 rounds of one 32x32 TU and five 4x4 TUs, so that later TUs finish first in other lanes, with host pauses of 0 to 6 words between rounds that move the finishing times across the five tx_clk phases of the 33.3 ns pattern of lane_clk against tx_clk. Every record is compared with the model. The phase of PLL_TX against PLL_CORE is fixed in simulation, so only the finishing times move.
   * - 34
     - Two-slow lanes make a 32x32 scan about 24.9 us, and the latency terms then give about 54 us against the 40 us bound.
     - high
     - Two-slow is dropped as the fallback. The fallback keeps one TU per lane with late selection over every outcome and the budget threshold precomputed.
     - Lane out-of-context runs v30 to v38 in the rectangle of the floorplan: 100.94 MHz at best, so the cover that the finding asks for (105 MHz or more) is not met. Listed in the README's known issues.
   * - 35
     - The latency bound had no margin across a transmit reset. Case ``reset_tx`` measured 39.05 us with a host that repeated LINKCTL every 512 words without training, which the specification forbids, and with the minimum of 2,048 training words the specification's terms gave about 43 us.
     - high
     - A soft transmit reset with PLL_TX locked keeps the output gearing, so the host stays aligned and a relock of at most 260 words follows. The specification bounds the results held in each case (33.5 us across a soft transmit reset) and lists the hold during a full return training as a known limit of the 40 us bound.
     - Top-level testbench, run ``ci_resets``, cases ``reset_tx`` and ``reset_tx_window``, with the latency checked against 40 us, and run ``ci_main``, case ``train_request``, with the latency reported. Every host follows the return training rule. Link unit testbench, relock checks.
   * - 36
     - A feed and copy of six coefficients a clock kept the feeder about 76% busy, so the lanes' wait for the feeder would roughly double and the mix rate would lose its 0.67% margin.
     - high for the rate
     - Eight coefficients a clock into a lane and eight levels a clock out, with the result fields on the level bus.
     - Top-level testbench, run ``ci_main``, case ``mix_idle``: 200 mix TUs with host pauses every ten TUs, so that the feeder idles between bursts, with the latency checked. Run ``full``, case ``full_mix``, measures 383.8 M coefficients/s against 373.2; its probes report the feeder busy 53.5% of lane clocks and the lanes idle 23.3%, of which 9.5% while the feeder writes another lane.
   * - 37
     - On content in which every TU returns levels, the return link ran at 97 to 98% with STATUS in 2 of every 128 words, and one of eight dense seeds reached 369.5 M coefficients/s against 373.2.
     - high for the rate
     - STATUS takes 2 of every 256 words and goes out every 1.707 us, which gives RESULT frames 148.8 M words/s instead of 147.7. The plan's interval of one microsecond entered its credit hold when only STATUS freed credits, and an intact RESULT now frees them too. Each budget step of one STATUS period grows by 0.85 us, and the receive fault budget becomes 50.9 us against 100 us.
     - ``make tb-dense``: eight dense seeds at 375.3 to 383.5 M/s at commit a6cacaa, but 369.1 to 380.7 M/s, two below the target, once the TU store's inputs were registered (commit 6b8e429), so the cover was met only with the lane choice of row 39: eight seeds at 376.0 to 385.4 M/s at commit 6bae73d. The top-level testbench checks the STATUS interval in every run (1.75 us at most), and the cases ``commit_latency`` and ``clock_outage`` take their limits from one period.
   * - 38
     - A credit charge of ``N + 4`` units, which is what the TU store takes, lifted the dense seeds to 373.3 M/s or more but let more RESULT words wait in the return queue. Dense content with a soft transmit reset that cut a 32x32 RESULT frame reached 40.05 us against the 40 us bound (31.41 us with ``N + 16``), and a host limit of 384 frames did not bound the queue (one 4x4 to three 8x4 TUs held 5,184 RESULT words, 34.9 us).
     - high
     - Not adopted. The charge stays ``N + 16``, which holds at most about 4,100 RESULT words in flight, and rows 37 and 39 give the rate instead.
     - ``make tb-dense``, case ``dense_reset``: seed 3 of the dense content with a soft transmit reset after its 3,040th frame, latency checked against 40 us.
   * - 39
     - With the credit window full, the only free lane was often one that had just started a 32x32, and the feeder gave it the next TU while the other lanes held small TUs that ended within 1.5 us. On dense seed 24, three 32x32 TUs waited 4.1 to 10.9 us in their lanes, the return link idled behind them in 2.6% of its data slots, and 7 of 24 dense seeds ran at 370.7 to 372.8 M coefficients/s against 373.2.
     - high for the rate
     - The feeder waits while its choice holds more than 32 units (half a 32x32) above the least queued work of a lane that is up, not lost and not being fed, and it feeds only while the chosen lane is still free.
     - ``make tb-dense``: eight dense seeds at 376.0 to 385.4 M/s, ``dense_reset`` at 25.61 us; with ``TB_DENSE_RUN=tests/tb/dense_seeds.run`` seeds 9 to 24 at 374.7 to 382.5 M/s (commit 6bae73d). The probe line ``window return idle`` gives the return link's idle data slots by cause. Core unit test ``lane_held``: one lane held in reset while TUs are sent, which stalled the feeder at commit 6bae73d and passes since commit d055b94.
