Tile on a core sized by the measured growth
===========================================

The first routed tile grew by 1.03 from its scan-swapped synthesis area, against the 1.2 that had sized its core, and ended at 49.8% utilization. The floorplan was rebuilt with a growth of 1.02, and the whole tile flow was run again from synthesis with 8 threads, on the same RTL and scripts otherwise.

.. code-block:: text

   cells 3649.3 um2 with 2480 scan flops, core 6417.8 um2, die 134.244 x 49.680 um

.. image:: img/2026-12-23-tile-resized.png
   :width: 800

The top's floorplan follows from the tile's outline, and came to 179.172 x 541.350 um (3.02:1) with channels of 8.1 um.

Global routing failed once
--------------------------

Hold repair inside an incremental global route stopped the stage on the smaller core:

.. code-block:: text

   [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (48, 47) usage=65535 limit=3300

The usage of 65535 is an underflow in the router's incremental update, not congestion (the same routing had no overflow, M2 at 57%). The repair now runs on the global routing's parasitics outside the incremental mode, and the repaired placement is routed again from the start, which takes 2 s on the tile.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - first floorplan
     - this run
   * - core
     - 7,553 um2
     - 6,419 um2
   * - cell area, utilization (sign-off)
     - 3,760 um2, 49.8%
     - 3,728 um2, 58.1% (58.4% with taps)
   * - setup, SS (sign-off)
     - +21.8 ps
     - +32.1 ps
   * - hold, FF (sign-off)
     - +10.0 ps
     - +9.5 ps
   * - clock skew, port skew
     - 31.6 ps, 22.7 ps
     - 21.2 ps, 13.1 ps
   * - clock arrival, SS (mean)
     - 229 ps
     - 221 ps
   * - IR drop
     - 0.26%
     - 0.29%
   * - power at the workload
     - 14.5 mW
     - 14.4 mW
   * - router violations, DRC
     - 0, 0
     - 0, 0
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF PASS (26 checks, the rest not applicable)

Detailed routing took about 5 minutes with 8 threads. The scan shift simulation of the final netlist passes on both chains of 1,240 flops, and fails with links 10 and 11 of chain 0 swapped (191 of 800 bits wrong). The sign-off record (runs/signoff.csv) was renewed from this run.
