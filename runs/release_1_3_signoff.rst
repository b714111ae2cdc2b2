Release 1.3 sign-off
====================

Release run of commit 4eb2cf7
-----------------------------

Commit ``4eb2cf7`` holds release 1.3's RTL, flow and recorded figures, and the commits after it change documents
and the tool notes only. It was cloned into an empty folder beside the locked limits, and ``make signoff
SIGNOFF_FLAGS=--release`` was run there with an empty HOME and only PATH, PYTHON_EXE, PDK_ROOT, PDK and
FLOW_HOME set. The run synthesized both kits, built the layout to GDS, ran the whole sign-off with the release
bars, our own checks and the hand-off views with both of their checks. It took 25 min 17 s on this machine
and exited 0 with "signoff: every step passed". Its final DEF is byte for byte that of attempt K in run
record "Release 1.3 layout", whose figures the README gives.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  crossings    6 of 6 items passed, 88 s
   PASS  equiv        6 of 6 items passed, 129 s
   PASS  power        4 of 4 items passed, 374 s
   PASS  rtl          7 of 7 items passed, 417 s
   PASS  electrical   19 of 19 items passed, 447 s
   PASS  slack        39 of 39 items passed, 447 s
   PASS  bench        16 of 16 items passed, 782 s
   PASS  clocks       16 of 16 items passed, 894 s
   PASS  lvs          10 of 10 items passed, 897 s
   PASS  drc          3 of 3 items passed, 902 s
   PASS  ir           2 of 2 items passed, 942 s
   PASS  routing      6 of 6 items passed, 983 s
   PASS  gatesim      24 of 24 items passed, 1014 s
   PASS  mutants      2 of 2 items passed, 1153 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   figures: synth_cells=34493 die_area_um2=4.0979e+06 power_mw=23.41 setup_slack_ns=0.3446 hold_slack_ns=0.11545
   SIGNOFF PASS nse: 30 passed; not applicable: frozen, rebuilt, levels, faults

The report holds ``release: true``, nothing not run, and signoff/pending is empty. The goals include power_mw
at most 38.0 mW, which 23.41 mW meets. Our own checks and the views:

.. code-block:: text

   PASS scan_shift: 8 chains of up to 919 flops shift 2773 cycles
   PASS reset_x: no control output unknown in 3367 clk cycles after reset, 86 transfers, 32 vectors
   PASS clock_tree slow: insertion 2.357 ns (limit 2.70), skew 0.476 ns (limit 0.60)
   PASS clock_tree slow: mean arrival at the ports of feq, export, swap, apb within 0.100 ns of the reference
   PASS clock_tree typ: insertion 1.500 ns (limit 2.70), skew 0.314 ns (limit 0.60)
   PASS clock_tree typ: mean arrival at the ports of feq, export, swap, apb within 0.100 ns of the reference
   PASS clock_tree fast: insertion 1.002 ns (limit 2.70), skew 0.204 ns (limit 0.60)
   PASS clock_tree fast: mean arrival at the ports of feq, export, swap, apb within 0.100 ns of the reference
   PASS utilization: placed 54.6% against the start of 53.0%, within 2.0 points
   PASS trace_compare: 5688 cycles identical
   PASS trace_compare: 41964 cycles identical
   sky130 timing: PASS (worst setup slack 1.019 ns at 12.5 ns)
   PASS memory_power: corrected power 31.257 mW within the goal of 38.0 mW
   PASS trace_compare: 41964 cycles identical      (release 1.2's RTL against release 1.3's, workload)
   PASS trace_compare: 5688 cycles identical       (the same, swapenable)
   PASS gate_holds working_swap_drops, working_settings, working_thresholds, working_group_number
   PASS views_sdc: every port slack within 0.001 ns of the project's constraints  (func and shift)
   PASS views_check: abstract and 3 timing models agree with the layout
   views_check: the abstract against release 1.2's pins
   PASS views_check: abstract and 0 timing models agree with the layout

What this run did not check: the failing cases of our checks (the ``test-`` targets), which ran on the same
layout in the working tree and failed their bad inputs as they must; the six-lane runs, which run outside
the release; and the equivalence of release 1.3's RTL with release 1.2's as a whole, which the checker did
not decide (verification document, section "Release 1.3").
