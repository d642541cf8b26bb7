Crossing repair: both levels laid out and signed off again
==========================================================

The change
----------

Commit ``4fff3e9`` repairs three faults of the clock crossings, which broke
design review row S5 ("Neither half of a crossing is reset asynchronously
by the other domain's reset") or the specification's crossing rule:

- ``apb_core_bridge``: ``core_rst_n`` cleared ``answer_error_q`` and
  ``answer_data_q`` while the answer toggle was already in the register
  side's synchronizer. A ``PRED_CTRL`` write that the core side had refused
  then completed without ``apb_pslverr`` when ``core_rst_n`` fell about
  50 ns after the refusal. The answer registers now have no reset and hold
  the core side's own answer to the request until the next one.
- ``apb_core_bridge``: ``presetn`` cleared ``payload_q`` while the request
  toggle was already in the core side's synchronizer. The core side then
  decoded code 0 (``CORE_STAT``) and cleared ``CORE_STAT[4]``. The payload
  now has no reset.
- ``mpla_chan``: the bound on the ``core_clk`` to ``ch_clk`` synchronizer
  inputs, the Gray read pointer among them, was 9.0 ns, above the
  ``core_clk`` period of 8.695 ns. It is now 8.0 ns in ``func`` and
  ``shift``, as is the bound on the command fields.

The partition's crossing is built the same way, so it was mended too: the
command fields (``u_reader.command_phase``, ``command_all``) have no reset,
the command toggle passes three ``ch_clk`` stages (one more than the core
link flag) and counts only while that flag is seen up, and the answer
toggles pass four ``core_clk`` stages (two more than the channel link
flag). A toggle that its own side's reset clears therefore arrives after
the link flag has fallen. The partition gains five synchronizer registers.

Commit ``550f546`` adds the bench tests ``bridge_core_reset`` (case 1: a
refused ``PRED_CTRL``, then a ``CORE_STAT`` read behind a stalled
readout, each with ``core_rst_n`` swept across the access in 2.5 ns steps) and ``bridge_presetn`` (case 2: a
``FIT_VALID`` read with ``presetn`` swept across the request after an
aborted readout, then a ``CORE_STAT`` read that must return ``0x10``). On
the RTL of ``45f7640``, before the repair, ``bridge_core_reset`` failed
with 12 errors and ``bridge_presetn`` with 9; on ``4fff3e9`` both pass.
They run inside the runs ``resets_core`` and ``resets_presetn``
(``35c7526``), since the sign-off design check allows at most 12 bench
runs. The bench measured the window in which an answer given before
``core_rst_n`` fell can still complete: 59.9 ns, the third ``pclk`` edge
after the fall (figures ``bench_core_reset_answer_ns`` and
``bench_core_reset_answer_pclk``).

A trial with four command synchronizer stages in the partition made the run
``review_cases,races`` (seed 3) fail with "never met" on the
``CORE_STAT[4]`` sweep, whose windows follow the RTL's timing; three stages
with the link gating pass it. That sweep's dependence on the RTL's timing
is listed in the README.

r19: partition output hold
--------------------------

r19 built both levels from ``cefae0f``. The partition's sign-off failed one
check, ``slack``: output hold at the fast corner was -0.023 ns on
``rd_rec_sum[14]`` and ``rd_rec_phase[0]``. The flow's hold repair
(``repair_timing -hold``) leaves port endpoints alone, and these outputs
leave registers through their port buffers with nothing between. The top
build was stopped at its clock tree stage.

Commit ``26e6f25`` puts an ``sg13g2_dlygate4sd1_1`` ahead of the port
buffer of each output with less than a set hold margin at the fast corner,
after global routing's hold repair. With a margin of 0.1 ns it placed 7
cells and left output hold at +0.008 ns; the flat timing of both levels
has read a partition's hold a few ps worse than its view, so the margin is
0.2 ns: 33 cells, hold +0.051 ns, every port path +0.149 ns or more, and
partition setup +1.072 ns (+1.228 ns before the step).

r20: flat setup into a partition's clock gate
---------------------------------------------

r20 built both levels from ``26e6f25`` (bench list of ``35c7526``). The
partition ended ``SIGNOFF PASS`` with 29 checks. The top's sign-off passed
every check that had ended (among them ``slack``, ``gatesim``, ``mutants``,
``routing`` and ``ir``) when the machine running it was shut down; ``drc``,
``levels`` and ``record`` had not ended. Of the project steps, flat timing
failed: ``core_clk`` setup -0.019 ns at the slow corner on one endpoint,
the clock gate enable of ``u_chan0/u_reader``, reached from
``u_readout/channel_q[0]`` through two ``sg13g2_buf_1`` with slews of
0.99 ns and 1.06 ns (0.169 pF on the second), the partition pin
``rd_rec_ready`` and a hold delay cell. The partition's view, which gives
the pin a scalar setup of 1.942 ns, gave that path +0.464 ns, so the ECO
stage, which sized a partition input's driver only below 0.3 ns of slack,
left it alone. Commit ``9a06a15`` sizes the driver of a partition input to
``sg13g2_buf_8`` whenever the slew there is above 0.4 ns and the views'
slack is less than the slew.

A run of the ECO stage of ``9a06a15`` on r20's routed top (r21) was cut
off with its machine before it ended; it gave no figures.

r22
---

r22 ran ``NUM_CORES=8 bash scripts/signoff.sh`` (what ``make signoff``
runs) on a clean clone of ``9a06a15`` from an empty build folder, from
12:47 to 14:40. The partition built in 11.5 minutes and the top in 64.
Both levels ended ``SIGNOFF PASS``, the partition with 29 checks and the
top with 30, and all eleven project steps passed::

  SIGNOFF PASS mpla_chan: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS mpla_top: 30 passed; not applicable: frozen, rebuilt, faults, record
  signoff: 11 passed, 0 failed

The partition's figures equal r20's. The top's ECO stage, whose input
sizing is the only change since r20, sized two drivers and made the same
clock correction as in r20 (``u_chan3`` delayed in the second round)::

  ECO: place15522 (sg13g2_buf_1 to sg13g2_buf_8) drives u_chan0/rd_rec_ready, slew 1.069 ns and slack 0.374 ns at slow
  ECO: place15523 (sg13g2_buf_1 to sg13g2_buf_8) drives u_chan3/rd_rec_ready, slew 1.443 ns and slack 0.116 ns at slow
  core_clk correct: routed and extracted, top registers 2.201 to 2.667 ns, partitions 2.152 to 2.576 ns, domain spread 0.515 ns (MISS)
  core_clk correct: routed and extracted, top registers 2.197 to 2.660 ns, partitions 2.188 to 2.564 ns, domain spread 0.472 ns (met)

Flat timing of both levels (``make check-flat-timing``)::

  setup                    core_clk      0.054      0.000        0
  PASS setup at slow: 12 groups, 0 failing endpoints, TNS 0.000 ns
  PASS hold at fast: 6 groups, 0 failing endpoints, TNS 0.000 ns
  core_clk: 5042 register and memory clock pins (408 in partitions), arrival 2.183 to 2.660 ns
  PASS core_clk skew 0.477 ns at slow across both levels is within 0.5 ns
  PASS core_clk insertion 2.660 ns to the top's registers at slow is within 2.7 ns
  PASS ch0_clk skew 0.436 ns at slow across both levels is within 0.5 ns
  PASS pclk skew 0.174 ns at slow across both levels is within 0.5 ns

The partition's ``core_clk`` to ``ch_clk`` bound, read with OpenSTA on the
routed partition (``6_final.odb``, its slow SPEF, the slow Liberty and
``flow/chan/mpla_chan_func.sdc``; the shift constraints give the same
figures), ``report_checks -from core_clk`` to the synchronizers' inputs::

  u_control/u_read_pointer_sync/sync_q[1]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)    7.462    0.975    6.487 (MET)
  u_control/u_command_sync/sync_q[0]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)    7.470    0.973    6.497 (MET)
  u_control/u_read_pointer_sync/sync_q[3]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)    7.492    0.834    6.658 (MET)
  u_control/u_read_pointer_sync/sync_q[2]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)    7.507    0.772    6.736 (MET)
  u_control/u_read_pointer_sync/sync_q[0]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)    7.511    0.773    6.738 (MET)
  u_control/u_core_link_sync/sync_q[0]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)    7.518    0.711    6.807 (MET)
  u_control/u_read_pointer_sync/sync_q[4]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)    7.553    0.639    6.914 (MET)

The five bits of the Gray read pointer reach their first stage 0.64 ns to
0.98 ns after the launching clock pin, well inside one ``core_clk`` period.

``signoff run --release`` then ran on r22's build folder, with the clone
pulled to ``06b820b``, which adds r22's ``runs/signoff.csv``. The partition
took 6 minutes and the top 22 (the record line is the top's)::

  SIGNOFF PASS mpla_chan: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS mpla_top: 31 passed; not applicable: frozen, rebuilt, faults
  PASS  record       24 of 24 items passed

========================================= ========== ========== ==========
Item                                      r18        r20        r22
========================================= ========== ========== ==========
RTL                                       before     repaired   repaired
                                          repair
Partition sign-off                        PASS       PASS       PASS
Partition setup, slow / hold, fast        +1.366 /   +1.072 /   +1.072 /
                                          +0.050 ns  +0.051 ns  +0.051 ns
Partition standard-cell area (um2)        247,666    246,466    246,466
Partition synthesized cells               8,852      8,592      8,592
Top sign-off                              PASS       cut off    PASS
Top setup, slow / hold, fast (sign-off)   +0.012 /   -          +0.054 /
                                          +0.057 ns             +0.057 ns
Top standard-cell area (um2)              814,733    -          823,291
Top power, workload, typical              72.3 mW    -          73.5 mW
Flat ``core_clk`` setup, slow             +0.012 ns  -0.019 ns  +0.054 ns
``core_clk`` skew, flat, slow             0.477 ns   0.477 ns   0.477 ns
Project steps passed                      11 of 11   9 of 11    11 of 11
========================================= ========== ========== ==========

Of r20's project steps, flat timing failed and the top's sign-off was cut
off.

.. image:: images/r22_mpla_top_final.png
