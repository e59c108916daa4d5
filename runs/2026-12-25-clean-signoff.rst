Both levels from an empty build folder: boundary buffers and early models
=========================================================================

This run is ``make signoff NUM_CORES=14`` in a fresh clone with no build folder, so that every stage of both levels, the sign-off command's run on each and every project check ran in one go. Before it, the model check of the top's hand-off Liberty was read port by port, and two causes were found and fixed. Figures are the flow's own at SS for setup and FF for hold unless sign-off is named; sign-off figures are in runs/signoff.csv.

The model check
---------------

On the build of beca553 ``make views-model`` failed on 8 ports, each by more than its 30 ps tolerance:

.. code-block:: text

   FAIL s_axi_wdata[3]: setup slack 588.5 ps in the model, 558.0 ps flat
   FAIL s_axi_wdata[8]: setup slack 637.3 ps in the model, 605.3 ps flat
   FAIL s_axi_wdata[12]: setup slack 641.3 ps in the model, 610.1 ps flat
   FAIL s_axi_wready: setup slack 706.2 ps in the model, 669.0 ps flat
   FAIL scan_out[5]: setup slack 540.2 ps in the model, 498.2 ps flat
   FAIL scan_out[5]: hold slack 217.4 ps in the model, 247.5 ps flat
   FAIL scan_out[9]: setup slack 455.3 ps in the model, 416.6 ps flat
   FAIL scan_out[19]: hold slack 548.5 ps in the model, 458.5 ps flat

Cause 1: the wire between the boundary cell and the pin
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The flat path to ``scan_out[5]`` ends on a repeater that repair put on the long net to the north edge, 178 um from the pin, and the last wire takes 68.6 ps:

.. code-block:: text

   1.6   16.5  295.8  648.4 v u_tile2/scan_out[1] (tic_tile)
   3.3   19.3   33.0  681.4 v place5220/Y (BUFx3_ASAP7_75t_R)
  23.7   15.5   34.6  716.0 v wire1242/Y (BUFx16f_ASAP7_75t_R)
        218.1   68.6  784.6 v scan_out[5] (out)

The model's arc for that pin is the BUFx16f's table moved by the arrival at its input, so the wire after it is in no arc, and the model's arrival is earlier in both setup and hold. The distance from each pin to its boundary cell (the driver for an output, the loads for an input), measured on the final database of beca553, sorts the ports as the check does: ``scan_out[5]`` 177.6 um, ``scan_out[9]`` 164.9 um, ``s_axi_wdata[12]`` 121.4 um, ``s_axi_wdata[8]`` 109.0 um, ``s_axi_wdata[3]`` 94.6 um, and ``s_axi_wready`` 94.2 um (it shares one net with ``s_axi_awready``, whose driver stands beside that pin). ``scan_out[0]`` to ``scan_out[4]``, whose buffers stand beside their pins since beca553, were within 6.4 ps. 151 ports had their boundary cell more than 20 um away, 423 more than 10 um.

Fix: the ECO (flow/top/boundary_buffers.tcl, called from eco.tcl ahead of its repairs) puts a BUFx4 beside each pin whose boundary cell stands more than 20 um away, after the port for an input and before the pin alone for an output. The clock ports and the two outputs on a tie cell are left out. On the routed database of beca553, the stage up to its guides gave 150 buffers, all legal within 0.2 um, and 311 nets with new guides, with the same 2 hold buffers and 2 resized cells as before.

Cause 2: one table for each arc
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scan_out[19]``'s buffer stands beside its pin, and its setup matched within 6.6 ps, but its hold slack was 90 ps larger in the model. Its shortest path starts at the chain's last flop (arrival 979.3 ps, rising), its longest at the isolation register through the clamp's enable (1107.3 ps, falling). ``write_timing_model`` writes one table for each output transition, from the latest arrival only: at the constraints' 10 fF the model's rising arc reads about 1,062 ps, the latest rising arrival, and hold is timed on it.

Fix: the hand-off views now include an early companion of each model (flow/handoff/early_model.tcl, ``<level>_<corner>_early.lib``), whose clock-to-output tables are moved, port by port, clock by clock and transition by transition, by the earliest arrival less the latest one, timed in the view's own session. The model check reads the model with ``read_liberty -max`` and the companion with ``-min``. The largest moves were 94.6 ps at SS and 49.4 ps at FF, both on ``scan_out[19]`` (falling). On the build of beca553, with the companion, ``scan_out[19]`` passes, and the ports that still miss are those of cause 1 (``scan_out[5]`` and ``[9]`` now in hold too, since the early arcs lack the same wire):

.. code-block:: text

   group          ports setup flat      model     diff  hold flat      model     diff  result
   s_axi_wdata       32      558.0      582.8     32.0      128.4      130.7    -20.8  FAIL
   s_axi_wready       1      669.0      706.2     37.2      243.9      214.6    -29.3  FAIL
   scan_out          20      149.6      156.0     42.0      190.0      186.1    -39.4  FAIL

A new fault case gives the model as its own early companion, as ``write_timing_model`` alone leaves it; the check must fail on ``scan_out[19]``'s hold, and on beca553 it did (548.5 ps in the model, 458.5 ps flat).

The whole run
-------------

The clone was made at 4ab3866 and ``make signoff NUM_CORES=14`` started in it with no build folder. The first pass built and signed off both levels (03:29 to 06:01 UTC) and ran the project's checks up to flat timing. The top's sign-off had failed electrical on two of the new boundary buffers, and the pass was stopped at 06:22, during the flat-timing fault case. The fix (28c5a98, under "Slew at two boundary buffers") changes flow/top/boundary_buffers.tcl and flow/top/eco.tcl only, which no stage before the ECO reads. The clone was moved to 28c5a98 and ``make signoff NUM_CORES=14`` ran again in the same build folder. The content stamps kept the tile and the top up to the detailed route, redid the top from the ECO on, and every step of the run ran again: both sign-off runs, and every project check with its fault cases. Nothing in the build folder came from an earlier build.

Stage times of the first pass at 14 threads: the tile from synthesis to its final database in 14 minutes, its sign-off in 8; the top's synthesis to detailed placement in about 8 minutes, 6_dpl to 9_1_repair in 13, the detailed route in 39, the ECO's route in 39, final and GDS in 3, its sign-off in 24.

The tile came out as at 22d406c, figure for figure (sign-off setup +32.1 ps at SS, hold +9.5 ps at FF, 14.45 mW, 58.45%). The top's stages up to global route gave the same slacks as the build of beca553 at 12 threads (after repair on the routes: +41.8 ps setup at SS, +9.0 ps hold at FF). The detailed route differed: 14 markers as before, all on ``tile_out_valid[7]``, but -7.6 ps setup before the ECO where beca553 had -5.8 ps.

Slew at two boundary buffers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first pass's ECO put 150 boundary buffers in, and its sign-off read setup +12.9 ps and hold +7.2 ps, with every check passing except one:

.. code-block:: text

   FAIL  electrical   10 of 19 items passed, 683 s
           fail slew/func/SS: 2 pins over; worst boundary_buffer_7864/A 0.4361 ns (at most 0.32), boundary_buffer_7861/A 0.3354 ns (at most 0.32)

Both buffers stand beside ``s_axi_rdata[9]`` and ``s_axi_rdata[5]``, 129 and 79 um from the BUFx2 repeaters that drive them. Before the ECO those repeaters drove the same wires to the pins, where no slew limit applies. The ECO's repairs did not see the slew, because the new net has no extracted parasitics in that session. Fix: an output's driver that drives more than 50 um to its boundary buffer is sized up to a BUFx12f of its own flavour, and any driver that is no buffer stops the stage. On the clean build's route that sized up 6 drivers, all BUFx2 or BUFx3 repeaters.

The second pass
~~~~~~~~~~~~~~~

The tile's sign-off passed again (27 checks). The top's ECO sized up the 6 drivers and put in the same 150 boundary buffers; its route converged to 0 markers in 39 minutes, and the final stage read +15.8 ps setup at SS and +7.3 ps hold at FF. The top's sign-off failed three checks:

.. code-block:: text

   FAIL  electrical   16 of 19 items passed, 552 s
           fail slew/func/SS: 3 pins over; worst place2692/A 0.3565 ns (at most 0.32), boundary_buffer_7864/A 0.3255 ns (at most 0.32)
   FAIL  lvs          0 of 3 items passed, 437 s
           fail gds/wires: 83499 wires, vias or pins of the database are missing from the GDS
           fail gds/cells: 1509 cells differ between the GDS and the database: place2756 (BUFx12f_ASAP7_75t_R) is not at its place in the GDS ...
   FAIL  drc          1 of 3 items passed, 1361 s
           fail gds/wires, gds/cells: as in lvs
   SIGNOFF FAIL tic_top (not signed off): 26 passed; failed: drc, lvs, electrical

The lvs and drc misses are the GDS: it was still the first pass's (05:36), while the final database was the second's (07:07). The GDS rule named ``final.def`` only, which has no recipe of its own, so make did not remake the GDS after the final stage within the same run. A four-line makefile of that shape shows the same; both levels' GDS rules now name ``final.odb`` as well (54b16d7). Setup (+15.8 ps at SS), hold (+7.3 ps at FF), routing (0 markers), IR, clocks, power (145.09 mW) and every other check passed.

The electrical misses are three pins at SS only, on long nets that the ECO made: ``place2692/A`` 356.5 ps (the sized-up driver of ``s_axi_rdata[5]``, whose own input net grew), ``boundary_buffer_7864/A`` 325.5 ps (``s_axi_rdata[9]``) and ``wire1710/A`` 323.7 ps (after ``s_axi_wdata[1]``'s boundary buffer), against 320 ps. The final DEF has those three nets on M2 and M3 only (112 and 128 um, 107 and 69 um, 84 and 114 um of wire): the incremental router gives the ECO's new nets guides on the lowest layers, and their resistance sets the slew, whatever the driver.

A third attempt, halfway repeaters
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

flow/top/boundary_buffers.tcl now also puts a BUFx6f halfway between the driver and the farthest load of each new net longer than 60 um, before that load alone. On the second pass's route (9_2_route), the ECO put in 36 such repeaters (60 to 134 um nets), beside the 150 boundary buffers and 6 sized-up drivers, and gave 356 nets new guides. That ECO was routed in a scratch folder (``detail_route.tcl`` at 8 threads, outside ``make``); its result is under "Scratch route of the repeaters" below: 1 pin over the limit where there were 3. ``make signoff`` has not run with it.

Project checks of the second pass
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every step of ``make signoff`` ran on the second pass's databases and netlists, each with its fault case:

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - ``signoff-tile``
     - SIGNOFF PASS, 27 checks (lock not applicable: the clone has no lock folder beside it)
   * - ``scan-test-tile``
     - pass, 2 chains of 1,240 flops, 800 bits, 0 wrong; the swapped-link fault case fails (191 wrong)
   * - ``signoff-top``
     - SIGNOFF FAIL, 26 passed; failed drc, lvs (stale GDS) and electrical (3 pins)
   * - ``scan-test-top``
     - pass, 20 chains, 4,106 cycles; the fault case fails chain 19 only
   * - ``check-floorplan``, ``check-floorplan-faults-top``
     - pass; the fault case's pins off the north edge are rejected
   * - ``targets``, ``targets-faults``
     - pass: 255,921 instances, SLVT 0%, tile 58.45%, channels 8.06 to 8.11 um, aspect 3.021, VDD 1.41% and VDD_CAL 1.34% at 1.25 times the workload; every planted fault rejected
   * - ``flat-timing``, ``flat-timing-faults``
     - pass in all modes: +15.8 ps setup at SS, +6.2 ps hold at FF, +6.2 ps hold across tile edges; the tightened clock, the missing SPEF and the SPEF without a net are rejected
   * - ``fourstate``, ``fourstate-faults``
     - pass, 506 cycles after the resets, no unknown control output; the damaged netlist fails
   * - ``power-cycle``, ``power-cycle-faults``
     - power cycle passes: VDD_CAL off 3 times and on 3 times, 5,581 cycles, 0 always-on flop or output unknowns, all 8 tiles hold the updated offsets after power-up 2; the four fault cases (an open clamp, no region reset, a cal_pgood ignored, a tile not refreshed) are each rejected
   * - ``check-clamps``, ``check-clamps-faults``
     - pass: 65 nets leave the region, through 65 clamps enabled from ``isolation_pass``; every planted fault rejected
   * - ``check-upf``, ``check-upf-faults``
     - pass; every planted fault rejected
   * - ``views``
     - pass: every view of both levels, with an early companion for each Liberty corner
   * - ``views-model``, ``views-model-faults``
     - pass: every port within 30 ps, the worst ``s_axi_wready`` at +16.2 ps setup and -13.3 ps hold (the table in the integration notes, "Hand-off views"); the FF model timed as the SS one fails on every group, and the SS model as its own early companion fails on ``scan_out[19]``'s hold (551.9 ps in the model, 459.6 ps flat)

Scratch route of the repeaters
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO of 08b5214 (150 boundary buffers, 6 drivers sized up, 36 halfway repeaters, 2 hold buffers, 4 cells swapped to a faster threshold) was run on the second pass's 9_2_route database in a scratch folder, routed there by flow/top/detail_route.tcl at 8 threads (5,785 violations after the first pass, 0 after the fifth, 49 minutes) and finished by flow/top/finish.tcl. Its slews were read with OpenSTA on the flow's SPEF at SS, ``report_check_types -max_slew``. The same session on the second pass's final database gives the sign-off command's three figures to the picosecond (356.51, 325.55 and 323.74 ps), so it stands in for sign-off's electrical item here; sign-off itself has not run on this route.

.. code-block:: text

   pin                      second pass   with repeaters
   place2692/A                  356.5 ps        354.1 ps
   boundary_buffer_7864/A       325.5 ps        (repeated, under the limit)
   wire1710/A                   323.7 ps        232.6 ps
   pins over 320 ps                    3               1
   setup at SS, flow            +15.8 ps        +12.3 ps
   hold at FF, flow              +7.3 ps         +5.4 ps

The pin left is the input of ``s_axi_rdata[5]``'s sized-up driver. Its input net (``net4701``, from ``place4701``) is not one of the new nets: the ECO routes every net again, and this one, rerouted on new guides because its load was resized, runs on M2 and M3 only (84 and 114 um in the second pass). The repeaters do not reach it.

The run ended with ``20 passed, 1 failed``: every step but ``signoff-top``.
