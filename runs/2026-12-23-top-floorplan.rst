Top floorplan, region fence and grid
====================================

The first placed top was built on the tile's placed abstract (144.882 x 54.0 um), with ``make place-top``. Each stage's database is under ``build/tic_top``.

.. image:: img/tic_top_placed.png
   :width: 190

Tiles are grey, the SRAMs purple, the region's cells orange inside the yellow fence, the input stage green, the coefficient fanout blue, the snapshot capture cyan, the master copy and distributor magenta, the AXI slave and register file white, and the power controller and clamps red.

Die size
--------

The die follows from the tile's outline. The column is 8 tiles of height h with 7 channels, each rounded up to whole rows (8.10 um). Below it lie the always-on band (52 rows, 14.04 um) and the region (200 rows above a 1.08 um margin, 55.08 um), and above it the north band (63 rows with the margin, 18.09 um). Across, each strip is 20 um plus one macro halo (2.484 um) of keep-out beside the column.

.. list-table::
   :header-rows: 1

   * - tile w x h
     - width w + 2 (20 + 2.484)
     - height 8h + 7 x 8.10 + 14.04 + 55.08 + 18.09
     - ratio
   * - 125 x 48 (first cut)
     - 170.0 um
     - 527.9 um
     - 3.11
   * - 143.424 x 52.92 (first placed tile)
     - 188.4 um
     - 567.3 um
     - 3.01
   * - 144.882 x 54.0 (placed abstract in use)
     - 189.81 um
     - 575.91 um
     - 3.03

.. code-block:: text

   tile 144.882 x 54.000 um, channel 8.100 um, die 189.810 x 575.910 um, ratio 3.03
   [INFO MPL-0035] Macro u_tile7 placed. Bounding box (22.464um, 69.120um), ...

``place_macro`` snaps each tile to its pins' tracks, so the channels come out at 8.09 to 8.14 um, within the 10 um allowed.

Region fence
------------

A fence that ends exactly on the VSS rail at the region's top left pdngen with a channel it could not fill:

.. code-block:: text

   [WARNING PDN-0178] Remaining channel (2.4840, 54.5310) - (185.8680, 55.6290) on M2 for nets: VSS
   [ERROR PDN-0179] Unable to repair all channels.

The fence now runs half a row past the rail (55.215 um), which pdngen accepts. The row above the rail takes no cells, since region cells can't fit inside the fence there and other cells can't overlap it. pdngen also kept the region's VSS apart from the core's (``check_power_grid`` failed on VSS with 53,000 unconnected shapes). The pdn stage now extends each of the region's 24 M9 VSS straps to the core strap above it, which works because the fence starts at the core's origin and both grids draw their straps at the same offsets. All three nets then pass ``check_power_grid``.

Global placement in a group's region first failed with a utilization of 315%:

.. code-block:: text

   [INFO GPL-0015] Region area:                  9927.493 um^2
   [INFO GPL-0017] Fixed instances area:         9096.695 um^2
   [ERROR GPL-0301] Utilization 315.176 % exceeds 100%.

The fixed area stayed at 8,364 um2 (plus the SRAMs) for any fence, even one laid over the tiles, and was exactly the seven soft blockages over the channels between the tiles (216 rows of 143.4 um). The placer adds every soft blockage to each region as a hard one. A three-pass placement around it (region and always-on cells placed in turn, each held while the other moved) diverged (GPL-0305) in the second pass. The channel blockages were dropped instead, and the region then places at 31% with no dummy cells. The channels now hold some logic (see the picture), which the floorplan check allows.

Repair buffers driven from the region join its group before legalization (596 in the first placement, named ``u_cal/place*`` by the placer), and every cell takes VDD_CAL exactly when it lies inside the fence:

.. code-block:: text

   region: 17180 members, 0 outside the fence, 18241 cells on VDD_CAL, 0 on the wrong supply
   FLOORPLAN CHECK PASS tic_top

Not checked yet: DRC of the M6-M7 and M8-M9 via arrays (``-cut_pitch`` 0.078 and 0.114 as the sign-off notes give), and the region after the clock tree.
