# Beetleweed-TIC

Beetleweed-TIC is the interleaving mismatch and nonlinearity corrector of a 32 GS/s time-interleaved RF-sampling ADC, in ASAP7 at 1.0 GHz. Every cycle it takes one word of 32 ten-bit codes and delivers 32 corrected 12-bit samples, with the same latency for every position. Eight hardened tiles (`tic_tile`, `u_tile0` to `u_tile7`) correct offset, gain, timing skew and a per-slice Horner polynomial. The top level (`tic_top`) feeds them, captures snapshots of the corrected stream, and runs a background LMS calibration on the switchable supply VDD_CAL, with two `fakeram7_128x64` SRAMs, an always-on master coefficient copy and an AXI4-Lite register interface.

The specification is in doc/ (plan.rst, interface.rst, design_review.rst, integration.rst). Both levels are built at full size to GDS. The tile passes the sign-off command. The top fails its last whole sign-off run: hold, clock slew and IR drop now pass, setup misses by 18.4 ps, and the ECO stage's second detailed route broke the routing rules in 37,280 places, so the design is **not signed off**.

![routed top level](runs/img/tic_top_routed.png)

## Targets and results

Measured figures come from the runs listed in runs/runs.rst. "Sign-off" means the `signoff` command's own figure; the others are the flow's reports or the project's scripts. The design is at `POLY_ORDER` 2, which the sizing rule chose (runs/cell_counts.rst).

| target | specification | tile (`tic_tile`) | top (`tic_top`) | commit, run |
|---|---|---|---|---|
| clock, setup at SS with 5% OCV and 30 ps uncertainty | 1.0 GHz, slack not negative | +32.1 ps routed (sign-off) | -18.4 ps routed after the ECO (sign-off, 16 endpoints; missed) | 9e86c79 tile; 035ec7a top, runs/2026-12-24-top-eco.rst |
| hold at FF, 8 ps uncertainty | not negative | +9.5 ps routed (sign-off) | +2.4 ps (sign-off, worst over corners and modes) | as above |
| modes `func`, `caloff`, `shift` | all close | all three pass in sign-off | all three timed by sign-off; hold passes in all three, setup misses in `func` and `caloff` | as above |
| throughput | 1.0 word per cycle | - | 1.0 (bench `workload`) | sign-off bench |
| latency | tile at most 15, pins at most 19, equal for all positions | 11 at order 2 (13, 15 at orders 3, 4) | 15 pins to pins, all 32 positions | bench `latency`, tests/tile_latency |
| tile utilization | 58% | 58.1% (sign-off, 58.4% with taps) | - | 9e86c79, runs/2026-12-23-tile-resized.rst |
| channels between tiles | at most 10 um | - | 8.06 to 8.11 um | `make targets` on the routed top |
| outline | about 3:1 | 134.2 x 49.7 um | 179.2 x 541.4 um, 3.02:1 | `make targets` on the routed top |
| SLVT share | at most 28% of instances | 0% | 0% | `make targets` on the routed levels |
| static IR drop, at the workload | tile 0.3%, top 2.1% (3% together at 1.25x) | 0.29% (sign-off) | VDD 1.07%, VDD_CAL 1.01%, VSS 1.79% (sign-off, 035ec7a); together at 1.25x: VDD 2.12%, VDD_CAL 2.11% on the earlier grid (`make targets` not rerun) | tile and top sign-off; `make targets` |
| size | tile about 27,000 cells, top about 17,000 own, about 233,000 placed instances | 27,136 synthesized, 27,415 placed | 32,287 own cells synthesized (within the limit of 34,000), 36,543 routed | 255,865 placed instances, taps and fill apart (within 256,300) |
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS (26 checks, the rest not applicable) | SIGNOFF FAIL: 22 checks pass; routing, drc and lvs open on the ECO's route, slack and electrical open (signoff/pending); clocks and ir fail only because their pending rows are no longer needed | 9e86c79 tile; 035ec7a top, runs/signoff.csv |

## Closed and open

Closed:
- The specification, the review table with its fifteen cases, and the integration notes.
- The bit-accurate reference model and its tests, the full RTL of both levels, and a self-checking testbench of eleven runs that passes on RTL, with mutants of both levels caught (top 30 of 30 and 20 of 20, tile 30 of 30 and 20 of 20) and coverage of lines and branches at 100% (tile) and 99.8% (top); coverage runs in CI.
- The tile from synthesis to GDS and views on a core sized by its measured growth, 58.1% utilized, with SIGNOFF PASS and a scan shift simulation of both chains.
- The top's flow from synthesis to GDS as scripted stages: stitched chains, a zoned clock tree with spines in the strips and balanced groups, repair, two CUGR global-routing passes each followed by repair on its SPEF, detailed routing, an ECO stage on extracted wires, fill and GDS. The scan shift simulation passes on all 20 chains of the final netlist, with the tiles' routed netlists.
- A whole sign-off run of the top (runs/signoff.csv has its figures). Equivalence, rtl, bench, gate-level bench, coverage, mutants, crossings, grid, power, placement, macros, levels and the constraint checks pass. The port registers now lie within the window of the mean clock arrival, and both clocks' trees stay out of the tile column (runs/2026-12-24-top-zoned-clock.rst).
- The project's target checks passed on both routed levels of the earlier top (`make targets`, 6f6889a): 255,865 placed instances, and 2.12% on VDD and 2.11% on VDD_CAL at 1.25 times the workload. They have not been run on 035ec7a.
- On the last top (035ec7a), sign-off's hold, clock and IR checks pass: hold +2.4 ps, VSS 1.79%, VDD 1.07%, VDD_CAL 1.01%. The four-state simulation and the scan shift simulation of all 20 chains pass on its final netlist.
- The project's own checks, each seen to fail on a planted fault: floorplan and scan rules, the targets that the sign-off command does not measure (`make targets`), flat timing over both levels (`make flat-timing`), the scan shift simulations of both levels, the four-state simulation, the VDD_CAL power cycle and the clamp check.

Open, each with its figure in signoff/pending or in the run records:
- Routing of the top after the ECO stage: sign-off's rule check finds 37,280 markers (mostly minimum area on M2 to M6 and corner spacing), and the deck 34,830 V1 enclosures, where the router reported 7. The route before the ECO had 4 markers, after M7 and V6 were blocked at the tiles' edges. One net (`tile_out_valid[7]`) still shorts to the supplies inside the east edge of `u_tile7`, and 4 M2 shapes are missing from the GDS.
- Top setup: -18.4 ps at SS in `func` (16 endpoints) and -4.4 ps in `caloff`, on the long nets from `u_power_control.isolation` to the master copy's clock-gate enables and from `rst_n` to the AXI read data. Hold passes at every corner and mode.
- 24 AXI inputs reach logic with no port buffer. Setup repair no longer removes buffers, so they are lost at some earlier stage.
- Flat timing over both levels (`make flat-timing`) agrees with sign-off: setup -18.4 ps at SS in `func` and -16.5 ps in `caloff`; hold passes, +14.8 ps across the tiles' edges.
- The VDD_CAL power cycle and the clamp check have not been run on this top; both passed on the earlier databases.
- The coherent-tone case of review item R3 converges within 0.5 LSB at E = 4 only for small tones (a listed miss in the model's tests).

The RTL is frozen at commit 3456fce (Corrector plan, "RTL freeze"). A later change to rtl/ names the report, review item or failing test that asks for it in its commit message.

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
