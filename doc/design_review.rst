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
check) and of row R11. The "covered by"
column names a bench run (``+test=NAME`` of the top-level testbench) or a flow
run recorded in runs/. The status of each cover is kept in the README.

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
       synchronizer and clears itself on its own clock. Pointers cross
       through four stages and the link flag through two, so the link falls
       first.
     - ``resets_core``, ``resets_presetn``, ``resets_both``; crossing check of
       sign-off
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
       count of such registers.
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
       falling-edge registers behind rising-edge ones as the failure.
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
