Design review
=============

The plan of Surigao-RSS was reviewed against the requirements before any design work. Each
finding was shown with a concrete case in which the plan fails, and the plan was changed for each.
Findings R1 to R12 come from the first pass. P1 to P3 are smaller points taken into the plan at the
same time, and S1 to S5 are cases from a second pass over the plan. C1 to C6 come from a review
of the clock structure and the clock select change that followed the first full pass, given the
requirements and the changed chapters and scripts. Q1 is the change to one record in flight per
queue for every lane after the function repairs (run record of the queue rule). L1 and L2 come
from the layout of that change (run record of layout t6).

A finding is closed when the test or run named for it passes and covers its failing case. The
status below is that of the runs listed under `Status runs`_.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 5 8 25 25 20 17

   * - Id
     - Severity
     - Failing case
     - Fix, or reason for none
     - Test or run
     - Status
   * - R1
     - serious
     - Strict timestamp order makes a wait on a busy queue stall all four lanes. With a record in
       flight for 10 cycles (6 to the first word, 4 more), random queues give about 0.49 releases
       per cycle against 0.56 needed, and the backlog grows without bound.
     - A record is in flight until its last word is written. The writers hold the head's first
       data beats and issue the record back to back from release.
     - Cycle model runs ``ipv4``, ``ipv6`` and ``ipv4-late`` (run record Cycle model of the core
       side). Testbench runs ``ipv4_line`` and ``ipv6_line`` (``tb/surigao_rss_tb_tests.svh``).
     - Closed. With dual issue, three head slots and three record sets per writer, both testbench
       runs print ``FIGURE line_rate_pct 100.0`` and ``FIGURE drops 0`` (commit 3b56185).
   * - R2
     - serious
     - With one head register per lane, lane 0 releases A (ts 100) while its next frame B (ts 101,
       queue 7) is visible but not yet read. Lane 1's C (ts 103, queue 7) then passes on the
       watermark of lane 0, and queue 7 gets 103 before 101.
     - A lane's watermark counts only while its core side is empty. A lane with a visible frame
       that is not in a head slot blocks every release.
     - ``order_bench`` case ``visible`` (``tests/unit/order``). Assertion ``release_in_order`` in
       ``rtl/order_stage.sv``. Testbench run ``backpressure``. Murphi model
       ``model/murphi/pipeline.m``.
     - Closed. ``visible`` and ``backpressure`` pass, and the Murphi pipeline model's order
       invariant holds (model checking chapter).
   * - R3
     - serious
     - With one head per lane, the next head's timestamp is registered two cycles after a release,
       so releases are at least two cycles apart (0.5 per cycle against 0.56).
     - Two head slots per lane. Head prefetch has priority over the writer on the regfile read
       port.
     - ``order_bench`` case ``preload`` (four preloaded lanes, one release per cycle).
       ``lane_buffer_tb`` test ``consecutive`` (``tests/unit/lane_buffer``). Testbench runs
       ``ipv4_line`` and ``ipv6_line``.
     - Closed. ``preload`` releases on eight consecutive cycles, ``consecutive`` passes, and both
       sustained runs reach line rate.
   * - R4
     - serious
     - A 1,514-byte frame on lane 0 holds back the minimum frames of lane 1 for about 105 rx
       cycles. An 8-entry descriptor FIFO overflows at the ninth of the nineteen that arrive, and
       about eleven are dropped while the data FIFO is half empty.
     - No descriptor store. The descriptor is written over the sideband word of the frame's
       second entry, and a Gray frame count marks completion, so only the 128 entries limit a
       lane.
     - Testbench run ``mixed_sizes``. ``lane_buffer_tb`` test ``full``. Cycle model run ``mixed``.
     - Closed for the failing case: ``full`` and ``mixed_sizes`` pass. The cycle model of the
       two-slot design still loses frames with continuous 1,514-byte frames beside minimum frames,
       which the requirements' zero-drop workloads do not include; that limit is listed in the
       specification.
   * - R5
     - moderate
     - A timeout and a release to the same queue in one cycle. The flush closes the segment at
       word 9 while the new record is written to words 10 to 14, which are never sent.
     - ``queue_state`` is the only arbiter of a queue. In a cycle it either reserves a record's
       words or closes a segment on timeout, and writers take their pointers only from the
       reservation.
     - ``order_bench`` case ``timeout`` (release swept from 6 cycles before the close to 5
       after). Testbench run ``timeout_sweep``. Murphi model ``model/murphi/pipeline.m``.
     - Closed. ``timeout`` and ``timeout_sweep`` pass, and the Murphi messages model's run
       ``messages_order`` checks a timeout against a release in the same cycle.
   * - R6
     - moderate
     - Four writers in a convoy on banks 0 to 3 when a flush starts. The urgent flush reads stall
       them repeatedly and six writer cycles are lost in one flush, which lengthens the time in
       flight of R1.
     - Each bank has a one-word posted-write register.
     - ``bank_array_tb`` and ``bank_array_direct_tb`` test ``convoy`` (``tests/unit/bank``).
       Lost words per flush in the cycle model runs.
     - Closed by ``convoy``. At most 1 writer cycle is lost per flush with the posted-write
       register, and 6 without it.
   * - R7
     - serious
     - ``rx_rst_n`` alone clears the write pointer while the core reads entry 40. Several Gray bits
       change at once, the core can see 63 or 7, and the two sides stay out of step.
       ``core_rst_n`` alone is the mirror case.
     - Each lane buffer is one reset unit. Either reset flushes both sides, and a four-phase
       handshake clears both pointers before either is trusted. Buffered frames are dropped and
       counted.
     - ``lane_buffer_tb`` tests ``rx_reset``, ``core_reset`` and ``rejoin``, each also with the
       late synchronizer model. Testbench runs ``rx_reset`` and ``core_reset``.
     - Closed. The unit tests pass, with the lanes back in ordering within 53 core cycles, and the
       testbench runs ``rx_reset``, ``core_reset`` and ``ahb_reset`` pass.
   * - R8
     - serious
     - A frame whose first beats fall in the reset synchronizer's delay. Beat 2 becomes the first
       valid beat, its flags are read as a timestamp, and the frame can wait for seconds or leave
       with a wrong timestamp, hash and queue. A lane enabled mid-frame is the same case.
     - An explicit first flag on each lane (``macN_first``). After reset or enable the lane
       front discards beats up to the next beat marked first.
     - ``lane_front_tb`` phase ``hunt`` (enable at several beat offsets, ``tests/unit/lane_front``).
       Testbench runs ``rx_reset`` and ``lane_enable``.
     - Closed. ``hunt`` passes at slice widths 64, 71, 72 and 96, and the testbench runs
       ``rx_reset`` and ``lane_enable`` pass.
   * - R9
     - moderate
     - Timestamps compared modulo 2\ :sup:`32` invert after a host stall of more than
       2\ :sup:`31` rx cycles (2.7 s). An idle lane's watermark reads as older than every
       buffered head, and nothing is released for seconds.
     - 48-bit timestamps and watermark, which wrap after about four days.
     - ``order_bench_narrow`` case ``narrow`` (comparison cut to 8 bits, host stalled past half
       its range).
     - Closed by ``narrow``.
   * - R10
     - serious
     - An RVT clock tree over 230 um is about 400 ps at SS, the controller adds about 120 ps, and
       in shift mode ``scan_clk`` adds about 230 um of route from the west edge. The 350 ps
       insertion limit is missed in all three modes.
     - SLVT controllers and clock buffers, a placed M7 trunk along the strip's mid-height, a
       dedicated M7 route for ``scan_clk``, and measurement after the first tree.
     - Insertion and skew at SS in all three modes after the first tree. Sign-off clock checks.
     - Open, layout run pending. The insertion and skew script is not written yet.
   * - R11
     - serious
     - With one source point per bump, about 3.1 W/mm2 on average and 4.6 W/mm2 over the banks
       give 3.5% and 5.2% drop against the 3% limit.
     - Sources are the M9 strap points under each 16 um pad at a 40 um pitch. Wider M8 and M9
       over the banks and regfiles, via arrays down to their M4 straps, and at most two regfiles
       under one bump cell.
     - Sign-off IR drop check on the first gridded layout with the pad points as sources.
     - Open, layout run pending.
   * - R12
     - moderate
     - The bank grant loop takes about 513 ps plus 0.85 ps/um of wire, counted twice. With a
       clock-gated word register it closes only within about 155 um, and channel 3 is 170 to
       200 um from a writer at the west end of the cluster.
     - Writers over the middle two bank pairs, within about 120 um of every arbiter. Registers
       loaded on a grant are not clock-gated.
     - Setup at SS on the first placed netlist with clock gates in, worst request to grant to
       writer path per writer and channel.
     - Open, layout run pending.
   * - P1
     - minor
     - ``m_axis_tready`` is registered at the port, so beats already read from the banks keep
       arriving after the host drops it. A skid buffer shallower than the read latency loses
       them.
     - A beat is read only when the stream buffer has reserved room for it, and the skid buffer
       holds every beat in the read pipeline (at least three). ``rtl/stream_buffer.sv`` asserts
       both rules.
     - ``flush_gather_tb`` tests ``random`` and ``bursts`` (``tests/unit/bank``), which also
       check that ``tready`` reaches no beat request in the same cycle. Testbench run
       ``backpressure``.
     - Closed by ``flush_gather_tb`` and the ``backpressure`` run.
   * - P2
     - minor
     - A controller that launches as soon as ``scan_en`` falls can pulse before ``scan_en`` has
       settled at all scan flops. Some flops then shift instead of capturing.
     - ``scan_en`` is held at 0 by case analysis in capture mode. Each controller waits 16 of its
       own cycles after it sees the fall, longer than the 10 ns settling time of ``scan_en`` as
       timed in shift.
     - ``clock_control_tb`` (``tests/clock_control``, make target ``sim-clock-control``), 300
       capture trials for each of seeds 1 to 4. Shift and capture timing at sign-off.
     - Open. The RTL runs pass. The netlist run and the timing of ``scan_en`` in shift need the
       layout.
   * - P3
     - minor
     - The hash alone takes about 4,500 cells a lane, so the size can land near 60,000 cells
       against about 50,000 planned before the hash slice width is set.
     - ``HASH_SLICE_BITS`` is chosen from 64 to 96 after trial synthesis. Any width in that range
       keeps an IPv6 tuple within 5 rx cycles.
     - Synthesis cell count of ``lane_front`` at the chosen width. ``lane_front_tb`` and
       ``toeplitz_hash_tb`` at widths 64, 71, 72 and 96.
     - Closed. The cell counts by unit are in the run record of the trial netlist: the lane
       fronts are about 10,000 cells each at 64 bits.
   * - S1
     - serious
     - A record for a queue whose segments are full can overwrite unsent data. If it waits for
       room for the whole record instead, a 1,514-byte record (96 words) never fits the 64 words
       of its queue and blocks every lane.
     - Words are reserved at release, and the writer enters each segment only once the segment
       has been sent. It waits at the boundary (interface chapter, Segments and the stream).
     - ``order_bench`` case ``long``. Testbench run ``backpressure``, whose last part holds
       ``m_axis_tready`` low during a 1,514-byte record.
     - Closed. ``long`` passes, with the writer held 328 cycles at the boundary, and so does
       ``backpressure``.
   * - S2
     - serious
     - An rx reset while a released record is being read leaves reserved words unwritten, and its
       queue stays blocked.
     - The core side finishes a released record before it clears its pointers and acknowledges
       the flush (specification, Lane buffer).
     - ``lane_buffer_tb`` test ``read_reset``, with both synchronizer models. Testbench run
       ``rx_reset``.
     - Closed. ``read_reset`` and the ``rx_reset`` run pass.
   * - S3
     - serious
     - After about two quiet days a re-enabled lane discards all its traffic, because a 48-bit
       comparison in the rejoin rule wraps.
     - The rejoin comparison uses all 64 bits, and the last released timestamp is cleared by a
       core reset.
     - ``order_bench`` case ``rejoin`` (gap over 2\ :sup:`47`). Testbench run ``lane_enable``.
     - Closed for the failing case: ``rejoin`` and ``lane_enable`` pass. No case checks the
       clearing of the last released timestamp by a core reset on its own.
   * - S4
     - serious
     - Disabling a lane leaves old and partial frames in its buffer that break order or stop all
       lanes.
     - A lane disable runs the same flush and handshake as a reset, and the dropped frames are
       counted.
     - ``lane_buffer_tb`` test ``disable``. ``lane_front_tb`` phase ``hunt``. Testbench run
       ``lane_enable``.
     - Closed. The unit tests and ``lane_enable`` pass.
   * - S5
     - serious
     - The allowed 6 cycles from release to the first bank write break the line-rate budget.
     - The first bank write comes 2 cycles after release. Because the cycle model still showed
       drops with one word per cycle, the writers issue two words per cycle and each head slot
       holds four data beats.
     - Cycle model runs ``ipv4``, ``ipv6`` and ``ipv4-late``. Testbench runs ``ipv4_line`` and
       ``ipv6_line``.
     - Closed. Both sustained runs reach 100.0% of line rate with zero drops, and ``single`` in
       ``order_bench`` writes a minimum record's words 1, 1, 2, 2 and 3 cycles after the writer
       starts, 4 cycles from the release decision as in the model.
   * - C1
     - medium
     - Timing repair after the tree took five of the sixteen scan port buffers away again (run a3):
       ``scan_in[5]`` then reached a lane front flop's SI pin through 3.7 um of wire and missed hold
       by 89.5 ps at SS before the timing rounds, and the sign-off's port buffer item fails.
     - The port buffers are kept from later repair (commit 5bf2430 onward).
     - Sign-off electrical check on run a5.
     - See Status runs.
   * - C2
     - medium
     - The test chapter gave the scan input window as 0 to 4 ns after a ``scan_clk`` edge, while the
       shift constraints count it from the clock's mean arrival at the registers (about 500 ps at
       SS). A tester that changes ``scan_in`` 0.1 ns after the pin edge shifts a bit one cycle early
       into the rx chains.
     - The chapter gives the mean arrival and the window at the pins.
     - Clocks in test chapter, Times and periods; own clock measurement of run a4.
     - Closed.
   * - C3
     - medium
     - The netlist run of the clock controller bench used a netlist from before the select change,
       so no netlist run covered the AO222 select.
     - The bench runs again on the routed netlist of the current layout.
     - ``make netlist-sim`` on run a5's netlist.
     - See Status runs.
   * - C4
     - low
     - The insertion budget table of the specification held placeholders and named a run that the
       run record did not yet hold.
     - Filled from run a4, which the run record of the clock structure holds.
     - Specification, Floorplan, Clock structure.
     - Closed.
   * - C5
     - low
     - ``test_mode`` has no timed budget, although the requirements give the mode pins 4 ns at
       ``scan_clk``. Lowered 3 ns after a ``scan_clk`` edge while ``core_clk`` is high, it makes a
       pulse of about 10 ps at the select.
     - None in the logic: every mode holds ``test_mode`` by case analysis, and the rule that it
       changes only while every clock is low takes the place of the budget, written with its
       reason in the test chapter.
     - Clocks in test chapter, Source changes.
     - Closed as a written rule; not simulated.
   * - C6
     - low
     - The session steps let ``scan_clk`` stop after the first hclk capture, but the rise of
       ``scan_en`` must follow a ``scan_clk`` edge, which is a second capture of the hclk domain.
     - The session steps say that every pattern has at least two hclk captures.
     - Clocks in test chapter, test session.
     - Closed.
   * - Q1
     - serious
     - A lane's second record to a queue is released while its first is still in flight, against
       the requirements' one frame in flight per queue. A 1,264-byte record of lane 0 waits at its
       segment boundary with the host not ready, and a 111-byte frame of lane 0 to the same queue
       is released behind it (``RELEASED0`` moves by 2, commit 1c001f5). Holding the queue against
       every lane, with the completion taken a cycle after the last word, puts the next release to
       a queue two cycles after that word, and ``lag_line`` at ``TIMEOUT`` 1,024 then lost up to
       648 of the 12,000 frames of a phase.
     - One busy flag per queue for every lane, set by the reservation and cleared by the
       completion (``queue_state``). The ordering stage takes the completion in the cycle that
       writes the last word, and the next release to the queue takes effect in the cycle after it
       (specification, Ordering stage and Throughput budget).
     - Testbench parts ``queue_in_flight`` (``truncation`` run), ``lag_spread`` (``ipv4_line``
       run) and ``lag_line`` (``ipv6_line`` run). ``make timeout-range``. ``order_bench`` case
       ``shared``.
     - Closed at commit 6881cfa. ``queue_in_flight`` fails on 1c001f5 and passes on 6881cfa, ``shared``
       releases lane 0's two records 4 cycles apart, and ``lag_line`` with ``TIMEOUT`` 384 to
       4,096 and ``lag_spread`` pass at 32 seeds. ``lag_line`` loses frames with ``TIMEOUT`` 256
       and below, and the margin ends between core periods of 0.95 and 0.96 ns.
   * - L1
     - serious
     - The router's timing rounds read each mode's constraints before the timer saw any wire, and
       the port budgets take as reference the register nearest the mean clock arrival at that
       moment. In layout t5 the shift round's reference lay 24 ps later at FF than sign-off's, the
       round judged the lane inputs' hold by that much too kindly, and sign-off missed hold in
       shift at FF by 1.7 ps (whole run w8).
     - The rounds extract the routed wires for the timer before reading the constraints, and the
       step after the tree reads them after estimating the placed wires (run record of layout t6).
     - Sign-off slack check of the whole run w9; own timing in every mode at FF.
     - Closed by the whole run w9 on layout t6: hold met in every mode and corner, +9.7 ps in
       shift at FF, +8.4 ps worst (capture at FF).
   * - L2
     - moderate
     - ``scan_clk``'s port drove the 88 um of wire to its route's first buffer itself, and the
       route's delay then followed how the router laid that net and what it laid beside the route:
       the shift insertion of the rx domain rose from 543.4 ps (t2) to 575.1 ps (t5), past the
       559.2 ps listed at release 1.0.
     - A route buffer 3 um from the pin, and the route's nets at twice the spacing on M6 and M7.
     - Own clock measurement of layout t6, and of trial layouts with each change alone.
     - Closed for the listed figure: 480.4 and 523.6 ps in shift (core, rx) in t6, every
       insertion figure earlier than at release 1.0. The 350 ps target stays open (R10).

Status runs
-----------

The status above rests on these runs, all on commit 710ef6b unless stated.

.. list-table::
   :header-rows: 1
   :widths: 40 25 35

   * - Run
     - Command
     - Result
   * - lane buffer unit bench (82 runs)
     - ``make unit-lane_buffer``
     - all pass
   * - ordering unit benches (13 cases and the narrow compare)
     - ``make unit-order``
     - all pass
   * - bank array and flush gather benches
     - ``make unit-bank``
     - all pass
   * - register block bench (16 runs)
     - ``make unit-regs``
     - all pass
   * - lane front benches at slice widths 64, 71, 72 and 96
     - ``make unit-lane_front``
     - all pass
   * - clock controller bench (4 seeds, 300 captures each)
     - ``make sim-clock-control``
     - all pass
   * - top-level testbench, twelve runs (commit 3b56185)
     - sign-off bench check
     - all pass; ``FIGURE line_rate_pct 100.0`` and ``FIGURE drops 0`` in both sustained runs
   * - Murphi models, eight runs (commit da2a4c2)
     - ``make model``
     - all pass, in about 8 minutes (model checking chapter)
   * - cycle model
     - ``python3 -m model.cycle`` and the run record's commands
     - as recorded in the run record of the cycle model
   * - C1: scan ports of the routed layout a5 (commit 5bf2430)
     - ``signoff run --only clocks,ir,electrical,slack`` on a copy of a5's build
     - every port has its buffer; three slew misses on one test_mode net remain, whose fix (commit
       0080816) is judged on a6 (run record of the clock structure)
   * - C3: clock controller bench on a5's routed netlist, seeds 1 to 3
     - ``make own-checks`` (``netlist-sim``)
     - all pass, 60 captures per fast domain, launch on functional edge 19
   * - Q1: ordering unit benches (commit 7ba74cc)
     - ``make unit-order``
     - all pass. ``shared`` releases its four records at cycles 137, 141, 145 and 149.
   * - Q1: twelve runs of the top-level testbench at their seeds, and ``queue_in_flight``,
       ``step_back_waiting`` and ``lag_spread`` alone at seed 1 (commit 7ba74cc)
     - ``surigao_rss_tb`` in Verilator, also with assertions on
     - all pass. On the RTL of 1c001f5, ``truncation``, ``lane_enable``, ``queue_in_flight`` and
       ``step_back_waiting`` fail (run record of the queue rule).
   * - Q1: ``lag_line`` and ``lag_spread`` at seeds 1 to 32 (commit 7ba74cc)
     - ``make timeout-range SWEEP_SEEDS=32``
     - all pass (run record of the queue rule)

The clock insertion and skew script, the drop analysis and the routed timing that R10 to R12
need come with the first routed layout.
