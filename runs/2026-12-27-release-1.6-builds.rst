Release 1.6: the builds that found the power changes' faults
============================================================

This record holds the builds of release 1.6's power changes (runs/2026-12-26-power-breakdown.rst, design review R16 to R20) that ran before its sign-off run. Each was a ``make signoff NUM_CORES=14`` from an empty build folder in the repository's own checkout, stopped or continued by hand where a stage failed; none of them is the release's run. Figures are the sign-off command's unless the flow is named.

First build, at 32b915d and 1e9ad3f
-----------------------------------

The first build at 32b915d, which recoded h1 in the last Horner step, was stopped in the tile's flow when the review's P2 (R17) showed that h1 crosses 2^15 with the sample's sign. The build at 1e9ad3f (the last step recoding the sample again, a -0 digit counting as +0, and the hand-off derates) reached the tile's sign-off:

.. code-block:: text

   tic_tile   SIGNOFF FAIL: 26 passed; failed ir, record
   power      11.365 mW (release 1.5: 14.450 mW)
   ir         drop/VDD 0.365% (at most 0.3), 2.55 mV at output119 (130.167, 30.51)
              drop/VSS 0.344%
   record     cell_area_um2, core_area_um2, die_area_um2, power_mw, synth_cells and
              wire_length_um more than 2% from runs/signoff.csv (release 1.5's figures)

The tile's synthesis area fell from 3,468.5 to 3,313.4 um2, so the floorplan, which derives the outline from that area at 58% (flow/tile/settings.tcl), gave a core of 129.330 x 47.520 um in place of 132.084 x 48.600 um. With the first M5 pair still 0.3 um from the core's west edge, the last pair stood 4.8 um from the east edge, and the output buffers there took their current along 4.8 um of M2 rail. The record items fail for any new release until runs/signoff.csv holds its figures.

Fix (3def7f3): the tile's M5 pairs are centred across the core in steps of two sites (offset 2.460 um, 2.358 um left at the east edge). The same commit wrote the top's bump feed points again from the new die (make ir-top on this build's placed top: the VSS points under two pads moved from x = 122 to x = 56 um), and added the ECO's hold repair (below).

Second build, at 3def7f3
------------------------

``make signoff NUM_CORES=14 SIGNOFF_FLAGS=--record``, from 00:08 UTC:

.. code-block:: text

   tic_tile   SIGNOFF PASS: 27 passed; record not compared (14 figures written)
              setup +30.321 ps at SS, hold +10.337 ps at FF, power 11.366 mW,
              ir 0.234% (VDD) and 0.236% (VSS), die 131.490 x 48.600 um (6,390 um2)
   tic_top    global route stopped: "the VDD grid has M6 or V6 in the band at a tile edge
              (153354 to 154014)"

The top's global-route stage keeps the grid's V6 and M6 out of a band 0.6 um inside and 0.06 um outside each tile edge, so that the router has M7 free there (flow/top/global_route.tcl). With the narrower tile, the east edge moved from 156.708 to 153.954 um, under the M7 VDD strap at 153.632 to 154.176 um, whose vias onto the tile's M6 pins then stood in the band. With the tile pitch of 56.688 um, a channel's VSS M6 strap also overlapped the bottom row of ``u_tile6`` by 0.081 um and ran across both bands. The run was stopped, and all its later steps, which need the top, had failed at once.

Fix (35fc423): the top's M7 straps start at 2.0 um and move east by a site until neither net's strap comes within 0.1 um of a band (3.188 um for this tile), and the tiles' macro grid has a halo of 0.5 um above and below each tile, which takes the core grid's M6 off the tiles' edge rows. The grid then has no V6 or M6 in any band (the stage's own test, run on the new grid).

Top and ECO on the second build, at 35fc423
-------------------------------------------

The second build's folder was kept, with its tile, and the top was built again from its grid stage at 35fc423, then signed off with ``--record``; the ECO was built beside the top's sign-off and signed off after it.

.. code-block:: text

   top: grid to route repair (4_pdn to 9_1_repair)   01:01 to 01:19   no overflow; +27.8 ps setup, +9.0 ps hold (flow)
   top: detailed route (9_2_route)                    01:19 to 02:03   0 markers
   top: post-route stage (9_3_eco, 9_4)               02:03 to 02:13   3 hold buffers, 13 cells resized, 33 nets routed again
   top: final stage                                   02:13 to 02:15   stopped, see below
   top: final stage at e81c7a5, GDS, views            02:26 to 02:30   flow: +9.7 ps setup at SS, +5.1 ps hold at FF
   top: sign-off (--record, 10 jobs)                  02:30 to 02:57   SIGNOFF FAIL
   ECO: patch stage at 65fb3d1 to final, GDS, views   02:40 to 03:25
   ECO: sign-off (--record, 14 jobs)                  03:25 to 03:51   SIGNOFF FAIL

The final stage (flow/top/finish.tcl) renames each cell that the placer put in the region to ``u_cal/`` and its name, and synthesis had already used three of those names inside the region (``u_cal/_15553_`` beside a top-level ``_15553_``, an inverter driving ``snap_data[2]`` that stands in the region). Fix (e81c7a5): such a cell takes the first free name with a number after it. The fix is in flow/top/region.tcl, which every stage of the top reads, so make would have rebuilt the top from its floorplan; the final stage and those after it were run from the routed database of 02:13 with ``make -o build/tic_top/9_4_eco_route.odb``, which is right for this build alone, since the earlier stages' scripts did not change in what they do.

Sign-off of the top:

.. code-block:: text

   tic_top    SIGNOFF FAIL: 26 passed; failed routing, drc, electrical
   slack      setup +12.795 ps at SS, hold +5.094 ps at FF, all three modes
   power      114.16 mW on the workload (goal at most 130.6 mW: passed; release 1.5 145.10 mW)
   goals      3 of 3 (power_mw, bench_words_per_cycle, die_area_um2)
   routing    Corner_Spacing/M2: 4, Corner_Spacing/M3: 15
   drc        M2.S.6: 3, M3.S.6: 13 (the same corner-to-corner spacing)
   electrical slew/func, caloff and shift at SS: _10646_/Y 320.8 ps (at most 320 ps)
   ir         passed on VDD, VDD_CAL and VSS
   placed     die 176.418 x 532.710 um (93,980 um2), 5,648.8 um2 of the top's own cells

Every one of the 19 routing markers lies between two nets of which at least one (``net3859``, ``net4239``, ``net4223``, ``net4241``, ``net5851``, ``net5362``, ``net3805``, ``net1597``, ``_00268_``, ``_06920_``) is among the 33 that the post-route stage routed again, mostly in the always-on band (y = 56 to 63 um) and beside the west strip. That stage's repair rounds take their markers from ``drt::check_drc`` in windows round the routed nets, found none (``9_4_movable.nets`` is empty), and so left all 19: the window dependence that the README lists. ``_10646_`` is an INVx4 in the west strip that drives ``tile_valid`` to all eight tiles' ``in_valid`` pins, about 400 um of column.

Why release 1.5's ECO'd top lost 0.46 ps of hold
-------------------------------------------------

Release 1.5's ECO'd top read +4.613 ps of hold at FF in sign-off against +5.075 ps in the released top, on the same path (``u_snapshot_capture.snap_data[0]`` to ``u_cal/u_estimator.drain_data[0]``), with the launch clock 0.5 ps earlier in the stage from ``clk_root`` to ``clk_cross_0``. Both ends of that stage are on one net, ``clk_root_out``, which the ECO did not touch: in both final databases it has the same 6 pins, the same 216.5 um of wire (M4 92.1, M5 115.4, M6 8.4, M3 0.55 um) and 33 vias, and the same resistances in the SPEF; its input slew (9.2 ps) and ``clk_root``'s own delay (16.3 ps) are unchanged. Its capacitance at FF fell from 20.676 to 20.432 fF, the coupling part from 2.666 to 2.329 fF. The net that moved is ``net5442``, one of the ECO's changed nets (it gains the load ``eco13563/B``): before the ECO it had 4.8 um of M4 on the two tracks beside the net's 79.5 um M4 trunk at y = 296.27 um, and after its new route 0.82 um, so its coupling to the trunk fell from 0.553 to 0.097 fF. With the other small changes the far node ``:124``, 1,661 ohm from the driver, lost 0.291 fF, which gives 0.48 ps, the stage's move from 29.4 to 28.9 ps. The released top had only 0.075 ps above the flow's 5 ps margin on that path, and the ECO's patch stage repaired setup alone, on placement estimates.

From 3def7f3 the ECO's patch stage (flow/eco/patch.tcl) reads the released top's SPEF again after its setup repair and repairs hold at FF to 6.5 ps with the HB delay cells, 1.5 ps above the flow's margin (about three times the move above), leaving out paths from and to ports, whose buffers would move the ports' arcs in the hand-off views. It stops if the repair resizes a released cell. On release 1.5's base, in a scratch run of the whole ECO chain, it added one HB4 (``hold8056``, at ``snap_data[0]``'s output) and took the ECO'd top's worst hold in the flow's own timing from +4.6 to +6.4 ps (``out_data[2]``), with setup unchanged at +12.7 ps; sign-off was not run on that scratch build.

The ECO'd top on this base
--------------------------

The ECO's patch stage at 65fb3d1 copied 18 gates, added the flop and 14 repeaters, and its new hold repair added 8 HB4 buffers on the released top's paths under 6.5 ps at FF; it removed 10 cells and left 91 nets to route. The goals and the frozen exceptions of signoff/tic_top_eco.toml were derived from that stage (0a8d5be) before the ECO's sign-off. The route's first pass left markers, repair round 1 did not finish and named the held net ``_06918_``, round 2 left 3 markers that name no held net, and the stage kept the first pass.

.. code-block:: text

   tic_top_eco  SIGNOFF FAIL: 27 passed; failed routing, drc, electrical
   slack        setup +4.787 ps at SS (s_axi_araddr[3] to u_axi_slave.s_axi_rdata[5]),
                hold +2.673 ps at FF; flow after the final stage: +1.6 ps setup, +2.7 ps hold
   goals        cells_added 41 (at most 41), cells_moved 0, nets_rerouted 101 (at most 107)
   frozen       11 of 11
   routing      Corner_Spacing M2 5, M3 28; Lef58EolKeepOut M2 3 and Metal_Spacing M2 1,
                all four between _06850_ and net1597 at (62.33, 291.14) um
   electrical   the released top's slew on _10646_/Y

The routing markers are the released top's 19 and more of the same kind beside the ECO's new wires, and the end-of-line keep-out between ``_06850_`` and ``net1597`` is the case that eco/reroute.txt served on release 1.5's base (a released wire end blocking a changed net's pin access), now with other nets. The hold repair did not keep its margin through the route: the ECO'd top reads 2.7 ps of hold at FF in the flow and in sign-off, under the flow's 5 ps, and setup fell from +12.8 to +4.8 ps. Neither path was traced in this session.
