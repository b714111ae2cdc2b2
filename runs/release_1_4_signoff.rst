Release 1.4 sign-off
====================

Release run of commit cd5d40d
-----------------------------

Commit ``cd5d40d`` holds release 1.4's RTL, flow, constraints and recorded figures, and the commits after it
change documents and run records only. It was cloned into an empty folder beside the locked limits, and
``make signoff SIGNOFF_FLAGS=--release`` was run there with an empty HOME and only PATH, PYTHON_EXE, PDK_ROOT,
PDK and FLOW_HOME set. The run synthesized both kits, built the layout to GDS, ran the whole sign-off with the
release bars, our own checks and the hand-off views with both of their checks. It took 23 min 35 s on this
machine and exited 0 with "signoff: every step passed". Its final DEF is byte for byte that of the working
tree's sign-off below and of attempt C in run record "Release 1.4 layout".

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 124 s
   PASS  bench        16 of 16 items passed, 301 s
   PASS  slack        39 of 39 items passed, 366 s
   PASS  power        4 of 4 items passed, 551 s
   PASS  lvs          10 of 10 items passed, 560 s
   PASS  clocks       16 of 16 items passed, 651 s
   PASS  coverage     3 of 3 items passed, 779 s
   PASS  drc          3 of 3 items passed, 840 s
   PASS  ir           2 of 2 items passed, 854 s
   PASS  gatesim      24 of 24 items passed, 882 s
   PASS  rtl          7 of 7 items passed, 953 s
   PASS  mutants      2 of 2 items passed, 1008 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   figures: synth_cells=34984 die_area_um2=4.0979e+06 power_mw=25.183 period_ns=8 setup_slack_ns=0.17916 hold_slack_ns=0.11019
   SIGNOFF PASS nse: 30 passed; not applicable: frozen, rebuilt, levels, faults

The report holds ``release: true``, nothing not run, and signoff/pending is empty. The goals include power_mw
at most 38.0 mW, which 25.18 mW at 125 MHz meets. Our own checks and the views:

.. code-block:: text

   PASS scan_shift: 8 chains of up to 919 flops shift 2773 cycles
   PASS reset_x: no control output unknown in 3403 clk cycles after reset, 86 transfers, 32 vectors
   PASS clock_tree slow: insertion 2.436 ns (limit 2.70), skew 0.535 ns (limit 0.60)
   PASS clock_tree slow: mean arrival at the ports of feq, export, swap, apb within 0.100 ns of the reference
   PASS clock_tree typ: insertion 1.546 ns (limit 2.70), skew 0.331 ns (limit 0.60)
   PASS clock_tree typ: mean arrival at the ports of feq, export, swap, apb within 0.100 ns of the reference
   PASS clock_tree fast: insertion 1.062 ns (limit 2.70), skew 0.241 ns (limit 0.60)
   PASS clock_tree fast: mean arrival at the ports of feq, export, swap, apb within 0.100 ns of the reference
   PASS utilization: placed 54.7% against the start of 53.0%, within 2.0 points
   PASS trace_compare: 5684 cycles identical        (sky130 against IHP, swapenable)
   PASS trace_compare: 42014 cycles identical       (sky130 against IHP, workload)
   sky130 timing: PASS
   PASS memory_power: corrected power 33.705 mW within the goal of 38.0 mW
   PASS trace_compare: 42014 cycles identical       (release 1.3's RTL against release 1.4's, workload)
   PASS trace_compare: 5684 cycles identical        (the same, swapenable)
   PASS gate_holds working_swap_drops, working_settings, working_thresholds, working_group_number
   PASS crossing_offsets: 27 runs, every case covers 8 of 8 bins
   PASS equiv_release nse in 12 s
   PASS views_sdc: every port slack within 0.001 ns of the project's constraints  (func and shift)
   PASS views_check: abstract and 3 timing models agree with the layout
   views_check: the abstract against release 1.2's pins
   PASS views_check: abstract and 0 timing models agree with the layout

What this run did not check: the failing cases of our checks (the ``test-`` targets), which ran on the same
layout in the working tree and failed their bad inputs as they must; the six-lane runs, which run outside the
release; and the path-class report, which is a record rather than a check. CI (``bash .ci/run`` with an empty
HOME in a clean clone of the same commit) passed its 10 steps in 4 min 22 s.

Working-tree sign-off of attempt C
----------------------------------

The layout of attempt C (run record "Release 1.4 layout") was rebuilt in the working tree at commit
``d68bdbf``, and its final DEF came out byte for byte that of the attempt. ``signoff run signoff/nse.toml -j 4
--record`` then took 34 min 25 s and gave SIGNOFF PASS for nse: 29 groups passed, with frozen, rebuilt,
levels, faults and record not applicable, since that run wrote runs/signoff.csv afresh. Its figures are those
of the README's release 1.4 table.

.. code-block:: text

   PASS  slack        39 of 39 items passed, 316 s
   PASS  coverage     3 of 3 items passed, 324 s
   PASS  clocks       16 of 16 items passed, 561 s
   PASS  power        4 of 4 items passed, 1843 s
   PASS  ir           2 of 2 items passed, 2009 s
   PASS  mutants      2 of 2 items passed, 2059 s
   figures: synth_cells=34984 power_mw=25.183 period_ns=8 setup_slack_ns=0.17916 hold_slack_ns=0.11019
   SIGNOFF PASS nse: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Coverage is 749 of 749 lines and 333 of 333 branches with the new crossing seeds, and the mutant draw
catches 30 of 30 and 17 of 20 control mutants, with the same three survivors as before. Our own checks on
the same layout passed, and so did the failing cases of each (the ``test-`` targets of scan shift, reset,
clock tree, utilization, traces, sky130 timing, memory count, power table, release comparison, crossing
offsets, equivalence against release 1.3, cell classes, path classes and views).

Classes nearest failing
-----------------------

``make path-classes`` on this sign-off, functional mode at slow, with the hold slack of each class's end
group at fast. Launch and capture are the clock arrivals on the class's worst path with the 5% derates,
so that skew includes 0.1 to 0.2 ns of derate. No offset was set by hand.

.. code-block:: text

   class (start -> end), functional mode                           setup   launch  capture     skew end hold@fast
   u_mem_power_3.u_macro/A_DOUT -> u_port_power_3.read_word       +0.179    2.439    2.004   -0.436       +0.148
   u_mem_power_1.u_macro/A_DOUT -> u_port_power_1.read_word       +0.220    2.415    2.061   -0.354       +0.167
   u_port_cov_1.read_word -> u_cov.g_entry[*].stored              +0.330    2.316    1.966   -0.349       +0.145
   u_power.slot_timer -> u_power.g_line[*].sum                    +0.336    2.419    2.132   -0.287       +0.192
   u_port_tone.read_word -> g_slicer[*].u_slicer.error_im         +0.346    2.173    1.940   -0.233       +0.162
   u_input.input_tone -> g_slicer[*].u_slicer.error_re            +0.373    2.156    1.973   -0.183       +0.145
   u_input.input_tone -> g_slicer[*].u_slicer.error_im            +0.379    2.156    1.935   -0.221       +0.162
   feq_valid -> u_mem_tone.u_macro/A_BM                           +0.412    2.213    1.846   -0.367       +0.208
   u_power.g_line[*].sum -> u_power.code                          +0.436    2.371    2.203   -0.169       +0.166
   g_lane[*].u_lane.second_re -> g_lane[*].u_lane.cross_common    +0.438    2.172    1.993   -0.179       +0.156

The two power memory reads are the closest: their clock pins come after their read registers', since the
flow buffers a memory clock only when it is early. Their read registers' hold at fast, +0.148 and +0.167 ns,
is taken on the scan path into them.
