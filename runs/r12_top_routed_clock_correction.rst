Top, core_clk corrected on the routed database
=============================================

The ECO stage was run by hand, round after round, on the routed top of
r11 (its ``5_route.odb``, with the partition of r09), at eight threads, and
each result was judged by ``scripts/flat_timing.sh`` at both corners. The
rounds were steps in writing the stage, so each one started from the
previous round's database. No sign-off run was made, and nothing was
rebuilt from an empty folder (that is r13).

What the stage now does
-----------------------

- It draws the tree plan's window again from the extracted wires. Its late
  bound is the domain's latest register (the top's registers also stay
  under the insertion limit, less 0.03 ns), and its early bound lies the
  skew limit, less 0.03 ns, below that.
- Every group of the top's registers (the registers on one clock net) and
  every memory clock pin that lies outside the window gets the delay level
  that brings it in: a buffer of its own alone, or one of the plan's four
  delay cells ahead of it. Each level is timed in place, and of the levels
  inside the window the least delay is kept.
- A partition whose registers start before the window is delayed as a whole
  by a delay cell ahead of its pin's own buffer. The stage counts the
  partitions' registers 0.07 ns later than their pin's arrival plus their
  views' latency, the difference that flat timing found (below).
- It takes out strings of four or more single-load ``rebuffer*`` buffers on
  paths that fail setup, before its repair.
- It reports the domain again once its edits are routed and extracted
  (``reports/5_eco*_clock_correct.txt``).

Rounds
------

========= ============================================ ======== ======= ======= ==========
Round     Change                                       Skew     Insert. Setup   Hold fast
========= ============================================ ======== ======= ======= ==========
r11       flow of r11 (two ECO rounds)                 0.590    2.615   -0.538  (pass)
B, B2     window from extracted wires, partitions      0.548    2.615   -0.179  pass
          delayed (``sg13g2_dlygate4sd1_1``)
B3        buffer strings removed (93 cells)            0.548    2.615   +0.228  +0.057
C, D      partitions counted 0.07 ns later             0.476    2.623   +0.143  +0.057
E         memory clock pins counted, window middle     0.476    2.623   -0.004  +0.040
F         memory clock pins, least delay in window     0.476    2.623   +0.070  +0.057
========= ============================================ ======== ======= ======= ==========

Skew, insertion and setup are flat ``core_clk`` figures at the slow corner in
ns, and hold is flat ``core_clk`` hold at the fast corner.

::

  (B2, flat, slow)
  core_clk: 5024 registers (392 in partitions), arrival 2.181 to 2.729 ns
    partitions 2.428 to 2.729 ns, top 2.181 to 2.615 ns
  FAIL core_clk skew 0.548 ns at slow across both levels is within 0.5 ns

  (B2, the stage's own window from the views)
  core_clk correct: partition registers 2.362 to 2.651 ns, top registers 2.149 to 2.615 ns

  (C, flat, slow)
  core_clk: 5024 registers (392 in partitions), arrival 2.253 to 2.729 ns
    partitions 2.428 to 2.729 ns, top 2.253 to 2.623 ns
  PASS core_clk skew 0.476 ns at slow across both levels is within 0.5 ns
  PASS core_clk insertion 2.623 ns to the top's registers at slow is within 2.7 ns

Diagnosis
---------

The partitions' registers came 0.066 ns (earliest) to 0.078 ns (latest)
later in flat timing than the stage's estimate from the views. The view's
latency is a single value, which does not follow the slew at the pin, and a
delay cell ahead of the pin buffer slows that edge. The stage now adds
0.07 ns to the views' latency.

The setup miss of r11 (``u_divider/divisor_q`` into ``remainder``) was not
the clock: the routing stage's setup repair had hung 49 single-load buffers
(about 5 ns) on one divider net, and 44 on a second. With those strings
removed the path met with 0.23 ns to spare.

With the memories' clock pins counted, the coefficient memory
(``u_solver/u_coef/u_macro/A_CLK``, clocked at 2.061 ns) lay 0.19 ns before
the window. Set mid-window (2.482 ns, round E), its read paths into
``u_predictor/coef_q`` missed setup by 4 ps. Round F keeps the least delay
that reaches the window (2.285 ns estimated, 2.295 to 2.300 ns flat for
both memories), and flat timing then passed at both corners.

Not checked here: sign-off, DRC and LVS of these databases, the partition's
area removals (r10a), which r13 adds, and the repeatability of the 0.07 ns
offset on another partition build.
