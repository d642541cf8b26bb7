Clean make signoff with the memory output repair and the shared delay fix
=========================================================================

r15 ran ``make signoff NUM_CORES=8 SIGNOFF_CHAN_JOBS=4`` on a clean clone of
commit ``8463d48`` (pulled to ``2c29fa8``, which only empties the pending
list, before the top's sign-off step), from an empty build folder, 08:54 to
10:35. r16 ran the same command on a clean clone of ``ce7644a``, 11:40 to
13:15.

Verdicts
--------

::

  r15  SIGNOFF PASS mpla_chan: 29 passed
  r15  SIGNOFF FAIL mpla_top: 23 passed; failed: gatesim, equiv, rtl, structure, power, ir, constrained
       fail undriven: 1 undriven nets and pins ...: u_solver_u_scratch_u_macro_clock_buffer.A
  r16  SIGNOFF PASS mpla_chan: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  r16  SIGNOFF PASS mpla_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Every project step of ``make signoff`` passed in both runs (11 of 11).

r15: scratch memory clock
-------------------------

The tree stage hung the scratch memory's clock buffer on the delay net of a
``core_clk`` plan buffer (``clknet_leaf_234_core_clk_regs_plan_buffer``). The
ECO stage's correction removed that delay cell for its own buffer and
destroyed the net, which left the memory's clock buffer without an input.
The fits then read garbage, so every gate-level run failed. The fix in
``ce7644a`` moves every load of such a delay net to the delay's input, and
the ECO stage now stops on any pin that its edits leave without a net. A
rerun of the first ECO round on r15's routed database printed::

  core_clk correct: clknet_leaf_234_core_clk_regs_plan_buffer_delay removed ahead of
    clknet_leaf_234_core_clk_regs_plan_buffer and of u_solver_u_scratch_u_macro_clock_buffer/A

Flat timing passed on r15 because its skew counted only pins that a clock
reaches (one memory). ``scripts/flat_timing.tcl`` now fails on a register or
memory clock pin that no clock reaches. On r15's final database it printed
``FAIL clock pins: 1 register and memory clock pins reached by no clock:
u_solver/u_scratch/u_macro/A_CLK``.

Memory output capacitance
-------------------------

The ECO stage now moves a memory output's lone repeater beside the pin when
the extracted load is over 56 fF (limit 64 fF). On r14's routed database a
trial round moved the three repeaters of ``A_DOUT[22]``, ``[15]`` and
``[12]`` (71.3, 69.9 and 65.7 fF) and left no capacitance miss, with setup
unchanged at +0.07 ns. In r15 and r16 the routed tops had no memory output
within the guard, so the step moved nothing, and ``electrical`` passed.
The placement differed from r14's although the RTL and flow up to routing
were the same: the netlists differ only in the clone's path in ``src``
attributes. Why that changes placement was not traced.

=============================================== ========== ==========
Item                                            r14        r16
=============================================== ========== ==========
Top sign-off                                    FAIL       PASS
Top setup, slow / hold, fast (sign-off)         +0.068 /   +0.078 /
                                                +0.066 ns  +0.052 ns
Memory output capacitance, worst, slow          71.3 fF    under 64
``core_clk`` skew, flat, slow                   0.478 ns   0.471 ns
``core_clk`` insertion within the top, slow     2.581 ns   2.580 ns
Top standard-cell area                          820,738    816,850
Top power, workload, typical                    73.4 mW    72.4 mW
=============================================== ========== ==========

Release run on r16
------------------

``signoff run signoff/mpla_chan.toml --release`` and ``signoff run
signoff/mpla_top.toml --release`` ran on r16's build folder, with the clone
pulled to commit ``3a35de6``: its flow and RTL are those of ``ce7644a``, so
no stage was redone, and its bench joins the races checks to the seeded
``review_cases`` run. The partition took 5 minutes and the top 22::

  SIGNOFF PASS mpla_chan: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS mpla_top: 31 passed; not applicable: frozen, rebuilt, faults
  PASS  record       22 of 22 items passed
  PASS  mutants      2 of 2 items passed       (top: 27 of 30, 19 of 20)
  PASS  coverage     3 of 3 items passed       (top: 98.6% lines, 97.1% branches)
  PASS  gatesim      24 of 24 items passed

The top's coverage rose from 98.4% to 98.6% of lines with the races run.
The surviving mutants are those of r16's record run.

.. image:: images/r16_mpla_top_final.png
