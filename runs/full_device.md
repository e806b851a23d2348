# Full-device runs

The whole image is synthesized with `synth_ecp5 -nowidelut -abc9` and placed and routed for the LFE5U-85F-8BG381 with the real LPF (`constraints/sangay.lpf`), which gives every clock its FREQUENCY. Tools were Yosys 0.69 with `read_slang` and nextpnr-ecp5 0.11.1 with `--placer static`, on a shared 15-thread machine that other jobs loaded at the same time, so run times are only a guide.

```
make device                     # synthesis, four seeds side by side, picture and bitstream of the best seed
make device BUILD=build/r4 PNR_OPTIONS="--router router2 --threads 3"    # runs 3 and 4
make synth pack-only            # what CI runs
```

Since run 7, `scripts/run_pnr.sh` loads the floorplan `flow/floorplan.py` with `--pre-place`, so `make device` and `make pnr` place every unit in a rectangle of its own.

No run has routed yet. After the second area cut the image packs into 88% of the logic cells (run 6), but without a floorplan the placer spreads every lane across the device and neither router converges. The floorplan keeps each unit in a rectangle of its own and shortens the placed wirelength by about a quarter (run 7), and the timing estimated after placement still misses every fast clock.

## Runs

| Run | RTL | Logic cells after packing | Result |
|---|---|---|---|
| 1 | b3c969d, first complete lane | 132,687 of 83,640 (158%) | does not fit, placement stopped at 25 minutes |
| 2 | 717ee64, lanes and receiver cut for area | 80,311 (96.0%) | placed on four seeds; router1 stopped by hand after about 3 minutes of routing with 297,000 to 308,000 of 347,128 arcs left |
| 3 | cd51b40, crossings and reset fixes | 80,612 (96.4%) | placed on four seeds; router2 stopped after 4 to 11 iterations with 38,000 to 48,000 wires still overused |
| 4 | 56f71e3, lane timing recovered | 81,127 (97.0%) | placed on four seeds; router2 stopped after 5 to 9 iterations with 41,000 to 54,000 wires still overused (from about 112,000 after the first) |
| 5 | 56f71e3 (netlist made again at 013222f) | 81,127 (97.0%) | placed on seeds 1, 3 and 4; router1 stopped after 55 to 70 minutes of routing with 102,582 to 151,994 of 353,470 arcs left |
| 6 | 05d8e68, second area cut of lanes, core and control unit | 73,350 (87.7%) | placed on five seeds; router1 stopped after 91 to 109 minutes with 98,965 to 164,669 of 325,330 arcs left; router2 over 40,000 overused wires after 11 iterations |
| 7 | 05d8e68, with the floorplan | 73,350 (87.7%) | placed with the floorplan on seeds 1 to 4; routing with router1 (seeds 1 to 3) and router2 (seed 4) stopped unfinished, see run 7 |

Run 2 was stopped because router1 looked too slow; its log shows that it had been routing for only 183 seconds, so that decision was premature. Runs 3 and 4 used router2 with three threads per seed, which did not converge on this density: in run 3 the overused wires fell from 107,000 to 34,000 in seven iterations and then rose again to 39,000 and 45,000 by the eleventh. Seed 1 of run 4 was then placed again (the same placement and estimates as before) and routed with router1 (`make pnr SEED=1`). After 13 minutes of routing it had 209,636 of 353,469 arcs left, with the rate of progress falling from about 19,000 to 8,000 arcs a minute, and it was stopped for this record. Routing the saved placement with `--no-place` did not work: nextpnr packed the placed netlist again and moved both PLLs to the left edge, so that run was stopped.

Runs 5 and 6 used router1 and were given the time that run 2 was not. In both, the arcs left fell quickly at first and then slowed to a few hundred a minute, with a growing share of arcs routed again after a rip-up. Run 6 was stopped after 91 to 109 minutes with 98,965 to 164,669 arcs left. router2 on seed 5 of run 6 went from 107,111 overused wires after its first iteration to 39,806 after the seventh and back up to 50,112 by the eleventh, the same course as in runs 3 and 4 at 97% of the cells. Cutting the image from 97% to 88% of the logic cells therefore did not make it routable, so we turned to the placement.

## Run 6

The second area cut took the lane unit from 11,602 to 10,596 logic cells out of context (`runs/lane_ooc.md`, run v27) and the core and control unit by about 1,600 LUT4s. Packing on the LPF placed all 33 I/O, the 25 IOLOGIC cells, both PLLs, the three edge clocks and the two clock dividers where the pin and bank plan puts them.

| Resource | Used | Device | Share |
|---|---|---|---|
| TRELLIS_COMB (LUT4, carry, LUT RAM) | 73,350 | 83,640 | 87.7% |
| TRELLIS_FF | 49,593 | 83,640 | 59.3% |
| TRELLIS_RAMW | 1,589 | 10,455 | 15.2% |
| DP16KD | 180 | 208 | 86.5% |
| MULT18X18D | 60 | 156 | 38.5% |
| EHXPLLL | 2 | 4 | |
| IOLOGIC | 25 | 224 | |

Timing estimated by nextpnr after placement, before routing, with the static placer (seeds 1 to 3 and 5) and HeAP (seed 4):

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4, HeAP | Seed 5 |
|---|---|---|---|---|---|---|
| lane_clk | 90 MHz | 60.64 | 46.83 | 41.98 | 46.68 | 54.88 |
| core_clk | 150 MHz | 52.08 | 58.72 | 48.01 | 47.90 | 55.66 |
| rx_clk | 150 MHz | 51.02 | 71.29 | 63.98 | 44.92 | 82.26 |
| tx_clk | 150 MHz | 101.60 | 120.58 | 99.98 | 116.04 | 124.30 |
| ctl_clk | 50 MHz | 125.03 | 88.72 | 78.82 | 103.64 | 102.98 |

The placement looks as in run 4: every lane is a band across the device and the core a strip along the right edge, which the ports of all six lanes must reach.

## Floorplan

`flow/floorplan.py` is run by nextpnr before placement (`--pre-place`, because the packer renames carry chains and pairs flip-flops with LUTs, so constraints set before packing would not match the packed cells). It finds each unit's cells by their hierarchical names, keeps cells that nextpnr places together (carry chains, LUT and flip-flop pairs, LUT RAM with its write port) in one unit, and constrains them to a rectangle of the 127 x 96 tile grid. Block RAM and multipliers get a wider rectangle per unit, because they sit in rows (block RAM at y 22, 46, 70 and 82, multipliers at y 10, 34 and 58) and the 66 block RAMs of the three top lanes do not fit in the row at y 22. I/O, IOLOGIC, PLLs and clock buffers, which the packer has placed, the packer's constant drivers, the small crossing and reset blocks at the top level and logic that synthesis merged across lanes (1,053 cells in all) are left free.

| Unit | x | y | Logic fill | FF fill | DP16KD used / sites | MULT used / sites |
|---|---|---|---|---|---|---|
| lane 0 | 2 to 44 | 2 to 42 | 83.4% | 52.6% | 22 / 40 | 10 / 40 |
| lane 1 | 41 to 85 | 2 to 42 | 80.1% | 50.2% | 21 / 42 | 10 / 42 |
| lane 2 | 82 to 124 | 2 to 42 | 83.3% | 52.5% | 22 / 38 | 10 / 36 |
| receiver | 2 to 33 | 39 to 55 | 64.6% | 50.7% | 0 / 13 | |
| core | 30 to 107 | 39 to 55 | 58.0% | 42.5% | 30 / 41 | |
| control | 104 to 118 | 39 to 55 | 47.1% | 33.0% | 3 / 9 | |
| transmitter | 115 to 124 | 39 to 55 | 30.2% | 14.1% | 0 / 2 | |
| lane 3 | 2 to 46 | 52 to 93 | 77.9% | 49.2% | 21 / 40 | 10 / 20 |
| lane 4 | 43 to 86 | 52 to 93 | 79.6% | 50.1% | 21 / 40 | 10 / 21 |
| lane 5 | 83 to 124 | 52 to 93 | 84.3% | 52.7% | 21 / 36 | 10 / 18 |
| TU store | 2 to 23 | 60 to 93 | 9.7% | 11.4% | 15 / 20 | |

Lanes 0 to 2 fill the top of the device and lanes 3 to 5 the bottom, each about 41 columns wide. The middle band on the block RAM row at y 46 holds the receiver next to the receive banks, the core, the control unit and the transmitter next to the transmit banks, so every lane's rectangle touches the core's. Neighbouring rectangles overlap by two tiles. The script prints each region's fill and stops the run when a region's logic would be more than 97% full or its block RAMs or multipliers cannot all be matched to sites. With lane 4's rectangle made too small, nextpnr stopped with "lane4 logic fills 103.5% of its region".

Estimated after placement, static placer, the same netlist and seeds as run 6:

| Seed | lane_clk | core_clk | rx_clk | tx_clk | ctl_clk | Wirelength |
|---|---|---|---|---|---|---|
| 1, without / with | 60.64 / 70.62 | 52.08 / 64.86 | 51.02 / 68.01 | 101.60 / 104.52 | 125.03 / 130.91 | 759,902 / 557,252 |
| 2, without / with | 46.83 / 78.21 | 58.72 / 59.89 | 71.29 / 68.12 | 120.58 / 113.78 | 88.72 / 120.90 | 740,300 / 565,954 |
| 3, without / with | 41.98 / 72.60 | 48.01 / 65.62 | 63.98 / 67.54 | 99.98 / 108.74 | 78.82 / 105.97 | 720,277 / 574,315 |

The floorplan shortens the placed wirelength by about a quarter and lifts lane_clk by about 24 MHz on average. Every fast clock still misses its target. HeAP with the same regions stopped in its first legalization ("Unable to find legal placement"), so the static placer is kept.

core_clk stays near 65 MHz because synthesis merged registers that are identical in the six lane units into one copy that drives all of them: the table write address and enables of the lanes' rate tables (`g_lane[0].u_lane.tw_addr`, `tw_we`), their write-enable decode (up to 97 loads) and part of the descriptor arithmetic. These nets span up to 198 tiles. They need one copy per lane in the RTL, kept apart from synthesis.

A first version of the floorplan was routed with router1 on seed 1. It had 30,944 of 325,245 arcs left after 66 minutes of routing, where seed 1 of run 6 had 116,838 left after 108 minutes, and it was stopped before it finished.

![Placement with the floorplan, seed 1](full_device_placement.png)

The picture is drawn by `scripts/placement_png.py` from the placement of seed 1 with the floorplan (one square per tile, coloured by the unit of the last cell found there): lanes 0 to 5 in red, green, yellow, blue, orange and purple, the core in cyan, the receiver in magenta, the control unit in grey, the transmitter in lime. Without the floorplan the same seed put every lane in a band across the device and the core along the right edge.

## Run 7

Seeds 1 to 3 were placed with the floorplan on the netlist of run 6 and routed with router1, and seed 4 with router2 on four threads (`scripts/run_pnr.sh`, which `make device` runs per seed). Seeds 1 to 3 gave the estimates of the floorplan table above, and seed 4 gave lane_clk 68.84, core_clk 66.71, rx_clk 61.14, tx_clk 105.20 and ctl_clk 128.39 MHz. The runs were stopped for this record:

| Seed | Router | Routing time | Left |
|---|---|---|---|
| 1 | router1 | 39 minutes | 194,463 of 325,140 arcs |
| 2 | router1 | 30 minutes | 219,255 of 325,093 arcs |
| 3 | router1 | 30 minutes | 231,047 of 325,155 arcs |
| 4 | router2, four threads | 13 iterations | 16,373 wires overused |

router2 did better with the floorplan than without it: the overused wires fell from 98,647 after the first iteration to 15,460 after the tenth, against a minimum of 39,806 in run 6, but then rose again to 16,373 by the thirteenth. router1 did worse than the first version of the floorplan. That version had 64,416 arcs left after 40 minutes of routing on seed 1, where the committed version had 194,463, and run 6 without a floorplan had about 170,000. The first version constrained the logic that synthesis merged across the lane units with the unit its name gives, and the committed version leaves those cells free for the placer (1,053 cells with the constant drivers and the small top-level blocks). The first version of the script was not kept, so this comparison rests on one seed of each.

## What follows

- Keep one copy of the table write registers and enables per lane unit, so that synthesis cannot merge them into a net that crosses the device on core_clk.
- Until then, constrain the merged logic again, as the first version of the floorplan did, and compare router1 on several seeds of both versions.
- Route the floorplan on several seeds to the end. Each seed needs more than an hour of router1 on this machine, so the seeds must run side by side from the start of a session.
- Then time every clock on the routed seeds, read the routed delays of the clock crossings and the hold report, and pack the bitstream.

## Not run

No routing finished, so there is no routed Fmax, hold figure, routed crossing delay or bitstream for any run. HeAP with the floorplan was tried once and not again with a longer legalization limit.
