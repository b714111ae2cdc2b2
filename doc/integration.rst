Integration notes for the noise spectrum estimator
==================================================

The block ``nse`` is a flat hard macro on IHP SG13G2 that runs at 115 MHz (8.695 ns) at the slow corner. It
holds about 44,000 synthesized standard cells and nine 512x64 SRAMs, and one copy serves eight lines. Its
function, floorplan and budgets are derived in the "Noise spectrum estimator specification", and every port
and register is given in "Interface of the noise spectrum estimator". These notes give what the chip needs to
place, feed, clock, time and test the block.

Outline and layers
------------------

The core is sized from the cell area and the memories at a starting utilization of 53%, at 1.5:1 with the
long side east-west, and lies 20.16 um inside the die's west and east edges and 22.68 um inside its south and
north edges. The cell area is the synthesized one with 3% added for the cells that placement adds, and the
placed design then reads 53.9%. The die therefore follows the netlist. In the current layout it is
2,529.60 x 1,704.78 um (4.31 mm2), with the origin at the south-west corner. The eight power and covariance memories stand in two
columns against the east side, and the tone table stands upright at the north end of the west column, as the
specification's section "Floorplan" describes.

Signals use Metal1 to Metal5 only, and every signal pin sits on the die edge. TopMetal1 carries the supply
straps, which are the block's VDD and VSS pins. TopMetal2 is left free over the whole block for the chip.

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Pins
     - Layer
   * - FEQ input
     - west, below the tone table
     - ``feq_data``, ``feq_ready``, ``feq_valid``, ``feq_flags``, ``feq_tone`` (north end)
     - Metal3
   * - Bit-swap proposals
     - east, channel A
     - ``swap_data``, ``swap_ready``, ``swap_valid``
     - Metal3
   * - Covariance export
     - east, channel B
     - ``cov_data``, ``cov_group``, ``cov_last``, ``cov_ready``, ``cov_valid``
     - Metal3
   * - Core clock
     - south, below the gap between the memory columns
     - ``clk``
     - Metal2
   * - APB, resets, test controls
     - south
     - ``pclk``, ``presetn``, ``apb_*``, ``rst_n``, ``test_mode``, ``scan_en``
     - Metal2
   * - Scan chains
     - south
     - ``scan_in[n]`` and ``scan_out[n]`` side by side, one pair below each eighth of the core's width
     - Metal2

The router's pin placer spreads the APB, reset and test pins along the south edge, so their places can move
between layouts. The LEF abstract gives every pin's place.

Power
-----

The block has one supply, VDD at 1.2 V nominal, and its ground VSS. Inside, Metal1 rails run along the cell
rows and the memories' Metal4 supply pins are crossed by Metal5 straps. Above them, TopMetal1 straps 4 um wide
run north-south over the whole height of the block at a pitch of 75.6 um for each net, VSS from x = 40.16 um
and VDD from x = 77.96 um (centre lines), with a few shorter straps beside the memories. All TopMetal1 straps
are pins.

The chip feeds the block from TopMetal2 straps that run east-west across it, with a via array (TopVia2)
wherever a chip strap crosses a TopMetal1 strap of its own net. Nothing else connects the block to the chip's
grid. We assume a chip grid with one VDD and one VSS strap in every 150 um, VSS half a pitch (75 um) north of
VDD. That is what a chip team would choose for a block of this size under a bump array of about 150 um. With
straps 10 um wide it takes about an eighth of TopMetal2 and leaves the rest for the chip's own wiring, and it
gives 11 straps of each net over the block's height. Each full-height TopMetal1 strap is then fed every 150
um, so no point of it lies more than 75 um from a feed.

Our IR-drop analysis feeds the block only at these crossings. The script scripts/feed_points.tcl reads the
TopMetal1 straps of VDD and VSS from the layout, places the chip's straps at the given pitch and offset, and
writes a feed point at every crossing into signoff/nse_power.toml, which the sign-off configuration reads.

.. list-table::
   :header-rows: 1

   * - Parameter
     - Default
     - Make variable
   * - Chip TopMetal2 pitch, per net
     - 150 um
     - ``FEED_PITCH_UM``
   * - First VDD strap, from the block's south edge
     - 75 um (VSS at 150 um)
     - ``FEED_OFFSET_UM``
   * - Analysis corner
     - typical, 1.2 V, 25 C
     - ``FEED_CORNER``

The default offset puts the first VDD strap half a pitch inside the south edge. Once the block's place in the
chip is known, run ``make feed-points FEED_PITCH_UM=... FEED_OFFSET_UM=...`` with the chip's own figures and
then ``signoff run signoff/nse.toml --only power,ir``. The script stops with an error when the layout has no
TopMetal1 straps or when no chip strap crosses them, and ``make test-feed-points`` shows both.

The static IR drop must stay within 3% of the supply on each rail at the typical corner, which is 36 mV at 1.2
V (the specification's section "Budgets"). The block is flat, so this budget is not split between levels
inside it. It covers only the block's own grid, from the TopMetal1 feed points down to the cells. The drop in
the chip's grid and package up to those points adds on top, so the chip must budget its own share apart from
ours.

With the default chip grid, the sign-off analysis of the routed layout at the typical corner gave the
following drop, in the whole sign-off run of commit ``e4ffac2`` from a clean checkout. The power is that of
the bench's sustained workload on the final netlist, 42.3 mW, of which 11.4 mW is in the memories.

.. list-table::
   :header-rows: 1

   * - Rail
     - Feed points
     - Worst drop
     - Budget
   * - VDD
     - 369
     - 0.46 mV (0.038%)
     - 36 mV (3%)
   * - VSS
     - 369
     - 0.68 mV (0.057%)
     - 36 mV (3%)

The worst points are two logic cells: an a22oi_1 at (1704, 328) um on VDD and an and3_1 at
(1697, 1293) um on VSS. By our estimate a TopMetal1 strap adds only about 10 uV between two feeds 150 um
apart, so the drop comes almost wholly from the vias and rails below TopMetal1. A chip that moves the straps
or changes the pitch still reruns the analysis with its own figures, as above.

Clock
-----

``clk`` enters on the south edge below the gap between the memory columns. Its tree runs north in that gap and
branches along channel A, channel B and the south region. The block's insertion delay on ``clk``, from the pin
to every register and memory clock pin, is budgeted at 2.7 ns at the slow corner with a skew of 0.6 ns (the
specification's section "Floorplan"). The FEQ and the coefficient engine are built to that insertion, so the
chip balances its ``clk`` tree on 2.7 ns at the block's pin. The Liberty views carry the insertion that the
layout actually has, and ``make clock-tree`` measures insertion and skew at every corner.

``pclk`` (50 MHz) is asynchronous to ``clk`` and only clocks the APB bridge. It needs no balancing against
``clk``. In scan shift both clocks run at 25 MHz (40 ns), each from its own pin.

Port budgets
------------

Every port delay counts from the mean clock arrival at the block's port registers, not from the clock pin.
Every output comes straight from a register and every input goes into a register at its pin, so the block uses
the rest of the period between the pin and that register. The budgets below are the time the chip may take
outside the block. Minimum delays are 0 ns for every port.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Input delay (ns)
     - Output delay (ns)
   * - FEQ input, ``feq_*``
     - ``clk``
     - 3.9
     - 3.9 (``feq_ready``)
   * - Covariance export, ``cov_*``
     - ``clk``
     - 4.8 (``cov_ready``)
     - 4.8
   * - Bit-swap proposals, ``swap_*``
     - ``clk``
     - 3.5 (``swap_ready``)
     - 3.5
   * - APB, ``apb_*``
     - ``pclk``
     - 8.0
     - 9.0
   * - Scan, ``scan_*``, shift mode only
     - ``clk`` and ``pclk`` at 40 ns
     - 10.0
     - 10.0

Inputs are timed as driven by ``sg13g2_buf_2`` and outputs as loaded by 10 fF. In functional mode the scan
ports carry nothing and are timed against ``clk`` with no outside delay. The project's constraints take the
mean clock arrival from the helper of the sign-off command (``at_mean_arrival``), which names the register
whose clock arrival lies nearest the mean as a reference pin. The chip reads the standalone constraints of
the hand-off views instead, where that arrival is already added to every port delay.

Resets
------

``rst_n`` resets the core and ``presetn`` resets the APB bridge. Both are active low and may be asserted at
any time, asynchronously. Each is released inside the block through its own two-stage synchronizer
(``nse_sync``), on ``clk`` or ``pclk``, so the logic leaves reset at the second rising edge of its clock after
the pin rises. The chip needs no synchronizer of its own. The path from each reset pin to every clear pin is
bounded by a maximum delay of 8 ns. A reset of one domain alone is allowed, and its effect on the ports is
given in "Interface of the noise spectrum estimator", section "Resets".

After a core reset the block clears its nine memories, which holds ``feq_ready`` low for about 515 cycles of
``clk``.

Scan
----

Full scan uses 8 chains of balanced length, from ``scan_in[n]`` to ``scan_out[n]`` on the south edge.
``scan_en`` high selects shift, and it is also the test enable of every clock gate. ``test_mode`` is high
throughout scan test. It bypasses the reset synchronizers, so ``rst_n`` and ``presetn`` act on the registers
directly, and the tester holds both resets inactive while it shifts. The ``pclk`` flops sit together in one
chain behind a lockup latch, so both clocks must pulse in shift. ``scan_en`` and ``test_mode`` are low in use.

Hand-off views
--------------

``make final`` lays the block out to its final DEF and GDS, and ``make views`` writes the hand-off views from
that layout into build/views/. ``make signoff`` rebuilds everything from a clean checkout, from both kits'
synthesis to the GDS, runs the sign-off command and our own checks, and then writes the views.

.. list-table::
   :header-rows: 1

   * - View
     - File in build/views/
     - Notes
   * - Layout
     - ``nse.gds``
     - Merged with the kit's cell and SRAM layouts
   * - Abstract
     - ``nse.lef``
     - Pins, TopMetal1 supply pins, and obstructions over the whole block on Metal1 to Metal5 and TopMetal1
   * - Timing
     - ``nse_slow_1p08V_125C.lib``, ``nse_typ_1p20V_25C.lib``, ``nse_fast_1p32V_m40C.lib``
     - Functional mode, one corner written a session, without input drivers
   * - Netlist
     - ``nse.v``, ``nse_synth.v``
     - From the final layout with the scan chains, and the synthesized netlist
   * - Parasitics
     - ``nse_slow_1p08V_125C.spef`` and the other two corners
     - The kit's extraction rules hold one nominal model; each corner's capacitance is scaled as sign-off
       reads it, 1.12 times at the slow corner and 0.88 times at the fast one, and the timing models are
       written from these files
   * - Constraints
     - ``sdc/nse_func_<corner>.sdc``, ``sdc/nse_shift_<corner>.sdc``
     - Standalone, one file a mode and corner, port delays resolved to numbers
   * - Technology wrapper
     - ``tech_ihp.f``, ``tech_sky130.f`` and the files they list under ``rtl/tech/``
     - The kit's memory, clock gate and synchronizer wrappers
   * - sky130 reference
     - ``sky130/nse.v``, ``sky130/trace_compare.log``
     - The reference netlist, and its output trace compared with the final IHP netlist on the sustained
       workload (``make trace-compare``, whose report the views copy)

Each standalone constraint file is written from the project's constraints of its mode with the clock tree
built, in a session with only its corner loaded. Its header names the reference register of each clock and
that register's early and late clock arrival. An input delay holds the budget plus the reference's late
arrival for setup and its early arrival for hold. An output delay holds the budget less the reference's
early or late arrival and less the common clock path that the analysis credits between the port's register
and the reference, so that every port keeps the slack it has under the project's constraints.

The timing models give setup and hold with the block's derates and clock-to-output without them, which a
chip's analysis applies to the model's delay arcs.

``make views`` ends with two checks of its own, which ``make views-check`` also runs alone. The first times
the final layout at the slow corner once with the project's constraints and once with the standalone ones,
for each mode, and fails when the worst slack through any port, setup or hold, differs by more than 1 ps.
The second compares the abstract's size, pin names, sides, layers and extents with the final DEF, and each
corner's timing model with the block's own setup, hold and clock-to-output at that corner, timed from the
same constraints without input drivers. It allows 5 ps on setup and hold and 50 ps on clock-to-output, and
fails on any arc that the block times and the model lacks. The model also gives arcs for the resets and
for ``scan_in[1]`` against ``pclk``, which the constraints bound by a maximum delay or leave out, and these
are listed but not compared. ``make test-views-sdc`` and ``make test-views-check`` show both checks failing
on a port delay moved by 0.5 ns, on a pin moved to another edge, and on a setup arc raised by 10 ns.
