# Beetleweed-TIC

Beetleweed-TIC is the interleaving mismatch and nonlinearity corrector of a 32 GS/s time-interleaved RF-sampling ADC, in ASAP7 at 1.0 GHz. Every cycle it takes one word of 32 ten-bit codes and delivers 32 corrected 12-bit samples, with the same latency for every position. Eight hardened tiles (`tic_tile`, `u_tile0` to `u_tile7`) correct offset, gain, timing skew and a per-slice Horner polynomial. The top level (`tic_top`) feeds them, captures snapshots of the corrected stream, and runs a background LMS calibration on the switchable supply VDD_CAL, with two `fakeram7_128x64` SRAMs, an always-on master coefficient copy and an AXI4-Lite register interface.

The specification is in doc/ (plan.rst, interface.rst, design_review.rst, integration.rst). Both levels are built at full size to GDS. The tile passes the sign-off command. The top is routed with no router violation, but its clock tree misses timing by a wide margin, so the design is **not signed off**.

![routed top level](runs/img/tic_top_routed.png)

## Targets and results

Measured figures come from the runs listed in runs/runs.rst. "Sign-off" means the `signoff` command's own figure; the others are the flow's reports or the project's scripts. The design is at `POLY_ORDER` 2, which the sizing rule chose (runs/cell_counts.rst).

| target | specification | tile (`tic_tile`) | top (`tic_top`) | commit, run |
|---|---|---|---|---|
| clock, setup at SS with 5% OCV and 30 ps uncertainty | 1.0 GHz, slack not negative | +32.1 ps routed (sign-off) | -243 ps routed (sign-off, 886 endpoints; missed) | 9e86c79 tile; 92d038f top, runs/2026-12-23-top-routed.rst |
| hold at FF, 8 ps uncertainty | not negative | +9.5 ps routed (sign-off) | -157 ps routed (sign-off; not repaired after global routing) | as above |
| modes `func`, `caloff`, `shift` | all close | all three pass in sign-off | all three timed by sign-off; `func` and `caloff` miss | as above |
| throughput | 1.0 word per cycle | - | 1.0 (bench `workload`) | `signoff --only bench` |
| latency | tile at most 15, pins at most 19, equal for all positions | 11 at order 2 (13, 15 at orders 3, 4) | 15 pins to pins, all 32 positions | bench `latency`, tests/tile_latency |
| tile utilization | 58% | 58.1% (sign-off, 58.4% with taps) | - | 9e86c79, runs/2026-12-23-tile-resized.rst |
| channels between tiles | at most 10 um | - | 8.06 to 8.11 um | `make targets` on the routed top |
| outline | about 3:1 | 134.2 x 49.7 um | 179.2 x 541.4 um, 3.02:1 | `make targets` on the routed top |
| SLVT share | at most 28% of instances | 0% | 0% | `make targets` on the routed levels |
| static IR drop, at the workload | tile 0.3%, top 2.1% (3% together at 1.25x) | 0.29% (sign-off) | VDD 1.35%, VDD_CAL 2.73% (missed), VSS 3.25% (missed), at the SRAMs' pins (sign-off); together at 1.25x: VDD 1.99%, VDD_CAL 3.42% (missed) | tile and top sign-off; `make targets` |
| size | tile about 27,000 cells, top about 17,000 own, about 233,000 placed instances | 27,136 synthesized, 27,415 placed | 32,062 own cells synthesized (within the limit of 34,000), 43,473 routed | 262,795 placed instances on the routed top, taps and fill apart, 12.8% over (missed); 251,348 when placed |
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS (26 checks, the rest not applicable) | not signed off: run by groups on the routed top, with slack, clocks, electrical, ir and rtl failing (signoff/pending) and drc not finished | 9e86c79 tile; runs/2026-12-23-top-routed.rst |

## Closed and open

Closed:
- The specification, the review table with its fifteen cases, and the integration notes.
- The bit-accurate reference model and its tests, the full RTL of both levels, and a self-checking testbench of eleven runs that passes on RTL, with mutants of both levels caught (top 30 of 30 and 18 of 20, tile 30 of 30 and 20 of 20) and coverage of lines and branches at 100% (tile) and 99.8% (top); coverage runs in CI.
- The tile from synthesis to GDS and views on a core sized by its measured growth, 58.1% utilized, with SIGNOFF PASS and a scan shift simulation of both chains.
- The top's flow from synthesis through stitched chains (20 chains, shift simulation passing on all of them with the tiles' routed netlists), clock tree, repair, routing, fill and GDS, as scripted stages.
- The project's own checks, each seen to fail on a planted fault: floorplan and scan rules, the targets that the sign-off command does not measure (`make targets`), flat timing over both levels (`make flat-timing`), the scan shift simulations of both levels, the four-state simulation, the VDD_CAL power cycle and the clamp check.

Open, each with its figure in signoff/pending or in the run records:
- The top's clock tree. The builder balances the 183 clock gates as macros and leaves 120 ps of spread among the flops, and the global router takes the tree's wires round the tile column rather than over it on M7, which adds 70% to the clock wiring and about 100 ps of latency after routing. Timing at the top misses by about 400 ps at SS and hold by about 300 ps. A tree with its own trunk in each strip is the next step.
- A whole sign-off run of the top. It was run by groups on the routed top (runs/2026-12-23-top-routed.rst): lvs, equivalence, crossings, gate-level bench, grid, routing and power pass; slack, clocks, electrical and ir fail with the clock tree and the SRAMs' pin currents; rtl fails because the routed top predates the LMS reset fixes. Flat timing over both levels misses by 320 ps of setup and 219 ps of hold, and by 14.5 ps and 49.4 ps across the tiles' edges. The target checks miss on the instance count (262,795, since the top's repair added 11,400 cells) and on VDD_CAL at 1.25 times the workload (3.42%). The routed top was built from commit 92d038f, before the LMS reset fixes (b573280, 3456fce) and the chain-end rule (0b84553), so it is rebuilt by the next `make signoff`.
- The gate-level VDD_CAL power cycle passes on the synthesized top after two reset fixes in the LMS engine (b573280 and the next commit), found by this simulation: before them, unknowns from the region reached 21,224 always-on flops after power-up. It has not run on a final netlist.
- The four-state simulation passes on the synthesized top with the fix. On the stitched top of 92d038f it found `scan_out[18]` and `scan_out[19]` unknown after reset, since those chains ended on flops without a reset; the stitching now ends every chain on a flop with one, which is not yet simulated.
- The coherent-tone case of review item R3 converges within 0.5 LSB at E = 4 only for small tones (a listed miss in the model's tests).
- The RTL is not frozen yet, because the top's timing has not been closed.

Only a SIGNOFF PASS of the `signoff` command signs a level off. The tile has one, but the design is signed off only when the top has one too and the project's own target scripts pass.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off tool's function checks on both levels (lock, design, bench, mutants and coverage), the reference model's tests, the tile's flow through detailed placement, the tool's early checks on both levels (the top's on its synthesized netlist), and the project's floorplan and scan check on the placed tile. `make place-tile` and `make place-top` build each level through detailed placement under build/, and `make signoff` rebuilds both levels to GDS, runs the sign-off command on each, and runs the project's own checks. Each stage keeps its database and is redone only when the content of its inputs changes.

The project needs these tools, installed on the machine: the `signoff` command (the project's sign-off: only its SIGNOFF PASS counts as signed off), OpenROAD-flow-scripts with its asap7 platform (`$FLOW_HOME`), OpenROAD and OpenSTA, Yosys with read_slang, Verilator, Icarus Verilog, KLayout, Tcl with tcllib, and Python 3 with NumPy.

| folder | contents |
|---|---|
| rtl/ | SystemVerilog: tile/, top/ (always-on units), cal/ (VDD_CAL region), common/ (package and wrappers), sim/ (the SRAM's simulation model) |
| tb/ | the self-checking top-level testbench |
| model/ | the bit-accurate reference model and its tests (`python3 -m unittest discover -s model/tests -t .`) |
| constraints/ | SDC by level and mode (`func`, `caloff`, `shift`) |
| flow/ | synthesis settings and the project's OpenROAD stages for the tile, the top and the tile's back end |
| upf/ | the power intent of the top level |
| scripts/ | the project's own checks: floorplan, targets, flat timing, clamps |
| signoff/ | sign-off configurations, the locked limits and the pending list |
| runs/ | the table of runs, run records and layout pictures |
| tests/ | the project's own test inputs (tests/cases) and checks |
