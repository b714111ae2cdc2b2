Memory clocks balanced at the clock tree
========================================

Cause. In the committed flow the routed ECO puts eight buffers (sg13g2_buf_2) ahead of six memory clock pins,
which keeps the skew over all clk sinks at 0.420 ns at the slow corner. Without them the final layout reads
0.561 ns, against the budget of 0.6 ns. We compared the tree as the clock tree stage sees it with the same
tree once routed, at the slow corner, at the pins and without derates. Right after the tree is built, on
placement estimates, seven memories already come 0.12 to 0.25 ns ahead of the earliest register (u_mem_cov_0
at 1.894 ns, registers from 2.148 to 2.263 ns). The skew over all sinks is then 0.369 ns, well inside the
budget, because the registers span only 0.115 ns. Run memory_clocks had judged the memories in line on
placement wires. On this layout they were early there already, and the skew over all sinks hid it.

On the routed database before the ECO, read once with placement estimates and once extracted and scaled as
sign-off scales it, memory and register sinks both move by -0.033 ns on average. The memory pins move by
-0.067 to +0.017 ns (the two branches we traced, to the tone table and u_mem_cov_0, end in four buf_1 cells on
wires under 20 um). The registers move by -0.137 to +0.184 ns. The latest register
(``u_power.g_memory[1].g_line[0].code[5]``) gains 0.184 ns on a single net that spans 775 um and was routed as
1,812 um (0.089 pF estimated, 0.246 pF extracted). The earliest register arrival falls from 2.148 to 2.059 ns.
The register spread grows from 0.115 to 0.336 ns, so the skew over all sinks grows from 0.369 to 0.534 ns. The
memories do not come early only after routing. The registers spread out around them, and the late ones move
away.

The lead is the tree builder's own. Built without looking at the data paths, the same placement put the
memories among the registers (2.221 to 2.319 ns against 2.219 to 2.365 ns on placement estimates). Its limits
on skew spent on purpose, set to zero, left the tree as it was.

Fix. The memory clock step moves from the routed ECO to the clock tree stage, right after the tree and ahead
of timing and hold repair. It compares each memory clock pin with the earliest register on placement estimates
(late arrivals, with the 5% derate) and puts up to two buf_2 ahead of a pin that is more than 0.1 ns early.
On the committed tree the placement estimates gave each memory 0.02 to 0.11 ns more lead than the routed
wires of the same tree, which the threshold allows for. The kept layout got 10 buffers on seven memories:

.. code-block:: text

   u_mem_cov_0.u_macro    clock at 2.194 ns after 2 buffers, earliest register 2.256 ns
   u_mem_cov_3.u_macro    clock at 2.170 ns after 1 buffers, earliest register 2.256 ns
   u_mem_power_1.u_macro  clock at 2.348 ns after 0 buffers, earliest register 2.256 ns
   u_mem_tone.u_macro     clock at 2.214 ns after 2 buffers, earliest register 2.256 ns

Trials. Each ran the stages from the clock tree to the final layout on the committed placement, in its own
folder (the trial without the ECO's buffers ran only the ECO, on the committed routed database), and was
judged by ``signoff run --only slack,electrical`` and by our clock tree check on sign-off's SPEF files. The
committed layout is the clean-checkout build of ``e4ffac2``, judged again in the same way.

.. list-table::
   :header-rows: 1

   * - Trial
     - Slow insertion / skew (ns)
     - Typical (ns)
     - Fast (ns)
   * - committed, buffers in the routed ECO (8 on 6 memories)
     - 2.476 / 0.420
     - 1.563 / 0.283
     - 1.048 / 0.204
   * - routed ECO without its buffers, tree unchanged (build/flow_0)
     - 2.476 / 0.561
     - 1.563 / 0.365
     - 1.046 / 0.250
   * - tree built without looking at the data paths, no buffers (build/flow_n)
     - 2.697 / 0.468
     - 1.737 / 0.318
     - 1.171 / 0.217
   * - buffers at the tree, leads on a global route, 0.05 ns (build/flow_g, 4 on 3 memories)
     - 2.491 / 0.490
     - 1.577 / 0.324
     - 1.057 / 0.224
   * - buffers at the tree, leads on placement estimates, 0.05 ns, up to three (build/flow_c, 15 on 7)
     - 2.472 / 0.368
     - 1.558 / 0.241
     - 1.048 / 0.171
   * - buffers at the tree, leads on placement estimates, 0.1 ns, up to two (build/flow, kept, 10 on 7)
     - 2.455 / 0.377
     - 1.564 / 0.265
     - 1.056 / 0.192

.. list-table::
   :header-rows: 1

   * - Trial
     - ECO setup (ns)
     - ECO hold (ns)
     - ECO hold buffers
     - Sign-off setup (ns)
     - Sign-off hold (ns)
   * - committed
     - 0.156
     - 0.131
     - 942
     - 0.119
     - 0.125
   * - routed ECO without its buffers
     - 0.159
     - 0.131
     - 876
     - 0.129
     - 0.125
   * - tree without the data paths
     - 0.243
     - 0.122
     - 860
     - -0.010
     - 0.107
   * - leads on a global route
     - 0.247
     - 0.125
     - 883
     - 0.140
     - 0.122
   * - placement estimates, 0.05 ns
     - 0.124
     - 0.119
     - 906
     - 0.021
     - 0.119
   * - placement estimates, 0.1 ns (kept)
     - 0.240
     - 0.123
     - 925
     - 0.262
     - 0.120

Electrical passed in every trial, and the router left no violation. The tree built without the data paths
comes 0.1 to 0.3 ns later everywhere, reaches 2.697 ns of insertion and missed setup in sign-off. The leads on
the global route, taken right after the tree, fell short of the routed ones, and five memories stayed 0.06 to
0.12 ns ahead of the earliest register. With the threshold at 0.05 ns on placement estimates the memories
ended up to 0.129 ns behind the earliest register once routed. At 0.1 ns they lie from 0.122 ns behind it to
0.034 ns ahead of it:

.. list-table::
   :header-rows: 1

   * - Memory, lead on the earliest register at slow (ns)
     - Committed
     - ECO without buffers
     - Placement, 0.05 ns
     - Kept
   * - u_mem_cov_0
     - 0.052
     - 0.146
     - -0.128
     - -0.045
   * - u_mem_cov_1
     - 0.014
     - 0.134
     - -0.060
     - 0.028
   * - u_mem_cov_2
     - 0.010
     - 0.011
     - -0.071
     - -0.084
   * - u_mem_cov_3
     - 0.033
     - 0.134
     - -0.055
     - 0.034
   * - u_mem_power_0
     - -0.040
     - 0.159
     - -0.129
     - -0.028
   * - u_mem_power_1
     - -0.109
     - -0.109
     - -0.116
     - -0.122
   * - u_mem_power_2
     - -0.018
     - 0.089
     - -0.106
     - -0.004
   * - u_mem_power_3
     - -0.085
     - -0.085
     - -0.089
     - -0.098
   * - u_mem_tone
     - -0.016
     - 0.191
     - -0.002
     - -0.002

On the kept layout the leads run from -0.069 to +0.033 ns at the typical corner and from -0.044 to +0.025 ns
at the fast one. Our clock tree check and sign-off on the kept layout (build/flow, build/signoff_cts_final):

.. code-block:: text

   PASS clock_tree slow: insertion 2.455 ns (limit 2.70), skew 0.377 ns (limit 0.60)
   PASS clock_tree typ: insertion 1.564 ns (limit 2.70), skew 0.265 ns (limit 0.60)
   PASS clock_tree fast: insertion 1.056 ns (limit 2.70), skew 0.192 ns (limit 0.60)
   PASS  electrical   19 of 19 items passed, 87 s
   PASS  slack        39 of 39 items passed, 88 s
   figures: period_ns=8.695 setup_slack_ns=0.26155 hold_slack_ns=0.12044

With the 160 um column gap
--------------------------

The trials above ran on the floorplan with the 40 um gap. With the 160 um gap (run column_gap) the tree
reaches 1.8 ns at slow, since the spine in the gap no longer competes for tracks, and the tree builder
still starts the memories early: u_mem_cov_1 at 1.381 ns against 1.610 ns for the earliest register, after
the routed ECO on a layout without any memory clock buffer. The same step at the tree stage, on the kept
settings (lead 0.1 ns, at most two buffers), puts 8 buffers ahead of 5 memories there. Both layouts meet
the limits, and only the kept one has the memories within the register spread. Figures from our clock tree
check on sign-off's SPEF files and from ``signoff run --only slack,electrical``:

.. list-table::
   :header-rows: 1

   * - Layout, 160 um gap
     - Slow insertion / skew (ns)
     - Typical (ns)
     - Fast (ns)
     - Sign-off setup (ns)
     - Sign-off hold (ns)
   * - no memory clock buffers (build/flow_c3)
     - 1.808 / 0.448
     - 1.193 / 0.301
     - 0.837 / 0.217
     - 0.535
     - 0.103
   * - buffers at the tree (build/flow_c4, kept)
     - 1.817 / 0.288
     - 1.177 / 0.184
     - 0.831 / 0.145
     - 0.349
     - 0.098

.. code-block:: text

   u_mem_cov_1.u_macro    clock at 1.717 ns after 2 buffers, earliest register 1.738 ns
   u_mem_tone.u_macro     clock at 1.693 ns after 2 buffers, earliest register 1.738 ns
   PASS clock_tree slow: insertion 1.817 ns (limit 2.70), skew 0.288 ns (limit 0.60)

The 0.19 ns of setup between the two is that of two layouts whose repair differs from the tree on, and
not a cost of the buffers that we could trace.

Unchecked. Each trial is one layout. Sign-off's setup slack went from -0.010 to +0.262 ns over the five new
layouts. In four of them, as on the committed layout, the worst path ended in the line sums of memory 3
(``u_power.g_memory[3].g_line[1].sum[35]``, ``sum[47]`` or ``sum[49]``). On the kept layout it runs from
feq_valid into the tone table (+0.262 ns), with the line sums of memory 1 next (+0.263 ns). The two
thresholds on placement estimates gave +0.021 and +0.262 ns on otherwise equal flows. We kept 0.1 ns for the
leads it leaves, and take the difference in setup for a draw of the repair, not for a gain of the threshold.
On the worst path of the 0.05 ns layout a 0.55 pF repair net from ``remap24416`` takes 0.618 ns of wire delay
on sign-off's SPEF and 0.381 ns on the ECO's, and the resistors of that net add up to 2,609 ohm in the one and
1,373 ohm in the other. The ECO scales only the capacitance. Why the tree builder starts the memories early
when it looks at the data paths is not known. The rest of sign-off and our other checks were not run on the
kept layout.
