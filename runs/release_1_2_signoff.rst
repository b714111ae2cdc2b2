Release 1.2 sign-off
====================

Release run of commit 2dfff61
-----------------------------

Commit ``2dfff61`` holds the ECO's layout stages of ``9779ecc`` and the recorded figures of the working tree's
sign-off of that layout (run record "Release 1.2 ECO"); the commits after it change documents and the ECO
picture only. It was cloned into an empty folder beside the locked limits, and ``make signoff
SIGNOFF_FLAGS=--release`` was run there with an empty HOME and only PATH, PYTHON_EXE, PDK_ROOT, PDK and
FLOW_HOME set. The run synthesized both kits, rebuilt release 1.1 to GDS from the frozen sources and signed it
off, applied the patch to a copy of the sources, synthesized the copy for both kits, ran the ECO's layout
stages on release 1.1's final database, signed off nse_eco, ran our own checks on both layouts and wrote the
hand-off views from the ECO's layout. It took 108 min 37 s on this machine, with a CI run beside it for 13
minutes near its start, and exited 0 with "signoff: every step passed".

Release 1.1 (nse):

.. code-block:: text

   PASS  lock         3 of 3 items passed, 1 s
   PASS  equiv        6 of 6 items passed, 293 s
   PASS  slack        39 of 39 items passed, 471 s
   PASS  rtl          7 of 7 items passed, 838 s
   PASS  lvs          10 of 10 items passed, 1256 s
   PASS  routing      6 of 6 items passed, 1522 s
   PASS  drc          3 of 3 items passed, 1672 s
   PASS  ir           2 of 2 items passed, 1705 s
   PASS  mutants      2 of 2 items passed, 1847 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS nse: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS scan_shift: 8 chains of up to 918 flops shift 2770 cycles
   PASS reset_x: no control output unknown in 3367 clk cycles after reset, 86 transfers, 32 vectors
   PASS clock_tree slow: insertion 2.389 ns (limit 2.70), skew 0.530 ns (limit 0.60)
   PASS clock_tree typ: insertion 1.522 ns (limit 2.70), skew 0.335 ns (limit 0.60)
   PASS clock_tree fast: insertion 1.014 ns (limit 2.70), skew 0.214 ns (limit 0.60)
   PASS utilization: placed 54.7% against the start of 53.0%, within 2.0 points
   PASS trace_compare: 41964 cycles identical
   sky130 timing at clk 12.500 ns: worst setup slack 1.174 ns

Release 1.2 (nse_eco):

.. code-block:: text

   PASS  lock         3 of 3 items passed, 1 s
   PASS  equiv        6 of 6 items passed, 148 s
   PASS  antenna      1 of 1 items passed, 157 s
   PASS  frozen       7 of 7 items passed, 317 s
   PASS  slack        39 of 39 items passed, 382 s
   PASS  routing      6 of 6 items passed, 1663 s
   PASS  drc          3 of 3 items passed, 1756 s
   PASS  ir           2 of 2 items passed, 1790 s
   PASS  rtl          7 of 7 items passed, 1980 s
   PASS  lvs          10 of 10 items passed, 1992 s
   PASS  mutants      2 of 2 items passed, 2074 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS nse_eco: 31 passed; not applicable: rebuilt, levels, faults
   PASS scan_shift: 8 chains of up to 926 flops shift 2794 cycles
   PASS reset_x: no control output unknown in 3367 clk cycles after reset, 86 transfers, 32 vectors
   PASS clock_tree slow: insertion 2.398 ns (limit 2.70), skew 0.497 ns (limit 0.60)
   PASS clock_tree typ: insertion 1.527 ns (limit 2.70), skew 0.315 ns (limit 0.60)
   PASS clock_tree fast: insertion 1.017 ns (limit 2.70), skew 0.211 ns (limit 0.60)
   PASS utilization: placed 56.4% against the start of 56.3%, within 0.1 points
   PASS trace_compare: 5688 cycles identical
   PASS trace_compare: 41964 cycles identical
   sky130 timing at clk 12.500 ns: worst setup slack 1.136 ns
   PASS views_sdc: every port slack within 0.001 ns of the project's constraints
   PASS views_check: abstract and 3 timing models agree with the layout, checks within 0.005 ns, delays within 0.05 ns
   PASS views_check: abstract and 0 timing models agree with the layout, checks within 0.005 ns, delays within 0.05 ns

The excerpts keep some of the passed groups; every other group of both levels passed too, and both reports
give ``release: true`` with no group left unrun. The last view check compares the ECO's abstract with release
1.1's final DEF: the same pins and outline. nse_eco's figures line equals that of the working tree's sign-off
to the digits it prints: 34,538 synthesized cells, die 4.0979e+06 um2, setup +0.24752 ns, hold +0.069636 ns,
power 42.954 mW, wire 5.159e+06 um, 36,416 timed endpoints. nse's equals release 1.1's release run of
``46b4870``: setup +0.35297 ns, hold +0.068018 ns, power 42.871 mW.

Release 1.1's final DEF and the ECO's final DEF of this run are byte for byte those of the working tree's
build; the ECO's GDS differs only in its header's date. The wiring comparison passed (every net that the ECO
did not edit keeps its wiring), and the feed points written from the ECO's layout equal the committed ones
below their header line.

The three control mutants that survived release 1.1's run survive in nse_eco's draw as well, on the patched
copy of the same lines (``u_cov.snapshot_busy`` stuck at 0, ``~finish`` stuck at 1 in ``u_input.mode_write``,
and ``u_power.slot_timer[8]`` inverted in bank 1's gate enable). The verification document, section "Not
covered", gives the reason for each.
