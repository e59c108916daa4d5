Release 1.6: the post-route stage's markers and slew, and the sign-off of tile and top
=======================================================================================

This record holds the build that closes the top's three failures of release 1.6 (runs/2026-12-27-release-1.6-builds.rst): 19 corner-spacing markers left by the post-route stage and 320.8 ps of slew on ``tile_valid``'s inverter. All of it ran in one build folder at 14 threads, each stage by make from the committed files of its time. The tile's inputs did not change after 53a0071, and the top's stages before the post-route stage did not change after 629f139. Figures are the sign-off command's unless the flow is named.

The tile, repeated
------------------

``make gds-tile routed-views-tile NUM_CORES=14`` from an empty build folder at 53a0071 (11:54 to 12:14 UTC) gave the tile of the build of 3def7f3 again: sign-off read the same figures to the last digit (11.366 mW, +30.321 ps setup at SS, +10.337 ps hold at FF, 6,390.4 um2 of die), so the tile's flow repeated at 14 threads from a second empty build folder.

.. code-block:: text

   signoff run signoff/tic_tile.toml --record   SIGNOFF PASS: 27 passed (14 figures written)
   signoff run signoff/tic_tile.toml --release  SIGNOFF PASS: 28 passed (record compared)

The top's first build, at 629f139 and bb43109
---------------------------------------------

The top was built from synthesis at 629f139: the RTL change there is a comment, and the post-route stage repaired slew and capacitance to 5% under their limits. Before the post-route stage ran, bb43109 changed the route checks (below).

.. code-block:: text

   top: synthesis to route repair     12:13 to 12:37
   top: detailed route (9_2_route)     12:37 to 13:26   0 markers
   top: post-route stage (9_3, 9_4)    13:26 to 13:39   19 markers found, not repaired (below)
   top: final stage, GDS, views        13:39 to 13:50

``signoff run --only electrical,slack`` on this final database read +12.795 ps of setup and +5.094 ps of hold, as on the build of e81c7a5, and the same slew: ``_10646_/Y`` 320.8 ps at SS in all three modes. The post-route stage's own report of the routed, extracted top gave the same pin 320.77 ps. ``repair_design -slew_margin 5`` counted one slew violation and inserted and resized nothing.

Route checks over the whole die
-------------------------------

``drt::check_drc`` flags spots that sign-off and the deck pass, at the edges of its tiles of seven gcells. On the routed tile of this build it gave 354 markers with the database's gcells of 0.57 um (158 s, 20.6 GB at 2 threads), 51 with gcells of 12/7 um (55 s, 6.0 GB) and 35 with 15/7 um, and the two coarse grids share none. flow/eco/check_routes.tcl (bb43109) therefore checks the whole die with gcells of 12/7 and 15/7 um and counts a marker only if both find it, in place of windows round the routed nets. On the top's post-route stage it found 19 corner-spacing markers on the first pass's wires, where the route before it has none: the count that sign-off found on the build of e81c7a5, at the same nets (``net3859``, ``net4239``, ``net1597`` and the others of that record). On the top it takes about 2 minutes a check at 14 threads and 28.4 GB at 8 threads (``/usr/bin/time``); run beside the post-route stage's router and a scratch route, it was killed by the kernel for memory once.

Repair of the corner-spacing markers
------------------------------------

The router does not check corner spacing between a wire that it lays and the held nets' special wires. The first try below is the first build's own post-route stage; the others ran the repair rounds by hand on its first pass, and the last is the flow from 22fb0cf:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - repair round
     - result
   * - every marker a routing blockage (as before)
     - the router left 7 shorts against the blockages at the pins of ``net1597`` and ``net3859``, which must pass there; the stage kept the first pass
   * - the held nets that the markers name kept as ordinary wires
     - 4 of 19 changed: the router changes a wire that it reads only where its own check finds a marker
   * - the marked nets routed afresh, their held partners ordinary wires
     - 19 markers to 4, then 4 others: each round's new wires met other held nets
   * - the marked nets routed afresh, every held net within two gcells of their guides or old wires an ordinary, movable wire (22fb0cf)
     - round 1: 10 nets afresh, 2,766 held nets movable, wires changed on 157 nets, 3 new markers (``net4240``, ``net4016``, ``u_cal/net5012`` and their neighbours); round 2, again from the first pass: 15 nets afresh, 3,571 movable, wires changed on 184 nets, no marker; taken

The slew on tile_valid
----------------------

``repair_design`` counted the violation here and changed nothing (why was not traced), so the post-route stage (flow/top/eco.tcl, 22fb0cf) gives each driver over 95% of the 320 ps limit at SS, after ``repair_design``, the smallest stronger cell of its kind that brings it under. On the first build's final database one driver qualified: ``_10646_``, INVx4 to INVx5, 320.77 to 260.25 ps (INVx6 gave 219.5, INVx8 172.0 and INVx11 134.1 ps). The second build's post-route stage made the same change.

The top's second build, at 22fb0cf
----------------------------------

The top was built again from its post-route stage; a first try of the repair rounds beside a scratch route was killed for memory at its check and the stage was run again alone.

.. code-block:: text

   top: post-route repair (9_3_eco)                        14:14 to 14:16   3 hold buffers, 13 cells resized (1 for slew), 35 nets to route
   top: first pass and check (9_4)                         14:16 to 14:25   19 markers with both grids
   top: repair rounds, again alone                         14:51 to 15:34   round 1: 3 markers; round 2: none, taken
   top: final stage, GDS, views                            15:34 to 15:37   flow: +14.1 ps setup at SS, +5.1 ps hold at FF, no slew violator
   make top-route-check                                    15:38            209 routed nets, no marker with both grids
   make signoff-top SIGNOFF_FLAGS=--record (9 jobs)        15:37 to 16:03   28 passed; failed levels (the tile's report in build/signoff/tic_tile was the preview's, FAIL on its record)
   make signoff-tile SIGNOFF_FLAGS=--release (8 jobs)      16:05 to 16:12   SIGNOFF PASS, 28 passed
   make signoff-top SIGNOFF_FLAGS=--release (10 jobs)      16:12 to 16:35   SIGNOFF PASS, 30 passed (record 17 of 17, levels 1 of 1)

Sign-off of the top, record run:

.. code-block:: text

   slack       setup +14.118 ps at SS, hold +5.081 ps at FF, all three modes (54 items)
   power       114.16 mW on the workload (goal at most 130.6 mW)
   electrical  19 of 19 items
   routing     6 of 6 items; drc 3 of 3 (the deck on 195 of 972 windows); lvs 7 of 7; ir 3 of 3
   mutants     2 of 2 items; survivor 29: rtl/tile/tic_product_tree.sv:67 '~(bits[1] & bits[0])' stuck at 1
   figures     synth_cells 30,375, cell_area 5,648.8 um2, wire_length 301,040 um, die 93,980 um2

Mutant 29 turns the -0 rule of release 1.6 (design review R18) back into ``negative = bits[2]``, which the bench cannot see, since a -0 row adds zero either way. The product-tree test now checks that every -0 digit leaves its row quiet, and the mutant is its second fault case (73,565 errors; the good trees 0).

Project checks
--------------

Each ran by make on this build, 4 threads each, beside the sign-off runs:

.. code-block:: text

   top-route-check, product-tree, product-tree-faults           pass
   eco-output-nets-faults                                       failed: "the case plants nothing"; passes after a531d2e
   scan-test-top                                                pass (20 chains)
   check-floorplan, check-floorplan-faults-top                  pass
   fourstate                                                    FAIL: scan_out[16] unknown from cycle 9, 145 samples
   fourstate-faults                                             failed: "changed nothing"; passes after 9ee65a0
   power-cycle                                                  pass
   targets, targets-faults                                      pass (read the record run's report)
   power-cycle-faults, check-clamps, check-clamps-faults        pass
   check-upf, check-upf-faults, views                           pass
   views-model, views-model-faults                              pass (worst jtx_data +11.1 ps setup, -7.6 ps hold against 30 ps;
                                                                mean arrivals at SS 534.8 ps on clk, 553.5 ps on axi_clk)
   function-top-eco, function-top-eco-faults                    pass
   after the release runs:
   targets, targets-faults                                      pass (IR together at 1.25x: VDD 1.37%, VDD_CAL 0.92%)
   flat-timing, flat-timing-faults                              pass: +14.1 ps setup at SS, +5.1 ps hold at FF in every mode,
                                                                +20.0 ps hold across the tile edges at FF
   edge-timing, edge-timing-faults                              pass: over the 20 thinnest edge paths the flow reads at most
                                                                0.70 ps more than flat timing

``eco-output-nets-faults`` plants an output net that leads to another output and expects the boundary buffers' closing check to stop. From release 1.6, ``s_axi_awready``'s net at the balance stage no longer leads to ``s_axi_wready``, so the case planted nothing and stopped; it now moves ``s_axi_wready`` onto that net first, and the check stops naming ``s_axi_awready``. ``fourstate-faults`` floats ``s_axi_bvalid`` by removing its driver's output pin, and the final netlist now drives the port by an ``assign`` from its flop's net; the case deletes that line as well.

``fourstate`` fails. Scan chain 16 ends at ``u_distributor.wait_count[4]`` (scan stitch log: 2,209 flops, inverted at ``scan_out``), and ``wait_count`` has no reset: it counts down from a value that a refresh loads, and stays unknown in a four-state simulation until the first refresh. ``scan_out[16]`` shows it in ``func`` through the chain's port buffer. Release 1.5's chain 16 ended at another flop. No change was made: a reset on the counter is an RTL change, and ending every chain at a reset flop is a change of the scan stitch; either builds the top again from that stage.


The first run of ``flat-timing`` started beside the tile's release run, which empties build/signoff/tic_tile, from which flat timing reads the tile's netlist and SPEF; it was stopped and run again after both release runs, as were ``targets`` and the edge checks.

What this build is not
----------------------

It is not one ``make signoff`` from an empty build folder. The ECO's chain (release 1.4's functional ECO on this base, its sign-off and its checks) was not run: its goals and frozen exceptions in signoff/tic_top_eco.toml were derived on the build of 65fb3d1 and would have to be derived again, and its route checks over the whole die (28 GB) would run beside the top's sign-off. Every other step of ``make signoff`` ran by make on this build, as listed above, and all passed except ``fourstate``.
