Partition area: what the growth is, and what can come out
=========================================================

The partition's standard cells grow from 212,985 um2 at floorplan to
265,254 um2 at sign-off (r05, and the same in r09). ``make area-breakdown``
classes every instance of each stage's database by kind:

=================================== ========= ========= ========= ========= =========
Kind (um2)                          floorplan gpl       cts       route     final
=================================== ========= ========= ========= ========= =========
Logic as synthesized                168,667   168,667   168,659   168,659   168,659
Scan, over the plain register       34,575    34,575    34,575    34,575    34,575
Tie cells                           8,383     8,368     8,368     8,368     8,368
Clock gates                         1,361     1,361     1,361     1,361     1,361
Clock tree buffers and inverters    0         0         26,623    26,623    26,623
Hold delay cells and buffers        0         0         11,639    12,391    12,391
Port buffers                        0         1,960     1,960     1,960     1,960
Slew, capacitance, fanout buffers   0         10,213    10,721    11,100    11,100
Antenna diodes                      0         0         0         207       207
Standard-cell area                  212,985   225,154   263,917   265,254   265,254
=================================== ========= ========= ========= ========= =========

The floorplan figure already holds scan and the split tie cells, which is
why 56% there becomes 69.7% at the end. All 577 tree buffers are
``sg13g2_buf_16`` (the builder's default for root and sinks, CTS-0050 and
CTS-0051), 401 of them leaves, and 711 ``sg13g2_dlygate4sd3_1`` come from
hold repair at a 0.10 ns margin.

Variants
--------

Each variant was run once from the tree stage (or placement) to the final
database on a copy of the partition flow, at four threads; a rerun of the
unchanged flow there gave the same database (265,254 um2, hold
+0.062081 ns). Hold and setup are sign-off's ``--only timing`` unless
marked as the flow's own timer; skew is ``ch_clk`` at slow and clock slew
is at typical.

================================================ ========= ======== ================ ===== ======= ============
Variant                                          Area      Saving   Hold / setup     Skew  Slew    Result
================================================ ========= ======== ================ ===== ======= ============
Hold margin 0.05 ns everywhere                   261,098   -4,156   -0.089 / +1.363  0.339 83 ps   fails hold
Hold margin 0.05, 0.10 at the bank clock pins    262,279   -2,975   +0.048 / +1.374  0.300 84 ps   passes
Leaf clock buffers ``buf_16`` to ``buf_8``       255,841   -9,413   +0.026 / +1.353  0.371 104 ps  passes
Sink clustering buffer ``buf_4``                 264,790   -464     -0.016 (flow)    0.654 201 ps  fails
Ties shared before timing-driven placement       262,417   -2,837   +0.056 (flow)    0.563 116 ps  fails skew
Ties shared after legalization (20 um, 8 pins)   260,417   -4,837   +0.071 / +1.368  0.320 84 ps   passes
Bank margin, ``buf_8`` leaves, ties after legal. 247,666   -17,588  +0.050 / +1.366  0.350 107 ps  passes
================================================ ========= ======== ================ ===== ======= ============

The hold margin of 0.05 ns everywhere fails at the banks' ``B_DIN`` at the
slow corner, so the banks keep 0.10 ns. The combined variant also passed
sign-off's placement, macros, grid, antenna, routing, equivalence,
structure and crossings checks, the floorplan, layout and clock-tree checks
of the project (insertion 2.172 ns) and the scan shift of both chains, at a
final density of 65.1%.

Not measured: DRC and LVS of the combined variant (no GDS was streamed),
power, IR drop, the bench on its netlist, and the top's flat timing with its
views. The combined variant went into the flow with commit ``7247180`` and
was rebuilt from an empty folder in r13, where the partition's standard
cells came to the same 247,666 um2 and its sign-off passed in full (DRC,
LVS, IR drop, bench, gate-level simulation and mutants included). Scan, the fanout
trees (every net is held to a fanout of 8), the port buffers and the
route-stage repair (which keeps ``port_accumulate`` under its capacitance
limit) are needed by a check and stay.
