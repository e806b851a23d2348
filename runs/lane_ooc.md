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

## Decision loop in a rectangle of its own (static placer)

The full image is placed with the static placer, and there lane_clk routes at 78 to 84 MHz. Its worst path in run 18 of the full-device record ran from `u_loop.sacc` in lane 2 at tile (121,2) through the level choice at (118,27) to `z_clear` at (95,16), so the loop's cells were spread over about 30 x 25 tiles of the lane's 41 x 39 rectangle. We placed the lane alone in lane 0's rectangle with the static placer (`make -f flow/lane.mk lane-ooc-region LANE_REGION_PLACER=static`, RTL of commit 344e842), once as it is and once with the cells of `u_loop` in a rectangle of their own, (6, 11) to (37, 33), 704 tiles at 74% of their LUT sites, which holds the loop's three DP16KD on the block RAM row at y 22. The rest of the lane kept the lane's rectangle. The second variant used a copy of the pre-place script, which is not in the repository; the rectangle is now in `flow/floorplan.py`.

| Seed | lane_clk as placed | Loop in its rectangle |
|---|---|---|
| 1 | 96.46 (`d_bc` to `z_clear`) | 90.40 (`ra_gp_m` to `d_bc`, through the table address `gp_raddr` outside the loop's rectangle) |
| 2 | 91.53 (`d_bs` to `ra_f`) | 94.62 (`d_bs` to `ra_f`) |
| 3 | 94.22 (`ra_gp_m` to `d_as`) | 98.68 (`d_bc` to `ra_f`) |
| 4 | 85.66 (`d_bc` to `ra_f`) | 98.22 (`ra_gp_z` to `d_cc`) |

The rectangle raised the worst of the four seeds from 85.7 to 90.4 MHz and the mean from 92.0 to 95.5 MHz, and the loop's cells spread over about 27 x 20 tiles instead of 35 x 30. Two of the four seeds were then limited by the read of the rate tables, whose address multiplexers are in `lane_unit` outside the loop's rectangle. Taking the tables into the rectangle as well moved them off the worst path on the two seeds that finished (91.5 and 101.7 MHz), but the static placer stalled on a third seed at 30% LUT overlap, so that variant was not taken. No seed reached 105 MHz. The lane fills about 73% of its rectangle here against about 91% in the full image.

## Decision loop restructured for the rectangle (runs v30 to v38)

The lane must reach 105 MHz alone in its rectangle to keep a margin over the 90 MHz lane clock in the whole image, where it lost about 12% in run 9 of the full-device record. Run v29 gave 92.52 and 93.95 MHz, and seed 3 of the same netlist gives 94.28 MHz. nextpnr names only the worst path per clock, so every run below was placed and routed with the nextpnr command of `lane-ooc-region` (HeAP, the rectangle of lane 0, constraints of 120 and 150 MHz) with a post-route script added that writes the routed delay of every net. We listed the endpoints over 9.52 ns from these delays, with the cell delays of the critical-path reports (0.18 ns per LUT, 0.19 to 0.31 ns per wide multiplexer, 0.36 ns into a carry chain). The listing gave nextpnr's worst path within 0.07 ns on every run. The post-route script does not change the placement or the routing (the v29 netlist gave the same three figures with and without it), and it is not in the repository.

```
make -f flow/lane.mk lane-ooc-region LANE_BUILD=<build> LANE_SEEDS="1 2 3" LANE_REGION_MHZ=105
```

### Cause

On v29, seed 1, 208 endpoints were over 9.52 ns, all on lane_clk and about 80% routing, in five groups:

- Stage R, from the table address registers through the address multiplexer, the LUT RAM read and three carry-save levels to `d_as` and `d_ac` (10.81 ns). The multiplexer sits among the 64 LUT RAM cells it addresses, and the hops to and from it were 1.84 and 1.72 ns.
- Stage D, from `d_cs` and `d_bs` through the three sign chains and the level choice (ready at 8.0 ns) to the 40 multiplexers that the choice drives (`c1_e`, the address registers, `r_ctx_main`, `regular`), up to 10.56 ns.
- Stage C0, from `r_sbx` and `r_sby` of the front end through the edge store reads to `c1_zsum` and `c1_ab` (10.43 ns).
- The bypass choices of stage R, from `flag0_q` through the Rice parameter select (10.44 ns).
- Outside the loop, the block RAM read of the last-position contexts into the prefix adders of `lane_lastrate` (9.9 ns) and the remainder zero test `nz12_22` of the front end (9.6 ns).

### Changes

- The template members of the position entering C0 are read a clock ahead from the window and the edge and diagonal stores, with the writes of that clock forwarded, and enter C0 unpacked from registers. A member that the zeroing in C0's clock clears is flagged and cleared in C0 (v30, v37).
- C0 forms the member sums for each candidate of stage D, and C1 selects one by the registered choice. The adder of C1 that followed the choice is gone (v32).
- The level choice of D is worked out from its registers for every outcome of the three sign bits, which select at the end of the clock: bit 1 depends only on the signs of q - 1 and q against level 0, bit 0 only on q against q - 1 and q - 1 against level 0. The choice is ready at 6.6 to 7.2 ns instead of 8.0 ns (v33).
- The rates of q against q - 1 enter R's tree as four operands, so the tree has two levels instead of three. The parity rate of q shares an operand with the gt1 or gt3 rate below q = 3, and the constant with the whole bins is added in D. For q = 2 the operands come out 1 high, and C1 takes the 1 off the constant (v34, v35).
- The return of a zeroed subblock is one register set with the decision of position (0,0), and the mode of the next position comes from flip-flops through one gate (v36).
- `lane_lastrate` registers the context read before its adders, and the setup takes at most 23 clocks. The front end tests the joint remainder for zero beside the lambda subtraction, and tests lambda 0 per slot before the block RAM read selects the slot (v32, v35).

Runs v32 to v34 registered every variant's table address and selected it in R with the registered choice. That took the choice's fanout from 40 multiplexers to a few flip-flops, but put a three-to-one multiplexer in front of the table address. Once the choice was early, v35 moved the selection back to D and left R the two-to-one selection of the zero variant, as in v29.

### Runs

Each row is the RTL after the change named. Logic cells and flip-flops are nextpnr's counts; synthesis of v29 and v37 is in the table after this one.

| Run | Change | lane_clk MHz, seeds 1, 2, 3 | Over 9.52 ns, seed 1 | Worst lane_clk path, seed 1 | Logic cells | Flip-flops |
|---|---|---|---|---|---|---|
| v29 | as recorded below | 92.52, 93.95, 94.28 | 208 | `ra_f` to `d_as`, 10.81 ns | 10,651 | 7,086 |
| v30 | member reads a clock ahead | 91.04 | 251 | `d_bs` to `ra_gp_m`, 10.98 ns | 10,801 | 7,111 |
| v32 | sums per candidate in C0, variants selected in R, last-position read and `nz12_22` | 95.24, 99.19 | 34 | `ra_gp[0]` to `d_as`, 10.50 ns | 10,671 | 7,182 |
| v33 | choice selected by the signs | 89.03 | 86 | `ra_gp[0]` to `d_ac`, 11.23 ns | 10,870 | 7,182 |
| v34 | two-level tree for q against q - 1 | 99.26, 98.17 | 48 | `ra_gp[0]` to `d_bc`, 10.08 ns | 10,694 | 7,190 |
| v35 | variant selected in D, zero variant in R, lambda 0 per slot | 96.03, 99.10, 96.53 | 32 | `ra_f` to `d_as`, 10.41 ns | 10,810 | 7,180 |
| v36 | return of a zeroed subblock in one register | 95.42, 99.03, 96.73 | 30 | `wb_valid` to `mem_q`, 10.48 ns | 10,779 | 7,177 |
| v37 | member reads unpacked before the forwarding | 99.76, 100.94, 95.92 | 31 | `ra_gp_m` to `d_cs`, 10.02 ns | 10,833 | 7,177 |
| v38 | zero variant selected in D, table addresses from flip-flops, not kept | 95.37, 96.26 | 35 | `d_bs` to `gp_raddr`, 10.54 ns | 10,925 | 7,159 |

v31 was stopped during placement when v32 replaced it. v38 took the last multiplexer out of R: R's worst path fell to 9.64 ns on seed 2, but the flag of position (0,0) then drives 23 multiplexers at the end of D, and D rose to 10.38 to 10.54 ns, so v37 is the final RTL. The seed 1 figures of v30 and v33 are placement outliers of a stage that did not change: in v33 the R path, untouched since v32, went from 10.50 to 11.23 ns while the D paths fell from 10.26 to 9.11 ns. core_clk met 150 MHz on every seed (165 to 191 MHz).

The target itself, `make -f flow/lane.mk lane-ooc-region LANE_SEEDS="2 4 5" LANE_REGION_MHZ=105`, on v37 (the same netlist, byte for byte) gives seed 2 again and two more seeds, and fails at 105 MHz:

```
seed 2: lane_clk 100.93873596191406 MHz, core_clk 186.46279907226562 MHz
seed 4: lane_clk 92.48982238769531 MHz, core_clk 181.81817626953125 MHz
seed 5: lane_clk 98.59016418457031 MHz, core_clk 161.39443969726562 MHz
no seed meets lane_clk 105 MHz and core_clk 150 MHz in the region
seed 2: posedge lane_clk -> posedge lane_clk: 9.91 ns, 1.63 ns logic in 9 cells, from u_lane.u_loop.ra_z_TRELLIS_FF_Q_1 to u_lane.u_loop.d_cs_TRELLIS_FF_Q_17
seed 4: posedge lane_clk -> posedge lane_clk: 10.81 ns, 3.01 ns logic in 34 cells, from u_lane.u_loop.d_cs_TRELLIS_FF_Q_2 to u_lane.u_loop.z_clear_TRELLIS_FF_Q
```

The best result is v37 on seed 2, 100.94 MHz (9.91 ns), with 16 endpoints over 9.52 ns. Over the five seeds of v37 the median is 98.59 MHz, against 93.95 MHz over the three seeds of v29.

| Resource (synthesis) | v29 | v37 |
|---|---|---|
| LUT4 | 5,115 | 5,207 |
| CCU2C | 1,650 | 1,683 |
| PFUMX | 751 | 739 |
| L6MUX21 | 84 | 26 |
| TRELLIS_FF | 7,086 | 7,177 |
| TRELLIS_DPR16X4 | 264 | 264 |
| DP16KD, MULT18X18D | 22, 10 | 22, 10 |

The lane grew by 182 logic cells (1.7%) and 91 flip-flops in place and route.

### What limits it now

Stage R limits seeds 1, 2, 3 and 5 of v37, at 9.9 to 10.4 ns: the address register, the zero-variant multiplexer, the LUT RAM read of the rate tables, the table's own four-to-one output multiplexer, the operand select and two or three carry-save levels to `d_c*` and `d_a*`. Logic is 1.6 ns of it. The hops from the register to the multiplexer and from the multiplexer to the LUT RAM cells are 1.7 to 2.1 ns and 1.4 to 1.9 ns, because the multiplexer is placed among the 64 to 128 LUT RAM cells that each address bit drives and the register near the loop. The tables and their read ports belong to the lane unit, so the loop can only shorten what follows the read. The zeroing test of stage D into `z_clear` and `zero_ret` comes next (9.2 to 9.7 ns), and it limits seed 4 at 10.81 ns, so it varies with placement as much as R. `d_q` into `regular` follows (9.84 ns on seed 1).

D and R form one recurrence over two clocks. On seed 2 of v37 the worst D path into the address registers is 8.93 ns and the worst R path 9.91 ns, 18.84 ns for the pair against 19.05 ns at 105 MHz, so a balance of the two would just reach the target. v38 shows that moving the zero select into D does not give that balance. The next steps are a copy of the flag register per address bit, so that each sits at its multiplexer and no 23-way net is left at the end of D, and on the lane unit's side an address register per group of LUT RAM cells next to the tables. We also tried, out of context, to keep the loop and the tables in a smaller rectangle (27 x 27 and then 31 x 31 tiles inside the lane's). HeAP found no legal placement in either, and it was not pursued.

### Checks

`make -f flow/lane.mk lane-sim` passed bit-exact on all six streams after v32, v34, v36, v37 and v38, and `lane-plant`, `lane-lint` and `lane-cells` pass on v37. The schedule lines of v37 equal those of v29 run from the same commit on the mix, all-4x4 and reset streams (mix: 1.091 busy clocks per position, 1.867 bubbles per subblock, 3,412 TU changes of 4 clocks, 488,442 lane clocks), and the recorded lines of the other three. The signal names that the testbenches probe in the loop (`f_valid`, `f_decided`, `w_dec`) are unchanged.

### Not checked

- `lane-ooc` (static placer, the whole device) and the full image were not run on the new RTL.
- Only two or three seeds were run per RTL (five for v37), and the seed spread (8.5 MHz over the five seeds of v37) is larger than several of the changes.
- `lane-bins` was not run. The length tables did not change.
- The forwarding of the member reads is checked only through lane-sim. No assertion compares the early reads with the stores.

## In the floorplan rectangle (run v29)

The full image had not routed, and nextpnr gives its critical paths only after routing, so the lane was placed and routed alone inside the rectangles that the full-device floorplan gives lane 0 (`flow/floorplan.py`): logic in x 2 to 44, y 2 to 42, and block RAM and multipliers in x 2 to 46, y 2 to 48. Its logic fills that rectangle to 84%, as in the whole image, where the out-of-context runs above spread it over the empty device.

```
make -f flow/lane.mk lane-ooc-region LANE_SEEDS="1 2"
```

synthesizes the lane at commit 6cc71ab as `lane-ooc` does and runs nextpnr with `--pre-place flow/lane_region.py` and HeAP. The static placer did not converge with the region: its overlap stayed at 30% after 5,000 iterations, because it spreads towards the density of the whole device, and it was stopped. The target fails unless a seed meets lane_clk at 90 MHz and core_clk at 150 MHz after routing; with `LANE_REGION_MHZ=95` in place of 90 it was run once to see it fail.

| Seed | lane_clk estimated after placement | lane_clk routed | core_clk estimated | core_clk routed |
|---|---|---|---|---|
| 1 | 75.17 MHz | 92.52 MHz | 173.88 MHz | 180.64 MHz |
| 2 | 79.50 MHz | 93.95 MHz | 173.88 MHz | 180.05 MHz |

At the density of the whole image the lane meets both system clocks after routing on both seeds, and the limiting paths are the decision loop's, as out of context:

```
seed 1: posedge lane_clk -> posedge lane_clk: 10.81 ns, 1.83 ns logic in 10 cells, from u_lane.u_loop.ra_f_TRELLIS_FF_Q_1 to u_lane.u_loop.d_as_TRELLIS_FF_Q_23
seed 2: posedge lane_clk -> posedge lane_clk: 10.64 ns, 2.65 ns logic in 13 cells, from u_lane.u_front.r_sbx_TRELLIS_FF_Q_1 to u_lane.u_loop.c1_zsum_TRELLIS_FF_Q_6
seed 1: posedge core_clk -> posedge core_clk: 5.54 ns, 0.00 ns logic in 0 cells, from res_blk.0.0 to blk_r_TRELLIS_FF_Q_23
```

nextpnr's estimate after placement was 14 to 17 MHz below the routed lane_clk on both seeds. In the routed full image (full-device run record, run 9) routing lifted lane_clk only 3.6 to 10.4 MHz above its estimate, to 79.8 to 82.9 MHz, below what the lane reaches alone in its rectangle. The rectangle holds the lane's own logic only; in the whole image the wires between the core and the other lanes also cross it, which this run does not model.

## Descriptor registered at the lane edge (run v28)

At commit 30212b1 the lane unit registers the descriptor bus at its edge in every core clock and writes it into its slot one clock after `job_valid`, together with the job's toggle. The lane's own logic did not change. `make -f flow/lane.mk lane-ooc` on seeds 1 to 4:

| Seed | lane_clk | core_clk |
|---|---|---|
| 1 | 88.98 MHz | 187.97 MHz |
| 2 | 91.58 MHz | 190.37 MHz |
| 3 | 92.25 MHz | 189.68 MHz |
| 4 | 90.12 MHz | 196.23 MHz |

core_clk now meets 150 MHz on every seed, and its limiting path is the block RAM read of the result record into its capture register (5.10 to 5.32 ns, no logic between). lane_clk lies within the spread of run v27, and three seeds of four meet 90 MHz. The limiting lane_clk paths are the decision loop's, as in run v27:

```
seed 1: posedge lane_clk -> posedge lane_clk: 11.24 ns, 3.07 ns logic in 34 cells, from u_lane.u_loop.d_bs_TRELLIS_FF_Q_24 to u_lane.u_loop.fw_flag_TRELLIS_FF_Q
seed 3: posedge lane_clk -> posedge lane_clk: 10.84 ns, 1.65 ns logic in 9 cells, from u_lane.u_loop.ra_gp_m_TRELLIS_FF_Q_1 to u_lane.u_loop.d_as_TRELLIS_FF_Q_7
seed 4: posedge core_clk -> posedge core_clk: 5.10 ns, 0.00 ns logic in 0 cells, from res_blk.0.1 to blk_r_TRELLIS_FF_Q_64
```

The unit packs into 10,655 logic cells, 7,010 flip-flops, 264 LUT RAM cells, 22 DP16KD and 10 MULT18X18D (5,127 LUT4, 1,648 CCU2C, 759 PFUMX, 99 L6MUX21 in synthesis). The new descriptor register holds 68 bits (59 descriptor bits and the 9-bit tag), and the unit has 66 flip-flops more than in run v27; the difference was not traced bit by bit.

## Second area cut (run v27)

At 97% of the logic cells the full image did not route, so the lane was cut again, in two parts against fixed ports, and the core and control unit with it. Every change was kept only if `lane-sim` stayed bit-exact on all six streams with unchanged schedule lines, and `lane-plant`, `lane-cells` and `lane-lint` passed. The merged lane is commit 05d8e68. Commit 5825eaf moves the length functions into the lane package without a change of logic and adds `lane-bins`.

- Short delay lines moved from LUT RAM to flip-flops: the scaled level in the front end (three clocks), the tag line of the source and the subblock events of the post stage.
- The four remainder-length functions of the front end became two 512 x 36 block RAM tables. Above 63 the lengths depend only on the leading one of `v`, the next one and whether a third bit is set, so the address has 9 bits. `lane-bins` compares both tables with the functions for every `v`.
- The post stage keeps its candidate records in two register stages and its record table in block RAM, with 27 bits in LUT RAM. Its result distortion is two chained adders.
- The wrapper keeps the four descriptors in core-side flip-flops, which the lane reads directly, and 72 bits of each result record in block RAM.
- The decision loop shares the parity terms of the sum of q against q - 1, uses one carry chain per candidate in the subblock test and narrower template selects.

| Resource | v25 | v27 |
|---|---|---|
| logic cells (TRELLIS_COMB) | 11,602 | 10,596 (05d8e68), 10,709 (5825eaf) |
| flip-flops | 6,441 | 6,944 |
| LUT RAM (TRELLIS_DPR16X4) | 330 | 264 |
| EBR (DP16KD) | 18 | 22 |
| MULT18X18D | 10 | 10 |

Synthesis reports 5,060 LUT4, 1,650 CCU2C, 730 PFUMX, 71 L6MUX21, 264 TRELLIS_DPR16X4 and 6,944 TRELLIS_FF at 05d8e68. The two commits map to different LUT4 counts (5,060 and 5,173) for the same logic, which is the spread of the mapping noted below.

`make -f flow/lane.mk lane-ooc` on seeds 1 to 4 (05d8e68) and with `LANE_SEEDS="5 6 7 8"` (5825eaf):

| Seed | lane_clk | core_clk |
|---|---|---|
| 1 | 83.30 MHz | 174.70 MHz |
| 2 | 93.60 MHz | 188.39 MHz |
| 3 | 89.82 MHz | 173.61 MHz |
| 4 | 95.37 MHz | 140.17 MHz |
| 5 | 92.01 MHz | 160.08 MHz |
| 6 | 92.71 MHz | 185.94 MHz |
| 7 | 91.58 MHz | 164.23 MHz |
| 8 | 89.09 MHz | 189.25 MHz |

Five seeds of eight meet the 90 MHz lane clock and none the 120 MHz target. The median over eight seeds is 91.8 MHz, where v25 gave 89.0 to 95.3 MHz on four seeds and the v25 RTL on seeds 5 to 8 gave 89.05 to 96.49 MHz. The limiting paths are the loop recurrences as before, from the table address registers of stage R (`ra_f`, `ra_gp_m`, `ra_gp_z`) to the carry-save sums of D (`d_as`, `d_ac`) at 10.7 to 11.1 ns, and the subblock test into `z_clear`. Seed 1 is an outlier of the placement: its path from `kacc` to `z_clear` has 1.47 ns of logic in 8 cells and two routes of 3.3 and 3.1 ns.

```
seed 1: posedge lane_clk -> posedge lane_clk: 12.01 ns, 1.47 ns logic in 8 cells, from u_lane.u_loop.kacc_TRELLIS_FF_Q to u_lane.u_loop.z_clear_TRELLIS_FF_Q
seed 4: posedge core_clk -> posedge core_clk: 7.13 ns, 0.91 ns logic in 5 cells, from lane_dead_c_TRELLIS_FF_Q to job_par_TRELLIS_FF_Q_74
```

core_clk misses 150 MHz on seed 4. The path is the write enable of the 248 descriptor flip-flops, from the lane's reset state through `job_ready`. Registering the descriptor one clock later lifted core_clk to 186 to 194 MHz in a trial, but that trial's lane_clk spread over eight seeds was 81.3 to 93.8 MHz, so it was not kept then. Run v28 keeps it.

The descriptors cross to the lane without a synchronizer. A slot is written only after the core has released its result, when nothing of that TU is left in the lane, and the lane reads it three or more lane clocks after the job's toggle. nextpnr lists these paths between the clocks (about 8 ns) and does not time them, as before for the LUT RAM that held the descriptors. lane-sim fails a run in which a slot changes while the lane holds its job; no check covers the top-level testbench or the netlist.

## Area cut and timing recovery

The lane was cut from 20,357 to 11,428 logic cells (TRELLIS_COMB) so that six lanes fit the device. The cut made these changes:

- The decision loop holds its template window in LUT RAM, stores narrower levels and no longer keeps a copy of each selection per outcome.
- The post stage keeps one running sum per field and its candidate records in block RAM.
- The front end shares one non-restoring divider pair on carry cells, and its delay lines are in block RAM.

With six lanes the full image fills 96% of the logic cells, and the timing recovery was held to about 150 logic cells per lane. Flip-flops were free to grow.

### Result

`make -f flow/lane.mk lane-ooc`, seeds 1 to 4, before the recovery (right after the cut) and on the final RTL:

| Seed | lane_clk after the cut | lane_clk final | core_clk after the cut | core_clk final |
|---|---|---|---|---|
| 1 | 63.28 MHz | 92.50 MHz | 202.35 MHz | 157.04 MHz |
| 2 | 68.85 MHz | 89.02 MHz | 186.74 MHz | 202.31 MHz |
| 3 | 70.17 MHz | 92.68 MHz | 203.71 MHz | 219.97 MHz |
| 4 | 69.94 MHz | 95.30 MHz | 190.55 MHz | 195.39 MHz |

Every seed now reaches 89 MHz or more, and three seeds of four meet the 90 MHz system clock, the best at 95.30 MHz (seed 4). No seed reaches the 120 MHz out-of-context target, so `lane-ooc` still fails. core_clk meets its 150 MHz on every seed (157 to 220 MHz).

```
seed 4:
  Warning: Max frequency for clock 'lane_clk': 95.30 MHz (FAIL at 120.00 MHz)
  Info: Max frequency for clock 'core_clk': 195.39 MHz (PASS at 150.01 MHz)
  Info: 	          TRELLIS_FF:    6441/  83640     7%
  Info: 	        TRELLIS_COMB:   11602/  83640    13%
no seed meets lane_clk 120 MHz and core_clk 150 MHz
```

### Causes and fixes

Right after the cut every seed was limited by the first stage of the divider, at 14.3 to 15.8 ns. The dividends come from a DP16KD read without its output register, and the path ran through the lambda select of the TU slot and two 25-bit carry chains in series to the quotient register (seed 3):

```
  clk-to-q  4.26   4.26  u_lane.u_front.dividend_mem.0.1
  routing   1.86   6.13  u_lane.u_front.u_div.divisor_PFUMX_Z_C0_LUT4_Z
  ...                    (lambda of the TU slot, 4 to 1)
  routing   2.00   9.51  u_lane.u_front.u_div.g_stage[0].g_half[0].g_step[0].u_cells[0]
  ...                    (two steps, 13 carry cells each)
  setup     0.00  14.25  u_lane.u_front.u_div.quo[0]
```

One step of the divider costs about 2.7 ns, of which 1.3 ns is the carry chain and the rest the sign LUT and the routing between the chains. The later stages held three steps. We made these changes, in the order of the runs below:

- The dividend memory is read two clocks after the write instead of seven, and the read is registered once more. Lambda of the TU slot is selected in that clock, so the divider starts from flip-flops.
- The divider has 12 stages instead of 8, one step in the first (beside the saturation test) and two in each of the others. The five clocks come out of the dividend delay, and the record still leaves the front end in F23.
- The three block RAM reads of the stage W fields in the loop and the level record of the front end (`r_q`, `r_mag_*`) are read a clock early and registered once more. The loop now takes them from flip-flops.
- Lambda 0 is found when lambda is selected and waits beside the divider in 12 flip-flops, which takes the 24-bit zero test out of the remainder correction in F22.
- Stage W forms both sums of K (with and without the carry in) beside the carry chain of S, and the carry selects one. The chains of S and K no longer run in series.
- The test for position 15 of a subblock in stage W and the lambda 0 test of the subblock decision in stage D come from registers loaded a clock earlier.

The two DP16KD reads of the post stage that feed an adder (the candidate records) never appeared among the limiting paths and were left as they are. They are read one clock after the write, and a register after them would need a clock more in the post stage.

The final paths all lie in the decision loop, at 10.5 to 11.2 ns, and are the recurrences described under "What limits the lane clock" below. Seed 2 (89.02 MHz) is limited by stage R, from the table address through the LUT RAM read of the rates to the carry-save sums of D:

```
  clk-to-q  0.40   0.40  u_lane.u_loop.ra_gp_z
  routing   2.39   2.79  gp_raddr_LUT4_Z_1
  routing   1.13   4.10  gt10_t.0.2$DPRAM_COMB2
  ...                    (rate read, operand selection, carry-save levels)
  routing   0.12  11.23  u_lane.u_loop.d_cs
```

Seeds 1 and 3 are limited by the decision of stage D to the table address of R and to the zeroing register (10.8 ns), and seed 4 by the template sum of C0 from the LUT RAM of the column edges (10.5 ns).

### Runs

Four seeds with the static placer, each row the RTL after the change named. We read the paths of each seed with `python3 scripts/pnr_summary.py build/lane/ooc/report_N.json` and the `critical_paths` of the report. core_clk met 150 MHz in every run. Runs v21 to v25 passed `lane-sim` on all six streams, `lane-plant` and `lane-cells`, and v26 was simulated on three streams before it was dropped.

| Run | Change | lane_clk MHz, seeds 1 to 4 | Logic cells | Limiting paths |
|---|---|---|---|---|
| cut | area cut | 63.28, 68.85, 70.17, 69.94 | 11,428 | first divider stage (14.3 to 15.8 ns) |
| v21 | dividend read registered, lambda selected a clock early, divider in 12 stages, W fields and level record registered | 79.16, 80.26, 86.33, 88.98 | 11,426 | accumulation of K and S in W (12.6 ns), remainder correction from the lambda 0 test (11.2 ns), template sum in C0 (11.6 ns) |
| v22 | remainder correction over two clocks (divider a clock earlier), sum of the quotients a clock earlier | 85.06, 87.88, 89.77, 87.21 | 11,605 | accumulation in W (11.1 to 11.8 ns), lambda 0 test in D (11.4 ns), table read in R (11.5 ns) |
| v23 | both sums of K in W, position 15 from a register | 97.11, 93.48, 92.67, 90.89 | 11,700 | table read in R (10.3 to 10.7 ns), template sum in C0, decision in D to R (11.0 ns) |
| v24 | lambda 0 test of D from a register, sum of the quotients back in F23 | 95.36, 89.21, 96.56, 93.35 | 11,610 | table read in R, decision in D to R (11.2 ns) |
| v25 | v21 with lambda 0 beside the divider, loop as v24 (final) | 92.50, 89.02, 92.68, 95.30 | 11,602 | see above |
| v26 | v25 without the two sums of K, not kept | 94.93, 82.41, 83.79, 85.26 | 11,593 | accumulation in W (12.1 ns), decision in D (11.9 ns), table read in R (11.7 ns) |

The final RTL is v25. Run v26 tested whether the two sums of K could go to save area. They cost only 9 logic cells in that run, and without them the accumulation in W limits again.

The logic cell counts move by up to about 100 between runs whose changes should cost a few dozen cells. ABC maps the whole lane again in every run, and the LUT4 count of synthesis moves with it (5,444 after the cut, 5,549 in v22 for a change in the front end only). The area figures below are therefore good to about 100 cells.

### Utilization against the estimate

| Resource | After the cut | Final | Estimate per lane |
|---|---|---|---|
| LUT4 (nextpnr total, carry and RAM included) | 10,756 | 10,930 | 6,000 |
| logic cells (TRELLIS_COMB) | 11,428 | 11,602 | |
| flip-flops | 5,733 | 6,441 | |
| LUT RAM (TRELLIS_DPR16X4) | 330 | 330 | |
| EBR (DP16KD) | 18 | 18 | 10 |
| MULT18X18D | 10 | 10 | 14 |

The recovery added 174 logic cells and 708 flip-flops. The flip-flops are the four extra divider stages, the registers after the block RAM reads and the lambda 0 line. Synthesis reports 5,598 LUT4, 1,676 CCU2C, 838 PFUMX, 99 L6MUX21, 330 TRELLIS_DPR16X4 and 6,441 TRELLIS_FF.

The lane is still about 1.8 times the 6,000-LUT estimate, and it uses 18 EBR against 10, because the cut moved delay lines and the candidate records into block RAM. Six lanes take 108 of the 208 EBR.

### Lane schedule

`make -f flow/lane.mk lane-sim` (seed 1) passes bit-exact on all six streams with the final RTL, and `lane-plant`, `lane-lint` and `lane-cells` pass. The cycle timing inside the lane changed only where a block RAM read gained a register, and those reads were moved a clock earlier, so every record and field reaches its stage in the same clock as before. The schedule lines printed by the testbench are those of the RTL right after the cut, to the last count:

| Stream | TUs | Busy clocks per position | Bubbles per subblock at or below L0 | Most in one subblock | TU change |
|---|---|---|---|---|---|
| random | 5,000 | 1.098 | 2.059 | 3 | 4 clocks (4,164 changes) |
| exhaust | 2,000 | 1.129 | 2.097 | 3 | 4 clocks (1,688 changes) |
| shapes | 2,001 | 1.093 | 2.109 | 3 | 4 clocks (1,774 changes) |
| mix | 5,000 | 1.091 | 1.867 | 3 | 4 clocks (3,412 changes) |
| all 4x4 | 3,002 | 1.059 | 1.068 | 2 | 4 clocks (112 changes) |
| random with resets | 1,011 | 1.049 | 2.055 | 3 | 4 clocks (841 changes) |

### Not met and not checked

- lane_clk does not reach 120 MHz on any seed, so `lane-ooc` still fails. The remaining paths are the loop recurrences, which need the different split described under "What limits the lane clock".
- The area grew by 174 logic cells, 24 more than the allowance of about 150. The difference is within the noise of the mapping noted above, but the final figure is over the allowance.
- core_clk on seed 1 meets its 150 MHz with 0.30 ns of slack only.
- Only four seeds and the static placer were run for each RTL, and the figures are out of context.
- `lane-cells` failed on a clean build folder because the folder for its build logs was not created. The target now creates it.

## Before the area cut

The sections below record the lane before the area cut (runs v1 to v20). Its figures no longer apply to the RTL.

### Result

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

### Utilization against the estimate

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

### Critical paths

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

### Iterations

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

### What limits the lane clock

The loop has four one-clock recurrences, and each now holds about 11 to 12 ns of logic and routing: the decision of stage D selecting the C1 variant of the position two places later, the subblock flag selecting the table address in R, the budget mode, and the template sum of C0. About half of each path is routing. The lane spreads over about 19,000 logic cells, and the loop registers, the rate tables and the stores are far apart. The routing hops of 1.5 to 2.7 ns in the paths above are between them.

To reach 120 MHz the loop needs a different split, not more precomputation in the same stages:

- read the rate tables for all candidate contexts in C1 (three more read ports, about 400 LUT RAM cells), so that R selects rates instead of addresses;
- sum the template members that are at least five clocks old a stage before C0, so that C0 adds only the members in W and D;
- evaluate the zeroing test with three sign chains (for `K - 1`, `K` and `K + 1`) instead of the zero and all-ones detection;
- keep the decision loop in one region of the device, which nextpnr cannot be told out of context.

The read mask of the level port limits core_clk. Until v19 it decoded the subblock of a word address and selected its flag in the clock of the memory read (5.7 to 11.4 ns over the runs). From v20 a 256-bit mask per word address is prepared in the two clocks before `res_valid` rises, and the read selects from it, which took the worst seed from 87 to 134 MHz but not to 150 MHz. The 256 to 1 selection and the 64 to 1 selection of the preparation still take about 7 ns with the routing of this placement. A further clock of preparation would fix the second. The first needs a two-clock read latency at the port, or the lane clearing the levels of zeroed subblocks in the memory itself so that no mask is needed.

### Lane schedule

The unit testbench measures the schedule at the issue stage (`make -f flow/lane.mk lane-sim`, seed 1, final RTL). The TU changes counted are those where the next TU was already loaded, so that only the lane set the gap.

| Stream | TUs | Busy clocks per position | Bubbles per subblock at or below L0 | Most in one subblock | TU change | Lane clocks used | At the bubble and TU change limits |
|---|---|---|---|---|---|---|---|
| mix | 5,000 | 1.091 | 1.867 | 3 | 4 clocks (3,432 changes) | 487,945 | 517,440 |
| all 4x4 | 3,000 | 1.059 | 1.068 | 2 | 4 clocks (112 changes) | 71,136 | 81,081 |

On the mix the lane uses 94% of the clocks that the specification allows at its bubble and TU change limits. On the all-4x4 stream a TU takes 23.7 lane clocks on average against 27 at the limits. The testbench core supplied too few 4x4 TUs back to back to measure the TU change more often there.

### Not checked

- Cross-domain paths are reported by nextpnr between the toggles and the first synchronizer flop, with no constraint. No false path or multicycle path is used, and none is needed inside a clock domain.
- The figures are out of context. Placed next to the core and the other lanes, routing will differ.
- Only four seeds and one placer were run for the final RTL.
