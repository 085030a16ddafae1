# Trial route of the merged head, f39db1e

The merged head of the previous integration (f39db1e, with the bridge transmitter's own lane registers and the reset and select fan-out fix) had not been routed. It was synthesized and routed with the release settings (`make synth`, then `make pnr SEED=1` to `4` side by side, `--placer static`, 150-minute limit) on a machine that was otherwise nearly idle for the first half hour, with a load average of 4 to 10 after that.

Seeds 1 (the committed seed), 2 and 4 met every clock. Seed 3 was still in the router's congested phase after 77 minutes and was stopped by hand to free the machine for the release route, so it has no result. Placement took about 5 minutes, and the two routes finished 33 and 25 minutes after the start. The earlier trial routes of 5701ebf took 94 to 97 minutes, or stopped, on a machine with a load average of 18 to 63, so the difference in route time is mostly the machine and partly the merged fixes.

| Seed | Route status | clk_core (50 MHz) | clk_sdram (100 MHz) | usb_clk (100 MHz) | Hold with the clock network (core, sdram, host) |
|---|---|---|---|---|---|
| 1 | finished, 33 min | 62.75 MHz | 126.42 MHz | 106.61 MHz | PASS, 0.150, 0.247, 0.284 ns |
| 2 | finished, 68 min | 62.70 MHz | 122.74 MHz | 107.98 MHz | not run |
| 3 | stopped by hand after 77 min in the router, 70,200 arcs left | | | | |
| 4 | finished, 25 min | 60.89 MHz | 125.55 MHz | 105.88 MHz | PASS, 0.143, 0.293, 0.225 ns |

The host clock, which the routes of 5701ebf missed at 91.33 to 94.56 MHz on the transmitter's pick path, now meets with 6% margin. The worst host path of seed 1 starts at the parser's output-free flag. Its margin is thin for a design that still adds bridge logic.

Resources of the placed image: 54,456 of 83,640 TRELLIS_COMB (65.1%), 40,812 TRELLIS_FF, 201 of 208 DP16KD and 96 of 156 MULT18X18D.

`make io-figures-check` on the I/O report of seed 1 passes, so the committed budget tables, which came from a trial route of 8d9bb58, are the same for this route.

`2026-12-22-trial-route-seed1.png` shows the placement of seed 1, drawn by `scripts/placement_png.py` from its routed design, in the colours of the earlier pictures.

Not run on this route: `make check-crossings` with the routed bounds of the present head (the crossing words were bounded on seeds 1 and 4 in `2026-12-22-crossing-words-trial.md`), `release-pack` and the rest of `make release`. This route is of f39db1e, before the reset handshakes, the capture queue and the frame start changes, so it is a trial and not the release route.
