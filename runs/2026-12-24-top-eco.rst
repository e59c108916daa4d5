Top routing at the tile edges, repair on routed wires, and the ECO stage
========================================================================

The top was rebuilt from the grid (commits fe045c2, 622dad9 and 035ec7a). Figures are the flow's own, at SS for setup and FF for hold unless a corner is named, and the sign-off figures are in runs/signoff.csv.

Tile edges
----------

The 46 M6 shorts of the last route sat where the router dropped from M7 to M6 on the first M7 track inside a tile's west edge (x = 22.480 um, 16 nm inside the edge at 22.464 um), so the via's M6 pad lay across the edge in the tile's M6 obstruction and supply straps. M7 and V6 are now blocked 60 nm either side of each tile's west and east edges. The detailed router then went from 7,535 violations to 643, 321, 16 and 4 in five passes, and held at 4 for the rest. The 4 are two M6 shorts on one net, ``tile_out_valid[7]``, which drops onto M6 0.15 and 0.28 um inside the east edge of ``u_tile7``. The ECO below blocks V6 over the outer 0.5 um of every tile's sides as well, where the grid has none of its own, and the router still kept that route (7 markers on the same net after it). A block of V6 over whole tiles covered the grid's own vias onto the tiles' straps and was taken out.

Repair on routed wires
----------------------

Repair on CUGR's routes stops with RSZ-0074 and GRT-0265, so each CUGR pass now writes its SPEF and repair reads it in a session of its own. The incremental router then routes only the nets that repair touched, and every other net keeps the guides that the SPEF came from. A third CUGR pass instead routed the distributor's and the master copy's long nets elsewhere and read -63.8 ps where repair had left +7.8 ps.

.. list-table::
   :header-rows: 1

   * - stage
     - setup SS
     - hold FF
   * - tree, repaired on estimated wires
     - -32.9 ps
     - +4.8 ps
   * - first CUGR pass
     - -52.4 ps
     - -18.9 ps
   * - after repair on its SPEF (333 hold buffers)
     - +6.0 ps
     - +8.0 ps
   * - second CUGR pass
     - -15.2 ps
     - -2.0 ps
   * - after repair on its SPEF (31 hold buffers)
     - +7.8 ps
     - +8.0 ps
   * - detailed route, extracted
     - -58.0 ps
     - -18.1 ps (-31.4 ps at SS)

Setup repair no longer removes buffers, which had taken the port buffers off 25 AXI inputs.

On extracted wires the clock's mean arrival at SS is 459 ps, against 507 ps on the global routes' parasitics, and the groups that the balance stage set on estimated wires part by up to 32 ps of hold at the AXI request registers and the ``adc_data`` input registers.

ECO stage
---------

The ECO stage (``9_3_eco``) extracts the routed top, repairs hold with a 5 ps margin (94 hold buffers) and setup without buffer removal (12 cells resized), legalizes only new and resized cells, and gives the 198 changed nets guides from the incremental router. With only those nets unrouted, the detailed router did not keep the other wires (231,824 violations a fifth of the way into its first pass, twice), so every wire is removed and the whole top is routed again on the guides that its routes followed. That took 65 minutes at 11 threads and went from 7,610 violations to 7.

.. code-block:: text

   == routed, before the ECO
   SS: setup worst -58.0 ps, total -373.7 ps; hold worst -31.4 ps, total -363.5 ps
   FF: setup worst 213.2 ps, total 0.0 ps; hold worst -18.1 ps, total -263.1 ps
   == routed, after the ECO
   SS: setup worst -18.4 ps, total -109.2 ps; hold worst 8.8 ps, total 0.0 ps
   FF: setup worst 225.9 ps, total 0.0 ps; hold worst 2.4 ps, total 0.0 ps

The remaining setup misses are long nets (the AXI read data from ``rst_n``, the master copy's clock-gate enables and the distributor's slice select) that the second detailed route took a little longer than the first.

Clock tree and grid
-------------------

The builder had left 34 leaf buffers more than 15 um from their registers' centroid, up to 71 um, and the longest leaf gave 116 ps of clock slew at TT. The tree stage moves every leaf buffer more than 10 um off to the centroid (59 buffers) before legalization, and they end within 10.4 um.

M8 and M9 now carry a 2 um strap of each net every 6 um, against 1.6 um every 8 um. A first try at 2 um every 5 um left 0.5 um between straps, which the deck's wide-strap spacing rules forbid (M8.S.8, M9.S.8). The placed estimate (``make ir-top``) went from 1.18%, 1.89% and 1.31% to 0.79%, 1.33% and 0.96% on VDD, VDD_CAL and VSS.

Other checks
------------

The four-state simulation of the final top passes (``make fourstate``, 376 s), now that no chain ends on a flop whose reset waits for its enable. The control mutant in the AXI slave that survived the last run is caught by the ``resets`` case, which now times the answer to a transfer refused at the edge of ``rst_n`` (tests/cases/bench_refused_read_crosses.sed holds the mutation, on which the bench fails with four errors).

Sign-off
--------

The whole run (``signoff run signoff/tic_top.toml --record``, 14 jobs, 29 minutes) ended SIGNOFF FAIL with 22 checks passing. Hold passes in every mode and corner (worst +2.4 ps), and so do the clocks check (clock-pin slew and port skew) and the static drop: VDD 1.07%, VDD_CAL 1.01% and VSS 1.79% at the east SRAM's pin, against 2.1% (VSS was 2.56% on the first grid). Those two checks failed only because their pending rows were no longer needed, and the rows are removed.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack
     - setup -18.4 ps at SS in ``func`` (16 endpoints), -4.4 ps in ``caloff``
   * - electrical
     - slew and capacitance pass; 24 AXI inputs reach logic with no buffer
   * - routing
     - 37,280 markers: Min_Area on M2 to M6 (34,748), Corner_Spacing on M2 to M6 (2,510), 2 shorts on ``tile_out_valid[7]``
   * - drc
     - V1.M2.EN.2 34,830, M3.S.6 734, M2.S.6 101, V1.S.3 3, M6.AUX.3 2; 4 M2 shapes missing from the GDS
   * - lvs
     - one short (VDD, VSS, ``tile_out_valid[7]``)

The ECO's detailed router reported 7 violations, against sign-off's 37,280 on the same database. The last run's sign-off found 50 markers on a route from the same detailed-routing settings in a session of its own. The minimum-area and enclosure markers point to patches that the router did not add in the ECO's session, but the cause was not looked into before this record. Flat timing over both levels (``make flat-timing``) read setup -18.4 ps at SS in ``func`` and -16.5 ps in ``caloff``, hold +8.8 ps at SS and +2.4 ps at FF, and +14.8 ps of hold across the tiles' edges, with every driver annotated. The power cycle, the clamp check and ``make targets`` were not run on this top.
