Top clock tree by zones, and global routing
===========================================

The top was rebuilt on the current RTL with a new clock distribution (commits ae465f3 to a6bb3e3). Figures are the flow's own at SS for setup and FF for hold, on estimated wires up to the tree and on global routes after it.

Zoned tree
----------

The first tree spread the flops from 524 to 643 ps before routing and from 320 to 742 ps after it (runs/2026-12-23-top-clock-tree.rst). Two causes were found. The builder balanced 183 clock gates as macros, and its upper nets joined buffers in different channels, which the global router took round the tile column. The new tree keeps every clock net inside a strip, a channel or a band. Spines of BUFx12 run down the west and east strips from a root beside each clock port, with a tap for registers, one for clock gates and one for the region's gate in each zone (40 taps in all). The builder makes only the local trees below the taps and the 183 gates. The balance stage (``8_2_balance``) then delays each register tap and each gate until the mean arrival of its registers meets that of the latest group.

.. code-block:: text

   40 taps and 183 clock gates
   clock groups: 207 groups, means 123.1 to 501.7 ps, 151 buffers at 42 gate taps
   clock groups, round 1: means 123.1 to 501.7 ps against 501.7 ps, 270 buffers of 22.0 ps
   clock groups, round 2: means 478.8 to 514.5 ps against 501.7 ps, 69 buffers of 22.0 ps
   clock groups, round 4: means 486.5 to 516.6 ps against 501.7 ps, 12 buffers of 22.0 ps
   clock groups: 517 delay buffers
   tile trunk, round 1: 310.7 ps against a target of 322.5 ps

The latest group is the region's, behind its own gate with 3,106 registers. Its gate's clock pin is reached after 300 ps, 200 ps of it on the west spine, since a BUFx12 stage with 58 um of M5 takes 43 ps at SS. A spine buffer at every second zone saved little, because the longer hops took 75 ps each. The first balance chased the latest group upward (the target rose from 502 to 596 ps and took 1,376 buffers), so the target is now held where the first round finds it and the first round falls a tenth short.

Repair after the tree
---------------------

.. list-table::
   :header-rows: 1

   * - run
     - hold buffers
     - endpoints repaired
     - top cells after repair
   * - target chasing, hold margin 15 ps, HB cells barred
     - 7,987
     - 4,320
     - 42,850
   * - fixed target, hold margin 15 ps, HB1 to HB4 freed for hold
     - 3,955
     - 3,755
     - 37,913
   * - as above, registers fed by input ports 30 ps early
     - 4,110
     - 4,139
     - 38,262
   * - fixed target, hold margin 8 ps (kept)
     - 2,488
     - 2,217
     - 36,536

Most hold repair is at the ``adc_data`` input registers, whose hold time counts from the reference register's early arrival to their own late one. The 5% derates part those by about a tenth of the latency (up to 74 ps at FF). Making those registers 30 ps early cut that to 66 ps but left 272 new misses at the next stage of the input pipeline, so it was taken out. The kept run ended at -23.3 ps of setup and +7.6 ps of hold at FF on estimated wires.

Global routing
--------------

FastRoute routes no wire over the tile column: none of its M7 guides crosses a tile, so every net between the north band and the channels goes round the column. CUGR crosses the tiles on M7 (438 guide boxes) with 9% less wire. On the same database:

.. list-table::
   :header-rows: 1

   * - router
     - total wire
     - setup SS
     - hold FF
   * - FastRoute
     - 434,302 um
     - -428.1 ps
     - -89.9 ps
   * - CUGR
     - 395,251 um
     - -99.2 ps
     - -10.4 ps

Repair can't build its trees from CUGR's routes (RSZ-0074 in repair_design, GRT-0265 in repair_timing), and a second CUGR run in one session overflowed 16,305 nets. The stage therefore repairs on CUGR's routes until a repair stops, and the next stage routes the repaired placement again in a session of its own. On the kept tree that gave -76.8 ps of setup after global routing and -39.3 ps after repair.

The detailed router on CUGR's guides went from 7,792 violations to 625, 409, 70, 50 and 48, and then made no progress for three more passes (46 shorts and 2 end-of-line keep-outs, all on M6). It was stopped after 95 minutes. The guides for detailed routing now come from FastRoute, on which the first routed top came out clean, and the placement stays repaired on CUGR's routes.

Detailed routing and the ECO attempt
------------------------------------

Detailed routing on CUGR's guides now stops after five passes (14 threads, 65 minutes), at 50 markers: 46 shorts and 2 end-of-line keep-outs on M6, and 2 on M3. The M6 markers sit where top wires end on the west edge of a tile (x = 22.464 um), against the tile's obstruction and its M6 supply pins, on 15 nets such as ``tile_cb[187]`` and ``s_axi_bresp[0]``.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 7792.
   [INFO DRT-0199]   Number of violations = 625.
   [INFO DRT-0199]   Number of violations = 409.
   [INFO DRT-0199]   Number of violations = 70.
   [INFO DRT-0199]   Number of violations = 50.
   == routed, extracted
   SS: setup worst -12.9 ps, total -41.5 ps; hold worst -32.4 ps, total -527.0 ps
   FF: setup worst 246.6 ps, total 0.0 ps; hold worst -19.9 ps, total -533.6 ps
   SS: clock arrival at 7543 flops 283.8 to 499.6 ps, mean 456.1 ps

An ECO stage was tried on the routed database: hold repair on extracted wires (61 endpoints, 65 buffers), setup repair (6 endpoints), and the wires of the 15 marked nets removed. Its detailed routing did not keep the existing wires and started over, with 488,784 markers at 60% of its first pass, so it was stopped, and the stage was taken out of the flow. The top goes to fill from the five-pass route, with the misses above. Fifteen pins are over the 320 ps slew limit, by up to 27 ps.

Sign-off
--------

The whole sign-off run on the routed top (``signoff run signoff/tic_top.toml --record``, 12 cores, 24 minutes) ends SIGNOFF FAIL with 21 checks passing. The rtl and record checks fail only on pending rows that no longer had a miss under them, and those rows are gone.

.. list-table::
   :header-rows: 1

   * - check
     - verdict
     - figure or cause
   * - slack
     - open
     - setup -12.9 ps at SS (12 endpoints), hold -29.1 ps at SS, -19.0 ps at TT, -19.9 ps at FF (20 to 38 endpoints), in every mode
   * - clocks
     - open
     - port registers within the window in every mode and corner; 11 of 7,636 clock pins up to 116 ps of slew at TT (limit 60 ps)
   * - electrical
     - open
     - 15 pins over 320 ps by up to 27 ps; 25 AXI inputs without a port buffer
   * - ir
     - open
     - VDD and VDD_CAL pass; VSS 2.56% at the east SRAM's pin
   * - routing, drc, lvs
     - fail
     - the 50 router markers at the tiles' west edges: 20 shorts in the trace, 2 M6 bends in the deck (198 of 990 windows), one short in the GDS
   * - the rest
     - pass
     - equivalence, rtl, bench, gate-level bench, coverage, mutants (one control survivor), crossings, grid, power (144.6 mW), placement, macros, levels, constraints

The project's checks on the same databases:

.. code-block:: text

   PASS instances: 255865 placed, top 36543 cells and 2 macros, 8 tiles of 27415 cells
   PASS ir/VDD: 2.12% at 1.25 times the workload, (tile 0.243% + top 1.450%) x 1.25, at most 3.0%
   PASS ir/VDD_CAL: 2.11% at 1.25 times the workload, (top 1.687%) x 1.25, at most 3.0%
   TARGETS PASS

   mode    corner   setup ps    setup TNS    hold ps     hold TNS boundary setup  boundary hold unannotated
   func    SS          -19.7       -145.4      -29.1       -222.7          152.7           32.1           0
   func    FF          224.4          0.0      -19.9       -262.3          388.9           -2.1           0
   shift   FF          702.5          0.0      -19.9       -262.3         7588.9           -2.1           0

The scan shift simulation passes on all 20 chains of the final netlist. The four-state simulation fails: ``scan_out[18]`` is unknown from cycle 9, because chain 18 ends on a ``$_SDFFCE_`` flop, whose reset waits for its enable. The stitching rule was changed after this run and has not been rebuilt.

Not done
--------

The cause of the 48 shorts on CUGR's guides was not traced inside the router, and no ECO that keeps the routed wires was found.
