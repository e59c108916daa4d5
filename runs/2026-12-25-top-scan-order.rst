Top: scan order after the tree, and port buffers on the tiles' scan outputs
==========================================================================

The top was rebuilt from detailed placement (6_dpl) on the RTL, synthesis and global placement of b5ab005, with two flow changes: port buffers on the outputs that a tile drives, and the top's scan chains ordered again after the clock tree. The tile is unchanged (22d406c). The flow ran at 12 threads. Figures are the flow's own at SS for setup and FF for hold unless sign-off is named; sign-off figures are in runs/signoff.csv.

Port buffers on the tiles' scan outputs
---------------------------------------

The last sign-off of the top (b5ab005) failed electrical on one item:

.. code-block:: text

   OPEN  electrical   fail port_buffers: 5 ports meet logic with no buffer or pad between: scan_out[0] to scan_out[4]

Chains 0 to 15 run inside the tiles, and their ``scan_out`` pins drive the top's ports. Detailed placement buffered only the inputs (buffer_ports -inputs), and repair had put buffers on the longer nets of the other eleven. buffer_ports -outputs would buffer every output, about 430, where the rest are driven by the top's own cells. Detailed placement now puts a BUFx2 beside each output port that a tile pin drives; the log reads ``5 output ports driven by a tile pin buffered``. In this run's sign-off, electrical passes every item of its own and fails only on the pending row that had nothing left under it:

.. code-block:: text

   FAIL  electrical   19 of 20 items passed, 838 s
           fail pending/*: nothing fails under the pending row tic_top:electrical: remove the row

The row was removed after the run.

Hold buffers on shift links
---------------------------

``make targets`` failed the instance count at b5ab005: 256,735 placed instances against at most 256,300. The top's own cells grew from 32,606 synthesized to 37,413 placed, and hold buffers (HB4) were 2,496 of the growth. Counting cells stage by stage on that build:

.. code-block:: text

   stage          cells   BUF    HB4
   5_gpl          32,425  1,923      0
   6_dpl          32,829  2,327      0   (369 input port buffers)
   7_scan         33,087  2,584      0
   8_1_tree       34,244  3,741      0
   8_2_balance    34,909  4,406      0
   8_cts          36,800  4,410  1,887
   9_0_repair     37,336  4,414  2,419
   final          37,413  4,414  2,496

Following the hold buffers of that final database from their inputs to their loads: 2,316 chains of them, 1,071 ending on a scan flop's SI pin and 468 on a D pin. On 8_2_balance.odb (before any hold repair) at FF with placement parasitics, 814 SI pins had less than the 8 ps hold margin. Each shift link was sorted by where its two flops hang on the tree, a branch being the clock gate or zone tap above a flop:

.. code-block:: text

   link                                   short of 8 ps   links
   both flops on one leaf net                        0    2,773
   two leaves of one branch                        101    2,677
   two branches, tap to tap                         42      746
   two branches, clock gate to clock gate          357    1,167
   two branches, clock gate and tap               312      342
   (no flop before it: chain start)                  2        4

The chains had been stitched by place before the tree, and went from branch to branch 971, 1,240 and 44 times in chains 16 to 18. A typical short link launched from a flop behind a clock gate at 310.7 ps and was captured on a registers' tap at 360.6 ps (FF), 19.9 ps short.

flow/top/scan_reorder.tcl now orders chains 16 to 19 again at the start of 8_cts, before hold repair. Each chain keeps its flops, its first flop and its last flop (the ends that the stitching rules choose), and between them takes the flops branch by branch, leaf by leaf inside a branch, and by place inside a leaf. The buffers of the old links that drive nothing are removed, and repair_design buffers the new links. The script traces each chain again from its ``scan_in`` port and stops if the traced order differs from the one it stitched.

.. code-block:: text

   chain 16 reordered: 2148 flops, 200 branch changes (were 971), 8360 um of links (were 7757)
   chain 17 reordered: 2351 flops, 217 branch changes (were 1240), 12180 um of links (were 12303)
   chain 18 reordered: 104 flops, 16 branch changes (were 44), 745 um of links (were 642)
   chain 19 reordered: 3106 flops, 0 branch changes (were 0), 7337 um of links (were 10341)
   scan reorder: 68 buffers of the old links removed

The same script run by hand on b5ab005's 8_2_balance.odb left 130 SI pins short of the margin, against 814.

.. list-table::
   :header-rows: 1

   * - hold buffers inserted
     - b5ab005
     - this run
   * - tree, repaired (8_cts)
     - 1,887 for 1,797 endpoints
     - 1,232 for 1,139 endpoints
   * - first CUGR pass, repaired
     - 279 for 560 endpoints
     - 100 for 341 endpoints
   * - second CUGR pass, repaired
     - 62 for 61 endpoints
     - 10 for 12 endpoints
   * - ECO
     - 6
     - 2
   * - HB4 cells on the final database
     - 2,496
     - 1,552
   * - top cells placed, taps and fill apart
     - 37,413
     - 36,449

This run
--------

.. list-table::
   :header-rows: 1

   * - stage
     - setup SS
     - hold FF
   * - tree, before repair
     - -129.0 ps
     - -45.8 ps
   * - tree, repaired
     - +1.8 ps
     - +4.2 ps
   * - first CUGR pass, fitted estimate
     - +25.7 ps
     - -8.0 ps
   * - after repair, margins 40 and 9 ps
     - +40.9 ps
     - +9.0 ps
   * - second CUGR pass
     - +32.0 ps
     - +6.3 ps
   * - after repair
     - +41.8 ps
     - +9.0 ps
   * - detailed route, extracted (14 markers, all on ``tile_out_valid[7]``; 47 minutes)
     - -5.8 ps
     - +3.2 ps
   * - ECO (2 hold buffers, 2 cells swapped to a faster threshold, 11 guides moved off the tiles' sides), whole route again (0 markers after 7 passes, 52 minutes), extracted
     - +0.7 ps
     - +6.3 ps

The ECO's whole route left setup 6.9 ps below b5ab005's (+7.6 ps), on a route that differs in every net. The margin is thin; sign-off's figure is below.

Sign-off
--------

The whole sign-off run with ``--record`` (``make signoff-top SIGNOFF_FLAGS=--record``) wrote runs/signoff.csv and failed only on the stale pending row above:

.. code-block:: text

   FAIL  electrical   19 of 20 items passed, 838 s
           fail pending/*: nothing fails under the pending row tic_top:electrical: remove the row
   figures: ... setup_slack_ns=0.00069 hold_slack_ns=0.006339 ... synth_cells=32606 die_area_um2=96995 power_mw=145.03
   SIGNOFF FAIL tic_top (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults, record

With the row removed, the release run (``signoff run signoff/tic_top.toml --release``, on the same build):

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 648 s
   PASS  slack        54 of 54 items passed, 649 s
   PASS  routing ... PASS  drc ... PASS  lvs ... PASS  record   17 of 17 items passed
   SIGNOFF PASS tic_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - sign-off of the top
     - b5ab005
     - this run
   * - setup at SS
     - +7.6 ps
     - +0.7 ps
   * - hold
     - +2.7 ps
     - +6.3 ps
   * - ports without a buffer
     - 5 outputs
     - 0
   * - wire length
     - 316,981 um
     - 311,277 um
   * - power
     - 145.1 mW
     - 145.0 mW
   * - release verdict
     - SIGNOFF FAIL (electrical)
     - SIGNOFF PASS

The project's checks on this build's final databases and netlists, each run with ``make`` after the sign-off run:

.. code-block:: text

   targets              PASS instances: 255771 placed, top 36449 cells and 2 macros, 8 tiles of 27415 cells ... 209700 to 256300
                        PASS ir/VDD: 1.41% ... PASS ir/VDD_CAL: 1.34% ... TARGETS PASS
   flat timing          func and caloff SS +0.7 ps setup, FF +5.9 ps hold (+5.9 ps across tile edges); shift SS +540.9 ps; all pass
   scan-test-top        all 20 chains pass
   fourstate, power-cycle, check-clamps, check-upf, check-floorplan, check-floorplan-faults-top: pass, and each fault case fails as it must
   views                pass; views-model FAIL on 8 ports (below); views-model-faults pass

The model check of the top's Liberty still fails on the same 8 ports as at b5ab005, by about the same amounts:

.. code-block:: text

   s_axi_wdata       32      558.0      582.8     32.0      128.4      130.7    -20.8  FAIL
   s_axi_wready       1      669.0      706.2     37.2      243.9      243.4     -0.5  FAIL
   scan_out          20      149.6      156.0     42.0      190.0      192.7     90.0  FAIL

Not run or not checked
----------------------

- ``make signoff`` was not run from an empty build folder in one go. This build reused b5ab005's synthesis, floorplan and global placement (their content stamps were current) and the tile's build of 22d406c, and its steps ran one by one.
- The tile was not signed off again: its inputs did not change since its release run at 22d406c.
- The setup slack of +0.7 ps comes from a whole route of the die in the ECO; no run measured how much it moves between two such routes of the same database.
- Chain 19 reports no branch change before or after the new order: clock_branch finds one branch for all its 3,106 flops, which was not looked into further. Only its leaf and place order changed (10,341 to 7,337 um of links).
- The cause of the model check's 8 port differences was not found. What the report shows: on ``scan_out[5]`` to ``scan_out[15]``, whose nets run from the tiles' scan pins to the north edge through repair buffers, the model gives 13.0 to 42.0 ps more setup slack and up to 30.1 ps less hold slack than flat timing, so its arcs are shorter than the flat paths in both checks; on ``scan_out[0]`` to ``scan_out[4]``, which now have a port buffer beside the pin, the difference is 6.4 ps in setup and 2.7 ps or less in hold.
