Top placed timing
=================

Placed timing of ``tic_top`` at SS in ``func``, with ideal clocks, 5% derates and 30 ps setup uncertainty, from ``build/tic_top/reports/6_dpl_func.rpt``. The tiles are timed by their placed abstract. The target for this stage is a worst slack no worse than -50 ps.

.. list-table::
   :header-rows: 1

   * - run
     - WNS
     - TNS
     - worst path
   * - first placement, ``scan_en`` held by case analysis
     - -85.1 ps
     - -1,815 ps
     - AXI request to the master copy's read mux and the register file
   * - ``scan_en`` left free in the flow
     - -80.2 ps
     - -1,633 ps
     - as above
   * - tile abstract of 144.9 x 54 um, keep-out beside the column
     - -97.1 ps
     - -4,069 ps
     - as above, 25 endpoints in ``u_register_file``, 15 in ``u_distributor``
   * - RTL with per-row tile reset registers
     - -91.4 ps
     - -2,328 ps
     - as above
   * - RTL with the AXI request registered beside the master copy
     - -59.0 ps
     - -963 ps
     - ``rst_n`` to ``u_register_file.acknowledge_data``

The first placement left the ``scan_en`` net unbuffered, because repair skips a net held by case analysis, and every SE pin saw a 12 ns slew:

.. code-block:: text

   u_region_clock_gate.u_icg/SE          320.00 12102.67 -11782.67 (VIOLATED)

The placement stages now release the case analysis on ``scan_en`` before repair. The sign-off modes still hold it.

The request path ran from the AXI slave at the north edge to the master copy's read mux in the always-on band and back to the register file, about 450 um in one period of ``clk``. The RTL now registers the request beside the master copy. The path that remains starts at ``rst_n`` with its 450 ps of outside delay and reaches ``acknowledge_data`` through the register file's decode, so the raw reset is still used there:

.. code-block:: text

                      450.0  450.0 v input external delay
     1   11.3   69.8   39.4  489.4 v rst_n (in)
     1   12.7   82.7  129.4  852.3 v _11583_/Y (OR5x2_ASAP7_75t_L)
                25.1    0.0  998.4 ^ u_register_file.acknowledge_data[26]$_SDFFCE_PP0P_/D (SDFHx1_ASAP7_75t_L)
                             -59.0   slack (VIOLATED)

``caloff`` gives the same figures, since the region's paths into the always-on logic are cut at the clamps and nothing else changes. ``shift`` reports no violation, but the flow's timer passes no clock through a gate whose SE is held at 1, so the registers behind clock gates are not timed there.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die, core
     - 189.81 x 575.91 um, 108,903 um2
   * - utilization (cells, taps and macros over the core)
     - 63.1%
   * - placed standard cells
     - 32,184 cells, 5,147 um2
   * - SLVT cells
     - 0
   * - region
     - 17,180 cells in the group, none outside the fence

Open: the remaining 59 ps on the reset path, which needs the registered reset in the register file, and hold, which waits for the clock tree.
