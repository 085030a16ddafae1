# Release route of d74281c

`make release` ran from a clean clone of commit d74281c into an empty build folder, with no HOME set, from 16:19 to 19:09 (170 minutes). It passed 17 of 22 release checks. The commit is the head after the release run of d21fbc5: the capture mark into the sent count through a two-flop stage (85c18d7), the settling budget for 512 synchronizer bits (167f385), and a channel reset started only by the write of its bit (d74281c). A CI dry run of the same commit from a clean clone, beside the release, passed 34 of 34 in 680 s.

## Place and route

The committed seed was 1 before the routes started and was not moved. Seeds 2, 3 and 4 routed and met every clock and hold. Seed 1 was stopped by the 150-minute limit in router1 with 3,653 arcs left, so it has no timing, no SDF and no routed image, and `release-timing` failed:

```
release-timing: seed 1 setup no result, route stopped at the time limit, hold FAIL
release-timing: seed 2 setup PASS, hold PASS
release-timing: seed 3 setup PASS, hold PASS
release-timing: seed 4 setup PASS, hold PASS
release-timing: FAIL, the committed seed 1 did not meet setup and hold
```

| Seed | clk_core (50 MHz) | clk_sdram (100 MHz) | usb_clk (100 MHz) | Hold worst slack (core, sdram, host) | Wall time |
|---|---|---|---|---|---|
| 1 (committed) | stopped | stopped | stopped | none | 150 min, limit |
| 2 | 63.58 MHz | 122.76 MHz | 112.80 MHz | 0.150, 0.293, 0.183 ns | 56 min |
| 3 | 62.97 MHz | 118.05 MHz | 110.88 MHz | 0.145, 0.293, 0.274 ns | 49 min |
| 4 | 67.18 MHz | 121.86 MHz | 112.32 MHz | 0.150, 0.273, 0.293 ns | 87 min |

Seed 1 placed in about 15 minutes and routed for 135. Its arcs left fell from 108,233 after 1,139 s of routing to 54,421 after 2,945 s, 29,694 after 4,742 s and 13,449 after 6,662 s, and then only from 4,583 to 3,653 in the last 10 minutes. On the release run of d21fbc5, whose netlist differs by the bridge's two-flop stage and the two control registers that d74281c removes, seed 1 finished in 36 minutes. The router's trajectory is the same on an idle machine: a second route of the same netlist and seed, started after the release, reached 112,000 iterations with 196,785 arcs left after 229 s of routing, against 224 s in the release, so the checks that ran beside the release did not slow the router measurably in that phase.

Synthesis: 40,689 LUT4, 41,507 FF, 201 of 208 DP16KD, 96 of 156 MULT18X18D. Placed image of seed 2: 55,145 of 83,640 TRELLIS_COMB (65.9%), 41,155 TRELLIS_FF, 166 I/O. `2026-12-22-release-d74281c-seed2.png` shows the placement of seed 2, since seed 1 left no placed design.

## Other release checks

| Check | Result |
|---|---|
| `coverage` | 96.5% of 4,976 RTL lines against 90% |
| `sim-seeds` | 27 of 27 scenarios on each of testbench seeds 2, 3 and 1 |
| `sim-fpga-both` | 27 of 27 with the oscillator slow and 27 of 27 fast |
| `golden-full` | 13 of 13 one-frame 1080p digests identical, a changed digest caught |
| `netlist-top`, `netlist-smoke`, `netlist-top-planted` | pass, 0 block RAM collisions |
| `fourstate` | no unknown control bit in 20,545 samples |
| replay checks | all pass |
| `rates` | 11 of 14 runs; `mixed-reference` 14.51, its 12-bit run 14.51 and `bound-reference` 13.43 frames/s miss, as in the release run of d21fbc5 |
| `check-crossings` | structural part passes with 0 reset crossings (3,963 crossing bits in 143 groups); the routed part fails, because seed 1 left no `route.json` or SDF |
| `io-figures-check` | fails, no I/O report of seed 1 |
| `release-pack` | fails, seed 1 left no routed image |

## Checks run by hand on seed 2

These are not release results, because the release takes its routed figures from the committed seed. They show what the routed checks give on a finished route of this netlist.

```
check-crossings: 276 synchronizer first stages, pointer margin 2.0 ns, settling core 4.4 ns, host 4.5 ns, osc 4.3 ns, sdram 4.5 ns
check-crossings: 29 Gray pointer buses, worst latest bit 1.16 ns against 8.00 ns (u_subsystem.u_bridge.g_lane[0].u_out_fifo.rptr_sync)
check-crossings: least settling 7.60 ns against 4.5 ns (u_subsystem.u_bridge.g_lane[0].u_out_fifo.rside_reset), worst stage path 3.52 ns
check-crossings: 16 word groups, least slack 18.28 ns (u_subsystem.u_sdram_a.write_fifo into u_subsystem.u_sdram_a.write_fifo.g_read_ahead.head_TRELLIS_FF_Q_32/DI)
check-crossings: routed PASS
io-figures-check: PASS, the budget tables match build/release/run/hold/seed2/io_registers.tsv
```

## What follows

The bar needs the committed seed. It stays 1 and is not moved for this result. router1 keeps no congestion map. The router2 heatmaps made afterwards (`2026-12-22-congestion-d74281c.md`) show seed 1's placement starting with more than twice the overuse of seed 3's, in the lane and fetch nets of the earlier heatmaps. The second route of seed 1, with the release settings and a 300-minute limit, finished after 8,886 s of router1 (about 164 minutes with placement) and misses the host clock, so the committed seed fails the bar on timing as well as on the limit:

```
Info: Max frequency for clock             '$glbnet$clk_sdram': 126.37 MHz (PASS at 100.00 MHz)
ERROR: Max frequency for clock '$glbnet$usb_clk$TRELLIS_IO_IN': 96.35 MHz (FAIL at 100.00 MHz)
Info: Max frequency for clock              '$glbnet$clk_core': 57.10 MHz (PASS at 50.00 MHz)
```

Its worst host path (10.38 ns) runs through the same parser decodes as the one that the floorplan names for d21fbc5: from the parser's queue-free flag (`out_free`) through the burst write and time-out decodes into the bus engine's `rx_pop`, the `rx_count` carry chain and the `rxf_pad` register, eight LUT levels and a carry chain, with 3.38 ns of routing on its first net. Not run: a new release.
