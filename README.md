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

![The top, routed: four partitions along the west edge, solver and SRAMs in the east](runs/images/r08_mpla_top_final.png)

**Status: both levels end `SIGNOFF PASS`; project checks still open.** The
RTL, the reference model and the self-checking testbench are complete at
full size. The partition, `mpla_chan`, is routed to GDS and signed off:
`signoff run signoff/mpla_chan.toml` ends `SIGNOFF PASS` on commit `3a9d325`
(runs/r05), and again on commit `8824c9c` on the same layout, its figures
within 2% of `runs/signoff.csv`. The top, `mpla_top`, is routed to GDS with scan, its clock tree
and two rounds of an ECO stage on the routed database, on the flow of commit
`eb53bc2`, and `signoff run signoff/mpla_top.toml` ends `SIGNOFF PASS` on
that layout, with `signoff/pending` empty (runs/r08). The project's own
checks still miss three targets: `core_clk` skew and insertion across both
levels and two flat setup endpoints (below, and under "What is open"). The
locked `cells` figure is twice the specification's estimate, so the `size`
check passes against a bar that the specification does not give (listed
under "What is open"). Neither level has yet been rebuilt from an empty
build folder by `make signoff`.

**RTL freeze** is declared at commit `8161a64`, the last change to `rtl/`.
None of the three full passes called for an RTL change: their misses were
traced to the top's placement, clock tree and routing (runs/r06 to r08). A later RTL change needs a reason
from a report, a review finding or a failing test.

## Targets and measured results

The bench, coverage, mutant and synthesis figures come from the CI run of
commit `67586ae` (`make ci`, 8 passed, 0 failed, 15 minutes), repeated on clean
clones of commits `39fd2a7`, `57ed3e1`, `95ed977`, `ad35be3`, `eb53bc2` and `8824c9c` with the same result. The physical figures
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
| Top sign-off | `SIGNOFF PASS` | `SIGNOFF PASS`, 30 checks, `signoff/pending` empty | runs/r08, flow of commit `eb53bc2` |
| Top setup slack, slow corner, routed | >= 0 | +0.0216 ns (-0.056 ns in r07, -1.571 ns in r06) | sign-off, runs/r08 |
| Top hold slack, fast corner, routed | >= 0 | +0.0127 ns (+0.0003 ns in r07) | sign-off, runs/r08 |
| Top clock pin slew, typical | 150 ps | 113.6 ps (224.7 ps on 1 pin in r07) | sign-off, runs/r08 |
| Top electrical limits, scan port budgets | pass | pass | sign-off, runs/r08 |
| Top DRC (decks), router markers, antennas | 0 | 0 of 862 rules (density not checked), 0, 0 | sign-off and flow, runs/r08 |
| Top IR drop, LVS | 1.5%, clean | 0.163% (VSS), clean | sign-off, runs/r08 |
| Top power, workload, typical | (figure) | 74.57 mW | sign-off, runs/r08 |
| Sample bus capture (R7), channel reset (R8), flat | >= 0 | pass at both corners | `make check-flat-timing`, runs/r08 |
| Flat setup across both levels, slow | >= 0 | -0.050 ns and -0.032 ns, 2 `core_clk` endpoints (miss; 6 endpoints, -0.384 ns in r07) | `make check-flat-timing`, runs/r08 |
| Flat hold, recovery, removal, both corners | >= 0 | pass | `make check-flat-timing`, runs/r08 |
| Clock skew across both levels, slow | 0.5 ns | ch*_clk 0.317 to 0.320 ns, pclk 0.237 ns, core_clk 0.814 ns (miss; 0.927 ns in r07) | `make check-flat-timing`, runs/r08 |
| Clock insertion, top pin to channel flops, slow | 4.6 ns | 2.62 to 2.78 ns | `make check-flat-timing`, runs/r08 |
| Clock insertion within the top, slow | 2.7 ns | ch*_clk 2.46 to 2.48 ns, pclk 1.54 ns, core_clk 2.95 ns (miss; 3.17 ns in r07) | `make check-flat-timing`, runs/r08 |
| Scan shift, every chain of both levels | every bit | 2 partition chains, 6 top chains, every bit as shifted in | `make check-scan`, runs/r08 |
| Plain channels, top | at most 25 um, wires and repeaters only | 22.68 um, 0 logic cells (24 in r07) | `make check-layout`, runs/r08 |
| Utilization, top, final | 56% | 61.2% | `make check-layout`, runs/r08 |

Fit figures rest on the SRAMs' kit views; SRAM timing is the kit's Liberty at
each corner.

## What is open

- `core_clk` misses the skew target across both levels (0.814 ns at the
  slow corner, target 0.5 ns) and the insertion target within the top
  (2.95 ns, target 2.7 ns). The tree stage's latency balancer put up to 14
  delay buffers ahead of the solver's clock gates; the ECO stage took 33 of
  them out, and each remaining one it tried cost setup or hold (runs/r08).
  The fix belongs in the tree stage.
- Flat timing finds two `core_clk` setup misses that the top's sign-off,
  which reads the partition by its timing views, does not: -0.050 ns on a
  solver path inside the top (sign-off reads +0.022 ns there, from its own
  extraction) and -0.032 ns from `u_chan2`'s readout through `u_readout`
  into its clock gate enable.
- The placement stage still legalizes a column of cells into the plain
  channels; the ECO stage moves them out (24 cells) before the final
  layout, which `make check-layout` finds clean.
- In scan chains 0 to 3 one falling-edge register of the partition's own
  chain follows a rising-edge register, so it repeats the previous bit and
  holds none of its own (2,284 registers shift in 2,283 cycles in the
  partition alone). The chains shift, but that register is not tested on
  its own. Moving the partition's chain ahead of the controller's registers
  did not change it. The fix is in the partition's chain order.
- Utilization is 69.7% in the partition and 61.2% at the top after routing,
  against the specification's 56%. Scan, the clock trees, repair buffers
  and antenna diodes add the difference.
- Neither level has been rebuilt from an empty build folder with
  `make signoff` yet. The top's flow from floorplan to GDS takes about two
  hours on eight threads (runs/r07, runs/r08), and its sign-off an hour on
  twelve.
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
- Pending against the requirements: the locked `cells` figure of both
  levels is 30,000, twice the specification's estimate of 15,000 cells for
  each level. The `size` check allows 1.5 times that figure, so the top's
  37,969 synthesized cells pass it; against the specification's estimate
  they would not. The item cannot stand in `signoff/pending`, since the
  command fails a row under a check that passes, so it is listed here.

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
`make top-synth`, `make top-place`, `make top-eco` (the routed top's ECO),
`make top-final` (top to GDS),
`make handoff` (GDS, LEF, Liberty and SPEF of three corners, netlist and SDC
of both levels under `build/handoff`), `make signoff` (both levels rebuilt
and signed off, then the project's own checks), `make check-flat-timing`,
`make check-scan`, `make check-layout`, `make chan-clock-check` and
`make xcheck`.
