Finer clock correction and a clean sign-off of the head
=======================================================

The correction's faults
-----------------------

r17b missed the ``core_clk`` skew across both levels by 7 ps (0.507 ns
against 0.5 ns). Its earliest sinks were ``u_chan2``'s registers, and the
ECO stage's clock correction left that partition on its pin buffer alone.
Two faults in the stage kept it there.

The lightest delay level was ``sg13g2_buf_1`` ahead of the pin's buffer,
which adds about 0.25 ns once routed, so any level would have made the
partition the domain's latest sink. A probe on r17b's routed top put each
cell ahead of the four partition pin buffers in turn, with the edited nets
unextracted::

  u_chan2 ahead sg13g2_buf_8         added 0.110 slew 0.139
  u_chan2 ahead sg13g2_buf_4         added 0.166 slew 0.139
  u_chan2 ahead sg13g2_buf_2         added 0.159 slew 0.139
  u_chan2 ahead sg13g2_buf_1         added 0.198 slew 0.140
  u_chan2 ahead sg13g2_dlygate4sd1_1 added 0.312 slew 0.140

The pin's slew stays that of its ``sg13g2_buf_16``. Commit ``5a9cbe4``
puts ``sg13g2_buf_8`` and ``sg13g2_buf_2`` ahead of the plan's levels.

Run with the finer levels on r17's routed database, the stage still kept
``u_chan2`` where it was. Its report, which now lists every level, showed
why::

  core_clk correct:   u_chan2 on its buffer alone: 2.175 to 2.469 ns with the shift, error 0.0005
  core_clk correct:   u_chan2 on sg13g2_buf_8 ahead of its buffer: 2.190 to 2.484 ns with the shift, error 0.0007
  core_clk correct: 1 sinks on u_chan2 from 2.081 to 2.375 ns on its buffer alone, ...

The present level is timed first, before any net is edited, but the edits'
shift (0.094 ns, from ``c1b291b``) was added to it as to the edited trials.
The partition therefore seemed to lie inside the window that it missed.
Commit ``13b8bf5`` judges the present level by its arrivals before the
edits. On the same database the stage then delays both early partitions::

  core_clk correct:   u_chan2 on its buffer alone: 2.081 to 2.375 ns, error 0.0422
  core_clk correct:   u_chan2 on sg13g2_buf_8 ahead of its buffer: 2.190 to 2.484 ns, error 0.0007
  core_clk correct: 2 groups changed, top registers 2.254 to 2.578 ns, partitions 2.125 to 2.514 ns, domain spread 0.453 ns (met)
  core_clk correct: routed and extracted, top registers 2.253 to 2.598 ns, partitions 2.137 to 2.589 ns, domain spread 0.462 ns (met)

r18
---

r18 ran ``NUM_CORES=8 bash scripts/signoff.sh`` (what ``make signoff``
runs) on a clean clone of ``13b8bf5`` from an empty build folder, from
20:02 to 21:53. Both levels ended ``SIGNOFF PASS``, the partition with 29
checks and the top with 30, and all eleven project steps passed. The
partition's figures equal r16's and r17's. The top's databases are not
byte for byte those of r17, but the ECO stage's correction read the same
arrivals and made the same choices as in the run on r17's routed database
above, to the picosecond. Flat timing::

  core_clk: 5026 register and memory clock pins (392 in partitions), arrival 2.131 to 2.608 ns
    earliest u_chan1/u_reader/rd_rec_phase[1]$_DFFE_PN0P_/CLK
    latest   u_chan3/u_reader/rd_rec_sum[16]$_DFFE_PN0P_/CLK
  PASS core_clk skew 0.477 ns at slow across both levels is within 0.5 ns
  PASS core_clk insertion 2.598 ns to the top's registers at slow is within 2.7 ns
  PASS core_clk skew 0.247 ns at fast across both levels is within 0.5 ns

Flat setup is +0.012 ns on ``core_clk`` at slow, and flat hold +0.050 ns
at fast. The delay of the two partitions cost the top 17 ps of setup
against r17b (sign-off +0.012 ns, against +0.029 ns).

``signoff run --release`` then ran on r18's build folder, with the clone
pulled to ``833a614``, which changes only the front-end check script. The
partition took 9 minutes and the top 21::

  SIGNOFF PASS mpla_chan: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS mpla_top: 31 passed; not applicable: frozen, rebuilt, faults
  PASS  record       22 of 22 items passed
  PASS  mutants      2 of 2 items passed       (top: 27 of 30, 19 of 20)
  PASS  coverage     3 of 3 items passed       (top: 98.6% lines, 97.1% branches)
  PASS  gatesim      24 of 24 items passed

========================================= ========== ========== ==========
Item                                      r16        r17b       r18
========================================= ========== ========== ==========
Top sign-off                              PASS       PASS       PASS
Top setup, slow / hold, fast (sign-off)   +0.078 /   +0.029 /   +0.012 /
                                          +0.052 ns  +0.050 ns  +0.057 ns
Top standard-cell area (um2)              816,852    814,696    814,733
Top power, workload, typical              72.4 mW    72.2 mW    72.3 mW
``core_clk`` skew, flat, slow             0.471 ns   0.507 ns   0.477 ns
``core_clk`` insertion in the top, slow   2.580 ns   2.592 ns   2.598 ns
Partition pins delayed by the correction  none       none       ``u_chan2``,
                                                                ``u_chan3``
Project steps passed                      11 of 11   10 of 11   11 of 11
========================================= ========== ========== ==========

After r18, the scan shift check was changed to drive and sample each chain
inside the port windows of the shift constraints (design review row T7).
Run again on r18's final netlists (``make check-scan`` with ``CHECKS_CHAN``
and ``CHECKS_TOP`` set to r18's build), it passed on every chain::

  PASS scan: chain 0 shifted 2348 bits through 2284 registers in 2283 cycles, every bit as shifted in
  PASS scan: chain 0 shifted 2393 bits through 2329 registers in 2328 cycles, every bit as shifted in
  PASS scan: chain 4 shifted 5088 bits through 5024 registers in 5024 cycles, every bit as shifted in

The top's setup margin is now 12 ps. The correction does not weigh data
slack when it picks a level; the ECO stage's timing repair after it met
setup at +0.01 ns in both rounds.

.. image:: images/r18_mpla_top_final.png
