Model checking of the release and segment rules
===============================================

The rules by which frames leave the lane buffers, are ordered and are written
into the queue segments are checked in two Murphi models in ``model/murphi``.
The messages model treats every unit as a process that exchanges messages
through the clock domain crossings, so that every order of events is tried. The
pipeline model steps the core side of the ordering path one core cycle at a
time, with its head slots, read ports, table lookup, writers and queue state.
Both models are checked with Rumur 2025.02.02 (the Debian package
``rumur``). This chapter gives the rules as the models settled them, the size
at which they were checked, what they leave out, and what they found. Each
finding is written as a testbench case at the end of the chapter.

Running the models
------------------

``make model`` builds and runs every model at the sizes in `Runs`_, and fails
if any run finds a fault or takes longer than ten minutes. ``make
model-faults`` runs each fault the models found, and each check of the models
broken on purpose, and fails unless every run fails with the message listed
for it. It
also writes the trace of each fault of the design to
``tests/cases/murphi_<name>.txt``. Both targets need the Debian package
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
     - 2, 2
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
     - 0 to 5 ticks, 0 to 2
     - none, 0 to 1
   * - MAC delay after the timestamp
     - 16 rx cycles
     - 1 tick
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
rule, so any number of other steps can happen while a value is in flight.

.. list-table::
   :header-rows: 1
   :widths: 24 14 62

   * - Value
     - Direction
     - Model
   * - write pointer
     - rx to core
     - counted in frames of two entries, and crossed before the second tick
       after it changed
   * - frame count
     - rx to core
     - any delay
   * - read pointer
     - core to rx
     - any delay
   * - watermark
     - rx to core
     - read by the ordering stage with no delay, the worst case against the
       delayed write pointer
   * - flush request, flush ack
     - both
     - levels with any delay, each receiver holding the last value it saw
   * - lane enable, core reset
     - into rx
     - levels with any delay

A pointer that is cleared changes several Gray bits at once. The model makes
the receiving copy undefined from the clear until the new value has crossed,
and Rumur stops with an error when a rule reads an undefined value. A flush
handshake level that changes in a way its receiver does not expect is also an
error.

Release
~~~~~~~

The ordering stage releases the head frame of lane *i*, of timestamp *t*, when
the frame is complete, its queue has no record in flight, its writer is free,
and every other lane *j* lets it pass:

* lane *j* is out of ordering (disabled, in reset or in its flush handshake),
  or
* lane *j* shows a head of timestamp *u* with *u* > *t*, or *u* = *t* and
  *j* > *i*, or
* lane *j* has no visible frame and its watermark *w* has *w* > *t*, or *w* =
  *t* and *j* > *i*.

A frame is visible once its first beat has crossed, by the write pointer or by
the frame count, whichever comes first. The watermark bounds from below the
timestamp of every frame that is not yet visible, so a watermark equal to the
head's timestamp lets the head pass only from a lower lane.

A lane that joins ordering, after a reset or an enable, has its rejoin filter
set. While it is set, a complete head whose timestamp is not later than the
last released timestamp is discarded and counted in ``DISCARDED``. The filter
is cleared by the lane's first release. After a core reset nothing has been
released, and no frame is discarded until the first release.

Flush handshake
~~~~~~~~~~~~~~~

Each lane buffer runs the handshake below on an rx reset, on a core reset,
and while its lane is disabled. The write pointer, frame count and read
pointer are cleared only by the handshake, never by a reset, so that neither
side sees a pointer jump while it still trusts it.

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Step
     - rx side
     - core side
   * - 1
     - On an rx reset, a lane disable seen in the rx domain, or a core reset
       seen in the rx domain: stop admitting, abandon the frame in progress,
       freeze the pointers, raise the request.
     - In ordering until the request is seen, then out of ordering.
   * - 2
     -
     - Wait until the lane's writer has written its whole record, and wait
       eight core cycles after the request was seen, so that the frozen
       pointers have crossed.
   * - 3
     -
     - Add the frames visible and not yet finished to ``DISCARDED``, then
       clear the read pointer.
   * - 4
     -
     - Wait eight core cycles, so that the cleared read pointer has crossed,
       then raise the ack.
   * - 5
     - On the ack, clear the write pointer and frame count.
     -
   * - 6
     - Wait eight rx cycles, so that the cleared pointers have crossed, and
       until no reset or disable remains, then lower the request.
     -
   * - 7
     -
     - On the request low, lower the ack and join ordering with the rejoin
       filter set.
   * - 8
     - On the ack low, admit again from the next first beat.
     -

Eight cycles of the waiting side's clock cover a two-flop synchronizer and one
cycle of skew between the bits with margin. The model waits in steps 2, 4 and
6 until the value has crossed.

A core reset drops the ack, clears the writers, queues, segments and stream,
and loses the records in them. When the rx side sees the core reset at any
point of the handshake, it goes back to step 1 with the request high, and
accepts an ack only after it has seen the ack low. After the reset the core side waits
for the request and runs steps 2 to 7, but does not count the dropped frames,
because the counters were cleared by the same reset. The core side keeps its
handshake in reset, with the ack low and its reset level to the rx side high,
until the rx side has seen both. So a ``core_rst_n`` pulse of the minimum
length in the interface chapter still restarts every lane's handshake.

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
       flight, and every other lane lets it pass, as in `Release`_. A lane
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
       at the end of the cycle of the record's last word, with no bypass. A
       timeout closes the segment only in a cycle with no record in flight
       and no release to the queue. A reservation that fills its segment
       restarts the queue's timer.
   * - stream
     - In a cycle in which the host is ready, the oldest closed segment is
       sent and can be written again from the next cycle.

The lost bank cycles stand for the flush reads and the other writers. They are
given to the writer of lane 0 only, and only in the two-frame run.

Properties
----------

Each property below was seen to fail on a bad input: a fault of the design
in `Findings`_, or the model changed on purpose as listed in
``run_models.py``.

.. list-table::
   :header-rows: 1
   :widths: 14 44 42

   * - Kind
     - Property
     - Seen to fail on
   * - ownership
     - A queue has at most one record in flight.
     - a release that ignores the in-flight bit (both models)
   * - ownership
     - A word is written only into an open segment, at the queue's next
       word.
     - a writer that ignores the segment state, a writer that starts one
       word late, and a timeout in the release cycle (pipeline)
   * - ownership
     - A timeout closes a segment only after every word reserved in it is
       written.
     - a timeout that ignores the in-flight bit (both models)
   * - data
     - A flush adds to ``DISCARDED`` the number of frames it drops.
     - counting before the pointers have crossed
   * - data
     - The rx side clears its buffer only when no record is being read from
       it and every buffered frame has been dropped.
     - a drain that does not wait for the writer, and a flush that drops
       nothing
   * - data
     - No pointer is read while a clear of it is crossing.
     - an ack or a request before the cleared pointer has crossed
   * - data
     - Only complete frames are released.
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
   * - data and deadlock
     - From every state, a state can be reached in which every frame is
       delivered, dropped and counted, discarded and counted, or lost to a
       core reset, and every lane runs.
     - a core reset shorter than the rx side sees (messages, as a deadlock
       and as a liveness failure), the head slot rule as first written
       (pipeline, as a deadlock), and a lookup that does not finish
       (pipeline, as a liveness failure)
   * - handshake
     - The rx side sees only ack changes it expects, the core side only
       request changes it expects.
     - no restart on a core reset, and a restart that skips the request
       step
   * - pipeline
     - The writer never waits for read data when, at its release, the lane's
       next frame was loaded in the second slot and a third frame was
       complete.
     - beats kept in the first head slot only

Deadlock is checked in every run. In the messages model it is a state in which
no rule can fire, and in the pipeline model a state in which no rule changes
anything, other than the end state in both. Rumur's liveness property,
which also finds cycles that make no progress, is checked only in the two
smallest runs. Its proof of the three-frame pipeline run was stopped after
five minutes with most states still to prove.

Cover properties make each run reach the cases below, and a run fails if one
is missed. The properties above hold in each of them.

* a record waits at a segment boundary, and a record longer than both of its
  segments waits for its first segment to come back,
* an rx reset finds a released record being written,
* a disabled lane holds one complete and one partial frame,
* a frame older than the last release is discarded after a rejoin,
* a core reset finds a record in a segment,
* a lane has a visible frame in neither head slot,
* a record is released from a lane with three frames buffered,
* a queue timer expires while a record is in flight.

Runs
----

The runs below passed with two threads, in about eight minutes in all. The
times are wall-clock times on the shared build machine, and the states are
those Rumur explored.

.. list-table::
   :header-rows: 1
   :widths: 24 40 14 10 12

   * - Run
     - Size
     - States
     - Seconds
     - Liveness
   * - messages_order
     - 3 frames, no reset or disable
     - 4,526,202
     - 38
     - no
   * - messages_disable
     - 2 frames, one disable
     - 5,601,730
     - 49
     - no
   * - messages_rx_reset
     - 2 frames, one rx reset
     - 14,864,329
     - 127
     - no
   * - messages_core_reset
     - 2 frames, one core reset
     - 2,019,705
     - 15
     - no
   * - messages_mixed
     - 1 frame, one of each event
     - 9,133,576
     - 79
     - no
   * - messages_progress
     - 1 frame, one disable and one core reset
     - 1,009,551
     - 32
     - yes
   * - pipeline_order
     - 3 frames, no lost bank cycles
     - 9,615,870
     - 130
     - no
   * - pipeline_progress
     - 2 frames, lost bank cycles
     - 311,436
     - 23
     - yes

What the models leave out
-------------------------

* Two lanes and two queues, with the sizes in `Scale`_. Pointers and
  timestamps do not wrap, and timestamps stay far below the 48-bit
  comparison limit.
* At most three frames in a run, and no run has three frames together with a
  reset or a disable. The runs with a reset or a disable have at most two
  frames, and only the mixed run has more than one kind of event.
* Admission refusal, truncation, MAC errors, cut frames, the descriptor's
  masked write and the padding of short frames.
* The table fill after a core reset, register accesses to the table, and
  ``hresetn``. Lane enable is modelled only in the rx domain.
* The messages model has no timing of the core side other than the settle
  waits, and lets the ordering stage read the watermark with no delay.
* The pipeline model has no rx side and no flush handshake. Its watermark
  advances freely between cycles, and a new frame takes a timestamp no older
  than its lane's watermark and last frame.
* The flush gather's two-cycle read window and its skid buffer. A segment can
  be written again once the host has taken it.
* Bank conflicts are lost cycles of one writer, in the two-frame pipeline run
  only.
* Data is followed by frame and word position, not by value. A beat in a head
  slot is taken to belong to the frame that slot holds.
* The settle waits are modelled as waits until the value has crossed, which
  holds only if the fixed wait in the RTL is longer than the synchronizer
  delay and its skew.
* The lane buffer RTL (``rtl/flush_handshake.sv``) has a handshake of its own,
  in which the core side raises the flush request and a generation bit
  matches each clear. The messages model checks the handshake of this
  chapter, led by the rx side, and has not been run on that protocol. The
  RTL has settle waits in the places of steps 4 and 6, but its ordering of
  the steps is not model-checked.

Findings
--------

The first versions of the models followed the specification where it gives a
rule, and its simplest reading where it does not. The faults below were found
in them. Each fault is still reached by ``make model-faults`` with the
constant named in the table set to false, or with the change listed in
``run_models.py``, and its trace is in ``tests/cases``.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Trace
     - Fault
     - Decision
   * - ``drop_count_stale_pointer``
     - A lane is disabled just after a frame's first beat is written. The
       core side sees the request before the write pointer and counts no
       dropped frame, so the frame is neither delivered nor counted.
       (``SETTLE_BEFORE_COUNT``)
     - The core side counts only after the frozen pointers have crossed
       (step 2).
   * - ``read_pointer_unsettled``
     - The core side clears its read pointer and raises the ack in the same
       step. The rx side finishes the handshake and admits a frame while its
       copy of the read pointer is still changing. (``SETTLE_BEFORE_ACK``)
     - The ack waits until the cleared read pointer has crossed (step 4).
   * - ``write_pointer_unsettled``
     - The rx side clears its pointers and lowers the request at once. The
       core side joins ordering and reads a frame count that is still
       changing. (``SETTLE_BEFORE_JOIN``)
     - The request falls only after the cleared pointers have crossed (step
       6).
   * - ``core_reset_mid_flush``
     - A core reset comes while a disabled lane's handshake has its ack high.
       The rx side sees the ack fall before it has cleared.
       (``RESTART_ON_CORE_RESET``)
     - A core reset seen by the rx side starts the handshake again.
   * - ``core_reset_stale_ack``
     - With the restart only for an rx side that has already cleared, an rx
       side that has seen the ack but not yet cleared goes on with the ack
       from before the reset. It clears and lowers its request while the
       core side, after the reset, is still in step 2.
     - The restart applies at every point of the handshake, including the
       wait for the ack, and an ack seen high at the restart must be seen low
       before it is accepted.
   * - ``short_core_reset``
     - A core reset ends before the rx side has seen it. The rx side does not
       request a flush, and the core side waits for the request for ever.
       (``RESET_SEEN_BEFORE_END``)
     - The core side holds its reset level to the rx side until the rx side
       has seen it.
   * - ``core_reset_ack_low_missed``
     - A core reset ends after the rx side has seen the reset but before it
       has seen the ack fall. The core side acknowledges again at once, so
       the rx side misses the ack low and waits for ever.
     - The core side also holds the ack low until the rx side has seen it
       low.
   * - ``backlog_blocks_all``
     - Read as written, "a lane that holds a visible frame not yet in a head
       slot blocks every release" stops every release once a lane holds
       three frames, including that lane's own head. (``HEAD_BLOCK_ONLY``)
     - A lane holds back other lanes only while it has a visible frame and
       no timestamp in its first head slot. Frames behind the first slot
       do not hold back a release.
   * - ``writer_read_starved``
     - With beats kept in the first slot only, the new head must read its two
       beats again after each release. Those reads go ahead of the writer,
       so on a lane with three frames buffered the writer waits for its read
       data. By the read port order above, a 5-word record then loses two
       cycles and is in flight for nine cycles instead of seven.
       (``NEXT_SLOT_BEATS``)
     - Both head slots keep their two beats.

The runs below confirm rules that the specification already has. Without the
rule, the model fails.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Trace
     - Rule confirmed
   * - ``rejoin_without_filter``
     - A joining lane discards frames not later than the last release
       (``REJOIN_FILTER``).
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
  settle waits and the restart on a core reset in `Flush handshake`_.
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
     - ``drop_count_stale_pointer``
     - Clear a lane's ``CONTROL`` bit so that it reaches the rx domain in the
       cycle after a frame's first beat on that lane, with the lane buffer
       otherwise empty. ``DISCARDED`` of the lane rises by 1, and no record of
       the frame appears.
   * - ``flush_resume_at_once``
     - ``read_pointer_unsettled``
     - Disable and enable a lane with one frame buffered, then send a frame
       on it in the first cycle after ``STATUS`` shows the lane in ordering
       again. The new frame is admitted and delivered, and ``REFUSED`` is
       unchanged.
   * - ``flush_join_then_release``
     - ``write_pointer_unsettled``
     - Disable and enable lane 0 with two frames buffered, while lane 1
       carries frames. After the lane joins, its next frame is released in
       order with lane 1's frames, and the two buffered frames are counted in
       ``DISCARDED``.
   * - ``core_reset_during_flush``
     - ``core_reset_mid_flush``, ``core_reset_stale_ack``
     - Disable a lane, and assert ``core_rst_n`` for two cycles while the
       lane's handshake is in each of its steps in turn, one run a step. After
       the reset ends, enable the lane. It joins ordering and delivers, and no
       record is lost other than those in the segments at the reset.
   * - ``core_reset_minimum``
     - ``short_core_reset``, ``core_reset_ack_low_missed``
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
