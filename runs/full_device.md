# Full-device runs

The whole image is synthesized with `synth_ecp5 -nowidelut -abc9` and placed and routed for the LFE5U-85F-8BG381 with the real LPF (`constraints/sangay.lpf`), which gives every clock its FREQUENCY. Tools were Yosys 0.69 with `read_slang` and nextpnr-ecp5 0.11.1 with `--placer static`, on a shared 15-thread machine that other jobs loaded at the same time, so run times are only a guide.

```
make device                     # synthesis, four seeds side by side, picture and bitstream of the best seed
make device BUILD=build/r4 PNR_OPTIONS="--router router2 --threads 3"    # runs 3 and 4
make synth pack-only            # what CI runs
```

No run has routed yet. The image now fits the device, but only at 97% of its logic cells. At that density each unit is packed into a band as wide as the device, the timing estimated after placement misses every fast clock by a wide margin, and router2 does not converge.

## Runs

| Run | RTL | Logic cells after packing | Result |
|---|---|---|---|
| 1 | b3c969d, first complete lane | 132,687 of 83,640 (158%) | does not fit, placement stopped at 25 minutes |
| 2 | 717ee64, lanes and receiver cut for area | 80,311 (96.0%) | placed on four seeds; router1 stopped by hand after about 3 minutes of routing with 297,000 to 308,000 of 347,128 arcs left |
| 3 | cd51b40, crossings and reset fixes | 80,612 (96.4%) | placed on four seeds; router2 stopped after 4 to 11 iterations with 38,000 to 48,000 wires still overused |
| 4 | 56f71e3, lane timing recovered | 81,127 (97.0%) | placed on four seeds; router2 stopped after 5 to 9 iterations with 41,000 to 54,000 wires still overused (from about 112,000 after the first) |

Run 2 was stopped because router1 looked too slow; its log shows that it had been routing for only 183 seconds, so that decision was premature. Runs 3 and 4 used router2 with three threads per seed, which did not converge on this density: in run 3 the overused wires fell from 107,000 to 34,000 in seven iterations and then rose again to 39,000 and 45,000 by the eleventh. Seed 1 of run 4 was then placed again (the same placement and estimates as before) and routed with router1 (`make pnr SEED=1`). After 13 minutes of routing it had 209,636 of 353,469 arcs left, with the rate of progress falling from about 19,000 to 8,000 arcs a minute, and it was stopped for this record. Routing the saved placement with `--no-place` did not work: nextpnr packed the placed netlist again and moved both PLLs to the left edge, so that run was stopped.

## Run 4

Packing on the LPF placed all 33 I/O, the 25 IOLOGIC cells, both PLLs, the three edge clocks and the two clock dividers where the pin and bank plan puts them.

| Resource | Used | Device | Share |
|---|---|---|---|
| TRELLIS_COMB (LUT4, carry, LUT RAM) | 81,127 | 83,640 | 97.0% |
| TRELLIS_FF | 47,624 | 83,640 | 56.9% |
| TRELLIS_RAMW | 1,985 | 10,455 | 19.0% |
| DP16KD | 153 | 208 | 73.6% |
| MULT18X18D | 60 | 156 | 38.5% |
| EHXPLLL | 2 | 4 | |
| IOLOGIC | 25 | 224 | |

Timing estimated by nextpnr after placement, before routing:

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| lane_clk | 90 MHz | 55.56 | 59.25 | 63.55 | 67.76 |
| core_clk | 150 MHz | 60.96 | 68.75 | 61.27 | 57.97 |
| rx_clk | 150 MHz | 81.85 | 72.30 | 81.84 | 65.50 |
| tx_clk | 150 MHz | 112.42 | 91.47 | 104.85 | 116.24 |
| ctl_clk | 50 MHz | 92.00 | 89.36 | 89.41 | 88.91 |

The edge clocks (rx_eclk, tx_eclk at 300 MHz) drive only the IDDRX2F and ODDRX2F cells and have no fabric paths.

![Placement of run 4, seed 1](full_device_placement.png)

The picture is drawn by `scripts/placement_png.py` from the placement of seed 1 (one square per tile, coloured by the unit of the last cell found there): lanes 0 to 5 in red, green, yellow, blue, orange and purple, the core in cyan, the receiver in magenta, the control unit in grey. Each lane holds a band of its own, about a seventh of the device, and the core is squeezed into a strip along the right edge between the lanes' bands, next to the transmit pins. A lane that occupies 13% of the device out of context is packed to nearly every slice of a band as wide as the device here, and every lane's job, table and level ports run to the core across the bands of the others.

```
Info: Logic utilisation before packing:
Info:     Total LUT4s:     76381/83640    91%
Info: ⌁   group COMB pre-spacer utilisation 97.00% (target 70.00%)
Info: Max frequency for clock   '$glbnet$rx_clk': 81.85 MHz (FAIL at 150.01 MHz)
Info: Max frequency for clock '$glbnet$lane_clk': 55.56 MHz (FAIL at 90.00 MHz)
Info: Max frequency for clock  '$glbnet$ctl_clk': 92.00 MHz (PASS at 50.00 MHz)
Info: Max frequency for clock   '$glbnet$tx_clk': 112.42 MHz (FAIL at 150.01 MHz)
Info: Max frequency for clock '$glbnet$core_clk': 60.96 MHz (FAIL at 150.01 MHz)
```

nextpnr writes no path detail for a design that is not routed, so the limiting paths after placement are not known.

## Cause

Out of context the units meet or come near their clocks: the lane reaches 89 to 95 MHz (`runs/lane_ooc.md`), the receiver 211 to 234 MHz and the transmitter 249 to 259 MHz (`runs/link_ooc.md`), and the core 128 to 144 MHz. In the full image the same logic is estimated at roughly half of that, because at 97% of the logic cells the placer has to use nearly every slice: a lane becomes a band across the device instead of a compact block, and the core sits in a strip that every lane's ports must reach. The same density leaves the router no spare wires.

The image is far larger than its estimate of about 48,000 LUTs. A lane takes 11,602 logic cells against 6,000, and six of them take about 70,000 of the 83,640 cells before the link, core and control units.

## What follows

- Bring the lane towards its estimate, so that the image uses at most about 75% of the logic cells. The division of the distortion differences by lambda (two 23-step dividers per lane) and the per-candidate arithmetic of the loop are the largest parts left.
- Give router1 the hours it needs on the smaller image, one seed per core, since router2 does not converge on this device at high density.
- Then time every clock on four seeds, read the routed delays of the clock crossings and the hold report, and pack the bitstream.

## Not run

No routing finished, so there is no routed Fmax, hold figure, routed crossing delay or bitstream for any run.
