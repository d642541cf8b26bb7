Clean make signoff with the routed clock correction
===================================================

``make signoff NUM_CORES=8 SIGNOFF_CHAN_JOBS=4`` on a clean clone of commit
``2e88739``, from an empty build folder, 05:57 to 07:42. The partition took
646 s to its views and the top 3,835 s to GDS. Afterwards
``signoff run signoff/mpla_chan.toml --release`` ran on the same build.

.. image:: images/r14_mpla_top_final.png

Verdicts
--------

::

  SIGNOFF PASS mpla_chan: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF FAIL mpla_top (not signed off): 29 passed; failed: electrical; not applicable: frozen, rebuilt, faults, record
  (release) SIGNOFF PASS mpla_chan: 30 passed; not applicable: frozen, rebuilt, levels, faults

  FAIL  electrical   15 of 19 items passed
        fail capacitance/func/slow_1p08V_125C: 3 pins over; worst u_solver/u_coef/u_macro/A_DOUT[22] 71.33 fF (at most 64), u_solver/u_coef/u_macro/A_DOUT[15] 69.86 fF (at most 64)
        fail capacitance/func/typ_1p20V_25C: 1 pins over; worst u_solver/u_coef/u_macro/A_DOUT[22] 65.11 fF (at most 64)

The third pin over at slow is ``A_DOUT[12]`` (65.75 fF). ``A_DOUT[22]`` and
``A_DOUT[15]`` each drive one ``sg13g2_buf_8`` repeater (``wire18236``,
``wire18258``), so most of the load is wire. The three repeaters stand 173
to 267 um from the pins (cell origin to pin, Manhattan). The check passed in r09. The
tree stage hung this memory's clock on a net of the ``core_clk`` plan, at
2.505 ns against the registers' mean of 2.367 ns, and the ECO stage left it
there. Why the repeaters stand far from the pins was not traced in this
session. The miss stands in ``signoff/pending``.

Every project step of ``make signoff`` passed: the hand-off (12 SDC files,
each within 2 ps of the flow's slack), the partition's clock tree check,
flat timing at both corners, the layout and channel check, scan shift, the
stop and restart check at the partition pins (RTL, and both netlists from
ones and three random starts) and the four-state check.

core_clk
--------

The tree stage planned from the latest partition, since the four spread
0.495 ns by the placement estimate. The first ECO round delayed every
partition by a ``sg13g2_dlygate4sd1_1`` and 8 top groups. Once routed, the
partitions came 0.11 to 0.21 ns later than the round had estimated (the
delay cells and their new nets were timed without wire), and the round's
own report read a spread of 0.542 ns. The second round lifted 44 top groups
and ended at 0.471 ns by its estimate.

::

  core_clk correct: routed and extracted, top registers 2.137 to 2.581 ns, partitions 2.277 to 2.679 ns, domain spread 0.542 ns (MISS)
  core_clk correct: routed and extracted, top registers 2.208 to 2.581 ns, partitions 2.277 to 2.679 ns, domain spread 0.471 ns (met)

  (flat, slow)
  core_clk: 5026 register and memory clock pins (392 in partitions), arrival 2.208 to 2.686 ns
    partitions 2.281 to 2.686 ns, top 2.208 to 2.581 ns
    memories 2.503 to 2.537 ns
  PASS core_clk skew 0.478 ns at slow across both levels is within 0.5 ns
  PASS core_clk insertion 2.581 ns to the top's registers at slow is within 2.7 ns
  PASS core_clk skew 0.289 ns at fast across both levels is within 0.5 ns
  FLAT TIMING PASS

=============================================== ========== ========== ==========
Item                                            r09        r11        r14
=============================================== ========== ========== ==========
``core_clk`` skew, flat, slow                   0.607 ns   0.590 ns   0.478 ns
``core_clk`` insertion within the top, slow     2.710 ns   2.615 ns   2.581 ns
Flat ``core_clk`` setup, slow                   +0.125 ns  -0.538 ns  +0.068 ns
Flat hold, fast, worst clock                    +0.165 ns  (pass)     +0.050 ns
Top sign-off setup / hold                       +0.051 /   -          +0.068 /
                                                +0.068 ns             +0.066 ns
Top power, workload, typical                    76.2 mW    -          73.4 mW
Partition standard-cell area                    265,254    265,254    247,666
                                                um2        um2        um2
=============================================== ========== ========== ==========

Other figures of the top's sign-off: DRC 0, LVS clean, IR drop 0.168% (VSS,
2.02 mV), 820,738 um2 of standard cells, mutants 27 of 30 and 19 of 20
(control), 98.4% of lines and 97.0% of branches. The partition's: setup
+1.366 ns, hold +0.050 ns, IR drop 0.072% (VDD), 8.93 mW.

``signoff run signoff/mpla_top.toml --release`` then ran on the same build,
with the miss in ``signoff/pending``:

::

  PASS  record       22 of 22 items passed
  SIGNOFF FAIL mpla_top (not signed off): 30 passed; failed: electrical; not applicable: frozen, rebuilt, faults

Not done: the repair of the three memory outputs.
