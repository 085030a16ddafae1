Host bridge and control domain
==============================

The host side of the subsystem has two units. ``yav1_host_bridge`` runs on the bridge clock ``usb_clk`` (100 MHz) and speaks the 245 synchronous FIFO protocol of an FT601-class USB bridge chip. It parses host packets, splits memory writes into write-queue entries for the two SDRAM channels, and sends the lanes' output packets and the control packets back to the host. ``yav1_control`` runs on the core clock with the control enable (every second core cycle). It holds the register file, the slot states and the frame sequencer, and it watches the host link.

Every bridge pin is registered in its I/O cell through ``yav1_io_in``, ``yav1_io_out`` and ``yav1_io_inout``. The byte enables are driven all ones on writes and never read. ``usb_siwu_n``, ``usb_wakeup_n`` and ``usb_reset_n`` are held high and ``usb_gpio`` low.

Ports
-----

The bridge pins, the write queue entries and the lanes' output streams follow the interface specification. The other ports are listed below.

.. list-table:: ``yav1_host_bridge``
   :header-rows: 1

   * - Port
     - Dir
     - Clock
     - Meaning
   * - ``por_n``
     - in
     - async
     - Power-on reset, active low
   * - ``host_reset_req``
     - in
     - async
     - Holds the bridge in reset while high, from ``yav1_control``
   * - ``host_rst_n``
     - out
     - host
     - Bridge reset, for the host side of the channels' write queues
   * - ``host_divider``
     - out
     - host
     - Clock monitor bit, toggles every 8 bridge cycles
   * - ``core_clk``, ``core_ce``, ``core_rst_n``
     - in
     - core
     - Core side of the output stream FIFOs
   * - ``ctrl_clk``, ``ctrl_rst_n``
     - in
     - control
     - Control clock and reset for the control sides of the register FIFOs
   * - ``ctrl_req_*``, ``ctrl_pkt_*``, ``ctrl_claim_*``
     - mixed
     - control
     - Control sides of the request, control packet and claim result FIFOs
   * - ``flush_req``, ``frame_start_toggle``, ``frame_number``
     - in
     - control
     - Output flush request, frame start and the running frame's number
   * - ``flush_ack``
     - out
     - host
     - Output flush done, high until ``flush_req`` falls

.. list-table:: ``yav1_control``, ports beyond the register crossing
   :header-rows: 1

   * - Port
     - Dir
     - Meaning
   * - ``host_divider``, ``flush_ack``
     - in
     - From the bridge, synchronized here
   * - ``host_reset_req``, ``flush_req``
     - out
     - To the bridge
   * - ``link_up``, ``frame_running``, ``error_any``
     - out
     - Status for the LEDs

All other ports of ``yav1_control`` are those of the table port, frame descriptor, core reset and channel interfaces. ``fence_valid`` is taken as valid for one control cycle.

Bus engine
----------

The engine owns the shared data bus and alternates between reading host words and writing device words. When both directions have work, it switches after 32 words. While ``output_first`` is high, which the bridge registers when either lane's output FIFO holds 512 words or more at its host side and no packet waits for a lane's words, the engine ends a read run as soon as a device word waits, and leaves a write run for host words only while the chip refuses device words (``chip_full``, the registered ``usb_txe_n``). A read starts with one cycle of ``usb_oe_n`` alone, so that the chip drives the bus before ``usb_rd_n`` falls. A switch from reading to writing keeps all strobes high for two cycles before the bridge drives the bus, because the chip may need up to a cycle to release the bus after it sees ``usb_oe_n`` high.

The bridge pins span the whole top side, while the parser, the packet multiplexer and the FIFOs are placed toward the middle of the device. The chip flags are therefore kept out of every path that leaves the engine:

* ``usb_rxf_n`` and the data bus are registered a second time in the fabric, where a received word is qualified and written into the receive buffer.
* The direction logic reads two registers, the read wish and the write wish, instead of the flags. Each is loaded every cycle from a pad flag and a buffer count, so a flag passes one LUT before it reaches a fabric register.
* Device words pass through a two-entry buffer in front of the data pads. Its ready to the packet multiplexer depends only on its own count, so the flags never reach the multiplexer, its choice of source or the reads of the packet FIFOs.
* Received words reach the parser from a register behind the 16-word receive buffer, so the buffer read is not part of the parser's decode paths. The buffer is read whenever a skid register beside that register is empty, and the skid register takes the word read while the parser holds the presented one. The parser's ready therefore chooses only which register loads the word, and it never reaches the buffer's read pointer or count.

``make host-flags`` checks the first three rules on the synthesized bridge (see Verification).

The pipeline sets the flow-control slack:

* A received word is qualified by the ``usb_rd_n`` and ``usb_oe_n`` values that the chip saw on the same edge, three cycles after the bridge chose them, so up to four words are in flight when ``usb_rd_n`` rises. The read wish is taken from the receive count of the cycle before, which can grow by one in a cycle. ``usb_rd_n`` is therefore asserted only while that count was at most 11 of 16.
* A write decision uses ``usb_txe_n`` as the chip drove it three edges earlier. The write wish takes the flag from its pad register together with the next count of the two-entry buffer, which is the same timing as a second flag register. The bridge therefore writes up to three words after the chip raises ``usb_txe_n``, and the chip must accept them (see the assumed figures).

Host packets
------------

The parser follows the host packet formats of the interface specification. The following rules are the bridge's own choices where the interface leaves them open.

.. list-table::
   :header-rows: 1

   * - Case
     - Bridge behaviour
   * - ``SYNC`` header other than 0x00A5A5A5, or an unknown opcode
     - ``ERROR.bad_packet`` is set and words are dropped up to the next ``SYNC`` header word
   * - ``MEM_WRITE`` start address not burst aligned or above bit 22
     - ``ERROR.bad_packet`` is set and the packet's words are consumed and dropped
   * - ``MEM_WRITE`` burst count 0
     - Only the address word is consumed
   * - ``MEM_WRITE`` without a granted claim
     - The words are consumed and dropped, and ``ERROR.write_without_claim`` is set once per packet
   * - ``LOAD_BEGIN`` refused while an earlier claim is held
     - Later ``MEM_WRITE`` packets are dropped, but the earlier claim stays held until its own ``LOAD_END``
   * - ``MEM_WRITE`` burst outside the granted target's rows
     - The burst's nine entries are dropped, the burst is counted for ``DROPPED_BURSTS`` and the load's ``LOAD_END`` carries a dropped flag
   * - ``LOAD_END`` with no claim held
     - Ignored, no fence is queued
   * - No word for ``LINK_TIMEOUT`` host cycles inside a packet, or while a claim is held
     - The parser stops reading and raises ``timed_out``, and the control domain resets the bridge as on link loss

The bridge waits for the control domain's answer to each ``LOAD_BEGIN`` before it reads the next packet, so it knows whether the memory writes that follow are kept. The claim result carries the load number that the control domain gave the load. ``LOAD_END`` is passed to the control domain first, with the dropped flag, and then queues one fence entry in each channel with the load number, kind and index of the claim. A fence that reaches the control domain before its ``LOAD_END`` still counts, because the target is already loading under that number. The grant also loads the first and last row of the target into two registers, and the flag that marks a burst inside them is computed with the burst address, one cycle before the burst's address entry is pushed.

``FRAME_START`` becomes five register writes (``FRAME_SIZE``, ``FRAME_SLOTS``, ``FRAME_INFO``, ``FRAME_RECORDS``, then ``FRAME_START`` with the frame number).

Device packets
--------------

The device packet multiplexer serves lane 0, lane 1 and the control packets in turn and changes source only at packet boundaries. A packet ends after the payload length in its header. The multiplexer notes the end of a packet in a register and leaves the packet one cycle later, which keeps the length compare of a header word off the path from the FIFO read to its state. The ``out_last`` flags cross with the words but are not used. Note that a lane stalled in mid-packet holds the link, so control packets (``REG_DATA`` answers among them) wait until that packet ends. The control domain takes no further request that needs an answer while its packet queue is full, so an ``ABORT`` sent behind several register reads is not seen either. If a lane may be stuck, you should send ``ABORT`` before any register read, or restart the link.

When the control domain resets the core, it raises the output flush request. The core reset empties the lane queues within two host cycles, because it reaches the host side of each queue through the queue's reset handshake. The bridge stops reading the lane queues, completes a cut lane packet with zero words to its stated length, and sends one aborted ``EOF`` for every lane that has not yet sent its ``EOF`` for the running frame. It then acknowledges the flush. Lane words written after the core leaves reset wait in their queue until the flush request falls. The aborted ``EOF`` has the aborted header bit set, status 0x0002, the frame number, and zero in payload words 1 to 3. The bridge learns that a frame has started from a synchronized copy of ``frame_start_toggle``, and takes the frame number from the control domain's descriptor output, which is stable while the frame runs.

Register crossing
-----------------

Three asynchronous FIFOs join the bridge to the control domain. Their control sides are clocked by the bridge's ``ctrl_clk`` port, which must be the control clock itself (the gated clock in the ASIC build, the core clock in the FPGA build), so that a pop or push happens only on a control edge.

.. list-table::
   :header-rows: 1

   * - FIFO
     - Direction
     - Entries
     - Width
     - Contents
   * - Request
     - host to control
     - 8
     - 51
     - Operation, register address, data. Operations are register write, register read, load begin, load end, abort, trace dump and error flags
   * - Claim result
     - control to host
     - 4
     - 9
     - Granted or refused with the load number, one per ``LOAD_BEGIN``
   * - Control packets
     - control to host
     - 8
     - 33
     - ``REG_DATA``, ``LOAD_ACK`` and ``TRACE`` words with a last flag
   * - Output stream (``yav1_deep_fifo``, two DP16KD)
     - core to host, one per lane
     - 1,024
     - 35
     - Lane packet words with a last flag and two header flags (zero length, ``EOF`` type)

The single-bit signals (flush request and acknowledge, frame start toggle, clock monitor, packet time-out, channel reset status) cross through ``yav1_sync2``. ``LINK_TIMEOUT`` crosses to the bridge through the handshake ``u_timeout_crossing``. In the FPGA build these synchronizers run on every core edge, not only on control edges, so an asynchronous input can be seen one core cycle earlier than in the ASIC build.

Control domain
--------------

Slot states
~~~~~~~~~~~

Slots 0 to 8 and mode-info regions 0 and 1 are eleven targets. Each has a valid bit, a loading bit, the load number of its last claim, one fence bit per channel and a flag for an ended load. A granted claim takes the next value of an 8-bit load counter, clears the valid bit and sets loading. A fence from a channel counts only if its target is loading and its load number matches. When the load has ended and both fences have arrived, the target becomes valid and ``LOAD_ACK`` 0x10 is sent. A ``LOAD_END`` with the dropped flag cancels the load at once with ``LOAD_ACK`` 0x12.

When the synchronized ``chan_in_reset`` of a channel rises, every loading target is cancelled. It becomes invalid, ``LOAD_ACK`` 0x11 is sent and ``STATUS.reload_needed`` is set until the target is claimed again. A load that begins while a channel is held in reset is kept, because the closed write queue takes its entries only after the reset.

Frame sequencer
~~~~~~~~~~~~~~~

A write to ``FRAME_START`` is accepted when ``CONTROL.core_reset`` is clear, no frame runs, no ``ABORT`` is pending, every slot named for references 1 to 7 is below 9, valid and not loading, and the mode-info region is valid and not loading. Otherwise ``ERROR.start_rejected`` is set. None of these conditions waits for the core reset sequence, so a start can be accepted at any of its steps. On acceptance the descriptor outputs are loaded from the staged registers and the referenced targets are marked in use. ``frame_start_toggle`` is inverted in the first control cycle in which no core reset sequence is in progress and ``core_ready`` is high, which is the cycle of acceptance when both already hold. Until then the start is held (``start_waiting``). The frame ends when both bits of ``lane_eof_toggle`` have changed, or at step 2 of a core reset.

A table write (``tbl_we``) is held for exactly one control cycle. A table write while a frame runs is dropped and sets ``ERROR.bad_address``.

Core reset
~~~~~~~~~~

``core_reset_req`` is raised by ``CONTROL.core_reset``, by ``ABORT`` while a frame runs, and by link loss. The sequence is:

1. ``core_reset_req`` and the output flush request are raised.
2. Once ``core_in_reset`` is seen, the flush is acknowledged (or the link is down) and ``CONTROL.core_reset`` is clear, ``core_reset_req`` is released. The running frame ends here and its slots are released, unless its start was accepted during this sequence.
3. Once ``core_in_reset`` falls, the flush request is dropped.
4. Once the acknowledge falls (or the link is down), the sequencer is idle again.

A start accepted at any step is held until step 4 has finished and ``core_ready`` is high. By step 2 the channels have stopped issuing the cut frame's reads, because they stop at the first cycle of the core reset, so the slots can be released there.

No sequence begins while a start is held. A core reset request that arrives during the wait is kept and starts the sequence right after the start toggle, so the frame ends with aborted ``EOF`` packets. ``ABORT`` and link loss are latched (``abort_pending``, ``loss_pending``), and so is ``CONTROL.core_reset`` while a start waits (``reset_pending``), which keeps a bit that the host sets and clears again within the wait. An ``ABORT`` during a sequence that already ends the frame is ignored. A ``CONTROL.core_reset`` that is set and cleared again during steps 3 and 4 while no start is held starts no second sequence, because the core has only begun its start-up and has run nothing since it left reset.

Link loss
---------

The link is lost when the bridge clock stops. A 4-bit counter on ``usb_clk`` (reset by power-on only) toggles its top bit every 8 bridge cycles. The control domain counts control cycles since the last change of that bit and declares the clock stopped after 64 (2.56 us). No pin or packet defines a host restart.

On link loss, ``ERROR.link_lost`` and ``ERROR.host_clock_stopped`` are set. The control domain then:

* holds the whole bridge in reset through ``host_reset_req``, asserted asynchronously so that no bridge clock is needed,
* cancels every load that holds a claim or waits for fences, because the host reset flushes the write queues (no ``LOAD_ACK`` is sent for these),
* drops any control packet half written to the host,
* clears ``CONTROL.core_reset``, so that a core reset held by the lost host cannot keep the link down, and ``CONTROL.capture_arm``,
* keeps the other ``CONTROL`` bits, so a channel held in reset by the lost host stays in reset until the new session clears its bit,
* resets the core and ends the running frame without waiting for a flush acknowledge.

Slot states and tables are kept. The link comes back when the bridge clock has toggled the monitor bit three times, at least 16 control cycles have passed and the core reset sequence has finished. The bridge then leaves reset on its own clock and reads the host's next packet. No ``EOF`` is sent for a frame lost this way.

The bridge reset sets the strobe registers high and releases the data bus asynchronously, so no strobe stays on the pins while the clock is stopped. A packet cut by the loss can still leave part of a packet in the chip in either direction. After a restart you should:

1. send a few ``SYNC`` words, then a ``REG_READ`` of ``ID``,
2. drop device words up to the first ``REG_DATA`` header (0x38000002) and check that the answer is the ``ID`` value,
3. read ``ERROR`` and ``SLOT_VALID`` before you start the next frame.

At power-on the link starts down without an error and comes up when the bridge clock is seen.

I/O timing budget
-----------------

The bridge chip drives ``usb_clk``, and every bridge pin is registered in its I/O cell on that clock. The clock period is 10 ns, and times are measured from the chip's clock edge.

Routed and database figures
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The figures were extracted from seed 1 of a trial route of commit 8d9bb58 with the release settings. In the release run of 4d34505 they are identical to those of its committed seed 1 (``make io-figures-check``), so they are the figures of that release route. ``make release`` runs ``make io-figures-check`` on the committed seed's route and fails when the tables differ from it. ``make hold`` reads the SDF that nextpnr writes and lists every I/O register with its clock arrival and its route to or from the pad. ``make io-figures`` groups these by signal and sets the I/O logic and LVCMOS33 pad figures of the Trellis speed-8 database, which nextpnr uses, beside them. The I/O cells are placed at fixed pins, so a later route of the same constraint file is expected to give the same table, and ``make io-figures-check`` compares the table with the report of another route.

.. include:: timing_host_routed.inc

The pad buffers have no delay in the SDF, and the I/O logic has neither a clock-to-pad arc nor a setup or hold check for pad data. The budget takes these figures from the database. The clock insertion delay ``Tins`` from the ``usb_clk`` pin to the I/O registers has three parts, of which the SDF holds one.

.. list-table::
   :header-rows: 1

   * - Part of ``Tins``
     - Value
     - Source
   * - Input buffer of the ``usb_clk`` pad
     - 0.921 to 0.970 ns
     - assumed, the database figure of an LVCMOS33 data input
   * - Route from the pad to the global buffer
     - 0.250 ns
     - routed, the same for all 114 bridge I/O registers, five pips at nextpnr's 50 ps each, none of them in the database
   * - Global network from the buffer to the I/O registers
     - ``G``, 0 to 0.300 ns
     - routed, six pips to every input register, none of them in the database, each assumed at 0 to 0.050 ns (see the hold timing guide)

``Tins`` is therefore 1.171 to 1.220 ns plus ``G``, or at most 1.520 ns. The SDF gives the global network 0 ps, so ``make hold`` takes ``G`` from the routed design and fails if it exceeds the 0.49 ns that the input hold allows.

.. list-table:: Assumed chip and board figures
   :header-rows: 1

   * - Quantity
     - Value
     - Source
   * - Chip clock to output, min and max
     - 1.0 ns, 7.0 ns
     - assumed
   * - Chip input setup and hold
     - 3.0 ns, 0.5 ns
     - assumed
   * - Board trace delay, clock and every signal
     - 0.5 ns
     - assumed
   * - Words the chip accepts after it raises ``usb_txe_n``
     - 3
     - assumed
   * - Bus release after the chip sees ``usb_oe_n`` high
     - within one cycle
     - assumed

Margins
~~~~~~~

Each margin is given with ``G`` at the SDF's 0 ps, together with the largest ``G`` that keeps it positive.

.. list-table::
   :header-rows: 1

   * - Direction
     - Requirement (ns)
     - Margin at G = 0 (ns)
     - Largest G (ns)
   * - Input setup, data, ``usb_rxf_n``, ``usb_txe_n``
     - 7.0 + 0.5 + 0.970 + 0.050 + 0.317 = 8.837 must not exceed 10 + 0.5 + Tins
     - 2.83
     - any
   * - Input hold, the same pins
     - 1.0 + 0.5 + 0.921 + 0.050 = 2.471 must not be less than 0.5 + Tins + 0.258
     - 0.49, and 0.19 at the assumed G of 0.300
     - 0.49
   * - Output setup, data, byte enables, strobes
     - 0.5 + Tins + 1.018 + 0.100 + 2.193 + 0.5 must not exceed 10 - 3.0
     - 1.47
     - 1.47
   * - Output setup, bus enable
     - 0.5 + Tins + 0.763 + 0.050 + 2.542 + 0.5 must not exceed 10 - 3.0
     - 1.42
     - 1.42
   * - Output hold, every output
     - 0.5 + Tins + 1.018 + 0.100 + 1.819 + 0.5 must not be less than 0.5
     - 4.61
     - any

Every margin is positive, but the input hold rests on an assumed figure. It holds only if the global network adds less than 0.49 ns between the global buffer and the bridge's input registers on the top side. The routed network has six pips on that path, and the database holds none of them, so at the assumed 50 ps a pip ``G`` is 0.300 ns and the margin is 0.19 ns. The input hold is met while those six pips average less than 0.082 ns. The input setup and output hold margins grow with ``G``, and the output setup margins allow about 1.4 ns. Before the route, with the database figures alone and no pad routes, the input hold allowed a ``Tins`` of 1.66 ns. The routed 0.050 ns from the pad to the input register raises this to 1.71 ns, and the output setup limits fall by the routed 0.100 and 0.050 ns to a ``Tins`` of 2.69 and 2.64 ns.

If a measurement shows a larger ``G``, the input hold fails first. Either of these would fix it: an input delay element in the input registers, or ``usb_clk`` through a PLL whose feedback cancels the insertion delay. Both need a change to the I/O wrappers or the clock plan.

The strobe registers take their reset value (high) from configuration, and the data bus is released, so the strobes are inactive before the first ``usb_clk`` edge. The chip model still ignores the strobes until it has seen all three high.

Verification
------------

``make host-test`` builds the testbench (``tb/unit/host``) twice, once with the control enable and once with the gated control clock of the ASIC build, and runs each on five seeds. Seed 13 of the first build and seed 15 of the second stop the bridge clock while a write strobe is on the pins. The bridge clock drifts against the 50 MHz core clock (+250 ppm, later -400 ppm), the chip inserts random gaps in ``usb_rxf_n`` (10%) and ``usb_txe_n`` (20%), the host drains the chip slowly, and the write queues accept 70% of cycles. The chip model (``tb/models/usb_fifo_model.sv``) fails a run on any of these: a read strobe without ``usb_oe_n`` low on the edge before, a write strobe while ``usb_oe_n`` is low or with the bus not driven or with byte enables other than all ones, a write strobe more than three edges after ``usb_txe_n`` rose, a write into a full chip buffer, and both sides driving the bus. The host-side parser fails a run on any header that is out of frame.

.. list-table:: Scenarios
   :header-rows: 1

   * - Scenario
     - What is checked
   * - First access after power-on reset
     - A ``REG_READ`` of ``ID`` waiting in the chip is answered after reset
   * - Register write and read
     - Field masks, unlisted address (reads zero, ``bad_address``), write-one-to-clear, bad opcode and resync, rxf_n held mid-packet, empty ``TRACE``
   * - Table writes outside a frame
     - One write per table, ``tbl_we`` held one control cycle, gap address refused
   * - Load claims
     - Grant, refusal while claimed (0x02), bad index (0x03), fence entries, completion
   * - Memory writes, bursts and fences
     - Address and data entries per burst on both channels with the queues held, slot not valid until channel B's delayed fence
   * - Memory write without a claim
     - Writes dropped, ``write_without_claim``
   * - Channel reset cancels a load
     - ``LOAD_ACK`` 0x11, ``reload_needed``, slot stays invalid after its fences, a load right after the channel reset ends
   * - Frame start rejected
     - Invalid slot, invalid region
   * - Frame runs to both end-of-frame packets
     - Descriptor outputs, ``SLOT_IN_USE``, table write dropped, claim of a slot in use (0x01), load during the frame, a 300-word packet through a full chip buffer
   * - Core reset in mid-packet
     - Cut packet padded, aborted ``EOF`` per lane, next frame's packets in frame, register core reset sends no ``EOF``
   * - Link loss by a stopped host clock
     - Clock stopped in mid-``MEM_WRITE`` and in a lane packet, link down, frame aborted and core reset without the bridge clock, error bits, slots kept, cut load invalid, a request waiting before the link is up, at most one stale word before the first answer, next frame without reload
   * - Core reset held by register through a link loss
     - ``CONTROL.core_reset`` cleared by the loss, registers answer after the link returns, core out of reset
   * - Malformed packets
     - Wrong ``SYNC`` pattern, claims refused while one is held, unaligned ``MEM_WRITE`` address, ``MEM_WRITE`` of zero bursts, slot number 9 in ``FRAME_SLOTS``
   * - Burst outside the claimed slot
     - The last burst of slot 3 is kept and the first of slot 4 dropped, ``LOAD_ACK`` 0x12, ``DROPPED_BURSTS`` reads 1 and clears, ``ERROR.burst_outside_load``, slot 3 invalid
   * - Packet time-out
     - A host that stops five words into a burst, and one that stops between the packets of a load, each take the link down after ``LINK_TIMEOUT``. ``ERROR`` bits 8 and 4 are set, the load is cancelled, the bridge keeps the time-out through its reset, and a new session's load completes
   * - Load numbers wrap
     - 260 empty loads of one slot take the load counter past 255. Every grant carries the number after the last one, modulo 256, and every load completes
   * - Link throughput with both directions busy
     - A 128-burst ``MEM_WRITE`` against two 1,000-word lane packets, with no chip gaps. Both directions together must move at least 0.85 words a cycle and each at least 0.3

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Command
     - Result
   * - Lint
     - ``make host-lint``
     - Clean, with the waivers in the sources
   * - Testbench
     - ``make host-test``
     - 180 passed, 0 failed at 39d3ec4
   * - Bridge out of context
     - ``make host-ooc`` (``--freq 133``)
     - With the image's ``-nowidelut`` at commit 27abb09: ``usb_clk`` 150.9 MHz, core side 180.1 MHz, control side 257.8 MHz, 1,719 LUT4, 4 EBR, 0 MULT18X18D. With the output FIFOs in block RAM and the transmitter comparing lane words itself, ``usb_clk`` reached only 110.1 MHz (commit 8bbfaf4, run record "Units and long paths out of context after the merge"). With the 32-word FIFOs in LUT RAM it reached 149.8 MHz with 1,713 LUT4, without ``-nowidelut`` 151.9 MHz and 1,672 LUT4, and before the load checks 161.1 MHz and 1,370 LUT4 (run record "Host bridge timing with the load checks")
   * - Control out of context
     - ``make host-ooc`` (``--freq 66.7``)
     - 113.1 MHz, 1,541 LUT4, 0 EBR, 0 MULT18X18D with the image's ``-nowidelut`` at commit 8bbfaf4. An earlier run gave 113.2 MHz with 1,524 LUT4, and 125.9 MHz with 1,851 LUT4 without ``-nowidelut``
   * - Chip flag cones in the bridge netlist
     - ``make host-flags``
     - At most 3 LUT levels, no register outside the bus engine
   * - Line coverage, seeds 1 and 13
     - ``make host-coverage``
     - Not run again since the load checks. Before them, 685 of 699 lines (98%) of the bus engine, parser, packet multiplexer and control. The misses are unreachable defaults, the engine writing before it has ever read, and a flush that arrives before a lane's header is taken
   * - Four-state reset check in Icarus
     - ``make host-xcheck``
     - Bridge and control outputs known in reset, in the first cycle after it and later
   * - Link throughput, both directions busy
     - ``make host-test``
     - 0.420 words a cycle in and 0.508 out (168 and 203 MB/s) at 39d3ec4, against about 93 MB/s needed each way. The figure given for release 1.0 was 0.485 in and 0.473 out
   * - Bus engine on the planned pins, seeds 1 to 3
     - ``make host-io`` (100 MHz)
     - 166.6, 165.6 and 169.0 MHz

The out-of-context bridge run uses the behavioural I/O registers with their tristates turned into logic, because I/O cell registers cannot be placed without pins. Its I/O registers are therefore timed as fabric flip-flops. The ``host-io`` run places the bus engine with the real I/O cells on the pins of the constraint file.

``make host-flags`` walks the synthesized out-of-context bridge from every register that holds ``usb_rxf_n`` or ``usb_txe_n`` to the next registers. It fails when such a cone reaches a register outside ``u_phy`` or passes more than three LUT levels. A carry chain counts as one level. The bus engine before the two-entry buffer fails it with 9 levels and 287 cells outside the engine.

Not checked
~~~~~~~~~~~

* The delay of the global network pips of ``usb_clk`` on the device, and therefore the input hold of the bridge interface. With the routed network at the assumed 50 ps a pip, the insertion delay is at most 1.52 ns against the 1.71 ns limit, but no database or published figure bounds those pips (see `I/O timing budget`_).
* The assumed chip figures against a real part.
* Trace capture in the unit testbench, which has no trace buffer. The top-level testbench (``make sim``) drives the bridge and control with the rest of the subsystem.
* Hold on ``usb_clk`` inside the device is checked by ``make hold`` over the SDF and the routed global network (worst slack 0.300 and 0.243 ns on seeds 1 and 4 of the release route of dfc8940), but the skew rests on the assumed figure for the global pips.

Host requirement
----------------

The bridge moves every word of the link, but the host and its USB stack set the rate at which words move. The frame rates of the specification hold only with a host that meets the figures below. They are requirements on the host. A host that falls short gets lower board-time rates and longer freezes, but it never loses or reorders a word.

.. list-table::
   :header-rows: 1

   * - Requirement on the host
     - Value
   * - Sustained rate, both directions together, outside its pauses
     - 300 MB/s (75 words a microsecond)
   * - Pauses, in which the host moves no word in either direction
     - At most one in every millisecond, at most 100 µs long

Over a millisecond the host then moves at least 270 MB/s. You must read device words whenever the chip holds them. A host that stops reading while it writes a load is still served, because the bridge takes host words while the chip refuses device words, but the core freezes once an output FIFO passes its mark.

The bridge chip's own figures are assumed, because no part has been measured.

.. list-table:: Assumed chip figures
   :header-rows: 1

   * - Quantity
     - Value
   * - Device-to-host buffer, and the room below which ``usb_txe_n`` is high
     - 64 words, 4 words
   * - Host-to-device buffer
     - 1,024 words (4 KB)
   * - Rate added or taken by the chip between its buffers and the host
     - None, the host's rate passes straight through

The USB chip model (``tb/models/usb_fifo_model.sv``) has these figures, and with ``host_link_mbps`` set it moves words for the host at that rate, giving each direction a turn per cycle while both have words, and none while ``host_paused`` is set.

Link load of the target streams
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every target stream has 32,400 blocks of 8x8, 32,910 block records and one new 1080p reference a frame, so with the capture disarmed every one loads the link alike. A frame sends 32,400 ``PRED`` packets of 35, 11 and 11 words (7,387,200 bytes) and 140 bytes of ``EOF``, ``LOAD_ACK`` and register packets to the host. It takes 6,220,800 bytes of reference, 26,357 bytes of ``MEM_WRITE`` headers and addresses (one packet of 64 bursts per SDRAM row) and 526,560 bytes of block records from the host. That is 14,161,057 bytes, or 212.4 MB/s at 15 frames/s, 71% of the required rate and 79% of the 270 MB/s that the pauses leave.

With the capture armed, every read burst adds one 18-bit entry in a 32-bit word, and every 64 entries a packet header, so a stream adds its bursts × 65/64 × 4 bytes a frame. The bursts are the model's tile reads with the cache as built (``make model-stats`` at 39d3ec4) plus the 16,455 bursts of block records. Each change of a lane's ``out_ready`` adds up to four entries. With 1,024-word FIFOs ``out_ready`` falls only when a FIFO is full while the bridge waits for the other lane's words, and the armed runs of ``make rates`` report the words that the capture sent in all.

.. list-table::
   :header-rows: 1

   * - Stream
     - Read bursts a frame
     - Disarmed (MB/s)
     - Burst records (MB/s)
     - Armed, without ``out_ready`` records (MB/s)
     - Share of 270 MB/s armed
   * - ``worst-case``
     - 521,655
     - 212.4
     - 31.8
     - 244.2
     - 90%
   * - ``worst-inside``
     - 557,116
     - 212.4
     - 33.9
     - 246.4
     - 91%
   * - ``all-warp``
     - 630,465
     - 212.4
     - 38.4
     - 250.8
     - 93%
   * - ``all-obmc``
     - 95,179
     - 212.4
     - 5.8
     - 218.2
     - 81%
   * - ``narrow-tile``
     - 191,477
     - 212.4
     - 11.7
     - 224.1
     - 83%
   * - ``mixed-reference``
     - 826,899
     - 212.4
     - 50.4
     - 262.8
     - 97%
   * - ``bound-reference``
     - 847,500
     - 212.4
     - 51.6
     - 264.1
     - 98%

The board-time target is judged with the capture disarmed. Armed, ``mixed-reference`` and ``bound-reference`` need 97% and 98% of the 270 MB/s that a host at its requirement gives over a millisecond before their ``out_ready`` records are counted, so their armed rates can be set by the link. Armed rates are reported beside the target, not in it.

``make rates`` counts every word that crosses the USB chip model from the core's frame start to the last ``EOF`` (run record "Board-time rates with the deep output FIFOs", commit ecdf49e). The words of a frame do not depend on the output FIFOs' depth. Where the reference load of a stream ran past its last ``EOF``, the window misses the rest of the load, and only the words to the host are compared.

.. list-table::
   :header-rows: 1

   * - Stream
     - To the host, bytes a frame
     - From the host, bytes a frame
     - Measured at 15 frames/s (MB/s)
     - Derived at 15 frames/s (MB/s)
   * - ``worst-case``, ``all-obmc``, ``mixed-reference``, ``bound-reference``, and both 12-bit streams, disarmed
     - 7,387,260
     - 6,748,280
     - 212.0
     - 212.4
   * - ``worst-inside``, ``all-warp``, ``narrow-tile``, disarmed
     - 7,387,228
     - load ran past the frame
     - 110.8 to the host
     - 110.8 to the host
   * - ``worst-inside``, armed
     - 9,649,900
     - load ran past the frame
     - 144.7 to the host
     - 148.0 to the host, without ``out_ready`` records
   * - ``mixed-reference``, armed
     - 10,700,848
     - 6,748,280
     - 261.7
     - 269.2, without ``out_ready`` records

The words to the host match the derivation to within 80 bytes a frame. From the host the testbench sends 25,437 bytes a frame fewer than derived, because its host program writes each run of consecutive bursts as one ``MEM_WRITE`` packet of up to 65,535 bursts, while the derivation allows a packet for every SDRAM row. The armed figures are lower than derived because the capture sent about one entry for each burst that the RTL read, 816,288 on ``mixed-reference`` against the 931,104 that the model counted before the lane rows change. Armed, ``mixed-reference`` needs 97% of the 270 MB/s that the host gives over a millisecond.

In a 100 µs pause a target stream falls behind by 21.2 KB at 15 frames/s. Its lanes run at their own rate, though, and a lane pushes about 1,340 words in a pause on ``mixed-reference`` and 1,510 on ``worst-case`` (run record "Board-time rates with the deep output FIFOs"). The output FIFOs take 1,008 words each before the core freezes, so the core freezes for the rest of the pause, about 34 µs, which was 3.3% to 8.8% of the board time of the target streams. In a trial build with 2,048-word FIFOs no pause froze the core on ``worst-case``, ``mixed-reference`` or ``bound-reference``, while ``all-warp`` and ``all-obmc`` still froze for 4.8% and 2.5% of board time. After the pause the bridge sends output first, and the host drains both lanes' backlog at 75 words/µs less the 27 to 30 words/µs that the lanes add, in about 70 µs, well before the next pause.

Host link budget
----------------

The bridge's 32-bit bus carries both directions at 100 MHz, 400 MB/s at its peak. This budget counts every word that crosses it for one 1080p frame, packet headers included, with the trace dumped every frame and the capture at its bound, and sets the total against the required 300 MB/s of `Host requirement`_. `Link load of the target streams`_ counts the same frame without the trace and with the capture's burst records only.

The budget is worked on ``worst-inside``, the stream that reaches the plan's read ratio of about 4. Every target stream has the same output, reference load and block records, so only the capture differs between them (see `At the measured frame rates`_).

Assumed figures
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
     - Source
   * - Sustained rate of the chip and the host, both directions together
     - 300 MB/s
     - required of the host (`Host requirement`_). The bus engine alone moved 0.958 words a cycle (383 MB/s) in ``make host-test`` against a chip model that never pauses
   * - ``MEM_WRITE`` packets of a load
     - One per SDRAM row, 64 bursts
     - assumed host practice. Fewer, longer packets need less
   * - Register reads per frame
     - 2
     - assumed
   * - Trace dumps per frame
     - One full dump of 5,120 events
     - assumed, an upper figure
   * - Entries per ``CAPTURE`` packet
     - 64 or more
     - assumed at 1080p rates. The capture starts a packet when a queue holds 64 entries, or when it holds any and nothing was written to it for 255 cycles, and takes at most 256
   * - Capture words for bursts with gaps
     - None
     - assumed, see below

The capture sends one record per read burst on each channel, an 18-bit entry that travels in one 32-bit word, so it adds one word for every 8 words that the read ports return. It also sends one record for every change of a lane's ``out_ready``. ``out_ready`` falls only when a lane's output FIFO is full, which the freeze prevents except while the bridge waits for the other lane's words, and it can rise again only after the other lane's packet has ended. So it changes at most twice per ``PRED`` packet, 2 × 97,200 times a frame at most, and the budget takes that bound. A burst is written only after its last beat, so a change that falls inside a burst of the same stream is written first. The burst's delta is then negative, and a ``STAMP`` with its two ``DATA`` entries goes before it. Each change therefore costs up to four entries. Each stream adds one ``FRAME_START`` entry a frame. A burst whose beats reach the core on cycles that are not consecutive would add a ``FLAGS`` entry and three ``DATA`` entries. The core side presents a burst only when its four beats have crossed, and a freeze does not count, so the budget assumes none.

Per frame at 15 frames/s
~~~~~~~~~~~~~~~~~~~~~~~~

The read bursts are the model's figure for ``worst-inside`` (``make model-stats``, 652,683 tile bursts with the cache as built, seed 1006, the run behind the read ratio of 3.36 in the run record "Cache and SDRAM statistics of the model") plus the 16,455 bursts of block records that the front end reads, 669,138 in all. The core bench read fewer (612,479 with seed 1001, 611,061 with seed 1006), so the model's figure is the larger and is used. Since a filter unit takes only the rows under its vertical taps, ``make model-stats`` at 39d3ec4 gives 540,661 tile bursts, so the table is an upper figure.

.. list-table::
   :header-rows: 1

   * - Traffic
     - Direction
     - Arithmetic
     - Bytes a frame
     - MB/s
   * - ``PRED`` packets
     - to host
     - 32,400 blocks × (35 + 11 + 11) words × 4 B
     - 7,387,200
     - 110.8
   * - ``EOF``, ``LOAD_ACK``, ``REG_DATA``
     - to host
     - (2 × 5 + 4 × 2 + 2 × 3) words × 4 B
     - 96
     - 0.0
   * - ``TRACE``
     - to host
     - (5,120 × 2 + 11) words × 4 B
     - 41,004
     - 0.6
   * - Capture, read bursts
     - to host
     - 669,138 records × 65/64 words × 4 B
     - 2,718,373
     - 40.8
   * - Capture, ``out_ready`` with its stamps, and frame start
     - to host
     - (4 × 194,400 + 2) entries × 65/64 words × 4 B
     - 3,159,008
     - 47.4
   * - Reference load
     - from host
     - 194,400 tiles × 32 B
     - 6,220,800
     - 93.3
   * - Block records
     - from host
     - 32,910 records × 16 B
     - 526,560
     - 7.9
   * - ``MEM_WRITE`` headers and addresses
     - from host
     - (194,400 + 16,455) bursts / 64 × 2 words × 4 B
     - 26,357
     - 0.4
   * - ``LOAD_BEGIN``, ``LOAD_END``, ``FRAME_START``, ``REG_READ``
     - from host
     - (4 + 5 + 2) words × 4 B
     - 44
     - 0.0
   * - Total
     -
     -
     - 20,079,442
     - 301.2

At the bound the link carries 199.6 MB/s to the host and 101.6 MB/s from it, 301.2 MB/s in all, which is 100.4% of the required 300 MB/s. The link is then full at 14.9 frames/s, so a capture at the bound does not fit at 15 frames/s. With the capture and the trace disarmed it carries 212.4 MB/s (71%) and is full at 21.2 frames/s.

The replay scenario of the top-level testbench measured the capture as built (run record "Replay capture in the top-level testbench"). It sent 1,839 entries in 51 packets for 1,801 bursts, 7,560 bytes, which is 4.2 bytes a burst with every entry and header included. Its small frames leave the queues idle, so its packets held 36 entries on average instead of 64, and it recorded 10 ``out_ready`` changes, far below the bound. At that density the capture of ``worst-inside`` takes 2.81 MB a frame (42.1 MB/s), and the link carries 255.2 MB/s, 85% of the required rate, full at 17.6 frames/s. No 1080p frame has run with the capture armed, so neither figure has been measured at 1080p.

Below the output-first mark the bus engine changes direction after 32 words when both directions wait, so a host that pushes the reference load as fast as it can takes about half of the link while the load runs. Once either lane holds 512 words, the bridge sends output first and takes host words only while the chip refuses device words. A long load therefore cannot hold back the output, and it takes what the output leaves.

The plan estimated about 230 MB/s at 15 frames/s and 286 MB/s at 18.6. It counted about 18 MB/s for the capture, which is about two bytes per burst. A record takes a whole word, which gives 40.8 MB/s for the bursts, and the ``out_ready`` records with their stamps can add 47.4 MB/s more. The trace and the host's packet overhead add 1.1 MB/s.

Each channel returns at most one word per sdram cycle, 12.5 M bursts a second, so the burst records of both channels can never exceed 25 M × 65/64 × 4 B = 101.6 MB/s whatever the stream.

A frame of 4x4 blocks, as in ``all-4x4``, which is not a target stream, sends four luma ``PRED`` packets per 8x8 area and four times the block records. With the read bursts of ``worst-inside`` and the capture armed it would need 389.6 MB/s at 15 frames/s at the capture's bound, over the assumed 300, and 254.1 MB/s with the capture disarmed.

At the measured frame rates
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make rates`` counts the words that pass the USB FIFO model in each direction over the board time of every frame, and its armed runs of ``worst-inside`` and ``mixed-reference`` include the ``CAPTURE`` packets that the capture sent. Those figures replace the estimates above for the streams that it runs. A stream that runs faster than 15 frames/s loads the link in proportion, so the host requirement is stated at 15 frames/s.

The budget does not check the sustained rate of a real chip and host. The capture is built, but no 1080p frame has run with it armed, so its 1080p cost is given as the bound and as the density of a small-frame run, and bursts with gaps are assumed to be absent.
