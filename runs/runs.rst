Runs
====

Every implementation run that decided something, in order. Timing is the flow's own report at SS in ``func`` (5% derates, 30 ps setup uncertainty), with ideal clocks and estimated wires up to placement and extracted wires after routing, except where the sign-off tool is named. Hold is at FF. A dash means that the figure does not exist at that stage. The commit is the one whose RTL and scripts the run used.

.. list-table::
   :header-rows: 1
   :widths: 9 10 14 8 8 8 8 6 14 15

   * - level
     - commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
     - record
   * - tile
     - adee920
     - synthesis at orders 2, 3, 4
     - -
     - -
     - -
     - -
     - -
     - 27,136 / 34,263 / 41,136 cells
     - cell_counts.rst
   * - tile
     - adee920
     - detailed placement
     - 0 (+68.4 ps)
     - 0
     - +17.8 ps
     - -
     - -
     - 3,579 um2 cells, 47% of 7,553 um2
     - 2026-12-23-tile-first-pass.rst
   * - tile
     - adee920
     - routed, filled, GDS; SIGNOFF PASS
     - 0 (+21.8 ps, sign-off)
     - 0
     - +10.0 ps (sign-off)
     - 0
     - 0
     - 3,760 um2 cells, 49.8%
     - 2026-12-23-tile-first-pass.rst
   * - top
     - e1d58c5
     - detailed placement, first floorplan
     - -85.1 ps
     - -1,815 ps
     - -
     - -
     - -
     - 189.8 x 575.9 um die
     - 2026-12-23-top-floorplan.rst
   * - top
     - adee920
     - detailed placement, tile abstract 144.9 x 54 um
     - -97.1 ps
     - -4,069 ps
     - -
     - -
     - -
     - 63% of the free core
     - 2026-12-23-top-placed-timing.rst
   * - top
     - 9805a46
     - detailed placement, per-row tile resets
     - -91.4 ps
     - -2,328 ps
     - -
     - -
     - -
     - as above
     - 2026-12-23-top-placed-timing.rst
   * - top
     - 3389de4
     - detailed placement, AXI request registered at the master copy
     - -59.0 ps
     - -963 ps
     - -
     - -
     - -
     - 68,723 um2 in 63%
     - 2026-12-23-top-placed-timing.rst
   * - top
     - 140423d
     - detailed placement, reset pin off the read-data enable
     - -5.3 ps
     - -56 ps
     - -
     - -
     - -
     - 68,695 um2 in 63%
     - 2026-12-23-top-placed-timing.rst
   * - tile
     - 9e86c79
     - routed on a core sized with growth 1.02; SIGNOFF PASS
     - 0 (+32.1 ps, sign-off)
     - 0
     - +9.5 ps (sign-off)
     - 0
     - 0
     - 3,728 um2, 58.1% of 6,419 um2
     - 2026-12-23-tile-resized.rst
   * - top
     - aa0228b
     - detailed placement on the routed tile's views, 179.2 x 541.4 um die
     - -3.4 ps
     - -3.4 ps
     - -
     - -
     - -
     - 59,440 um2, 62%
     - 2026-12-23-top-clock-tree.rst
   * - top
     - 92d038f
     - clock tree and repair, estimated wires
     - 0 (+0.5 ps)
     - 0
     - +3.0 ps
     - -
     - -
     - 6,325 hold buffers
     - 2026-12-23-top-clock-tree.rst
   * - top
     - 92d038f
     - global route and setup repair, no hold repair
     - -417.3 ps
     - -163,955 ps
     - -326.0 ps
     - 0
     - -
     - 60,586 um2, 63%
     - 2026-12-23-top-clock-tree.rst
   * - top
     - 92d038f
     - routed, filled, GDS; sign-off by groups
     - -243 ps (sign-off)
     - -63,820 ps (flow, SS)
     - -157 ps (sign-off)
     - 0
     - 0 router violations; lvs passes
     - 6,262 um2 of own cells in 96,608 um2 of core with the tiles
     - 2026-12-23-top-routed.rst
   * - top
     - ae465f3
     - zoned clock tree, balanced, repaired with a hold margin of 8 ps, estimated wires
     - -23.3 ps
     - -264 ps
     - +7.6 ps
     - -
     - -
     - 36,536 own cells, 2,488 hold and 517 delay buffers
     - 2026-12-24-top-zoned-clock.rst
   * - top
     - 161ef5c
     - CUGR global route and repair, routed again in its own session
     - -39.3 ps
     - -608 ps
     - -17.8 ps
     - 0
     - -
     - -
     - 2026-12-24-top-zoned-clock.rst
   * - top
     - 6f6889a
     - routed in five passes, filled, GDS; whole sign-off run
     - -12.9 ps (sign-off)
     - -74 ps (sign-off, 12 endpoints)
     - -29.1 ps at SS, -19.9 ps at FF (sign-off)
     - 0
     - 50 router markers; lvs finds one short
     - 36,536 own cells at the tree
     - 2026-12-24-top-zoned-clock.rst
   * - top
     - 622dad9
     - two global-routing passes with repair on their SPEF, detailed route (edges blocked)
     - -58.0 ps (extracted)
     - -374 ps
     - -31.4 ps at SS, -18.1 ps at FF (extracted)
     - 0
     - 4 router markers on one net
     - 36,904 placed cells
     - 2026-12-24-top-eco.rst
   * - top
     - 035ec7a
     - ECO stage on extracted wires, whole route again, fill, GDS; whole sign-off run
     - -18.4 ps (sign-off)
     - -109 ps (sign-off, 16 endpoints)
     - +2.4 ps (sign-off)
     - 0
     - 7 router markers; 37,280 in sign-off's rule check
     - 36,904 placed cells
     - 2026-12-24-top-eco.rst
   * - top
     - b5ab005
     - RTL after the freeze, north test pins, fitted estimate, route, ECO with a whole route again, GDS; whole sign-off run
     - +7.6 ps (sign-off)
     - 0
     - +2.7 ps (sign-off)
     - 0
     - 0 router markers; 0 in sign-off's rule check
     - 37,413 placed cells
     - 2026-12-24-top-closure.rst
   * - top
     - beca553
     - from detailed placement: port buffers on the tiles' scan outputs, chains ordered again after the tree, route, ECO with a whole route again, GDS; whole sign-off run and release run
     - +0.7 ps (sign-off)
     - 0
     - +6.3 ps (sign-off)
     - 0
     - 0 router markers; 0 in sign-off's rule check
     - 36,449 placed cells
     - 2026-12-25-top-scan-order.rst
   * - tile
     - 4ab3866
     - ``make signoff`` from an empty build folder, first pass; sign-off
     - +32.1 ps (sign-off)
     - 0
     - +9.5 ps (sign-off)
     - 0
     - 0
     - 27,415 placed cells
     - 2026-12-25-clean-signoff.rst
   * - top
     - 4ab3866
     - ``make signoff`` from an empty build folder, first pass: ECO with 150 boundary buffers, whole route again, GDS; sign-off
     - +12.9 ps (sign-off)
     - 0
     - +7.2 ps (sign-off)
     - 0
     - 0 router markers; electrical: 2 pins over the slew limit
     - 36,599 placed cells
     - 2026-12-25-clean-signoff.rst
   * - top
     - 28c5a98
     - second pass in the same folder, from the ECO (drivers sized up); sign-off
     - +15.8 ps (sign-off)
     - 0
     - +7.3 ps (sign-off)
     - 0
     - 0 router markers; electrical: 3 pins over the slew limit; drc and lvs read the first pass's GDS
     - 36,599 placed cells
     - 2026-12-25-clean-signoff.rst
   * - tile
     - e8a58bb
     - ``make signoff`` from an empty build folder at 10 threads; sign-off
     - +32.1 ps (sign-off)
     - 0
     - +9.5 ps (sign-off)
     - 0
     - 0
     - 27,415 placed cells
     - 2026-12-25-clean-signoff-repeaters.rst
   * - top
     - e8a58bb
     - same run: ECO with 150 boundary buffers and 46 evenly spaced repeaters, whole route again, GDS; sign-off
     - -0.06 ps (sign-off)
     - -0.06 ps
     - +5.6 ps (sign-off)
     - 0
     - 0 router markers; drc and lvs pass; electrical: 1 pin at 323.5 ps
     - 36,645 placed cells
     - 2026-12-25-clean-signoff-repeaters.rst
   * - top
     - 5e0c9ea
     - second pass in a copy of that build folder, from the ECO (a repeater beside each weak driver, setup repair 10 ps above zero); sign-off
     - +14.7 ps (sign-off)
     - 0
     - +6.4 ps (sign-off)
     - 0
     - 0 router markers; drc, lvs and electrical pass; SIGNOFF PASS
     - 36,670 placed cells
     - 2026-12-25-clean-signoff-repeaters.rst
   * - tile
     - 92b1050
     - ``make signoff`` from an empty build folder at 14 threads, in one run; sign-off
     - +32.1 ps (sign-off)
     - 0
     - +9.5 ps (sign-off)
     - 0
     - 0
     - 27,415 placed cells
     - 2026-12-25-one-run-signoff.rst
   * - top
     - 92b1050
     - same run: ECO with 151 boundary buffers (one for a shared output net) and 71 repeaters, whole route again, GDS; sign-off, every project check
     - +13.8 ps (sign-off)
     - 0
     - +6.6 ps (sign-off)
     - 0
     - 0 router markers; drc, lvs and electrical pass; SIGNOFF PASS; model check passes
     - 36,671 placed cells
     - 2026-12-25-one-run-signoff.rst
   * - top, ECO
     - 0477f50 (flow), on the build of 92b1050
     - release 1.4: functional ECO on the final database of 92b1050 (17 gates, 1 flop, 12 repeaters, 8 cells removed), 72 nets routed alone with every other wire held; sign-off
     - +14.5 ps (sign-off)
     - 0
     - +6.5 ps (sign-off)
     - 0
     - 19 sign-off routing markers and 8 deck markers beside the patch (pending); equivalence, slack, electrical and lvs pass
     - 36,693 placed cells
     - 2026-12-26-functional-eco.rst
   * - tile
     - 7edaa80
     - ``make signoff`` from an empty build folder at 14 threads, in one run with the ECO; sign-off
     - +32.1 ps (sign-off)
     - 0
     - +9.5 ps (sign-off)
     - 0
     - 0
     - 27,415 placed cells
     - 2026-12-26-release-1.4-signoff.rst
   * - top
     - 7edaa80
     - same run: the released top again (release 1.3's flow); sign-off, every project check
     - +13.8 ps (sign-off)
     - 0
     - +6.6 ps (sign-off)
     - 0
     - 0 router markers; drc, lvs and electrical pass; SIGNOFF PASS
     - 36,671 placed cells
     - 2026-12-26-release-1.4-signoff.rst
   * - top, ECO
     - 8be19d1 (ECO files), same run
     - release 1.4: functional ECO on that run's released top, first route pass with the patches held, three repair rounds (74 nets routed); sign-off, every project check on the ECO'd top
     - +14.4 ps (sign-off)
     - 0
     - +6.5 ps (sign-off)
     - 0
     - 0 new drt::check_drc markers round the routed nets; routing, drc, lvs and electrical pass; SIGNOFF PASS
     - 36,693 placed cells
     - 2026-12-26-release-1.4-signoff.rst
   * - tile
     - 6234dda
     - ``make signoff`` from an empty build folder at 14 threads, release 1.5; sign-off (final DEF that of release 1.4)
     - +32.1 ps (sign-off)
     - 0
     - +9.5 ps (sign-off)
     - 0
     - 0
     - 27,415 placed cells
     - 2026-12-26-release-1.5-signoff.rst
   * - top
     - 6234dda
     - same run: release 1.5's base flow (boundary buffers in 8_cts, M7 off the tile edges' gcells, tiles' early views, post-route stage routing 19 nets alone); sign-off, every project check
     - +12.3 ps (sign-off)
     - 0
     - +5.1 ps (sign-off)
     - 0
     - 0 markers after the first detailed route; drc, lvs and electrical pass; SIGNOFF PASS
     - 36,738 placed cells
     - 2026-12-26-release-1.5-signoff.rst
   * - top
     - 6234dda
     - second build from an empty folder at 14 threads (``make signoff-top``)
     - +12.3 ps (sign-off)
     - 0
     - +5.1 ps (sign-off)
     - 0
     - every database, netlist and DEF the same file as in the run above
     - 36,738 placed cells
     - 2026-12-26-release-1.5-signoff.rst
   * - top, ECO
     - 6234dda, same run
     - release 1.4's functional ECO on release 1.5's base (17 gates, 1 flop, 12 repeaters); sign-off, every project check
     - +12.7 ps (sign-off)
     - 0
     - +4.8 ps (sign-off)
     - 0
     - electrical fails on one pin (eco13566/A1, 320.5 ps against 320); every project check passes
     - 36,760 placed cells
     - 2026-12-26-release-1.5-signoff.rst
   * - top, ECO
     - 7f29e6b, on the build of 6234dda
     - the ECO again with branches from 40 um (15 repeaters), three repair rounds
     - +12.7 ps (sign-off)
     - 0
     - +4.6 ps (sign-off)
     - 0
     - electrical, goals (33 added, 84 nets), routing, drc and lvs pass; levels and record fail for want of the tile's own sign-off run in that folder
     - 36,763 placed cells
     - 2026-12-26-release-1.5-signoff.rst
   * - tile
     - 67188ef
     - ``make signoff`` from an empty build folder at 14 threads, release 1.5; sign-off and release run (final DEF that of release 1.4)
     - +32.1 ps (sign-off)
     - 0
     - +9.5 ps (sign-off)
     - 0
     - 0; SIGNOFF PASS, release run passes
     - 27,415 placed cells
     - 2026-12-26-release-1.5-one-run.rst
   * - top
     - 67188ef
     - same run: release 1.5's base; sign-off, release run, every project check
     - +12.3 ps (sign-off)
     - 0
     - +5.1 ps (sign-off)
     - 0
     - 0 markers after the first detailed route; final DEF that of 6234dda; SIGNOFF PASS, release run passes
     - 36,738 placed cells
     - 2026-12-26-release-1.5-one-run.rst
   * - top, ECO
     - 67188ef, same run
     - release 1.4's functional ECO on release 1.5's base (17 gates, 1 flop, 15 repeaters), three repair rounds; sign-off, release run, every project check
     - +12.7 ps (sign-off)
     - 0
     - +4.6 ps (sign-off)
     - 0
     - 33 added, 84 nets; final DEF that of the ECO redone at 7f29e6b; SIGNOFF PASS, release run passes
     - 36,763 placed cells
     - 2026-12-26-release-1.5-one-run.rst
   * - tile
     - 1e9ad3f
     - release 1.6's power RTL; sign-off
     - +26.8 ps (sign-off)
     - 0
     - +10.5 ps (sign-off)
     - 0
     - SIGNOFF FAIL: ir 0.365% at an east-edge output (at most 0.3%); 11.37 mW
     - 3,606 um2 of cells
     - 2026-12-27-release-1.6-builds.rst
   * - tile
     - 3def7f3
     - M5 pairs centred across the core; sign-off with ``--record``
     - +30.3 ps (sign-off)
     - 0
     - +10.3 ps (sign-off)
     - 0
     - SIGNOFF PASS (27 checks); 11.37 mW, ir 0.23%
     - 3,606 um2 of cells, core 129.330 x 47.520 um
     - 2026-12-27-release-1.6-builds.rst
   * - top
     - 3def7f3
     - release 1.6's floorplan from the smaller tile
     - -
     - -
     - -
     - -
     - global route stopped: the grid's V6 in the band at the east tile edge
     - -
     - 2026-12-27-release-1.6-builds.rst
   * - top
     - 35fc423, e81c7a5 from the final stage
     - M7 straps clear of the tile edges, M6 halo; sign-off with ``--record``
     - +12.8 ps (sign-off)
     - 0
     - +5.1 ps (sign-off)
     - 0
     - 19 corner-spacing markers from the post-route stage; slew 320.8 ps on ``tile_valid``; SIGNOFF FAIL; 114.16 mW
     - 5,648.8 um2 of the top's cells
     - 2026-12-27-release-1.6-builds.rst
   * - top, ECO
     - 0a8d5be
     - release 1.4's ECO on release 1.6's base (18 gates, 1 flop, 14 repeaters, 8 hold buffers); sign-off with ``--record``
     - +4.8 ps (sign-off)
     - 0
     - +2.7 ps (sign-off)
     - 0
     - 37 routing markers, the released top's slew; goals pass (41 cells, 101 nets); SIGNOFF FAIL
     - 5,652.4 um2 of the top's cells
     - 2026-12-27-release-1.6-builds.rst

The static drop estimate of the placed top (review item R11) is in 2026-12-23-top-floorplan.rst. The sign-off tool's figures for the tile are in signoff.csv.
   * - tile
     - 53a0071 (inputs unchanged to the head)
     - the tile of 3def7f3 built again on another machine; sign-off with ``--record``, release run
     - +30.3 ps (sign-off)
     - 0
     - +10.3 ps (sign-off)
     - 0
     - every sign-off figure that of 3def7f3; SIGNOFF PASS (27 checks, record), release run passes (28)
     - 3,606 um2 of cells
     - 2026-12-27-release-1.6-signoff.rst
   * - top
     - 629f139, bb43109 from the post-route stage
     - slew and capacitance repaired to 5% under their limits; route checks over the whole die with two gcell grids
     - +12.8 ps (sign-off, ``--only``)
     - 0
     - +5.1 ps (sign-off, ``--only``)
     - 0
     - the 19 corner-spacing markers found and not repaired (blockages left 7 shorts); slew 320.8 ps on ``tile_valid`` again
     - 5,648.8 um2 of the top's cells
     - 2026-12-27-release-1.6-signoff.rst
   * - top
     - 22fb0cf
     - marked nets routed afresh among movable neighbours (2 rounds, 209 nets); a driver over 95% of the slew limit upsized; sign-off with ``--record``, release run
     - +14.1 ps (sign-off)
     - 0
     - +5.1 ps (sign-off)
     - 0
     - SIGNOFF PASS, release run (30 checks); 114.16 mW; four-state fails on ``scan_out[16]``
     - 5,648.8 um2 of the top's cells, 238,138 placed instances
     - 2026-12-27-release-1.6-signoff.rst
