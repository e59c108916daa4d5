Release 1.6: where release 1.5's power goes
============================================

This record breaks down the sign-off power of release 1.5 (the run of ``make signoff`` at 67188ef, runs/2026-12-26-release-1.5-one-run.rst) by unit and by kind of cell, and lists each candidate saving with its estimated figure and its reason. The figures are the sign-off command's: its power check runs the bench's sustained workload (``+test=workload``, 23,235 ns) on the final netlist at TT, with extracted parasitics, and writes each instance's power to power/instances.tsv. The grouping is ``scripts/power_breakdown.py``, which is analysis only:

.. code-block:: text

   python3 scripts/power_breakdown.py tile build/signoff/tic_tile/power/instances.tsv build/signoff/tic_tile/layout/final.v
   python3 scripts/power_breakdown.py top build/signoff/tic_top/power/instances.tsv build/signoff/tic_top/layout/final.v

Registers, clock gates and macros take their unit from their names, which synthesis keeps. Every other cell (logic, repair and hold buffers) takes the units of the registers and ports that its output reaches through other such cells, shared evenly, so a product tree's logic is counted with the register that captures it. Clock buffers are counted as clock distribution.

Sign-off's own figures
----------------------

.. code-block:: text

   level     total       internal   switching  leakage    clock      sequential  combinational  macro
   tic_tile  14.450 mW   8.536      5.900      0.013      1.765      4.237       8.449          0
   tic_top   145.100 mW  18.034     5.174      0.290      7.565      7.685       2.589          127.261

The top's macro figure is the eight tiles at their own run's 14.450 mW (115.60 mW), and the two SRAMs at the specification's 3 mW each (6.00 mW, ``macro_mw`` in the locked limits). On top of that, the SRAMs' Liberty view gives each SRAM 2.83 mW of its own in instances.tsv, nearly all on the clock pin: 1.345 pJ for each edge, 2.69 mW at 1 GHz, whether the SRAM is enabled or not. The top's own cells draw 23.50 mW with the SRAMs' Liberty figure and 17.84 mW without. About four fifths of the top's power (115.60 of 145.10 mW) is therefore the tiles'.

The tile by kind and by unit
----------------------------

.. code-block:: text

   kind                             mW      share
   logic                            7.353   50.9%
   flops                            4.237   29.3%
   clock tree buffers               1.753   12.1%
   repair buffers                   0.831    5.8%
   hold buffers                     0.158    1.1%
   boundary buffers and repeaters   0.106    0.7%
   clock gates                      0.011    0.1%

   unit (four positions)            mW      of which
   Horner step 2 product tree       2.611   logic 1.810, flops 0.484, repair buffers 0.311
   skew product tree                2.131   logic 1.450, flops 0.467, repair buffers 0.211
   Horner step 1 product tree       2.127   logic 1.541, flops 0.462, repair buffers 0.115
   gain product tree                1.886   logic 1.278, flops 0.455, repair buffers 0.150
   clock distribution               1.753   99 leaf BUFx12 1.219, 32 BUFx12 ahead of the banks' gates 0.227
   gain and skew adders             0.832   flops 0.502, logic 0.325
   corrected delay line             0.795   flops 0.512, logic 0.276
   differentiator                   0.526   logic 0.322, flops 0.174
   input register                   0.343   flops 0.213, hold buffers 0.099
   Horner step 1 adder              0.303   flops 0.189, logic 0.111
   Horner step 2 adder              0.275   logic 0.147, flops 0.124
   coefficient select               0.230   flops 0.229
   offset subtract                  0.225   flops 0.165, logic 0.054
   output saturation, output reg.   0.239
   coefficient banks, gates, bus    0.079   512 gated flops 0.013

The four product trees draw 8.76 mW, three fifths of the tile. The 192 coefficient-select flops, whose data holds still, draw 1.19 uW each: that is a flop's clock cost on this workload, and at that rate the 1,968 flops that are clocked every cycle spend about 2.3 mW of the flops' 4.24 mW on their clocks alone. The 32 buffers that the clock-tree stage moves ahead of the coefficient banks' gates (flow/backend/clock_tree.tcl) are BUFx12s that each drive one gate pin, at 7.1 uW each.

The top by kind and by unit
---------------------------

.. code-block:: text

   kind (top's own cells)           mW      share of 23.50 mW
   flops                            7.685   32.7%
   SRAMs (Liberty)                  5.659   24.1%
   clock tree buffers               5.178   22.0%   1,062 BUFx12
   clock balance buffers            1.610    6.9%   665 BUFx4 in chains (flow/top/clock_balance.tcl)
   repair buffers                   1.065    4.5%
   logic                            1.058    4.5%
   clock spines and taps            0.630    2.7%
   boundary buffers and repeaters   0.296    1.3%
   hold buffers                     0.242    1.0%
   clock gates                      0.073    0.3%

   unit                             mW      of which
   clock distribution               7.422   tree 5.178 (2.24 of it below the region's gate), balance 1.610, spines and taps 0.630
   SRAMs                            5.728   Liberty 5.659
   input stage                      2.608   flops 2.191 (code, ahead, tile_data: 1,000 flops loaded every cycle)
   estimator                        1.726   flops 1.524; the sample buffer's 396 flops 0.464
   LMS engine                       1.326   flops 1.088
   LMS engine: coefficient store    1.241   1,024 flops 1.197, which shift only on an update
   output registers                 0.915   384 jtx_data flops 0.806
   snapshot capture                 0.823   repair buffers 0.508, flops 0.215
   into the tiles                   0.514   logic and buffers ahead of the tiles' inputs
   coefficient fanout               0.371
   master copy                      0.181   1,152 gated flops 0.077
   snapshot control, register file, distributor, AXI slave, power control   0.393

Candidates and estimates
------------------------

Each estimate was made from the figures above before the change was built; the measured savings are in the release 1.6 run record.

.. list-table::
   :header-rows: 1
   :widths: 22 12 40 26

   * - candidate
     - estimate
     - reason
     - decision
   * - tile: Booth-recode the operand that holds still in each of the four product trees
     - -2 to -3 mW a tile, -16 to -24 mW at the top
     - Each tree recodes a data operand, so every one of its 8 or 9 digit rows changes every cycle, even where the other operand is a coefficient. The gain stays near 16,384 (one to three nonzero radix-4 digits of eight), the skew and c2 near 0, and h1 near 32,768 while c2 is small. Recoding those leaves most rows at a constant zero, and a zero row doesn't toggle its part of the carry-save tree. The product, its width and its stage are unchanged.
     - built (an arithmetic change: design review P rows)
   * - top: clock each SRAM only in the cycles that it is enabled
     - -4.1 mW
     - The clock pin draws 2.69 mW for each SRAM on every edge; ce_in is high in 24% of the workload's cycles (sign-off's activity), so a gate saves three quarters of 5.38 mW.
     - built
   * - top: clock gates on the LMS engine's coefficient store
     - -1.6 mW
     - 1,024 flops hold between updates behind multiplexers and still draw 1.17 uW each (1.20 mW), and about a third of the region's 2.24 mW of leaf buffers clocks them.
     - built
   * - top: clock gates on the estimator's sample buffer
     - -0.6 mW
     - 396 flops load or shift in a few cycles of each snapshot and draw 0.46 mW, with their share of the region's leaf buffers.
     - built
   * - tile: the buffers ahead of the banks' clock gates as BUFx4
     - -0.15 mW a tile, -1.2 mW at the top
     - Each drives one pin and is there for its delay; a BUFx12 draws 7.1 uW.
     - built
   * - tile: LVT to RVT
     - -0.16 mW a tile for the flops, -0.42 mW for every cell (measured)
     - Dynamic power in ASAP7 barely depends on the threshold: OpenSTA with sign-off's activity and TT parasitics on the tile's final database, all 2,480 flops swapped to SDFHx1_ASAP7_75t_R, gave 14.29 mW, then the clock buffers 14.16 mW, then every LVT cell 14.03 mW, against 14.45 mW. Each swap costs setup slack at SS.
     - dropped: 3% for slack the tile has only 32 ps of
   * - top: smaller clock leaf buffers, fewer balance buffers
     - up to -1.5 mW
     - The 1,062 BUFx12 and the 665 balance BUFx4 are 6.8 mW. Both set the clock skew and hold that the top closes on with 5 ps to spare.
     - not tried in this release
   * - input stage, output registers, corrected delay line, carry-save registers
     - none
     - Registers that take new data every cycle and set the latency of 11 and 15 cycles; none holds still on the workload.
     - kept

Measured savings
----------------

Sign-off's power check on the builds of release 1.6 (tile at 3def7f3, top at e81c7a5; runs/2026-12-27-release-1.6-builds.rst), grouped by the same script:

.. code-block:: text

   item                                   release 1.5   release 1.6   change
   tile, sign-off                         14.450 mW     11.366 mW     -3.084 mW (-21.3%)
     gain product tree                    1.886         1.221         -0.665
     skew product tree                    2.131         1.047         -1.084
     Horner step 1 product tree           2.127         1.208         -0.919
     Horner step 2 product tree           2.611         2.462         -0.149 (sample still recoded; -0 digits quiet)
     clock distribution                   1.753         1.615         -0.138 (the banks' gate buffers as BUFx4)
     internal / switching                 8.536 / 5.900 7.075 / 4.278
   top's own cells (instances.tsv)        23.497 mW     17.233 mW     -6.264 mW
     SRAMs                                5.728         1.655         -4.073
     LMS store                            1.241         0.108         -1.133
     estimator's sample buffer            0.464         0.057         -0.407
     region's clock tree (u_cal/clkbuf)   2.242         1.336         -0.906 (222 buffers, 183 before)
     clock balance buffers                1.610         2.045         +0.435 (834 BUFx4, 665 before)
   top, sign-off                          145.100 mW    114.160 mW    -30.94 mW (-21.3%)

Against the estimates: the trees gave -2.82 mW a tile against -2 to -3, the gate buffers -0.14 against -0.15, the SRAMs' gates -4.07 against -4.1, and the store's and the sample buffer's gates, with the region's leaves, -2.45 against -2.2. The balance chains grew: the balance stage's target, the latest group's mean at SS, rose from 567.2 to 584.5 ps, and every other group was delayed to it, 168 buffers more. The groups behind the new gates are among the latest: after balancing, the LMS store's four groups ended at 597.3 to 603.7 ps against the region gate's 590.8 ps in the first top build of 3def7f3. The last Horner step keeps the sample recoded, since h1 crosses 2^15 with the sample's sign (design review R17), and is now the tile's largest item at 2.46 mW; recoding h1 - 2^15, which the -0 rule keeps quiet for small c2 of either sign, is a candidate not tried.
