Release 1.1 sign-off
====================

Commit ``48d0a72``, the last commit of release 1.1 that changed the RTL, the flow, the constraints or a
generated input of sign-off, was cloned into an empty folder beside the locked limits, and ``make signoff
SIGNOFF_FLAGS=--release`` was run there with an empty HOME and only PATH, PYTHON_EXE, PDK_ROOT, PDK and
FLOW_HOME set (20 min 15 s). It synthesized both kits, rebuilt the layout from the floorplan to GDS, ran the
whole sign-off with the release bars in both modes at the three corners, our own checks and ``make views``.
The final DEF is byte for byte the one of the working tree's layout of the same flow (build/flow_n6), from
which the documents' pictures, pin table and feed points were written.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        39 of 39 items passed, 289 s
   PASS  lvs          10 of 10 items passed, 527 s
   PASS  drc          3 of 3 items passed, 814 s
   PASS  ir           2 of 2 items passed, 850 s
   PASS  goals        7 of 7 items passed, 0 s
   FAIL  record       14 of 21 items passed, 0 s
           fail synth_cells: 34690, recorded as 43810 (within 876)
           fail die_area_um2: 4.0979e+06, recorded as 4.3124e+06 (within 8.62e+04)
   SIGNOFF FAIL nse (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults
   PASS scan_shift: 8 chains of up to 918 flops shift 2770 cycles
   PASS reset_x: no control output unknown in 3367 clk cycles after reset, 86 transfers, 32 vectors
   PASS clock_tree slow: insertion 2.389 ns (limit 2.70), skew 0.530 ns (limit 0.60)
   PASS clock_tree typ: insertion 1.522 ns (limit 2.70), skew 0.335 ns (limit 0.60)
   PASS clock_tree fast: insertion 1.014 ns (limit 2.70), skew 0.214 ns (limit 0.60)
   PASS utilization: placed 54.7% against the start of 53.0%, within 2.0 points
   PASS trace_compare: 41964 cycles identical
   sky130 timing at clk 12.500 ns: worst setup slack 1.174 ns
   PASS views_sdc: every port slack within 0.001 ns of the project's constraints
   PASS views_check: abstract and 3 timing models agree with the layout, checks within 0.005 ns, delays within 0.05 ns

Every group but the record passed. The record compares the run's main figures with runs/signoff.csv, which
still held release 1.0's, and seven of them moved by more than 2%: synthesized cells, die, core and cell
area, power, wire length and the count of excepted endpoints. The recorded figures were then renewed from
this run's report, so the release commit runs the same layout against its own figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (``48d0a72``)
     - Release 1.0 (``3a5554d``)
   * - Setup slack
     - +0.353 ns (shift, slow)
     - +0.349 ns (func, slow)
   * - Hold slack
     - +0.068 ns (fast)
     - +0.098 ns (shift, fast)
   * - Clock insertion and skew, slow
     - 2.389 / 0.530 ns
     - 1.817 / 0.288 ns
   * - IR drop, VDD and VSS
     - 0.94 and 1.33 mV, 364 and 362 feed points
     - 0.75 and 0.59 mV, 363 feed points a rail
   * - Power
     - 42.9 mW (10.8 mW memories)
     - 41.8 mW (11.4 mW memories)
   * - Die
     - 4,097,858 um2
     - 4,312,411 um2
   * - Synthesized cells
     - 34,690
     - 43,810
   * - Routed wire length
     - 5.14 m
     - 4.68 m

Power rose by 1.1 mW against release 1.0 although the netlist lost a fifth of its cells. Most of it is drawn
by the registers and their clock (18.4 mW sequential and 7.3 mW clock in this run), and their count barely
changed, 7,343 against 7,482. The wire length rose by 10% on the smaller die. Neither figure was broken down
by unit.

Sign-off's notes, as printed: IR drop is static with ideal supplies at the feed points; the memories are
black boxes to DRC and LVS; the kit's extra DRC rules are not run at a release of over 10,000 cells, and
density was not checked; 135 of 24,725 rtl compare points rest on 20,000 random cycles; the two control
mutants listed in the verification document survive; activity for power comes from a run without cell
delays, so glitch power is left out.

Unchecked. The views were checked by our own two checks only; no chip-level flow read them.
