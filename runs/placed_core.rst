Core sized for part of the placement growth
===========================================

Cause. Placed utilization read 54.5% against the 53% start, within 1 point, because the core was sized from
the synthesized cells (814,377 um2 with their scan twins) and placement adds 61,555 um2: 5,110 buf_1 from
port buffering and electrical repair, 2,401 tie cells, 1,558 inv_1 and 138 flops sized up (counted from
the floorplan and placement DEFs). A core sized for the whole growth (11%, run core_from_placement) had
missed setup by 0.740 ns in sign-off.

Trials. Each from the split-gate flow, through the routed ECO, judged by ``signoff run --only
placement,timing`` on its own output folder.

.. list-table::
   :header-rows: 1

   * - Layout
     - Cells planned (um2)
     - Placed utilization
     - Flow WNS after ECO (ns)
     - Sign-off setup (ns)
     - Sign-off hold (ns)
   * - growth 5% (build/flow_c)
     - 855,100
     -
     - 0.535
     - -0.151
     - 0.122
   * - growth 8%, routed wires read as sign-off reads them (build/flow_e)
     - 879,527
     - 52.9%
     - 0.032
     - -0.104
     - 0.134
   * - growth 0%, routed wires read as sign-off reads them (build/flow_d)
     - 814,377
     -
     - -0.034
     - -0.014
     -
   * - growth 3% (build/flow_f, kept)
     - 838,808
     - 53.9%
     - 0.389
     - 0.043
     - 0.126

The failing paths of the larger cores ran from the power update's bank registers to the sums of a far
line, through nets that sign-off extracts at 300 to 490 fF. Sign-off notes that the kit's extraction rules
are nominal and that it reads late wires with 1.12 times their capacitance and early wires with 0.88
times. Two trials read the routed wires so in the flow (every net extracted, the SPEF scaled and read back
as late and early parasitics). On the unchanged core the flow's figure then came within 0.02 ns of
sign-off's, where it had been 0.36 ns ahead, but the ECO did not close the paths that it now saw
(-0.014 ns), and with 8% growth the two parted again (0.032 against -0.104) and one reset input lost its
port buffer in sign-off's electrical check. That change was not kept; the routed ECO keeps its 0.6 ns
setup margin against the difference.

Fix. The floorplan sizes the core for 3% more than the synthesized cells, and the floorplan check in CI
judges the placed design's utilization instead of the netlist's. The feed points were written again for
the larger grid.

Result. The kept layout, judged by every group but coverage, mutants, rtl and drc with the record check
(``--only ...,record --record --out build/signoff_rec2 -j 8``), which wrote its figures to
runs/signoff.csv: 25 groups passed, setup +0.043 ns, hold +0.126 ns, 42.26 mW, wire 4.92 m, die
4,312,400 um2. Our checks on it (``make -k checks``) all passed: utilization 53.9%, clock skew 0.386 ns
and insertion 2.461 ns at the slow corner, scan shift, the reset check, the trace comparison and the sky130
timing.
