Corrector plan
==============

.. The sections "Arithmetic" and "Calibration" are the bit-exact definition that the reference model, the RTL and the testbench share.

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

Calibration
-----------

Snapshot
~~~~~~~~

The snapshot unit watches the corrected stream at the output register. A 16-bit Galois LFSR (feedback mask 0xB400, state 0xACE1 after ``rst_n``) advances once for every draw, and the draw r is the low 7 bits of its new state. After ``rst_n`` the first candidate is the word r + 448 cycles after the reset ends; after a capture or a skip, the next candidate is the word 448 + r cycles after the previous candidate. The interval therefore runs from 448 to 575 cycles, so the capture phase visits every residue modulo 512, and no tone locked to a 512-cycle frame is always seen at the same phase.

A candidate word W is captured when W-1, W and W+1 are all valid; otherwise it is skipped and counted. A snapshot is 33 samples: the 32 outputs of W (samples 0 to 31) and position 0 of W+1 (sample 32). The snapshot drains to the region in nine beats of 48 bits on consecutive cycles. Beat b carries samples 4b to 4b+3 (sample 4b+j on bits 12j+11 to 12j); beat 8 carries sample 32 in lane 0 and zeros in lanes 1 to 3. Beat 0 carries the first-beat flag. There is no handshake.

Estimator
~~~~~~~~~

For each snapshot and each position p (0 to 31) the estimator adds four statistics of the samples x (12-bit values as they leave the block) into 64-bit accumulators: ``A[0][p] += x_p``, ``A[1][p] += x_p^2``, ``A[2][p] += x_p^3`` and ``A[3][p] += x_p x_(p+1)``, where x_32 is sample 32. Accumulator ``A[j][p]`` is word 32j + p of the active SRAM. The first whole snapshot of an epoch writes its values in place of adding them. An epoch is 2^E snapshots, with E taken from ``CTRL.EPOCH_LOG2`` when the epoch starts. At the end of an epoch the two SRAMs swap roles, and the finished one is handed to the LMS engine. A snapshot whose first beat arrived before the region's reset ended is dropped.

LMS update
~~~~~~~~~~

After each epoch, unless ``FREEZE`` is set, the LMS engine computes for each slice s:

- ``S0(s) = A[0][s] + A[0][s+16]``, and likewise ``S1`` and ``S2`` from ``A[1]`` and ``A[2]``
- ``S3(s) = A[3][s] + A[3][s+16] - A[3][(s-1) mod 32] - A[3][(s+15) mod 32]``

For each statistic j, the error of slice s is ``err(s) = 16 Sj(s) - sum over all slices of Sj``, exactly. The update is ``delta(s) = sat(rnd(err(s), E + 1 + STEPj), 21)``, where STEPj is the step field of the coefficient that j adapts (a shift of 64 or more gives 0). Then the sum of the 16 deltas is subtracted from ``delta(r)``, where r is a 4-bit rotation counter that starts at 0 at the region's reset and advances by one after every LMS update; the 16 deltas of each coefficient then sum to zero.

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

If any of the 16 new values of a coefficient lies outside its legal range (in the interface's table of coefficients), that coefficient is not updated for any slice in this epoch, and ``STATUS.LIMIT`` is set. Otherwise the 16 new values are written into the master copy in one write burst. The coefficients' sum over the slices therefore never changes. After the last burst of an update, the engine requests a refresh. An update is counted in ``UPDATE_COUNT`` when at least one coefficient was written.
