Both levels rebuilt from an empty build folder: tree plan, plain channels, registered readout ready
===================================================================================================

``make signoff NUM_CORES=8`` with ``SIGNOFF_CHAN_JOBS=4`` on a clean clone of
commit ``32a0e7a``, with an empty build folder, started at 22:26 and
ended at 00:10 with 9 of its 10 steps passed. The partition took 13 minutes to its views and was signed off
(``signoff run signoff/mpla_chan.toml --record -j 4``) while the top was
built, which took 60 minutes from synthesis to GDS: 4 minutes of placement,
8 of the tree stage, 34 of routing (three antenna rounds) and 11 for the
two ECO rounds. The top's sign-off ran with ``-j 10`` beside the hand-off
and the project's own checks.

.. image:: images/r09_mpla_top_final.png
   :width: 100%

Causes and fixes
----------------

- **core_clk tree.** The tree builder balances the partitions' clock pins
  as macro sinks by the latency inside them, and its latency balancer then
  strung delay buffers ahead of the top's register trees and clock gates.
  In r08 the top's ``core_clk`` registers were clocked from 2.24 to 3.17 ns
  (flat, slow), and the ECO stage trimmed that after routing. The tree stage
  now plans the domain (``flow/top/clock_plan.tcl``): the partitions' pins
  are fed first, their registers' window is their pin arrival plus the
  latency that the slow view gives, and the top's registers are brought
  into the window that the insertion and skew limits leave, by taking out
  the balancer's delay buffers above late registers and hanging early
  register groups on a buffer of their own, with a delay cell ahead of it
  where needed. The ECO stage's clock trim is gone.
- **Plain channels.** The legalizer filled the channels with the cells that
  global placement had left over the partitions. Every legalization of the
  top now runs through one procedure that blocks the channels for logic,
  moves any logic cell found in them to their east mouth and legalizes it
  outside (``legalize`` in ``flow/top/views.tcl``). The ECO stage's channel
  move is gone.
- **Readout path.** ``u_chanN/u_reader/rd_up`` left the partition, passed
  ``u_readout`` and came back into the partition's clock gate enable through
  ``rd_rec_ready`` within one ``core_clk`` cycle (-0.032 ns flat in r08).
  ``rd_rec_ready`` now comes from a registered copy of ``rd_up``. A record is
  valid only once ``rd_up`` has been high for a cycle, so every transfer is
  the same as before (design review row T1); the bench passes unchanged,
  with the same fit time.
- **Scan length.** The shift simulation drove a chain's first bit just after
  the rising edge, so a chain that starts on the partition's falling-edge
  registers showed one cycle fewer than its registers (2,284 in 2,283
  cycles). That was read in r07 and r08 as a falling-edge register behind a
  rising-edge one. The chain trace finds none: the partition's chain 0
  starts with its 49 falling-edge registers, and the top's chains 0 to 3
  start with the partition's chain. The check now drives the first bit after
  the first register's active edge and fails any chain whose length in
  cycles differs from its register count; ``make check-scan-order-fault``
  shows it failing on a test chain that puts a falling-edge register behind
  a rising-edge one (3 registers in 2 cycles). The chain order is unchanged.

The tree stage's own estimate, before routing:

::

  core_clk plan: partition registers 2.317 to 2.685 ns, top registers 2.029 to 3.001 ns, window 2.235 to 2.650 ns
  core_clk plan: 20 delay buffers taken out, top registers 1.847 to 2.648 ns
  core_clk plan: 259 register groups delayed, top registers 2.236 to 2.648 ns, partitions 2.319 to 2.689 ns
  core_clk plan: met, domain 2.236 to 2.689 ns, spread 0.454 ns

Results
-------

``make signoff`` printed (``build/signoff_all``)::

  PASS chan_build (778 s)
  PASS top_build (3596 s)
  PASS signoff_chan (3596 s)
  PASS handoff, clock_tree_chan, layout (3 s), scan_shift (81 s), four_state (1 s)
  FAIL flat_timing
  build/signoff_all/signoff_chan.log:SIGNOFF PASS mpla_chan: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
  build/signoff_all/signoff_top.log:SIGNOFF PASS mpla_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

The lock check had nothing to compare in the clone, which has no lock
beside it; the repository's own copy of the limits passes it in CI. The
partition's sign-off figures equal r05's (setup +1.365 ns, hold
+0.062 ns). The top's: setup +0.0507 ns
(``u_solver/u_engine/diagonal[0]`` to ``g_lane[0].u_multiplier/b_q[28]``),
hold +0.0682 ns, DRC 0 markers of 862 rules (1,845 s), LVS clean, IR drop
0.163% (VSS) and 0.110% (VDD), power 76.2 mW, 35,468 cells as ``size``
counts them. Flat timing, slow corner::

  setup                    core_clk      0.125      0.000        0
  hold                     core_clk      0.165      0.000        0
  core_clk: 5024 registers (392 in partitions), arrival 2.206 to 2.814 ns
    earliest u_solver/u_engine/px_sum[8][22]$_SDFFE_PP0P_/CLK
    latest   u_chan1/u_reader/rd_rec_sum[16]$_DFFE_PN0P_/CLK
  FAIL core_clk skew 0.607 ns at slow across both levels is within 0.5 ns
  FAIL core_clk insertion 2.710 ns to the top's registers at slow is within 2.7 ns
  flat slow: 37 passed, 2 failed
  flat fast: 39 passed, 0 failed

Flat timing reads the worst ``core_clk`` path 0.074 ns better than sign-off
does. Timed flat with sign-off's own SPEF of the top, the path gives the
same slack to 0.1 ps, so the extraction is not the cause. The stage delays
of the data path agree; the launch clock differs from
``clkbuf_leaf_9_core_clk`` on (0.9095 against 0.9168 ns, then 0.159 against
0.177 ns through ``delaybuf_40_core_clk``). Those tree nets also drive
``u_chan1/core_clk``, which the partition's slow view gives a pin
capacitance of 0.2818 pF, the lumped internal clock net, while flat timing
sees the routed RC network behind the pin.

Before and after, by class (slow corner, flat timing unless named):

============================================== ================== ==================
Item                                           r08                r09
============================================== ================== ==================
``core_clk`` skew across both levels           0.814 ns           0.607 ns (miss)
``core_clk`` insertion within the top          2.950 ns           2.710 ns (miss)
Flat setup, worst ``core_clk`` endpoint        -0.050 ns (2)      +0.125 ns
Flat hold, recovery, removal, both corners     pass               pass
Logic cells in plain channels, placed          24                 0
Logic cells moved by the ECO stage             24                 0 (move removed)
Scan chains: length in cycles = registers      not checked        8 of 8
ECO: delay buffers trimmed, cells moved        33, 24             none (removed)
============================================== ================== ==================

Still open
----------

- ``core_clk`` skew and insertion. After routing, the partitions' registers
  were clocked 0.125 ns later than the tree stage's estimate (latest
  ``u_chan1/u_reader/rd_rec_sum[16]`` at 2.814 ns), the top's latest 0.062 ns
  later (2.710 ns) and its earliest 0.030 ns earlier
  (``u_solver/u_engine/px_sum[8][22]`` at 2.206 ns). The plan's 0.05 ns
  margin did not cover that. The next attempt gives the plan these growths
  as allowances (r10).
