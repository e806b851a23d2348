# First full-device run

The whole image was synthesized and packed for the LFE5U-85F-8BG381 with the real LPF, and placement was attempted once. The design does not fit the device: it needs 158% of the logic cells, so no placement, routing, Fmax figure or bitstream exists yet. The run decided that the lane's area, not its timing, is the first thing to fix.

RTL: commit b3c969d (the lane's first landing; later commits change no RTL). Tools: Yosys 0.69 with `read_slang` and `synth_ecp5 -nowidelut -abc9`, nextpnr-ecp5 0.11.1 with `--placer static`, seed 1.

```
make synth pack-only
make pnr SEED=1
```

## Figures

Synthesis took 14 min 19 s. Packing with the LPF placed all 33 I/O, the 25 IOLOGIC cells, both PLLs, the three edge clocks and the two dividers where the pin and bank plan puts them. Packing reports:

| Resource | Used | Device | Share |
|---|---|---|---|
| TRELLIS_COMB (LUT4, carry, LUT RAM) | 132,687 | 83,640 | 158% |
| TRELLIS_FF | 75,772 | 83,640 | 90% |
| TRELLIS_RAMW | 2,052 | 10,455 | 19% |
| DP16KD | 80 | 208 | 38% |
| MULT18X18D | 60 | 156 | 38% |
| EHXPLLL | 2 | 4 | 50% |
| IOLOGIC | 25 | 224 | 11% |

```
Info:     Total LUT4s:     123437/83640   147%
Info:         logic LUTs:  77699/83640    92%
Info:         carry LUTs:  33426/83640    39%
Info:           RAM LUTs:   8208/10455    78%
Info: placed PLL 'u_clocking.pll_tx' at bel 'X125/Y4/EHXPLL_UR'
Info: placed PLL 'u_clocking.pll_core' at bel 'X124/Y94/EHXPLL_LR'
Info: Promoted 'tx_eclk[0]' to bank 2 ECLK0.
Info: Promoted 'tx_eclk[1]' to bank 3 ECLK0.
Info: Promoted 'rx_eclk' to bank 6 ECLK0.
Info: ⌁   group COMB pre-spacer utilisation 158.64% (target 70.00%)
Info: overlap: COMB=99.8%, FF=99.6%, RAM=96.2%, MUL=98.3%
```

The static placer's overlap stays at 99.8% because there is nowhere to spread the cells to. The run was ended by its 25-minute limit. `make pack-only` now fails on the same figures through `scripts/check_utilisation.py`, so CI shows the miss.

## Cause

| Unit | Logic cells, out of context | Estimate (LUTs) | Ratio |
|---|---|---|---|
| RDOQ lane, one of six | 19,249 | 6,000 | 3.2 |
| Receiver | 4,513 | 2,800 | 1.6 |
| Core (admission, dispatch, loader, reorder, packer) | about 6,000 | 5,500 | 1.1 |
| TU store | 619 | in the parser's 2,400 | |
| Transmitter | 460 | 1,600 | 0.3 |

Six lanes alone need about 115,000 cells. In the lane run record, the decision loop grew from about 4,100 to 7,100 LUTs during the timing work, because each selection that depends on a decision is precomputed for every outcome, and registers are duplicated for fanout. The two dividers of the front end take about 2,500 LUTs and the pipeline holds about 11,000 flip-flops.

## What follows

- Cut the lane to the order of its estimate before timing it again in a full device: share one divider between positions, narrow the cost arithmetic where the specification's widths allow (only D(0) and the accumulators need 48 bits), and drop the per-outcome copies that the subblock and template bubbles already allow.
- Review the receiver, which is more than a quarter over its estimate (48 rotation checkers and the CRC trees).
- Then repeat this run on four seeds and record Fmax for every clock, hold, the worst paths and a placement picture.

## Not run

No routing, timing, hold check, placement picture or bitstream, because placement cannot complete. The clock crossings' routed delays are not extracted for the same reason.
