Replay of a capture
===================

The core's block trace depends on the board only through the cycles in which
read return beats reach the core, the cycles in which each lane's
``out_ready`` is low, and the core resets. The freeze does not count, because
the trace stamps count unfrozen cycles only. The FPGA build records the first
two in a replay capture, and the host program decodes the capture into a text
file. The replay bench feeds that file to the same RTL with the ASIC wrappers
and writes the block trace that the core produces. Given the same memory
responses, the two traces must be equal line for line.

The replay bench is the core bench (``tb/equiv``) built with the ASIC
wrappers. For every frame of the capture it generates the references, mode
information and expected output from the frame line with the core bench's own
stream generator, and starts the frame. It then presents each recorded burst's
four beats of two words in their recorded cycles, applies each lane's recorded ``out_ready``
levels and asserts the core reset at a recorded abort or core reset. The
output of every frame that ends normally is also compared with the model.

Running a replay
----------------

You replay a capture made elsewhere, for example in the run folder of the
top-level testbench, with

::

   make replay CAPTURE=<run folder>/capture.txt TRACE=<run folder>/trace.txt

The replay runs in ``build/replay/external``, and the target passes only when
the replay runs to its end and the block trace it writes is equal to
``TRACE``. A missing or empty file fails the target.

``TRACE`` is a trace buffer dump, so the comparison follows the frames of the
capture. A loss event in the dump must stand for exactly as many replayed
events as it counts, the first of them in its cycle. A frame that an abort or
a core reset cut may end early in the dump by the events of at most its last
eight cycles with events, which the core reset drops from the buffer (see the
interface document, section "Trace events"). Every other event must be equal
in frame, cycle, event, lane and block.

.. list-table::
   :header-rows: 1

   * - Target
     - What it runs
   * - ``make replay CAPTURE=... TRACE=...``
     - One capture made elsewhere against its block trace
   * - ``make replay-self``
     - Six recordings in the core bench, each replayed and compared: five single frames and a run of four frames in which the second is aborted and the third is cut by a core reset. Three of the six are recorded with the FPGA wrappers and have gaps in their bursts
   * - ``make replay-shift``
     - Planted faults in copies of a recorded capture, each of which must make the replay or the comparison fail
   * - ``make replay-check``
     - Malformed captures and block traces, each of which must be refused with its own message, and small buffer files for the trace buffer comparison
   * - ``make replay-ready``
     - The request ready rule below against the SDRAM channel RTL, in four scenarios of the top-level testbench
   * - ``make replay-top``
     - Recordings at the core boundary of the whole subsystem in three scenarios of the top-level testbench, each replayed in the core bench and compared
   * - ``make replay-top-reset``
     - The same for the two core-reset scenarios, whose second frame the host starts right after the core reset (see "After a core reset")
   * - ``make replay-test``
     - The six above, as CI runs them
   * - ``make replay-reset-late``
     - The two core-reset captures replayed with the next frame requested 3,000 core cycles after the reset, well after ``core_ready``. Part of ``make release``
   * - ``make replay-reset-planted``
     - An early frame start after a core reset, planted in the sequencer and in the replay, which the host testbench, the recorder and the replay comparison must each catch. Part of ``make release``
   * - ``make replay-seeds``
     - Sixteen stall seeds over small streams of many sizes, every fourth a run of three frames with an abort and a core reset, every third with gaps in its bursts and every second recorded with the FPGA wrappers. It is part of ``make release``
   * - ``make replay-full``
     - The 1080p worst-inside frame recorded with the FPGA wrappers and the 1080p all-warp frame with gaps, about three minutes together. It is part of ``make release``
   * - ``make replay-fpga SEED=n``
     - ``replay_run`` on the FPGA-top build, clocked through the PLL model, replayed with the ASIC wrappers and compared with its dump as ``make replay`` does
   * - ``make replay-fpga-shift``
     - The same run replayed again with one burst of channel A, beat 3 alone of a burst and one fall of ``out_ready`` moved a cycle later, each of which must fail
   * - ``make replay-fpga-seeds``
     - ``replay-fpga`` over the 20 seeds of ``JOIN_SEEDS``. It is part of ``make release``
   * - ``make replay-top-capture``
     - ``replay_run`` seed 1 on the ASIC-wrapper testbench of ``make sim``, replayed and compared, with the three moved records and three planted dumps (a loss event that counts one more, a frame without its last event, a cut frame without its last nine cycles). It is part of ``make test``

The recording cases run at most three at a time (``REPLAY_JOBS``). The
replay of a capture made elsewhere stops after ``REPLAY_CYCLES`` core cycles,
30,000,000 unless you set it.

Decoded capture file
--------------------

The file holds one event per line, with decimal fields separated by single
spaces. Cycles are unfrozen core cycles since the frame start, counted as the
trace buffer stamps its events, so cycle 0 is the first cycle of the frame. A
frame line comes before the events of its frame, and the events of a frame are
sorted by cycle (the cycle of beat 0 for a burst), then by channel or lane.

.. list-table::
   :header-rows: 1

   * - Line
     - Meaning
   * - ``frame <number> <stream> <seed> <width> <height>``
     - A frame of the core bench's stream generator. The number goes into the frame descriptor and into every block trace line of the frame
   * - ``burst <channel> <error> <cycle of beat 0> ... <cycle of beat 3>``
     - The next read burst of the channel (0 is A, 1 is B), with its four beats in rising cycles. Beat ``k`` carries words ``2k`` and ``2k + 1``
   * - ``ready <lane> <cycle> <value>``
     - The lane's ``out_ready`` from that cycle on
   * - ``abort <cycle>``, ``core_reset <cycle>``
     - The core reset is asserted before that cycle, so cycles 0 to ``cycle - 1`` ran
   * - ``flush <channel> <cycle>``
     - The channel flushed its core reads (refused by the replay, see below)
   * - ``link_lost <channel>``, ``end <channel>``
     - The capture of that channel's stream ended by disarming, or by a link loss before its ``END`` entry reached the USB chip. Every stream ends with exactly one of the two

Any other line, a missing or extra field, a field that is not a whole decimal
number, a channel or lane other than 0 or 1, an event before the first frame
line, an event after the frame's abort or core reset, a cycle earlier than the
line above, beat cycles that do not rise and a burst that overlaps the
channel's previous burst all stop the replay before the simulation starts,
with the file name and line number.

How the replay applies a capture
--------------------------------

The frame line names a stream of the core bench's generator (``small``,
``small-obmc`` or a named stream), which keeps the generator's own reference
slots and mode-info region. A frame whose slots or region the host moved, as
the top-level testbench does when a frame overlaps the load of the next one,
reads other addresses and cannot be rebuilt from its frame line.

Returns on a channel come back in request order, so the k-th burst of a
channel in a frame answers the core's k-th request on that channel in that
frame. The replay presents each beat in its recorded cycle with the data of
the regenerated memory image at the request's address and the request's tag.
A burst with the error flag set is presented as error beats with zero data.

The replay fails at once when a burst is due before the core has made its
request, and when the core makes a request for which the frame has no burst
left. In a frame with an abort or core reset, requests after the last recorded
burst are allowed, because the reset cuts them. The replay also fails when a
frame ends with a recorded burst not yet presented, other than one that the
reset cut short.

The capture does not record the read ports' request ready. The replay derives
it as the channel's tag queue does: a channel takes no request while 16 of its
bursts are outstanding, counting a burst from its request until its beat 3
is presented. The depth of 16 is that of the tag queue in the core side of
each SDRAM channel (``yav1_sdram_channel``), and the replay bench must follow
it if it changes. When you record in the core bench, the bench checks in every
cycle that its SDRAM channel model gives the same ready. The run log of both
recording and replay reports how many cycles the ready was held low for each
channel, so you can see that the rule was exercised.

``make replay-ready`` checks the same rule against the channel RTL. It builds
the top-level testbench with a checker bound into both SDRAM channels and runs
the ``frames``, ``host_stall``, ``back_to_back`` and ``load_during_frame``
scenarios. From the first request on, in every unfrozen cycle in which the
channel is up and not retiring reads, the channel's ready must equal the
rule, and the rule must hold a request at least once over the four scenarios.
Cycles before the first request are left out, because the request FIFO is
still leaving its power-on flush then.

A ``ready`` line at cycle 0 gives the lane's level in the first cycle of the
frame, as the frame-start record of the capture carries it. Every later
``ready`` line must invert the level. A frame without a cycle-0 line starts
at the inverse of its first change, or high when the lane never changes. The
levels keep applying until both lanes have sent their end-of-frame packet, and
later lines are ignored.

After an abort or a core reset, the bench holds the core reset for 8 core
cycles, releases it and requests the next frame at once, or ``+reset_gap``
core cycles later. Like the sequencer, the bench's control domain toggles the
frame start only while the core's ``core_ready`` is high. A frame that a reset
cut short is not compared with the model.

After a core reset
~~~~~~~~~~~~~~~~~~

Each fetch engine sweeps its 1,024 cache sets after a core reset. When it
leaves reset with the control domain's start toggle set, it takes that as a
frame start and sweeps once more. A frame that started before these sweeps
ended would have its fetch engines start later by the time left, and the
capture has no record of the cycles from the end of the reset to the next
frame start. The sequencer therefore holds every frame start until the core
reports ``core_ready``, which covers the sweeps and the reset flags of every
other core unit. From then on the core is idle until the toggle, so the time
between ``core_ready`` and the frame start does not change the block trace,
and the replay bench may start the frame at any time after ``core_ready``.

The top-level testbench's host sends the next ``FRAME_START`` about 13
unfrozen core cycles after the reset ends. The sequencer holds it, and the
recorder reports the wait:

::

   replay-top: frame 2 starts 2053 unfrozen cycles after the core reset ends, 1 after core_ready

Both captures of ``make replay-top-reset`` replay identically. Before the
wait was built they differed from the first miss of the second frame, which
came about 1,000 cycles earlier in the replay than in the recording. The
recorder fails a capture in which a frame starts while ``core_ready`` is low,
and ``make replay-reset-planted`` shows that an early start in the sequencer or
in the replay brings the difference back (``+ignore_ready``).

The core bench's first frame starts after the table writes, about 2,440 core
cycles after reset and long after ``core_ready``, so the wait does not move it
and the golden block traces are unchanged.

Two events of the format cannot be replayed and are refused with a message.
After a channel flush the channel takes requests again only when its
controller is back up, and the capture records neither that cycle nor the
request ready, so the replay cannot give the core the same request timing. A
capture cut by link loss ends inside a frame whose block trace dump the
device drops.

Block trace file
----------------

Both the host program, from a trace dump of the FPGA build, and the replay
bench, from the core's trace ports, write one trace event per line:

::

   <frame number> <cycle> <event> <lane> <block>

The fields are decimal and follow the trace event of the interface
(section "Trace events"). The replay bench takes the lane as the trace buffer
does: trace ports 0 and 1 (front end and estimator) are lane 2, and ports 2 to
9 alternate between lane 0 and lane 1. Events of one cycle are written in port
order, which is the order in which the trace buffer stores them. The
comparison refuses an empty file and any line that is not five decimal fields,
and reports the first line that differs.

The replay bench writes every event. The trace buffer keeps only the events
between its arm and the end of its recording, replaces events that do not fit
its input with a loss event and drops its last events at a core reset. The
comparison of ``make replay`` allows for the last two, as described under
"Running a replay", and needs a dump that holds every captured frame.

Recording in the core bench
---------------------------

Until the FPGA build records captures, the core bench records its own, with
either wrapper set. A recording with the FPGA wrappers replayed with the ASIC
wrappers is the core-level form of the requirement. The recording runs the
SDRAM channel model, the bench's freeze of whole control cycles every 64 core
cycles and a random host. With ``+stall_seed`` each lane's
``out_ready`` stays high for 1 to 160 free-running core cycles and then low for
1 to 40, so many changes fall inside a freeze and are recorded at the first
unfrozen cycle after it. The channel model presents a burst only when all its
beats have crossed, as the channel RTL does, and a burst of eight words takes
eight sdram cycles to reach the crossing. With ``+gap_seed`` it holds a ready
return beat in about one cycle in six, so most bursts reach the core with gaps
between their beats. The channel RTL leaves a gap only around a channel
flush, so this is harsher than the hardware, and it is there to exercise the
per-beat cycles of the capture.

.. list-table::
   :header-rows: 1

   * - Argument
     - Meaning
   * - ``+record=<file>``
     - Record the decoded capture into the file
   * - ``+replay=<file>``
     - Replay the decoded capture in the file. The memory returns and ``out_ready`` come from the capture, so ``+memory`` and ``+stall_seed`` are refused
   * - ``+trace_out=<file>``
     - Block trace file, ``block_trace.txt`` when not given
   * - ``+stall_seed=<n>``
     - Random host stalls on both lanes
   * - ``+gap_seed=<n>``
     - Return beats held at random by the SDRAM channel model, with ``+memory=sdram``
   * - ``+frames=<stream>:<seed>:<width>:<height>,...``
     - Frames of a recording, numbered from 1. Without it a recording has one frame, given by ``+stream``, ``+seed``, ``+width`` and ``+height``
   * - ``+abort=<frame>:<cycle>``, ``+core_reset=<frame>:<cycle>``
     - Abort or reset the core before that cycle of the frame with that index, counted from 0
   * - ``+reset_gap=<n>``
     - Core cycles from the release of a core reset to the request for the next frame start, 0 when not given. The frame starts when the request is made and ``core_ready`` is high
   * - ``+ignore_ready``
     - Start frames without waiting for ``core_ready``. This is a planted fault, which makes a replay after a core reset differ from its recording

A replay gives the same block trace with or without ``+nofreeze``, and
``replay-self`` replays four of its six cases without freezes. The existing
modes of the core bench, and its ``trace.txt``, are unchanged by these
arguments when they are not given.

Recording the whole subsystem
-----------------------------

``make replay-top`` builds the top-level testbench with a recorder bound into
the core (``tb/equiv/replay_core_recorder.sv``). The read returns then come
from the SDRAM channel RTL against the SDRAM chip model, ``out_ready`` from
the bridge and the USB FIFO chip model, and the freezes from the subsystem.
With ``+replay_frames`` the recorder writes ``capture.txt`` and
``recorded.txt`` into the run folder through the core bench's own recorder.
The recorder knows nothing of the host program, so the list names the frames
that the scenario starts, in order.

.. list-table::
   :header-rows: 1

   * - Scenario
     - Frames (``SEED`` 1)
     - What the core sees
   * - ``host_stall``
     - ``small`` seed 1, 192x64
     - A host that stops reading for 400 us and then reads slowly, with about 25,000 frozen core cycles
   * - ``trace_dump``
     - The same frame twice
     - Two frames with the trace buffer armed, and dumps between them
   * - ``fence_after_load``
     - ``small`` seed 1, 128x64
     - A start refused before the fences, then the frame

A monitor bound into the trace buffer (``tb/equiv/replay_trace_monitor.sv``)
writes every event that the buffer passes to its store into ``buffer.txt``.
In ``trace_dump``, which arms the buffer for both frames, those events must
appear in the block trace that the recorder wrote from the core's trace ports,
in the same order and with the same cycle, event, lane and block, and without
a skipped line except at the start of a recording session or after a loss
event. This ties the block trace of the replay bench to what a dump of the FPGA
build holds.

The recorder writes a ``core_reset`` line for every core reset of the
subsystem, with the frame cycle that the reset cuts. ``core_reset_reads`` and
``core_reset_mid_packet`` are recorded the same way by ``make
replay-top-reset``. ``frames`` is left out because its third frame has a tile
layout that the core bench's ``small`` stream does not have.
The top-level testbench loads these frames into mode-info region 0, where the
generator would use region 1 for an odd seed. Only the front end's read
addresses differ, and the replay gives the same trace, so the frame line does
not need the region for them.

Planted faults
--------------

``make replay-shift`` records a 175x81 OBMC frame, replays it cleanly, and then
replays six planted copies of its capture.

.. list-table::
   :header-rows: 1

   * - Planted copy
     - Caught by
   * - One burst of channel A moved one cycle later, chosen where the block trace shows its fill two cycles after its beat 3
     - The comparison, at the moved miss-returned event
   * - Beat 3 alone of such a burst moved one cycle later, which leaves a gap before it
     - The comparison, at the moved miss-returned event
   * - One fall of a lane's ``out_ready`` moved one cycle later, chosen where the block trace shows an output stall of that lane in the next cycle
     - The comparison, at the moved stall event
   * - The first burst of channel A presented from cycle 0, before the core's first request is taken
     - The replay, at once
   * - The last burst of channel B removed
     - The replay, at the request that has no burst
   * - The middle burst of channel A in the first frame marked as retired with error
     - The replay, whose output then differs from the model. This shows only that the error beats reach the core, because the core bench has no channel flush to record
