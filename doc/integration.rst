Integration notes
=================

``tic_top`` corrects the interleaving mismatch and the static nonlinearity of a 32 GS/s time-interleaved ADC. It takes one word of 32 ten-bit codes a cycle at 1.0 GHz and delivers 32 corrected 12-bit samples 11 + 2N cycles later, where N is the polynomial order. The block is built at N = 2, so the latency is 15 cycles. It contains eight hardened ``tic_tile`` instances, two ``fakeram7_128x64`` macros and a calibration region on its own supply, VDD_CAL, which the board regulator switches. Ports, registers and the host procedures are specified in the interface, and the arithmetic, calibration, floorplan and budgets in the plan.

Instantiation
-------------

``tic_top`` is instantiated once, with no parameters. The polynomial order is fixed when the block is built and can be read from ``CONFIG``. The block is 176.418 um wide and 532.710 um tall (179.172 by 541.350 um up to release 1.5). It uses every metal layer from M1 to M9, with signals on M1 to M7 and the supply straps on M7 to M9, so no chip route may cross it. Its supplies come only from the bumps over it.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - interface
     - ports
     - edge
   * - converter back end
     - ``adc_data[319:0]``, ``adc_valid``
     - west, beside the tile rows
   * - JESD204C transport
     - ``jtx_data[383:0]``, ``jtx_valid``
     - east, beside the tile rows
   * - core clock and reset
     - ``clk``, ``rst_n``
     - west, mid-height
   * - AXI4-Lite
     - ``s_axi_aclk``, ``s_axi_aresetn``, ``s_axi_*``
     - north
   * - test
     - ``scan_en``, ``scan_in[19:0]``, ``scan_out[19:0]``
     - north
   * - regulator
     - ``cal_pgood``
     - north
   * - supplies
     - ``VDD``, ``VDD_CAL``, ``VSS``
     - bumps on M9

The block has no back-pressure. It accepts a word every cycle, and ``jtx_data`` is zero whenever ``jtx_valid`` is low.

Pin placement
-------------

Pins are placed by the top's floorplan script on the die boundary. West and east pins are on M4, north pins on M5. Tile 0 is at the north, and tile k carries positions 4k to 4k+3, so each converter code enters and each corrected sample leaves beside the tile that corrects it.

.. list-table::
   :header-rows: 1
   :widths: 30 10 10 50

   * - pins
     - edge
     - layer
     - placement
   * - ``adc_data[40k+39:40k]``
     - west
     - M4
     - spread evenly over the row of ``u_tile``\ k (pitch 1.242 um), from bit 40k+39 at the south end to bit 40k at the north end
   * - ``jtx_data[48k+47:48k]``
     - east
     - M4
     - spread evenly over the row of ``u_tile``\ k (pitch 1.035 um), from bit 48k+47 at the south end to bit 48k at the north end
   * - ``adc_valid``, ``clk``, ``rst_n``
     - west
     - M4
     - in the channel between ``u_tile3`` and ``u_tile4``, in that order from south to north
   * - ``jtx_valid``
     - east
     - M4
     - in the same channel
   * - ``scan_in[19]``, ``scan_en``, ``scan_in[18:0]``, ``cal_pgood``, ``s_axi_*``, ``scan_out[18:0]``, ``scan_out[19]``
     - north
     - M5
     - in that order from west to east, spread evenly over the whole width (150 pins, pitch 1.194 um). The ``s_axi_`` pins, ``s_axi_aclk`` among them, are in dictionary order of their names, and the bits of each scan bus run from the high index to the low one.
   * - ``VDD``, ``VDD_CAL``, ``VSS``
     - top
     - M9
     - bumps, under "Bumps and IR drop"

``scan_in[19]`` and ``scan_out[19]`` carry the region's chain and sit at the two ends of the north edge, over the west and east strips that their wires follow south to the region. The register interface takes the middle of the north edge.

The tiles of the routed top stand at the following rows (R0, from x = 22.464 um to 156.708 um). The channels between them are 8.06 to 8.11 um, because each tile is snapped to its pins' tracks.

.. list-table::
   :header-rows: 1

   * - instance
     - y (um)
   * - ``u_tile0``
     - 473.616 to 523.296
   * - ``u_tile1``
     - 415.824 to 465.504
   * - ``u_tile2``
     - 358.032 to 407.712
   * - ``u_tile3``
     - 300.240 to 349.920
   * - ``u_tile4``
     - 242.496 to 292.176
   * - ``u_tile5``
     - 184.704 to 234.384
   * - ``u_tile6``
     - 126.912 to 176.592
   * - ``u_tile7``
     - 69.120 to 118.800

The north band lies above ``u_tile0``. Below ``u_tile7`` lie the always-on band and, under y = 55.2 um, the calibration region. The two SRAMs (16.72 x 21.6 um) sit in the region's south-west and south-east corners at y = 1.104 um.

Clocks
------

.. list-table::
   :header-rows: 1

   * - port
     - clock
     - ``func``, ``caloff``
     - ``shift``
   * - ``clk``
     - ``clk``
     - 1.0 GHz
     - 100 MHz
   * - ``s_axi_aclk``
     - ``axi_clk``
     - 500 MHz
     - 100 MHz

The block contains no clock divider. ``s_axi_aclk`` must be divided by two from ``clk`` outside the block, so that its rising edges fall on every other rising edge of ``clk`` at the block's pins. The constraints give both clocks their first rising edge at 0 and ``axi_clk`` a 50% duty cycle, and the testbench makes ``axi_clk`` by toggling it at every rising edge of ``clk``. In ``shift`` both clocks are timed at 10 ns with their rising edges together, so ``s_axi_aclk`` then runs at the frequency of ``clk``, as the scan testbench drives it.

Paths between the two clocks are timed as synchronous, with no exception and no synchronizer. An AXI access crosses to ``clk`` and back through registers that hold it until the other side has taken it, and every such path has at least one period of ``clk``. Note that ``clk`` enters on the west edge and ``s_axi_aclk`` on the north edge, and any offset between them at the pins counts against those paths as skew. Inside the block the ``axi_clk`` registers are balanced against the mean arrival of the ``clk`` registers on estimated wires. On the extracted wires of release 1.6's final database (build of 22fb0cf, read by the flat session of ``make views-model``; run record "Release 1.6: the post-route stage's markers and slew, and the sign-off of tile and top") the mean arrivals at SS are 534.8 ps on ``clk`` and 553.5 ps on ``axi_clk``, counted from the clock pins. No figure was read on release 1.5's final database. The model check takes its own from the flat netlist of the build that it checks. Every clock is timed with 30 ps of setup and 8 ps of hold uncertainty.

``cal_pgood`` is asynchronous and passes a two-stage synchronizer on ``clk``.

Resets
------

Both resets are synchronous and active low, so each clock must run while its reset is asserted, and the chip must release each one in step with its own clock.

.. list-table::
   :header-rows: 1
   :widths: 20 15 25 40

   * - reset
     - clock
     - minimum length
     - timing at the pin
   * - ``rst_n``
     - ``clk``
     - 8 cycles of ``clk``
     - like ``adc_data``, 450 ps input delay
   * - ``s_axi_aresetn``
     - ``axi_clk``
     - 4 cycles of ``axi_clk``
     - like the AXI inputs, 1.0 ns input delay

Either reset may be asserted alone or with the other, in any order. What each does alone is given in the interface, under "Resets". After both, the region is off and isolated, ``FREEZE`` is set and ``CAL_ON`` is cleared, so the host powers the region up as under "Calibration supply". ``CTRL`` and ``STEP`` survive ``rst_n``, so a block that had calibration on powers the region up again after ``rst_n`` alone, while ``s_axi_aresetn`` sets ``FREEZE`` and starts a power-down.

The first word that the block corrects after ``rst_n`` is the one sampled at the second rising edge of ``clk`` at which ``rst_n`` is high. The word sampled at the first such edge is dropped. An AXI transfer may be accepted in the cycle after ``s_axi_aresetn`` is sampled high, and after ``rst_n`` in the cycle after the second edge of ``s_axi_aclk`` that samples ``rst_n`` high.

Port timing
-----------

Every budget is the delay outside the block, counted from the block's mean clock arrival at its registers (the constraints name the register nearest that mean as the reference). The minimum delay outside is 0 on every port. Every input is timed with a ``BUFx2_ASAP7_75t_R`` driver and every output with a 10 fF load.

.. list-table::
   :header-rows: 1
   :widths: 32 16 18 18 16

   * - ports
     - clock
     - ``func``, ``caloff``
     - ``shift``
     - direction
   * - ``adc_data``, ``adc_valid``, ``rst_n``
     - ``clk``
     - 450 ps
     - 450 ps
     - input
   * - ``jtx_data``, ``jtx_valid``
     - ``clk``
     - 400 ps
     - 400 ps
     - output
   * - ``s_axi_*`` inputs other than ``s_axi_aclk``
     - ``axi_clk``
     - 1.0 ns
     - 1.0 ns
     - input
   * - ``s_axi_*`` outputs
     - ``axi_clk``
     - 1.0 ns
     - 1.0 ns
     - output
   * - ``scan_in``, ``scan_out`` except chain 18
     - ``clk``
     - 200 ps
     - 2.0 ns
     - input, output
   * - ``scan_in[18]``, ``scan_out[18]``
     - ``axi_clk``
     - 400 ps
     - 2.0 ns
     - input, output
   * - ``scan_en``
     - none
     - held at 0
     - held at 1
     - input
   * - ``cal_pgood``
     - none
     - at most 1.0 ns from the pin to the first synchronizer stage, clock latency ignored
     - the same
     - input

The scan budgets in ``func`` and ``caloff`` are a fifth of each port's own clock on each side, in the constraints and in the sign-off configurations alike: 400 ps on ``axi_clk`` for chain 18.

Calibration supply
------------------

VDD must be on whenever the block is used. VDD_CAL may be off while VDD is on, but must never be on while VDD is off. The UPF's power-state table holds these two states (``run`` and ``cal_off``). The host sequences the rail as follows, and the interface gives the details under "Power-down and power-up".

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - step
     - power-down
     - power-up
   * - 1
     - write ``CTRL`` with ``CAL_ON`` at 0, and ``FREEZE`` at 1 to hold the coefficients
     - switch VDD_CAL on
   * - 2
     - wait until ``STATUS.CAL_OFF`` reads 1, at most 200 cycles of ``clk`` after the write takes effect
     - write ``CTRL`` with ``CAL_ON`` at 1 (this may come before the rail is up)
   * - 3
     - switch VDD_CAL off
     - wait until ``STATUS.CAL_READY`` reads 1, then clear ``FREEZE``

The power controller carries out each sequence on ``clk``. Going down, it raises isolation in the first cycle in which ``CAL_ON`` is 0 and no LMS write burst is in progress, then stops the region's clock and asserts the region's reset in the next cycle, and ``CAL_OFF`` then reads 1. Coming up, once ``CAL_ON`` is 1 and the synchronized ``cal_pgood`` is high, it runs the region's clock with the region's reset asserted for 16 cycles, releases the reset, waits 4 cycles and releases isolation, and ``CAL_READY`` then reads 1. A power-up that is cancelled before isolation is released returns the region to off.

The regulator's power-good drives ``cal_pgood``. It must be high only while VDD_CAL is within its operating range, and low while the rail is off or ramping. ``STATUS.PGOOD`` reads the synchronized value. While the synchronized ``cal_pgood`` is low, the block holds the region isolated, its clock stopped and its reset asserted, whatever ``CTRL`` holds. A fall of ``cal_pgood`` does all three at one edge. The clamps close at most about 5 ns after ``cal_pgood`` falls at the pin (the wire to the synchronizer, three cycles of synchronizing and one for the isolation register), so on a rail fault that the host did not request, ``cal_pgood`` must fall at least that long before the rail leaves its range.

To load coefficients from the host, set ``FREEZE``, write the ``COEF`` registers, write ``COMMAND.COMMIT`` and wait until ``STATUS.REFRESH_BUSY`` reads 0. A write to ``COEF`` with ``FREEZE`` at 0 is refused with SLVERR.

Bumps and IR drop
-----------------

Bumps are 16 um pads on M9 at 50 um pitch in both directions, four columns centred across the die (the first at x = 13.2 um on the die of release 1.6, 176.418 x 532.710 um; 14.6 um on release 1.5's) and eleven rows from y = 11.9 um northward, 44 bumps in all. The row over the calibration region lies over the middle of the two SRAMs, with VDD_CAL at both ends, so each VDD_CAL bump stands over one SRAM. The first row above the region has VSS at both ends, the nearest VSS to the SRAMs after the region row. Every row above the region holds two VDD and two VSS bumps, alternating from the edges inward, so that neither rail has a column of its own.

.. list-table::
   :header-rows: 1

   * - row
     - y (um)
     - over
     - x = 13.2
     - 63.2
     - 113.2
     - 163.2 um
   * - 0
     - 11.9
     - region, SRAMs
     - VDD_CAL
     - VSS
     - VSS
     - VDD_CAL
   * - 1, 3, 5, 7, 9
     - 61.9, 161.9, 261.9, 361.9, 461.9
     - always-on band, tile column
     - VSS
     - VDD
     - VDD
     - VSS
   * - 2, 4, 6, 8, 10
     - 111.9, 211.9, 311.9, 411.9, 511.9
     - tile column
     - VDD
     - VSS
     - VSS
     - VDD

That gives 20 VDD, 2 VDD_CAL and 22 VSS bumps. The map is computed by the top's bump script from the die and the placed SRAMs, and the IR script writes it into the sign-off configuration as the M9 straps under each pad, which feed the analysis. The supply pins of the top's LEF are the grid's M9 straps (2 um every 6 um for each net), not the pads, so the chip's bumps must land at the positions above.

The static drop is held within 3% on VDD and on VDD_CAL at 1.25 times the power of the sustained workload (full-scale random codes with calibration running), with each SRAM counted as 3 mW. The top takes 2.1% at the workload and the tile 0.3%. The analysis starts at the pad footprint of each bump, so the drop in the bumps, the package and the board is the chip's. The sign-off run of the routed top at 035ec7a read the following drops at the workload.

.. list-table::
   :header-rows: 1

   * - net
     - worst drop
     - limit
   * - VDD
     - 1.07%
     - 2.1%
   * - VDD_CAL
     - 1.01% (estimate)
     - 2.1%
   * - VSS
     - 1.79% at the east SRAM's pin (estimate)
     - 2.1%

Power
-----

The figures below are at TT on the bench's sustained workload (``+test=workload``: full-scale random codes on every position, one word a cycle, calibration running, the coefficients starting at the identity and moved by the LMS engine, 23,235 ns), as the sign-off command's power check computes them on the final netlist with extracted parasitics, split by supply with the instances' power nets (scripts/instance_supplies.tcl and scripts/power_breakdown.py). They come from the build of 3def7f3 (tile) and e81c7a5 (top), recorded in the run record "Release 1.6: the builds that found the power changes' faults"; the signed-off build of 22fb0cf reads the same totals in sign-off (114.16 mW at the top, 11.37 mW a tile) and was not split by supply. Each SRAM counts as its Liberty view gives it plus the specification's 3 mW, so every figure on VDD_CAL is an estimate. ``caloff`` has no run of its own on this workload: its VDD figure is the ``func`` figure of the always-on cells and the tiles, whose activity the region does not drive apart from the refresh streams, and VDD_CAL is off, so both are estimates.

.. list-table::
   :header-rows: 1

   * - level, mode
     - VDD
     - VDD_CAL
     - total
   * - tile, ``func``
     - 11.37 mW
     - -
     - 11.37 mW
   * - tile, ``caloff``
     - 11.37 mW (estimate)
     - -
     - 11.37 mW (estimate)
   * - top, ``func``
     - 102.44 mW (always-on cells 11.51, tiles 8 x 11.37)
     - 11.72 mW (estimate: region cells 4.15, SRAMs 1.58 by Liberty and 2 x 3 mW)
     - 114.16 mW
   * - top, ``caloff``
     - 102.44 mW (estimate)
     - 0 (rail off)
     - 102.44 mW (estimate)

Release 1.5's top drew 126.84 mW on VDD and 18.26 mW on VDD_CAL on the same workload (145.10 mW). The figures rest on coefficients near the identity, as the workload runs: with the gain, skew and c2 far from it, the tiles' recoded products have more nonzero digits and draw more (design review R19). The grid is sized on the IR estimate of the placed top at an activity of 0.5 on every net (``make ir-top``), which draws 179.2 mW on the same build, so the drop checked at 1.25 times the workload is not the grid's bound.

Scan
----

The block is full scan with 20 chains, each within one clock and one power domain. Shift runs at 100 MHz on ``clk`` and ``s_axi_aclk`` with ``scan_en`` high, VDD_CAL on and ``cal_pgood`` high. ``scan_en`` opens the isolation clamps, so the region's chain reaches ``scan_out[19]`` whatever the isolation register holds.

.. list-table::
   :header-rows: 1
   :widths: 22 38 22 18

   * - chain
     - logic
     - clock
     - supply
   * - 2k and 2k+1 (k 0 to 7)
     - chains 0 and 1 of ``u_tile``\ k
     - ``clk``
     - VDD
   * - 16, 17
     - top-level ``clk`` logic
     - ``clk``
     - VDD
   * - 18
     - ``axi_clk`` logic
     - ``s_axi_aclk``
     - VDD
   * - 19
     - calibration region
     - ``clk`` through the region's clock gate
     - VDD_CAL

The scan flip-flops of ASAP7 (``SDFH``) have only an inverting output, so every flip-flop inverts the data that passes it. A chain with an odd number of flip-flops delivers its input inverted at ``scan_out``, and the test program must expect that. The lengths below are those of the stitching logs of the routed tile and of the top's 7_scan stage (run of 2026-12-25, the same as at b5ab005). They change whenever a level is stitched again. Inside the top's chains 16 to 19 the order of the flip-flops between the first and the last is set again after the clock tree (8_cts), so the test program takes the order of the final netlist, not of the stitching log.

.. list-table::
   :header-rows: 1

   * - chain
     - flip-flops
     - at ``scan_out``
   * - 0 to 15
     - 1,240 each
     - not inverted
   * - 16
     - 2,148
     - not inverted
   * - 17
     - 2,351
     - inverted
   * - 18
     - 104
     - not inverted
   * - 19
     - 3,106
     - not inverted

Chain 19 leaves the region through an AND clamp on the always-on side, like every other net that leaves the region, and passes it while ``scan_en`` is high.

Hand-off views
--------------

``make views`` writes every view of both levels from the level's final database (its database, SPEF, netlist and GDS) into ``build/handoff/tic_tile`` and ``build/handoff/tic_top``. Each Liberty corner is written in an OpenROAD session of its own, and each mode's SDC in another. The tile views are needed only to re-time or re-verify the top.

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - view
     - variants
     - how it is written
   * - GDS
     - one per level
     - copy of the final GDS, in which KLayout merged the routed DEF with the cells' GDS (and, for the top, the tile's GDS), with each SRAM as an empty cell
   * - LEF
     - one per level
     - ``write_abstract_lef -bloat_occupied_layers`` in the SS session, with every signal pin on its edge and layer, the supply pins (VDD and VSS on M6 for the tile, and VDD, VDD_CAL and VSS for the top, chiefly on its M9 straps) and obstructions over the whole outline on every used layer (M1 to M6 and the threshold-implant layers for the tile, M1 to M9 for the top), so the pins overlap them as the stock abstract writer gives them
   * - Liberty
     - SS (0.63 V, 100 C), TT (0.70 V, 25 C), FF (0.77 V, 0 C)
     - ``write_timing_model`` from the functional constraints, with ``set_driving_cell`` removed from a copy of them, global derates at 1.0 and clock uncertainty at 0, so that every arc carries the block's own delay only. The top's models are written on the routed tile's models of the same corner. Each corner's model has an early companion, ``<level>_<corner>_early.lib``, to be read with ``read_liberty -min``: ``write_timing_model`` gives a clock-to-output arc the latest arrival only, so the companion moves each output's tables, clock by clock and transition by transition, by its earliest arrival less its latest one, timed in the same session at the constraints' port load. The model's setup tables and the companion's hold tables then move, input by input and data edge by data edge, by the slack that the constraints' derates (0.95 early, 1.05 late) take from the worst path out of that input in the same session, leaving out what the derates move the arrival at the port, since the input delays count from a register's clock arrival inside the block. The clock-to-output tables of both stay at a derate of 1.0.
   * - netlist
     - one per level, with and without supply pins
     - ``write_verilog`` and ``write_verilog -include_pwr_gnd``, fill and tap cells removed, with scan chains and isolation clamps as kit cells
   * - SPEF
     - one per level
     - copy of the final SPEF, from one extraction corner (the platform's ``rcx_patterns.rules``, model index 0), which is read at SS, TT and FF alike
   * - SDC
     - ``func``, ``caloff``, ``shift``
     - ``write_sdc`` after the mode's constraints are read on the routed database, so that each file names the reference register of its port budgets
   * - UPF
     - top only
     - copy of the top's UPF, with domains ``PD_TOP`` (VDD) and ``PD_CAL`` (VDD_CAL, instance ``u_cal``), the clamps described as they stand in the netlist, and no power switch

No model is written for ``caloff`` or ``shift``. The chip times the models at the derates of the block's sign-off, as in the following table, and adds its own clock uncertainty. In OpenSTA, as in the block's sign-off, a global derate reaches a model's delay arcs as it reaches any cell's and none of its checks. A chip that also derates checks (``set_timing_derate -cell_check``) must leave these models out.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - arcs
     - derate in the models
     - derate that the chip applies
   * - clock to output, in the model and in the early companion
     - none (1.0)
     - 1.05 late and 0.95 early, on cell delays
   * - setup at an input (model)
     - 0.95 and 1.05 on the block's own clock and data paths
     - none
   * - hold at an input (early companion)
     - 0.95 and 1.05 on the block's own clock and data paths
     - none

The late model's clock-to-output arcs carry no derate, because the chip's late derate would then be applied to them twice, 5% of the arc or about 33 ps on ``jtx_data`` at SS. Its setup checks carry the derates, because the chip has no other way to apply them: with checks written at 1.0, as in release 1.5, the model check below reads the worst input of each group 34 to 64 ps kinder in setup than flat timing at sign-off's derates. A chip that times at other derates than 0.95 and 1.05 must add the difference to the checks itself. A model has no reference register, so when the top's model is used, each port delay must be counted from the block's mean clock arrival at SS, given under "Clocks". A model has one table for each arc, so early and late paths to the same output share the late value there, and hold slack at an output would be overstated by the spread between its shortest and longest paths (94.6 ps on ``scan_out[19]`` at SS and 49.4 ps at FF on the build of beca553): time hold with the early companion. ``write_timing_model`` also ends an output arc at the boundary cell and starts an input arc there, so the wire between that cell and the pin is in no arc. The top's clock-tree repair stage (8_cts) therefore puts a buffer beside each pin whose boundary cell stands more than 20 um from it (150 ports on the build of beca553 and 151 from release 1.5 on, most of them ``jtx_data`` on the east edge and the AXI and scan ports on the north edge), ahead of the timing repairs and the route. Until release 1.4 the post-route stage put them in and then routed the whole top again. Each new net whose farthest load stands more than 60 um from its driver gets BUFx6f repeaters, evenly spaced so that no stretch is longer than 60 um, and one more beside a driver weaker than a BUFx6f (71 repeaters on 36 nets on the build of 92b1050), so that those nets meet the slew limit wherever the router takes them. ``write_timing_model`` times each output with every other output unloaded, so an output whose net also leads to another output would get an arc without that output's load. Such an output gets its own buffer beside its pin too (``s_axi_awready``, whose net fed ``s_axi_wready``), and the stage stops if any output's net still leads to another output. The post-route stage runs the same step again, which adds a buffer only where a repair since then left a boundary cell far from its pin, and repeats that check.

``make views-model`` times the top's SS model in a wrapper netlist against the top's own netlist and SPEF, with the tiles as their SS models, on the functional constraints. The wrapper reads the model for late paths and its early companion for early ones (``read_liberty -max`` and ``-min``). Both sides are timed at the constraints' derates and uncertainty, as sign-off times the block. The flat side derates the top's cells and nets and the tiles' arcs by 0.95 early and 1.05 late (the SRAMs by 0.90 and 1.10), and the wrapper derates the model's delay arcs by 0.95 and 1.05, as the chip does. Both sides count the port delays from the mean arrivals that the flat session reads on the netlist it checks (under "Clocks"). The tolerance is 30 ps on every port's setup and hold slack. ``cal_pgood`` is not compared, because its bound ignores clock latency, which an arc related to ``clk`` can't carry. The differences below are the model's slack less the flat slack, worst of each group. They come from the final databases of release 1.5 (``make signoff`` from an empty build folder at 67188ef, final DEF of the top 3d497c77), with the views of both levels written again by ``make views`` once the models' checks carried the derates. The second pair of columns gives the views of release 1.5 from the same run, whose checks hold no derate, in the same check.

.. list-table::
   :header-rows: 1

   * - ports
     - setup difference
     - hold difference
     - release 1.5 views, setup
     - release 1.5 views, hold
   * - ``adc_data``, ``adc_valid``
     - -0.6 ps
     - +4.1 ps
     - +38.5 ps
     - +40.4 ps
   * - ``jtx_data``, ``jtx_valid``
     - +10.4 ps
     - -6.8 ps
     - +10.4 ps
     - -6.8 ps
   * - ``rst_n``
     - +0.4 ps
     - +2.1 ps
     - +38.9 ps
     - +39.1 ps
   * - ``s_axi_*`` inputs
     - +6.3 ps (``s_axi_rready``)
     - +3.6 ps (``s_axi_wdata``)
     - +63.6 ps (``s_axi_araddr``)
     - +45.4 ps (``s_axi_wdata``)
   * - ``s_axi_*`` outputs
     - +7.4 ps (``s_axi_bvalid``)
     - -4.7 ps (``s_axi_bvalid``)
     - +7.4 ps (``s_axi_bvalid``)
     - -4.7 ps (``s_axi_bvalid``)
   * - ``scan_in``
     - +2.7 ps
     - +3.9 ps
     - +40.6 ps
     - +43.4 ps
   * - ``scan_out``
     - +6.8 ps
     - -3.8 ps
     - +6.8 ps
     - -3.8 ps
   * - result
     - every port passes
     -
     - 781 ports fail
     -

The outputs read the same with either views, since the chip's derates reach their arcs in both. Timed at derates of 1.0 on both sides, as the check was before, the release 1.5 views passed within +10.0 ps setup and -7.3 ps hold (``jtx_data``), because the derates were then left out of both sides. An early companion with derated hold checks alone would leave the setup column of the release 1.5 views as it is, since setup is timed on the late model.

The tiles are read as their SS models on both sides, so a path that ends at a tile's pin (``scan_in`` of chains 0 to 15, at the tiles' ``scan_in``) holds the tile's own paths at the figures of the tile's views for the top's flow, not as sign-off derates them. At the tiles' ``scan_in`` pins at SS these derates take about 15 ps of setup and of hold slack, where the group's worst flat slack is 242.8 ps of setup and 126.2 ps of hold. The top's models carry the same, so those ports are up to about 15 ps kinder in the models than in sign-off.

On the build of 5e0c9ea, before its own buffer, ``s_axi_wready`` failed at derates of 1.0 (+38.1 ps setup, -35.2 ps hold): it was fed from ``s_axi_awready``'s net, and the model's arc was its arrival with ``s_axi_awready`` unloaded (Both levels from an empty build folder at 92b1050, in one run). Before the boundary buffers and the early companion, 8 ports missed on the build of beca553, by up to 42.0 ps of setup (``scan_out[5]``) and 90.0 ps of hold (``scan_out[19]``). The check is seen to fail on two wrong inputs (``make views-model-faults``): the FF model timed as the SS one, which misses on every group and on the converter data, and the SS model given as its own early companion, which misses ``scan_out[19]``'s hold and the converter data's hold, whose checks then lack the derates. Only the SS model is compared.

The tile's views that the top's flow reads (``build/tic_tile/views``) are written the same way, and from release 1.5 on each has an early companion that the flow reads with ``read_liberty -min``. Without it the flow timed a tile output's early paths on the late arcs, which at SS differ by up to 15.0 ps (``out_data[14]``, rising). The companion's hold checks also carry the top's derates on the tile's own paths. A hold check in a model is the tile's clock insertion plus the flop's hold time less the data path from the pin, all at a derate of 1.0, and the top derates no check, so flat timing, which derates the capture clock inside the tile by 1.05 and the data path by 0.95, asks about 5% of the tile's clock and data paths more. For each input and data edge the companion's hold tables therefore move by the hold slack that those derates take from the worst hold path out of that input in the tile's own session. The tile's input delays count from a flop's clock arrival inside the tile, which the derates move as well, so the arrival at the pin is taken out. At FF the tables move by up to 8.8 ps (``in_data[38]``, falling) and by 7.8 ps at ``cb_slice[0]``, at SS by up to 15.8 ps (the tile of releases 1.4 and 1.5). The hand-off's models carry the same hold derates, and their setup tables carry the derates as well. The tile's views for the top's flow keep setup checks written at 1.0, which at SS are up to 19.5 ps kinder than the tile's derated paths (``slice_group[0]``, rising, in the hand-off session of the tile of release 1.5). ``make edge-timing`` times the 20 boundary hold paths with the least flat slack at FF in the top's flow and fails where the flow reads one more than 2 ps better than flat timing; with the late views alone, as the flow read them before, it reads them 5.9 to 7.9 ps better, and the fault case shows that it fails then. The top's sign-off gives the tile as a macro with these views, late only and with no early companion, so it times every path into and out of a tile on them. Only the project's flat timing (``make flat-timing``, a step of ``make signoff``) reads both levels' netlists and parasitics, and it is the check of the tile edges.

SRAM model
----------

The SRAMs are the kit's ``fakeram7_128x64`` placeholders. They have an abstract and one Liberty view, at the typical corner (0.70 V, 25 C), and no layout. The flow reads that view at SS, TT and FF, and the top's constraints, which sign-off reads as well, derate its cell delays by 10% early and late (0.90 and 1.10) in every mode, twice the 5% of every other cell. The hand-off models keep that derate. The chip must replace the SRAMs with real macros of the same footprint and pins.

The following figures rest on that model or on the abstract, and they are estimates:

- setup and hold of every path that starts or ends at an SRAM pin, at every corner and in every mode
- the static drop in the region, on VDD_CAL and at the east SRAM's VSS pin under "Bumps and IR drop", where each SRAM draws the 3 mW of the specification through its abstract's pins

No port arc of the top's models passes an SRAM, because every port is registered on the always-on side. DRC and LVS of the top see each SRAM as an empty cell, so they do not cover the macros.

Release 1.4
-----------

Release 1.4 is a functional ECO on the final database of release 1.3. It adds ``STATUS.PGOOD_LOST`` and ``CONFIG.REVISION`` (Interface, "Register map"). The block's ports, pins, pin order and outline are those of release 1.3, and so is the place of every cell that it keeps (8 cells that fed only the old logic are removed). The clock tree keeps its cells, places and sinks, with one new sink. The changes at the registers are:

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - register
     - change
   * - ``u_register_file.pgood_lost``
     - new, an SDFHx1 on the register file's ``clk`` net, beside ``u_register_file.limit`` in the always-on band; reset by ``rst_n`` only
   * - ``u_register_file.acknowledge_data[5]``
     - next state includes ``PGOOD_LOST`` in a read of ``STATUS``
   * - ``u_axi_slave.s_axi_rdata[12]``
     - next state includes ``REVISION`` in a read of ``CONFIG``

The new flop joins scan chain 17 between ``local_slice[1]`` and ``u_register_file.limit``. Chain 17 then has 2,352 flip-flops, and its data reaches ``scan_out[17]`` not inverted, where release 1.3 inverted it. The other chains are unchanged. The ECO's own stitching log (``build/tic_top_eco/logs/scan.log``) gives the lengths that the scan test reads.

The patch's 17 gates and 15 repeaters (12 on the base of release 1.3) stand beside the registers that they feed and the nets that they tap. The cells of ``PGOOD_LOST`` and of ``STATUS`` bit 5 lie in the always-on band at the register file. The cells of ``REVISION`` lie in the channels between the tiles, between the read decode at y = 470 um and ``s_axi_rdata[12]`` at y = 239 um, because that is where their inputs and their register stand. No port arc changes, since every port is registered. The ECO'd top's views are written as the released top's are, from its own final database (``make views-eco`` into ``build/handoff_eco/tic_top``), and ``make views-model-eco`` checks its model.

Status
------

Release 1.5, below, is the last release whose every check passed, and these notes describe it except where release 1.6 is named. Release 1.6 (the power recovery, the smaller outline and bump columns above, the hand-off derates) has SIGNOFF PASS at the tile and at the top in release runs of the sign-off command on the build of 22fb0cf, with 114.16 mW on the workload, +14.12 ps of setup at SS and +5.081 ps of hold at FF at the top (run record "Release 1.6: the post-route stage's markers and slew, and the sign-off of tile and top"). It is not complete: the four-state check fails on that build, since ``scan_out[16]`` is unknown for 145 cycles after the resets in ``func``, its ECO'd top was not built, and ``make signoff`` did not run whole. A chip that needs every check passed should take release 1.5's views; release 1.6's are those of a database that the sign-off command passes.

``make signoff`` ran from an empty build folder at 67188ef, in one run (Release 1.5: one run that signs off the tile, the top and the ECO'd top). The tile passes the sign-off command (SIGNOFF PASS, 28 checks), and so do the top (SIGNOFF PASS, 30 checks: setup +12.3 ps at SS, hold +5.1 ps at FF, electrical, routing, drc, lvs, clocks, IR drop of all three supplies and power) and the ECO'd top of release 1.4's functional ECO on it (SIGNOFF PASS, 31 checks: setup +12.7 ps, hold +4.6 ps, 33 cells added, 84 nets routed again). Release runs of the sign-off command passed on all three. All 47 steps of that run passed, each project check with its fault cases, the model check of both tops' Liberty included (worst port ``jtx_data``, +10.0 ps setup and -7.3 ps hold against 30 ps, both sides then at derates of 1.0). The top's final DEF is the one that the base flow's first run at 6234dda and its second build wrote (Release 1.5: a base flow that repeats, routes its post-route changes alone and reads the tiles' hold checks as flat timing does); that run's ECO'd top failed one pin's slew (``eco13566/A1``, 320.5 ps against 320 ps at SS), which the ECO's branch rule of 7f29e6b fixed: a new load more than 40 um from its net's nearest old pin gets a branch of its own.

The sign-off command does not judge the UPF, the placement of cells on their supply, or behaviour with a domain off, so those rest on the project's power cycle, clamp, UPF, four-state and scan checks (results of the run at 67188ef in its run record, Release 1.5: one run that signs off the tile, the top and the ECO'd top).
