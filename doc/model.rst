Bit-exact model
===============

The C++17 model implements the specification and gives every output bit that the board must produce. It has three parts: the RDOQ of one TU, the link codec for host frames, RESULT frames and STATUS words, and a transaction model that turns a host word stream with injected events into the exact sequence of RESULT records. The model knows nothing of timing. Where a result depends on timing (a lane reset), the expectation allows both outcomes.

The library ``libsangay.a`` and three programs are built from ``model/``:

- ``sangay_model`` runs the model on files (RDOQ of one TU, expected results of a stream, encoding, decoding and comparison).
- ``sangay_gen`` writes the generated test cases from fixed seeds.
- ``sangay_selfcheck`` is a quick consistency check of the build, and it measures the model's speed.

Building
--------

We build out of tree with CMake at ``-O2``:

.. code-block:: sh

   make -f flow/model.mk model-build       # build/model/{libsangay.a,sangay_model,sangay_gen,sangay_selfcheck}
   make -f flow/model.mk model-selfcheck   # consistency checks, speed, and the planted failure
   make -f flow/model.mk cases             # regenerate tests/cases
   make -f flow/model.mk cases-check       # regenerate into build/model/cases and compare with tests/cases
   make -f flow/model.mk model-streams     # full-length streams and expectations in build/model/streams

``MODEL_BUILD`` moves the build folder and ``MIX_COUNT`` (50,000 TUs) sets the length of the full-length mix and all-4x4 streams. A test program links ``build/model/libsangay.a`` and adds ``model/include`` to its include path.

Library
-------

``sangay/model.hpp`` holds the RDOQ, the codec and the transaction model. ``sangay/stream.hpp`` adds the file formats and the transaction report, and ``sangay/gen.hpp`` the generator.

.. list-table::
   :header-rows: 1

   * - Function
     - Result
   * - ``rdoq(h, coeffs, table)``
     - One TU, status OK or OK_EMPTY. Throws ``std::invalid_argument`` if ``header_valid(h)`` is false or the coefficient count is not ``Cw * Ch``.
   * - ``rdoq_trace(h, coeffs, table, &trace)``
     - As ``rdoq``, and also returns L0, P, whether the budget ran out and the bins that the scan itself spent.
   * - ``bin_recount(h, result)``
     - Context-coded bins recounted from the levels and the last position alone.
   * - ``header_valid(h)``, ``coded_size_ok(...)``
     - Field ranges and the coded-size rule.
   * - ``crc16_bits``, ``crc32_bits``, ``header_crc``, ``payload_crc``
     - Bit-serial CRCs, most significant bit first.
   * - ``encode_tu``, ``encode_table``, ``encode_idle``, ``encode_linkctl``
     - Host frames with both CRCs. ``reseal_header`` rewrites the header CRC after a deliberate field change.
   * - ``encode_result``, ``decode_result``
     - RESULT frames. Decoding fails on a bad sync, type or CRC, a set reserved bit, a nonzero padding slot or a set flag bit beyond the subblock count.
   * - ``encode_status``, ``decode_status``, ``training_words``
     - STATUS pairs and one training period.
   * - ``transact(items)``
     - Expected records of a host stream, in input order.
   * - ``transact_stream(stream)``
     - As ``transact``, on a stream with GAP and RETRAIN hints, and with a list of hazards that make the expectation unreliable.

Programs
--------

.. list-table:: sangay_model
   :header-rows: 1

   * - Command
     - Action
   * - ``rdoq <table_file> <tu_file>``
     - Prints status, last position, bins, bits, distortion, the levels and the coded-subblock flags of one TU.
   * - ``expect <stream_file> <expected_file> [--allow-notes]``
     - Runs the transaction model and writes the expected records. It fails if the stream has a hazard, unless ``--allow-notes`` is given.
   * - ``encode tu <tu_file>``
     - Prints the TU frame as ``W`` lines. ``encode table <table_file> <seq> <tag> <bank>``, ``encode idle <seq>``, ``encode linkctl <train> <aligned>`` and ``encode training`` do the same for the other frames.
   * - ``decode <stream_file>``
     - Lists the frames and events of a stream as the receiver sees them.
   * - ``results <word_file>``
     - Lists the RESULT frames in a file of return-link words.
   * - ``compare <expected_file> <word_file>``
     - Checks return-link words against the expected records. It exits nonzero on any mismatch, missing or extra record.
   * - ``status <s0> <s1>``
     - Decodes a STATUS pair given in hexadecimal.

.. list-table:: sangay_gen
   :header-rows: 1

   * - Command
     - Output
   * - ``stream <kind> [--count N] [--seed S] [-o file]``
     - A stream of kind ``ci_smoke``, ``ci_errors``, ``mix``, ``all4x4`` or ``burst32``. The count applies to the last three (defaults 300, 200 and 16 TUs).
   * - ``table <set_a|set_b|set_c|flat>``
     - A rate table. The random sets draw a bin-1 probability per context and take ``round(-log2(p) * 4096)``, capped at 65535. ``set_c`` is spread wide enough to reach both 0 and the cap, and ``flat`` has 4096 everywhere.
   * - ``crc <16|32>``
     - CRC test vectors.
   * - ``tu <log2w> <log2h> <comp> <normal|sbt|mts> <qp> <lambda> <seed>``
     - One TU file with generated coefficients.

Every generated file starts with a comment that names the command that wrote it.

File formats
------------

All files are text, one item per line. A line that starts with ``#`` is a comment and may appear anywhere, so a SystemVerilog reader should take lines with ``$fgets`` and parse them with ``$sscanf``.

Stream files
~~~~~~~~~~~~

A stream is the host's side of the link in order. ``W <hex>`` is one 48-bit link word (12 hexadecimal digits). ``E <name> <arg>`` is an event between two words.

.. list-table::
   :header-rows: 1

   * - Event
     - Testbench action
     - Model
   * - ``E GAP <n>``
     - The host sends ``n`` all-zero fill words here.
     - No effect, except that it counts toward the 2,048-word hunting limit.
   * - ``E RX_FAULT 0``
     - The link clock stops once the words before the event have reached the receiver, for longer than the 1 us detection time. The host then trains the link as STATUS asks and continues with the next line.
     - Receive fault. A frame whose three header words came before the event and whose payload had not ended is committed as ABORT_LINK. A frame cut inside its header is lost and the gap rule accounts for it. The receiver then waits for the next good header.
   * - ``E RETRAIN 0``
     - The host sends fill words until STATUS reports the receiver not aligned, trains until STATUS reports it aligned, and then continues.
     - Clears the retraining that a link fault, four failed headers (with no good TU or TABLE header between them) or 2,048 words of hunting have started.
   * - ``E LANE_RESET <n>``
     - The lane domain is held in reset for ``n`` lane clocks.
     - Every TU among the last 64 frames admitted before the event that would return OK or OK_EMPTY may return ABORT_LANE instead.

The generator never writes the rest of a frame after an ``RX_FAULT`` event, so the next word after the event starts a new frame.

Example (the start of ``ci_smoke``):

.. code-block:: text

   # generated by sangay_gen stream ci_smoke; do not edit
   # slice 1: table set_a in bank 0 under tag 1, every luma size
   W 5a3c20700000
   W 010000000000
   W 00000000682b

Expected results
~~~~~~~~~~~~~~~~

Each record is a line ``R <seq> <status> <lane> <n>``, with the sequence number in hexadecimal, the status code and ``lane`` (0 or 1) in decimal, and ``n`` the length of the RESULT frame in words. The ``n`` words of the frame follow as ``W`` lines. If ``lane`` is 1, four ``A`` lines follow with the ABORT_LANE frame that is also accepted. The frames hold no STATUS words. The testbench removes STATUS words from the return link and may leave fill words between frames.

.. code-block:: text

   # generated by sangay_model expect ci_smoke.txt; do not edit
   R 0000 6 0 4
   W 5a3c98000000
   W 000000000000
   W 000000000000
   W 0000cb549f91

Table and TU files
~~~~~~~~~~~~~~~~~~

A table file has 166 lines ``<context> <rate of bin 0> <rate of bin 1>`` in decimal. Every context must appear once.

A TU file has one line ``TU <log2w> <log2h> <log2cw> <log2ch> <comp> <qp> <qscale> <lambda> [<seq> <tag>]`` and then ``C`` lines with the coefficients of the coded region in raster order, any number per line. For example:

.. code-block:: text

   $ build/model/sangay_model rdoq tests/cases/tables/set_a.txt tests/cases/tus/luma_8x8.txt
   seq 0
   status OK
   coded 8x8
   last 6 5
   bins 63
   bits 1124114
   distortion 221321

The levels and flags follow in the same raster layout.

CRC vectors
~~~~~~~~~~~

``tests/cases/crc/crc16.txt`` and ``crc32.txt`` hold lines ``V <bits> <data> <crc>``. The data is right-aligned in hexadecimal and enters the CRC most significant bit first, from the initial value given in the specification. The vectors include the standard check string ``123456789`` (0x29B1 and 0x0376E6E7), an IDLE header, a TU header, a STATUS pair and random lengths up to 1,024 bits.

Test cases
----------

``make -f flow/model.mk cases`` writes ``tests/cases`` from fixed seeds, and a second run gives identical files.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``streams/ci_smoke``
     - 95 TUs in three slices: every luma size 4x4 to 64x64, every chroma size, SBT and explicit-MTS TUs, QPs 0 to 63 and wide lambdas, an all-zero TU, full-scale coefficients with qscale 65535 (levels reach their 32767 limit) and qscale 0. Both banks are used, tag 2 stays in use across the reload of bank 0, and IDLE frames, fill words and GAP events separate the TUs.
   * - ``streams/ci_errors``
     - A flip in every header field, good-CRC headers with a bad length or a reserved type, payload flips (coefficient, CRC, padding), a failed and a lost TABLE, a tag never loaded, invalid headers, gaps of 1, 7, 512 and 513, a reused number, IDLE gaps, receive faults at every point of a frame, and two lane resets.
   * - ``streams/mix_300``
     - The TU-size mix of the specification, 300 TUs.
   * - ``streams/all4x4_200``, ``streams/burst32_16``
     - 200 4x4 TUs and 16 TUs with a coded 32x32 region.
   * - ``tables/``, ``tus/``, ``crc/``
     - The table sets, three example TUs and the CRC vectors.

Each stream has its ``.expected`` file beside it. Full-length streams go to ``build/model/streams`` only.

The mix draws its coded region by the coefficient shares of the specification, with 64-wide luma TUs in the 32x32 and 32x16 classes and SBT luma TUs in the 16x16 and 16x8 classes. One TU in three is chroma, QPs are 22 to 37, qscale follows the quantizer scales for the TU's shape and lambda is 400 to 1,200. Coefficients have Laplacian magnitudes that decay with ``x + y``, random signs, and a few full-scale values. A table change starts every 1,000 TUs (or at half the stream if it is shorter), alternating banks.

Model choices
-------------

These points are not fixed by the specification, and the model takes the reading below.

- OK_EMPTY carries its distortion (the sum of ``D(0)``) in R2, and its other fields are zero.
- The chroma offset of 21 applies to the level context at L0 too, so a chroma L0 uses gt1 context 41.
- A last-position candidate ``p`` needs levels of 0 or 1 at every position from ``p + 1`` up to and including L0.
- One SBT flag applies to both coded sizes, so a 32x32 luma TU is coded 32x32 or 16x16, never 32x16 or 16x32.
- A TU whose payload CRC fails returns ABORT_LINK even if its header is invalid. ABORT_HEADER comes before ABORT_TABLE.
- The length check uses the raw 3-bit size fields. A TU whose size field is out of range but whose length matches is admitted and returns ABORT_HEADER. A reserved frame type is a failed header.
- Nonzero reserved bits in a TU header give ABORT_HEADER. Reserved bits of TABLE, IDLE and LINKCTL frames are ignored, and so are padding slots.
- If both banks hold the TU's tag, bank 0 is used.
- A TABLE cut by a receive fault returns TABLE_FAIL and leaves its bank empty, as a TABLE whose payload CRC fails does.
- After a failed header or a link fault the receiver hunts from the word after H0.
- A frame that the end of the stream cuts short gives no record.

Hazards
~~~~~~~

``transact_stream`` lists a hazard, and ``expect`` fails, when the stream asks for something that the model cannot predict:

- a good header after a link fault, four failed headers or 2,048 words of hunting, with no RETRAIN or RX_FAULT event between (the board would still be retraining),
- a LANE_RESET within 64 admitted frames of a TABLE (the bank write may be in progress and leave the bank empty),
- a GAP or RETRAIN event inside a frame, or a stream that ends inside a frame.

Speed
-----

``sangay_selfcheck --speed 20000`` runs the transaction model on a 20,000-TU mix (1.59 M coefficients). On the build host it took 0.31 to 0.34 s over several runs, about 60,000 TUs/s or 4.6 to 5.1 M coefficients/s, CRCs and parsing of the words included. ``sangay_model expect`` on the 50,000-TU mix, with the text files read and written, takes 3.0 s.
