Clock gates split by placement
==============================

Cause. On the layout of commit cbaf3ba, rebuilt from a clean checkout, the clock-tree check failed at the
slow corner: skew 0.786 ns and insertion 2.802 ns on sign-off's parasitics (0.734 ns and 2.672 ns on our
own extraction), against 0.6 ns and 2.7 ns. The latest 102 registers were all behind one clock gate,
u_power.g_memory[1].u_sum_gate. The placer had put its two lines of sums 765 um apart, one group near
y = 1,300 um and the other near y = 730 um, with the gate between them. Its subtree spanned both: the
timer's clock path to the latest register showed 0.225 ns of wire to the gate's clock pin, 0.332 ns
through the gate at a 0.46 ns input slew, and 0.174 ns of wire from the subtree's root to the next level.
The same leaf net also reached two other gates up to 720 um away (u_port_cov_1, u_port_power_1), whose
registers came next at 2.35 ns and 2.27 ns.

Fix. After the timed global placement, a clock gate whose registers fall into two groups at least
250 um apart (centre to centre, two-means on the register positions, at least 8 registers in each) is
cloned: the copy takes the same clock, enable and test enable and drives the group farther from the
gate, and each gate is put at the centre of its group before legalization. 36 of the 67 gates were split.
The equivalence check proves clock gates as enables, so the clones need no setting there.

Run: ``make final`` into build/flow_b, then ``signoff run signoff/nse.toml --only lock,design,bench,goals,
size,equiv,gatesim,structure,crossings,placement,macros,grid,routing,antenna,power,ir,lvs,timing
--out build/signoff_split -j 8`` and ``make -k checks`` on the same layout.

.. list-table::
   :header-rows: 1

   * - Layout
     - Sign-off setup (ns)
     - Sign-off hold (ns)
     - Slow skew (ns)
     - Slow insertion (ns)
     - Typical skew (ns)
     - Fast skew (ns)
   * - cbaf3ba, clean checkout
     - 0.027
     - 0.100
     - 0.786
     - 2.802
     - 0.605
     - 0.470
   * - gates split
     - 0.046
     - 0.108
     - 0.330
     - 2.437
     - 0.239
     - 0.178

Skew and insertion are at the register and memory clock pins, without derates, on sign-off's extracted
parasitics of each layout. With our own extraction the split layout reads 0.304 ns and 2.338 ns at
the slow corner. The routed ECO put one buffer ahead of five memory clock pins instead of two ahead of
four, as the registers now come later.

.. code-block:: text

   PASS clock_tree slow: insertion 2.437 ns (limit 2.70), skew 0.330 ns (limit 0.60)
   PASS clock_tree typ: insertion 1.560 ns (limit 2.70), skew 0.239 ns (limit 0.60)
   PASS clock_tree fast: insertion 1.060 ns (limit 2.70), skew 0.178 ns (limit 0.60)
   SIGNOFF PARTIAL nse (not signed off): 25 passed; not run: coverage, mutants, rtl, frozen, drc, rebuilt, levels, faults, record

The sign-off groups run on the split layout all passed, with 42.952 mW of power. Scan shift, the reset
check and the trace comparison passed on it. Utilization read 54.5% at placement, against the 53% start,
and stays a listed miss. drc, rtl, coverage and mutants did not run in this trial; the whole run from a
clean checkout is recorded separately.

The same groups were run again with the record check (``--only ...,record --record --out
build/signoff_rec -j 8``), which wrote this layout's 19 figures to runs/signoff.csv: setup +0.046 ns,
hold +0.108 ns, power 42.952 mW, wire 5.04 m, cells 940,740 um2.
