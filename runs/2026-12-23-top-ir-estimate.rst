Top IR drop estimate on the placed floorplan
============================================

The first static drop of the top was taken on the placed database with ``make ir-top`` (``flow/top/ir.tcl``), at the typical corner and 0.70 V, before the floorplan is settled. The specification allows the top 2.1% at the workload's power.

Assumptions
-----------

.. list-table::
   :header-rows: 1

   * - part
     - power
     - source
   * - top's own cells
     - 33.8 mW
     - ``report_power`` at TT with every net changing in half the cycles (full-scale random codes)
   * - each tile
     - 18.57 mW
     - the tile's placed database under the same activity (``flow/top/tile_power.tcl``)
   * - each SRAM
     - 3.00 mW
     - the specification
   * - in all
     - 188.4 mW
     -

The activity is set on every net rather than propagated from the inputs. Propagated, the transition density adds up through the multiplier trees and gave the tile 127 mW, about 17 W/mm2. Clocks are still ideal, so each clock gate's switching power is moved to the registers that it clocks, where the tree's last buffers will draw it.

Sources are the bumps at 50 um pitch, each a 16 um pad on its net's M9 straps. Every row above the region holds four bumps, alternating VDD and VSS, so that each tile row gets as many VDD as VSS bumps. The row over the region is VDD_CAL, VSS, VDD_CAL, half a pitch across from the rows above. M8 and M9 take the extraction rules' resistance (8.4e-3 and 8.9e-3).

Results
-------

.. list-table::
   :header-rows: 1

   * - net
     - bumps
     - worst drop
     - at 1.25 times
     - worst away from the SRAMs' pins
   * - VDD
     - 20
     - 7.46 mV, 1.07%
     - 1.33%
     - same
   * - VDD_CAL
     - 2
     - 10.24 mV, 1.46%
     - 1.83%
     - 8.35 mV, 1.19%
   * - VSS
     - 21
     - 15.28 mV, 2.18%
     - 2.73%
     - 10.96 mV, 1.57%

.. code-block:: text

   ########## IR report #################
   Net              : VDD
   Total power      : 1.67e-01 W
   Worstcase IR drop: 7.46e-03 V

VDD and VDD_CAL are within the top's 2.1%. VSS misses it by 0.08% at the two SRAMs, where the analysis puts each SRAM's whole current on one node beside the macro. The rest of the region's VSS stays at 1.57%. VSS feeds the region and the always-on cells but no tile current passes the region row, so the region's share of the budget is open to the same argument as VDD_CAL's 0.3%, which the plan leaves unused.

Two faults of the first runs
----------------------------

The first run read 7.14% on VDD, all of it at one cell:

.. code-block:: text

   u_region_clock_gate.u_icg,VDD,M1,81.2160,66.6900,0.650001

Before the tree is built the region's clock gate drives 3,107 clock pins, and the timer gives it 0.77 mW of switching power at its M1 pin. Setting that gate's power to its internal power alone changed nothing, and setting every gate to 10 mW raised the total to 2 W: ``set_pdnsim_inst_power`` adds to the power that the timer gives, it does not replace it. The script now adds the negative of each gate's switching power and adds the same power, shared out, to the gate's registers, and adds to each SRAM the difference between 3 mW and its Liberty figure.

.. list-table::
   :header-rows: 1

   * - run
     - VDD
     - VDD_CAL
     - VSS
   * - clock gates as the timer gives them
     - 7.14%
     - not run (VDD_CAL cells outside the fence)
     - not run
   * - gate power set, taken as a replacement
     - 5.56%
     - 2.73%
     - 5.03%
   * - gate power moved to the registers
     - 1.07%
     - 1.46%
     - 2.18%

Not checked: current density (ASAP7 has no limit in its LEF), the drop inside the tiles, and the drop with the clock tree and the signal routing in place. The sign-off check computes its own drop with the kit's resistances, which will differ.
