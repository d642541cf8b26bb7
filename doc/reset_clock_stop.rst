Channel reset and clock stop
============================

Each channel can be stopped and started while the other three keep running.
A stopped channel has its clock gated off at the root of its partition's tree
and its partition held in reset, so it draws no dynamic power and carries no
state that could be wrong when it starts again. This page describes how the
channel controller ``chan_ctrl`` and the partition ``mpla_chan`` do that, and
what you must keep when you integrate the block.

The controller
--------------

There is one ``chan_ctrl`` per channel at the top. It runs on the ungated
forwarded clock ``chN_clk`` and holds three things: the clock gate that
drives the partition's ``ch_clk``, the flop that drives ``ch_rst_n``, and the
state machine that sequences them. ``presetn`` resets the controller through
a two-stage synchronizer on ``chN_clk``. After reset the controller runs the
partition's clock with ``ch_rst_n`` low for four cycles, releases it, clears
the bins, asserts ``ch_rst_n`` again and gates the clock four cycles later.
The channel is then stopped.

Commands come from the APB registers on ``pclk``. Each bit of the two-bit
command passes a two-stage synchronizer, and a new code is accepted only when
two successive synchronized samples agree, so a code that changes from run to
hold is never seen as stop. The controller reports its state and the command
that it accepted back to ``pclk`` in the same way, and the register block
refuses a configuration write or a readout unless both its own command and
the reported state agree.

Stopping
--------

A stop lowers ``run``. The partition takes no beat later than five cycles
after ``run`` falls at its pins and drains its lane pipelines. When the
partition reports ``idle`` and not ``busy``, the controller pulses ``clear``,
and the partition writes zero to all 1024 words of its four banks through
both ports in 512 cycles. The controller then asserts ``ch_rst_n``, keeps the
clock running for four cycles so that every synchronous clear inside the
partition takes effect, and gates the clock.

The controller applies ``run``, ``clear`` and the stop only while ``busy`` is
low. A readout that is open when a stop is commanded therefore finishes first.
If a readout command and ``run`` or ``clear`` reach the partition in the same
cycle, the partition keeps ``run`` or ``clear`` pending until the readout has
finished, and refuses readout commands while either is high or pending.

Starting
--------

A start enables the clock gate with ``ch_rst_n`` still low, releases
``ch_rst_n`` after the second gated edge and raises ``run``. The partition
takes its first beat within seven cycles of the first gated edge. Because the
pattern phase is unknown after any rise of ``run``, beats are taken in but
nothing is accumulated until the first beat with the marker set. The same rule
holds when a channel goes from hold back to run.

Reset of the readout crossing
-----------------------------

The partition's record FIFO and readout command handshake each have a half on
``ch_clk`` and a half on ``core_clk``. Either reset clears both halves, but no
half is reset asynchronously by the other domain's reset, because that would
change ``busy`` or ``rd_*`` in the middle of a cycle of a domain that is still
running. Instead each half drives a link flag that is low while it is in
reset and for four of its own cycles after. The peer sees the flag through a
two-stage synchronizer and clears itself on its own clock. The Gray pointers
cross through four stages, so a half always sees its peer go down before it
can see a pointer move back to zero. The core side's ``rd_up`` is high only
when both halves are up, and the ``readout`` unit ends an open packet as
aborted when it falls. The pattern FIFO between ``pclk`` and ``core_clk``
follows the same scheme.

Timing at integration
---------------------

The channel's clock domain spans both levels. The controller's flops and the
partition's flops are balanced by the top's clock tree within the 0.5 ns skew
budget, so ``ch_rst_n``, ``run``, ``clear``, ``idle`` and ``busy`` are
ordinary synchronous paths, and recovery and removal of ``ch_rst_n`` are
checked like setup and hold in flat timing at the slow and fast corners. The
clock gate sits at the root, before the top's tree branches into the
partition, so the gate's enable is timed against the ungated clock. In scan
mode ``test_mode`` opens the gate and bypasses the reset synchronizers.
