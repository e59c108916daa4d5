# Beetleweed-TIC

Beetleweed-TIC is the interleaving mismatch and nonlinearity corrector of a 32 GS/s time-interleaved RF-sampling ADC, in ASAP7 at 1.0 GHz. Every cycle it takes one word of 32 ten-bit codes and delivers 32 corrected 12-bit samples, with the same latency for every position. Eight hardened tiles (`tic_tile`, `u_tile0` to `u_tile7`) correct offset, gain, timing skew and a per-slice Horner polynomial. The top level (`tic_top`) feeds them, captures snapshots of the corrected stream, and runs a background LMS calibration on the switchable supply VDD_CAL, with two `fakeram7_128x64` SRAMs, an always-on master coefficient copy and an AXI4-Lite register interface.

The specification is in doc/ (plan.rst, interface.rst, design_review.rst, integration.rst). The design is placed at full size at both levels; the tile is also routed. It is **not signed off**.

![placed top level](runs/img/tic_top_placed.png)

## Targets and results

TARGETS_TABLE

## Closed and open

STATUS_TEXT

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off tool's function checks on both levels (lock, design, bench and mutants), the reference model's tests, the tile's flow through global placement, the tool's early checks on both levels, and the project's floorplan and scan check. `make place-tile` and `make place-top` build each level through detailed placement under build/, and `make signoff` goes on from there. Each stage keeps its database and is redone only when the content of its inputs changes.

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
