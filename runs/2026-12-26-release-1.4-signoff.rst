Release 1.4: both levels and the ECO from an empty build folder, in one run
===========================================================================

This record holds one ``make signoff NUM_CORES=14`` from an empty build folder, in the repository's own checkout with the locked limits beside it and ``build/`` a link to an emptied folder. It built the tile, the released top (release 1.3) and the functional ECO of release 1.4 on that top, signed off all three, and ran every project check with its fault cases. Figures are the sign-off command's unless the flow or a script is named; setup is at SS and hold the worst over corners and modes.

The run and its commits
-----------------------

The run started at 05:58 UTC at 7edaa80. Two commits landed while it ran, 40676a4 (the ECO's repair rounds) and 8be19d1 (signoff/pending emptied), at 08:01 and 08:09. They change only the ECO's files (eco/eco.mk, flow/eco/, signoff/tic_top_eco.toml, signoff/pending) and documents. No step before the ECO uses those files (each step's make parses eco/eco.mk, whose changed rules are the ECO's own), signoff/pending was empty at both 7edaa80 and 8be19d1 when the released top's sign-off read it at 08:16, and the ECO's steps began at 08:16, so they ran on 8be19d1's files. ``make signoff`` runs each step in a make of its own, which reads the checkout as it is when the step starts.

After the tile and the released top's GDS and views, three chains ran side by side (Makefile, ``signoff``): the released top's sign-off and checks, the ECO's sign-off with the checks that read it, and the ECO's other checks. The two sign-off runs of the top took turns on a lock.

.. code-block:: text

   tile: synthesis to sign-off                    05:58 to 06:22   SIGNOFF PASS, 28 checks
   top: synthesis to detailed route (9_2_route)   06:22 to 07:24   14 markers, all on tile_out_valid[7]
   top: ECO and ECO route (9_3, 9_4)              07:24 to 08:12   0 markers
   top: final, GDS, views                         08:12 to 08:16
   release chain: sign-off of the top             08:16 to 08:44   SIGNOFF PASS, 30 checks
   release chain: project checks                  08:44 to 10:24   20 steps with signoff-top, all passed
   ECO: synthesis, patch, first route pass        08:16 to 08:26
   ECO: check between the passes, repair rounds   08:26 to 08:51   3 rounds; round 3 taken
   ECO: final, GDS, views                         08:51 to 08:55
   eco chain: sign-off of the ECO'd top           08:55 to 09:20   SIGNOFF PASS, 31 checks
   eco chain, eco-checks chain: project checks    08:55 to 10:27   21 steps with signoff-top-eco, all passed

The top's detailed route ran while the ECO flow was being tested in another checkout at 12 threads, so its times are longer than those of the run at 92b1050.

Sign-off
--------

.. code-block:: text

   level                 verdict                    setup at SS   hold at FF   power       placed cells
   tic_tile              SIGNOFF PASS, 28 checks    +32.108 ps    +9.461 ps    14.45 mW    27,415
   tic_top (rel. 1.3)    SIGNOFF PASS, 30 checks    +13.77 ps     +6.598 ps    145.09 mW   36,671
   tic_top_eco (1.4)     SIGNOFF PASS, 31 checks    +14.37 ps     +6.497 ps    145.10 mW   36,693

The tile and the released top read the same figures as the run at 92b1050 (runs/2026-12-25-one-run-signoff.rst): the released top's flow read -6.6 ps of setup and +3.1 ps of hold before its ECO and +13.8 / +6.6 ps after it, as there. The scatter between clean runs that the README describes did not show in this pair.

The ECO'd top's sign-off, with signoff/tic_top_eco.toml (the locked limits included, ``[frozen]`` from this run's released final database):

.. code-block:: text

   PASS  frozen       11 of 11 items passed
   PASS  equiv        6 of 6 items passed
   PASS  goals        5 of 5 items passed    cells_added 30 (at most 30), cells_moved 0 (at most 0), nets_rerouted 82 (at most 90)
   PASS  slack        54 of 54 items passed
   PASS  electrical   19 of 19 items passed
   PASS  lvs          7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   figures: cells_added=30 cells_removed=8 cells_resized=0 cells_moved=0 nets_rerouted=82 router_violations=0 drc_violations=0
            wire_length_um=313814.7 power_mw=145.10 ir_drop_pct=1.78
   SIGNOFF PASS tic_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

The equivalence check notes that it is not a full proof: 39 of 24,731 compare points (among them ``u_cal.u_estimator.square_high[17]`` and the last bit of coefficient delay registers) rest on 20,000 random cycles.

The ECO
-------

The ECO's stages on this run's released final database, at 14 threads, while the released top's sign-off ran beside them:

.. code-block:: text

   stage                                      time      result
   synthesis of the patched RTL, cones        1:17      17 gates, 1 flop (u_register_file.pgood_lost), 3 targets
   patch (patch.tcl)                          2:47      12 repeaters, 8 cells removed, 5,286 fill cells out, 73 nets to route
   first route pass (route.py)                5:20      81,395 patches held; 0 violations after 7 iterations
   splice, check between the passes           2:47      14 new corner-spacing markers round the routed nets
   repair rounds (repair.sh)                  22:41     round 1: 1 new marker; round 2: unfinished, _06886_ movable;
                                                        round 3: 74 nets, 0 new markers, taken
   final, GDS, views                          3:50      setup +14.4 ps at SS, hold +6.5 ps at FF on extracted wires

The counts and markers of each round are those of the test on the build of 92b1050 (runs/2026-12-26-functional-eco.rst), since both released tops are the same. Before and after:

.. code-block:: text

                                        released top (this run)   ECO'd top (this run)
   setup at SS / hold at FF, sign-off   +13.8 / +6.6 ps           +14.4 / +6.5 ps
   flat timing, worst over modes        +13.8 / +6.5 ps           +14.4 / +6.5 ps (+6.5 ps across the tile edges)
   new paths (flow, extracted)          -                         s_axi_rdata[12] +145.2, acknowledge_data[5] +58.0,
                                                                  pgood_lost +227.5 ps setup
   instances (make targets)             255,993                   256,015

Project checks
--------------

``make signoff`` ended with ``43 passed, 0 failed``: the tile's 2 steps, the released top's 20 and the ECO's 21. Each project check ran with its fault cases, which it caught.

.. code-block:: text

   step (released top / ECO'd top)                     result
   scan-test-top / -eco                                20 chains pass; chain 17: 2,351 flops, inverted / 2,352, not inverted
   check-floorplan, -faults-top / -eco, -eco-faults    pass; the moved pins caught
   targets, -faults / -eco, -eco-faults                pass, 255,993 / 256,015 instances; every planted fault caught
   flat-timing, -faults / -eco, -eco-faults            6 of 6 sessions pass: +13.8 / +6.5 ps and +14.4 / +6.5 ps
   fourstate, -faults / -eco, -eco-faults              pass; floating s_axi_bvalid caught
   power-cycle, -faults / -eco, -eco-faults            pass; the ECO'd top also "PGOOD_LOST set by the fall of cal_pgood
                                                       and cleared by the host", and its stuck-flop case caught
   check-clamps, check-upf (and faults), both tops     pass; every fault caught
   views, views-model (and faults) / -eco              pass; worst port jtx_data +9.4 / -6.8 ps and +9.3 / -6.7 ps
   eco-output-nets-faults                              the released top's ECO check stops on the shared output
   eco-route-check                                     no drt::check_drc marker round the 74 routed nets that the
                                                       released top lacks
   eco-faults                                          the cone step and the splice stop on their planted faults

Release and recorded runs
-------------------------

After the run, on its build: ``signoff run signoff/tic_top_eco.toml --record`` (4 jobs) gave SIGNOFF PASS with 30 checks and wrote the ECO'd top's figures to runs/signoff.csv (setup +14.372 ps, hold +6.497 ps). A release run (``--release``, 4 jobs) followed on the same build and gave SIGNOFF PASS with 31 checks, the record's comparison among them.

Not run
-------

- No run started at the commit that this record reports; the two commits during the run are named above.
- The release runs of release 1.3 on this build; its figures equal those of the run at 92b1050, whose release runs passed.
