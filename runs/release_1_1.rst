Release 1.1 sign-off
====================

Two release runs were made. The first, of commit ``48d0a72``, failed only the record, because the recorded
figures were still release 1.0's. The second, of commit ``46b4870``, after the recorded figures had been
renewed, gave SIGNOFF PASS. The second run is described at the end of this record.

First release run, commit 48d0a72
---------------------------------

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

Sign-off's notes, in short: IR drop is static with ideal supplies at the feed points; the memories are
black boxes to DRC and LVS; the kit's extra DRC rules are not run at a release of over 10,000 cells, and
density was not checked; 135 of 24,725 rtl compare points rest on 20,000 random cycles; activity for power
comes from a run without cell delays, so glitch power is left out. This record did not keep that run's
list of surviving mutants.

Unchecked. The views were checked by our own two checks only; no chip-level flow read them.

Release run of commit 46b4870
-----------------------------

Commit ``46b4870`` holds the RTL, flow, constraints and generated inputs of ``48d0a72``; the commits between
them renewed runs/signoff.csv from the first run and changed documents. It was cloned into an empty folder
beside the locked limits, and ``make signoff SIGNOFF_FLAGS=--release`` was run there with an empty HOME and
only PATH, PYTHON_EXE, PDK_ROOT, PDK and FLOW_HOME set. It took 50 min 1 s on this machine, against 20 min
15 s for the first run on an earlier one; CI ran beside it for its first six minutes. It exited 0 with
"signoff: every step passed".

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 282 s
   PASS  bench        16 of 16 items passed, 574 s
   PASS  slack        39 of 39 items passed, 616 s
   PASS  rtl          7 of 7 items passed, 988 s
   PASS  lvs          10 of 10 items passed, 1243 s
   PASS  drc          3 of 3 items passed, 1912 s
   PASS  ir           2 of 2 items passed, 2047 s
   PASS  mutants      2 of 2 items passed, 2242 s
           note: survivor 93 (control): rtl/nse_cov.sv:83: u_cov.snapshot_busy stuck at 0
           note: survivor 96 (control): rtl/nse_input.sv:210: '~finish' stuck at 1 in '~input_hold & ~finish', in the logic of u_input.mode_write
           note: survivor 103 (control): rtl/nse_power.sv:154: u_power.slot_timer[8] inverted in 'slot_timer[BANK_TAP] && parity_timer[BANK_TAP] == 1'(bank)', in the logic of u_power.g_bank[1].u_bank_gate.enable
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS nse: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS scan_shift: 8 chains of up to 918 flops shift 2770 cycles
   PASS reset_x: no control output unknown in 3367 clk cycles after reset, 86 transfers, 32 vectors
   PASS clock_tree slow: insertion 2.389 ns (limit 2.70), skew 0.530 ns (limit 0.60)
   PASS utilization: placed 54.7% against the start of 53.0%, within 2.0 points
   PASS trace_compare: 41964 cycles identical
   sky130 timing at clk 12.500 ns: worst setup slack 1.174 ns
   PASS views_sdc: every port slack within 0.001 ns of the project's constraints
   PASS views_check: abstract and 3 timing models agree with the layout, checks within 0.005 ns, delays within 0.05 ns

The excerpt keeps ten of the thirty passed groups; the other twenty passed as well (design, size,
structure, crossings, antenna, placement, grid, parasitics, electrical, corners, coverage, power, macros,
exceptions, constrained, clocks, sdc, routing, gatesim and the four not applicable). Its figures line gives
the same values as the first run to the digits it prints: 34,690 synthesized cells, die 4.0979e+06 um2,
setup +0.35297 ns, hold +0.068018 ns, power 42.871 mW, wire 5.1363e+06 um, 36,368 timed endpoints. The
feed points it wrote are byte for byte the committed ones. The clock tree at the typical and fast corners
read 1.522/0.335 and 1.014/0.214 ns, as in the first run.

Three control mutants survived in this run's draw, one more than the first run's notes named; the
verification document, section "Not covered", gives the reason for each.
