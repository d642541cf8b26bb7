Top, first full pass to GDS and sign-off
========================================

``mpla_top`` taken from its placement (r04) through scan stitching, the
clock tree, routing, the final database, GDS and its own views, then through
``signoff run signoff/mpla_top.toml``. Commands: ``make top-final
top-handoff-views NUM_CORES=4``, on the flow of commit ``7e59df7``. The
clock tree stage read the partition's views as they stood before its final
rebuild of r05 (same outline and pins, timing within a few picoseconds).

.. image:: images/r06_mpla_top_final.png
   :width: 100%

The routed top, drawn from its DEF with the partitions as outlines only
(their TopMetal1 straps cross them).

Scan and clock tree
-------------------

Six chains, one per clock domain, each running through the top's own
registers and then the partitions' chains of its domain:

::

  chain 0..3   45 chN_clk registers of the top, then u_chanN's ch_clk chain (2,329 registers in all)
  chain 4      4,628 core_clk registers of the top, then the four partitions' core_clk chains (5,020)
  chain 5      991 pclk registers

``make check-scan`` shifted a pattern through every chain of the final
netlists, every bit as shifted in.

The tree stage balanced each channel's controller against its partition's
registers (review finding R8), from the latency that the partition's view
gives:

::

  ch0_clk   top registers 2.737 ns, partition registers 2.735 ns (slow)
  core_clk  top registers 2.590 ns, partition registers 2.568 ns (slow)

Slow-corner setup after each stage (ns, ``reports/*_clocks.txt``):

============ ========= ============ ==================
Clock        Tree      Global route Routed, extracted
============ ========= ============ ==================
ch0..3_clk   +0.52     +0.82        met
core_clk     +0.043    -0.140       -0.63
pclk         +0.289    +0.586       -1.571
============ ========= ============ ==================

Routing
-------

Detailed routing took 108 minutes on four threads, most of it in the first
pass (18,444 violations) and two antenna rounds. It ended with 0 markers and
0 antenna violations. Final: 48,824 cells and 827,646 um2, 763 antenna
diodes and 65,160 fill cells.

Sign-off
--------

The run was split in three. ``--only lock,design,bench,coverage,mutants``
passed every check. The DRC decks alone were stopped after 33 minutes with
the maximal deck unfinished (front-end, well and back-end decks: 0 items),
so ``drc`` has no verdict. Everything else ran in one pass
(``build/signoff_top_full``):
``SIGNOFF FAIL``. Passed: lock, gatesim, size (37,969 cells), equiv, rtl,
structure, crossings, placement, macros, grid, routing, antenna, power
(77.3 mW), ir (VDD 0.107%, VSS 0.163%), lvs, corners, parasitics,
constrained, exceptions, levels (the partition's run says PASS). Failed:

::

  slack       setup/func/slow -1.5708 ns, apb_paddr[5] to u_apb_regs/pready_q; 20 of 12220 endpoints, 9.103 ns in all
              hold/func/fast -0.040292 ns, u_pattern_fifo/write_bin_q[2] to storage_q[6][12]/SCD
  clocks      slew/func/typ 343.28 ps (at most 150), u_apb_regs/status_prev_q[0]/CLK; 56 of 5799 pins over
  electrical  u_apb_regs/u_status_sync/sync_q[26]/Q 1262 fF (at most 600), u_apb_regs/wire18410/A 5.261 ns (at most 2.507)
  sdc         scan_in[0]: [-2.702, -0.7016] ns against the mean clock arrival (min at most 0, max at least 2)
  record      runs/signoff.csv has no row for mpla_top

The ``goals`` check erred only because the bench was left out of this run.

Diagnosis
---------

The worst ``pclk`` path enters at ``apb_paddr[5]``, crosses the register
decode through four repair buffers driving 0.2 to 0.3 pF each and three
hold delay cells (2.0 ns together). The electrical misses sit on
``u_apb_regs`` status synchronizers that the legalizer put into the plain
channels near the west strip (the layout check counts 48, 30 and 17 such
cells in the three channels), 2 to 3 mm from their loads. The channels
carry only soft blockages, which the legalizer does not honour. The fix for the next pass is to keep
logic out of the channels at legalization as well, and to repair timing on
the routed database as a scripted ECO stage.

Flat timing
-----------

``make check-flat-timing`` on the final netlists and extracted wires of both
levels:

::

  PASS sample bus ch0: 49 ports reach 49 registers, 49 on the falling edge of ch0_clk in u_chan0, setup slack 1.746 ns
  PASS sample bus ch0: ... hold slack 3.370 ns (slow); setup 0.958, hold 4.473 ns (fast)
  PASS channel reset ch0: removal at 1483 ch0_clk registers through u_chan0/ch_rst_n, worst 2.323 ns (slow), 0.821 ns (fast)
  FAIL setup at slow: 10 groups, 20 failing endpoints, TNS -9.103 ns
  FAIL hold at slow: 6 groups, 1 failing endpoints, TNS -0.033 ns
  FAIL ch0_clk skew 0.576 ns at slow across both levels is within 0.5 ns
  FAIL ch0_clk insertion 2.844 ns to the top's registers at slow is within 2.7 ns
  PASS ch0_clk insertion 2.585 ns from the pin to the partitions' registers at slow is within 4.6 ns
  FAIL core_clk skew 0.929 ns at slow across both levels is within 0.5 ns
  FAIL pclk skew 2.108 ns at slow across both levels is within 0.5 ns
  FAIL pclk insertion 4.873 ns to the top's registers at slow is within 2.7 ns

The sample bus capture (R7) and the channel reset (R8) pass at both corners
on all four channels. The channel clocks' skew across both levels is 0.55 to
0.58 ns at slow, over the 0.5 ns target, and ``pclk``, which reaches the
four controllers in the west strip and the register block in the east, has
an insertion of 4.87 ns and a skew of 2.1 ns. At the fast corner the channel
and core clocks pass. ``make check-layout`` measures 62.0% utilization at
the top (69.7% in the partition) and fails the three channels on the
logic cells named above.

Not done in this pass: an ECO on the routed database, and the top rebuilt
from an empty build folder.
