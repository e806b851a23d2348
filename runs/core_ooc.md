# Core out-of-context timing

`core_top` was synthesized alone with yosys `read_slang` and `synth_ecp5`, then placed and routed with nextpnr-ecp5 0.11.1 for the LFE5U-85F-8BG381 (`--85k --package CABGA381 --speed 8 --out-of-context --placer static`) on seeds 1 to 4 in parallel. The target is 200 MHz on core_clk, a third above its 150 MHz. tx_clk clocks only the read side of the transmit queue and takes the same figure.

```
make -f flow/core.mk core-ooc                                        # --freq 200
make -f flow/core.mk core-ooc CORE_FREQ=150 CORE_BUILD=build/core/f150
```

## Lane choice wait (commit 6bae73d)

Since the architecture's second revision the core runs on lane_clk, and `make -f flow/core.mk core-ooc` times it at 120 MHz on lane_clk and 200 MHz on tx_clk. The sections after this one describe the earlier core on a 150 MHz core_clk.

The feeder's wait for a lane with less queued work (Rate runs) adds a second least-load tree over the open lanes. Its first form compared the choice's load with the least open load plus 32 in one stage, behind the three-way minimum, and was the worst path. Each pair's least open load plus 32 then moved into the first stage. That left the reorder's copy-bus receiver as the worst path, from `rx_lane` or `t2_lane` through the beat-0 test into the enables of `rx_end` and `rx_low`, and those enables now take `new_stream` directly:

| Seed | 5eeaf27, lane_clk | first form | pair stage | 6bae73d, lane_clk | 5eeaf27, tx_clk | 6bae73d, tx_clk |
|---|---|---|---|---|---|---|
| 1 | 147.99 MHz | 103.39 MHz | 110.83 MHz | 133.83 MHz | 182.68 MHz | 186.15 MHz |
| 2 | 135.12 MHz | 110.45 MHz | 115.59 MHz | 140.19 MHz | 188.79 MHz | 182.08 MHz |
| 3 | 124.01 MHz | not run | 129.79 MHz | 137.48 MHz | 176.58 MHz | 197.55 MHz |
| 4 | 129.33 MHz | not run | 116.17 MHz | 147.12 MHz | 185.12 MHz | 178.48 MHz |

```
seed 1: posedge clk -> posedge clk, from u_front.pair_open[0] to u_front.spread_ok, 9.67 ns (first form)
seed 1: from u_reorder.t2_lane to u_reorder.rx_end CE, 9.02 ns, 6.93 ns routing (pair stage)
seed 4: from u_front.pair_reach[0] to u_front.spread_ok (6bae73d, 147.12 MHz)
```

lane_clk meets 120 MHz on every seed at 6bae73d, and tx_clk misses 200 MHz on every seed in both versions. The core takes 5,959 LUT4, 527 CCU2C and 5,818 flip-flops at 6bae73d (5,994, 486 and 5,781 before). The first form and the pair stage were not committed.

## Core on core_clk (commit c7e44ba)

The core at commit c7e44ba, after the dispatch rework (least-loaded lane, staging ring and feeder) and the area cut of the core and control unit, was run with `make core-ooc` (200 MHz target) on seeds 1 to 4, once on the RTL before the area cut and once after it:

| Seed | core_clk before the cut | core_clk after | tx_clk before | tx_clk after |
|---|---|---|---|---|
| 1 | 150.31 MHz | 153.54 MHz | 206.53 MHz | 194.25 MHz |
| 2 | 145.60 MHz | 155.96 MHz | 204.67 MHz | 193.57 MHz |
| 3 | 149.14 MHz | 156.91 MHz | 202.27 MHz | 174.31 MHz |
| 4 | 145.52 MHz | 158.70 MHz | 207.25 MHz | 205.51 MHz |

The 150 MHz system clock is now met on every seed out of context, and the 200 MHz target on none. The core takes 6,412 logic cells after packing (7,196 before the cut), 4,359 flip-flops and 30 DP16KD.

The area cut counts level and staging room down from their sizes, so a fit test reads a few bits instead of a compare on a carry chain. It also rotates the packer's flag word in place, holds the ring head unless a word leaves, and gives each event pacer one adder. To recover the clock, the staging room count, `lane_block` and the lane selects of the read and job stages (`tail_hot`) became registers, and a job leaves the per-bank count a clock after its pop. The limiting paths are the lane choice into the feeder registers (seeds 1, 2 and 4) and a copy completion into the lane list (seed 3):

```
posedge core_clk -> posedge core_clk: 6.51 ns, 1.08 ns logic in 6 cells, from u_front.stage_wr_TRELLIS_FF_Q_9 to u_front.feed_left_TRELLIS_FF_Q_3
posedge tx_clk -> posedge tx_clk: 5.15 ns, 1.66 ns logic in 13 cells, from u_txq.rempty_TRELLIS_FF_Q to u_txq.rempty_TRELLIS_FF_Q
```

The lane choice has about five levels of logic and a fanout of about 100 flip-flops, and it moves by about 15 MHz with the placement. tx_clk fell on seed 3 on a path inside the shared `async_fifo`, which did not change, so we take that as placement noise. One placement per seed was run.

The sections below record the first version of the core and no longer apply to the RTL.

## Result at the first version

200 MHz is not met on any seed, and with the shared `async_fifo` as it is, 150 MHz is not met either. Both runs report the same figures, so the frequency target did not change the placement.

| Seed | core_clk (MHz) | tx_clk (MHz) | Limiting path on core_clk |
|---|---|---|---|
| 1 | 137.68 | 154.75 | transmit queue write side |
| 2 | 136.87 | 198.26 | transmit queue write side |
| 3 | 147.82 | 201.82 | transmit queue write side |
| 4 | 144.45 | 192.12 | transmit queue write side |

The worst path on every seed is inside `async_fifo`. The synchronized read pointer goes through `gray2bin`, the subtraction for `wlevel`, the compare for `wfull` and the write gating into the block RAM address:

```
Info:   clk-to-q  0.40  0.40 Source u_txq.u_rptr_sync.q_TRELLIS_FF_Q_7.Q
Info:    routing  0.68  1.08 Net u_packer.txq_wlevel_CCU2C_S1_B0[0] (77,52) -> (77,50)
...
Info:      setup  0.20  7.31 Source u_txq.mem.0.0.ADA2
Info: 2.63 ns logic, 4.67 ns routing
```

The core does not need `wfull` from the queue, because the packer starts a frame only when `wlevel` shows room for all of it. A copy of `async_fifo` with `wlevel` registered and `wfull` taken from that register (two words early) was built in the build folder only, to see what the core itself reaches. It is not committed, and the cell is left for its owner to change.

| Seed | core_clk (MHz), registered `wfull` | Limiting path |
|---|---|---|
| 1 | 152.51 | admission request to lane choice |
| 2 | 165.45 | head decode into the admission request |
| 3 | 156.23 | level reader address |
| 4 | 151.26 | admission request to lane choice |

```
Info:      logic  0.18  4.54 Source u_front.hd_request_LUT4_D_Z_...
Info:    routing  0.82  5.37 Net u_front.hd_request_LUT4_D_Z_...
Info:      logic  0.18  5.55 Source u_front.stream_lane_TRELLIS_FF_Q_CE_LUT4_Z.F
Info:    routing  1.01  6.56 Net u_front.stream_lane_TRELLIS_FF_Q_CE (72,35) -> (75,30)
Info: 1.49 ns logic, 5.07 ns routing
```

Routing is about three quarters of every remaining path, and the figures move by 10% from seed to seed.

## What was changed

The first version reached 86.7 MHz on seed 1. Its packer decided in one clock whether the emitter would take the next record, advanced the fetch pointer and addressed the record memories with the result. We split the design at every place where a decision fanned out into a memory address or a wide register load:

- The head descriptor is decoded into registers, and admission acts one clock later. A 4x4 TU still takes 8 clocks.
- The packer classifies each payload word from registered counts of the level and data slots to come, builds R0 to R2 when it takes a frame and keeps the next ring word in a register of its own.
- The CRC engine got a stage of its own, and it takes whole 48-bit groups started `z` slots early, so there is no partial update.
- nextpnr gives the block RAM a clock-to-output of 4.26 ns without its output register. Every RAM output now goes straight into a register, and the 3,072-word level memory is three banks with registered outputs. This alone bounds a block RAM read at about 165 to 175 MHz after routing.
- Status writes are registered. Admission holds its write in a register and never waits on the port in the same clock, and the packer sees a record only after its pending code has landed.
- The copy engine picks lanes from registered eligibility and selects lane data with one-hot registers. The abort drain alternates choice and request.

| Step | core_clk (MHz), seeds 1 to 4 | Limiting path after the step |
|---|---|---|
| first version | 86.7 (seed 1 only) | packer take, fetch pointer, record RAM address |
| registered head decode, packer flags, CRC stage | 114.2, 114.0 | status RAM output into the fetch decision |
| RAM outputs registered, banked level memory | 125.6, 125.1 | status port arbitration into the RAM address |
| registered status write, copy completion decided a clock early | 146.1, 138.1 | lane list updates; queue write side |
| abort drain and bank use registered, round-robin rewrite | 134.6, 137.5 | queue write side |
| level ring, header words and flag slots in registers | 139.2, 142.2, 139.5, 148.3 | queue write side |
| held admission write, one-hot lane selects (final) | 137.7, 136.9, 147.8, 144.5 | queue write side |

## Resources

From the flat synthesis (`stat`) and the placed design:

| Cell | Count |
|---|---|
| LUT4 | 5,145 |
| CCU2C | 344 |
| PFUMX / L6MUX21 | 945 / 13 |
| TRELLIS_FF | 3,799 |
| TRELLIS_COMB after packing | 6,091 |
| DP16KD | 23 |

Against the estimates, from a synthesis that keeps the hierarchy (LUT4 plus two per CCU2C):

| Unit | Estimate | This core | Parts |
|---|---|---|---|
| TU parser and dispatcher | 2,400 LUTs, 16 EBR | about 710 LUTs, 0 EBR | `core_front`; the TU store's 16 EBR belong to the receiver |
| Result reorder and packer | 2,200 LUTs, 24 EBR | about 5,250 LUTs, 23 EBR | `core_reorder` 2,000, `core_packer` 2,470, counter events 420, RAM wrappers, queue |
| Rate-table loader | 900 LUTs, 4 EBR | about 100 LUTs, 0 EBR | `core_loader`; the table memories are in the lanes |
| Sum | 5,500 LUTs | about 6,050 LUTs | |

The sum is 10% over. The reorder and packer unit alone is 2.4 times its estimate and needs review under the architecture's quarter rule. Its largest parts are the lane data selects (229 bits from six lanes, about 950 LUTs), the CRC-32 trees (about 450) and the payload slot multiplexers.

## Not done or not checked

- 200 MHz is not met. The block RAM clock-to-output leaves about 0.7 ns for routing into the capture register. Reaching 200 MHz needs the DP16KD output register, which yosys does not infer. That means instantiating the primitive with `REGMODE` set to `OUTREG`, and a simulation model of it.
- 150 MHz on core_clk depends on a change to the shared `async_fifo` write side. The build-only copy shows 151 to 165 MHz without it in the path.
- tx_clk is 154.75 MHz on seed 1, also inside `async_fifo` (read side), and 150 MHz there is met with a small margin only.
- Cross-domain paths through the queue pointers and the `frame_sent` synchronizer were not bounded here. They belong to the whole-design run.
- Hold was not reported by these runs, and only four seeds were tried.
