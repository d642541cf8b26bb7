Channel reset and clock stop
============================

Each channel can be stopped and started while the other three keep running.
A stopped channel has its clock gated off at the root of its partition's tree
and its partition held in reset, so it draws no dynamic power and carries no
state that could be wrong when it starts again. The channel controller
``chan_ctrl`` and the partition ``mpla_chan`` do this as follows.

The controller
--------------

There is one ``chan_ctrl`` per channel at the top. It runs on the ungated
clock ``chN_clk`` and holds the clock gate that drives the partition's
``ch_clk``, the flop that drives ``ch_rst_n``, and the state machine that
sequences them. ``presetn`` resets it through a two-stage synchronizer on
``chN_clk``. After reset the controller runs the partition's clock with
``ch_rst_n`` low for four cycles, releases it, clears the bins, asserts
``ch_rst_n`` again and gates the clock four cycles later. The channel is then
stopped.

Commands come from the APB registers as a five-bit word, the two-bit code and
a three-bit Gray count of ``CH_CMD`` writes. Every bit passes a two-stage
synchronizer, and a word is taken only when two successive samples agree, so
a code that changes from run to hold is never seen as stop. The state, the
command taken, its count and the partition's flags return to ``pclk`` the same
way. A configuration write or a readout request is refused unless the
register block's command, the reported state and command and the echoed count
all agree.

Stopping
--------

A stop from run lowers ``run`` once the partition reports ``busy`` low. The
partition takes no beat later than five cycles after ``run`` falls at its
pins and drains its lanes. At least four cycles later, when the partition
reports ``idle`` and not ``busy``, the controller pulses ``clear``, and the
partition writes zero to all 1024 words of its four banks through both ports
in 512 cycles. A stop from hold goes to that clear at once. When the clear is
done the controller asserts ``ch_rst_n``, keeps the clock running for four
cycles so that every synchronous clear inside the partition takes effect, and
gates the clock.

Because ``run``, ``clear`` and the stop wait for ``busy`` low, a readout that
is open when a stop is commanded finishes first. A readout command that
reaches the partition in the first cycle of ``run`` or ``clear`` is taken, and
the run or clear waits until its records have left the FIFO. From the next
cycle on, commands are refused while either is high or pending. A RUN or HOLD
taken while a stop from run is still draining sends the channel straight back
to run or hold with its bins kept. After the drain the stop runs to its end.

Starting
--------

A start opens the clock gate for the edge after the command is taken, with
``ch_rst_n`` still low. On the second gated edge the controller releases
``ch_rst_n`` and, for RUN, raises ``run``. The partition takes its first beat
within seven cycles of the first gated edge. Because the pattern phase is
unknown after any rise of ``run``, from stopped or from hold, beats are taken
in but nothing is accumulated until the first beat with the marker set.

Reset of the readout crossing
-----------------------------

The partition's record FIFO and command handshake each have a half on
``ch_clk`` and a half on ``core_clk``. Either reset clears both halves, but
never asynchronously from the other domain, because that would change
``busy`` or ``rd_*`` in mid-cycle of a domain that is still running. Each half
drives a link flag instead, seen by its peer through a two-stage
synchronizer. The core half raises its flag four cycles after its reset and
clears itself while either flag is low. The channel half clears itself while
its own flag is low and raises it four or more cycles after its reset, once
it sees the core flag high, the core side's read pointer and toggle cleared
and no read left in flight. The Gray pointers and the answer toggles cross
through four stages, and the command toggle through three and only while the
core flag is seen high, so a half sees its peer go down before it can see a
pointer move back to zero or a toggle cleared. The records and the command
fields have no reset. They are held from the toggle or pointer that announces
them until the next one, so a reset never changes a value that the other half
is taking.
``rd_up`` is high only when both halves are up, and the ``readout`` unit ends
an open packet as aborted when it falls.

The pattern FIFO and the register bridge between ``pclk`` and ``core_clk``
use a stricter link, in which a side raises its flag four cycles after its
peer has acknowledged seeing it down. Their pointers and toggles cross
through four stages. The pattern words, the bridge's request payload and its
answer have no reset, so a request or an answer that is crossing when either
reset falls arrives as it was sent.

Timing at integration
---------------------

The channel's clock domain spans both levels. The top's tree balances the
controller's flops against the partition's within the 0.5 ns skew budget, so
``ch_rst_n``, ``run``, ``clear``, ``idle`` and ``busy`` are ordinary
synchronous paths, and recovery and removal of ``ch_rst_n`` are checked in
flat timing at the slow and fast corners. The gate sits at the root of the
partition's branch, so its enable is timed against the ungated clock. In scan
mode ``test_mode`` opens the gate and drives ``ch_rst_n`` from ``presetn``
past the synchronizer.
