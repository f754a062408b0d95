Seed sweep of the top-level testbench on the RTL
================================================

The sign-off runs each run of the main testbench at one seed. The seed sets the phases of the four
clocks and the traffic, so a run can pass at its seed and fail at another. ``make seed-sweep``
builds the testbench on the RTL in Verilator and runs ``registers`` and ``truncation`` over seeds 1
to 64 each (``SWEEP_TESTS``, ``SWEEP_SEEDS``; ``scripts/seed_sweep.py``). It fails when any seed
fails, and a missing binary or a log without ``BENCH PASS`` counts as a failure (shown with a
missing binary: exit 2).

Runs
----

A first probe ran all twelve runs over seeds 1 to 32 each on the RTL, with the binary of the bench
check of run w3, at commit 9882240. Ten runs passed at every seed; ``registers`` failed at 4 of 32
and ``truncation`` at 2 of 32. ``make seed-sweep`` at commit 9882240 with the target of this record
then gave, with its own build:

.. code-block:: text

   FAIL  registers seed 2: ERROR 25325.760 ns: lane 3 frame 161: TRUNCATED_FULL where the buffer cannot fill
   FAIL  registers seed 11: ERROR 25611.918 ns: lane 3 frame 161: TRUNCATED_FULL where the buffer cannot fill
   FAIL  registers seed 13: ERROR 23463.341 ns: lane 3 frame 22: TRUNCATED_FULL where the buffer cannot fill
   FAIL  registers seed 24: ERROR 24999.180 ns: lane 1 frame 160: TRUNCATED_FULL where the buffer cannot fill
   FAIL  registers seed 40: ERROR 25463.730 ns: lane 1 frame 160: TRUNCATED_FULL where the buffer cannot fill
   FAIL  registers seed 47: ERROR 23575.192 ns: lane 1 frame 32: TRUNCATED_FULL where the buffer cannot fill
   seed sweep registers: 58 of 64 seeds pass (seeds 1 to 64)
   FAIL  truncation seed 19: ERROR 1817.318 ns: lane 1 frame 5: TRUNCATED_FULL where the buffer cannot fill
   FAIL  truncation seed 27: ERROR 1812.369 ns: lane 1 frame 5: TRUNCATED_FULL where the buffer cannot fill
   seed sweep truncation: 62 of 64 seeds pass (seeds 1 to 64)

The failing seeds are the same with the X start state drawn from another seed (``+verilator+seed``),
so they follow the bench's seed alone. The sign-off's seeds (8 for ``registers``, 11 for
``truncation``) pass.

What fails
----------

Every failure is one frame with ``TRUNCATED_FULL`` in a phase that the bench runs with
``truncation_allowed`` at 0. Each such frame is long and follows long frames:

* ``truncation`` seeds 19 and 27: frame 5 is the 3,000-byte frame that lane 1 receives 200 rx cycles
  after its 1,600-byte frame, while lanes 0, 2 and 3 carry frames of 1,537, 2,100 and 1,536 bytes
  with the same start.
* ``registers`` seeds 2, 11, 24 and 40: frames 160 and 161 are the 1,600-byte frames on lanes 1 and
  3 that follow the run's mixed traffic; seeds 13 and 47: an early frame of the mixed traffic (40
  frames per lane at half load, 4% of them 1,514 bytes).

Where the run reports the status (0x2c against 0x2e), the record is truncated before 1,536 bytes:
``TRUNCATED_FULL`` without ``TRUNCATED_LONG``, so the lane buffer was full while the frame arrived.

One seed traced: ``truncation`` 19
----------------------------------

``tests/cases/release_probe.sv`` binds two printers into the RTL: each lane buffer's free entries
and synchronized read pointer on ``rx_clk``, and each reservation and release of the order stage on
``core_clk``. Compiled beside the RTL and the testbench as ``make seed-sweep`` compiles them, and
run with ``+test=truncation +seed=19`` and, for comparison, ``+seed=1``:

.. code-block:: text

   seed 19                                        seed 1
   466.5 ns  first beats of lanes 0 to 3          468.1 ns
   585.7 ns  lane 1 has stored 96 entries, free 32
   597.8 ns  lane 0 reserved, queue 25, 97 words  598.8 ns  lane 0, queue 8
   688.1 ns  lane 1 reserved, queue 25, 97 words  599.8 ns  lane 1, queue 27
   689.1 ns  lane 2 reserved, queue 22            600.7 ns  lane 2, queue 13
   690.0 ns  lane 3 reserved, queue 16            601.7 ns  lane 3, queue 11
   714.7 ns  lane 1's 3,000-byte frame begins     716.3 ns
   754.4 ns  lane 1 free 0: the frame is truncated
   784.2 ns  lane 1's entries begin to free

The four long frames start together, so they share one timestamp and are released in lane order.
In seed 19 the flows of lanes 0 and 1 hash to the same queue, 25. The queue takes one record at a
time, so lane 1's record waits 90.3 ns, 96 core cycles, for lane 0's 97-word record, and strict
order holds lanes 2 and 3 behind it. Lane 1 still holds 96 entries of its first frame when its
second long frame arrives, and the buffer fills 40 ns later. In seed 1 the four queues differ,
the four records go in four consecutive cycles, and lane 1's buffer has room.

The design does what the specification says: a record keeps its queue busy for about one cycle per
word, strict timestamp order makes a wait on a busy queue stall every lane, and a 1,514-byte frame
holds 95 of its lane's 128 entries until it is released (Throughput budget). The bench's phase
assumes that a long frame 200 rx cycles behind another on the same lane always finds room, which
does not hold when the long frames ahead share a queue.

One more seed traced: ``registers`` 2
-------------------------------------

The same probes, compiled with ``+define+PROBE_END_NS=30000.0``, on ``+test=registers +seed=2``:
lane 3 stores a 1,514-byte frame of the mixed traffic from about 24.60 us, down to 32 free entries
at 24.70 us, and its record is reserved at 24.710 us (queue 15, 96 words). The bench's 1,600-byte
frame follows on lane 3 at once, the buffer reads 0 free from about 24.74 us, and lane 3's entries
begin to free at about 24.83 us, some 130 ns after the first frame ended: the watermark lag, the
reservation and the read-out at one word per core cycle. Two long frames back to back on one lane
need more than the 128 entries unless the first frees its entries within the second's first 32
beats, and the specification's rule that a 1,514-byte frame holds 95 entries until it is released
makes no such promise (Throughput budget). Here too the design follows its specification and the bench expects too
much.

A third seed traced: ``registers`` 13
-------------------------------------

With the same build, on ``+test=registers +seed=13``: lane 0 reserves a 96-word record in queue 7 at
23.063 us, and the next frame in order, lane 1's, also goes to queue 7, so no lane reserves until
23.153 us. Lane 1 then reserves a 96-word record in queue 4 at 23.160 us, and lane 2's next frame
goes to queue 4, so the order stands still again from 23.182 to 23.271 us. Lane 3, which stores a
90-word frame from 23.185 us behind frames that wait in that order, falls from 90 free entries at
23.0 us to 4 at 23.291 us and is full before its frames are reserved from 23.274 us on. Two waits on
a busy queue, each stalling all four lanes for about 90 ns, as the specification says of strict
order (Throughput budget). Seeds 11, 24 and 40 of ``registers`` and 27 of ``truncation`` were not
traced.

Outcome
-------

The runs stay as they are, and ``make seed-sweep`` fails with them. In the three traced seeds
the design follows its specification and the bench's expectation is too strict; the other five are
not traced. The item is the row
``own:bench_seed_sweep`` of ``signoff/pending``; the verification chapter lists it under Limits. It
joins the open item of traffic with 1,514-byte frames at line rate, which the cycle model shows
dropping, and which the requirements' zero-drop workloads do not include.
