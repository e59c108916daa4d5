Corrector plan
==============

Overview
--------

The corrector removes the interleaving mismatch and the static nonlinearity of a 32 GS/s time-interleaved ADC built from 16 sub-ADC slices. Every cycle of the 1.0 GHz core clock it takes one word of 32 ten-bit codes from the converter back end and delivers 32 corrected 12-bit samples to the JESD204C transport, with one fixed latency for all positions. Each slice is corrected for offset, gain and sampling skew, and by a polynomial of order ``POLY_ORDER`` (written N, planned 3). A background loop compares the slices with each other and moves each one toward the all-slice average. Errors common to all slices are left to foreground calibration. The host reaches the block over AXI4-Lite. The kit is ASAP7, and the core clock is specified at SS, 0.63 V and 100 C.

The design has two levels.

.. list-table::
   :header-rows: 1
   :widths: 10 12 50 14 14

   * - level
     - module
     - contents
     - cells (estimate)
     - copies
   * - tile
     - ``tic_tile``
     - correction of four positions, two coefficient banks for their four slices
     - 27,000
     - 8 (``u_tile0`` to ``u_tile7``)
   * - top
     - ``tic_top``
     - input registers and halo alignment, output registers, snapshot capture, master copy and refresh, AXI4-Lite slave and registers, power controller, and the calibration region (estimator, two ``fakeram7_128x64`` and the LMS engine) on VDD_CAL
     - 17,000 of its own
     - 1

With the tiles, the block holds about 233,000 placed instances and two SRAM macros. Both levels are timed in three modes: ``func`` (calibration on), ``caloff`` (VDD_CAL off and the region isolated) and ``shift`` (scan shift at 100 MHz). The tile is always-on and can still be refreshed from the master copy with the region off, so its ``caloff`` constraints are those of ``func``.

The ports and registers are specified in the interface. The sections "Arithmetic" and "Calibration" below are the bit-exact definition that the reference model, the RTL and the testbench share.

Data path
---------

Word format
~~~~~~~~~~~

Position p (0 to 31) is carried on ``adc_data[10p+9:10p]`` at the input and on ``jtx_data[12p+11:12p]`` at the output, and position 0 is the earliest sample. Position p is taken by slice p mod 16, so every slice appears twice in a word. Codes arrive in offset binary and are converted to two's complement in the input register. Corrected samples leave in two's complement, in units of 1/4 LSB of the converter, saturated at the 12-bit limits.

Tile data path
~~~~~~~~~~~~~~

Tile k corrects positions 4k to 4k+3, which belong to slices 4(k mod 4) to 4(k mod 4)+3, so tiles k and k+4 hold the coefficients of the same four slices. Besides its own four codes, a tile receives two codes on each side (positions 4k-2 to 4k+5) for the five-tap differentiator.

Each position is corrected in four steps, defined under "Arithmetic": offset and gain, skew, the polynomial in Horner form, and rounding with saturation. The skew term scales a fixed differentiator over the raw codes, so a tile never needs a code that another tile has corrected. The bias that a neighbour's offset leaves in the differentiator is removed by the offset loop.

A multiply or multiply-add takes two stages, partial products with compression in the first and the carry-propagate add with its addend in the second, because a 16-bit multiply-add does not fit one 1.0 ns cycle at SS. Order N needs N multiply-add steps.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - stage
     - work
   * - 1
     - input register
   * - 2
     - offset subtraction (``e``) and differentiator (``d``)
   * - 3 to 4
     - gain multiply and skew multiply, in parallel
   * - 5
     - sum, round and saturate (``v``)
   * - 6 to 5 + 2N
     - Horner steps, two stages each, the last one forming ``v h1``
   * - 6 + 2N
     - round (``y``) and saturate (``out``)
   * - 7 + 2N
     - output register

The latency of a tile is therefore 7 + 2N cycles from its input pins to its output pins. The bank-select bit travels with the word, and every stage reads its coefficients from the bank that the word names. A word is thus corrected by the bank that was active when it entered the tile, and a commit never mixes banks within a word.

Top data path
~~~~~~~~~~~~~

The top registers the converter word at the west pins, aligns the halo, hands each tile its eight codes, and registers the corrected word at the east pins.

Position 0 needs positions 30 and 31 of the previous word, and position 31 needs positions 0 and 1 of the next word. Each word therefore waits one cycle in a look-ahead register, so that the next word is at hand, and a second register stage at each tile row holds the four codes of that row, zeroed for an invalid word. A tile takes its outer codes from the row registers beside it, so no register is a copy of another. Two wrap paths run the length of the column, about 400 um. Positions 0 and 1 of the next word go south to tile 7, and positions 30 and 31 of the previous word go north to tile 0. Each has a whole cycle from its source register to the register at its destination row. Every other halo path is one tile row long. An invalid word enters as zero codes, so a position beside a gap sees zeros in its halo.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - part of the path
     - cycles
   * - input register at the west pins
     - 1
   * - halo alignment (look-ahead register, row register)
     - 2
   * - tile
     - 7 + 2N
   * - output register at the east pins
     - 1
   * - pins to pins
     - 11 + 2N

Latency
~~~~~~~

The specification allows at most 15 cycles through a tile and at most 19 from input pins to output pins, the same for every position.

.. list-table::
   :header-rows: 1

   * - N
     - coefficients per slice
     - tile (7 + 2N)
     - pins to pins (11 + 2N)
   * - 2
     - 4
     - 11
     - 15
   * - 3
     - 5
     - 13
     - 17
   * - 4
     - 6
     - 15
     - 19

Order 4 meets both limits with no cycle to spare, and order 5 (17 and 21) meets neither. No stage can be added to the Horner chain at order 4.

Arithmetic
----------

All values are two's complement integers. ``rnd(v, s)`` is ``floor((v + 2^(s-1)) / 2^s)`` for s of 1 or more (round to nearest, half up), and ``sat(v, w)`` clamps v to the range of a w-bit signed number.

Input conversion. A code c (10 bits, offset binary) becomes ``x = c - 512``. An invalid word enters as ``x = 0`` at every position.

For position p of slice s = p mod 16, with the coefficients of the word's bank:

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - step
     - definition
     - width
   * - offset
     - ``e = 64 x - o``
     - 17 bits
   * - differentiator
     - ``d = x[p-2] - 8 x[p-1] + 8 x[p+1] - x[p+2]``
     - 15 bits
   * - gain and skew
     - ``v = sat(rnd(g e + 32 k d, 15), 16)``
     - ``v`` 16 bits, value v/32 LSB
   * - Horner, first step (N of 3 or more)
     - ``h = sat(c(N-1) + rnd(v cN, 15), 16)``
     - 16 bits
   * - Horner, further steps down to c2
     - ``h = sat(c(m) + rnd(v h, 15), 16)`` for m = N-2 down to 2
     - 16 bits
   * - last Horner term
     - ``h1 = 32768 + rnd(v h, 15)``, with h = c2 when N is 2
     - 18 bits, never saturates (0 to 65536)
   * - product
     - ``y = rnd(v h1, 18)``
     - wide
   * - output
     - ``out = sat(y, 12)``
     - 12 bits, value out/4 LSB

The code positions p-2 to p+2 run across the word's edges: positions -2 and -1 are positions 30 and 31 of the previous word, and 32 and 33 are positions 0 and 1 of the next word. With identity coefficients ``out = 4 x`` exactly.

The polynomial therefore has N multiply-add steps (the last two are ``1 + v h`` and ``v h1``), and ``y`` is ``v (1 + u (c2 + u (c3 + ...)))`` in units of 1/4 LSB, where ``u = v / 32768`` is the sample normalized to 1024 LSB.

Coefficients and banks
----------------------

Each slice has N + 2 coefficients of 16 bits: offset ``o``, gain ``g``, skew ``k``, ``c2``, and the terms ``c3`` to ``cN``, which only the host writes. Their index, format, identity value and legal range are given in the interface, under "Coefficients". In the units of "Arithmetic" the offset counts 1/64 LSB, a gain of 16384 is 1.0, ``k`` counts 1/32768 LSB for each unit of ``d``, and the ``c`` terms count 1/32768. The legal ranges keep the offset within 64 LSB of zero, the gain between 0.5 and 1.5 (never zero or negative), and ``k`` and ``c2`` within ±0.25. They bound LMS updates only. Note that a value that the host writes outside the legal range will usually keep that coefficient from adapting, because an update is applied only when all 16 new values are legal.

.. list-table::
   :header-rows: 1
   :widths: 18 18 10 30 24

   * - store
     - place
     - supply
     - contents
     - flip-flops at N = 3
   * - master copy
     - always-on band
     - VDD
     - one set for every slice
     - 16 x 5 x 16 = 1,280
   * - coefficient banks
     - each tile
     - VDD
     - two banks for the tile's four slices
     - 2 x 4 x 5 x 16 = 640 a tile

The tiles correct with the active bank while the inactive one is loaded. After ``rst_n`` both banks hold identity values and bank 0 is active. The coefficient bus (``cb_``) carries one coefficient a cycle, with its bank, slice and index, to all eight tiles. A tile keeps only the writes whose slice falls in its own ``slice_group`` (k mod 4, tied at the top), because the eight tiles are copies of one hardened block and have identical pins. The top's active-bank register drives ``in_bank`` of every tile through pipelines of equal depth, so a commit switches all 32 positions at the same word.

Calibration
-----------

Calibration is a chain of units, each on its own schedule. The snapshot unit (always-on, in the east strip) captures a corrected word at the output register and drains it south to the region. The estimator (VDD_CAL) adds the statistics of every snapshot into the active SRAM, and at the end of each epoch hands the finished SRAM to the LMS engine (VDD_CAL). The engine writes the new coefficients into the master copy (always-on) through the isolation clamps and then requests a refresh, which loads the master copy into the inactive bank of every tile and commits it. The snapshot unit and the refresh keep running while the region is off.

Snapshot
~~~~~~~~

The snapshot unit watches the corrected stream at the output register. Cycles are counted in rising edges of ``clk``, with edge 0 the first at which ``rst_n`` is sampled high, and the word of cycle n is the one that the output register loads at edge n. The residue of a candidate is its cycle modulo 16.

Candidates come in blocks of 16, and the 16 candidates of a block have 16 different residues. A 16-bit Galois LFSR (feedback mask 0xB400, state 0xACE1 after ``rst_n``) advances once for every candidate. Bits 12 to 9 of its new state give a starting residue, and the candidate takes the first residue at or above it, wrapping from 15 to 0, that its block has not used yet. Bits 8 to 4 give the coarse part h. The candidate is the word 448 + 16 h + d cycles after the previous candidate, where d (0 to 15) is its residue less the previous candidate's, modulo 16. The first candidate after ``rst_n`` opens a block, with edge 0 in place of the previous candidate, and the candidate after the 16th of a block opens the next one. With the first state 0xE270 (residue 1, h = 7) the first candidate is loaded at edge 448 + 16 x 7 + 1 = 561.

The interval runs from 448 to 959 cycles, about 702.5 on average. The coarse part spreads the captures over every phase of a 512-cycle period, and the residues spread the 16 captures of a block evenly over the phases of every period that divides 16 cycles.

A candidate word W is captured when W-1, W and W+1 are all valid; otherwise it is skipped and counted. A snapshot is 33 samples: the 32 outputs of W (samples 0 to 31) and position 0 of W+1 (sample 32). The snapshot drains to the region in nine beats of 48 bits on consecutive cycles. Beat b carries samples 4b to 4b+3 (sample 4b+j on bits 12j+11 to 12j). Beat 8 carries sample 32 in lane 0 and the block flag on bit 12 (bit 0 of lane 1), which is 1 when the snapshot's candidate opened a block, and zeros elsewhere. Beat 0 carries the first-beat flag. There is no handshake.

Two captures are at least 448 cycles apart, because a skip also moves the next candidate on by at least 448 cycles. The estimator needs the nine beats of the drain and 128 read-modify-write operations on its single-port SRAM, about 270 cycles, so it has finished with a snapshot about 170 cycles before the next one can arrive. The drain needs no handshake for that reason. Note that no fixed frame would serve. A tone at 2.001953125 GHz advances 1/512 of a turn every word, so offsets of 0 to 127 words into a 512-word frame would see it within one quarter turn only, and every slice mean would be biased. An interval of 448 to 575 cycles is not enough either: its mean is close to 512, so the capture phase only drifts in a slow random walk and needs about 190 snapshots to cover the period.

Phases drawn at random are not enough on their own for a short epoch. The 16 captures of an epoch at E = 4 fall on the four word phases of a 250 MHz tone (a period of four words) in unequal numbers, so every slice mean carries an error of about a sixth of the amplitude, new in each epoch. In the reference model a 250 LSB tone then left the offset of slice 5 1.09 LSB from its value. An epoch of whole blocks sees every word phase of such a tone equally often, and the same case settles within 0.28 LSB.

Estimator
~~~~~~~~~

For each snapshot and each position p (0 to 31) the estimator adds four statistics of the samples x (12-bit values as they leave the block) into 64-bit accumulators: ``A[0][p] += x_p``, ``A[1][p] += x_p^2``, ``A[2][p] += x_p^3`` and ``A[3][p] += x_p x_(p+1)``, where x_32 is sample 32. Accumulator ``A[j][p]`` is word 32j + p of the active SRAM. The first whole snapshot of an epoch writes its values in place of adding them. An epoch is 2^E snapshots, with E taken from ``CTRL.EPOCH_LOG2`` when the epoch starts. For E of 4 or more an epoch starts only with a snapshot whose block flag is set, and snapshots that arrive before it are dropped, so an epoch without skips holds whole blocks. Without skips the wait is at most 15 snapshots, and every skipped first candidate of a block adds a block. Below E = 4 an epoch starts with the next snapshot. At the end of an epoch the two SRAMs swap roles, and the finished one is handed to the LMS engine. A snapshot whose first beat arrived before the region's reset ended is dropped.

A sample lies in -2048 to 2047, so one term is at most 2^11 (``x``), 2^22 (``x^2`` and the neighbour product) or 2^33 (``x^3``) in magnitude. An accumulator sums 2^E terms.

.. list-table::
   :header-rows: 1

   * - statistic
     - largest term
     - largest sum at E = 15
     - bits to spare in 64
   * - ``x``
     - 2^11
     - 2^26
     - 37
   * - ``x^2``
     - 2^22
     - 2^37
     - 26
   * - ``x^3``
     - 2^33
     - 2^48
     - 15
   * - ``x_p x_(p+1)``
     - 2^22
     - 2^37
     - 26

The cubic sum would first overflow at E = 31. ``EPOCH_LOG2`` is a 4-bit field, so E is at most 15 and no epoch can overflow, with 15 bits of margin. The longest epoch is 2^15 snapshots, about 23 ms at the mean interval of 702.5 cycles.

LMS update
~~~~~~~~~~

After each epoch, unless ``FREEZE`` is set, the LMS engine computes for each slice s:

- ``S0(s) = A[0][s] + A[0][s+16]``, and likewise ``S1`` and ``S2`` from ``A[1]`` and ``A[2]``
- ``S3(s) = A[3][s] + A[3][s+16] - A[3][(s-1) mod 32] - A[3][(s+15) mod 32]``

For each statistic j, the error of slice s is ``err(s) = 16 Sj(s) - sum over all slices of Sj``, exactly. The update is ``delta(s) = sat(rnd(err(s), E + 1 + STEPj), 21)``, where STEPj is the step field of the coefficient that j adapts (a shift of 64 or more gives 0). Then the sum of the 16 deltas is subtracted from ``delta(r)``, where r is a 4-bit rotation counter that starts at 0 at the region's reset and advances by one after every LMS update but one stopped before its first burst; the 16 deltas of each coefficient then sum to zero.

.. list-table::
   :header-rows: 1

   * - statistic
     - coefficient
     - new value
   * - S0, mean
     - offset ``o``
     - ``o + delta``
   * - S1, second moment
     - gain ``g``
     - ``g - delta``
   * - S3, neighbour correlations
     - skew ``k``
     - ``k - delta``
   * - S2, third moment
     - ``c2``
     - ``c2 - delta``

If any of the 16 new values of a coefficient lies outside its legal range (in the interface's table of coefficients), that coefficient is not updated for any slice in this epoch, and ``STATUS.LIMIT`` is set. Otherwise the 16 new values are written into the master copy in one write burst. The coefficients' sum over the slices therefore never changes. After the last burst of an update, the engine requests a refresh, but only when the update wrote a coefficient and was not cut by ``FREEZE`` or a power-down. An update is counted in ``UPDATE_COUNT`` when at least one coefficient was written.

The shift uses the E that the estimator took when the epoch started, the one that set its length, and the four steps are taken when the epoch ends, together with ``FREEZE``. If ``FREEZE`` rises during an update, the write burst in progress finishes and no other starts. Such an update counts when it wrote at least one coefficient. One stopped before its first burst has no effect, and r does not advance; r advances after every other update, also after one that wrote nothing because every coefficient was out of range. The range checks are made when the update is computed, from the master copy as it stands then, before its first burst, so an update that ``FREEZE`` then stops can still set ``LIMIT``.

A slice sum covers 2^(E+1) samples, so the cubic ``S2`` is at most 2^(E+34) in magnitude, and ``S3``, with four terms of 2^(E+22), at most 2^(E+24). The error ``16 S(s) - T`` equals 15 S(s) less the other 15 sums, at most 30 x 2^(E+34) in magnitude, which fits E + 40 bits (55 bits at E = 15). The shift by E + 1 + STEP leaves at most 2^38, and the saturation holds delta within 21 bits (±2^20). A saturated delta either takes its slice far outside the legal range, so the coefficient is skipped, or belongs to slice r, whose delta is replaced by minus the sum of the other 15. Saturation therefore never writes a clipped value. The corrected ``delta(r)`` is at most 15 x 2^20 in magnitude and fits 25 bits.

The reset value of ``STEP`` is 0x17100D04, which sets ``STEP_OFFSET`` to 4, ``STEP_GAIN`` to 13, ``STEP_SKEW`` to 16 and ``STEP_C2`` to 23. The loop gain below is the fraction of one slice's mismatch that a single update removes. It follows from the error, the shift and the units of each coefficient. For the offset it does not depend on the input. For the other three it grows with the input's power, and the steps keep it at or below 1 for every input up to full scale, so no loop overshoots.

.. list-table::
   :header-rows: 1

   * - coefficient
     - step
     - loop gain per epoch (output units of 1/4 LSB)
     - largest
   * - offset ``o``
     - 4
     - (15/16) 2^-4 = 0.059
     - 0.059
   * - gain ``g``
     - 13
     - (15/16) P / 2^22, with P the mean square of the output
     - 0.94 (full-scale square wave)
   * - skew ``k``
     - 16
     - A^2 sin w (16 sin w - 2 sin 2w) / 2^26 for a tone of amplitude A at w radians a sample and a skew that alternates from slice to slice, half of that for one slice alone
     - 1.0 (full-scale tone near 9 GHz)
   * - ``c2``
     - 23
     - (45/16) M / 2^46, with M the mean fourth power of the output
     - 0.70 (full-scale square wave)

With a near full-scale input at E = 4, a mismatch on one slice settles within a few percent in about 50 epochs for the offset, 10 for the gain, 20 for the skew and 30 for ``c2``, and more slowly with a smaller or lower-frequency input. An update that rounds to zero leaves its error in place. The neighbour correlations see a skew that changes slowly from slice to slice only weakly, so such a pattern stops a few percent short of its value (5% for 2 ps on one slice, with a 7.5 GHz tone near full scale). The slice means of a tone or of noise of amplitude A also vary from epoch to epoch, by about A 2^(-(E+1)/2) rms, and the offsets follow about a sixth of that variation. A larger E therefore gives a quieter loop that tracks more slowly.

Master copy and refresh
~~~~~~~~~~~~~~~~~~~~~~~

The master copy holds the N + 2 coefficients of all 16 slices in always-on flip-flops, and ``rst_n`` loads the identity values. It has two writers. The LMS engine writes bursts of 16 values (one coefficient of every slice) on consecutive cycles, through the isolation clamps. The host writes single coefficients over AXI, and only while ``CTRL.FREEZE`` is 1. A host write waits until no LMS burst and no refresh stream is in progress, so a refresh never carries a half-written set.

A refresh is requested by ``COMMAND.COMMIT`` and by the LMS engine after the last burst of an update. It streams all 16 (N + 2) words of the master copy over the coefficient bus into the inactive bank, one word a cycle (80 cycles at N = 3), and then commits. The commit switches the bank of every tile at the same word. The next refresh may start streaming only after every word corrected by the old bank has left the tiles, at most 7 + 2N cycles after the commit reaches them. A request that arrives during a refresh queues one more refresh, and later requests merge with the queued one. ``STATUS.REFRESH_BUSY`` is 1 from a request until the tiles can take another refresh, and ``COMMIT_COUNT`` counts commits. The outcome of every pair of requests that meet on the master copy or the bus is given in the interface, under "Requests that meet on one resource".

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 12 14 16 12 46

   * - clock
     - port
     - period in ``func`` and ``caloff``
     - period in ``shift``
     - logic
   * - ``clk``
     - ``clk``
     - 1.0 ns
     - 10 ns
     - data path, snapshot unit, master copy and refresh, power controller, the register map except ``CTRL`` and ``STEP``, calibration region
   * - ``axi_clk``
     - ``s_axi_aclk``
     - 2.0 ns
     - 10 ns
     - AXI4-Lite slave, ``CTRL`` and ``STEP``

``axi_clk`` is divided from ``clk`` outside the block, and its rising edges coincide with every other rising edge of ``clk`` at the pins. Paths between the two clocks are timed as synchronous, with no exception. An AXI access crosses to ``clk`` and back through registers that hold it until the other side has taken it, with no synchronizer. Every such path has at least one period of ``clk``, 1.0 ns. The two clock trees are built apart but timed together, so the paths between them will need hold repair.

The region is clocked by ``clk`` through a clock gate on the always-on side. From release 1.6 the region has clock gates of its own, on each SRAM (enabled with the SRAM), on each coefficient's part of the LMS engine's store and on each beat's four samples in the estimator. They take ``clk`` ahead of the region's gate and AND the region's enable into their own, which latches at the same edge, so each stops whenever the region's clock stops, and their trees start beside the spine, not below the region's gate. ``cal_pgood`` has no clock and enters through a two-stage synchronizer on ``clk``.

Both resets are synchronous and active low. ``rst_n`` clears the ``clk`` domain and ``s_axi_aresetn`` the ``axi_clk`` domain, and the power controller drives a reset of the region. What each does when asserted alone is given in the interface, under "Resets". A reset reaches its flip-flops through a registered tree of at most three stages, because one net cannot reach every tile within a 1.0 ns cycle. Two rules keep the tree from losing transfers. No valid flip-flop of the data path takes ``rst_n`` through more registers than a word passes to reach it, so a word sampled in the first cycle after the reset is never cleared. The ``clk`` side of the AXI crossing leaves reset no later than an access accepted in the first cycle after the reset can reach it, so the slave never accepts an access that the ``clk`` side would still answer as in reset.

Each minimum length covers the longest sequence that its reset must complete.

.. list-table::
   :header-rows: 1
   :widths: 16 22 46 16

   * - reset
     - minimum length
     - sequence to complete
     - cycles needed
   * - ``rst_n``
     - 8 cycles of ``clk`` (4 of ``axi_clk``)
     - reset tree to the crossing (3), SLVERR for an access already accepted (1), the reply reaching the slave at its next ``axi_clk`` edge (2)
     - 6 of ``clk``
   * - ``s_axi_aresetn``
     - 4 cycles of ``axi_clk``
     - slave back to idle (1), the ``clk`` side cancelling a request that has not taken effect (1), a reply already on its way dropped by the slave (1)
     - 3 of ``axi_clk``
   * - region reset
     - 16 cycles of ``clk``, applied by the power controller
     - region clock gate opening (1), reset tree (3), one edge to clear every flip-flop (1)
     - 5 of ``clk``

The data path needs less, three cycles for the tree and one edge. After the region's reset is released, the controller waits 4 cycles before it releases isolation, one more than the reset tree, so no region output is passed while part of the region is still in reset. The SRAMs have no reset. The first whole snapshot of an epoch writes in place of adding, so stale contents are never summed.

Power domains
-------------

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - supply
     - logic
   * - VDD
     - tiles, both strips, snapshot capture, master copy and refresh, AXI4-Lite slave and registers, power controller, isolation clamps, the region's clock gate
   * - VDD_CAL
     - estimator, both ``fakeram7_128x64``, LMS engine (instance ``u_cal``)
   * - VSS
     - ground of both, one net joined in metal

VDD_CAL is switched by the board regulator, so the block holds no power switch. In the UPF the region is the power domain ``PD_CAL`` and the rest is ``PD_TOP``.

Every net that leaves the region passes a clamp on the always-on side, an AND gate (``tic_iso_and``, one kit cell a bit) or an OR gate for an active-low net. A clamp passes its net when ``pass = NOT iso OR scan_en``, where ``iso`` is the always-on isolation register, and otherwise holds it inactive (0 at an AND, 1 at an OR). Nets into the region need no clamp. No always-on path passes through the region. ``scan_en`` opens the clamps so that the isolation register can shift in its chain without cutting the chain of the region, and scan test therefore runs with VDD_CAL on.

The power controller sequences the region. Powering down, on ``CAL_ON`` cleared by the host or by ``s_axi_aresetn``:

1. Wait until the LMS engine is between two write bursts. A burst that is still waiting for the master copy is not started.
2. Raise isolation, stop the region's clock and assert the region's reset. The epoch in progress is discarded.
3. Set ``STATUS.CAL_OFF``, after which the rail may be switched off.

``rst_n`` and a fall of synchronized ``cal_pgood`` take the controller straight to step 2. ``CAL_OFF`` rises at most 200 cycles of ``clk`` after the ``CTRL`` write takes effect. The wait is set by one burst in progress (16 writes on consecutive cycles and two closing cycles) and by the controller's own steps, under 30 cycles together, so the bound has ample margin.

Powering up, once ``CAL_ON`` is 1 and synchronized ``cal_pgood`` is high:

1. Run the region's clock with its reset asserted for 16 cycles.
2. Release the reset, wait 4 cycles and release isolation. ``STATUS.CAL_READY`` then reads 1.
3. The LMS engine waits for the first complete epoch after the region's reset.

While synchronized ``cal_pgood`` is low, isolation and the region's reset are forced on, whatever ``CTRL`` holds. The steps of the host, with the switching of the rail, are given in the interface, under "Power-down and power-up".

An update that is cut between two bursts leaves the coefficients already written in the master copy. The engine requests a refresh only after its last burst, so these values reach the tiles with the next refresh, which ``COMMAND.COMMIT`` can request.

Test
----

The design is full scan. Resets are synchronous because the kit has no scan flip-flop with an asynchronous reset, so every flip-flop is a plain D flip-flop with a scan twin in the kit. The twins are swapped in on the database (0.29 to 0.36 um2 a flip-flop at x1), and the chains are stitched by the project's own script, by place. Once the top's clock tree stands, its four chains are ordered again between their first and last flip-flops, branch by branch of the tree, because a shift link between two branches carries their skew and needs hold buffers (814 such links short of the hold margin as stitched, 130 after the new order). A chain stays within one power domain and one clock domain. Each tile has two chains, and the top has two for its always-on ``clk`` logic, one for its ``axi_clk`` logic and one for the region, 20 in all, as listed in the interface under "Scan".

Every clock gate is an ``ICGx*`` cell inside ``tic_clock_gate``, with its SE pin on ``scan_en``, so every gated clock runs during shift, the region's included. Shift runs at 100 MHz on ``clk`` and ``s_axi_aclk``, with VDD_CAL on. The scan flip-flop of the kit has only an inverting output (QN), so a chain with an odd number of flip-flops delivers its input inverted. The inversion of each chain is given in the integration notes.

Floorplan
---------

Die
~~~

The die is a tall rectangle of about 3:1 with the tiles in one column, tile 0 at the north. Converter data enters on the west edge and corrected data leaves on the east edge, and the coefficient and snapshot buses run between the region at the south end and the tiles.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - band, north to south
     - height
     - contents
   * - north band
     - 18 um (18.09)
     - AXI4-Lite slave, AXI, test and ``cal_pgood`` pins
   * - tile column
     - 8h + 56 um (8h + 56.70)
     - tiles 0 to 7 with seven plain channels of 8 um (8.10)
   * - always-on band
     - 14 um (14.04)
     - master copy, refresh, power controller, isolation clamps, register file
   * - calibration region
     - 55 um (55.08)
     - estimator, both SRAMs and the LMS engine, across the full width

From west to east the die holds a 20 um strip (input registers, halo alignment, and the northbound coefficient and register buses), the tile column of width w, and a 20 um strip (output registers, snapshot capture and its southbound drain), with a 2.5 um keep-out between the column and each strip. The die is therefore about w + 45 um wide and 8h + 143 um tall. The floorplan rounds every band and channel up to whole rows of 0.27 um (the region and the north band each include the core margin of 1.08 um), which gives the heights in brackets above, and each strip with its keep-out (22.484 um) to whole sites of 0.054 um, 22.464 um. With the tile of 134.244 x 49.680 um the die is 179.172 x 541.350 um, 96,995 um2 at 3.02:1 (run record "Tile on a core sized by the measured growth", and ``die_area_um2`` in the sign-off record).

Tile size
~~~~~~~~~

The tile is sized for 58% utilization on the final database, after the scan swap, taps, the clock tree and repair. With A the synthesized cell area, F the number of flip-flops, and g the growth from taps, the clock tree and repair measured on the first placed tile::

    core area = (A + 0.073 F) g / 0.58

where 0.073 um2 is the step from a flip-flop to its scan twin. Width and height are then chosen together so that the die keeps its outline, 8h + 143 = 3 (w + 45), with h a whole number of 0.27 um rows. The estimates below stood until synthesis and the first placement, and the measured figures have replaced them.

.. list-table::
   :header-rows: 1
   :widths: 24 30 46

   * - quantity
     - estimate
     - measured
   * - synthesized area A
     - 27,000 cells at about 0.124 um2, 3,340 um2
     - 3,459 um2 at order 2, with F = 2,480 (run record "Tile size by polynomial order")
   * - scan swap and growth together
     - 15 to 25%
     - 9%, from 3,459 um2 through 3,649 um2 with the scan twins to 3,760 um2 routed, so g = 1.03 (run record "Tile first pass: scan chains to sign-off")
   * - final cell area
     - 3,840 to 4,180 um2
     - 3,728 um2 on the resized core (sign-off, run record "Tile on a core sized by the measured growth")
   * - core area
     - 6,620 to 7,200 um2
     - 6,418 um2, which is 3,649 um2 x 1.02 / 0.58 (the same run)
   * - tile w x h
     - 134 x 49.4 to 140 x 51.6 um
     - 134.244 x 49.680 um (the same run)
   * - die
     - 179 x 538 to 185 x 556 um
     - 179.172 x 541.350 um (the same run)

The first cut of 125 x 48 um (6,000 um2), from which the flows start, reaches 58% only if A is 2,780 to 3,030 um2, a mean cell of 0.103 to 0.112 um2. At the estimate above it would be placed at 64 to 70%. The outline is therefore set again from the measured area before the tile floorplan is frozen.

Tiles and pins
~~~~~~~~~~~~~~

Tiles are stacked with plain channels of 8 um (at most 10 um) and placed R0 or MX. A channel is 8.10 um once rounded to whole rows, and 8.06 to 8.11 um once each tile is snapped to its pins' tracks (floorplan check of the run record "Top routed, first pass"). The outline leaves no room to widen them, because 1 um more on each of the seven channels would add 7 x 179.172 = 1,254 um2 to the die, more than the 1,005 um2 that the top's area goal leaves (under "Sizing"). MY and R180 are never used, because they would swap the input and output edges. Inside a tile the four positions run as four horizontal bands from west to east. A tile takes all its inputs on its west edge and drives its outputs on its east edge, with signal pins on M4 and supply pins on M6.

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - top pins
     - edge
     - placement
   * - ``adc_data``, ``adc_valid``
     - west
     - each position beside the row of its tile, the valid at mid-height
   * - ``jtx_data``, ``jtx_valid``
     - east
     - each position beside the row of its tile, the valid at mid-height
   * - ``clk``, ``rst_n``
     - west
     - mid-height
   * - ``s_axi_*``, ``scan_en``, ``scan_in[18:0]``, ``scan_out[18:0]``, ``cal_pgood``
     - north
     -
   * - ``scan_in[19]``, ``scan_out[19]``
     - north
     - at the west and east ends, over the strips that their wires follow south to the region
   * - ``VDD``, ``VDD_CAL``, ``VSS``
     - bumps
     - M9, over the whole die

West and east pins are on M4, a horizontal layer, and north pins on M5, a vertical one. The two SRAMs (16.72 x 21.6 um) sit in the region with their pin edges facing the estimator.

Routing and power grid
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - level
     - signals
     - supplies
   * - tile
     - M1 to M6
     - rails on M1 and M2, straps up to M6, pins on M6
   * - top
     - M1 to M7
     - M5 to M9 from the bumps, M7 onto the tiles' M6 pins, rails on M1 and M2 for the top's own rows

The grid of the top has the following straps, each a pair of nets repeated at the pitch given. Rails on M1 and M2 feed upright M5 straps, M6 crosses them, M7 drops onto the tiles' own M6 straps, and M8 and M9 are wide interleaved straps under the bumps, which carry nothing else.

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width
     - pitch of each net
   * - M1, M2
     - horizontal rails
     - 0.018 um
     - 0.54 um
   * - M5
     - vertical
     - 0.12 um
     - 5.4 um
   * - M6
     - horizontal
     - 0.288 um
     - 5.4 um
   * - M7
     - vertical
     - 0.544 um
     - 10.8 um
   * - M8
     - horizontal
     - 2.0 um
     - 6.0 um
   * - M9
     - vertical
     - 2.0 um
     - 6.0 um

The M7 straps take 2 x 0.544 / 10.8 = 10% of M7, the only vertical layer that the tiles leave to the top over the column. On M8 and M9 each net has a strap of the layers' maximum width (2 um) every 6 um. Two nets of 2 um with the 1 um that the deck asks beside a wide strap (M8.S.8, M9.S.8) need 6 um, so no denser grid is possible at full width, and a first try at 2 um every 5 um broke those rules. Against the first grid's 1.6 um every 8 um, each net has 0.33 um of strap per micron instead of 0.2, which takes 40% off the straps' resistance. The first grid read 2.56% on VSS at the east SRAM's pin in sign-off, over the top's 2.1% (run record "Top clock tree by zones, and global routing"). On the present grid the placed estimate went from 1.18%, 1.89% and 1.31% to 0.79%, 1.33% and 0.96% on VDD, VDD_CAL and VSS, and sign-off of the routed top read 1.07%, 1.01% and 1.79% (run record "Top routing at the tile edges, repair on routed wires, and the ECO stage"). The figures at the SRAMs rest on their abstract and are estimates.

Bumps are 16 um pads at 50 um pitch, four columns centred across the die and eleven rows, 44 in all (20 VDD, 2 VDD_CAL and 22 VSS). The IR analysis is fed at the pad footprint of each bump on the M9 straps. Bumps are assigned so that every tile row gets the same number of VDD and VSS bumps, and the row over the region, on the same 50 um grid, is VDD_CAL, VSS, VSS, VDD_CAL, with VDD_CAL over the SRAMs. The array is set so that this row lies over the middle of the SRAMs (y = 11.9 um), because M8 and M9 are too resistive to carry an SRAM's current far sideways, and the first row above the region has VSS at both ends, the nearest VSS to the SRAMs after the region row. The other rows alternate from the edges inward. Before the array was moved, sign-off of the first routed top read 2.73% on VDD_CAL at the west SRAM's pins and 3.25% on VSS at the east SRAM's pins (run record "Top routed, first pass"). With the region row over the SRAMs and the region's M5 straps repeated every 1.08 um over them, the next whole sign-off run read 1.69% on VDD_CAL (run record "Top clock tree by zones, and global routing"), and VSS then needed the wider M8 and M9 straps above. The region has a grid of its own. Its rows take VDD_CAL, with straps on M5 to M9 up to its bumps, and VSS is one net joined in metal with the rest of the block. The top's drop is estimated on the placed floorplan before the floorplan is settled, because it has the tightest budget.

Clock distribution
~~~~~~~~~~~~~~~~~~

Both clocks are distributed by spines of buffers in the west and east strips, where every layer is free, because the tiles leave only M7 for vertical wires across the column and the global router takes clock wires round the column instead. A root buffer stands beside each clock port. The west spine runs north and south from it, and the east spine is fed along the root's channel. A spine buffer stands at every second zone. A zone is one side (west or east of the column's middle) of the north band, of a tile row with half of each channel beside it, of the always-on band or of the region.

Each zone has up to three taps beside the spine: one for registers, one for clock gates, and one for the region's clock gate, whose tree of 3,106 registers (1,686 from release 1.6, with the LMS store and the estimator's sample buffer behind gates of their own) is deeper than any other. The tree builder makes a local tree below each tap and below each clock gate, so no clock net leaves its strip, channel or band. A tap of registers and a clock gate are each the root of a group. The groups are balanced by chains of buffers at their roots, inserted until every group's mean arrival at SS meets that of the latest group. The tiles' clock pins have a trunk of their own in the west strip, early by the tiles' insertion delay less 12 ps, so that hold from the tiles to the transport registers is met. Until release 1.5 the SRAMs were clocked from the leaf of the region's tree nearest their clock pins. From release 1.6 each SRAM has a clock gate of its own on its zone's tap of clock gates, and the group of that gate takes the SRAM's clock pin as its arrival, so the SRAM still meets the registers' mean.

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - budget
     - value
   * - setup uncertainty, hold uncertainty
     - 30 ps, 8 ps, with hold also checked at FF
   * - derate (OCV)
     - 5% early and late, 10% on the SRAMs, which have a typical view only
   * - ``adc_`` input delay
     - 450 ps
   * - ``jtx_`` output delay
     - 400 ps
   * - ``s_axi_`` input and output delay
     - 1.0 ns of ``axi_clk``
   * - port driver and load
     - ``BUFx2_ASAP7_75t_R``, 10 fF
   * - tile ports
     - 500 ps outside the tile on each side
   * - static IR drop at the workload
     - tile 0.3%, top 2.1%
   * - SRAM power for IR
     - 3 mW each
   * - SLVT share
     - at most 28% of instances at each level
   * - tile utilization
     - 58%
   * - channels between tiles
     - at most 10 um

The workload for power is full-scale random codes at every position with calibration running, in ``func`` at the typical corner. It prints ``FIGURE words_per_cycle``, which must be 1.0.

Port budgets
~~~~~~~~~~~~

A path across a tile boundary is split at the tile pins, 500 ps on each side, and each level counts the 30 ps setup uncertainty against its own part.

.. list-table::
   :header-rows: 1
   :widths: 30 16 16 38

   * - path
     - outside
     - inside
     - the inside part holds
   * - ``adc_`` pins to the input register
     - 450 ps (input delay)
     - 550 ps in the top
     - port buffer, wire from the pin, setup
   * - row register of the halo alignment to the tile's stage 1
     - 500 ps in the top
     - 500 ps in the tile
     - clock to output and wire to the west edge in the top, wire to stage 1 and setup in the tile
   * - tile's output register to the top's output register
     - 500 ps in the tile
     - 500 ps in the top
     - clock to output and wire to the east edge in the tile, wire across the east strip and setup in the top
   * - output register to ``jtx_`` pins
     - 400 ps (output delay)
     - 600 ps in the top
     - clock to output, wire, port buffer

The row registers and the output registers lie in the strips, within about 25 um of the tile edges, so the top's 500 ps on each side holds one clock-to-output and a short wire with room to spare. The tightest paths of the top are the two wrap paths, which have a whole cycle for about 400 um of buffered wire, and the coefficient bus, which is pipelined to equal depth for every row.

IR drop
~~~~~~~

The specification limits the static drop to 3% on VDD and on VDD_CAL at 1.25 times the power of the workload. Static drop scales with current, so the limit is 2.4% at the workload itself, where the analysis runs. The drops of the two levels add, because a tile's drop is measured from its M6 pins, which sit at the drop of the top. Most of the resistance lies in the top's grid, between bumps 50 um apart and the tiles' M6 pins, while inside a tile the current reaches an M6 strap within a few microns. The top therefore takes 2.1% and the tile 0.3%. VDD_CAL feeds no tile and is held to the top's 2.1%, leaving 0.3% unused.

Repair margins
~~~~~~~~~~~~~~

Repair after global routing times an estimate of the wires, while sign-off times their extraction, so the margins of route repair follow from the estimate's error. The estimate takes the platform's resistance on every layer and a capacitance per layer fitted to the extraction of a routed top. The fit that commit 6a86cde added was made on the routed top before the ECO stage of 035ec7a (the row of 622dad9 in the table of runs). It compares the estimate on the global routes stored in the repaired database with OpenRCX on the detailed route of the same database, over 3,675 signal and 562 clock nets of 20 um or more. The fitting script writes the fitted values into the top's layer settings, which global routing and route repair read.

.. list-table::
   :header-rows: 1

   * - layer
     - platform (fF/um)
     - fitted (fF/um)
     - change
   * - M2
     - 0.1845
     - 0.0418
     - -77%
   * - M3
     - 0.1540
     - 0.1109
     - -28%
   * - M4
     - 0.1894
     - 0.1322
     - -30%
   * - M5
     - 0.1716
     - 0.1344
     - -22%
   * - M6
     - 0.1761
     - 0.1621
     - -8%
   * - M7
     - 0.1470
     - 0.1401
     - -5%

Summed over the nets, the platform's values gave 25% more capacitance than extraction on signal nets and 40% more on clock nets, and the fitted values give 3.6% less and 0.8% more. The estimate puts 15,147 um on M2 where the detailed route has 4,523 um, so the M2 value also takes up that excess length. Resistance fitted on the routed lengths lies within 0.87 to 1.05 of the platform's on M3 to M7 and on V1 to V6, so it is left as it was.

.. list-table::
   :header-rows: 1

   * - wires
     - setup WNS at SS
     - hold WNS at FF
   * - estimate, platform values
     - -110.6 ps
     - +7.0 ps
   * - estimate, fitted values
     - +25.1 ps
     - +0.5 ps
   * - extraction of the detailed route
     - -58.0 ps
     - -18.1 ps

Over the 1,000 endpoints with the worst extracted setup slack, the fitted estimate is optimistic by 37.3 ps of setup at the 95th percentile, with the 71 endpoints of the AXI slave (``s_axi_rdata`` and ``request_slice``) left out, and by 8.9 ps of hold at FF. Route repair therefore works to a setup margin of 40 ps and a hold margin of 9 ps. The AXI slave's endpoints are 51.4 ps optimistic on average, beyond that margin, and the worst extracted endpoint (``u_axi_slave.s_axi_rdata[5]``) reads +45.6 ps on the fitted estimate and -58.0 ps extracted. Only the ECO stage, which repairs on extracted wires with a hold margin of 5 ps (run record "Top routing at the tile edges, repair on routed wires, and the ECO stage"), sees those paths as they are. The fit has no run record, and its figures are taken from the summary that the fitting script wrote on that database. No finished run of the top has used these margins yet.

Sizing
------

``POLY_ORDER`` moves the size of the design more than anything else. It is planned at 3, and orders 2 to 4 are accepted. It is set at the first synthesis to the accepted order whose tile comes nearest 27,000 cells. Each order adds a 16-bit multiply-add with two pipeline stages to every position and 128 coefficient flip-flops to every tile. The latency (under "Latency"), the N + 2 coefficients of a slice, the size of the banks and the master copy, and the 16 (N + 2) cycles of a refresh all follow from it, and throughput stays one word per cycle at every order. The order is one value for the whole design (``POLY_ORDER`` in ``tic_pkg``, set at build time by the define ``TIC_POLY_ORDER``), and no instance overrides it.

The first synthesis of the tile (ORFS for asap7 at the slow corner, LVT and RVT cells) gave 27,136 cells at order 2, 34,263 at order 3 and 41,136 at order 4 (runs/cell_counts.rst). Order 2 comes nearest the estimate, so the design is built at ``POLY_ORDER`` 2, with 11 cycles through a tile and 15 from pins to pins. The top's own logic came to 32,062 cells, 1.9 times its estimate of 17,000 and within its limit of 34,000. About 17,000 of them are in the calibration region, whose 64-bit accumulations and 68-bit errors are split into two stages each to meet the period. With the tiles' 27,485 placed and routed cells each, the block holds about 252,000 placed instances without taps, against the estimate of 233,000.

The measured growth of the tile from the scan-swapped synthesis area to the routed database was 1.03 (3,649 to 3,760 um2) on the first floorplan, which had been sized with 1.2 and routed at 49.8% (run record "Tile first pass: scan chains to sign-off"). The tile is therefore sized with g = 1.02, which gives 6,418 um2 of core, a tile of 134.244 x 49.680 um and a die of 179.172 x 541.350 um (3.02:1). That floorplan routed at 3,728 um2 of cells, 58.1% of its core (58.4% with taps), and passed sign-off (run record "Tile on a core sized by the measured growth").

The outline joined the targets at RTL freeze as a goal on ``die_area_um2`` at each level.

.. list-table::
   :header-rows: 1

   * - level
     - die
     - area
     - goal
     - left
   * - tile
     - 134.244 x 49.680 um
     - 6,669 um2
     - at most 6,700 um2
     - 31 um2 (0.5%)
   * - top
     - 179.172 x 541.350 um
     - 96,995 um2
     - at most 98,000 um2
     - 1,005 um2 (1.0%)

The areas are ``die_area_um2`` in the sign-off record, for the tile from the run above and for the top from the run after the ECO stage at 035ec7a. The tile's die is its core of 132.084 x 48.6 um (6,419 um2) with margins of 1.08 um at the sides and 0.54 um at the top and bottom. One more pair of rows (0.54 um) at this width would add 72 um2 and miss the goal, so the tile outline holds only while its cells fit 58% of this core. The top's 1,005 um2 can't take seven channels 1 um wider (1,254 um2) or both strips 1 um wider (1,083 um2), so the channels and strips stay as they are.

Release 1.6's power changes took the tile's synthesis area from 3,468.5 to 3,313.4 um2, and its cells on the old core would have filled 56.2% of it, under the 58% target. The outline is therefore derived again by the same rule (flow/tile/settings.tcl: the scan-swapped synthesis area, times 1.02, at 58%, the width following the height for the top's 3:1), and the top's floorplan follows from the tile as before (flow/top/floorplan.tcl). The bump array is computed from the die again (flow/top/bumps.tcl), so its columns move with the die's width, and its rows stay where the SRAMs are.

.. list-table::
   :header-rows: 1

   * - level
     - die, release 1.5
     - die, release 1.6
     - recovered
   * - tile
     - 134.244 x 49.680 um, 6,669 um2
     - 131.490 x 48.600 um, 6,390 um2 (core 129.330 x 47.520 um)
     - 279 um2 (4.2%)
   * - top
     - 179.172 x 541.350 um, 96,995 um2, 3.02:1
     - 176.418 x 532.710 um, 93,980 um2, 3.02:1
     - 3,015 um2 (3.1%)

On the build of 3def7f3 the tile's final cells and taps fill 59.06% of the new core (3,629.6 of 6,145.8 um2, the measure of the targets check). The channels stay 8.1 um once rounded to rows (tile pitch 56.688 um). Two grid rules follow the new tile (under "Routing and power grid"): the tile's M5 pairs are centred across its core, and the top's M7 straps are placed clear of the tiles' edge bands, with a halo above and below each tile that keeps the core grid's M6 off the tiles' edge rows.

RTL freeze
----------

The RTL is frozen at commit 3456fce, the last change to rtl/, which cleared the LMS engine's write port and accumulators with the region's reset after the gate-level power cycle had failed. The first whole sign-off runs of both levels and the runs after them called for no further change to the logic: the top's remaining misses lie in its tree, repair and routing. From here on, a change to rtl/ needs a reason from a report, a review item or a failing test, and its commit message names that reason.

Changes after the freeze:

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Reason
   * - 62c7404
     - The AXI slave samples rst_n in a register of its own, and the register file uses only the registered reset.
     - Sign-off of the routed top at 035ec7a, setup at SS in func: rst_n to u_axi_slave.s_axi_rdata[19], -4.4 ps.
   * - 62c7404
     - The master copy registers its write port and decodes the byte clock-gate enables from that register.
     - The same report: u_power_control.isolation to a master-copy clock-gate enable, -18.4 ps.
   * - 1ee12be
     - Snapshot candidates come in blocks of 16 with every residue modulo 16 once, and from E = 4 an epoch starts with a block.
     - Review item R3: the model's test_quarter_scale_tone_at_epoch_log2_4 failed at 1.09 LSB against 0.5 LSB.
   * - 32b915d, 0b1ac15
     - The gain, skew and first Horner product trees recode their coefficient, and the last step the sample as before; a -0 Booth digit counts as +0.
     - Power breakdown of release 1.5 (run record "Release 1.6: where release 1.5's power goes"): the four trees draw 8.76 of the tile's 14.45 mW, and each recoded a data operand, so every row changed every cycle. Review items R17 and R18.
   * - 32b915d
     - Each SRAM, each coefficient's store in the LMS engine and each beat of the estimator's sample buffer is clocked through a clock gate of its own.
     - The same breakdown: the SRAMs' clock pins draw 2.69 mW each on every edge while ce_in is high in 24% of cycles, and the store's 1,024 and the buffer's 396 flops, which hold between updates, draw 1.17 uW each. Review item R16.
