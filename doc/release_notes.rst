Release notes
=============

Each release of Beetleweed-TIC is given with the builds whose figures it reports, their run records and the sign-off command's verdict, newest release first. The sections are kept as they were written for their release. Where they refer to "Open" or to a list "above", they mean the section "Closed and open" of the project README (Beetleweed-TIC), in which the misses that they name are now closed. signoff/pending is empty.

Release 1.6
-----------

Release 1.6 recovers power at its causes, found by a breakdown of release 1.5's power by unit and by kind (runs/2026-12-26-power-breakdown.rst): the tile's gain, skew and first Horner trees Booth-recode their coefficient and a -0 digit counts as +0 (design review R16 to R20); each SRAM, each coefficient's part of the LMS store and each beat of the estimator's sample buffer has a clock gate; the tile's gate buffers are BUFx4. The tile's outline and the top's floorplan are derived again from the smaller tile, the tile's M5 pairs are centred, and the top's M7 straps keep clear of the tile edges. The post-route stage checks its routes over the whole die with two gcell grids, routes the marked nets afresh among movable neighbours, and upsizes a driver over 95% of the slew limit. The hand-off's models carry sign-off's derates on their checks. The builds that found the faults are in runs/2026-12-27-release-1.6-builds.rst; the build that this section reports, made by make stage by stage in one build folder at 14 threads and signed off by the sign-off command's release runs after record runs, is in runs/2026-12-27-release-1.6-signoff.rst. It is not one ``make signoff`` from an empty build folder, the ECO'd top was not built on it, and the four-state check fails on it, so release 1.6 is not complete.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - item
     - release 1.6 (build of 22fb0cf)
     - release 1.5 (67188ef)
   * - top power on the workload (sign-off)
     - 114.16 mW
     - 145.10 mW
   * - tile power (sign-off)
     - 11.37 mW
     - 14.45 mW
   * - tile, setup at SS / hold at FF (sign-off)
     - +30.32 ps / +10.34 ps
     - +32.11 ps / +9.46 ps
   * - top, setup at SS / hold at FF (sign-off)
     - +14.12 ps / +5.081 ps
     - +12.26 ps / +5.075 ps
   * - tile outline, utilization
     - 131.490 x 48.600 um, 59.06%
     - 134.244 x 49.680 um, 58.45%
   * - top outline
     - 176.418 x 532.710 um, 93,980 um2
     - 179.172 x 541.350 um, 96,995 um2
   * - tile IR drop (sign-off), together at 1.25x (``make targets``)
     - 0.23%; VDD 1.37%, VDD_CAL 0.92%
     - 0.29%; VDD 1.41%, VDD_CAL 1.34%
   * - placed instances, taps and fill apart (``make targets``)
     - 238,138
     - 256,060
   * - post-route stage: cells
     - 3 hold buffers, 13 resized (1 for slew)
     - 6 hold buffers, 3 threshold swaps
   * - post-route stage: nets routed again
     - 209 (35 changed, 174 moved by 2 repair rounds)
     - 19
   * - sign-off
     - tile SIGNOFF PASS (record and release runs, 27 and 28 checks); top SIGNOFF PASS in its release run (30 checks)
     - SIGNOFF PASS on all three, release runs pass
   * - ECO'd top
     - not built on this base
     - SIGNOFF PASS (31 checks)
   * - project checks
     - four-state fails (``scan_out[16]``); the others pass, one by one: flat timing +14.1 / +5.1 ps (+20.0 ps hold across tile edges), edge timing, model check, scan, power cycle, clamps, UPF, floorplan, targets, route check, each with its fault cases
     - 47 of 47 steps of ``make signoff`` passed

Release 1.5
-----------

Release 1.5 changes the top's base flow and leaves the RTL as it is. The flow now removes and adds cells in an order taken from names, puts the boundary buffers and their repeaters in after the clock tree (8_cts) so that the detailed route sees them, keeps M7 off the gcell that holds each tile edge, and reads the tile's views with an early companion whose hold checks carry the top's derates on the tile's own paths. The post-route stage (9_3_eco) repairs only what the extracted route shows and routes only the nets that it changes, with every other wire held, by the functional ECO's route and repair rounds (flow/eco/route.py, flow/eco/repair.sh). Release 1.4's functional ECO is then applied to the new base by its own scripts. The run that this section reports is runs/2026-12-26-release-1.5-one-run.rst (67188ef); the base flow's first run and its second build, at 6234dda, are in runs/2026-12-26-release-1.5-signoff.rst.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - item
     - release 1.5 (67188ef)
     - release 1.4 (7edaa80, 8be19d1)
   * - top, setup at SS / hold at FF (sign-off)
     - +12.26 ps / +5.075 ps
     - +13.77 ps / +6.598 ps
   * - top, flat timing, worst over modes
     - +12.3 ps / +5.1 ps
     - +13.8 ps / +6.5 ps
   * - flat hold across the tile edges at FF
     - +8.6 ps
     - +6.5 ps
   * - flow against flat timing, 20 thinnest edge hold paths
     - 0.5 to 1.4 ps less than flat
     - about 7 ps more than flat
   * - markers after the first detailed route
     - 0
     - 14, all on ``tile_out_valid[7]``
   * - post-route stage: cells added or resized
     - 6 hold buffers, 3 threshold swaps
     - 151 boundary buffers, 71 repeaters, 2 hold buffers, 4 threshold swaps
   * - post-route stage: nets routed again
     - 19, every other wire held
     - the whole die (37,395 nets)
   * - post-route stage: time at 14 threads
     - 6 minutes (7 at 6234dda)
     - 48 minutes
   * - top instances (``make targets``)
     - 256,060
     - 255,993
   * - ECO: cells added, removed, moved
     - 33, 8, 0
     - 30, 8, 0
   * - ECO: nets routed again
     - 84
     - 82
   * - ECO'd top: sign-off
     - SIGNOFF PASS (31 checks)
     - SIGNOFF PASS (31 checks)
   * - ECO'd top: setup at SS / hold at FF (sign-off)
     - +12.69 ps / +4.613 ps
     - +14.37 ps / +6.497 ps
   * - whole run of ``make signoff``, 14 threads
     - 3 h 32 min, 47 of 47 steps passed
     - 4 h 29 min, 43 of 43 steps passed

The base repeats exactly at 14 threads. The run at 67188ef wrote the same final DEF again, and its ECO'd top the same final DEF as the ECO redone at 7f29e6b on the base of 6234dda (SHA-256 81e0b3d831ae5cd4..., date line removed). At 6234dda, a second build of the top from another empty build folder at 14 threads wrote the same file at every stage of both levels as the run did: final DEF SHA-256 3d497c7717cc94c34996c6cca49d85253230a4d5c908a8dcaffc91afe513f30d, and the same database, netlist and SPEF (without its date line); its GDS differs only in the structures' time stamps. After the tile's own sign-off in the same folder, its sign-off of the top gave SIGNOFF PASS (30 checks) and every figure of the run's to the last digit (setup 0.01226 ns, hold 0.005075 ns, power 145.1 mW, wire length 3.1163e+05 um, cell area 5,814.1 um2). No other thread count was tried.

The markers of the first detailed route came from the global router: it took ``tile_out_valid[7]`` up to M7 in the gcell that holds ``u_tile7``'s east edge, 93% of it over the tile, and the detailed router made the layer change in the tile's M6 band. M7 is now blocked one gcell either side of each tile's west and east edges, so that net leaves the tile on M4 and changes layer in the next gcell east; the gcell grid and the tile's pin stay as they were. The post-route stage found no boundary cell left far from its pin, added 6 hold buffers and swapped 3 cells to a faster threshold, and routed their 19 nets with every other wire held, in a first pass and two repair rounds.

Release 1.4's ECO on the new base took the cones of release 1.4 again (17 gates, 1 flop, 8 cells removed, 73 nets to route), so its goals stood when its sign-off began. One new load, ``eco13566/A1``, stood 58 um from its net's nearest old pin across ``u_tile4``, under the 60 um from which the ECO gave a load a branch of its own, and read 320.5 ps of slew at SS against the limit of 320 ps. From 7f29e6b a branch starts at 40 um, which gives 3 more repeaters on this base; the goals' bounds and their history are in signoff/tic_top_eco.toml. The patches in eco/ are unchanged. The bench test ``pgood_lost_in_burst`` (eco/tb.patch) now covers a fall of ``cal_pgood`` while a host power-down waits for an LMS burst.

Release 1.4
-----------

Release 1.4 adds ``STATUS[5]`` ``PGOOD_LOST`` and ``CONFIG[15:12]`` ``REVISION`` (doc/interface.rst) as a functional ECO on the final database of release 1.3. The RTL and bench of release 1.3 stay as they are, and the changes are patches in eco/ that ``make eco-src`` applies to a copy under build/. From release 1.5 on, ``make signoff`` builds release 1.5's base from those sources and applies the ECO to it; release 1.4 itself is built from its commits. After the released top, ``make signoff`` runs the ECO (flow/eco): it synthesizes the patched RTL, copies the cones that change into the released database, routes the changed nets alone with every other wire kept, repairs the corner-spacing markers that ``drt::check_drc`` finds round them, and signs the result off with signoff/tic_top_eco.toml, whose ``[frozen]`` table starts from the released final database and includes the locked limits unchanged. It then runs the project's checks on the ECO'd top, each with its fault cases. The ECO's design and its first runs are in runs/2026-12-26-functional-eco.rst, and the run of ``make signoff`` that this section reports is runs/2026-12-26-release-1.4-signoff.rst.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - item
     - release 1.4 (ECO'd top)
     - release 1.3 (released top)
   * - sign-off verdict
     - SIGNOFF PASS (31 checks), and in a release run
     - SIGNOFF PASS (30 checks)
   * - setup at SS / hold at FF (sign-off)
     - +14.4 ps / +6.5 ps
     - +13.8 ps / +6.6 ps
   * - equivalence with the synthesized RTL
     - pass (the patched RTL's synthesis)
     - pass
   * - frozen against the released database
     - ports, pins, pin order, outline, placement, clock tree, M8, M9, V7, V8: no change but the listed ones
     - \-
   * - cells added, removed, resized, moved
     - 30, 8, 0, 0
     - \-
   * - nets routed again
     - 82 (72 that change pins, 8 that go, and 2 released neighbours), with every other wire the released one
     - \-
   * - routing, drc, lvs
     - clean
     - clean
   * - electrical, IR, power
     - pass; 145.10 mW
     - pass; 145.09 mW
   * - project checks
     - all pass with their fault cases, ``eco-route-check`` and ``eco-faults`` included (21 steps with the sign-off)
     - all pass (20 steps with the sign-off)
   * - scan chain 17
     - 2,352 flops, not inverted at ``scan_out[17]``
     - 2,351, inverted
   * - time from the released database
     - 39 minutes at 14 threads (first route pass 5, check and three repair rounds 25)
     - \-

Both tops come from the same run, so their figures compare directly; the released top's figures equal those of the run at 92b1050. The picture of the patch area (runs/img/tic_top_eco_area.png) is now from release 1.5 (section "Release 1.5").

Release 1.3
-----------

Release 1.3 reports the figures of ``make signoff`` at 92b1050, one run from an empty build folder (runs/2026-12-25-one-run-signoff.rst). Release runs of the sign-off command (``signoff run --release``) on that build:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - level
     - verdict
   * - ``tic_tile``
     - SIGNOFF PASS (28 checks passed; frozen, macros, antenna, rebuilt, levels and faults not applicable)
   * - ``tic_top``
     - SIGNOFF PASS (30 checks passed; frozen, antenna, rebuilt and faults not applicable)

Every project check of that run passed, each with its fault cases.

Release 1.2
-----------

Release 1.2 reports the figures of the second pass of ``make signoff`` at 5e0c9ea (runs/2026-12-25-clean-signoff-repeaters.rst). Release runs of the sign-off command (``signoff run --release``):

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - level
     - verdict
   * - ``tic_tile``
     - SIGNOFF PASS at 22d406c (28 checks passed; frozen, macros, antenna, rebuilt, levels and faults not applicable); the tile's inputs have not changed since, and the sign-off runs of e8a58bb and 5e0c9ea passed it with the same figures
   * - ``tic_top``
     - SIGNOFF PASS on the build of 5e0c9ea's second pass (29 checks passed; lock, frozen, antenna, rebuilt and faults not applicable; the lock is not applicable because the build's clone has no lock folder beside it)

That build comes from a run from an empty build folder at e8a58bb, redone from the top's ECO on at 5e0c9ea; no single run from an empty folder has given this result, and the project's model check of the top's Liberty fails on ``s_axi_wready`` on this build (under "Open").

Release 1.1
-----------

Release 1.1 reports the figures of the top built at beca553 and of the tile at 22d406c. Release runs of the sign-off command (``signoff run --release``):

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - level
     - verdict
   * - ``tic_tile``
     - SIGNOFF PASS at 22d406c (28 checks passed; frozen, macros, antenna, rebuilt, levels and faults not applicable); the tile's inputs have not changed since
   * - ``tic_top``
     - SIGNOFF PASS on the build of beca553 (30 checks passed; frozen, antenna, rebuilt and faults not applicable)

The project's own checks on that build pass except the model check of the top's Liberty (8 ports, under "Open"), and ``make signoff`` has not run from an empty build folder in one go.

Release 1.0
-----------

Release 1.0 reports the figures of commit b5ab005 (the top) and 22d406c (the tile), whose databases were built from the scripts of this repository. Release runs of the sign-off command (``signoff run --release``):

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - level
     - verdict
   * - ``tic_tile``
     - SIGNOFF PASS (28 checks passed; frozen, macros, antenna, rebuilt, levels and faults not applicable)
   * - ``tic_top``
     - SIGNOFF FAIL: 29 checks passed, electrical failed (``scan_out[0]`` to ``scan_out[4]`` without a port buffer, an open item, which the release bars do not allow)

The release is not signed off: every miss is listed under "Open" above and in signoff/pending.
