Top clock tree
==============

The top's tree was built on the stitched database (7,543 flops on ``clk``, 103 on ``axi_clk``, eight tiles and two SRAMs on the clock) with the tile's settings: BUFx12 throughout, sink clusters of 20 within 60 um, and clock wires estimated at M5's resistance. Figures are the flow's own at SS with estimated wires.

Tiles and clock gates on one tree
---------------------------------

With the tiles and SRAMs on the clock, the builder put the tiles and all 183 clock gates on one macro tree, balanced it to the tiles' insertion delay (188 ps at SS in their routed views), and then delayed the register tree to match:

.. code-block:: text

   [INFO CTS-0011]  Clock net "clk" for macros has 191 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 1735 sinks.
   SS: clock arrival at 7543 flops 394.4 to 728.8 ps, mean 588.7 ps
   SS: setup worst -317.1 ps, total -61038.1 ps; hold worst -298.7 ps, total -71483.7 ps

Hold repair stopped at its buffer limit (RSZ-0060, 8,381 buffers). The tiles and the SRAMs now come off the clock before the tree is built. The SRAMs are hung on the leaf of the region's tree nearest their clock pins. The tiles get a trunk of their own (a root buffer beside the clock pin, a branch buffer for each half of the column, and a buffer at each tile's clock pin), delayed at its root by a chain of buffers until the tiles' pins lead the mean register arrival by the tiles' insertion delay.

``axi_clk`` against ``clk``
---------------------------

``axi_clk`` comes in on a port of its own, and its tree of 103 flops arrived at 303 ps against 573 ps for ``clk``. The two clocks are timed as synchronous, so every crossing saw 270 ps of skew. Its root is now delayed in the same way until its mean meets that of ``clk``.

Skew inside the register tree
-----------------------------

Without the tiles, the clock gates still form a macro tree of 183 sinks, and the flops' arrivals spread from 524 to 643 ps at SS (5% to 95%: 536 to 632 ps). Grouped by gate and place, the region's 3,106 flops came at 530 to 553 ps, the master copy's 128 gated bytes at 567 to 634 ps, and the ungated flops in the west strip anywhere from 524 to 643 ps. The lower levels of the tree run as long nets up and down the 20 um strips beside the tile column (one net of 15 loads spans 158 um), since the tiles leave no room for buffers between them.

Three changes to the builder's settings were tried on the same database and left the spread as it was:

.. list-table::
   :header-rows: 1

   * - settings
     - clk arrival, SS: min, 5%, median, 95%, max
   * - as above
     - 524, 536, 559, 632, 643 ps
   * - ``-balance_levels``
     - 524, 536, 559, 632, 643 ps
   * - ``-balance_levels``, BUFx4, BUFx8 and BUFx12
     - 529, 537, 561, 635, 650 ps
   * - ``-distance_between_buffers 40``
     - 521, 533, 559, 617, 639 ps
   * - ``-distance_between_buffers 25``, clusters of 12 within 30 um
     - 590, 607, 632, 696, 732 ps

The settings stay as they were, and the region's gate is delayed by one buffer, which brings its flops from 542 to 568 ps against a mean of 581 ps.

Repair
------

.. code-block:: text

   region clock gate, round 1: 568.2 ps against a target of 583.6 ps
   tile trunk, round 1: 386.6 ps against a target of 393.0 ps
   axi_clk tree, round 1: 572.3 ps against a target of 581.0 ps
   == after the tree
   SS: setup worst -214.2 ps, total -44647.7 ps; hold worst -139.7 ps, total -49743.5 ps
   == after repair
   SS: setup worst 0.5 ps, total 0.0 ps; hold worst 4.8 ps, total 0.0 ps
   FF: setup worst 219.9 ps, total 0.0 ps; hold worst 3.0 ps, total 0.0 ps

Hold repair found 4,087 endpoints and inserted 6,325 buffers, the worst at the ``adc_`` input registers, whose input budget counts from the mean arrival while the west strip's flops are clocked up to 60 ps after it. The buffer limit was raised to 40% of the instances for this. The spread also breaks sign-off's rule that registers on port paths lie within 50 ps of the mean (ASAP7's 5% of the period), which stays open until the tree is rebuilt with its own trunk in each strip.

Routed clock wires
------------------

After global routing the clock arrived much later than its estimate, and skew grew with it:

.. code-block:: text

   == after global route
   SS: setup worst -483.7 ps, total -186024.7 ps; hold worst -243.1 ps, total -21104.9 ps
   FF: setup worst -101.9 ps, total -198.3 ps; hold worst -319.7 ps, total -41287.1 ps
   SS: clock arrival at 7543 flops 390.4 to 811.4 ps, mean 677.6 ps

The 1,220 clock nets were routed with 25,246 um of wire against 14,970 um of half-perimeter. The tree's upper levels join buffers that stand in different channels of the tile column, and the router takes those joins west into the strip and back rather than over the tile on M7, the only vertical layer that the tiles leave free. One net of two pins, from a buffer at (85.0, 179.3) um to one at (91.0, 124.0) um, routed 194 um on M4 and M5 through the west strip, for 61 um of half-perimeter. The whole global route used M7 for 177 guide segments, one of them over the tile column. Removing the top's M7 straps, or the tile's M6 obstruction, in a scratch copy left that count unchanged, so neither is the cause, and the router's reason for leaving M7 over the tiles is not found yet.

Hold repair on the routed parasitics had not finished its first pass after 20 minutes and was stopped. The stage now repairs setup only, and the top was routed with the misses that remain, so that the sign-off run lists them by class. The next tree needs trunks that run in the strips and the channels, where the router can follow them, or a router setting that opens M7 over the tiles.
