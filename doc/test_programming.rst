Clock controllers in test
=========================

The block has three clock domains, and each takes its clock through a test structure in the top
level, ``surigao_rss``. The core and rx domains are driven by a clock controller each
(``core_clock_control`` on ``core_clk``, ``rx_clock_control`` on ``rx_clk``). The hclk domain is
driven by a test clock select (``register_clock_select``). With ``test_mode`` at 0 all three pass
their functional clock pins. With ``test_mode`` at 1, ``scan_clk`` shifts every domain while
``scan_en`` is high. When ``scan_en`` falls, each controller gives its domain two pulses of its own
functional clock, a launch and a capture, and the hclk domain keeps taking ``scan_clk``.

.. list-table:: Domain clocks by mode
   :header-rows: 1
   :widths: 16 20 24 40

   * - Domain
     - func
     - shift
     - capture
   * - core
     - ``core_clk``
     - ``scan_clk``
     - two ``core_clk`` pulses
   * - rx
     - ``rx_clk``
     - ``scan_clk``
     - two ``rx_clk`` pulses
   * - hclk
     - ``hclk``
     - ``scan_clk``
     - ``scan_clk``, every rising edge while ``scan_en`` is low

Each domain clock is the output of a select, with these functions:

* core and rx domains: ``test_mode ? (capture_pulses | scan_pulses) : functional_clk``
* hclk domain: ``test_mode ? scan_clk : hclk``

Everything in this chapter follows from these functions and from the controllers' registers and
clock gates. The cells that build the selects do not change it.

Clock controller
----------------

A controller contains two clock gates, one on each of its sources, and the registers that open
them. Each gate is a latch and an AND, and its latch takes the enable only while the gate's clock
is low. An enable that changes while that clock is high therefore acts from the next rising edge
on, and the pulse in progress is completed.

.. list-table::
   :header-rows: 1
   :widths: 26 18 56

   * - Part
     - Clock
     - Function
   * - ``scan_en`` synchronizer
     - functional
     - two stages, whose output shows ``scan_en`` to the timer
   * - timer (state, 4-bit count, pulse enable)
     - functional
     - cleared while ``test_mode`` is 0 and held at the start of its wait while the synchronizer
       shows ``scan_en`` high. After the synchronizer shows it low, the timer counts 16 cycles and
       then sets the pulse enable for two cycles.
   * - scan enable flop
     - ``scan_clk``, falling edge
     - samples ``scan_en``
   * - capture gate
     - functional
     - enable is the pulse enable and not ``scan_en``
   * - scan gate
     - ``scan_clk``
     - enable is the scan enable flop and ``scan_en``
   * - output select
     - none
     - the select given above, steered by ``test_mode``

None of these registers is on a scan chain, and none has a reset.

Shift
~~~~~

While ``scan_en`` is high the capture gate is shut by the ``scan_en`` term of its enable, and the
scan gate passes every rising edge of ``scan_clk`` once the scan enable flop has sampled ``scan_en``
high. The first rising edge of ``scan_clk`` after ``scan_en`` rises reaches the core and rx domains
only if a falling edge of ``scan_clk`` has found ``scan_en`` high before it. That is the case when
``scan_en`` rises in the high phase of ``scan_clk``, as the shift constraints require. The timer
waits with its count at 0 and its pulse enable clear.

Capture
~~~~~~~

When ``scan_en`` falls, the ``scan_en`` term shuts the scan gate at once, and the timer sees the
fall through its synchronizer. Rising edges of the functional clock, counted from the fall of
``scan_en``, then do the following.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Functional edge
     - Event
   * - 1 and 2
     - the two synchronizer stages take the fall
   * - 3 to 18
     - the timer counts 16 cycles, and edge 18 sets the pulse enable
   * - 19
     - launch pulse, passed by the capture gate
   * - 20
     - capture pulse, and the pulse enable clears
   * - 21 and later
     - no pulse, until ``scan_en`` has risen and fallen again

When the first stage misses the fall, because it came too close to edge 1, every event moves one
edge later. The launch and capture pulses are two consecutive whole pulses of the pin, one period
of its clock apart.

The wait lets ``scan_en`` settle at every scan flop before the launch. The shift constraints time
``scan_en`` to reach every scan enable within one ``scan_clk`` period of the edge that launches its
change, and 18 cycles of the faster functional clock take longer than that period.

The core and rx pairs are independent. Each follows its own clock, so their times relative to each
other and to ``scan_clk`` differ from one capture to the next.

hclk domain
~~~~~~~~~~~

The test clock select passes ``scan_clk`` whenever ``test_mode`` is 1, whatever ``scan_en`` is. The
hclk domain therefore shifts with the other domains and captures at every rising edge of
``scan_clk`` while ``scan_en`` is low, at the ``scan_clk`` period. It has no at-speed pair, and
``hclk`` itself is not used in the test modes.

Test session
------------

A test session runs in this order, with ``core_clk`` and ``rx_clk`` running throughout. The times
and periods are given in the table that follows.

1. In functional mode, with ``scan_clk`` running, raise ``scan_en``. The scan enable flops take it
   at the next falling edge of ``scan_clk``.
2. Stop ``scan_clk`` low. When ``core_clk``, ``rx_clk`` and ``hclk`` are all low, raise
   ``test_mode``. ``hclk`` can then be held low for the rest of the session.
3. Restart ``scan_clk`` and load the chains. Every rising edge now reaches every domain.
4. After the last load edge, drive ``scan_en`` low within the input window. ``core_clk`` and
   ``rx_clk`` must run at their functional periods from the fall until their capture pulses.
5. Hold ``scan_en`` low for at least the low time. Every ``scan_clk`` rising edge in that time is a
   capture of the hclk domain, and ``scan_clk`` can be stopped low after the first one. Since the
   rise of ``scan_en`` in step 6 must follow a rising edge, that edge is a second capture of the
   hclk domain, so every pattern has at least two hclk captures.
6. Drive ``scan_en`` high within the input window after a ``scan_clk`` rising edge, and unload the
   chains while the next pattern loads. Steps 4 to 6 repeat for every pattern.
7. To leave, stop ``scan_clk`` low and lower ``test_mode`` while every clock is low, as in step 2.
   Then lower ``scan_en`` and reset the block as at power-up.

If ``scan_en`` cannot be high before ``test_mode`` rises, the session instead starts with one
``scan_clk`` pulse with ``scan_en`` high before the first load. The core and rx chains may miss
that pulse, and a full load overwrites whatever it shifted.

.. list-table:: Times and periods
   :header-rows: 1
   :widths: 44 22 34

   * - Item
     - Value
     - Derived from
   * - ``scan_clk`` period and high phase
     - 10 ns, 5 ns high
     - clock of the shift and capture constraints
   * - input window, in which ``scan_en`` and ``scan_in`` change after the mean arrival of a
       ``scan_clk`` rising edge at the registers
     - 0 to 4 ns
     - input budget of the shift constraints
   * - mean arrival of ``scan_clk`` at the registers, after the pin
     - 469 ps at SS
     - own clock measurement of layout t6; the window at the pins is therefore 0.47 to 4.47 ns at
       SS, and starts earlier at faster corners, which were not measured
   * - synchronizer
     - 2 functional cycles
     - ``sync_cell``, two stages
   * - wait before the launch pulse
     - 16 functional cycles
     - ``WAIT_CYCLES`` of ``clock_control``
   * - launch and capture pulses
     - functional edges 19 and 20 after the fall (20 and 21 when the first stage misses)
     - the timer
   * - launch-to-capture interval
     - one functional period
     - consecutive pulses of the pin
   * - ``scan_en`` high before each fall
     - 3 functional cycles
     - two stages, then one edge to rearm the timer
   * - ``scan_en`` low time
     - 4 ``scan_clk`` periods (40 ns) between the edge that launches the fall and the edge that
       launches the rise
     - the rx pair, below

The low time covers the slower domain. ``scan_en`` reaches both synchronizers within one
``scan_clk`` period of its launching edge, and the rx capture pulse comes at most 21 rx cycles
(26.1 ns) after that and lasts half a cycle. Both pairs are therefore over within 37 ns of the
launching edge.

Source changes
--------------

A domain clock changes source at each change of ``test_mode`` and of ``scan_en``. These rules keep
every pulse whole and add none.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Change
     - Rule
     - Reason
   * - ``test_mode``
     - static through the session. It changes only with ``scan_clk`` stopped low and ``core_clk``,
       ``rx_clk`` and ``hclk`` low.
     - The output selects switch between two running clocks with no gate. A change while either
       input is high cuts a pulse or makes one: lowering ``test_mode`` while ``core_clk`` is high
       takes the AO222's scan term off before the inverter puts the functional term on, and the
       domain sees a pulse some 10 ps wide. For the same reason ``test_mode`` has no timed budget
       at ``scan_clk``: every mode holds it by case analysis, and this rule takes the place of the
       4 ns that the scan enable and mode pins are given.
   * - ``scan_en`` rising
     - in the high phase of ``scan_clk``, within the input window, and not before the low time has
       passed
     - A rise in the low phase leaves the scan enable flop at 0 for the next rising edge, which then
       reaches the hclk domain and misses the core and rx domains, so the chains lose step. A rise
       during a pair drops the capture pulse.
   * - ``scan_en`` falling
     - within the input window after a ``scan_clk`` rising edge
     - The scan gate's latch holds its enable through the high phase, so the last shift pulse is
       completed. The wait counts from the settled fall.
   * - functional clocks
     - running while ``scan_en`` is high, and at their functional periods with no glitch from the
       fall of ``scan_en`` until the capture pulse
     - The timer rearms only on its own clock, and the pair is made of the pin's own pulses.

The two gates of a controller are never open together. The scan gate shuts as ``scan_en`` falls,
and the capture gate passes no pulse before edge 19. When ``scan_en`` rises, the capture gate shuts
at once, and the scan gate opens only after the next falling edge of ``scan_clk``.

Resets
------

The reset synchronizers of the three domains are scan flops. In shift and capture each domain's
reset is therefore the value that the pattern loads into its second stage. The reset pins reach
only the first stages, and are held constant through each pattern like the other functional
inputs.

A session leaves every domain, and the handshakes between the domains, in a state made by the last
pattern. After ``test_mode`` has fallen, the three reset pins must be low together as the interface
chapter (Resets and lane enable) requires at power-up, with the functional clocks running, before
the block is used. Outside a session ``scan_en`` and ``scan_clk`` are held low, as the functional
constraints assume.

Timing in the test modes
------------------------

The shift and capture constraints take ``test_mode`` at 1 and ``hclk`` at 0, and ``scan_en`` at 0
in capture. ``scan_clk`` has the period of Times and periods in both modes. Every budget counts
from the mean arrival of its clock at the block's registers.

.. list-table:: Clocks
   :header-rows: 1
   :widths: 20 30 50

   * - Clock
     - shift
     - capture
   * - ``scan_clk``
     - every domain
     - the hclk domain
   * - ``core_clk``
     - 10 ns, the controller's timer only
     - 941 ps
   * - ``rx_clk``
     - 10 ns, the controller's timer only
     - 1241 ps

The timers' paths are timed at the functional periods in capture, and they are the same paths in
shift, so ``core_clk`` and ``rx_clk`` can also run at those periods through the shift.

.. list-table:: Port budgets
   :header-rows: 1
   :widths: 36 30 34

   * - Ports
     - shift
     - capture
   * - ``scan_en``, ``scan_in``
     - the input window, on ``scan_clk``
     - held at 0
   * - ``scan_out``
     - 4 ns out, on ``scan_clk``
     - 470 ps out, on the chain's domain clock (``scan_clk`` for chain 7)
   * - functional inputs
     - held, 560 ps in, on ``scan_clk``
     - MAC lanes and ``mac_time`` 560 ps in on ``rx_clk``, ``m_axis_tready`` 380 ps in on
       ``core_clk``, register port 2.2 ns in on ``scan_clk``
   * - functional outputs
     - held, 470 ps out, on ``scan_clk``
     - record stream 470 ps out on ``core_clk``, register port 2.2 ns out on ``scan_clk``
   * - reset pins
     - one core period to the first stage, no hold check
     - the same

In shift, hold is not checked from a register into a scan flop's functional input, because every
scan flop loads its scan input while ``scan_en`` is high. The chain trace on the netlist shows that
every scan enable follows ``scan_en``.

ATPG setup
----------

The eight chains shift on ``scan_clk``, each within one domain. The flop counts are those of the
routed netlist of run a5 (commit 5bf2430), after the lane front change of commit ded46d4.

.. list-table::
   :header-rows: 1
   :widths: 12 10 26 52

   * - Chains
     - Domain
     - Flops per chain
     - Capture clock
   * - 0 to 3
     - core
     - 7,152, 7,152, 7,152, 7,146
     - launch and capture pulse of ``core_clk``
   * - 4 to 6
     - rx
     - 4,052, 4,052, 4,051
     - launch and capture pulse of ``rx_clk``
   * - 7
     - hclk
     - 1,175
     - ``scan_clk``, one capture for each rising edge while ``scan_en`` is low

The longest chain sets the load at 7,152 ``scan_clk`` periods (71.5 us).

The patterns are launch-on-capture in the core and rx domains. The controllers and the test clock
select keep no state from one pattern to the next, so each fast domain's capture clock is modelled
as its pulse pair and not through the controller's logic. A capture runs in both fast domains at
once, with no choice of one alone. The hclk domain is tested at the ``scan_clk`` period only, and
a pattern that leaves ``scan_clk`` running through the low time must model every capture that it
makes there.

The three capture clocks have no fixed relation. Every path between domains ends on a synchronizer's
first stage or on a register that loads held data only after a synchronizer has shown its request
(specification, Clocks, resets and modes), and such a capture has no defined outcome. ATPG
therefore takes the three as asynchronous clocks and masks every capture of data launched in
another domain. ``test_mode`` is 1 and ``hclk`` low in every procedure, ``scan_en`` is 1 in load
and unload and 0 in capture, and ``scan_in`` is 0 in capture.

Verification
------------

The clock controller testbench (``tests/clock_control``, ``clock_control_tb``) drives both
controllers and the test clock select, at RTL or in the netlist, with all four sources running
from random phases. Before every capture the bench moves each source to a new phase by a random
extra low time, so the fall of ``scan_en`` meets each functional clock at any point of its period.

.. list-table:: What the bench drives
   :header-rows: 1
   :widths: 34 66

   * - Input
     - Drive
   * - ``scan_en``
     - raised in functional mode, then changed 0.05 to 3.95 ns after a ``scan_clk`` rising edge
   * - ``test_mode``
     - changed only with ``scan_clk`` stopped low and ``core_clk``, ``rx_clk`` and ``hclk`` low
   * - capture window
     - 4 to 8 ``scan_clk`` periods between the edges that launch the fall and the rise, and in one
       window out of four ``scan_clk`` also stopped low for 5 to 40 ns
   * - shift between captures
     - 4 to 7 ``scan_clk`` edges

A monitor on each domain clock fails a run on any of these:

* a capture window with other than two pulses in the core or rx domain
* a launch less than one ``scan_clk`` period after ``scan_en`` fell
* a capture pulse not one functional period (within 2 ps) after its launch
* an edge that is not from the source of the mode (functional clock in func, ``scan_clk`` in
  shift, functional clock in a capture window)
* a high time shorter than half the period of its source, or a low time shorter than half the
  functional period
* a ``scan_clk`` edge in shift, or a functional edge in func, that does not reach the domain

It also gives the functional edge and the delay after the fall of ``scan_en`` of every launch.
The netlist run puts a DUT made around the whole netlist in place of the RTL, with the core held in
reset and each domain clock tapped where the controller drives it.

.. list-table:: Results
   :header-rows: 1
   :widths: 26 20 12 14 28

   * - Run
     - Captures
     - Errors
     - Launch edge
     - Launch after the fall of ``scan_en``
   * - ``make sim-clock-control`` (RTL, seeds 1 to 4), commit 56dd813
     - 1,200 per fast domain
     - 0
     - 19 in every capture
     - core 16.957 to 17.896 ns, rx 22.357 to 23.597 ns
   * - ``make sim-clock-control-netlist`` (placed netlist of commit d8b77ad, seeds 1 to 3), commit
       56dd813, before the selects became kit cells
     - 60 per fast domain
     - 0
     - 19 in every capture
     - core 16.930 to 17.830 ns, rx 22.340 to 23.550 ns
   * - the same bench in ``make own-checks`` (routed netlist of run a5, commit 5bf2430, with the
       AO222 selects; seeds 1 to 3)
     - 60 per fast domain
     - 0
     - 19 in every capture
     - core 16.930 to 17.830 ns, rx 22.340 to 23.550 ns

Every run ended ``BENCH PASS``, and every shift edge and functional edge reached its domain. The
simulator rounds the bench's half periods to its time precision, so its clocks ran at 942 and
1242 ps in the RTL run and at 940 and 1240 ps in the netlist run, where the cell models set a
precision of 10 ps. ``make test-clock-control-netlist`` ties the enable of the core controller's
capture gate to 1 in a copy of the same netlist, and its run (commit 56dd813) failed with errors in
the core domain, as required.

These cases are not simulated. The netlist runs with zero delay, so gate timing and the
synchronizer's missed first stage are not exercised, and every launch came on edge 19. The bench
changes ``scan_en`` only inside its input window and ``test_mode`` only with every clock low, so
the other cases in Source changes follow from the RTL alone. The functional clocks keep their
periods through the session. The reset pins are low throughout the netlist run, and the RTL run
has none.
