Design review
=============

The plan was reviewed against the requirements by working concrete cases through it, and it was fixed wherever a case failed. Rows R1 to R11 come from the review of the architecture, rows R12 to R15 from a later reading of the plan, and rows R16 to R20 from an independent review of release 1.6's power changes (the product trees' operands, and clock gates on the SRAMs, the LMS store and the estimator's sample buffer), made apart from their design. That review worked the trees in Icarus at every configuration with corner operands and 20,000 random pairs, and counted toggles in a model of the trees over 3,000 cycles of random codes. No requirement was eased. Model tests belong to the reference model, and bench runs are named by their ``+test`` argument. The status column gives the result of the last run recorded in runs/.

.. list-table::
   :header-rows: 1
   :widths: 4 27 7 27 25 10

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - R1
     - LMS deltas did not sum to zero after rounding. Errors of (+3, -3, ...) over 16 slices at a step of 2^-4 became (0, -1, ...), a sum of -8, so the common level drifted about 0.5 LSB an epoch and a 16-bit coefficient saturated within a second.
     - high
     - Exact error (16 S - T), rounding to nearest, and the remainder of the 16 deltas given to one slice in rotation, so each coefficient's sum over the slices never changes.
     - model ``test_zero_sum``, bench ``lms``
     - model ``test_zero_sum`` passes; bench ``lms`` passes (commit 9805a46 and later)
   * - R2
     - The offset loop had positive feedback. With ``g (x - o)``, moving ``o`` against the error lowered it for a slice whose mean was high, and the mean grew every epoch until it reached the rail.
     - high
     - The sign is stated for each coefficient. ``o`` rises when the slice mean is above the average.
     - model ``test_loops``, bench ``offset``
     - model ``test_loops`` passes; bench ``offset`` passes
   * - R3
     - Snapshots exactly 512 cycles apart froze the phase of commensurate tones. A 250 MHz tone at an amplitude of 1000 LSB gave slice means from 395 to 854 LSB, and the offset loop fitted the tone.
     - high
     - Snapshot phase made pseudo-random (now by interval, R12). Random phases alone left a 250 LSB tone at E = 4 with slice 5 1.09 LSB off, because 16 captures fall on the four word phases of the tone unequally. Candidates therefore come in blocks of 16 with 16 different residues modulo 16, the first of a block is flagged on beat 8, and from E = 4 an epoch starts only with a flagged snapshot.
     - model ``test_coherent_tone`` and ``test_snapshot_phase``, bench ``tone`` (two epochs at E = 4), bench ``gaps`` (schedule)
     - model ``test_coherent_tone`` passes, with 0.28 LSB left for the 250 LSB tone at E = 4 and a region reset inside a block; bench ``tone`` and ``gaps`` pass; not yet run on a netlist
   * - R4
     - Order 4 broke the latency limits, with 16 cycles through the tile and 20 from pins to pins, while the sizing rule may choose it.
     - high
     - Two stages for each multiply-add. Tile 7 + 2N and pins to pins 11 + 2N, so 15 and 19 at order 4.
     - bench ``latency`` (pins to pins, all 32 positions), tile latency script at ``POLY_ORDER`` 2, 3 and 4
     - bench ``latency`` passes (15 cycles at order 2); the tile latency script passes (11, 13, 15); the order-4 tile's SS setup report is not run, since order 2 was chosen
   * - R5
     - A 300-cycle valid gap across a frame edge put two captures 212 cycles apart and overwrote the estimator's buffer mid-snapshot. A word beside an invalid one was captured with zeros in its halo.
     - high
     - A candidate is captured only when the words before and after it are valid, sample 32 comes from the next word, and otherwise it is skipped. Captures are at least 448 cycles apart.
     - bench ``gaps``; an immediate assertion bound into the estimator (no drain while it is busy)
     - bench ``gaps`` passes, and the bound assertion holds in every bench run; a copy with a 200-cycle minimum interval fires it. Gate-level runs do not check it, since the netlist has no estimator module
   * - R6
     - With ``scan_en`` high the clamp enable followed the shifting isolation register, so a region chain of all ones read 1, 0, 1, 0 at ``scan_out``.
     - high
     - ``pass = NOT iso OR scan_en``. Scan test runs with VDD_CAL on.
     - shift-mode timing, scan shift simulation with different patterns in the always-on and region chains (with the first full pass)
     - the shift simulation of the stitched top with the tiles' routed netlists passes on all 20 chains, with all ones then random bits in chain 19 while chain 17, which holds the isolation register, carries random bits; with the clamp's pass input moved to the isolation register it fails on chain 19 alone (376 of 1,000 bits wrong); not yet run on the top's final netlist
   * - R7
     - A region reset released at beat 3 of a drain made the estimator take beat 3 as beat 0. Every later snapshot was rotated, and slice 0 adapted on the error of slice 12.
     - medium
     - First-beat flag on the drain. A partial snapshot is dropped and the epoch starts at the first whole one.
     - bench ``region_reset``
     - bench ``region_reset`` passes
   * - R8
     - Power-down waited for the end of an epoch (8.4 ms at E = 14), and nothing watched the rail. A regulator that dropped the rail 0.1 ms after a freeze sent unknown values through open clamps into the master copy and the tiles.
     - medium
     - Isolation as soon as the LMS engine is between two bursts (at most 200 cycles, the host's wait), with the epoch discarded. ``cal_pgood`` forces isolation and the region's reset while it is low.
     - bench ``power`` (with ``cal_pgood``)
     - bench ``power`` passes on RTL; the gate-level VDD_CAL cycle passes on the synthesized top after two reset fixes in the LMS engine that it called for; not yet run on the final netlist
   * - R9
     - One broadcast bus could not tell identical tiles apart. Tiles 0 to 3 loaded the same slices, and positions 4 to 15 were corrected with wrong coefficients.
     - medium
     - ``slice_group[1:0]`` tied per tile at the top and compared with the slice on the bus.
     - bench ``latency`` (slice groups), model ``test_datapath``
     - bench ``latency`` and ``vectors`` pass; model ``test_datapath`` passes
   * - R10
     - Tile sizing missed 58% and the 3:1 outline. The order-3 tile needs about 3,340 um2 of cells before growth, 69% of 115 x 42 um, and 75 to 86% after the scan swap and repair.
     - high
     - Core sized from the synthesized area, with every flip-flop counted as its scan twin, times the measured growth, over 0.58. Width and height chosen together for 3:1. The first cut (125 x 48 um) is replaced by the outline from the measured area.
     - floorplan check on the scan-swapped placement
     - the floorplan check passes, and the tile on a core sized with the measured growth routes at 58.1% (runs/2026-12-23-tile-resized.rst)
   * - R11
     - The top's IR share was too small for alternating point bumps. A die three bumps wide gives each VDD bump about 5,300 um2 at about 1.8 W/mm2, and point sources read several times the share.
     - high
     - M8 and M9 as wide straps under every bump, fed at the pad footprints, equal bumps for every tile row, and VDD_CAL at both ends of the row over the region and VSS between them, on the array's pitch. Split set to tile 0.3% and top 2.1%.
     - early IR estimate of the placed top, ``signoff ir`` at the top with pad-footprint sources, bench ``workload`` for the activity
     - the placed top's estimate gives 0.95% on VDD, 1.70% on VDD_CAL and 1.66% on VSS at the workload with the region row as VDD_CAL, VSS, VSS, VDD_CAL (``make ir-top``); the earlier row of three bumps gave 2.11% on VSS, and VSS at both ends gave 2.20% on VDD_CAL; ``signoff ir`` at the top is not run
   * - R12
     - Offsets of 0 to 127 into a fixed 512-cycle frame see a 2.001953125 GHz tone within one quarter turn, so every slice mean is biased.
     - high
     - The next candidate follows the previous one after a pseudo-random 448 to 959 cycles, whose length modulo 512 is uniform, so every capture's phase is independent of the last. A 448 to 575 interval, as first proposed, was tried in the model and left a slow random walk of the phase (offsets moved 13 LSB for a 100 LSB tone at E = 6, against 4 LSB with the 9-bit draw).
     - model ``test_snapshot_phase``, bench ``gaps`` (schedule)
     - model ``test_snapshot_phase`` passes; bench ``gaps`` checks the schedule and passes
   * - R13
     - No rule covered an LMS coefficient at its limit. A clock-locked 1 GHz tone puts slice 8 on the zero crossing, its gain rises without bound, wraps or clamps, and the sum of the gains drifts.
     - high
     - A legal range for each coefficient, with the gain strictly positive. An update that leaves it for any slice is skipped for all 16 slices and sets ``STATUS.LIMIT``.
     - model ``test_limits``, bench ``lms``
     - model ``test_limits`` passes; bench ``lms`` passes
   * - R14
     - Host coefficient writes could be committed half-written, or never reach the tiles.
     - medium
     - ``COMMAND.COMMIT`` requests a refresh, as the end of an LMS update does. Master-copy writes wait while a refresh streams, requests queue, and ``STATUS.REFRESH_BUSY`` and ``COMMIT_COUNT`` show the state.
     - bench ``axi``
     - bench ``axi`` passes
   * - R15
     - A reset of one clock domain alone could lose an accepted AXI access or leave a stale reply.
     - medium
     - ``rst_n`` alone completes accepted accesses with SLVERR, and ``s_axi_aresetn`` alone cancels the request on the ``clk`` side and its reply. Minimum lengths of 8 ``clk`` and 4 ``axi_clk`` cycles.
     - bench ``resets``
     - bench ``resets`` passes
   * - R16
     - The SRAMs' new clock gates have only an SRAM below them. The top's balance stage makes a group of every clock gate and averages the arrivals of its registers, so it would stop with no register in the group, and the tree builder would get each gate's output net with no sink, since the SRAMs are taken off the clock before the tree is built.
     - high
     - A gate whose only sink is an SRAM has that SRAM's clock pin as its group's arrival, so the SRAM meets the registers' mean as it did on a leaf of the region's tree. The new gates take the free clock with the region's enable ANDed into theirs, so that they hang on their zone's tap of clock gates beside the spine, balanced like the master copy's, and not below the region's gate, whose tree they would come after.
     - ``make signoff``: the top's build through 8_cts, sign-off clocks and slack
     - on the build of e81c7a5 (run record of the release 1.6 builds) the balance stage ran, the SRAM gates' groups ended at 598.8 and 574.8 ps at SS, within the groups' final spread of 572.7 to 600.1 ps about the target of 584.5 ps, and sign-off's clocks (24 of 24) and slack (+12.8 ps setup, +5.1 ps hold) pass; that top fails routing and electrical for other causes, and the release run is still to come
   * - R17
     - h1 = 32,768 + rnd(v c2, 15) crosses 2^15 whenever the sample changes sign and c2 is not 0, so the upper digits of a recoded h1 change between 000 and 111 and their rows flip whole. Toggles a cycle in the last step's tree, sample recoded against h1 recoded: c2 = 5, 290 against 322; c2 = -100, 295 against 350; c2 = 1000, 296 against 348. Only c2 = 0 saves (297 against 80).
     - medium
     - The last step recodes the sample as in release 1.5. The gain, skew and first Horner trees recode their coefficient.
     - sign-off power on the workload (release 1.6 run)
     - on the build of 3def7f3 the last step's tree draws 2.462 mW (release 1.5: 2.611 mW, the -0 rule alone), the other three trees 3.476 mW against 6.144 mW; the release run is still to come
   * - R18
     - A digit of -0 (111) gives a row of all ones with its negation bit set, so a recoded operand near zero, or a coefficient's sign extension, keeps whole rows toggling for no value.
     - low
     - ``negative = bits[2] & ~(bits[1] & bits[0])``: a -0 digit counts as +0 and its row stays at zero. Exact in the review's model on 20,000 vectors a configuration; the data-recoded trees then toggle 10 to 30% less.
     - ``make product-tree`` (the four configurations against their products, and every -0 digit's row quiet), fault cases ``make product-tree-faults`` (negation from ``bits[2] & ~bits[1]``, and from ``bits[2]``, sign-off's mutant 29, which the bench cannot see)
     - 20,315 pairs, 0 errors; the fault cases give 61,302 and 73,565 errors and fail, as they must
   * - R19
     - The workload runs with the coefficients near the identity, the best case for a recoded coefficient: gain 16,384 has one nonzero digit, skew 0 and c2 0 none. Off the identity the four trees toggle more. In the review's model, with the change as first proposed (h1 recoded, R17), they toggled 1,183 times a cycle in release 1.5 and 127 times with the change at the identity, and 1,192 and 808 times at gain 16,901, skew -500, c2 300. The power goal and the IR check at 1.25 times the workload rest on the workload.
     - medium
     - The power figure is stated as measured on the bench's workload, with its coefficients; the bench is locked and its workload stays as it is. The flow's own IR estimate at an activity of 0.5 on every net (``make ir-top``) stays the bound for the grid.
     - integration notes, "Power"; ``make ir-top`` on the release build
     - listed: no off-identity power run, since the bench can't change in this release
   * - R20
     - The plan says the SRAMs are clocked from a leaf of the region's tree and that the region's gate has 3,106 registers below it; 1,024 store flops and 396 sample flops move behind gates of their own, and the freeze table has no row for the change.
     - low
     - The plan's clock text and the freeze table follow the change, with the power breakdown as the reason.
     - Corrector plan, "Clock tree" and "RTL freeze"
     - done in the plan

Note that the ``clk`` and ``axi_clk`` trees are built apart but timed as synchronous, so the paths between them will need hold repair. This is ordinary closure work and is not counted as a finding.
