Integration notes
=================

Surigao-RSS is placed as one flat hard block, ``surigao_rss``, in a strip between the MAC complex
on its north edge and the DMA engine on its south edge. The adapter carries two copies, one for
each front cage. Ports, records and registers are defined in the interface chapter.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 20 16 12 12 26

   * - Pin
     - Source
     - Frequency
     - Period
     - Edge
     - Used in
   * - ``core_clk``
     - core PLL
     - 1062.5 MHz
     - 941 ps
     - north
     - func, capture
   * - ``rx_clk``
     - MAC complex
     - 805.66 MHz
     - 1241 ps
     - north
     - func, capture
   * - ``hclk``
     - fabric
     - 250 MHz
     - 4 ns
     - west
     - func
   * - ``scan_clk``
     - test controller
     - 100 MHz
     - 10 ns
     - west
     - shift, capture

The three functional clocks are asynchronous to each other, and the block synchronizes all
crossings between them. ``rx_clk`` clocks all four MAC lanes and ``mac_time``, and the MAC complex
must deliver the lanes on that one clock.

Port budgets count from the mean arrival of the clock at the block's registers, not from the clock
pin. The chip must therefore balance the neighbouring logic to that arrival. The block's targets
are an insertion delay of at most 350 ps at SS from each pin through its clock controller, in all
three modes, and a skew of at most 80 ps inside each fast domain. The routed layout of run t6
(commit fc1ae28, rebuilt by the whole run w9) gives, at SS without derates on the flow's
extraction:

.. list-table::
   :header-rows: 1
   :widths: 16 16 17 17 17 17

   * - Mode
     - Clock at pin
     - Domain
     - Mean arrival
     - Insertion (latest)
     - Skew
   * - func
     - ``core_clk``
     - core
     - 320.4 ps
     - 341.7 ps
     - 53.2 ps
   * - func
     - ``rx_clk``
     - rx
     - 361.7 ps
     - 385.4 ps
     - 39.8 ps
   * - func
     - ``hclk``
     - register
     - 372.6 ps
     - 383.0 ps
     - 13.0 ps
   * - shift
     - ``scan_clk``
     - all (core, rx, register)
     - 469.1 ps
     - 523.6 ps
     - 53.2 ps (core), 39.8 ps (rx)
   * - capture
     - ``core_clk``, ``rx_clk``
     - core, rx
     - 318.4 ps, 359.9 ps
     - 339.8 ps, 383.5 ps
     - 53.2 ps, 39.8 ps
   * - capture
     - ``scan_clk``
     - register
     - 395.0 ps
     - 405.7 ps, the two ``scan_en`` samplers included
     - 

Hold is met at every input and register in every mode at SS, TT and FF against the port budgets as
they stand, so the chip's drivers of the block's inputs need no hold delay of their own (sign-off of
the whole run w9: worst +9.7 ps in shift, +12.0 ps in func and +8.4 ps in capture, all at FF).

Skew meets its target in every mode. Insertion meets it in the core domain in func and capture
(341.7 and 339.8 ps) and misses it in the rx domain by 34 to 35 ps there, and in both domains by
130 to 174 ps in shift, where ``scan_clk`` travels some 400 um from its west pin to the test clock
point before the controllers (specification, Floorplan, Clock structure).

The block is one flat level: sign-off times it whole, with no partition views and no separate
flat timing of a hierarchy.

Resets
------

Each domain has an active-low reset pin (``core_rst_n``, ``rx_rst_n``, ``hresetn``). The pin is
synchronized in its domain and the registers of the domain are reset synchronously. The clock must
therefore run while the reset is asserted. A reset takes effect two cycles after the pin falls and
ends two cycles after it rises. The rules for the chip are:

* A reset pulse must last at least two cycles of its clock, with that clock running.
* At power-up the three pins must be low together for at least two cycles of the slowest clock
  (8 ns at ``hclk``), so that the handshakes between the domains start cleared.
* No port accepts a transfer before its domain's reset has ended.
* The DMA engine must be reset with ``core_rst_n``, because a segment cut by that reset ends
  without ``m_axis_tlast``.

A reset of one domain alone leaves the others running. The interface chapter (Resets and lane
enable) gives the full effect of each. What the host must do afterwards is:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Reset alone
     - Host action
   * - ``rx_rst_n``
     - None. The lanes flush and rejoin ordering by themselves. The rx counters restart from 0.
   * - ``core_rst_n``
     - Wait for ``STATUS`` bit 18, then write the indirection table again, because it is refilled
       with the reset pattern. Key, timeout and lane enables are kept, and the core counters restart
       from 0.
   * - ``hresetn``
     - Write the key, ``TIMEOUT`` and ``CONTROL`` again. All lanes are disabled and flushed until
       ``CONTROL`` is written. The table and the counters of the other domains are kept, but the
       counter copies read 0 until the next snapshot.

Register programming
--------------------

The register port is an AHB-Lite slave on ``hclk`` that takes word accesses only. After power-up
the block is brought up in this order:

1. Release the three resets.
2. Read ``STATUS`` until bit 18 (table ready) is 1 and bits 16 and 17 are 0. Table accesses before
   then get an ERROR response.
3. Write ``KEY0`` to ``KEY9`` if the reset key is not wanted. The key must be written while all
   lanes are disabled, because a frame that starts while the new key crosses into the rx domain can
   be hashed with either key.
4. Write ``TABLE0`` to ``TABLE255`` if the reset pattern (entry ``e`` to queue ``e mod 32``) is not
   wanted.
5. Write ``TIMEOUT``. The reset value 0x400 closes a segment about 0.96 us after its first word is
   reserved. The required workloads, minimum IPv4 or IPv6 frames on all four lanes at line rate
   with timestamps up to 16 rx cycles behind arrival, lose no frame with ``TIMEOUT`` from 384 to
   4,096 (0x180 to 0x1000), which includes the reset value. In the testbench's ``lag_line`` run,
   whose lanes each draw from 16 flows, no frame was lost at any of 32 seeds with 384, 512,
   1,024, 2,048 or 4,096 (``make timeout-range`` at commit 7ba74cc, run record of the queue
   rule). Below that range the lane fronts refused frames. With 256 the run lost 10 and 3 of the
   12,000 frames of a phase at 2 of 32 seeds, and with 128 it lost 94 to 159 at 3 of 32 seeds.
   Short timeouts also send segments of a few words, which waste stream beats. With 0 the timeout
   is off and a segment is sent only when full, so the last records of a queue wait until later
   records fill their segment.
6. Write ``CONTROL`` bits 3:0 to enable the lanes. ``STATUS`` bits 3:0 show each lane in ordering
   once its flush handshake is done.

The table and ``TIMEOUT`` can be rewritten while traffic runs. A lookup that meets a table write to
the same word sees the old or the new entry. Records of a flow whose entry changes therefore move
to the new queue at a point that is not defined. To read the counters, write 1 to ``SNAPSHOT``
bit 0, wait until it reads 0, and read the copies.

Test modes
----------

.. list-table::
   :header-rows: 1
   :widths: 12 12 16 60

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - func
     - 0
     - 0
     - ``core_clk``, ``rx_clk`` and ``hclk`` from their pins
   * - shift
     - 1
     - 1
     - all domains on ``scan_clk``
   * - capture
     - 1
     - 0
     - two pulses at functional rate in the core and rx domains, ``hclk`` domain on ``scan_clk``

``test_mode`` is static. It is set before the first shift and held for the whole test, and it
changes only while ``scan_clk`` is stopped and the three functional clocks are low, because it
steers the clock selects. It therefore has no timed budget. ``scan_en`` and the scan inputs and
outputs are timed at 4 ns from the mean arrival of ``scan_clk`` at the registers, some 469 ps after
the pin at SS. The chapter on the clock controllers in test gives the session, the times and the
rules for each change of source.

Scan is full, and each of the eight chains stays in one clock domain. Both ends of each chain are
on the west edge.

.. list-table::
   :header-rows: 1

   * - Chains
     - Domain
   * - 0 to 3
     - core
   * - 4 to 6
     - rx
   * - 7
     - hclk

Each fast domain gets exactly two functional-rate pulses after ``scan_en`` falls, and the
register domain captures on every ``scan_clk`` rising edge while ``scan_en`` is low.

The block does not work in shift: every flop then takes its scan input. The main testbench's
``registers`` run ends with a shift phase that reads registers and sends frames, which only the RTL,
without scan multiplexers, can serve, so that run fails on the routed netlist by its own fault
(verification chapter, Limits). A chip-level bench that reuses it must leave that phase out on a
netlist.

Floorplan and pins
------------------

The block is a strip of 623.538 by 138.78 um, fixed at RTL freeze at 53% utilization. The eight
segment banks sit in the centre on the south edge, with lanes 0 and 1 west of them and lanes 2
and 3 east. The clock controllers sit mid-north under the clock pins, with the test clock point beside them.
The pin order chapter lists every pin with its side, layer and coordinate.

.. list-table::
   :header-rows: 1
   :widths: 10 42 12 36

   * - Edge
     - Pins, in order
     - Clock
     - External delay, max
   * - north
     - ``mac0_*`` to ``mac3_*`` west to east, ``mac_time`` beside the clock pins
     - ``rx_clk``
     - 560 ps in
   * - north
     - ``rx_clk`` and ``core_clk`` in the middle, over the bank cluster
     -
     -
   * - south
     - stream slot ``j`` (``m_axis_tdata`` bits ``128j`` to ``128j+127`` and their
       ``m_axis_tkeep`` bits) under bank channel ``j``, ``j`` from 0 to 3 west to east
     - ``core_clk``
     - 470 ps out
   * - south
     - ``m_axis_tvalid``, ``m_axis_tready``, ``m_axis_tlast``, ``m_axis_tdest`` in the middle
     - ``core_clk``
     - 470 ps out, 380 ps in (``m_axis_tready``)
   * - west
     - AHB-Lite port and ``hclk``
     - ``hclk``
     - 2.2 ns in and out
   * - west
     - ``core_rst_n``, ``rx_rst_n``, ``scan_clk``, ``test_mode``, ``scan_en``, ``scan_in``,
       ``scan_out``, below the AHB-Lite port
     - ``scan_clk``
     - 4 ns in and out (scan pins)

``hresetn`` sits with the AHB-Lite port. Inputs are timed with a BUFx2_ASAP7_75t_R driver and
outputs with a 4 fF load. The minimum external delay is 0 on all ports. The reset pins are
asynchronous and carry no budget.

The chip should keep the stream slots in this order. Each slot is gathered inside its bank
channel, and a crossed slot would add the width of the strip to the output paths.

Power
-----

The block has one supply domain (``VDD``, ``VSS``). At the sustained workload (64-byte IPv4 frames
at line rate on all four lanes, the testbench's ``ipv4_line`` run) it draws 279.5 mW at TT in
functional mode, of which the SRAM macros take 206.2 mW, the clock network 24.9 mW and leakage 3.2
mW (sign-off power check of the whole run w9 on layout t6, without glitch power; the macros' figures
are the libraries' and the specification's 8 mW per bank and 4 mW per 128x64 macro, so they are
estimates). Its supply pins are the M9 straps, 1.6 um wide at 5.2 um per rail. Signals inside the
block use M1 to M7, and M8 and M9 carry the supply. The chip must route no signals across the block
on M8 or M9.

The chip's bumps land on the M9 straps at a pitch of 40 um on each rail, with 16 um pads. The
block's IR-drop analysis takes the strap points under each pad as its sources, and the pads must sit
on that grid. Static drop inside the block is held to 3% per rail, with 8 mW per bank and 4 mW per
128x64 macro. That figure is measured from the pads. The drop in the chip's supply up to the pads
adds to it, and the chip's supply budget must cover both. The sign-off's static analysis in the
whole run w9 on layout t6 gives 1.68% (11.8 mV) on VDD and 1.49% (10.4 mV) on VSS, both at a
buffer of the core_clk tree (``clkbuf_leaf_8__0023_``). The block
therefore takes about half of a 3% budget, and the chip's share up to the pads must be set with
that in mind.

Hand-off views
--------------

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - View
     - Contents
   * - GDS
     - routed layout of ``surigao_rss``, as the flow merges it. The kit's SRAM macros are abstract
       views. They are empty cells in the GDS, and the chip's merge must supply them.
   * - LEF
     - outline, 1,526 signal pins (826 north and 584 south on M5, 116 west on M4), the M9 supply
       straps as supply pins, obstructions on M1 to M8 and on M9 around the straps. M8 is blocked
       because it carries the block's own supply straps.
   * - Liberty
     - timing models at SS and FF, each written in a session of its own with only that corner
       loaded, from the functional constraints without their driving cells
   * - netlist
     - routed Verilog with the scan chains stitched and the SRAM macros as instances, with and
       without supply pins
   * - SPEF
     - extracted parasitics of the routed block at each corner
   * - SDC
     - one constraint file per mode (func, shift, capture). Their port budgets name the block's
       register clock pins, so they serve timing of the block flat with its netlist
   * - pin order
     - the pins of each edge in order (pin order chapter, and a plain file beside the views)

``make handoff`` builds every view into the build folder from the final database, and ``make views``
copies the LEF, the Liberty files and the pin order into ``views/`` and ``doc/``. The committed
views come from layout t6 (commit fc1ae28); the sign-off's rebuilt check holds them equal to the
views just built, and in the whole run w9 (``make signoff`` from an empty build folder) they were
equal. Netlists, GDS, SPEF and databases are not committed. Timing through
the SRAM macros rests on the kit's typical-only views with a 10% derate, so figures in the Liberty
views for paths through a macro are estimates.

Open items for the chip
-----------------------

The block is not signed off. What the chip must allow for:

* Clock insertion at SS exceeds the 350 ps target in the rx domain, 385.4 ps in func and 383.5 ps
  in capture, and in both domains in shift, 480.4 and 523.6 ps from the ``scan_clk`` pin (Clocks,
  above). The core domain meets it in func and capture. The chip balances its neighbours to the
  mean arrivals in the clock table, not to 350 ps.
* Setup at SS is met by 20.1 ps, and hold by 8.4 ps (sign-off of the whole run w9).
* Traffic with long frames: a 1,514-byte frame holds up to 95 of its lane's 128 buffer entries
  until its writer reads them. One lane of 1,277-byte frames at line rate loses nothing, but mixes
  of 1,514-byte and 60-byte frames at line rate on all lanes lose up to 18.1% of their frames in
  the testbench, above the specification's 10.6% at 6 of 32 seeds (verification chapter, Limits).
  The block is lossless for the required workloads of minimum-size frames only, with ``TIMEOUT``
  from 384 to 4,096 (Register programming, above), and at the core clock of 1062.5 MHz with about
  1% of the period to spare (specification, Throughput budget).
* Runs of one-beat frames beyond the interface chapter's bound are refused.
* The Murphi model of the flush handshake leaves two open items, each around a reset of one domain
  during a flush with crossing delays near their bounds: a core reset can clear an rx side that
  still admits, and a restart can end a new handshake early and lose a frame uncounted (model
  checking chapter).
* A netlist simulation of the block must leave out the shift phase of the main testbench's
  ``registers`` run (Test modes, above).
