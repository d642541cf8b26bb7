Top, channels kept clear and an ECO on the routed database
==========================================================

``mpla_top`` rebuilt from its floorplan to GDS after the fixes that r06
called for, then through ``signoff run signoff/mpla_top.toml`` in parts.
Commands: ``make top-final top-handoff-views NUM_CORES=8`` on the flow of
commit ``95ed977`` with the ECO stage of commit ``6a8f2b5`` (the later
comment change in ``flow/top/scan.tcl`` alters no command). Placement took 6
minutes, the clock tree 6, routing 58 and the ECO 15.

.. image:: images/r07_mpla_top_final.png
   :width: 100%

Cause and fix
-------------

In r06 the global placer left about 200 ``u_apb_regs`` cells over the
partitions, drawn west by the nets to the channel controllers, and the
legalizer moved them into the plain channels, whose blockages were soft.
They drove the long wires behind the electrical, clock slew and ``pclk``
misses, and spread ``pclk`` over the whole die. The channels now carry hard
blockages through global placement. Cells still left over a partition or a
channel are moved to the east region's edge before legalization (354 in this
run), and the channels are then opened again for the repairs' repeaters.
The scan ports' functional budgets now count from the registers' mean clock
arrival, like every other port.

The routed top still missed ``core_clk`` by 0.302 ns, on solver paths that
the hold repairs of the tree and routing stages had filled with delay cells
(four in series on the worst, 2.9 ns at the slow corner), although hold
through each had 0.3 to 1.1 ns to spare. The new ECO stage
(``flow/top/eco.tcl``) extracts the routed wires, takes out one such cell at
a time while hold keeps 0.1 ns at both corners without it, and routes the
changed nets again. It removed 8 cells and left 0 markers.

Results
-------

Sign-off's figures, slow corner setup and fast corner hold (ns):

============================ ===================== ================== ==================
Item                         r06                   r07, routed        r07, after ECO
============================ ===================== ================== ==================
``pclk`` setup               -1.571                met                met
``core_clk`` setup           -0.63                 -0.302 (9)         -0.056 (4)
Hold                         -0.040                +0.0003            +0.0003
Clock pin slew (typical)     343 ps, 56 pins       224.7 ps, 1 pin    224.7 ps, 1 pin
Electrical                   1,262 fF, 5.26 ns     pass               pass
Scan port budgets (``sdc``)  fail                  pass               pass
Channel logic cells          48, 30, 17            9, 13, 2           9, 13, 2
============================ ===================== ================== ==================

Final: 48,292 cells of 817,710 um2, 766 antenna diodes, 0 router markers,
0 antenna violations. ``make check-flat-timing`` on the final netlists:

::

  PASS ch0_clk skew 0.317 ns at slow across both levels is within 0.5 ns
  PASS ch0_clk insertion 2.484 ns to the top's registers at slow is within 2.7 ns
  FAIL core_clk skew 0.927 ns at slow across both levels is within 0.5 ns
  FAIL core_clk insertion 3.166 ns to the top's registers at slow is within 2.7 ns
  PASS pclk skew 0.237 ns at slow across both levels is within 0.5 ns
  PASS pclk insertion 1.545 ns to the top's registers at slow is within 2.7 ns
  FAIL setup at slow: 12 groups, 6 failing endpoints, TNS -1.167 ns

The channel clocks (0.317 to 0.320 ns skew) and ``pclk`` now meet their skew
and insertion targets. Flat setup fails on one endpoint each of ``ch1_clk``
to ``ch3_clk`` (-0.021 to -0.310 ns) and three of ``core_clk`` (-0.384 ns),
which the top's run, reading the partition by its timing views, does not
see. These paths were not traced in this pass. The sample bus capture (R7)
and the channel reset (R8) pass at both corners. ``make check-scan`` shifts
every chain of both levels.

Still open
----------

- The four ``core_clk`` endpoints above, and one clock pin at 224.7 ps.
- 24 logic cells in the channels (``make check-layout``), from legalization
  after placement. The stage that put them there was not found in this pass.
- Putting the partition's chain first in chains 0 to 3 did not change the
  scan weakness: the partition's own chain already holds a falling-edge
  register behind a rising-edge one (2,284 registers in 2,283 shift
  cycles), so the fix belongs in the partition's chain order.
- DRC of the final layout: the run of the decks on the GDS before the ECO
  was stopped when the ECO replaced it, and a run on the final GDS was
  started. Routing and LVS pass on the final layout.
- Placement, grid, macros, power, IR, gatesim, equivalence, structure,
  crossings and levels passed in a run that began on the routed layout
  before the ECO replaced it, and are to be repeated on the final one.
