Integration notes for the noise spectrum estimator
==================================================

The block ``nse`` is a flat hard macro on IHP SG13G2 that runs at 125 MHz (8.0 ns) at the slow corner. It
holds about 34,500 synthesized standard cells and nine 512x64 SRAMs, and one copy serves eight lines. Its
function, floorplan and budgets are derived in the "Noise spectrum estimator specification", and every port
and register is given in "Interface of the noise spectrum estimator". These notes give what the chip needs to
place, feed, clock, time and test the block from the files that ``make views`` writes.

The figures of the layout are those of the release run, the whole sign-off from a clean checkout in run
record "Release 1.1 sign-off". Each section keeps them in one table whose title names that run, and the pin
tables are generated from that run's final DEF, so that all of them can be renewed together after a new
layout.

nse2k, the 2,048-tone derivative
--------------------------------

Release 1.5 adds a second hard macro, ``nse2k``, for lines with up to 2,048 upstream tones. It is built from
the same RTL as ``nse`` with the define ``NSE2K`` and also serves eight lines a copy, at 125 MHz with the same
clocks, resets, port budgets, handshakes and register bus. It holds about 38,500 synthesized cells and 17
512x64 SRAMs of the same kit macro as ``nse``. ``nse`` stays release 1.4 in function, pins and layout, and a
chip may carry both blocks. The table gives what the chip sees change. The interface document's section
"nse2k" gives each of the port and register changes exactly.

.. list-table::
   :header-rows: 1

   * - Item
     - ``nse``
     - ``nse2k``
   * - Name of every hand-off view
     - ``nse``
     - ``nse2k``
   * - Die
     - 2,463.84 x 1,663.20 um
     - 3,125.28 x 2,101.68 um in the current layout (table "Outline of nse2k" below)
   * - Signal pins
     - 449
     - 451, with the two wider buses below
   * - ``feq_tone``
     - ``[9:0]``, tones 0 to 1,023
     - ``[10:0]``, tones 0 to 2,047
   * - ``cov_group``
     - ``[5:0]``, groups 0 to 63
     - ``[6:0]``, groups 0 to 127
   * - ``swap_data`` fields
     - tone 9:0, line 12:10, bits 16:13, add 17, power code bits 15 to 2 in 31:18
     - tone 10:0, line 13:11, bits 17:14, add 18, power code bits 15 to 3 in 31:19
   * - ID (0x000)
     - 0x4E53_0203
     - 0x4E4B_0303
   * - MEM_SELECT (0x080)
     - 0 tone table, 1 to 4 power memories, 5 to 8 covariance memories
     - 0 tone table, 1 to 4 power pairs, 5 to 11 covariance memories
   * - MEM_ADDRESS (0x084)
     - 9 bits
     - 10 bits, bit 9 the bank of the tone table and of a power pair
   * - Fill (MEM_COMMAND 3)
     - 512 words
     - 1,024 words of the tone table or a power pair, 512 of a covariance memory
   * - Memories
     - nine 512x64
     - 17 512x64

Firmware tells the two blocks apart by ID bits 31 to 16 (0x4E53 or 0x4E4B), and the version in bits 15 to 8
marks the wider memory window. Firmware that serves both blocks picks the proposal's field layout by the
ID. The export still carries 28 words a group, and the coefficient engine takes the group number from the
wider ``cov_group``.

The figures of ``nse2k``'s layout below are those of its release layout, the layout with the reset trees
(commit ``b9a100a``, built unchanged by release 1.5, run record "nse2k closure"). Its clock arrivals come from
our own nominal extraction. On sign-off's extraction the clock-tree check reads 2.705 ns of insertion and
0.547 ns of skew at slow, 5 ps over the insertion limit, which stops the command below before it writes the
tables. The same check gave the port registers' mean arrivals on sign-off's extraction:

.. list-table:: Mean clock arrival at the port registers of nse2k on sign-off's extraction (release layout)
   :header-rows: 1

   * - Interface, clock
     - Slow
     - Typical
     - Fast
   * - FEQ input, ``clk``
     - 2.406 ns
     - 1.520 ns
     - 1.009 ns
   * - Export, ``clk``
     - 2.444 ns
     - 1.548 ns
     - 1.032 ns
   * - Swap, ``clk``
     - 2.322 ns
     - 1.480 ns
     - 0.994 ns
   * - APB, ``pclk``
     - 1.364 ns
     - 0.873 ns
     - 0.587 ns

The chip should balance on these, which lie 0.05 to 0.10 ns later at slow and 0.02 to 0.05 ns earlier at
fast than the generated table below. The tables are generated, and after a new layout one command renews them all, with the layout's run or commit in every
table's title::

   make LEVEL=nse2k integration-figures INTEGRATION_LAYOUT="release run, commit <commit>"

It writes the feed points (signoff/nse2k_power.toml), the pin table (doc/nse2k_pins.rst) and the outline,
clock and feed point tables (doc/nse2k_layout.rst). ``make LEVEL=nse2k views`` then writes the views and
holds the abstract to the new pin table.

Names of the views
~~~~~~~~~~~~~~~~~~

Sign-off takes a block's top from its design JSON, which names the RTL's top module ``nse`` for both levels,
and has no setting for a layout or netlist whose top carries another name. It runs the bench on the
final netlist with the design as its ``dut``, and the DRC and LVS decks read the design's top cell. So
synthesis, the layout and sign-off keep the name ``nse`` for ``nse2k`` too, and its final DEF and GDS
(build/flow_nse2k/nse2k_final.def and .gds) name the design ``nse``. The name ``nse2k`` is given at the
views. ``make LEVEL=nse2k views`` first writes every view under the name ``nse`` from the signed-off files,
with the same scripts as for ``nse``, into build/integration/nse2k/views_signed, and then renames them into
build/views_nse2k.

.. list-table::
   :header-rows: 1

   * - View in build/views_nse2k
     - Names changed
     - Renamed from
   * - ``nse2k.gds``
     - Top cell ``nse`` to ``nse2k``. The 18 via cells that the DEF reader makes take the prefix ``nse2k_``
       (``nse2k_VIA_Via1_XX``), since they are the block's own and not the kit's.
     - The signed-off GDS
   * - ``nse2k.def``
     - ``DESIGN``
     - The signed-off DEF
   * - ``nse2k_synth.v``, ``sky130/nse2k.v``
     - The module
     - The synthesized IHP and sky130 netlists
   * - ``nse2k.lef``
     - ``MACRO``, ``FOREIGN`` and ``END``
     - The abstract written from the signed-off DEF
   * - ``nse2k.v``
     - The module
     - The netlist written from the signed-off DEF
   * - ``nse2k_<corner>.lib``
     - Library ``nse2k_<corner>`` and cell ``nse2k``
     - The timing model written at that corner
   * - ``nse2k_<corner>.spef``
     - ``*DESIGN``
     - The parasitics written at that corner
   * - ``sdc/nse2k_<mode>_<corner>.sdc``
     - ``current_design``
     - The standalone constraints written for that mode and corner

Three checks run with the views. ``views-names`` renames each view back and requires it to equal its
source byte for byte, so a view can differ from the signed-off files by its names alone. It also fails on a
file of the folder that still carries the name ``nse`` or that it does not compare. The view check of
section "Hand-off views" runs on the renamed abstract, models, parasitics and constraints against the
renamed DEF, and requires the DEF's design, the abstract's macro and each model's cell to carry one name.
``views-pins`` holds the abstract to ``nse2k``'s own pin table below (``nse`` keeps its check against
release 1.2's pins). ``make test-views-names``, ``test-views-pins`` and ``test-views-check`` with
``LEVEL=nse2k`` show each check failing on a bad input: an abstract whose ``feq_valid`` changed direction
and a GDS with one coordinate moved by 5 nm beside the names, ``feq_valid`` moved to the south edge and
``feq_data[100]`` moved 0.96 um inside its bus, and a model with 10 ns more setup.

``make views-clash`` compares the two blocks' views for a chip that holds both. Before the renaming they
share the top cell, the module, the LEF macro and the Liberty cell ``nse``, with different contents, which
``make test-views-clash`` shows. After it the views share 198 GDS cells, all of them the kit's cell and
memory layouts with equal contents, and the three IHP wrapper modules (``nse_sync``, ``nse_clock_gate`` and
``nse_sram_512x64``) with equal text. The netlists are flat, so no other module of the block stands in them.
The 17 via cells that both layouts hold today are equal too, but a later layout could make one of the same
name with other shapes, so ``nse2k``'s take its prefix. The sky130 reference netlists share only the sky130
wrapper modules, with equal text.

The RTL of the two blocks cannot be compiled into one simulation, because ``nse2k``'s RTL is module ``nse``
and its units, built with ``NSE2K``, share their module names with ``nse``'s. A chip simulation that holds
both takes ``nse2k.v`` (or ``nse2k_synth.v``) with the kit's cell and memory models beside ``nse``'s RTL.

Outline and pins of nse2k
~~~~~~~~~~~~~~~~~~~~~~~~~

The block is a rectangle at 1.5:1 with the long side east-west, with its core inside a ring that holds no
cells, as ``nse``'s. The 17 memories stand flat in six rows of three with three channels between them
(specification, section "nse2k, a 2,048-tone derivative").

.. include:: nse2k_layout.rst
   :start-after: .. figures: outline
   :end-before: .. figures: clock

The pins follow the edges of ``nse``: the FEQ input on the west edge, the export and proposals on the east
edge, and APB, scan, resets and ``clk`` on the south edge, on Metal3 on the west and east edges and Metal2 on
the south one. The north edge has no signal pins. The tables are generated from the final DEF by ``make
LEVEL=nse2k doc-pins`` (scripts/pin_table.py), and the last one gives every signal pin's centre, against
which ``views-pins`` holds the abstract, so that a later layout that moves any pin fails ``make LEVEL=nse2k
views`` until the table is written again. The abstract obstructs Metal1 to Metal5 and TopMetal1 over the
whole block, and the chip routes over it on TopMetal2, as over ``nse`` (section "Routing over the block").

.. include:: nse2k_pins.rst

Clocks and port budgets of nse2k
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``nse2k`` was closed to ``nse``'s targets: ``clk`` 8.0 ns with 0.24 ns of setup uncertainty, ``pclk`` 20 ns,
both clocks 40 ns in scan shift, and the ``clk`` insertion within 2.7 ns and its skew within 0.6 ns at the
slow corner over every sink, the 17 memory clock pins included. ``clk`` enters on the south edge below the
middle column gap (table "Signal pins" above). The table gives the mean clock arrival at each interface's port registers, from which the port budgets
count, measured by our clock-tree check (``make LEVEL=nse2k clock-tree``) at each corner without the 5%
derates.

.. include:: nse2k_layout.rst
   :start-after: .. figures: clock
   :end-before: .. figures: feed points

The port budgets are ``nse``'s (section "Port budgets"): FEQ input 3.9 ns, covariance export 4.8 ns, bit-swap
proposals 3.5 ns, and APB 8.0 ns input and 9.0 ns output delay against ``pclk``, with the same drivers, loads
and minimum delays of 0 ns. The standalone constraints in build/views_nse2k/sdc hold them as plain numbers
for each mode and corner, with the reference registers of this layout in their header. ``make LEVEL=nse2k
views`` finds every port slack under them within 1 ps of the project's constraints at the slow corner.

Power of nse2k
~~~~~~~~~~~~~~

``nse2k`` has ``nse``'s one supply, VDD at 1.2 V and VSS. Its TopMetal1 straps run north-south over the
whole height of the block, 41 of each net, 4 um wide at a pitch of 75.6 um (table "Supply pins" above), and
they are its only supply pins. Unlike ``nse`` it has no shorter straps by the west and east edges. The chip
feeds the block from TopMetal2 straps that cross them, as for ``nse`` (section "Power"). With the same chip
grid of one VDD and one VSS strap in every 150 um, VSS 75 um north of VDD and the first VDD strap 75 um north
of the south edge, 14 straps of each net cross the block. ``make LEVEL=nse2k feed-points`` places a feed
point at every crossing and writes them into signoff/nse2k_power.toml, from which sign-off solves the
static drop.

.. include:: nse2k_layout.rst
   :start-after: .. figures: feed points

Sign-off's static drop was 1.18 mV on the first routed layout and 0.87 mV on the current one, against the
36 mV of 3% at 1.2 V that the two levels share, and its power 28.10 and 27.31 mW (run record "nse2k first
full pass"). Our count with the memories' clock edges gave 37.08 mW on the first layout. The chip's budget
should take the count, at most 38.0 mW for each copy at 125 MHz on the sustained workload.

Test access of nse2k
~~~~~~~~~~~~~~~~~~~~

Test access runs through the same APB memory window as in ``nse``, with the memory select and address
widened. MEM_SELECT names the tone table (0), the power pairs 0 to 3 (1 to 4), each over its two banks, and
the covariance memories 0 to 6 (5 to 11). A read, write or fill with MEM_SELECT 12 to 15 ends with
``apb_pslverr`` and accesses no memory. MEM_ADDRESS has 10 bits. For the tone table and a power pair bit 9
selects the bank (tone bit 10) and bits 8 to 0 the word (tone bits 9 to 1), so that tone 1,500 is
MEM_ADDRESS 750 (0x2EE). A covariance memory ignores bit 9. A fill writes 1,024 words of the tone table or a
power pair and 512 of a covariance memory. The ID register reads 0x4E4B_0303. The interface document's
section "nse2k" gives every word and the outcome when a test access meets traffic.

Full scan has ``nse``'s ports and protocol: 8 chains from ``scan_in[n]`` to ``scan_out[n]``, stitched by
location, ``scan_en`` and ``test_mode`` high in shift, and each ``scan_in`` and ``scan_out`` pair on the
south edge below its eighth of the core's width. The chains are longer than ``nse``'s, up to 1,037 flip-flops
on the first routed layout, whose scan-shift check shifted 3,127 cycles through all 8 (run record "nse2k
first full pass"). The memories' BIST inputs are tied inactive, as in ``nse``.

Release 1.4
-----------

Release 1.4 runs ``clk`` at 125 MHz (8.0 ns) at the slow corner, where release 1.3 ran at 115 MHz (8.695 ns),
and changes nothing else that the chip sees. The outline, the memory places, every pin with its layer and
place, the port budgets outside the block (FEQ 3.9 ns, export 4.8 ns, swap 3.5 ns, APB 8 and 9 ns), the
register map, the ID (0x4E53_02xx) and the value at every port in every cycle are release 1.3's. The chip's
timing takes the new period from the standalone constraints of ``make views`` (``sdc/nse_func_<corner>.sdc``),
whose clock is 8.0 ns with 0.24 ns of setup uncertainty, and the timing models of the same run. The abstract's
pins are again compared with release 1.2's (doc/release_1_2_pins.def).

The chip's power budget should take 33.71 mW for each copy at 125 MHz on the sustained workload at the
typical corner, our count with the memories' clock edges (``make memory-power``). Sign-off's own figure reads
25.18 mW, for the reason given under release 1.3 below.

The mean clock arrival at each interface's port registers stays within 0.1 ns of release 1.3's at every
corner, which our clock-tree check measures on sign-off's parasitics against release 1.3's figures, taken once
by the same check from release 1.3's release layout (scripts/clock_ports_release_1_3.tsv).

.. list-table:: Mean clock arrival at the port registers, release 1.4 (run record "Release 1.4 sign-off") against release 1.3
   :header-rows: 1

   * - Interface, registers
     - Slow
     - Typical
     - Fast
   * - FEQ input, ``clk``, 245
     - 2.067 ns (1.996)
     - 1.347 ns (1.280)
     - 0.925 ns (0.873)
   * - Export, ``clk``, 503
     - 2.102 ns (2.074)
     - 1.363 ns (1.308)
     - 0.932 ns (0.879)
   * - Swap, ``clk``, 486
     - 2.051 ns (2.026)
     - 1.327 ns (1.279)
     - 0.900 ns (0.862)
   * - APB, ``pclk``, 79
     - 0.725 ns (0.698)
     - 0.462 ns (0.445)
     - 0.305 ns (0.295)
   * - ``clk`` insertion and skew, memories included
     - 2.436 and 0.535 ns (2.357 and 0.476)
     - 1.546 and 0.331 ns (1.500 and 0.314)
     - 1.062 and 0.241 ns (1.002 and 0.204)

Release 1.3
-----------

Release 1.3 takes power out of release 1.2 and changes nothing that the chip sees: the outline, the memory
places, every pin with its layer and place, the ports of every timing arc, the register map and the latency
are release 1.2's, and the ID still reads 0x4E53_02xx. The abstract of ``make views`` is compared with release
1.2's pins (doc/release_1_2_pins.def) as well as with the layout's own DEF. The chip's power budget should
take 31.26 mW for each copy on the sustained workload at the typical corner, against 42.95 mW for
release 1.2. Sign-off's own figure reads 23.41 mW, because it counts the memories' clock energy from each
select pin's own duty, which undercounts every access now that ``A_WEN`` and ``A_REN`` follow ``A_MEN``.
``make memory-power`` counts the memories' clock edges instead, and its total is the one to budget.

The chip balanced its clocks on release 1.2's timing models, so release 1.3 keeps the mean clock arrival at
each interface's port registers within 0.1 ns of release 1.2's at every corner. Buffers ahead of the root of
each tree set it at the tree stage, and our clock-tree check measures it on sign-off's parasitics against
release 1.2's figures, which the same check measured once on release 1.2's layout.

.. list-table:: Mean clock arrival at the port registers, release 1.3 (run record "Release 1.3 layout") against release 1.2
   :header-rows: 1

   * - Interface, registers
     - Slow
     - Typical
     - Fast
   * - FEQ input, ``clk``, 245
     - 1.996 ns (2.015)
     - 1.280 ns (1.276)
     - 0.873 ns (0.848)
   * - Export, ``clk``, 503
     - 2.074 ns (2.103)
     - 1.308 ns (1.338)
     - 0.879 ns (0.893)
   * - Swap, ``clk``, 486
     - 2.025 ns (2.064)
     - 1.279 ns (1.297)
     - 0.861 ns (0.858)
   * - APB, ``pclk``, 79
     - 0.698 ns (0.660)
     - 0.445 ns (0.420)
     - 0.295 ns (0.287)
   * - ``clk`` insertion and skew, memories included
     - 2.357 and 0.476 ns (2.398 and 0.497)
     - 1.500 and 0.314 ns (1.527 and 0.315)
     - 1.002 and 0.204 ns (1.017 and 0.211)

Release 1.2 added one register, SWAP_ENABLE at 0x014 (reset 0x0000_00FF, one bit a line), and the ID version
0x02 (interface document, section "Registers"). With its reset value the block behaves as release 1.1, so
firmware written for release 1.1 runs unchanged. The tables below give release 1.1's figures where no later
figure is named.

Outline
-------

The block is a rectangle, and its core lies inside a ring that holds no cells, only the supply straps and the
wires from the pins. The core was sized from the synthesized cell area,
with 3% added for the cells that placement adds, and the nine memories at a starting utilization of 53%, at
1.5:1 with the long side east-west. The eight power and covariance memories stand in two columns against the
east side, and the tone table stands upright at the north end of the west column (specification, section
"Floorplan").

.. list-table:: Outline, run record "Release 1.1 sign-off"
   :header-rows: 1

   * - Figure
     - Value
   * - Die
     - 2,463.84 x 1,663.20 um (4.10 mm2), origin at the south-west corner
   * - Core
     - 2,423.52 x 1,617.84 um, from (20.16, 22.68) um
   * - Ring around the core
     - 20.16 um on the west and east, 22.68 um on the south and north

Pins
----

Every signal pin sits on the die edge, on Metal3 on the west and east edges and on Metal2 on the south edge.
The north edge has no signal pins. The layout's pin script places the interfaces from the macros' places:
the FEQ input on the west edge below the tone table with the tone index at its north end, the proposals and
the export at the east ends of channels A and B, ``clk`` below the gap between the memory columns, and each
pair ``scan_in[n]`` and ``scan_out[n]`` below its eighth of the core's width. The router's pin placer puts
the APB, reset and test pins on the rest of the south edge, so their order is mixed and can change between
layouts. ``apb_paddr[1:0]`` are not used inside the block, because the interface ignores address bits 1 and
0, and the placer puts them wherever it finds room.

The tables below are generated from the final DEF by ``make pin-table`` (scripts/pin_table.py) and copied
here by ``make doc-pins``. Rows run along each edge from its south or west end. A bus takes one row, or more
where its pins lie far apart, and "Bit 0 at" names the end of its span that holds bit 0. The abstract gives
every pin exactly.

.. include:: pins.rst

Routing over the block
----------------------

The abstract (``nse.lef``) obstructs Metal1 to Metal5 and TopMetal1 over the whole outline, so the chip places
nothing inside the block and routes over it on TopMetal2 only. TopMetal2 is free everywhere over the block.
TopVia2 may land only on the block's TopMetal1 supply pins. Signal pins are reached from outside the outline
on their own layer. The block's shapes reach its edges, since the signal pins lie on them and the TopMetal1
straps run to the south and north edges. The chip therefore keeps its own shapes on Metal1 to TopMetal1 a
spacing rule away from the outline, except for the wires that meet a pin. The abstract gives each signal
pin's antenna gate and diffusion areas for the chip's antenna check.

Metal fill
----------

The block comes without metal fill on any layer, and the sign-off DRC did not check density (its note
"density was not checked"). The chip fills the block's area together with its own, on every layer up to
TopMetal2, and checks the density rules after fill. The memories are black boxes to our DRC and LVS, and
``nse.gds`` holds them as the kit's layouts.

Our extraction saw no fill. Fill raises the capacitance of the wires, and the block's setup slack at the slow
corner is +0.353 ns in run record "Release 1.1 sign-off", so the chip should time the block again on an
extraction with fill.

Power
-----

The block has one supply, VDD at 1.2 V nominal, and its ground VSS. Inside, Metal1 rails run along the cell
rows and Metal5 straps cross the memories' Metal4 supply pins. Above them, TopMetal1 straps of VDD and VSS
alternate north-south, 32 of each net over the whole height of the block and four shorter ones of each net,
2 um wide, close to the west and east edges of the core. The table "Supply pins" above gives them. The width
and pitch of the full-height straps are set by ``top_strap_width`` and ``top_strap_pitch`` in the flow
settings. All TopMetal1 straps are pins, and nothing else connects the block to the chip's grid.

The chip feeds the block from TopMetal2 straps that run east-west across it, with a via array (TopVia2)
wherever a chip strap crosses a TopMetal1 strap of its own net. We assume a chip grid with one VDD and one
VSS strap in every 150 um, VSS half a pitch (75 um) north of VDD, and the first VDD strap 75 um north of the
block's south edge. That is what a chip team would choose for a block of this size under a bump array of about
150 um. It gives 11 straps of each net over the block's height, and each full-height TopMetal1 strap is fed
every 150 um, so no point of it lies more than 75 um from a feed. The shorter straps are fed wherever a chip
strap crosses them.

Our IR-drop analysis feeds the block only at these crossings. ``make feed-points`` reads the TopMetal1 straps
from the final layout, places the chip's straps at the given pitch (``FEED_PITCH_UM``, 150 um) and offset
(``FEED_OFFSET_UM``, 75 um), and writes a feed point at every crossing into the sign-off configuration. The
sign-off command then solves the static drop of each rail with ideal supplies at the feed points, at the
typical corner (1.2 V, 25 C), with the power of the bench's sustained workload on the final netlist. The
memories draw their current at their supply pins, and their own grids are not in the analysis. A chip whose
straps differ from these sends us their pitch and the offset of its first VDD strap from the block's south
edge, and we repeat the analysis with them.

The static IR drop must stay within 3% of the supply on each rail, which is 36 mV at 1.2 V (the
specification's section "Budgets"). The chip's grid and package drop adds to the block's, so the 3% is
shared between the two levels. The block is flat and keeps no share for levels inside it. It used the share
below, and the chip may take the rest, from its bumps to the feed points.

.. list-table:: Power and static IR drop, run record "Release 1.1 sign-off"
   :header-rows: 1

   * - Figure
     - VDD
     - VSS
   * - Feed points
     - 364
     - 362
   * - Worst drop in the block
     - 0.94 mV (0.078%)
     - 1.33 mV (0.111%)
   * - Share of the 36 mV budget
     - 2.6%
     - 3.7%
   * - Left to the chip
     - 35.1 mV
     - 34.7 mV
   * - Worst point
     - ``clkbuf_leaf_135_clk`` (buf_8) at (1544.12, 1220.49) um
     - ``clkbuf_2_0__f__00877_`` (buf_4) at (1576.68, 1217.54) um
   * - Power of the block, typical corner, sustained workload
     - 42.9 mW, of which 10.8 mW in the memories
     -

The power comes from activity without cell delays, so glitch power is left out. The figures stop at the
memories' supply pins, whose shapes come from the kit's abstract, so the drop inside the memories is not
known. By our estimate a TopMetal1 strap adds only about 10 uV between
two feeds 150 um apart, so the drop comes almost wholly from the vias and rails below TopMetal1, and a chip
pitch somewhat off ours changes it little.

Clocks
------

``clk`` enters on the south edge below the gap between the memory columns. Its tree runs north in that gap and
branches along channel A, channel B and the south region. The block's insertion delay on ``clk``, from the
pin to every register and memory clock pin, is budgeted at 2.7 ns at the slow corner with a skew of 0.6 ns.
The FEQ and the coefficient engine are built for a block whose insertion is at most 2.7 ns. The chip
balances its tree on the insertion that the timing models give (their clock tree path arcs on ``clk`` and
``pclk``), and our check below finds the layout's insertion within that budget at every corner.

``make clock-tree`` measures insertion and skew on sign-off's parasitics at every corner, over every sink of
``clk``, from the clock's edge at the pin behind the ``sg13g2_buf_2`` that the constraints put there, and
without the 5% derates. Sign-off measures the mean clock arrival at the port registers, from which every port
budget counts, and their skew about that mean.

.. list-table:: Clock tree, run record "Release 1.1 sign-off"
   :header-rows: 1

   * - Figure
     - Slow
     - Typical
     - Fast
     - Budget
   * - ``clk`` insertion, latest sink
     - 2.389 ns
     - 1.522 ns
     - 1.014 ns
     - 2.7 ns
   * - ``clk`` earliest sink (a memory clock pin)
     - 1.860 ns
     - 1.186 ns
     - 0.799 ns
     -
   * - ``clk`` skew, memories included
     - 0.530 ns
     - 0.335 ns
     - 0.214 ns
     - 0.6 ns
   * - ``clk`` mean arrival at the 1,244 port registers
     - 2.101 ns
     - 1.333 ns
     - 0.886 ns
     -
   * - ``clk`` port registers, largest offset from the mean
     - 0.140 ns
     - 0.098 ns
     - 0.091 ns
     -
   * - ``pclk`` mean arrival at the 79 port registers
     - 0.659 ns
     - 0.420 ns
     - 0.286 ns
     -

``pclk`` (50 MHz) is asynchronous to ``clk`` and only clocks the APB bridge. It needs no balancing against
``clk``, but it must stay slower than ``clk``, because the bridge relies on that after an APB reset
(specification, section "Clocks, resets and crossings"). In scan shift both clocks run at 25 MHz (40 ns), each
from its own pin.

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
   * - Scan, ``scan_*``, shift mode
     - ``clk`` at 40 ns
     - 10.0
     - 10.0
   * - Scan, ``scan_*``, functional mode
     - ``clk``
     - 2.0
     - 2.0

Inputs are timed as driven by ``sg13g2_buf_2`` and outputs as loaded by 10 fF. The scan ports carry nothing in
functional mode, and their 2 ns there keeps a chain end at a pin a short path. ``rst_n`` and ``presetn`` are
asynchronous, and the path from each to every clear pin is bounded by a maximum delay of 8 ns.

The project's constraints place each budget at the mean clock arrival through a helper of the sign-off
command, which names the register whose arrival lies nearest the mean as a reference pin. The chip reads the
standalone constraints of the hand-off views instead, which name no helper and hold plain numbers for each mode
and corner. Their header names the reference register of each clock and its early and late arrival. A
maximum input delay holds the budget plus the reference's late arrival, and a minimum one its early arrival.
A maximum output delay holds the budget less the reference's early arrival, and a minimum one the late
arrival taken from 0 ns, and both also lose the common clock path that the analysis credits between the
port's register and the reference. At the slow corner, for example, an FEQ
input's delay for setup is the 3.9 ns budget plus the late arrival of a register near the mean of 2.101 ns,
with its 5% derate. ``make views-check`` times the final layout with both sets of constraints and fails
when the worst slack of any port, setup or hold, differs by more than 1 ps.

Resets
------

``rst_n`` resets the core and ``presetn`` resets the APB bridge. Both are active low and may be asserted at any
time, asynchronously. Each is released inside the block through its own two-stage synchronizer, so the logic
leaves reset at the second rising edge of its clock after the pin rises, and the chip needs no synchronizer
of its own. Either reset may be used alone, with the effects below (interface, section "Resets").

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Effect
     - First transfer after the pin rises
   * - ``rst_n``
     - Clears the pipeline, group sums, both FIFOs and every register. ``cov_valid`` and ``swap_valid`` fall,
       and export words and proposals in flight are lost. APB transfers while the APB side sees the core in
       reset end with ``apb_pslverr`` and have no effect.
     - ``feq_ready`` stays low while the core clears its nine memories and rises about 515 ``clk`` cycles
       after the pin. ``cov_ready`` and ``swap_ready`` may be high from the first cycle. An APB transfer is
       refused with ``apb_pslverr`` until the bridge sees the core running, about three ``clk`` and two
       ``pclk`` cycles after the core leaves reset, and a memory command then waits for the clear to end.
   * - ``presetn``
     - Resets the bridge only. Vectors, exports, proposals and the registers go on. A transfer that the core
       had already taken completes there, and the APB side never sees its end.
     - A transfer may begin in the first ``pclk`` cycle. It waits until the core has finished any old
       transfer and is then carried out.

No port accepts a transfer while the logic behind it is in reset, and ``apb_pready`` stays low while the
bridge is in reset. Every tone is unloaded after a core reset until software fills the tone table.

The power update's code registers have no reset and load only for a vector with a loaded line. In a
four-state RTL simulation an ``eval`` vector that reaches the monitor before any such vector has passed
therefore compares unknown codes, so ``swap_valid`` goes X and the monitor's assertion ``no_left_over``
fails. The block proposes nothing for an unloaded line, whatever the codes hold, and sign-off's gate-level
runs from random and all-ones starts pass. A chip simulation in four states should send a vector with a
loaded line and neither ``hold`` nor ``eval`` before the first ``eval`` vector.

Scan test
---------

Full scan uses 8 chains, each from ``scan_in[n]`` to ``scan_out[n]`` on the south edge. ``scan_en`` high
selects shift, and it is also the test enable of every clock gate, so every register is clocked in shift.
``test_mode`` is high throughout scan test. It bypasses both reset synchronizers, so ``rst_n`` and ``presetn``
clear the registers directly and a reset shorter than a cycle is not stretched. The tester holds both resets
high while it shifts. ``scan_en`` and ``test_mode`` are low in use.

The tester shifts at 25 MHz (40 ns) and pulses ``clk`` and ``pclk`` together, each on its own pin, as the
shift constraints time them. The chains are stitched by location, and the ``pclk`` flip-flops sit together
at the ``scan_in`` end of the chain whose strip holds them (table below). A lockup latch follows them that is
open while ``pclk`` is low, so the first ``clk`` flip-flop takes the last APB bit half a period after it was
launched. No test protocol or scan DEF is delivered, and an ATPG tool traces the chains in ``nse.v`` with
``scan_en`` and ``test_mode`` high. Our constraints have no capture mode, so at-speed capture has not been
timed. The memories' BIST inputs are tied inactive, and the memories are tested through the APB memory
window.

.. list-table:: Scan chains, run record "Release 1.1 sign-off"
   :header-rows: 1

   * - Chains
     - Flip-flops each
     - Notes
   * - 0 to 6
     - 918
     - Chain 5 starts with the ``pclk`` flip-flops and the lockup latch.
   * - 7
     - 917
     -
   * - All 8
     - 7,343
     - No chain inverts its data. Our scan-shift check shifted 2,770 cycles through every chain with no
       wrong or unknown bit.

Hand-off views
--------------

``make final`` lays the block out to its final DEF and GDS, and ``make views`` writes the hand-off views from
that layout into build/views/. ``make signoff`` rebuilds everything from a clean checkout, from both kits'
synthesis to the GDS, runs the sign-off command and our own checks for each level, then writes the views of
``nse`` and of ``nse2k`` and compares their names (``make views-clash``). ``make views`` needs the trace
comparison (``make trace-compare``) to be newer than the final layout and the sky130 netlist. ``make
LEVEL=nse2k views`` writes the same files for ``nse2k`` into build/views_nse2k/, named ``nse2k`` (section
"Names of the views"), with ``nse2k.def`` beside them.

.. list-table:: Hand-off views, run record "Release 1.1 sign-off"
   :header-rows: 1

   * - File in build/views/
     - Contents
     - Built by
     - Figures
   * - ``nse.gds``
     - Layout merged with the kit's cell and SRAM layouts, without metal fill
     - ``make final``
     - DRC and LVS clean in the release run, with the memories as black boxes
   * - ``nse.lef``
     - Abstract with the pins and their antenna areas, the TopMetal1 supply pins, and obstructions over the
       block on Metal1 to Metal5 and TopMetal1
     - ``make views``
     - Outline and pins held to the final DEF by ``make views-check``
   * - ``nse.v``
     - Netlist of the final layout, with the scan chains
     - ``make views``
     - Proved equal to ``nse_synth.v`` with ``scan_en`` and ``test_mode`` low, gate-level bench, LVS and scan
       shift in the release run
   * - ``nse_synth.v``
     - Synthesized netlist
     - ``make synth``
     - 34,690 cells, equal to the RTL with 135 of 24,725 compare points on random simulation only, and the
       gate-level bench in the release run
   * - ``nse_slow_1p08V_125C.lib``, ``nse_typ_1p20V_25C.lib``, ``nse_fast_1p32V_m40C.lib``
     - Timing models of the functional mode, one a corner, without input drivers
     - ``make views``
     - Held by ``make views-check`` to the block's own setup and hold within 5 ps and clock to output
       within 50 ps. A chip's timing on a model is an estimate of its timing on ``nse.v``.
   * - ``nse_slow_1p08V_125C.spef`` and the two other corners
     - Parasitics of the final layout
     - ``make views``
     - The kit's nominal extraction, its capacitance scaled 1.12 times at the slow corner and 0.88 times at
       the fast one, as sign-off reads it
   * - ``sdc/nse_func_<corner>.sdc``, ``sdc/nse_shift_<corner>.sdc``
     - Standalone constraints, one file a mode and corner
     - ``make views``
     - Port slacks held to the project's constraints within 1 ps at the slow corner by ``make views-check``
   * - ``tech_ihp.f``, ``tech_sky130.f`` and the files they list under ``rtl/tech/``
     - The kits' memory, clock gate and synchronizer wrappers
     - ``make views``
     -
   * - ``sky130/nse.v``
     - Synthesized sky130 reference netlist
     - ``make synth-sky130``
     - Setup slack +1.174 ns at 80 MHz in the release run, an estimate because the SRAM paths rest
       on typical-only memory views
   * - ``sky130/trace_compare.log``, ``sky130/workload_sky130.log``, ``sky130/workload_ihp.log``
     - Output traces of the sky130 and final IHP netlists on the sustained workload, and their comparison
     - ``make trace-compare``
     - 41,964 cycles identical in the release run
   * - ``model_sdc/``, ``logs/``
     - The functional constraints without their input drivers, which the models are written from, and the
       logs of the views and their checks
     - ``make views``
     -

The release run (run record "Release 1.1 sign-off") wrote the views from its final DEF and passed both of
their checks. At the slow corner the standalone constraints gave all 887 port slacks of the functional mode
and all 888 of the shift mode within 0.051 ps of the project's constraints. The abstract held the outline
(2,463.84 x 1,663.2 um) and all 451 pins of the final DEF, with obstructions on Metal1 to Metal5 and
TopMetal1. The three timing models matched the block's setup and hold to within 0.05 ps, and clock to output
to within 24.1 ps (``cov_data[50]`` at the slow corner).

Each timing model is written in a session with only its corner loaded, from the project's functional
constraints without their input drivers. It gives setup and hold with the block's derates and clock to output
without them, which a chip's analysis applies to the model's delay arcs. ``make views-check`` also fails on
any arc that the block times and the model lacks. The model gives arcs for the resets and for ``scan_in[5]``
against ``pclk``, which the constraints bound by a maximum delay or leave out, and these are listed but not
compared. ``make test-views-sdc`` and ``make test-views-check`` show both checks failing on a port delay moved
by 0.5 ns, on a pin moved to another edge, and on a setup arc raised by 10 ns.
