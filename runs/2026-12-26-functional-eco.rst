Functional ECO of release 1.4 on the released top
=================================================

Release 1.4 adds ``STATUS.PGOOD_LOST`` and ``CONFIG.REVISION`` (doc/interface.rst) as an ECO on the released top's final database, without building the block again. The run of ``make signoff`` that signs release 1.4 off is runs/2026-12-26-release-1.4-signoff.rst; this record holds the first runs of the ECO stages on the final database that ``make signoff`` built at 92b1050, whose flow scripts are those of 9e3e004 (the commits between them changed documents, a test case and a make target only). Figures are the sign-off command's unless the flow or a script is named.

The released route and drt::check_drc
-------------------------------------

The base flow's ECO stage routes the whole top again, because an incremental route of its changed nets with every other wire kept did not converge in three attempts (runs/2026-12-24-top-closure.rst), and ``drt::check_drc`` had found 406 markers on that database before its route. The same check on the released final database, which sign-off passes with no routing marker and nothing beyond stock in the deck, finds 397:

.. code-block:: text

   drt::check_drc on build/tic_top/final.odb (M2-M7 signal, M4-M7 clock), 151 s, 26 GB
   Lef58EolKeepOut 292, Metal Spacing 59, Lef58SpacingEndOfLine 21, Corner Spacing 19, Min Width 6
   M2 164, M3 119, M4 66, M5 44, M6 4; 370 of the 397 name one net only

The same check after the wires were written to DEF and read back found 393. A typical marker lies on net ``_02640_`` at (3.551, 75.780) to (3.559, 75.798) um on M2. That net's wire there is a 36 nm M2 segment between a VIA12 at x = 3.537 um and a VIA23 at x = 3.573 um, stored as the rectangle 3.528 to 3.582 um by 75.780 to 75.798 um. The two vias' M2 pads end at 3.551 and begin at 3.559 um, and the segment covers the 8 nm between them, but the checker reads the pads as two pieces 8 nm apart. The other single-net markers are alike, and the 27 between two nets are zero-width corner and end-of-line markers. Sign-off's own routing check runs the same checker over shifted strips and keeps only what they agree on, and it finds none of them. They are therefore an artefact of reading a finished route back into the detailed router, not rule breaks. An incremental route that keeps every other net as an ordinary wire starts its repair from them, all over the die, which is why each of its passes took as long as a full one.

The ECO stages
--------------

The patched RTL (eco/rtl.patch on a copy of the sources under ``build/tic_top_eco/src``) is synthesized with the top's own settings. Synthesis keeps the register names, and the netlists of the patched and the released RTL hold the same registers but the new ``u_register_file.pgood_lost``. Yosys ``equiv_simple`` over both RTL versions leaves two signals unproven, ``u_axi_slave.read_local[12]`` and ``u_register_file.read_value[5]``, so the registers that the patch changes are ``s_axi_rdata[12]`` and ``acknowledge_data[5]`` (eco/targets.txt).

``flow/eco/patch_cone.py`` simulates both netlists with 65,536 patterns (half of them uniform, and in the other half each input bus below 16, so that register decodes are seen), with the same words on every register, macro and input port. Registers whose data input changes are the targets, and it stops if they differ from the list. Each target's cone is copied from the patched netlist back to the first nets whose words equal a released net, and among equal nets the one with a pin nearest the target is taken. Sparse nets, set in fewer than 1/64 of the patterns, are not taken, since they match unrelated decodes. The result is 17 gates and the new flop, which the sign-off's equivalence proof checks.

``flow/eco/patch.tcl`` then works on the released database:

- The copied cells take the LVT flavour. They go to the median of the pins they connect to (a cone within 60 um of its register stays at it), and are legalized with every other cell locked, after the fill around them is taken out.
- The 8 cells that fed only the old data inputs are removed.
- The new flop is a scan flop on the register file's clock net, with the anchor ``u_register_file.limit``. It takes the place of the link from ``local_slice[1]`` to ``u_register_file.limit`` in chain 17, which adds 1.1 um of wire. Chain 17 then has 2,352 flops and is no longer inverted at ``scan_out[17]``.
- A new load that stands more than 60 um from every pin of its net gets a branch of its own: a BUFx6f beside the nearest old pin, and repeaters toward the load at most 60 um apart. On this database that gave 12 repeaters on 4 branches, all for the CONFIG bit, whose decode stands in the channel at y = 470 um and whose register stands at y = 239 um.
- 72 nets change pins. The 42 that the released top had keep the gcells of their old wires as guides, with a stub from each new pin to them, so that they are routed again on their old path and layers. The new nets get the global router's guides, except 13 that run more than 20 um. Those get guides on M4 and M6 along a channel or strip and on M5 and M7 along each load's column, so that they cross the tiles on M7.

The first attempts show why each of these is there:

.. code-block:: text

   attempt                                          route passes   after extraction (flow)
   cells at their register, router's guides         4              setup -353.9 ps, slew up to 1,334 ps (new loads on far nets)
   repeaters on far branches, router's guides       4              setup -116.3 ps, slew 545 ps on rerouted released nets
   old wires' gcells for released nets              6              setup -81.9 ps, no slew miss; 4 hops on M2 and M3 at 105 ps each
   long new nets on M4 to M7 along free rows        7              setup +14.5 ps, hold +6.5 ps, no slew miss

``flow/eco/route.py`` routes the changed nets alone. From the patch stage's DEF and guides, since the router's database writer crashed on a routed database read from ``.odb`` (``dbITerm::setAccessPoint``), it turns every other net's 617,864 wire shapes into special wires of the same shapes, which the router keeps and routes around. The routed nets go into a DEF of their own, and ``flow/eco/splice.tcl`` reads them into the patched database. Every other wire is the released top's. Fill, netlist, extraction, GDS and views are made as for the released top.

.. code-block:: text

   stage                          time (12 threads)   result
   synthesis of the patched RTL   0:40                32,719 instances, the registers of release 1.3 and pgood_lost
   cone (patch_cone.py)           0:10                3 targets, 17 gates copied
   patch (patch.tcl)              2:20                17 gates, 1 flop, 12 repeaters, 8 cells removed, 5,286 fill cells taken out, 72 nets
   route (route.py)               4:06                1926, 108, 59, 5, 2, 2, 0 violations; 16.5 GB peak
   splice and final               0:45                72 nets spliced; setup +14.5 ps, hold +6.5 ps on extracted wires

Markers beside the patch
------------------------

The first sign-off run of the ECO'd top found 19 routing markers, all between a net that the ECO routed and a held one, and the deck found 8 corner-to-corner markers (M2.S.6, M3.S.6) at the same places:

.. code-block:: text

   Corner Spacing/M2: _03360_ and _03409_ at 54.913 57.681 um       (4 on M2)
   Corner Spacing/M3: _00273_ and clknet_1_0__leaf_axi_clk_tap_registers_west_row4_out at 66.807 238.747 um   (10 on M3)
   Corner Spacing/M4: eco_repeated_7879 and net4791 at 40.771 239.364 um   (2 on M4)
   Lef58EolKeepOut/M4: net4797 and net6075 at 51.123 64.944 um   (3)

The router had ended with no violation, because it checks corner spacing and end-of-line keep-outs against ordinary wires but not against the special wires that hold the other nets. ``drt::check_drc`` on the spliced database, in windows around the routed nets, finds exactly these 19 where the released database has none, so ``make eco-route-check`` (flow/eco/check_routes.tcl) now reports them; it fails on this build. Three attempts to remove them did not succeed:

.. code-block:: text

   attempt                                                   result
   the corner spacing (20 nm on M2, M3; 40 nm above)         2523, 243, 255, 82 violations, then no progress
     as the routed nets' spacing to everything (an NDR)      in the fifth pass for over 15 minutes; stopped
   blockages over each marked gap, 30 nm wider               the router left 2 markers (net5440 against a blockage
                                                             and a short), so the pass failed
   the held net of each marker routed again along            19, 13 and 12 new markers in three passes, each
     the gcells of its own wire                              pass naming new neighbours; not converging

The ECO therefore kept its single route at that commit, and the markers were listed in signoff/pending (``tic_top_eco:routing``, ``tic_top_eco:drc``).

Causes, and the repair rounds
-----------------------------

Two causes were found afterwards, at 7edaa80 and the commit after it.

- Patches. ``route.py`` built the held nets' special wires from ``dbWirePathItr``, which gives a wire's segments and vias but not its patches (the router's ``RECT`` items at wire ends and vias: 81,395 on the patched database, on 27,568 nets). The router could not see them. ``route.py`` now reads them from the DEF, and stops on a ``RECT`` line that it cannot parse or on a patch of a net that it does not know. With them, the first pass found 1,929 violations in its first iteration and ended after 10 with 3, all an end-of-line keep-out between ``net5441`` (a released net with a new load) and the M2 end of ``_07083_`` beside the pin next to its own on ``_13675_``; 30 iterations did not remove them. Routed again as well (eco/reroute.txt), ``_07083_`` gave a clean first pass (1,929, 116, 64, 9, 2, 2, 0).
- Corner spacing against held wires. With the patches held, ``drt::check_drc`` on the spliced database still found 14 corner-spacing markers between routed and held nets (for example ``eco_repeated_7875`` and ``net5286`` on M3: the corners of two via enclosures 18 nm apart in x and 14 nm in y, against 20 nm). The router had ended with no violation, so it does not check this rule against special wires.

Three ways to remove those 14 were tried on this build, each judged by the same check round the routed nets:

.. code-block:: text

   attempt                                                        result
   the marked held nets (13) as ordinary wires with the ECO's     the router saw 5 violations, moved one net (net6039),
     nets, every other net held                                   and 11 markers stayed: it does not report them between
                                                                  ordinary wires either
   the same, with each marker a routing blockage                  24 nets moved, two clock nets among them, and 5 new
                                                                  markers on other neighbours
   only the ECO's nets movable, each marker a blockage            12 of the ECO's nets moved, no held net; 1 new marker
                                                                  (net3729 beside net4795, now on M2)

The last became the repair rounds (``flow/eco/repair.sh``, stage ``eco_4_splice.odb`` in eco/eco.mk). Each round routes again from the first pass's spliced database. The ECO's nets keep their wires as ordinary wires, every marker found so far by the check is a routing blockage on its layer 10 nm wider on each side, and every other net is held. The router repairs the shorts with the blockages and leaves the rest of each wire as it was. The check then runs round the round's wires, and its new markers join the blockages of the next round. When the router cannot finish a round, the held nets that its markers name may move from the next round on. The first round whose check finds nothing is taken; after four rounds the last finished one is taken, and ``make eco-route-check`` reports what is left. The blockages are not written out. On the build of 92b1050:

.. code-block:: text

   round   blockages   router                                          nets changed         check round the wires
   1       14          0 violations after 5 passes (42, 42, 9, 9, 0)   73 (12 wires moved)  1 new marker: net3729, net4795 on M2
   2       15          4 end-of-line markers between net3729 and the   -                    -
                       held _06886_ after 10 passes; _06886_ movable
   3       15          0 violations                                    74 (13 wires moved,  none
                                                                       _06886_ among them)

Round 3 is taken: 74 nets routed, the 73 of the patch and ``_06886_``.

Sign-off and checks of the ECO'd top
------------------------------------

``make signoff-top-eco NUM_CORES=12 SIGNOFF_FLAGS=--record`` (signoff/tic_top_eco.toml, with the locked limits and the ``[frozen]`` table whose start is the released final database):

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  frozen       ports, pins, pin order, outline, placement, clock tree: 0 changes beyond the 9 listed;
                      V7, M8, V8, M9: 0 changes
   PASS  goals        cells_added 30 (at most 30), cells_moved 0 (at most 0), nets_rerouted 80 (at most 80)
   PASS  slack        54 of 54 items passed
   PASS  electrical   19 of 19 items passed
   PASS  lvs          7 of 7 items passed
   OPEN  routing      5 of 9 items passed (the 19 markers above)
   OPEN  drc          3 of 5 items passed (M2.S.6 2, M3.S.6 6)
   figures: ... cell_area_um2=5810.1 wire_length_um=3.1381e+05 power_mw=145.09 period_ns=1 setup_slack_ns=0.014517 hold_slack_ns=0.006481 ...
   SIGNOFF OPEN tic_top_eco (not signed off): 28 passed; open: routing, drc; not applicable: antenna, rebuilt, faults, record

The figures are recorded in runs/signoff.csv. The goal for ``nets_rerouted`` was first set to 72, the patch stage's count of nets that change pins; sign-off counts the 8 output nets of the removed cells as well (80), and the bound was raised to 80 after that first run. The frozen check's first run also failed on ``FILLER_*`` in the exceptions, since fill taken out and put back does not count as a change, and the entry was removed.

Before and after, in sign-off and in flat timing over both levels:

.. code-block:: text

                                        release 1.3 (92b1050)   release 1.4 ECO
   setup at SS, sign-off                +13.8 ps                +14.5 ps
   hold at FF, sign-off                 +6.6 ps                 +6.5 ps
   flat timing setup / hold, all modes  +13.8 / +6.5 ps         +14.5 / +6.5 ps (+6.5 ps across the tile edges)
   new paths (flow, extracted)          -                       s_axi_rdata[12] +144.3, acknowledge_data[5] +57.8,
                                                                pgood_lost +227.1 ps setup; chain 17 link +29.0 ps hold
   power                                145.09 mW               145.09 mW
   placed cells of the top              36,671                  36,693

The patch stage's setup repair, on placement parasitics with every released cell held, found the three new paths met (+71.0, +39.3 and +194.5 ps) and changed nothing, since the endpoints it saw failing were released paths under the estimate.

The project's checks on the ECO'd top, from eco/checks.mk, each with its fault cases, ran one by one under make; the gate-level ones ran on the final netlist of the first pass, which is byte for byte the one signed off here (the second pass routed the same nets to the same database):

.. code-block:: text

   step                          result                                                       time
   scan-test-top-eco             20 chains pass, chain 17 with 2,352 flops; the clamp case     364 s
                                 fails chain 19
   fourstate-eco (and faults)    pass; floating s_axi_bvalid caught                            336 + 573 s
   power-cycle-eco (and faults)  pass, "PGOOD_LOST set by the fall of cal_pgood and cleared    527 + 1765 s
                                 by the host"; 5 cases caught, the new stuck-flop case too
   check-floorplan-eco (faults)  pass; both moved pins caught                                  231 + 250 s
   targets-eco (and faults)      pass, 256,015 instances; every planted fault caught           7 + 20 s
   flat-timing-eco (and faults)  6 of 6 sessions pass; 3 faults caught                         521 + 505 s
   check-clamps-eco, check-upf-eco (and faults)   pass; every fault caught                     19 to 83 s
   views-eco, views-model-eco (and faults)        pass, worst jtx_data +9.3 / -6.7 ps; both    178 + 89 + 13 s
                                                  faults caught
   eco-faults                    the cone step and the splice stop on their planted faults     14 s
   eco-route-check               fails: the 19 markers                                         214 s

``targets-eco`` failed once on this build, because the targets script took only a report named ``tic_top``; it now reads the name from ``TOP_REPORT_NAME`` when the ECO passes it, and its default is unchanged.

Not run
-------

- One ``make signoff`` from an empty build folder with the ECO steps in its list. The figures above come from the ECO stages on the released build of 92b1050, run under make from this commit's flow, and the released stages were not built again.
- The ECO on a released build other than this one. The list of removed cells in the ``[frozen]`` exceptions (``_13377_`` and so on) comes from synthesis, which repeats, but the repeaters, the cut nets and the nets routed again follow the released route, which moves between clean runs (README, "Closed and open").
- The Yosys comparison of the two RTL versions (``equiv_make``, ``equiv_simple``, 16 minutes) ran once by hand and is not a make step; eco/targets.txt holds its result, and ``patch_cone.py`` stops if its own simulation finds a changed register that the list leaves out.
