# Release route of 4d34505

`make release` ran from a clean clone of commit 4d34505 into an empty build folder, with no HOME set, from 22:56 to 01:48 (172 minutes). It passed 21 of 22 release checks. Only `rates` failed, on the two board-time misses of the README's known issues.

The commit holds two changes after the release run of d74281c:

- 48ceadb: the bus engine reads its receive buffer from registers only. A skid register beside the presented word takes a word read while the parser holds the presented one. The parser's ready now reaches load enables only, not the buffer's pop, pointer or count.
- 4d34505: the route limit is 240 minutes instead of 150.

The limit was raised after seed 1 of d74281c had been seen to finish in about 164 minutes without it. The committed seed was 1 before the routes started and was not moved.

A release run of 48ceadb with the 150-minute limit started at 22:01. It was stopped at 22:55, before any of its routes had finished, to start this one, and none of its results is used. A CI dry run of 48ceadb from a clean clone, beside that run, passed 34 of 34 in 642 s. 4d34505 changes only the route limit and documents.

## Place and route

```
release-timing: seed 1 setup PASS, hold PASS
release-timing: seed 2 setup PASS, hold PASS
release-timing: seed 3 setup PASS, hold PASS
release-timing: seed 4 setup PASS, hold PASS
release-timing: PASS, 4 of 4 seeds met setup and hold
```

| Seed | clk_core (50 MHz) | clk_sdram (100 MHz) | usb_clk (100 MHz) | Hold worst slack (core, sdram, host) | Router1 | Wall time |
|---|---|---|---|---|---|---|
| 1 (committed) | 58.05 MHz | 110.12 MHz | 107.22 MHz | 0.147, 0.243, 0.193 ns | 7,998 s | 146 min |
| 2 | 58.75 MHz | 128.27 MHz | 109.24 MHz | 0.153, 0.295, 0.293 ns | 3,511 s | 72 min |
| 3 | 54.48 MHz | 127.65 MHz | 101.00 MHz | 0.143, 0.286, 0.295 ns | 4,108 s | 81 min |
| 4 | 57.44 MHz | 117.81 MHz | 117.48 MHz | 0.193, 0.250, 0.300 ns | 2,405 s | 52 min |

Seed 1 finished 4 minutes under the old 150-minute limit. A route of the same netlist with seed 1 was started 58 minutes before the release, from a synthesis whose netlist had the same SHA-1. It ran beside the release and gave the same figures after 8,328 s of router1 (155 minutes in all). Its router progress lines (1,036, without the time columns) are identical to the release route's, and so is its routed configuration (same SHA-1). Under the old limit, whether this seed finished depended on the machine's load.

The parser's path into the bus engine no longer limits the host clock. In seed 1 of d74281c, routed without the limit, that path was 10.38 ns. The worst host path of seed 1 is now 9.33 ns (3.28 ns logic, 6.05 ns routing). It runs in lane 1's output FIFO: from the synchronized write pointer through the Gray decode and compare into the read address. The same path limits seed 3 at 101.00 MHz.

The worst core path of seed 1 starts in channel A's request FIFO write data (3.87 ns logic, 13.36 ns routing). The worst SDRAM path starts at channel A's power-on reset synchronizer (0.68 ns logic, 8.41 ns routing).

Synthesis gave 40,650 LUT4, 41,540 FF, 201 of 208 DP16KD and 96 of 156 MULT18X18D. The placed image of seed 1 uses 55,106 of 83,640 TRELLIS_COMB (65.9%) and 41,188 TRELLIS_FF, with 166 I/O. `2026-12-22-release-4d34505-seed1.png` shows the placement of seed 1.

## Other release checks

| Check | Result |
|---|---|
| `check-crossings` | structural: 0 reset crossings, 3,963 crossing bits in 143 groups. Routed on seed 1: 276 synchronizer first stages; 29 Gray buses, worst latest bit 1.16 ns against 8.00 ns; least settling 7.60 ns against 4.5 ns; 16 word groups with at least 18.12 ns of slack. PASS |
| `io-figures-check` | PASS: the committed SDRAM and USB budget tables are identical to the ones extracted from seed 1's I/O report |
| `release-pack` | PASS |
| `coverage` | 96.5% of 4,985 RTL lines against 90% |
| `sim-seeds` | 27 of 27 scenarios on each of testbench seeds 2, 3 and 1 |
| `sim-fpga-both` | 27 of 27 with the oscillator slow and 27 of 27 fast |
| `golden-full` | 13 of 13 one-frame 1080p digests identical, a changed digest caught |
| `netlist-top`, `netlist-smoke`, `netlist-top-planted` | pass. The planted inverted net fails on lane 0 |
| `fourstate` | no unknown control bit in 20,545 samples |
| replay checks | `replay-fpga-seeds`, `replay-seeds` (16 of 16), `replay-full` (2 of 2), `replay-reset-late`, `replay-reset-planted`: all pass |
| `rates` | 11 of 14 runs. `mixed-reference` (14.51 frames/s), its 12-bit run (14.51) and `bound-reference` (13.42) miss 15 frames/s, as in the release runs of d21fbc5 and d74281c. Every frame matches the model |

## Also run at this head, outside the release

`make subsys-faults` at 4d34505 caught 12 of 15 planted faults. `post_short` and `drop_block_ends` are not caught: `tb_trace_dump` passes with them. `output_first_inverted` no longer hangs. It fails `tb_host_pause_load` with 9 failures (no final `LOAD_ACK`, no `EOF` from lane 0), but not on its named check "output first broken", so the table counts it as missed.

Not run: `make ooc-paths`, `make model`.
