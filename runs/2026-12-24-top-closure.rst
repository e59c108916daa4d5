Top closure: extraction and the ECO, the estimate, port buffers and the RTL after the freeze
===========================================================================================

The top was rebuilt from synthesis at b5ab005 with the RTL changes listed in the Corrector plan ("RTL freeze"), the floorplan with every test and AXI pin on the north edge, and the flow changes below. Figures are the flow's own at SS for setup and FF for hold unless a corner or sign-off is named. Sign-off figures are in runs/signoff.csv.

Routing markers after the ECO
-----------------------------

Sign-off's rule check of the last ECO (035ec7a) found 37,280 markers, 34,748 of them Min_Area on M2 to M6, and the deck 34,830 V1.M2.EN.2, where the ECO's router had reported 7. The ECO's database held 51 patch rectangles, against 83,507 in the route before it. OpenRCX reorders every net's wires and drops the detailed router's patches, and the ECO extracted in the session that then wrote its database:

.. code-block:: text

   9_2_route.odb, written as DEF                      83,507 RECT patches
   the same, after extract_parasitics in the session       35 RECT patches
   drt::check_drc over y 54 to 110 um, 9_2_route.odb        63 markers
   the same on the ECO's database before its route      63,793 markers

The same loss explains the 231,824 violations of the earlier incremental ECO route: every net that kept its wires had lost its patches before the router began. Extraction now runs in a session of its own (extract.tcl) that writes only the SPEF, and the ECO reads it. With patches kept, the incremental route of the ECO's 226 nets on the routed 035ec7a database began with 0 violations at a tenth of its first pass and ended that pass at 1,341, where the full re-route had begun at 7,610. That run was stopped in its second pass.

On this run's route the ECO inserted 6 hold buffers and resized one cell, and 33 nets had new guides. Their incremental route, with every other wire kept, did not converge: 1,129 violations after the first pass, 1,101 after the second and 886 two fifths into the third, each pass taking as long as a full one. drt::check_drc already gave 406 markers on the ECO's database before that route (end-of-line keep-outs and spacing on M2, spread over the die), where the router had reported 14 for the route before the ECO. The same check of that route was stopped before it finished, and the cause of the 406 was not found. The ECO therefore removes every wire and routes the whole top again on its guides, in a session of its own; the nets that repair left alone keep the guides of the first route.

That route, at 14 threads, went from 5,729 violations to 383, 136, 5, 2 and 0 in six passes (about 45 minutes), and sign-off's rule check of the final database finds no marker.

Tile edges
----------

``tile_out_valid[7]`` shorted to both supplies inside the east edge of ``u_tile7``. Its pin (``out_valid``, M4, at 94.43 um) sits on the east edge at x = 156.708 um, and the gcell that holds the edge spans 156.18 to 156.75 um, so 93% of it lies over the tile. The global router gave the net M6 guides in that gcell, and the detailed router, held to its guides, put its M7 to M6 vias at x = 156.56 and 156.43 um, inside the tile's M6 obstruction and across its supply straps. The 0.5 um V6 block of the ECO did not move it, since the guides still asked for the layer change there. Global routing now blocks M6 and V6 over the outer 0.6 um of every tile, a gcell and a little more, and checks that the grid has neither there. That block did not move it either: the first route of this run still left its 14 markers on this one net, at x = 156.56 um, because the guides still asked for M7 in that gcell column. The ECO therefore moves the guides of the nets in the last route's markers one gcell off the tiles' sides (M5 to M7 shifted, the lower layers and the longer guides widened, 11 guides for this net), and the route after the ECO reaches the pin from M7 outside the tile with no marker. The tile itself is unchanged: its pin, its straps and its abstract were not the cause, and its sign-off was run again in full (SIGNOFF PASS).

Port buffers
------------

Global placement runs remove_buffers, which also takes out the synthesized input buffers, and no stage put them back, while placement's setup repair could still remove buffers. Detailed placement now runs buffer_ports on the inputs (369 buffers), and its setup repair keeps buffers. After detailed placement only the two clock inputs reach more than one load without a buffer. Sign-off now finds every input buffered; five scan outputs (``scan_out[0]`` to ``scan_out[4]``) are still driven straight from the tiles' pins, since only inputs get port buffers.

The estimate against extraction
-------------------------------

The global-route estimate was fitted to the extraction of the routed top of 035ec7a (9_1_repair.odb's stored guides against 9_2_route.odb; scripts/fit_layer_rc.py writes flow/top/layer_rc.tcl). Routed and estimated lengths agree within 7% on M3 to M7, but the platform's capacitance per um was 25% high on signal nets and 40% high on clock nets. Resistance was within 13% on every layer and via and is left as it was.

.. list-table::
   :header-rows: 1

   * - layer
     - platform C (fF/um)
     - fitted C (fF/um)
   * - M2
     - 0.1845
     - 0.0418 (the estimate puts 15,147 um on M2, the route 4,523 um)
   * - M3
     - 0.1540
     - 0.1109
   * - M4
     - 0.1894
     - 0.1322
   * - M5
     - 0.1716
     - 0.1344
   * - M6
     - 0.1761
     - 0.1621
   * - M7
     - 0.1470
     - 0.1401

.. list-table::
   :header-rows: 1

   * - 035ec7a, same routes
     - setup WNS SS
     - hold WNS FF
     - clock mean at flops SS
   * - extracted detailed route
     - -58.0 ps
     - -18.1 ps
     - 459.4 ps
   * - estimate, platform values
     - -110.6 ps
     - +7.0 ps
     - 508.9 ps
   * - estimate, fitted values
     - +25.1 ps
     - +0.5 ps
     - 474.3 ps

Over the 1,000 worst endpoints the fitted estimate is optimistic by +12.6 ps of setup on average (95th percentile 48.9 ps) and +1.4 ps of hold at FF (95th percentile 8.9 ps). The 71 endpoints of the AXI slave, whose paths started at ``rst_n``, carried most of the setup error (+51.4 ps on average); without them the 95th percentile is 37.3 ps. Route repair therefore works to a setup margin of 40 ps and a hold margin of 9 ps. The CUGR passes themselves were not compared, since the fit used the stored guides.

This run
--------

.. list-table::
   :header-rows: 1

   * - stage
     - setup SS
     - hold FF
   * - detailed placement, setup repair
     - +6.2 ps
     - -
   * - tree, repaired (1,887 hold buffers)
     - +2.3 ps
     - +4.2 ps
   * - first CUGR pass, fitted estimate
     - +23.7 ps
     - -9.5 ps
   * - after repair on its SPEF (279 hold buffers), margins 40 and 9 ps
     - +40.4 ps
     - +9.0 ps
   * - second CUGR pass
     - +28.7 ps
     - +4.2 ps
   * - after repair (62 hold buffers)
     - +41.1 ps
     - +9.0 ps
   * - detailed route, extracted (14 markers, one net)
     - -1.1 ps
     - -2.7 ps
   * - ECO (6 hold buffers, 1 cell resized), whole route again, extracted
     - +7.6 ps
     - +2.7 ps

The first detailed route landed within 3 ps of zero on both checks, where the last one had landed at -58.0 and -18.1 ps, so the ECO stayed small. The whole sign-off run of b5ab005 (runs/signoff.csv):

.. code-block:: text

   FAIL  slack        54 of 55 items passed
           fail pending/*: nothing fails under the pending row tic_top:slack: remove the row
   FAIL  routing      6 of 7 items passed
           fail pending/*: nothing fails under the pending row tic_top:routing: remove the row
   OPEN  electrical   fail port_buffers: 5 ports meet logic with no buffer or pad between: scan_out[0] to scan_out[4]
   figures: setup_slack_ns=0.007594 hold_slack_ns=0.002689 synth_cells=32606 die_area_um2=96995 power_mw=145.11
   SIGNOFF FAIL tic_top (not signed off): 24 passed; failed: routing, drc, lvs, slack; open: electrical

The routing, drc, lvs and slack checks failed only because their pending rows had nothing left under them. The four M2 shapes that the last GDS lacked are gone with the patches.

.. list-table::
   :header-rows: 1

   * - sign-off of the top
     - 035ec7a
     - b5ab005
   * - setup at SS
     - -18.4 ps, 16 endpoints
     - +7.6 ps
   * - hold
     - +2.4 ps
     - +2.7 ps
   * - routing markers
     - 37,280
     - 0
   * - deck markers beyond stock
     - 35,670
     - 0
   * - LVS
     - one short
     - clean
   * - inputs without a port buffer
     - 24
     - 0 (5 outputs)

The project's checks on the final databases and netlists: flat timing in every mode at SS and FF passes (+7.6 ps setup, +2.7 ps hold, +10.2 ps across tile edges at FF), the power cycle, the clamp check, the UPF check, the four-state simulation, the 20-chain scan shift, the floorplan check and the top's pin fault case pass, and ``make targets`` fails on the instance count only (256,735 against at most 256,300; IR together at 1.25x: VDD 1.41%, VDD_CAL 1.34%). The model check of the top's Liberty fails on 8 ports beyond 30 ps.

Not run or not checked
----------------------

- ``make signoff`` was not run from an empty build folder in one go. Its steps ran one by one on this build, where the content stamps kept every stage current, and flat timing ran a second time after the sign-off run had rewritten the netlists that it reads.
- The ECO routes the whole top again; the incremental route of its changed nets was stopped in its third pass, and the cause of the 406 markers in its database was not found.
- The fitted estimate was measured on 035ec7a's route only; the CUGR passes were not compared with extraction.
- The five unbuffered scan outputs were not repaired, since that needs another route.
