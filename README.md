# Beetleweed-TIC

Beetleweed-TIC is the interleaving mismatch and nonlinearity corrector of a 32 GS/s time-interleaved RF-sampling ADC, in ASAP7 at 1.0 GHz. Every cycle it takes one word of 32 ten-bit codes and delivers 32 corrected 12-bit samples, with the same latency for every position. Eight hardened tiles (`tic_tile`, `u_tile0` to `u_tile7`) correct offset, gain, timing skew and a per-slice Horner polynomial. The top level (`tic_top`) feeds them, captures snapshots of the corrected stream, and runs a background LMS calibration on the switchable supply VDD_CAL, with two `fakeram7_128x64` SRAMs, an always-on master coefficient copy and an AXI4-Lite register interface.

The specification is in doc/ (plan.rst, interface.rst, design_review.rst, integration.rst). The design is placed at full size at both levels. The tile is routed and passes the sign-off command, but misses the project's own 58% utilization target; the top is not routed. The design is **not signed off**.

![placed top level](runs/img/tic_top_placed.png)

## Targets and results

Measured figures come from the runs listed in runs/runs.rst. "Sign-off" means the `signoff` command's own figure; the others are the flow's reports or the project's scripts. The design is at `POLY_ORDER` 2, which the sizing rule chose (runs/cell_counts.rst).

| target | specification | tile (`tic_tile`) | top (`tic_top`) | commit, run |
|---|---|---|---|---|
| clock, setup at SS with 5% OCV and 30 ps uncertainty | 1.0 GHz, slack not negative | +21.8 ps routed (sign-off) | -5.3 ps placed, ideal clocks (not routed) | adee920 tile first pass; 140423d top placement |
| hold at FF, 8 ps uncertainty | not negative | +10.0 ps routed (sign-off) | not repaired before the clock tree | as above |
| modes `func`, `caloff`, `shift` | all close | all three timed by sign-off on the routed tile | placed: `caloff` as `func`, `shift` 0 violations | as above |
| throughput | 1.0 word per cycle | - | 1.0 (bench `workload`) | 140423d, `signoff --only bench` |
| latency | tile at most 15, pins at most 19, equal for all positions | 11 at order 2 (13, 15 at orders 3, 4) | 15 pins to pins, all 32 positions | bench `latency`, tests/tile_latency |
| tile utilization | 58% | 49.8% routed (missed) | - | adee920 tile first pass |
| channels between tiles | at most 10 um | - | 8.09 to 8.14 um | floorplan check on the placed top |
| outline | about 3:1 | 144.9 x 54.0 um | 189.8 x 575.9 um, 3.03:1 | top floorplan record |
| SLVT share | at most 28% of instances | 0% | 0% | synthesis settings, both levels |
| static IR drop, at the workload | tile 0.3%, top 2.1% (3% together at 1.25x) | 0.26% (sign-off) | estimate on the placed top: VDD 1.07%, VDD_CAL 1.46%, VSS 2.18% (VSS missed) | tile first pass; top IR estimate |
| size | tile about 27,000 cells, top about 17,000 own, about 233,000 placed instances | 27,136 synthesized, 27,485 placed and routed | 32,062 own cells synthesized (1.9 times the estimate, within the limit of 34,000) | about 252,000 placed instances without taps, 8% over the estimate |
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS on the routed tile (27 checks, none pending) | whole run not possible before routing; early run SIGNOFF PARTIAL with nothing failing | tile first pass (tile RTL of adee920, bench of 7288216) |

## Closed and open

Closed:
- The specification (doc/plan.rst, doc/interface.rst), the review table with its fifteen cases (doc/design_review.rst), and the integration notes.
- The bit-accurate reference model and its tests, the full RTL at full size of both levels, and a self-checking testbench of eleven runs that passes on RTL, with mutants of both levels caught (top 30 of 30 and 18 of 20, tile 30 of 30 and 20 of 20) and 99.8% of lines and branches covered.
- The tile through scan stitching, clock tree, routing, fill, GDS and views, with SIGNOFF PASS from the sign-off command and a scan shift simulation of both chains.
- Constraints by level and mode, the top's flow through detailed placement with the tile's abstract, and CI (`make ci`).

Open, each with its figure in signoff/pending or in the review table:
- The tile's utilization is 49.8% against 58%, because the core was sized for a growth of 1.2 and the measured growth is 1.03.
- The top's VSS drop estimate is 2.18% against its 2.1% share, at the SRAM pins.
- The coherent-tone case of review item R3 converges within 0.5 LSB at E = 4 only for small tones (a listed miss in the model's tests).
- The top has no clock tree, routing, stitched chains or full sign-off run yet, and flat timing across both levels has not been run. The top's own logic is 1.9 times its estimate, mostly in the calibration region.
- The gate-level VDD_CAL power cycle and the top's scan shift simulation are not built yet.

Only a SIGNOFF PASS of the `signoff` command signs a level off. The tile has one, but the design is signed off only when the top has one too and the project's own target scripts pass.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. On a clean checkout of commit 362cc3e with an empty HOME and 6 threads, its eleven steps passed in 15 minutes. It runs the sign-off tool's function checks on both levels (lock, design, bench and mutants), the reference model's tests, the tile's flow through global placement, the tool's early checks on both levels (the top's on its synthesized netlist), and the project's floorplan and scan check on the placed tile. `make place-tile` and `make place-top` build each level through detailed placement under build/, and `make signoff` goes on from there. Each stage keeps its database and is redone only when the content of its inputs changes.

The project needs these tools, installed on the machine: the `signoff` command (the project's sign-off: only its SIGNOFF PASS counts as signed off), OpenROAD-flow-scripts with its asap7 platform (`$FLOW_HOME`), OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog, KLayout, and Python 3 with NumPy.

| folder | contents |
|---|---|
| rtl/ | SystemVerilog: tile/, top/ (always-on units), cal/ (VDD_CAL region), common/ (package and wrappers), sim/ (the SRAM's simulation model) |
| tb/ | the self-checking top-level testbench |
| model/ | the bit-accurate reference model and its tests (`python3 -m unittest discover -s model/tests -t .`) |
| constraints/ | SDC by level and mode (`func`, `caloff`, `shift`) |
| flow/ | synthesis settings and the project's OpenROAD stages |
| upf/ | the power intent of the top level |
| signoff/ | sign-off configurations, the locked limits and the pending list |
| runs/ | the table of runs, run records and layout pictures |
| tests/ | the project's own test inputs (tests/cases) and checks |
