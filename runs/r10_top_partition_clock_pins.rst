Top, second core_clk plan: partition pins on buffers of their own, routing allowances
====================================================================================

``make top-final NUM_CORES=8`` and ``make check-flat-timing NUM_CORES=8``
on a working copy of the flow after ``70374f5``, from an empty top build
folder, with the partition of r09. No sign-off run: the run was judged by
flat timing, which is where r09 missed.

Changes against r09
-------------------

- Each partition's ``core_clk`` pin hangs on an ``sg13g2_buf_16`` of its own
  beside the pin, fed from the net of the tree's root buffer. In r09 the
  builder hung the pins on leaf buffers and chains of up to three delay
  buffers that the solver's clock gates shared, and the partition view's
  lumped pin capacitance (0.2818 pF) slowed those shared buffers in
  sign-off but not in flat timing (r09, the 0.074 ns difference on the
  worst path).
- The plan's window allowed for the growth from the placement estimate to
  the routed tree that r09 measured: 0.13 ns for the partitions' registers
  and 0.07 ns for the top's.

Results
-------

::

  core_clk plan: partition registers 2.180 to 2.562 ns, top registers 2.094 to 3.168 ns, window 2.312 to 2.580 ns
  core_clk plan: 37 delay buffers taken out, top registers 1.730 to 2.542 ns
  core_clk plan: 402 register groups delayed, top registers 2.299 to 2.762 ns, partitions 2.178 to 2.560 ns
  core_clk plan: MISS, top registers 2.299 to 2.762 ns outside the window 2.312 to 2.580 ns, domain spread 0.584 ns

  (flat, slow)
  setup                    core_clk      0.097      0.000        0
  hold                     core_clk      0.103      0.000        0
  core_clk: 5024 registers (392 in partitions), arrival 2.161 to 2.862 ns
  FAIL core_clk skew 0.701 ns at slow across both levels is within 0.5 ns
  FAIL core_clk insertion 2.862 ns to the top's registers at slow is within 2.7 ns

=============================================== ========== ==========
Item (slow corner, flat)                        r09        r10
=============================================== ========== ==========
Partition pins' registers, latest               2.814 ns   2.487 ns
Top registers                                   2.206 to   2.161 to
                                                2.710 ns   2.862 ns
``core_clk`` skew across both levels            0.607 ns   0.701 ns
``core_clk`` insertion within the top           2.710 ns   2.862 ns
Flat ``core_clk`` setup / flow's own after ECO  +0.125 /   +0.097 /
                                                +0.051     +0.097
=============================================== ========== ==========

Diagnosis
---------

- The pins' own buffers took the partitions' registers 0.33 ns earlier,
  and flat timing and the flow's own timing now agree on the worst
  ``core_clk`` path (+0.097 ns both), where they differed by 0.074 ns in r09.
  That part of the change stays.
- The allowance for the partitions was wrong once the pins had their own
  buffers: their registers came 0.07 ns earlier than estimated, not
  0.13 ns later. The window was therefore set late, and the plan put 402
  register groups on delay cells, some of which overshot its upper bound
  (estimate 2.762 ns, flat 2.862 ns).

The next attempt (r11) takes no allowance for the partitions, allows
0.10 ns for the top's latest registers and 0.03 ns for its earliest, and
counts a late excess twice when it picks a group's delay cell.
