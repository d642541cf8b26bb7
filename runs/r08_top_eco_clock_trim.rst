Top, second ECO pass: channels cleared, core_clk tree trimmed
=============================================================

``mpla_top`` from the routed database of r07 (``5_route.odb``, unchanged)
through a rewritten ECO stage, run twice, to GDS, then through
``signoff run signoff/mpla_top.toml -j 12 --record`` in full. Commands:
``make top-final NUM_CORES=8`` on the flow of commit ``eb53bc2``; the first
ECO round took 26 minutes (about 10 of them detailed routing and 9 one
antenna round), the second 13.

.. image:: images/r08_mpla_top_final.png
   :width: 100%

Causes and fixes
----------------

- **Channel cells.** The 24 ``u_apb_regs`` cells in the plain channels were
  there from the placement stage (``make check-layout`` on ``4_place.odb``
  counts 9, 12 and 2): the 354 cells moved to the partitions' east edge
  after global placement stood in one column, and the legalizer spread
  them into the channels, which were open again by then. The ECO stage now
  moves every logic cell that overlaps a plain channel to that edge and
  legalizes with the channels blocked. The placement stage itself is
  unchanged in this pass.
- **core_clk tree.** The tree stage's latency balancer had strung up to 16
  delay buffers ahead of the solver's clock gates, which put the top's
  ``core_clk`` registers at 2.24 to 3.17 ns at the slow corner (flat). The
  ECO stage removes such buffers above the latest sinks one at a time, and
  times each removal: it is undone if setup or hold gets worse. 29 came out
  in the first round and 4 in the second. A buffer that drives a partition
  clock pin is never tried: with that pin moved, and even once moved back,
  the timer lost the partition's clock (setup -5.7 ns in a trial).
- **Clock pin slew.** ``u_solver/u_engine/px_sum[8][14]`` hung on a
  mid-level tree net 975 um from its driver (224.7 ps at typical). It moved
  to a leaf buffer of the same net 117 um away.
- **Flat-only misses.** ``make check-flat-timing`` now writes the failing
  paths. Three (``scan_in[1..3]`` into a falling-edge register's scan
  input) were scan paths that the partition's constraints declare false in
  the functional mode; the check now applies the partition's false paths
  at its ports through its pins. The worst other one, ``rd_rec_ready`` into
  ``u_chan3``, had a 0.68 ns slew from a two-drive buffer, which the
  partition's timing view does not penalize: the ECO stage sizes such
  drivers (slew over 0.4 ns, slack under 0.3 ns by the views) to
  ``sg13g2_buf_8`` (2 cells).
- **Repair.** Sizing and pin swaps only, then hold repair with a 0.05 ns
  margin. Buffer removal crashed in the resizer and buffering stopped on
  nets whose routes the edits had changed (RSZ-0074), so both are off. The
  margin is 0.05 ns because an earlier run of the stage with 0.02 ns read
  hold 0.036 ns worse once its new cells were routed (+0.020 to -0.016 ns).
  The first round ended at setup -0.003 ns and hold +0.017 ns after
  routing; the second round, the same script on the first's result, ended
  at +0.022 and +0.013 ns.

ECO rounds (the stage's own extraction and timing, slow setup and fast
hold, ns):

============================== ============ ============ ============
Item                           r07 final    round 1      round 2
============================== ============ ============ ============
``core_clk`` setup             -0.056 (4)   -0.003 (1)   +0.022
Hold                           +0.0003      +0.017       +0.013
Hold delay cells removed       8            8            2
Logic cells out of channels    -            24           0
Clock delay buffers removed    -            29           4
Hold buffers inserted          -            18           6
Router markers                 0            0            0
============================== ============ ============ ============

Results
-------

``signoff run signoff/mpla_top.toml -j 12 --record`` on the final layout
(63 minutes, excerpt of its output):

::

  PASS  slack        39 of 39 items passed, 252 s
  PASS  clocks       40 of 40 items passed, 509 s
  PASS  electrical   19 of 19 items passed, 246 s
  PASS  routing      6 of 6 items passed, 1675 s
  PASS  ir           2 of 2 items passed, 1710 s
  PASS  lvs          12 of 12 items passed, 1996 s
  PASS  drc          3 of 3 items passed, 3509 s
  N/A   record       18 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS mpla_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Its figures: setup +0.0216 ns at slow (``tag_type[3][0]`` to
``g_lane[0].base[25]`` in the solver), hold +0.0127 ns at fast, worst clock
pin slew 113.6 ps at typical (limit 150), port skew 0.346 ns, 0 DRC
violations over 862 rules (density not checked, as the run notes), IR drop
0.163% (VSS) and 0.128% (VDD), LVS clean over 114,249 instances, 0 router
violations, 3.01 m of wire, 74.57 mW on the workload at typical, 816,631 um2
of standard cells. ``signoff/pending`` is empty. The partition is read by its
timing views, as the run notes; flat timing follows.

Project checks on the final layout:

::

  make check-layout
  PASS channel u_chan0 to u_chan1 holds only wires and repeaters (0 other cells)
  PASS channel u_chan1 to u_chan2 holds only wires and repeaters (0 other cells)
  PASS channel u_chan2 to u_chan3 holds only wires and repeaters (0 other cells)
  PASS utilization of mpla_top 61.19% is at least 56.0%

  make check-flat-timing
  FAIL setup at slow: 12 groups, 2 failing endpoints, TNS -0.082 ns
  FAIL core_clk skew 0.814 ns at slow across both levels is within 0.5 ns
  FAIL core_clk insertion 2.950 ns to the top's registers at slow is within 2.7 ns
  PASS core_clk insertion 2.784 ns from the pin to the partitions' registers at slow is within 4.6 ns
  flat fast: 39 passed, 0 failed

  make check-scan
  SCAN PASS (2 partition chains, 6 top chains)

The two flat setup misses are ``u_solver/u_engine/tag_type[3][0]`` to
``g_lane[0].base[25]`` (-0.050 ns), a path inside the top that the top's own
timing reads as met, so the two extractions differ by about 0.07 ns there,
and ``u_chan2/u_reader/rd_up`` through ``u_readout`` into ``u_chan2``'s
clock gate enable (-0.032 ns, -0.384 ns in r07). Channel clocks and
``pclk`` meet skew and insertion as in r07; every hold, recovery and removal
check passes at both corners, as do the sample bus (R7) and the channel
reset (R8).

Still open
----------

- ``core_clk`` skew (0.814 ns) and insertion within the top (2.950 ns) at
  the slow corner: the remaining delay buffers could not come out without
  losing setup or hold.
- The two flat setup misses above.
- The placement stage still legalizes cells into the channels; the ECO
  stage moves them out.
- The partition's own scan chain holds a falling-edge register behind a
  rising-edge one (as in r07).
