Release 1.0 sign-off
====================

Commit ``3a5554d`` was cloned into an empty folder beside the locked limits, and ``make signoff
SIGNOFF_FLAGS=--release`` was run there with an empty HOME and only PATH, PYTHON_EXE, PDK_ROOT, PDK and
FLOW_HOME set (21 min 49 s). It synthesized both kits, rebuilt the layout from the floorplan to GDS, ran
the whole sign-off with the release bars in both modes at the three corners, our own checks and ``make
views``. The final DEF is byte for byte the one of the working tree's run on the same flow, whose figures
the documents of that commit carry.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        39 of 39 items passed, 300 s
   PASS  ir           2 of 2 items passed, 970 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS nse: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS scan_shift: 8 chains of up to 936 flops shift 2824 cycles
   PASS clock_tree slow: insertion 1.817 ns (limit 2.70), skew 0.288 ns (limit 0.60)
   PASS clock_tree typ: insertion 1.177 ns (limit 2.70), skew 0.184 ns (limit 0.60)
   PASS clock_tree fast: insertion 0.831 ns (limit 2.70), skew 0.145 ns (limit 0.60)
   PASS utilization: placed 53.9% against the start of 53.0%, within 1.0 points
   PASS trace_compare: 41964 cycles identical
   sky130 timing at clk 12.500 ns: worst setup slack 1.092 ns
   PASS views_sdc: every port slack within 0.001 ns of the project's constraints
   PASS views_check: abstract and 3 timing models agree with the layout, checks within 0.005 ns, delays within 0.05 ns
   signoff: every step passed

.. list-table::
   :header-rows: 1

   * - Figure
     - Release run
     - Whole sign-off of ``e4ffac2``
   * - Setup slack
     - +0.349 ns (func, slow)
     - +0.119 ns
   * - Hold slack
     - +0.098 ns (shift, fast)
     - +0.125 ns
   * - Clock insertion and skew, slow
     - 1.817 / 0.288 ns
     - 2.476 / 0.420 ns
   * - IR drop, VDD and VSS
     - 0.75 and 0.59 mV, 363 feed points a rail
     - 0.46 and 0.68 mV, 369 points
   * - Power
     - 41.8 mW (11.4 mW memories)
     - 42.3 mW
   * - Die
     - 4,312,411 um2
     - 4,312,411 um2
   * - Synthesized cells
     - 43,810
     - 43,810
   * - Routed wire length
     - 4.68 m
     - 4.94 m

Sign-off's notes, as printed: IR drop is static with ideal supplies at the feed points; the memories are
black boxes to DRC and LVS; the kit's extra DRC rules are not run at a release of over 10,000 cells, and
density was not checked; 135 of 25,142 rtl compare points rest on 20,000 random cycles; the two control
mutants listed in the verification document survive; activity for power comes from a run without cell
delays, so glitch power is left out.

Unchecked. The views were checked by our own two checks only; no chip-level flow read them.
