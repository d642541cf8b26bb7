Manitoulin-PLA specification
============================

Manitoulin-PLA is the pattern-locked averager and pulse-response fitter of a
sampling oscilloscope's acquisition ASIC. It takes four channels from 400 MS/s
digitizers, each as four 12-bit samples per 100 MHz clock with a
pattern-start marker, sorts every sample into one of 1016 bins (127 positions
of a PRBS7 pattern times eight phases per unit interval) and accumulates it.
A shared solver fits a nine-term pulse response to any channel and phase, and
a predictor gives the waveform for a pattern that you supply. Results leave on
a 32-bit valid/ready stream. The block is built in IHP SG13G2 at the slow
corner (1.08 V, 125 C).

What you see at the ports and registers is specified in the Manitoulin-PLA
interface document. This document describes how the block is built: its
levels, data flow, clocks, floorplan and the budgets derived from them. The
reset and clock-stop scheme has its own page, and the review of this plan its
own table.

Levels
------

============== ============================================================
Level          Contents
============== ============================================================
``mpla_chan``  One channel: input capture, timebase, four lanes with their
               two-port 1024x32 SRAM banks, clear sweep, readout merge and the
               readout crossing to ``core_clk``. Hardened once and placed four
               times (``u_chan0`` to ``u_chan3``).
``mpla_top``   Four channel controllers, APB registers, the APB to core
               bridge, pattern FIFO, readout, recursive least-squares solver
               with its scratch (256x32) and coefficient (512x32) SRAMs,
               predictor and result stream.
============== ============================================================

Every SRAM, clock gate and synchronizer sits behind a wrapper in rtl/lib.

Channel data flow
-----------------

A beat of four samples is taken every ``ch_clk`` cycle with no backpressure.

1. The sample bus and marker are captured on the falling edge of ``ch_clk``
   beside the west pins and retimed to the rising edge. The bus changes
   between 1.0 ns and 4.0 ns after the rising edge at the pins and is stable
   for the rest of the period. With the forwarded clock's duty cycle between
   45% and 55% the falling edge arrives 4.5 to 5.5 ns after the rising edge,
   so at every corner the capture edge sits inside the stable window once the
   common insertion delay is taken out, and no hold delay cells are needed.
2. The timebase computes the four lane positions of the beat, modulo
   127 x 2^16, with adds and conditional subtracts in a short pipeline.
3. Bin and sample are registered again beside each lane's SRAM.
4. Port A of the lane's SRAM reads the bin.
5. The read data is registered at the SRAM's pins. The SRAM's access time is
   about 7.5 ns at the slow corner, which leaves room for nothing else in
   that cycle.
6. The accumulate step takes exactly one cycle. A bypass selects the
   youngest result still in flight for the same bin in place of the read
   data, then the 22-bit sum adds the sample and the 10-bit count adds one. A
   bin whose count is 1023 is left as it is and sets the saturation flag.
7. Port B writes the result. A read does not see a write on the same edge,
   because the macro has no conflict handling, so the bypass covers the
   results of the three previous samples of the lane.

Each lane owns its bank, so the lanes of a beat never conflict, and repeated
hits on one bin are counted at full rate by the bypass.

Readout runs in hold. The sequencer reads bin n x 8 + p from all four banks
at once through port A, merges the four sums and counts in a pipelined adder
chain from lane 0 to lane 3, and writes records into a 16-deep asynchronous
FIFO whose read side is on ``core_clk``. It counts the reads in flight so the
FIFO never overflows. The command crosses from ``core_clk`` by a toggle
handshake.

Top data flow
-------------

``readout`` takes one job at a time: a readout to the host or a fit. For a
fit it passes the 127 records of one phase to ``rls_solver``, which takes
one record at a time, divides its sum by its count (two quotient bits a
cycle) and stores the average in the scratch SRAM. The recursive
least-squares update starts on the first average and runs over the non-empty
bins while the later records are still being averaged. ``readout`` is
therefore held by a fit until its last record has been averaged, which is
about a third of a full-phase fit with ``NUM_MULT`` = 1. P is held in
45 registers of the symmetric matrix and read and written ``NUM_MULT`` words a
cycle, so the 63 multiplications of each observation take about
63 / ``NUM_MULT`` cycles. Since the regressor holds only zeros and ones, P x
needs adds alone. The coefficients go to the coefficient SRAM and to the
result stream. The predictor loads nine coefficients and gives one value per
``core_clk`` cycle from the host's pattern bits, which reach it through an
asynchronous FIFO from ``pclk``. ``stream_out`` sends whole packets from the
three sources in turn.

Clocks
------

=============== ========= ============================================
Clock           Period    Domain
=============== ========= ============================================
``ch0_clk`` to  10 ns     Channel N: its controller at the top and the
``ch3_clk``               partition (``ch_clk``, gated at the root)
``core_clk``    8.695 ns  Readout, solver, predictor, stream, and the
                          core half of each partition's readout crossing
``pclk``        20 ns     APB registers, write side of the pattern FIFO
=============== ========= ============================================

All clocks are mutually asynchronous. In scan shift mode every clock runs at
25 MHz with ``scan_en`` and ``test_mode`` high, the clock gates open and the
reset synchronizers bypassed.

The clock insertion delay budget is 2.7 ns within a partition or the top, and
4.6 ns from a top clock pin to a channel flop. Skew is 0.5 ns in every domain,
and a channel's domain spans both levels, so the top's tree for ``chN_clk``
balances the controller's flops against the partition's flops. ``ch_rst_n``,
``run``, ``clear``, ``idle`` and ``busy`` are then ordinary synchronous paths,
and recovery and removal of ``ch_rst_n`` are met by a buffered reset tree in
the partition and by that balance.

Crossings
---------

=========================== ===================================================
Crossing                    Scheme
=========================== ===================================================
APB command to controller   Two-stage synchronizer per bit, accepted after two
                            equal samples; status back the same way
``cfg_*`` to partition      Static, written only while the channel is stopped
Readout command             Toggle handshake inside the partition
Readout records             Asynchronous FIFO, Gray pointers through four
                            stages, inside the partition
APB to core registers       Request and acknowledge handshake
Predictor pattern           Asynchronous FIFO, Gray pointers through four
                            stages
Resets into other domains   Link flag through two stages, synchronous clear
=========================== ===================================================

Every crossing is bounded in the constraints by a maximum delay below the
shorter of the two periods, so that the bits of a code or pointer arrive
within one sampling edge of each other.

Floorplan
---------

The channel partition is a row of four SRAMs along its north edge, lanes 0
to 3 from west to east, each 685.49 um wide and 385.37 um tall, with their
pins facing south onto a logic strip that runs the full width. Each lane's
accumulate logic sits under its own SRAM's pins, the input capture and
timebase at the west end, and the readout FIFO and ``core_clk`` logic at the
east end. The sample bus, ``ch_clk``, ``ch_rst_n``, ``run``, ``clear``,
``idle``, ``busy``, ``sts_*`` and the ``ch_clk`` scan chain are on the west
edge, because they connect to the channel controller in the top's west
strip. ``core_clk``, ``rd_*``, ``cfg_*``, ``scan_en``, ``test_mode`` and the
``core_clk`` scan chain are on the east edge. Signals route on Metal1 to
Metal5. Metal5 straps over the SRAMs join their Metal4 supply pins, and
TopMetal1 straps are the partition's supply pins.

The top stacks the four partitions along its west edge, ``u_chan0`` at the
south, with plain channels of at most 25 um between them that hold only wires
and repeaters. A narrow strip along the west edge holds the port buffers and
the four controllers, each beside its partition. The east region holds the
rest of the top's logic with both SRAMs against the east edge, turned
(R270) so that their pins face west onto the solver, and the result stream,
APB, ``core_clk`` and ``pclk`` pins on the east edge beside them. They are
turned at any width of the region, since upright their pins face north and
south and global routing overflowed there (design review row R11). The top routes up to TopMetal1,
and its TopMetal1 straps run the full height on the partitions' strap pitch,
so that the chip's TopMetal2 crosses one continuous set.

Utilization is the standard-cell area (fill and decap excluded) over the core
area less the SRAM and partition outlines and the plain channels. The 56% is
a die-cost figure: each level is floorplanned at 56%, and its die may never
be larger than the outline in which the signed-off standard cells fill 56%
of that free area (1,557,000 um2 for the partition and 7,677,000 um2 for the
top). Scan, the clock trees, repair buffers and antenna diodes then raise
the final density above 56%. That density is reported beside the floorplan
figure and is not a miss. The static IR drop limit of 3% per rail is shared,
1.5% to the partition and 1.5% to the top, because the two drops add.

Sizes follow from the synthesized areas. The partition synthesizes to
8,856 cells and 174,393 um2, and with its tie cells split (one per pin
group, so that no tie net crosses the die) to 212,985 um2 at floorplan. At
56% the core less the four bank outlines (4 x 264,167 um2) must be
380,330 um2. With the row of banks 2,775.84 um wide, the core is 137 rows,
2,774.88 um x 517.86 um, which leaves a strip of about 120 um under the
banks' keep-out, and the die is 2,784.48 um x 525.42 um (1,463,021 um2). The
top stacks four such partitions with three channels of at most 25 um, about
2,180 um of height, and its east region takes the width that its own cell
area needs at 56%. Its die is 3,462.72 um x 2,181.06 um (7,552,400 um2).
