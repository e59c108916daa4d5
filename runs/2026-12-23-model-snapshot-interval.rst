Snapshot interval in the reference model
========================================

The second review of the plan found that snapshots at an offset of 0 to 127 words into a fixed 512-word frame see a 2.001953125 GHz tone within one quarter turn, so every slice mean is biased and the offset loop fits the tone. The first fix proposed was a pseudo-random interval of 448 to 575 cycles from the previous candidate.

The model was run on a matched converter with a 100 LSB tone at 2.001953125 GHz, 0.5 LSB of noise and the default steps, over 64 epochs, with the interval drawn from the low 7 bits (448 to 575) and from the low 9 bits (448 to 959) of the LFSR. The figure is the largest offset excursion of any slice from its start.

.. list-table::
   :header-rows: 1

   * - draw
     - E = 4
     - E = 6
   * - 7 bits, 448 to 575
     - 12.2 LSB
     - 13.2 LSB
   * - 9 bits, 448 to 959
     - 9.7 LSB
     - 4.3 LSB

With 7 bits the mean interval is 511.5 cycles, so the capture phase modulo 512 moves in a slow random walk and a longer epoch does not help. With 9 bits each interval's length modulo 512 is uniform, every capture sees an independent phase, and the excursion falls as the epoch grows, as it does for any input with 16 or 64 snapshots an epoch. The plan now draws 9 bits. The model's test_snapshot_phase checks the 9-bit schedule at E = 8 with the bound of an eighth of the amplitude.

The same model runs gave the coherent-tone case of review item R3 (250 MHz tone, +2 LSB on slice 5, 64 epochs):

.. list-table::
   :header-rows: 1

   * - amplitude, E
     - slice 5 error over the last 16 epochs
   * - 50 LSB, E = 4
     - within 0.5 LSB (test_converges_within_half_lsb)
   * - 250 LSB, E = 4
     - 1.09 LSB (listed miss, test_quarter_scale_tone_at_epoch_log2_4)
   * - 250 LSB, E = 8
     - 0.39 LSB (test_quarter_scale_tone_at_epoch_log2_8)
   * - 1000 LSB, E = 4
     - 3.3 LSB

At E = 4 an epoch holds 16 snapshots, and a tone that repeats every four words gives each slice mean an error of roughly a sixth of its amplitude per epoch, which the offset step passes on. The plan's claim of convergence within 0.5 LSB at E = 4 therefore holds only for small tones. Larger tones need a longer epoch. This stays open in the review table.

The comparison was run with a scratch driver around model.loop.Loop that replaced the draw mask; the committed model has only the 9-bit draw.
