Repeatable placement and the clock correction's estimate
========================================================

Placement that varied
---------------------

r14, r15 and r16 placed the top differently, with the same RTL, flow and
thread count, and with equal floorplans (their DEFs match line for line).
The place stage was run three times from r16's power grid database, two of
them in one clone and one in another, at four threads each. The runs
already differed before the first global placement::

  A  [INFO GPL-0006] Number of instances:             42253
  B  [INFO GPL-0006] Number of instances:             42250
  C  [INFO GPL-0006] Number of instances:             42253

and two more runs at one thread differed the same way (42252, 42253). The
cause is in the flow: the cells of each channel's strip were sorted with
``lsort -unique`` on their database handles, which hold the cells'
addresses. The strip's cells are fixed in that order before placement, so
each run fixed them in other places and the placer saw other dummy
instances. Commit ``d52feab`` sorts them by name. Two runs of the place
stage from the same database at four threads then wrote the same
``4_place.odb``, byte for byte.

The clock tree stage, run twice from that placement at two threads, still
differs in the orientation of 8 channel clock delay buffers
(``delaybuf_*_ch*_clk``) out of about 44,000 cells: its last step,
``optimize_mirroring``, mirrored 20,887 cells in one run and 20,885 in the
other, from the same HPWL. Run alone twice on one database, the mirroring
gave the same result, so the difference comes from the state it is given;
the cause was not traced.

r17
---

r17 ran ``make signoff NUM_CORES=8 SIGNOFF_CHAN_JOBS=4`` on a clean clone
of ``d52feab`` from an empty build folder (15:34 to 17:27). Both levels
ended ``SIGNOFF PASS`` (top setup +0.010 ns, hold +0.065 ns, 814,736 um2,
72.2 mW), and ten of the eleven project steps passed. Flat timing failed::

  core_clk: 5026 register and memory clock pins (392 in partitions), arrival 2.245 to 2.766 ns
    earliest u_chan2/u_reader/rd_rec_phase[1]$_DFFE_PN0P_/CLK
    latest   u_chan0/u_reader/rd_rec_sum[16]$_DFFE_PN0P_/CLK
  FAIL core_clk skew 0.521 ns at slow across both levels is within 0.5 ns

The ECO stage's clock correction had put a delay cell ahead of the
``core_clk`` buffer of each partition pin, ``sg13g2_buf_1`` on ``u_chan2``
and ``u_chan3`` in the first round and ``sg13g2_dlygate4sd1_1`` on
``u_chan0`` and ``u_chan1`` in the second. It expected them to add 0.10
to 0.12 ns, and reported the spread met both times, but after routing the
same stage measured 0.535 and 0.507 ns::

  core_clk correct: 1 sinks on u_chan0 from 2.179 to 2.473 ns on its buffer alone,
    now 2.298 to 2.592 ns on sg13g2_dlygate4sd1_1 ahead of its buffer
  core_clk correct: routed and extracted, top registers 2.253 to 2.573 ns,
    partitions 2.252 to 2.759 ns, domain spread 0.507 ns (MISS)

On the final database the delay cells add 0.25 ns (``buf_1``) and
0.39 ns (``dlygate4sd1``). The estimate was wrong because timing drops the
extracted parasitics of a net whose pins an edit moves. On r17's first-round
database, ``u_chan0``'s pin read 1.114 ns before any edit and 0.914 ns with
the buffer alone again after one trial, so every trial level read about
0.2 ns early. Commit ``c1b291b`` keeps, for each sink, the shift between
its arrival before the edits and the arrival with the present level
restored after them, judges every level with that shift, and clears the
shifts after the stage's extraction. Run on r17's routed database (the
first round's input), the corrected stage changes nothing::

  core_clk correct: 1 sinks on u_chan3 from 2.116 to 2.410 ns on its buffer alone,
    now 2.116 to 2.410 ns on its buffer alone (edits shift 0.123 ns)
  core_clk correct: 0 groups changed, top registers 2.254 to 2.578 ns,
    partitions 2.081 to 2.466 ns, domain spread 0.498 ns (met)

r17b
----

r17b ran ``make signoff`` again in r17's clone, pulled to ``9c6b952``
(the corrected estimate and the partition's own bench), at 17:28. Only the
ECO stages and the later ones were redone, since the stages are stamped by
content. Both levels ended ``SIGNOFF PASS`` (the partition with 29 checks,
its own bench catching 29 of 30 and 16 of 20 mutants; the top with 30,
setup +0.029 ns, hold +0.050 ns, 72.2 mW). Neither ECO round changed a
group, and flat timing missed by 7 ps::

  core_clk correct: routed and extracted, top registers 2.254 to 2.592 ns,
    partitions 2.091 to 2.485 ns, domain spread 0.501 ns (MISS)
  core_clk: 5026 register and memory clock pins (392 in partitions), arrival 2.085 to 2.592 ns
    earliest u_chan2/u_reader/rd_rec_phase[1]$_DFFE_PN0P_/CLK
    latest   u_predictor/out_valid_q$_DFFE_PN0P_/CLK
  FAIL core_clk skew 0.507 ns at slow across both levels is within 0.5 ns

The stage cannot close this gap with the levels it has. The lightest delay
cell adds 0.25 ns at a partition pin, which would make that partition the
domain's latest sink. Of the 246 top register groups whose registers
arrive after 2.50 ns, 216 hang on the
tree builder's nets, which the stage can only make later. Driving a
partition pin from ``sg13g2_buf_8`` in place of ``sg13g2_buf_16`` would add
0.08 ns, but with a slew of 0.25 ns at the pin (0.15 ns now), which the
partition's views were not characterized for; it was measured on r17's
database and not tried in a run.

========================================= ========== ========== ==========
Item                                      r16        r17        r17b
========================================= ========== ========== ==========
Top sign-off                              PASS       PASS       PASS
Top setup, slow / hold, fast (sign-off)   +0.078 /   +0.010 /   +0.029 /
                                          +0.052 ns  +0.065 ns  +0.050 ns
Top standard-cell area (um2)              816,852    814,736    814,696
``core_clk`` skew, flat, slow             0.471 ns   0.521 ns   0.507 ns
``core_clk`` flat setup, slow             +0.078 ns  +0.010 ns  +0.029 ns
``core_clk`` insertion in the top, slow   2.580 ns   2.573 ns   2.592 ns
Project steps passed                      11 of 11   10 of 11   10 of 11
========================================= ========== ========== ==========


.. image:: images/r17b_mpla_top_final.png
