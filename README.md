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
| `make tb-dense` | the mix with every coefficient up to 40 quantizer steps on eight seeds, rate over 700 us after 150 us of warm-up at both ends, with the credit hold and its breakdown and the return link's idle slots by cause; with `TB_DENSE_RUN=tests/tb/dense_seeds.run` seeds 9 to 24, with `TB_DENSE_RUN=tests/tb/mix_window.run` the mix on four seeds |
| `make tb-fifo`, `make reset-check`, `make reset-check-cases` | the async FIFO cell alone; the reset structure rules on the whole image and on small designs with known outcomes |
| `make tb-gate` | the smoke case on the synthesized netlist (13 to 21 minutes) |
| `make -f flow/lane.mk lane-ooc`, `lane-ooc-region` | the lane alone out of context on four seeds, or inside its rectangle of the floorplan |
| `make -f flow/core.mk core-ooc`, `make -f flow/link.mk store-ooc` | the core (lane_clk 120 MHz, tx_clk 200 MHz) and the TU store (read side 120 MHz, write side 200 MHz) out of context |
| `make -f flow/core.mk core-mutants`, `make -f flow/ctl.mk ctl-plant` | planted bugs that the core and control unit testbenches must catch |
| `make -f flow/lane.mk lane-bins` | both remainder-length tables of the lane against their functions for every value |
| `python3 scripts/net_spans.py FILE.json`, `python3 scripts/heatmap_regions.py FILE.csv` | the longest nets of a placed netlist; a router2 congestion map summed over the floorplan's regions |
| `make model` | Murphi protocol models (needs the Debian package rumur) |
| `make cases` | regenerate tests/cases from the generator's fixed seeds |

## Status

Version 1.0 is not released, because the routed image misses lane_clk on every seed (see below). The figures come from the commit named in each row; the newest RTL is that of commit d055b94, whose feeder waits for a lane with less queued work rather than queue a TU behind a long scan. Run 24 routed that RTL on three seeds. `bash .ci/run` on a clean clone of commit d055b94 with an empty HOME gave 23 passed, 0 failed, with no known miss, in 18 minutes; the commits after it change the link lint waivers, the planted-fault script, records and documents. The whole main path is built at full size, passes its testbenches against the model and reaches the rate target in simulation on the mix and on content in which every TU returns levels. Since the architecture's second revision there is no 150 MHz core clock: the core runs on lane_clk (90 MHz) between the TU store and the record memories, and only the logic next to each link bank runs at 150 MHz.

| Target | Status | Figure and run |
|---|---|---|
| Levels bit-identical to the model | met in simulation | lane unit test, seven streams of 21,000 TUs in all with 0 to 4 pipeline stages (`make -f flow/lane.mk lane-sim`, commit b5ac1e3); top-level testbench through the LVDS links, every RESULT compared bit for bit (`make tb-ci`, 63 passed, commit 6542bd1) |
| Bins within the standard's budget | met in simulation | independent recount in the model tests, the lane unit test and the top-level testbench on every OK result |
| 373.2 M coefficients/s on the mix | met in simulation, on the mix and on 24 seeds of dense content | 384.6 M/s on the 20,000-TU mix, limited by the input link; 32x32 bursts 390.0 M/s; all-4x4 262.9 M/s against the return link's 264.6 M/s (`make tb-full`, commit 6bae73d). Over 700 us after 150 us of warm-up, the lower of TUs in and records out: the mix 383.3 to 390.8 M/s on four seeds (`make tb-dense TB_DENSE_RUN=tests/tb/mix_window.run`) and dense content, every TU OK with levels, 376.0 to 385.4 M/s on eight seeds (`make tb-dense`) and 374.7 to 382.5 M/s on seeds 9 to 24 (`TB_DENSE_RUN=tests/tb/dense_seeds.run`), all at commit 6bae73d (`runs/rate.md`) |
| 40 us from last coefficient to result | met in simulation, except while the return link retrains | worst 28.77 us on the mix and 31.85 us on 32x32 bursts (`make tb-full`, commit 6bae73d); 32.71 us on 24 seeds of dense content and 25.61 us on dense content with a soft transmit reset that cuts a 32x32 RESULT frame (`make tb-dense`, case `dense_reset`, commit 6bae73d); in CI worst 34.15 us, for TUs held by a soft transmit reset with the credit window full (`make tb-ci`, case `reset_tx_window`, commit 6bae73d); 39.43 us in case `train_request`, where full return training holds the results, a known limit below |
| Retrain and resume within 100 us | met in simulation | traffic resumed 16.4 to 36.7 us after a clock loss, a clock outage, a shifted pair, a pair delayed between IDLE frames, bad headers and faults during return training (`make tb-ci`, runs `ci_faults`, `ci_link_faults` and `ci_return`, commit 6542bd1); the specification's budgets, with assumed host reaction times, are 50.9, 30.7 and 64.3 us |
| Lane at 90 MHz, 105 MHz alone in its rectangle | missed | 100.94 MHz best of five seeds in the rectangle (`runs/lane_ooc.md`, run v38, commit 2a86870); 91.8 and 93.4 MHz alone over the empty device with the current lane unit (`make -f flow/lane.mk lane-ooc`, commit f9a0a8a) |
| Core at 120 MHz (lane_clk) and 200 MHz (tx_clk) out of context | lane_clk met, tx_clk missed | lane_clk 133.8 to 147.1 MHz, tx_clk 178.5 to 197.6 MHz (`make -f flow/core.mk core-ooc`, seeds 1 to 4, commit 6bae73d, `runs/core_ooc.md`); the packer and its queue alone 206.0 to 213.0 MHz |
| TU store at 120 MHz (read) and 200 MHz (write) out of context | met | 168.1 to 174.6 MHz and 228.4 to 246.1 MHz (`make -f flow/link.mk store-ooc`, three seeds, commit 6b8e429) |
| Closing timing on the real pinout | missed: lane_clk on every seed, and tx_clk by 0.05 ns on one seed of run 24 | Run 24 (commit d055b94, seeds 4, 5 and 2): lane_clk 82.1, 82.0 and 78.7 MHz against 90, rx_clk 175.0, 156.6 and 183.9, tx_clk 148.9 (missed), 159.0 and 169.4 MHz against 150, ctl_clk met. Run 23 (commit 6bae73d, seeds 1, 3, 5 and 6): lane_clk 80.1 to 82.3 MHz, every other clock met. Run 21 (commit 6b8e429, seeds 2 and 6): lane_clk 84.3 and 84.4 MHz, every other clock met. Every crossing is within the faster clock's period on every routed seed (`runs/full_device.md`, runs 14 to 24) |
| Hold on the routed image | not signed off | the hold check (`make hold`) ran on every routed seed of runs 14 to 22 and on seeds 4 and 5 of run 24, and exits with "no sign-off": it computes no violation, but nextpnr-ecp5's SDF gives every global clock net a delay of zero, so clock skew is unknown, and gives block RAM and I/O logic single or placeholder values (`doc/hold_check.rst`) |
| About 48,000 LUTs | missed | 79,091 logic cells (94.6%) after packing at commit d055b94 (195 of 208 DP16KD); a lane takes about 10,700 to 11,100 |
| Pinout checked against the device database | met | `make pins-check`, 13 checks including 12 bad LPFs |
| Protocol model-checked | met | `make model`, four runs of up to 3.6 M states, among them the revised result path (2.4 M states); `make model-bad`, 15 broken variants fail (`runs/murphi.md`, commit 292e342) |
| No unknown control output after reset | met | `make tb-icarus`, 3 passed (commit d055b94, clean-clone CI run) |
| Smoke test on the synthesized netlist | met | `make tb-gate`, 3 passed on the netlist of commit d055b94 (clean-clone CI run) |
| 90% line coverage | met | 707 of 755 RTL lines, 93.6% (`make tb-coverage`, commit d055b94) |
| Reset structure | met | every asynchronous set driven from a flop, a pin or a PLL lock through OR gates only, and every reset synchronizer output registered before use; `make reset-check` on the whole image, 0 violations (commit d055b94, in the clean-clone CI run), and `make reset-check-cases`, 12 designs with known outcomes |
| Unit testbenches | met | at commit d055b94 (clean-clone CI run): core 17 passed, control unit 5,730 checks passed, link unit tests 98 passed with three planted faults caught, async FIFO cell 19 passed (`make tb-fifo`); planted faults 4 caught, with row 2 dropped as not building because of a lint warning in the link bench, which commit aac977e waives, and commit d8ee351 makes such a drop fail the check; at commit a029280 (clean-clone CI run) planted faults 5 caught of 5; outside CI: core 16 of 16 mutants caught (`make -f flow/core.mk core-mutants`, commit 256921d) and control unit 20 of 20 planted bugs caught (`make -f flow/ctl.mk ctl-plant`) |

## Known issues

- Timing on the real pinout is not closed: lane_clk misses on every routed seed, at 78.7 to 82.1 MHz on the three routed seeds of run 24 (commit d055b94) and 84.3 and 84.4 MHz in run 21 (commit 6b8e429). On seed 4 of run 24 tx_clk also misses by 0.05 ns (148.85 MHz) on the record memory's output into the packer, a path that the changes since run 21 did not touch; seeds 5 and 2 meet it. Run 22 registered the packer's empty flag and missed tx_clk on both seeds, so that change is reverted. lane_clk is limited by the decision loop: its worst paths run from loop registers through carry chains and the level choice, with nets that cross much of the lane's rectangle. A rectangle of its own for each lane's loop raised the lane's worst seed alone in its rectangle from 85.7 to 90.4 MHz, but in the full image strict legalisation did not finish with it (run 20). The annealing refinement stalls on some seeds (seed 3 of run 16, seed 2 of run 18), and some seeds route slowly (seeds 4 and 5 of run 19 had about 30,000 arcs left after two hours) (`runs/full_device.md`, runs 14 to 24).
- The hold check cannot sign off the image. nextpnr-ecp5 0.11.1 writes an SDF whose global clock nets have zero delay, so the skew between two flip-flops is unknown; block RAM and I/O logic have a single value or a placeholder; and distributed RAM has no read arc. The check therefore exits with "no sign-off" (exit 2) and never passes. A clock-tree skew figure from the device data sheet would be needed, and none was found in the sources available here.
- The lane misses its timing targets: 100.94 MHz at best alone in its rectangle against 105 MHz, and 91.8 to 93.4 MHz alone over the empty device against 120 MHz. Its decision loop has four one-clock recurrences of 11 to 12 ns of logic and routing; stage R and the zeroing test limit it now (`runs/lane_ooc.md`, runs v30 to v38).
- The core's tx_clk side misses its out-of-context target of 200 MHz (181.1 to 192.4 MHz on four seeds of two netlists), limited in turn by the packer's flush fan-out, the Gray-to-binary conversion of the synchronized time and the record memories' bank selection; a copy of the flush register for the queue-space flags did not raise it. It meets 150 MHz with 20% to spare.
- The image is far above its area estimate: 78,684 to 79,091 logic cells after packing (94%) against about 48,000 LUTs (runs 14 to 24). The lanes are 85% of it.
- The rate on dense content has little margin. With every coefficient up to 40 quantizer steps, so that every TU returns OK with levels, the 24 seeds of `make tb-dense` and `tests/tb/dense_seeds.run` run at 374.7 to 385.4 M coefficients/s, 0.4% above the target at the slowest (commit 6bae73d). Such RESULT frames take up to 0.390 return words per coefficient, so the return link caps the rate at about 382 M/s, and it still idles in 0.7 to 3.3% of its data slots, mostly while the packer waits for the copy of the next result into the reorder memory. Before the feeder's wait for a less loaded lane, 7 of the 24 seeds ran below the target. A larger host window (13,312 and 14,336 units) raised the rate but added 4.7 and 7.4 us of latency in case `dense_reset`, and it was not adopted (`runs/rate.md`). The rates assume lanes at 90 MHz, which the routed image does not reach (above).
- The specification's latency sum (29.4 us, and 33.5 us across a soft transmit reset) is an estimate and not a bound. The return queue can hold up to about 4,100 RESULT words (27.6 us) where the sum allows one RESULT, the probes measure 1.6 to 4.9 us per unit of waiting for older results, and the testbench measures up to 32.71 us on dense content and 34.15 us across a soft transmit reset (commit 6bae73d). The sum also takes the wait from admission to the start of the scan as one longest scan, 12.5 us, but on the eight dense seeds it reaches 13.4 to 16.3 us (commit d055b94), because a small TU still joins a lane that has just started a 32x32 when every other lane holds 32 units or more. Every measured case stays under 40 us, but no proof covers every content.
- While the return link itself retrains (a PLL_TX lock loss or the host's request), results cannot leave. The specification bounds that hold at 20.7 us (50.1 us on the budget's terms), so the 40 us bound does not hold across full return training.
- The gearing start sequence of the pin and bank plan is not implemented: ECLKSYNCB STOP is tied low and `reset_n` releases the dividers and gearing cells directly, asynchronously to the edge clocks. After a PLL_TX lock loss the transmit gearing is not restarted.
- The timing budgets of the external interfaces leave some margins open for want of data sheet figures: the receive eye's drift after training, the skew between the two transmit edge clocks, and the slow-slew output adder of SPI MISO (`doc/timing_budget.rst`).
- irq_n is an AND-OR of flip-flops without an output register, so it could glitch when one enabled source clears as another sets. spi_miso is always driven, so the SPI bus cannot be shared.
- The TU store's reset request falls as soon as the write side's acknowledge is seen, so a second core reset that arrives while the previous acknowledge is still high would give a one-clock request that can reset the write side again after it has resumed. Core resets come from 64-clock soft resets at least 4 us apart or from the board reset, so this is not reached in the image; the async FIFO cell now waits for the acknowledge to fall before a new request, and the TU store was not changed.
- Memories without read-during-write bypass are covered by simulation checks in the lane unit's coefficient and level memories. The result record and last-position context memories rely on written arguments in the code, and the bubble before position 0 of a middle subblock (`reg_k0` in the decision loop) has no check.
- Under Icarus the RTL's simulation checks print but do not stop the run.
- The netlist smoke test runs only the smoke case of 95 TUs, because building the netlist in Verilator takes 13 to 21 minutes.
- No run counts a control counter across its 32-bit wrap without writing the counter through the hierarchy; counting there takes about two hours of simulation.
- Least-load dispatch breaks ties toward the lowest lane: in 32x32 bursts lane 0 scans 96.0% of the time and lane 5 70.2% (`make tb-full`, commit 6bae73d).
- Sign data hiding, the later change that the requirements name, is not built: the lanes, the model and the result format have no parity fix.
- The review table lists one finding whose cover is not met: two-slow lanes were dropped, and the lane's routed figure in its rectangle (100.94 MHz) misses the 105 MHz that the finding asks for (row 34) (`doc/design_review.rst`).

Known misses in CI are listed in `tests/known_misses.txt` with their reasons, and the CI runner reports them separately from its count of failures. Since commit 6bae73d the list is empty.
