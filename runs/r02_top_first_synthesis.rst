Top, first synthesis
====================

The first full-size synthesis of ``mpla_top`` with ``NUM_MULT`` = 2, the
partition as a black box, on the slow library at 8.695 ns (ORFS synthesis
with the project's Yosys script).

The top came to 49,927 cells, 3.3 times the specification's estimate of
15,000. The largest parts, from the synthesis report:

::

  rls_engine (NUM_MULT=2)   24,269 cells   of which
    rls_multiplier x 2       6,946 each
    rls_divider              1,254
    rls_scanner                356
  predictor                  3,026
  pattern_fifo               1,589
  apb_regs                   1,113
  rls_average, rls_intake      787, 751
  readout                      526

The engine without its multipliers holds P (45 words of 32 bits) in registers
with its read and write multiplexers, as review row R6 requires, about 8,800
cells. Each pipelined 32 x 32 multiplier is about 6,900 cells. With one
multiplier the top would be about 43,000 cells, which is the setting of
``NUM_MULT`` nearest the estimate. The estimate predates the decision to hold
P in registers, and nothing was added or removed to move the count.

Not done in this run: timing of the synthesized netlist (the solver's own
timing was checked separately on the mapped netlist, which led to deeper
pipelining of the multipliers and the divider).

Resynthesis with ``NUM_MULT`` = 1, after the solver's multipliers and divider
were pipelined further, gave 37,975 cells and 708,220 um2 including the two
SRAMs. The run also showed that the synthesis script lost the backslashes of
parameterized module names when it read Yosys's listings as Tcl lists, which
stopped the top's synthesis at the clock-gate test port. The listings are now
split on lines.
