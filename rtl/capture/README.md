# Replay capture

`yav1_capture` records what a replay of the core needs from the board: the unfrozen core cycle in which every read return beat (two words) is presented on each channel's read port, and every change of each lane's `out_ready`. It writes the records as 18-bit entries into one queue per stream and builds `CAPTURE` packets from them. The entry encoding, the packet format and the behaviour on resets and link loss are fixed in the interface document ("Replay capture").

The unit runs on the free core clock with the control reset, because it must keep running while the core is frozen and record a core reset. `core_ce` tells it which cycles are unfrozen, and it counts only those, with the same frame-start rule as the trace stamps.

## Ports

| Port | Dir | Width | Function |
|---|---|---|---|
| `clk`, `rst_n` | in | 1 | Free core clock and control reset |
| `core_ce` | in | 1 | The core runs in this cycle (not frozen) |
| `core_rst_n` | in | 1 | Core reset, sampled as a level |
| `arm` | in | 1 | `CONTROL.capture_arm` |
| `link_up` | in | 1 | Host link up, its fall ends the capture |
| `abort_req` | in | 1 | An `ABORT` packet was taken and its core reset is due |
| `frame_start_toggle`, `frame_number` | in | 1, 8 | Frame start and the low byte of its number |
| `rd_ret_valid`, `rd_ret_last`, `rd_ret_error` | in | 2 each | Read return ports of channels A and B |
| `chan_flush` | in | 2 | The channel's core side retires its outstanding reads |
| `out_ready` | in | 2 | Output stream ready of lanes 0 and 1 |
| `running` | out | 1 | `STATUS.capture_running` |
| `lost` | out | 1 | A record was lost, held for two cycles so that a control edge sees it |
| `above_mark` | out | 1 | A queue holds more than `FREEZE_MARK` (384) entries, freezes the core |
| `pkt_valid`, `pkt_ready`, `pkt_data` | out, in, out | 1, 1, 32 | Packet words towards the bridge's capture FIFO |
| `pkt_sent` | in | 6 | Capture words that the USB chip has taken, counted by the bridge from power-on and synchronized to this clock |

## Structure

Each stream has its own chain: a burst collector, a queue of finished bursts, a queue of four `out_ready` changes, a slot for one timed event, and a serializer that turns one record at a time into entries. The serializer writes one entry per cycle into the stream's queue, a `yav1_ram_1r1w` of 1,024 x 18 bits (one DP16KD). It waits while the queue is full. A record that finds its holding place taken is lost and raises `lost`.

The burst queue is a head register, which the serializer reads, and a store of 16 bursts in distributed RAM behind it (82 bits each, 21 `TRELLIS_DPR16X4` per stream). A burst that completes goes straight to the head when the head is free and the store is empty. Otherwise it goes to the store, and the head is refilled from the store when its burst has been written.

When more than one record is waiting, the serializer takes a frame start first, then an event, an `out_ready` change and a burst. A burst is written only after its beat 3, so an `out_ready` change inside a burst is written before it. A burst whose beats are not on consecutive unfrozen cycles gets a `FLAGS` entry and three `DATA` entries with the step to each later beat. Every record whose cycle lies before the stream's anchor, or more than 65,535 cycles after it, is written after a `STAMP`.

### Burst queue depth

A burst waits because the serializer is busy with records that go before it. When a burst completes, the most that can be ahead of it is the following:

| Ahead of the burst | Entries |
|---|---|
| The record being written, a stamped burst with gap followers (`STAMP`, 2 `DATA`, `FLAGS`, `BURST`, 3 `DATA`) | 8 |
| One event (`STAMP`, 2 `DATA` and the event) | 4 |
| Four `READY` records, of which only the first after the event needs a stamp | 7 |
| The burst's own record, at most | 8 |

That is 27 entries, so the burst leaves the queue at most 27 cycles after it completes. A channel completes a burst at most once every four unfrozen cycles, which gives six more bursts in those 27 cycles, and seven places are enough. The queue has 17 (the head and the store), because a distributed RAM of 8 words costs as much as one of 16.

With 17 places, a burst is lost only when the oldest waiting burst is still not written 68 cycles after it completed, when the eighteenth burst behind it arrives. Of those 68 entries, the burst itself and the record before it take at most 16, and the rest must be `READY` records and events. Events come from channel and core resets, a few in a frame, so the lane's `out_ready` would have to change about 40 times in 68 cycles. It changes only when the bridge starts or stops reading the lane.

The freeze mark sits at 384 of 1,024 entries, not at half, because the freeze is held off while the bridge waits for a lane's words. The luma packet of a 64x64 block holds the bridge for about 2,051 core cycles, in which a channel can return 513 bursts at one every four cycles, each one entry when its beats follow each other. The 640 entries above the mark take those 513 and 127 more for `READY` records, stamps and the entries written after a freeze takes effect.

The packet builder reads the two queues in turn. It starts a packet when a queue holds 64 entries, or when it holds any and nothing was written to it for 255 cycles, and takes at most 256 entries. The header is sent first, then the entries, read one per cycle from the RAM with its output register as the only buffer.

### Closing entries

The unit counts the words that it hands to the bridge, and notes the count after the word that carries each stream's closing entry (`END` or `LINK_LOST`). The bridge marks the capture words as they leave its capture FIFO and counts each one when the USB chip takes it, in a count that only power-on clears. It sends the count in Gray code through a synchronizer on the core clock, to `pkt_sent`. A closing entry has reached the chip once `pkt_sent` has passed the noted count. At most 20 words lie between the two counts (16 in the bridge's capture FIFO, one in the transmitter's output register, two in the bus engine's buffer and one in the pad register), so six bits are enough for the comparison.

The capture stays running (`C_ENDING`) until both closing entries have reached the chip. A link loss in any state but `C_IDLE` empties both queues and waits in `C_CUT` until the link is back. The bridge is held in reset for the whole time, so by then no further capture word can reach the chip, and each stream whose closing entry has not reached it queues `LINK_LOST`. A stream whose `END` entry was taken before the loss gets nothing more. When the link returns, the unit sets its own count to `pkt_sent`, because the host reset dropped the words that were still on their way. A `LINK_LOST` entry is sent as soon as it is queued, without the 255-cycle wait, so that it usually arrives ahead of the answer to the new session's first request.

The chip takes a word on the `usb_clk` edge after the write strobe's pad register goes low. The mark that the bridge counts is set on the same edge, in a register with the same reset as that pad register, so a reset that keeps a word from the chip also keeps it from the count, whether or not `usb_clk` runs.

## Figures

| Figure | Value | Command |
|---|---|---|
| Fmax alone, seed 1, target 66.7 MHz | 88.18 MHz | `make capture-ooc` at commit 27abb09, before the burst queue |
| LUT4, FF | 1,526, 939 | `make capture-ooc` at commit 27abb09 |
| DP16KD | 2 | `make capture-ooc` |
| LUT4, FF and distributed RAM after synthesis, with the burst queue | 1,757, 984 and 42 `TRELLIS_DPR16X4` (1,526 and 939 without it) | synthesis step of `make capture-ooc` |
| Whole image with the unit, at 6d58767 | 199 of 208 DP16KD, 38,016 LUT4, 42,400 FF | `make synth` |
| Whole image at 39d3ec4 | 201 of 208 DP16KD, 40,243 LUT4, 40,960 FF | `make synth` |
| Whole image with the burst queue, at 503ed2b | 201 of 208 DP16KD, 40,638 LUT4, 41,238 FF, 666 `TRELLIS_DPR16X4` | `make synth` |

Before the unit, the image of commit dc0ee36 took 197 DP16KD and 36,518 LUT4. The serializer works out the delta to the anchor and the stamp decision of both timed record kinds from registers, and the record kind only selects between them. With one subtract and compare behind the kind, the unit with beat records reached only 64.78 MHz (commit 8bbfaf4), on a path from the serializer's state through the choice of record, the 32-bit subtract and the stamp compare to the queue's write data. The longest path now starts at a register and runs through one of the two subtracts. The first release of the unit reached 73.73 MHz with 1,920 LUT4 and 1,293 FF.

## Tests

`make capture-test` runs `tb/unit/capture/tb_capture.sv` with the ASIC and the FPGA memory wrapper. The testbench drives the ports, writes the records that it expects from what it drives, decodes the packets as a host does, and compares the two per stream. A model of the bridge holds up to 20 handed words, passes them on one per cycle unless the case holds them, drops them on a link loss and returns the count of words passed on through two registers. The testbench covers the following:

* bursts with and without gaps and errors, both channels in the same cycles,
* `out_ready` changes inside and outside a freeze, deltas beyond 16 bits,
* random freezes with a slow host, a channel flush, an abort and a core reset,
* a host that stops with the freeze on and off,
* a lane wait in which both queues start at the mark and each channel returns 513 bursts with the freeze held off (the fill peaked at 902 entries),
* 24 bursts back to back with an `out_ready` change inside each, a flush inside a burst with a gap followed by 12 retired bursts back to back, and the worst case of the table above followed by 20 bursts, each without a lost record,
* the disarm, a link loss after both `END` entries were sent, with both held in the bridge, with one sent and one held, and with both still in the queue,
* a link loss while recording.

`make capture-faults` plants five faults in copies of the unit, and each must fail its named check. The fifth puts the mark back at 512, which fills the queue in the lane-wait case. The burst queue then holds the few bursts that find the queue full, so the case checks that the queue never fills rather than that no record is lost.

`make capture-fourstate` runs a short sequence in Icarus (arm, frame start, one burst, an `out_ready` change, a core reset and the disarm) and fails if `running`, `lost`, `above_mark` or `pkt_valid` is unknown in any cycle after reset, or the data of a word sent is.
