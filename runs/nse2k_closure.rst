nse2k closure
=============

This record follows ``nse2k`` from its first whole sign-off on the layout with the reset trees to the
release layout, class by class. Layout trials ran with the standard thread counts (4, and 8 for routing),
each in a build folder of its own, and were judged at global route and on the routed ECO's wires before a
sign-off run was spent on them.

Whole sign-off of the layout with the reset trees
-------------------------------------------------

``signoff run signoff/nse2k.toml -j 8`` on the layout of commit ``de0b5dd`` (the layout with the reset trees,
unchanged since ``b9a100a``) took 47 min, with DRC the last group to end, and ended SIGNOFF OPEN with 28
groups passed. Function, DRC, LVS, antenna, the grid and IR drop were judged for the first time on this layout and passed.

.. list-table:: Failing items by class
   :header-rows: 1

   * - Class
     - Items
     - Figure
   * - electrical, slew at slow
     - slew/func/slow_1p08V_125C, slew/shift/slow_1p08V_125C
     - u_mem_power_0_1 A_DIN[53] 0.6029 ns against 0.5952 ns, one pin
   * - record
     - the figure row
     - runs/signoff.csv had no row for nse2k
   * - own check, clock tree at slow
     - insertion
     - 2.705 ns against 2.7 ns (skew 0.547 ns) on sign-off's extraction, at u_regs.remove_threshold[79]

Setup was +0.008 ns (func slow), hold +0.034 ns (shift fast), power 27.31 mW, IR drop 0.87 mV. The other own
checks passed: scan shift through 8 chains of up to 1,037 flops, the four-state reset run, utilization
54.7%, the trace comparison (84,414 cycles identical), sky130 at 80 MHz (+1.047 ns), the memory count
(36.296 mW) and the gate holds. The clock-tree figure of the partial run before (2.584 ns) came from our own
nominal extraction, because that run's parasitics were written elsewhere. Sign-off's extraction puts the
threshold registers 0.12 ns later.

Memory input slew
-----------------

``make LEVEL=nse2k memory-pin-slew`` lists every memory input's slew at slow on the routed ECO's wires and on
sign-off's extraction. On the layout with the reset trees the worst twenty were:

.. code-block:: text

   pin                                 limit   signoff  flow    driver cell      distance um
   u_mem_power_0_1.u_macro/A_DIN[53]   0.5952  0.6028   0.5899  sg13g2_o21ai_1   76.3
   u_mem_power_0_1.u_macro/A_DIN[47]   0.5952  0.5220   0.5186  sg13g2_o21ai_1   50.3
   u_mem_power_3_1.u_macro/A_DIN[46]   0.5952  0.4957   0.5031  sg13g2_o21ai_1   62.5
   u_mem_power_0_1.u_macro/A_DIN[34]   0.5952  0.4758   0.4770  sg13g2_o21ai_1   47.3
   u_mem_cov_2.u_macro/A_DIN[50]       0.5952  0.4621   0.4612  sg13g2_o21ai_1   54.8
   u_mem_power_0_0.u_macro/A_DIN[48]   0.5952  0.4491   0.4420  sg13g2_o21ai_1   50.5
   u_mem_cov_0.u_macro/A_DIN[59]       0.5952  0.4448   0.4406  sg13g2_o21ai_1   60.7
   u_mem_cov_2.u_macro/A_ADDR[3]       0.5952  0.4303   0.4295  sg13g2_o21ai_1   35.3
   u_mem_power_2_0.u_macro/A_DIN[16]   0.5952  0.4257   0.4213  sg13g2_o21ai_1   45.9
   u_mem_power_3_0.u_macro/A_DIN[57]   0.5952  0.4215   0.4075  sg13g2_o21ai_1   53.2
   u_mem_cov_2.u_macro/A_ADDR[8]       0.5952  0.4137   0.4131  sg13g2_o21ai_1   23.0
   u_mem_power_0_0.u_macro/A_DIN[47]   0.5952  0.4105   0.4072  sg13g2_o21ai_1   47.9
   u_mem_cov_0.u_macro/A_DIN[60]       0.5952  0.4097   0.4101  sg13g2_o21ai_1   35.6
   u_mem_power_3_1.u_macro/A_DIN[47]   0.5952  0.4091   0.4107  sg13g2_o21ai_1   55.9
   u_mem_power_0_0.u_macro/A_DIN[56]   0.5952  0.4051   0.4099  sg13g2_o21ai_1   56.0
   u_mem_power_2_0.u_macro/A_DIN[20]   0.5952  0.4012   0.3993  sg13g2_o21ai_1   48.4
   u_mem_cov_2.u_macro/A_DIN[59]       0.5952  0.3959   0.3982  sg13g2_o21ai_1   28.2
   u_mem_cov_2.u_macro/A_DIN[40]       0.5952  0.3934   0.3968  sg13g2_o21ai_1   33.3
   u_mem_cov_2.u_macro/A_ADDR[7]       0.5952  0.3916   0.3901  sg13g2_o21ai_1   20.3
   u_mem_cov_0.u_macro/A_DIN[50]       0.5952  0.3908   0.3934  sg13g2_o21ai_1   30.8
   memory_pin_slew: signoff: 4828 pins, 1 over their limit, worst at 101.3% of it
   memory_pin_slew: flow: 4828 pins, 0 over their limit, worst at 99.1% of it

All 39 pins above 0.30 ns but four are driven by an o21ai_1, 41 such gates in all, and the 35 that drive
their pin from 20 to 76 um away are the slowest. The driver's distance is not the cause by itself. On the
three paths that we traced (A_DIN[53] and A_DIN[47] of u_mem_power_0_1, A_ADDR[3] of u_mem_cov_2) the gate is
the memory clear's or the test access's select into the pin, and the select reaches its input with a 0.8 to
1.1 ns edge after its fan-out over the channel (a nand2_2 driving 0.22 pF, then inv_1 and inv_2 stages). The
cells' own limit is 2.5 ns, so no repair touches that edge, and the kit has o21ai only in size 1. The flow's
ECO read 0.589 ns on the worst pin, 6 ps within the limit, and its repair reported that it was still above its
aim of 0.357 ns (the limit less the 35% margin) and that a stronger driver or a buffer near the pin would cure
it; it left the pin so.

Holding these gates at their pins, the trial of the first full pass, cost -1.594 ns at global route on the
memory test read data. We read that as the cost of pulling the selects' fan-in, which spans the die, toward
every memory's pin edge, and did not trace it further. We therefore gave the pins their own edge instead:

.. list-table:: Attempts on the memory input slew
   :header-rows: 1

   * - Attempt
     - Slew
     - Cost
   * - A buf_2 beside every memory input driven by a logic gate, after placement (265 pins), trials T1 to T3
     - not judged
     - global route -0.87 to -0.96 ns and the ECO -0.36 to -0.54 ns on the flow's wires, against -0.415 and
       -0.034 ns; T1 and T2 took the ECO's whole reroute, and the clock latency at slow rose from 2.84 to
       3.45 ns
   * - A buf_2 beside each memory input over 0.45 ns on the routed wires, in the routed ECO (14 pins), trial E4
     - every pin within its limit, electrical passed
     - one path of the memory clear into u_mem_power_1_1 A_DIN[26] at -0.186 ns in sign-off, through a chain
       of slew buffers that the ECO's second pass built on the select
   * - The same with a setup repair in the ECO's second pass, trial E5
     - not judged
     - -0.131 ns on the ECO's wires, the same path
   * - One buffer, at the one pin over 0.55 ns, in the ECO from the same routed database, trial E7
     - not judged
     - -0.417 ns on the ECO's wires

Every attempt fixed the slew where it was judged and lost setup elsewhere. The memory clear's select into
u_mem_power_1_1 runs from u_memctl in channel B through channel A's east mouth, and any change of the ECO's
incremental route there rebuilt its wires and slew buffers; even one added buffer moved the ECO's worst slack
from -0.034 to -0.417 ns. The release layout therefore keeps the ECO of the layout with the reset trees, and
the pin stays in signoff/pending at 8 ps over its limit. The cause that remains is the select's slow edge into
a one-stage gate, together with the crowded mouth (section "Congestion at channel A's mouths").

Hold
----

The worst hold paths of the layout with the reset trees, at fast:

.. code-block:: text

   shift  u_apb.address_hold[3] -> u_apb.reg_address[3]/D         0.0345
   shift  u_apb.address_hold[5] -> u_apb.reg_address[5]/D         0.0798
   shift  u_apb.write_data_hold[10] -> u_apb.reg_write_data[10]/D 0.0847
   func   u_monitor.pending[3] -> u_regs.add_threshold[7]/SCD     0.0975
   func   u_monitor.pending[5] -> u_regs.threshold_answer[22]/SCD 0.0982

The shift-mode paths cross from pclk's APB holding registers into the core's copies. Functional mode bounds
them by the 8 ns maximum delay with no hold check, and shift mode is repaired only at the tree stage, on
placement estimates. The functional ones are scan links, 2.5 ps under the ECO's 0.1 ns margin.

.. list-table:: Attempts on the hold margin, all in the routed ECO with the 14 memory input buffers
   :header-rows: 1

   * - Trial
     - Change
     - ECO's wires: setup, hold
   * - E1
     - hold margin 0.13 ns, a delay cell ahead of each of the 42 crossing registers, 5 trunk buffers sized up
     - -0.023, +0.126 ns; sign-off's setup -0.019 ns on u_mem_power_1_1's read data, electrical passed
   * - E2
     - E1 without the trunk buffers
     - -0.929, +0.133 ns
   * - E3
     - delay cells alone, margin 0.1 ns
     - -0.574, +0.107 ns
   * - E6
     - E2 with a setup repair in the ECO's second pass
     - -0.466, +0.133 ns

The margin of 0.13 ns took 3,354 hold buffers against 1,823. In E2, E3 and E6 the worst path was again the
memory clear's select into u_mem_power_1_1. Hold keeps +0.034 ns on the release layout, against nse's 0.110
ns; the cause is the crossing registers in shift mode, and a fix that holds setup needs a route at the mouth
that a small ECO does not move.

Clock tree
----------

The latest registers of the layout with the reset trees, the threshold registers in channel A, sit 11
stages from the clock pin, one of them a buf_1 inside the trunk (clkbuf_5_6_0_clk, 0.209 ns). Three attempts
to take the weak buffers out of the trunk made it worse:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Clock at slow
   * - Tree built without buf_1 (trial T1)
     - latency 3.028 ns on the flow's wires (2.838 ns before), skew 0.94 ns with derates
   * - Trunk buf_1 and buf_2 sized to buf_4 at the tree stage (137 buffers, trial T3)
     - latency 3.437 ns on the flow's wires
   * - Trunk buffers above the latest registers sized to buf_4 in the routed ECO (5 buffers, trial E1)
     - 2.856 ns and 0.706 ns in our check on sign-off's extraction; the memory u_mem_power_1_1, whose clock
       runs under two of them, came later, and its read path missed by 0.019 ns

Sizing a trunk buffer up loads the net above it and its rerouted wire, and the builder had used the weak
buffers to balance. The insertion limit is not met by 5 ps on the layout with the reset trees.

Congestion at channel A's mouths
--------------------------------

The final global route of the layout with the reset trees reads "3422 gcell edges exceed the adjusted
capacity by 6460 tracks; all have free tracks", so no edge is over its free tracks, and the routed ECO's
incremental route ended clean in both passes, without the whole reroute. ``make LEVEL=nse2k congestion-nets``
names the nets through the 865 overfull edges between x 2,100 and 2,320 um and y 1,350 and 1,620 um, where
channel A meets the east column gap:

.. code-block:: text

   156 nets  2103 edge passes  u_regs -> u_regs
    85 nets  1009 edge passes  u_monitor -> u_monitor
    43 nets   940 edge passes  u_apb -> u_regs
    26 nets   781 edge passes  u_regs -> u_apb
    22 nets   672 edge passes  u_port_cov_0 -> u_port_power_1_0, u_port_power_1_1, u_port_power_2_0, +1
   111 nets   637 edge passes  u_port_power_1_1 -> u_mem_power
    18 nets   634 edge passes  u_power -> u_monitor, u_port_power, u_power.relay
    76 nets   535 edge passes  clock

The register bus between the APB bridge (channel C, median x 1,643 um) and the threshold registers in
channel A, the monitor's words to the proposal FIFO at channel B's east end, and the test access's write data
to every memory (counted under u_port_cov_0, the unit that the table gives those shared cells) take most of
the mouth. Pair 3's relay wires, which the first full pass suspected, take 187 passes. No floorplan change was
laid out for them in this release (see "Placement stability").

Placement stability
-------------------

Two placements of one netlist whose channels A and B differed by 2 um (314 and 250 um against 316 and
248 um, trials T1 and P2) read -0.870 and -0.234 ns at global route after repair. ``scripts/placement_moves.py``
gives the register groups that moved between them:

.. code-block:: text

   median_um  max_um  registers  group
   683.5      783.2   11         u_apb.reg_address[]
   370.0      527.0   64         u_power.bank_bits[]
   290.2      745.7   576        u_cov.g_entry[].stored[]
   267.4      604.5   70         u_cov.writeback[]
   208.7      1348.0  11         u_input.input_tone[]
   203.8      855.0   1433       u_accum.g_entry[].running[]
   176.5      748.9   1425       u_accum.g_entry[].finished[]
   placement_moves: 8522 registers in both, median move 73.2 um, 3594 moved over 100 um

On the release settings the same change of the two channels (trial P3 against the layout with the reset
trees) read +0.045 ns at global route after repair against -0.415 ns, a swing of 0.46 ns, and then -0.733 ns
after the detailed route and -1.033 ns after the routed ECO, against -0.379 and -0.034 ns.

The accumulator's sums, the averager's entries and the APB bridge are the groups bound by nothing. One trial
(R1) bound them to boxes by the drawn arrangement (the accumulator in channels B and C west of the west gap,
the averager's entries in channel C, the bridge at channel C's middle), each with its registers' cones. Its
placement read -21.8 ns, on the averager's select from u_cov.k into the entries through gates of 2 to 3 ns
each, and we stopped it there. The boxes were not tried again, so the stability target is open: a small
change still moves global-route slack by about half a nanosecond.

Flow against sign-off
---------------------

Worst setup slack by class at func slow on the release layout, from the routed ECO's wires as the flow reads
them (``make LEVEL=nse2k stage-classes CLASSES_STAGE=7_eco CLASSES_WIRES=routed``) and from sign-off's
extraction and endpoint slacks (``make LEVEL=nse2k path-classes``, whose own session came within 0.02 ns of
sign-off's slacks in all six modes and corners):

.. list-table::
   :header-rows: 1

   * - Class
     - Flow
     - Sign-off
   * - u_memctl.clear_active to u_mem_power_1_1 data inputs
     - -0.034
     - +0.008
   * - u_port_power_1_1.write_pending to u_mem_power_1_1 data inputs
     - -0.013
     - +0.028
   * - cov_ready to the averager's entries
     - +0.065
     - +0.188
   * - u_mem_power_1_1 read data to its read registers
     - +0.155
     - +0.159
   * - u_mem_cov_1 read data to its read registers
     - +0.156
     - +0.148
   * - power pair 1 bank 0 read registers to the update's sums
     - +0.207
     - +0.265
   * - tone table bank 0 read registers to the slicers' error registers
     - +0.234
     - +0.303

The memory read classes agree within 8 ps. The flow reads the memory input and register-to-register classes
0.04 to 0.07 ns worse than sign-off, and the port class from cov_ready 0.12 ns worse, so the flow is
pessimistic on every listed class and both tables put the memory clear's select into u_mem_power_1_1 first.
We did not trace the differences further. The flow scales the nominal extraction's capacitance by 1.12 at slow,
and the port budgets count from the mean clock arrival of the tree as each session times it; our clock check
on sign-off's extraction puts the latest registers 0.12 ns later than on the nominal one, which points at the
clock's wires as one part of the difference.

Release layout
--------------

The release layout is the layout with the reset trees: the flow files that build it are those of commit
``de0b5dd``. A rebuild with the trial settings of E1 gave the same detailed route to the byte, so the stages
repeat at the pinned thread counts. Sign-off's figure groups with ``--record`` on it gave the same figures as the
whole run above, with 19 figures written to runs/signoff.csv:

.. code-block:: text

   figures: bench_vector_interval_cycles=12 bench_lanes=3 bench_export_latency_cycles=8 bench_mvectors_per_s=10.42
     bench_cycles=84414 synth_cells=38542 die_area_um2=6.5683e+06 core_area_um2=6.3437e+06 cell_area_um2=9.9524e+05
     wire_length_um=7.0116e+06 power_mw=27.308 period_ns=8 setup_slack_ns=0.00819 hold_slack_ns=0.03446
     timed_endpoints=42174 exceptions=8 excepted_endpoints=4814 max_delays_ns=8 vector_interval_rounding=33

.. list-table:: Targets on the release layout
   :header-rows: 1

   * - Target
     - Figure
     - State
   * - setup, all modes and corners
     - +0.008 ns (func slow), +2.985 ns (shift slow)
     - met
   * - hold
     - +0.034 ns (shift fast), +0.0975 ns (func fast)
     - met, under nse's 0.110 ns margin
   * - memory input slew
     - 0.603 ns against 0.595 ns, one pin
     - open, signoff/pending
   * - clock insertion and skew at slow, every clk sink and the 17 memory clock pins (own check)
     - 2.705 and 0.547 ns
     - insertion open by 5 ps; typical 1.716 and 0.360 ns, fast 1.136 and 0.241 ns pass
   * - power by sign-off and by the memory count
     - 27.31 mW and 36.30 mW
     - met, goal 38.0 mW
   * - IR drop
     - 0.87 mV
     - met, limit 3%
   * - global route, edges over their free tracks
     - none, 3,422 over their adjusted capacity
     - met
   * - routed ECO's incremental route
     - clean in both passes, no whole reroute
     - met
   * - placement stability
     - 0.46 ns of global-route slack for 2 um of channel (P3), 0.64 ns with the T1 tree
     - open

What was not run: the regions for the accumulator, averager and APB bridge went no further than one
placement; the sizes of
the hold and setup costs of each ECO change were judged on the flow's wires only, except E1 and E4, which
sign-off's parasitics, electrical and slack groups judged.

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of ``b257845`` with an empty HOME and the lock
beside it took 60 min 25 s (3,625 s) for both levels:

.. code-block:: text

   SIGNOFF PASS nse: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS nse_netlist_release: build/synth/nse.v equals release 1.4's netlist byte for byte (232891 lines)
   FAIL  electrical   17 of 19 items passed, 461 s
           fail slew/func/slow_1p08V_125C: 1 pins over; worst u_mem_power_0_1.u_macro/A_DIN[53] 0.6029 ns
           (at most 0.5952) [open: ...]
   PASS  drc          3 of 3 items passed, 1168 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF FAIL nse2k (not signed off): 29 passed; failed: electrical; not applicable: frozen, rebuilt, levels,
     faults
   FAIL clock_tree slow: insertion 2.705 ns (limit 2.70), skew 0.547 ns (limit 0.60)
   PASS views_check: abstract and 3 timing models of nse2k agree with the layout, checks within 0.005 ns,
     delays within 0.05 ns
   PASS views_pins: every pin of build/views_nse2k/nse2k.lef lies where doc/nse2k_pins.rst gives it
   PASS views_names: 18 views differ from the signed-off files only in the name nse2k for nse
   PASS views_clash: nse and nse2k share only the kit's cells and identical modules (198 GDS cells, 3 modules)
   signoff: FAILED

``nse``'s final DEF equals release 1.4's (sha256 652c897e...) and ``nse2k``'s equals the layout with the reset
trees judged above (sha256 471cc4b2...). Every other own check of both levels passed.
