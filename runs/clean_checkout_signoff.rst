Whole sign-off from a clean checkout
====================================

In the command's lines below, the lock line's path to the folder of the locked limits is replaced by a
bracketed description.

Commit 1b1f145
--------------

Commit ``1b1f145`` was cloned into an empty folder and ``make signoff`` was run there with an empty HOME
(39 min 42 s at the committed thread counts). It built both kits' netlists and the layout to GDS, wrote the
feed points, ran ``signoff run signoff/nse.toml`` with every group in both modes at the three corners, and
then our own checks (``make -k checks``). The layout came out identical to the one recorded in
clock_gate_split (the same figures to the last digit). The command's lines and our checks' verdicts:

.. code-block:: text

   PASS feed_points: wrote build/integration/nse_power.toml
   N/A   frozen       the configuration freezes nothing
   N/A   lock         there is no [folder of the locked limits], so nothing was compared
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 9 s
   PASS  structure    7 of 7 items passed, 26 s
   PASS  crossings    6 of 6 items passed, 94 s
   PASS  placement    3 of 3 items passed, 130 s
   PASS  antenna      1 of 1 items passed, 181 s
   PASS  grid         7 of 7 items passed, 198 s
   PASS  equiv        6 of 6 items passed, 199 s
   PASS  bench        16 of 16 items passed, 225 s
   PASS  parasitics   3 of 3 items passed, 289 s
   PASS  electrical   19 of 19 items passed, 292 s
   PASS  corners      12 of 12 items passed, 295 s
   PASS  slack        39 of 39 items passed, 295 s
   PASS  macros       7 of 7 items passed, 304 s
   PASS  coverage     3 of 3 items passed, 365 s
   PASS  constrained  19 of 19 items passed, 423 s
   PASS  clocks       16 of 16 items passed, 423 s
   PASS  exceptions   3 of 3 items passed, 423 s
   PASS  sdc          23 of 23 items passed, 424 s
   PASS  rtl          7 of 7 items passed, 448 s
   PASS  lvs          10 of 10 items passed, 608 s
   PASS  routing      6 of 6 items passed, 1487 s
   PASS  power        4 of 4 items passed, 1562 s
   PASS  ir           2 of 2 items passed, 1981 s
   PASS  gatesim      24 of 24 items passed, 2029 s
   PASS  drc          3 of 3 items passed, 2035 s
   PASS  mutants      2 of 2 items passed, 2132 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       21 of 21 items passed, 0 s
   figures: bench_vector_interval_cycles=12 bench_lanes=3 bench_export_latency_cycles=8 bench_mvectors_per_s=9.58 bench_cycles=41973 synth_cells=43810 die_area_um2=4.2697e+06 core_area_um2=4.0889e+06 cell_area_um2=9.4074e+05 wire_length_um=5.0368e+06 power_mw=42.952 period_ns=8.695 setup_slack_ns=0.045858 hold_slack_ns=0.10771 timed_endpoints=36780 exceptions=8 excepted_endpoints=4526 max_delays_ns=8 vector_interval_rounding=33
   SIGNOFF PASS nse: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   PASS scan_shift: 8 chains of up to 936 flops shift 2824 cycles
   PASS reset_x: no control output unknown in 3367 clk cycles after reset, 86 transfers, 32 vectors
   PASS reset_x: no control output unknown in 3367 clk cycles after reset, 86 transfers, 32 vectors
   PASS clock_tree slow: insertion 2.437 ns (limit 2.70), skew 0.330 ns (limit 0.60)
   PASS clock_tree typ: insertion 1.560 ns (limit 2.70), skew 0.239 ns (limit 0.60)
   PASS clock_tree fast: insertion 1.060 ns (limit 2.70), skew 0.178 ns (limit 0.60)
   FAIL utilization: placed 54.5% against the start of 53.0%, within 1.0 points
   PASS trace_compare: 41964 cycles identical
   signoff: FAILED

The lock group was not applicable in the clean folder, which has no copy of the locked limits beside it; it
passes in the working tree. The command's notes, in short: the extraction rules are nominal, and sign-off
reads the late and early wires with 1.12 and 0.88 times their capacitance; the memories are black boxes
to LVS and DRC, and DRC did not check density; 135 of 25,142 rtl compare points rest on 20,000 random cycles;
mutants 93 and 98 survive, as the verification document explains (section "Not covered"); IR drop is
static.

Sign-off gave SIGNOFF PASS. ``make signoff`` still failed, on our utilization check alone (54.5% placed
against the 53% start, listed in signoff/pending).

Commit d52fae2
--------------

After the core was sized for 3% over the synthesized cells (run placed_core), commit ``d52fae2`` was cloned
into an empty folder and ``make signoff`` run there the same way, with an empty HOME (44 min 0 s). The
layout, its GDS and the figures were the same as those that run placed_core recorded. Every step passed,
and ``make signoff`` ended with ``signoff: every step passed``:

.. code-block:: text

   PASS feed_points: wrote build/integration/nse_power.toml
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   lock         there is no [folder of the locked limits], so nothing was compared
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 9 s
   PASS  structure    7 of 7 items passed, 30 s
   PASS  placement    3 of 3 items passed, 85 s
   PASS  crossings    6 of 6 items passed, 98 s
   PASS  equiv        6 of 6 items passed, 106 s
   PASS  antenna      1 of 1 items passed, 108 s
   PASS  grid         7 of 7 items passed, 159 s
   PASS  bench        16 of 16 items passed, 270 s
   PASS  coverage     3 of 3 items passed, 360 s
   PASS  parasitics   3 of 3 items passed, 516 s
   PASS  electrical   19 of 19 items passed, 517 s
   PASS  corners      12 of 12 items passed, 518 s
   PASS  slack        39 of 39 items passed, 518 s
   PASS  rtl          7 of 7 items passed, 549 s
   PASS  macros       7 of 7 items passed, 565 s
   PASS  power        4 of 4 items passed, 596 s
   PASS  lvs          10 of 10 items passed, 632 s
   PASS  routing      6 of 6 items passed, 910 s
   PASS  ir           2 of 2 items passed, 1871 s
   PASS  clocks       16 of 16 items passed, 1975 s
   PASS  exceptions   3 of 3 items passed, 1975 s
   PASS  constrained  19 of 19 items passed, 1975 s
   PASS  sdc          23 of 23 items passed, 1976 s
   PASS  gatesim      24 of 24 items passed, 2087 s
   PASS  mutants      2 of 2 items passed, 2254 s
   PASS  drc          3 of 3 items passed, 2361 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       21 of 21 items passed, 0 s
   figures: bench_vector_interval_cycles=12 bench_lanes=3 bench_export_latency_cycles=8 bench_mvectors_per_s=9.58 bench_cycles=41973 synth_cells=43810 die_area_um2=4.3124e+06 core_area_um2=4.1308e+06 cell_area_um2=9.3694e+05 wire_length_um=4.9233e+06 power_mw=42.26 period_ns=8.695 setup_slack_ns=0.042667 hold_slack_ns=0.12571 timed_endpoints=36782 exceptions=8 excepted_endpoints=4526 max_delays_ns=8 vector_interval_rounding=33
   SIGNOFF PASS nse: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   PASS scan_shift: 8 chains of up to 936 flops shift 2824 cycles
   PASS reset_x: no control output unknown in 3367 clk cycles after reset, 86 transfers, 32 vectors
   PASS reset_x: no control output unknown in 3367 clk cycles after reset, 86 transfers, 32 vectors
   PASS clock_tree slow: insertion 2.461 ns (limit 2.70), skew 0.386 ns (limit 0.60)
   PASS clock_tree typ: insertion 1.555 ns (limit 2.70), skew 0.257 ns (limit 0.60)
   PASS clock_tree fast: insertion 1.048 ns (limit 2.70), skew 0.185 ns (limit 0.60)
   PASS utilization: placed 53.9% against the start of 53.0%, within 1.0 points
   PASS trace_compare: 41964 cycles identical
   sky130 timing at clk 12.500 ns: worst setup slack 1.092 ns
   sky130 timing: PASS
   signoff: every step passed

The command's notes were those of the run above, with the feed points now 369 of each net. Lock is not
applicable in the clean folder only because it has no copy of the locked limits beside it; it passed in the
working tree in run placed_core.

Commit e4ffac2
--------------

After the routed ECO was set to time the wires as sign-off reads them (run routed_wires_as_signoff), commit
``e4ffac2`` was cloned into an empty folder and ``make signoff`` run there the same way, with an empty HOME
(40 min 5 s). Its final DEF was the same file as the one that ``make final`` had written in the working tree
for that run. Every step passed, and ``make signoff`` ended with ``signoff: every step passed``:

.. code-block:: text

   PASS feed_points: wrote build/integration/nse_power.toml
   N/A   lock         there is no [folder of the locked limits], so nothing was compared
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 7 s
   PASS  structure    7 of 7 items passed, 23 s
   PASS  crossings    6 of 6 items passed, 91 s
   PASS  placement    3 of 3 items passed, 110 s
   PASS  antenna      1 of 1 items passed, 124 s
   PASS  equiv        6 of 6 items passed, 127 s
   PASS  grid         7 of 7 items passed, 140 s
   PASS  macros       7 of 7 items passed, 330 s
   PASS  bench        16 of 16 items passed, 331 s
   PASS  coverage     3 of 3 items passed, 383 s
   PASS  rtl          7 of 7 items passed, 392 s
   PASS  power        4 of 4 items passed, 409 s
   PASS  parasitics   3 of 3 items passed, 876 s
   PASS  electrical   19 of 19 items passed, 876 s
   PASS  corners      12 of 12 items passed, 877 s
   PASS  slack        39 of 39 items passed, 877 s
   PASS  ir           2 of 2 items passed, 878 s
   PASS  lvs          10 of 10 items passed, 1132 s
   PASS  routing      6 of 6 items passed, 1334 s
   PASS  clocks       16 of 16 items passed, 1468 s
   PASS  exceptions   3 of 3 items passed, 1468 s
   PASS  constrained  19 of 19 items passed, 1468 s
   PASS  sdc          23 of 23 items passed, 1468 s
   PASS  gatesim      24 of 24 items passed, 1947 s
   PASS  drc          3 of 3 items passed, 2115 s
   PASS  mutants      2 of 2 items passed, 2162 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       21 of 21 items passed, 0 s
   figures: bench_vector_interval_cycles=12 bench_lanes=3 bench_export_latency_cycles=8 bench_mvectors_per_s=9.58 bench_cycles=41973 synth_cells=43810 die_area_um2=4.3124e+06 core_area_um2=4.1308e+06 cell_area_um2=9.3767e+05 wire_length_um=4.9364e+06 power_mw=42.274 period_ns=8.695 setup_slack_ns=0.11886 hold_slack_ns=0.12516 timed_endpoints=36782 exceptions=8 excepted_endpoints=4526 max_delays_ns=8 vector_interval_rounding=33
   SIGNOFF PASS nse: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   PASS scan_shift: 8 chains of up to 936 flops shift 2824 cycles
   PASS reset_x: no control output unknown in 3367 clk cycles after reset, 86 transfers, 32 vectors
   PASS reset_x: no control output unknown in 3367 clk cycles after reset, 86 transfers, 32 vectors
   PASS clock_tree slow: insertion 2.476 ns (limit 2.70), skew 0.420 ns (limit 0.60)
   PASS clock_tree typ: insertion 1.563 ns (limit 2.70), skew 0.283 ns (limit 0.60)
   PASS clock_tree fast: insertion 1.048 ns (limit 2.70), skew 0.204 ns (limit 0.60)
   PASS utilization: placed 53.9% against the start of 53.0%, within 1.0 points
   PASS trace_compare: 41964 cycles identical
   sky130 timing at clk 12.500 ns: worst setup slack 1.092 ns
   sky130 timing: PASS
   signoff: every step passed

Against the run of ``d52fae2``, setup slack went from +0.043 to +0.119 ns and hold from +0.126 to +0.125 ns;
the slow corner's clock skew went from 0.386 to 0.420 ns and insertion from 2.461 to 2.476 ns, both within
the budget; power stayed at 42.3 mW. The record group compared the figures with runs/signoff.csv as it stood
at ``d52fae2``, within the command's 2%. The command's notes were those of the run above; the static IR drop
was 0.46 mV on VDD and 0.68 mV on VSS at 369 feed points each. Lock is not applicable in the clean folder only
because it has no copy of the locked limits beside it. In the working tree, on the same DEF, ``signoff run
signoff/nse.toml --only lock,placement,routing,power,slack,record --record --out build/signoff_rec3 -j 8``
passed lock, placement, routing, power and slack and wrote their eight figures into runs/signoff.csv.
