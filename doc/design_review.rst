Design review
=============

The plan was reviewed against the requirements alone, by working concrete cases through it. Each finding
below has the case that failed, its severity, the fix now in the specification, and the bench run or script
that covers it. Bench runs are named as the sign-off bench names them (their plusargs).

Findings on the plan
--------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - ``cov_ready`` was registered, so when the engine dropped it for one cycle after word 0 the fixed schedule
       loaded word 1 over word 0 and the group arrived with 27 words.
     - high
     - Export and proposal ports are driven from FIFOs at the east edge, popped by the ready inputs. The
       averager and monitor stall on the registered fill level.
     - ``test=backpressure,seed=2``
   * - R2
     - With ``feq_valid`` low, ``feq_ready`` stayed high and reserved every tone-table cycle, so a test write
       or fill never completed and the APB bus hung.
     - high
     - The memory control takes a tone-table cycle by holding ``feq_ready`` low for up to two cycles, and the
       access uses the first.
     - ``test=tonetable,seed=3``
   * - R3
     - A 16-bit integer power with round((s - x) 2^-k) stops moving while \|s - x\| < 2^(k-1): from zero with
       s = 1,000 at k = 10 it stopped at 489 (3.1 dB low).
     - high
     - Power is a 16-bit float updated exactly and rounded to nearest, k_pow <= 8. Covariance keeps 7
       fraction bits with k_cov <= 7.
     - ``test=convergence,seed=4``
   * - R4
     - Power words and sizes registered at edges 2 and 1 were reloaded by the next vector before the powers
       arrived, so every update used the next tone's word.
     - high
     - Power memory m is read at P_m - 1 and written at P_m + 2. Tone and sizes travel in pipeline
       registers. An assertion guards the 3-cycle window.
     - ``test=workload,seed=1``, and in every run the assertion ``read_after_write_back`` in
       ``nse_power_port`` (``no_overlap`` in ``nse_power`` up to release 1.0)
   * - R5
     - An APB reset during a held request let the late acknowledge of the old request complete a new write
       without error.
     - high
     - The core drives a busy level, and the bridge's busy synchronizer resets to busy.
     - ``test=apbreset,seed=42``
   * - R6
     - A test write to covariance entry 0 landed between the averager's read and write-back and was lost.
     - medium
     - A test access waits for any read-modify-write in flight on its macro, so a test write comes last.
     - ``test=collisions,seed=7``
   * - R7
     - A group's last tone accepted while the snapshot was busy waited about 200 cycles. A repeated tone 31
       exported group 1 twice, and a restart in mid-symbol averaged 12 tones as 16.
     - high
     - Only complete groups are exported. ``feq_ready`` holds a group's last tone until its export can start,
       so the latency is 8 in every case.
     - ``test=groups,seed=5``, ``test=backpressure,seed=2``, ``test=resets,seed=27``
   * - R8
     - Three macros with two 40 um gaps need 2,433 um, more than the 2,410 um outline.
     - medium
     - The tone table stands upright in the north-west, pins east.
     - ``make floorplan-check`` (the floorplan conformance script)
   * - R9
     - The plan called 62,000 cells the sign-off ceiling, while the size check allows 1.5 times the planned
       size on the synthesized netlist.
     - low
     - The specification states what the planned size allows, and LANES is set from the placed count.
     - the lane trial in the run records

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The sample scale was undefined. At b = 4 a real part of +96 is a point if the grid is fixed, and
       saturates the error if the FEQ keeps power constant over b.
     - high
     - Points lie at odd multiples of 32 LSB for every b, and errors of all sizes are in sample LSBs.
     - ``test=slicer,seed=6``
   * - S2
     - Tones 16 to 23 followed by a restart at 16 continued the same sum, so group 1 was exported with 16 to 23
       twice and 24 to 31 missing.
     - high
     - A sum restarts at every ``first`` and every tone 16g, adds a tone only if it follows the previous one,
       and is exported only when complete at tone 16g + 15.
     - ``test=groups,seed=5``
   * - S3
     - An APB reset while the core was taking a write cleared the captured address bit by bit, so the core
       could write a wrong register.
     - high
     - Captured address, data and write flag, and the core's held read data, have no reset and load only
       when a transfer starts.
     - ``test=apbreset,seed=42``
   * - S4
     - The swap word and rule were undefined, and an unloaded line's power decays to zero and would propose
       bits on unmeasured noise.
     - medium
     - Fields, thresholds and both comparisons are defined. A line with b = 0 is neither updated nor judged.
     - ``test=resets,seed=27``
   * - S5
     - A tone-table write made during the memory clear was acknowledged and then erased.
     - medium
     - Every test access waits for the clear to end.
     - ``test=resets,seed=27``

Layout findings
---------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - The power update's paths to its sums and to the power memories read +0.690 ns at the clock tree stage
       and -1.054 ns on the routed wires, through weak drivers on 300 to 600 fF nets, so the routed ECO's
       repair and the incremental route decided the block's margin.
     - high
     - The gap between the macro columns is 160 um. The class reads +0.186 ns at the tree and +0.405 ns
       routed, and cores sized for 0% and 8% of placement growth pass sign-off too.
     - run record "Column gap and the power update's setup class", ``make stage-slack``
   * - L2
     - Global route overflowed 2,179 gcell edges at the mouths of the 40 um gap (5,671 units), and its
       timing read -1.9 ns where placement and detailed routing read positive.
     - medium
     - The same wider gap and the lower layer adjustments leave 68 units on 64 edges, and the global routes
       read within 0.13 ns of the detailed routes.
     - run record "Column gap and the power update's setup class", ``make route-detour``
   * - L3
     - The clock tree met the 0.6 ns skew on routed wires only through seven buffers that the routed ECO put
       ahead of five memory clock pins; without them the skew was 0.561 to 0.670 ns at slow, and timing and
       hold repair behind the tree never saw the balance.
     - medium
     - The tree stage puts the memory clock buffers in right after the tree, from a 0.1 ns lead on the
       earliest register, ahead of timing and hold repair. Skew at slow is 0.288 ns with the memory pins.
     - run record "Memory clocks balanced at the clock tree", ``make clock-tree``
   * - L4
     - The kit's wire estimates set every via to 2 ohm in the database, and the routed ECO's extraction
       took that, so it read long nets with a fifth to a half of sign-off's resistance.
     - medium
     - The stages keep the technology's via resistances for the extraction.
     - run record "Via resistance in the routed extraction"
   * - L5
     - On release 1.1's smaller outline a chain ended on the core reset synchronizer's first stage, and
       the stitching moved that flop forward past the lockup latch to the head of the APB chain, so the
       chain changed from ``clk`` to ``pclk`` without a latch.
     - high
     - The last flop that is not a first stage moves to the end of the chain instead.
     - ``make floorplan-check``, ``make scan-shift``, run record "Area recovery"
   * - L6
     - With the power update, the judge and the thresholds bound to channel A, the proposal FIFO finds no
       room by the swap pins and is placed at the east end of channel B, so its head crosses to the swap
       pins through the strip east of the memory columns.
     - low
     - Open. Five layouts that bound the FIFO at channel A's east end overflowed the global routes more,
       and the two that got furthest did not route clean. The swap outputs meet their budget from channel B.
     - run record "Area recovery"

Release 1.1 review
------------------

Release 1.1 shares the power update and the monitor over the slot. Its plan was reviewed in the same way, with
cases worked through at three to six lanes.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R10
     - One bank of the tone's side information served a vector's steps from R to R + 8. At six lanes (slot 6,
       R = 8), with vector A accepted at edge 0 and B at 6, power memory 1 wrote A's word 100 at edge 14
       while power memory 0 read B's word 101, so one of the two vectors used the other's address, sizes and
       hold flag. At five lanes the clash is at edge 17. The write-after-read assertion did not see it.
     - high
     - Two banks, loaded by alternate vectors and chosen by a parity bit that travels with the vector. Each
       power port's write register holds its own word address and half.
     - ``make lanes-six``, and the assertion ``write_to_word_read`` in ``nse_power_port`` in every bench run
   * - R11
     - A power memory kept busy for six edges a vector (R + m to R + m + 5) touched the next vector's window
       at a 6-cycle slot, so with ``feq_valid`` held high the idle flag never rose and a test read or write
       of a power memory never completed.
     - high
     - The idle flag is cleared only at the read and write edges (R + m and R + m + 5). A test access to the
       word in flight waits for its write-back, so a test write still comes last. At six lanes such an access
       holds ``feq_ready`` low until it is granted, since the next vector would read the word at the edge
       after the write-back.
     - ``test=collisions,seed=7`` at three lanes, ``make lanes-six`` at six
   * - R12
     - The plan said proposals arrive one or two cycles earlier than in release 1.0. Lines 6 and 7 are judged
       a cycle later at three lanes, and under a full FIFO a proposal pushed two cycles earlier can be
       dropped where release 1.0 kept it.
     - low
     - Proposals move by up to two cycles earlier or one later. On the sustained workload the export words
       must equal release 1.0's cycle for cycle, and the proposals and register reads with ``swap_ready``
       high must equal release 1.0's as lists.
     - ``make r12-compare``, run record "Area recovery"

Findings on release 1.2
-----------------------

Release 1.2 adds SWAP_ENABLE as an ECO of release 1.1's routed layout. Its plan was reviewed in the same way,
with the ECO's steps worked through on release 1.1's database. Bench runs that follow another in one
simulation are named as ``+next`` gives them, after the run they follow.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R13
     - An incremental route of the ECO's nets also moves neighbouring wires and clock trunks, and neither
       FIXED wiring nor dont_touch stops it. The new nets cross the macro bands to the monitor in channel
       A, so a trunk detour there delays every sink beyond it and shifts the arrivals at the port
       registers, and hold paths that release 1.1 closed by tens of ps can turn negative, while repair
       covers only the touched nets.
     - high
     - The ECO routes only its own nets, with every other net held as special wiring, and splices their
       wiring back. clock_tree joins [frozen]'s keep list, excepting the new registers and leaf buffer.
       nets_rerouted has a goal and is compared with the stage's list of edited nets.
     - ECO sign-off ([frozen], slack), the own clock-tree check at three corners, and the wiring
       comparison of every untouched net, run record "Release 1.2 ECO"
   * - R14
     - Stitching the eight new flip-flops into the nearest chain can put them in the APB segment, whose
       data come from the register bus beside ``pclk`` flip-flops. That makes ``pclk`` to ``clk`` shift
       paths without a lockup latch, which capture a bit early on the tester, and no zero-delay simulation
       or crossing check shows it.
     - medium
     - The new registers join a ``clk`` segment as one run between two ``clk`` flip-flops, on a ``clk``
       leaf. Chain lengths are recorded.
     - Own scan shift check on the ECO's layout netlist, sign-off slack in shift mode, chain lengths in run
       record "Release 1.2 ECO"
   * - R15
     - A register write over APB lasts 8 or 9 cycles of ``pclk`` (160 to 180 ns), longer than a 12-cycle
       slot, so a vector is accepted during every write and judged in its last cycles or after it. The rule left
       that, the commonest case, open, so the bench could not check it and a mutant that latched the bit at
       acceptance would survive.
     - medium
     - A pair judged after the transfer ends uses the new value, one judged before it begins the old one,
       and only one judged during it may use either. The judge edge is A + R + m + 4 from acceptance A.
       Proposals already pending or in the FIFO when a bit is cleared are still sent.
     - ``test=apbreset,seed=42`` then ``swapenable,seed=16``, each pair checked by its judge edge
   * - R16
     - Closing the ECO on setup and hold alone misses sign-off's fanout, slew, capacitance and antenna
       checks. The new logic taps register bus nets that already drive the Liberty's fanout limit of 8,
       and long new wires need slew and antenna repair. Resizing a release 1.1 driver instead would move
       it.
     - medium
     - Design-rule and antenna repair on the touched nets by new buffers and diodes only, release 1.1's
       cells never resized, counted in the 200 cells added.
     - ECO sign-off (electrical, antenna, [frozen] placement, cells_added)
   * - R17
     - At six lanes the mask changes which proposals are left over and dropped (with lines 0 to 2 off,
       lines 3 to 7 enter the FIFO at edges 14 to 18 and none is left over), but the patched bench runs
       only at three lanes.
     - low
     - The six-lane short run is kept on the patched RTL, with lines 0 to 2 switched off and on while a
       vector's proposals are left over.
     - ``make lanes-six-eco`` in commit ``2dfff61`` and ``make lanes-six-swap`` since (seeds 1 to 3), outside
       CI, run records "Release 1.2 ECO" and "Release 1.3 layout"

Findings on release 1.3
-----------------------

Release 1.3 recovers power with release 1.2's function, ports, outline and pins. Its plan was reviewed by
counting the RTL's flip-flops by group and clock, and by working each measure through release 1.2's sign-off
power.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R18
     - The plan read the 18.4 mW of sequential power as clock-pin power and named the ports, the power update
       and the monitor for gating. Counting the RTL gives 7,341 flip-flop bits, about 5,600 of them already
       behind 74 clock gates. Only about 1,740 run free, at most 4.4 mW of clock-pin power, and gating the
       low-rate ones (about 890 ``clk`` and 75 ``pclk`` bits) saves about 2.3 mW, against the 4.45 mW that
       a target of 38.5 mW needed. The rest is on the data side, since the lane totals change in every
       cycle and each bit reaches about 19 D pins at about 0.02 pJ a change.
     - high
     - The plan gates the free groups only, adds data-side measures and the memories' idle selects, and
       names for each measure the rows of the measured table that justify it. Sign-off's power by instance
       of release 1.2's release run then showed 4.9 uW for a free-running flip-flop that never loads, twice
       the estimate, and 5.7 mW in the gated sums and snapshot from their D pins. Gating the low-rate groups
       is then worth about 3.8 mW and the snapshot's D pins about 2.2 mW, and the target is 38.0 mW.
     - Power table of the measured release 1.2 layout and of release 1.3's, by unit, class and register
       group (``make power-table``), run records "Release 1.3 power measurement" and "Release 1.3 layout",
       sign-off power against its goal, and our count of the memories' clock edges (``make memory-power``)
   * - R19
     - The lock still held release 1.1's RTL and testbench and the limits of the ECO's level. Folding
       release 1.2 into the RTL and gating the units would fail the lock check in CI on the first landing,
       and a level that leaves main would leave its limits locked.
     - medium
     - The RTL and the ECO level's limits leave the lock, and the lock's testbench and model become release
       1.2's patched ones. The constraints stay locked.
     - ``signoff lock`` in CI
   * - R20
     - A tree rebuilt with new gates can move the clock arrival at the port registers by far more than the
       insertion and skew limits show (from release 1.0 to 1.1 the insertion at slow went from 1.817 to
       2.389 ns). The block still signs off, because its port budgets count from its own mean arrival, but
       export data would reach the coefficient engine later than the timing model on which the chip
       balanced its clock.
     - medium
     - The mean ``clk`` arrival at each interface's port registers, and ``pclk``'s at the APB's, stays
       within 100 ps of release 1.2's at each corner. Buffers ahead of each clock's root bring its tree's
       mean register arrival back to release 1.2's at the tree stage.
     - Own clock-tree check, port register arrivals against release 1.2's at three corners
       (``make clock-tree``)
   * - R21
     - The wrapper drove ``A_REN`` from the inverted write select, so an idle macro sat with ``A_MEN`` low
       and ``A_WEN`` or ``A_REN`` high, which the Liberty charges 0.35 to 0.55 pJ at each clock edge. With
       each macro busy in about 12% of the cycles, that is about 0.5 mW over the nine macros, where the
       plan took idle memories to draw nothing.
     - low
     - The IHP wrapper drives ``A_WEN`` and ``A_REN`` only together with ``A_MEN``, and the macro's input
       timing is checked again.
     - Our count of each memory's clock edges by select state (``make memory-power``), which stands in for
       sign-off's macro power, since that takes the selects as independent and undercounts the accesses
       after the change. Sign-off slack at the macro pins, run record "Release 1.3 layout"

Findings on release 1.4
-----------------------

Release 1.4 closes the block at 125 MHz (8.0 ns) with release 1.3's function, outline, memory places and pins.
Its plan was reviewed by shifting release 1.3's endpoint slacks by what the shorter period and its uncertainty
take, and by working the budgets and the bench's clock phases at 8.0 ns.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R22
     - The plan cut the budgets outside the block to the same share of the shorter period (FEQ 3.6, export
       4.4, swap 3.2 ns). The requirements give 3.9, 4.8 and 3.5 ns for the chip's routes, which keep their
       length on a chip that keeps its floorplan, so every export output would have left the chip 0.4 ns
       short. The interface constraints are also read by the shift and sky130 modes.
     - high
     - The budgets stay the requirements'. Only the functional constraints take the new period and its
       uncertainty, and every other constraint file is unchanged. ``feq_valid`` to the tone table's address
       joins the class table.
     - Sign-off slack against the limits, both modes, three corners (run records "Release 1.4 measurement"
       and "Release 1.4 sign-off")
   * - R23
     - The memory read budget left out the 5% late derate on the macro's 6.42 ns and the read register's
       setup, so about 0.6 ns remains for the wire and the clock. The tone table's chain of address, read
       and slicing is one class that skew can move but not remove.
     - medium
     - The budget is restated in the specification. The measurement found every memory read class
       passing, the cov 3 and tone table reads worst at +0.158 and +0.164 ns, and the slicers at +0.419 ns.
       Each read register is now placed across from its own data pin. No skew was set on a read register by
       hand, and the tree's own offsets on each class are listed with its hold at fast.
     - ``make path-classes`` (class table with launch and capture arrivals), sign-off setup and hold, run
       records "Release 1.4 layout" and "Release 1.4 sign-off" (section "Classes nearest failing")
   * - R24
     - At 8.0 ns five ``clk`` cycles equal two 20 ns ``pclk`` cycles, so a bench run sees a ``pclk`` edge at
       only two offsets from ``clk``, where at 8.695 ns the offset drifted over the whole period. The APB
       reset, core reset, register and SWAP_ENABLE cases (rows R5 and R15) lose that coverage.
     - medium
     - Sign-off's crossing runs take seeds 42, 27 and 36, whose edges fall at 1.26, 2.29 and 3.32 ns, and with
       the two random runs five of the eight 0.5 ns bins are hit there. ``make crossing-offsets`` runs each
       case over nine seeds and requires all eight bins.
     - ``make crossing-offsets`` and its record ``crossing_offsets/offsets.tsv``, ``make
       test-crossing-offsets``
   * - R25
     - "Proved equal to release 1.3's as a whole" fails once a register is added, and release 1.3's own
       whole-design attempt gave no answer.
     - medium
     - Every changed unit is proved equal to release 1.3's by a make target that fails on a one-operator
       change, and the whole design is tried. Release 1.4 changes no RTL, and the whole design is proved
       equal to release 1.3's in about 20 s.
     - ``make equiv-release-units``, ``make test-equiv-release``, ``make release-compare``
   * - R26
     - The outline is frozen with 1,507 cells left to the 36,000 goal and 54.6% placed against the floorplan
       check's 55%.
     - medium
     - Every change names its cells and area. Synthesis at 8.0 ns adds about 490 cells, and the layout
       changes add none to the netlist.
     - Sign-off's size goal, ``make utilization`` and ``make floorplan-check``, ``make cell-classes``

Findings on release 1.5
-----------------------

Release 1.5 adds ``nse2k``, built from the same RTL for 2,048 tones, while ``nse`` stays release 1.4. Its plan
was reviewed against release 1.4's RTL, flow settings and run records and the IHP SRAM views. The banked tone
and power accesses, the seven-way covariance schedule (the entries written and read at one edge are always 1
to 3 apart, stalls included), the export order, the bank change at tone 1,024 and the repacked proposal were
worked through and found sound. The 1024x64's read budget at 8.0 ns and the throughput were recomputed and
found as stated.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R27
     - The starting floorplan did not fit its own outline. Two upright power memories at channel A's ends made
       the north band 804 um tall, which left the west column 1,225 um below it, and the tone table's two
       upright banks stacked need 1,609 um. The sketch also put 40 um between flat macros, which ``nse``
       measured at 5,671 overflow units and -1.42 ns routed. With 160 um the north band alone is 3,176 um
       wide against a core of 3,070 um.
     - high
     - Flat macros only, 160 um between columns and ``nse``'s channel widths, in six rows of three around
       three channels (17 of 18 places, about 2,693 x 1,970 um), with a table of which memory goes where.
       The arrangement is drawn with coordinates before the first layout. If none fits the 53% core, the
       smallest drawn arrangement sets the outline at RTL freeze.
     - The drawn floorplan in run record "nse2k floorplan", the placement trials in run record "nse2k
       placement", ``make LEVEL=nse2k utilization`` and ``make LEVEL=nse2k floorplan-check``
   * - R28
     - The new selects land in release 1.4's closest classes with one spare cycle. Tone read to the slicers
       (+0.346 ns) gains a bank select, since a 4:1 multiplexer is 0.11 ns slower than a 2:1, and about
       0.3 ns of wire with the banks apart, so about -0.07 to -0.23 ns. The covariance read through the
       averager to the export FIFO (+0.330 ns) goes from a four-way to a seven-way select on a longer route,
       about -0.1 to -0.3 ns. The power update's first select doubles. One added register anywhere in the
       chain gives latency 9, and a second gives 10, over the limit.
     - high
     - Selects are decoded a cycle early into registered one-hot enables, the bank select goes ahead of the
       pair select, and the two banks of a memory face each other. At most one stage takes the spare cycle,
       chosen from the measured class table, and the specification fixes the latency at RTL freeze.
     - The class table at the first placement (``make LEVEL=nse2k stage-classes``, run record "nse2k placement"),
       sign-off slack, and the bench's ``export_latency_cycles`` against the goal of 9
   * - R29
     - The define edits units that ``nse`` also builds. Equal function does not give an equal netlist, since
       synthesis names its own cells, and release 1.3's RTL synthesized again by the same flow came out with
       0.68 ns of skew and FEQ and APB port arrivals 0.121 and 0.104 ns late. ``nse``'s layout, and the
       timing model on which the chip balanced, would then move.
     - medium
     - Without the define the RTL elaborates as release 1.4's, and CI holds ``nse``'s synthesized netlist
       identical to release 1.4's. Where that cannot hold, ``nse`` is closed again to release 1.4's
       targets, with its port-register clock arrivals within 100 ps of release 1.4's, and the record says
       why.
     - ``make nse-netlist-release`` in CI, against release 1.4's netlist, and ``nse``'s sign-off and
       ``make clock-tree`` in the release run
   * - R30
     - The cell estimate counted only read registers for the eight added macros. With ``nse``'s port sizes
       (about 530 cells for a power port and 420 for a covariance port) and the wider read-back it reaches
       about 38,600, over the first goal of 38,000.
     - low
     - The estimate is 36,100 to 38,600 cells, by how much of a port the two banks share. The planned size
       is 37,000 and the goal at most 39,000, corrected at RTL freeze from the count.
     - Sign-off's size check and its goal, and the cells by unit at the first synthesis (``make
       LEVEL=nse2k size-by-unit``)
   * - R31
     - Metal5 runs east and west in this kit, so a clock trunk on Metal5 cannot run north up a column gap.
       The top module stays ``nse`` while the views are to be named ``nse2k``, so a chip that instantiates
       ``nse2k`` would not find the netlist's module unless every view is renamed.
     - low
     - The trunk runs up a gap on Metal4 and along the channels on Metal5. Every view (netlist module, GDS
       top cell, LEF macro, Liberty cell) is named ``nse2k``, and the view checks compare them.
     - ``make LEVEL=nse2k clock-tree``, ``make LEVEL=nse2k views`` (its view checks and ``views-names``)
       and ``make views-clash``
