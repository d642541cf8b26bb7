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

![The top, routed: four partitions along the west edge, solver and SRAMs in the east](runs/images/r22_mpla_top_final.png)

**Status: release 1.1, both levels `SIGNOFF PASS` (runs/r19_r22_crossing_repair).**
`NUM_CORES=8 bash scripts/signoff.sh` (what `make signoff` runs) on a clean
clone of commit `9a06a15`, from an empty build folder, rebuilt both levels
to GDS (r22). Both ended `SIGNOFF PASS`, the partition with 29 checks and
the top with 30 (setup +0.054 ns, hold +0.057 ns, 823,291 um2, 73.5 mW),
and every project step passed: the hand-off, flat timing at both corners
(`core_clk` setup +0.054 ns, skew 0.477 ns, insertion within the top
2.660 ns), layout and channels, scan shift, stop and restart at the
partition pins, and the four-state check. `signoff run --release` on that
build, at commit `06b820b` (whose flow, RTL and bench are those of
`9a06a15`), gave `SIGNOFF PASS` for `mpla_chan` (30 checks) and for
`mpla_top` (31 checks). No item is pending (there is no
`signoff/pending` list). The figures below are r22's and its release run's
unless another run is named.

Release 1.1 replaces release 1.0 (r18, commit `13b8bf5`), whose RTL had
the crossing faults that `4fff3e9` repairs.

**RTL changes since the freeze at `8161a64`.** Two.

- `32a0e7a`: `u_readout` drives each partition's `rd_rec_ready` from a
  registered copy of its `rd_up`, because flat timing of r08 found a path
  that left a partition at `rd_up` and came back into its clock gate enable
  within one `core_clk` cycle. Every record transfer is unchanged (design
  review row T1), and the bench figures are the same.
- `4fff3e9`: the registers that one clock domain takes after the other
  domain's toggle have no reset: the register bridge's request payload
  (`payload_q`) and its answer (`answer_data_q`, `answer_error_q`), and the
  partition's command fields (`u_reader.command_phase`, `command_all`).
  Neither reset can then change them while the other side is taking them,
  so the register side answers every core-side access with the core side's
  own answer to that request or with `apb_pslverr`. In the partition the
  command toggle passes three `ch_clk` stages, one more than the core link
  flag, and counts only while that flag is seen up; the answer toggles pass
  four `core_clk` stages, two more than the channel link flag. The
  partition's bound on the `core_clk` to `ch_clk` synchronizer inputs, the
  Gray read pointer among them, and on the command fields is 8.0 ns in
  `func` and `shift`, below the `core_clk` period of 8.695 ns (it was
  9.0 ns). Design review row S5 and the sign-off crossing waivers state
  this. The bench tests `bridge_core_reset` and `bridge_presetn` (`550f546`)
  fail on the RTL before this commit and pass on it (runs/r19_r22_crossing_repair).

## Targets and measured results

"Bench" rows come from `signoff run --release` on r22's build at commit
`06b820b`, whose bench, coverage, mutant and gate-level runs were part of
that sign-off. CI (`make ci`, 13 steps) passed through `.ci/run` with an
empty home folder on a clean clone of commit `9a06a15` (18.5 minutes).

| Target (requirements) | Limit | Measured | Run |
|---|---|---|---|
| Samples accepted per clock per running channel | 4.0 | 4.0 | bench `workload` |
| Prediction values per core clock | 1.0 | 1.0 | bench `workload` |
| Stop latency, `run` falling at the partition pins to the last beat taken | 5 edges | 0 | bench `stop_restart`; observed at the pins by `make check-stop-pins`, RTL and netlists |
| Restart latency, first gated edge at the partition pins to the first beat taken | 7 edges | 2 | as above |
| Stop and restart latency from the APB write | 10, 12 edges | 4, 6 | bench `stop_restart` |
| Fit time, 127 observations, `NUM_MULT` = 1 (as built) | (figure) | 9,185 core_clk cycles | bench `workload` |
| Cells, partition and top (locked `cells`: 18,000 and 30,000) | 1.5 times `cells` | 8,592 and 37,970 synthesized (35,472 without buffers and ties, as `size` counts) | sign-off `size` |
| Die area, partition | 1,557,000 um2 | 1,460,258 um2 (2,799.36 x 521.64 um) | sign-off |
| Die area, top | 7,677,000 um2 | 7,532,620 um2 (3,483.84 x 2,162.16 um) | sign-off |
| Utilization at floorplan, partition and top | 56% | 56.00%, 51.07% (53.93% placed) | flow logs |
| Final density (scan, trees, repair, diodes; not a miss) | (report) | 65.29%, 62.14% | `make check-layout` |
| Partition standard-cell area | (figure) | 246,466 um2 (265,254 um2 in r09) | sign-off, `make check-layout` |
| Partition sign-off | `SIGNOFF PASS` | `SIGNOFF PASS`, 29 checks; `--release` `SIGNOFF PASS`, 30 checks | sign-off |
| Partition setup, slow / hold, fast | >= 0 | +1.072 ns / +0.051 ns | sign-off |
| Partition DRC, LVS, IR drop | 0, clean, 1.5% | 0, clean, 0.070% (VDD, 0.835 mV) | sign-off |
| Partition clock skew and insertion, slow | 0.5 ns, 2.7 ns | ch_clk 0.436 / 2.411 ns, core_clk 0.345 / 1.923 ns | `make chan-clock-check` |
| Top sign-off | `SIGNOFF PASS` | `SIGNOFF PASS`, 30 checks; `--release` `SIGNOFF PASS`, 31 checks | sign-off |
| Top setup, slow / hold, fast | >= 0 | +0.054 ns / +0.057 ns | sign-off |
| Top DRC, LVS, IR drop | 0, clean, 1.5% | 0, clean, 0.215% (VSS, 2.58 mV) | sign-off |
| Top power, workload, typical | (figure) | 73.5 mW (76.2 mW in r09) | sign-off |
| Mutants, partition / top | 26 of 30 all, 14 of 20 control | 27 of 30, 16 of 20 / 27 of 30, 19 of 20 | sign-off `--release` |
| Line and branch coverage | 90% | partition 99.1% lines, 97.4% branches; top 98.3%, 96.9% | sign-off `--release` |
| Four-state reset check (Icarus) | no unknown control | pass | `make xcheck` |
| Flat setup across both levels, slow | >= 0 | `core_clk` +0.054 ns, every clock met | `make check-flat-timing` |
| Flat hold, recovery, removal, both corners | >= 0 | pass, hold +0.052 ns or more | `make check-flat-timing` |
| Clock skew across both levels, slow (register and memory clock pins) | 0.5 ns | ch*_clk 0.436 ns, pclk 0.174 ns, core_clk 0.477 ns (0.607 ns in r09, 0.507 ns in r17b) | `make check-flat-timing` |
| Clock insertion, top pin to channel flops, slow | 4.6 ns | 2.84 to 2.86 ns | `make check-flat-timing` |
| Clock insertion within the top, slow | 2.7 ns | ch*_clk 2.61 to 2.65 ns, pclk 1.45 ns, core_clk 2.660 ns (2.710 ns in r09) | `make check-flat-timing` |
| Scan shift, every chain of both levels | every bit, length = registers (one less for a chain that starts on a falling edge) | 2 partition chains, 6 top chains, each as long in cycles as expected, driven and sampled inside the shift constraints' port windows | `make check-scan` |
| Plain channels, top | at most 25 um, wires and repeaters only | 22.68 um, 0 logic cells | `make check-layout` |
| Hand-off constraints, both levels | stand alone, same slack | 12 files, each read back within 2 ps of the flow's slack | `make handoff` |

The bench used by sign-off places the stop and restart pin events from the
channel controller's specified timing, since the sign-off command does not
let its bench probe inside the design (its `design` check). `make
check-stop-pins` runs a patched copy of that bench which probes each
partition's `ch_clk` and `run` pins. In r22 it saw every one of 16 events
per run on the placed edge, on the RTL and on both levels' final netlists
(from ones and from three random starts). Fit figures rest on the SRAMs'
kit views, and SRAM timing is the kit's Liberty at each corner.

## Release 1.1

Release 1.1 is the database of r22, built by `make signoff` from an empty
build folder at commit `9a06a15`, and signed off with `signoff run
--release` at commit `06b820b`, which adds only `runs/signoff.csv` from
r22: `SIGNOFF PASS` for `mpla_chan`
(30 checks) and for `mpla_top` (31 checks, the record among them with
24 figures equal to those in `runs/signoff.csv`). No item is pending.

The layout of r22 needs no ECO script, patch or metal change outside the
flow. Its only ECO is the flow's own stage (`flow/top/eco.tcl`,
`make top-eco`), which `make signoff` ran at commit `9a06a15` as part of
the build.

## Hand-off

`make handoff`, run by `make signoff` in r22 on commit `9a06a15`, wrote
under `build/handoff/mpla_chan` and `build/handoff/mpla_top`: the GDS (the
top's with the partition's, the cells' and the SRAMs' layouts merged in),
the LEF abstract, Liberty and SPEF for the slow, fast and typical corners,
the final netlist, and stand-alone SDC for the modes `func` and `shift` at
each corner. Each SDC was read back with the netlist, Liberty and SPEF
alone and gave the flow's slack within 2 ps. doc/integration.rst gives what
chip integration needs, with figures from r22.

## What is closed

- Clock crossings of the register bridge and the partition (design review
  row S5, `4fff3e9`). A `PRED_CTRL` that the core side refused completes
  with `apb_pslverr` when `core_rst_n` falls while its answer crosses to
  `pclk`, and a `FIT_VALID` read cut by `presetn` leaves `CORE_STAT[4]` set.
  The bench tests `bridge_core_reset` and `bridge_presetn` sweep each reset
  across such accesses in 2.5 ns steps; they failed on the RTL before the
  repair and pass on the RTL and on both netlists of each level (sign-off
  `gatesim`, r22). The last answer given before `core_rst_n` fell completed
  59.9 ns after the fall, at the third `pclk` edge, inside the window that
  the interface specification states.
- The partition's bound on its `core_clk` to `ch_clk` synchronizer inputs,
  the Gray read pointer among them, is 8.0 ns in `func` and `shift`, below
  the `core_clk` period, and is met with +6.487 ns at the slow corner in
  both modes (r22).
- Output hold of the partition: the route stage puts a delay cell ahead of
  the port buffer of each output with less than 0.2 ns of hold at the fast
  corner, since the flow's hold repair leaves port endpoints alone
  (`26e6f25`); r22's partition has +0.051 ns of hold.
- Slow partition inputs: the top's ECO stage sizes the driver of a
  partition input up to `sg13g2_buf_8` whenever its slew is over 0.4 ns and
  the views' setup slack there is less than the slew (`9a06a15`), since the
  views' scalar setup at a partition pin does not follow a slow slew: behind
  1.06 ns of slew at `u_chan0/rd_rec_ready`, r20's views read +0.464 ns and
  flat timing -0.019 ns. In r22 it sized the drivers of
  `u_chan0/rd_rec_ready` and `u_chan3/rd_rec_ready`, and flat `core_clk`
  setup is +0.054 ns.
- `core_clk` skew across both levels and insertion within the top
  (0.607 ns and 2.710 ns in r09, limits 0.5 ns and 2.7 ns). Three plans in
  the tree stage missed them (r09 to r11), because routing moved register
  groups by up to 0.2 ns from the placement estimate. The fourth attempt
  keeps the plan and corrects the routed tree in the ECO stage: it draws the
  window again from the extracted wires and brings every top register
  group, memory clock pin and partition into it by the plan's delay levels,
  a partition by a delay cell ahead of its pin's own buffer (runs/r12,
  r13). r14 met both at 0.478 ns and 2.581 ns, with flat setup +0.068 ns,
  and r16 at 0.471 ns and 2.580 ns, with flat setup +0.078 ns. r17b, with
  the placement made repeatable, missed the skew by 7 ps (0.507 ns), since
  the lightest delay level added 0.25 ns at a partition pin and the stage
  misjudged a partition's present level. With `sg13g2_buf_8` and
  `sg13g2_buf_2` as finer levels and that fault fixed, r18 met both at
  0.477 ns and 2.598 ns, with flat setup +0.012 ns (runs/r18), and r22 at
  0.477 ns and 2.660 ns, with flat setup +0.054 ns.
  The skew now counts the memories' clock pins as sinks of the domain. The
  stage also takes out strings of single-load repair buffers on failing
  setup paths (49 buffers on one divider net in r11).
- Area growth of the partition: the removals of r10a are in the flow, and
  the partition came to 247,666 um2 of standard cells in r14 (265,254 um2
  in r09), with its sign-off passing in full.
- Stop and restart at the partition pins: `make check-stop-pins` observes
  the pin events on a patched copy of the bench, on the RTL and on both
  levels' final netlists, and `make check-stop-pins-fault` shows it failing
  on a lowered limit and on a probe of the wrong pin.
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
  (+0.097 ns). That change is in the flow since r13.
- Plain channels: every legalization of the top keeps logic out of them,
  and `make check-layout` passes on the placed and final databases. The ECO
  stage no longer moves cells or trims the clock tree.
- Scan order: no chain puts a falling-edge register behind a rising-edge
  one, and the shift check requires every chain's length in cycles to
  equal its register count, less one for a chain whose first register
  takes the falling edge (`make check-scan-order-fault` shows it failing
  on a bad order).
- Scan timing of the shift check (design review row T7): it drives each
  `scan_in` and samples each `scan_out` in the middle of the port's window
  in its level's shift constraints (1.75 ns and 38.25 ns after the rising
  edge at the partition, 4.0 ns and 36.0 ns at the top). It used to drive a
  chain that starts on a falling edge 25 ns after the rising edge, outside
  the top's 0 to 8 ns window, and to sample 5 ns before the next rising
  edge, outside the partition's 3.5 ns output window. Driven as the
  constraints time it, the bit is taken by the partition's falling-edge
  capture registers at the same cycle's falling edge, so those chains shift
  in one cycle fewer than they hold registers. On r18's and r22's final netlists
  every chain of both levels passes the new check, and it fails when
  driven after the falling edge.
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
  macro input). Both passed at both levels in r09, r14, r16, r18 and r22. `gatesim` covers a reader
  fault only as far as the bench exercises it; no sign-off item proves the
  synthesized netlist equal to the RTL. The project's own reader comparison
  (`make check-frontends`, in CI) is not a sign-off item. It proves every
  module of both levels alike in both readers, the whole top included. Each
  array is mapped word by word on both sides, so that both readers name
  each word by its index, and each equivalence is proven on its own cone
  with the matched signals as cut points. `make check-frontends-fault`
  shows it failing on an inverted condition in `apb_regs`, and an inverted
  word of `rls_engine`'s `k_word` left exactly its 288 bits unproven.

- Requests that meet: the run `test=review_cases,races,seed=3` now makes
  the three rows of the interface's table that no run made meet happen and
  checks their outcome. A RUN or HOLD written after a STOP must leave the
  saturated bins either as they were (the STOP overtaken) or cleared with
  the saturation flag down (the stop run to its end), at least one STOP of
  five must be overtaken, and one written after the stop's clear has begun
  must find them cleared; in the release run of r22 the two written in the same
  `pclk` cycle overtook it and those 1 and 2 cycles later did not. A
  `CORE_STAT` read swept across the abort of a stalled readout must never
  lose the abort, and the reads that return the flag from before and after
  must lie within one `core_clk` cycle of each other (4.2 ns apart in the
  release run of r22). `CORE_STAT[3]` and the `PRED_STAT` word count, read across
  a change of their value, must return the old or the new value in the same
  way (4.5 and 4.4 ns). Each check was seen to fail on a bad input while
  the run was written. The run passes on the RTL and on both netlists of
  each level (sign-off `gatesim` of the release).

## What is open

- One control mutant of the top survives (19 of 20, limit 14):
  `rtl/top/stream_out.v` line 43, whose case match for the readout arm is
  inverted. It only changes which packet leaves first when packets of two
  types are ready together, and the interface specification leaves that
  order free, so no check at the ports can see it.
- Seven mutants of the partition survive the top's bench, which is the
  one that counts at a release (27 of 30 and 16 of 20, limits 26 and 14;
  r22). Six of them were drawn on the RTL of r18 too, and there every one
  of the bench's 12 runs was traced word by word at the stream and APB
  ports without a change at a port of the top in any cycle; that trace was
  not repeated on the repaired RTL, and the seventh,
  `u_answer_sync.sync_q[4]`, was not traced. A bench of
  the partition alone (`tb/mpla_chan_tb.sv`, an extra bench of the
  partition's sign-off, which counts outside a release) checks the
  partition's own pins against the interface specification and catches
  three of them, which brings the partition to 29 of 30 and 17 of 20:
  - `u_answer_sync.sync_q[4]` (an inner stage of the answer toggles'
    synchronizer) inverted raises `rd_cmd_done` with no command pending.
  - `command_open` cleared every cycle sends the command again until the
    first answer, and the partition answers the repeats.
  - `clear_pending` held for one cycle only loses a clear that meets a
    readout command; the top never lets them meet, since the channel
    controller raises `clear` only with the partition idle and the
    registers refuse `CH_READ` unless the channel holds.

  The other four cannot be seen at either level's pins under legal
  stimulus:
  - `u_reader.rd_rec_last` without reset is loaded on every pop, and the
    specification defines it only on a record that moves.
  - `pop` without its `~rd_rec_valid` term lets a record leave one cycle
    later, and the specification gives no cycle timing for records.
  - `u_control.release_delay` and `lanes[3].add_accumulate` without
    reset: every channel reset spans at least four running `ch_clk` edges,
    which load them with zero from logic that the reset holds.
- Of the 17 rows of the interface's table of requests that meet, the bench
  checks the outcome of 10, partly checks 4 and exercises 3 without
  checking the outcome. The race checks have known limits: the overtaking
  of a STOP relies on the channel taking about four cycles to drain; the
  abort is raised only by a STOP behind a stalled readout; an abort
  reported and cleared in one cycle cannot be told apart at the ports; and
  the sweep windows come from the RTL's timing, so a change of that timing
  makes the run fail with "never met" rather than pass unchecked. This was
  seen once: a trial of four command synchronizer stages in the partition
  made the `CORE_STAT[4]` sweep fail so (runs/r19_r22_crossing_repair);
  the design's three stages pass it. Channels 1 and 2 are used, since channel 0's clock is locked to `pclk`.
- Repeatability: the top's placement differed between r14, r15 and r16,
  because each channel's strip cells were ordered by their database
  handles. Since `d52feab` they are ordered by name, and two runs of the
  place stage give the same database. The clock tree stage still differs
  between two runs from one placement in the orientation of 8 channel clock
  delay buffers; that cause was not traced. In r17 and r18, built from
  empty folders by the same flow up to the ECO stage, that stage read the
  same clock arrivals on the routed top to the picosecond, and r20 and r22
  (the same flow up to that stage) gave the same partition figures and the
  same clock correction.
- Margins of r22: the top's `core_clk` setup is +0.054 ns, the `core_clk`
  skew across both levels has 23 ps to spare, its insertion within the top
  40 ps, and the channel clocks' skew 64 ps. The clock
  correction picks a delay level by clock arrivals alone and does not weigh
  the slack of the paths that a delayed partition launches or captures.
  The timing repair that follows it in the ECO stage met setup in both
  rounds.
- The top was 3.3 times the specification's 15,000-cell estimate at
  `NUM_MULT` = 2, and synthesizes to 37,970 cells at `NUM_MULT` = 1. The
  locked `cells` figures are now 18,000 for the partition (twice its size
  at first synthesis) and 30,000 for the top. The planned sizes are about
  9,000 cells for the partition and 38,000 for the top with `NUM_MULT` = 1;
  four partitions and the top come to about 73,400, near the 75,000 of the
  requirements. This is not a miss, and nothing was padded or cut.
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
check, the stop and restart check at the partition pins with its fault
target, and the front-end comparison (`make check-frontends`) with its
fault target. Other targets: `make chan-place`, `make chan-final` (partition to GDS),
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
