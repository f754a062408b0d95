Surigao-RSS specification
=========================

Surigao-RSS is the receive-side scaling and flow-ordering partition of a lossless 8x100GbE capture
adapter. The adapter carries two copies, one for each front cage. Each copy takes four 100GbE lanes
from the MAC complex, hashes the flow of every frame, orders the frames of all lanes by arrival
timestamp, writes each frame as a record into one of 32 host queues, and sends full or timed-out
512-byte segments of the queues to the DMA engine over a 512-bit AXI4-Stream. What is seen at the
ports and registers is given in the interface chapter.

The block is one flat level, ``surigao_rss``, in ASAP7. Its critical paths (the write crossbar, the
single-cycle bank grant and the flush gather) span the whole strip, and a partition boundary would
cut them. Timing is therefore flat, and no timing across a hierarchy is needed.

.. list-table:: Main figures
   :header-rows: 1

   * - Figure
     - Value
   * - core clock
     - 1062.5 MHz (941 ps)
   * - lane clock
     - 805.66 MHz (1241 ps), shared by the four lanes
   * - register clock
     - 250 MHz
   * - cells
     - about 50,000 planned, about 135,000 after synthesis (see the run record of the trial
       netlist)
   * - SRAM macros
     - 21 (12 fakeregfile_128x64, 8 fakeram_256x128, 1 fakeram7_128x64)
   * - host queues
     - 32, each with two 512-byte segments
   * - lane buffer
     - 128 entries of 192 bits (2 KB of frame data) per lane

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Domain
   * - ``core_clk``
     - core PLL
     - 941 ps
     - lane buffer read side, ordering, writers, banks, queues, output
   * - ``rx_clk``
     - MAC complex
     - 1241 ps
     - lane fronts, lane buffer write side
   * - ``hclk``
     - fabric
     - 4 ns
     - register port
   * - ``scan_clk``
     - test controller
     - 10 ns
     - test modes only

The three functional clocks are asynchronous to each other. Setup uncertainty is 3% of the period
and hold uncertainty 8 ps. Each domain has its own active-low reset pin. The pin is sampled by a
two-stage synchronizer in its own domain and every register of the domain is reset synchronously,
so each clock must run while its reset is asserted. The interface chapter states what a reset of
each domain alone does.

Every signal that crosses between domains goes through a synchronizer. Multi-bit values cross in
one of two ways. Pointers, frame counts and watermarks are Gray-coded in a register of the source
domain that feeds the synchronizers directly. Configuration, table accesses and counter snapshots
are held stable in a source register while a toggle handshake crosses, so the destination samples
them only after its synchronizer shows the request. Both kinds carry a maximum delay of one core
period (941 ps) from the source register to the first synchronizer stage, with hold not checked,
because the value is sampled after at least two destination cycles and a longer wire would let a
Gray step or a held word arrive after the request that announces it.

The three modes have one constraint file each.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - ``func``
     - 0
     - 0
     - ``core_clk``, ``rx_clk`` and ``hclk`` from their pins
   * - ``shift``
     - 1
     - 1, timed at ``scan_clk``
     - every domain on ``scan_clk``
   * - ``capture``
     - 1
     - 0
     - two functional-rate pulses from each fast clock controller, ``hclk`` domain on ``scan_clk``

A clock controller sits in each fast domain (core and rx) under the clock pins. In functional mode
it passes the pin's clock. In shift mode it passes ``scan_clk``. When ``scan_en`` falls it waits a
fixed number of cycles of the functional clock, longer than the settling time of ``scan_en`` as
timed in shift, then passes exactly two functional pulses (launch and capture) and stops until
``scan_en`` rises again. Between shift and capture a domain changes source through the two clock
gates, whose latches hold their enables while their clock is high. Between the functional and the
test sources it changes through a select on ``test_mode``, which is static and changes only while
every clock is low. The ``hclk`` domain takes ``scan_clk`` through a select of the same kind.
Each select is an AND-OR of kit cells behind the ``clock_select`` wrapper, so that case analysis
on ``test_mode`` alone stops the clock that is not selected. Scan is full, each
chain stays inside one clock domain, and no chain ends on the first stage of a synchronizer. The
controllers' own registers are not scanned.

Units and data flow
-------------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Copies
     - Clock
     - Content
   * - ``lane_front``
     - 4
     - rx
     - input register, header parser, endpoint ordering, Toeplitz hash, admission
   * - ``lane_buffer``
     - 4
     - rx and core
     - three fakeregfile_128x64, Gray pointer, frame count and watermark crossings, flush
       handshake, head slots
   * - ``order_stage``
     - 1
     - core
     - head comparison, rejoin filter, indirection table in one fakeram7_128x64, release
   * - ``lane_writer``
     - 4
     - core
     - record header and data words toward the banks
   * - ``queue_state``
     - 1
     - core
     - write pointers, busy flags, segment states and timeouts of 32 queues
   * - ``bank_array``
     - 1
     - core
     - eight fakeram_256x128 banks, write crossbar, per-bank single-cycle grant, flush reads
   * - ``flush_gather``
     - 1
     - core
     - flush scheduling, 512-bit gather, output skid buffer, AXI4-Stream master
   * - ``ahb_regs``
     - 1
     - hclk
     - AHB-Lite slave, configuration, counters, table access
   * - ``clock_control``
     - 2
     - core, rx
     - on-chip clock controllers, and the ``hclk`` test clock select

Lane front
~~~~~~~~~~

The lane front registers the lane's beats and discards them until the next beat marked first
after reset or enable. It admits a frame at its first beat only if two buffer entries are free, so
the descriptor always has a second entry to land in. Beats go to the lane buffer one cycle after
the input register, in the order received. The parser follows the frame beat by beat and
captures the fields of the tuple wherever they fall, up to beat 5 for IPv4 with two VLAN tags and
the longest options. The two endpoints are compared and put in a fixed order, and the tuple goes
into a double-buffered register in front of the hash engine. The key input holds K[0] in bits
319:312.

The hash engine consumes ``HASH_SLICE_BITS`` tuple bits per rx cycle. Each bit selects a 32-bit
window of the key, so a slice of ``n`` bits is an AND array of ``n`` by 32 and an XOR tree, and
the key window shifts by ``n`` bits per cycle. At 72 bits an IPv4 four-tuple (96 bits) takes 2
cycles and an IPv6 four-tuple (288 bits) 4 cycles, against a frame every 5.4 rx cycles at line
rate. The accepted range of 64 to 96 bits keeps an IPv6 tuple within 5 cycles.

Once a frame's end and its hash are both known, the lane front issues its descriptor (hash, length,
status). Frames longer than 1,536 bytes are truncated there. A frame that runs out of buffer
entries is truncated and flagged, never rolled back, because its first beat is already visible to
the core side.

The lane front counts free entries as the lane buffer does. ``free_entries`` leaves out the beat on
the lane front's outputs, which takes two entries if it is a first beat (the beat and the entry
kept for the descriptor), none if it is the second beat of its frame, and one otherwise. A frame
cut at its first beat (a one-beat frame) needs no beat of its own for the kept entry, because the
lane buffer skips that entry when the next first beat is written.

The lane buffer writes a beat only while ``rx_accept`` is high in that cycle. The lane front takes
``rx_accept`` through its input register as its enable, so in the two cycles before ``rx_accept``
falls it can admit a first beat that the buffer then drops. Its counter events are therefore taken
one cycle after each decision, under the ``rx_accept`` of that cycle, and ``ADMITTED`` counts the
same first beats as the start count that the flush uses for ``DISCARDED``.

Descriptors wait in three places, whose depths set how many frames a lane can hold without a
written descriptor:

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Store
     - Depth
     - Holds
   * - tracker slots
     - 8
     - frames from admission until their descriptor is issued, in frame order
   * - descriptor queue (lane buffer)
     - 4
     - issued descriptors until a cycle without a first beat writes them
   * - base queue (lane buffer)
     - 8
     - the base entry of every stored frame whose descriptor is not yet written

The lane front refuses a first beat that finds eight frames without a written descriptor or all
tracker slots taken, and holds a descriptor in its tracker while the descriptor queue is full.

A frame of two beats or more gives the lane buffer a cycle without a first beat, so for such
traffic the frames waiting are those whose descriptor is not yet complete. In the unit testbench a
descriptor was complete at most 14 rx cycles after the frame's last beat. An IPv4 tuple needs three
beats and an IPv6 tuple four, and with frames of those lengths back to back, each cut by the next first beat, at most five
frames waited (three-beat IPv4 frames). A one-beat frame and the frame behind it give no such
cycle, so a run of ``n`` one-beat frames adds ``n + 1`` waiting frames, and the five leave room for
a run of two. After 16 idle cycles every earlier descriptor is written, and the eight entries hold a
run of seven and the frame behind it. The interface rules allow longer runs, which no fixed depth
could hold, so the interface chapter states these limits as a rule for the MAC.

An IPv6 tuple takes 4 hash cycles and an IPv4 tuple at most 2, no more than the beats that the
frame needs to complete its tuple. Frames each cut by the next first beat therefore keep their
hashes, and the engine, which drops a tuple only when both of its registers are full, never fills
both.

Such a skip moves the write pointer by two entries in one cycle, while the Gray write pointer that
crosses to the core side follows one entry a cycle. Every frame behind a skip therefore becomes
visible one rx cycle later, until a cycle without a beat write takes the cycle back. The lane front
counts this lag and refuses a first beat behind a one-beat frame that would make it more than seven
cycles, which `Watermark lag`_ allows for.

Lane buffer
~~~~~~~~~~~

The lane buffer writes each beat as one 192-bit entry (128 data bits and the 64-bit sideband word)
into three fakeregfile_128x64 side by side, with the write port on ``rx_clk`` and the read port on
``core_clk``. The Gray write pointer makes each first beat visible to the core side as soon as it
is written. The descriptor has no entry of its own. In the next write cycle without a first beat,
it is written over the sideband word of the frame's second entry by a masked write, and a Gray count
of completed frames, one step per frame, then makes the frame complete. Only a first beat writes
the sideband macro, so any other cycle serves. The second entry of a one-beat frame is skipped by
the next first beat and holds the descriptor alone. The number of buffered frames
is limited only by the 128 entries, so a lane can hold the twenty or so minimum frames that arrive
while a 1,536-byte frame on another lane completes.

The rx side also keeps a watermark, ``mac_time`` minus a lag of 32 rx cycles, which crosses in Gray
code (48 bits). It bounds from below every timestamp that is not yet visible to the core side. The
lag covers the MAC's 16 cycles from timestamp to first beat, the lane front's pipeline to the
buffer write, and the difference between the pointer and watermark crossings, as derived in
`Watermark lag`_.

Either side's reset, or the lane's enable going low in either domain, flushes the lane buffer as
one unit, in the handshake of `Flush handshake`_. The rx side stops admitting and discards up to
the next first beat. The core side finishes a record that has already been released to its
writer, then drops the other buffered frames and counts them. While the handshake runs, or while
a side is in reset or the lane is disabled, the lane is left out of ordering.

The core side keeps three head slots per lane, each with the timestamp, completion, descriptor and
queue of one of the three oldest frames and its first four data beats, so a minimum frame is
entirely in its slot when it is released. Head prefetch has priority over the writer on the
regfile read port. One lane often releases on consecutive cycles, because frames of one lane can
share a timestamp, and the third slot gives its next frame the four read cycles and the lookup
that it needs before it reaches the front.

Flush handshake
~~~~~~~~~~~~~~~

``flush_handshake`` runs the handshake between the two sides of a lane buffer. The rx side sends a
state code of two bits (flushing, acknowledge), and the core side a request and a generation bit
that changes at each of its clears. Each crosses through its own two-flop synchronizer. The write
pointer, start count, frame count and read pointer are cleared only by the handshake, never by a
reset, so that neither side sees a pointer jump while it still trusts it.

.. list-table::
   :header-rows: 1
   :widths: 6 44 38 12

   * - Step
     - rx side
     - core side
     - Code
   * - 1
     - On the request seen, a disable seen in the rx domain or an rx reset, stops admitting in the
       same cycle (``RX_FLUSH``).
     - On a disable seen in the core domain, a core reset or the code 10, raises the request and
       leaves ordering (``CORE_DRAIN``).
     - 10
   * - 2
     - With the request seen, holds three rx cycles so that the frozen pointers cross
       (``RX_SETTLE``), then acknowledges (``RX_ACKNOWLEDGE``).
     -
     - 11
   * - 3
     -
     - Once its writer is done, the code is 11 and the rx side has cleared for the last
       generation, counts the frames left into ``DISCARDED``, clears the read pointer and changes
       the generation (``CORE_CLEARED``), once for each acknowledge.
     - 11
   * - 4
     - Clears its pointers on each change of the generation, in any state, and is settled three
       cycles later.
     - Holds the request eight core cycles, then lowers it (``CORE_RELEASE``).
     - 11
   * - 5
     - On the request low, enabled and settled, holds three rx cycles (``RX_JOIN``), then admits
       from the next first beat (``RX_RUN``).
     - On the code 00, joins ordering with the rejoin filter set (``CORE_RUN``). On 10, goes back
       to step 1.
     - 01, 00

Each hold is longer than the spread of the crossing delay, about 2.8 ns into the core domain and 3.4
ns into the rx domain, so the values sent before it have crossed when it ends. The model checking
chapter (Flush handshake) checks this order message by message. It finds it right for an rx reset
alone and for a core reset from generation 0 alone, and for disables and combined events under two
assumptions on when events arrive. It leaves two open items, which the chapter describes with their
traces (Open items). A core reset sets the generation to 0 when it raises the request, so after an
odd number of clears the rx side can see a generation change while it still admits, and clears its
pointers under a frame being written (item A). The request and the code carry no mark of the
handshake they belong to, so a restart of one side while the other side ends the handshake, as when
the two domains see a change of ``CONTROL`` far apart, can let the rx side take the request fall of
the earlier handshake as the end of its new flush and admit a frame that is then dropped without
being counted (item B). Both need crossing delays near their bounds, and neither has been seen in
simulation.

Ordering stage
~~~~~~~~~~~~~~

The ordering stage releases at most one frame per core cycle. A lane's head frame is released when
it is complete, its queue has been looked up, its lane writer is free, no record is in flight to
its queue, and every other active lane either shows a head with a later timestamp or is empty with
a watermark past it. Ties go to the lower lane. A lane whose head slot is empty while a frame is
visible blocks every release, because its watermark does not bound frames that are already
visible. A record is in flight from its release until its last word is written into its bank.

A queue has at most one record in flight, whichever lane the record comes from, and the words of a
queue are therefore written in the order reserved. ``queue_state`` keeps one busy flag per queue.
The flag is set at the end of the cycle in which a release reserves the record's words, and cleared
at the end of the cycle in which the record's last word is written into its bank. The release rule
reads the flag from a register. The ordering stage also takes a record's completion in the cycle
that writes its last word, and a release to that queue can then be decided in the same cycle. The
release takes effect in the next cycle, after the last word is written. A queue reserved in one
cycle is not released to in the next, because ``lane_pointer`` reads its new pointer only then. A
timeout closes a segment only while no record is in flight to its queue.

Timestamps compare in their low 48 bits modulo 2\ :sup:`48`, which is right while the frames
compared lie within 2\ :sup:`47` rx cycles (about 48 hours) of each other. The rejoin filter uses
all 64 bits instead: a lane that joins ordering again releases only frames later than the last
released timestamp, and drops older ones, because the time since the last release can be any
length. The last released timestamp is cleared by a core reset, and in every cycle in which no lane
is in ordering and nothing is released. Lanes that join after such a cycle deliver their frames
after a step back of ``mac_time``, and without a step back they bring no frame older than the last
release.

The queue is the indirection table entry at ``hash[9:0]``. The table is 128 words of eight 8-bit
entries in one fakeram7_128x64, with the queue number in bits 4:0 of each entry. The ordering stage
looks up the hashes of the second and third head slots ahead, so the queue is usually known when the frame reaches
the first slot. Lookups have priority over register accesses, which take the next free cycle. A
register write is a read-modify-write of the 64-bit word.

Writers, queues and banks
~~~~~~~~~~~~~~~~~~~~~~~~~

A record is a 128-bit header word followed by the frame's data words, so every record carries its
own timestamp, lane, length and hash, as the self-contained data block of Readout of Overlapping
Events (section 8.0, figure 7) carries its identifiers. Each queue owns two
512-byte segments of 32 words, and records run on from one segment into the other. The 64
segments fill the eight banks exactly. Segment word ``w`` of segment ``s`` lives in bank ``w mod 8``
at row ``4 s + w div 8``, so each 512-bit flush beat lies in one half of the banks (0 to 3 or 4 to
7) and consecutive beats alternate halves.

``queue_state`` is the one arbiter of each queue's state. In a cycle it either reserves a released
record's words or closes a segment on timeout, never both, and a writer takes its word pointer
only from that reservation. A writer enters a segment only once the segment's previous contents
have been read out, and waits at the boundary otherwise. A segment closes when its last word is
written, or on the programmed timeout once no record is in flight to its queue.

A writer issues up to two consecutive words of its record per cycle, word ``w`` to bank ``w mod 8``
and word ``w+1`` to the next bank, and the second word is written only in a cycle in which the
first is. A minimum record (a header and four data words) is therefore written in three cycles
(`Throughput budget`_). Beyond the first four data beats a
record streams at one word per cycle from the regfile's read port. Each writer holds three records:
the one it writes and two waiting, so that it can take a release while it finishes the last one.

Each bank grants one access per cycle: to the urgent flush read, else to one writer's first word in
round-robin order, else to a second word whose first word is granted in the same cycle, else to the
early flush read. The flush reads each beat within a two-cycle window, taking
free banks in the first cycle and the rest with priority in the second, so a flush never stalls on
bank conflicts once it has started. Registers loaded on a grant are not clock-gated, because a
clock gate's enable setup would not fit in the grant loop.

Output
~~~~~~

Closed segments are sent in the order in which they closed. ``m_axis_tready`` is registered at the
port before it is used, and the output stage holds every beat already read when ``tready`` falls,
so ``tready`` reaches no bank in the same cycle.

Throughput budget
-----------------

A 64-byte frame with 20 bytes of preamble and gap takes 6.72 ns at 100 Gb/s, that is 5.41 rx cycles
or 7.14 core cycles, and gives a 5-word record (a header and four data words). A minimum IPv6 UDP
frame (62 bytes without FCS, 86 bytes on the wire) takes 6.88 ns and also gives 5 words. Four
lanes of 64-byte frames need 2.8 record words per core cycle. The banks then carry 2.8 writes and
2.8 flush reads of their 8 accesses per cycle, the stream is 70% busy, and releases average 0.56
per core cycle. A writer moves one 16-byte word per core cycle, 1.32 times what a lane delivers in
the same time (1062.5 MHz against 805.66 MHz). That drain margin of 32% is above the 10 to 20% that
the derandomizer rule of Requirements to the L0 front-end electronics (section 10, L0
derandomizer) asks of a buffer read out faster than it is written.

That margin is not shared out per unit, because strict timestamp order makes every wait on a busy
queue stall all four lanes. The cycle model (see the run record of the cycle model) measures the
release rate, the time a record is in flight, the writer cycles lost per flush and the lane buffer
occupancy. It showed that writers issuing one word per cycle, each record in flight for at least 6
cycles, reach 0.48 releases per cycle against the 0.56 needed, and that a posted-write register
per bank brings only 0.546. Writers that issue two words per cycle reach 0.56 with zero drops, with
one record in flight per queue. The model's timestamps keep a fixed lag per lane, so its releases
alternate between the lanes.

Timestamps that lag arrival by a varying 0 to 16 rx cycles give frames of one lane the same
timestamp, and about 37% of releases then come from the lane released just before (run record of
the cycle model, Comparison with the RTL). The third head slot and the third record set take such
runs, but with one record in flight per queue the time from a release to the next release to the
same queue limits the rate. A minimum record released in cycle ``R`` to an idle writer, with its
banks free, has its header and data word 0 written in ``R+1``, data words 1 and 2 in ``R+2`` and
data word 3 in ``R+3``. The next record to its queue can be released in ``R+4``. In the
testbench's ``lag_line`` run at commit 6881cfa, 58% of the records released to an idle writer were
complete 3 cycles after their release. About 46% of all records were released while their writer
still wrote an earlier one, and these were in flight for about 7.5 cycles on average. Over about
24,000 releases the oldest eligible head waited on a busy queue in about 10,500 core cycles. With
the completion taken one cycle later, that wait grew to about 16,000 cycles and ``lag_line`` lost
up to 648 of the 12,000 frames of a phase (run record of the queue rule).

At the core period of 0.941 ns and at each of 32 seeds, ``lag_line`` (each lane drawing from 16
flows of its own) loses no frame with the flush timeouts that the integration notes give (Register
programming), and ``lag_spread`` (every frame from a new flow) loses none in any of its four
phases. The margin is about 1% of the core period. At 0.95 ns both runs pass at 32 of 32 seeds. At
0.96 ns ``lag_line`` with ``TIMEOUT`` 1,024 loses 13 to 179 frames at 5 of 32 seeds, and
``lag_spread`` 31 frames at 1 of 32 (run record of the queue rule).

A 1,514-byte record keeps its queue busy for at least 94 cycles at one read per cycle, and a
1,514-byte frame holds up to 95 of its lane's 128 entries from its first beat until its writer
reads them, which begins only once the frame is complete and released. Traffic with 1,514-byte
frames at line rate is therefore not a zero-drop workload. In the cycle model of the two-slot
design with dual issue, each of seven mixes of 1,514-byte and 64-byte frames, per lane and across
lanes, 1,514-byte frames alone included, drops between 5.5 and 10.6 % of its frames (the run record
of the cycle model, Mixed frame sizes). In the testbench the RTL loses nothing with one lane of
1,277-byte frames at line rate, and 1.9 to 18.1% of the frames of short mixes on all four lanes
(verification chapter, Limits).

Watermark lag
~~~~~~~~~~~~~

A frame's first beat reaches the block at most 16 rx cycles after its timestamp. The lane front
takes it to the buffer write in a fixed number of rx cycles, and the Gray write pointer then
crosses to the core side in at most three core cycles plus one rx cycle of sampling uncertainty.
The watermark is registered from ``mac_time`` and crosses through the same kind of synchronizer,
followed by a pipelined Gray-to-binary conversion. A watermark ``W`` seen on the core side was taken
from ``mac_time`` no later than the crossing delay before, so every frame with a timestamp below
``W`` had arrived at the port at least 32 minus 16 rx cycles earlier. The lag of 32 rx cycles
leaves that difference for the lane front's pipeline and the skew between the two crossings.

In rx cycles (one core cycle is 0.76 rx cycle), a frame with timestamp ``T`` is visible no later
than the sum below, and the first watermark above ``T`` comes from ``mac_time`` ``T + 33``.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Step
     - Frame
     - Watermark
   * - at the port, or ``mac_time`` value
     - T + 16
     - T + 33
   * - input register, output register, buffer write, Gray pointer
     - 4
     -
   * - skips of one-beat frames (lane front)
     - 7
     -
   * - sample and Gray register
     -
     - 2
   * - wire (at most one core period), two synchronizer stages, binary pointer, visible flag
     - 3.8
     -
   * - two synchronizer stages (no wire delay), two decode stages, ordering register
     -
     - 3.0
   * - total
     - T + 30.8
     - T + 38.0

The frame is visible 7.2 rx cycles before any watermark could pass it.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Use
     - Size (um)
     - Power
   * - fakeregfile_128x64
     - 12
     - lane buffers, write on rx_clk, read on core_clk
     - 8.36 x 33.6
     - 4 mW
   * - fakeram7_128x64
     - 1
     - indirection table
     - 16.72 x 21.6
     - 4 mW
   * - fakeram_256x128
     - 8
     - segment banks
     - 16.72 x 84.0
     - 8 mW

Every macro sits behind a wrapper module with a behavioural model of its own, and all its pins are on
its left edge (M4). The kit's views are typical only, so timing through the macros carries a 10%
derate and figures that rest on them are estimates.

Floorplan
---------

The die is a strip of about 4.5 to 1, squeezed between the MAC complex on the north long edge and
the DMA engine on the south. Utilization is the area of cells, taps and macros over the core area.
The planned 460 by 102 um would hold a 50,000-cell design, but the netlist has about 135,000
cells after synthesis and 175,666 after routing. The outline is the one at which the routed design
of the frozen RTL fills 53% of the core. That design (run r4) has 29,623 um2 of cells, 329 um2 of
taps and 14,968 um2 of macros, 44,920 um2 in all. With a core margin of 1.08 um and a 4.5:1 strip,
53% gives a die of 623.538 by 138.78 um (86,535 um2) and a core of 621.378 by 136.62 um (506 rows
of 0.27 um).

.. list-table:: Placement
   :header-rows: 1

   * - Object
     - Place
   * - banks
     - centre of the strip on the south core edge, four facing pairs: bank ``j`` mirrored (MY) west
       of channel ``j`` and bank ``j+4`` (R0) east of it, so each channel holds both banks' input
       multiplexers and the gather of 128-bit slot ``j``
   * - indirection table
     - west end of the bank cluster, on the north core edge, next to the ordering stage
   * - lane regfiles
     - three side by side for each lane between its lane front and the cluster, pins toward the
       cluster; lanes 0 and 1 west of the cluster, lanes 2 and 3 east. They stand 18 um apart,
       because each faces the back of its neighbour with 150 pins on M4, and the gap then holds
       rows of 14.8 um, long enough for taps
   * - writers, ordering stage, queue state
     - in the strip north of the banks, the writers over the two middle bank pairs so that every
       channel's arbiter is within about 120 um
   * - clock controllers
     - mid-north, under the clock pins

.. list-table:: Pins
   :header-rows: 1

   * - Edge
     - Pins
   * - north
     - lanes 0 to 3 west to east, ``mac_time``, ``core_clk`` and ``rx_clk`` in the middle
   * - south
     - stream slot ``j`` (``tdata`` bits ``128j`` to ``128j+127`` with their ``tkeep`` bits) under
       channel ``j``, stream control in the middle
   * - west
     - register port, ``hclk``, resets, ``scan_clk``, ``test_mode``, ``scan_en``, scan chains

Signal routing uses M1 to M7. The supply grid runs to M9, and the block's supply pins are its M9
straps. The chip's bumps land on them at a pitch of 40 um on each rail, with 16 um pads, and the
power sources for the drop analysis are the M9 strap points under each pad. M8 and M9 carry no
signals, so they are mostly supply: straps of 1.6 um at 5.2 um per rail. Each macro gets a denser
M5 and M6 grid joined to its M4 supply straps. Static IR drop is at most 3% per rail, taking 8 mW
per bank and 4 mW per 128x64 macro.

The layout reads the register file through a run-time copy of its LEF view. The kit's view starts
its 0.096 um M4 supply straps 0.024 um from its M4 signal pins, under the 0.072 um that wide M4
needs, so every pin beside a strap end breaks spacing inside the view itself; the copy starts the
straps at the view's own M4 obstruction (0.100 um from the edge) and changes nothing else. The
register file has no drawn layout, so its GDS, and what the decks see, are the same with either
view.

SLVT is at most 25% of the cells. RVT is the main flavour (flops and most logic), LVT and SLVT
serve timing repair, and the clock controllers and clock buffers are SLVT. Skew is at most 80 ps
inside each fast domain, and insertion delay at most 350 ps at SS from the pin through the
controller, in all three modes.

Clock structure
~~~~~~~~~~~~~~~

The two controllers, their ``scan_en`` samplers and the register domain's select are placed in one
region of 30 by 12 um under the clock pins, the test clock point. ``scan_clk``, ``hclk`` and
``scan_en`` reach it from their west-edge pins on buffered routes of their own, chains of
BUFx12f in SLVT some 80 to 100 um apart on M6 and M7, which later repair leaves alone. The chain of
``scan_clk`` begins with a buffer 3 um from its pin, so that the port drives no long wire, and its
nets keep twice the layers' spacing. At the point,
``scan_clk`` feeds the two scan gates, the register domain's select and, through one buffer, the
two samplers; ``hclk`` feeds that select. Every domain therefore takes ``scan_clk`` from the same
place in shift and capture, and the samplers sit behind a clock buffer beside the gates that use
their output.

Below each select the tree builder makes one tree per domain of BUFx12f to BUFx24 in SLVT, with a
skew bound of 70 ps and a slew aim of 60 ps, and its upper nets on M6 and M7. Each macro clock pin
gets a buffer of its own, fed from the net ahead of the nearest leaf buffer, so the macros' pin
capacitance stays off the register leaves. The controllers' own timer registers take the pin's
clock ahead of the select; buffers in front of them bring them into their domain's span when they
would be early.

Insertion delay at SS divides into the segments below. The figures are those of run a4 in the run
record of the clock structure, without derates, but for the shift row, which is layout t6's.

.. list-table:: Insertion budget at SS
   :header-rows: 1
   :widths: 40 20 20 20

   * - Segment
     - Budget
     - ``core_clk``
     - ``rx_clk``
   * - pin to select input (port driver, pin net)
     - 60 ps
     - 57.3 ps
     - 61.1 ps
   * - select (AO222)
     - 40 ps
     - 41.1 ps
     - 27.7 ps
   * - tree, root to the latest register
     - 250 ps
     - 250.3 ps
     - 302.0 ps
   * - in shift: ``scan_clk`` pin to the select input, by the route and the scan gate
     - 60 ps
     - 192.1 ps in place of 57.3
     - 192.1 ps in place of 61.1

The core tree meets its budget and the rx tree misses it by 52 ps: its registers lie mostly at
the strip's two ends, in the lane fronts and the lane buffers' write sides, and the latest one is
reached through eleven buffers. In shift the route from the west-edge ``scan_clk`` pin to the test
clock point, about 400 um, and the scan gate take some 192 ps where the functional pin takes 60 ps,
so the 350 ps target cannot be met in shift by this structure while ``scan_clk`` enters on the
west edge. A trunk of placed buffers ahead of the tree builder was tried and not
taken, because the builder then left the gated branches unbalanced against it.

Verification and sign-off
-------------------------

The reference model (Python, ``model/``) computes records, hashes and queues from frames, and its
cycle model measures the throughput budget. The release and segment rules are model-checked in
Murphi (see the model checking chapter). The top-level testbench is written from this
specification and the interface chapter (see the verification chapter). Sign-off is the installed
``signoff`` command on ``signoff/surigao_rss.toml``, which includes the specification's locked
limits. The block is one flat level, so sign-off times it flat and no separate flat-timing script
is needed.

The RTL is frozen at commit ca431ec. From then on a change to the RTL needs a reason from a
report, a row of the design review or a failing test, and is recorded in ``runs/``.
