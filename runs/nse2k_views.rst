nse2k hand-off views
====================

The views of ``nse2k`` were written for the first time, from its current layout (the layout with the reset
trees, commit ``b9a100a``, run record "nse2k first full pass"), by ``make LEVEL=nse2k views`` in 1 min 26 s
with 4 threads. No layout stage and no sign-off ran. ``nse``'s views were written before and after the change
from the same final layout, and all 34 files in build/views other than the logs came out with the same names
and bytes. The logs differ only in the tools' run times.

Timing models against the layout
--------------------------------

The first run failed the view check on 763 clock-to-output arcs, all of them on the east edge's outputs
(``cov_data``, ``cov_group``, ``cov_last``, ``swap_data``), where the model read up to 0.29 ns earlier than
the block:

.. code-block:: text

   views_check: build/views_nse2k/nse2k_slow_1p08V_125C.lib output_max: largest difference -0.2913 ns at cov_data[28]
   build/views_nse2k/nse2k_slow_1p08V_125C.lib: cov_data[10] output_max rise from clk: model 3.3981 ns, block 3.5792 ns
   FAIL views_check: 763 differences between the views and the layout

The same check failed on the views written under the name ``nse`` before the renaming, so the fault was not
the renaming's. The model gives each output a capacitance, the block's own wire from its register to the
pin (65.9 fF for ``cov_data[28]``), and its delay table counts the load from that value up, as an analysis
adds the pin's capacitance to the chip's load. The check had read the table at the constraints' 10 fF alone,
below its first index, and extrapolated. ``nse``'s outputs carry at most 6.6 fF of their own, so the same
error stayed within 34 ps there. The check now reads the table at the pin's capacitance
plus the load.

.. list-table:: Largest clock-to-output difference, model against block
   :header-rows: 1

   * - Views
     - Before the fix
     - After the fix
   * - ``nse2k``, slow
     - -0.291 ns (``cov_data[28]``)
     - -0.004 ns (``cov_group[3]``)
   * - ``nse2k``, typical and fast
     - -0.169 and -0.097 ns
     - +0.003 and +0.002 ns
   * - ``nse``, slow
     - -0.034 ns (``cov_last``)
     - +0.003 ns (``feq_ready``)

Checks on the views
-------------------

.. code-block:: text

   PASS views_sdc: every port slack within 0.001 ns of the project's constraints   (891 and 892 port slacks)
   PASS views_check: abstract and 3 timing models of nse2k agree with the layout, checks within 0.005 ns, delays within 0.05 ns
   PASS views_pins: every pin of build/views_nse2k/nse2k.lef lies where doc/nse2k_pins.rst gives it
   PASS views_names: 18 views differ from the signed-off files only in the name nse2k for nse
   PASS views_clash: nse and nse2k share only the kit's cells and identical modules (198 GDS cells, 3 modules)

``make LEVEL=nse2k test-views-sdc test-views-check test-views-pins test-views-names`` and ``make
test-views-clash`` each saw their checks fail on the bad inputs of tests/cases, and ``nse``'s
``test-views-sdc`` and ``test-views-check`` still fail as before. Not run: a whole sign-off of the current
layout, a chip-level analysis on the views, and the clock figures on sign-off's parasitics, which need a
whole run of this layout.
