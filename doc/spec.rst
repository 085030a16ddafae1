Specification
=============

The subsystem is the warped-motion and OBMC inter predictor of an AV1 decoder, built as ASIC-style SystemVerilog and prototyped on one LFE5U-85F-8BG381 (speed grade 8). It takes reference frames and block records that a host has written into two SDR SDRAM channels, predicts every inter block of a 1920x1080 4:2:0 frame, and streams the predicted samples back to the host. A bit-exact C++ model predicts the same samples from the same inputs. The target is the worst-case stream defined below at 15 frames per second with 10-bit samples. The filter and blend lanes later widen to 12 bits.

Everything that is seen at the pins, host packets, registers, external memory and the core boundary is fixed in the interface document. This page explains how the units behave behind it, derives the sizes and budgets, and sets the rules that the RTL, the model and the testbench must keep. Where a rule here and the interface document disagree, the interface document wins and the difference is a fault to be reported.

Units
-----

Superblocks of 64x64 luma samples go to the two lanes alternately in decode order. Each lane predicts all three planes of its superblocks, so the block order and the output stream of each lane depend on the block records alone.

.. list-table::
   :header-rows: 1

   * - Unit
     - Count
     - EBR
     - MULT18X18D
     - Function
   * - Mode-info front end
     - 1
     - 6
     - 0
     - Reads the block records, keeps the above and left vector line buffers, selects the warp samples and the OBMC neighbours, sends models to the estimator and jobs to the lanes
   * - Warp-model estimator
     - 1
     - 0
     - 8
     - Least squares over up to eight samples, normalize and divide, shear check, fallback to translation
   * - Fetch engine and tile cache
     - 2
     - 24
     - 0
     - Turns each job into 8x8 units with their reference windows, looks the tiles up in the lane's cache and sends misses to either channel
   * - Filter lane
     - 2
     - 10
     - 40
     - Five 8-tap filter units (three horizontal, two vertical) with per-pixel coefficient rows for warp
   * - OBMC buffers and blender
     - 2
     - 18
     - 4
     - Holds the block's own prediction and its neighbour predictions in banked buffers and blends above, then left
   * - SDRAM controller and speed bridge
     - 2
     - 4
     - 0
     - One per channel. Arbitration, refresh, dual-clock FIFOs to the core and the host
   * - Prediction packer
     - 2
     - 4
     - 0
     - One per lane. Packs the samples of each block and plane into a ``PRED`` packet
   * - Host bridge, register bus, loader
     - 1
     - 8
     - 0
     - Packet protocol, register access, memory writes with claims and fences, table loads, link-loss detection
   * - Wrappers, clocks, resets, trace
     - 1
     - 24
     - 0
     - PLL, reset sequencing, host-clock watchdog, trace buffer and trigger

The EBR column is the first plan. The tile cache, the front end's job stores and return queues and the output FIFOs have since grown, and `EBR budget`_ gives the measured count. The multipliers total 96 of 156. The LUT figures of the requirements (50,100 in all) are estimates, and ``make synth`` of the whole image at 39d3ec4 gives 40,243 LUT4.

The estimator is shared by both lanes and runs ahead of them, fed by the front end. A block whose model fails the shear check is predicted by translation with its own vector, and the lane counts it in word 3 of its ``EOF`` packet.

Filter taps, warp filter rows and OBMC masks are RAM tables that the host writes over the register bus, in the shapes of the AV1 tables. The model and the tests use tables that the project generates in the same shapes. The estimator's reciprocal table is fixed by its formula and is not loadable.

Scope is single-reference inter blocks with SIMPLE, OBMC and LOCALWARP motion. An intra block is an unavailable neighbour and produces no output. Compound prediction, global motion, scaled references, intra block copy and 128x128 superblocks are out of scope.

Frame sequence
--------------

You drive the subsystem from the host in this order.

1. Write the tables through ``WARP_FILTER``, ``SUBPEL_FILTER`` and ``OBMC_MASK``, then set ``CONTROL.tables_done``. Tables can be written only while no frame runs and the core is out of reset. The lanes merge each table word in registers that a core reset clears, so a write in either state is dropped and sets ``ERROR.bad_address``.
2. Load each new reference frame into a physical slot and the frame's block records into a mode-info region. Every load is one ``LOAD_BEGIN``, its ``MEM_WRITE`` packets and one ``LOAD_END``. The host software lays out the tiles with the model's packing function.
3. Wait for ``LOAD_ACK`` 0x10 of each load, then send ``FRAME_START`` with the descriptor (size, physical slot of each reference, mode-info region, bit depth, record count, frame number).
4. Read the ``PRED`` packets of both lanes. The frame is complete when each lane has sent its ``EOF`` packet.

The next reference can load while a frame runs, because nine physical slots hold the eight AV1 reference slots. A frame references at most seven distinct slots, the eighth holds a frame that the next one needs, and the ninth is free to load. The same holds for the two mode-info regions.

Load claims
~~~~~~~~~~~

A load must claim its slot or region (its target) before its first write. The host bridge passes ``LOAD_BEGIN`` to the control domain and reads no further packet until the answer is back. The sequencer grants the claim (``LOAD_ACK`` 0x00) only when no other claim is held, the target is not still loading, the running or starting frame does not reference it, and no channel reset bit is set. A granted claim clears the target's valid bit, sets ``SLOT_LOADING`` and gives the load the next load number, which the grant carries and the control domain records for the target. A refused claim (0x01 to 0x04) leaves the target as it was. The bridge then drops the ``MEM_WRITE`` packets that follow and sets ``ERROR.write_without_claim`` until the next granted ``LOAD_BEGIN``. A refused load therefore never writes a word, and a frame that runs on the target is never disturbed.

The claim is held from ``LOAD_BEGIN`` to ``LOAD_END``. ``LOAD_END`` queues one fence entry with the load number, kind and index into each channel's write queue, behind the load's last burst, and releases the claim, so the next load can begin while the fences travel. The bridge also stamps each burst address entry with the load number. Each controller reports a fence to the control domain when every entry before it has been written to the SDRAM. A fence counts only if its target is loading and its load number is the target's recorded number. When the load has ended and both fences have counted, the target becomes valid and ``LOAD_ACK`` 0x10 is sent. The host's packets carry no tag, and header bits ``[23:16]`` of ``LOAD_BEGIN`` and ``LOAD_END`` are ignored.

The bridge checks every burst of a granted load against the rows of its target in the external memory map: rows ``1530 * s`` to ``1530 * s + 1529`` of slot ``s``, and rows ``13770 + 1300 * m`` to ``13770 + 1300 * m + 1299`` of mode-info region ``m``, in either channel. It drops a burst outside them, counts it in ``DROPPED_BURSTS`` and sets ``ERROR.burst_outside_load``. The load's ``LOAD_END`` then tells the control domain that a burst was dropped, and the control domain refuses the load with ``LOAD_ACK`` 0x12 at once. The target stays invalid, and its fences never count. The range is taken from the two registers that the grant sets, so the compare on the burst path is 14 bits wide.

Fences and channel resets
~~~~~~~~~~~~~~~~~~~~~~~~~

The start of a channel reset flushes that channel's write queue, so it cancels every open load, that is every loading target. The target stays invalid, ``STATUS.reload_needed`` is set and ``LOAD_ACK`` 0x11 is sent. The bridge drops the cancelled load's later bursts and fences on both channels. A ``LOAD_BEGIN`` while a channel reset bit is set is refused with 0x04, so no load is granted into a held channel, and the bridge drops every write queue entry of a held channel instead of waiting for its queue. A host reset, after a link loss or a packet time-out, cancels every open load without ``LOAD_ACK``, because the host reset flushes both write queues and the link is down. A core reset or an ``ABORT`` cancels no load, because loads never pass through the core. The fences of a cancelled or refused load never count, because they carry a load number that is no longer the target's. Only a later load of the target can make it valid again.

Writes of a cancelled load that are still queued are harmless. They reach the SDRAM in queue order before any write of a later load, and the target is invalid until that later load completes.

Load numbers
~~~~~~~~~~~~

The control domain numbers the granted loads with an 8-bit counter, which only the power-on reset clears. A number must not come round again while a fence that carries it can still reach the control domain, or that fence would count for the later load.

A fence passes through four places on its way: the parser's output register (1 entry), the channel's write queue (32 entries), the handshake that carries the fence completion (1) and the fence register on the control side (1), 35 entries per channel. Loads are granted one at a time. A granted load ends either with its ``LOAD_END``, which queues its fences behind those of every earlier load, or with a host reset, which flushes both write queues. While a fence waits in the register or the write queue, each later load that ends puts one more fence behind it in the same channel, and the parser stops when the 33 places are full, so at most 32 later loads end and one more is granted before the fence leaves the queue. The handshake and the control-side register take a few control cycles, in which at most one more ``LOAD_BEGIN`` can cross to the control domain. After a host reset the link stays down for at least 16 control cycles, longer than any fence needs to leave the handshake. A fence in flight therefore carries one of the 36 most recent numbers, and 256 numbers leave a margin of seven times.

The protocol model checks the same rule at its own size, two-entry write queues and one fence register per channel, where three numbers are enough and two fail (see `Protocol models`_).

Frame start and end
~~~~~~~~~~~~~~~~~~~

The sequencer starts a frame only when every slot that the descriptor references and the mode-info region are valid and not loading. Otherwise it sets ``ERROR.start_rejected`` and sends no ``EOF``. A ``LOAD_BEGIN`` and a ``FRAME_START`` for the same slot are served in the order in which they reach the control domain, which is the host's order because they travel in one packet stream.

At the start the sequencer sets ``SLOT_IN_USE`` for the referenced slots and the region and toggles the frame start to the core. Each fetch engine then invalidates its cache when it is idle.

The toggle goes out only while the core reports ``core_ready``. After a core reset the fetch engines sweep their caches for 1,024 or 2,048 cycles, and a frame that started during the sweeps would have its first misses later by the time left, which neither the block trace nor a replay capture records. A start accepted before ``core_ready`` is therefore held, with ``STATUS.frame_running`` and ``SLOT_IN_USE`` already set, also when it arrives while a core reset sequence is still ending. The core reset sequence does not begin while a start is held, so an aborted frame still sends its ``EOF`` packets. Because the core is idle from ``core_ready`` to the toggle, the length of the wait does not change the block trace. The interface document gives what the host sees. The sequencer clears ``SLOT_IN_USE`` when both lanes have sent ``EOF``, or when a core reset holds the core in reset and its flush is done. A lane's ``EOF`` follows its last unit, and every read of the lane has returned by then, because each unit waits for its tiles. A channel issues no read from the first cycle of a core reset. Reads are not ordered against fences in a channel, so this is what keeps a granted claim from overtaking a read of the same slot.

AV1 arithmetic
--------------

The model and the RTL follow the AV1 Bitstream and Decoding Process Specification bit for bit, except for the deviations listed at the end of this section. The constants below are the AV1 values.

.. list-table::
   :header-rows: 1

   * - Constant
     - Value
   * - ``WARPEDMODEL_PREC_BITS``
     - 16
   * - ``WARPEDMODEL_TRANS_CLAMP``
     - 2\ :sup:`23`
   * - ``WARPEDMODEL_NONDIAGAFFINE_CLAMP``
     - 2\ :sup:`13`
   * - ``WARP_PARAM_REDUCE_BITS``
     - 6
   * - ``WARPEDDIFF_PREC_BITS``
     - 10
   * - ``WARPEDPIXEL_PREC_SHIFTS``
     - 64
   * - ``LS_MV_MAX``
     - 256
   * - ``LEAST_SQUARES_SAMPLES_MAX``
     - 8
   * - ``DIV_LUT_BITS``, ``DIV_LUT_PREC_BITS``, ``DIV_LUT_NUM``
     - 8, 14, 257

Positions below are in luma 4x4 units (``MiRow``, ``MiCol``), vectors in 1/8 luma sample, and ``Round2`` rounds half up with an arithmetic shift.

Warp samples
~~~~~~~~~~~~

The front end selects up to eight samples for a LOCALWARP block as in the AV1 Bitstream and Decoding Process Specification, section 7.10.4 (find warp samples process, with its add sample process in 7.10.4.2). It scans the above row, then the left column, then the top-left and the top-right neighbour.

* If the above neighbour at ``(MiRow - 1, MiCol)`` is at least as wide as the block, it gives one sample. If it starts left of the block the top-left scan is dropped, and if it ends right of the block the top-right scan is dropped. Otherwise every neighbour along the above edge gives a sample, stepping by each neighbour's width, up to the block width or the frame's last column.
* The left column is scanned the same way with heights, and a tall left neighbour that starts above the block also drops the top-left scan.
* The top-right sample is taken only when the block's larger side is at most 64 samples (16 units) and the record's top-right bit is set.

A neighbour gives a sample only when it lies inside the current tile (the bounds in the superblock header), has been decoded, is an inter block and uses the same single reference frame. The sample is the neighbour's centre, ``(8 * midY, 8 * midX)``, and that centre moved by the neighbour's vector. Here ``midY = 4 * candRow + 2 * candH4 - 1`` for the neighbour's top row ``candRow`` and height ``candH4`` in 4x4 units, and likewise for ``midX``.

Trimming keeps the samples whose vector is close to the block's own. A sample is valid when the sum of the absolute row and column differences of the two vectors is at most ``Clip3(16, 112, Max(bw, bh))``, with the block width and height in luma samples. At most eight neighbours are scanned. The first scanned neighbour is kept in slot 0 even when it is not valid, and a later invalid one is dropped. If no sample is valid but one was scanned, the block uses that first one alone (``NumSamples = 1``).

Least squares
~~~~~~~~~~~~~

The estimator fits the affine model of the AV1 Bitstream and Decoding Process Specification, section 7.11.3.8. For each sample it forms the offsets of the sample centre ``(sy, sx)`` and of its moved centre ``(dy, dx)`` from the block centre and the moved block centre. A sample is used only if ``|sx - dx| < 256`` and ``|sy - dy| < 256``. With ``P(a, b) = ((a * b) >> 2) + a + b`` the used samples add up as follows.

.. list-table::
   :header-rows: 1

   * - Sum
     - Term added per sample
   * - ``A[0][0]``
     - ``P(sx, sx) + 8``
   * - ``A[0][1]``
     - ``P(sx, sy) + 4``
   * - ``A[1][1]``
     - ``P(sy, sy) + 8``
   * - ``Bx[0]``, ``Bx[1]``
     - ``P(sx, dx) + 8``, ``P(sy, dx) + 4``
   * - ``By[0]``, ``By[1]``
     - ``P(sx, dy) + 4``, ``P(sy, dy) + 8``

The determinant is ``det = A[0][0] * A[1][1] - A[0][1]^2``. A zero determinant makes the model invalid. Otherwise the divisor of ``det`` is resolved (next section), ``divShift`` is reduced by 16, and a negative ``divShift`` is folded into ``divFactor`` as a left shift. The four affine parameters are ``Round2Signed(v * divFactor, divShift)`` of these numerators.

.. list-table::
   :header-rows: 1

   * - Parameter
     - Numerator ``v``
     - Clamp
   * - ``params[2]``
     - ``A[1][1] * Bx[0] - A[0][1] * Bx[1]``
     - 65,536 ± 8,191
   * - ``params[3]``
     - ``A[0][0] * Bx[1] - A[0][1] * Bx[0]``
     - ± 8,191
   * - ``params[4]``
     - ``A[1][1] * By[0] - A[0][1] * By[1]``
     - ± 8,191
   * - ``params[5]``
     - ``A[0][0] * By[1] - A[0][1] * By[0]``
     - 65,536 ± 8,191

The translation terms follow from the block's vector and centre, ``params[0] = mvCol * 2^13 - (midX * (params[2] - 2^16) + midY * params[3])`` and ``params[1] = mvRow * 2^13 - (midX * params[4] + midY * (params[5] - 2^16))``, each clamped to ``[-2^23, 2^23 - 1]``.

Normalize and divide
~~~~~~~~~~~~~~~~~~~~

Division is a table lookup after normalization, as in the AV1 Bitstream and Decoding Process Specification, section 7.11.3.7. For a divisor ``d``, ``n = FloorLog2(|d|)`` and ``e = |d| - 2^n``. The table index is ``f = Round2(e, n - 8)`` when ``n > 8`` and ``e << (8 - n)`` otherwise. Then ``divShift = n + 14`` and ``divFactor`` is the table entry with the sign of ``d``.

The reciprocal table has 257 entries defined by ``DivLut[f] = round(2^22 / (256 + f))``. In integers this is ``(2^22 + ((256 + f) >> 1)) / (256 + f)`` with truncating division, which is exact because ``2^22 / (256 + f)`` is never a half. The first entries are 16384, 16320, 16257, 16194 and the last is 8192. The estimator and the setup shear step share the normalize logic. Only the estimator's determinant needs the 48-bit priority encoder, because the shear step divides by ``params[2]``, which is between 57,345 and 73,727.

Shear check and fallback
~~~~~~~~~~~~~~~~~~~~~~~~

The shear parameters follow the AV1 Bitstream and Decoding Process Specification, section 7.11.3.6.

* ``alpha0 = Clip3(-32768, 32767, params[2] - 2^16)`` and ``beta0 = Clip3(-32768, 32767, params[3])``.
* With the divisor of ``params[2]``, ``gamma0 = Clip3(-32768, 32767, Round2Signed((params[4] << 16) * divFactor, divShift))``.
* ``delta0 = Clip3(-32768, 32767, params[5] - Round2Signed(params[3] * params[4] * divFactor, divShift) - 2^16)``.
* Each of the four is rounded to a multiple of 64, ``Round2Signed(x, 6) << 6``.

The model is valid only if ``4 * |alpha| + 7 * |beta| < 2^16`` and ``4 * |gamma| + 4 * |delta| < 2^16``. A block whose model is invalid, whose determinant is zero, or whose plane block is smaller than 8x8 is predicted by translation with its own vector and filters (AV1 Bitstream and Decoding Process Specification, section 7.11.3.1). In 4:2:0 the chroma of an 8x8 or 16x8 LOCALWARP block is therefore always predicted by translation.

Block warp
~~~~~~~~~~

A warped plane block is predicted in 8x8 units, as in the AV1 Bitstream and Decoding Process Specification, section 7.11.3.5. For the unit at ``(i8, j8)`` of a plane block at ``(x, y)`` the source centre is ``srcX = (x + 8 * j8 + 4) << subX`` and ``srcY = (y + 8 * i8 + 4) << subY``. The model maps it to ``dstX = params[2] * srcX + params[3] * srcY + params[0]`` and ``dstY = params[4] * srcX + params[5] * srcY + params[1]``. After the shift by the subsampling, the integer parts ``ix4``, ``iy4`` (bits above 16) and the fractions ``sx4``, ``sy4`` (low 16 bits) are sent to the lane in ``unit_t``.

The horizontal pass filters 15 rows (``i1`` from -7 to 7) of 8 outputs (``i2`` from -4 to 3). Output ``(i1, i2)`` uses row ``Round2(sx4 + alpha * i2 + beta * i1, 10) + 64`` of the warp table and the reference samples at columns ``ix4 + i2 - 3`` to ``ix4 + i2 + 4`` of row ``iy4 + i1``. The unit's window is therefore 15x15 samples from ``(ix4 - 7, iy4 - 7)``. The vertical pass filters 8 rows of 8 outputs, each with row ``Round2(sy4 + gamma * i2 + delta * i1, 10) + 64`` of the table over 8 intermediate rows. Every pixel selects its own row, so each of the five filter units has its own read port on the warp table. The shear check keeps the row index within 0 to 192.

In 4:2:0 every warped plane block is 8, 16, 32 or 64 samples on a side, so every unit is a full 8x8.

Subpel filter
~~~~~~~~~~~~~

Translation follows the AV1 Bitstream and Decoding Process Specification, sections 7.11.3.3 and 7.11.3.4, without scaling. The position of the plane block's first sample is ``(x << 4) + ((2 * mvCol) >> subX)`` in 1/16 sample, and likewise for rows. Its integer part selects the window and its low 4 bits the filter phase, which is the same for every sample of the block. A ``w`` x ``h`` block reads a window of ``(w + 7)`` x ``(h + 7)`` samples starting 3 samples left of and above the integer position, so an 8x8 unit reads 15x15 and a 4x4 block 11x11.

The horizontal pass uses the filter ``interp_filter[1]`` and the vertical pass ``interp_filter[0]``. When the block is 4 samples or less in the filtered direction, EIGHTTAP and SHARP use set 4 and SMOOTH uses set 5 (the 4-tap filters), and BILINEAR stays set 3. A 4-tap row has zeros in taps 0, 1, 6 and 7.

The tap count of a set is fixed by its index. Sets 4 and 5 have 4 taps, and sets 0 to 3 and the warp filter have 8, whatever values the host loads, so a table load never changes which rows the core fetches. A filter unit ``h`` rows high takes ``h`` plus taps less one window rows, starting at the first row under a tap, which is window row 2 for a 4-tap set and row 0 otherwise. The fetch engine looks up, loads and sends those rows only, and the lane takes exactly that many after the unit's descriptor. Every row carries the window's 15 columns.

.. list-table::
   :header-rows: 1

   * - Unit height
     - Sets 0 to 3, warp
     - Sets 4 and 5
   * - 8
     - 15 rows from row 0
     - 11 rows from row 2
   * - 4
     - 11 rows from row 0
     - 7 rows from row 2
   * - 2
     - 9 rows from row 0
     - 5 rows from row 2

An 8-high unit with a 4-tap vertical set does not occur, because the fetch engine gives sets 4 and 5 only to plane blocks 4 samples high or less, but the rule holds for it too. BILINEAR takes the rows of an 8-tap set, although only its taps 3 and 4 are non-zero.

If you load set 4 or 5 with a non-zero tap 0, 1, 6 or 7, the vertical pass ignores that tap, because the rows under it are never fetched, while the horizontal pass applies all eight taps. The output then differs from the model, which applies every tap in both passes. The hardware does not check the tables.

OBMC
~~~~

An OBMC block is first predicted by translation and clipped to the sample range. The neighbour predictions are then blended over it, above first and left second, as in the AV1 Bitstream and Decoding Process Specification, sections 7.11.3.9 and 7.11.3.10.

.. list-table::
   :header-rows: 1

   * - Pass
     - Region of one neighbour
     - Mask index
     - Condition
   * - Above
     - ``Min(w, (4 * step) >> subX)`` wide, ``Min(h / 2, 32 >> subY)`` high, at the neighbour's column
     - Row ``i``
     - Above row inside the tile, and ``get_plane_residual_size(MiSize, plane)`` not below ``BLOCK_8X8`` in the AV1 block size order
   * - Left
     - ``Min(w / 2, 32 >> subX)`` wide, ``Min(h, (4 * step) >> subY)`` high, at the neighbour's row
     - Column ``j``
     - Left column inside the tile

The scan of the above row starts at ``MiCol`` and reads the neighbour at column ``x4 | 1``. It steps by ``step = Clip3(2, 16, neighbour width in 4x4 units)`` until it reaches the block's width or the frame's last column. Only inter neighbours are predicted, and at most ``Min(4, log2(bw / 4))`` of them per edge, which is one for an 8-wide block and four for a 64-wide one. An intra neighbour is stepped over and not counted. The left column is scanned the same way with rows and heights.

Each neighbour region is predicted by translation with the neighbour's own vector, reference and filters (never warped), clipped, and blended as ``Round2(m * current + (64 - m) * neighbour, 6)``. The mask ``m`` comes from the loaded OBMC table for the region's height (above) or width (left). The AV1 block size order places ``BLOCK_4X16`` and ``BLOCK_16X4`` above ``BLOCK_8X8``, so in 4:2:0 only the 4x4, 4x8 and 8x4 chroma blocks (of 8x8, 8x16 and 16x8 blocks) skip the above pass, and the 4x16 and 16x4 chroma of 8x32 and 32x8 blocks is blended from above. The left pass has no size condition, so the chroma of an 8x8 block gets a 2x4 left region and no above region.

Chroma of small blocks
~~~~~~~~~~~~~~~~~~~~~~

In 4:2:0 a block of ``w`` x ``h`` luma samples has a ``w / 2`` x ``h / 2`` chroma block, and the chroma window is clamped to the chroma plane. A block narrower or shorter than 8 luma samples has no chroma of its own. The chroma of its area (8 luma samples wide and high, or the block's own size where that is larger, so 8x16 for a 4x16 block) is carried by the last block of the area, the one at odd ``MiRow`` or ``MiCol``. It is predicted as in AV1 (AV1 Bitstream and Decoding Process Specification, section 7.11.3.1, the prediction loop with ``someUseIntra``, ``candRow`` and ``candCol``).

When every luma block that covers the area is inter, each of them predicts its own piece of the chroma block with its own vector, reference and filters. The pieces are translated, never warped or overlapped, and each is clipped before the packet is built.

.. list-table::
   :header-rows: 1

   * - Luma blocks of the area
     - Chroma block
     - Pieces, in raster order
   * - Four 4x4
     - 4x4
     - Four of 2x2
   * - Two 4x8
     - 4x4
     - Two of 2x4, side by side
   * - Two 8x4
     - 4x4
     - Two of 4x2, stacked
   * - Two 4x16
     - 4x8
     - Two of 2x8, side by side
   * - Two 16x4
     - 8x4
     - Two of 8x2, stacked

When one of the covering blocks is intra, the last block predicts the whole chroma block with its own vector, reference and filters. When the last block is itself intra, the area has no output.

The 4-tap rule of `Subpel filter`_ applies by the size of the piece in each direction, as AV1 applies it to each call of its block inter prediction. In 4:2:0 a piece is 4 samples or less in a direction exactly when its chroma block is, so the filter sets are those of the whole chroma block.

AV1 never signals OBMC or LOCALWARP below 8x8. A record that does is predicted as SIMPLE by both the model and the RTL: it has no overlap jobs, its chroma follows the rule above, and its luma is translated. A LOCALWARP record below 8x8 still sends its samples to the estimator, and a rejected model counts in word 3 of the lane's ``EOF``.

The front end keeps the reference, vector, filters and kind of the three block records before the current one. In any legal AV1 partition the earlier blocks of an area are exactly the records that come before its last block, so the front end takes them from there. A stream whose earlier blocks of an area are missing or out of order is not detected, and its chroma pieces then take the motion of whichever records came before.

Reference edges
~~~~~~~~~~~~~~~

Every reference position is clamped to the plane, columns to ``[0, lastX]`` and rows to ``[0, lastY]``, with ``lastX = ((width + subX) >> subX) - 1`` and ``lastY = ((height + subY) >> subY) - 1`` from ``FRAME_SIZE``. A 1080-row frame has chroma rows 0 to 539. All references of a frame have the frame's own size. Clamping happens before the tile lookup, so stored tiles beyond the frame are never read. Output blocks are predicted whole, even where they extend past the frame edge.

Rounding and widths
~~~~~~~~~~~~~~~~~~~

Single-reference prediction rounds the horizontal pass by ``InterRound0`` and the vertical pass by ``InterRound1``, then clips to the sample range (AV1 Bitstream and Decoding Process Specification, section 7.11.3.2). The filter lanes and OBMC blenders carry 12-bit samples and take the bit depth of each frame from ``FRAME_INFO[8]``, which selects the rounding and the clip range below. Samples of a 10-bit frame have their upper two bits zero in every container.

The widths below are those of a table whose rows sum to 128, with positive taps summing to at most 192 and negative taps to at least -64, which the project's generated tables keep. Taps themselves range from -128 to 128 and need 9 bits signed.

.. list-table::
   :header-rows: 1

   * - Quantity
     - 10 bits
     - 12 bits
   * - ``InterRound0``, ``InterRound1``
     - 3, 11
     - 5, 9
   * - Horizontal sum
     - -65,472 to 196,416 (18 bits signed)
     - -262,080 to 786,240 (21 bits signed)
   * - Intermediate after ``InterRound0``
     - -8,184 to 24,552
     - -8,190 to 24,570
   * - Intermediate width
     - 16 bits signed
     - 16 bits signed
   * - Vertical sum
     - -3,142,656 to 5,237,760
     - -3,144,960 to 5,241,600
   * - Vertical accumulator
     - 24 bits signed
     - 24 bits signed
   * - OBMC blend sum
     - at most 65,472 (17 bits)
     - at most 262,080 (18 bits)

The horizontal multiplier takes a 13-bit signed sample and a 9-bit signed tap. The vertical multiplier takes the signed intermediate and a 9-bit signed tap, so one MULT18X18D per tap is enough at 12 bits too. The increase of ``InterRound0`` from 3 to 5 is what keeps the intermediate in 16 bits at 12 bits. The filter lane keeps 18 bits of intermediate, which holds every table within the tap-sum limit of the interface document and still fits the 18-bit multiplier input. The blend multiplies a 7-bit mask by a 12-bit sample.

The bit depth travels with the other descriptor fields. The control domain copies ``FRAME_INFO[8]`` into ``frame_depth12`` when it accepts ``FRAME_START`` and holds it until the next accepted start, which comes only after both lanes have sent ``EOF`` or a core reset has ended the frame. The core passes it to both filter lanes, and no unit of a frame is in flight when it changes. Each filter unit of a lane then adds the rounding bias and shifts by ``InterRound0`` or ``InterRound1`` of that depth, and the clip takes 1,023 or 4,095 as its top. The vertical result keeps the width of the smaller ``InterRound1`` (9), 22 bits. The OBMC blenders take no bit depth, because they blend samples that the lane has already clipped, and the blend of two samples in range is in range and rounds alike at both depths. Neither the bit depth nor the sample values change a cycle, so a 10-bit frame through the 12-bit image gives the block trace and the samples of the 10-bit build.

The RTL width is ``yav1_pkg::SAMPLE_W``, 12 in the image. Defining ``YAV1_SAMPLE_W=10`` builds the same RTL at 10 bits, in which every frame is rounded and clipped at 10 bits. Only the growth measurement and the 10-bit unit testbenches use it.

Estimator widths
~~~~~~~~~~~~~~~~

The AV1 specification bounds each sum ``A`` and ``B`` to 23 bits signed. The determinant and the four numerators are then 47 bits signed, and the factor is at most 2\ :sup:`16` after folding a negative shift. Their products with the factor need 64 bits signed before the rounding shift. The eight multipliers of the estimator are time-shared over its 64-cycle interval, and the order of the partial products is set by the RTL.

Deviations from AV1
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Deviation
     - Effect
   * - Tables are loaded, not built in
     - Output follows the loaded tables. The reciprocal table is fixed
   * - No compound, global motion, scaling or intra block copy
     - Such blocks cannot be described in a record

Pipeline and cycle behaviour
----------------------------

The same RTL runs with FPGA wrappers and with behavioural ASIC wrappers, and given the same memory responses at the core boundary both must produce the same block trace, cycle for cycle. Timing closure must keep that trace. The rules are these.

* Every pipeline depth is fixed in the RTL and in the table below before timing work starts. Closure may restructure logic, duplicate registers and move placement, but must not add or remove a stage, change an arbitration order or change a handshake.
* State changes only in cycles with ``ce`` high, memories included. Control-domain units use the control enable, which is high every second core cycle.
* A RAM read returns its data exactly one cycle after the read, through ``yav1_ram_1r1w``. A read of the word written in the same cycle is undefined, and the RTL must never depend on it. The FPGA wrapper does not read the block in that cycle, so no DP16KD port reads a word that its other port writes at the same edge, and the netlist tests give such a read an unknown result.
* ``valid`` never depends combinationally on ``ready``, and no port has ``ready`` high while the logic behind it is in reset.
* A core signal that the control domain reads is held for at least two core cycles or crosses by handshake, so the control enable phase cannot change what is sampled.
* In a filter lane the coefficient row selected by a pixel reaches all eight multipliers of its unit in one stage. Row registers are duplicated per unit, which adds no cycle.

The SHA-256 digests of the golden block traces are committed in ``tests/cases/golden.txt`` and must stay identical through closure. ``make golden`` compares the short streams and sweep seeds in CI, and ``make golden-full`` compares one 1080p frame of every named stream. They were written last by ``make golden-update`` and ``make golden-update-full`` after the 64-bit read return, the lane rows and the sub-8x8 chroma pieces, which changed the cycle behaviour on purpose (run record "Golden digests regenerated at the integration"). A run whose trace has no digest fails the comparison as well. The core bench runs of ``make core-sweep`` also compare the traces of the two wrapper sets.

.. list-table::
   :header-rows: 1

   * - Unit
     - Depth from input to output, core cycles
     - Issue interval
   * - Read arbiter (``yav1_read_arbiter``)
     - 0 (combinational grant, returns routed without a register)
     - 1
   * - Mode-info front end, warp sample probe
     - 3 (read, register, evaluate)
     - 32.4 cycles per 8x8 warp block measured
   * - Front-end job store, one per lane
     - 128 entries (``JOB_ENTRIES``)
     - An estimator answer is written into its entry over 8 cycles
   * - Warp-model estimator
     - 47 (``LATENCY``)
     - 47 when the response is taken at once (64 required)
   * - Fetch engine walker
     - 3 per tile (address, tag read, decision)
     - 1 tile per cycle, 28 cycles per 5x5-tile unit with every tile present
   * - Filter unit of a lane
     - 5 (``FILTER_DEPTH``), output rows reserved among 4 (``OUT_DEPTH``)
     - See the unit rates below
   * - OBMC blender, one half-word beat
     - 4 (read, difference, multiply, write)
     - 1 beat per cycle. A held block leaves 5 cycles after its last row, an overlapped one 10 cycles after its last neighbour row
   * - Prediction packer
     - Trace events one cycle after the event
     - 1 word per cycle
   * - Trace buffer, core half
     - Group queue of 4 cycles with events
     - 1 event per core cycle into the staging slots, 2 per control cycle into the store
   * - Freeze decision
     - Taken on control edges only
     - Whole control cycles
   * - Dual-clock FIFO (``yav1_async_fifo``)
     - 1 source cycle plus 2 destination cycles
     - 1
   * - Read return crossing, each channel
     - The burst entry is written 1 sdram cycle after beat 3 and crosses like a FIFO entry. The return register adds 1 core cycle
     - 1 beat of two words per core cycle, the 4 beats of a burst on consecutive cycles
   * - Fetch fill, each channel
     - The tile register loads with beat 3
     - 1 tile per 4 cycles per channel, cache writes 1 tile per cycle for both channels

The filter lane takes these cycles per unit when units follow back to back, as the lane testbench measures them. A unit takes the window rows of `Subpel filter`_ only, so a 4-tap vertical set (4 or 5) saves four rows.

.. list-table::
   :header-rows: 1

   * - Unit
     - Window rows
     - Cycles
   * - 8x8
     - 15
     - 40
   * - 8x4, vertical set 4 or 5
     - 7
     - 24
   * - 8x4, other sets
     - 11
     - 32
   * - 4x8
     - 15
     - 23
   * - 4x4, vertical set 4 or 5
     - 7
     - 12
   * - 4x4, other sets or warp
     - 11
     - 16

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Frequency
     - Contents
   * - osc
     - Board oscillator on a GPLL input, bank 0
     - 25 MHz
     - PLL reference only
   * - core
     - PLL
     - 50 MHz
     - Core datapath
   * - control
     - Enable on core, every second cycle
     - 25 MHz
     - Register file, tables, sequencer, trace control, watchdog
   * - sdram
     - PLL, shared by both channels
     - 100 MHz
     - SDRAM controllers and their I/O registers
   * - host
     - ``usb_clk`` on a PCLK input, top side
     - 100 MHz
     - Host bridge

The control clock is an enable, not a second PLL output, because nextpnr does not time paths between two PLL outputs. Control paths are therefore timed at 20 ns, which is conservative. In the ASIC build the control clock is the core clock through ``yav1_clock_gate``, whose enable is latched while the clock is low, so both builds sample core signals from before the same edge. A port on the control domain takes the gated clock (ASIC) or the enable phase (FPGA) at its boundary.

The SDRAM clock is forwarded inverted through an output DDR cell, and read data is captured by the second sdram edge after the SDRAM edge that launched it. The core and sdram clocks come from one PLL, but every path between them is treated as asynchronous.

Resets
------

Every domain has an active-low reset that is asserted asynchronously and released on the domain's own clock through ``yav1_reset_sync``. Wide datapath registers have no reset. No port accepts a transfer while the logic behind it is in reset, so every ``ready`` is low during reset and during the flush that follows it.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Asserted by
     - Clears
     - Keeps
     - Seen from outside
   * - Power-on
     - PLL lock, ``board_reset_n``
     - Everything
     -
     - SDRAM initialised, all slots invalid, tables not loaded
   * - Host
     - Link loss, detected by the host-clock watchdog, or a packet time-out
     - Host bridge, host sides of its FIFOs
     - SDRAM contents, tables, slot states, core
     - Running frame aborted without ``EOF``, core reset, subsystem waits for ``FRAME_START``. Every open load is cancelled without ``LOAD_ACK``
   * - Core
     - ``CONTROL.core_reset``, link-loss recovery
     - Lanes, front end, estimator, caches, core sides of FIFOs
     - Tables, slot states, control registers
     - Cut packets padded and flagged, one aborted ``EOF`` per lane, outstanding reads retired, ``STATUS.core_ready`` low until the caches are swept
   * - Control
     - Power-on only
     - Register file, slot states, claims
     - Table RAM contents, marked not loaded
     -
   * - SDRAM channel
     - ``CONTROL.channel_a_reset`` or ``channel_b_reset``
     - One controller and the sdram sides of its FIFOs
     - SDRAM contents, refreshed by the keeper while the reset is held. The keeper refreshes an initialised array only, so a reset during the power-on initialisation stops refresh until it is released
     - Reads of that channel retired with error. Every load open at the start of the reset is cancelled with 0x11 and its target stays invalid

A FIFO or handshake whose one side is reset is flushed on both sides. Each side takes its own reset at once and its partner's reset request through a two-stage synchronizer on its own clock, so a flag that logic outside the reset decodes changes only on that logic's clock. The side that reset first keeps its request up until it has seen its partner held, and a side leaves reset only when its own reset is released, its partner no longer requests one and, after a request of its own, its partner has been held. A side whose clock is stopped therefore keeps its partner closed until its clock returns. The later side can move up to two words in the two clock edges before its reset, all written before the reset, and it never takes the partner's cleared pointers for data.

The sdram side of a read FIFO completes its flush only when its controller has finished or discarded every core read that it accepted. Each requester counts its outstanding reads per channel and retires them with ``rd_ret_error`` when the flush of that channel completes, so no lane waits for ever and no stale data reaches a later frame. The frame then ends with ``EOF`` status bit 0.

The host side of an output FIFO completes a flush only at a packet boundary. A packet cut by a core reset is completed with zero words to its stated length, followed by one ``EOF`` packet per lane with the aborted flag.

Link loss
~~~~~~~~~

The link is lost when the host clock stops, which the watchdog below detects. No pin or packet reports a host restart, so a host that restarts with ``usb_clk`` running is seen only through the packet time-out below. On a link loss the control domain holds the bridge and the host sides of its FIFOs in reset, aborts the running frame, resets the core and waits at the frame boundary. SDRAM refresh never stops, so the valid slots stay valid and the next frame runs without a reload. A load that was cut off leaves its slot invalid. Link loss clears ``CONTROL.core_reset``, so that a core reset held by register cannot keep the link down after the host returns, and ``CONTROL.capture_arm``. It keeps the other ``CONTROL`` bits, so a channel held in reset by the lost host stays in reset until the new session clears its bit.

Packet time-out
~~~~~~~~~~~~~~~

A host that restarts while ``usb_clk`` keeps running knows nothing of its old session. If the old session stopped inside a packet, for example a ``MEM_WRITE`` of 65,535 bursts, the parser would take the new session's words as burst data inside the claimed slot. The parser therefore counts the host clock cycles in which it waits for the next word of a packet, or for the next packet while a load holds the claim. When the count reaches ``LINK_TIMEOUT``, it stops reading and raises a level that crosses to the control domain through ``u_control.u_sync``. The control domain then takes the link down exactly as on a link loss, with ``ERROR.packet_timeout`` and ``ERROR.link_lost`` set, and the host reset clears the level. Cycles in which a word waits but the parser cannot take it (a full write queue) do not count.

The bridge keeps its own copy of ``LINK_TIMEOUT``, which the control domain sends through the handshake ``u_bridge.u_timeout_crossing`` after every write of the register and after every host reset. The copy is reset by power-on only, so it holds its value while the bridge is in reset.

The reset value of 100 ms is far longer than any pause of a working host inside a packet and shorter than a host takes to restart. A new session must wait ``LINK_TIMEOUT`` plus 10 µs before its first word, or its words can still be taken as the old packet's data. The 10 µs cover the link restart.

Host-clock watchdog
~~~~~~~~~~~~~~~~~~~

Link-loss detection runs on ``usb_clk``, which stops when the cable is pulled. A watchdog in the control domain therefore checks that the host clock runs. The top bit of a 4-bit counter on ``usb_clk`` toggles every 8 host cycles and is reset by power-on only. The control domain synchronizes it and counts control cycles since its last change.

The divide by 8 is there because a host clock divided by 2 is a 50 MHz square wave, which the 50 MHz core clock can sample at the same phase for a long time and read as stopped. Divided by 8 it changes every 80 ns, at most two control cycles apart.

After 64 control cycles (2.56 µs) without a change the control domain declares the link lost and sets ``ERROR.host_clock_stopped`` and ``ERROR.link_lost``. It asserts the host reset asynchronously, so no host clock is needed, and the rest is the link-loss sequence above. The host reset clears the host sides of every FIFO and handshake together with the logic that decodes their flags, and the other sides see it through their own synchronizers, so every flush that the host reset starts completes without a host clock. The link comes back when the monitor bit has toggled three times, at least 16 control cycles have passed and the core reset has finished. The host reset is then released on ``usb_clk``. No ``EOF`` is sent for a frame lost this way, so read ``ERROR`` and ``SLOT_VALID`` before you start the next frame.

Clock crossings
---------------

nextpnr does not time asynchronous paths and its ``set_false_path`` has no effect, so no constraint claims to cover them. Instead a script bounds every crossing net in the routed design. Data crosses in dual-clock FIFOs with Gray pointers and two-flop synchronizers (``yav1_async_fifo``). Single bits cross through ``yav1_sync2``, and multi-bit status through a request and acknowledge handshake (``yav1_handshake``) whose data is held stable until the acknowledge returns.

.. list-table::
   :header-rows: 1

   * - Crossing
     - From
     - To
     - Mechanism
   * - Register requests, ``LOAD_BEGIN``, ``LOAD_END``, ``FRAME_START``
     - host
     - core (control enable)
     - FIFO
   * - Register responses, ``LOAD_ACK``, trace packets
     - core (control enable)
     - host
     - FIFO
   * - Output streams, two lanes
     - core
     - host
     - FIFO each, 1,024 words in block RAM (``yav1_deep_fifo``)
   * - Memory writes and fences, each channel
     - host
     - sdram
     - FIFO each (34-bit entries)
   * - Read requests, each channel
     - core
     - sdram
     - FIFO each
   * - Read returns, each channel
     - sdram
     - core
     - FIFO of 64-bit beats and FIFO of burst entries, each channel
   * - Fence completions, each channel
     - sdram
     - core (control enable)
     - Handshake carrying the fence entry
   * - Packet time-out value
     - core (control enable)
     - host
     - Handshake carrying ``LINK_TIMEOUT``
   * - Packet time-out event
     - host
     - core (control enable)
     - Two-flop synchronizer
   * - Flush and reset release of every FIFO and handshake
     - each side
     - the other side
     - Reset handshake per side, a two-flop synchronizer each for the partner's request and held flag
   * - Output flush request and acknowledge
     - core (control enable), host
     - host, core (control enable)
     - Two-flop each
   * - Frame start toggle (frame number held stable while the frame runs)
     - core (control enable)
     - host
     - Two-flop
   * - Host-clock monitor bit
     - host
     - core (control enable)
     - Two-flop
   * - Bridge waits for a lane's words (``lane_wait``)
     - host
     - core
     - Two-flop
   * - Channel live, initialisation done
     - sdram
     - core, control
     - Two-flop each
   * - Channel reset request
     - core (control enable)
     - sdram
     - Register, then reset synchronizer
   * - ``trigger_in``, ``board_reset_n``
     - pin
     - core, all domains
     - Two-flop, reset synchronizer

The read return crossing pairs the controller's words on the sdram side, so the beat FIFO takes one 64-bit write every second sdram cycle. A second FIFO of one bit takes an entry for each burst one sdram cycle after the burst's beat 3, and the core side starts a burst only when that entry is valid. The entry's write pointer changes a whole sdram period (10 ns) after the beat FIFO's, and the routed bound below keeps every pointer bit within 8 ns of its source edge, so the core side never sees the entry before the four beats. The core side still takes each beat only while the beat FIFO shows it, so a late beat would give a gap and never a wrong word.

The frame number enters the bridge without a synchronizer of its own. Control holds it for the whole frame, and the bridge samples it only after the frame start toggle has passed its synchronizer, so the check accepts it as the one listed exception.

The routed design must meet two rules, and ``make check-crossings`` reports each for every crossing.

* Every bit of a Gray pointer reaches its first synchronizer stage within one source clock period less 2 ns, counted from the source clock edge as the register clock-to-out plus the routed delay. This applies to both pointers of each FIFO, the write pointer with the write clock as source and the read pointer with the read clock as source. The bound is 8 ns for host and sdram sources and 18 ns for core sources. Bounding the latest bit from the source edge also bounds the skew between any two bits.
* Every synchronizer bit leaves its second stage the settling time that the crossing guide derives from the device MTBF target, 4.3 ns for a core destination and 4.4 ns for sdram and host, after the clock-to-out of the first stage, the route between the stages and the setup time of the second.

The bound uses the source period because a Gray pointer changes at most once per source cycle. If the skew reaches one source period, a destination edge can catch the second change of a pointer before the first. Take a 16-word FIFO from core to host with 5-bit pointers. The write pointer is 23 and the read pointer 7 (Gray 00100), so the FIFO is full. The host reads two words 10 ns apart, and the read pointer's Gray value goes to 01100 and then to 01101. If bit 3 reaches the core synchronizer more than 10 ns later than bit 0, which a bound of one destination period (20 ns) allows, the core can capture 00101, the Gray code of 6. The writer then computes a fill of 23 - 6 = 17, and in 5-bit arithmetic a free count of 16 - 17 = 31, and overwrites unread words. The 2 ns margin covers the setup time of the first stage, the difference in insertion delay between the two clock trees, which nextpnr does not report for unrelated clocks, and the error of the routed delay estimate.

External memory
---------------

Each channel is one 256 Mbit x32 SDR SDRAM of 4 banks of 4,096 rows of 512 columns. A channel word address is a 14-bit global row ``g`` and a 9-bit column, and the bank is the low two bits of ``g``. The map is fixed in the interface document. This section derives its sizes.

Reference slots
~~~~~~~~~~~~~~~

A reference plane is stored in 4x4 tiles of 16-bit containers, so one tile is one 8-word burst. A region of 16x8 tiles (64x32 luma samples) holds 128 tiles, which the checkerboard ``(tx + ty) & 1`` splits 64 and 64 between the channels. Each channel's half is 64 tiles of 8 words, exactly one 512-word row.

.. list-table::
   :header-rows: 1

   * - Plane
     - Samples
     - Tiles
     - Regions
     - Rows per channel
   * - Luma
     - 1920 x 1080
     - 480 x 270
     - 30 x 34
     - 1,020
   * - Cb
     - 960 x 540
     - 240 x 135
     - 15 x 17
     - 255
   * - Cr
     - 960 x 540
     - 240 x 135
     - 15 x 17
     - 255
   * - Slot
     -
     -
     -
     - 1,530

The last region row of each plane is partly empty (270 tile rows need 33.75 region rows, 135 need 16.875). Nine slots take 13,770 rows of the 16,384 in each channel. One slot holds 1,530 × 2 × 2 KB = 6.27 MB, of which 6.22 MB are samples, and nine slots take 56.4 MB of the 64 MB.

Bank rotation
~~~~~~~~~~~~~

Within a plane, the region to the right is at ``g + 1`` and the region below at ``g + RW``, with ``RW`` 30 for luma and 15 for chroma. The bank steps by 1 to the right and by 2 (luma) or 3 (chroma) downwards, so a window that crosses a region edge opens its two rows in different banks. A window that crosses a region corner touches four regions. In luma they are at offsets 0, 1, 30 and 31, all in different banks. In chroma they are at 0, 1, 15 and 16, and the regions at 0 and 16 share a bank. Such a chroma window costs one extra precharge and activate, which the controller's row-hit statistics include. Slot bases step the bank by 2 (1,530 is 2 mod 4), and the Cb and Cr bases are 0 and 3 mod 4.

Mode-info regions
~~~~~~~~~~~~~~~~~

The two mode-info regions start at rows 13,770 and 15,070 and take 1,300 rows each, ending at row 16,370 of 16,384. A region holds 1,300 × 512 words × 2 channels × 4 bytes = 5.32 MB, or 332,800 records of 16 bytes. A worst-case frame of 8x8 blocks needs 32,400 block records and 510 superblock headers, and a frame of 4x4 blocks needs 130,110 records.

Budgets
-------

Frame rate
~~~~~~~~~~

At 50 MHz a frame at 15 frames per second has 50,000,000 / 15 = 3,333,333 core cycles. A 1920x1080 4:2:0 frame has 1,920 × 1,080 × 1.5 = 3,110,400 samples, so each lane must produce 1,555,200 / 3,333,333 = 0.47 samples per cycle on average.

.. list-table::
   :header-rows: 1

   * - Work
     - Floor
     - Filter lane as built
     - Budget
   * - 8x8 warp unit, luma
     - 15 rows × 8 outputs / 3 horizontal units = 40 cycles (vertical 64 / 2 = 32, overlapped)
     - 40 cycles
     - 40 cycles per plane
   * - 4x4 translation block, chroma
     - 7 used rows × 4 outputs / 3 units = 10 cycles
     - 12 cycles (16 with BILINEAR)
     - 40 cycles per plane
   * - 8x8 OBMC block with both neighbours, all planes
     - 109 cycles of horizontal pass (see below)
     - 133 cycles (157 with BILINEAR)
     - 160 cycles
   * - Warp model
     - 3,333,333 / 32,400 = 103 cycles available per model
     - 47 cycles
     - one model every 64 cycles

The floor of an 8x8 OBMC block counts horizontal outputs at three per cycle. The own prediction takes 40 cycles for luma and 10 for each chroma plane. The above neighbour (8x4 luma) takes 19, the left neighbour (4x8 luma) 20, and each 2x4 chroma left region 5. The chroma has no above region. That makes 109, and the 160-cycle budget leaves the rest for blending and fills. A frame of 8x8 OBMC blocks then needs 16,200 × 160 = 2.59 M cycles per lane, 78% of the frame, which leaves 22% for stalls.

With the unit rates of `Pipeline and cycle behaviour`_ an 8x8 OBMC block costs 40 + 12 + 12 for its own prediction, 24 for the above region, 23 for the left region in luma and 11 for each 2x4 left region in chroma, 133 cycles in all. Every 4-high unit then uses a 4-tap vertical set. A block with BILINEAR filters takes the 8-tap rows and costs 40 + 16 + 16 + 32 + 23 + 15 + 15 = 157 cycles, so a frame of such blocks needs 16,200 × 157 = 2.54 M cycles per lane (76%). The blender keeps up with the lane, so it adds latency but no cycles per block. The measured ``all-obmc`` frame takes 2,534,752 core cycles with the SDRAM model and writes (`Core-cycle rates`_).

Rates are judged in board time, from the core's frame start to the last ``EOF`` of the frame, with frozen cycles counted, a new 6.2 MB reference loaded during the frame, the host at its requirement (see the host timing guide) and the replay capture disarmed. A frame must then take at most 66.7 ms. Unfrozen core cycles (``EOF`` word 2) are reported beside it, and a stream whose core cycles fit 3,333,333 can still miss in board time by the cycles that it spends frozen. With the 1,024-word output FIFOs the core freezes for about 34 µs of each 100 µs host pause, 3.3% to 8.8% of the board time of the target streams, and ``mixed-reference`` misses by that alone. A lane of a stream near 15 frames/s pushes 1,300 to 1,500 words in a pause. FIFOs of 2,048 words that freeze above 2,032 take such a pause whole, and a trial build with them ran ``mixed-reference`` at 15.04 frames/s. They cost a third of the trace window (4,096 events) and change the replay scenario's lane stall, so they are not adopted until that change has been reviewed. ``make rates`` measures every target stream this way, and `Test streams`_ gives its figures.

The estimator serves both lanes. A frame of 8x8 LOCALWARP blocks has 32,400 models. At one model every 64 cycles it is paced by the estimator at 32,400 × 64 = 2.07 M cycles, 62% of the frame. The need is one model every 103 cycles, and an interval of 64 was once derived from the same numbers in error. The 64-cycle requirement stays, because it is the margin against stalls.

SDRAM bandwidth
~~~~~~~~~~~~~~~

Each channel moves 4 bytes per 100 MHz cycle, 400 MB/s. The pair gives 800 MB/s, or 560 MB/s at the assumed 70% efficiency.

.. list-table::
   :header-rows: 1

   * - Traffic at 15 frames per second
     - Arithmetic
     - MB/s
   * - Reference reads at 4 times the output
     - 6,220,800 B × 4 × 15
     - 373.2
   * - Reference load, one frame per frame
     - 6,220,800 B × 15
     - 93.3
   * - Mode information, written and read
     - 32,910 × 16 B × 2 × 15
     - 15.8
   * - Total
     -
     - 482.3

The total is 86% of 560. The pair's 560 MB/s, less the reference load (93.3 MB/s) and the mode information (15.8 MB/s), leaves 450.9 MB/s for reference reads, or (560 - 93.3 - 15.8) / 93.3 = 4.83 times the 93.3 MB/s of output. A stream must therefore read at most 4.8 times its output to hold 15 frames per second. Every legal worst-case stream within that ratio is a target stream, and the streams above it are limits whose rates are reported. ``bound-reference`` is the named stream at the bound. It is ``worst-case`` with the share of blocks on another reference than their superblock's raised from the 15% of ``mixed-reference`` until the model's ratio reaches 4.83. That happens at 22%, where the seeds 1007 to 1010 give 4.79 to 4.87, and the stream takes seed 1008, which gives 4.825 and is the closest to the bound without passing it. The measured ratios are in `Test streams`_.

The core's read port of each channel takes a beat of 8 bytes per core cycle, 400 MB/s, which equals the channel's peak, so the port no longer limits a channel. With one word per core cycle the port carried 200 MB/s, and the pair could return at most 2 × 200 / 93.3 = 4.3 times the output with both ports busy in every cycle, under the 4.8 that the memory allows. A channel returns at most one word per sdram cycle, which is one beat per core cycle, so a port is busy in every cycle only while its channel reads without a gap (``read port`` in the core bench's channel report counts beats). The busiest streams of `Core-cycle rates`_ keep their ports busy in 72% of the cycles with writes.

Host link
~~~~~~~~~

The bridge's 32-bit bus is shared by both directions at 100 MHz, 400 MB/s peak. A ``PRED`` packet has 3 header words and the samples two to a word, so an 8x8 luma block takes 35 words and a 4x4 chroma block 11. Every target stream sends 32,400 blocks of 57 words a frame and takes one new reference and its 32,910 block records, which with every packet header is 212.4 MB/s at 15 frames/s, 53% of the peak. A frame of 4x4 blocks (``all-4x4``) needs about 254 MB/s with the capture disarmed. The host must sustain 300 MB/s for both directions together, with one pause of up to 100 µs in every millisecond. The host timing guide states this requirement, derives the load of every target stream with the capture disarmed and armed, and marks the bridge chip's own figures as assumed.

Tile cache
~~~~~~~~~~

A 64x64 superblock whose blocks move up to 8 samples either way from the superblock's vector reads a luma window of 64 + 16 + 7 = 87 samples on a side. At the worst tile alignment that is 23 tiles, or 529 tiles. Each chroma window is 32 + 8 + 7 = 47 samples, 13 tiles on a side, 169 tiles. The superblock's window is 529 + 2 × 169 = 867 tiles, and the OBMC regions of its edge blocks, which use other superblocks' vectors, add about 260.

The cache must hold the window of the superblock being filtered and of the next one, which the fetch engine prefetches. That is 2 × (867 + 260) = 2,254 tiles, more than the 2,048 of the first plan, so the cache holds 3,072 tiles. A tile is stored as six 36-bit words of 12-bit slots, ready for 12-bit samples. Data then takes 3,072 × 6 / 512 = 36 EBR per lane in 512x36 mode.

The cache is 3-way set associative with 1,024 sets. The set of tile ``(tx, ty)`` is ``{ty[4:0], tx[4:0] ^ {slot[2:0], plane}}``, so the tiles of one window (at most 5x5) all fall in different sets, and the planes and slots of a frame are spread over the sets. Each way's tag entry holds a valid bit, the key ``{slot, plane, tx[8:5], ty[8:5]}`` and the 18-bit number of the unit that used the line last. Replacement takes an empty way first, then the way with the oldest last use among those that no queued unit still needs (see `Tile cache pipeline`_). The C++ model measures the read ratio, the hit rate and the refetched tiles with exactly this organisation and the same set index.

EBR budget
~~~~~~~~~~

The tile cache adds more EBR than its data. The tags are three memories of 1,024 entries of 33 bits, two EBR each in 1024x18 mode. The unit queue of the fetch engine holds 512 entries of 360 bits (the unit descriptor, the way of each of up to 25 tiles and the channel counts), ten EBR in 512x36 mode. Its depth follows from the engine's lookahead of 256 units. Synthesis keeps only 12 bits of the sixth data word of a tile, so the data takes 33 EBR instead of 36.

The front end takes 15 EBR: three for the mode-info store (45-bit words at 1,024 entries), two for the return queue of each channel (64-bit beats, wider than one block RAM) and a job store of four EBR per lane (`Job store`_).

.. list-table::
   :header-rows: 1

   * - Unit
     - Count
     - EBR each
     - Total
     - Plan
   * - Mode-info front end
     - 1
     - 15
     - 15
     - 6
   * - Warp-model estimator
     - 1
     - 0
     - 0
     - 0
   * - Fetch engine (33 data, 6 tags, 10 unit queue)
     - 2
     - 49
     - 98
     - 48
   * - Filter lane
     - 2
     - 10
     - 20
     - 20
   * - OBMC buffers and blender
     - 2
     - 18
     - 36
     - 36
   * - SDRAM channel
     - 2
     - 0
     - 0
     - 8
   * - Prediction packer
     - 2
     - 4
     - 8
     - 8
   * - Host bridge and control (output FIFOs)
     - 1
     - 8
     - 8
     - 8
   * - Trace buffer
     - 1
     - 14
     - 14
     - 24
   * - Replay capture
     - 1
     - 2
     - 2
     -
   * - Total
     -
     -
     - 201
     - 158

``make synth`` of the whole image at 39d3ec4 gives 201 of 208 DP16KD (97%), equal to the sum of the units' own figures, with 40,243 LUT4, 40,960 flip-flops and 96 MULT18X18D. That leaves 7 EBR. Release 1.0 took 199. The 64-bit return queues of the front end take two more than its 32-bit queues did, and the output FIFOs take four, which the trace buffer gives up. A cache of 4,096 tiles in four ways would need 26 more and does not fit. The FIFOs of the SDRAM channels and the bridge's other FIFOs are built in distributed RAM, which is why the channels take no EBR.

The two output FIFOs of 1,024 words take four DP16KD (1024x18 mode, two a lane). The trace buffer's store shrinks from 6,144 to 5,120 events (``EVENTS`` of ``u_trace``), two banks of 2,560 words of 62 bits, which Yosys fits in nine DP16KD each (seven in 2048x9 mode and two in 512x36 mode) instead of eleven. The cost is a sixth of the trace window. A full dump is 10 full ``TRACE`` packets and an empty one instead of 12 and one, and a trigger's history reaches back 5,120 events. The top-level scenarios hold at most 4,438 events (``replay_run``, seed 1, at 27a549c, whose first frame has a 64x64 block on each lane), so none of them wraps the smaller store. Every other memory needs its block RAM count at its own width and depth (for example the tags, 1,024 entries of 33 bits in two 1024x18 blocks, and the OBMC stores, 768 words of 48 bits in three), so none gives one up without a change to its format. Synthesized on its own against release 1.0, before the other changes were merged (commit 104b802), the output FIFO change added 303 LUT4 and 82 FF and removed 32 ``TRELLIS_DPR16X4``, because the 32-word output FIFOs were in distributed RAM.

Growth at 12 bits
~~~~~~~~~~~~~~~~~

The image carries 12-bit samples through the fetch engine's window rows, the filter lanes, the OBMC blenders and the packers. The table compares each unit with the same RTL built at 10 bits (``YAV1_SAMPLE_W=10``) and with release 1.0 (commit dfc8940). It was made by ``make growth-12bit`` on the 12-bit change alone (run record "12-bit filter and blend lanes"), before the read return, output FIFO and RAM wrapper changes joined it, so its image figures differ from those of `EBR budget`_. ``make growth-12bit`` synthesizes every unit alone and the whole image with the options of ``flow/synth.tcl`` (``synth_ecp5 -nowidelut``), reads the cell counts from ``stat`` and fails when a LUT4, flip-flop, DP16KD or MULT18X18D count of the 12-bit build exceeds its 10-bit figure by more than a tenth. Figures are for one instance of a unit. A unit synthesized alone keeps logic that the image removes across its ports, so the units do not add up to the image.

.. list-table::
   :header-rows: 1

   * - Unit
     - Release 1.0, LUT4 / FF / EBR / MULT
     - 10 bits
     - 12 bits
     - Growth of LUT4 and FF
   * - Filter lane
     - 5,077 / 7,524 / 10 / 40
     - 5,087 / 7,524 / 10 / 40
     - 5,333 / 7,864 / 10 / 40
     - +4.8%, +4.5%
   * - OBMC blender
     - 2,977 / 2,503 / 18 / 4
     - 2,977 / 2,503 / 18 / 4
     - 3,213 / 2,719 / 18 / 4
     - +7.9%, +8.6%
   * - Fetch engine
     - 4,773 / 5,832 / 49 / 0
     - 4,773 / 5,832 / 49 / 0
     - 5,150 / 6,134 / 49 / 0
     - +7.9%, +5.2%
   * - Prediction packer
     - 561 / 527 / 4 / 0
     - 561 / 527 / 4 / 0
     - 593 / 559 / 4 / 0
     - +5.7%, +6.1%
   * - Control
     - 1,432 / 667 / 0 / 0
     - 1,438 / 669 / 0 / 0
     - 1,438 / 669 / 0 / 0
     - 0, 0
   * - Front end, estimator
     - 3,544 / 3,024 / 13 / 0, 2,458 / 2,936 / 0 / 8
     - the same
     - the same
     - 0, 0
   * - Image
     - 38,314 / 42,691 / 199 / 96
     - 38,235 / 42,692 / 199 / 96
     - 39,975 / 44,473 / 199 / 96
     - +4.6%, +4.2%

No memory or multiplier is added. The blender's half-word stores grow from 40 to 48 bits and still take three DP16KD each in the 1024x18 shape, and the packer's sample pairs from 20 to 24 bits in the same blocks. The tile cache already held 12-bit slots. The fetch engine grows by its window band registers, the packer by its pair width, the blender by its stores' data paths and blend pipeline, and the lane by its row registers, horizontal multiplier inputs and the rounding select. The control domain grows by the staged and frame copies of the bit-depth flag at both widths. Carry cells (CCU2C, two LUT4 each) grow by 2.2% in the lane and by 12 cells (10.9%) in the blender, which is 8.1% of the blender's LUT4 with its carry cells counted. The 10-bit build differs from release 1.0 in the lane (10 LUT4) and in control. The flat 10-bit image has 79 fewer LUT4 than release 1.0, which is within the variation of the flat mapping.

Test streams
------------

The stream generator of the C++ model produces legal partitions, vectors and motion modes. Every 1080p stream is 1920x1080 and 4:2:0, 10-bit unless its name ends in ``-12bit``, and references up to seven distinct slots. The model measures each stream's read ratio with the cache as built (3,072 tiles, three ways, the tiled set index), walking the units of each lane in the fetch engine's order. Its burst count equals the core's on every lane of every stream compared (``make core-reads`` and ``make core-reads-full``).

.. list-table::
   :header-rows: 1

   * - Stream
     - Definition
     - Seed
     - Role
   * - ``worst-case``
     - Every block 8x8 and inter, each OBMC where AV1 allows, with BILINEAR filters, every neighbour inter except across frame and tile edges. One vector per superblock that keeps the displaced superblock inside the reference, and per block an offset of up to 8 samples
     - 1001
     - Target
   * - ``worst-inside``
     - As ``worst-clamped``, with superblock vectors that keep the displaced superblock inside the reference
     - 1006
     - Target
   * - ``all-warp``
     - Every 8x8 block LOCALWARP where allowed, vectors inside the reference, block offsets of up to 1.5 samples
     - 1004
     - Target
   * - ``all-obmc``
     - Every 8x8 block OBMC where allowed, vectors across the legal range
     - 1005
     - Target
   * - ``narrow-tile``
     - As ``worst-clamped``, with tile columns of 1, 1, 1, 1, 1, 1, 1 and 23 superblocks
     - 1002
     - Target
   * - ``mixed-reference``
     - As ``worst-case``, with 15% of blocks on another reference than their superblock's
     - 1007
     - Target
   * - ``bound-reference``
     - As ``worst-case``, with 22% of blocks on another reference than their superblock's, at the bound of `SDRAM bandwidth`_
     - 1008
     - Target
   * - ``worst-case-12bit``, ``mixed-reference-12bit``
     - As ``worst-case`` and ``mixed-reference``, with 12-bit references and prediction
     - 1001, 1007
     - Target
   * - ``half-reference``
     - As ``worst-case``, with 50% of blocks on another reference than their superblock's
     - 1007
     - Limit
   * - ``adversarial``
     - As ``worst-clamped``, with an independent vector for every block, anywhere inside the reference
     - 1003
     - Limit
   * - ``worst-clamped``
     - Every block 8x8 and inter, each LOCALWARP or OBMC where AV1 allows, random filters. One vector per superblock across the legal range, and per block an offset of up to 8 samples. One quadrant in ten steered to fail the shear check
     - 1001
     - Reported
   * - ``all-4x4``
     - Every block 4x4 and SIMPLE, 10% intra, 40% of inter blocks on a reference drawn at random, superblock vectors that keep the displaced superblock inside the reference, block offsets of up to 8 samples
     - 1008
     - Reported, not worst-case content

The share of blocks on another reference is drawn per block, and a drawn reference can equal the superblock's, so the share of blocks that really read another slot is six sevenths of the stated share.

Core-cycle rates
~~~~~~~~~~~~~~~~

The core's frame rates are measured on the RTL core in the core bench with ``make core-perf``, each stream at its own seed and without freezes, against three memories: a fixed-latency bench memory, a channel model that schedules like the SDRAM controller, and the same model with a background load of 93 MB/s of writes, which stands for a new reference loaded during every frame. A frame must take at most 3,333,333 core cycles. The figures below are from the run record "Core-cycle rates at the integration" (commit ecf1acc, and 838af64 for ``bound-reference`` at 22%). The RTL's read ratio counts the tile bursts of both lanes, 32 bytes each, over the output at 2 bytes a sample. Port busy is the share of run cycles with a return beat on the read port of channel A, and array busy is the share of sdram cycles in which channel A's array is busy, both with writes. Channel B is within 0.1 point of channel A in every run.

The target set of the board-time rates adds ``mixed-reference`` and ``bound-reference``, whose read ratios are within the 4.83 of `SDRAM bandwidth`_, and keeps ``adversarial`` and ``half-reference`` as limits. ``make rates`` runs three frames of each through the FPGA top with the host at its requirement (run record "Board-time rates with the deep output FIFOs"). The run of the design, with 1,024-word output FIFOs, was at commit ecdf49e. The columns marked trial are a build with 2,048-word FIFOs and a trace store of 4,096 events (commit ddc94d2, or 1ba7f70 with the freeze probe corrected), which is not adopted, and only the streams shown were rerun with it. ``bound-reference`` ran at its earlier setting (16% of blocks on another reference, seed 1009, a read ratio of 4.36), before the lane rows moved it below the bound. Each figure is the slowest of three frames, and every frame matched the model.

.. list-table::
   :header-rows: 1

   * - Stream
     - Board fps, 1,024 words
     - Board fps, 2,048 words (trial)
     - Core fps, 2,048 words (trial)
     - Frozen, 2,048 words (trial)
     - Read ratio, RTL and model
   * - ``worst-case``
     - 16.36
     - 17.05
     - 17.05
     - 0.0%
     - 2.68, 2.68
   * - ``worst-inside``
     - 21.25
     - not rerun
     -
     -
     - 2.86, 2.87
   * - ``all-warp``
     - 19.68
     - 20.84
     - 21.92
     - 4.8%
     - 3.24, 3.24
   * - ``all-obmc``
     - 17.64
     - 18.60
     - 19.75
     - 2.5%
     - 0.49, 0.49
   * - ``narrow-tile``
     - 24.23
     - not rerun
     -
     -
     - 0.98, 0.98
   * - ``mixed-reference``
     - 14.51
     - 15.04
     - 15.04
     - 0.0%
     - 4.20, 4.25
   * - ``bound-reference``
     - 14.21
     - 14.73
     - 14.73
     - 0.0%
     - 4.36, 4.36
   * - ``worst-case-12bit``
     - 16.36
     - 17.05
     - 17.05
     - 0.0%
     - 2.68, 2.68
   * - ``mixed-reference-12bit``
     - 14.51
     - 15.04
     - 15.04
     - 0.0%
     - 4.20, 4.25
   * - ``adversarial`` (limit)
     - 9.43
     - not rerun
     -
     -
     - 8.95, 8.95
   * - ``half-reference`` (limit)
     - 10.95
     - not rerun
     -
     -
     - 7.03, 7.22

The target is not met. With the design's FIFOs ``mixed-reference`` runs at 14.51 frames/s in board time at both bit depths and ``bound-reference`` at 14.21. ``bound-reference`` reaches only 14.72 frames/s by its own core cycles, so no change to the FIFOs can make it hold 15. In the trial build ``mixed-reference`` held 15.04 at both bit depths, a margin of 0.3%. At its setting at the bound, ``bound-reference`` ran at 13.43 frames/s in board time and 13.83 by its core cycles (commit 0daeb01), and ``worst-clamped`` at 24.22, so the lowest target stream in board time is ``bound-reference`` at 13.43. The core bench with its SDRAM channel model and 93 MB/s of writes runs both streams in about 3.01 M core cycles, while the FPGA top needs 3.32 M and 3.39 M for the same reads. The 12-bit streams take exactly the core cycles of their 10-bit streams. The model places the references in other slots than the rates run does, so its read ratio can differ from the RTL's by a few percent (7.22 against 7.03 on ``half-reference``). Note that the share of blocks on another reference is drawn per block, and a drawn reference can equal the superblock's, so the share of blocks that really read another slot is six sevenths of the stated share.

.. list-table::
   :header-rows: 1

   * - Stream
     - Core cycles, fixed memory
     - Core cycles, SDRAM model
     - Core cycles, SDRAM model and writes
     - Frames/s, with writes
     - Read ratio, model and RTL
     - Port busy
     - Array busy
   * - ``worst-case``
     - 2,927,194
     - 2,927,397
     - 2,928,248
     - 17.08
     - 2.60, 2.60
     - 35.6%
     - 40.6%
   * - ``worst-inside``
     - 1,940,834
     - 1,942,727
     - 1,952,981
     - 25.60
     - 2.78, 2.78
     - 57.1%
     - 65.0%
   * - ``all-warp``
     - 1,517,939
     - 1,522,848
     - 1,745,463
     - 28.65
     - 3.16, 3.16
     - 72.2%
     - 84.2%
   * - ``all-obmc``
     - 2,534,746
     - 2,534,746
     - 2,534,752
     - 19.73
     - 0.40, 0.40
     - 7.5%
     - 11.1%
   * - ``narrow-tile``
     - 1,878,984
     - 1,878,995
     - 1,879,260
     - 26.61
     - 0.90, 0.90
     - 20.4%
     - 24.4%
   * - ``mixed-reference``
     - 2,936,899
     - 2,949,353
     - 3,010,265
     - 16.61
     - 4.17, 4.17
     - 54.9%
     - 62.7%
   * - ``bound-reference``
     - 2,947,601
     - 2,977,429
     - 3,115,516
     - 16.05
     - 4.83, 4.83
     - 61.3%
     - 70.1%
   * - ``worst-case-12bit``
     - 2,927,194
     - 2,927,397
     - 2,928,248
     - 17.08
     - 2.60, 2.60
     - 35.6%
     - 40.6%
   * - ``mixed-reference-12bit``
     - 2,936,899
     - 2,949,353
     - 3,010,265
     - 16.61
     - 4.17, 4.17
     - 54.9%
     - 62.7%
   * - ``half-reference``
     - 3,209,897
     - 3,431,370
     - 3,980,381
     - 12.56
     - 7.13, 7.13
     - 70.5%
     - 82.0%
   * - ``adversarial``
     - 3,497,289
     - 4,004,713
     - 4,830,835
     - 10.35
     - 8.86, 8.86
     - 72.0%
     - 84.7%
   * - ``worst-clamped``
     - 1,897,197
     - 1,897,255
     - 1,897,361
     - 26.35
     - 0.91, 0.91
     - 20.3%
     - 24.2%
   * - ``all-4x4``
     - 2,840,967
     - 3,073,101
     - 3,611,287
     - 13.85
     - 6.90, 6.90
     - 70.6%
     - 83.7%

A stream passes when its output matches the model sample for sample and it holds 15 frames per second. Every run of the table matched the model. The target is the lowest rate of the target streams with the SDRAM model and writes, 16.05 frames per second on ``bound-reference``, a margin of 6.5%, with 16.61 on ``mixed-reference`` and 17.08 on ``worst-case``. ``make core-rate-target`` checks exactly the ten target streams from the ``core-perf`` results and lists the other streams beside them. Rates in board time, with the host at its requirement and a reference loaded over the link, are measured through the FPGA top by ``make rates`` (`Frame rate`_).

``half-reference`` (7.13 times its output) and ``adversarial`` (8.86) read more than the memory budget serves and are limits. They reach 12.56 and 10.35 frames per second. ``all-4x4`` is not worst-case content and is no target. It carries the chroma of every 8x8 area in up to four pieces (`Chroma of small blocks`_), so a lane filters about 151,000 units a frame, and its hit rate is 64%. Its lanes wait for the fetch engine in 57% of the frame with writes, against 45% with the fixed memory, because a miss takes longer through the SDRAM model and longer again while the channel writes. It reaches 13.85 frames per second.

``worst-case`` is the slowest setting of the rate search, which changed one cost parameter at a time (motion mode mix, filter type, block offsets, vector placement, tile layout, shear failures, references and partitions). Every block is OBMC because an 8x8 OBMC block with both neighbours gives seven filter units (the block's luma, Cb and Cr, the luma of the above overlap, and the luma, Cb and Cr of the left overlap), and each unit costs the lane its descriptor and its window rows. BILINEAR is the slowest filter type because it takes the rows of an 8-tap set (11 for a 4-high unit against 7 for sets 4 and 5), and the 4-tap sets replace only the regular, smooth and sharp filters. The stream is bound by its filter lanes, and the waits for the fetch engine take 11% of the frame. Its memory makes almost no difference (2,927,194 cycles with the fixed memory).

``mixed-reference`` and ``bound-reference`` are bound by their filter lanes and the fetch engine's miss waits, not by the ports, which are busy in 55% and 61% of the cycles. With the fixed memory ``mixed-reference`` takes 2,936,899 cycles, about as ``worst-case`` does. The SDRAM model with writes adds 73,366 cycles, in which each lane's walker waits for misses 497,874 cycles against 265,726 with the fixed memory. ``bound-reference`` loses 167,915 cycles to the SDRAM model and writes, in which each lane's walker waits for misses 709,079 cycles against 371,093 with the fixed memory. A block whose reference differs from its superblock's reads its window from another slot, so 15% of such blocks raise the read ratio from 2.60 to 4.17.

``worst-clamped`` reads about as much as it outputs, because superblock vectors across the whole legal range point mostly outside the frame and the clamped reads fall on the edge tiles. It is within the bound as well, so it is a target stream and ``make core-rate-target`` checks it. It holds 26.35 frames per second. ``all-warp`` takes 1,517,939 cycles with the fixed memory, about its 32,400 models at the estimator's 47 cycles, and its ports are busy in 72% of the cycles with writes. The 12-bit streams take exactly the cycles of their 10-bit twins, because the bit depth changes no cycle.

The model's frame rates are bounds (lane, read port and estimator) and are not used for the targets.

Job store
---------

The front end works through one superblock at a time, and superblocks alternate between the lanes. Each lane has its own job store, and while the front end waits for room in one lane's store, the other lane receives nothing. A superblock of 8x8 blocks with OBMC neighbours gives about 130 jobs.

The store holds ``JOB_ENTRIES`` entries of 16 words, 128 by default, in four EBR per lane. ``JOB_ENTRIES`` must be a power of two. Words 0 to 4 of an entry hold the job and words 8 to 15 the warp model, which the estimator may write before the job words.

With 32 entries each fetch engine of ``worst-inside`` was without a job for a third of the frame, and the stream missed 15 frames per second (3,587,471 core cycles, 13.94 frames per second with the fixed bench memory). With 128 entries it takes 2,744,736 cycles (18.22 frames per second). A store of 64 entries gave 2,869,510 cycles and one of 256 entries 2,750,899.

Tile cache pipeline
-------------------

Each lane's fetch engine looks up the tiles of every unit's window in its own cache, ahead of the filter lane. The caches are private and read-only, and both lanes may fetch the same tile.

.. list-table::
   :header-rows: 1

   * - Table
     - Entries
     - Contents
   * - Tags, one memory per way
     - 1,024
     - Valid, key, number of the unit that used the line last
   * - Data
     - 3,072 tiles in six memories
     - One 36-bit word of each tile per memory, so a tile is read or written in one cycle
   * - Fill table, one per channel
     - 8
     - Line that each read in flight will fill, in request order
   * - Unit queue
     - 512
     - Unit descriptor, the way of each tile, both channels' issue counts after the unit's walk

The steps are these.

1. The walker looks up one tile per cycle in three stages (address, tag read, decision). The units are numbered in walk order.
2. A hit writes the unit's number into the line.
3. A miss takes a victim way, writes the new key and the unit's number, takes a fill table entry and issues the burst read on the tile's channel. The entry reserves room for the return. If no way may be evicted or the channel has eight reads in flight, the decision waits.
4. After the last tile of a unit the walker queues the unit with both channels' issue counts. It may run up to 256 units ahead of the loader.
5. Each channel assembles its return burst from four beats, one tile row each, and writes the tile into the line of its oldest fill table entry, in one cycle. When both channels complete a tile in the same cycle, they take turns. A burst retired with error is stored as zeros and flagged in the next end-of-frame unit.
6. The loader starts a unit when both channels' fill counts have reached the unit's issue counts. Because a channel returns in request order, every tile of the unit is then present, including tiles that an earlier unit's miss brought in. It reads one tile per cycle and then counts the unit as done.
7. At frame start the engine waits until every unit has been delivered and no read is in flight, then clears the tags in a sweep of 1,024 cycles.

Three rules keep this correct, and the tile cache model checks them.

* A line is in use while its last user lies between the loader's count and the walker's unit, both included, and a line in use is never evicted. A fill therefore always lands in the line that issued it, and the loader always finds its tiles.
* No tag read meets a write to the same set in one cycle. The tiles of one unit fall in different sets, and the next unit's first lookup comes two cycles after the previous unit's last decision. The RAM wrapper leaves such a read undefined, and the model confirms that it is needed (a bypass would otherwise be required).
* Unit numbers are 18 bits. The in-use test is exact while a lane has fewer than 2\ :sup:`18` - 256 units in a frame, and the worst 1080p frame gives a lane about 146,000.

Host stalls and freezes
-----------------------

A host that reads slowly fills the output FIFOs. If the lanes stalled on ``out_ready`` at times set by the host, the block trace would differ from run to run. The core is therefore frozen instead, by holding its run enable low.

Each lane's output FIFO (``yav1_deep_fifo``) holds 1,024 words of 35 bits in two DP16KD, whose write port runs on the core clock and read port on the host clock through the RAM wrapper ``yav1_ram_dual_clock``. It takes the output of a load burst and about 70 µs of a host pause before it freezes the core. A word is the packet word, its last flag and two header flags that the bridge decodes on the way in: the length field (bits 15 to 0) is zero, and the type field (bits 31 to 28) is ``EOF``. The FIFO reads its head at the next read pointer into the block RAM's read latch, without the block's output register, and only in a host cycle in which the read side already sees that word's write through the pointer synchronizer, so the block never reads a word that the core clock may be writing. The word then arrives 4.26 ns after the host clock edge, so the transmitter takes only one multiplexer level between the FIFO and its registers and never compares the fields of a lane word itself. The core runs while both output FIFOs hold 1,008 words or fewer, as counted at their core side. The decision is taken only on control edges, so a freeze starts on a control-cycle boundary and lasts whole control cycles, and the phase of the control enable against the core does not change. A lane can push at most 3 more words before a freeze takes effect, and the 16 words above the mark cover them. The mark is fixed near full, not at half, because the FIFO is there to absorb host pauses.

The bridge is the bus master of the USB FIFO chip and chooses between sending device words and taking host words. It sends output first while either lane's output FIFO holds 512 words or more at its host side, and below that mark it serves both directions in turn. The interface document gives the order under "Link order and output FIFOs".

Below the mark the bridge does not take host words first. A reference load lasts about half of a frame, and with host words first it would hold both FIFOs at about 512 words for that time, so a host pause during the load would find 496 words of room instead of about 1,000, and the bus would change direction at the mark every few words.

At 512 words a lane still has 496 words of room before the freeze mark. The bridge compares the counts in every host cycle, so the room only has to cover the words that a lane pushes while the bridge turns to output: two host cycles of pointer synchronizer, one for the ``output_first`` register, one for the bus engine's state and strobe register, and up to three words in flight, seven host cycles or four core cycles. A lane pushes at most one word per core cycle, so it adds at most four words in that time. The rest of the room takes up the output of host pauses and of the other lane's long packets (a 64x64 luma packet holds the bridge for about 2,051 core cycles), and the freeze mark bounds both.

Note the one exception. The bridge sends one packet at a time, and while it waits for the words of one lane's packet, a freeze caused by the other lane's full FIFO would never end. No freeze is started or kept while the bridge waits for a lane (``lane_wait``, synchronized into the core clock). A lane can then see ``out_ready`` low for a few cycles, and whether it does can depend on the host's pace.

The core side of each output FIFO runs on the free core clock with the run enable, so its fill keeps following the host's reads while the core is frozen. Every other FIFO core side, the trace buffer's core half and every core unit hold still during a freeze, and read returns wait in the return FIFOs. Trace stamps, ``EOF`` word 2 and every cycle count of the core count unfrozen cycles only.

The ``host_stall`` scenario stops the host's reads for 400 µs in mid-frame. In ``make sim`` at 39d3ec4 it measured 24,208 frozen core cycles (20,124 with the 32-word FIFOs of release 1.0), no freeze of an odd number of core cycles and no output stall while the bridge waited on the host, and the frame matched the model.

The ``host_pause_load`` scenario runs the host at its required 300 MB/s (see the host timing guide) and pauses it for 100 µs while a slot loads during a 256x128 frame. It fails on any freeze that starts while both FIFOs hold 1,008 words or fewer, on any host word that the chip hands over while a lane has held 512 words at the host side for more than eight host cycles with the chip taking device words, and when no lane reaches 512 words. Seed 1 in ``make sim`` at 39d3ec4 gave 502 freezes and no early one, 12,112 frozen core cycles, a peak of 1,024 words at both sides (reached while the bridge waited for the other lane, when no freeze is kept), 7,450 host cycles at the output-first mark with no host word taken, and a frame that matched the model.

The read returns still arrive at core cycles that depend on the SDRAM clock and on refresh, and a lane can still stall on ``out_ready`` while the bridge waits on the other lane. The replay capture records both in unfrozen-cycle time and sends them to the host in ``CAPTURE`` packets, as the interface document describes under "Replay capture". Its queues freeze the core when they pass 384 of their 1,024 entries, with the same exception for a bridge that waits for a lane's words.

Trace buffer
------------

The trace buffer records the block-level events of ten core ports: the front end, the estimator, and the fetch engine, filter lane, OBMC blender and packer of each lane. The event codes, the register trigger, the post count, loss events and the ``TRACE`` packet format are fixed in the interface document.

The buffer has a core half and a control half. The core half runs on the gated core clock, so its stamp counts unfrozen cycles and restarts at 0 in the cycle after the frame start toggle reaches the core, as the ``EOF`` cycle count does. Each cycle with events takes one entry of a four-entry group queue, which is drained one event per core cycle into staging slots. The control half takes up to two staged events in every control cycle and writes them into two banks of 2,560 words of 62 bits, 5,120 events and 18 EBR. The unit's default is 6,144 events, which its own testbench uses, and the subsystem builds it with 5,120 to leave block RAM for the output FIFOs (see `EBR budget`_). It keeps running while the core is frozen or in reset, so a dump never waits for the core.

The path carries one event per core cycle on average. A cycle that finds the group queue full loses its events, and a run of lost events is stored as one loss event with the count. Both fetch engines issue and return misses in the same cycles at the start of a superblock, so loss events are normal there.

A dump (``TRACE_DUMP``) stops the recording and sends the store oldest first in packets of at most 512 events. A full store of 5,120 events takes about 15,400 control cycles (0.62 ms). You must set ``CONTROL.trace_arm`` again to record again. The ``trace_dump`` scenario checks the stamps, codes and lanes, the trigger with its post count and the block events of each lane against the model.

Protocol models
---------------

The load, frame and flush protocol and the tile cache pipeline are model-checked in Murphi. You run both with ``make -f mk/protocol.mk protocol``, outside CI. The runner (``protocol/run_models.sh``) installs rumur from the Debian package if it is missing, compiles each model with ``cc -O2 -mcx16`` and runs it with a limit of five minutes. It fails on any error, deadlock (a state from which every rule leads back to itself), failed liveness property or time-out. It then removes each fix in turn and checks that the model finds its counterexample again.

.. list-table::
   :header-rows: 1

   * - Run
     - States
     - Time
     - Result
   * - ``load_frame``
     - 22,264,179
     - 253 s
     - No error
   * - ``tile_cache`` (two ways)
     - 18,967,496
     - 77 s
     - No error
   * - ``tile_cache_one_way``
     - 4,249,904
     - 11 s
     - No error
   * - ``load_frame`` without the number check, with a dropped write counted, with two load numbers
     -
     -
     - Each fails, slot validated before its writes
   * - ``load_frame`` without the packet time-out
     -
     -
     - Fails, deadlock
   * - ``load_frame`` with a core reset while a start is held
     -
     -
     - Fails, a held start outlives its frame
   * - ``tile_cache`` with two tiles of a unit in one set
     -
     -
     - Fails, fill lands in a line that another tile owns
   * - ``tile_cache_one_way`` without the in-use rule
     -
     -
     - Fails, fill lands in a line that another tile owns

The times are from four threads (``PROTOCOL_THREADS=4``) on a shared 15-thread machine under load, at commit 62767a6, where the load model first holds both the device load numbers and the held start. ``load_frame`` came within 47 s of the limit. The runner uses every thread when ``PROTOCOL_THREADS`` is not set. Each idle field is undefined, so states differ only in what matters.

Load and frame model
~~~~~~~~~~~~~~~~~~~~

``protocol/load_frame.m`` models the host, the bridge, the two channels' write queues and controllers, the fence reports and the sequencer as messages. The host sends loads (``LOAD_BEGIN``, one ``MEM_WRITE`` per channel, ``LOAD_END``) and ``FRAME_START`` packets in any order, and may write channel A's part of a load into the next target. The sequencer grants loads with a load number from a counter, the bridge stamps the load's fences with it and passes a dropped flag with ``LOAD_END``. A running frame reads its slot on channel A and the mode-info region on channel B. Up to two faults strike at any point: a reset of the core or of either channel, a host reset with the link down, or a host restart with the clock running, after which the old session's packets still arrive and the bridge times out while it holds a claim. A message that its receiver does not expect in its state is an error, for example a claim result while the bridge does not wait or a read return without an outstanding read.

The size is the smallest at which requests collide: two slots and one region, three load numbers, one-entry packet and request queues, and two-entry write queues per channel. At this size a fence in flight carries one of the three most recent numbers, as `Load numbers`_ derives for the RTL at its own size. Three faults, as in the first version of the model, took more than five minutes with three threads, so the model now stops at two. Every counterexample below needs at most two.

.. list-table::
   :header-rows: 1

   * - Property
     - Check
   * - Ownership
     - A write reaches the SDRAM only on a target that is neither valid nor in use. A target is loading only under the live claim, and a loading target is never in use. A held start belongs to a running frame, so the core never reads for a frame whose slots are not in use
   * - Data
     - A target becomes valid only when both channels hold the live load's writes. A frame read returns the data of the load that made the target valid
   * - Order
     - Fences count only after the writes ahead of them, which the data check shows
   * - Deadlock
     - No state without progress, and from every state a state is reachable with no claim held and one with no frame running

The model makes these simplifications, so it does not cover what depends on them.

* The claim is held until the load completes or is cancelled. The control RTL releases it at ``LOAD_END`` and lets further targets load while fences travel.
* The sequencer takes a fence report before any request, because the control RTL takes a fence in the control cycle that it arrives. Without this rule a report could wait in the model while any number of loads are granted.
* A read is served in one step, and a flush is instant. The read-flush handshake of design review row 6 is left to the testbench.
* Each controller writes a whole burst in one step and a channel reset takes one step.
* A restarted host sends nothing until the bridge has timed out or holds no claim, which is the rule that the interface gives you. The packets of the old session are whole, so the model does not show a packet cut in the middle.
* A host reset during a held start leaves the frame to a later core reset or to its end. The control RTL always resets the core once the start has gone out.

The runner removes four fixes in turn.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Counterexample
   * - ``load_frame_no_number_check``
     - Fences count whatever their number, and the host writes only inside its target
     - A load of slot 0 is cancelled by a channel B reset while its writes are queued. The bridge, not yet aware, queues the fences of its ``LOAD_END``, and a reload of slot 0 is granted. Both old fences count, and slot 0 becomes valid with channel B's data never written
   * - ``load_frame_dropped_write``
     - ``LOAD_END`` with a dropped write completes the load
     - A load writes channel A's part into the next target, and its own target becomes valid without it
   * - ``load_frame_narrow_counter``
     - Two load numbers
     - A load with a dropped write is refused while its fence waits in channel A's queue. Two grants later the counter gives the same number again, and the old fence counts for the new load before the new load's channel A data is written
   * - ``load_frame_no_timeout``
     - The bridge never times out
     - A host restarts after its ``LOAD_BEGIN``. The bridge takes the old claim, and the new session waits for ever (deadlock)

The first version of the model had host tags and found two counterexamples, which the load numbers remove. In the first, a load with tag 1 was cancelled by a channel B reset after its fences were queued, a reload with tag 0 was cancelled by a host reset while tag 1's fences waited on the control side, and a third load with tag 1 was granted and validated by the old fences. The second is the first row of the table above, with tag 1 reused.

One more counterexample fixed the held start. A frame start came while the core was still starting up after a core reset and was held. A second core reset then ended the frame, cleared ``SLOT_IN_USE`` and left the start held, so the start would have reached the core after the core became ready, with its slots free to load.

Tile cache model
~~~~~~~~~~~~~~~~

``protocol/tile_cache.m`` models one fetch engine cycle by cycle as it is built: the walker's three stages and its idle, tiles, drain and push steps, the tag memory with the last-use numbers, the victim choice with the in-use rule, the fill tables and burst assembly of both channels with their alternate writes, the issue and fill counts, the unit queue and the loader, errors, and the sweep at frame start. Each cycle the model chooses whether a burst completes on each channel, whether it carries an error and whether the loader's consumer takes a unit. A separate rule offers units of one or two tiles.

The size is two sets, three tiles per set, two slots, a lookahead of two units, at most three units per frame and two reads in flight per channel. With two ways and a lookahead of two, a set never holds two lines in use when a third tile arrives, so the in-use rule is never tested. The runner therefore runs the model a second time with one way.

.. list-table::
   :header-rows: 1

   * - Property
     - Check
   * - Ownership
     - A fill lands only in a line whose tag still names the filled tile. The loader finds each of its lines still holding its tile
   * - Data
     - The loader reads the tile of the current frame's slot, or a tile flagged as retired with error
   * - Order
     - A tile is held in one way of its set at most. No tag read meets a write to the same set in one cycle
   * - Deadlock
     - No state without progress

The model restarts the unit numbers and counts at each frame start, which is exact because they are all equal on an idle lane. It does not model the window data path, the read request register and its back-pressure, the trace queue or a reset in mid-frame. A burst arrives as one event, and the next burst of a channel only after the last one is written, which the eight words of a burst guarantee. The liveness property was left out of this model, because it took longer than five minutes. Deadlock is still checked.

Writing the model settled three points.

* The walker must never look up a set that a decision writes in the same cycle, because the RAM wrapper leaves such a read undefined. An earlier cache design with a one-cycle tag forward failed in the model when the compare stage stalled while holding a stale read. The built engine avoids the case altogether, and the model confirms it. When two tiles of one unit share a set, the second lookup decides on tags read before the first one wrote, both take the empty way 0, and the first tile's fill lands in the line of the second.
* Without the in-use rule, a unit that misses a tile in a set of one way loses its line to the next unit's miss in that set before it is loaded, and its fill lands in the other tile's line.
* The loader compares fill and issue counts in modular arithmetic, so the count range must exceed twice the largest lead of the fills over a queued unit's count. The model's first counts of four values deadlocked on this. In the RTL the lead is at most 256 units × 25 tiles = 6,400, below the 8,192 that 14-bit counts allow.

Test plan
---------

The design review table lists every fault found in the plan with the test or run that covers it. The checks below are run from the repository root. Each result names the commit of its run, and 39d3ec4 is the integration of the changes after release 1.0.

.. list-table::
   :header-rows: 1

   * - Target
     - What it runs
     - Result
   * - ``make test``
     - The CI checks, in four phases, the checks of a phase side by side. The rows below marked CI are among them
     - 34 of 34 passed at 48ceadb from a clean clone with no HOME (642 s, beside a release run). At 39d3ec4 it gave 25 passed and 6 failed, each since fixed (design review rows 59 to 68)
   * - ``make lint``
     - Verilator lint of the ASIC build
     - Passes at 39d3ec4 (CI)
   * - ``make synth``
     - Synthesis of the FPGA image with ``flow/synth.tcl``
     - 201 of 208 DP16KD, 40,650 LUT4, 41,540 FF, 96 MULT18X18D at 4d34505 (release run)
   * - ``make lane-test``, ``fetch-test``, ``front-test``, ``obmc-test``, ``trace-test``, ``sdram-test``, ``host-test``, ``estimator-test``, ``capture-test``
     - Unit testbenches
     - Every one passes at 39d3ec4 (CI), for example ``lane-test`` 78 passed and ``fetch-test`` 32
   * - ``make model-test``, ``make model-plant``
     - Model unit tests, each also on its planted input
     - 21 passed, each planted input caught, at 39d3ec4 (CI)
   * - ``make core-sim``
     - Core bench against the model, 17 short streams, five of them 12-bit
     - 17 passed at bff2799
   * - ``make core-sweep``
     - 128 runs of sizes 16x16 to 256x144 and the named small streams, with and without freezes, through both wrapper sets
     - 128 passed at 39d3ec4, traces of both wrapper sets equal
   * - ``make core-sweep-full``
     - The 13 named 1080p streams with freezes, through both wrapper sets
     - 13 passed at bff2799, traces equal
   * - ``make golden``, ``make golden-full``
     - Block-trace digests of 23 short runs and of 13 one-frame 1080p runs against ``tests/cases/golden.txt``, and a changed digest that must be caught
     - 23 and 13 identical at f27cd5e, and the changed digest caught in each set
   * - ``make core-perf``
     - The 13 named 1080p streams with three memory models
     - 39 passed at ecf1acc, ``bound-reference`` again at 838af64, frame rates in `Core-cycle rates`_
   * - ``make core-reads``, ``make core-reads-full``
     - Tile bursts of each lane in the core bench against the model's cache, 8 short or cut streams and the 13 named 1080p streams
     - 8 passed at f27cd5e and 13 at bff2799, with equal counts on every lane
   * - ``make core-rate-target``, ``make core-rate-target-planted``
     - Lowest rate of the ten target streams against 15 frames/s, and planted result sets with a slow, a missing and a wrong-memory target stream
     - Passes, lowest 16.05 frames/s on ``bound-reference``, and each planted set fails
   * - ``make sim``
     - Top-level testbench, 27 scenarios (listed below)
     - 27 passed at 48ceadb (CI). ``make sim-seeds`` passes 27 of 27 on each of testbench seeds 2, 3 and 1 in the release run of 4d34505
   * - ``make sim-fpga``
     - The scenarios of ``make sim`` on the FPGA top, with a slow or fast oscillator
     - 27 of 27 with each oscillator in the release run of 4d34505
   * - ``make rates``
     - Three 1080p frames of each target and limit stream through the FPGA top in board time, the host at its requirement
     - At ecdf49e and 0daeb01: ``mixed-reference`` 14.51 and ``bound-reference`` 13.43 frames/s miss in board time, every other target stream holds (`Test streams`_). The release run of 4d34505 gives 14.51 and 13.42, and every other target stream holds
   * - ``make rates-planted``
     - The rate table on ten planted run folders (a crash, a time-out, a lost, unparsed or repeated line, a frame that differs, no model figures, an armed run with no capture words, a missing run, a wrong clock)
     - Passes, every plant fails the table
   * - ``make tb_capture_edge``
     - The ``frames`` scenario with SDRAM capture edge 1
     - Passes at 39d3ec4 (CI), because the frame fails as it must
   * - ``make tb_wrapper_equivalence``
     - ``small-mixed`` through both wrapper sets
     - Passes at b9521b8, 147,684 trace lines identical
   * - ``make capture-faults``, ``make capture-replay-faults``
     - Five planted faults in copies of the capture unit against its testbench, and four through ``replay_run``
     - ``capture-faults`` 5 of 5 and ``capture-replay-faults`` 4 of 4 caught at 39d3ec4, each by its named check
   * - ``make replay-test``, ``make replay-top-capture``
     - Replays of core bench and top-level captures, with planted captures
     - Both pass at 3b10f5c (CI), 6 of 6 planted captures caught
   * - ``make load-faults``
     - Seven planted faults in copies of the control unit and the parser, each against its load scenario
     - 7 caught at 39d3ec4. The script builds its benches only with a build folder given as a relative path
   * - ``make mutants``
     - The planted-fault table ``tests/cases/mutants.tsv``
     - Passes at 3b10f5c (CI), every row that is not equivalent or a repeat caught
   * - ``make check-pins``, ``make check-pins-planted``, ``make doc-pins-check``, ``make doc-pins-planted``
     - Pins and banks of the constraint file against the netlist and the pin table, with planted errors
     - All pass at 39d3ec4 (CI)
   * - ``make model``
     - Protocol models, each with its fixes removed once
     - Not run at 39d3ec4, no protocol changed since it passed
   * - ``make netlist-smoke``
     - A core cut from the image's own synthesis script, with the project's DP16KD and MULT18X18D models, against the core bench. A block RAM read that meets a write of the other port gives an unknown word and fails the test
     - Passes at b9521b8, 2,891 and 147,684 trace lines identical to the RTL, no collision
   * - ``make netlist-top``, ``make netlist-top-planted``
     - The flat netlist of the image, FPGA top with its PLL and I/O cells, in the top-level testbench with the SDRAM and USB FIFO chip models, scenario ``netlist_frame``, with the same collision model. The planted copy inverts one packer block RAM data input
     - Passes at b9521b8, both lanes match the model, no collision. The planted copy fails on lane 0
   * - ``make check-crossings``
     - Crossings in the netlist and in the route of the committed seed
     - Passes in the release run of 4d34505: the structural check (3,963 crossing bits in 143 groups, 0 reset crossings) and the routed check on the committed seed 1 (worst Gray pointer bit 1.16 ns against 8.00 ns, least settling 7.60 ns against 4.5 ns, 16 word groups with at least 18.12 ns of slack)
   * - ``make hold``
     - Hold of every same-clock register pair over a route's SDF, with the routed clock network
     - Passes on all four seeds of the release run of 4d34505 (worst slack 0.143 ns on ``clk_core``, seed 3; 0.147 ns on the committed seed 1)
   * - ``make hold-planted``, ``make check-crossings-planted``, ``make release-timing-planted``
     - Planted faults in copies of the SDF, the clock routes, the routed figures and the seed logs
     - All pass at 3b10f5c (CI), every planted fault caught
   * - ``make check-resets-planted``
     - A register of one reset domain decoded by registers that its reset does not clear, in a small test design
     - Passes, the planted reset crossing caught. On the image netlist of f39db1e the structural check fails with 15 reset crossings, and with the reset handshakes of bd605d5 it passes with none
   * - ``make fourstate``
     - Four-state reset run of the ASIC build in Icarus
     - Passes in the release run of 4d34505, no unknown control bit in 20,545 samples after reset
   * - ``make coverage``
     - Line coverage of the unit benches, the core bench and the top-level testbench
     - 96.5% of 4,985 lines against 90% in the release run of 4d34505
   * - ``make ooc-paths``
     - The long paths of the image timed out of context with the image's synthesis options
     - Fails at commit 4693d59. Every route that finishes meets its clocks (worst: core 77.04 MHz against 66.7, sdram 136.78 and host 141.22 MHz against 133), but the static placer stalls on seed 1 of the read path harness and seed 2 of the fetch engine (run record "Units and long paths out of context after the merge")
   * - ``make growth-12bit``
     - Each unit at 12 and 10 bits and at release 1.0 with the image's options
     - Every unit within a tenth on the 12-bit change alone at 07b7e48 (`Growth at 12 bits`_). Not run at 39d3ec4

The scenarios of ``make sim`` are ``frames``, ``fence_after_load``, ``core_reset_reads``, ``core_reset_mid_packet``, ``channel_reset_reads_a``, ``channel_reset_reads_b``, ``channel_reset_load``, ``host_clock_stop``, ``load_claim``, ``load_during_frame``, ``back_to_back``, ``trace_dump``, ``host_stall``, ``replay_run``, ``bit_depth_switch``, ``host_pause_load``, ``load_tag_reuse``, ``channel_reset_load_tags``, ``host_restart_mid_burst``, ``load_out_of_range``, ``abort_load_fences``, ``start_after_core_reset``, ``core_reset_in_start_wait``, ``load_held_channel``, ``capture_link_loss_end``, ``capture_burst_records`` and ``load_after_short_channel_reset``. You run one of them alone with ``make tb_<scenario>``.

The counterexamples of the protocol models call for four testbench cases, and three of them are written.

.. list-table::
   :header-rows: 1

   * - Test
     - Case
     - Present cover
   * - ``tb_channel_reset_load_tags``
     - Load a few bursts of a slot with the SDRAM clock held, reset channel B after ``LOAD_END`` has queued both fences, and reload the slot while channel A's old fence still waits. The old fence must not count, and the slot must become valid only on the reload's own fences
     - Passes. One fence of the earlier load arrives during the reload
   * - ``tb_load_tag_reuse``
     - The same start, then a host reset cancels the reload after the old fence has arrived, and a third load of the slot follows. The three load numbers must differ and the frame must match the model. The host reset flushes both write queues, so in the RTL no fence of the first load can be left for the third
     - Passes
   * - ``tb_fetch_set_index``
     - The tiles of each unit fall in different sets, the next unit's first lookup comes two or more cycles after the last decision, and no set is read and written in one cycle, checked by a module bound into the RTL during every run of the fetch unit testbench
     - Passes at both cache sizes. It fails on a set index without ``tx`` bit 0 and on a walker that starts the next unit before the last decision
   * - ``tb_fetch_evict_in_use``
     - Units that need more tiles of one set than it has ways, within the lookahead, with slow returns. No window may carry another tile's samples
     - ``make fetch-test`` with its 768-tile cache and a lookahead of 64 units, and the tile cache model

Known issues
------------

The README lists the open issues of the current release, each with its figure and reason, and the design review table the status of every fault found in the plan.

