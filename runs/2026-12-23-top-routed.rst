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

The sign-off command was run on this database by groups, each in its own folder under build/signoff/ (tic_top.timing, tic_top.layout, tic_top.logic, tic_top.decks), so that each group's verdict exists on its own. The results are in the sign-off table below as far as the groups finished.
