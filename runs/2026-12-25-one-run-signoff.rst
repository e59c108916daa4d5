Both levels from an empty build folder at 92b1050, in one run
===============================================================

This record holds one ``make signoff`` from an empty build folder at 92b1050, in the repository's own checkout, with the lock folder beside it. Figures are the sign-off command's unless the flow or a script is named; setup is at SS and hold the worst over corners and modes.

Before the run: the model's arc for s_axi_wready
-------------------------------------------------

The second pass at 5e0c9ea (runs/2026-12-25-clean-signoff-repeaters.rst) failed the model check on ``s_axi_wready`` only: setup slack 630.3 ps in the model against 592.2 ps flat (+38.1 ps), hold 298.4 against 333.6 ps (-35.2 ps), with 30 ps allowed. These sessions ran on that build's final database and SPEF at SS, with the hand-off's constraints (no driving cell, derates 1.0, no uncertainty), as flow/handoff/views.tcl sets them:

.. code-block:: text

   session                                              s_axi_wready, latest arrival   model, cell_rise at 2.88 fF
   write_timing_model alone, as the hand-off runs it    -                              853.4 ps (the hand-off's Liberty)
   report_checks, outputs at their 10 fF                904.1 ps (rise)                -
   report_checks, every output at 0 fF                  853.0 ps                       -

The path is ``u_axi_slave.s_axi_awready`` (SDFHx1), ``_14510_`` (INVx4), ``place2745`` (BUFx3), ``boundary_repeater_7920`` and ``_7919`` (BUFx6f), ``boundary_buffer_7918`` (BUFx4), ``s_axi_wready``. ``place2745`` stands 5.8 um from ``s_axi_awready`` and drives that pin directly, and the ECO's boundary buffer for ``s_axi_wready`` (94 um away) hangs on the same net. write_timing_model times each output with every other output unloaded: with ``s_axi_awready``'s 10 fF gone, ``place2745`` drives 1.9 fF in place of 11.9 fF, and the two stages after it gain the rest through the sharper slew. The model's arc for ``s_axi_wready`` is then the arrival with every output unloaded (853.0 ps against 853.4 ps), and no table of its own load can give back a load on another pin. A session that had timed the design before write_timing_model gave a different Liberty again (909.9 ps, and up to 76 ps off on 24 other ports), so the hand-off keeps writing the model first in its session, as before.

Fix (92b1050, flow/top/boundary_buffers.tcl): an output whose net carries another output, or a load whose combinational fanout reaches one, gets a buffer beside its pin as well, so that the pin's net carries that pin alone; the ECO stops with an error if any output's net still leads to another output afterwards. On the 9_2_route database of 5e0c9ea's build the rule's test (``shared_output``), run over every output, lists ``s_axi_awready`` and ``s_axi_wready`` and no other port (constant nets apart: ``s_axi_bresp[0]`` and ``s_axi_rresp[0]`` share a tie cell, and carry no arc); on that build's final database, after its ECO, it lists ``s_axi_awready``, whose net fed ``s_axi_wready``'s repeaters. ``buffer_far_ports`` on the 9_2_route database of 5e0c9ea's build, in a session of its own, buffered 151 ports and its closing check passed.

The run
-------

``make signoff NUM_CORES=14`` in the checkout at 92b1050, with ``build/`` a link to an emptied folder, from 15:17 UTC. Stage times (the ends of each stage's database):

.. code-block:: text

   tile: synthesis to final database    15:17 to 15:30
   tile: sign-off                       15:30 to 15:39   SIGNOFF PASS, 28 checks
   top: synthesis to 9_1_repair         15:40 to 15:56
   top: detailed route (9_2_route)      15:56 to 16:31   14 markers, all on tile_out_valid[7]
   top: ECO (9_3_eco)                   16:31 to 16:32
   top: ECO route (9_4_eco_route)       16:32 to 17:09   0 markers after the 5th pass
   top: final and GDS                   17:09 to 17:11
   top: sign-off                        17:11 to 17:32   SIGNOFF PASS, 30 checks
   project checks                       17:32 to 19:06   21 passed, 0 failed

Before the ECO the top read -6.6 ps setup at SS and +3.1 ps hold at FF in the flow, as in the run at e8a58bb, whose inputs up to the route were the same. The ECO put in 151 boundary buffers (150 far from their pins, and ``s_axi_awready`` for its shared net), 71 repeaters on 36 nets, 2 hold buffers, and swapped 4 cells to a faster threshold; its setup repair ended at +11.4 ps. After the ECO route the flow read +13.8 ps setup and +6.6 ps hold on extracted wires.

The sign-off command, tile:

.. code-block:: text

   figures: ... cell_area_um2=3728 wire_length_um=90769 power_mw=14.45 period_ns=1 setup_slack_ns=0.032108 hold_slack_ns=0.009461 ...
   SIGNOFF PASS tic_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

and top:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 572 s
   PASS  slack        54 of 54 items passed, 573 s
   PASS  lvs          7 of 7 items passed, 494 s
   PASS  routing      6 of 6 items passed, 1165 s
   PASS  drc          3 of 3 items passed, 1180 s
   figures: ... cell_area_um2=5807.2 wire_length_um=3.1298e+05 power_mw=145.09 period_ns=1 setup_slack_ns=0.01377 hold_slack_ns=0.006598 ...
   SIGNOFF PASS tic_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The lock check is applicable here (the earlier clean runs ran in clones without the lock folder beside them) and passes on both levels. The VSS drop of the top is 1.78%.

.. code-block:: text

   figure                              5e0c9ea (2nd pass)   92b1050 (one run)
   setup at SS, sign-off               +14.7 ps             +13.8 ps
   hold, worst, sign-off               +6.4 ps              +6.6 ps
   pins over the slew limit            0                    0
   boundary buffers / repeaters        150 / 71             151 / 71
   routing markers, drc, lvs           0, pass, pass        0, pass, pass
   model check, worst port             s_axi_wready +38.1   jtx_data +9.4 (s_axi_wready +5.1)
   top verdict                         SIGNOFF PASS         SIGNOFF PASS
   run from an empty folder            no (from the ECO)    yes

Project checks
~~~~~~~~~~~~~~

The run ended with ``21 passed, 0 failed``: every step of ``make signoff``, each on this run's final databases and netlists.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - ``signoff-tile``, ``signoff-top``
     - SIGNOFF PASS on both levels (28 and 30 checks, the lock check included)
   * - ``scan-test-tile``, ``scan-test-top``
     - pass: 2 tile chains of 1,240 flops, 800 bits, 0 wrong; 20 top chains, 4,106 cycles, 0 failed; each fault case fails (chain 0 of the tile with swapped links; chain 19 only at the top, 376 bits wrong)
   * - ``check-floorplan``, ``check-floorplan-faults-top``
     - pass; the fault case's pins off the north edge (``scan_in[19]`` west, ``s_axi_rvalid`` east) are rejected
   * - ``targets``, ``targets-faults``
     - pass: 255,993 instances (top 36,671 cells and 2 macros, 8 tiles of 27,415 cells), SLVT 0% on both levels, tile 58.45%, channels 8.06 to 8.11 um, aspect 3.021, VDD 1.41% and VDD_CAL 1.34% at 1.25 times the workload; every planted fault rejected
   * - ``flat-timing``, ``flat-timing-faults``
     - pass in all modes: +13.8 ps setup at SS, +6.5 ps hold at FF, boundary hold +6.5 ps at FF, 0 unannotated drivers; the tightened clock, the missing SPEF and the SPEF without a net are rejected
   * - ``fourstate``, ``fourstate-faults``
     - pass, 506 cycles after the resets, no unknown control output, 497 output words checked; the damaged netlist fails (9 errors)
   * - ``power-cycle``, ``power-cycle-faults``
     - pass: VDD_CAL off 3 times and on 3 times, 5,581 cycles, 0 always-on flop or output unknowns, all 8 tiles hold the updated offsets after both power-ups; the four fault cases fail (21, 22, 103 and 3 errors)
   * - ``check-clamps``, ``check-clamps-faults``
     - pass: 65 nets leave the region, through 65 clamps enabled from ``isolation_pass``; every planted fault rejected
   * - ``check-upf``, ``check-upf-faults``
     - pass: 17,552 cells of PD_CAL by name, none off VDD_CAL or outside the fence, 65 isolation loads all clamps; every planted fault rejected
   * - ``views``
     - pass: every view of both levels, each Liberty corner from a session of its own with its early companion
   * - ``views-model``
     - pass on every port: worst ``jtx_data`` (+9.4 ps setup, -6.8 ps hold); ``s_axi_wready`` +5.1 and -3.5 ps (+38.1 and -35.2 ps at 5e0c9ea), ``s_axi_awready`` +5.1 and -3.4 ps
   * - ``views-model-faults``
     - pass: the FF model timed as the SS one fails on every group, and the SS model as its own early companion fails ``scan_out[19]``'s hold (547.5 ps in the model, 456.6 ps flat)

The model check's lines for the two ports, from ``build/handoff/model/SS.log``:

.. code-block:: text

   group          ports setup flat      model     diff  hold flat      model     diff  result
   jtx_data         384      314.3      323.1      9.4      100.4       95.4     -6.8  pass
   s_axi_awready      1      697.9      703.0      5.1      231.8      228.4     -3.4  pass
   s_axi_wready       1      623.3      628.4      5.1      303.3      299.8     -3.5  pass

After the run, a fault case for the ECO's closing check was added as the step ``eco-output-nets-faults`` of ``make signoff`` (tests/cases/boundary_shared_output.tcl): ``buffer_far_ports`` on the routed top before the ECO, with the buffer that gives ``s_axi_awready`` a net of its own left out. It ran on this run's 9_2_route database, by the recipe's commands outside ``make``, and the ECO's check stopped as it must:

.. code-block:: text

   planted: no buffer before s_axi_awready
   Error: boundary_shared_output.tcl, 33 s_axi_awready: its net still leads to another output after the boundary buffers

The same procedure without the planted fault is this run's ECO, which passed the check. ``make signoff`` has not run with that step in its list.

Release runs
~~~~~~~~~~~~

``signoff run --release`` on this build, after ``make signoff`` had written the sign-off folders: ``SIGNOFF PASS tic_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults`` (setup +13.8 ps, hold +6.6 ps, 145.09 mW) and ``SIGNOFF PASS tic_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults``.

Still open after this run
-------------------------

- The ECO routes the whole top again (37 minutes at 14 threads here); routing only its changed nets has not converged in the attempts of runs/2026-12-24-top-eco.rst, runs/2026-12-24-top-closure.rst and runs/2026-12-25-clean-signoff-repeaters.rst.
- The ECO's setup margin of 10 ps was taken from two builds (e8a58bb and 28c5a98). In the two builds since, its repair ended at +11.4 ps and the route read +14.7 ps (5e0c9ea) and +13.8 ps (this run).
- write_timing_model gives a different Liberty when the session has timed the design before it (above). The hand-off writes the model first in its session; the model check is what shows that the result matches flat timing.
