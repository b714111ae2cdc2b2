Core sized for the placed area
==============================

Cause. The core was sized from the synthesized cell area with scan twins (814,377 um2) at the 53% start,
and placement added tie cells and repair buffers, so the placed design read 54.4% against 53%. The
floorplan was changed to size the core for the placed area, 11% over the synthesized cells, and the
floorplan check to judge the placed design.

Result. The core grew from 2,475.36 x 1,651.86 um to 2,526.24 x 1,685.88 um, and the placed design read
52.4% (881,207 um2 of cells and 1,350,922 um2 of memories over 4,258,937 um2). The flow then reported
+0.032 ns setup and +0.138 ns hold after the routed ECO, but sign-off's timing and electrical checks on
the same layout (``signoff run --only placement,routing,slack,electrical,power,ir,exceptions,constrained``)
failed:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.74026 ns (at least 0), u_power.bank_k[0]$_DFF_PP0_/Q to u_mem_power_3.u_macro/A_DIN[43]; 118 of 16032 endpoints miss, by 36.5 ns in all
   fail slew/func/slow_1p08V_125C: 1 pins over; worst load_slew33164/A 2.697 ns (at most 2.507)

The worst path holds two nets that sign-off extracts at 491 fF and 341 fF, behind an inv_8 and a
nand2_2, which add 1.39 ns and 1.30 ns. The flow's last timing report after the ECO did not show them.
The cause of the difference was not found in this run, and it was not looked at further.

Decision. The core sized from the synthesized area came back, with its layout that met setup by
0.042 ns in sign-off. Placed utilization stays on the pending list. Before the core is sized for the
placed area again, the routed ECO must time the rerouted nets on fresh extraction, since the flow's
figure and sign-off's parted by 0.77 ns here.

Figures of this run: die 4,443,300 um2, core 4,258,900 um2, cells 947,470 um2, wire 5.34 m, power
42.5 mW, setup -0.740 ns, hold +0.079 ns.
