Release 1.5: a base flow that repeats, routes its post-route changes alone and reads the tiles' hold checks as flat timing does
==============================================================================================================================

This record holds one ``make signoff NUM_CORES=14`` from an empty build folder at 6234dda, in the repository's own checkout with the locked limits beside it and ``build/`` a link to an emptied folder, and a second build of the top from another empty folder at the same commit and thread count (``make signoff-top NUM_CORES=14`` in a worktree of its own). No commit was made on main while the run went. Figures are the sign-off command's unless the flow or a script is named; setup is at SS and hold the worst over corners and modes.

The flow changes
----------------

- Order. 8_cts removed the old scan links' buffers in the order of ``lsort -unique`` over Tcl object handles, and scan stitching removed tied ports' tie cells in the same way (both levels). Both now sort by name. A search of flow/, eco/ and scripts/ for other orders taken from handles, addresses or hash iteration found none that changes a result; the tile's SPEF header now carries a fixed date.
- Boundary buffers. The buffer beside each pin whose boundary cell stands more than 20 um from it, the buffer for an output whose net leads to another output, and the repeaters on the long nets that they make go in at 8_cts, after the scan reorder and ahead of the timing repairs. The post-route stage runs the same step again, which found nothing to do, and keeps its check on output nets (``make eco-output-nets-faults`` now plants its fault on 8_2_balance).
- Tile edges. Global routing took ``tile_out_valid[7]`` up to M7 in the gcell that holds ``u_tile7``'s east edge, 93% of it over the tile, and the detailed router made the layer change inside the tile's M6 band. M7 is now blocked one gcell (0.57 um) either side of each tile's west and east edges, in place of the 60 nm strip. The cause was the blockage given to global routing; the gcell grid and the pin stay as they were.
- Post-route stage. 9_3_eco repairs slew, capacitance, hold and setup on the extracted route, and only the nets that it changes are routed again, with every other net held as special wires, by the functional ECO's first pass, ``drt::check_drc`` round the routed nets against the route before, and repair rounds (flow/eco/route.py, flow/eco/repair.sh). ``make top-route-check`` repeats that check on the result.
- Tile views. The tile's views that the top's flow reads have an early companion, read with ``read_liberty -min``, whose hold tables carry the top's derates on the tile's own clock and data paths (doc/integration.rst, "Hand-off views"). ``make edge-timing`` compares the 20 boundary hold paths with the least flat slack at FF with the flow's reading.

Timeline
--------

.. code-block:: text

   tile: synthesis to sign-off, scan test        12:14 to 12:44   SIGNOFF PASS, 28 checks
   top: synthesis to route repair (9_1_repair)   12:44 to 13:01
   top: detailed route (9_2_route)               13:01 to 13:40   0 markers
   top: post-route stage (9_3_eco, 9_4)          13:40 to 13:47   9 cells, 19 nets routed again
   top: final, GDS, views                        13:47 to 13:51
   release chain: sign-off of the top            13:51 to 14:24   SIGNOFF PASS, 30 checks
   release chains: project checks                13:51 to 15:31
   ECO: synthesis to final, GDS, views           13:51 to 14:23
   eco chain: sign-off of the ECO'd top          14:23 to 14:51   SIGNOFF FAIL: electrical, one pin 0.5 ps over
   eco chains: project checks                    14:23 to 16:18   every step passed

The top's detailed route and the chains ran while the post-route stage was tested on the build of release 1.4 at 4 threads and, from 13:40, while the second build ran beside them.

Sign-off
--------

.. code-block:: text

   level                 verdict                         setup at SS   hold at FF   power       placed cells
   tic_tile              SIGNOFF PASS, 28 checks         +32.108 ps    +9.461 ps    14.45 mW    27,415
   tic_top               SIGNOFF PASS, 30 checks         +12.26 ps     +5.075 ps    145.10 mW   36,738
   tic_top_eco           SIGNOFF FAIL, 30 of 31 passed   +12.69 ps     +4.788 ps    145.1 mW

The tile's final DEF is the one of release 1.4, byte for byte, so the change at scan stitching left it as it was. The ECO'd top failed one check:

.. code-block:: text

   FAIL  electrical   16 of 19 items passed
           fail slew/func/SS: 1 pins over; worst eco13566/A1 0.3205 ns (at most 0.32)
   PASS  goals        5 of 5 items passed    cells_added 30, cells_moved 0, nets_rerouted 80

Repeatability
-------------

The second build ran ``make signoff-top NUM_CORES=14`` from an empty build folder in a worktree of its own at 6234dda, from 13:40, beside the first run's chains. It was held (SIGSTOP) from 14:28 to 14:51 in 9_1_repair while memory was short, which changes no result. Every database, netlist and DEF that both builds wrote, from synthesis to the final stage of both levels, is the same file, 38 in all; the top's SPEF differs only in its ``*DATE`` line, and the two GDS files only in the time stamps of their structures.

.. code-block:: text

   sha256 of build/tic_top/final.def, both builds   3d497c7717cc94c34996c6cca49d85253230a4d5c908a8dcaffc91afe513f30d
   sha256 of build/tic_tile/final.def, both builds  1edc95b55ecb1bc86ab716e7c40c3d6f320717add4ad2a71c15ee83e2bb80c2c
   first detailed route, both builds                2397, 251, 91, 1, 0 violations by pass
   sign-off of the top, both builds                 setup_slack_ns=0.01226 hold_slack_ns=0.005075 wire_length_um=3.1163e+05 cell_area_um2=5814.1

The second build's first sign-off of the top read ``power_mw=29.497`` and failed ``levels`` and ``record``, because ``make signoff-top`` alone does not run the tile's sign-off, whose power the top's adds and whose run the levels check asks for. The tile's sign-off and the top's were then run in that folder (6 jobs): SIGNOFF PASS on the tile with the run's figures, and SIGNOFF PASS on the top (30 checks) with ``setup_slack_ns=0.01226 hold_slack_ns=0.005075 power_mw=145.1 wire_length_um=3.1163e+05 cell_area_um2=5814.1``, every figure of the run's line. Only 14 threads were tried.

The post-route stage
--------------------

.. code-block:: text

   routed, before the ECO
   SS: setup worst -1.7 ps, total -1.7 ps; hold worst 14.4 ps, total 0.0 ps
   FF: setup worst 344.9 ps, total 0.0 ps; hold worst 0.4 ps, total 0.0 ps
   boundary buffers: 0 ports had their boundary cell more than 20 um away or shared their net
   [INFO RSZ-0032] Inserted 6 hold buffers.
   [INFO RSZ-0051] Resized 3 instances: 0 up, 0 up match, 0 down, 3 VT
   ECO: 9 cells added, resized or moved; 19 nets to route again
   round 1: 4 markers blocked, 19 nets changed (wires changed on 3 nets), 1 new markers
   round 2: 5 markers blocked, 19 nets changed (wires changed on 3 nets), 0 new markers

The first pass left no marker. ``drt::check_drc`` round its wires found 4 corner-spacing markers on M3 that the route before lacks, and the second repair round none; ``make top-route-check`` passed. After the final stage the flow read +12.3 ps of setup and +5.1 ps of hold on extracted wires.

.. code-block:: text

                                          release 1.5             release 1.4
   boundary buffers, repeaters            151, 71 (in 8_cts)      151, 71 (post-route)
   markers after the first route          0                       14 (tile_out_valid[7])
   post-route: cells added or resized     9                       228
   post-route: nets routed again          19                      the whole die
   post-route: time                       7 minutes               48 minutes
   hold buffers in 8_cts                  1,279                   1,232
   instances (make targets)               256,060                 255,993

The 47 more hold buffers at 8_cts are the tiles' inputs, which the flow now reads with the hold allowance of the tiles' own paths.

Hold across the tile edges
--------------------------

``make edge-timing`` on this run (flow: the routed top with the tiles' views and early companions on the flow's extraction; flat: flat timing on sign-off's netlists and parasitics):

.. code-block:: text

    flat ps  flow ps  flow - flat  tile pins
       8.58     7.87        -0.71  u_tile7/cb_data[4]
       8.87     8.27        -0.60  u_tile7/cb_data[6]
       8.92     8.25        -0.67  u_tile7/cb_data[7]
       9.09     8.55        -0.54  u_tile7/cb_data[3]
       9.26     8.29        -0.97  u_tile7/cb_data[8]
       9.30     7.87        -1.43  u_tile7/cb_data[14]
       9.41     8.60        -0.81  u_tile7/cb_index[2]
       9.83     9.07        -0.76  u_tile7/cb_slice[2]
      10.08     8.95        -1.13  u_tile7/cb_index[1]
      10.12     9.05        -1.07  u_tile7/cb_data[13]
   over the 20 paths, the flow reads at most -0.54 ps more than flat timing (tolerance 2.0 ps)

Each path runs from the last delay register of coefficient row 7 to ``u_tile7``'s bus register. The same comparison on the build of release 1.4, with the late views alone as that flow read them, gave 5.9 to 7.9 ps more than flat timing on its 20 thinnest paths (``edge-timing-faults`` repeats it on this build and fails, as it must). Flat timing at FF keeps +8.6 ps across the tile edges here, against +6.5 ps in release 1.4, and +5.1 ps over the whole top (``make flat-timing``):

.. code-block:: text

   mode    corner   setup ps  hold ps  boundary setup  boundary hold  result
   func    SS           12.3     14.4            79.9           46.3  pass
   func    FF          334.2      5.1           401.4            8.6  pass
   caloff  SS           12.3     14.4            79.9           46.3  pass
   caloff  FF          334.2      5.1           401.4            8.6  pass
   shift   SS          542.0     14.4          7339.2           46.3  pass
   shift   FF          775.2      5.1          7601.4            8.6  pass

The ECO on the new base
-----------------------

The ECO's stages ran on this run's final database by the scripts of release 1.4. The cones were those of release 1.4 (17 gates, 1 flop, 8 cells removed, 12 repeaters on 4 new branches, 73 nets to route), so the goals of release 1.4 stood when its sign-off began. Its repair round 1 blocked 23 markers and left none. Sign-off then found ``eco13566/A1`` at 320.5 ps of slew at SS. That pin stands 58 um from ``_13395_/C``, the nearest pin of its BUFx4's net, across ``u_tile4``, and below the 60 um from which a new load got a branch of its own; its net's slew at the old pins rose from 151 ps in the released top to 297 ps.

With the branch rule of 7f29e6b (a branch from 40 um instead of 60) the ECO was redone on this run's base, in a copy of its build folder holding the tile, the top and the ECO's synthesis, at 8 threads beside the second build. The patch gave 15 repeaters on 7 branches, three of them new (``net3729``, ``net4095`` and ``eco_net_6``, 57.9 to 58.9 um), and 76 nets to route. Repair round 1 left 2 new markers, round 2 did not finish and freed ``_06886_``, and round 3 left none (77 nets). Its first sign-off run passed electrical (19 of 19) and was then killed by the kernel for memory, as was its first ``eco-route-check``, while the second build's sign-off ran beside them. The sign-off run made again alone gave:

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  goals        5 of 5 items passed    cells_added 33 (at most 33), cells_moved 0, nets_rerouted 84 (at most 90)
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   FAIL  levels       0 of 1 items passed    fail tic_tile: no run of its own has judged this GDS
   FAIL  record       16 of 17 items passed  fail power_mw: 29.499, recorded as 145.09
   SIGNOFF FAIL tic_top_eco (not signed off): 29 passed; failed: levels, record

``eco-route-check``, run again alone after it, passed: no new ``drt::check_drc`` marker round the 77 routed nets. ``levels`` and ``record`` fail because that folder held no sign-off run of the tile, whose power the top's adds, as in the second build's first sign-off above; the tile's sign-off there was not run for time. Setup is +12.69 ps and hold +4.613 ps. Of the ECO's project checks on this ECO'd top, ``function-top-eco-faults``, ``scan-test-top-eco``, ``check-floorplan-eco`` (and its faults), ``fourstate-eco``, ``eco-faults`` and ``targets-eco-faults`` passed; the others were stopped or failed for want of the sign-off run, and ran only on the run's ECO'd top.

Project checks
--------------

``make signoff`` ended with ``46 passed, 1 failed`` in 4 h 4 min: the tile's 2 steps, the released top's 7 and 16, and the ECO's 7 and 15. The one failure is ``signoff-top-eco`` (above). Each project check ran with its fault cases, which it caught.

.. code-block:: text

   step (top / ECO'd top)                              result
   top-route-check                                     no drt::check_drc marker round the 19 routed nets that the
                                                       route before lacks
   eco-output-nets-faults                              the boundary buffers stop on the shared output (on 8_2_balance)
   scan-test-top / -eco                                20 chains pass; chain 17: 2,351 flops, inverted / 2,352, not inverted
   check-floorplan, -faults-top / -eco, -eco-faults    pass; the moved pins caught
   targets, -faults / -eco, -eco-faults                pass, 256,060 instances; every planted fault caught
   flat-timing, -faults / -eco, -eco-faults            6 of 6 sessions pass: +12.3 / +5.1 ps, +8.6 ps across the tile edges
   edge-timing, -faults                                pass within -0.54 ps; the late views alone rejected
   fourstate, -faults / -eco, -eco-faults              pass; floating s_axi_bvalid caught
   power-cycle, -faults / -eco, -eco-faults            pass; the ECO'd top also "PGOOD_LOST set by the fall of cal_pgood
                                                       and cleared by the host", and its stuck-flop case caught
   check-clamps, check-upf (and faults), both tops     pass; every fault caught
   views, views-model (and faults) / -eco              pass; worst port jtx_data +10.0 / -7.3 ps on both tops
   eco-route-check                                     no new drt::check_drc marker round the ECO's routed nets
   eco-faults                                          the cone step and the splice stop on their planted faults
   function-top-eco-faults                             the bench fails on the planted PGOOD_LOST fault

Not run, open
-------------

- The ECO'd top of this run is not signed off (electrical). The fix and its run on this run's base are above; no ``make signoff`` from an empty build folder has run at 7f29e6b.
- No release run (``signoff run --release``) of the tile was made on this build; its final DEF is that of release 1.4, whose release run passed.
- runs/signoff.csv was not recorded again.
- The top was built at 14 threads only.
