Both levels from an empty build folder at e8a58bb: repeaters on the ECO's long nets
====================================================================================

This record holds one ``make signoff`` from an empty build folder, at e8a58bb, and a second pass in a copy of its build folder at 5e0c9ea, which fixed the two misses that the first left. Figures are the sign-off command's unless the flow or a script is named; setup is at SS and hold the worst over corners and modes.

Before the run: the sized-up driver
-----------------------------------

The build of 28c5a98 (runs/2026-12-25-clean-signoff.rst) failed electrical on three pins, and a scratch route of the halfway repeaters of 08b5214 left one: ``place2692/A`` at 354.1 ps at SS, against 320. ``place2692`` is the BUFx2 repeater that drives ``s_axi_rdata[5]``'s long net, and 28c5a98 had sized it up to a BUFx12f. Its input net ``net4701`` runs 118 um from ``place4701``. On the 9_2_route database of that build, before the ECO, OpenSTA on the flow's SPEF, with a limit of 260 ps set for the listing (``report_check_types -max_slew``), listed 15 standard-cell pins over 260 ps, the worst ``place4698/A`` at 300.8 ps, and ``place2692/A`` was not among them. The ECO gives new guides to every net of a resized cell, and the incremental router took ``net4701`` on M2 and M3 only.

Fix (e8a58bb): no driver is sized up. Each new net whose farthest load stands more than 60 um from its driver gets as many BUFx6f repeaters, evenly spaced on the straight line between them, as keep each stretch within 60 um. On the 9_2_route database of 28c5a98 that gave 46 repeaters on 36 nets and no resized driver.

The run at e8a58bb
------------------

A fresh clone at e8a58bb with no build folder, ``make signoff NUM_CORES=10``, from 09:13 UTC. Stage times at 10 threads (two scratch jobs shared the machine for part of the top's first detailed route):

.. code-block:: text

   tile: synthesis to final database    09:13 to 09:31
   tile: sign-off                       09:32 to 09:42
   top: detailed placement to 9_1       09:47 to 09:59
   top: detailed route (9_2_route)      09:59 to 10:51   14 markers, all on tile_out_valid[7]
   top: ECO (9_3_eco)                   10:51 to 10:52
   top: ECO route (9_4_eco_route)       10:52 to 11:45   0 markers after the 6th pass
   top: final and GDS                   11:45 to 11:48
   top: sign-off                        11:48 to 12:20

The tile's sign-off passed (27 checks), figure for figure as at 22d406c and 28c5a98: setup +32.1 ps, hold +9.5 ps, 14.45 mW, 58.45%. Before the ECO, the top read -6.6 ps setup at SS and +3.1 ps hold at FF in the flow. The ECO put in the 150 boundary buffers and 46 repeaters, 2 hold buffers, and swapped 2 cells to a faster threshold; its repair ended at +3.5 ps setup on its parasitics. The top's sign-off:

.. code-block:: text

   FAIL  electrical   16 of 19 items passed, 674 s
           fail slew/func/SS: 1 pins over; worst boundary_repeater_7864/A 0.3235 ns (at most 0.32)
   FAIL  slack        52 of 54 items passed, 677 s
           fail setup/func/SS: -5.6e-05 ns (at least 0), u_distributor.state[0]$_SDFFE_PN0P_/QN to u_distributor.cb_data[13]$_DFF_P_/D; 1 of 16626 endpoints miss, by 5.6e-05 ns in all
   PASS  lvs          7 of 7 items passed, 653 s
   PASS  routing      6 of 6 items passed, 1467 s
   PASS  drc          3 of 3 items passed, 1842 s
   SIGNOFF FAIL tic_top (not signed off): 27 passed; failed: slack, electrical; not applicable: lock, frozen, antenna, rebuilt, faults

(the caloff and shift lines of each are the same pin and path). Hold passed at +5.6 ps (FF), power 145.09 mW, the VSS drop 1.78%. drc and lvs passed on a GDS made in the same run, the first time since the GDS rule was fixed at 54b16d7. The run was stopped after the top's sign-off, so the project's checks did not run on this build; they ran on the second pass.

Slew: a net round a tile
~~~~~~~~~~~~~~~~~~~~~~~~

``boundary_repeater_7864`` is the repeater on ``s_axi_rdata[5]``'s new net (``boundary_net_7763``). Its driver, ``place2692`` (BUFx2), stands in the channel south of ``u_tile0`` at (66.1, 469.8) um and the repeater 56 um north of it at (69.8, 526.2) um, past the tile (y 473.6 to 523.3 um). The final DEF has the net going west along M2 to x = 21.9 um, up M3 beside the tile's west edge and east again on M2: 145 um of wire, 26.8 fF, for a BUFx2. The straight line is no measure of such a route.

Fix (5e0c9ea, flow/top/boundary_buffers.tcl): a driver weaker than the repeater (by the drive in its cell name, and a block's pin counted as weakest) gets one more BUFx6f beside it, which drives the first stretch in its place; the driver is neither resized nor moved, so no other net is rerouted. On the 9_2_route database of e8a58bb this gives 71 repeaters on the same 36 nets (25 beside drivers).

Setup: the ECO's estimate
~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO repairs setup on the extracted parasitics of the nets that it leaves, and on wire-load models for the nets that it makes (OpenROAD's EST-0027). It stops at zero: on e8a58bb at +3.5 ps, and the route read -0.06 ps on ``u_distributor.cb_data[13]`` (the distributor's slice select, -6.6 ps before the ECO). On 28c5a98 the same repair ended at +14.3 ps and the route read +15.8 ps.

Fix (5e0c9ea, flow/top/eco.tcl): ``repair_timing -setup -setup_margin 10``, near three times the larger of the two measured moves (3.6 ps). On the 9_2_route database of e8a58bb the repair then ends at +11.4 ps, with 4 cells swapped to a faster threshold.

Second pass at 5e0c9ea
----------------------

The build folder of the run at e8a58bb was copied whole (``cp -a``, dates kept) into a fresh clone at 5e0c9ea, and ``make signoff NUM_CORES=14`` ran there from 12:24 UTC. 5e0c9ea changes flow/top/boundary_buffers.tcl and flow/top/eco.tcl only, which no stage before the ECO reads, so the content stamps kept the tile and the top up to the detailed route of the first run and redid the top from the ECO on. Every step of ``make signoff`` ran: both sign-off runs and every project check with its fault cases. Nothing in the folder came from a build other than the run at e8a58bb.

.. code-block:: text

   tile: sign-off                       12:24 to 12:33   SIGNOFF PASS, 27 checks
   top: ECO (9_3_eco)                   12:33 to 12:34
   top: ECO route (9_4_eco_route)       12:34 to 13:10   0 markers after the 5th pass
   top: final and GDS                   13:10 to 13:12
   top: sign-off                        13:12 to 13:34   SIGNOFF PASS, 29 checks

The ECO put in the 150 boundary buffers, 71 repeaters on 36 nets (25 of them beside a driver), 2 hold buffers, and swapped 4 cells to a faster threshold; its setup repair ended at +11.4 ps. The top's sign-off:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 680 s
   PASS  slack        54 of 54 items passed, 681 s
   PASS  lvs          7 of 7 items passed, 578 s
   figures: ... cell_area_um2=5807.1 wire_length_um=3.1299e+05 power_mw=145.09 period_ns=1 setup_slack_ns=0.014727 hold_slack_ns=0.006373 ...
   SIGNOFF PASS tic_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

.. code-block:: text

   figure                              28c5a98 (2nd pass)   e8a58bb            5e0c9ea (2nd pass)
   setup at SS, sign-off               +15.8 ps             -0.06 ps           +14.7 ps
   hold, worst, sign-off               +7.3 ps              +5.6 ps            +6.4 ps
   pins over the slew limit            3 (356.5 ps)         1 (323.5 ps)       0
   ECO setup repair ends at            +14.3 ps             +3.5 ps            +11.4 ps
   repeaters / sized-up drivers        0 / 6                46 / 0             71 / 0
   drc, lvs                            stale GDS            pass               pass
   routing markers                     0                    0                  0
   placed instances (make targets)     255,921              -                  255,992
   top verdict                         FAIL                 FAIL               SIGNOFF PASS

Placed instances are ``make targets``' count (fill apart, taps apart), against 209,700 to 256,300.

Project checks of the second pass
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The run ended with ``20 passed, 1 failed``: every step of ``make signoff`` but ``views-model``. Each check below ran on the second pass's final databases and netlists.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - ``signoff-tile``, ``signoff-top``
     - SIGNOFF PASS on both levels (27 and 29 checks; lock not applicable, since the clone has no lock folder beside it)
   * - ``scan-test-tile``, ``scan-test-top``
     - pass: 2 tile chains of 1,240 flops, 800 bits, 0 wrong; 20 top chains, 4,106 cycles, 0 failed; each fault case fails (191 wrong; chain 19 only)
   * - ``check-floorplan``, ``check-floorplan-faults-top``
     - pass; the fault case's pins off the north edge are rejected
   * - ``targets``, ``targets-faults``
     - pass: 255,992 instances, SLVT 0%, tile 58.45%, channels 8.06 to 8.11 um, aspect 3.021, VDD 1.41% and VDD_CAL 1.34% at 1.25 times the workload; every planted fault rejected
   * - ``flat-timing``, ``flat-timing-faults``
     - pass in all modes: +14.7 ps setup at SS, +6.4 ps hold at FF, +6.7 ps hold across tile edges; every planted fault rejected
   * - ``fourstate``, ``fourstate-faults``
     - pass, 506 cycles after the resets, no unknown control output; the damaged netlist fails (9 errors)
   * - ``power-cycle``, ``power-cycle-faults``
     - pass: VDD_CAL off 3 times and on 3 times, 5,581 cycles, 0 always-on flop or output unknowns, all 8 tiles hold the updated offsets after power-up 2; the four fault cases are each rejected
   * - ``check-clamps``, ``check-clamps-faults``
     - pass: 65 nets leave the region, through 65 clamps enabled from ``isolation_pass``; every planted fault rejected
   * - ``check-upf``, ``check-upf-faults``
     - pass; every planted fault rejected
   * - ``views``
     - pass: every view of both levels, with an early companion for each Liberty corner
   * - ``views-model``
     - **fail** on one port, ``s_axi_wready``: setup slack 630.3 ps in the model and 592.2 ps flat (+38.1 ps), hold 298.4 and 333.6 ps (-35.2 ps), against 30 ps. Every other group is within 9.7 ps (``jtx_data`` setup) and 7.2 ps (``jtx_data`` hold)
   * - ``views-model-faults``
     - pass: the FF model timed as the SS one fails on every group, and the SS model as its own early companion fails ``scan_out[19]``'s hold (548.9 ps in the model, 457.8 ps flat)

``s_axi_wready`` shares its driver with ``s_axi_awready``, whose buffer stands beside that pin; ``s_axi_wready``'s boundary buffer stands 94 um away, now reached through repeaters from a BUFx3 (at 28c5a98 a BUFx12f drove that wire, and the difference was +16.2 and -13.3 ps). Flat timing puts ``s_axi_wready`` 136.6 ps behind ``s_axi_awready`` in setup; the model puts it 104.4 ps behind. The cause in the model's arc has not been read; it is open.

Other runs on the way
---------------------

- A scratch route of e8a58bb's ECO on the 9_2_route database of 28c5a98 (``detail_route.tcl`` at 4 threads, outside ``make``) was killed by the kernel's out-of-memory handler at the second pass of the router (21.3 GB), while the clean run's own detailed route (22.6 GB) and a second scratch route ran beside it. On this machine (47 GB) one detailed route of the top at a time is the rule.
- The second scratch route was a probe of the ECO's incremental route: ``eco.tcl`` without the step that removes every wire, so that only the 360 nets with new guides had no wires, routed at 2 threads. The router's first pass read 0 violations at 10% and 307 at 20% (16.8 minutes, 18.9 GB); it was stopped there to keep memory for the clean run. It decides nothing; the ECO still routes the whole top again.
- A scratch route of 5e0c9ea's ECO on the 9_2_route database of e8a58bb was started and stopped after a few minutes, since the second pass routes the same ECO under ``make``.
