Manitoulin-PLA interface
========================

This document gives what you see at the ports and registers of ``mpla_top``
and of the channel partition ``mpla_chan``, fully enough to write a
testbench or a driver from. Numbers are decimal unless written in hex
(``0x``). Bit fields are written ``[msb:lsb]``.

Top-level ports
---------------

=====================  =====  ==========  ==================================================
Port                   Dir    Clock       Function
=====================  =====  ==========  ==================================================
``chN_clk``            in     own         Forwarded digitizer clock of channel N, 100 MHz
``chN_data[47:0]``     in     chN_clk     Four 12-bit unsigned samples; lane k is bits 12k+11:12k, lane 0 earliest
``chN_mark``           in     chN_clk     Pattern-start marker for the beat
``core_clk``           in     own         Core clock, 115 MHz
``core_rst_n``         in     async       Core reset, active low
``pclk``               in     own         APB clock, 50 MHz
``presetn``            in     async       APB and channel-controller reset, active low
``apb_paddr[11:0]``    in     pclk        Byte address; bits 1:0 are ignored
``apb_psel``           in     pclk        APB select
``apb_penable``        in     pclk        APB enable
``apb_pwrite``         in     pclk        APB write
``apb_pwdata[31:0]``   in     pclk        APB write data
``apb_prdata[31:0]``   out    pclk        APB read data, valid with ``apb_pready``
``apb_pready``         out    pclk        APB ready
``apb_pslverr``        out    pclk        APB error, valid with ``apb_pready``
``res_tdata[31:0]``    out    core_clk    Result stream data
``res_tvalid``         out    core_clk    Result stream valid
``res_tready``         in     core_clk    Result stream ready
``res_tlast``          out    core_clk    Last word of a packet
``scan_en``            in     static      Scan shift enable
``test_mode``          in     static      Test mode: clock gates open, reset synchronizers bypassed
``scan_in[5:0]``       in     see below   Scan chain inputs
``scan_out[5:0]``      out    see below   Scan chain outputs
=====================  =====  ==========  ==================================================

N is 0 to 3. In functional mode ``scan_en`` and ``test_mode`` are low.
Scan chain k for k = 0 to 3 holds the flops of the ``chk_clk`` domain
(controller and partition), chain 4 the ``core_clk`` domain and chain 5 the
``pclk`` domain.

Samples are unsigned integers from 0 to 4095. The bus is sampled on the
falling edge of ``chN_clk``. It changes between 1.0 ns and 4.0 ns after the
rising edge and is stable for the rest of the period.

Reset
-----

Both resets are asserted asynchronously and released through two-stage
synchronizers in each clock domain that they reach. At power-up both must be
asserted together.

============== ================================ ===========================================
Reset          Minimum length                   What it resets
============== ================================ ===========================================
``presetn``    2 ``pclk`` cycles (40 ns)        APB registers, the write side of the
                                                pattern FIFO, the APB half of the core
                                                bridge and all four channel controllers.
                                                Each controller then clears and stops its
                                                channel (about 540 channel cycles).
``core_rst_n`` 2 ``core_clk`` cycles (17.4 ns)  ``readout``, ``rls_solver``, ``predictor``,
                                                ``stream_out``, the core half of the bridge,
                                                the read side of the pattern FIFO and the
                                                core halves of the four partitions' readout
                                                crossings. Acquisition continues; the bins
                                                are kept.
============== ================================ ===========================================

The lengths above are the shortest pulses that the design handles. Every
half of a crossing that the other reset clears is held in its cleared state
until the other side is up again, by a "link up" flag that each side drives
low while it is in reset. In the pattern FIFO and the register bridge a side
raises its flag four of its own cycles after its peer has acknowledged seeing
it low. In a partition's readout crossing the core side raises its flag four
cycles after its reset, and the channel side four or more cycles after its
own, once it sees the core side's flag up and its read pointer and command
toggle cleared. The flag crosses through a two-stage synchronizer, while the
FIFO pointers and the handshake toggles cross through more stages, so a side
always sees its peer go down before it can see a pointer jump or a toggle
cleared. A side that sees its peer down clears itself synchronously, on its
own clock. What a side takes once a toggle or pointer has crossed (the
bridge's request and answer, the readout command, records and pattern words)
has no reset, so a request or an answer that is crossing when a reset falls
arrives as it was sent.

What a reset of one domain alone does:

* ``presetn`` alone. APB reads and writes wait (``apb_pready`` low) until the
  internal reset is released, two ``pclk`` cycles after ``presetn`` rises. A
  core-side write that ``presetn`` cuts off in its access phase may still be
  carried out and give its packet. Registers return to their reset values,
  every channel is commanded to stop and its bins are cleared. A readout or
  fit of a channel that is reset in the middle is dropped (see the aborted
  packets under `Result stream`_). Pattern words queued for the predictor are
  discarded. A prediction that is still waiting for its words is dropped. A
  prediction that has started runs to its end. ``PRED_STAT[5]`` rises nine
  ``pclk`` cycles after ``presetn`` rises, or, if a prediction had started,
  only after that prediction has taken its last pattern word, which has no
  bound while the stream stalls.
* ``core_rst_n`` alone. The result stream stops at once and ``res_tvalid`` is
  low until the reset is released. A packet being sent is cut short, so the
  receiver must be reset together with the core side. Fits are aborted and
  every coefficient valid flag is cleared. APB accesses to core-side registers
  complete with ``apb_pslverr`` high while the core side is in reset or has
  not reported up again. An access that completes within three ``pclk`` cycles
  after ``core_rst_n`` falls can still carry the answer that the core side
  gave before the reset. A ``CH_READ``, ``CH_FIT`` or ``PRED_CTRL`` that it
  accepted is dropped with the reset. After ``presetn`` alone, an access to a
  core-side register waits (``apb_pready`` low) until the bridge's link is up
  again, and then completes normally. Queued pattern words are discarded. A
  ``PRED_DATA`` write in the two or three ``pclk`` cycles after ``core_rst_n``
  falls can still complete without error, because the reset reaches the
  ``pclk`` side through a synchronizer, and its word is then discarded with
  the queue. The channels keep accumulating and keep their bins.

Channel states and commands
---------------------------

Each channel is in one of three stable states. In **stopped** its clock is
gated off and its partition is in reset. In **run** it accumulates. In
**hold** its clock runs, nothing is accumulated and readout and fit are
allowed. The host moves a channel by writing ``CH_CMD``.

============== ====== ========================================================
Command        Code   Effect
============== ====== ========================================================
STOP           0      From run or hold: stop accepting beats, drain, clear all
                      bins, assert the partition's reset, then gate the clock.
RUN            1      From stopped: start the clock, release reset, raise
                      ``run``. From hold: raise ``run``.
HOLD           2      From run: lower ``run`` and drain. From stopped: start
                      the clock and release reset with ``run`` low.
(reserved)     3      Write refused with ``apb_pslverr``.
============== ====== ========================================================

A command equal to the present state changes only the count of ``CH_CMD``
writes.

After every rise of ``run``, from hold as well as from stopped, the channel
takes beats but accumulates nothing until the first beat with ``chN_mark``
high. That beat and the ones after it are accumulated.

Bins are cleared (sum and count zero) after ``presetn`` and by every STOP.
The controller applies ``run``, ``clear`` and the stop sequence only while the
partition reports that no readout is active and its record FIFO is empty.
If a readout command reaches the partition in the same cycle as ``run`` or
``clear``, the partition finishes the readout first and then applies the
``run`` or ``clear``. It refuses readout commands while ``run`` or ``clear`` is
high or pending.

Latency. Beat k changes after rising edge k of ``chN_clk``, is sampled at the
falling edge that follows it and is taken at edge k + 1. A latency counts
edges up to the one that takes the beat. A stop takes effect within 5 channel
cycles of ``run`` falling at the partition pins, counted to the last accepted
beat. A restart from stopped takes its first beat within 7 cycles of the first
gated clock edge at the partition pins. The controller adds its own fixed
delay in front of both: a command written over APB reaches the controller's
state machine 3 or 4 ``chN_clk`` edges after the APB write completes, and the
controller drives ``run`` low one edge after that (stop), or enables the clock
gate so that the first gated edge is the next edge (restart). Counting the
first ``chN_clk`` rising edge after the APB write completes as edge 1, the
last accepted beat of a stop is therefore taken within 5 + 5 = 10 edges, and
the first accepted beat of a restart within 5 + 7 = 12 edges. A HOLD from run
lowers ``run`` as a stop does, so its last accepted beat is also taken within
10 edges. A RUN from hold raises ``run`` one edge after the command reaches
the state machine, and its first accepted beat is taken within 12 edges, as
for a restart.

Timebase and bins
-----------------

A position is a 23-bit number of unit intervals with 7 integer and 16
fraction bits, modulo M = 127 x 2^16 = 8323072. For a beat with ``chN_mark``
high the base is ``CH_OFFSET``, otherwise it is the base of the previous
accepted beat plus 4 x ``CH_STEP``, modulo M. Lane k of the beat sits at
(base + k x ``CH_STEP``) mod M. Its bin address is
``(position >> 16) * 8 + ((position >> 13) & 7)``, from 0 to 1015. The
bin number n is ``position >> 16`` (0 to 126) and the phase p is
``(position >> 13) & 7``, so the address is n x 8 + p. ``CH_STEP`` must be
from 1 to M-1 and ``CH_OFFSET`` from 0 to M-1. Beats taken in before the first
marked beat after ``run`` rises are not accumulated and do not advance the
base.

Each lane k has its own bank of 1024 words holding a 22-bit sum and a 10-bit
count per bin. Accumulating sample s into a bin with count c and sum S gives
count c+1 and sum S+s, unless c is 1023, in which case the bin is left
unchanged and the channel's saturation flag is set. Every sample counts,
including repeated hits on one bin in consecutive beats. The saturation flag
is cleared by STOP and by ``presetn`` (both reset the partition), and is
kept across hold and ``clear``.

Readout merges the four lanes: the merged sum is the sum of the four 22-bit
sums (24 bits) and the merged count the sum of the four counts (12 bits).

Registers
---------

All registers are 32 bits wide. Unused bits read as zero and are ignored on
write. An access to an address not listed, a write to a read-only register
and a read of a write-only register complete with ``apb_pslverr`` high and
read data zero, and change nothing. The pclk-side registers answer with
``apb_pready`` high in the access phase (no wait states). Core-side registers
(marked "core") are reached through a request and acknowledge handshake:
``apb_pready`` stays low for typically 6 to 10 ``pclk`` cycles.

Channel N (0 to 3) has its registers at 0x100 + N x 0x20.

============ =========== ====== ========== =============================================
Address      Name        Access Reset      Fields
============ =========== ====== ========== =============================================
0x000        ID          RO     0x504C4101 Identification
0x004        CORE_STAT   RO     0          [0] solver busy, [1] last fit aborted,
             (core)                        [2] predictor busy, from an accepted
                                           ``PRED_CTRL`` until its last value has
                                           left for the stream port, waiting for
                                           pattern words included, [3] readout busy,
                                           [4] a packet was aborted since the last read
                                           (cleared by the read)
0x008        FIT_VALID   RO     0          Bit 8c+p: coefficient set of channel c,
             (core)                        phase p is valid
0x00C        FIT_CYCLES  RO     0          core_clk cycles of the last completed fit,
             (core)                        from its first record to its last
                                           coefficient write. The new value is
                                           taken at that write, which can come
                                           before the fit packet has left.
0x010        PRED_CTRL   WO     -          [1:0] channel, [4:2] phase, [13:5] length
             (core)                        minus one (1 to 512 pattern bits)
0x014        PRED_DATA   WO     -          32 pattern bits, bit 0 first
0x018        PRED_STAT   RO     0          [4:0] words queued in the pattern FIFO
                                           as the ``pclk`` side counts them
                                           (0 to 16), [5] FIFO up
0x100+32N    CH_CMD      RW     0          [1:0] command (STOP 0, RUN 1, HOLD 2)
0x104+32N    CH_STATUS   RO     3          [1:0] state reported by the controller
                                           (0 stopped, 1 run, 2 hold, 3 in transition),
                                           [3:2] the command that the controller last
                                           accepted, [4] saturation flag,
                                           [5] pattern locked (a marked beat was
                                           accumulated since ``run`` last rose)
0x108+32N    CH_STEP     RW     1          [22:0] step
0x10C+32N    CH_OFFSET   RW     0          [22:0] offset
0x110+32N    CH_READ     WO     -          [2:0] phase, [3] all phases; readout to
             (core)                        the result stream
0x114+32N    CH_FIT      WO     -          [2:0] phase; fit this channel and phase
             (core)
============ =========== ====== ========== =============================================

Refused writes. A refused write completes with ``apb_pslverr`` high and has
no effect.

* ``CH_STEP`` and ``CH_OFFSET`` are written only if ``CH_CMD`` holds STOP and
  ``CH_STATUS`` reports state stopped with accepted command STOP, and the
  controller has echoed the count of ``CH_CMD`` writes (a three-bit Gray count
  that crosses with the command), so that a status that predates the last
  command write never satisfies the guard. A write of
  ``CH_STEP`` with value 0 or at least M, or of ``CH_OFFSET`` with a value of
  at least M, is refused.
* ``CH_READ`` and ``CH_FIT`` are accepted only if ``CH_CMD`` holds HOLD,
  ``CH_STATUS`` reports state hold with accepted command HOLD, and the
  controller has echoed the count of ``CH_CMD`` writes, as for ``CH_STEP``.
  The readout unit must also be idle: no readout is being sent and no fit is
  reading its records, for any channel. ``CH_FIT`` in addition needs the
  solver idle, which it is not until its fit packet has been sent. Both
  are refused while the core side is in reset, and while the channel's
  readout crossing is not up (``rd_up`` low).
* ``PRED_CTRL`` is refused if the coefficient set of that channel and phase is
  not valid, or the predictor or the solver is busy, or a fit job is open, or
  the core side is in reset.
* ``PRED_DATA`` is refused while the count in ``PRED_STAT[4:0]`` is 16 or the
  pattern FIFO is not up. A word that the predictor takes leaves that count
  only after the read pointer has crossed to ``pclk`` (four ``pclk`` stages).
* ``CH_CMD`` with code 3.

Result stream
-------------

``res_*`` is a valid/ready stream: a word moves in a ``core_clk`` cycle in
which ``res_tvalid`` and ``res_tready`` are both high. Once ``res_tvalid`` is
high it stays high, with the same data, until the word moves. Every accepted
``CH_READ``, ``CH_FIT`` and ``PRED_CTRL`` gives exactly one packet, a header
word followed by the payload, unless ``core_rst_n`` falls before the packet
has been sent. ``res_tlast`` is high on the last word, which is the header
when the length is zero. The header can leave before the APB access that
asked for it has completed.

Header word:

========== =====================================================
Bits       Field
========== =====================================================
[31:28]    type: 1 readout, 2 fit coefficients, 3 prediction
[27:26]    channel
[25:23]    phase (0 for an all-phase readout)
[22]       all phases (readout)
[21]       error: the request was refused or aborted before the
           header was sent; the length is then zero
[20:16]    zero
[15:0]     payload length in words
========== =====================================================

An error header carries the type, channel, phase and all-phases bit of the
request that failed.

Readout payload: two words per bin, in phase-major order (phase p, then n
from 0 to 126; an all-phase readout gives phases 0 to 7, 2032 words).

* word 0: [30:24] bin number n, [23:0] merged sum. All other bits are zero.
* word 1: [14:12] phase p, [11:0] merged count. All other bits are zero.

Fit payload: nine words, the coefficients w0 to w8 as signed Q16.16 numbers
(see `Fit`_). Prediction payload: one signed Q16.16 value per pattern bit.

Aborted packets. If a readout's channel is reset (its ``rd_up`` falls)
after the header has entered the readout unit's output register, the
remaining payload words are sent as 0xFFFFFFFF and ``res_tlast`` closes the
packet at its stated length. If the channel is reset before that, or the
partition refuses the command, the header is sent with the error bit and
length zero. A fit that is aborted (its channel reset or its readout refused)
sends a type 2 header with the error bit and length zero, sets the "last fit
aborted" bit and leaves the valid flag clear. A channel reset aborts a fit
only while the fit reads its records. ``CORE_STAT[4]`` records an
aborted packet, including a prediction that was dropped while it waited for
its pattern words.

Requests that meet
------------------

The table gives the outcome wherever two requests can meet on one register,
unit or memory. Where it says that the order is free, a testbench must accept
either order.

=================== ============================== ==============================================
Resource            Requests that meet             Outcome
=================== ============================== ==============================================
Readout unit        ``CH_READ`` or ``CH_FIT``      Refused. The unit takes one job at a time,
                    while a readout is sent or a   whatever the channel. It is free again once
                    fit reads its records          its last word has left for the stream port,
                                                   which can still hold up to two words of the
                                                   packet. A fit holds it for about 22
                                                   ``core_clk`` cycles per non-empty bin and
                                                   one per empty bin, 2,800 cycles for a full
                                                   phase.
Solver              ``CH_FIT`` while the solver    Refused. A ``CH_READ`` is accepted once the
                    computes or sends a fit        fit has read all its records, and its
                                                   packet and the fit packet leave in either
                                                   order.
Coefficient table   ``PRED_CTRL`` while a fit job  ``PRED_CTRL`` refused.
                    is open or the solver is busy
Coefficient table   ``CH_FIT`` while a prediction  Not refused for that. The fit starts once
                    waits for its words or sends   the predictor has read its nine
                    its values                     coefficients, and the prediction uses
                                                   those, even if the fit replaces them
                                                   before the prediction ends.
Predictor           ``PRED_CTRL`` while a          Refused.
                    prediction is open
Pattern FIFO        ``PRED_DATA`` with 16 words    Refused, the word is not queued.
                    queued
Pattern FIFO        ``PRED_DATA`` while a          Accepted while the FIFO has room. The
                    prediction is open             prediction takes exactly ceil(L/32) words
                                                   from the head of the FIFO, and later words
                                                   stay queued for the next one.
Result stream       Readout, fit and prediction    Every packet leaves whole, one after the
                    packets ready together         other. The order is free.
``CH_CMD``          A second command written       The last command written is carried out. A
                    before the first is carried    STOP overtaken by RUN or HOLD while the
                    out                            channel still drains leaves the bins as they
                                                   are. Otherwise the stop runs to its end
                                                   (bins cleared) and the channel then starts
                                                   from stopped.
Channel             RUN written while a readout    RUN waits until the partition has handed
                    of the channel is open         over its last record. The packet is
                                                   complete.
Channel             STOP written while a readout   The stop waits in the same way, then clears
                    of the channel is open         the bins for about 520 channel cycles and
                                                   resets the partition. Words of the packet
                                                   that have not been formed by then are sent
                                                   as 0xFFFFFFFF, which happens only if the
                                                   stream stalls that long.
Channel             An accepted ``CH_READ`` and a  Either reaches the partition first. A
                    later RUN                      command that arrives first, or in the first
                                                   cycle of ``run``, gives a complete packet and
                                                   the run waits for it. A command that
                                                   arrives later is refused by the partition
                                                   and gives an error header.
Channel settings    ``CH_STEP``, ``CH_OFFSET``     Refused until the status reports the
                    soon after a STOP written to   channel stopped, with that STOP and its
                    ``CH_CMD``                     count.
Channel readout     ``CH_READ`` or ``CH_FIT``      Refused until the status reports the
                    soon after a HOLD written to   channel in hold, with that HOLD and its
                    ``CH_CMD``                     count.
``CORE_STAT[4]``    A read and a new abort in the  The flag stays set. The abort is reported by
                    same ``core_clk`` cycle        the next read, which may report an earlier
                                                   abort a second time.
Status registers    A read and a change of the     The read returns the value from before or
                    value in the same cycle        after the change. The order is free.
A lane's bank       Hits on one bin in             Every sample counts, whatever the spacing.
                    consecutive beats
=================== ============================== ==============================================

Accesses that meet a reset are covered under `Reset`_.

Fit
---

A fit reads phase p of channel c (127 bins) and solves for nine
coefficients by recursive least squares with a forgetting factor of one. All
arithmetic is on two's complement integers as written here, and the reference
model follows it bit for bit. ``>>`` is an arithmetic shift right (floor) and
``/`` is integer division of non-negative numbers (floor).

Pattern bits: b[0] to b[6] are 1, and b[i] = b[i-6] XOR b[i-7] for i = 7 to
126 (PRBS7, x^7 + x^6 + 1). Indices are taken modulo 127.

Observations. For bin n = 0 to 126 with merged count C > 0 and merged sum S,
the observation is y = (S << 16) / C, a Q16.16 average. Bins with C = 0 are
skipped. The regressor is x = (b[n], b[n-1], ..., b[n-7], 1).

State. Coefficients w0 to w8 are Q16.16, starting at zero. P is a symmetric
9 x 9 matrix in Q10.22, starting at 16 times the identity (0x04000000 on the
diagonal). Only P[i][j] with i <= j is kept.

For each observation in order of n:

1. ``Px[i] = sum of P[i][j] over j with x[j] = 1`` (36-bit sum), then
   saturated to a signed 32-bit number.
2. ``D = (1 << 22) + sum of Px[i] over i with x[i] = 1`` (40-bit sum), then
   limited to the range ``1 << 22`` to ``(1 << 31) - 1``.
3. ``r = (1 << 44) / D``, so that r is 1/D in Q10.22 (at most ``1 << 22``).
4. ``k[i] = (Px[i] * r) >> 22`` for i = 0 to 8, 64-bit product, kept as the
   low 32 bits (signed).
5. ``e = y - sum of w[i] over i with x[i] = 1``, kept as the low 32 bits.
6. ``w[i] = w[i] + ((k[i] * e) >> 22)``, low 32 bits.
7. ``P[i][j] = P[i][j] - ((k[i] * Px[j]) >> 22)`` for i <= j, low 32 bits.

Steps 1 to 7 use P and w as they stood before the observation, and the
Px and k of steps 1 and 4 of the same observation. ``P[i][j]`` with i > j
means ``P[j][i]``. A fit in which every bin is empty gives nine zero
coefficients and an ordinary fit packet.

The result is written to the coefficient table at address
``{c[1:0], p[2:0], i[3:0]}`` for i = 0 to 8, the valid flag of (c, p) is set
by the last write, and the fit packet is sent. The valid flag is cleared when
a fit of (c, p) starts and by ``core_rst_n``.

Fit time. ``FIT_CYCLES`` reports the time of the last fit. The solver has
``NUM_MULT`` (1 to 4, built with 1) pipelined 32 x 32 multipliers, and each
observation needs 63 multiplications, so the fit time per non-empty bin falls
nearly in inverse proportion to ``NUM_MULT``.

Prediction
----------

A prediction gives the waveform of channel c, phase p for a host pattern. The
host writes ``PRED_CTRL`` with the channel, phase and length L, then
ceil(L/32) words to ``PRED_DATA`` (bit 0 first; the bits of the last word
beyond L are ignored). The words may also be written before ``PRED_CTRL``.
Once all ceil(L/32) words are queued, the predictor sends the header and then
one value per ``core_clk`` cycle while ``res_tready`` is high:

``v[t] = w8 + sum of w[j] over j = 0..7 with q[t-j] = 1``, low 32 bits,

where q[0] to q[L-1] are the pattern bits and q[t] = 0 for t < 0.

Channel partition ports
-----------------------

``mpla_chan`` is placed four times. Its ports are ordinary synchronous ports
of the domain named, because the top's clock tree balances the channel
controller against the partition's flops.

====================== ==== ========== =============================================
Port                   Dir  Clock      Function
====================== ==== ========== =============================================
``ch_clk``             in   own        Gated channel clock
``ch_rst_n``           in   ch_clk     Channel reset, asserted by the controller
``smp_data[47:0]``     in   ch_clk     Sample bus (captured on the falling edge)
``smp_mark``           in   ch_clk     Pattern-start marker (falling edge)
``run``                in   ch_clk     Accumulate
``clear``              in   ch_clk     One-cycle pulse: zero all bins
``idle``               out  ch_clk     Not accumulating, not clearing, pipeline drained
``busy``               out  ch_clk     Readout active or record FIFO not empty
``sts_sat``            out  ch_clk     Saturation flag
``sts_locked``         out  ch_clk     Marked beat accumulated since ``run`` rose
``cfg_step[22:0]``     in   static     Step
``cfg_offset[22:0]``   in   static     Offset
``core_clk``           in   own        Core clock
``core_rst_n``         in   core_clk   Core reset (release synchronized at the top)
``rd_up``              out  core_clk   Both halves of the readout crossing are up
``rd_cmd_valid``       in   core_clk   Readout command (held until ``rd_cmd_done``)
``rd_cmd_phase[2:0]``  in   core_clk   Phase
``rd_cmd_all``         in   core_clk   All phases
``rd_cmd_done``        out  core_clk   One-cycle pulse: the command was taken or refused
``rd_cmd_refused``     out  core_clk   With ``rd_cmd_done``: the channel was not in hold
``rd_rec_valid``       out  core_clk   Record valid
``rd_rec_ready``       in   core_clk   Record ready
``rd_rec_sum[23:0]``   out  core_clk   Merged sum
``rd_rec_count[11:0]`` out  core_clk   Merged count
``rd_rec_bin[6:0]``    out  core_clk   Bin number n
``rd_rec_phase[2:0]``  out  core_clk   Phase
``rd_rec_last``        out  core_clk   Last record of the command
``scan_en``            in   static     Scan shift enable
``test_mode``          in   static     Test mode
``scan_in[1:0]``       in   -          Chain 0 ``ch_clk``, chain 1 ``core_clk``
``scan_out[1:0]``      out  -          Chain outputs
====================== ==== ========== =============================================

A readout command is accepted by the partition only while ``rd_up`` is
high, no readout is open and the channel is in hold: ``run`` and ``clear``
low in the cycle before and not pending, no clear running and the pipeline
drained. A command that arrives in the first cycle of ``run`` or ``clear`` is
taken, and the run or clear waits until the command's records have left the
FIFO. When ``rd_up`` falls, an open command is dropped: no more records come,
and the ``readout`` unit ends its packet as aborted.
