# Link units, out-of-context timing

`make -f flow/link.mk link-ooc` synthesizes `rx_link`, `tu_store` and `tx_link` separately with `read_slang` and `synth_ecp5 -abc9`, then places and routes each with `nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --freq 200 --placer static` on seeds 1 to 4 in parallel. 200 MHz is a third above the 150 MHz of rx_clk, tx_clk and core_clk. The target exits nonzero while any clock misses 200 MHz, and it does so now because of the store's core_clk.

## Result

| Unit | Clock | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| rx_link | rx_clk | 219.35 | 220.85 | 223.16 | 214.59 |
| tu_store | rx_clk | 201.98 | 227.84 | 214.50 | 224.47 |
| tu_store | core_clk | 186.36 | 191.90 | 192.42 | 194.33 |
| tx_link | tx_clk | 259.20 | 249.13 | 252.46 | 256.28 |

Fmax in MHz after routing. Worst paths:

```
rx_link seed 4   align.word -> framer.share_third_a (header CRC share)   4.66 ns, 1.12 logic, 3.55 routing
tu_store seed 1  desc_mem DOB15 -> desc_h (fabric register)            5.37 ns, 4.26 clock-to-out, 1.10 routing
tx_link seed 2   status_s0 -> status_crc (CRC-16 over 80 bits)          4.01 ns, 1.12 logic, 2.90 routing
```

| Unit | TRELLIS_COMB | LUT4 | CCU2C | FF | DP16KD | Estimate |
|---|---|---|---|---|---|---|
| rx_link | 4,513 | 3,281 | 379 | 2,539 | 0 | 2,800 LUTs, 4 EBR |
| tu_store | 619 | 387 | 85 | 660 | 15 | counted with the parser, 2,400 LUTs, 16 EBR |
| tx_link | 460 | 430 | 10 | 182 | 0 | 1,600 LUTs, 4 EBR |

## Cause and fix

The first run missed badly. The CRC functions were written as the serial register unrolled, and ABC mapped them as long chains, so the STATUS CRC alone limited tx_link to about 110 MHz. `crc_pkg` now finds, at elaboration, the set of state and data bits that feed each result bit and returns the parity of those sets, which maps to balanced XOR trees.

The store's write side compared Gray-decoded pointers through two carry chains per clock. The free counts are now registered from both outcomes of the clock's write, and the read side registers its not-empty flags for both outcomes of its read. The descriptor length is rebuilt one fabric stage after the block RAM.

In the receiver the slow paths were control decodes with wide fan-out and XOR trees behind muxes. The restart and the sequencer's timer events are registered, each bit-rotation checker compares one nibble with the nibble it expects, and the deskew reference is chosen one pair per clock. The header CRC is built from per-word shares, and the payload CRC runs over whole words with the check against a value worked out from the received CRC slots, so no mux sits in the CRC loop. ABC relaxes every path to the depth of the deepest one, so the last few of these each moved the next path into view.

| Unit, clock | First run | Final |
|---|---|---|
| rx_link, rx_clk | 130.6 to 139.4 (after the CRC change, the first figures were not kept) | 214.6 to 223.2 |
| tu_store, rx_clk | 129.6 to 134.5 | 202.0 to 227.8 |
| tu_store, core_clk | 114.0 to 119.2 | 186.4 to 194.3 |
| tx_link, tx_clk | 107.2 to 116.1 | 249.1 to 259.2 |

## Open

- tu_store core_clk misses 200 MHz on every seed. The path is a DP16KD read port straight into a fabric flop: 4.26 ns of clock-to-output without the EBR output register and about 1 ns of routing. The yosys mapping for DP16KD offers no output register. The fix is an instantiated DP16KD with `REGMODE_B = "OUTREG"` (0.72 ns clock-to-output in a trial placement) and one more read stage, which needs a DP16KD model under `sim/ecp5`. At 150 MHz the path has 1.3 ns of slack.
- The receiver uses 4,513 LUT cells against an estimate of 2,800, 61% over, so it needs review under the architecture's rule for units more than a quarter over. About 1,700 LUT4 are the aligner (48 rotation checkers, 12 sweep and centering records, word assembly) and about 1,600 the framer, most of them CRC XOR trees.
- Paths that cross between rx_clk and core_clk in the store are not constrained out of context, and their routed delays were not extracted. Hold was not looked at separately.
- Out of context, the ports are unplaced, so paths from and to the PHY and the core are not in these figures.
