Top, placement and global route at the real clocks
===================================================

``mpla_top`` placed and globally routed at the real clocks with the
partition's routed views (LEF, and Liberty written one corner a session), scan
flops swapped in (chains not yet stitched), clock gates, the 5% derates and
the limits' uncertainties. Clocks are ideal in both stages. Commands:
``make top-place NUM_CORES=8``, run on commit ``221286e``.

Memory orientation
------------------

The first top runs stood the coefficient and scratch SRAMs upright, as the
plan's rule gave for an east region wider than 417 um. Their pins then faced
north and south, and global routing failed around them:

::

  upright   Total  1082465  392773  36.29%   7 / 11 / 10427
            Congested gcells in the whole design: 9009
            scratch SRAM R0, pins facing south: 29 congested gcells within 20 um of the pin face
            worst slack max -4.28

Turned (R270, pins facing west onto the solver), the same placement routed
without overflow and ``core_clk`` came to -0.36 ns before any repair. Both
SRAMs are now always turned, which design review row R11 records.

.. image:: images/r04_mpla_top_upright_congestion.png
   :width: 45%
.. image:: images/r04_mpla_top_congestion.png
   :width: 45%

Congestion at global route, upright (left) and turned (right).

Strip and repair
----------------

Packing each controller into one block of the west strip drew every wire of
its channel to that block, and global routing overflowed by 102 beside
``u_chan1``, mostly on Metal4. The strip cells are now spread: a cell on a
partition pin's net stands level with that pin, and the rest of the
controller is spread thinly about the middle of the strip. Placement repairs
design and setup twice with legalization in between, with a setup margin of
0.5 ns, and the global route stage repairs again on routed parasitics.

============ ================= ================= ============= =========
Run          core_clk WNS (GR) ch*_clk WNS (GR)  pclk WNS (GR) Overflow
============ ================= ================= ============= =========
packed strip -0.347            -                 -             102
spread, 0.15 -0.465            -                 -             0
margin 0.5   -0.255            -                 -             0
repair at GR -0.043            -0.173 to -0.181  +0.467        0
============ ================= ================= ============= =========

Final figures, slow corner setup and fast corner hold (estimates, ideal
clocks, from ``reports/5_global_route_clocks.txt``):

::

  clock     setup WNS  setup TNS  failing  hold WNS
  ch0_clk      -0.173     -5.704       49    -0.383
  ch1_clk      -0.174     -5.802       49    -0.383
  ch2_clk      -0.181     -5.909       49    -0.383
  ch3_clk      -0.178     -5.731       49    -0.384
  core_clk     -0.043     -0.043        1    -0.184
  pclk          0.467      0.000        0     0.145

  Placed: 44477 cells, 710231 um2, utilization 53.22% of 1334606 um2 free area
  u_solver/u_coef/u_macro R270, pins facing west: 188 of 188 signal pins reached by a route guide
  u_solver/u_scratch/u_macro R270, pins facing west: 186 of 186 signal pins reached by a route guide

Every clock is within 5% of its period. The ``core_clk`` path runs from the
engine's diagonal counter through the column select into a multiplier's B
operand (35 cells). The 49 failing endpoints of each channel clock are the
sample bus into the partition's falling-edge capture registers, which with
ideal clocks sees the partition's 1.62 ns of internal tree delay and cannot
pass. The planned tree places the partition's flops about 4.35 ns after the
pin, which the clock tree stage must show. The hold figures mix corners
(OpenSTA uses the slow tree delay inside the partition's view at the fast
corner too) and are not repaired before the tree.

.. image:: images/r04_mpla_top_global_route.png
   :width: 70%

Not done or not met in this run: utilization is 53.2%, under the 56% target,
because the west strip and the east region are sized by the strap pitch and
the turned SRAMs; global placement did not converge in either pass and
reverted to its best snapshot (GPL-0998/0999); the scan chains are not
stitched; a later layout check found 67 logic cells of ``apb_regs`` legalized
into the plain channels, which should hold only wires and repeaters.
