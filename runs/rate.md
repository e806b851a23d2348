# Rate runs

The rate figures come from the top-level testbench in Verilator with the rate probes. `make tb-full` runs the 20,000-TU mix, all-4x4 traffic and 2,000 32x32 TUs. `make tb-dense` runs the mix with every coefficient up to 40 quantizer steps, so that every TU returns OK with levels, as 5,500 TUs on each of eight seeds, and takes the rate over 700 us after 150 us of warm-up as the lower of TUs in and records out. `TB_DENSE_RUN=tests/tb/dense_seeds.run` gives seeds 9 to 24 and `TB_DENSE_RUN=tests/tb/mix_window.run` the mix on four seeds over the same window. The runs are deterministic, so a commit and a seed always give the same figures.

## Dense content and the credit window

Content in which every TU returns levels needs nearly all of the return link (specification, Credit window), and the rate on it moved by several M/s with small changes. These runs decided the present design:

| Change | Commit | Dense rate, M coefficients/s | Below 373.2 | Worst latency, dense_reset |
|---|---|---|---|---|
| STATUS every 128 words | before a6cacaa | slowest seed 369.5 | 1 of 8 | not run |
| credit charge `N + 4` (not adopted) | not committed | 373.3 or more | 0 of 8 | 40.05 us |
| STATUS every 256 words | a6cacaa | 375.3 to 383.5 | 0 of 8 | not run |
| TU store inputs registered | 6b8e429 | 369.1 to 380.7 | 2 of 8 | 32.45 us |
| the same, seeds 9 to 24 | e177771 | 370.7 to 380.5 | 5 of 16 | |
| host window 13,312 units (not adopted) | e177771, testbench only | 374.9 to 389.4, and 372.7 to 382.4 on seeds 9 to 24 | 1 of 24 | 37.16 us |
| host window 14,336 units (not adopted) | e177771, testbench only | 376.8 to 388.4, and 374.2 to 384.1 on seeds 9 to 24 | 0 of 24 | 39.85 us |
| feeder waits for a lane with less queued work | 6bae73d | 374.7 to 385.4 on 24 seeds | 0 of 24 | 25.61 us |

The charge of `N + 4` units is what the TU store takes for a frame. It let small TUs hold more RESULT words than the window bounds, and one 4x4 to three 8x4 TUs held 5,184 RESULT words (34.9 us of the return link). The window runs changed only the testbench host's limit (`CREDIT_UNITS` in `tests/tb/tb_pkg.sv`). In the 13,312-unit run the 32x32 bursts of `make tb-full` reached 407.5 M/s at 33.34 us and the mix 387.6 M/s at 30.29 us. Both windows traded the latency margin for a rate that still missed on one seed in 24 (13,312) or cut the margin to 0.15 us (14,336).

## Where the return link idled

Commit e177771 added a probe line that charges each data slot in which the transmit queue is empty to the step that the next frame in input order has not reached. At 6b8e429 the return link idled in 0.5 to 4.3% of its data slots on the 24 dense seeds, and the host waited for credit in 1.9 to 5.9% of the window. On the slow seeds most of the idle time came while the next frame was still being scanned:

```
probe dense_24: window 150.0 to 850.0 us after the case line, 371.2 M coefficients/s in, 371.5 M/s out, lower 371.2
probe dense_24: window return idle   4.3% of 104180 data slots, next frame before its scan or a TABLE   0.0%, scanning   2.6%, waiting for a grant   0.1%, being copied   1.4%, in the packer   0.2%, other   0.0%
```

A dump of the probe's frame stamps for seed 24 (a probe change that was not committed) showed that the scanning share came from three 32x32 TUs. Each went to the only free lane, which had just started another 32x32, and waited there for 10.9, 10.3 and 4.1 us, while four other lanes each held a scan and a queued job of small TUs and were idle within 1.5 us. The queued work that picks the lane counts a scan in full until it ends, so it cannot tell a 32x32 about to end from one just started, and the free lanes are few when the window is full.

## The feeder's wait

Three forms of the fix were run on the 24 dense seeds. The first two were not committed. The latency column is the worst of the 24 seeds, without `dense_reset`.

| Form | Dense rate | Below 373.2 | Worst latency | Feeder |
|---|---|---|---|---|
| before (6b8e429) | 369.1 to 380.7 | 7 of 24 | 34.72 us | lane wait 36.6%, seed 3 |
| wait for the open lane with the least queued work, free or not | 360.2 to 372.3 | 24 of 24 | 32.23 us | 48.0% of clocks with a free lane and no feed, seed 3 |
| wait while the best free lane holds 32 units more than an open lane, with the fallback to the lowest free lane | 365.9 to 381.8 | 6 of 24 | 34.53 us | |
| the same without the fallback (6bae73d) | 374.7 to 385.4 | 0 of 24 | 32.71 us | |

Waiting for the least-loaded lane alone stalled the in-order feeder too often, because a lane's count stays high until its scan ends. With a margin of 32 units (half a 32x32) the feeder waits only where a TU would otherwise join a long scan. The first version of that rule still lost seed 23. Its choice is two clocks old, and when the chosen lane had just been taken, the fallback gave the TU to the lowest free lane, which was the one with the 32x32. Without the fallback the feeder waits two clocks for a fresh choice.

A review of commit 6bae73d found that a lane held in reset won the choice: `lane_ready` did not include `lane_up`, so the lane kept its credits and showed no queued work, and without the fallback the feeder fed no lane until it came back. The lanes of the image share one reset, so the board could not reach this, but the core unit testbench could. With lane 0 held for 60,000 clocks, 60 TUs were still outstanding after 20,000 clocks, where the parent commit took 3,081. Commit d055b94 makes `lane_ready` require `lane_up` and adds the test `lane_held` to the core unit testbench. The eight dense seeds gave the same figures at d055b94 as at 6bae73d (in the clean-clone CI run of d055b94).

After the change the return link idles in 0.7 to 3.3% of its data slots on the dense seeds, the scanning share is 1.2% at most, and the host waits for credit in 2.2 to 4.7% of the window. What remains is mostly the copy of the next result into the reorder memory (0.6 to 1.8%), which the packer must wait for, because it reads a record only once its copy is complete.

| Run | Before (6b8e429) | After (6bae73d) |
|---|---|---|
| mix, 20,000 TUs | 384.6 M/s, 31.15 us | 384.6 M/s, 28.77 us |
| all-4x4 | 262.9 M/s | 262.9 M/s |
| 32x32 bursts | 388.8 M/s, 32.61 us | 390.0 M/s, 31.85 us |
| mix window, four seeds | 375.6 to 389.6 M/s | 383.3 to 390.8 M/s |
| dense, eight seeds | 369.1 to 380.7 M/s | 376.0 to 385.4 M/s |
| dense_reset | 32.45 us | 25.61 us |

The change lowered the core's lane_clk out of context to 110.8 to 129.8 MHz on seeds 1 to 4, with the worst paths in the reorder's copy-bus receiver. The same commit lets that receiver load its beat-0 registers on `new_stream`, which brought the core to 133.8 to 147.1 MHz (Core out-of-context timing).

## Not run

No seed beyond 24 was run, and no window other than 12,288 units with the present lane choice. The 32-unit margin was chosen as half a 32x32 and not swept.
