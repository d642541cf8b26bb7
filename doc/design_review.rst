Design review
=============

The plan was reviewed by reading it against the requirements, working
concrete cases through it. Each row gives the failing case, its severity,
the fix that the plan took and the test or run that covers it. Rows R1 to R10
come from the first review of the plan. Rows S1 to S6 come from a second
review, also made by reading, after the plan was fixed. Row R11 records a
change of the plan that a flow run called for. The "covered by"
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
