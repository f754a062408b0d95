Verification
============

The top-level testbench ``surigao_rss_tb`` checks the block at its ports
against the Interface chapter alone. It drives the four MAC lanes, the register
port and the host side of the record stream, rebuilds the records of every
queue from the stream, and compares each record with the frame that produced
it. The tuple extraction, the Toeplitz hash, the indirection lookup and the
record format in the bench are its own, written from the Interface chapter and
not taken from the RTL or the reference model.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - File
     - Contents
   * - ``tb/surigao_tb_pkg.sv``
     - register map, status bits, Toeplitz hash, tuple extraction, frame
       builder, random source, frame record
   * - ``tb/surigao_rss_tb.sv``
     - clocks, resets, lane drivers, host, register port master, stream
       monitor, record checker, counter accounting
   * - ``tb/surigao_rss_tb_tests.svh``
     - the runs, included in the bench (``tb`` is on the include path)

Each run is one simulation, selected by ``+test=NAME`` and seeded by
``+seed=N``. The bench prints ``BENCH PASS`` as its last line when no check
failed, and ``BENCH FAIL`` with the count of failed checks otherwise. A
watchdog ends any run after 400 us of simulated time.

Clocks, resets and timing
-------------------------

``core_clk`` takes its period from ``+period_ns`` (0.941 ns at sign-off).
``rx_clk`` runs at 1.241 ns, ``hclk`` at 4.0 ns and ``scan_clk`` at 10.0 ns,
each from a random phase drawn from the seed, so the functional clocks are
unrelated. ``scan_in`` stays 0, and ``test_mode`` and ``scan_en`` stay 0 except
in the shift phase of ``registers``. The bench changes ``test_mode`` only while
every clock is stopped low, and in shift it drives and samples every domain on
``scan_clk``. All three resets are low from time 0 and are released in a
random order.

Inputs change on the falling edge of their clock and outputs are sampled 10 ps
before the rising edge. A domain reset is taken to act on the third rising edge
after its pin changes, as the two-cycle synchronizer of the Interface chapter
implies. A frame whose first beat is sampled from the third ``rx_clk`` edge
after ``rx_rst_n`` falls to the second edge after it rises must have no
record. No stream transfer may be accepted from the fourth ``core_clk`` edge
after ``core_rst_n`` falls to the third edge after it rises, which allows one
registered output stage. The first register access after ``hresetn`` has its
address phase in the third ``hclk`` cycle after the pin rises.

Checks made in every run
------------------------

* Every record matches exactly one offered frame in lane, timestamp, queue,
  hash, length, status and data bytes up to the length. Frames of one lane may
  share a timestamp, so a record is matched on its whole content.
* Within a queue, records arrive in order of timestamp, and of lane for equal
  timestamps. The order starts again after a step back of the MAC time, and a
  record of a frame sent before a step back must not follow one sent after
  it.
* The stream keeps ``m_axis_tvalid`` and the beat unchanged until
  ``m_axis_tready`` is high. ``m_axis_tdest`` is constant within a segment, a
  segment has at most 8 beats and 32 words, ``m_axis_tkeep`` enables whole
  words from word 0 and is all ones except on the beat with ``m_axis_tlast``,
  and a segment of fewer than 32 words ends at a record boundary.
* An ERROR response takes two cycles, and ``hreadyout`` is high in an idle
  data phase.
* A frame that arrives while its lane is disabled, or while the rx domain is
  in reset, has no record. Frames that arrive during a handshake may go either
  way. Frames that were in the design when a lane lost its buffer may be
  missing.
* Every other frame arrives. Where the stimulus can fill a lane buffer, a
  frame may instead be refused, or arrive with ``TRUNCATED_FULL`` and a
  shorter length that is a whole number of beats. Such a record must carry
  the hash, queue and status of the stored bytes alone, because its
  descriptor is taken at the truncation point.
* At quiet points the bench takes a snapshot and compares the counter
  increments with its own counts. ``RELEASED``\ N equals the records of lane N,
  ``TRUNCATED``\ N the records with a truncation bit, and ``SEGMENTS`` the
  segments received. ``TIMEOUTS`` lies between the number of short segments
  and ``SEGMENTS``. ``REFUSED``\ N plus ``DISCARDED``\ N equals the frames of
  lane N that did not arrive, and ``ADMITTED``\ N equals the records plus
  ``DISCARDED``\ N.
* A snapshot taken after the power-on reset and before the first frame must
  read every counter as 0. Sixteen runs and parts take one, so their later increments
  are also absolute values.
* Before the first clock edge the bench checks its own hash against the
  published vectors (Microsoft, "Verifying the RSS Hash Calculation", tables
  IPv4 and IPv6).

Runs
----

Five runs continue after their first part with further parts, each from a new power-on reset.
A part also runs alone under the name given in brackets, which ``make seed-sweep`` uses.

.. list-table::
   :header-rows: 1
   :widths: 18 64 18

   * - Plusargs
     - Stimulus and specific checks
     - Findings
   * - ``+test=ipv4_line +seed=1``
     - 1,000 frames of 60 bytes (IPv4, TCP or UDP) per lane at 4x100GbE,
       flows at random over the 32 queues through the reset table, timestamps
       0 to 16 rx cycles behind arrival, host always ready. Every frame must
       arrive and no counter may show a loss. Prints the two figures below.
     - R1, R3
   * - ``+test=ipv6_line +seed=2``
     - The same with 62-byte IPv6 UDP frames.
     - R1, R3
   * - ``+test=mixed_sizes +seed=3``
     - 1,514-byte frames on lane 0 at line rate beside 60-byte frames on lanes
       1 to 3, then the same with lane 3 enabled and idle. Prints the frames
       lost, the peak number of frames waiting per lane and the longest time
       from first beat to record. Losses must be explained by the counters.
     - R4
   * - ``+test=backpressure +seed=4``
     - Mixed sizes at half line rate while the host drops ``m_axis_tready``
       at random for 1 to 40 cycles. Then the head-slot case: lane 0 sends A
       (ts 100), B (ts 101, queue 7), lane 1 sends C (ts 103, queue 7), with A
       held behind a 1,514-byte record to its own queue so that the watermark
       of lane 0 has passed C when A goes. B must precede C. Then one
       timestamp on all four lanes to one queue, higher lanes first, which
       must leave in lane order. Then a 1,514-byte record (97 words, more
       than the 64 of its queue) sent while ``m_axis_tready`` is low, which
       must arrive intact once it rises. Last, on lanes 3 to 0 in turn, a
       1,514-byte record waits at its segment boundary with
       ``m_axis_tready`` low while 40 minimum frames of its own lane overflow
       the lane buffer behind it. The record must arrive whole once the host
       is ready, and at least one frame behind it must be refused or
       truncated.
     - R2
   * - ``+test=rx_reset +seed=5``
     - ``rx_rst_n`` alone, three times in mid-traffic. Six-beat frames every
       seven cycles are placed so that each lane meets the end of the reset
       at a different beat offset, covering offsets 0 to 6 and a first beat
       in the first cycle after the reset. ``STATUS`` bit 17 must be seen, and
       every lane must be back in ordering within 2,000 rx cycles and
       deliver again. A clean phase with counters follows.
     - R7, R8
   * - ``+test=core_reset +seed=6``
     - ``core_rst_n`` alone, twice in mid-traffic, with a programmed table and
       ``TIMEOUT`` 0x100. While ``STATUS`` bit 16 is set, a table read and a
       table write must get ERROR. The first table read after the reset may
       get ERROR or the reset pattern. The table must read the reset
       pattern again, ``TIMEOUT`` must keep its value, and the lanes must
       rejoin and deliver. A third reset comes while a 1,514-byte record of
       every lane is held by a host that is not ready, so each lane has a
       frame that has left its buffer but is not yet freed. Every lane must
       rejoin and deliver. Four idle core resets follow. Between two of them
       each lane in turn leaves ordering and joins again while the other three
       stay in it and the 13th record of the next lane waits in flight behind
       a host that is not ready. The lane then sends one frame stamped at the
       last release or 1 to 16 cycles before it, later than the lane rules
       allow. That frame must be discarded at the head of its buffer and
       counted in ``DISCARDED``, and the lane must then leave ordering again.
       Each lane delivers or discards one frame more than a multiple of four
       between two resets.
     - R7
   * - ``+test=ahb_reset +seed=7``
     - ``hresetn`` alone in mid-traffic, with a programmed key and timeout.
       ``ID`` is read in the first cycle after the reset ends. ``CONTROL``,
       ``TIMEOUT``, ``SNAPSHOT``, the key and the counter copies must read
       their reset values, the lanes must flush, and no counter may move
       while they stay disabled. After enabling, hashes must follow the
       reset key.
     -
   * - ``+test=registers +seed=8``
     - Reset values of every register and all 256 ``TABLE`` words, unused
       addresses reading 0, ERROR and no effect for byte, halfword and
       doubleword sizes, writes to read-only and unused addresses ignored,
       round trips of ``CONTROL``, ``TIMEOUT``, ``KEY`` and ``TABLE`` (other
       bits read 0). Traffic then runs under a random key and table, and the
       counters are checked against the bench. Counters must not move between
       snapshots. A snapshot written while ``core_clk`` is stopped must keep
       ``SNAPSHOT`` bit 0 at 1 until the clock runs again. The run ends in
       shift mode with ``hclk`` stopped, where ``ID``, ``STATUS`` and
       ``TABLE255`` must read back on ``scan_clk`` and two frames per lane
       must arrive, and then one frame per lane must arrive back in
       functional mode.
     -
   * - ``+test=timeout_sweep +seed=9``
     - Lane 0 alone, ``TIMEOUT`` 48. Two records to one queue with gaps of 26
       to 46 rx cycles sweep the second release across the expiry of the
       first segment, which is about 36 rx cycles. Both outcomes (same
       segment, next segment) must occur and every record must arrive once.
       With ``TIMEOUT`` 0 a lone record must not be sent within 3,000 cycles,
       and must be sent once its segment fills. Then, with ``TIMEOUT`` 400
       and all lanes enabled, a 1,514-byte record held by the host and a
       second record to its queue hold back 20 frames, five per lane with
       equal timestamps across the lanes, to 20 other queues in falling
       order. The 21 segments that close by timeout must be sent in release
       order, in two rounds (queues 31 to 12, then 19 to 0).
     - R5
   * - ``+test=hash +seed=10``
     - The published IPv4 and IPv6 vectors as TCP, UDP and other protocols, in
       both directions. Vectors whose source address is the lower one must
       carry the published hash. One and two VLAN tags of both types, three
       tags and an unknown tag type, IPv4 options up to a 60-byte header,
       fragments and DF alone, IPv6 next headers 0, 44 and 58, other
       EtherTypes, frames that end just before and just after their tuple,
       equal addresses, MAC error flags, frames cut by a new first beat, and
       random flows in both directions under the reset key and a random key.
     -
   * - ``+test=truncation +seed=11``
     - Frames of 1,535, 1,536, 1,537, 1,600, 2,100 and 3,000 bytes. Then two
       lanes send 60-byte frames and one long frame each to one queue while
       the host holds ``m_axis_tready`` low. At least one record must carry
       ``TRUNCATED_FULL`` and at least one frame must be refused, and the
       counters must account for both.
     -
   * - ``+test=lane_enable +seed=12``
     - Lane 0 is disabled with a complete frame and a frame in progress
       buffered behind a 1,514-byte record of lane 1 (host not ready).
       ``DISCARDED0`` and ``ADMITTED0`` must rise by exactly 2. Lane 0 is then
       enabled at seven successive offsets within a stream of six-beat frames.
       With the host not ready, lane 1 sends 13 records to one queue, so the
       last of them waits in flight for a segment. Every lane is disabled, the
       MAC time is set back by 20,000 cycles, and lane 3, which has sent
       nothing, joins alone while that record still waits. Its 10 frames,
       older than the last release, must all be delivered once the host is
       ready, with no count in ``DISCARDED3``, and so must lane 1's 13
       records. Finally every lane rejoins after the MAC time moves on by
       2^47 plus about 40,000 cycles and must deliver.
     - R8, R9 in part
   * - ``+test=truncation +seed=11``, second part (``long_frames``)
     - Lane 0 alone sends 120 frames of 1,277 bytes (80 beats) at line rate,
       frame n starting ``ceil(n * 83.87)`` rx cycles after the first, with
       timestamps at the first beat and lanes 1 to 3 enabled and idle. Every
       frame must arrive whole and no counter may show a loss. Then every lane
       sends 40 frames of 1,514 bytes at line rate, and then 120 frames of
       which one in three is 1,514 bytes and the others 60 bytes, each lane
       from a random offset. In each of these two mixes at most 10.6% of the
       frames may be refused or truncated (Specification, Throughput budget),
       and the counters must account for the losses. Prints the frames lost
       in each phase.
     -
   * - ``+test=truncation +seed=11``, third part (``held_record``)
     - After short frames on every lane have been delivered, each lane in
       turn sends, with the host not taking segments, a 1,514-byte frame, a
       1,000-byte frame to another queue 200 rx cycles later, and then 60
       frames of 60 bytes. The first record stalls in its queue's two
       segments and holds the lane's read engine, so the second waits unread.
       Short frames may be refused or truncated, but both long records must
       arrive intact once the host takes segments again.
     -
   * - ``+test=truncation +seed=11``, fourth part (``queue_in_flight``)
     - With the host not ready and the table sending every flow to one queue,
       a 1,264-byte record (80 words) fills both segments of the queue and
       waits at the boundary. A frame of 60 to 159 bytes follows to the same
       queue 2 to 21 rx cycles after the long frame ends, from the same lane,
       and in the last quarter of the rounds from another lane. Until the host
       takes a segment, ``RELEASED`` of the long frame's lane must move by
       exactly 1 and that of every other lane by 0. Both records must then
       arrive intact, the short one after the long one. Five rounds, each
       lane in turn, and sixteen when the part runs alone.
     - Q1
   * - ``+test=ipv4_line +seed=1``, second part (``lag_spread``)
     - The traffic of ``lag_line`` (below) with 60-byte IPv4 frames and
       ``TIMEOUT`` 128, but with every frame from a new flow, so that the
       records spread over all 32 queues. Every frame must arrive and no
       counter may show a loss. Alone, ``lag_spread`` runs four phases, with
       ``TIMEOUT`` 1,024, 128, 128 with 62-byte IPv6 frames, and 4,096.
     - Q1
   * - ``+test=ipv6_line +seed=2``, second part (``lag_line``)
     - 3,000 frames of 60 bytes (IPv4, TCP or UDP) per lane, then 3,000
       frames of 62 bytes (IPv6, TCP or UDP). Each lane draws its frames from
       16 flows of its own, of which about one in ten has one VLAN tag, one in
       ten two tags and one in ten IPv4 options. Frame n of a lane starts
       ``ceil(n * interval / 1.241 ns)`` rx cycles after a start drawn per
       lane, with intervals of 6.72 ns and 6.875 ns. Each timestamp is
       ``mac_time`` at the first beat minus a lag of 0 to 16 drawn per frame,
       raised to the lane's previous timestamp, so consecutive frames often
       share one. Every frame must arrive and no counter may show a loss.
       ``+lag_max=0`` puts every timestamp at its first beat, here, in
       ``lag_spread`` and in the two sustained runs, and ``+timeout=N`` writes
       ``TIMEOUT`` before the traffic of this part and of the two sustained
       runs.
     - Q1
   * - ``+test=lane_enable +seed=12``, second part (``time_step_back``)
     - 40 frames per lane at half line rate are drained, every lane is
       disabled, and the MAC time is set back by 93,889 cycles. After 50 rx
       cycles every lane is enabled and sends 40 frames timestamped at their
       first beat. Each of them must arrive, and no counter may show a loss.
       The order check within each queue starts again at the step.
     -
   * - ``+test=lane_enable +seed=12``, third part (``step_back_waiting``)
     - With the host not ready and the table sending every flow to one queue,
       lanes 1 to 3 send a 60-byte frame each and lane 0 a 1,264-byte frame
       (80 words) and a 60-byte frame, so that lane 0's long record waits at a
       segment boundary. Every lane is disabled, and lane 0 stays in its flush
       while its record waits. The MAC time is set back by 5,000 to 105,000
       cycles, and lanes 1 to 3 are enabled and join ordering while lane 0
       still flushes. Each of them sends 10 frames of 60 to 260 bytes, which
       wait in its buffer until the host is ready. All 30 must arrive intact
       with no count in ``DISCARDED1`` to ``DISCARDED3``, and the records from
       before the step back must arrive intact as well.
     -
   * - ``+test=lane_enable +seed=12``, fourth part (``disable_count``)
     - 40 times, lane 0 receives a 20-beat frame and then twelve 4-beat frames
       with one idle cycle between them, and the ``CONTROL`` write that
       clears bit 0 starts 0 to 39 rx cycles after the first beat, so the
       disable meets the end of the long frame and the short frames behind it
       at every offset. The lane is enabled again 0 to 100 rx cycles after its
       flush. In the snapshot taken once the lane is idle, ``ADMITTED0`` must
       have moved by exactly ``RELEASED0`` plus ``DISCARDED0``.
     -
   * - ``+test=hash +seed=10``, second part (``cut_hash``)
     - 80 frames on lane 0, then 80 frames on each lane, each cut by the next
       first beat so that the lane has no idle cycle: 4-beat IPv6 TCP or UDP
       frames (tuple complete at 58 bytes) with a 3-beat IPv4 TCP or UDP frame
       (tuple complete at 38 bytes) as every fourth. Every record must carry
       the hash, queue and status of its tuple. Nothing may be lost on one
       lane. Four lanes at one beat per cycle exceed line rate, so refusals
       and truncation are only counted there.
     -

Two targets repeat runs over seeds in Verilator (``scripts/seed_sweep.py``), and each fails when
any seed fails. ``make seed-sweep`` runs every run and part over ``SWEEP_SEEDS`` seeds (16 unless
set). ``make timeout-range`` runs ``lag_line`` with ``+timeout`` at each value of
``TIMEOUT_RANGE`` (384, 512, 1,024, 2,048 and 4,096 unless set) and then ``lag_spread`` with its
four phases, each over ``SWEEP_SEEDS`` seeds. It checks the range of ``TIMEOUT`` that the
integration notes give (Register programming).

Throughput figures
------------------

Only the two sustained runs print ``FIGURE line_rate_pct`` and
``FIGURE drops``. A 60-byte frame takes 84 bytes on the wire with FCS,
preamble and gap, which is 6.72 ns at 100 Gb/s. A 62-byte IPv6 frame takes
86 bytes, or 6.88 ns, and is offered every 6.875 ns.

Frame n of every lane starts on the rx cycle ``floor(n * interval / 1.241 ns)``
after a common start, so no first beat is late and the offered rate is at
least line rate. The offered window runs from the first first beat to the last
first beat plus one frame time.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Figure
     - Value
   * - ``line_rate_pct``
     - 100 times the frames offered times the frame time over four times the
       window, times the records that arrived intact over the frames offered.
       It reads 100.0 or more exactly when every frame arrives and the
       driver keeps line rate.
   * - ``drops``
     - frames offered minus records that arrived intact

Design review findings
----------------------

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Finding
     - Run
     - Notes
   * - R1
     - ``ipv4_line``, ``ipv6_line``
     - zero drops at line rate with random queues
   * - R2
     - ``backpressure``
     - directed case and random interleaved timestamps under back-pressure
   * - R3
     - ``ipv4_line``, ``ipv6_line``
     - through the sustained rate only, as the unit test is outside this bench
   * - R4
     - ``mixed_sizes``
     - drops and peaks are printed, not judged
   * - R5
     - ``timeout_sweep``
     -
   * - R6
     -
     - needs the bank array unit test
   * - R7
     - ``rx_reset``, ``core_reset``
     -
   * - R8
     - ``rx_reset``, ``lane_enable``
     - reset release and enable at every beat offset
   * - R9
     - ``lane_enable``
     - rejoin after a gap over 2^47 cycles only. The reduced-width run of the
       finding needs a parameter override, which the top-level bench must not
       use.
   * - R10 to R12
     -
     - clock tree, power grid and placement checks, not simulation
   * - Q1
     - ``truncation`` (``queue_in_flight``), ``ipv4_line`` (``lag_spread``),
       ``ipv6_line`` (``lag_line``)
     - one record in flight per queue for a lane's own records and another
       lane's, and zero loss with the strict rule, with flows shared by a
       lane's frames and with every frame from a new flow

Limits
------

The bench leaves these untested or weakly tested:

* Counters are compared only between snapshots with no reset in between, so
  frames lost at a reset are not matched against ``DISCARDED`` here. The reset
  runs of ``mutant_rss_tb`` match them (see Resets).
* The bound of 2,000 rx cycles for a lane to rejoin after a reset is the
  bench's own.
* The rejoin discard is provoked with a frame whose first beat comes later
  than the lane rules allow, stamped at or shortly before the last release,
  while the other lanes stay in ordering. Within the lane rules and with
  steady time, the window for a frame that is not later than the last release
  is only a few cycles after the join.
* Key and table changes are made only with the lanes disabled or idle, and
  snapshots only at quiet points, so the cases whose order is free are not
  exercised. Counter wrap is not reached.
* The mixed-size run prints its losses without judging them, because the
  zero-loss requirement covers only minimum-size frames.
* The timeout order check takes segments opened in release order with one
  ``TIMEOUT`` to close in that order. The Interface chapter gives the expiry
  and the order of sending, not the latency from expiry to close, so a design
  whose latency varied between queues could fail it without breaking a rule.
* Shift mode is run on the RTL, which has no scan multiplexers, so the block
  works there as in functional mode and ``scan_out`` stays low. Capture mode is
  left to the extra benches.
* The sign-off's gate-level runs take the same bench to the synthesized and the
  routed netlist. The routed netlist has the scan multiplexers, so in the shift
  phase of ``registers`` every flop takes its scan input, the register reads
  and records carry shifted state, and the run fails there from the phase's
  first register access on (whole run w3, ``runs/signoff_w3.rst``). The fault
  is this bench's expectation, not the design's. The run stays as it is and is
  an open item of the sign-off; it passes on the RTL and on the synthesized
  netlist.
* Each run is judged at one seed, which sets the clock phases and the traffic.
  In the seed sweep at commit 7ba74cc (run record of the queue rule), over
  seeds 1 to 16 of every run and part, the two mixes with 1,514-byte frames
  lose more than the specification's 10.6% at 6 of 32 seeds (``truncation``
  seeds 7, 10 and 14, ``long_frames`` seeds 2, 15 and 16, 10.6 to 18.1% of
  160 or 480 frames). Over seeds 1 to 64, ``truncation`` misses the bound at
  14 of 64, always in the mix of 1,514-byte frames on every lane, and its
  mixes lose 1.9 to 18.1%. The mixes are short, and the cause was not traced.
  Every other run and part passes at every seed, and ``registers`` also at
  seeds 1 to 64.
* The zero-loss runs are judged at the core period of 0.941 ns and, in the
  sign-off, at ``TIMEOUT`` 1,024 (``lag_line``) and 128 (``lag_spread``).
  ``lag_line`` loses frames at some seeds with ``TIMEOUT`` 256 or 128, and at a
  core period of 0.96 ns both runs lose frames at some seeds (run record of
  the queue rule).

Extra benches
-------------

Two further benches drive ``surigao_rss`` through its ports and count for the coverage and mutant
checks of sign-off, though not at a release. ``coverage_rss_tb`` (tests/bench, described in the
coverage chapter) reaches register errors, flush handshakes, cut frames and runs of one-beat frames,
table traffic, table resets and the test modes. ``mutant_rss_tb`` (tests/bench/mutant_rss_tb.rst)
runs the block in shift and capture mode, holds a long record against back-pressure, cuts frames
after one and two beats, alone and in bursts, and sends segments whose timeouts expire close
together, and meets each domain's reset alone in traffic (described in Second top-level testbench).
Every run of both is entered in the sign-off configuration. The cases that only they checked before,
a record stalled while its own lane overflows, shift mode, the order of segments closed by timeout
and counters read as absolute values, are now checked by the main testbench as well (see Mutants).
``coverage_rss_tb +test=cut_runs`` and ``mutant_rss_tb +test=cut_bursts`` failed on the earlier lane
front, which kept one register for a beat delayed behind a one-beat frame and wrote descriptors only
in idle cycles, so it refused frames while the buffer had room.

The admission limits that the Interface chapter states for one-beat frames are checked in the
lane front's unit testbench (``make unit-lane_front``, at 64, 71, 72 and 96 tuple bits). It
models the lane buffer's entry count, its descriptor writes and the lag of its Gray write pointer,
and runs one-beat frames in runs of one to seven after 16 idle cycles (all admitted) and of eight
(the frame behind refused), runs of two behind frames whose hashes are still running (all
admitted) and longer runs there (never more than eight frames waiting), one-beat frames between
longer cut frames until the lag limit refuses the eighth, about 1,000 frames of random traffic
within the rule with no refusal, and one-beat and two-beat frames in nearly full buffers against
exact predictions. Each of these checks failed on a changed copy of the lane front (tracker of
four slots, a frame limit of seven or none, no lag limit, descriptor writes only in idle cycles,
or a wrong count of the entries that the beat on the outputs takes).

Resets
------

Each domain's reset is met alone in traffic by a run of the main testbench and by one of
``mutant_rss_tb``. The first cycle after a reset ends is taken as the one sampled on the third
rising edge of the domain's clock after the pin rises, because the reset ends two cycles after
the pin rises (Interface, Resets and lane enable).

.. list-table::
   :header-rows: 1
   :widths: 13 42 45

   * - Reset
     - Access in the first cycle after it ends
     - Outcome checked with the reset alone in traffic
   * - ``rx_rst_n``
     - ``rx_reset_alone``: a first beat on every lane, which must give no record and no count; the
       host becomes ready and a ``STATUS`` read starts. ``rx_reset`` places first beats there too,
       but lets them go either way.
     - ``rx_reset``: ``STATUS`` bit 17, rejoin within 2,000 rx cycles, delivery afterwards.
       ``rx_reset_alone``: every frame that reached a lane buffer arrives or is counted in
       ``DISCARDED``, records in closed segments are sent, the rx counters restart and the core
       counters go on.
   * - ``core_rst_n``
     - ``core_reset_alone``: the host ready with ``m_axis_tvalid`` low and a table read (ERROR or
       the reset pattern); a frame on every lane two rx cycles later (no record, no count).
     - ``core_reset``: table ERROR during the reset, refill, ``TIMEOUT`` kept, rejoin.
       ``core_reset_alone``: the segment being sent cut without ``m_axis_tlast``, no record of an
       earlier frame afterwards, the core counters restarted with nothing counted for the dropped
       frames, the rx counters kept, the reset table and the kept ``TIMEOUT`` in use.
   * - ``hresetn``
     - ``ahb_reset``: an ``ID`` read. ``table_reset`` (``coverage_rss_tb``): a table read.
       ``ahb_reset_alone``: a ``CONTROL`` write, which must take effect, and a frame on every lane
       (no record, no count).
     - ``ahb_reset``: reset values, flush, counters still while the lanes are disabled, hashes
       with the reset key. ``ahb_reset_alone``: the flushed frames counted in ``DISCARDED``, the
       table and the fast domains' counters kept, the reset ``TIMEOUT`` in use in the core domain.

Mutants
-------

The mutants check of sign-off changes one bit of the RTL as Yosys reads it: an operator, a
condition, a constant or a register inverted or stuck, or a reset lost. Every mutant is built
into one model of the design, and each simulation turns one on by its number. The check draws 30
mutants over all modules, numbered from 0, and 20 more in control logic (state machines,
counters, enables, resets and one-bit outputs), numbered from 90. The draw follows each
expression's own text, so an edit elsewhere seldom moves it. A mutant that a proof shows to
change no output is replaced by the next number, and so is a survivor that changes only a RAM's
idle pins. One whose proof is still open after about a minute counts as a survivor unless a run
fails. A mutant is caught when any run of any bench fails or hangs, and the bars are 26 of 30
and 14 of 20. At a release only the runs of the main testbench count. The report names the first
run that failed for each mutant.

The runs below are ``signoff run signoff/surigao_rss.toml --only lock,design,bench,coverage,mutants``
with ``-j 3`` (``mut1`` to ``mut3``) or ``-j 4`` (``mut_base``, ``mut_release`` and
``mut_release2``), each in its output folder under the build folder's ``signoff``. The column of
the main testbench gives the mutants that its own runs catch, which is what counts at a release.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - All modules
     - Control logic
     - Main testbench alone
     - Survivors
     - Mutants check
   * - ``mut1``, before the reset runs
     - d8b77ad
     - 29 of 30
     - 19 of 20
     - 25 of 30, 17 of 20
     - 8, 100
     - 785 s
   * - ``mut2``, with the reset runs
     - 4cd8702
     - 29 of 30
     - 19 of 20
     - 25 of 30, 17 of 20
     - 8, 100
     - 894 s
   * - ``mut3``, the first core reset cutting a stopped segment
     - 05ccce1
     - 29 of 30
     - 19 of 20
     - 25 of 30, 17 of 20
     - 8, 100
     - 906 s
   * - ``mut_base``, the later lane front
     - ed3291f
     - 29 of 30
     - 19 of 20
     - 25 of 30, 18 of 20
     - 9, 99
     - 942 s
   * - ``mut_release``, the cases of the extra benches in the main testbench
     - c8012fa
     - 28 of 30
     - 19 of 20
     - 28 of 30, 19 of 20
     - 9, 29, 99
     - 888 s
   * - ``mut_release2``, with the snapshot held while ``core_clk`` is stopped
     - b4fa727
     - 29 of 30
     - 19 of 20
     - 29 of 30, 19 of 20
     - 9, 99
     - 856 s
   * - whole run ``w6``, after the function repairs
     - 7881fce
     - 28 of 30
     - 18 of 20
     - 28 of 30, 18 of 20
     - 5, 9, 99, 102
     - stopped
   * - whole run ``w7``, with the held records of every lane and the idle core resets
     - 1c001f5
     - 29 of 30
     - 19 of 20
     - 29 of 30, 19 of 20
     - 9, 99
     - 26 minutes beside other checks
   * - whole run ``w8``, with the queue rule
     - e8d281e
     - 29 of 30
     - 19 of 20
     - 29 of 30, 19 of 20
     - 10, 99 (10 is the condition that was 9)
     - ended 1,700 s into the sign-off, beside other checks
   * - whole run ``w9``, layout t6
     - 029ed2f
     - 29 of 30
     - 19 of 20
     - 29 of 30, 19 of 20
     - 10, 99
     - ended 1,852 s into the sign-off, beside other checks

``mut1`` to ``mut3`` drew the same mutants with the same verdicts. Mutants 26 and 30 were set
aside as changing only a RAM's idle pins, unused reads or scan mode, and 91 and 98 were proved to
change no output; each was replaced. In ``mut3`` the whole run took 15 minutes 10 seconds, and the
three reset runs took 0.21, 0.64 and 0.67 s in the coverage check's build. Coverage stayed at
99.75% of lines and 99.86% of branches.

The lane front changed after ``mut3`` (one-beat frames skip an entry, and descriptors go into any
cycle without a first beat), and the draw moved with it. In ``mut_base`` and the two runs after
it mutant 27 is set aside, 91 and 97 are proved to change no output, and survivors 9 and 99 are the
two conditions that were 8 and 100 before. In ``mut_base`` the main testbench missed five mutants
that only the extra benches caught. Each now fails a run of the main testbench, which was seen
on the mutated model of ``mut_base`` rebuilt with the testbench of c8012fa, and every run passes
on that model with no mutant on. In ``mut_release`` every caught mutant was first caught by a run
of the main testbench.

Mutant 29 clears the snapshot's in-flight flag one cycle after it is set, so ``SNAPSHOT`` bit 0
falls and counter reads stop waiting before the fast domains have copied their counters. With
both fast clocks faster than ``hclk`` the copies are normally done before the next read, so only
``registers`` in ``mut_base`` failed on it, and there by a frame whose timing the earlier
snapshot had moved (``TRUNCATED_FULL`` on a 1,600-byte frame of lane 3). The runs of c8012fa move
that frame, and the mutant survived ``mut_release``. ``registers`` now writes ``SNAPSHOT`` with
``core_clk`` stopped, and bit 0 must read 1 over eight polls until the clock runs again, which
fails on the mutant.

.. list-table::
   :header-rows: 1
   :widths: 8 42 22 28

   * - Mutant
     - Change
     - Caught before by
     - Caught now by
   * - 5
     - ``lane_buffer_core`` of lane 3: the done credit is not returned when a released frame is
       freed, so later released frames are freed before they are written
     - ``mutant_rss_tb +test=stalled_record``
     - ``backpressure``, stalled record on lane 3 (data byte 1088 wrong)
   * - 24
     - core clock controller: scan enable stuck at 0, so no edge reaches the core domain in shift
     - ``coverage_rss_tb +test=scan``
     - ``registers``, shift phase (table read never completes, records owed)
   * - 25
     - core clock controller: clock of the scan gate stuck at 0, with the same effect
     - ``coverage_rss_tb +test=scan``
     - ``registers``, shift phase
   * - 28
     - bit 16 of the copy of ``REFUSED2`` stuck at 1, which differences of snapshots cancel
     - ``mutant_rss_tb +test=cut_bursts``
     - the nine runs with a snapshot before their first frame (``REFUSED2`` reads 0x10000)
   * - 98
     - no queue can become the timeout candidate in a cycle with a close, so segments that
       expire together close lowest queue first
     - ``mutant_rss_tb +test=timeout_order``
     - ``timeout_sweep``, second round of the timeout order

With the main testbench alone, which is what counts at a release, ``mut_release2`` catches 29
of 30 (96.7%) and 19 of 20 (95%), above both bars, and every caught mutant was first caught by one
of its runs. Its twelve runs took 6.6 s together in the bench check of ``mut_release2``, against
5.3 s in ``mut_base``. By the main testbench alone, coverage rose from 97.8% to 98.3% of lines
and from 97.1% to 97.5% of branches (``mut_base`` to ``mut_release2``), and with every bench no
point is left uncovered in either run. ``signoff run --release --only mutants`` was refused
(``a release runs every check: drop --only``), so the release bar itself was not run.

In ``mut_base`` the ``registers`` run failed on mutant 29 with a 1,600-byte frame on lane 3
reported as ``TRUNCATED_FULL``, which that run's phase does not expect. The mutant only moved the
timing of that phase, so the unmutated design may do the same under other clock phases or seeds.
``make seed-sweep`` shows that it does: on the RTL, ``registers`` fails at 6 of seeds 1 to 64 and
``truncation`` at 2, each with one long frame truncated by a full lane buffer in a phase that
expects none (``runs/seed_sweep.rst``). In the three seeds traced the bench's expectation
is too strict; the runs stay as they are.

Because the report names only the first run that fails, the three reset runs were also repeated
alone on all 50 counted mutants of ``mut3``, with the mutated model that the check built:
``rx_reset_alone`` fails on 35, ``core_reset_alone`` on 35 and ``ahb_reset_alone`` on 34, and 37
fail at least one of them. Of the other 13, other runs catch 4, 7, 11, 25, 28, 31, 94, 99, 102,
105 and 106, and 8 and 100 pass every run.

Survivors 5 and 102
~~~~~~~~~~~~~~~~~~~

The whole sign-off runs after the function repairs drew two survivors in the lane buffer's core
side. Mutant 5 drops the decrement of the done credit after a released frame pops, in lane 3
(``lane_buffer_core``, line 487): after the lane's first ``frame_done`` every frame that leaves is
freed at once, before its writer reads it. Mutant 102 keeps ``pending_tail`` over a core reset
in lane 2 (line 478), so that after a reset that meets the pointer away from 0 each pop reads the
end and discard flag of another frame. The phases that were meant for them ran on lane 2 only
and ended with the lane's frames released, where the writer's reads move the read pointer over
any wrong end.

The ``held_record`` part now holds the long records of every lane in turn, and ``core_reset``
ends with four idle resets that meet each lane's pending slots at every offset, each followed by
a single frame that each lane discards at its head: with a wrong discard flag that frame never
pops, and the lane cannot leave ordering. On the mutated model of whole run w6 rebuilt with this
testbench, mutant 5 fails ``truncation`` at seeds 11, 1 and 2 on corrupted data of lane 3's long
records, and mutant 102 fails ``core_reset`` at seeds 6, 1, 2 and 3 in the lane handshake after
the first idle reset. With no mutant on, ``core_reset`` passes at those seeds and ``truncation``
at 11 and 1, while seed 2 misses the long-frame mix bound as listed under Limits; on the RTL,
``core_reset`` and ``held_record`` alone pass at seeds 1 to 16. In whole run w7 the main
testbench catches both, and only 9 and 99 survive.

Survivors 9 and 99
~~~~~~~~~~~~~~~~~~

Mutant 9 drops ``!rst_n`` from the condition that clears ``busy`` in the hash engine of lane 3
(``toeplitz_hash``, line 110). Mutant 99 drops it from the condition that clears ``beat_valid`` in
the lane front of lane 0, its output register (``lane_front``, line 194). In both the other half of
the condition is ``clear``, which is ``!enabled``, and ``enabled`` is cleared by ``rst_n``. At every
rx edge after one at which the synchronized rx reset is low, ``clear`` is therefore 1, so the lost
term matters only at the first edge of an rx reset, in a lane that was enabled. There the register
keeps its running value instead of 0, and the next edge clears it through ``clear`` (and through
the reset too, which lasts at least two cycles).

What the register feeds in that one cycle is gated or reloaded:

* Mutant 9: ``busy`` drives ``start`` and ``last_slice``, but ``start`` also needs
  ``pending_valid``, which its own reset cleared at the same edge, so ``start``, ``accept`` and
  the ``drop_valid`` output do not change. At the next edge ``busy`` loads the slice registers
  (``first_slice``, ``remaining``, ``next_slice``, ``active_tuple``, ``window``) and the partial
  registers, while ``clear`` clears ``partial_valid`` and ``hash_valid``. Each of these is loaded
  again before it is read: the slice registers on ``start``, the partial registers in every busy
  cycle before ``partial_valid`` rises, and the hash outputs only under ``partial_valid``.
* Mutant 99: the lane buffer writes entries, first-beat sidebands and descriptors only under
  ``rx_accept``, which is low while the synchronized rx reset is low (and, after a reset shorter
  than the two cycles required, because the handshake has gone to ``RX_FLUSH``), so no entry,
  pointer, start count or descriptor is written. In the lane front ``queued`` and ``waiting``,
  which ``beat_valid`` feeds, are cleared at the same edge and by ``clear`` at the next, and
  admission is off because ``enabled`` is 0. ``beat_first``, ``beat_data`` and ``beat_side`` are
  loaded from the inputs at every edge. Only the regfile's address and write data pins may
  change for that cycle, while its write enables are low, and the regfile ignores them.

So neither mutant changes any port under any input. ``rx_reset_alone`` reaches the changed
values: on the earlier lane front of ``mut3``, a probe in a copy of the bench, kept outside the
project, saw a beat being taken in lane 0 at the first reset edge of all six resets, and lane 3's
engine starting or busy (not on its last slice) at three of them, and the run passes with either
mutant on. The reasoning for mutant 99 was read again against the current lane front, without a
new probe. Only a check inside the design, such as an assertion that the lane front's output
valid is 0 after a reset edge, could see them. The sign-off rule that sets aside a mutant changing
only a RAM's idle pins would cover mutant 99, but its analysis does not finish on this design.
Both stay listed as survivors, and the check passes its bars with them.

Netlist checks
--------------

Three simulations run on the final netlist with the kit's cell models and no delays
(``make netlist-sim``, tools/netlist_sim.mk). Each is seen to fail on a damaged netlist
(``make test-netlist-sim``).

.. list-table::
   :header-rows: 1

   * - Check
     - What it shows
   * - ``scan-sim``
     - Every chain, traced from the netlist, shifts a pattern with both levels, a walking one
       and an LFSR sequence from ``scan_in`` to ``scan_out`` after exactly its length, with the
       inversions of the SDFH flops.
   * - ``xcheck``
     - In four states, after the three resets, no control output is unknown, and data outputs
       are known whenever they are valid. It runs on the RTL and on the netlist.
   * - ``sim-clock-control-netlist``
     - The clock controllers of the netlist, with randomized source phases, give exactly two
       functional pulses per capture and no clock edge while a domain changes source.

The simulations check no hold time, because they run without delays.

Layout measurements
-------------------

``make measure-area`` and ``make measure-clocks`` (tools/measure.mk) read a database in the
router's timing engine and fail on a figure over its target or a report they cannot read:
utilization (cells, taps and macros over the core) against the floorplan's bound, the cell
count against 1.5 times the corrected size, the SLVT share (at most 25% of cells), and for each
mode and fast clock the insertion delay at the slow corner from the pin through the controller
(at most 350 ps) and the skew between the domain's registers and macro clock pins (at most
80 ps). Static IR drop is judged by the ir check of sign-off, fed at the bump points that
``make power-sources`` writes into signoff/power_sources.toml.
