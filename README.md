# Beetleweed-TIC

Beetleweed-TIC is the interleaving mismatch and nonlinearity corrector of a 32 GS/s time-interleaved RF-sampling ADC, in ASAP7 at 1.0 GHz. Every cycle it takes one word of 32 ten-bit codes and delivers 32 corrected 12-bit samples, with the same latency for every position. Eight hardened tiles (`tic_tile`, `u_tile0` to `u_tile7`) correct offset, gain, timing skew and a per-slice Horner polynomial. The top level (`tic_top`) feeds them, captures snapshots of the corrected stream, and runs a background LMS calibration on the switchable supply VDD_CAL, with two `fakeram7_128x64` SRAMs, an always-on master coefficient copy and an AXI4-Lite register interface.

The specification is in doc/ (plan.rst, interface.rst, design_review.rst, integration.rst). Both levels are built at full size to GDS. `make signoff` ran from an empty build folder at e8a58bb, and again at 5e0c9ea in a copy of that build folder, which redid the top from its ECO on (runs/2026-12-25-clean-signoff-repeaters.rst). In that second pass both levels pass the sign-off command (SIGNOFF PASS: the tile with 27 checks, the top with 29), and every project check passes except the model check of the top's hand-off Liberty, which fails on one port (`s_axi_wready`, 38.1 ps against 30). No single run from an empty build folder has given SIGNOFF PASS on both levels: the run at e8a58bb failed the top's slack by 0.06 ps and electrical by one pin, which 5e0c9ea fixed. The design is **not signed off** by the project's own definition below while the model check fails.

![routed top level: signal routing by layer, the M7 to M9 grid, the VDD_CAL region outlined in yellow](runs/img/tic_top_routed.png)

The picture is of the routed top built by the second pass of `make signoff` at 5e0c9ea (runs/2026-12-25-clean-signoff-repeaters.rst). Tiles are grey and SRAMs violet; signal wires are blue (M2), green (M3), orange (M4), red (M5), cyan (M6) and pink (M7); the grid's straps are thin red (VDD), blue (VSS) and orange (VDD_CAL) lines. A close view of `u_tile7`'s east edge, from the same build, is in runs/img/tic_top_edge_east.png.

## Targets and results

"Sign-off" means the `signoff` command's own figure; the others are the flow's reports or the project's scripts. The design is at `POLY_ORDER` 2, which the sizing rule chose (runs/cell_counts.rst). Runs are listed in runs/runs.rst and the sign-off figures in runs/signoff.csv.

| target | specification | tile (`tic_tile`) | top (`tic_top`) | commit, run |
|---|---|---|---|---|
| clock, setup at SS with 5% OCV and 30 ps uncertainty | 1.0 GHz, slack not negative | +32.1 ps (sign-off) | +14.7 ps (sign-off; flat timing over both levels +14.7 ps) | `make signoff` at 5e0c9ea (second pass), runs/2026-12-25-clean-signoff-repeaters.rst |
| hold at FF, 8 ps uncertainty | not negative | +9.5 ps (sign-off) | +6.4 ps (sign-off, worst over corners and modes; flat +6.4 ps, +6.7 ps across tile edges) | as above |
| modes `func`, `caloff`, `shift` | all close | all three pass in sign-off | all three pass in sign-off and in flat timing at SS and FF | as above |
| routing, DRC, LVS | clean | clean (sign-off) | clean (sign-off: no routing marker, nothing beyond stock in the deck, LVS clean) | as above |
| electrical | slew, capacitance, port buffers | pass | pass (sign-off, 19 items) | as above |
| throughput | 1.0 word per cycle | - | 1.0 (bench `workload`) | sign-off bench |
| latency | tile at most 15, pins at most 19, equal for all positions | 11 at order 2 | 15 pins to pins, all 32 positions | bench `latency`, tests/tile_latency |
| tile utilization | 58% | 58.45% of the core on the final database | - | `make targets`, 5e0c9ea |
| outline | die-area goals 6,700 and 98,000 um2, about 3:1 | 6,669 um2 (134.2 x 49.7 um) | 96,995 um2 (179.2 x 541.4 um), 3.02:1 | sign-off goals; `make targets` |
| channels between tiles | at most 10 um | - | 8.06 to 8.11 um | `make targets`, 5e0c9ea |
| SLVT share | at most 28% of instances | 0% | 0% | `make targets`, 5e0c9ea |
| static IR drop | tile 0.3%, top 2.1%, together 3% at 1.25x | 0.29% (sign-off) | sign-off passes all three supplies (VSS 1.78%); together at 1.25x: VDD 1.41%, VDD_CAL 1.34% | `make targets`, 5e0c9ea |
| size | about 233,000 placed instances (209,700 to 256,300) | 27,136 synthesized, 27,415 placed | 32,606 own cells synthesized, 36,670 placed | 255,992 placed instances, taps and fill apart (`make targets`, 5e0c9ea) |
| hand-off model | the project's model check, 30 ps on every port | - | **fail** on `s_axi_wready` only: +38.1 ps setup and -35.2 ps hold against 30 (every other port within 9.7 ps); both fault cases rejected. At 28c5a98 every port passed (worst `s_axi_wready`, +16.2 ps) | `make views-model`, 5e0c9ea |
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS (27 checks) | SIGNOFF PASS (29 checks), and in a release run | `make signoff` at 5e0c9ea (second pass) |

## Closed and open

Closed:
- The specification, the review table with its fifteen cases, the integration notes and the hand-off views of both levels (`make views`: GDS, LEF, Liberty at SS, TT and FF each from a session of its own with an early companion for `read_liberty -min`, netlists with and without supplies, SPEF, SDC per mode, UPF).
- The bit-accurate reference model, the RTL of both levels and the self-checking bench: function, mutants (30 of 30 and 20 of 20 on each level) and coverage (99.78% lines, 99.76% branches on the top) pass in sign-off. The coherent-tone case of review item R3 converges to 0.28 LSB at E = 4, after the snapshot's residue blocks; review item R5's busy-estimator assertion is bound into the estimator.
- The tile: built from an empty build folder at e8a58bb and signed off in both passes (27 checks), figure for figure as at 22d406c.
- Electrical at the top. The ECO's boundary buffers made long new nets, which the incremental router takes on M2 and M3, round a tile where one stands between. Four fixes ran through sign-off: the buffers alone (2 pins over 320 ps), drivers sized up (3 pins; a resized driver's input net is rerouted too), evenly spaced repeaters with no resizing (1 pin, 323.5 ps, a BUFx2 driving 145 um round `u_tile0`), and a repeater beside each weak driver as well (0 pins, 5e0c9ea).
- Setup at the top after the ECO: its repair now aims 10 ps above zero, since the route moved the worst endpoint by 3.6 ps (-0.06 ps at e8a58bb, +14.7 ps at 5e0c9ea).
- drc and lvs of the top on a GDS made in the same run (the GDS rule names the final database since 54b16d7): both pass at e8a58bb and at 5e0c9ea.
- The top's routing, the tile-edge pin, the ECO's extraction, the reset and isolation paths, the wire estimate, the port buffers, the north-edge test pins and the instance count, as in the earlier runs (runs/runs.rst).

Open:
- The model check of the top's hand-off Liberty fails on `s_axi_wready` at 5e0c9ea: the model's arc is 38.1 ps short in setup and 35.2 ps long in hold, against 30 ps. That port shares its driver with `s_axi_awready` and its boundary buffer stands 94 um away, now reached through repeaters from a BUFx3 where 28c5a98 had a BUFx12f (+16.2 ps). The cause in the model's arc has not been read.
- `make signoff` has not given SIGNOFF PASS on both levels in one go from an empty build folder. The run from an empty folder (e8a58bb) failed the top's slack (-0.06 ps) and electrical (1 pin at 323.5 ps); the passing result is its second pass, from the ECO on, in a copy of that build folder at 5e0c9ea, whose changes no earlier stage reads (runs/2026-12-25-clean-signoff-repeaters.rst).
- The ECO routes the whole top again (36 minutes at 14 threads). Routing only its changed nets did not converge in three earlier attempts (runs/2026-12-24-top-eco.rst, runs/2026-12-24-top-closure.rst); a fourth probe, with every other wire kept, was stopped in the router's first pass to keep memory for the clean run and decides nothing.
- The ECO's setup margin of 10 ps rests on two builds' moves between its repair and the route.
- The top's flow reads the tile's views without an early companion, so it times a tile output's early paths on late arcs (up to 15.0 ps at SS). Sign-off and flat timing read the tile's netlist and parasitics and are not affected.

The RTL was frozen at commit 3456fce. Three changes followed, each named with its reason in the Corrector plan ("RTL freeze"): the reset pin's register in the AXI slave and the master copy's write register (62c7404, asked for by the setup report of the routed top) and the snapshot's residue blocks (1ee12be, review item R3).

Only a SIGNOFF PASS of the `signoff` command signs a level off. The design is signed off only when both levels have one and the project's own scripts pass.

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

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off tool's function checks on both levels (lock, design, bench, mutants and coverage), the reference model's tests, the tile's flow through detailed placement, the tool's early checks on both levels (the top's on its synthesized netlist), and the project's floorplan check on the placed tile with its fault case. `make place-tile` and `make place-top` build each level through detailed placement under build/. `make signoff` rebuilds both levels to GDS, including the routed tile and the top's ECO, runs the sign-off command on each, and runs the project's own checks on the final databases and netlists: the floorplan check and the top's pin fault case, `make targets`, flat timing in every mode at SS and FF, the four-state simulation, the scan shift simulation of every chain, the VDD_CAL power cycle, the clamp check, the UPF check, the hand-off views (`make views`) and the model check, each with its fault case. Each stage keeps its database and is redone only when the content of its inputs changes.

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
