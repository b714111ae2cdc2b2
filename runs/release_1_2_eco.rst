Release 1.2 ECO
===============

Release 1.2 adds SWAP_ENABLE to release 1.1 as an ECO of its routed layout. The patch of the RTL, bench and
model is applied to a copy of the frozen sources (``make eco-src``), the copy is synthesized for IHP and
sky130 only to be compared, and five layout stages edit release 1.1's final database
(build/flow/7_eco.odb). This record gives the layout that the stages of commit ``1fe6883`` build, its
whole sign-off and our own checks. It is not signed off: four sign-off checks fail (three causes) and are listed in
signoff/pending, and no release run of both levels was made.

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
       on ``clknet_8_17__f_clk``) and stitches them into scan chain 6
   * - 2_swap_repair
     - Holds every other net and every cell, and repairs the edited nets: design rules, setup and hold by
       new buffers only, and a diode beside each input over 250 um from the new cell that drives it
   * - 3_swap_route
     - Routes the edited nets in a scratch session read from the DEF, with every other net held as special
       wiring of its own shapes, and splices their wiring into the repaired layout
   * - 3_swap_fix
     - Routes once more, alone, the edited nets that the route left with violations
   * - 4_swap_final
     - Checks, extraction and timing of the spliced layout, then the final DEF and GDS

The fill cells under the new cells were removed (136 in the edit and 15 in the repair) and the gaps filled
again (155 and 18 cells). No release 1.1 gate lost its load, so none was removed.

.. list-table:: Cells added
   :header-rows: 1

   * - Kind
     - Cells
   * - SWAP_ENABLE flip-flops (``sg13g2_sdfrbpq_1``)
     - 8
   * - Decode, read multiplexer, ID, error and monitor gating
     - 59
   * - Buffers beside the registers, toward the monitor and the register bus
     - 11
   * - Clock leaf buffer
     - 1
   * - Repair buffers
     - 2
   * - Antenna diodes
     - 10
   * - Total
     - 91

Sign-off
--------

``signoff run signoff/nse_eco.toml --record -j 8`` on that layout (74 min 30 s):

.. code-block:: text

   FAIL  antenna      0 of 1 items passed: net7446 on Metal3 at rebuffer7447/A (ratio 200.31, at most 200.00)
   FAIL  slack        38 of 39 items passed: recovery/shift/slow_1p08V_125C -0.022578 ns, 17 of 2242 endpoints
   PASS  frozen       7 of 7 items passed (clock_tree: frozen.except allows 9 changes)
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed (153 of 24749 points on random cycles)
   FAIL  routing      5 of 6 items passed: Metal1 spacing, _24893_ at u_monitor.g_pair[2].u_pair_gate.u_gate
   PASS  lvs          10 of 10 items passed
   FAIL  drc          3 of 4 items passed: M1.b at (1468.54, 1350.65), the same spot
   PASS  goals        10 of 10 items passed
   SIGNOFF FAIL nse_eco (not signed off): 26 passed; failed: routing, antenna, drc, slack

[frozen] kept the ports, pins, pin order, outline, placement and clock tree, with the eight new flip-flops and
the leaf buffer excepted: cells_added 81 (the 10 diodes not counted), cells_moved 0, cells_removed 0, cells_resized 0. The wiring comparison (``make eco-wires``) found 49,880 nets with
release 1.1's wiring exactly and 136 changed or new, which are the 136 nets of the stages' list
(build/eco/flow/edited_nets.txt), and sign-off's nets_rerouted reads 136. ``make test-eco-wires``
shows the comparison failing on a copy with one untouched wire moved by a track.

.. list-table:: Before and after, clk at each corner (own clock-tree check on sign-off's parasitics)
   :header-rows: 1

   * - Corner
     - Insertion, release 1.1
     - Insertion, ECO
     - Skew, release 1.1
     - Skew, ECO
   * - slow
     - 2.389 ns
     - 2.402 ns
     - 0.530 ns
     - 0.528 ns
   * - typical
     - 1.522 ns
     - 1.529 ns
     - 0.335 ns
     - 0.334 ns
   * - fast
     - 1.014 ns
     - 1.019 ns
     - 0.214 ns
     - 0.215 ns

The new leaf buffer left the skew within 2 ps of release 1.1's, so the 0.07 ns margin to the 0.6 ns budget
stands.

Scan chains after the ECO hold 918, 918, 918, 918, 918, 918, 926 and 917 flip-flops. Chain 6 took the run of
eight between ``u_port_cov_1.read_word[7]`` and ``u_port_cov_1.read_word[18]``, two ``clk`` flip-flops of
its core-clock segment. The lockup latch lies in chain 5, which is unchanged. Our scan shift check passed all
eight chains on the ECO's layout netlist.

Own checks on the ECO's layout
------------------------------

``make scan-shift reset-x utilization trace-compare sky130-timing clock-tree LEVEL=nse_eco``:

.. code-block:: text

   PASS scan_shift: 8 chains of up to 926 flops shift 2794 cycles
   PASS reset_x: no control output unknown in 3367 clk cycles after reset, 86 transfers, 32 vectors
   PASS utilization: placed 56.4% against the start of 56.3%, within 0.1 points
   PASS trace_compare: 41964 cycles identical            (workload)
   PASS trace_compare: 5688 cycles identical             (swapenable)
   sky130 timing at clk 12.500 ns: worst setup slack 1.136 ns
   PASS clock_tree slow: insertion 2.402 ns (limit 2.70), skew 0.528 ns (limit 0.60)

The utilization check holds the ECO's final layout within 0.1 point of release 1.1's final layout (56.3%),
since the ECO places nothing anew. The sky130 reference is the patched RTL synthesized for sky130.

What failed or went unchecked
-----------------------------

- Antenna: the register bus's ``reg_write_data[6]`` net, which the ECO taps and reroutes, reaches a ratio of
  200.31 on Metal3 at ``rebuffer7447/A`` against 200. The stage's diodes go only beside inputs far from a new
  driver, and this input is a release 1.1 cell's.
- Recovery in shift mode at the slow corner: 17 of 2,242 reset endpoints in ``u_regs`` miss by up to
  0.023 ns (``rst_n`` to ``remove_threshold[14]``). The eight new reset pins went onto five existing leaf
  nets of the reset tree, whose rerouted wiring and load slow the tree, and the repair stage does not time
  recovery paths.
- Routing: one Metal1 spacing at the enable pin of ``u_monitor.g_pair[2].u_pair_gate.u_gate``, whose net
  (``judge_valid`` for memory 2) the ECO taps and reroutes among held wires. The second route of the edited
  nets cleared two shorts but not this one.
- A second attempt tapped the inverter ahead of that enable instead of the enable net, and gave Metal4 a
  global-route reserve. Its route ended clean and its antenna check passed, but the flow's timing of the
  register read path (``reg_address[11]`` to ``reg_read_data[6]``) read -0.543 ns against -0.094 ns for the
  layout above, so it was not taken, and it was not signed off.
- No release run (``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout) of both levels was made.
  The figures here come from the working tree's build.
