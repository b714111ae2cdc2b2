Release 1.2 ECO
===============

Release 1.2 adds SWAP_ENABLE to release 1.1 as an ECO of its routed layout. The patch of the RTL, bench and
model is applied to a copy of the frozen sources (``make eco-src``), the copy is synthesized for IHP and
sky130 only to be compared, and six layout stages edit release 1.1's final database
(build/flow/7_eco.odb). This record gives the layout that the stages of commit ``9779ecc`` build (the third
attempt), its whole sign-off in the working tree, our own checks and the two earlier attempts. The release
run from a clean checkout is recorded in "Release 1.2 sign-off".

The picture (doc/eco_layout.png, made by ``make eco-picture`` in commit ``2dfff61``, which holds the ECO's
stages and scripts) draws release 1.1's cells in grey, the 102 cells that the ECO added in red
with a frame round each, and the wiring of the 138 nets that it edited in blue. The new wires run from the
register file north of the column gap to the monitor south of it, through the gap between the two memory
columns.

What the stages do
------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - What it does
   * - 1_swap_edit
     - Finds every tap by register or instance name, adds the eight SWAP_ENABLE scan flip-flops and the
       decode, read multiplexer, ID and monitor gating in front of the D pins of ``reg_read_data[9:0]``,
       ``reg_error`` and ``pending[7:0]``, places each new cell in free sites beside its loads with every
       release 1.1 cell locked, hangs the flip-flops on one new leaf buffer (``clkbuf_leaf_swap_enable_clk``
       on ``clknet_8_17__f_clk``) and stitches them into scan chain 6. Where a pair's judged enable comes
       from an inverter, the gating takes the inverter's input with an inverted input (``nor2b``), so that
       the clock gate's enable net keeps its wiring. Nets behind delay cells, which mend hold, get no new
       load.
   * - 2_swap_repair
     - Holds every other net and every cell, and repairs the edited nets: design rules, setup and hold by
       new buffers only, and a diode beside each input over 250 um from the new cell that drives it
   * - 3_swap_route
     - Routes the 47 edited nets that release 1.1 has, alone, in a scratch session read from the DEF, with
       every other net held as special wiring of its own shapes, and splices their wiring into the repaired
       layout, so that they find again the tracks that they had
   * - 3_swap_new
     - Routes the 91 new nets the same way, with the 47 held too
   * - 3_swap_fix
     - Routes once more, one at a time and each alone, the edited nets that either route left with
       violations. A net whose own route still ends with a violation is routed again with that spot kept
       free on its layer, in the scratch session only.
   * - 4_swap_final
     - Checks, extraction and timing of the spliced layout, then the final DEF and GDS

The fill cells under the new cells were removed (140 in the edit and 27 in the repair) and the gaps filled
again (161 and 37 cells). No release 1.1 gate lost its load, so none was removed.

.. list-table:: Cells added (stage logs of build/eco/flow)
   :header-rows: 1

   * - Kind
     - Cells
   * - SWAP_ENABLE flip-flops (``sg13g2_sdfrbpq_1``)
     - 8
   * - Decode, read multiplexer, ID, error and monitor gating
     - 59
   * - Buffers beside the registers, toward the monitor and the register bus
     - 14
   * - Clock leaf buffer (``sg13g2_buf_4``)
     - 1
   * - Repair buffers (fanout and load)
     - 5
   * - Hold buffers (3 ``sg13g2_dlygate4sd3_1``, 1 ``sg13g2_buf_1``)
     - 4
   * - Antenna diodes
     - 11
   * - Total
     - 102

Sign-off's cells_added reads 91, the 11 diodes not counted.

Sign-off
--------

``signoff run signoff/nse_eco.toml --record -j 8`` on that layout, in the working tree (73 min 49 s):

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 241 s
   PASS  equiv        6 of 6 items passed, 244 s
   PASS  slack        39 of 39 items passed, 401 s
   PASS  frozen       7 of 7 items passed, 633 s
           note: clock_tree: frozen.except allows 9 changes
   PASS  rtl          7 of 7 items passed, 937 s
   PASS  ir           2 of 2 items passed, 1009 s
   PASS  routing      6 of 6 items passed, 1136 s
   PASS  lvs          10 of 10 items passed, 1349 s
   PASS  drc          3 of 3 items passed, 4417 s
   PASS  goals        10 of 10 items passed, 0 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS nse_eco: 30 passed; not applicable: rebuilt, levels, faults, record

[frozen] kept the ports, pins, pin order, outline, placement and clock tree, with the eight new flip-flops and
the leaf buffer excepted: cells_added 91, cells_moved 0, cells_removed 0, cells_resized 0. The goals read
cells_moved 0 (at most 0), cells_added 91 (at most 200) and nets_rerouted 138 (at most 200). The wiring
comparison (``make eco-wires``) found 49,888 nets with release 1.1's wiring exactly and 138 changed or new,
which are the 138 nets of the stages' list (build/eco/flow/edited_nets.txt): 129 from the edit and 9 from the
repair. ``make test-eco-wires`` shows the comparison failing on a copy with one untouched wire moved by a
track.

.. list-table:: Timing, both modes, from the sign-off reports of release 1.1's release run and of this run
   :header-rows: 1

   * - Check
     - Release 1.1
     - ECO
   * - Setup, func, slow
     - +0.384 ns
     - +0.248 ns (``u_apb.reg_write_data[1]`` to ``u_regs.memory_data[28]``)
   * - Recovery, shift, slow
     - +0.353 ns
     - +0.328 ns
   * - Recovery, func, slow
     - +0.493 ns
     - +0.461 ns
   * - Hold, fast
     - +0.068 ns
     - +0.070 ns
   * - IR drop, VDD and VSS
     - 0.938 and 1.33 mV
     - 0.941 and 1.33 mV
   * - Power, sustained workload
     - 42.9 mW
     - 42.95 mW

The worst setup path moved to the register bus, whose ``reg_write_data`` nets the ECO taps and reroutes to
the new flip-flops.

.. list-table:: Before and after, clk at each corner (own clock-tree check on sign-off's parasitics)
   :header-rows: 1

   * - Corner
     - Insertion, release 1.1
     - Insertion, ECO
     - Skew, release 1.1
     - Skew, ECO
   * - slow
     - 2.389 ns
     - 2.398 ns
     - 0.530 ns
     - 0.497 ns
   * - typical
     - 1.522 ns
     - 1.527 ns
     - 0.335 ns
     - 0.315 ns
   * - fast
     - 1.014 ns
     - 1.017 ns
     - 0.214 ns
     - 0.211 ns

The skew fell because the earliest sink, ``u_mem_cov_1.u_macro/A_CLK``, arrives 40 ps later at the slow
corner (1.860 to 1.900 ns), while the latest, ``u_port_power_3.read_word[16]``, arrives 9 ps later. That
memory's clock path does not pass the new leaf buffer's net, and its wiring is release 1.1's, so the change
comes from the extraction of its neighbourhood; the new wires cross the column gap beside the memory clock
buffers. It was not broken down further. The ECO's clock connections used none of the margin to the 0.6 ns
budget.

Scan chains after the ECO hold 918, 918, 918, 918, 918, 918, 926 and 917 flip-flops. Chain 6 took the run of
eight between ``u_port_cov_1.read_word[7]`` and ``u_port_cov_1.read_word[18]``, two ``clk`` flip-flops of
its core-clock segment. The lockup latch lies in chain 5, which is unchanged.

Own checks on the ECO's layout
------------------------------

``make -k checks LEVEL=nse_eco`` (4 min 41 s), then ``make eco-clock-tree`` once sign-off's parasitics were
written:

.. code-block:: text

   PASS scan_shift: 8 chains of up to 926 flops shift 2794 cycles
   PASS reset_x: no control output unknown in 3367 clk cycles after reset, 86 transfers, 32 vectors
   PASS utilization: placed 56.4% against the start of 56.3%, within 0.1 points
   PASS trace_compare: 5688 cycles identical             (swapenable)
   PASS trace_compare: 41964 cycles identical            (workload)
   sky130 timing at clk 12.500 ns: worst setup slack 1.136 ns
   PASS clock_tree slow: insertion 2.398 ns (limit 2.70), skew 0.497 ns (limit 0.60)
   PASS clock_tree typ: insertion 1.527 ns (limit 2.70), skew 0.315 ns (limit 0.60)
   PASS clock_tree fast: insertion 1.017 ns (limit 2.70), skew 0.211 ns (limit 0.60)

``make views`` (1 min 56 s) wrote the hand-off views from the ECO's layout:

.. code-block:: text

   PASS views_sdc: every port slack within 0.001 ns of the project's constraints
   PASS views_check: abstract and 3 timing models agree with the layout, checks within 0.005 ns, delays within 0.05 ns
   PASS views_check: abstract and 0 timing models agree with the layout, checks within 0.005 ns, delays within 0.05 ns

The last line compares the ECO's abstract with release 1.1's final DEF: same pins and outline.

The utilization check holds the ECO's final layout within 0.1 point of release 1.1's final layout (56.3%),
since the ECO places nothing anew. The sky130 reference is the patched RTL synthesized for sky130.

Six lanes (review row R17)
--------------------------

``make lanes-six-eco`` runs the patched RTL at six lanes under a steady FEQ stream, switching lines 0 to 2 off
and on while a vector's proposals are left over, for seeds 1 to 3; ``make test-lanes-six-eco`` runs it on
the patched RTL with the monitor's mask taken out. Both ran in the working tree of commit ``d7c4d5b``, outside
CI:

.. code-block:: text

   lanes_six_swap: 200 vectors accepted in 2850 cycles, 199 intervals under the stream      (seed 3)
   lanes_six_swap: every line on: 66 vectors, dropping 0/1/2/3: 0 0 66 0
   lanes_six_swap: lines 0 to 2 off: 116 vectors, dropping 0/1/2/3: 116 0 0 0
   lanes_six_swap: 17 vectors judged during a write
   PASS lanes_six_swap: LANES 6, 200 vectors, drops and port edges as the specification states
   (seeds 1 and 2 pass the same way, with 18 and 19 vectors judged during a write)
   FAIL cycle 1758: proposal a2a04021 (tone 33 line 0) is not in the model's list of enabled lines
   test-lanes-six-eco: the run failed the RTL without the mask, as it must

With every line on, each vector drops two proposals at six lanes; with lines 0 to 2 off, none is dropped,
as review row R17 states.

The three attempts
------------------

.. list-table::
   :header-rows: 1

   * - Attempt
     - What changed
     - Result
   * - 1, commit ``1fe6883``
     - All 136 edited nets routed in one pass, then the ones with violations once more together; the
       judged enable tapped on the clock gate's enable net
     - SIGNOFF FAIL, 26 passed: one antenna ratio of 200.31 on ``reg_write_data[6]``, recovery in shift
       mode at slow -0.023 ns on 17 ``u_regs`` endpoints, one Metal1 spacing (M1.b) at the enable pin of
       ``u_monitor.g_pair[2].u_pair_gate.u_gate``
   * - 2, working tree
     - Release 1.1's edited nets routed before the new ones, single-net passes for the rest, the
       inverter's input tapped instead of the enable net, no new load behind delay cells, a Metal4
       reserve in the scratch route
     - In a sign-off subset (equiv, frozen, slack, electrical, antenna, routing): antenna and slack clean,
       one Metal4 spacing between ``swap_enable_to_monitor_6_net`` and release 1.1's
       ``u_regs.add_threshold[14]``, whose wire lies off the track grid; a route with other seeds left it
   * - 3, commit ``9779ecc``
     - As 2, and a net whose own route ends with a violation is routed again with that spot kept free
     - SIGNOFF PASS, 30 passed

In the first attempt the eight new reset pins joined a reset net behind a delay cell, which took recovery
0.43 ns later in the flow's timing; the second attempt keeps new loads off such nets. The first attempt's
wiring of the clock gate's enable net could not reach its small pin clean among held wires.

What went unchecked
-------------------

- The ECO's skew change at ``u_mem_cov_1`` was measured, not explained in detail.
- The figures above come from the working tree's build of commit ``9779ecc``. The release run of commit
  ``2dfff61`` from a clean checkout rebuilt the same final DEF byte for byte and gave the same sign-off
  figures (run record "Release 1.2 sign-off").
