sangay-rdoq specification
=========================

sangay-rdoq performs the rate-distortion-optimized quantization (RDOQ) of VVC transform units (TUs) for a host encoder. The host sends TUs and per-slice rate tables over a 12-pair LVDS link, six RDOQ lanes choose the levels, and the results return in input order over a matching link. The C++ model in ``model/`` implements this document and is the reference for every output bit. Where this document and the model disagree, that is a defect in one of them and is recorded in the known issues until fixed.

We refer to ITU-T H.266 (VVC) by clause for the residual coding syntax that the rate estimates follow. Only the parts restated here are normative for this design.

Link
----

Physical layer
~~~~~~~~~~~~~~

Each direction has 12 data pairs and a forwarded clock pair at 600 Mb/s DDR on a 300 MHz edge clock. The 4:1 gearing gives a 150 MHz word clock and a 48-bit link word per word clock.

- Pair ``i`` (0 to 11) carries bits ``[4i+3:4i]`` of the word. Bit ``4i`` is the first bit on the wire.
- Frames and payloads are built from 16-bit slots. Slot ``j`` of a payload lies in payload word ``j / 3`` at bits ``[16(j mod 3)+15 : 16(j mod 3)]``, so the first slot of a word is in its low bits.
- CRCs are computed over 48-bit words or 16-bit slots taken most significant bit first.

Training
~~~~~~~~

The training pattern repeats every 8 words. Word ``k`` of the period carries the nibble ``T[k]`` on every pair, with ``T = {5, 9, A, 4, 6, D, 4, 7}`` (hexadecimal). The 32-bit sequence seen on one pair has 32 distinct rotations, with at least 14 bits between any two, so a receiver finds the bit slip, the nibble phase and the word index from any 32 consecutive bits. A training word never carries the frame sync value in bits ``[47:32]``.

The receiver of either direction aligns as follows.

1. It sweeps every pair's input delay across its range and records, per tap setting, whether 32 consecutive words match the pattern at some rotation. It then sets each pair to the middle of its widest passing window.
2. It finds each pair's bit rotation (0 to 3) and word index (0 to 7) and delays each pair by whole nibbles so that all pairs show the same word index together. Skew of up to three words between pairs is absorbed.
3. It reports alignment and waits for the first valid frame header.

On the host-to-board link, the board's receiver runs this procedure after its own reset and after any loss of alignment or of the link clock, while STATUS reports it as not aligned. The host sends the training pattern from the moment STATUS reports the receiver not aligned until STATUS reports it aligned, and at least 2,048 words in all. After a loss by the training rule (Errors and aborts) the receiver keeps its input delays and repeats steps 2 and 3 only, which takes at most 256 words. It sweeps again only if that fails.

On the board-to-host link, the board sends the training pattern after every reset of its transmit domain and after every LINKCTL frame with the training request set. The pattern runs on in sequence through a transmit reset. There are two kinds of training:

- Relock. A soft transmit reset while PLL_TX stays locked leaves the output gearing running, so the host's receiver keeps its bit and word alignment. The board sends the pattern during the reset and for 64 words after it, and then continues with slot 0 of a STATUS period without waiting for a LINKCTL. With the reset of 64 ctl clocks from the register map (192 words) a relock lasts at most 260 words (1.73 us).
- Full training. After the board reset, a loss of PLL_TX lock or a LINKCTL frame with the training request, the board sends at least 2,048 training words and then continues until a LINKCTL frame with the return-aligned flag arrives after the 2,048th training word. A LINKCTL frame that arrives earlier is ignored. A soft transmit reset during a full training does not shorten it.

Results are held in the reorder memory while the return link trains. The host treats more than 512 training words in a row as a full training, and it carries on as before during a relock. In a full training the host sees no STATUS, so it cannot tell whether the board's receiver is aligned. It then follows the return training rule:

1. It starts no frame (a frame already begun is finished) and sends the training pattern in blocks of 2,048 words.
2. After each block, and only when its own receiver has aligned to the current training, it sends one LINKCTL frame with return-aligned, followed by 64 zero words.
3. It starts the next block if the return link is still training, and repeats until the training stops.

The host takes up this rule no later than 1,024 words after the training begins. The zero words after a copy give the host time to see the return link leave training before it sends more training words, which the board's receiver would count against its alignment after the good header of the copy. The rule works because the board's receiver treats training words as follows (Errors and aborts). A receiver that has seen a good header since it aligned loses its alignment 64 words into the first block and locks again on its input delays within 256 words, so it is aligned long before the end of the block. A receiver that has not seen a good header does not count training words, and a LINKCTL copy with a failed header costs it nothing, because eight training words in sequence end its hunt. The budget is under Retrain and resume.

Host frames
~~~~~~~~~~~

Every host frame starts with three header words. A payload of ``length`` words may follow.

.. list-table:: Header word H0
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 47:32
     - sync
     - ``16'h5A3C``
   * - 31:28
     - type
     - 1 TU, 2 TABLE, 3 IDLE, 4 LINKCTL, others reserved
   * - 27:16
     - length
     - payload words
   * - 15:0
     - seq
     - sequence number (TU and TABLE), host's next sequence number (IDLE), zero (LINKCTL)

.. list-table:: Header words H1 and H2 of a TU frame
   :header-rows: 1

   * - Word
     - Bits
     - Field
     - Range
   * - H1
     - 47:40
     - tag, the table tag whose rates the TU uses
     - 0 to 255
   * - H1
     - 39:37
     - log2 width ``log2W``
     - 2 to 6
   * - H1
     - 36:34
     - log2 height ``log2H``
     - 2 to 6
   * - H1
     - 33:31
     - log2 coded width ``log2Cw``
     - 2 to 5
   * - H1
     - 30:28
     - log2 coded height ``log2Ch``
     - 2 to 5
   * - H1
     - 27:26
     - component (0 Y, 1 Cb, 2 Cr)
     - 0 to 2
   * - H1
     - 25:20
     - QP
     - 0 to 63
   * - H1
     - 19:4
     - qscale, the quantizer scale
     - 0 to 65535
   * - H1
     - 3:0
     - reserved
     - 0
   * - H2
     - 47:24
     - lambda
     - 0 to 2\ :sup:`24`-1
   * - H2
     - 23:16
     - reserved
     - 0
   * - H2
     - 15:0
     - header CRC
     -

The coded width and height are the standard's ``log2ZoTbWidth`` and ``log2ZoTbHeight`` (H.266 clause 7.3.11.11). So ``log2Cw`` equals ``min(log2W, 5)``, except that it is 4 for a luma TU with subblock transform (SBT) where ``log2W`` is 5 and ``log2H`` is below 6. The same rule holds for the height. One SBT flag covers both dimensions, so a 32x32 luma TU is coded 32x32 or 16x16, never 32x16. An explicit-MTS TU is sent with its full coded region, zeros included. The board checks these rules and returns any TU that breaks them, has a field outside its range or has a reserved bit set, as aborted with status ``ABORT_HEADER``. Reserved bits of TABLE, IDLE and LINKCTL frames and the padding slots are ignored.

A TU payload carries ``N = Cw * Ch`` coefficients, where ``Cw = 1 << log2Cw`` and ``Ch = 1 << log2Ch``. They are signed 16-bit values in raster order of the coded region (slot ``y * Cw + x``). Two slots follow with the payload CRC, low half first, and zero slots fill the last word, so ``length = ceil((N + 2) / 3)``. A 64-wide TU therefore sends only its coded 32-wide region.

A TABLE frame has ``H1[47:40]`` the tag, ``H1[39]`` the bank (0 or 1) and zeros elsewhere in H1 and in ``H2[47:16]``. Its payload is the 332 rate slots of the table layout below, then the CRC, and its length is 112.

An IDLE frame has length 0 and carries the host's next sequence number, so that a gap is seen without further traffic. A LINKCTL frame has length 0. ``H1[47]`` requests return-link training and ``H1[46]`` reports that the host's receiver is aligned. Neither frame has a payload CRC. Between frames the host sends IDLE frames or all-zero words. While any frame is in flight it sends IDLE frames only, so that a gap left by lost frames is seen even when the host has no credits left.

The header CRC is CRC-16 with polynomial ``0x1021``, initial value ``0xFFFF``, no reflection and no final inversion, over ``H0``, ``H1`` and ``H2[47:16]`` (128 bits). The payload CRC is CRC-32 with polynomial ``0x04C11DB7``, initial value ``0xFFFFFFFF``, no reflection and no final inversion, over the data slots only (coefficients or rates). These are given as test vectors in ``tests/cases/crc``.

The receiver takes a word as the start of a frame when bits ``[47:32]`` hold the sync value and the header CRC is good. A header whose CRC fails is dropped, and the receiver hunts word by word for the next good header. A header with a good CRC but a length above 344, or a length that does not match its type and sizes, is treated as a failed header.

Sequence numbers and gaps
~~~~~~~~~~~~~~~~~~~~~~~~~

TU and TABLE frames carry consecutive 16-bit sequence numbers that wrap modulo 65,536. Every number that the host uses is answered by exactly one RESULT record, in order. The board keeps the next expected number ``E``, which is 0 after a core reset.

- A frame with sequence number ``S = E`` is admitted and ``E`` becomes ``S + 1``. ``E`` advances when a frame is committed to the TU store, whole or as an aborted header.
- If the gap ``g = (S - E) mod 65536`` is 1 to 512, the board returns ``g`` records with status ``ABORT_LINK`` for ``E`` to ``S - 1``, then admits ``S``.
- If the gap is larger, the header is taken as a link fault. The frame is dropped and the receiver retrains.
- An IDLE frame applies the same rule with its next number, without admitting anything, unless a later IDLE, TU or TABLE header arrives before the TU store has drained, whose own number then applies.

The host never reuses a sequence number after a fault. After retraining it continues with its next unused number. The numbers that were lost return as aborted, and a TU that is sent again gets a new number. So after a fault at any point, host and board agree on ``E`` as soon as the next TU, TABLE or IDLE header arrives.

Credits
~~~~~~~

The host keeps its own record of what each frame in flight costs and never has more than ``W = 12,288`` credit units or 512 frames in flight. A TU costs ``N + 16`` units and a TABLE costs 348. A frame is in flight from its first word until an intact RESULT frame with its own or a later sequence number arrives, or STATUS reports a retired sequence number at or past its own, whichever comes first. Credits never depend on the board having seen a frame, so a frame lost on the link is freed by the aborted record that the gap rule returns for it.

Because the smallest frame costs 32 units, the unit limit allows at most 384 frames, so the frame limit never binds for a host that keeps the unit limit. It bounds the reorder records and the gap rule all the same. One unit is one 16-bit slot. The fixed charge of 16 covers the three header words that the TU store keeps with each frame and the padding of its last word, so the TU store (4,096 words of 48 bits) and the reorder memory (12,288 slots) each hold the whole window. The window size is derived under Rates and latency.

Lost results
~~~~~~~~~~~~

A RESULT frame can be corrupted on the return link. The board never sends a record twice, because retired counts a RESULT frame as soon as its last word has been sent. The host takes the record of a number as lost when it holds no intact RESULT frame for the number and either a RESULT frame with a later number arrives intact or STATUS reports retired at or past the number. A frame that fails its CRC or its padding check is not intact, and its fields are not used.

The host sends a TU whose record was lost again as a new TU, with its next unused sequence number, and charges it in full. A TABLE whose record was lost counts as TABLE_FAIL for the TUs that name its tag. For the tag rule the TABLE counts as not answered, so its bank may hold its tag, until a later TABLE into the same bank comes back TABLE_OK. The host sends the TABLE again under a new number and a new tag.

This needs no other change. The lost number's credits are freed by retired like any other. The new number is admitted by the gap rule like any TU, and its record comes back in its own place in the input order, so the order of the other records is kept. A RESULT frame that is cut by return training or by a transmit reset is not lost, because the packer sends it again whole before any later frame and retired does not reach it before then.

Board frames
~~~~~~~~~~~~

The board sends RESULT frames and fill words, with STATUS words in fixed slots. A fill word is all zeros.

.. list-table:: RESULT header
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - R0
     - 47:32
     - sync ``16'h5A3C``
   * - R0
     - 31:30
     - type, ``2'b10``
   * - R0
     - 29:26
     - status
   * - R0
     - 25:24
     - ``log2Cw - 2``
   * - R0
     - 23:22
     - ``log2Ch - 2``
   * - R0
     - 21:17
     - last position x
   * - R0
     - 16
     - reserved, 0
   * - R0
     - 15:0
     - seq
   * - R1
     - 47:43
     - last position y
   * - R1
     - 42:32
     - bins, the context-coded bins spent
   * - R1
     - 31:30
     - reserved, 0
   * - R1
     - 29:0
     - bits, in units of 1/4096 bit
   * - R2
     - 47:0
     - distortion

.. list-table:: Result status
   :header-rows: 1

   * - Code
     - Name
     - Meaning
   * - 0
     - OK
     - levels follow
   * - 1
     - OK_EMPTY
     - no coefficient quantizes to a nonzero level; no levels follow
   * - 2
     - ABORT_LINK
     - payload CRC error, alignment or clock lost during the payload, or a sequence gap
   * - 3
     - ABORT_TABLE
     - no valid bank holds the TU's tag
   * - 4
     - ABORT_LANE
     - the lane was reset while it held the TU
   * - 5
     - ABORT_HEADER
     - a header field is out of range or breaks the coded-size rule
   * - 6
     - TABLE_OK
     - a TABLE frame was loaded into its bank
   * - 7
     - TABLE_FAIL
     - a TABLE frame failed its payload CRC, was cut by a receive fault or had its bank write cut by a lane reset, and its bank is left empty

For status OK the payload holds the ``N`` signed levels in raster order of the coded region, then the coded-subblock flags, then the CRC in two slots (low half first), then zero slots to fill the word. The flags take no slot when the coded region is one subblock, and ``ceil(S / 16)`` slots otherwise, where ``S = N / 16``. Flag ``b`` of flag slot ``s`` belongs to subblock ``16s + b`` in raster order of the subblock grid. For OK_EMPTY, R2 carries the distortion. For every other status the payload holds only the CRC, in one word, and the fields of R0 to R2 other than sync, type, status and seq (and the distortion of OK_EMPTY) are zero. The CRC is the CRC-32 above, over R0, R1 and R2 as 48-bit words followed by the data slots.

STATUS
~~~~~~

After the return link leaves training, its words are counted in periods of 256. Words 0 and 1 of every period are STATUS words S0 and S1, and RESULT frames and fill words use the other 254. A RESULT frame continues across the STATUS slots. At 150 M words/s a STATUS pair goes out every 1.707 us. The period is that long because content in which every TU returns levels needs nearly all of the return link (Credit window). STATUS has its own CRC, so a RESULT can never be taken for STATUS or the reverse.

.. list-table:: STATUS words
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - S0
     - 47:32
     - retired, the newest sequence number whose RESULT frame has been sent in full (``16'hFFFF`` after a core reset)
   * - S0
     - 31:16
     - fault point, the last sequence number admitted whole before the latest receive fault (alignment or clock lost; a soft receive reset is not one)
   * - S0
     - 15:8
     - bank 0 tag
   * - S0
     - 7:0
     - bank 1 tag
   * - S1
     - 47:46
     - bank 0 state
   * - S1
     - 45:44
     - bank 1 state
   * - S1
     - 43
     - receive aligned
   * - S1
     - 42
     - receive clock present
   * - S1
     - 41:32
     - retrain count, modulo 1,024
   * - S1
     - 31:16
     - ``E``, the next expected sequence number
   * - S1
     - 15:0
     - CRC-16 as for host headers, over S0 and ``S1[47:16]``

Bank states are 0 empty, 1 loading, 2 valid and named by at least one admitted TU that has not finished its scan, and 3 valid and not named.

Rate tables
-----------

A table set holds the rates, in units of 1/4096 bit, of bins 0 and 1 for every context that the lane uses. Each rate is a 16-bit unsigned value. The contexts follow the residual coding of H.266 clauses 9.3.4.2.4 to 9.3.4.2.9, with only the quantizer state 0 contexts because dependent quantization is not used. The table has 166 contexts, and context ``i`` occupies slot ``2i`` (bin 0) and slot ``2i + 1`` (bin 1) of the TABLE payload.

.. list-table:: Table layout
   :header-rows: 1

   * - Contexts
     - Syntax element
     - Count
   * - 0 to 11
     - ``sig_coeff_flag``, luma
     - 12
   * - 12 to 19
     - ``sig_coeff_flag``, chroma
     - 8
   * - 20 to 51
     - ``abs_level_gtx_flag[0]`` (gt1), luma 20 to 40 and chroma 41 to 51
     - 32
   * - 52 to 83
     - ``par_level_flag``, same split
     - 32
   * - 84 to 115
     - ``abs_level_gtx_flag[1]`` (gt3), same split
     - 32
   * - 116 to 138
     - ``last_sig_coeff_x_prefix``, luma 116 to 135 and chroma 136 to 138
     - 23
   * - 139 to 161
     - ``last_sig_coeff_y_prefix``, luma 139 to 158 and chroma 159 to 161
     - 23
   * - 162 to 165
     - ``sb_coded_flag``, luma 162 and 163, chroma 164 and 165
     - 4

There are two banks, each labelled with the tag that it holds. A TABLE frame names its bank. The loader checks the payload CRC, waits until every TU dispatched with the bank has finished its scan (including a TU loaded into a lane's coefficient half that the lane has not started), writes the set into that bank of every lane's copy, and then marks the bank valid with the new tag. A TABLE whose payload failed its CRC or was cut by a receive fault returns TABLE_FAIL and leaves its bank empty. A TU is dispatched with the bank whose valid tag equals its own, and with bank 0 if both hold it. If neither bank holds the tag when the TU reaches the dispatcher, the TU returns ``ABORT_TABLE``. Rates never change during a TU.

The host reuses a bank only when the retired sequence number has reached the last TU that it sent naming the bank's tag. Then no TU in flight can name the bank, and the loader's wait is never taken. The wait protects against a host that breaks the rule, at the cost of holding later frames behind the TABLE.

A TABLE frame never carries a tag that either bank may still hold. The host counts as held by a bank the tag of the last TABLE into it whose record came back TABLE_OK, and the tag of every later TABLE into it whose record has not come back. A TU names the tag of the newest TABLE sent into one of the banks, and never the tag of a TABLE whose record came back TABLE_FAIL or ABORT_LINK until that tag is loaded again.

RDOQ
----

This section defines every output for one TU with status OK or OK_EMPTY. All arithmetic is on integers without overflow at the stated widths, and the implementation may use any order of operations that gives the same values.

Scan
~~~~

The coded region is divided into 4x4 subblocks, a ``Cw/4`` by ``Ch/4`` grid. Subblocks are ordered by the up-right diagonal scan of that grid and positions within a subblock by the up-right diagonal scan of a 4x4 block (H.266 clause 6.5.3). Scan position ``n = 16i + k`` is position ``k`` of subblock ``i``. The lane processes positions from ``N - 1`` down to 0. Coordinates ``(x, y)`` are those of the coded region, and ``d = x + y``.

Quantizer
~~~~~~~~~

For a coefficient ``c``:

- ``a = |c|`` (0 to 32,768) and ``s = a * qscale`` (32 bits, unsigned).
- ``qbits = 19 + floor(QP / 6) - ((log2W + log2H) >> 1)``, which lies in 13 to 27.
- The rounded level is ``q = min((s + 2^(qbits-1)) >> qbits, 32767)``.
- For a level ``L``, the scaled error is ``e(L) = clamp((s - L * 2^qbits) >> (qbits - 8), -(2^19 - 1), 2^19 - 1)``, where ``>>`` is an arithmetic shift of the signed difference. The distortion is ``D(L) = e(L)^2``, below 2\ :sup:`38`.

The initial last position ``L0`` is the highest scan position with ``q != 0``. If there is none, the TU returns OK_EMPTY with distortion ``sum D(0)`` over the region and every other field zero.

Candidates
~~~~~~~~~~

- At ``n = L0`` the candidates are ``q``, and ``q - 1`` if ``q >= 2``. Level 0 is never offered at ``L0``.
- Below ``L0``, a position with ``q = 0`` has the single candidate 0, with ``q = 1`` the candidates 1 and 0, with ``q = 2`` the candidates 2, 1 and 0, and with ``q >= 3`` the candidates ``q`` and ``q - 1``.
- Positions above ``L0`` take level 0 and no cost.

The candidate with the smallest cost ``J = 256 * D(L) + lambda * r(L)`` is chosen. On a tie the smaller level wins. ``J`` fits in 48 bits.

Template
~~~~~~~~

For position ``(x, y)`` the template is the set of positions ``(x+1, y)``, ``(x+2, y)``, ``(x, y+1)``, ``(x, y+2)`` and ``(x+1, y+1)`` that lie inside the coded region. Each holds the level already decided for it, which is 0 above ``L0`` and in a subblock that has been zeroed. Then:

- ``sumAbs1`` is the sum over the template of ``min(L, 4 + (L & 1))``, the standard's ``AbsLevelPass1``.
- ``numSig`` is the number of nonzero levels in the template.
- ``sumAbs`` is the sum of the levels in the template.

Contexts and Rice parameters
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These follow H.266 clauses 9.3.4.2.8 and 9.3.4.2.9 for quantizer state 0, and clause 9.3.3.2 for the Rice parameter.

- Significance context: ``min((sumAbs1 + 1) >> 1, 3)`` plus 8 if ``d < 2`` or 4 if ``d < 5`` for luma, or plus 12, and 4 more if ``d < 2``, for chroma.
- Level context offset ``g``: 0 at ``n = L0``. Elsewhere, ``1 + min(sumAbs1 - numSig, 4)`` plus 15 if ``d = 0``, 10 if ``d < 3`` or 5 if ``d < 10`` for luma, and plus 5 if ``d = 0`` for chroma. Chroma adds 21 to ``g``. The gt1 context is ``20 + g``, the parity context ``52 + g`` and the gt3 context ``84 + g``.
- ``RICE = {0,0,0,0,0,0,0, 1,1,1,1,1,1,1, 2,2,2,2,2,2,2,2,2,2,2,2,2,2, 3,3,3,3}``.
- ``kRem = RICE[clamp(sumAbs - 20, 0, 31)]`` for the remainder in regular mode, and ``kByp = RICE[min(sumAbs, 31)]`` for bypass mode.

Remainder length
~~~~~~~~~~~~~~~~

``BITS(v, k)`` is the number of bypass bins that code the value ``v`` with Rice parameter ``k``, following the ``abs_remainder`` binarization of H.266 clause 9.3.3.11 with a prefix cut-off of 5, a dynamic range of 15 bits and a longest prefix extension of 12.

- If ``v < 5 << k``, then ``BITS = (v >> k) + 1 + k``.
- Otherwise let ``u = (v >> k) - 5``. If ``u >= 4095``, then ``BITS = 32``. Otherwise let ``p`` be the smallest integer with ``u <= (2 << p) - 2``, and ``BITS = 2p + 6 + k``.

Budget and modes
~~~~~~~~~~~~~~~~

The budget of context-coded bins is ``B0 = (7 * N) >> 2``, 28/16 of a bin per coefficient of the coded region, as ``remCcbs`` in H.266 clause 7.3.11.11. A 32x16 SBT luma TU (coded 16x16) allows 448 bins. The remaining budget ``rem`` starts at ``B0`` at ``L0``. A position is costed in regular mode if ``rem >= 4`` when it is reached, and in bypass mode otherwise.

The significance flag is inferred, and costs neither rate nor bin, at ``n = L0``. It is also inferred at position ``k = 0`` of a middle subblock (neither subblock 0 nor the subblock of ``L0``) when every level already chosen in that subblock is 0. In that case candidate 0 has ``r = 0`` in either mode, because choosing it leaves the subblock uncoded.

Rates
~~~~~

With ``T[i][b]`` the table rate and ``sig``, ``gt1``, ``par``, ``gt3`` the contexts above, a level ``L`` costs in regular mode

``r = sigrate + (L > 0 ? 4096 + T[gt1][L > 1] : 0) + (L > 1 ? T[par][L & 1] + T[gt3][L > 3] : 0) + (L > 3 ? 4096 * BITS((L - 4) >> 1, kRem) : 0)``

where ``sigrate`` is 0 if the flag is inferred and ``T[sig][L > 0]`` otherwise. The 4096 for ``L > 0`` is the sign bin. Such a level spends ``(inferred ? 0 : 1) + (L > 0 ? 1 : 0) + (L > 1 ? 2 : 0)`` bins from ``rem``.

In bypass mode a level costs ``r = 4096 * BITS(V, kByp) + (L > 0 ? 4096 : 0)`` and spends no bins, where ``V`` is the standard's ``dec_abs_level``: ``V = 2^kByp`` for ``L = 0``, ``L - 1`` for ``0 < L <= 2^kByp``, and ``L`` otherwise.

Subblock decision
~~~~~~~~~~~~~~~~~

After position ``k = 0`` of a middle subblock the lane decides its coded-subblock flag. The context is 162 (luma) or 164 (chroma), plus ``min(f_right + f_below, 1)`` where ``f`` is the flag of the subblock to the right and below. A subblock outside the grid, or above the subblock of ``L0`` in scan order, has flag 0. Subblock 0 and the subblock of ``L0`` have flag 1 and are never zeroed.

- If every level in the subblock is 0, the flag is 0.
- Otherwise ``Jc = sum J + lambda * T[ctx][1]`` over the chosen levels, and ``Jz = sum 256 * D(0) + lambda * T[ctx][0]``. If ``Jz <= Jc`` the subblock is zeroed and its flag is 0. Otherwise its flag is 1.

A subblock with flag 0 returns its bins, so ``rem`` goes back to its value at the subblock's first position. Its levels are 0 for every later template.

The scan has run out of budget if any position of a subblock that keeps flag 1 (including subblock 0 and the subblock of ``L0``) was costed in bypass mode.

Last position
~~~~~~~~~~~~~

If the scan never ran out of budget, the final last position ``P`` is chosen by cost. Otherwise ``P = L0``, because moving it would change which positions the coder codes in regular mode.

The candidates for ``P`` are ``L0`` and every lower position ``p`` with a nonzero level such that every position above ``p``, up to and including ``L0``, has a level of 0 or 1. For a candidate ``p`` the levels above ``p`` are set to 0, and

``Z(p) = 256 * D(p) + lambda * R(p)``

where ``D(p)`` and ``R(p)`` are the distortion and bits defined under Outputs for that truncation. The candidate with the smallest ``Z`` is chosen, and on a tie the higher position wins. ``Z`` fits in 64 bits.

Outputs
~~~~~~~

- Levels are ``sign(c) * L`` for the final levels, with the levels above ``P`` set to 0.
- The last position is ``P``.
- The coded-subblock flags are 1 for subblock 0 and the subblock of ``P``, 0 for subblocks above ``P`` in scan order, and for a middle subblock 1 exactly if it holds a nonzero level.
- Distortion is the sum of ``D(L)`` over every position of the coded region for its final level.
- Bits is the rate that the scan costed for the final levels: ``LR(P)``, plus ``T[ctx][flag]`` of every middle subblock below the subblock of ``P`` in scan order, plus ``r`` of every position at or below ``P`` in a subblock with flag 1, less ``T[sig][1]`` at ``P`` when ``P != L0`` and its flag was not inferred. Each ``r`` and subblock context is the one that the scan used.
- Bins is the number of context-coded bins that the residual coder spends on the final levels, recounted from the levels alone as below.

``LR(P)`` is the rate of the last position (H.266 clauses 7.4.11.11 and 9.3.4.2.4). For the x coordinate, the prefix ``pre(x)`` is ``{0,1,2,3,4,4,5,5,6,6,6,6,7,7,7,7,8,8,8,8,8,8,8,8,9,9,9,9,9,9,9,9}[x]``, the suffix has ``(pre >> 1) - 1`` bypass bins when ``pre > 3``, and the prefix is coded truncated unary with ``cMax = 2 * log2Cw - 1``. So ``LRX = sum over j < pre of T[cx(j)][1]``, plus ``T[cx(pre)][0]`` if ``pre < cMax``, plus 4096 per suffix bin. The context is ``cx(j) = 116 + 3(log2W - 2) + ((log2W - 1) >> 2) + (j >> ((log2W + 1) >> 2))`` for luma and ``136 + (j >> clamp((1 << log2W) >> 3, 0, 2))`` for chroma. The y coordinate uses 139 and 159, ``log2H`` and ``log2Ch`` in the same way, and ``LR = LRX + LRY``.

Bin recount
~~~~~~~~~~~

The recount follows H.266 clause 7.3.11.11. With ``rem = B0``, the subblocks from that of ``P`` down to 0 are visited, and in each the positions from ``P`` (in its subblock) or 15 down to 0. When ``rem < 4`` at a position, that position and all later ones are bypass coded and spend nothing. Otherwise a position in a subblock with flag 1 spends one bin for its significance flag unless it is ``P``, or it is position 0 of a middle subblock whose other positions are all 0. A level of 1 or more spends one more bin and a level of 2 or more two more. ``bins = B0 - rem``, which never exceeds ``B0``.

Because the last position moves only when the budget never ran out, and a zeroed subblock returns its bins, the recount spends bins at exactly the positions that the scan costed in regular mode. The testbench checks the recount on every result independently of the model.

Lane schedule
~~~~~~~~~~~~~

The results above do not depend on timing. A lane processes one position per lane clock. It may insert at most three idle clocks (bubbles) per subblock, at the positions where the previous position or the subblock just decided feeds the next template, and at most eight clocks at each change of TU. With these limits the stated mix needs at most 480.7 M lane clocks/s of the 540 M/s that six lanes give (Rates and latency).

Errors and aborts
-----------------

A TU or TABLE whose header passed returns exactly one record in its input position.

- A payload CRC error, a loss of alignment or of the link clock during the payload, or a sequence gap gives ``ABORT_LINK`` (``TABLE_FAIL`` for a TABLE).
- A lane reset while the lane holds the TU gives ``ABORT_LANE``.
- A missing table gives ``ABORT_TABLE``, and an invalid header ``ABORT_HEADER``.
- Where more than one applies, ``ABORT_LINK`` comes before ``ABORT_HEADER``, which comes before ``ABORT_TABLE``.

A frame that is cut short by a receive fault after its header passed is committed to the TU store as an aborted header, so that the record keeps its place. If the header itself was not committed, the gap rule returns the record instead.

The receiver declares alignment lost after four failed headers with no good TU or TABLE header between them, after 2,048 words of hunting without a good header, or after 64 consecutive training words once a good header has arrived since the receiver reported alignment. The host goes on training until a STATUS pair reports the board aligned, which can take a STATUS period and the host's reaction, far longer than 64 words, so the last rule must not apply before the first good header. IDLE and LINKCTL headers do not count as good here, because they are mostly zeros and can pass with a pair out of place while every TU header fails. Only a receiver whose words are assembled right sees training words in sequence, so eight of them end a hunt without a loss, and a loss by the training rule keeps the input delays (Training). The control domain declares the link clock lost when the receive activity toggle has not changed for 1 us, and holds the receive domain in reset until the toggle has run for 10 us.

Resets
------

Each clock domain has its own reset, synchronized to its clock, and a soft reset in the register map. No port accepts a transfer while the logic behind it is in reset. Every crossing clears both ends through a reset handshake, and the side that owns the data marks what was in flight as aborted.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Effect
   * - rx_clk
     - Receiver and framing restart, and the receiver retrains. A frame in progress is committed to the TU store as aborted, so a TU returns ABORT_LINK and a TABLE returns TABLE_FAIL. ``E``, tables and everything committed are kept.
   * - core (CORE soft reset, on lane_clk, with its copy on tx_clk)
     - TU store read side, dispatcher, loader, reorder memory, every lane and the packer's pointers restart. Every admitted frame is lost and ``E`` returns to 0, both banks become empty and retired returns to ``16'hFFFF``. The host must treat this as a restart: it sends only zero words from the write until STATUS shows ``E = 0`` and retired ``16'hFFFF``, then restarts at sequence number 0.
   * - lanes (LANE soft reset, on lane_clk)
     - Every lane stops. The core returns each TU that it had assigned to a lane as ``ABORT_LANE``. A TU stays assigned to its lane until its levels have been copied into the reorder memory in full. A bank write in progress leaves that bank empty and its TABLE returns TABLE_FAIL. Other bank contents are kept.
   * - tx_clk
     - The transmitter restarts with the training pattern. A soft reset with PLL_TX locked is followed by a relock, the board reset or a loss of PLL_TX lock by a full training (Training). A soft reset never resets the output gearing. The packer resends from the first RESULT frame that had not been sent in full, so no record is lost or repeated.
   * - ctl_clk
     - SPI, registers and counters restart. Soft reset outputs stay released while the control domain is in reset.

Retrain and resume
------------------

A lost link clock or lost alignment is followed by retraining, and traffic must resume within 100 us of the fault, without a host reset or a table reload. The same holds when the return link trains. The budgets below use 150 M words/s (6.67 ns a word) and take the longest time of every step of the receiver, at most 2,446 words for a full alignment:

- LOAD 8, SWEEP 32 x 64 = 2,048, CENTER 136, SETTLE 16, LOCK 128, DESKEW 14 and VERIFY 96 words, so 2,048 + 398 = 2,446 words (16.3 us)
- a relock on the present delays, SETTLE 16, LOCK 128, DESKEW 14 and VERIFY 96, so at most 254 words, within the 256 allowed under Training

The host's reaction times are assumed figures, and the host's own receiver is assumed to align within one block of 2,048 words.

.. list-table:: Receive fault with the return link up
   :header-rows: 1

   * - Step
     - Time
   * - Detection (four bad headers, or 1 us of missing clock)
     - 1.0 us
   * - STATUS reports not aligned (one STATUS period and its capture)
     - 1.8 us
   * - Host switches to training (assumed figure)
     - 10.0 us
   * - Clock stable wait after a clock loss
     - 10.0 us
   * - Full alignment, 2,446 words
     - 16.3 us
   * - STATUS reports aligned
     - 1.8 us
   * - Host resumes frames (assumed figure)
     - 10.0 us
   * - Total
     - 50.9 us

.. list-table:: Full training of the return link, board receiver aligned
   :header-rows: 1

   * - Step
     - Time
   * - Host takes up the return training rule, at most 1,024 words
     - 6.8 us
   * - One block of 2,048 training words (the board's receiver relocks within its first 64 + 254 words, and the board's own 2,048 words end before the block does)
     - 13.7 us
   * - LINKCTL copy, the board's receiver and transmitter react (3 + 29 words)
     - 0.2 us
   * - First STATUS, in slot 0 after the training
     - 0.0 us
   * - Host resumes frames (assumed figure)
     - 10.0 us
   * - Total
     - 30.7 us

.. list-table:: Receive fault while the return link trains
   :header-rows: 1

   * - Step
     - Time
   * - Detection: 1 us of missing clock, or 2,048 words of hunting for a shifted pair, since the host sends few headers in a block
     - 13.7 us
   * - Clock stable wait after a clock loss (not with a shifted pair)
     - 10.0 us
   * - Full alignment, 2,446 words
     - 16.3 us
   * - Wait for the next copy, at most one block, copy and zero words (2,048 + 3 + 64 words)
     - 14.1 us
   * - Board leaves training, first STATUS
     - 0.2 us
   * - Host resumes frames (assumed figure)
     - 10.0 us
   * - Total, taking the longer detection with the clock wait
     - 64.3 us

In the last case a copy can arrive while the board's receiver sweeps. Its 67 words make at most two delay settings fail, against an eye of about 15 settings, so every pair keeps a passing window. The receiver then aligns in the larger part of its eye, off the eye's centre by up to a quarter of the eye (about four settings, 400 ps), and the next copy finds it aligned.

Traffic resumes with the host's next unused sequence number. The sequence numbers lost in the outage return as aborted by the gap rule, and the TU that the fault cut short returns aborted in its own position.

Results held by the return link
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Results wait in the reorder memory while the return link trains or the transmit domain is in reset, and the frame cut by it is sent again from its first word.

.. list-table::
   :header-rows: 1

   * - Event
     - Results held
     - Effect on the 40 us bound
   * - Receive retrain
     - none, the return link keeps running
     - none
   * - Soft transmit reset, PLL_TX locked
     - reset 1.28 us, release 0.02 us, relock 64 words 0.43 us, so 1.73 us, and the cut frame again, at most 2.4 us
     - 29.4 + 1.73 + 2.4 = 33.5 us, under the bound
   * - Full training by request, board reset or PLL_TX lock loss
     - 1,024 + 2,048 + 32 words, 20.7 us, and longer with a receive fault inside it
     - the bound is not met for results held, up to 29.4 + 20.7 = 50.1 us

The hold while the return link itself trains in full is a known limit of the 40 us bound. A host that asks for return training accepts it, and a loss of PLL_TX lock is a board fault.

Rates and latency
-----------------

TU-size mix
~~~~~~~~~~~

The rate target is measured on this mix, fixed before any rate was measured. Shares are of coefficients.

.. list-table::
   :header-rows: 1

   * - Coded region
     - Share
   * - 32x32 (including 64-wide TUs)
     - 30%
   * - 32x16 and 16x32
     - 8%
   * - 16x16
     - 22%
   * - 16x8 and 8x16
     - 8%
   * - 8x8
     - 16%
   * - 8x4 and 4x8
     - 6%
   * - 4x4
     - 10%

Luma and chroma are in 2:1 proportion and QPs span 22 to 37. The average TU has 79.6 coefficients, and at 373.248 M coefficients/s (2160p30 4:2:0) 4.69 M TUs/s arrive.

Link rates
~~~~~~~~~~

Each link carries 150 M words/s. A TU takes ``3 + ceil((N + 2) / 3)`` words to the board, so the mix needs 0.381 words per coefficient, or 142.3 M words/s (94.8%). A RESULT takes ``3 + ceil((N + F + 2) / 3)`` words back, where ``F`` is the number of flag slots, so the mix needs 0.385 words per coefficient, or 143.7 M words/s. STATUS takes 2 of every 256 words, which leaves 148.8 M words/s, so the return link runs at 96.6%. Tables add 112 words per slice and are negligible.

With only 4x4 TUs, a TU takes 9 words in and 9 words back, so the return link limits the rate to 150 x 254/256 / 9 x 16 = 264.6 M coefficients/s, just under the input link's 266.7. The full-length run measures 262.9 M/s.

Lane rate
~~~~~~~~~

Six lanes at 90 MHz give 540 M positions/s. The target needs 69.1% busy lanes, counting bubbles and TU changes as lost time. At the bubble limit a TU of ``N`` positions takes ``N + 3N/16 + 8`` lane clocks, so the mix needs ``373.2 x (1 + 3/16) + 4.69 x 8 = 480.7`` M lane clocks/s, 89% of the lanes. The bubble rate that the RTL reaches is measured on the mix and reported in the run records.

For every TU size the lanes at the bubble limit need fewer lane clocks than the link gives them. A TU of ``N`` coefficients occupies ``3 + ceil((N + 2) / 3)`` link words, and six lanes supply 3.6 lane clocks per link word. A 32x32 needs 1,224 lane clocks for 345 words (3.55 per word) and a 4x4 needs 27 for 9 words (3.0 per word).

Credit window
~~~~~~~~~~~~~

A frame holds its credits from its first word until its RESULT arrives intact or STATUS reports it retired, so ``W`` must cover the rate times the mean hold. The top-level testbench measures the mean hold from the units held and the units charged per second (Little's law), over 700 us after 150 us of warm-up, and takes the rate as the lower of TUs in and records out (Rate runs):

.. list-table::
   :header-rows: 1

   * - Content
     - Hold per unit
     - Rate
   * - mix, four seeds
     - 22.6 to 23.1 us
     - 383.3 to 390.8 M coefficients/s
   * - mix with every coefficient up to 40 quantizer steps (dense), 24 seeds
     - 23.9 to 25.1 us
     - 374.7 to 385.4 M coefficients/s

A 32x32 TU costs 1,040 units, so ``W`` admits 11 of them, which carry 373.2 M/s as long as the hold stays under 11 x 1,024 / 373.2 M/s = 30.2 us. The full-length run measures 28.3 us for 32x32 bursts. The limit of 512 frames is never reached, and all-4x4 traffic at 263 M/s holds 58 frames.

The worst legal content for the window is content in which every TU returns OK with its levels, because its RESULT frames fill the return link. They take 0.381 to 0.390 return words per coefficient, so the return link carries at most 148.8 / 0.390 = 382 M coefficients/s, and the target needs up to 98% of its data slots. Such content charges 1.214 units per coefficient, so at 373.2 M/s and the longest hold it holds 453 M units/s x 25.1 us = 11,370 units, 93% of ``W``. The return link still idles in 0.7 to 3.3% of its data slots, mostly while the next result in input order is being copied into the reorder memory, and the dense seeds run 0.4 to 3.3% above the target. That is the window's margin on this content.

``W`` stays at 12,288 units. The TU store (4,096 words) and the reorder memory (12,288 levels) each hold exactly one window, and 195 of the 208 block RAMs are used. A larger window would also let more RESULT words wait for the return link on dense content, which costs latency (Latency bound). The 16 units above ``N`` bound the RESULT words in flight. A RESULT frame takes 3 + ``ceil((N + F + 2) / 3)`` words, which is at most a third of the charge for every TU size but the 32x32 (347 words against 1,040 units), so the window never holds more than about 4,100 RESULT words, 27.6 us of the return link. A smaller fixed charge would let small TUs, whose RESULT frames take nearly half of ``N + 4``, hold more.

Latency bound
~~~~~~~~~~~~~

Each result must leave within 40 us of its TU's last coefficient.

- For every TU size the lanes at the bubble limit need less time than the link takes to deliver the TU (Lane rate above). Dispatch is in order, to the free lane with the least queued work, and the feeder waits rather than give a TU to a lane that holds more than half a 32x32 above another lane (Core, Staging ring and feeder). The sum takes the wait for a lane as one longest scan, 12.5 us.
- Commit into the TU store takes 0.3 us, the scan 12.5 us and the copy into the reorder memory 1.7 us.
- The packer sends in input order. Every older result was admitted earlier and, by the argument above, finished its scan no later than this one can start. On the mix the return link moves 148.8 M words/s against 143.7 M words/s of results, so the queue ahead of a result is short and is taken here as one longest RESULT, 2.4 us. Content whose RESULT frames are as long as its TU frames or longer (4x4 and 32x32 TUs with levels) can fill the return queue up to the window, which holds at most about 4,100 RESULT words (Credit window), 27.6 us of the return link.
- No admitted TU waits for a table, because the host loads only a bank that no TU in flight names.

The sum is 0.3 + 12.5 + 12.5 + 1.7 + 2.4 = 29.4 us, under the 40 us bound. A receive retrain holds no result, and a soft transmit reset adds at most 1.73 + 2.4 us, 33.5 us in all (Results held by the return link). A full training of the return link holds results for longer, which is a known limit of the bound. The sum takes the short return queue of the mix. Where the return queue fills the window, a result waits up to 27.6 us there, while the results ahead of it are already out of their lanes, so the sum is an estimate and not a bound. The testbench measures the worst case on adversarial sequences (among them dense content with a soft transmit reset) and the run records report it.
