# Link units, out-of-context timing

`make -f flow/link.mk link-ooc` synthesizes `rx_link`, `tu_store` and `tx_link` separately with `read_slang` and `synth_ecp5 -abc9`, then places and routes each with `nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --freq 200 --placer static` on seeds 1 to 4 in parallel. 200 MHz is a third above the 150 MHz of rx_clk, tx_clk and core_clk. The target exits nonzero while any clock misses 200 MHz, and it does so now because of the store's core_clk.

## Result

| Unit | Clock | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| rx_link | rx_clk | 233.97 | 228.47 | 218.01 | 211.28 |
| tu_store | rx_clk | 201.98 | 227.84 | 214.50 | 224.47 |
| tu_store | core_clk | 186.36 | 191.90 | 192.42 | 194.33 |
| tx_link | tx_clk | 259.20 | 249.13 | 252.46 | 256.28 |

Fmax in MHz after routing. Worst paths:

```
rx_link seed 4   align.deskew_pair -> align.timer (sequencer)          4.73 ns, 1.29 logic, 3.44 routing
tu_store seed 1  desc_mem DOB15 -> desc_h (fabric register)            5.37 ns, 4.26 clock-to-out, 1.10 routing
tx_link seed 2   status_s0 -> status_crc (CRC-16 over 80 bits)          4.01 ns, 1.12 logic, 2.90 routing
```

| Unit | TRELLIS_COMB | LUT4 | CCU2C | DPR16X4 | FF | DP16KD | Estimate |
|---|---|---|---|---|---|---|---|
| rx_link | 2,677 | 2,339 | 97 | 5 | 2,092 | 0 | 2,800 LUTs, 4 EBR |
| tu_store | 619 | 387 | 85 | 0 | 660 | 15 | counted with the parser, 2,400 LUTs, 16 EBR |
| tx_link | 460 | 430 | 10 | 0 | 182 | 0 | 1,600 LUTs, 4 EBR |

## Cause and fix

The first run missed badly. The CRC functions were written as the serial register unrolled, and ABC mapped them as long chains, so the STATUS CRC alone limited tx_link to about 110 MHz. `crc_pkg` now finds, at elaboration, the set of state and data bits that feed each result bit and returns the parity of those sets, which maps to balanced XOR trees.

The store's write side compared Gray-decoded pointers through two carry chains per clock. The free counts are now registered from both outcomes of the clock's write, and the read side registers its not-empty flags for both outcomes of its read. The descriptor length is rebuilt one fabric stage after the block RAM.

In the receiver the slow paths were control decodes with wide fan-out and XOR trees behind muxes. The restart and the sequencer's timer events are registered, each bit-rotation checker compares one nibble with the nibble it expects, and the deskew reference is chosen one pair per clock. The header CRC is built from per-word shares, and the payload CRC runs over whole words with the check against a value worked out from the received CRC slots (later replaced, see Receiver area), so no mux sits in the CRC loop. ABC relaxes every path to the depth of the deepest one, so the last few of these each moved the next path into view.

| Unit, clock | First run | Final |
|---|---|---|
| rx_link, rx_clk | 130.6 to 139.4 (after the CRC change, the first figures were not kept) | 214.6 to 223.2, then 211.3 to 234.0 after the area cut below |
| tu_store, rx_clk | 129.6 to 134.5 | 202.0 to 227.8 |
| tu_store, core_clk | 114.0 to 119.2 | 186.4 to 194.3 |
| tx_link, tx_clk | 107.2 to 116.1 | 249.1 to 259.2 |

## Receiver area

The receiver came out at 4,513 LUT cells against its estimate of 2,800. Synthesized alone with `synth_ecp5 -nowidelut`, as the full device is, it counted 3,249 LUT4 and 379 CCU2C, or 4,007 cells with two per CCU2C. Trial syntheses with parts of the logic held constant put about 1,350 cells in the 48 rotation checkers, about 600 in the framer's expected-CRC logic, about 600 in the sweep record and centering and about 300 in the index mux behind the checkers with the deskew that follows it. These parts overlap a little.

We made these changes. None of them changes when the receiver aligns, where it sets the delays or how it frames:

- The payload CRC check now swaps the received CRC slots into hi, lo order and zeroes the fill slots before the CRC, so a good frame leaves the register at zero. This removes the five registered CRC functions of the tail and their 260 flip-flops.
- The header CRC share of each word as H1 is carried on from its share as H2[47:16], and the share as H0 from that, so only one share is taken from a whole word.
- Each rotation checker holds the expected nibble rather than its index and keeps only its last four hits. Because any 11 bits of the pattern fix their place, two rotations of a pair never both hit for more than three words, so one long count per pair gives the same pass flags as four.
- The sweep record sits in a 16-word LUT RAM and is updated one pair per clock after each setting. Both outcomes of the last setting are worked out while it runs, so CENTER starts on the same clock as before. Centering uses one shared step count.
- The rotation follows the pair's leading checker until the lock, and the deskew takes each pair's index from its rotated nibble, which drops the index mux behind the checkers.

| rx_link alone, `synth_ecp5 -nowidelut` | Before | After |
|---|---|---|
| LUT4 | 3,249 | 2,333 |
| CCU2C | 379 | 97 |
| TRELLIS_DPR16X4 | 0 | 5 |
| Cells (LUT4 + 2 CCU2C + 4 DPR16X4) | 4,007 | 2,547 |
| TRELLIS_COMB after packing | 4,481 | 2,671 |
| Flip-flops | 2,539 | 2,092 |

Of the 2,547 cells, `rx_align` takes about 1,630 and `rx_framer` about 930 when each is synthesized alone.

The first version of the shared long count put the hit compare in front of the count's reset and cost about 25 MHz. The count now follows a clock behind the hits, and the pass flag is decoded from it without a register, which keeps the pass timing. The tail rearrangement was first a mux in front of the CRC shares. It is now done at `word_b` and registered, because with the mux in place one seed reached only 199.8 MHz.

`make -f flow/link.mk link-lint link-sim` passes as before, with alignment after 2,258 to 2,266 words in the link testbench and 2,294 words through the primitive models, the same as before the change. `make tb-ci` gives 23 passed and the one known failure in the errors case, with the same summary lines as before. The new aligner was also run against the old one, clock by clock, in 81 random runs of 30,000 words with bit errors near the eye edges, forced restarts and, in some runs, a dead pair. The delay controls, `aligned` and the aligned words matched on every clock, over 119 alignments. The LOADN and DIRECTION bits of a dead pair were left out, because in CENTER, before the sweep starts again, they come from stale window records in both versions. That comparison used the old source from outside the tree, so it is not one of the project's checks.

## Open

- tu_store core_clk misses 200 MHz on every seed. The path is a DP16KD read port straight into a fabric flop: 4.26 ns of clock-to-output without the EBR output register and about 1 ns of routing. The yosys mapping for DP16KD offers no output register. The fix is an instantiated DP16KD with `REGMODE_B = "OUTREG"` (0.72 ns clock-to-output in a trial placement) and one more read stage, which needs a DP16KD model under `sim/ecp5`. At 150 MHz the path has 1.3 ns of slack.
- The receiver is 4% under its estimate of 2,800 LUT cells (2,677 TRELLIS_COMB out of context, 2,671 when packed from the full device's synthesis), so a small change can take it over again. Most of what remains is the rotation checkers (about 70 cells a pair) and the payload CRC shares.
- Paths that cross between rx_clk and core_clk in the store are not constrained out of context, and their routed delays were not extracted. Hold was not looked at separately.
- Out of context, the ports are unplaced, so paths from and to the PHY and the core are not in these figures.
