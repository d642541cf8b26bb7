Manitoulin-PLA integration notes
================================

Manitoulin-PLA reaches the chip as one hard block, ``mpla_top``. It contains
the four channel partitions ``u_chan0`` to ``u_chan3`` (``mpla_chan``), the
solver's two SRAMs and the rest of the top's logic. You place ``mpla_top``,
connect its pins and run your TopMetal2 grid across its supply straps. The
partition's views are handed over as well, for timing, LVS and DRC through
the hierarchy, but nothing of the chip connects to a partition directly.

Each figure below names the run or the build that it comes from. "Partition
build" is the partition rebuilt from synthesis to its views on the flow of
commit ``860e0aa``, whose worst slack equals that of the sign-off run r05
(setup +1.365 ns slow, hold +0.062 ns fast). "Top floorplan" and "top
placement" are the top built on the same commit as far as placement, whose
die area equals that of r08. The top had not been routed again on that
commit, so its final views are not yet there to measure.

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
``LEVEL_MODE_CORNER.sdc`` Constraints for the modes ``func`` and ``shift`` at each
                          corner
========================= =============================================================

The corners are ``slow`` (1.08 V, 125 C), ``fast`` (1.32 V, -40 C for the
cells and -55 C for the SRAMs) and ``typ`` (1.20 V, 25 C).

The constraints stand alone. They need only the netlist, the Liberty views
and the parasitics of their corner, and call nothing of the flow's. The
flow's constraints count most port budgets from the mean clock arrival at the
level's own registers. A hand-off file carries that arrival as a number added
to each input delay and taken from each output delay, which is why each
corner has its own file. Its header names the reference register of each
clock with its early and late arrival, and the flow's worst slack at that
corner. ``make handoff`` reads every file back in a fresh session with the
handed-off netlist, Liberty and parasitics alone, and fails if the worst
setup or hold slack, over all paths or over the port paths, differs from the
flow's by more than 2 ps. On the partition build the six files read back
without a message and gave the flow's figures:

===== ======= =============== ============= ============== =============
Mode  Corner  Setup (ns)      Hold (ns)     Setup, ports   Hold, ports
===== ======= =============== ============= ============== =============
func  slow    +1.3653         +0.1702       +1.6951        +0.6403
func  fast    +2.5113         +0.0621       +2.5113        +0.1293
func  typ     +2.3597         +0.1100       +2.3597        +0.3216
shift slow    +2.5841         +0.1702       +2.5841        +0.6403
shift fast    +6.3935         +0.0621       +6.3935        +0.1293
shift typ     +5.0332         +0.1100       +5.0332        +0.3216
===== ======= =============== ============= ============== =============

The port columns give the worst of the paths from the inputs and to the
outputs. The top's files are written by the same rule from its final
database, which has not been built on this commit, so the rule is untested
at the top.

Abstracts and pins
------------------

================= ======================================= =======================================
Item              ``mpla_top``                            ``mpla_chan``
================= ======================================= =======================================
Size              3,462.72 um x 2,181.06 um               2,784.48 um x 525.42 um
                  (top floorplan)                         (partition build)
Signal pins       West and east edges, Metal3 and Metal5  West and east edges, Metal3
Blocked layers    Every routing layer up to TopMetal1     Metal1 to Metal5 over the whole
                  (abstract settings, not yet written     outline. TopMetal1 holds only the
                  for this layout)                        straps, so the top routes between
                                                          them.
Free for the chip TopMetal2                               (placed inside the top)
================= ======================================= =======================================

Pins of ``mpla_top`` (top placement), measured in um from the south edge:

=============================== ================================================= ============== ===================
Edge                            Ports                                             Layers         Span
=============================== ================================================= ============== ===================
West, beside ``u_chanN``        ``chN_clk``, ``chN_data[47:0]``, ``chN_mark``     Metal3, Metal5 4.62 to 1,985.34
East, below the SRAMs           ``apb_*``, ``pclk``, ``presetn``                  Metal3, Metal5 299.46 to 658.98
East, above the SRAMs           ``res_*``, ``core_clk``, ``core_rst_n``,          Metal3         1,519.98 to 1,561.98
                                ``scan_en``, ``test_mode``, ``scan_in[5:0]``,
                                ``scan_out[5:0]``
=============================== ================================================= ============== ===================

The partitions stand along the west edge from ``u_chan0`` at the south, each
at x = 72.96 um, with plain channels of 22.68 um between them (top
floorplan). Pins of ``mpla_chan`` (partition build): 59 on the west edge from
7.88 um to 124.84 um (the sample bus, ``ch_clk``, ``ch_rst_n``, ``run``,
``clear``, ``idle``, ``busy``, ``sts_*`` and chain 0) and 109 on the east edge
from 5.36 um to 96.28 um (``core_clk``, ``core_rst_n``, ``rd_*``, ``cfg_*``,
``scan_en``, ``test_mode`` and chain 1).

Power grid
----------

Both levels bring their supplies out on TopMetal1 straps that run north to
south over the full height. The straps are 2.2 um wide on a pitch of
72.96 um. Measured from the level's west edge, VSS straps are centred at
9.12 um + k x 72.96 um and VDD straps at 45.60 um + k x 72.96 um. Every
partition stands a whole pitch from the top's origin, so its straps continue
the top's, and the top draws each strap over its full height. The top has 48
VSS and 47 VDD straps (top floorplan), the partition 38 of each (partition
build). Your TopMetal2 must run east to west across the block and drop a
TopVia2 onto each strap of its own net. The top routes no signal on
TopMetal2.

The specification allows a static IR drop of 3% on each rail and shares it,
1.5% to the partition and 1.5% to the top, because the two drops add. The
drop in your grid down to the top's straps is outside that budget.

========== ========= ========= ======================================
Level      VDD       VSS       Source
========== ========= ========= ======================================
mpla_chan  0.078%    0.057%    sign-off, r05
mpla_top   0.128%    0.163%    sign-off, r08 (flow of commit eb53bc2)
========== ========= ========= ======================================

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

The partition's models give the insertion from its clock pins to its
registers as clock tree arcs. These are the figures of the partition build,
in ns, for the rising edge at the registers. The models are written without a
driving cell at the pins, so they start from an ideal edge. With the
flow's driver and derates ``make chan-clock-check`` reads 2.154 ns for
``ch_clk`` at the slow corner (r05).

========== ================== ===================== ==================
Corner     ``ch_clk``,        ``ch_clk``,           ``core_clk``
           rising-edge        falling-edge capture
           registers          registers
========== ================== ===================== ==================
slow       1.336 to 1.644     1.551 to 1.649        1.052 to 1.307
typ        0.909 to 1.122     1.054 to 1.123        0.709 to 0.908
fast       0.652 to 0.818     0.750 to 0.803        0.503 to 0.664
========== ================== ===================== ==================

The top's models carry the same arcs from its clock pins and will come from
``make top-handoff-views`` on its final database. Until then the top's
insertion is known from flat timing of r08 at the slow corner: 2.62 ns to
2.78 ns from a channel clock pin to the partitions' registers (budget
4.6 ns), and 2.46 ns to 2.48 ns for the channel clocks, 1.54 ns for ``pclk``
and 2.95 ns for ``core_clk`` to the top's own registers (budget 2.7 ns,
missed by ``core_clk``).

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
that your capture needs no hold past the edge. The header of each hand-off SDC gives
that arrival for its corner. Either clock your interface registers at that
arrival, or take it into your own budget.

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

================= ============ ============================================= ========= ==================
Chain             Clock        Contents                                      Registers Source
================= ============ ============================================= ========= ==================
``mpla_chan`` 0   ``ch_clk``   The partition's channel registers, the 49     2,284     partition build
                               falling-edge capture registers first
``mpla_chan`` 1   ``core_clk`` The partition's readout registers             98        partition build
``mpla_top`` 0-3  ``chk_clk``  Chain 0 of ``u_chank``, then 45 registers of  2,329     r06
                               channel k's controller
``mpla_top`` 4    ``core_clk`` 4,628 registers of the top, then chain 1 of   5,020     r06
                               ``u_chan0`` to ``u_chan3``
``mpla_top`` 5    ``pclk``     991 registers of the top                      991       r06
================= ============ ============================================= ========= ==================

``make check-scan`` shifted a pattern through every chain of both levels in
r08. One register of the partition's chain 0 repeats the bit before it, so a
pattern through that chain or through top chains 0 to 3 takes one shift cycle
fewer than the registers it holds, and that register is not tested on its own.

What is not signed off
----------------------

Both levels end ``SIGNOFF PASS`` (r05 and r08), but the following stay open,
as the README lists them:

- ``core_clk`` misses the skew target across both levels (0.814 ns against
  0.5 ns) and the insertion target within the top (2.95 ns against 2.7 ns) at
  the slow corner (r08).
- Flat timing finds two ``core_clk`` setup misses (-0.050 ns and -0.032 ns,
  r08) that the top's sign-off, which reads the partition by its timing
  views, does not.
- The scan weakness in the partition's chain described above.
- Utilization after routing is 69.7% in the partition and 61.2% at the top,
  against the specification's 56%.
- Neither level has been rebuilt from an empty build folder by
  ``make signoff``, and the top's final database, views and hand-off
  constraints have not been produced on commit ``860e0aa``.
- Front-end equivalence of the whole top is undecided, and four mutants
  survive the bench.
- The top's cell count is 2.5 times the specification's estimate.
