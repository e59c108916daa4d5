# Beetleweed-TIC

Beetleweed-TIC is the interleaving mismatch and nonlinearity corrector of a 32 GS/s time-interleaved RF-sampling ADC, in ASAP7 at 1.0 GHz. Every cycle it takes one word of 32 ten-bit codes and delivers 32 corrected 12-bit samples, with the same latency for every position. Eight hardened tiles (`tic_tile`, `u_tile0` to `u_tile7`) correct offset, gain, timing skew and a per-slice Horner polynomial. The top level (`tic_top`) feeds them, captures snapshots of the corrected stream, and runs a background LMS calibration on the switchable supply VDD_CAL, with two `fakeram7_128x64` SRAMs, an always-on master coefficient copy and an AXI4-Lite register interface.

The specification is in doc/ (plan.rst, interface.rst, design_review.rst, integration.rst). Both levels are built at full size to GDS. One `make signoff` from an empty build folder at 92b1050, in this checkout with the locked limits beside it, gave SIGNOFF PASS on both levels (the tile with 28 checks, the top with 30, the lock check included) and ended with every project check passing, each with its fault cases (21 of 21 steps; runs/2026-12-25-one-run-signoff.rst). Release runs of the sign-off command on that build pass on both levels. By the project's own definition below the design is signed off at that commit; what stays open is listed under "Open".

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

## Closed and open

Closed:
- The specification, the review table with its fifteen cases, the integration notes and the hand-off views of both levels (`make views`: GDS, LEF, Liberty at SS, TT and FF each from a session of its own with an early companion for `read_liberty -min`, netlists with and without supplies, SPEF, SDC per mode, UPF).
- The bit-accurate reference model, the RTL of both levels and the self-checking bench: function, mutants (30 of 30 and 20 of 20 on each level) and coverage (99.78% lines, 99.76% branches on the top) pass in sign-off. The coherent-tone case of review item R3 converges to 0.28 LSB at E = 4, after the snapshot's residue blocks; review item R5's busy-estimator assertion is bound into the estimator.
- One `make signoff` from an empty build folder at 92b1050: SIGNOFF PASS on both levels and every project check passing (runs/2026-12-25-one-run-signoff.rst). The earlier clean runs had passed only in a second pass from the ECO on (5e0c9ea) or had failed the top (e8a58bb).
- The model check of the top's hand-off Liberty. write_timing_model times each output with the other outputs unloaded, and `s_axi_wready` was fed from `s_axi_awready`'s net, so its arc missed that pin's 10 fF (+38.1 ps at 5e0c9ea). An output whose net leads to another output now gets its own buffer beside its pin, and the ECO stops if one is left; `s_axi_wready` then read +5.1 ps.
- Electrical at the top: the ECO's long new nets get evenly spaced BUFx6f repeaters and one beside a weak driver, with no driver resized (runs/2026-12-25-clean-signoff-repeaters.rst gives the four attempts).
- Setup at the top after the ECO: its repair aims 10 ps above zero, and the route read +14.7 ps (5e0c9ea) and +13.8 ps (92b1050).
- drc and lvs of the top on a GDS made in the same run; the top's routing, the tile-edge pin, the ECO's extraction, the reset and isolation paths, the wire estimate, the port buffers, the north-edge test pins and the instance count, as in the earlier runs (runs/runs.rst).

Open:
- The step `eco-output-nets-faults` (the fault case of the ECO's closing check on output nets) joined `make signoff` after the run at 92b1050. It ran on that run's routed database by the recipe's commands and passed, but no `make signoff` has run with it in its list.
- The ECO routes the whole top again (37 minutes at 14 threads). Routing only its changed nets did not converge in three attempts (runs/2026-12-24-top-eco.rst, runs/2026-12-24-top-closure.rst); a fourth probe, with every other wire kept, was stopped in the router's first pass for memory and decides nothing (runs/2026-12-25-clean-signoff-repeaters.rst). It fails no sign-off check, but a change of 228 cells and 387 nets should be routed incrementally, with every other wire kept.
- The ECO's setup margin of 10 ps was taken from two builds; the two builds since landed at +14.7 and +13.8 ps.
- write_timing_model gives a different Liberty when its session has timed the design before (up to 76 ps on some ports in a scratch session). The hand-off writes the model first in each session, and the model check compares it with flat timing.
- The top's flow reads the tile's views without an early companion, so it times a tile output's early paths on late arcs (up to 15.0 ps at SS). Sign-off and flat timing read the tile's netlist and parasitics and are not affected.

The RTL was frozen at commit 3456fce. Three changes followed, each named with its reason in the Corrector plan ("RTL freeze"): the reset pin's register in the AXI slave and the master copy's write register (62c7404, asked for by the setup report of the routed top) and the snapshot's residue blocks (1ee12be, review item R3).

Only a SIGNOFF PASS of the `signoff` command signs a level off. The design is signed off only when both levels have one and the project's own scripts pass.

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

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off tool's function checks on both levels (lock, design, bench, mutants and coverage), the reference model's tests, the tile's flow through detailed placement, the tool's early checks on both levels (the top's on its synthesized netlist), and the project's floorplan check on the placed tile with its fault case. `make place-tile` and `make place-top` build each level through detailed placement under build/. `make signoff` rebuilds both levels to GDS, including the routed tile and the top's ECO, runs the sign-off command on each, and runs the project's own checks on the final databases and netlists: the ECO's closing check on output nets with its fault case (on the routed database before the ECO), the floorplan check and the top's pin fault case, `make targets`, flat timing in every mode at SS and FF, the four-state simulation, the scan shift simulation of every chain, the VDD_CAL power cycle, the clamp check, the UPF check, the hand-off views (`make views`) and the model check, each with its fault case. Each stage keeps its database and is redone only when the content of its inputs changes.

The project needs these tools, installed on the machine: the `signoff` command (the project's sign-off: only its SIGNOFF PASS counts as signed off), OpenROAD-flow-scripts with its asap7 platform (`$FLOW_HOME`), OpenROAD and OpenSTA, Yosys with read_slang, Verilator, Icarus Verilog, KLayout, Tcl with tcllib, and Python 3 with NumPy.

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
