Function and flow repairs after release 1.0
===========================================

Seven faults were found at the block's ports and in the flow after release 1.0. Each is mended in
the RTL, the constraints or the Makefile, and each RTL change has a testbench run that failed
before it and passes after it. The changes were laid out once, as run t2, and then signed off
whole (run record of the whole sign-off after the repairs).

Changes
-------

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Fault
     - Cause
     - Change
   * - Long frames truncate the next long frame of their lane
     - A released frame kept all its lane buffer entries until ``frame_done``, after its last
       read, and the read pointer then crossed one entry per core cycle.
     - The core side follows each writer read and frees entries in pairs as they are read
       (``lane_buffer_core``). Three assertions guard the moves.
   * - Frames refused at line rate when the timestamp lag varies
     - Frames of one lane with equal timestamps are released back to back, their records queue in
       the lane's one writer, and with one record in flight per queue every wait on such a queue
       stalls all four lanes.
     - A queue holds only the lanes that have no record in flight to it (``queue_state``,
       ``order_stage``). Records of one lane still follow each other in release order.
   * - Every frame discarded after ``mac_time`` is set back
     - The rejoin bound was cleared only by a core reset.
     - The bound is cleared while no lane is in ordering and no record is in flight
       (``order_stage``).
   * - ``ADMITTED`` rises for a frame that is neither released nor discarded
     - The lane front counted a first beat that the lane buffer dropped as ``rx_accept`` fell.
     - Counter events are taken one rx cycle after the decision, under that cycle's enable
       (``lane_front``).
   * - Cut IPv6 frames, and IPv4 frames behind them, get hash 0
     - At 64 tuple bits a cycle an IPv6 tuple took 5 hash cycles against a frame every 4.
     - ``HASH_SLICE_BITS`` is 72.
   * - ``STATUS`` bits 3:0 cross from a decode of the flush state
     - Two state bits change together on one step, so the decode can glitch into the
       synchronizer.
     - A core-domain register (``core_run_status``) feeds the synchronizer; the crossing waiver
       for the decode is removed.
   * - ``make signoff`` passes whatever the verdict
     - The target ignored the hand-off build's status and took the status of an ``echo``.
     - Every step still runs, and the target fails if any failed.

Testbench runs
--------------

The five new runs of the main testbench (verification chapter, Runs) were run in Verilator on
the RTL of cdb82c9 and after each change. Seeds 1 to 8 gave the same verdicts as the seeds listed.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Run
     - RTL of cdb82c9
     - Repaired RTL (cdbcf1a)
   * - ``long_frames`` seed 13
     - FAIL: one lane 60 of 120 frames truncated, four lanes of 1,514-byte frames 50.0% lost,
       one-in-three mix 20.8%
     - PASS: none of 120 lost, mixes 6.2% and 6.2%; at seeds 1, 3 and 4 the mixes lose 5.0 to
       8.1% and 5.4 to 9.0%, and seed 2 fails (Seed sweep)
   * - ``lag_line`` seed 14
     - FAIL: 375 of 12,000 IPv4 frames refused
     - PASS: none of 12,000 lost in either phase, seeds 1 to 8
   * - ``time_step_back`` seed 15
     - FAIL: all 160 frames discarded
     - PASS: 160 of 160 arrive
   * - ``disable_count`` seed 16
     - FAIL: 11 of 40 disables with ``ADMITTED`` unequal to ``RELEASED`` plus ``DISCARDED``
     - PASS: 40 of 40 equal
   * - ``cut_hash`` seed 17
     - FAIL: 19 of 81 records on one lane and 77 of 324 on four lanes with the wrong hash
     - PASS

The twelve earlier runs pass before and after, also in a build with the RTL's assertions enabled.
The ``lane_enable`` run's rejoin-discard phase now holds a record of lane 1 in flight behind a host
that is not ready, because the bound is cleared once nothing is in flight; a copy of the ordering
stage that cleared the bound with a record in flight failed it (20 errors). The unit testbenches
gained a phase each: the lane buffer checks that no rx write lands on an entry still to be read
(and catches a mutant that frees a pair early), the lane front drops the enable at a first beat, a
refusal and a truncation (11 errors on the earlier lane front), and the ordering unit bench runs
three lanes on one queue (the second record of a lane came 5 cycles after the first instead of 2).
``make unit-order``, ``make unit-lane_buffer`` and ``make unit-lane_front`` pass.

The change to the queue hold was weighed against a variant that also let another lane's record
join a busy queue when it ends inside its segment. That variant kept every lane buffer at least 78
entries free, against 16, but writes words of a queue out of their reserved order, which the
requirements' rule of one frame in flight per queue is there to prevent, so it was not taken. The
change taken still departs from that rule for records of one lane, which is listed as an open item.

Seed sweep
----------

The sign-off allows twelve runs, so the five new runs are parts of four earlier ones (verification
chapter, Runs), each after a new power-on reset; the bench now clears its truncation flag at that
reset, so a part starts as it does alone. Each composed run fails on the RTL of cdb82c9 at its
sign-off seed (``ipv6_line`` 17 errors, ``hash`` 276, ``truncation`` 63, ``lane_enable`` 26), and
passes on the repaired RTL.

``make seed-sweep`` (every run and part at seeds 1 to 16, Verilator) on the repaired RTL: all pass
but the two mixes with 1,514-byte frames, which lose more than the bound of 10.6% at 7 of 32 seeds
(``truncation`` seeds 2, 4, 5 and 10, ``long_frames`` seeds 2, 15 and 16, 10.6 to 15.0% of 160 or
480 frames). The mixes are short, and the cause, sample spread or a longer wait in strict order,
was not traced. ``registers`` and ``truncation`` at seeds 1 to 64 passed before the runs were
composed, where 8 of 128 seeds failed on the RTL of cdb82c9.

Timeout sweep
-------------

``ipv4_line`` and ``ipv6_line`` with ``+frames=3000`` and ``lag_line``, with ``+timeout=N``, on
cdbcf1a:

.. list-table::
   :header-rows: 1

   * - ``TIMEOUT``
     - Seeds
     - Result
   * - 8 to 64
     - 1
     - frames refused in every run (IPv4 1,401 at 8 down to 310 at 64 of 12,000)
   * - 68 to 92
     - 1, 5
     - frames refused in some runs
   * - 96, 104, 112
     - 1 to 6
     - 3, 2 and 1 of 18 runs refuse frames
   * - 128, 256, 1024, 4096
     - 1 to 6
     - all 18 runs pass at each value
   * - 0
     - 1 to 6
     - nothing refused, but the last records wait in segments that never fill

Equivalence and layout
----------------------

``make equivalence`` on the synthesized netlist of cdbcf1a: core and top equal to the RTL, and the
placed netlist equal to the synthesized one (each EQUIVALENT, exit 0). Run t2 is ``make route`` at
eight threads on the same RTL, from an empty build folder:

.. code-block:: text

   design area 45507 um^2, 54% utilization
   PASS  electrical   19 of 19 items passed
   PASS  slack        54 of 54 items passed
   figures: period_ns=0.941 setup_slack_ns=0.011268 hold_slack_ns=0.007287

.. list-table::
   :header-rows: 1

   * - Layout
     - RTL
     - Setup slack
     - Hold slack
   * - a8 (release 1.0)
     - cb47cc3
     - +44.2 ps
     - +3.3 ps
   * - t1 (hash, status, rejoin and count changes only)
     - uncommitted
     - +18.1 ps
     - +9.6 ps
   * - t2
     - cdbcf1a
     - +11.3 ps
     - +7.3 ps

Not run
-------

* The crossings check was not run on the RTL of cdb82c9 with the narrowed waiver, so it was not
  seen to fail on the decode.
* The Murphi models were not changed and still check one record in flight per queue.
* The cycle model was not changed to the new queue hold.
* The simulator (Poppy) ran the five new runs on cdb82c9 only; the repaired RTL ran in Verilator.
* ``make unit-lane_buffer`` judges each run by the last line of its log, so a failed assertion
  alone does not fail the target. The logs of this run hold no assertion message.
