# Manitoulin-PLA

Manitoulin-PLA is the four-channel pattern-locked averager and pulse-response
fitter of a sampling oscilloscope's acquisition ASIC, in IHP SG13G2. Each
channel takes four 12-bit samples per 100 MHz clock, sorts them into 1016 bins
(127 PRBS7 positions times eight phases) and accumulates them in four two-port
1024x32 SRAMs. The top holds a recursive least-squares solver that fits a
nine-term pulse response per channel and phase, a predictor, the APB registers,
the result stream and the four channel clock and reset controllers. The
channel is one hardened partition, `mpla_chan`, placed four times in the top,
`mpla_top`.

![The top, routed: four partitions along the west edge, solver and SRAMs in the east](runs/images/r09_mpla_top_final.png)

**Status: the flow at the head of main closes `core_clk` by a
correction on the routed database; its rebuild from an empty folder is
run r14.** The last complete `make signoff` is r09 (commit `32a0e7a`):
`SIGNOFF PASS` at both levels, with flat timing missing `core_clk` skew
(0.607 ns, limit 0.5 ns) and insertion within the top (2.710 ns, limit
2.7 ns). Since then the ECO stage draws the tree plan's window again from
the extracted wires and brings every top register group, memory clock pin
and partition into it (runs/r12), and the partition takes the area
removals of r10a. Two clean runs of that flow (runs/r13) stopped in the
top's flow, on the tree plan's own check and on a placement check of the
second ECO round, and both causes are fixed at the head (commit `2e88739`).
The second ECO round, rerun by hand on r13's database with those scripts,
gave flat `core_clk` skew 0.490 ns, insertion 2.669 ns, setup +0.029 ns
and hold +0.061 ns, with every flat check passing. The partition of r13
ended `SIGNOFF PASS` with 29 checks at 247,666 um2 of standard cells. The
two `core_clk` rows stay in `signoff/pending` until a complete run passes
them. The table's figures are those of r09 unless a row names r13.

**RTL changes since the freeze at `8161a64`.** One, in commit `32a0e7a`:
`u_readout` drives each partition's `rd_rec_ready` from a registered copy
of its `rd_up`, because flat timing of r08 found a path that left a
partition at `rd_up` and came back into its clock gate enable within one
`core_clk` cycle. Every record transfer is unchanged (design review row
T1), and the bench figures are the same.

## Targets and measured results

"Bench" rows come from `signoff run signoff/mpla_top.toml` in r09, whose
bench, coverage, mutant and gate-level runs were part of the sign-off.
CI (`make ci`) passed on clean clones of commits `32a0e7a` (with three
threads) and `63acb27` (through `.ci/run`), 9 passed and 0 failed each.

| Target (requirements) | Limit | Measured | Run |
|---|---|---|---|
| Samples accepted per clock per running channel | 4.0 | 4.0 | bench `workload` |
| Prediction values per core clock | 1.0 | 1.0 | bench `workload` |
| Stop latency, `run` falling at the partition pins to the last beat taken | 5 edges | 0 | bench `stop_restart` (see below) |
| Restart latency, first gated edge at the partition pins to the first beat taken | 7 edges | 2 | bench `stop_restart` (see below) |
| Stop and restart latency from the APB write | 10, 12 edges | 4, 6 | bench `stop_restart` |
| Fit time, 127 observations, `NUM_MULT` = 1 (as built) | (figure) | 9,185 core_clk cycles | bench `workload` |
| Cells, partition and top (locked `cells`: 18,000 and 30,000) | 1.5 times `cells` | 8,852 and 37,983 synthesized (35,468 without buffers and ties, as `size` counts) | sign-off `size`, r09 |
| Die area, partition | 1,557,000 um2 | 1,463,021 um2 (2,784.48 x 525.42 um) | sign-off, r09 |
| Die area, top | 7,677,000 um2 | 7,552,400 um2 (3,462.72 x 2,181.06 um) | sign-off, r09 |
| Utilization at floorplan, partition and top | 56% | 56.00%, 50.62% (53.59% placed) | flow logs, r09 |
| Final density (scan, trees, repair, diodes; not a miss) | (report) | 69.74%, 61.26% | `make check-layout`, r09 |
| Partition sign-off | `SIGNOFF PASS` | `SIGNOFF PASS`, 28 checks | r09 |
| Partition setup, slow / hold, fast | >= 0 | +1.365 ns / +0.062 ns | sign-off, r09 |
| Partition DRC, LVS, IR drop | 0, clean, 1.5% | 0 markers of 862 rules, clean, 0.079% (VDD) | sign-off, r09 |
| Partition clock skew and insertion, slow | 0.5 ns, 2.7 ns | ch_clk 0.339 / 2.154 ns, core_clk 0.268 / 1.784 ns | `make chan-clock-check`, r09 |
| Top sign-off | `SIGNOFF PASS` | `SIGNOFF PASS`, 29 checks, `signoff/pending` empty | r09 |
| Top setup, slow / hold, fast | >= 0 | +0.051 ns / +0.068 ns (+0.022 / +0.013 ns in r08) | sign-off, r09 |
| Top DRC, LVS, IR drop | 0, clean, 1.5% | 0 markers of 862 rules, clean, 0.163% (VSS) | sign-off, r09 |
| Top power, workload, typical | (figure) | 76.2 mW (74.6 mW in r08) | sign-off, r09 |
| Mutants, partition / top | 26 of 30 all, 14 of 20 control | 27 of 30, 15 of 20 / 27 of 30, 19 of 20 | sign-off, r09 |
| Line and branch coverage | 90% | partition 99.7% lines, 98.2% branches; top 98.4%, 97.0% | sign-off, r09 |
| Four-state reset check (Icarus) | no unknown control | 0 unknown of 38 | `make xcheck`, r09 |
| Flat setup across both levels, slow | >= 0 | +0.125 ns `core_clk`, every clock met (-0.050 ns in r08) | `make check-flat-timing`, r09 |
| Flat hold, recovery, removal, both corners | >= 0 | pass, hold +0.165 ns or more | `make check-flat-timing`, r09 |
| Clock skew across both levels, slow | 0.5 ns | ch*_clk 0.317 to 0.320 ns, pclk 0.228 ns, core_clk 0.607 ns (miss; 0.814 ns in r08) | `make check-flat-timing`, r09 |
| Clock insertion, top pin to channel flops, slow | 4.6 ns | 2.61 to 2.81 ns | `make check-flat-timing`, r09 |
| Clock insertion within the top, slow | 2.7 ns | ch*_clk 2.44 to 2.49 ns, pclk 1.58 ns, core_clk 2.710 ns (miss; 2.95 ns in r08) | `make check-flat-timing`, r09 |
| Scan shift, every chain of both levels | every bit, length = registers | 2 partition chains, 6 top chains, each as long in cycles as in registers | `make check-scan`, r09 |
| Plain channels, top | at most 25 um, wires and repeaters only | 22.68 um, 0 logic cells, none moved by the ECO stage | `make check-layout`, r09 |
| Hand-off constraints, both levels | stand alone, same slack | 6 files per level (func and shift at three corners), each read back within 2 ps of the flow's slack | `make handoff`, r09 |

The stop and restart latencies are referenced to the partition pins but
placed from the channel controller's specified timing, since the sign-off
command does not let the bench probe inside the design (its `design`
check). The bench counts beats from the APB write and places `run` falling,
and the first gated edge, on the controller's earliest specified edges. A
simulation with probes at the pins, kept out of the project for that reason,
saw every one of 72 events on those edges. Fit figures rest on the SRAMs'
kit views; SRAM timing is the kit's Liberty at each corner.

## Hand-off

`make handoff`, run by `make signoff` in r09 on commit `32a0e7a`, wrote
under `build/handoff/mpla_chan` and `build/handoff/mpla_top`: the GDS (the
top's with the partition's, the cells' and the SRAMs' layouts merged in),
the LEF abstract, Liberty and SPEF for the slow, fast and typical corners,
the final netlist, and stand-alone SDC for the modes `func` and `shift` at
each corner. Each SDC was read back with the netlist, Liberty and SPEF
alone and gave the flow's slack within 2 ps. doc/integration.rst gives what
chip integration needs, with figures from r09.

## What is closed

- Flat setup misses of r08. The readout path now starts at a register in
  `u_readout`, and flat `core_clk` setup is +0.125 ns at slow in r09, every
  clock met at both corners. The two analyses of one top-level path still
  differ by about 0.07 ns, and r09 shows why. Both extract alike (the kit's
  nominal rules, wire capacitance 12% up at slow, the same via resistance):
  flat timing with sign-off's own SPEF gives the same slack to 0.1 ps. The
  difference is in the launch clock of `u_solver/u_engine/diagonal[0]`
  (2.496 ns flat, 2.570 ns in sign-off), on tree nets that also drive a
  partition's `core_clk` pin. The partition's timing view lumps that pin's
  internal clock net into a pin capacitance of 0.28 pF, which slows the
  shared buffers, while flat timing sees the routed RC network behind the
  pin. Flat timing is the more exact of the two, and sign-off the more
  pessimistic here, so sign-off's +0.051 ns on that path bounds it. Hanging
  each partition's `core_clk` pin on a buffer of its own takes the lumped load off the top's tree. In r10, flat timing
  and the ECO stage's own timing, which reads the partitions by their
  views as sign-off does, then gave the same worst `core_clk` slack
  (+0.097 ns). That change is not in the flow yet (below), and no sign-off
  run has been made with it.
- Plain channels: every legalization of the top keeps logic out of them,
  and `make check-layout` passes on the placed and final databases. The ECO
  stage no longer moves cells or trims the clock tree.
- Scan order: no chain puts a falling-edge register behind a rising-edge
  one, and the shift check now requires every chain's length in cycles to
  equal its register count (`make check-scan-order-fault` shows it failing
  on a bad order).
- Mutant survivors: the inverted clock pin at channel 0's clock gate is now
  caught by `stop_restart`. The other three cannot be seen at the ports.
  The fit-cycle counter's extra increment at the last coefficient write
  lands after `FIT_CYCLES` has taken its value, and the next fit's start,
  an abort or `core_rst_n` clears the count before it is read again. The
  pattern FIFO's read pointer is also cleared on the first `core_clk` edge
  while its link is down, which every `core_rst_n` contains, and until then
  the predictor is held in reset and the crossing Gray pointer keeps its own
  asynchronous reset. A scratch SRAM read enable stuck high during an intake
  write passes the written word to the output, but the engine takes that
  output only in the cycle after its own read, and the intake is never
  granted a write in a read cycle.
- Netlist checks: a reader fault of the kind seen in the solver's unit
  work would make the synthesized netlist differ from the RTL that the
  bench simulates. The sign-off item `gatesim` runs every bench run on the
  synthesized and on the final netlist of each level (from three random
  starts and from all ones), and `equiv` proves the final netlist equal to
  the synthesized one (every output, register next state, clock, reset and
  macro input). Both passed at both levels in r09. `gatesim` covers a reader
  fault only as far as the bench exercises it; no sign-off item proves the
  synthesized netlist equal to the RTL. The project's own reader comparison
  (`scripts/check_frontends.sh`) is not a sign-off item; for the top its
  proof is still undecided, which stays a failure (below).

## What is open

- `core_clk` skew across both levels and insertion within the top, at the
  slow corner, until a complete run passes them. r09 missed both (0.607 ns
  and 2.710 ns). Three plans in the tree stage missed them (r09 to r11),
  since routing moved groups by up to 0.2 ns from the placement estimate.
  The fourth attempt corrects the routed tree in the ECO stage (r12, r13),
  and the hand-rerun second round of r13 met both at 0.490 ns and
  2.669 ns. The skew has 0.010 ns to spare, and the partitions' latest
  register came 0.019 ns later in flat timing than the stage estimates.
  The memories' clock pins now count in the skew, as sinks of the domain.
- The bench used by sign-off places the stop and restart pin events from
  the controller's specified timing. `make check-stop-pins` observes them
  at the partition pins on a patched copy of the bench, on the RTL and
  (with `NETLIST=1`) on both levels' netlists. On the netlists of r09 every
  one of 16 events per run came on the placed edge. It has not yet run on a
  netlist of the head's flow.
- Of the 17 rows of the interface's table of requests that meet, the bench
  checks the outcome of 7, partly checks 4, exercises 3 without checking
  the outcome, and never makes 3 meet: a second `CH_CMD` overtaking a STOP
  while the channel drains, a `CORE_STAT[4]` read in the cycle of a new
  abort, and a status read in the cycle that the status changes. Reading
  the RTL found no outcome that differs from the document.
- `scripts/check_frontends.sh` proves that Yosys's own reader and
  `read_slang` elaborate the partition alike. For the whole top the proof is
  undecided, because the two readers name the solver's array registers
  differently.
- The scan check drives a chain's first bit an eighth of a period after its
  first register's active edge, while the top's shift constraints time
  `scan_in[0..3]` from the rising edge (design review row T7).
- The top was 3.3 times the specification's 15,000-cell estimate at
  `NUM_MULT` = 2, and synthesizes to 37,983 cells at `NUM_MULT` = 1. The
  locked `cells` figures are now 18,000 for the partition (twice its size
  at first synthesis) and 30,000 for the top. The planned sizes are about
  9,000 cells for the partition and 38,000 for the top with `NUM_MULT` = 1;
  four partitions and the top come to about 73,400, near the 75,000 of the
  requirements. This is not a miss, and nothing was padded or cut.
- Area growth of the partition from 212,985 um2 at floorplan, by kind as
  `scripts/area_breakdown.tcl` classes every instance of each stage's
  database. r13 took out what no check needs (r10a): a hold margin of
  0.05 ns with 0.10 ns kept at the bank clock pins, leaf clock buffers of
  `sg13g2_buf_8` and tie cells shared after legalization. The partition
  then came to 247,666 um2 (265,254 um2 in r09): clock tree buffers
  +17,805 um2, slew, capacitance and fanout buffers +11,106 um2, hold
  delay cells +8,669 um2, port buffers +1,960 um2 and diodes +196 um2 over
  the floorplan's logic, scan (+34,575 um2) and ties (3,324 um2).

## Layout of the repository

| Path | Contents |
|---|---|
| `rtl/lib`, `rtl/chan`, `rtl/top` | Verilog: wrappers, the partition, the top |
| `tb/` | self-checking top-level testbench (Verilator) |
| `model/` | Python reference model and the generator of `tests/cases` |
| `tests/` | model tests, generated vectors, the four-state check |
| `flow/` | synthesis settings, constraints and the Tcl stages of both levels |
| `scripts/` | CI, floorplan, chain and clock-tree checks |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, interface, reset and clock-stop scheme, design review |
| `runs/` | run table, run records and layout pictures |

## Tools

The project needs the machine's `signoff` command (the sign-off), Yosys with
`read_slang`, OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Verilator 5,
Icarus Verilog, KLayout, Python 3 and the IHP SG13G2 kit in
`$PDK_ROOT/ihp-sg13g2`.

## Use

The test command is:

    make ci

It runs the model tests, `signoff run --only lock,design,bench,mutants` on
both levels, the partition flow through placement with the floorplan check,
the top's synthesis, `signoff run --early` on both levels and the four-state
check, and the stop and restart check at the partition pins with its fault
target. Other targets: `make chan-place`, `make chan-final` (partition to GDS),
`make top-synth`, `make top-place`, `make top-eco` (the routed top's ECO),
`make top-final` (top to GDS),
`make handoff` (GDS, LEF, Liberty and SPEF of three corners, the netlist,
and stand-alone SDC for each mode and corner of both levels under
`build/handoff`, each read back and held to the flow's slack),
`make check-scan-order-fault` (the scan check failing on a bad chain order),
`make check-stop-pins` and `make check-stop-pins-fault` (stop and restart
events observed at the partition pins, and the check failing on a lowered
limit and a wrong probe), `make area-breakdown` (the partition's cell area by kind at each stage), `make signoff` (both levels rebuilt
and signed off, then the project's own checks), `make check-flat-timing`,
`make check-scan`, `make check-layout`, `make chan-clock-check` and
`make xcheck`.
