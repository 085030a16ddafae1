# Top-level testbench

`tb_top` runs the whole subsystem with the ASIC wrappers against the USB FIFO chip model, two SDRAM models and the C++ model. The host program (`host_program.cpp`) drives each scenario as a list of steps and compares every frame with the model. You run all scenarios with `make sim`, and one of them with `make tb_<scenario>`.

This page covers the scenarios and probes of the trace buffer, the host-stall freeze and the pin resets. `make subsys-test` runs `trace_dump`, `host_stall` and `host_clock_stop` alone.

## Trace dump

`trace_dump` loads a 192x64 frame, writes `TRACE_TRIGGER` with a block end (event 2) on lane 0 for the block a quarter of the way through lane 0's blocks in the model, writes `TRACE_CONTROL` with 200 and sets `CONTROL.trace_arm`. After the frame it sends `TRACE_DUMP` and collects `TRACE` packets up to the first with fewer than 512 events. It then arms again with a trigger that never matches (block 0xFFFFFF), runs the same frame and dumps while the unit still records.

| Check | Rule |
|---|---|
| Stamps | Never decrease through a dump |
| Codes and lanes | Codes 1 and 6 on lanes 0 to 2, code 3 on lane 2, codes 2, 4 and 5 on lanes 0 and 1, code 15 on lane 3 |
| Trigger | The first matching event is present and exactly `TRACE_CONTROL` events follow it |
| Lane blocks | Block starts and ends of each lane are the model's blocks of that lane in order, a prefix when the dump holds no loss event and a subsequence otherwise |
| Whole frame | As many block starts and ends per lane as the model predicts blocks, less at most the events that the dump's loss events stand for |
| Front end | Block starts on lane 2 count every block record from 0, or only rise when loss events are present |
| `STATUS[7]` | Clear after the arm, set after the triggered frame, clear after the second arm |

The store must not wrap, or the frame start is lost and the scenario fails. Loss events are normal in these frames, because both fetch engines issue and return misses in the same cycles at the start of a superblock.

## Host stall

`host_stall` starts a 192x64 frame, waits for 200 lane words and sets the chip model's `host_read_pct` to 0 for 400 us, to 3 for 100 us and then back to 100. The long stop gives one long freeze and the slow reads give many short ones. The frame must match the model. The testbench counts three probes on the free core clock.

| Probe | Rule in `host_stall` |
|---|---|
| Frozen core cycles (`core_run` low) | At least 10,000, against 20,000 core cycles in the 400 us stop |
| Changes of `core_run` at an edge where the control enable is low, and freezes of an odd number of core cycles | None, because a freeze lasts whole control cycles |
| Cycles in which a running core sees `out_ready` low while the bridge has not waited for a lane's words for 8 cycles | None |

Every scenario prints the probes at its end. Stalls while the bridge waits for one lane's packet are counted but allowed, and the 192x64 frame of `trace_dump` shows about 9,000 of them with a host that reads at full rate.

## Host pause during a load

`host_pause_load` runs the host at its required 300 MB/s for both directions together (knob 8) and loads a 256x128 frame's references. It starts the frame, waits for 300 lane words, loads a slot that the frame does not read, and pauses the host for 100 us (knob 9) 20 us after the claim. The load must complete and the frame must match the model. `tb_board.svh` counts the probes below, and the scenario fails on each rule.

| Probe | Rule |
|---|---|
| Freezes that start while both output FIFOs held 1,008 words or fewer at their core side | None ("freezes before the mark") |
| Host words handed over by the chip while a lane has held 512 words at its host side, the chip has taken device words and no packet has waited for a lane, each for more than 8 bridge cycles | None ("output first broken") |
| Peak fill at the host side, and bridge cycles under the rule above | At least 512, and at least one cycle, so that the rule was exercised |

With seed 1 the scenario gives 534 freezes, 10,810 frozen core cycles and 7,239 bridge cycles at the output-first mark with no host word taken.

## Pins in reset

While the bridge clock is stopped and the bridge is held in reset, `usb_rd_n`, `usb_oe_n` and `usb_wr_n` must be high and the data bus released. `host_clock_stop` is the scenario that reaches this state. The SDRAM command pins are not checked here, because their power-on reset is over before the first SDRAM clock edge in a two-state simulation.

## Planted faults

`make subsys-faults` plants each fault below in a copy of one source, builds the testbench on the copy and runs one scenario. Each run must fail with the named check. `SUBSYS_FAULT_ONLY` takes a list of fault names (`output_first_inverted freeze_at_half`, for example) to run only those.

| Fault | Scenario | Check that fails |
|---|---|---|
| Trigger lane tied to 1 | `trace_dump` | Events after the trigger |
| Low stamp bits inverted | `trace_dump` | Stamps never decrease |
| Estimator port mapped to lane 1 | `trace_dump` | Code 3 on lane 1 |
| Lanes of odd and even ports swapped | `trace_dump` | Block starts follow the model's blocks |
| Some block ends of packer 0 dropped | `trace_dump` | Block ends per lane in the whole frame |
| Front-end block index bit 0 flipped | `trace_dump` | Front-end block numbering |
| Dump never ends on a short packet | `trace_dump` | Last `TRACE` packet |
| `STATUS[7]` not hidden after an arm edge | `trace_dump` | `STATUS[7]` clear after the second arm |
| Core never frozen | `host_stall` | Frozen core cycles |
| Freeze decided in every core cycle | `host_stall` | Freezes on control-cycle boundaries |
| Strobe reset value low | `host_clock_stop` | Pins in reset without a clock |
| Output register reset taken only on a clock edge | `host_clock_stop` | Pins in reset without a clock |
| Output-first compare inverted (`lane_count < 512`) | `host_pause_load` | Output first |
| Freeze mark at half of the FIFO (512) | `host_pause_load` | Freezes before the mark |

## Replay run

`replay_run` records a run for the replay bench. With the bridge and core clocks drifting (+150 and -120 ppm for seed 1, other values for other seeds), it arms the trace with a trigger that never matches and the replay capture, and runs five frames of the core bench's `small` stream, 64 rows high:

1. 128 wide, with a 64x64 block and 30% device-side gaps on the chip, while the next frame's reference slot and mode-info region load,
2. 96 wide, with a 64x64 block, in which the host stops reading for 200 us and then reads 5% of the time for 50 us,
3. 64 wide, cut by `ABORT` after 20 lane words,
4. the same frame again, cut by `CONTROL.core_reset` after 40 lane words,
5. 96 wide, with a 64x64 block, after the resets, with a host that reads 40% of the time.

The first frame is the widest because a lane stalls on `out_ready` only while the bridge waits for the other lane's words, which needs work on both lanes and a host that keeps up. The other frames are narrower so that the whole run fits the trace store. At 128 wide for every frame the store filled and wrapped.

The seeds are the first from 100 times `+seed` that give each frame its 64x64 block, alternate the mode-info region and keep the second frame's references off the first frame's slots, so no slot is moved. SDRAM refresh runs throughout. The scenario then disarms the capture, dumps the trace and writes two files into the folder given by `+rundir=`, which the make targets set to `$(BUILD)/tb_top/replay_run`.

| Check | Rule |
|---|---|
| Frames | Frames 1, 2 and 5 match the model. In frames 3 and 4 a lane that was cut ends aborted with the model's packets before the cut, and a lane that had already ended matches the model |
| Capture closed | Both streams end with `END`, and `STATUS.capture_running` then reads 0 |
| No record lost | `ERROR.capture_overflow` reads 0 |
| Every burst | The bursts in the capture equal, per channel, the bursts that the testbench counts at the core's read ports while the capture records |
| Frames in the capture | One frame per start, with the low byte of its number, and both streams agree on every abort and core reset |
| Lane stalls | At least one `out_ready` change after cycle 0 is in the capture |
| Trace fits | The dump holds fewer than 5,120 events, so the store did not wrap, and one run of stamps per frame |

With seed 1 and the 32-word output FIFOs of release 1.0 the dump held 3,721 events, the capture 1,801 bursts and 10 `out_ready` changes, and seeds 2 to 4 passed as well. With the 1,024-word FIFOs no lane stalls. In `make sim` at 39d3ec4 the dump holds 3,772 events (1,041, 1,245, 230, 228 and 1,028 per frame), the capture 915 bursts a channel and no `out_ready` change, the capture queues peak at 200 entries, and the scenario fails its lane stall check. Every other check passes.

### Decoded capture file

`capture.txt` holds one line per event. A frame line comes first and names the frame as the core bench makes it (`frame <number> <stream> <seed> <width> <height>`). The lines of a frame follow, sorted by cycle, then by channel or lane, with the abort or core reset of the frame last in its cycle. Cycles are unfrozen core cycles since that frame's start.

| Line | Meaning |
|---|---|
| `burst <channel> <error> <cycle0> ... <cycle3>` | The cycles in which beats 0 to 3 were presented, and whether a beat of the burst had an error |
| `ready <lane> <cycle> <value>` | The lane's `out_ready` from this cycle on. Every frame starts with one line per lane at cycle 0 |
| `flush <channel> <cycle>` | The channel began to retire its reads |
| `abort <cycle>`, `core_reset <cycle>` | The first cycle in which the core was in reset. Nothing more of the frame follows |
| `end <channel>`, `link_lost <channel>` | The closing entry of a stream, after the last frame |

### Block trace file

`trace.txt` holds one trace event per line, `<frame-number> <cycle> <event> <lane> <block>`, with the fields of the interface document's trace events, in the order of the dump. The dump is split into frames where the stamp goes back, and each part takes the number of the frame that the host started in that order. Loss events (event 15, lane 3) are written as they are in the dump, with the number of lost events in the block field.

### Planted faults

`make capture-replay-faults` plants four faults in copies of the capture unit, builds the testbench on each and runs `replay_run`. Each must fail with the named check.

| Fault | Check that fails |
|---|---|
| Bursts whose first beat falls on cycle 7 of every 64 dropped without a flag | Every burst |
| Lost flag stuck high | No record lost |
| A disarm closes the capture with `LINK_LOST` | Capture closed |
| Stream 1 writes an abort as a core reset | Frames in the capture (the streams disagree) |

## Loads

The testbench follows every load apart from the control RTL. It numbers the grants that it sees at the claim port, and it fails when a target's fence bit rises for a fence report that does not carry the target's current number, or when a target becomes valid before both channels have reported that fence. It also counts the fence reports of an earlier load that arrive while the target loads again, which the two stale-fence scenarios require to be at least one.

| Scenario | Case |
|---|---|
| `load_tag_reuse` | With the SDRAM clock held for 6 us, a load of few bursts ends and a channel B reset cancels it (0x11), a reload of the same slot is granted while channel A's fence of the first load waits, and a host reset (bridge clock stopped) cancels the reload after that fence has arrived. A third load must complete (0x10) and the frame must match the model. The three load numbers must differ |
| `channel_reset_load_tags` | The same start, then the reload carries the whole slot and must complete only on its own fences |
| `host_restart_mid_burst` | `LINK_TIMEOUT` is 3,000 cycles. The old session claims a spare slot and stops 29 words into a `MEM_WRITE` of 65,535 bursts. After 60 us a new session's first `REG_READ` is answered, `ERROR` shows the time-out, the references are still valid, the spare slot is invalid and the next frame matches without a reload |
| `load_out_of_range` | A load whose Cr plane is written at the next slot's rows is refused with 0x12, `DROPPED_BURSTS` counts the 128 bursts, a start on the slot is rejected, and a correct load and the frame follow |
| `abort_load_fences` | `ABORT` ends a running frame while the next frame's record load has both fences held by the SDRAM clock. The load must complete with 0x10 and the next frame must match |

The SDRAM clock can be held for 6 us at most, because the SDRAM model fails on a refresh gap over 15.6 us and the controller refreshes every 7.5 us.

`make load-faults` plants seven faults in copies of the control unit and the parser, and all seven are caught.

| Fault | Scenario | Check that fails |
|---|---|---|
| Fence number not compared | `channel_reset_load_tags` | Fence counted that is not from the target's load |
| Target valid on channel A's fence alone | `channel_reset_load_tags` | Target valid before both fences of its load |
| Load counter never advances | `load_tag_reuse` | Load number of a grant |
| Burst range never checked | `load_out_of_range` | Misplaced load refused |
| Dropped flag of `LOAD_END` ignored | `load_out_of_range` | Misplaced load refused |
| Packet time-out never fires | `host_restart_mid_burst` | First request of the new session |
| Core reset cancels loads | `abort_load_fences` | Region complete after the abort |

## Collisions

These scenarios check the outcomes that the interface document fixes where a host request or a capture record meets a reset, a link loss or a stalled lane. The testbench polls the host program also while the chip model holds 64 host words, so a step's time limit runs out even when the device takes no word. Where the device stops answering, the scenario fails at that limit and ends there instead of at the simulation limit.

For these checks the testbench also counts the `READ` commands at each channel's SDRAM pins, the bursts with an error beat at the core port while the capture records, the reads in flight at channel B's core port, and the host words that the bridge has read from the chip model.

| Scenario | Case | Rule |
|---|---|---|
| `start_after_core_reset` | `CONTROL.core_reset` is set for 2 us and cleared by a write with a `FRAME_START` directly behind it in the same run of host words. Later a start is sent while the bit is set | The first start is accepted at once. `STATUS` reads frame running with core ready 0, `SLOT_IN_USE` holds the frame's slots and region, `ERROR.start_rejected` stays clear and the frame matches the model. The second start is rejected and sends no lane packet, and a start after the release matches the model |
| `core_reset_in_start_wait` | After one frame, so that the start-up takes 2,048 cycles, the core reset is set and cleared and a start 3 us later waits for `core_ready`. `CONTROL.core_reset` is then held for 1, 5 and 20 us in three rounds, each inside the wait | Both lanes end the frame with an aborted `EOF` of status 0x0002, and the next frame, started once `core_ready` reads 1, matches the model |
| `load_held_channel` | For channel A and then B, a `LOAD_BEGIN` while `CONTROL.channel_x_reset` is set, with two bursts, `LOAD_END` and the release behind it. Then a granted load whose channel is reset with 16 of its bursts, `LOAD_END` and the release behind the reset write | The held claim is refused with 0x04, its writes set `ERROR.write_without_claim` and no other `LOAD_ACK` follows. The cut load ends with 0x11. In both cases a `REG_READ` behind the release is answered within 50 us and a reload completes with 0x10. The frame on the reloaded slot matches the model |
| `capture_link_loss_end` | 15 rounds of a 64x64 frame with the capture armed, then a disarm, and `usb_clk` stopped for 4 us at 0 to 6.5 us in steps of 0.5 us after the bridge has read the disarm's last word, and at 5.5 us once more. Each round reconnects with `SYNC` and a `REG_READ` of `ID` | Each stream ends with exactly one closing entry, `END` or `LINK_LOST`, within 100 us of the reconnection, and `ERROR.link_lost` is set |
| `capture_burst_records` | The capture records 256x128 frames of the model's `alternate-superblocks` stream (seeds 27 and 23) with a host that reads at full rate. The frame of seed 23 then runs three more times with `CONTROL.channel_b_reset` set for 3, 8 and 13 us once 8,000 lane words have arrived and channel B has 8 reads in flight | `ERROR.capture_overflow` stays clear, both streams end with `END`, and each stream holds one `BURST` record per burst at its channel's core port, flagged exactly where a beat had an error. Without a reset the records also equal the `READ` commands at the channel's pins, lane 1's `out_ready` changes at least once and the frame matches the model. With a reset, stream 1 holds one `FLUSH`, its unflagged records are no more than the pins' `READ` commands, a lane whose `EOF` reports no retired read matches the model, and the three flushes together retire at least one read |
| `load_after_short_channel_reset` | For channel A and then B, in one run of host words: the write that sets `CONTROL.channel_x_reset`, the write that clears it, and `LOAD_BEGIN`, all bursts of one reference slot on both channels and `LOAD_END`, so the claim reaches control while the channel is still going into its reset | The claim is granted with 0x00 and the load ends with 0x10. `SLOT_VALID` has the slot, `STATUS.reload_needed` and the channel's reset status read 0, and a frame on the slot matches the model after each channel's case |

## FPGA build

With `FPGA_TOP` defined, `tb_top` instantiates `yav1_fpga_top` with the FPGA wrappers instead of the subsystem with the ASIC wrappers. A 25 MHz oscillator drives the PLL, and the core and sdram clocks come from its outputs. The core drift knob moves the oscillator, so both PLL outputs drift together, and the sdram pause knob holds the PLL's `CLKOP` low. The knob only slows the oscillator, whatever its sign, because the SDRAM controller times tRC and tRFC as exactly 6 cycles of 10 ns and a fast oscillator fails the SDRAM model's check. The FPGA top keeps its SDRAM power-up wait of 20,000 cycles, where the ASIC build shortens it to 2,000. A load that reaches a channel still in reset is cancelled, so the host program starts only when both channels are up, about 201 us after reset.

| Cell | Model |
|---|---|
| `IFS1P3DX`, `OFS1P3DX`, `OFS1P3BX` | Yosys ECP5 simulation model, read where Yosys installs it (`cells_ff.vh`, `common_sim.vh`) |
| `IB`, `OB`, `BB`, `ODDRX1F` | `tb/models/ecp5_io_model.sv`. Yosys has only a black box of `ODDRX1F`, and its pad buffers use a cell that Verilator cannot build |
| `EHXPLLL` | `tb/models/ehxplll_model.sv`, with feedback from `CLKOP`, zero output phase and `CLKOS2` and `CLKOS3` unused. It locks after 32 reference cycles and stops the simulation on any other setting |

`make sim-fpga` runs the scenarios of `make sim` on this build, three at a time, with the logs in `build/tb_fpga/runs/`.

## Frame rates

`make rates` runs whole 1080p streams through the FPGA build, one Verilator process a stream, and writes `build/rates/results.txt`. The scenario `rates/STREAM/FRAMES` runs consecutive frames of a named stream. The references move up one physical slot a frame, so frame k reads slots k to k + 6 modulo 9. During every frame the host loads the next frame's new reference through the USB FIFO model (6.2 MB) and its records into the other region. The first frame's seven references are written straight into the SDRAM arrays before reset ends, and loads without bursts validate their slots. Every frame is compared with the model as in the other scenarios.

| Variable | Default | Meaning |
|---|---|---|
| `RATES_STREAMS` | `adversarial half-reference worst-case worst-inside all-warp all-obmc narrow-tile mixed-reference bound-reference` | Named streams of the model's generator, the longest first |
| `RATES_LIMITS` | `adversarial half-reference` | Streams reported as a limit, not held to 15 frames/s |
| `RATES_ARMED` | `worst-inside mixed-reference` | Streams run once more with `CONTROL[5]` set, as `STREAM-armed`. The host then counts and drops packets of type 6 from the control side, and a frame without them fails. Reported apart, not the target |
| `RATES_FRAMES` | 3 | Consecutive frames of each stream |
| `RATES_HOST_MBPS` | 300 | Host rate for both directions together (`+host_link_mbps`), the requirement |
| `RATES_PAUSE_US`, `RATES_PAUSE_EVERY_US` | 100, 1000 | Host pause and its period, the requirement |
| `RATES_JOBS`, `RATES_THREADS` | 6, 1 | Runs side by side, and Verilator threads a run |

The testbench counts each frame from the core's start toggle to both lanes' EOF toggles and prints one `tb: rates frame` line.

| Figure | Counted as |
|---|---|
| fps | 50 MHz over the larger of the two lanes' EOF cycle counts, which leave out frozen cycles |
| Board fps | One over the board time of the frame, frozen cycles included |
| Read bytes | Words returned at the core's read ports, 4 bytes each |
| Port busy | Core run cycles with a read word, per channel |
| Array busy | sdram cycles in which the controller's sequencer is not idle or takes an access, the core bench's definition |
| Refresh | Longest mean interval between `REFRESH` commands at the pins |
| Link load | Words through the USB FIFO model in each direction over the board time of the frame |
| Estimator | Models accepted, and run cycles in which the estimator refuses a request |

Each run also writes the model's statistics of its stream (`model.txt`, from `yav1_stats`), whose tile reads with the cache as built and record reads give the model's read ratio beside the RTL's. The target fails when a run ends with an error or a time-out, a frame differs from the model, a figure is missing, the core or sdram clock measured against board time is off 50 or 100 MHz, or a stream outside `RATES_LIMITS` has a frame slower than 15 frames/s in board time or whose frame and loads take more than 66.7 ms. The table's last line names the slowest target stream in board time. Three frames of a stream take 15 to 25 minutes with one thread, and `adversarial` about an hour, so allow for that when you set `RATES_JOBS`.
