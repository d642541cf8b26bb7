Top, third core_clk plan: allowances measured on r10
====================================================

``make top-final NUM_CORES=8`` and ``make check-flat-timing NUM_CORES=8``
on a working copy of the flow of commit ``e3752a9`` (before its two stop
conditions were added, which would not have stopped this run: the
partitions spread 0.356 ns), from an empty top build folder, with the
partition of r09. No sign-off run.

The partitions' pins keep their own buffers (r10). The window takes no
allowance for the partitions, 0.10 ns for the top's latest registers and
0.03 ns for its earliest, and a late excess counts twice when a group's
delay cell is chosen.

::

  core_clk plan: partition registers 2.208 to 2.564 ns, top registers 2.069 to 3.115 ns, window 2.230 to 2.550 ns
  core_clk plan: 31 delay buffers taken out, top registers 1.742 to 2.634 ns
  core_clk plan: 264 register groups delayed, top registers 2.230 to 2.634 ns, partitions 2.204 to 2.560 ns
  core_clk plan: MISS, top registers 2.230 to 2.634 ns outside the window 2.230 to 2.550 ns, domain spread 0.430 ns

  (flat, slow)
  setup                    core_clk     -0.538     -0.860        2
  core_clk: 5024 registers (392 in partitions), arrival 2.025 to 2.615 ns
    earliest u_solver/u_engine/u_divider/remainder[23]$_SDFFE_PP0P_/CLK
    latest   u_solver/u_engine/row_hit[8]$_DFF_PN0_/CLK
  FAIL core_clk skew 0.590 ns at slow across both levels is within 0.5 ns
  PASS core_clk insertion 2.615 ns to the top's registers at slow is within 2.7 ns

=============================================== ========== ========== ==========
Item (slow corner, flat)                        r09        r10        r11
=============================================== ========== ========== ==========
``core_clk`` skew across both levels            0.607 ns   0.701 ns   0.590 ns
``core_clk`` insertion within the top           2.710 ns   2.862 ns   2.615 ns
Flat ``core_clk`` setup                         +0.125 ns  +0.097 ns  -0.538 ns
=============================================== ========== ========== ==========

Diagnosis
---------

The insertion target is met and the skew is the lowest of the three runs,
but the divider's ``remainder`` registers were clocked 0.2 ns earlier than
the plan estimated (2.025 ns flat against a window from 2.230 ns), so the
path from ``u_divider/divisor_q[1]`` into ``remainder[8]`` lost setup
(-1.040 ns before the ECO stage, -0.329 ns after it, -0.538 ns flat). The
plan times its groups at the placement estimate, and a group's error after
routing was larger than any allowance of one run can cover.

The flow of commit ``32a0e7a``, which gave ``SIGNOFF PASS`` at both levels
in r09, stays the project's flow. The next attempt should judge the plan
on the routed tree: keep the partitions' pin buffers of r10, and move
the groups' delays into a routed-database stage that times them with
extracted wires.
