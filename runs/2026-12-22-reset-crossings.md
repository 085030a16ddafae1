# Reset crossings in the structural check, netlist of f39db1e

The structural crossing check accepted every asynchronous reset that entered a reset synchronizer. A synchronizer asserts at once, though, so the registers that it clears change at any phase of their clock, and the check did not look at the registers on that clock that decode them. The reset-crossing rule of the clock crossing guide ("Reset crossings") closes that gap. This run applied it to the image netlist of f39db1e, to the clean crossing test design and to the new reset test design.

```
make synth
make check-crossings
make check-resets-planted
```

The structural part of `make check-crossings` now fails on the image. The routed part failed as before because no release route of f39db1e exists, and it was not run.

```
check-crossings: power-on reset from board_reset_n[0], u_pll.LOCK
check-crossings: reset crossing: u_subsystem.u_bridge.g_lane[0].u_out_fifo.rside_reset.sync_out = u_subsystem.u_bridge.g_lane[1].u_out_fifo.rside_reset.sync_out (host) asserts from u_subsystem.u_control register board_reset_n_LUT4_C_1_Z_TRELLIS_FF_Q (rtl/ctrl/yav1_control.sv:694) (core), and registers that it does not clear decode what it clears
    cleared u_subsystem.u_bridge.g_lane[0].u_out_fifo register (rtl/common/yav1_deep_fifo.sv:105), 12 bits
    decoder u_subsystem.u_bridge.u_tx register (rtl/host/yav1_host_tx.sv:143, host), 43 bits
    decoder u_subsystem.u_bridge.u_tx.tx_lane (rtl/host/yav1_host_tx.sv:131, host), 32 bits
check-crossings: 15 reset crossings
check-crossings: FAIL, 0 unsynchronized crossing bits, 0 unsynchronized reset bits, 15 reset crossings, 0 registers on an undriven or constant clock, 0 required crossings missing
```

| Run | Before | After |
|---|---|---|
| Image netlist of f39db1e | structural PASS, 3,603 crossing bits in 58 groups | FAIL, 15 reset crossings, 259 cleared and 1,448 decoding register bits, crossings unchanged |
| Clean crossing test design | PASS | PASS, 0 reset crossings |
| `reset_case.sv`, clean | PASS | PASS, 0 reset crossings |
| `reset_case.sv`, `PLANT=1` | PASS, fault missed | FAIL, side reset, its osc origin, `count` and `word` named |
| Structural check on the image | 17.8 s | 19.4 s |

The two control registers at `yav1_control.sv:694` lost their names in synthesis. The one that resets to 0 is `core_reset_req` and the one that resets to 1 is `host_reset_req`. Several reset synchronizers with the same inputs were merged into one flop, which the report lists by all their names. The 15 reset crossings, with the two SDRAM channels counted separately, are:

| Reset | Origin | Cleared | Decoded by | Cases |
|---|---|---|---|---|
| `g_lane[0]` and `[1]` `.u_out_fifo.rside_reset` | `core_reset_req` | `r_valid`, read pointer, synchronized write pointer | transmitter `tx_valid`, state, counts and word registers, bridge `output_first` | 1 |
| `u_timeout_crossing.dst_reset` | `host_reset_req` | `ack_toggle`, `dst_open`, `req_crossing` | `timeout_cycles`, cleared at power-on only | 1 |
| `u_host_sync` | `host_reset_req` | USB data input registers | `data_q`, no reset | 1 |
| `request_fifo.rside_reset` of a channel | `core_reset_req` | `r_valid` and read pointer | controller `read_addr`, `read_held` and return pipe | 2 |
| `core_seen` and `flush_hold` of a channel | `core_reset_req`, `chan_reset_hold` | `flush_hold`, beat counters | controller bank, job and return registers, `return_fifo` data | 4 |
| `chan_reset` of a channel | `chan_reset_hold` | controller state, timers, `init_done`, `dqm` | command and DQ enable pin registers, refresh keeper, job registers, `return_fifo` data | 2 |
| `write_fifo.rside_reset` of a channel | `host_reset_req` | `r_valid` and read pointer | `stage_index`, `stage_addr`, read-ahead word, fence data | 2 |
| `write_fifo.wside_reset` of a channel | `chan_reset_hold` | `w_ready` | parser state, word index and burst count, `wq_entry`, receive pointer and word | 2 |

Whether each case can do harm was not judged here. Some may be benign, for example `timeout_cycles`, which would reload the word that it already holds. Others reach state that outlives the reset, such as the transmitter and parser counts, and the SDRAM command pins, which a channel reset in mid-command can drive with a mixed command.

Not checked here: the routed part of `make check-crossings`, block RAM and LUT RAM as decoders, and any netlist other than this one. The instances given for unnamed registers are guesses from the nets around them, while their source lines are exact.
