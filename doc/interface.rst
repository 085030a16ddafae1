Interface
=========

This page fixes everything that is seen at the subsystem's pins, host packets, registers and external memory, and at the core boundary that the testbench drives. The arithmetic behind the values is in the specification. All multi-bit fields are little-endian within a 32-bit word, bit 0 is the least significant, and a reserved field is written as zero and ignored on read.

Top-level pins
--------------

Every pin uses IO_TYPE LVCMOS33. The pin numbers are in ``constraints/yav1.lpf``, which ``scripts/make_pins.py`` writes from the package database.

.. list-table::
   :header-rows: 1

   * - Pin
     - Dir
     - Width
     - Clock
     - Function
   * - ``osc_25m``
     - in
     - 1
     -
     - 25 MHz board oscillator, PLL reference, on a GPLL input in bank 0
   * - ``board_reset_n``
     - in
     - 1
     - async
     - Board reset button, active low
   * - ``trigger_in``
     - in
     - 1
     - async
     - External trace trigger, synchronized into control. Hold it high and low for at least two control cycles (80 ns) each, or a rising edge can be missed
   * - ``status_led[3:0]``
     - out
     - 4
     - core
     - ``[0]`` high once the power-on reset has ended (PLL locked and ``board_reset_n`` high), ``[1]`` link up, ``[2]`` frame running, ``[3]`` any ``ERROR`` bit set
   * - ``usb_clk``
     - in
     - 1
     -
     - 100 MHz bridge clock, on a PCLK input on the top side
   * - ``usb_data[31:0]``
     - inout
     - 32
     - host
     - Bridge data bus
   * - ``usb_be[3:0]``
     - inout
     - 4
     - host
     - Byte enables, driven all ones on writes, ignored on reads
   * - ``usb_rxf_n``
     - in
     - 1
     - host
     - Bridge has data for the device
   * - ``usb_txe_n``
     - in
     - 1
     - host
     - Bridge can take data from the device
   * - ``usb_rd_n``, ``usb_oe_n``
     - out
     - 2
     - host
     - Read strobe and bus turnaround
   * - ``usb_wr_n``
     - out
     - 1
     - host
     - Write strobe
   * - ``usb_siwu_n``, ``usb_wakeup_n``, ``usb_reset_n``
     - out
     - 3
     - host
     - Held high (inactive)
   * - ``usb_gpio[1:0]``
     - out
     - 2
     - host
     - Held low
   * - ``sdram_a_*``, ``sdram_b_*``
     - mixed
     - 56 each
     - sdram
     - One SDRAM channel each, listed below

Each SDRAM channel has ``clk`` (forwarded inverted), ``cke``, ``cs_n``, ``ras_n``, ``cas_n``, ``we_n``, ``ba[1:0]``, ``a[11:0]``, ``dqm[3:0]`` and ``dq[31:0]``, 56 pins in all. Channel A is on the left side (banks 6 and 7), channel B on the right (banks 2 and 3) and the bridge on the top (banks 0 and 1).

External memory map
-------------------

Each channel holds 4 banks of 4,096 rows of 512 columns of 32 bits. A channel word address is 23 bits wide and splits into a global row and a column.

.. list-table::
   :header-rows: 1

   * - Address bits
     - Field
   * - ``[8:0]``
     - Column
   * - ``[10:9]``
     - Bank
   * - ``[22:11]``
     - Row within the bank

Bits ``[22:9]`` together form the global row ``g``. Because the bank is the low two bits of ``g``, consecutive global rows fall in consecutive banks.

Reference tiles
~~~~~~~~~~~~~~~

A reference plane is stored in tiles of 4x4 samples. Each sample is a 16-bit container with the sample value in the low bits and zeros above. One tile is one burst of 8 words. Word ``k`` of a tile holds row ``k >> 1``, samples ``2 * (k & 1)`` (bits ``[15:0]``) and ``2 * (k & 1) + 1`` (bits ``[31:16]``).

Tile ``(tx, ty)`` of plane ``p`` in slot ``s`` is placed as follows.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Channel
     - ``(tx + ty) & 1`` (0 is A, 1 is B)
   * - Region column, row
     - ``rx = tx >> 4``, ``ry = ty >> 3``
   * - Regions per plane row ``RW``
     - 30 for luma, 15 for each chroma plane
   * - Plane base row ``PB``
     - 0 for luma, 1,020 for Cb, 1,275 for Cr
   * - Global row
     - ``g = 1530 * s + PB + RW * ry + rx``
   * - Column
     - ``8 * (8 * (ty & 7) + ((tx & 15) >> 1)) + k``

A region of 16x8 tiles (64x32 luma samples) fills one SDRAM row in each channel. Horizontal and vertical neighbour regions differ in ``g`` by 1 and by ``RW``, so they sit in different banks. Luma takes 30 by 34 regions and each chroma plane 15 by 17, which covers 1920x1080 with 4:2:0 chroma. A slot takes 1,530 rows per channel, and slots 0 to 8 end at row 13,770. Tiles beyond the frame's own width and height are stored but never read, because reference positions are clamped to the frame before the tile is looked up.

Mode-info regions
~~~~~~~~~~~~~~~~~

Mode-info region ``m`` (0 or 1) starts at global row ``13770 + 1300 * m`` in both channels and holds up to 332,800 records. The records of a frame form one stream of 16-byte records, two to a burst. Burst ``b`` of the stream is in channel ``b & 1`` at word address ``512 * (13770 + 1300 * m) + 8 * (b >> 1)``, with the lower-numbered record in words 0 to 3. A stream with an odd number of records ends with a zero record in the second half of its last burst.

Block records
-------------

The stream lists the frame's superblocks in decode order (tile by tile, raster order within a tile). Each superblock starts with a header record followed by the records of its blocks in decode order. A record is four words. Bits ``[31:30]`` of word 0 give its kind.

.. list-table:: Superblock header (kind 1)
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 0
     - ``[31:30]``
     - 1
   * - 0
     - ``[24:16]``
     - Number of block records that follow (1 to 256)
   * - 0
     - ``[15:8]``
     - Superblock column
   * - 0
     - ``[7:0]``
     - Superblock row
   * - 1
     - ``[15:0]``, ``[31:16]``
     - Tile's first mode-info column, and one past its last
   * - 2
     - ``[15:0]``, ``[31:16]``
     - Tile's first mode-info row, and one past its last
   * - 3
     -
     - Reserved

.. list-table:: Block (kind 2 inter, kind 3 intra)
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 0
     - ``[31:30]``
     - 2 for an inter block, 3 for an intra block
   * - 0
     - ``[29:27]``
     - log2 of the width in luma samples, minus 2 (0 to 4)
   * - 0
     - ``[26:24]``
     - log2 of the height in luma samples, minus 2
   * - 0
     - ``[23:22]``
     - Motion mode: 0 SIMPLE, 1 OBMC, 2 LOCALWARP
   * - 0
     - ``[21:19]``
     - Reference frame, 1 (LAST) to 7 (ALTREF)
   * - 0
     - ``[18:17]``
     - Vertical interpolation filter (the AV1 ``interp_filter[0]``)
   * - 0
     - ``[16:15]``
     - Horizontal interpolation filter (the AV1 ``interp_filter[1]``)
   * - 0
     - ``[0]``
     - Top-right available, as given by the AV1 has-top-right rule for the block's partition
   * - 1
     - ``[15:0]``, ``[31:16]``
     - Mode-info column and row of the block's top-left 4x4 unit
   * - 2
     - ``[15:0]``, ``[31:16]``
     - Motion vector column and row component, signed, in 1/8 sample
   * - 3
     -
     - Reserved

Interpolation filter codes are 0 EIGHTTAP (regular), 1 SMOOTH, 2 SHARP and 3 BILINEAR. The chroma of a block narrower or shorter than 8 luma samples needs nothing more than the records of its area, because the front end keeps the motion of the covering blocks. An intra block only updates the neighbour line buffers, as unavailable for inter use, and produces no output. Fields of an intra record other than kind, size and position are ignored.

Host packets
------------

The host and the device exchange 32-bit words over the bridge. A packet starts with a header word whose bits ``[31:24]`` are the opcode. A word that arrives where a header is expected and holds an unknown opcode sets ``ERROR.bad_packet``, and the bridge drops words until the next ``SYNC`` header.

Host to device
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Opcode
     - Packet
     - Header bits ``[23:0]``
     - Words that follow
   * - 0x00
     - ``SYNC``
     - 0xA5A5A5
     - none
   * - 0x01
     - ``REG_WRITE``
     - Register address ``[15:0]``
     - Data
   * - 0x02
     - ``REG_READ``
     - Register address ``[15:0]``
     - none. A ``REG_DATA`` packet answers it
   * - 0x03
     - ``LOAD_BEGIN``
     - Kind ``[8]`` (0 slot, 1 mode-info region), index ``[3:0]``
     - none. A ``LOAD_ACK`` packet answers it
   * - 0x04
     - ``MEM_WRITE``
     - Channel ``[16]``, burst count ``[15:0]`` (1 to 65,535)
     - Start word address (burst aligned, ``[2:0]`` zero), then 8 data words per burst
   * - 0x05
     - ``LOAD_END``
     - none
     - none. Ends the granted load and queues its fence in both channels' write queues. Ignored when no load is granted
   * - 0x06
     - ``FRAME_START``
     - Frame number ``[15:0]``
     - Four descriptor words, written to ``FRAME_SIZE``, ``FRAME_SLOTS``, ``FRAME_INFO`` and ``FRAME_RECORDS`` in that order, then a start
   * - 0x07
     - ``ABORT``
     - none
     - none. Ends the running frame with aborted status
   * - 0x08
     - ``TRACE_DUMP``
     - none
     - none. Answered by ``TRACE`` packets

Device to host
~~~~~~~~~~~~~~

The device sends packets from four sources: lane 0, lane 1, the control side and the replay capture. The bridge interleaves them only at packet boundaries. The header word is the following.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - ``[31:28]``
     - Type: 1 ``PRED``, 2 ``EOF``, 3 ``REG_DATA``, 4 ``LOAD_ACK``, 5 ``TRACE``, 6 ``CAPTURE``
   * - ``[27:26]``
     - Source: 0 lane 0, 1 lane 1, 2 control. In a ``CAPTURE`` packet, the capture stream (0 or 1)
   * - ``[25]``
     - Aborted. Set on the ``EOF`` packets that follow a reset of the core, whose payload is status 0x0002 and three zero words. A packet that the reset cut is first completed with zero words to its stated length
   * - ``[15:0]``
     - Payload length in words

.. list-table:: Payloads
   :header-rows: 1

   * - Type
     - Payload
   * - ``PRED``
     - Word 0: plane ``[31:30]`` (0 Y, 1 Cb, 2 Cr), height ``[29:23]``, width ``[22:16]`` in samples of that plane. Word 1: sample row ``[31:16]`` and column ``[15:0]`` of the top-left sample. Then the samples in raster order, two to a word, the earlier one in ``[15:0]``, each a 16-bit container with zeros above the frame's bit depth
   * - ``EOF``
     - Word 0: status ``[31:16]``, frame number ``[15:0]``. Word 1: blocks predicted by the lane. Word 2: core cycles from start to the last sample, not counting frozen cycles. Word 3: LOCALWARP blocks whose model was rejected, by a zero least-squares determinant or by the shear check
   * - ``REG_DATA``
     - Word 0: register address. Word 1: data
   * - ``LOAD_ACK``
     - Word 0: result ``[31:24]``, load number ``[23:16]`` (zero for a refused claim), kind ``[8]``, index ``[3:0]``
   * - ``TRACE``
     - Trace events, two words each, oldest first
   * - ``CAPTURE``
     - One capture entry per word in ``[17:0]``, bits ``[31:18]`` zero. The length is 1 to 256 entries (`Replay capture`_)

A lane emits one ``PRED`` packet per block and plane, covering the whole block even where it extends past the frame edge, and sends them in block decode order, luma first. A block narrower or shorter than 8 luma samples carries the chroma of its area, 8 luma samples wide and high or the block's own size where that is larger (8x16 for a 4x16 block), only when it is the last block of that area. That chroma is predicted in pieces with the motion of each covering block, as in AV1, and the specification gives the rule. Each lane ends a frame with exactly one ``EOF`` packet.

.. list-table:: ``EOF`` status bits
   :header-rows: 1

   * - Bit
     - Meaning
   * - 0
     - A read was retired with error by a channel flush
   * - 1
     - Aborted by ``ABORT``, core reset or link loss
   * - 2
     - Malformed record stream (kind, count or position out of order). Prediction stops at the bad record, and both lanes end the frame with this bit

.. list-table:: ``LOAD_ACK`` results
   :header-rows: 1

   * - Result
     - Meaning
   * - 0x00
     - Claim granted. Bits ``[23:16]`` carry the load number that the device gives this load, one more (modulo 256) than that of the previous grant and 0 for the first grant after power-on. Writes of this load inside its target are accepted
   * - 0x01
     - Refused, the slot or region is used by the running or starting frame
   * - 0x02
     - Refused, another load holds the claim, or the target's previous load still waits for its fences
   * - 0x03
     - Refused, index out of range
   * - 0x04
     - Refused, a channel is held in reset (``CONTROL.channel_a_reset`` or ``channel_b_reset`` is set)
   * - 0x10
     - Load complete, both fences written, slot or region valid
   * - 0x11
     - Load cancelled by a channel reset, slot or region invalid until loaded again
   * - 0x12
     - Refused, a burst of the load lay outside its slot or region and was dropped. The slot or region stays invalid until loaded again

Link order and output FIFOs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bridge is the bus master of the USB FIFO chip and decides in every ``usb_clk`` cycle whether it reads a host word or writes a device word. Each lane's packet words wait in an output FIFO of 1,024 words, and each capture stream's entries in a queue of 1,024 entries.

.. list-table::
   :header-rows: 1

   * - Condition
     - Bus order
   * - Either lane's output FIFO holds 512 words or more at its host side, and the packet in flight does not wait for a lane's words
     - Output first. A read run ends as soon as a device word can go out, and a write run gives way to host words only while the chip refuses device words (``usb_txe_n`` high)
   * - Otherwise, with words waiting in both directions
     - Runs of up to 32 words in each direction in turn
   * - Otherwise
     - The direction that has words

The core is frozen, with its run enable low, in whole control cycles while either output FIFO holds more than 1,008 words at its core side or a capture queue is above its mark (`Freeze and overflow`_). No freeze is started or kept while the bridge waits for the next word of a lane's packet. A lane pushes at most three words after a freeze is decided, so its FIFO fills only during such a wait, and only then does the lane see ``out_ready`` low. Frozen cycles are not counted in ``EOF`` word 2, in the trace stamps or in the capture.

Registers
---------

Registers live in the control domain. Addresses are word addresses, data is 32 bits. Access to an unlisted address reads zero and sets ``ERROR.bad_address``. A read of ``FRAME_START`` returns zero without an error, and a read of a table address returns zero and sets ``ERROR.bad_address``. A write to a read-only register is ignored without an error.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
   * - 0x0000
     - ``ID``
     - R
     - 0x59415631
   * - 0x0001
     - ``STATUS``
     - R
     - ``[0]`` link up, ``[1]`` frame running, ``[2]`` reload needed, ``[3]`` tables loaded, ``[4]`` core in reset, ``[5]`` channel A in reset, ``[6]`` channel B in reset, ``[7]`` trace triggered, ``[8]`` capture running, ``[9]`` core ready. Bit 2 is set when a channel reset or a host reset cancels a load or when a load is refused with ``LOAD_ACK`` 0x12, and it clears once every such target has been granted a new load. Bits 5 and 6 also read 1 from power-on until the channel has finished its initialisation (the 200 µs wait and eight refreshes)
   * - 0x0002
     - ``CONTROL``
     - R/W
     - ``[0]`` core reset, ``[1]`` channel A reset, ``[2]`` channel B reset, ``[3]`` trace arm, ``[4]`` tables done, ``[5]`` capture arm. Reset bits hold their domain in reset while set
   * - 0x0003
     - ``ERROR``
     - R/W1C
     - ``[0]`` bad packet, ``[1]`` bad address, ``[2]`` start rejected, ``[3]`` write without claim, ``[4]`` link lost (every host reset after power-on), ``[5]`` host clock stopped, ``[6]`` capture overflow, ``[7]`` burst outside load, ``[8]`` packet time-out
   * - 0x0004
     - ``SLOT_VALID``
     - R
     - ``[8:0]`` slots, ``[17:16]`` mode-info regions
   * - 0x0005
     - ``SLOT_LOADING``
     - R
     - Same layout, set from the grant until the load completes or is cancelled
   * - 0x0006
     - ``SLOT_IN_USE``
     - R
     - Same layout, set while the running frame references it
   * - 0x0008
     - ``FRAME_SIZE``
     - R/W
     - Width minus 1 ``[10:0]``, height minus 1 ``[26:16]``, in luma samples
   * - 0x0009
     - ``FRAME_SLOTS``
     - R/W
     - Physical slot of reference frame ``r`` (1 to 7) in bits ``[4r+3:4r]``
   * - 0x000A
     - ``FRAME_INFO``
     - R/W
     - Mode-info region ``[0]``, sample bit depth ``[8]`` (0 for 10 bits, 1 for 12 bits). The frame takes both when its start is accepted and keeps them until it ends
   * - 0x000B
     - ``FRAME_RECORDS``
     - R/W
     - Number of records in the stream
   * - 0x000C
     - ``FRAME_NUMBER``
     - R
     - Number of the running or last frame
   * - 0x000D
     - ``FRAME_START``
     - W
     - Writing any value starts the frame with the given number ``[15:0]``
   * - 0x0010
     - ``TRACE_TRIGGER``
     - R/W
     - Event type ``[3:0]``, lane ``[5:4]`` (3 is either), block index ``[31:8]``
   * - 0x0011
     - ``TRACE_CONTROL``
     - R/W
     - Events kept after the trigger ``[11:0]``
   * - 0x0013
     - ``LINK_TIMEOUT``
     - R/W
     - Packet time-out in host clock cycles ``[23:0]``, reset value 10,000,000 (100 ms). 0 disables the time-out
   * - 0x0014
     - ``DROPPED_BURSTS``
     - R/W1C
     - Bursts dropped because they lay outside the granted load's target ``[15:0]``, saturating at 0xFFFF. Writing a 1 clears the bit
   * - 0x1000 to 0x1303
     - ``WARP_FILTER``
     - W
     - Row ``r`` (0 to 192), taps ``2k`` ``[15:0]`` and ``2k + 1`` ``[31:16]`` at ``0x1000 + 4r + k``
   * - 0x2000 to 0x217F
     - ``SUBPEL_FILTER``
     - W
     - Set ``f`` (0 to 5), phase ``q`` (0 to 15), taps ``2k``, ``2k + 1`` at ``0x2000 + 64f + 4q + k``
   * - 0x3000 to 0x303D
     - ``OBMC_MASK``
     - W
     - Mask value ``[6:0]``, 0 to 64. Overlap 2 at 0x3000, 4 at 0x3002, 8 at 0x3006, 16 at 0x300E, 32 at 0x301E

Taps are signed 16-bit containers. Subpel filter sets 0 to 3 are the AV1 regular, smooth, sharp and bilinear filters, sets 4 and 5 the 4-tap regular and smooth filters for blocks 4 samples or less in the filtered direction. The filter hardware keeps the low 9 bits of every tap. Sets 4 and 5 must have zero taps 0, 1, 6 and 7, and the positive and the negative taps of every row must each sum to no more than 1,023 in magnitude. OBMC mask values above 64 are not supported. Tables can be written only while no frame runs and the core is out of reset. A table write during a frame or while the core is held in reset is dropped and sets ``ERROR.bad_address``.

Frame start after a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After every core reset, whether it comes from ``CONTROL.core_reset``, ``ABORT``, link loss or power-on, the fetch engines clear their tile caches. ``STATUS.core_ready`` (bit 9) reads 0 from the reset until this start-up has ended, and 1 from then until the next core reset. The start-up takes 1,024 unfrozen core cycles after the core reset ends, or 2,048 after an odd number of frame starts since power-on, because the engines then take the start toggle that they find set as one more frame start. The core and the sequencer add a few cycles, and the top-level testbench measures 2,053.

A ``FRAME_START`` that arrives while the bit is 0 is not rejected, and you can send it directly behind the write that clears ``CONTROL.core_reset``. A ``FRAME_START`` that arrives while ``CONTROL.core_reset`` is still set is rejected with ``ERROR.start_rejected``. A frame that ``ABORT`` or a core reset cuts counts as running until the bridge has sent its aborted ``EOF`` packets and ``CONTROL.core_reset`` is clear, so a start that you send after both packets have arrived and after the write that clears the bit is accepted. If the slot and region checks pass, ``STATUS.frame_running`` and ``SLOT_IN_USE`` are set at once, and the frame starts in the first control cycle in which the core reset has ended and the sequencer sees the bit set. You therefore see the frame's first ``PRED`` packets at most about 41 µs later than after a start with the bit set. ``EOF`` word 2 and the trace stamps count from the frame start, so they do not include the wait. An ``ABORT``, a core reset by ``CONTROL.core_reset`` or a link loss during the wait takes effect only once the frame has started, so the frame still ends with an aborted ``EOF`` packet per lane, except after link loss. This holds for a ``CONTROL.core_reset`` that is set and cleared again within the wait as well.

Trace events
------------

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 0
     - ``[31:0]``
     - Core cycle since frame start, frozen cycles not counted
   * - 1
     - ``[31:28]``
     - Event: 1 block start, 2 block end, 3 estimator done, 4 miss issued, 5 miss returned, 6 stall on output
   * - 1
     - ``[27:26]``
     - Lane, or 2 for the front end
   * - 1
     - ``[23:0]``
     - Block index, counting every block record of the frame from 0 in decode order, intra records included

Recording starts when ``CONTROL.trace_arm`` rises, which also empties the buffer and clears ``STATUS.trace_triggered``. The trigger is an event that matches ``TRACE_TRIGGER`` or a rising ``trigger_in``, and recording stops ``TRACE_CONTROL`` events later or at a dump. Events that do not fit the buffer's input are replaced, one run at a time, by a loss event with code 15 and lane 3, whose word 0 is the cycle of the first lost event and whose block field is the number lost. A loss event never triggers. A dump sends the buffer oldest first in ``TRACE`` packets of at most 512 events, and the last packet of a dump always holds fewer than 512, so a dump of an exact multiple of 512 events ends with an empty packet, and an empty buffer gives one empty packet. ``REG_DATA`` and ``LOAD_ACK`` packets wait until the dump ends. A dump stops recording, and you must arm again to record again. A dump cut by link loss is dropped. A core reset empties the core half of the buffer without a loss event, so the events of up to the last eight cycles with events before the reset (four queued cycles and four staging slots) can be missing from a dump, together with a run of lost events not yet marked. ``STATUS.trace_triggered`` reads 0 in the control cycle after an arm, and ``TRACE_CONTROL`` must not change while armed. The lane field of a trace event is 0 or 1 for the lanes, 2 for the front end and the estimator, and 3 for a loss event.

Replay capture
--------------

A block trace can be replayed in simulation only with the memory responses and output stalls that produced it. The replay capture records both at the core boundary: the unfrozen core cycle in which each read return beat is presented on a channel's read port, and every change of a lane's ``out_ready``. Freezes need no record, because they do not appear in unfrozen-cycle time.

The capture runs on the free core clock with the control reset, so a core reset does not clear it. It writes two streams of 18-bit entries, each into its own queue of 1,024 entries (one DP16KD), and sends them to the host in ``CAPTURE`` packets.

.. list-table::
   :header-rows: 1

   * - Stream
     - Read returns
     - ``out_ready``
   * - 0
     - Channel A
     - Lane 0
   * - 1
     - Channel B
     - Lane 1

Operation
~~~~~~~~~

A rising ``CONTROL.capture_arm`` starts a capture at the next frame start. ``STATUS.capture_running`` reads 1 from the control cycle after the arm until the USB chip has taken the closing entries of both streams. A falling arm ends the capture with an ``END`` entry in each stream, after the records that the capture has already collected. A burst that is not complete when the arm falls is not written. A rising arm is ignored while a capture is still ending, so you must wait for ``STATUS.capture_running`` to read 0 before you arm again.

Time is counted in unfrozen core cycles since the frame start, exactly as the trace stamps count it. Cycle 0 is the first unfrozen cycle after the core sees the frame start, and an event that happens in a frozen cycle takes the number of the next unfrozen cycle. Each stream keeps an anchor, the cycle of its previous timed record, and a frame start sets the anchor to 0. A timed record holds the number of cycles from the anchor to its own cycle, and its cycle then becomes the anchor.

A record is written when it is complete, so a burst is written after its last beat. An ``out_ready`` change or an event inside a burst is therefore written before the burst, whose cycle then lies before the anchor. A ``STAMP`` is written before any timed record whose delta is negative or above 65,535, and always before ``ABORT``, ``CORE_RESET`` and ``FLUSH``.

Entries
~~~~~~~

.. list-table:: Capture entry (18 bits)
   :header-rows: 1

   * - Type ``[17:16]``
     - Entry
     - Value ``[15:0]``
   * - 0
     - ``BURST``
     - Cycles from the anchor to the cycle in which the burst's beat 0 is presented (``rd_ret_valid`` in an unfrozen cycle). Unless a ``FLAGS`` entry comes before it, beats 1 to 3 follow on consecutive unfrozen cycles and no beat has an error
   * - 1
     - ``READY``
     - Cycles from the anchor to the first unfrozen cycle in which the lane's ``out_ready`` differs from its value in the previous unfrozen cycle. The new value is the inverse of the old one
   * - 2
     - ``DATA``
     - A follower word of the entry before it
   * - 3
     - ``EVENT``
     - Code ``[15:12]`` and argument ``[11:0]``, in the table below

.. list-table:: Event codes
   :header-rows: 1

   * - Code
     - Event
     - Argument and followers
   * - 0
     - ``FRAME_START``
     - ``[0]`` the lane's ``out_ready`` in cycle 0, ``[11:4]`` frame number ``[7:0]``. The anchor becomes 0
   * - 1
     - ``FLAGS``
     - Applies to the ``BURST`` that follows. ``[0]`` error, set when any beat of the burst has ``rd_ret_error``. ``[1]`` gap, set when the beats are not on consecutive unfrozen cycles. After a burst with the gap flag, 3 ``DATA`` entries give the cycles from each beat to the next, for beats 1 to 3
   * - 2
     - ``STAMP``
     - Two ``DATA`` entries follow with the low and the high 16 bits of a cycle, which becomes the anchor. The next timed record counts from it
   * - 3
     - ``ABORT``
     - Timed, argument 0. The first cycle in which the core is in reset because of an ``ABORT`` packet. The stream then waits for the next ``FRAME_START``
   * - 4
     - ``CORE_RESET``
     - Timed, argument 0. The first cycle in which the core is in reset for any other cause. The stream then waits for the next ``FRAME_START``
   * - 5
     - ``FLUSH``
     - Timed, argument 0. The first cycle in which the stream's channel retires its outstanding reads after a channel reset. Retired words appear in bursts with the error flag
   * - 6
     - ``LINK_LOST``
     - Argument 0. The capture was cut by link loss and has ended
   * - 7
     - ``END``
     - Argument 0. The capture was ended by a falling arm
   * - 8 to 15
     -
     - Reserved

``ABORT``, ``CORE_RESET`` and ``FLUSH`` always follow a ``STAMP`` and hold no delta, so their cycle is the stamp. A frame's timed records are written in the order in which they complete. To list them in cycle order you must sort them.

Packets
~~~~~~~

A ``CAPTURE`` packet carries entries of one stream, and its source field ``[27:26]`` names the stream. The capture builds a packet only from entries already in the queue, at most 256, so the bridge never waits for capture words and the length in the header is always met. The two streams take turns at packet boundaries. Entries of one stream arrive in the order in which they were written.

``CAPTURE`` packets interleave with every other packet type at packet boundaries, including ``TRACE`` packets during a dump. At every packet boundary the bridge sends a ready ``CAPTURE`` packet before the packet of any other source, and the other sources keep their turns among themselves. No other order is kept between them. The ``END`` entries of a capture can arrive before or after the ``EOF`` packets of its last frame. During the output flush of a core reset the bridge holds back lane packets but keeps sending ``CAPTURE`` packets.

Freeze and overflow
~~~~~~~~~~~~~~~~~~~

The core freezes in whole control cycles while either capture queue holds more than 384 entries, with the same exception as for the output FIFOs: no freeze is started or kept while the bridge waits for a lane's words. A queue drains while the core is frozen, and the entries that the capture has already collected are still written, so a queue can pass 384 by a few tens of entries. While the bridge waits for a lane's words, nothing bounds the queue but the length of that lane's packet, because the next packet boundary sends the capture first. The longest packet, the luma of a 64x64 block, holds the bridge for about 2,051 core cycles, in which a channel returns at most 513 bursts at one every four cycles. The 640 entries above the mark hold those 513 burst records and 127 others (``READY`` records of the lane, events and the entries written after a freeze takes effect).

``ERROR.capture_overflow`` is set when a record is lost. The freeze is meant to prevent this, but it does not bound the records that wait inside the capture. Each stream holds 17 finished bursts, which is enough for every burst that can complete while the records before it are written, as long as the lane's ``out_ready`` changes fewer than 40 times in 68 core cycles. A record is lost when it cannot be held while earlier records wait for queue space:

* a burst completes while 17 earlier bursts of the stream still wait,
* a fifth ``out_ready`` change waits in a stream,
* a second ``ABORT``, ``CORE_RESET`` or ``FLUSH`` waits in a stream,
* two beats of one burst are more than 65,535 cycles apart,
* records of a frame still wait when the next frame starts.

Resets and link loss
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect on a capture
   * - Power-on and control
     - The capture, its queues and ``CONTROL.capture_arm`` are cleared
   * - Core, by ``CONTROL.core_reset`` or an ``ABORT`` packet
     - The capture continues. Both streams get ``CORE_RESET`` or ``ABORT`` and record nothing more until the next frame start. A burst in flight is not written
   * - SDRAM channel
     - The capture continues. The channel's stream gets ``FLUSH``, and the retired reads appear as bursts with the error flag
   * - Host, on link loss
     - The capture ends. Every entry not yet sent is discarded, the packet that the loss cut is dropped with the bridge's FIFO, and each stream whose closing entry has not been sent queues one ``LINK_LOST`` entry when the link is back. ``CONTROL.capture_arm`` is cleared

An entry counts as sent once the USB chip has taken its word. The bridge counts the capture words that the chip takes, and the capture compares that count with the words that it has handed over. A link loss before an ``END`` entry was sent discards it, wherever it waits (in the capture's queue, in the bridge's capture FIFO or in the bridge's output path), and its stream gets ``LINK_LOST`` instead. A stream whose ``END`` entry was sent before the loss gets nothing more. Every capture therefore ends with exactly one closing entry per stream. The ``LINK_LOST`` packets are usually sent before the answer to your first request after reconnection, so a host that drops words until that answer can miss them. ``ERROR.link_lost`` tells you of the loss in either case.

Core boundary
-------------

The core is everything clocked by the core clock. The testbench's wrapper-equivalence test drives the core boundary directly. Every unit in the core takes ``clk``, ``ce`` and ``rst_n``. State changes only in cycles with ``ce`` high. In the FPGA build ``clk`` is the core clock and ``ce`` is the core run enable. In the ASIC build ``clk`` is the core clock through a clock gate and ``ce`` is tied high. Control-domain units follow the same rule with the control enable. ``rst_n`` is asserted asynchronously and released synchronously to ``clk``.

The core's ``core_ready`` output is low from a core reset until every core unit has finished its start-up after that reset, and high from then until the next reset. The fetch engines' cache sweeps set its time, and the one-cycle reset flags of the front end, its return queues, the estimator, the filter lanes, the OBMC blenders and the packers are included. The control domain reads it as a level, which is held for far more than the two core cycles that a core signal read by control needs. The sequencer toggles ``frame_start_toggle`` only while ``core_ready`` is high, so the core is idle and ready at every frame start and the time between reset and frame start never changes the block trace.

.. list-table:: Read port, one per channel (core side of the request and return FIFOs)
   :header-rows: 1

   * - Signal
     - Dir
     - Width
     - Meaning
   * - ``rd_req_valid``, ``rd_req_ready``
     - out, in
     - 1
     - Request handshake
   * - ``rd_req_addr``
     - out
     - 20
     - Burst address, channel word address ``[22:3]``
   * - ``rd_req_tag``
     - out
     - 8
     - Requester ``[7:6]`` (0 lane 0, 1 lane 1, 2 front end), requester's own tag ``[5:0]``
   * - ``rd_ret_valid``
     - in
     - 1
     - A return beat is presented and taken in the same cycle
   * - ``rd_ret_data``
     - in
     - 64
     - Beat ``k`` (0 to 3) of the burst, word ``2k`` in ``[31:0]`` and word ``2k + 1`` in ``[63:32]``
   * - ``rd_ret_tag``, ``rd_ret_last``, ``rd_ret_error``
     - in
     - 8, 1, 1
     - Tag of the request, last beat of the burst, and retired by a flush (data is zero)

Returns on one channel come back in request order, four beats a burst. The return crossing presents a burst only when all four of its beats have crossed, so the beats of a burst arrive on consecutive unfrozen cycles except after a channel flush. A requester never refuses a return beat, so it reserves space before it issues the request.

.. list-table:: Output stream, one per lane
   :header-rows: 1

   * - Signal
     - Dir
     - Width
     - Meaning
   * - ``out_valid``, ``out_ready``
     - out, in
     - 1
     - Handshake
   * - ``out_data``
     - out
     - 32
     - Packet word, header first
   * - ``out_last``
     - out
     - 1
     - Last word of the packet

.. list-table:: Write queue entry, host to each channel (34 bits)
   :header-rows: 1

   * - Bits ``[33:32]``
     - Entry
     - Bits ``[31:0]``
   * - 0
     - Burst address
     - Channel word address ``[22:0]``, burst aligned, load number ``[31:24]``. The controller does not use the load number
   * - 1
     - Data
     - Next word of the burst, 8 follow each address
   * - 2
     - Fence
     - Load number ``[7:0]``, kind ``[8]``, index ``[15:12]``

Collisions
----------

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - ``LOAD_BEGIN`` for a slot or region that the running frame references
     - Refused with result 0x01. The ``MEM_WRITE`` packets that follow are dropped and counted in ``ERROR.write_without_claim`` until the next granted ``LOAD_BEGIN``
   * - ``FRAME_START`` referencing a slot or region that is loading or not valid
     - Start rejected, ``ERROR.start_rejected`` set, no ``EOF`` packets
   * - ``LOAD_BEGIN`` and ``FRAME_START`` for the same slot, in either order
     - The one that reaches the control domain first wins. They travel in one packet stream, so the host's order is kept
   * - Table write while a frame runs or while the core is held in reset
     - Dropped, ``ERROR.bad_address`` set
   * - Both lanes miss on the same tile
     - Each lane fetches its own copy. The caches are private and read-only, so the order is free
   * - A fence and a read on one channel
     - Reads are not ordered against fences. Slot rules keep a frame from reading a slot that is being written
   * - Start of a channel reset while a load holds the claim, or after its ``LOAD_END`` while its fences are pending
     - Every open load is cancelled. Its slot or region becomes invalid, its fences never validate it, and ``LOAD_ACK`` 0x11 is sent. The write of the ``CONTROL`` bit starts the reset. The load's later bursts and its fences are dropped on both channels without an error bit, and the packet stream keeps moving
   * - ``LOAD_BEGIN`` while a channel is held in reset
     - Refused with result 0x04 while ``CONTROL.channel_a_reset`` or ``channel_b_reset`` is set. The ``MEM_WRITE`` packets that follow are dropped and counted in ``ERROR.write_without_claim`` until the next granted ``LOAD_BEGIN``. A ``LOAD_BEGIN`` right behind the write that clears the bit is granted
   * - ``MEM_WRITE`` or ``LOAD_END`` while a channel's controller initialises (about 200 µs after power-on, under 1 µs after a channel reset ends)
     - The channel's write queue fills, and the bridge waits for room before it reads the next host word. The wait ends by itself when the initialisation ends, and the load completes. The bridge never waits on the write queue of a channel whose reset bit is set, and drops that channel's entries instead
   * - Host reset (link loss or packet time-out) while a load holds the claim or its fences are pending
     - Every open load is cancelled without a ``LOAD_ACK``, because the link is down. The slot or region stays invalid until a new load completes
   * - Core reset or ``ABORT`` while a load holds the claim or its fences are pending
     - The load is kept and completes with ``LOAD_ACK`` 0x10, because loads never pass through the core
   * - A fence of a cancelled or refused load arrives while a later load of the same target is open
     - The fence does not count, because it carries the earlier load number. The later load becomes valid only on its own two fences
   * - ``MEM_WRITE`` burst outside the granted slot or region
     - The burst is dropped and counted in ``DROPPED_BURSTS``, ``ERROR.burst_outside_load`` is set, and the load's ``LOAD_ACK`` at its ``LOAD_END`` is 0x12. The bursts inside the target are written, but the target stays invalid
   * - ``LOAD_BEGIN`` while another load holds the claim
     - Refused with result 0x02. The held load keeps its claim until its own ``LOAD_END``
   * - ``FRAME_START`` while ``STATUS.core_ready`` is 0, after a core reset
     - Accepted, not rejected, also while the core reset is still ending. The frame starts when the core is ready
   * - ``FRAME_START`` while ``CONTROL.core_reset`` is set
     - Start rejected, ``ERROR.start_rejected`` set, no ``EOF`` packets
   * - ``ABORT``, ``CONTROL.core_reset`` or link loss while an accepted start waits for the core
     - Takes effect once the frame has started, also when ``CONTROL.core_reset`` is set and cleared again within the wait. Each lane then sends an aborted ``EOF``, except after link loss
   * - Core reset while a frame runs
     - Cut packets are padded, then each lane sends an aborted ``EOF``. Slot states and tables are kept
   * - Host link lost while a frame runs
     - The frame is aborted, the core is reset and the subsystem waits for the next ``FRAME_START``. Slots stay valid. No ``EOF`` is sent for the cut frame, because the link is down. On reconnection you must send ``SYNC`` and drop device words until the first packet header that answers one of your own requests
   * - ``CONTROL.capture_arm`` falls in the cycle in which the core sees a frame start
     - The fall wins. Both streams end with ``END`` and the frame is not recorded
   * - Link loss in the cycle in which ``CONTROL.capture_arm`` falls
     - The link loss wins, and each stream ends with ``LINK_LOST`` only
   * - ``CONTROL.capture_arm`` rises while a capture is ending
     - Ignored. No capture starts until the arm falls and rises again
   * - Host words wait in the chip while a lane's output FIFO holds 512 words or more
     - Device words go first. Host words are taken only while the chip refuses device words, or while the packet in flight waits for a lane's words
   * - An output FIFO passes 1,008 words while the bridge waits for a lane's words
     - The core is not frozen until the wait ends. A lane whose FIFO is full sees ``out_ready`` low, and the capture records the change
   * - A capture queue passes its mark of 384 entries while the bridge waits for a lane's words
     - The core is not frozen until the wait ends, and the queue keeps filling. The other 640 entries hold at least 128 bursts of any kind, and 640 bursts without gaps or errors
   * - Host restart with ``usb_clk`` running, inside a packet or while a load holds the claim
     - The words of the new session are taken as the rest of the old packet until no word has arrived for ``LINK_TIMEOUT`` host clock cycles. The bridge is then reset as on link loss, with ``ERROR.packet_timeout`` and ``ERROR.link_lost`` set. After a restart you must therefore send nothing for ``LINK_TIMEOUT`` host clock cycles plus 10 µs, and then reconnect as after a link loss. A load must not pause for longer than ``LINK_TIMEOUT`` between its packets
