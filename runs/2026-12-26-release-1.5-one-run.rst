Release 1.5: one run that signs off the tile, the top and the ECO'd top
=======================================================================

This record holds one ``make signoff NUM_CORES=14`` from an empty build folder at 67188ef, in the repository's own checkout with the locked limits beside it and ``build/`` a link to an emptied folder, from 17:45 to 21:17 UTC. No commit was made on main while it ran. 67188ef holds the flow of 6234dda (runs/2026-12-26-release-1.5-signoff.rst) with the ECO's branch rule of 7f29e6b, and records only after it. Figures are the sign-off command's unless the flow or a script is named; setup is at SS and hold the worst over corners and modes.

Timeline
--------

.. code-block:: text

   tile: synthesis to sign-off, scan test        17:45 to 18:10   SIGNOFF PASS, 28 checks
   top: synthesis to route repair (9_1_repair)   18:01 to 18:26
   top: detailed route (9_2_route)               18:26 to 19:00   0 markers
   top: post-route stage (9_3_eco, 9_4)          19:00 to 19:06   9 cells, 19 nets routed again
   top: final, GDS, views                        19:06 to 19:10
   release chain: sign-off of the top            19:10 to 19:38   SIGNOFF PASS, 30 checks
   release chains: project checks                19:10 to 20:40
   ECO: synthesis to final, GDS, views           19:10 to 19:48
   eco chain: sign-off of the ECO'd top          19:48 to 20:13   SIGNOFF PASS, 31 checks
   eco chains: project checks                    19:48 to 21:17

From 18:11 a release run of the tile's sign-off (``--release``, 2 jobs, its own ``--out``) ran beside the top's build, and from 20:15 release runs of the top and the ECO'd top (4 jobs each) beside the chains. After the run, from 21:23 to 22:24, recorded runs of the three levels (``--record``) ran side by side (7, 7 and 1 jobs).

Sign-off
--------

.. code-block:: text

   level                 verdict                         setup at SS   hold at FF   power       placed cells
   tic_tile              SIGNOFF PASS, 28 checks         +32.108 ps    +9.461 ps    14.45 mW    27,415
   tic_top               SIGNOFF PASS, 30 checks         +12.26 ps     +5.075 ps    145.10 mW   36,738
   tic_top_eco           SIGNOFF PASS, 31 checks         +12.69 ps     +4.613 ps    145.10 mW   36,763

   tic_top_eco goals     cells_added 33 (at most 33), cells_removed 8, cells_moved 0, nets_rerouted 84 (at most 90)
   tic_top_eco electrical 19 of 19 items passed

Not applicable on the tile: frozen, macros, antenna, rebuilt, levels, faults; on the top: frozen, antenna, rebuilt, faults; on the ECO'd top: antenna, rebuilt, faults (the sign-off command's own reasons, in build/signoff/NAME/report.json).

Release runs of the sign-off command (``signoff run ... --release``) on this build:

.. code-block:: text

   tic_tile       SIGNOFF PASS tic_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   tic_top        SIGNOFF PASS tic_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   tic_top_eco    SIGNOFF PASS tic_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

Same files as the runs before
-----------------------------

The tile's final DEF is that of release 1.4, and the top's is that of the run at 6234dda and of its second build (SHA-256 3d497c7717cc94c34996c6cca49d85253230a4d5c908a8dcaffc91afe513f30d, with no date line), so this is the third build of the top at 14 threads to write the same file. The first detailed route again ended with 0 markers, and the post-route stage again added 6 hold buffers and swapped 3 cells to a faster threshold, and routed their 19 nets in a first pass and two repair rounds. The sign-off figures of the tile and the top equal the earlier run's to the last digit.

The ECO'd top's final DEF (SHA-256 81e0b3d831ae5cd4ababf58c3a87535dc33de4f88d66e26d40732dcb49e82963, date line removed) is that of the ECO redone at 7f29e6b on the base of the run at 6234dda, so the ECO repeats as well. Its stages: 17 gates copied, 1 flop added, 15 repeaters on 7 branches, 8 cells removed, 76 nets to route; repair round 1 blocked 26 markers and left 2 new ones, round 2 stopped with 4 markers that name the held net ``_06886_``, which round 3 then freed, and round 3 left none (77 nets).

Pictures
--------

The routed top (runs/img/tic_top_routed.png), ``u_tile7``'s east edge (runs/img/tic_top_edge_east.png) and the ECO's patch area (runs/img/tic_top_eco_area.png) were drawn again from this run's final databases by the flow's picture scripts (flow/top/picture.tcl, flow/top/picture_edge.tcl, flow/eco/picture.tcl). Each PNG is the same file, byte for byte, as the one drawn from the run at 6234dda and the ECO redone at 7f29e6b.

Hold of the ECO'd top
---------------------

The ECO'd top's worst hold path is the released top's: ``u_snapshot_capture.snap_data[0]`` to ``u_cal/u_estimator.drain_data[0]`` at FF, +5.075 ps in the released top and +4.613 ps after the ECO. Read from sign-off's two hold reports, the launch clock arrives 0.5 ps earlier after the ECO, all of it in the stage from ``clk_root`` to ``clk_cross_0``, and the capture clock 0.1 ps earlier; the data path's own cells are unchanged. The ECO does not touch those cells or that net's driver; why that stage's delay moved was not traced further. The figure is 0.4 ps under the flow's own hold margin of 5 ps and above the specification's limit of 0.

Project checks
--------------

``make signoff`` ended with ``47 passed, 0 failed`` in 3 h 32 min: the tile's 2 steps, the released top's 7 and 16, and the ECO's 7 and 15. Each project check ran with its fault cases, which it caught.

.. code-block:: text

   step (top / ECO'd top)                              result
   top-route-check                                     no drt::check_drc marker round the 19 routed nets that the
                                                       route before lacks
   eco-output-nets-faults                              the boundary buffers stop on the shared output (on 8_2_balance)
   scan-test-top / -eco                                20 chains pass; chain 17: 2,351 flops, inverted / 2,352, not inverted
   check-floorplan, -faults-top / -eco, -eco-faults    pass; the moved pins caught
   targets, -faults / -eco, -eco-faults                pass, 256,060 instances (ECO'd top 256,085); every planted fault caught
   flat-timing, -faults                                6 of 6 sessions pass: +12.3 / +5.1 ps, +8.6 ps across the tile edges
   flat-timing-eco, -faults                            6 of 6 sessions pass: +12.7 / +4.6 ps, +8.5 ps across the tile edges
   edge-timing, -faults                                the flow reads the 20 thinnest edge paths 0.54 to 1.43 ps below
                                                       flat timing; the late views alone rejected
   fourstate, -faults / -eco, -eco-faults              pass; floating s_axi_bvalid caught
   power-cycle, -faults / -eco, -eco-faults            pass; the ECO'd top also "PGOOD_LOST set by the fall of cal_pgood
                                                       and cleared by the host", and its stuck-flop case caught
   check-clamps, check-upf (and faults), both tops     pass; every fault caught
   views, views-model (and faults) / -eco              pass; worst port jtx_data +10.0 / -7.3 ps on both tops (30 ps allowed); the planted faults fail
   eco-route-check                                     no new drt::check_drc marker round the ECO's routed nets
   eco-faults                                          the cone step and the splice stop on their planted faults
   function-top-eco-faults                             the bench fails on the planted PGOOD_LOST fault

Flat timing of the ECO'd top (``make flat-timing-eco``, sign-off's netlists and parasitics of both levels):

.. code-block:: text

   mode    corner   setup ps  hold ps  boundary setup  boundary hold  result
   func    SS           12.7     14.4            79.6           46.9  pass
   func    FF          334.8      4.6           402.0            8.5  pass
   caloff  SS           12.7     14.4            79.6           46.9  pass
   caloff  FF          334.8      4.6           402.0            8.5  pass
   shift   SS          542.0     14.4          7339.0           46.9  pass
   shift   FF          775.2      4.6          7602.0            8.5  pass

Not run, open
-------------

- The top was built at 14 threads only.
- runs/signoff.csv was written by recorded runs (``signoff run ... --record``) of the three levels on this build, each in a run of its own, since the command refuses ``--record`` beside ``--release``. The tile's rows did not change; the top's and the ECO'd top's now hold this run's figures (SIGNOFF PASS in each recorded run).
