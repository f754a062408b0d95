Whole sign-off run on run r7
============================

The layout is run r7 (``make route`` at commit 59d3701: RTL frozen at ca431ec, outline 623.538 by
138.78 um). The run was ``signoff run signoff/surigao_rss.toml -j 8 --record`` from a checkout of
that commit, the whole configuration in all three modes, with nothing left out. It had run
for 3 hours 20 minutes, with up to about 38 GB in use, when this pass closed, and had given no
verdict: the checks below had reported, and ir, clocks, exceptions, constrained, sdc, macros,
routing, goals, faults, levels and the record had not, and the timing audits of the shift and
capture constraints were still running. The layout is not signed off.

The shift constraints (commits 16e91d1 and 194b294, below) and the list of open items changed
after this run; nothing else that the run reads has changed since.

Checks
------

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 100 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 127 s
   PASS  bench        18 of 18 items passed, 194 s
   PASS  structure    7 of 7 items passed, 211 s
   PASS  placement    4 of 4 items passed, 260 s
   PASS  coverage     5 of 5 items passed, 263 s
   PASS  grid         7 of 7 items passed, 361 s
   PASS  equiv        6 of 6 items passed, 615 s
   PASS  rtl          6 of 6 items passed, 2295 s
   PASS  gatesim      24 of 24 items passed, 2697 s
   PASS  crossings    15 of 15 items passed, 2912 s
   PASS  mutants      2 of 2 items passed, 4644 s
   FAIL  drc          3 of 4 items passed, 4698 s
   PASS  lvs          7 of 7 items passed, 4930 s
   PASS  power        6 of 6 items passed, 5993 s
   OPEN  electrical   15 of 19 items passed, 6017 s
   PASS  parasitics   3 of 3 items passed, 6025 s
   PASS  corners      14 of 14 items passed, 6059 s
   FAIL  slack        44 of 55 items passed, 6060 s

Functional mode
---------------

Setup and hold meet at every corner. The worst paths at SS:

.. code-block:: text

   core_clk  m_axis_tready to core/flush.output_stage.skid_count[2]          +23.1 ps
   rx_clk    lanes[2].front.engine.window[93] to ...engine.partial[30]       +127.9 ps
   hclk      haddr[4] to core/registers.hrdata[27]                           +562.2 ps
   hold      SS +32.1 ps, TT +23.2 ps, FF +12.5 ps

Two pins exceed the 320 ps slew limit at SS in every mode: the A1 inputs of the two
controllers' output gates (``_0096_``, ``_0099_``), at 335.6 ps.

Shift and capture
-----------------

.. code-block:: text

   setup/shift/SS   -78.2 ps  scan_en to core_clock_control.scan_enable$_DFF_N_/D (2 endpoints)
   hold/shift/SS    -433.0 ps  ...rx_side.watermark_gray[28]/QN to ...mac_time_sample[29]/SI
                               (45,080 of 90,739 endpoints)
   hold/shift/TT    -318.5 ps  (45,092 endpoints)     hold/shift/FF  -260.2 ps (45,221 endpoints)
   output_hold/shift  -275.3 ps (SS) to m_axis_tdata[266], all 625 outputs
   hold/capture     -10.8 ps (SS), -9.6 ps (TT), -15.4 ps (FF): haddr to core/registers.data_word

* The scan_en samplers now take the port's net directly (10 ps of wire), but the port's budget
  counts from scan_clk's mean arrival at the registers, 770 ps after the pin, while the samplers
  are clocked at the pin: the 4 ns budget then leaves 5 ns - 4.77 ns - 0.3 ns of uncertainty.
* Every shift hold miss shown, and the output hold misses, launch on core_clk or rx_clk and
  capture on scan_clk: the timer clocks reach the domains through the controllers' output gates,
  which case analysis does not close, and their trees start some 470 ps earlier than scan_clk's,
  whose 424 um from the west pin to the controllers has no dedicated route. In shift these clocks
  run only the controllers' timers. Commit 16e91d1 made the three clocks asynchronous in shift;
  the early check then failed ``constrained`` (crossings/shift: no bound on the paths between
  them), so commit 194b294 took that back. Both commits limit the D-pin hold cut to paths from
  registers, after the early check on r7 had failed ``port_hold``: the cut had also taken hold
  from 824 held input ports. A timing run of our own on r7's database (no parasitics) with the
  clocks asynchronous showed scan_in to the first flop of the rx chains missing hold by up to
  124 ps, for the same reason as the samplers: the budget counts from the mean arrival, and the
  rx tree is later.
* In capture, the register port's inputs reach the hclk domain's registers on scan_clk up to
  15 ps early; the flow does not time the capture mode.

Electrical
----------

Besides the two slews, ``port_buffers`` lists 13 ports that meet logic with no buffer between:
scan_en (the samplers on its net) and the scan_in ports, each of which drives its chain's first
flop directly.

DRC and LVS
-----------

The drc check ran the flow's deck on 177 windows; its one failing item is the open-item row for
drc, under which nothing failed any more (``pending/*``). That row came from r5 and is gone from
the list now. LVS passed every item, with the macros taken as their LEF pins.

Constraints check on the constraints as they now stand
------------------------------------------------------

An early run (``--early`` on r7's placed DEF, the check that CI runs) with the constraints of
commit 194b294 passed exceptions (3 of 3), constrained (26 of 26) and sdc (35 of 35).
