# Full-device runs

The whole image is synthesized with `synth_ecp5 -nowidelut -abc9` and placed and routed for the LFE5U-85F-8BG381 with the real LPF (`constraints/sangay.lpf`), which gives every clock its FREQUENCY. Tools were Yosys 0.69 with `read_slang` and nextpnr-ecp5 0.11.1 with `--placer static`, on a shared 15-thread machine that other jobs loaded at the same time, so run times are only a guide.

```
make device                     # synthesis, four seeds side by side, picture and bitstream of the best seed
make device BUILD=build/r4 PNR_OPTIONS="--router router2 --threads 3"    # runs 3 and 4
make synth pack-only            # what CI runs
```

Since run 7, `scripts/run_pnr.sh` loads the floorplan `flow/floorplan.py` with `--pre-place`, so `make device` and `make pnr` place every unit in a rectangle of its own.

The image routes. After the second area cut it packs into 89% of the logic cells; without a floorplan the placer spreads every lane across the device and neither router converges, and the floorplan keeps each unit in a rectangle of its own (run 7). With the lane units kept apart in synthesis, router1 finished seed 3 of run 8 after 146 minutes, and with the reset copies of run 9 it finished all six seeds in 64 to 114 minutes. Timing is not closed: on the six routed seeds of run 9 core_clk reaches 94.2 to 104.4 MHz and lane_clk 79.8 to 82.9 MHz against 150 and 90 MHz, tx_clk 139.1 to 151.7 MHz against 150 MHz, and rx_clk (149.6 to 170.1 MHz) and ctl_clk meet theirs on five and six seeds. core_clk is limited by the handshakes between the lanes and the core, lane_clk by the decision loop with longer routes than the lane has alone, and tx_clk by a block RAM read without its output register.

The architecture's second revision removes core_clk (runs 11 to 18). Its image packs into 91 to 95% of the logic cells, and strict legalisation needs six-tile seams between the floorplan's regions. Router1 routes it in 75 to 131 minutes. Only lane_clk misses on the revision as it was first built (run 14): 82.2 and 84.0 MHz against 90, with tx_clk, rx_clk and ctl_clk met on both routed seeds. Runs 15 and 16 carry the RTL mends of the receiver, reset and admission defects, and missed rx_clk on new paths into the TU store. Run 18, with those paths registered, still misses rx_clk on one seed (139.8 MHz), on the store's overflow flag, and lane_clk routes at 78.7 MHz.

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
| 8 | 30212b1, each lane unit synthesized apart, descriptor registered | 74,240 (88.8%) | placed on eight seeds; router2 (seed 5) stopped at 11,780 overused wires and rising; router1 routed seed 3 in 146 minutes (core_clk 91.1, lane_clk 81.0, rx_clk 104.2, tx_clk 143.4 MHz) and was stopped on the others, see run 8 |
| 9 | 6cc71ab, reset copies, coefficient writes registered, receive reset placed | 74,315 (88.9%) | routed on all six seeds with router1 in 64 to 114 minutes; core_clk 94.2 to 104.4, lane_clk 79.8 to 82.9 MHz; rx_clk met on five seeds, tx_clk on one, ctl_clk on all, see run 9 |
| 10 | 6cc71ab, reset synchronizers constrained (floorplan fa34db4, since undone) | 74,315 (88.9%) | routed on three seeds; core_clk 94.8 to 101.6, lane_clk 80.0 to 82.3, tx_clk 117.5 to 144.2 MHz, see run 10 |
| 11 | dbda8cc, core on lane_clk, floorplan with a packer region | 79,506 (95.1%) | placed on four seeds by the static placer; strict legalisation ran 29 minutes without finishing and was stopped, see runs 11 to 13 |
| 12 | 20e3053, lane unit 549 cells smaller, packer take a clock ahead (floorplan cc8684b) | 76,295 (91.2%) | strict legalisation ran over an hour on four seeds and was stopped; with six-tile seams (seeds 6 and 7) it legalised in minutes, but the annealing refinement then made no progress for 30 minutes and was stopped |
| 13 | 82da59c, with the lane's timing changes (floorplan e8528c7, six-tile seams) | 78,607 (94.0%) | placed on seeds 4, 2 and 3 (seed 1 stalled in the annealing refinement); estimates after placement lane_clk 73.2 to 76.1, tx_clk 127.5 to 158.5, rx_clk 108.3 to 122.3 MHz; router1 unfinished when recorded, see runs 11 to 13 |
| 14 | ba91a78, the netlist of run 13's revision with the event crossings and documents after it | 78,705 (94.1%) | routed with router1 on seeds 4 and 2 in 82 and 75 minutes (seed 3 stopped); lane_clk 82.2 and 84.0 MHz, tx_clk 165.3, rx_clk 164.0 and 154.6, ctl_clk met, see runs 14 to 18 |
| 15 | dbf3cd2, registered resets, training request in a transmit reset, receiver loss rule, admission at commit (two more DP16KD) | 78,794 (94.2%) | routed on seeds 4 and 2 in 102 and 131 minutes (seed 3 stopped); lane_clk 81.1 and 80.5, rx_clk 126.4 and 136.6 (missed), tx_clk 150.1 and 161.0 MHz |
| 16 | 9084224, commit stamps a clock earlier | 78,867 (94.3%) | routed on seed 4 in 109 minutes (seeds 2 and 3 stopped); lane_clk 84.3, rx_clk 136.8 (missed), tx_clk 157.3 MHz |
| 17 | 2e279ad, type and seq copy written from registers | 78,717 (94.1%) | routed on seed 4 in 94 minutes (seeds 2 and 5 still routing when recorded); lane_clk 79.8, rx_clk 135.9 and tx_clk 145.1 MHz (missed) |
| 18 | 998a13b, descriptors written from registers | 78,684 (94.1%) | routed on seed 4 in 63 minutes (seed 2 stalled in the annealing refinement and was stopped); lane_clk 78.7, rx_clk 139.8 (missed), tx_clk 153.7 MHz |
| 19 | 344e842, receive reset copy and a room check without the close | 78,701 (94.1%) | routed on seeds 2 and 6 in 108 and 109 minutes (seeds 4 and 5 stopped after two hours of routing with about 30,000 arcs left); lane_clk 83.4 and 80.6, rx_clk 149.9 and 137.6 (missed), tx_clk 147.0 (missed) and 157.4 MHz |
| 20 | 7baf34c and d56ae30, a rectangle for each lane's decision loop | 78,701 (94.1%) | strict legalisation did not finish on four seeds in 25 minutes (loop rectangles nested in the lanes') and 23 minutes (lane regions less the loop rectangles); stopped, and the floorplan returned to the lane rectangles (a9f5e9f) |
| 21 | 6b8e429, STATUS period of 256 words, TU store inputs registered | 78,832 (94.3%) | routed on seeds 2 and 6 in 78 and 80 minutes (seed 4 stalled in the annealing refinement, seed 5 stopped with 28,000 arcs left after 80 minutes); lane_clk 84.3 and 84.4, rx_clk 173.5 and 178.8, tx_clk 151.7 and 153.4 MHz, ctl_clk met |
| 22 | f36e32d, the packer's empty flag registered | 78,929 (94.4%) | routed on seeds 4 and 6 in 89 and 93 minutes (seeds 2 and 5 stalled in the annealing refinement and were stopped); lane_clk 80.1 and 80.6, rx_clk 172.3 and 188.9, tx_clk 144.0 and 139.1 MHz (missed); the change is reverted (ae5193e) |
| 23 | 6bae73d, the feeder waits for a lane with less queued work | 79,049 (94.5%) | routed on seeds 1, 3, 5 and 6 in 101 to 134 minutes (seeds 2 and 4 still routing when recorded); lane_clk 80.1 to 82.3, rx_clk 160.3 to 188.5, tx_clk 155.0 to 163.5 MHz, ctl_clk met |
| 24 | d055b94, a lane held in reset no longer wins the lane choice | 79,091 (94.6%) | routed on seeds 4, 5 and 2 in 64, 78 and 88 minutes (seed 6 still routing when recorded); lane_clk 82.1, 82.0 and 78.7, rx_clk 175.0, 156.6 and 183.9, tx_clk 148.9 (missed by 0.05 ns), 159.0 and 169.4 MHz, ctl_clk met |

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

core_clk stays near 65 MHz because synthesis merged registers that are identical in the six lane units into one copy that drives all of them: the table write address and enables of the lanes' rate tables (`g_lane[0].u_lane.tw_addr`, `tw_we`), their write-enable decode (up to 97 loads) and part of the descriptor arithmetic. These nets span up to 198 tiles. They need one copy per lane in the RTL, kept apart from synthesis. (Run 8 kept them apart and core_clk did not rise: the merged registers were not its limit.)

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

## Run 8

Runs 6 and 7 showed core_clk near 65 MHz after placement, and the cause found then was that flattened synthesis merged the six lane units' identical table write registers and decode into one copy that drove all six lanes. `flow/synth.tcl` now reads the design with its hierarchy (`read_slang --keep-hierarchy`), checks that there are six lane units and keeps each as a module of its own (`keep_hierarchy`); the rest is flattened. The descriptor is also registered at the lane unit's edge (lane out-of-context run record, run v28). Synthesis took 6 minutes 20 seconds, against 13 to 16 before, and gives 38,904 LUT4, 10,634 CCU2C, 1,589 TRELLIS_DPR16X4, 50,430 TRELLIS_FF, 180 DP16KD and 60 MULT18X18D. Packed, that is 74,240 logic cells (88.8%). The floorplan now constrains every lane cell to its lane, since nothing is shared between lanes, and its regions fill as follows:

| Region | Logic fill | FF fill | DP16KD used / sites | MULT used / sites |
|---|---|---|---|---|
| lane 0 / 1 / 2 | 84.5% / 80.6% / 84.3% | 53.6% / 51.2% / 53.6% | 22 / 40, 42, 38 | 10 / 40, 42, 36 |
| receiver | 64.6% | 50.7% | 0 / 13 | |
| core | 64.0% | 43.7% | 30 / 41 | |
| control | 46.7% | 33.0% | 3 / 9 | |
| transmitter | 30.5% | 14.1% | 0 / 2 | |
| lane 3 / 4 / 5 | 78.5% / 80.5% / 84.4% | 49.9% / 51.1% / 53.5% | 22 / 40, 40, 36 | 10 / 20, 21, 18 |
| TU store | 10.6% | 11.6% | 15 / 20 | |

Estimated by nextpnr after placement (static placer, MHz) and the placed wirelength:

| Seed | lane_clk | core_clk | rx_clk | tx_clk | ctl_clk | Wirelength |
|---|---|---|---|---|---|---|
| 1 | 71.78 | 63.63 | 61.95 | 127.86 | 135.54 | 565,448 |
| 2 | 74.57 | 68.46 | 61.95 | 102.20 | 110.41 | 567,997 |
| 3 | 71.24 | 63.60 | 68.25 | 115.73 | 131.13 | 570,323 |
| 4 | 67.97 | 67.06 | 62.06 | 128.65 | 138.95 | 573,925 |
| 5 | 74.55 | 67.17 | 67.11 | 120.93 | 131.53 | 561,505 |
| 6 | 74.53 | 62.15 | 65.07 | 114.09 | 133.71 | 565,247 |
| 7 | 71.31 | 71.84 | 73.87 | 100.51 | 135.54 | 573,158 |
| 8 | 70.64 | 70.09 | 75.41 | 103.51 | 131.13 | 568,414 |

core_clk did not rise, so the merged registers were not what limited it. nextpnr reports critical paths only after routing, so seed 1 was placed again with `--no-route` and its placed netlist was read with `scripts/net_spans.py`, which lists nets by the tile distance from driver to farthest load. Excerpt (distances in tiles of the 127 x 96 grid):

| Net | Nets | Longest | Loads | Driver | Farthest load |
|---|---|---|---|---|---|
| rx_rst | 1 | 118 | 12 | reset synchronizer at (117, 41) | TU store at (18, 60) |
| lane_rst | 1 | 98 | 12 | reset synchronizer at (118, 41) | lane 3 at (33, 54) |
| tbl_data, job, cin_data, cin_addr | 155 | 91 | 6 to 12 | core feeder and loader | lane 2 and lane 5 memories and registers |
| res | 116 | 83 | 1 | lane 3 result register at (19, 78) | core reorder logic at (77, 53) |
| lout_addr, lout_data | 60 | 60 | | core reorder, lane level memories | |
| core_rst | 1 | 130 | 3,400 | reset synchronizer at (119, 41) | across the device |

The reset synchronizers are small top-level blocks that the floorplan leaves free, and the placer put all of them next to the control unit at the right edge, where their asynchronous inputs come from. A synchronous reset with 3,400 loads across the device, or one that crosses it to reach 12, cannot meet 150 MHz, and 118 tiles of wire with one LUT account for about the 16 ns that rx_clk's estimate implies. The broadcast buses from the core's feeder reach the far corners of the outer lanes in one clock. Run 9 addresses the resets and the coefficient bus.

router2 on seed 5 (four threads, `--router2-heatmap`) went from 98,485 overused wires after the first iteration to 11,780 after the twelfth, the lowest of any run, and then rose to 12,959 by the fifteenth, when it was stopped. `scripts/heatmap_regions.py` sums its congestion map of the twelfth iteration over the floorplan's regions:

| Region | Congestion per tile |
|---|---|
| core | 8.17 |
| lane 4 | 3.59 |
| lane 1 | 2.44 |
| lane 3 | 1.61 |
| lanes 0, 2 and 5, receiver, TU store, control | 0.73 to 1.05 |
| transmitter | 0.41 |

Inside the core region, columns 60 to 79 carry 5,118 of its 10,833. That is where the reorder (1,873 cells in x 55 to 85) and the packer (1,584 cells) sit next to the edges of lanes 1 and 4, and where the reorder selects the 165 result bits and 64 level bits of one of six lanes: about 1,400 nets from all six lanes end there. By net, the overuse falls on the lanes' own nets (9,959 of 24,182, most in lanes 4, 1 and 3, and of those most in the post stage, which sits at the lane's edge towards the core), on the result buses (1,639), the level buses (597) and the reorder's select.

router1 ran on seeds 1 to 8 (`scripts/router_progress.py` on the logs). Seeds that stalled early, at 50 to 450 seconds per 1,000 arcs with most arcs ripped up again, were stopped to free their cores for run 9. Seed 3 slowed to about 250 seconds per 1,000 arcs with some 52,000 arcs left, recovered, and finished after 146 minutes of routing, the first full-device route of this image:

| Seed | Routing time | Arcs left of about 328,500 | Seconds for the last 1,000 arcs |
|---|---|---|---|
| 1 | 32 minutes, stopped | 317,653 | 115 |
| 2 | 52 minutes, stopped | 108,531 | 443 |
| 3 | 146 minutes | 0, routed | |
| 4 | 30 minutes, stopped | 272,216 | 171 |
| 5 | 110 minutes, stopped | 27,504 | 259 |
| 6 | 11 minutes, stopped | 311,684 | 51 |
| 7 | 66 minutes, stopped | 98,524 | 103 |
| 8 | 10 minutes, stopped | 316,908 | 88 |

Seed 3 routed (MHz, against 150 for core_clk, rx_clk and tx_clk, 90 for lane_clk and 50 for ctl_clk): core_clk 91.14, lane_clk 80.97, rx_clk 104.23, tx_clk 143.37, ctl_clk 136.09. Its worst rx_clk path is the one found after placement, from the receive reset synchronizer to the TU store, 9.59 ns with 0.54 ns of logic, and its worst core_clk path starts at core_rst (10.97 ns, from `core_rst_TRELLIS_FF_Q` to `u_core.u_front.feed_lost_TRELLIS_FF_Q`).

## Run 9

Commit 6cc71ab takes the long nets of run 8 out of the clock paths where the RTL allows it without a change of protocol:

- Each lane unit keeps its own copy of core_rst and lane_rst, one clock behind the synchronizer, and the rest of the core domain takes a top-level copy of the same depth, so a domain still takes and leaves reset in one clock (clock and reset notes, Resets).
- Coefficient writes are accepted in their own clock and written into the lane's block RAMs one clock later from registers at the lane unit's edge, as the descriptor already was.
- The floorplan keeps the receive reset synchronizer in the receiver region.

The netlist has 39,015 LUT4, 10,624 CCU2C and 50,887 flip-flops and packs into 74,315 logic cells (88.9%). `make tb-ci` (51 passed), `make tb-icarus` (3 passed), lane-sim on all six streams and the netlist smoke test (`make tb-gate`, 3 passed in 21 minutes) pass on this commit.

Estimated after placement (MHz):

| Seed | lane_clk | core_clk | rx_clk | tx_clk | ctl_clk |
|---|---|---|---|---|---|
| 1 | 76.23 | 71.81 | 116.97 | 124.67 | 129.99 |
| 2 | 77.80 | 85.11 | 105.19 | 151.68 | 128.95 |
| 3 | 70.59 | 64.80 | 106.64 | 112.50 | 127.93 |
| 4 | 75.06 | 80.69 | 129.15 | 146.63 | 104.68 |
| 5 | 76.33 | 79.54 | 115.01 | 139.84 | 130.07 |
| 6 | 74.37 | 79.88 | 106.89 | 111.72 | 138.60 |

rx_clk rose from 62 to 75 MHz to 105 to 129 MHz with the receive reset in place, and core_clk from 62 to 72 MHz to 65 to 85 MHz.

`scripts/net_spans.py` on seed 1, placed again with `--no-route`, shows core_rst gone from the nets of more than 200 loads and rx_rst inside the receiver. The synchronizers of core_rst and lane_rst, however, were still placed at the right edge next to the control unit, 90 and 91 tiles from the farthest of the copies they drive, and the transmit synchronizer 92 tiles from one of its loads. Run 10 constrains them.

### Routed

router1 finished on all six seeds, in 64 to 114 minutes of routing. With seed 3 of run 8, these are the first routed runs of the whole image. Routed (MHz, `python3 scripts/pnr_summary.py report.json`), with nextpnr's estimate after placement in brackets:

| Seed | Routing time | core_clk | lane_clk | rx_clk | tx_clk | ctl_clk |
|---|---|---|---|---|---|---|
| 1 | 69 minutes | 94.2 (71.8) | 79.8 (76.2) | 156.9 (117.0) | 140.6 (124.7) | 134.2 (130.0) |
| 2 | 78 minutes | 101.9 (85.1) | 82.9 (77.8) | 152.9 (105.2) | 151.7 (151.7) | 132.9 (129.0) |
| 3 | 80 minutes | 99.8 (64.8) | 81.0 (70.6) | 149.6 (106.6) | 142.3 (112.5) | 133.7 (127.9) |
| 4 | 101 minutes | 104.4 (80.7) | 80.2 (75.1) | 170.1 (129.2) | 148.7 (146.6) | 127.7 (104.7) |
| 5 | 64 minutes | 97.9 (79.5) | 80.5 (76.3) | 151.4 (115.0) | 145.0 (139.8) | 133.7 (130.1) |
| 6 | 114 minutes | 102.3 (79.9) | 82.1 (74.4) | 154.8 (106.9) | 139.1 (111.7) | 134.1 (138.6) |
| Target | | 150 | 90 | 150 | 150 | 50 |

Seed 4 is the best by the measure of `make device` (the worst ratio of a clock to its target, core_clk at 0.70): it meets rx_clk and ctl_clk, misses core_clk by 2.91 ns, lane_clk by 1.36 ns and tx_clk by 0.06 ns. Seed 2 is the only seed that meets tx_clk, and seed 3 misses rx_clk by 0.02 ns. Routed, core_clk was 16.8 to 35.0 MHz and lane_clk 3.6 to 10.4 MHz above the estimate after placement. Seed 5 took 95 minutes from start to finish, of which 64 were routing.

Utilization (seed 4): 74,315 of 83,640 TRELLIS_COMB (69,797 LUT4 among them), 50,887 TRELLIS_FF, 1,589 TRELLIS_RAMW, 180 of 208 DP16KD, 60 of 156 MULT18X18D, both EHXPLLL, 33 I/O, 25 IOLOGIC, 3 ECLKSYNCB, 2 CLKDIVF and 5 DCCA.

Worst path per clock, seed 4:

```
core_clk:  9.58 ns, 2.30 ns logic, 7.28 ns routing, from g_lane[0].u_lane.lane_dead_c_TRELLIS_FF_Q to u_core.u_front.next_valid_TRELLIS_FF_Q
lane_clk: 12.47 ns, 3.11 ns logic, 9.35 ns routing, from g_lane[5].u_lane.u_lane.u_front.r_sbx_TRELLIS_FF_Q_2 to g_lane[5].u_lane.u_lane.u_loop.c1_zsum_TRELLIS_FF_Q_5
tx_clk:    6.72 ns, 4.64 ns logic, 2.09 ns routing, from u_core.u_txq.mem.0.1 to u_tx.tx_word_TRELLIS_FF_Q_24
rx_clk:    5.88 ns, 1.48 ns logic, 4.40 ns routing, from u_rx.framer.word_c_TRELLIS_FF_Q_46 to u_rx.framer.head_good_TRELLIS_FF_Q
ctl_clk:   7.83 ns, 4.98 ns logic, 2.85 ns routing, from u_ctl.snap_even.0.0 to u_ctl.u_spi.shift_out_TRELLIS_FF_Q_17
```

Excerpt of the core_clk path in the log of seed 4:

```
Info:   clk-to-q  0.40  0.40 Source g_lane[0].u_lane.lane_dead_c_TRELLIS_FF_Q.Q
Info:      logic  0.18  1.06 Source g_lane[0].u_lane.core_dead_LUT4_Z.F
Info:      logic  0.18  3.27 Source g_lane[0].u_lane.job_ready_LUT4_Z.F
Info:    routing  1.22  4.49 Net job_ready[0] (22,42) -> (43,42)
Info:      logic  0.18  4.67 Source u_core.u_front.free_pick_LUT4_Z_2_C_LUT4_Z_D_LUT4_Z.F
Info:      logic  0.18  7.61 Source u_core.u_front.feed_start_LUT4_Z.F
Info:    routing  1.04  8.65 Net u_core.u_front.feed_lost_LUT4_C_D_LUT4_D_Z[1] (37,47) -> (34,39)
Info:      setup  0.29  9.58 Source u_core.u_front.next_valid_TRELLIS_FF_Q.LSR
Info: 2.30 ns logic, 7.28 ns routing
```

- core_clk is limited by the handshake from a lane to the core's feeder on seeds 1, 2, 4 and 5: `job_ready` is formed in the lane unit from its reset, slot and coefficient state and goes, without a register, into the feeder's choice of the next lane and from there into the feeder's state, three LUTs in the lane and six in the core, with 21 tiles between them on seed 4 and 53 on seed 2. On seed 3 the worst path is inside the TU store, from its read-side descriptor valid flag into its descriptor block RAM (10.03 ns), and on seed 6 it is the level read from lane 0's block RAM into the reorder (9.78 ns, 0.54 ns of logic). Closing 150 MHz needs `job_ready` and the other lane-to-core signals registered at both ends, with the protocol changes that the added clocks bring.
- lane_clk is limited by paths into the decision loop on every seed, as out of context: 12.07 to 12.53 ns with 9.1 to 9.7 ns of routing, where the lane alone in the same rectangle routed its worst loop path in 10.64 and 10.81 ns (run v29). The wires between the core and the other lanes that cross the lane's rectangle lengthen its routes.
- tx_clk is limited by the block RAM of the transmit queue, read without its output register (4.10 ns clock-to-output), into the STATUS CRC, on five seeds of six.

Crossing paths between clocks (seed 4), which nextpnr reports without a requirement:

| From | To | Delay | Path |
|---|---|---|---|
| core_clk | lane_clk | 9.37 ns | descriptor flip-flops `job_par` to the lane's context table |
| lane_clk | core_clk | 3.90 ns | the lane source's read address register to the coefficient block RAM, whose read port is on lane_clk and write port on core_clk |
| ctl_clk | rx_clk | 6.09 ns | soft reset timer to the receive reset synchronizer |
| other pairs | | 0.91 to 3.92 ns | toggles, Gray-coded pointers, snapshot data and reset requests into their synchronizers and capture registers |

The crossings other than the first two end in synchronizers or in snapshot registers that are read after a synchronized handshake. The descriptor path ends in a read that the lane makes three or more lane clocks after it has seen the job's toggle through its synchronizer (clock and reset notes); at 9.15 to 9.37 ns on the seeds read it is the longest crossing, against 33 ns for three lane clocks.

nextpnr-ecp5 0.11.1 has no hold analysis, so hold was not checked on the routed design. The bitstream of seed 4 was packed (`ecppack --compress`, 1,871,666 bytes, about 4 seconds) and not kept.

![Placement of run 9, seed 4](full_device_placement.png)

The picture is drawn by `scripts/placement_png.py` from the routed netlist of seed 4 (one square per tile, coloured by the unit of the last cell found there): lanes 0 to 5 in red, green, yellow, blue, orange and purple, the core in cyan, the receiver in magenta, the control unit in grey, the transmitter in lime. The TU store shares its tiles with lane 3 and is hidden by it.

Runs 8 to 10 were started seed by seed with `scripts/run_pnr.sh BUILD/pnr SYNTH_JSON constraints/sangay.lpf SEED --timing-allow-fail`, which is what `make device` runs for each seed, so that stalled seeds could be stopped one by one; the summaries, the picture and the bitstream were then made with the scripts that `make device` calls. The closing part of `scripts/run_device.sh`, run by itself on the six routed seeds, chose seed 4, drew the committed picture and packed a bitstream of the same size. To rebuild run 9 in one command (about 95 minutes per seed on this machine, seeds side by side; the target exits nonzero because timing is missed):

```
git checkout 6cc71ab
make device SEEDS="1 2 3 4 5 6"
```

The RTL, the synthesis of the whole image and the floorplan are the same at commit 7eb7d25 and later, so `make device SEEDS="1 2 3 4 5 6"` there places the same netlist in the same regions.


## Run 10

The netlist of run 9 with the floorplan of commit fa34db4, which puts the synchronizers of core_rst and lane_rst in the core region, in the middle of the device, and the transmit synchronizer in the transmitter's region. Seeds 1 to 3, router1, routed (MHz, estimate after placement in brackets):

| Seed | Routing time | core_clk | lane_clk | rx_clk | tx_clk | ctl_clk |
|---|---|---|---|---|---|---|
| 1 | 68 minutes | 100.8 (76.2) | 80.0 (76.3) | 155.2 (115.8) | 123.3 (103.5) | 132.2 (134.0) |
| 2 | 61 minutes | 94.8 (73.4) | 80.6 (74.9) | 138.7 (92.2) | 144.2 (117.4) | 134.4 (131.0) |
| 3 | 74 minutes | 101.6 (70.5) | 82.3 (72.5) | 151.0 (108.3) | 117.5 (101.8) | 135.8 (135.9) |

core_clk and lane_clk stay inside the spread of run 9, because their worst paths are the handshakes from the lanes to the feeder (seeds 1 and 2), the TU store's descriptor read (seed 3) and the decision loop, not the resets. tx_clk fell to 123.3 and 117.5 MHz on seeds 1 and 3, on the same path from the transmit queue's block RAM into the STATUS CRC (8.11 and 8.51 ns); three seeds do not show whether the floorplan change or the placement caused that. Since the change bought nothing measurable, commit 7eb7d25 restores the floorplan of run 9, and `make device` at that commit or later places as run 9 did.


## Runs 11 to 13: the core on lane_clk

Run 9 showed that a 150 MHz core spread across the middle of the device, talking to six lanes through unregistered handshakes, could not close. The architecture's second revision removes core_clk: the core runs on lane_clk between the TU store's read port and the record memories, the lanes are registered at both ends with a pipeline stage between, a lane returns its result as a granted stream of 128-bit beats on one copy bus, and the packer runs on tx_clk behind an in-order final pointer. Out of context every new unit meets its own target except the core's tx_clk side (core 129.2 and 129.3 MHz on lane_clk against 120, 189.7 and 192.4 MHz on tx_clk against 200; TU store 190.8 to 192.3 and 225.5 to 233.8 MHz; see the README's status).

The first netlist of the revision (run 11) packed into 79,506 logic cells, 95.1% of the device, because each lane unit grew by about 600 cells with the wider interface. The static placer reached an overlap of 20% after about 650 iterations, and then strict legalisation did not finish in 29 minutes on any seed. Run 12 took 549 cells out of each lane unit (the read-during-write bypass logic that yosys had added to every block RAM output, and narrower selects), which brought the image to 91.2%, and gave the packer a larger region. Strict legalisation still ran for over an hour on all four seeds. The cause is the legaliser, which searches for a site around a cell's current position: a cell that global placement left outside its region is searched for near the wrong place, and with two-tile seams between regions that are 85 to 89% full the search rarely lands inside. With six-tile seams (commit e8528c7) the same netlist legalised within minutes on two seeds, but the annealing refinement that follows then printed no progress for 30 minutes and was stopped, since the run of the later netlist had started by then.

Run 13 carries the lane's timing changes of runs v30 to v38 (runs/lane_ooc.md), at 78,607 cells (94.0%), with the six-tile seams:

```
seed 4: Info: SA placement time 1293.71s
seed 4: Info: Max frequency for clock '$glbnet$lane_clk': 76.05 MHz (FAIL at 90.00 MHz)
seed 4: Info: Max frequency for clock   '$glbnet$tx_clk': 132.33 MHz (FAIL at 150.01 MHz)
seed 4: Info: Max frequency for clock   '$glbnet$rx_clk': 122.29 MHz (FAIL at 150.01 MHz)
seed 4: Info: Routing 349165 arcs.
seed 4: Info:     501000 |   141600     350859 |  414   586 |     93895|       9.73    3347.35|
seed 3: Info: Max frequency for clock   '$glbnet$tx_clk': 158.45 MHz (PASS at 150.01 MHz)
seed 1: Info:   at iteration #15: temp = 0.000000, timing cost = 5699, wirelen = 648208
```

Estimates after placement, in MHz (nextpnr's estimate; in run 10 the first architecture's lane_clk estimates of 72.5 to 76.3 MHz routed at 80.0 to 82.3 MHz):

| Seed | Annealing refinement | lane_clk | tx_clk | rx_clk | ctl_clk | Routing |
|---|---|---|---|---|---|---|
| 4 (committed) | 21.6 minutes | 76.05 | 132.33 | 122.29 | 136.59 | 93,895 of 349,165 arcs left after 56 minutes |
| 1 | stalled after iteration 15 for over an hour | | | | | not reached |
| 2 | 26.2 minutes | 74.91 | 127.49 | 112.68 | 129.99 | 107,860 arcs left after 52 minutes |
| 3 | 28.1 minutes | 73.18 | 158.45 | 108.33 | 129.42 | 125,874 arcs left after 47 minutes |

Router1 slowed from about 12,600 arcs a minute in its first ten minutes to about 1,300 a minute after 50 minutes on seed 4, so no seed had finished when this record was written, and the routed figures, the crossing delays and the hold check of this revision are still to come. lane_clk is about 15% short of 90 MHz in the estimates, as in the first architecture, and the lane alone in its rectangle misses its own target (100.94 MHz against 105 MHz, runs v30 to v38), so the image will not close lane_clk with this lane. tx_clk and rx_clk are estimated short of 150 MHz on most seeds; in run 10 the estimates of those two clocks rose by 20 to 50% after routing, so they are not conclusive.

There is no placement picture of run 13: nextpnr writes the placed netlist only when a run ends. The seeds ran side by side with other jobs on the 15-thread machine, so the times are only a guide. The netlist is that of commit 82da59c; the commits after it change the event crossings (cdc_events), simulation checks that synthesis leaves out, and documents.

## Runs 14 to 18: the revision routed, and the RTL mends

Run 14 routes the netlist of commit ba91a78, which differs from run 13's only in the event crossings, on the committed seed 4 and seed 2; seed 3 was stopped after an hour at about 290 seconds per 1,000 arcs. Routed, in MHz, with nextpnr's estimate after placement in brackets:

| Run, seed | Routing time | lane_clk | tx_clk | rx_clk | ctl_clk |
|---|---|---|---|---|---|
| 14, 4 | 82 minutes | 82.24 (75.01) | 165.26 (133.30) | 163.99 (116.13) | 133.64 |
| 14, 2 | 75 minutes | 84.03 (70.03) | 165.34 (149.37) | 154.61 (109.47) | 131.56 |
| 15, 4 | 102 minutes | 81.07 (74.37) | 150.06 (120.03) | 126.44 (93.15) | 131.89 |
| 15, 2 | 131 minutes | 80.47 (72.29) | 160.98 (137.14) | 136.59 (105.00) | 135.56 |
| 16, 4 | 109 minutes | 84.27 (73.29) | 157.28 (138.54) | 136.76 (113.03) | 130.31 |
| 17, 4 | 94 minutes | 79.79 (69.46) | 145.12 (127.49) | 135.89 (100.09) | 131.13 |
| 18, 4 | 63 minutes | 78.65 (69.74) | 153.73 (130.68) | 139.78 (111.47) | 121.82 |
| 19, 2 | 108 minutes | 83.44 (72.82) | 146.99 (133.42) | 149.90 (118.78) | 131.65 |
| 19, 6 | 109 minutes | 80.64 (67.12) | 157.38 (139.18) | 137.59 (126.31) | 119.69 |
| 21, 2 | 78 minutes | 84.26 (72.52) | 151.68 (126.49) | 173.52 (146.26) | 131.15 |
| 21, 6 | 80 minutes | 84.42 (72.52) | 153.40 (123.72) | 178.76 (162.47) | 132.89 |
| 22, 4 | 89 minutes | 80.06 (65.27) | 143.97 (117.73) | 172.29 (154.68) | 122.61 |
| 22, 6 | 93 minutes | 80.57 (70.03) | 139.06 (123.58) | 188.86 (165.81) | 127.76 |
| 23, 1 | 115 minutes | 81.53 (68.52) | 154.99 (127.21) | 169.32 (139.06) | 125.14 |
| 23, 3 | 126 minutes | 82.29 (70.15) | 157.48 (123.58) | 188.01 (171.09) | 122.22 |
| 23, 5 | 101 minutes | 82.05 (69.13) | 163.45 (137.42) | 188.50 (160.85) | 124.86 |
| 23, 6 | 134 minutes | 80.06 (68.23) | 159.87 (145.20) | 160.33 (165.81) | 129.07 |
| 24, 4 | 64 minutes | 82.13 (67.65) | 148.85 (129.63) | 174.95 (169.29) | 134.03 |
| 24, 5 | 78 minutes | 81.97 (68.81) | 158.96 (123.58) | 156.62 (147.60) | 132.12 |
| 24, 2 | 88 minutes | 78.70 (67.65) | 169.38 (142.76) | 183.86 (162.47) | 133.51 |

lane_clk is the only clock that run 14 misses. Its worst paths are the lane's decision loop, for example on seed 2 from `u_loop.ra_sig_m` through the significance LUT RAM read and the carry chain of `b_op` (11.90 ns, 2.19 ns of it logic), with 2.58 ns for one net that crosses 26 tiles of the lane's rectangle. The routed lane is 7 to 9% short of 90 MHz; alone in its rectangle it reached 100.94 MHz (runs v30 to v38), so the full device takes back about a fifth, as the first architecture did.

```
seed 2: Info: Router1 time 4491.65s
seed 2: Warning: Max frequency for clock '$glbnet$lane_clk': 84.03 MHz (FAIL at 90.00 MHz)
seed 2: Info: Max frequency for clock   '$glbnet$rx_clk': 154.61 MHz (PASS at 150.01 MHz)
seed 2: Info: Max frequency for clock   '$glbnet$tx_clk': 165.34 MHz (PASS at 150.01 MHz)
seed 2: Info: Max frequency for clock  '$glbnet$ctl_clk': 131.56 MHz (PASS at 50.00 MHz)
```

Every crossing is within the faster clock's period on the routed seeds of runs 14 and 15; the longest is 5.88 ns of 6.67 ns (ctl_clk to rx_clk on run 14, seed 2, the soft reset request into the receive synchronizer). The crossing report first stopped on run 14 with "neither <async> nor posedge $glbnet$ctl_clk has a constraint", because nextpnr names path ends by edge and clock; commit da0b02c reads that form. The hold check ran on every routed seed and exits with "no sign-off" as before: no hold violation is computed, but the SDF gives every register clock pin on the global nets zero delay, so skew is unknown (`doc/hold_check.rst`).

Run 15 carries the RTL mends of the receiver loss rule, the registered resets, the training request in a transmit reset, the aligned flag and the admission time taken at the commit into the TU store. The last one adds two block RAMs to the store: a copy of each descriptor's type and seq, which the read side runs through the gap rule, and the commit stamps. The store's block RAMs no longer fitted below its rectangle ("store is 1 DP16KD short" at pre-placement), so commit dbf3cd2 lets lane 3 reach eight more columns of block RAM. rx_clk then missed on both seeds. On seed 4 the close logic reached the copy's write address, 32 tiles from the framer, in one clock (7.91 ns, 6.41 ns of it routing); on seed 2 the same kind of path reached the descriptor memory's address (7.32 ns). Commits 2e279ad and 998a13b write both memories from registers in the clock after the close, with a pointer for the read side that steps in that clock. The TU store out of context went from rd_clk 101.6 to 105.5 MHz (the gap rule straight from the block RAM output) to 177.1 to 181.9 MHz and from rx_clk 187.3 to 203.2 MHz to 201.6 to 235.0 MHz.

Run 18 routes the newest RTL (commit 998a13b) on seed 4; seed 2 stalled in the annealing refinement at iteration 15 for over 20 minutes and was stopped. rx_clk misses at 139.78 MHz on a path that existed before the mends (run 14's worst rx_clk path ended at the same flop): from the receive reset's output flop, placed 22 tiles from its loads at the receiver region's seam, through the aligner's loss, the store's open and descriptor room check into `wr_overflow` (7.15 ns, 5.50 ns of it routing). Register copies of rx_rst near the store, or a registered room check, are the next step. lane_clk is 78.65 MHz on the decision loop (`u_loop.sacc` of lane 2), within the spread of runs 14 to 16. Every crossing is within its bound (longest 5.51 ns); the hold check computes no violation and gives no sign-off.

```
seed 4: Info: Router1 time 3768.83s
seed 4: Warning: Max frequency for clock '$glbnet$lane_clk': 78.65 MHz (FAIL at 90.00 MHz)
seed 4: Warning: Max frequency for clock   '$glbnet$rx_clk': 139.78 MHz (FAIL at 150.01 MHz)
seed 4: Info: Max frequency for clock   '$glbnet$tx_clk': 153.73 MHz (PASS at 150.01 MHz)
seed 4: Info: Max frequency for clock  '$glbnet$ctl_clk': 121.82 MHz (PASS at 50.00 MHz)
```

Run 17 (commit 2e279ad) routed seed 4 before the descriptor memory's write was registered, and it misses rx_clk at 135.89 MHz on exactly that path (from the receive reset flop to the descriptor block RAM's address, 7.36 ns), which commit 998a13b removes; its tx_clk of 145.12 MHz is the packer's placement, as in run 15. Seeds 2 and 5 of run 17 were still routing when this record was written.

Run 19 (commit 344e842) gives the receiver a copy of its reset and takes the store's descriptor room check off the framer's close. The old worst path is gone, but rx_clk still misses on both routed seeds, now on the path from the framer's header check through `store_open` into the store's IDLE write, `desc_write` and the descriptor free count (seed 2 6.67 ns, seed 6 7.27 ns, 5.0 to 5.4 ns of it routing between the receiver and the store regions). Commit 6b8e429 takes every write-side input of the store into a register in the store. Seed 2 also misses tx_clk at 146.99 MHz, on the packer's `sent_ok` (a 10-bit pointer compare) and a 1.54 ns net to `sent_below` 16 tiles away; seed 6 meets tx_clk. lane_clk is 83.44 and 80.64 MHz, on the decision loops of lanes 4 and 0. Every crossing is within its bound on both seeds (longest 5.00 ns); the hold check computes no violation and gives no sign-off.

```
seed 2: Info: Router1 time 6497.93s
seed 2: Warning: Max frequency for clock '$glbnet$lane_clk': 83.44 MHz (FAIL at 90.00 MHz)
seed 2: Warning: Max frequency for clock   '$glbnet$rx_clk': 149.90 MHz (FAIL at 150.01 MHz)
seed 2: Warning: Max frequency for clock   '$glbnet$tx_clk': 146.99 MHz (FAIL at 150.01 MHz)
seed 2: Info: Max frequency for clock  '$glbnet$ctl_clk': 131.65 MHz (PASS at 50.00 MHz)
```

Run 20 tried a rectangle for each lane's decision loop, because the routed loop paths of run 18 crossed about 30 x 25 tiles of the lane's rectangle and the loop alone in lane 0's rectangle had gained 5 MHz on the worst of four seeds with one (`runs/lane_ooc.md`). With the loop rectangles inside the lanes' rectangles, strict legalisation ran 25 minutes on four seeds without finishing; with each lane's region made its rectangle less the loop's, it ran 23 minutes on four seeds without finishing. Both were stopped, as strict legalisation without seams was in runs 11 and 12, and the floorplan returned to the lane rectangles.

Run 21 (commit 6b8e429) carries the registered TU store inputs and the STATUS period of 256 words. rx_clk now meets with 16 to 19% to spare (173.52 and 178.76 MHz, the worst path a store pointer synchronizer into the write side's free count), tx_clk meets on both routed seeds, and only lane_clk misses, at 84.26 and 84.42 MHz, on the decision loops of lanes 5 and 4 (`ra_sig_z` to `d_bs`, 11.87 ns, 9.49 ns of it routing). Every crossing is within its bound (longest 5.47 ns); the hold check computes no violation and gives no sign-off.

```
seed 6: Info: Router1 time 4810.47s
seed 6: Info: Max frequency for clock   '$glbnet$rx_clk': 178.76 MHz (PASS at 150.01 MHz)
seed 6: Info: Max frequency for clock  '$glbnet$ctl_clk': 132.89 MHz (PASS at 50.00 MHz)
seed 6: Info: Max frequency for clock   '$glbnet$tx_clk': 153.40 MHz (PASS at 150.01 MHz)
seed 6: Warning: Max frequency for clock '$glbnet$lane_clk': 84.42 MHz (FAIL at 90.00 MHz)
```

Run 22 (commit f36e32d) registers the packer's empty flag, for the tx_clk path that run 19 missed on seed 2. It made tx_clk worse: the flag's register now takes `frame_sent`, which comes from the transmitter 1.5 to 1.7 ns away, through the free pointer's adder and a 10-bit compare (6.95 and 7.19 ns), and tx_clk misses on both routed seeds at 143.97 and 139.06 MHz, where run 21 met it on both. Commit ae5193e reverts the change, so the newest RTL is again that of run 21. A fix that keeps `frame_sent` off the compare, for example a registered copy of `frame_sent` with the pop taken a clock later, was not tried. Seeds 2 and 5 stalled in the annealing refinement and were stopped.

Runs 23 and 24 carry the feeder's wait for a lane with less queued work (commit 6bae73d), which the dense-content rate needed (Rate runs), and its mend for a lane held in reset (commit d055b94, one more term in each lane's `lane_ready`). The netlist grew by 129 LUT4 and 45 CCU2C over run 21. Both runs placed every seed without a stall in the annealing refinement. The lane choice and the reorder's receiver are on no worst path. lane_clk misses on every routed seed, again on the lanes' decision loops, and every other clock is met but tx_clk on seed 4 of run 24, which misses by 0.05 ns on the record memory's output into the packer's `ready_final` register, a path that no change of these runs touched and that run 23 met on four seeds:

```
run 24, seed 4: posedge lane_clk: 12.18 ns, 1.80 ns logic in 10 cells, from g_lane[4].u_lane.u_lane.u_loop.ra_z to g_lane[4].u_lane.u_lane.u_loop.d_cc
run 24, seed 4: posedge tx_clk: 6.72 ns, 0.90 ns logic in 5 cells, from u_core.u_records.g_column[0].u_ram to u_core.u_packer.ready_final
run 24, seed 5: posedge lane_clk: 12.20 ns, 1.98 ns logic in 11 cells, from g_lane[4].u_lane.u_lane.u_loop.ra_gp_m to g_lane[4].u_lane.u_lane.u_loop.d_bs
run 24, seed 5: Info: Router1 time 4664.59s
```

Every crossing is within the faster clock's period on the routed seeds of run 24 (longest 5.32, 5.17 and 5.26 ns on seeds 4, 5 and 2). The hold check on seeds 4 and 5 computed no violation and ended with "no sign-off", as before (8,895 and 8,906 paths rest on single-valued delays). The placement picture is seed 5 of run 24, the best routed seed that meets every clock but lane_clk.

![Placement of the best routed seed](full_device_placement.png)

The picture is drawn by `scripts/placement_png.py` from the routed seed 5 of run 24: lanes 0 to 5 in red, green, yellow, blue, orange and purple, the core in cyan, the TU store in teal, the receiver in magenta, the control unit in grey, the transmitter in lime. The seeds ran side by side with other jobs on the 15-thread machine, so the times are only a guide.

## What follows

The first three items of the list after run 10 are done in the revision: every lane signal is registered at both ends, the result path into the reorder is 128 bits per lane on one copy bus, and the transmit queue and the record memories are read through their output registers. The revision routes, and only lane_clk misses. Next:

- The lane's decision loop is 7 to 13% short of 90 MHz routed (78.7 to 82.1 MHz in run 24, 84.3 and 84.4 MHz in run 21) and 4% short of its own 105 MHz alone in its rectangle. A rectangle of its own for the loop helped alone in lane 0's rectangle but did not legalise in the full image (run 20). Closing it needs a change of the loop's structure: its recurrences are one clock long and its nets cross much of the lane's rectangle.
- The annealing refinement stalls on some seeds (seed 1 of run 13, seed 3 of run 16, seed 2 of run 18, seed 4 of run 21, seeds 2 and 5 of run 22). Cutting area in the lane (the two dividers by lambda in the front end, the rate tables in LUT RAM) would give the placer room.
- A clock-tree skew figure for the hold check.

## Not run

No bitstream was loaded into a device. Router2 was not run on the netlists of runs 9 to 24. Seeds 2 and 4 of run 23 and seed 6 of run 24 were still routing when this record was written. HeAP with the floorplan (run 12's netlist, seed 5, default cell placement timeout) printed nothing after "Running main analytical placer" for 10 minutes and was stopped, as in run 9. Seeds that stalled in the annealing refinement or routed at under 300 arcs a second for an hour were stopped to free their cores.
