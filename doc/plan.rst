gpm_refine implementation plan
==============================

gpm_refine is the offset refinement engine for geometric partitioning (GPM) in our encoder.
It is hardened as one ASAP7 macro of about 50,000 placed cells and six SRAM macros, clocked at 1.125 GHz, and the accelerator arrays it eight times per encoder core in north-south columns.
A second speed grade at 1.25 GHz (clk_core at 800 ps) is built from the same RTL for the faster product, with the same ports, pins, outline, power grid and function. Each grade has its own constraints, settings and sign-off configuration.
For each luma CU of 8x8 to 16x16 samples it takes a descriptor, the source block and 13 predictions per side from the job stream, scores the 16 shortlisted splits, refines the best eight with blended SATD, and sends one 64-bit record up the column's result chain.

The block is one flat hardened level, named ``gpm_refine`` in the RTL, in signoff/ and in the limits.
What is seen at the ports and registers is specified in :doc:`interface`, and what the top must provide in :doc:`integration`.

Data flow
---------

We process one CU at a time in four phases.
Only the descriptor and the source are double-buffered, so the predictions of the next CU wait until the current CU has finished its refinement phase.

.. list-table::
   :header-rows: 1

   * - Phase
     - Units
     - Cycles at 16x16
     - Work
   * - intake
     - intake, mask generator
     - 866 beats
     - descriptor (2 beats), source (32), 2 x 13 x 32 prediction beats into the prediction SRAMs, 64 weight words written in parallel
   * - evaluation
     - evaluator front end, four lanes
     - 4 x 208 plus fill
     - each pass reads 13 offsets x 16 tiles, one tile of both sides a cycle, and lane l scores split 4p + l
   * - ranking
     - split ranking
     - about 8
     - the 16 splits are ranked by their best side A plus best side B distortion, and the best eight go on
   * - refinement
     - blend-and-SATD, cost and decision
     - 8 x 4 x 16 plus fill
     - four offset pairings of each of the eight splits are blended, scored by SATD and costed

A 16x16 CU alone takes about 2,260 cycles.
Back to back, the next descriptor and source arrive during the current CU, and the interval is about 2,220 cycles.
The specification allows 2,400.
The sequencer owns every SRAM port and issues reads as a stream with a valid bit, so a read that cannot be issued becomes a bubble in the pipeline and never a global stall.

The evaluation has 208 x ceil(16 / M) cycles for M lanes.
We use M = 4 (``NUM_EVAL``), because one weight word holds exactly four splits, so one weight read serves a whole pass.
M = 3 needs 1,248 evaluation cycles and misses the cycle limit, and M = 5 needs two weight words in one cycle.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Role
     - Planned cells
   * - intake
     - gpm_intake
     - job-stream handshake, CU framing on job_last with the descriptor checked before any write, SRAM write assembly, descriptor and register snapshot double buffer
     - 3,000
   * - mask generator
     - gpm_mask_gen
     - GPM weights (0 to 8) for 4 splits x 16 samples a cycle
     - 5,000
   * - evaluator front end
     - gpm_eval_front
     - rounds both predictions to 10 bits, absolute difference with the source, 32 values a cycle
     - 3,300
   * - evaluator lane (x 4)
     - gpm_evaluator
     - weighted SAD of its split for side A (w) and side B (8 - w), accumulation over the tiles, best two offsets per side
     - 4,100 each
   * - split ranking
     - gpm_split_rank
     - the eight best splits, ties to the lower shortlist position
     - 2,000
   * - blend-and-SATD
     - gpm_blend_satd
     - weighted blend to 10 bits, difference with the source, 4x4 Hadamard, (sum + 1) >> 1, sum over the tiles
     - 10,000
   * - cost and decision
     - gpm_decision
     - D + ((lambda x R + 128) >> 8), running minimum in the tie order below
     - 1,500
   * - sequencer
     - gpm_sequencer
     - phases, SRAM addresses and read valid bits, clock gate enables
     - 2,000
   * - registers
     - gpm_regs
     - AXI4-Lite slave on clk_cfg, and the register file with a staging and an active set
     - 2,500
   * - result chain
     - gpm_chain
     - south input registers, receive FIFO, priority, north output registers, credits
     - 2,000
   * - record counters (release 1.1)
     - gpm_record_count
     - RECORDS and ERRORS on clk_core, from the local-record flag that the chain keeps with its north output register
     - 400
   * - wrappers
     - gpm_sram_256x128, gpm_sram_64x256, gpm_clock_gate
     - SRAM macros and clock gate cells
     -

The units add up to about 48,000 cells.
SRAM read registers, hold buffers on the SRAM inputs, bus repeaters and the clock and scan_en trees bring the estimate to about 57,000 placed cells.
The first synthesis sets the figure, recorded by unit in runs/, and the planned size is corrected from it rather than padded or cut.

Job format
----------

A CU of W x H samples (W and H are 8 or 16) has T = W x H / 16 tiles of 4x4 samples.
Tiles are numbered in raster order, tile j covering columns 4 (j mod W/4) to 4 (j mod W/4) + 3 and rows 4 (j div W/4) to 4 (j div W/4) + 3.
Sample i of a tile (0 to 15) is at row i div 4 and column i mod 4 of the tile.

Every picture (the source and each prediction) is sent as 2T beats in tile order.
Beat 2j carries rows 0 and 1 of tile j and beat 2j + 1 carries rows 2 and 3, so sample i of the tile goes in beat 2j + (i div 8), bits 16 (i mod 8) + 15 to 16 (i mod 8).
A CU is sent as:

.. list-table::
   :header-rows: 1

   * - Beats
     - Contents
   * - 0, 1
     - descriptor
   * - 2 to 2T + 1
     - source, 10-bit samples in the low bits of 16-bit fields (bits 15 to 10 are ignored)
   * - next 13 x 2T
     - side A predictions for offsets k = 0 to 12, one picture each
   * - next 13 x 2T
     - side B predictions for offsets k = 0 to 12
   * - last
     - job_last is set on the last beat and on no other

A CU therefore has 2 + 54T beats: 218 at 8x8, 434 at 8x16 and 16x8, and 866 at 16x16.
Predictions are signed 16-bit two's-complement values.
The motion-compensation engine sends them at 14-bit intermediate precision, but every rule below is defined for the whole 16-bit range.
Offset 0 is the unrefined motion vector, and offsets 1 to 12 are the four directions at three distances in the order that the motion-compensation engine fixes; the block only uses their indices.

.. list-table:: Descriptor
   :header-rows: 1

   * - Beat
     - Bits
     - Field
   * - 0
     - 15:0
     - tag, returned in the record
   * - 0
     - 18:16
     - log2 of the width W (3 or 4 are legal)
   * - 0
     - 22:20
     - log2 of the height H (3 or 4 are legal)
   * - 0
     - 31:23, 19
     - ignored
   * - 0
     - 32 + 6s + 5 : 32 + 6s
     - partition index (0 to 63) of shortlist position s, for s = 0 to 15
   * - 1
     - 2:0
     - merge index of side A
   * - 1
     - 6:4
     - merge index of side B
   * - 1
     - 127:7, 3
     - ignored

Any other width or height code makes the CU illegal.

Arithmetic
----------

Every right shift below is arithmetic (it rounds toward minus infinity), and Clip3(a, b, x) limits x to the range a to b.

Weights
~~~~~~~

The weight of a sample follows the weighted sample prediction process for geometric partitioning in ITU-T H.266, clause 8.5.7.2, for luma at 10 bits.
Partition index n selects angleIdx and distanceIdx from this table (index: angleIdx/distanceIdx):

.. code-block:: text

   0:0/1   1:0/3   2:2/0   3:2/1   4:2/2   5:2/3   6:3/0   7:3/1
   8:3/2   9:3/3  10:4/0  11:4/1  12:4/2  13:4/3  14:5/0  15:5/1
  16:5/2  17:5/3  18:8/1  19:8/3  20:11/0 21:11/1 22:11/2 23:11/3
  24:12/0 25:12/1 26:12/2 27:12/3 28:13/0 29:13/1 30:13/2 31:13/3
  32:14/0 33:14/1 34:14/2 35:14/3 36:16/1 37:16/3 38:18/1 39:18/2
  40:18/3 41:19/1 42:19/2 43:19/3 44:20/1 45:20/2 46:20/3 47:21/1
  48:21/2 49:21/3 50:24/1 51:24/3 52:27/1 53:27/2 54:27/3 55:28/1
  56:28/2 57:28/3 58:29/1 59:29/2 60:29/3 61:30/1 62:30/2 63:30/3

disLut, for index 0 to 31:

.. code-block:: text

   8  8  8  8  4  4  2  1  0 -1 -2 -4 -4 -8 -8 -8
  -8 -8 -8 -8 -4 -4 -2 -1  0  1  2  4  4  8  8  8

For a sample at column x and row y of the CU:

.. code-block:: text

   hwRatio       = H / W                      (integer division: 0, 1 or 2)
   dispX         = angleIdx
   dispY         = (angleIdx + 8) mod 32
   partFlip      = (13 <= angleIdx <= 27) ? 0 : 1
   shiftHor      = (angleIdx mod 16 == 8 || (angleIdx mod 16 != 0 && hwRatio >= 1)) ? 0 : 1
   if shiftHor == 0:
       offsetX = -W >> 1
       offsetY = (-H >> 1) + (angleIdx < 16 ? (distanceIdx * H) >> 3 : -((distanceIdx * H) >> 3))
   else:
       offsetX = (-W >> 1) + (angleIdx < 16 ? (distanceIdx * W) >> 3 : -((distanceIdx * W) >> 3))
       offsetY = -H >> 1
   weightIdx     = (((x + offsetX) << 1) + 1) * disLut[dispX] + (((y + offsetY) << 1) + 1) * disLut[dispY]
   weightIdxL    = partFlip ? 32 + weightIdx : 32 - weightIdx
   w             = Clip3(0, 8, (weightIdxL + 4) >> 3)

Side A takes weight w and side B takes 8 - w.

Evaluation
~~~~~~~~~~

A prediction p is rounded to 10 bits as p10 = Clip3(0, 1023, (p + 8) >> 4).
For shortlist position s and offset k the two distortions are

.. code-block:: text

   SAD_A(s, k) = sum over the CU of  w      x |src - p10A(k)|
   SAD_B(s, k) = sum over the CU of (8 - w) x |src - p10B(k)|

Each fits 21 bits (at most 8 x 1023 x 256).
For each side, kA1 is the offset with the lowest SAD_A and kA2 the offset other than kA1 with the lowest SAD_A, ties going to the lower offset.
kB1 and kB2 are found alike from SAD_B.

Ranking
~~~~~~~

The score of position s is SAD_A(s, kA1) + SAD_B(s, kB1), 22 bits.
The eight positions with the lowest scores go on to refinement, ties going to the lower position.

Refinement
~~~~~~~~~~

Each selected position is refined with the four pairings (kA1, kB1), (kA1, kB2), (kA2, kB1) and (kA2, kB2).
For a pairing (ka, kb) the blended sample and its difference are

.. code-block:: text

   pb   = Clip3(0, 1023, (pA(ka) x w + pB(kb) x (8 - w) + 64) >> 7)
   diff = src - pb                                   (11 bits, signed)

For each tile the 4x4 Hadamard transform of the differences is taken with the unnormalized +1/-1 matrix

.. code-block:: text

   1  1  1  1
   1 -1  1 -1
   1  1 -1 -1
   1 -1 -1  1

on the rows and on the columns (the order does not change the result), and SATD(tile) = (sum of the 16 absolute coefficients + 1) >> 1.
The distortion D of the pairing is the sum of SATD over the CU's tiles, which fits 20 bits; the datapath carries 22.

Cost and decision
~~~~~~~~~~~~~~~~~

.. code-block:: text

   R    = SPLIT_BITS[s] + OFFSET_BITS[ka] + OFFSET_BITS[kb]          (10 bits)
   cost = D + ((LAMBDA x R + 128) >> 8)                             (23 bits)

LAMBDA, SPLIT_BITS and OFFSET_BITS are the values of the active register set, copied into the CU's descriptor slot when its second descriptor beat was accepted.
The host writes a staging set and makes it active with one write to COMMIT, so a CU never uses a half-written set (:doc:`interface`).
The result is the pairing with the lowest cost.
Ties go to the lowest position s, then the lowest ka, then the lowest kb, where ka and kb compare as offset indices.
Results are bit-exact with the reference model in model/.

Result record
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Result record
     - Error record
   * - 63:48
     - tag
     - tag (beat 0 of the CU, as received)
   * - 47
     - 0
     - 1
   * - 46:44
     - merge index of side A
     - 0
   * - 43:41
     - merge index of side B
     - 0
   * - 40:37
     - shortlist position s
     - 0
   * - 36:31
     - partition index of s
     - 0
   * - 30:27
     - ka
     - 0
   * - 26:23
     - kb
     - 0
   * - 22:0
     - cost
     - cause: 1 illegal size, 2 early job_last, 3 late job_last

Framing
~~~~~~~

The intake frames each CU on job_last and checks the descriptor's size codes before it writes anything.

- An illegal size makes the intake discard every beat through the next job_last. Nothing is written.
- A job_last on a beat before the CU's last (the descriptor beats included) is an early job_last. The CU ends on that beat.
- A CU whose expected last beat lacks job_last has a late job_last. The intake discards the beats that follow, through the next job_last.

A CU with one of these faults never reaches evaluation.
It writes nothing into a buffer that a CU in progress is using, sets the sticky FRAME_ERR bit of STATUS, and produces an error record.
Where two faults meet, the first one seen in beat order is the cause, and on one beat an illegal size comes before an early job_last.
Records, results and errors alike, leave in the order in which their CUs began.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Words x bits
     - Contents and address
   * - u_pred_a0, u_pred_a1
     - fakeram_256x128
     - 256 x 128
     - side A prediction k, tile j at k x 16 + j; a0 holds rows 0 and 1 of the tile (the even beat), a1 rows 2 and 3 (the odd beat)
   * - u_pred_b0, u_pred_b1
     - fakeram_256x128
     - 256 x 128
     - side B, the same layout
   * - u_weight
     - fakeram7_64x256
     - 64 x 256
     - weights of positions 4g to 4g + 3 for tile j at g x 16 + j; position 4g + l in bits 64l + 63 to 64l, sample i in 4 bits at 64l + 4i
   * - u_source
     - fakeram7_64x256
     - 64 x 256
     - source tile j of buffer b at b x 16 + j, sample i in bits 16i + 15 to 16i

All macros are single-ported, with 218 ps clock-to-output, 50 ps setup and 50 ps hold in a typical-only timing view, so they are derated by 10%.
Every read is registered beside the macro.
The source macro is written for the next CU while the current one reads it, and each write takes one read slot.
fakeram7_64x256 ships no behavioural model and the model shipped with fakeram_256x128 ORs writes into the old word, so we keep our own models of both in models/.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Name
     - Kind
     - func
     - shift
   * - clk_core
     - clock port
     - 888.9 ps (1.25 GHz grade: 800 ps)
     - 5 ns
   * - clk_cfg
     - clock port, clk_core's source divided by two at the top, rising edges within 50 ps of clk_core's at the pins
     - 1,777.8 ps (1.25 GHz grade: 1,600 ps)
     - 5 ns
   * - rst_core_n
     - synchronous active-low reset of the clk_core domain
     -
     -
   * - rst_cfg_n
     - synchronous active-low reset of the clk_cfg domain
     -
     -

The two clocks are related, so paths between them are timed single-cycle and carry no synchronizer.
The top must deliver the rising edge of clk_cfg within 50 ps of that of clk_core at every corner and in both modes.
Paths between the two clocks carry 50 ps more uncertainty for setup and hold, so that hold repair pads them against that window.
Uncertainty is otherwise 27 ps for setup and 8 ps for hold on both clocks in both modes.
In ``shift`` both clocks run at 200 MHz and scan_en is free, so shift and capture are both timed at 5 ns; in ``func`` scan_en is held at 0.
The external delays are the same in picoseconds at both grades, because the neighbours, the west edge and the fabric are as far away.

Resets
~~~~~~

Each reset passes through three registers of its own domain, the first at the pin, so the logic sees it four edges after the pin.
An asserted reset opens every clock gate of the lanes and the blend unit, so that gated flops see clock edges during reset. The SRAM clock gates follow the macros' enables, which reset to 0, so they stay shut in reset; nothing behind them is reset, and read_data is undefined until a macro's first read.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it does alone
   * - rst_core_n
     - 16 clk_core cycles
     - drops the CU in flight and any CU already accepted, with no record; empties the chain FIFO and drops the records in it; clears the credit counter; takes job_ready, chain_n_valid and chain_s_credit low and holds them low through the reset, at the edges that :doc:`interface` gives (Job stream and Credits). The register file, both sets included, STATUS and the record counters keep their values.
   * - rst_cfg_n
     - 8 clk_cfg cycles
     - returns the registers to their defaults, the staging and the active set alike, clears the record counters on clk_core, and the AXI channels to idle, dropping a write or read in progress without a response; takes the AXI ready and valid outputs low and holds them low through the reset, at the edges that :doc:`interface` gives (AXI4-Lite behaviour). The core goes on, and keeps the register copies of the CUs that it holds.

The minimum lengths cover the pin register, the pipeline, the clock gates' latch and the double buffer's handshakes with margin.
When both are asserted, each domain does what it does alone.
What the block does after rst_core_n rises (when job_ready rises again, which beat is taken as a descriptor, and when the south neighbor's credits are granted) is given in :doc:`interface` (Job stream and Credits).

Scan
----

Scan is full, with every flop in a chain.
There are eight chains, one on clk_cfg and seven balanced chains on clk_core, and no chain mixes clocks.
ASAP7's scan flops (SDFH) have only an inverted output, so chains invert, and no scan flop has an asynchronous reset, so every reset in the RTL is synchronous.
The scan ports stand in the RTL with scan_out tied low, and are inserted by the flow.
Clock gates (ICG, test enable on scan_en) sit on each evaluator lane and on the blend-and-SATD unit, and the sequencer drives their enables from registers.
From release 1.2 each SRAM macro's clock also runs through a gate whose enable is the macro's chip enable (ce_in).
In shift mode every gate is open, and the macros are not in a chain.

Clock gating
~~~~~~~~~~~~

The SRAM views charge 1.345 pJ on every edge of a macro's clock pin, whether or not ce_in is high, so an ungated macro clock costs about 3 mW at 1.125 GHz.
A macro changes neither its array nor rd_out at an edge with ce_in low, so its clock needs to run only in the cycles that access it.
The read register after each macro keeps the ungated clock and samples rd_out every cycle, as before.
The share of cycles is from ``make gate-activity`` on the workload run of the bench at commit 2f7f8cc (13,630 clk_core cycles).

.. list-table::
   :header-rows: 1

   * - Gate
     - Enable
     - Clocks
     - Share of workload cycles enabled
   * - g_lane[0..3].u_clock_gate
     - lane_clock_enable (sequencer)
     - 419 flops each
     - 39.07%
   * - u_blend_clock_gate
     - blend_clock_enable (sequencer)
     - 1,053 flops
     - 23.43%
   * - u_pred_a0, u_pred_a1, u_pred_b0, u_pred_b1 .u_macro_clock_gate
     - the macro's enable
     - one fakeram_256x128 each
     - 68.32%
   * - u_source.u_macro_clock_gate
     - source_enable
     - one fakeram7_64x256
     - 59.87%
   * - u_weight.u_macro_clock_gate
     - weight_enable
     - one fakeram7_64x256
     - 61.98%

Gating register groups as well (the intake, split ranking, chain FIFO, register file, read registers and u_eval_front, 38 gates in all) was laid out in run r16. Every arrangement of the tree then put a gate in series with the trunk and held the ungated registers back about 45 ps, over the 350 ps insertion limit, so those groups stay ungated.

Floorplan
---------

The outline is a rectangle 1.6 wide to 1 tall, sized for 52% starting utilization (cells and macros over the core).
The trial synthesis sets the final figure, which is derived in runs/ and frozen at RTL freeze.

- West edge: u_pred_a0 (MY, pins east) flush with the core's south-west corner, a 20 um pin channel, then u_pred_a1 (R0, pins west) facing it. The read registers and hold buffers of the pair sit in the channel. u_source (MY) is at the north-west corner. The corridor between them holds the clock entry and the start of the intake.
- East edge: u_pred_b0 and u_pred_b1 mirror the side A pair. u_weight (R0) is at the north-east corner, with the register file in the corridor below it.
- Centre: the logic between the macro columns is placed by the timing-driven placer, with regions only for the SRAM read registers and the chain registers. In the signed-off layout (runs/units_r10.png) the four lanes interleave with the evaluator front end in the middle and the east of the centre, blend-and-SATD takes the west and the south, and ranking, decision, sequencer and the chain FIFO lie in the north band. The mask generator sits next to u_weight, the register file in the east corridor below it, and the intake along the west corridor and next to u_source.
- The chain runs from south to north on the vertical centre line. Its input registers sit in a strip at the south pins and its output registers in a strip at the north pins (each about 17.7 x 4 um, a third filled), with the FIFO and the arbiter between them. Every chain port has its own buffer beside the pin, a BUFx2 at an input and a BUFx4 at an output, which repair leaves as it is.
- The fakeram obstructions cover M1 to M4 only, so the wide buses cross the macros on M5 and M6. West and east pins are spread along the whole edge on M6, above the macros, with M4 as a second layer in the corridors. North and south pins are on M5, each chain output at the x of its input twin.

The widest buses run east-west on M4 and M6: side A from the west, side B from the east, source and weights from the north corners.
The vertical layers carry the chain and the lanes' short links, because the top takes every third M7 track.

Sizes and margins
-----------------

- Outline. The first synthesis gave 15,560 um2 of cells and macros (run r01). At 52% that asks for a core of about 29,900 um2. The ratio is the die's, because the top places the die, and the die's width must be a whole number of 1.728 um, the smallest step that is both a whole number of sites (0.054 um) and of M7 track groups (0.192 um). The outline was frozen at 512 rows (138.240 um of core, with 2.16 um margins a die 142.560 um tall), so the die is 142.560 x 1.6 = 228.096 um wide (132 steps), which leaves a core of 223.776 um (4,144 sites). The die is 32,517 um2, and the first synthesis fills 50.3% of the core. From utilization alone the flow would pick 504 rows, but the frozen 512 rows stay.
- Corridors. The west and east stacks are 84 + 46.8 = 130.8 um, which leaves a corridor of 7.4 um between each prediction pair and the corner macro above it.
- West and east pins. An edge of 142.56 um holds about 2,200 M6 tracks, so 151 west pins and 107 east pins fit at a spacing of several tracks even with the supply straps taken out.
- Chain pins. The 66 chain pins of each of the north and south edges are on M5 at three tracks (0.144 um) apart, a strip of about 9.5 um around the vertical centre line.
- Reserved M7 tracks. Every third M7 track (pitch 0.064 um) from the die's west edge belongs to the top, so the block's M7 supply straps (0.032 um wide, every 5.76 um) sit on the other two tracks of a group. The die's width is a whole number of groups, so an instance placed on the top's grid keeps them whichever side its neighbor abuts.
- Clock. The trunk runs about 122 um from the root at the west pin to the centre of the sinks. Driven by the root alone it would reach 130 ps of slew at SS, so it has a BUFx24 repeater at least every 45 um (two). With LVT buffers the insertion after routing is about 290 ps at SS without derates, against 350, so SLVT clock buffers are not needed.
- Port budgets. Chain ports have 311 ps outside the block, so each side keeps about 888.9 - 311 - 27 = 550 ps for its own launch or capture, including the spread of the clock tree at the chain registers.
- Hold. Repair after the tree and on global routes keeps 5 ps at SS and FF. Run r15 compared FF hold on the global-route estimate with extraction at every endpoint under 60 ps: the estimate read 3.3 ps high at the 95th percentile, and at most 15.7 ps on an input port path. A last repair on the extracted routes (the eco stage) keeps 3 ps, because sign-off read FF hold 1.8 ps under the flow's extraction, and two abutted instances timed flat read the same hold as one alone (releases 1.0 and 1.1). Hold repair uses HB3xp67 and HB4xp67, which give more delay for their area than HB1xp67 and HB2xp67.

Chain port cells
~~~~~~~~~~~~~~~~

Every chain port runs through cells of set masters that detailed placement names, places beside the pin and fixes, and that repair may not change (dont_touch on the cells and the nets between them).
The registers are kept from the clock tree stage on, because a dont_touch register stops the tree builder.

.. list-table::
   :header-rows: 1

   * - Port
     - Cells from the pin
     - Names
   * - chain_s_valid, chain_s_data, chain_n_credit
     - BUFx2, two HB4xp67, the gate that synthesis put in front of a valid or credit register, SDFHx1
     - <port>_buffer, <port>_delay_1, <port>_delay_2
   * - chain_n_valid, chain_n_data, chain_s_credit
     - BUFx4, INVxp67, SDFHx1 (QN), and a BUFx2 tap on QN
     - <port>_buffer, <port>_inverter, <port>_tap

Bus indices become part of the name (chain_s_data[13] gives chain_s_data_13_buffer).
Each port's cells and its register lie side by side in one run, so every port of a kind sees the same wires.
The inverter drives the port buffer alone.
It is the INVxp67 of release 1.1, whose views the top was built against.
The register's QN net is kept as well and joins only the register, the inverter and the tap, which sits beside the register.
Every other load of QN (the scan input of the next flop and the logic that synthesis hung on the register) moves to the tap's output net, <port>_tapped.
Scan ordering in the clock tree stage links a chain output register's successor to that net, so a long scan wire no longer loads the port's arc.
With the tap, each clock-to-output arc of the 64 data bits varies by less than 7 ps at SS over the bus, against about 40 ps when the scan wire hung on QN.

The delay cells are set for FF hold.
At FF the chain registers clock 35 ps after the reference pin of the input budget, with derates (197.1 against 162.4 ps), and with 8 ps of uncertainty and a hold time of -6 ps a path from the pin needs 37 ps.
The pin and the BUFx2 give 13 ps.
One HB4xp67 gives 34 to 36 ps and would leave about 10 ps. A fixed path gets no later repair, so we take two, which leave 44 ps on the worst chain input.
At SS the two take about 220 ps, and the worst chain input keeps 236 ps of setup at 888.9 ps and 132 ps at 800 ps (the 1.25 GHz grade, on placement estimates after global routing).
The final stage checks every listed cell's name, master, place and nets against the list that detailed placement writes (scripts/chain_cells.py).

Power and clock
---------------

- The supply grid has M1 rails, M5 and M6 straps over the whole core and the macros, and narrow M7 straps that are the block's supply pins. M8 and M9 belong to the top, and the block has no metal above M7. Every third M7 track, counted from the block's west edge, carries no block metal.
- Static IR drop must stay within 2% per rail, with 1.4 mW per 256x128 SRAM, 2.8 mW per 256x256 (the wide derivative's, in place of two 256x128) and 1.1 mW per 64x256. Feed points are where the top's M8 straps cross the block's M7 pins, at the pitch that :doc:`integration` states.
- clk_core enters in the west corridor. A root buffer drives a trunk with repeaters (double spacing on M5 and M6) to the centre of the sinks, then a balanced tree reaches the registers, with the clock gates fed from the trunk's end. The six SRAM clock gates hang on the register tree one level above the leaf of the nearest ungated register, not on a separate macro tree, with a driver beside each macro's clock pin. The two chain strips get branches of their own from the trunk's end. Insertion is at most 350 ps and skew at most 80 ps at SS.
- The south chain registers are clocked no later than the north ones and at most 25 ps earlier, because a later south register eats the hold margin of the abutted path. clk_cfg is balanced to clk_core's insertion.

Square derivative
-----------------

gpm_refine_square is the same block for encoder cores whose motion-compensation engines leave columns only 181 um wide.
Its function is release 1.4's ECO function (STATUS.BUSY, ID 0x47504D03), synthesized from the patched copy of the sources that the ECO already uses, so rtl/ and the layouts of both grades stay as they are.
It runs at 1.125 GHz with the clocks, modes, port budgets, macros, supply and routing layers of the 1.125 GHz grade, and has its own 1:1 outline of at most 181 x 181 um and 32,518 um2.
We lay it out anew with the same scripts, and flow/grade_square.mk holds the settings that differ.
Inside the flow and sign-off its top cell stays gpm_refine, the patched RTL's, and the hand-off package names it gpm_refine_square in every view, so that a top holding both column widths never reads two cells of one name.
It forms columns of its own at a pitch of 179.280 um and never shares one with either grade of the 1.6:1 part (integration notes, square derivative).

.. list-table:: Settings of the derivative against the 1.125 GHz grade
   :header-rows: 1

   * - Setting
     - 1.125 GHz grade
     - Derivative
     - Reason
   * - DIE_ASPECT_RATIO
     - 1.6
     - 1.0
     - the column is 181 um wide
   * - CORE_ROWS, CORE_SITES
     - 512, 4144
     - 648, 3248
     - the outline below, frozen with the patched RTL
   * - FEED_POINTS
     - signoff/gpm_refine.power.toml
     - signoff/gpm_refine_square.power.toml
     - its own M7 straps
   * - IR_OFFSETS
     - 2.56 to 17.92 um in steps of 2.56
     - 19.28 to 14.96 um in steps of 0.72
     - its own die height
   * - PIN_SIDE_BAND, PIN_CORRIDOR_EXTRA
     - edge, none
     - corridor, s_axi_araddr* and s_axi_awaddr*
     - pins below
   * - constraints
     - gpm_refine_func.sdc
     - gpm_refine_square_func.sdc, which reads the 1.125 GHz file unchanged
     - a file of its own configuration's name

Everything else (halos, pin channel, strips, pin layers, grid, tree, repair margins, spare clusters and the buffer report's ceilings) is the 1.125 GHz grade's.

Outline
~~~~~~~

- Synthesis of the patched copy gives 7,009 um2 of cells and 8,730 um2 of macros (15,739 um2). At 52% starting utilization that asks for a core of 30,268 um2, 174.0 um on a side.
- Rows come in groups of 8 (2.16 um, 45 M4 pitches), so the core is 648 rows (174.960 um) and the die 179.280 um tall with the 2.16 um margins. The next group, 656 rows, would make a die 181.44 um tall, over the 181 um limit.
- The floorplan measures the cells by their LEF area, about 1% above synthesis (15,897 against 15,706 um2 for the base of release 1.4), and with that figure its own rule would pick 656 rows. The 181 um limit therefore sets the outline at 648 rows, and the starting utilization is about 51.9% on the floorplan's measure.
- The die's width is the width nearest to the height on the 1.728 um step (whole sites and whole groups of three M7 tracks): 104 steps, 179.712 um, so a core of 175.392 um (3,248 sites). Width and height differ by 0.432 um, a quarter of the width step.
- The die is 32,219 um2, 99.1% of the 1.6:1 part's, and synthesis fills 51.3% of the core.
- The die's width is 936 groups of three M7 tracks, so the top's reserved tracks (0.016 + 0.192 n um from the west edge) stay free wherever an instance is placed on the top's grid.

Macros
~~~~~~

The data flow is the main part's: side A's tiles come from the west pair, side B's from the east pair, the source tile from the north-west corner and the weights from the north-east corner, and all of them meet in the lanes and the evaluator front end in the centre.
The 1:1 outline keeps that arrangement and gains height rather than width, so the same placement script places the macros at the same edges and corners.

.. list-table:: Macro places (um, from the die's south-west corner, before the M4 pin snap)
   :header-rows: 1

   * - Macro
     - Orientation
     - 1.125 GHz grade
     - Derivative
   * - u_pred_a0, u_pred_a1
     - MY, R0
     - x 2.16 and 38.88, y 2.16 to 86.16
     - the same
   * - u_pred_b1, u_pred_b0
     - MY, R0
     - x 172.50 and 209.22
     - x 124.11 and 160.83
   * - u_source
     - MY
     - x 2.16, y 93.60 to 140.40
     - x 2.16, y 130.32 to 177.12
   * - u_weight
     - R0
     - x 192.69, y 93.60 to 140.40
     - x 144.30, y 130.32 to 177.12

- Each side's stack is 84 + 46.8 = 130.8 um in a core 174.96 um tall, so the corridor between the prediction pair and the corner macro is 44.2 um (7.4 um in the main part), about 39.8 um inside the halos. The west corridor holds the clock entry and the intake, and the east corridor the register file.
- Each pair with its 20 um pin channel is 53.44 um wide. The centre between the pairs' halos is 64.2 um wide (112.6 um in the main part) and 175 um tall, and holds the lanes, the evaluator front end, blend-and-SATD, ranking, decision, the sequencer and the chain.
- The read-register strips stay in the pin channels and along the corner macros' pin edges, as in the main part.
- The chain strips sit on the die's vertical centre line (x = 89.856 um) at the south and north core edges, at the same x, so that the south strip of one instance meets the north strip of the instance below it.
- clk_core enters on M4 in the west corridor, near its foot (about y = 91 um, the first of seven corridor pins).

Buses over the macros
~~~~~~~~~~~~~~~~~~~~~

The fakeram obstructions cover M1 to M4, so buses cross a macro on M5 and M6, and the horizontal crossing of a prediction macro is on M6 alone.
Side A's registered tile data (256 bits) leaves the pin channel eastward over u_pred_a1 on M6, on about 1,200 of the M6 tracks over the macro's 84 um that the straps leave free (21%). About 68 of the 144 west M6 pins lie over the pair, and their wires cross u_pred_a0 to the channel and then turn north to the intake. Side B is the same.
The source and weight read strips face the centre, so their 256-bit buses leave westward and eastward from the corner macros' pin edges into the north band without crossing a macro.
M7 runs north-south and only two of every three tracks are the block's, so the vertical links (the chain, the lanes' short links) use M5 and the block's M7 tracks, as in the main part.

In the 1.125 GHz grade's layout of release 1.4.1 (run r37) the 389 nets driven from side A's read strips were routed with 19,217 um of wire (49.4 um per net) and side B's 385 nets with 18,177 um. ``make read-bus-wire``, which follows each read register's bus through repair's buffers and counts no other cell of the strips, reads 26,849 um and 25,425 um on the same layout (wide derivative, buses).
In the derivative the pin channels lie 61 um from the die's centre line instead of 85 um, but the source and weight read registers, whose data meet the tiles in the front end and the lanes, move about 37 um north. The sum of distances from the centre of the logic to the four register groups is only about 5% shorter (453 against 476 um), so we expect the tile-bus wire to fall by 5 to 20%, and the source and weight buses to grow.

Pins
~~~~

Pins stay grouped by interface: the job stream, scan and both clocks on the west edge, the AXI slave and rst_cfg_n on the east edge, and the chain on the south and north edges.
The corridors are 39.8 um tall inside the halos, and hold the logic that the side pins serve (the intake in the west, the register file in the east). The side pins therefore go in a band on the corridor rather than along the whole edge, where they would pull u_regs over 173 um of edge (96 east M6 pins, 72 of them over u_pred_b0 or u_weight).

- West, 151 pins: clk_core, clk_cfg, rst_core_n, job_valid, job_ready, job_last and scan_en on M4 (7 pins on about 830 M4 tracks), and the job data with the scan pairs on M6 (144 pins on about 575 free M6 tracks), all in the corridor band.
- East, 107 pins: rst_cfg_n, the AXI valid and ready handshakes and both 12-bit addresses on M4, and the other AXI data on M6, all in the corridor band. The addresses feed the register file's decode, which a late register change touches, so they come in beside u_regs on a low layer.
- South and north, 66 pins each on M5 at three tracks (0.144 um) apart, a strip of about 9.5 um around the centre line. Each chain output sits at the x of its input twin.
- Supply pins are the M7 straps, 31 a rail.

Power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~

The grid is the main part's: M1 rails, M5 and M6 straps every 5.4 um, and single-track M7 straps every 5.76 um that are the supply pins, on the tracks that the top leaves to the block.
We assume the same top grid (an M8 strap of each rail every 20 um, VDD at 10 + 20n um and VSS at 20 + 20n um above the south edge), which gives 279 VDD and 248 VSS feed points on the derivative's 31 straps a rail.
Instances of a column follow each other at 179.28 um, which is 0.72 um short of a whole number of strap pitches, so the top's grid meets the instances of a column of eight at offsets 0, 19.28, 18.56, 17.84, 17.12, 16.40, 15.68 and 14.96 um, and ``make ir-offsets`` checks each of them.
The block draws about the same power from about the same area, but VSS has fewer feed points for its area than in the main part (248 against 273, 7.7 against 8.4 per 1,000 um2) and unfed ends of 17.85 um at the south edge and 17.13 um at the north edge, under the prediction pairs and the corner macros. VSS was the worse rail of the main part, so we expect the drop to exceed the main part's (1.41% at the assumed grid and 1.47% at the worst offset, run r37), at 1.6 to 1.8%.

Clock
~~~~~

The trunk runs from the root at the west corridor pin to the centre of the sinks, about 90 um against 122 um in the main part, so it needs one BUFx24 repeater instead of two.
The farthest macro clock pin is u_weight's, at the macro's north-west corner, about 230 um of Manhattan distance from the clock pin (243 um in the main part).
We expect the insertion at SS to fall from 310.5 ps (run r37) to about 295 ps, and the skew to stay near 48 ps, within 350 ps and 80 ps.

Spares
~~~~~~

The spare plan of release 1.4 (release notes, spare plan) carries over with its cluster mix (21 cells, all RVT), its 17 clusters in the same units, and the same rule for reach at 888.9 ps (a NOR spare drives at most 30 um of wire, any other gate 50 um, and a longer leg goes through a BUFx2).
With the AXI pins in the east corridor band, u_regs should stay in the corridor (about 55.6 x 39.8 um) instead of spreading over 77 x 110 um as in the main part. A cluster at the centre of half of its registers can still lie up to 34 um from the far corner of its half, over the 30 um reach of a NOR spare, so the spare report's distances on the first layout decide whether u_regs needs another cluster.

The ECO of release 1.4 changed M1 to M7 and V1 to V6 in the 1.125 GHz grade (release notes, release 1.4). M1 and V1 change whenever a spare gate's input is taken off its tie, because the tie's wire reaches the pin on M1. M6 and M7 changed because the detailed router redoes the whole of a net once a pin joins it, and the touched read-address nets ran from M6 pins low on the east edge, over u_pred_b0, up to u_regs.
In the derivative the addresses enter on M4 in the east corridor beside u_regs, and the read-data clusters sit there too, so a redone decode net is short and needs no layer above M5. A change of 1.4's size should then take M1 to M5 and V1 to V4, two masks fewer.
That is an estimate and not a measured figure: the derivative has no ECO layout in this release, and release 1.4's mask set stands for it until an ECO trial on its layout shows fewer.

Estimate
~~~~~~~~

.. list-table:: Derivative against the 1.125 GHz grade (release 1.4.1 ECO, run r37)
   :header-rows: 1

   * - Figure
     - 1.125 GHz grade
     - Derivative, estimate
     - Basis
   * - die (um)
     - 228.096 x 142.560
     - 179.712 x 179.280
     - outline above
   * - cell area (um2)
     - 8,168.4
     - 8,150 to 8,250 (goal 8,300)
     - the main part's 8,168.4 plus 33 for the patched synthesis, within the spread of the layout's cells
   * - placed cells
     - 54,430
     - 55,000 to 55,900 (goal 56,000)
     - 622 more from synthesis of the patched copy and about 300 to 400 more taps and end caps on 136 more rows, with the 459-cell spread that the tree stage alone made between 1.4 and 1.4.1
   * - cells added by the layout
     - 6,358
     - 6,000 to 6,800 (ceiling 7,000)
     - the same logic, shorter trunk, longer source and weight buses
   * - clk_core insertion and skew at SS (ps)
     - 310.5, 48.0
     - about 295, about 48 (350, 80)
     - one repeater less, shorter branches
   * - tile-bus wire (um)
     - 19,217 + 18,177
     - 5 to 20% less
     - channels 61 um from the centre line against 85 um, source and weight 37 um further north
   * - power at TT (mW)
     - 43.41
     - 42.5 to 43.5 (goal 48.5)
     - the same logic, less clock and bus wire
   * - IR drop, worst offset
     - 1.47%
     - 1.6 to 1.8% (limit 2%)
     - fewer VSS feed points and longer unfed ends

Wide derivative
---------------

gpm_refine_wide holds each side's prediction tiles in one 256x256 macro (fakeram7_256x256, 33.25 x 84 um) instead of a pair of 256x128 macros, so it has four SRAM macros.
It takes the slot of the 1.6:1 part: the same outline (228.096 x 142.560 um), the same pins at the same places, the same supply pins and grid, and the clocks, modes and port budgets of the 1.125 GHz grade.
Its function is release 1.4's ECO function (STATUS.BUSY, ID 0x47504D03), and only the prediction memories differ.
The sources are the patched copy that the ECO uses, with the derivative's change on top (flow/wide_source.mk): a new prediction wrapper in wide/overlay/rtl/gpm_sram_256x256.v and a patch of the top's macro instances and the design file in wide/. rtl/, eco/ and the released layouts stay as they are.
The hand-off package names the cell gpm_refine_wide in every view, as for the square derivative, and the drop-in check holds its ports, pins, pin order and outline to 1.1's frame.
It may share a column with either grade, in any order, at 1.125 GHz, and a top times each instance on its own views. make signoff times it abutted to each grade's ECO layout in both orders (DR-70).

.. list-table:: Settings of the derivative against the 1.125 GHz grade
   :header-rows: 1

   * - Setting
     - 1.125 GHz grade
     - Derivative
     - Reason
   * - MACROS
     - fakeram_256x128, fakeram7_64x256
     - fakeram7_256x256, fakeram7_64x256
     - the macros of the netlist, for the views that the flow, the grid and the checks read
   * - MACRO_PLAN
     - pairs
     - single
     - one prediction macro a side, placed and checked as below
   * - constraints
     - gpm_refine_func.sdc
     - gpm_refine_wide_func.sdc, which reads the 1.125 GHz file unchanged
     - a file of its own configuration's name

Everything else (outline, halos, strips, pin layers and places, grid, feed points, IR offsets, tree, repair margins, spare clusters and the buffer report's ceilings) is the 1.125 GHz grade's. MACRO_PIN_CHANNEL has no use, because no pair is left.

Prediction wrapper
~~~~~~~~~~~~~~~~~~

The 256x256 macro has no write mask, and the intake writes each tile as two 128-bit beats at one address, half 0 (rows 0 and 1) and then half 1 (rows 2 and 3), with any number of idle cycles between them.
The sequencer's ports stay as they are: a low and a high enable and write for each side, and one address.
The wrapper keeps half 0 in a 128-bit hold register and writes the whole word with half 1.
The hold register takes its clock from a gate of its own (gpm_clock_gate) enabled by the low write, so it needs no enable multiplexer and draws no clock power between tiles (DR-68).

.. list-table:: Wrapper operations
   :header-rows: 1

   * - Sequencer request
     - Hold register
     - Macro
   * - low enable and low write (half 0)
     - loads the write data
     - idle, clock gated
   * - high enable and high write (half 1)
     - holds
     - writes {write data, hold register} at the address
   * - both enables, no write (tile read)
     - holds
     - reads the word at the address
   * - none
     - holds
     - idle, clock gated

The macro's chip enable is the high enable, or the low enable without the low write, and its clock gate takes the same enable.
The read register (256 flops) loads rd_out on every clk_core edge as in the 256x128 wrapper, so a read has the same latency.

We worked the hazard through cycle by cycle with the intake and the sequencer as they are.

- Cycle n: the intake accepts half 0 of tile j of offset k, and pred_write_request is high with select {side, 0}. At n + 1 the sequencer's low write and the address are registered, and at n + 2 the hold register holds the beat. The macro does nothing.
- Cycles n + 1 to m - 1: the job stream may be idle, and nothing touches the side's macro, because tile reads never overlap prediction writes. The intake writes predictions only while it holds the prediction claim, which it takes at the first prediction beat of a CU and which the sequencer releases at the last tile read of refinement, and a CU is evaluated only once its intake is complete.
- Cycle m: half 1 is accepted. At m + 1 the high write is registered with the same address ({k, j}), and at m + 2 the macro holds the whole tile.
- A read of a word whose half 0 is held would return the macro's old word in both halves, because the hold register is not forwarded. The sequencer never issues one (above). A check in the wrapper, plain procedural code outside synthesis, fails the simulation with an error when half 0 touches the macro, a read comes while a half is held, or half 1 comes without a held half or at another address (DR-66). A second half 0, after a CU cut short or a core reset, is not an error. It runs in every bench run on the RTL, because the bench may not look inside the design.
- A core reset between the halves clears the intake's phase and the sequencer's enable and write registers, so a half-1 write registered at the reset edge is dropped. The hold register keeps its beat and the macro keeps its old word. The next CU writes half 0 of every tile before half 1, so the stale beat never reaches the macro, and no CU reads a tile that it has not written in full. The records cannot show a stale half, so the bench sweeps the reset's first edge over every cycle from the half-0 request to three cycles after the half-1 request, with 0, 1 and 5 idle cycles between the halves, on both sides, with the wrapper's check armed, and matches the next CU against the model (DR-67).
- A CU that ends in a framing error drops the claim with a half held. The next CU overwrites it in the same way. The bench ends a CU early on a half-0 beat and on a half-1 beat of side A, each followed by a CU of another size.
- In shift mode the hold registers are scan flops in the chains like the other data registers, and the macro clock gates are open. What shift leaves in a hold register or a macro is never read, because every functional CU starts from reset and writes each tile in full before it is read.

At the ports the derivative cannot be told from the 1.4 ECO: the same beats give the same records, in the same cycles (FIGURE cu_cycles of the workload).

Macros
~~~~~~

The data flow is the grades': side A's tiles from the west, side B's from the east, the source tile from the north-west corner and the weights from the north-east corner, all meeting in the lanes and the evaluator front end in the centre.
The 256x256 macro is 33.25 um wide, as wide as the 64x256 corner macros, so each side becomes one straight stack of two macros flush with the core's edge.

.. list-table:: Macro places (um, from the die's south-west corner, before the M4 pin snap)
   :header-rows: 1

   * - Macro
     - Orientation
     - 1.125 GHz grade
     - Derivative
   * - side A prediction
     - MY, R0
     - u_pred_a0 and u_pred_a1 at x 2.16 and 38.88, y 2.16 to 86.16
     - u_pred_a (MY), x 2.16 to 35.41, y 2.16 to 86.16
   * - side B prediction
     - MY, R0
     - u_pred_b1 and u_pred_b0 at x 172.50 and 209.22
     - u_pred_b (R0), x 192.69 to 225.94
   * - u_source
     - MY
     - x 2.16, y 93.60 to 140.40
     - the same
   * - u_weight
     - R0
     - x 192.69, y 93.60 to 140.40
     - the same

- The signal pins of every fakeram lie on one 84 um (or 46.8 um) edge on M4, and each macro's pin edge faces the centre: u_pred_a's and u_source's at x 35.41, u_pred_b's and u_weight's at x 192.69. The 256x256 macro has 523 signal pins, one every 0.144 um (three M4 tracks) from y 0.05 to 83.74 of the macro, against 267 at 0.288 um on a 256x128 macro. rd_out takes the lower 37 um, wd_in the next 37 um, and the address, enables and clock the top 8 um.
- M4 runs east-west, so every pin leaves on its own track straight into its read strip, and the two tracks between pins stay free. The strip lies beyond the 2.16 um halo, and no pin has to turn on M4 inside it. In the grades two facing pin edges fed one 20 um channel with 534 pins; here one edge with 523 pins opens into the centre, so the densest region has the same number of pins and room to escape on one side.
- The read strip of a prediction macro holds its 256 read registers and the 128 hold registers. The floorplan finds both kinds by the macro's nets: a read register's D is driven by rd_out, and a hold register reaches only the macro's wd_in, directly or through one inverter, besides any gate that returns to its own D. It stops if a prediction strip holds other than 128 hold registers (DR-65). With READ_STRIP_FILL at 0.5 the flops ask for 3.3 um, so the strip takes READ_STRIP_MIN, 5.4 um, and is about 31% filled by flops. It leaves room for the hold buffers on the macro's inputs.
- The halos stay at 2.16 um. The corridor between each prediction macro and the corner macro above it is 7.44 um (3.1 um inside the halos), as in the grades, and holds the clock entry and the intake's head in the west and the register file's foot in the east.
- The centre between the macros' halos is 152.96 um wide (112.6 um in the grades), 142.2 um once the read strips are taken out. The 20 um channels and the crossing of a second macro are gone, so the logic gets the space of the channels.
- The chain strips and the chain pins are the grades'. The taps are placed from the start of each row segment, and the rows beside the prediction macros start at x 37.57 um instead of 57.78 um, so the tap columns in the centre move, and the south chain strip takes taps in alternate rows as the north strip does (DR-71). The chain-port cells are placed around them, so the chain arcs are the derivative's own and its views carry them.

Buses
~~~~~

A tile bus (256 bits a side) now leaves its strip straight into the centre, where it crossed u_pred_a1 or u_pred_b1 on M6 in the grades. The strip's east edge (x 42.97 um) is 15 um west of the grades' pair edge (57.76 um), so the lanes lie about 20 um nearer on average, less the spread of a wider centre.
The west and east M6 pins over the prediction macros cross 33.25 um of macro instead of 16.72 um and then turn north to the intake or u_regs, as in the grades.
The intake's 128-bit pred_word feeds four groups of pins as before (the hold register and the high half of wd_in on each side) instead of the wd_in pins of four macros.
``make read-bus-wire`` measures each bus from its read registers (those whose D a macro drives) through the buffers and inverters that repair put on it, up to the logic that reads it. On run r36's layout (the 1.125 GHz grade, whose final DEF equals r37's and r39's) it reads 26,849 um for side A's 256 registers, 25,425 um for side B's, 18,615 um for the source's 160 and 18,845 um for the weights' 256. We expect the tile buses to fall by 20 to 35% and the source and weight buses to stay within 10%.

Power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~

The grid, the supply pins, the feed points (signoff/gpm_refine.power.toml) and the eight strap offsets of a column are the grades'. The macro grid joins each macro's M4 bars to the M5 straps as before, with the 256x256 macro in its list.
The IR check adds the assumed 2.8 mW of the limits to each 256x256 macro's own power from its view, as it adds 1.4 mW to each 256x128 macro. The views charge the same energy on every clock edge whatever the macro's width (below), about 2.2 mW a prediction macro on the workload, so each side carries about 5.0 mW in the check (2.8 + 2.2) against 7.2 mW in the grades (2 x (1.4 + 2.2)), over 33.25 um of macro instead of the pair's 53.44 um (DR-69).
The grades read 1.40% at the assumed grid and 1.47% at the worst offset (runs r36 and r37, VSS), so we expect 1.3 to 1.5% at the worst offset from sign-off. That figure rests on the views. ``make ir-margin`` runs the IR check at all eight offsets on a copy of the configuration with 5.0 mW on each 256x256 macro, which puts the grades' 7.2 mW on each side, and we give its worst figure beside sign-off's as the margin of a real macro.

Clock
~~~~~

The tree is the grades'. Four SRAM clock gates hang on the register tree instead of six, each with its driver beside the macro's clock pin at the top of the pin edge (about y 86 um for the prediction macros, y 140 um for the corner macros).
The farthest macro clock pin is still u_weight's, at (192.70, 140.22) about 244.4 um of Manhattan distance from clk_core at (0, 88.52). u_pred_b's is 195.3 um away (u_pred_b0's 211.9 um in the grades), u_pred_a's 38.0 um and u_source's 87.1 um (DR-72).
With 256 more flops in the strips and two fewer macro leaves we expect insertion near the grades' 310.5 ps (run r37) and skew near 48 ps at SS, within 350 ps and 80 ps.
The layout clocks each macro's gate from two tree levels above the leaf of its nearest register (SRAM_CLOCK_LEAD 2, run r42), through a copy of that level's driver placed beside it, so that the gates at the block's edges do not stretch the register tree's level-two nets, whose far clock pins would pass the SDC's 60 ps clock-path limit at SS (run r46).

Scan
~~~~

The hold registers are 256 more flops for the chains (9,697 in all against 9,441). They are on clk_core, and chain 0 is the only chain on clk_cfg, so they add about 37 flops to each of the seven clk_core chains (DR-74). They are stitched by place with the other flops of the strips, and the chains keep their ends, so the scan shift check flushes every chain as before.

Spares
~~~~~~

The spare plan of release 1.4 carries over unchanged: the same 17 clusters, cell mix and reach rule. The SRAM clusters of each side now sit beside the registers of one wrapper (u_pred_a*/* and u_pred_b*/* match both plans), and the other regions do not move.
A wrapper's 384 registers span about 58 um of its 5.4 um strip, so its cluster lies up to about 36 um from the farthest of them, over the 30 um reach of a NOR spare. A NOR leg to those registers goes through the cluster's BUFx2, as the reach rule allows (DR-73).

Estimate
~~~~~~~~

The macros' Liberty views give the same energy on every clock edge of either macro (1.345 pJ) and the same leakage (128.9 uW), so in sign-off's power one 256x256 access costs what one 256x128 access costs and each side's macro power halves. That saving belongs to the views and not to the part, because a real 256x256 access costs about twice a 256x128's, and the power figures of the derivative rest on it (DR-69).
Synthesis of the derivative (before the hold register's gate) gave 50,078 cells and 7,277.9 um2 of standard cells, 77.5 um2 over the patched copy, of which the gate removes the 256 AO32x1 multiplexers (29.9 um2).

.. list-table:: Derivative against the 1.125 GHz grade (runs r36 and r39, same DEF)
   :header-rows: 1

   * - Figure
     - 1.125 GHz grade
     - Derivative, estimate
     - Basis
   * - cell area (um2)
     - 8,168.4
     - 8,270 to 8,300 (goal 8,300)
     - about 7,249 um2 from synthesis with the gate, the grade's layout increment of 1,001.2 um2, 18.7 um2 for the scan swap of the hold flops, and up to 20 um2 of hold cells on the held bits
   * - placed cells
     - 54,430
     - 54,700 to 55,650 (goal 56,000)
     - about 49,820 synthesized cells with the gate and the grade's layout increment (4,852), with the tree stage's spread of 459 cells
   * - cells added by the layout
     - 6,358
     - 6,200 to 6,900 (ceiling 7,000)
     - shorter tile buses, more hold cells on the held halves' short wires
   * - clk_core insertion and skew at SS (ps)
     - 310.5, 48.0
     - 300 to 320, about 48 (350, 80)
     - the same trunk, two macro leaves fewer
   * - tile-bus wire, make read-bus-wire (um)
     - 26,849 + 25,425
     - 20 to 35% less
     - no macro crossing, strips 15 um nearer the centre
   * - power at TT (mW)
     - 43.41
     - 39 to 40.5 (goal 48.5), resting on the views
     - about 4.1 mW less in the prediction macros and 0.26 mW less macro leakage from the views, up to 0.5 mW for the hold flops
   * - IR drop, worst offset
     - 1.47%
     - 1.3 to 1.5% (limit 2%); about 1.5 to 1.7% with 5.0 mW a macro (make ir-margin)
     - 5.0 mW a side in the check against 7.2 mW, from the views; the grades' current on a narrower macro
