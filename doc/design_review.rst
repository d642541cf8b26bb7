Design review
=============

The plan was reviewed by reading it against the requirements, working
concrete cases through it. Each row gives the failing case, its severity,
the fix that the plan took and the test or run that covers it. Rows R1 to R10
come from the first review of the plan. Rows S1 to S6 come from a second
review, also made by reading, after the plan was fixed. Row R11 records a
change of the plan that a flow run called for. Rows T1 to T8 come from a
review, by reading, of the changes made during closure (the boundary
register in the readout, the ``core_clk`` tree plan and the scan shift
check) and of row R11. Rows T9 to T15 come from a review of the plan's
later change (the partitions' ``core_clk`` pins on buffers of their own, the
window's allowance for routing and the weighting of late groups), made by
reading and by cases worked with the kit's cell and wire figures. That
change was tried in two runs, taken out of the flow, and put back with a
correction of the tree on the routed database. Rows T16 to T22 come from a
review, made the same way, of that correction and of the removal of
buffer strings in the same stage. The
"covered by" column names a bench run (``+test=NAME`` of the top-level
testbench) or a flow run recorded in runs/. The status of each cover is
kept in the README.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 32 17

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - After a 127-record readout both FIFO pointers stand at 31. A stop reset
       only the write pointer, so the core side saw one stale record, and the
       command toggle raised a readout nobody asked for after the restart.
       ``core_rst_n`` alone mid-readout failed the same way.
     - serious
     - Both halves of the record FIFO and of the command handshake are cleared
       when either reset is asserted. Each side clears itself on its own clock
       when it sees its peer's link flag fall. ``rd_up`` stays low until both
       halves are up, and ``readout`` drops the open command.
     - ``review_cases`` (stop after a full readout, restart, read again);
       ``resets_core`` (``core_rst_n`` alone mid-readout)
   * - R2
     - With ``res_tready`` low the readout paused at record 40. A stop cleared
       the banks under the open readout, the packet never ended and every
       later readout hung.
     - serious
     - The partition reports ``busy``. The controller applies run, clear and
       stop only while it is low. A readout command outside hold is refused.
     - ``review_cases`` (stop and run during a backpressured readout)
   * - R3
     - A restart 100 beats after a mark put 616 samples 400 bins from their
       true position, because the first beat took the offset as its base.
     - serious
     - Beats are taken within seven cycles of the restart, but nothing is
       accumulated until the first marked beat.
     - ``stop_restart`` (marked beat in the first cycle), ``review_cases``
       and ``lanes`` (marked beat at a random later cycle)
   * - R4
     - A ``CH_STEP`` write 40 ns after a RUN command was accepted because the
       stopped status lagged by two ``pclk`` edges.
     - serious
     - A guard needs both the register block's own command and the
       synchronized status that echoes that command.
     - ``apb_errors``
   * - R5
     - ``core_rst_n`` after the fourth of nine coefficient writes left a mixed
       set that a prediction then used.
     - serious
     - A valid flag per channel and phase, cleared by ``core_rst_n`` and by
       the start of a fit and set by its last write. A prediction from an
       invalid set is refused.
     - ``apb_errors``
   * - R6
     - P in the single-port scratch SRAM needs 90 accesses per observation,
       above the 63, 32 and 16 multiply cycles at one, two and four
       multipliers, so fit time did not scale.
     - serious
     - P is held in registers and read and written ``NUM_MULT`` words a cycle.
       The scratch SRAM holds the averages.
     - ``workload`` (``FIGURE fit_cycles``) at the built ``NUM_MULT``; the
       solver's unit runs at 1, 2 and 4 are recorded in runs/
   * - R7
     - Hold delay cells sized at the fast corner left a 1.1 ns hold miss at
       the slow corner on all 196 sample inputs.
     - serious
     - The sample bus is captured on the falling edge of ``ch_clk``, which
       centres the 1.0 to 4.0 ns window at every corner.
     - top-level sign-off timing at both corners; flat timing script
   * - R8
     - The reset synchronizer in the controller was clocked about 2.6 ns
       before the partition's flops, so removal failed by 1.9 ns.
     - serious
     - The channel's domain spans both levels. The top's tree balances the
       controller's flops against the partition's flops within 0.5 ns.
     - flat timing script (recovery and removal at both corners); skew script
   * - R9
     - At 56% the east region is about 215 um wide, narrower than the
       upright 417 um SRAMs.
     - serious
     - The SRAMs stand against the east edge with their pins facing west,
       turned if the region is narrower than 417 um. The first top floorplan
       shows at global route that their pins route.
     - first top-level floorplan run record in runs/
   * - R10
     - The sustained workload could not include a fit, because readout needs
       hold.
     - minor
     - The workload holds one channel for a fit while the other three
       accumulate.
     - ``workload``
   * - R11
     - The east region came out 541 to 600 um wide, wider than the upright
       417 um SRAMs, so the rule of R9 left them upright. Their pins then
       faced north and south, global routing overflowed by 10,427 with
       9,009 congested gcells, 29 of them at the scratch SRAM's pin face,
       and ``core_clk`` missed by 4.28 ns at global route.
     - serious
     - Both SRAMs are always turned (R270), with their pins facing west onto
       the solver, whatever the region's width. Turned, the same placement
       routed with no overflow.
     - top global route (runs/, record r04), memory pin check of the global
       route stage
   * - S1
     - A channel that went from run to hold and back to run resumed at its old
       base, although thousands of samples had passed, so every sample went
       to the wrong bin until the next marker.
     - serious
     - The locked flag is cleared whenever ``run`` is low, so after every rise
       of ``run`` accumulation waits for a marked beat. The reference model
       follows the same rule.
     - ``review_cases`` and ``lanes`` (resume from hold, lock flag before
       and after the mark)
   * - S2
     - A two-bit command changing from run to hold could be sampled as stop
       for one cycle, which would clear the banks.
     - serious
     - Every command and status code is accepted only after two equal
       successive synchronized samples, and the skew between its bits is
       bounded below one destination period by a maximum-delay constraint.
     - ``stop_restart`` and ``review_cases`` (no bins lost on hold); the
       maximum-delay constraints in sign-off timing
   * - S3
     - A readout command reached the partition in the same cycle as ``run``,
       so readout and accumulation both drove port A.
     - serious
     - The partition arbitrates. A ``run`` or ``clear`` that arrives while a
       readout is open waits until it has finished, and readout commands are
       refused while ``run`` or ``clear`` is high or pending.
     - ``review_cases`` (readout and RUN written back to back)
   * - S4
     - A channel reset during a readout left the packet without its remaining
       words and ``res_tlast``, or left the solver waiting for records.
     - serious
     - A dropped or refused readout is an explicit abort. The packet is
       completed with 0xFFFFFFFF words and ``res_tlast``, or sent as an error
       header of length zero. The solver discards the fit and sends an error
       header.
     - ``review_cases`` (``presetn`` during a readout and during a fit)
   * - S5
     - Resets asserted asynchronously into logic that the other, running
       domain samples, so ``busy`` and ``rd_*`` could change inside a setup
       window.
     - serious
     - Neither half of a crossing is reset asynchronously by the other
       domain's reset. It sees its peer's link flag fall through a
       synchronizer and clears itself on its own clock. The link flag crosses
       through two stages, pointers and toggles through four (the partition's
       command toggle through three, counted only while the link is seen
       up), so the link falls first. What the other domain takes after a
       toggle or pointer (the bridge's payload and answer, the partition's
       command fields and records, the pattern words) has no reset, so a reset
       never changes a value in the middle of its crossing.
     - ``resets_core``, ``resets_presetn``, ``resets_both``,
       ``bridge_core_reset``, ``bridge_presetn``; crossing check of sign-off
   * - S6
     - ``core_rst_n`` alone reset only the read side of the pattern FIFO, so
       five used pattern words were played again.
     - serious
     - Both halves of the pattern FIFO are cleared by either reset, and
       queued words are discarded.
     - ``resets_core`` (pattern words queued before ``core_rst_n``)
   * - T1
     - The readout now gives each partition ``rd_rec_ready`` from ``up_q``,
       a registered copy of ``rd_up``, and from the skid buffer's free
       space. No case was found in which a transfer changes. The reader sets
       ``rd_rec_valid`` only on a pop, which needs ``rd_up`` high before the
       edge and the link up at it, so ``rd_up`` and ``up_q`` are both high
       from the first cycle of a record. The reader clears ``rd_rec_valid``
       on the edge at which ``rd_up`` falls (``ch_rst_n`` through the link
       flag), and ``core_rst_n`` clears both at once, since ``up_q`` and
       every reader share the top's synchronized core reset. While a record
       is valid, the new ready therefore equals the old ``gather`` and
       ``record_in_ready``, because ``flush`` is low in the payload and
       record states with the link up and nothing dropped. In the one cycle
       after ``rd_up`` falls, ``rd_rec_ready`` stays high with no record
       valid and nothing is taken on either side. Every ``core_clk`` input
       of the partition from the readout is now driven from registers.
     - none
     - None.
     - ``resets_core``, ``resets_both`` and ``review_cases`` (resets during
       a readout), not run for this review
   * - T2
     - The ``core_clk`` plan keeps each top register within 0.45 ns of every
       partition register, but the specification's skew is the spread of
       the whole domain, as the flat timing script measures it. With the
       partitions' registers at 2.00 to 2.10 ns the window is 1.65 to
       2.45 ns, and top registers at 1.70 and 2.40 ns both pass while the
       domain spreads 0.70 ns. Whenever the 2.65 ns cap does not bind, the
       window is 0.9 ns wide less the partitions' spread. With
       the partitions at 2.56 to 2.81 ns, the second pass's figures in the
       ECO script, the cap gives 2.36 to 2.65 ns and the case does not arise.
     - serious
     - Bound the top's registers so that the spread over both levels stays
       within 0.45 ns, for example from the latest partition register less
       0.45 ns to the lesser of 2.65 ns and that latest register, and fix
       this before the next full run.
     - flat timing script (skew across both levels at both corners)
   * - T3
     - The plan prints its result but never compares it with the window. A
       group still early on the largest delay cell, a late group whose delay
       buffer would leave more than eight loads on the net above it, or a
       partition pin without an
       arrival (skipped silently) leaves the tree stage passing. With no
       partition pin found, the window becomes unbounded below and nothing
       is padded. The same change takes the measured ``core_clk`` trim out
       of the ECO, so after the tree stage only the 0.05 ns margin covers
       extracted wires, legalization of the plan's cells and the ECO's
       clock pin moves. Whether 0.05 ns is enough was not settled. The plan
       covers ``core_clk`` alone, and the channel clocks keep the
       mean-to-mean balance, which bounds neither their spread nor their
       insertion.
     - minor
     - End the plan with an error when the domain's spread, the top's
       insertion or the count of four timed partition pins misses. Keep a
       measured ``core_clk`` check on the routed top before the ECO's own
       steps.
     - flat timing script at both corners; tree stage plan report
   * - T4
     - A window needs the partitions' latest ``core_clk`` register no later
       than 2.65 + 0.45 = 3.10 ns at the slow corner, so the plan holds them
       well inside the specification's 4.6 ns. It does not move the
       partitions' pins, since it trims only above top registers, so an
       empty window stops the tree stage with no remedy. The floorplan
       script's clock plan still puts the top's core registers at about
       2.45 ns and the partitions' at about 4.35 ns, which gives the empty
       window of 3.90 to 2.65 ns. Whether the present tree leaves a window
       was not settled.
     - minor
     - Restate the floorplan script's ``core_clk`` figures for a domain
       within 0.5 ns across both levels. When there is no window, report
       each partition pin's arrival and internal latency, and take out
       delay buffers above the partition pins before stopping.
     - tree stage plan report
   * - T5
     - The window is worked at the slow corner alone. The padded groups run
       through delay cells, whose ratio of slow to fast delay differs from
       that of buffers and of the partition's tree, so whether a padded
       group stays within the skew at the fast corner was not settled. A
       padded group captures later than its unpadded neighbours and the
       partitions' launches, which adds hold delay cells, including on
       shift paths of chain 4 between groups, and paths from a padded group
       lose that delay in setup. The tree stage repairs both after the plan,
       but neither was measured. Slew was checked by reading: the delay cell
       drives only its buffer, and the buffer drives at most eight register
       pins, as a leaf of the tree does.
     - minor
     - Check the domain's spread at the fast corner in the plan, and report
       the hold cells that the tree stage adds on ``core_clk``.
     - flat timing script at both corners; sign-off timing
   * - T6
     - No chain puts a falling-edge register behind a rising-edge one. The
       only falling-edge registers are the partition's sample capture
       registers on ``ch_clk``. The partition's chain 0 places them first,
       and its end-of-chain move takes a rising-edge register. Chains 0 to 3
       of the top then run through the controller's rising-edge registers,
       and chains 4 and 5 hold rising-edge registers only. With every shift
       clock at 40 ns and one waveform, the traced length is the register
       count less the number of rising-to-falling steps, whatever edge a
       chain starts or ends on, so the new length test agrees with the
       count of such registers. That holds for a bit driven after the
       falling edge. Driven inside the shift constraints' window after the
       rising edge (row T7), the bit is taken by a chain's leading
       falling-edge registers at that cycle's falling edge, so such a chain
       shifts in one cycle fewer than it has registers.
     - none
     - None.
     - scan shift script on both levels; its test chains, of which one must
       fail
   * - T7
     - The top's shift constraints time ``scan_in[0]`` to ``scan_in[3]``
       0 to 8 ns after the rising edge, so a tester that follows them puts
       the first bit into a chain that starts on falling-edge registers at
       the same cycle's falling edge. The simulation drives it 25 ns after
       the rising edge, outside that timed window. Both load every register
       in as many shift pulses as the chain holds, so no chain fault
       follows, but the simulated application is not the constrained one.
     - minor
     - Time those inputs from the falling edge in the shift constraints, or
       drive every chain after the rising edge and allow one cycle less for
       a chain that starts on a falling edge, keeping the count of
       falling-edge registers behind rising-edge ones as the failure. The
       second was taken. The scan shift script reads each scan port's
       delays from its level's shift constraints, drives ``scan_in`` in the
       middle of the input window after the rising edge and samples
       ``scan_out`` in the middle of the output window before the next
       rising edge. The former sample, 5 ns before that edge, also lay
       outside the partition's 3.5 ns output window.
     - scan shift script; top-level sign-off timing in shift mode
   * - T8
     - R11 was checked against the kit. Both memories' views allow a turn
       (symmetry X, Y and R90), their signal pins are Metal2 shapes on the
       macro's south edge, and R270 brings them to the west face. Their
       Metal4 supply pins then run east to west under the TopMetal1 straps,
       which the power grid joins for turned memories, and the tree stage
       puts each memory's clock buffer west of it. The two turned memories
       stack 2 x 416.64 + 7.56 = 840.84 um, which leaves about 620 um of the
       east edge at each end for the pins. Metal2 is vertical in the kit, so
       each turned pin is reached by a via to Metal3 or a wrong-way jog, and
       R11's cover, route guides and congestion at global route, does not
       show that access. The turn is held only by the top's settings, which
       an environment setting can override, and the floorplan check in CI
       covers the partition alone.
     - minor
     - Name the final top's detailed route, DRC and LVS as R11's cover, and
       hold the top memories' orientation in the CI check of the flow's
       settings.
     - top detailed route, DRC and LVS in sign-off; CI settings check
   * - T9
     - The plan no longer stops when the partitions' own registers spread
       beyond the skew limit. The window keeps every pair that includes a
       top register within 0.45 ns after the allowances for routing, but
       the check on the partitions' spread was dropped. Where the skew limit
       sets the top of the window, the window is empty only when the
       partitions spread more than 2 x 0.5 - 2 x 0.05 - 0.10 - 0.03 =
       0.77 ns. With the partitions' registers at 2.00 to 2.60 ns the window
       is 2.18 to 2.35 ns, and the plan reports it met with a domain spread
       of 0.60 ns. With no partition pin timed, the window falls back to
       2.23 to 2.55 ns from the insertion limit alone, and the stage goes
       on.
     - serious
     - Restore the error for a partition spread above 0.45 ns less the
       partitions' allowances, require exactly four timed partition pins,
       and report the plan as met only when the domain's spread is within
       0.45 ns. Taken in part: the plan stops when the partitions spread
       more than 0.45 ns or no partition pin is timed. The met report is
       unchanged.
     - tree stage plan report; flat timing script at both corners
   * - T10
     - ``clock_route_growth_partition`` is one value added to both the
       partitions' earliest and latest arrival, so it cannot cover
       partitions that come earlier once routed, and a larger value raises
       the top of the window. Earlier is the likely direction. The placement
       estimate prices the root net at the kit's clock wire figures of
       2.49 ohm/um and 0.145 fF/um, while Metal3 and Metal4 have 1.54 and
       0.63 ohm/um. With the root buffer at mid-height 270 um east of the
       pins, the wire delay to the four pins is 0.31 to 0.38 ns in the
       estimate, 0.19 to 0.24 ns on Metal3 and 0.08 to 0.10 ns on Metal4.
       If the partitions' earliest register comes 0.2 ns earlier, the plan
       allows the top's latest register 0.65 ns after it. The three
       allowances equal the changes measured on one run, with no headroom,
       and the trims and pads that the plan picks depend on the window they
       set, so another run need not repeat them.
     - serious
     - Give the partitions an early and a late allowance, the early one
       taken off the top of the window, and size all allowances with
       headroom from more than one run. Check the routed ``core_clk``
       domain before the ECO, as T3 asked.
     - flat timing script at both corners on the routed top
   * - T11
     - The root is the last ``sg13g2_buf_*`` cell found among the clock
       port's loads. Neither its uniqueness nor its place in the tree is
       checked, so if the builder or its net repair leaves more than one
       buffer on the port net (a repeater near the port, or the roots of
       separate macro and register trees), the pins hang on whichever comes
       last. The root net gains four loads with no check against the kit's
       fanout limit of 8 (``default_max_fanout`` of both corner libraries),
       although the trim step checks that limit. Above 8 loads, the tree
       stage's split after the plan puts a new buffer ahead of every load
       of the root net, so the arrivals that set the window move by about
       one buffer delay, unequally per group, and nothing checks them
       again.
     - minor
     - Take the root from the builder's tree and require exactly one. Check
       the root net's fanout in the plan, or hang the four pin buffers on
       one buffer of their own. Recompute the windows after the split and
       the memories' buffers. Taken in part: the plan stops if the root
       net would drive more than 8 loads. The root is still the last buffer
       on the port's net.
     - tree stage plan report; sign-off fanout check
   * - T12
     - The root net now runs to four pins spread over about 1,650 um of
       height (partition pitch at most 550 um). This was worked with the
       estimate's clock wire figures and a ``sg13g2_buf_16`` input of
       0.016 pF on each pin. With the root at mid-height 270 um east of the
       pins, the pins differ by 0.08 ns, the net carries 0.34 pF of wire and
       pin buffers, and the far pins' slew (about twice the wire delay) is
       0.7 to 0.8 ns. With the root near the ``core_clk`` port, 630 um east
       of the pins at ``u_chan3``'s height, the wire delay runs from 0.55 ns
       at ``u_chan3`` to 1.17 ns at ``u_chan0``, a pin skew of 0.62 ns,
       above the skew limit on its own, and the slew at ``u_chan0`` nears
       the kit's 2.5074 ns. A pin buffer's slow delay at light load rises
       from 0.08 ns at a sharp input to 0.28 ns at a 0.64 ns input slew,
       which adds to the skew. The flow's estimate uses one set of wire figures
       for both corners, while buffer delays fall by about 2.2 times at the
       fast corner. The partitions therefore move against the top's
       registers by about 0.34 x (1 - 1/2.2) = 0.19 ns between corners,
       which the slow-corner plan does not see.
     - minor
     - Feed the four pin buffers through a balanced trunk from one buffer
       placed at the middle of the pins' column, and report each pin's
       arrival and slew at both corners in the plan report.
     - tree stage plan report; flat timing script at both corners
   * - T13
     - Feeding the partitions earlier does not by itself change the hold of
       their ports, since the window follows the partitions. Two things do
       change. The root buffer is now the only clock path that a partition
       shares with the top's registers, where the pins shared leaves and
       delay buffers with them before. Under the sign-off's 5% OCV, with
       about 2 ns of unshared path on each side at the slow corner, the
       boundary paths lose about 0.05 x (2 + 2) = 0.2 ns to derating that
       common path removal no longer credits, and about half that at the
       fast corner. Where the skew limit sets the window, it runs from the
       partitions' earliest register plus 0.03 ns to plus 0.35 ns, so
       every top register is clocked after that register, and paths from
       partition outputs (``rd_*`` records, the ``core_clk`` scan out) into
       top registers face up to 0.45 ns of clock skew against hold after
       routing. The hold repair after the plan pads them, but the count of
       those cells and their cost in setup were not measured.
     - minor
     - Report the fast-corner hold slack and the hold cells added on paths
       between partition ports and top ``core_clk`` registers, at the tree
       stage and after routing.
     - sign-off timing at both corners; tree stage reports
   * - T14
     - A late excess counts twice because it costs both targets, but while
       the partitions' earliest register comes before 2.2 ns the skew limit
       alone sets the top of the window, so a late excess costs the skew
       only, as an early shortfall does. The weight decides only when the
       window is narrower than a delay step. The window is 0.32 ns wide
       while the partitions spread 0.45 ns or less and start before 2.2 ns,
       and the largest step (``sg13g2_dlygate4sd2_1`` to
       ``sg13g2_dlygate4sd3_1``) is 0.28 to 0.32 ns at the slow corner and
       light load, no wider than that window. In the narrower window of
       T9's case (0.17 ns), a group 0.05 ns early whose next step lands
       0.03 ns late now stays early, which leaves the domain 0.02 ns wider
       than the step would.
     - minor
     - Weight both excesses alike unless the insertion limit sets the top
       of the window, or judge each step by the domain spread it leaves.
     - tree stage plan report
   * - T15
     - The tree stage balances the top's ``core_clk`` registers against the
       partitions' mean before the plan moves the pins about 0.4 ns
       earlier, so it keeps delay buffers for an arrival that no longer
       exists, and its balance report describes a tree that is then
       changed. The plan's trim takes such buffers out only where the
       merged net stays within eight loads, and a miss is only printed.
     - minor
     - Feed the partitions' pins before the balance step, or leave
       ``core_clk`` out of that step.
     - tree stage balance and plan reports
   * - T16
     - When a group of the top's registers on the builder's tree starts
       before the window, correct_group hangs it on its new buffer first and
       only then measures the error that it keeps for the builder's tree, so
       that baseline is really the error of the buffer alone. Level 0 can
       then only tie it, the tie goes to the builder's tree, and the buffer
       is dropped again, so a group whose best fix is its buffer alone is
       left where it was. As an example, with the partitions' latest
       register at 2.90 ns the top's window is 2.43 to 2.67 ns. A group of
       eight registers at 2.33 to 2.38 ns moves to about 2.54 to 2.59 ns on
       its own sg13g2_buf_4 (0.21 ns at the slow corner into 21 fF of clock
       pins), while sg13g2_buf_1 ahead of that buffer adds 0.15 ns and ends
       0.07 ns above the insertion bound. Level 0 is the right choice, but
       the group stays at 2.33 ns and the domain spreads 0.57 ns against the
       0.5 ns limit. The report line then says that the group went from the
       builder's tree to the builder's tree, and the change is not counted.
     - serious
     - Measure the group's error before own_buffer moves its registers and
       use that value for the builder's tree, so that level 0 is kept
       whenever it is nearer to the window. Taken: the error on the
       builder's tree is measured before the group is hung on its buffer.
     - The clock correction report of the ECO stage shows builder groups
       kept on their buffer alone, and its closing line and the flat timing
       script at the slow corner show the domain spread within 0.5 ns on
       5_eco2.
   * - T17
     - The correction can only make arrivals later, apart from taking delay
       off a top group above 2.67 ns. The window's top is the domain's
       latest register, so a partition is never late against its own bound
       and neither is a top group below 2.67 ns, and the error function
       accepts a late excess whenever that removes more than twice as much
       early deficit. As an example, with the window at 1.98 to 2.45 ns
       anchored on u_chan1, a partition whose view spans 1.90 to 2.28 ns
       gets sg13g2_buf_1 ahead of its pin buffer (0.20 ns at the slow
       corner), lands at 2.10 to 2.48 ns and becomes the latest register
       with the spread at exactly 0.50 ns. The second round draws its window
       down from 2.48 ns, so every group between 1.98 and 2.01 ns is now
       early and is lifted by at least 0.15 ns, and nothing can bring the
       partition back. Each round therefore moves the whole domain toward
       the insertion bound. The second round's own edits are never measured
       after they are legalized and routed, and its closing "met" line is an
       estimate on unrouted nets that is the last figure the stage gives
       before 5_eco2 goes to sign-off.
     - serious
     - Take the window's top from registers that the stage does not edit and
       treat it as a hard bound, let the correction lower the delay levels
       that it or the plan gave to partitions and top groups as well as
       raise them, and measure the window again on the extracted database
       after the second round's routing, failing the stage on a miss. Taken
       in part: a level that the plan or an earlier round gave can be
       lowered as well as raised, and each round reports the domain again on
       its routed and extracted result, which the flat timing script then
       judges. The window is still anchored on the domain's latest register.
     - The clock correction reports of both rounds show the same or a lower
       window top in the second round, a closing measurement on the routed
       5_eco2 shows the spread within 0.5 ns and the top's insertion within
       2.7 ns, and the flat timing script at both corners agrees with it.
   * - T18
     - The levels are chosen on an estimate that is off by more than the
       0.03 ns margin kept for it. A new net has no parasitics until it is
       routed, so a sg13g2_buf_4 driving eight registers is timed on 21 fF
       of pin load at 0.21 ns at the slow corner. Spread over about 200 um,
       that net gets about 29 fF of clock wire (0.145 fF/um), which makes
       the buffer 0.24 ns plus about 0.01 ns of wire delay, so the group
       lands about 0.045 ns later than chosen. The builder's net that the
       registers left still carries its extracted wire to them until it is
       routed again, which errs the other way for every load that stays on
       it. The partitions are judged by the view's scalar latency, which
       does not follow the slew at their pin. The pin buffer into the 0.28
       pF lumped load gives 0.13 ns of slew at the slow corner and 0.06 ns
       at the fast one, and a sg13g2_buf_16 class first stage inside the
       partition changes by about 0.5 ns per ns of input slew, so every 0.06
       ns of difference from the slew that the view was made with moves
       every partition register by 0.03 ns, the whole margin. The settings
       record only that flat timing put the partitions no later than the
       estimate, not how much earlier.
     - serious
     - Give each new net an estimated wire before the trial levels are timed
       (set_load from the half perimeter of its pins, or an incremental
       route first), set clock_correct_margin from the measured difference
       between the stage's estimate and the routed result, and add each
       partition's offset between view and flat arrival, measured by the
       flat timing script at both corners, to the view's latency, or
       characterize that latency against input slew. Taken in part: the
       partitions count 0.07 ns later than their pins' arrival plus the
       views' latency, the difference that flat timing measured on the test
       of the correction (0.066 to 0.078 ns). New nets are still timed
       without wire.
     - The ECO report lists each edited group's estimated and routed arrival
       with the difference under the margin, and the flat timing script at
       both corners lists the offset between view and flat arrival for each
       partition.
   * - T19
     - The correction chooses levels by clock arrival alone and looks at no
       data path slack. sg13g2_dlygate4sd3_1 ahead of a new sg13g2_buf_4
       moves a group up to 0.62 plus 0.21 ns later at the slow corner, which
       every path that the group launches loses in setup, and 0.29 plus 0.11
       ns at the fast corner, which every path that it captures loses in
       hold, scan chain hops included. The same cell ahead of a partition's
       pin buffer costs 0.69 ns of setup on every path from that partition
       into the top and 0.32 ns of hold on every path into the partition.
       The core_clk period is 8.70 ns with 0.26 ns of setup uncertainty, and
       the solver's paths already miss setup in this stage. The delay cells
       also slow down 2.15 times from the fast to the slow corner where
       sg13g2_buf_4 slows 1.85 times and sg13g2_buf_16 1.94 times, so a
       group aligned at the slow corner through sg13g2_dlygate4sd3_1 sits
       0.03 to 0.04 ns earlier at the fast corner than a buffered branch of
       the same slow delay, which the slow corner correction never sees.
       Because the correction runs ahead of the delay cell removal, that
       loop then sees the new setup failures and takes out hold delay cells
       for them.
     - serious
     - Before a level is kept, check the worst setup slack of the paths that
       the group launches at the slow corner and the worst hold slack of the
       paths that it captures at the fast corner, keep the smallest level
       that meets the window, and write the change in both slacks to the
       report. When a single top group sets the window's top, prefer making
       that group earlier to delaying the rest of the domain. Not taken: the
       stage's setup and hold repair follows the correction, and flat timing
       at both corners judges the result.
     - The clock correction report gives the setup and hold slack change of
       each edited group, and sign-off timing in both modes at both corners
       and the flat timing script pass on 5_eco2.
   * - T20
     - The bypass takes out every single-load rebuffer cell on a failing
       path once there are four of them, whether or not they form one
       string, and it neither times the path again nor restores the buffers
       when the path does not improve. Where the buffers were repeaters on a
       long wire, the driver is left on the whole wire. A single-drive
       output such as sg13g2_nand2_1 may drive at most 0.3 pF in the kit's
       Liberty, which 1.7 mm of signal wire (0.173 fF/um) reaches, and
       sg13g2_nand2_1 into 800 um already takes 0.69 ns with 0.89 ns of slew
       at the slow corner. Each removed buffer also takes 0.05 to 0.08 ns of
       minimum delay away at the fast corner, so the 49 buffers of the
       divider case take about 2.6 ns off every hold path through that net,
       and the hold repair must put it back as delay cells that cost about
       twice as much at the slow corner. If the stage's own setup repair
       buffers such a net again, its new rebuffer cells are taken out again
       in the second round, so the two rounds undo each other.
     - minor
     - Follow each string by connectivity so that only consecutive single-
       load buffers go, time the path before and after and put the string
       back when the arrival does not improve or the merged net exceeds the
       driver's capacitance or slew limit, and report the fast corner hold
       slack of the paths through each removed string. Not taken: hold
       repair follows the bypass, and sign-off's slew, capacitance and hold
       checks judge the routed result.
     - The ECO report lists each removed string with the path's arrival
       before and after, and the slew, capacitance, fanout and fast corner
       hold checks of sign-off pass on 5_eco2.
   * - T21
     - A partition's delay cell is placed at the origin of its pin buffer,
       so the two overlap fully (sg13g2_buf_16 is 12.0 um wide on a 3.78 um
       row and sg13g2_dlygate4sd3_1 is 4.3 um wide). Both are only PLACED,
       so the legalizer may move the routed pin buffer instead of the new
       cell and rip up its route to the 0.28 pF pin. The pin buffer itself
       sits 6 um east of the pin whatever edge of the partition the pin is
       on and without regard to the macro halo, so beside a plain channel of
       at most 25 um the nearest legal site can be far away. own_buffer
       builds its names by mapping slashes, brackets and dots to
       underscores, so two nets can give the same name, in which case odb
       returns no instance and the stage stops with a Tcl error. A partition
       whose pin buffer is not found falls into the branch for builder
       groups and passes the instance name (u_chan0) to own_buffer as a net
       name, which also stops the stage.
     - minor
     - Place the delay cell on a free site beside the pin buffer on the root
       net's side, hold the pin buffer fixed while the ECO legalizes, choose
       the pin buffer's spot from the pin's edge and the halo, check every
       created instance and net for a null result with an error that names
       the group, and treat a partition without its pin buffer as an error.
       Taken in part: every cell that the stage did not create or resize is
       locked while it legalizes, so the pin buffer stays where it is, and a
       partition without its pin buffer is reported and left as it is. Names
       are not checked for clashes.
     - The legalization report of the ECO stage gives the displacement of
       every pin buffer and delay cell beside a partition pin, and the
       placement and routing checks of sign-off pass.
   * - T22
     - clock_sinks_below keeps a block's pin only for mpla_chan and a cell's
       pin only when it is named CLK, so the solver's SRAMs in the top
       (scratch memory 256x32 and coefficient table 512x32, clocked at
       A_CLK, and B_CLK on a two-port macro, in the kit's SRAM views) are
       outside both the window and the met verdict, although the
       specification sets the skew limit for the whole domain. The new files
       also conflict with the specification's style. clock_common.tcl opens
       with a summary strung together with a colon and clock_correct.tcl
       with a paragraph describing its steps, where a source file should
       begin with a short title only. Comments cite run records by number
       (r10, r11) and scripts by file name, and the margins of 0.10, 0.03
       and 0.03 ns are derived in settings comments rather than in the
       documents. If the design has reached the point where changes go in as
       ECOs, the edits to the tree stage (clock_plan.tcl, cts.tcl, route.mk
       and settings.tcl) also break the rule that the frozen scripts stay as
       they are.
     - minor
     - State in the plan whether the SRAM clock pins count for the skew
       limit and, if they do, add them to the sinks by the clock pins that
       their masters declare. Cut the file openings to short titles, drop
       run numbers and file names from comments, and derive the margins in
       the clocking section of the documents. Taken in part: the new files
       begin with a title. The memories' clock pins stay outside the window,
       as they are outside the registers that the flat timing script
       measures.
     - The clock correction report and the flat timing script list the SRAM
       clock pins with their arrivals, and the two new files read correctly
       against the style rules.
