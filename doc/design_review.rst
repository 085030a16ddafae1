Design review
=============

The plan was reviewed before design work by working concrete cases through it and recomputing its budgets. Every fault below was shown by its failing case, and the specification carries each fix.

Rows 1 to 11 come from the first review of the plan, rows 12 to 17 from the second, rows 18 to 21 from the protocol models, and rows 22 to 24 from recomputing the budgets against the units as built. Rows 25 to 27 were found when the units were integrated and measured. Rows 28 to 34 come from the second review of the plan's changes after the first build, rows 35 to 45 were found while those changes were built and measured, and rows 46 to 49 during timing closure and the release. Rows 50 to 54 come from the third review, of the plan's changes after release 1.0, rows 55 to 70 were found while those changes were built, merged and measured, rows 71 to 80 by probes of the merged design at f39db1e and while their fixes were merged, and row 81 by a top-level scenario run on 8a02079.

The status is "passes" where the named make target or testbench scenario passes on the integrated design, "fails" where it fails there, and "open" where no check covers the case yet or its run has not been made on the integrated design. The integrated design is commit 39d3ec4, the merge of the changes after release 1.0, and its statuses come from ``make test`` and the other runs that the test column names at that commit. A result of an earlier commit is given in the test column with that commit. Rows 1 to 49 keep the status of their last run where the row gives none at 39d3ec4. Rows 71 to 81 take their status from the release run of 4d34505 and the CI run of 48ceadb (run record "Release route of 4d34505"). A target named as ``make tb_<scenario>`` is one scenario of ``make sim``. Core-cycle frame rates are read from the output of ``make core-perf``, which itself checks only that each frame matches the model, and board-time rates from ``make rates``.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 14 10

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
     - Status
   * - 1
     - The host loads a slot and starts the frame at once. The start reaches the control domain in under 1 µs while the last tiles still wait in a channel's write FIFO, so the first superblock reads stale samples. Mode-info regions race the same way.
     - serious
     - Every load ends with a fence in both channels' write queues. The slot or region becomes valid only when both controllers report the fence written.
     - ``make tb_fence_after_load``, ``make model``
     - passes
   * - 2
     - A frame references seven distinct slots and the eighth holds a frame that the next one needs. The next reference cannot load until the frame ends. The frame takes about 52 ms of the 66.7 ms period and a 6.22 MB load takes at least 15.6 ms at the link's peak, 67.6 ms in all.
     - serious
     - Nine physical slots, mapped by the frame descriptor, 56.4 MB of the 64 MB.
     - ``make core-perf`` (SDRAM model with 93 MB/s of writes), ``make tb_load_during_frame``, ``make tb_back_to_back``
     - passes
   * - 3
     - Lanes that take even and odd superblock columns give all superblocks of a one-superblock-wide tile column to one lane. Eight tile columns of widths 1, 1, 1, 1, 1, 1, 1 and 23 stretch the frame to 3.29 M of 3.33 M cycles.
     - serious
     - Superblocks go to the lanes alternately in decode order.
     - ``make core-perf``, stream ``narrow-tile`` (24.21 frames/s)
     - passes
   * - 4
     - A worst-case superblock window is 867 tiles at the worst alignment plus about 260 for OBMC edge regions. Two windows do not fit a 16-EBR cache of 1,365 tiles, so prefetch stalls and tiles are fetched twice.
     - serious
     - The cache was raised to 2,048 tiles, and then to 3,072 by row 16.
     - ``make core-perf``, streams ``worst-case`` and ``worst-inside``
     - passes
   * - 5
     - With the SDRAM clock forwarded in phase, read data is valid at the input register from 10.9 ns to 16.6 ns after the launching edge, so no sdram edge captures it. A phase-shifted capture clock is not possible because each I/O cell has one clock.
     - serious
     - The SDRAM clock is forwarded inverted and read data is captured at the second sdram edge.
     - ``make tb_capture_edge``
     - passes
   * - 6
     - A core reset flushes the read FIFOs while a lane read waits in channel A's command queue, and the front end's first read after the reset receives its data. A channel B reset discards lane 1 reads without a return, and lane 1 waits for ever.
     - serious
     - The sdram side completes a read flush only after its controller has finished or discarded every accepted read. Requesters count outstanding reads per channel and retire them with error.
     - ``make tb_core_reset_reads``, ``make tb_channel_reset_reads_a``, ``make tb_channel_reset_reads_b``
     - passes
   * - 7
     - A channel reset during a slot load drops queued tiles, the bridge completes the load, and the slot is marked valid with holes.
     - serious
     - A channel reset invalidates every slot and region with unfenced writes on that channel and sets ``STATUS.reload_needed``.
     - ``make tb_channel_reset_load``
     - passes
   * - 8
     - A core reset flushes the output FIFOs after the bridge has sent part of a packet. The bridge completes the packet with the next frame's words and every later packet is misframed.
     - serious
     - The host side completes an output flush only at a packet boundary, pads a cut packet and sends an aborted ``EOF`` per lane. The zero-delay scenario cannot show a transmitter register that sees the FIFO's flag change between clock edges, which row 76 covers.
     - ``make tb_core_reset_mid_packet``, and row 76
     - passes
   * - 9
     - In the ASIC build a flop divider's clock edge comes after the core flops update in simulation, so control flops see core values two cycles earlier than in the FPGA build. The block traces of the two builds differ.
     - serious
     - The control clock is the core clock through a clock gate with its enable latched while the clock is low. Core signals that control reads are held two cycles or cross by handshake.
     - ``make tb_wrapper_equivalence``, ``make core-sweep``
     - passes
   * - 10
     - The estimator interval was derived as 64 cycles, but 32,400 models in 3.33 M cycles is one every 103 cycles.
     - moderate
     - The figure is corrected. The 64-cycle interval stays as margin, and an all-warped 8x8 frame is paced by the estimator at 2.07 M cycles.
     - ``make core-perf``, stream ``all-warp`` (19.21 frames/s), ``make front-test`` (32.4 cycles per 8x8 warp block)
     - passes
   * - 11
     - A 256 Mbit x32 SDR SDRAM has 4 banks of 4,096 rows of 512 columns, so it needs 12 address pins, not 13.
     - moderate
     - 56 pins per channel.
     - ``make check-pins``, ``make check-pins-planted``
     - passes
   * - 12
     - Pulling the USB cable stops ``usb_clk``, on which link-loss detection runs. The host reset never comes, the output FIFOs never flush and the subsystem hangs.
     - serious
     - A watchdog in the control domain detects a stopped host clock and asserts the host reset asynchronously. Every flush completes while the host side is in reset without a clock.
     - ``make tb_host_clock_stop``
     - passes
   * - 13
     - Gray pointer skew was bounded by one destination period. In a 16-word FIFO the host-side read pointer (10 ns source) moves 7, 8, 9 while the core samples it. With 10 ns of skew between bits 3 and 0 the core captures the Gray code of 6, computes a fill of 17 and a free count of 31, and overwrites unread words.
     - serious
     - Every bit of each Gray pointer must reach its first synchronizer stage within one source period less 2 ns of the source edge, for both pointers of every FIFO.
     - ``make check-crossings``. It passed in the release of dfc8940 on seed 1 (worst bit 1.33 ns against 8.00 ns). At 39d3ec4 its structural check passes on the netlist of ``make synth`` (3,607 crossing bits in 58 groups), and no route exists for the routed check
     - structural check passes, routed check open
   * - 14
     - A channel B reset in mid-load drops the tiles queued in channel B. The host has not yet seen the reset and sends ``LOAD_END``, which queues a fence in each channel. Both fences are written after the reset and mark the slot valid with holes.
     - serious
     - Loads and fences carry tags. A channel reset cancels every load that waits for that channel's fence, a fence counts only for a target that is loading under its tag, and only a new load can make the target valid (``LOAD_ACK`` 0x11).
     - ``make tb_channel_reset_load`` (on channel A, reload with a new tag)
     - passes
   * - 15
     - A host that reads slowly stalls the lanes on ``out_ready`` at times that it sets, so the block trace depends on the host and cannot be replayed.
     - serious
     - The core freezes in whole control cycles while an output FIFO holds more than 16 of its 32 words (1,008 of 1,024 since row 50), except while the bridge waits for a lane's words, and the trace counts unfrozen cycles. The replay capture streams the cycle of every read return and every ``out_ready`` change (rows 28 to 30), and the replay bench presents them to the core.
     - ``make tb_host_stall``, ``make tb_replay_run``, ``make replay-test``
     - tb_host_stall and replay-test pass, tb_replay_run fails at 39d3ec4 (row 65)
   * - 16
     - Two worst-case windows with their OBMC regions need 2 × (867 + 260) = 2,254 tiles, more than the 2,048 of row 4.
     - serious
     - The cache holds 3,072 tiles in 36 EBR of data per lane, 3-way set associative. The model measures the rate with this organisation. Tags and the unit queue add more EBR (row 23).
     - ``make core-perf``, ``make fetch-test``
     - passes
   * - 17
     - The sequencer checked slots only at frame start. A load of a slot that the running frame references writes into it while the frame reads it.
     - serious
     - A load claims its slot or region before its first write. The claim is refused with ``LOAD_ACK`` 0x01 while a running frame uses it, and the load's writes are dropped.
     - ``make tb_load_claim``
     - passes
   * - 18
     - A target's load with tag 1 is cancelled by a channel reset after its fences were queued, a reload with tag 0 is cancelled by a host reset while tag 1's fences wait on the control side, and a third load with tag 1 is granted. The old fences make the target valid without its data. Remembering only the last cancelled tag does not prevent it.
     - serious
     - The device grants its own load number to every load and stamps it on every burst and fence. A fence validates its target only if it carries the target's current open load. The counter is wider than the fences that the write queues and crossings can hold.
     - ``make tb_load_tag_reuse``, ``make load-faults``
     - passes
   * - 19
     - A load of slot 0 with tag 1 is cancelled by a channel B reset while its bursts are queued. The bridge, not yet aware, queues the fences of its ``LOAD_END``, and a reload of slot 0 with the same tag is granted. Both old fences count, and slot 0 becomes valid with channel B's tiles never written.
     - serious
     - As row 18. The protocol model checks that the fix holds and that removing the load number check brings the case back.
     - ``make tb_channel_reset_load_tags``, ``make model``
     - passes
   * - 20
     - Two tiles of one fetch unit in the same set. The second lookup decides on tags read before the first decision wrote them, both take the empty way, and the first tile's fill lands in the line of the second.
     - serious
     - The set index gives the 25 tiles of any window distinct sets, and the next unit's first lookup comes two cycles after the last decision.
     - ``make tb_fetch_set_index`` (a checker bound into the fetch engine, both cache sizes), ``make model``
     - passes
   * - 21
     - Without the in-use rule, a unit's line in a set is taken by the next unit's miss before the loader has read it, and the first tile's fill lands in the other tile's line.
     - serious
     - A line whose last user lies between the loader's count and the walker's unit is never evicted.
     - ``make fetch-test`` (768-tile cache, lookahead of 64 units), ``make model``
     - passes
   * - 22
     - At the filter lane's measured unit rates an 8x8 OBMC block with both neighbours takes about 171 cycles against its budget of 160, and the blender is not yet counted.
     - moderate
     - The lane skips the window rows that 4-tap vertical sets never use, so an 8x8 OBMC block takes 159 cycles. A block with BILINEAR filters still takes 171, and the frame fits at 83% of its cycles.
     - ``make core-perf``, stream ``all-obmc`` (17.64 frames/s)
     - passes
   * - 23
     - The plan counted 24 EBR per fetch engine. The built engine takes 49 (33 data, 6 tags, 10 unit queue), and with every unit's own figure the device needs 191 of 208 EBR, not 158.
     - moderate
     - The budget is recounted from measured figures. With the 128-entry job stores of row 25 the image takes 197 of 208 EBR, which leaves 11.
     - ``make synth``
     - passes
   * - 24
     - The model reads ``all-warp`` 4.99 times its output (31 MB a frame), while the RTL's read ports can return only about 21 MB a frame at its measured rate.
     - moderate
     - The model was wrong. Its cache replay now follows the fetch engine (15x15 windows, the job order, no eviction of a line in use), and the model and the RTL both count 633,138 bursts (3.26 times the output).
     - ``make core-reads`` (CI), ``make core-reads-full``
     - passes
   * - 25
     - On ``worst-inside`` the front end fills the 32-entry job store of the lane it serves, while a superblock of 8x8 OBMC blocks gives about 130 jobs. The other lane then receives nothing, each fetch engine has no job for a third of the frame, and the frame takes 3,587,471 core cycles (13.9 frames/s).
     - serious
     - Each lane's job store holds 128 entries (``JOB_ENTRIES``), 4 EBR instead of 1. The frame takes 2,744,736 cycles (18.2 frames/s).
     - ``make core-perf``, stream ``worst-inside`` (18.61 frames/s)
     - passes
   * - 26
     - The bridge sends one packet at a time. While it waits for the words of lane 0's packet, a freeze caused by lane 1's full output FIFO never ends, and the subsystem hangs.
     - serious
     - No freeze is started or kept while the bridge waits for a lane's words. A lane can then stall on ``out_ready`` for a few cycles at times set by the host.
     - ``make tb_host_stall``
     - passes
   * - 27
     - A table write while the core is held in reset is taken by the control domain, but the lanes merge table words in registers that the core reset clears, so the write is silently lost.
     - moderate
     - Table writes are refused while the core is in reset, as during a frame, and set ``ERROR.bad_address``.
     - ``make host-test``, scenario "core reset in mid-packet"
     - passes
   * - 28
     - A 64x64 block's luma packet holds the bridge for about 2,051 core cycles, in which a channel returns up to 513 bursts. A 64-entry capture FIFO overflows, or, if its freeze ignores the bridge's lane wait, the core stops in mid-packet and the bridge waits for ever.
     - serious
     - Each capture stream holds 1,024 entries (one DP16KD). The core freezes above 512 (384 since row 52) with the lane-wait exception, packets are built only from queued entries, and a ready capture packet goes first at each packet boundary.
     - ``make tb_replay_run``, ``make capture-test``
     - capture-test passes, tb_replay_run fails at 39d3ec4 (row 65)
   * - 29
     - Lane 1's ``out_ready`` falls and is recorded, the bridge turns to lane 1, and the host's reads raise it again inside a freeze. A rise inside a freeze is not recorded, so the replay keeps lane 1 stalled.
     - serious
     - ``out_ready`` is recorded whenever its value in an unfrozen cycle differs from its value in the previous unfrozen cycle.
     - ``make capture-test`` (changes inside and outside a freeze), ``make capture-faults``, ``make replay-seeds``
     - passes
   * - 30
     - A capture over three frames has no frame anchor, and an abort or a core reset that flushes the capture leaves later deltas on the wrong base.
     - serious
     - Frame-start, abort, core-reset and flush records restart the deltas, and burst records carry an error flag. The replay refuses a capture with a flush record, because the request ready after a channel flush is not recorded.
     - ``make capture-test``, ``make replay-test`` (four frames with an abort and a core reset), ``make tb_replay_run``
     - capture-test and replay-test pass, tb_replay_run fails at 39d3ec4 (row 65), flush replay open
   * - 31
     - An old host session dies inside a 65,535-burst ``MEM_WRITE`` while ``usb_clk`` keeps running, and the parser takes the new session's packets as burst data inside the claimed slot.
     - serious
     - A packet that receives no word for ``LINK_TIMEOUT`` host clock cycles resets the bridge and cancels its open loads, as on link loss.
     - ``make tb_host_restart_mid_burst``
     - passes
   * - 32
     - A load of slot 3 writes its Cr plane at slot 4's rows. The bursts are dropped, but the fences still validate slot 3 with the old Cr plane.
     - moderate
     - A burst outside the granted target is dropped and counted, and the load is refused at its end with ``LOAD_ACK`` 0x12, leaving the target invalid.
     - ``make tb_load_out_of_range``
     - passes
   * - 33
     - An abort becomes a core reset, which cancelled the next frame's load, and no ``LOAD_ACK`` tells the host.
     - moderate
     - Only channel and host resets cancel loads.
     - ``make tb_abort_load_fences``
     - passes
   * - 34
     - The host link budget mixed 15 and 18.6 frames/s and left out packet headers and block records. Counted per word with the capture as built, each ``out_ready`` change inside a burst also costs a STAMP, so ``worst-inside`` needs 301.3 MB/s at 15 frames/s at the bound and 255.3 MB/s at the 4.2 bytes a burst that the small-frame replay run measured.
     - moderate
     - The budget is stated at 15 frames/s with packet overhead, against a sustained rate of the bridge chip and the host that is assumed, 300 MB/s.
     - Host link budget in the host timing guide (301.2 MB/s at the bound)
     - fails at the bound against the required 300 MB/s
   * - 35
     - The host starts a frame 13 core cycles after a core reset, while both fetch engines still sweep their caches. The capture has no record of that gap, so the frame after a core reset cannot be replayed.
     - serious
     - The core reports ``core_ready`` when every unit has finished its start-up, and the sequencer holds an accepted start until then (``STATUS[9]``). The replay bench waits for the same flag.
     - ``make replay-top-reset`` (in ``make replay-test``), ``make replay-reset-planted``, ``make host-test``, ``make model``
     - passes
   * - 36
     - The named ``worst-case`` stream clamps its vectors at the frame edge and reads about its own output, so it is not the slowest legal content.
     - serious
     - A rate search over block size, motion mode mix, filter types, vector spread and tile layout chose every 8x8 block OBMC with BILINEAR filters and vectors inside the reference as ``worst-case`` (15.51 frames/s in the core bench). The clamped stream is kept as ``worst-clamped``.
     - ``make core-perf``, ``make core-rate-target``, ``make rates``
     - passes in the core bench
   * - 37
     - Blocks that leave their superblock's reference read other slots. With 15% of them (``mixed-reference``) a frame reads 4.70 times its output and needs 3.67 M return words per read port, more than the 3.33 M cycles of a frame.
     - serious
     - The read return crossing of each channel is 64 bits wide at the core (row 52), so a port returns a beat of two words per core cycle. The core bench gave ``mixed-reference`` 15.01 frames/s at 4edcb96, before the lane rows were merged.
     - ``make core-perf``, stream ``mixed-reference``, and ``make rates``
     - open
   * - 38
     - nextpnr exits with an error on a missed clock but still writes the routed image, so a later make took the image as done and the release counted the seed as met.
     - serious
     - The route writes its image under a temporary name and keeps it only when nextpnr ends without error. The release counts a seed only when no clock fails and its hold check passes.
     - ``make release-timing-planted``
     - fails in CI at 39d3ec4 (row 66)
   * - 39
     - nextpnr's SDF gives every global clock branch 0 ps and the pad buffers no delay, so the hold check over it cannot see clock skew or the ``usb_clk`` insertion delay that input hold needs below 1.66 ns.
     - moderate
     - ``make hold`` adds each register's clock arrival over the routed global network, from the Trellis delays of the pips that it holds and an assumed 0 to 50 ps for the others, and bounds the ``usb_clk`` network for the input hold. A board measurement is still needed for the assumed pips.
     - ``make hold``, which passed on seeds 1 and 4 of the release route of dfc8940 (worst slack 0.143 ns on ``clk_core``, input hold margin 0.19 ns), ``make hold-planted``
     - open
   * - 40
     - The core reset request and the host reset request were decodes of state registers that drive asynchronous resets, and a decode can glitch under another state encoding.
     - moderate
     - Both are registers, as the flush request already was.
     - ``make host-test``, ``make sim``
     - passes
   * - 41
     - With only ``IO_TYPE`` set in the constraint file, inputs take a weak pull-down, so a floating ``board_reset_n`` holds the design in reset.
     - minor
     - The pin plan states that the board must pull ``board_reset_n`` up.
     - Pin and bank plan
     - documented
   * - 42
     - The core run enable reached 8,073 loads and the core reset 2,924 on the fabric, and the worst paths of the first full route were mostly routing.
     - moderate
     - The run enable and the core and control resets go over global networks through ``yav1_global_buffer``, and every dual-clock FIFO registers its ready and valid flags.
     - ``make release`` at dfc8940: the committed seed 1 and seed 4 meet every clock, seeds 2 and 3 stop at the route limit
     - passes on two of four seeds
   * - 43
     - An oscillator a few ppm fast makes the controller's six 10 ns cycles for tRC and tRFC shorter than 60 ns, and the FPGA top stopped at its first refresh.
     - moderate
     - Every minimum time is counted against a clock 0.1% fast, which gives tRC and tRFC seven cycles.
     - ``make sdram-test``, ``make sim-fpga OSC=slow`` and ``OSC=fast`` (each 20 of 21 at 39d3ec4, ``replay_run`` failing as in row 65)
     - sdram-test passes, sim-fpga passes with either oscillator except replay_run (row 65)
   * - 44
     - In the synthesized core, 22 to 72 DP16KD blocks see a read and a write of one word in one cycle across their ports, which the RTL never does. A block that returns the new word makes a core-bench stream diverge.
     - serious if confirmed
     - The FPGA RAM wrapper maps without read-first emulation and disables its read port while the write port writes the word that it addresses. Memories above 2,048 words and up to 36 bits are split into rows of one block, and only the row of the read word is read. The deep output FIFO reads its block RAM only when the read clock sees the word's write. The packed trace banks are never read and written in one cycle.
     - ``make netlist-smoke``, ``make netlist-top`` (block RAM model with an unknown word on a collision), ``check_cells.py`` (blocks read together but written apart)
     - passes at b9521b8, no collision
   * - 45
     - Several checks of one release phase built the same bench or wrote the same run folder at once, and two CI checks of one phase wrote the hold test design's constraint file at once.
     - moderate
     - The shared benches are built once in the main release phase, the two reset replays run in phases of their own, and hold-planted runs a CI phase before release-timing-planted.
     - CI, ``make release``
     - passed in CI and in the release at dfc8940, hold-planted fails at 39d3ec4 for another cause (row 66)
   * - 46
     - The SDRAM controller decodes the kind of the write FIFO's head entry into its ready, so the path ran from the read pointer through the LUT RAM read, the pointer increment and the Gray compare into the FIFO's registered valid. Seed 4 of the route of 0a87710 missed the sdram clock on it at 99.58 MHz.
     - moderate
     - The write FIFO reads its head entry ahead into a register at the next read pointer, which gives the same word in the same cycle. The increment and the compare are still on the path.
     - ``make sdram-test`` (a read-ahead twin must match the direct FIFO on every read clock), ``make release`` at dfc8940, ``make ooc-paths``
     - passes in the release image of dfc8940, ``make ooc-paths`` fails at 39d3ec4 (row 49)
   * - 47
     - The testbench seed followed the place-and-route seed, so moving the committed seed to 2 ran ``tb_trace_dump`` with seed 2. Its frame ends 132 events after the trigger, and the check required exactly ``TRACE_CONTROL`` (200) events after it.
     - minor
     - Simulations keep seed 1 and place and route takes ``COMMITTED_SEED`` unless a seed is given. The trace check accepts fewer events only when the dump reaches the last block end of both lanes.
     - ``make tb_trace_dump SEED=2``, ``make subsys-faults`` (planted ``post_short``)
     - passes
   * - 48
     - Router1 did not finish seed 1 of the netlist of 0a87710 in two release runs (28,655 arcs left after 71 minutes of routing in the second), so a release could wait without end.
     - minor
     - Every release route stops at 240 minutes and counts as a miss with that reason. The limit is well above the longest route that finished (about 164 minutes).
     - ``make pnr PNR_TIMEOUT=20s`` (stops and fails), ``make release`` at dfc8940 (seeds 2 and 3 stopped)
     - passes
   * - 49
     - The units were timed alone with their own synthesis, without the image's ``-nowidelut``, and the long paths of the image were not timed alone. With the image's options the write queue path reaches 117.54 to 119.49 MHz alone against 133 MHz, and the bridge's claim path 121.11 to 126.61 MHz.
     - moderate
     - The dual-clock FIFO selects its flags by the read handshake from values worked out from registers (``make fifo-equiv`` proves it equal to release 1.0), the front end copies the record count and the frame geometry into registers, the SDRAM controller compares the return count with a room worked out ahead, and the parser checks the next burst's rows a cycle ahead. Every out-of-context synthesis carries the image's options (``make ooc-options-check``).
     - ``make ooc-paths``, which met 10 of 10 routes at 6db3577. At 39d3ec4 the read path harness still carries 32-bit read returns, and its lint stops the target
     - fails
   * - 50
     - A 100 µs host pause on ``worst-case`` fills a lane's output FIFO with about 1,430 words once packet headers are counted (57 words per 8x8 block), not 1,170. With the freeze kept at half depth the FIFO needs 2,872 words a lane, 12 or more DP16KD, and the image 211 of 208.
     - serious
     - Each lane's output FIFO holds 1,024 words in two DP16KD and freezes the core above 1,008 words. The bridge sends output first while a lane holds 512 words at its host side. The trace store gives up the four DP16KD (5,120 events instead of 6,144). By the estimate of the specification about 30 µs of each 100 µs pause of ``worst-case`` is still frozen, and that is paid from the core's margin.
     - ``make rates`` (every target stream in board time, host at 300 MB/s with a 100 µs pause in every millisecond), ``make tb_host_pause_load`` (at 39d3ec4: 502 freezes, none below the mark, 7,450 host cycles at the output-first mark with no host word taken), ``make synth`` (201 of 208 DP16KD at 39d3ec4)
     - fails: at ecdf49e ``make rates`` held ``worst-case`` (16.36), ``worst-inside``, ``all-warp``, ``all-obmc`` and ``narrow-tile`` in board time, and ``mixed-reference`` (14.51) and ``bound-reference`` (14.21) missed, about 34 µs of each pause frozen
   * - 51
     - With the capture armed, ``mixed-reference`` at 15 frames/s needs about 316 MB/s of link at the capture's bound and 271 MB/s at the measured record density, more than the 270 MB/s that a 300 MB/s host with 10% pauses gives.
     - serious
     - Board time is judged with the capture disarmed (212.4 MB/s of link on every target stream). ``worst-inside`` and ``mixed-reference`` run once more armed, and their rates, link loads and frozen shares are reported beside the target.
     - ``make rates`` (runs ``worst-inside-armed`` and ``mixed-reference-armed``)
     - measured at ecdf49e: ``worst-inside`` armed 16.57 frames/s (27.0% frozen), ``mixed-reference`` armed 14.17 (6.0%)
   * - 52
     - At two words per core cycle a burst arrives in four beats. With a record per word every burst needs gap entries (9 entries a burst), and 513 bursts in the 2,051-cycle lane wait of a 64x64 luma packet overflow a 1,024-entry queue whose freeze mark is 512.
     - serious
     - A ``BURST`` record times beat 0, and beats 1 to 3 follow on consecutive unfrozen cycles unless a ``FLAGS`` entry with three ``DATA`` entries comes first. Each capture queue freezes the core above 384 entries, so the 640 entries above the mark hold 513 burst records and 127 others.
     - ``make capture-test`` (both queues at the mark, then 513 bursts a channel in a lane wait), ``make capture-faults`` (5 of 5 caught at 39d3ec4, a mark of 512 loses records), ``make replay-test`` (its ``replay-shift`` moves one beat by a cycle and must fail), ``make tb_replay_run``
     - passes: capture-test, capture-faults, replay-test, and ``tb_replay_run`` since 27a549c (row 65)
   * - 53
     - Height plus tap span gives 16 rows for an 8-high unit on an 8-tap set, one more than the 15 that every unit took, which costs ``worst-case`` 113,400 cycles a lane, its whole margin.
     - serious
     - A unit takes height plus taps less one window rows from its first used row, and the tap count follows from the set index. The fetch engine walks, loads and sends the same rows, and the model's cache replay follows them. ``worst-case`` fell from 3,224,665 to 2,938,482 core cycles in the core bench at 05a353f.
     - ``make lane-test`` (rows taken for each height and tap count), ``make fetch-test``, ``make core-reads``, ``make core-perf``
     - passes: lane-test, fetch-test, core-reads, and core-perf at ecf1acc (lowest target 16.05 frames/s)
   * - 54
     - With the capture armed, a 100 µs pause on ``mixed-reference`` writes about 688 records into a capture queue whose mark was 512, so the core freezes for about 26 µs of every millisecond.
     - moderate
     - Armed rates are reported and are not the target. The queue's mark follows row 52.
     - ``make rates``, whose armed runs report their frozen share
     - measured at ecdf49e: ``mixed-reference`` armed 6.0% frozen, ``worst-inside`` armed 27.0%
   * - 55
     - The fetch fill builds a tile in four cycles, and its tile register has no hold. A tile that waited four cycles or more for its cache write would be overwritten by the next burst of the same channel.
     - serious if it occurs
     - None in the RTL. The register is emptied within three cycles (one for the other channel's tile, two for the trace holding register), and the next tile of a channel completes four cycles later at the earliest. Every core bench run stops if a tile completes while the previous tile of its channel still waits, and a planted fill whose tile is never taken trips the stop.
     - ``make core-sim``, every core bench run
     - passes
   * - 56
     - With return beats, a block end of lane 1 fell into a loss run of the trace buffer, and ``trace_dump`` failed its whole-frame count although the frame matched the model.
     - minor
     - A whole-frame dump with loss events may miss as many block starts and ends as the loss events stand for.
     - ``make tb_trace_dump``
     - passes
   * - 57
     - The first burst that the replay check planted in a four-beat capture shared its fill event with a channel B burst that ended in the same cycles. The moved capture replayed identically, so the check could not show a moved burst or beat.
     - moderate
     - The planting script takes only a burst whose miss-returned event is the only one around it and near which no channel B burst ends within two cycles, so the moved burst or beat moves its own fill.
     - ``make replay-test`` (``replay-shift`` plants a moved burst, a moved beat, a moved ``out_ready`` fall, an early return, a dropped burst and an error, 6 of 6 caught at 39d3ec4)
     - passes
   * - 58
     - The blender shifted a row that starts part way into its word by ``SAMPLE_W`` times the offset, and the multiplied shift amount took four MULT18X18D in the image.
     - moderate
     - The row is shifted by a constant amount selected by the offset (0, 2, 4 or 6 samples).
     - ``make synth`` (96 MULT18X18D at 39d3ec4), ``make obmc-test``
     - passes
   * - 59
     - ``make release`` of de73fb8 routed seeds 1 and 4 to the figures of release 1.0, yet ``release-timing`` reported every seed as stopped at the route limit and failed the release. It searched each seed's make log for the limit message, and that log begins with the pnr rule's recipe as make echoes it, which holds the same words. The planted case gave its finished seeds no make log.
     - serious
     - The pnr rule writes nextpnr's exit status into ``route.status`` (124 at the limit), and ``release-timing`` reads that file only. The planted case adds a finished seed whose make log carries the echoed recipe and a seed without a status.
     - ``make release-timing-planted``, and a release route made by the new pnr rule, which has not been run
     - release-timing-planted passes at 9d32dd5, release route open
   * - 60
     - Under the shell's ``-e`` the pnr rule exited as soon as nextpnr failed, before it wrote ``route.status``, so a failed or stopped route left no status.
     - moderate
     - The rule keeps nextpnr's exit status and writes it in every case.
     - ``make release-timing-planted`` (stops a real route of the image after 2 s and requires status 124)
     - hold-planted and release-timing-planted pass at 9d32dd5
   * - 61
     - The first hold check with the clock network took a pair's slack as the launch arrival plus the clock-to-output and data delay, less the skew, where the skew already had the launch arrival taken off. The launch arrival counted twice, 0.172 ns too much on ``clk_core`` of the release route, and the planted faults still failed because their skew was large.
     - serious
     - The slack is the clock-to-output and data delay less the skew and the hold time. ``hold-planted`` recomputes each worst pair's slack from its printed terms, which the old formula fails (``slack 0.574 is not 0.302``).
     - ``make hold-planted``, and ``make hold`` on seeds 1 and 4 of the release route of dfc8940 (worst slack 0.143 ns on ``clk_core``)
     - hold-planted and release-timing-planted pass at 9d32dd5
   * - 62
     - The cause of row 44. The wrapper's array read the old word, and Yosys kept that result on a block without a defined cross-port result by delaying every write one cycle in registers and adding a bypass behind the read port, in all 59 memories in block RAM. The delayed write meets the read of the same word whenever a word is read in the cycle after its write.
     - serious
     - The array carries ``no_rw_check``, and its read port is disabled while the write port writes the word that it addresses, so no DP16KD port reads a word that the other port writes at the same edge. The netlist's DP16KD model makes every bit of such a read unknown, and the netlist tests fail on any.
     - ``make netlist-smoke``, ``make netlist-top`` (the flat netlist of the image in the ``netlist_frame`` scenario, at 39d3ec4 both lanes match the model and no block RAM reads a word under write), ``make netlist-top-planted`` (at 39d3ec4 the inverted packer RAM input is caught)
     - netlist-top passes, netlist-smoke open
   * - 63
     - The lane rows gave the model's footprint of a filter unit the count of its vertical taps, while the chroma pieces added a call that records a piece without it. The merge of the two (7bd56a4) left that call, and the model did not build (``no matching function for call to FrameModel::footprint``).
     - moderate
     - A chroma piece records the rows under its vertical taps, as every other filter unit does, so the model's cache replay walks the rows that the fetch engine walks.
     - ``make model-build``, ``make core-reads`` (``small-4x4`` compares the model's bursts with the RTL's)
     - passes
   * - 64
     - ``bound-reference`` was set at 16% of blocks on other references, where the model's read ratio was 4.82 against the bound of 4.83. The lane rows lower every read ratio, and ``make model-stats`` at 39d3ec4 gives it 4.27, so no target stream reads at the bound.
     - moderate
     - ``bound-reference`` is set again at the bound: 22% of blocks on another reference and seed 1008 give a model ratio of 4.825 (commit ce2bcda).
     - ``make model-stats``, which reports the ratio but does not check it against the bound
     - fixed at ce2bcda. No check compares the ratio with the bound
   * - 65
     - With 1,024-word output FIFOs, ``out_ready`` falls only when a FIFO fills while the bridge waits for the other lane's words, and no frame of ``replay_run`` fills one. The scenario finds no ``out_ready`` change in its capture and fails its lane stall check, so no top-level replay covers a recorded lane stall.
     - moderate
     - The scenario's first frame has a 64x64 block on each lane, so one lane fills its 1,024-word FIFO while the bridge forwards the other lane's 2,048-word luma packet (commit 27a549c: 951 output stalls and 4 ``out_ready`` changes, 4,438 trace events of 5,120).
     - ``make tb_replay_run`` (``make sim`` at 39d3ec4: 0 ``out_ready`` changes, 0 output stalls, every other check passes), ``make sim-fpga`` with either oscillator, ``make replay-top-capture``
     - passes at 27a549c and in ``make sim`` at fe39a9e
   * - 66
     - The hold rules and the congestion report both set ``TRELLIS_DB`` with ``?=``, the hold rules to the Trellis database root and the congestion report to its ``ECP5`` folder. make reads ``mk/congestion.mk`` first, so at 39d3ec4 ``make hold``, ``make hold-planted`` and the hold step of ``make release-timing-planted`` look for the speed-8 delays under ``ECP5/ECP5`` and stop (``interconnect.json does not exist``), and CI fails.
     - serious
     - The congestion report names its folder ``CONGESTION_DB``, and ``TRELLIS_DB`` is the database root for every rule (commit 9d32dd5).
     - ``make hold-planted`` and ``make release-timing-planted`` (CI), ``make hold``
     - passes: hold-planted and release-timing-planted at 9d32dd5
   * - 67
     - Row 6 of the planted-fault table leaves bank 0 of the OBMC blender out of its reset loop. The blender's changes moved the line from 502 to 526, and at 39d3ec4 the fault survives ``make core-stream`` (``small-mixed`` and ``tb_core_reset_mid_packet`` both pass), so ``make mutants`` ends with 11 passed and 1 failed. Which change let it survive has not been found.
     - moderate
     - ``tb_core_reset_mid_packet`` cuts the frame after 40, 160, 400 and 900 lane words, so the cuts find the banks in different states. The cut at 900 words catches the fault (commit 2ca7457).
     - ``make mutants`` (CI)
     - passes: ``mutants.py run --rows 6`` catches it at 2ca7457
   * - 68
     - The four-state reset run builds the ASIC RTL with Icarus. At 39d3ec4 Icarus aborts on the four-beat fill's indexed part select on the left side (``yav1_fetch_fill.sv`` line 50, ``partial[{row, 2'd0} +: 4] <= beat_samples``) and refuses the variable index of the chroma pieces (``yav1_fetch_units.sv`` line 198), so ``make fourstate`` cannot run.
     - serious
     - The fill's row writes and the unit generator's piece motion are selected by case with constant indices (commit 002fc11), and ``make golden`` gives the same traces.
     - ``make fourstate``
     - passes at 83fb60e, no unknown control bit in 20,545 samples
   * - 69
     - On testbench seed 2 the triggered dump of ``trace_dump`` held 61 events after its trigger against a post count of 200, and lane 1's last block end was not after the trigger. Lane 1 had ended its frame before the trigger, and one of its block ends was among the events that a loss event stands for, so the check took the frame for unfinished and failed.
     - minor
     - The check looks for each lane's last block end in the whole dump and lets loss events stand for a missing one, as the whole-frame check does (commit 60814c8).
     - ``make sim-seeds``
     - passes at 60814c8, 21 of 21 on seeds 2, 3 and 1
   * - 70
     - ``core_reset_mid_packet`` with four cuts required a padded packet at every cut. On testbench seed 2 the cut after 400 words fell between packets of both lanes, which is correct behaviour, and the scenario failed.
     - minor
     - Only the first cut, after 40 words, must land inside a packet. The later cuts must end both lanes aborted with a prefix of the model's packets, and the whole frame after each cut must match the model (commit 60814c8).
     - ``make sim-seeds``, ``make mutants`` (row 6 still caught)
     - passes at 60814c8
   * - 71
     - A ``FRAME_START`` sent directly behind the ``REG_WRITE`` that clears ``CONTROL.core_reset`` reaches control while the reset sequence is still in ``CR_HOLD``, ``CR_RELEASE`` or ``CR_FINISH``. At f39db1e it is rejected with ``ERROR.start_rejected`` and no ``EOF`` ever comes, so a host that waits for the frame waits for ever. ``CR_FINISH`` would also have dropped a start accepted during the sequence.
     - serious
     - A start is accepted whenever ``CONTROL.core_reset`` is clear, no frame runs and no ``ABORT`` is pending. The start toggle goes out in the idle state with ``core_ready``, and a start held through the sequence is kept (commits 2222e5d and 888af18). A start while the bit is set is rejected.
     - ``make tb_start_after_core_reset``, ``make host-test``
     - passes at 4d34505 (``make sim-seeds`` and ``make sim-fpga-both`` in its release run, ``host-test`` in CI)
   * - 72
     - A ``LOAD_BEGIN`` granted while ``CONTROL.channel_a_reset`` is set, then ``MEM_WRITE`` to that channel and the write that clears the bit. The parser holds the burst's address entry until the closed write queue is ready, and the release waits behind it, so the link stops for good with no time-out.
     - critical
     - ``LOAD_BEGIN`` is refused with ``LOAD_ACK`` 0x04 while either channel reset bit is set. The parser takes both bits through a synchronizer and drops a held channel's entries and fences, and a load that a channel reset cancels has its later bursts dropped on both channels (commit 77d03fe).
     - ``make tb_load_held_channel``
     - passes at 4d34505 (``make sim-seeds`` and ``make sim-fpga-both`` in its release run)
   * - 73
     - A captured frame whose superblocks alternate between one 64x64 OBMC or warped block and many small blocks that miss the tile cache. A burst completes while the capture's single finished-burst slot still waits for the serializer, which is writing a ``READY`` record and a stamped burst, and the burst record is lost with ``ERROR.capture_overflow`` (4,940 records for 4,941 reads). A channel flush loses one the same way.
     - serious
     - Each stream keeps 17 finished bursts, against at most 7 that can be waiting in the worst case derived in the capture's unit guide (commit 41cf495).
     - ``make tb_capture_burst_records``, ``make capture-test``
     - passes at 4d34505 (``make sim-seeds`` and ``make sim-fpga-both`` in its release run, ``capture-test`` in CI)
   * - 74
     - A ``CONTROL.core_reset`` pulse of 1, 5 or 20 µs while an accepted start waits for ``core_ready``. Control acts on the bit's level only once the start has gone out, so the pulse is lost and the frame runs to normal ``EOF`` packets.
     - moderate
     - The bit is latched while a start waits, as ``ABORT`` and link loss are, and takes effect once the frame has started (commit d8adf1d).
     - ``make tb_core_reset_in_start_wait``
     - passes at 4d34505 (``make sim-seeds`` and ``make sim-fpga-both`` in its release run)
   * - 75
     - The capture's ``END`` entries have left its queue and wait in the bridge's capture FIFO when ``usb_clk`` stops long enough for a link loss. The capture is idle and empty, so no ``LINK_LOST`` is queued and the stream gets no closing entry.
     - moderate
     - A closing entry counts as sent only when the USB chip has taken its word. The bridge returns that count through a Gray synchronizer (``u_capture_sent_sync``), and after a link loss the capture queues ``LINK_LOST`` for each stream whose closing entry never reached the chip (commit 33f0b25).
     - ``make tb_capture_link_loss_end``, ``make capture-test``
     - passes at 4d34505 (``make sim-seeds`` and ``make sim-fpga-both`` in its release run, ``capture-test`` in CI)
   * - 76
     - A core reset while a lane's ``PRED`` packet is on the link. The lane FIFO's read-side valid, a ``usb_clk`` register, was cleared by an asynchronous reset at any phase of ``usb_clk`` and decoded by two groups of transmitter registers that the core reset does not clear, so a word could be sent without being counted, or counted without being sent. The same held for a write queue's ready decoded by the parser, and the reset-crossing rule found 15 such cases in the netlist of f39db1e.
     - critical
     - Each side of every FIFO and handshake takes the other side's reset through ``yav1_reset_handshake``, two flops on its own clock, and leaves reset only after the other side has been seen held (commits 77d03fe, 0cf2a71 and bd605d5).
     - ``make check-crossings`` (reset-crossing rule), ``make check-resets-planted`` (CI), ``make host-xcheck``
     - passes at 4d34505 (structural check in its release run, 0 reset crossings; ``check-resets-planted`` in CI; ``host-xcheck`` 2 of 2)
   * - 77
     - The routed crossing check bounded only the first synchronizer stages and the Gray pointers. The words that cross beside them (FIFO storage reads, handshake words, the frame number) were never bounded, and the frame-number exception covered every bridge register.
     - serious
     - ``routed_crossings.py`` bounds every stored or held word against the time its pointer or toggle takes through its synchronizer, and the exception names ``eof_number`` only (commits 8453bd4 and f8d00ab).
     - ``make check-crossings`` (release), ``make check-crossings-planted`` (CI)
     - passes in the release run of 4d34505 on the committed seed 1 (29 Gray buses, least settling 7.60 ns against 4.5 ns, 16 word groups with at least 18.12 ns of slack)
   * - 78
     - The I/O timing budgets took their figures from seed 1 of a trial route of 8d9bb58, which missed ``usb_clk`` at 85.70 MHz, and no release step compared them with the release route.
     - moderate
     - ``make release`` runs ``make io-figures-check`` on the committed seed's route, and the budgets name the route their figures come from (commit 8f4d029).
     - ``make release``, ``make io-figures-check``
     - passes in the release run of 4d34505: the tables match its committed seed 1
   * - 79
     - The committed seed of release 1.0 was moved to 2 after seed 1 stopped on a trial route, and back to 1 after seeds 1 and 4 met on the trial routes of dfc8940, so the release's timing line did not show the bar on a seed fixed before the routes.
     - moderate
     - The committed seed stays 1, set before the next release's routes, and the README states release 1.0's history (commit 8f4d029).
     - ``make release``
     - passes in the release run of 4d34505: the committed seed 1, fixed before the routes, meets every clock and hold, and so do seeds 2, 3 and 4. The route limit was raised from 150 to 240 minutes after seed 1 of d74281c had been seen to need about 164, and seed 1 of 4d34505 finished after 146
   * - 80
     - At 4693d59 the fetch engine takes a field of a function's structure result and fills the structure with named assignment patterns, which Icarus does not parse, so ``make fourstate`` failed from then on.
     - moderate
     - The column clamp fills its fields one by one and its result is held in a named wire (commit 6c3c732). ``make golden`` gives the same traces.
     - ``make fourstate``
     - passes at 4d34505 (release run)
   * - 81
     - ``REG_WRITE CONTROL`` with ``channel_a_reset`` set, the write that clears it and a whole load, in one run of host words. Control took the set write and the reset's synchronized status, a few cycles later, as two reset starts, so the load granted between them was cancelled with ``LOAD_ACK`` 0x11 and the slot left invalid. Channel B behaved the same.
     - serious
     - A channel reset starts at the write that sets its bit and nowhere else. The status bits only answer ``STATUS`` reads. The parser's cut of a claim follows the bits themselves through its own synchronizer, and a grant crosses to it at least one control cycle behind the write that clears a bit, so it has no second start either.
     - ``make tb_load_after_short_channel_reset``
     - passes at 4d34505 (``make sim-seeds`` on three seeds and ``make sim-fpga-both`` in its release run)
