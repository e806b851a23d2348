# Out-of-context timing of the lane unit

We synthesized `lane_unit` alone (the RDOQ lane with its dual-clock memories and handshakes) and placed and routed it out of context on the LFE5U-85F, speed grade 8, CABGA381. lane_clk is constrained at 120 MHz, a third above its 90 MHz, and core_clk at its 150 MHz. Tools were Yosys 0.69 (`read_slang`, `synth_ecp5`) and nextpnr-ecp5 0.11.1 with the static placer, on a shared 15-thread Xeon at 2.0 GHz that other jobs loaded at the same time.

```
make -f flow/lane.mk lane-ooc
```

runs these commands (seeds 1 to 4 side by side):

```
LANE_OOC_OUT=build/lane/ooc LANE_OOC_FILES="<lane RTL>" LANE_OOC_SYNTH="" yosys -q -l build/lane/ooc/synth.log -c flow/lane_ooc.tcl
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --json build/lane/ooc/lane_unit.json \
  --pre-pack flow/lane_ooc.py --placer static --seed N --timing-allow-fail \
  --report build/lane/ooc/report_N.json -l build/lane/ooc/pnr_N.log
```

`flow/lane_ooc.py` sets the two clocks with `ctx.addClock`, which nextpnr applies per clock net before packing. The target prints Fmax and utilization per seed and fails when no seed meets both clocks, which is the case.

## Result

Final RTL, `make -f flow/lane.mk lane-ooc` (run v20 below):

| Seed | lane_clk Fmax | core_clk Fmax |
|---|---|---|
| 1 | 86.13 MHz | 133.73 MHz |
| 2 | 87.30 MHz | 135.37 MHz |
| 3 | 91.25 MHz | 148.28 MHz |
| 4 | 88.14 MHz | 140.11 MHz |

```
seed 3:
  Warning: Max frequency for clock 'lane_clk': 91.25 MHz (FAIL at 120.00 MHz)
  Warning: Max frequency for clock 'core_clk': 148.28 MHz (FAIL at 150.01 MHz)
no seed meets lane_clk 120 MHz and core_clk 150 MHz
```

Neither constraint is met. The best lane_clk figure is 91.25 MHz (seed 3), and the other seeds give 86 to 88 MHz, so the 90 MHz lane clock of the system is met on one seed of four and without margin. core_clk reaches 134 to 148 MHz and misses its 150 MHz on every seed. Its limiting paths are the read mask of the level port and its preparation (below).

The spread between runs of the same logic is large. v19 changed only the write enable of the rate tables on the core side, and its lane_clk figures moved from 85 to 92 MHz (v18) to 71 to 87 MHz, and its core_clk figures to 87 to 167 MHz. The HeAP placer on the v19 RTL gave 81.8 to 83.5 MHz and 143 to 172 MHz, a narrower spread than the static placer at a lower best figure.

## Utilization against the estimate

| Resource | Lane unit (place and route) | Estimate per lane |
|---|---|---|
| LUT4 (nextpnr total, carry and RAM included) | 18,949 | 6,000 |
| logic cells (TRELLIS_COMB) | 20,357 | |
| flip-flops | 11,291 | |
| LUT RAM (TRELLIS_DPR16X4) | 342 | |
| EBR (DP16KD) | 7 | 10 |
| MULT18X18D | 10 | 14 |

Synthesis reports 11,689 LUT4, 2,604 CCU2C, 1,173 PFUMX, 70 L6MUX21, 342 TRELLIS_DPR16X4, 11,291 TRELLIS_FF, 7 DP16KD and 10 MULT18X18D. The EBR are the two coefficient halves, four level memories (one per level of a word, 1024 x 16 for four slots) and the last-position contexts. The multipliers are one for `a * qscale`, three for the distortions of the front end, two for the distortions of the chosen level and four partial products of `lambda * dR`.

The lane is about three times the 6,000-LUT estimate. Six lanes would need about 114,000 LUT4s of the device's 83,640 before the link, core and transmit units, so the planned six lanes do not fit in this form. The per-module split from separate synthesis runs of each module (LUT4 plus two per CCU2C, on the RTL of v18, whose lane modules are final) is:

| Module | LUT4 | CCU2C | LUT equivalent | FF | LUT RAM | MULT |
|---|---|---|---|---|---|---|
| `lane_source` | 481 | 40 | 561 | 325 | 12 | 1 |
| `lane_front` (both dividers included) | 2,129 | 1,289 | 4,707 | 3,675 | 30 | 3 |
| `lane_divider` (one) | 621 | 311 | 1,243 | 983 | 0 | 0 |
| `lane_loop` | 5,385 | 839 | 7,063 | 2,938 | 51 | 0 |
| `lane_post` | 2,157 | 391 | 2,939 | 3,417 | 12 | 6 |
| `lane_lastrate` | 304 | 28 | 360 | 45 | 40 | 0 |
| `rdoq_lane` (all of the above) | 9,999 | 2,566 | 15,131 | 10,590 | 145 | 10 |

The two dividers of the front end take about 2,500 LUTs. The decision loop grew from about 4,100 to 7,100 LUTs through the timing work, because every selection that depends on a decision is now precomputed for each outcome, and several registers are kept as copies to hold the fanout down.

## Critical paths

The lane_clk paths of the final run all lie in the decision loop, at 10.96 to 11.61 ns. Seed 3 (91.25 MHz) is limited by the decision of stage D, from the carry-save rate difference through the sign and the level choice to the register of the subblock zeroing (`z_clear`):

```
  clk-to-q  0.40   0.40  u_lane.u_loop.d_bs
  routing   1.33   1.73  u_lane.u_loop.ub
  ...                    (26-bit sign, choice of the level, zeroing flag of the chosen candidate)
  routing   1.24   8.94  u_lane.u_loop.d_flag0
  routing   1.05  10.66  u_lane.u_loop.z_clear
  setup     0.00  10.96  u_lane.u_loop.z_clear
```

Seeds 1 and 4 are limited by stage R: the table address selected by the subblock flag, the LUT RAM read of the gt1 and parity rates, the operand selection and the carry-save tree (11.35 to 11.61 ns):

```
  clk-to-q  0.40   0.40  u_lane.u_loop.ra_f
  routing   2.15   2.55  gp_raddr
  routing   1.02   3.75  par0_t.0.7$DPRAM_COMB3
  ...                    (rate read, operand selection, three carry-save levels)
  routing   0.51  11.61  u_lane.u_loop.d_ac
```

Seed 2 is limited by the zeroing test of stage D feeding the subblock flag copies of stage R (11.46 ns). On core_clk the read port now selects from a mask prepared per word address, and the paths are that selection (`word_full` to `keep`, 6.74 to 7.14 ns) and the preparation of the partial subblock of P (`cr_sbp` to `p_keep`, 7.39 to 7.48 ns):

```
  clk-to-q  0.40   0.40  cr_sbp
  routing   1.02   1.41  word_full
  ...                    (flag of the subblock of P, 64 to 1)
  routing   1.40   6.56  p_keep
  setup     0.29   7.48  p_keep
```

## Iterations

All runs below are seed 1 with the static placer unless noted, and each row is the RTL after the change named. Runs up to v5 held two TUs per lane, and from v6 on four.

| Run | Change | lane_clk MHz | core_clk MHz | Limiting path |
|---|---|---|---|---|
| v1 | first complete RTL | 47.36 | 97.18 | template window (then in LUT RAM) in C0 to the contexts of C1 |
| v3 | intermediate RTL with two TU slots | 70.51 | 139.66 | zeroing test in D through the mode to the budget output |
| v4 | zeroing test in the r - ceil form, budget after a zero return from registered flags | 68.42 | 139.51 | decision in D to the C1 variant to the context register of R (14.6 ns) |
| v5 | mode of position (0,0) from its register | 67.27 | 126.73 | decision in D to the window registers through the store write data (14.9 ns) |
| v6 | four TU slots per lane | 71.44 | 141.46 | budget of D through the parameter select of the TU slot (14.0 ns); core: job accept to the slot registers (7.1 ns) |
| v7 | budget per stage in a register, descriptor registered on arrival, table write decode a clock ahead | 71.33 | 167.79 | `q - 1` and its template terms in D to the C1 variants (14.0 ns) |
| v8 | stage W for store writes and outputs, candidate terms from R, late member added in C0, whole bins and bypass choices precomputed for R | 67.17 | 135.54 | membership test against stage W in C0 to the adders (14.9 ns) |
| v9 | membership flags a clock ahead, balanced adder tree in C0 (seed 2: 72.44) | 65.05 | 183.15 | TU slot parameters to the edge test to the store reads in C0 (15.4 ns) |
| v10 | edge tests and diagonal index a clock ahead (seed 2: 68.73) | 70.50 | 165.54 | member select in C0 through the window muxes (14.2 ns) |
| v11 | member sources chosen a clock ahead (seed 2: 69.87) | 66.95 | 145.29 | zeroing test in D to the zero masks of C0 (14.9 ns) |
| v12 | table addresses in three register copies, subblock start and end flags from R, zero masks from registers (seed 2: 76.12, heap placer: 74.38) | 74.21 | 182.58 | bins spent per candidate to the budget mode (13.5 ns) |
| v13 | bins spent per candidate from R, four seeds | 70.33 to 72.32 | 134.32 to 146.03 | remainder lengths in the front end (14.1 ns); core: read mask tried per grid width, reverted |
| v14 | remainder lengths a stage earlier, C0 and C1 split the template sums, four seeds | 75.31 to 77.48 | 137.55 to 171.70 | level class of `q` in R to the carry-save sums (13.3 ns) |
| v15 | level classes and candidate terms a stage earlier, four seeds | 75.01 to 83.56 | 124.27 to 175.41 | zeroing test in D, remainder lengths, last-position merge, table read in R (12.0 to 13.3 ns) |
| v16 | values for the remainder lengths a stage earlier, last-position merge over two clocks, zero masks as AND of registers, four seeds | 79.07 to 87.65 | 153.66 to 169.12 | decision of D to the budget left (11.4 to 11.6 ns), zeroing test in D to the address select of R |
| v17 | budget subtracted a clock later so the decision selects only the mode bit, mode copy for the zeroing test, four seeds | 79.88 to 88.45 | 136.09 to 166.50 | decision of D to the C1 variant (11.3 to 12.5 ns), zeroing test in D to the address select of R |
| v18 | subblock flag and zero variant registered separately for each address copy, four seeds | 85.23 to 92.03 | 114.19 to 155.35 | decision of D to the zeroing register (10.9 ns), table read in R (11.7 ns); core: read mask (8.2 ns) |
| v19 | table writes ignored during a core reset, four seeds | 71.40 to 87.00 | 87.47 to 166.89 | decision of D to the flag copies of R (14.0 ns); core: read mask (11.4 ns) |
| v20 | read mask expanded per word address before `res_valid`, four seeds (final) | 86.13 to 91.25 | 133.73 to 148.28 | see above |

Synthesis options made no gain. `-nowidelut` gave 53.77 MHz against 65.90 MHz for the same RTL. In Yosys 0.69 `synth_ecp5` always maps with ABC9, and `-abc9` and `-noabc9` both gave the netlist of the default run. A run with `-dff` was stopped after about 20 minutes in synthesis and gave no result. One run with the HeAP placer (v12) gave 74.38 MHz against 74.21 MHz with the static placer.

## What limits the lane clock

The loop has four one-clock recurrences, and each now holds about 11 to 12 ns of logic and routing: the decision of stage D selecting the C1 variant of the position two places later, the subblock flag selecting the table address in R, the budget mode, and the template sum of C0. About half of each path is routing. The lane spreads over about 19,000 logic cells, and the loop registers, the rate tables and the stores are far apart. The routing hops of 1.5 to 2.7 ns in the paths above are between them.

To reach 120 MHz the loop needs a different split, not more precomputation in the same stages:

- read the rate tables for all candidate contexts in C1 (three more read ports, about 400 LUT RAM cells), so that R selects rates instead of addresses;
- sum the template members that are at least five clocks old a stage before C0, so that C0 adds only the members in W and D;
- evaluate the zeroing test with three sign chains (for `K - 1`, `K` and `K + 1`) instead of the zero and all-ones detection;
- keep the decision loop in one region of the device, which nextpnr cannot be told out of context.

The read mask of the level port limits core_clk. Until v19 it decoded the subblock of a word address and selected its flag in the clock of the memory read (5.7 to 11.4 ns over the runs). From v20 a 256-bit mask per word address is prepared in the two clocks before `res_valid` rises, and the read selects from it, which took the worst seed from 87 to 134 MHz but not to 150 MHz. The 256 to 1 selection and the 64 to 1 selection of the preparation still take about 7 ns with the routing of this placement. A further clock of preparation would fix the second. The first needs a two-clock read latency at the port, or the lane clearing the levels of zeroed subblocks in the memory itself so that no mask is needed.

## Lane schedule

The unit testbench measures the schedule at the issue stage (`make -f flow/lane.mk lane-sim`, seed 1, final RTL). The TU changes counted are those where the next TU was already loaded, so that only the lane set the gap.

| Stream | TUs | Busy clocks per position | Bubbles per subblock at or below L0 | Most in one subblock | TU change | Lane clocks used | At the bubble and TU change limits |
|---|---|---|---|---|---|---|---|
| mix | 5,000 | 1.091 | 1.867 | 3 | 4 clocks (3,432 changes) | 487,945 | 517,440 |
| all 4x4 | 3,000 | 1.059 | 1.068 | 2 | 4 clocks (112 changes) | 71,136 | 81,081 |

On the mix the lane uses 94% of the clocks that the specification allows at its bubble and TU change limits. On the all-4x4 stream a TU takes 23.7 lane clocks on average against 27 at the limits. The testbench core supplied too few 4x4 TUs back to back to measure the TU change more often there.

## Not checked

- Cross-domain paths are reported by nextpnr between the toggles and the first synchronizer flop, with no constraint. No false path or multicycle path is used, and none is needed inside a clock domain.
- The figures are out of context. Placed next to the core and the other lanes, routing will differ.
- Only four seeds and one placer were run for the final RTL.
