Pin order
=========

The ``surigao_rss`` block is 623.538 by 138.78 um and has 1,526 signal pins on its north, south and
west edges. A position is the centre of a pin along its edge, in um from the block's lower left
corner. Consecutive bits of a bus share a row.

``VDD`` is 119 straps on M9, 1.6 um wide and 5.2 um apart, which run south to north across the block
with their centres from x = 4.68 um to 618.28 um. ``VSS`` is 120 straps on M9, 1.6 um wide and 5.2
um apart, which run south to north across the block with their centres from x = 2.08 um to 620.88
um.

This page and ``views/surigao_rss.pins.csv``, which gives each pin a row of its own, are written
from the routed layout by ``make handoff`` (``scripts/pin_order.py``).

North edge
----------

The north edge has 826 pins on M5, listed west to east.

.. list-table::
   :header-rows: 1
   :widths: 12 40 12 10 26

   * - Order
     - Pins
     - Direction
     - Layer
     - Position (um)
   * - 1
     - ``mac0_valid``
     - input
     - M5
     - 82.188
   * - 2
     - ``mac0_first``
     - input
     - M5
     - 82.284
   * - 3 to 130
     - ``mac0_data[0]`` to ``mac0_data[127]``
     - input
     - M5
     - 82.380 to 94.572
   * - 131 to 194
     - ``mac0_side[0]`` to ``mac0_side[63]``
     - input
     - M5
     - 94.668 to 100.716
   * - 195
     - ``mac1_valid``
     - input
     - M5
     - 110.124
   * - 196
     - ``mac1_first``
     - input
     - M5
     - 110.220
   * - 197 to 324
     - ``mac1_data[0]`` to ``mac1_data[127]``
     - input
     - M5
     - 110.316 to 122.508
   * - 325 to 388
     - ``mac1_side[0]`` to ``mac1_side[63]``
     - input
     - M5
     - 122.604 to 128.652
   * - 389 to 436
     - ``mac_time[0]`` to ``mac_time[47]``
     - input
     - M5
     - 303.180 to 307.692
   * - 437
     - ``rx_clk``
     - input
     - M5
     - 310.860
   * - 438
     - ``core_clk``
     - input
     - M5
     - 310.956
   * - 439
     - ``mac2_valid``
     - input
     - M5
     - 471.180
   * - 440
     - ``mac2_first``
     - input
     - M5
     - 471.276
   * - 441 to 568
     - ``mac2_data[0]`` to ``mac2_data[127]``
     - input
     - M5
     - 471.372 to 483.564
   * - 569 to 632
     - ``mac2_side[0]`` to ``mac2_side[63]``
     - input
     - M5
     - 483.660 to 489.708
   * - 633
     - ``mac3_valid``
     - input
     - M5
     - 528.300
   * - 634
     - ``mac3_first``
     - input
     - M5
     - 528.396
   * - 635 to 762
     - ``mac3_data[0]`` to ``mac3_data[127]``
     - input
     - M5
     - 528.492 to 540.684
   * - 763 to 826
     - ``mac3_side[0]`` to ``mac3_side[63]``
     - input
     - M5
     - 540.780 to 546.828

South edge
----------

The south edge has 584 pins on M5, listed west to east.

.. list-table::
   :header-rows: 1
   :widths: 12 40 12 10 26

   * - Order
     - Pins
     - Direction
     - Layer
     - Position (um)
   * - 1 to 128
     - ``m_axis_tdata[0]`` to ``m_axis_tdata[127]``
     - output
     - M5
     - 210.156 to 222.348
   * - 129 to 144
     - ``m_axis_tkeep[0]`` to ``m_axis_tkeep[15]``
     - output
     - M5
     - 222.444 to 223.884
   * - 145 to 272
     - ``m_axis_tdata[128]`` to ``m_axis_tdata[255]``
     - output
     - M5
     - 279.468 to 291.660
   * - 273 to 288
     - ``m_axis_tkeep[16]`` to ``m_axis_tkeep[31]``
     - output
     - M5
     - 291.756 to 293.196
   * - 289
     - ``m_axis_tvalid``
     - output
     - M5
     - 313.068
   * - 290
     - ``m_axis_tready``
     - input
     - M5
     - 313.164
   * - 291
     - ``m_axis_tlast``
     - output
     - M5
     - 313.260
   * - 292 to 296
     - ``m_axis_tdest[0]`` to ``m_axis_tdest[4]``
     - output
     - M5
     - 313.356 to 313.740
   * - 297 to 424
     - ``m_axis_tdata[256]`` to ``m_axis_tdata[383]``
     - output
     - M5
     - 336.012 to 348.204
   * - 425 to 440
     - ``m_axis_tkeep[32]`` to ``m_axis_tkeep[47]``
     - output
     - M5
     - 348.300 to 349.740
   * - 441 to 568
     - ``m_axis_tdata[384]`` to ``m_axis_tdata[511]``
     - output
     - M5
     - 397.356 to 409.548
   * - 569 to 584
     - ``m_axis_tkeep[48]`` to ``m_axis_tkeep[63]``
     - output
     - M5
     - 409.644 to 411.084

West edge
---------

The west edge has 116 pins on M4, listed south to north.

.. list-table::
   :header-rows: 1
   :widths: 12 40 12 10 26

   * - Order
     - Pins
     - Direction
     - Layer
     - Position (um)
   * - 1
     - ``core_rst_n``
     - input
     - M4
     - 17.100
   * - 2
     - ``rx_rst_n``
     - input
     - M4
     - 17.196
   * - 3
     - ``scan_clk``
     - input
     - M4
     - 17.292
   * - 4
     - ``test_mode``
     - input
     - M4
     - 17.388
   * - 5
     - ``scan_en``
     - input
     - M4
     - 17.484
   * - 6 to 13
     - ``scan_in[0]`` to ``scan_in[7]``
     - input
     - M4
     - 17.580 to 18.252
   * - 14 to 21
     - ``scan_out[0]`` to ``scan_out[7]``
     - output
     - M4
     - 18.348 to 19.020
   * - 22
     - ``hclk``
     - input
     - M4
     - 110.220
   * - 23
     - ``hresetn``
     - input
     - M4
     - 110.316
   * - 24
     - ``hsel``
     - input
     - M4
     - 110.412
   * - 25
     - ``hwrite``
     - input
     - M4
     - 110.508
   * - 26
     - ``hready``
     - input
     - M4
     - 110.604
   * - 27
     - ``hreadyout``
     - output
     - M4
     - 110.700
   * - 28
     - ``hresp``
     - output
     - M4
     - 110.796
   * - 29 to 30
     - ``htrans[0]`` to ``htrans[1]``
     - input
     - M4
     - 110.892 to 110.988
   * - 31 to 33
     - ``hsize[0]`` to ``hsize[2]``
     - input
     - M4
     - 111.084 to 111.276
   * - 34 to 36
     - ``hburst[0]`` to ``hburst[2]``
     - input
     - M4
     - 111.372 to 111.564
   * - 37 to 40
     - ``hprot[0]`` to ``hprot[3]``
     - input
     - M4
     - 111.660 to 111.948
   * - 41 to 52
     - ``haddr[0]`` to ``haddr[11]``
     - input
     - M4
     - 112.044 to 113.100
   * - 53 to 84
     - ``hwdata[0]`` to ``hwdata[31]``
     - input
     - M4
     - 113.196 to 116.172
   * - 85 to 116
     - ``hrdata[0]`` to ``hrdata[31]``
     - output
     - M4
     - 116.268 to 119.244
