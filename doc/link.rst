Link
====

The link units sit between the PHY wrappers and the core. ``rx_link`` trains the host-to-board link, frames host words and writes whole frames into ``tu_store``. The core reads the store on lane_clk, a pair of words per clock. ``tx_link`` sends the transmit queue to the host with STATUS words in their slots, fill words in the gaps and the training pattern when asked for. ``rx_link`` and ``tx_link`` each run on one clock, and ``tu_store`` carries frames from rx_clk to lane_clk.

.. list-table:: Modules
   :header-rows: 1

   * - Module
     - Clock
     - Work
   * - ``rx_align``
     - rx_clk
     - delay sweep and centering, bit rotation, word index, nibble deskew, word assembly
   * - ``rx_framer``
     - rx_clk
     - header hunt, header CRC and length checks, payload CRC, store writes, LINKCTL, alignment-loss rules
   * - ``rx_link``
     - rx_clk
     - the two above, retrain count, activity divider
   * - ``tu_store``
     - rx_clk, lane_clk
     - frame data and descriptors, commit rule, pair read side
   * - ``tx_link``
     - tx_clk
     - training, STATUS slots, RESULT words, fill, ``frame_sent``
   * - ``crc_pkg``, ``link_pkg``
     -
     - parallel CRC functions, training pattern and TU frame sizes

Receiver
--------

Alignment
~~~~~~~~~

Each pair has a checker for each of the four bit rotations. The checker takes the four bits of its rotation from the last two nibbles of the pair and compares them with the training nibble it expects next. The next expected nibble is the successor of the nibble seen, hit or miss. The pattern holds the nibble 4 twice, so a 4 that follows a D is taken as the second one and any other 4 as the first. A wrong guess costs one word. A rotation passes when it hits 32 words in a row, which is 128 bits and therefore a unique place in the pattern.

We count runs without a long counter per rotation. Any 11 bits of the pattern fix their place in it, so two rotations of one pair can never both hit for more than three words in a row. Each rotation therefore keeps only its last four hits, and each pair keeps one long count for the rotation that has four. The pair passes when that count reaches a run of 32. The rotation with four hits is also the one the pair locks to.

The sequencer then works through these phases.

.. list-table::
   :header-rows: 1

   * - Phase
     - Words
     - Work
   * - LOAD
     - 8
     - ``delay_loadn`` low on every pair, taps to 0
   * - SWEEP
     - 32 x 64 = 2,048
     - settings 0 to 31 at 4 taps each, taps 0 to 124. Four MOVE pulses in the first ten words of each setting after the first, runs cleared at word 25, pass recorded at word 63
   * - CENTER
     - at most 136
     - each pair to the middle of its widest run of passing settings, from the nearer end of the line
   * - SETTLE
     - 16
     - runs cleared
   * - LOCK
     - at most 128
     - wait until every pair has a passing rotation, then take each pair's rotation and index on one clock
   * - DESKEW
     - 14
     - choose the reference index and each pair's nibble delay
   * - VERIFY
     - at most 96
     - 16 assembled words in a row must repeat one training nibble on all pairs and step through the pattern

A setting passes when some rotation has run 32 words in a row between the clear and the end of the setting. The pass flags taken at word 63 are recorded one pair per clock during the first words of the next setting, in a 16-word LUT RAM that holds each pair's current window length, widest window length and the last setting of the widest window. The middle setting of the widest window, ``m = end - length / 2`` (the same as ``start + (length - 1) / 2``), gives the tap ``4m``. While the last setting runs, each pair's middle is worked out for both outcomes of that setting, so the centre is known one clock after the sweep ends. Pairs with ``m < 16`` reload and move up ``4m`` taps, the others move down ``124 - 4m`` taps from the end of the sweep, so centering takes at most 60 moves. Every moving pair takes the same MOVE pulse, and one count of four-tap steps tells each pair when to stop. A MOVE pulse is one word high and one word low, and DIRECTION is held stable around its falling edge (0 moves up, as in the DELAYF model).

The deskew reference is the index ``c`` from which every pair's index lies 0 to 3 words ahead and which at least one pair shows. Each pair's index comes from its rotated nibble on the clock that every pair passes, and the pairs are checked against the candidates one per clock. Each pair is delayed by its distance from ``c``, so pairs that are ahead wait. This absorbs up to three words (12 bits) of difference in the total delay of the pairs, skew and taps together. A pair without any passing setting, a LOCK timeout, a missing reference or a failed VERIFY starts again from LOAD.

In simulation the receiver reports alignment 2,236 to 2,294 words after training starts, about 15 us at 150 MHz. The sweep takes 2,048 of these (13.7 us) and the rest 188 to 246 words. The phase limits of the table bound a full alignment at 2,446 words, which is the figure the specification's recovery budget uses.

A loss by the training rule does not sweep. The training words that caused it were assembled right, so the delays are good, and ``rx_link`` raises ``relock`` instead of ``restart``. The sequencer then starts at SETTLE with the taps where they are and runs SETTLE, LOCK, DESKEW and VERIFY, at most 254 words and 77 in the link testbench. A LOCK timeout or a failed VERIFY falls back to LOAD and a full sweep, as after any other loss.

Framing
~~~~~~~

The framer sees the aligned words through a window of four registers, ``word_a`` (newest) to ``word_d``. ``word_d`` is the candidate H0. The header CRC is linear in its three words, so each word's share as H2[47:16], as H1 and as H0 is computed as it moves through the window and the shares are combined when the window is full. The share as H1 carries the share as H2[47:16] on over the word's low 16 bits and 32 zero bits, and the share as H0 carries that on over 48 zero bits, so only one share is taken from the whole word. The sync value, the CRC and the length are checked a clock before the candidate reaches ``word_d``, and the result is registered.

.. list-table:: Framer states
   :header-rows: 1

   * - State
     - Leaves on
   * - IDLE
     - a good header (to HEADER), a failed header or any word that is not zero, training or a good header (to HUNT)
   * - HUNT
     - a good header (to HEADER). Every word is a candidate H0.
   * - HEADER
     - two words (H1, H2), then PAYLOAD for a TU or TABLE, IDLE otherwise
   * - PAYLOAD
     - ``length`` words, then IDLE

A good header has the sync value, a good CRC and a length that fits its type: ``ceil((N + 2) / 3)`` for a TU with ``N = 2^(log2Cw + log2Ch)`` up to 1,024, 112 for a TABLE and 0 for IDLE and LINKCTL. Reserved types are failed headers. The TU's other fields are left to the core, which returns ABORT_HEADER for them.

The payload CRC runs over whole payload words, one word per clock, with the received CRC slots put in the order hi, lo and the fill slots replaced by zeros. The CRC has no reflection and no final inversion, so the register ends at zero exactly when the received value equals the CRC of the data slots. No frame has a coefficient count divisible by three (``N`` is a power of two, or 332 for a TABLE), so the tail is either lo and hi in the last word, or lo at the end of one word and hi with two fill slots in the next. In the first case the two slots of the last word are swapped. In the second, hi takes the place of lo in the word before, and the last word becomes lo followed by two zero slots. Each word is rearranged at ``word_b`` from its neighbours in the window, two clocks before it enters the CRC. The check does not look at the fill slots.

``ceil(N / 3)`` words of a TU and 111 of a TABLE are written to the store. The frame is committed one clock after its last word, when the CRC check is known.

Loss of alignment
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Cause
     - Rule
   * - failed headers
     - the fourth failed header with no good TU or TABLE header since the last one. A good IDLE or LINKCTL header ends the hunt but keeps the count, because such a header can pass with a pair out of place.
   * - hunting
     - 2,048 words after a failed header, or after a stray word in IDLE, without a good header. A good header as the 2,048th word still counts. Eight training words in sequence end the hunt without a loss and return the framer to IDLE, because only an aligned receiver assembles them. The failed-header count is kept.
   * - training
     - 64 training words in a row once a good header has been seen since alignment. The host's training after alignment and before its first frame is not counted. This loss keeps the delays (``retrain_training``, then ``relock``).
   * - ``link_fault``
     - a sequence gap above the limit, from the core
   * - receive reset
     - ``rst``

The loss is registered and restarts the aligner a clock later, and ``alignment_lost`` pulses once. Each loss and each entry into the receive reset steps ``retrain_count``. The count and the reset edge detector take their values at configuration and no reset clears them. The power-up reset itself does not count.

A TU or TABLE whose header has passed is committed aborted, with the words stored so far, when the alignment goes or the receive reset arrives before its last word. In a frame that the host cuts by returning to training, the training words count as payload until the loss, which comes 64 words after the first of them. A frame cut inside its header leaves nothing behind, and the core's gap rule accounts for it.

LINKCTL frames give ``train_request`` (H1[47]) and ``return_aligned`` (H1[46]) pulses on the clock the header passes. They are not stored.

Activity
~~~~~~~~

``activity`` is bit 3 of a counter on rx_clk that no reset holds, a square wave at rx_clk / 16 for the control domain's clock-loss detector.

TU store
--------

The read side runs on lane_clk (90 MHz) and gives the core two data words per clock, 180 M words/s against the 142.3 M words/s of the mix. The data space is 2,048 pairs of 96 bits, in two banks of 2,048 x 48 (six DP16KD each) for the even and the odd words. The 512 descriptors of 108 bits take three DP16KD, and a copy of each descriptor's type and seq (18 bits) and its commit time (20 bits) one DP16KD each. A descriptor holds the type (2 bits), seq, H1, H2[47:16], the abort flag and the stored word count. The sync value and the length field of ``fr_h0`` are rebuilt on the read side, and IDLE descriptors read back with ``fr_h1`` and ``fr_h2`` zero.

Every frame's data starts at an even word, so a pair never holds words of two frames. The write side pads a frame of odd length with one word that is never written, and ``fr_nwords`` still gives the words the frame brought.

Write side and commit rule
~~~~~~~~~~~~~~~~~~~~~~~~~~

- A TU or TABLE opens when its header passes. The store reserves room for its words and a descriptor then. A frame that finds too few free pairs closes aborted with no data words. A frame that finds no free descriptor is framed but not stored, and the gap rule returns it. Both pulse ``wr_overflow``.
- Data words are written as they arrive and the descriptor in the clock after the close, from registers, so a frame's words always precede its descriptor. The descriptor pointer that the read side follows steps in that clock, a clock behind the write side's own pointer.
- The pair write pointer steps when the odd word of a pair is written, or at the close of an odd frame, whose last pair the pad word completes. The two never fall in one clock, so the pointer steps at most once per clock.
- An IDLE frame only matters when no later header follows it. The newest IDLE waits in a register and is written when the reader has popped every descriptor. A TU or TABLE header drops it. Without this rule a host that sends IDLE frames while the core is stalled would fill the descriptors.
- The write pointers, the descriptors and the waiting IDLE are outside the receive reset. A receive reset commits the open frame as aborted on its first clock, and nothing is written twice. The reset reaches the framer from a flop on rx_clk, so the commit is taken whole in one clock.

The free count is kept in pairs and taken from a count of pairs begun, which steps on every even word. A pad word therefore uses room from its frame's last word on, and a frame of ``n`` words needs ``ceil(n / 2)`` free pairs. The open compares twice the free pairs with ``wr_open_words``, which is the same test without an adder. The free counts are registered and use a read pointer a few clocks old, so they never overstate the room.

The room is exact. The RAMs hold 2,048 pairs and 512 descriptors, and a pair is released to the write side when the read side's RAM register takes it. With the reader stalled, the two read stages hold two more pairs, so 2,050 pairs are taken before a frame finds no room.

Capacity
~~~~~~~~

Padding costs at most one word per frame and leaves the store large enough for the host's credit window. A TU of ``N`` coefficients brings ``ceil(N / 3)`` data words and takes at most ``ceil(N / 3) + 1 <= (N + 5) / 3`` words in the store. The host charges ``N + 16`` slots for it, which is ``(N + 16) / 3`` words. A TABLE brings 111 words, takes 112 and is charged 348 slots (116 words). IDLE frames take no data words. The window of 12,288 slots is therefore never more than 12,288 / 3 = 4,096 store words, and at most 384 frames against 512 descriptors.

Read side
~~~~~~~~~

The read side is first-word-fall-through. Pairs pass the block RAM read register and one fabric register, so ``dw_data`` and ``dw_two`` come from flops and a pair can be popped on every clock. Descriptors pass one more fabric register, in which the length is rebuilt. ``dw_valid`` and ``fr_valid`` are ANDs of flops.

Each descriptor that the synchronized write pointer shows is stamped with the lane_clk time ``rd_now`` and its type and seq are run through the gap rule of the specification, one descriptor per clock in commit order. ``fr_time`` gives the head frame's stamp, which the core records as its admission time, and ``rd_expected`` is ``E`` over every committed frame, which STATUS reports. ``rd_expected`` is 0 after a core reset. A descriptor reaches the head reader only after its stamp is written, one lane clock later than the write pointer alone would allow.

``dw_valid`` shows only pairs of the head frame. ``dw_two`` is low only on the last pair of an odd frame, and bits 95:48 of that pair are not defined. ``fr_pop`` may come in the clock of the last ``dw_pop`` or later. If the reader pops a descriptor before reading all of its pairs, the rest are dropped one per clock, and ``fr_valid`` stays low until they are gone.

Resets
~~~~~~

A core reset (``rd_rst``, the lane_clk core reset) empties the store through a request and acknowledge pair. ``rd_rst`` sets a request on lane_clk that stays up until the write side has seen it, so a reset taken while rx_clk is stopped still reaches the write pointers when the clock returns. The write side is held while it sees the request, and it drops a frame that is open then, with its pad state. The read side is held while ``rd_rst``, the request or the synchronized write-side reset is up, so it refuses pops until the write side has left its reset. Frames that arrive while the write side is held are lost, which the specification accepts for a core reset. The read side ignores pops while its valids are low, also in its first clock after a reset.

.. list-table:: Crossings
   :header-rows: 1

   * - Signal
     - From, to
     - Form
   * - committed descriptor pointer
     - rx_clk, lane_clk
     - Gray, ``cdc_sync``
   * - pair write pointer
     - rx_clk, lane_clk
     - Gray, ``cdc_sync``, one pair per step
   * - descriptor pop pointer
     - lane_clk, rx_clk
     - Gray, ``cdc_sync``
   * - pair read pointer
     - lane_clk, rx_clk
     - Gray, ``cdc_sync``, one pair per step
   * - reset request, acknowledge
     - both ways
     - ``cdc_sync``

The pair write pointer counts pairs written, not committed pairs, and the last pair of an odd frame counts only from its close. The read side may prefetch a pair of a frame that is not yet committed. This is safe because every word written belongs to a frame that will be committed, if only as aborted.

Transmitter
-----------

After its reset, and after every ``train_request``, the transmitter sends the training pattern, word ``k`` carrying ``T[k mod 8]`` on every pair. The word index runs on through a reset, and only ``train_rst`` sets it back to 0, so the pattern stays in sequence across a soft transmit reset.

- A reset with ``train_rst`` (the board reset or a loss of PLL_TX lock) and every ``train_request`` start a full training. The transmitter leaves it on the first ``return_aligned`` pulse after at least 2,048 training words. Earlier pulses are ignored, which also covers the false pulse that ``cdc_pulse`` can give after a reset. A ``train_request`` during training starts the count again.
- A reset without ``train_rst`` (the soft transmit reset) starts a relock. The host's receiver keeps its alignment, because the output gearing is not reset, so 64 training words after the reset are enough for it to find slot 0, and no ``return_aligned`` is awaited. A soft reset during a full training leaves it a full training.

``train_rst`` must be asserted only within ``rst``. The top level takes it from a reset synchronizer of its own on the board reset and PLL_TX lock loss, and tying it to ``rst`` gives the earlier behaviour, a full training after every reset.

Every start of training holds ``txq_reset`` for 8 clocks. This output must drive the read-side reset of the transmit queue, so that a frame cut by training is sent again whole from its first word by the packer.

After training the words are counted in periods of 256, the first word after training being slot 0.

.. list-table::
   :header-rows: 1

   * - Slot
     - Word
   * - 0
     - S0
   * - 1
     - S1 with its CRC-16 over S0 and S1[47:16]
   * - 2 to 255
     - the queue head if the queue is not empty, else a fill word of zeros
   * - 254
     - also takes the STATUS fields for the next period

The fields are taken on one clock in slot 254, or on every clock while training, so S0 and S1 of a pair describe the same moment. ``frame_sent`` pulses in the clock whose output word is the last word of a frame. A fill word inside a frame pulses ``underrun``. The packer writes each frame into the queue on tx_clk at one word a clock, so this should not happen.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Resource
     - Requests
     - Outcome
   * - store descriptor port
     - close of a frame and commit of the waiting IDLE
     - never together, the IDLE waits for no open frame
   * - store frame state
     - close of frame A and open of frame B on one clock
     - A closes first. Its descriptor is counted before B's room check.
   * - waiting IDLE
     - a new IDLE, or a TU or TABLE header
     - the new IDLE replaces it, a header drops it
   * - store read side
     - ``fr_pop`` and ``dw_pop`` on one clock
     - the pair is taken, then the descriptor
   * - store read side
     - ``fr_pop`` with pairs left
     - the pairs are dropped before the next descriptor shows
   * - store pair write pointer
     - the close of an odd frame and the open of the next on one clock
     - the pad is counted before the room check, because the free count already holds it
   * - frame in progress
     - loss of alignment or receive reset before the last word
     - committed aborted with the words it has
   * - frame in progress
     - loss of alignment in its commit clock
     - committed with its CRC result, the loss applies after
   * - aligner restart
     - ``link_fault`` and a framer loss on one clock, or one after the other
     - one restart and one count step
   * - framer
     - a good header during the receive reset
     - not accepted, nothing opens
   * - framer
     - a good header in the two clocks between a loss and the aligner restart
     - accepted, then cut and committed aborted
   * - transmit output
     - STATUS slot and a waiting RESULT word
     - STATUS goes out, the word waits
   * - transmit output
     - ``train_request`` with a frame half sent
     - training starts at once, the queue is reset and the frame is sent again after training
   * - transmitter
     - ``return_aligned`` in the first 2,048 training words
     - ignored
   * - transmitter
     - soft transmit reset during a full training
     - the training stays a full one
   * - transmitter
     - ``return_aligned`` during a relock
     - ignored, the relock ends by its count

Ports
-----

.. list-table:: ``rx_link`` (rx_clk)
   :header-rows: 1

   * - Signal
     - Dir
     - Width
     - Meaning
   * - ``rst``
     - in
     - 1
     - receive domain reset, synchronous
   * - ``rx_nibble``
     - in
     - 48
     - pair ``i`` in bits ``[4i+3:4i]``, bit ``4i`` earliest
   * - ``delay_loadn``, ``delay_move``, ``delay_direction``
     - out
     - 12 each
     - DELAYF controls per pair, registered
   * - ``link_fault``
     - in
     - 1
     - pulse, a gap above the limit, forces a retrain
   * - ``store_*``
     - out
     - 
     - to the store's ``wr_*`` inputs of the same meaning
   * - ``train_request``, ``return_aligned``
     - out
     - 1 each
     - LINKCTL pulses, for ``cdc_pulse`` to tx_clk
   * - ``aligned``
     - out
     - 1
     - receive aligned
   * - ``retrain_count``
     - out
     - 10
     - losses and receive resets, modulo 1,024
   * - ``header_error``, ``payload_error``, ``alignment_lost``
     - out
     - 1 each
     - event pulses for the counters
   * - ``activity``
     - out
     - 1
     - rx_clk / 16, never reset

.. list-table:: ``tu_store`` write side (rx_clk)
   :header-rows: 1

   * - Signal
     - Dir
     - Width
     - Meaning
   * - ``wr_open``, ``wr_open_words``
     - in
     - 1, 9
     - a TU or TABLE header passed, with the words it brings
   * - ``wr_we``, ``wr_data``
     - in
     - 1, 48
     - data word
   * - ``wr_close``, ``wr_abort``
     - in
     - 1, 1
     - commit the open frame, aborted or not
   * - ``wr_h0``, ``wr_h1``, ``wr_h2``
     - in
     - 32, 48, 32
     - H0[31:0], H1 and H2[47:16] of the frame being closed
   * - ``wr_idle``, ``wr_idle_seq``
     - in
     - 1, 16
     - an IDLE header passed
   * - ``wr_overflow``
     - out
     - 1
     - pulse, a frame found no room

The read side runs on lane_clk.

.. list-table:: ``tu_store`` read side (lane_clk)
   :header-rows: 1

   * - Signal
     - Dir
     - Width
     - Meaning
   * - ``rd_clk``, ``rd_rst``
     - in
     - 1, 1
     - lane_clk and the core reset on it, synchronous
   * - ``fr_valid``, ``fr_pop``
     - out, in
     - 1, 1
     - head frame descriptor shown, taken
   * - ``fr_h0``, ``fr_h1``, ``fr_h2``
     - out
     - 48, 48, 32
     - H0 with the length rebuilt, H1, H2[47:16]
   * - ``fr_abort``, ``fr_nwords``
     - out
     - 1, 9
     - frame aborted, data words it brought
   * - ``dw_valid``, ``dw_pop``
     - out, in
     - 1, 1
     - a pair of the head frame shown, taken
   * - ``dw_data``
     - out
     - 96
     - ``{word 2k+1, word 2k}``, bits 47:0 the earlier word
   * - ``dw_two``
     - out
     - 1
     - bits 95:48 belong to the frame

.. list-table:: ``tx_link`` (tx_clk)
   :header-rows: 1

   * - Signal
     - Dir
     - Width
     - Meaning
   * - ``rst``
     - in
     - 1
     - every transmit domain reset
   * - ``train_rst``
     - in
     - 1
     - board reset or PLL_TX lock loss, within ``rst``: a full training follows
   * - ``txq_rdata``, ``txq_rempty``, ``txq_re``
     - in, in, out
     - 49, 1, 1
     - transmit queue read side, ``{last, word}``
   * - ``txq_reset``
     - out
     - 1
     - read-side reset of the queue, ``rst`` or a training start
   * - ``train_request``, ``return_aligned``
     - in
     - 1 each
     - pulses from the receiver
   * - ``retired``, ``fault_point``, ``tag0``, ``tag1``, ``state0``, ``state1``, ``expected``
     - in
     - 16, 16, 8, 8, 2, 2, 16
     - core STATUS fields in tx_clk
   * - ``rx_aligned``, ``rx_clock_present``, ``retrain_count``
     - in
     - 1, 1, 10
     - receive STATUS fields in tx_clk
   * - ``tx_word``
     - out
     - 48
     - registered, to ``tx_phy``
   * - ``frame_sent``, ``training``, ``underrun``
     - out
     - 1 each
     - pulses and state for the core and the counters

Verification
------------

The link testbench drives ``rx_link``, ``tu_store``, the transmit queue and ``tx_link`` together from C++, with rx_clk and tx_clk at 150 MHz and the store's read side at 90 MHz. The packer model fills the queue on tx_clk. The host side turns words into bit streams per pair with its own skew of 0 to 10 bits, a phase of 0 to 1,667 ps and the DELAYF taps of the receiver at 25 ps each, and samples within 150 ps of a transition read at random. Frames are built and their CRCs computed in the testbench from the specification, and the testbench's CRCs are checked against the model's vectors. A second testbench sends training and six TUs through ``rx_phy`` and the ECP5 primitive models, with pair skews up to 11.2 ns.

.. list-table::
   :header-rows: 1

   * - Area
     - Checked
   * - CRC
     - ``crc_pkg`` slot, word and data-word forms against the model's vectors and the testbench
   * - alignment
     - six skew patterns, alignment time, every pair within 250 ps of its eye centre, no loss from training before the first header
   * - framing
     - every TU size from 1 to 1,024 coefficients, TABLE, IDLE, LINKCTL, spaced and back to back, with exact descriptor and data contents
   * - errors
     - payload, lo and hi CRC slot flips (aborted), a fill slot flip (not aborted), header CRC, wrong length and reserved type (not stored)
   * - losses
     - four failed headers, hunting with a good header as the 2,048th word and without, stray words, 63 and 64 training words and the relock on the same taps after them, a hunt ended by training after a spoiled LINKCTL copy, the host's return training blocks with a spoiled copy (one relock, no sweep), ``link_fault`` with a frame open, host training in a frame, a frame cut in its header
   * - store
     - receive reset with five committed frames and one open and a pair read in the first clock after it, data space and descriptor overflow, room with padding filled to the last pair, core reset, core reset while rx_clk is stopped, core reset with both sides inside a frame at an even and an odd word, pops in every clock after each core reset, the IDLE rule
   * - store pairs
     - pair contents and ``dw_two`` on frames of random size, early ``fr_pop`` after 0 to 5 words with ``fr_pop`` in the clock of the last ``dw_pop`` or after it, a pair per clock from a full store
   * - transmitter
     - training length, early and late ``return_aligned``, STATUS positions, fields and CRC, RESULT order across STATUS slots, ``frame_sent``, fill, LINKCTL training request with the queue reset and the frame sent again, a soft transmit reset in mid-frame with the pattern in sequence through it, a relock of at most 64 words after it without ``return_aligned`` and the cut frame sent again whole

Each run must end with ``N passed, 0 failed``. ``make link-sim`` also runs the testbench with three planted faults of its own (a wrong header CRC, a wrong payload CRC, STATUS expected one slot late) and the PHY testbench with one pair inverted, and requires each of these to fail.

``make link-lint`` runs Verilator with ``-Wall`` on each unit and on the testbench top, ``read_slang`` on each unit and Icarus 13 on the sources.

``make link-ooc`` places and routes each unit out of context on the 85k device at speed grade 8. ``rx_link`` and ``tx_link`` are timed at 200 MHz. ``make store-ooc``, which ``link-ooc`` runs first, times the store with rx_clk at 200 MHz and rd_clk at 120 MHz, a third above lane_clk, and fails when either clock misses on any seed.
