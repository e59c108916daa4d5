# Beetleweed-TIC

Beetleweed-TIC is the interleaving mismatch and nonlinearity corrector of a 32 GS/s time-interleaved RF-sampling ADC, in ASAP7 at 1.0 GHz. Every cycle it takes one word of 32 ten-bit codes and delivers 32 corrected 12-bit samples, with the same latency for every position. Eight hardened tiles (`tic_tile`, `u_tile0` to `u_tile7`) correct offset, gain, timing skew and a per-slice Horner polynomial. The top level (`tic_top`) feeds them, captures snapshots of the corrected stream, and runs a background LMS calibration on the switchable supply VDD_CAL, with two `fakeram7_128x64` SRAMs, an always-on master coefficient copy and an AXI4-Lite register interface.

The specification is in doc/ (plan.rst, interface.rst, design_review.rst, integration.rst). Both levels are built at full size to GDS. `make signoff` ran from an empty build folder at 28c5a98 (runs/2026-12-25-clean-signoff.rst): the tile passes the sign-off command (SIGNOFF PASS); the top fails it on electrical (3 pins up to 36.5 ps over the 320 ps slew limit, on long nets that the ECO's new boundary buffers made) and on drc and lvs, which read a GDS that the makefile had not remade (fixed at 54b16d7, not yet re-run). Every other step of that run passed (20 of 21), the model check of the hand-off Liberty included. The design is **not signed off**. The last top that passed the sign-off command's release run is the build of beca553 (runs/2026-12-25-top-scan-order.rst), whose hand-off model failed the project's model check.

![routed top level: signal routing by layer, the M7 to M9 grid, the VDD_CAL region outlined in yellow](runs/img/tic_top_routed.png)

The picture is of the routed top built by `make signoff` at 28c5a98 (runs/2026-12-25-clean-signoff.rst). Tiles are grey and SRAMs violet; signal wires are blue (M2), green (M3), orange (M4), red (M5), cyan (M6) and pink (M7); the grid's straps are thin red (VDD), blue (VSS) and orange (VDD_CAL) lines. A close view of `u_tile7`'s east edge, from the same build, is in runs/img/tic_top_edge_east.png.

## Targets and results

"Sign-off" means the `signoff` command's own figure; the others are the flow's reports or the project's scripts. The design is at `POLY_ORDER` 2, which the sizing rule chose (runs/cell_counts.rst). Runs are listed in runs/runs.rst and the sign-off figures in runs/signoff.csv.

| target | specification | tile (`tic_tile`) | top (`tic_top`) | commit, run |
|---|---|---|---|---|
| clock, setup at SS with 5% OCV and 30 ps uncertainty | 1.0 GHz, slack not negative | +32.1 ps (sign-off) | +15.8 ps (sign-off; flat timing over both levels +15.8 ps) | `make signoff` at 28c5a98, runs/2026-12-25-clean-signoff.rst |
| hold at FF, 8 ps uncertainty | not negative | +9.5 ps (sign-off) | +7.3 ps (sign-off, worst over corners and modes; flat +6.2 ps, also across tile edges) | as above |
| modes `func`, `caloff`, `shift` | all close | all three pass in sign-off | all three pass in sign-off and in flat timing at SS and FF | as above |
| routing, DRC, LVS | clean | clean (sign-off) | no routing marker (sign-off); drc and lvs read a stale GDS in that run, so they are not judged (open) | as above |
| electrical | slew, capacitance, port buffers | pass | **fail**: 3 pins over the slew limit at SS, up to 356.5 ps against 320 (open) | as above |
| throughput | 1.0 word per cycle | - | 1.0 (bench `workload`) | sign-off bench |
| latency | tile at most 15, pins at most 19, equal for all positions | 11 at order 2 | 15 pins to pins, all 32 positions | bench `latency`, tests/tile_latency |
| tile utilization | 58% | 58.45% of the core on the final database | - | `make targets`, 28c5a98 |
| outline | die-area goals 6,700 and 98,000 um2, about 3:1 | 6,669 um2 (134.2 x 49.7 um) | 96,995 um2 (179.2 x 541.4 um), 3.02:1 | sign-off goals; `make targets` |
| channels between tiles | at most 10 um | - | 8.06 to 8.11 um | `make targets`, 28c5a98 |
| SLVT share | at most 28% of instances | 0% | 0% | `make targets`, 28c5a98 |
| static IR drop | tile 0.3%, top 2.1%, together 3% at 1.25x | 0.29% (sign-off) | sign-off passes all three supplies; together at 1.25x: VDD 1.41%, VDD_CAL 1.34% | `make targets`, 28c5a98 |
| size | about 233,000 placed instances (209,700 to 256,300) | 27,136 synthesized, 27,415 placed | 32,606 own cells synthesized, 36,599 placed | 255,921 placed instances, taps and fill apart (`make targets`, 28c5a98) |
| hand-off model | the project's model check, 30 ps on every port | - | every port within 30 ps, worst `s_axi_wready` +16.2 ps setup, -13.3 ps hold; both fault cases rejected | `make views-model`, 28c5a98 |
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS (27 checks) | SIGNOFF FAIL: 26 passed; failed drc, lvs (stale GDS) and electrical | `make signoff` at 28c5a98 |

## Closed and open

Closed:
- The specification, the review table with its fifteen cases, the integration notes and the hand-off views of both levels (`make views`: GDS, LEF, Liberty at SS, TT and FF each from a session of its own with an early companion for `read_liberty -min`, netlists with and without supplies, SPEF, SDC per mode, UPF).
- The bit-accurate reference model, the RTL of both levels and the self-checking bench: function, mutants (30 of 30 and 20 of 20 on each level) and coverage (99.78% lines, 99.76% branches on the top) pass in sign-off. The coherent-tone case of review item R3 converges to 0.28 LSB at E = 4, after the snapshot's residue blocks; review item R5's busy-estimator assertion is bound into the estimator.
- The tile, built from an empty build folder and signed off by `make signoff` at 28c5a98 (27 checks), figure for figure as at 22d406c.
- The model check of the top's hand-off Liberty. Its 8 misses had two causes: `write_timing_model` leaves the wire between a port's boundary cell and its pin out of every arc, and it gives a clock-to-output arc the latest arrival only. The top's ECO now puts a buffer beside each pin whose boundary cell stood more than 20 um away (150 ports), and each model has an early companion with the earliest arrivals. On the top built at 28c5a98 every port is within 30 ps (worst `s_axi_wready`, +16.2 ps setup and -13.3 ps hold).
- Top setup and hold at 28c5a98 in sign-off: +15.8 ps at SS and +7.3 ps at FF; routing with no marker.
- The top's routing, the tile-edge pin, the ECO's extraction, the reset and isolation paths, the wire estimate, the input port buffers, the north-edge test pins and the instance count, as in the earlier runs (runs/runs.rst).

Open, each with its figure in signoff/pending or in the run records:
- Electrical at the top: 3 pins over the 320 ps slew limit at SS at 28c5a98 (`place2692/A` 356.5 ps, `boundary_buffer_7864/A` 325.5 ps, `wire1710/A` 323.7 ps). The ECO's new long nets are routed on M2 and M3 only. Two fixes have run through sign-off (the buffers alone: 2 pins; the drivers sized up: 3 pins); a third, halfway repeaters on the new nets over 60 um, is committed and was routed in a scratch folder only, where 1 pin is left (354.1 ps, the input net of a sized-up driver, rerouted on M2 and M3; runs/2026-12-25-clean-signoff.rst).
- drc and lvs at 28c5a98 read the first pass's GDS, because the GDS rule did not name the final database. The rule is fixed at 54b16d7; neither check has run again on a remade GDS.
- `make signoff` at the present commit has not run. The run at 28c5a98 is the first from an empty build folder, in two passes in one folder (the second after the ECO's first fix).
- The ECO routes the whole top again (39 minutes at 14 threads). Routing only its changed nets did not converge in three earlier attempts (runs/2026-12-24-top-eco.rst, runs/2026-12-24-top-closure.rst).

The RTL was frozen at commit 3456fce. Three changes followed, each named with its reason in the Corrector plan ("RTL freeze"): the reset pin's register in the AXI slave and the master copy's write register (62c7404, asked for by the setup report of the routed top) and the snapshot's residue blocks (1ee12be, review item R3).

Only a SIGNOFF PASS of the `signoff` command signs a level off. The design is signed off only when both levels have one and the project's own scripts pass.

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
