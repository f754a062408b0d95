Model checking of the release and segment rules
===============================================

The rules by which frames leave the lane buffers, are ordered and are written
into the queue segments are checked in two Murphi models in ``model/murphi``.
The messages model treats every unit as a process that exchanges messages
through the clock domain crossings, so that every order of events is tried. Its
flush handshake follows the two state machines of ``rtl/flush_handshake.sv``
step by step. The pipeline model steps the core side of the ordering path one
core cycle at a time, with its head slots, read ports, table lookup, writers
and queue state. Both models are checked with Rumur 2025.02.02 (the Debian
package ``rumur``). This chapter gives the rules as the models settled them,
the size at which they were checked, what they leave out, and what they found.

Running the models
------------------

``make model`` builds and runs every model at the sizes in `Runs`_. It fails
if a run finds a fault or takes longer than five minutes, and a run that took
longer was cut down in size until it fitted. The same target runs the listed
misses of `Open items`_, which model the RTL as it stands and must each fail
with the message listed for it. ``make model-faults`` runs each open item, each
step of the handshake taken out in turn, and each check of the models broken on
purpose, and fails unless every run fails with the message listed for it. It
also writes the trace of each open item, each step taken out and each finding
to ``tests/cases/murphi_<name>.txt``. Both targets need the Debian package
``rumur`` and a C compiler, and run outside CI. The model runs use two
threads. The fault runs use one, so that each trace is the shortest and comes
out the same every time. The runs and their settings are listed in
``model/murphi/run_models.py``, which sets the constants at the top of each
model for every run.

Scale
-----

Each model is run at the smallest size at which requests meet: two lanes that
can race for a release, two queues that compete for the ordering stage, and
records that cross segment boundaries.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Item
     - Design
     - Messages model
     - Pipeline model
   * - lanes
     - 4
     - 2
     - 2
   * - queues, segments per queue
     - 32, 2
     - 2, 2 (1, 2 in the runs on one queue in `Runs`_)
     - 2, 2
   * - words in a segment
     - 32
     - 2
     - 4 (one stream beat)
   * - words in a record
     - 5 to 97
     - 5 on queue 0, 3 on queue 1
     - 5
   * - lane buffer
     - 128 entries
     - 2 frames of 2 entries
     - 3 frames, not filled
   * - frames in a run
     - unbounded
     - 1 to 3
     - 2 or 3
   * - time, timestamps
     - 64 bits, compared in 48
     - 0 to 5 ticks, arrivals up to tick 2 (up to 4 and 1 in the runs on one
       queue, 3 and 0 in ``messages_resets``)
     - none, 0 to 1
   * - MAC delay after the timestamp
     - 16 rx cycles
     - 1 tick (none in ``messages_disable_core_reset``)
     - not modelled
   * - watermark lag
     - 32 rx cycles
     - 2 ticks
     - not modelled
   * - resets and disables in a run
     - any
     - at most one of each kind
     - none

A tick of the messages model is one synchronizer delay. Queue 0 of the messages
model takes 5-word records, which are longer than both of its segments, so
that a record must wait for the first of its segments to be sent.

Messages model
--------------

The messages model (``model/murphi/messages.m``) contains the rx side of each
lane buffer, the core side of each lane buffer, the ordering stage, one writer
per lane, queue state, the stream and the host. Every step of a unit is one
Murphi rule, and the rules fire in any order.

Crossings
~~~~~~~~~

Each value that crosses between the rx and core domains is a register on the
sending side and a copy on the receiving side. A copy is updated by its own
rule, so any number of other steps can happen while a value is in flight, and a
copy can skip a value that was replaced before it crossed. A state machine
acts on every value of its copies: a copy does not change again while the state
machine that reads it has a step to take on the present value.

.. list-table::
   :header-rows: 1
   :widths: 26 14 60

   * - Value
     - Direction
     - Model
   * - write pointer, start count
     - rx to core
     - one count of frames, crossed before the second tick after it changed
   * - frame count
     - rx to core
     - any delay
   * - watermark
     - rx to core
     - read by the ordering stage with no delay, the worst case against the
       delayed write pointer
   * - state code (``rx_flushing``, ``rx_acknowledge``)
     - rx to core
     - two levels, each with any delay of its own, so that the core side can
       see them change in either order
   * - ``rx_generation``
     - rx to core
     - a level with any delay
   * - read pointer
     - core to rx
     - any delay
   * - request, generation
     - core to rx
     - levels with any delay of their own
   * - lane enable
     - register to each fast domain
     - a copy in each domain with any delay of its own, cleared by that
       domain's reset until it is loaded again

A pointer that is cleared changes several Gray bits at once. The model makes
the receiving copy undefined from the clear until the new value has crossed,
and Rumur stops with an error when a rule reads an undefined value.

Release
~~~~~~~

The ordering stage releases the head frame of lane *i*, of timestamp *t*, when
the frame is complete, its queue has no record in flight, its writer is free,
its lane is in ordering with its rejoin filter clear, and every other lane *j*
lets it pass:

* lane *j* is out of ordering (``lane_active`` low), or
* lane *j* shows a head of timestamp *u* with *u* > *t*, or *u* = *t* and
  *j* > *i*, and its rejoin filter is clear, or
* lane *j* has no visible frame and its watermark *w* has *w* > *t*, or *w* =
  *t* and *j* > *i*.

A frame is visible once its first beat has crossed, by the write pointer or by
the frame count, whichever comes first. The watermark bounds from below the
timestamp of every frame that is not yet visible, so a watermark equal to the
head's timestamp lets the head pass only from a lower lane.

A lane that joins ordering has its rejoin filter set. While it is set, a lane
with a visible head holds back every other lane. A head later than the last
released timestamp clears the filter, and a complete head that is not later is
discarded and counted in ``DISCARDED``. A core reset sets the last released
timestamp to 0.

Flush handshake
~~~~~~~~~~~~~~~

Each lane buffer runs the handshake below after a reset of either side and
whenever its lane is disabled in either domain. The rx side leads with a state
code of two bits, flushing and acknowledge, and the core side with a request
and a generation bit that changes at each of its clears. The write pointer,
start count, frame count and read pointer are cleared only by the handshake,
never by a reset. The steps are those of ``rtl/flush_handshake.sv``, in its
order.

.. list-table::
   :header-rows: 1
   :widths: 6 40 40 14

   * - Step
     - rx side
     - core side
     - Code
   * - 1
     -
     - On the lane disabled in the core domain, or a core reset: from
       ``CORE_RUN`` to ``CORE_DRAIN``, request raised. The lane leaves
       ordering at once.
     - 00
   * - 2
     - On the request seen, or the lane disabled in the rx domain: stops
       admitting in the same cycle and enters ``RX_FLUSH``. An rx reset enters
       ``RX_FLUSH`` from any state and abandons the frame in progress.
     - On flushing seen, when the rx side started: ``CORE_DRAIN``, request
       raised.
     - 10
   * - 3
     - ``RX_FLUSH`` to ``RX_SETTLE`` on the request seen. ``RX_SETTLE`` holds
       three rx cycles, and until three cycles after the last clear
       (settled), then ``RX_ACKNOWLEDGE``.
     -
     - 11
   * - 4
     -
     - In ``CORE_DRAIN``, once the lane's writer has written its record and
       no left frame waits to be freed (drained), the code is 11 (rx stopped)
       and the rx generation seen equals its own (rx current): to
       ``CORE_CLEARED``. If this acknowledge has not been used for a clear,
       the next cycle counts the start count less the frames that left into
       ``DISCARDED`` (not in the first clear after a core reset), clears the
       read pointer and changes the generation.
     - 11
   * - 5
     - On each change of the generation seen, in any state: clears the write
       pointer, start count and frame count. Three cycles later settled, and
       the rx generation takes the new value.
     -
     - 11
   * - 6
     -
     - ``CORE_CLEARED`` holds eight core cycles, then, with the lane enabled,
       lowers the request (``CORE_RELEASE``). If the acknowledge falls first,
       back to ``CORE_DRAIN``.
     - 11
   * - 7
     - ``RX_ACKNOWLEDGE`` to ``RX_JOIN`` on the request low, with the lane
       enabled and settled. ``RX_JOIN`` holds three rx cycles and until
       settled, then ``RX_RUN``, admitting from the next first beat.
     -
     - 01, 00
   * - 8
     -
     - ``CORE_RELEASE`` to ``CORE_RUN`` on 00, joining ordering with the
       rejoin filter set. On 10, or the lane disabled, back to
       ``CORE_DRAIN`` with the request raised.
     - 00

``CORE_RUN`` also returns to ``CORE_DRAIN`` on 10. A core reset sets the core
side to ``CORE_DRAIN`` with the request raised and the generation 0, resets the
writers, queues, segments and stream, and keeps the read pointer and the count
of frames that left. A release chosen in the last cycle in ordering is still
taken in the next, and the drain waits for it. The model makes that release
before the lane leaves ``CORE_RUN``, because the rx side acknowledges only
after it has seen the request raised by that step.

Each fixed wait of the RTL is modelled as a wait until the values it guards
have crossed. That holds if the wait is longer than the spread of the crossing
delay: a value reaches the first synchronizer stage within one core period and
is taken two or three cycles of the receiving clock later, a spread of about
2.8 ns into the core domain and 3.4 ns into the rx domain.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Wait
     - RTL
     - Model waits until
   * - ``RX_SETTLE``
     - 3 rx cycles, 3.7 ns
     - the core side has seen the frozen write pointer and frame count and
       the code 10
   * - settled
     - 3 rx cycles after a clear
     - the core side has seen the cleared write pointer and frame count
   * - ``RX_JOIN``
     - 3 rx cycles
     - the core side has seen the code 01 and the new rx generation
   * - ``CORE_CLEARED``
     - 8 core cycles, 7.5 ns
     - the rx side has seen the request, the generation and the cleared read
       pointer, and the core side has seen any change of the code that was
       under way when the wait began

A message that a state does not expect is an error of the model, and the run
stops with the message named in the table.

.. list-table::
   :header-rows: 1
   :widths: 12 28 44 16

   * - Side
     - Message
     - Expected in
     - Error
   * - rx
     - request raised
     - every state
     -
   * - rx
     - request lowered
     - ``RX_FLUSH`` (the end of a handshake that the rx side has left, and the
       core side raises the request again when it sees the flush),
       ``RX_ACKNOWLEDGE``, and ``RX_JOIN`` (a restart of the core side that
       reused the acknowledge and did not clear)
     - unexpected request
   * - rx
     - generation changed
     - every state in which the rx side does not admit
     - unexpected generation
   * - core
     - flushing raised
     - every state
     -
   * - core
     - flushing lowered
     - every state but ``CORE_RUN``
     - unexpected flushing
   * - core
     - acknowledge raised
     - ``CORE_DRAIN``
     - unexpected acknowledge
   * - core
     - acknowledge lowered
     - ``CORE_DRAIN``, ``CORE_CLEARED``, ``CORE_RELEASE``
     - unexpected acknowledge
   * - core
     - rx generation changed
     - every state but ``CORE_RUN``
     - unexpected rx generation

The rx side clears once for each change of the generation, in any state, so a
clear is out of order only while it admits. A clear that drops frames which
were never counted is caught by the checks of the frames in `Properties`_.

Segments
~~~~~~~~

A release reserves the record's words at the queue's write pointer and sets
the queue's in-flight bit. The writer writes the words in order, and waits at
a segment that has not been sent since it was last closed. A segment closes
when its last word is written. The timeout closes the partly filled segment of
a queue with no record in flight, and the queue's next record starts at word 0
of the other segment. The model lets the timeout expire at any time, and lets
the host take the oldest closed segment at any time.

Pipeline model
--------------

The pipeline model (``model/murphi/pipeline.m``) is one rule per core cycle.
Frames become visible and complete, watermarks advance and queue timers expire
between cycles, in any order. The cycle rule computes every decision from the
registers at the start of the cycle and then updates them.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Behaviour in one cycle
   * - head slots
     - A visible frame enters the first slot if it is free, else the second.
       Entry 0 gives the timestamp and beat 0. Entry 1 gives the descriptor
       and beat 1, and is read only once the frame count shows the frame
       complete. Both slots keep their two beats, so the second slot moves to
       the first at a release without a read. Read data is matched to a slot
       by the frame it was read for, not by the slot that asked.
   * - read port
     - One read a lane, with data two cycles after the request. In order:
       entry 0 of the first slot, entry 1 of the first slot, entry 0 of the
       second slot, entry 1 of the second slot, then the writer's next entry.
   * - table lookup
     - One lookup a cycle for all lanes, first slots before second slots,
       lower lanes first, for a slot that has its descriptor. The queue is
       known the next cycle.
   * - ordering
     - The first head is released when it has its timestamp, descriptor,
       queue and both beats, its writer is free, its queue has no record in
       flight or its record writes its last word in this cycle, and every
       other lane lets it pass, as in `Release`_. A lane
       with a visible frame and no timestamp in its first slot holds back
       every other lane. At most one release a cycle.
   * - writer
     - After a release in cycle *r*, the reserved pointer arrives in *r+1*,
       the header is written in *r+2*, beats 0 and 1 in *r+3* and *r+4*
       from the head slot, and each later beat from the writer's own reads
       from *r+1* on. A word waits for its data, for its segment, or when its
       bank is taken by another access.
   * - queue state
     - The in-flight bit is set at the end of the release cycle and cleared
       at the end of the cycle of the record's last word. A release decided
       in that cycle may take the queue, and its reservation lands after the
       last word, so the next record to a queue is released in the cycle
       after the last word of the one before. A timeout closes the segment
       only in a cycle with no record in flight and no release to the queue.
       A reservation that fills its segment restarts the queue's timer.
   * - stream
     - In a cycle in which the host is ready, the oldest closed segment is
       sent and can be written again from the next cycle.

The lost bank cycles stand for the flush reads and the other writers. They are
given to the writer of lane 0 only, and only in the two-frame run.

Properties
----------

Each property below was seen to fail on a bad input: an open item, a step of
the handshake taken out, or the model changed on purpose as listed in
``run_models.py``.

.. list-table::
   :header-rows: 1
   :widths: 14 44 42

   * - Kind
     - Property
     - Seen to fail on
   * - ownership
     - A queue has at most one record in flight.
     - a release that ignores the in-flight bit (both models), and a bypass
       that frees the queue when the word before the last is written or
       while the last word waits (pipeline)
   * - ownership
     - A word is written only into an open segment, at the queue's next
       word.
     - a writer that ignores the segment state, a writer that starts one
       word late, and a timeout in the release cycle (pipeline)
   * - ownership
     - A timeout closes a segment only after every word reserved in it is
       written.
     - a timeout that ignores the in-flight bit (both models)
   * - ownership
     - The rx side clears its buffer only when no record is being read from
       it.
     - a drain that does not wait for the writer
   * - ownership
     - The rx side admits only with a settled copy of the read pointer, never
       ahead of its write pointer, and a lane in ordering reads only settled
       copies of the write pointer and frame count.
     - settled taken before the cleared pointers have crossed, the open item
       of a core reset from generation 1 with every message accepted, and a
       wait in ``CORE_CLEARED`` that leaves out the read pointer
   * - data
     - A clear adds to ``DISCARDED`` the number of frames it drops, and every
       frame in the buffer at a clear of the rx side has been counted or
       lost to a core reset.
     - ``RX_SETTLE`` without its hold, a clear that drops nothing, and the
       open item of a stale request fall with every message accepted
   * - data
     - Only complete frames of the lane are released.
     - a release on the write pointer (messages), and a descriptor read
       before the frame is complete (pipeline)
   * - order
     - Releases are in timestamp order across lanes, ties to the lower lane.
     - a joining lane without the rejoin filter
   * - order
     - Within each queue, records are in timestamp order.
     - the same, with every frame on one queue and the check above removed
   * - order
     - At a release, no lane in ordering shows or can still receive an older
       frame.
     - a watermark lag of one tick, watermark ties taken for either lane,
       and a watermark read while a frame is visible
   * - order
     - Each side sees only the messages its state expects, as listed in
       `Flush handshake`_.
     - the open items, ``CORE_CLEARED`` without its wait, ``RX_JOIN``
       without its hold
   * - deadlock
     - From every state, a state can be reached in which every frame is
       delivered, dropped and counted, discarded and counted, or lost to a
       core reset, and every lane runs.
     - a lane that is never enabled again (messages, as a liveness failure),
       the head slot rule as first written (pipeline, as a deadlock), and a
       lookup that does not finish (pipeline, as a liveness failure)
   * - pipeline
     - The writer never waits for read data when, at its release, the lane's
       next frame was loaded in the second slot and a third frame was
       complete.
     - beats kept in the first head slot only

Deadlock is checked in every run. In the messages model it is a state in which
no rule can fire, and in the pipeline model a state in which no rule changes
anything, other than the end state in both. Rumur's liveness property,
which also finds cycles that make no progress, is checked in the three runs
so marked in `Runs`_. A run with both a disable and a core reset did not
finish within five minutes with it.

Cover properties make each run reach the cases below, and a run fails if one
is missed. The properties above hold in each of them.

* a record waits at a segment boundary, and a record longer than both of its
  segments waits for its first segment to come back,
* an rx reset finds a released record being written,
* a disabled lane holds one complete and one partial frame when its core
  side clears,
* a frame older than the last release is discarded after a rejoin,
* a core reset finds a record in a segment,
* a lane has a visible frame in neither head slot,
* a record is released from a lane with three frames buffered,
* a release takes its queue in the cycle of the last word before it,
* a queue timer expires while a record is in flight.

Runs
----

The runs below passed with two threads, in about 11 minutes in all. The
times are wall-clock times on the shared build machine, and the states are
those Rumur explored. The first four runs model the RTL as it stands. The
others make one or both assumptions of `Open items`_: no reset or disable
reaches a lane whose core side is in ``CORE_CLEARED`` or ``CORE_RELEASE``
(quiet release), and at a core reset the rx side sees the raised request
before the changed generation (request first).

.. list-table::
   :header-rows: 1
   :widths: 26 36 12 12 8 8

   * - Run
     - Size
     - Assumptions
     - States
     - Seconds
     - Liveness
   * - messages_order
     - 3 frames, no reset or disable
     - RTL
     - 4,526,202
     - 44
     - no
   * - messages_rx_reset
     - 1 frame, one rx reset
     - RTL
     - 3,920,974
     - 41
     - no
   * - messages_core_reset
     - 2 frames, one core reset from generation 0, one queue
     - RTL
     - 2,597,766
     - 21
     - no
   * - messages_core_reset_progress
     - 1 frame, one core reset from generation 0, one queue
     - RTL
     - 204,850
     - 6
     - yes
   * - messages_generation_one
     - 2 frames, one core reset from either generation, one queue
     - request first
     - 7,549,381
     - 67
     - no
   * - messages_disable
     - 2 frames, one disable, one queue
     - both
     - 3,574,251
     - 34
     - no
   * - messages_disable_progress
     - 1 frame, one disable, one queue
     - both
     - 125,730
     - 4
     - yes
   * - messages_disable_core_reset
     - 1 frame, one disable and one core reset, one queue, no MAC delay
     - both
     - 4,751,606
     - 40
     - no
   * - messages_resets
     - 1 frame at tick 0, one rx reset and one core reset, one queue, 3 ticks
     - both
     - 11,474,019
     - 105
     - no
   * - pipeline_order
     - 3 frames, no lost bank cycles
     - none
     - 9,633,606
     - 121
     - no
   * - pipeline_progress
     - 2 frames, lost bank cycles
     - none
     - 311,724
     - 23
     - yes

Open items
----------

The RTL as it stands fails in the runs below. Each is a listed miss of ``make
model`` and a fault run of ``make model-faults``, which writes its trace to
``tests/cases/murphi_<trace>.txt``. ``model/test_handshake.py`` replays each
trace against a transcription of the two state machines of
``flush_handshake.sv``, checks that every step is one the RTL takes, and
checks the end of the fault.

.. list-table::
   :header-rows: 1
   :widths: 6 30 14 50

   * - Item
     - Run and trace
     - States
     - Fault
   * - A
     - ``open_core_reset_generation``, ``core_reset_generation``
     - 71
     - A core reset from generation 1. The rx side sees the generation change before the raised request, and clears while it admits. Message: unexpected generation.
   * - A
     - ``open_core_reset_generation_pointer``, ``core_reset_generation_pointer``
     - 658,344
     - The same with two frames and every message accepted. The rx side goes on to admit a frame against a read pointer from before its clear. Message: read pointer ahead of the write pointer.
   * - A
     - ``open_core_reset_during_release``, ``core_reset_during_release``
     - 972,839
     - A core reset while the core side is in ``CORE_RELEASE`` after a disable. The rx side, which waits in ``RX_ACKNOWLEDGE`` for its enable with the fall already seen, joins and admits before the change of generation arrives. Message: unexpected generation.
   * - B
     - ``open_stale_request``, ``stale_request_fall``
     - 491,401
     - A disable that the core domain sees only after the rx domain has seen the lane enabled again. The rx side sees the last request fall in ``RX_SETTLE`` of its next flush. Message: unexpected request.
   * - B
     - ``open_stale_request_loss``, ``stale_request_loss``
     - 258,424
     - The same with every message accepted, on one queue. A frame admitted after the core side counted is dropped by the next clear of the rx side without being counted. Message: buffer cleared with frames not accounted.

Item A comes from the generation bit, which a core reset sets to 0 in the cycle
in which it raises the request. After an odd number of clears, the handshake at
power-up included, the generation was 1, so the rx side sees a change without a
clear on the core side. The request and the generation cross through separate
synchronizers, and the change can arrive while the rx side still admits. It
then clears its write pointer, start count and frame count under a frame being
written, and goes on to admit against a read pointer that the core reset did
not clear. No frame that the interface counts is lost, because frames dropped
by the flush after a core reset are not counted, and the next clear puts the
pointers right. Until then a descriptor can be written with no frame behind it,
which the ``descriptor_owner`` assertion of ``lane_buffer_rx`` reports. The
model flags any lead of the generation over the request, but the RTL writes
after the clear only with a lead of two rx cycles or more. A lead of one cycle
clears the rx side in the cycle before it stops admitting. A lead of two needs
the two crossing paths to differ by most of their one-core-period limit and
the first stage of the request's synchronizer to resolve late. A core reset
that finds the core side in ``CORE_CLEARED`` or ``CORE_RELEASE`` reaches the
same fault, because the clear before it has set the generation to 1.

Item B comes from the request and the state code, which carry no mark of the
handshake they belong to. When a change of ``CONTROL`` reaches the core domain
late, the core side can leave ``CORE_RELEASE`` for ``CORE_DRAIN`` and, on the
acknowledge it has already used, go back to ``CORE_CLEARED`` without a clear,
while the rx side ends the handshake. The rx side then flushes again on the
raised request, and the core side lowers the request once more at the end of
its wait. The rx side sees that fall in ``RX_SETTLE`` and takes it as the end
of its new flush. With every message accepted, the run goes on to a frame that
the rx side admits after the core side has counted, and that the next clear of
the rx side drops without counting. The fault needs the two configuration
mirrors to deliver a change of the lane's enable about the length of a
handshake apart, and the rx side to reach ``RX_RUN`` before the request that
the core side raises again has crossed.

The lane buffer unit bench reaches neither item. Its synchronizer model takes a
changing input at most one cycle late, and it sets the two enables at most
three cycles apart. The RTL has not been changed for either item.

What the models leave out
-------------------------

* Two lanes and two queues, with the sizes in `Scale`_. Pointers and
  timestamps do not wrap, and timestamps stay far below the 48-bit
  comparison limit.
* A writer of the pipeline model takes one record at a time. The RTL's
  writer holds three released records of its lane, each to a different queue,
  and takes a release while it finishes the one before.
* The clear of the last released timestamp while no lane is in ordering and
  nothing is released. The messages model clears it only at a core reset,
  and its time never steps back.
* At most three frames in a run, and no run has three frames together with a
  reset or a disable. The runs with a flush have one or two frames, no run has
  all three kinds of event, and the run with both resets has one frame that
  arrives at tick 0.
* The runs past the open items make the assumptions named in `Runs`_, so they
  do not check a reset or a disable in the second half of a handshake, or a
  core reset whose generation arrives first.
* Admission refusal, truncation, MAC errors, cut frames, the descriptor's
  masked write and the padding of short frames.
* The start count and the write pointer are one count of frames. The write
  pointer's crossing one step a cycle and the entry skipped after a frame of
  one entry are not modelled.
* The table fill after a core reset, register accesses to the table,
  ``hresetn`` and the ``lane_flushing`` status. Both sides start running after
  the handshake at power-up, which is not modelled.
* The messages model has no timing of the core side other than the waits of
  the handshake, and lets the ordering stage read the watermark with no delay.
* The pipeline model has no rx side and no flush handshake. Its watermark
  advances freely between cycles, and a new frame takes a timestamp no older
  than its lane's watermark and last frame.
* The flush gather's two-cycle read window and its skid buffer. A segment can
  be written again once the host has taken it.
* Bank conflicts are lost cycles of one writer, in the two-frame pipeline run
  only.
* Data is followed by frame and word position, not by value. A beat in a head
  slot is taken to belong to the frame that slot holds.
* The waits of the handshake are modelled as waits until the value has
  crossed, which holds only if each fixed wait of the RTL is longer than the
  spread of the crossing delay, as derived in `Flush handshake`_.

Findings
--------

The first version of the messages model checked a handshake led by the rx side,
as the specification then described it. Its findings were a count taken
before the frozen pointers had crossed, an acknowledge or a rejoin before a
cleared pointer had crossed, and a core reset that the rx side did not see. The
RTL meets them with the holds of ``RX_SETTLE`` and ``RX_JOIN``, the settled
wait, the wait in ``CORE_CLEARED``, and the request and generation that a core
reset sets. The model now checks those steps of the RTL. With each taken out in
turn, within the assumptions of `Runs`_, it fails as below, and the trace is in
``tests/cases``.

.. list-table::
   :header-rows: 1
   :widths: 28 30 42

   * - Trace
     - Step taken out
     - Fault
   * - ``settle_hold_missing``
     - hold of ``RX_SETTLE`` (``SETTLE_HOLD``)
     - The core side counts before the frozen write pointer has crossed:
       dropped frames miscounted.
   * - ``clear_settle_missing``
     - settled after a clear (``CLEAR_SETTLE``)
     - The lane joins ordering while its copy of the write pointer is still
       changing.
   * - ``join_hold_missing``
     - hold of ``RX_JOIN`` (``JOIN_HOLD``)
     - The core side runs before it has seen the new rx generation, and sees
       it change in ``CORE_RUN``.
   * - ``clear_dwell_missing``
     - wait in ``CORE_CLEARED`` (``CLEAR_DWELL``)
     - The request falls before the generation has crossed, and the rx side
       clears while it admits.
   * - ``clear_before_rx_current``
     - rx current (``RX_CURRENT``)
     - After a core reset the core side clears while the rx side has not yet
       cleared for the last generation, and reads a frame of a buffer that
       is then cleared.
   * - ``clear_under_record``
     - drained (``DRAIN_FIRST``)
     - An rx reset lets the buffer be cleared under a record being written.
   * - ``rejoin_without_filter``
     - rejoin filter (``REJOIN_FILTER``)
     - A joining lane releases a frame older than the last release.

The acknowledge used for one clear only (``ACKNOWLEDGE_ONCE``) could not be
seen to matter: its case needs a disable in the second half of a handshake,
which the assumptions exclude, and without them the runs stop at item B first.

The runs below confirm rules that the specification already has. Without the
rule, the model fails.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Trace
     - Rule confirmed
   * - ``watermark_lag_short``
     - The watermark lag must exceed the MAC delay plus the time by which the
       write pointer can cross after the watermark. At the model's scale a
       lag of 2 ticks holds and 1 tick fails (``WATERMARK_LAG``).
   * - ``watermark_with_frame_visible``
     - A lane's watermark counts only while the lane has no visible frame, a
       finding of the design review.
   * - ``timeout_meets_release``
     - When a release and a timeout of the same queue meet in one cycle, the
       release reserves its words and the timeout waits for the record, a
       finding of the design review (``RELEASE_BEFORE_TIMEOUT``).

The pipeline model's findings, a backlog that stops every release when a lane
holds three frames (``backlog_blocks_all``, ``HEAD_BLOCK_ONLY``) and a writer
that waits for its read data when beats are kept in the first head slot only
(``writer_read_starved``, ``NEXT_SLOT_BEATS``), are still reached by ``make
model-faults`` and their traces are in ``tests/cases``.

Decisions
---------

Where the specification was silent, the models settled the rules below. Each
is stated where it applies in this chapter.

* The watermark comparison with ties, in `Release`_.
* A lane out of ordering neither releases nor holds back other lanes, because
  its buffered frames will be dropped and its later frames pass the rejoin
  filter.
* Frames dropped by a flush that a core reset caused are not counted.
* The lane buffer's pointers are cleared only by the flush handshake, with the
  holds and waits of `Flush handshake`_.
* A frame abandoned by a flush is dropped and counted with the complete
  frames of its lane, from its first beat on.
* Head slot reads are matched by frame, and the descriptor is read only after
  the frame count shows the frame complete.
* A queue's timer restarts when a reservation fills the current segment.

Testbench cases
---------------

Each case below comes from a trace, a cover or a property of the models. A testbench case
passes when every record on the stream matches an input frame, each queue's
records are in timestamp order, ``DISCARDED`` matches the frames that were
dropped, and every lane delivers again afterwards.

.. list-table::
   :header-rows: 1
   :widths: 26 24 50

   * - Case
     - From
     - Stimulus and expected result
   * - ``flush_count_first_beat``
     - ``settle_hold_missing``
     - Clear a lane's ``CONTROL`` bit so that it reaches the rx domain in the
       cycle after a frame's first beat on that lane, with the lane buffer
       otherwise empty. ``DISCARDED`` of the lane rises by 1, and no record of
       the frame appears.
   * - ``flush_resume_at_once``
     - ``clear_dwell_missing``
     - Disable and enable a lane with one frame buffered, then send a frame
       on it in the first cycle after ``STATUS`` shows the lane in ordering
       again. The new frame is admitted and delivered, and ``REFUSED`` is
       unchanged.
   * - ``flush_join_then_release``
     - ``clear_settle_missing``
     - Disable and enable lane 0 with two frames buffered, while lane 1
       carries frames. After the lane joins, its next frame is released in
       order with lane 1's frames, and the two buffered frames are counted in
       ``DISCARDED``.
   * - ``core_reset_during_flush``
     - ``clear_before_rx_current``, open item A
     - Disable a lane, and assert ``core_rst_n`` for two cycles while the
       lane's handshake is in each of its steps in turn, one run a step. After
       the reset ends, enable the lane. It joins ordering and delivers, and no
       record is lost other than those in the segments at the reset.
   * - ``core_reset_minimum``
     - open item A
     - Assert ``core_rst_n`` for two ``core_clk`` cycles, the minimum in the
       interface chapter, during traffic on every lane. Every lane joins
       ordering again and delivers.
   * - ``backlog_keeps_releasing``
     - ``backlog_blocks_all``
     - Hold ``m_axis_tready`` low until one lane holds at least three
       complete frames and the other lanes are empty, then raise it. Every
       frame is delivered.
   * - ``flush_with_backlog``
     - ``writer_read_starved``
     - Unit test of the ordering stage and writers. Preload a lane with three
       complete 64-byte frames and release them with the host ready and no bank
       conflict. The header of each record is written two cycles after its
       release and the other four words in the four cycles after the header.
   * - ``long_record_wraps``
     - a cover
     - Fill one queue with a record longer than 1,024 bytes while
       ``m_axis_tready`` is low, so that it waits for the first of its segments.
       After tready rises the record arrives intact across three segments.
   * - ``rx_reset_mid_record``
     - a cover
     - Assert ``rx_rst_n`` while a released 1,514-byte record is being
       written. The record arrives intact, the other buffered frames are
       counted in ``DISCARDED``, and the lanes deliver again.
   * - ``disable_complete_and_partial``
     - a cover
     - Disable a lane that holds one complete frame not yet released and one
       frame in progress. ``DISCARDED`` of the lane rises by 2.
   * - ``rejoin_discards_older``
     - ``rejoin_without_filter``
     - Disable lane 0, release frames on lane 1 up to timestamp *T*, enable
       lane 0 and send it a frame with timestamp *T* and one with *T+1*. The
       first is discarded and counted, and the second is released after lane
       1's frame.
   * - ``watermark_late_frame``
     - ``watermark_lag_short``
     - Lane 1 is idle. Send lane 0 a frame with timestamp *T*, and lane 1 a
       frame with timestamp *T-1* whose first beat arrives 16 rx cycles after
       *T-1*, the latest the MAC allows. The lane 1 frame is released first.
   * - ``watermark_ties``
     - a property
     - Send frames with equal timestamps on two lanes, with the lower lane
       empty until its frame arrives in one run, and the higher lane in
       another. The lower lane's frame is released first in both runs.
   * - ``watermark_visible_frame``
     - ``watermark_with_frame_visible``
     - Lane 0 holds frames A and B, lane 1 holds C, with A before B before C
       and B and C on one queue. Let B's first beat cross just as A is
       released. B is released before C.
   * - ``timeout_sweep``
     - ``timeout_meets_release``
     - With a short ``TIMEOUT``, move a release to a queue across the expiry
       of its timer, from four cycles before to four after. Every record
       arrives exactly once and intact.
