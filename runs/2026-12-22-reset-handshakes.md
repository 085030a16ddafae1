# Reset handshakes and loads into a held channel

Every dual-clock FIFO and handshake fed the AND of both sides' resets into both sides' reset synchronizers. A core reset therefore cleared `r_valid` of each lane's output FIFO a few nanoseconds after a core edge, at any phase of `usb_clk`, while the transmitter, which the core reset does not clear, decoded that flag into two groups of registers. A channel reset did the same to `w_ready` of the channel's write queue under the parser. The reset-crossing rule of `scripts/crossings/netlist_crossings.py` reports this on the image netlist of the base commit f39db1e.

```
check-crossings: reset crossing: u_subsystem.u_bridge.g_lane[0].u_out_fifo.rside_reset.sync_out = u_subsystem.u_bridge.g_lane[1].u_out_fifo.rside_reset.sync_out (host) asserts from u_subsystem.u_control.register board_reset_n_LUT4_C_1_Z_TRELLIS_FF_Q (rtl/ctrl/yav1_control.sv:694) (core), and registers that it does not clear decode what it clears
check-crossings: reset crossing: u_subsystem.u_sdram_a.write_fifo.wside_reset.sync_out (host) asserts from u_subsystem.u_sdram_a.chan_reset_hold (rtl/sdram/yav1_sdram_channel.sv:75) (core), and registers that it does not clear decode what it clears
check-crossings: 15 reset crossings
```

Each side of a crossing element now has a `yav1_reset_handshake`. It takes the side's own reset at once and the partner's request through two stages on its own clock, and it keeps its own request until it has seen the partner held. The handshake compares its toggles one register behind their synchronizers. The channel and core resets enter the sdram domain through the same element, and the host receive data copy (`u_phy.data_q`) takes the host reset of the input cells that it samples. The parser gets `CONTROL.channel_a_reset` and `channel_b_reset` through `u_bridge.u_channel_sync`, drops the entries of a held channel and cuts a granted load on either bit. Control refuses `LOAD_BEGIN` with 0x04 while a bit is set and cancels open loads at the write that sets it.

The first top-level run after the FIFO change failed in `tb_abort_load_fences`, which aborts a frame while the sdram clock is held for 6 µs. The core reset pulse passed entirely inside the hold, the two-flop copy of it never reached `flush_hold`, and the controller finished the aborted frame's reads into the freshly opened return FIFO.

```
571550000 tb: FAIL channel A read words 0x75bc00 and up as 0120012b011400fc, the SDRAM holds 001a000040020000
sim: 20 passed, 1 failed
```

The core and channel resets were then carried by reset handshakes too, so a request stays up until the sdram side has been held, and the scenario passed.

| Run | Base f39db1e | This branch |
|---|---|---|
| Reset-crossing rule on the image netlist | 15 reset crossings, FAIL | 0 reset crossings, structural PASS |
| `tb_load_held_channel` | `host: FAIL channel A held, claim: LOAD_ACK result 0, expected 4`, then `no REG_DATA for 0x00000002` | 31 checks, 0 failures |
| `tb_crossing`, stopped read clock with its side running | `write side open before the read side has been reset` | 6 passed, 0 failed |
| `tb_crossing` with a planted third request stage | | `FIFO read valid with a side in reset`, `fill count 13` |
| `make sdram-test` | | 81 passed, 0 failed |
| `make host-test` | | 180 passed, 0 failed |
| `make sim` | | 22 passed, 4 failed |
| `make sim-fpga`, slow and fast oscillator | | 22 passed, 4 failed, each |
| `make subsys-test`, `make host-xcheck` | | 3 of 3, 2 of 2 |
| `make golden`, `make core-reads` | | 23 of 23 identical, 8 of 8 |
| `make synth`, LUT4 and flip-flops | 40,338 and 41,164 | 40,450 and 41,432 |

The four failing scenarios (`start_after_core_reset`, `core_reset_in_start_wait`, `capture_link_loss_end`, `capture_burst_records`) cover the frame start rules and the replay capture, which this change does not touch. `make fifo-equiv` and `make deep-fifo-equiv` now report NOT EQUAL at every depth, because their references take the partner's reset at once and release without an acknowledgement. The pointer, flag and storage logic is unchanged, and the planted variants are caught only because the unplanted proof already fails. No place and route was run, so the routed bounds of the new synchronizers, the parser's write queue path with the held bits and the crossing check's routed part are unchecked. `make fourstate` stops because Icarus does not parse `rtl/core/fetch/yav1_fetch.sv`, on the base commit too. The load protocol model still treats a channel reset as one event and has no held period.
