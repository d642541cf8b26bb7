Clean make signoff with the routed clock correction: two stopped attempts
=========================================================================

``make signoff NUM_CORES=8 SIGNOFF_CHAN_JOBS=4`` from an empty build folder
on clean clones, twice. Both attempts stopped in the top's flow. The
partition was rebuilt and signed off in both.

Partition
---------

With the area removals of r10a the partition ended ``SIGNOFF PASS`` with 29
checks (the lock check now applies, since the clone sat beside the lock),
and ``runs/signoff.csv`` was renewed by ``--record``. ``make area-breakdown``
gave 247,666 um2 of standard cells, the figure of r10a.

::

  SIGNOFF PASS mpla_chan: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  setup_slack_ns=1.3659 hold_slack_ns=0.05027 cell_area_um2=2.4767e+05 power_mw=8.9345

================================ ============ ============
Partition (slow unless noted)    r09          r13
================================ ============ ============
Standard-cell area               265,254 um2  247,666 um2
Clock tree buffers               26,623 um2   17,805 um2
Hold delay cells and buffers     12,391 um2   8,669 um2
Tie cells                        8,368 um2    3,324 um2
Power, workload                  9.80 mW      8.93 mW
Setup / hold (fast)              +1.365 /     +1.366 /
                                 +0.062 ns    +0.050 ns
``core_clk`` view latency        1.052 to     1.006 to
                                 1.307 ns     1.300 ns
================================ ============ ============

First attempt (commit ``7247180``)
----------------------------------

The tree stage stopped on the plan's own check. With the partition's new
views and the placement estimate of the four pin nets, the partitions'
registers spread 0.484 ns, over the 0.45 ns that the plan allows:

::

  core_clk plan: partition registers 2.078 to 2.562 ns, top registers 1.952 to 3.271 ns, window 2.142 to 2.428 ns
  Error: cts.tcl, 164 core_clk plan: no window, the partitions' registers spread from 2.077815 to 2.562358 ns

Since the ECO stage now delays each partition at its pin, the plan takes the
latest partition alone when they spread wider (commit ``4552dda``).

Second attempt (commit ``4552dda``)
-----------------------------------

The tree stage planned from the latest partition and routing ended clean.
The first ECO round corrected 9 groups and delayed all four partitions by a
``sg13g2_dlygate4sd1_1``, and its routed result read a domain spread of
0.499 ns by the views. The second round stopped in its placement check:

::

  core_clk correct: partition registers 2.338 to 2.674 ns, top registers 2.175 to 2.669 ns, window 2.204 to 2.674 ns
  [WARNING DPL-0005] Overlap check failed (1).
   u_chan3_core_clk_buffer_delay (sg13g2_dlygate4sd1_1) overlaps u_chan3_core_clk_buffer (sg13g2_buf_16)
  [ERROR DPL-0033] detailed placement checks failed.

``u_chan3``'s latest register was the window's own bound, and rounding put
it outside, so the stage tried every level of its pin buffer. Level 0 took
the delay cell out and level 1 made it again under the same name on top of
the buffer, and the stage then locked it there as an unchanged cell. Commit
``2e88739`` locks only cells unchanged in master and place, and leaves a
group on the bound alone.

The second round was then run again by hand with that commit's scripts on
the first round's database, and judged by flat timing:

::

  core_clk correct: 4 groups changed, top registers 2.199 to 2.669 ns, partitions 2.338 to 2.674 ns, domain spread 0.475 ns (met)
  core_clk correct: routed and extracted, top registers 2.203 to 2.669 ns, partitions 2.338 to 2.674 ns, domain spread 0.471 ns (met)

  (flat, slow)
  core_clk: 5026 register and memory clock pins (392 in partitions), arrival 2.203 to 2.693 ns
    partitions 2.338 to 2.693 ns, top 2.203 to 2.669 ns
    memories 2.376 to 2.549 ns
  PASS core_clk skew 0.490 ns at slow across both levels is within 0.5 ns
  PASS core_clk insertion 2.669 ns to the top's registers at slow is within 2.7 ns
  FLAT TIMING PASS

Flat ``core_clk`` setup was +0.029 ns at slow and hold +0.061 ns at fast,
and every other clock met both. The partitions' latest register came
0.019 ns later in flat timing than the stage's estimate with its 0.07 ns
offset, so the new partition's offset is nearer 0.09 ns on the late side.
The skew is met with 0.010 ns to spare.

Not run on these databases: sign-off of the top, DRC, LVS, the hand-off and
the project's layout, scan and stop-pin checks. The rebuild from an empty
folder at commit ``2e88739`` is r14.
