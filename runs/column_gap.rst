Column gap and the power update's setup class
=============================================

Cause. The paths that set the block's margin start at the power update's bank and sum registers and at
memory 3's read word, and end at the sums of a line and at the power memories' data inputs. On the
layout of commit ``e4ffac2`` they read +0.690 ns at the clock tree stage and -1.054 ns on the routed
wires before the routed ECO, through weak drivers on nets of 300 to 600 fF. The picture of the placement
by unit (specification, section "Floorplan") shows where they run. The update logic of memories 0, 2
and 3 sits in channel B, 73 to 91% of its cells, because its widest connections (the lanes' powers and
the 51-bit sums) pull it there, while its memories' pins face channel A. Every read word and write word
therefore crosses two macro rows. The memories block Metal1 to Metal4 and Metal5 runs east and west, so
a wire from channel B to channel A can only pass west of the columns, through the strip east of them, or
through the 40 um gap between them. The global router's congestion report put 2,727 of its 5,671 units
of overflow in the gap and 1,254 in the east strip, all on vertical edges. The nets through the gap
came from the power update of memories 1 and 3 (about 240 with their buffers), the covariance averager
(about 190), the test read-back of all memories into the registers (about 100), the lanes and the clock.
The router detoured them, and the placement estimates never saw the detours.

Trials. Each is a whole layout from the floorplan, with the settings read over the committed ones as
shown (``FLOW_TRIAL=FILE make final FLOW_BUILD=build/flow_x``, where FILE holds lines such as ``set
column_gap 120.0`` or ``set placement_growth 1.08``). The regions were a placement script of their own,
which is not kept. The class slack is the worst setup slack into the power update's sums and codes and the power
memories' inputs, over the three corners, at the clock tree stage on placement estimates and on the
routed wires as sign-off reads them before the ECO (scripts/stage_slack.tcl). Overflow is the sum over
the overfull gcell edges of the final global route. Sign-off is ``signoff run --only slack,electrical``
on the final layout, each in its own output folder. A dash is a figure that was not measured, and
"all ends" marks a figure read over every endpoint, from the stage's log.

.. list-table::
   :header-rows: 1

   * - Layout
     - Class at tree (ns)
     - Class routed (ns)
     - Worst routed (ns)
     - Overflow
     - Sign-off setup (ns)
     - Sign-off hold (ns)
   * - gap 40 um, core +3% (``e4ffac2``)
     - 0.690
     - -1.054
     - -1.423
     - 5,671
     - 0.119
     - 0.125
   * - gap 40 um, update bound to channel A, 115 um bands
     - 0.762
     - -1.157
     - -4.259
     - 9,455
     -
     -
   * - gap 40 um, update bound to channel A, 80 um bands
     -
     -
     - -6.261
     - 11,380
     -
     -
   * - gap 80 um, update bound to channel A, 80 um bands
     -
     -
     - -0.817
     - 10,484
     - (ECO ended at -0.104)
     -
   * - gap 80 um, update bound to channel A, 115 um bands
     - 0.760
     - -0.124
     - -1.249
     - 7,504
     -
     -
   * - gap 80 um, core +3%
     - 0.232
     - -0.023
     - -0.023
     - 6,496
     - 0.232
     - 0.115
   * - gap 80 um, core +0%
     - 0.761
     - -2.934
     - -2.934
     - 6,330
     -
     -
   * - gap 80 um, core +8%
     - 0.581
     - -0.580
     - -1.415
     - 5,526
     -
     -
   * - gap 120 um, core +3%
     - 0.743
     - 0.223
     - 0.223
     - 1,788
     - 0.295
     - 0.110
   * - gap 120 um, core +0%
     - 0.718
     - 0.368
     - 0.287
     - 7,486
     -
     -
   * - gap 120 um, core +8%
     - 0.134
     - 0.163
     - 0.163
     - 3,859
     -
     -
   * - gap 160 um, core +3%
     - 0.186
     - 0.357
     - 0.340
     - 939
     - 0.427
     - 0.071
   * - gap 160 um, core +0%
     - 0.212
     - -0.124
     - -0.124
     - 4,610
     - 0.217
     - 0.117
   * - gap 160 um, core +8%
     - 0.288
     - -0.602
     - -0.602
     - 961
     - 0.212
     - 0.120
   * - gap 160 um, adjustments 0.5, 0.35, 0.1, core +3% (kept)
     - 0.186
     - 0.405
     - 0.405
     - 68
     - 0.467
     - 0.103
   * - gap 160 um, adjustments 0.5, 0.35, 0.1, core +0%
     - 0.111 (all ends)
     - -0.010 (all ends)
     -
     - 2,072
     -
     -
   * - gap 160 um, adjustments 0.5, 0.35, 0.1, core +8%
     - 0.027 (all ends)
     - -0.169 (all ends)
     -
     - 132
     -
     -

The regions bound each memory's update, found by its fan-in cones back to the first register, to a
band of channel A at that memory's pins. They moved the update where it belongs, but the regions keep
all other cells out, so the monitor (6,900 cells) left channel A for channel B, and the test read-back
and the monitor's proposals then crossed the rows in its place. Worst routed slack fell to -4.3 and
-6.3 ns at the 40 um gap and stayed under -0.8 ns at 80 um. The regions are not kept.

Fix. The gap between the macro columns is 160 um (``column_gap``). The die keeps its size, since the
columns stay against the east side and the region west of them gives up 120 um. Global route overflow
falls from 5,671 to 939, the class reads +0.357 ns routed against +0.186 ns at the tree, and sign-off
gives +0.427 ns of setup slack. The same settings with the core sized for 0% and for 8% of placement
growth, which failed sign-off at the 40 um gap by 0.014 and 0.104 ns (run placed_core), pass it with
+0.217 and +0.212 ns.

The global router's layer adjustments then fall from 0.65, 0.5 and 0.15 to 0.5 on Metal2, 0.35 on
Metal3 and 0.1 above, the lower set that run grt_adjustment had tried at the 40 um gap. The detailed
router still ends with no violation and no antenna fault, the overflow falls to 68, and the global
routes read +0.557 ns after their repair against +0.680 ns on the extracted detailed routes, where they
had read -1.623 and -0.661 ns at the 40 um gap. Sign-off gives +0.467 ns of setup slack and +0.103 ns of
hold slack on this layout, which the flow of this commit rebuilds exactly.

What is left. The update of memories 0, 2 and 3 still sits in channel B, so its nets still cross two
macro rows, now without the detour. With the lower adjustments the two other cores read 0.12 and 0.20 ns
worse routed than at the tree, over all ends, and the routed ECO's repair closes the rest. The core sized
for 0% leaves 2,072 units of overflow in channel B at the mouth of the gap, and its global routes read
-3.194 ns after their repair against +0.255 ns on the detailed routes, so on that core the global routes
still disagree. At the old adjustments, the nets through the overfull edges were routed 1.33 times the
half perimeter of their pins, against 1.05 for all other nets (1.42 against 1.04 at the 40 um gap),
from ``make route-detour`` on the final DEFs. On the kept layout the 889 nets through the 64 overfull
edges are routed 1.36 times their half perimeter against 1.10 for the rest. The longest of them, such as
a four-pin net from channel B at y 780 um to channel A at y 1,249 um, must pass the gap or the west end
because nothing routes north over a memory, so part of that ratio is the macros and not the overflow.
Per-memory copies of the bank registers, the third way
named for this class, were not tried.

.. code-block:: text

   stage_slack flow/4_cts placement power_update: 0.690 ns at u_power.g_memory[1].g_line[1].sum[5]$_DFF_P_/SCE
   stage_slack flow/6_route routed power_update: -1.054 ns at u_power.g_memory[3].g_line[0].sum[49]$_DFF_P_/D
   stage_slack flow_r11/4_cts placement power_update: 0.186 ns at u_power.g_memory[0].u_sum_gate.u_gate/SCE
   stage_slack flow_r11/6_route routed power_update: 0.405 ns at u_mem_power_2.u_macro/A_DIN[17]
   route_detour: 64 overfull gcell edges, overflow 68, 896 nets through them
   route_detour: overfull    889 nets, routed    396089 um, half perimeter    290432 um, 1.364 times
   route_detour: other     53193 nets, routed   4036178 um, half perimeter   3672271 um, 1.099 times

Unchecked. The trials ran with the memory clock buffers of the routed ECO and 8 routing threads; the
whole sign-off of the kept layout is in the run record "Whole sign-off from a clean checkout".
