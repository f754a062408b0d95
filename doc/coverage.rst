Coverage
========

Code coverage is measured by the coverage check of the sign-off command. It
builds every bench in Verilator with line and branch coverage, runs all of
their runs, and counts the RTL's lines and branches (both arms of each ``if``
and ``?:``, and each case item) reached by at least one run. All instances of a
module count as one. Code in constant functions and code that parameters
switch off is not counted. The bar is 90% of the lines and 90% of the
branches, and every run must pass. What no run reached is listed in
``coverage/uncovered.txt`` in the check's output folder.

Three benches take part. The top-level testbench (``surigao_rss_tb``, see the
verification chapter) has the twelve runs that design.json allows. The extra
bench ``coverage_rss_tb`` in ``tests/bench`` adds directed runs for the
corners that those runs do not reach, and the second top-level testbench
``mutant_rss_tb``, written for the mutant check, counts here as well. Both are
listed under ``[[extra_bench]]`` in ``signoff/surigao_rss.toml``.

Extra bench
-----------

``coverage_rss_tb`` drives ``surigao_rss`` through its ports alone. It takes
the frame builder, the tuple rules and the Toeplitz hash from the testbench
package, and applies its own checks:

* Every record matches a frame that was sent on its lane with its timestamp,
  and carries the queue from the table, the hash, the length, the status bits
  and the data bytes that the interface chapter gives for that frame.
* Within a queue, records arrive in timestamp order, lane order for equal
  timestamps.
* The stream holds each beat while ``m_axis_tready`` is low, keeps
  ``m_axis_tdest`` within a segment, keeps whole words from word 0, and ends a
  short segment only at a record boundary.
* Every frame sent to an enabled lane arrives, and none from a disabled lane.
  After each phase a snapshot is taken, and ``RELEASED``, ``ADMITTED``,
  ``REFUSED``, ``DISCARDED``, ``TRUNCATED`` and ``SEGMENTS`` must have moved
  by the bench's own counts.

Inputs change on the falling edge of their own domain's clock, and outputs
are read on the same edge, where they hold the value that the next rising
edge samples. Every run ends with ``BENCH PASS`` only when its checks held.

.. list-table:: Runs of the extra bench
   :header-rows: 1
   :widths: 22 78

   * - Plusargs
     - Stimulus and checks
   * - ``+test=registers``
     - Byte and halfword transfers must get a two-cycle ERROR, and the
       halfword write must leave ``CONTROL`` unchanged. A counter read issued
       right behind the ``SNAPSHOT`` write must take wait states and return
       the new copy. Eight core resets, each followed by a table read that
       waits for the refill, and an ``hresetn`` pulse that cuts off that read
       on the bus. Table reads after it may get ERROR until the refill is
       done, and must then return the reset pattern. The counter copies must
       read 0 after ``hresetn``, the rx counters must survive both resets and
       the core counters must be cleared. ``hresetn`` at eight points of a
       table write may leave the old or the new entry, but never change the
       other half of the 64-bit table word.
   * - ``+test=handshake``
     - An rx reset while lane 0 is disabled, after which lane 0 must stay out
       of ordering, and its frames must have no record and move no counter.
       Then 48 rx resets at successive rx cycles after lane 0 is enabled
       again, so that the reset meets every state of the core side's release.
       All lanes must rejoin, and the frames that follow must all arrive.
   * - ``+test=cut_frames``
     - Frames cut by a new first beat after one, two and three beats, each
       followed by a whole frame and six idle cycles, on lanes 0 and 1. Cut
       records carry 16 bytes for each beat sent, ``MAC_ERROR``, and a hash
       only where the tuple lies in the beats sent.
   * - ``+test=table_traffic``
     - 150 frames of 60 bytes on each lane, all of flows whose hash selects
       an entry below 512, while 80 writes put new values into ``TABLE128``
       to ``TABLE255``. Every record must carry the model's queue, and every
       written register must read back its last value.
   * - ``+test=table_reset``
     - Sixteen table writes, each with ``hresetn`` falling in its address
       phase while all lanes run, so that the write starts in the core domain
       and the bus is reset behind it. In the first cycle after the reset a
       read of the other half of the same table word must take wait states
       until the cut-off write is done, and return that half unchanged. The
       written register may then hold the old or the new value. Frames near
       each reset may go either way, because ``hresetn`` disables the lanes.
       A final phase with all lanes enabled must deliver every frame.
   * - ``+test=scan``
     - ``test_mode`` is 1 from time 0. In shift every domain runs on
       ``scan_clk``, and the bench brings the design up, writes the
       registers, sends one 200-byte frame on lane 0 and holds
       ``m_axis_tready`` low, all timed on ``scan_clk``. At the capture
       ``scan_en`` falls and
       ``m_axis_tready`` rises. The stream must move exactly twice, on two
       consecutive ``core_clk`` cycles, 17 to 20 cycles after the fall. The
       record must then arrive whole once shift resumes.
   * - ``+test=cut_runs``
     - Runs of two to six one-beat frames, each cut by the next first beat,
       and pairs of a cut frame and a whole frame with a single idle cycle.
       Every frame must arrive. The runs of three to six follow nine idle
       cycles, fewer than the 16 after which the interface chapter
       guarantees them, and are admitted all the same.

The seven runs took 1.2 s together in Verilator with coverage, by their own
time figures in the sign-off run that gave the results below.

Checks seen to fail
-------------------

The bench was built again against changed copies of the RTL, kept outside
the project, with one change aimed at each run. Every run failed on its
change.

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - Change
     - Run
     - First lines of the failure
   * - counter read during a snapshot takes no wait state (``ahb_regs``)
     - ``registers``
     - ``ADMITTED0 read during a snapshot took no wait state``,
       ``ADMITTED0 reads 0 during the snapshot, expected 5``
   * - core side stays in its release state when the rx side flushes
       (``flush_handshake``)
     - ``handshake``
     - ``lanes rejoin after rx reset: STATUS reads 0x0004000e, waiting for
       0x0000000f under 0x00020f0f``
   * - the entry kept for a one-beat frame is not skipped by the next first
       beat (``lane_buffer_rx``)
     - ``cut_frames``
     - the design's own assertion ``release_in_order`` in ``order_stage``
       fails before the bench's checks, then ``queue 0: record length 0 out
       of range``
   * - the lane front of the previous revision, with one register for a
       beat delayed behind a one-beat frame and descriptor writes only in
       idle cycles
     - ``cut_runs``
     - ``one-beat runs: 11 frames still owed after 20001 core cycles``,
       ``one-beat runs: REFUSED0 and DISCARDED0 moved by 9, 0 frames may be
       missing``
   * - table write done without waiting for a free port (``order_lookup``)
     - ``table_traffic``
     - ``0x604 reads 0x07060504, expected 0x07020806``
   * - table access started without waiting for the one in flight
       (``ahb_regs``)
     - ``table_reset``
     - ``TABLE129 reads 0x03020100 right after hresetn, expected
       0x07060504``
   * - clock controller wait of 12 cycles (``clock_control``)
     - ``scan``
     - ``first capture pulse 15 core cycles after scan_en fell, expected 17
       to 20``

Limits
------

* The capture check sees only the core domain, through the stream. Nothing
  at the ports shows the rx controller's two pulses, so they are reached but
  not checked. The ``hclk`` test clock select is not checked on its own.
* Whether ``+test=table_reset`` finds a table access still in flight depends
  on the lookups that happen to be queued at that moment. It did at each of
  the four seeds tried, but a change of the core side's timing can lose the
  point without failing the run.
* The change to ``lane_buffer_rx`` was caught by an assertion in the RTL
  before any check of the bench.
* The failures of ``cut_frames`` and ``cut_runs`` above were seen in the
  simulator with registers starting at 0, the others in Verilator. The entered
  runs pass in both.

Results
-------

.. list-table::
   :header-rows: 1

   * - Benches
     - Lines
     - Branches
   * - top-level testbench alone, with the exclusions below
     - 97.8%
     - 96.9%
   * - all three benches, with the exclusions below
     - 100% (1,605 of 1,605)
     - 100% (731 of 731)

The figures come from the sign-off run of the checks lock, design, bench,
coverage and mutants on the lane front with skipped entries. The count without
exclusions was not taken again.

Extra benches do not count at a release, where the top-level testbench alone
must reach the bar.

Exclusions
----------

An exclusion leaves out a point that no input can reach. Each is entered in
``signoff/surigao_rss.toml`` with its reason.

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Module
     - Text
     - Reason
   * - ``ahb_regs``
     - ``default: begin``
     - The state register is loaded only with the five named codes, from
       reset on, so the other three codes of its three bits never occur.
   * - ``bank_port``
     - ``end else if (drain) begin``
     - ``POSTED_WRITE`` is 0 in the only instance, because ``bank_array`` is
       instantiated with its default. ``posted_valid`` then stays 0 and the
       posted register is never drained.

Points not reached
------------------

With all three benches every counted line and branch was reached.
