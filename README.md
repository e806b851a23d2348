# sangay-rdoq

sangay-rdoq is the production image of a VVC rate-distortion-optimized quantization (RDOQ) coprocessor on one Lattice ECP5 LFE5U-85F-8BG381. A host encoder streams transform units and per-slice rate tables over a 12-pair 600 Mb/s LVDS link, six 90 MHz RDOQ lanes choose the levels, and the results return in input order over a matching link. A C++ model defines every output bit.

## Documents

| Document | Content |
|---|---|
| `doc/specification.rst` | link, frames, tables, RDOQ arithmetic, errors, resets, rates and latency |
| `doc/interface.rst` | ports, SPI protocol, register map, where requests meet |
| `doc/microarchitecture.rst` | units and the interfaces between them |
| `doc/pinout.rst` | pin and bank plan, clock plan |
| `doc/floorplan.rst` | floorplan regions, their fill and placement reasons |
| `doc/hold_check.rst` | the hold check on the routed image and what it cannot see |
| `doc/timing_budget.rst` | timing budget of every external interface, with its sources and assumed figures |
| `doc/design_review.rst` | review findings, fixes and the tests that cover them |
| `doc/clock_reset.rst` | clocks, every clock crossing, resets |
| `doc/lane.rst`, `doc/core.rst`, `doc/link.rst` | unit notes |
| `doc/model.rst` | model library, command-line tools and file formats |
| `doc/verification.rst` | testbenches and what each case covers |
| `runs/` | run records of out-of-context and full-device runs and the protocol models |

## Test command

```
bash .ci/run
```

It installs what it needs from Debian's packages, then runs `python3 scripts/run_checks.py`, which runs each check as a make target and ends with a line `N passed, N failed`. The EDA tools (yosys with read_slang, nextpnr-ecp5, ecppack, Verilator, Icarus Verilog) are those of the build machine and are not installed by the script; a missing tool fails the run.

## Other targets

| Command | What it does |
|---|---|
| `make device` | synthesis, then place and route of the whole image on the LPF and the floorplan `flow/floorplan.py`, on the committed seed (4) and seeds 1 to 3 side by side, with `--timing-allow-fail` so that every seed is reported; per seed a timing summary, the crossing report and the hold check; a placement picture and the bitstream of the best seed |
| `make release-device` | the same without `--timing-allow-fail`; it passes only if every clock, the crossing bound and hold are met on the committed seed and on one other |
| `make pnr SEED=n`, `make bitstream SEED=n` | one seed, and its bitstream |
| `make hold PNR_DIR=DIR` | the hold check on a routed seed's SDF (`doc/hold_check.rst`) |
| `make tb-full` | full-length rate and latency runs in Verilator, with the rate probes |
| `make tb-gate` | the smoke case on the synthesized netlist (13 to 21 minutes) |
| `make -f flow/lane.mk lane-ooc`, `lane-ooc-region` | the lane alone out of context on four seeds, or inside its rectangle of the floorplan |
| `make -f flow/core.mk core-ooc`, `make -f flow/link.mk store-ooc` | the core (lane_clk 120 MHz, tx_clk 200 MHz) and the TU store (read side 120 MHz, write side 200 MHz) out of context |
| `make -f flow/core.mk core-mutants`, `make -f flow/ctl.mk ctl-plant` | planted bugs that the core and control unit testbenches must catch |
| `make -f flow/lane.mk lane-bins` | both remainder-length tables of the lane against their functions for every value |
| `python3 scripts/net_spans.py FILE.json`, `python3 scripts/heatmap_regions.py FILE.csv` | the longest nets of a placed netlist; a router2 congestion map summed over the floorplan's regions |
| `make model` | Murphi protocol models (needs the Debian package rumur) |
| `make cases` | regenerate tests/cases from the generator's fixed seeds |

## Status

Version 1.0 is not released, because the image of this revision has not yet been routed and misses its clocks after placement (see below). The figures come from the commit named in each row. The whole main path is built at full size, passes its testbenches against the model and reaches the rate target in simulation. Since the architecture's second revision there is no 150 MHz core clock: the core runs on lane_clk (90 MHz) between the TU store and the record memories, and only the logic next to each link bank runs at 150 MHz.

| Target | Status | Figure and run |
|---|---|---|
| Levels bit-identical to the model | met in simulation | lane unit test, seven streams of 21,000 TUs in all with 0 to 4 pipeline stages (`make -f flow/lane.mk lane-sim`, commit b5ac1e3); top-level testbench through the LVDS links, every RESULT compared bit for bit (`make tb-ci`, 57 passed, commit 292e342) |
| Bins within the standard's budget | met in simulation | independent recount in the model tests, the lane unit test and the top-level testbench on every OK result |
| 373.2 M coefficients/s on the mix | met in simulation, 2.8% margin | 383.8 M/s on the 20,000-TU mix, limited by the input link (98.4% of its slots carry frames); 32x32 bursts 384.3 M/s; all-4x4 262.8 M/s against the 262 M/s link limit (`make tb-full`, commit b5ac1e3) |
| 40 us from last coefficient to result | met in simulation, except while the return link retrains | worst 32.27 us on the mix and 33.66 us on 32x32 bursts (`make tb-full`); in CI worst 34.33 us, for TUs held by a soft transmit reset with the credit window full (`make tb-ci`, case `reset_tx_window`); 39.63 us in case `train_request`, where full return training holds the results, a known limit below |
| Retrain and resume within 100 us | met in simulation | traffic resumed 15.3 to 36.7 us after a clock loss, a shifted pair and bad headers (`make tb-ci`, run `ci_faults`) |
| Lane at 90 MHz, 105 MHz alone in its rectangle | missed | 100.94 MHz best of five seeds in the rectangle (`runs/lane_ooc.md`, run v38, commit 2a86870); 91.8 and 93.4 MHz alone over the empty device with the current lane unit (`make -f flow/lane.mk lane-ooc`, commit f9a0a8a) |
| Core at 120 MHz (lane_clk) and 200 MHz (tx_clk) out of context | lane_clk met, tx_clk missed | 129.2 and 129.3 MHz, 189.7 and 192.4 MHz (`make -f flow/core.mk core-ooc`, two seeds, commit d5b0706); the packer and its queue alone 206.0 to 213.0 MHz |
| TU store at 120 MHz (read) and 200 MHz (write) out of context | met | 190.8 to 192.3 MHz and 225.5 to 233.8 MHz (`make -f flow/link.mk store-ooc`, three seeds) |
| Closing timing on the real pinout | missed, not yet routed in this revision | run 13 (netlist of commit 82da59c, floorplan e8528c7): placed on three of four seeds; after placement nextpnr estimates lane_clk 73.2 to 76.1 MHz against 90, tx_clk 127.5 to 158.5 MHz against 150, rx_clk 108.3 to 122.3 MHz against 150, ctl_clk met; router1 had not finished any seed when this commit was made (`runs/full_device.md`, runs 11 to 13). The last routed image, of the first architecture, is run 9 |
| Hold on the routed image | not signed off | the hold check (`make hold`) exits with "no sign-off", because nextpnr-ecp5's SDF gives every global clock net a delay of zero, so clock skew is unknown, and gives block RAM and I/O logic single or placeholder values (`doc/hold_check.rst`); no seed of this revision was routed, so the check has not been run on it |
| About 48,000 LUTs | missed | 76,295 logic cells (91%) after packing at commit 20e3053 and 78,607 (94%) at 82da59c, with the lane's timing changes; a lane takes about 10,700 to 11,100 |
| Pinout checked against the device database | met | `make pins-check`, 13 checks including 12 bad LPFs |
| Protocol model-checked | met | `make model`, four runs of up to 3.6 M states, among them the revised result path (2.4 M states); `make model-bad`, 15 broken variants fail (`runs/murphi.md`, commit 292e342) |
| No unknown control output after reset | met | `make tb-icarus`, 3 passed |
| Smoke test on the synthesized netlist | met | `make tb-gate`, 3 passed on the netlist of commit 20e3053 |
| 90% line coverage | met | 684 of 732 RTL lines, 93.4% (`make tb-coverage`, commit 6a76a42) |
| Unit testbenches | met | in CI at commit 292e342: core 16 passed, control unit 5,730 checks passed, link unit tests passed, planted faults 5 caught of 5; outside CI: core 16 of 16 mutants caught (`make -f flow/core.mk core-mutants`, commit 256921d) and control unit 20 of 20 planted bugs caught (`make -f flow/ctl.mk ctl-plant`) |

## Known issues

- Timing on the real pinout is not closed, and no image of this revision has been routed yet. Run 13 placed on three seeds; after placement nextpnr estimates lane_clk at 73.2 to 76.1 MHz against 90 MHz (in run 10 the first architecture's estimates of 72.5 to 76.3 MHz routed at 80.0 to 82.3 MHz), tx_clk at 127.5 to 158.5 MHz and rx_clk at 108.3 to 122.3 MHz against 150 MHz. Router1 was still routing when this commit was made, so the routed clock figures, the crossing delays and the hold check of this revision are not measured. Placement is the new obstacle: at 91 to 95% of the logic cells, strict legalisation did not finish with two-tile seams between the floorplan's regions (runs 11 and 12), and with six-tile seams the annealing refinement after it stalled on one seed of four (`runs/full_device.md`, runs 11 to 13). lane_clk is limited by the decision loop, which misses its own target alone in its rectangle.
- The hold check cannot sign off the image. nextpnr-ecp5 0.11.1 writes an SDF whose global clock nets have zero delay, so the skew between two flip-flops is unknown; block RAM and I/O logic have a single value or a placeholder; and distributed RAM has no read arc. The check therefore exits with "no sign-off" (exit 2) and never passes. A clock-tree skew figure from the device data sheet would be needed, and none was found in the sources available here.
- The lane misses its timing targets: 100.94 MHz at best alone in its rectangle against 105 MHz, and 91.8 to 93.4 MHz alone over the empty device against 120 MHz. Its decision loop has four one-clock recurrences of 11 to 12 ns of logic and routing; stage R and the zeroing test limit it now (`runs/lane_ooc.md`, runs v30 to v38).
- The core's tx_clk side misses its out-of-context target of 200 MHz (181.1 to 192.4 MHz on four seeds of two netlists), limited in turn by the packer's flush fan-out, the Gray-to-binary conversion of the synchronized time and the record memories' bank selection; a copy of the flush register for the queue-space flags did not raise it. It meets 150 MHz with 20% to spare.
- The image is far above its area estimate: 76,295 to 78,607 logic cells against about 48,000 LUTs. The lanes are 85% of it.
- The specification's latency budget for a soft transmit reset (33.5 us) and for bursts (29.4 us) is below what the testbench measures (34.33 and 30.29 us), so those budgets are not true bounds, although every measured case stays under 40 us.
- While the return link itself retrains (a PLL_TX lock loss or the host's request), results cannot leave. The specification bounds that hold at 20.7 us (50.1 us on the budget's terms), so the 40 us bound does not hold across full return training.
- The gearing start sequence of the pin and bank plan is not implemented: ECLKSYNCB STOP is tied low and `reset_n` releases the dividers and gearing cells directly, asynchronously to the edge clocks. After a PLL_TX lock loss the transmit gearing is not restarted.
- The timing budgets of the external interfaces leave some margins open for want of data sheet figures: the receive eye's drift after training, the skew between the two transmit edge clocks, and the slow-slew output adder of SPI MISO (`doc/timing_budget.rst`).
- irq_n is an AND-OR of flip-flops without an output register, so it could glitch when one enabled source clears as another sets. spi_miso is always driven, so the SPI bus cannot be shared.
- Memories without read-during-write bypass are covered by simulation checks in the lane unit's coefficient and level memories. The result record and last-position context memories rely on written arguments in the code, and the bubble before position 0 of a middle subblock (`reg_k0` in the decision loop) has no check.
- Under Icarus the RTL's simulation checks print but do not stop the run.
- The netlist smoke test runs only the smoke case of 95 TUs, because building the netlist in Verilator takes 13 to 21 minutes.
- No run counts a control counter across its 32-bit wrap without writing the counter through the hierarchy; counting there takes about two hours of simulation.
- Least-load dispatch breaks ties toward the lowest lane: in 32x32 bursts lane 0 scans 94.3% of the time and lane 5 67.5%.
- The frame limit of 512 never binds, because the smallest frame costs 32 of the 12,288 credit units.
- Sign data hiding, the later change that the requirements name, is not built: the lanes, the model and the result format have no parity fix.
- The review table lists one finding whose cover is not met: two-slow lanes were dropped, and the lane's routed figure in its rectangle (100.94 MHz) misses the 105 MHz that the finding asks for (`doc/design_review.rst`, row 34).

Known misses in CI are listed in `tests/known_misses.txt` with their reasons, and the CI runner reports them separately from its count of failures. The list is empty at present.
