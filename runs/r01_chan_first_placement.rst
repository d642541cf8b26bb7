Partition, first synthesis and placement
========================================

The first full-size synthesis of ``mpla_chan`` and its placement on the
designed floorplan, at the real clocks (``ch_clk`` 10 ns, ``core_clk``
8.695 ns), without scan, at the slow corner with ideal clocks and placement
parasitics.

Synthesis gave 8,855 cells: the four banks, 2,382 flops, 50 clock gates
(``sg13g2_lgcp_1``), 260 mapping buffers and 15 ties, with 174,386 um2 of
standard cells. That is 41% under the specification's estimate of 15,000
cells for a partition. Nothing was added or removed to move the count.

The floorplan follows from that area. The four banks stand in one row along
the north edge with 10 um gaps and a 10 um keep-out, and the logic strip under
their pins is 109.8 um tall, which gives 56.0% utilization as the
specification defines it. The die is 2785.44 um x 502.74 um.

.. image:: images/r01_mpla_chan_place.png
   :width: 100%

After detailed placement the worst setup slack was -0.02 ns (TNS -0.16 ns):

::

  recovery   fall_data[*], fall_mark (falling-edge capture)   -0.02
  recovery   u_timebase base/step registers                    +0.06
  ch_clk     lanes[*].u_lane/read_word[*] (SRAM access 7.89)    1.54
  ch_clk     u_timebase/base[*]                                 2.39
  ch_clk     accumulate result_word[*]                          2.88
  core_clk   rd_* outputs                                       2.49

Every failing endpoint was recovery of ``ch_rst_n`` at the falling-edge
capture registers. The reset is released on the rising edge and must be
recovered by the falling edge half a cycle later, with most of the budget
spent on the top's side of the port. The capture registers need no reset,
because the retiming registers behind them are reset, so the reset was
removed from them in the RTL. Placement also built a 12-deep chain of
``buf_1`` on ``ch_rst_n``; the placement stage now runs electrical repair
and ``repair_timing -setup`` after global placement.

After that change the placed partition had a worst setup slack of +0.22 ns
(TNS 0) at the slow corner. Placed utilization is 59.1%: port buffers add
about 0.7 points and the fanout-limit buffer trees about 2.3 points over the
floorplan figure. Hold was not repaired at this stage (fast corner -0.55 ns
before the clock tree).

Not checked in this run: clock tree, routing, scan (a scan run placed at
+0.04 ns with 19% more cell area and is recorded with the first full pass).
