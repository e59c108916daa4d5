Integration notes
=================

``tic_top`` corrects the interleaving mismatch and the static nonlinearity of a 32 GS/s time-interleaved ADC. It takes one word of 32 ten-bit codes a cycle at 1.0 GHz and delivers 32 corrected 12-bit samples 11 + 2N cycles later, where N is the polynomial order (17 cycles at the planned order 3). It contains eight hardened ``tic_tile`` instances, two ``fakeram7_128x64`` macros and a calibration region on its own supply, VDD_CAL, which the board regulator switches. Ports, registers and the host procedures are specified in the interface, and the arithmetic, calibration, floorplan and budgets in the plan.

Instantiation
-------------

``tic_top`` is instantiated once, with no parameters. The polynomial order is fixed when the block is built and can be read from ``CONFIG``. The block uses every metal layer from M1 to M9, signals up to M7 and supplies on M8 and M9, so no chip route may cross it. Its supplies come only from the bumps over it.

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

Hand-off views
--------------

The views are built by the Makefile from a clean checkout, for both levels. The tile views are needed only to re-time or re-verify the top.

.. list-table::
   :header-rows: 1
   :widths: 16 28 56

   * - view
     - variants
     - notes
   * - GDS
     - one per level
     - the top holds the tiles, and an empty cell for each SRAM
   * - LEF
     - one per level
     - pins, obstructions, and the supply pins (the bump pads on M9 for the top, M6 for the tile)
   * - Liberty
     - SS (0.63 V, 100 C), TT (0.70 V, 25 C), FF (0.77 V, 0 C)
     - written with one corner loaded at a time and without the driving cell on the clock port, so that no arc carries a driver's delay
   * - netlist
     - one per level
     - Verilog, with scan chains and isolation clamps as kit cells
   * - SPEF
     - one per level
     - the kit has one RC set, which serves every corner
   * - SDC
     - ``func``, ``caloff``, ``shift``
     - one per mode and level
   * - UPF
     - top only
     - domains ``PD_TOP`` (VDD) and ``PD_CAL`` (VDD_CAL, instance ``u_cal``), with the clamps described as they stand in the netlist and no power switch

The SRAMs are the kit's ``fakeram7_128x64`` placeholders, which have an abstract and a typical timing view but no layout, and they are timed with a 10% derate. The chip must replace them with real macros of the same footprint and pins, and timing and IR figures that involve them are estimates.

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

``s_axi_aclk`` must be divided from ``clk`` outside the block, with its rising edges on every other rising edge of ``clk`` at the block's pins. Paths between the two clocks are timed as synchronous, so any offset between them at the pins counts against those paths as skew. The block's timing includes 30 ps of setup uncertainty and 8 ps of hold uncertainty at the pins. ``cal_pgood`` is asynchronous and passes a two-stage synchronizer inside.

Resets
------

Both resets are synchronous and active low, and the chip must release each one in step with its own clock.

.. list-table::
   :header-rows: 1
   :widths: 20 15 25 40

   * - reset
     - clock
     - minimum length
     - note
   * - ``rst_n``
     - ``clk``
     - 8 cycles of ``clk``
     - timed like ``adc_data``, 450 ps input delay
   * - ``s_axi_aresetn``
     - ``axi_clk``
     - 4 cycles of ``axi_clk``
     - timed like the AXI inputs, 1.0 ns input delay

Either reset may be asserted alone or with the other, in any order. What each does alone is given in the interface, under "Resets". ``CTRL`` and ``STEP`` survive ``rst_n``, so a block that had calibration on powers the region up again after ``rst_n``, while ``s_axi_aresetn`` sets ``FREEZE`` and starts a power-down.

Calibration supply
------------------

VDD must be on whenever the block is used. VDD_CAL may be off while VDD is on, but must never be on while VDD is off. The host sequences the rail as follows, and the interface gives the details under "Power-down and power-up".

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

The regulator's power-good drives ``cal_pgood``. It must be high only while VDD_CAL is within its operating range, and low while the rail is off or ramping. While the synchronized ``cal_pgood`` is low, the block holds the region isolated and in reset whatever ``CTRL`` holds. The clamps close at most about 5 ns after ``cal_pgood`` falls at the pin (the wire to the synchronizer, three cycles of synchronizing and one for the isolation register), so on a rail fault that the host did not request, ``cal_pgood`` must fall at least that long before the rail leaves its range.

To load coefficients from the host, set ``FREEZE``, write the ``COEF`` registers, write ``COMMAND.COMMIT`` and wait until ``STATUS.REFRESH_BUSY`` reads 0. A write to ``COEF`` with ``FREEZE`` at 0 is refused with SLVERR.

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

The scan flip-flops of ASAP7 (``SDFH``) have only an inverting output, so every flip-flop inverts the data that passes it. A chain with an odd number of flip-flops delivers its input inverted at ``scan_out``, and the test program must expect that. The lengths below are those of the current stitched databases. They change whenever a level is stitched again, and the stitching log of each level gives them.

.. list-table::
   :header-rows: 1

   * - chain
     - flip-flops
     - at ``scan_out``
   * - 0 to 15
     - 1,240 each
     - not inverted
   * - 16
     - 2,210
     - not inverted
   * - 17
     - 2,217
     - inverted
   * - 18
     - 103
     - inverted
   * - 19
     - 3,106
     - not inverted

Chain 19 leaves the region through an AND clamp on the always-on side, like every other net that leaves the region, and passes it while ``scan_en`` is high.

Port timing
-----------

Each budget counts from the mean clock arrival at the block's registers. Every input is timed with a ``BUFx2_ASAP7_75t_R`` driver and every output with a 10 fF load.

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - ports
     - clock
     - delay outside the block
   * - ``adc_data``, ``adc_valid``, ``rst_n``
     - ``clk``
     - 450 ps input
   * - ``jtx_data``, ``jtx_valid``
     - ``clk``
     - 400 ps output
   * - ``s_axi_*``, ``s_axi_aresetn``
     - ``axi_clk``
     - 1.0 ns input and output
   * - ``scan_in``, ``scan_out``
     - ``clk`` (chain 18 on ``axi_clk``)
     - a fifth of the period on each side, 2 ns in ``shift``
   * - ``scan_en``
     -
     - constant in each mode, low in ``func`` and ``caloff``
   * - ``cal_pgood``
     - none
     - asynchronous, at most 1.0 ns from the pin to the first synchronizer stage

Bumps and IR drop
-----------------

Bumps sit on M9 at 50 um pitch over the whole die. On the die of 179.2 x 541.4 um that is four columns and eleven rows, 44 bumps. The row over the calibration region at the south end lies over the middle of the two SRAMs and is VDD_CAL, VSS, VSS, VDD_CAL. The other rows alternate VDD and VSS from the edges inward, so that every tile row gets the same number of each and the first row above the region has VSS at both ends. The final map is given by the supply pins of the top's LEF.

The static drop is held within 3% on VDD and on VDD_CAL at 1.25 times the power of the sustained workload (full-scale random codes with calibration running), with each SRAM counted as 3 mW. The analysis starts at the pad footprint of each bump, so the drop in the bumps, the package and the board is the chip's.

Status
------

As of this document neither level is signed off. The tile is routed, with its GDS and its views at SS, TT and FF, and passes the whole ``signoff`` run. The top is routed on the tile's routed views and had a whole ``signoff`` run after its ECO stage (runs/2026-12-24-top-eco.rst). Hold, clock slew, port skew and the static drop of all three supplies pass there. The following are open:

- setup at the top (-18.4 ps at SS) on long control nets
- the routing rules after the ECO stage's second detailed route (37,280 markers, mostly minimum area), and one net that shorts to the supplies inside the east edge of ``u_tile7``
- port buffers on 24 AXI inputs
- the power cycle and the clamp check on this top (flat timing of both levels agrees with sign-off: setup -18.4 ps, hold met)
- the hand-off views of the top on a top that meets timing

The clamp check passed on every database of the earlier tops (64 nets leave the region, each through a clamp, 65 with the scan chain's). The four-state simulation and the top's scan shift simulation of all 20 chains pass on the final netlist of this top.

The sign-off command does not judge the UPF, the placement of cells on their supply, or behaviour with a domain off. Those are covered only by the project's own gate-level simulation and clamp check above.
