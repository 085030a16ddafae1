SDRAM channel
=============

Each of the two SDRAM channels is one ``yav1_sdram_channel``. It contains the command controller (``yav1_sdram_ctrl``), the three clock crossings of the channel and the registered pins. The core reads 8-word bursts through the read port of the interface specification, the host writes bursts and fences through the write queue, and the control side sees fence completions and the channel reset. The controller runs on the 100 MHz sdram clock, and every pin is registered in its I/O cell on that clock.

Ports
-----

The core read port and the write queue entry follow the interface specification. The other ports are listed below.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk_core``, ``ce_core``, ``rst_core_n``
     - in
     - 1
     - core
     - Core clock, run enable and core reset
   * - ``rd_req_*``, ``rd_ret_*``
     - mixed
     -
     - core
     - Read port, as in the interface specification
   * - ``clk_host``, ``rst_host_n``
     - in
     - 1
     - host
     - Host clock and host reset
   * - ``wq_valid``, ``wq_ready``, ``wq_entry``
     - mixed
     - 1, 1, 34
     - host
     - Write queue entry (address, 8 data words, or fence)
   * - ``clk_ctrl``, ``ce_ctrl``, ``rst_ctrl_n``
     - in
     - 1
     - control
     - Core clock, control enable (every second core cycle) and control reset
   * - ``fence_valid``, ``fence_data``
     - out
     - 1, 32
     - control
     - A fence has completed. Valid for one control cycle, with bits ``[31:0]`` of the fence entry
   * - ``chan_reset_req``
     - in
     - 1
     - control
     - Holds the channel in reset while set
   * - ``chan_in_reset``
     - out
     - 1
     - control
     - Set from the reset request until the controller has finished its initialisation
   * - ``clk_sdram``, ``rst_sdram_n``
     - in
     - 1
     - sdram
     - SDRAM clock and power-on reset of the channel
   * - ``sdram_*``
     - mixed
     - 56 pins
     - sdram
     - ``clk``, ``cke``, ``cs_n``, ``ras_n``, ``cas_n``, ``we_n``, ``ba[1:0]``, ``a[11:0]``, ``dqm[3:0]``, ``dq[31:0]``

.. list-table:: Parameters
   :header-rows: 1

   * - Parameter
     - Default
     - Meaning
   * - ``POWERUP_CYCLES``
     - 20,000
     - Power-up wait in sdram cycles (200 us). CKE rises halfway through
   * - ``REFRESH_CYCLES``
     - 750
     - Refresh interval in sdram cycles (7.5 us)
   * - ``CAPTURE_EDGE``
     - 2
     - Sdram edge, counted after the part's launching edge, at which read data is used. Only 2 is correct

Controller
----------

After power-on the controller waits ``POWERUP_CYCLES`` with NOP commands, then issues PRECHARGE ALL, LOAD MODE REGISTER and eight AUTO REFRESH commands. The mode word is 0x033 (burst length 8, sequential, CAS latency 3, burst writes). After a channel reset it skips the wait and issues PRECHARGE ALL, LOAD MODE REGISTER and one AUTO REFRESH, so the array keeps its contents.

A refresh keeper, reset only at power-on, counts one owed refresh every ``REFRESH_CYCLES``. A refresh is served between accesses, ahead of reads and writes. The longest access is about 26 cycles, so a refresh is never late by more than 0.3 us.

While the channel is held in reset, the keeper drives the command pins itself. It waits 11 cycles for a cut burst, its write recovery and tRAS to pass, issues PRECHARGE ALL, and then issues each owed refresh. The controller leaves its reset state only after the keeper has seen the release and its last refresh has finished tRFC. A channel reset of any length after the power-on initialisation therefore keeps the array refreshed. The keeper refreshes an initialised array only, so a channel reset during that initialisation stops refresh until it is released. After the release the controller runs the initialisation from PRECHARGE ALL with all eight refreshes, and the array holds no data before that.

Reads and writes are served one burst at a time with an open-row policy over four banks. A row stays open until another row of the same bank is needed or a refresh closes every bank. When both a read and a write are waiting, they alternate, so neither can starve. The head read is held in flops, and the controller takes it only when the return FIFO has room for it and for every read already taken, because a return can never be refused.

A write burst is staged in eight registers before the WRITE command, since the burst must reach the pins in eight consecutive cycles. An address or a fence that arrives while a burst is being staged discards the partial burst, which is what a host reset leaves behind. A fence is passed to the control side only when the stage is empty and the last write has finished write recovery, so every earlier write of the channel is in the array.

The controller times every command from the part figures below. Each figure is divided by a period of 9,990 ps and rounded up to whole cycles, so the minimum times still hold with the sdram clock 0.1% fast.

.. list-table:: Part figures, all assumed for a -6 speed grade 256 Mbit x32 SDR SDRAM
   :header-rows: 1

   * - Figure
     - Assumed value
     - Cycles at 100 MHz
   * - CAS latency
     - 3
     - 3
   * - tRCD, tRP
     - 18 ns
     - 2
   * - tRAS
     - 42 ns
     - 5
   * - tRC, tRFC
     - 60 ns
     - 7
   * - tRRD, tWR
     - 12 ns
     - 2
   * - tMRD
     - 2 cycles
     - 2
   * - Refresh
     - 8,192 per 64 ms (7.8125 us)
     - 750 used
   * - Power-up wait
     - 100 us
     - 20,000 used
   * - tAC (CL 3), tOH, tHZ
     - 5.4 ns, 2.5 ns, 5.4 ns
     -
   * - tIS, tIH (command, address and write data)
     - 1.5 ns, 0.8 ns
     -

Bus turnaround is fixed in cycles between commands. A WRITE follows a READ by at least 12 cycles (burst, CAS latency and one spare), so the last read word has left the bus before the FPGA drives it. A PRECHARGE follows a WRITE to the same bank by at least 9 cycles (the burst and tWR).

I/O timing budget
-----------------

The SDRAM clock is forwarded inverted through an ODDRX1F (D0 low, D1 high), so the part's rising edge comes half a cycle after the internal rising edge that launches commands and write data. Read data is captured at the second internal rising edge after the part's launching edge. No phase-shifted capture clock is used, because each ECP5 I/O cell has one clock. Both channels have the same structure and, on the route below, the same figures, so one budget covers channel A and channel B.

Routed and database figures
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The figures were extracted from seed 1 of a trial route of commit 8d9bb58 with the release settings. In the release run of 4d34505 they are identical to those of its committed seed 1 (``make io-figures-check``), so they are the figures of that release route. ``make release`` runs ``make io-figures-check`` on the committed seed's route and fails when the tables differ from it. ``make hold`` reads the SDF that nextpnr writes and lists every I/O register with its clock arrival and its route to or from the pad. ``make io-figures`` groups these by signal and sets the I/O logic and LVCMOS33 pad figures of the Trellis speed-8 database, which nextpnr uses, beside them. The I/O cells are placed at fixed pins, so a later route of the same constraint file is expected to give the same table. You can compare the table with the report of another route with ``make io-figures-check``.

.. include:: timing_sdram_routed.inc

The SDF does not contain every part of these paths, and the budget fills the gaps as follows:

* The pad buffers have no delay in the SDF. The budget takes them from the database, the minimum on one path and the maximum on the other.
* The I/O logic of nextpnr-ecp5 0.11.1 has no arc from the clock to the pad and no setup or hold check for pad data. The clock-to-output, setup and hold figures are taken from the database.
* The global clock network is given 0 ps on every branch. The clock arrival of 0.150 ns in the table is the route from the PLL output to the global buffer. The ODDRX1F of the forwarded clock and every command, data and capture register of the channel are on ``clk_sdram``, so the insertion delay of the network is common to all of them and cancels. What remains is the skew between two I/O registers of one channel, which the SDF gives as zero. The margins below are therefore stated without skew. A skew as large as the smallest margin (1.27 ns, read hold) would use it up, and no skew figure of the device has been measured or checked.

.. list-table:: Assumed figures
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - Part figures tAC, tOH, tIS, tIH
     - 5.4, 2.5, 1.5, 0.8 ns
     - assumed, from the part figures above
   * - Board delay, each way
     - 0.2 to 0.6 ns
     - assumed, with the clock and every other line of one channel routed to equal length
   * - Duty cycle of the PLL output
     - 50%
     - assumed. The part's edge comes from the falling edge of ``clk_sdram``
   * - Skew between I/O registers of one channel
     - 0 ns
     - nextpnr's model, not the device's

Commands and write data
~~~~~~~~~~~~~~~~~~~~~~~

Times are from the internal rising edge that launches the command. Equal trace lengths cancel the board delay.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value (ns)
   * - Part clock edge at the pad, 5 + ODDRX1F 0.739..0.743 + route 0.100 + pad 1.819..2.193
     - 7.658 to 8.036
   * - Command, address, DQM and write data valid at the pad, 1.018 + route 0.100 + pad 1.819..2.193
     - 2.937 to 3.311
   * - First write word driven, 0.763 + route 0.050 + pad 2.113..2.542
     - 2.926 to 3.355
   * - Setup, 7.658 - 3.311 - tIS 1.5
     - 2.85 margin
   * - Setup of the first write word, 7.658 - 3.355 - tIS 1.5
     - 2.80 margin
   * - Hold, 10 + 2.937 - 8.036 - tIH 0.8
     - 4.10 margin

Reads
~~~~~

Times are from the internal rising edge before the part's launching edge. The capture edge is at 20 ns.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value (ns)
   * - Part clock edge at the part, 7.658..8.036 + board 0.2..0.6
     - 7.858 to 8.636
   * - Data valid at the capture register from, 8.636 + tAC 5.4 + board 0.6 + pad 0.970 + route 0.050
     - 15.656
   * - Data valid at the capture register until, 7.858 + 10 + tOH 2.5 + board 0.2 + pad 0.921 + route 0.050
     - 21.529
   * - Setup, 20 - 15.656 - 0.317
     - 4.03 margin
   * - Hold, 21.529 - 20 - 0.258
     - 1.27 margin

Margins
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Direction, channels A and B
     - Setup margin (ns)
     - Hold margin (ns)
     - Database figures only, before the route
   * - Command, BA, A and DQM to the part
     - 2.85
     - 4.10
     - 2.85, 4.10
   * - DQ write data to the part
     - 2.80 (first word), 2.85
     - 4.10
     - 2.75, 4.10
   * - DQ read data to the capture registers
     - 4.03
     - 1.27
     - 4.18, 1.12

Every margin is positive with nextpnr's clock model. The routed clock route of 0.100 ns and data route of 0.050 ns move the read window 0.15 ns later, which takes 0.15 ns from the read setup margin and adds it to the read hold margin. The architecture estimated 3.8 ns of setup and 1.3 ns of hold on reads. The read hold margin is the smallest, and it shrinks with a shorter clock trace, so the clock trace must not be shorter than the data traces.

The paths from the controller's registers into the I/O registers are fabric paths on ``clk_sdram``. nextpnr times them with the rest of that clock, which reached 109.99 MHz on this route.

The first capture edge after the launching edge (10 ns) comes before the data is valid, and the third (30 ns) comes after the next word has replaced it. The SDRAM model in the testbench drives a read word only inside its valid window and a changing pseudo-random value outside it. Its default delays are the database figures without the two pad routes, so its window is 15.506 to 21.379 ns, 0.15 ns earlier than the window above. Either window holds only the second capture edge. A build with either wrong capture edge, or with the model's window moved 1.3 ns earlier or 4.5 ns later, fails on its read data.

The following are not covered by this budget: the skew of the device's clock network, the duty cycle of the PLL output, the data sheet of a real part and the board. The release route of the final commit has not yet been read for these figures.

Clock crossings
---------------

.. list-table::
   :header-rows: 1

   * - Crossing
     - From
     - To
     - Element
   * - Read requests, 20-bit burst address
     - core
     - sdram
     - ``yav1_async_fifo``, 16 entries
   * - Read returns, 32-bit words
     - sdram
     - core
     - ``yav1_async_fifo``, 32 entries
   * - Write queue, 34-bit entries
     - host
     - sdram
     - ``yav1_async_fifo``, 32 entries
   * - Fence completion, 32 bits
     - sdram
     - control
     - ``yav1_handshake``
   * - Channel live, init done
     - sdram
     - core, control
     - ``yav1_sync2``
   * - Channel reset request
     - control
     - sdram
     - Registered, then ``yav1_reset_sync``

The tags of accepted reads never cross. The core side keeps them in a 16-entry queue and attaches them to the returned words in order.

The FIFOs keep their storage in registers with an asynchronous read, which Yosys maps to LUT RAM. The single-clock RAM wrapper cannot hold a dual-clock FIFO. Their pointers cross as Gray code through ``yav1_sync2``, whose first stage is named ``sync_meta``, and the pointer registers end in ``_gray``. Both ends of a FIFO have no clock enable, so a user on the core side gates its valid and ready with ``ce``.

Flush on reset
~~~~~~~~~~~~~~

Either reset of a FIFO or handshake flushes both of its sides. Each side has its own ``yav1_reset_sync`` fed with the AND of both raw resets. Assertion is asynchronous, so a reset on one side clears the pointers of the other side at once, with no clock on either side. A side leaves reset two of its own clocks after both raw resets have been released. While the other side is held in reset this side therefore stays closed too, with ready and valid low, and it needs no edge of the other clock to get there. This is how the flush completes when the other clock is stopped while its reset is held. A side whose own clock is stopped stays closed until that clock runs again.

Core reset
~~~~~~~~~~

A core reset flushes the request and return FIFOs. On the sdram side the reset is held by ``flush_hold`` until the controller has finished or dropped every read it took. A read that is held or not yet issued is dropped at once, and the words of a read already issued are discarded because the return FIFO is still in reset. The FIFOs pass the hold on to the core side, so the read port stays closed until no stale word can reach it.

Channel reset
~~~~~~~~~~~~~

A channel reset resets the controller and all three FIFOs, and the host side of the write queue closes with it. The core side sees the reset through a synchronizer, closes the read port, and retires every outstanding read in order with error words (data zero, error set). A burst that was partly returned is completed with error words, so every request gets exactly 8 words. The port opens again once the last read has been retired and the channel has restarted. A write burst cut by the reset is masked by DQM, which is high while the controller is in reset. Bursts and fences still queued are lost, which is why the control side marks unfenced slots invalid.

The keeper refreshes the array while the channel is held, as described under Controller. Its commands are merged with the controller's by an AND of the active-low command bits, which is safe because the controller sends only INHIBIT while in reset and the keeper sends only NOP while the channel runs.

Host reset
~~~~~~~~~~

A host reset flushes the write queue. A burst cut part-way is discarded when the next address or fence arrives, and it is never written.

Verification
------------

``make -f mk/sdram.mk sdram-test`` builds the testbench with Verilator and runs every case. The core clock (50 MHz), host clock (100 MHz) and sdram clock (100 MHz) drift against each other, and the core run enable drops about one cycle in eight. The SDRAM model checks every timing figure in the table above, the mode word, commands to open or closed banks, interrupted bursts, bus contention between a read and a following write, the gap between refreshes (at most 15.625 us) and the refresh rate (at most 8 behind 8,192 per 64 ms, counted from the end of initialisation). Any model error fails the case in which it happens.

.. list-table::
   :header-rows: 1

   * - Case
     - What it checks
   * - ``initialisation``
     - Power-up sequence, then the test pool is loaded and fenced
   * - ``traffic``
     - 400 random bursts with fences and 200 reads over four banks, checked against a scoreboard. Each fence is checked against the model's array when it is reported
   * - ``collisions``
     - Writes, fences and reads on one word, on two rows of one bank and on a second bank
   * - ``throughput``
     - 64 reads in one row, 64 reads over random rows and 64 writes in one row, with the core enable held high. The rates are printed
   * - ``refresh_idle``
     - 300 us idle, then reads
   * - ``core_reset_after_N``
     - One-cycle core reset N core cycles after 16 reads. No stale or extra word after it, and a read offered during the reset is served
   * - ``channel_reset_reads_after_N``
     - Channel reset with reads in the request FIFO, the controller and the return FIFO. Every read returns 8 words in order, retired words carry zero data, and reads queued during the reset return the kept contents
   * - ``channel_reset_write_stage_S_plus_N``
     - Channel reset while a burst is staged (S 1), waiting (S 2) or on the pins (S 3). Fenced data survives and reloaded bursts read back
   * - ``channel_reset_held_120_us``
     - Channel reset held for 120 us. The model sees no refresh gap and reads after it return the kept contents
   * - ``host_reset_after_N_words``
     - Host reset after an address and N data words. The cut burst is never written and an entry offered during the reset is taken
   * - ``must_fail_*``
     - Builds with capture edge 1 or 3, or the data window moved 1.3 ns earlier or 4.5 ns later. Each must fail the traffic case on read data

The ``throughput`` case measured the following on one channel.

.. list-table::
   :header-rows: 1

   * - Traffic
     - Rate
   * - Reads in one row
     - 368 MB/s
   * - Reads over random rows
     - 321 MB/s
   * - Writes in one row, until the fence is reported
     - 173 MB/s

These are the figures of ``make sdram-test`` at 39d3ec4 with the enable clocking. The read port returns a beat of two words per core cycle, 400 MB/s at 50 MHz, which is the channel's own peak, so the port no longer limits reads. With one word per core cycle it carried 200 MB/s, and both read figures were 196 MB/s. Writes are limited by staging each burst before it is written.

Port rules are checked throughout. No ready is high on the read port or the write queue while its own side or the channel is in reset.

The same target runs a second testbench on an 8-entry ``yav1_async_fifo`` and a ``yav1_handshake`` between a 137 MHz and a 90 MHz clock, either of which can stop. Every word carries an epoch that changes at each reset, so a word from before a flush is caught after it.

.. list-table::
   :header-rows: 1

   * - Case
     - What it checks
   * - ``traffic``
     - 20 us of random traffic, in order, none lost, fill count never above 8
   * - ``write_reset``, ``read_reset``
     - A reset of one side in mid-traffic flushes both, and traffic resumes
   * - ``stopped_clock_held_reset``
     - Read clock stopped with its side held in reset, then a write reset. Both pointer sets and both toggles clear with no read clock edge, and the write side stays closed until the read side is released
   * - ``stopped_clock_running_side``
     - Read clock stopped with its side running, then a write reset. The read side is reset at once and opens when its clock returns
   * - ``first_cycle_after_reset``
     - Both sides reset while words are offered, which are taken once the flush completes

No ready or valid is high on either side while either raw reset is asserted.

A third testbench drives the SDRAM model directly. It runs a legal sequence, which must give no error, and then breaks each rule once (tRRD, tRCD, tRAS, tRP, ACTIVE to an open bank, READ to a closed bank, tWR, an interrupted burst, a WRITE into read data, REFRESH with a bank open, a wrong mode word and a refresh gap). Each must give an error. These rules are checked here because the controller cannot be made to break tRAS or tRRD, whose waits are always covered by longer ones.

A four-state run with Icarus takes the channel through power-on, one write, one read and each of its resets, and checks that no SDRAM control pin and no ready or valid on the core, host or control side is unknown from 100 ns after power-on. It uses a 200-cycle power-up wait and no SDRAM model.

``make -f mk/sdram.mk sdram-ooc`` synthesizes the channel and places and routes it out of context at 133 MHz on the LFE5U-85F, speed 8. The ASIC pin wrappers stand in for the I/O cells there, because I/O registers need placed pins. ``make -f mk/sdram.mk sdram-io`` places a pin harness on the channel A pins with the FPGA wrappers and checks that all 56 pins use an IOLOGIC site.

The channel is synthesized with the image's ``-nowidelut``. ``make ooc`` at commit 8bbfaf4, with the 64-bit read return, gave the following figures (seed 1, static placer).

.. list-table::
   :header-rows: 1

   * - Clock
     - Fmax (MHz), target 133
   * - ``clk_sdram``
     - 146.2
   * - ``clk_core``
     - 152.0
   * - ``clk_host``
     - 211.5
   * - ``clk_ctrl``
     - 334.0

The channel takes 1,138 LUT4, 57 LUT RAM write cells, 822 flip-flops, no EBR and no multiplier, against a plan of 1,800 LUTs and 4 EBR. With the 32-bit return it reached 153.5 MHz on ``clk_sdram`` with 1,151 LUT4 and 731 flip-flops. Each flag of the dual-clock FIFOs is computed from registers for both values of its handshake, and the handshake selects between the two in the last LUT, so the controller's ready no longer passes the pointer increment, the Gray conversion and the compare. The controller's return room check compares the return FIFO's count with the room left after the words still owed, which is computed from a register, instead of adding the three terms after the count. The pin harness on the channel A pins closes at 145.5 MHz with all 56 pin registers in IOLOGIC sites.

The following were not done. The testbenches use the ASIC wrappers only, so the FPGA wrappers are checked by synthesis and packing but not simulated. No line coverage was measured. The crossing-bound script that reads ``sync_meta`` and ``_gray`` is not part of this fragment.
