# Routed bounds of the crossing words, trial route of f39db1e

The routed crossing check bounded only the Gray pointer bits and the settling time of each synchronizer. The words that cross beside them, the FIFO storage read into its reader, the held word of each handshake and the frame number, were not timed by nextpnr or by the check. `routed_crossings.py` now times each of them from the SDF against the earliest edge at which its pointer or toggle can be used, as the crossing guide defines. The LUT RAM write-clock-to-output delay is missing from nextpnr's SDF and is read from the Trellis database (0.717 ns at speed 8).

The check was run on the trial route of commit f39db1e, read only, with the route's own `route.json` and SDF. Seed 4 finished first, at 06:10, and seed 1 at 06:18. No second route was made, because the existing `route.json` already names every first stage and its source register, and the SDF holds the rest.

```
scripts/crossings/routed_crossings.py --route trial/build/pnr/seed4/route.json --sdf trial/build/pnr/seed4/yav1.sdf
scripts/hold/plant.py late-route trial/build/pnr/seed4/yav1.sdf late-return.sdf \
  --from-pin 'u_subsystem.u_sdram_a.return_fifo.mem.0.15$DPRAM_COMB3/F' --to-cell u_subsystem.u_sdram_a.rd_ret_data_TRELLIS_FF_Q_9 --delay 61
scripts/crossings/routed_crossings.py --route trial/build/pnr/seed4/route.json --sdf late-return.sdf
scripts/crossings/netlist_crossings.py --netlist trial/build/synth/yav1.json --exceptions scripts/crossings/exceptions.txt \
  --expected scripts/crossings/expected.txt
```

```
check-crossings: u_subsystem.u_sdram_a.burst_fifo keeps no storage, its entries are constant
check-crossings: u_subsystem.u_sdram_b.burst_fifo keeps no storage, its entries are constant
check-crossings: 16 word groups, least slack 18.45 ns (u_subsystem.u_sdram_a.write_fifo into u_subsystem.u_sdram_a.write_fifo.g_read_ahead.head_TRELLIS_FF_Q_26/DI)
check-crossings: routed PASS
```

| Figure | Before | Seed 4 | Seed 1 |
|---|---|---|---|
| Word groups bounded | 0 | 16 | 16 |
| Least word slack | not checked | 18.45 ns, `u_sdram_a.write_fifo` | 18.37 ns, `u_sdram_a.write_fifo` |
| Frame number slack | not checked | 19.15 ns | 19.12 ns |
| Read request address (`request_fifo`) slack | not checked | 29.57 ns | 29.57 ns |
| Read return beats (`return_fifo`) slack | not checked | 59.57 ns | 59.74 ns |
| Latest Gray pointer bit | 1.37 ns (8d9bb58) | 1.56 ns | 1.34 ns |
| Least settling time | 8.29 ns (8d9bb58) | 7.98 ns | 8.05 ns |

The copy of the seed 4 SDF with a 61 ns route from one `return_fifo` storage cell into `rd_ret_data` failed with a slack of -1.18 ns, so the check sees a late word on the full design as well as on the test design.

The structural check of the f39db1e netlist fails with the narrowed frame number exception, because synthesis drops the name of `eof_number` there and the entry matches nothing. With the `keep` attribute on `eof_number` the netlist of this branch passes the structural check, and its exception matches exactly the 16 `eof_number` bits. That netlist has not been routed, so `make check-crossings` has not run end to end on one image.

Not checked here: seeds 2 and 3, which were still routing, the block RAM's own write-to-read time on two clocks, which is published nowhere the check can read, and whether every direct FIFO reader takes `r_data` only with `r_valid`, which the bound for a direct read assumes.
