# Beetleweed-TIC

Beetleweed-TIC is the interleaving mismatch and nonlinearity corrector of a 32 GS/s time-interleaved RF-sampling ADC, in ASAP7 at 1.0 GHz. Every cycle it takes one word of 32 ten-bit codes and delivers 32 corrected 12-bit samples, with the same latency for every position. Eight hardened tiles (`tic_tile`, `u_tile0` to `u_tile7`) correct offset, gain, timing skew and a per-slice Horner polynomial. The top level (`tic_top`) feeds them, captures snapshots of the corrected stream, and runs a background LMS calibration on the switchable supply VDD_CAL, with two `fakeram7_128x64` SRAMs, an always-on master coefficient copy and an AXI4-Lite register interface.

The specification is in doc/ (Corrector plan, Interface, Design review, Integration notes). Release 1.5 is signed off by one `make signoff` from an empty build folder at 67188ef, and the targets table below is its. The head of main holds release 1.6, a power recovery: its tile and top each have SIGNOFF PASS in a release run of the sign-off command on the build of 22fb0cf, but the four-state check fails on that build and its ECO'd top was not built, so release 1.6 is not complete (under "Release 1.6" and "Open").

![routed top level](runs/img/tic_top_routed.png)

The routed top of release 1.6 (build of 22fb0cf, `make picture-top`): tiles grey, SRAMs violet, signal wires M2 blue, M3 green, M4 orange, M5 red, M6 cyan and M7 pink, straps red (VDD), blue (VSS) and orange (VDD_CAL).

## Targets and results

"Sign-off" is the `signoff` command's figure, and the others come from the flow or the project's scripts.

| target | specification | tile (`tic_tile`) | top (`tic_top`) | commit, run |
|---|---|---|---|---|
| clock, setup at SS with 5% OCV and 30 ps uncertainty | 1.0 GHz, slack not negative | +32.1 ps (sign-off) | +12.3 ps (sign-off; flat timing over both levels +12.3 ps) | `make signoff` at 67188ef from an empty build folder, runs/2026-12-26-release-1.5-one-run.rst |
| hold at FF, 8 ps uncertainty | not negative | +9.5 ps (sign-off) | +5.1 ps (sign-off, worst over corners and modes; flat +5.1 ps, +8.6 ps across tile edges) | as above |
| modes `func`, `caloff`, `shift` | all close | all three pass in sign-off | all three pass in sign-off and in flat timing at SS and FF | as above |
| routing, DRC, LVS | clean | clean (sign-off) | clean (sign-off: no routing marker, nothing beyond stock in the deck, LVS clean) | as above |
| electrical | slew, capacitance, port buffers | pass | pass (sign-off, 19 items) | as above |
| throughput | 1.0 word per cycle | - | 1.0 (bench `workload`) | sign-off bench |
| snapshot rate | all 32 corrected outputs captured every 512 cycles | - | missed: one capture every 448 to 959 cycles, 702.5 on average, so an epoch and its LMS update come 37% later (11,240 cycles at E = 4, not 8,192) | Corrector plan, "Snapshot" |
| latency | tile at most 15, pins at most 19, equal for all positions | 11 at order 2 | 15 pins to pins, all 32 positions | bench `latency`, tests/tile_latency |
| tile utilization | 58% | 58.45% of the core on the final database | - | `make targets`, 67188ef |
| outline | die-area goals 6,700 and 98,000 um2, about 3:1 | 6,669 um2 (134.2 x 49.7 um) | 96,995 um2 (179.2 x 541.4 um), 3.02:1 | sign-off goals; `make targets` |
| channels between tiles | at most 10 um | - | 8.06 to 8.11 um | `make targets`, 67188ef |
| SLVT share | at most 28% of instances | 0% | 0% | `make targets`, 67188ef |
| static IR drop | tile 0.3%, top 2.1%, together 3% at 1.25x | 0.29% (sign-off) | sign-off passes all three supplies (VSS 1.78%); together at 1.25x: VDD 1.41%, VDD_CAL 1.34% | `make targets`, 67188ef |
| size | about 233,000 placed instances (209,700 to 256,300) | 27,136 synthesized, 27,415 placed | 32,606 own cells synthesized, 36,738 placed | 256,060 placed instances, taps and fill apart (`make targets`, 67188ef) |
| hand-off model | the project's model check, 30 ps on every port | - | pass on every port, worst `jtx_data` (+10.0 ps setup, -7.3 ps hold); both fault cases rejected | `make views-model`, 67188ef |
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS (28 checks) | SIGNOFF PASS (30 checks); ECO'd top SIGNOFF PASS (31 checks, +12.69 / +4.613 ps) | `make signoff` at 67188ef; release runs passed on all three |

## Release 1.6

Release 1.6 finds where release 1.5's power goes (runs/2026-12-26-power-breakdown.rst) and recovers it at its causes: the tile's gain, skew and first Horner trees Booth-recode their coefficient, which holds still, and a -0 digit counts as +0 (review items R16 to R20); each SRAM, each coefficient's part of the LMS store and each beat of the estimator's sample buffer has a clock gate; the tile's gate buffers are BUFx4. The tile's outline and the top's floorplan are derived again from the smaller tile. The post-route stage checks its routes over the whole die and routes the marked nets afresh among movable neighbours, and upsizes a driver over 95% of the slew limit. The builds that found the faults are in runs/2026-12-27-release-1.6-builds.rst, and the build signed off, made by make stage by stage in one build folder at 14 threads (tile from 53a0071, top from 629f139 to 22fb0cf, with the same inputs at the head), in runs/2026-12-27-release-1.6-signoff.rst. It is not one `make signoff` from an empty build folder: the ECO's chain was not run, and the other steps ran one by one.

| item | release 1.5 (67188ef) | release 1.6 (build of 22fb0cf) |
|---|---|---|
| top power on the workload (sign-off, goal at most 130.6 mW) | 145.10 mW | 114.16 mW (-21.3%); VDD 102.44, VDD_CAL 11.72 (estimate, on the build of e81c7a5, whose total was the same) |
| tile power (sign-off) | 14.45 mW | 11.37 mW (-21.3%): product trees 8.76 to 5.94 mW |
| tile: setup / hold, sign-off | +32.1 / +9.5 ps | +30.3 / +10.3 ps |
| top: setup / hold, sign-off | +12.26 / +5.075 ps | +14.12 / +5.081 ps |
| tile outline, utilization | 134.244 x 49.680 um, 58.45% | 131.490 x 48.600 um (279 um2 less), 59.06% |
| top outline | 179.172 x 541.350 um, 96,995 um2 | 176.418 x 532.710 um, 93,980 um2 (3,015 um2 less), 3.02:1 |
| static IR drop | tile 0.29%; together at 1.25x VDD 1.41%, VDD_CAL 1.34% | tile 0.23%; together at 1.25x VDD 1.37%, VDD_CAL 0.92% (`make targets`) |
| placed instances (`make targets`) | 256,060 | 238,138 (top 35,288 cells and 2 SRAMs, 8 tiles of 25,356), taps and fill apart |
| post-route stage | 6 hold buffers, 3 swaps, 19 nets | 3 hold buffers, 13 resized (1 for slew: `tile_valid`'s INVx4 to INVx5, 320.8 to 260.2 ps), 35 nets, then 2 repair rounds; 209 nets routed |
| tile sign-off | SIGNOFF PASS | SIGNOFF PASS, record run (27 checks) and release run (28 checks) |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS, release run (30 checks, record compared); the record run before it failed only `levels`, which read the tile's earlier run |
| project checks, run one by one | all pass | four-state fails (`scan_out[16]` unknown for 145 cycles after reset); the others pass: flat timing +14.1 / +5.1 ps (+20.0 ps hold across tile edges), edge timing, model check (worst `jtx_data` +11.1 / -7.6 ps), scan, power cycle, clamps, UPF, floorplan, targets, route check, each with its fault cases |
| ECO'd top | SIGNOFF PASS | not built on this base (under "Open") |

## Closed and open

Closed:
- The specification, review (fifteen cases), integration notes and both levels' hand-off views (`make views`: GDS, LEF, Liberty at SS, TT and FF with early companions, netlists with and without supplies, SPEF, SDC per mode, UPF).
- The reference model, both levels' RTL and the bench: function, mutants (sign-off's mutants check passes at every level; release 1.6's survivor is under "Open") and coverage (99.78% lines, 99.76% branches on the top) pass in sign-off. R3's coherent tone converges to 0.28 LSB at E = 4, and R5's busy-estimator assertion is bound into the estimator.
- `make signoff` in one run from an empty build folder, first at 92b1050 (earlier clean runs passed only in a second pass or failed the top).
- The top's Liberty model check. write_timing_model leaves the other outputs unloaded, so an output whose net leads to another gets its own buffer (`s_axi_wready` +38.1 ps at 5e0c9ea, then +5.1 ps).
- Electrical at the top: evenly spaced BUFx6f repeaters on the boundary buffers' long nets, one beside a weak driver, no driver resized.
- Setup after the post-route stage, whose repair aims 10 ps above zero: +14.7 (5e0c9ea), +13.8 (92b1050) and +12.3 ps (6234dda, 67188ef).
- As before: drc and lvs on a GDS of the same run, routing, the tile-edge pin, post-route extraction, reset and isolation paths, wire estimate, port buffers, north-edge test pins, instance count.
- Repeatability. Cells are removed and added in name order, not Tcl handle order, which moved the top's route between clean runs (flat hold at FF +2.5 ps at 9e3e004, +6.5 ps at 92b1050). Three builds at 14 threads wrote one final DEF, and the ECO'd top at 67188ef that of the ECO redone at 7f29e6b.
- Release 1.5's base flow. The post-route stage routes only the nets that it changes (19, in 7 minutes, not 48), and the first detailed route has no marker (14 before). The tile views that the top reads carry the hold derates on the tile's own paths, so on the 20 thinnest edge paths the flow reads 0.5 to 1.4 ps under flat timing (about 7 ps over before).
- Release 1.4's functional ECO: placed with every released cell locked, only the changed nets routed (39 minutes), proven equivalent to the patched RTL's synthesis, signed off. runs/img/tic_top_eco_area.png marks the new cells.
- The ECO's route. Every other net is held as special wires, because `drt::check_drc` flags 397 spots of the released route that sign-off passes. The first sign-off's 19 routing and 8 deck markers came from held wires without their patches (now read from the DEF) and from corner spacing that the router misses, which repair rounds block (none left after the third).
- Slew on `eco13566/A1` (320.5 ps, limit 320 ps, 6234dda). From 7f29e6b a new load more than 40 um from its net's nearest old pin (60 um before) gets its own branch.
- Release 1.4's bench survivor, a fall of `cal_pgood` while a power-down waits for an LMS burst. `pgood_lost_in_burst` catches it, and its mutant is a fault case in CI.
- Derates in the hand-off's Liberty: the models' setup tables and the early companions' hold tables carry the constraints' 0.95 and 1.05 on the block's own paths, and the clock-to-output arcs carry none, since the chip derates those as cell delays. The model check times both sides at sign-off's derates; on the release 1.5 build every port passes (worst `jtx_data`, +10.4 ps setup, -6.8 ps hold), where release 1.5's views fail 781 ports by up to 63.6 ps (Integration notes, "Hand-off views").

- The cause of release 1.5's ECO'd hold (+4.613 ps against the released +5.075 ps): coupling. The ECO rerouted `net5442` off the M4 tracks beside `clk_root_out`'s trunk, whose far node lost 0.291 fF at 1,661 ohm, 0.48 ps. From 3def7f3 the ECO's patch stage repairs hold at FF to 6.5 ps on the released top's extracted wires (run record of the release 1.6 builds).
- Release 1.6's tile and top: SIGNOFF PASS in release runs on the build of 22fb0cf, after record runs that wrote runs/signoff.csv (table above); the tile's flow gave the build of 3def7f3 again to the last digit from another empty build folder. The product-tree test (`make product-tree`, 20,315 pairs against their products, and a quiet row for every -0 digit) and its two fault cases pass in CI.
- Release 1.6's route checks and repair (runs/2026-12-27-release-1.6-signoff.rst). `drt::check_drc` over the whole die with two gcell grids, counting a marker that both find, found the 19 corner-spacing markers that sign-off had found where windows round the routed nets found none. The repair rounds route the marked nets afresh, with every held net within two gcells of them as an ordinary wire, since the router checks corner spacing against ordinary wires only: two rounds, no marker, and sign-off's routing and deck pass.
- Release 1.6's slew on `tile_valid` (320.8 ps against 320 ps): `repair_design` counted it and changed nothing, so the post-route stage gives a driver over 95% of the limit the smallest stronger cell of its kind (INVx4 to INVx5, 260.2 ps).
- Fault cases that no longer planted anything on release 1.6's netlist: the shared output net (`make eco-output-nets-faults`) now joins `s_axi_wready` to `s_axi_awready`'s net where the two do not meet, and the floating `s_axi_bvalid` (`make fourstate-faults`) also deletes the port's assign.

Open:
- The snapshot rate misses the requirement of one capture every 512 cycles: the interval is drawn from 448 to 959 cycles, 702.5 on average, because it must exceed the estimator's time of about 270 cycles a snapshot and spread the captures over every phase of a 512-cycle period (design review R3 and R12), and no schedule that does both at a mean of 512 cycles has been built.
- The four-state check (`make fourstate`) fails on release 1.6's build: `scan_out[16]` is unknown from cycle 9, for 145 cycles after the resets, because scan chain 16 now ends at `u_distributor.wait_count[4]`, a flop without reset that holds its unknown value until a refresh loads it (release 1.5's chain 16 ended at another flop). Ending each chain at a flop with a reset in the scan stitch, or a reset on the distributor's wait counter, would close it; either needs the top built again, and neither was made.
- The ECO'd top (release 1.4's functional ECO) was not built on release 1.6's signed-off base, and `make signoff` was not run whole. The ECO's goals and frozen exceptions in signoff/tic_top_eco.toml were derived on the build of 65fb3d1, whose post-route stage differs, and must be derived again from the patch stage on the new base. Its repair rounds now take the route checks below, whose 28 GB would meet the top's sign-off in memory where `make signoff` runs them side by side. On the base of e81c7a5 its hold repair to 6.5 ps left +2.7 ps after its route, which was not traced.
- Release 1.6's power rests on the workload's coefficients, near the identity; a part whose coefficients stand far from it draws more in the recoded trees (review R19). The bench is locked, so no off-identity power run was made.
- The route checks (flow/eco/check_routes.tcl, `make top-route-check`) count a marker that `drt::check_drc` finds with gcells of both 12/7 and 15/7 um, so a true marker that the checker misses with one of the grids is not counted; a whole-die check of the top took 28.4 GB at 8 threads, and one was killed for memory beside a route. The repair rounds changed the wires of 184 held nets of the top, clock nets among them (`clk_spine_east_ao_out`, the AXI clock taps), after the post-route repair had timed the route before them; the final database reads +14.1 ps setup and +5.1 ps hold in the flow and +14.12 / +5.081 ps in sign-off.
- The post-route setup margin of 10 ps was taken from two builds, and later builds landed at +14.7, +13.8, +12.3, +12.8 and +14.1 ps.
- write_timing_model gives a different Liberty when its session has timed the design before (up to 76 ps on some ports in a scratch session). The hand-off writes the model first in each session, and the model check compares it with flat timing.
- Repeatability was shown at 14 threads only (three builds of release 1.5, and release 1.6's tile in two build folders).
- Sign-off's mutant 29 of the top (the -0 rule of `tic_product_tree` turned back into `bits[2]`) survives the bench, since a -0 row adds zero either way; the product-tree test kills it (`make product-tree-faults`), and the bench cannot, being locked.
- The tile's views for the top's flow carry the top's derates on their hold checks only. Their setup checks are written at 1.0, up to 19.5 ps kinder at SS than the tile's derated paths, and the top's hand-off session reads the tile's late view alone, so the top's models are about 15 ps kinder than sign-off in setup and hold on the `scan_in` ports that end at a tile (Integration notes, "Hand-off views"). The top's sign-off times the tile edges on these views too; flat timing, a step of `make signoff`, reads both netlists and their parasitics and is the check of the tile edges.

The RTL, frozen at 3456fce, changed at 62c7404 (the AXI slave's reset pin register, the master copy's write register), 1ee12be (the snapshot's residue blocks, review item R3) and, for release 1.6's power, at 32b915d and 0b1ac15, with reasons in the Corrector plan ("RTL freeze").

The design is signed off only when both levels have a SIGNOFF PASS and the project's scripts pass.

## Releases

Each release is described in the [Release notes](doc/release_notes.rst).

## Building and testing

`make ci` (run by `.ci/run`) runs the sign-off tool's function checks on both levels and the patched design, the model's tests, the tile's flow to detailed placement, the tool's early checks and the floorplan check. `make place-tile` and `make place-top` place a level under build/. `make signoff` rebuilds both levels and the ECO to GDS, signs each off and runs every project check with its fault case, in four chains (logs in build/logs/).

The project needs these tools, installed on the machine: the `signoff` command (the project's sign-off: only its SIGNOFF PASS counts as signed off), OpenROAD-flow-scripts with its asap7 platform (`$FLOW_HOME`), OpenROAD and OpenSTA, Yosys with read_slang, Verilator, Icarus Verilog, KLayout, Tcl with tcllib, Python 3 with NumPy, and `flock` (util-linux) for `make signoff`.

| folder | contents |
|---|---|
| rtl/ | SystemVerilog: tile/, top/ (always-on units), cal/ (VDD_CAL region), common/ (package, wrappers), sim/ (SRAM model) |
| tb/ | the self-checking testbench, the estimator's bound assertion |
| model/ | the reference model and its tests (`python3 -m unittest discover -s model/tests -t .`) |
| constraints/ | SDC by level and mode |
| flow/ | synthesis settings, OpenROAD stages of both levels, hand-off views |
| upf/ | the top's power intent |
| scripts/ | project checks and the wire estimate's fit |
| signoff/ | configurations, locked limits, pending list |
| runs/ | runs table, run records, pictures |
| tests/ | test inputs (tests/cases) and checks |
| eco/ | release 1.4's patches, changed registers and make fragments |
