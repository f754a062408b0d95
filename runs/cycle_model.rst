Cycle model of the core side
============================

The cycle model (``model/cycle.py``) steps the four lanes at rx_clk (1241 ps) and the core side at
core_clk (941 ps) in one event loop. It carries no frame data, only the timing of every buffer
entry, read, release and bank access. Every run checks that releases follow timestamp order with
ties to the lower lane, that no queue has more records in flight than allowed, that every admitted
frame is released and that every word written is flushed. These checks passed in every run below.

Model
-----

Each lane sends frames at line rate from a random start phase, with 24 bytes of FCS, preamble and
gap on the wire. A 60-byte frame (64 bytes with FCS) takes 4 beats and arrives every 6.72 ns. A
62-byte IPv6 UDP frame also takes 4 beats and arrives every 6.88 ns. A 1,514-byte frame takes 95
beats and arrives every 123.04 ns. The queue of each frame is drawn at random from the 32 queues.
The timestamp is the rx cycle in which the frame starts on the wire, and its first beat follows
after a fixed latency of 4 to 16 rx cycles, drawn per lane.

The rx side admits a frame when two entries are free and truncates it when a later beat finds the
buffer full. The hash starts in the cycle after the beat that completes the tuple (beat 2 for IPv4,
beat 3 for IPv6) and takes 2 or 4 cycles. The descriptor is written in the first cycle without a
beat write after both the hash and the frame end, and the frame is complete only then. The write
pointer, frame count and watermark (mac_time minus 32) reach the core side 3 core cycles late. The
read pointer reaches the rx side 3 rx cycles late. Entries are freed in order as their reads return.

Each lane has two head slots. A slot reads entry 0 (timestamp and beat 0) once the frame is visible
and entry 1 (descriptor and beat 1) once it is complete. The next frame is fetched only after the
descriptor of the frame in front of it, because its base follows from that length. Reads take 2
cycles, each lane buffer serves one read per cycle, and head reads go before writer reads. The table
serves one lookup per cycle with a latency of 2 cycles.

The ordering stage releases at most one head per cycle under the rules of the interface chapter
(Order of release). A lane with a visible frame that is not yet in a slot blocks every release. A
release also needs the queue lookup, no other record of its queue in flight, and a writer that has
room. The writer holds the record it is writing and one more. A record released in core cycle r
offers its first word to the banks in cycle r+2, so one register stage lies between the release and
the bank request. This holds in both issue modes. With single issue the writer then offers one word
per cycle in bank order. It reads data words at most 4 ahead. A record is in flight from its release
cycle to the cycle in which its last word is accepted by a bank, and its queue may be released again
in the next cycle. An unconflicted minimum record is in flight for 6 cycles.

Each bank grants one access per cycle: the urgent flush read first, then one writer in round-robin
order, then the early flush read. A segment closes when all 32 words are written or when the timeout
(0x400 cycles) expires with no record of the queue in flight. Its flush starts 2 cycles later and
launches one beat per cycle, each with its two-cycle read window. The segment is open to writers
again 2 cycles after its last beat. With ``--posted-write`` each bank has a one-word register that
takes a word refused by the grant and writes it in the bank's next free cycle.

With ``--dual-issue`` each head slot holds the first four data beats of its frame, which is a whole
minimum frame. Entries 2 and 3 are read after the descriptor, because only the length shows that
they belong to the frame, and a head is not released before they have returned. A writer can then
offer two consecutive words w and w+1 of its record in one cycle, which always fall in different
banks (w mod 8 and (w+1) mod 8). Data beats past the fourth come through the read FIFO at one entry
per cycle, and at most one of them is offered in a cycle. An unconflicted minimum record is accepted
in cycles r+2 (header and data 0), r+3 (data 1 and 2) and r+4 (data 3), so it is in flight for 4
cycles. A 1,514-byte record is in flight for 94 cycles, against 97 with single issue.

With dual issue each bank still takes one access per cycle, in this order:

1. the urgent flush read
2. the write from its posted-write register
3. one first word, in round-robin order over the writers
4. one second word, in round-robin order, from a writer whose first word was accepted in this cycle
5. the early flush read

A word taken by a posted-write register counts as accepted. A refused second word is offered
again in a later cycle as the writer's next first word. The words of a record are therefore accepted
in order, and with one record of a queue in flight a segment still closes when its word 31 is
accepted. A second word in the next segment is offered only when that segment is open to writers.

Registers, resets, lane enable, the flush handshake and the joining rule are left out, as are table
accesses from the register port (lookups go first). Crossing delays are fixed, so synchronizer
uncertainty and frequency offsets between lanes are not modelled. The host is always ready except in
the tready run, where tready is low in 10 % of cycles at random and no flush beat is launched in
such a cycle. Every launched beat keeps its two-cycle read window, and the registered tready and the
skid buffer of the output stage are not modelled. The model assumes that a flush read of a word
still held in a posted-write register is taken from that register.

Results
-------

These are the model runs for design review findings R1, R4 and R6. Each configuration was run with
seed 1 and 20,000 frame times of 6.72 ns per lane, and the dual-issue runs of the sustained
workloads were repeated with seed 2. A run takes about 10 s on one core, and the same command gives
the same figures.

.. list-table:: Commands
   :header-rows: 1

   * - Configuration
     - Command
   * - stated
     - ``python3 -m model.cycle``
   * - posted
     - ``python3 -m model.cycle --posted-write``
   * - posted, 2 per queue
     - ``python3 -m model.cycle ipv4 ipv6 mixed --posted-write --records-per-queue 2``
   * - dual
     - ``python3 -m model.cycle --dual-issue``
   * - dual, posted
     - ``python3 -m model.cycle --dual-issue --posted-write``
   * - dual, seed 2
     - ``python3 -m model.cycle ipv4 ipv6 --dual-issue --seed 2``
   * - dual, posted, seed 2
     - ``python3 -m model.cycle ipv4 ipv6 --dual-issue --posted-write --seed 2`` and
       ``python3 -m model.cycle mixed --dual-issue --posted-write --seed 2``
   * - dual, posted, tready 90 %
     - ``python3 -m model.cycle ipv4 --dual-issue --posted-write --host-ready 0.9``

The runs are ``ipv4`` and ``ipv6`` (all four lanes at line rate), ``ipv4-late`` and ``mixed``
(1,514-byte frames on lane 0 and 60-byte frames on lanes 1 to 3). ``ipv4-late`` is ``ipv4`` with the
first bank write moved out until an unconflicted minimum record is in flight for 10 cycles. That is
6 cycles after release with single issue and 8 with dual issue. The release rate needed
is 0.560 per core cycle for ``ipv4`` and 0.547 for ``ipv6``. In the table, in flight counts the
cycles from release to the last word. Lost counts the writer words refused by urgent flush reads,
per flush. With single issue each is a lost writer cycle. With dual issue a refused second word is
counted too. Occupancy is the rx side's count of entries in use, which governs admission.
Backlog gives the most frames admitted but not yet released, and the longest wait from descriptor
write to release in core cycles.

.. list-table:: Figures per run
   :header-rows: 1

   * - Run
     - Configuration
     - Frames
     - Drops
     - Releases per cycle
     - In flight mean / max
     - Lost per flush mean / max
     - Peak occupancy, lanes 0 to 3
     - Backlog frames / cycles
   * - ipv4
     - stated
     - 80,000
     - 13,333
     - 0.480
     - 8.71 / 23
     - 3.83 / 14
     - 128 128 128 128
     - 132 / 303
   * - ipv4
     - posted
     - 80,000
     - 3,022
     - 0.546
     - 7.65 / 19
     - 1.75 / 11
     - 128 128 128 128
     - 131 / 266
   * - ipv4
     - posted, 2 per queue
     - 80,000
     - 0
     - 0.560
     - 6.58 / 17
     - 1.24 / 11
     - 17 21 18 21
     - 16 / 32
   * - ipv4
     - dual
     - 80,000
     - 0
     - 0.560
     - 5.45 / 20
     - 5.80 / 18
     - 20 23 20 23
     - 25 / 39
   * - ipv4
     - dual, seed 2
     - 80,000
     - 0
     - 0.560
     - 5.53 / 21
     - 5.99 / 17
     - 24 20 24 21
     - 26 / 41
   * - ipv4
     - dual, posted
     - 80,000
     - 0
     - 0.560
     - 4.26 / 15
     - 1.61 / 14
     - 14 17 14 16
     - 20 / 32
   * - ipv4
     - dual, posted, seed 2
     - 80,000
     - 0
     - 0.560
     - 4.33 / 15
     - 1.93 / 15
     - 16 13 16 15
     - 20 / 33
   * - ipv4
     - dual, posted, tready 90 %
     - 80,000
     - 0
     - 0.560
     - 4.22 / 13
     - 1.39 / 14
     - 14 17 14 16
     - 20 / 32
   * - ipv6
     - stated
     - 78,139
     - 9,789
     - 0.492
     - 8.64 / 25
     - 4.04 / 13
     - 128 128 128 128
     - 131 / 302
   * - ipv6
     - posted
     - 78,139
     - 0
     - 0.547
     - 7.12 / 18
     - 1.74 / 12
     - 77 81 79 74
     - 74 / 128
   * - ipv6
     - posted, 2 per queue
     - 78,139
     - 0
     - 0.547
     - 6.19 / 15
     - 0.86 / 8
     - 18 25 22 16
     - 17 / 31
   * - ipv6
     - dual
     - 78,139
     - 0
     - 0.547
     - 5.21 / 19
     - 5.28 / 16
     - 20 26 24 19
     - 26 / 42
   * - ipv6
     - dual, seed 2
     - 78,139
     - 0
     - 0.547
     - 5.29 / 19
     - 5.39 / 18
     - 26 19 17 21
     - 25 / 42
   * - ipv6
     - dual, posted
     - 78,139
     - 0
     - 0.547
     - 4.17 / 14
     - 1.18 / 12
     - 16 21 20 16
     - 22 / 33
   * - ipv6
     - dual, posted, seed 2
     - 78,139
     - 0
     - 0.547
     - 4.21 / 14
     - 1.36 / 16
     - 22 16 13 17
     - 21 / 35
   * - ipv4-late
     - stated
     - 80,000
     - 26,489
     - 0.385
     - 11.19 / 23
     - 2.39 / 12
     - 128 128 128 128
     - 132 / 420
   * - ipv4-late
     - posted
     - 80,000
     - 22,823
     - 0.412
     - 10.52 / 20
     - 0.70 / 11
     - 128 128 128 128
     - 132 / 382
   * - ipv4-late
     - dual
     - 80,000
     - 22,823
     - 0.399
     - 10.84 / 22
     - 2.96 / 14
     - 128 128 128 128
     - 136 / 393
   * - ipv4-late
     - dual, posted
     - 80,000
     - 19,141
     - 0.425
     - 10.23 / 20
     - 1.07 / 13
     - 128 128 128 128
     - 136 / 376
   * - mixed
     - stated
     - 61,092
     - 13,244
     - 0.346
     - 10.55 / 125
     - 2.79 / 12
     - 128 128 128 128
     - 103 / 419
   * - mixed
     - posted
     - 61,092
     - 9,257
     - 0.372
     - 9.83 / 116
     - 0.93 / 9
     - 128 128 128 128
     - 104 / 416
   * - mixed
     - posted, 2 per queue
     - 61,092
     - 337
     - 0.426
     - 11.15 / 122
     - 1.76 / 12
     - 128 128 128 128
     - 101 / 240
   * - mixed
     - dual
     - 61,092
     - 4,315
     - 0.400
     - 7.86 / 124
     - 5.82 / 16
     - 128 128 128 128
     - 104 / 338
   * - mixed
     - dual, posted
     - 61,092
     - 2,933
     - 0.409
     - 6.77 / 125
     - 3.58 / 15
     - 128 128 128 128
     - 104 / 304
   * - mixed
     - dual, posted, seed 2
     - 61,093
     - 2,011
     - 0.416
     - 6.81 / 140
     - 3.79 / 15
     - 128 128 128 128
     - 104 / 303

Cause
-----

The model counts the reason for every cycle in which nothing is released. In the sustained runs the
oldest head in timestamp order most often waits for its queue:

.. code-block:: text

   ipv4: release held by queue busy 55531, writer busy 17899, empty 1027
   ipv4 posted: release held by queue busy 56485, writer busy 8235, empty 1038
   ipv4 posted 2 per queue: release held by lookup 34244, incomplete 27510, empty 1031

A 5-word record is in flight for at least 6 cycles (first write at 2 cycles, four more words). Bank
conflicts and the wait behind the lane's previous record bring the mean to 8.7 cycles, so its queue
is blocked for about 9.7 cycles. At 0.56 releases per cycle about five of the 32 queues are busy at
any time, and every wait stalls all four lanes. This agrees with the throughput budget of the
specification, which expects line rate to be lost near 8 cycles in flight.

The posted-write register halves the writer cycles lost per flush (3.83 to 1.75 in ``ipv4``) and
shortens the mean time in flight by about one cycle. That is enough for minimum IPv6 frames, which
need 0.547 releases per cycle. It is not enough for 64-byte IPv4 frames, where 3,022 of 80,000
frames (3.8 %) are refused or truncated. The ``ipv4-late`` run, with records in flight for 10
cycles, loses a third of its frames in both configurations, so the model detects the failing case of
design review finding R1.

In ``mixed`` the 1,514-byte frame on lane 0 is incomplete for about 100 rx cycles. The 18 or so
frames per lane that arrive behind its timestamp then drain through three writers at one record per
5 cycles each. With two records per queue the holds are mostly on the writers:

.. code-block:: text

   mixed posted 2 per queue: release held by writer busy 67145, queue busy 7444, incomplete 5588
   mixed posted 2 per queue: 144043 core cycles in 8.9 s, refused 144, truncated 193, drops per lane [99, 86, 82, 70], ...

Dual issue takes two cycles off a minimum record. The mean time in flight in ``ipv4`` falls to 5.45
cycles, or 4.26 with the posted-write register, and holds on a busy queue fall by half or more:

.. code-block:: text

   ipv4 dual: release held by queue busy 27873, head data 20679, incomplete 11149
   ipv4 dual posted: release held by head data 26732, queue busy 17245, incomplete 16024

Many of the remaining holds wait for the head's beats 2 and 3 or for its descriptor, which means the
ordering stage has caught up with the lanes. The backlog stays at 26 frames or fewer. Without the
posted-write register the lost count per flush rises to between 5.3 and 6.0, because each writer
offers up to two words per cycle into the half of the banks that the flush reads. ``ipv4-late``
still loses 24 to 29 % of its frames with dual issue, as the budget predicts for 10 cycles in
flight.

With dual issue ``mixed`` still loses frames in every lane. Most holds are on a busy queue, and most
of those wait for the queue of a 1,514-byte record:

.. code-block:: text

   mixed dual posted: release held by queue busy 70607, writer busy 5628, head data 5614
   mixed dual posted: queue busy with a record over 4 beats 48517
   mixed dual posted: 144056 core cycles in 9.6 s, refused 2597, truncated 336, drops per lane [337, 912, 863, 821], ...

Beats past the fourth come through the one read port of the lane buffer, so a 1,514-byte record is
in flight for at least 94 of the 131 core cycles that lane 0 takes per frame. One frame in 32 on
lanes 1 to 3 is for the same queue, which happens about every 76 cycles, and it waits until the long
record is written. Under strict timestamp order that wait stalls all four lanes.

Decision for the RTL
--------------------

Dual issue with one record in flight per queue gives zero drops in both sustained workloads
(``ipv4`` and ``ipv6``, seeds 1 and 2), with or without the posted-write register. This is the
configuration for the ordering, writer and bank RTL. The rule in the interface chapter (Order of
release) that a record is released only after every word of the previous record of its queue has
been written is kept, and queue_state closes a segment on the acceptance of word 31 as before. Two
records per queue are not adopted.

The posted-write register is no longer needed for zero drops. In the sustained runs it lowers the
mean time in flight by about 1.2 cycles (5.45 to 4.26 in ``ipv4``) and the writer words lost per
flush by about three quarters (5.80 to 1.61). The highest peak occupancy falls from 26 to 22 entries
and the longest wait from 42 to 35 cycles. It is margin for what the model leaves out, and it can be
kept or left out on its area and timing cost. With tready low in 10 % of cycles, dual issue with
posted write still gives zero drops with the same occupancy and backlog.

Dual issue changes four units and their ports. lane_buffer keeps four data beats in each head slot
(``head_beats`` becomes 512 bits) and reads entries 2 and 3 after the descriptor, and order_stage
waits for them. lane_writer offers two words per cycle, at most one of them from the read
FIFO, so it needs a second bank write port. bank_array grants a second word only when the same
writer's first word is accepted in that cycle. That is a path from the first-word grants of all
eight banks into the second-word grants, and it must be checked against the 941 ps period in
synthesis. Every head slot and every record waiting in a writer holds 512 bits of data, which is
2,048 bits per lane if all are registers.

The mixed workload does not reach zero drops. It loses 2,933 of 61,092 frames with dual issue and
posted write (seed 1), 2,011 of 61,093 with seed 2, and 4,315 with dual issue alone. The loss is set
by the single read port of the lane buffer, which keeps a 1,514-byte record and its queue busy for
at least 94 cycles, and not by the banks or the writers. More read bandwidth for long frames, or a
decision that this workload is outside the zero-drop requirement, is still needed.

Mixed frame sizes
-----------------

Traffic that mixes 1,514-byte and 64-byte frames is not among the required zero-drop workloads.
The runs below give its figure in the configuration of the RTL as far as the model has it: dual
issue, no posted-write register and one record in flight per queue. Every lane sends at line rate
with 24 bytes of FCS, preamble and gap per frame. In the mixes per lane each lane repeats its
pattern from a random place in it, and in the mixes across lanes each lane sends one size.

.. list-table:: Mixes
   :header-rows: 1

   * - Run
     - Frames sent
   * - ``long``
     - 1,514 bytes on every lane
   * - ``lane-1:1``
     - one 1,514-byte and one 64-byte frame in turn on every lane
   * - ``lane-1:4``
     - one 1,514-byte frame and four 64-byte frames in turn on every lane
   * - ``lane-4:1``
     - four 1,514-byte frames and one 64-byte frame in turn on every lane
   * - ``mixed``
     - 1,514 bytes on lane 0, 64 bytes on lanes 1 to 3
   * - ``lanes-2:2``
     - 1,514 bytes on lanes 0 and 1, 64 bytes on lanes 2 and 3
   * - ``lanes-3:1``
     - 1,514 bytes on lanes 0 to 2, 64 bytes on lane 3

The runs were made with ``python3 -m model.cycle long lane-1:1 lane-1:4 lane-4:1 mixed lanes-2:2
lanes-3:1 --dual-issue`` (seed 1) and the same command with ``--seed 2``. Each runs for 20,000
frame times of 6.72 ns per lane and took 7 to 12 s on one core. Every check of the model passed in
every run. A drop is a frame refused at its first beat or truncated when the buffer filled.

.. list-table:: Drops of the mixes, seed 1
   :header-rows: 1

   * - Run
     - 64-byte frames, dropped
     - 1,514-byte frames, refused and truncated
     - Drops
   * - ``long``
     - none sent
     - 4,369, 6 and 324
     - 330 of 4,369 (7.6 %)
   * - ``lane-1:1``
     - 4,141, 30
     - 4,143, 32 and 479
     - 541 of 8,284 (6.5 %)
   * - ``lane-1:4``
     - 14,338, 219
     - 3,588, 47 and 983
     - 1,249 of 17,926 (7.0 %)
   * - ``lane-4:1``
     - 1,077, 2
     - 4,311, 10 and 289
     - 301 of 5,388 (5.6 %)
   * - ``mixed``
     - 60,000, 3,877
     - 1,092, 31 and 407
     - 4,315 of 61,092 (7.1 %)
   * - ``lanes-2:2``
     - 40,000, 2,877
     - 2,184, 87 and 679
     - 3,643 of 42,184 (8.6 %)
   * - ``lanes-3:1``
     - 20,000, 1,402
     - 3,277, 194 and 874
     - 2,470 of 23,277 (10.6 %)

.. list-table:: Drops of the mixes, seed 2
   :header-rows: 1

   * - Run
     - Drops
   * - ``long``
     - 284 of 4,370 (6.5 %)
   * - ``lane-1:1``
     - 541 of 8,283 (6.5 %)
   * - ``lane-1:4``
     - 1,291 of 17,918 (7.2 %)
   * - ``lane-4:1``
     - 398 of 5,387 (7.4 %)
   * - ``mixed``
     - 3,375 of 61,093 (5.5 %)
   * - ``lanes-2:2``
     - 4,419 of 42,185 (10.5 %)
   * - ``lanes-3:1``
     - 2,191 of 23,278 (9.4 %)

Every mix drops frames, the run of 1,514-byte frames alone included, and the loss lies between
5.5 and 10.6 % in both seeds. Where most frames are long, the oldest head is most often still
arriving:

.. code-block:: text

   long dual: release held by incomplete 109706, queue busy 16491, head data 6288
   lane-4:1 dual: release held by incomplete 103876, queue busy 18041, head data 8832

A 1,514-byte frame is released only once it is complete, and then only after the older frames of
the other lanes. Its 95 entries stay in the lane buffer meanwhile, which leaves 33 of the 128
entries for the next frame, so a wait of more than about 33 rx cycles truncates that frame. Most
1,514-byte drops are such truncations. Where most frames are short, most drops are refused 64-byte
frames, which wait behind a long record that keeps its queue busy, as in ``mixed``:

.. code-block:: text

   lanes-2:2 dual: release held by queue busy 69841, head data 18354, writer busy 13792
   lanes-2:2 dual: queue busy with a record over 4 beats 56251

The model keeps two head slots and two records per writer where the RTL keeps three, so these are
figures of the two-slot design. None has been compared with RTL simulation.

Checks and limits
-----------------

The pytest suite in ``model/`` (80 tests, about 3 s) includes directed cases for the cycle model. A
lane with a pattern sends its sizes in turn, each one wire time after the one before, and a lane of
one size draws its start phase and queues as before patterns were added, so the standard runs keep
their figures (``mixed`` with dual issue still drops 4,315 frames). The pattern test was seen to
fail on a copy that did not step through the pattern, and the test of the draws on one that drew a
place in a pattern of one size. The mix runs keep every check. A
single minimum record is in flight for exactly 6 cycles with single issue and 4 with dual issue, and
a single 1,514-byte record for 94 cycles with dual issue. Four preloaded lanes release on
consecutive cycles. The release order equals the order of the reference model. The order check
fails when the watermark lag is set to 0, and the in-flight check fails when a second record of a
queue is counted against a limit of one. The dual-issue timing tests were seen to fail on a copy of
the model with dual issue disabled (6 cycles instead of 4) and on one that allowed two read FIFO
words per cycle (93 cycles instead of 94). After dual issue was added, every single-issue
configuration gave the same figures as before.

A writer that takes its next record only in the last two cycles of the previous one, instead of
holding a waiting record, gave release rates up to 0.01 lower in 3,000-frame runs of ``ipv4``. This
was not repeated with dual issue. Reading beats 2 and 3 before the descriptor, which could shorten
the head data holds, was not modelled. The crossing delays, the descriptor write rule, the read and
lookup latencies and the two-level bank grant are assumptions. They must be compared with the RTL
of the lane buffer, the ordering stage, the writers and the bank array once those exist. No figure
here has been compared with RTL simulation.

Comparison with the RTL
-----------------------

The RTL built to the dual-issue decision, with two head slots and two record sets per writer,
reached 93.1% of line rate (275 drops) in the testbench's 64-byte IPv4 run and 95.1% (197 drops) in
its minimum IPv6 run, at about 0.51 releases per cycle. The testbench draws each frame's lag from
its timestamp at random, so frames of one lane often share a timestamp and one lane releases on
consecutive cycles; the model's lanes never do. The third frame of such a lane then waited about
6 cycles for its four slot reads and its lookup. A third head slot, looked up ahead, and a third
record set per writer brought both runs to 100.0% of line rate with zero drops (commit 3b56185).
The model has not been changed to three slots, so its figures describe the two-slot design.

With timestamps 0 to 16 rx cycles behind arrival, about 37% of the RTL's releases come from the lane
released just before, against none in the model, and those records wait in their lane's writer. The
RTL's ordering stage therefore releases to a queue whose records in flight all come from the same
lane (specification, Ordering stage). The model keeps one record in flight per queue and a fixed
lag per lane, so its release rates and holds are those of the earlier rule.
