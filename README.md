# Beetleweed-TIC

Beetleweed-TIC is the interleaving mismatch and nonlinearity corrector of a 32 GS/s time-interleaved RF-sampling ADC, in ASAP7 at 1.0 GHz. Every cycle it takes one word of 32 ten-bit codes and delivers 32 corrected 12-bit samples, with the same latency for every position. Eight hardened tiles (`tic_tile`, `u_tile0` to `u_tile7`) correct offset, gain, timing skew and a per-slice Horner polynomial. The top level (`tic_top`) feeds them, captures snapshots of the corrected stream, and runs a background LMS calibration on the switchable supply VDD_CAL, with two `fakeram7_128x64` SRAMs, an always-on master coefficient copy and an AXI4-Lite register interface.

The specification is in doc/ (plan.rst, interface.rst, design_review.rst, integration.rst). Both levels are built at full size to GDS. Release 1.4 is the released top with a functional ECO that adds `STATUS.PGOOD_LOST` and `CONFIG.REVISION` (section "Release 1.4"). One `make signoff` from an empty build folder, in this checkout with the locked limits beside it, started at 7edaa80 and ran the ECO's steps on the files of 8be19d1 (runs/2026-12-26-release-1.4-signoff.rst). It gave SIGNOFF PASS on the tile (28 checks), on the released top (30) and on the ECO'd top (31), the lock check included, and ended with every project check passing on both tops, each with its fault cases (43 of 43 steps). By the project's own definition below, release 1.4 is signed off; what stays open is listed under "Open". Release 1.3 (92b1050, runs/2026-12-25-one-run-signoff.rst) is the released top that the ECO starts from, and the run rebuilt it with the same figures.

![routed top level: signal routing by layer, the M7 to M9 grid, the VDD_CAL region outlined in yellow](runs/img/tic_top_routed.png)

The picture is of the routed top built by `make signoff` at 92b1050 (runs/2026-12-25-one-run-signoff.rst). Tiles are grey and SRAMs violet; signal wires are blue (M2), green (M3), orange (M4), red (M5), cyan (M6) and pink (M7); the grid's straps are thin red (VDD), blue (VSS) and orange (VDD_CAL) lines. A close view of `u_tile7`'s east edge, from the same build, is in runs/img/tic_top_edge_east.png.

## Targets and results

"Sign-off" means the `signoff` command's own figure; the others are the flow's reports or the project's scripts. The design is at `POLY_ORDER` 2, which the sizing rule chose (runs/cell_counts.rst). Runs are listed in runs/runs.rst and the sign-off figures in runs/signoff.csv.

| target | specification | tile (`tic_tile`) | top (`tic_top`) | commit, run |
|---|---|---|---|---|
| clock, setup at SS with 5% OCV and 30 ps uncertainty | 1.0 GHz, slack not negative | +32.1 ps (sign-off) | +13.8 ps (sign-off; flat timing over both levels +13.8 ps) | `make signoff` at 92b1050 from an empty build folder, runs/2026-12-25-one-run-signoff.rst |
| hold at FF, 8 ps uncertainty | not negative | +9.5 ps (sign-off) | +6.6 ps (sign-off, worst over corners and modes; flat +6.5 ps, +6.5 ps across tile edges) | as above |
| modes `func`, `caloff`, `shift` | all close | all three pass in sign-off | all three pass in sign-off and in flat timing at SS and FF | as above |
| routing, DRC, LVS | clean | clean (sign-off) | clean (sign-off: no routing marker, nothing beyond stock in the deck, LVS clean) | as above |
| electrical | slew, capacitance, port buffers | pass | pass (sign-off, 19 items) | as above |
| throughput | 1.0 word per cycle | - | 1.0 (bench `workload`) | sign-off bench |
| latency | tile at most 15, pins at most 19, equal for all positions | 11 at order 2 | 15 pins to pins, all 32 positions | bench `latency`, tests/tile_latency |
| tile utilization | 58% | 58.45% of the core on the final database | - | `make targets`, 92b1050 |
| outline | die-area goals 6,700 and 98,000 um2, about 3:1 | 6,669 um2 (134.2 x 49.7 um) | 96,995 um2 (179.2 x 541.4 um), 3.02:1 | sign-off goals; `make targets` |
| channels between tiles | at most 10 um | - | 8.06 to 8.11 um | `make targets`, 92b1050 |
| SLVT share | at most 28% of instances | 0% | 0% | `make targets`, 92b1050 |
| static IR drop | tile 0.3%, top 2.1%, together 3% at 1.25x | 0.29% (sign-off) | sign-off passes all three supplies (VSS 1.78%); together at 1.25x: VDD 1.41%, VDD_CAL 1.34% | `make targets`, 92b1050 |
| size | about 233,000 placed instances (209,700 to 256,300) | 27,136 synthesized, 27,415 placed | 32,606 own cells synthesized, 36,671 placed | 255,993 placed instances, taps and fill apart (`make targets`, 92b1050) |
| hand-off model | the project's model check, 30 ps on every port | - | pass on every port, worst `jtx_data` (+9.4 ps setup, -6.8 ps hold); both fault cases rejected | `make views-model`, 92b1050 |
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS (28 checks), and in a release run | SIGNOFF PASS (30 checks), and in a release run | `make signoff` at 92b1050 |

The tile's figures repeat exactly between clean runs of `make signoff NUM_CORES=14`, but the top's do not. A clean run at 9e3e004 from a fresh checkout, also at 14 threads, read +13.1 ps of setup and +7.1 ps of hold in sign-off against +13.8 and +6.6 ps here, and +2.5 ps of hold at FF in flat timing against +6.5 ps, with the same placement, power and wire length. The cause is in the clock repair stage (8_cts): `reorder_scan_chains` removes the old scan links' 68 buffers in the order of `lsort -unique` over Tcl object handles, whose text holds memory addresses, so the 67 cells and nets that repair adds next take different database IDs from run to run. Every other stage from scan stitching to the ECO gave an identical database when it was rerun from its own input, but the detailed router takes nets in ID order. A rerun of 9_2_route with the IDs permuted routed 5,982 of 37,395 nets differently and read -5.8 ps of setup before the ECO, against -6.6 ps here and -7.6 ps in that run. A top figure within a few picoseconds of its limit is therefore one sample of this spread. The run of release 1.4 (7edaa80, runs/2026-12-26-release-1.4-signoff.rst) gave the figures of 92b1050 again on both levels, to the last digit of sign-off's report. The fix, sorting by ID or name, changes the frozen flow of release 1.3 and is left for a later release.

The thinnest hold paths at FF cross into the tiles on the coefficient bus, from the last delay register of a coefficient row to the tile's bus register (`u_tile7`, `cb_slice[0]`: +6.5 ps flat on the build of 92b1050). The capture clock arrives 65.6 ps after the launch clock, through about 120 ps of the tile's own tree, and the data takes 85.4 ps, 47.6 ps of it in the tile's input buffer and hold buffers. The top's flow reads these paths about 7 ps better than flat timing, because the tile's Liberty view gives each input a fixed hold check written at derates of 1.0, so the 5% allowance on the tile's internal clock and data paths is lost. The missing early companion plays no part on these inputs; on the tile outputs it hides 6.7 ps. With the top's hold repair aiming at 5 ps in the flow's view, such a path can end about 2 ps short in flat timing. A hold uncertainty of 16 ps on the tiles' clock pins in the flow's hold repairs (8 ps plus 5% of the roughly 165 ps inside the tile), and the early companion of the tile's views read with `read_liberty -min`, would hold the margin; both change the frozen flow and are not made.

## Closed and open

Closed:
- The specification, the review table with its fifteen cases, the integration notes and the hand-off views of both levels (`make views`: GDS, LEF, Liberty at SS, TT and FF each from a session of its own with an early companion for `read_liberty -min`, netlists with and without supplies, SPEF, SDC per mode, UPF).
- The bit-accurate reference model, the RTL of both levels and the self-checking bench: function, mutants (30 of 30 and 20 of 20 on each level) and coverage (99.78% lines, 99.76% branches on the top) pass in sign-off. The coherent-tone case of review item R3 converges to 0.28 LSB at E = 4, after the snapshot's residue blocks; review item R5's busy-estimator assertion is bound into the estimator.
- One `make signoff` from an empty build folder at 92b1050: SIGNOFF PASS on both levels and every project check passing (runs/2026-12-25-one-run-signoff.rst). The earlier clean runs had passed only in a second pass from the ECO on (5e0c9ea) or had failed the top (e8a58bb).
- The model check of the top's hand-off Liberty. write_timing_model times each output with the other outputs unloaded, and `s_axi_wready` was fed from `s_axi_awready`'s net, so its arc missed that pin's 10 fF (+38.1 ps at 5e0c9ea). An output whose net leads to another output now gets its own buffer beside its pin, and the ECO stops if one is left; `s_axi_wready` then read +5.1 ps.
- Electrical at the top: the ECO's long new nets get evenly spaced BUFx6f repeaters and one beside a weak driver, with no driver resized (runs/2026-12-25-clean-signoff-repeaters.rst gives the four attempts).
- Setup at the top after the ECO: its repair aims 10 ps above zero, and the route read +14.7 ps (5e0c9ea) and +13.8 ps (92b1050).
- drc and lvs of the top on a GDS made in the same run; the top's routing, the tile-edge pin, the ECO's extraction, the reset and isolation paths, the wire estimate, the port buffers, the north-edge test pins and the instance count, as in the earlier runs (runs/runs.rst).

- Release 1.4's functional ECO (runs/2026-12-26-functional-eco.rst): the patch is copied from the patched RTL's synthesized cones, placed with every released cell locked, and only the changed nets are routed, in 39 minutes from the released database to the ECO'd final database at 14 threads. The equivalence check proves the result against the patched RTL's synthesis, and its sign-off passes (SIGNOFF PASS, 31 checks, routing and drc included).
- The cause of the incremental route's failures: drt::check_drc flags 397 spots of the released route (406 on the ECO database of 2026-12-24) that sign-off and the deck pass, such as two via pads 8 nm apart that an M2 segment joins, and an incremental route that keeps the other nets as ordinary wires starts its repair from them. The functional ECO holds every other net as special wires of the same shapes.
- The 19 routing and 8 deck markers of the ECO's first sign-off run. Two causes: the held nets' special wires lacked their patches, since `dbWirePathItr` does not return a wire's `RECT` items (now read from the DEF), and the detailed router reports no corner spacing between its wires and held ones. Repair rounds (flow/eco/repair.sh) route the ECO's nets again with each marker that `drt::check_drc` finds round them as a blockage; the third round left none.

Open:
- The ECO's repair rounds rest on `drt::check_drc` round the routed nets to find corner-spacing markers that the router does not report. On this build the check, sign-off's routing check and the deck agree that none is left, but the check's result depends on the window it is given: a marker between two unchanged nets appeared in one window and not in another (runs/2026-12-26-functional-eco.rst). Two released nets whose pins do not change are routed again (`_07083_` from eco/reroute.txt, `_06886_` from the second round), so `nets_rerouted` is 82 against the 80 of the patch; its bound is 90.
- The bench of release 1.4 does not test a fall of `cal_pgood` while a host power-down still waits for an LMS burst to end, where the specification sets `PGOOD_LOST`. A hand-made mutant that leaves the bit clear there survives, because the bench cannot place a fall in that window at a known time. The sign-off's own mutant runs on the patched design catch 30 of 30 and 20 of 20, none of them in the new logic.
- The run of release 1.4 started at 7edaa80, and its ECO steps ran on the files of 8be19d1, two commits later, which changed only the ECO's files (runs/2026-12-26-release-1.4-signoff.rst). No run has started at the commit that it reports.
- The base flow's ECO stage (release 1.3, frozen) still routes the whole top again (46 minutes at 14 threads in the run of release 1.4). The functional ECO's way of routing changed nets alone (flow/eco/route.py, flow/eco/repair.sh) would serve it too, and is not applied to the frozen flow.
- The top's figures move between clean runs by a few picoseconds (above, "Targets and results"), because 8_cts deletes buffers in an order that depends on memory addresses. The fix changes the frozen flow.
- The ECO's setup margin of 10 ps was taken from two builds; the two builds since landed at +14.7 and +13.8 ps.
- write_timing_model gives a different Liberty when its session has timed the design before (up to 76 ps on some ports in a scratch session). The hand-off writes the model first in each session, and the model check compares it with flat timing.
- The top's flow reads the tile's views without an early companion, so it times a tile output's early paths on late arcs (up to 15.0 ps at SS). Sign-off and flat timing read the tile's netlist and parasitics and are not affected.

The RTL was frozen at commit 3456fce. Three changes followed, each named with its reason in the Corrector plan ("RTL freeze"): the reset pin's register in the AXI slave and the master copy's write register (62c7404, asked for by the setup report of the routed top) and the snapshot's residue blocks (1ee12be, review item R3).

Only a SIGNOFF PASS of the `signoff` command signs a level off. The design is signed off only when both levels have one and the project's own scripts pass.

## Release 1.4

Release 1.4 adds `STATUS[5]` `PGOOD_LOST` and `CONFIG[15:12]` `REVISION` (doc/interface.rst) as a functional ECO on the final database of release 1.3. The sources of release 1.3 stay as they are, so `make signoff` still builds release 1.3, and the RTL and bench changes are patches in eco/ that `make eco-src` applies to a copy under build/. After the released top, `make signoff` runs the ECO (flow/eco): it synthesizes the patched RTL, copies the cones that change into the released database, routes the changed nets alone with every other wire kept, repairs the corner-spacing markers that `drt::check_drc` finds round them, and signs the result off with signoff/tic_top_eco.toml, whose `[frozen]` table starts from the released final database and includes the locked limits unchanged. It then runs the project's checks on the ECO'd top, each with its fault cases. The ECO's design and its first runs are in runs/2026-12-26-functional-eco.rst, and the run of `make signoff` that this section reports is runs/2026-12-26-release-1.4-signoff.rst.

| item | release 1.4 (ECO'd top) | release 1.3 (released top) |
|---|---|---|
| sign-off verdict | SIGNOFF PASS (31 checks), and in a release run | SIGNOFF PASS (30 checks) |
| setup at SS / hold at FF (sign-off) | +14.4 ps / +6.5 ps | +13.8 ps / +6.6 ps |
| equivalence with the synthesized RTL | pass (the patched RTL's synthesis) | pass |
| frozen against the released database | ports, pins, pin order, outline, placement, clock tree, M8, M9, V7, V8: no change but the listed ones | - |
| cells added, removed, resized, moved | 30, 8, 0, 0 | - |
| nets routed again | 82 (72 that change pins, 8 that go, and 2 released neighbours), with every other wire the released one | - |
| routing, drc, lvs | clean | clean |
| electrical, IR, power | pass; 145.10 mW | pass; 145.09 mW |
| project checks | all pass with their fault cases, `eco-route-check` and `eco-faults` included (21 steps with the sign-off) | all pass (20 steps with the sign-off) |
| scan chain 17 | 2,352 flops, not inverted at `scan_out[17]` | 2,351, inverted |
| time from the released database | 39 minutes at 14 threads (first route pass 5, check and three repair rounds 25) | - |

Both tops come from the same run, so their figures compare directly; the released top's figures equal those of the run at 92b1050. runs/img/tic_top_eco_area.png shows the 12 um around the new flop at the register file, M1 to M7, from this run (`make picture-top-eco`); the new cells are not marked in it.

## Release 1.3

Release 1.3 reports the figures of `make signoff` at 92b1050, one run from an empty build folder (runs/2026-12-25-one-run-signoff.rst). Release runs of the sign-off command (`signoff run --release`) on that build:

| level | verdict |
|---|---|
| `tic_tile` | SIGNOFF PASS (28 checks passed; frozen, macros, antenna, rebuilt, levels and faults not applicable) |
| `tic_top` | SIGNOFF PASS (30 checks passed; frozen, antenna, rebuilt and faults not applicable) |

Every project check of that run passed, each with its fault cases.

## Release 1.2

Release 1.2 reports the figures of the second pass of `make signoff` at 5e0c9ea (runs/2026-12-25-clean-signoff-repeaters.rst). Release runs of the sign-off command (`signoff run --release`):

| level | verdict |
|---|---|
| `tic_tile` | SIGNOFF PASS at 22d406c (28 checks passed; frozen, macros, antenna, rebuilt, levels and faults not applicable); the tile's inputs have not changed since, and the sign-off runs of e8a58bb and 5e0c9ea passed it with the same figures |
| `tic_top` | SIGNOFF PASS on the build of 5e0c9ea's second pass (29 checks passed; lock, frozen, antenna, rebuilt and faults not applicable; the lock is not applicable because the build's clone has no lock folder beside it) |

That build comes from a run from an empty build folder at e8a58bb, redone from the top's ECO on at 5e0c9ea; no single run from an empty folder has given this result, and the project's model check of the top's Liberty fails on `s_axi_wready` on this build (under "Open").

## Release 1.1

Release 1.1 reports the figures of the top built at beca553 and of the tile at 22d406c. Release runs of the sign-off command (`signoff run --release`):

| level | verdict |
|---|---|
| `tic_tile` | SIGNOFF PASS at 22d406c (28 checks passed; frozen, macros, antenna, rebuilt, levels and faults not applicable); the tile's inputs have not changed since |
| `tic_top` | SIGNOFF PASS on the build of beca553 (30 checks passed; frozen, antenna, rebuilt and faults not applicable) |

The project's own checks on that build pass except the model check of the top's Liberty (8 ports, under "Open"), and `make signoff` has not run from an empty build folder in one go.

## Release 1.0

Release 1.0 reports the figures of commit b5ab005 (the top) and 22d406c (the tile), whose databases were built from the scripts of this repository. Release runs of the sign-off command (`signoff run --release`):

| level | verdict |
|---|---|
| `tic_tile` | SIGNOFF PASS (28 checks passed; frozen, macros, antenna, rebuilt, levels and faults not applicable) |
| `tic_top` | SIGNOFF FAIL: 29 checks passed, electrical failed (`scan_out[0]` to `scan_out[4]` without a port buffer, an open item, which the release bars do not allow) |

The release is not signed off: every miss is listed under "Open" above and in signoff/pending.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off tool's function checks on both levels (lock, design, bench, mutants and coverage) and on the patched design of release 1.4 (lock, design and bench), the reference model's tests, the tile's flow through detailed placement, the tool's early checks on both levels (the top's on its synthesized netlist), and the project's floorplan check on the placed tile with its fault case. `make place-tile` and `make place-top` build each level through detailed placement under build/. `make signoff` rebuilds both levels to GDS, including the routed tile and the top's ECO, runs the sign-off command on each, and runs the project's own checks on the final databases and netlists: the ECO's closing check on output nets with its fault case (on the routed database before the ECO), the floorplan check and the top's pin fault case, `make targets`, flat timing in every mode at SS and FF, the four-state simulation, the scan shift simulation of every chain, the VDD_CAL power cycle, the clamp check, the UPF check, the hand-off views (`make views`) and the model check, each with its fault case. It also builds release 1.4 from the released top (`make eco-top`, flow/eco), signs it off (`make signoff-top-eco`), checks the ECO's wires with `drt::check_drc` against the released ones (`make eco-route-check`), runs the ECO's own fault cases (`make eco-faults`) and repeats every project check on the ECO'd top (the targets ending in `-eco`, eco/checks.mk). After the tile and the released top's GDS, three chains run side by side: the released top's sign-off and checks, the ECO's sign-off with the checks that read it, and the ECO's other checks; the two sign-off runs of the top take turns on a lock (`flock`), for memory. The console shows each step and its result, and each chain's output is in build/logs/signoff_<chain>.log. Each stage keeps its database and is redone only when the content of its inputs changes.

The project needs these tools, installed on the machine: the `signoff` command (the project's sign-off: only its SIGNOFF PASS counts as signed off), OpenROAD-flow-scripts with its asap7 platform (`$FLOW_HOME`), OpenROAD and OpenSTA, Yosys with read_slang, Verilator, Icarus Verilog, KLayout, Tcl with tcllib, Python 3 with NumPy, and `flock` (util-linux) for `make signoff`.

| folder | contents |
|---|---|
| rtl/ | SystemVerilog: tile/, top/ (always-on units), cal/ (VDD_CAL region), common/ (package and wrappers), sim/ (the SRAM's simulation model) |
| tb/ | the self-checking top-level testbench and the estimator's bound assertion |
| model/ | the bit-accurate reference model and its tests (`python3 -m unittest discover -s model/tests -t .`) |
| constraints/ | SDC by level and mode (`func`, `caloff`, `shift`) |
| flow/ | synthesis settings, the project's OpenROAD stages for the tile, the top and the tile's back end, and the hand-off views |
| upf/ | the power intent of the top level |
| scripts/ | the project's own checks: floorplan, targets, flat timing, clamps, UPF, the timing model, and the fit of the wire estimate |
| signoff/ | sign-off configurations, the locked limits and the pending list |
| runs/ | the table of runs, run records and layout pictures |
| tests/ | the project's own test inputs (tests/cases) and checks |
| eco/ | release 1.4: the patches to the RTL, the bench and the gate-level benches, the list of registers that the patch changes, and the make fragments of the ECO and of its checks |
