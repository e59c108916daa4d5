Tile size by polynomial order
=============================

The tile was synthesized once at each accepted polynomial order, with the settings that the flow keeps (flow/common/synth.mk): ORFS for asap7 at the WC corner and 1.0 GHz, no adder map, ``-noabc`` and the ABC delay script, LVT and RVT cells, and DFFHQx4 barred. Each run was started with ``make synth-tile POLY_ORDER=N TILE=build/...``.

.. list-table::
   :header-rows: 1

   * - order
     - cells
     - cells without buffers and ties
     - flops
     - cell area (um2)
     - synthesis time
   * - 2
     - 27,102
     - 24,843
     - 2,480
     - 3,459
     - 1 min 0 s
   * - 3
     - 34,263
     - 31,325
     - 3,086
     - 4,372
     - 2 min 14 s
   * - 4
     - 41,136
     - 37,650
     - 3,694
     - 5,246
     - 2 min 14 s

The times are wall-clock on a shared machine, with orders 3 and 4 run side by side. An earlier revision of the tile's RTL gave 26,403, 33,949 and 40,387 cells, so the choice does not hang on the last edits.

Order 2 comes nearest the planned 27,000 cells by either count, so it is the order of the design. No RTL was edited for it: ``TIC_POLY_ORDER`` is set to 2 in both design files and by the Makefile. The tile's latency is then 11 cycles and the top's 15.

The first run at order 3, on the earlier RTL, offered SLVT as well (``ASAP7_USE_VT = LVT RVT SLVT``). ABC then put 13,802 of 33,739 cells (40.9%) on SLVT, against the limit of 28% at each level. Without SLVT the count and area stayed within 1% and the synthesized order-3 tile still had 193 ps of setup slack at SS with ideal wires, so SLVT was dropped.

.. list-table::
   :header-rows: 1

   * - flavours at order 3
     - cells
     - SLVT share
     - cell area (um2)
     - worst setup slack at SS, no wires
   * - LVT RVT SLVT
     - 33,739
     - 40.9%
     - 4,296
     - 211 ps
   * - LVT RVT
     - 33,949
     - 0%
     - 4,312
     - 193 ps
