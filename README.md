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
| `make model` | Murphi protocol models (needs the Debian package rumur) |
| `make pnr SEED=n` | full-device place and route on the LPF |
| `make bitstream SEED=n` | pack with ecppack |
| `make tb-full` | full-length rate and latency runs in Verilator |
| `make cases` | regenerate tests/cases from the generator's fixed seeds |

## Status

Figures come from the RTL of commit b3c969d and the run records named in each row. The image is functionally complete on its main path, but it does not yet fit the device, so no full-device timing exists.

| Target | Status | Figure and run |
|---|---|---|
| Levels bit-identical to the model | met in simulation | lane unit test, 19,000 TUs against the model (`runs/lane_ooc.md`); top-level testbench through the LVDS links, every RESULT compared bit for bit (`make tb-ci`) |
| Bins within the standard's budget | met in simulation | independent recount in the model tests and in the top-level testbench on every OK result |
| 40 us from last coefficient to result | met in CI traffic, not in recovery | worst 32.2 us in steady traffic; 43.4 us and 45.1 us for TUs caught by a return-link training and a transmit reset (`make tb-ci`) |
| Retrain and resume within 100 us | met in simulation | traffic resumed 16 to 31 us after a clock loss, a shifted pair and bad headers (`make tb-ci`) |
| 373.2 M coefficients/s on the mix | missed | 335.5 M/s on the full mix, lanes 89.7% busy, host out of credits 373 times; all-32x32 346.0 M/s; all-4x4 263.0 M/s against the 262 M/s link limit (`make tb-full`, run with a later, uncommitted revision of the testbench) |
| Lane at 90 MHz, timed at 120 MHz out of context | open | 85 to 92 MHz on four seeds, 120 MHz missed (`runs/lane_ooc.md`) |
| Closing timing on the real pinout | open | the design does not fit: 158% of the logic cells (`runs/full_device.md`) |
| About 48,000 LUTs | open | 132,687 logic cells after packing; the lane is 3.2 times its estimate (`runs/full_device.md`) |
| Pinout checked against the device database | met | `make pins-check`, 13 checks including 12 bad LPFs |
| Protocol model-checked | met | `make model`, three runs of up to 3.6 M states (`runs/murphi.md`) |

## Known issues

- The design does not fit the LFE5U-85F. Packing needs 132,687 logic cells of 83,640 (158%), because each RDOQ lane takes about 19,000 cells against an estimate of 6,000. `make pack-only` fails on this, and it is listed below as a known miss. No placement, routing, Fmax, hold figure, placement picture or bitstream exists (`runs/full_device.md`).
- The lane misses its out-of-context target: 85 to 92 MHz against 120 MHz. The four one-clock loops of the decision logic each hold 11 to 12 ns (`runs/lane_ooc.md`).
- core_clk misses the out-of-context target of 200 MHz in the core (137 to 148 MHz before the crossing FIFO fix, not rerun since), in the TU store (186 to 194 MHz) and at the lane unit's level read mask (114 to 155 MHz). The block RAM read ports lack their output register.
- The receiver is 61% over its LUT estimate and has not been reviewed for area.
- The four-state run under Icarus fails: the return link shows no data changes within 16 us of reset, although no control output is X or Z. Not yet analysed.
- On the synthesized netlist (built outside CI in about 30 minutes and 7.5 GB) the link comes up and ID and LINK_STATUS read correctly, but no frame is ever admitted. Not yet analysed.
- The netlist smoke test does not run in CI: simulating the 130,000-cell netlist does not fit the CI time, and the netlist does not fit the device in any case. It is listed as a known miss.
- The top-level testbench's `errors` case fails: when the host clock restarts after a stop that follows an odd number of LINKCTL training requests, the board starts return-link training unasked. The likely cause is the training-request toggle crossing (`cdc_pulse`) being reset with the receive domain, which makes a false pulse. Not yet fixed.
- Two latencies over 40 us were measured, both for TUs held during a return-link training or a transmit reset. The latency bound in the specification covers steady traffic only and does not yet include recovery.
- Routed delays of the clock crossings, the input and output timing budgets of both links, hold, and the four-seed full-device runs are not done, because nothing places yet.
- The rate target is missed: 335.5 M coefficients/s on the full mix against 373.2, worst latency 38.19 us (`make tb-full`, run with a later, uncommitted revision of the testbench, so the figure is not reproducible from this commit alone).
- Counters for lane bubble cycles read zero: the lane does not export its bubbles to the control domain yet.
- A RESULT corrupted on the return link without a transmit reset is lost, because retired already counts it as sent. The specification gives the host no way to ask for it again.
- The frame limit of 512 never binds, because the smallest frame costs 32 of the 12,288 credit units.
- Lane area and timing were worked on together; the decision loop grew from about 4,100 to 7,100 LUTs while its clock rose from 47 to 92 MHz.
- Line coverage was measured at 97.3% of Verilator's line points in `rtl/` over the CI runs, with a later, uncommitted revision of the testbench; the coverage target is not run from this commit.

Known misses in CI are listed in `tests/known_misses.txt` with their reasons, and the CI runner reports them separately from its count of failures.
