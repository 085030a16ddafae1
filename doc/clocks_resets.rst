Clock and reset plan
====================

The FPGA image has three clocks that are asynchronous to each other. One PLL, fed by the 25 MHz board oscillator, makes the 100 MHz sdram clock and the 50 MHz core clock. The USB FIFO bridge chip drives the 100 MHz host clock on ``usb_clk``. The control domain is the core clock with an enable in every second cycle, so it is not a clock of its own in the FPGA build. Every domain has an active-low reset that is released on the domain's own clock. The channel resets are also asserted on the sdram clock, and every other reset is asserted asynchronously.

The figures below are taken from the RTL (``rtl/fpga/yav1_fpga_top.sv``, ``rtl/yav1_subsystem.sv`` and the units they name) and from the specification. `Where the RTL and the documents differ`_ lists every disagreement found.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Frequency
     - Net
     - What runs on it
   * - osc
     - ``osc_25m``, ball A6, the dedicated input of the upper-left PLL
     - 25 MHz
     - ``osc_25m``
     - PLL reference only
   * - sdram
     - PLL output ``CLKOP``, which is also the PLL feedback
     - 100 MHz
     - ``clk_sdram``
     - Both SDRAM controllers and refresh keepers, their I/O registers, the sdram sides of the channel FIFOs and fence handshakes
   * - core
     - PLL output ``CLKOS``
     - 50 MHz
     - ``clk_core``
     - Core datapath through the run enable, the trace buffer's core half, the core sides of the channel and output FIFOs, the freeze decision, the status lights
   * - control
     - Enable on the core clock, high in every second cycle (``ctrl_phase``)
     - 25 MHz
     - ``clk_core`` with ``ce_ctrl``
     - Register file, tables, slot states, frame sequencer, host-clock watchdog, trace control, the control sides of the bridge FIFOs, fence handshake destinations, channel reset requests
   * - host
     - ``usb_clk``, ball B11, a primary clock input (``PCLKT0_0``)
     - 100 MHz, set by the bridge chip
     - ``usb_clk``
     - Host bridge, host sides of the write queues, output FIFOs and register FIFOs

nextpnr promotes ``clk_core``, ``clk_sdram`` and ``usb_clk`` to the global clock network (three DCCA) and places the PLL at the upper-left site (``EHXPLL_UL``), next to its input ball. The log of ``nextpnr-ecp5 --pack-only`` on the netlist of ``make synth`` shows both.

Each SDRAM channel also receives the sdram clock, forwarded inverted through an ODDRX1F in the I/O cell of ``sdram_a_clk`` and ``sdram_b_clk``. Read data is captured by the second internal sdram edge after the SDRAM's launching edge, so no capture clock exists. The margins are in the SDRAM channel document, section "I/O timing budget".

PLL settings
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Parameter
     - Value
     - Result
   * - ``CLKI_DIV``
     - 1
     - Phase detector at 25 MHz
   * - ``CLKFB_DIV``, feedback from ``CLKOP``
     - 4
     - VCO at 25 × 4 × 6 = 600 MHz
   * - ``CLKOP_DIV``, ``CLKOP_CPHASE``, ``CLKOP_FPHASE``
     - 6, 5, 0
     - 100 MHz, no phase shift
   * - ``CLKOS_DIV``, ``CLKOS_CPHASE``, ``CLKOS_FPHASE``
     - 12, 11, 0
     - 50 MHz, no phase shift

``RST`` and ``STDBY`` are tied low, dynamic phase shifting is off and ``LOCK`` enters the power-on reset. Both outputs come from one VCO, so the core and sdram clocks have a fixed 1:2 ratio and phase. nextpnr times no path between two PLL outputs, however, so every path between them is treated as asynchronous and crosses through one of the elements listed under `Clock crossings`_.

Timing constraints
~~~~~~~~~~~~~~~~~~

The constraint file gives four frequencies: ``osc_25m`` 25 MHz and ``usb_clk`` 100 MHz on their ports, ``clk_core`` 50 MHz and ``clk_sdram`` 100 MHz on the PLL output nets. The control domain has no constraint of its own, so its paths are timed at the core period of 20 ns, which is conservative for a path between two control registers. No false path or multicycle constraint is given, because nextpnr ignores ``set_false_path``. The crossings are bounded by ``make check-crossings`` instead.

Enables and clock gates
~~~~~~~~~~~~~~~~~~~~~~~

The RTL names a clock gate wherever the ASIC clock would be gated. ``yav1_clock_gate`` passes the clock through and returns the enable as ``ce`` in the FPGA build, and gates the clock with an enable latched while the clock is low in the ASIC build.

.. list-table::
   :header-rows: 1

   * - Enable
     - Made by
     - Drives
   * - ``ce_ctrl``
     - ``ctrl_phase``, a register on the core clock that toggles in every cycle from 0 after the control reset
     - Every control-domain unit
   * - ``ce_core``
     - ``core_run``, a register on the core clock that is updated only when ``ctrl_phase`` is high and is 1 in reset
     - The core, the trace buffer's core half and the core sides of the channel FIFOs. The output FIFOs' core sides take the free core clock with this enable, so their fill follows the host while the core is frozen

A unit port on the control domain takes the control clock at its boundary, the gated clock in the ASIC build and the core clock with ``ce_ctrl`` in the FPGA build. The bridge's ``ctrl_clk`` and each channel's ``clk_ctrl`` and ``ce_ctrl`` are such ports. The bridge takes no enable, so the control unit qualifies its valid and ready toward the bridge's FIFOs with ``ce_ctrl``, and those FIFOs move only on control edges in both builds.

``core_run`` falls when either output FIFO holds more than 1,008 of its 1,024 words, unless the bridge waits for a lane's words, and a freeze therefore lasts whole control cycles. The specification describes the freeze in its section "Host stalls and freezes".

Note that the two-flop synchronizers of the control domain (``u_control.u_sync``, ``u_trigger_sync``) have no enable. In the FPGA build they sample on every core edge, in the ASIC build only on control edges, so an asynchronous input can reach control one core cycle earlier in the FPGA build.

Resets
------

The power-on reset ``arst_n`` is the AND of the PLL ``LOCK`` and the ``board_reset_n`` pin, formed in ``yav1_fpga_top``. Every domain reset is derived from it through a ``yav1_reset_sync`` on the domain's own clock, which asserts at once and releases on the second rising edge after its input rises. The channel resets are the exception and are listed below.

.. list-table::
   :header-rows: 1

   * - Reset
     - Net
     - Asserted when
     - Released by
   * - Control
     - ``rst_ctrl_n``
     - ``arst_n`` low
     - ``u_ctrl_reset`` on the core clock
   * - Core
     - ``rst_core_n``
     - ``arst_n`` low or ``core_reset_req`` high
     - ``u_core_reset`` on the free core clock, so it releases during a freeze too
   * - sdram, power-on
     - ``rst_sdram_n``, then ``por_rst_n`` per channel
     - ``arst_n`` low
     - ``u_sdram_reset`` and each channel's ``por_reset`` on the sdram clock
   * - SDRAM channel A or B
     - ``chan_rst_n`` of ``u_sdram_a`` or ``u_sdram_b``
     - sdram power-on reset at once, or ``chan_run`` low two sdram edges later. This register on the control enable holds the inverse of ``CONTROL.channel_a_reset`` or ``channel_b_reset``
     - The channel's ``chan_reset``, a ``yav1_reset_handshake`` on the sdram clock whose partner on the control clock keeps the request up until the sdram side has been held
   * - Host, power-on
     - ``por_host_n``
     - ``arst_n`` low
     - ``u_por_sync`` on ``usb_clk``. It resets the clock monitor counter, the packet time-out copy and the host side of its handshake
   * - Host
     - ``host_rst_n``
     - ``arst_n`` low or ``host_reset_req`` high, which control holds while the link is not up
     - ``u_host_sync`` on ``usb_clk``
   * - Each side of a FIFO or handshake
     - Inside ``yav1_async_fifo``, ``yav1_deep_fifo`` and ``yav1_handshake``, one ``yav1_reset_handshake`` per side
     - The side's own reset low at once, or the other side's reset two edges of this side's clock later
     - This side's clock, once its own reset is released, the other side has been seen held since, and the other side no longer requests a reset

``core_reset_req``, ``host_reset_req`` and ``flush_req`` are registers on the control enable, because each drives an asynchronous reset or a synchronizer, where a decode of the control state could glitch.

A reset of one side of a crossing element reaches the other side only through a two-flop synchronizer on the other side's clock, so every flag that logic outside that reset decodes changes on its own clock. The side that resets first keeps its reset request up until it has seen the other side held, and leaves reset only then. A side whose clock is stopped therefore keeps its partner closed until its clock returns and it has taken the reset. While a side is in reset its ``ready`` and ``valid`` are low, so no port accepts a transfer while the logic behind it is in reset.

The later side can still move words in the two clock edges before its own reset. A reader takes only words written before the reset, and a word that a writer puts in is dropped by the flush. It never takes the other side's cleared pointer or toggle for new words or free space. The partner clears its pointers no earlier than its reset request, both pass a two-flop synchronizer, and the flags are registered one stage behind the pointer synchronizer (the handshake compares its toggles one register behind theirs). In the worst case the reset therefore clears a flag in the same edge that first loads a compare with a cleared pointer, and no other register ever samples it. The unregistered fill counts can show such a compare for one cycle, and each reader tolerates it. The controller may start one read into a return FIFO whose sdram side is about to reset, the freeze decision can change for one control cycle during a host reset, and the bridge's output priority for one host cycle during a core reset.

A side's own reset clears it at once, because the logic that decodes its flags takes the same reset or runs on the clock whose edge starts it. The host reset clears the bridge, the parser, the transmitter and the host sides of their FIFOs together in this way, which also covers a stopped ``usb_clk``. The core and channel resets reach the host sides only through the handshakes, and the host side of the packet time-out handshake takes the host power-on reset, like the copy that decodes its valid.

The read FIFOs of each channel have one more hold. After a core reset, their sdram sides stay in reset (``flush_hold``) until the controller has finished or dropped every read that it accepted, and their core sides follow, so no stale word reaches the core. The core reset reaches ``flush_hold`` through ``core_seen``, a ``yav1_reset_handshake`` on the sdram clock whose partner on the core clock keeps the request up until ``core_seen`` has been held. A core or channel reset pulse that passes while the sdram clock is held (as the fence scenarios of the top-level testbench do) is therefore still taken when the clock returns.

The SDRAM pin registers and the refresh keeper take the power-on reset only, because the keeper drives the command pins and keeps refreshing while a channel reset holds the controller.

What each reset does alone
~~~~~~~~~~~~~~~~~~~~~~~~~~

The specification's section "Resets" defines what each reset does when it is the only one asserted. The table restates it with the sources that the RTL has.

.. list-table::
   :header-rows: 1

   * - Reset
     - Sources
     - Clears
     - Keeps
     - What you see
   * - Power-on
     - ``board_reset_n`` low, PLL out of lock
     - Everything, SDRAM contents included
     -
     - SDRAM initialised again (200 µs wait, precharge, mode register, eight refreshes), every slot invalid, tables not loaded, the link down until ``usb_clk`` is seen
   * - Control
     - Power-on only
     - Register file, slot states, claims
     - Table RAM contents, marked not loaded
     -
   * - Core
     - ``CONTROL.core_reset``, ``ABORT`` while a frame runs, link loss
     - Lanes, front end, estimator, tile caches, trace buffer core half, core sides of the channel and output FIFOs
     - Tables, slot states, control registers, SDRAM contents
     - A cut packet is padded to its stated length, each lane that has not ended the frame sends an aborted ``EOF``, outstanding reads are retired with error. A frame start accepted during the reset sequence is held until the sequence has finished and the core is ready
   * - Host
     - Link loss, which the watchdog declares after 64 control cycles (2.56 µs) without a change of the host clock monitor bit
     - Host bridge, host sides of the write queues and of the output and register FIFOs
     - SDRAM contents, tables, slot states
     - Running frame aborted with no ``EOF``, core reset, loads that hold the claim or wait for fences cancelled without ``LOAD_ACK``. The link returns after three toggles of the monitor bit, at least 16 control cycles and the end of the core reset
   * - SDRAM channel
     - ``CONTROL.channel_a_reset`` or ``channel_b_reset``, held while the bit is set
     - The channel's controller and its three FIFOs and fence handshake, both sides
     - SDRAM contents and the pin registers. The keeper refreshes an initialised array only, so a reset during the power-on initialisation stops refresh until it is released
     - Reads of the channel retired with error (``EOF`` status bit 0), loads waiting for its fence cancelled with ``LOAD_ACK`` 0x11, ``STATUS.reload_needed`` set, ``LOAD_BEGIN`` refused with 0x04 while the bit is set

The core reset sequence, the host-clock watchdog and link loss are described step by step in the host bridge and control domain document, sections "Core reset" and "Link loss".

Where each reset is tested
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each reset must be tested alone, in mid-traffic, and with an access in the first cycle after it ends. The cases below exercise this, as their own documents describe them, and their results are recorded in the specification's test plan and in those documents.

.. list-table::
   :header-rows: 1

   * - Reset
     - Alone, in mid-traffic
     - First access after the reset
   * - Power-on
     - Every testbench starts with it
     - ``make host-test``, "First access after power-on reset"
   * - Control
     - Not separately, because only power-on asserts it
     - As power-on
   * - Core
     - ``make tb_core_reset_reads``, ``make tb_core_reset_mid_packet``, ``make sdram-test`` case ``core_reset_after_N``
     - ``core_reset_after_N`` serves a read offered during the reset
   * - Host
     - ``make tb_host_clock_stop``, ``make host-test`` "Link loss by a stopped host clock", ``make sdram-test`` case ``host_reset_after_N_words``
     - ``host_reset_after_N_words`` takes an entry offered during the reset
   * - SDRAM channel
     - ``make tb_channel_reset_reads_a``, ``make tb_channel_reset_reads_b``, ``make tb_channel_reset_load``, ``make tb_load_held_channel``, ``make sdram-test`` cases ``channel_reset_*``
     - ``channel_reset_reads_after_N`` serves reads queued during the reset, and ``load_held_channel`` answers a ``REG_READ`` and grants a reload right behind the release
   * - FIFO and handshake sides
     - ``make sdram-test``, FIFO cases ``write_reset``, ``read_reset`` and both stopped-clock cases, and ``make tb_abort_load_fences``, which aborts a frame while the sdram clock is held
     - ``first_cycle_after_reset``

Clock crossings
---------------

Every path between two of the three clocks, except one listed exception, goes through one of four elements of ``rtl/common``: a dual-clock FIFO with Gray pointers (``yav1_async_fifo``), a request and acknowledge handshake (``yav1_handshake``), a two-flop synchronizer (``yav1_sync2``) or a reset synchronizer (``yav1_reset_sync``). Each FIFO and handshake passes the resets of its sides through a ``yav1_reset_handshake`` per side. The Clock crossings document lists each instance with its direction and routed bound, and describes ``make check-crossings``, which finds every crossing in the netlist.

.. list-table::
   :header-rows: 1

   * - From, to
     - Elements
   * - host, control
     - Register request FIFO, host-clock monitor bit and flush acknowledge (two-flop)
   * - control, host
     - Claim result and control packet FIFOs, flush request and frame start toggle (two-flop), channel reset bits to the parser (two-flop), host reset request (reset synchronizer). The frame number is sampled without a synchronizer of its own, the one listed exception
   * - core, host
     - Output FIFO per lane
   * - host, core
     - ``lane_wait`` (two-flop)
   * - core, sdram
     - Read request FIFO per channel, core reset (reset handshake ``core_seen``)
   * - sdram, core and control
     - Read return FIFO per channel, fence completion handshake per channel, channel live and initialisation done (two-flop)
   * - control, sdram
     - Channel reset request, a register and then a reset handshake
   * - host, sdram
     - Write queue FIFO per channel
   * - every FIFO and handshake
     - Each side's reset request and held flag to the other side (two-flop, in ``yav1_reset_handshake``)
   * - pins
     - ``trigger_in`` (two-flop in control), ``board_reset_n`` and the PLL lock (reset synchronizer in every domain)

Where the RTL and the documents differ
--------------------------------------

No frequency differs. The PLL settings give 100 MHz and 50 MHz as the constraint file, the specification and the Clock crossings document state, the control enable gives 25 MHz, and the watchdog constants (64 and 16 control cycles, a monitor bit that toggles every 8 host cycles) match the specification. The following points differ.

.. list-table::
   :header-rows: 1

   * - Point
     - Documents
     - RTL
   * - Sources of the core reset
     - The specification's reset table names ``CONTROL.core_reset`` and link-loss recovery
     - ``ABORT`` while a frame runs also resets the core, as the interface (``EOF`` status bit 1) and the host bridge and control domain document state
   * - Host reset at power-on
     - The specification's reset table names link loss as the only source
     - The host reset is also held from power-on until the watchdog has seen ``usb_clk`` toggle, as the host bridge and control domain document states
   * - Scope of a channel reset
     - The specification's reset table clears "one controller and the sdram sides of its FIFOs"
     - Both sides of all three FIFOs and of the fence handshake are reset, and the host side of the write queue closes, as the specification's own rule for FIFOs and the SDRAM channel document state
   * - Inputs of ``u_control.u_sync``
     - The Clock crossings document lists divider, restart, flush acknowledge and channel reset
     - The restart input was removed. The synchronizer carries the monitor bit, the flush acknowledge and both ``chan_in_reset`` bits, which are already on the control enable
