Tile first pass: scan chains to sign-off
=========================================

The placed ``tic_tile`` (``POLY_ORDER`` 2, 2,480 scan flops, 32 clock gates) was taken through chain stitching, the clock tree, repair, routing, fill and GDS, and the full sign-off was run on the result. Every physical check passed at the first run, and the last run, on a database rebuilt from the chains onward with the same figures, gave SIGNOFF PASS with 27 checks passed and none pending.

.. image:: img/2026-12-23-tile-routed.png
   :width: 800

Chains
------

Two chains of 1,240 flops each are stitched by location, west to east in columns of 3 um, chain 0 over the northern half of the flops and chain 1 over the southern half. Both lengths are even, so neither chain inverts at ``scan_out``.

.. code-block:: text

   chain 0: 1240 flops, not inverted at scan_out, 2306 um of links, first code\[15\]$_DFF_P_, last out_data\[10\]$_SDFF_PN0_
   chain 1: 1240 flops, not inverted at scan_out, 2109 um of links, first code\[67\]$_DFF_P_, last out_data\[38\]$_SDFF_PN0_

The shift simulation of the final netlist passes on both chains. With links 10 and 11 of chain 0 swapped it fails, as it must (191 of 800 bits wrong).

Clock gates
-----------

With the stock tree (BUFx12, clock wires at M5's resistance) the tile missed setup by 149 ps after the tree and by 47 ps after repair, and every failing endpoint was a clock gate's enable:

.. code-block:: text

   u_coefficient_bank.g_index[3].g_bank[1].g_slice[2].u_clock_gate.u_icg/ENA (ICGx1_ASAP7_75t_R) 1043.89 1095.54  -51.65 (VIOLATED)
   [WARNING RSZ-0062] Unable to repair all setup violations.

The enables come from ``slice_group`` and ``rst_n`` through five levels of logic, with 500 ps inside the tile, and the gating check sits at the gate's clock pin. The tree builder gives each gated net a root buffer above two leaf buffers, so that pin was clocked 100 ps before the mean arrival at the flops (159 against 266 ps at SS), and ICGx1 adds a setup time of 88 ps. The builder also moved each gate out among its 16 flops, up to 47 um from its enable logic, and the one OAI21x1 driving that wire gave a slew of 150 ps at the enable:

.. code-block:: text

        1   11.59  149.84   74.00 1072.71 ^ _50301_/Y (OAI21x1_ASAP7_75t_L)
                  153.38   13.13 1085.84 ^ u_coefficient_bank.g_index[3].g_bank[1].g_slice[2].u_clock_gate.u_icg/ENA (ICGx2_ASAP7_75t_R)
                          -85.42 1065.49   library setup time

Three changes fixed it. The gates are taken one size up (ICGx2, 67 ps of setup at a sharp slew). Each gated net's root buffer is moved ahead of its gate, so the gated flops keep their latency and the gate's clock arrives one buffer later. A BUFx4 beside the enable logic drives each enable wire over 10 um. Two other steps were tried and dropped. Moving the gates back beside their enable logic after the tree met setup but clocked the far coefficient flops 70 ps after the mean (up to 328 ps against 259 at SS). Locking the gates there before the tree kept the skew but left their clock pins at 143 ps, and setup at -13 ps.

.. list-table::
   :header-rows: 1

   * - tree
     - setup at SS after the tree
     - setup at SS after repair
     - clock arrival at the flops, SS
     - hold buffers
   * - stock
     - -149.0 ps
     - -46.6 ps
     - 246 to 278 ps
     - 1,593
   * - ICGx2, root buffer ahead of the gate
     - -112.3 ps
     - -11.1 ps
     - not measured
     - 1,364
   * - as above, enable buffers (kept)
     - -83.6 ps
     - +21.6 ps
     - 246 to 270 ps
     - 1,364

Hold is repaired at FF with a margin of 15 ps, against the change from estimated to extracted wires and the few picoseconds that flat timing of the top costs. The final tile holds 1,402 hold buffers, 1,364 of them from the repair after the tree. 766 sit on scan links and 413 behind input ports, whose minimum delay is zero.

Stages
------

The flow ran with 6 threads. Figures after each stage are the flow's own, with estimated wires up to global routing and extracted ones after it.

.. list-table::
   :header-rows: 1

   * - stage
     - setup SS worst, total
     - hold FF worst, total
     - clock arrival SS (mean)
     - cell area, utilization
     - runtime
   * - placement (ideal clock)
     - +68.4 ps, 0
     - +17.8 ps, 0
     -
     - 3,579 um2, 47%
     -
   * - scan chains
     -
     -
     -
     - 57 buffers on the enable, 3 port buffers
     - 10 s
   * - clock tree and repair
     - +21.6 ps, 0
     - +15.0 ps, 0
     - 246 to 270 ps (253)
     -
     - 56 s
   * - global route and repair
     - +1.0 ps, 0
     - +15.0 ps, 0
     - 258 to 284 ps (267)
     - 3,760 um2, 50%
     - 135 s
   * - detailed route
     -
     -
     -
     -
     - 17 to 20 min
   * - fill, extraction
     - +18.2 ps, 0
     - +10.0 ps, 0
     - 220 to 251 ps (229)
     -
     - 3 min

Global routing ended with no overflow (M2 at 49%, M3 at 27%, M4 at 16%), and detailed routing with no violation after its third optimization pass (7,819, 1,270, 1,019, 34, 0).

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack (func, SS)
     - 21.8 ps
   * - hold slack (func, FF)
     - 10.0 ps
   * - clock latency, SS
     - 229 ps
   * - clock skew, port skew
     - 31.6 ps, 22.7 ps
   * - clock slew at TT
     - 23 ps
   * - router violations, DRC violations
     - 0, 0 (9,563 markers in rules that stock blocks break too)
   * - utilization
     - 49.8% of 7,553 um2
   * - wire length
     - 95.3 mm
   * - power, IR drop
     - 14.5 mW, 0.26% (limit 0.3%)

The first full run failed only in the function group and the record. Every run of the top's bench failed in gate-level simulation from a random start, on the synthesized netlist as on the final one, with ``jtx_data`` not zero while ``jtx_valid`` was low at cycle 1, and branch coverage was 86.4% (at least 90), since no run saturated the 16-bit sum in ``tic_position``. The record held no row for the tile and was written with ``--record`` on the second run, in which a new bench run (``test=power``) also failed on the RTL as Yosys reads it, so that no mutant could be judged. The third run, with the bench revised, passed gate-level simulation, coverage and mutants. The bench's cycle count moved once more (22,637 to 23,257) and was recorded again before the last run.

Open
----

The tile reaches 49.8% utilization, below the 58% target. Its core was sized with a growth of 1.2 over the scan-swapped synthesis area, while the measured growth to the final database is 1.03 (3,649 to 3,760 um2), so a core of about 6,500 um2 would meet the target. The views were written from the routed database with its SPEF, one corner a session, but the top has not been timed flat against them. Equivalence and the RTL comparison were checked with ``scan_en`` at 0 only, and shift mode rests on the scan simulation. The DRC deck ran on 36 of the 90 windows of the die.
