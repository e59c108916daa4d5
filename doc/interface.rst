Interface
=========

The corrector has two levels. ``tic_top`` is the block that chip integration instantiates. It contains eight copies of the hardened tile ``tic_tile`` (``u_tile0`` to ``u_tile7``), two ``fakeram7_128x64`` macros and the calibration region on the switchable supply VDD_CAL. This document gives everything that can be seen at the ports and registers of both levels. The arithmetic and the calibration algorithm are specified in the plan, under "Arithmetic" and "Calibration".

Conventions
-----------

Every flip-flop is clocked on the rising edge. Both resets are synchronous and active low. A latency of L cycles means that a word sampled at rising edge n of ``clk`` is sampled by the receiver at rising edge n + L, so the path holds exactly L registers. ``POLY_ORDER`` is written N. Bit 0 is the least significant bit of every bus.

Top level ports
---------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 12 58

   * - port
     - dir
     - clock
     - function
   * - ``clk``
     - in
     -
     - core clock, 1.0 GHz (10 ns in ``shift``)
   * - ``rst_n``
     - in
     - ``clk``
     - reset of the ``clk`` domain
   * - ``adc_data[319:0]``
     - in
     - ``clk``
     - 32 codes, offset binary; position p on bits 10p+9 to 10p, position 0 earliest
   * - ``adc_valid``
     - in
     - ``clk``
     - ``adc_data`` holds a word
   * - ``jtx_data[383:0]``
     - out
     - ``clk``
     - 32 corrected samples, two's complement; position p on bits 12p+11 to 12p
   * - ``jtx_valid``
     - out
     - ``clk``
     - ``jtx_data`` holds a corrected word
   * - ``s_axi_aclk``
     - in
     -
     - ``axi_clk``, 500 MHz, divided from ``clk`` outside the block, rising edges aligned with every other rising edge of ``clk``
   * - ``s_axi_aresetn``
     - in
     - ``axi_clk``
     - reset of the AXI slave and its registers
   * - ``s_axi_awaddr[11:0]``, ``s_axi_awvalid``, ``s_axi_awready``
     - in, in, out
     - ``axi_clk``
     - write address channel
   * - ``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``, ``s_axi_wvalid``, ``s_axi_wready``
     - in, in, in, out
     - ``axi_clk``
     - write data channel
   * - ``s_axi_bresp[1:0]``, ``s_axi_bvalid``, ``s_axi_bready``
     - out, out, in
     - ``axi_clk``
     - write response channel
   * - ``s_axi_araddr[11:0]``, ``s_axi_arvalid``, ``s_axi_arready``
     - in, in, out
     - ``axi_clk``
     - read address channel
   * - ``s_axi_rdata[31:0]``, ``s_axi_rresp[1:0]``, ``s_axi_rvalid``, ``s_axi_rready``
     - out, out, out, in
     - ``axi_clk``
     - read data channel
   * - ``cal_pgood``
     - in
     - asynchronous
     - power-good of the VDD_CAL regulator; high when the rail is up
   * - ``scan_en``
     - in
     - ``clk``
     - scan shift enable; low in functional operation
   * - ``scan_in[19:0]``, ``scan_out[19:0]``
     - in, out
     - per chain
     - scan chains, listed under "Scan"

Outputs ``jtx_data`` are zero whenever ``jtx_valid`` is low. Every output port is driven from a flip-flop, except ``scan_out``, which comes from the last flip-flop of its chain.

Tile ports
----------

Tile k corrects positions 4k to 4k+3. All inputs are on the west edge and all outputs on the east edge.

.. list-table::
   :header-rows: 1
   :widths: 22 8 70

   * - port
     - dir
     - function
   * - ``clk``, ``rst_n``
     - in
     - clock and synchronous reset
   * - ``in_data[79:0]``
     - in
     - codes of positions 4k-2 to 4k+5 in two's complement; lane i (bits 10i+9 to 10i) is position 4k-2+i. Lanes that fall outside 0 to 31 carry the neighbouring word's positions, as the top level supplies them
   * - ``in_valid``
     - in
     - ``in_data`` holds a word
   * - ``in_bank``
     - in
     - coefficient bank that corrects this word
   * - ``cb_valid``
     - in
     - coefficient bus write
   * - ``cb_bank``
     - in
     - bank written
   * - ``cb_slice[3:0]``
     - in
     - slice written
   * - ``cb_index[2:0]``
     - in
     - coefficient written, coded as under "Coefficients"
   * - ``cb_data[15:0]``
     - in
     - value written
   * - ``slice_group[1:0]``
     - in
     - tied at the top to k mod 4; the tile keeps only writes with ``cb_slice[3:2]`` equal to it
   * - ``scan_en``, ``scan_in[1:0]``
     - in
     - scan shift enable and chain inputs
   * - ``scan_out[1:0]``
     - out
     - chain outputs
   * - ``out_data[47:0]``
     - out
     - corrected samples of positions 4k to 4k+3; lane j on bits 12j+11 to 12j
   * - ``out_valid``
     - out
     - ``out_data`` holds a word

The tile's latency from ``in_*`` to ``out_*`` is 7 + 2N cycles. ``in_valid`` and ``in_bank`` travel with the word. ``out_data`` is zero when ``out_valid`` is low. A bus write with ``cb_valid`` high, ``cb_slice[3:2]`` equal to ``slice_group`` and ``cb_index`` below N + 2 loads ``cb_data`` into coefficient ``cb_index`` of local slice ``cb_slice[1:0]`` in bank ``cb_bank``; the new value takes effect for words that enter with that bank selected from the cycle after the write has been registered. Other writes are ignored. ``rst_n`` loads the identity coefficients (under "Coefficients") into both banks and clears the valid pipeline.

Position j of the tile (0 to 3) belongs to slice 4(k mod 4) + j, and uses lanes j to j+4 for its five-tap differentiator, with lane j+2 as its own code.

Data path timing
----------------

The latency from ``adc_data`` to ``jtx_data`` is 11 + 2N cycles, the same for every position: 17 at the planned order 3. ``jtx_valid`` follows ``adc_valid`` with the same latency. An invalid input word enters the pipeline as zero codes (two's complement 0), so a position beside a gap sees zeros in its halo, and its own output is forced to zero with ``jtx_valid`` low. Position 0 of word w uses positions 30 and 31 of word w-1, and position 31 uses positions 0 and 1 of word w+1, whatever the valid bits of those words.

The block accepts one word per cycle with no back-pressure.

Coefficients
------------

Each slice s (0 to 15) has N + 2 coefficients of 16 bits, two's complement. The index on the coefficient bus and in the register map is:

.. list-table::
   :header-rows: 1

   * - index
     - name
     - format
     - identity value
     - adapted by LMS
     - legal range for LMS updates
   * - 0
     - offset ``o``
     - LSB/64
     - 0
     - yes
     - -4096 to 4095
   * - 1
     - gain ``g``
     - 1/16384
     - 16384
     - yes
     - 8192 to 24575
   * - 2
     - skew ``k``
     - 1/32768
     - 0
     - yes
     - -8192 to 8191
   * - 3
     - ``c2``
     - 1/32768
     - 0
     - yes
     - -8192 to 8191
   * - 4 to N+1
     - ``c3`` to ``cN``
     - 1/32768
     - 0
     - no (host only)
     -

The master copy holds every slice's coefficients. The tiles hold two banks each, and each word is corrected by the bank that its bank select names.

Register map
------------

The AXI4-Lite slave is on ``axi_clk``, with 32-bit data and 12-bit byte addresses. Addresses are word aligned (bits 1 and 0 are ignored). Byte strobes are honoured on every writable field; a strobe that is low leaves its byte unchanged. A response is OKAY unless stated. An address that is not listed reads zero and responds SLVERR, and a write to it has no effect and responds SLVERR. Bits of ``CTRL``, ``STEP`` and ``STATUS`` outside the listed fields read zero and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 12 52

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x54494331
     - block identifier
   * - 0x004
     - ``CONFIG``
     - RO
     - see fields
     - [3:0] ``POLY_ORDER``, [11:8] coefficients per slice (N + 2), [15:12] ``REVISION``: 1 from release 1.4, 0 in earlier releases
   * - 0x008
     - ``CTRL``
     - RW
     - 0x00000401
     - [0] ``FREEZE``: LMS updates stopped; [1] ``CAL_ON``: calibration region requested on; [11:8] ``EPOCH_LOG2``: E, an epoch is 2^E snapshots
   * - 0x00C
     - ``STEP``
     - RW
     - see plan
     - [5:0] ``STEP_OFFSET``, [13:8] ``STEP_GAIN``, [21:16] ``STEP_SKEW``, [29:24] ``STEP_C2``: step exponents, under "Calibration" in the plan
   * - 0x010
     - ``COMMAND``
     - WO
     - 0
     - [0] ``COMMIT``: writing 1 requests a refresh of the tiles from the master copy; reads zero
   * - 0x014
     - ``STATUS``
     - RO, W1C
     - 0x00000002
     - [0] ``CAL_READY``: region on and isolation released; [1] ``CAL_OFF``: region isolated, clock stopped and reset, rail may be switched off; [2] ``PGOOD``: synchronized ``cal_pgood``; [3] ``REFRESH_BUSY``: a refresh is requested, streaming or waiting; [4] ``LIMIT``: sticky, an LMS update was skipped at a range limit, cleared by writing 1; [5] ``PGOOD_LOST`` (from release 1.4): sticky, ``cal_pgood`` fell while the region was not in ``CAL_OFF`` (under "Power-down and power-up"), cleared by writing 1; [31:16] ``COMMIT_COUNT``: commits since ``rst_n``, wrapping
   * - 0x018
     - ``REGION_STATUS``
     - RO, region
     - 0
     - [15:0] ``EPOCH_COUNT``: epochs completed since the region's reset; [31:16] ``UPDATE_COUNT``: LMS updates applied since the region's reset (both wrap)
   * - 0x01C
     - ``SNAP_COUNT``
     - RO
     - 0
     - [15:0] snapshots taken, [31:16] candidate words skipped by the valid rule, since ``rst_n`` (both wrap)
   * - 0x100 + 32s + 4i
     - ``COEF[s][i]``
     - RW
     - identity
     - [15:0] coefficient i of slice s in the master copy, sign-extended to 32 bits on read; s 0 to 15, i 0 to 7

Register rules:

- ``COEF[s][i]`` with i of N + 2 or more reads zero and ignores writes, with OKAY, whatever ``FREEZE`` holds.
- A write to ``COEF`` while ``CTRL.FREEZE`` is 0 has no effect and responds SLVERR. With ``FREEZE`` at 1 the write waits until no LMS write burst and no refresh stream is in progress, then takes effect, and only then is ``s_axi_bvalid`` raised. The new value reaches the tiles only through a refresh.
- A read of ``REGION_STATUS`` while ``STATUS.CAL_READY`` is 0 responds SLVERR with zero data.
- A write to a read-only register or field (``ID``, ``CONFIG``, ``REGION_STATUS``, ``SNAP_COUNT`` and the bits of ``STATUS`` other than ``LIMIT`` and ``PGOOD_LOST``) has no effect and responds OKAY.
- ``CTRL`` and ``STEP`` are on ``axi_clk`` and keep their values through ``rst_n``. Every other register is on ``clk``, or is read from it, and takes its reset value from ``rst_n``.

AXI4-Lite behaviour
-------------------

The slave handles one transfer at a time. It raises ``s_axi_awready`` and ``s_axi_wready`` together, in the cycle in which both ``s_axi_awvalid`` and ``s_axi_wvalid`` are high, and ``s_axi_arready`` in the cycle in which ``s_axi_arvalid`` is high, while it is idle, ``s_axi_aresetn`` is high and its own register of ``rst_n`` (under "Resets") is high. When a write and a read are both presented to an idle slave in the same cycle, the write is taken first. The response waits for ``s_axi_bready`` or ``s_axi_rready`` as the protocol requires. A transfer to a register on ``clk`` crosses to ``clk`` and back, so its response comes a few cycles later than one on ``axi_clk``; the host must not rely on the number of cycles.

Requests that meet on one resource
----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - requests
     - outcome
   * - AXI write and LMS burst on the master copy
     - the AXI write is refused with SLVERR unless ``FREEZE`` is 1, and with ``FREEZE`` at 1 it waits for the LMS engine's current burst to end; setting ``FREEZE`` lets a burst in progress finish and starts no other
   * - AXI read of the master copy during an LMS burst or a refresh
     - the order is free: the read returns either the value before or after a concurrent write, never a mix
   * - AXI write to the master copy during a refresh
     - the write waits until the refresh has streamed its last word, so a refresh never carries a half-written set
   * - commit requests (``COMMAND.COMMIT`` or the end of an LMS update) during a refresh
     - one further refresh is queued; requests that arrive while one is already queued merge with it
   * - refresh against commit
     - a refresh writes only the inactive bank; its commit switches the bank of every tile for the same word, and the next refresh starts streaming only after every word corrected by the old bank has left the tiles
   * - snapshot drain against region reset
     - the estimator uses only snapshots whose first beat it saw after its reset; a partial snapshot is dropped and the epoch starts at the first whole snapshot
   * - AXI read of ``REGION_STATUS`` while isolated
     - SLVERR with zero data
   * - LMS range-limit event and a write of 1 to ``STATUS.LIMIT`` in the same cycle
     - ``LIMIT`` stays set
   * - fall of synchronized ``cal_pgood`` that sets ``STATUS.PGOOD_LOST`` and a write of 1 to ``PGOOD_LOST`` in the same cycle
     - ``PGOOD_LOST`` stays set, since a write of 1 clears only a loss that a read of ``STATUS`` accepted at the same edge would return
   * - host power-down request during an LMS burst
     - isolation is raised when the burst ends; the epoch in progress is discarded
   * - fall of synchronized ``cal_pgood`` during an LMS burst, also while a host power-down request waits for that burst
     - the burst stops where it is, because isolation is forced at once. The slices that it has written keep their new values and the others their old ones, no refresh follows, and ``PGOOD_LOST`` is set
   * - end of an epoch while the LMS engine is still busy with the previous update (possible only at E = 0, when a refresh holds off its write bursts)
     - the epoch is counted in ``EPOCH_COUNT`` and not used for an update

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - reset
     - minimum length
     - effect when asserted alone
   * - ``rst_n``
     - 8 cycles of ``clk``
     - The data path's valid pipeline clears, so ``jtx_valid`` is low and ``jtx_data`` zero from the first rising edge of ``clk`` at which ``rst_n`` is sampled low plus the pipeline depth at most, and ``jtx_valid`` stays low until words entered after the reset arrive. A word that still leaves with ``jtx_valid`` high in that time is corrected whole by one coefficient set, the one held before the reset or the identity. The master copy and both banks of every tile return to identity, with bank 0 active. The snapshot unit, the refresh logic and the ``STATUS`` and ``SNAP_COUNT`` counters clear. The power controller raises isolation, stops the region's clock and asserts the region's reset (``CAL_OFF``). The AXI slave takes ``rst_n`` through a register on ``s_axi_aclk``, so it sees the reset one edge of ``s_axi_aclk`` late. It may still raise a ready at the first edge that samples ``rst_n`` low, and the transfer whose handshake follows at the next edge completes with SLVERR (zero data for a read) without taking effect. Such a transfer is answered by the slave itself without crossing to ``clk``, so its response comes as soon as that of a transfer to ``CTRL`` or ``ID``. After that handshake the slave raises no ready before the second edge that samples ``rst_n`` high. An access already accepted and waiting on the ``clk`` side completes with SLVERR (zero data for a read) without taking effect if it is answered after the first rising edge of ``clk`` that samples ``rst_n`` low. One answered at that edge completes with OKAY, because the ``clk`` side also takes the reset through a register, and the reset then clears whatever it changed. ``CTRL`` and ``STEP`` keep their values, so with ``CAL_ON`` at 1 the region powers up again after the reset.
   * - ``s_axi_aresetn``
     - 4 cycles of ``axi_clk``
     - The AXI slave returns to idle, drops any response not yet taken, and raises no ready while the reset is low. ``CTRL`` and ``STEP`` return to their reset values, so ``FREEZE`` is set and ``CAL_ON`` cleared, and the power controller starts a power-down. A request that had crossed to ``clk`` is cancelled if it has not taken effect, and its reply is dropped. The data path and the master copy are not affected.
   * - both
     - the longer of the two
     - both effects above; the slave accepts nothing until both are high

Every output comes from a flip-flop, so a reset acts at the first rising edge of its clock at which it is sampled low. From the edge at which ``s_axi_aresetn`` is sampled low, the ready and valid outputs of the slave are low, and a transfer whose handshake completes at that same edge takes no effect and gets no response. An AXI transfer may be accepted in the cycle after ``s_axi_aresetn`` is sampled high. After ``rst_n`` it is accepted one edge of ``s_axi_aclk`` later, in the cycle after the second edge that samples ``rst_n`` high, because the slave sees the pin through its register. The transfer is then an ordinary one. The data path takes ``rst_n`` through one register in each tile row, because the pin arrives late in the cycle, so it leaves reset one edge later. An input word sampled at the first rising edge of ``clk`` at which ``rst_n`` is high is dropped (no corrected word and no ``jtx_valid`` for it), and the word sampled at the next edge is the first one corrected. The dropped word still enters the halo like any other word.

Power-down and power-up
-----------------------

The region holds the estimator, its two SRAMs and the LMS engine. Every net leaving it passes a clamp enabled by the isolation register AND NOT ``scan_en``.

Power-down, by the host:

1. Write ``CTRL`` with ``CAL_ON`` at 0 (and ``FREEZE`` at 1, if the coefficients are to stay as they are).
2. Wait until ``STATUS.CAL_OFF`` reads 1. It rises at most 200 cycles of ``clk`` after the write takes effect, once the LMS engine is between two write bursts.
3. Switch VDD_CAL off.

A ``CAL_ON`` written back to 1 before isolation rises cancels the power-down; after that the region goes to ``CAL_OFF`` and powers up again.

Power-up, by the host:

1. Switch VDD_CAL on.
2. Write ``CTRL`` with ``CAL_ON`` at 1. The request may be written before the rail is up: the controller waits for ``cal_pgood``.
3. Once synchronized ``cal_pgood`` is high, the controller runs the region's clock with its reset asserted for 16 cycles, releases the reset, waits 4 cycles and releases isolation. ``STATUS.CAL_READY`` then reads 1.
4. Clear ``FREEZE`` to start calibration. The LMS engine waits for the first complete epoch after the region's reset.

While synchronized ``cal_pgood`` is low, isolation and the region's reset are forced on, whatever ``CTRL`` holds, and ``CAL_READY`` reads 0. A fall of ``cal_pgood`` while the region is on takes it straight to ``CAL_OFF``. ``cal_pgood`` passes a two-stage synchronizer, so the controller sees it two or three cycles late.

From release 1.4 such a loss is recorded in ``STATUS.PGOOD_LOST``. The bit is set when synchronized ``cal_pgood`` falls while the controller is in any state other than ``CAL_OFF``, that is with the region on or in its power-up sequence, because the controller then forces the region off and the epoch in progress is lost. A power-down that the host requested does not set it, and neither does a fall of ``cal_pgood`` while the region is already off. The bit stays set until the host writes 1 to it or ``rst_n`` is asserted. The region's own reset leaves it unchanged.

Snapshots and coefficient refresh
---------------------------------

The snapshot unit captures a word of the corrected stream at ``jtx_data`` at pseudo-random intervals of 448 to 959 cycles, as the plan specifies under "Calibration", and drains it to the region. It runs whatever the region's state, and ``SNAP_COUNT`` counts its captures and skips.

A refresh streams every coefficient of the master copy into the inactive bank of all tiles, one word a cycle, then commits. It is requested by ``COMMAND.COMMIT`` and by the end of each LMS update, and ``STATUS.REFRESH_BUSY`` is 1 from the request until the tiles may take another refresh. ``COMMIT_COUNT`` counts commits. An epoch ends at most 300 cycles of ``clk`` after the word of its last snapshot leaves at ``jtx_data``, and its update ends, with ``UPDATE_COUNT`` advanced and its refresh requested, at most 400 cycles later when its write bursts are granted at once and at most 800 when each waits behind a refresh. An update requests a refresh only when it wrote a coefficient and was not cut by ``FREEZE`` or a power-down. After a commit, every position of the output switches to the new coefficients at the same word.

Scan
----

.. list-table::
   :header-rows: 1

   * - chain
     - domain
   * - ``scan_in[2k+j]`` to ``scan_out[2k+j]``, k 0 to 7, j 0 to 1
     - chain j of ``u_tile``\ k, ``clk``, VDD
   * - 16 and 17
     - top level ``clk`` logic, VDD
   * - 18
     - ``axi_clk`` logic, VDD
   * - 19
     - calibration region, ``clk`` through the region's clock gate, VDD_CAL

Scan flip-flops on ASAP7 have an inverting output, so a chain may invert: the number of inversions of each chain is listed in the integration notes. Scan test runs with VDD_CAL on; with ``scan_en`` high the clamps are open so the region's chain reaches ``scan_out[19]``. Shift runs at 100 MHz on ``clk`` and ``s_axi_aclk``.
