Clock crossings
===============

The subsystem has three clocks that are asynchronous to each other. The core
and sdram clocks come from one PLL but are still treated as unrelated, and the
host clock comes in on the ``usb_clk`` pin. The control domain is the core
clock with an enable, so a path between control and core is an ordinary timed
path and is not a crossing. The 25 MHz oscillator feeds the PLL only.

=========  ==========  ==============  ==========================================
Clock      Period      Source          Logic
=========  ==========  ==============  ==========================================
core       20 ns       PLL ``CLKOS``   Core datapath, control with its enable
sdram      10 ns       PLL ``CLKOP``   Both SDRAM controllers and their I/O cells
host       10 ns       ``usb_clk``     Host bridge
osc        40 ns       ``osc_25m``     PLL reference only
=========  ==========  ==============  ==========================================

nextpnr times no path between two of these clocks, and its ``set_false_path``
has no effect, so no constraint covers the crossings. They are checked only by
``make check-crossings``, which is described below.

Crossing elements
-----------------

Every crossing is built from the shared library in ``rtl/common``.

* ``yav1_async_fifo`` carries data. Each pointer crosses in Gray code through a
  ``yav1_sync2``, and the read side reads an entry only after the write
  pointer has passed its synchronizer.
* ``yav1_deep_fifo`` carries the output streams. Its pointers cross as in
  ``yav1_async_fifo``, and its storage is a block RAM with one port on each
  clock (``yav1_ram_dual_clock``). The block is read only when the write
  pointer that has passed its synchronizer shows the word, so the read comes
  at least two read clocks after the write, and the block never reads a word
  that the other clock is writing. The structural check accepts a block RAM
  on two clocks only when it is the ``storage`` of such a FIFO.
* ``yav1_handshake`` carries a multi-bit word. The word is held in
  ``data_hold`` until the acknowledge returns, and the destination reads it
  only after the request toggle has passed its synchronizer.
* ``yav1_sync2`` carries single-bit levels. Its first stage is named
  ``sync_meta`` so that the checks can find it.
* ``yav1_reset_sync`` asserts a reset at once and releases it on the second
  edge of its own clock.
* ``yav1_reset_handshake`` resets one side of a FIFO or handshake. It takes
  the side's own reset at once and the other side's reset request through a
  two-stage synchronizer (``sync_meta``, ``sync_out``) on the side's own
  clock, and it passes the other side's held flag through a ``yav1_sync2``.
  A reset from another clock therefore never clears a flag that logic
  outside that reset decodes. The Clock and reset plan, section "Resets",
  explains why the later side never takes a cleared pointer for data.

Crossings in the design
-----------------------

The table lists the crossings that the architecture requires, with the
synchronizer of each. Both pointers of every FIFO are checked. The bound column
gives the routed limit on the latest pointer bit, which is described in the
next section. The same list, without the bounds, is kept in
``scripts/crossings/expected.txt``, and the check fails when one of these
synchronizers is missing from the synthesized netlist.

.. list-table::
   :header-rows: 1

   * - Instance under ``u_subsystem``
     - From
     - To
     - Synchronizer
     - Write pointer bound
     - Read pointer bound
   * - ``u_bridge.u_req_fifo`` (register requests)
     - host
     - core
     - Gray FIFO
     - 8 ns
     - 18 ns
   * - ``u_bridge.u_claim_fifo`` (claim results)
     - core
     - host
     - Gray FIFO
     - 18 ns
     - 8 ns
   * - ``u_bridge.u_pkt_fifo`` (register responses)
     - core
     - host
     - Gray FIFO
     - 18 ns
     - 8 ns
   * - ``u_bridge.g_lane[0]`` and ``[1]`` ``.u_out_fifo`` (output streams)
     - core
     - host
     - Gray FIFO, block RAM storage
     - 18 ns
     - 8 ns
   * - ``u_bridge.u_capture_fifo`` (capture packets)
     - core
     - host
     - Gray FIFO
     - 18 ns
     - 8 ns
   * - ``u_bridge.u_capture_sent_sync`` (capture words taken by the USB chip)
     - host
     - core
     - ``yav1_sync2`` of a Gray count
     - 8 ns
     -
   * - ``u_bridge.u_status_sync`` (flush request, frame start)
     - core
     - host
     - ``yav1_sync2``
     -
     -
   * - ``u_bridge.u_timeout_crossing`` (``LINK_TIMEOUT`` value)
     - core
     - host
     - Handshake
     -
     -
   * - ``u_bridge.u_channel_sync`` (channel reset bits to the parser)
     - core
     - host
     - ``yav1_sync2``
     -
     -
   * - ``u_control.u_sync`` (divider, packet time-out, flush acknowledge, channel reset)
     - host, sdram
     - core
     - ``yav1_sync2``
     -
     -
   * - ``u_sdram_a`` and ``_b`` ``.request_fifo`` (read requests)
     - core
     - sdram
     - Gray FIFO
     - 18 ns
     - 8 ns
   * - ``u_sdram_a`` and ``_b`` ``.return_fifo`` (read data, 64-bit beats, 16 entries)
     - sdram
     - core
     - Gray FIFO
     - 8 ns
     - 18 ns
   * - ``u_sdram_a`` and ``_b`` ``.burst_fifo`` (one entry per complete burst, 8 entries)
     - sdram
     - core
     - Gray FIFO
     - 8 ns
     - 18 ns
   * - ``u_sdram_a`` and ``_b`` ``.write_fifo`` (memory writes)
     - host
     - sdram
     - Gray FIFO
     - 8 ns
     - 8 ns
   * - ``u_sdram_a`` and ``_b`` ``.fence_crossing`` (fence completion)
     - sdram
     - core
     - Handshake
     -
     -
   * - ``u_sdram_a`` and ``_b`` ``.chan_ready_sync``, ``.chan_up_sync``
     - sdram
     - core
     - ``yav1_sync2``
     -
     -

The read return of each channel crosses in two FIFOs that the core side reads
together. ``burst_fifo`` takes an entry one sdram cycle after the last beat of
a burst is written into ``return_fifo``, and the core side starts a burst only
on that entry. The order holds while each pointer bit reaches its first stage
within 8 ns of its sdram edge (the routed rule below), because the entry's
pointer then changes 10 ns after the beat pointer and cannot be caught first.
If it were, the core side would wait for the missing beat and leave a gap,
which the capture records, and no wrong word would be taken.

The write side of ``u_bridge.u_capture_fifo`` runs on the free core clock
with the control reset, because the replay capture must keep running through
a core reset. The capture unit (``u_capture``) reads core, control and read
port signals on that same clock, so it adds no other crossing. The count of
capture words that the USB chip has taken comes back to it through
``u_bridge.u_capture_sent_sync`` as a 6-bit Gray count, which steps at most
once per host clock, like a FIFO's write pointer.

Every FIFO and handshake also carries each side's reset request and held
flag to the other side, through the two-stage synchronizers of its
``wside_reset`` and ``rside_reset`` (``src_reset`` and ``dst_reset`` in a
handshake). These are data crossings, so the check lists them with the
synchronizers, for example ``u_subsystem.u_sdram_a.write_fifo.rside_reset``
from host to sdram. An asynchronous reset crosses a clock only into a domain
reset synchronizer, for example ``u_bridge.u_host_sync``, which takes the
host reset request from control.

Checking the crossings
----------------------

Run the check from the repository root::

    make check-crossings

It reads the synthesized netlist (``$(BUILD)/synth/yav1.json``) and the
routed figures of the release route of the committed seed, and ends with PASS
or FAIL. The committed seed is ``COMMITTED_SEED`` in the Makefile, and
``CROSS_SEED=n`` picks another. The release place and route (``make pnr
SEED=n``) runs the post-route script ``flow/crossings_route.py`` and writes an
SDF, so it leaves two files beside ``yav1.config`` in ``$(BUILD)/pnr/seedn/``:

* ``route.json``, the synchronizer stages found by the post-route script,
* ``yav1.sdf``, the routed delays with their minimum and maximum.

The check fails when either file is missing or older than the netlist, or
when the route's ``inputs.sha`` is not the stamp of the present netlist,
constraints and post-route script, so the figures belong to the image that is
released, and no second route is made. Set ``CROSS_SEED`` to check another seed's route. The word bounds also
read the LUT RAM delay from the Project Trellis database at ``TRELLIS_DB``,
and the check fails when it cannot.

Netlist rules
~~~~~~~~~~~~~

``scripts/crossings/netlist_crossings.py`` finds the clock of every register
by tracing its clock pin back to a PLL output or a clock pin. It then traces
every data, enable and synchronous reset input back through the logic to the
registers that drive it. LUT RAM is treated as written on its write clock and
read through its read address. Each block RAM port takes the clock of its own
port. Multipliers are traced as logic. A register that a register of another
clock reaches must be one of these:

* a ``sync_meta`` first stage, driven directly by a register with no logic in
  between,
* a read from the memory of a ``yav1_async_fifo`` whose write pointer
  register is on the source clock and whose ``wptr_sync`` is on the
  destination clock,
* a read of the ``data_hold`` word of a ``yav1_handshake`` whose request
  toggle is on the source clock and whose ``req_crossing`` is on the
  destination clock,
* an entry in ``scripts/crossings/exceptions.txt``, each with its reason.
  The one entry accepts ``frame_number`` into ``u_tx.eof_number`` of the
  bridge, which control holds for the whole frame and the bridge samples only
  after the start toggle has passed ``u_status_sync``. The register carries a
  ``keep`` attribute so that its name survives synthesis.

An asynchronous reset that comes from another clock must enter a reset
synchronizer stage. The check also fails on a register whose clock is
undriven or constant, because synthesis then removes the logic behind it
together with its crossings.

Reset crossings
~~~~~~~~~~~~~~~

A reset synchronizer asserts its output at once, so a register that it clears
can change at any phase of its own clock. Every register that decodes such a
register must see it change only on its own clock, or be cleared by the same
assertion. Otherwise two registers can take different values from one edge,
for example a word that is sent but not counted.

The check follows each asynchronous reset back to the origins of its
assertions. It passes through the stages of reset synchronizers, which only
release on their own edge, and through every other register with an
asynchronous reset. An origin is a pin, a PLL output or a register whose own
edge can start an assertion, such as ``core_reset_req`` in control. For every
register G with an asynchronous reset, each register F that G reaches through
logic alone, on any clock, must be cleared from every origin of G's reset.
The check accepts an origin that is not shared in three cases:

* The origin is a register on F's clock, so the assertion is timed from an
  edge of F's clock.
* The origin is part of the power-on reset, which the check takes to be the
  pins and PLL outputs that clear every register with a reset
  (``board_reset_n`` and the PLL lock). No logic runs through it.
* F is a ``sync_meta`` first stage driven straight from G, on any clock. It
  resolves a change at any phase, as it does for a clock crossing.

A register without a reset is taken to be cleared from the origins that
clear every other register with a reset on its clock that it decodes, so
its data follows the reset of the logic that loads it. Only flip-flops are
judged as decoders, not block RAM or LUT RAM. No exception applies to a
reset crossing.

The check reports each reset once, with its origins, the registers that it
clears and the registers that decode them. Synthesis renames most register
nets, so each register is given with its source line, which is exact, and
an instance worked out from the nets around it, which can be wrong. On the
planted test design below the report reads::

    check-crossings: reset crossing: side_reset.sync_out (host) asserts from clear_req (tests/cases/crossings/reset_case.sv:22) (osc), and registers that it does not clear decode what it clears
        cleared flag (tests/cases/crossings/reset_case.sv:35), 1 bits
        decoder count (tests/cases/crossings/reset_case.sv:48, host), 4 bits
        decoder word (tests/cases/crossings/reset_case.sv:55, host), 4 bits

Run ``make check-resets-planted`` to see the rule fail on bad input. Its test
design, ``tests/cases/crossings/reset_case.sv``, clears a host flag through a
reset synchronizer that an oscillator register asserts, as the reset of one
side of a FIFO does. The clean design clears the counter and the word register
that decode the flag with the same reset. With ``PLANT=1`` the counter is
cleared by the host reset alone and the word register by none, and the check
must name both. The target also checks that the clean crossing test design
has no reset crossing.

Routed rules
~~~~~~~~~~~~

``flow/crossings_route.py`` runs inside nextpnr after routing. For every
first stage it records its placement, the register that drives it and every
later stage, which is a register on the same clock that the first stage
reaches straight or through at most three LUTs, with the path to it.
``scripts/crossings/routed_crossings.py`` then takes every delay
from the SDF of the same run, the maximum of each, and applies two rules to
the synchronizers. A third rule, for the words that cross beside them, is
described after these.

* Every bit of a Gray pointer must reach its first stage within one source
  period less 2.0 ns, counted from the source clock edge as the register
  clock-to-out plus the routed delay. The source period is the one that
  matters, because the pointer can change once in every source cycle. A
  pointer from host to core therefore has 8 ns, not 18 ns. Bounding the latest
  bit from the source edge also bounds the skew between any two bits.
* Every synchronizer bit must leave the second stage at least the settling
  time of its destination clock (next section). The time left is one
  destination period less the clock-to-out of the first stage, the path
  between the stages and the setup time of the second stage, corrected by the
  difference between the two stages' clock arrivals. The report gives the
  longest stage path that each synchronizer could have (the ``limit``
  column).

Every later stage is a second stage for this rule, because each of them can
sample a metastable first stage. In ``yav1_reset_handshake`` the first stage
reaches ``sync_out`` through one LUT (``sync_meta && acked``) and ``held``
through two, so the path there is the route into the LUT, the LUT delays and
the route on to the register. The report gives the number of later stages
behind LUTs, and the check fails when the post-route script met logic deeper
than it follows. Logic before a first stage is a different fault, which both
checks reject.

The two stages need not share a slice. The report still counts the pairs that
do, for information.

The 2.0 ns pointer margin covers the setup time of the first stage, the
difference in insertion delay between the two global clock trees, which
nextpnr does not report for unrelated clocks, and the error of the routed
delay estimate. The SDF gives 0.395 ns of clock-to-out for a slice register
at speed 8, and a setup time of zero for its data inputs.

Words beside a pointer or toggle
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The words that cross beside a synchronizer are not synchronized themselves.
They are safe only if each word has settled at the reader's registers before
the reader takes it, and the reader takes it a fixed number of destination
edges after the pointer or toggle that announces it has reached the first
stage. The check bounds these words:

* the storage of every dual-clock FIFO, read into its reader (for example the
  read-ahead register of each ``write_fifo``, the read return beats of each
  ``return_fifo``, the read request address of each ``request_fifo``, and the
  bridge's register requests, register responses, claim results and capture
  packets),
* the ``data_hold`` word of every handshake (the ``LINK_TIMEOUT`` value and
  each channel's fence entry),
* the frame number, held by control beside ``frame_start_toggle`` and copied
  into ``eof_number``.

Take a word that is written, or loaded into its hold register, at a source
clock edge at time 0. All delays come from the SDF of the route, except the
write-clock-to-output delay of a LUT RAM, which the SDF leaves out and which
is read from the Project Trellis timing database (0.717 ns at speed 8). The
word has settled at a reader register at

::

    D = C_src,max + t_launch,max + d_max + t_su

where ``C_src,max`` is the latest clock arrival at the writing cell,
``t_launch,max`` its clock-to-output, ``d_max`` the longest routed path
through the logic to the register input, and ``t_su`` that input's setup
time. The pointer or toggle bit leaves its own register at the same edge, so
the earliest edge at which a first stage can take it is

::

    P = min over bits (C_src,min + t_co,min + r_min - t_hold) - C_dst,max

with ``r_min`` the shortest route into the first stage and ``t_hold`` its
hold time, because a change that arrives within the hold window after an
edge can still be taken by that edge if the stage resolves to the new value.
The fastest bit is used, because any bit of a Gray pointer can announce an
entry. ``C_dst,max`` is the latest clock arrival at that first stage. The
reader takes the word ``N`` destination periods ``T_dst`` later, and the
check requires

::

    D <= P + N * T_dst + C_dst,min

where ``C_dst,min`` is the earliest clock arrival at the reader register. The
periods are those of the clock constraints (core 20 ns, sdram and host
10 ns). ``N`` depends on how the word is read.

.. list-table:: Destination edges from the first stage to the reader
   :header-rows: 1

   * - Element
     - Reader takes the word
     - N
   * - ``yav1_async_fifo``, direct read
     - at the edge after ``r_valid`` rises, which is registered from the second stage
     - 3
   * - ``yav1_async_fifo`` with ``READ_AHEAD``
     - into the ``head`` register at the edge at which ``r_valid`` rises
     - 2
   * - ``yav1_deep_fifo``
     - into the block RAM's read register, enabled from the second stage
     - 2
   * - ``yav1_handshake``
     - at the edge after the second stage, because ``dst_valid`` decodes it
     - 2
   * - Frame number
     - into ``eof_number`` at the edge after the second stage of ``u_status_sync`` changes
     - 2

A direct FIFO read relies on its reader taking ``r_data`` only at an edge at
which ``r_valid`` is set, which every reader in the design does. A block RAM
keeps the word inside, so its row takes the latest clock arrival at the write
port as ``D`` and the read port as the reader. The block's own time from a
write to a read of the same word on the other clock is given neither in the
SDF nor in the timing database, so the slack of that row is the time left for
it.

The check finds each FIFO by its ``wptr_sync`` and each handshake by its
``req_crossing`` in the routed figures, and its words by name in the SDF. It
fails when a FIFO or handshake has no word in the SDF, when the words reach no
register on the reader's clock, when they reach a register on a third clock,
and on any negative slack. The ``burst_fifo`` of each channel stores the
constant 1, so synthesis keeps no storage, and the check lists it without a
row. The frame number belongs to no crossing element, so the script names its
registers and the toggle bit of ``u_status_sync`` that announces it.

Settling time
~~~~~~~~~~~~~

A synchronizer fails when its first stage is still metastable when the second
stage samples it. With a settling time ``t`` the mean time between failures
of one bit is

::

    MTBF = exp(t / τ) / (T_w · f_c · f_d)

where ``τ`` is the resolution time constant of the flip-flop, ``T_w`` its
metastability window, ``f_c`` the destination clock and ``f_d`` the rate of
data changes at the first stage. Lattice publishes neither ``τ`` nor ``T_w``
for the ECP5, so the figures below are assumed.

.. list-table:: Figures of the settling time
   :header-rows: 1

   * - Quantity
     - Value
     - Source
   * - Resolution time constant ``τ``
     - 0.10 ns
     - assumed
   * - Metastability window ``T_w``
     - 0.10 ns
     - assumed
   * - Device MTBF, all synchronizers together
     - 1,000 years
     - project target
   * - Synchronizer bits in the device
     - at most 512
     - the check fails above this
   * - Data changes at a first stage
     - at most one per source cycle, so 100 MHz from host or sdram and 50 MHz from core
     - design
   * - MTBF of one bit
     - 512 × 1,000 years = 1.62 × 10\ :sup:`13` s
     - derived

Solving for the settling time gives ``t = τ ln(MTBF · T_w · f_c · f_d)``. Every
destination can receive from a 100 MHz source, so ``f_d`` is 100 MHz
throughout.

.. list-table:: Minimum settling time per destination clock
   :header-rows: 1

   * - Destination
     - ``f_c``
     - ``ln(MTBF · T_w · f_c · f_d)``
     - Settling time
     - Used by the check
   * - core
     - 50 MHz
     - 43.54
     - 4.35 ns
     - 4.4 ns
   * - sdram, host
     - 100 MHz
     - 44.23
     - 4.42 ns
     - 4.5 ns
   * - osc (test design only)
     - 25 MHz
     - 42.84
     - 4.28 ns
     - 4.3 ns

In a 10 ns destination period this leaves about 5.1 ns for the route between
the stages. The settling time grows in proportion to ``τ``, so if the real
``τ`` were twice the assumed one, 8.9 ns would be needed and the 100 MHz
synchronizers could not meet it with two stages. The figures should be
replaced when measured values exist.

Planted faults
~~~~~~~~~~~~~~

Run ``make check-crossings-planted`` to see both scripts fail on bad input.
It uses the small design in ``tests/cases/crossings``, which passes a count
from the oscillator clock to the host clock through a direct-read FIFO
(``fifo``), a read-ahead FIFO (``ahead_fifo``), a block RAM FIFO
(``block_fifo``) and a handshake (``word_crossing``). It also holds a number
beside a toggle, as control holds the frame number, with the one exception
in ``tests/cases/crossings/exceptions.txt``, passes a level through one
``yav1_sync2``, and counts the handshake words in Gray code into the
oscillator domain through ``u_capture_sent_sync``, as the bridge counts the
capture words. The netlist check must pass on the clean design and fail on
the same design built with ``PLANT=1``, which samples an oscillator register
straight into a host register::

    check-crossings: unsynchronized: level_sync.d (osc) -> direct (host)

The routed check reads the test design's own route, made with the post-route
script and ``--sdf`` as the release route is. It must pass on the clean
design, with a word row for each of the five kinds, and fail on eleven
planted faults:

* the host period given as 1.2 ns, which breaks the pointer bound of every
  FIFO and of the Gray count::

    check-crossings: fifo.rptr_sync: latest pointer bit at 0.94 ns, bound -0.80 ns
    check-crossings: u_capture_sent_sync: latest pointer bit at 1.11 ns, bound -0.80 ns

* a copy of the SDF in which the route between the two stages of
  ``level_sync`` takes 7 ns, which leaves too little settling time::

    check-crossings: level_sync: level_sync.sync_out_TRELLIS_FF_Q gets 2.61 ns of settling, 4.4 ns required (stage route 7.00 ns, bound 5.21 ns)

* a copy of the SDF in which the route from the first stage of
  ``fifo.rside_reset`` into its LUT takes 7 ns, with the LUT named from the
  routed figures::

    check-crossings: fifo.rside_reset: fifo.rside_reset.sync_out_TRELLIS_FF_Q gets 2.31 ns of settling, 4.4 ns required (stage path 7.30 ns through 1 LUT, bound 5.21 ns)

* a copy of the SDF in which the route from the FIFO storage into the
  reader's logic takes 40 ns::

    check-crossings: fifo: fifo word settles at status_led_TRELLIS_FF_Q/M 45.31 ns after its write edge, bound 33.12 ns (slack -12.19 ns)

* a copy of the SDF in which the route from the held number to its copy takes
  30 ns::

    check-crossings: number: held word settles at number_copy_TRELLIS_FF_Q/M 33.53 ns after its write edge, bound 23.24 ns (slack -10.29 ns)

* a copy of the SDF with the FIFO storage renamed, so that the FIFO has no
  word to bound::

    check-crossings: fifo: no stored word found in the SDF, so its data path is not bounded

* routed figures with the read pointer synchronizer of the FIFO removed,
  because both pointers of every FIFO must be bounded::

    check-crossings: fifo.wptr_sync: the FIFO's other pointer synchronizer fifo.rptr_sync is missing

* routed figures in which the source of ``level_sync`` is a LUT::

    check-crossings: level_sync: trigger_osc reaches the first stage through logic

* routed figures in which the LUT after the first stage of
  ``fifo.rside_reset`` is marked as not followed::

    check-crossings: fifo.rside_reset: fifo.rside_reset.sync_meta_TRELLIS_FF_Q drives logic deeper than the post-route script follows (fifo.rside_reset.sync_meta_LUT4_D), so the registers behind it are not bounded

* an SDF that does not exist,
* a timing database that does not exist.

The copy is made by ``scripts/hold/plant.py``, which the hold check uses for
its own planted faults.

Results
-------

The figures come from ``make check-crossings`` on commit 8d9bb58, with the
netlist of ``make synth`` and the release route of seed 1 made with the
post-route script and ``--sdf``. That route fails setup on ``usb_clk``
(85.70 MHz), which does not change its crossing figures. The check passes.

The netlist holds 42,084 registers (core 40,200, sdram 1,136, host 748), and
the structural check found 3,663 crossing bits in 48 groups and 48 reset bits,
every one through a synchronizer, a Gray-pointer FIFO or the listed exception.

============  ======
From, to      Bits
============  ======
core, host    371
core, sdram   64
host, core    2,558
host, sdram   476
sdram, core   182
sdram, host   12
============  ======

The post-route script found 158 first stages. Every one of the 22 Gray
pointer buses is well inside its bound, and every synchronizer leaves its
second stage more than the settling time it needs.

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
     - Bound
     - Where
   * - Latest pointer bit, host or sdram source
     - 1.37 ns
     - 8.00 ns
     - ``u_sdram_b.write_fifo.wptr_sync``
   * - Latest pointer bit, core source
     - 1.36 ns
     - 18.00 ns
     - ``u_bridge.g_lane[0].u_out_fifo.wptr_sync``
   * - Least settling time, sdram or host destination
     - 8.29 ns
     - 4.4 ns
     - ``u_sdram_b.fence_crossing.ack_crossing``
   * - Least settling time, core destination
     - 16.22 ns
     - 4.3 ns
     - ``u_sdram_b.chan_ready_sync``
   * - Longest route between two stages
     - 3.39 ns
     - 15.30 ns (core destination)
     - ``u_sdram_b.chan_ready_sync``

Only 10 of the 158 stage pairs share a slice, which the old rule required
and which is no longer needed. The longest stage route at a 100 MHz
destination is 1.31 ns, against a limit of 5.21 ns.

Word bounds
~~~~~~~~~~~

The word figures come from ``scripts/crossings/routed_crossings.py`` on a
trial route of commit f39db1e, seed 4, the first of seeds 1 to 4 to finish,
with that route's own ``route.json`` and SDF. The same run passes the
synchronizer rules on all 203 first stages, with the capture FIFO in the
netlist (latest pointer bit 1.56 ns against 8 ns, least settling time 7.98 ns
against 4.4 ns). Every word group is inside its bound, and seed 1 gives the
same picture (least slack 18.37 ns, on the same FIFO). The rows for channel
B, the second output lane and the second fence crossing are within 1.1 ns of
those shown.

=========  ======  ===  =========  =========  =========  ==========================================
From       To      N    Data (ns)  Bound      Slack      Word
=========  ======  ===  =========  =========  =========  ==========================================
host       sdram   2    2.33       20.78      18.45      ``u_sdram_a.write_fifo`` (read-ahead)
core       host    2    1.55       20.87      19.32      ``u_bridge.u_timeout_crossing``
core       host    2    1.95       21.09      19.15      frame number into ``eof_number``
core       host    2    0.15       20.70      20.55      ``u_bridge.g_lane[0].u_out_fifo`` (block RAM)
core       host    3    6.08       30.61      24.53      ``u_bridge.u_pkt_fifo``
core       host    3    4.78       30.69      25.91      ``u_bridge.u_capture_fifo``
core       host    3    3.46       30.69      27.23      ``u_bridge.u_claim_fifo``
core       sdram   3    0.98       30.55      29.57      ``u_sdram_a.request_fifo``
sdram      core    2    1.74       41.29      39.56      ``u_sdram_a.fence_crossing``
host       core    3    11.87      60.66      48.79      ``u_bridge.u_req_fifo``
sdram      core    3    0.98       60.69      59.70      ``u_sdram_a.return_fifo``
=========  ======  ===  =========  =========  =========  ==========================================

A copy of that SDF with one route from the ``return_fifo`` storage of channel
A into ``rd_ret_data`` set to 61 ns fails::

    check-crossings: u_subsystem.u_sdram_a.return_fifo: fifo word settles at u_subsystem.u_sdram_a.rd_ret_data_TRELLIS_FF_Q_9/DI 61.87 ns after its write edge, bound 60.69 ns (slack -1.18 ns)

The netlist of f39db1e lacks the ``keep`` attribute on ``eof_number``, so its
structural check with the narrowed exception reports the 16 frame number bits
as unsynchronized. The netlist with the attribute passes the structural
check, and the routed check passes on the committed seed 1 of the release run
of 4d34505.

Known issues
------------

* The settling times rest on an assumed resolution time constant and window
  of the ECP5 flip-flop, because neither is published. A constant twice the
  assumed one would need 8.9 ns at a 100 MHz destination, and the least
  settling time on seed 1 of the release route of 4d34505 is 7.60 ns.
* The routed delays are those of nextpnr's model, which gives the global clock
  network no delay. The difference between the clock trees of two unrelated
  clocks is left to the 2.0 ns pointer margin.
* The block RAM storage of the output FIFOs is bounded only to the clock
  pins of the block, because its write-to-read time on two clocks is not
  published.
* The LUT RAM write-clock-to-output delay comes from the timing database and
  not from nextpnr, which does not time that arc at all.
* The check follows the netlist only. A crossing that the RTL makes through a
  port left unconnected does not appear at all, which is why the list of
  required crossings is kept. An earlier tree with the bridge's ``ctrl_clk``
  unconnected failed on eight LUT RAM cells with an undriven clock and on
  eight missing crossings.
* The reset-crossing rule does not judge a block RAM or LUT RAM whose write
  enable or address a reset can cut in mid-cycle. Behind a FIFO this is
  harmless, because the same reset drops every entry, but elsewhere it is not
  checked.
