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
| `make device` | synthesis, then place and route of the whole image on the LPF with seeds 1 to 4 side by side, a placement picture and the bitstream of the best seed |
| `make pnr SEED=n`, `make bitstream SEED=n` | one seed, and its bitstream |
| `make tb-full` | full-length rate and latency runs in Verilator |
| `make tb-gate` | the smoke case on the synthesized netlist (about 40 minutes) |
| `make -f flow/lane.mk lane-ooc` | the lane alone, out of context, on four seeds |
| `make model` | Murphi protocol models (needs the Debian package rumur) |
| `make cases` | regenerate tests/cases from the generator's fixed seeds |

## Status

The RTL figures come from commit 56f71e3 and the run named in each row. The whole main path is built at full size, passes its testbenches against the model and reaches the rate target in simulation. It fits the device only at 97% of the logic cells, and at that density it places but does not route, so timing on the real pinout is not closed.

| Target | Status | Figure and run |
|---|---|---|
| Levels bit-identical to the model | met in simulation | lane unit test, 19,000 TUs against the model (`make -f flow/lane.mk lane-sim`); top-level testbench through the LVDS links, every RESULT compared bit for bit (`make tb-ci`, 43 passed) |
| Bins within the standard's budget | met in simulation | independent recount in the model tests, the lane unit test and the top-level testbench on every OK result |
| 373.2 M coefficients/s on the mix | met in simulation, 0.46% margin | 374.9 M/s on the 20,000-TU mix (`make tb-full`); all-32x32 378.8 M/s; all-4x4 263.0 M/s against the 262 M/s link limit |
| 40 us from last coefficient to result | met in simulation | worst 34.28 us on the full mix (`make tb-full`); worst 39.05 us in CI, for a TU held by a transmit reset (`make tb-ci`, case reset_tx) |
| Retrain and resume within 100 us | met in simulation | traffic resumed 16 to 31 us after a clock loss, a shifted pair and bad headers (`make tb-ci`) |
| Lane at 90 MHz, timed at 120 MHz out of context | 90 MHz met on three seeds of four, 120 MHz missed | 89.02 to 95.30 MHz (`runs/lane_ooc.md`, run v25) |
| Closing timing on the real pinout | missed | places at 97% of the logic cells, does not route; after placement lane_clk is estimated at 56 to 68 MHz, core_clk at 58 to 69 MHz, rx_clk at 66 to 82 MHz and tx_clk at 91 to 116 MHz on four seeds (`runs/full_device.md`) |
| About 48,000 LUTs | missed | 81,127 logic cells after packing; a lane takes 11,602 against an estimate of 6,000 (`runs/full_device.md`, `runs/lane_ooc.md`) |
| Pinout checked against the device database | met | `make pins-check`, 13 checks including 12 bad LPFs |
| Protocol model-checked | met | `make model`, three runs of up to 3.6 M states (`runs/murphi.md`) |
| No unknown control output after reset | met | `make tb-icarus`, 3 passed |
| Smoke test on the synthesized netlist | met outside CI | `make tb-gate`, 3 passed on the netlist of this commit; not in CI, see known issues |
| 90% line coverage | not run at this commit | `make tb-coverage` |

## Known issues

- The full image does not route. After the area work it packs into 81,127 of the 83,640 logic cells (97%). The static placer legalizes it, with each lane packed into a band as wide as the device. router2 stalls at 38,000 to 54,000 overused wires, and router1 still had 209,636 of 353,469 arcs left after 13 minutes of routing when it was stopped. Estimated after placement, every fast clock misses: lane_clk 56 to 68 MHz (90), core_clk 58 to 69 MHz (150), rx_clk 66 to 82 MHz (150), tx_clk 91 to 116 MHz (150); only ctl_clk meets its 50 MHz. So there is no routed Fmax, hold figure, routed crossing delay or bitstream (`runs/full_device.md`).
- The image is far above its area estimate. A lane takes 11,602 logic cells against 6,000, so six lanes take about 70,000 cells of the device's 83,640. The area work in this commit's history took the lane from 20,357 to 11,428 cells and the receiver from 4,513 to 2,677. Measured alone with `synth_ecp5 -nowidelut`, the largest parts of a lane are the decision loop (3,758 cells), the front end with its two 23-step dividers by lambda (3,160), the post stage (1,677) and the wrapper's memories and tables (1,498).
- The lane misses its out-of-context target of 120 MHz: 89.02 to 95.30 MHz on four seeds, limited by the one-clock recurrences of the decision loop (`runs/lane_ooc.md`).
- core_clk misses its out-of-context target of 200 MHz in the core (127.6 to 143.9 MHz on four seeds after the dispatch rework, so 150 MHz is also missed out of context) and in the TU store (186 to 194 MHz). `runs/core_ooc.md` still gives the figures from before the dispatch rework.
- The rate target is met with a margin of 0.46% only. The host holds about 90% of its credit window on the mix, and about 8% of lane time is lost waiting for the feeder while it writes another lane.
- The netlist smoke test is not in CI, because building the netlist in Verilator takes 20 to 40 minutes. Run outside CI on the netlist of commit 56f71e3 it passes (3 passed, 0 failed). The link bench's netlist runs in CI (`make tb-gate-link`, 74 passed).
- The first position of a subblock reads its template neighbours without the zeroing gate and relies on exactly one bubble after a zeroed neighbour's last position. The lane's source never inserts more there, and lane-sim agrees with the model, but no assertion checks it.
- The lane reads lambda and other TU-slot parameters several stages after the slot was loaded. This holds because a slot is written only when a job is accepted, before its TU starts; no assertion checks it.
- A RESULT corrupted on the return link without a transmit reset is lost, because retired already counts it as sent. The specification gives the host no way to ask for it again.
- The frame limit of 512 never binds, because the smallest frame costs 32 of the 12,288 credit units.
- The review table lists cases that no test covers yet (rows 23 to 26 and 30 of `doc/design_review.rst`).

Known misses in CI are listed in `tests/known_misses.txt` with their reasons, and the CI runner reports them separately from its count of failures.
