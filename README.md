# sangay-rdoq

sangay-rdoq is the production image of a VVC rate-distortion-optimized quantization (RDOQ) coprocessor on one Lattice ECP5 LFE5U-85F-8BG381. A host encoder streams transform units and per-slice rate tables over a 12-pair 600 Mb/s LVDS link, six 90 MHz RDOQ lanes choose the levels, and the results return in input order over a matching link. A C++ model defines every output bit.

## Documents

| Document | Content |
|---|---|
| `doc/specification.rst` | link, frames, tables, RDOQ arithmetic, errors, resets, rates and latency |
| `doc/interface.rst` | ports, SPI protocol, register map, where requests meet |
| `doc/microarchitecture.rst` | units and the interfaces between them |
| `doc/pinout.rst` | pin and bank plan, clock plan |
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
| `make device` | synthesis, then place and route of the whole image on the LPF and the floorplan `flow/floorplan.py` with seeds 1 to 4 side by side, a placement picture and the bitstream of the best seed |
| `make pnr SEED=n`, `make bitstream SEED=n` | one seed, and its bitstream |
| `make tb-full` | full-length rate and latency runs in Verilator |
| `make tb-gate` | the smoke case on the synthesized netlist (about 40 minutes) |
| `make -f flow/lane.mk lane-bins` | both remainder-length tables of the lane against their functions for every value |
| `make -f flow/lane.mk lane-ooc` | the lane alone, out of context, on four seeds |
| `make model` | Murphi protocol models (needs the Debian package rumur) |
| `make cases` | regenerate tests/cases from the generator's fixed seeds |

## Status

The RTL figures come from commit 5825eaf and the run named in each row. The full-device run was made on the netlist of commit 05d8e68, whose logic is the same. The whole main path is built at full size, passes its testbenches against the model and reaches the rate target in simulation. It fits the device at 88% of the logic cells and places, but timing on the real pinout is not closed.

| Target | Status | Figure and run |
|---|---|---|
| Levels bit-identical to the model | met in simulation | lane unit test, 19,000 TUs against the model (`make -f flow/lane.mk lane-sim`); top-level testbench through the LVDS links, every RESULT compared bit for bit (`make tb-ci`, 51 passed) |
| Bins within the standard's budget | met in simulation | independent recount in the model tests, the lane unit test and the top-level testbench on every OK result |
| 373.2 M coefficients/s on the mix | met in simulation, 0.64% margin | 375.6 M/s on the 20,000-TU mix (`make tb-full`); all-32x32 379.9 M/s; all-4x4 263.0 M/s against the 262 M/s link limit |
| 40 us from last coefficient to result | met in simulation | worst 34.19 us on the full mix (`make tb-full`); worst 39.05 us in CI, for a TU held by a transmit reset (`make tb-ci`, case reset_tx) |
| Retrain and resume within 100 us | met in simulation | traffic resumed 15.3 to 49.6 us after a clock loss, a shifted pair and bad headers, also while the return link trains (`make tb-ci`) |
| Lane at 90 MHz, timed at 120 MHz out of context | 90 MHz met on five seeds of eight, 120 MHz missed | 83.30 to 95.37 MHz, median 91.8 MHz (`runs/lane_ooc.md`, run v27) |
| Closing timing on the real pinout | missed | places at 88% of the logic cells; no run has routed; with the floorplan, after placement lane_clk is estimated at 70.6 to 78.2 MHz, core_clk at 59.9 to 65.6 MHz, rx_clk at 67.5 to 68.1 MHz and tx_clk at 104.5 to 113.8 MHz on three seeds (`runs/full_device.md`, floorplan) |
| About 48,000 LUTs | missed | 73,350 logic cells after packing; a lane takes 10,596 against an estimate of 6,000 (`runs/full_device.md`, run 6; `runs/lane_ooc.md`, run v27) |
| Pinout checked against the device database | met | `make pins-check`, 13 checks including 12 bad LPFs |
| Protocol model-checked | met | `make model`, three runs of up to 3.6 M states (`runs/murphi.md`) |
| No unknown control output after reset | met | `make tb-icarus`, 3 passed |
| Smoke test on the synthesized netlist | met outside CI | `make tb-gate`, 3 passed on the netlist of commit 05d8e68; not in CI, see known issues |
| 90% line coverage | met | 613 of 654 RTL lines, 93.7% (`make tb-coverage`, the CI runs at commit 5825eaf) |

## Known issues

- The full image has not routed. After the second area cut it packs into 73,350 of the 83,640 logic cells (88%), 180 of the 208 block RAMs and 60 multipliers, and places on every seed. Without a floorplan the placer makes each lane a band across the device and puts the core in a strip along the right edge. router1 then still had 98,965 to 164,669 of 325,330 arcs left after 91 to 109 minutes, and router2 did not converge (run 6). The floorplan `flow/floorplan.py` gives every unit a rectangle, shortens the placed wirelength by about a quarter and lifts the estimated lane_clk by about 24 MHz; a first version of it routed to within 30,944 of 325,245 arcs in 66 minutes, where run 6 still had 116,838 left after 108 minutes, but that run was stopped unfinished. The committed version leaves the logic that synthesis merged across lanes free, and with it router1 was slower (194,463 arcs left after 39 minutes) while router2 came down to 15,460 overused wires and did not converge (run 7). So there is no routed Fmax, hold figure, routed crossing delay or bitstream (`runs/full_device.md`).
- core_clk in the full image is estimated at 60 to 66 MHz even with the floorplan, because synthesis merges the identical table write registers and write-enable decode of the six lane units into one copy that drives all six across the device. These need one copy per lane, kept apart from synthesis.
- The image is far above its area estimate. It packs into 73,350 of the 83,640 logic cells (88%), against an estimate of about 48,000 LUTs. A lane takes 10,596 logic cells out of context against 6,000, so six lanes take about 64,000 cells. The area work in this commit's history took the lane from 20,357 to 10,596 cells, the receiver from 4,513 to 2,677 and the core and control unit by about 1,600 LUT4s. The largest parts of a lane left are the decision loop, the two 23-step dividers by lambda in the front end (about 1,330 cells) and the rate tables in LUT RAM (128 LUT RAM cells of six logic cells each), which stage R reads without a clock.
- The lane misses its out-of-context target of 120 MHz: 83.30 to 95.37 MHz on eight seeds, median 91.8 MHz, limited by the one-clock recurrences of the decision loop and by the placement (`runs/lane_ooc.md`, run v27). Three seeds of eight also miss the 90 MHz system clock.
- core_clk of the lane unit misses 150 MHz out of context on one seed of eight (140.17 MHz). The path is the write enable of the 248 descriptor flip-flops through `job_ready` (`runs/lane_ooc.md`, run v27).
- core_clk misses its out-of-context target of 200 MHz in the core (153.5 to 158.7 MHz on four seeds, so 150 MHz is met, `runs/core_ooc.md`) and in the TU store (186 to 194 MHz).
- The rate target is met with a margin of 0.64% only. The host holds about 90% of its credit window on the mix, and about 8% of lane time is lost waiting for the feeder while it writes another lane.
- The netlist smoke test is not in CI, because building the netlist in Verilator takes 20 to 40 minutes. Run outside CI on the netlist of commit 05d8e68 it passes (3 passed, 0 failed). The link bench's netlist runs in CI (`make tb-gate-link`, 74 passed).
- The specification's 2,048 training words before each LINKCTL with return-aligned are too few in practice. The board's receiver declares alignment lost after 64 training words, as the specification requires, and then takes about 2,304 words to align again, so a LINKCTL sent after 2,048 words arrives while it is still sweeping. The testbench host sends 3,072 words in the cases of run `ci_return`. The other cases that train the return link (`reset_tx`, `train_request`) still repeat LINKCTL every 512 words without training in between, which the specification does not allow.
- The first position of a subblock reads its template neighbours without the zeroing gate and relies on exactly one bubble after a zeroed neighbour's last position. The lane's source never inserts more there, and lane-sim agrees with the model, but no assertion checks it.
- The lane reads the descriptor of its TU slot from the core side's flip-flops, without a synchronizer, and reads lambda and other fields several stages after the job started. This holds because a slot is written only after the core has released its result. lane-sim checks that a slot does not change while the lane holds its job, but no check covers the top-level testbench or the netlist.
- The control unit has no testbench of its own. Its counters are checked only through the top-level testbench's register reads, and no run counts past about 2^23, so the 32-bit wrap is not simulated. A counter's upper bits are copied to the snapshot memory up to 34 ctl_clk cycles after the SNAPSHOT write, which an SPI read at the highest SCK of 10 MHz cannot overtake.
- A RESULT corrupted on the return link without a transmit reset is lost, because retired already counts it as sent. The specification gives the host no way to ask for it again.
- The frame limit of 512 never binds, because the smallest frame costs 32 of the 12,288 credit units.
- The review table lists one case that no test covers, because the specification does not say what the host does (row 30 of `doc/design_review.rst`).

Known misses in CI are listed in `tests/known_misses.txt` with their reasons, and the CI runner reports them separately from its count of failures.
