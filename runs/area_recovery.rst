Area recovery: shared power update and monitor
==============================================

Cause. Release 1.0 synthesized 43,810 cells against the specification's 31,000. The table of cells by unit
put the excess in two units that built all eight lines side by side, the power update (9,493 cells, eight
line datapaths) and the monitor (6,472 cells, eight threshold selects and compares), while a 12-cycle slot
needs at most one pair of lines a cycle. Its power update of memories 0, 2 and 3 also sat in channel B, away
from its memories' pins.

Fix in the RTL (``16ab5ee``). One two-line datapath serves the four power memories in turn, memory m read at
edge R + m and written at R + m + 5 (R = 13 at three lanes), with release 1.0's arithmetic. Each power
memory's port gained a write register with the word and half, and two banks of side information are chosen
by a parity that travels with the vector. The monitor judges one memory's pair of lines a cycle. The locked
bench passes all twelve runs, and the sustained workload against release 1.0's RTL (``make r12-compare``)
gives 5,432 export words equal cycle for cycle and 7,256 proposals and 148 APB transfer ends equal as lists.
7,220 of the proposals arrive two cycles earlier than in release 1.0 and 36 one cycle earlier. At six lanes
under a steady stream (``make lanes-six``, seeds 1 to 3), 1,571 vectors arrive every 6 cycles, ten test
writes and nine or ten test reads of each power memory complete within 10 pclk cycles, and every power word,
export word and proposal equals the reference model. The same run fails on release 1.0 edited to a six-edge
busy window (a test write still open after 400 pclk cycles) and to a write-back into the next vector's word
(a wrong power on line 6), which are the faults of review rows R11 and R10.

.. list-table:: Cells by unit, hierarchy-kept synthesis (``make size-by-unit``)
   :header-rows: 1

   * - Unit
     - Release 1.0
     - Release 1.1
   * - Power update
     - 9,493
     - 3,413
   * - Monitor
     - 6,472
     - 3,433
   * - Memory ports (9)
     - 2,223
     - 2,473
   * - Every other unit
     - 26,882
     - 26,501
   * - All units, hierarchy kept
     - 45,070
     - 35,820
   * - Sign-off synthesis, flat
     - 43,810
     - 34,690

Floorplan. The core now holds the synthesized cells with their scan twins (724,764 um2) and the memories at
the 53% start with nothing added for placement, because that is how the die goal of 4,100,000 um2 is
derived. The die is 2,463.84 x 1,663.20 um, or 4,097,858 um2. With the 3% allowance of release 1.0 it came
to 4,138,016 um2, over the goal. Placement then adds 8.6% of the cell area in ties and buffers, so the placed
design reads 54.7% and the floorplan and utilization checks hold it within 2 points of the start instead of
1. The placement script binds the power update, the monitor's judge and the threshold registers to a region
of channel A centred on the column gap between the power memories' pin edges, found by query from their
registers and the logic cones behind them (flow/regions.tcl), and binds each power port's read and write
registers to a 40 um band along its own memory's pin edge.

Trials. Each is a layout from the floorplan on the release 1.1 netlist (``make grt`` or ``make final``
with FLOW_BUILD set and the changed settings in a FLOW_TRIAL file), judged at global route before routing.
Overflow is the number of overfull gcell edges of the first global route, and the slack is the worst setup
slack of the global routes after their repair, over the three corners. A dash is a figure that was not
reached.

.. list-table::
   :header-rows: 1

   * - Layout
     - Die (um2)
     - Overflow
     - Slack after repair (ns)
     - Outcome
   * - release 1.0 settings, region of power update and monitor
     - 4,138,016
     - 4,703
     - -2.017
     - die over the goal, read registers up to 705 um from their pins
   * - no allowance, thresholds bound, port bands
     - 4,097,858
     - 1,326
     - +0.731
     - chain 5 crossed from clk to pclk without its latch
   * - same, chain end fixed (kept)
     - 4,097,858
     - 2,282
     - -0.324
     - routed +0.020 ns, after the ECO +0.267 ns
   * - channel A 300 um, region at 55%, FIFO bound
     - 4,097,858
     - 5,025
     - -0.968
     - stopped at global route
   * - channel A 280 um, FIFO bound
     - 4,097,858
     - 5,163
     - -0.244
     - stopped at global route
   * - channel A 300 um, FIFO bound
     - 4,097,858
     - 4,236
     -
     - stopped at global route
   * - channel A 280 um, FIFO and register read select bound
     - 4,097,858
     - 2,113
     -
     - global route gave up on congestion at the FIFO, bound at 82%
   * - channel A 300 um, FIFO and register read select bound
     - 4,097,858
     - 2,719
     - -0.308
     - routed -0.840 ns, and the ECO's reroute left 115 shorts

The first layout left the threshold registers in channel B with the rest of the register file. The global
router's congestion report put most of its 15,352 tracks of overflow in the column gap between channels A and
B, on nets of the thresholds and the monitor, and the read registers drifted up to 705 um from their pins
towards the region. Binding the thresholds with the judge and the port registers to their bands cut the
overflow to 1,326 edges and put every read and write register within 37 um of its pins.

The stitching of the scan chains had a fault that these layouts exposed. A chain that ended on a
synchronizer's first stage moved that flop forward one place at a time for as long as it was a first stage,
which took the core reset synchronizer past the lockup latch to the head of the APB chain. The floorplan
check reported the chain changing from clk to pclk without a latch. The last flop that is not a first stage
now moves to the end.

The plan keeps the proposal FIFO by the swap pins at channel A's east end. On the kept layout channel A has
no room for it beside the region, and placement puts it at the east end of channel B, from where its head
reaches the swap pins through the strip east of the memory columns. Five layouts bound the FIFO at channel
A's east end, with channel A at 280 or 300 um, and all were worse at global route. With the thresholds in
channel A, the register file's read select of those 464 bits stayed in channel B and crossed the column gap
(5,163 and 4,236 edges). Binding the read select too brought the overflow back to 2,113 and 2,719 edges, but
the FIFO's corner by power memory 1's pins then overfilled, and neither routed clean. The FIFO is left free,
and its place stays open.

Routed ECO. On the kept layout the routed ECO left one memory data pin (u_mem_power_3 A_DIN[24], driven by a
hold buffer) at a slew of 0.769 ns against sign-off's 0.595 ns, because the reroute lengthened its wire after
the repair. The ECO now reads the rerouted wires again and, where slew or load limits fail, repairs them and
hold once more before a second incremental route. Sign-off's slack and electrical groups then pass, at
+0.353 ns of setup and +0.068 ns of hold.

Unchecked. The trials that were stopped at global route were not routed, and no trial changed the column
gap, the west region or the port bands' depth alone. The clock tree of the kept layout was not tuned: its
insertion rose from 1.817 to 2.389 ns and its skew from 0.288 to 0.530 ns, both within their budgets, with
the latest sinks the read registers spread along power memory 3's pin edge (run record "Release 1.1
sign-off").
