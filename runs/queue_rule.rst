One record in flight per queue for every lane
=============================================

After the function repairs (``runs/function_repairs.rst``) a queue held only the lanes that had no
record in flight to it, and a lane's own records could follow each other into a queue while the
first was still being written. The requirements ask for one frame in flight per queue. The
testbench part ``queue_in_flight`` shows the difference at the ports: on the RTL of 1c001f5 a short
frame of the same lane is released behind a 1,264-byte record that waits at its segment boundary
for the host, and ``RELEASED`` moves by 2. Holding the queue against every lane while the
completion was still taken in the cycle after the last word put the next release to a queue two
cycles after that word, and the lag runs then lost frames at line rate.

Commit 6881cfa keeps one busy flag per queue in ``queue_state``, for every lane alike. It is set at
the end of the reservation cycle and cleared at the end of the cycle in which the record's last word
is written into its bank. The ordering stage takes the completion in the cycle that writes the last
word, and a release to that queue decided in that cycle takes effect in the next. A minimum record
released in cycle ``R`` is written in ``R+1`` to ``R+3``, and the next record to its queue is
released in ``R+4``. The same commit clears the rejoin bound (the last released timestamp) in every
cycle in which no lane is in ordering and nothing is released. Before, the bound stayed while any
record was in flight, and lanes that joined after ``mac_time`` was set back discarded every frame
while another lane's record still waited for the host.

The testbench of commit 8af5707 adds the parts ``queue_in_flight`` (in ``truncation``),
``lag_spread`` (in ``ipv4_line``) and ``step_back_waiting`` (in ``lane_enable``), and changes the
rejoin steps of ``core_reset`` and ``lane_enable`` to the new bound (verification chapter, Runs).
Commit 7ba74cc adds ``make timeout-range``.

Runs
----

Every run below is the top-level testbench in Verilator, built as ``make seed-sweep`` builds it,
on commit 7ba74cc (the RTL of 6881cfa). The RTL of 1c001f5 was built the same way from an export of
that commit, with the testbench of 7ba74cc. ``make unit-order`` passes all 14 cases, and ``shared``
releases its four records at cycles 137, 141, 145 and 149, lane 0's two records 4 cycles apart.

``make timeout-range SWEEP_SEEDS=32``, and the same with ``TIMEOUT_RANGE="128 256"``:

.. code-block:: text

   seed sweep lag_line +timeout=384: 32 of 32 seeds pass (seeds 1 to 32)
   seed sweep lag_line +timeout=512: 32 of 32 seeds pass (seeds 1 to 32)
   seed sweep lag_line +timeout=1024: 32 of 32 seeds pass (seeds 1 to 32)
   seed sweep lag_line +timeout=2048: 32 of 32 seeds pass (seeds 1 to 32)
   seed sweep lag_line +timeout=4096: 32 of 32 seeds pass (seeds 1 to 32)
   seed sweep lag_spread: 32 of 32 seeds pass (seeds 1 to 32)

   FAIL  lag_line seed 3: ERROR 30051.659 ns: 60-byte IPv4 frames: 159 frames still owed after 10001 core cycles
   FAIL  lag_line seed 18: ERROR 30042.369 ns: 60-byte IPv4 frames: 102 frames still owed after 10001 core cycles
   FAIL  lag_line seed 25: ERROR 30049.801 ns: 60-byte IPv4 frames: 94 frames still owed after 10001 core cycles
   seed sweep lag_line +timeout=128: 29 of 32 seeds pass (seeds 1 to 32)
   FAIL  lag_line seed 3: ERROR 30051.659 ns: 60-byte IPv4 frames: 10 frames still owed after 10001 core cycles
   FAIL  lag_line seed 18: ERROR 30042.369 ns: 60-byte IPv4 frames: 3 frames still owed after 10001 core cycles
   seed sweep lag_line +timeout=256: 30 of 32 seeds pass (seeds 1 to 32)

The frames owed were refused by the lane fronts in the IPv4 phase (12,000 frames). The core period
margin comes from ``scripts/seed_sweep.py --period`` on ``lag_line`` with ``+timeout=1024`` and on
``lag_spread``. At 0.95 ns both pass at 32 of 32 seeds. At 0.96 ns:

.. code-block:: text

   FAIL  lag_line seed 3: ERROR 30241.849 ns: 60-byte IPv4 frames: 179 frames still owed after 10001 core cycles
   FAIL  lag_line seed 6: ERROR 30240.743 ns: 60-byte IPv4 frames: 13 frames still owed after 10001 core cycles
   FAIL  lag_line seed 8: ERROR 53489.158 ns: 62-byte IPv6 frames: 62 frames still owed after 10001 core cycles
   FAIL  lag_line seed 25: ERROR 30240.084 ns: 60-byte IPv4 frames: 120 frames still owed after 10001 core cycles
   FAIL  lag_line seed 26: ERROR 30237.395 ns: 60-byte IPv4 frames: 66 frames still owed after 10001 core cycles
   seed sweep lag_line +timeout=1024: 27 of 32 seeds pass (seeds 1 to 32)
   FAIL  lag_spread seed 19: ERROR 53036.379 ns: TIMEOUT 128, 60-byte IPv4 frames: 31 frames still owed after 10001 core cycles
   seed sweep lag_spread: 31 of 32 seeds pass (seeds 1 to 32)

``lag_line`` at 0.96 ns without ``+timeout`` (the reset value, also 1,024, but without the register
write that moves the traffic's timing) fails at seed 26 alone, with 165 frames.

The new parts, on the two RTL versions:

.. code-block:: text

   1c001f5  queue in flight, record of lane 0 and a 61-byte frame of lane 0 after 21 rx cycles: RELEASED0 moved by 2 while the record waited
   6881cfa  queue in flight, record of lane 0 and a 67-byte frame of lane 0 after 9 rx cycles: RELEASED0 moved by 1 while the record waited
   1c001f5  step back while waiting: 0 of 30 frames delivered, DISCARDED1 to 3 moved by 10 10 10
   6881cfa  step back while waiting: 30 of 30 frames delivered, DISCARDED1 to 3 moved by 0 0 0
   1c001f5  DISCARDED3 moved by 10 for frames sent after the step back with no lane in ordering

The twelve runs at their sign-off seeds and ``queue_in_flight``, ``step_back_waiting`` and
``lag_spread`` alone at seed 1 pass, also in a build with assertions on (Verilator ``--assert``),
where ``lag_line`` at ``+timeout=384``, ``lag_spread``, ``queue_in_flight`` and
``step_back_waiting`` also pass at seeds 1 to 16. The seed sweep, ``scripts/seed_sweep.py`` over
every name of ``SWEEP_TESTS`` at seeds 1 to 16 as ``make seed-sweep`` runs it, passes every run and
part at every seed except the mixes with 1,514-byte frames, which miss the bound of 10.6%:

.. code-block:: text

   FAIL  truncation seed 7: ERROR 28891.780 ns: 1,514-byte frames on every lane: 11.2% of frames lost, above 10.6%
   FAIL  truncation seed 10: ERROR 28833.336 ns: 1,514-byte frames on every lane: 13.1% of frames lost, above 10.6%
   FAIL  truncation seed 14: ERROR 28820.761 ns: 1,514-byte frames on every lane: 18.1% of frames lost, above 10.6%
   FAIL  long_frames seed 2: ERROR 30461.851 ns: one 1,514-byte frame in three: 13.1% of frames lost, above 10.6%
   FAIL  long_frames seed 15: ERROR 22450.879 ns: 1,514-byte frames on every lane: 10.6% of frames lost, above 10.6%
   FAIL  long_frames seed 16: ERROR 22585.949 ns: 1,514-byte frames on every lane: 15.0% of frames lost, above 10.6%

Over seeds 1 to 64, ``registers`` passes at every seed and ``truncation`` misses the bound at 14
seeds, each time in the mix of 1,514-byte frames on every lane, with losses of 1.9 to 18.1% over
both mixes.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Run
     - RTL of 1c001f5
     - RTL of 6881cfa
   * - ``queue_in_flight`` seed 1 (16 rounds)
     - FAIL: ``RELEASED`` moved by 2 in the 12 rounds with the same lane
     - PASS: moved by 1 in all 16
   * - ``truncation`` seed 11
     - FAIL: 4 errors, all in ``queue_in_flight``
     - PASS
   * - ``step_back_waiting`` seed 1
     - FAIL: 0 of 30 frames delivered, 10 discarded on each of lanes 1 to 3
     - PASS: 30 of 30
   * - ``lane_enable`` seed 12
     - FAIL: 19 errors, the 10 frames of lane 3 after the step back discarded, and all 30 of
       ``step_back_waiting``
     - PASS
   * - ``lag_line``, ``TIMEOUT`` 384 and 1,024, seeds 1 to 32
     - 32 of 32 at each
     - 32 of 32 at each, and at 512, 2,048 and 4,096
   * - ``lag_line``, ``TIMEOUT`` 256, seeds 1 to 32
     - 32 of 32
     - 30 of 32 (3 and 10 frames lost)
   * - ``lag_line``, ``TIMEOUT`` 128, seeds 1 to 32
     - 31 of 32 (26 frames lost)
     - 29 of 32 (94 to 159 frames lost)
   * - ``lag_spread``, seeds 1 to 32
     - 32 of 32
     - 32 of 32
   * - at 0.95 ns, ``lag_line`` (``TIMEOUT`` 1,024) and ``lag_spread``
     - 32 and 29 of 32 (``lag_spread`` lost 17 to 63 frames)
     - 32 and 32 of 32
   * - at 0.96 ns, the same
     - 31 and 3 of 32 (5 frames, and 3 to 138)
     - 27 and 31 of 32 (13 to 179 frames, and 31)

Every loss in the lag runs falls in a phase with 60-byte IPv4 frames except seed 8 at 0.96 ns,
and every ``lag_spread`` loss in its ``TIMEOUT`` 128 phase with IPv4 frames.

A copy of the RTL with the strict rule but the completion taken in the cycle after the last word,
so that the next release to a queue came two cycles after that word, lost up to 648 of the 12,000
frames of a ``lag_line`` phase at ``TIMEOUT`` 1,024, and 32 to 188 frames in the ``TIMEOUT`` 128
phase of ``lag_spread`` at 11 of 12 seeds. ``ipv4_line`` seed 1 and ``ipv6_line`` seed 2 failed on
it. A probe of the release rule over ``lag_line`` (about 24,000 releases in two phases) found the
oldest eligible head waiting on a busy queue in about 16,000 core cycles on that copy and about
10,500 on 6881cfa. On 6881cfa 58% of the records released to an idle writer were complete 3 cycles
after their reservation cycle, and about 46% of all records were released while their writer still
wrote an earlier one, these in flight for about 7.5 cycles on average.

Layout trials
-------------

Two layouts were built from uncommitted copies with ``make route`` at eight threads, before the RTL
was committed. Trial t3 carried the RTL of 6881cfa with the unused ``reserve_lane`` port still on
``queue_state``. The router's last timing round under the functional constraints kept setup
slack of 13.9 ps and hold slack of 13.2 ps, the same as the layout of 6881cfa (t5).

Trial t4 added a launch to the same RTL: an idle writer loaded the front's header and first data
word into its output words every cycle, and a copy of the release register beside the writer
asked the banks for them in the release cycle, so a minimum record was written one cycle earlier.
In the testbench it lost nothing in ``lag_line`` up to a core period of 1.0 ns, against 0.95 ns
without it, but its layout did not close:

.. code-block:: text

   [INFO LPN-0116] The worst path runs from core/order.rule_release[0]$_DFF_P_/CLK to
     core/order.release_lane[0]$_DFF_P_/D, with slack -211.299.      (after placement)
   [INFO RCX-0910] Routed: setup slack -100.706, total -9326.749, hold slack 10.030

The release rule's output now also drove the copies beside the four writers, which slowed the
rule to its own register (-99.8 ps at ``release_lane[1]``), and the launch gate in front of the
bank requests lengthened the path through the bank grant to the macro data pins (-84.2 ps at
``wd_in[66]`` of bank 0). Both paths had about 14 ps of slack without the launch, so the launch
was dropped.

Not run or not reproduced
-------------------------

* The losses with spread flows that ``lag_spread`` was written for were not reproduced on the RTL
  of 1c001f5, which passes it at seeds 1 to 32 at 0.941 ns and loses frames in it only at longer
  core periods.
* The copy without the completion in its own cycle and the probe are not in the repository, and
  their figures were not repeated for this record.
* With ``TIMEOUT`` 256 the new RTL loses frames at 2 of 32 seeds where the RTL of 1c001f5 loses
  none, and at 0.96 ns it fails ``lag_line`` at more seeds. The cause was not traced.
* The layout of 6881cfa and its whole sign-off are recorded in the table of runs and the run
  record of the whole sign-off.
* The Murphi models and the cycle model were not run, and the simulator of the sign-off did not
  run the testbench for this record.
