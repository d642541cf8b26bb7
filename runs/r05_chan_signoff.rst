Partition, routed and signed off
================================

``mpla_chan`` taken from placement through clock tree, routing, GDS and its
views, then through the full ``signoff run signoff/mpla_chan.toml`` (both
modes, every corner). Commands: ``make chan-final chan-views NUM_CORES=4``
and the sign-off run, on the flow of commit ``3a9d325``.

.. image:: images/r05_mpla_chan_final.png
   :width: 100%

Causes and fixes
----------------

The first sign-off run of the routed partition failed the clock pin slew at
the typical corner (204 ps against 150 ps). The tree builder had left leaf
nets under the clock gates of ``u_reader`` and lane 3 that reached registers
up to 882 um away. The clock tree stage now splits every leaf net whose
farthest register lies more than 600 um from its driver into groups at most
200 um wide, each behind a buffer at its centre. The slew fell to 84 ps and
the skew stayed within its target.

The capacitance of ``lanes[3].u_lane/port_accumulate`` came out at 312 to
330 fF after extraction (limit 300 fF), while global routing had estimated
0.11 pF. The route stage now repairs design with a 40% margin on the
placement estimate before global routing.

The ``test_mode`` port ran 2.7 mm unbuffered into 19 loads behind one
``inv_1`` (0.355 pF against 0.3 pF, 2.45 ns slew) and carried 64 antenna
diodes. Case analysis hid the net from the repair and from the electrical
reports, sign-off's included. The route stage now lifts the case analysis
for one more repair pass, and the diodes fell from 106 to 38.

The views are written from the func SDC without ``set_driving_cell``, since
the timing model otherwise counts the port driver into every arc (0.09 ns).

Figures
-------

============================== ========== ========== ==========
Flow, extracted, one corner    slow       typ        fast
============================== ========== ========== ==========
Setup WNS (ns)                 +1.37      +2.45      +2.56
Hold WNS (ns)                  +0.22      +0.13      +0.07
ch_clk skew / insertion (ns)   0.339/2.154 0.224/1.387 0.167/0.960
core_clk skew / insertion (ns) 0.268/1.784 0.199/1.167 0.169/0.807
============================== ========== ========== ==========

Skew and insertion come from ``make chan-clock-check``, which measures the
spread of register clock pin arrivals. ``report_clock_skew`` reads 1.39 ns
for ``ch_clk`` at slow, because it counts the clock gates' own pins as sinks.
The check fails on the placed database, which has no tree (ch_clk skew
9.813 ns), and on parasitics of another database.

Sign-off (``build/signoff_chan_full.log``), the first run: 28 checks passed
and ``record`` failed, since ``runs/signoff.csv`` had no row yet. Among the
figures: setup func slow +1.365 ns, hold func fast +0.062 ns, recovery slow
+1.695 ns, removal fast +0.246 ns, shift setup slow +2.584 ns, clock skew
0.323 ns, worst capacitance 265.6 fF (limit 300), worst slew 0.509 ns (limit
0.595), IR drop 0.078% VDD and 0.057% VSS (limit 1.5%), power 9.80 mW,
0 DRC markers over 862 rules, LVS clean on 22,329 instances, mutants 90% and
75%.

The run with ``--record`` then wrote ``runs/signoff.csv`` and ended
``SIGNOFF PASS mpla_chan: 28 passed; not applicable: frozen, rebuilt, levels,
goals, faults, record`` (``build/signoff/mpla_chan``), with the same slack
figures.

Final size: 12,610 cells and 265,254 um2, 38 antenna diodes and 9,667 fill
cells. Utilization as the specification defines it is 56.0% at floorplan and
69.7% final. Scan, the clock tree, the hold and slew repair and the diodes
add the difference, so the final figure misses the 56% target.

Not checked here: the partition was not rebuilt from an empty build folder
in this run (synthesis was reused, every later stage was rebuilt by make).
