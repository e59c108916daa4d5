Top routed, first pass
======================

The top (commit 92d038f) was taken from its clock tree through global routing, setup repair, detailed routing, fill, extraction and GDS, with 10 threads for detailed routing. Hold was not repaired after the tree (runs/2026-12-23-top-clock-tree.rst), so this run shows every miss that the tree leaves, by class. The RTL of the LMS engine changed after this run (b573280, 3456fce), so the routed netlist does not match the RTL of the current commit.

.. image:: img/tic_top_routed.png
   :width: 240

Routing
-------

Global routing ended with no overflow (M2 21%, M3 19%, M4 12%, M5 8%, M6 2%, M7 3%). Detailed routing took 75 minutes, and its violations fell from 11,278 after the first pass to 1,348, 857, 104, 23 and 12, and to none at the seventh pass. It laid 388,906 um of wire, 11,037 um of it on M7. The fill added 961,930 cells.

Timing
------

The flow's figures, on extracted wires:

.. code-block:: text

   == routed, extracted
   SS: setup worst -281.2 ps, total -63820.1 ps; hold worst -128.1 ps, total -15837.4 ps
   FF: setup worst -52.9 ps, total -52.9 ps; hold worst -186.5 ps, total -35737.4 ps
   SS: clock arrival at 7543 flops 320.1 to 741.5 ps, mean 604.9 ps
   FF: clock arrival at 7543 flops 178.2 to 502.8 ps, mean 387.8 ps

The clock reaches the flops over 421 ps at SS. 169 pins break the slew limit of 320 ps, 70 of them clock pins in the AXI slave (up to 935 ps), where the ``axi_clk`` tree's upper nets were routed round the tile column (one net of 13 loads ran 380 um for 142 um of half-perimeter). These follow from the tree and are not repaired by hand.

.. list-table::
   :header-rows: 1

   * - stage
     - setup SS
     - hold FF
     - clock arrival SS
   * - after the tree, estimated wires, repaired
     - +0.5 ps
     - +3.0 ps
     - 383 to 640 ps
   * - global route, setup repaired
     - -417.3 ps
     - -326.0 ps
     - 390 to 811 ps
   * - routed, extracted
     - -281.2 ps
     - -186.5 ps
     - 320 to 742 ps

Sign-off
--------

The sign-off command was run on this database by groups, each in its own folder under build/signoff/ (tic_top.timing, tic_top.layout, tic_top.logic, tic_top.lvs, tic_top.drc, tic_top.levels), so that each group's verdict exists on its own. A whole run in one folder has not been made. The logic group and the first decks run read the top's synthesized netlist and GDS as they were then (the synthesized netlist has since been rebuilt from the current RTL).

.. list-table::
   :header-rows: 1

   * - check
     - verdict
     - figure or cause
   * - slack
     - open
     - setup -243 ps (output ``scan_out[19]``), -189 ps inside, 886 of 16,480 endpoints at SS in ``func``; hold -157 ps at worst
   * - clocks
     - open
     - port registers up to 116 ps from the mean of ``clk`` (254 of 746 over 50 ps) and 154 ps from that of ``axi_clk``; 927 ps of clock slew in the AXI slave at TT
   * - electrical
     - fail
     - 169 pins over the 320 ps slew limit at SS, 70 of them the AXI slave's clock pins
   * - corners, parasitics, sdc, constrained, exceptions
     - pass
     -
   * - placement, grid, macros, routing, power
     - pass
     - 145.05 mW at the workload, each tile counted at its own 14.45 mW and each SRAM at 3 mW
   * - antenna
     - not applicable
     - the kit has no antenna rules
   * - ir
     - fail
     - VDD 1.35%, VDD_CAL 2.73% at the west SRAM's pins, VSS 3.25% at the east SRAM's pins (limit 2.1%)
   * - size, equiv, crossings, gatesim
     - pass
     - the final netlist equals the synthesized one of the same commit, and the bench passes on both
   * - structure
     - fail, then pass
     - two constant response bits and eight unread address and reserved data bits, listed under [[allow]] with their reasons in 0087a98
   * - rtl
     - fail
     - 122 registers differ from the current RTL, which gained the LMS reset fixes after this run
   * - lvs
     - fail, then pass
     - the first GDS had been streamed without the cell and technology LEFs (every cell and wire missing); streamed again with them, 7 of 7 items pass
   * - levels
     - fail, then pass
     - the tile's passing run predated the change to ``tic_lms.sv``, which the tile's bench reads; the tile's whole run was made again (SIGNOFF PASS, 27 checks), and levels then passes
   * - drc
     - not finished
     - the kit's deck on the top's GDS had run 20 minutes when this record was written
   * - goals, record
     - fail
     - a run by groups measures no bench figure, and runs/signoff.csv has no row for the top yet

The project's target checks (``make targets``) on the routed databases:

.. code-block:: text

   PASS slvt/tic_top: 0.00% SLVT, 0 of 43473 standard cells (taps and fill not counted), at most 28%
   PASS utilization: 58.45% of 6419.3 um2 of core (standard cells and taps, fill not counted), at least 58%
   PASS channels: 7 channels of 8.06 to 8.11 um, at most 10.0 um
   PASS aspect: 3.021, die 541.4 um high and 179.2 um wide, about 3:1 taken as 2.85 to 3.15
   FAIL instances: 262795 placed, top 43473 cells and 2 macros, 8 tiles of 27415 cells, fill not counted and taps apart
   PASS ir/VDD: 1.99% at 1.25 times the workload, (tile 0.243% + top 1.346%) x 1.25, at most 3.0%
   FAIL ir/VDD_CAL: 3.42% at 1.25 times the workload, (top 2.734%) x 1.25, at most 3.0%
   INFO ir/VSS: 4.43% at 1.25 times the workload, (tile 0.294% + top 3.249%) x 1.25

Flat timing (``make flat-timing``) of the routed top, with the eight tiles as their routed netlists and SPEF, one sta session for each mode and corner:

.. code-block:: text

   mode    corner   setup ps    setup TNS    hold ps     hold TNS boundary setup  boundary hold unannotated  into tile   time s  peak MB result
   func    SS         -320.1     -63854.8     -152.6     -18450.8          -14.5           -5.7           8          0      242     3312 FAIL
   func    FF          -91.2        -91.2     -219.2     -44141.5          273.3          -49.4           8          0      244     3380 FAIL
   caloff  SS         -320.1      -7871.9     -152.6     -18450.8          -14.5           -5.7           8          0      236     3310 FAIL
   caloff  FF          -91.2        -91.2     -219.2     -39303.9          273.3          -49.4           8          0      245     3378 FAIL
   shift   SS          396.8          0.0     -148.6     -18413.9         7367.3           -5.7           8          0      270     3313 FAIL
   shift   FF          677.0          0.0     -219.2     -44143.6         7566.9          -49.4           8          0      278     3380 FAIL

Every row fails. Inside the top the figures follow the sign-off's. Across the tiles' edges setup misses by 14.5 ps at SS and hold by 49.4 ps at FF, on paths between the top's flops and the tiles', since the tiles' trunk was balanced against the estimated tree. The 8 drivers without parasitics are the eight unread input ports, which have no wire. The script counts them as a failure, which is a fault of the script: it should skip drivers without loads.
