Manitoulin-PLA integration notes
================================

Manitoulin-PLA reaches the chip as one hard block, ``mpla_top``. It contains
the four channel partitions ``u_chan0`` to ``u_chan3`` (``mpla_chan``), the
solver's two SRAMs and the rest of the top's logic. You place ``mpla_top``,
connect its pins and run your TopMetal2 grid across its supply straps. The
partition's views are handed over as well, for timing, LVS and DRC through
the hierarchy, but nothing of the chip connects to a partition directly.

Every figure below comes from run r22, commit ``9a06a15``, in which
``make signoff`` rebuilt both levels from an empty build folder on a clean
clone of that commit, wrote their final databases and hand-off views and
ran the project's checks on them. Release 1.1 (see the README) was signed
off on that build.

Hand-off views
--------------

``make handoff`` writes the views of each level into its own folder under
``build/handoff``.

========================= =============================================================
File                      Contents
========================= =============================================================
``LEVEL.gds``             Layout. The top's has the partition's, the cells' and the
                          SRAMs' layouts merged in, so it stands alone. The kit's SRAM
                          layouts contain four to eight empty ``BITKIT`` cells each, as
                          the kit ships them.
``LEVEL.lef``             Abstract with the supply straps as pins
``LEVEL_CORNER.lib``      Timing model for ``slow``, ``fast`` and ``typ``
``LEVEL.v``               Final netlist, fill cells left out
``LEVEL_CORNER.spef``     Parasitics of the level's own wires, from the kit's nominal
                          rules with the wire capacitance 12% higher at ``slow`` and
                          12% lower at ``fast``
``LEVEL_MODE_CORNER.sdc`` Constraints for the modes ``func`` and ``shift``, one
                          file for each corner
========================= =============================================================

The corners are ``slow`` (1.08 V, 125 C), ``fast`` (1.32 V, -40 C for the
cells and -55 C for the SRAMs) and ``typ`` (1.20 V, 25 C).

Apart from the date, the three parasitics files of a level differ only in
their ``*C_UNIT`` line (1.12 PF at ``slow``, 0.88 PF at ``fast``), so your
reader must honour a capacitance unit other than 1 PF.

The constraints stand alone. They need only the netlist, the Liberty views
and the parasitics of their corner, and call nothing of the flow's. The
top's files also need the partition's Liberty view of the same corner, which
stands for the four partitions. The flow's constraints count most port
budgets from the mean clock arrival at the level's own registers. A hand-off file carries that arrival as a number added
to each input delay and taken from each output delay, which is why each
corner has its own file. Its header names the reference register of each
clock with its early and late arrival, and the flow's worst slack at that
corner. ``make handoff`` reads every file back in a fresh session with the
handed-off netlist, Liberty and parasitics alone, and fails if the worst
setup or hold slack, over all paths or over the port paths, differs from the
flow's by more than 2 ps. In r22 all twelve files read back without a
message and gave the flow's figures:

========== ===== ======= ============ ========== ============== =============
Level      Mode  Corner  Setup (ns)   Hold (ns)  Setup, ports   Hold, ports
========== ===== ======= ============ ========== ============== =============
mpla_chan  func  slow    +1.0717      +0.1509    +1.0717        +0.7335
mpla_chan  func  fast    +2.4851      +0.0514    +2.4851        +0.1492
mpla_chan  func  typ     +2.3123      +0.0916    +2.3123        +0.3624
mpla_chan  shift slow    +2.4433      +0.1509    +2.4433        +0.7335
mpla_chan  shift fast    +6.2879      +0.0514    +6.2879        +0.1492
mpla_chan  shift typ     +4.9231      +0.0916    +4.9231        +0.3624
mpla_top   func  slow    +0.0542      +0.2164    +1.3979        +0.3518
mpla_top   func  fast    +1.0176      +0.0572    +1.0176        +0.1126
mpla_top   func  typ     +1.3472      +0.1368    +1.3472        +0.2005
mpla_top   shift slow    +0.8948      +0.2165    +9.8580        +0.3518
mpla_top   shift fast    +2.6768      +0.0572    +10.4549       +0.1126
mpla_top   shift typ     +2.1529      +0.1368    +10.2750       +0.2005
========== ===== ======= ============ ========== ============== =============

The port columns give the worst of the paths from the inputs and to the
outputs.

Abstracts and pins
------------------

================= ======================================= =======================================
Item              ``mpla_top``                            ``mpla_chan``
================= ======================================= =======================================
Size              3,483.84 um x 2,162.16 um               2,799.36 um x 521.64 um
Signal pins       200 on the west edge and 134 on the     59 on the west edge and 109 on the
                  east, Metal3 and Metal5                 east, Metal3
Blocked layers    Metal1 to TopMetal1 over the whole      Metal1 to Metal5 over the whole
                  outline. TopMetal1 carries the straps   outline. TopMetal1 holds only the
                  as pins.                                straps, so the top routes between
                                                          them.
Free for the chip TopMetal2                               (placed inside the top)
================= ======================================= =======================================

Pins of ``mpla_top``, as the span of their centres in um from the south
edge:

=============================== ================================================= ============== ===================
Edge                            Ports                                             Layers         Span
=============================== ================================================= ============== ===================
West, beside ``u_chanN``        ``chN_clk``, ``chN_data[47:0]``, ``chN_mark``     Metal3, Metal5 4.62 to 1,990.38
East, below the SRAMs           ``apb_*``, ``pclk``, ``presetn``                  Metal3         291.90 to 651.42
East, above the SRAMs           ``res_*``, ``core_clk``, ``core_rst_n``,          Metal3         1,512.42 to 1,734.18
                                ``scan_en``, ``test_mode``, ``scan_in[5:0]``,
                                ``scan_out[5:0]``
=============================== ================================================= ============== ===================

The partitions stand along the west edge from ``u_chan0`` at the south, each
at x = 72.96 um, with plain channels of 22.68 um between them. The pins of
``mpla_chan`` have their centres from 5.46 um to 121.38 um on the west edge
(the sample bus, ``ch_clk``, ``ch_rst_n``, ``run``, ``clear``, ``idle``,
``busy``, ``sts_*`` and chain 0) and from 5.46 um to 96.18 um on the east
edge (``core_clk``, ``core_rst_n``, ``rd_*``, ``cfg_*``, ``scan_en``,
``test_mode`` and chain 1).

Power grid
----------

Both levels bring their supplies out on TopMetal1 straps that run north to
south over the full height. The straps are 2.2 um wide on a pitch of
72.96 um. Measured from the level's west edge, VSS straps are centred at
9.12 um + k x 72.96 um and VDD straps at 45.60 um + k x 72.96 um. Every
partition stands a whole pitch from the top's origin, so its straps continue
the top's, and the top draws each strap over its full height. The top has 48
VSS and 48 VDD straps, the partition 39 VSS and 38 VDD. Your TopMetal2 must run
east to west across the block and drop a TopVia2 onto each strap of its own
net. The top routes no signal on
TopMetal2.

The specification allows a static IR drop of 3% on each rail and shares it,
1.5% to the partition and 1.5% to the top, because the two drops add. The
drop in your grid down to the top's straps is outside that budget.

The sign-off of each level reports these worst static drops, which add to
0.194% on VDD and 0.273% on VSS:

========== ==================== ====================
Level      VDD                  VSS
========== ==================== ====================
mpla_chan  0.070% (0.835 mV)    0.058% (0.691 mV)
mpla_top   0.125% (1.49 mV)     0.215% (2.58 mV)
========== ==================== ====================

Clocks
------

================= ============= ===========================================
Clock             Period        Note
================= ============= ===========================================
``ch0_clk`` to    10 ns         Forwarded by the digitizers, mutually
``ch3_clk``                     asynchronous, duty cycle 45% to 55%
``core_clk``      8.695 ns
``pclk``          20 ns
All, ``shift``    40 ns         ``scan_en`` and ``test_mode`` high
================= ============= ===========================================

The partition's Liberty views give the insertion from its clock pins to its
registers as clock tree arcs (``min_clock_tree_path`` and
``max_clock_tree_path``). The table gives them in ns for the rising edge at
the registers. The views are written without a driving cell at the pins, so
they start from an ideal edge. With the flow's driver and derates
``make chan-clock-check`` reads 2.411 ns for ``ch_clk`` and 1.923 ns for
``core_clk`` at the slow corner.

========== ================== ===================== ==================
Corner     ``ch_clk``,        ``ch_clk``,           ``core_clk``
           rising-edge        falling-edge capture
           registers          registers
========== ================== ===================== ==================
slow       1.453 to 1.868     1.573 to 1.649        1.081 to 1.412
typ        0.987 to 1.281     1.072 to 1.126        0.712 to 0.938
fast       0.706 to 0.926     0.766 to 0.806        0.505 to 0.662
========== ================== ===================== ==================

The top's insertion is taken from flat timing of both levels
(``make check-flat-timing``) at the slow corner. The table gives the latest
arrival in ns from the top's clock pin, and the spread of each domain over
the register and memory clock pins of both levels. For the channel clocks the figures range over
the four clocks.

==================== ================= ================= =================
Clock                Top's registers   Partitions'       Spread, both
                     (limit 2.7 ns)    registers         levels
                                       (limit 4.6 ns)    (limit 0.5 ns)
==================== ================= ================= =================
``ch0_clk`` to       2.613 to 2.646    2.835 to 2.864    0.436
``ch3_clk``
``core_clk``         2.660             2.577             0.477
``pclk``             1.454             none              0.174
==================== ================= ================= =================

The top's own Liberty views also carry clock tree arcs, but these do not
agree with flat timing. In r09 the maximum arc of ``core_clk`` at the slow corner
was 1.352 ns against 2.710 ns in flat timing, and at the typical corner its minimum
arc (1.305 ns) was larger than its maximum (0.837 ns). The views of r22 were
not compared again. Do not take the top's
arcs as its insertion. Use the figures above, and at the other corners the
reference arrivals in the header of each hand-off SDC.

Port budgets
------------

The top's functional constraints assume the following at its pins. Every
input is driven by an ``sg13g2_buf_4``, clock pins included, and every output
drives 10 fF. Setup uncertainty is 3% of each period and hold uncertainty
50 ps, with 5% early and late derates on cells and wires.

.. list-table::
   :header-rows: 1

   * - Ports
     - Dir
     - Clock
     - Min (ns)
     - Max (ns)
     - Counted from
   * - ``chN_data[47:0]``, ``chN_mark``
     - in
     - ``chN_clk``
     - 1.0
     - 4.0
     - Rising edge at the pin
   * - ``res_tready``
     - in
     - ``core_clk``
     - 0.0
     - 3.9
     - Top's registers
   * - ``res_tdata``, ``res_tvalid``, ``res_tlast``
     - out
     - ``core_clk``
     - 0.0
     - 3.9
     - Top's registers
   * - ``apb_paddr``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_pwdata``
     - in
     - ``pclk``
     - 0.0
     - 8.0
     - Top's registers
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - out
     - ``pclk``
     - 0.0
     - 8.0
     - Top's registers
   * - ``scan_in[k]``, ``scan_out[k]``
     - both
     - chain k's clock
     - 0.0
     - a fifth of the period
     - Top's registers
   * - ``presetn``, ``core_rst_n``
     - in
     - none
     - no hold
     - 4.0
     - Bound only
   * - ``scan_en``, ``test_mode``
     - in
     - none
     - held low
     -
     - Static

The sample bus counts from the rising edge of ``chN_clk`` at the top's pins.
It must change only between 1.0 ns and 4.0 ns after that edge, because the
top captures it on the falling edge. Keep the digitizer's window intact from
your pads to these pins.

The result stream and APB count from the mean arrival of their clock at the
top's own registers of that domain, not from the clock pin. An input maximum
of 3.9 ns means that you deliver ``res_tready`` at most 3.9 ns after the
``core_clk`` edge reaches those registers, and a minimum of 0.0 that you hold
it until that edge. An output maximum of 3.9 ns leaves you the last 3.9 ns
before the next such edge, your setup included, and a minimum of 0.0 means
that your capture needs no hold past the edge. The header of each hand-off
SDC gives that arrival for its corner (at ``slow``, 2.131 ns early and
2.355 ns late for ``core_clk``, 1.243 ns and 1.374 ns for ``pclk``). Either
clock your interface registers at that arrival, or take it into your own
budget.

In ``shift`` every port gets 0.0 ns and 8.0 ns on the clock of its domain at
25 MHz (chain k with ``chk_clk``, chain 4 and ``res_*`` with ``core_clk``,
chain 5 and ``apb_*`` with ``pclk``), and the resets are bounded to 20 ns.

Resets
------

Both resets are asserted asynchronously and released through two-stage
synchronizers in each domain that they reach, so a domain leaves reset two
edges of its own clock after the release, and one whose clock is not yet
running stays in reset until it starts. Assert both together at power-up.
After that either may be used alone, with the effects that the Manitoulin-PLA
interface document gives under "Reset".

============== ====================== =====================================================
Reset          Minimum length         After release
============== ====================== =====================================================
``presetn``    2 ``pclk`` cycles      APB accesses wait two ``pclk`` cycles. Each channel
               (40 ns)                controller then runs its partition through reset,
                                      clears all bins and stops the channel, which takes
                                      about 540 cycles of its ``chN_clk``.
``core_rst_n`` 2 ``core_clk`` cycles  The core side and the partitions' readout crossings
               (17.4 ns)              come up again, while the channels keep
                                      accumulating.
============== ====================== =====================================================

A channel whose ``chN_clk`` does not run stays in reset, and its
``CH_STATUS`` reports state 3 (in transition). The order of the channel's own
reset, clock gate and ``run`` is given in "Channel reset and clock stop". The
bench's reset runs apply both resets at these lengths, alone and together.

Scan
----

Every chain stays in one clock domain and shifts at 25 MHz with ``scan_en``
and ``test_mode`` high. ``test_mode`` opens every clock gate and takes each
reset past its synchronizer, so both resets must stay released while you
shift.

================= ============ ============================================= =========
Chain             Clock        Contents                                      Registers
================= ============ ============================================= =========
``mpla_chan`` 0   ``ch_clk``   The partition's channel registers, the 49     2,285
                               falling-edge capture registers first
``mpla_chan`` 1   ``core_clk`` The partition's readout registers             102
``mpla_top`` 0-3  ``chk_clk``  Chain 0 of ``u_chank``, then 45 registers of  2,330
                               channel k's controller
``mpla_top`` 4    ``core_clk`` 4,632 registers of the top, then chain 1 of   5,040
                               ``u_chan0`` to ``u_chan3``
``mpla_top`` 5    ``pclk``     991 registers of the top                      991
================= ============ ============================================= =========

No chain puts a falling-edge register behind a rising-edge one. A bit that
you apply inside the shift constraints' window (0 to 8 ns after the rising
edge at the top) is taken by the 49 falling-edge capture registers at the
head of chains 0 to 3 at that cycle's falling edge. These four chains
therefore shift in one cycle fewer than they hold registers (2,329 cycles),
and chains 4 and 5 in as many cycles as they hold. ``make check-scan``
traced the chains of both levels on r22's final netlists, drove and
sampled each one in the middle of its ports' windows, and shifted a
pattern 64 bits longer than each chain through it, and every chain returned
every bit after that number of cycles.

What is not signed off
----------------------

In r22 both levels end ``SIGNOFF PASS``, the partition with 29 checks and
the top with 30, and ``signoff run --release`` passes on both (see the
README for its commit and figures). Every project check of the run passes:
flat setup, hold, recovery and removal at both corners, the skew and
insertion of every clock (``core_clk`` skew 0.477 ns and insertion
2.660 ns at the slow corner), the layout check, scan shift, the partition's
clock tree check, the stop and restart check at the partition pins, the
four-state check and the read-back of the hand-off constraints.

Not signed off, and open:

- The ``core_clk`` skew across both levels has 0.023 ns to spare at the
  slow corner, its insertion within the top 0.040 ns, and the top's worst
  ``core_clk`` setup 0.054 ns. The top's
  tree counts the partitions 0.07 ns later than their views give, a figure
  taken from flat timing of an earlier build.
- The comparison of the two Verilog front ends (``make check-frontends``)
  is not part of ``make signoff``. It proves that they read every module of
  both levels alike, the whole top included, and runs in CI.
- The top's own Liberty views do not give its insertion (see Clocks).
