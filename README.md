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

![The top, routed: four partitions along the west edge, solver and SRAMs in the east](runs/images/r06_mpla_top_final.png)

**Status: not signed off.** The RTL, the reference model and the self-checking
testbench are complete at full size. The partition, `mpla_chan`, is routed to
GDS and signed off: `signoff run signoff/mpla_chan.toml` ends `SIGNOFF PASS`
on commit `3a9d325` (runs/r05). The top, `mpla_top`, has been taken through
scan, clock tree and routing to a GDS on commit `7e59df7` (runs/r06), with
the coefficient and scratch SRAMs turned (design review row R11). Its
sign-off run fails on setup and hold slack, clock pin slew, two electrical
limits and the scan ports' budgets, each listed with its figure in
`signoff/pending`. The design as a whole is not signed off.

**RTL freeze** is declared at commit `8161a64`, the last change to `rtl/`.
The first full pass called for no RTL change: its misses are traced to the
top's placement and routing (runs/r06). A later RTL change needs a reason
from a report, a review finding or a failing test.

## Targets and measured results

The bench, coverage, mutant and synthesis figures come from the CI run of
commit `67586ae` (`make ci`, 8 passed, 0 failed, 15 minutes), repeated on clean
clones of commits `39fd2a7` and `57ed3e1` with the same result. The physical figures
come from the runs named in the table and in runs/, each with its commit. "Bench" rows are
from `signoff run signoff/mpla_top.toml --only design,bench`.

| Target (requirements) | Limit | Measured | Run |
|---|---|---|---|
| Samples accepted per clock per running channel | 4.0 | 4.0 | bench `workload` |
| Prediction values per core clock | 1.0 | 1.0 | bench `workload` |
| Stop latency, APB write to last beat (partition pins: 5) | 10 edges | 3 | bench `stop_restart` |
| Restart latency, APB write to first beat (partition pins: 7) | 12 edges | 5 | bench `stop_restart` |
| Fit time, 127 observations, `NUM_MULT` = 1 (as built) | (figure) | 9,185 core_clk cycles (6,136 at `NUM_MULT` = 2, commit `f58ff4c`) | bench `workload` |
| Partition cells (estimate 15,000) | (estimate) | 8,855 at first synthesis | runs/r01 |
| Top cells (estimate 15,000) | (estimate) | 37,975 with `NUM_MULT` = 1 (49,927 at first synthesis with 2) | runs/r02 |
| Partition sign-off | `SIGNOFF PASS` | `SIGNOFF PASS`, 28 checks | runs/r05, commit `3a9d325` |
| Utilization, partition | 56% | 56.0% floorplan, 69.7% final (miss) | runs/r05 |
| Partition setup slack, slow corner | >= 0 | +1.365 ns | sign-off, runs/r05 |
| Partition hold slack, fast corner | >= 0 | +0.062 ns | sign-off, runs/r05 |
| Partition DRC, LVS, IR drop | 0, clean, 1.5% | 0 markers, clean, 0.078% | sign-off, runs/r05 |
| Partition clock skew and insertion, slow | 0.5 ns, 2.7 ns | ch_clk 0.339 / 2.154 ns, core_clk 0.268 / 1.784 ns | `make chan-clock-check`, runs/r05 |
| Mutants, partition | 85% all, 70% control | 90%, 75% | `--only mutants` on mpla_chan |
| Mutants, top | 85% all, 70% control | 86.7% (26 of 30), 95%; 25 of 30 with two multipliers | `--only mutants` on mpla_top, CI dry run of commit after `NUM_MULT` = 1 |
| Line and branch coverage | 90% | 98.2% lines, 97.1% branches | `--only coverage` on mpla_top |
| Four-state reset check (Icarus) | no unknown control | 0 unknown of 38 | `make xcheck` |
| Top setup at global route, slow corner, ideal clocks | within 5% of each period | `core_clk` -0.043 ns, `ch*_clk` -0.18 ns (sample bus, ideal clocks), `pclk` +0.47 ns | runs/r04, commit `221286e` |
| Top global-route overflow, memory pins (R9, R11) | 0, every pin routes | 0; 188 of 188 and 186 of 186 pins, SRAMs turned R270 | runs/r04 |
| Utilization, top, placed | 56% | 53.2% | runs/r04 |
| Top sign-off | `SIGNOFF PASS` | FAIL: slack, clocks, electrical, sdc, record (in `signoff/pending`); drc not finished in this pass | runs/r06, commit `7e59df7` |
| Top setup slack, slow corner, routed | >= 0 | -1.571 ns (`pclk`, APB address to `pready`), -0.63 ns `core_clk` | sign-off, runs/r06 |
| Top hold slack, fast corner, routed | >= 0 | -0.040 ns (one pattern FIFO scan input) | sign-off, runs/r06 |
| Top routing DRC (router), antennas | 0 | 0, 0 | flow, runs/r06 |
| Top IR drop, LVS | 1.5%, clean | 0.163%, clean | sign-off, runs/r06 |
| Sample bus capture (R7), channel reset (R8), flat | >= 0 | setup +0.95 ns, hold +3.32 ns; removal +0.77 ns, recovery +3.86 ns (worst of both corners) | `make check-flat-timing`, runs/r06 |
| Clock skew across both levels, slow | 0.5 ns | ch*_clk 0.55 to 0.58 ns, core_clk 0.93 ns, pclk 2.11 ns (misses) | `make check-flat-timing`, runs/r06 |
| Clock insertion, top pin to channel flops, slow | 4.6 ns | 2.59 to 2.68 ns | `make check-flat-timing`, runs/r06 |
| Clock insertion within the top, slow | 2.7 ns | ch*_clk 2.83 to 2.87 ns, core_clk 3.17 ns, pclk 4.87 ns (misses) | `make check-flat-timing`, runs/r06 |
| Scan shift, every chain of both levels | every bit | 2 partition chains, 6 top chains, every bit as shifted in | `make check-scan`, runs/r06 |
| Utilization, top, final | 56% | 62.0% | `make check-layout`, runs/r06 |

Fit figures rest on the SRAMs' kit views; SRAM timing is the kit's Liberty at
each corner.

## What is open

- Top sign-off: every row of `signoff/pending`. The legalizer puts
  `u_apb_regs` logic into the plain channels between partitions (48, 30 and
  17 cells, found by `make check-layout`), which should hold only wires and
  repeaters. Those cells drive the wires behind the electrical and `pclk`
  misses. The next pass keeps logic out of the channels at legalization and
  adds a scripted ECO stage on the routed database.
- The top's sign-off was run in three parts: lock, design, bench, coverage
  and mutants (all passed), everything else but the DRC decks (the misses
  above), and the DRC decks alone. The DRC part was stopped after 33 minutes
  with the maximal deck unfinished, so `drc` has no verdict. The front-end,
  well and back-end decks had reported 0 items.
- In scan chains 0 to 3 the partition's first falling-edge register follows
  a rising-edge register of the controller, so it repeats the previous bit
  and holds none of its own. The chains shift, but that register is not
  tested on its own. Putting the partition's chain first fixes it.
- The top's clock tree was balanced against the partition's views as they
  stood before the partition's final rebuild, whose internal latency is
  about 0.4 ns shorter. Against the final views the channel clocks spread
  by 0.55 to 0.58 ns at the slow corner (flat timing), over 0.5 ns.
- Clock skew across both levels misses 0.5 ns on every clock at the slow
  corner, and insertion within the top misses 2.7 ns (`pclk` reaches the
  controllers in the west strip and the register block in the east).
- Utilization is 69.7% in the partition and 62.0% at the top after routing,
  against the specification's 56%. Scan, the clock trees, repair buffers
  and antenna diodes add the difference.
- The `record` check of the top fails until its run passes and its figures
  are written to `runs/signoff.csv`.
- Neither level has been rebuilt from an empty build folder with
  `make signoff` yet. `make chan-handoff` has collected the partition's
  views. `make top-handoff` was not run, because it would first rebuild the
  top's clock tree and routing against the partition's final views. Routing the top takes about 110 minutes on four
  threads.
- `scripts/check_frontends.sh` proves that Yosys's own reader and
  `read_slang` elaborate the partition alike. For the whole top the proof is
  undecided, because the two readers name the solver's array registers
  differently.
- Mutant survivors that the bench cannot reach from the ports, as traced by
  hand: the fit-cycle counter's last increment, the pattern FIFO read
  pointer's asynchronous reset (it is also cleared synchronously while its
  link is down), the scratch SRAM's read enable during intake writes, and an
  inverted clock pin at channel 0's clock gate (a half-cycle shift that a
  zero-delay simulation does not show). The tool did not prove them
  equivalent within its time limit.
- The top was 3.3 times the specification's 15,000-cell estimate at
  `NUM_MULT` = 2. Two 32x32 multipliers take about 14,000 cells and P held in
  registers about 9,000. `NUM_MULT` is now 1, the setting nearest the
  estimate, and the top synthesizes to 37,975 cells (2.5 times the
  estimate). The fit then takes 1.5 times as long, because the intake's divisions
  and the reciprocal do not scale with the multipliers.
- The locked `cells` figure of both levels is 30,000, twice the
  specification's estimate of 15,000 cells for each level.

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
check. Other targets: `make chan-place`, `make chan-final` (partition to GDS),
`make top-synth`, `make top-place`, `make top-final` (top to GDS),
`make handoff` (GDS, LEF, Liberty and SPEF of three corners, netlist and SDC
of both levels under `build/handoff`), `make signoff` (both levels rebuilt
and signed off, then the project's own checks), `make check-flat-timing`,
`make check-scan`, `make check-layout`, `make chan-clock-check` and
`make xcheck`.
