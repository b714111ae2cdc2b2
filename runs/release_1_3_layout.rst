Release 1.3 layout
==================

Release 1.3 takes power out of release 1.2's function on the same outline, memory places and pins. This
record gives the layout attempts that decided something, in order, with what each showed and what changed
after it, then the final layout's figures and the measured savings against the estimates of run record
"Release 1.3 power measurement". The attempts ran in a working copy, each from the RTL and flow of its
commit, four threads and eight for detailed routing. The release run is in run record "Release 1.3
sign-off".

.. image:: ../doc/layout.png
   :width: 560

What went in
------------

.. list-table::
   :header-rows: 1

   * - Change
     - Where
     - Reason
   * - Clock gates on the free low-rate groups: the register file (one gate for the threshold page,
       MEM_DATA halves, read data, drop counters, SWAP_ENABLE, memory address, settings), the APB hold,
       reply, transfer and result words, the input stage's group state, the averager's group and k, the
       memory control's word counter, the lanes' power registers (one gate a line)
     - rtl/
     - table rows of 25 free groups, 944 bits, 4.42 mW of clock pins
   * - Snapshot and running sums fed through an AND with their load windows, lanes' power registers masked
       outside their power cycles
     - rtl/nse_accum.sv, rtl/nse_lane.sv
     - ``u_accum.g_entry[*].finished`` and ``running``, 5.18 mW of data pins
   * - ``A_WEN`` and ``A_REN`` only with ``A_MEN`` (IHP wrapper)
     - rtl/tech/ihp/nse_sram_512x64.sv
     - 0.50 mW of idle memory edges (review row R21)
   * - Die held to release 1.2's outline, pins read from release 1.2's final DEF
     - flow/floorplan.tcl, flow/pins.tcl, doc/release_1_2_pins.def
     - the chip has placed the block
   * - A copy of a clock gate for each channel its registers lie in, every gate at the centre of its
       registers
     - flow/clock_gates.tcl
     - gated subtrees routed round the memory bands (attempt H)
   * - Buffers ahead of each clock's root to release 1.2's mean register arrival
     - flow/cts.tcl
     - port clock arrivals (review row R20, attempts B and J)
   * - Slew repair after the routed hold repair; test_mode kept under case analysis in the flow
     - flow/eco.tcl, flow/settings.tcl
     - a memory pin's slew (attempt A), the reset tree padded by hold repair (attempts D and H)
   * - Scan stitching keeps a synchronizer's first stage from the lockup latch
     - flow/scan_chains.tcl
     - crossings (attempt B)

The attempts
------------

Every attempt but E, G and I is a whole layout of its commit's RTL and flow. E, G and I are trials that left
the committed flow as it was, and each was judged against the attempt it started from. Skew is over every
``clk`` sink, memory clock pins included, at the slow corner, on the flow's own extraction of the routed
wires (the final layout's figures below use sign-off's).

.. list-table::
   :header-rows: 1

   * - Attempt
     - What changed
     - What it showed
     - What followed
   * - A
     - the gated RTL and data windows, the outline held
     - sign-off's power 23.58 mW, setup +0.272 ns, hold +0.099 ns; one slew miss, 0.722 ns at
       ``u_mem_power_2.u_macro/A_DIN[47]`` against 0.595, behind a ``buf_1`` hold buffer that the routed
       hold repair put on a 400 um wire; 84 south pins away from release 1.2's, since the placer spreads
       them by their connections
     - slew repair once more after the routed hold repair; every pin read from release 1.2's final DEF
   * - B
     - pins as release 1.2's
     - whole sign-off: 27 groups passed; ``crossings`` failed (``u_apb.u_core_idle_sync.stage1`` ahead of the
       lockup latch, after the gated ``pclk`` words moved the APB flip-flops), setup -0.019 ns on
       ``clear_active`` to ``u_mem_power_3`` ``A_DIN[13]``; own clock-tree check: insertion 2.979 ns and skew
       1.138 ns at slow, the latest sinks behind the fifteen threshold gates of 32 bits, up to 1.1 ns after
       their gate; port registers 0.10 to 0.16 ns late on ``clk`` and 0.12 ns early on ``pclk``
     - scan stitching fixed; one gate for the threshold page
   * - C
     - scan stitching
     - the routed ECO's detailed route left 41 markers (30 shorts) at power memory 3's pin row, and the stage
       stopped on the faults at extraction
     - judged by the run after it, which changed the RTL
   * - D
     - one threshold gate (464 bits)
     - thresholds at 2.33 to 2.47 ns after routing, skew 0.72 ns at routing; the routed ECO ended 5.8 ns short
       on recovery and on the threshold gate's enable: the reset term in the enable put the reset tree on a
       data path, and hold repair delayed its trunk
     - the reset-to-ones gates opened from a flip-flop set by the reset
   * - E
     - trial on D: clock nets on Metal4 and Metal5
     - skew 0.73 ns at routing, no gain
     - not taken
   * - F
     - the gate's reset flip-flop, buffers ahead of the ``pclk`` root
     - setup +0.291 ns and hold +0.113 ns at the flow's end; skew 0.721 ns, the latest sinks behind
       ``u_power.u_sum_gate``, whose subtree had nets of 560 and 760 um, 0.3 ns later routed than estimated
     - looked for the long gated nets
   * - G
     - trial on F: gates split at groups 150 um apart instead of 250
     - skew 0.800 ns
     - not taken
   * - I
     - trial on F's placement: the tree aimed at 0.15 ns of slew
     - skew 0.454 ns estimated at the tree, 0.815 ns routed
     - not taken
   * - H
     - a gate copy for each channel, every gate at its registers' centre
     - skew 0.546 ns at routing: a subtree of ``u_cov.g_entry[2]`` had run from channel B to channel A round
       the memories on 3.2 mm of wire; the routed ECO ended 1.5 ns short on recovery from ``rst_n``, where
       hold repair had padded the reset trunk for test_mode's removal checks
     - test_mode held by the functional case analysis in the flow
   * - J
     - test_mode under case analysis
     - setup +0.532 ns and hold +0.110 ns at the flow's end; sign-off's slack, electrical, crossings and
       equivalence passed; own check with sign-off's parasitics: insertion 2.178 ns and skew 0.487 ns at
       slow, but the FEQ, export and swap port registers 0.21 to 0.24 ns earlier than release 1.2's
     - buffers ahead of the ``clk`` root as well
   * - K
     - ``clk`` root buffers (two ``buf_4``)
     - the final layout, below
     -

The final layout
----------------

Attempt K is the layout of commit ``4eb2cf7``. Its whole sign-off in the working tree at four threads gave
SIGNOFF PASS with 29 groups passed (frozen, rebuilt, levels and faults not applicable, and record renewed by
``--record``), in 34 min 44 s.

.. code-block:: text

   figures: synth_cells=34493 die_area_um2=4.0979e+06 wire_length_um=4.8705e+06 power_mw=23.41
            setup_slack_ns=0.3446 hold_slack_ns=0.11545
   PASS  clocks       16 of 16 items passed
   PASS  slack        39 of 39 items passed
   PASS  ir           2 of 2 items passed   (VDD 0.447 mV, VSS 0.407 mV)
   SIGNOFF PASS nse: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Own checks on the same layout: scan shift through 8 chains of up to 919 flip-flops, the four-state reset run
on the RTL and the synthesized netlist, placed utilization 54.6% against the 53% start, the sky130 and IHP
traces of the workload (41,964 cycles) and of ``swapenable`` (5,688) identical, sky130 timing at 80 MHz
+1.019 ns, ``make views`` with both view checks (the abstract's 451 pins equal to release 1.2's), and every
``test-`` target of these checks failing its bad input as it must. On the RTL, the six-lane runs pass
(``make lanes-six``, and ``make lanes-six-swap`` on seeds 1 to 3), and ``make test-lanes-six-swap`` fails the
RTL without the monitor's mask.

.. list-table:: Clock tree and port registers, our check on sign-off's parasitics (release 1.2 in brackets)
   :header-rows: 1

   * - Figure
     - Slow
     - Typical
     - Fast
   * - ``clk`` insertion and skew
     - 2.357 and 0.476 ns (2.398, 0.497)
     - 1.500 and 0.314 ns (1.527, 0.315)
     - 1.002 and 0.204 ns (1.017, 0.211)
   * - FEQ input, 245 registers
     - 1.996 ns, -0.018
     - 1.280 ns, +0.004
     - 0.873 ns, +0.025
   * - Export, 503 registers
     - 2.074 ns, -0.029
     - 1.308 ns, -0.031
     - 0.879 ns, -0.014
   * - Swap, 486 registers
     - 2.025 ns, -0.039
     - 1.279 ns, -0.018
     - 0.861 ns, +0.004
   * - APB on ``pclk``, 79 registers
     - 0.698 ns, +0.038
     - 0.445 ns, +0.025
     - 0.295 ns, +0.009

The tree stage put two ``sg13g2_buf_4`` ahead of the ``clk`` root (mean register arrival 2.193 ns at that
stage, against release 1.2's 2.195) and none ahead of ``pclk`` (0.748 against 0.741). The placement made 86
copies of clock gates, by channel and by distance, 184 gates in all, each at the centre of its registers.
Clock-gating checks at the gates' enables: setup +0.822 ns at slow (the input register's gate, from
``feq_valid``) and +1.416 ns at the worst new gate (the threshold page), hold +0.322 ns at fast.

Measured savings
----------------

``make power-table`` on this layout against the measured layout of release 1.2's RTL (run record "Release 1.3
power measurement"), in mW:

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.2's RTL
     - Release 1.3
     - Saved
     - Estimated
   * - Flip-flop clock pins
     - 10.340
     - 5.923
     - 4.417
     - 4.35 (3.6 from the low-rate groups, 0.75 from the lanes' power registers)
   * - Flip-flop data
     - 8.007
     - 4.373
     - 3.634
     - 3.73 (snapshot 2.4, running sums 1.2, power registers 0.13)
   * - Clock gates
     - 0.280
     - 0.411
     - -0.131
     - the new gates' own power
   * - Clock buffers
     - 6.869
     - 4.875
     - 1.994
     - 0.2 to 0.3
   * - Combinational, ties, fill and diodes
     - 6.289
     - 5.427
     - 0.862
     -
   * - Memories, sign-off
     - 10.753
     - 2.399
     - 8.354
     - see below
   * - Memories, our count (``make memory-power``)
     - 10.747
     - 10.247
     - 0.500
     - 0.50
   * - Total, sign-off (power_mw)
     - 42.538
     - 23.410
     - 19.128
     -
   * - Total with the memories counted
     - 42.532
     - 31.257
     - 11.275
     - about 8.7

By unit the register file fell from 3.100 to 0.092 mW, the APB bridge from 0.610 to 0.087, the partial sums
from 8.725 to 4.447 and the lanes from 6.213 to 5.477. Clock gating and the data windows came in at their
estimates. The tree gave eight times its estimate: behind the gates the leaf buffers of the low-rate groups
stop too, and the plan had counted only those of the new gates. The combinational power fell with the
windows, since the logic behind the sums' and snapshot's D pins no longer follows every lane total.

Sign-off's macro_power_mw fell by 8.35 mW. Only 0.50 mW of that is real, the idle edges with a select high.
The rest comes from the way the power check forms the odds of the memories' select states, as the product
of the three pins' own duties: with ``A_WEN`` and ``A_REN`` now inside ``A_MEN`` that product takes about
one access in thirteen. Our count of the clock edges by state, which stands in for sign-off's memory figure
(verification document, section "Memory power"), gives 31.26 mW for the block, within the goal of 38.0 mW
and 26.5% below release 1.2's 42.53 mW on the same count.
