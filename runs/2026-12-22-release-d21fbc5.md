# Release route of d21fbc5

`make release` ran from a clean clone of commit d21fbc5 into an empty build folder, with no HOME set, from 07:00 to 08:51 (111 minutes). It passed 20 of 22 release checks. The two failures are `rates` (the two known board-time misses) and `check-crossings` (one reset crossing and a synchronizer count above the settling budget), described below. The commit adds the frame start rules after a core reset, the refusal of loads into a held channel, the capture's finished-burst queue and closing-entry count, the reset handshakes of every crossing element and the routed bounds of the crossing words to the merged head f39db1e.

## Place and route

The committed seed was 1 before the routes started and was not moved. All four seeds routed and met every clock and hold (`release-timing: PASS, 4 of 4 seeds met setup and hold`).

| Seed | clk_core (50 MHz) | clk_sdram (100 MHz) | usb_clk (100 MHz) | Hold worst slack (core, sdram, host) |
|---|---|---|---|---|
| 1 (committed) | 63.51 MHz | 122.13 MHz | 105.66 MHz | 0.143, 0.293, 0.293 ns |
| 2 | 57.27 MHz | 125.33 MHz | 105.49 MHz | 0.143, 0.293, 0.293 ns |
| 3 | 59.52 MHz | 129.33 MHz | 106.37 MHz | 0.143, 0.243, 0.293 ns |
| 4 | 59.41 MHz | 124.86 MHz | 110.67 MHz | 0.153, 0.293, 0.243 ns |

Seeds 4, 1 and 2 finished in 29, 36 and 54 minutes, and seed 3 in 101 minutes. The host clock keeps the least margin, 5.5% on seed 2. The worst host path of seed 1 runs from the parser's burst write flag into its queue-free decode, 2.63 ns of its first net being routing across the top of the device.

Placed image of seed 1: 55,004 of 83,640 TRELLIS_COMB (65.8%), 41,155 TRELLIS_FF, 201 of 208 DP16KD, 96 of 156 MULT18X18D, 166 I/O. Synthesis: 40,544 LUT4, 41,507 FF. `2026-12-22-release-d21fbc5-seed1.png` shows the placement of seed 1.

## Other release checks

| Check | Result |
|---|---|
| `coverage` | 96.5% of 4,978 RTL lines against 90% |
| `sim-seeds` | 26 of 26 scenarios on each of testbench seeds 2, 3 and 1 |
| `sim-fpga-both` | 26 of 26 with the oscillator slow and 26 of 26 fast |
| `golden-full` | 13 of 13 one-frame 1080p digests identical |
| `netlist-top`, `netlist-smoke`, `netlist-top-planted` | pass, 0 block RAM collisions |
| `fourstate` | no unknown control bit in 20,545 samples |
| `io-figures-check` | the committed I/O budget tables match the route of seed 1 |
| `release-pack` | 1,758,125 bytes packed from seed 1 |
| replay checks | all pass |
| `rates` | 11 of 14 runs, `mixed-reference` 14.51, its 12-bit run 14.51 and `bound-reference` 13.43 frames/s miss; the other board-time rates are those of the earlier runs to within 0.1 |

## check-crossings

The structural part found one reset crossing: the bus engine's capture mark (`u_phy.mark_pad`), which the host reset clears at any phase of `usb_clk`, was decoded straight into the count of sent capture words, which only power-on clears. The two changes that met here (the capture's closing-entry count and the reset-crossing rule) had each passed the check on its own branch, and the merge had not been checked before the release. Commit 85c18d7: the count takes the mark through a two-flop stage of its own, and the structural check then passes with 0 reset crossings on a new synthesis. That fix has not been routed.

The routed part stopped at `275 synchronizer bits, more than the 256 that the settling times assume`, because the reset handshakes added synchronizers. The settling budget was derived again for 512 bits (4.4 ns at 50 MHz, 4.5 ns at 100 MHz destinations), and `routed_crossings.py` with that budget, run afterwards by hand on the route of seed 1, passes:

```
check-crossings: 29 Gray pointer buses, worst latest bit 1.20 ns against 8.00 ns (u_subsystem.u_sdram_a.return_fifo.wptr_sync)
check-crossings: least settling 7.43 ns against 4.5 ns (u_subsystem.u_sdram_a.chan_reset), worst stage path 2.17 ns
check-crossings: 84 of 317 later stages are reached through LUTs, their whole path counted against settling
check-crossings: 16 word groups, least slack 18.36 ns (u_subsystem.u_sdram_a.write_fifo into u_subsystem.u_sdram_a.write_fifo.g_read_ahead.head_TRELLIS_FF_Q_2/DI)
check-crossings: routed PASS
```

Not run again: a release of the head with both fixes, so no release run has passed `check-crossings` whole.
