# Beetleweed-TIC

Beetleweed-TIC is the interleaving mismatch and nonlinearity corrector of a 32 GS/s time-interleaved RF-sampling ADC, in ASAP7 at 1.0 GHz. Every cycle it takes one word of 32 ten-bit codes and delivers 32 corrected 12-bit samples, with the same latency for every position. Eight hardened tiles (`tic_tile`, `u_tile0` to `u_tile7`) correct offset, gain, timing skew and a per-slice Horner polynomial. The top level (`tic_top`) feeds them, captures snapshots of the corrected stream, and runs a background LMS calibration on the switchable supply VDD_CAL, with two `fakeram7_128x64` SRAMs, an always-on master coefficient copy and an AXI4-Lite register interface.

The specification is in doc/ (plan.rst, interface.rst, design_review.rst, integration.rst). Both levels are built at full size to GDS. Release 1.5 rebuilds the top with a base flow that repeats exactly at a fixed thread count, puts the boundary buffers in before the route, routes only the nets that its post-route stage changes, and reads the tiles' hold checks as flat timing does (section "Release 1.5"), and applies release 1.4's functional ECO, which adds `STATUS.PGOOD_LOST` and `CONFIG.REVISION`, on that base. One `make signoff` from an empty build folder at 67188ef, with no commit made while it ran, gave SIGNOFF PASS on the tile (28 checks), the top (30) and the ECO'd top (31), and all 47 of its steps passed with their fault cases, in 3 h 32 min at 14 threads (runs/2026-12-26-release-1.5-one-run.rst). Release runs of the sign-off command (`--release`) on that build passed on all three. Release 1.5 is signed off. The first run of release 1.5's base, at 6234dda, and a second build beside it wrote the same files as this run (runs/2026-12-26-release-1.5-signoff.rst); its ECO'd top failed one pin's slew by 0.5 ps, which 7f29e6b fixed.

![routed top level: signal routing by layer, the M7 to M9 grid, the VDD_CAL region outlined in yellow](runs/img/tic_top_routed.png)

The picture is of the routed top built by `make signoff` at 67188ef (runs/2026-12-26-release-1.5-one-run.rst); the run at 6234dda drew the same picture from the same final DEF. Tiles are grey and SRAMs violet; signal wires are blue (M2), green (M3), orange (M4), red (M5), cyan (M6) and pink (M7); the grid's straps are thin red (VDD), blue (VSS) and orange (VDD_CAL) lines. A close view of `u_tile7`'s east edge, from the same build, is in runs/img/tic_top_edge_east.png.

## Targets and results

"Sign-off" means the `signoff` command's own figure; the others are the flow's reports or the project's scripts. The design is at `POLY_ORDER` 2, which the sizing rule chose (runs/cell_counts.rst). Runs are listed in runs/runs.rst and the sign-off figures in runs/signoff.csv.

| target | specification | tile (`tic_tile`) | top (`tic_top`) | commit, run |
|---|---|---|---|---|
| clock, setup at SS with 5% OCV and 30 ps uncertainty | 1.0 GHz, slack not negative | +32.1 ps (sign-off) | +12.3 ps (sign-off; flat timing over both levels +12.3 ps) | `make signoff` at 67188ef from an empty build folder, runs/2026-12-26-release-1.5-one-run.rst |
| hold at FF, 8 ps uncertainty | not negative | +9.5 ps (sign-off) | +5.1 ps (sign-off, worst over corners and modes; flat +5.1 ps, +8.6 ps across tile edges) | as above |
| modes `func`, `caloff`, `shift` | all close | all three pass in sign-off | all three pass in sign-off and in flat timing at SS and FF | as above |
| routing, DRC, LVS | clean | clean (sign-off) | clean (sign-off: no routing marker, nothing beyond stock in the deck, LVS clean) | as above |
| electrical | slew, capacitance, port buffers | pass | pass (sign-off, 19 items) | as above |
| throughput | 1.0 word per cycle | - | 1.0 (bench `workload`) | sign-off bench |
| latency | tile at most 15, pins at most 19, equal for all positions | 11 at order 2 | 15 pins to pins, all 32 positions | bench `latency`, tests/tile_latency |
| tile utilization | 58% | 58.45% of the core on the final database | - | `make targets`, 67188ef |
| outline | die-area goals 6,700 and 98,000 um2, about 3:1 | 6,669 um2 (134.2 x 49.7 um) | 96,995 um2 (179.2 x 541.4 um), 3.02:1 | sign-off goals; `make targets` |
| channels between tiles | at most 10 um | - | 8.06 to 8.11 um | `make targets`, 67188ef |
| SLVT share | at most 28% of instances | 0% | 0% | `make targets`, 67188ef |
| static IR drop | tile 0.3%, top 2.1%, together 3% at 1.25x | 0.29% (sign-off) | sign-off passes all three supplies (VSS 1.78%); together at 1.25x: VDD 1.41%, VDD_CAL 1.34% | `make targets`, 67188ef |
| size | about 233,000 placed instances (209,700 to 256,300) | 27,136 synthesized, 27,415 placed | 32,606 own cells synthesized, 36,738 placed | 256,060 placed instances, taps and fill apart (`make targets`, 67188ef) |
| hand-off model | the project's model check, 30 ps on every port | - | pass on every port, worst `jtx_data` (+10.0 ps setup, -7.3 ps hold); both fault cases rejected | `make views-model`, 67188ef |
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS (28 checks) | SIGNOFF PASS (30 checks); ECO'd top SIGNOFF PASS (31 checks, +12.69 / +4.613 ps) | `make signoff` at 67188ef; release runs passed on all three |

From release 1.5 on, the top's base flow removes and adds cells in an order taken from names, never from object handles. Until then 8_cts removed the old scan links' buffers in the order of `lsort -unique` over Tcl handles, whose text holds memory addresses, so the cells that repair added next took different database IDs from run to run and the detailed router, which takes nets in ID order, routed the top differently (a clean run at 9e3e004 read +2.5 ps of hold at FF in flat timing where 92b1050 read +6.5 ps). The same fault stood in the removal of tied ports' tie cells at scan stitching (both levels); it left the tile unchanged. That the top now repeats exactly at a fixed thread count is shown by three builds from empty build folders at 14 threads, two at 6234dda and one at 67188ef (section "Release 1.5").

The thinnest hold paths across the tile edges at FF enter the tiles on the coefficient bus, from the last delay register of a coefficient row to the tile's bus register (`u_tile7`, `cb_data[4]`: +8.6 ps flat at 6234dda and 67188ef). The tile's Liberty view gives each input a hold check written at derates of 1.0, and the top derates no check, so the 5% allowance on the tile's own clock and data paths was lost in the top's flow, which read these paths about 7 ps better than flat timing. The tile's views that the top's flow reads now have an early companion (`read_liberty -min`) whose hold tables carry that allowance, derived in the tile's own session (doc/integration.rst, "Hand-off views"). On the 20 boundary hold paths with the least flat slack, the flow now reads 0.5 to 1.4 ps less than flat timing (`make edge-timing`).

## Closed and open

Closed:
- The specification, the review table with its fifteen cases, the integration notes and the hand-off views of both levels (`make views`: GDS, LEF, Liberty at SS, TT and FF each from a session of its own with an early companion for `read_liberty -min`, netlists with and without supplies, SPEF, SDC per mode, UPF).
- The bit-accurate reference model, the RTL of both levels and the self-checking bench: function, mutants (30 of 30 and 20 of 20 on each level) and coverage (99.78% lines, 99.76% branches on the top) pass in sign-off. The coherent-tone case of review item R3 converges to 0.28 LSB at E = 4, after the snapshot's residue blocks; review item R5's busy-estimator assertion is bound into the estimator.
- One `make signoff` from an empty build folder at 92b1050: SIGNOFF PASS on both levels and every project check passing (runs/2026-12-25-one-run-signoff.rst). The earlier clean runs had passed only in a second pass from the ECO on (5e0c9ea) or had failed the top (e8a58bb).
- The model check of the top's hand-off Liberty. write_timing_model times each output with the other outputs unloaded, and `s_axi_wready` was fed from `s_axi_awready`'s net, so its arc missed that pin's 10 fF (+38.1 ps at 5e0c9ea). An output whose net leads to another output now gets its own buffer beside its pin, and the flow stops if one is left; `s_axi_wready` then read +5.1 ps.
- Electrical at the top: the boundary buffers' long new nets get evenly spaced BUFx6f repeaters and one beside a weak driver, with no driver resized (runs/2026-12-25-clean-signoff-repeaters.rst gives the four attempts).
- Setup at the top after the post-route stage: its repair aims 10 ps above zero, and sign-off read +14.7 ps (5e0c9ea), +13.8 ps (92b1050) and +12.3 ps (6234dda, 67188ef).
- drc and lvs of the top on a GDS made in the same run; the top's routing, the tile-edge pin, the post-route stage's extraction, the reset and isolation paths, the wire estimate, the port buffers, the north-edge test pins and the instance count, as in the earlier runs (runs/runs.rst).

- Release 1.4's functional ECO (runs/2026-12-26-functional-eco.rst): the patch is copied from the patched RTL's synthesized cones, placed with every released cell locked, and only the changed nets are routed, in 39 minutes from the released database to the ECO'd final database at 14 threads. The equivalence check proves the result against the patched RTL's synthesis, and its sign-off passes (SIGNOFF PASS, 31 checks, routing and drc included).
- The cause of the incremental route's failures: drt::check_drc flags 397 spots of the released route (406 on the ECO database of 2026-12-24) that sign-off and the deck pass, such as two via pads 8 nm apart that an M2 segment joins, and an incremental route that keeps the other nets as ordinary wires starts its repair from them. The functional ECO holds every other net as special wires of the same shapes.
- The 19 routing and 8 deck markers of the ECO's first sign-off run. Two causes: the held nets' special wires lacked their patches, since `dbWirePathItr` does not return a wire's `RECT` items (now read from the DEF), and the detailed router reports no corner spacing between its wires and held ones. Repair rounds (flow/eco/repair.sh) route the ECO's nets again with each marker that `drt::check_drc` finds round them as a blockage; the third round left none.

- Release 1.5's base flow (runs/2026-12-26-release-1.5-signoff.rst). The top repeats exactly at 14 threads: two builds from empty build folders at 6234dda gave the same final DEF (SHA-256 3d497c77...), database, netlist and SPEF. The boundary buffers and their repeaters go in after the clock tree, and the post-route stage routed only the 19 nets that it changed, in 7 minutes, where it routed the whole die in 48. M7 is kept off the gcells at the tiles' edges, and the first detailed route ends with no marker, where it left 14 on `tile_out_valid[7]` in every run before. The top's flow reads the tiles' hold checks within 1.4 ps of flat timing (`make edge-timing`), and flat hold across the tile edges at FF is +8.6 ps.
- The survivor of release 1.4's bench: a fall of `cal_pgood` while a host power-down waits for an LMS burst to end. The bench test `pgood_lost_in_burst` finds the window from a half-written coefficient column, and the hand-made mutant that left `PGOOD_LOST` clear there is a fault case that the bench now fails (`make function-top-eco-faults`, in CI).
- The ECO picture (runs/img/tic_top_eco_area.png) marks the new cells.
- Release 1.5 signed off in one run: `make signoff` from an empty build folder at 67188ef gave SIGNOFF PASS on the tile (28 checks), the top (30) and the ECO'd top (31), and 47 of 47 steps passed with their fault cases (runs/2026-12-26-release-1.5-one-run.rst). Release runs (`signoff run --release`) of all three on that build passed, and runs/signoff.csv holds the figures of recorded runs on it.
- The ECO'd top's slew on `eco13566/A1` (320.5 ps against 320 ps at SS in the run at 6234dda). The load stood 58 um from its net's nearest old pin across `u_tile4`, under the 60 um from which a new load got a branch of its own. From 7f29e6b a branch starts at 40 um (3 more repeaters, `cells_added` bound 33 with its reason in signoff/tic_top_eco.toml); electrical then passes, 19 of 19, with 33 cells added and 84 nets routed again.
- The top repeats exactly: the run at 67188ef wrote the final DEF of the two builds at 6234dda (SHA-256 3d497c77...), and its ECO'd top the final DEF of the ECO redone at 7f29e6b on that base (81e0b3d8...).
- Derates in the hand-off's Liberty: the models' setup tables and the early companions' hold tables carry the constraints' 0.95 and 1.05 on the block's own paths, and the clock-to-output arcs carry none, since the chip derates those as cell delays. The model check now times both sides at sign-off's derates. On the release 1.5 build every port passes (worst `jtx_data`, +10.4 ps setup and -6.8 ps hold), where the views of release 1.5 fail 781 ports by up to 63.6 ps of setup and 45.4 ps of hold (Integration notes, "Hand-off views").

Open:
- The ECO'd top's hold in sign-off is +4.613 ps at FF (67188ef; +6.5 ps in release 1.4), under the flow's own hold margin of 5 ps and above the specification's 0. Its worst path is the released top's worst, `u_snapshot_capture.snap_data[0]` to `u_cal/u_estimator.drain_data[0]` (+5.075 ps there): read from sign-off's two hold reports, the launch clock arrives 0.5 ps earlier after the ECO, in the stage from `clk_root` to `clk_cross_0`, and the capture clock 0.1 ps earlier. Why that stage moved was not traced.
- The ECO's repair rounds rest on `drt::check_drc` round the routed nets to find corner-spacing markers that the router does not report, and so do the post-route stage's (`make top-route-check`). The check's result depends on the window it is given: a marker between two unchanged nets appeared in one window and not in another (runs/2026-12-26-functional-eco.rst).
- The post-route stage's setup margin of 10 ps was taken from two builds; the builds since landed at +14.7, +13.8 and +12.3 ps.
- write_timing_model gives a different Liberty when its session has timed the design before (up to 76 ps on some ports in a scratch session). The hand-off writes the model first in each session, and the model check compares it with flat timing.
- The top's repeatability was shown at 14 threads only (three builds); no build at another thread count was compared.
- The tile's views for the top's flow carry the top's derates on their hold checks only. Their setup checks are written at 1.0, up to 19.5 ps kinder at SS than the tile's derated paths, and the top's hand-off session reads the tile's late view alone, so the top's models are about 15 ps kinder than sign-off in setup and hold on the `scan_in` ports that end at a tile (Integration notes, "Hand-off views"). Sign-off reads the tile's netlist and is not affected.

The RTL was frozen at commit 3456fce. Three changes followed, each named with its reason in the Corrector plan ("RTL freeze"): the reset pin's register in the AXI slave and the master copy's write register (62c7404, asked for by the setup report of the routed top) and the snapshot's residue blocks (1ee12be, review item R3).

Only a SIGNOFF PASS of the `signoff` command signs a level off. The design is signed off only when both levels have one and the project's own scripts pass.

## Release 1.5

Release 1.5 changes the top's base flow and leaves the RTL as it is. The flow now removes and adds cells in an order taken from names, puts the boundary buffers and their repeaters in after the clock tree (8_cts) so that the detailed route sees them, keeps M7 off the gcell that holds each tile edge, and reads the tile's views with an early companion whose hold checks carry the top's derates on the tile's own paths. The post-route stage (9_3_eco) repairs only what the extracted route shows and routes only the nets that it changes, with every other wire held, by the functional ECO's route and repair rounds (flow/eco/route.py, flow/eco/repair.sh). Release 1.4's functional ECO is then applied to the new base by its own scripts. The run that this section reports is runs/2026-12-26-release-1.5-one-run.rst (67188ef); the base flow's first run and its second build, at 6234dda, are in runs/2026-12-26-release-1.5-signoff.rst.

| item | release 1.5 (67188ef) | release 1.4 (7edaa80, 8be19d1) |
|---|---|---|
| top, setup at SS / hold at FF (sign-off) | +12.26 ps / +5.075 ps | +13.77 ps / +6.598 ps |
| top, flat timing, worst over modes | +12.3 ps / +5.1 ps | +13.8 ps / +6.5 ps |
| flat hold across the tile edges at FF | +8.6 ps | +6.5 ps |
| flow against flat timing, 20 thinnest edge hold paths | 0.5 to 1.4 ps less than flat | about 7 ps more than flat |
| markers after the first detailed route | 0 | 14, all on `tile_out_valid[7]` |
| post-route stage: cells added or resized | 6 hold buffers, 3 threshold swaps | 151 boundary buffers, 71 repeaters, 2 hold buffers, 4 threshold swaps |
| post-route stage: nets routed again | 19, every other wire held | the whole die (37,395 nets) |
| post-route stage: time at 14 threads | 6 minutes (7 at 6234dda) | 48 minutes |
| top instances (`make targets`) | 256,060 | 255,993 |
| ECO: cells added, removed, moved | 33, 8, 0 | 30, 8, 0 |
| ECO: nets routed again | 84 | 82 |
| ECO'd top: sign-off | SIGNOFF PASS (31 checks) | SIGNOFF PASS (31 checks) |
| ECO'd top: setup at SS / hold at FF (sign-off) | +12.69 ps / +4.613 ps | +14.37 ps / +6.497 ps |
| whole run of `make signoff`, 14 threads | 3 h 32 min, 47 of 47 steps passed | 4 h 29 min, 43 of 43 steps passed |

The base repeats exactly at 14 threads. The run at 67188ef wrote the same final DEF again, and its ECO'd top the same final DEF as the ECO redone at 7f29e6b on the base of 6234dda (SHA-256 81e0b3d831ae5cd4..., date line removed). At 6234dda, a second build of the top from another empty build folder at 14 threads wrote the same file at every stage of both levels as the run did: final DEF SHA-256 3d497c7717cc94c34996c6cca49d85253230a4d5c908a8dcaffc91afe513f30d, and the same database, netlist and SPEF (without its date line); its GDS differs only in the structures' time stamps. After the tile's own sign-off in the same folder, its sign-off of the top gave SIGNOFF PASS (30 checks) and every figure of the run's to the last digit (setup 0.01226 ns, hold 0.005075 ns, power 145.1 mW, wire length 3.1163e+05 um, cell area 5,814.1 um2). No other thread count was tried.

The markers of the first detailed route came from the global router: it took `tile_out_valid[7]` up to M7 in the gcell that holds `u_tile7`'s east edge, 93% of it over the tile, and the detailed router made the layer change in the tile's M6 band. M7 is now blocked one gcell either side of each tile's west and east edges, so that net leaves the tile on M4 and changes layer in the next gcell east; the gcell grid and the tile's pin stay as they were. The post-route stage found no boundary cell left far from its pin, added 6 hold buffers and swapped 3 cells to a faster threshold, and routed their 19 nets with every other wire held, in a first pass and two repair rounds.

Release 1.4's ECO on the new base took the cones of release 1.4 again (17 gates, 1 flop, 8 cells removed, 73 nets to route), so its goals stood when its sign-off began. One new load, `eco13566/A1`, stood 58 um from its net's nearest old pin across `u_tile4`, under the 60 um from which the ECO gave a load a branch of its own, and read 320.5 ps of slew at SS against the limit of 320 ps. From 7f29e6b a branch starts at 40 um, which gives 3 more repeaters on this base; the goals' bounds and their history are in signoff/tic_top_eco.toml. The patches in eco/ are unchanged. The bench test `pgood_lost_in_burst` (eco/tb.patch) now covers a fall of `cal_pgood` while a host power-down waits for an LMS burst.

## Release 1.4

Release 1.4 adds `STATUS[5]` `PGOOD_LOST` and `CONFIG[15:12]` `REVISION` (doc/interface.rst) as a functional ECO on the final database of release 1.3. The RTL and bench of release 1.3 stay as they are, and the changes are patches in eco/ that `make eco-src` applies to a copy under build/. From release 1.5 on, `make signoff` builds release 1.5's base from those sources and applies the ECO to it; release 1.4 itself is built from its commits. After the released top, `make signoff` runs the ECO (flow/eco): it synthesizes the patched RTL, copies the cones that change into the released database, routes the changed nets alone with every other wire kept, repairs the corner-spacing markers that `drt::check_drc` finds round them, and signs the result off with signoff/tic_top_eco.toml, whose `[frozen]` table starts from the released final database and includes the locked limits unchanged. It then runs the project's checks on the ECO'd top, each with its fault cases. The ECO's design and its first runs are in runs/2026-12-26-functional-eco.rst, and the run of `make signoff` that this section reports is runs/2026-12-26-release-1.4-signoff.rst.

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

Both tops come from the same run, so their figures compare directly; the released top's figures equal those of the run at 92b1050. The picture of the patch area (runs/img/tic_top_eco_area.png) is now from release 1.5 (section "Release 1.5").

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

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off tool's function checks on both levels (lock, design, bench, mutants and coverage) and on the patched design of release 1.4 (lock, design and bench, and the bench on its planted fault), the reference model's tests, the tile's flow through detailed placement, the tool's early checks on both levels (the top's on its synthesized netlist), and the project's floorplan check on the placed tile with its fault case. `make place-tile` and `make place-top` build each level through detailed placement under build/. `make signoff` rebuilds both levels to GDS, including the routed tile and the top's ECO, runs the sign-off command on each, and runs the project's own checks on the final databases and netlists: `drt::check_drc` round the nets that the post-route stage routed again (`make top-route-check`), the closing check of the boundary buffers on output nets with its fault case (on the database before the stage that puts them in), the floorplan check and the top's pin fault case, `make targets`, flat timing in every mode at SS and FF, the comparison of the boundary hold paths in the top's flow with flat timing at FF (`make edge-timing`), the four-state simulation, the scan shift simulation of every chain, the VDD_CAL power cycle, the clamp check, the UPF check, the hand-off views (`make views`) and the model check, each with its fault case. It also builds release 1.4 from the released top (`make eco-top`, flow/eco), signs it off (`make signoff-top-eco`), checks the ECO's wires with `drt::check_drc` against the released ones (`make eco-route-check`), runs the ECO's own fault cases (`make eco-faults`) and the bench on a planted fault in the patched RTL (`make function-top-eco-faults`), and repeats every project check on the ECO'd top (the targets ending in `-eco`, eco/checks.mk). After the tile and the released top's GDS, four chains run side by side: the released top's sign-off with the checks that read it, the released top's other checks, the ECO's sign-off with the checks that read it, and the ECO's other checks; the two sign-off runs of the top take turns on a lock (`flock`), for memory. The console shows each step and its result, and each chain's output is in build/logs/signoff_<chain>.log. Each stage keeps its database and is redone only when the content of its inputs changes.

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
